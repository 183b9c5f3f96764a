// Mirabilite-MAT reference model

package mat_model_pkg;

  // Sizes
  localparam int LOOKUPS = 10;
  localparam int STAGES = 4;
  localparam int RULES = 128;
  localparam int BANKS = 8;
  localparam int LATENCY = 26;
  localparam int RING_NODES = 5;

  // Vector fields
  localparam int TAG_LSB = 536;
  localparam int MASK_LSB = 512;
  localparam int DROP_BIT = 511;
  localparam int TRUNC_LSB = 496;
  localparam int LEN_LSB = 480;
  localparam int VEC_BYTES = 68;

  // Ring bytes
  localparam byte unsigned TOP_DEST = 8'h04;
  localparam byte unsigned OP_WRITE = 8'h01;
  localparam byte unsigned OP_READ_REQUEST = 8'h02;
  localparam byte unsigned OP_READ_RETURN = 8'h03;
  localparam byte unsigned OP_CLEAR = 8'h04;
  localparam byte unsigned OP_POLL = 8'h05;
  localparam byte unsigned TABLE_ACTION = 8'h40;
  localparam byte unsigned TABLE_MASK = 8'h80;
  localparam byte unsigned TABLE_SELECT = 8'h81;
  localparam byte unsigned ST_NONE = 8'h00;
  localparam byte unsigned ST_ACCEPTED = 8'h01;
  localparam byte unsigned ST_BUSY = 8'h02;
  localparam byte unsigned ST_ERROR = 8'h03;
  localparam byte unsigned ST_ABORTED = 8'h04;

  typedef bit [543:0] vector_t;
  typedef bit [127:0] bitmap_t;
  typedef bit [63:0] word_t;

  typedef enum int {SEEN_OLD, SEEN_NEW, SEEN_EITHER} seen_t;
  typedef enum int {EV_DEFINITE, EV_SLOT_KEY, EV_SLOT_MATCH, EV_MASK, EV_SELECT} event_kind_t;
  typedef enum int {TRI_NO, TRI_MAYBE, TRI_YES} tri_t;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Status names
  function automatic string status_name(byte unsigned s);
    case (s)
      ST_NONE: return "none";
      ST_ACCEPTED: return "accepted";
      ST_BUSY: return "busy";
      ST_ERROR: return "error";
      ST_ABORTED: return "aborted";
      default: return $sformatf("0x%02x", s);
    endcase
  endfunction

  function automatic string status_set_name(bit [7:0] set);
    string text;
    text = "{";
    for (int s = 0; s < 8; s++) begin
      if (set[s]) begin
        if (text != "{") text = {text, ","};
        text = {text, status_name(byte'(s))};
      end
    end
    return {text, "}"};
  endfunction

  // Action on a header
  function automatic vector_t apply_action(vector_t v, word_t action);
    vector_t result;
    bit [13:0] trunc_old;
    bit [13:0] trunc_new;
    result = v;
    result[TAG_LSB +: 8] = action[63:56];
    if (action[30])
      result[MASK_LSB +: 24] = action[55:32];
    else
      result[MASK_LSB +: 24] = v[MASK_LSB +: 24] | action[55:32];
    result[DROP_BIT] = v[DROP_BIT] | action[31];
    trunc_old = v[TRUNC_LSB +: 14];
    trunc_new = action[29:16];
    if (trunc_new != 0 && (trunc_old == 0 || trunc_old > trunc_new))
      result[TRUNC_LSB +: 14] = trunc_new;
    return result;
  endfunction

  function automatic int first_rule(bitmap_t hits);
    for (int r = 0; r < RULES; r++)
      if (hits[r]) return r;
    return -1;
  endfunction

  // Clock arithmetic
  class mat_timebase;
    longint core_t0;
    longint core_period;
    longint ring_t0;
    longint ring_period;

    function new(longint core_t0, longint core_period, longint ring_t0, longint ring_period);
      this.core_t0 = core_t0;
      this.core_period = core_period;
      this.ring_t0 = ring_t0;
      this.ring_period = ring_period;
    endfunction

    function longint core_time(longint c);
      return core_t0 + c * core_period;
    endfunction

    function longint ring_time(longint j);
      return ring_t0 + j * ring_period;
    endfunction

    // Index of the last core rising edge at or before t
    function longint core_cycle(longint t);
      if (t < core_t0) return -1;
      return (t - core_t0) / core_period;
    endfunction

    function longint ring_cycle(longint t);
      if (t < ring_t0) return -1;
      return (t - ring_t0) / ring_period;
    endfunction
  endclass

  // Handshake margins, in clock periods
  class mat_margins;
    // Ring edges from a command's status byte to the request seen by the core side
    int request_ring = 2;
    // Core edges from the synchronized request to the executor's first possible slot
    int copy_core_min = 1;
    int copy_core_max = 6;
    // From execution until the ring side is free again
    int free_ring = 10;
    int free_core = 12;
    // Core reset: ring cycles until the ring side surely sees the core-side flag change
    int flag_ring = 3;
    // Release: edges after the last edge before release until the first header or byte is taken
    int core_exit = 5;
    int ring_exit = 4;
    // Assertion: the edge, counted from the last edge before assertion, at which every flop is reset
    int core_assert = 3;
    int ring_assert = 3;
  endclass

  // Input history of the core side, one entry per ingress capture edge
  class mat_input_history;
    bit valid[$];
    longint bubbles[$];

    function void record(longint m, bit v);
      while (valid.size() < m) begin
        bubbles.push_back(valid.size());
        valid.push_back(1'b0);
      end
      if (valid.size() == m) begin
        valid.push_back(v);
        if (!v) bubbles.push_back(m);
      end
    endfunction

    function longint known_until();
      return valid.size();
    endfunction

    // First bubble at or after n, or NEVER when none is recorded yet
    function longint first_bubble(longint n);
      int low;
      int high;
      int mid;
      if (n < 0) n = 0;
      low = 0;
      high = bubbles.size();
      while (low < high) begin
        mid = (low + high) / 2;
        if (bubbles[mid] < n) low = mid + 1;
        else high = mid;
      end
      if (low >= bubbles.size()) return NEVER;
      return bubbles[low];
    endfunction
  endclass

  // One table change of a stage
  class mat_table_event;
    int key;
    bitmap_t value;
    bit known;
    event_kind_t kind;
    longint boundary;
    longint c_min;
    longint c_max;
    int offset;
    bit cancelled;
    longint cancel_min;
    longint cancel_max;
    longint done_m;
    bit reset_clear;

    function new(int key, bitmap_t value, bit known);
      this.key = key;
      this.value = value;
      this.known = known;
      kind = EV_DEFINITE;
      boundary = 0;
      cancelled = 0;
      cancel_min = NEVER;
      cancel_max = NEVER;
      done_m = NEVER;
      reset_clear = 0;
    endfunction

    // Ingress edge of the bubble in which the write executes, bounded (slot kinds)
    function void slot_bounds(mat_input_history history, output longint first_lo, output longint first_hi);
      first_lo = history.first_bubble(c_min - offset);
      first_hi = history.first_bubble(c_max - offset);
    endfunction

    // Whether header m sees this change
    function seen_t seen(longint m, mat_input_history history);
      longint first_lo;
      longint first_hi;
      longint use_cycle;
      if (m >= done_m && !cancelled) return SEEN_NEW;
      case (kind)
        EV_DEFINITE: begin
          return (m >= boundary) ? SEEN_NEW : SEEN_OLD;
        end
        EV_SLOT_KEY, EV_SLOT_MATCH: begin
          slot_bounds(history, first_lo, first_hi);
          if (first_lo == NEVER || first_lo >= m) return SEEN_OLD;
          if (cancelled && first_lo + offset > cancel_max) return SEEN_OLD;
          if (first_hi != NEVER && first_hi < m && (!cancelled || first_hi + offset < cancel_min))
            return SEEN_NEW;
          return SEEN_EITHER;
        end
        default: begin
          use_cycle = m + offset;
          if (cancelled && cancel_max < c_min) return SEEN_OLD;
          if (c_min + 1 > use_cycle) return SEEN_OLD;
          if (c_max + 1 <= use_cycle && (!cancelled || cancel_min > c_max)) return SEEN_NEW;
          return SEEN_EITHER;
        end
      endcase
    endfunction

    // Core edge at which the change has surely taken effect, NEVER if not yet known
    function longint done_cycle(mat_input_history history);
      longint first_lo;
      longint first_hi;
      case (kind)
        EV_DEFINITE: return boundary;
        EV_SLOT_KEY, EV_SLOT_MATCH: begin
          slot_bounds(history, first_lo, first_hi);
          if (first_hi == NEVER) return NEVER;
          return first_hi + offset + 1;
        end
        default: return c_max + 1;
      endcase
    endfunction

    // True while the change has surely not been executed by core edge c
    function bit surely_waiting(longint c, mat_input_history history);
      longint first_lo;
      longint first_hi;
      if (kind != EV_SLOT_KEY && kind != EV_SLOT_MATCH) return 0;
      slot_bounds(history, first_lo, first_hi);
      return first_lo == NEVER || first_lo + offset > c;
    endfunction

    // Whether the change took effect at all after a cancel: TRI_NO, TRI_MAYBE or TRI_YES
    function tri_t executed(mat_input_history history);
      longint first_lo;
      longint first_hi;
      if (!cancelled) return TRI_YES;
      case (kind)
        EV_SLOT_KEY, EV_SLOT_MATCH: begin
          slot_bounds(history, first_lo, first_hi);
          if (first_lo == NEVER && history.known_until() + offset <= cancel_max) return TRI_MAYBE;
          if (first_lo == NEVER || first_lo + offset > cancel_max) return TRI_NO;
          if (first_hi != NEVER && first_hi + offset < cancel_min) return TRI_YES;
          return TRI_MAYBE;
        end
        EV_DEFINITE: return TRI_YES;
        default: begin
          if (cancel_max < c_min) return TRI_NO;
          if (cancel_min > c_max) return TRI_YES;
          return TRI_MAYBE;
        end
      endcase
    endfunction
  endclass

  // Outcome of one header at one stage
  typedef struct {
    vector_t vec;
    bit hit;
    int rule;
    bit [13:0] len;
  } stage_result_t;

  // Tables of one stage
  class mat_stage_model;
    int stage;
    bitmap_t lookup_base[LOOKUPS][256];
    bit lookup_known[LOOKUPS][256];
    word_t action_base[RULES];
    bit action_known[RULES];
    bitmap_t mask_base;
    bit mask_known;
    int select_base[LOOKUPS - 1];
    bit select_known;
    mat_table_event events[$];
    int coverage[string];
    bit counting;

    function new(int stage);
      this.stage = stage;
      mask_known = 0;
      select_known = 0;
      foreach (lookup_known[l, a]) lookup_known[l][a] = 0;
      foreach (action_known[r]) action_known[r] = 0;
      foreach (select_base[l]) select_base[l] = 0;
      mask_base = 0;
    endfunction

    static function int key_of(int table_id, int index);
      return table_id * 256 + index;
    endfunction

    // Base value of a table word
    function void base_word(int key, output bitmap_t value, output bit known);
      int table_id;
      int index;
      table_id = key / 256;
      index = key % 256;
      value = 0;
      known = 0;
      if (table_id < LOOKUPS) begin
        value = lookup_base[table_id][index];
        known = lookup_known[table_id][index];
      end else if (table_id == TABLE_ACTION) begin
        value = bitmap_t'(action_base[index]);
        known = action_known[index];
      end else if (table_id == TABLE_MASK) begin
        value = mask_base;
        known = mask_known;
      end else if (table_id == TABLE_SELECT) begin
        value = bitmap_t'(select_base[index]);
        known = select_known;
      end
    endfunction

    function void set_base(int key, bitmap_t value, bit known);
      int table_id;
      int index;
      table_id = key / 256;
      index = key % 256;
      if (table_id < LOOKUPS) begin
        lookup_base[table_id][index] = value;
        lookup_known[table_id][index] = known;
      end else if (table_id == TABLE_ACTION) begin
        action_base[index] = value[63:0];
        action_known[index] = known;
      end else if (table_id == TABLE_MASK) begin
        mask_base = value;
        mask_known = known;
      end else if (table_id == TABLE_SELECT) begin
        select_base[index] = int'(value[6:0]);
        select_known = known;
      end
    endfunction

    // Word seen by a header under one choice of the undecided changes
    int touched[$];

    function void view_word(int key, seen_t seen_list[$], int either_index[$], longint choice,
                            output bitmap_t value, output bit known);
      touched.push_back(key);
      base_word(key, value, known);
      foreach (events[i]) begin
        if (events[i].key == key) begin
          if (seen_list[i] == SEEN_NEW || (seen_list[i] == SEEN_EITHER && either_index[i] >= 0 && choice[either_index[i]])) begin
            value = events[i].value;
            known = events[i].known;
          end
        end
      end
    endfunction

    // One outcome of header m with vector v under one choice
    function void count(string name);
      if (counting) coverage[name] = coverage.exists(name) ? coverage[name] + 1 : 1;
    endfunction

    function bit evaluate_choice(longint m, vector_t v, seen_t seen_list[$], int either_index[$], longint choice,
                                 output stage_result_t result, output string problem);
      bitmap_t word;
      bit known;
      bitmap_t accept;
      bitmap_t enabled;
      bit [13:0] trunc_old;
      bit unknown_lookup;
      int select;
      int address;
      int rule;
      problem = "";
      result.vec = v;
      result.hit = 0;
      result.rule = 0;
      result.len = v[LEN_LSB +: 14];
      if (v[DROP_BIT]) begin
        count("drop_in");
        return 1;
      end
      view_word(key_of(TABLE_MASK, 0), seen_list, either_index, choice, enabled, known);
      accept = '1;
      if (!known) begin
        problem = $sformatf("stage %0d rule-enable mask unknown", stage);
        return 0;
      end
      unknown_lookup = 0;
      for (int l = 0; l < LOOKUPS; l++) begin
        if (l < LOOKUPS - 1) begin
          view_word(key_of(TABLE_SELECT, l), seen_list, either_index, choice, word, known);
          if (!known) begin
            problem = $sformatf("stage %0d byte select %0d unknown", stage, l);
            return 0;
          end
          select = int'(word[6:0]);
        end else begin
          select = 67;
        end
        address = int'(v[8 * select +: 8]);
        view_word(key_of(l, address), seen_list, either_index, choice, word, known);
        if (known) accept = accept & word;
        else if (!unknown_lookup) begin
          unknown_lookup = 1;
          problem = $sformatf("stage %0d reads unwritten word %0d of lookup %0d (byte %0d)", stage, address, l, select);
        end
      end
      if (unknown_lookup && (accept & enabled) != 0) return 0;
      problem = "";
      if ((accept & ~enabled) != 0) count("masked");
      accept = accept & enabled;
      rule = first_rule(accept);
      if (rule < 0) begin
        count("miss");
        return 1;
      end
      count("hit");
      if ((accept & (accept - 1)) != 0) count("first_of_several");
      view_word(key_of(TABLE_ACTION, rule), seen_list, either_index, choice, word, known);
      if (!known) begin
        problem = $sformatf("stage %0d hits rule %0d with an unwritten action", stage, rule);
        return 0;
      end
      result.vec = apply_action(v, word[63:0]);
      result.hit = 1;
      result.rule = rule;
      trunc_old = v[TRUNC_LSB +: 14];
      if (word[29:16] == 0) count("trunc_none");
      else if (trunc_old == 0) count("trunc_from_zero");
      else if (trunc_old > word[29:16]) count("trunc_shorter");
      else count("trunc_kept");
      count(word[30] ? "mask_replace" : "mask_or");
      if (word[31]) count("drop_set");
      return 1;
    endfunction

    // Every possible outcome of header m entering this stage with vector v
    function bit evaluate(longint m, vector_t v, mat_input_history history, ref stage_result_t results[$],
                          output string problem);
      seen_t seen_list[$];
      bit relevant[$];
      int either_index[$];
      int either_count;
      bit added;
      stage_result_t result;
      stage_result_t found[$];
      bit duplicate;
      problem = "";
      foreach (events[i]) begin
        seen_list.push_back(events[i].seen(m, history));
        relevant.push_back(1'b0);
        either_index.push_back(-1);
      end
      // Widen the choice to every undecided change that the header reads
      forever begin
        either_count = 0;
        foreach (events[i]) begin
          if (seen_list[i] == SEEN_EITHER && relevant[i]) either_index[i] = either_count++;
          else either_index[i] = -1;
        end
        if (either_count > 8) begin
          problem = $sformatf("stage %0d has %0d undecided table changes", stage, either_count);
          return 0;
        end
        found.delete();
        added = 0;
        for (longint choice = 0; choice < (64'd1 << either_count); choice++) begin
          touched.delete();
          if (!evaluate_choice(m, v, seen_list, either_index, choice, result, problem)) return 0;
          foreach (touched[t])
            foreach (events[i])
              if (events[i].key == touched[t] && seen_list[i] == SEEN_EITHER && !relevant[i]) begin
                relevant[i] = 1;
                added = 1;
              end
          duplicate = 0;
          foreach (found[i])
            if (found[i].vec == result.vec && found[i].hit == result.hit && found[i].rule == result.rule)
              duplicate = 1;
          if (!duplicate) found.push_back(result);
        end
        if (!added) break;
      end
      foreach (found[i]) results.push_back(found[i]);
      return 1;
    endfunction

    // Fold changes that every header from m on sees
    function void fold(longint m, mat_input_history history);
      int i;
      i = 0;
      while (i < events.size()) begin
        if (events[i].cancelled && events[i].executed(history) == TRI_NO) begin
          events.delete(i);
          continue;
        end
        if (events[i].seen(m, history) == SEEN_NEW) begin
          // Older changes of the same word are hidden from now on
          for (int j = i - 1; j >= 0; j--) begin
            if (events[j].key == events[i].key) begin
              events.delete(j);
              i--;
            end
          end
          set_base(events[i].key, events[i].value, events[i].known);
          events.delete(i);
          continue;
        end
        i++;
      end
    endfunction
  endclass

  // One hit on a counter
  typedef struct {
    longint cycle;
    longint amount;
    bit definite;
  } counter_hit_t;

  // A zeroing of a counter word: a clear (executed in the first cycle without a hit of its stage
  // from a core edge in c_min..c_max on, and by ring_hi at the latest) or a core reset (c_min..c_max)
  typedef struct {
    longint c_min;
    longint c_max;
    longint ring_hi;
    bit slot;
    bit maybe;
  } counter_zero_t;

  // Packet and byte counters of the top
  class mat_counter_model;
    counter_hit_t hits[BANKS][RULES][$];
    counter_zero_t zeros[BANKS][RULES][$];
    // Match port state of each stage by core edge: 0 no hit, 1 hit, 2 either
    byte port_state[STAGES][longint];
    longint port_known[STAGES];

    function new();
      for (int k = 0; k < STAGES; k++) port_known[k] = -1;
    endfunction

    function void add_hit(int bank, int rule, longint cycle, longint amount, bit definite);
      counter_hit_t h;
      h.cycle = cycle;
      h.amount = amount;
      h.definite = definite;
      hits[bank][rule].push_back(h);
    endfunction

    function void set_port(int k, longint cycle, byte state);
      port_state[k][cycle] = state;
      if (cycle > port_known[k]) port_known[k] = cycle;
    endfunction

    // First cycle from c on in which the stage may have had no hit
    function longint first_possible(int k, longint c);
      for (longint q = c; q <= port_known[k]; q++)
        if (!port_state[k].exists(q) || port_state[k][q] != 1) return q;
      return (c > port_known[k]) ? c : port_known[k] + 1;
    endfunction

    // First cycle from c on in which the stage surely had no hit, at most limit
    function longint first_definite(int k, longint c, longint limit);
      for (longint q = c; q <= port_known[k] && q <= limit; q++)
        if (port_state[k].exists(q) && port_state[k][q] == 0) return q;
      return limit;
    endfunction

    function void add_zero(int bank, int rule, longint c_min, longint c_max, longint ring_hi, bit slot, bit maybe);
      counter_zero_t z;
      z.c_min = c_min;
      z.c_max = c_max;
      z.ring_hi = ring_hi;
      z.slot = slot;
      z.maybe = maybe;
      zeros[bank][rule].push_back(z);
      while (zeros[bank][rule].size() > 4) void'(zeros[bank][rule].pop_front());
    endfunction

    // A read from keep_from on counts the hits from the last zeroing before it, so older hits go
    function void reset_all(longint cycle_lo, longint cycle_hi, longint keep_from);
      longint prune_before;
      for (int b = 0; b < BANKS; b++)
        for (int r = 0; r < RULES; r++) begin
          prune_before = -1;
          foreach (zeros[b][r][i]) if (zeros[b][r][i].c_max < keep_from && !zeros[b][r][i].maybe) prune_before = zeros[b][r][i].c_min;
          close_zero(b, r, cycle_hi);
          add_zero(b, r, cycle_lo, cycle_hi, cycle_hi, 0, 0);
          if (prune_before >= 0)
            while (hits[b][r].size() > 0 && hits[b][r][0].cycle < prune_before - 64) void'(hits[b][r].pop_front());
        end
    endfunction

    // Bound the end of the latest clear once its completion is known
    function void close_zero(int bank, int rule, longint ring_hi);
      int last;
      last = zeros[bank][rule].size() - 1;
      if (last >= 0 && zeros[bank][rule][last].ring_hi > ring_hi) zeros[bank][rule][last].ring_hi = ring_hi;
    endfunction

    function void zero_window(int k, counter_zero_t z, output longint z_lo, output longint z_hi);
      if (!z.slot) begin
        z_lo = z.c_min;
        z_hi = z.c_max;
        return;
      end
      z_lo = first_possible(k, z.c_min);
      z_hi = first_definite(k, z.c_max, z.ring_hi);
    endfunction

    // Range of the value read by an operation of the same kind as a clear
    function bit bounds(int bank, int rule, longint c_min, longint c_max, longint ring_hi,
                        output longint lo, output longint hi, output longint x_lo, output longint x_hi);
      int z;
      int k;
      longint z_lo;
      longint z_hi;
      longint w_lo;
      longint w_hi;
      bit overlap;
      k = bank / 2;
      lo = 0;
      hi = 0;
      z = -1;
      overlap = 0;
      x_lo = first_possible(k, c_min);
      x_hi = first_definite(k, c_max, ring_hi);
      foreach (zeros[bank][rule][i]) begin
        zero_window(k, zeros[bank][rule][i], w_lo, w_hi);
        if (w_hi < x_lo) begin
          if (!zeros[bank][rule][i].maybe) begin
            z = i;
            z_lo = w_lo;
            z_hi = w_hi;
          end
        end else if (w_lo <= x_hi) overlap = 1;
      end
      if (z < 0) return 0;
      for (int i = z + 1; i < zeros[bank][rule].size(); i++) overlap = 1;
      foreach (hits[bank][rule][i]) begin
        if (hits[bank][rule][i].cycle > z_hi && hits[bank][rule][i].cycle < x_lo
            && hits[bank][rule][i].definite && !overlap)
          lo += hits[bank][rule][i].amount;
        if (hits[bank][rule][i].cycle >= z_lo && hits[bank][rule][i].cycle <= x_hi)
          hi += hits[bank][rule][i].amount;
      end
      return 1;
    endfunction
  endclass

  // A ring command as seen by the model
  class mat_ring_command;
    int id;
    byte unsigned bytes[$];
    int dest;
    int node;
    longint first_ring;
    longint status_ring;
    byte unsigned status;
    bit [7:0] allowed;
    bit lost;
    bit returned;
    word_t read_data;

    function new(int id);
      this.id = id;
      lost = 0;
      returned = 0;
      status = ST_NONE;
      allowed = 0;
      node = -1;
      first_ring = -1;
      status_ring = -1;
    endfunction

    function byte unsigned opcode();
      return (bytes.size() > 1) ? bytes[1] : 8'h00;
    endfunction

    function byte unsigned table_id();
      return (bytes.size() > 2) ? bytes[2] : 8'h00;
    endfunction

    function byte unsigned index();
      return (bytes.size() > 3) ? bytes[3] : 8'h00;
    endfunction

    function bitmap_t data_word();
      bitmap_t value;
      value = 0;
      for (int j = 0; j < 16; j++)
        if (4 + j < bytes.size() - 1) value[8 * j +: 8] = bytes[4 + j];
      return value;
    endfunction

    function string describe();
      string text;
      text = $sformatf("command %0d dest %0d", id, dest);
      if (bytes.size() > 3)
        text = {text, $sformatf(" op 0x%02x table 0x%02x index %0d len %0d", bytes[1], bytes[2], bytes[3], bytes.size())};
      else
        text = {text, $sformatf(" len %0d", bytes.size())};
      return text;
    endfunction
  endclass

  // Length check and decode, the same for every node
  function automatic bit command_legal(int node, byte unsigned bytes[$]);
    int length;
    byte unsigned opcode;
    byte unsigned table_id;
    byte unsigned index;
    int expected;
    length = bytes.size();
    if (length < 5) return 0;
    opcode = bytes[1];
    table_id = bytes[2];
    index = bytes[3];
    expected = 0;
    if (opcode == OP_POLL) return length == 5 && table_id == 0 && index == 0;
    if (node < STAGES) begin
      if (opcode != OP_WRITE) return 0;
      if (table_id < LOOKUPS) expected = 21;
      else if (table_id == TABLE_ACTION) begin
        if (index >= RULES) return 0;
        expected = 13;
      end else if (table_id == TABLE_MASK) begin
        if (index != 0) return 0;
        expected = 21;
      end else if (table_id == TABLE_SELECT) begin
        if (index >= LOOKUPS - 1) return 0;
        expected = 6;
      end else return 0;
      if (length != expected) return 0;
      if (table_id == TABLE_SELECT && bytes[4] >= VEC_BYTES) return 0;
    end else begin
      if (table_id >= BANKS || index >= RULES) return 0;
      if (opcode == OP_READ_REQUEST || opcode == OP_CLEAR) expected = 5;
      else if (opcode == OP_READ_RETURN) expected = 13;
      else return 0;
      if (length != expected) return 0;
    end
    return 1;
  endfunction

  // Ring-side state of one node
  class mat_node_model;
    int node;
    bit pending;
    mat_ring_command pending_command;
    mat_table_event pending_event;
    longint pending_ts;
    longint pending_c_min;
    longint pending_c_max;
    bit pending_read;
    tri_t aborted;
    // Held read result of the top node
    tri_t held;
    int held_bank;
    int held_rule;
    bit held_value_known;
    word_t held_value;
    longint held_c_min;
    longint held_c_max;
    longint held_ring_hi;
    // A command cancelled by a core reset keeps the ring side pending until it sees the flag
    longint busy_until;

    function new(int node);
      this.node = node;
      busy_until = -1;
      pending = 0;
      aborted = TRI_NO;
      held = TRI_NO;
      held_value_known = 0;
    endfunction
  endclass

  // Expected output of one header
  class mat_header_record;
    longint m;
    bit valid;
    vector_t vec;
    bit maybe_lost;

    function new(longint m, bit valid, vector_t vec);
      this.m = m;
      this.valid = valid;
      this.vec = vec;
      maybe_lost = 0;
    endfunction
  endclass

  // Read result check waiting for every hit it may include
  typedef struct {
    int bank;
    int rule;
    longint c_min;
    longint c_max;
    longint ring_hi;
    word_t value;
    int command_id;
  } read_check_t;

  // One path of a header through the four stages
  typedef struct {
    vector_t vec;
    bit hit[STAGES];
    int rule[STAGES];
    bit [13:0] len[STAGES];
  } path_t;

  // Whole pipeline
  class mat_model;
    mat_timebase time_base;
    mat_margins margin;
    mat_input_history history;
    mat_stage_model stages[STAGES];
    mat_counter_model counters;
    mat_node_model nodes[RING_NODES];
    mat_header_record headers[longint];
    read_check_t read_checks[$];
    int errors;
    int checked_headers;
    int checked_statuses;
    int checked_reads;
    longint evaluated_until;
    // Core reset state
    bit core_in_reset;
    longint core_reset_assert_cycle;
    longint core_accept_from;
    longint core_reset_assert_ps;
    longint core_reset_release_ps;
    // Ring reset state
    bit ring_in_reset;
    longint ring_reset_assert_ps;
    longint ring_reset_release_ps;
    longint ring_take_from;
    longint ring_assert_cycle;
    longint ring_cancel_min;
    longint ring_cancel_max;
    // Top node's held result as it stood before each recent reset, seen by a read return whose
    // status byte passed the node before that reset reached the ring side
    mat_node_model held_before[$];
    longint held_kept_until[$];
    // Ring byte stream, indexed by the ring cycle in which a byte is driven
    bit ring_valid_in[longint];
    bit ring_first_in[longint];
    bit ring_last_in[longint];
    byte unsigned ring_data_in[longint];
    mat_ring_command ring_owner[longint];
    int ring_position[longint];
    mat_ring_command open_command;
    int next_command_id;
    // Messages
    int verbose;
    bit quiet_predict;

    function new(mat_timebase time_base);
      this.time_base = time_base;
      margin = new();
      history = new();
      for (int k = 0; k < STAGES; k++) stages[k] = new(k);
      counters = new();
      for (int n = 0; n < RING_NODES; n++) nodes[n] = new(n);
      errors = 0;
      checked_headers = 0;
      checked_statuses = 0;
      checked_reads = 0;
      evaluated_until = -1;
      core_in_reset = 0;
      core_accept_from = NEVER;
      core_reset_assert_cycle = -1;
      core_reset_assert_ps = -1;
      core_reset_release_ps = -1;
      ring_in_reset = 0;
      ring_take_from = NEVER;
      ring_assert_cycle = -1;
      ring_cancel_min = -1;
      ring_cancel_max = -1;
      ring_reset_assert_ps = -1;
      ring_reset_release_ps = -1;
      open_command = null;
      next_command_id = 0;
      verbose = 0;
      quiet_predict = 0;
    endfunction

    function void fail(string text);
      if (quiet_predict) return;
      errors++;
      $display("BENCH FAIL model: %s", text);
    endfunction

    // Core reset asserted at time t (ps)
    function void core_reset_assert(longint t);
      longint c;
      c = time_base.core_cycle(t);
      core_in_reset = 1;
      core_reset_assert_cycle = c;
      core_reset_assert_ps = t;
      core_accept_from = NEVER;
      save_held(t, flag_set_ps() + margin.flag_ring * time_base.ring_period);
      // Every valid flop is reset at the same edge: only headers already in the egress register leave
      foreach (headers[m])
        if (m + LATENCY - 1 >= c + margin.core_assert && headers[m].valid) begin
          headers[m].valid = 0;
          headers[m].maybe_lost = 1;
        end
      for (int n = 0; n < RING_NODES; n++) cancel_pending_core(n, t);
    endfunction

    // Core reset released at time t (ps)
    function void core_reset_release(longint t);
      longint c;
      mat_table_event ev;
      c = time_base.core_cycle(t);
      core_in_reset = 0;
      core_reset_release_ps = t;
      core_accept_from = c + 1 + margin.core_exit;
      // Tables that the reset clears, seen from the first accepted header on
      for (int k = 0; k < STAGES; k++) begin
        ev = new(mat_stage_model::key_of(TABLE_MASK, 0), 0, 1);
        ev.boundary = core_accept_from;
        ev.reset_clear = 1;
        stages[k].events.push_back(ev);
        for (int l = 0; l < LOOKUPS - 1; l++) begin
          ev = new(mat_stage_model::key_of(TABLE_SELECT, l), 0, 1);
          ev.boundary = core_accept_from;
          ev.reset_clear = 1;
          stages[k].events.push_back(ev);
        end
      end
      counters.reset_all(core_reset_assert_cycle, core_accept_from + 2, oldest_read(core_reset_assert_cycle));
    endfunction

    // Earliest core edge at which a read that is still to be checked may have run, since a read
    // that ran before a core reset can return its value after it
    function longint oldest_read(longint c);
      longint oldest;
      oldest = c;
      foreach (read_checks[i]) if (read_checks[i].c_min < oldest) oldest = read_checks[i].c_min;
      if (nodes[STAGES].held != TRI_NO && nodes[STAGES].held_c_min < oldest) oldest = nodes[STAGES].held_c_min;
      foreach (held_before[i])
        if (held_before[i].held != TRI_NO && held_before[i].held_c_min < oldest) oldest = held_before[i].held_c_min;
      return oldest;
    endfunction

    // Core edge at which the core-side reset flag rises or falls
    function longint flag_set_ps();
      return time_base.core_time(core_reset_assert_cycle + margin.core_assert);
    endfunction

    function longint flag_clear_ps();
      return time_base.core_time(time_base.core_cycle(core_reset_release_ps) + margin.core_exit);
    endfunction


    function void cancel_pending_core(int n, longint t);
      mat_node_model node;
      longint c;
      longint flag_late;
      node = nodes[n];
      c = time_base.core_cycle(t);
      // Aborted indication for the next command
      if (node.pending) begin
        flag_late = time_base.core_time(c + margin.core_assert) + margin.flag_ring * time_base.ring_period;
        if (flag_late > node.busy_until) node.busy_until = flag_late;
        if (definitely_pending(n, flag_late)) node.aborted = TRI_YES;
        else if (maybe_pending(n, t)) node.aborted = (node.aborted == TRI_YES) ? TRI_YES : TRI_MAYBE;
        if (node.pending_event != null && !node.pending_event.cancelled) begin
          node.pending_event.cancelled = 1;
          node.pending_event.cancel_min = c + 1;
          node.pending_event.cancel_max = c + margin.core_assert;
        end
        node.pending = 0;
        node.pending_event = null;
      end
      // A held or pending read result is lost
      node.held = TRI_NO;
    endfunction

    // Ring reset asserted at time t (ps)
    function void ring_reset_assert(longint t);
      longint t_late;
      mat_node_model node;
      ring_in_reset = 1;
      ring_reset_assert_ps = t;
      ring_assert_cycle = time_base.ring_cycle(t);
      ring_take_from = NEVER;
      t_late = time_base.ring_time(ring_assert_cycle + margin.ring_assert);
      save_held(t, t_late);
      ring_cancel_min = time_base.core_cycle(t) + 1;
      ring_cancel_max = time_base.core_cycle(t_late) + 4;
      // Bytes that have not reached ring_out by the reset edge are dropped
      foreach (ring_valid_in[j]) begin
        if (j + RING_NODES >= ring_assert_cycle + margin.ring_assert && ring_valid_in[j]) begin
          ring_valid_in[j] = 0;
          if (ring_owner.exists(j) && !ring_owner[j].lost) begin
            ring_owner[j].lost = 1;
            lost_command(ring_owner[j]);
          end
        end
      end
      // The command on its way in can't reach ring_out any more, but its node may still take it
      if (open_command != null) open_command.lost = 1;
      for (int n = 0; n < RING_NODES; n++) begin
        node = nodes[n];
        if (node.pending) begin
          if (t_late > node.busy_until) node.busy_until = t_late;
          if (node.pending_event != null && !node.pending_event.cancelled) begin
            node.pending_event.cancelled = 1;
            node.pending_event.cancel_min = ring_cancel_min;
            node.pending_event.cancel_max = ring_cancel_max;
          end
          if (n == STAGES && node.pending_command != null && node.pending_command.opcode() == OP_CLEAR)
            maybe_clear(node.pending_command);
        end
        node.pending = 0;
        node.pending_event = null;
        node.aborted = TRI_NO;
        node.held = TRI_NO;
      end
    endfunction

    // Keep the held result for read returns already on their way
    function void save_held(longint t, longint kept_until);
      mat_node_model node;
      mat_node_model copy;
      while (held_before.size() > 0 && held_kept_until[0] + 64 * time_base.ring_period < t) begin
        void'(held_before.pop_front());
        void'(held_kept_until.pop_front());
      end
      node = nodes[STAGES];
      copy = new(STAGES);
      copy.held = node.held;
      copy.held_bank = node.held_bank;
      copy.held_rule = node.held_rule;
      copy.held_value_known = node.held_value_known;
      copy.held_value = node.held_value;
      copy.held_c_min = node.held_c_min;
      copy.held_c_max = node.held_c_max;
      copy.held_ring_hi = node.held_ring_hi;
      held_before.push_back(copy);
      held_kept_until.push_back(kept_until);
    endfunction

    // Top node as a status byte at ts saw it: before the first reset that had not yet reached the
    // ring side, unless a later reset had already discarded the result
    function mat_node_model held_view(longint ts);
      mat_node_model view;
      view = nodes[STAGES];
      foreach (held_before[i]) begin
        if (ts >= held_kept_until[i]) continue;
        view = held_before[i];
        for (int j = i + 1; j < held_before.size(); j++)
          if (held_kept_until[j] <= ts) view = nodes[STAGES];
        break;
      end
      return view;
    endfunction

    // A clear that a ring reset may have stopped
    function void maybe_clear(mat_ring_command command);
      int bank;
      int rule;
      int last;
      bank = int'(command.table_id());
      rule = int'(command.index());
      last = counters.zeros[bank][rule].size() - 1;
      if (last >= 0 && counters.zeros[bank][rule][last].ring_hi == NEVER) begin
        counters.zeros[bank][rule][last].ring_hi = ring_cancel_max;
        counters.zeros[bank][rule][last].maybe = 1;
      end else begin
        counters.add_zero(bank, rule, time_base.core_cycle(node_time(command.status_ring, STAGES)) + 2, ring_cancel_max,
                          ring_cancel_max, 1, 1);
      end
    endfunction

    // A command that a ring reset cut off may still have been taken
    function void lost_command(mat_ring_command command);
      mat_table_event ev;
      longint ts;
      if (command.node < 0 || command.node > STAGES || command.status_ring < 0) return;
      if (!command_legal(command.node, command.bytes)) return;
      ts = node_time(command.status_ring, command.node);
      if (ts >= time_base.ring_time(ring_assert_cycle + margin.ring_assert)) return;
      if (command.node < STAGES) begin
        ev = make_event(command, ts);
        ev.cancelled = 1;
        ev.cancel_min = ring_cancel_min;
        ev.cancel_max = ring_cancel_max;
        stages[command.node].events.push_back(ev);
      end else if (command.opcode() == OP_CLEAR) begin
        maybe_clear(command);
      end
    endfunction

    function void ring_reset_release(longint t);
      longint j;
      j = time_base.ring_cycle(t);
      ring_in_reset = 0;
      ring_reset_release_ps = t;
      // First ring cycle whose byte the top node takes
      ring_take_from = j + margin.ring_exit;
      open_command = null;
    endfunction

    // Ring position of node n: the top node comes first, then stages 0 to 3
    static function int position(int n);
      return (n == STAGES) ? 0 : n + 1;
    endfunction

    // Rising edge at which node n captures the byte driven in ring cycle j
    function longint node_time(longint j, int n);
      return time_base.ring_time(j + 1 + position(n));
    endfunction

    // Pending state of a node at time t
    function bit maybe_pending(int n, longint t);
      mat_node_model node;
      longint done;
      node = nodes[n];
      if (!node.pending) return 0;
      if (node.pending_event != null) begin
        done = node.pending_event.done_cycle(history);
        if (done == NEVER) return 1;
        return t < time_base.core_time(done) + margin.free_ring * time_base.ring_period
                   + margin.free_core * time_base.core_period;
      end
      if (node.pending_read || n == STAGES) begin
        done = top_done_cycle(node);
        if (done == NEVER) return 1;
        return t < time_base.core_time(done) + margin.free_ring * time_base.ring_period
                   + margin.free_core * time_base.core_period;
      end
      return 1;
    endfunction

    function bit definitely_pending(int n, longint t);
      mat_node_model node;
      node = nodes[n];
      if (!node.pending) return 0;
      // Request and acknowledge each cross two synchronizer flops both ways
      if (t < node.pending_ts + 4 * time_base.ring_period) return 1;
      if (node.pending_event != null)
        return node.pending_event.surely_waiting(time_base.core_cycle(t), history);
      return 0;
    endfunction

    // Latest core edge at which a top command has surely executed
    function longint top_done_cycle(mat_node_model node);
      longint bubble;
      int stage;
      int offset;
      stage = node.held_bank / 2;
      if (node.pending_command != null) stage = int'(node.pending_command.table_id()) / 2;
      offset = 5 + 6 * stage + 2;
      bubble = history.first_bubble(node.pending_c_max - offset);
      if (bubble == NEVER) return NEVER;
      return bubble + offset + 1;
    endfunction

    // Core-side reset flag as the ring side sees it at time t
    function bit maybe_core_reset(longint t);
      if (core_reset_assert_ps < 0) return 0;
      if (t < flag_set_ps()) return 0;
      if (core_in_reset) return 1;
      return t <= flag_clear_ps() + margin.flag_ring * time_base.ring_period + time_base.core_period;
    endfunction

    function bit surely_core_reset(longint t);
      if (core_reset_assert_ps < 0) return 0;
      if (t <= flag_set_ps() + margin.flag_ring * time_base.ring_period) return 0;
      if (core_in_reset) return 1;
      return t < flag_clear_ps() + time_base.ring_period;
    endfunction

    // Record one header driven toward ingress edge m
    function void drive_header(longint m, bit valid, vector_t vec);
      mat_header_record record;
      bit taken;
      bit maybe;
      taken = valid;
      maybe = 0;
      if (core_in_reset || (core_accept_from != NEVER && m < core_accept_from)) taken = 0;
      record = new(m, taken || maybe, vec);
      record.maybe_lost = maybe;
      headers[m] = record;
      history.record(m, taken);
    endfunction

    // Evaluate one header through every stage
    function bit header_paths(mat_header_record record, ref path_t paths[$]);
      path_t current[$];
      path_t next[$];
      path_t p;
      stage_result_t results[$];
      string problem;
      p.vec = record.vec;
      for (int k = 0; k < STAGES; k++) begin
        p.hit[k] = 0;
        p.rule[k] = 0;
        p.len[k] = 0;
      end
      current.push_back(p);
      for (int k = 0; k < STAGES; k++) begin
        next.delete();
        foreach (current[i]) begin
          results.delete();
          if (!stages[k].evaluate(record.m, current[i].vec, history, results, problem)) begin
            fail($sformatf("header %0d cannot be predicted: %s", record.m, problem));
            return 0;
          end
          foreach (results[r]) begin
            p = current[i];
            p.vec = results[r].vec;
            p.hit[k] = results[r].hit;
            p.rule[k] = results[r].rule;
            p.len[k] = results[r].len;
            next.push_back(p);
          end
        end
        current = next;
      end
      paths = current;
      return 1;
    endfunction

    // Check the header port after core edge c
    function void check_output(longint c, bit out_valid, vector_t out_data, bit judge);
      longint m;
      mat_header_record record;
      path_t paths[$];
      int match_list[$];
      bit definite;
      m = c - (LATENCY - 1);
      if (!headers.exists(m)) begin
        if (judge && out_valid) fail($sformatf("cycle %0d: hdr_out_valid with no header sent", c));
        evaluated_until = m;
        process_read_checks();
        return;
      end
      record = headers[m];
      if (!record.valid) begin
        if (judge && out_valid) fail($sformatf("cycle %0d: hdr_out_valid for bubble %0d", c, m));
        settle(m, paths, 0);
        finish_header(m);
        return;
      end
      if (!out_valid) begin
        if (!record.maybe_lost && judge)
          fail($sformatf("cycle %0d: header %0d missing on hdr_out", c, m));
        // Counters may still have seen its hits
        if (header_paths(record, paths)) settle(m, paths, 0);
        finish_header(m);
        return;
      end
      for (int k = 0; k < STAGES; k++) stages[k].counting = judge;
      if (!header_paths(record, paths)) begin
        for (int k = 0; k < STAGES; k++) stages[k].counting = 0;
        finish_header(m);
        return;
      end
      for (int k = 0; k < STAGES; k++) stages[k].counting = 0;
      foreach (paths[i])
        for (int k = 1; k < STAGES; k++)
          if (judge && paths[i].hit[k - 1] && paths[i].hit[k])
            stages[k].coverage["chain"] = stages[k].coverage.exists("chain") ? stages[k].coverage["chain"] + 1 : 1;
      foreach (paths[i])
        if (paths[i].vec == out_data) match_list.push_back(i);
      if (match_list.size() == 0) begin
        if (judge) fail($sformatf("cycle %0d: header %0d wrong on hdr_out%s", c, m, describe_mismatch(record, paths, out_data)));
        settle(m, paths, 0);
      end else begin
        path_t matched[$];
        checked_headers++;
        foreach (match_list[i]) matched.push_back(paths[match_list[i]]);
        settle(m, matched, !record.maybe_lost);
      end
      finish_header(m);
    endfunction

    function string describe_mismatch(mat_header_record record, path_t paths[$], vector_t out_data);
      string text;
      text = $sformatf("\n    in   meta %016x", record.vec[543:480]);
      foreach (paths[i]) begin
        text = {text, $sformatf("\n    want meta %016x", paths[i].vec[543:480])};
        for (int k = 0; k < STAGES; k++)
          if (paths[i].hit[k]) text = {text, $sformatf(" s%0d:r%0d", k, paths[i].rule[k])};
        if (paths[i].vec[479:0] != record.vec[479:0]) text = {text, " (fields changed)"};
      end
      text = {text, $sformatf("\n    seen meta %016x", out_data[543:480])};
      for (int k = 0; k < STAGES; k++)
        foreach (stages[k].events[i]) begin
          longint first_lo;
          longint first_hi;
          stages[k].events[i].slot_bounds(history, first_lo, first_hi);
          text = {text, $sformatf("\n    stage %0d change key 0x%0x kind %0d use %0d copy %0d..%0d slot %0d..%0d done %0d seen %0d",
                                  k, stages[k].events[i].key, stages[k].events[i].kind, record.m + 1 + 6 * k,
                                  stages[k].events[i].c_min, stages[k].events[i].c_max, first_lo, first_hi,
                                  stages[k].events[i].done_m, stages[k].events[i].seen(record.m, history))};
        end
      if (out_data[479:0] != record.vec[479:0]) text = {text, " parsed fields differ"};
      return text;
    endfunction

    // Hits and match port states of header m, from the paths that its output allows
    function void settle(longint m, path_t paths[$], bit certain);
      bit same;
      bit any_hit;
      longint cycle;
      for (int k = 0; k < STAGES; k++) begin
        cycle = m + 5 + 6 * k;
        same = 1;
        any_hit = 0;
        foreach (paths[i]) begin
          if (paths[i].hit[k]) any_hit = 1;
          if (paths[i].hit[k] != paths[0].hit[k] || paths[i].rule[k] != paths[0].rule[k]
              || paths[i].len[k] != paths[0].len[k])
            same = 0;
        end
        if (!any_hit) counters.set_port(k, cycle, 0);
        else if (same && certain) counters.set_port(k, cycle, 1);
        else counters.set_port(k, cycle, 2);
        foreach (paths[i]) begin
          if (!paths[i].hit[k]) continue;
          if (same && i > 0) break;
          counters.add_hit(2 * k, paths[i].rule[k], cycle, 1, same && certain);
          counters.add_hit(2 * k + 1, paths[i].rule[k], cycle, longint'(paths[i].len[k]), same && certain);
        end
      end
    endfunction

    function void finish_header(longint m);
      headers.delete(m);
      evaluated_until = m;
      if ((m % 64) == 0) begin
        for (int k = 0; k < STAGES; k++) stages[k].fold(m + 1, history);
      end
      process_read_checks();
    endfunction

    // Read results whose hits are all evaluated
    function void process_read_checks();
      longint lo;
      longint hi;
      longint x_lo;
      longint x_hi;
      while (read_checks.size() > 0) begin
        read_check_t check;
        int stage;
        check = read_checks[0];
        stage = check.bank / 2;
        if (evaluated_until < check.ring_hi + 2 - 5 - 6 * stage) break;
        void'(read_checks.pop_front());
        if (!counters.bounds(check.bank, check.rule, check.c_min, check.c_max, check.ring_hi, lo, hi, x_lo, x_hi)) begin
          fail($sformatf("counter bank %0d rule %0d read before any reset", check.bank, check.rule));
          continue;
        end
        checked_reads++;
        if (longint'(check.value) < lo || longint'(check.value) > hi)
          fail($sformatf("command %0d: counter bank %0d rule %0d read %0d, expected %0d..%0d (executed between core edges %0d and %0d)",
                         check.command_id, check.bank, check.rule, check.value, lo, hi, x_lo, x_hi));
        else if (verbose > 0)
          $display("model: counter bank %0d rule %0d = %0d (allowed %0d..%0d)", check.bank, check.rule,
                   check.value, lo, hi);
      end
    endfunction

    // Times a match case was reached by headers that left the pipeline
    function int covered(string name);
      int total;
      total = 0;
      for (int k = 0; k < STAGES; k++)
        if (stages[k].coverage.exists(name)) total += stages[k].coverage[name];
      return total;
    endfunction

    // How the top node treats a byte driven in ring cycle j: 0 dropped, 1 taken, 2 either
    // The top node takes the byte at edge j + 1, and a ring reset holds from the third edge after
    // its assertion: 3 taken by the nodes but cut before ring_out
    function int ring_take(longint j);
      if (ring_in_reset) return (j + 1 < ring_assert_cycle + margin.ring_assert) ? 3 : 0;
      if (ring_take_from != NEVER && j < ring_take_from) return 0;
      return 1;
    endfunction

    // Ring byte driven in ring cycle j; returns the command it belongs to (or null)
    function mat_ring_command ring_input(longint j, bit valid, bit first, bit last, byte unsigned data);
      mat_ring_command command;
      int take;
      ring_valid_in[j] = valid;
      ring_first_in[j] = first;
      ring_last_in[j] = last;
      ring_data_in[j] = data;
      if (!valid) return null;
      take = ring_take(j);
      if (take == 0) begin
        ring_valid_in[j] = 0;
        open_command = null;
        return null;
      end
      if (take == 2) return null;
      if (first) begin
        if (open_command != null) open_command.lost = 1;
        open_command = new(next_command_id++);
        open_command.dest = int'(data);
        open_command.first_ring = j;
        // A single byte with first and last set names no node
        if (data <= TOP_DEST && !last) open_command.node = int'(data);
      end
      if (open_command == null) return null;
      command = open_command;
      command.bytes.push_back(data);
      ring_owner[j] = command;
      ring_position[j] = command.bytes.size() - 1;
      if (last) begin
        command.status_ring = j;
        open_command = null;
      end
      if (take == 3) begin
        ring_valid_in[j] = 0;
        command.lost = 1;
        if (last) lost_command(command);
      end
      return command;
    endfunction

    // Check one ring output byte, seen after ring edge j_out
    function mat_ring_command ring_output(longint j_out, bit valid, bit first, bit last, byte unsigned data, bit judge);
      longint j;
      mat_ring_command command;
      int position;
      bit expected_valid;
      j = j_out - RING_NODES;
      command = null;
      expected_valid = ring_valid_in.exists(j) ? ring_valid_in[j] : 1'b0;
      if (ring_owner.exists(j)) begin
        command = ring_owner[j];
        position = ring_position[j];
      end
      if (!judge) begin
        cleanup_ring(j);
        return null;
      end
      // Control outputs stay low from the second edge of a ring reset until the ring runs again
      if (ring_assert_cycle >= 0 && j_out >= ring_assert_cycle + margin.ring_assert
          && (ring_in_reset || j_out <= ring_take_from) && (valid || first || last))
        fail($sformatf("ring cycle %0d: ring_out valid/first/last %0d%0d%0d during a ring reset", j_out, valid, first, last));
      if (valid != expected_valid) begin
        fail($sformatf("ring cycle %0d: ring_out_valid %0d, expected %0d", j_out, valid, expected_valid));
        cleanup_ring(j);
        return null;
      end
      if (!valid) begin
        cleanup_ring(j);
        return null;
      end
      if (first != ring_first_in[j] || last != ring_last_in[j])
        fail($sformatf("ring cycle %0d: ring_out first/last %0d%0d, expected %0d%0d", j_out, first, last,
                       ring_first_in[j], ring_last_in[j]));
      if (command == null || command.node < 0 || command.lost) begin
        // The top node may already have written the counter into a read return that a ring reset cut
        if (data != ring_data_in[j]
            && !(command != null && command.lost && command.node == STAGES && command.opcode() == OP_READ_RETURN
                 && position >= 4 && position < 12))
          fail($sformatf("ring cycle %0d: ring_out_data 0x%02x, expected 0x%02x", j_out, data, ring_data_in[j]));
        if (command != null && command.status_ring == j && !command.lost) begin
          command.status = data;
          command.returned = 1;
        end
        cleanup_ring(j);
        return command;
      end
      if (command.status_ring == j) begin
        command.status = data;
        command.returned = 1;
        judge_status(command);
        cleanup_ring(j);
        return command;
      end
      // Read return data bytes, judged with the status
      if (command.node == STAGES && command.opcode() == OP_READ_RETURN && position >= 4 && position < 12) begin
        command.read_data[8 * (position - 4) +: 8] = data;
      end else if (data != ring_data_in[j]) begin
        fail($sformatf("ring cycle %0d: ring_out_data 0x%02x, expected 0x%02x (%s byte %0d)", j_out, data,
                       ring_data_in[j], command.describe(), position));
      end
      cleanup_ring(j);
      return command;
    endfunction

    function void cleanup_ring(longint j);
      ring_valid_in.delete(j);
      ring_first_in.delete(j);
      ring_last_in.delete(j);
      ring_data_in.delete(j);
      ring_owner.delete(j);
      ring_position.delete(j);
    endfunction

    // Legal statuses of a command, then the state that its actual status implies
    function void judge_status(mat_ring_command command);
      mat_node_model node;
      int n;
      longint tf;
      longint ts;
      bit [7:0] allowed;
      bit busy_maybe;
      bit busy_sure;
      bit legal;
      byte unsigned normal;
      mat_node_model view;
      n = command.node;
      node = nodes[n];
      tf = node_time(command.first_ring, n);
      ts = node_time(command.status_ring, n);
      view = node;
      if (n == STAGES) view = held_view(ts);
      allowed = 0;
      busy_maybe = maybe_pending(n, tf) || tf < node.busy_until || maybe_core_reset(tf) || maybe_core_reset(ts);
      busy_sure = definitely_pending(n, tf) || surely_core_reset(tf) || surely_core_reset(ts);
      if (busy_maybe) allowed[ST_BUSY] = 1;
      if (!busy_sure) begin
        legal = command_legal(n, command.bytes);
        if (node.aborted != TRI_NO) allowed[ST_ABORTED] = 1;
        if (node.aborted != TRI_YES) begin
          if (!legal) allowed[ST_ERROR] = 1;
          else if (n == STAGES && command.opcode() == OP_READ_RETURN) begin
            if (view.held == TRI_NO) allowed[ST_ERROR] = 1;
            else if (view.held_bank != int'(command.table_id()) || view.held_rule != int'(command.index()))
              allowed[ST_ERROR] = 1;
            else begin
              allowed[ST_ACCEPTED] = 1;
              if (view.held == TRI_MAYBE) allowed[ST_ERROR] = 1;
            end
          end else begin
            allowed[ST_ACCEPTED] = 1;
          end
        end
      end
      command.allowed = allowed;
      checked_statuses++;
      if (!allowed[command.status[2:0]] || command.status > ST_ABORTED) begin
        fail($sformatf("%s: status %s, allowed %s (byte 0 at the node %0d ps, status byte %0d ps; last core reset %0d to %0d ps, ring reset %0d to %0d ps)",
                       command.describe(), status_name(command.status), status_set_name(allowed), tf, ts,
                       core_reset_assert_ps, core_reset_release_ps, ring_reset_assert_ps, ring_reset_release_ps));
        return;
      end
      if (verbose > 1)
        $display("model: %s -> %s (allowed %s)", command.describe(), status_name(command.status),
                 status_set_name(allowed));
      // Not busy at the first byte: any earlier command has completed
      if (command.status != ST_BUSY) begin
        if (node.pending) complete_pending(n, tf);
        node.pending = 0;
        node.pending_event = null;
      end
      if (command.status == ST_ABORTED) begin
        node.aborted = TRI_NO;
        return;
      end
      if (command.status == ST_ERROR || command.status == ST_ACCEPTED) node.aborted = TRI_NO;
      if (command.status == ST_ERROR && n == STAGES && command.opcode() == OP_READ_RETURN)
        view.held = (view.held == TRI_MAYBE) ? TRI_NO : view.held;
      if (command.status != ST_ACCEPTED) return;
      if (command.opcode() == OP_POLL) return;
      accept(command, ts);
      // A reset that takes hold after the node took the command cancels it, even if it was
      // asserted before. A ring reset also clears the aborted indication that a core reset set.
      if (core_reset_assert_ps >= 0 && ts < flag_set_ps()) cancel_pending_core(n, core_reset_assert_ps);
      else if (core_reset_assert_ps >= 0 && maybe_core_reset(ts)) accepted_near_reset(n, ts);
      if (ring_reset_assert_ps >= 0 && ts < time_base.ring_time(ring_assert_cycle + margin.ring_assert)) begin
        if (nodes[n].pending_event != null && !nodes[n].pending_event.cancelled) begin
          nodes[n].pending_event.cancelled = 1;
          nodes[n].pending_event.cancel_min = ring_cancel_min;
          nodes[n].pending_event.cancel_max = ring_cancel_max;
        end
        if (n == STAGES && command.opcode() == OP_CLEAR) maybe_clear(command);
        nodes[n].pending = 0;
        nodes[n].pending_event = null;
        nodes[n].held = TRI_NO;
        nodes[n].aborted = TRI_NO;
      end
    endfunction

    // Decide whether a command accepted while the core-side flag may be set is cancelled. The ring
    // side saw no flag at the status byte, and the core side clears its flag only while it sees req
    // low, so the command is cancelled unless the flag cleared before req reached the core side.
    function void accepted_near_reset(int n, longint ts);
      longint request_edge;
      longint clear_edge;
      request_edge = time_base.core_cycle(ts) + 2;
      clear_edge = time_base.core_cycle(core_reset_release_ps) + margin.core_exit;
      if (!core_in_reset && clear_edge + 1 <= request_edge) return;
      cancel_pending_core(n, ts);
      if (!core_in_reset && clear_edge <= request_edge && nodes[n].aborted == TRI_YES) nodes[n].aborted = TRI_MAYBE;
    endfunction

    // Completion evidence of the pending command at time t
    function void complete_pending(int n, longint t);
      mat_node_model node;
      longint c;
      node = nodes[n];
      c = time_base.core_cycle(t);
      // Headers taken after this point see the completed write
      if (node.pending_event != null && !node.pending_event.cancelled)
        node.pending_event.done_m = c + 2;
      if (n == STAGES && node.pending_command != null) begin
        if (node.pending_command.opcode() == OP_CLEAR) begin
          counters.close_zero(int'(node.pending_command.table_id()), int'(node.pending_command.index()), c);
        end
        if (node.pending_command.opcode() == OP_READ_REQUEST) begin
          if (node.held_ring_hi > c) node.held_ring_hi = c;
        end
      end
    endfunction

    // Table change of a stage write whose status byte passed its node at ts
    function mat_table_event make_event(mat_ring_command command, longint ts);
      mat_table_event ev;
      int n;
      int key;
      byte unsigned table_id;
      n = command.node;
      table_id = command.table_id();
      if (table_id < LOOKUPS) key = mat_stage_model::key_of(int'(table_id), int'(command.index()));
      else if (table_id == TABLE_ACTION) key = mat_stage_model::key_of(TABLE_ACTION, int'(command.index()));
      else if (table_id == TABLE_MASK) key = mat_stage_model::key_of(TABLE_MASK, 0);
      else key = mat_stage_model::key_of(TABLE_SELECT, int'(command.index()));
      if (table_id == TABLE_SELECT) ev = new(key, bitmap_t'(command.bytes[4]), 1);
      else ev = new(key, command.data_word(), 1);
      ev.c_min = time_base.core_cycle(ts) + margin.copy_core_min;
      ev.c_max = time_base.core_cycle(ts + margin.request_ring * time_base.ring_period) + margin.copy_core_max;
      if (table_id < LOOKUPS) begin
        ev.kind = EV_SLOT_KEY;
        ev.offset = 1 + 6 * n;
      end else if (table_id == TABLE_ACTION) begin
        ev.kind = EV_SLOT_MATCH;
        ev.offset = 4 + 6 * n;
      end else if (table_id == TABLE_MASK) begin
        ev.kind = EV_MASK;
        ev.offset = 3 + 6 * n;
      end else begin
        ev.kind = EV_SELECT;
        ev.offset = 6 * n;
      end
      return ev;
    endfunction

    // State change of an accepted command
    function void accept(mat_ring_command command, longint ts);
      mat_node_model node;
      mat_table_event ev;
      int n;
      longint c;
      longint c_req;
      byte unsigned table_id;
      int key;
      int position;
      n = command.node;
      node = nodes[n];
      c = time_base.core_cycle(ts);
      c_req = time_base.core_cycle(ts + margin.request_ring * time_base.ring_period);
      node.pending = 1;
      node.pending_command = command;
      node.pending_event = null;
      node.pending_ts = ts;
      node.pending_c_min = c + margin.copy_core_min;
      node.pending_c_max = c_req + margin.copy_core_max;
      node.pending_read = 0;
      table_id = command.table_id();
      if (n < STAGES) begin
        ev = make_event(command, ts);
        // A status that returns after a core reset has ended comes from before it, so the change
        // goes ahead of the reset's clearing of the mask and selects
        position = stages[n].events.size();
        if (core_reset_release_ps > ts)
          foreach (stages[n].events[i])
            if (stages[n].events[i].reset_clear && stages[n].events[i].boundary == core_accept_from && position > i)
              position = i;
        stages[n].events.insert(position, ev);
        node.pending_event = ev;
        return;
      end
      // Top node
      case (command.opcode())
        OP_READ_REQUEST: begin
          node.pending_read = 1;
          node.held = TRI_YES;
          node.held_bank = int'(table_id);
          node.held_rule = int'(command.index());
          node.held_value_known = 0;
          node.held_c_min = time_base.core_cycle(ts) + 2;
          node.held_c_max = node.pending_c_max;
          node.held_ring_hi = NEVER;
        end
        OP_READ_RETURN: begin
          read_returned(command, held_view(ts));
          node.pending = 0;
        end
        OP_CLEAR: begin
          node.pending_read = 1;
          counters.add_zero(int'(table_id), int'(command.index()), time_base.core_cycle(ts) + 2, node.pending_c_max,
                            NEVER, 1, 0);
        end
        default: ;
      endcase
    endfunction

    function void read_returned(mat_ring_command command, mat_node_model node);
      read_check_t check;
      if (node.held_value_known) begin
        if (command.read_data != node.held_value)
          fail($sformatf("%s: repeated read return 0x%016x, first gave 0x%016x", command.describe(),
                         command.read_data, node.held_value));
        return;
      end
      node.held_value_known = 1;
      node.held_value = command.read_data;
      check.bank = node.held_bank;
      check.rule = node.held_rule;
      check.c_min = node.held_c_min;
      check.c_max = node.held_c_max;
      // The result was held when the status byte passed, so the read ran before that edge
      check.ring_hi = time_base.core_cycle(node_time(command.status_ring, STAGES));
      if (node.held_ring_hi < check.ring_hi) check.ring_hi = node.held_ring_hi;
      check.value = command.read_data;
      check.command_id = command.id;
      read_checks.push_back(check);
    endfunction

    // Refresh time-dependent bounds each core cycle
    function void core_tick(longint c);
      mat_node_model node;
      longint done;
      node = nodes[STAGES];
      if (node.pending && node.pending_read) begin
        done = top_done_cycle(node);
        if (done != NEVER && node.pending_command != null) begin
          if (node.pending_command.opcode() == OP_READ_REQUEST && node.held_ring_hi > done) node.held_ring_hi = done;
          if (node.pending_command.opcode() == OP_CLEAR)
            counters.close_zero(int'(node.pending_command.table_id()), int'(node.pending_command.index()), done);
        end
      end
    endfunction
  endclass

endpackage
