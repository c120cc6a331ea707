// Core register block on the core side of the register bridge.
module rbn_core_regs (
  input  logic              core_clk,
  input  logic              rst_n,

  // Register bus from the shell
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [8:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_ready,

  // Settings
  output logic              enable,
  output logic [3:0]        span,
  output logic [48*12-1:0]  view_off,
  output logic [48*13-1:0]  chan_pos,
  output logic [4*8-1:0]    focal_view,
  output logic [4*9-1:0]    focal_chan,

  // Status from the datapath
  input  logic              busy,
  input  logic              view_done,
  input  logic              error_length,
  input  logic              error_index,
  input  logic              error_focal
);

  localparam int CHANNELS  = 48;
  localparam int POSITIONS = 4;
  localparam int TABLES    = CHANNELS + POSITIONS;

  localparam logic [8:0] ADDR_CTRL   = 9'h000;
  localparam logic [8:0] ADDR_STATUS = 9'h001;
  localparam logic [8:0] ADDR_ERROR  = 9'h002;
  localparam logic [8:0] ADDR_FOCAL  = 9'h004;  // four words
  localparam logic [8:0] ADDR_GEOM   = 9'h040;  // 48 words

  // REQUEST SYNCHRONIZER
  // Resets to 1, so the core raises ready only after a real low request has
  // passed both stages. A write cut short by a core reset then never lands.
  logic req_synced;

  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_synced)
  );

  // DECODE
  logic       access;
  logic       write_access;
  logic       is_focal;
  logic       is_geom;
  logic [1:0] focal_index;
  logic [5:0] geom_index;

  assign access       = req_synced & reg_ready & !reg_ack;
  assign write_access = access & reg_write;
  assign is_focal     = (reg_addr[8:2] == ADDR_FOCAL[8:2]);
  assign is_geom      = (reg_addr[8:6] == ADDR_GEOM[8:6]) & (reg_addr[5:0] < 6'(CHANNELS));
  assign focal_index  = reg_addr[1:0];
  assign geom_index   = reg_addr[5:0];

  // HANDSHAKE
  logic [31:0] read_value;
  logic        unused_wdata;

  assign unused_wdata = ^{reg_wdata[31:29], reg_wdata[15:12]};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (!req_synced) begin
        reg_ready <= 1'b1;
        reg_ack   <= 1'b0;
      end else if (access) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_value;
      end
    end
  end

  // CONTROL AND ERRORS
  logic              tables_valid;
  logic [TABLES-1:0] written;
  logic [3:0]        span_value;
  logic [15:0]       views;
  logic [3:0]        errors;        // REFUSED, FOCAL, INDEX, LENGTH
  logic              table_write;
  logic              ctrl_write;
  logic              refused;
  logic [3:0]        error_set;
  logic [3:0]        error_clear;

  assign tables_valid = &written;
  assign table_write  = write_access & (is_focal | is_geom);
  assign ctrl_write   = write_access & (reg_addr == ADDR_CTRL);

  always_comb begin
    refused = 1'b0;
    if (table_write & (enable | busy)) begin
      refused = 1'b1;
    end
    if (ctrl_write & reg_wdata[0] & !enable & (!tables_valid | busy)) begin
      refused = 1'b1;
    end
  end

  assign error_set   = {refused, error_focal, error_index, error_length};
  assign error_clear = (write_access && reg_addr == ADDR_ERROR) ? reg_wdata[3:0] : 4'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      span_value <= 4'd15;
      views      <= '0;
      errors     <= '0;
    end else begin
      if (ctrl_write) begin
        if (!reg_wdata[0]) begin
          enable <= 1'b0;
        end else if (tables_valid & !busy) begin
          enable <= 1'b1;
        end
        if (!enable & !busy) begin
          span_value <= reg_wdata[11:8];
        end
      end

      if (view_done) begin
        views <= views + 16'd1;
      end

      errors <= error_set | (errors & ~error_clear);
    end
  end

  assign span = (span_value < 4'd2) ? 4'd2 : span_value;

  // TABLES
  logic [11:0] view_offset  [CHANNELS];
  logic [12:0] chan_offset  [CHANNELS];
  logic [7:0]  focal_shift  [POSITIONS];
  logic [8:0]  focal_offset [POSITIONS];
  logic        table_taken;

  assign table_taken = table_write & !enable & !busy;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      for (int u = 0; u < CHANNELS; u++) begin
        view_offset[u] <= '0;
        chan_offset[u] <= '0;
      end
      for (int p = 0; p < POSITIONS; p++) begin
        focal_shift[p]  <= '0;
        focal_offset[p] <= '0;
      end
    end else if (table_taken) begin
      if (is_geom) begin
        view_offset[geom_index] <= reg_wdata[11:0];
        chan_offset[geom_index] <= reg_wdata[28:16];
        written[geom_index]     <= 1'b1;
      end
      if (is_focal) begin
        focal_shift[focal_index]       <= reg_wdata[7:0];
        focal_offset[focal_index]      <= reg_wdata[24:16];
        written[CHANNELS + int'(focal_index)] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int u = 0; u < CHANNELS; u++) begin
      view_off[12*u +: 12] = view_offset[u];
      chan_pos[13*u +: 13] = chan_offset[u];
    end
    for (int p = 0; p < POSITIONS; p++) begin
      focal_view[8*p +: 8] = focal_shift[p];
      focal_chan[9*p +: 9] = focal_offset[p];
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (is_geom) begin
      read_value = {3'd0, chan_offset[geom_index], 4'd0, view_offset[geom_index]};
    end else if (is_focal) begin
      read_value = {7'd0, focal_offset[focal_index], 8'd0, focal_shift[focal_index]};
    end else begin
      case (reg_addr)
        ADDR_CTRL:   read_value = {20'd0, span_value, 7'd0, enable};
        ADDR_STATUS: read_value = {views, 13'd0, tables_valid, busy, enable};
        ADDR_ERROR:  read_value = {28'd0, errors};
        default:     read_value = 32'd0;
      endcase
    end
  end

endmodule
