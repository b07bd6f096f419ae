# ----------------------------------------------------------------------------
# timing_model.tcl : Liberty model of the block at one corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set build    [expr {[info exists ::env(MTR_BUILD)] ? $::env(MTR_BUILD) : "build/flow"}]
set views    $build/views

set corner [expr {[info exists ::env(MTR_CORNER)] ? $::env(MTR_CORNER) : ""}]
if {$corner ni {SS FF}} {
    error "MTR_CORNER is '$corner', not SS or FF"
}
set suffix [string tolower $corner]

# ============================================================================
# Liberty
# ============================================================================

# Only one corner is loaded per session. With SS and FF loaded as two
# scenes, the model written for the FF scene carried the SS operating
# conditions, pin capacitances and clock to output delays.
source $platform/liberty_suppressions.tcl
source flow/scenes.tcl

foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# ============================================================================
# Design and parasitics
# ============================================================================

read_db $build/6_final.odb
read_spef $views/mtr.spef

# ============================================================================
# Constraints
# ============================================================================

# The model is written from a copy of the functional SDC without its
# set_driving_cell lines. write_timing_model counts the delay of the clock
# port's driving cell into the clock insertion and so into every arc, while
# the chip top drives the clock pins from its own tree.
set model_sdc $build/timing_model/mtr_func_$suffix.sdc
file mkdir [file dirname $model_sdc]

set source  [open constraints/mtr_func.sdc]
set copy    [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
puts "set_driving_cell lines dropped from the model's SDC: $dropped"

# Stop on any query that matched nothing, as the flow does.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $model_sdc} message]
set sdc_log [utl::teeStringEnd]
if {$failed} {
    error "reading $model_sdc: $message"
}
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*not found.*$} $sdc_log]
if {[llength $unmatched]} {
    error "$model_sdc has [llength $unmatched] queries that match nothing:\n[join $unmatched \n]"
}

# ============================================================================
# Model
# ============================================================================

write_timing_model -library_name mtr_$suffix -cell_name mtr $views/mtr_$suffix.lib
