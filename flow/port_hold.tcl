# ----------------------------------------------------------------------------
# port_hold.tcl : hold margin for paths from input ports (global route stage)
# ----------------------------------------------------------------------------

# A path from an input port launches at the port's own input delay, so
# it gains nothing when the capture clock moves, and it ends at a
# register near the port. At FF the hold slack of scan_in[14] to the
# first register of its chain fell from the 10 ps that repair_timing
# left at this stage to -5.2 ps (signoff_03), -2.5 ps (signoff_05) and
# -1.6 ps (route_09) once routed and extracted, a loss of 11.6 to 15 ps.
# Each register pin whose worst hold path from an input port is under
# port_hold_target here gets buffers just before it, one at a time,
# until its own worst hold slack (from any start point) reaches the
# target, while its setup slack stays over port_setup_floor, up to
# port_hold_buffers buffers. Each buffer is placed at the driver of the
# pin's net and legalized by the stage's next detailed_placement. The new
# nets have no parasitics until the stage estimates them again, so the
# slack read in the loop leaves out their wire. A pin left short is
# written to the stage's record and left to sign-off.
#
# Sourced by flow/global_route.tcl after hold repair. Sets port_hold_lines.

set port_hold_target  25.0
set port_setup_floor  20.0
set port_hold_buffers 4
set port_hold_master  BUFx2_ASAP7_75t_L

set port_hold_lines {}
set port_hold_block [ord::get_db_block]
set port_hold_db_master [[ord::get_db] findMaster $port_hold_master]
if {$port_hold_db_master eq "NULL"} {
    error "port_hold.tcl: no master $port_hold_master"
}

# Register pins under the target from an input port, with that slack.
# -unique_paths_to_endpoint is left out: with all input ports as start
# points it returned 10 of the 97 pins under 25 ps on cts_08's database,
# and none of the scan-in pins.
# The database's findITerm splits a name at its first '/', and register
# names hold '/', so each pin is found from its instance.
proc port_hold_iterm {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
        error "port_hold.tcl: no database pin for [get_full_name $pin]"
    }
    return $iterm
}

set port_hold_outputs [dict create]
foreach port [all_outputs] {
    dict set port_hold_outputs [get_full_name $port] 1
}
set port_hold_ends [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $port_hold_target] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $port_hold_outputs $name]} {
        # an output port: nothing to buffer inside the block
        continue
    }
    set slack [get_property $path_end slack]
    if {![dict exists $port_hold_ends $name] || $slack < [dict get $port_hold_ends $name]} {
        dict set port_hold_ends $name $slack
    }
}
lappend port_hold_lines [format "register pins under %.0f ps of hold from an input port: %d" \
    $port_hold_target [dict size $port_hold_ends]]

set port_hold_inserted 0
set port_hold_short    0
set port_hold_state [dict create]
foreach name [dict keys $port_hold_ends] {
    set pin [get_pins $name]
    dict set port_hold_state $name [list [get_property $pin slack_min] 0 ""]
}

# One buffer a pin a round, with the placement estimate made again before
# each round, so that each new net's wire is counted.
for {set round 1} {$round <= $port_hold_buffers + 1} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach name [lsort [dict keys $port_hold_state]] {
        lassign [dict get $port_hold_state $name] start count note
        if {$note ne ""} {
            continue
        }
        set pin [get_pins $name]
        if {[get_property $pin slack_min] >= $port_hold_target} {
            continue
        }
        if {$count == $port_hold_buffers} {
            dict set port_hold_state $name [list $start $count ", short at the buffer limit"]
            continue
        }
        if {[get_property $pin slack_max] < $port_setup_floor} {
            dict set port_hold_state $name [list $start $count \
                [format ", short at the setup floor (%.1f ps)" [get_property $pin slack_max]]]
            continue
        }
        set iterm  [port_hold_iterm $pin]
        set source [$iterm getNet]
        # The buffer goes next to the net's driver, so that it drives the
        # net's wire to the pin: a buffer at the pin of a long net
        # (scan_in[14] on cts_08: 21 fF and 103 ps of slew at SI) would
        # only sharpen the slew there.
        set driver [$source getFirstOutput]
        if {$driver ne "NULL"} {
            set box [[$driver getInst] getBBox]
        } else {
            set box [$iterm getBBox]
        }
        set buffer [odb::dbInst_create $port_hold_block $port_hold_db_master port_hold_$port_hold_inserted]
        set net    [odb::dbNet_create $port_hold_block port_hold_net_$port_hold_inserted]
        $iterm disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        dict set port_hold_state $name [list $start [expr {$count + 1}] ""]
        incr port_hold_inserted
        incr added
    }
    if {$added == 0} {
        break
    }
}

foreach name [lsort [dict keys $port_hold_state]] {
    lassign [dict get $port_hold_state $name] start count note
    set pin [get_pins $name]
    if {$note eq "" && [get_property $pin slack_min] < $port_hold_target} {
        set note ", short"
    }
    if {$note ne ""} {
        incr port_hold_short
    }
    lappend port_hold_lines [format "  %s: from a port %.1f ps, worst %.1f ps, %d buffers, then hold %.1f ps, setup %.1f ps%s" \
        $name [dict get $port_hold_ends $name] $start $count \
        [get_property $pin slack_min] [get_property $pin slack_max] $note]
}
lappend port_hold_lines "port hold buffers inserted: $port_hold_inserted, pins left short: $port_hold_short"
