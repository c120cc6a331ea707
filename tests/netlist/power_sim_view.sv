module power_sim_view;
  import rbn_model_pkg::*;

  localparam int READINGS = 8;

  logic [31:0] table_words [105];
  logic [63:0] reading_words [READINGS * (READING_BEATS + 1)];
  logic [63:0] view_words [VIEW_BEATS];

  initial begin
    string dump;
    rbn_geometry tables;
    rbn_core_model model;
    rbn_reading reading;
    bit [63:0] expected;
    int mismatches;

    if (!$value$plusargs("dump=%s", dump))
      dump = ".";
    $readmemh({dump, "/tables.hex"}, table_words);
    $readmemh({dump, "/readings.hex"}, reading_words);
    $readmemh({dump, "/view.hex"}, view_words);

    // TABLES
    tables = new();
    tables.span = int'(table_words[0]);
    for (int p = 0; p < 4; p++) begin
      tables.focal_view[p] = int'($signed(table_words[1 + p]));
      tables.focal_chan[p] = int'($signed(table_words[5 + p]));
    end
    for (int u = 0; u < COLUMNS; u++) begin
      tables.view_off[u] = int'($signed(table_words[9 + u]));
      tables.chan_pos[u] = int'($signed(table_words[57 + u]));
    end

    // READINGS IN ORDER OF ARRIVAL
    model = new();
    model.enter(tables);
    for (int n = 0; n < READINGS; n++) begin
      reading = new();
      reading.user = reading_words[n * (READING_BEATS + 1)][15:0];
      reading.length = READING_BEATS;
      for (int w = 0; w < READING_BEATS; w++) begin
        reading.data.push_back(reading_words[n * (READING_BEATS + 1) + 1 + w]);
        reading.beat_user.push_back((w == 0) ? reading.user : 16'd0);
        reading.beat_last.push_back(w == READING_BEATS - 1);
      end
      model.take(reading);
    end

    // COMPARE
    if (model.views.size() == 0) begin
      $display("VIEW FAIL: the model yields no view from %0d readings", READINGS);
      $finish;
    end
    mismatches = 0;
    for (int j = 0; j < VIEW_BEATS; j++) begin
      expected = model.views[0].beat(j);
      if (view_words[j] !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          $display("FAIL view beat %0d (row %0d, columns %0d to %0d): %h, model %h", j, j / ROW_BEATS,
                   4 * (j % ROW_BEATS), 4 * (j % ROW_BEATS) + 3, view_words[j], expected);
      end
    end
    if (mismatches == 0)
      $display("VIEW PASS: %0d beats equal the reference model", VIEW_BEATS);
    else
      $display("VIEW FAIL: %0d of %0d beats differ from the reference model", mismatches, VIEW_BEATS);
    $finish;
  end

endmodule
