// Mirabilite-MAT top-level testbench

`timescale 1ps/100fs

module mat_tb;

  import mat_model_pkg::*;
  import mat_tb_pkg::*;

  localparam longint CORE_T0 = 20000;
  localparam longint RING_T0 = 20337;
  localparam byte unsigned LOST = 8'hff;

  // Run options
  string test_name;
  int seed;
  int verbose;
  real period_ns;
  real ring_ns;
  longint core_period;
  longint ring_period;
  longint core_high;
  longint ring_high;
  longint core_limit;
  // The tests' watchdog limits count core cycles at the default ring period of 2.3 ns; a slower
  // ring, given by +ring_ns, stretches the ring-bound parts of a run, so the limit grows with it
  real watchdog_scale;

  // Ports
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic hdr_in_valid;
  logic [543:0] hdr_in_data;
  logic hdr_out_valid;
  logic [543:0] hdr_out_data;
  logic ring_in_valid;
  logic ring_in_first;
  logic ring_in_last;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic ring_out_last;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  mat_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .hdr_in_valid(hdr_in_valid),
    .hdr_in_data(hdr_in_data),
    .hdr_out_valid(hdr_out_valid),
    .hdr_out_data(hdr_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  mat_timebase time_base;
  mat_model model;
  mat_plan plan;
  mat_steer_plan steer;
  bit started;
  longint core_edge;
  longint ring_edge;
  longint judge_core_from;
  longint judge_ring_from;
  int bench_errors;
  longint sequence_number;
  longint drive_cycle[longint];
  longint latency_min;
  longint latency_max;
  longint latency_count;
  bit measuring;
  bit background_on;
  bit rewriting;
  bit updating;
  longint window_headers;
  longint window_cycles;

  // Header source
  typedef struct {
    bit valid;
    vector_t vec;
  } header_item_t;
  header_item_t header_queue[$];

  // Header port samples wait until every status that could concern them has left the ring
  typedef struct {
    longint cycle;
    bit valid;
    vector_t data;
    bit judge;
  } output_sample_t;
  output_sample_t output_queue[$];
  int traffic_percent;
  bit traffic_on;
  longint headers_sent;

  // Ring source
  class host_request;
    int node;
    byte unsigned bytes[$];
    bit firsts[$];
    bit lasts[$];
    int gaps[$];
    mat_ring_command command;
    bit dropped;
    bit first_driven;
    int driven;
    bit accepted;
    int reset_count;

    function new(int node, byte unsigned bytes[$]);
      this.node = node;
      this.bytes = bytes;
      foreach (bytes[i]) begin
        firsts.push_back(i == 0);
        lasts.push_back(i == bytes.size() - 1);
        gaps.push_back(0);
      end
      command = null;
      dropped = 0;
      first_driven = 0;
      driven = 0;
      accepted = 0;
      reset_count = 0;
    endfunction
  endclass

  typedef struct {
    bit valid;
    bit first;
    bit last;
    byte unsigned data;
    host_request owner;
  } ring_item_t;
  ring_item_t ring_queue[$];
  bit outstanding[RING_NODES];
  int ring_gap_percent;
  int resets_applied;
  int background_running;
  // Stage writes that no later command has confirmed, kept to be sent again after a reset
  host_request write_log[$];
  bit writers_on;
  int writers_running;
  longint commands_sent;
  longint busy_seen;

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("BENCH FAIL %0t ps: %s", $time, text);
  endfunction

  // Options and seed
  initial begin
    $timeformat(-12, 0, "", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    // The steered runs load every rule of every stage, which needs a faster ring to fit the run
    if (!$value$plusargs("ring_ns=%f", ring_ns)) ring_ns = (test_name == "match" || test_name == "update") ? 1.0 : 2.3;
    core_period = longint'(period_ns * 1000.0);
    ring_period = longint'(ring_ns * 1000.0);
    watchdog_scale = ring_ns > 2.3 ? ring_ns / 2.3 : 1.0;
    core_high = core_period / 2;
    ring_high = ring_period / 2;
    void'($urandom(seed * 7919 + test_name.len() * 104729 + int'(test_name.getc(0))));
    time_base = new(CORE_T0, core_period, RING_T0, ring_period);
    model = new(time_base);
    if ($value$plusargs("verbose=%d", verbose)) model.verbose = verbose;
    core_edge = -1;
    ring_edge = -1;
    judge_core_from = 12;
    judge_ring_from = 8;
    bench_errors = 0;
    sequence_number = 0;
    latency_min = NEVER;
    latency_max = -1;
    latency_count = 0;
    measuring = 0;
    window_headers = 0;
    window_cycles = 0;
    traffic_percent = 0;
    traffic_on = 0;
    headers_sent = 0;
    ring_gap_percent = 0;
    commands_sent = 0;
    busy_seen = 0;
    background_on = 0;
    background_running = 0;
    writers_on = 0;
    writers_running = 0;
    resets_applied = 0;
    rewriting = 0;
    updating = 0;
    foreach (outstanding[n]) outstanding[n] = 0;
    core_limit = 60000;
    $display("mat_tb: test %s seed %0d core %0d ps ring %0d ps", test_name, seed, core_period, ring_period);
    started = 1;
  end

  // Clocks
  initial begin
    core_clk = 0;
    wait (started);
    #(CORE_T0);
    forever begin
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_period - core_high);
    end
  end

  // Start the ring clock half a picosecond after RING_T0. Core edges and every step of the bench fall
  // on whole picoseconds, so no ring edge shares a time slot with them, and the order of two
  // asynchronous edges is never left to the simulator.
  initial begin
    ring_clk = 0;
    wait (started);
    #(RING_T0 + 0.5);
    forever begin
      ring_clk = 1;
      #(ring_high);
      ring_clk = 0;
      #(ring_period - ring_high);
    end
  end

  always @(posedge core_clk) core_edge++;
  always @(posedge ring_clk) ring_edge++;

  // Reset length check
  // The periods are measured at the clock ports, so the check does not share the figures that
  // the bench uses to time its resets.
  realtime core_rise;
  realtime ring_rise;
  realtime core_measured;
  realtime ring_measured;
  realtime core_reset_fall;
  realtime ring_reset_fall;
  int core_resets_held;
  int core_resets_minimum;
  int ring_resets_held;
  int ring_resets_minimum;

  initial begin
    core_rise = -1.0;
    ring_rise = -1.0;
    core_measured = 0.0;
    ring_measured = 0.0;
    core_reset_fall = 0.0;
    ring_reset_fall = 0.0;
    core_resets_held = 0;
    core_resets_minimum = 0;
    ring_resets_held = 0;
    ring_resets_minimum = 0;
  end

  always @(posedge core_clk) begin
    if (core_rise >= 0.0) core_measured = $realtime - core_rise;
    core_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_rise >= 0.0) ring_measured = $realtime - ring_rise;
    ring_rise = $realtime;
  end

  always @(negedge core_rst_n) core_reset_fall = $realtime;
  always @(negedge ring_rst_n) ring_reset_fall = $realtime;

  // Compare each release with the minimum for the measured periods
  always @(posedge core_rst_n) begin
    realtime minimum;
    minimum = 3 * core_measured + 4 * ring_measured;
    core_resets_held++;
    if ($realtime - core_reset_fall < minimum)
      bench_fail($sformatf("core_rst_n held %.1f ps, under its minimum of %.1f ps", $realtime - core_reset_fall, minimum));
    else if ($realtime - core_reset_fall < minimum + 0.05)
      core_resets_minimum++;
  end

  always @(posedge ring_rst_n) begin
    realtime minimum;
    minimum = 3 * ring_measured + 4 * core_measured;
    ring_resets_held++;
    if ($realtime - ring_reset_fall < minimum)
      bench_fail($sformatf("ring_rst_n held %.1f ps, under its minimum of %.1f ps", $realtime - ring_reset_fall, minimum));
    else if ($realtime - ring_reset_fall < minimum + 0.05)
      ring_resets_minimum++;
  end

  // Header port: check what left, then drive the next
  always @(negedge core_clk) begin
    longint c;
    header_item_t item;
    longint serial;
    bit timed;
    c = core_edge;
    if (c >= 0) begin
      output_sample_t sample;
      model.core_tick(c);
      sample.cycle = c;
      sample.valid = hdr_out_valid;
      sample.data = hdr_out_data;
      sample.judge = c >= judge_core_from;
      output_queue.push_back(sample);
      check_outputs(0);
      if (hdr_out_valid && c >= judge_core_from) begin
        serial = longint'(hdr_out_data[8 * SEQUENCE_BYTE +: 64]);
        if (drive_cycle.exists(serial)) begin
          if (c - drive_cycle[serial] < latency_min) latency_min = c - drive_cycle[serial];
          if (c - drive_cycle[serial] > latency_max) latency_max = c - drive_cycle[serial];
          latency_count++;
          drive_cycle.delete(serial);
        end
        if (measuring) window_headers++;
      end
      if (measuring) window_cycles++;
    end
    item.valid = 0;
    item.vec = 0;
    // Time only headers whose serial number no select has overwritten
    timed = 1;
    if (header_queue.size() > 0) begin
      item = header_queue.pop_front();
      if (plan != null) timed = plan.serial_free();
    end else if (traffic_on && $urandom_range(99) < traffic_percent) begin
      item.valid = 1;
      item.vec = plan.header(sequence_number++);
      timed = plan.serial_intact;
    end
    if (item.valid) begin
      if (timed) drive_cycle[longint'(item.vec[8 * SEQUENCE_BYTE +: 64])] = c;
      headers_sent++;
      hdr_in_data = item.vec;
    end else begin
      for (int i = 0; i < 17; i++) hdr_in_data[32 * i +: 32] = $urandom;
    end
    hdr_in_valid = item.valid;
    model.drive_header(c + 1, item.valid, item.vec);
    if (c >= longint'(core_limit * watchdog_scale)) begin
      bench_fail($sformatf("watchdog: %0d core cycles", c));
      finish_run();
    end
    // Stop early once the run has clearly failed
    if (bench_errors + model.errors >= 100) begin
      $display("mat_tb: stopping after %0d errors", bench_errors + model.errors);
      finish_run();
    end
  end

  // Ring port: check what left, then drive the next byte
  always @(negedge ring_clk) begin
    longint j;
    ring_item_t item;
    mat_ring_command command;
    j = ring_edge;
    if (j >= 0) void'(model.ring_output(j, ring_out_valid, ring_out_first, ring_out_last, ring_out_data, j >= judge_ring_from));
    item.valid = 0;
    item.owner = null;
    if (ring_queue.size() > 0) item = ring_queue.pop_front();
    if (item.valid) begin
      ring_in_first = item.first;
      ring_in_last = item.last;
      ring_in_data = item.data;
    end else begin
      ring_in_first = 1'($urandom);
      ring_in_last = 1'($urandom);
      ring_in_data = 8'($urandom);
    end
    ring_in_valid = item.valid;
    command = model.ring_input(j, item.valid, ring_in_first, ring_in_last, ring_in_data);
    if (item.owner != null && item.valid) begin
      if (item.first && !item.owner.first_driven) begin
        item.owner.first_driven = 1;
        item.owner.command = command;
        if (command == null) item.owner.dropped = 1;
      end
      item.owner.driven++;
    end
  end

  function automatic void check_outputs(bit all);
    while (output_queue.size() > 0
           && (all || time_base.core_time(output_queue[0].cycle) + (RING_NODES + 1) * ring_period < $time)) begin
      model.check_output(output_queue[0].cycle, output_queue[0].valid, output_queue[0].data, output_queue[0].judge);
      void'(output_queue.pop_front());
    end
  endfunction

  // Scan held off
  initial begin
    scan_en = 0;
    scan_in = 0;
  end

  // Align to just after a negedge, once the drivers have run for it
  task automatic core_align();
    @(negedge core_clk);
    #1;
  endtask

  task automatic ring_align();
    @(negedge ring_clk);
    #1;
  endtask

  // Waits
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Headers
  function automatic vector_t next_header();
    return plan.header(sequence_number++);
  endfunction

  function automatic void push_header(vector_t v);
    header_item_t item;
    item.valid = 1;
    item.vec = v;
    header_queue.push_back(item);
  endfunction

  function automatic void push_bubbles(int count);
    header_item_t item;
    item.valid = 0;
    item.vec = 0;
    repeat (count) header_queue.push_back(item);
  endfunction

  task automatic drain();
    traffic_on = 0;
    while (header_queue.size() > 0) @(negedge core_clk);
    core_cycles(LATENCY + 4);
    ring_cycles(RING_NODES + 2);
  endtask

  // Stage outcome of a header as the model predicts it for the next free input slot
  function automatic bit predict(vector_t v, output path_t paths[$]);
    mat_header_record record;
    record = new(model.history.known_until() + header_queue.size(), 1, v);
    model.quiet_predict = 1;
    predict = model.header_paths(record, paths);
    model.quiet_predict = 0;
  endfunction

  // Ring host
  task automatic ring_push(host_request request);
    ring_item_t item;
    foreach (request.bytes[i]) begin
      repeat (request.gaps[i]) begin
        item.valid = 0;
        item.owner = null;
        ring_queue.push_back(item);
      end
      item.valid = 1;
      item.first = request.firsts[i];
      item.last = request.lasts[i];
      item.data = request.bytes[i];
      item.owner = request;
      ring_queue.push_back(item);
    end
  endtask

  // Send once and wait for the status byte (LOST when a ring reset took it)
  task automatic ring_send(host_request request, output byte unsigned status);
    int waited;
    if (ring_gap_percent > 0)
      foreach (request.gaps[i]) if (i > 0 && $urandom_range(99) < ring_gap_percent) request.gaps[i] = random_range(1, 3);
    ring_push(request);
    commands_sent++;
    waited = 0;
    forever begin
      @(negedge ring_clk);
      waited++;
      if (request.dropped) begin
        status = LOST;
        break;
      end
      if (request.command != null && request.command.returned) begin
        status = request.command.status;
        break;
      end
      if (request.command != null && request.command.lost) begin
        status = LOST;
        break;
      end
      if (waited > 400 + 2 * request.bytes.size() + ring_queue.size()) begin
        bench_fail($sformatf("no status for a command to node %0d", request.node));
        status = LOST;
        break;
      end
    end
    // Let every byte leave before the next command is built
    while (request.driven < request.bytes.size() && !request.dropped) @(negedge ring_clk);
  endtask

  // One outstanding command per node; a busy command is sent again before anything else
  task automatic ring_command(int node, byte unsigned bytes[$], output byte unsigned status,
                              input bit retry_busy = 1, input bit retry_aborted = 0);
    host_request request;
    int tries;
    bit tracked;
    tracked = (node >= 0 && node < RING_NODES);
    if (tracked) begin
      while (outstanding[node]) @(negedge ring_clk);
      outstanding[node] = 1;
    end
    tries = 0;
    forever begin
      request = new(node, bytes);
      ring_send(request, status);
      tries++;
      if (status == ST_BUSY) busy_seen++;
      if (!((status == ST_BUSY && retry_busy) || (status == ST_ABORTED && retry_aborted))) break;
      if (tries > 3000) begin
        bench_fail($sformatf("node %0d still busy after %0d tries", node, tries));
        break;
      end
      ring_cycles(random_range(1, 6));
    end
    if (tracked) outstanding[node] = 0;
  endtask

  // Load stages from the plan, the four in parallel
  task automatic configure_stage(int k);
    byte_queue_t commands[$];
    byte unsigned status;
    plan.stage_commands(k, commands);
    foreach (commands[i]) begin
      ring_command(k, commands[i], status);
      if (status != ST_ACCEPTED)
        bench_fail($sformatf("stage %0d load command %0d: status %s", k, i, status_name(status)));
    end
  endtask

  task automatic configure(bit [3:0] which);
    $display("mat_tb: %0t ps loading stages %b", $time, which);
    fork
      if (which[0]) configure_stage(0);
      if (which[1]) configure_stage(1);
      if (which[2]) configure_stage(2);
      if (which[3]) configure_stage(3);
    join
    $display("mat_tb: %0t ps stages loaded, core cycle %0d", $time, core_edge);
  endtask

  // Selects and mask only, after a core reset cleared them
  task automatic restore_stage(int k);
    byte unsigned bytes[$];
    byte unsigned status;
    for (int l = 0; l < LOOKUPS - 1; l++) begin
      command_select(bytes, k, l, plan.stages[k].select[l]);
      ring_command(k, bytes, status, 1, 1);
    end
    command_mask(bytes, k, plan.stages[k].mask);
    ring_command(k, bytes, status, 1, 1);
  endtask

  task automatic restore_all();
    fork
      restore_stage(0);
      restore_stage(1);
      restore_stage(2);
      restore_stage(3);
    join
  endtask

  // Counter access through the top node
  task automatic read_counter(int bank, int rule, output word_t value, output byte unsigned status);
    byte unsigned bytes[$];
    host_request request;
    value = 0;
    command_counter(bytes, OP_READ_REQUEST, bank, rule);
    ring_command(STAGES, bytes, status, 1, 1);
    if (status != ST_ACCEPTED) return;
    command_counter(bytes, OP_READ_RETURN, bank, rule);
    while (outstanding[STAGES]) @(negedge ring_clk);
    outstanding[STAGES] = 1;
    forever begin
      request = new(STAGES, bytes);
      ring_send(request, status);
      if (status != ST_BUSY) break;
      busy_seen++;
      ring_cycles(random_range(1, 4));
    end
    outstanding[STAGES] = 0;
    if (status == ST_ACCEPTED) value = request.command.read_data;
  endtask

  task automatic clear_counter(int bank, int rule, output byte unsigned status);
    byte unsigned bytes[$];
    command_counter(bytes, OP_CLEAR, bank, rule);
    ring_command(STAGES, bytes, status, 1, 1);
  endtask

  // Exact counter value at a quiet point
  task automatic check_counter(int bank, int rule);
    word_t value;
    byte unsigned status;
    read_counter(bank, rule, value, status);
    if (status != ST_ACCEPTED) begin
      bench_fail($sformatf("counter bank %0d rule %0d: read ended %s", bank, rule, status_name(status)));
      return;
    end
  endtask

  // Resets, with both edges kept clear of every clock edge
  // Keep 80 ps from every edge, less for a clock faster than 640 ps
  function automatic bit near_edge(longint t);
    longint phase;
    longint margin;
    margin = 80;
    if (core_period / 8 < margin) margin = core_period / 8;
    if (ring_period / 8 < margin) margin = ring_period / 8;
    phase = (t - CORE_T0) % core_period;
    if (phase < 0) phase += core_period;
    if (phase < margin || phase > core_period - margin) return 1;
    phase = (t - RING_T0) % ring_period;
    if (phase < 0) phase += ring_period;
    if (phase < margin || phase > ring_period - margin) return 1;
    return 0;
  endfunction

  function automatic longint clear_start(longint earliest, longint offsets[$]);
    longint t;
    bit near;
    t = earliest;
    for (int i = 0; i < 100000; i++) begin
      near = near_edge(t);
      foreach (offsets[i]) if (near_edge(t + offsets[i])) near = 1;
      if (!near) return t;
      t += 23;
    end
    bench_fail("no reset start keeps every reset edge clear of the clock edges");
    return earliest;
  endfunction

  // First start from low to high whose reset edges all keep clear of the clock edges, or -1
  function automatic longint clear_within(longint low, longint high, longint lengths[$]);
    bit near;
    for (longint t = low; t <= high; t += 7) begin
      near = near_edge(t);
      foreach (lengths[i]) if (near_edge(t + lengths[i])) near = 1;
      if (!near) return t;
    end
    return -1;
  endfunction

  // The host stops sending at a ring reset. The top node still takes the bytes driven for the two
  // edges before the reset holds, so those go out, and the rest are given up.
  function automatic void flush_ring_queue();
    int keep;
    keep = ($time < time_base.ring_time(model.ring_assert_cycle) + ring_high) ? 2 : 1;
    while (ring_queue.size() > keep) begin
      if (ring_queue[keep].owner != null) ring_queue[keep].owner.dropped = 1;
      ring_queue.delete(keep);
    end
  endfunction

  // Assert core_rst_n for core_length ps and ring_rst_n for ring_length ps from one start (0: not that reset)
  task automatic reset_pulse(longint core_length, longint ring_length);
    reset_overlap(0, core_length, 0, ring_length);
  endtask

  // Assert core_rst_n core_delay ps and ring_rst_n ring_delay ps after one start
  task automatic reset_overlap(longint core_delay, longint core_length, longint ring_delay, longint ring_length);
    longint offsets[$];
    longint at[4];
    bit done[4];
    longint start;
    int next;
    at[0] = core_delay;
    at[1] = core_delay + core_length;
    at[2] = ring_delay;
    at[3] = ring_delay + ring_length;
    done[0] = core_length <= 0;
    done[1] = core_length <= 0;
    done[2] = ring_length <= 0;
    done[3] = ring_length <= 0;
    for (int i = 0; i < 4; i++) if (!done[i]) offsets.push_back(at[i]);
    start = clear_start($time, offsets);
    forever begin
      next = -1;
      for (int i = 0; i < 4; i++) if (!done[i] && (next < 0 || at[i] < at[next])) next = i;
      if (next < 0) break;
      if (start + at[next] > $time) #(start + at[next] - $time);
      case (next)
        0: begin
          core_rst_n = 0;
          model.core_reset_assert($time);
          resets_applied++;
        end
        1: begin
          core_rst_n = 1;
          model.core_reset_release($time);
        end
        2: begin
          ring_rst_n = 0;
          model.ring_reset_assert($time);
          flush_ring_queue();
          resets_applied++;
        end
        default: begin
          ring_rst_n = 1;
          model.ring_reset_release($time);
        end
      endcase
      done[next] = 1;
    end
  endtask

  // Minimum lengths of the specification, section Resets, for the clock periods of this run
  function automatic longint core_reset_min();
    return 3 * core_period + 4 * ring_period;
  endfunction

  function automatic longint ring_reset_min();
    return 3 * ring_period + 4 * core_period;
  endfunction

  // Return once the next byte driven is the first that the ring takes after a release
  task automatic wait_ring_ready();
    ring_align();
    while (ring_edge + 1 < model.ring_take_from) ring_align();
  endtask

  // Return once the next header driven is the first that the ingress takes after a release
  task automatic wait_core_ready();
    core_align();
    while (core_edge + 2 < model.core_accept_from) core_align();
  endtask

  // Power-up
  task automatic power_up();
    longint no_offsets[$];
    core_rst_n = 0;
    ring_rst_n = 0;
    hdr_in_valid = 0;
    ring_in_valid = 0;
    model.core_reset_assert(0);
    model.ring_reset_assert(0);
    wait (started);
    #(CORE_T0 + 12 * ring_period + 5 * core_period + 111);
    #(clear_start($time, no_offsets) - $time);
    core_rst_n = 1;
    model.core_reset_release($time);
    ring_rst_n = 1;
    model.ring_reset_release($time);
    wait_core_ready();
    wait_ring_ready();
    $display("mat_tb: %0t ps out of reset, core cycle %0d ring cycle %0d (first header edge %0d, first ring cycle %0d)", $time, core_edge, ring_edge, model.core_accept_from, model.ring_take_from);
  endtask

  // End of run
  task automatic finish_run();
    int total;
    drain_checks();
    total = bench_errors + model.errors;
    $display("mat_tb: headers sent %0d, checked %0d; commands sent %0d, statuses checked %0d, busy %0d; counter reads checked %0d",
             headers_sent, model.checked_headers, commands_sent, model.checked_statuses, busy_seen, model.checked_reads);
    $display("mat_tb: core cycles %0d, ring cycles %0d", core_edge, ring_edge);
    $display("mat_tb: core_rst_n releases %0d, at its minimum of %.1f ps %0d; ring_rst_n releases %0d, at its minimum of %.1f ps %0d",
             core_resets_held, 3 * core_measured + 4 * ring_measured, core_resets_minimum,
             ring_resets_held, 3 * ring_measured + 4 * core_measured, ring_resets_minimum);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  task automatic drain_checks();
    check_outputs(1);
    if (model.read_checks.size() > 0)
      bench_fail($sformatf("%0d counter reads left unchecked", model.read_checks.size()));
  endtask

  // Header that hits at every stage in want (and misses where miss is set)
  function automatic bit find_header_stages(bit [3:0] want, bit [3:0] miss, output vector_t v, input int tries = 600);
    path_t paths[$];
    bit ok;
    for (int i = 0; i < tries; i++) begin
      plan.preview = 1;
      v = plan.header(sequence_number);
      plan.preview = 0;
      v[DROP_BIT] = 0;
      if (!predict(v, paths)) continue;
      if (paths.size() != 1) continue;
      ok = 1;
      for (int k = 0; k < STAGES; k++) begin
        if (want[k] && !paths[0].hit[k]) ok = 0;
        if (miss[k] && paths[0].hit[k]) ok = 0;
      end
      if (!ok) continue;
      sequence_number++;
      return 1;
    end
    return 0;
  endfunction

  // Keep the bytes as they are while a select reads the serial number bytes
  function automatic vector_t renumber(vector_t v);
    if (plan.serial_free()) v[8 * SEQUENCE_BYTE +: 64] = 64'(sequence_number++);
    return v;
  endfunction

  function automatic vector_t miss_header();
    vector_t v;
    v = plan.header(sequence_number++);
    v[TAG_LSB +: 8] = plan.miss_tag;
    v[DROP_BIT] = 0;
    return v;
  endfunction

  // Rule hit by a header at stage k, as the model predicts it
  function automatic int predicted_rule(vector_t v, int k);
    path_t paths[$];
    if (!predict(v, paths) || paths.size() != 1 || !paths[0].hit[k]) return -1;
    return paths[0].rule[k];
  endfunction

  task automatic poll(int node, output byte unsigned status);
    byte unsigned bytes[$];
    bytes = {byte'(node), OP_POLL, 8'h00, 8'h00, ST_NONE};
    ring_command(node, bytes, status, 1, 0);
  endtask

  task automatic write_lookup(int k, int l, int a, bitmap_t value, output byte unsigned status);
    byte unsigned bytes[$];
    command_lookup(bytes, k, l, a, value);
    ring_command(k, bytes, status, 1, 0);
    if (status == ST_ACCEPTED) plan.stages[k].lookup_words[l][a] = value;
  endtask

  task automatic write_mask(int k, bitmap_t value, output byte unsigned status);
    byte unsigned bytes[$];
    command_mask(bytes, k, value);
    ring_command(k, bytes, status, 1, 0);
    if (status == ST_ACCEPTED) plan.stages[k].mask = value;
  endtask

  task automatic write_action(int k, int r, word_t value, output byte unsigned status);
    byte unsigned bytes[$];
    command_action(bytes, k, r, value);
    ring_command(k, bytes, status, 1, 0);
    if (status == ST_ACCEPTED) plan.stages[k].actions[r] = value;
  endtask

  // Counter words that the plan's rules can touch
  task automatic check_counters(int per_stage, bit [3:0] which = 4'b1111);
    int rule;
    for (int k = 0; k < STAGES; k++) begin
      if (!which[k]) continue;
      for (int i = 0; i < per_stage && i < plan.stages[k].rules.size(); i++) begin
        rule = plan.stages[k].rules[i];
        check_counter(2 * k, rule);
        check_counter(2 * k + 1, rule);
      end
    end
  endtask

  task automatic progress(string text);
    $display("mat_tb: %0t ps core %0d ring %0d: %s (headers %0d, statuses %0d, reads %0d, errors %0d)",
             $time, core_edge, ring_edge, text, model.checked_headers, model.checked_statuses,
             model.checked_reads, bench_errors + model.errors);
  endtask

  // Random ring activity in the background: reads and clears of plan rules

  task automatic background_counters();
    word_t value;
    byte unsigned status;
    int k;
    int rule;
    background_running++;
    while (background_on) begin
      k = $urandom_range(STAGES - 1);
      rule = plan.stages[k].rules[$urandom_range(plan.stages[k].rules.size() - 1)];
      if ($urandom_range(4) == 0) clear_counter(2 * k + $urandom_range(1), rule, status);
      else read_counter(2 * k + $urandom_range(1), rule, value, status);
      ring_cycles(random_range(0, 20));
    end
    background_running--;
  endtask

  // Move the selects of stage k over the bytes of its schedule, one write at a time
  task automatic steer_selects(int k);
    byte unsigned bytes[$];
    byte unsigned status;
    int lookup;
    int position;
    int next_lookup;
    int next_position;
    bit have_next;
    int moving;
    longint marked;
    longint next_marked;
    int idle;
    moving = -1;
    have_next = 0;
    idle = 0;
    forever begin
      if (!have_next) begin
        have_next = steer.choose_move(k, next_lookup, next_position);
        if (have_next) begin
          steer.begin_move(k, next_lookup, next_position);
          next_marked = core_edge;
        end
      end
      if (!have_next) begin
        // Confirm the last write before the bytes it left are given to other selects
        if (moving >= 0) begin
          poll(k, status);
          if (status != ST_ACCEPTED) bench_fail($sformatf("stage %0d poll after a select move: status %s", k, status_name(status)));
          steer.end_move(k, moving);
          moving = -1;
          continue;
        end
        if (steer.moves_left(k) == 0 || idle > 40) break;
        idle++;
        ring_cycles(4);
        continue;
      end
      idle = 0;
      lookup = next_lookup;
      position = next_position;
      marked = next_marked;
      // Headers driven before the mark reach this stage's key register before the write can land
      while (core_edge < marked + 6 * k + 6) @(negedge core_clk);
      have_next = steer.choose_move(k, next_lookup, next_position);
      if (have_next) begin
        steer.begin_move(k, next_lookup, next_position);
        next_marked = core_edge;
      end
      command_select(bytes, k, lookup, position);
      ring_command(k, bytes, status);
      if (status != ST_ACCEPTED)
        bench_fail($sformatf("stage %0d select %0d to byte %0d: status %s", k, lookup, position, status_name(status)));
      // This write was accepted, so the one before it has landed
      if (moving >= 0) steer.end_move(k, moving);
      moving = lookup;
    end
  endtask

  task automatic steer_move_all();
    fork
      steer_selects(0);
      steer_selects(1);
      steer_selects(2);
      steer_selects(3);
    join
  endtask

  // Steered traffic until the selects have visited their bytes and every stage served its requests.
  // Without table changes the selects may visit bytes 62 to 66 along with the others.
  task automatic steer_sweep(int limit);
    int waited;
    steer.dynamic_allowed = 1;
    steer_move_all();
    steer.dynamic_allowed = 0;
    steer.homing = 1;
    steer_move_all();
    steer.homing = 0;
    progress("selects moved over every byte of their schedules");
    waited = 0;
    while (waited < limit && steer_left() > 0) begin
      core_cycles(64);
      waited += 64;
    end
    steer_report();
  endtask

  // Bytes 62 to 66 only while no table change can make an earlier stage rewrite them
  task automatic steer_metadata();
    steer.dynamic_allowed = 1;
    steer_move_all();
    steer.dynamic_allowed = 0;
    steer.homing = 1;
    steer_move_all();
    steer.homing = 0;
    progress("selects moved over the metadata bytes and back");
  endtask

  function automatic int steer_left();
    int total;
    total = 0;
    for (int k = 0; k < STAGES; k++) total += steer.left(k);
    return total;
  endfunction

  // A sweep that served less than nine tenths of its requests leaves bitmap bits unchecked
  task automatic steer_report();
    int moves_left;
    for (int k = 0; k < STAGES; k++) begin
      moves_left = steer.moves_left(k);
      $display("mat_tb: stage %0d steered: %0d of %0d requests served, %0d left, %0d checks given up, %0d fillers; %0d select moves (%0d to make room), %0d bytes not visited",
               k, steer.served[k], steer.sweep_size[k], steer.left(k), steer.abandoned[k], steer.fillers[k],
               steer.moves[k] + steer.extra_moves[k], steer.extra_moves[k], moves_left);
      if (10 * steer.left(k) > steer.sweep_size[k])
        bench_fail($sformatf("stage %0d: steering served too few requests", k));
    end
    if (steer.failed > 0) $display("mat_tb: %0d headers could not be steered and were sent with drop set", steer.failed);
  endtask

  // Sustained full rate
  task automatic test_workload();
    longint first_window;
    plan = new(2, 3, 12, 3, 0);
    core_limit = 40000;
    configure(4'b1111);
    traffic_percent = 100;
    traffic_on = 1;
    core_cycles(200);
    progress("measuring window starts");
    background_on = 1;
    fork
      background_counters();
    join_none
    core_align();
    measuring = 1;
    core_cycles(LATENCY);
    // Headers from the window leave LATENCY cycles after they entered
    window_headers = 0;
    window_cycles = 0;
    core_cycles(4000);
    measuring = 0;
    background_on = 0;
    progress("measuring window ends");
    $display("FIGURE headers %0d", window_headers);
    $display("FIGURE cycles %0d", window_cycles);
    if (latency_min != latency_max || latency_count == 0)
      bench_fail($sformatf("latency not identical: %0d to %0d cycles", latency_min, latency_max));
    $display("FIGURE latency %0d", latency_max);
    if (window_headers != window_cycles) bench_fail("the window was not at full rate");
    while (outstanding[STAGES]) @(negedge ring_clk);
    drain();
    check_counters(3);
  endtask

  // Match rules, actions and tag chaining
  task automatic test_match();
    vector_t v;
    int rule;
    int address;
    int lookup;
    bitmap_t word;
    bitmap_t mask;
    byte unsigned status;
    steer = new(0);
    plan = steer;
    core_limit = 40000;
    configure(4'b1111);
    traffic_percent = 100;
    traffic_on = 1;
    steer_sweep(3000);
    // Rewrite a lookup word to clear the bit of the rule that a header hits
    traffic_percent = 90;
    for (int round = 0; round < 6; round++) begin
      int k;
      k = round % STAGES;
      if (!find_header_stages(4'(1 << k), 0, v)) begin
        bench_fail($sformatf("no header hits stage %0d", k));
        continue;
      end
      rule = predicted_rule(v, k);
      lookup = $urandom_range(LOOKUPS - 2);
      address = int'(v[8 * plan.stages[k].select[lookup] +: 8]);
      word = plan.stages[k].lookup_words[lookup][address];
      word[rule] = 1'b0;
      write_lookup(k, lookup, address, word, status);
      poll(k, status);
      core_cycles(8);
      if (predicted_rule(renumber(v), k) == rule)
        bench_fail($sformatf("stage %0d still predicts rule %0d after the rewrite", k, rule));
      repeat (6) begin
        push_header(renumber(v));
        push_bubbles(1);
      end
      core_cycles(20);
      word[rule] = 1'b1;
      write_lookup(k, lookup, address, word, status);
      poll(k, status);
      core_cycles(8);
      if (predicted_rule(renumber(v), k) != rule)
        bench_fail($sformatf("stage %0d does not predict rule %0d after the restore", k, rule));
      repeat (6) push_header(renumber(v));
      progress($sformatf("stage %0d rule %0d cleared and restored in lookup %0d word %0d", k, rule, lookup, address));
    end
    // Disable some rules, so that steered headers fall through to the next rule that matches
    for (int k = 0; k < STAGES; k++) begin
      mask = '1;
      repeat (24) mask[$urandom_range(RULES - 1)] = 1'b0;
      write_mask(k, mask, status);
    end
    core_cycles(400);
    for (int k = 0; k < STAGES; k++) write_mask(k, '1, status);
    progress("rules disabled and enabled again");
    traffic_percent = 100;
    core_cycles(200);
    drain();
    check_coverage();
  endtask

  // Cases that the match test must have reached
  task automatic check_coverage();
    string names[$];
    names = {"hit", "miss", "drop_in", "first_of_several", "masked", "trunc_shorter", "trunc_from_zero",
             "trunc_kept", "trunc_none", "mask_or", "mask_replace", "drop_set", "chain"};
    foreach (names[i]) begin
      if (model.covered(names[i]) == 0)
        bench_fail($sformatf("match case %s never reached", names[i]));
      else
        $display("mat_tb: match case %-16s %0d", names[i], model.covered(names[i]));
    end
  endtask

  // One stage's share of table updates in mid-traffic
  task automatic update_stage(int k, int count);
    byte unsigned status;
    int lookup;
    int address;
    int rule;
    bitmap_t word;
    bitmap_t mask;
    mat_stage_plan stage;
    int keys[$];
    stage = plan.stages[k];
    repeat (count) begin
      case ($urandom_range(4))
        0, 1: begin
          lookup = $urandom_range(LOOKUPS - 1);
          keys.delete();
          foreach (stage.lookup_words[lookup][a]) keys.push_back(a);
          address = keys[$urandom_range(keys.size() - 1)];
          word = stage.lookup_words[lookup][address];
          foreach (stage.rules[i]) if ($urandom_range(3) == 0) word[stage.rules[i]] = ~word[stage.rules[i]];
          write_lookup(k, lookup, address, word, status);
        end
        2: begin
          rule = stage.rules[$urandom_range(stage.rules.size() - 1)];
          write_action(k, rule, plan.random_action(k, rule), status);
        end
        3: begin
          mask = stage.mask;
          rule = stage.rules[$urandom_range(stage.rules.size() - 1)];
          mask[rule] = ~mask[rule];
          if (stage.disabled.size() > 0 && $urandom_range(3) == 0) begin
            rule = stage.disabled[$urandom_range(stage.disabled.size() - 1)];
            // A disabled rule has no action, so it stays disabled
            mask[rule] = 1'b0;
          end
          write_mask(k, mask, status);
        end
        default: begin
          byte unsigned bytes[$];
          lookup = ($urandom_range(1) == 0) ? 1 : 4;
          if (stage.alternate[lookup] >= 0) begin
            address = stage.alternate[lookup];
            stage.alternate[lookup] = stage.select[lookup];
            stage.select[lookup] = address;
            command_select(bytes, k, lookup, stage.select[lookup]);
            ring_command(k, bytes, status);
          end else begin
            rule = stage.rules[$urandom_range(stage.rules.size() - 1)];
            write_action(k, rule, plan.random_action(k, rule), status);
          end
        end
      endcase
      if (status != ST_ACCEPTED) bench_fail($sformatf("stage %0d update: status %s", k, status_name(status)));
      ring_cycles(random_range(0, 12));
    end
  endtask

  // Writes in mid-traffic and the full-rate case of a waiting write
  task automatic test_update();
    vector_t v;
    byte unsigned status;
    byte unsigned bytes[$];
    word_t value;
    bitmap_t word;
    int keys[$];
    int address;
    steer = new(1);
    plan = steer;
    core_limit = 50000;
    configure(4'b1111);
    traffic_percent = 85;
    traffic_on = 1;
    // Table rewrites and select moves in mid-traffic, then the moves onto bytes 62 to 66 alone
    fork
      update_stage(0, 15);
      update_stage(1, 15);
      update_stage(2, 15);
      update_stage(3, 15);
      steer_move_all();
    join
    progress("updates and select moves in mid-traffic done");
    steer_metadata();
    // Full rate: a lookup write waits, a second command to its node is busy, the top still serves a read
    traffic_percent = 100;
    core_cycles(60);
    foreach (plan.stages[2].lookup_words[3][a]) keys.push_back(a);
    address = keys[0];
    word = plan.stages[2].lookup_words[3][address];
    command_lookup(bytes, 2, 3, address, word);
    ring_command(2, bytes, status);
    if (status != ST_ACCEPTED) bench_fail($sformatf("waiting write: status %s", status_name(status)));
    command_mask(bytes, 2, plan.stages[2].mask);
    for (int i = 0; i < 3; i++) begin
      ring_command(2, bytes, status, 0);
      if (status != ST_BUSY) bench_fail($sformatf("second command to a waiting node: status %s, expected busy", status_name(status)));
      bytes = {8'h02, OP_POLL, 8'h00, 8'h00, ST_NONE};
    end
    read_counter(6, plan.stages[3].rules[0], value, status);
    if (status != ST_ACCEPTED) bench_fail($sformatf("read at the top during a waiting write: status %s", status_name(status)));
    bytes = {8'h02, OP_POLL, 8'h00, 8'h00, ST_NONE};
    ring_command(2, bytes, status, 0);
    if (status != ST_BUSY) bench_fail($sformatf("poll of a waiting node after the read: status %s, expected busy", status_name(status)));
    progress("write still waiting at full rate, read served");
    // Bubbles let the write complete
    traffic_percent = 80;
    poll(2, status);
    if (status != ST_ACCEPTED) bench_fail($sformatf("poll after bubbles: status %s", status_name(status)));
    progress("write completed in a bubble");
    traffic_percent = 95;
    fork
      update_stage(0, 5);
      update_stage(2, 5);
    join
    while (steer_left() > 0 && core_edge < 22000) core_cycles(64);
    steer_report();
    drain();
    check_counters(2);
  endtask

  // Counts at every spacing and pattern
  task automatic test_counters();
    vector_t hit_all;
    vector_t miss;
    byte unsigned status;
    int symbols[4];
    // Take a rule set in which some header hits in all four stages
    for (int i = 0; i < 50; i++) begin
      plan = new(1, 3, 6, 2, 0);
      if (plan.chains()) break;
    end
    plan.drop_percent = 0;
    core_limit = 60000;
    configure(4'b1111);
    if (!find_header_stages(4'b1111, 0, hit_all)) begin
      bench_fail("no header hits all four stages");
      return;
    end
    // Table writes keep taking bubbles while the patterns run
    rewriting = 1;
    fork
      while (rewriting) begin
        int k;
        int l;
        int keys[$];
        int a;
        k = $urandom_range(STAGES - 1);
        l = $urandom_range(LOOKUPS - 1);
        keys.delete();
        foreach (plan.stages[k].lookup_words[l][w]) keys.push_back(w);
        a = keys[$urandom_range(keys.size() - 1)];
        write_lookup(k, l, a, plan.stages[k].lookup_words[l][a], status);
      end
    join_none
    // Every pattern of hit, miss and bubble over four cycles
    for (int p = 0; p < 81; p++) begin
      int code;
      code = p;
      for (int i = 0; i < 4; i++) begin
        symbols[i] = code % 3;
        code = code / 3;
      end
      for (int i = 0; i < 4; i++) begin
        case (symbols[i])
          0: push_header(renumber(hit_all));
          1: push_header(miss_header());
          default: push_bubbles(1);
        endcase
      end
      push_bubbles(p % 3);
    end
    // Hits on one rule at distances one to five, with misses or bubbles between
    for (int d = 1; d <= 5; d++) begin
      for (int filler = 0; filler < 2; filler++) begin
        repeat (6) begin
          push_header(renumber(hit_all));
          for (int i = 1; i < d; i++) begin
            if (filler == 0) push_header(miss_header());
            else push_bubbles(1);
          end
        end
        push_bubbles(8);
      end
    end
    repeat (40) push_header(renumber(hit_all));
    while (header_queue.size() > 0) @(negedge core_clk);
    rewriting = 0;
    drain();
    progress("patterns sent");
    check_counters(6);
    // Reads and clears in mid-traffic
    traffic_percent = 90;
    traffic_on = 1;
    background_on = 1;
    fork
      background_counters();
    join_none
    core_cycles(4000);
    background_on = 0;
    while (outstanding[STAGES]) @(negedge ring_clk);
    traffic_on = 0;
    drain();
    progress("reads and clears in mid-traffic done");
    check_counters(6);
  endtask

  // Banks keep separate valid vectors
  task automatic test_counter_reset();
    word_t value;
    byte unsigned status;
    int rule;
    int first_bank;
    int other_bank;
    plan = new(1, 3, 6, 2, 0);
    plan.drop_percent = 0;
    core_limit = 40000;
    configure(4'b1111);
    for (int round = 0; round < 2; round++) begin
      traffic_percent = 100;
      traffic_on = 1;
      core_cycles(300 + $urandom_range(200));
      progress($sformatf("round %0d: counters filled, core reset", round));
      reset_pulse(core_reset_min(), 0);
      traffic_on = 0;
      wait_core_ready();
      core_cycles(10);
      // Touch one bank's word only, then read both words
      for (int k = 0; k < STAGES; k++) begin
        rule = plan.stages[k].rules[(round + k) % plan.stages[k].rules.size()];
        first_bank = 2 * k + ((round + k) % 2);
        other_bank = 2 * k + 1 - ((round + k) % 2);
        if (round == 1) clear_counter(first_bank, rule, status);
        else read_counter(first_bank, rule, value, status);
        if (status != ST_ACCEPTED && status != ST_ABORTED)
          bench_fail($sformatf("first access after reset: status %s", status_name(status)));
        if (status == ST_ABORTED) begin
          if (round == 1) clear_counter(first_bank, rule, status);
          else read_counter(first_bank, rule, value, status);
        end
        check_counter(other_bank, rule);
        check_counter(first_bank, rule);
      end
      restore_all();
      traffic_percent = 100;
      traffic_on = 1;
      core_cycles(300);
      drain();
      check_counters(3);
    end
  endtask

  // Commands that no node can take
  task automatic error_command(int node, byte unsigned bytes[$], byte unsigned expected, string what);
    byte unsigned status;
    // A single byte names no node, so nothing is outstanding and its byte 0 comes back as sent
    if (bytes.size() == 1) ring_command(-1, bytes, status, 0, 0);
    else ring_command(node, bytes, status, 1, 0);
    if (status != expected)
      bench_fail($sformatf("%s: status %s, expected %s", what, status_name(status), status_name(expected)));
  endtask

  function automatic byte_queue_t resized(byte unsigned bytes[$], int length);
    byte unsigned result[$];
    // A one-byte command carries its status in byte 0
    if (length == 1) return {bytes[0]};
    for (int i = 0; i < length - 1; i++) result.push_back((i < bytes.size() - 1) ? bytes[i] : 8'($urandom));
    result.push_back(ST_NONE);
    return result;
  endfunction

  task automatic test_ring_errors();
    byte unsigned opcodes[$];
    byte unsigned tables[$];
    byte unsigned destinations[$];
    int lengths[$];
    byte unsigned bytes[$];
    byte unsigned good[$];
    byte unsigned status;
    word_t value;
    host_request request;
    int k;
    plan = new(1, 3, 6, 2, 0);
    core_limit = 40000;
    configure(4'b0011);
    traffic_percent = 70;
    traffic_on = 1;
    ring_gap_percent = 20;
    for (int round = 0; round < 2; round++) begin
      k = round;
      // Opcodes and tables that a stage does not have
      opcodes = {8'h00, 8'h02, 8'h03, 8'h04, 8'h06, 8'h7f, 8'hff};
      for (int i = 0; i < opcodes.size(); i++) begin
        command_lookup(bytes, k, 0, 0, 0);
        bytes[1] = opcodes[i];
        error_command(k, bytes, ST_ERROR, $sformatf("stage opcode 0x%02x", opcodes[i]));
      end
      // The action, mask and select tables take the write opcode only
      opcodes = {8'h00, 8'h02, 8'h03, 8'h04, 8'h05, 8'h81};
      foreach (opcodes[i]) begin
        command_action(bytes, k, $urandom_range(RULES - 1), {$urandom, $urandom});
        bytes[1] = opcodes[i];
        error_command(k, bytes, ST_ERROR, $sformatf("action write with opcode 0x%02x", opcodes[i]));
        command_mask(bytes, k, {$urandom, $urandom, $urandom, $urandom});
        bytes[1] = opcodes[i];
        error_command(k, bytes, ST_ERROR, $sformatf("mask write with opcode 0x%02x", opcodes[i]));
        command_select(bytes, k, $urandom_range(LOOKUPS - 2), $urandom_range(VEC_BYTES - 1));
        bytes[1] = opcodes[i];
        error_command(k, bytes, ST_ERROR, $sformatf("select write with opcode 0x%02x", opcodes[i]));
      end
      tables = {8'd10, 8'h3f, 8'h41, 8'h7f, 8'h82, 8'hff};
      for (int i = 0; i < tables.size(); i++) begin
        command_lookup(bytes, k, 0, 0, 0);
        bytes[2] = tables[i];
        error_command(k, bytes, ST_ERROR, $sformatf("stage table 0x%02x", tables[i]));
      end
      // Index and value out of range
      command_action(bytes, k, 0, 0);
      bytes[3] = 8'd128;
      error_command(k, bytes, ST_ERROR, "action index 128");
      bytes[3] = 8'hff;
      error_command(k, bytes, ST_ERROR, "action index 255");
      command_mask(bytes, k, 0);
      bytes[3] = 8'd1;
      error_command(k, bytes, ST_ERROR, "mask index 1");
      command_select(bytes, k, LOOKUPS - 1, 3);
      error_command(k, bytes, ST_ERROR, "select index LOOKUPS-1");
      command_select(bytes, k, 0, 68);
      error_command(k, bytes, ST_ERROR, "select value 68");
      command_select(bytes, k, 0, 255);
      error_command(k, bytes, ST_ERROR, "select value 255");
      // Short and long versions of every stage command, the longest beyond the byte counter's limit
      command_lookup(bytes, k, 2, 7, '1);
      good = bytes;
      lengths = {1, 2, 3, 4, 5, 13, 20, 22, 30, 40};
      for (int i = 0; i < lengths.size(); i++) begin
        error_command(k, resized(good, lengths[i]), (lengths[i] == 1) ? good[0] : ST_ERROR,
                      $sformatf("lookup write of %0d bytes", lengths[i]));
      end
      command_action(good, k, 5, 0);
      error_command(k, resized(good, 12), ST_ERROR, "action write of 12 bytes");
      error_command(k, resized(good, 14), ST_ERROR, "action write of 14 bytes");
      command_mask(good, k, 0);
      error_command(k, resized(good, 20), ST_ERROR, "mask write of 20 bytes");
      error_command(k, resized(good, 22), ST_ERROR, "mask write of 22 bytes");
      command_select(good, k, 0, 3);
      error_command(k, resized(good, 5), ST_ERROR, "select write of 5 bytes");
      error_command(k, resized(good, 7), ST_ERROR, "select write of 7 bytes");
      bytes = {byte'(k), OP_POLL, 8'h00, 8'h00, 8'h00, ST_NONE};
      error_command(k, bytes, ST_ERROR, "poll of 6 bytes");
      bytes = {byte'(k), OP_POLL, 8'h01, 8'h00, ST_NONE};
      error_command(k, bytes, ST_ERROR, "poll of table 1");
      progress($sformatf("stage %0d errors done", k));
    end
    // Top node
    opcodes = {8'h00, 8'h01, 8'h06, 8'h80, 8'hff};
    for (int i = 0; i < opcodes.size(); i++) begin
      command_counter(bytes, OP_READ_REQUEST, 0, 0);
      bytes[1] = opcodes[i];
      error_command(STAGES, bytes, ST_ERROR, $sformatf("top opcode 0x%02x", opcodes[i]));
    end
    command_counter(bytes, OP_READ_REQUEST, 8, 0);
    error_command(STAGES, bytes, ST_ERROR, "bank 8");
    command_counter(bytes, OP_CLEAR, 0, 128);
    error_command(STAGES, bytes, ST_ERROR, "rule 128");
    command_counter(good, OP_READ_REQUEST, 1, 3);
    error_command(STAGES, resized(good, 4), ST_ERROR, "read request of 4 bytes");
    error_command(STAGES, resized(good, 6), ST_ERROR, "read request of 6 bytes");
    command_counter(good, OP_CLEAR, 1, 3);
    error_command(STAGES, resized(good, 6), ST_ERROR, "clear of 6 bytes");
    // Read returns that match no held result
    command_counter(bytes, OP_READ_RETURN, 2, plan.stages[1].rules[0]);
    error_command(STAGES, bytes, ST_ERROR, "read return with no read");
    command_counter(bytes, OP_READ_REQUEST, 2, plan.stages[1].rules[0]);
    error_command(STAGES, bytes, ST_ACCEPTED, "read request");
    command_counter(bytes, OP_READ_RETURN, 2, plan.stages[1].rules[0]);
    error_command(STAGES, resized(bytes, 12), ST_ERROR, "read return of 12 bytes");
    error_command(STAGES, resized(bytes, 14), ST_ERROR, "read return of 14 bytes");
    command_counter(bytes, OP_READ_RETURN, 3, plan.stages[1].rules[0]);
    error_command(STAGES, bytes, ST_ERROR, "read return for another bank");
    command_counter(bytes, OP_READ_RETURN, 2, (plan.stages[1].rules[0] + 1) % 128);
    error_command(STAGES, bytes, ST_ERROR, "read return for another rule");
    command_counter(bytes, OP_READ_RETURN, 2, plan.stages[1].rules[0]);
    error_command(STAGES, bytes, ST_ACCEPTED, "read return");
    error_command(STAGES, bytes, ST_ACCEPTED, "repeated read return");
    progress("top errors done");
    // Commands that name no node
    destinations = {8'd5, 8'd6, 8'h10, 8'h80, 8'hff};
    for (int i = 0; i < destinations.size(); i++) begin
      command_lookup(bytes, 0, 0, 0, '1);
      bytes[0] = destinations[i];
      error_command(-1, bytes, ST_NONE, $sformatf("destination 0x%02x", destinations[i]));
      bytes = {destinations[i], OP_READ_REQUEST, 8'h00, 8'h00, ST_NONE};
      error_command(-1, bytes, ST_NONE, $sformatf("destination 0x%02x read", destinations[i]));
    end
    // A new first byte inside an unfinished command abandons it
    for (int node = 0; node < 2; node++) begin
      command_lookup(bytes, node, 0, 0, '1);
      request = new(-1, bytes[0:9]);
      request.lasts[9] = 0;
      ring_push(request);
      poll(node, status);
      if (status != ST_ACCEPTED) bench_fail($sformatf("command after an abandoned one: status %s", status_name(status)));
      // Stray valid bytes outside a command pass unchanged
      bytes = {8'h00, 8'h01, 8'h00, 8'h55};
      request = new(-1, bytes);
      foreach (request.firsts[i]) begin
        request.firsts[i] = 0;
        request.lasts[i] = (i == 3);
      end
      ring_push(request);
    end
    command_counter(bytes, OP_READ_REQUEST, 0, 0);
    request = new(-1, bytes[0:2]);
    request.lasts[2] = 0;
    ring_push(request);
    check_counter(0, plan.stages[0].rules[0]);
    // Errors and busy at a waiting node: busy comes first
    traffic_percent = 100;
    core_cycles(60);
    command_lookup(bytes, 1, 0, plan.position_values[plan.stages[1].select[0]][0],
                   plan.stages[1].lookup_words[0][plan.position_values[plan.stages[1].select[0]][0]]);
    error_command(1, bytes, ST_ACCEPTED, "waiting write");
    command_mask(bytes, 1, 0);
    bytes[3] = 8'd1;
    ring_command(1, bytes, status, 0);
    if (status != ST_BUSY) bench_fail($sformatf("bad command at a waiting node: status %s, expected busy", status_name(status)));
    traffic_percent = 70;
    poll(1, status);
    ring_gap_percent = 0;
    progress("framing cases done");
    drain();
    check_counters(2);
  endtask

  // Ring reset in each cycle of a pending write
  task automatic test_ring_reset();
    byte unsigned bytes[$];
    byte unsigned status;
    host_request request;
    bitmap_t word;
    int lookup;
    int address;
    int second_address;
    int keys[$];
    longint node_edge;
    plan = new(2, 3, 6, 2, 0);
    core_limit = 50000;
    configure(4'b0101);
    traffic_percent = 80;
    traffic_on = 1;
    for (int offset = 0; offset < 16; offset++) begin
      int k;
      k = (offset % 2) * 2;
      lookup = $urandom_range(LOOKUPS - 2);
      keys.delete();
      foreach (plan.stages[k].lookup_words[lookup][a]) keys.push_back(a);
      address = keys[0];
      second_address = keys[1];
      word = plan.stages[k].lookup_words[lookup][address];
      word[plan.stages[k].rules[offset % plan.stages[k].rules.size()]] ^= 1'b1;
      command_lookup(bytes, k, lookup, address, word);
      while (outstanding[k]) @(negedge ring_clk);
      outstanding[k] = 1;
      request = new(k, bytes);
      fork
        ring_send(request, status);
        begin
          // Reset at a fixed ring edge after the status byte reached the node
          while (request.command == null || request.command.status_ring < 0) ring_align();
          node_edge = request.command.status_ring + 1 + mat_model::position(k);
          while (ring_edge < node_edge + offset - 1) ring_align();
          reset_pulse(0, ring_reset_min());
        end
      join
      outstanding[k] = 0;
      wait_ring_ready();
      // A different command right away; the first may or may not have landed
      plan.stages[k].lookup_words[lookup][address] = word;
      word = plan.stages[k].lookup_words[lookup][second_address];
      word[plan.stages[k].rules[0]] ^= 1'b1;
      command_lookup(bytes, k, lookup, second_address, word);
      ring_command(k, bytes, status, 0);
      if (status != ST_ACCEPTED)
        bench_fail($sformatf("offset %0d: command after ring reset: status %s", offset, status_name(status)));
      plan.stages[k].lookup_words[lookup][second_address] = word;
      poll(k, status);
      // Settle the first word again
      write_lookup(k, lookup, address, plan.stages[k].lookup_words[lookup][address], status);
      progress($sformatf("ring reset %0d ring cycles after the write's status byte (first status %s)",
                         offset, status_name(request.command != null ? request.command.status : LOST)));
    end
    // Bytes sent during the reset are dropped, and the first byte after it is carried
    for (int round = 0; round < 4; round++) begin
      fork
        reset_pulse(0, ring_reset_min());
        begin
          while (!model.ring_in_reset) ring_align();
          command_counter(bytes, OP_READ_REQUEST, 0, 0);
          request = new(-1, bytes[0:2]);
          request.lasts[2] = 1;
          ring_push(request);
        end
      join
      ring_first_access();
    end
    // Ring resets with commands in flight to both loaded stages and the top
    reset_in_flight(1, 4, 4'b0101);
    // Ring reset that drops the top node's request before each core edge of its counter read
    traffic_percent = 0;
    core_cycles(LATENCY + 8);
    for (int delayed = 0; delayed < 2; delayed++)
      for (int edge_index = 2; edge_index <= 20; edge_index++) top_request_reset(edge_index, delayed);
    traffic_percent = 100;
    core_cycles(200);
    drain();
    check_counters(2);
  endtask

  // Send a read request to the top node and time a ring reset so that the request falls just
  // before core edge edge_index after the node takes the status byte. Without hits the read runs
  // at once, so every step of its handshake meets the fall in some call. The fall always comes a
  // whole number of ring periods after the rise, which leaves some core edges out, so a second
  // pass delays the read by one cycle with a hit of stage 0 when the read first asks for its slot.
  task automatic top_request_reset(int edge_index, bit delayed);
    byte unsigned bytes[$];
    byte unsigned status;
    host_request request;
    longint first;
    longint taken;
    longint first_core;
    longint target;
    longint fall_edge;
    longint assert_time;
    longint lengths[$];
    int rule;
    int bank;
    bit found;
    vector_t hit_header;
    longint hit_edge;
    bank = delayed ? edge_index % 2 : edge_index % BANKS;
    rule = plan.stages[bank / 2].rules[0];
    if (delayed && !find_header_stages(4'b0001, 0, hit_header)) begin
      bench_fail("no header hits stage 0");
      return;
    end
    while (outstanding[STAGES] || ring_queue.size() > 0) ring_align();
    outstanding[STAGES] = 1;
    // Find a start whose clock phase puts a ring edge well inside the wanted core cycle
    found = 0;
    for (int delay = 3; delay < 40 && !found; delay++) begin
      first = ring_edge + delay;
      taken = time_base.ring_time(first + 5);
      first_core = time_base.core_time(time_base.core_cycle(taken) + 1);
      for (int n = 1; n < 16 && !found; n++) begin
        fall_edge = first + 5 + n;
        target = time_base.ring_time(fall_edge);
        if (target > first_core + (edge_index - 2) * core_period + 100
            && target < first_core + (edge_index - 1) * core_period - 100) found = 1;
      end
    end
    if (!found) begin
      outstanding[STAGES] = 0;
      return;
    end
    command_counter(bytes, OP_READ_REQUEST, bank, rule);
    request = new(STAGES, bytes);
    while (ring_edge + 1 < first) ring_align();
    // The bank sees the read from core edge 5 after the status byte, so a hit registered on the
    // match port at that edge holds it back for one cycle
    if (delayed) begin
      core_align();
      hit_edge = time_base.core_cycle(taken);
      while (core_edge + 2 + header_queue.size() < hit_edge) push_bubbles(1);
      push_header(renumber(hit_header));
    end
    // Reset flops take the assertion at the third ring edge after it
    lengths.push_back(ring_reset_min());
    assert_time = clear_start(time_base.ring_time(fall_edge - 3) + ring_period / 2, lengths);
    fork
      ring_send(request, status);
      begin
        #(assert_time - $time);
        reset_pulse(0, ring_reset_min());
      end
    join
    outstanding[STAGES] = 0;
    wait_ring_ready();
    // The top node must take and finish a new read at once
    check_counter(bank, rule);
    progress($sformatf("top node request dropped before core edge %0d of its read%s (status %s)", edge_index,
                       delayed ? " held back by a hit" : "", status_name(status)));
  endtask

  // A junk byte for the last dropped edge and a poll for the first carried one. With a core reset
  // in the same window the node may still answer busy, and a second poll must then be accepted.
  task automatic ring_first_access(bit core_too = 0);
    host_request junk;
    host_request request;
    byte unsigned bytes[$];
    byte unsigned status;
    ring_align();
    if (ring_queue.size() > 0) bench_fail("ring queue not empty at a reset release");
    while (ring_edge + 1 < model.ring_take_from - 1) ring_align();
    bytes = {8'h00, OP_POLL, 8'h00, 8'h00, ST_NONE};
    junk = new(-1, bytes);
    request = new(0, bytes);
    // Byte driven in the next cycle is dropped, the one after it is the first carried
    if (ring_edge + 1 == model.ring_take_from - 1) begin
      junk.bytes = {8'h33};
      junk.firsts = {1'b0};
      junk.lasts = {1'b0};
      junk.gaps = {0};
      ring_push(junk);
    end
    while (outstanding[0]) @(negedge ring_clk);
    outstanding[0] = 1;
    ring_send(request, status);
    outstanding[0] = 0;
    if (request.command == null || request.command.first_ring != model.ring_take_from)
      bench_fail("first access after a ring reset not in the first cycle");
    if (status == ST_BUSY && core_too) poll(0, status);
    if (status != ST_ACCEPTED) bench_fail($sformatf("first command after a ring reset: status %s", status_name(status)));
  endtask

  // Poll node n so that its byte 0 reaches the node at the first ring edge more than three ring
  // periods after core edge 5 of the core reset's release, where the interface ends the busy period
  task automatic core_first_command(int n, longint length);
    host_request request;
    byte unsigned bytes[$];
    byte unsigned status;
    longint release_ps;
    longint running;
    longint first_edge;
    longint drive;
    while (!model.core_in_reset) ring_align();
    release_ps = model.core_reset_assert_ps + length;
    running = time_base.core_time(time_base.core_cycle(release_ps) + 5);
    first_edge = time_base.ring_cycle(running + 3 * ring_period) + 1;
    drive = first_edge - 1 - mat_model::position(n);
    while (outstanding[n]) ring_align();
    outstanding[n] = 1;
    while (ring_edge + 1 < drive) ring_align();
    if (ring_edge + 1 != drive || ring_queue.size() > 0) begin
      bench_fail($sformatf("no room for a poll of node %0d in the first ring cycle after a core reset", n));
      outstanding[n] = 0;
      return;
    end
    bytes = {byte'(n), OP_POLL, 8'h00, 8'h00, ST_NONE};
    request = new(n, bytes);
    ring_send(request, status);
    outstanding[n] = 0;
    if (request.command == null || request.command.first_ring != drive)
      bench_fail($sformatf("poll of node %0d not driven in ring cycle %0d", n, drive));
    if (status == ST_BUSY)
      bench_fail($sformatf("node %0d busy at ring edge %0d, more than three ring cycles after core edge 5 of the release",
                           n, first_edge));
  endtask

  function automatic bit same_word(host_request a, host_request b);
    return a.node == b.node && a.bytes[2] == b.bytes[2] && a.bytes[3] == b.bytes[3];
  endfunction

  // An accepted write completes the writes accepted before it since the last reset, and supersedes
  // older writes of its word
  function automatic void log_write(host_request entry, byte unsigned status);
    int i;
    entry.accepted = (status == ST_ACCEPTED);
    entry.reset_count = resets_applied;
    if (entry.accepted) begin
      i = 0;
      while (i < write_log.size()) begin
        if (write_log[i].node == entry.node
            && ((write_log[i].accepted && write_log[i].reset_count == resets_applied) || same_word(write_log[i], entry)))
          write_log.delete(i);
        else
          i++;
      end
    end
    write_log.push_back(entry);
  endfunction

  // Random writes to stage k that give up a busy command once the writers are told to stop
  task automatic tolerant_writes(int k);
    byte unsigned bytes[$];
    byte unsigned status;
    host_request request;
    mat_stage_plan stage;
    int lookup;
    int address;
    int rule;
    int keys[$];
    bitmap_t word;
    bitmap_t mask;
    stage = plan.stages[k];
    writers_running++;
    while (writers_on) begin
      case ($urandom_range(3))
        0, 1: begin
          lookup = $urandom_range(LOOKUPS - 1);
          keys.delete();
          foreach (stage.lookup_words[lookup][a]) keys.push_back(a);
          address = keys[$urandom_range(keys.size() - 1)];
          word = stage.lookup_words[lookup][address];
          foreach (stage.rules[i]) if ($urandom_range(3) == 0) word[stage.rules[i]] = ~word[stage.rules[i]];
          stage.lookup_words[lookup][address] = word;
          command_lookup(bytes, k, lookup, address, word);
        end
        2: begin
          rule = stage.rules[$urandom_range(stage.rules.size() - 1)];
          stage.actions[rule] = plan.random_action(k, rule);
          command_action(bytes, k, rule, stage.actions[rule]);
        end
        default: begin
          mask = stage.mask;
          rule = stage.rules[$urandom_range(stage.rules.size() - 1)];
          mask[rule] = ~mask[rule];
          stage.mask = mask;
          command_mask(bytes, k, mask);
        end
      endcase
      while (outstanding[k]) @(negedge ring_clk);
      outstanding[k] = 1;
      forever begin
        request = new(k, bytes);
        ring_send(request, status);
        if (status != ST_BUSY || !writers_on) break;
        busy_seen++;
        ring_cycles(random_range(1, 6));
      end
      outstanding[k] = 0;
      request = new(k, bytes);
      log_write(request, status);
      ring_cycles(random_range(0, 8));
    end
    writers_running--;
  endtask

  // Send again every write of stage k that no later command confirmed, then reload what a core
  // reset cleared, selects first and the mask last
  task automatic settle_stage(int k, bit reload);
    host_request entries[$];
    byte unsigned bytes[$];
    byte unsigned status;
    foreach (write_log[i]) if (write_log[i].node == k) entries.push_back(write_log[i]);
    foreach (entries[i]) begin
      if (reload && entries[i].bytes[2] == TABLE_MASK) continue;
      ring_command(k, entries[i].bytes, status, 1, 1);
      if (status != ST_ACCEPTED)
        bench_fail($sformatf("stage %0d: write sent again after a reset: status %s", k, status_name(status)));
    end
    if (reload) restore_stage(k);
    bytes = {byte'(k), OP_POLL, 8'h00, 8'h00, ST_NONE};
    ring_command(k, bytes, status, 1, 1);
    if (status != ST_ACCEPTED) bench_fail($sformatf("stage %0d: poll after a reset: status %s", k, status_name(status)));
  endtask

  // A core reset sets every select to byte 0, and a mask write that straddles the reset can land
  // after it. Headers carry a fixed byte 0 from here on, and every lookup holds a word for it.
  task automatic cover_first_byte(int k);
    byte unsigned values[$];
    byte unsigned status;
    bitmap_t word;
    if (plan.position_values.exists(0)) values = plan.position_values[0];
    else values.push_back(byte'(plan.fixed_first));
    for (int l = 0; l < LOOKUPS - 1; l++) begin
      foreach (values[i]) begin
        if (plan.stages[k].lookup_words[l].exists(values[i])) continue;
        word = {$urandom, $urandom, $urandom, $urandom};
        write_lookup(k, l, values[i], word, status);
        if (status != ST_ACCEPTED) bench_fail($sformatf("stage %0d: word for byte 0 in lookup %0d: status %s", k, l, status_name(status)));
      end
    end
    // Confirm the last write before any reset can cancel it
    poll(k, status);
    if (status != ST_ACCEPTED) bench_fail($sformatf("stage %0d: poll after the words for byte 0: status %s", k, status_name(status)));
  endtask

  // Headers and commands to every loaded node, then a reset of minimum length at a random phase
  // (mode 0 core, 1 ring, 2 both from one start, 3 both overlapping from different starts, -1 any)
  task automatic reset_in_flight(int mode, int rounds, bit [3:0] which = 4'b1111);
    int kind;
    int in_flight;
    longint lengths[$];
    longint start;
    longint gap;
    string text;
    // Leave bubbles for the lookup writes
    traffic_percent = 80;
    if (mode != 1) begin
      if (plan.fixed_first < 0) plan.fixed_first = $urandom_range(255);
      fork
        if (which[0]) cover_first_byte(0);
        if (which[1]) cover_first_byte(1);
        if (which[2]) cover_first_byte(2);
        if (which[3]) cover_first_byte(3);
      join
    end
    for (int round = 0; round < rounds; round++) begin
      traffic_percent = ($urandom_range(2) == 0) ? 100 : random_range(50, 95);
      traffic_on = 1;
      background_on = 1;
      writers_on = 1;
      fork
        background_counters();
        if (which[0]) tolerant_writes(0);
        if (which[1]) tolerant_writes(1);
        if (which[2]) tolerant_writes(2);
        if (which[3]) tolerant_writes(3);
      join_none
      core_cycles(random_range(40, 240));
      kind = (mode < 0) ? $urandom_range(3) : mode;
      // Random phase, moved clear of the clock edges before the bench wakes there
      lengths.delete();
      lengths = {core_reset_min(), ring_reset_min(), core_reset_min() + ring_reset_min()};
      start = clear_start($time + longint'($urandom_range(int'(ring_period) - 1)), lengths);
      #(start - $time);
      in_flight = 0;
      foreach (outstanding[n]) in_flight += outstanding[n];
      writers_on = 0;
      background_on = 0;
      case (kind)
        0: begin
          reset_pulse(core_reset_min(), 0);
          text = "core reset";
        end
        1: begin
          reset_pulse(0, ring_reset_min());
          text = "ring reset";
        end
        2: begin
          reset_pulse(core_reset_min(), ring_reset_min());
          text = "both resets from one start";
        end
        default: begin
          if ($urandom_range(1) == 0) begin
            gap = longint'($urandom_range(int'(core_reset_min()) - 1));
            reset_overlap(0, core_reset_min(), gap, ring_reset_min());
            text = $sformatf("core reset, ring reset %0d ps later", gap);
          end else begin
            gap = longint'($urandom_range(int'(ring_reset_min()) - 1));
            reset_overlap(gap, core_reset_min(), 0, ring_reset_min());
            text = $sformatf("ring reset, core reset %0d ps later", gap);
          end
        end
      endcase
      // Let the commands in flight end, then repair what the reset cut
      traffic_percent = 80;
      while (writers_running > 0 || background_running > 0) @(negedge ring_clk);
      if (kind != 1) wait_core_ready();
      if (kind != 0) wait_ring_ready();
      fork
        if (which[0]) settle_stage(0, kind != 1);
        if (which[1]) settle_stage(1, kind != 1);
        if (which[2]) settle_stage(2, kind != 1);
        if (which[3]) settle_stage(3, kind != 1);
      join
      write_log.delete();
      progress($sformatf("round %0d: %s of minimum length, %0d of %0d nodes with a command in flight", round, text,
                         in_flight, RING_NODES));
    end
  endtask

  // Header driven for the first edge that takes one, and one for the edge before
  task automatic core_first_access();
    vector_t v;
    core_align();
    while (core_edge + 2 < model.core_accept_from - 1) core_align();
    while (core_edge + 2 + header_queue.size() < model.core_accept_from - 1) push_bubbles(1);
    if (core_edge + 2 + header_queue.size() != model.core_accept_from - 1)
      bench_fail("no room for a header in the last cycle before a core reset ends");
    push_header(next_header());
    push_header(next_header());
    push_header(next_header());
  endtask

  // Core reset in each cycle of a counter read, and with a write waiting
  task automatic test_core_reset();
    byte unsigned bytes[$];
    byte unsigned status;
    host_request request;
    word_t value;
    int rule;
    longint node_ps;
    bitmap_t word;
    bitmap_t old_word;
    int lookup;
    int address;
    plan = new(1, 3, 6, 2, 0);
    plan.drop_percent = 0;
    core_limit = 60000;
    configure(4'b1111);
    traffic_percent = 85;
    traffic_on = 1;
    rule = plan.stages[0].rules[0];
    for (int offset = 0; offset < 24; offset++) begin
      core_cycles(16);
      command_counter(bytes, OP_READ_REQUEST, offset % 2, rule);
      while (outstanding[STAGES]) @(negedge ring_clk);
      outstanding[STAGES] = 1;
      request = new(STAGES, bytes);
      fork
        ring_send(request, status);
        begin
          while (request.command == null || request.command.status_ring < 0) core_align();
          node_ps = model.node_time(request.command.status_ring, STAGES);
          while ($time < node_ps + offset * core_period) core_align();
          reset_pulse(core_reset_min(), 0);
        end
      join
      outstanding[STAGES] = 0;
      // The read return after the reset can't carry a value
      command_counter(bytes, OP_READ_RETURN, offset % 2, rule);
      ring_command(STAGES, bytes, status);
      if (status == ST_ABORTED) ring_command(STAGES, bytes, status);
      if (status != ST_ERROR) bench_fail($sformatf("offset %0d: read return after core reset: status %s", offset, status_name(status)));
      check_counter(offset % 2, rule);
      if (offset % 6 == 5) restore_stage(0);
      progress($sformatf("core reset %0d core cycles after the read request's status byte", offset));
    end
    restore_all();
    // A write waiting at full rate is cancelled, reported aborted, and never replayed
    traffic_percent = 100;
    for (int round = 0; round < 2; round++) begin
      core_cycles(80);
      lookup = $urandom_range(LOOKUPS - 2);
      address = plan.position_values[plan.stages[1].select[lookup]][0];
      old_word = plan.stages[1].lookup_words[lookup][address];
      word = ~old_word;
      command_lookup(bytes, 1, lookup, address, word);
      ring_command(1, bytes, status);
      if (status != ST_ACCEPTED) bench_fail($sformatf("waiting write: status %s", status_name(status)));
      ring_cycles(3 + round * 7);
      reset_pulse(core_reset_min(), 0);
      core_first_access();
      wait_core_ready();
      poll(1, status);
      if (status != ST_ABORTED) bench_fail($sformatf("command after the cancelled write: status %s, expected aborted", status_name(status)));
      restore_all();
      core_cycles(200);
      progress($sformatf("cancelled write round %0d checked against the old word", round));
    end
    // Core resets in mid-traffic, with a header and a command in the first cycle after each
    for (int round = 0; round < 2; round++) begin
      core_cycles(100 + $urandom_range(100));
      fork
        begin
          reset_pulse(core_reset_min(), 0);
          core_first_access();
        end
        core_first_command(3 * round, core_reset_min());
      join
      core_cycles(60);
      restore_all();
    end
    // Core resets with commands in flight to every node
    reset_in_flight(0, 4);
    core_cycles(300);
    drain();
    check_counters(3);
  endtask

  // Minimum resets in each cycle of a transfer, then from random start states
  task automatic test_reset_min();
    byte unsigned bytes[$];
    byte unsigned status;
    host_request request;
    longint node_ps;
    longint low;
    longint high;
    longint target;
    longint lengths[$];
    int node;
    int mode;
    int index;
    int offset;
    int phase;
    int first_offset;
    int core_steps;
    int ring_steps;
    byte unsigned first_status;
    string text;
    plan = new(1, 3, 6, 2, 0);
    core_limit = 200000;
    configure(4'b1111);
    traffic_percent = 75;
    traffic_on = 1;
    // A core reset, alone or with the ring reset, is asserted inside each core cycle from before the
    // node takes the status byte (the request never rises) to after the ring side has seen the
    // acknowledge fall. A ring reset alone takes hold at each ring edge of that span. Each cycle is
    // met by a stage node and by the top node, and with the status byte in each quarter of its core
    // cycle for the ring reset, since the core side's state at a ring edge depends on that phase.
    first_offset = -int'(3 * ring_period / core_period) - 2;
    core_steps = 2 * (int'(6 * ring_period / core_period) + 14 - first_offset + 1);
    ring_steps = 8 * (int'((6 * ring_period + 14 * core_period) / ring_period) + 4);
    $display("mat_tb: %0d ps core and %0d ps ring resets, %0d steps each for the core reset and both, %0d for the ring reset",
             core_reset_min(), ring_reset_min(), core_steps, ring_steps);
    for (int step = 0; step < 2 * core_steps + ring_steps; step++) begin
      if (step < core_steps) begin
        mode = 0;
        index = step;
      end else if (step < core_steps + ring_steps) begin
        mode = 1;
        index = step - core_steps;
      end else begin
        mode = 2;
        index = step - core_steps - ring_steps;
      end
      node = (index % 2 == 1) ? STAGES : (index / 2) % STAGES;
      offset = (mode == 1) ? index / 8 : first_offset + index / 2;
      phase = (mode == 1) ? (index / 2) % 4 : (index / 2 + index % 2) % 4;
      // Mask writes of zero and counter reads or clears keep the tables predictable
      if (node == STAGES)
        command_counter(bytes, (index / 2) % 2 ? OP_CLEAR : OP_READ_REQUEST, (index / 2) % 8, plan.stages[(index / 2) % 8 / 2].rules[0]);
      else if (mode == 1) command_mask(bytes, node, plan.stages[node].mask);
      else command_mask(bytes, node, 0);
      while (outstanding[node]) @(negedge ring_clk);
      outstanding[node] = 1;
      while (ring_queue.size() > 0) ring_align();
      // The bytes go out from the next cycle on, so the node takes the status byte at a known edge.
      // Start in the ring cycle that puts that edge in the wanted quarter of its core cycle.
      for (int tries = 0; tries < 16; tries++) begin
        ring_align();
        node_ps = model.node_time(ring_edge + bytes.size(), node);
        if (4 * (node_ps - time_base.core_time(time_base.core_cycle(node_ps))) / core_period == phase) break;
      end
      request = new(node, bytes);
      lengths.delete();
      if (mode != 1) lengths.push_back(core_reset_min());
      if (mode != 0) lengths.push_back(ring_reset_min());
      if (mode == 1) begin
        // Ring reset flops take the assertion at the third ring edge after it
        low = node_ps + (offset - 3) * ring_period;
        high = low + ring_period;
      end else begin
        // Core reset flops take it at the third core edge after it
        low = time_base.core_time(time_base.core_cycle(node_ps) + offset);
        high = low + core_period;
      end
      target = clear_within(low + 80, high - 80, lengths);
      if (target < 0) begin
        bench_fail($sformatf("step %0d: no start between %0d and %0d ps clear of every clock edge", step, low, high));
        target = (low + high) / 2;
      end
      fork
        begin
          ring_send(request, status);
          outstanding[node] = 0;
        end
        begin
          while ($time + core_period < target) core_align();
          if (target > $time) #(target - $time);
          case (mode)
            0: reset_pulse(core_reset_min(), 0);
            1: reset_pulse(0, ring_reset_min());
            default: reset_pulse(core_reset_min(), ring_reset_min());
          endcase
          if (mode != 1) core_first_access();
        end
        if (mode == 0) core_first_command((node + 2) % RING_NODES, core_reset_min());
        if (mode != 0) begin
          while (!model.ring_in_reset) ring_align();
          ring_first_access(mode == 2);
        end
      join
      first_status = status;
      // Send again the command that the ring reset cut or may have dropped after accepting it
      if (mode != 0) begin
        ring_command(node, bytes, status, 1, 1);
        if (status != ST_ACCEPTED) bench_fail($sformatf("step %0d: command sent again: status %s", step, status_name(status)));
      end
      wait_core_ready();
      // Every node is usable again
      for (int n = 0; n < RING_NODES; n++) begin
        if (step % 6 != 0 && n != node && n != STAGES) continue;
        poll(n, status);
        if (status == ST_ABORTED) poll(n, status);
        if (status != ST_ACCEPTED) bench_fail($sformatf("step %0d: poll of node %0d: status %s", step, n, status_name(status)));
      end
      if (step == core_steps - 1) restore_all();
      if (mode == 1)
        text = $sformatf("ring reset holding at ring edge %0d", offset);
      else
        text = $sformatf("%s reset holding at core edge %0d", (mode == 0) ? "core" : "both", offset + 3);
      progress($sformatf("%s after node %0d took its status byte in quarter %0d of a core cycle (status %s)", text, node,
                         phase, status_name(first_status)));
    end
    restore_all();
    // Random traffic and commands before each reset, at a random phase
    reset_in_flight(-1, 24);
    core_cycles(300);
    drain();
    check_counters(2);
  endtask

  // Ring at its real period
  task automatic test_real_clocks();
    word_t value;
    byte unsigned status;
    plan = new(1, 2, 5, 1, 0);
    core_limit = 40000;
    configure(4'b1001);
    traffic_percent = 90;
    traffic_on = 1;
    background_on = 1;
    fork
      background_counters();
      update_stage(0, 6);
    join_none
    core_cycles(2000);
    background_on = 0;
    while (outstanding[STAGES] || outstanding[0]) @(negedge ring_clk);
    progress("traffic with commands done");
    reset_pulse(0, ring_reset_min());
    ring_first_access();
    reset_pulse(core_reset_min(), 0);
    core_first_access();
    wait_core_ready();
    fork
      restore_stage(0);
      restore_stage(3);
    join
    core_cycles(600);
    drain();
    check_counters(2, 4'b1001);
  endtask

  // A seeded mix of everything
  task automatic test_random();
    byte unsigned status;
    byte unsigned bytes[$];
    plan = new(random_range(1, 2), random_range(2, 4), random_range(4, 10), random_range(1, 3), 1);
    core_limit = 60000;
    configure(4'b1111);
    traffic_on = 1;
    for (int phase = 0; phase < 12; phase++) begin
      traffic_percent = ($urandom_range(2) == 0) ? 100 : random_range(50, 99);
      ring_gap_percent = ($urandom_range(3) == 0) ? 30 : 0;
      background_on = 1;
      updating = 1;
      fork
        background_counters();
        begin
          update_stage($urandom_range(STAGES - 1), random_range(2, 6));
          updating = 0;
        end
      join_none
      core_cycles(random_range(300, 900));
      background_on = 0;
      // Leave bubbles so that waiting writes and counter reads can finish
      traffic_percent = 80;
      while (updating || background_running > 0) @(negedge ring_clk);
      for (int n = 0; n < RING_NODES; n++) while (outstanding[n]) @(negedge ring_clk);
      case ($urandom_range(5))
        0: begin
          reset_pulse(core_reset_min(), 0);
          core_first_access();
          wait_core_ready();
          restore_all();
        end
        1: begin
          reset_pulse(0, ring_reset_min());
          ring_first_access();
        end
        2: begin
          command_lookup(bytes, $urandom_range(STAGES - 1), 0, 0, 0);
          bytes[1] = 8'($urandom_range(6, 255));
          error_command(int'(bytes[0]), bytes, ST_ERROR, "random bad opcode");
        end
        default: ;
      endcase
      progress($sformatf("phase %0d", phase));
    end
    ring_gap_percent = 0;
    drain();
    check_counters(3);
  endtask

  // Test selection
  initial begin
    wait (started);
    power_up();
    case (test_name)
      "workload": test_workload();
      "match": test_match();
      "update": test_update();
      "counters": test_counters();
      "counter_reset": test_counter_reset();
      "ring_errors": test_ring_errors();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "reset_min": test_reset_min();
      "real_clocks": test_real_clocks();
      "random": test_random();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    ring_cycles(12);
    core_cycles(8);
    finish_run();
  end

endmodule
