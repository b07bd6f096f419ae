# ----------------------------------------------------------------------------
# eco_swap.tcl : threshold-flavor repair on the routed database
# ----------------------------------------------------------------------------

# One session a corner. Sign-off times each corner in a session of its own,
# reads the parasitics before the constraints, and the port delays count
# from the register clock pin that at_mean_arrival picks at the loaded
# corner. With SS, TT and FF in one session, the FF scene's worst hold
# read 0.0 ps (eco_04), while sign-off read -2.5 ps at FF on the input
# path scan_in[14] into a used-mask row (signoff_05); a session with FF
# alone, parasitics first, read that path at -2.47 ps, as sign-off did.
# The steps, chosen by MTR_ECO_STEP:
#   extract    5_route.odb                   extraction only, no database
#   repair_ss  5_route.odb  -> 5_eco_ss.odb  clock, setup, hold and slew at SS
#   repair_ff  5_eco_ss.odb -> 5_eco_ff.odb  hold at FF
#   repair_tt  5_eco_ff.odb -> 5_eco_tt.odb  hold at TT
#   check_ss   5_eco_tt.odb -> 5_eco.odb     SS setup and hold again; FF and
#                                            TT swaps are undone, last first,
#                                            until both stand where repair_ss
#                                            left them
#   report     5_eco.odb, MTR_ECO_MODE func or shift, MTR_ECO_CORNER
# A swap changes no wire, so the extract step's parasitics serve them all.

# setup.tcl reads the SS Liberty, and OpenSTA times a cell with the first
# library that holds it, so its reads are skipped here and each session
# reads its own corner's.
rename read_liberty mtr_read_liberty
proc read_liberty {args} {}
source flow/setup.tcl
rename read_liberty {}
rename mtr_read_liberty read_liberty
source flow/scenes.tcl

set reports $build/reports
file mkdir $reports

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set step [env_or MTR_ECO_STEP ""]
set mode func
switch -- $step {
    extract   { set corner SS; set input $build/5_route.odb;  set output "" }
    repair_ss { set corner SS; set input $build/5_route.odb;  set output $build/5_eco_ss.odb }
    repair_ff { set corner FF; set input $build/5_eco_ss.odb; set output $build/5_eco_ff.odb }
    repair_tt { set corner TT; set input $build/5_eco_ff.odb; set output $build/5_eco_tt.odb }
    check_ss  { set corner SS; set input $build/5_eco_tt.odb; set output $build/5_eco.odb }
    report {
        set corner [env_or MTR_ECO_CORNER ""]
        set mode   [env_or MTR_ECO_MODE ""]
        set input  $build/5_eco.odb
        set output ""
        if {$corner ni {SS TT FF} || $mode ni {func shift}} {
            error "report needs MTR_ECO_CORNER SS, TT or FF and MTR_ECO_MODE func or shift, not '$corner' and '$mode'"
        }
    }
    default {
        error "MTR_ECO_STEP is '$step', not extract, repair_ss, repair_ff, repair_tt, check_ss or report"
    }
}
set sdc [expr {$mode eq "func" ? $func_sdc : "constraints/mtr_shift.sdc"}]
set session [string tolower "$step $mode $corner"]
set limits_file $build/eco_limits.txt

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $input
set block [ord::get_db_block]

# ============================================================================
# Parasitics, then constraints
# ============================================================================

# The extraction runs in a session of its own that never writes the
# database: extract_parasitics rewrites the routed wires in the block
# (route_07's eco output had 422,191 wire segments in its DEF against
# 3,494,569 from the route, and its GDS failed the sign-off's DRC with
# 53,332 V1 enclosure markers and 23 wires missing), so every session that
# writes a database reads the route's wires untouched.
if {$step eq "extract"} {
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco_swap.spef
    exit
}
read_spef $build/eco_swap.spef
set ::clock_tree_built 1
read_constraints $sdc

proc worst {check} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $check]]
}

