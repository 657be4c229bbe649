// Bank write requests against the clearing after reset
module clearing_writes_proof (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              pix_tvalid,
  input  logic [47:0]       pix_tdata,
  input  logic              pix_tuser,
  input  logic              pix_tlast,
  input  logic              commit_req,
  input  logic [7:0]        shadow_tau,
  input  logic [3:0]        shadow_k,
  input  logic [7:0]        shadow_frames,
  input  logic              shadow_learn,
  input  logic [1023:0]     shadow_gains,
  input  logic [7:0][255:0] bank_read_data,
  input  logic              overlap_select,
  input  logic [191:0]      overlap_statistics,
  input  logic [103:0]      middle_pixels,
  input  logic [3:0][31:0]  lane_result,
  output logic              write_request,
  output logic              cleared,
  output logic              early_write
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
  logic [16:2]       stage_abort;
  logic [15:3]       stage_dump_word;
  logic [10:3][3:0]  stage_k;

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
    .stage_end(),
    .stage_abort(stage_abort),
    .stage_learn(),
    .stage_dump(),
    .stage_dump_word(stage_dump_word),
    .stage_k(stage_k),
    .stage_abort_learn(),
    .stage_abort_dump(),
    .stage_abort_resume()
  );

  // Banks and their clearing
  logic         write_load;
  logic [2:0]   write_bank;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic [255:0] update_data;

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
    .write_load(write_load),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .overlap_select(overlap_select),
    .overlap_statistics(overlap_statistics),
    .correction_data(),
    .update_data(update_data),
    .clear_done(clear_done)
  );

  // Write-back requests
  update_buffer u_update_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .stage_valid(stage_valid[16:4]),
    .stage_row(stage_row[16:4]),
    .stage_index(stage_index[16:4]),
    .flush_abort(stage_abort[16]),
    .stage_k(stage_k[10:9]),
    .stage_dump(stage_dump_word[15:9]),
    .update_data(update_data),
    .middle_pixels(middle_pixels),
    .lane_result(lane_result),
    .lane_valid(),
    .lane_statistics(),
    .lane_code(),
    .lane_residual(),
    .lane_k(),
    .lane_dump(),
    .write_load(write_load),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .count_load(),
    .count_word()
  );

  // Flag a write request during the clearing
  assign write_request = write_load;
  assign cleared = clear_done;
  assign early_write = write_load && !clear_done;

endmodule
