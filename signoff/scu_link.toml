# =============================================================================
# scu_link.toml - link partition sign-off configuration
# =============================================================================

include = "signoff/scu_link.limits.toml"
design  = "designs/scu_link.json"

[files]
synth = "build/scu_link/1_synth.v"
odb   = "build/scu_link/7_eco.odb"
gds   = "build/scu_link/7_eco.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/scu_link/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/scu_link/constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and inserted logic
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's descriptor memory, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis"

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_link
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_lane.link_normal", "g_link[*].u_recv_fifo.rd_pointer_q",
          "g_link[*].u_recv_fifo.wr_pointer_q", "g_link[*].u_send_fifo.rd_pointer_q",
          "g_link[*].u_send_fifo.wr_pointer_q",
          "u_regs.g_link[*].g_counter[*].u_event_sync.src_toggle_q",
          "u_regs.g_link[*].u_resync_sync.src_toggle_q", "u_regs.register_value"]
modes  = ["func"]
reason = "link state and Johnson-coded FIFO pointers through two-flop synchronizers; counter events and resynchronize requests as toggles; the resend timeout is written only while its link is idle"

[[crossing]]
scheme = "reset"
from   = ["rst_link_n"]
to     = ["u_link_reset.u_sync.q", "u_link_reset.u_sync.stage1_q"]
modes  = ["func"]
reason = "link reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.u_sync.q", "u_core_reset.u_sync.stage1_q",
          "g_link[*].u_recv_fifo.u_rd_reset.u_catch.q", "g_link[*].u_recv_fifo.u_rd_reset.u_catch.stage1_q",
          "g_link[*].u_recv_fifo.u_rd_reset.u_apply.q", "g_link[*].u_recv_fifo.u_rd_reset.u_apply.stage1_q",
          "g_link[*].u_recv_fifo.u_wr_reset.u_catch.q", "g_link[*].u_recv_fifo.u_wr_reset.u_catch.stage1_q",
          "g_link[*].u_send_fifo.u_wr_reset.u_catch.q", "g_link[*].u_send_fifo.u_wr_reset.u_catch.stage1_q",
          "g_link[*].u_send_fifo.u_wr_reset.u_apply.q", "g_link[*].u_send_fifo.u_wr_reset.u_apply.stage1_q",
          "g_link[*].u_send_fifo.u_rd_reset.u_catch.q", "g_link[*].u_send_fifo.u_rd_reset.u_catch.stage1_q"]
modes  = ["func"]
reason = "core reset port into its synchronizer and into each staging FIFO's reset synchronizers: the core side's own reset is applied at once and released on clk_core, and the link side catches it and applies it at a clk_link edge"

[[crossing]]
scheme = "reset"
from   = ["g_link[*].u_lane.fifo_hold", "u_link_reset.u_sync.q"]
to     = ["g_link[*].u_recv_fifo.u_rd_reset.u_catch.q", "g_link[*].u_recv_fifo.u_rd_reset.u_catch.stage1_q",
          "g_link[*].u_send_fifo.u_wr_reset.u_catch.q", "g_link[*].u_send_fifo.u_wr_reset.u_catch.stage1_q",
          "u_regs.u_core_either.u_catch.q", "u_regs.u_core_either.u_catch.stage1_q"]
modes  = ["func"]
reason = "a link-side reset of a staging FIFO or of the counter crossings is caught by the core side's catch synchronizer and applied to the core side's registers at its second or third clk_core edge, so none of them changes between edges"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.u_sync.q"]
to     = ["u_regs.u_link_either.u_catch.q", "u_regs.u_link_either.u_catch.stage1_q"]
modes  = ["func"]
reason = "the core reset of the counter and resynchronize crossings, caught by the link side's catch synchronizer and applied at a clk_link edge"

[[crossing]]
scheme = "reset"
from   = ["g_link[*].u_recv_fifo.u_rd_reset.u_apply.q", "g_link[*].u_recv_fifo.u_rd_reset.cleared_q",
          "g_link[*].u_recv_fifo.u_wr_reset.u_apply.q", "g_link[*].u_recv_fifo.u_wr_reset.cleared_q",
          "g_link[*].u_send_fifo.u_rd_reset.u_apply.q", "g_link[*].u_send_fifo.u_rd_reset.cleared_q",
          "g_link[*].u_send_fifo.u_wr_reset.u_apply.q", "g_link[*].u_send_fifo.u_wr_reset.cleared_q",
          "u_regs.u_core_either.u_apply.q", "u_regs.u_core_either.cleared_q",
          "u_regs.u_link_either.u_apply.q", "u_regs.u_link_either.cleared_q"]
