# Synthesis of lambarene_ecp

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# Read the slow corner, LVT first
set_thread_count $::env(NUM_CORES)
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
foreach macro $::env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells
# Flops, latches and clock gates stay LVT. DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin,
# so barring them lets every flop become an SDFH or SDFL after the floorplan. The scan flops
# themselves are barred so that no function uses their multiplexer.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}
set_dont_use {*DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
set_dont_use {SDF*_ASAP7_75t_L}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Weigh SLVT leakage
# Each SLVT cell counts as larger so that synthesis takes it only on paths that need it.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Read the design
set include_options {}
foreach folder $::env(SYNTH_INCLUDES) {
  lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}[split [string trim [read [open $::env(SYNTH_FILE_LIST)]]] "\n"]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, also one whose enable is always on
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  set library_cell [get_property $cell liberty_cell]
  if {[llength $library_cell] && [string match ICG* [get_name $library_cell]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

# Build
synthesize -stages $out/stages

# Write results
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/checks.txt
report_estimate -path_count 4 > $out/estimate.txt
