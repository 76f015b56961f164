# =============================================================================
# func.sdc - scu_link functional mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 7.142 [get_ports clk_core]
create_clock -name clk_link -period 10.0  [get_ports clk_link]

set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks clk_link]
set_clock_uncertainty -hold  0.050 [get_clocks clk_link]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift and the reset synchronizer bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports phy_*  -filter "direction == output"]
set_load 0.010 [get_ports {tx_* rx_* link_up reg_* scan_out*} -filter "direction == output"]

# -----------------------------------------------------------------------------
# clk_link interface: PHY beats
# -----------------------------------------------------------------------------

# The beats are timed at the clk_link pin, as the PHYs see them. The PHY
# registers hang on a short branch of their own, clocked apart from the
# rest of the domain, so the budget does not follow the domain's mean.
set_input_delay  -clock clk_link -max 5.0 [get_ports phy_rx_*]
set_input_delay  -clock clk_link -min 0.0 [get_ports phy_rx_*]
set_output_delay -clock clk_link -max 5.0 [get_ports phy_tx_*]
set_output_delay -clock clk_link -min 0.0 [get_ports phy_tx_*]

# -----------------------------------------------------------------------------
# clk_core interface: transfers, registers and status
# -----------------------------------------------------------------------------

# The top registers the far end of every core-side port as well, so each
# level is given half of the core period.
set core_outside [at_mean_arrival clk_core]
set core_inputs  [get_ports {tx_* rx_* reg_*} -filter "direction == input"]
set core_outputs [get_ports {tx_* rx_* reg_* link_up} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 3.5 $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 3.5 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Both resets come from the top's reset ports, which are timed against
# clk_core. The bound below starts from the input delay and the reference
# register's clock arrival, so rst_link_n takes the core budget as well.
set_input_delay  {*}$core_outside -max 3.5 [get_ports {rst_core_n rst_link_n}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {rst_core_n rst_link_n}]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 5 hold clk_core flops and chains 6 to 11 clk_link flops. The
# ports idle in this mode but still end real paths, so they get the budget
# of their own domain.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set link_scan_in  [get_ports {scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set link_scan_out [get_ports {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay  {*}$core_outside -max 3.5 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.5 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set link_outside [at_mean_arrival clk_link]
set_input_delay  {*}$link_outside -max 5.0 $link_scan_in
set_input_delay  {*}$link_outside -min 0.0 $link_scan_in
set_output_delay {*}$link_outside -max 5.0 $link_scan_out
set_output_delay {*}$link_outside -min 0.0 $link_scan_out

# -----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# -----------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing is a synchronizer or a
# Gray-coded pointer with its data, so each path is bounded to less than one
# core period instead of being timed, and has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# The resets are asserted asynchronously and released through the reset
# synchronizers, so their budgets above are overridden by the same bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
