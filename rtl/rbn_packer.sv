// Output packer: restores raster order from the lanes' rows and emits 64-bit beats.
module rbn_packer #(
  parameter int LANES       = 2,
  parameter int LEAD_DEPTH  = 8,
  parameter int DEPTH       = 16
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                session_start,
  input  logic [LANES-1:0]    result_valid,
  input  logic [LANES*16-1:0] result,
  output logic [LANES-1:0]    beat_taken,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic [63:0]         m_axis_tdata,
  output logic [15:0]         m_axis_tuser,
  output logic                m_axis_tlast,
  output logic                view_emitted
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // ROW BUFFERS
  // Lane 0 holds the first row of every group, which leaves as it is made, and needs a smaller
  // buffer. Every other lane keeps a whole row while the rows ahead of it leave.
  logic [LANES-1:0] beat_ready;
  logic [63:0]      head [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_row_buffer
    rbn_row_buffer #(
      .DEPTH ((l == 0) ? LEAD_DEPTH : DEPTH)
    ) u_row_buffer (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .result_valid (result_valid[l]),
      .result       (result[16*l +: 16]),
      .pop          (beat_taken[l]),
      .beat_ready   (beat_ready[l]),
      .head         (head[l])
    );
  end

  // RASTER ORDER
  logic [LANE_BITS-1:0] lane;
  logic [3:0]           beat;
  logic [6:0]           row;
  logic [15:0]          view_count;
  logic                 load;
  logic                 view_end;

  assign load     = (!m_axis_tvalid || m_axis_tready) && beat_ready[lane];
  assign view_end = (row == 7'd127) && (beat == 4'd11);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      beat_taken[l] = load && (lane == LANE_BITS'(l));
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane       <= '0;
      beat       <= '0;
      row        <= '0;
      view_count <= '0;
    end else begin
      if (load) begin
        if (beat == 4'd11) begin
          beat <= '0;
          row  <= row + 7'd1;
          lane <= (view_end || lane == LANE_BITS'(LANES - 1)) ? '0 : lane + 1'b1;
        end else begin
          beat <= beat + 4'd1;
        end
        if (view_end) begin
          view_count <= view_count + 16'd1;
        end
      end
      if (session_start) begin
        view_count <= '0;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tuser  <= '0;
      m_axis_tlast  <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= head[lane];
        m_axis_tuser  <= view_count;
        m_axis_tlast  <= view_end;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  assign view_emitted = m_axis_tvalid && m_axis_tready && m_axis_tlast;

endmodule
