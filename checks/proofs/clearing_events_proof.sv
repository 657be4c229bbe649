// Event packer inputs against the bank clearing after reset
module clearing_events_proof (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    pix_tvalid,
  input  logic [47:0]             pix_tdata,
  input  logic                    pix_tuser,
  input  logic                    pix_tlast,
  input  logic                    commit_req,
  input  logic [7:0]              shadow_tau,
  input  logic [3:0]              shadow_k,
  input  logic [7:0]              shadow_frames,
  input  logic                    shadow_learn,
  input  logic [1023:0]           shadow_gains,
  input  logic [7:0][255:0]       bank_read_data,
  input  logic                    overlap_select,
  input  logic [191:0]            overlap_statistics,
  input  logic [2:0][5:0][13:0]   window,
  input  logic [2:0][1:0][13:0]   column_zero_window,
  input  logic [2:0][13:0]        west_column,
  input  logic [2:0][13:0]        east_column,
  output logic [3:0]              event_request,
  output logic                    cleared,
  output logic                    early_event,
  output logic                    pipeline_open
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
  logic        stray_beat;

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
    .stray_beat(stray_beat)
  );

  // Working set
  logic          core_ready;
  logic          clear_done;
  logic          work_learn;
  logic [3:0]    work_k;
  logic          work_dump;
  logic [10:0]   work_dump_from;
  logic [10:0]   abort_resume;

  core_config u_core_config (
    .clk(clk),
    .rst_n(rst_n),
    .clear_done(clear_done),
    .commit_req(commit_req),
    .commit_ack(),
    .core_ready(core_ready),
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
    .work_tau(),
    .work_k(work_k),
    .work_learn(work_learn),
    .work_gains(),
    .work_dump(work_dump),
    .work_dump_from(work_dump_from),
    .abort_resume(abort_resume),
    .work_frame()
  );

  // Beat records
  logic [16:2]       stage_valid;
  logic [16:2][7:0]  stage_row;
  logic [16:2][4:0]  stage_index;
  logic [12:2]       stage_end;
  logic [16:2]       stage_abort;
  logic [12:3]       stage_learn;
  logic [12:3]       stage_dump;
  logic [11:2]       stage_abort_learn;
  logic [11:2]       stage_abort_dump;
  logic [11:2][10:0] stage_abort_resume;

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
    .stage_row(stage_row),
    .stage_index(stage_index),
    .stage_slot(),
    .stage_start(),
    .stage_end(stage_end),
    .stage_abort(stage_abort),
    .stage_learn(stage_learn),
    .stage_dump(stage_dump),
    .stage_dump_word(),
    .stage_k(),
    .stage_abort_learn(stage_abort_learn),
    .stage_abort_dump(stage_abort_dump),
    .stage_abort_resume(stage_abort_resume)
  );

  // Banks and their clearing
  bank_scheduler u_bank_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .beat_valid(beat_valid),
    .beat_row(beat_row),
    .beat_index(beat_index),
    .record_valid(stage_valid[7]),
    .record_row(stage_row[7]),
    .record_index(stage_index[7]),
    .bank_read_data(bank_read_data),
    .bank_enable(),
    .bank_write(),
    .bank_address(),
    .bank_write_data(),
    .write_load(1'b0),
    .write_bank('0),
    .write_address('0),
    .write_data('0),
    .overlap_select(overlap_select),
    .overlap_statistics(overlap_statistics),
    .correction_data(),
    .update_data(),
    .clear_done(clear_done)
  );

  // Events
  logic [2:0] event_valid;
  logic       trailer_valid;

  event_resolver u_event_resolver (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .window(window),
    .column_zero_window(column_zero_window),
    .west_column(west_column),
    .east_column(east_column),
    .window_valid(stage_valid[10]),
    .window_row(stage_row[10]),
    .window_index(stage_index[10]),
    .window_learn(stage_learn[10]),
    .decide_valid(stage_valid[11]),
    .decide_row(stage_row[11]),
    .decide_index(stage_index[11]),
    .decide_learn(stage_learn[11]),
    .decide_abort(stage_abort[11]),
    .decide_abort_learn(stage_abort_learn[11]),
    .decide_abort_dump(stage_abort_dump[11]),
    .decide_abort_resume(stage_abort_resume[11]),
    .emit_valid(stage_valid[12]),
    .emit_row(stage_row[12]),
    .emit_index(stage_index[12]),
    .emit_end(stage_end[12]),
    .emit_learn(stage_learn[12]),
    .emit_dump(stage_dump[12]),
    .update_valid(stage_valid[13]),
    .update_row(stage_row[13]),
    .update_index(stage_index[13]),
    .event_valid(event_valid),
    .event_word(),
    .trailer_valid(trailer_valid),
    .trailer_word(),
    .lane_decision(),
    .overlap_decision()
  );

  // Flag a packer input during the clearing
  assign event_request = {stray_beat, trailer_valid, event_valid};
  assign cleared = clear_done;
  assign early_event = event_request != '0 && !clear_done;

  // Flag a busy pipeline during the clearing
  // While the banks are cleared the core is not ready, so no frame is taken
  // and every valid and mark down to the event resolver stays low. This holds
  // from edge to edge by itself, and it keeps the packer's inputs low.
  logic pipeline_quiet;

  assign pipeline_quiet = !core_ready && !u_pixel_input.processed && !beat_valid && !frame_start && !frame_end
                          && !frame_abort && !stray_beat && stage_valid == '0 && stage_end == '0 && stage_abort == '0
                          && u_event_resolver.decided == '0 && event_valid == '0 && !trailer_valid;
  assign pipeline_open = !clear_done && !pipeline_quiet;

endmodule
