// Bank slice: command decode, SRAM bank and tap selection onto the lane buses.
module rbn_bank_slice #(
  parameter int BANK  = 0,
  parameter int LANES = 2
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  write_valid,
  input  logic [3:0]            write_bank,
  input  logic [10:0]           write_addr,
  input  logic [63:0]           write_data,
  input  logic [LANES*4-1:0]    tap_valid,     // lane l, tap t at [4*l + t]
  input  logic [LANES*16-1:0]   tap_bank,
  input  logic [LANES*22-1:0]   tap_addr,      // lane l, reading r at [22*l + 11*r +: 11]
  input  logic [LANES*2-1:0]    tap_column,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [10:0]           bist_addr,
  input  logic [63:0]           bist_din,
  output logic [63:0]           dout,
  input  logic [LANES*64-1:0]   bus_in,        // lane l, tap t at [64*l + 16*t +: 16]
  output logic [LANES*64-1:0]   bus_out
);

  localparam int TAG_WIDTH = LANES*4 + 2;

  logic [LANES*4-1:0] hit;
  logic               read;
  logic               write;
  logic [10:0]        addr;
  logic [1:0]         column;
  logic [LANES*4-1:0] hit_late;
  logic [1:0]         column_late;
  logic [15:0]        sample_even;
  logic [15:0]        sample_odd;

  // DECODE
  // Address sources are ORed, since the scheduler grants a bank at most once a cycle.
  always_comb begin
    read   = 1'b0;
    write  = write_valid && (write_bank == 4'(BANK));
    addr   = write ? write_addr : '0;
    column = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 4; t++) begin
        hit[4*l + t] = tap_valid[4*l + t] && (tap_bank[16*l + 4*t +: 4] == 4'(BANK));
      end
      for (int r = 0; r < 2; r++) begin
        if (hit[4*l + 2*r] || hit[4*l + 2*r + 1]) begin
          addr = addr | tap_addr[22*l + 11*r +: 11];
        end
      end
      if (|hit[4*l +: 4]) begin
        column = column | tap_column[2*l +: 2];
      end
      read = read | (|hit[4*l +: 4]);
    end
  end

  // BANK
  rbn_sram_bank u_bank (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .read      (read),
    .write     (write),
    .addr      (addr),
    .wdata     (write_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout      (dout)
  );

  // TAG ALIGNMENT
  // Three stages: interface register, SRAM access, output register.
  rbn_delay #(
    .WIDTH (TAG_WIDTH),
    .DEPTH (3)
  ) u_tag_delay (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     ({hit, column}),
    .q     ({hit_late, column_late})
  );

  // TAP SELECT
  // Even taps take channel c0 of the word and odd taps channel c0 + 1.
  assign sample_even = dout[16*column_late +: 16];
  assign sample_odd  = dout[16*(2'(column_late + 2'd1)) +: 16];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 4; t++) begin
        if (hit_late[4*l + t]) begin
          bus_out[64*l + 16*t +: 16] = (t % 2 == 0) ? sample_even : sample_odd;
        end else begin
          bus_out[64*l + 16*t +: 16] = bus_in[64*l + 16*t +: 16];
        end
      end
    end
  end

endmodule
