package fmc_model_pkg;

  `include "fmc_config.vh"

  localparam integer PARTS = 4;
  localparam integer LANES = 4;
  localparam integer BUS_BITS = 8 * CHANNELS;
  localparam integer ALL_CHANNELS = PARTS * CHANNELS;
  localparam integer BANK_RECORDS = 256;
  localparam integer SATURATED = 65535;

  // bus words of every sram: each partition's mask table and four banks by word offset W, then the policy table
  localparam integer PART_WORDS = 2560;
  localparam integer POLICY_BASE = PARTS * PART_WORDS;
  localparam integer SRAM_WORDS = POLICY_BASE + 512;

  localparam integer PASS = 0;
  localparam integer MASK = 1;
  localparam integer BRANCH = 2;
  localparam integer STOP = 3;

  localparam integer RUN_UNKNOWN = 2;

  typedef struct packed {
    bit [1:0] action;
    bit [7:0] label;
    bit [23:0] vaddr;
  } decision_t;

  function automatic string action_name(int action);
    case (action)
      PASS: return "PASS";
      MASK: return "MASK";
      BRANCH: return "BRANCH";
      STOP: return "STOP";
      default: return "none";
    endcase
  endfunction

  function automatic string decision_text(decision_t decision);
    return $sformatf("%s label 0x%02h vaddr 0x%06h", action_name(decision.action), decision.label,
                     decision.vaddr);
  endfunction

  // xorshift generator, so that a seed gives the same stimulus in every simulator
  class fmc_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h5bd1_e995, seed};
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // each bit set with a probability of 2^-density
    function bit [31:0] sparse(int density);
      bit [31:0] value;
      value = '1;
      repeat (density) value = value & next();
      return value;
    endfunction
  endclass

  class fmc_group;
    bit start;
    bit [23:0] vaddr;
    bit [7:0] label;
    bit [PARTS-1:0] cmp_valid;
    bit [BUS_BITS-1:0] cmp [PARTS];

    // set by the bench when the group is transferred
    int number;
    longint transfer_edge;
    int run;
    int epoch;
    int window;

    // scenario's own expectation of the model, -1 for none
    int expect_action;

    // the decision that left for it
    bit decided;
    bit [1:0] seen_action;
    bit [7:0] seen_label;

    function new();
      start = 0;
      vaddr = 0;
      label = 0;
      cmp_valid = '1;
      foreach (cmp[part]) cmp[part] = '0;
      number = -1;
      transfer_edge = -1;
      run = 0;
      epoch = 0;
      window = -1;
      expect_action = -1;
      decided = 0;
      seen_action = 0;
      seen_label = 0;
    endfunction

    function bit [3:0] lane_fails(int part, int channel);
      bit [3:0] fails;
      for (int lane = 0; lane < LANES; lane++)
        fails[lane] = |cmp[part][8 * channel + 2 * lane +: 2];
      return fails;
    endfunction

    function void set_fail(int part, int channel, int lane, bit [1:0] value = 2'b01);
      cmp[part][8 * channel + 2 * lane +: 2] = value;
    endfunction

    // channel given globally, 0 to 127
    function void fail_channel(int channel, bit [3:0] lanes);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane]) set_fail(channel / CHANNELS, channel % CHANNELS, lane, 2'b10);
    endfunction

    function string text();
      return $sformatf("group %0d (label 0x%02h vaddr 0x%06h%s)", number, label, vaddr, start ? " start" : "");
    endfunction
  endclass

  class fmc_reply;
    bit error;
    bit [31:0] allowed [$];

    function bit accepts(bit [31:0] value);
      foreach (allowed[i])
        if (allowed[i] == value) return 1;
      return 0;
    endfunction

    function string text();
      string result;
      if (error) return "ERROR";
      if (allowed.size() == 0) return "OKAY";
      result = $sformatf("OKAY 0x%08h", allowed[0]);
      for (int i = 1; i < allowed.size(); i++) result = {result, $sformatf(" or 0x%08h", allowed[i])};
      return result;
    endfunction
  endclass

  class fmc_model;

    // sram words: the value, whether it was ever written, and other values it may hold after a reset
    bit [31:0] word_value [SRAM_WORDS];
    bit word_known [SRAM_WORDS];
    bit [31:0] word_other [SRAM_WORDS][$];

    // fail history and capture pointers
    bit [15:0] fail_count [ALL_CHANNELS];
    bit sticky [ALL_CHANNELS];
    bit [23:0] first_vaddr [ALL_CHANNELS];
    bit [7:0] first_label [ALL_CHANNELS];
    bit mask_flag [ALL_CHANNELS];
    int pointer [PARTS][LANES];

    // control and decision state
    bit run;
    bit [15:0] test_fails;
    bit [15:0] continues;
    bit stopped;
    bit branched;
    bit rise_pending;
    int rise_number;
    bit clear_pending;
    int clear_number;

    // DRAINED, STOPPED and BRANCHED as the bench times them: 0, 1, or RUN_UNKNOWN for either
    int drained;
    int stopped_seen;
    int branched_seen;

    // what the groups reached, for the scenarios' own checks
    int action_count [4];
    int mode_count [4];
    int saturated_counts;
    int saturated_tests;
    int filled_banks;
    int dropped_records;
    int unknown_reads;
    string unknown_word;

    function new();
      foreach (word_value[index]) begin
        word_value[index] = 0;
        word_known[index] = 0;
      end
      foreach (action_count[i]) action_count[i] = 0;
      foreach (mode_count[i]) mode_count[i] = 0;
      saturated_counts = 0;
      saturated_tests = 0;
      filled_banks = 0;
      dropped_records = 0;
      unknown_reads = 0;
      unknown_word = "";
      drained = 1;
      stopped_seen = 0;
      branched_seen = 0;
      vector_reset();
    endfunction

    // fail histories, mask flags, bank pointers and full flags, C, K, STOPPED and BRANCHED
    function void clear_state();
      foreach (fail_count[channel]) begin
        fail_count[channel] = 0;
        sticky[channel] = 0;
        first_vaddr[channel] = 0;
        first_label[channel] = 0;
        mask_flag[channel] = 0;
      end
      foreach (pointer[part, lane]) pointer[part][lane] = 0;
      test_fails = 0;
      continues = 0;
      stopped = 0;
      branched = 0;
    endfunction

    function void vector_reset();
      clear_state();
      run = 0;
      rise_pending = 0;
      clear_pending = 0;
    endfunction

    // sram words

    function int capture_index(int part, int bank, int record, int half);
      return part * PART_WORDS + 512 * (bank + 1) + 2 * record + half;
    endfunction

    function int policy_index(int word);
      return POLICY_BASE + word;
    endfunction

    // the sram word behind a bus address, or -1
    function int sram_index(bit [16:0] address);
      int region;
      int word;
      region = address[16:14];
      word = address[13:2];
      if (region < PARTS && word < 12'ha00) return region * PART_WORDS + word;
      if (region == 5) return POLICY_BASE + address[10:2];
      return -1;
    endfunction

    // bus address of an sram word
    function bit [16:0] word_address(int index);
      if (index >= POLICY_BASE) return 17'h14000 + 17'((index - POLICY_BASE) * 4);
      return 17'((index / PART_WORDS) * 'h4000 + (index % PART_WORDS) * 4);
    endfunction

    function string word_name(int index);
      int part;
      int word;
      if (index >= POLICY_BASE)
        return $sformatf("policy label %0d word %s", (index - POLICY_BASE) / 2, index % 2 ? "B" : "A");
      part = index / PART_WORDS;
      word = index % PART_WORDS;
      if (word < 512) return $sformatf("partition %0d mask word %0d", part, word);
      return $sformatf("partition %0d bank %0d record %0d half %0d", part, word / 512 - 1, (word % 512) / 2,
                       word % 2);
    endfunction

    function bit [31:0] table_word(int index);
      if (!word_known[index] || word_other[index].size() != 0) begin
        unknown_reads++;
        unknown_word = word_name(index);
      end
      return word_value[index];
    endfunction

    function void write_word(int index, bit [31:0] value);
      word_value[index] = value;
      word_known[index] = 1;
      word_other[index].delete();
    endfunction

    // a write that may or may not have happened
    function void write_word_maybe(int index, bit [31:0] value);
      if (!word_known[index]) return;
      if (value == word_value[index]) return;
      for (int i = 0; i < word_other[index].size(); i++)
        if (word_other[index][i] == value) return;
      word_other[index].push_back(value);
    endfunction

    // a read settles a word that held either of several values
    function void settle_word(int index, bit [31:0] value);
      if (word_known[index]) write_word(index, value);
    endfunction

    function bit [1:0] mode_of(int part, bit [7:0] label, int channel);
      bit [31:0] word;
      word = table_word(part * PART_WORDS + 2 * label + channel / 16);
      return word[2 * (channel % 16) +: 2];
    endfunction

    // decision-eligible fails of a group if it had RUN set, with no change of state
    function int eligible_fails(fmc_group group);
      int total;
      total = 0;
      for (int part = 0; part < PARTS; part++) begin
        if (!group.cmp_valid[part]) continue;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          bit [1:0] mode;
          mode = mode_of(part, group.label, channel);
          if (mode == 0 || (mode == 2 && (group.start || !mask_flag[part * CHANNELS + channel])))
            total += $countones(group.lane_fails(part, channel));
        end
      end
      return total;
    endfunction

    // CLEAR and the rise of RUN take effect between groups, at the group numbers the bench gives
    function void settle_control(int number);
      if (clear_pending && number >= clear_number) begin
        clear_state();
        clear_pending = 0;
      end
    endfunction

    // one group through the pipeline; a tentative group only marks the records it may have written
    function decision_t apply_group(fmc_group group, bit run_set, bit tentative = 0);
      decision_t decision;
      int total;
      bit [31:0] word_a;
      bit [31:0] word_b;

      settle_control(group.number);
      decision.action = PASS;
      decision.label = group.label;
      decision.vaddr = group.vaddr;
      if (!run_set) return decision;

      // test start
      if (group.start || (rise_pending && group.number >= rise_number)) begin
        test_fails = 0;
        continues = 0;
        stopped = 0;
        branched = 0;
      end
      if (rise_pending && group.number >= rise_number) rise_pending = 0;
      if (group.start)
        foreach (mask_flag[channel]) mask_flag[channel] = 0;

      // channels
      total = 0;
      for (int part = 0; part < PARTS; part++) begin
        bit [31:0] lane_map [LANES];
        foreach (lane_map[lane]) lane_map[lane] = 0;
        if (!group.cmp_valid[part]) continue;

        for (int local_channel = 0; local_channel < CHANNELS; local_channel++) begin
          int channel;
          bit [1:0] mode;
          bit [3:0] fails;
          int lowest;
          channel = part * CHANNELS + local_channel;
          mode = mode_of(part, group.label, local_channel);
          mode_count[mode]++;
          if (mode == 1) continue;
          if (mode == 2 && mask_flag[channel]) continue;
          fails = group.lane_fails(part, local_channel);
          if (fails == 0) continue;

          if (32'(fail_count[channel]) + $countones(fails) >= SATURATED) begin
            if (fail_count[channel] != SATURATED) saturated_counts++;
            fail_count[channel] = SATURATED;
          end else begin
            fail_count[channel] = fail_count[channel] + 16'($countones(fails));
          end
          if (!sticky[channel]) begin
            lowest = 0;
            while (!fails[lowest]) lowest++;
            sticky[channel] = 1;
            first_vaddr[channel] = group.vaddr + 24'(lowest);
            first_label[channel] = group.label;
          end
          if (mode == 2) mask_flag[channel] = 1;
          if (mode == 3) continue;

          total += $countones(fails);
          for (int lane = 0; lane < LANES; lane++)
            if (fails[lane]) lane_map[lane][local_channel] = 1;
        end

        // capture records
        for (int lane = 0; lane < LANES; lane++) begin
          bit [63:0] record;
          if (lane_map[lane] == 0) continue;
          if (pointer[part][lane] >= BANK_RECORDS) begin
            dropped_records++;
            continue;
          end
          record = {group.vaddr + 24'(lane), group.label, lane_map[lane]};
          if (tentative) begin
            write_word_maybe(capture_index(part, lane, pointer[part][lane], 0), record[31:0]);
            write_word_maybe(capture_index(part, lane, pointer[part][lane], 1), record[63:32]);
          end else begin
            write_word(capture_index(part, lane, pointer[part][lane], 0), record[31:0]);
            write_word(capture_index(part, lane, pointer[part][lane], 1), record[63:32]);
          end
          pointer[part][lane]++;
          if (pointer[part][lane] == BANK_RECORDS) filled_banks++;
        end
      end

      // decision
      if (32'(test_fails) + total >= SATURATED) begin
        if (test_fails != SATURATED) saturated_tests++;
        test_fails = SATURATED;
      end else begin
        test_fails = test_fails + 16'(total);
      end
      word_a = table_word(policy_index(2 * group.label));
      word_b = table_word(policy_index(2 * group.label + 1));
      if (total == 0) begin
        decision.action = PASS;
      end else if (test_fails < word_a[15:0]) begin
        decision.action = MASK;
      end else if (word_a[24]) begin
        if (continues < word_b[15:0]) begin
          decision.action = MASK;
          continues = continues + 1;
        end else begin
          decision.action = STOP;
          stopped = 1;
        end
      end else if (word_a[25]) begin
        decision.action = BRANCH;
        decision.label = word_a[23:16];
        branched = 1;
      end else begin
        decision.action = MASK;
      end
      action_count[decision.action]++;
      return decision;
    endfunction

    // a bus transfer as the design must answer it; next_number is the number the next transferred group gets
    function fmc_reply access(bit write, bit [16:0] address, bit [2:0] size, bit [31:0] wdata,
                              int next_number = 0);
      fmc_reply reply;
      int region;
      int word;
      int index;
      reply = new;
      reply.error = 0;
      if (size != 3'd2 || address[1:0] != 2'b00) begin
        reply.error = 1;
        return reply;
      end
      region = address[16:14];
      word = address[13:2];

      // partitions
      if (region < PARTS) begin
        int part;
        int channel;
        part = region;
        if (run) begin
          reply.error = 1;
          return reply;
        end
        // a CLEAR written with RUN 0 has acted by the time its write ended, with no group after it
        settle_control(next_number);
        if (word < 12'ha00) begin
          index = part * PART_WORDS + word;
          if (write) begin
            write_word(index, wdata);
          end else begin
            reply.allowed.push_back(word_value[index]);
            for (int i = 0; i < word_other[index].size(); i++) reply.allowed.push_back(word_other[index][i]);
          end
        end else if (word < 12'hc00) begin
          channel = part * CHANNELS + word[6:2];
          if (!write) begin
            if (word[6:2] >= CHANNELS) begin
              reply.allowed.push_back(0);
            end else begin
              case (word[1:0])
                0: reply.allowed.push_back({14'd0, mask_flag[channel], sticky[channel], fail_count[channel]});
                1: reply.allowed.push_back(sticky[channel] ? {8'd0, first_vaddr[channel]} : 32'd0);
                2: reply.allowed.push_back(sticky[channel] ? {24'd0, first_label[channel]} : 32'd0);
                default: reply.allowed.push_back(0);
              endcase
            end
          end
        end else if (word < 12'he00) begin
          if (!write)
            reply.allowed.push_back({15'd0, pointer[part][word[1:0]] == BANK_RECORDS, 7'd0,
                                     9'(pointer[part][word[1:0]])});
        end else begin
          if (!write) reply.allowed.push_back(0);
        end
        return reply;
      end

      // control registers
      if (region == 4) begin
        case (address[13:0])
          14'h0: begin
            if (write) begin
              if (wdata[1] && run) begin
                reply.error = 1;
                return reply;
              end
              if (wdata[1]) begin
                clear_pending = 1;
                clear_number = next_number;
              end
              if (!run && wdata[0]) begin
                rise_pending = 1;
                rise_number = next_number;
              end
              run = wdata[0];
            end else begin
              reply.allowed.push_back({31'd0, run});
            end
          end
          14'h4: begin
            if (!write) begin
              for (int flags = 0; flags < 4; flags++) begin
                if (stopped_seen != RUN_UNKNOWN && stopped_seen != flags % 2) continue;
                if (branched_seen != RUN_UNKNOWN && branched_seen != flags / 2) continue;
                if (run) begin
                  reply.allowed.push_back({28'd0, 2'(flags), 2'b01});
                end else begin
                  if (drained != 1) reply.allowed.push_back({28'd0, 2'(flags), 2'b00});
                  if (drained != 0) reply.allowed.push_back({28'd0, 2'(flags), 2'b10});
                end
              end
            end
          end
          14'h8: begin
            if (!write) reply.allowed.push_back({continues, test_fails});
          end
          default: begin
            if (!write) reply.allowed.push_back(0);
          end
        endcase
        return reply;
      end

      // policy table
      if (region == 5) begin
        if (run) begin
          reply.error = 1;
          return reply;
        end
        index = POLICY_BASE + address[10:2];
        if (write) begin
          write_word(index, wdata);
        end else begin
          reply.allowed.push_back(word_value[index]);
          for (int i = 0; i < word_other[index].size(); i++) reply.allowed.push_back(word_other[index][i]);
        end
        return reply;
      end

      reply.error = 1;
      return reply;
    endfunction

    // whether the model knows every value that a read of this address can return
    function bit readable(bit [16:0] address);
      int index;
      index = sram_index(address);
      return index < 0 || word_known[index];
    endfunction

    // a write that a reset cut short: it may have taken effect on its own word; 0 if that cannot be modelled
    function bit access_maybe(bit [16:0] address, bit [2:0] size, bit [31:0] wdata);
      int index;
      if (size != 3'd2 || address[1:0] != 2'b00) return 1;
      if (address[16:14] == 4 && address[13:0] == 0) return 0;
      if (run) return 1;
      index = sram_index(address);
      if (index >= 0) write_word_maybe(index, wdata);
      return 1;
    endfunction

  endclass

endpackage
