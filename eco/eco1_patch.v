// Statistics hold on the base layout
module eco1_patch (
  // Register taps come from QN pins, so each one named _n, and each reset, carries the complement
  // of its register.
  input  wire [11:2] paddr,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire        pstrb0,
  input  wire        pwdata0,
  input  wire        pready_n,
  input  wire        pslverr_n,
  input  wire        commit_req_n,
  input  wire        apb_reset,
  input  wire        shadow_reset,
  input  wire        core_reset,
  input  wire        frame_start_n,
  input  wire        armed_at_start_n,
  input  wire        commit_ack_n,
  input  wire        decide_valid_n,
  input  wire [7:1]  decide_row_n,
  input  wire        zero_load,
  input  wire        shadow_hold_n,
  input  wire        work_hold_n,
  input  wire        frame_hold_n,
  input  wire        pslverr_next,
  input  wire        prdata0_next,
  input  wire [5:1]  quiet_next,
  input  wire [5:1]  partial_quiet_next,
  input  wire        zero_quiet_next,
  input  wire        zero_partial_quiet_next,
  output wire        pslverr_d,
  output wire        prdata0_d,
  output wire [5:1]  quiet_d,
  output wire [5:1]  partial_quiet_d,
  output wire        zero_quiet_d,
  output wire        zero_partial_quiet_d,
  output wire        shadow_hold_d,
  output wire        work_hold_d,
  output wire        frame_hold_d
);

  // Decode the hold register
  wire sel_hold = paddr == 10'd9;

  // Write and read it on the APB side
  wire byte0 = psel && penable && !pready_n && pwrite && pslverr_n && pstrb0;
  wire hold_error = sel_hold && !(pwrite && !commit_req_n);

  assign shadow_hold_d = !shadow_reset && (byte0 && sel_hold ? pwdata0 : !shadow_hold_n);
  assign pslverr_d = pslverr_next && !hold_error;
  assign prdata0_d = prdata0_next || (!apb_reset && !shadow_reset && psel && !pwrite && sel_hold && !shadow_hold_n);

  // Load the working copy at the commit and the frame's copy at its first decisions
  wire apply = !frame_start_n && !armed_at_start_n && commit_ack_n;
  wire frame_load = !decide_valid_n && decide_row_n == 7'h7f;

  assign work_hold_d = !core_reset && (apply ? !shadow_hold_n : !work_hold_n);
  assign frame_hold_d = !core_reset && (frame_load ? !work_hold_n : !frame_hold_n);

  // Clear the quiet decisions while the frame holds
  assign quiet_d = quiet_next & {5{frame_hold_n}};
  assign partial_quiet_d = partial_quiet_next & {5{frame_hold_n}};
  assign zero_quiet_d = zero_quiet_next && !(zero_load && !frame_hold_n);
  assign zero_partial_quiet_d = zero_partial_quiet_next && !(zero_load && !frame_hold_n);

endmodule
