# ----------------------------------------------------------------------------
# fix.tcl : ECO c1, edits on the global-routed database of the patched copy
# ----------------------------------------------------------------------------

# Release 1.2's first layout (run eco_c1_02) missed three sign-off items
# that no threshold-flavor swap on its routed database could mend, and a
# detailed route of a few nets on that database does not fit the
# machine's memory (run eco_03). This stage therefore edits the
# global-routed database (the frozen grt stage's 5_grt_frozen.odb),
# routes the changed nets again incrementally and writes 5_grt.odb, from
# which the frozen route, eco, finish and gds stages run as before. make
# runs it as the copy's grt stage (eco/eco.mk, c1-grt).
#
# Each edit is made wherever the database shows the cause of one of those
# misses, not on the objects of one build, since any change before this
# stage places the cells again. The objects are found by their kind and
# their global-route figures, and the record (reports/5_grt_c1.txt) lists
# each one.
#
#   1. Hold at the head of every scan chain. In eco_c1_02 the capture
#      clock of the head of chain 13 arrived 35.8 ps after the register
#      that the port delays count from, once routed, while the data path
#      was the port buffer alone: the SI pin read +11.2 ps of hold at FF
#      on this stage's parasitics and -8.9 ps at sign-off, a loss of
#      20.1 ps (30.8 ps in eco_c1_03, where the routed capture clock came
#      later again). BUFx2 buffers go ahead of each head's SI pin, one a
#      round, with the changed nets routed again incrementally after each
#      round, until its hold slack at FF on global-route parasitics
#      reaches c1_hold_target, as long as its setup slack at SS stays
#      above c1_setup_floor.
#   2. Long nets with little capacitance margin. In eco_c1_02 the 102.5 um
#      net of u_extender/_4332_ (AOI21x1, one load) read 23.45 fF at
#      sign-off against the 23.04 fF limit, although the frozen grt stage's
#      repair aims to leave every net 10% under its limit on global-route
#      parasitics: the routed net had at least 13% more. A BUFx4 goes at
#      the midpoint of every single-load net longer than c1_long_net whose
#      capacitance on global-route parasitics is above c1_cap_share of its
#      driver's limit, which halves the wire that the driver sees.
#   3. Clock leaves with long wire. In eco_c1_02 the 22 registers of the
#      gate u_fitter.u_sums/g_slot[4].u_gate_slot.u_icg_clone_1 saw
#      65.4 ps of clock slew at TT against 60 ps: 21.8 ps at the gate's
#      output and 2.1 kOhm of routed wire to the farthest pins, so a swap
#      of the gate alone read 63.7 ps. Every clock gate whose worst clock
#      pin reads more than c1_clock_slew_target at TT on global-route
#      parasitics gets a twin on the same clock, enable and test enable,
#      which takes the half of its registers on one side of the leaf's
#      longer axis, so that each leaf has about half the wire.
#
# An edit that cannot be made as described, or more edits of a kind than
# its cap (a sign that the figures are not what they were in eco_c1_02),
# stops the stage.

source flow/setup.tcl
source flow/scenes.tcl
load_scenes

set out     $build
set reports $out/reports
file mkdir $reports

read_db $out/5_grt_frozen.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints $func_sdc

# The frozen grt stage's routing layers and adjustments (flow/global_route.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4    0.35
set_global_routing_layer_adjustment M5-M7 0.10

set block [ord::get_db_block]
set lines {}

