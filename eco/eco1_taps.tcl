# Patch ports of ECO 1 on the base layout
# Each entry gives a port of the patch module and where it lies: a port of the block (behind its input
# buffer), the net at a pin of an instance, the input pin that it drives, or a pin of a new register.

set eco_ports {}

# APB inputs
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  lappend eco_ports "paddr\[$bit\]" [list port "paddr\[$bit\]"]
}
lappend eco_ports psel {port psel}
lappend eco_ports penable {port penable}
lappend eco_ports pwrite {port pwrite}
lappend eco_ports pstrb0 {port pstrb[0]}
lappend eco_ports pwdata0 {port pwdata[0]}

# Register outputs, each the complement of its register
lappend eco_ports pready_n {net {u_apb_regfile.pready$_DFF_P_} QN}
lappend eco_ports pslverr_n {net {u_apb_regfile.pslverr$_SDFF_PP0_} QN}
lappend eco_ports commit_req_n {net {u_apb_regfile.commit_req$_SDFFE_PP0P_} QN}
lappend eco_ports apb_reset {net {u_apb_reset_sync.rst_sync_n$_DFF_P_} QN}
lappend eco_ports shadow_reset {net {u_apb_regfile.u_shadow_reset.rst_delayed_n$_DFF_P_} QN}
lappend eco_ports core_reset {net {u_core_reset_sync.rst_sync_n$_SDFF_PP0_} QN}
lappend eco_ports frame_start_n {net {u_pixel_input.frame_start$_SDFF_PP0_} QN}
lappend eco_ports armed_at_start_n {net {u_core_config.armed_at_start$_SDFF_PP0_} QN}
lappend eco_ports commit_ack_n {net {u_core_config.commit_ack$_SDFFE_PP0P_} QN}
lappend eco_ports decide_valid_n {net {u_stage_control.stage_valid[11]$_SDFF_PP0_} QN}

# Row of the decide stage: bits 72 to 79 of the flattened stage_row are stage 11
foreach bit {1 2 3 4 5 6 7} {
  lappend eco_ports "decide_row_n\[$bit\]" [list net "u_stage_control.stage_row\[[expr {72 + $bit}]\]\$_DFF_P_" QN]
}

# Enable of the column 0 clock gate
lappend eco_ports zero_load {net u_event_resolver.u_zero_gate.u_icg ENA}

# Next states of the changed registers, as the base computes them, and their new next states
proc changed_register {name next patched} {
  global eco_ports
  lappend eco_ports $next [list net $name D]
  lappend eco_ports $patched [list drive $name D]
}

changed_register {u_apb_regfile.pslverr$_SDFF_PP0_} pslverr_next pslverr_d
changed_register {u_apb_regfile.prdata[0]$_DFFE_PP_} prdata0_next prdata0_d
foreach index {1 2 3 4 5} {
  changed_register "u_event_resolver.quiet\[$index\]\$_DFF_P_" "quiet_next\[$index\]" "quiet_d\[$index\]"
  changed_register "u_event_resolver.partial_quiet\[$index\]\$_DFF_P_" "partial_quiet_next\[$index\]" \
    "partial_quiet_d\[$index\]"
}
changed_register {u_event_resolver.zero_quiet$_SDFFE_PP0P_} zero_quiet_next zero_quiet_d
changed_register {u_event_resolver.zero_partial_quiet$_SDFFE_PP0P_} zero_partial_quiet_next zero_partial_quiet_d

# New registers on spare flops: the register's name, its clock, and its D and QN ports
set eco_registers {
  {u_apb_regfile.shadow_hold$_DFFE_PP_} pclk shadow_hold_d shadow_hold_n
  {u_core_config.work_hold$_SDFFE_PP0P_} clk work_hold_d work_hold_n
  {u_event_resolver.frame_hold$_SDFFE_PP0P_} clk frame_hold_d frame_hold_n
}
