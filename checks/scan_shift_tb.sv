// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_SHIFTS = 256;
  localparam int REPORT_LIMIT = 5;

  logic        clock = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] prdata;
  logic [63:0] evt_tdata;
  logic [31:0] cnt_tdata;
  logic [13:0] halo_w_out;
  logic [13:0] halo_e_out;
  logic        evt_tvalid;
  logic        evt_tlast;
  logic        cnt_tvalid;
  logic        cnt_tlast;
  logic        pready;
  logic        pslverr;

  // Both clocks at 100 MHz from the tester, scan_en high throughout
  always #5 clock = ~clock;

  lambarene_ecp dut (
    .clk        (clock),
    .rst_n      (1'b1),
    .pclk       (clock),
    .presetn    (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pix_tvalid (1'b0),
    .pix_tdata  (48'h0),
    .pix_tuser  (1'b0),
    .pix_tlast  (1'b0),
    .evt_tvalid (evt_tvalid),
    .evt_tready (1'b0),
    .evt_tdata  (evt_tdata),
    .evt_tlast  (evt_tlast),
    .cnt_tvalid (cnt_tvalid),
    .cnt_tdata  (cnt_tdata),
    .cnt_tlast  (cnt_tlast),
    .halo_w_in  (14'h0),
    .halo_w_out (halo_w_out),
    .halo_e_in  (14'h0),
    .halo_e_out (halo_e_out),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'h0),
    .pwdata     (32'h0),
    .pstrb      (4'h0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  logic [31:0] pattern [CHAINS];
  logic sent [CHAINS][$];

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
  endfunction

  initial begin
    int shifts;
    int total_mismatches;
    int longest;
    int shortest;
    bit missing;

    // Take each chain's length and inversion from the netlist trace
    missing = 0;
    longest = 0;
    shortest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        missing = 1;
      end
      if (length[chain] > longest) longest = length[chain];
      if (chain == 0 || length[chain] < shortest) shortest = length[chain];
      pattern[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      mismatches[chain] = 0;
      compared[chain] = 0;
      $display("scan-shift: chain %0d length %0d inversions %0d", chain, length[chain], invert[chain]);
    end
    if (missing || shortest == 0) begin
      $display("scan-shift: FAIL chain lengths missing from the command line");
      $error("no chain lengths");
      $finish;
    end
    shifts = longest + EXTRA_SHIFTS;

    // Apply the first bits half a period before the first rising edge
    #2.5;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      sent[chain].push_back(pattern[chain][0]);
    end

    // Shift, then compare each scan_out with the bit sent length shifts before
    for (int shift = 1; shift <= shifts; shift++) begin
      @(posedge clock);
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          logic expected;
          expected = sent[chain][shift - length[chain]] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("scan-shift: FAIL chain %0d shift %0d scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
            end
          end
        end
        pattern[chain] = next_pattern(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
      end
      if (shift % 500 == 0) begin
        total_mismatches = 0;
        foreach (mismatches[chain]) total_mismatches += mismatches[chain];
        $display("scan-shift: %0d of %0d shifts, %0d mismatches", shift, shifts, total_mismatches);
      end
    end

    // Report each chain
    total_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_mismatches += mismatches[chain];
      if (compared[chain] < EXTRA_SHIFTS) begin
        $display("scan-shift: FAIL chain %0d compared only %0d bits", chain, compared[chain]);
        total_mismatches++;
      end
    end
    if (total_mismatches > 0) begin
      $display("scan-shift: FAIL %0d mismatches over %0d shifts", total_mismatches, shifts);
      $error("scan shift mismatches");
    end else begin
      $display("scan-shift: PASS %0d shifts, every scan_out equal to its scan_in %0d to %0d shifts before", shifts,
               shortest, longest);
    end
    $finish;
  end

endmodule