proc hold_tns {} {
    return [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

proc summary {label} {
    set line [format "%-34s setup %7.1f ps  hold %7.1f ps  hold TNS %8.1f ps" $label [worst max] [worst min] [hold_tns]]
    puts $line
    return $line
}

proc write_record {lines} {
    set record [open $::build/runs.txt a]
    puts $record "eco $::session [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
    foreach line $lines {
        puts $record "  $line"
    }
    puts $record ""
    close $record
}

set lines [list [summary "$session, start"]]

# A report session writes its corner's figures and the electrical checks.
if {$step eq "report"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/5_eco_[string tolower "${mode}_$corner"]_electrical.txt
    report_checks -path_delay min -group_path_count 5 -format end \
        > $reports/5_eco_[string tolower "${mode}_$corner"]_hold.txt
    write_record $lines
    exit
}

# The setup floor and SS hold TNS come from repair_ss: the floor is 5 ps
# or the routed setup if that is lower.
if {$step eq "repair_ss"} {
    set setup_floor [expr {min(5.0, [worst max])}]
} else {
    set handle [open $limits_file]
    lassign [read $handle] setup_floor ss_hold_tns
    close $handle
}

# ============================================================================
# Flavor twins
# ============================================================================

# LVT and SLVT cells of one function share their layout except for the
# threshold implant, so a swap needs no new wire and no legalization.
proc twin {inst flavor} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base current] || $current eq $flavor} {
        return ""
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
}

set swapped {}

# Instance name of an endpoint pin, or "" at an output port
proc pin_inst_name {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} {
        return ""
    }
    return [$inst getName]
}
set swaps   {}
set tries   {}

proc swap {inst master} {
    set old [$inst getMaster]
    $inst swapMaster $master
    return $old
}

# Driver instance of the net on an instance pin, or "" at a port. The
# database is walked instead of the timing graph, because tree buffer
# names hold a '/' that get_pins reads as hierarchy.
proc iterm_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# The clock input of a buffer or register (A, CLK) or of an SRAM macro
# (clk). Without clk, a hold miss at a macro's input found no capture clock
# cells to try (release_01: wd_in[34] of the even geometry RAM at FF).
proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK clk}} {
            return $iterm
        }
    }
    return ""
}

# Clock cells from a register back to the port, nearest first
proc clock_chain {register} {
    set chain {}
    set iterm [clock_iterm $register]
    while {$iterm ne "" && [llength $chain] < 40} {
        set inst [iterm_driver $iterm]
        if {$inst eq ""} {
            break
        }
        lappend chain $inst
        set iterm [clock_iterm $inst]
    }
    return $chain
}

# ============================================================================
# Clock insertion at SS
# ============================================================================

# The specification limits core_clk insertion at the registers to 600 ps
# at SS, and route_07 read 605.7 ps (project clock check). In repair_ss the
# latest register's own clock cells, nearest first, go to SLVT until every
# register arrives by the target, a swap staying only if that register
# arrives earlier, setup TNS does not grow, worst setup stays at or above
# the lower of its level and 5 ps, and hold TNS does not grow. Only late
# branches are sped up, so the register skew falls with the insertion.
set insertion_target 585.0

proc late_registers {target} {
    set late {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6 || $arrival <= $target} {
            continue
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        lappend late [list $pin $arrival]
    }
    return [lsort -real -decreasing -index 1 $late]
}

proc try_clock_swap {inst pin} {
    set master [twin $inst SL]
    if {$master eq "" || $master eq "NULL"} {
        return 0
    }
    set before    [get_property $pin arrival_max_rise]
    set setup     [worst max]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set tns       [hold_tns]
    set old       [swap $inst $master]
    if {[get_property $pin arrival_max_rise] < $before - 0.05 && [worst max] >= min($setup, 5.0) \
            && [sta::time_sta_ui [sta::total_negative_slack_cmd max]] >= $setup_tns - 0.05 && [hold_tns] >= $tns - 0.05} {
        lappend ::swaps [format "  %-60s %s -> %s  (clock of %s %.1f -> %.1f ps)" [$inst getName] [$old getName] \
            [$master getName] [get_full_name $pin] $before [get_property $pin arrival_max_rise]]
        return 1
    }
    swap $inst $old
    return 0
}

