`timescale 1ns/1ps
module power_sim_tb;

  localparam int READING_BEATS = 384;
  localparam int VIEW_BEATS = 1536;
  localparam int SPAN = 2;
  localparam int VIEW_READINGS = 4 * SPAN;
  localparam int BYPASS_READINGS = 2;
  localparam int MAX_BEATS = 4096;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_CORE_CTRL = 12'h800;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h804;
  localparam logic [11:0] ADDR_FOCAL = 12'h810;
  localparam logic [11:0] ADDR_GEOM = 12'h900;
  localparam int STATE_OFF = 0;
  localparam int STATE_ON = 4;

  int failures = 0;
  int seed = 90;
  string dump;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic ijtag_rst_n = 1'b1;

  initial begin
    #1.7;
    forever #5.5555 core_clk = !core_clk;
  end

  initial begin
    #4.9;
    forever #6.6665 hclk = !hclk;
  end

  initial begin
    #13.3;
    forever #25 tck = !tck;
  end

  initial begin
    #2;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    ijtag_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    ijtag_rst_n = 1'b1;
  end

  // DESIGN
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [63:0] s_axis_tdata = 64'd0;
  logic [15:0] s_axis_tuser = 16'd0;
  logic        s_axis_tlast = 1'b0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire  [63:0] m_axis_tdata;
  wire  [15:0] m_axis_tuser;
  wire         m_axis_tlast;
  wire         ahb_hsel;
  wire  [11:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         pwr_sw_req;
  wire         pwr_sw_ack;
  wire         ijtag_so;
  wire  [9:0]  scan_out;

  triglav_rbn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .ijtag_rst_n   (ijtag_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .pwr_sw_req    (pwr_sw_req),
    .pwr_sw_ack    (pwr_sw_ack),
    .ijtag_sel     (1'b0),
    .ijtag_ce      (1'b0),
    .ijtag_se      (1'b0),
    .ijtag_ue      (1'b0),
    .ijtag_si      (1'b0),
    .ijtag_so      (ijtag_so),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  rbn_ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hreadyout),
    .hrdata  (ahb_hrdata),
    .hresp   (ahb_hresp)
  );

  rbn_power_switch u_switch (
    .req (pwr_sw_req),
    .ack (pwr_sw_ack)
  );

  // VDD_SW
  // The supply is taken as gone from the fall of pwr_sw_req until the board
  // acknowledges a new request, and it is off when the simulation starts.
  // Every output of the core is unknown while it is gone.
  wire supply_on = (pwr_sw_req === 1'b1) && (pwr_sw_ack === 1'b1);
  bit forced = 1'b0;
  int supply_cuts = 0;

  task automatic cut_supply();
    forced = 1'b1;
    supply_cuts++;
    force dut.u_core.s_axis_tready = 1'bx;
    force dut.u_core.m_axis_tvalid = 1'bx;
    force dut.u_core.m_axis_tdata = 64'bx;
    force dut.u_core.m_axis_tuser = 16'bx;
    force dut.u_core.m_axis_tlast = 1'bx;
    force dut.u_core.reg_ack = 1'bx;
    force dut.u_core.reg_rdata = 32'bx;
    force dut.u_core.reg_ready = 1'bx;
    force dut.u_core.reg_rebin = 1'bx;
    force dut.u_core.reg_busy = 1'bx;
    force dut.u_core.ijtag_so = 1'bx;
    force dut.u_core.scan_out = 8'bx;
  endtask

  task automatic restore_supply();
    forced = 1'b0;
    release dut.u_core.s_axis_tready;
    release dut.u_core.m_axis_tvalid;
    release dut.u_core.m_axis_tdata;
    release dut.u_core.m_axis_tuser;
    release dut.u_core.m_axis_tlast;
    release dut.u_core.reg_ack;
    release dut.u_core.reg_rdata;
    release dut.u_core.reg_ready;
    release dut.u_core.reg_rebin;
    release dut.u_core.reg_busy;
    release dut.u_core.ijtag_so;
    release dut.u_core.scan_out;
  endtask

  initial
    cut_supply();

  always @(supply_on) begin
    if (supply_on && forced)
      restore_supply();
    else if (!supply_on && !forced)
      cut_supply();
  end

  // CHECKS
  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s (at %0.1f ns)", message, $realtime);
  endtask

  // CONTROL OUTPUTS
  bit watch_outputs = 1'b0;
  wire [6:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp,
                        pwr_sw_req, ijtag_so};
  longint control_samples = 0;

  always @(posedge core_clk or posedge hclk or posedge tck) begin
    if (watch_outputs) begin
      control_samples++;
      if (^control === 1'bx)
        fail($sformatf("control output unknown: tready %b tvalid %b tlast %b hreadyout %b hresp %b req %b so %b",
                       control[6], control[5], control[4], control[3], control[2], control[1], control[0]));
    end
  end

  // CLAMPS
  // The script writes the probes of the clamp gates for the netlist given.
  // Each gate is read at its A and X pins and on the net that X drives, where
  // a second driver would show.
  `include "clamp_probes.svh"

  bit watch_clamps = 1'b0;
  longint clamp_samples = 0;

  function automatic string first_gate(input logic [CLAMP_GATES-1:0] value, input logic expected);
    for (int k = 0; k < CLAMP_GATES; k++)
      if (value[k] !== expected)
        return clamp_gates[k];
    return "none";
  endfunction

  always @(posedge core_clk or posedge hclk) begin
    if (watch_clamps && forced) begin
      clamp_samples++;
      if (clamp_inputs !== {CLAMP_GATES{1'bx}})
        fail($sformatf("clamp inputs %h with the supply off, expected all X, first at %s", clamp_inputs,
                       first_gate(clamp_inputs, 1'bx)));
      if (clamp_outputs !== '0 || clamp_nets !== '0)
        fail($sformatf("clamp outputs %h on the pins and %h on the nets with the supply off, first at %s",
                       clamp_outputs, clamp_nets, first_gate(clamp_outputs | clamp_nets, 1'b0)));
    end
  end

  // INPUT STREAM
  logic [63:0] sent_data [MAX_BEATS];
  logic [15:0] sent_user [MAX_BEATS];
  logic        sent_last [MAX_BEATS];
  int sent = 0;
  int received = 0;
  logic [63:0] core_data [VIEW_READINGS * READING_BEATS];
  logic [15:0] core_user [VIEW_READINGS];

  task automatic send_reading(input int index, input int focal, input bit to_core, input int number);
    logic [63:0] data;
    logic [15:0] user;
    user = {focal[1:0], 14'(index)};
    for (int w = 0; w < READING_BEATS; w++) begin
      data = {$random(seed), $random(seed)};
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = data;
      s_axis_tuser = (w == 0) ? user : 16'($random(seed));
      s_axis_tlast = (w == READING_BEATS - 1);
      @(posedge core_clk);
      while (s_axis_tready !== 1'b1)
        @(posedge core_clk);
      if (to_core) begin
        core_data[number * READING_BEATS + w] = data;
        if (w == 0)
          core_user[number] = user;
      end else begin
        sent_data[sent % MAX_BEATS] = s_axis_tdata;
        sent_user[sent % MAX_BEATS] = s_axis_tuser;
        sent_last[sent % MAX_BEATS] = s_axis_tlast;
        sent++;
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  // OUTPUT STREAM
  // Bypass beats are compared in order. In rebinning the beats of the first
  // view are kept for the model.
  bit capture_view = 1'b0;
  int view_beats = 0;
  logic [63:0] view_data [VIEW_BEATS];

  always @(negedge core_clk)
    m_axis_tready = ($random(seed) & 3) != 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (capture_view) begin
        if (view_beats >= VIEW_BEATS)
          fail("output beat after the first view");
        else begin
          view_data[view_beats] = m_axis_tdata;
          if (m_axis_tuser !== 16'd0)
            fail($sformatf("view beat %0d: tuser %h, expected 0", view_beats, m_axis_tuser));
          if (m_axis_tlast !== (view_beats == VIEW_BEATS - 1))
            fail($sformatf("view beat %0d: tlast %b", view_beats, m_axis_tlast));
        end
        view_beats++;
      end else begin
        if (received >= sent)
          fail("bypass beat that was never sent");
        else if (m_axis_tdata !== sent_data[received % MAX_BEATS]
                 || m_axis_tuser !== sent_user[received % MAX_BEATS]
                 || m_axis_tlast !== sent_last[received % MAX_BEATS])
          fail($sformatf("bypass beat %0d: %h %h %b, expected %h %h %b", received, m_axis_tdata,
                         m_axis_tuser, m_axis_tlast, sent_data[received % MAX_BEATS],
                         sent_user[received % MAX_BEATS], sent_last[received % MAX_BEATS]));
        received++;
      end
    end
  end

  task automatic bypass_traffic(input string what, input int first_index);
    int first_beat;
    int cycles;
    first_beat = sent;
    for (int n = 0; n < BYPASS_READINGS; n++)
      send_reading(first_index + n, n % 4, 1'b0, 0);
    cycles = 0;
    while (received < sent && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (received == sent)
      $display("PASS %s: %0d beats in, %0d out, all equal", what, sent - first_beat, sent - first_beat);
    else
      fail($sformatf("%s: %0d beats sent, %0d received", what, sent, received));
  endtask

  // REGISTERS
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int waits;
    u_ahb.transfer(1'b1, address, data, 3'd2, read_data, error, waits);
    if (error)
      fail($sformatf("write of %h to %03h ended with ERROR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    u_ahb.transfer(1'b0, address, 32'd0, 3'd2, data, error, waits);
    if (error)
      fail($sformatf("read of %03h ended with ERROR", address));
  endtask

  task automatic wait_state(input int state, input bit need_ready, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    read_register(ADDR_STATUS, status);
    while ((status[2:0] != 3'(state) || (need_ready && !status[5])) && polls < 400) begin
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if (polls < 400)
      $display("PASS %s: STATUS %h", what, status);
    else
      fail($sformatf("%s: STATUS %h", what, status));
  endtask

  // TABLES
  // A small set that reaches both channel clamps and the view clamp at
  // SPAN 2.
  int focal_view [4];
  int focal_chan [4];
  int view_off [48];
  int chan_pos [48];

  task automatic load_tables();
    for (int p = 0; p < 4; p++) begin
      focal_view[p] = 8 * p + 32 * (p % 2);
      focal_chan[p] = (p % 2) ? -48 : 48;
    end
    for (int u = 0; u < 48; u++) begin
      view_off[u] = (u * 53) % 300;
      chan_pos[u] = (u * 131 + 20) % 6000;
    end
    for (int p = 0; p < 4; p++)
      write_register(ADDR_FOCAL + 12'(4 * p), {7'd0, 9'(focal_chan[p]), 8'd0, 8'(focal_view[p])});
    for (int u = 0; u < 48; u++)
      write_register(ADDR_GEOM + 12'(4 * u), {3'd0, 13'(chan_pos[u]), 4'd0, 12'(view_off[u])});
    write_register(ADDR_CORE_CTRL, 32'(SPAN) << 8);
  endtask

  task automatic write_dump();
    int file;
    file = $fopen({dump, "/tables.hex"}, "w");
    $fdisplay(file, "%h", 32'(SPAN));
    for (int p = 0; p < 4; p++)
      $fdisplay(file, "%h", 32'(focal_view[p]));
    for (int p = 0; p < 4; p++)
      $fdisplay(file, "%h", 32'(focal_chan[p]));
    for (int u = 0; u < 48; u++)
      $fdisplay(file, "%h", 32'(view_off[u]));
    for (int u = 0; u < 48; u++)
      $fdisplay(file, "%h", 32'(chan_pos[u]));
    $fclose(file);
    file = $fopen({dump, "/readings.hex"}, "w");
    for (int n = 0; n < VIEW_READINGS; n++) begin
      $fdisplay(file, "%h", 64'(core_user[n]));
      for (int w = 0; w < READING_BEATS; w++)
        $fdisplay(file, "%h", core_data[n * READING_BEATS + w]);
    end
    $fclose(file);
    file = $fopen({dump, "/view.hex"}, "w");
    for (int j = 0; j < VIEW_BEATS; j++)
      $fdisplay(file, "%h", view_data[j]);
    $fclose(file);
  endtask

  // SEQUENCE
  // The run stops at the end of the first step that fails.
  logic [31:0] value;
  int cycles;

  task automatic finish();
    failures += u_ahb.failures + u_switch.failures;
    $display("NOTE %0d control output samples, %0d clamp samples with the supply off", control_samples,
             clamp_samples);
    if (failures == 0 && clamp_samples > 0)
      $display("POWER SIM PASS");
    else
      $display("POWER SIM FAIL: %0d failures", failures);
    $finish;
  endtask

  task automatic step_done();
    if (failures + u_ahb.failures + u_switch.failures > 0)
      finish();
  endtask

  initial begin
    if (!$value$plusargs("dump=%s", dump))
      dump = ".";
    u_switch.judge = 1'b1;
    u_ahb.judge = 1'b1;

    // After reset, with the domain never powered
    #10;
    watch_clamps = 1'b1;
    repeat (20) @(posedge hclk);
    watch_outputs = 1'b1;
    repeat (20) @(posedge hclk);
    if (failures == 0)
      $display("PASS control outputs known after reset, core outputs at X");
    bypass_traffic("bypass with VDD_SW never on", 1000);
    step_done();

    // Power up
    write_register(ADDR_CTRL, 32'd1);
    wait_state(STATE_ON, 1'b1, "power up");
    step_done();

    // First view
    load_tables();
    write_register(ADDR_CORE_CTRL, (32'(SPAN) << 8) | 32'd1);
    read_register(ADDR_CORE_STATUS, value);
    if (value[0] != 1'b1 || value[2] != 1'b1)
      fail($sformatf("CORE_STATUS %h after enable, expected ENABLE and TABLES_VALID", value));
    repeat (20) @(posedge core_clk);
    capture_view = 1'b1;
    for (int n = 0; n < VIEW_READINGS; n++)
      send_reading(200 + n, n % 4, 1'b1, n);
    cycles = 0;
    while (view_beats < VIEW_BEATS && cycles < 40000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (view_beats == VIEW_BEATS)
      $display("PASS first view: %0d beats, tuser 0, tlast on the last, %0d cycles after the last reading",
               view_beats, cycles);
    else
      fail($sformatf("first view: %0d beats of %0d", view_beats, VIEW_BEATS));
    write_dump();
    step_done();

    // Power down
    write_register(ADDR_CORE_CTRL, 32'(SPAN) << 8);
    read_register(ADDR_CORE_STATUS, value);
    cycles = 0;
    while (value[1] && cycles < 100) begin
      read_register(ADDR_CORE_STATUS, value);
      cycles++;
    end
    repeat (20) @(posedge core_clk);
    capture_view = 1'b0;
    write_register(ADDR_CTRL, 32'd0);
    wait_state(STATE_OFF, 1'b0, "power down");
    if (supply_cuts != 2)
      fail($sformatf("supply cut %0d times, expected 2", supply_cuts));
    step_done();
    bypass_traffic("bypass with VDD_SW switched off", 2000);

    // hresetn with the domain on
    // The supply goes once pwr_sw_req falls, so the clamps must be set by then.
    write_register(ADDR_CTRL, 32'd1);
    wait_state(STATE_ON, 1'b1, "power up again");
    step_done();
    @(posedge hclk);
    #3;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #2;
    hresetn = 1'b1;
    cycles = 0;
    while (supply_cuts < 3 && cycles < 200) begin
      @(posedge hclk);
      cycles++;
    end
    wait_state(STATE_OFF, 1'b0, "power down by hresetn");
    if (supply_cuts != 3)
      fail($sformatf("supply cut %0d times, expected 3", supply_cuts));
    step_done();
    bypass_traffic("bypass after hresetn", 3000);

    read_register(ADDR_ERROR, value);
    if (value[3:0] != 4'd0)
      fail($sformatf("ERROR register %h", value));
    finish();
  end

  initial begin
    #3ms;
    fail("watchdog");
    finish();
  end

endmodule
