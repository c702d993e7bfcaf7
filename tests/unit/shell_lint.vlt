`verilator_config
// ============================================================================
// shell_lint.vlt : lint waivers for the shell units
// ============================================================================

// Vendor black boxes have empty bodies
lint_off -file "*/ecp5/cells_bb.v"

// Bits [30:29] of an MDIO command word are reserved and ignored
lint_off -rule UNUSEDSIGNAL -file "*link_monitor.v" -match "*register_write_data*"

// The MDIO master reads the core reset as data, so MDC ends its high phase
// in a core reset instead of being cleared
lint_off -rule SYNCASYNCNET -file "*link_monitor.v" -match "*reset_n*"