if {$step eq "repair_ss"} {
    set exhausted {}
    set late [late_registers $insertion_target]
    lappend lines [format "registers after %.0f ps at SS: %d, latest %.1f ps" $insertion_target [llength $late] \
        [expr {[llength $late] ? [lindex $late 0 1] : 0.0}]]
    for {set round 1} {$round <= 200 && [llength $late]} {incr round} {
        set pin ""
        foreach entry $late {
            if {[lsearch -exact $exhausted [get_full_name [lindex $entry 0]]] < 0} {
                set pin [lindex $entry 0]
                break
            }
        }
        if {$pin eq ""} {
            break
        }
        set swapped_one 0
        foreach inst [clock_chain [sta::sta_to_db_inst [$pin instance]]] {
            if {[try_clock_swap $inst $pin]} {
                set swapped_one 1
                break
            }
        }
        if {!$swapped_one} {
            lappend exhausted [get_full_name $pin]
        }
        set late [late_registers $insertion_target]
    }
    lappend lines [format "registers after %.0f ps at SS: %d, latest %.1f ps, %d with no swap left" $insertion_target \
        [llength $late] [expr {[llength $late] ? [lindex $late 0 1] : 0.0}] [llength $exhausted]]
    lappend lines [summary "after clock swaps"]
}

# ============================================================================
# Port registers at SS
# ============================================================================

# The sign-off's clocks check holds every register on a port path within
# 5% of the period (44.45 ps) of the mean clock arrival at every corner.
# release_01 failed it at SS by late registers: scan-chain ends of the
# fitter's sums behind their slots' clock gates, the worst 51.2 ps after
# the mean (ports_01 had shown the same registers latest on the tree). In
# repair_ss the clock cells of each port register more than port_target
# after the mean go to SLVT, nearest first, with the acceptance of the
# clock pass above; the mean and the port registers are those of
# flow/port_registers.tcl (the SDC helper's measure), the mean taken again
# after every ten swaps. An early port register cannot be delayed here.
set port_target 30.0

