# ----------------------------------------------------------------------------
# cts.tcl : clock tree, post-tree repair and clock reports
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Hold is repaired at the fast corner as well as the slow one
source flow/scenes.tcl
load_scenes

read_db $build/4_place.odb
source $platform/setRC.tcl
read_constraints $func_sdc

set out     $build
set reports $out/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Settings
# ============================================================================

# The platform's clock estimate is 51 ohm/um, which is nearer M2 than the
# M5 and M6 wires that the trunk will take.
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ============================================================================
# Clock reports
# ============================================================================

# Late arrival is the slow corner's and early arrival the fast corner's,
# because both corners are loaded.
proc report_arrivals {stage} {
    set lines {}
    foreach clock {core_clk fab_clk} {
        set registers {}
        set macros    {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set late  [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                lappend macros [list $late $early]
            } else {
                lappend registers [list $late $early]
            }
        }
        foreach {group values} [list registers $registers macros $macros] {
            if {![llength $values]} {
                continue
            }
            foreach index {0 1} side {late early} {
                set column [lmap value $values {lindex $value $index}]
                set sum 0.0
                foreach value $column {
                    set sum [expr {$sum + $value}]
                }
                lappend lines [format "%-9s %-9s %-5s %6d pins  mean %7.1f  min %7.1f  max %7.1f  spread %6.1f ps" \
                    $clock $group $side [llength $column] [expr {$sum / [llength $column]}] \
                    [tcl::mathfunc::min {*}$column] [tcl::mathfunc::max {*}$column] \
                    [expr {[tcl::mathfunc::max {*}$column] - [tcl::mathfunc::min {*}$column]}]]
            }
        }
    }
    puts "Clock arrival $stage"
    puts [join $lines \n]
    return $lines
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a tree of their own, balanced
# only coarsely against the registers. Their clock pins are taken off before
# the tree and joined to the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# ============================================================================
# Clock groups
# ============================================================================

# The clock groups below a shallow trunk met the skew limit on placement
# estimates but lost the trunk's balance at global route (cts_06), so they
# are built only when MTR_CLOCK_GROUPS is 1.
set clock_groups [expr {[info exists ::env(MTR_CLOCK_GROUPS)] && $::env(MTR_CLOCK_GROUPS) eq "1"}]
set group_lines   {}
set balance_lines {}
if {$clock_groups} {
    source flow/cts_groups.tcl
}

# ============================================================================
# Clock tree
# ============================================================================

estimate_parasitics -placement

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -apply_ndr root_only \
    -repair_clock_nets

# ============================================================================
# SRAM clock pins back on the tree
# ============================================================================

# The net of a tree leaf, followed up through the tree's buffers to the net
# that the tree was built on. A leaf behind a clock gate stops at the gate.
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set input [[$driver getInst] findITerm A]
        set net   [$input getNet]
    }
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# parent net of its nearest ungated flop's leaf. The SRAM then sees the
# leaf buffer's delay without loading that leaf with its 25 fF pin.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        set box       [$clock_pin getBBox]
        lappend flops [list $clock_pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set sram_leaves {}
set index 0
foreach entry $sram_clocks {
    lassign $entry iterm root
    set macro [$iterm getInst]
    set box   [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best      ""
    set best_dist 0
    foreach flop $flops {
        lassign $flop clock_pin x y
        set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $dist < $best_dist} {
            if {[tree_root [$clock_pin getNet]] eq $root} {
                set best      $clock_pin
                set best_dist $dist
            }
        }
    }
    if {$best eq ""} {
        error "no ungated flop on $root for [$macro getName]"
    }
    set leaf   [$best getNet]
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "leaf [$leaf getName] of [$macro getName] has no tree buffer"
    }
    set parent [[[$driver getInst] findITerm A] getNet]

    # The buffer goes 2 um outside the macro edge that holds the pin.
    set outline [$macro getBBox]
    if {abs($pin_x - [$outline xMin]) < abs($pin_x - [$outline xMax])} {
        set buffer_x [expr {[$outline xMin] - 2 * $dbu - [[[$driver getInst] getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$outline xMax] + 2 * $dbu}]
    }
    set master [[$driver getInst] getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
    set net    [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend sram_leaves [format "%-42s -> %-28s %s beside leaf %s, nearest flop %.1f um" [$macro getName] [$parent getName] \
        [$master getName] [$leaf getName] [expr {$best_dist / double($dbu)}]]
    incr index
}
puts [join $sram_leaves \n]
detailed_placement

write_db $out/5_1_tree.odb

# ============================================================================
# Port budgets from the built tree
# ============================================================================

# The SDC sets its port delays from the mean register arrival only when the
# tree is marked as built, so it is read a second time here.
set ::clock_tree_built 1
read_constraints $func_sdc

estimate_parasitics -placement

# ============================================================================
# Enable nets of the gate clones
# ============================================================================

# A gate's clones share its enable net, which then spans all of their
# groups: the run gate's 22 clones read 1.6 ns of slew at their ENA pins in
# a trial of this stage. repair_design buffers such nets before the timing
# repair below.
if {$clock_groups} {
    repair_design
    estimate_parasitics -placement
}

# ============================================================================
# Clock pins on long wires
# ============================================================================

# The tree builder leaves a few clock pins far from the driver of their
# net: the core reset synchronizer's first stage sits at the south edge
# beside its port, 141 um from its level-6 tree buffer, and eight skid
# registers of hit-list word 2 hang 45 um from their leaf buffer. Once
# routed they broke the 60 ps clock slew limit at TT (87.3 ps in
# signoff_02; 10 pins over 50 ps at TT on global-route parasitics in this
# flow's run grt_05), and a larger driver does not mend a long wire. The
# pins of each net that are over the threshold at SS on placement
# parasitics get a buffer of their own, halfway between the net's driver
# and their centroid. At 45 ps the screen takes every pin that global
# route showed over 50 ps at TT in grt_05 (12 pins on 4 nets).
proc split_slow_clock_pins {threshold master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set groups [dict create]
    set worst  0.0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $threshold} {
            continue
        }
        set worst [expr {max($worst, $slew)}]
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL"} {
            error "no database pin for [get_full_name $pin]"
        }
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set lines [list [format "clock pins over %.0f ps at SS: %d on %d nets, worst %.1f ps" \
        $threshold [llength [concat {*}[dict values $groups]]] [dict size $groups] $worst]]
    set index 0
    dict for {net_name iterms} $groups {
        set net    [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "clock net $net_name has no driver"
        }
        set box [$driver getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set pins_x [expr {$sum_x / [llength $iterms]}]
        set pins_y [expr {$sum_y / [llength $iterms]}]
        set buffer [odb::dbInst_create $block $master "clkbuf_split_$index"]
        set split  [odb::dbNet_create $block "clknet_split_$index"]
        $split setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $split
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $split
        }
        $buffer setLocation [expr {($driver_x + $pins_x) / 2}] [expr {($driver_y + $pins_y) / 2}]
        $buffer setPlacementStatus PLACED
        lappend lines [format "  %s: %d pins at %.1f %.1f um, driver at %.1f %.1f um" $net_name [llength $iterms] \
            [expr {$pins_x / double($::dbu)}] [expr {$pins_y / double($::dbu)}] \
            [expr {$driver_x / double($::dbu)}] [expr {$driver_y / double($::dbu)}]]
        incr index
    }
    return $lines
}

set split_lines [split_slow_clock_pins 45.0 BUFx8_ASAP7_75t_L]
puts [join $split_lines \n]
detailed_placement
# The timing graph takes in the new tree buffers only once the SDC is read
# again (their slews read 0 before), and the clocks are then propagated
# through them.
read_constraints $func_sdc
estimate_parasitics -placement
set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
}
lappend split_lines [format "worst clock pin slew at SS after the split: %.1f ps" $worst_clock_slew]
puts [lindex $split_lines end]

