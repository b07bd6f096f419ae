# ----------------------------------------------------------------------------
# views.tcl : abstract LEF, netlist and SPEF for the chip top
# ----------------------------------------------------------------------------

source flow/setup.tcl

set views $build/views
file mkdir $views

read_db $build/6_final.odb
set block [ord::get_db_block]

# ============================================================================
# Pin layers
# ============================================================================

# The abstract carries every pin to the chip top as it stands, so a signal
# pin above M7 or a supply pin below M8 stops the views here.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set pin_layers    [dict create]
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ni $supply_layers || !$supply && $layer ni $signal_layers} {
                error "pin [$bterm getName] ([$bterm getSigType]) is on $layer"
            }
            dict incr pin_layers "[expr {$supply ? "supply" : "signal"}] $layer"
        }
    }
}
dict for {key count} $pin_layers {
    puts [format "pin shapes %-6s %-3s %5d" {*}$key $count]
}

# ============================================================================
# Abstract LEF
# ============================================================================

# Every layer that the block uses is obstructed over the whole outline.
# The block fills M1 to M7 with its own routing and M8 and M9 with its
# mesh, so the chip top has nothing to gain from a detailed obstruction.
write_abstract_lef -bloat_occupied_layers $views/mtr.lef

# ============================================================================
# Netlist
# ============================================================================

# Taps, decaps, fillers and end caps have no function and no Liberty view,
# so they are left out of the netlist. The macros and tie cells stay.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match ENDCAP* [$master getType]] ||
            [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH}} {
            lappend physical_only [$master getName]
        }
    }
}

set left_out [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical_only} {
        dict incr left_out $name
    }
}
dict for {name count} $left_out {
    puts [format "left out of the netlist %-32s %7d" $name $count]
}

write_verilog -remove_cells $physical_only $views/mtr.v

# ============================================================================
# Parasitics
# ============================================================================

source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# A database without detailed wires (MTR_PARASITICS=global_route) gets its
# SPEF from the global routes instead of extraction.
set parasitics [expr {[info exists ::env(MTR_PARASITICS)] ? $::env(MTR_PARASITICS) : "extract"}]
file delete $views/mtr.spef

switch $parasitics {
    extract {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/mtr.spef
    }
    global_route {
        estimate_parasitics -global_routing -spef_file $views/mtr.spef
    }
    default {
        error "MTR_PARASITICS is $parasitics, not extract or global_route"
    }
}

# Extraction of a database without wires ends with a warning and no file,
# so the nets in the SPEF are counted here.
if {![file exists $views/mtr.spef]} {
    error "no SPEF written from $build/6_final.odb"
}
set spef       [open $views/mtr.spef]
set spef_nets  0
while {[gets $spef line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr spef_nets
    }
}
close $spef

set signal_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr signal_nets
    }
}
puts "SPEF ($parasitics): $spef_nets nets of $signal_nets signal nets with two or more pins"
if {$spef_nets == 0} {
    error "the SPEF from $build/6_final.odb holds no nets"
}
