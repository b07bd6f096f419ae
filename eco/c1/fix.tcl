# ----------------------------------------------------------------------------
# fix.tcl : ECO c1, edits on the global-routed database of the patched copy
# ----------------------------------------------------------------------------

# Release 1.2's first layout (run eco_c1_02) missed three sign-off items
# that no threshold-flavor swap on its routed database could mend, and a
# detailed route of a few nets on that database does not fit the
# machine's memory (run eco_03). This stage therefore makes the three
# edits on the global-routed database (the frozen grt stage's
# 5_grt_frozen.odb), routes the changed nets again incrementally and
# writes 5_grt.odb, from which the frozen route, eco, finish and gds
# stages run as before. make runs it as the copy's grt stage
# (eco/eco.mk, c1-grt).
#
#   1. Hold from scan_in[13] to the head of chain 13 (sign-off: -8.9 ps
#      at FF). The capture clock of that register arrived 35.8 ps after
#      the register that the port delays count from, once routed, while
#      the data path was the port buffer alone. BUFx2 buffers go ahead
#      of the SI pin, one at a time, until the pin's hold slack at FF on
#      global-route parasitics (the new nets without wire) reaches
#      c1_hold_target. That slack read +11.2 ps on this stage's database
#      and -8.9 ps at sign-off in eco_c1_02, a loss of 20.1 ps; with two
#      buffers it read +31.8 ps here and +1.0 ps at sign-off in eco_c1_03,
#      a loss of 30.8 ps, since the routed capture clock came later again.
#      The target is 40 ps, about one buffer more.
#   2. Capacitance on the net of u_extender/_4332_/Y (sign-off: 23.45 fF
#      against the 23.04 fF limit of the SLVT AOI21x1). The net runs
#      about 100 um to a single buffer. A BUFx4 at its midpoint halves
#      the wire that the gate drives.
#   3. Clock slew at TT at 7 register clock pins of the leaf driven by
#      u_fitter.u_sums/g_slot[4].u_gate_slot.u_icg_clone_1 (sign-off:
#      65.4 ps against 60 ps). The slew rose from 21.8 ps at the gate's
#      output to 63.7 ps at the farthest pins over 2.1 kOhm of routed
#      wire (sign-off's TT parasitics of eco_c1_02), so a swap of the
#      gate alone read 63.7 ps. The gate gets a twin on the same clock,
#      enable and test enable, which takes the registers of the leaf's
#      lower half, so that each leaf has about half the wire.
#
# Every object is found by name and checked; a missing or changed one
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

# Names hold '/' and brackets, so each instance is found by the timer.
proc c1_inst {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        error "fix.tcl: no instance $name"
    }
    return [sta::sta_to_db_inst $cell]
}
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

estimate_parasitics -global_routing
lappend lines {*}[report_slack "global-route parasitics, before the edits"]

global_route -start_incremental

# ============================================================================
# 3. Clock leaf split
# ============================================================================

set gate_name {u_fitter.u_sums/g_slot[4].u_gate_slot.u_icg_clone_1}
set gate [c1_inst $gate_name]
set leaf [[$gate findITerm GCLK] getNet]
set sinks {}
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "fix.tcl: $gate_name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a register clock pin"
    }
    lassign [c1_center $iterm] x y
    lappend sinks [list $y $x $iterm]
}
if {[llength $sinks] < 16} {
    error "fix.tcl: $gate_name drives [llength $sinks] registers, not the leaf of eco_c1_02 (22)"
}
set sinks [lsort -real -index 0 $sinks]
set moved [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
# The database keeps the brackets of a register's name escaped, and so
# must the twin's name, or the netlist and SPEF name a bus bit (run
# eco_c1_03: the sign-off's extraction could not find its pins).
set twin  [odb::dbInst_create $block [$gate getMaster] [$gate getName]_c1]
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
    lassign $sink y x iterm
    $iterm disconnect
    $iterm connect $twin_leaf
    incr sx $x
    incr sy $y
}
set count [llength $moved]
$twin setLocation [expr {$sx / $count}] [expr {$sy / $count}]
$twin setPlacementStatus PLACED
lappend lines "clock leaf of $gate_name: [llength $sinks] registers, the lower $count moved to [$twin getName]\
 at ([um [expr {$sx / $count}]], [um [expr {$sy / $count}]]) um"

