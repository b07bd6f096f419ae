# ----------------------------------------------------------------------------
# patch.tcl : ECO c1 on the released placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $build/c1_start.odb
source $platform/setRC.tcl
read_constraints $func_sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ============================================================================
# Plan
# ============================================================================

set names [open $build/c1_instances.txt w]
foreach inst [$block getInsts] {
    puts $names "[$inst getName] [[$inst getMaster] getName]"
}
close $names

set platform_lef $platform/lef
set platform_lib $platform/lib/NLDM
set libraries {}
foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {LVT SLVT} {
        lappend libraries {*}[glob $platform_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
exec python3 eco/c1/plan.py \
    --released $build/c1_released.v --patched $build/1_synth.v --database $build/c1_instances.txt \
    --lef $platform_lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef \
          $platform_lef/fakeram7_64x256.lef $platform_lef/fakeram_256x64.lef \
    --liberty {*}$libraries \
    --rename .g_older.older_slot .older_slot \
    --tcl $build/c1_edits.tcl --report $build/reports/c1_plan.txt >@ stdout

# ============================================================================
# Edits
# ============================================================================

set unloaded_before [dict create]
proc loaded {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc outputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

foreach inst [$block getInsts] {
    set pins [outputs $inst]
    if {[llength $pins] && ![loaded [[lindex $pins 0] getNet]]} {
        dict set unloaded_before [$inst getName] 1
    }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO c1: no instance $name"
    }
    return $inst
}

proc c1_rename {old new} {
    [find_inst $old] rename $new
}

set created {}
proc c1_create {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO c1: no master $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "ECO c1: $name exists already"
    }
    lappend ::created [odb::dbInst_create $::block $cell $name]
}

proc c1_drive {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO c1: net $name exists already"
    }
    [[find_inst $inst] findITerm $pin] connect $net
}

proc c1_new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO c1: no net $name"
    }
    return $net
}

# An input port's loads sit behind its port buffer, and the clocks have none
proc c1_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO c1: no net on port $name"
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $iterms 0] getInst]
        return [[$buffer findITerm Y] getNet]
    }
    return $net
}

proc c1_pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO c1: $name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}__$pin"]
        $iterm connect $net
    }
    return $net
}

proc c1_connect {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO c1: $name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc c1_remove {name} {
    odb::dbInst_destroy [find_inst $name]
}

source $build/c1_edits.tcl
puts "ECO c1: [llength $created] cells created"

# ============================================================================
# Dead logic
# ============================================================================

# Cells whose outputs no longer reach a load are removed, driver by driver,
# but never one that the released placement already left unloaded.
set candidates [$block getInsts]
set removed 0
while {[llength $candidates]} {
    set next [dict create]
    foreach inst $candidates {
        if {[dict exists $unloaded_before [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
            continue
        }
        set pins [outputs $inst]
        if {![llength $pins]} {
            continue
        }
        set dead 1
        foreach iterm $pins {
            if {[loaded [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
        dict unset next $inst
        odb::dbInst_destroy $inst
        incr removed
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set next [$iterm getInst] 1
                }
            }
        }
    }
    set candidates [dict keys $next]
}
puts "ECO c1: $removed dead cells removed"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Placed beside their neighbours alone, the new cells raised the seeder's
# region to 90% of its area, and the global route's overflow stayed near
# 24,000 for 19 iterations. The released placement is therefore spread
# again from where it stands, with the new cells unplaced, by a
# routability-driven incremental placement at the place stage's density.
#
# The port cells stay where the frozen place stage set them: every cell
# with a pin on the net of a signal port other than the two clocks (the
# port buffers and the scan enable's buffer). The hand-off timing models
# leave out the wire between such a cell and its pin, so a spread that
# moves the cell away from the pin makes the model's port arcs faster
# than flat timing (run eco_c1_04: up to 42 um). They are held FIRM
# through the spread, the scan stitching and the repairs, and released for
# the last legalization below.
set port_cells [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fab_clk}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] > 4} {
        error "ECO c1: port [$bterm getName] has [llength $cells] cells on its net, not a port buffer"
    }
    foreach inst $cells {
        if {![$inst isPlaced]} {
            error "ECO c1: port cell [$inst getName] of [$bterm getName] is not placed"
        }
        if {![dict exists $port_cells $inst]} {
            dict set port_cells $inst [list [$inst getLocation] [$inst getPlacementStatus]]
            $inst setPlacementStatus FIRM
        }
    }
}
puts "ECO c1: [dict size $port_cells] port cells held at their released positions"

global_placement -incremental -routability_driven -density 0.62
detailed_placement

# ============================================================================
# Scan
# ============================================================================

# A new flop joins the chain of the nearest core_clk flop of the released
# netlist, just ahead of it, and shares its scan enable net.
set core_flops [dict create]
foreach register [all_registers -clock core_clk -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set core_flops $inst 1
    }
}
set new_flops {}
foreach inst $created {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
        dict unset core_flops $inst
    }
}
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach inst [dict keys $core_flops] {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}
proc nearest_flop {x y} {
    global bins bin
    set best ""
    set best_distance 0
    for {set reach 0} {$reach < 40 && $best eq ""} {incr reach} {
        for {set i -$reach} {$i <= $reach} {incr i} {
            for {set j -$reach} {$j <= $reach} {incr j} {
                if {max(abs($i), abs($j)) != $reach} {
                    continue
                }
                set key "[expr {$x / $bin + $i}],[expr {$y / $bin + $j}]"
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach inst [dict get $bins $key] {
                    lassign [$inst getLocation] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $inst
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set next [nearest_flop $x $y]
    if {$next eq ""} {
        error "ECO c1: no core_clk flop near [$inst getName]"
    }
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    [$inst findITerm SI] connect [[$next findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
}
puts "ECO c1: [llength $new_flops] flops stitched into the chains"

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
puts "After repair_design"
report_worst_slack -max -digits 1
report_tns -digits 1

repair_timing -setup -verbose
puts "After repair_timing"
report_worst_slack -max -digits 1
report_tns -digits 1

# The repairs may resize a port cell where it stands, so the port cells
# get their released status back for the last legalization, which moves
# a grown cell off its neighbours (a first try with them still FIRM
# stopped here on a port buffer resized over a tap cell). Each must then
# stand within c1_port_reach of its released position.
set c1_port_reach 5.0
dict for {inst held} $port_cells {
    $inst setPlacementStatus [lindex $held 1]
}

detailed_placement
optimize_mirroring
check_placement -verbose

set moved 0
set farthest 0.0
dict for {inst held} $port_cells {
    lassign [lindex $held 0] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$distance > 0} {
        puts [format "ECO c1: port cell %s (%s) moved %.2f um" [$inst getName] [[$inst getMaster] getName] $distance]
        incr moved
    }
    if {$distance > $c1_port_reach} {
        error [format "ECO c1: port cell %s moved %.2f um, more than %.1f um" [$inst getName] $distance $c1_port_reach]
    }
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "ECO c1: %d port cells, %d moved by the last legalization, at most %.2f um" \
    [dict size $port_cells] $moved $farthest]

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

write_db $build/4_place.odb
write_verilog $build/4_place.v
