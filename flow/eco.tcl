# ----------------------------------------------------------------------------
# eco.tcl : hold, slew and clock slew repair on the routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scenes.tcl
load_scenes

set reports $build/reports
file mkdir $reports

# One session a mode, since a session holds one SDC. The shift session
# goes first and leaves its cells placed and globally routed, and the
# functional one routes both sets of changes.
set mode [expr {[info exists ::env(MTR_ECO_MODE)] ? $::env(MTR_ECO_MODE) : ""}]
switch -- $mode {
    shift {
        set input  5_route.odb
        set output 5_eco_shift.odb
        set sdc    constraints/mtr_shift.sdc
    }
    func {
        set input  5_eco_shift.odb
        set output 5_eco.odb
        set sdc    $func_sdc
    }
    default {
        error "MTR_ECO_MODE is '$mode', not shift or func"
    }
}

read_db $build/$input
source $platform/setRC.tcl

set ::clock_tree_built 1
read_constraints $sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]

# ============================================================================
# Scenes and extracted parasitics
# ============================================================================

# The clock slew limit is judged at TT, so a typical scene joins the two.
define_scene tt -mode default -liberty [corner_libs TT]

proc read_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach scene {ss tt ff} {
        read_spef -corner $scene $spef
    }
}

define_process_corner -ext_model_index 0 X
read_parasitics $build/eco_$mode.spef
set lines [report_slack "$mode, routed and extracted"]

# ============================================================================
# Cells and nets before the repair
# ============================================================================

# Each net's pins and each cell's master and place, so that the wires of
# every net that the repair touches can be taken off afterwards.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# ============================================================================
# Shift: hold
# ============================================================================

# The reset pins keep their hold check in shift only, and missed it by up
# to 74 ps in signoff_02.
if {$mode eq "shift"} {
    repair_timing -hold -hold_margin 3 -verbose
    lappend lines {*}[report_slack "shift, after hold repair"]
}

# ============================================================================
# Function: clock slew
# ============================================================================

# Tree buffers whose loads see more than 55 ps at TT (60 ps is the limit)
# go up one size. The tree builder sizes for the placement estimate, and a
# few leaves with long routed wires broke the limit in signoff_02.
if {$mode eq "func"} {
    set_max_transition 55 -clock_path [all_clocks]
    utl::teeStringBegin
    report_check_types -max_slew -violators -scenes tt
    set slew_report [utl::teeStringEnd]
    set upsize [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
    set resized [dict create]
    foreach {match pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $upsize $master] && ![dict exists $resized [$inst getName]]} {
                replace_cell [$inst getName] [dict get $upsize $master]
                dict set resized [$inst getName] "$master -> [dict get $upsize $master]"
            }
        }
    }
    lappend lines "clock buffers resized for slew: [dict size $resized]"
    dict for {name change} $resized {
        lappend lines "  $name $change"
    }
    unset_max_transition -clock_path [all_clocks]
}

# ============================================================================
# Function: slew, load and hold
# ============================================================================

# scan_en is released as at global route, so that its tree is repaired.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    set_case_analysis 0 [get_ports scan_en]

    repair_timing -hold -hold_margin 3 -verbose
    lappend lines {*}[report_slack "func, after repair"]
}

# ============================================================================
# Legalization
# ============================================================================

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Touched nets
# ============================================================================

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
lappend lines "$mode: touched nets [dict size $touched], wires taken off $rewired, cells added $added"
puts [lindex $lines end]

global_route -end_incremental -congestion_report_file $reports/5_eco_${mode}_congestion.rpt
global_connect

# ============================================================================
# Function: detailed route of the touched nets
# ============================================================================

if {$mode eq "func"} {
    set route_args [list -output_drc $reports/5_eco_drc.rpt -droute_end_iter 25 -verbose 1]
    detailed_route {*}$route_args

    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas -ratio_margin 10
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file $reports/5_eco_antennas.txt
    if {![design_is_routed]} {
        error "nets are left unrouted after the ECO"
    }
    lappend lines "antenna rounds $rounds"
}

write_db $build/$output

# ============================================================================
# Record
# ============================================================================

if {$mode eq "func"} {
    read_parasitics $build/eco_routed.spef
    lappend lines {*}[report_slack "func, after the ECO route"]
}

set record [open $build/runs.txt a]
puts $record "eco $mode [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
foreach line $lines {
    puts $record "  $line"
}
puts $record ""
close $record
