# ============================================================================
# corners.tcl : library lists by corner and the slow and fast scenes
# ============================================================================

proc corner_libraries {corner} {
    set files {}
    foreach flavour $::cell_flavours {
        set vt ${flavour}VT
        lappend files $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $::lib_dir/asap7sc7p5t_${::driver_library}_${corner}_nldm_220122.lib.gz

    # The SRAMs have one typical view, which serves every corner.
    foreach sram $::sram_masters {
        lappend files $::lib_dir/$sram.lib
    }
    return $files
}

# The session has read the slow libraries already. The fast ones join them,
# and each scene takes its own set, so that setup and hold are repaired at
# both corners in one pass.
proc define_slow_fast_scenes {} {
    set slow [corner_libraries SS]
    set fast [corner_libraries FF]
    foreach file $fast {
        if {$file ni $slow} { read_liberty $file }
    }
    define_scene slow -liberty $slow
    define_scene fast -liberty $fast
}
