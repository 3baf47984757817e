`verilator_config
// The shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*tgen_pkg.sv"
lint_off -rule DECLFILENAME -file "*cdc_sync.sv"
lint_off -file "*ecp5_prims.sv"
lint_off -file "*dp16kd.sv"
