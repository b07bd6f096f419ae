# ----------------------------------------------------------------------------
# route.tcl : detailed routing and antenna repair
# ----------------------------------------------------------------------------

source flow/setup.tcl

set reports $build/reports
file mkdir $reports

read_db $build/5_grt.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints $func_sdc

if {![grt::have_routes]} {
    error "5_grt.odb holds no global routes"
}

# ============================================================================
# Detailed route
# ============================================================================

# Signals stay on M2 to M7. M1 carries the rails and the cells' own pins,
# and M8 and M9 the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# The router stops after iteration 25 (-droute_end_iter counts from 0, so
# 1 runs two iterations, as seen in route_03), since a block that is not
# clean by then is not converging and the later iterations only add run
# time. The Makefile's ROUTE_ITERATIONS sets a lower cap for a trial.
set iterations 25
if {[info exists ::env(MTR_ROUTE_ITERATIONS)]} {
    set iterations $::env(MTR_ROUTE_ITERATIONS)
}
if {![string is integer -strict $iterations] || $iterations < 1} {
    error "MTR_ROUTE_ITERATIONS is '$iterations', not an iteration number"
}
puts "detailed route: stops after iteration $iterations, counted from 0"
set route_args [list \
    -droute_end_iter $iterations \
    -output_drc $reports/5_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1]

detailed_route {*}$route_args
write_db $build/5_route_wires.odb

# ============================================================================
# Antennas
# ============================================================================

# Each round of repair adds diodes next to the failing gates and routes
# the touched nets again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $reports/5_route_antennas.txt

if {![design_is_routed]} {
    error "nets are left unrouted"
}

write_db $build/5_route.odb

# ============================================================================
# Record
# ============================================================================

set drc_count 0
if {[file exists $reports/5_route_drc.rpt]} {
    set report [open $reports/5_route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr drc_count
        }
    }
    close $report
} else {
    error "detailed_route wrote no DRC report"
}

set record [open $build/runs.txt a]
puts $record "detailed route [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
puts $record "  router violations left $drc_count, antenna rounds $rounds"
puts $record ""
close $record
