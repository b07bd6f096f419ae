# ----------------------------------------------------------------------------
# scan_ends_trial.tcl : flow/scan_ends.tcl on a tree database alone
# ----------------------------------------------------------------------------

# MTR_TREE_ODB=<build>/5_1_tree.odb MTR_BUILD=<scratch folder>
# openroad -exit -no_init -threads 4 flow/scan_ends_trial.tcl
# Prints the port registers' arrivals before and after the move of the
# scan-chain ends, on placement parasitics, and writes the chain record to
# the scratch folder.
source flow/setup.tcl
source flow/scenes.tcl
load_scenes
read_db $::env(MTR_TREE_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
source flow/port_registers.tcl
source flow/scan_ends.tcl
proc port_rows {label} {
    lassign [clock_measure core_clk] by_instance latencies means
    set regs [port_register_pins $by_instance]
    set rows {}
    dict for {inst pin} $regs {
        lappend rows [list [sta::time_sta_ui [dict get $latencies $pin ss]] [sta::time_sta_ui [dict get $latencies $pin ff]] $inst]
    }
    set rows [lsort -real -index 0 $rows]
    puts [format "%s: %d port registers, mean ss %.1f ff %.1f" $label [llength $rows] \
        [sta::time_sta_ui [dict get $means ss]] [sta::time_sta_ui [dict get $means ff]]]
    foreach row [concat [lrange $rows 0 4] [lrange $rows end-9 end]] { puts [format "  port register %7.1f %7.1f  %s" {*}$row] }
}
port_rows before
lassign [scan_move_ends 16 15 20.0 40.0 {*stage_0*}] lines chains
puts [join $lines \n]
estimate_parasitics -placement
port_rows after
scan_write_record $build/scan_chains.txt $chains 15
report_slack "trial"
