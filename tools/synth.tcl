# Synthesis of feldspar_dpd

# Take the output folder, the SDC and the RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# Pin the thread count so that runs repeat exactly
set_thread_count 4

# Read the slow corner, LVT first for its time unit, SRAM views last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  read_liberty $lib_dir/$sram.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar cells
# Flops and clock gates stay LVT for hold and leakage. DFFHQx4 has no scan
# twin, scan flops come from the layout's swap, and the smallest drives stay
# out as the platform has them. The full adder is barred because a chain of
# them, about 110 ps a stage at SS, made the convolver's worst path 53 ps
# short after placement.
set_dont_use {
  asap7sc7p5t_SEQ_RVT_SS_nldm_220123/*
  asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/*
  DFFHQx4_ASAP7_75t_L SDF* DHL* DLL* DFFASR*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  FAx1_ASAP7_75t_*
}

# Keep registers as written, with their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top feldspar_dpd $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Map for the SDC's clocks, aiming at 95% of the period
# The margin is kept for the clock tree, routing and the late kit update,
# which needs 30 ps of setup slack at SS after closure. It costs about 1.4%
# of standard-cell area.
set_layout_estimate -figures {aim 0.95}
synthesize -effort high -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/feldspar_dpd.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
