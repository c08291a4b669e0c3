// ============================================================================
// lint.vlt : lint waivers for the kit's macro models
// ============================================================================

`verilator_config

lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/mcr.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/mcr.sv"
