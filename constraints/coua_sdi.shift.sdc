# ============================================================================
# coua_sdi.shift.sdc  Scan shift mode constraints for the subsystem top
# ============================================================================

# ---- Clocks ----------------------------------------------------------------
# Both chains' clocks shift at 25 MHz.
create_clock -name clk_video -period 40.0 [get_ports clk_video]
create_clock -name clk_ahb   -period 40.0 [get_ports clk_ahb]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Mode ------------------------------------------------------------------
# Scan shift: every scan flop takes its scan input, every internal reset is
# held inactive and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---- Derates ---------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---- Drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set video_outside [at_mean_arrival clk_video]
set ahb_outside   [at_mean_arrival clk_ahb]

# ---- clk_video: I/O ring ---------------------------------------------------
set io_in  [get_ports {io_rx0_data* io_rx1_data* io_rx2_data* io_rx3_data*}]
set io_out [get_ports {io_tx0_data* io_tx1_data* io_tx2_data* io_tx3_data*}]
set_input_delay  {*}$video_outside -max 2.7 $io_in
set_input_delay  {*}$video_outside -min 0.0 $io_in
set_output_delay {*}$video_outside -max 2.7 $io_out
set_output_delay {*}$video_outside -min 0.0 $io_out

# ---- clk_video: crosspoint and expansion bus -------------------------------
set xp_in  [get_ports {xp_tx0_data* xp_tx1_data* xp_tx2_data* xp_tx3_data* xb_in*}]
set xp_out [get_ports {xp_rx0_data* xp_rx1_data* xp_rx2_data* xp_rx3_data* xb_out*}]
set_input_delay  {*}$video_outside -max 3.7 $xp_in
set_input_delay  {*}$video_outside -min 0.0 $xp_in
set_output_delay {*}$video_outside -max 3.7 $xp_out
set_output_delay {*}$video_outside -min 0.0 $xp_out

# ---- clk_video: audio stream and house strobes -----------------------------
set aud_in  [get_ports {aud_ready house_line house_frame}]
set aud_out [get_ports {aud_data* aud_valid aud_last}]
set_input_delay  {*}$video_outside -max 3.4 $aud_in
set_input_delay  {*}$video_outside -min 0.0 $aud_in
set_output_delay {*}$video_outside -max 3.4 $aud_out
set_output_delay {*}$video_outside -min 0.0 $aud_out

# ---- clk_video: scan -------------------------------------------------------
# The chains' pins face the I/O ring, so they get its budget.
set scan_video_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                               scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                               scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                               scan_in[12] scan_in[13] scan_in[14] scan_in[15]
                               scan_in[16] scan_in[17] scan_in[18]}]
set scan_video_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                               scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                               scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                               scan_out[12] scan_out[13] scan_out[14] scan_out[15]
                               scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay  {*}$video_outside -max 2.7 $scan_video_in
set_input_delay  {*}$video_outside -min 0.0 $scan_video_in
set_output_delay {*}$video_outside -max 2.7 $scan_video_out
set_output_delay {*}$video_outside -min 0.0 $scan_video_out

# ---- clk_ahb: AHB-Lite -----------------------------------------------------
set ahb_in  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
                        ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready
                        ahb_hwdata* ahb_hresetn}]
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$ahb_outside -max 4.5 $ahb_in
set_input_delay  {*}$ahb_outside -min 0.0 $ahb_in
set_output_delay {*}$ahb_outside -max 4.5 $ahb_out
set_output_delay {*}$ahb_outside -min 0.0 $ahb_out

# ---- clk_ahb: scan ---------------------------------------------------------
set_input_delay  {*}$ahb_outside -max 2.7 [get_ports {scan_in[19]}]
set_input_delay  {*}$ahb_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ahb_outside -max 2.7 [get_ports {scan_out[19]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[19]}]

# ---- Crossings -------------------------------------------------------------
# The two clocks are asynchronous. Each crossing keeps a bound on its data
# path alone, one video period, and gets no hold check, since only the
# receiving synchronizer or the held bundle decides when it is sampled.
set crossing_bound 6.734

# rst_video_n is asynchronous and reaches only the first stages of the hub's
# video reset synchronizer, which retimes its release, and of its copy into
# clk_ahb, which samples it as data. Its input delay of zero only marks the
# port as constrained, and the bound decides.
set_input_delay 0.0 -clock clk_video [get_ports rst_video_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_video_n]
set_false_path -hold -from [get_ports rst_video_n]

# ahb_hresetn's two stages into clk_video take it as data. Test mode holds
# their output inactive, but the stages still sample the pin.
set ahb_reset_sync [get_pins u_hub.u_ahb_reset_video.reset_stage1_n*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ahb_hresetn] -to $ahb_reset_sync
set_false_path -hold -from [get_ports ahb_hresetn] -to $ahb_reset_sync

# The request toggle enters clk_video through a two-flop synchronizer.
set request_sync [get_pins u_hub.u_bridge.u_request_sync.sync_stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ahb] -to $request_sync
set_false_path -hold -from [get_clocks clk_ahb] -to $request_sync

# The request bundle holds from before the toggle flips until the next
# transfer, so the video half copies it stable once the toggle is through.
set request_copy [get_pins {u_hub.u_bridge.local_write*/D u_hub.u_bridge.local_target*/D
                            u_hub.u_bridge.local_port*/D u_hub.u_bridge.local_word*/D
                            u_hub.u_bridge.local_wdata*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ahb] -to $request_copy
set_false_path -hold -from [get_clocks clk_ahb] -to $request_copy

# The acknowledge toggle enters clk_ahb through a two-flop synchronizer.
set ack_sync [get_pins u_hub.u_bridge.u_ack_sync.sync_stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_video] -to $ack_sync
set_false_path -hold -from [get_clocks clk_video] -to $ack_sync

# The response word holds from before the acknowledge toggle flips, so the
# AHB slave loads it stable once the toggle is through.
set response_load [get_pins u_hub.u_ahb_slave.hrdata*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_video] -to $response_load
set_false_path -hold -from [get_clocks clk_video] -to $response_load
