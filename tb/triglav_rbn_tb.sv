module triglav_rbn_tb;
  import rbn_model_pkg::*;

  localparam int LANES = 1;
  localparam int OUT_IDLE = 0;
  localparam int OUT_BYPASS = 1;
  localparam int OUT_VIEW = 2;
  localparam int BLOCK_BYPASS = 0;
  localparam int BLOCK_CORE = 1;
  localparam int PRINT_LIMIT = 12;

  string test_name;
  int failures = 0;
  bit judge = 1'b0;

  // CLOCKS
  real core_period = 11.111;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  longint core_cycle = 0;
  longint hclk_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(1.7ns);
    forever
      #(core_period * 0.5ns) core_clk = ~core_clk;
  end

  initial begin
    #(4.9ns);
    forever
      #(6.6665ns) hclk = ~hclk;
  end

  initial begin
    #(13.3ns);
    forever
      #(25ns) tck = ~tck;
  end

  always @(posedge core_clk)
    core_cycle = core_cycle + 1;

  always @(posedge hclk)
    hclk_cycle = hclk_cycle + 1;

  real hclk_edge_ns = 0.0;
  real hclk_period_ns = 13.333;

  always @(posedge hclk) begin
    hclk_period_ns = $realtime - hclk_edge_ns;
    hclk_edge_ns = $realtime;
  end

  // True when an hclk rising edge falls between the two times, 1 ns or more from either
  function automatic bit hclk_edge_between(real from_ns, real to_ns);
    real edge_ns;
    edge_ns = hclk_edge_ns + hclk_period_ns;
    while (edge_ns <= from_ns + 1.0)
      edge_ns += hclk_period_ns;
    return edge_ns < to_ns - 1.0;
  endfunction

  // RESETS
  // They start high and fall at 2 ns, so that every asynchronous reset sees an edge.
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic ijtag_rst_n = 1'b1;

  initial begin
    #(2ns);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    ijtag_rst_n = 1'b0;
  end

  // DUT
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = 64'd0;
  logic [15:0] s_axis_tuser = 16'd0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        pwr_sw_req;
  logic        pwr_sw_ack;
  logic        ijtag_sel;
  logic        ijtag_ce;
  logic        ijtag_se;
  logic        ijtag_ue;
  logic        ijtag_si;
  logic        ijtag_so;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = 10'd0;
  logic [9:0]  scan_out;

  triglav_rbn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .ijtag_rst_n   (ijtag_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .pwr_sw_req    (pwr_sw_req),
    .pwr_sw_ack    (pwr_sw_ack),
    .ijtag_sel     (ijtag_sel),
    .ijtag_ce      (ijtag_ce),
    .ijtag_se      (ijtag_se),
    .ijtag_ue      (ijtag_ue),
    .ijtag_si      (ijtag_si),
    .ijtag_so      (ijtag_so),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH MODELS
  rbn_ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hreadyout),
    .hrdata  (ahb_hrdata),
    .hresp   (ahb_hresp)
  );

  rbn_power_switch u_switch (
    .req (pwr_sw_req),
    .ack (pwr_sw_ack)
  );

  rbn_ijtag_driver u_ijtag (
    .tck (tck),
    .sel (ijtag_sel),
    .ce  (ijtag_ce),
    .se  (ijtag_se),
    .ue  (ijtag_ue),
    .si  (ijtag_si),
    .so  (ijtag_so)
  );

  // CHECKS
  function automatic void fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic int all_failures();
    return failures + u_ahb.failures + u_switch.failures;
  endfunction

  // INPUT STREAM
  rbn_random stimulus;
  rbn_reading send_queue[$];
  rbn_reading sending;
  rbn_reading accepted[$];
  int send_beat = 0;
  int source_percent = 100;                  // chance of offering a beat in a cycle
  int source_gap = 1;                        // a beat every source_gap cycles at most
  int source_tick = 0;
  int next_index = 0;
  int next_focal = 0;
  longint beats_in = 0;
  bit stall_watch = 1'b0;
  int stall_run = 0;
  int stall_longest = 0;
  int stall_cycles = 0;

  function automatic bit offer_now();
    if (source_gap > 1 && source_tick % source_gap != 0)
      return 1'b0;
    if (source_percent >= 100)
      return 1'b1;
    return stimulus.chance(source_percent);
  endfunction

  // Bench signals change at the falling edge and are read 1 ns later, half a cycle from
  // the rising edge at which the DUT takes them. Verilator does not order a bench process
  // that reads at the rising edge against the DUT's own updates at that edge.
  bit source_taken = 1'b0;

  always @(negedge core_clk) begin
    source_tick++;

    // The front end drops the reading in progress when the stream logic is reset.
    if (!core_rst_n && sending != null && send_beat > 0) begin
      sending.aborted = 1'b1;
      sending = null;
      send_beat = 0;
    end

    // next beat, unless one offered is still waiting
    if (!(s_axis_tvalid && !source_taken && core_rst_n)) begin
      if (sending == null && send_queue.size() > 0) begin
        sending = send_queue.pop_front();
        send_beat = 0;
      end
      if (sending != null && offer_now()) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = sending.data[send_beat];
        s_axis_tuser = sending.beat_user[send_beat];
        s_axis_tlast = sending.beat_last[send_beat];
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end

    // taken at the next rising edge
    #(1ns);
    source_taken = s_axis_tvalid && s_axis_tready;
    if (source_taken && sending != null) begin
      if (send_beat == 0) begin
        sending.first_cycle = core_cycle;
        sending.serial = accepted.size();
        accepted.push_back(sending);
      end
      sending.beat_cycle.push_back(core_cycle);
      sending.taken++;
      send_beat++;
      beats_in++;
      if (send_beat == sending.length) begin
        sending.complete = 1'b1;
        sending = null;
        send_beat = 0;
      end
    end

    // stalls
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_run++;
      if (stall_watch) begin
        stall_cycles++;
        if (stall_run > stall_longest)
          stall_longest = stall_run;
      end
    end else begin
      stall_run = 0;
    end
  end

  function automatic void queue_reading(int index, int focal, int length);
    send_queue.push_back(rbn_reading::make(index, focal, length, stimulus));
    next_index = (index + 1) % INDEX_MODULUS;
    next_focal = (focal + 1) % 4;
  endfunction

  function automatic void queue_readings(int count);
    for (int i = 0; i < count; i++)
      queue_reading(next_index, next_focal, READING_BEATS);
  endfunction

  task automatic wait_sent(int timeout_cycles, string what);
    int cycles;
    cycles = 0;
    while ((send_queue.size() > 0 || sending != null) && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    check(cycles < timeout_cycles, $sformatf("%s: input not taken within %0d cycles", what, timeout_cycles));
  endtask

  // OUTPUT STREAM AND SCOREBOARD
  rbn_random sink_random;
  int sink_percent = 100;
  bit sink_manual = 1'b0;
  bit hold_exempt = 1'b0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = 64'd0;
  logic [15:0] held_user = 16'd0;
  logic held_last = 1'b0;
  longint beats_out = 0;

  rbn_geometry tables;
  rbn_core_model core;
  int block_kind = BLOCK_BYPASS;
  int bypass_next = 0;
  int core_fed = 0;
  int view_next = 0;
  int used_last = -1;
  int out_kind = OUT_IDLE;
  int out_reading = 0;
  int out_beat = 0;
  rbn_view out_view;
  bit cut_allowed = 1'b0;
  int cuts = 0;
  int views_seen = 0;
  longint view_beats = 0;
  real view_beat_ns = 0.0;                   // rising edge at which the last view beat was taken
  int bypass_seen = 0;
  longint view_first_cycle[$];
  longint view_last_cycle[$];
  real view_first_ns[$];
  real view_last_ns[$];
  int switch_reading[$];
  int switch_to_core[$];
  longint switch_cycle[$];
  longint leave_cycle = -1;
  bit latency_watch = 1'b0;
  int latency_longest = 0;
  int latency_count = 0;

  function automatic void feed_core();
    while (core_fed < accepted.size() && accepted[core_fed].complete) begin
      if (!accepted[core_fed].aborted)
        core.take(accepted[core_fed]);
      core_fed++;
    end
  endfunction

  function automatic bit starts_reading(int r, logic [63:0] data, logic [15:0] user, logic last);
    if (r < 0 || r >= accepted.size())
      return 1'b0;
    if (accepted[r].aborted)
      return 1'b0;
    return accepted[r].data[0] == data && accepted[r].beat_user[0] == user && accepted[r].beat_last[0] == last;
  endfunction

  function automatic int find_reading(int from, logic [63:0] data, logic [15:0] user, logic last);
    for (int r = from; r < accepted.size(); r++)
      if (starts_reading(r, data, user, last))
        return r;
    return -1;
  endfunction

  function automatic void enter_core_block(int r);
    switch_reading.push_back(r);
    switch_to_core.push_back(1);
    switch_cycle.push_back(core_cycle);
    block_kind = BLOCK_CORE;
    core = new();
    core.enter(tables);
    core_fed = r;
    view_next = 0;
    used_last = r - 1;
  endfunction

  // Views made only of readings before r must have left, unless the core was cut off. A view
  // whose last reading was still coming in when ENABLE was cleared may go either way.
  function automatic void enter_bypass_block(int r, bit cut);
    rbn_reading last;
    feed_core();
    for (int i = view_next; i < core.views.size(); i++)
      if (!cut && core.views[i].last_serial() < r) begin
        last = accepted[core.views[i].last_serial()];
        if (leave_cycle >= 0 && last.beat_cycle[last.length - 1] >= leave_cycle) begin
          $display("note: view %0d, whose last reading ended after ENABLE was cleared, was dropped",
                   core.views[i].count);
        end else begin
          fail($sformatf("view %0d was complete but never left", core.views[i].count));
        end
      end
    switch_reading.push_back(r);
    switch_to_core.push_back(0);
    switch_cycle.push_back(core_cycle);
    block_kind = BLOCK_BYPASS;
    bypass_next = r;
  endfunction

  function automatic bit view_starts(logic [63:0] data, logic [15:0] user, logic last);
    if (view_next >= core.views.size())
      return 1'b0;
    return core.views[view_next].beat(0) == data && 16'(core.views[view_next].count) == user && !last;
  endfunction

  function automatic void observe(logic [63:0] data, logic [15:0] user, logic last);
    int r;
    logic [63:0] expected;
    rbn_reading reading;
    beats_out++;

    // a view cut short by the clamps
    if (out_kind == OUT_VIEW && cut_allowed) begin
      expected = out_view.beat(out_beat);
      if (!(data == expected && user == 16'(out_view.count))) begin
        r = find_reading(used_last + 1, data, user, last);
        if (r >= 0) begin
          cuts++;
          out_kind = OUT_IDLE;
          enter_bypass_block(r, 1'b1);
        end
      end
    end

    // start of a reading or a view
    if (out_kind == OUT_IDLE) begin
      if (block_kind == BLOCK_BYPASS) begin
        if (starts_reading(bypass_next, data, user, last)) begin
          out_kind = OUT_BYPASS;
          out_reading = bypass_next;
          out_beat = 0;
        end else begin
          enter_core_block(bypass_next);
        end
      end
      if (block_kind == BLOCK_CORE) begin
        feed_core();
        if (view_starts(data, user, last)) begin
          out_kind = OUT_VIEW;
          out_view = core.views[view_next];
          out_beat = 0;
          view_first_cycle.push_back(core_cycle);
          view_first_ns.push_back($realtime);
        end else begin
          r = find_reading(used_last + 1, data, user, last);
          if (r >= 0) begin
            if (cut_allowed)
              cuts++;
            enter_bypass_block(r, cut_allowed);
            out_kind = OUT_BYPASS;
            out_reading = r;
            out_beat = 0;
          end else if (view_next < core.views.size()) begin
            fail($sformatf("first beat of view %0d: got %h user %h last %0d, expected %h user %h",
                               core.views[view_next].count, data, user, last, core.views[view_next].beat(0),
                               16'(core.views[view_next].count)));
            return;
          end else begin
            fail($sformatf("output beat %h user %h last %0d matches no reading and no view", data, user, last));
            return;
          end
        end
      end
    end

    // bypass beat
    if (out_kind == OUT_BYPASS) begin
      reading = accepted[out_reading];
      if (out_beat >= reading.taken) begin
        fail($sformatf("bypass beat %0d of reading %0d left before it was taken", out_beat, out_reading));
        return;
      end
      if (data != reading.data[out_beat] || user != reading.beat_user[out_beat] || last != reading.beat_last[out_beat])
        fail($sformatf("bypass reading %0d beat %0d: got %h user %h last %0d, expected %h user %h last %0d",
                           out_reading, out_beat, data, user, last, reading.data[out_beat],
                           reading.beat_user[out_beat], reading.beat_last[out_beat]));
      if (latency_watch) begin
        latency_count++;
        if (int'(core_cycle - reading.beat_cycle[out_beat]) > latency_longest)
          latency_longest = int'(core_cycle - reading.beat_cycle[out_beat]);
      end
      out_beat++;
      if (out_beat == reading.length) begin
        out_kind = OUT_IDLE;
        bypass_next = out_reading + 1;
        bypass_seen++;
      end
      return;
    end

    // view beat
    if (out_kind == OUT_VIEW) begin
      view_beats++;
      view_beat_ns = $realtime - 1.0 + 0.5 * core_period;
      expected = out_view.beat(out_beat);
      if (data != expected || user != 16'(out_view.count) || last != (out_beat == VIEW_BEATS - 1))
        fail($sformatf("view %0d beat %0d (row %0d, columns %0d..%0d): got %h user %h last %0d, expected %h user %h",
                           out_view.count, out_beat, out_beat / ROW_BEATS, 4 * (out_beat % ROW_BEATS),
                           4 * (out_beat % ROW_BEATS) + 3, data, user, last, expected, 16'(out_view.count)));
      out_beat++;
      if (out_beat == VIEW_BEATS) begin
        out_kind = OUT_IDLE;
        used_last = out_view.last_serial();
        view_next++;
        views_seen++;
        view_last_cycle.push_back(core_cycle);
        view_last_ns.push_back($realtime);
      end
    end
  endfunction

  // Forgets everything in flight: a core reset loses the bypass registers and the core.
  function automatic void restart_scoreboard();
    block_kind = BLOCK_BYPASS;
    bypass_next = accepted.size();
    out_kind = OUT_IDLE;
  endfunction

  function automatic int pending_output();
    int count;
    if (out_kind != OUT_IDLE)
      return 1;
    count = 0;
    if (block_kind == BLOCK_BYPASS) begin
      for (int r = bypass_next; r < accepted.size(); r++)
        if (!accepted[r].aborted)
          count++;
    end else begin
      feed_core();
      count = core.views.size() - view_next;
    end
    return count;
  endfunction

  // Every 512 cycles the sink can also stop for sink_stall cycles, long enough to fill the row buffer.
  int sink_stall = 0;
  longint sink_cycle = 0;

  always @(negedge core_clk) begin
    sink_cycle++;
    if (!sink_manual)
      m_axis_tready = ((sink_percent >= 100) || sink_random.chance(sink_percent)) && (sink_cycle % 512 >= sink_stall);
    #(1ns);

    // a beat not taken must be held
    if (judge && held_valid && !hold_exempt && core_rst_n)
      if (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tuser != held_user || m_axis_tlast != held_last)
        fail("m_axis beat changed or withdrawn before it was taken");
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_user = m_axis_tuser;
    held_last = m_axis_tlast;

    if (judge && m_axis_tvalid && m_axis_tready)
      observe(m_axis_tdata, m_axis_tuser, m_axis_tlast);
  end

  task automatic drain(int timeout_cycles, string what);
    int cycles;
    int quiet;
    cycles = 0;
    quiet = 0;
    while (quiet < 64 && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
      if (pending_output() == 0 && send_queue.size() == 0 && sending == null && !m_axis_tvalid)
        quiet++;
      else
        quiet = 0;
    end
    check(quiet >= 64, $sformatf("%s: output not complete within %0d cycles (%0d pending)", what, timeout_cycles,
                                 pending_output()));
  endtask

  task automatic wait_views(int count, int timeout_cycles, string what);
    int cycles;
    cycles = 0;
    while (views_seen < count && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    check(views_seen >= count, $sformatf("%s: %0d of %0d views within %0d cycles", what, views_seen, count,
                                         timeout_cycles));
  endtask

  // Waits until view number `view` of the run has left at least `beat` beats
  task automatic wait_view_beat(int view, int beat, int timeout_cycles, string what);
    int cycles;
    cycles = 0;
    while (!(views_seen > view || (views_seen == view && out_kind == OUT_VIEW && out_beat >= beat))
           && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    check(cycles < timeout_cycles, $sformatf("%s: view %0d beat %0d not reached", what, view, beat));
  endtask

  // RESET MONITORS
  int core_edges_after_reset = 100;
  int req_run = 0;
  int req_pulse = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_edges_after_reset = 0;
    else if (core_edges_after_reset < 100)
      core_edges_after_reset = core_edges_after_reset + 1;
  end

  // The stream logic leaves reset on the second rising edge after core_rst_n rises.
  always @(negedge core_clk) begin
    #(1ns);
    if (judge && (!core_rst_n || core_edges_after_reset < 2) && s_axis_tready)
      fail("s_axis_tready high while core_rst_n or its synchronizer holds the stream logic in reset");
    if (judge && !core_rst_n && m_axis_tvalid)
      fail("m_axis_tvalid high while core_rst_n is low");
  end

  always @(negedge hclk) begin
    if (pwr_sw_req) begin
      req_run = req_run + 1;
    end else begin
      if (req_run > 0)
        req_pulse = req_run;
      req_run = 0;
    end
  end

  real reset_fall_ns = 0.0;
  real reset_rise_ns = 0.0;
  longint reset_rise_cycle = 0;
  real request_fall_ns = 0.0;
  longint request_fall_cycle = 0;

  always @(negedge pwr_sw_req) begin
    request_fall_ns = $realtime;
    request_fall_cycle = hclk_cycle;
  end

  // hresetn falls 4.4 ns after an hclk edge and rises release_ns after the edge hold_cycles later
  task automatic pulse_hresetn(input int hold_cycles, input real release_ns);
    @(posedge hclk);
    #(4.4ns);
    hresetn = 1'b0;
    reset_fall_ns = $realtime;
    repeat (hold_cycles)
      @(posedge hclk);
    #(release_ns * 1ns);
    hresetn = 1'b1;
    reset_rise_ns = $realtime;
    reset_rise_cycle = hclk_cycle;
  endtask

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int waits;
    u_ahb.transfer(write, address, data, 3'd2, read_data, error, waits);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    access(1'b1, address, data, read_data, error);
    check(!error, $sformatf("write of %h to %03h ended with ERROR", data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    access(1'b0, address, 32'd0, data, error);
    check(!error, $sformatf("read of %03h ended with ERROR", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read_ok(address, data);
    check((data & mask) == (value & mask), $sformatf("%s: %03h reads %h, expected %h under mask %h", what, address,
                                                     data, value, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    bit error;
    access(write, address, data, read_data, error);
    check(error, $sformatf("%s: access to %03h did not end with ERROR", what, address));
  endtask

  task automatic read_state(output int state);
    logic [31:0] status;
    read_ok(ADDR_STATUS, status);
    state = int'(status[2:0]);
  endtask

  task automatic wait_state(input int state, input int timeout_hclk, input string what);
    int seen;
    longint start;
    start = hclk_cycle;
    read_state(seen);
    while (seen != state && hclk_cycle - start < timeout_hclk)
      read_state(seen);
    check(seen == state, $sformatf("%s: sequencer in state %0d, expected %0d after %0d hclk cycles", what, seen,
                                   state, timeout_hclk));
  endtask

  task automatic wait_ready(input string what);
    logic [31:0] status;
    longint start;
    start = hclk_cycle;
    read_ok(ADDR_STATUS, status);
    while (!status[STATUS_READY] && hclk_cycle - start < 400)
      read_ok(ADDR_STATUS, status);
    check(status[STATUS_READY] == 1'b1, $sformatf("%s: core ready not seen", what));
  endtask

  task automatic power_up(input string what);
    write_ok(ADDR_CTRL, 32'd1);
    wait_state(STATE_ON, 4000, what);
    wait_ready(what);
    check(pwr_sw_req == 1'b1, $sformatf("%s: pwr_sw_req low with the core on", what));
  endtask

  task automatic power_down(input string what);
    write_ok(ADDR_CTRL, 32'd0);
    wait_state(STATE_OFF, 4000, what);
    check(pwr_sw_req == 1'b0, $sformatf("%s: pwr_sw_req high with the core off", what));
  endtask

  task automatic load_tables(input rbn_geometry geometry);
    for (int p = 0; p < 4; p++)
      write_ok(ADDR_FOCAL + 12'(4 * p), geometry.focal_word(p));
    for (int u = 0; u < COLUMNS; u++)
      write_ok(ADDR_GEOM + 12'(4 * u), geometry.geom_word(u));
    write_ok(ADDR_CORE_CTRL, 32'(geometry.span) << 8);
    tables = geometry.copy();
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h4, "tables loaded");
  endtask

  longint enable_start = 0;
  longint enable_end = 0;

  task automatic set_enable(input bit enable);
    enable_start = core_cycle;
    if (!enable)
      leave_cycle = core_cycle;
    write_ok(ADDR_CORE_CTRL, (32'(tables.span) << 8) | 32'(enable));
    enable_end = core_cycle;
  endtask

  task automatic wait_idle(input int timeout_hclk, input string what);
    logic [31:0] status;
    longint start;
    start = hclk_cycle;
    read_ok(ADDR_CORE_STATUS, status);
    while (status[1] && hclk_cycle - start < timeout_hclk)
      read_ok(ADDR_CORE_STATUS, status);
    check(!status[1], $sformatf("%s: CORE_STATUS.BUSY still 1", what));
  endtask

  // 1687 PATH
  // Index 0 is the shell SIB next to ijtag_so, then the bank SIBs from bank 11 down, each open
  // bank's TDR (bit 15 first) placed after its SIB.
  typedef logic [255:0] path_t;

  function automatic int path_length(bit shell_open, logic [11:0] banks_open);
    int length;
    length = 1;
    if (shell_open)
      for (int b = BANKS - 1; b >= 0; b--)
        length += banks_open[b] ? 17 : 1;
    return length;
  endfunction

  function automatic int sib_position(int bank, logic [11:0] banks_open);
    int position;
    position = 1;
    for (int b = BANKS - 1; b > bank; b--)
      position += banks_open[b] ? 17 : 1;
    return position;
  endfunction

  // Bit of a bank's TDR: SIB position + 1 + (15 - bit)
  function automatic int tdr_position(int bank, int bit_index, logic [11:0] banks_open);
    return sib_position(bank, banks_open) + 1 + (15 - bit_index);
  endfunction

  function automatic path_t path_bits(bit shell_next, logic [11:0] banks_open, logic [11:0] banks_next,
                                      logic [11:0] start);
    path_t bits;
    bits = '0;
    bits[0] = shell_next;
    for (int b = 0; b < BANKS; b++) begin
      bits[sib_position(b, banks_open)] = banks_next[b];
      if (banks_open[b])
        bits[tdr_position(b, 0, banks_open)] = start[b];
    end
    return bits;
  endfunction

  function automatic logic [15:0] tdr_value(path_t seen, int bank, logic [11:0] banks_open);
    logic [15:0] value;
    for (int i = 0; i < 16; i++)
      value[i] = seen[tdr_position(bank, i, banks_open)];
    return value;
  endfunction

  // Opens the shell SIB, retrying while the hold still keeps it closed
  task automatic open_shell(input string what);
    path_t seen;
    int length;
    int tries;
    tries = 0;
    length = 1;
    while (length != 13 && tries < 8) begin
      u_ijtag.scan(1, path_t'(1), 1'b1, 1'b1, seen);
      u_ijtag.measure(length);
      tries++;
    end
    check(length == 13, $sformatf("%s: path is %0d bits with the shell SIB opened, expected 13", what, length));
  endtask

  // LAST VIEW OF A DRAIN
  // Once tail_views is set, the sink holds the last view's final three beats in the shell's output
  // registers and the core, and lets them go at a negedge chosen so that an hclk edge falls in the
  // cycle after the core hands over the last beat. A busy that fell a cycle early would then reach
  // the sequencer one hclk edge early.
  int tail_views = 0;
  int tail_hclk_edges = 0;
  bit tail_done = 1'b0;

  initial begin
    wait (tail_views > 0);
    while (!(views_seen == tail_views - 1 && out_kind == OUT_VIEW && out_beat >= VIEW_BEATS - 3))
      @(posedge core_clk);
    sink_manual = 1'b1;
    @(negedge core_clk);
    m_axis_tready = 1'b0;
    repeat (200)
      @(negedge core_clk);
    while (!hclk_edge_between($realtime + 1.5 * core_period, $realtime + 2.5 * core_period))
      @(negedge core_clk);
    m_axis_tready = 1'b1;

    while (views_seen < tail_views)
      @(posedge core_clk);
    while (pwr_sw_req && tail_hclk_edges < 40) begin
      @(posedge hclk);
      tail_hclk_edges++;
      #(1ns);
    end
    tail_done = !pwr_sw_req;
  end

  // PLUSARG RUNS
  int watchdog_us = 3000;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    stimulus = new(64'h7472_6967_6c61_7601);
    sink_random = new(64'h736b_6e6b);
    tables = rbn_geometry::fan(2, 0.0, 1'b0);
    core = new();
    core.enter(tables);
    case (test_name)
      "workload":     watchdog_us = 900;
      "sustained":    watchdog_us = 1200;
      "bist":         watchdog_us = 2500;
      "modes":        watchdog_us = 3000;
      "malformed":    watchdog_us = 7000;
      default:        watchdog_us = 1500;
    endcase
    run_test();
    finish_run();
  end

  initial begin
    #(1ns);
    #(real'(watchdog_us) * 1us);
    fail($sformatf("watchdog: run %s did not end within %0d us", test_name, watchdog_us));
    finish_run();
  end

  task automatic start_up();
    #(150ns);
    hresetn = 1'b1;
    #(7.3ns);
    ijtag_rst_n = 1'b1;
    #(3.1ns);
    core_rst_n = 1'b1;
    repeat (4)
      @(posedge hclk);
    judge = 1'b1;
    u_ahb.judge = 1'b1;
    u_switch.judge = 1'b1;
  endtask

  task automatic finish_run();
    int total;
    total = all_failures();
    $display("run %s: %0d beats in, %0d beats out, %0d bypass readings, %0d views, %0d failures", test_name,
             beats_in, beats_out, bypass_seen, views_seen, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in run %s", total, test_name);
    $finish;
  endtask

  task automatic run_test();
    start_up();
    case (test_name)
      "workload": test_workload();
      "sustained": test_sustained();
      "bypass": test_bypass();
      "power": test_power();
      "power_loss": test_power_loss();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_ijtag": test_reset_ijtag();
      "bridge": test_bridge();
      "malformed": test_malformed();
      "modes": test_modes();
      "bist": test_bist();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  // WORKLOAD
  task automatic test_workload();
    real rate;
    longint span_cycles;
    power_up("workload");
    load_tables(rbn_geometry::fan(15, 0.0, 1'b0));
    set_enable(1'b1);

    // The first index is not a multiple of 64 and the index wraps to 0 within the run.
    next_index = 16362;
    next_focal = 0;
    queue_readings(72);
    wait_views(4, 60000, "workload");
    if (views_seen < 4)
      return;

    // steady state: first beat of view 1 to last beat of view 3
    span_cycles = view_last_cycle[3] - view_first_cycle[1] + 1;
    rate = real'(3 * VIEW_SAMPLES) / real'(span_cycles);
    $display("FIGURE out_samples_per_cycle %0.4f", rate);
    $display("FIGURE lane_samples_per_cycle %0.4f", rate / real'(LANES));
    $display("FIGURE steady_start_ns %0.1f", view_first_ns[1]);
    $display("FIGURE steady_end_ns %0.1f", view_last_ns[3]);
    check(rate >= 0.63, $sformatf("output %0.4f samples per cycle, below 0.63", rate));
    check(rate / real'(LANES) >= 0.75, $sformatf("lane %0.4f samples per cycle, below 0.75", rate / real'(LANES)));

    expect_read(ADDR_CORE_STATUS, 32'hFFFF_0005, 32'h0004_0005, "workload status");
    expect_read(ADDR_CORE_ERROR, 32'hF, 32'h0, "workload errors");
    drain(2000, "workload");
  endtask

  // SUSTAINED RATE
  task automatic test_sustained();
    power_up("sustained");
    load_tables(rbn_geometry::fan(15, 22.0, 1'b1));
    set_enable(1'b1);
    next_index = 3000;
    next_focal = 0;

    // fill the window at full rate, then one beat every 6 cycles (0.167 > 0.157 beats a cycle)
    queue_readings(60);
    wait_sent(40000, "sustained fill");
    source_gap = 6;
    stall_watch = 1'b1;
    queue_readings(12);
    wait_views(4, 40000, "sustained");
    wait_sent(40000, "sustained");
    stall_watch = 1'b0;
    $display("FIGURE sustained_stall_cycles %0d", stall_cycles);
    check(stall_cycles == 0, $sformatf("s_axis_tready low for %0d cycles at the sustained rate", stall_cycles));
    drain(6000, "sustained");
  endtask

  // BYPASS
  task automatic test_bypass();
    int lengths[8] = '{384, 100, 384, 500, 1, 384, 2, 384};

    // random valid and ready, readings of any length
    source_percent = 60;
    sink_percent = 60;
    next_index = 77;
    for (int i = 0; i < 16; i++)
      queue_reading(next_index, next_focal, lengths[i % 8]);
    drain(30000, "bypass random");

    // latency with m_axis_tready held high
    sink_percent = 100;
    source_percent = 50;
    repeat (20)
      @(posedge core_clk);
    latency_watch = 1'b1;
    queue_readings(4);
    drain(10000, "bypass latency");
    latency_watch = 1'b0;
    $display("FIGURE bypass_latency_cycles %0d", latency_longest);
    check(latency_count > 1000, "bypass latency not measured");
    check(latency_longest <= 3, $sformatf("bypass latency %0d cycles, specified 3 and limited to 4", latency_longest));

    // full rate both ways
    source_percent = 100;
    stall_watch = 1'b1;
    queue_readings(4);
    drain(10000, "bypass full rate");
    stall_watch = 1'b0;
    $display("FIGURE bypass_stall_cycles %0d", stall_cycles);

    // m_axis_tready must not reach s_axis_tready in the same cycle
    sink_manual = 1'b1;
    @(negedge core_clk);
    m_axis_tready = 1'b0;
    queue_readings(1);
    for (int i = 0; i < 40; i++) begin
      logic ready_before;
      repeat (1 + i % 5)
        @(negedge core_clk);
      #(0.5ns);
      ready_before = s_axis_tready;
      m_axis_tready = ~m_axis_tready;
      #(0.3ns);
      check(s_axis_tready == ready_before, "s_axis_tready followed m_axis_tready within the cycle");
    end
    sink_manual = 1'b0;
    drain(10000, "bypass after toggling");
    check(bypass_seen == 25, $sformatf("%0d bypass readings left, expected 25", bypass_seen));
  endtask

  // POWER SEQUENCE
  task automatic test_power();
    logic [31:0] data;
    bit error;
    int state;
    int previous;
    longint start;

    // bypass traffic throughout
    source_percent = 40;
    sink_percent = 70;
    next_index = 9000;
    queue_readings(40);

    // shell registers with the core off
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after reset");
    expect_read(ADDR_STATUS, 32'h17, 32'h0, "STATUS after reset");
    expect_read(ADDR_ERROR, 32'hF, 32'h0, "ERROR after reset");
    expect_read(ADDR_PWR_TIMEOUT, 32'hFFFF, 32'hFFFF, "PWR_TIMEOUT after reset");
    write_ok(12'h040, 32'hFFFF_FFFF);
    expect_read(12'h040, 32'hFFFF_FFFF, 32'h0, "unmapped shell address");
    check(pwr_sw_req == 1'b0, "pwr_sw_req high after reset");

    // core registers with the core off
    expect_error(1'b1, ADDR_CORE_CTRL, 32'h0000_0301, "core off");
    expect_error(1'b0, ADDR_CORE_STATUS, 32'h0, "core off");
    expect_read(ADDR_ERROR, 32'h4, 32'h4, "ERROR.BRIDGE after a refused core access");
    write_ok(ADDR_ERROR, 32'h4);
    expect_read(ADDR_ERROR, 32'hF, 32'h0, "ERROR after W1C");

    // power up, following the states
    u_switch.on_delay_ns = 800.0;
    u_switch.off_delay_ns = 1500.0;
    write_ok(ADDR_CTRL, 32'd1);
    start = hclk_cycle;
    previous = STATE_OFF;
    read_state(state);
    while (state != STATE_ON && hclk_cycle - start < 2000) begin
      check(state >= previous && state <= STATE_ON, $sformatf("power up: state %0d after %0d", state, previous));
      previous = state;
      read_state(state);
    end
    check(state == STATE_ON, "power up: ON not reached");

    // first access after the core reset ends: a read that must not show a replayed write
    access(1'b0, ADDR_CORE_CTRL, 32'h0, data, error);
    if (!error)
      check(data == 32'h0000_0F00, $sformatf("first core read after power up gives %h, expected 00000f00", data));
    wait_ready("power up");
    expect_read(ADDR_STATUS, 32'hB7, 32'hB4, "STATUS with the core on");
    expect_read(ADDR_CORE_CTRL, 32'hFFF, 32'hF00, "CORE_CTRL after power up");

    // an odd number of core accesses before the power cycle
    write_ok(ADDR_FOCAL + 12'h4, 32'h01A0_0033);
    write_ok(ADDR_CORE_CTRL, 32'h0000_0500);
    expect_read(ADDR_CORE_CTRL, 32'hFFF, 32'h500, "CORE_CTRL written");

    // power down, following the states
    write_ok(ADDR_CTRL, 32'd0);
    start = hclk_cycle;
    previous = STATE_ON;
    read_state(state);
    while (state != STATE_OFF && hclk_cycle - start < 2000) begin
      check(state == STATE_ON || state >= previous, $sformatf("power down: state %0d after %0d", state, previous));
      if (state != STATE_ON)
        previous = state;
      read_state(state);
    end
    check(state == STATE_OFF, "power down: OFF not reached");
    check(previous == STATE_WAIT_ACK_LOW, "power down: WAIT_ACK_LOW not seen while the switch held its acknowledge");
    check(pwr_sw_req == 1'b0 && pwr_sw_ack == 1'b0, "power down: request or acknowledge still high");

    // core access while off, then a write in the first cycle after the core reset ends
    expect_error(1'b1, ADDR_CORE_CTRL, 32'h0000_0700, "core off again");
    expect_read(ADDR_ERROR, 32'h4, 32'h4, "ERROR.BRIDGE with the core off again");
    write_ok(ADDR_ERROR, 32'hF);
    write_ok(ADDR_CTRL, 32'd1);
    wait_state(STATE_ON, 2000, "second power up");
    access(1'b1, ADDR_CORE_CTRL, 32'h0000_0900, data, error);
    wait_ready("second power up");
    expect_read(ADDR_CORE_CTRL, 32'hFFF, error ? 32'hF00 : 32'h900, "CORE_CTRL after a write at power up");
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h0, "CORE_STATUS after the power cycle");
    write_ok(ADDR_ERROR, 32'hF);
    power_down("before timeout");

    // timeout: the switch never answers
    u_switch.responsive = 1'b0;
    write_ok(ADDR_PWR_TIMEOUT, 32'd40);
    expect_read(ADDR_PWR_TIMEOUT, 32'hFFFF, 32'd40, "PWR_TIMEOUT written");
    write_ok(ADDR_CTRL, 32'd1);
    start = hclk_cycle;
    while (!pwr_sw_req && hclk_cycle - start < 100)
      @(posedge hclk);
    check(pwr_sw_req == 1'b1, "timeout: pwr_sw_req did not rise");
    while (pwr_sw_req && hclk_cycle - start < 300)
      @(posedge hclk);
    check(pwr_sw_req == 1'b0, "timeout: pwr_sw_req still high");
    repeat (2)
      @(posedge hclk);
    $display("FIGURE timeout_request_cycles %0d", req_pulse);
    check(req_pulse >= 40 && req_pulse <= 56, $sformatf("timeout: request held %0d hclk cycles for a timeout of 40",
                                                       req_pulse));
    expect_read(ADDR_ERROR, 32'h2, 32'h2, "ERROR.PWR_TIMEOUT");
    write_ok(ADDR_CTRL, 32'd0);
    start = hclk_cycle;
    read_state(state);
    while (!(state == STATE_OFF && !pwr_sw_req) && hclk_cycle - start < 600)
      read_state(state);
    check(state == STATE_OFF && !pwr_sw_req, "timeout: sequencer not back in OFF");
    write_ok(ADDR_ERROR, 32'h2);
    expect_read(ADDR_ERROR, 32'hF, 32'h0, "ERROR after clearing the timeout");

    // PWR_ON cleared while the request waits for the switch
    write_ok(ADDR_PWR_TIMEOUT, 32'hFFFF);
    write_ok(ADDR_CTRL, 32'd1);
    start = hclk_cycle;
    while (!pwr_sw_req && hclk_cycle - start < 100)
      @(posedge hclk);
    check(pwr_sw_req == 1'b1, "withdrawn request: pwr_sw_req did not rise");
    read_state(state);
    check(state == STATE_REQUEST, $sformatf("withdrawn request: state %0d while the switch is silent", state));
    write_ok(ADDR_CTRL, 32'd0);
    start = hclk_cycle;
    while (pwr_sw_req && hclk_cycle - start < 20)
      @(posedge hclk);
    check(pwr_sw_req == 1'b0, "withdrawn request: pwr_sw_req still high 20 hclk cycles after PWR_ON was cleared");
    wait_state(STATE_OFF, 100, "withdrawn request");
    expect_read(ADDR_ERROR, 32'hF, 32'h0, "ERROR after a withdrawn request");
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after a withdrawn request");

    // recovery
    u_switch.responsive = 1'b1;
    write_ok(ADDR_PWR_TIMEOUT, 32'hFFFF);
    power_up("power up after timeout");
    drain(60000, "power bypass traffic");
    check(bypass_seen == 40, $sformatf("%0d bypass readings left, expected 40", bypass_seen));
  endtask

  // POWER LOSS IN MID-VIEW
  task automatic test_power_loss();
    longint lost_cycle;
    longint start;
    int r;
    int state;
    logic [31:0] status;
    power_up("power loss");
    load_tables(rbn_geometry::random_tables(2, stimulus));
    set_enable(1'b1);
    next_index = 500;
    next_focal = 0;
    queue_readings(24);
    wait_view_beat(1, 700, 20000, "power loss");

    // drop the acknowledge, the stream keeps going
    cut_allowed = 1'b1;
    stall_watch = 1'b1;
    lost_cycle = core_cycle;
    u_switch.drop();
    repeat (40)
      @(posedge hclk);
    check(pwr_sw_req == 1'b0, "power loss: pwr_sw_req still high");
    expect_read(ADDR_ERROR, 32'h1, 32'h1, "ERROR.PWR_LOST");
    read_ok(ADDR_STATUS, status);
    check(!status[STATUS_CORE_ON], "power loss: STATUS.CORE_ON still 1");
    expect_error(1'b0, ADDR_CORE_STATUS, 32'h0, "core lost");
    queue_readings(6);
    drain(20000, "power loss");
    stall_watch = 1'b0;

    // the cut view left without tlast, and the next reading after the cut went to bypass
    check(cuts == 1, $sformatf("power loss: %0d cut views seen, expected 1", cuts));
    check(views_seen == 1, $sformatf("power loss: %0d whole views, expected 1", views_seen));
    r = switch_reading[switch_reading.size() - 1];
    check(switch_to_core[switch_to_core.size() - 1] == 0, "power loss: output did not return to bypass");
    check(accepted[r].first_cycle > lost_cycle,
          $sformatf("power loss: reading %0d went to bypass but began before the loss", r));
    check(accepted[r - 1].first_cycle < lost_cycle + 40,
          $sformatf("power loss: reading %0d, begun 40 cycles after the loss, still went to the core", r - 1));
    $display("FIGURE power_loss_longest_stall %0d", stall_longest);
    check(stall_longest <= 8, $sformatf("power loss: input stalled %0d cycles", stall_longest));
    cut_allowed = 1'b0;

    // back on
    write_ok(ADDR_CTRL, 32'd0);
    wait_state(STATE_OFF, 2000, "after power loss");
    write_ok(ADDR_ERROR, 32'h1);
    power_up("after power loss");
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h0, "tables after power loss");
    queue_readings(3);
    drain(10000, "after power loss");

    // acknowledge lost during power down, while the request is still high
    write_ok(ADDR_ERROR, 32'hF);
    queue_readings(4);
    write_ok(ADDR_CTRL, 32'd0);
    start = hclk_cycle;
    read_state(state);
    while (state == STATE_ON && hclk_cycle - start < 100)
      read_state(state);
    check((state == STATE_CLAMP || state == STATE_RELEASE) && pwr_sw_req,
          $sformatf("loss in power down: state %0d, pwr_sw_req %0d when the acknowledge fell", state, pwr_sw_req));
    u_switch.drop();
    start = hclk_cycle;
    while (pwr_sw_req && hclk_cycle - start < 20)
      @(posedge hclk);
    check(pwr_sw_req == 1'b0, "loss in power down: pwr_sw_req still high 20 hclk cycles after the acknowledge fell");
    wait_state(STATE_OFF, 200, "loss in power down");
    read_ok(ADDR_STATUS, status);
    check(!status[STATUS_CORE_ON], "loss in power down: STATUS.CORE_ON is 1");
    read_ok(ADDR_ERROR, status);
    $display("note: ERROR reads %h after the acknowledge fell in power down", status[3:0]);
    write_ok(ADDR_ERROR, 32'hF);
    drain(10000, "loss in power down");
    power_up("after a loss in power down");
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h0, "core after a loss in power down");
    queue_readings(2);
    drain(10000, "after a loss in power down");
  endtask

  // CORE RESET ALONE
  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    rbn_geometry geometry;
    power_up("core reset");
    geometry = rbn_geometry::random_tables(2, stimulus);
    load_tables(geometry);
    set_enable(1'b1);
    next_index = 40;
    next_focal = 0;
    queue_readings(16);

    // three core accesses, then the reset in mid-view
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h7, "rebinning");
    expect_read(ADDR_CORE_CTRL, 32'hFFF, 32'h201, "CORE_CTRL rebinning");
    expect_read(ADDR_CORE_ERROR, 32'hF, 32'h0, "CORE_ERROR rebinning");
    wait_view_beat(0, 300, 20000, "core reset");
    hold_exempt = 1'b1;
    @(posedge core_clk);
    #(1ns);
    core_rst_n = 1'b0;
    restart_scoreboard();
    repeat (10)
      @(posedge core_clk);
    @(posedge hclk);
    #(0.5ns);
    core_rst_n = 1'b1;

    // core write in the first hclk cycle after the reset ends
    access(1'b1, ADDR_CORE_CTRL, 32'h0000_0300, data, error);
    check(error, "core reset: write in the first hclk cycle after the reset ended without ERROR");
    hold_exempt = 1'b0;
    wait_ready("core reset");
    expect_read(ADDR_CORE_CTRL, 32'hFFF, 32'hF00, "CORE_CTRL after core reset");
    expect_read(ADDR_CORE_STATUS, 32'hFFFF_0007, 32'h0, "CORE_STATUS after core reset");
    expect_read(ADDR_ERROR, 32'hC, 32'hC, "ERROR.BRIDGE and CORE_LOST after core reset");
    expect_read(ADDR_STATUS, 32'h17, 32'h14, "power state kept over a core reset");
    write_ok(ADDR_ERROR, 32'hF);

    // bypass resumes with the readings after the reset
    drain(20000, "core reset bypass");
    check(views_seen == 0, "core reset: a view left");

    // ENABLE refused until all 52 entries are written again
    write_ok(ADDR_CORE_CTRL, 32'h0000_0201);
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h0, "ENABLE without tables");
    expect_read(ADDR_CORE_ERROR, 32'h8, 32'h8, "CORE_ERROR.REFUSED without tables");
    write_ok(ADDR_CORE_ERROR, 32'h8);
    for (int p = 0; p < 4; p++)
      write_ok(ADDR_FOCAL + 12'(4 * p), geometry.focal_word(p));
    for (int u = 0; u < COLUMNS - 1; u++)
      write_ok(ADDR_GEOM + 12'(4 * u), geometry.geom_word(u));
    write_ok(ADDR_CORE_CTRL, 32'h0000_0201);
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h0, "ENABLE with one entry missing");
    write_ok(ADDR_GEOM + 12'(4 * (COLUMNS - 1)), geometry.geom_word(COLUMNS - 1));
    write_ok(ADDR_CORE_CTRL, 32'h0000_0200);
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h4, "tables rewritten");
    set_enable(1'b1);
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h7, "rebinning again");
    queue_readings(12);
    drain(30000, "core reset rebinning again");
    check(views_seen == 2, $sformatf("core reset: %0d views after the tables were rewritten, expected 2", views_seen));

    march_over_core_reset();
  endtask

  // START LEFT AT 1 OVER A CORE RESET
  localparam int MARCH_BANK = 6;
  localparam logic [11:0] MARCH_BANKS = 12'h040;

  task automatic scan_start(input bit start, input bit update, output logic [15:0] tdr);
    path_t seen;
    u_ijtag.scan(29, path_bits(1'b1, MARCH_BANKS, MARCH_BANKS, start ? MARCH_BANKS : 12'h000), 1'b1, update, seen);
    tdr = tdr_value(seen, MARCH_BANK, MARCH_BANKS);
  endtask

  task automatic wait_march_done(input string what);
    logic [15:0] tdr;
    int polls;
    polls = 0;
    tdr = 16'h0001;
    while (tdr[0] && polls < 40) begin
      #(10us);
      scan_start(1'b1, 1'b0, tdr);
      polls++;
    end
    check(tdr[3:0] == 4'b0010, $sformatf("%s: bank %0d TDR %h, expected done without fail", what, MARCH_BANK, tdr));
  endtask

  task automatic pulse_core_reset();
    hold_exempt = 1'b1;
    @(posedge core_clk);
    #(1ns);
    core_rst_n = 1'b0;
    restart_scoreboard();
    repeat (4)
      @(posedge core_clk);
    #(1ns);
    core_rst_n = 1'b1;
    repeat (4)
      @(posedge core_clk);
    hold_exempt = 1'b0;
  endtask

  // The bank stays idle after the reset, and table writes and ENABLE are taken.
  task automatic check_no_march(input string what);
    logic [15:0] tdr;
    repeat (40)
      @(posedge tck);
    scan_start(1'b1, 1'b0, tdr);
    check(tdr[3:0] == 4'b0000, $sformatf("%s: bank %0d TDR %h with START left at 1, expected idle", what, MARCH_BANK,
                                         tdr));
    wait_ready(what);
    expect_read(ADDR_CORE_STATUS, 32'h2, 32'h0, $sformatf("%s: CORE_STATUS.BUSY", what));
    load_tables(rbn_geometry::random_tables(2, stimulus));
    expect_read(ADDR_CORE_ERROR, 32'h8, 32'h0, $sformatf("%s: CORE_ERROR.REFUSED after the table writes", what));
    set_enable(1'b1);
    expect_read(ADDR_CORE_STATUS, 32'h1, 32'h1, $sformatf("%s: CORE_STATUS.ENABLE", what));
    expect_read(ADDR_CORE_ERROR, 32'h8, 32'h0, $sformatf("%s: CORE_ERROR.REFUSED after ENABLE", what));
    set_enable(1'b0);
    wait_idle(2000, what);
    write_ok(ADDR_ERROR, 32'hF);
  endtask

  task automatic march_over_core_reset();
    path_t seen;
    int length;
    logic [15:0] tdr;
    set_enable(1'b0);
    wait_idle(2000, "march over a core reset");
    expect_read(ADDR_STATUS, 32'h37, 32'h34, "march over a core reset: STATUS");
    write_ok(ADDR_ERROR, 32'hF);
    open_shell("march over a core reset");
    u_ijtag.scan(13, path_bits(1'b1, 12'h000, MARCH_BANKS, 12'h000), 1'b1, 1'b1, seen);
    u_ijtag.measure(length);
    check(length == 29, $sformatf("march over a core reset: path %0d bits with bank %0d open, expected 29", length,
                                  MARCH_BANK));

    // reset in the march
    scan_start(1'b1, 1'b1, tdr);
    repeat (40)
      @(posedge tck);
    scan_start(1'b1, 1'b0, tdr);
    check(tdr[3:0] == 4'b0001,
          $sformatf("march over a core reset: bank %0d TDR %h, expected running", MARCH_BANK, tdr));
    pulse_core_reset();
    check_no_march("core reset in a march");

    // reset after the march, START still 1
    scan_start(1'b0, 1'b1, tdr);
    scan_start(1'b1, 1'b1, tdr);
    wait_march_done("march before a core reset");
    pulse_core_reset();
    check_no_march("core reset after a march");

    // a real rise still starts a march
    scan_start(1'b0, 1'b1, tdr);
    scan_start(1'b1, 1'b1, tdr);
    repeat (40)
      @(posedge tck);
    scan_start(1'b1, 1'b0, tdr);
    check(tdr[3:0] == 4'b0001, $sformatf("START raised after a core reset: bank %0d TDR %h, expected running",
                                         MARCH_BANK, tdr));
    expect_read(ADDR_CORE_STATUS, 32'h2, 32'h2, "BUSY in a march after a core reset");
    wait_march_done("march after a core reset");
    scan_start(1'b0, 1'b1, tdr);
    wait_idle(200, "march after a core reset");
  endtask

  // FABRIC RESET ALONE
  task automatic test_reset_fabric();
    logic [31:0] data;
    bit error;
    longint start;
    u_switch.on_delay_ns = 300.0;
    u_switch.off_delay_ns = 3000.0;
    power_up("fabric reset");
    load_tables(rbn_geometry::random_tables(3, stimulus));
    set_enable(1'b1);
    next_index = 1200;
    next_focal = 0;
    queue_readings(30);
    wait_view_beat(0, 200, 30000, "fabric reset");

    // hresetn alone in mid-view
    cut_allowed = 1'b1;
    stall_watch = 1'b1;
    @(posedge core_clk);
    #(0.5ns);
    hresetn = 1'b0;
    repeat (5)
      @(posedge hclk);
    #(4.4ns);
    check(pwr_sw_req == 1'b1, "fabric reset: pwr_sw_req fell in reset with pwr_sw_ack high");
    hresetn = 1'b1;

    // first hclk cycle after the reset: the write must be taken
    access(1'b1, ADDR_PWR_TIMEOUT, 32'h0000_1234, data, error);
    @(posedge hclk);

    // immediate power up while the switch still holds its acknowledge
    write_ok(ADDR_CTRL, 32'd1);
    check(pwr_sw_ack == 1'b1, "fabric reset: the slow switch had already dropped its acknowledge");
    expect_read(ADDR_PWR_TIMEOUT, 32'hFFFF, 32'h1234, "write in the first cycle after hresetn");
    expect_read(ADDR_ERROR, 32'hF, 32'h0, "ERROR after hresetn");
    start = hclk_cycle;
    while (pwr_sw_ack && hclk_cycle - start < 1000)
      @(posedge hclk);
    check(u_switch.rises == 1, "fabric reset: pwr_sw_req rose before the acknowledge fell");
    wait_state(STATE_ON, 2000, "power up after hresetn");
    wait_ready("power up after hresetn");
    check(u_switch.rises == 2, $sformatf("fabric reset: %0d requests, expected 2", u_switch.rises));
    expect_read(ADDR_CORE_STATUS, 32'h7, 32'h0, "core after hresetn");
    queue_readings(4);
    drain(30000, "fabric reset");
    stall_watch = 1'b0;
    $display("FIGURE fabric_reset_longest_stall %0d", stall_longest);
    check(stall_longest <= 8, $sformatf("fabric reset: bypass input stalled %0d cycles", stall_longest));
    check(cuts == 1, $sformatf("fabric reset: %0d cut views, expected 1", cuts));
    cut_allowed = 1'b0;

    fabric_reset_in_view();
    fabric_reset_long_hold();
    first_transfers();
    fabric_reset_in_request();
    fabric_reset_stale_ack();
  endtask

  // FABRIC RESET WITH THE CORE ON
  // With the acknowledge high, pwr_sw_req must stay up through the reset and through CLAMP and
  // RELEASE after it. STATUS is polled from the first cycle after the release to see both states.
  task automatic follow_fabric_power_down(input string what);
    int state;
    bit [7:0] seen;
    int edges;
    longint start;
    seen = '0;
    start = hclk_cycle;
    while (pwr_sw_req && hclk_cycle - start < 60) begin
      read_state(state);
      seen[state] = 1'b1;
    end
    edges = int'(request_fall_cycle - reset_rise_cycle);
    $display("note: %s: pwr_sw_req fell %0d hclk edges after hresetn rose, states seen %b", what, edges, seen);
    check(!pwr_sw_req, $sformatf("%s: pwr_sw_req still high 60 hclk cycles after hresetn rose", what));
    check(request_fall_ns > reset_rise_ns && edges >= 8,
          $sformatf("%s: pwr_sw_req fell %0.1f ns after hresetn fell (held %0.1f ns), expected 8 hclk edges or more %s",
                    what, request_fall_ns - reset_fall_ns, reset_rise_ns - reset_fall_ns, "after it rose"));
    check(seen[STATE_CLAMP] && seen[STATE_RELEASE],
          $sformatf("%s: STATUS.STATE gave no CLAMP and RELEASE while pwr_sw_req was held (states seen %b)", what,
                    seen));

    // OFF once the switch lets go, then on again
    read_state(state);
    if (pwr_sw_ack)
      check(state == STATE_WAIT_ACK_LOW, $sformatf("%s: state %0d after the request fell, expected WAIT_ACK_LOW", what,
                                                   state));
    start = hclk_cycle;
    while (pwr_sw_ack && hclk_cycle - start < 1000)
      @(posedge hclk);
    wait_state(STATE_OFF, 100, what);
    check(!pwr_sw_req, $sformatf("%s: pwr_sw_req high in OFF without PWR_ON", what));
    expect_read(ADDR_CTRL, 32'h1, 32'h0, $sformatf("%s: CTRL", what));
    power_up($sformatf("%s, power up again", what));
  endtask

  // The view is cut at once, since the clamps are set long before the request falls.
  task automatic fabric_reset_in_view();
    int cuts_before;
    longint beats_before;
    load_tables(rbn_geometry::random_tables(3, stimulus));
    set_enable(1'b1);
    queue_readings(30);
    wait_view_beat(views_seen, 300, 30000, "fabric reset in a view");

    cut_allowed = 1'b1;
    cuts_before = cuts;
    fork
      pulse_hresetn(4, 0.5 * hclk_period_ns);
      begin
        wait (!hresetn);
        beats_before = view_beats;
      end
    join
    follow_fabric_power_down("fabric reset in a view");
    check(view_beat_ns < request_fall_ns,
          $sformatf("fabric reset in a view: a view beat left m_axis %0.1f ns after pwr_sw_req fell",
                    view_beat_ns - request_fall_ns));
    check(view_beats - beats_before <= 2,
          $sformatf("fabric reset in a view: %0d view beats left after hresetn fell, expected 2 at most",
                    view_beats - beats_before));
    drain(30000, "fabric reset in a view");
    check(cuts == cuts_before + 1, $sformatf("fabric reset in a view: %0d cut views, expected 1", cuts - cuts_before));
    check(switch_to_core[switch_to_core.size() - 1] == 0, "fabric reset in a view: output did not return to bypass");
    cut_allowed = 1'b0;
  endtask

  // Bypass traffic, the core on and idle, hresetn released late in the cycle
  task automatic fabric_reset_long_hold();
    queue_readings(6);
    repeat (300)
      @(posedge core_clk);
    pulse_hresetn(40, 0.75 * hclk_period_ns);
    follow_fabric_power_down("fabric reset held 40 cycles");
    drain(30000, "fabric reset held 40 cycles");
  endtask

  // With the acknowledge low the domain is off, and the request falls with hresetn.
  // hresetn in WAIT_ACK_LOW, with the request down and the slow switch still
  // acknowledging. A power up asked for at once must wait for the acknowledge
  // to fall, or the switch model fails the request.
  task automatic fabric_reset_stale_ack();
    int rises;
    longint start;
    write_ok(ADDR_CTRL, 32'd0);
    wait_state(STATE_WAIT_ACK_LOW, 200, "fabric reset in WAIT_ACK_LOW");
    @(posedge hclk);
    #(3ns);
    hresetn = 1'b0;
    repeat (3)
      @(posedge hclk);
    #(2ns);
    hresetn = 1'b1;
    rises = u_switch.rises;
    write_ok(ADDR_CTRL, 32'd1);
    check(pwr_sw_ack == 1'b1, "fabric reset in WAIT_ACK_LOW: the slow switch had already dropped its acknowledge");
    start = hclk_cycle;
    while (pwr_sw_ack && hclk_cycle - start < 1000)
      @(posedge hclk);
    check(u_switch.rises == rises, "fabric reset in WAIT_ACK_LOW: pwr_sw_req rose before the acknowledge fell");
    wait_state(STATE_ON, 2000, "fabric reset in WAIT_ACK_LOW, power up");
    wait_ready("fabric reset in WAIT_ACK_LOW, power up");
    check(u_switch.rises == rises + 1,
          $sformatf("fabric reset in WAIT_ACK_LOW: %0d requests, expected 1", u_switch.rises - rises));
  endtask

  task automatic fabric_reset_in_request();
    int state;
    longint start;
    u_switch.responsive = 1'b0;
    write_ok(ADDR_CTRL, 32'd1);
    start = hclk_cycle;
    while (!pwr_sw_req && hclk_cycle - start < 100)
      @(posedge hclk);
    read_state(state);
    check(pwr_sw_req && state == STATE_REQUEST,
          $sformatf("fabric reset in REQUEST: state %0d, pwr_sw_req %0d with the switch silent", state, pwr_sw_req));
    @(posedge hclk);
    #(4.4ns);
    hresetn = 1'b0;
    #(6ns);
    check(!pwr_sw_req,
          "fabric reset in REQUEST: pwr_sw_req still high 6 ns after hresetn fell with the acknowledge low");
    repeat (4)
      @(posedge hclk);
    #(2ns);
    hresetn = 1'b1;
    repeat (4)
      @(posedge hclk);
    read_state(state);
    check(state == STATE_OFF && !pwr_sw_req,
          $sformatf("fabric reset in REQUEST: state %0d, pwr_sw_req %0d after the release", state, pwr_sw_req));
    u_switch.responsive = 1'b1;
    power_up("fabric reset in REQUEST, power up again");
  endtask

  // FIRST TRANSFER AFTER HRESETN
  // The master sees hresetn high at the first edge after the release and starts its transfer
  // right after that edge, so the slave takes the address phase at the second edge.
  task automatic first_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input real release_ns, output logic [31:0] read_data, output bit error);
    int waits;
    string response;
    fork
      pulse_hresetn(4, release_ns);
      begin
        wait (!hresetn);
        u_ahb.transfer_after_reset(write, address, data, 3'd2, read_data, error, waits);
      end
    join
    response = error ? "ERROR" : "OKAY";
    $display("note: first transfer to %03h, hresetn released %0.2f ns after an edge: %0d wait states, %s", address,
             release_ns, waits, response);
  endtask

  // The first pulse comes with the core on, the later ones while the sequencer takes it down.
  task automatic first_transfers();
    real release_ns;
    logic [31:0] data;
    bit error;
    longint start;
    for (int quarter = 0; quarter < 4; quarter++) begin
      release_ns = quarter == 0 ? 1.0 : 0.25 * real'(quarter) * hclk_period_ns;

      // core register, refused
      first_transfer(1'b1, ADDR_CORE_CTRL, 32'h0000_0301, release_ns, data, error);
      check(error, $sformatf("core write as the first transfer after hresetn (released %0.2f ns %s) ended with OKAY",
                             release_ns, "after an edge"));
      expect_read(ADDR_ERROR, 32'h4, 32'h4,
                  $sformatf("ERROR.BRIDGE after a core write as the first transfer (%0.2f ns)", release_ns));

      // shell register write
      first_transfer(1'b1, ADDR_PWR_TIMEOUT, 32'h0000_0100, release_ns, data, error);
      check(!error, $sformatf("write as the first transfer after hresetn (%0.2f ns) ended with ERROR", release_ns));
      expect_read(ADDR_PWR_TIMEOUT, 32'hFFFF, 32'h0100,
                  $sformatf("write as the first transfer after hresetn (%0.2f ns)", release_ns));

      // shell register read
      first_transfer(1'b0, ADDR_ID, 32'h0, release_ns, data, error);
      check(!error && data == ID_VALUE,
            $sformatf("ID read as the first transfer after hresetn (%0.2f ns) gave %h, ERROR %0d", release_ns, data,
                      error));
    end

    start = hclk_cycle;
    while ((pwr_sw_req || pwr_sw_ack) && hclk_cycle - start < 1000)
      @(posedge hclk);
    wait_state(STATE_OFF, 100, "after the first transfers");
  endtask

  // 1687 RESET ALONE
  task automatic test_reset_ijtag();
    path_t seen;
    int length;
    logic [11:0] banks;
    logic [15:0] tdr;
    logic [31:0] status;
    int polls;
    power_up("1687 reset");
    load_tables(rbn_geometry::random_tables(2, stimulus));
    open_shell("1687 reset");

    // bank 2 open while rebinning
    banks = 12'h004;
    u_ijtag.scan(13, path_bits(1'b1, 12'h000, banks, 12'h000), 1'b1, 1'b1, seen);
    u_ijtag.measure(length);
    check(length == 29, $sformatf("1687 reset: path %0d bits with bank 2 open, expected 29", length));
    set_enable(1'b1);
    next_index = 2200;
    next_focal = 0;
    queue_readings(16);
    wait_view_beat(0, 100, 20000, "1687 reset");

    // reset in the middle of a shift
    fork
      u_ijtag.scan(29, path_bits(1'b1, banks, banks, 12'h000), 1'b1, 1'b1, seen);
      begin
        repeat (12)
          @(posedge tck);
        #(7ns);
        ijtag_rst_n = 1'b0;
        repeat (3)
          @(posedge tck);
        #(9ns);
        ijtag_rst_n = 1'b1;
      end
    join

    // path after the reset
    u_ijtag.measure(length);
    check(length == 1, $sformatf("1687 reset: path %0d bits after the reset, expected 1", length));
    read_ok(ADDR_STATUS, status);
    check(!status[STATUS_SIB_OPEN], "1687 reset: STATUS.SIB_OPEN still 1");
    drain(30000, "1687 reset rebinning");
    check(views_seen == 3, $sformatf("1687 reset: %0d views, expected 3", views_seen));

    // a march keeps running over the reset and its result is kept
    set_enable(1'b0);
    wait_idle(2000, "1687 reset");
    open_shell("1687 reset march");
    banks = 12'h010;
    u_ijtag.scan(13, path_bits(1'b1, 12'h000, banks, 12'h000), 1'b1, 1'b1, seen);
    u_ijtag.scan(29, path_bits(1'b1, banks, banks, 12'h010), 1'b1, 1'b1, seen);
    repeat (40)
      @(posedge tck);
    u_ijtag.scan(29, path_bits(1'b1, banks, banks, 12'h010), 1'b1, 1'b0, seen);
    tdr = tdr_value(seen, 4, banks);
    check(tdr[0] == 1'b1, $sformatf("1687 reset: march on bank 4 not running (TDR %h)", tdr));
    fork
      u_ijtag.scan(29, path_bits(1'b1, banks, banks, 12'h010), 1'b1, 1'b0, seen);
      begin
        repeat (9)
          @(posedge tck);
        #(3ns);
        ijtag_rst_n = 1'b0;
        repeat (2)
          @(posedge tck);
        #(11ns);
        ijtag_rst_n = 1'b1;
      end
    join
    open_shell("1687 reset after march");
    u_ijtag.scan(13, path_bits(1'b1, 12'h000, banks, 12'h000), 1'b1, 1'b1, seen);
    polls = 0;
    tdr = 16'h0001;
    while (tdr[0] && polls < 100) begin
      #(10us);
      u_ijtag.scan(29, path_bits(1'b1, banks, banks, 12'h000), 1'b1, 1'b0, seen);
      tdr = tdr_value(seen, 4, banks);
      polls++;
    end
    check(tdr[3:0] == 4'b0010, $sformatf("1687 reset: bank 4 TDR %h after the march, expected done without fail", tdr));
    u_ijtag.scan(29, path_bits(1'b0, banks, 12'h000, 12'h000), 1'b1, 1'b1, seen);

    // test mode: the switch request stays high and the core segment opens, with the core's tck
    // reset taken from ijtag_rst_n alone
    test_mode = 1'b1;
    repeat (20)
      @(posedge hclk);
    check(pwr_sw_req == 1'b1, "test mode: pwr_sw_req low");
    open_shell("test mode");
    u_ijtag.scan(13, path_bits(1'b1, 12'h000, 12'h001, 12'h000), 1'b1, 1'b1, seen);
    u_ijtag.measure(length);
    check(length == path_length(1'b1, 12'h001), $sformatf("test mode: path %0d bits with bank 0 open", length));
    u_ijtag.scan(length, path_bits(1'b0, 12'h001, 12'h000, 12'h000), 1'b1, 1'b1, seen);
    check(pwr_sw_req == 1'b1, "test mode: pwr_sw_req low after the 1687 accesses");
  endtask

  // REGISTER BRIDGE AND SHORT CORE RESET
  task automatic test_bridge();
    logic [31:0] data;
    bit error;
    bit outstanding;
    int waits;
    power_up("bridge");

    // transfer rules
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    u_ahb.transfer(1'b1, ADDR_PWR_TIMEOUT, 32'h0000_0123, 3'd1, data, error, waits);
    check(error, "16-bit write did not end with ERROR");
    u_ahb.transfer(1'b1, ADDR_PWR_TIMEOUT + 12'h2, 32'h0000_0123, 3'd2, data, error, waits);
    check(error, "misaligned write did not end with ERROR");
    expect_read(ADDR_PWR_TIMEOUT, 32'hFFFF, 32'hFFFF, "PWR_TIMEOUT after refused writes");
    u_ahb.transfer(1'b1, ADDR_CORE_CTRL, 32'h0000_0300, 3'd0, data, error, waits);
    check(error, "8-bit core write did not end with ERROR");
    expect_read(ADDR_CORE_CTRL, 32'hFFF, 32'hF00, "CORE_CTRL after an 8-bit write");
    u_ahb.transfer(1'b0, ADDR_CORE_STATUS, 32'h0, 3'd2, data, error, waits);
    check(!error && waits >= 1, $sformatf("core read took %0d wait states", waits));
    $display("FIGURE bridge_wait_states %0d", waits);
    write_ok(12'h80C, 32'hFFFF_FFFF);
    expect_read(12'h80C, 32'hFFFF_FFFF, 32'h0, "unmapped core address");
    write_ok(ADDR_ERROR, 32'hF);

    // A one-cycle core reset at several points of a write. At offsets 0 and below the reset
    // comes first, so that the synchronized ready level falls at or after the address phase.
    for (int offset = -2; offset <= 8; offset++) begin
      outstanding = 1'b0;
      @(posedge hclk);
      #(1ns);
      fork
        begin
          if (offset < 0) begin
            repeat (-offset)
              @(posedge hclk);
            #(1ns);
          end
          access(1'b1, ADDR_CORE_CTRL, 32'(offset + 2) << 8, data, error);
        end
        begin
          if (offset > 0) begin
            @(posedge hclk);
            repeat (offset)
              @(posedge hclk);
            #(2.2ns);
          end
          outstanding = !ahb_hreadyout;
          core_rst_n = 1'b0;
          #(core_period * 1ns);
          core_rst_n = 1'b1;
        end
      join
      if (offset <= 0)
        check(error, $sformatf("write %0d hclk cycles after a core reset began ended without ERROR", -offset));
      if (offset == 1)
        check(error, "write cut by a one-cycle core reset early in the access ended without ERROR");
      $display("bridge: reset %0d hclk cycles into the access, outstanding %0d, response %s", offset, outstanding,
               error ? "ERROR" : "OKAY");
      repeat (6)
        @(posedge hclk);
      wait_ready("bridge");
      expect_read(ADDR_CORE_CTRL, 32'hFFF, 32'hF00, $sformatf("CORE_CTRL after a reset %0d cycles into a write", offset));
      if (error)
        expect_read(ADDR_ERROR, 32'h4, 32'h4, "ERROR.BRIDGE after a cut write");
      write_ok(ADDR_ERROR, 32'hF);
    end
  endtask

  // MALFORMED READINGS
  task automatic test_malformed();
    power_up("malformed");
    sink_stall = 200;
    load_tables(rbn_geometry::random_tables(2, stimulus));
    set_enable(1'b1);

    // readings 200 to 211 make views 0 and 1
    next_index = 200;
    next_focal = 0;
    queue_readings(12);
    drain(40000, "malformed start");
    check(views_seen == 2, $sformatf("malformed: %0d views before the first fault, expected 2", views_seen));

    // short reading, then the next focal position 0 is the base
    queue_reading(212, 0, 200);
    queue_readings(11);
    drain(40000, "short reading");
    expect_read(ADDR_CORE_ERROR, 32'hF, 32'h1, "CORE_ERROR after a short reading");
    write_ok(ADDR_CORE_ERROR, 32'hF);
    expect_read(ADDR_CORE_ERROR, 32'hF, 32'h0, "CORE_ERROR cleared");
    check(views_seen == 3, $sformatf("malformed: %0d views after the short reading, expected 3", views_seen));

    // long reading while view 3 is leaving: view 3 completes
    queue_readings(4);
    wait_view_beat(3, 1, 30000, "long reading");
    queue_reading(next_index, next_focal, 400);
    queue_readings(11);
    drain(40000, "long reading");
    expect_read(ADDR_CORE_ERROR, 32'hF, 32'h1, "CORE_ERROR after a long reading");
    write_ok(ADDR_CORE_ERROR, 32'hF);
    check(views_seen == 5, $sformatf("malformed: %0d views after the long reading, expected 5", views_seen));

    // skipped index with the focal sequence kept
    queue_reading(next_index + 1, next_focal, READING_BEATS);
    queue_readings(11);
    drain(40000, "skipped index");
    expect_read(ADDR_CORE_ERROR, 32'hF, 32'h2, "CORE_ERROR after a skipped index");
    write_ok(ADDR_CORE_ERROR, 32'hF);
    check(views_seen == 6, $sformatf("malformed: %0d views after the skipped index, expected 6", views_seen));

    // focal position out of order, the source keeps the new order
    queue_reading(next_index, (next_focal + 2) % 4, READING_BEATS);
    queue_readings(10);
    drain(40000, "focal out of order");
    expect_read(ADDR_CORE_ERROR, 32'hF, 32'h4, "CORE_ERROR after a focal position out of order");
    write_ok(ADDR_CORE_ERROR, 32'hF);
    check(views_seen == 7, $sformatf("malformed: %0d views after the focal fault, expected 7", views_seen));
    expect_read(ADDR_CORE_STATUS, 32'hFFFF_0007, 32'h0007_0007, "CORE_STATUS after malformed readings");

    // a burst that fills the window with complete views while the sink stalls
    queue_readings(64);
    drain(600000, "window full of views");
    check(views_seen == 23, $sformatf("malformed: %0d views after the burst, expected 23", views_seen));

    // The writer counts readings modulo 192 and rounds the count up to a focal cycle at a fault.
    // This session at SPAN 15 takes the count through both of its wraps. Groups of 59 readings and
    // a short one restart the window before any view is complete and bring the count to 180.
    // 68 readings then wrap it with views at bases 180, 184 and 188. From 56, three more groups end
    // with a short reading at 190, which rounds it to 0. The last fault follows the 61st reading,
    // while the view released at 60 still reads slot 0, and must round the count to 64.
    sink_stall = 0;
    set_enable(1'b0);
    wait_idle(2000, "malformed leave");
    load_tables(rbn_geometry::fan(15, 0.0, 1'b0));
    queue_readings(1);
    drain(10000, "malformed bypass reading");
    set_enable(1'b1);
    repeat (20)
      @(posedge core_clk);
    next_focal = 0;
    for (int group = 0; group < 3; group++) begin
      queue_readings(59);
      queue_reading(next_index, next_focal, 100);
    end
    queue_readings(68);
    drain(200000, "count wrap");
    check(views_seen == 26, $sformatf("malformed: %0d views across the count wrap, expected 26", views_seen));
    queue_reading(next_index, next_focal, 100);
    queue_readings(3);
    for (int group = 0; group < 2; group++) begin
      queue_readings(59);
      queue_reading(next_index, next_focal, 100);
    end
    queue_readings(14);
    queue_reading(next_index, next_focal, 100);
    queue_readings(62);
    queue_reading(next_index, next_focal, 100);
    queue_readings(62);
    drain(250000, "short readings at counts 190 and 61");
    expect_read(ADDR_CORE_ERROR, 32'hF, 32'h1, "CORE_ERROR after the short readings");
    check(views_seen == 28,
          $sformatf("malformed: %0d views after the short readings at counts 190 and 61, expected 28", views_seen));
  endtask

  // REBIN, BYPASS, REBIN IN MID-STREAM
  task automatic wait_reading_beat(input int serial, input int beat, input string what);
    int cycles;
    cycles = 0;
    while (!(accepted.size() > serial && accepted[serial].taken >= beat) && cycles < 40000) begin
      @(posedge core_clk);
      cycles++;
    end
    check(cycles < 40000, $sformatf("%s: reading %0d beat %0d not taken", what, serial, beat));
  endtask

  // The choice of source must change at the first reading that begins after the write ends
  task automatic check_switch(input int block, input bit to_core, input longint issued, input longint done,
                              input string what);
    int r;
    if (switch_reading.size() <= block) begin
      fail($sformatf("%s: no change of source seen", what));
      return;
    end
    r = switch_reading[block];
    check(switch_to_core[block] == to_core, $sformatf("%s: change of source in the wrong direction", what));
    check(accepted[r].first_cycle >= issued, $sformatf("%s: reading %0d changed source before the write", what, r));
    check(accepted[r - 1].first_cycle <= done + 4,
          $sformatf("%s: reading %0d began %0d cycles after the write and kept the old source", what, r - 1,
                    accepted[r - 1].first_cycle - done));
  endtask

  task automatic test_modes();
    rbn_geometry geometry;
    longint issued[3];
    longint done[3];
    int state;
    int first;
    int views_before;
    int in_flight;
    int views_drained;
    longint start;
    longint gap;
    power_up("modes");
    geometry = rbn_geometry::random_tables(1, stimulus);
    load_tables(geometry);
    source_percent = 85;
    sink_percent = 80;
    next_index = 7000;
    next_focal = 1;
    queue_readings(40);

    // rebinning entered in mid-reading
    wait_reading_beat(4, 30, "modes enter");
    set_enable(1'b1);
    issued[0] = enable_start;
    done[0] = enable_end;

    // table write while rebinning: ignored and refused
    write_ok(ADDR_GEOM, 32'h0000_0000);
    expect_read(ADDR_CORE_ERROR, 32'h8, 32'h8, "table write while rebinning");
    write_ok(ADDR_CORE_ERROR, 32'h8);

    // rebinning left in mid-view
    wait_view_beat(1, 500, 40000, "modes leave");
    set_enable(1'b0);
    issued[1] = enable_start;
    done[1] = enable_end;
    // Every complete view in the window drains first: up to 16 views at one lane.
    wait_idle(100000, "modes leave");
    queue_readings(8);

    // rebinning entered again in mid-reading, from an empty window
    wait_reading_beat(accepted.size() + 3, 100, "modes enter again");
    set_enable(1'b1);
    issued[2] = enable_start;
    done[2] = enable_end;
    queue_readings(14);
    wait_sent(60000, "modes");

    // power down waits for BUSY
    write_ok(ADDR_CTRL, 32'd0);
    repeat (150)
      @(posedge hclk);
    read_state(state);
    check(state == STATE_ON, $sformatf("modes: power down did not wait for BUSY (state %0d)", state));
    feed_core();
    in_flight = core.views.size() - view_next;
    views_drained = views_seen + in_flight;
    check(in_flight >= 2, $sformatf("modes: %0d views in flight when ENABLE is cleared, expected 2 or more", in_flight));
    set_enable(1'b0);
    queue_readings(2);

    // drain under the power down request
    tail_views = views_drained;
    start = hclk_cycle;
    while (views_seen < views_drained && hclk_cycle - start < 60000) begin
      read_state(state);
      if (views_seen < views_drained)
        check(state == STATE_ON, $sformatf("modes: sequencer in state %0d before the last view has left", state));
    end
    wait_state(STATE_OFF, 60000, "modes power down");
    drain(60000, "modes");
    sink_manual = 1'b0;

    // Both follow reg_busy, a register that falls at the edge where the port takes the view's
    // last beat. The sequencer's synchronizer, ON to CLAMP, CLAMP and RELEASE take 2 + 1 + 4 + 4
    // hclk edges to drop pwr_sw_req. The stream side's synchronizer and source register take 3
    // core_clk edges, and the bypass beat waiting behind the view reaches the port register at the
    // next, so the port takes it 5 cycles after the view's last beat.
    check(views_seen >= views_drained, $sformatf("modes: %0d of %0d views left under the power down request",
                                                 views_seen, views_drained));
    check(tail_done, "modes: pwr_sw_req not seen to fall after the last view");
    if (tail_done && switch_cycle.size() > 3) begin
      gap = switch_cycle[3] - view_last_cycle[views_drained - 1];
      $display("FIGURE power_down_hclk_cycles %0d", tail_hclk_edges);
      $display("FIGURE bypass_return_cycles %0d", gap);
      check(tail_hclk_edges == 11, $sformatf("modes: pwr_sw_req fell %0d hclk edges after the last view, expected 11",
                                             tail_hclk_edges));
      check(gap == 5, $sformatf("modes: first bypass beat %0d cycles after the last view, expected 5", gap));
    end

    check_switch(0, 1'b1, issued[0], done[0], "enter");
    check_switch(1, 1'b0, issued[1], done[1], "leave");
    check_switch(2, 1'b1, issued[2], done[2], "enter again");
    check(switch_reading.size() == 4, $sformatf("modes: %0d changes of source, expected 4", switch_reading.size()));
    check(views_seen >= 4, $sformatf("modes: only %0d views", views_seen));

    // The writer stops at the first beat of readings 64 and 68, where the window reaches its
    // high-water mark. Column 0 reads channel 6 of reading 64 in view 2 with full weight, and
    // reading 68 is short, so the next reading's first beat waits at the core's input.
    power_up("modes high water");
    geometry = rbn_geometry::random_tables(15, stimulus);
    geometry.view_off[0] = 4095;
    geometry.chan_pos[0] = 1536 - geometry.focal_chan[0];
    load_tables(geometry);
    source_percent = 100;
    set_enable(1'b1);
    issued[0] = enable_start;
    done[0] = enable_end;
    first = accepted.size();
    views_before = views_seen;
    next_focal = 0;
    queue_readings(64);
    queue_reading(next_index, next_focal, READING_BEATS);
    send_queue[$].data[1][33] = 1'b1;
    queue_readings(3);
    queue_reading(next_index, next_focal, 2);
    queue_readings(2);

    // ENABLE cleared while the first beat waits: that reading began first and stays with the core
    wait_reading_beat(first + 69, 1, "modes high water");
    repeat (200)
      @(posedge core_clk);
    check(!accepted[first + 69].complete, "modes: input not stopped at the high-water mark");
    set_enable(1'b0);
    issued[1] = enable_start;
    done[1] = enable_end;
    drain(40000, "modes high water");

    check_switch(4, 1'b1, issued[0], done[0], "enter before the high-water mark");
    check_switch(5, 1'b0, issued[1], done[1], "leave at the high-water mark");
    check(switch_reading.size() == 6, $sformatf("modes: %0d changes of source, expected 6", switch_reading.size()));
    check(views_seen == views_before + 3, $sformatf("modes: %0d views at the high-water mark, expected 3",
                                                    views_seen - views_before));
  endtask

  // MARCH POLL
  // Every bank's TDR is captured each 10 us, at most 60 times, until the bits
  // of the mask read done alone in every bank.
  task automatic wait_marches(input logic [15:0] mask, output path_t seen);
    bit all_done;
    int polls;
    all_done = 1'b0;
    polls = 0;
    while (!all_done && polls < 60) begin
      #(10us);
      u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'hFFF), 1'b1, 1'b0, seen);
      all_done = 1'b1;
      for (int b = 0; b < BANKS; b++)
        all_done &= (tdr_value(seen, b, 12'hFFF) & mask) == 16'h0002;
      polls++;
    end
  endtask

  // MEMORY BIST THROUGH THE 1687 SEGMENT
  task automatic test_bist();
    path_t seen;
    int length;
    logic [15:0] tdr;
    logic [31:0] status;
    int state;
    real march_start;
    power_up("bist");

    // shell SIB opened right after power up shows a known core segment
    open_shell("bist");
    u_ijtag.scan(13, path_bits(1'b1, 12'h000, 12'h000, 12'h000), 1'b1, 1'b0, seen);
    check(seen[12:0] == 13'h0001, $sformatf("bist: capture after power up gives %h, expected 0001", seen[12:0]));
    read_ok(ADDR_STATUS, status);
    check(status[STATUS_SIB_OPEN], "bist: STATUS.SIB_OPEN is 0 with the shell SIB open");

    // every bank open
    u_ijtag.scan(13, path_bits(1'b1, 12'h000, 12'hFFF, 12'h000), 1'b1, 1'b1, seen);
    u_ijtag.measure(length);
    check(length == path_length(1'b1, 12'hFFF), $sformatf("bist: path %0d bits with every bank open", length));
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'h000), 1'b1, 1'b1, seen);
    for (int b = 0; b < BANKS; b++) begin
      tdr = tdr_value(seen, b, 12'hFFF);
      check((tdr & 16'h800F) == 16'h0000, $sformatf("bist: bank %0d TDR %h after power up", b, tdr));
    end

    // tables, then a march on every bank
    load_tables(rbn_geometry::random_tables(2, stimulus));
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'hFFF), 1'b1, 1'b1, seen);
    repeat (20)
      @(posedge tck);
    expect_read(ADDR_CORE_STATUS, 32'h2, 32'h2, "BUSY during a march");
    write_ok(ADDR_CORE_CTRL, 32'h0000_0201);
    expect_read(ADDR_CORE_STATUS, 32'h1, 32'h0, "ENABLE during a march");
    expect_read(ADDR_CORE_ERROR, 32'h8, 32'h8, "CORE_ERROR.REFUSED during a march");
    write_ok(ADDR_CORE_ERROR, 32'hF);
    march_start = $realtime;
    wait_marches(16'h000F, seen);
    $display("FIGURE bist_march_us %0.0f", ($realtime - march_start) / 1000.0);
    for (int b = 0; b < BANKS; b++) begin
      tdr = tdr_value(seen, b, 12'hFFF);
      check(tdr[3:0] == 4'b0010, $sformatf("bist: bank %0d TDR %h, expected done without fail", b, tdr));
    end
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'h000), 1'b1, 1'b1, seen);
    wait_idle(200, "bist march end");

    // rebinning after the march, and a march request during it is refused
    set_enable(1'b1);
    next_index = 4000;
    next_focal = 0;
    queue_readings(16);
    wait_view_beat(0, 200, 20000, "bist rebinning");
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'h020), 1'b1, 1'b1, seen);
    repeat (10)
      @(posedge tck);
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'h020), 1'b1, 1'b0, seen);
    tdr = tdr_value(seen, 5, 12'hFFF);
    check(tdr[3:0] == 4'b1010, $sformatf("bist: bank 5 TDR %h after a march request while rebinning", tdr));
    drain(30000, "bist rebinning");
    check(views_seen == 3, $sformatf("bist: %0d views after the march, expected 3", views_seen));
    set_enable(1'b0);
    wait_idle(2000, "bist");

    // second march on every bank, over the words that rebinning has written
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'h000), 1'b1, 1'b1, seen);
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'hFFF), 1'b1, 1'b1, seen);
    repeat (20)
      @(posedge tck);
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'hFFF), 1'b1, 1'b0, seen);
    for (int b = 0; b < BANKS; b++) begin
      tdr = tdr_value(seen, b, 12'hFFF);
      check(tdr[3:0] == 4'b0001, $sformatf("bist: bank %0d TDR %h early in the second march, expected running only",
                                           b, tdr));
    end
    wait_marches(16'h0003, seen);
    for (int b = 0; b < BANKS; b++) begin
      tdr = tdr_value(seen, b, 12'hFFF);
      check(tdr[3:0] == 4'b0010, $sformatf("bist: bank %0d TDR %h after the second march, expected done without fail",
                                           b, tdr));
    end
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'hFFF, 12'h000), 1'b1, 1'b1, seen);
    wait_idle(200, "bist second march end");

    // power down waits for the shell SIB to close; bank 0's SIB is left open inside the core
    u_ijtag.scan(205, path_bits(1'b1, 12'hFFF, 12'h001, 12'h000), 1'b1, 1'b1, seen);
    write_ok(ADDR_CTRL, 32'd0);
    repeat (150)
      @(posedge hclk);
    read_state(state);
    check(state == STATE_ON, $sformatf("bist: power down with the SIB open went on (state %0d)", state));
    u_ijtag.measure(length);
    check(length == path_length(1'b1, 12'h001), $sformatf("bist: path %0d bits while power down waits", length));
    u_ijtag.scan(length, path_bits(1'b0, 12'h001, 12'h001, 12'h000), 1'b1, 1'b1, seen);
    wait_state(STATE_OFF, 2000, "bist power down");
    u_ijtag.measure(length);
    check(length == 1, $sformatf("bist: path %0d bits with the core off, expected 1", length));

    // the next power up resets the core's tck logic without ijtag_rst_n: every bank SIB closed
    power_up("bist second power up");
    open_shell("bist second power up");
  endtask

endmodule
