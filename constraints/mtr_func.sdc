# ----------------------------------------------------------------------------
# mtr_func.sdc : functional mode constraints, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# core_clk
create_clock -name core_clk -period 889  [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk  -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold   8 [get_clocks fab_clk]

# Propagated latency once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional data on every scan flop, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both SRAM masters have a typical view only, so they carry 10% instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port delays
# ============================================================================

# Delays count from the mean clock arrival at the registers once the tree
# is built, and from the ideal edge before.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge  [at_mean_arrival fab_clk]

# Hit stream, west edge
set hit_inputs  [get_ports {hit_valid hit_sop hit_eop hit_data[*]}]
set hit_outputs [get_ports hit_ready]
set_input_delay  {*}$core_edge -min   0 $hit_inputs
set_input_delay  {*}$core_edge -max 400 $hit_inputs
set_output_delay {*}$core_edge -min   0 $hit_outputs
set_output_delay {*}$core_edge -max 400 $hit_outputs

# Result link, east edge
set res_inputs  [get_ports res_credit]
set res_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core_edge -min   0 $res_inputs
set_input_delay  {*}$core_edge -max 578 $res_inputs
set_output_delay {*}$core_edge -min   0 $res_outputs
set_output_delay {*}$core_edge -max 578 $res_outputs

# AHB-Lite, north edge
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$fab_edge  -min    0 $ahb_inputs
set_input_delay  {*}$fab_edge  -max 1250 $ahb_inputs
set_output_delay {*}$fab_edge  -min    0 $ahb_outputs
set_output_delay {*}$fab_edge  -max 1250 $ahb_outputs

# Resets
# The reset pins count from the ideal edge. Their bound under Crossings
# leaves clock latency out, so a delay from the built tree would add the
# tree's latency to the launch side alone.
set_input_delay  -clock core_clk -min   0 [get_ports core_rst_n]
set_input_delay  -clock core_clk -max 400 [get_ports core_rst_n]
set_input_delay  -clock fab_clk  -min   0 [get_ports fab_rst_n]
set_input_delay  -clock fab_clk  -max 400 [get_ports fab_rst_n]

# Scan, south edge (chain 15 runs on fab_clk)
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -min   0 [get_ports scan_en]
set_input_delay  {*}$core_edge -max 400 [get_ports scan_en]
set_input_delay  {*}$fab_edge  -min   0 [get_ports scan_en] -add_delay
set_input_delay  {*}$fab_edge  -max 400 [get_ports scan_en] -add_delay
set_input_delay  {*}$core_edge -min   0 $core_scan_inputs
set_input_delay  {*}$core_edge -max 400 $core_scan_inputs
set_output_delay {*}$core_edge -min   0 $core_scan_outputs
set_output_delay {*}$core_edge -max 400 $core_scan_outputs
set_input_delay  {*}$fab_edge  -min   0 [get_ports {scan_in[15]}]
set_input_delay  {*}$fab_edge  -max 400 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_edge  -min   0 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_edge  -max 400 [get_ports {scan_out[15]}]

# ============================================================================
# Crossings
# ============================================================================

# core_clk and fab_clk are asynchronous. Every signal between them passes a
# two-flop synchronizer or is held stable by the request and acknowledge
# handshake, so its path is bounded to one core_clk period and has no hold
# check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]

# Both reset pins are asynchronous and end on a two-flop synchronizer in
# their own domain, so they are bounded to one core_clk period with no hold
# check.
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
