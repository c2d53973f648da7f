// Lampung-BIST reference model

package lampung_bist_model_pkg;

  typedef bit [511:0] word_t;

  localparam int PAGE_WORDS = 128;
  localparam int PAGE_CHUNKS = 1024;
  localparam int PAGE_TABLE_DEPTH = 512;
  localparam int LOG_DEPTH = 1024;
  localparam int BISECT_STEP = 48;
  localparam int MARGIN_WAIT_BISECT = 47;
  localparam int MARGIN_WAIT_WIDEN = 48;

  // Revision under test
`ifdef REVISION_FINAL
  localparam string REVISION = "final";
  localparam bit HAS_SPARE_EXCLUDE = 1;
  localparam bit HAS_MARGIN = 1;
`elsif REVISION_ECO1
  localparam string REVISION = "eco1";
  localparam bit HAS_SPARE_EXCLUDE = 1;
  localparam bit HAS_MARGIN = 0;
`else
  localparam string REVISION = "base";
  localparam bit HAS_SPARE_EXCLUDE = 0;
  localparam bit HAS_MARGIN = 0;
`endif

  localparam bit [3:0] OP_SENSE = 4'd1;
  localparam bit [3:0] OP_READ = 4'd2;
  localparam bit [3:0] OP_MARK = 4'd3;

  // Command word as seen on ac_cmd
  typedef struct packed {
    bit [3:0] opcode;
    bit [3:0] planes;
    bit [9:0] block;
    bit [7:0] wordline;
    bit page;
    bit [1:0] level;
    bit [7:0] offset0;
    bit [7:0] offset1;
    bit [2:0] zero;
  } command_t;

  typedef enum int {KIND_SWEEP, KIND_BISECT, KIND_READ, KIND_MARK} kind_t;

  typedef struct {
    bit [31:0] seed;
    int first_block;
    int block_count;
    int first_wordline;
    int wordline_count;
    bit [3:0] planes;
    int limit;
    bit [7:0] sweep_start;
    int stride_exp;
    int steps;
    int retry_max;
    bit [7:0] retry_step;
    int timeout;
    bit spare_exclude;
    int margin;
    bit [7:0] widen_start;
  } test_config_t;

  typedef struct {
    int ones;
    int fails;
    bit [7:0] codeword_fail;
    int failing_codewords;
    int worst_index;
    int worst_value;
    bit protocol;
  } page_count_t;

  // Pattern expansion

  function automatic bit [31:0] fmix32(bit [31:0] value);
    bit [31:0] h;
    h = value;
    h ^= h >> 16;
    h = h * 32'h85EBCA6B;
    h ^= h >> 13;
    h = h * 32'hC2B2AE35;
    h ^= h >> 16;
    return h;
  endfunction

  function automatic bit [31:0] page_key(bit [31:0] seed, int plane, int block, int wordline, bit page);
    bit [1:0] plane_bits;
    bit [9:0] block_bits;
    bit [7:0] wordline_bits;
    plane_bits = plane[1:0];
    block_bits = block[9:0];
    wordline_bits = wordline[7:0];
    return seed ^ {11'b0, plane_bits, block_bits, wordline_bits, page};
  endfunction

  // Expected page, s[0] to s[65535] in 64-bit chunks
  class page_pattern;
    bit [63:0] chunk[PAGE_CHUNKS];

    function new(bit [31:0] key);
      bit [31:0] start[17];
      bit [63:0] value;

      // expand the start state
      for (int i = 0; i < 17; i++)
        start[i] = fmix32(key + i * 32'h9E3779B9);
      for (int k = 0; k < 8; k++)
        chunk[k] = {start[2 * k + 1], start[2 * k]};
      chunk[8] = {55'b0, start[16][8:0]};

      // run the trinomial recurrence bit by bit up to the chunk boundary
      for (int x = 521; x < 576; x++)
        chunk[8][x - 512] = get_bit(x - 489) ^ get_bit(x - 521);

      // then a chunk at a time, since s[x] needs only bits at least 489 back
      for (int k = 9; k < PAGE_CHUNKS; k++) begin
        value = window(64 * k - 489) ^ window(64 * k - 521);
        chunk[k] = value;
      end
    endfunction

    function bit get_bit(int position);
      return chunk[position >> 6][position & 63];
    endfunction

    function bit [63:0] window(int position);
      int index;
      int shift;
      index = position >> 6;
      shift = position & 63;
      if (shift == 0)
        return chunk[index];
      return (chunk[index] >> shift) | (chunk[index + 1] << (64 - shift));
    endfunction

    function word_t word(int index);
      word_t value;
      for (int m = 0; m < 8; m++)
        value[64 * m +: 64] = chunk[8 * index + m];
      return value;
    endfunction
  endclass

  // Words of one page on one stream, in arrival order
  class page_data;
    word_t word[$];
    bit [6:0] column[$];

    function void push(word_t value, bit [6:0] index);
      word.push_back(value);
      column.push_back(index);
    endfunction
  endclass

  virtual class page_source;
    pure virtual function page_data read(command_t command, int plane, int index);
  endclass

  // Lane counts of one page

  function automatic int count_ones(word_t value);
    return $countones(value);
  endfunction

  // A spare word adds nothing to its running sum and never flags or becomes the worst codeword
  function automatic page_count_t count_page(page_data data, page_pattern pattern, int limit, bit with_fails,
                                             bit spare_exclude = 0);
    page_count_t result;
    int running;
    int word_fails;
    int index;
    bit [6:0] previous;
    bit spare_word;

    result = '{default: 0};
    running = 0;
    for (int j = 0; j < data.word.size(); j++) begin
      result.ones += count_ones(data.word[j]);

      // check the column order
      if (j == 0 && data.column[j] != 0)
        result.protocol = 1;
      if (j > 0 && data.column[j] != previous + 7'd1)
        result.protocol = 1;
      previous = data.column[j];

      // accumulate codeword fails, compared by word order
      if (with_fails) begin
        word_fails = count_ones(data.word[j] ^ pattern.word(j));
        result.fails += word_fails;
        spare_word = spare_exclude && data.column[j][6:4] == 3'd7;
        if (data.column[j][3:0] == 0)
          running = spare_word ? 0 : word_fails;
        else
          running += spare_word ? 0 : word_fails;
        index = data.column[j][6:4];
        if (running > limit && !spare_word)
          result.codeword_fail[index] = 1;
        if (running > result.worst_value && !spare_word) begin
          result.worst_value = running;
          result.worst_index = index;
        end
      end
    end
    result.failing_codewords = $countones(result.codeword_fail);
    return result;
  endfunction

  // Offsets

  function automatic bit [7:0] retry_delta(int attempt, bit [7:0] step);
    bit [7:0] factor;
    if (attempt == 0)
      return 8'd0;
    if (attempt % 2 == 1) begin
      factor = 8'((attempt + 1) / 2);
      return 8'(factor * step);
    end
    factor = 8'(attempt / 2);
    return 8'(-(factor * step));
  endfunction

  function automatic bit [7:0] midpoint(bit [7:0] low, bit [7:0] high);
    bit signed [8:0] sum;
    sum = 9'(signed'(low)) + 9'(signed'(high));
    return 8'(sum >>> 1);
  endfunction

  function automatic int magnitude(longint value);
    return int'(value < 0 ? -value : value);
  endfunction

  function automatic bit signed_less(bit [7:0] a, bit [7:0] b);
    return signed'(a) < signed'(b);
  endfunction

  // Records

  // Level flags: bit 0 level A, bit 1 B, bit 2 C
  function automatic bit [63:0] page_record(bit [23:0] valleys, bit protocol, bit uncorrectable,
                                            int retries, page_count_t count, bit [2:0] flags = 3'b0);
    bit [12:0] worst;
    bit [15:0] fails;
    worst = count.worst_value > 8191 ? 13'd8191 : 13'(count.worst_value);
    fails = count.fails > 65535 ? 16'hFFFF : 16'(count.fails);
    return {valleys, flags, protocol, uncorrectable, 3'(retries), 3'(count.worst_index), worst, fails};
  endfunction

  function automatic bit [63:0] failing_page_record(int plane, int block, int wordline, bit page,
                                                    int retries, bit protocol, page_count_t count);
    bit [15:0] fails;
    fails = count.fails > 65535 ? 16'hFFFF : 16'(count.fails);
    return {2'd2, 2'(plane), 10'(block), 8'(wordline), page, 4'(count.failing_codewords),
            3'(retries), protocol, fails, 17'b0};
  endfunction

  function automatic bit [63:0] block_record(bit [3:0] bad_planes, int block, bit [7:0] least[3],
                                             bit [7:0] greatest[3]);
    return {2'd1, bad_planes, 10'(block), least[0], greatest[0], least[1], greatest[1],
            least[2], greatest[2]};
  endfunction

  // Fields as this revision keeps them

  function automatic bit spare_exclude_of(test_config_t settings);
    return HAS_SPARE_EXCLUDE && settings.spare_exclude;
  endfunction

  function automatic int margin_of(test_config_t settings);
    return HAS_MARGIN ? settings.margin & 255 : 0;
  endfunction

  function automatic bit [31:0] limit_register(test_config_t settings);
    return {15'b0, spare_exclude_of(settings), 2'b0, 14'(settings.limit)};
  endfunction

  function automatic bit [7:0] widen_start_of(test_config_t settings);
    return HAS_MARGIN ? settings.widen_start : 8'd0;
  endfunction

  function automatic bit [31:0] margin_register(test_config_t settings);
    return {16'b0, widen_start_of(settings), 8'(margin_of(settings))};
  endfunction

  // Offsets of a sweep at or below +127, at most steps of them
  function automatic int offsets_in_range(bit [7:0] start, int stride_exp, int steps);
    int count;
    count = 1 + (127 - int'(signed'(start))) / (1 << stride_exp);
    return count < steps ? count : steps;
  endfunction

  // Plane each lane takes in a pass, -1 where it takes none
  function automatic void pass_planes(int lanes, int pass, output int plane_of_lane[4]);
    for (int lane = 0; lane < 4; lane++)
      plane_of_lane[lane] = -1;
    if (lanes == 4) begin
      if (pass == 0)
        for (int lane = 0; lane < 4; lane++)
          plane_of_lane[lane] = lane;
    end else if (lanes == 3) begin
      if (pass == 0)
        for (int lane = 0; lane < 3; lane++)
          plane_of_lane[lane] = lane;
      else
        plane_of_lane[2] = 3;
    end else begin
      for (int lane = 0; lane < 2; lane++)
        plane_of_lane[lane] = 2 * lane + pass;
    end
  endfunction

  // One command of the expected transcript with the pages it returns
  class transcript_entry;
    command_t command;
    kind_t kind;
    bit decided;
    bit follows_decision;
    int margin_wait;
    bit sweep_last;
    int level;
    int step;
    int pass;
    bit [3:0] lane_mask;
    int plane_of_lane[4];
    page_data data[4];
    int ones[4];
    page_count_t count[4];
    longint ones_sum;

    function bit is_data();
      return kind != KIND_MARK;
    endfunction
  endclass

  class record_entry;
    bit [63:0] value;
    int trigger;
  endclass

  class step_write;
    bit [16:0] value;
    int trigger;
  endclass

  // Whole-test model: command order, tables and registers
  class test_model;
    int lanes;
    test_config_t config_value;
    transcript_entry entry[$];
    record_entry page_table[4][$];
    record_entry log_table[$];
    int page_records_tried[4];
    int log_records_tried;
    bit page_full[4];
    bit log_full;
    step_write step_history[4][256][$];
    bit [23:0] valleys;
    bit [2:0] level_flags;
    bit [2:0] wordline_flags;
    bit [18:0] least_bin;
    bit [18:0] below_bin;
    bit [18:0] above_bin;
    bit [19:0] progress;
    bit protocol_seen;
    int sweep_minimum[3][$];
    int widened_minimum[3][$];
    int widened_levels;
    int flagged_levels;
    int undefined_levels;
    int negative_differences;
    int pending_wait;
    int verbose;

    // The coarse sweep in progress
    bit [7:0] sweep_offset[48];
    longint sweep_sum[48];
    longint sweep_bin[48];
    int sweep_length;
    int sweep_best;

    page_pattern pattern_cache[bit [31:0]];
    page_source source;

    function new(int lane_count, test_config_t settings, page_source pages);
      lanes = lane_count;
      config_value = settings;
      source = pages;
      verbose = 0;
      pending_wait = 0;
    endfunction

    function page_pattern pattern_of(bit [31:0] key);
      if (!pattern_cache.exists(key)) begin
        if (pattern_cache.num() > 16)
          pattern_cache.delete();
        pattern_cache[key] = new(key);
      end
      return pattern_cache[key];
    endfunction

    function bit [3:0] plane_set(bit [3:0] mask, int plane_of_lane[4]);
      bit [3:0] planes;
      planes = 0;
      for (int lane = 0; lane < 4; lane++)
        if (mask[lane])
          planes[plane_of_lane[lane]] = 1;
      return planes;
    endfunction

    // Issue one data command and count its pages in every lane of the mask
    function transcript_entry issue(command_t command, kind_t kind, bit decided, int level, int step,
                                    int pass, bit [3:0] mask, int plane_of_lane[4]);
      transcript_entry item;
      page_pattern pattern;
      int index;
      int plane;

      index = entry.size();
      item = new();
      item.command = command;
      item.kind = kind;
      item.decided = decided;
      item.follows_decision = 0;
      if (index > 0)
        item.follows_decision = entry[index - 1].kind inside {KIND_BISECT, KIND_READ} ||
                                (entry[index - 1].kind == KIND_SWEEP && entry[index - 1].sweep_last);
      item.margin_wait = pending_wait;
      pending_wait = 0;
      item.sweep_last = 0;
      item.level = level;
      item.step = step;
      item.pass = pass;
      item.lane_mask = mask;
      item.plane_of_lane = plane_of_lane;
      item.ones_sum = 0;
      for (int lane = 0; lane < 4; lane++) begin
        item.ones[lane] = 0;
        item.count[lane] = '{default: 0};
        if (mask[lane]) begin
          plane = plane_of_lane[lane];
          item.data[plane] = source.read(command, plane, index);
          pattern = null;
          if (kind == KIND_READ)
            pattern = pattern_of(page_key(config_value.seed, plane, command.block, command.wordline, command.page));
          item.count[lane] = count_page(item.data[plane], pattern, config_value.limit, kind == KIND_READ,
                                        spare_exclude_of(config_value));
          item.ones[lane] = item.count[lane].ones;
          item.ones_sum += item.count[lane].ones;
          if (item.count[lane].protocol)
            protocol_seen = 1;

          // step table write for level senses
          if (kind != KIND_READ) begin
            step_write write;
            write = new();
            write.value = 17'(item.count[lane].ones);
            write.trigger = index;
            step_history[lane][{level[1:0], step[5:0]}].push_back(write);
          end
        end
      end
      entry.push_back(item);
      return item;
    endfunction

    function void add_page_record(int lane, bit [63:0] value, int trigger);
      record_entry record;
      page_records_tried[lane]++;
      if (page_table[lane].size() >= PAGE_TABLE_DEPTH) begin
        page_full[lane] = 1;
        return;
      end
      record = new();
      record.value = value;
      record.trigger = trigger;
      page_table[lane].push_back(record);
    endfunction

    function void add_log_record(bit [63:0] value, int trigger);
      record_entry record;
      log_records_tried++;
      if (log_table.size() >= LOG_DEPTH) begin
        log_full = 1;
        return;
      end
      record = new();
      record.value = value;
      record.trigger = trigger;
      log_table.push_back(record);
    endfunction

    function command_t sense_command(bit [3:0] planes, int block, int wordline, int level, bit [7:0] offset);
      command_t command;
      command = '0;
      command.opcode = OP_SENSE;
      command.planes = planes;
      command.block = block[9:0];
      command.wordline = wordline[7:0];
      command.level = level[1:0];
      command.offset0 = offset;
      return command;
    endfunction

    // Sense the offsets of one coarse sweep and find its least bin
    function void run_sweep(int pass, int block, int wordline, int level, bit [3:0] mask, int plane_of_lane[4]);
      transcript_entry item;
      bit [3:0] planes;

      planes = plane_set(mask, plane_of_lane);
      for (int k = 0; k < sweep_length; k++) begin
        item = issue(sense_command(planes, block, wordline, level, sweep_offset[k]), KIND_SWEEP, 0, level, k, pass,
                     mask, plane_of_lane);
        sweep_sum[k] = item.ones_sum;
      end
      item.sweep_last = 1;

      // least histogram bin, the first of equals
      sweep_best = 1;
      for (int k = 1; k < sweep_length; k++) begin
        if (sweep_sum[k] < sweep_sum[k - 1])
          negative_differences++;
        sweep_bin[k] = magnitude(sweep_sum[k] - sweep_sum[k - 1]);
        if (sweep_bin[k] < sweep_bin[sweep_best])
          sweep_best = k;
      end

      // bins around the least one, all ones where the sweep has no such bin
      least_bin = 19'(sweep_bin[sweep_best]);
      below_bin = sweep_best == 1 ? 19'h7FFFF : 19'(sweep_bin[sweep_best - 1]);
      above_bin = sweep_best == sweep_length - 1 ? 19'h7FFFF : 19'(sweep_bin[sweep_best + 1]);
    endfunction

    // Both neighbours must be present and exceed the least bin by the margin
    function bit valley_stands(int margin);
      longint floor_bin;
      if (sweep_best == 1 || sweep_best == sweep_length - 1)
        return 0;
      floor_bin = sweep_bin[sweep_best] + margin;
      return sweep_bin[sweep_best - 1] >= floor_bin && sweep_bin[sweep_best + 1] >= floor_bin;
    endfunction

    function void set_sweep(bit [7:0] start, int stride_exp, int length);
      sweep_length = length;
      for (int k = 0; k < length; k++)
        sweep_offset[k] = 8'(start + (k << stride_exp));
    endfunction

    function void flag_level(int level);
      wordline_flags[level] = 1;
      flagged_levels++;
    endfunction

    // Coarse sweep, margin test and bisection of one read level, giving its valley offset
    function bit [7:0] search_level(int pass, int block, int wordline, int level, bit [3:0] mask,
                                    int plane_of_lane[4]);
      bit [3:0] planes;
      transcript_entry item;
      bit [7:0] low;
      bit [7:0] high;
      bit [7:0] middle;
      bit [7:0] widen_start;
      longint sum_low;
      longint sum_high;
      longint sum_middle;
      int steps;
      int stride_exp;
      int margin;

      planes = plane_set(mask, plane_of_lane);
      steps = config_value.steps;
      stride_exp = config_value.stride_exp;
      margin = margin_of(config_value);
      widen_start = widen_start_of(config_value);

      // first sweep, which wraps in 8-bit arithmetic only without a margin
      if (margin == 0)
        set_sweep(config_value.sweep_start, stride_exp, steps);
      else
        set_sweep(config_value.sweep_start, stride_exp, offsets_in_range(config_value.sweep_start, stride_exp, steps));
      run_sweep(pass, block, wordline, level, mask, plane_of_lane);
      sweep_minimum[level].push_back(sweep_best);

      // one offset gives no histogram, and the outcome is left open
      if (sweep_length < 2) begin
        undefined_levels++;
        return sweep_offset[0];
      end

      // margin test, with the command after the first sweep waiting for it
      if (margin > 0 && !valley_stands(margin)) begin
        if (int'(signed'(widen_start)) + (1 << (stride_exp + 1)) > 127) begin
          flag_level(level);
          pending_wait = MARGIN_WAIT_BISECT;
        end else begin
          pending_wait = MARGIN_WAIT_WIDEN;
          stride_exp++;
          set_sweep(widen_start, stride_exp, offsets_in_range(widen_start, stride_exp, steps));
          run_sweep(pass, block, wordline, level, mask, plane_of_lane);
          widened_levels++;
          widened_minimum[level].push_back(sweep_best);
          if (!valley_stands(margin))
            flag_level(level);
        end
      end else if (margin > 0) begin
        pending_wait = MARGIN_WAIT_BISECT;
      end

      // bisection from the live sums
      low = sweep_offset[sweep_best - 1];
      high = sweep_offset[sweep_best];
      sum_low = sweep_sum[sweep_best - 1];
      sum_high = sweep_sum[sweep_best];
      for (int i = 0; i < stride_exp; i++) begin
        middle = midpoint(low, high);
        item = issue(sense_command(planes, block, wordline, level, middle), KIND_BISECT, 1, level,
                     BISECT_STEP + i, pass, mask, plane_of_lane);
        sum_middle = item.ones_sum;
        if (magnitude(sum_middle - sum_low) <= magnitude(sum_high - sum_middle)) begin
          high = middle;
          sum_high = sum_middle;
        end else begin
          low = middle;
          sum_low = sum_middle;
        end
      end
      if (verbose > 0)
        $display("model: block %0d wordline %0d level %0d least bin %0d valley %0d flag %0d", block, wordline,
                 level, sweep_best, signed'(low), wordline_flags[level]);
      return low;
    endfunction

    // Verify read of one page with its retries
    function void verify_page(int pass, int block, int wordline, bit page, bit [7:0] valley[3], bit [3:0] mask,
                              int plane_of_lane[4], ref bit protocol_wordline[4], ref bit [3:0] bad_planes);
      command_t command;
      transcript_entry item;
      bit [7:0] delta;
      bit [3:0] uncorrectable;
      int index;

      for (int attempt = 0; attempt <= config_value.retry_max; attempt++) begin
        delta = retry_delta(attempt, config_value.retry_step);
        command = '0;
        command.opcode = OP_READ;
        command.planes = plane_set(mask, plane_of_lane);
        command.block = block[9:0];
        command.wordline = wordline[7:0];
        command.page = page;
        if (page == 0) begin
          command.offset0 = valley[1] + delta;
        end else begin
          command.offset0 = valley[0] + delta;
          command.offset1 = valley[2] + delta;
        end
        item = issue(command, KIND_READ, attempt > 0, 0, 0, pass, mask, plane_of_lane);
        index = entry.size() - 1;

        uncorrectable = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (mask[lane] && item.count[lane].protocol)
            protocol_wordline[lane] = 1;
          if (mask[lane] && item.count[lane].failing_codewords != 0)
            uncorrectable[lane] = 1;
        end

        if (uncorrectable == 0 || attempt == config_value.retry_max) begin
          for (int lane = 0; lane < 4; lane++)
            if (mask[lane])
              add_page_record(lane, page_record({valley[0], valley[1], valley[2]}, protocol_wordline[lane],
                                                uncorrectable[lane], attempt, item.count[lane], wordline_flags),
                              index);
          for (int lane = 0; lane < 4; lane++)
            if (uncorrectable[lane]) begin
              add_log_record(failing_page_record(plane_of_lane[lane], block, wordline, page, attempt,
                                                 protocol_wordline[lane], item.count[lane]), index);
              bad_planes[plane_of_lane[lane]] = 1;
            end
          break;
        end
      end
    endfunction

    // Run the whole test
    function void run();
      int passes;
      int plane_of_lane[4];
      bit [3:0] mask;
      bit [3:0] bad_planes;
      bit [7:0] valley[3];
      bit [7:0] least[3];
      bit [7:0] greatest[3];
      bit protocol_wordline[4];
      int block;
      int wordline;
      int first_of_wordline;
      transcript_entry item;
      command_t command;

      passes = lanes == 4 ? 1 : 2;
      for (int b = 0; b < config_value.block_count; b++) begin
        block = (config_value.first_block + b) % 1024;
        bad_planes = 0;
        for (int level = 0; level < 3; level++) begin
          least[level] = 8'h7F;
          greatest[level] = 8'h80;
        end

        for (int pass = 0; pass < passes; pass++) begin
          pass_planes(lanes, pass, plane_of_lane);
          mask = 0;
          for (int lane = 0; lane < 4; lane++)
            if (plane_of_lane[lane] >= 0 && config_value.planes[plane_of_lane[lane]])
              mask[lane] = 1;
          if (mask == 0)
            continue;

          for (int w = 0; w < config_value.wordline_count; w++) begin
            wordline = (config_value.first_wordline + w) % 256;
            first_of_wordline = entry.size();
            wordline_flags = 0;
            for (int level = 0; level < 3; level++)
              valley[level] = search_level(pass, block, wordline, level, mask, plane_of_lane);

            // protocol errors of the search, per lane
            for (int lane = 0; lane < 4; lane++) begin
              protocol_wordline[lane] = 0;
              for (int i = first_of_wordline; i < entry.size(); i++)
                if (entry[i].count[lane].protocol)
                  protocol_wordline[lane] = 1;
            end

            verify_page(pass, block, wordline, 0, valley, mask, plane_of_lane, protocol_wordline, bad_planes);
            verify_page(pass, block, wordline, 1, valley, mask, plane_of_lane, protocol_wordline, bad_planes);

            for (int level = 0; level < 3; level++) begin
              if (signed_less(valley[level], least[level]))
                least[level] = valley[level];
              if (signed_less(greatest[level], valley[level]))
                greatest[level] = valley[level];
            end
            valleys = {valley[2], valley[1], valley[0]};
            level_flags = wordline_flags;
            progress = {2'(pass), 8'(wordline), 10'(block)};
          end
        end

        // block end
        if (bad_planes != 0) begin
          command = '0;
          command.opcode = OP_MARK;
          command.planes = bad_planes;
          command.block = block[9:0];
          item = new();
          item.command = command;
          item.kind = KIND_MARK;
          item.decided = 0;
          item.follows_decision = entry.size() > 0 && entry[$].kind == KIND_READ;
          item.lane_mask = 0;
          entry.push_back(item);
        end
        add_log_record(block_record(bad_planes, block, least, greatest), entry.size() - 1);
      end
    endfunction

    // Expected table contents after the test

    function bit [31:0] valleys_register();
      return {5'b0, level_flags, valleys};
    endfunction

    function int page_count(int lane);
      return page_table[lane].size();
    endfunction

    function bit [31:0] status_word();
      bit [31:0] value;
      value = 0;
      value[1] = 1;
      for (int lane = 0; lane < 4; lane++)
        value[4 + lane] = page_full[lane];
      value[8] = log_full;
      value[9] = protocol_seen;
      return value;
    endfunction

    function bit step_known(int lane, int address);
      return step_history[lane][address].size() > 0;
    endfunction

    function bit [16:0] step_last(int lane, int address);
      return step_history[lane][address][$].value;
    endfunction

    function int data_commands();
      int count;
      count = 0;
      foreach (entry[i])
        if (entry[i].is_data())
          count++;
      return count;
    endfunction
  endclass

endpackage
