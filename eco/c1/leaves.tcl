# ----------------------------------------------------------------------------
# leaves.tcl : ECO c1, clock slew of every clock gate's leaf at TT
# ----------------------------------------------------------------------------

# The sign-off's clock slew limit holds at TT, and eco/c1/fix.tcl loads
# the slow and fast scenes only, so the slews of the clock pins that each
# clock gate drives are read here, in a session of the TT libraries alone,
# on the frozen grt stage's database and its global-route parasitics. The
# list (reports/5_grt_c1_leaves.txt, one gate a line: name, worst clock
# pin slew at TT in ps, clock pins) is what fix.tcl reads for its third
# edit.

# flow/setup.tcl reads the SS libraries; the TT libraries are read after
# them and make the session's one scene, as load_scenes (flow/scenes.tcl)
# makes its two.
source flow/setup.tcl
source flow/scenes.tcl
foreach lib [lrange [corner_libs TT] 0 end-2] {
    read_liberty $lib
}
define_scene tt -mode default -liberty [corner_libs TT]
if {[llength [sta::scenes]] != 1} {
    error "leaves.tcl: [llength [sta::scenes]] scenes, not the TT scene alone"
}

set reports $build/reports
file mkdir $reports

read_db $build/5_grt_frozen.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing

set block [ord::get_db_block]
set rows  {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm GCLK] getNet]
    if {$leaf eq "NULL"} {
        error "leaves.tcl: clock gate [$inst getName] drives no net"
    }
    set worst 0.0
    set pins  0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet [string map {\\ {}} $name]]
        if {[llength $pin] != 1} {
            error "leaves.tcl: no timing pin $name"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "leaves.tcl: slew of $name reads '$slew'"
        }
        set worst [expr {max($worst, $slew)}]
        incr pins
    }
    lappend rows [list [$inst getName] $worst $pins]
}
if {![llength $rows]} {
    error "leaves.tcl: no clock gate in the database"
}
set rows [lsort -real -decreasing -index 1 $rows]
set list [open $reports/5_grt_c1_leaves.txt w]
foreach row $rows {
    lassign $row name worst pins
    puts $list [format "%s\t%.1f\t%d" $name $worst $pins]
}
close $list
puts "leaves.tcl: [llength $rows] clock gates, worst clock pin slew at TT [format %.1f [lindex $rows 0 1]] ps\
 ([lindex $rows 0 0])"
