// One view buffer bank: a 2048x64 SRAM with its interface and output registers.
module rbn_sram_bank (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [63:0] wdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [10:0] bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] dout
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [10:0] addr_q;
  logic [63:0] wdata_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [10:0] bist_addr_q;
  logic [63:0] bist_din_q;
  logic [63:0] sram_dout;

  // INTERFACE REGISTERS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q       <= 1'b0;
      wen_q       <= 1'b0;
      ren_q       <= 1'b0;
      addr_q      <= '0;
      wdata_q     <= '0;
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_din_q  <= '0;
    end else begin
      men_q       <= read | write;
      wen_q       <= write;
      ren_q       <= read;
      addr_q      <= addr;
      wdata_q     <= wdata;
      bist_en_q   <= bist_en;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_din_q  <= bist_din;
    end
  end

  // MACRO
  // Both bit masks are all ones because every write is a whole word.
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
    .A_CLK       (core_clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (core_clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   ({64{1'b1}})
  );

  // OUTPUT REGISTER
  // Nothing may sit between A_DOUT and this register: the macro's clock-to-output leaves no room.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= sram_dout;
    end
  end

endmodule