if {$step eq "repair_ss"} {
    source flow/port_registers.tcl
    lassign [clock_measure core_clk] by_instance latencies means
    set port_pins [dict values [port_register_pins $by_instance]]
    set port_mean [sta::time_sta_ui [lindex [dict values $means] 0]]
    # The measure takes each pin midway between its early and late
    # arrival; a swap is judged on the late arrival (ps, as get_property
    # gives it), less the pin's offset between the two at the start.
    set ::port_offset [dict create]
    foreach pin $port_pins {
        set midway [sta::time_sta_ui [lindex [dict values [dict get $latencies $pin]] 0]]
        dict set ::port_offset $pin [expr {[get_property $pin arrival_max_rise] - $midway}]
    }
    proc port_late {pins mean target} {
        set late {}
        foreach pin $pins {
            set arrival [expr {[get_property $pin arrival_max_rise] - [dict get $::port_offset $pin]}]
            if {$arrival > $mean + $target} {
                lappend late [list $pin $arrival]
            }
        }
        return [lsort -real -decreasing -index 1 $late]
    }
    set late [port_late $port_pins $port_mean $port_target]
    lappend lines [format "port registers: %d, mean of all registers %.1f ps, %d more than %.0f ps after it, latest %.1f ps" \
        [llength $port_pins] $port_mean [llength $late] $port_target [expr {[llength $late] ? [lindex $late 0 1] : 0.0}]]
    set exhausted {}
    set kept 0
    for {set round 1} {$round <= 100 && [llength $late]} {incr round} {
        set pin ""
        foreach entry $late {
            if {[lsearch -exact $exhausted [get_full_name [lindex $entry 0]]] < 0} {
                set pin [lindex $entry 0]
                break
            }
        }
        if {$pin eq ""} {
            break
        }
        set swapped_one 0
        foreach inst [clock_chain [sta::sta_to_db_inst [$pin instance]]] {
            if {[try_clock_swap $inst $pin]} {
                set swapped_one 1
                incr kept
                break
            }
        }
        if {!$swapped_one} {
            lappend exhausted [get_full_name $pin]
        }
        if {$kept > 0 && $kept % 10 == 0 && $swapped_one} {
            lassign [clock_measure core_clk] by_instance latencies means
            set port_mean [sta::time_sta_ui [lindex [dict values $means] 0]]
        }
        set late [port_late $port_pins $port_mean $port_target]
    }
    lassign [clock_measure core_clk] by_instance latencies means
    set port_mean [sta::time_sta_ui [lindex [dict values $means] 0]]
    set late [port_late $port_pins $port_mean $port_target]
    set earliest ""
    foreach pin $port_pins {
        set arrival [expr {[get_property $pin arrival_max_rise] - [dict get $::port_offset $pin]}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
    }
    lappend lines [format "port registers after %d swaps: mean %.1f ps, %d more than %.0f ps after it, latest %.1f ps, earliest %.1f ps, %d with no swap left" \
        $kept $port_mean [llength $late] $port_target [expr {[llength $late] ? [lindex $late 0 1] : 0.0}] $earliest [llength $exhausted]]
    lappend lines [summary "after port register swaps"]
}

# The SDC's port delays count from the register that at_mean_arrival picks
# when the SDC is read, and the clock and port passes above move the mean.
# On release_01's route (commit 0162f5b) repair_ss left SS hold at +2.5 ps
# in its session while a fresh session of check_ss read -0.2 ps on the same
# database, so the SDC is read again here, as a fresh session and sign-off
# read it, before setup and hold are repaired; the parasitics are read
# again after it, since a load that an SDC sets after them is timed wrongly
# until they are.
if {$step eq "repair_ss"} {
    read_constraints $sdc
    read_spef $build/eco_swap.spef
    lappend lines [summary "after the SDC read again"]
}

# ============================================================================
# Setup at SS
# ============================================================================

# In repair_ss, each endpoint under the setup target tries its path's LVT
# cells, the launching register included, as SLVT twins, in path order. A
# swap stays only if the endpoint gains, the setup TNS does not grow and
# SS hold stays at or above the lower of its level and the hold target.
# Hold at FF and TT is repaired by the later steps, and check_ss judges SS
# again. The floor of the later steps is then taken from the result.
set setup_target 3.0

proc endpoint_setup {pin} {
    return [get_property $pin slack_max]
}

proc try_setup_swap {inst pin} {
    set master [twin $inst SL]
    if {$master eq "" || $master eq "NULL"} {
        return 0
    }
    set before [endpoint_setup $pin]
    set tns    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold   [worst min]
    set old    [swap $inst $master]
    set after_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    if {[endpoint_setup $pin] > $before + 0.05 && $after_tns >= $tns - 0.05 \
            && [worst min] >= min($hold, $::hold_target)} {
        lappend ::swaps [format "  %-60s %s -> %s  (setup %s %.1f -> %.1f ps)" [$inst getName] [$old getName] \
            [$master getName] [get_full_name $pin] $before [endpoint_setup $pin]]
        return 1
    }
    swap $inst $old
    return 0
}

set hold_target 1.5
if {$step eq "repair_ss"} {
    for {set round 1} {$round <= 10} {incr round} {
        # find_timing_paths takes its slack bound in the SDC's unit (ps).
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $setup_target \
                -group_path_count 200 -endpoint_path_count 1] {
            lappend endpoints [get_property $path_end endpoint]
        }
        if {![llength $endpoints]} {
            break
        }
        set changed 0
        foreach pin $endpoints {
            if {[endpoint_setup $pin] >= $setup_target} {
                continue
            }
            set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path_end eq ""} {
                continue
            }
            set cells {}
            set capture [pin_inst_name $pin]
            foreach point [get_property $path_end points] {
                set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
                if {$inst eq "NULL" || $inst eq ""} {
                    continue
                }
                if {[$inst getName] ne $capture && [lsearch -exact $cells $inst] < 0} {
                    lappend cells $inst
                }
            }
            lappend ::tries [format "  setup endpoint %s at %.1f ps: %d path cells" [get_full_name $pin] \
                [endpoint_setup $pin] [llength $cells]]
            foreach inst $cells {
                if {[endpoint_setup $pin] >= $setup_target} {
                    break
                }
                incr changed [try_setup_swap $inst $pin]
            }
        }
        lappend lines [summary "setup round $round"]
        if {!$changed} {
            break
        }
    }
    set setup_floor [expr {min(5.0, [worst max])}]
}

