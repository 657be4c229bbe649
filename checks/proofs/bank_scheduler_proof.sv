// Bank scheduler with one watched bank word
module bank_scheduler_proof (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              beat_valid,
  input  logic [7:0]        beat_row,
  input  logic [4:0]        beat_index,
  input  logic              record_valid,
  input  logic [7:0]        record_row,
  input  logic [4:0]        record_index,
  input  logic [7:0][255:0] bank_read_data,
  input  logic              write_load,
  input  logic [2:0]        write_bank,
  input  logic [7:0]        write_address,
  input  logic [255:0]      write_data,
  input  logic              overlap_select,
  input  logic [191:0]      overlap_statistics,
  input  logic [2:0]        watch_bank,
  input  logic [7:0]        watch_address,
  output logic [255:0]      correction_data,
  output logic [255:0]      update_data,
  output logic              clear_done,
  output logic [7:0]        bank_read,
  output logic [7:0][7:0]   read_address,
  output logic [255:0]      watched_word,
  output logic              golden_word_open,
  output logic              candidate_write_open
);

  logic [7:0]      bank_enable;
  logic [7:0]      bank_write;
  logic [7:0][7:0] bank_address;
  logic [255:0]    bank_write_data;

  // Hold write requests back while the banks are cleared
  // The block makes none then, because frames are refused until the
  // clearing ends, which the clearing proof shows from the pixel input on.
  bank_scheduler u_bank_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .beat_valid(beat_valid),
    .beat_row(beat_row),
    .beat_index(beat_index),
    .record_valid(record_valid),
    .record_row(record_row),
    .record_index(record_index),
    .bank_read_data(bank_read_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .write_load(write_load && clear_done),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .overlap_select(overlap_select),
    .overlap_statistics(overlap_statistics),
    .correction_data(correction_data),
    .update_data(update_data),
    .clear_done(clear_done)
  );

  // Reads at the bank pins
  // A macro's read data changes only at a read, so equal reads and equal
  // words give equal read data.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = bank_enable[b] && !bank_write[b];
      read_address[b] = bank_read[b] ? bank_address[b] : '0;
    end
  end

  // Take the watched word's place in reset
  logic [2:0] watched_bank;
  logic [7:0] watched_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watched_bank <= watch_bank;
      watched_address <= watch_address;
    end
  end

  // Follow every write to the watched word, as the macro stores it
  // The word starts at 0 in reset. The clearing writes every word before any
  // other write or read uses it, so its start value never shows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watched_word <= '0;
    end else if (bank_enable[watched_bank] && bank_write[watched_bank] && bank_address[watched_bank] == watched_address) begin
      watched_word <= bank_write_data;
    end
  end

  // Write register against the watched word
  // These flags carry the relation between the release and its mutant 8,
  // whose write register stays set. In the release, once the pending word
  // has gone out and the clearing has passed its place, the watched word
  // holds it. In the mutant the register is set whenever the banks are not
  // cleared. Each side computes its own flag, and the proof ties the other
  // side's flag low.
  logic pending_watched;
  logic swept;

  assign pending_watched = u_bank_scheduler.pending_bank == watched_bank
                           && u_bank_scheduler.pending_address == watched_address;
  assign swept = clear_done || u_bank_scheduler.clear_address > watched_address;
  assign golden_word_open = !u_bank_scheduler.write_pending && pending_watched && swept
                            && watched_word != u_bank_scheduler.pending_data;
  assign candidate_write_open = clear_done && !u_bank_scheduler.write_pending;

endmodule
