include = "signoff/arborg_pair_l2.limits.toml"
name = "arborg_pair_l2"
# two abutted engines of the two-lane derivative, read from the derivative's hand-off package
design = "designs/arborg_pair_l2.json"
# two engines of the specification's planned 50,000 cells with two lanes; the pair itself adds port buffers only
cells = 100000
# The chip divides aclk from clk, so every aclk edge meets a clk edge and the two are timed together
# (specification, Clocks, resets and modes).
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/arborg_pair_l2/synth.v"
def = "build/arborg_pair_l2/final.def"
gds = "build/arborg_pair_l2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arborg_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arborg_pair.shift.sdc"]

[[macro]]
name = "arborg_qpe"
lef = "build/handoff/arborg_qpe_l2/arborg_qpe.lef"
gds = "build/handoff/arborg_qpe_l2/arborg_qpe.gds"
lib = { slow = "build/handoff/arborg_qpe_l2/arborg_qpe_slow.lib", typical = "build/handoff/arborg_qpe_l2/arborg_qpe_typ.lib", fast = "build/handoff/arborg_qpe_l2/arborg_qpe_fast.lib" }

# the kit's memory function with the access rules of the specification (Memories) checked at each edge
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_256x64_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched inside each engine by the macro's flow"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "board resets, asserted asynchronously and released through qpe_sync inside each engine, whose own sign-off checks them as reset crossings; the pair has no flip-flop of its own"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets directly"

[power]
workload = "test=dual"

# ports that the specification's limits leave out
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

# The scan ports carry no data in func, but the stitched chain ends are timed there like the engines' own.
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