# ============================================================================
# Hold
# ============================================================================

# Each endpoint under the target tries, in turn: slower data-path cells,
# an earlier capture clock (its own clock cells to SLVT, nearest first)
# and a later launch clock (its own clock cells to LVT). A swap stays only
# if the endpoint gains, setup at this corner stays above its floor and the
# hold TNS at this corner does not grow. Setup at SS, which binds, is
# judged again by the check step.

proc endpoint_slack {pin} {
    return [get_property $pin slack_min]
}

proc try_swap {inst flavor pin} {
    set master [twin $inst $flavor]
    if {$master eq "" || $master eq "NULL"} {
        return 0
    }
    set before [endpoint_slack $pin]
    set tns    [hold_tns]
    set old    [swap $inst $master]
    if {[endpoint_slack $pin] > $before + 0.05 && [worst max] >= $::setup_floor && [hold_tns] >= $tns - 0.05} {
        lappend ::swapped [list [$inst getName] [$old getName] [$master getName]]
        lappend ::swaps [format "  %-60s %s -> %s  (%s %.1f -> %.1f ps)" [$inst getName] [$old getName] \
            [$master getName] [get_full_name $pin] $before [endpoint_slack $pin]]
        return 1
    }
    lappend ::tries [format "  tried %-54s %s: endpoint %.1f -> %.1f ps, setup %.1f ps, hold TNS %.1f -> %.1f ps" \
        [$inst getName] [$master getName] $before [endpoint_slack $pin] [worst max] $tns [hold_tns]]
    swap $inst $old
    return 0
}

if {$step ne "check_ss"} {
    for {set round 1} {$round <= 5} {incr round} {
        # find_timing_paths takes its slack bound in the SDC's unit (ps).
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target \
                -group_path_count 500 -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint]
            if {[lsearch -exact $endpoints $pin] < 0} {
                lappend endpoints $pin
            }
        }
        if {![llength $endpoints]} {
            break
        }
        set changed 0
        foreach pin $endpoints {
            if {[endpoint_slack $pin] >= $hold_target} {
                continue
            }
            # Paths are found again here, since a swap for an earlier endpoint
            # leaves older path objects stale.
            set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path_end eq ""} {
                continue
            }
            set data    {}
            set capture [pin_inst_name $pin]
            foreach point [get_property $path_end points] {
                set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
                if {$inst eq "NULL" || $inst eq ""} {
                    continue
                }
                if {[$inst getName] ne $capture && [lsearch -exact $data $inst] < 0} {
                    lappend data $inst
                }
            }
            set launch_chain  {}
            if {[llength $data]} {
                set launch_chain [clock_chain [lindex $data 0]]
            }
            set capture_chain {}
            if {[pin_inst_name $pin] ne ""} {
                set capture_chain [clock_chain [sta::sta_to_db_inst [$pin instance]]]
            }
            set common {}
            foreach inst $launch_chain {
                if {[lsearch -exact $capture_chain $inst] >= 0} {
                    lappend common $inst
                }
            }
            set candidates {}
            foreach inst $data {
                lappend candidates $inst L
            }
            foreach inst $capture_chain {
                if {[lsearch -exact $common $inst] < 0} {
                    lappend candidates $inst SL
                }
            }
            foreach inst $launch_chain {
                if {[lsearch -exact $common $inst] < 0} {
                    lappend candidates $inst L
                }
            }
            lappend ::tries [format "  endpoint %s at %.1f ps: %d data cells, %d capture and %d launch clock cells, %d common" \
                [get_full_name $pin] [endpoint_slack $pin] [llength $data] [llength $capture_chain] [llength $launch_chain] \
                [llength $common]]
            foreach {inst flavor} $candidates {
                if {[endpoint_slack $pin] >= $hold_target} {
                    break
                }
                incr changed [try_swap $inst $flavor $pin]
            }
        }
        lappend lines [summary "hold round $round"]
        if {!$changed} {
            break
        }
    }
}

