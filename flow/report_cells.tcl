# ----------------------------------------------------------------------------
# report_cells.tcl : outline, macros and cell masters of a database
# ----------------------------------------------------------------------------

set database $::env(MTR_ODB)
set output   $::env(MTR_REPORT)
if {![file exists $database]} {
    error "no database $database"
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box {box} {
    return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

file mkdir [file dirname $output]
set report [open $output.tmp w]
puts $report "design [$block getName]"
puts $report "database $database"
puts $report "die [box [$block getDieArea]]"
puts $report "core [box [$block getCoreArea]]"

# ============================================================================
# Macros and halos
# ============================================================================

set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    if {![$master isBlock]} {
        continue
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        set widths none
    } else {
        set widths "[microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]"
    }
    puts $report "macro [$inst getName] [$master getName] [box [$inst getBBox]] halo $widths"
}

# ============================================================================
# Masters
# ============================================================================

# One line per master in use: LEF class, instance count and size. A plain
# DFFHQN flop also names its scan twin, whose extra width the starting
# utilization counts.
foreach name [lsort [dict keys $counts]] {
    set master [$db findMaster $name]
    set line [format "master %s %s %d %s %s" $name [$master getType] [dict get $counts $name] \
        [microns [$master getWidth]] [microns [$master getHeight]]]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        append line " twin [$twin getName] [microns [$twin getWidth]]"
    }
    puts $report $line
}

puts $report "end"
close $report
file rename -force $output.tmp $output
puts "cells of $database written to $output"
