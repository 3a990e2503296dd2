# ============================================================================
# sdi_port.func.sdc  Port partition constraints, function mode
# ============================================================================

# ---- Clocks ----------------------------------------------------------------
create_clock -name clk_video -period 6.734 [get_ports clk_video]

# The feedthroughs carry the hub's AHB signals in ports 0 and 1 and have no
# clock of their own here. A virtual clock anchors their port delays, so that
# every port is constrained and the tree's latency stays out of their bound.
create_clock -name clk_ahb -period 10.0

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---- Mode pins -------------------------------------------------------------
# Test mode only opens the clock gates and holds the resets inactive, so
# function timing takes it as low.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low in this mode. The flow sets flow_scan_free to
# leave it open, so that placement and hold repair also see the shift paths.
# scan_en itself only changes between tester cycles, so the flow does not
# time it at the function clock.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# ---- Drivers, loads and derates --------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [lsearch -all -inline -not [all_inputs] [get_ports clk_video]]

# The timing views leave the clock's driver out, since write_timing_model
# would count its delay into every arc, and the top drives the pin itself.
if {![info exists ::flow_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_video]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---- Port budgets, from the mean clock arrival at the registers ------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_video]

# South edge: I/O ring and the test pins
set south_inputs  [get_ports {io_rx_data[*] scan_in[*] scan_en}]
set south_outputs [get_ports {io_tx_data[*] scan_out[*]}]
set_input_delay  {*}$outside -max 3.0 $south_inputs
set_input_delay  {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 3.0 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# North edge: crosspoint
set_input_delay  {*}$outside -max 4.0 [get_ports {xp_tx_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {xp_tx_data[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {xp_rx_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {xp_rx_data[*]}]

# Side edges: expansion bus station and hub link, registered on both sides
set side_inputs  [get_ports {xb_in[*] lk_w_up_i[*] lk_w_dn_i[*] lk_e_up_i[*] lk_e_dn_i[*]}]
set side_outputs [get_ports {xb_out[*] lk_w_up_o[*] lk_w_dn_o[*] lk_e_up_o[*] lk_e_dn_o[*]}]
set_input_delay  {*}$outside -max 4.0 $side_inputs
set_input_delay  {*}$outside -min 0.0 $side_inputs
set_output_delay {*}$outside -max 4.0 $side_outputs
set_output_delay {*}$outside -min 0.0 $side_outputs

# The expansion bus enters u_port0 from the top's west pins, whose input
# delay counts from a hub register. Flat timing takes that register's early
# clock against the station flop's late one with no common path, about
# 0.1 ns of hold less than this partition reads, and the top has no setup
# left for a delay cell. The partition therefore closes xb_in hold for data
# that arrives 0.12 ns early.
set_input_delay  {*}$outside -min -0.12 [get_ports {xb_in[*]}]

# Feedthroughs: zero outside, so that the bound below counts pin to pin
set_input_delay  0.0 -clock clk_ahb [get_ports {ft_w_i[*] ft_e_i[*]}]
set_output_delay 0.0 -clock clk_ahb [get_ports {ft_e_o[*] ft_w_o[*]}]

# ---- Exceptions ------------------------------------------------------------
# The feedthroughs carry the hub's AHB and audio signals across the partition
# without a register. Each bit gets 1.0 ns from pin to pin, its share of the
# path between the hub and the subsystem's west or east pins.
set_max_delay 1.0 -from [get_ports {ft_w_i[*]}] -to [get_ports {ft_e_o[*]}]
set_max_delay 1.0 -from [get_ports {ft_e_i[*]}] -to [get_ports {ft_w_o[*]}]

# port_id is tied at the top, to a different value in each instance, so case
# analysis can't hold it here. It never changes while the clock runs, so it
# has no budget and keeps only a bound of one period and no hold check.
set_max_delay -ignore_clock_latency 6.734 -from [get_ports {port_id[*]}]
set_false_path -hold -from [get_ports {port_id[*]}]