# ============================================================================
# Slew
# ============================================================================

# Drivers of nets whose loads break the slew limit go to SLVT, kept only
# if that clears the limit and hold stays at its level. The slew pass runs
# in each repair step at its own corner: route_07's slew misses were at FF
# only (scan enable pins of used-mask rows, 321.3 ps against 320).
proc net_slew {net} {
    set worst 0.0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    return $worst
}

# The candidates after the driver are a trial for the next closure run:
# they are tried only when MTR_SLEW_WIDE is 1 (make gds SLEW_WIDE=1).
set ::slew_wide [expr {[info exists ::env(MTR_SLEW_WIDE)] && $::env(MTR_SLEW_WIDE) eq "1"}]
set slew_nets {}
if {$step in {repair_ss repair_ff repair_tt}} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set slew_report [utl::teeStringEnd]
    set slew_limit 320.0
    foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        if {[lsearch -exact $slew_nets $net] < 0} {
            lappend slew_nets $net
        }
    }
    foreach net $slew_nets {
        # The driver comes from the timing graph: the database's findITerm
        # does not take the escaped names of the used-mask rows.
        set driver_pin [lindex [get_pins -of_objects [get_nets $net] -filter "direction==output"] 0]
        if {$driver_pin eq ""} {
            lappend swaps "  $net: driven by a port"
            continue
        }
        set driver [sta::sta_to_db_inst [$driver_pin instance]]
        if {$driver eq "NULL" || $driver eq ""} {
            lappend swaps "  $net: driven by a port"
            continue
        }
        # Candidates in turn, each kept only if it clears the limit and hold
        # stays at its level: the driver alone, then with the driver of its
        # input as well (a sharper input edge), then with the loads over
        # the limit too (their pin capacitance differs by flavor). On
        # route_07 the driver alone gave 320.3 ps against 320 (eco_06).
        set input_driver ""
        foreach input [get_pins -of_objects [$driver_pin instance] -filter "direction==input"] {
            set input_net [get_nets -quiet -of_objects $input]
            if {$input_net eq ""} {
                continue
            }
            set source [lindex [get_pins -quiet -of_objects $input_net -filter "direction==output"] 0]
            if {$source ne ""} {
                set input_driver [sta::sta_to_db_inst [$source instance]]
                if {$input_driver eq "NULL"} {
                    set input_driver ""
                }
            }
            break
        }
        set over_loads {}
        foreach load [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
            if {[get_property $load slew_max] > $slew_limit} {
                set inst [sta::sta_to_db_inst [$load instance]]
                if {$inst ne "NULL" && $inst ne ""} {
                    lappend over_loads $inst
                }
            }
        }
        set candidates [list [list $driver]]
        if {!$::slew_wide} {
            # The driver alone, as in the release run
        } elseif {$input_driver ne ""} {
            lappend candidates [list $driver $input_driver]
            lappend candidates [list $driver $input_driver {*}$over_loads]
        } else {
            lappend candidates [list $driver {*}$over_loads]
        }
        set before [net_slew [get_nets $net]]
        set hold   [worst min]
        set kept   0
        foreach cells $candidates {
            set undo {}
            foreach inst $cells {
                set master [twin $inst SL]
                if {$master eq "" || $master eq "NULL"} {
                    continue
                }
                lappend undo [list $inst [swap $inst $master]]
            }
            if {![llength $undo]} {
                continue
            }
            set after [net_slew [get_nets $net]]
            if {$after <= $slew_limit && [worst min] >= min($hold, $hold_target)} {
                foreach entry $undo {
                    lassign $entry inst old
                    lappend swaps [format "  %-60s %s -> %s  (slew of %s %.1f -> %.1f ps)" [$inst getName] [$old getName] \
                        [[$inst getMaster] getName] $net $before $after]
                }
                set kept 1
                break
            }
            foreach entry [lreverse $undo] {
                lassign $entry inst old
                swap $inst $old
            }
            lappend swaps [format "  %s: SLVT on %d cells (driver first) gives %.1f ps against %.1f ps, not kept" \
                $net [llength $undo] $after $slew_limit]
        }
        if {!$kept} {
            lappend swaps "  $net: no candidate cleared the limit"
        }
    }
    lappend lines "nets over the slew limit before the swaps: [llength $slew_nets]" [summary "after slew swaps"]
}

