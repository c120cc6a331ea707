// Switched partition of the rebinner: view buffer, rebinning datapath and memory test.
module rbn_core #(
  parameter int LANES = 1,
  parameter int K     = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tck,
  input  logic        ijtag_rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_ready,
  output logic        reg_rebin,
  output logic        reg_busy,
  input  logic        ijtag_sel,
  input  logic        ijtag_ce,
  input  logic        ijtag_se,
  input  logic        ijtag_ue,
  input  logic        ijtag_si,
  output logic        ijtag_so,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANKS = 12;

  // Register stages at the middle of the bank array, on the command broadcast and on the tap
  // buses. Every bank passes through both, which keeps the read latency equal for all banks.
  localparam int ARRAY_STAGES = 0;

  // Grant to data in the lane: command register, interface register, SRAM, DOUT register, lane register.
  localparam int READ_LATENCY = 5 + 2*ARRAY_STAGES;

  localparam int COMMAND_WIDTH = 80 + LANES*44;

  // Row buffer depths in beats, lane 0 and the others.
  localparam int LEAD_DEPTH = 8;
  localparam int ROW_DEPTH  = 16;

  // Chains are stitched by the flow. scan_en only opens the clock gates for shift.
  assign scan_out = '0;

  // RESETS
  logic rst_n;
  logic tck_rst_n;

  rbn_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  rbn_reset_sync u_tck_reset (
    .clk       (tck),
    .rst_n     (ijtag_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_rst_n)
  );

  // REGISTERS
  logic             enable;
  logic [3:0]       span;
  logic [48*12-1:0] view_off;
  logic [48*13-1:0] chan_pos;
  logic [4*8-1:0]   focal_view;
  logic [4*9-1:0]   focal_chan;
  logic             busy;
  logic             view_emitted;
  logic             error_length;
  logic             error_index;
  logic             error_focal;

  rbn_core_regs u_regs (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_ready    (reg_ready),
    .enable       (enable),
    .span         (span),
    .view_off     (view_off),
    .chan_pos     (chan_pos),
    .focal_view   (focal_view),
    .focal_chan   (focal_chan),
    .busy         (busy),
    .view_done    (view_emitted),
    .error_length (error_length),
    .error_index  (error_index),
    .error_focal  (error_focal)
  );

  assign reg_rebin = enable;

  // BUSY AND MEMORY TEST PERMISSION
  logic             session;
  logic             session_start;
  logic             restart;
  logic [7:0]       count;
  logic [7:0]       low_water;
  logic             views_pending;
  logic             write_valid;
  logic             cmd_write_valid;
  logic [BANKS-1:0] bist_running;
  logic             datapath_busy;
  logic [1:0]       datapath_busy_late;
  logic             bist_allowed;

  assign datapath_busy = session || views_pending || write_valid || cmd_write_valid;
  assign busy          = enable || datapath_busy || (|bist_running);

  // Permission for a march trails the last functional access by two cycles, because the SRAM
  // takes no access in the cycle before A_BIST_EN changes.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_busy_late <= '0;
    end else begin
      datapath_busy_late <= {datapath_busy_late[0], datapath_busy};
    end
  end

  assign bist_allowed = !enable && !datapath_busy && !(|datapath_busy_late);

  // The shell samples reg_busy on hclk. It comes from a register, because the OR above can
  // pulse low while its terms hand over (in_flight going from 2 to 1, say), and an hclk edge
  // in such a pulse would let the sequencer power the domain down under a running view.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_busy <= 1'b0;
    end else begin
      reg_busy <= busy;
    end
  end

  // INPUT WRITER
  logic [3:0]  write_bank;
  logic [10:0] write_addr;
  logic [63:0] write_data;

  rbn_writer #(
    .K (K)
  ) u_writer (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .start_allowed (!views_pending && !(|bist_running)),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .low_water     (low_water),
    .session       (session),
    .session_start (session_start),
    .restart       (restart),
    .count         (count),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .error_length  (error_length),
    .error_index   (error_index),
    .error_focal   (error_focal)
  );

  // VIEW WINDOW
  logic [LANES-1:0]   view_ready;
  logic [LANES*6-1:0] view_base;
  logic [LANES-1:0]   view_taken;
  logic [LANES-1:0]   view_issued;

  rbn_window #(
    .LANES (LANES)
  ) u_window (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .session       (session),
    .session_start (session_start),
    .restart       (restart),
    .count         (count),
    .span          (span),
    .low_water     (low_water),
    .view_ready    (view_ready),
    .view_base     (view_base),
    .view_taken    (view_taken),
    .view_issued   (view_issued),
    .view_emitted  (view_emitted),
    .views_pending (views_pending)
  );

  // RAY GEOMETRY
  logic [LANES-1:0]    queue_full;
  logic [LANES-1:0]    sample_valid;
  logic [LANES*16-1:0] sample_bank;
  logic [LANES*12-1:0] sample_slot;
  logic [LANES*5-1:0]  sample_row;
  logic [LANES*2-1:0]  sample_column;
  logic [LANES*16-1:0] sample_weight;
  logic [LANES-1:0]    sample_last;

  for (genvar l = 0; l < LANES; l++) begin : g_geometry
    rbn_geometry #(
      .LANES (LANES),
      .LANE  (l),
      .K     (K)
    ) u_geometry (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .span           (span),
      .view_off       (view_off),
      .chan_pos       (chan_pos),
      .focal_view     (focal_view),
      .focal_chan     (focal_chan),
      .view_ready     (view_ready[l]),
      .view_base      (view_base[6*l +: 6]),
      .view_taken     (view_taken[l]),
      .stall          (queue_full[l]),
      .sample_valid   (sample_valid[l]),
      .sample_bank    (sample_bank[16*l +: 16]),
      .sample_slot    (sample_slot[12*l +: 12]),
      .sample_row     (sample_row[5*l +: 5]),
      .sample_column  (sample_column[2*l +: 2]),
      .weight_channel (sample_weight[16*l +: 8]),
      .weight_view    (sample_weight[16*l + 8 +: 8]),
      .sample_last    (sample_last[l])
    );
  end

  // BANK SCHEDULER
  logic [LANES-1:0]    credit_ok;
  logic [LANES-1:0]    sample_issued;
  logic [3:0]          cmd_write_bank;
  logic [10:0]         cmd_write_addr;
  logic [63:0]         cmd_write_data;
  logic [LANES*4-1:0]  cmd_tap_valid;
  logic [LANES*16-1:0] cmd_tap_bank;
  logic [LANES*22-1:0] cmd_tap_addr;
  logic [LANES*2-1:0]  cmd_tap_column;
  logic [LANES-1:0]    cmd_done;
  logic [LANES*16-1:0] cmd_weight;

  rbn_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .sample_valid    (sample_valid),
    .queue_full      (queue_full),
    .sample_bank     (sample_bank),
    .sample_slot     (sample_slot),
    .sample_row      (sample_row),
    .sample_column   (sample_column),
    .sample_weight   (sample_weight),
    .sample_last     (sample_last),
    .credit_ok       (credit_ok),
    .sample_issued   (sample_issued),
    .view_issued     (view_issued),
    .cmd_write_valid (cmd_write_valid),
    .cmd_write_bank  (cmd_write_bank),
    .cmd_write_addr  (cmd_write_addr),
    .cmd_write_data  (cmd_write_data),
    .cmd_tap_valid   (cmd_tap_valid),
    .cmd_tap_bank    (cmd_tap_bank),
    .cmd_tap_addr    (cmd_tap_addr),
    .cmd_tap_column  (cmd_tap_column),
    .cmd_done        (cmd_done),
    .cmd_weight      (cmd_weight)
  );

  // COMMAND BROADCAST
  logic                array_write_valid;
  logic [3:0]          array_write_bank;
  logic [10:0]         array_write_addr;
  logic [63:0]         array_write_data;
  logic [LANES*4-1:0]  array_tap_valid;
  logic [LANES*16-1:0] array_tap_bank;
  logic [LANES*22-1:0] array_tap_addr;
  logic [LANES*2-1:0]  array_tap_column;

  rbn_delay #(
    .WIDTH (COMMAND_WIDTH),
    .DEPTH (ARRAY_STAGES)
  ) u_command_stage (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     ({cmd_write_valid, cmd_write_bank, cmd_write_addr, cmd_write_data,
             cmd_tap_valid, cmd_tap_bank, cmd_tap_addr, cmd_tap_column}),
    .q     ({array_write_valid, array_write_bank, array_write_addr, array_write_data,
             array_tap_valid, array_tap_bank, array_tap_addr, array_tap_column})
  );

  // BANKS AND MEMORY TEST
  // The tap buses run from the east end of the array to the hub, taking the north and south
  // bank of each column in turn (5, 11, 4, 10 and so on down to 0, 6).
  logic [LANES*64-1:0] tap_chain [BANKS];
  logic [LANES*64-1:0] tap_bus;
  logic [LANES*64-1:0] lane_bus;
  logic [BANKS-1:0]    bist_start;
  logic [BANKS-1:0]    bist_done;
  logic [BANKS-1:0]    bist_fail;
  logic [BANKS-1:0]    bist_refused;
  logic [BANKS*11-1:0] bist_fail_addr;

  for (genvar position = 0; position < BANKS; position++) begin : g_bank
    localparam int BANK = (position % 2 == 1) ? 11 - position/2 : 5 - position/2;

    logic [LANES*64-1:0] bus_in;
    logic                bist_en;
    logic                bist_men;
    logic                bist_wen;
    logic                bist_ren;
    logic [10:0]         bist_addr;
    logic [63:0]         bist_din;
    logic [63:0]         dout;

    if (position == 0) begin : g_chain_head
      assign bus_in = '0;
    end else begin : g_chain_link
      assign bus_in = tap_chain[position - 1];
    end

    rbn_bist_engine u_bist (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .start     (bist_start[BANK]),
      .allowed   (bist_allowed),
      .running   (bist_running[BANK]),
      .done      (bist_done[BANK]),
      .fail      (bist_fail[BANK]),
      .refused   (bist_refused[BANK]),
      .fail_addr (bist_fail_addr[11*BANK +: 11]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .dout      (dout)
    );

    rbn_bank_slice #(
      .BANK  (BANK),
      .LANES (LANES)
    ) u_slice (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .write_valid (array_write_valid),
      .write_bank  (array_write_bank),
      .write_addr  (array_write_addr),
      .write_data  (array_write_data),
      .tap_valid   (array_tap_valid),
      .tap_bank    (array_tap_bank),
      .tap_addr    (array_tap_addr),
      .tap_column  (array_tap_column),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    (bist_din),
      .dout        (dout),
      .bus_in      (bus_in),
      .bus_out     (tap_chain[position])
    );
  end

  assign tap_bus = tap_chain[BANKS-1];

  rbn_delay #(
    .WIDTH (LANES*64),
    .DEPTH (ARRAY_STAGES)
  ) u_tap_stage (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (tap_bus),
    .q     (lane_bus)
  );

  // INTERPOLATION LANES
  logic [LANES-1:0]    result_valid;
  logic [LANES*16-1:0] result;
  logic [LANES-1:0]    beat_taken;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rbn_lane #(
      .DELAY    (READ_LATENCY - 1),
      .CAPACITY (4 * ((l == 0) ? LEAD_DEPTH : ROW_DEPTH))
    ) u_lane (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .issue_tap_valid (cmd_tap_valid[4*l +: 4]),
      .issue_done      (cmd_done[l]),
      .issue_weight    (cmd_weight[16*l +: 16]),
      .tap_bus         (lane_bus[64*l +: 64]),
      .sample_issued   (sample_issued[l]),
      .beat_taken      (beat_taken[l]),
      .credit_ok       (credit_ok[l]),
      .result_valid    (result_valid[l]),
      .result          (result[16*l +: 16])
    );
  end

  // OUTPUT PACKER
  rbn_packer #(
    .LANES      (LANES),
    .LEAD_DEPTH (LEAD_DEPTH),
    .DEPTH      (ROW_DEPTH)
  ) u_packer (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .session_start (session_start),
    .result_valid  (result_valid),
    .result        (result),
    .beat_taken    (beat_taken),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .view_emitted  (view_emitted)
  );

  // 1687 SEGMENT
  rbn_ijtag_core #(
    .BANKS (BANKS)
  ) u_ijtag (
    .tck            (tck),
    .ijtag_rst_n    (tck_rst_n),
    .ijtag_sel      (ijtag_sel),
    .ijtag_ce       (ijtag_ce),
    .ijtag_se       (ijtag_se),
    .ijtag_ue       (ijtag_ue),
    .ijtag_si       (ijtag_si),
    .ijtag_so       (ijtag_so),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_refused   (bist_refused),
    .bist_fail_addr (bist_fail_addr)
  );

endmodule
