# =============================================================================
# scu.limits.toml - SCU top-level sign-off limits
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 26000                    # twice the planned 13,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                # top share of the 3% static drop per rail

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
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# -----------------------------------------------------------------------------
# Port budgets by interface and mode
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

[[timing.port]]
name      = ["phy_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]                # clocks, resets, irq and test ports
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]                # every port during scan shift
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

# -----------------------------------------------------------------------------
# Goals measured by the testbench workload
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_line_rate_pct"   # least of the 24 link directions, share of line rate
min    = 99.0

[[goal]]
figure = "bench_ack_latency_cycles"   # worst acknowledge return, link cycles
max    = 10

# -----------------------------------------------------------------------------
# Outline at RTL freeze
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"          # 4,247.2 um wide at 56% utilization, with margins and row grid
max    = 9650000
