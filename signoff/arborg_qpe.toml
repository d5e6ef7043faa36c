include = "signoff/arborg_qpe.limits.toml"
design = "designs/arborg_qpe.json"
# The chip divides aclk from clk, so every aclk edge meets a clk edge and the two are timed together
# (specification, Clocks, resets and modes).
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/arborg_qpe/synth.v"
def = "build/arborg_qpe/final.def"
gds = "build/arborg_qpe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arborg_qpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arborg_qpe.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from the clk tree to the aclk tree (specification, Clocks, resets and modes)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only (interface manual, Registers), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are decoded from address bits 11 to 2 (interface manual, Registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "board resets, asserted asynchronously and released through qpe_sync in their own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets directly"

[power]
workload = "test=workload"

# ports that the specification's limits leave out
[[timing.port]]
name = "engine_id*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"

# The scan ports carry no data in func, but the stitched chain ends are timed there like engine_id.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "aresetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "s_axi*"
modes = ["shift"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "irq*"
modes = ["shift"]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_2"
load_ff = 30

# code that no input reaches
[[coverage.exclude]]
module = "qpe_operand_net"
text = ["record3.memory[port] < 3'(MEMORIES) ?"]
reason = "the sequencer names only memories 0 to 6 (the MEMORY_ constants and the stage, diagonal and lower memory functions, which return 0 to 6), so the zero arm for memory 7 is never selected"

[[coverage.exclude]]
module = "qpe_operand_net"
text = ["default: value = 32'h0000_0000;"]
reason = "the sequencer selects only the constants 0 to 11 of qpe_core_pkg, so codes 12 to 15 never occur"

[[coverage.exclude]]
module = "qpe_sequencer"
text = ["generated.fence = group == 5'd0 ? diagonal_fence : 7'h00;"]
reason = "with LANES = 1 the last-row step of a column starts at group scale_first_group, which is then always 1, so group 0 never occurs"
