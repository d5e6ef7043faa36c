# spare cells
# About 1% of the cells, for metal-only changes: a cluster of nine gates and a flop every 200 um
# (flow/spare_cells.tcl), before the legalizer and the clock tree.
export SPARE_CELLS = sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_nand2_2 2 sg13g2_nor2_2 1 sg13g2_a21o_2 1 sg13g2_mux2_2 1 \
  sg13g2_dfrbp_1 1
export SPARE_PITCH = 200
export SPARE_TIE = sg13g2_tielo L_LO
