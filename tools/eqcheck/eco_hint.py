#!/usr/bin/env python3
"""Hint for eqcheck on the engine-ID ECO's netlist: release 1.0's sized stage with the ECO's logic added.

The ECO netlist keeps the names of the 1.0 synthesis, which a synthesis of the patched RTL does not, so
the 1.0 stage guides the search and the patched RTL's stages do not. eqcheck believes nothing in a hint.
"""
import argparse
import re
import sys
from pathlib import Path

# CONFIG (0x038): araddr[5:3] high, araddr[11:6] and araddr[2] low
ADDRESS_HIGH = (3, 4, 5)
ADDRESS_LOW = (2, 6, 7, 8, 9, 10, 11)
STRAP_BITS = {8: 0, 9: 1}


def find(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise ValueError(f"{what}: {len(found)} matches in the sized stage")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages", required=True, help="the release 1.0 synthesis stages")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    stages, output = Path(arguments.stages), Path(arguments.output)

    try:
        text = (stages / "sized.v").read_text()
        ladder = (stages / "ladder.txt").read_text().splitlines()
        ready = find(r"^\s*assign s_axi_arready = (q\$\w+);", text, "s_axi_arready")
        data = find(r"^\s*assign s_axi_rdata = (q\$\w+);", text, "s_axi_rdata")
        terms = [f"~s_axi_araddr[{bit}]" for bit in ADDRESS_LOW] + [f"s_axi_araddr[{bit}]" for bit in ADDRESS_HIGH]
        terms += ["s_axi_arvalid", ready]
        # the stage's reader takes one operator within each pair of parentheses
        read = terms[0]
        for term in terms[1:]:
            read = f"({read}&{term})"
        added = [f"  assign eco_config_read = {read};"]
        for bit, strap in STRAP_BITS.items():
            register = rf"\.D\(([^()]+)\),\.EN\(s_axi_arvalid\),\.Q\({re.escape(data)}\[{bit}\]\)\);"
            old = find(register, text, f"s_axi_rdata[{bit}] register")
            text = re.sub(register, f".D(eco_rdata_{bit}),.EN(s_axi_arvalid),.Q({data}[{bit}]));", text)
            added.append(f"  assign eco_rdata_{bit} = ({old}|(eco_config_read&engine_id[{strap}]));")
        declarations = "".join(f"  wire {name};\n" for name in ["eco_config_read"] + [f"eco_rdata_{bit}" for bit in STRAP_BITS])
        first = text.index("  input clk;")
        text = text[:first] + declarations + text[first:]
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(added) + "\n" + text[end:]
        if not ladder or not any(line.startswith("stage\tsized\t") for line in ladder):
            raise ValueError("no sized stage in the ladder")
    except (OSError, ValueError) as error:
        print(f"eco hint: {error}")
        return 1

    output.mkdir(parents=True, exist_ok=True)
    (output / "sized.v").write_text(text)
    kept = [ladder[0]] + [line for line in ladder if line.startswith("stage\tsized\t")]
    kept += [line for line in ladder[1:] if not line.startswith("stage\t")]
    (output / "ladder.txt").write_text("\n".join(kept) + "\n")
    print(f"eco hint: {output}/sized.v, the 1.0 sized stage with CONFIG[9:8] read from engine_id")
    return 0


if __name__ == "__main__":
    sys.exit(main())
