// Shell SIB heading the 1687 segment, with its hold while the core is down.
module rbn_shell_sib (
  input  logic tck,
  input  logic rst_n,               // shell tck reset, synchronized
  input  logic test_mode,
  input  logic core_on,             // sequencer, hclk register
  input  logic core_ijtag_rst_n,    // reset going to the core's tck logic

  input  logic ijtag_sel,
  input  logic ijtag_ce,
  input  logic ijtag_se,
  input  logic ijtag_ue,
  input  logic ijtag_si,
  output logic ijtag_so,

  output logic core_sel,
  input  logic core_so,             // core ijtag_so after its clamp
  output logic core_open,           // clamp enable of the core's ijtag_so
  output logic open                 // SIB update bit
);

  // HOLD
  logic core_on_synced;
  logic core_tck_running;
  logic hold;

  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_hold_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (core_on),
    .q     (core_on_synced)
  );

  // Copies the core's own tck reset release, so the hold lasts until the
  // core's bank SIBs are known
  rbn_reset_sync u_core_reset_track (
    .clk       (tck),
    .rst_n     (core_ijtag_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_tck_running)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= !core_on_synced | !core_tck_running;
    end
  end

  assign core_open = !hold | test_mode;

  // SEGMENT INSERTION BIT
  rbn_sib u_sib (
    .tck         (tck),
    .rst_n       (rst_n),
    .sel         (ijtag_sel),
    .ce          (ijtag_ce),
    .se          (ijtag_se),
    .ue          (ijtag_ue),
    .si          (ijtag_si),
    .segment_so  (core_so),
    .hold        (hold & !test_mode),
    .segment_sel (core_sel),
    .open        (open),
    .so          (ijtag_so)
  );

endmodule
