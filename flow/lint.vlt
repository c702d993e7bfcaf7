`verilator_config
// ============================================================================
// lint.vlt : lint waivers of the whole design
// ============================================================================

// Bits [30:29] of an MDIO command word are reserved and ignored
lint_off -rule UNUSEDSIGNAL -file "*link_monitor.v" -match "*register_write_data*"

// The SDRAM side of the memory subsystem samples the core reset through a
// two-flop synchronizer, to close its crossing ends on a core reset, and the
// MDIO masters read it as data, so MDC ends its high phase in a core reset
lint_off -rule SYNCASYNCNET -file "*dci_top.v" -match "*core_reset_n*"

// The simulation model of a bridge pin register starts at the configuration
// preset of its cell, ahead of its asynchronous preset
lint_off -rule PROCASSINIT -file "*host_bridge.v" -match "*'value'*"