proc c1_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "fix.tcl: no master $name"
    }
    return $master
}
proc c1_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {dbu} {
    format %.1f [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

# The DB name of an object keeps the brackets of bus bits escaped; the
# timer's name does not.
proc c1_sta_name {iterm} {
    string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc c1_pin {iterm} {
    set pin [get_pins -quiet [c1_sta_name $iterm]]
    if {[llength $pin] != 1} {
        error "fix.tcl: no timing pin [c1_sta_name $iterm]"
    }
    return $pin
}

estimate_parasitics -global_routing
lappend lines {*}[report_slack "global-route parasitics, before the edits"]

# ============================================================================
# Choice of the edits, all on the frozen stage's figures
# ============================================================================

set c1_clock_slew_target 48.0
set c1_clock_twins_max   24
set c1_long_net          60.0
set c1_cap_share         0.75
set c1_cap_buffers_max   40
set c1_hold_target       40.0
set c1_hold_buffers      4
set c1_setup_floor       100.0

# 3. Clock gates whose worst clock pin reads over the target at TT
# (eco/c1/leaves.tcl)
set leaves_file $reports/5_grt_c1_leaves.txt
if {![file exists $leaves_file]} {
    error "fix.tcl: $leaves_file is missing (eco/c1/leaves.tcl makes it)"
}
set twins {}
set leaf_rows 0
set worst_leaves {}
set file [open $leaves_file]
while {[gets $file row] >= 0} {
    if {![regexp {^(\S+)\t([0-9.]+)\t([0-9]+)$} $row -> name slew count]} {
        error "fix.tcl: unparsed line in $leaves_file: $row"
    }
    incr leaf_rows
    if {$leaf_rows <= 3} {
        lappend worst_leaves [format "  clock gate %s: %.1f ps at TT, %d clock pins" $name $slew $count]
    }
    if {$slew > $c1_clock_slew_target} {
        lappend twins [list $name $slew]
    }
}
close $file
if {!$leaf_rows} {
    error "fix.tcl: $leaves_file lists no clock gate"
}
lappend lines [format "clock gates: %d, over %.0f ps of clock pin slew at TT: %d" $leaf_rows $c1_clock_slew_target [llength $twins]]
lappend lines {*}$worst_leaves
if {[llength $twins] > $c1_clock_twins_max} {
    error "fix.tcl: [llength $twins] clock gates over $c1_clock_slew_target ps at TT, more than $c1_clock_twins_max"
}

# 2. Single-load nets longer than c1_long_net with their capacitance above
# c1_cap_share of the driver's limit, at the worse of the two scenes
set dbu       [$block getDbUnitsPerMicron]
set long_nets {}
set long_count 0
set no_limit   0
set near_nets  {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
        continue
    }
    set driver ""
    set load   ""
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set load $iterm
        }
    }
    if {$driver eq "" || $load eq "" || [[$driver getInst] getMaster] eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    lassign [c1_center $driver] x0 y0
    lassign [c1_center $load] x1 y1
    set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$length <= $c1_long_net} {
        continue
    }
    incr long_count
    sta::redirect_string_begin
    report_check_types -max_capacitance -verbose -net [get_nets -of_objects [c1_pin $driver]]
    set text [sta::redirect_string_end]
    if {[string trim $text] eq ""} {
        # a driver without a capacitance limit (none in eco_c1_02)
        incr no_limit
        continue
    }
    if {![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $text -> limit cap]} {
        error "fix.tcl: unparsed capacitance check of [c1_sta_name $driver]: $text"
    }
    lappend near_nets [list [expr {$cap / $limit}] [$net getName] $length]
    if {$cap > $c1_cap_share * $limit} {
        lappend long_nets [list [expr {$cap / $limit}] $net $driver $load $length $cap $limit]
    }
}
set long_nets [lsort -real -decreasing -index 0 $long_nets]
set near_nets [lsort -real -decreasing -index 0 $near_nets]
foreach near [lrange $near_nets 0 4] {
    lassign $near share name length
    lappend lines [format "  long net %s: %.1f um, %.1f%% of its capacitance limit" $name $length [expr {100 * $share}]]
}
lappend lines [format "single-load nets over %.0f um: %d (%d without a capacitance limit), over %.0f%% of their limit: %d" \
    $c1_long_net $long_count $no_limit [expr {100 * $c1_cap_share}] [llength $long_nets]]
if {[llength $long_nets] > $c1_cap_buffers_max} {
    error "fix.tcl: [llength $long_nets] long nets over [expr {100 * $c1_cap_share}]% of their capacitance limit, more than $c1_cap_buffers_max"
}

# 1. The first register of every scan chain: the SI pin that each scan_in
# port reaches
set heads {}
foreach port [get_ports scan_in*] {
    set ends {}
    foreach path_end [find_timing_paths -from $port -path_delay min -group_path_count 10 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path_end endpoint]]
        if {[string match */SI $end]} {
            lappend ends $end
        }
    }
    set ends [lsort -unique $ends]
    if {[llength $ends] != 1} {
        error "fix.tcl: [get_full_name $port] reaches [llength $ends] SI pins ($ends), not one"
    }
    lappend heads [list [get_full_name $port] [lindex $ends 0]]
}
if {[llength $heads] != 16} {
    error "fix.tcl: [llength $heads] scan chain heads, not 16"
}

global_route -start_incremental

# ============================================================================
# 3. Clock leaf splits
# ============================================================================

set twin_count 0
foreach twin_row $twins {
    lassign $twin_row gate_name slew
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "fix.tcl: no clock gate $gate_name"
    }
    set leaf [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            error "fix.tcl: $gate_name drives [c1_sta_name $iterm], not a register clock pin"
        }
        lassign [c1_center $iterm] x y
        lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 4} {
        error "fix.tcl: $gate_name drives [llength $sinks] clock pins, too few to split"
    }
    # The registers on one side of the leaf's longer axis go to the twin.
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set moved [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
    # The database keeps the brackets of a register's name escaped, and so
    # must the twin's name, or the netlist and SPEF name a bus bit (run
    # eco_c1_03: the sign-off's extraction could not find its pins).
    set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_c1]
    if {$twin eq "NULL"} {
        error "fix.tcl: the twin of $gate_name could not be made"
    }
    foreach term {CLK ENA SE} {
        set net [[$gate findITerm $term] getNet]
        if {$net eq "NULL"} {
            error "fix.tcl: $gate_name/$term is not connected"
        }
        [$twin findITerm $term] connect $net
    }
    set twin_leaf [odb::dbNet_create $block [$leaf getName]_c1]
    $twin_leaf setSigType CLOCK
    [$twin findITerm GCLK] connect $twin_leaf
    set sx 0
    set sy 0
    foreach sink $moved {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $twin_leaf
        incr sx $x
        incr sy $y
    }
    set count [llength $moved]
    $twin setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $twin setPlacementStatus PLACED
    incr twin_count
    lappend lines [format "clock gate %s: %.1f ps at TT, %d registers, the %d with the lowest %s moved to %s at (%s, %s) um" \
        $gate_name $slew [llength $sinks] $count [lindex {x y} $axis] [$twin getName] \
        [um [expr {$sx / $count}]] [um [expr {$sy / $count}]]]
}

