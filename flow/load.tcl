set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES AND VIEWS
set macros {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Slow corner only. SLVT is read for repair, which the Vt mix report watches.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Flops stay RVT, and the scan flops come only from the swap. Repair may size the swapped SDFH
# flops, whose x1 drives a multiplier row too slowly.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL DHL* DLL*}

proc read_constraints {} {
    read_sdc $::flow_dir/constraints/olkhon_pre.sdc
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
