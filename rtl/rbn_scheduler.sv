// Bank scheduler: grants the banks each cycle to the writer and to the lanes' head samples.
module rbn_scheduler #(
  parameter int LANES = 2
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                write_valid,
  input  logic [3:0]          write_bank,
  input  logic [10:0]         write_addr,
  input  logic [63:0]         write_data,
  input  logic [LANES-1:0]    sample_valid,
  output logic [LANES-1:0]    queue_full,
  input  logic [LANES*16-1:0] sample_bank,
  input  logic [LANES*12-1:0] sample_slot,
  input  logic [LANES*5-1:0]  sample_row,
  input  logic [LANES*2-1:0]  sample_column,
  input  logic [LANES*16-1:0] sample_weight,    // lane l: wc in [16*l +: 8], wv in [16*l + 8 +: 8]
  input  logic [LANES-1:0]    sample_last,
  input  logic [LANES-1:0]    credit_ok,
  output logic [LANES-1:0]    sample_issued,
  output logic [LANES-1:0]    view_issued,
  output logic                cmd_write_valid,
  output logic [3:0]          cmd_write_bank,
  output logic [10:0]         cmd_write_addr,
  output logic [63:0]         cmd_write_data,
  output logic [LANES*4-1:0]  cmd_tap_valid,
  output logic [LANES*16-1:0] cmd_tap_bank,
  output logic [LANES*22-1:0] cmd_tap_addr,
  output logic [LANES*2-1:0]  cmd_tap_column,
  output logic [LANES-1:0]    cmd_done,
  output logic [LANES*16-1:0] cmd_weight
);

  localparam int ENTRY = 16 + 12 + 5 + 2 + 16 + 1;

  // LANE QUEUES
  // Two entries with a full flag from registers, which keeps the grant logic out of the geometry stall.
  logic [ENTRY-1:0] entry [LANES][2];
  logic             write_pointer [LANES];
  logic             read_pointer [LANES];
  logic [1:0]       fill [LANES];
  logic [ENTRY-1:0] head [LANES];
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] push;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    assign queue_full[l] = fill[l] == 2'd2;
    assign push[l]       = sample_valid[l] && !queue_full[l];
    assign head[l]       = entry[l][read_pointer[l]];
    assign head_valid[l] = fill[l] != 2'd0;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[l][0]      <= '0;
        entry[l][1]      <= '0;
        write_pointer[l] <= 1'b0;
        read_pointer[l]  <= 1'b0;
        fill[l]          <= '0;
      end else begin
        if (push[l]) begin
          entry[l][write_pointer[l]] <= {sample_last[l], sample_weight[16*l +: 16], sample_column[2*l +: 2],
                                         sample_row[5*l +: 5], sample_slot[12*l +: 12], sample_bank[16*l +: 16]};
          write_pointer[l] <= !write_pointer[l];
        end
        if (sample_issued[l]) begin
          read_pointer[l] <= !read_pointer[l];
        end
        fill[l] <= fill[l] + (push[l] ? 2'd1 : 2'd0) - (sample_issued[l] ? 2'd1 : 2'd0);
      end
    end
  end

  // GRANT
  // The writer takes its bank first. The lanes follow in an order that rotates every cycle, each
  // taking every tap whose bank is still free. Taps of one sample that fall on one bank are on one
  // word and share the read.
  logic [3:0]  granted [LANES];
  logic [3:0]  grant [LANES];
  logic [1:0]  rotation;
  logic [15:0] busy;
  logic [15:0] taken;
  int          lane;

  always_comb begin
    busy = '0;
    if (write_valid) begin
      busy[write_bank] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      grant[l] = '0;
    end
    for (int r = 0; r < LANES; r++) begin
      lane = int'(rotation) + r;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      taken = '0;
      for (int t = 0; t < 4; t++) begin
        if (head_valid[lane] && credit_ok[lane] && !granted[lane][t]
            && !busy[head[lane][4*t +: 4]]) begin
          grant[lane][t] = 1'b1;
          taken[head[lane][4*t +: 4]] = 1'b1;
        end
      end
      busy = busy | taken;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_issue
    assign sample_issued[l] = head_valid[l] && ((granted[l] | grant[l]) == 4'b1111);
    assign view_issued[l]   = sample_issued[l] && head[l][ENTRY-1];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      for (int l = 0; l < LANES; l++) begin
        granted[l] <= '0;
      end
    end else begin
      rotation <= (rotation == 2'(LANES - 1)) ? 2'd0 : rotation + 2'd1;
      for (int l = 0; l < LANES; l++) begin
        granted[l] <= sample_issued[l] ? 4'b0000 : (granted[l] | grant[l]);
      end
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write_valid <= 1'b0;
      cmd_write_bank  <= '0;
      cmd_write_addr  <= '0;
      cmd_write_data  <= '0;
      cmd_tap_valid   <= '0;
      cmd_tap_bank    <= '0;
      cmd_tap_addr    <= '0;
      cmd_tap_column  <= '0;
      cmd_done        <= '0;
      cmd_weight      <= '0;
    end else begin
      cmd_write_valid <= write_valid;
      cmd_write_bank  <= write_bank;
      cmd_write_addr  <= write_addr;
      cmd_write_data  <= write_data;
      for (int l = 0; l < LANES; l++) begin
        cmd_tap_valid[4*l +: 4]   <= grant[l];
        cmd_tap_bank[16*l +: 16]  <= head[l][15:0];
        cmd_tap_addr[22*l +: 11]  <= {head[l][21:16], head[l][32:28]};
        cmd_tap_addr[22*l + 11 +: 11] <= {head[l][27:22], head[l][32:28]};
        cmd_tap_column[2*l +: 2]  <= head[l][34:33];
        cmd_done[l]               <= sample_issued[l];
        cmd_weight[16*l +: 16]    <= head[l][50:35];
      end
    end
  end

endmodule
