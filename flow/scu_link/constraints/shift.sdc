# =============================================================================
# shift.sdc - scu_link scan shift mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]

set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_link}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_link}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift: every scan flop takes its scan input, the clock gates are open and
# the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The resets stay released for the whole shift. With the synchronizers
# bypassed they would otherwise reach every flop unsynchronized.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_link_n]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports phy_*  -filter "direction == output"]
set_load 0.010 [get_ports {tx_* rx_* link_up reg_* scan_out*} -filter "direction == output"]

# -----------------------------------------------------------------------------
# clk_link ports
# -----------------------------------------------------------------------------

# PHY beats are timed at the clk_link pin, as in functional mode, because
# their registers hang on a branch of their own.
set_input_delay  -clock clk_link -max 16.0 [get_ports phy_rx_*]
set_input_delay  -clock clk_link -min 0.0  [get_ports phy_rx_*]
set_output_delay -clock clk_link -max 16.0 [get_ports phy_tx_*]
set_output_delay -clock clk_link -min 0.0  [get_ports phy_tx_*]

set link_outside  [at_mean_arrival clk_link]
set link_inputs   [get_ports {scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set link_outputs  [get_ports {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay  {*}$link_outside -max 16.0 $link_inputs
set_input_delay  {*}$link_outside -min 0.0  $link_inputs
set_output_delay {*}$link_outside -max 16.0 $link_outputs
set_output_delay {*}$link_outside -min 0.0  $link_outputs

# -----------------------------------------------------------------------------
# clk_core ports
# -----------------------------------------------------------------------------

set core_outside  [at_mean_arrival clk_core]
set core_inputs   [get_ports {tx_* rx_* reg_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]} \
                       -filter "direction == input"]
set core_outputs  [get_ports {tx_* rx_* reg_* link_up scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]} \
                       -filter "direction == output"]
set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# The tester runs both clocks without a phase relation, so every crossing is
# bounded as in functional mode instead of being timed, and has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

