// Lane settings of release 1.0 against the working set
module lane_settings_proof (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          pix_tvalid,
  input  logic [47:0]   pix_tdata,
  input  logic          pix_tuser,
  input  logic          pix_tlast,
  input  logic          clear_done,
  input  logic          commit_req,
  input  logic [7:0]    shadow_tau,
  input  logic [3:0]    shadow_k,
  input  logic [7:0]    shadow_frames,
  input  logic          shadow_learn,
  input  logic [1023:0] shadow_gains,
  output logic          beat_read,
  output logic [7:0]    read_tau,
  output logic [1023:0] read_gains,
  output logic          stale_read,
  output logic          settings_open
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

  // Lane copies as release 1.0 loads them
  // Every lane of release 1.0 loads its gains and tau from the working set
  // at each edge with stage_start[2] set, and this copy loads all of them
  // at the same edges.
  logic [1023:0] copy_gains;
  logic [7:0]    copy_tau;

  always_ff @(posedge clk) begin
    if (stage_start[2]) begin
      copy_gains <= work_gains;
      copy_tau <= work_tau;
    end
  end

  // Flag a beat that leaves stage 2 while the copy and the working set differ
  // Release 1.1 reads the working set at that edge, release 1.0 its copy one
  // edge later. A frame's first beat is left out, because its copy loads at
  // that same edge.
  assign beat_read = stage_valid[2] && !stage_start[2];
  assign read_tau = work_tau;
  assign read_gains = work_gains;
  assign stale_read = beat_read && (copy_gains != work_gains || copy_tau != work_tau);

  // Flag a state from which a stale read could follow
  // The copy may differ from the working set only while stage 2 takes a
  // frame's first beat, or while stage 2 is empty and either a frame start
  // waits at the pixel input or no frame is under way there. This holds
  // from edge to edge by itself, so the proof needs nothing else.
  logic copy_current;
  logic settings_safe;

  assign copy_current = copy_gains == work_gains && copy_tau == work_tau;
  assign settings_safe = copy_current || stage_start[2]
                         || (!stage_valid[2] && (frame_start || (!u_pixel_input.processed && !beat_valid)));
  assign settings_open = !settings_safe;

endmodule
