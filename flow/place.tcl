# ----------------------------------------------------------------------------
# place.tcl : placement, scan stitching and first repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $build/3_scan.odb
source $platform/setRC.tcl
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Settings
# ============================================================================

# Signals stay on M2 to M7, and the clock starts on M4.
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's own list, and DFFHQx4, which has no scan twin. Scan flops
# and clock gates come only from the RTL and the scan stage.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ============================================================================
# Port registers
# ============================================================================

# The port budgets assume the first and last flop of every port sit at its
# pin. Each flop within one gate of a port, and that gate, starts at the
# pin and is held there through global placement. Flops whose output also
# fans out widely (the reset synchronizer) stay free.
proc port_cells {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set flops {}
    set gates {}
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
            } elseif {![$inst isBlock] && [$iterm isInputSignal]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        foreach load [[$out getNet] getITerms] {
                            if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                                lappend flops [$load getInst]
                                lappend gates $inst
                            }
                        }
                    }
                }
            }
        }
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
            } elseif {![$inst isBlock]} {
                foreach input [$inst getITerms] {
                    set source [$input getNet]
                    if {![$input isInputSignal] || $source eq "NULL" || [llength [$source getITerms]] > 4} {
                        continue
                    }
                    foreach driver [$source getITerms] {
                        if {[$driver isOutputSignal] && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
                            lappend flops [$driver getInst]
                            lappend gates $inst
                        }
                    }
                }
            }
        }
    }
    set flops [lsort -unique $flops]
    if {[llength $flops] > 4} {
        return {}
    }
    return [concat $flops [lsort -unique $gates]]
}

set core      [$block getCoreArea]
set site      [expr {round(0.054 * $dbu)}]
set row       [expr {round(0.27 * $dbu)}]
set held      {}
set taken     [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fab_clk scan_en}} {
        continue
    }
    set pin  [lindex [$bterm getBPins] 0]
    set box  [$pin getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set step 0
    foreach inst [port_cells $bterm] {
        if {[dict exists $taken $inst]} {
            continue
        }
        dict set taken $inst 1
        # West and east pins stack cells inward along the row, north and
        # south pins row by row inward.
        if {[$box xMin] <= [$core xMin]} {
            set cell_x [expr {[$core xMin] + (4 + 30 * $step) * $site}]
            set cell_y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
        } elseif {[$box xMax] >= [$core xMax]} {
            set cell_x [expr {[$core xMax] - (30 + 30 * $step) * $site}]
            set cell_y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
        } elseif {[$box yMin] <= [$core yMin]} {
            set cell_x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
            set cell_y [expr {[$core yMin] + (1 + $step) * $row}]
        } else {
            set cell_x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
            set cell_y [expr {[$core yMax] - (2 + $step) * $row}]
        }
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr step
    }
}
puts "Port cells held at their pins: [llength $held]"

# ============================================================================
# Global placement
# ============================================================================

# CI's checks read only the legal placement and its constraints, so a run
# with MTR_PLACE_REPAIR at 0 places without timing drive and leaves out
# both repairs below. The timing-driven passes take most of the stage.
set repair [expr {[info exists ::env(MTR_PLACE_REPAIR)] ? $::env(MTR_PLACE_REPAIR) : 1}]
if {$repair ni {0 1}} {
    error "MTR_PLACE_REPAIR is '$repair', not 0 or 1"
}

set place_density 0.62
if {$repair} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

# The port cells were only held for global placement, so detailed
# placement may move them onto legal sites.
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# ============================================================================
# Ports and repair
# ============================================================================

# buffer_ports leaves out inputs under case analysis, so scan_en gets its
# buffer by hand.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm scan_en] getNet] getName] \
    -buffer_name scan_en_buffer -net_name scan_en_buffered

estimate_parasitics -placement
if {$repair} {
    # repair_design skips a net that case analysis holds constant, which
    # would leave scan_en driving every scan flop from one buffer. The hold
    # is lifted for the repair and set again after it.
    unset_case_analysis [get_ports scan_en]
    repair_design -verbose
    set_case_analysis 0 [get_ports scan_en]
    puts "After repair_design"
    report_worst_slack -max -digits 1
    report_tns -digits 1

    # Paths still failing after the placer's own repair are sized and
    # rebuffered here, so the tree starts from a placement that meets
    # timing.
    repair_timing -setup -verbose
    puts "After repair_timing"
    report_worst_slack -max -digits 1
    report_tns -digits 1
} else {
    puts "Placement without timing repair (MTR_PLACE_REPAIR 0)"
}

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

write_db $build/4_place.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
source flow/place_report.tcl
