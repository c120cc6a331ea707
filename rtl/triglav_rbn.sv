// Always-on shell of the rebinner, with the switched core as u_core.
module triglav_rbn (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        tck,
  input  logic        ijtag_rst_n,

  // Input stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,

  // Output stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Power handshake
  output logic        pwr_sw_req,
  input  logic        pwr_sw_ack,

  // 1687 segment
  input  logic        ijtag_sel,
  input  logic        ijtag_ce,
  input  logic        ijtag_se,
  input  logic        ijtag_ue,
  input  logic        ijtag_si,
  output logic        ijtag_so,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic hresetn_synced;
  logic core_rst_n_synced;
  logic ijtag_rst_n_synced;

  rbn_reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hresetn_synced)
  );

  rbn_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_synced)
  );

  rbn_reset_sync u_tck_reset_sync (
    .clk       (tck),
    .rst_n     (ijtag_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ijtag_rst_n_synced)
  );

  // CORE SIDE NETS
  logic        core_s_tvalid;
  logic        core_s_tready;
  logic [63:0] core_s_tdata;
  logic [15:0] core_s_tuser;
  logic        core_s_tlast;
  logic        core_m_tvalid;
  logic        core_m_tready;
  logic [63:0] core_m_tdata;
  logic [15:0] core_m_tuser;
  logic        core_m_tlast;
  logic        core_reg_req;
  logic        core_reg_write;
  logic [8:0]  core_reg_addr;
  logic [31:0] core_reg_wdata;
  logic        core_reg_ack;
  logic [31:0] core_reg_rdata;
  logic        core_reg_ready;
  logic        core_reg_rebin;
  logic        core_reg_busy;
  logic        core_ijtag_sel;
  logic        core_ijtag_so;
  logic [7:0]  core_scan_out;

  // Clamped copies
  logic        clamped_s_tready;
  logic        clamped_m_tvalid;
  logic [63:0] clamped_m_tdata;
  logic [15:0] clamped_m_tuser;
  logic        clamped_m_tlast;
  logic        clamped_rebin;
  logic        clamped_ready;
  logic        clamped_ack;
  logic [31:0] clamped_rdata;
  logic        clamped_busy;
  logic [7:0]  clamped_scan_out;
  logic        clamped_ijtag_so;

  // POWER SEQUENCER
  logic        power_on;
  logic [15:0] timeout;
  logic [2:0]  seq_state;
  logic        ack_synced;
  logic        sib_open;
  logic        sib_open_synced;
  logic        clock_enable;
  logic        clamp_open;
  logic        core_reset;
  logic        core_on;
  logic        lost;
  logic        timed_out;

  rbn_power_seq u_seq (
    .hclk            (hclk),
    .rst_n           (hresetn_synced),
    .test_mode       (test_mode),
    .power_on        (power_on),
    .timeout         (timeout),
    .pwr_sw_ack      (pwr_sw_ack),
    .pwr_sw_req      (pwr_sw_req),
    .core_busy       (clamped_busy),
    .sib_open        (sib_open),
    .state           (seq_state),
    .ack_synced      (ack_synced),
    .sib_open_synced (sib_open_synced),
    .clock_enable    (clock_enable),
    .clamp_open      (clamp_open),
    .core_reset      (core_reset),
    .core_on         (core_on),
    .lost            (lost),
    .timed_out       (timed_out)
  );

  // AHB-LITE SLAVE AND BRIDGE
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        ready_synced;

  rbn_ahb_slave u_ahb (
    .hclk            (hclk),
    .rst_n           (hresetn_synced),
    .bus_rst_n       (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata),
    .ready_synced    (ready_synced),
    .power_on        (power_on),
    .timeout         (timeout),
    .state           (seq_state),
    .core_on         (core_on),
    .ack_synced      (ack_synced),
    .sib_open_synced (sib_open_synced),
    .lost            (lost),
    .timed_out       (timed_out)
  );

  rbn_reg_bridge u_bridge (
    .hclk         (hclk),
    .rst_n        (hresetn_synced),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .ready_synced (ready_synced),
    .reg_req      (core_reg_req),
    .reg_write    (core_reg_write),
    .reg_addr     (core_reg_addr),
    .reg_wdata    (core_reg_wdata),
    .reg_ack      (clamped_ack),
    .reg_rdata    (clamped_rdata),
    .reg_ready    (clamped_ready)
  );

  // STREAMS
  logic stream_enable;
  logic stream_clamp_open;

  rbn_stream_select u_stream (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_synced),
    .test_mode          (test_mode),
    .clamp_request_open (clamp_open),
    .stream_enable      (stream_enable),
    .stream_clamp_open  (stream_clamp_open),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tlast       (m_axis_tlast),
    .core_s_tvalid      (core_s_tvalid),
    .core_s_tready      (clamped_s_tready),
    .core_s_tdata       (core_s_tdata),
    .core_s_tuser       (core_s_tuser),
    .core_s_tlast       (core_s_tlast),
    .core_m_tvalid      (clamped_m_tvalid),
    .core_m_tready      (core_m_tready),
    .core_m_tdata       (clamped_m_tdata),
    .core_m_tuser       (clamped_m_tuser),
    .core_m_tlast       (clamped_m_tlast),
    .core_rebin         (clamped_rebin),
    .core_busy          (clamped_busy)
  );

  // SHELL SIB
  logic core_ijtag_rst_n;
  logic ijtag_open;

  rbn_shell_sib u_sib (
    .tck              (tck),
    .rst_n            (ijtag_rst_n_synced),
    .test_mode        (test_mode),
    .core_on          (core_on),
    .core_ijtag_rst_n (core_ijtag_rst_n),
    .ijtag_sel        (ijtag_sel),
    .ijtag_ce         (ijtag_ce),
    .ijtag_se         (ijtag_se),
    .ijtag_ue         (ijtag_ue),
    .ijtag_si         (ijtag_si),
    .ijtag_so         (ijtag_so),
    .core_sel         (core_ijtag_sel),
    .core_so          (clamped_ijtag_so),
    .core_open        (ijtag_open),
    .open             (sib_open)
  );

  // CLAMPS
  rbn_clamps u_clamps (
    .stream_open   (stream_clamp_open),
    .register_open (clamp_open | test_mode),
    .ijtag_open    (ijtag_open),
    .core_s_tready (core_s_tready),
    .core_m_tvalid (core_m_tvalid),
    .core_m_tdata  (core_m_tdata),
    .core_m_tuser  (core_m_tuser),
    .core_m_tlast  (core_m_tlast),
    .core_rebin    (core_reg_rebin),
    .s_tready      (clamped_s_tready),
    .m_tvalid      (clamped_m_tvalid),
    .m_tdata       (clamped_m_tdata),
    .m_tuser       (clamped_m_tuser),
    .m_tlast       (clamped_m_tlast),
    .rebin         (clamped_rebin),
    .core_ready    (core_reg_ready),
    .core_ack      (core_reg_ack),
    .core_rdata    (core_reg_rdata),
    .core_busy     (core_reg_busy),
    .core_scan_out (core_scan_out),
    .ready         (clamped_ready),
    .ack           (clamped_ack),
    .rdata         (clamped_rdata),
    .busy          (clamped_busy),
    .scan_out      (clamped_scan_out),
    .core_ijtag_so (core_ijtag_so),
    .ijtag_so      (clamped_ijtag_so)
  );

  // CORE CLOCK AND RESETS
  logic clock_enable_synced;
  logic core_clk_gated;
  logic core_held;
  logic core_core_rst_n;

  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_clock_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_synced),
    .d     (clock_enable),
    .q     (clock_enable_synced)
  );

  // The clock runs on until the stream clamp register is set. After hresetn
  // both requests fall together, and a core stopped before its clamps would
  // hold a beat that the shell has already taken.
  rbn_clock_gate u_core_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable_synced | stream_enable),
    .test_enable (test_mode),
    .gclk        (core_clk_gated)
  );

  // The sequencer's reset request reaches the core only once the stream
  // clamp register is set, so the stream logic never sees the core's outputs
  // fall in mid-cycle.
  assign core_held        = core_reset & !stream_enable & !test_mode;
  assign core_core_rst_n  = core_rst_n & !core_held;
  assign core_ijtag_rst_n = ijtag_rst_n & !core_held;

  // CORE
  rbn_core u_core (
    .core_clk      (core_clk_gated),
    .core_rst_n    (core_core_rst_n),
    .tck           (tck),
    .ijtag_rst_n   (core_ijtag_rst_n),
    .s_axis_tvalid (core_s_tvalid),
    .s_axis_tready (core_s_tready),
    .s_axis_tdata  (core_s_tdata),
    .s_axis_tuser  (core_s_tuser),
    .s_axis_tlast  (core_s_tlast),
    .m_axis_tvalid (core_m_tvalid),
    .m_axis_tready (core_m_tready),
    .m_axis_tdata  (core_m_tdata),
    .m_axis_tuser  (core_m_tuser),
    .m_axis_tlast  (core_m_tlast),
    .reg_req       (core_reg_req),
    .reg_write     (core_reg_write),
    .reg_addr      (core_reg_addr),
    .reg_wdata     (core_reg_wdata),
    .reg_ack       (core_reg_ack),
    .reg_rdata     (core_reg_rdata),
    .reg_ready     (core_reg_ready),
    .reg_rebin     (core_reg_rebin),
    .reg_busy      (core_reg_busy),
    .ijtag_sel     (core_ijtag_sel),
    .ijtag_ce      (ijtag_ce),
    .ijtag_se      (ijtag_se),
    .ijtag_ue      (ijtag_ue),
    .ijtag_si      (ijtag_si),
    .ijtag_so      (core_ijtag_so),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:2]),
    .scan_out      (core_scan_out)
  );

  // SCAN
  // Shell chains are stitched by the flow, so their outputs are tied here
  logic unused_shell_scan_in;

  assign unused_shell_scan_in = ^scan_in[1:0];
  assign scan_out             = {clamped_scan_out, 2'b00};

endmodule
