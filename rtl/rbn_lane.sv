// Interpolation lane: collects the four taps of a sample and forms the bilinear result.
module rbn_lane #(
  parameter int DELAY    = 4,
  parameter int CAPACITY = 64
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [3:0]  issue_tap_valid,
  input  logic        issue_done,
  input  logic [15:0] issue_weight,     // wc in 7:0, wv in 15:8
  input  logic [63:0] tap_bus,          // tap t at [16*t +: 16]
  input  logic        sample_issued,
  input  logic        beat_taken,
  output logic        credit_ok,
  output logic        result_valid,
  output logic [15:0] result
);

  // CREDITS
  // Samples are granted only while the packer has room for them, because the lane cannot stall.
  logic [6:0] credit;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 7'(CAPACITY);
    end else begin
      credit <= credit - (sample_issued ? 7'd1 : 7'd0) + (beat_taken ? 7'd4 : 7'd0);
    end
  end

  assign credit_ok = credit != '0;

  // READ RETURN
  logic [3:0]  tap_valid;
  logic        done;
  logic [7:0]  chan_weight;
  logic [7:0]  view_weight;
  logic [63:0] tap;
  logic [63:0] hold;
  logic [15:0] sample [4];

  rbn_delay #(
    .WIDTH (21),
    .DEPTH (DELAY)
  ) u_return (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     ({issue_tap_valid, issue_done, issue_weight}),
    .q     ({tap_valid, done, view_weight, chan_weight})
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap  <= '0;
      hold <= '0;
    end else begin
      tap <= tap_bus;
      for (int t = 0; t < 4; t++) begin
        if (tap_valid[t]) begin
          hold[16*t +: 16] <= tap[16*t +: 16];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      sample[t] = tap_valid[t] ? tap[16*t +: 16] : hold[16*t +: 16];
    end
  end

  // STAGE 1: DIFFERENCES
  // Taps 0 and 1 are channels c0 and c0 + 1 of reading n0, taps 2 and 3 the same of n1.
  logic               s1_valid;
  logic signed [16:0] s1_chan_diff;      // S01 - S00
  logic signed [17:0] s1_cross_diff;     // (S11 - S10) - (S01 - S00)
  logic signed [16:0] s1_view_diff;      // S10 - S00
  logic [15:0]        s1_base;
  logic [7:0]         s1_chan_weight;
  logic [7:0]         s1_view_weight;
  logic signed [17:0] cross_diff;

  assign cross_diff = $signed({2'b00, sample[3]}) - $signed({2'b00, sample[2]})
                      - $signed({2'b00, sample[1]}) + $signed({2'b00, sample[0]});

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s1_chan_diff   <= '0;
      s1_cross_diff  <= '0;
      s1_view_diff   <= '0;
      s1_base        <= '0;
      s1_chan_weight <= '0;
      s1_view_weight <= '0;
    end else begin
      s1_valid       <= done;
      s1_chan_diff   <= $signed({1'b0, sample[1]}) - $signed({1'b0, sample[0]});
      s1_cross_diff  <= cross_diff;
      s1_view_diff   <= $signed({1'b0, sample[2]}) - $signed({1'b0, sample[0]});
      s1_base        <= sample[0];
      s1_chan_weight <= chan_weight;
      s1_view_weight <= view_weight;
    end
  end

  // STAGE 2: CHANNEL INTERPOLATION
  // a0 = 256 * S00 + wc * (S01 - S00), and e = a1 - a0 = 256 * (S10 - S00) + wc * cross difference.
  // Both lie within 25 bits, and the products are formed modulo 2^25 although they may not fit.
  logic               s2_valid;
  logic signed [24:0] s2_sum0;
  logic signed [24:0] s2_sum_diff;
  logic [7:0]         s2_view_weight;
  logic signed [24:0] sum0;
  logic signed [24:0] sum_diff;

  assign sum0     = $signed({1'b0, s1_base, 8'h00}) + s1_chan_diff * $signed({1'b0, s1_chan_weight});
  assign sum_diff = $signed({s1_view_diff, 8'h00}) + s1_cross_diff * $signed({1'b0, s1_chan_weight});

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid       <= 1'b0;
      s2_sum0        <= '0;
      s2_sum_diff    <= '0;
      s2_view_weight <= '0;
    end else begin
      s2_valid       <= s1_valid;
      s2_sum0        <= sum0;
      s2_sum_diff    <= sum_diff;
      s2_view_weight <= s1_view_weight;
    end
  end

  // STAGE 3: VIEW PRODUCTS
  // The 25x8 product is split by weight nibble over this stage and the next.
  logic               s3_valid;
  logic signed [34:0] s3_partial;
  logic signed [29:0] s3_upper;
  logic signed [34:0] partial;
  logic signed [29:0] upper;

  assign partial = $signed({2'b00, s2_sum0, 8'h00}) + s2_sum_diff * $signed({1'b0, s2_view_weight[3:0]})
                   + 35'sd32768;
  assign upper   = s2_sum_diff * $signed({1'b0, s2_view_weight[7:4]});

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid   <= 1'b0;
      s3_partial <= '0;
      s3_upper   <= '0;
    end else begin
      s3_valid   <= s2_valid;
      s3_partial <= partial;
      s3_upper   <= upper;
    end
  end

  // STAGE 4: ROUNDED RESULT
  // The weights are convex and keep the sum within 0 to 2^32 - 1, with no need to saturate.
  logic signed [34:0] total;

  assign total = s3_partial + $signed({s3_upper, 4'h0});

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result       <= '0;
    end else begin
      result_valid <= s3_valid;
      result       <= total[31:16];
    end
  end

endmodule
