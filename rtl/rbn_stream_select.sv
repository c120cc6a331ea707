// Input routing, bypass path and output source selection of the shell.
module rbn_stream_select (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clamp_request_open, // hclk register of the sequencer
  output logic        stream_enable,      // clamp register, 1 = open
  output logic        stream_clamp_open,  // clamp enable including test mode

  // Input port
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,

  // Output port
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,

  // Core side, after the clamps
  output logic        core_s_tvalid,
  input  logic        core_s_tready,
  output logic [63:0] core_s_tdata,
  output logic [15:0] core_s_tuser,
  output logic        core_s_tlast,
  input  logic        core_m_tvalid,
  output logic        core_m_tready,
  input  logic [63:0] core_m_tdata,
  input  logic [15:0] core_m_tuser,
  input  logic        core_m_tlast,
  input  logic        core_rebin,
  input  logic        core_busy           // clamped on hclk, so it is synchronized here
);

  localparam int BEAT = 64 + 16 + 1;

  // CROSSINGS
  logic clamp_request_sync;
  logic busy_sync;

  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_clamp_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (clamp_request_open),
    .q     (clamp_request_sync)
  );

  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  // CLAMP REGISTER
  // The clamps and the core reset both follow this flop, so the stream logic
  // only ever sees the core's outputs fall just after a core_clk edge.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= 1'b0;
    end else begin
      stream_enable <= clamp_request_sync;
    end
  end

  assign stream_clamp_open = stream_enable | test_mode;

  // INPUT REGISTER
  logic            head_valid;
  logic            head_ready;
  logic [BEAT-1:0] head_data;
  logic            head_last;

  rbn_skid_buffer #(.WIDTH(BEAT)) u_input_buffer (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  assign head_last = head_data[BEAT-1];

  // INPUT ROUTING
  logic rebin;            // core rebinning level, registered after the clamp
  logic reading_active;   // a reading has left the input register in part
  logic route_core;       // route of the reading in progress
  logic offered;          // first beat of a reading presented to the core
  logic head_to_core;
  logic head_discard;
  logic head_bypass;
  logic bypass_ready;

  assign head_to_core  = reading_active ? route_core : stream_clamp_open & (offered | rebin);
  assign core_s_tvalid = head_valid & head_to_core & stream_clamp_open;
  assign head_discard  = head_valid & head_to_core & !stream_clamp_open;
  assign head_bypass   = head_valid & !head_to_core;

  assign head_ready = (core_s_tvalid & core_s_tready) | head_discard | (head_bypass & bypass_ready);

  assign core_s_tdata = head_data[63:0];
  assign core_s_tuser = head_data[79:64];
  assign core_s_tlast = head_last;

  // A first beat once shown to the core stays with it, so its tvalid is never
  // withdrawn if rebinning falls while the core stalls.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rebin          <= 1'b0;
      reading_active <= 1'b0;
      route_core     <= 1'b0;
      offered        <= 1'b0;
    end else begin
      rebin <= core_rebin;
      if (head_valid & head_ready) begin
        reading_active <= !head_last;
        if (!reading_active) begin
          route_core <= head_to_core;
        end
      end
      offered <= core_s_tvalid & !core_s_tready & !reading_active;
    end
  end

  // BYPASS REGISTER
  logic            bypass_valid;
  logic [BEAT-1:0] bypass_data;
  logic            bypass_take;
  logic            source_core;
  logic            output_ready;

  assign bypass_take  = bypass_valid & !source_core & output_ready;
  assign bypass_ready = !bypass_valid | bypass_take;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
      bypass_data  <= '0;
    end else begin
      if (bypass_ready) begin
        bypass_valid <= head_bypass;
        if (head_bypass) begin
          bypass_data <= head_data;
        end
      end
    end
  end

  // OUTPUT SOURCE
  logic core_in_view;     // a view has begun and its tlast has not passed
  logic core_take;
  logic bypass_pending;
  logic to_core;
  logic to_bypass;

  assign core_m_tready  = source_core & output_ready;
  assign core_take      = core_m_tvalid & core_m_tready;
  assign bypass_pending = bypass_valid | head_bypass | (reading_active & !route_core);
  assign to_core        = !source_core & stream_clamp_open & rebin & !bypass_pending;
  assign to_bypass      = source_core & (!stream_clamp_open | (!rebin & !busy_sync & !core_in_view & !core_m_tvalid));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_core  <= 1'b0;
      core_in_view <= 1'b0;
    end else begin
      if (to_core) begin
        source_core <= 1'b1;
      end else if (to_bypass) begin
        source_core <= 1'b0;
      end

      if (!stream_clamp_open) begin
        core_in_view <= 1'b0;
      end else if (core_take) begin
        core_in_view <= !core_m_tlast;
      end
    end
  end

  // OUTPUT REGISTER
  logic            output_valid;
  logic [BEAT-1:0] output_data;
  logic [BEAT-1:0] m_axis_beat;

  assign output_valid = source_core ? core_m_tvalid : bypass_valid;
  assign output_data  = source_core ? {core_m_tlast, core_m_tuser, core_m_tdata} : bypass_data;

  rbn_skid_buffer #(.WIDTH(BEAT)) u_output_buffer (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (output_valid),
    .in_ready  (output_ready),
    .in_data   (output_data),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (m_axis_beat)
  );

  assign m_axis_tdata = m_axis_beat[63:0];
  assign m_axis_tuser = m_axis_beat[79:64];
  assign m_axis_tlast = m_axis_beat[BEAT-1];

endmodule
