module rbn_ijtag_driver (
  input  logic tck,
  output logic sel,
  output logic ce,
  output logic se,
  output logic ue,
  output logic si,
  input  logic so
);

  localparam int MAX_LENGTH = 256;

  initial begin
    sel = 1'b0;
    ce = 1'b0;
    se = 1'b0;
    ue = 1'b0;
    si = 1'b0;
  end

  // One data register scan. Bit i of data_in is shifted in at the i-th shift edge and bit i
  // of data_out is ijtag_so before that edge, so after a scan of the exact path length both
  // index the path from ijtag_so towards ijtag_si. Inputs change at the falling edge of tck.
  task automatic scan(input int length, input logic [MAX_LENGTH-1:0] data_in, input bit capture,
                      input bit update, output logic [MAX_LENGTH-1:0] data_out);
    data_out = '0;
    @(negedge tck);
    sel = 1'b1;

    // capture
    if (capture) begin
      ce = 1'b1;
      @(negedge tck);
      ce = 1'b0;
    end

    // shift
    for (int i = 0; i < length; i++) begin
      se = 1'b1;
      si = data_in[i];
      #(1ns);
      data_out[i] = so;
      @(negedge tck);
    end
    se = 1'b0;
    si = 1'b0;

    // update
    if (update) begin
      ue = 1'b1;
      @(negedge tck);
      ue = 1'b0;
    end
    sel = 1'b0;
  endtask

  // Path length: a single one after a flush of zeros, without capture or update, so no
  // register behind an update stage changes.
  task automatic measure(output int length);
    logic [MAX_LENGTH-1:0] flush;
    logic [MAX_LENGTH-1:0] marker;
    logic [MAX_LENGTH-1:0] seen;
    flush = '0;
    marker = '0;
    marker[0] = 1'b1;
    scan(MAX_LENGTH, flush, 1'b0, 1'b0, seen);
    scan(MAX_LENGTH, marker, 1'b0, 1'b0, seen);
    length = -1;
    for (int i = MAX_LENGTH - 1; i >= 0; i--)
      if (seen[i])
        length = i;
  endtask

endmodule
