# =============================================================================
# func.sdc - SCU top, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 7.142 [get_ports clk_core]
create_clock -name clk_link -period 10.0  [get_ports clk_link]
create_clock -name clk_ring -period 40.0  [get_ports clk_ring]

set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30  [get_clocks clk_link]
set_clock_uncertainty -setup 1.20  [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Scan enable and test mode are held low in functional operation. Shift paths
# are timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports phy_* -filter "direction == output"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Scan ports take the clock of their chain. The top's chains 0 to 19 shift on
# clk_core and chain 20 on clk_ring, as place.tcl stitches them. Chain 21 + 12p
# + k is chain k of partition p, whose chains 6 to 11 shift on clk_link.
set top_ring_chains {20}
set link_side_chains {6 7 8 9 10 11}
set core_scan_in  {}
set core_scan_out {}
set link_scan_in  {}
set link_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
  if {$chain in $top_ring_chains} {
    lappend ring_scan_in  [get_ports scan_in\[$chain\]]
    lappend ring_scan_out [get_ports scan_out\[$chain\]]
  } else {
    lappend core_scan_in  [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
  }
}
for {set partition 0} {$partition < 4} {incr partition} {
  for {set local 0} {$local < 12} {incr local} {
    set chain [expr {21 + 12 * $partition + $local}]
    if {$local in $link_side_chains} {
      lappend link_scan_in  [get_ports scan_in\[$chain\]]
      lappend link_scan_out [get_ports scan_out\[$chain\]]
    } else {
      lappend core_scan_in  [get_ports scan_in\[$chain\]]
      lappend core_scan_out [get_ports scan_out\[$chain\]]
    }
  }
}

# clk_core: AXI master, interrupt, test controls
set core_side   [at_mean_arrival clk_core]
set core_inputs [concat [get_ports m_axi_* -filter "direction == input"] \
                        [get_ports {scan_en test_mode}] $core_scan_in]
set core_outputs [concat [get_ports m_axi_* -filter "direction == output"] \
                         [get_ports irq] $core_scan_out]

set_input_delay  {*}$core_side -max 2.9 $core_inputs
set_input_delay  {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 2.9 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# clk_link: PHY beats, straight to the partitions
# The PHY beats are timed at the clk_link pin. The partitions clock their
# PHY registers on a branch of their own, apart from the rest of the domain,
# so the domain's mean arrival is no reference for them in flat timing.
set phy_inputs  [get_ports phy_* -filter "direction == input"]
set phy_outputs [get_ports phy_* -filter "direction == output"]
set_input_delay  -clock clk_link -max 5.0 $phy_inputs
set_input_delay  -clock clk_link -min 0.0 $phy_inputs
set_output_delay -clock clk_link -max 5.0 $phy_outputs
set_output_delay -clock clk_link -min 0.0 $phy_outputs

set link_side    [at_mean_arrival clk_link]
set_input_delay  {*}$link_side -max 5.0 $link_scan_in
set_input_delay  {*}$link_side -min 0.0 $link_scan_in
set_output_delay {*}$link_side -max 5.0 $link_scan_out
set_output_delay {*}$link_side -min 0.0 $link_scan_out

# clk_ring: register ring
set ring_side    [at_mean_arrival clk_ring]
set ring_inputs  [concat [get_ports ring_* -filter "direction == input"] $ring_scan_in]
set ring_outputs [concat [get_ports ring_* -filter "direction == output"] $ring_scan_out]

set_input_delay  {*}$ring_side -max 16.0 $ring_inputs
set_input_delay  {*}$ring_side -min 0.0  $ring_inputs
set_output_delay {*}$ring_side -max 16.0 $ring_outputs
set_output_delay {*}$ring_side -min 0.0  $ring_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Scan outputs are sampled only in shift mode, which shift.sdc times with a
# 16 ns output budget. In functional mode they carry no data that anything
# captures, so their setup check is cut and their hold check is kept.
set_false_path -setup -to [get_ports scan_out*]

# Scan inputs reach only the scan data pins of the chains' first flops, at
# both levels. Functional mode holds scan_en at 0, so every scan flop
# captures its functional data pin and no scan input is ever captured: their
# setup check is cut and their hold check is kept. shift.sdc times them with
# a 16 ns input budget. Flat timing of both levels read -2.926 ns here
# (R21), from a 5.0 ns clk_link budget after 4.4 ns of partition insertion.
set_false_path -setup -from [get_ports scan_in*]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain, here or in the partitions. It takes no input delay: the
# bound keeps assertion within one core period of the port, and release is
# timed after the synchronizer.
set resets [get_ports {rst_core_n rst_link_n rst_ring_n}]
set_max_delay 7.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The ring node hands requests to clk_core and answers back by a request and
# acknowledge handshake. The levels pass two-flop synchronizers and the
# address and data they qualify are held stable, so only the skew between
# bits matters. The bound is one core period without clock latency.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
