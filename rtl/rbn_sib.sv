// Segment insertion bit of the 1687 network.
module rbn_sib (
  input  logic tck,
  input  logic rst_n,
  input  logic sel,
  input  logic ce,
  input  logic se,
  input  logic ue,
  input  logic si,
  input  logic segment_so,     // end of the segment behind this bit
  input  logic hold,           // forces the bit closed outside shift
  output logic segment_sel,
  output logic open,
  output logic so
);

  logic shift_in;

  assign shift_in    = open ? segment_so : si;
  assign segment_sel = sel & open;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      so   <= 1'b0;
      open <= 1'b0;
    end else begin
      if (sel & ce) begin
        so <= open;
      end else if (sel & se) begin
        so <= shift_in;
      end

      if (hold & !se) begin
        open <= 1'b0;
      end else if (sel & ue) begin
        open <= so;
      end
    end
  end

endmodule
