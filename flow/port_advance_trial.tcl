# ----------------------------------------------------------------------------
# port_advance_trial.tcl : late port registers moved up their clock branch
# ----------------------------------------------------------------------------

# A trial on a tree database, not part of the flow:
# MTR_TREE_ODB=<build>/5_cts.odb MTR_BUILD=<scratch folder>
# openroad -exit -no_init -threads 4 flow/port_advance_trial.tcl
# It prints the port registers' arrivals before, after the move of the late
# ones up their branch, and after the early ones' buffers, on placement
# parasitics, and writes no database.
source flow/setup.tcl
source flow/scenes.tcl
load_scenes
read_db $::env(MTR_TREE_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
source flow/port_registers.tcl
# Late port registers are moved up their own clock branch: each one that
# arrives more than target_ps after the mean at the scene leaves its leaf
# net for the input net of that net's tree buffer, which carries the same
# clock (gated or not) one buffer earlier. A register whose leaf is driven
# by anything but a buffer (a clock gate, the port) stays, since the net
# above a gate is another clock. Rounds go on until no late register can
# move, up to max_rounds; the SDC is read again after each round.
proc advance_late_port_registers {clock scene target_ps max_rounds sdc} {
    set block [ord::get_db_block]
    set lines {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        lassign [clock_measure $clock] by_instance latencies means
        set mean      [sta::time_sta_ui [dict get $means $scene]]
        set registers [port_register_pins $by_instance]
        set moved 0
        set stuck 0
        set highest ""
        dict for {inst pin} $registers {
            set arrival [sta::time_sta_ui [dict get $latencies $pin $scene]]
            set highest [expr {$highest eq "" ? $arrival : max($highest, $arrival)}]
            if {$arrival <= $mean + $target_ps} {
                continue
            }
            set db_inst [$block findInst $inst]
            set iterm   [$db_inst findITerm [get_property $pin lib_pin_name]]
            set leaf    [$iterm getNet]
            set driver  ""
            foreach other [$leaf getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                incr stuck
                lappend lines [format "  %s %.1f ps stays: its leaf %s is driven by %s" $inst $arrival [$leaf getName] \
                    [expr {$driver eq "" ? "a port" : [[[$driver getInst] getMaster] getName]}]]
                continue
            }
            set parent [[[$driver getInst] findITerm A] getNet]
            $iterm disconnect
            $iterm connect $parent
            incr moved
            lappend lines [format "  %s %.1f ps: %s -> %s (above %s)" $inst $arrival [$leaf getName] [$parent getName] \
                [[$driver getInst] getName]]
        }
        set lines [linsert $lines end [format "round %d: %d port registers of %s at %s, mean %.1f ps, latest %.1f ps, %d moved up, %d cannot move" \
            $round [dict size $registers] $clock $scene $mean $highest $moved $stuck]]
        if {$moved == 0} {
            break
        }
        read_constraints $sdc
        estimate_parasitics -placement
    }
    puts [join $lines \n]
    return $lines
}

proc rows {label} {
    lassign [clock_measure core_clk] by_instance latencies means
    set regs [port_register_pins $by_instance]
    set rows {}
    dict for {inst pin} $regs {
        lappend rows [list [sta::time_sta_ui [dict get $latencies $pin ss]] [sta::time_sta_ui [dict get $latencies $pin ff]] [get_property $pin slew_max] $inst]
    }
    set rows [lsort -real -index 0 $rows]
    puts [format "%s: mean ss %.1f ff %.1f" $label [sta::time_sta_ui [dict get $means ss]] [sta::time_sta_ui [dict get $means ff]]]
    foreach row [concat [lrange $rows 0 4] [lrange $rows end-7 end]] { puts [format "  port register %7.1f %7.1f slew %6.1f  %s" {*}$row] }
}
rows before
advance_late_port_registers core_clk ss 20.0 3 $func_sdc
rows "after advance"
delay_early_port_registers core_clk ss 20.0 BUFx2_ASAP7_75t_L 3 $func_sdc
rows "after early buffers"
report_slack "trial"