# ============================================================================
# Check at SS
# ============================================================================

# The FF and TT swaps were judged at their own corners. Here SS setup must
# stay at the floor and SS hold TNS where repair_ss left it; the FF and TT
# swaps are undone, last first, until both hold.
set undone {}
if {$step eq "check_ss"} {
    set made {}
    foreach list_corner {ff tt} {
        set handle [open $build/eco_swaps_$list_corner.txt]
        foreach line [split [string trim [read $handle]] \n] {
            if {[llength $line] == 3} {
                lappend made $line
            }
        }
        close $handle
    }
    # A swap is undone only if that mends SS setup or hold TNS; one whose
    # undoing mends neither is made again and kept (on release_01's route
    # check_ss undid all five FF swaps of a -0.2 ps SS hold that none of
    # them had caused, and the FF miss of -2.8 ps came back).
    set kept_again {}
    foreach entry [lreverse $made] {
        if {[worst max] >= $setup_floor && [hold_tns] >= $ss_hold_tns - 0.05} {
            break
        }
        lassign $entry inst_name old_master new_master
        set inst [$block findInst $inst_name]
        set setup_before [worst max]
        set tns_before   [hold_tns]
        swap $inst [[ord::get_db] findMaster $old_master]
        if {[worst max] > $setup_before + 0.05 || [hold_tns] > $tns_before + 0.05} {
            lappend undone [format "  undone %-54s %s -> %s  (setup %.1f ps, hold TNS %.1f ps)" $inst_name \
                $new_master $old_master [worst max] [hold_tns]]
        } else {
            swap $inst [[ord::get_db] findMaster $new_master]
            lappend kept_again [format "  kept   %-54s %s  (undoing it mended neither SS setup nor hold)" $inst_name $new_master]
        }
    }
    lappend lines [summary "after [llength $undone] undone of [llength $made]"] {*}$kept_again
    if {[worst max] < $setup_floor} {
        lappend lines [format "SS setup %.1f ps stays under the floor of %.1f ps" [worst max] $setup_floor]
    }
}

# ============================================================================
# Outputs
# ============================================================================

if {$step eq "repair_ss"} {
    set handle [open $limits_file w]
    puts $handle [list $setup_floor [hold_tns]]
    close $handle
}
if {$step in {repair_ff repair_tt}} {
    set handle [open $build/eco_swaps_[string tolower $corner].txt w]
    foreach entry $swapped {
        puts $handle $entry
    }
    close $handle
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_${step}_electrical.txt
lappend lines "swaps kept: [llength $swaps]" {*}$swaps {*}$undone "endpoints and swaps tried and undone:" {*}[lrange $tries 0 39]
puts [join $lines \n]

write_db $output

write_record $lines
