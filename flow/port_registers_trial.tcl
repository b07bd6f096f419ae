# ----------------------------------------------------------------------------
# port_registers_trial.tcl : flow/port_registers.tcl on a tree database alone
# ----------------------------------------------------------------------------

# Run ports_01: MTR_TREE_ODB=<build>/5_1_tree.odb MTR_BUILD=<scratch folder>
# openroad -exit -no_init -threads 4 flow/port_registers_trial.tcl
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
proc both_scenes {label} {
    foreach scene {ss ff} {
        lassign [delay_port_round core_clk $scene 1.0e9 BUFx2_ASAP7_75t_L 0] lines added
        puts "$label: [lindex $lines 0]"
    }
}
both_scenes before
set lines [delay_early_port_registers core_clk ss 20.0 BUFx2_ASAP7_75t_L 3 $func_sdc]
both_scenes after
# Arrival of each port register at ss, sorted
lassign [clock_measure core_clk] by_instance latencies means
set regs [port_register_pins $by_instance]
set rows {}
dict for {inst pin} $regs {
    lappend rows [list [sta::time_sta_ui [dict get $latencies $pin ss]] [sta::time_sta_ui [dict get $latencies $pin ff]] $inst]
}
foreach row [lsort -real -index 0 $rows] { puts [format "port register %7.1f %7.1f  %s" {*}$row] }
puts "mean ss [sta::time_sta_ui [dict get $means ss]] ff [sta::time_sta_ui [dict get $means ff]]"
report_slack "trial"
