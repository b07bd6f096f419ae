# ----------------------------------------------------------------------------
# port_registers.tcl : port registers' clock held near the mean arrival
# ----------------------------------------------------------------------------

# The port budgets of the SDC count from the mean clock arrival at the
# registers, and the sign-off's clocks check holds every register on a port
# path within 5% of the period of that mean at every corner (44.45 ps on
# core_clk). The tree builder balances the registers among themselves
# only, and on the C1 layout six port registers of the extender's seed
# buffer arrived 61.8 ps before the mean at SS (signoff_07). Each early
# port register is moved onto a buffer of its own below its leaf net, so
# that the buffer's delay brings it towards the mean; the tree builder
# ignores set_clock_latency on pins, so a cell is the only way to delay it.
# A register that is still early gets a second buffer in the next round.
#
# Late port registers are counted but not moved. On the release run's tree
# (placement parasitics, before repair) the latest were two scan-chain ends
# of the fitter's sums, 73 ps after the mean at SS behind their slots'
# clock gates, and registers of the fit queue's gated entries and the
# result link. A trial gave each late group a buffer of its own on the net
# above its leaf buffer: the latest went from 583.8 to 581.0 ps and the
# result link's from 547.5 to 555.3, since their delay lies above the
# clock gate or in the shared trunk, so that move was dropped.
#
# The mean and the arrivals are those of the sign-off's own measure
# (::clock_arrival::measure of the SDC's helper, midway between early and
# late), taken at the slow scene on placement parasitics.

# Clock pins of the registers that start or end a path at a port, for the
# ports of the functional SDC other than the clocks and scan_en (which is
# held at 0 by case analysis in function). This OpenSTA has no all_fanout,
# so the registers are the endpoints of the setup paths from each input
# and the startpoints of those to each output, one path an endpoint.
proc port_register_pins {clock_pins} {
    set found [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {core_clk fab_clk scan_en}} {
            continue
        }
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set ends [find_timing_paths -path_delay max -from $port -group_path_count 100000 -endpoint_path_count 1]
            set side endpoint
        } elseif {$direction eq "output"} {
            set ends [find_timing_paths -path_delay max -to $port -group_path_count 100000 -endpoint_path_count 100000]
            set side startpoint
        } elseif {$direction in {power ground}} {
            continue
        } else {
            error "port $name has direction '$direction'"
        }
        foreach path_end $ends {
            set pin [get_property $path_end $side]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || $inst eq ""} {
                continue
            }
            set inst_name [$inst getName]
            if {[dict exists $clock_pins $inst_name]} {
                dict set found $inst_name [dict get $clock_pins $inst_name]
            }
        }
    }
    return $found
}

# {instance name -> clock pin} of the registers on one clock, and the
# clock's latencies {pin -> {corner seconds}} and means {corner -> seconds}
proc clock_measure {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "$clock has no propagated arrival: is the tree built and the SDC read with ::clock_tree_built?"
    }
    set by_instance [dict create]
    dict for {pin corners} $pins {
        dict set by_instance [[sta::sta_to_db_inst [$pin instance]] getName] $pin
    }
    return [list $by_instance $pins $means]
}

# One round: the port registers of clock that arrive more than target_ps
# before the mean at the scene get a buffer of master_name, one for each
# clock net, beside their centroid. Returns the report lines and the number
# of buffers added. With group "all" every register of the clock is taken
# (the trial of flow/early_registers_trial.tcl, run cts_07), and the new
# cells and nets are named after the group.
proc delay_port_round {clock scene target_ps master_name round {group port}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    lassign [clock_measure $clock] by_instance latencies means
    if {![dict exists $means $scene]} {
        error "no arrival at scene $scene (scenes: [dict keys $means])"
    }
    set mean      [sta::time_sta_ui [dict get $means $scene]]
    if {$group eq "port"} {
        set registers [port_register_pins $by_instance]
        set label "port registers"
    } elseif {$group eq "all"} {
        set registers $by_instance
        set label "registers"
    } else {
        error "group is '$group', not port or all"
    }
    if {![dict size $registers]} {
        error "no register of $clock in group $group"
    }

    set moves  [dict create]
    set late   0
    set lowest ""
    set highest ""
    dict for {inst pin} $registers {
        set arrival [sta::time_sta_ui [dict get $latencies $pin $scene]]
        set lowest  [expr {$lowest eq "" ? $arrival : min($lowest, $arrival)}]
        set highest [expr {$highest eq "" ? $arrival : max($highest, $arrival)}]
        if {$arrival > $mean + $target_ps} {
            incr late
        }
        if {$arrival >= $mean - $target_ps} {
            continue
        }
        set db_inst [$block findInst $inst]
        if {$db_inst eq "NULL"} {
            error "no database instance $inst"
        }
        set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL"} {
            error "no database pin for [get_full_name $pin]"
        }
        dict lappend moves [[$iterm getNet] getName] [list $iterm $arrival]
    }
    set lines [list [format "round %d: %d %s of %s at %s, mean of all registers %.1f ps, %s %.1f to %.1f ps, %d nets with registers over %.1f ps early, %d registers as late (left)" \
        $round [dict size $registers] $label $clock $scene $mean $label $lowest $highest [dict size $moves] $target_ps $late]]

    set index 0
    dict for {net_name entries} $moves {
        set net [$block findNet $net_name]
        set sum_x 0
        set sum_y 0
        foreach entry $entries {
            set box [[lindex $entry 0] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$sum_x / [llength $entries]}]
        set y [expr {$sum_y / [llength $entries]}]
        set buffer [odb::dbInst_create $block $master "clkbuf_${group}_${round}_$index"]
        set split  [odb::dbNet_create $block "clknet_${group}_${round}_$index"]
        if {$buffer eq "NULL" || $split eq "NULL"} {
            error "clkbuf_${group}_${round}_$index or its net exists already"
        }
        $split setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $split
        set names {}
        foreach entry $entries {
            lassign $entry iterm arrival
            $iterm disconnect
            $iterm connect $split
            lappend names [format "%s %.1f" [[$iterm getInst] getName] $arrival]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend lines [format "  %s: %d registers to %s at %.1f %.1f um (%s)" $net_name [llength $entries] \
            [$buffer getName] [expr {$x / double([$block getDbUnitsPerMicron])}] \
            [expr {$y / double([$block getDbUnitsPerMicron])}] [join $names {, }]]
        incr index
    }
    return [list $lines $index]
}

# Rounds until no port register is more than target_ps early, up to
# max_rounds. The SDC is read again after each round, since the timing
# graph takes in new clock buffers only then (their slews read 0 before).
proc delay_early_port_registers {clock scene target_ps master_name max_rounds sdc {group port}} {
    set lines {}
    for {set round 1} {$round <= $max_rounds + 1} {incr round} {
        if {$round > $max_rounds} {
            # A last measure only, to report what is left
            lassign [delay_port_round $clock $scene 1.0e9 $master_name $round $group] round_lines added
            lappend lines [lindex $round_lines 0]
            break
        }
        lassign [delay_port_round $clock $scene $target_ps $master_name $round $group] round_lines added
        lappend lines {*}$round_lines
        if {$added == 0} {
            break
        }
        detailed_placement
        read_constraints $sdc
        estimate_parasitics -placement
    }
    puts [join $lines \n]
    return $lines
}
