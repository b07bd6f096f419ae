# ----------------------------------------------------------------------------
# mtr_shift.sdc : scan shift mode constraints, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold   8 [get_clocks fab_clk]

# Propagated latency once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Every scan flop takes SI, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge  [at_mean_arrival fab_clk]

# Every port but the clocks and scan_en counts 4 ns on the clock of the
# logic behind it. Chain 15 and the AHB-Lite port are on fab_clk.
set fab_inputs   [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fab_outputs  [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[15]}]
set core_inputs  [get_ports {core_rst_n hit_valid hit_sop hit_eop hit_data[*] res_credit scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {hit_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -min    0 $core_inputs
set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_output_delay {*}$core_edge -min    0 $core_outputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_input_delay  {*}$fab_edge  -min    0 $fab_inputs
set_input_delay  {*}$fab_edge  -max 4000 $fab_inputs
set_output_delay {*}$fab_edge  -min    0 $fab_outputs
set_output_delay {*}$fab_edge  -max 4000 $fab_outputs

# scan_en is held by case analysis and times against both clocks.
set_input_delay  {*}$core_edge -min    0 [get_ports scan_en]
set_input_delay  {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay  {*}$fab_edge  -min    0 [get_ports scan_en] -add_delay
set_input_delay  {*}$fab_edge  -max 4000 [get_ports scan_en] -add_delay

# ============================================================================
# Crossings
# ============================================================================

# The two clocks stay asynchronous in shift. No chain crosses between
# them, and any other path between the domains passes a synchronizer, so
# each is bounded to one core_clk period with no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]

# The tester drives both reset pins on its own clock in shift, so they are
# timed like the other inputs, 4 ns from the mean arrival, and keep their
# hold check. A bound of one core_clk period would leave them no time.
