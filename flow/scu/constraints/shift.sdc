# =============================================================================
# shift.sdc - SCU top, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester drives every clock port with one 25 MHz shift clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift: every scan flop takes its scan input, reset synchronizers are
# bypassed and clock gates are open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets are held inactive while the chains shift, because the bypass would
# otherwise clear every flop.
set_case_analysis 1 [get_ports {rst_core_n rst_link_n rst_ring_n}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]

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

# clk_core
set core_side    [at_mean_arrival clk_core]
set core_inputs  [concat [get_ports m_axi_* -filter "direction == input"] \
                         [get_ports {scan_en test_mode}] $core_scan_in]
set core_outputs [concat [get_ports m_axi_* -filter "direction == output"] \
                         [get_ports irq] $core_scan_out]

set_input_delay  {*}$core_side -max 16.0 $core_inputs
set_input_delay  {*}$core_side -min 0.0  $core_inputs
set_output_delay {*}$core_side -max 16.0 $core_outputs
set_output_delay {*}$core_side -min 0.0  $core_outputs

# clk_link
# The PHY beats are timed at the clk_link pin. The partitions clock their
# PHY registers on a branch of their own, apart from the rest of the domain,
# so the domain's mean arrival is no reference for them in flat timing.
set phy_inputs  [get_ports phy_* -filter "direction == input"]
set phy_outputs [get_ports phy_* -filter "direction == output"]
set_input_delay  -clock clk_link -max 16.0 $phy_inputs
set_input_delay  -clock clk_link -min 0.0  $phy_inputs
set_output_delay -clock clk_link -max 16.0 $phy_outputs
set_output_delay -clock clk_link -min 0.0  $phy_outputs

set link_side    [at_mean_arrival clk_link]
set_input_delay  {*}$link_side -max 16.0 $link_scan_in
set_input_delay  {*}$link_side -min 0.0  $link_scan_in
set_output_delay {*}$link_side -max 16.0 $link_scan_out
set_output_delay {*}$link_side -min 0.0  $link_scan_out

# clk_ring
set ring_side    [at_mean_arrival clk_ring]
set ring_inputs  [concat [get_ports ring_* -filter "direction == input"] $ring_scan_in]
set ring_outputs [concat [get_ports ring_* -filter "direction == output"] $ring_scan_out]

set_input_delay  {*}$ring_side -max 16.0 $ring_inputs
set_input_delay  {*}$ring_side -min 0.0  $ring_inputs
set_output_delay {*}$ring_side -max 16.0 $ring_outputs
set_output_delay {*}$ring_side -min 0.0  $ring_outputs

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Chains stay inside one domain, so a path between domains is a functional
# crossing that scan enable has not cut, such as the qualified ring data into
# a memory pin. It keeps the functional bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
