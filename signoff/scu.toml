# =============================================================================
# scu.toml - top-level sign-off configuration
# =============================================================================

include = ["signoff/scu.limits.toml", "flow/scu/feed_points.toml"]
design  = "designs/scu.json"

[files]
synth = "build/scu/1_synth.v"
odb   = "build/scu/7_eco.odb"
gds   = "build/scu/7_eco.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/scu/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/scu/constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros, partitions and inserted logic
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "scu_link"
lef  = "build/scu_link/views/scu_link.lef"
gds  = "build/scu_link/7_eco.gds"
lib  = { slow = "build/scu_link/views/scu_link_slow.lib", typical = "build/scu_link/views/scu_link_typ.lib", fast = "build/scu_link/views/scu_link_fast.lib" }

# -----------------------------------------------------------------------------
# Crossings between clk_ring and clk_core, and the resets
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.answer", "u_ring_node.request"]
modes  = ["func"]
reason = "ring request and core answer toggles of the ring node's handshake, through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset.u_sync.q", "u_ring_reset.u_sync.stage1_q"]
modes  = ["func"]
reason = "ring reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.u_sync.q", "u_core_reset.u_sync.stage1_q"]
modes  = ["func"]
reason = "core reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_write.m_axi_bready"]
to     = ["u_ring_node.u_core_ready_sync.stage1_q"]
modes  = ["func"]
reason = "core_ready, a level that is high while clk_core logic is out of reset, through the ring node's two-flop synchronizer; synthesis merged its register with m_axi_bready, which rises one cycle after the core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.answer_data"]
to     = ["u_ring_node.ring_out_data"]
modes  = ["func"]
reason = "answer data is held from before the answer toggle until the ring side has taken it"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_data", "u_ring_node.request_address"]
modes  = ["func"]
reason = "request fields are held from before the request toggle until the core side has answered"

[[crossing]]
scheme = "other"
from   = ["rst_link_n", "rst_core_n"]
to     = ["u_link*.rst_link_n", "u_link*.rst_core_n"]
modes  = ["func"]
reason = "each partition releases its reset ports through its own synchronizers, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_link*.scan_in"]
modes  = ["func"]
reason = "scan inputs reach only the scan data pins of the chains' first flops, which capture them only with scan_en high; functional mode holds scan_en at 0, so func.sdc cuts their setup check, which makes them asynchronous here; shift mode times them against their chain's clock"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
          "m_axi_arlen", "m_axi_arsize", "m_axi_arburst",
          "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wlast"]
reason = "every AXI transaction is one aligned 16-byte INCR beat, so these fields are fixed"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]", "m_axi_rresp[0]", "m_axi_rlast"]
reason = "only RESP bit 1 tells an error from OKAY or EXOKAY, and every read is one beat"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis"

# -----------------------------------------------------------------------------
# Rule decks
# -----------------------------------------------------------------------------

# The top's DRC runs the kit's main rules, and leaves out its extra rules as
# the release bars do above 10,000 cells: on the 9.46 mm2 die two of the
# extra decks were still running after 1 h 45 min, single-threaded (R21).
# Each partition's own run checks its layout with both.
[decks]
extra_rules = false
