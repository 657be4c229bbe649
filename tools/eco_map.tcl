# Patch mapping onto spare masters

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}

# Bar every cell but the spare masters
set_dont_use [get_lib_cells *]
unset_dont_use $::env(ECO_SPARE_MASTERS)
set_layout_estimate -no_port_buffers

# Build for area, without a clock
read_rtl -top $::env(ECO_PATCH_TOP) $::env(ECO_PATCH_RTL)
synthesize -goal area -effort high

write_netlist -noattr $::env(ECO_PATCH_NETLIST)
report_cell_usage
