// March C- engine on the BIST port of one SRAM bank.
module rbn_bist_engine (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        start,           // synchronized level, a rise requests a march
  input  logic        allowed,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic        refused,
  output logic [10:0] fail_addr,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [10:0] bist_addr,
  output logic [63:0] bist_din,
  input  logic [63:0] dout
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] PREPARE = 3'd1;
  localparam logic [2:0] ENTER   = 3'd2;
  localparam logic [2:0] MARCH   = 3'd3;
  localparam logic [2:0] LEAVE   = 3'd4;
  localparam logic [2:0] DRAIN   = 3'd5;

  localparam logic [10:0] LAST_WORD = 11'd2047;

  // A read is checked on the fourth edge after its command is registered here
  localparam int READ_STAGES = 3;

  // MARCH POINTER
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic [2:0]  state;
  logic [2:0]  element;
  logic [10:0] address;
  logic        second;          // write half of a read-write element
  logic [1:0]  wait_count;

  logic        single;          // element with one operation per word
  logic        descending;
  logic        op_write;
  logic        op_value;        // value written, or expected on a read
  logic        last_word;
  logic        word_done;
  logic [10:0] next_address;
  logic [10:0] first_address;

  assign single     = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write   = (element == 3'd0) | second;
  assign last_word  = descending ? (address == 11'd0) : (address == LAST_WORD);
  assign word_done  = single | second;

  always_comb begin
    case (element)
      3'd1:    op_value = second;
      3'd2:    op_value = !second;
      3'd3:    op_value = second;
      3'd4:    op_value = !second;
      default: op_value = 1'b0;
    endcase
  end

  assign next_address  = descending ? address - 11'd1 : address + 11'd1;
  assign first_address = (element == 3'd2 || element == 3'd3) ? LAST_WORD : 11'd0;

  // START
  // start_last resets to 1, and so does START's synchronizer, so that a START
  // left at 1 in the TDR across a core reset is no rise: a march needs START
  // seen at 0 after the reset first.
  logic start_last;
  logic start_rise;

  assign start_rise = start & !start_last;

  // SEQUENCE
  // A_BIST_EN rises one cycle ahead of the first access and falls one cycle
  // after the last, with no access in either cycle, as the SRAM requires.
  logic din_value;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
      wait_count <= '0;
      start_last <= 1'b1;
      running    <= 1'b0;
      done       <= 1'b0;
      refused    <= 1'b0;
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      din_value  <= 1'b0;
    end else begin
      start_last <= start;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;

      if (start_rise & (running | !allowed)) begin
        refused <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_rise & allowed) begin
            running    <= 1'b1;
            done       <= 1'b0;
            refused    <= 1'b0;
            wait_count <= '0;
            state      <= PREPARE;
          end
        end

        PREPARE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            bist_en <= 1'b1;
            state   <= ENTER;
          end
        end

        ENTER: begin
          element <= '0;
          address <= '0;
          second  <= 1'b0;
          state   <= MARCH;
        end

        MARCH: begin
          bist_men  <= 1'b1;
          bist_wen  <= op_write;
          bist_ren  <= !op_write;
          bist_addr <= address;
          din_value <= op_value;

          if (!word_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_word) begin
              address <= next_address;
            end else if (element == 3'd5) begin
              state <= LEAVE;
            end else begin
              element <= element + 3'd1;
              address <= first_address;
            end
          end
        end

        LEAVE: begin
          bist_en    <= 1'b0;
          wait_count <= '0;
          state      <= DRAIN;
        end

        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            running <= 1'b0;
            done    <= 1'b1;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_din = {64{din_value}};

  // READ CHECK
  logic [READ_STAGES-1:0] check_valid;
  logic [READ_STAGES-1:0] check_expect;
  logic [10:0]            check_addr [READ_STAGES];
  logic                   mismatch;

  assign mismatch = check_valid[READ_STAGES-1]
                  & (check_expect[READ_STAGES-1] ? !(&dout) : (|dout));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid  <= '0;
      check_expect <= '0;
      for (int i = 0; i < READ_STAGES; i++) begin
        check_addr[i] <= '0;
      end
      fail      <= 1'b0;
      fail_addr <= '0;
    end else begin
      check_valid  <= {check_valid[READ_STAGES-2:0], bist_ren};
      check_expect <= {check_expect[READ_STAGES-2:0], din_value};
      check_addr[0] <= bist_addr;
      for (int i = 1; i < READ_STAGES; i++) begin
        check_addr[i] <= check_addr[i-1];
      end

      if (state == IDLE && start_rise && allowed) begin
        fail <= 1'b0;
      end else if (mismatch & !fail) begin
        fail      <= 1'b1;
        fail_addr <= check_addr[READ_STAGES-1];
      end
    end
  end

endmodule
