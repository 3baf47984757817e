`verilator_config

// Behavioral models of the vendor primitives, not part of the image.
lint_off -file "*sim/ecp5_prims.sv"
lint_off -file "*sim/dp16kd.sv"
lint_off -file "*sim/iologic.sv"

// Helper modules share the file of the unit that uses them.
lint_off -rule DECLFILENAME -file "*rtl/cdc_sync.sv"
lint_off -rule DECLFILENAME -file "*rtl/phy_management.sv"

// Shared constants, each used by some units only.
lint_off -rule UNUSEDPARAM -file "*rtl/tgen_pkg.sv"

// Unused vendor primitive outputs are left open on purpose.
lint_off -rule PINCONNECTEMPTY

// MDIO_COMMAND bits [31:28] are reserved.
lint_off -rule UNUSEDSIGNAL -file "*rtl/phy_management.sv" -match "*bus_wdata*"

// The fabric and RESET_STATUS read the reset levels as data on purpose.
lint_off -rule SYNCASYNCNET -file "*rtl/tgen_top.sv"

// C itself is read by the testbench only. The slices take C + 1.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tgen_top.sv" -match "*cycle_tx'*"
