# ----------------------------------------------------------------------------
# eco.tcl : hold, slew and clock slew repair on the routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scenes.tcl

# The clock slew limit is judged at TT, so a typical scene joins the two.
# Its Liberty is read while there is one scene, and the scene is defined
# before the database, so that it gets the layer values of setRC.tcl.
foreach lib [lrange [corner_libs TT] 0 end-2] {
    read_liberty $lib
}
load_scenes
define_scene tt -mode default -liberty [corner_libs TT]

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
# to 74 ps in signoff_02. Only their synchronizers' first stages are
# repaired here, by buffers before the D pin, because OpenSTA passes no
# clock edge through a clock gate whose SE is held at 1. The rest of shift
# is therefore not timed as sign-off times it, and repair_timing in this
# session put hold buffers on input paths that then missed setup in
# function.
if {$mode eq "shift"} {
    set hold_target 5.0
    set inserted 0
    foreach name {{u_core_reset.stage_0$_DFF_P_/D} {u_fab_reset.stage_0$_DFF_P_/D}} {
        set pin   [get_pins $name]
        set iterm [$block findITerm $name]
        if {$pin eq "" || $iterm eq "NULL"} {
            error "no pin $name"
        }
        # insert_buffer stops in the legalizer here (signal 8 in
        # pointOffMacro), so each buffer is made in the database and
        # legalized with the other new cells below.
        set box    [$iterm getBBox]
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set start  [get_property $pin slack_min]
        set count  0
        while {[get_property $pin slack_min] < $hold_target} {
            if {$count == 10} {
                error "$name: hold slack [get_property $pin slack_min] ps after $count buffers"
            }
            set source [$iterm getNet]
            set buffer [odb::dbInst_create $block $master reset_hold_$inserted]
            set net    [odb::dbNet_create $block reset_hold_net_$inserted]
            $iterm disconnect
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            incr count
            incr inserted
        }
        lappend lines [format "%s: hold %.1f ps, %d buffers, then %.1f ps" $name $start $count [get_property $pin slack_min]]
    }
    lappend lines {*}[report_slack "shift, after the reset paths"]
}

# ============================================================================
# Function: clock slew
# ============================================================================

# Tree buffers whose register or macro clock pins see more than 55 ps at
# TT (60 ps is the limit) go up one size. The tree builder sizes for the
# placement estimate, and a few leaves with long routed wires broke the
# limit in signoff_02.
if {$mode eq "func"} {
    proc typical_slew {pin} {
        utl::teeStringBegin
        report_slews $pin -scenes tt
        set text [utl::teeStringEnd]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "report_slews: unparsed line '[string trim $text]'"
        }
        return [expr {max($rise, $fall)}]
    }

    set clock_slew_limit 55.0
    set upsize [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
    set resized [dict create]
    set over    0
    foreach pin [all_registers -clock_pins] {
        # The worst scene is never faster than TT, so it screens first.
        if {[get_property $pin slew_max] <= $clock_slew_limit || [typical_slew $pin] <= $clock_slew_limit} {
            continue
        }
        incr over
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set db_inst [sta::sta_to_db_inst [$driver instance]]
            set inst    [$db_inst getName]
            set master  [[$db_inst getMaster] getName]
            if {[dict exists $upsize $master] && ![dict exists $resized $inst]} {
                # Tree buffer names hold the '/' of the net that they drive,
                # which replace_cell reads as hierarchy.
                $db_inst swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
                dict set resized $inst "$master -> [dict get $upsize $master]"
            }
        }
    }
    lappend lines "clock pins over $clock_slew_limit ps at TT: $over, tree buffers resized: [dict size $resized]"
    dict for {name change} $resized {
        lappend lines "  $name $change"
    }
    puts [join [lrange $lines end-[dict size $resized] end] \n]
}

# ============================================================================
# Function: slew, load and hold
# ============================================================================

# scan_en is released as at global route, so that its tree is repaired.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    set_case_analysis 0 [get_ports scan_en]

    repair_timing -setup -verbose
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