# ============================================================================
# 2. Buffers at the midpoints of long nets
# ============================================================================

set buffer_master [c1_master BUFx4_ASAP7_75t_L]
set cap_count 0
foreach long_row $long_nets {
    lassign $long_row share net driver load length cap limit
    lassign [c1_center $driver] x0 y0
    lassign [c1_center $load] x1 y1
    set repeater [odb::dbInst_create $block $buffer_master c1_cap_buffer_$cap_count]
    set repeated [odb::dbNet_create $block c1_cap_net_$cap_count]
    $load disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    $load connect $repeated
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    $repeater setLocation $xm $ym
    $repeater setPlacementStatus PLACED
    lappend lines [format "net %s of %s: %.1f um to %s, %.2f of %.2f fF, BUFx4 %s at (%s, %s) um" \
        [$net getName] [c1_sta_name $driver] $length [c1_sta_name $load] $cap $limit [$repeater getName] [um $xm] [um $ym]]
    incr cap_count
}

# ============================================================================
# 1. Hold buffers ahead of the scan chain heads
# ============================================================================

set hold_master [c1_master BUFx2_ASAP7_75t_L]
proc c1_slack {pin min_max scene} {
    set path [lindex [find_timing_paths -to $pin -path_delay $min_max -scenes $scene] 0]
    if {$path eq ""} {
        error "fix.tcl: no $min_max path to [get_full_name $pin] at $scene"
    }
    return [get_property $path slack]
}
# One buffer a head a round. A buffer at the SI pin leaves the wire of
# the old net without parasitics until it is routed again (a first try
# read 35.1 ps at one head, -15.0 ps after its first buffer and 146.5 ps
# once seven were routed), so each round is legalized and routed
# incrementally, and the slacks are read again on global-route
# parasitics, before the next.
set hold_count 0
set hold_state [dict create]
foreach head $heads {
    lassign $head port name
    dict set hold_state $name [list $port [c1_slack [get_pins $name] min ff] 0]
}
for {set round 1} {1} {incr round} {
    set added 0
    foreach name [dict keys $hold_state] {
        lassign [dict get $hold_state $name] port start count
        set pin [get_pins $name]
        if {[c1_slack $pin min ff] >= $c1_hold_target} {
            continue
        }
        if {$count == $c1_hold_buffers} {
            error [format "fix.tcl: hold at %s is %.1f ps at FF after %d buffers" $name [c1_slack $pin min ff] $count]
        }
        if {[c1_slack $pin max ss] < $c1_setup_floor} {
            error [format "fix.tcl: hold at %s is %.1f ps at FF with setup %.1f ps at SS, below the floor" \
                $name [c1_slack $pin min ff] [c1_slack $pin max ss]]
        }
        set si     [[sta::sta_to_db_inst [$pin instance]] findITerm SI]
        set source [$si getNet]
        set buffer [odb::dbInst_create $block $hold_master c1_hold_buffer_$hold_count]
        set net    [odb::dbNet_create $block c1_hold_net_$hold_count]
        $si disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $si connect $net
        lassign [c1_center $si] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set hold_state $name [list $port $start [expr {$count + 1}]]
        incr hold_count
        incr added
    }
    if {!$added} {
        break
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
    lappend lines "hold round $round: $added BUFx2"
}
dict for {name state} $hold_state {
    lassign $state port start count
    lappend lines [format "%s to %s: hold %.1f ps at FF, %d BUFx2, then %.1f ps" \
        $port $name $start $count [c1_slack [get_pins $name] min ff]]
}

# ============================================================================
# Legalize, route the changed nets, report
# ============================================================================

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_grt_c1_congestion.rpt
global_connect
check_constraints

estimate_parasitics -global_routing
lappend lines {*}[report_slack "global-route parasitics, after the edits"]
foreach head $heads {
    lassign $head port name
    lappend lines [format "%s: hold %.1f ps at FF on global-route parasitics" $name [c1_slack [get_pins $name] min ff]]
}
lappend lines "edits: $twin_count clock gate twins, $cap_count BUFx4 on long nets, $hold_count BUFx2 for hold"
puts [join $lines \n]

set record [open $reports/5_grt_c1.txt w]
puts $record [join $lines \n]
close $record

write_db $out/5_grt.odb
