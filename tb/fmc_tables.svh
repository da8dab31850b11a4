  // mask and policy tables

  function bit [31:0] policy_word_a(int threshold, int branch_label, bit stop, bit branch);
    return {6'(rng.next()), branch, stop, 8'(branch_label), 16'(threshold)};
  endfunction

  task automatic write_policy(int label, int threshold, int branch_label, bit stop, bit branch, int continue_count);
    bus_write(POLICY + 17'(8 * label), policy_word_a(threshold, branch_label, stop, branch));
    bus_write(POLICY + 17'(8 * label + 4), {16'(rng.next()), 16'(continue_count)});
  endtask

  // modes of sixteen channels drawn with weights in percent for modes 0, 1 and 2 (mode 3 takes the rest)
  function bit [31:0] random_modes(int compare, int masked, int after_fail);
    bit [31:0] word;
    for (int channel = 0; channel < 16; channel++) begin
      int draw;
      draw = rng.below(100);
      if (draw < compare) word[2 * channel +: 2] = 0;
      else if (draw < compare + masked) word[2 * channel +: 2] = 1;
      else if (draw < compare + masked + after_fail) word[2 * channel +: 2] = 2;
      else word[2 * channel +: 2] = 3;
    end
    return word;
  endfunction

  function bit [31:0] same_modes(bit [1:0] mode);
    return {16{mode}};
  endfunction

  // one label's modes in every partition
  task automatic write_label_modes(int label, bit [1:0] mode);
    for (int part = 0; part < PARTS; part++) begin
      bus_write(part_address(part, 2 * label), same_modes(mode));
      bus_write(part_address(part, 2 * label + 1), same_modes(mode));
    end
  endtask

  // one channel's mode, keeping the rest of its word
  task automatic write_mode(int channel, int label, bit [1:0] mode);
    int part;
    int word;
    bit [31:0] value;
    part = channel / CHANNELS;
    word = 2 * label + (channel % CHANNELS) / 16;
    value = model.word_value[part * PART_WORDS + word];
    value[2 * (channel % 16) +: 2] = mode;
    bus_write(part_address(part, word), value);
  endtask

  // random modes and policies for a run of labels
  task automatic load_random_tables(int first_label, int count);
    for (int label = first_label; label < first_label + count; label++) begin
      int threshold;
      for (int part = 0; part < PARTS; part++) begin
        bus_write(part_address(part, 2 * label), random_modes(55, 20, 15));
        bus_write(part_address(part, 2 * label + 1), random_modes(55, 20, 15));
      end
      case (rng.below(6))
        0: threshold = 0;
        1: threshold = 65535;
        2: threshold = rng.between(1, 64);
        default: threshold = rng.between(64, 4000);
      endcase
      write_policy(label, threshold, rng.below(256), rng.chance(45), rng.chance(50), rng.between(0, 40));
    end
  endtask
