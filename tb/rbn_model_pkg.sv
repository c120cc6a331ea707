package rbn_model_pkg;

  // SIZES
  localparam int CHANNELS = 24;
  localparam int ROWS = 64;
  localparam int QUADS = 6;
  localparam int READING_BEATS = 384;
  localparam int COLUMNS = 48;
  localparam int VIEW_ROWS = 128;
  localparam int ROW_BEATS = 12;
  localparam int VIEW_BEATS = 1536;
  localparam int VIEW_SAMPLES = 6144;
  localparam int BANKS = 12;
  localparam int SLOTS = 64;
  localparam int BANK_WORDS = 2048;
  localparam int CHAN_LIMIT = 5887;
  localparam int INDEX_MODULUS = 16384;

  // SHELL REGISTERS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_PWR_TIMEOUT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h52424E01;

  // CORE REGISTERS
  localparam logic [11:0] ADDR_CORE_CTRL = 12'h800;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h804;
  localparam logic [11:0] ADDR_CORE_ERROR = 12'h808;
  localparam logic [11:0] ADDR_FOCAL = 12'h810;
  localparam logic [11:0] ADDR_GEOM = 12'h900;

  // SEQUENCER STATES
  localparam int STATE_OFF = 0;
  localparam int STATE_REQUEST = 1;
  localparam int STATE_CLOCK = 2;
  localparam int STATE_RESET = 3;
  localparam int STATE_ON = 4;
  localparam int STATE_CLAMP = 5;
  localparam int STATE_RELEASE = 6;
  localparam int STATE_WAIT_ACK_LOW = 7;

  // STATUS AND CORE_ERROR BITS
  localparam int STATUS_CORE_ON = 4;
  localparam int STATUS_READY = 5;
  localparam int STATUS_SIB_OPEN = 6;
  localparam int CORE_ERROR_LENGTH = 0;
  localparam int CORE_ERROR_INDEX = 1;
  localparam int CORE_ERROR_FOCAL = 2;

  // PSEUDO-RANDOM SOURCE
  // The bench draws its stimulus from here rather than $urandom, so that a run repeats
  // exactly on RTL and on every netlist start.
  class rbn_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] draw;
      draw = next();
      return int'(draw[62:31] % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // GEOMETRY TABLES
  class rbn_geometry;
    int span;
    int focal_view[4];
    int focal_chan[4];
    int view_off[COLUMNS];
    int chan_pos[COLUMNS];

    function int effective_span();
      return (span < 2) ? 2 : span;
    endfunction

    function logic [31:0] focal_word(int p);
      logic [8:0] chan;
      logic [7:0] view;
      chan = 9'(focal_chan[p]);
      view = 8'(focal_view[p]);
      return {7'd0, chan, 8'd0, view};
    endfunction

    function logic [31:0] geom_word(int u);
      logic [12:0] chan;
      logic [11:0] view;
      chan = 13'(chan_pos[u]);
      view = 12'(view_off[u]);
      return {3'd0, chan, 4'd0, view};
    endfunction

    // Ray of output sample (u, v): reading offset from the view base, weights and channel
    function void ray(input int u, input int v, output int offset, output int view_weight,
                      output int channel, output int channel_weight);
      int p;
      int m;
      int limit;
      int c;
      p = (u % 2) + 2 * (v % 2);
      limit = 256 * (effective_span() - 1) - 1;
      m = view_off[u] + focal_view[p];
      if (m > limit)
        m = limit;
      c = chan_pos[u] + focal_chan[p];
      if (c < 0)
        c = 0;
      if (c > CHAN_LIMIT)
        c = CHAN_LIMIT;
      offset = 4 * (m / 256) + p;
      view_weight = m % 256;
      channel = c / 256;
      channel_weight = c % 256;
    endfunction

    // Fan-to-parallel tables for one 24-channel group of an equiangular detector
    static function rbn_geometry fan(int span, real centre_deg, bit reverse);
      rbn_geometry g;
      real pi;
      real pitch;
      real centre;
      real low;
      real high;
      real t_low;
      real t_high;
      real t;
      real gamma;
      real fraction;
      int range;
      g = new();
      g.span = span;
      pi = 3.14159265358979;
      pitch = 0.0677 * pi / 180.0;
      centre = centre_deg * pi / 180.0;
      low = centre - 11.5 * pitch;
      high = centre + 11.5 * pitch;
      t_low = $sin(low);
      t_high = $sin(high);
      g.focal_view[0] = 0;
      g.focal_view[1] = 40;
      g.focal_view[2] = 8;
      g.focal_view[3] = 48;
      g.focal_chan[0] = 48;
      g.focal_chan[1] = -48;
      g.focal_chan[2] = 48;
      g.focal_chan[3] = -48;
      range = 256 * (g.effective_span() - 1) - 1 - 48;
      for (int u = 0; u < COLUMNS; u++) begin
        t = t_low + (real'(u) + 0.5) / real'(COLUMNS) * (t_high - t_low);
        gamma = $asin(t);
        g.chan_pos[u] = int'($floor(256.0 * (gamma - low) / pitch + 0.5));
        fraction = (high - gamma) / (high - low);
        if (reverse)
          fraction = 1.0 - fraction;
        g.view_off[u] = int'($floor(real'(range) * fraction + 0.5));
      end
      return g;
    endfunction

    // Random tables that also reach both clamps
    static function rbn_geometry random_tables(int span, rbn_random rng);
      rbn_geometry g;
      g = new();
      g.span = span;
      for (int p = 0; p < 4; p++) begin
        g.focal_view[p] = rng.below(256);
        g.focal_chan[p] = rng.between(-256, 255);
      end
      for (int u = 0; u < COLUMNS; u++) begin
        g.view_off[u] = rng.below(256 * g.effective_span() + 256);
        if (g.view_off[u] > 4095)
          g.view_off[u] = 4095;
        g.chan_pos[u] = rng.below(6400);
      end
      return g;
    endfunction

    function rbn_geometry copy();
      rbn_geometry g;
      g = new();
      g.span = span;
      g.focal_view = focal_view;
      g.focal_chan = focal_chan;
      g.view_off = view_off;
      g.chan_pos = chan_pos;
      return g;
    endfunction
  endclass

  // READINGS
  class rbn_reading;
    bit [15:0] user;
    int length;
    int serial;
    int taken;
    bit complete;
    bit aborted;
    longint first_cycle;
    longint beat_cycle[$];
    bit [63:0] data[$];
    bit [15:0] beat_user[$];
    bit beat_last[$];

    function int index();
      return int'(user[13:0]);
    endfunction

    function int focal();
      return 2 * int'(user[15]) + int'(user[14]);
    endfunction

    function int sample(int channel, int row);
      bit [63:0] word;
      word = data[QUADS * row + channel / 4];
      return int'(word[16 * (channel % 4) +: 16]);
    endfunction

    // Well-formed readings have length 384 and tlast on their last beat only
    static function rbn_reading make(int index, int focal, int length, rbn_random rng);
      rbn_reading r;
      r = new();
      r.user = {focal[1], focal[0], 14'(index)};
      r.length = length;
      for (int w = 0; w < length; w++) begin
        r.data.push_back(rng.next());
        r.beat_user.push_back((w == 0) ? r.user : 16'(rng.next()));
        r.beat_last.push_back(w == length - 1);
      end
      return r;
    endfunction
  endclass

  // REBINNED VIEW
  class rbn_view;
    rbn_geometry geometry;
    rbn_reading readings[$];
    int count;

    function int last_serial();
      return readings[readings.size() - 1].serial;
    endfunction

    function bit [15:0] sample(int u, int v);
      int offset;
      int view_weight;
      int channel;
      int channel_weight;
      int row;
      longint unsigned near_view;
      longint unsigned far_view;
      longint unsigned result;
      geometry.ray(u, v, offset, view_weight, channel, channel_weight);
      row = v / 2;
      near_view = longint'(readings[offset].sample(channel, row)) * longint'(256 - channel_weight)
                + longint'(readings[offset].sample(channel + 1, row)) * longint'(channel_weight);
      far_view = longint'(readings[offset + 4].sample(channel, row)) * longint'(256 - channel_weight)
               + longint'(readings[offset + 4].sample(channel + 1, row)) * longint'(channel_weight);
      result = (near_view * longint'(256 - view_weight) + far_view * longint'(view_weight) + 64'd32768) >> 16;
      return 16'(result);
    endfunction

    function bit [63:0] beat(int j);
      bit [63:0] word;
      int v;
      v = j / ROW_BEATS;
      for (int k = 0; k < 4; k++)
        word[16 * k +: 16] = sample(4 * (j % ROW_BEATS) + k, v);
      return word;
    endfunction
  endclass

  // CORE READING RULES
  // Takes the readings routed to the core, in order, and yields the views that it must emit.
  class rbn_core_model;
    rbn_geometry geometry;
    rbn_reading window[$];
    rbn_view views[$];
    bit waiting_base;
    bit have_last;
    int last_index;
    int last_focal;
    int next_view;
    int view_count;
    bit [3:0] errors;

    function void enter(rbn_geometry tables);
      geometry = tables.copy();
      window.delete();
      waiting_base = 1'b1;
      have_last = 1'b0;
      next_view = 0;
      view_count = 0;
    endfunction

    function bit [3:0] check(rbn_reading r);
      bit [3:0] found;
      found = 4'd0;
      if (r.length != READING_BEATS)
        found[CORE_ERROR_LENGTH] = 1'b1;
      if (have_last && r.index() != (last_index + 1) % INDEX_MODULUS)
        found[CORE_ERROR_INDEX] = 1'b1;
      if (have_last && r.focal() != (last_focal + 1) % 4)
        found[CORE_ERROR_FOCAL] = 1'b1;
      return found;
    endfunction

    function void take(rbn_reading r);
      bit [3:0] found;
      int span;
      rbn_view view;
      found = check(r);
      have_last = 1'b1;
      last_index = r.index();
      last_focal = r.focal();

      // malformed reading restarts the window
      if (found != 4'd0) begin
        errors |= found;
        window.delete();
        waiting_base = 1'b1;
        next_view = 0;
        return;
      end

      if (waiting_base) begin
        if (r.focal() != 0)
          return;
        waiting_base = 1'b0;
      end
      window.push_back(r);

      span = geometry.effective_span();
      while (window.size() >= 4 * next_view + 4 * span) begin
        view = new();
        view.geometry = geometry;
        view.count = view_count;
        for (int n = 0; n < 4 * span; n++)
          view.readings.push_back(window[4 * next_view + n]);
        views.push_back(view);
        view_count = (view_count + 1) % 65536;
        next_view++;
      end
    endfunction
  endclass

  // BANK MAP
  class rbn_bank_map;
    int k;

    function new(int rotation);
      k = rotation;
    endfunction

    function int bank(longint n, int w);
      return int'((longint'(w) + (longint'(k) * n) % BANKS) % BANKS);
    endfunction

    function int address(longint n, int w);
      return int'(32 * (n % SLOTS) + longint'(w / BANKS));
    endfunction

    // Counts pairs of taps of one sample on one bank at different addresses, over every
    // residue of n modulo 192 (the period of both the rotation and the slot), every row and
    // every left channel.
    function int tap_collisions();
      int found;
      longint reading[4];
      int word[4];
      found = 0;
      for (longint n = 0; n < 192; n++)
        for (int y = 0; y < ROWS; y++)
          for (int c = 0; c < CHANNELS - 1; c++) begin
            reading[0] = n;
            reading[1] = n;
            reading[2] = n + 4;
            reading[3] = n + 4;
            word[0] = QUADS * y + c / 4;
            word[1] = QUADS * y + (c + 1) / 4;
            word[2] = word[0];
            word[3] = word[1];
            for (int a = 0; a < 4; a++)
              for (int b = a + 1; b < 4; b++)
                if (bank(reading[a], word[a]) == bank(reading[b], word[b])
                    && address(reading[a], word[a]) != address(reading[b], word[b]))
                  found++;
          end
      return found;
    endfunction

    // Counts words of a full window that land on a bank word already in use
    function int map_overlaps();
      int found;
      bit used[BANKS][BANK_WORDS];
      found = 0;
      for (longint base = 0; base < 192; base++) begin
        for (int b = 0; b < BANKS; b++)
          for (int a = 0; a < BANK_WORDS; a++)
            used[b][a] = 1'b0;
        for (longint n = base; n < base + SLOTS; n++)
          for (int w = 0; w < READING_BEATS; w++) begin
            if (used[bank(n, w)][address(n, w)])
              found++;
            used[bank(n, w)][address(n, w)] = 1'b1;
          end
      end
      return found;
    endfunction
  endclass

  // SCHEDULER
  localparam int WRITER_SUSTAINED = 0;
  localparam int WRITER_FULL = 1;
  localparam int WRITER_EVERY_CYCLE = 2;

  class rbn_scheduler;
    int lanes;
    int k;
    int views;
    int writer_mode;
    rbn_geometry geometry;
    rbn_bank_map map;

    // taps of each sample of a view: reading offset and word of up to four distinct reads
    int tap_count[VIEW_SAMPLES];
    int tap_reading[VIEW_SAMPLES][4];
    int tap_word[VIEW_SAMPLES][4];
    int order[3][VIEW_SAMPLES];
    int order_size[3];

    // results
    longint cycles;
    longint denied;
    longint stalls;
    longint busy[3];
    longint done[3];
    longint steady_first;
    longint steady_last;

    function new(rbn_geometry tables, int lane_count, int rotation, int mode, int view_count);
      geometry = tables;
      lanes = lane_count;
      k = rotation;
      map = new(rotation);
      writer_mode = mode;
      views = view_count;
    endfunction

    function void prepare();
      int offset;
      int view_weight;
      int channel;
      int channel_weight;
      int s;
      int r[4];
      int w[4];
      int n;
      bit seen;
      order_size = '{0, 0, 0};
      for (int v = 0; v < VIEW_ROWS; v++)
        for (int u = 0; u < COLUMNS; u++) begin
          s = COLUMNS * v + u;
          geometry.ray(u, v, offset, view_weight, channel, channel_weight);
          r[0] = offset;
          r[1] = offset;
          r[2] = offset + 4;
          r[3] = offset + 4;
          w[0] = QUADS * (v / 2) + channel / 4;
          w[1] = QUADS * (v / 2) + (channel + 1) / 4;
          w[2] = w[0];
          w[3] = w[1];
          n = 0;

          // taps on one word share one read
          for (int t = 0; t < 4; t++) begin
            seen = 1'b0;
            for (int e = 0; e < n; e++)
              if (tap_reading[s][e] == r[t] && tap_word[s][e] == w[t])
                seen = 1'b1;
            if (!seen) begin
              tap_reading[s][n] = r[t];
              tap_word[s][n] = w[t];
              n++;
            end
          end
          tap_count[s] = n;
          order[v % lanes][order_size[v % lanes]] = s;
          order_size[v % lanes]++;
        end
    endfunction

    function void run();
      int lane_view[3];
      int lane_position[3];
      bit [3:0] granted[3];
      bit [BANKS-1:0] taken;
      longint written;
      int writer_beat;
      longint writer_reading;
      longint pending;
      int credit;
      int oldest;
      int lane;
      int s;
      int b;
      longint base;
      bit ready;
      bit write;
      int span;

      prepare();
      span = geometry.effective_span();
      for (int i = 0; i < 3; i++) begin
        lane_view[i] = (i < lanes) ? 0 : views;
        lane_position[i] = 0;
        granted[i] = 4'd0;
        busy[i] = 0;
        done[i] = 0;
      end
      written = 0;
      writer_beat = 0;
      writer_reading = 0;
      pending = 0;
      credit = 0;
      cycles = 0;
      denied = 0;
      stalls = 0;
      steady_first = -1;
      steady_last = -1;
      if (writer_mode == WRITER_EVERY_CYCLE) begin
        written = 1 << 30;
        writer_reading = 4 * views + 4 * span;
      end

      while (1) begin
        oldest = views;
        for (int i = 0; i < lanes; i++)
          if (lane_view[i] < oldest)
            oldest = lane_view[i];
        if (oldest == views)
          break;
        taken = '0;

        // writer first
        // The sustained rate is 36,864 readings/s of 384 beats at 90 MHz, 0.1573 beats a cycle.
        write = 1'b0;
        if (writer_mode == WRITER_SUSTAINED) begin
          credit += 1573;
          if (credit >= 10000) begin
            credit -= 10000;
            pending++;
          end
          write = (pending > 0) && (writer_reading < 4 * oldest + SLOTS);
          if (write)
            pending--;
        end else if (writer_mode == WRITER_FULL) begin
          write = writer_reading < 4 * oldest + SLOTS;
        end else begin
          write = 1'b1;
        end
        if (write) begin
          taken[map.bank(writer_reading, writer_beat)] = 1'b1;
          writer_beat++;
          if (writer_beat == READING_BEATS) begin
            writer_beat = 0;
            writer_reading++;
            if (writer_mode != WRITER_EVERY_CYCLE)
              written = writer_reading;
          end
        end

        // lanes in rotating order
        for (int turn = 0; turn < lanes; turn++) begin
          lane = int'((cycles + longint'(turn)) % longint'(lanes));
          if (lane_view[lane] >= views)
            continue;
          ready = written >= 4 * lane_view[lane] + 4 * span;
          if (!ready)
            continue;
          busy[lane]++;
          if (lane_view[lane] == 1 && lane_position[lane] == 0 && steady_first < 0)
            steady_first = cycles;
          s = order[lane][lane_position[lane]];
          base = 4 * lane_view[lane];
          for (int t = 0; t < tap_count[s]; t++)
            if (!granted[lane][t]) begin
              b = map.bank(base + tap_reading[s][t], tap_word[s][t]);
              if (taken[b]) begin
                denied++;
              end else begin
                taken[b] = 1'b1;
                granted[lane][t] = 1'b1;
              end
            end
          if (granted[lane] == 4'((1 << tap_count[s]) - 1)) begin
            granted[lane] = 4'd0;
            done[lane]++;
            lane_position[lane]++;
            if (lane_position[lane] == order_size[lane]) begin
              lane_position[lane] = 0;
              lane_view[lane]++;
            end
            steady_last = cycles;
          end else begin
            stalls++;
          end
        end
        cycles++;
      end
    endfunction

    // Samples a lane completes per cycle in which it has a sample to work on
    function real lane_rate();
      real worst;
      worst = 1.0;
      for (int i = 0; i < lanes; i++)
        if (real'(done[i]) / real'(busy[i]) < worst)
          worst = real'(done[i]) / real'(busy[i]);
      return worst;
    endfunction

    // Output samples per cycle from the start of the second view to the end of the last
    function real steady_rate();
      return real'((views - 1) * VIEW_SAMPLES) / real'(steady_last - steady_first + 1);
    endfunction
  endclass

endpackage
