set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, RVT and LVT; SLVT is left to repair in layout. The first file sets ps and fF.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# CELLS
# Flops map to RVT DFFHQN, which the scan swap replaces by SDFH after the floorplan. DFFHQx4 has
# no scan twin. Clock gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_L DHL*_L DLL*_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Registers keep their names and polarity so that sign-off and equivalence pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
set wrappers {olkhon_channel_ram olkhon_gram_ram olkhon_power_regfile olkhon_weight_ram}
set_keep_hierarchy -all -across
set_keep_hierarchy -ports [concat $wrappers olkhon_reset_sync]
link_design

# Instances of the SRAM wrappers and reset synchronizers, for the floorplan and the scan swap.
# Kept whole, so that identical wrappers do not merge.
set map [open $out/1_synth.modules w]
foreach module [concat $wrappers olkhon_reset_sync] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $module"] {
        puts $map "$module [string map {/ .} [get_full_name $cell]]"
    }
}
close $map
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/synth_stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist -flat -paths $out/1_synth.v
