// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

  // Both resets stay low for six pclk periods, so that presetn sees four edges
  localparam int RESET_CYCLES = 30;
  localparam int CHECK_CYCLES = 400;
  localparam int ACTED_EDGES = 4;
  localparam int REPORT_LIMIT = 10;
  localparam logic [13:0] HALO_RESERVED = 14'h1000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [7:0]  scan_out;
  logic        evt_tvalid;
  logic [63:0] evt_tdata;
  logic        evt_tlast;
  logic        cnt_tvalid;
  logic [31:0] cnt_tdata;
  logic        cnt_tlast;
  logic [13:0] halo_w_out;
  logic [13:0] halo_e_out;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Clocks, 1 ns and 5 ns, with pclk edges away from clk edges
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #2.5 pclk = ~pclk;
  end

  // Inputs held at their idle values
  lambarene_ecp dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .pix_tvalid (1'b0),
    .pix_tdata  (48'h0),
    .pix_tuser  (1'b0),
    .pix_tlast  (1'b0),
    .evt_tvalid (evt_tvalid),
    .evt_tready (1'b1),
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

  // Count the edges seen while each reset is low
  int core_edges = 0;
  int apb_edges = 0;
  int core_checked = 0;
  int apb_checked = 0;
  int failures = 0;

  always @(posedge clk) begin
    if (!rst_n && core_edges < ACTED_EDGES) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_edges < ACTED_EDGES) begin
      apb_edges <= apb_edges + 1;
    end
  end

  task automatic report(input string name, input string value, input string problem);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("reset-xcheck: FAIL %s %s at %0t ps (value %s)", name, problem, $realtime, value);
    end
  endtask

  // Sample the core outputs in the middle of each clk cycle. The streams stay idle,
  // because no commit is made, and the halo outputs carry the reserved code.
  always @(negedge clk) begin
    if (core_edges >= ACTED_EDGES) begin
      core_checked++;
      if (evt_tvalid !== 1'b0) report("evt_tvalid", $sformatf("%b", evt_tvalid), "not low");
      if ($isunknown(evt_tlast)) report("evt_tlast", $sformatf("%b", evt_tlast), "unknown");
      if (cnt_tvalid !== 1'b0) report("cnt_tvalid", $sformatf("%b", cnt_tvalid), "not low");
      if ($isunknown(cnt_tlast)) report("cnt_tlast", $sformatf("%b", cnt_tlast), "unknown");
      if (halo_w_out !== HALO_RESERVED) report("halo_w_out", $sformatf("%h", halo_w_out), "not the reserved code");
      if (halo_e_out !== HALO_RESERVED) report("halo_e_out", $sformatf("%h", halo_e_out), "not the reserved code");
    end
  end

  // Sample the APB outputs in the middle of each pclk cycle. pready is low while
  // presetn is, and pslverr stays low with no access.
  always @(negedge pclk) begin
    if (apb_edges >= ACTED_EDGES) begin
      apb_checked++;
      if ($isunknown(pready)) report("pready", $sformatf("%b", pready), "unknown");
      else if (!presetn && pready) report("pready", $sformatf("%b", pready), "high in reset");
      if (pslverr !== 1'b0) report("pslverr", $sformatf("%b", pslverr), "not low");
    end
  end

  // Hold both resets, release them between clock edges, then watch
  initial begin
    $display("reset-xcheck: both resets low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset-xcheck: resets released at %0t ps", $realtime);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0) begin
        $display("reset-xcheck: %0d of %0d cycles after release, %0d failures", cycle, CHECK_CYCLES, failures);
      end
    end
    #0.7;
    if (pready !== 1'b1) begin
      report("pready", $sformatf("%b", pready), "not high after the reset");
    end
    if (core_checked == 0 || apb_checked == 0) begin
      $display("reset-xcheck: FAIL nothing was sampled");
      $error("no output was sampled");
    end else if (failures > 0) begin
      $display("reset-xcheck: FAIL %0d unknown or wrong samples in %0d clk and %0d pclk cycles", failures, core_checked, apb_checked);
      $error("control outputs unknown or wrong after reset");
    end else begin
      $display("reset-xcheck: PASS %0d clk and %0d pclk cycles, control outputs known, streams idle, halo code reserved", core_checked, apb_checked);
    end
    $finish;
  end

endmodule
