#!/usr/bin/env python3
"""Hint for eqcheck on the engine-ID ECO's netlist: every stage of release 1.0's synthesis with the change.

The ECO netlist keeps the names of the 1.0 synthesis, which a synthesis of the patched RTL does not, so
the 1.0 stages, which lead from the RTL to those names, are given the change stage by stage. Where a stage
still holds CONFIG's word in the read multiplexer, the word takes engine_id in bits 9:8, as the patched
RTL does; in the later stages, where the read data registers stand as single bits, bits 8 and 9 take the
ECO's logic: the old next value, OR the strap bit on a read of CONFIG at the address handshake. eqcheck
believes nothing in a hint; a stage in which the change cannot be found once stops the script.
"""
import argparse
import re
import shutil
import sys
from pathlib import Path

CONFIG_WORD = "32'h00000051"
CONFIG_WORD_PATCHED = "22'h000000, engine_id, 8'h51"
# CONFIG (0x038): araddr[5:3] high, araddr[11:6] and araddr[2] low
ADDRESS_HIGH = (3, 4, 5)
ADDRESS_LOW = (2, 6, 7, 8, 9, 10, 11)
STRAP_BITS = {8: 0, 9: 1}
# a plain name of the stage's writer, or an escaped one, which ends in a space
NAME = r"(q\$\w+|\\\S+ )"


def find(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise ValueError(f"{what}: {len(found)} matches")
    return found[0]


def patch_word(text):
    """The read multiplexer's CONFIG word gains engine_id in bits 9:8."""
    if text.count(CONFIG_WORD) != 1:
        raise ValueError(f"CONFIG's word {CONFIG_WORD}: {text.count(CONFIG_WORD)} matches")
    return text.replace(CONFIG_WORD, CONFIG_WORD_PATCHED)


def patch_bits(text):
    """Bits 8 and 9 of the read data register take the strap bit on a CONFIG read."""
    ready = find(rf"^\s*assign s_axi_arready = {NAME};", text, "s_axi_arready")
    data = find(rf"^\s*assign s_axi_rdata = {NAME};", text, "s_axi_rdata")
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
        text = re.sub(register, lambda match: f".D(eco_rdata_{bit}),.EN(s_axi_arvalid),.Q({data}[{bit}]));", text)
        added.append(f"  assign eco_rdata_{bit} = ({old}|(eco_config_read&engine_id[{strap}]));")
    declarations = "".join(f"  wire {name};\n" for name in ["eco_config_read"] + [f"eco_rdata_{bit}" for bit in STRAP_BITS])
    if text.count("  input clk;") != 1:
        raise ValueError("no single declaration of clk")
    first = text.index("  input clk;")
    text = text[:first] + declarations + text[first:]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(added) + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stages", required=True, help="the release 1.0 synthesis stages")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    stages, output = Path(arguments.stages), Path(arguments.output)

    output.mkdir(parents=True, exist_ok=True)
    kinds = {"word": 0, "bits": 0}
    try:
        ladder = (stages / "ladder.txt").read_text()
        names = [line.split("\t")[2] for line in ladder.splitlines() if line.startswith("stage\t")]
        if not names or names[-1] != "sized.v":
            raise ValueError("the ladder does not end at the sized stage")
        for name in names:
            text = (stages / name).read_text()
            if CONFIG_WORD in text:
                text, kind = patch_word(text), "word"
            else:
                text, kind = patch_bits(text), "bits"
            kinds[kind] += 1
            (output / name).write_text(text)
        shutil.copy(stages / "ladder.txt", output / "ladder.txt")
        if (stages / "hints.lec").exists():
            shutil.copy(stages / "hints.lec", output / "hints.lec")
    except (OSError, ValueError) as error:
        print(f"eco hint: {error}")
        return 1

    print(f"eco hint: {output}: {len(names)} stages of release 1.0 with CONFIG[9:8] read from engine_id, "
          f"{kinds['word']} in the read multiplexer's word and {kinds['bits']} in the read data register's bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
