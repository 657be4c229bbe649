// Correction lanes of release 1.0 with the settings they read
module correction_lanes_proof (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             pix_tvalid,
  input  logic [47:0]      pix_tdata,
  input  logic             pix_tuser,
  input  logic             pix_tlast,
  input  logic             clear_done,
  input  logic             commit_req,
  input  logic [7:0]       shadow_tau,
  input  logic [3:0]       shadow_k,
  input  logic [7:0]       shadow_frames,
  input  logic             shadow_learn,
  input  logic [1023:0]    shadow_gains,
  input  logic [3:0][47:0] statistics,
  output logic [3:0][12:0] residual,
  output logic [3:0]       candidate,
  output logic [3:0][25:0] staged_pixel,
  output logic [3:0][25:0] window_pixel,
  output logic [3:0][15:0] stage_3_settings,
  output logic             settings_open
);

  // Pixel input
  logic        frame_accept;
  logic        beat_valid;
  logic [47:0] beat_codes;
  logic [7:0]  beat_row;
  logic [4:0]  beat_index;
  logic        frame_start;
  logic        frame_end;
  logic        frame_abort;

  pixel_input u_pixel_input (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tvalid(pix_tvalid),
    .pix_tdata(pix_tdata),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .frame_accept(frame_accept),
    .beat_valid(beat_valid),
    .beat_codes(beat_codes),
    .beat_row(beat_row),
    .beat_index(beat_index),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_abort(frame_abort),
    .stray_beat()
  );

  // Working set
  logic          work_learn;
  logic [3:0]    work_k;
  logic [7:0]    work_tau;
  logic [1023:0] work_gains;
  logic          work_dump;
  logic [10:0]   work_dump_from;
  logic [10:0]   abort_resume;

  core_config u_core_config (
    .clk(clk),
    .rst_n(rst_n),
    .clear_done(clear_done),
    .commit_req(commit_req),
    .commit_ack(),
    .core_ready(),
    .configured(),
    .shadow_tau(shadow_tau),
    .shadow_k(shadow_k),
    .shadow_frames(shadow_frames),
    .shadow_learn(shadow_learn),
    .shadow_gains(shadow_gains),
    .frame_accept(frame_accept),
    .frame_start(frame_start),
    .frame_abort(frame_abort),
    .beat_valid(beat_valid),
    .beat_row(beat_row),
    .beat_index(beat_index),
    .work_tau(work_tau),
    .work_k(work_k),
    .work_learn(work_learn),
    .work_gains(work_gains),
    .work_dump(work_dump),
    .work_dump_from(work_dump_from),
    .abort_resume(abort_resume),
    .work_frame()
  );

  // Beat records
  logic [16:2]      stage_valid;
  logic [16:2][4:0] stage_index;
  logic [7:2]       stage_start;

  stage_control u_stage_control (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_row(beat_row),
    .beat_index(beat_index),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_abort(frame_abort),
    .work_learn(work_learn),
    .work_dump(work_dump),
    .work_dump_from(work_dump_from),
    .abort_resume(abort_resume),
    .work_k(work_k),
    .stage_valid(stage_valid),
    .stage_row(),
    .stage_index(stage_index),
    .stage_slot(),
    .stage_start(stage_start),
    .stage_end(),
    .stage_abort(),
    .stage_learn(),
    .stage_dump(),
    .stage_dump_word(),
    .stage_k(),
    .stage_abort_learn(),
    .stage_abort_dump(),
    .stage_abort_resume()
  );

  // Lanes, connected as in the top of release 1.0
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [255:0] column_gains;

    for (genvar b = 0; b < 32; b++) begin : g_gain
      assign column_gains[8*b +: 8] = work_gains[8*(4*b + i) +: 8];
    end

    correction_lane u_correction_lane (
      .clk(clk),
      .test_enable(test_enable),
      .stage_valid({stage_valid[8:2], beat_valid}),
      .load_settings(stage_start[2]),
      .gain_index(stage_index[3]),
      .upper_half(stage_index[3][0]),
      .code(beat_codes[12*i +: 12]),
      .column_gains(column_gains),
      .work_tau(work_tau),
      .statistics(statistics[i]),
      .residual(residual[i]),
      .candidate(candidate[i]),
      .staged_pixel(staged_pixel[i]),
      .window_pixel(window_pixel[i])
    );
  end

  // Settings of the beat in stage 3, as this release will read them
  // These outputs and the flag below carry the relation between the two
  // releases. The flag is the invariant that the lane settings proof states:
  // a lane copy may differ from its slice of the working set only while
  // stage 2 takes a frame's first beat, or while stage 2 is empty and a frame
  // start waits at the pixel input or no frame is under way there.
  logic [3:0] copy_current;

  for (genvar i = 0; i < 4; i++) begin : g_settings
    assign stage_3_settings[i] = stage_valid[3]
                                 ? {g_lane[i].u_correction_lane.gains[stage_index[3]], g_lane[i].u_correction_lane.tau}
                                 : '0;
    assign copy_current[i] = g_lane[i].u_correction_lane.gains == g_lane[i].column_gains
                             && g_lane[i].u_correction_lane.tau == work_tau;
  end

  assign settings_open = !(copy_current == 4'hf || stage_start[2]
                           || (!stage_valid[2] && (frame_start || (!u_pixel_input.processed && !beat_valid))));

endmodule
