// NAND array model for the testbench

package lampung_bist_array_pkg;
  import lampung_bist_model_pkg::*;

  localparam int VT_BITS = 10;

  typedef word_t slice_t[VT_BITS];

  // Threshold voltages of one word line, bit-sliced 512 cells a word
  class wordline_cells;
    slice_t vt[PAGE_WORDS];
  endclass

  class nand_array extends page_source;
    bit [31:0] seed;
    bit flat;
    bit invert_sense;
    int read_voltage[3];
    int sense_band;
    int read_band;
    int drift_table[8];
    int wordline_shift_span;
    int spread_terms;
    int flip_exponent;
    int gap_command[$];
    int gap_plane[$];
    int gap_column[$];
    int invert_command[$];
    int invert_plane[$];
    int cells_built;

    // Level senses by a set ones count per level and offset, summed over the planes of the command
    bit use_profile;
    int profile[3][256];

    // Page reads of the programmed page with set fail bits per plane and column
    bit exact_reads;
    int read_fails[4][PAGE_WORDS];

    wordline_cells cache[bit [19:0]];

    function new(bit [31:0] pattern_seed);
      seed = pattern_seed;
      flat = 0;
      invert_sense = 0;
      read_voltage = '{174, 334, 494};
      sense_band = 2;
      read_band = 3;
      drift_table = '{0, 0, 12, -10, 0, 18, -16, 6};
      wordline_shift_span = 16;
      spread_terms = 3;
      flip_exponent = 0;
      cells_built = 0;
      use_profile = 0;
      exact_reads = 0;
      foreach (read_fails[p, j])
        read_fails[p][j] = 0;
    endfunction

    // Ones counts that start at total at offset -128 and grow by density per offset, or by a zone's own
    function void shape_level(int level, int total, int density, int zone_low[$], int zone_high[$],
                              int zone_density[$]);
      int step;
      for (int offset = -128; offset < 128; offset++) begin
        if (offset > -128) begin
          step = density;
          foreach (zone_low[z])
            if (offset >= zone_low[z] && offset <= zone_high[z])
              step = zone_density[z];
          total += step;
        end
        profile[level][offset & 255] = total;
      end
      use_profile = 1;
    endfunction

    static function word_t low_ones(int count);
      word_t value;
      value = '1;
      if (count <= 0)
        return '0;
      if (count >= 512)
        return value;
      return ~(value << count);
    endfunction

    // Share the profile count so that the planes of the mask add up to it exactly
    function page_data profile_page(command_t command, int plane);
      page_data data;
      int planes;
      int rank;
      int ones;
      data = new();
      planes = $countones(command.planes);
      rank = 0;
      for (int p = 0; p < plane; p++)
        rank += command.planes[p];
      ones = (profile[command.level][command.offset0] + rank) / planes;
      for (int j = 0; j < PAGE_WORDS; j++)
        data.push(low_ones(ones - 512 * j), 7'(j));
      return data;
    endfunction

    function page_data exact_page(command_t command, int plane);
      page_data data;
      page_pattern pattern;
      bit [31:0] key;
      data = new();
      key = page_key(seed, plane, command.block, command.wordline, command.page);
      pattern = new(key);
      for (int j = 0; j < PAGE_WORDS; j++)
        data.push(pattern.word(j) ^ low_ones(read_fails[plane][j]), 7'(j));
      return data;
    endfunction

    // Deterministic random words
    static function bit [63:0] mix64(bit [63:0] value);
      value ^= value >> 33;
      value *= 64'hFF51AFD7ED558CCD;
      value ^= value >> 33;
      value *= 64'hC4CEB9FE1A85EC53;
      value ^= value >> 33;
      return value;
    endfunction

    static function word_t random_word(bit [63:0] key);
      word_t value;
      for (int m = 0; m < 8; m++)
        value[64 * m +: 64] = mix64(key + 64'(m) * 64'h9E3779B97F4A7C15);
      return value;
    endfunction

    static function void add_slices(ref slice_t sum, input slice_t addend);
      word_t carry;
      word_t bit_sum;
      carry = '0;
      for (int b = 0; b < VT_BITS; b++) begin
        bit_sum = sum[b] ^ addend[b] ^ carry;
        carry = (sum[b] & addend[b]) | (carry & (sum[b] ^ addend[b]));
        sum[b] = bit_sum;
      end
    endfunction

    // Cells whose threshold lies below the given voltage
    static function word_t below(slice_t vt, int voltage);
      word_t less;
      word_t equal;
      bit [VT_BITS-1:0] level;
      if (voltage <= 0)
        return '0;
      if (voltage >= (1 << VT_BITS))
        return '1;
      level = VT_BITS'(voltage);
      less = '0;
      equal = '1;
      for (int b = VT_BITS - 1; b >= 0; b--) begin
        if (level[b]) begin
          less |= equal & ~vt[b];
          equal &= vt[b];
        end else begin
          equal &= ~vt[b];
        end
      end
      return less;
    endfunction

    function int wordline_shift(int plane, int block, int wordline);
      bit [63:0] value;
      value = mix64({seed, 12'(block), 8'(wordline), 12'h5A1});
      return int'(value[7:0] % (wordline_shift_span + 1)) + plane;
    endfunction

    function int read_drift(int plane, int block, int wordline);
      bit [63:0] value;
      value = mix64({seed, 12'(block), 8'(wordline), 12'hD71});
      return drift_table[value[2:0]];
    endfunction

    // Build the cells of a word line from its lower and upper page patterns
    function wordline_cells cells_of(int plane, int block, int wordline);
      bit [19:0] key;
      wordline_cells cells;
      page_pattern lower;
      page_pattern upper;
      word_t lower_bits;
      word_t upper_bits;
      word_t state_a;
      word_t state_b;
      word_t state_c;
      slice_t sum;
      slice_t noise;
      slice_t shift;
      int offset;
      bit [63:0] random_key;
      bit [31:0] lower_key;
      bit [31:0] upper_key;

      key = {plane[1:0], block[9:0], wordline[7:0]};
      if (cache.exists(key))
        return cache[key];
      if (cache.num() >= 8)
        cache.delete();
      cells = new();
      cells_built++;

      if (flat) begin
        for (int j = 0; j < PAGE_WORDS; j++)
          for (int b = 0; b < VT_BITS; b++)
            for (int i = 0; i < 512; i++)
              cells.vt[j][b][i] = b < 9 ? i[b] : j[0];
        cache[key] = cells;
        return cells;
      end

      // Pass the keys through variables, because Verilator handed a function call in the arguments of new()
      // to the constructor as zero.
      lower_key = page_key(seed, plane, block, wordline, 0);
      upper_key = page_key(seed, plane, block, wordline, 1);
      lower = new(lower_key);
      upper = new(upper_key);
      offset = wordline_shift(plane, block, wordline);
      for (int b = 0; b < VT_BITS; b++)
        shift[b] = offset[b] ? '1 : '0;

      for (int j = 0; j < PAGE_WORDS; j++) begin
        lower_bits = lower.word(j);
        upper_bits = upper.word(j);

        // place the state means, Gray coded 11 01 00 10 from upper and lower bits
        state_a = lower_bits & ~upper_bits;
        state_b = ~lower_bits & ~upper_bits;
        state_c = ~lower_bits & upper_bits;
        for (int b = 0; b < VT_BITS; b++)
          sum[b] = '0;
        sum[5] = state_a | state_c;
        sum[6] = state_b | state_c;
        sum[7] = state_a | state_c;
        sum[8] = state_b | state_c;

        // add uniform 6-bit terms for a bell-shaped spread
        for (int term = 0; term < spread_terms; term++) begin
          random_key = {seed, 2'(plane), 10'(block), 8'(wordline), 7'(j), 2'(term), 3'b0};
          for (int b = 0; b < VT_BITS; b++)
            noise[b] = b < 6 ? random_word(random_key + 64'(b) * 64'h1000) : '0;
          add_slices(sum, noise);
        end
        add_slices(sum, shift);
        cells.vt[j] = sum;
      end
      cache[key] = cells;
      return cells;
    endfunction

    function bit is_gap(int index, int plane, int column);
      foreach (gap_command[i])
        if (gap_command[i] == index && gap_plane[i] == plane && gap_column[i] == column)
          return 1;
      return 0;
    endfunction

    function bit is_inverted(int index, int plane);
      foreach (invert_command[i])
        if (invert_command[i] == index && invert_plane[i] == plane)
          return 1;
      return 0;
    endfunction

    // Random cells read wrong regardless of their voltage, one in 2^flip_exponent
    function word_t sparse_word(bit [63:0] key);
      word_t value;
      value = '1;
      for (int i = 0; i < flip_exponent; i++)
        value &= random_word(key + 64'(i) * 64'h3F1);
      return value;
    endfunction

    // Cells within band of a voltage, a random share of them flipped
    function word_t near(slice_t vt, int voltage, int band);
      return below(vt, voltage + band + 1) & ~below(vt, voltage - band);
    endfunction

    virtual function page_data read(command_t command, int plane, int index);
      page_data data;
      wordline_cells cells;
      word_t value;
      word_t flip;
      word_t chance;
      int drift;
      int threshold0;
      int threshold1;
      bit [63:0] noise_key;

      if (command.opcode == OP_SENSE && use_profile)
        return profile_page(command, plane);
      if (command.opcode == OP_READ && exact_reads)
        return exact_page(command, plane);
      data = new();

      // a page read that returns the complement of the programmed page, so every bit fails
      if (command.opcode == OP_READ && is_inverted(index, plane)) begin
        bit [31:0] key;
        page_pattern pattern;
        key = page_key(seed, plane, command.block, command.wordline, command.page);
        pattern = new(key);
        for (int j = 0; j < PAGE_WORDS; j++)
          data.push(~pattern.word(j), 7'(j));
        return data;
      end

      cells = cells_of(plane, command.block, command.wordline);
      drift = read_drift(plane, command.block, command.wordline);
      noise_key = mix64({command, 2'(plane), 14'h2B3});

      for (int j = 0; j < PAGE_WORDS; j++) begin
        if (is_gap(index, plane, j))
          continue;
        chance = random_word(noise_key + 64'(j) * 64'h100);
        if (command.opcode == OP_SENSE) begin
          threshold0 = read_voltage[command.level] + int'(signed'(command.offset0));
          value = below(cells.vt[j], threshold0);
          if (!flat) begin
            flip = near(cells.vt[j], threshold0, sense_band) & chance & random_word(noise_key + 64'(j) * 64'h100 + 1);
            value ^= flip;
          end
          if (flip_exponent > 0)
            value ^= sparse_word(noise_key + 64'(j) * 64'h100 + 2);
          if (invert_sense)
            value = ~value;
        end else if (command.page == 0) begin
          threshold0 = read_voltage[1] + int'(signed'(command.offset0)) + drift;
          value = below(cells.vt[j], threshold0);
          value ^= near(cells.vt[j], threshold0, read_band) & chance;
        end else begin
          threshold0 = read_voltage[0] + int'(signed'(command.offset0)) + drift;
          threshold1 = read_voltage[2] + int'(signed'(command.offset1)) + drift;
          value = below(cells.vt[j], threshold0) | ~below(cells.vt[j], threshold1);
          value ^= (near(cells.vt[j], threshold0, read_band) | near(cells.vt[j], threshold1, read_band)) & chance;
        end
        data.push(value, 7'(j));
      end
      return data;
    endfunction
  endclass

endpackage
