# ----------------------------------------------------------------------------
# shift_hold.tcl : hold of the reset synchronizers in shift, before routing
# ----------------------------------------------------------------------------

# The reset ports into the synchronizers' first stages keep their hold
# check in shift only: the functional SDC sets a false hold path from them,
# for the reason that it gives. They missed it by 73.8 ps in signoff_02 and
# by 30.2 ps in signoff_03, and the flow's other sessions, which read the
# functional SDC, never see it. This session reads the shift SDC on the
# tree's database, puts buffers before the two D pins until their hold
# slack in every scene reaches the target on placement parasitics, and
# legalizes only the new cells. It runs before global routing, so that the
# route stage routes the buffers with everything else. In eco_01 the same
# repair on the routed, extracted database took 7 BUFx2 to bring shift hold
# at SS from -35.3 to +16.0 ps.
#
# The reset paths are buffered by hand, not by repair_timing: in shift it
# also buffered input paths that then missed setup in function by 6.8 ps
# (eco_01). repair_timing then mends the other shift hold misses, with the
# input ports left out. OpenSTA passes no clock edge through a clock gate
# whose SE is held at 1, so the registers behind the gates are not timed in
# shift here as sign-off times them.

source flow/setup.tcl
source flow/scenes.tcl
load_scenes

set reports $build/reports
file mkdir $reports

read_db $build/5_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints constraints/mtr_shift.sdc

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
estimate_parasitics -placement
set lines [report_slack "shift, placement parasitics, before"]

# The target is above sign-off's zero by the global-route stage's hold
# margin (10 ps) and 10 ps more for the change from placement parasitics
# to extracted ones.
set hold_target 20.0
set max_buffers 12
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$master eq "NULL"} {
    error "no master BUFx2_ASAP7_75t_L"
}

set inserted 0
foreach name {{u_core_reset.stage_0$_DFF_P_/D} {u_fab_reset.stage_0$_DFF_P_/D}} {
    set pin   [get_pins $name]
    set iterm [$block findITerm $name]
    if {$pin eq "" || $iterm eq "NULL"} {
        error "no pin $name"
    }
    # insert_buffer stopped in the legalizer on this block (signal 8 in
    # pointOffMacro, eco_01), so each buffer is made in the database at the
    # D pin and legalized with the other new cells below.
    set box   [$iterm getBBox]
    set start [get_property $pin slack_min]
    if {$start eq "" || ![string is double -strict $start]} {
        error "$name: no hold slack ('$start')"
    }
    set count 0
    while {[get_property $pin slack_min] < $hold_target} {
        if {$count == $max_buffers} {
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
        estimate_parasitics -placement
    }
    lappend lines [format "%s: hold %.1f ps, %d buffers, then %.1f ps" $name $start $count \
        [get_property $pin slack_min]]
}

lappend lines {*}[report_slack "shift, placement parasitics, after $inserted reset buffers"]

# Scan-in paths between registers then miss hold in shift alone (-18.7 ps
# at FF on seeder lane SI pins after the tree of cts_05, where function
# holds them above its 5 ps margin). They are repaired here with the input
# ports left out by a false hold path that this session alone reads: in
# eco_01 the shift repair of the input paths broke setup in function by
# 6.8 ps, and the functional repair at global route already covers the
# scan_in ports into their first SI pins.
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin 5 -verbose

# Only the new cells move: the others are locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

estimate_parasitics -placement
lappend lines {*}[report_slack "shift, placement parasitics, after the hold repair"]
puts [join $lines \n]

write_db $build/5_cts_shift.odb

set record [open $build/runs.txt a]
puts $record "shift hold [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
foreach line $lines {
    puts $record "  $line"
}
puts $record ""
close $record
