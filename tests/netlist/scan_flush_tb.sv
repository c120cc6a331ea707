`timescale 1ns/1ps
module scan_flush_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PATTERN = 64;
  localparam int LONGEST = 4096;
  localparam real PERIOD = 50.0;   // every clock at 20 MHz in shift

  // CLOCK AND TEST PINS
  logic clock = 1'b0;
  logic resets_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = !clock;

  // DESIGN
`ifdef TOP_LEVEL
  wire pwr_sw_req;

  triglav_rbn dut (
    .core_clk      (clock),
    .core_rst_n    (resets_n),
    .hclk          (clock),
    .hresetn       (resets_n),
    .tck           (clock),
    .ijtag_rst_n   (resets_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (16'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .pwr_sw_req    (pwr_sw_req),
    .pwr_sw_ack    (1'b1),
    .ijtag_sel     (1'b0),
    .ijtag_ce      (1'b0),
    .ijtag_se      (1'b0),
    .ijtag_ue      (1'b0),
    .ijtag_si      (1'b0),
    .ijtag_so      (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  rbn_core dut (
    .core_clk      (clock),
    .core_rst_n    (resets_n),
    .tck           (clock),
    .ijtag_rst_n   (resets_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (16'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (9'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .reg_ready     (),
    .reg_rebin     (),
    .reg_busy      (),
    .ijtag_sel     (1'b0),
    .ijtag_ce      (1'b0),
    .ijtag_se      (1'b0),
    .ijtag_ue      (1'b0),
    .ijtag_si      (1'b0),
    .ijtag_so      (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // CHAIN LENGTHS
  // A length of 0 marks a chain that the netlist does not have yet.
  int length [CHAINS];
  int cycles;
  int failures = 0;
  int hold_failures = 0;

  initial begin
    int value;
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", c), value))
        length[c] = value;
      if (length[c] > LONGEST - PATTERN) begin
        $display("FAIL chain %0d: %0d flops exceed the bench's limit", c, length[c]);
        $finish;
      end
      if (length[c] + PATTERN > cycles)
        cycles = length[c] + PATTERN;
    end
  end

  // PATTERNS
  // Each chain starts with 0011 0101 and goes on with its own random bits,
  // so a chain fed from its neighbour's input shows up as a mismatch.
  logic pattern [CHAINS][PATTERN];
  logic seen [CHAINS][LONGEST];
  int seed;

  initial begin
    seed = 1687;
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < PATTERN; i++)
        pattern[c][i] = (i < 8) ? 1'(8'b0011_0101 >> (7 - i)) : 1'($random(seed));
  end

  // SHIFT
  // Inputs change and outputs are read at the falling edge, half a period
  // away from every capture.
  bit shifting = 1'b0;

  initial begin
    repeat (3) @(negedge clock);
    resets_n = 1'b1;
    repeat (3) @(negedge clock);
    shifting = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (k < PATTERN) ? pattern[c][k] : 1'($random(seed));
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++)
        seen[c][k] = scan_out[c];
    end
    shifting = 1'b0;
    judge();
  end

`ifdef TOP_LEVEL
  // SHELL HOLDS
  // pwr_sw_req must stay 1 and the core's resets must stay released for the
  // whole shift.
  always @(pwr_sw_req or dut.u_core.core_rst_n or dut.u_core.ijtag_rst_n or posedge clock) begin
    if (shifting && (pwr_sw_req !== 1'b1 || dut.u_core.core_rst_n !== 1'b1
                     || dut.u_core.ijtag_rst_n !== 1'b1)) begin
      if (hold_failures < 5)
        $display("FAIL hold at %0.1f ns: pwr_sw_req %b, core core_rst_n %b, core ijtag_rst_n %b",
                 $realtime, pwr_sw_req, dut.u_core.core_rst_n, dut.u_core.ijtag_rst_n);
      hold_failures++;
      failures++;
    end
  end
`endif

  // JUDGE
  // seen[k] is read after k + 1 shifts. The delay is the first shift count
  // after which the whole pattern comes out, and it must equal the chain's
  // flop count.
  task automatic judge();
    int delay;
    int unknown;
    int moved;
    int flops;
    bit match;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        moved = 0;
        for (int k = 0; k < cycles; k++)
          if (seen[c][k] !== 1'b0)
            moved++;
        if (moved == 0) begin
          $display("NOTE chain %0d: not stitched in this netlist, scan_out[%0d] held at 0", c, c);
        end else begin
          $display("FAIL chain %0d: in no report, but scan_out[%0d] is not held at 0", c, c);
          failures++;
        end
        continue;
      end
      delay = -1;
      for (int d = 1; d + PATTERN <= cycles + 1 && delay < 0; d++) begin
        match = 1'b1;
        for (int i = 0; i < PATTERN; i++)
          if (seen[c][d - 1 + i] !== pattern[c][i])
            match = 1'b0;
        if (match)
          delay = d;
      end
      unknown = 0;
      for (int k = length[c] - 1; k < length[c] - 1 + PATTERN; k++)
        if (seen[c][k] !== 1'b0 && seen[c][k] !== 1'b1)
          unknown++;
      if (delay == length[c] && unknown == 0) begin
        $display("PASS chain %0d: %0d flops, pattern out after %0d shifts", c, length[c], delay);
        flops += length[c];
      end else begin
        if (delay < 0)
          $display("FAIL chain %0d: %0d flops in the report, pattern never seen, %0d unknown bits where it was due",
                   c, length[c], unknown);
        else
          $display("FAIL chain %0d: %0d flops in the report, pattern out after %0d shifts, %0d unknown bits where it was due",
                   c, length[c], delay, unknown);
        failures++;
      end
    end
`ifdef TOP_LEVEL
    if (hold_failures == 0)
      $display("PASS shell holds: pwr_sw_req 1 and both core resets released through %0d shifts", cycles);
    else
      $display("FAIL shell holds: broken at %0d samples", hold_failures);
`endif
    if (failures == 0)
      $display("SCAN FLUSH PASS: %0d flops, %0d shifts", flops, cycles);
    else
      $display("SCAN FLUSH FAIL: %0d failures", failures);
    $finish;
  endtask

endmodule
