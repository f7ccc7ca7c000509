`verilator_config
// Scan chains are stitched by the flow, so the scan inputs are read by no RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/zunyite_imd.sv" -match "*scan_in*"
// Port A of the input buffer only writes, so its read data is left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram_2p_256x32.sv" -match "*A_DOUT*"
// Register bits that are not listed ignore writes
lint_off -rule UNUSEDSIGNAL -file "*rtl/axi_regs.sv" -match "*s_axi_wdata*"
// The register file samples the core's synchronized reset as data to close its AXI port
lint_off -rule SYNCASYNCNET -file "*rtl/zunyite_imd.sv" -match "*core_rst_n*"
// Quantization keeps only the bits above the shift
lint_off -rule UNUSEDSIGNAL -file "*rtl/fwd_quant.sv" -match "*'total'*"