# ============================================================================
# Port registers near the mean arrival
# ============================================================================

# The sign-off's clocks check holds every register on a port path within
# 44.45 ps of the mean arrival at every corner. The scan-chain ends that
# arrive late behind the fitter's clock gates change place with a flop of
# their chain nearby that arrives near the mean (flow/scan_ends.tcl; in
# the trial on release_01's tree, 8 of 30 ends moved, 2 to 5 um, and the
# latest port register went from 583.8 to 547.5 ps against a mean of
# 510.5 ps), and the port registers that arrive more than 20 ps early get
# a buffer of their own below their leaf (flow/port_registers.tcl, run
# ports_01). The chain record for the scan shift check is written from the
# database's chains.
source flow/port_registers.tcl
source flow/scan_ends.tcl
lassign [scan_move_ends 16 15 20.0 40.0 {*stage_0*}] scan_end_lines scan_chains
puts [join $scan_end_lines \n]
scan_write_record $build/scan_chains.txt $scan_chains 15
estimate_parasitics -placement
set port_lines [delay_early_port_registers core_clk ss 20.0 BUFx2_ASAP7_75t_L 3 $func_sdc]

# ============================================================================
# Balance
# ============================================================================

if {$clock_groups} {
    source flow/cts_balance.tcl
    detailed_placement
    estimate_parasitics -placement
}

set tree_arrival [report_arrivals "after the tree"]
set tree_slack   [report_slack "after the tree"]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -verbose
set setup_slack [report_slack "after setup repair"]

# Hold is repaired in both scenes. The 5 ps margin is kept for the change
# from placement to routed parasitics.
repair_timing -hold -hold_margin 5 -verbose
set hold_slack [report_slack "after hold repair"]

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
check_placement -verbose

global_connect
check_constraints

write_db $out/5_cts.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set final_arrival [report_arrivals "after detailed placement"]
set final_slack   [report_slack "after detailed placement"]

report_clock_skew -setup -digits 1 > $reports/5_cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/5_cts_skew.txt
report_clock_latency -digits 1 > $reports/5_cts_latency.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_cts_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

set buffers 0
set cells   0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
}

set lines [list "clock tree [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]" \
    "  cells $cells   clock buffers $buffers"]
foreach line [concat $group_lines $sram_leaves $split_lines $scan_end_lines $port_lines $balance_lines $tree_arrival $tree_slack $setup_slack $hold_slack $final_arrival $final_slack] {
    lappend lines "  $line"
}
set record [open $out/runs.txt a]
puts $record [join $lines \n]
puts $record ""
close $record
