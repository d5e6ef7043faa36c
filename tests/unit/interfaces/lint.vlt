`verilator_config

// kit cell models
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_1P_*.v"

// registers are whole words, so the byte offset is not decoded
lint_off -rule UNUSEDSIGNAL -file "*/qpe_axi_slave.sv" -match "*'s_axi_awaddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/qpe_axi_slave.sv" -match "*'s_axi_araddr'[1:0]*"

// registers read in the clk domain reset synchronously, the interrupt asynchronously
lint_off -rule SYNCASYNCNET -file "*/qpe_regs.sv"

// scan chains are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*/arborg_qpe.sv" -match "*'scan_in'*"

// the chains reset asynchronously, the engine's crossing registers synchronously
lint_off -rule SYNCASYNCNET -file "*/arborg_qpe.sv"
