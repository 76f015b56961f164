# =============================================================================
# scu_link.limits.toml - link partition sign-off limits
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000                    # twice the planned 17,000 cells of one partition

[limits]
ir_drop_pct = 2.0                # partition share of the 3% static drop per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0               # bound on every crossing and asynchronous input

# -----------------------------------------------------------------------------
# Clocks by mode
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name           = ["clk_link"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# -----------------------------------------------------------------------------
# Outline at RTL freeze
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"          # 1,038.4 um wide at 56% utilization, with margins and row grid
max    = 1710000
