// Row buffer of one lane: gathers results into beats and holds them for the packer.
module rbn_row_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        result_valid,
  input  logic [15:0] result,
  input  logic        pop,
  output logic        beat_ready,
  output logic [63:0] head
);

  localparam int POINTER = $clog2(DEPTH);

  logic [47:0]        collect;
  logic [1:0]         phase;
  logic               push;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   fill;

  assign push       = result_valid && (phase == 2'd3);
  assign beat_ready = fill != '0;

  // BEAT ASSEMBLY
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      collect       <= '0;
      phase         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (result_valid) begin
        phase   <= phase + 2'd1;
        collect <= {result, collect[47:16]};
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (push ? (POINTER+1)'(1) : '0) - (pop ? (POINTER+1)'(1) : '0);
    end
  end

  // STORAGE
  // Entries are clock gated rather than muxed, because each is written only once every DEPTH beats.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;

    rbn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push && (write_pointer == POINTER'(i))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= {result, collect};
      end
    end
  end

  // READ TREE
  logic [63:0] level [2*DEPTH-1];

  for (genvar i = 0; i < DEPTH; i++) begin : g_leaf
    assign level[DEPTH - 1 + i] = g_entry[i].data;
  end

  for (genvar i = DEPTH - 2; i >= 0; i--) begin : g_node
    localparam int DEPTH_BIT = POINTER - $clog2(i + 2);
    assign level[i] = read_pointer[DEPTH_BIT] ? level[2*i + 2] : level[2*i + 1];
  end

  assign head = level[0];

endmodule
