module rbn_power_switch (
  input  logic req,
  output logic ack
);

  real on_delay_ns = 400.0;
  real off_delay_ns = 400.0;
  bit responsive = 1'b1;
  bit lost = 1'b0;
  bit judge = 1'b0;
  int failures = 0;
  int rises = 0;

  initial
    ack = 1'b0;

  // A stale acknowledge must never be taken for a new request
  always @(posedge req) begin
    if (judge && ack) begin
      failures++;
      $display("BENCH FAIL pwr_sw_req rose while pwr_sw_ack was high (at %0.1f ns)", $realtime);
    end

    // Only judged rises are counted, because a request flop that starts at 1
    // can give a rise at time zero, before hresetn.
    if (judge)
      rises++;
  end

  // SWITCH ON
  initial
    forever begin
      @(posedge req);
      if (responsive) begin
        #(on_delay_ns * 1ns);
        if (req && !lost && responsive)
          ack = 1'b1;
      end
    end

  // SWITCH OFF
  initial
    forever begin
      @(negedge req);
      lost = 1'b0;
      #(off_delay_ns * 1ns);
      if (!req)
        ack = 1'b0;
    end

  // Supply lost while requested: the acknowledge stays low until the request falls
  task automatic drop();
    lost = 1'b1;
    ack = 1'b0;
  endtask

endmodule
