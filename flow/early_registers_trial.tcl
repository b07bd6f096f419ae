# ----------------------------------------------------------------------------
# early_registers_trial.tcl : every early register of core_clk on a buffer
# ----------------------------------------------------------------------------

# Run cts_07: MTR_TREE_ODB=<build>/5_cts.odb MTR_BUILD=<scratch folder>
# MTR_EARLY_PS=25 openroad -exit -no_init -threads 4 flow/early_registers_trial.tcl
#
# The project's clock check holds the register skew of core_clk at SS
# within 89 ps. On route_08 the registers spread from 451.0 to 580.4 ps,
# and the arrival follows the depth of the gated tree (12 levels: 459 ps on
# average, 17 levels: 555 ps), so the early registers sit on shallow
# branches. This trial runs the rounds of flow/port_registers.tcl with
# every register of the clock in place of the port registers: each register
# more than MTR_EARLY_PS before the mean at SS moves onto a BUFx2 of its
# own below its leaf net, up to three rounds. It is not part of the flow:
# it reads a tree stage's database, writes none, and reports the spread
# and the slack on placement parasitics before and after.
source flow/setup.tcl
source flow/scenes.tcl
load_scenes
if {![info exists ::env(MTR_TREE_ODB)] || ![info exists ::env(MTR_EARLY_PS)]} {
    error "MTR_TREE_ODB and MTR_EARLY_PS must be set"
}
read_db $::env(MTR_TREE_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
source flow/port_registers.tcl

proc spread {label early_ps} {
    lassign [clock_measure core_clk] by_instance latencies means
    set mean [sta::time_sta_ui [dict get $means ss]]
    set arrivals {}
    dict for {inst pin} $by_instance {
        lappend arrivals [sta::time_sta_ui [dict get $latencies $pin ss]]
    }
    set arrivals [lsort -real $arrivals]
    set early 0
    foreach arrival $arrivals {
        if {$arrival < $mean - $early_ps} {
            incr early
        }
    }
    puts [format "%s: %d registers at ss, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps, %d more than %.1f ps early" \
        $label [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $early $early_ps]
}

set early_ps $::env(MTR_EARLY_PS)
spread before $early_ps
report_slack "before"
delay_early_port_registers core_clk ss $early_ps BUFx2_ASAP7_75t_L 3 $func_sdc all
estimate_parasitics -placement
spread after $early_ps
report_slack "after"
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_all_* [$inst getName]]} {
        incr added
    }
}
puts "buffers added: $added"
