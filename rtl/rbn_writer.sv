// Input writer: checks readings and writes their beats into the view buffer.
module rbn_writer #(
  parameter int K = 5
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        start_allowed,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [7:0]  low_water,       // count space, modulo 192
  output logic        session,
  output logic        session_start,
  output logic        restart,
  output logic [7:0]  count,           // readings accepted, modulo 192
  output logic        write_valid,
  output logic [3:0]  write_bank,
  output logic [10:0] write_addr,
  output logic [63:0] write_data,
  output logic        error_length,
  output logic        error_index,
  output logic        error_focal
);

  function automatic logic [3:0] rotation(input logic [3:0] residue);
    rotation = '0;
    for (int i = 0; i < 12; i++) begin
      if (residue == 4'(i)) begin
        rotation = 4'((K * i) % 12);
      end
    end
  endfunction

  logic        head_valid;
  logic        head_ready;
  logic [63:0] head_data;
  logic [15:0] head_user;
  logic        head_last;

  logic        hunt;
  logic        in_reading;
  logic        writing;
  logic [5:0]  row;
  logic [2:0]  quad;
  logic [3:0]  residue;            // count modulo 12
  logic [3:0]  rho;
  logic [13:0] next_index;

  logic        first;
  logic        index_ok;
  logic        focal_ok;
  logic        last_word;
  logic        start_write;
  logic        check_fail;
  logic        writing_now;
  logic        do_write;
  logic        length_error;
  logic        window_ok;
  logic        pop;
  logic [8:0]  distance;
  logic [4:0]  bank_sum;
  logic [7:0]  count_up;
  logic [3:0]  residue_up;
  logic [7:0]  count_round;
  logic [3:0]  residue_round;

  // INPUT BUFFER
  rbn_skid_buffer #(
    .WIDTH (81)
  ) u_input (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_last, head_user, head_data})
  );

  // BEAT DECISION
  assign first     = !in_reading;
  assign index_ok  = head_user[13:0] == next_index;
  assign focal_ok  = head_user[15:14] == count[1:0];
  assign last_word = (row == 6'd63) && (quad == 3'd5);

  assign start_write  = session && (hunt ? (head_user[15:14] == 2'd0) : (index_ok && focal_ok));
  assign check_fail   = first && session && !hunt && !(index_ok && focal_ok);
  assign writing_now  = first ? start_write : (session && writing);
  assign do_write     = writing_now && (head_last == last_word);
  assign length_error = writing_now && (head_last != last_word);

  // Reading n may be written only while n < low water + 64.
  always_comb begin
    distance = {1'b0, count} - {1'b0, low_water};
    if (distance[8]) begin
      distance = distance + 9'd192;
    end
  end
  assign window_ok = distance < 9'd64;

  // Hold the input while the views of the last session drain, rather than drop readings of the next.
  assign head_ready = !(enable && !session) && (!do_write || window_ok);
  assign pop        = head_valid && head_ready;

  // COUNT ARITHMETIC
  assign count_up   = (count == 8'd191) ? 8'd0 : count + 8'd1;
  assign residue_up = (residue == 4'd11) ? 4'd0 : residue + 4'd1;

  always_comb begin
    count_round   = count;
    residue_round = residue;
    if (count[1:0] != 2'd0) begin
      count_round = (count[7:2] == 6'd47) ? 8'd0 : {count[7:2] + 6'd1, 2'b00};
      residue_round = (residue[3:2] == 2'd2) ? 4'd0 : {residue[3:2] + 2'd1, 2'b00};
    end
  end

  // Word w = 6 * row + quad goes to bank (w + rho) mod 12, and w mod 12 = 6 * row[0] + quad.
  always_comb begin
    bank_sum = 5'(quad) + 5'(rho) + (row[0] ? 5'd6 : 5'd0);
    if (bank_sum >= 5'd12) begin
      bank_sum = bank_sum - 5'd12;
    end
  end

  // READING STATE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      session       <= 1'b0;
      session_start <= 1'b0;
      restart       <= 1'b0;
      hunt          <= 1'b1;
      in_reading    <= 1'b0;
      writing       <= 1'b0;
      row           <= '0;
      quad          <= '0;
      count         <= '0;
      residue       <= '0;
      rho           <= '0;
      next_index    <= '0;
      error_length  <= 1'b0;
      error_index   <= 1'b0;
      error_focal   <= 1'b0;
    end else begin
      session_start <= 1'b0;
      restart       <= 1'b0;
      error_length  <= 1'b0;
      error_index   <= 1'b0;
      error_focal   <= 1'b0;

      if (pop) begin
        in_reading <= !head_last;
        writing    <= writing_now && !length_error && !head_last;

        if (first && start_write) begin
          hunt       <= 1'b0;
          next_index <= head_user[13:0] + 14'd1;
        end

        if (do_write) begin
          quad <= (quad == 3'd5) ? 3'd0 : quad + 3'd1;
          row  <= (quad == 3'd5) ? row + 6'd1 : row;
        end

        if (head_last) begin
          row  <= '0;
          quad <= '0;
        end

        if (do_write && last_word) begin
          count   <= count_up;
          residue <= residue_up;
          rho     <= rotation(residue_up);
        end

        // Malformed reading: round the count up to the next focal cycle and hunt for focal position 0.
        if (check_fail || length_error) begin
          restart      <= 1'b1;
          hunt         <= 1'b1;
          row          <= '0;
          quad         <= '0;
          count        <= count_round;
          residue      <= residue_round;
          rho          <= rotation(residue_round);
          error_index  <= check_fail && !index_ok;
          error_focal  <= check_fail && !focal_ok;
          error_length <= length_error;
        end
      end

      // Session control
      if (!enable) begin
        session <= 1'b0;
        writing <= 1'b0;
      end else if (!session && start_allowed) begin
        session       <= 1'b1;
        session_start <= 1'b1;
        hunt          <= 1'b1;
        writing       <= 1'b0;
        row           <= '0;
        quad          <= '0;
        count         <= '0;
        residue       <= '0;
        rho           <= '0;
      end
    end
  end

  // WRITE COMMAND
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank  <= '0;
      write_addr  <= '0;
      write_data  <= '0;
    end else begin
      write_valid <= pop && do_write;
      if (pop && do_write) begin
        write_bank <= bank_sum[3:0];
        write_addr <= {count[5:0], row[5:1]};
        write_data <= head_data;
      end
    end
  end

endmodule
