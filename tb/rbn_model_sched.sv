module rbn_model_sched;
  import rbn_model_pkg::*;

  localparam int ROTATIONS = 4;
  localparam int MODES = 3;
  localparam int KINDS = 2;

  int rotation[ROTATIONS] = '{1, 5, 7, 11};
  string mode_name[MODES] = '{"sustained (0.157 beats a cycle)", "full (1 beat a cycle while the window allows)",
                              "every cycle (window ignored)"};
  string kind_name[KINDS] = '{"fan", "random"};
  rbn_geometry tables[$];
  int table_kind[$];
  string table_name[$];

  // RESULTS
  longint denied[MODES][ROTATIONS][4];
  real lane_sum[KINDS][MODES][ROTATIONS][4];
  real lane_worst[KINDS][MODES][ROTATIONS][4];
  real steady_sum[KINDS][ROTATIONS][4];
  real steady_worst[KINDS][ROTATIONS][4];
  int kind_count[KINDS];

  function automatic void measure(int r, int lanes, int mode);
    rbn_scheduler model;
    int kind;
    real rate;
    denied[mode][r][lanes] = 0;
    for (int c = 0; c < KINDS; c++) begin
      lane_sum[c][mode][r][lanes] = 0.0;
      lane_worst[c][mode][r][lanes] = 9.0;
      if (mode == WRITER_FULL) begin
        steady_sum[c][r][lanes] = 0.0;
        steady_worst[c][r][lanes] = 9.0;
      end
    end
    foreach (tables[t]) begin
      kind = table_kind[t];
      model = new(tables[t], lanes, rotation[r], mode, (mode == WRITER_EVERY_CYCLE) ? 2 : 4);
      model.run();
      denied[mode][r][lanes] += model.denied;
      rate = model.lane_rate();
      lane_sum[kind][mode][r][lanes] += rate;
      if (rate < lane_worst[kind][mode][r][lanes])
        lane_worst[kind][mode][r][lanes] = rate;
      if (mode == WRITER_FULL) begin
        rate = model.steady_rate() / real'(lanes);
        steady_sum[kind][r][lanes] += rate;
        if (rate < steady_worst[kind][r][lanes])
          steady_worst[kind][r][lanes] = rate;
      end
    end
  endfunction

  function automatic void show(string title, int mode, bit steady);
    $display("");
    $display("%s", title);
    $display("  K   LANES  fan mean  fan worst  random worst");
    for (int r = 0; r < ROTATIONS; r++)
      for (int lanes = 1; lanes <= 3; lanes++)
        if (steady)
          $display("  %-3d %-6d %-9.3f %-10.3f %.3f", rotation[r], lanes,
                   steady_sum[0][r][lanes] / kind_count[0], steady_worst[0][r][lanes], steady_worst[1][r][lanes]);
        else
          $display("  %-3d %-6d %-9.3f %-10.3f %.3f", rotation[r], lanes,
                   lane_sum[0][mode][r][lanes] / kind_count[0], lane_worst[0][mode][r][lanes],
                   lane_worst[1][mode][r][lanes]);
  endfunction

  initial begin
    rbn_random rng;
    rbn_bank_map map;
    int spans[5] = '{2, 4, 8, 12, 15};
    int random_spans[3] = '{2, 8, 15};
    longint total;
    longint best_total;
    int best;

    // GEOMETRY SET
    rng = new(64'd1687);
    kind_count = '{0, 0};
    foreach (spans[i])
      for (int side = 0; side < 2; side++)
        for (int reverse = 0; reverse < 2; reverse++) begin
          tables.push_back(rbn_geometry::fan(spans[i], (side == 1) ? 22.0 : 0.0, reverse[0]));
          table_kind.push_back(0);
          table_name.push_back($sformatf("fan, SPAN %0d, group centre at %0d deg%s", spans[i],
                                         (side == 1) ? 22 : 0, (reverse == 1) ? ", reversed rotation" : ""));
          kind_count[0]++;
        end
    foreach (random_spans[i])
      for (int draw = 0; draw < 2; draw++) begin
        tables.push_back(rbn_geometry::random_tables(random_spans[i], rng));
        table_kind.push_back(1);
        table_name.push_back($sformatf("random, SPAN %0d, draw %0d", random_spans[i], draw));
        kind_count[1]++;
      end

    // SWEEP
    for (int r = 0; r < ROTATIONS; r++)
      for (int lanes = 1; lanes <= 3; lanes++)
        for (int mode = 0; mode < MODES; mode++)
          measure(r, lanes, mode);

    // REPORT
    $display("GEOMETRY TABLES");
    foreach (tables[t])
      $display("  %s", table_name[t]);
    $display("");
    $display("DENIED TAP REQUESTS (all tables)");
    $display("  K   LANES  sustained   full        every cycle");
    for (int r = 0; r < ROTATIONS; r++)
      for (int lanes = 1; lanes <= 3; lanes++)
        $display("  %-3d %-6d %-11d %-11d %0d", rotation[r], lanes, denied[WRITER_SUSTAINED][r][lanes],
                 denied[WRITER_FULL][r][lanes], denied[WRITER_EVERY_CYCLE][r][lanes]);
    for (int mode = 0; mode < MODES; mode++)
      show({"LANE SAMPLES PER BUSY CYCLE, writer ", mode_name[mode]}, mode, 1'b0);
    show("LANE SAMPLES PER CYCLE, steady state (views 1 to 3), writer full", WRITER_FULL, 1'b1);

    // CHOICE OF K
    best = 0;
    best_total = -1;
    for (int r = 0; r < ROTATIONS; r++) begin
      total = denied[WRITER_SUSTAINED][r][2] + denied[WRITER_FULL][r][2];
      if (best_total < 0 || total < best_total) begin
        best = r;
        best_total = total;
      end
    end
    $display("");
    $display("CHOSEN K %0d: fewest denied taps with LANES=2 under the sustained and full writer (%0d)",
             rotation[best], best_total);

    // MAP CHECKS
    $display("");
    $display("MAP CHECKS");
    for (int r = 0; r < ROTATIONS; r++) begin
      map = new(rotation[r]);
      $display("  K %-3d taps of one sample on one bank at different addresses %0d, window words on a used bank word %0d",
               rotation[r], map.tap_collisions(), map.map_overlaps());
    end
    $finish;
  end
endmodule
