// Shell side of the four-phase register bridge to the core.
module rbn_reg_bridge (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB side
  input  logic        access_valid,    // a core access waits in its data phase
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,     // OKAY in this cycle
  output logic        access_error,    // first cycle of ERROR
  output logic [31:0] access_rdata,
  output logic        ready_synced,

  // Core side, inputs after the clamps
  output logic        reg_req,
  output logic        reg_write,
  output logic [8:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ready
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RESPOND = 2'd2;

  // SYNCHRONIZERS
  logic ack_synced;

  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ready_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (reg_ready),
    .q     (ready_synced)
  );

  // Resets to 1 so that a new request waits for a real low acknowledge
  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (reg_ack),
    .q     (ack_synced)
  );

  // HANDSHAKE
  // reg_rdata is sampled once the synchronized acknowledge is seen. The core
  // holds it with reg_ack, so it has been stable for at least two hclk cycles.
  logic [1:0] state;
  logic       failed;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      failed       <= 1'b0;
      reg_req      <= 1'b0;
      reg_write    <= 1'b0;
      reg_addr     <= '0;
      reg_wdata    <= '0;
      access_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access_valid) begin
            if (!ready_synced) begin
              failed <= 1'b1;
              state  <= RESPOND;
            end else if (!ack_synced) begin
              reg_req   <= 1'b1;
              reg_write <= access_write;
              reg_addr  <= access_addr;
              reg_wdata <= access_wdata;
              state     <= REQUEST;
            end
          end
        end

        REQUEST: begin
          if (!ready_synced) begin
            reg_req <= 1'b0;
            failed  <= 1'b1;
            state   <= RESPOND;
          end else if (ack_synced) begin
            reg_req      <= 1'b0;
            access_rdata <= reg_rdata;
            failed       <= 1'b0;
            state        <= RESPOND;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign access_done  = (state == RESPOND) & !failed;
  assign access_error = (state == RESPOND) & failed;

endmodule
