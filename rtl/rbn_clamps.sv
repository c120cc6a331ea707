// Isolation clamps on every output of the switched core.
module rbn_clamps (
  input  logic        stream_open,    // core_clk clamp register, or test mode
  input  logic        register_open,  // hclk sequencer clamp, or test mode
  input  logic        ijtag_open,     // tck SIB hold released, or test mode

  // Stream outputs and rebinning level
  input  logic        core_s_tready,
  input  logic        core_m_tvalid,
  input  logic [63:0] core_m_tdata,
  input  logic [15:0] core_m_tuser,
  input  logic        core_m_tlast,
  input  logic        core_rebin,
  output logic        s_tready,
  output logic        m_tvalid,
  output logic [63:0] m_tdata,
  output logic [15:0] m_tuser,
  output logic        m_tlast,
  output logic        rebin,

  // Register bus and scan
  input  logic        core_ready,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_busy,
  input  logic [7:0]  core_scan_out,
  output logic        ready,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        busy,
  output logic [7:0]  scan_out,

  // 1687 segment
  input  logic        core_ijtag_so,
  output logic        ijtag_so
);

  // STREAM CLAMPS
  rbn_iso_and #(.WIDTH(84)) u_stream_iso (
    .a      ({core_rebin, core_m_tlast, core_m_tuser, core_m_tdata, core_m_tvalid, core_s_tready}),
    .enable (stream_open),
    .x      ({rebin, m_tlast, m_tuser, m_tdata, m_tvalid, s_tready})
  );

  // REGISTER BUS CLAMPS
  rbn_iso_and #(.WIDTH(35)) u_register_iso (
    .a      ({core_busy, core_rdata, core_ack, core_ready}),
    .enable (register_open),
    .x      ({busy, rdata, ack, ready})
  );

  // SCAN CLAMPS
  rbn_iso_and #(.WIDTH(8)) u_scan_iso (
    .a      (core_scan_out),
    .enable (register_open),
    .x      (scan_out)
  );

  // 1687 CLAMP
  rbn_iso_and #(.WIDTH(1)) u_ijtag_iso (
    .a      (core_ijtag_so),
    .enable (ijtag_open),
    .x      (ijtag_so)
  );

endmodule
