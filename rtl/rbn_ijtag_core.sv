// The core's 1687 segment: one SIB and status register per bank.
module rbn_ijtag_core #(
  parameter int BANKS = 12
) (
  input  logic               tck,
  input  logic               ijtag_rst_n,
  input  logic               ijtag_sel,
  input  logic               ijtag_ce,
  input  logic               ijtag_se,
  input  logic               ijtag_ue,
  input  logic               ijtag_si,
  output logic               ijtag_so,
  input  logic               core_clk,
  input  logic               core_rst_n,
  output logic [BANKS-1:0]   bist_start,
  input  logic [BANKS-1:0]   bist_running,
  input  logic [BANKS-1:0]   bist_done,
  input  logic [BANKS-1:0]   bist_fail,
  input  logic [BANKS-1:0]   bist_refused,
  input  logic [BANKS*11-1:0] bist_fail_addr
);

  // CROSSINGS
  logic [BANKS-1:0] start_tck;
  logic [BANKS-1:0] running_tck;
  logic [BANKS-1:0] done_tck;
  logic [BANKS-1:0] fail_tck;
  logic [BANKS-1:0] refused_tck;

  // START keeps its level in the tck TDR across a core reset. Its copy on
  // core_clk resets to 1, so that the engine sees no rise until START has
  // been 0 (rbn_bist_engine's start_last resets to 1 as well).
  rbn_sync #(.WIDTH(BANKS), .RESET_VALUE('1)) u_start_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (start_tck),
    .q     (bist_start)
  );

  rbn_sync #(.WIDTH(4*BANKS), .RESET_VALUE('0)) u_status_sync (
    .clk   (tck),
    .rst_n (ijtag_rst_n),
    .d     ({bist_refused, bist_fail, bist_done, bist_running}),
    .q     ({refused_tck, fail_tck, done_tck, running_tck})
  );

  // BANK SEGMENTS
  // Bank 0 is nearest ijtag_si
  logic [BANKS:0] chain;

  assign chain[0] = ijtag_si;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic sel;
    logic tdr_so;
    logic unused_open;

    rbn_sib u_sib (
      .tck         (tck),
      .rst_n       (ijtag_rst_n),
      .sel         (ijtag_sel),
      .ce          (ijtag_ce),
      .se          (ijtag_se),
      .ue          (ijtag_ue),
      .si          (chain[b]),
      .segment_so  (tdr_so),
      .hold        (1'b0),
      .segment_sel (sel),
      .open        (unused_open),
      .so          (chain[b+1])
    );

    rbn_bank_tdr u_tdr (
      .tck       (tck),
      .rst_n     (ijtag_rst_n),
      .sel       (sel),
      .ce        (ijtag_ce),
      .se        (ijtag_se),
      .ue        (ijtag_ue),
      .si        (chain[b]),
      .so        (tdr_so),
      .start     (start_tck[b]),
      .running   (running_tck[b]),
      .done      (done_tck[b]),
      .fail      (fail_tck[b]),
      .refused   (refused_tck[b]),
      .fail_addr (bist_fail_addr[11*b +: 11])
    );
  end

  assign ijtag_so = chain[BANKS];

endmodule
