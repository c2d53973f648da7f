// Reference model self-check

module model_check;
  import lampung_bist_model_pkg::*;
  import lampung_bist_array_pkg::*;

  int errors = 0;

  // Level senses with set ones counts, for sweeps of a chosen shape
  class shaped_source extends page_source;
    int ones_at[256];

    // Give the counts by the number of ones added at each offset
    function void set_slope(int slope[256]);
      int total;
      total = 0;
      for (int i = 0; i < 256; i++) begin
        total += slope[i];
        ones_at[i] = total;
      end
    endfunction

    virtual function page_data read(command_t command, int plane, int index);
      page_data data;
      word_t value;
      int ones;
      int share;
      data = new();
      ones = command.opcode == OP_SENSE ? ones_at[int'(signed'(command.offset0)) + 128] : 32768;
      for (int j = 0; j < PAGE_WORDS; j++) begin
        share = ones / PAGE_WORDS + (j < ones % PAGE_WORDS ? 1 : 0);
        value = '1;
        value = share == 0 ? '0 : value >> (512 - share);
        data.push(value, 7'(j));
      end
      return data;
    endfunction
  endclass

  task automatic expect_value(string what, longint seen, longint expected);
    if (seen !== expected) begin
      $display("model_check: %s is %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // Compare the expansion with figures from an independent implementation
  task automatic check_pattern();
    page_pattern pattern;
    bit [31:0] key;
    int ones;

    expect_value("fmix32(1)", fmix32(32'd1), 32'h514E28B7);
    expect_value("fmix32(deadbeef)", fmix32(32'hDEADBEEF), 32'h0DE5C6A9);

    key = page_key(32'd0, 0, 0, 0, 0);
    pattern = new(key);
    expect_value("key 0 word 1", pattern.word(1)[31:0], 32'h945E1DBA);
    expect_value("key 0 word 127", pattern.word(127)[31:0], 32'h5B8B4D83);
    expect_value("key 0 tail", pattern.word(127)[511:480], 32'hC5CEB1F3);
    ones = 0;
    for (int j = 0; j < PAGE_WORDS; j++)
      ones += $countones(pattern.word(j));
    expect_value("key 0 ones", ones, 32516);

    key = page_key(32'h12345678, 2, 517, 33, 1);
    expect_value("key", key, 32'h12205C3B);
    pattern = new(key);
    expect_value("key 1 word 0", pattern.word(0)[31:0], 32'hB366ED50);
    expect_value("key 1 word 1", pattern.word(1)[31:0], 32'hC41AB30F);
    expect_value("key 1 word 127", pattern.word(127)[31:0], 32'h16AD3E3C);
    expect_value("key 1 tail", pattern.word(127)[511:480], 32'h7CF95A38);
  endtask

  // Check the paired-page hazard: both pages of one cell must be unrelated
  task automatic check_states();
    page_pattern lower;
    page_pattern upper;
    int count[4];
    word_t low;
    word_t up;
    bit [31:0] lower_key;
    bit [31:0] upper_key;
    for (int plane = 0; plane < 4; plane++) begin
      lower_key = page_key(32'hC0FFEE00, plane, 7, 3, 0);
      upper_key = page_key(32'hC0FFEE00, plane, 7, 3, 1);
      lower = new(lower_key);
      upper = new(upper_key);
      count = '{0, 0, 0, 0};
      for (int j = 0; j < PAGE_WORDS; j++) begin
        low = lower.word(j);
        up = upper.word(j);
        count[0] += $countones(low & up);
        count[1] += $countones(low & ~up);
        count[2] += $countones(~low & ~up);
        count[3] += $countones(~low & up);
      end
      $display("model_check: plane %0d states 11 %0d, 01 %0d, 00 %0d, 10 %0d", plane, count[0], count[1],
               count[2], count[3]);
      foreach (count[s])
        if (count[s] < 15800 || count[s] > 16968) begin
          $display("model_check: state share out of range");
          errors++;
        end
    end
  endtask

  // Count rules on a hand-made page
  task automatic check_counts();
    page_data data;
    page_pattern pattern;
    page_count_t count;
    word_t value;
    bit [31:0] key;

    key = 32'h00000001;
    pattern = new(key);
    data = new();
    for (int j = 0; j < 128; j++) begin
      value = pattern.word(j);
      if (j >= 16 && j < 32)
        value[9:0] = ~value[9:0];
      if (j == 70)
        value[30:0] = ~value[30:0];
      data.push(value, 7'(j));
    end
    count = count_page(data, pattern, 159, 1);
    expect_value("fails", count.fails, 16 * 10 + 31);
    expect_value("failing codewords", count.failing_codewords, 1);
    expect_value("worst index", count.worst_index, 1);
    expect_value("worst value", count.worst_value, 160);
    expect_value("protocol", count.protocol, 0);

    // a missing column keeps word order for the pattern
    data = new();
    for (int j = 0; j < 128; j++)
      if (j != 40)
        data.push(pattern.word(j < 40 ? j : j - 1), 7'(j));
    count = count_page(data, pattern, 0, 1);
    expect_value("gap fails", count.fails, 0);
    expect_value("gap protocol", count.protocol, 1);

    expect_value("delta 1", retry_delta(1, 8'd6), 6);
    expect_value("delta 2", retry_delta(2, 8'd6), 8'hFA);
    expect_value("delta 3", retry_delta(3, 8'd6), 12);
    expect_value("delta 4", retry_delta(4, 8'd6), 8'hF4);
    expect_value("midpoint", midpoint(8'hF8, 8'h00), 8'hFC);
  endtask

  // Spare exclusion on a hand-made page
  task automatic check_spare();
    page_data data;
    page_pattern pattern;
    page_count_t count;
    word_t value;
    bit [63:0] record;

    pattern = new(32'h00000002);
    data = new();
    for (int j = 0; j < 128; j++) begin
      value = pattern.word(j);
      if (j == 20)
        value[39:0] = ~value[39:0];
      if (j >= 112)
        value[5:0] = ~value[5:0];
      data.push(value, 7'(j));
    end
    count = count_page(data, pattern, 30, 1, 0);
    expect_value("spare kept fails", count.fails, 40 + 16 * 6);
    expect_value("spare kept codewords", count.codeword_fail, 8'h82);
    expect_value("spare kept worst index", count.worst_index, 7);
    expect_value("spare kept worst value", count.worst_value, 96);
    count = count_page(data, pattern, 30, 1, 1);
    expect_value("spare left fails", count.fails, 40 + 16 * 6);
    expect_value("spare left codewords", count.codeword_fail, 8'h02);
    expect_value("spare left worst index", count.worst_index, 1);
    expect_value("spare left worst value", count.worst_value, 40);

    // only the spare area fails: nothing flags, worst codeword 0 with 0
    data = new();
    for (int j = 0; j < 128; j++) begin
      value = pattern.word(j);
      if (j >= 112)
        value[5:0] = ~value[5:0];
      data.push(value, 7'(j));
    end
    count = count_page(data, pattern, 0, 1, 1);
    expect_value("spare only codewords", count.failing_codewords, 0);
    expect_value("spare only worst", {count.worst_index, count.worst_value}, 0);
    expect_value("spare only fails", count.fails, 96);

    // a protocol error carries codeword 3's sum into column 113
    data = new();
    for (int j = 0; j < 60; j++) begin
      value = pattern.word(j);
      if (j >= 48)
        value[3:0] = ~value[3:0];
      data.push(value, 7'(j));
    end
    for (int j = 60; j < 64; j++)
      data.push(pattern.word(j), 7'(j + 53));
    count = count_page(data, pattern, 40, 1, 1);
    expect_value("carried codewords", count.codeword_fail, 8'h08);
    expect_value("carried worst", {count.worst_index, count.worst_value}, {3'd3, 32'd48});
    expect_value("carried protocol", count.protocol, 1);
    count = count_page(data, pattern, 40, 1, 0);
    expect_value("carried codewords kept", count.codeword_fail, 8'h88);

    // the record holds the level flags in bits 39:37
    record = page_record(24'h010203, 0, 0, 0, count, 3'b101);
    expect_value("record flags", record[39:37], 3'b101);
    record = page_record(24'h010203, 0, 0, 0, count);
    expect_value("record without flags", record[39:37], 0);
  endtask

  // Run one word line with a shaped sweep and check the margin rules
  task automatic check_margin(string name, int start, int stride_exp, int steps, int margin, int widen_start,
                              int slope[256], int first_expected, int first_length, int wide_length,
                              bit flag_expected);
    shaped_source source;
    test_model model;
    test_config_t settings;
    int per_level;
    int after_first;
    int wait_expected;
    bit [31:0] valleys;

    source = new();
    source.set_slope(slope);
    settings = '{seed: 32'h5EED0001, first_block: 4, block_count: 1, first_wordline: 9, wordline_count: 1,
                 planes: 4'h1, limit: 16000, sweep_start: 8'(start), stride_exp: stride_exp, steps: steps,
                 retry_max: 0, retry_step: 8'd0, timeout: 65535, spare_exclude: 0, margin: margin,
                 widen_start: 8'(widen_start)};
    model = new(4, settings, source);
    model.run();

    // without the valley margin the revision searches as the base
    if (!HAS_MARGIN) begin
      first_length = steps;
      wide_length = 0;
      flag_expected = 0;
      margin = 0;
    end
    wait_expected = margin == 0 ? 0 : wide_length > 0 ? MARGIN_WAIT_WIDEN : MARGIN_WAIT_BISECT;
    per_level = first_length + wide_length + stride_exp + (wide_length > 0 ? 1 : 0);
    expect_value({name, " commands"}, model.entry.size(), 3 * per_level + 2);
    expect_value({name, " undefined levels"}, model.undefined_levels, 0);
    expect_value({name, " flags"}, model.level_flags, {3{flag_expected}});
    expect_value({name, " record flags"}, model.page_table[0][0].value[39:37], {3{flag_expected}});
    valleys = model.valleys_register();
    expect_value({name, " VALLEYS flags"}, valleys[26:24], {3{flag_expected}});
    expect_value({name, " first minimum"}, model.sweep_minimum[0][0], first_expected);
    expect_value({name, " first last offset"}, signed'(model.entry[first_length - 1].command.offset0),
                 signed'(8'(start + (first_length - 1) * (1 << stride_exp))));
    expect_value({name, " first last step"}, model.entry[first_length - 1].step, first_length - 1);

    // the command after the first sweep waits for the test, every other keeps its rule
    after_first = first_length;
    expect_value({name, " wait after the first sweep"}, model.entry[after_first].margin_wait, wait_expected);
    foreach (model.entry[i])
      if (i != after_first && i != per_level + after_first && i != 2 * per_level + after_first &&
          model.entry[i].margin_wait != 0)
        expect_value({name, " wait elsewhere"}, i, -1);

    if (wide_length > 0) begin
      expect_value({name, " widened start"}, signed'(model.entry[first_length].command.offset0), widen_start);
      expect_value({name, " widened stride"},
                   8'(model.entry[first_length + 1].command.offset0 - model.entry[first_length].command.offset0),
                   8'(1 << (stride_exp + 1)));
      expect_value({name, " widened last"}, signed'(model.entry[first_length + wide_length - 1].command.offset0),
                   widen_start + (wide_length - 1) * (1 << (stride_exp + 1)));
      expect_value({name, " widened step"}, model.entry[first_length + wide_length - 1].step, wide_length - 1);
      expect_value({name, " bisection steps"}, model.entry[first_length + wide_length + stride_exp].step,
                   BISECT_STEP + stride_exp);
      expect_value({name, " bisection after widening"},
                   model.entry[first_length + wide_length].margin_wait, 0);
      expect_value({name, " bisection after widening decided"}, model.entry[first_length + wide_length].decided, 1);
    end
    $display("model_check: %s (%s) commands %0d widened %0d flagged %0d valleys %h least %0d below %h above %h",
             name, REVISION, model.entry.size(), model.widened_levels, model.flagged_levels,
             model.valleys_register(), model.least_bin, model.below_bin, model.above_bin);
  endtask

  task automatic check_margins();
    int slope[256];

    // a falling slope puts the minimum at the top of the sweep and, widened, past +127
    for (int i = 0; i < 256; i++)
      slope[i] = 200 - (i - 128) / 2;
    check_margin("top end", -64, 3, 17, 1, -128, slope, 16, 17, 16, 1);
    check_margin("top end margin 0", -64, 3, 17, 0, -128, slope, 16, 17, 0, 0);
    check_margin("stride 1", -10, 0, 6, 1, -12, slope, 5, 6, 6, 1);

    // a first sweep from -32 with stride 8 would wrap at its 21st offset, so it ends at +120
    check_margin("wrapping first sweep", -32, 3, 21, 1, -112, slope, 19, 20, 15, 1);
    check_margin("wrapping first sweep margin 0", -32, 3, 21, 0, -112, slope, 19, 21, 0, 0);

    // a rising slope puts it at the bottom of either sweep
    for (int i = 0; i < 256; i++)
      slope[i] = 100 + (i - 128) / 2;
    check_margin("bottom end", -120, 2, 10, 1, -128, slope, 1, 10, 10, 1);
    check_margin("stride 5", -128, 5, 8, 1, -128, slope, 1, 8, 4, 1);

    // a valley at 0: its upper neighbour exceeds it by 8
    for (int i = 0; i < 256; i++)
      slope[i] = 20 + (i < 128 ? 128 - i : i - 128);
    check_margin("margin 8", -64, 3, 17, 8, -128, slope, 8, 17, 0, 0);
    check_margin("margin 9", -64, 3, 17, 9, -128, slope, 8, 17, 16, 0);
    check_margin("margin 255", -64, 3, 17, 255, -128, slope, 8, 17, 16, 1);
    check_margin("stride 1 stands", -3, 0, 6, 1, -128, slope, 3, 6, 0, 0);

    // no widened sweep of two offsets fits below +127, so the level is flagged at once
    check_margin("widened start too high", -64, 3, 17, 255, 112, slope, 8, 17, 0, 1);
    check_margin("widened start at the limit", -64, 3, 17, 255, 111, slope, 8, 17, 2, 1);

    // the reset start widens from 0 upward, above a valley at -20
    for (int i = 0; i < 256; i++)
      slope[i] = 20 + (i < 108 ? 108 - i : i - 108);
    check_margin("reset widened start", -64, 3, 17, 100, 0, slope, 6, 17, 8, 1);
  endtask

  // Run a search over the array model and show its figures
  task automatic check_search(string name, test_config_t settings, bit flat, bit invert);
    nand_array array;
    test_model model;
    int reads;
    int failing;
    int retries;
    int histogram[8];

    array = new(settings.seed);
    array.flat = flat;
    array.invert_sense = invert;
    model = new(4, settings, array);
    model.run();
    reads = 0;
    failing = 0;
    foreach (model.entry[i])
      if (model.entry[i].kind == KIND_READ) begin
        reads++;
        for (int lane = 0; lane < 4; lane++)
          if (model.entry[i].lane_mask[lane] && model.entry[i].count[lane].failing_codewords != 0)
            failing++;
      end
    histogram = '{0, 0, 0, 0, 0, 0, 0, 0};
    for (int lane = 0; lane < 4; lane++)
      foreach (model.page_table[lane][e])
        histogram[model.page_table[lane][e].value[34:32]]++;
    $display("model_check: %s commands %0d reads %0d failing lane reads %0d log %0d negative %0d",
             name, model.entry.size(), reads, failing, model.log_table.size(), model.negative_differences);
    $display("model_check: %s retries used %p least bins A %p B %p C %p", name, histogram,
             model.sweep_minimum[0], model.sweep_minimum[1], model.sweep_minimum[2]);
    for (int i = 0; i < model.entry.size() && i < 3; i++)
      if (model.entry[i].kind == KIND_READ)
        $display("model_check: read fails %0d %0d", model.entry[i].count[0].fails, model.entry[i].count[0].worst_value);
    foreach (model.entry[i])
      if (model.entry[i].kind == KIND_READ && i < 40)
        $display("model_check: %s read %0d page %0d off %0d/%0d lane0 fails %0d worst %0d cw %0d",
                 name, i, model.entry[i].command.page, signed'(model.entry[i].command.offset0),
                 signed'(model.entry[i].command.offset1), model.entry[i].count[0].fails,
                 model.entry[i].count[0].worst_value, model.entry[i].count[0].failing_codewords);
  endtask

  initial begin
    test_config_t settings;
    check_pattern();
    check_states();
    check_counts();
    check_spare();
    check_margins();
    $display("model_check: revision %s", REVISION);

    settings = '{seed: 32'h5EED0001, first_block: 20, block_count: 2, first_wordline: 3, wordline_count: 4,
                 planes: 4'hF, limit: 48, sweep_start: 8'hC0, stride_exp: 3, steps: 12, retry_max: 4,
                 retry_step: 8'd6, timeout: 65535, spare_exclude: 0, margin: 0, widen_start: 8'd0};
    check_search("normal", settings, 0, 0);
    settings.stride_exp = 0;
    settings.sweep_start = 8'hFC;
    settings.steps = 12;
    check_search("noisy floor", settings, 0, 0);
    settings.stride_exp = 2;
    settings.sweep_start = 8'hE0;
    settings.steps = 8;
    check_search("falling", settings, 0, 1);
    check_search("flat", settings, 1, 0);

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", errors);
    $finish;
  end
endmodule
