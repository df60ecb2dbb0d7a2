// rANS reference model for the testbench

package rans_model_pkg;

  localparam int LANES = 8;
  localparam int SLOTS = 10;
  localparam int CLASSES = 32;
  localparam int SYMBOLS = 32;
  localparam longint unsigned STATE_LOW = 64'h1_0000;
  localparam int HEADER_WORDS = 2 * SLOTS * LANES;

  // Random numbers
  // A generator of our own gives the same traffic in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(input int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit <= 1)
      return 0;
    return random32() % limit;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random_below(100)) < percent;
  endfunction

  // Latent arithmetic
  function automatic int round_mean(input logic [10:0] mean);
    int value;
    value = $signed(mean);
    if (value >= 0)
      return (value + 8) >>> 4;
    return -((-value + 8) >>> 4);
  endfunction

  function automatic logic [7:0] latent_of(input int symbol, input logic [10:0] mean);
    int value;
    value = symbol - 16 + round_mean(mean);
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return value[7:0];
  endfunction

  // Tables in the decoder's own storage: SRAM words by {class, half} and midpoints
  class rans_table;
    logic [15:0] word[CLASSES][2][16];
    logic [15:0] midpoint[CLASSES];

    function automatic longint unsigned bound(input int class_index, input int symbol);
      if (symbol >= SYMBOLS)
        return STATE_LOW;
      return word[class_index][symbol / 16][symbol % 16];
    endfunction

    function automatic longint unsigned frequency(input int class_index, input int symbol);
      return bound(class_index, symbol + 1) - bound(class_index, symbol);
    endfunction

    function automatic void copy_from(input rans_table other);
      word = other.word;
      midpoint = other.midpoint;
    endfunction

    function automatic void set_frequencies(input int class_index, input int unsigned frequencies[SYMBOLS]);
      longint unsigned sum;
      sum = 0;
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        word[class_index][symbol / 16][symbol % 16] = sum[15:0];
        sum += frequencies[symbol];
      end
      midpoint[class_index] = word[class_index][1][0];
    endfunction

    // Draw one class. Profiles: 0 peaked around a centre with a random width, 1 flat,
    // 2 everything on symbol 31, 3 one dominant symbol with single counts elsewhere,
    // 4 lower half empty, 5 upper half holding only symbol 31 with a count of 1.
    function automatic void random_class(input int class_index, input int profile);
      int unsigned frequencies[SYMBOLS];
      real weight[SYMBOLS];
      real total;
      real width;
      real centre;
      int unsigned spare;
      int unsigned assigned;
      bit support[SYMBOLS];
      int dominant;

      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        frequencies[symbol] = 0;
        support[symbol] = 1;
      end
      case (profile)
        1: begin
          for (int symbol = 0; symbol < SYMBOLS; symbol++)
            frequencies[symbol] = 2048;
        end
        2: begin
          frequencies[31] = 65536;
        end
        3: begin
          dominant = random_range(0, 31);
          for (int symbol = 0; symbol < SYMBOLS; symbol++)
            frequencies[symbol] = 1;
          frequencies[dominant] = 65536 - 31;
        end
        default: begin
          width = 0.15 + real'(random_below(8000)) / 1000.0;
          centre = 16.0 + (real'(random_below(1200)) - 600.0) / 100.0;
          for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            if (profile == 4 && symbol < 16)
              support[symbol] = 0;
            else if (profile == 5 && symbol >= 16)
              support[symbol] = 0;
            else if (profile == 0 && symbol != 31 && random_percent(12))
              support[symbol] = 0;
          end

          // Spread the counts left after one for each symbol in the support
          total = 0.0;
          spare = 65536;
          for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            weight[symbol] = support[symbol] ? $exp(-((symbol > centre) ? symbol - centre : centre - symbol) / width) : 0.0;
            total += weight[symbol];
            if (support[symbol])
              spare--;
          end
          if (profile == 5)
            spare--;
          assigned = 0;
          for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            if (support[symbol]) begin
              frequencies[symbol] = 1 + int'($floor(weight[symbol] / total * real'(spare)));
              assigned += frequencies[symbol];
            end
          end
          if (profile == 5) begin
            frequencies[31] = 1;
            assigned++;
          end

          // Give the rounding remainder to the largest symbol
          dominant = 0;
          for (int symbol = 0; symbol < SYMBOLS; symbol++)
            if (frequencies[symbol] > frequencies[dominant])
              dominant = symbol;
          frequencies[dominant] += 65536 - assigned;
        end
      endcase
      set_frequencies(class_index, frequencies);
    endfunction

    // Profile 0 for most classes, with the special profiles on a few
    function automatic void random_fill(input bit special);
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (special && class_index < 6)
          random_class(class_index, (class_index + int'(random_below(6))) % 6);
        else
          random_class(class_index, 0);
      end
    endfunction

    // Classes that each differ from the one before in a few bounds, so that a table loads with few
    // staging writes while every word stays distinct
    function automatic void random_chain(input int changes);
      longint unsigned bounds[SYMBOLS + 1];
      int j;
      random_class(0, 0);
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        for (int symbol = 0; symbol <= SYMBOLS; symbol++)
          bounds[symbol] = bound(class_index - 1, symbol);
        // Move the midpoint every time, so that neighbouring classes never share it
        for (int change = 0; change < changes; change++) begin
          j = (change == 0) ? 16 : random_range(1, SYMBOLS - 1);
          bounds[j] = bounds[j - 1] + random_below(bounds[j + 1] - bounds[j - 1] + 1);
          if (bounds[j] > 65535)
            bounds[j] = 65535;
        end
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
          word[class_index][symbol / 16][symbol % 16] = bounds[symbol][15:0];
        midpoint[class_index] = word[class_index][1][0];
      end
    endfunction

    // Symbol drawn from the class's distribution, optionally from one half only
    function automatic int draw_symbol(input int class_index, input int half);
      int unsigned point;
      int unsigned low;
      int unsigned high;
      low = 0;
      high = 65536;
      if (half == 0 && midpoint[class_index] != 0)
        high = midpoint[class_index];
      if (half == 1)
        low = midpoint[class_index];
      point = low + random_below(high - low);
      for (int symbol = SYMBOLS - 1; symbol >= 0; symbol--)
        if (bound(class_index, symbol) <= point)
          return symbol;
      return 0;
    endfunction
  endclass

  // One frame: parameters, stream and expected latents
  class rans_frame;
    int symbols;
    int index;
    logic [4:0] class_of[];
    logic [10:0] mean_of[];
    int symbol_of[];
    logic [15:0] words[$];
    logic [127:0] stream[$];
    logic [127:0] params[$];
    logic [63:0] latents[$];
    bit expect_error;
    bit read_past_end;
    bit final_mismatch;
    bit [SLOTS-1:0] slot_mismatch;

    function new(input int symbols_in_frame);
      symbols = symbols_in_frame;
      class_of = new[symbols * LANES];
      mean_of = new[symbols * LANES];
      symbol_of = new[symbols * LANES];
    endfunction

    // Choose classes, means and symbols. Mode 0 draws classes from the first class_count,
    // mode 1 sweeps every class and both halves in every lane, mode 2 takes the upper half of
    // class class_count alone.
    function automatic void choose(input rans_table table_in, input int mode, input int class_count);
      int class_index;
      int half;
      for (int step = 0; step < symbols; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (mode == 1) begin
            class_index = (step + 7 * lane) % CLASSES;
            half = ((step / CLASSES) + lane) % 2;
            if (half == 0 && table_in.midpoint[class_index] == 0)
              half = 1;
          end else if (mode == 2) begin
            class_index = class_count;
            half = 1;
          end else begin
            class_index = random_below(class_count);
            half = -1;
          end
          class_of[step * LANES + lane] = class_index[4:0];
          mean_of[step * LANES + lane] = random32() % 2048;
          symbol_of[step * LANES + lane] = table_in.draw_symbol(class_index, half);
        end
      end
    endfunction

    function automatic void build_params();
      logic [127:0] beat;
      params.delete();
      for (int step = 0; step < symbols; step++) begin
        beat = '0;
        for (int lane = 0; lane < LANES; lane++)
          beat[16 * lane +: 16] = {class_of[step * LANES + lane], mean_of[step * LANES + lane]};
        params.push_back(beat);
      end
    endfunction

    // Encode in exact reverse order of decoding, then put the final states in front
    function automatic void encode(input rans_table table_in);
      longint unsigned state[SLOTS][LANES];
      logic [15:0] stack[$];
      longint unsigned lower;
      longint unsigned frequency;
      int class_index;
      int symbol;
      for (int slot = 0; slot < SLOTS; slot++)
        for (int lane = 0; lane < LANES; lane++)
          state[slot][lane] = STATE_LOW;
      for (int step = symbols - 1; step >= 0; step--) begin
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          class_index = class_of[step * LANES + lane];
          symbol = symbol_of[step * LANES + lane];
          lower = table_in.bound(class_index, symbol);
          frequency = table_in.frequency(class_index, symbol);
          if (frequency == 0)
            $fatal(1, "model: symbol %0d of class %0d has no frequency", symbol, class_index);
          if (state[step % SLOTS][lane] >= (frequency << 16)) begin
            stack.push_back(state[step % SLOTS][lane][15:0]);
            state[step % SLOTS][lane] = state[step % SLOTS][lane] >> 16;
          end
          state[step % SLOTS][lane] = ((state[step % SLOTS][lane] / frequency) << 16)
                                      + (state[step % SLOTS][lane] % frequency) + lower;
        end
      end
      words.delete();
      for (int slot = 0; slot < SLOTS; slot++)
        for (int lane = 0; lane < LANES; lane++)
          words.push_back(state[slot][lane][31:16]);
      for (int slot = 0; slot < SLOTS; slot++)
        for (int lane = 0; lane < LANES; lane++)
          words.push_back(state[slot][lane][15:0]);
      while (stack.size() > 0)
        words.push_back(stack.pop_back());
    endfunction

    // Pack words into beats, zero padded; word w of a beat is bits [16w+15:16w]
    function automatic void pack_stream();
      logic [127:0] beat;
      stream.delete();
      for (int first = 0; first < words.size(); first += 8) begin
        beat = '0;
        for (int word = 0; word < 8; word++)
          if (first + word < words.size())
            beat[16 * word +: 16] = words[first + word];
        stream.push_back(beat);
      end
    endfunction

    // Append beats that the decoder never reads and must discard up to tlast
    function automatic void add_tail(input int beats);
      logic [127:0] beat;
      repeat (beats) begin
        for (int word = 0; word < 8; word++)
          beat[16 * word +: 16] = random32();
        stream.push_back(beat);
      end
    endfunction

    // Decode the stream as the decoder does, whatever the table, and set the latents
    function automatic void decode(input rans_table table_in);
      longint unsigned state[SLOTS][LANES];
      longint unsigned slot_value;
      longint unsigned lower;
      longint unsigned upper;
      longint unsigned frequency;
      longint unsigned next;
      logic [15:0] bounds[16];
      logic [63:0] beat;
      int position;
      int total;
      int class_index;
      int half;
      int chosen;
      int symbol;

      total = stream.size() * 8;
      position = 0;
      read_past_end = 0;
      final_mismatch = 0;
      slot_mismatch = '0;
      for (int slot = 0; slot < SLOTS; slot++)
        for (int lane = 0; lane < LANES; lane++)
          state[slot][lane] = 0;

      // Load states in two passes
      for (int pass = 0; pass < 2; pass++)
        for (int slot = 0; slot < SLOTS; slot++)
          for (int lane = 0; lane < LANES; lane++)
            state[slot][lane] = ((state[slot][lane] << 16) | stream_word(position, total)) & 64'hFFFF_FFFF;

      latents.delete();
      for (int step = 0; step < symbols; step++) begin
        beat = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          class_index = class_of[step * LANES + lane];
          slot_value = state[step % SLOTS][lane] & 64'hFFFF;
          half = (slot_value >= table_in.midpoint[class_index]) ? 1 : 0;
          bounds = table_in.word[class_index][half];
          chosen = 0;
          for (int j = 0; j < 16; j++)
            if (slot_value >= bounds[j])
              chosen = j;
          symbol = 16 * half + chosen;
          lower = bounds[chosen];
          if (chosen < 15)
            upper = bounds[chosen + 1];
          else if (half == 1)
            upper = STATE_LOW;
          else
            upper = table_in.midpoint[class_index];
          frequency = (upper - lower) & 64'h1_FFFF;
          next = (frequency * (state[step % SLOTS][lane] >> 16) + slot_value - lower) & 64'hFFFF_FFFF;
          if (next < STATE_LOW)
            next = ((next << 16) | stream_word(position, total)) & 64'hFFFF_FFFF;
          state[step % SLOTS][lane] = next;
          beat[8 * lane +: 8] = latent_of(symbol, mean_of[step * LANES + lane]);
        end
        latents.push_back(beat);
      end

      for (int slot = 0; slot < SLOTS; slot++)
        for (int lane = 0; lane < LANES; lane++)
          if (state[slot][lane] != STATE_LOW) begin
            final_mismatch = 1;
            slot_mismatch[slot] = 1'b1;
          end
      expect_error = read_past_end || final_mismatch;
    endfunction

    function automatic logic [15:0] stream_word(inout int position, input int total);
      logic [15:0] value;
      if (position >= total) begin
        read_past_end = 1;
        position++;
        return 16'h0000;
      end
      value = stream[position / 8][16 * (position % 8) +: 16];
      position++;
      return value;
    endfunction

    function automatic rans_frame copy_inputs();
      rans_frame other;
      other = new(symbols);
      other.class_of = class_of;
      other.mean_of = mean_of;
      other.symbol_of = symbol_of;
      other.params = params;
      other.words = words;
      other.stream = stream;
      return other;
    endfunction

    // Latents straight from the chosen symbols, to check the decoder model against the encoder
    function automatic bit latents_match_symbols();
      logic [63:0] beat;
      for (int step = 0; step < symbols; step++) begin
        beat = '0;
        for (int lane = 0; lane < LANES; lane++)
          beat[8 * lane +: 8] = latent_of(symbol_of[step * LANES + lane], mean_of[step * LANES + lane]);
        if (latents[step] !== beat)
          return 0;
      end
      return 1;
    endfunction
  endclass

  // Build a complete frame and check the model against itself
  function automatic rans_frame make_frame(input rans_table table_in, input int symbols,
                                           input int mode, input int class_count);
    rans_frame frame;
    frame = new(symbols);
    frame.choose(table_in, mode, class_count);
    frame.build_params();
    frame.encode(table_in);
    frame.pack_stream();
    frame.decode(table_in);
    if (frame.expect_error || !frame.latents_match_symbols())
      $fatal(1, "model: decoder model disagrees with the encoder (%0d symbols)", symbols);
    return frame;
  endfunction

endpackage
