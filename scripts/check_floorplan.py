#!/usr/bin/env python3
import argparse
import os
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NORTH_GROUP = ["factor0", "factor1", "dual", "stage0"]
SOUTH_GROUP = ["factor2", "primal", "stage1"]
WEST = ["load_in_", "result_out_"]
EAST = ["load_out_", "result_in_"]
NORTH = ["s_axi_", "irq"]
SOUTH = ["clk", "aclk", "rst_n", "aresetn", "engine_id", "scan_en", "test_mode", "scan_in", "scan_out"]

NBULAY_INSET_UM = 0.33
NBL_TO_WELL_UM = 2.2
NWELL_OVERHANG_UM = 0.24

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
        match = re.match(r"\s*include\s+\$\(FLOW_DIR\)/(\S+)", line)
        if match:
            read_settings(os.path.join(os.path.dirname(path), match.group(1)), settings)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SITE"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";")[:-1]:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise ValueError(f"{path}: unreadable component {entry.strip()[:60]}")
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            self.components[name.replace("\\", "")] = (
                master,
                (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale, place.group(4),
                 place.group(1)) if place else None)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";")[:-1]:
            name = re.match(r"\s*-\s+(\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if not name:
                raise ValueError(f"{path}: unreadable pin {entry.strip()[:60]}")
            if "+ USE POWER" in entry or "+ USE GROUND" in entry:
                continue
            self.pins[name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None,
                (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None)
        self.rows = [(int(x) / self.scale, int(y) / self.scale, int(count), int(step) / self.scale)
                     for x, y, count, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
        # A routed DEF names layers in its non-default rules too, which are rules and not shapes.
        shapes = re.sub(r"^NONDEFAULTRULES \d+ ;.*?^END NONDEFAULTRULES", "", text, flags=re.S | re.M)
        self.layers_used = set(re.findall(r"(?:LAYER|ROUTED|NEW|FIXED)\s+(Metal\d|TopMetal\d)\b", shapes))
        self.blockages = [[int(value) / self.scale for value in box] for box in re.findall(
            r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.section(text, "BLOCKAGES", True))]

    @staticmethod
    def section(text, name, optional=False):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            if optional:
                return ""
            raise ValueError(f"no {name} section")
        return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5, help="utilization tolerance in points")
    args = parser.parse_args()

    try:
        settings = read_settings(args.config)
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
        sram = settings["SRAM_NAME"]
        sizes = read_lef_sizes([os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                                os.path.join(platform, "lef", sram + ".lef")])
        placed = Def(args.placed)
        first = Def(args.floorplan_def)
        scan_text = open(args.scan_report).read()
        target = float(settings["FLOORPLAN_UTILIZATION"]) * 100
        aspect = float(settings["CORE_ASPECT_RATIO"])
        channel = float(settings["MACRO_CHANNEL"])
        edge_gap = float(settings["MACRO_EDGE_GAP"])
        row_height = sizes[settings.get("PLACE_SITE", "CoreSite")][1]
        chain_layer = settings["CHAIN_PIN_LAYER"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    # outline and utilization at the first floorplan
    left, bottom, right, top = first.die
    width, height = right - left, top - bottom
    missing = {master for master, _ in first.components.values() if master not in sizes}
    if missing:
        fail(f"no LEF size for {sorted(missing)[:5]}")
        return 1
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in first.components.values())
    utilization = 100.0 * used / (width * height)
    if abs(utilization - target) <= args.tolerance:
        passed(f"utilization at the first floorplan {utilization:.2f}% (target {target:.0f} +- {args.tolerance})")
    else:
        fail(f"utilization at the first floorplan {utilization:.2f}%, target {target:.0f} +- {args.tolerance}")
    if abs(height / width - aspect) <= 0.01:
        passed(f"core {width:.2f} x {height:.2f} um, height over width {height / width:.3f}")
    else:
        fail(f"core {width:.2f} x {height:.2f} um, height over width {height / width:.3f}, target {aspect}")
    if placed.die != first.die:
        fail(f"outline moved after the floorplan: {first.die} to {placed.die}")

    # memories
    left, bottom, right, top = placed.die
    sram_width, sram_height = sizes[sram]
    boxes = {}
    for role in NORTH_GROUP + SOUTH_GROUP:
        found = [(name, place) for name, (master, place) in placed.components.items()
                 if master == sram and f"u_sram_{role}." in name + "."]
        if len(found) != 1 or found[0][1] is None:
            fail(f"memory {role}: expected one placed {sram}, found {len(found)}")
            continue
        name, (x, y, orient, status) = found[0]
        boxes[role] = (x, y, x + sram_width, y + sram_height)
        wanted = "N" if role in NORTH_GROUP else "FS"
        if orient != wanted or status != "FIXED":
            fail(f"memory {role}: {status} {orient}, expected FIXED {wanted}")
        if abs(right - (x + sram_width) - edge_gap) > 0.001:
            fail(f"memory {role}: east edge {right - x - sram_width:.3f} um from the core edge, {edge_gap} um wanted")
    if len(boxes) == 7:
        band_bottom = boxes["factor2"][3]
        band_top = boxes["factor0"][1]
        gaps = []
        # pin edges: bottom of the north group, top of the south group
        for inner, outer in zip(NORTH_GROUP, NORTH_GROUP[1:]):
            gaps.append((outer, boxes[outer][1] - boxes[inner][3]))
        for inner, outer in zip(SOUTH_GROUP, SOUTH_GROUP[1:]):
            gaps.append((outer, boxes[inner][1] - boxes[outer][3]))
        gaps += [("factor0", band_top - band_bottom), ("factor2", band_top - band_bottom)]
        narrow = [f"{role} {gap:.2f} um" for role, gap in gaps if gap < channel - 0.001]
        if narrow:
            fail(f"pin-edge channels under {channel} um: {narrow}")
        else:
            passed(f"north group R0, south group MX, channels >= {channel} um "
                   f"(narrowest {min(gap for _, gap in gaps):.2f} um), band {band_bottom:.2f} to {band_top:.2f} um")
        for role, box in boxes.items():
            west_side = [b for b in placed.blockages
                         if abs(b[2] - box[0]) < 0.001 and b[1] <= box[1] + 0.001 and b[3] >= box[3] - 0.001]
            if not west_side:
                fail(f"memory {role}: no placement blockage along its west side")
        strip_right = min(box[0] for box in boxes.values()) + edge_gap

        # edge keep-outs
        # The kit's deck draws nBuLay under a memory's wells to NBULAY_INSET_UM inside its outline, and it
        # must keep NBL_TO_WELL_UM of PWell from a well beyond the die edge, which the cells of an abutted
        # neighbour push NWELL_OVERHANG_UM past it.
        clearance = edge_gap + NBULAY_INSET_UM - NWELL_OVERHANG_UM
        if clearance < NBL_TO_WELL_UM:
            fail(f"edge gap {edge_gap} um leaves {clearance:.2f} um from nBuLay to a neighbour's well, "
                 f"{NBL_TO_WELL_UM} um needed")
        outer = {"stage0": top - boxes["stage0"][3], "stage1": boxes["stage1"][1] - bottom}
        for role, gap in outer.items():
            if gap < edge_gap - 0.001:
                fail(f"memory {role}: {gap:.3f} um from the die edge, {edge_gap} um wanted")
        keepouts = [(box[2], box[1], right, box[3]) for box in boxes.values()]
        keepouts.append((boxes["stage0"][0], boxes["stage0"][3], right, top))
        keepouts.append((boxes["stage1"][0], bottom, right, boxes["stage1"][1]))
        for role, box in boxes.items():
            east_side = [b for b in placed.blockages if b[0] <= box[2] + 0.001 and b[2] >= right - 0.001
                         and b[1] <= box[1] + 0.001 and b[3] >= box[3] - 0.001]
            if not east_side:
                fail(f"memory {role}: no placement blockage over its east edge gap")
        crossing = []
        for x, y, count, step in placed.rows:
            for keepout in keepouts:
                if (x < keepout[2] - 0.001 and x + count * step > keepout[0] + 0.001
                        and y < keepout[3] - 0.001 and y + row_height > keepout[1] + 0.001):
                    crossing.append(f"row at ({x:.2f}, {y:.2f})")
        if crossing:
            fail(f"{len(crossing)} rows reach into the edge gaps, first {crossing[0]}")
        elif clearance >= NBL_TO_WELL_UM and not [gap for gap in outer.values() if gap < edge_gap - 0.001]:
            passed(f"edge gaps of at least {edge_gap} um east, north and south of the memories, "
                   f"{clearance:.2f} um from nBuLay to a neighbour's well, blocked and free of rows")
    else:
        band_bottom, band_top, strip_right = bottom, top, right

    # pins
    sides = {}
    for name, (layer, place) in placed.pins.items():
        if place is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = place
        side = ("west" if abs(x - left) < 1.0 else "east" if abs(x - right) < 1.0 else
                "south" if abs(y - bottom) < 1.0 else "north" if abs(y - top) < 1.0 else "inside")
        sides[name] = (side, layer, x, y)
    expected = [(WEST, "west"), (EAST, "east"), (NORTH, "north"), (SOUTH, "south")]
    wrong = []
    for name, (side, layer, x, y) in sides.items():
        want = next((edge for prefixes, edge in expected
                     if any(name == p or name.startswith(p) and (p.endswith("_") or name[len(p)] == "[")
                            for p in prefixes)), None)
        if want != side:
            wrong.append(f"{name} on {side}, expected {want}")
        elif side in ("west", "east") and (layer != chain_layer or not band_bottom < y < band_top):
            wrong.append(f"{name} on {layer} at y {y:.2f}, expected {chain_layer} inside the band")
        elif side in ("north", "south") and not x < strip_right:
            wrong.append(f"{name} at x {x:.2f}, beyond the west strip ({strip_right:.2f})")
    if wrong:
        fail(f"{len(wrong)} pins off their side or layer: {wrong[:4]}")
    else:
        passed(f"{len(sides)} pins on their sides; chain pins on {chain_layer} in the band, "
               f"north and south pins over the west strip")
    unmatched = []
    pairs = 0
    for west_prefix, east_prefix in zip(WEST, EAST):
        for name, (side, layer, x, y) in sides.items():
            if side == "west" and name.startswith(west_prefix):
                twin = east_prefix + name[len(west_prefix):]
                pairs += 1
                if twin not in sides or abs(sides[twin][3] - y) > 0.0005:
                    unmatched.append(f"{name} at {y:.3f}, {twin} at "
                                     f"{sides[twin][3] if twin in sides else 'none'}")
    if unmatched or pairs == 0:
        fail(f"chain pins at unequal offsets: {unmatched[:4]}")
    else:
        passed(f"{pairs} west chain pins at the offsets of their east twins")

    # layers
    order = {layer: index for index, layer in enumerate(LAYERS)}
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in order or high not in order or order[low] < order["Metal1"] or order[high] > order["TopMetal1"]:
        fail(f"routing layers {low} to {high}, allowed Metal1 to TopMetal1")
    elif "TopMetal2" in placed.layers_used | first.layers_used:
        fail("shapes on TopMetal2")
    else:
        passed(f"routing layers {low} to {high}, nothing on TopMetal2")

    # scan
    # spare flops join no chain
    plain = [name for name, (master, _) in placed.components.items()
             if re.match(r"sg13g2_df", master) and not name.startswith("spare_")]
    spares = sum(1 for name, (master, _) in placed.components.items()
                 if re.match(r"sg13g2_df", master) and name.startswith("spare_"))
    scan = sum(1 for master, _ in placed.components.values() if re.match(r"sg13g2_sdf", master))
    reported = re.search(r"scan flops (\d+)", scan_text)
    if plain:
        fail(f"{len(plain)} flip-flops without scan, such as {plain[0]}")
    elif not reported or int(reported.group(1)) != scan or scan == 0:
        fail(f"{scan} scan flops placed, the replacement reported {reported.group(1) if reported else 'none'}")
    else:
        passed(f"{scan} scan flops, no plain flip-flop" + (f" but {spares} spares" if spares else ""))

    print(f"{len(failures)} failed" if failures else "floorplan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