to     = ["g_link[*].u_recv_fifo.u_rd_reset.u_catch.q", "g_link[*].u_recv_fifo.u_rd_reset.u_catch.stage1_q",
          "g_link[*].u_recv_fifo.u_wr_reset.u_catch.q", "g_link[*].u_recv_fifo.u_wr_reset.u_catch.stage1_q",
          "g_link[*].u_send_fifo.u_rd_reset.u_catch.q", "g_link[*].u_send_fifo.u_rd_reset.u_catch.stage1_q",
          "g_link[*].u_send_fifo.u_wr_reset.u_catch.q", "g_link[*].u_send_fifo.u_wr_reset.u_catch.stage1_q",
          "u_regs.u_core_either.u_catch.q", "u_regs.u_core_either.u_catch.stage1_q",
          "u_regs.u_link_either.u_catch.q", "u_regs.u_link_either.u_catch.stage1_q"]
modes  = ["func"]
reason = "a side in reset that has not yet cleared its crossing state holds the other side's catch synchronizer in reset, so that the other side is released only after that clear"

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_recv_fifo.u_rd_reset.u_apply.q", "g_link[*].u_recv_fifo.u_wr_reset.u_apply.q",
          "g_link[*].u_send_fifo.u_rd_reset.u_apply.q", "g_link[*].u_send_fifo.u_wr_reset.u_apply.q",
          "u_regs.u_core_either.u_apply.q", "u_regs.u_link_either.u_apply.q"]
to     = ["g_link[*].u_recv_fifo.u_rd_reset.u_sees_other.stage1_q", "g_link[*].u_recv_fifo.u_wr_reset.u_sees_other.stage1_q",
          "g_link[*].u_send_fifo.u_rd_reset.u_sees_other.stage1_q", "g_link[*].u_send_fifo.u_wr_reset.u_sees_other.stage1_q",
          "u_regs.u_core_either.u_sees_other.stage1_q", "u_regs.u_link_either.u_sees_other.stage1_q"]
modes  = ["func"]
reason = "each side's applied reset, seen by the other side through a two-flop synchronizer before that side clears its pointer or toggle"

[[crossing]]
scheme = "qualified"
from   = ["g_link[*].u_recv_fifo.g_entry[*].data_q"]
to     = ["u_port.rx_data", "u_port.rx_mask"]
modes  = ["func"]
reason = "receive FIFO entries are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["g_link[*].u_send_fifo.g_entry[*].data_q"]
modes  = ["func"]
reason = "send FIFO entries are read only after the synchronized write pointer shows them written"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
          "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
          "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
          "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
          "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the partition's registers use bits 11:0 and 16 of the 32-bit register port"

# -----------------------------------------------------------------------------
# Port budgets by interface and mode
# -----------------------------------------------------------------------------

# The core-side ports are registered on both sides of the partition edge, so
# each level takes half of the core period.

# The PHY registers hang on a short branch of their own from the clk_link
# pin (specification, section 10.1), so the beats are timed at the pin, as
# the PHYs see them.
[[timing.offset]]
name   = ["g_link*.u_lane.u_framer.phy_*", "g_link*.u_lane.u_checker.valid_q*",
          "g_link*.u_lane.u_checker.sop_q*", "g_link*.u_lane.u_checker.data_q*"]
reason = "the 108 PHY registers are clocked on their own branch from the clk_link pin, at 2.0 ns against about 3.4 ns for the rest of the domain, so that the PHY beats meet their 5.0 ns budgets at the pin; the PHY ports are timed against the pin"

[[timing.port]]
name      = ["phy_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 20.0
against   = "pin"

[[timing.port]]
name      = ["phy_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20.0
against   = "pin"

[[timing.port]]
name      = ["tx_*", "rx_*", "reg_*", "link_up*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 10.0
