// Two-entry stream register whose ready is a flop output.
module rbn_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             take;
  logic             main_free;

  assign accept    = in_valid & in_ready;
  assign take      = out_valid & out_ready;
  assign main_free = !out_valid | take;

  // CONTROL
  // in_ready is held low through reset so that nothing is taken before the domain runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid  <= skid_valid | accept;
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        in_ready   <= 1'b0;
      end else begin
        in_ready   <= !skid_valid;
      end
    end
  end

  // DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      skid_data <= '0;
    end else begin
      if (main_free) begin
        if (skid_valid) begin
          out_data <= skid_data;
        end else if (accept) begin
          out_data <= in_data;
        end
      end else if (accept) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
