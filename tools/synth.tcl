# the release, or the level that DESIGN names
set top [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "torun_iq"}]
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three threshold flavours
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz \
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# macros last, the first library sets the units
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $::env(SENSOR_LIB)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $::env(SENSOR_LEF)

# scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

read_rtl -top $top -parameter ENTRIES=$::env(ENTRIES) -blackbox droop_sensor \
  -blackbox fakeregfile_32x46 -unit_per_file $::env(SYNTH_RTL)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, also one whose enable is tied high
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt
report_self_check > $out/self_check.rpt
