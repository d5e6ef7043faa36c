#!/bin/sh
# tests of scripts/spare_cells.py: passes on good.def, and fails on each DEF made from it with one fault
# sh tests/spares/run.sh   (a few seconds; needs python3 and nothing from build/)
set -u
lef=${FLOW_HOME:?FLOW_HOME names the flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
plan="sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_nand2_2 2 sg13g2_nor2_2 1 sg13g2_a21o_2 1 sg13g2_mux2_2 1 sg13g2_dfrbp_1 1"
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../scripts/spare_cells.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the bad DEFs, each good.def with one change
python3 - "$here/good.def" "$work" <<'PY'
import re, sys
good, work = open(sys.argv[1]).read(), sys.argv[2]

def recount(text):
    for section in ("COMPONENTS", "NETS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}$", text, re.M | re.S).group(1)
        count = len(re.findall(r"^\s*- ", body, re.M))
        text = re.sub(rf"^{section} \d+ ;", f"{section} {count} ;", text, flags=re.M)
    return text

def once(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)

cases = {
    # a spare's output drives a design net
    "output_on_net": once(good, "( u_inv A )", "( u_inv A ) ( spare_c00_r00_nand2_2_a Y )"),
    # a spare input left off its tie net
    "input_not_tied": once(good, " ( spare_c01_r00_mux2_2 S )", ""),
    # a spare input on a design net, driven by a flop
    "input_on_logic": once(once(good, " ( spare_c00_r00_dfrbp_1 CLK )", ""), "( u_ff Q )",
                           "( u_ff Q ) ( spare_c00_r00_dfrbp_1 CLK )"),
    # a tie net that also reaches a port
    "tie_net_port": once(good, "- spare_c01_r00_tie ", "- spare_c01_r00_tie ( PIN out2 ) "),
    # a design pin on a spare's tie net
    "tie_net_shared": once(once(good, " ( u_inv A )", ""), "- spare_c00_r00_tie ", "- spare_c00_r00_tie ( u_inv A ) "),
    # no spares at all
    "no_spares": good.replace("spare_", "extra_"),
    # a planned kind missing
    "kind_missing": recount(re.sub(r"^\s*- spare_c0\d_r00_a21o_2 .*\n", "",
                                   re.sub(r" \( spare_c0\d_r00_a21o_2 \w+ \)", "", good), flags=re.M)),
    # a spare not placed
    "unplaced": once(good, "sg13g2_nor2_2 + PLACED ( 31520 18900 ) N", "sg13g2_nor2_2 + UNPLACED"),
    # a line that is no statement, in each section read
    "garbage_in_components": once(good, "    - u_ff ", "    this line is not DEF\n    - u_ff "),
    "garbage_in_nets": once(good, "    - out ( u_inv Y )", "    ( u_inv A ) stray ;\n    - out ( u_inv Y )"),
    "garbage_in_routing": once(good, "      NEW Metal3", "      this is no routing\n      NEW Metal3"),
    "bad_placement": once(good, "PLACED ( 30000 30240 ) N ;", "PLACED ( 30000 ) N ;"),
    # a section cut short: its count no longer matches
    "count_mismatch": re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS 99 ;", good, flags=re.M),
    "no_nets": re.sub(r"^NETS .*?^END NETS\n", "", good, flags=re.M | re.S),
}
for name, text in cases.items():
    assert text != good, name
    open(f"{work}/{name}.def", "w").write(text)
PY
[ $? -eq 0 ] || { echo "FAIL: the bad DEFs could not be made"; exit 1; }

failed=0
# check NAME EXPECTED_STATUS TEXT [OPTIONS]: the script's exit status and a text in its output
check() {
  name=$1 want=$2 text=$3
  shift 3
  def=$work/$name.def
  [ "$name" = good ] && def=$here/good.def
  out=$(python3 "$script" "$def" --lef "$lef" --planned "$plan" --tie "sg13g2_tielo L_LO" "$@" 2>&1)
  status=$?
  if [ "$status" -eq "$want" ] && printf '%s\n' "$out" | grep -q -- "$text"; then
    echo "ok   $name: exit $status, \"$text\""
  else
    echo "FAIL $name: exit $status (wanted $want), \"$text\" $(printf '%s\n' "$out" | grep -q -- "$text" && echo found || echo missing)"
    printf '%s\n' "$out" | tail -n 6 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

check good 0 "spare cells: PASS (20 spares"
check good 0 "spares: 20 cells in 2 clusters"
check good 0 "sg13g2_inv_2 *4$"
check output_on_net 1 "FAIL: output on a net: 1"
check input_not_tied 1 "spare_c01_r00_mux2_2/S is on no net"
check input_on_logic 1 "spare_c00_r00_dfrbp_1/CLK on n1, driven by u_ff/Q"
check tie_net_port 1 "spare_c01_r00_tie reaches out2"
check tie_net_shared 1 "spare_c00_r00_tie also holds u_inv/A"
check no_spares 1 "no component is named spare_"
check kind_missing 1 "FAIL: planned kind missing: 1"
check unplaced 1 "FAIL: unplaced: 1"
check garbage_in_components 2 "unparsed"
check garbage_in_nets 2 "unparsed"
check garbage_in_routing 2 "unparsed line in net n1"
check bad_placement 2 "bad PLACED point"
check count_mismatch 2 "COMPONENTS declares 99"
check no_nets 2 "no NETS section"
# a spare taken into use by an ECO may be left out of the checks
check output_on_net 0 "left out of the checks: 1" --exclude "spare_c00_r00_nand2_2_a"
# a plan with a kind that the layout lacks
check good 1 "sg13g2_xor2_1" --planned "sg13g2_inv_2 2 sg13g2_xor2_1 1"

if [ "$failed" -ne 0 ]; then
  echo "spares: $failed checks failed"
  exit 1
fi
echo "spares: all checks passed"
