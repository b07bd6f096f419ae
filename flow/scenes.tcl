# ----------------------------------------------------------------------------
# scenes.tcl : slow and fast scenes for repair after the tree
# ----------------------------------------------------------------------------

# Liberty of one corner, LVT ahead of SLVT, with the typical-only SRAM views
proc corner_libs {corner} {
    set path $::platform/lib/NLDM
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs $path/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $path/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $path/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $path/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend libs $path/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $path/fakeram7_64x256.lib $path/fakeram_256x64.lib
    return $libs
}

# Slow and fast scenes side by side, for repair after the clock tree
proc load_scenes {} {
    foreach lib [lrange [corner_libs FF] 0 end-2] {
        read_liberty $lib
    }
    define_scene ss -mode default -liberty [corner_libs SS]
    define_scene ff -mode default -liberty [corner_libs FF]
}

# Setup and hold in both scenes
proc report_slack {stage} {
    set lines {}
    foreach corner {ss ff} {
        foreach check {max min} name {setup hold} {
            set wns [sta::worst_slack_scene [sta::find_scene $corner] $check]
            set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $check]
            lappend lines [format "%-6s %-2s  WNS %8.1f ps  TNS %10.1f ps" $name $corner \
                [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
        }
    }
    set lines [linsert $lines 0 "slack $stage"]
    puts [join $lines \n]
    return $lines
}
