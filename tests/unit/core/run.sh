#!/bin/sh
# core testbench against the model's vectors: run.sh [verilator|event] [lanes] [case ...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
lanes=${2:-2}
shift 2 || true
cases=${*:-"n1 zero_h nan_input floor_zero clipped_coupling g_zero_cold nonfinite_clip small warm_after_size_change line_search_fail iteration_limit invalid_checks workload abort drop reset abort_restart abort_factor_nonfinite"}
work=$root/build/unit/core/$simulator.$lanes
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sources="$root/rtl/qpe_core_pkg.sv $root/rtl/qpe_clock_gate.sv $root/rtl/qpe_sram_256x64.sv \
  $root/rtl/qpe_fma_lane.sv $root/rtl/qpe_divsqrt.sv $root/rtl/qpe_clip.sv $root/rtl/qpe_operand_net.sv \
  $root/rtl/qpe_address_gen.sv $root/rtl/qpe_sequencer.sv $root/rtl/qpe_core.sv $root/tests/unit/core/tb_core.sv"
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

case $simulator in
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
      --top-module tb_core -GLANES=$lanes -Mdir "$work/obj" $models $sources > "$work/build.log" 2>&1 \
      || { tail -30 "$work/build.log"; exit 1; }
    run() { "$work/obj/Vtb_core" +cases=$root/tests/cases "$@"; }
    ;;
  event)
    run() { "$root/tools/simulate.sh" tb_core 1 define:FUNCTIONAL parameter:LANES=$lanes $models $sources +cases=$root/tests/cases "$@"; }
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 1
    ;;
esac

status=0
# abort: acted on at the next check point, status words only; drop: a word during the solve, then a
# refused start with INCOMPLETE, then a clean solve; reset: a core reset in mid-solve, idle clocks
# stopped, then a warm start that runs cold; abort_restart and abort_factor_nonfinite: an abort at each
# point of the model's list, the status words, idle clocks stopped, then the start word alone again
for name in $cases; do
  case $name in
    abort) arguments="+case=small.0 +abort_after=3000" ;;
    abort_restart | abort_factor_nonfinite) arguments="+case=$name +abort_sweep" ;;
    drop) arguments="+case=small.0 +drop_after=500" ;;
    reset) arguments="+case=small.0 +reset_after=3000" ;;
    *) arguments="+case=$name" ;;
  esac
  run $arguments > "$work/$name.log" 2>&1 || true
  grep -E "^(PASS|FAIL|RESULT)" "$work/$name.log" | tail -40
  grep -q "^PASS" "$work/$name.log" || status=1
done
exit $status
