# ============================================================================
# host_bridge_clocks.py : clock constraints for out-of-context bridge runs
# ============================================================================
# Bridge side at a third above 100 MHz, core side at a third above 50 MHz
ctx.addClock("bridge_clock", 133)
ctx.addClock("clock",        67)
