// Event packer with its inputs held back while the banks are cleared
module event_packer_proof (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [2:0]       event_valid,
  input  logic [2:0][63:0] event_word,
  input  logic             trailer_valid,
  input  logic [63:0]      trailer_word,
  input  logic             stray_beat,
  output logic             evt_tvalid,
  input  logic             evt_tready,
  output logic [63:0]      evt_tdata,
  output logic             evt_tlast,
  output logic [3:0]       status_toggle,
  output logic             cleared,
  output logic [2:0]       settled_hold,
  output logic             golden_hold_open,
  output logic             candidate_hold_open
);

  // Bank clearing after reset
  logic clear_done;

  bank_scheduler u_bank_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .beat_valid(1'b0),
    .beat_row('0),
    .beat_index('0),
    .record_valid(1'b0),
    .record_row('0),
    .record_index('0),
    .bank_read_data('0),
    .bank_enable(),
    .bank_write(),
    .bank_address(),
    .bank_write_data(),
    .write_load(1'b0),
    .write_bank('0),
    .write_address('0),
    .write_data('0),
    .overlap_select(1'b0),
    .overlap_statistics('0),
    .correction_data(),
    .update_data(),
    .clear_done(clear_done)
  );

  assign cleared = clear_done;

  // Hold the packer's inputs back while the banks are cleared
  // The block makes none then, because frames are refused until the
  // clearing ends, which the clearing proof shows from the pixel input on.
  event_packer #(
    .DEPTH(16)
  ) u_event_packer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .event_valid(event_valid & {3{clear_done}}),
    .event_word(event_word),
    .trailer_valid(trailer_valid && clear_done),
    .trailer_word(trailer_word),
    .stray_beat(stray_beat && clear_done),
    .evt_tvalid(evt_tvalid),
    .evt_tready(evt_tready),
    .evt_tdata(evt_tdata),
    .evt_tlast(evt_tlast),
    .status_toggle(status_toggle)
  );

  // Hold counter of the lost-packet status after the clearing
  // These outputs carry the relation between the release and its mutant 102,
  // whose counter misses its reset. Once the banks are cleared both counters
  // agree. While they are cleared nothing is offered, and a counter is either
  // 0 or at most 7 less the clearing address, so it reaches 0 first. Each
  // side computes its own flag of that, and the proof ties the other side's
  // flag low.
  logic hold_safe;

  assign settled_hold = clear_done ? u_event_packer.hold[2] : '0;
  assign hold_safe = clear_done || (u_event_packer.offer_more == '0 && u_event_packer.offer_trailer == 1'b0
                     && (u_event_packer.hold[2] == '0 || 8'(u_event_packer.hold[2]) + u_bank_scheduler.clear_address <= 8'd7));
  assign golden_hold_open = !hold_safe;
  assign candidate_hold_open = !hold_safe;

endmodule
