# ----------------------------------------------------------------------------
# synth_arrays.tcl : map register arrays to flops before synthesis
# ----------------------------------------------------------------------------

# The register arrays of these three modules are mapped to flops word by word
# as soon as they are read, so every flop keeps its element's name and the
# sign-off RTL comparison pairs it by name. Synth's memory pass would merge
# neighbouring words into wide ones (step_target[7] became
# step_target[3][11:6]) and copy registered read addresses into unnamed flops.
# The seed queue's two counters are left to that pass, which saves about 880
# cells there and keeps their names.
set arrays {mtr_extender$* mtr_banks$* mtr_event_queue$*}

# Every module must still hold its arrays
foreach module $arrays {
  select -assert-any $module/m:*
}

# Tcl's own proc hides the Yosys command of that name
yosys proc {*}$arrays
memory_collect {*}$arrays
memory_map {*}$arrays
