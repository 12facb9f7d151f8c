# KIT FILES
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_sram_lef $kit_dir/lef/fakeram_256x64.lef
set kit_sram_lib $kit_dir/lib/NLDM/fakeram_256x64.lib
set kit_rc_script $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules
set kit_tracks_script $kit_dir/openRoad/make_tracks.tcl

# LIBERTY BY CORNER
# RVT first: the first file sets the time unit (ps) and the capacitance unit (fF).
foreach corner {SS TT FF} {
    set kit_libs($corner) {}
    foreach vt {RVT LVT SLVT} {
        lappend kit_libs($corner) \
            $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
}

# CELLS KEPT OUT
# The kit's own list (smallest sizes, scan flops, clock gates), plus the flops
# that have no scan twin: DFFHQx4 (Q output), the negative-edge and
# asynchronous-reset flops. Latches are never inferred; the lockups and clock
# gates that the wrappers instantiate stay as written.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# PLACEMENT AND ROUTING
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tap_distance 25.0
set kit_fill_cells {
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
    DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
}
set kit_port_buffer BUFx4_ASAP7_75t_R
