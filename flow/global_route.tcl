# ----------------------------------------------------------------------------
# global_route.tcl : global route, repair and congestion
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scenes.tcl
load_scenes

set out     $build
set reports $out/reports
file mkdir $reports

# The tree's database with the reset synchronizers' shift hold buffers
# (flow/shift_hold.tcl)
read_db $out/5_cts_shift.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints $func_sdc

# ============================================================================
# Settings
# ============================================================================

# M1 is left to the rails, as the platform does. Clocks start on M4.
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 to M4 are derated more than the platform's flat 0.25, so that wires
# move up to M5 and M6. With these values the global route of cts_02's
# tree put 35% less demand on M2, where detailed routing left most of its
# violations, with no overflow.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4    0.35
set_global_routing_layer_adjustment M5-M7 0.10
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ============================================================================
# Hold from input ports
# ============================================================================

# Paths from input ports lost 11.6 to 15 ps of hold from this stage to
# sign-off, more than the hold repair's margin below (flow/port_hold.tcl).
# The step runs on placement parasitics before the global route: made
# after it, with new nets that the global router had not seen, the next
# repair_design crashed in the router's update of dirty nets (signal 11 in
# GlobalRouter::addDirtyNet, release_03's first try).
set lines {}
estimate_parasitics -placement
lappend lines {*}[report_slack "placement parasitics, before the input-port hold buffers"]
source flow/port_hold.tcl
lappend lines {*}$port_hold_lines
detailed_placement
check_placement -verbose
estimate_parasitics -placement
lappend lines {*}[report_slack "placement parasitics, after the input-port hold buffers"]
puts [join $lines \n]

# ============================================================================
# Global route
# ============================================================================

# Overflow is allowed so that the congested gcells can be written out and
# read, instead of the run stopping at the first failure. A report is also
# written after every rip-up iteration, because the final one is left out
# when the router clears all overflow.
set congestion_file $reports/5_grt_congestion.rpt
foreach old [glob -nocomplain $reports/5_grt_congestion*.rpt] {
    file delete $old
}
pin_access
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $congestion_file \
    -congestion_report_iter_step 1 -allow_congestion -verbose
set route_log [utl::teeStringEnd]

# ============================================================================
# Overflow and hot spots
# ============================================================================

if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)\s*$} $route_log \
        -> max_horizontal max_vertical total_overflow]} {
    error "no total line in the global route congestion table"
}
lappend lines "overflow after global route: $total_overflow (max H $max_horizontal, max V $max_vertical)"

# Congested gcells of one report, summed by direction in 20 um tiles
proc hot_spots {file} {
    set tile_um  20.0
    set overflow [dict create]
    set report   [open $file]
    set amount   ""
    set type     ""
    while {[gets $report line] >= 0} {
        if {[regexp {^violation type: (\w+) congestion} $line -> type]} {
            continue
        }
        if {[regexp {overflow:(-?[0-9]+)} $line -> amount]} {
            continue
        }
        if {[regexp {^\s*srcs:} $line]} {
            continue
        }
        if {[regexp {bbox = \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) - \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\)} $line \
                -> x1 y1 x2 y2]} {
            if {$amount eq "" || $type eq ""} {
                error "$file: gcell without type or overflow: $line"
            }
            set column [expr {int(($x1 + $x2) / 2.0 / $tile_um)}]
            set row    [expr {int(($y1 + $y2) / 2.0 / $tile_um)}]
            dict incr overflow [list $column $row $type] $amount
            set amount ""
            continue
        }
        if {[string trim $line] ne ""} {
            error "$file: unparsed line: $line"
        }
    }
    close $report

    set spots {}
    dict for {key amount} $overflow {
        lappend spots [list $amount {*}$key]
    }
    set found {}
    foreach spot [lrange [lsort -integer -decreasing -index 0 $spots] 0 9] {
        lassign $spot amount column row type
        lappend found [format "  x %3.0f-%3.0f um  y %3.0f-%3.0f um  %-10s overflow %5d" \
            [expr {$column * $tile_um}] [expr {($column + 1) * $tile_um}] \
            [expr {$row * $tile_um}] [expr {($row + 1) * $tile_um}] $type $amount]
    }
    return $found
}

set iterations [lsort -dictionary [glob -nocomplain $reports/5_grt_congestion-*.rpt]]
if {[llength $iterations]} {
    lappend lines "hot spots at the first rip-up iteration ([file tail [lindex $iterations 0]])"
    lappend lines {*}[hot_spots [lindex $iterations 0]]
}
if {$total_overflow > 0} {
    if {![file exists $congestion_file]} {
        error "overflow $total_overflow but no congestion report"
    }
    lappend lines "hot spots after global route"
    lappend lines {*}[hot_spots $congestion_file]
}
puts [join $lines \n]

# ============================================================================
# Repair on routed estimates
# ============================================================================

estimate_parasitics -global_routing
lappend lines {*}[report_slack "after global route"]

# scan_en is released while the slew and load limits are repaired, because
# repair_design leaves a net under case analysis alone and the routed
# scan_en tree broke the slew limit at the clock gates' SE pins. The
# margins cover the change to extracted parasitics. A slew margin of 15
# left 19 to 26 pins a corner just over the 0.32 ns limit in signoff_02,
# and on route_08 a 112 um scan link at 265 ps here read 387 ps once
# extracted: its wire capacitance rose from 18.9 to 27.6 fF, and on nets
# over 30 um the extracted to estimated ratio is 1.37 to 1.45 at its 99th
# percentile (grt_06). A margin of 25 buffers such nets here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -verbose
lappend lines {*}[report_slack "after setup repair"]

# Hold gets a 10 ps margin against the change to extracted parasitics,
# since the 5 ps of the tree stage ended at -3.8 ps at FF once routed
# (route_03). With 10 ps, route_04 still missed by 5.2 ps at FF on
# scan_in[14] (signoff_03); a margin of 16 ps did not converge at this
# stage (grt_05: over 3,400 buffers in 40 minutes, with about 10,000
# endpoints under 16 ps on placement parasitics, mostly scan-in pins).
repair_timing -hold -hold_margin 10 -verbose
lappend lines {*}[report_slack "after hold repair"]


# Setup and hold repair move and add cells after the slew pass above, and
# left three nets over its target in grt_06: a second pass with the same
# margins follows them.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
lappend lines {*}[report_slack "after second slew pass"]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_timing.rpt

global_connect
check_placement -verbose
check_constraints

estimate_parasitics -global_routing
lappend lines {*}[report_slack "after incremental route"]
puts [join $lines \n]

write_db $out/5_grt.odb

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_grt_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_grt_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.txt

set record [open $out/runs.txt a]
puts $record "global route [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
foreach line $lines {
    puts $record "  $line"
}
puts $record ""
close $record
