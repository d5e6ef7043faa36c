include = "signoff/arborg_qpe_l2.limits.toml"
# The two-lane derivative: release 1.1's function with LANES = 2, at 140 MHz against the 140 MHz macro's
# constraints, in an outline of its own and with spare cells.
design = "designs/arborg_qpe_l2.json"
# The chip divides aclk from clk, so every aclk edge meets a clk edge and the two are timed together
# (specification, Clocks, resets and modes).
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/arborg_qpe_l2/synth.v"
def = "build/arborg_qpe_l2/final.def"
gds = "build/arborg_qpe_l2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arborg_qpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arborg_qpe.shift.sdc"]

# the kit's memory function with the access rules of the specification (Memories) checked at each edge
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_256x64_model.sv"]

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
# feed points, written by scripts/ir_sources.py from the layout's TopMetal1 straps and the chip's TopMetal2 straps
# (pitch 75.6 um, VDD at 69.14 um and VSS at 31.34 um from the south edge)
sources.VDD = [
  ["TopMetal1", 13.60, 69.14], ["TopMetal1", 13.60, 144.74], ["TopMetal1", 13.60, 220.34], ["TopMetal1", 13.60, 295.94],
  ["TopMetal1", 13.60, 371.54], ["TopMetal1", 13.60, 447.14], ["TopMetal1", 13.60, 522.74], ["TopMetal1", 13.60, 598.34],
  ["TopMetal1", 13.60, 673.94], ["TopMetal1", 13.60, 749.54], ["TopMetal1", 13.60, 825.14], ["TopMetal1", 13.60, 900.74],
  ["TopMetal1", 13.60, 976.34], ["TopMetal1", 13.60, 1051.94], ["TopMetal1", 13.60, 1127.54], ["TopMetal1", 13.60, 1203.14],
  ["TopMetal1", 13.60, 1278.74], ["TopMetal1", 13.60, 1354.34], ["TopMetal1", 13.60, 1429.94], ["TopMetal1", 13.60, 1505.54],
  ["TopMetal1", 13.60, 1581.14], ["TopMetal1", 13.60, 1656.74], ["TopMetal1", 13.60, 1732.34], ["TopMetal1", 13.60, 1807.94],
  ["TopMetal1", 13.60, 1883.54], ["TopMetal1", 13.60, 1959.14], ["TopMetal1", 13.60, 2034.74], ["TopMetal1", 89.20, 69.14],
  ["TopMetal1", 89.20, 144.74], ["TopMetal1", 89.20, 220.34], ["TopMetal1", 89.20, 295.94], ["TopMetal1", 89.20, 371.54],
  ["TopMetal1", 89.20, 447.14], ["TopMetal1", 89.20, 522.74], ["TopMetal1", 89.20, 598.34], ["TopMetal1", 89.20, 673.94],
  ["TopMetal1", 89.20, 749.54], ["TopMetal1", 89.20, 825.14], ["TopMetal1", 89.20, 900.74], ["TopMetal1", 89.20, 976.34],
  ["TopMetal1", 89.20, 1051.94], ["TopMetal1", 89.20, 1127.54], ["TopMetal1", 89.20, 1203.14], ["TopMetal1", 89.20, 1278.74],
  ["TopMetal1", 89.20, 1354.34], ["TopMetal1", 89.20, 1429.94], ["TopMetal1", 89.20, 1505.54], ["TopMetal1", 89.20, 1581.14],
  ["TopMetal1", 89.20, 1656.74], ["TopMetal1", 89.20, 1732.34], ["TopMetal1", 89.20, 1807.94], ["TopMetal1", 89.20, 1883.54],
  ["TopMetal1", 89.20, 1959.14], ["TopMetal1", 89.20, 2034.74], ["TopMetal1", 164.80, 69.14], ["TopMetal1", 164.80, 144.74],
  ["TopMetal1", 164.80, 220.34], ["TopMetal1", 164.80, 295.94], ["TopMetal1", 164.80, 371.54], ["TopMetal1", 164.80, 447.14],
  ["TopMetal1", 164.80, 522.74], ["TopMetal1", 164.80, 598.34], ["TopMetal1", 164.80, 673.94], ["TopMetal1", 164.80, 749.54],
  ["TopMetal1", 164.80, 825.14], ["TopMetal1", 164.80, 900.74], ["TopMetal1", 164.80, 976.34], ["TopMetal1", 164.80, 1051.94],
  ["TopMetal1", 164.80, 1127.54], ["TopMetal1", 164.80, 1203.14], ["TopMetal1", 164.80, 1278.74], ["TopMetal1", 164.80, 1354.34],
  ["TopMetal1", 164.80, 1429.94], ["TopMetal1", 164.80, 1505.54], ["TopMetal1", 164.80, 1581.14], ["TopMetal1", 164.80, 1656.74],
  ["TopMetal1", 164.80, 1732.34], ["TopMetal1", 164.80, 1807.94], ["TopMetal1", 164.80, 1883.54], ["TopMetal1", 164.80, 1959.14],
  ["TopMetal1", 164.80, 2034.74], ["TopMetal1", 240.40, 69.14], ["TopMetal1", 240.40, 144.74], ["TopMetal1", 240.40, 220.34],
  ["TopMetal1", 240.40, 295.94], ["TopMetal1", 240.40, 371.54], ["TopMetal1", 240.40, 447.14], ["TopMetal1", 240.40, 522.74],
  ["TopMetal1", 240.40, 598.34], ["TopMetal1", 240.40, 673.94], ["TopMetal1", 240.40, 749.54], ["TopMetal1", 240.40, 825.14],
  ["TopMetal1", 240.40, 900.74], ["TopMetal1", 240.40, 976.34], ["TopMetal1", 240.40, 1051.94], ["TopMetal1", 240.40, 1127.54],
  ["TopMetal1", 240.40, 1203.14], ["TopMetal1", 240.40, 1278.74], ["TopMetal1", 240.40, 1354.34], ["TopMetal1", 240.40, 1429.94],
  ["TopMetal1", 240.40, 1505.54], ["TopMetal1", 240.40, 1581.14], ["TopMetal1", 240.40, 1656.74], ["TopMetal1", 240.40, 1732.34],
  ["TopMetal1", 240.40, 1807.94], ["TopMetal1", 240.40, 1883.54], ["TopMetal1", 240.40, 1959.14], ["TopMetal1", 240.40, 2034.74],
  ["TopMetal1", 316.00, 69.14], ["TopMetal1", 316.00, 144.74], ["TopMetal1", 316.00, 220.34], ["TopMetal1", 316.00, 295.94],
  ["TopMetal1", 316.00, 371.54], ["TopMetal1", 316.00, 447.14], ["TopMetal1", 316.00, 522.74], ["TopMetal1", 316.00, 598.34],
  ["TopMetal1", 316.00, 673.94], ["TopMetal1", 316.00, 749.54], ["TopMetal1", 316.00, 825.14], ["TopMetal1", 316.00, 900.74],
  ["TopMetal1", 316.00, 976.34], ["TopMetal1", 316.00, 1051.94], ["TopMetal1", 316.00, 1127.54], ["TopMetal1", 316.00, 1203.14],
  ["TopMetal1", 316.00, 1278.74], ["TopMetal1", 316.00, 1354.34], ["TopMetal1", 316.00, 1429.94], ["TopMetal1", 316.00, 1505.54],
  ["TopMetal1", 316.00, 1581.14], ["TopMetal1", 316.00, 1656.74], ["TopMetal1", 316.00, 1732.34], ["TopMetal1", 316.00, 1807.94],
  ["TopMetal1", 316.00, 1883.54], ["TopMetal1", 316.00, 1959.14], ["TopMetal1", 316.00, 2034.74], ["TopMetal1", 391.60, 69.14],
  ["TopMetal1", 391.60, 144.74], ["TopMetal1", 391.60, 220.34], ["TopMetal1", 391.60, 295.94], ["TopMetal1", 391.60, 371.54],
  ["TopMetal1", 391.60, 447.14], ["TopMetal1", 391.60, 522.74], ["TopMetal1", 391.60, 598.34], ["TopMetal1", 391.60, 673.94],
  ["TopMetal1", 391.60, 749.54], ["TopMetal1", 391.60, 825.14], ["TopMetal1", 391.60, 900.74], ["TopMetal1", 391.60, 976.34],
  ["TopMetal1", 391.60, 1051.94], ["TopMetal1", 391.60, 1127.54], ["TopMetal1", 391.60, 1203.14], ["TopMetal1", 391.60, 1278.74],
  ["TopMetal1", 391.60, 1354.34], ["TopMetal1", 391.60, 1429.94], ["TopMetal1", 391.60, 1505.54], ["TopMetal1", 391.60, 1581.14],
  ["TopMetal1", 391.60, 1656.74], ["TopMetal1", 391.60, 1732.34], ["TopMetal1", 391.60, 1807.94], ["TopMetal1", 391.60, 1883.54],
  ["TopMetal1", 391.60, 1959.14], ["TopMetal1", 391.60, 2034.74], ["TopMetal1", 467.20, 69.14], ["TopMetal1", 467.20, 144.74],
  ["TopMetal1", 467.20, 220.34], ["TopMetal1", 467.20, 295.94], ["TopMetal1", 467.20, 371.54], ["TopMetal1", 467.20, 447.14],
  ["TopMetal1", 467.20, 522.74], ["TopMetal1", 467.20, 598.34], ["TopMetal1", 467.20, 673.94], ["TopMetal1", 467.20, 749.54],
  ["TopMetal1", 467.20, 825.14], ["TopMetal1", 467.20, 900.74], ["TopMetal1", 467.20, 976.34], ["TopMetal1", 467.20, 1051.94],
  ["TopMetal1", 467.20, 1127.54], ["TopMetal1", 467.20, 1203.14], ["TopMetal1", 467.20, 1278.74], ["TopMetal1", 467.20, 1354.34],
  ["TopMetal1", 467.20, 1429.94], ["TopMetal1", 467.20, 1505.54], ["TopMetal1", 467.20, 1581.14], ["TopMetal1", 467.20, 1656.74],
  ["TopMetal1", 467.20, 1732.34], ["TopMetal1", 467.20, 1807.94], ["TopMetal1", 467.20, 1883.54], ["TopMetal1", 467.20, 1959.14],
  ["TopMetal1", 467.20, 2034.74], ["TopMetal1", 542.80, 69.14], ["TopMetal1", 542.80, 144.74], ["TopMetal1", 542.80, 220.34],
  ["TopMetal1", 542.80, 295.94], ["TopMetal1", 542.80, 371.54], ["TopMetal1", 542.80, 447.14], ["TopMetal1", 542.80, 522.74],
  ["TopMetal1", 542.80, 598.34], ["TopMetal1", 542.80, 673.94], ["TopMetal1", 542.80, 749.54], ["TopMetal1", 542.80, 825.14],
  ["TopMetal1", 542.80, 900.74], ["TopMetal1", 542.80, 976.34], ["TopMetal1", 542.80, 1051.94], ["TopMetal1", 542.80, 1127.54],
  ["TopMetal1", 542.80, 1203.14], ["TopMetal1", 542.80, 1278.74], ["TopMetal1", 542.80, 1354.34], ["TopMetal1", 542.80, 1429.94],
  ["TopMetal1", 542.80, 1505.54], ["TopMetal1", 542.80, 1581.14], ["TopMetal1", 542.80, 1656.74], ["TopMetal1", 542.80, 1732.34],
  ["TopMetal1", 542.80, 1807.94], ["TopMetal1", 542.80, 1883.54], ["TopMetal1", 542.80, 1959.14], ["TopMetal1", 542.80, 2034.74],
  ["TopMetal1", 618.40, 69.14], ["TopMetal1", 618.40, 144.74], ["TopMetal1", 618.40, 220.34], ["TopMetal1", 618.40, 295.94],
  ["TopMetal1", 618.40, 371.54], ["TopMetal1", 618.40, 447.14], ["TopMetal1", 618.40, 522.74], ["TopMetal1", 618.40, 598.34],
  ["TopMetal1", 618.40, 673.94], ["TopMetal1", 618.40, 749.54], ["TopMetal1", 618.40, 825.14], ["TopMetal1", 618.40, 900.74],
  ["TopMetal1", 618.40, 976.34], ["TopMetal1", 618.40, 1051.94], ["TopMetal1", 618.40, 1127.54], ["TopMetal1", 618.40, 1203.14],
  ["TopMetal1", 618.40, 1278.74], ["TopMetal1", 618.40, 1354.34], ["TopMetal1", 618.40, 1429.94], ["TopMetal1", 618.40, 1505.54],
  ["TopMetal1", 618.40, 1581.14], ["TopMetal1", 618.40, 1656.74], ["TopMetal1", 618.40, 1732.34], ["TopMetal1", 618.40, 1807.94],
  ["TopMetal1", 618.40, 1883.54], ["TopMetal1", 618.40, 1959.14], ["TopMetal1", 618.40, 2034.74], ["TopMetal1", 694.00, 69.14],
  ["TopMetal1", 694.00, 144.74], ["TopMetal1", 694.00, 220.34], ["TopMetal1", 694.00, 295.94], ["TopMetal1", 694.00, 371.54],
  ["TopMetal1", 694.00, 447.14], ["TopMetal1", 694.00, 522.74], ["TopMetal1", 694.00, 598.34], ["TopMetal1", 694.00, 673.94],
  ["TopMetal1", 694.00, 749.54], ["TopMetal1", 694.00, 825.14], ["TopMetal1", 694.00, 900.74], ["TopMetal1", 694.00, 976.34],
  ["TopMetal1", 694.00, 1051.94], ["TopMetal1", 694.00, 1127.54], ["TopMetal1", 694.00, 1203.14], ["TopMetal1", 694.00, 1278.74],
  ["TopMetal1", 694.00, 1354.34], ["TopMetal1", 694.00, 1429.94], ["TopMetal1", 694.00, 1505.54], ["TopMetal1", 694.00, 1581.14],
  ["TopMetal1", 694.00, 1656.74], ["TopMetal1", 694.00, 1732.34], ["TopMetal1", 694.00, 1807.94], ["TopMetal1", 694.00, 1883.54],
  ["TopMetal1", 694.00, 1959.14], ["TopMetal1", 694.00, 2034.74], ["TopMetal1", 769.60, 69.14], ["TopMetal1", 769.60, 144.74],
  ["TopMetal1", 769.60, 220.34], ["TopMetal1", 769.60, 295.94], ["TopMetal1", 769.60, 371.54], ["TopMetal1", 769.60, 447.14],
  ["TopMetal1", 769.60, 522.74], ["TopMetal1", 769.60, 598.34], ["TopMetal1", 769.60, 673.94], ["TopMetal1", 769.60, 749.54],
  ["TopMetal1", 769.60, 825.14], ["TopMetal1", 769.60, 900.74], ["TopMetal1", 769.60, 976.34], ["TopMetal1", 769.60, 1051.94],
  ["TopMetal1", 769.60, 1127.54], ["TopMetal1", 769.60, 1203.14], ["TopMetal1", 769.60, 1278.74], ["TopMetal1", 769.60, 1354.34],
  ["TopMetal1", 769.60, 1429.94], ["TopMetal1", 769.60, 1505.54], ["TopMetal1", 769.60, 1581.14], ["TopMetal1", 769.60, 1656.74],
  ["TopMetal1", 769.60, 1732.34], ["TopMetal1", 769.60, 1807.94], ["TopMetal1", 769.60, 1883.54], ["TopMetal1", 769.60, 1959.14],
  ["TopMetal1", 769.60, 2034.74], ["TopMetal1", 845.20, 69.14], ["TopMetal1", 845.20, 144.74], ["TopMetal1", 845.20, 220.34],
  ["TopMetal1", 845.20, 295.94], ["TopMetal1", 845.20, 371.54], ["TopMetal1", 845.20, 447.14], ["TopMetal1", 845.20, 522.74],
  ["TopMetal1", 845.20, 598.34], ["TopMetal1", 845.20, 673.94], ["TopMetal1", 845.20, 749.54], ["TopMetal1", 845.20, 825.14],
  ["TopMetal1", 845.20, 900.74], ["TopMetal1", 845.20, 976.34], ["TopMetal1", 845.20, 1051.94], ["TopMetal1", 845.20, 1127.54],
  ["TopMetal1", 845.20, 1203.14], ["TopMetal1", 845.20, 1278.74], ["TopMetal1", 845.20, 1354.34], ["TopMetal1", 845.20, 1429.94],
  ["TopMetal1", 845.20, 1505.54], ["TopMetal1", 845.20, 1581.14], ["TopMetal1", 845.20, 1656.74], ["TopMetal1", 845.20, 1732.34],
  ["TopMetal1", 845.20, 1807.94], ["TopMetal1", 845.20, 1883.54], ["TopMetal1", 845.20, 1959.14], ["TopMetal1", 845.20, 2034.74],
  ["TopMetal1", 920.80, 69.14], ["TopMetal1", 920.80, 144.74], ["TopMetal1", 920.80, 220.34], ["TopMetal1", 920.80, 295.94],
  ["TopMetal1", 920.80, 371.54], ["TopMetal1", 920.80, 447.14], ["TopMetal1", 920.80, 522.74], ["TopMetal1", 920.80, 598.34],
  ["TopMetal1", 920.80, 673.94], ["TopMetal1", 920.80, 749.54], ["TopMetal1", 920.80, 825.14], ["TopMetal1", 920.80, 900.74],
  ["TopMetal1", 920.80, 976.34], ["TopMetal1", 920.80, 1051.94], ["TopMetal1", 920.80, 1127.54], ["TopMetal1", 920.80, 1203.14],
  ["TopMetal1", 920.80, 1278.74], ["TopMetal1", 920.80, 1354.34], ["TopMetal1", 920.80, 1429.94], ["TopMetal1", 920.80, 1505.54],
  ["TopMetal1", 920.80, 1581.14], ["TopMetal1", 920.80, 1656.74], ["TopMetal1", 920.80, 1732.34], ["TopMetal1", 920.80, 1807.94],
  ["TopMetal1", 920.80, 1883.54], ["TopMetal1", 920.80, 1959.14], ["TopMetal1", 920.80, 2034.74], ["TopMetal1", 996.40, 69.14],
  ["TopMetal1", 996.40, 144.74], ["TopMetal1", 996.40, 220.34], ["TopMetal1", 996.40, 295.94], ["TopMetal1", 996.40, 371.54],
  ["TopMetal1", 996.40, 447.14], ["TopMetal1", 996.40, 522.74], ["TopMetal1", 996.40, 598.34], ["TopMetal1", 996.40, 673.94],
  ["TopMetal1", 996.40, 749.54], ["TopMetal1", 996.40, 825.14], ["TopMetal1", 996.40, 900.74], ["TopMetal1", 996.40, 976.34],
  ["TopMetal1", 996.40, 1051.94], ["TopMetal1", 996.40, 1127.54], ["TopMetal1", 996.40, 1203.14], ["TopMetal1", 996.40, 1278.74],
  ["TopMetal1", 996.40, 1354.34], ["TopMetal1", 996.40, 1429.94], ["TopMetal1", 996.40, 1505.54], ["TopMetal1", 996.40, 1581.14],
  ["TopMetal1", 996.40, 1656.74], ["TopMetal1", 996.40, 1732.34], ["TopMetal1", 996.40, 1807.94], ["TopMetal1", 996.40, 1883.54],
  ["TopMetal1", 996.40, 1959.14], ["TopMetal1", 996.40, 2034.74], ["TopMetal1", 1072.00, 69.14], ["TopMetal1", 1072.00, 144.74],
  ["TopMetal1", 1072.00, 220.34], ["TopMetal1", 1072.00, 295.94], ["TopMetal1", 1072.00, 371.54], ["TopMetal1", 1072.00, 447.14],
  ["TopMetal1", 1072.00, 522.74], ["TopMetal1", 1072.00, 598.34], ["TopMetal1", 1072.00, 673.94], ["TopMetal1", 1072.00, 749.54],
  ["TopMetal1", 1072.00, 825.14], ["TopMetal1", 1072.00, 900.74], ["TopMetal1", 1072.00, 976.34], ["TopMetal1", 1072.00, 1051.94],
  ["TopMetal1", 1072.00, 1127.54], ["TopMetal1", 1072.00, 1203.14], ["TopMetal1", 1072.00, 1278.74], ["TopMetal1", 1072.00, 1354.34],
  ["TopMetal1", 1072.00, 1429.94], ["TopMetal1", 1072.00, 1505.54], ["TopMetal1", 1072.00, 1581.14], ["TopMetal1", 1072.00, 1656.74],
  ["TopMetal1", 1072.00, 1732.34], ["TopMetal1", 1072.00, 1807.94], ["TopMetal1", 1072.00, 1883.54], ["TopMetal1", 1072.00, 1959.14],
  ["TopMetal1", 1072.00, 2034.74], ["TopMetal1", 1147.60, 69.14], ["TopMetal1", 1147.60, 144.74], ["TopMetal1", 1147.60, 220.34],
  ["TopMetal1", 1147.60, 295.94], ["TopMetal1", 1147.60, 371.54], ["TopMetal1", 1147.60, 447.14], ["TopMetal1", 1147.60, 522.74],
  ["TopMetal1", 1147.60, 598.34], ["TopMetal1", 1147.60, 673.94], ["TopMetal1", 1147.60, 749.54], ["TopMetal1", 1147.60, 825.14],
  ["TopMetal1", 1147.60, 900.74], ["TopMetal1", 1147.60, 976.34], ["TopMetal1", 1147.60, 1051.94], ["TopMetal1", 1147.60, 1127.54],
  ["TopMetal1", 1147.60, 1203.14], ["TopMetal1", 1147.60, 1278.74], ["TopMetal1", 1147.60, 1354.34], ["TopMetal1", 1147.60, 1429.94],
  ["TopMetal1", 1147.60, 1505.54], ["TopMetal1", 1147.60, 1581.14], ["TopMetal1", 1147.60, 1656.74], ["TopMetal1", 1147.60, 1732.34],
  ["TopMetal1", 1147.60, 1807.94], ["TopMetal1", 1147.60, 1883.54], ["TopMetal1", 1147.60, 1959.14], ["TopMetal1", 1147.60, 2034.74],
  ["TopMetal1", 1223.20, 69.14], ["TopMetal1", 1223.20, 144.74], ["TopMetal1", 1223.20, 220.34], ["TopMetal1", 1223.20, 295.94],
  ["TopMetal1", 1223.20, 371.54], ["TopMetal1", 1223.20, 447.14], ["TopMetal1", 1223.20, 522.74], ["TopMetal1", 1223.20, 598.34],
  ["TopMetal1", 1223.20, 673.94], ["TopMetal1", 1223.20, 749.54], ["TopMetal1", 1223.20, 825.14], ["TopMetal1", 1223.20, 900.74],
  ["TopMetal1", 1223.20, 976.34], ["TopMetal1", 1223.20, 1051.94], ["TopMetal1", 1223.20, 1127.54], ["TopMetal1", 1223.20, 1203.14],
  ["TopMetal1", 1223.20, 1278.74], ["TopMetal1", 1223.20, 1354.34], ["TopMetal1", 1223.20, 1429.94], ["TopMetal1", 1223.20, 1505.54],
  ["TopMetal1", 1223.20, 1581.14], ["TopMetal1", 1223.20, 1656.74], ["TopMetal1", 1223.20, 1732.34], ["TopMetal1", 1223.20, 1807.94],
  ["TopMetal1", 1223.20, 1883.54], ["TopMetal1", 1223.20, 1959.14], ["TopMetal1", 1223.20, 2034.74], ["TopMetal1", 1298.80, 69.14],
  ["TopMetal1", 1298.80, 144.74], ["TopMetal1", 1298.80, 220.34], ["TopMetal1", 1298.80, 295.94], ["TopMetal1", 1298.80, 371.54],
  ["TopMetal1", 1298.80, 447.14], ["TopMetal1", 1298.80, 522.74], ["TopMetal1", 1298.80, 598.34], ["TopMetal1", 1298.80, 673.94],
  ["TopMetal1", 1298.80, 749.54], ["TopMetal1", 1298.80, 825.14], ["TopMetal1", 1298.80, 900.74], ["TopMetal1", 1298.80, 976.34],
  ["TopMetal1", 1298.80, 1051.94], ["TopMetal1", 1298.80, 1127.54], ["TopMetal1", 1298.80, 1203.14], ["TopMetal1", 1298.80, 1278.74],
  ["TopMetal1", 1298.80, 1354.34], ["TopMetal1", 1298.80, 1429.94], ["TopMetal1", 1298.80, 1505.54], ["TopMetal1", 1298.80, 1581.14],
  ["TopMetal1", 1298.80, 1656.74], ["TopMetal1", 1298.80, 1732.34], ["TopMetal1", 1298.80, 1807.94], ["TopMetal1", 1298.80, 1883.54],
  ["TopMetal1", 1298.80, 1959.14], ["TopMetal1", 1298.80, 2034.74], ["TopMetal1", 1374.40, 69.14], ["TopMetal1", 1374.40, 144.74],
  ["TopMetal1", 1374.40, 220.34], ["TopMetal1", 1374.40, 295.94], ["TopMetal1", 1374.40, 371.54], ["TopMetal1", 1374.40, 447.14],
  ["TopMetal1", 1374.40, 522.74], ["TopMetal1", 1374.40, 598.34], ["TopMetal1", 1374.40, 673.94], ["TopMetal1", 1374.40, 749.54],
  ["TopMetal1", 1374.40, 825.14], ["TopMetal1", 1374.40, 900.74], ["TopMetal1", 1374.40, 976.34], ["TopMetal1", 1374.40, 1051.94],
  ["TopMetal1", 1374.40, 1127.54], ["TopMetal1", 1374.40, 1203.14], ["TopMetal1", 1374.40, 1278.74], ["TopMetal1", 1374.40, 1354.34],
  ["TopMetal1", 1374.40, 1429.94], ["TopMetal1", 1374.40, 1505.54], ["TopMetal1", 1374.40, 1581.14], ["TopMetal1", 1374.40, 1656.74],
  ["TopMetal1", 1374.40, 1732.34], ["TopMetal1", 1374.40, 1807.94], ["TopMetal1", 1374.40, 1883.54], ["TopMetal1", 1374.40, 1959.14],
  ["TopMetal1", 1374.40, 2034.74],
]
sources.VSS = [
  ["TopMetal1", 51.40, 31.34], ["TopMetal1", 51.40, 106.94], ["TopMetal1", 51.40, 182.54], ["TopMetal1", 51.40, 258.14],
  ["TopMetal1", 51.40, 333.74], ["TopMetal1", 51.40, 409.34], ["TopMetal1", 51.40, 484.94], ["TopMetal1", 51.40, 560.54],
  ["TopMetal1", 51.40, 636.14], ["TopMetal1", 51.40, 711.74], ["TopMetal1", 51.40, 787.34], ["TopMetal1", 51.40, 862.94],
  ["TopMetal1", 51.40, 938.54], ["TopMetal1", 51.40, 1014.14], ["TopMetal1", 51.40, 1089.74], ["TopMetal1", 51.40, 1165.34],
  ["TopMetal1", 51.40, 1240.94], ["TopMetal1", 51.40, 1316.54], ["TopMetal1", 51.40, 1392.14], ["TopMetal1", 51.40, 1467.74],
  ["TopMetal1", 51.40, 1543.34], ["TopMetal1", 51.40, 1618.94], ["TopMetal1", 51.40, 1694.54], ["TopMetal1", 51.40, 1770.14],
  ["TopMetal1", 51.40, 1845.74], ["TopMetal1", 51.40, 1921.34], ["TopMetal1", 51.40, 1996.94], ["TopMetal1", 51.40, 2072.54],
  ["TopMetal1", 127.00, 31.34], ["TopMetal1", 127.00, 106.94], ["TopMetal1", 127.00, 182.54], ["TopMetal1", 127.00, 258.14],
  ["TopMetal1", 127.00, 333.74], ["TopMetal1", 127.00, 409.34], ["TopMetal1", 127.00, 484.94], ["TopMetal1", 127.00, 560.54],
  ["TopMetal1", 127.00, 636.14], ["TopMetal1", 127.00, 711.74], ["TopMetal1", 127.00, 787.34], ["TopMetal1", 127.00, 862.94],
  ["TopMetal1", 127.00, 938.54], ["TopMetal1", 127.00, 1014.14], ["TopMetal1", 127.00, 1089.74], ["TopMetal1", 127.00, 1165.34],
  ["TopMetal1", 127.00, 1240.94], ["TopMetal1", 127.00, 1316.54], ["TopMetal1", 127.00, 1392.14], ["TopMetal1", 127.00, 1467.74],
  ["TopMetal1", 127.00, 1543.34], ["TopMetal1", 127.00, 1618.94], ["TopMetal1", 127.00, 1694.54], ["TopMetal1", 127.00, 1770.14],
  ["TopMetal1", 127.00, 1845.74], ["TopMetal1", 127.00, 1921.34], ["TopMetal1", 127.00, 1996.94], ["TopMetal1", 127.00, 2072.54],
  ["TopMetal1", 202.60, 31.34], ["TopMetal1", 202.60, 106.94], ["TopMetal1", 202.60, 182.54], ["TopMetal1", 202.60, 258.14],
  ["TopMetal1", 202.60, 333.74], ["TopMetal1", 202.60, 409.34], ["TopMetal1", 202.60, 484.94], ["TopMetal1", 202.60, 560.54],
  ["TopMetal1", 202.60, 636.14], ["TopMetal1", 202.60, 711.74], ["TopMetal1", 202.60, 787.34], ["TopMetal1", 202.60, 862.94],
  ["TopMetal1", 202.60, 938.54], ["TopMetal1", 202.60, 1014.14], ["TopMetal1", 202.60, 1089.74], ["TopMetal1", 202.60, 1165.34],
  ["TopMetal1", 202.60, 1240.94], ["TopMetal1", 202.60, 1316.54], ["TopMetal1", 202.60, 1392.14], ["TopMetal1", 202.60, 1467.74],
  ["TopMetal1", 202.60, 1543.34], ["TopMetal1", 202.60, 1618.94], ["TopMetal1", 202.60, 1694.54], ["TopMetal1", 202.60, 1770.14],
  ["TopMetal1", 202.60, 1845.74], ["TopMetal1", 202.60, 1921.34], ["TopMetal1", 202.60, 1996.94], ["TopMetal1", 202.60, 2072.54],
  ["TopMetal1", 278.20, 31.34], ["TopMetal1", 278.20, 106.94], ["TopMetal1", 278.20, 182.54], ["TopMetal1", 278.20, 258.14],
  ["TopMetal1", 278.20, 333.74], ["TopMetal1", 278.20, 409.34], ["TopMetal1", 278.20, 484.94], ["TopMetal1", 278.20, 560.54],
  ["TopMetal1", 278.20, 636.14], ["TopMetal1", 278.20, 711.74], ["TopMetal1", 278.20, 787.34], ["TopMetal1", 278.20, 862.94],
  ["TopMetal1", 278.20, 938.54], ["TopMetal1", 278.20, 1014.14], ["TopMetal1", 278.20, 1089.74], ["TopMetal1", 278.20, 1165.34],
  ["TopMetal1", 278.20, 1240.94], ["TopMetal1", 278.20, 1316.54], ["TopMetal1", 278.20, 1392.14], ["TopMetal1", 278.20, 1467.74],
  ["TopMetal1", 278.20, 1543.34], ["TopMetal1", 278.20, 1618.94], ["TopMetal1", 278.20, 1694.54], ["TopMetal1", 278.20, 1770.14],
  ["TopMetal1", 278.20, 1845.74], ["TopMetal1", 278.20, 1921.34], ["TopMetal1", 278.20, 1996.94], ["TopMetal1", 278.20, 2072.54],
  ["TopMetal1", 353.80, 31.34], ["TopMetal1", 353.80, 106.94], ["TopMetal1", 353.80, 182.54], ["TopMetal1", 353.80, 258.14],
  ["TopMetal1", 353.80, 333.74], ["TopMetal1", 353.80, 409.34], ["TopMetal1", 353.80, 484.94], ["TopMetal1", 353.80, 560.54],
  ["TopMetal1", 353.80, 636.14], ["TopMetal1", 353.80, 711.74], ["TopMetal1", 353.80, 787.34], ["TopMetal1", 353.80, 862.94],
  ["TopMetal1", 353.80, 938.54], ["TopMetal1", 353.80, 1014.14], ["TopMetal1", 353.80, 1089.74], ["TopMetal1", 353.80, 1165.34],
  ["TopMetal1", 353.80, 1240.94], ["TopMetal1", 353.80, 1316.54], ["TopMetal1", 353.80, 1392.14], ["TopMetal1", 353.80, 1467.74],
  ["TopMetal1", 353.80, 1543.34], ["TopMetal1", 353.80, 1618.94], ["TopMetal1", 353.80, 1694.54], ["TopMetal1", 353.80, 1770.14],
  ["TopMetal1", 353.80, 1845.74], ["TopMetal1", 353.80, 1921.34], ["TopMetal1", 353.80, 1996.94], ["TopMetal1", 353.80, 2072.54],
  ["TopMetal1", 429.40, 31.34], ["TopMetal1", 429.40, 106.94], ["TopMetal1", 429.40, 182.54], ["TopMetal1", 429.40, 258.14],
  ["TopMetal1", 429.40, 333.74], ["TopMetal1", 429.40, 409.34], ["TopMetal1", 429.40, 484.94], ["TopMetal1", 429.40, 560.54],
  ["TopMetal1", 429.40, 636.14], ["TopMetal1", 429.40, 711.74], ["TopMetal1", 429.40, 787.34], ["TopMetal1", 429.40, 862.94],
  ["TopMetal1", 429.40, 938.54], ["TopMetal1", 429.40, 1014.14], ["TopMetal1", 429.40, 1089.74], ["TopMetal1", 429.40, 1165.34],
  ["TopMetal1", 429.40, 1240.94], ["TopMetal1", 429.40, 1316.54], ["TopMetal1", 429.40, 1392.14], ["TopMetal1", 429.40, 1467.74],
  ["TopMetal1", 429.40, 1543.34], ["TopMetal1", 429.40, 1618.94], ["TopMetal1", 429.40, 1694.54], ["TopMetal1", 429.40, 1770.14],
  ["TopMetal1", 429.40, 1845.74], ["TopMetal1", 429.40, 1921.34], ["TopMetal1", 429.40, 1996.94], ["TopMetal1", 429.40, 2072.54],
  ["TopMetal1", 505.00, 31.34], ["TopMetal1", 505.00, 106.94], ["TopMetal1", 505.00, 182.54], ["TopMetal1", 505.00, 258.14],
  ["TopMetal1", 505.00, 333.74], ["TopMetal1", 505.00, 409.34], ["TopMetal1", 505.00, 484.94], ["TopMetal1", 505.00, 560.54],
  ["TopMetal1", 505.00, 636.14], ["TopMetal1", 505.00, 711.74], ["TopMetal1", 505.00, 787.34], ["TopMetal1", 505.00, 862.94],
  ["TopMetal1", 505.00, 938.54], ["TopMetal1", 505.00, 1014.14], ["TopMetal1", 505.00, 1089.74], ["TopMetal1", 505.00, 1165.34],
  ["TopMetal1", 505.00, 1240.94], ["TopMetal1", 505.00, 1316.54], ["TopMetal1", 505.00, 1392.14], ["TopMetal1", 505.00, 1467.74],
  ["TopMetal1", 505.00, 1543.34], ["TopMetal1", 505.00, 1618.94], ["TopMetal1", 505.00, 1694.54], ["TopMetal1", 505.00, 1770.14],
  ["TopMetal1", 505.00, 1845.74], ["TopMetal1", 505.00, 1921.34], ["TopMetal1", 505.00, 1996.94], ["TopMetal1", 505.00, 2072.54],
  ["TopMetal1", 580.60, 31.34], ["TopMetal1", 580.60, 106.94], ["TopMetal1", 580.60, 182.54], ["TopMetal1", 580.60, 258.14],
  ["TopMetal1", 580.60, 333.74], ["TopMetal1", 580.60, 409.34], ["TopMetal1", 580.60, 484.94], ["TopMetal1", 580.60, 560.54],
  ["TopMetal1", 580.60, 636.14], ["TopMetal1", 580.60, 711.74], ["TopMetal1", 580.60, 787.34], ["TopMetal1", 580.60, 862.94],
  ["TopMetal1", 580.60, 938.54], ["TopMetal1", 580.60, 1014.14], ["TopMetal1", 580.60, 1089.74], ["TopMetal1", 580.60, 1165.34],
  ["TopMetal1", 580.60, 1240.94], ["TopMetal1", 580.60, 1316.54], ["TopMetal1", 580.60, 1392.14], ["TopMetal1", 580.60, 1467.74],
  ["TopMetal1", 580.60, 1543.34], ["TopMetal1", 580.60, 1618.94], ["TopMetal1", 580.60, 1694.54], ["TopMetal1", 580.60, 1770.14],
  ["TopMetal1", 580.60, 1845.74], ["TopMetal1", 580.60, 1921.34], ["TopMetal1", 580.60, 1996.94], ["TopMetal1", 580.60, 2072.54],
  ["TopMetal1", 656.20, 31.34], ["TopMetal1", 656.20, 106.94], ["TopMetal1", 656.20, 182.54], ["TopMetal1", 656.20, 258.14],
  ["TopMetal1", 656.20, 333.74], ["TopMetal1", 656.20, 409.34], ["TopMetal1", 656.20, 484.94], ["TopMetal1", 656.20, 560.54],
  ["TopMetal1", 656.20, 636.14], ["TopMetal1", 656.20, 711.74], ["TopMetal1", 656.20, 787.34], ["TopMetal1", 656.20, 862.94],
  ["TopMetal1", 656.20, 938.54], ["TopMetal1", 656.20, 1014.14], ["TopMetal1", 656.20, 1089.74], ["TopMetal1", 656.20, 1165.34],
  ["TopMetal1", 656.20, 1240.94], ["TopMetal1", 656.20, 1316.54], ["TopMetal1", 656.20, 1392.14], ["TopMetal1", 656.20, 1467.74],
  ["TopMetal1", 656.20, 1543.34], ["TopMetal1", 656.20, 1618.94], ["TopMetal1", 656.20, 1694.54], ["TopMetal1", 656.20, 1770.14],
  ["TopMetal1", 656.20, 1845.74], ["TopMetal1", 656.20, 1921.34], ["TopMetal1", 656.20, 1996.94], ["TopMetal1", 656.20, 2072.54],
  ["TopMetal1", 731.80, 31.34], ["TopMetal1", 731.80, 106.94], ["TopMetal1", 731.80, 182.54], ["TopMetal1", 731.80, 258.14],
  ["TopMetal1", 731.80, 333.74], ["TopMetal1", 731.80, 409.34], ["TopMetal1", 731.80, 484.94], ["TopMetal1", 731.80, 560.54],
  ["TopMetal1", 731.80, 636.14], ["TopMetal1", 731.80, 711.74], ["TopMetal1", 731.80, 787.34], ["TopMetal1", 731.80, 862.94],
  ["TopMetal1", 731.80, 938.54], ["TopMetal1", 731.80, 1014.14], ["TopMetal1", 731.80, 1089.74], ["TopMetal1", 731.80, 1165.34],
  ["TopMetal1", 731.80, 1240.94], ["TopMetal1", 731.80, 1316.54], ["TopMetal1", 731.80, 1392.14], ["TopMetal1", 731.80, 1467.74],
  ["TopMetal1", 731.80, 1543.34], ["TopMetal1", 731.80, 1618.94], ["TopMetal1", 731.80, 1694.54], ["TopMetal1", 731.80, 1770.14],
  ["TopMetal1", 731.80, 1845.74], ["TopMetal1", 731.80, 1921.34], ["TopMetal1", 731.80, 1996.94], ["TopMetal1", 731.80, 2072.54],
  ["TopMetal1", 807.40, 31.34], ["TopMetal1", 807.40, 106.94], ["TopMetal1", 807.40, 182.54], ["TopMetal1", 807.40, 258.14],
  ["TopMetal1", 807.40, 333.74], ["TopMetal1", 807.40, 409.34], ["TopMetal1", 807.40, 484.94], ["TopMetal1", 807.40, 560.54],
  ["TopMetal1", 807.40, 636.14], ["TopMetal1", 807.40, 711.74], ["TopMetal1", 807.40, 787.34], ["TopMetal1", 807.40, 862.94],
  ["TopMetal1", 807.40, 938.54], ["TopMetal1", 807.40, 1014.14], ["TopMetal1", 807.40, 1089.74], ["TopMetal1", 807.40, 1165.34],
  ["TopMetal1", 807.40, 1240.94], ["TopMetal1", 807.40, 1316.54], ["TopMetal1", 807.40, 1392.14], ["TopMetal1", 807.40, 1467.74],
  ["TopMetal1", 807.40, 1543.34], ["TopMetal1", 807.40, 1618.94], ["TopMetal1", 807.40, 1694.54], ["TopMetal1", 807.40, 1770.14],
  ["TopMetal1", 807.40, 1845.74], ["TopMetal1", 807.40, 1921.34], ["TopMetal1", 807.40, 1996.94], ["TopMetal1", 807.40, 2072.54],
  ["TopMetal1", 883.00, 31.34], ["TopMetal1", 883.00, 106.94], ["TopMetal1", 883.00, 182.54], ["TopMetal1", 883.00, 258.14],
  ["TopMetal1", 883.00, 333.74], ["TopMetal1", 883.00, 409.34], ["TopMetal1", 883.00, 484.94], ["TopMetal1", 883.00, 560.54],
  ["TopMetal1", 883.00, 636.14], ["TopMetal1", 883.00, 711.74], ["TopMetal1", 883.00, 787.34], ["TopMetal1", 883.00, 862.94],
  ["TopMetal1", 883.00, 938.54], ["TopMetal1", 883.00, 1014.14], ["TopMetal1", 883.00, 1089.74], ["TopMetal1", 883.00, 1165.34],
  ["TopMetal1", 883.00, 1240.94], ["TopMetal1", 883.00, 1316.54], ["TopMetal1", 883.00, 1392.14], ["TopMetal1", 883.00, 1467.74],
  ["TopMetal1", 883.00, 1543.34], ["TopMetal1", 883.00, 1618.94], ["TopMetal1", 883.00, 1694.54], ["TopMetal1", 883.00, 1770.14],
  ["TopMetal1", 883.00, 1845.74], ["TopMetal1", 883.00, 1921.34], ["TopMetal1", 883.00, 1996.94], ["TopMetal1", 883.00, 2072.54],
  ["TopMetal1", 958.60, 31.34], ["TopMetal1", 958.60, 106.94], ["TopMetal1", 958.60, 182.54], ["TopMetal1", 958.60, 258.14],
  ["TopMetal1", 958.60, 333.74], ["TopMetal1", 958.60, 409.34], ["TopMetal1", 958.60, 484.94], ["TopMetal1", 958.60, 560.54],
  ["TopMetal1", 958.60, 636.14], ["TopMetal1", 958.60, 711.74], ["TopMetal1", 958.60, 787.34], ["TopMetal1", 958.60, 862.94],
  ["TopMetal1", 958.60, 938.54], ["TopMetal1", 958.60, 1014.14], ["TopMetal1", 958.60, 1089.74], ["TopMetal1", 958.60, 1165.34],
  ["TopMetal1", 958.60, 1240.94], ["TopMetal1", 958.60, 1316.54], ["TopMetal1", 958.60, 1392.14], ["TopMetal1", 958.60, 1467.74],
  ["TopMetal1", 958.60, 1543.34], ["TopMetal1", 958.60, 1618.94], ["TopMetal1", 958.60, 1694.54], ["TopMetal1", 958.60, 1770.14],
  ["TopMetal1", 958.60, 1845.74], ["TopMetal1", 958.60, 1921.34], ["TopMetal1", 958.60, 1996.94], ["TopMetal1", 958.60, 2072.54],
  ["TopMetal1", 1034.20, 31.34], ["TopMetal1", 1034.20, 106.94], ["TopMetal1", 1034.20, 182.54], ["TopMetal1", 1034.20, 258.14],
  ["TopMetal1", 1034.20, 333.74], ["TopMetal1", 1034.20, 409.34], ["TopMetal1", 1034.20, 484.94], ["TopMetal1", 1034.20, 560.54],
  ["TopMetal1", 1034.20, 636.14], ["TopMetal1", 1034.20, 711.74], ["TopMetal1", 1034.20, 787.34], ["TopMetal1", 1034.20, 862.94],
  ["TopMetal1", 1034.20, 938.54], ["TopMetal1", 1034.20, 1014.14], ["TopMetal1", 1034.20, 1089.74], ["TopMetal1", 1034.20, 1165.34],
  ["TopMetal1", 1034.20, 1240.94], ["TopMetal1", 1034.20, 1316.54], ["TopMetal1", 1034.20, 1392.14], ["TopMetal1", 1034.20, 1467.74],
  ["TopMetal1", 1034.20, 1543.34], ["TopMetal1", 1034.20, 1618.94], ["TopMetal1", 1034.20, 1694.54], ["TopMetal1", 1034.20, 1770.14],
  ["TopMetal1", 1034.20, 1845.74], ["TopMetal1", 1034.20, 1921.34], ["TopMetal1", 1034.20, 1996.94], ["TopMetal1", 1034.20, 2072.54],
  ["TopMetal1", 1109.80, 31.34], ["TopMetal1", 1109.80, 106.94], ["TopMetal1", 1109.80, 182.54], ["TopMetal1", 1109.80, 258.14],
  ["TopMetal1", 1109.80, 333.74], ["TopMetal1", 1109.80, 409.34], ["TopMetal1", 1109.80, 484.94], ["TopMetal1", 1109.80, 560.54],
  ["TopMetal1", 1109.80, 636.14], ["TopMetal1", 1109.80, 711.74], ["TopMetal1", 1109.80, 787.34], ["TopMetal1", 1109.80, 862.94],
  ["TopMetal1", 1109.80, 938.54], ["TopMetal1", 1109.80, 1014.14], ["TopMetal1", 1109.80, 1089.74], ["TopMetal1", 1109.80, 1165.34],
  ["TopMetal1", 1109.80, 1240.94], ["TopMetal1", 1109.80, 1316.54], ["TopMetal1", 1109.80, 1392.14], ["TopMetal1", 1109.80, 1467.74],
  ["TopMetal1", 1109.80, 1543.34], ["TopMetal1", 1109.80, 1618.94], ["TopMetal1", 1109.80, 1694.54], ["TopMetal1", 1109.80, 1770.14],
  ["TopMetal1", 1109.80, 1845.74], ["TopMetal1", 1109.80, 1921.34], ["TopMetal1", 1109.80, 1996.94], ["TopMetal1", 1109.80, 2072.54],
  ["TopMetal1", 1185.40, 31.34], ["TopMetal1", 1185.40, 106.94], ["TopMetal1", 1185.40, 182.54], ["TopMetal1", 1185.40, 258.14],
  ["TopMetal1", 1185.40, 333.74], ["TopMetal1", 1185.40, 409.34], ["TopMetal1", 1185.40, 484.94], ["TopMetal1", 1185.40, 560.54],
  ["TopMetal1", 1185.40, 636.14], ["TopMetal1", 1185.40, 711.74], ["TopMetal1", 1185.40, 787.34], ["TopMetal1", 1185.40, 862.94],
  ["TopMetal1", 1185.40, 938.54], ["TopMetal1", 1185.40, 1014.14], ["TopMetal1", 1185.40, 1089.74], ["TopMetal1", 1185.40, 1165.34],
  ["TopMetal1", 1185.40, 1240.94], ["TopMetal1", 1185.40, 1316.54], ["TopMetal1", 1185.40, 1392.14], ["TopMetal1", 1185.40, 1467.74],
  ["TopMetal1", 1185.40, 1543.34], ["TopMetal1", 1185.40, 1618.94], ["TopMetal1", 1185.40, 1694.54], ["TopMetal1", 1185.40, 1770.14],
  ["TopMetal1", 1185.40, 1845.74], ["TopMetal1", 1185.40, 1921.34], ["TopMetal1", 1185.40, 1996.94], ["TopMetal1", 1185.40, 2072.54],
  ["TopMetal1", 1261.00, 31.34], ["TopMetal1", 1261.00, 106.94], ["TopMetal1", 1261.00, 182.54], ["TopMetal1", 1261.00, 258.14],
  ["TopMetal1", 1261.00, 333.74], ["TopMetal1", 1261.00, 409.34], ["TopMetal1", 1261.00, 484.94], ["TopMetal1", 1261.00, 560.54],
  ["TopMetal1", 1261.00, 636.14], ["TopMetal1", 1261.00, 711.74], ["TopMetal1", 1261.00, 787.34], ["TopMetal1", 1261.00, 862.94],
  ["TopMetal1", 1261.00, 938.54], ["TopMetal1", 1261.00, 1014.14], ["TopMetal1", 1261.00, 1089.74], ["TopMetal1", 1261.00, 1165.34],
  ["TopMetal1", 1261.00, 1240.94], ["TopMetal1", 1261.00, 1316.54], ["TopMetal1", 1261.00, 1392.14], ["TopMetal1", 1261.00, 1467.74],
  ["TopMetal1", 1261.00, 1543.34], ["TopMetal1", 1261.00, 1618.94], ["TopMetal1", 1261.00, 1694.54], ["TopMetal1", 1261.00, 1770.14],
  ["TopMetal1", 1261.00, 1845.74], ["TopMetal1", 1261.00, 1921.34], ["TopMetal1", 1261.00, 1996.94], ["TopMetal1", 1261.00, 2072.54],
  ["TopMetal1", 1336.60, 31.34], ["TopMetal1", 1336.60, 106.94], ["TopMetal1", 1336.60, 182.54], ["TopMetal1", 1336.60, 258.14],
  ["TopMetal1", 1336.60, 333.74], ["TopMetal1", 1336.60, 409.34], ["TopMetal1", 1336.60, 484.94], ["TopMetal1", 1336.60, 560.54],
  ["TopMetal1", 1336.60, 636.14], ["TopMetal1", 1336.60, 711.74], ["TopMetal1", 1336.60, 787.34], ["TopMetal1", 1336.60, 862.94],
  ["TopMetal1", 1336.60, 938.54], ["TopMetal1", 1336.60, 1014.14], ["TopMetal1", 1336.60, 1089.74], ["TopMetal1", 1336.60, 1165.34],
  ["TopMetal1", 1336.60, 1240.94], ["TopMetal1", 1336.60, 1316.54], ["TopMetal1", 1336.60, 1392.14], ["TopMetal1", 1336.60, 1467.74],
  ["TopMetal1", 1336.60, 1543.34], ["TopMetal1", 1336.60, 1618.94], ["TopMetal1", 1336.60, 1694.54], ["TopMetal1", 1336.60, 1770.14],
  ["TopMetal1", 1336.60, 1845.74], ["TopMetal1", 1336.60, 1921.34], ["TopMetal1", 1336.60, 1996.94], ["TopMetal1", 1336.60, 2072.54],
]
# end of feed points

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
