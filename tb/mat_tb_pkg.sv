// Mirabilite-MAT testbench stimulus

package mat_tb_pkg;

  import mat_model_pkg::*;

  // Bytes that carry the header's serial number and are never selected
  localparam int SEQUENCE_BYTE = 52;
  localparam int POSITION_LIMIT = 52;

  typedef byte unsigned byte_queue_t[$];

  // Command encoders
  function automatic void put_word(ref byte unsigned bytes[$], input bitmap_t value, int count);
    for (int j = 0; j < count; j++) bytes.push_back(value[8 * j +: 8]);
  endfunction

  function automatic void command_lookup(ref byte unsigned bytes[$], input int stage, int lookup, int address, bitmap_t value);
    bytes = {byte'(stage), OP_WRITE, byte'(lookup), byte'(address)};
    put_word(bytes, value, 16);
    bytes.push_back(ST_NONE);
  endfunction

  function automatic void command_action(ref byte unsigned bytes[$], input int stage, int rule, word_t value);
    bytes = {byte'(stage), OP_WRITE, TABLE_ACTION, byte'(rule)};
    put_word(bytes, bitmap_t'(value), 8);
    bytes.push_back(ST_NONE);
  endfunction

  function automatic void command_mask(ref byte unsigned bytes[$], input int stage, bitmap_t value);
    bytes = {byte'(stage), OP_WRITE, TABLE_MASK, 8'h00};
    put_word(bytes, value, 16);
    bytes.push_back(ST_NONE);
  endfunction

  function automatic void command_select(ref byte unsigned bytes[$], input int stage, int lookup, int position);
    bytes = {byte'(stage), OP_WRITE, TABLE_SELECT, byte'(lookup), byte'(position), ST_NONE};
  endfunction

  function automatic void command_counter(ref byte unsigned bytes[$], input byte unsigned opcode, int bank, int rule);
    bytes = {TOP_DEST, opcode, byte'(bank), byte'(rule)};
    if (opcode == OP_READ_RETURN) put_word(bytes, 0, 8);
    bytes.push_back(ST_NONE);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Rule set of one stage
  class mat_stage_plan;
    int stage;
    int select[LOOKUPS - 1];
    int alternate[LOOKUPS - 1];
    int rules[$];
    int disabled[$];
    bitmap_t lookup_words[LOOKUPS][int];
    word_t actions[int];
    bitmap_t mask;

    function new(int stage);
      this.stage = stage;
      mask = 0;
      foreach (alternate[l]) alternate[l] = -1;
    endfunction
  endclass

  // Rule sets of the four stages and the header values that they use
  class mat_plan;
    mat_stage_plan stages[STAGES];
    byte unsigned position_values[int][$];
    byte unsigned tags[$];
    byte unsigned miss_tag;
    int drop_percent;
    int miss_tag_percent;
    bit serial_intact;
    bit preview;
    int fixed_first;

    // Values per byte position, tags that rules accept, and enabled and disabled rules per stage
    function new(int values = 0, int tag_count = 0, int rule_count = 0, int disabled_count = 0, bit alternates = 0);
      int positions[$];
      int position;
      byte unsigned value;
      bit used[256];
      drop_percent = 5;
      miss_tag_percent = 8;
      serial_intact = 1;
      preview = 0;
      fixed_first = -1;
      // A subclass builds its own rule sets
      if (values == 0) return;
      // Pick distinct byte positions for every picked lookup of every stage
      while (positions.size() < STAGES * (LOOKUPS - 1)) begin
        position = random_range(0, POSITION_LIMIT - 1);
        if (!(position inside {positions})) positions.push_back(position);
      end
      foreach (positions[i]) begin
        foreach (used[v]) used[v] = 0;
        while (position_values[positions[i]].size() < values) begin
          value = byte'($urandom_range(255));
          if (!used[value]) begin
            used[value] = 1;
            position_values[positions[i]].push_back(value);
          end
        end
      end
      // Tags, and one tag that no rule accepts
      foreach (used[v]) used[v] = 0;
      while (tags.size() < tag_count + 1) begin
        value = byte'($urandom_range(255));
        if (!used[value]) begin
          used[value] = 1;
          tags.push_back(value);
        end
      end
      miss_tag = tags.pop_back();
      for (int k = 0; k < STAGES; k++) begin
        stages[k] = new(k);
        for (int l = 0; l < LOOKUPS - 1; l++) stages[k].select[l] = positions[k * (LOOKUPS - 1) + l];
        if (alternates) begin
          stages[k].alternate[1] = positions[((k + 1) % STAGES) * (LOOKUPS - 1) + 2];
          stages[k].alternate[4] = positions[((k + 2) % STAGES) * (LOOKUPS - 1) + 5];
        end
        make_rules(stages[k], rule_count, disabled_count);
      end
    endfunction

    function void make_rules(mat_stage_plan plan, int rule_count, int disabled_count);
      int rule;
      int all[$];
      byte unsigned accepted[$];
      byte unsigned candidates[$];
      // Rule numbers spread over the whole table, lowest first
      while (all.size() < rule_count + disabled_count) begin
        rule = ($urandom_range(3) == 0) ? random_range(96, 127) : random_range(0, 127);
        if (!(rule inside {all})) all.push_back(rule);
      end
      for (int i = 0; i < rule_count; i++) plan.rules.push_back(all[i]);
      for (int i = rule_count; i < all.size(); i++) plan.disabled.push_back(all[i]);
      plan.rules.sort();
      // Lookup words: every written value starts with some stray bits of unused rules
      for (int l = 0; l < LOOKUPS; l++) begin
        candidates = lookup_values(plan, l);
        foreach (candidates[i]) plan.lookup_words[l][candidates[i]] = {$urandom, $urandom, $urandom, $urandom};
        foreach (plan.rules[i]) clear_rule_bit(plan, l, plan.rules[i]);
        foreach (plan.disabled[i]) clear_rule_bit(plan, l, plan.disabled[i]);
      end
      // Each rule accepts all values of most lookups and a subset of a few
      foreach (all[i]) begin
        rule = all[i];
        for (int l = 0; l < LOOKUPS; l++) begin
          candidates = lookup_values(plan, l);
          accepted.delete();
          if (l == LOOKUPS - 1) begin
            foreach (tags[t]) if ($urandom_range(2) != 0) accepted.push_back(tags[t]);
            if (accepted.size() == 0) accepted.push_back(tags[$urandom_range(tags.size() - 1)]);
          end else if ($urandom_range(3) != 0) begin
            accepted = candidates;
          end else begin
            foreach (candidates[c]) if ($urandom_range(1) == 1) accepted.push_back(candidates[c]);
            if (accepted.size() == 0) accepted.push_back(candidates[$urandom_range(candidates.size() - 1)]);
          end
          foreach (accepted[a]) plan.lookup_words[l][accepted[a]][rule] = 1'b1;
        end
        if (i < rule_count) plan.actions[rule] = random_action(plan.stage, rule);
      end
      plan.mask = 0;
      foreach (plan.rules[i]) plan.mask[plan.rules[i]] = 1'b1;
    endfunction

    function void clear_rule_bit(mat_stage_plan plan, int lookup, int rule);
      foreach (plan.lookup_words[lookup][v]) plan.lookup_words[lookup][v][rule] = 1'b0;
    endfunction

    // Values that lookup l of a stage can see
    function byte_queue_t lookup_values(mat_stage_plan plan, int lookup);
      byte unsigned result[$];
      if (lookup == LOOKUPS - 1) begin
        result = tags;
        result.push_back(miss_tag);
        return result;
      end
      foreach (position_values[plan.select[lookup]][i]) result.push_back(position_values[plan.select[lookup]][i]);
      if (plan.alternate[lookup] >= 0)
        foreach (position_values[plan.alternate[lookup]][i]) result.push_back(position_values[plan.alternate[lookup]][i]);
      return result;
    endfunction

    virtual function word_t random_action(int stage = 0, int rule = 0);
      word_t action;
      action = 0;
      if ($urandom_range(9) == 0) action[63:56] = miss_tag;
      else action[63:56] = tags[$urandom_range(tags.size() - 1)];
      action[55:32] = 24'($urandom);
      action[31] = ($urandom_range(99) < drop_percent * 2);
      action[30] = $urandom_range(1);
      case ($urandom_range(3))
        0: action[29:16] = 0;
        1: action[29:16] = 14'(random_range(1, 128));
        2: action[29:16] = 14'(random_range(64, 1600));
        default: action[29:16] = 14'($urandom);
      endcase
      action[15:0] = 16'($urandom);
      return action;
    endfunction

    // Whether the serial number bytes are free of selected bytes
    virtual function bit serial_free();
      return 1;
    endfunction

    // Random header that only reads written words
    virtual function vector_t header(longint serial);
      vector_t v;
      for (int i = 0; i < 17; i++) v[32 * i +: 32] = $urandom;
      foreach (position_values[p]) v[8 * p +: 8] = position_values[p][$urandom_range(position_values[p].size() - 1)];
      if (fixed_first >= 0 && !position_values.exists(0)) v[7:0] = 8'(fixed_first);
      v[8 * SEQUENCE_BYTE +: 64] = 64'(serial);
      if ($urandom_range(99) < miss_tag_percent) v[TAG_LSB +: 8] = miss_tag;
      else v[TAG_LSB +: 8] = tags[$urandom_range(tags.size() - 1)];
      v[DROP_BIT] = ($urandom_range(99) < drop_percent);
      case ($urandom_range(3))
        0: v[TRUNC_LSB +: 14] = 0;
        1: v[TRUNC_LSB +: 14] = 14'(random_range(1, 200));
        2: v[TRUNC_LSB +: 14] = 14'(random_range(64, 2000));
        default: ;
      endcase
      if ($urandom_range(3) == 0) v[LEN_LSB +: 14] = 14'(random_range(60, 1518));
      return v;
    endfunction

    // Whether header v hits in every stage, from the plan's own tables
    function bit hits_everywhere(vector_t v);
      bitmap_t accept;
      int select;
      int rule;
      for (int k = 0; k < STAGES; k++) begin
        if (v[DROP_BIT]) return 0;
        accept = stages[k].mask;
        for (int l = 0; l < LOOKUPS; l++) begin
          select = (l < LOOKUPS - 1) ? stages[k].select[l] : VEC_BYTES - 1;
          if (stages[k].lookup_words[l].exists(v[8 * select +: 8])) accept &= stages[k].lookup_words[l][v[8 * select +: 8]];
          else accept = 0;
        end
        rule = first_rule(accept);
        if (rule < 0 || !stages[k].actions.exists(rule)) return 0;
        v = apply_action(v, stages[k].actions[rule]);
      end
      return 1;
    endfunction

    // Whether some header that the plan sends hits in every stage
    function bit chains();
      vector_t v;
      for (int i = 0; i < 200; i++) begin
        v = header(0);
        v[DROP_BIT] = 0;
        if (hits_everywhere(v)) return 1;
      end
      return 0;
    endfunction

    // Commands that load a stage, mask last
    function void stage_commands(int k, ref byte_queue_t commands[$]);
      byte unsigned bytes[$];
      mat_stage_plan plan;
      plan = stages[k];
      commands.delete();
      for (int l = 0; l < LOOKUPS - 1; l++) begin
        command_select(bytes, k, l, plan.select[l]);
        commands.push_back(bytes);
      end
      for (int l = 0; l < LOOKUPS; l++) begin
        foreach (plan.lookup_words[l][v]) begin
          command_lookup(bytes, k, l, v, plan.lookup_words[l][v]);
          commands.push_back(bytes);
        end
      end
      foreach (plan.actions[r]) begin
        command_action(bytes, k, r, plan.actions[r]);
        commands.push_back(bytes);
      end
      command_mask(bytes, k, plan.mask);
      commands.push_back(bytes);
    endfunction
  endclass

  // Aim of one stage for one header: the rule to reach and an optional probe read
  typedef struct {
    int target;
    int probe;
    bit inverse;
    int skipped;
  } steer_request_t;

  // Rule set that steers each header to a chosen rule in every stage. Three lookups hold threshold
  // words on the digits rule / 32, rule / 8 % 4 and rule % 8, and every other lookup holds an
  // all-ones word, a random word P and its complement Q at the same three addresses in every stage.
  class mat_steer_plan extends mat_plan;
    int steer[3];
    int digit_values[3];
    byte unsigned neutral;
    byte unsigned probe;
    byte unsigned digit_address[3][8];
    // Keyed by 16 * stage + lookup, because Verilator mishandles fixed arrays of queues in loops
    int positions[int][$];
    int schedule[int][$];
    int next_lookup[STAGES];
    // Keyed by 4 * stage + kind (0 plain and probe requests, 1 tag probes, 2 address checks)
    steer_request_t requests[int][$];
    int sweep_size[STAGES];
    int served[STAGES];
    int abandoned[STAGES];
    int fillers[STAGES];
    int moves[STAGES];
    int extra_moves[STAGES];
    int failed;
    bit dynamic_allowed;
    bit homing;
    int dynamic_limit;
    int scan_limit;


    // The run number picks the lookups that steer and the half of the byte positions to visit
    function new(int run);
      super.new();
      drop_percent = 0;
      miss_tag_percent = 0;
      failed = 0;
      dynamic_allowed = 0;
      homing = 0;
      dynamic_limit = 3;
      scan_limit = 24;
      digit_values = '{4, 4, 8};
      for (int i = 0; i < 3; i++) steer[i] = 3 * run + i;
      choose_addresses();
      for (int k = 0; k < STAGES; k++) begin
        stages[k] = new(k);
        make_words(stages[k]);
        make_requests(k);
        served[k] = 0;
        abandoned[k] = 0;
        fillers[k] = 0;
        moves[k] = 0;
        extra_moves[k] = 0;
        next_lookup[k] = 0;
      end
      make_schedule(run);
    endfunction

    static function int digit(int rule, int i);
      case (i)
        0: return rule / 32;
        1: return (rule / 8) % 4;
        default: return rule % 8;
      endcase
    endfunction

    function int steer_index(int lookup);
      for (int i = 0; i < 3; i++)
        if (steer[i] == lookup) return i;
      return -1;
    endfunction

    // Addresses written in one lookup lie at least two bits apart, so a flipped address bit never
    // reads another written word. The neutral and probe addresses keep bit 7 clear for byte 63.
    function void choose_addresses();
      byte unsigned taken[$];
      byte unsigned value;
      bit near;
      do begin
        neutral = byte'($urandom_range(127));
        probe = byte'($urandom_range(127));
      end while (!($countones(neutral ^ probe) inside {[2:6]}));
      tags = {neutral, probe, ~probe};
      miss_tag = neutral;
      for (int i = 0; i < 3; i++) begin
        taken.delete();
        value = byte'($urandom);
        digit_address[i][1] = value;
        digit_address[i][2] = ~value;
        taken = {value, ~value};
        for (int d = 0; d < digit_values[i]; d++) begin
          if (d == 1 || d == 2) continue;
          do begin
            value = byte'($urandom);
            near = 0;
            foreach (taken[j]) if ($countones(value ^ taken[j]) < 2) near = 1;
          end while (near);
          digit_address[i][d] = value;
          taken.push_back(value);
        end
      end
    endfunction

    function void make_words(mat_stage_plan plan);
      bitmap_t word;
      bitmap_t random_word;
      for (int i = 0; i < 3; i++) begin
        for (int d = 0; d < digit_values[i]; d++) begin
          random_word = {$urandom, $urandom, $urandom, $urandom};
          for (int r = 0; r < RULES; r++) begin
            if (digit(r, i) < d) word[r] = 1'b0;
            else if (digit(r, i) == d) word[r] = 1'b1;
            else word[r] = random_word[r];
          end
          plan.lookup_words[steer[i]][digit_address[i][d]] = word;
        end
      end
      for (int l = 0; l < LOOKUPS; l++) begin
        if (steer_index(l) >= 0) continue;
        random_word = {$urandom, $urandom, $urandom, $urandom};
        plan.lookup_words[l][neutral] = '1;
        plan.lookup_words[l][probe] = random_word;
        plan.lookup_words[l][~probe] = ~random_word;
      end
      for (int r = 0; r < RULES; r++) begin
        plan.rules.push_back(r);
        plan.actions[r] = first_action(plan.stage);
      end
      plan.rules.shuffle();
      plan.mask = '1;
    endfunction

    // One rule in eight hands on the probe address as its next tag, one in four changes bytes 62 to 66
    function word_t first_action(int stage);
      word_t action;
      action = 0;
      if ($urandom_range(7) == 0) action[63:56] = $urandom_range(1) ? probe : ~probe;
      else action[63:56] = neutral;
      if ($urandom_range(3) == 0) begin
        action[55:32] = 24'($urandom);
        action[31] = ($urandom_range(3) == 0);
        action[30] = $urandom_range(1);
        case ($urandom_range(2))
          0: action[29:16] = 14'(random_range(1, 128));
          1: action[29:16] = 14'(random_range(64, 1600));
          default: action[29:16] = 14'($urandom);
        endcase
      end
      action[15:0] = 16'($urandom);
      return action;
    endfunction

    // A rewritten action keeps the next tag class and whether it changes bytes 62 to 66
    virtual function word_t random_action(int stage = 0, int rule = 0);
      word_t old;
      word_t action;
      old = stages[stage].actions[rule];
      action = first_action(stage);
      if (old[63:56] == neutral) action[63:56] = neutral;
      else action[63:56] = $urandom_range(1) ? probe : ~probe;
      if (old[55:16] == 0) action[55:16] = 0;
      else if (action[55:16] == 0) action[29:16] = 14'(random_range(1, 128));
      return action;
    endfunction

    // A tag probe needs the probe address as the tag that the stage before left
    function int kind_of(steer_request_t request);
      return (request.probe == LOOKUPS - 1) ? 1 : 0;
    endfunction

    // Every rule alone, and with each other lookup probed by P and by Q
    function void make_requests(int k);
      steer_request_t request;
      request.skipped = 0;
      for (int t = 0; t < RULES; t++) begin
        request.target = t;
        request.probe = -1;
        request.inverse = 0;
        requests[4 * k].push_back(request);
        for (int l = 0; l < LOOKUPS; l++) begin
          if (steer_index(l) >= 0) continue;
          request.probe = l;
          request.inverse = 0;
          requests[4 * k + kind_of(request)].push_back(request);
          request.inverse = 1;
          requests[4 * k + kind_of(request)].push_back(request);
        end
      end
      requests[4 * k].shuffle();
      requests[4 * k + 1].shuffle();
      requests[4 * k + 2].delete();
      sweep_size[k] = requests[4 * k].size() + requests[4 * k + 1].size();
    endfunction

    // Give each select half of the byte positions. Bytes 63 and 67 of a steering lookup go to the
    // run in which that lookup holds the neutral word.
    function void make_schedule(int run);
      int owner;
      int first;
      bit placed;
      for (int k = 0; k < STAGES; k++)
        for (int l = 0; l < LOOKUPS - 1; l++)
          for (int b = 0; b < VEC_BYTES; b++) begin
            owner = (b + l + k) % 2;
            if (b == 63 || b == 67) begin
              if (l < 3) owner = 1;
              else if (l < 6) owner = 0;
            end
            if (owner == run) schedule[16 * k + l].push_back(b);
          end
      // Start every select on its own byte below 52, which every stage sees unchanged
      do begin
        placed = 1;
        for (int k = 0; k < STAGES; k++)
          for (int l = 0; l < LOOKUPS - 1; l++) begin
            positions[16 * k + l].delete();
            schedule[16 * k + l].shuffle();
          end
        for (int k = 0; k < STAGES && placed; k++)
          for (int l = 0; l < LOOKUPS - 1 && placed; l++) begin
            first = -1;
            for (int j = 0; j < schedule[16 * k + l].size() && first < 0; j++)
              if (schedule[16 * k + l][j] < SEQUENCE_BYTE && !occupied(k, schedule[16 * k + l][j])) first = j;
            if (first < 0) placed = 0;
            else begin
              positions[16 * k + l].push_back(schedule[16 * k + l][first]);
              stages[k].select[l] = schedule[16 * k + l][first];
            end
          end
      end while (!placed);
      for (int k = 0; k < STAGES; k++)
        for (int l = 0; l < LOOKUPS - 1; l++)
          foreach (schedule[16 * k + l][j])
            if (schedule[16 * k + l][j] == positions[16 * k + l][0]) begin
              schedule[16 * k + l].delete(j);
              break;
            end
    endfunction

    // Byte 67 belongs to each stage on its own, every other byte to one select in the pipeline
    function bit occupied(int k, int b);
      for (int k2 = 0; k2 < STAGES; k2++) begin
        if (b == 67 && k2 != k) continue;
        for (int l = 0; l < LOOKUPS - 1; l++)
          foreach (positions[16 * k2 + l][i]) if (positions[16 * k2 + l][i] == b) return 1;
      end
      return 0;
    endfunction

    function bit dynamic(int k, int b);
      return k > 0 && b >= 62 && b <= 66;
    endfunction

    function bit allowed(int k, int l, int b);
      int count;
      if (steer_index(l) >= 0 && (b == 63 || b == 67)) return 0;
      // A select between bytes 63 and 67 would need a tag with bit 7 clear
      if ((b == 63 && positions[16 * k + l][$] == 67) || (b == 67 && positions[16 * k + l][$] == 63)) return 0;
      if (dynamic(k, b)) begin
        if (!dynamic_allowed) return 0;
        count = 0;
        for (int k2 = 1; k2 < STAGES; k2++)
          for (int l2 = 0; l2 < LOOKUPS - 1; l2++)
            foreach (positions[16 * k2 + l2][i]) if (dynamic(k2, positions[16 * k2 + l2][i])) count++;
        if (count >= dynamic_limit) return 0;
      end
      return !occupied(k, b);
    endfunction

    function int moves_left(int k);
      int count;
      count = 0;
      if (homing) begin
        for (int l = 0; l < LOOKUPS - 1; l++)
          if (dynamic(k, positions[16 * k + l][$])) count++;
        return count;
      end
      for (int l = 0; l < LOOKUPS - 1; l++)
        foreach (schedule[16 * k + l][j]) if (dynamic_allowed || !dynamic(k, schedule[16 * k + l][j])) count++;
      return count;
    endfunction

    function bit wanted(int k, int b);
      for (int k2 = 0; k2 < STAGES; k2++) begin
        if (b == 67 && k2 != k) continue;
        for (int l = 0; l < LOOKUPS - 1; l++)
          foreach (schedule[16 * k2 + l][j])
            if (schedule[16 * k2 + l][j] == b && (dynamic_allowed || !dynamic(k2, b))) return 1;
      end
      return 0;
    endfunction

    // Pick the next select move of stage k. When no scheduled byte is free, a select whose byte
    // another schedule waits for steps aside to a byte that nobody needs.
    function bit choose_move(int k, output int lookup, output int position);
      int l;
      // Bring selects back from bytes 62 to 66, which a table change upstream can rewrite
      if (homing) begin
        for (int l2 = 0; l2 < LOOKUPS - 1; l2++) begin
          if (positions[16 * k + l2].size() != 1 || !dynamic(k, positions[16 * k + l2][0])) continue;
          for (int b = 0; b < 62; b++) begin
            if (!allowed(k, l2, b)) continue;
            lookup = l2;
            position = b;
            extra_moves[k]++;
            return 1;
          end
        end
        return 0;
      end
      for (int i = 0; i < LOOKUPS - 1; i++) begin
        l = (next_lookup[k] + i) % (LOOKUPS - 1);
        if (positions[16 * k + l].size() != 1) continue;
        foreach (schedule[16 * k + l][j]) begin
          if (!allowed(k, l, schedule[16 * k + l][j])) continue;
          lookup = l;
          position = schedule[16 * k + l][j];
          schedule[16 * k + l].delete(j);
          next_lookup[k] = (l + 1) % (LOOKUPS - 1);
          moves[k]++;
          return 1;
        end
      end
      for (int l2 = 0; l2 < LOOKUPS - 1; l2++) begin
        if (positions[16 * k + l2].size() != 1 || !wanted(k, positions[16 * k + l2][0])) continue;
        for (int b = 0; b < 62; b++) begin
          if (!allowed(k, l2, b) || wanted(k, b)) continue;
          lookup = l2;
          position = b;
          extra_moves[k]++;
          return 1;
        end
      end
      return 0;
    endfunction

    // A moving select may use either byte until the node has confirmed the write
    function void begin_move(int k, int l, int b);
      positions[16 * k + l].push_back(b);
    endfunction

    function void end_move(int k, int l);
      steer_request_t request;
      bitmap_t word;
      int b;
      int i;
      int candidates[$];
      b = positions[16 * k + l][$];
      positions[16 * k + l].delete();
      positions[16 * k + l].push_back(b);
      stages[k].select[l] = b;
      // Check the new byte at once: each address bit must change the outcome. Targets whose
      // winner leaves bytes 62 to 66 alone are preferred, so that a later stage on one of those
      // bytes does not hold the check back.
      request.skipped = 0;
      i = steer_index(l);
      for (int side = 0; side < 2; side++) begin
        if (i < 0 && side == 1 && b == 63) continue;
        candidates.delete();
        request.probe = (i >= 0) ? -1 : l;
        request.inverse = (i >= 0) ? 0 : side;
        if (i < 0) word = stages[k].lookup_words[l][side ? ~probe : probe];
        for (int r = 0; r < RULES; r++) begin
          if (i >= 0 ? digit(r, i) != side + 1 : word[r]) continue;
          request.target = r;
          if (keeps_meta(k, request)) candidates.push_back(r);
        end
        if (candidates.size() == 0)
          for (int r = 0; r < RULES; r++) if (i >= 0 ? digit(r, i) == side + 1 : !word[r]) candidates.push_back(r);
        if (candidates.size() == 0) continue;
        request.target = candidates[$urandom_range(candidates.size() - 1)];
        requests[4 * k + 2].push_back(request);
      end
    endfunction

    // Whether the rule that a request reaches leaves bytes 62 to 66 alone, other lookups neutral
    function bit keeps_meta(int k, steer_request_t request);
      bitmap_t accept;
      int winner;
      word_t action;
      accept = stages[k].mask;
      for (int l = 0; l < LOOKUPS; l++)
        if (stages[k].lookup_words[l].exists(address_of(k, l, request)))
          accept &= stages[k].lookup_words[l][address_of(k, l, request)];
      winner = first_rule(accept);
      if (winner < 0) return 1;
      if (!stages[k].actions.exists(winner)) return 0;
      action = stages[k].actions[winner];
      return action[55:16] == 0;
    endfunction

    virtual function bit serial_free();
      for (int k = 0; k < STAGES; k++)
        for (int l = 0; l < LOOKUPS - 1; l++)
          foreach (positions[16 * k + l][i])
            if (positions[16 * k + l][i] >= SEQUENCE_BYTE && positions[16 * k + l][i] < SEQUENCE_BYTE + 8) return 0;
      return 1;
    endfunction

    function byte unsigned address_of(int k, int l, steer_request_t request);
      int i;
      i = steer_index(l);
      if (i >= 0) return digit_address[i][digit(request.target, i)];
      if (l == request.probe) return request.inverse ? ~probe : probe;
      return neutral;
    endfunction

    // Try one request at stage k on the header built so far. On success the header carries its
    // addresses and the state after the stage is updated.
    function bit steer_stage(int k, steer_request_t request, bit follow_tag, bit keep_meta,
                             ref vector_t v, ref bit assigned[VEC_BYTES], ref byte unsigned tag,
                             ref bit upstream_hit, ref bit meta_kept, ref bit dropped);
      byte unsigned address[LOOKUPS];
      bit on_tag[LOOKUPS];
      int places[$];
      int where[$];
      int p;
      bit ok;
      bitmap_t accept;
      int winner;
      word_t action;
      // A select on byte 67 reads the same byte as the tag lookup, so the two share one address
      for (int l = 0; l < LOOKUPS; l++) begin
        on_tag[l] = (l == LOOKUPS - 1);
        if (l < LOOKUPS - 1) on_tag[l] = 67 inside {positions[16 * k + l]};
      end
      for (int l = 0; l < LOOKUPS; l++) begin
        address[l] = address_of(k, l, request);
        if (on_tag[l] && request.probe >= 0 && on_tag[request.probe]) address[l] = request.inverse ? ~probe : probe;
        // Lookups on byte 67 read the tag that the stage before left
        if (follow_tag && steer_index(l) < 0) begin
          where.delete();
          if (l == LOOKUPS - 1) where.push_back(67);
          else where = positions[16 * k + l];
          if (67 inside {where}) begin
            if (k > 0 && upstream_hit) address[l] = tag;
            else if (assigned[67]) address[l] = v[8 * 67 +: 8];
          end
        end
      end
      ok = 1;
      for (int l = 0; l < LOOKUPS && ok; l++) begin
        where.delete();
        if (l == LOOKUPS - 1) where.push_back(67);
        else where = positions[16 * k + l];
        foreach (where[i]) begin
          p = where[i];
          if (p == 63 && address[l][7]) ok = 0;
          else if (p == 67 && k > 0 && upstream_hit) begin
            if (address[l] != tag) ok = 0;
          end else if (k > 0 && p >= 62 && p <= 66 && !meta_kept) ok = 0;
          else if (assigned[p]) begin
            if (v[8 * p +: 8] != address[l]) ok = 0;
          end else begin
            v[8 * p +: 8] = address[l];
            assigned[p] = 1;
            places.push_back(p);
          end
          if (!ok) break;
        end
      end
      winner = -1;
      if (ok) begin
        accept = stages[k].mask;
        for (int l = 0; l < LOOKUPS; l++) begin
          if (!stages[k].lookup_words[l].exists(address[l])) begin
            ok = 0;
            break;
          end
          accept = accept & stages[k].lookup_words[l][address[l]];
        end
      end
      if (ok) begin
        winner = first_rule(accept);
        if (winner >= 0) begin
          if (!stages[k].actions.exists(winner)) ok = 0;
          else begin
            action = stages[k].actions[winner];
            // A later stage that reads bytes 62 to 66 needs them unchanged
            if (keep_meta && action[55:16] != 0) ok = 0;
          end
        end
      end
      if (!ok) begin
        foreach (places[i]) assigned[places[i]] = 0;
        return 0;
      end
      if (winner >= 0) begin
        tag = action[63:56];
        upstream_hit = 1;
        if (action[55:16] != 0) meta_kept = 0;
        if (action[31]) dropped = 1;
      end
      return 1;
    endfunction

    // Steered header: each stage takes the first request that fits, or a filler
    virtual function vector_t header(longint serial);
      vector_t v;
      bit assigned[VEC_BYTES];
      byte unsigned tag;
      bit upstream_hit;
      bit meta_kept;
      bit dropped;
      bit keep_meta[STAGES];
      bit done;
      bit give_up;
      steer_request_t request;
      steer_request_t taken[STAGES];
      int taken_kind[STAGES];
      bit took[STAGES];
      int kinds[$];
      int key;
      int position;
      bit shadow;
      v = 0;
      foreach (assigned[i]) assigned[i] = 0;
      for (int k = 0; k < STAGES; k++) begin
        took[k] = 0;
        keep_meta[k] = 0;
        for (int j = k + 1; j < STAGES; j++)
          for (int l = 0; l < LOOKUPS - 1; l++)
            foreach (positions[16 * j + l][i]) if (dynamic(j, positions[16 * j + l][i])) keep_meta[k] = 1;
      end
      tag = 0;
      upstream_hit = 0;
      meta_kept = 1;
      dropped = 0;
      give_up = 0;
      for (int k = 0; k < STAGES && !give_up; k++) begin
        // After a drop the later stages get neutral bytes only, in case a table change in flight
        // lets the header through after all
        shadow = dropped;
        done = 0;
        // Address checks first, then tag probes when the tag allows them, then the rest
        kinds = {2};
        if (k == 0 ? ($urandom_range(requests[4 * k].size() + requests[4 * k + 1].size()) < requests[4 * k + 1].size())
                   : (upstream_hit && tag != neutral))
          kinds.push_back(1);
        else
          kinds.push_back(0);
        if (shadow) kinds.delete();
        foreach (kinds[n]) begin
          key = 4 * k + kinds[n];
          for (int i = 0; i < scan_limit && i < requests[key].size() && !done; i++) begin
            // Checks keep their order, other requests that don't fit now go to the back
            position = (kinds[n] == 2) ? i : 0;
            if (steer_stage(k, requests[key][position], 0, keep_meta[k], v, assigned, tag, upstream_hit, meta_kept, dropped)) begin
              done = 1;
              if (!preview) begin
                taken[k] = requests[key][position];
                taken_kind[k] = kinds[n];
                took[k] = 1;
                requests[key].delete(position);
              end
            end else if (!preview) begin
              // A check that no byte layout allows for long is given up, other requests wait
              requests[key][position].skipped++;
              if (kinds[n] == 2 && requests[key][position].skipped > 400) begin
                abandoned[k]++;
                requests[key].delete(position);
                i--;
              end else if (kinds[n] != 2) begin
                request = requests[key].pop_front();
                requests[key].push_back(request);
              end
            end
          end
        end
        for (int attempt = 0; attempt < 64 && !done; attempt++) begin
          request.target = filler_target(k, attempt);
          request.probe = -1;
          request.inverse = 0;
          request.skipped = 0;
          done = steer_stage(k, request, 1, keep_meta[k], v, assigned, tag, upstream_hit, meta_kept, dropped);
          if (done && !preview && !shadow) fillers[k]++;
        end
        if (!done) give_up = 1;
      end
      // A header that can't be steered is sent with drop set, so that no stage reads its bytes
      for (int k = 0; k < STAGES; k++) begin
        if (!took[k]) continue;
        if (give_up) requests[4 * k + taken_kind[k]].push_front(taken[k]);
        else served[k] += (taken_kind[k] != 2);
      end
      if (give_up) failed++;
      for (int p = 0; p < VEC_BYTES; p++)
        if (!assigned[p]) v[8 * p +: 8] = 8'($urandom);
      // Lengths as a parser writes them, where no select reads their bytes
      if (!assigned[62] && !assigned[63])
        case ($urandom_range(3))
          0: v[TRUNC_LSB +: 14] = 0;
          1: v[TRUNC_LSB +: 14] = 14'(random_range(1, 200));
          2: v[TRUNC_LSB +: 14] = 14'(random_range(64, 2000));
          default: ;
        endcase
      if (!assigned[60] && !assigned[61] && $urandom_range(3) == 0) v[LEN_LSB +: 14] = 14'(random_range(60, 1518));
      if (!assigned[63]) v[DROP_BIT] = 1'b0;
      if (give_up) v[DROP_BIT] = 1'b1;
      serial_intact = 1;
      for (int p = SEQUENCE_BYTE; p < SEQUENCE_BYTE + 8; p++) if (assigned[p]) serial_intact = 0;
      if (serial_intact) v[8 * SEQUENCE_BYTE +: 64] = 64'(serial);
      return v;
    endfunction

    // Half the fillers hand the probe address to the next stage, whose tag probes need it
    function int filler_target(int k, int attempt);
      int rule;
      rule = $urandom_range(RULES - 1);
      if (k == STAGES - 1 || attempt % 2 == 1) return rule;
      for (int i = 0; i < 32; i++) begin
        rule = $urandom_range(RULES - 1);
        if (stages[k].actions[rule][63:56] != neutral) return rule;
      end
      return rule;
    endfunction

    function int left(int k);
      return requests[4 * k].size() + requests[4 * k + 1].size();
    endfunction
  endclass

endpackage
