// View window: releases complete views to the lanes and keeps the low water mark.
module rbn_window #(
  parameter int LANES = 2
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               session,
  input  logic               session_start,
  input  logic               restart,
  input  logic [7:0]         count,          // readings accepted, modulo 192
  input  logic [3:0]         span,
  output logic [7:0]         low_water,
  output logic [LANES-1:0]   view_ready,     // to the geometry of each lane
  output logic [LANES*6-1:0] view_base,      // base / 4, modulo 48
  input  logic [LANES-1:0]   view_taken,
  input  logic [LANES-1:0]   view_issued,    // every read of the lane's rows granted
  input  logic               view_emitted,
  output logic               views_pending
);

  localparam int DEPTH = 16;

  logic [5:0]  queue [DEPTH];
  logic [4:0]  queue_count;
  logic [7:0]  next_base;
  logic [7:0]  next_base_up;
  logic        session_late;
  logic [4:0]  in_flight;
  logic [1:0]  geometry_offset [LANES];
  logic [1:0]  issue_offset [LANES];
  logic [8:0]  written;
  logic        release_view;
  logic        pop;
  logic [4:0]  push_slot;

  // RELEASE
  // A view is released once all 4 * SPAN of its readings are written. One cycle of grace after
  // the session ends lets the last reading's view go out.
  always_comb begin
    written = {1'b0, count} - {1'b0, next_base};
    if (written[8]) begin
      written = written + 9'd192;
    end
  end

  assign release_view = (session || session_late) && !session_start && !restart
                        && (queue_count != 5'(DEPTH))
                        && (written >= {3'd0, span, 2'b00});

  assign next_base_up = (next_base[7:2] == 6'd47) ? 8'd0 : {next_base[7:2] + 6'd1, 2'b00};

  // RETIRE
  // The oldest view leaves the window once every lane has had all its reads granted.
  always_comb begin
    pop = queue_count != '0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_offset[l] == 2'd0) begin
        pop = 1'b0;
      end
    end
  end

  assign push_slot = queue_count - (pop ? 5'd1 : 5'd0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
      queue_count  <= '0;
      next_base    <= '0;
      session_late <= 1'b0;
      in_flight    <= '0;
      for (int l = 0; l < LANES; l++) begin
        geometry_offset[l] <= '0;
        issue_offset[l]    <= '0;
      end
    end else begin
      session_late <= session;

      for (int i = 0; i < DEPTH; i++) begin
        if (release_view && (push_slot == 5'(i))) begin
          queue[i] <= next_base[7:2];
        end else if (pop) begin
          queue[i] <= (i == DEPTH - 1) ? '0 : queue[(i + 1) % DEPTH];
        end
      end
      queue_count <= queue_count + (release_view ? 5'd1 : 5'd0) - (pop ? 5'd1 : 5'd0);

      for (int l = 0; l < LANES; l++) begin
        geometry_offset[l] <= geometry_offset[l] + (view_taken[l] ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
        issue_offset[l]    <= issue_offset[l] + (view_issued[l] ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
      end

      in_flight <= in_flight + (release_view ? 5'd1 : 5'd0) - (view_emitted ? 5'd1 : 5'd0);

      // Views not yet released are dropped on a restart and outside a session.
      if (session_start) begin
        next_base <= '0;
      end else if (restart) begin
        next_base <= count;
      end else if (release_view) begin
        next_base <= next_base_up;
      end else if (!session && !session_late) begin
        next_base <= count;
      end
    end
  end

  // LANE VIEWS
  // A lane may run at most one view ahead of the oldest, which the packer enforces anyway.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      view_ready[l]        = (5'(geometry_offset[l]) < queue_count) && (geometry_offset[l] <= 2'd1);
      view_base[6*l +: 6]  = geometry_offset[l][0] ? queue[1] : queue[0];
    end
  end

  assign low_water     = (queue_count != '0) ? {queue[0], 2'b00} : next_base;
  assign views_pending = in_flight != '0;

endmodule
