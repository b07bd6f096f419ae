# ----------------------------------------------------------------------------
# route_memory_trial.tcl : first router iteration of one memory candidate
# ----------------------------------------------------------------------------

# Run it through scripts/route_memory_trial.sh, which times it, samples its
# memory and refuses to start on a machine that cannot hold the stock peak.

source flow/setup.tcl

set candidate $::env(MTR_TRIAL_CANDIDATE)
set out       $::env(MTR_TRIAL_OUT)
file mkdir $out

read_db $::env(MTR_TRIAL_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints $func_sdc

if {![grt::have_routes]} {
    error "$::env(MTR_TRIAL_ODB) holds no global routes"
}

set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Candidate
# ============================================================================

# Worker size in gcells of the router's first iteration. The stock router
# uses 7 and offers no option for it, so the other sizes run the iteration
# through the single-step interface with the stock arguments otherwise.
switch -- $candidate {
    stock     { set size 7 }
    jemalloc  { set size 7 }
    rail_vias { set size 7 }
    rail_pitch { set size 7 }
    size7     { set size 7 }
    size5     { set size 5 }
    size4     { set size 4 }
    size3     { set size 3 }
    default   { error "unknown candidate '$candidate'" }
}
puts "trial candidate $candidate, worker size $size gcells"

# The stock router turns its first three iterations from rip-up of all nets
# into incremental routing when a net already has wires or fixed wires. The
# single-step path must do the same to be comparable.
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [$net getWireType] eq "FIXED"} {
        incr wired
    }
}
set ripup_mode [expr {$wired > 0 ? 3 : 1}]
puts "trial nets with wires or fixed wires $wired, rip-up mode $ripup_mode"

# Diagnostic only, never written back: the M1 to M2 rail vias are about half
# of the fixed shapes that every worker's DRC engine copies from its region
# (5.78 million V1 cuts against 10.9 million shapes in all, route log of
# release_02), so removing them here measures that share of the peak.
if {$candidate eq "rail_vias"} {
    set tech [ord::get_db_tech]
    set cut_layer [$tech findLayer V1]
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set on_v1 0
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $cut_layer} {
                        set on_v1 1
                    }
                }
                if {$on_v1} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    puts "trial removed $removed rail vias on V1"
}

# The grid rebuilt with the M1 to M2 rail vias at a cut pitch of
# MTR_TRIAL_V1_PITCH um (0.54 by default) instead of the densest array that
# pdngen puts along the whole overlap of the two followpin rails. Every other
# connection and stripe comes from flow/pdn_grid.tcl unchanged, so the V1
# shape count of the router's log is the only figure that should move. The
# rebuilt grid stays in this session and is never written back.
if {$candidate eq "rail_pitch"} {
    set v1_pitch [expr {[info exists ::env(MTR_TRIAL_V1_PITCH)] ? $::env(MTR_TRIAL_V1_PITCH) : 0.54}]
    set grid_file [open flow/pdn_grid.tcl]
    set grid_text [read $grid_file]
    close $grid_file
    set stock_line "add_pdn_connect -grid core -layers {M1 M2}\n"
    if {[string first $stock_line $grid_text] < 0} {
        error "flow/pdn_grid.tcl has no line '[string trim $stock_line]' to change"
    }
    set grid_text [string map [list $stock_line \
        "add_pdn_connect -grid core -layers {M1 M2} -cut_pitch $v1_pitch\n"] $grid_text]
    # pdngen -ripup stops with ORD-2008 (unknown master term type) on this
    # database, so the grid's special wires are removed by odb.
    set removed_wires 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
            incr removed_wires
        }
    }
    puts "trial removed $removed_wires special wires"
    eval $grid_text
    pdngen
    puts "trial grid rebuilt with M1 to M2 cut pitch $v1_pitch um"
}

set end_iter [expr {[info exists ::env(MTR_TRIAL_END_ITER)] ? $::env(MTR_TRIAL_END_ITER) : 0}]
if {![string is integer -strict $end_iter] || $end_iter < 0 || $end_iter > 2} {
    error "MTR_TRIAL_END_ITER is '$end_iter', not 0, 1 or 2"
}

if {[info exists ::env(MTR_TRIAL_DRY)]} {
    puts "trial stops before the router"
    exit
}

# ============================================================================
# Iterations 0 to MTR_TRIAL_END_ITER
# ============================================================================

# Stock arguments of iteration 0: offset 0, three maze passes, shape cost 8
# for route and fixed shapes, no marker cost, decay 0.95, guides followed.
set drc_report $out/route_${candidate}_drc.rpt
if {$candidate in {stock jemalloc rail_vias rail_pitch}} {
    detailed_route -droute_end_iter $end_iter -output_drc $drc_report -verbose 1
} else {
    if {$end_iter != 0} {
        error "candidate $candidate runs iteration 0 only"
    }
    detailed_route -single_step_dr -output_drc $drc_report -verbose 1
    drt::step_dr $size 0 3 8 0 8 0.95 $ripup_mode 1
}
puts "trial $candidate violations after iteration $end_iter: [detailed_route_num_drvs]"
