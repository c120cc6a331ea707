// Test data register of one bank's march engine.
module rbn_bank_tdr (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        sel,
  input  logic        ce,
  input  logic        se,
  input  logic        ue,
  input  logic        si,
  output logic        so,
  output logic        start,          // START update bit
  input  logic        running,        // status, synchronized to tck
  input  logic        done,
  input  logic        fail,
  input  logic        refused,
  input  logic [10:0] fail_addr       // core_clk register, read once DONE is seen
);

  logic [15:0] shift;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      start <= 1'b0;
    end else begin
      if (sel & ce) begin
        shift <= {1'b0, fail_addr, refused, fail, done, running};
      end else if (sel & se) begin
        shift <= {shift[14:0], si};
      end

      if (sel & ue) begin
        start <= shift[0];
      end
    end
  end

  assign so = shift[15];

endmodule
