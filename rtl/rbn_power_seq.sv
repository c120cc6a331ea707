// Power sequencer for the switched core domain.
module rbn_power_seq (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        power_on,        // CTRL.PWR_ON
  input  logic [15:0] timeout,         // PWR_TIMEOUT
  input  logic        pwr_sw_ack,
  output logic        pwr_sw_req,
  input  logic        core_busy,       // reg_busy after its clamp
  input  logic        sib_open,        // shell SIB update bit, tck domain
  output logic [2:0]  state,
  output logic        ack_synced,
  output logic        sib_open_synced,
  output logic        clock_enable,    // to the core_clk gate through a synchronizer
  output logic        clamp_open,      // 1 = clamps open
  output logic        core_reset,      // 1 = core reset requested
  output logic        core_on,         // registered copy of state ON
  output logic        lost,            // one-cycle pulse, pwr_sw_ack fell
  output logic        timed_out        // one-cycle pulse, no pwr_sw_ack in time
);

  localparam logic [2:0] OFF          = 3'd0;
  localparam logic [2:0] REQUEST      = 3'd1;
  localparam logic [2:0] CLOCK        = 3'd2;
  localparam logic [2:0] RESET        = 3'd3;
  localparam logic [2:0] ON           = 3'd4;
  localparam logic [2:0] CLAMP        = 3'd5;
  localparam logic [2:0] RELEASE      = 3'd6;
  localparam logic [2:0] WAIT_ACK_LOW = 3'd7;

  localparam logic [15:0] CLOCK_CYCLES   = 16'd4;
  localparam logic [15:0] RESET_CYCLES   = 16'd16;
  localparam logic [15:0] CLAMP_CYCLES   = 16'd4;
  localparam logic [15:0] RELEASE_CYCLES = 16'd4;

  // SYNCHRONIZERS
  logic busy_synced;

  // The acknowledge resets to 1 so that a stale high level is never mistaken
  // for a low one in the first cycles after hresetn.
  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (pwr_sw_ack),
    .q     (ack_synced)
  );

  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_synced)
  );

  rbn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sib_open_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (sib_open),
    .q     (sib_open_synced)
  );

  // STATE MACHINE
  logic        switch_request;
  logic [15:0] count;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= OFF;
      count          <= '0;
      clock_enable   <= 1'b0;
      clamp_open     <= 1'b0;
      core_reset     <= 1'b1;
      core_on        <= 1'b0;
      lost           <= 1'b0;
      timed_out      <= 1'b0;
    end else begin
      lost      <= 1'b0;
      timed_out <= 1'b0;
      count     <= count + 16'd1;

      case (state)
        OFF: begin
          if (switch_request) begin
            count <= '0;
            state <= CLAMP;
          end else if (power_on & !ack_synced) begin
            count <= '0;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!power_on) begin
            state <= WAIT_ACK_LOW;
          end else if (ack_synced) begin
            clock_enable <= 1'b1;
            count        <= '0;
            state        <= CLOCK;
          end else if (count == timeout) begin
            timed_out <= 1'b1;
            state <= WAIT_ACK_LOW;
          end
        end

        CLOCK, RESET, ON: begin
          if (!ack_synced) begin
            // Power lost. Clamps and reset are requested at once, and the
            // top holds the reset back until the stream clamps are set.
            clamp_open     <= 1'b0;
            core_reset     <= 1'b1;
            core_on        <= 1'b0;
            lost           <= 1'b1;
            count          <= '0;
            state          <= CLAMP;
          end else if (state == CLOCK) begin
            if (count == CLOCK_CYCLES - 16'd1) begin
              count <= '0;
              state <= RESET;
            end
          end else if (state == RESET) begin
            if (count == RESET_CYCLES - 16'd1) begin
              clamp_open <= 1'b1;
            end
            if (count == RESET_CYCLES) begin
              core_reset <= 1'b0;
              core_on    <= 1'b1;
              state      <= ON;
            end
          end else if (!power_on & !busy_synced & !sib_open_synced) begin
            clamp_open <= 1'b0;
            core_reset <= 1'b1;
            core_on    <= 1'b0;
            count      <= '0;
            state      <= CLAMP;
          end
        end

        CLAMP: begin
          if (count == CLAMP_CYCLES - 16'd1) begin
            clock_enable <= 1'b0;
            count        <= '0;
            state        <= RELEASE;
          end
        end

        RELEASE: begin
          if (count == RELEASE_CYCLES - 16'd1) begin
            state <= WAIT_ACK_LOW;
          end
        end

        default: begin
          if (!ack_synced) begin
            state <= OFF;
          end
        end
      endcase

      // An acknowledge that falls during power down is still a loss
      if ((state == CLAMP || state == RELEASE) && switch_request && !ack_synced) begin
        lost <= 1'b1;
      end
    end
  end

  // SWITCH REQUEST
  // hresetn leaves the request up while the board acknowledges it. The reset has
  // closed the clamps, asked for the core reset and stopped the clock, and after its
  // release the state machine goes from OFF through CLAMP and RELEASE and drops the
  // request, as in a normal power down. With the acknowledge low the domain is off,
  // so the request clears at once, at power-up too.
  logic request_next;
  logic request_clear_n;

  always_comb begin
    request_next = switch_request;
    case (state)
      OFF: begin
        if (power_on & !ack_synced) begin
          request_next = 1'b1;
        end
      end

      REQUEST: begin
        if (!power_on || (!ack_synced && count == timeout)) begin
          request_next = 1'b0;
        end
      end

      CLOCK, RESET, ON: begin
        if (!ack_synced) begin
          request_next = 1'b0;
        end
      end

      RELEASE: begin
        if (count == RELEASE_CYCLES - 16'd1) begin
          request_next = 1'b0;
        end
      end

      default: begin
      end
    endcase

    if ((state == CLAMP || state == RELEASE) && !ack_synced) begin
      request_next = 1'b0;
    end
  end

  assign request_clear_n = rst_n | pwr_sw_ack;

  always_ff @(posedge hclk or negedge request_clear_n) begin
    if (!request_clear_n) begin
      switch_request <= 1'b0;
    end else begin
      switch_request <= request_next;
    end
  end

  // TEST MODE
  assign pwr_sw_req = switch_request | test_mode;

endmodule