# ============================================================================
# 2. Buffer at the midpoint of the long net of u_extender/_4332_/Y
# ============================================================================

set driver_name u_extender/_4332_
set driver [c1_inst $driver_name]
set long   [[$driver findITerm Y] getNet]
set loads {}
foreach iterm [$long getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] != 1} {
    error "fix.tcl: $driver_name/Y drives [llength $loads] pins, not the single buffer of eco_c1_02"
}
set load [lindex $loads 0]
lassign [c1_center [$driver findITerm Y]] x0 y0
lassign [c1_center $load] x1 y1
set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
if {$length < 60 * [$block getDbUnitsPerMicron]} {
    error "fix.tcl: $driver_name/Y to [[$load getInst] getName] is [um $length] um, not the long net of eco_c1_02"
}
set repeater [odb::dbInst_create $block [c1_master BUFx4_ASAP7_75t_L] c1_cap_buffer]
set repeated [odb::dbNet_create $block c1_cap_net]
$load disconnect
[$repeater findITerm A] connect $long
[$repeater findITerm Y] connect $repeated
$load connect $repeated
set xm [expr {($x0 + $x1) / 2}]
set ym [expr {($y0 + $y1) / 2}]
$repeater setLocation $xm $ym
$repeater setPlacementStatus PLACED
lappend lines "net [$long getName] of $driver_name/Y: [um $length] um to [[$load getInst] getName]/[[$load getMTerm] getName],\
 BUFx4 c1_cap_buffer at ([um $xm], [um $ym]) um"

# ============================================================================
# 1. Hold buffers ahead of the head of chain 13
# ============================================================================

set c1_hold_target  40.0
set c1_hold_buffers 4
set head_name {u_extender/u_used_mask/g_row[18].row[18]$_SDFF_PP0_}
set head  [c1_inst $head_name]
set si    [$head findITerm SI]
set pin   [get_pins "$head_name/SI"]
if {$pin eq ""} {
    error "fix.tcl: no timing pin $head_name/SI"
}
# The pin must be the first register of the chain that scan_in[13] feeds.
set found 0
foreach path_end [find_timing_paths -from [get_ports {scan_in[13]}] -path_delay min -group_path_count 10 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path_end endpoint]] eq "$head_name/SI"} {
        set found 1
    }
}
if {!$found} {
    error "fix.tcl: scan_in\[13\] does not reach $head_name/SI"
}
set hold_master [c1_master BUFx2_ASAP7_75t_L]
proc ff_hold {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes ff] 0]
    if {$path eq ""} {
        error "fix.tcl: no hold path to [get_full_name $pin]"
    }
    return [get_property $path slack]
}
set start [ff_hold $pin]
set count 0
while {[ff_hold $pin] < $c1_hold_target} {
    if {$count == $c1_hold_buffers} {
        error "fix.tcl: hold at $head_name/SI is [ff_hold $pin] ps at FF after $count buffers"
    }
    set source [$si getNet]
    set buffer [odb::dbInst_create $block $hold_master c1_hold_buffer_$count]
    set net    [odb::dbNet_create $block c1_hold_net_$count]
    $si disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $si connect $net
    lassign [c1_center $si] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
}
lappend lines [format "%s/SI: hold %.1f ps at FF, %d BUFx2, then %.1f ps (the new nets without wire)" \
    $head_name $start $count [ff_hold $pin]]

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
lappend lines [format "%s/SI: hold %.1f ps at FF on global-route parasitics" $head_name [ff_hold $pin]]
foreach name [list $gate_name ${gate_name}_c1] {
    set net [[[c1_inst $name] findITerm GCLK] getNet]
    lappend lines "[$net getName]: [llength [$net getITerms]] pins"
}
puts [join $lines \n]

set record [open $reports/5_grt_c1.txt w]
puts $record [join $lines \n]
close $record

write_db $out/5_grt.odb
