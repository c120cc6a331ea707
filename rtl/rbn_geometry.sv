// Ray geometry of one lane: walks its output samples and places their four taps.
module rbn_geometry #(
  parameter int LANES = 2,
  parameter int LANE  = 0,
  parameter int K     = 5
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [3:0]        span,
  input  logic [48*12-1:0]  view_off,
  input  logic [48*13-1:0]  chan_pos,
  input  logic [4*8-1:0]    focal_view,
  input  logic [4*9-1:0]    focal_chan,
  input  logic              view_ready,
  input  logic [5:0]        view_base,       // base / 4, modulo 48
  output logic              view_taken,
  input  logic              stall,
  output logic              sample_valid,
  output logic [15:0]       sample_bank,     // tap t at [4*t +: 4]
  output logic [11:0]       sample_slot,     // reading n0 in 5:0, n1 in 11:6
  output logic [4:0]        sample_row,      // input row / 2
  output logic [1:0]        sample_column,   // c0 mod 4
  output logic [7:0]        weight_channel,
  output logic [7:0]        weight_view,
  output logic              sample_last
);

  function automatic logic [1:0] modulo3(input logic [5:0] value);
    logic [2:0] rest;
    rest = '0;
    for (int i = 5; i >= 0; i--) begin
      rest = {rest[1:0], value[i]};
      if (rest >= 3'd3) begin
        rest = rest - 3'd3;
      end
    end
    modulo3 = rest[1:0];
  endfunction

  // Rotation of reading n = 4 * a + p from a mod 3 and p.
  function automatic logic [3:0] rotation(input logic [1:0] cycle, input logic [1:0] focal);
    rotation = '0;
    for (int a = 0; a < 3; a++) begin
      for (int f = 0; f < 4; f++) begin
        if (cycle == 2'(a) && focal == 2'(f)) begin
          rotation = 4'((K * (4*a + f)) % 12);
        end
      end
    end
  endfunction

  function automatic logic [3:0] bank_of(input logic [3:0] word, input logic [3:0] rho);
    logic [4:0] sum;
    sum = 5'(word) + 5'(rho);
    if (sum >= 5'd12) begin
      sum = sum - 5'd12;
    end
    bank_of = sum[3:0];
  endfunction

  localparam int ROW_LAST = 127 - ((127 - LANE) % LANES);

  // WALK
  logic       active;
  logic [5:0] column;
  logic [6:0] view_row;
  logic [3:0] base;               // base / 4, modulo 16
  logic [1:0] base_mod3;
  logic       issue;
  logic       issue_last;

  assign issue      = active && !stall;
  assign issue_last = (column == 6'd47) && (view_row == 7'(ROW_LAST));
  assign view_taken = !active && view_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      column    <= '0;
      view_row  <= 7'(LANE);
      base      <= '0;
      base_mod3 <= '0;
    end else begin
      if (view_taken) begin
        active    <= 1'b1;
        column    <= '0;
        view_row  <= 7'(LANE);
        base      <= view_base[3:0];
        base_mod3 <= modulo3(view_base);
      end else if (issue) begin
        if (column == 6'd47) begin
          column   <= '0;
          view_row <= view_row + 7'(LANES);
          if (issue_last) begin
            active <= 1'b0;
          end
        end else begin
          column <= column + 6'd1;
        end
      end
    end
  end

  // STAGE 1: TABLE LOOKUP
  logic        s1_valid;
  logic        s1_last;
  logic [11:0] s1_view_off;
  logic [12:0] s1_chan_pos;
  logic [7:0]  s1_focal_view;
  logic [8:0]  s1_focal_chan;
  logic [6:1]  s1_row;
  logic [1:0]  s1_focal;
  logic [3:0]  s1_base;
  logic [1:0]  s1_base_mod3;
  logic [1:0]  focal;

  assign focal = {view_row[0], column[0]};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_last       <= 1'b0;
      s1_view_off   <= '0;
      s1_chan_pos   <= '0;
      s1_focal_view <= '0;
      s1_focal_chan <= '0;
      s1_row        <= '0;
      s1_focal      <= '0;
      s1_base       <= '0;
      s1_base_mod3  <= '0;
    end else if (!stall) begin
      s1_valid      <= issue;
      s1_last       <= issue_last;
      s1_view_off   <= view_off[12*column +: 12];
      s1_chan_pos   <= chan_pos[13*column +: 13];
      s1_focal_view <= focal_view[8*focal +: 8];
      s1_focal_chan <= focal_chan[9*focal +: 9];
      s1_row        <= view_row[6:1];
      s1_focal      <= focal;
      s1_base       <= base;
      s1_base_mod3  <= base_mod3;
    end
  end

  // STAGE 2: OFFSETS
  logic               s2_valid;
  logic               s2_last;
  logic [12:0]        s2_view_pos;
  logic signed [14:0] s2_chan_pos;
  logic [6:1]         s2_row;
  logic [1:0]         s2_focal;
  logic [3:0]         s2_base;
  logic [1:0]         s2_base_mod3;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_last      <= 1'b0;
      s2_view_pos  <= '0;
      s2_chan_pos  <= '0;
      s2_row       <= '0;
      s2_focal     <= '0;
      s2_base      <= '0;
      s2_base_mod3 <= '0;
    end else if (!stall) begin
      s2_valid     <= s1_valid;
      s2_last      <= s1_last;
      s2_view_pos  <= 13'(s1_view_off) + 13'(s1_focal_view);
      s2_chan_pos  <= $signed({2'b00, s1_chan_pos}) + 15'($signed(s1_focal_chan));
      s2_row       <= s1_row;
      s2_focal     <= s1_focal;
      s2_base      <= s1_base;
      s2_base_mod3 <= s1_base_mod3;
    end
  end

  // STAGE 3: CLAMPS
  logic        s3_valid;
  logic        s3_last;
  logic [3:0]  s3_view_step;     // mi
  logic [7:0]  s3_view_weight;   // wv
  logic [4:0]  s3_channel;       // c0
  logic [7:0]  s3_chan_weight;   // wc
  logic [6:1]  s3_row;
  logic [1:0]  s3_focal;
  logic [3:0]  s3_base;
  logic [1:0]  s3_base_mod3;
  logic [11:0] view_limit;
  logic [11:0] view_pos;
  logic [12:0] chan_pos_clamped;

  assign view_limit = {span - 4'd2, 8'hFF};

  always_comb begin
    view_pos = (s2_view_pos > 13'(view_limit)) ? view_limit : s2_view_pos[11:0];
    if (s2_chan_pos < 0) begin
      chan_pos_clamped = '0;
    end else if (s2_chan_pos > 15'sd5887) begin
      chan_pos_clamped = 13'd5887;
    end else begin
      chan_pos_clamped = s2_chan_pos[12:0];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid       <= 1'b0;
      s3_last        <= 1'b0;
      s3_view_step   <= '0;
      s3_view_weight <= '0;
      s3_channel     <= '0;
      s3_chan_weight <= '0;
      s3_row         <= '0;
      s3_focal       <= '0;
      s3_base        <= '0;
      s3_base_mod3   <= '0;
    end else if (!stall) begin
      s3_valid       <= s2_valid;
      s3_last        <= s2_last;
      s3_view_step   <= view_pos[11:8];
      s3_view_weight <= view_pos[7:0];
      s3_channel     <= chan_pos_clamped[12:8];
      s3_chan_weight <= chan_pos_clamped[7:0];
      s3_row         <= s2_row;
      s3_focal       <= s2_focal;
      s3_base        <= s2_base;
      s3_base_mod3   <= s2_base_mod3;
    end
  end

  // STAGE 4: READINGS AND WORDS
  logic        s4_valid;
  logic        s4_last;
  logic [3:0]  s4_cycle0;        // n0 / 4, modulo 16
  logic [3:0]  s4_rho0;
  logic [3:0]  s4_rho1;
  logic [3:0]  s4_word0;         // w mod 12 of channels c0 and c0 + 1
  logic [3:0]  s4_word1;
  logic [1:0]  s4_column;
  logic [4:0]  s4_row;
  logic [1:0]  s4_focal;
  logic [7:0]  s4_view_weight;
  logic [7:0]  s4_chan_weight;
  logic [1:0]  cycle0_mod3;
  logic [1:0]  cycle1_mod3;
  logic [2:0]  quad0;
  logic [2:0]  quad1;
  logic [3:0]  row_words;

  // Count space wraps at 192, a multiple of 16 and of 3. Slot and rotation therefore need
  // n / 4 only modulo 16 and modulo 3.
  always_comb begin
    cycle0_mod3 = modulo3(6'(s3_base_mod3) + 6'(modulo3(6'(s3_view_step))));
    cycle1_mod3 = (cycle0_mod3 == 2'd2) ? 2'd0 : cycle0_mod3 + 2'd1;
    quad0       = s3_channel[4:2];
    quad1       = (s3_channel[1:0] == 2'd3) ? quad0 + 3'd1 : quad0;
    row_words   = s3_row[1] ? 4'd6 : 4'd0;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid       <= 1'b0;
      s4_last        <= 1'b0;
      s4_cycle0      <= '0;
      s4_rho0        <= '0;
      s4_rho1        <= '0;
      s4_word0       <= '0;
      s4_word1       <= '0;
      s4_column      <= '0;
      s4_row         <= '0;
      s4_focal       <= '0;
      s4_view_weight <= '0;
      s4_chan_weight <= '0;
    end else if (!stall) begin
      s4_valid       <= s3_valid;
      s4_last        <= s3_last;
      s4_cycle0      <= s3_base + s3_view_step;
      s4_rho0        <= rotation(cycle0_mod3, s3_focal);
      s4_rho1        <= rotation(cycle1_mod3, s3_focal);
      s4_word0       <= row_words + 4'(quad0);
      s4_word1       <= row_words + 4'(quad1);
      s4_column      <= s3_channel[1:0];
      s4_row         <= s3_row[6:2];
      s4_focal       <= s3_focal;
      s4_view_weight <= s3_view_weight;
      s4_chan_weight <= s3_chan_weight;
    end
  end

  // SAMPLE
  assign sample_valid   = s4_valid;
  assign sample_last    = s4_last;
  assign sample_bank    = {bank_of(s4_word1, s4_rho1), bank_of(s4_word0, s4_rho1),
                           bank_of(s4_word1, s4_rho0), bank_of(s4_word0, s4_rho0)};
  assign sample_slot    = {s4_cycle0 + 4'd1, s4_focal, s4_cycle0, s4_focal};
  assign sample_row     = s4_row;
  assign sample_column  = s4_column;
  assign weight_channel = s4_chan_weight;
  assign weight_view    = s4_view_weight;

endmodule
