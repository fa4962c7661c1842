// ============================================================================
// rsm_top_tb.sv: self-checking testbench of rsm_top
// ============================================================================

`timescale 1ns/1ps

module rsm_top_tb;

  import rsm_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      MAX_CYCLES   = 40000;
  localparam int      MAX_ERRORS   = 4;
  localparam int      WORD_BYTES   = 64;
  localparam int      LATENCY_MAX  = 16;
  localparam int      DISABLE_SEEN = 16;
  localparam realtime DRIVE        = 0.1ns;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         eg_valid;
  logic         eg_ready;
  logic [511:0] eg_data;
  logic [6:0]   eg_bytes;
  logic         eg_sop;
  logic         eg_eop;
  logic [1:0]   eg_slice;
  logic [2:0]   eg_context;

  rsm_top dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_bytes   (eg_bytes),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_slice   (eg_slice),
    .eg_context (eg_context)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name;
  int    seed;
  real   period_ns;
  int    period_ps;
  int    cycle;
  int    errors;

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  initial begin
    scan_en  = 1'b0;
    scan_in  = '0;
    rst_n    = 1'b0;
    eg_ready = 1'b0;
    core_clk = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: no +period_ns given");
      $finish;
    end
    period_ps = int'(period_ns * 1000.0);
    void'($urandom(seed));
    $display("run %s seed %0d period %0d ps", test_name, seed, period_ps);
  end

  // Clock
  initial begin
    #1ns;
    forever begin
      #(realtime'(period_ps / 2) * 1ps);
      core_clk = 1'b1;
      #(realtime'(period_ps - period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Reset history
  // ==========================================================================

  // rst_n is held low from time zero, so every edge before the first one
  // counts as sampled low.
  bit low_at [int];

  function automatic bit sampled_low(int point);
    if (point < 1)
      return 1'b1;
    if (!low_at.exists(point))
      return 1'b0;
    return low_at[point];
  endfunction

  // Every block takes its reset value at edge t + 3 for rst_n sampled low at t
  function automatic bit reset_acts(int point);
    return sampled_low(point - 3);
  endfunction

  // Outputs are judged from the first edge at which reset has acted
  function automatic bit judged(int point);
    return point >= 4;
  endfunction

  int reset_release;

  task automatic pulse_reset(int cycles);
    @(edge_done);
    #(DRIVE);
    rst_n = 1'b0;
    repeat (cycles) @(edge_done);
    reset_release = cycle + 1;
    #(DRIVE);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Egress ready
  // ==========================================================================

  int ready_high_min = 1;
  int ready_high_max = 1;
  int ready_low_min  = 0;
  int ready_low_max  = 0;
  int ready_left;
  bit ready_level    = 1'b1;

  function automatic void ready_plan(int high_min, int high_max, int low_min, int low_max);
    ready_high_min = high_min;
    ready_high_max = high_max;
    ready_low_min  = low_min;
    ready_low_max  = low_max;
    ready_left     = 0;
  endfunction

  function automatic bit next_ready();
    if (ready_low_max == 0)
      return 1'b1;
    if (ready_high_max == 0)
      return 1'b0;
    if (ready_left <= 0) begin
      ready_level = !ready_level;
      ready_left  = ready_level ? pick(ready_high_min, ready_high_max)
                                : pick(ready_low_min, ready_low_max);
    end
    ready_left--;
    return ready_level;
  endfunction

  // ==========================================================================
  // Predictor state
  // ==========================================================================

  class packet;
    int           id;
    int           context_id;
    byte unsigned bytes [$];
    int           last_beat_edge;
  endclass

  packet      open_packet  [STREAMS][CONTEXT_IDS];
  int         open_edge    [STREAMS][CONTEXT_IDS];
  packet      complete     [STREAMS][$];
  int         word_index   [STREAMS];
  int         pending      [STREAMS][CONTEXT_IDS];
  bit [7:0]   expected     [STREAMS][CONTEXT_IDS];
  bit [7:0]   enable       [STREAMS];
  int         dark_from    [STREAMS][CONTEXT_IDS];
  int         dark_until   [STREAMS][CONTEXT_IDS];
  int         quiet_after  [STREAMS][CONTEXT_IDS];

  int         frame_state  [STREAMS];
  beat_t      frame_beat   [STREAMS][3];
  fabric_cell frame_source [STREAMS];
  int         frame_edge   [STREAMS];

  int         packet_count;
  int         packets_out;
  int         words_out;
  int         cells_good;
  int         cells_discarded;
  int         cells_missing;
  int         packets_dropped;
  int         cells_dropped;
  int         configs_applied;
  int         no_slot_starts;
  int         latency_worst;
  int         latency_count;
  bit         latency_check;

  localparam int NEVER = 32'h3fff_ffff;

  function automatic void clear_state(int point);
    for (int k = 0; k < STREAMS; k++) begin
      frame_state[k] = 0;
      enable[k]      = 8'hff;
      word_index[k]  = 0;
      complete[k].delete();
      for (int c = 0; c < CONTEXTS; c++) begin
        open_packet[k][c] = null;
        pending[k][c]     = 0;
        expected[k][c]    = 8'h00;
        dark_from[k][c]   = NEVER;
        dark_until[k][c]  = -1;
        quiet_after[k][c] = point + 4;
      end
    end
  endfunction

  // ==========================================================================
  // Cell acceptance
  // ==========================================================================

  function automatic bit parity_good(beat_t beat);
    return beat.par == lane_parity(beat.data);
  endfunction

  function automatic byte unsigned payload_byte(int k, int p);
    if (p < 24)
      return frame_beat[k][0].data[8*(p + 8) +: 8];
    if (p < 56)
      return frame_beat[k][1].data[8*(p - 24) +: 8];
    return frame_beat[k][2].data[8*(p - 56) +: 8];
  endfunction

  function automatic void drop_open(int k, int c, int commit_edge);
    open_packet[k][c] = null;
    packets_dropped++;
    if (quiet_after[k][c] < commit_edge + 5)
      quiet_after[k][c] = commit_edge + 5;
  endfunction

  function automatic void config_write(int k, logic [63:0] header, logic [7:0] value,
                                       int first_edge, int commit_edge);
    if (header[31:24] != 8'h00)
      return;
    configs_applied++;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (enable[k][c] && !value[c]) begin
        if (open_packet[k][c] != null)
          drop_open(k, c, commit_edge);
        dark_from[k][c]  = commit_edge + DISABLE_SEEN;
        dark_until[k][c] = NEVER;
      end
      if (!enable[k][c] && value[c]) begin
        dark_until[k][c]  = first_edge + 4;
        quiet_after[k][c] = commit_edge + DISABLE_SEEN;
      end
    end
    enable[k] = value;
  endfunction

  // The cell's state commits at the edge that registers beat 2 in the slice,
  // three edges after its launch.
  function automatic void accept_cell(int k, int last_edge);
    logic [63:0] header;
    int          c;
    int          length;
    int          commit_edge;
    bit [7:0]    sequence_number;
    bit          start;
    bit          stop;
    packet       item;
    fabric_cell  source;

    commit_edge = last_edge + 3;
    source      = frame_source[k];
    for (int b = 0; b < 3; b++)
      if (!parity_good(frame_beat[k][b])) begin
        cells_discarded++;
        return;
      end
    header = frame_beat[k][0].data[63:0];
    if (header[5]) begin
      config_write(k, header, frame_beat[k][0].data[71:64], frame_edge[k], commit_edge);
      return;
    end
    c        = int'(header[2:0]);
    length   = int'(header[14:8]);
    sequence_number = header[23:16];
    start    = header[3];
    stop     = header[4];
    if (length == 0 || length > CELL_BYTES || c >= CONTEXTS || !enable[k][c]) begin
      cells_discarded++;
      if (c >= CONTEXTS)
        cells_missing++;
      return;
    end
    cells_good++;

    // Steps 1 to 3: sequence, gap, new start
    if (open_packet[k][c] != null && sequence_number != expected[k][c])
      drop_open(k, c, commit_edge);
    expected[k][c] = sequence_number + 8'd1;
    if (start && open_packet[k][c] != null)
      drop_open(k, c, commit_edge);

    // Step 4: slot
    if (start) begin
      if (source != null && source.no_slot) begin
        if (pending[k][c] != 2)
          fail($sformatf("bench: stream %0d context %0d start marked as finding no slot with %0d slots held",
                         k, c, pending[k][c]));
        no_slot_starts++;
        cells_dropped++;
        return;
      end
      if (source != null && !source.gated && pending[k][c] >= 2)
        fail($sformatf("bench: stream %0d context %0d start sent past the count rule with both slots held", k, c));
      item                = new();
      item.id             = packet_count++;
      item.context_id     = c;
      open_packet[k][c]   = item;
      open_edge[k][c]     = frame_edge[k];
    end

    // Steps 5 to 7: join, length limit, append
    item = open_packet[k][c];
    if (item == null) begin
      cells_dropped++;
      return;
    end
    if (item.bytes.size() + length > PACKET_BYTES) begin
      drop_open(k, c, commit_edge);
      cells_dropped++;
      return;
    end
    for (int p = 0; p < length; p++)
      item.bytes.push_back(payload_byte(k, p));
    if (stop) begin
      item.last_beat_edge = last_edge;
      complete[k].push_back(item);
      pending[k][c]++;
      open_packet[k][c] = null;
    end
  endfunction

  // Framing as the top sees the beats: a beat captured while reset acts is lost
  function automatic void take_beat(launch entry);
    int k;
    k = entry.stream;
    if (reset_acts(entry.edge_number + 1) || !entry.beat.valid) begin
      frame_state[k] = 0;
      return;
    end
    if (entry.beat.sop) begin
      frame_beat[k][0] = entry.beat;
      frame_source[k]  = entry.source;
      frame_edge[k]    = entry.edge_number;
      frame_state[k]   = 1;
      return;
    end
    if (frame_state[k] == 0)
      return;
    frame_beat[k][frame_state[k]] = entry.beat;
    frame_state[k]++;
    if (frame_state[k] == 3) begin
      frame_state[k] = 0;
      accept_cell(k, entry.edge_number);
    end
  endfunction

  // ==========================================================================
  // Egress checks
  // ==========================================================================

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         sop;
    logic         eop;
    logic [1:0]   slice_id;
    logic [2:0]   context_id;
  } word_t;

  word_t held_word;
  bit    held;
  int    first_seen;
  int    load_from;
  int    load_until;
  int    load_moves;

  function automatic void check_word(word_t word, int sample);
    int           k;
    int           m;
    int           count;
    bit           last;
    packet        item;
    logic [511:0] data;
    int           latency;

    k = int'(word.slice_id);
    if (complete[k].size() == 0) begin
      fail($sformatf("unexpected word from slice %0d context %0d (sop %0b eop %0b bytes %0d)",
                     k, word.context_id, word.sop, word.eop, word.bytes));
      return;
    end
    item  = complete[k][0];
    m     = word_index[k];
    count = item.bytes.size() - WORD_BYTES * m;
    last  = count <= WORD_BYTES;
    if (!last)
      count = WORD_BYTES;
    data = '0;
    for (int i = 0; i < count; i++)
      data[8*i +: 8] = item.bytes[WORD_BYTES*m + i];

    if (int'(word.context_id) != item.context_id || word.sop != (m == 0) || word.eop != last ||
        int'(word.bytes) != count || word.data !== data) begin
      fail($sformatf("slice %0d packet %0d (context %0d, %0d bytes) word %0d: got context %0d sop %0b eop %0b bytes %0d, expected sop %0b eop %0b bytes %0d%s",
                     k, item.id, item.context_id, item.bytes.size(), m, word.context_id,
                     word.sop, word.eop, word.bytes, m == 0, last, count,
                     (word.data !== data) ? ", data differs" : ""));
      for (int i = 0; i < WORD_BYTES; i++)
        if (word.data[8*i +: 8] !== data[8*i +: 8]) begin
          $display("  first differing byte %0d: got %02h expected %02h", i, word.data[8*i +: 8],
                   data[8*i +: 8]);
          break;
        end
    end

    if (m == 0) begin
      latency = first_seen - 1 - item.last_beat_edge;
      if (latency > latency_worst)
        latency_worst = latency;
      latency_count++;
      if (latency_check && latency > LATENCY_MAX)
        fail($sformatf("slice %0d packet %0d: first word %0d cycles after its last beat",
                       k, item.id, latency));
    end

    words_out++;
    word_index[k]++;
    if (last) begin
      void'(complete[k].pop_front());
      word_index[k] = 0;
      pending[k][item.context_id]--;
      packets_out++;
      if (quiet_after[k][item.context_id] < sample + 6)
        quiet_after[k][item.context_id] = sample + 6;
    end
  endfunction

  // ==========================================================================
  // Arbiter turns
  // ==========================================================================

  // The FIFO counts at most 64 words granted and not yet moved, and the skid
  // and output registers hold two more, so the 67th word moved after an edge
  // was granted after it.
  localparam int IN_FLIGHT = 66;

  bit turns_on      = 1'b0;
  int turns_moved   = 0;
  int turns_checked = 0;
  int turns_recent  [$];

  function automatic int words_waiting(int k);
    int count;
    count = -word_index[k];
    foreach (complete[k][i])
      count += (complete[k][i].bytes.size() + WORD_BYTES - 1) / WORD_BYTES;
    return count;
  endfunction

  // Words leave in grant order, so a slice whose predicted words outnumber
  // those it has moved still had a word to grant when this word was granted.
  function automatic void check_turns(int k);
    bit waiting_all;
    bit seen [STREAMS];
    seen = '{default: 1'b0};
    turns_moved++;
    turns_recent.push_back(k);
    if (turns_recent.size() > STREAMS)
      void'(turns_recent.pop_front());
    if (turns_moved <= IN_FLIGHT + STREAMS - 1)
      return;

    waiting_all = 1'b1;
    for (int slice = 0; slice < STREAMS; slice++)
      if (words_waiting(slice) < 1)
        waiting_all = 1'b0;
    if (!waiting_all)
      return;

    foreach (turns_recent[i])
      seen[turns_recent[i]] = 1'b1;
    for (int slice = 0; slice < STREAMS; slice++)
      if (!seen[slice])
        fail($sformatf("slice %0d waited through words %0d to %0d (slices %p) with every slice waiting",
                       slice, turns_moved - STREAMS + 1, turns_moved, turns_recent));
    turns_checked++;
  endfunction

  function automatic void check_egress(int sample);
    word_t word;
    word = {eg_data, eg_bytes, eg_sop, eg_eop, eg_slice, eg_context};
    if (reset_acts(sample - 1) && eg_valid !== 1'b0)
      fail("eg_valid high after an edge at which reset acted");
    if (held && (eg_valid !== 1'b1 || word !== held_word))
      fail("egress word changed or withdrawn before it was taken");
    if (eg_valid === 1'b1 && !held)
      first_seen = sample;
    if (eg_valid === 1'b1 && (eg_bytes == 0 || int'(eg_bytes) > WORD_BYTES))
      fail($sformatf("eg_bytes %0d out of range", eg_bytes));
    held      = eg_valid === 1'b1 && eg_ready !== 1'b1 && !reset_acts(sample);
    held_word = word;
    if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
      if (turns_on)
        check_turns(int'(eg_slice));
      check_word(word, sample);
      if (sample >= load_from && sample < load_until)
        load_moves++;
    end
  endfunction

  // ==========================================================================
  // Slot flag checks
  // ==========================================================================

  function automatic void check_flags(int sample, logic [63:0] flags);
    int       register_edge;
    bit [1:0] pair;
    register_edge = sample - 1;
    if (!judged(register_edge))
      return;
    if (reset_acts(register_edge)) begin
      if (flags !== '0)
        fail($sformatf("fc_slot_free %016h in reset, sampled at edge %0d", flags, sample));
      return;
    end
    if (reset_acts(register_edge - 1) || reset_acts(register_edge - 2))
      return;
    for (int k = 0; k < STREAMS; k++)
      for (int c = 0; c < CONTEXT_IDS; c++) begin
        pair = flags[16*k + 2*c +: 2];
        if (c >= CONTEXTS) begin
          if (pair != 2'b00)
            fail($sformatf("slot flags of missing context %0d on slice %0d", c, k));
        end else if (sample >= dark_from[k][c] && sample <= dark_until[k][c]) begin
          if (pair != 2'b00)
            fail($sformatf("slot flags %02b of disabled context %0d on slice %0d at edge %0d",
                           pair, c, k, sample));
        end else if (open_packet[k][c] != null && sample >= open_edge[k][c] + FC_LOOP) begin
          if (pair == 2'b11)
            fail($sformatf("both slots of context %0d on slice %0d free while a packet is open (start at edge %0d), edge %0d",
                           c, k, open_edge[k][c], sample));
        end else if (enable[k][c] && open_packet[k][c] == null && pending[k][c] == 0 &&
                     sample >= quiet_after[k][c] && sample > dark_until[k][c]) begin
          if (pair != 2'b11)
            fail($sformatf("slot flags %02b of idle context %0d on slice %0d at edge %0d",
                           pair, c, k, sample));
        end
      end
  endfunction

  // ==========================================================================
  // Edge process
  // ==========================================================================

  int   flags_checked;
  event edge_done;

  always @(posedge core_clk) begin
    cycle++;
    low_at[cycle] = !rst_n;
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run did not end");
      finish_bench();
    end

    if (judged(cycle - 1))
      check_egress(cycle);
    if (reset_acts(cycle))
      clear_state(cycle);

    while (launches.size() > 0 && launches[0].edge_number < cycle)
      take_beat(launches.pop_front());

    while (flags_checked < cycle - 1) begin
      flags_checked++;
      if (fc_at.exists(flags_checked)) begin
        check_flags(flags_checked, fc_at[flags_checked]);
        fc_at.delete(flags_checked - 16);
      end
    end

    if (errors >= MAX_ERRORS)
      finish_bench();
    eg_ready <= #(DRIVE) next_ready();
    -> edge_done;
  end

  // ==========================================================================
  // Traffic feeder
  // ==========================================================================

  // Each stream interleaves the cells of up to feed_open packets of
  // different contexts.
  bit         feed_on       [STREAMS];
  bit [7:0]   feed_contexts [STREAMS];
  int         feed_depth    = 12;
  int         feed_open     = 3;
  int         feed_profile  = 0;
  int         feed_error    = 0;
  int         feed_gap      = 0;
  int         feed_missing  = 0;
  int         feed_mixed    = 10;
  bit         feed_rotate   = 1'b0;
  int         rotation      [STREAMS];
  fabric_cell lane          [STREAMS][CONTEXT_IDS][$];

  function automatic int packet_length();
    int roll;
    roll = $urandom_range(99);
    case (feed_profile)
      1: return pick(1, 2 * CELL_BYTES);
      2: return CELL_BYTES * pick(1, 6);
      3: return 3 * CELL_BYTES;
      default:
        if (roll < 45) return pick(40, CELL_BYTES);
        else if (roll < 75) return pick(CELL_BYTES + 1, 600);
        else if (roll < 95) return pick(601, 1500);
        else return pick(1501, PACKET_BYTES);
    endcase
  endfunction

  function automatic void feed_cell(int k);
    int         active [$];
    int         idle [$];
    int         c;
    fabric_cell item;
    for (int i = 0; i < CONTEXTS; i++)
      if (feed_contexts[k][i]) begin
        if (lane[k][i].size() > 0)
          active.push_back(i);
        else
          idle.push_back(i);
      end
    if (idle.size() > 0 && (active.size() == 0 ||
                            (active.size() < feed_open && $urandom_range(99) < 50))) begin
      c = idle[$urandom_range(idle.size() - 1)];
      if (feed_rotate)
        for (int i = 1; i <= CONTEXTS; i++)
          if ((rotation[k] + i) % CONTEXTS inside {idle}) begin
            c = (rotation[k] + i) % CONTEXTS;
            break;
          end
      rotation[k] = c;
      lane[k][c] = packet_cells(k, c, packet_length(), $urandom_range(99) < feed_mixed, -1);
      active.push_back(c);
    end
    if (active.size() == 0)
      return;
    c    = active[$urandom_range(active.size() - 1)];
    item = lane[k][c].pop_front();
    if ($urandom_range(999) < feed_gap) begin
      item.sequence_number += 8'd1;
      item.build();
    end
    if ($urandom_range(999) < feed_error)
      item.corrupt($urandom_range(2));
    if (CONTEXTS < CONTEXT_IDS && $urandom_range(999) < feed_missing)
      send(missing_copy(item, pick(CONTEXTS, CONTEXT_IDS - 1)));
    send(item);
  endfunction

  initial begin
    forever begin
      @(edge_done);
      for (int k = 0; k < STREAMS; k++)
        if (feed_on[k])
          while (waiting[k].size() < feed_depth)
            feed_cell(k);
    end
  end

  // Stop feeding and send the rest of every open packet
  task automatic feed_stop();
    for (int k = 0; k < STREAMS; k++) begin
      feed_on[k] = 1'b0;
      for (int c = 0; c < CONTEXTS; c++)
        while (lane[k][c].size() > 0)
          send(lane[k][c].pop_front());
    end
  endtask

  task automatic feed_start(bit [7:0] contexts);
    for (int k = 0; k < STREAMS; k++) begin
      feed_contexts[k] = contexts;
      feed_on[k]       = 1'b1;
    end
  endtask

  // ==========================================================================
  // Stimulus utilities
  // ==========================================================================

  function automatic bit all_out();
    for (int k = 0; k < STREAMS; k++)
      if (complete[k].size() > 0)
        return 1'b0;
    return launches.size() == 0 && !held;
  endfunction

  // Test code steps on edge_done, so cycle is the number of the last edge
  task automatic wait_cycles(int count);
    repeat (count) @(edge_done);
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (!streams_idle() && cycle - start < limit)
      @(edge_done);
    wait_cycles(4);
    while (!all_out() && cycle - start < limit)
      @(edge_done);
    if (!streams_idle() || !all_out()) begin
      fail($sformatf("cells still queued or packets still expected after %0d cycles", limit));
      for (int k = 0; k < STREAMS; k++)
        foreach (complete[k][i])
          if (i < 4)
            $display("  slice %0d packet %0d context %0d, %0d bytes, %0d words out",
                     k, complete[k][i].id, complete[k][i].context_id,
                     complete[k][i].bytes.size(), (i == 0) ? word_index[k] : 0);
      finish_bench();
    end
  endtask

  // A context is quiet once its flags must read free
  task automatic wait_quiet(int k, int c);
    while (open_packet[k][c] != null || pending[k][c] != 0 || cycle < quiet_after[k][c] + 2)
      @(edge_done);
  endtask

  task automatic start_run();
    @(edge_done);
    clear_state(0);
    repeat (6) @(edge_done);
    reset_release = cycle + 1;
    #(DRIVE);
    rst_n = 1'b1;
    wait_cycles(12);
  endtask

  task automatic end_run(int limit);
    feed_stop();
    wait_idle(limit);
    wait_cycles(30);
    $display("cycles %0d, packets %0d out of %0d, words %0d, cells %0d good %0d discarded (%0d to missing contexts) %0d dropped, packets dropped %0d, configs %0d",
             cycle, packets_out, packet_count, words_out, cells_good, cells_discarded,
             cells_missing, cells_dropped, packets_dropped, configs_applied);
    finish_bench();
  endtask

  function automatic fabric_cell directed(int k, int c, bit start, bit stop, int length);
    fabric_cell item;
    item = data_cell(k, c, start, stop, length);
    item.build();
    return item;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    feed_profile = 0;
    feed_open    = 3;
    feed_depth   = 12;
    ready_plan(1, 1, 0, 0);
    feed_start(CONTEXT_MASK);
    wait_cycles(1500);
    load_from  = cycle;
    load_until = cycle + 5000;
    wait_cycles(5000);
    $display("FIGURE egress_load_pct %0d", load_moves * 100 / (load_until - load_from));
    end_run(6000);
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    int lengths [$] = '{1, 2, 31, 32, 33, 63, 64, 65, 88, 89, 128, 129, 176, 264, 265, 500,
                        1024, 1500, 2047, 2048};
    int k;
    latency_check = 1'b1;
    ready_plan(1, 1, 0, 0);
    for (int round = 0; round < 2; round++)
      foreach (lengths[i]) begin
        k = (i + round) % STREAMS;
        send_packet(k, (i + 3 * round) % CONTEXTS, lengths[i], round == 1);
        wait_idle(400);
        wait_cycles(3);
      end
    for (int i = 0; i < 12; i++) begin
      send_packet(i % STREAMS, pick(0, CONTEXTS - 1), pick(1, 800), 1'(i % 2));
      wait_idle(400);
    end
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_count < 50)
      fail($sformatf("only %0d packets measured", latency_count));
    end_run(500);
  endtask

  // ==========================================================================
  // Run: single slice at full rate
  // ==========================================================================

  task automatic single_phase(int k, int profile, bit [7:0] contexts, int cycles);
    int phase_start;
    int stalls;
    feed_profile     = profile;
    feed_rotate      = 1'b1;
    feed_open        = 1;
    feed_depth       = 16;
    feed_contexts[k] = contexts;
    feed_on[k]       = 1'b1;
    phase_start      = cycle;
    stalls           = fc_stalls[k];
    wait_cycles(cycles);
    $display("stream %0d: %0d edges held by the count rule, last at %0d, phase from %0d",
             k, fc_stalls[k] - stalls, last_fc_stall[k], phase_start);
    if (last_fc_stall[k] > phase_start + 60)
      fail($sformatf("stream %0d held a start for a slot credit %0d times, last at edge %0d (phase from %0d)",
                     k, fc_stalls[k] - stalls, last_fc_stall[k], phase_start));
    feed_on[k] = 1'b0;
  endtask

  task automatic run_single();
    int k;
    k = (seed + 1) % STREAMS;
    ready_plan(1, 1, 0, 0);
    single_phase(k, 2, CONTEXT_MASK, 2000);
    feed_stop();
    wait_idle(1500);
    single_phase(k, 3, 8'h0f, 3000);
    end_run(1500);
  endtask

  // ==========================================================================
  // Run: back-pressure
  // ==========================================================================

  task automatic run_backpressure();
    feed_profile = 0;
    feed_open    = 3;
    feed_depth   = 8;
    feed_start(CONTEXT_MASK);
    ready_plan(5, 120, 150, 500);
    wait_cycles(4000);
    ready_plan(1, 3, 1, 4);
    wait_cycles(2000);
    ready_plan(1, 40, 1, 300);
    wait_cycles(3000);
    ready_plan(1, 1, 0, 0);
    feed_stop();
    wait_idle(6000);

    // Backlog on every slice behind a stopped egress
    ready_plan(0, 0, 1, 1);
    for (int c = 0; c < CONTEXTS; c++)
      for (int k = 0; k < STREAMS; k++)
        send_packet(k, c, pick(1000, PACKET_BYTES), 1'($urandom_range(1)));
    while (!streams_idle())
      @(edge_done);
    wait_cycles(40);

    // One or two words out at a time, so the arbiter idles between grants
    turns_on = 1'b1;
    ready_plan(1, 2, 1, 6);
    wait_idle(4000);
    turns_on = 1'b0;
    $display("arbiter turns checked over %0d words", turns_checked);
    if (turns_checked < 100)
      fail($sformatf("only %0d words checked for arbiter turns", turns_checked));
    ready_plan(1, 1, 0, 0);
    end_run(1000);
  endtask

  // ==========================================================================
  // Run: parity
  // ==========================================================================

  // One packet of three cells with a bad beat, then a clean packet that must
  // still find a slot.
  task automatic bad_packet(int k, int c, int position, int b);
    cell_list cells;
    cells = packet_cells(k, c, 3 * CELL_BYTES, 1'b0, -1);
    cells[position].corrupt(b);
    foreach (cells[i])
      send(cells[i]);
    send_packet(k, c, pick(1, 3 * CELL_BYTES), 1'b1);
  endtask

  task automatic bad_config(int k, int b, bit [7:0] value);
    fabric_cell item;
    item = config_cell(k, 8'h00, {24'h0, value});
    item.build();
    item.corrupt(b);
    send(item);
  endtask

  task automatic run_parity();
    fabric_cell item;
    ready_plan(1, 1, 0, 0);

    // Bad beats in start, middle and end cells
    for (int position = 0; position < 3; position++)
      for (int b = 0; b < 3; b++)
        for (int k = 0; k < STREAMS; k++)
          bad_packet(k, (3 * position + b + k) % CONTEXTS, position, b);
    wait_idle(4000);

    // Bad configuration cells must change nothing
    for (int b = 0; b < 3; b++)
      for (int k = 0; k < STREAMS; k++) begin
        bad_config(k, b, 8'h00);
        send_packet(k, (b + k) % CONTEXTS, pick(1, 200));
        send_packet(k, (b + k + 4) % CONTEXTS, pick(1, 200));
      end
    wait_idle(2000);
    for (int k = 0; k < STREAMS; k++) begin
      item = config_cell(k, 8'h00, 32'h0000_00f7);
      item.build();
      send(item);
      for (int b = 0; b < 3; b++)
        bad_config(k, b, 8'hff);
      item = directed(k, 3, 1'b1, 1'b1, 60);
      item.gated = 1'b0;
      send(item);
      item = config_cell(k, 8'h00, 32'h0000_00ff);
      item.build();
      send(item);
      send_packet(k, 3, pick(1, 300));
    end
    wait_idle(2000);

    // Random errors under load
    feed_profile = 0;
    feed_open    = 3;
    feed_error   = 30;
    feed_start(CONTEXT_MASK);
    ready_plan(1, 30, 1, 10);
    wait_cycles(3000);
    ready_plan(1, 1, 0, 0);
    end_run(5000);
  endtask

  // ==========================================================================
  // Run: sequence
  // ==========================================================================

  task automatic run_sequence();
    fabric_cell item;
    cell_list   cells;
    int         c;
    int         target;
    ready_plan(1, 1, 0, 0);

    for (int k = 0; k < STREAMS; k++) begin
      c = k % CONTEXTS;

      // Gap inside a packet drops it, later cells join nothing
      cells = packet_cells(k, c, 4 * CELL_BYTES, 1'b0, -1);
      cells[2].sequence_number += 8'd1;
      cells[2].build();
      foreach (cells[i]) send(cells[i]);
      send_packet(k, c, 100);

      // Start cell with a gap opens normally and drops the open packet
      send(directed(k, c, 1'b1, 1'b0, 88));
      send(directed(k, c, 1'b0, 1'b0, 88));
      next_sequence[k][c] += 8'd37;
      send_packet(k, c, 300);

      // Start on an open packet with no gap
      send(directed(k, c, 1'b1, 1'b0, 50));
      send_packet(k, c, 120, 1'b1);

      // Middle and end cells with no packet open
      send(directed(k, c, 1'b0, 1'b0, 88));
      send(directed(k, c, 1'b0, 1'b1, 20));
      send_packet(k, c, 90);

      // Over-length at the end cell and inside the packet
      send_packet(k, c, PACKET_BYTES + 1);
      cells = packet_cells(k, c, PACKET_BYTES + 3 * CELL_BYTES, 1'b0, -1);
      foreach (cells[i]) send(cells[i]);
      send_packet(k, c, PACKET_BYTES, 1'b1);

      // Discarded cells leave no trace: the next cell reuses the sequence
      cells = packet_cells(k, c, 5 * CELL_BYTES, 1'b0, -1);
      send(cells[0]);
      item = data_cell(k, c, 1'b0, 1'b0, 0);
      item.sequence_number = cells[1].sequence_number;
      item.build();
      send(item);
      item = data_cell(k, c, 1'b0, 1'b1, pick(89, 127));
      item.sequence_number = cells[1].sequence_number;
      item.build();
      send(item);
      for (int m = CONTEXTS; m < CONTEXT_IDS; m++) begin
        send(missing_copy(cells[1], m));
        item = missing_copy(cells[1], m);
        item.is_start = 1'b1;
        item.is_end   = 1'b1;
        item.build();
        send(item);
      end
      send(cells[1]);

      // Cells cut short at beat 2 by an idle beat with good parity and by a
      // new sop, at beat 1 by a new sop, and stray beats
      item = directed(k, c, 1'b0, 1'b0, 88);
      item.sequence_number = cells[2].sequence_number;
      item.build();
      item.beats = 2;
      send(item);
      send(idle_beats(k, 1));
      send(cells[2]);
      for (int beats = 2; beats > 0; beats--) begin
        item = directed(k, c, 1'b0, 1'b0, 88);
        item.sequence_number = cells[3].sequence_number;
        item.build();
        item.beats = beats;
        send(item);
      end
      send(cells[3]);
      send(stray_beats(k, 2));
      send(cells[4]);
      send(stray_beats(k, 1));

      // Sequence wrap
      next_sequence[k][c] = 8'd250;
      send_packet(k, c, 12 * CELL_BYTES);

      // Each cell of a packet follows a copy of its header sent to a missing
      // context that folds onto the packet's context by the low bits or
      // modulo CONTEXTS
      for (int m = CONTEXTS; m < CONTEXT_IDS; m++)
        for (int fold = 0; fold < 2; fold++) begin
          target = (fold == 1) ? m % CONTEXTS : m % 4;
          cells  = packet_cells(k, target, 3 * CELL_BYTES, 1'b1, -1);
          foreach (cells[i]) begin
            send(missing_copy(cells[i], m));
            send(cells[i]);
          end
        end
    end
    wait_idle(4000);

    // Start with both slots taken by packets that cannot leave
    ready_plan(0, 0, 1, 1);
    for (int k = 0; k < STREAMS; k++) begin
      for (int n = 0; n < 2; n++)
        for (int other = 1; other < 4; other++)
          send_packet(k, other, PACKET_BYTES);
      send_packet(k, 0, 100);
      send_packet(k, 0, 60);
    end
    while (!streams_idle())
      @(edge_done);
    wait_cycles(40);
    for (int k = 0; k < STREAMS; k++) begin
      item = directed(k, 0, 1'b1, 1'b0, 88);
      item.gated   = 1'b0;
      item.no_slot = 1'b1;
      send(item);
      send(directed(k, 0, 1'b0, 1'b1, 88));
      send_packet(k, 0, 200);
    end
    wait_cycles(200);
    ready_plan(1, 1, 0, 0);
    wait_idle(3000);
    if (no_slot_starts != STREAMS)
      fail($sformatf("bench: %0d starts met full slots, expected %0d", no_slot_starts, STREAMS));

    // Sequence state after a reset: any start opens, a middle joins nothing
    for (int k = 0; k < STREAMS; k++)
      send(directed(k, 1, 1'b1, 1'b0, 88));
    wait_cycles(20);
    pulse_reset(2);
    wait_cycles(8);
    for (int k = 0; k < STREAMS; k++) begin
      send(directed(k, 1, 1'b0, 1'b1, 88));
      next_sequence[k][1] = 8'($urandom);
      send_packet(k, 1, 400);
    end
    end_run(2000);
  endtask

  // ==========================================================================
  // Run: flow control
  // ==========================================================================

  // Exact loop: a start launched at edge e shows its slot taken in the flags
  // sampled at edge e + 9 and not before.
  task automatic probe_loop(int k, int c);
    fabric_cell  item;
    int          launched;
    logic [63:0] flags_before;
    logic [63:0] flags_after;
    wait_quiet(k, c);
    item            = directed(k, c, 1'b1, 1'b0, 88);
    item.gated      = 1'b0;
    item.not_before = cycle + 2;
    send(item);
    while (item.launch_edge < 0)
      @(edge_done);
    launched = item.launch_edge;
    while (cycle < launched + FC_LOOP + 2)
      @(edge_done);
    flags_before = fc_at[launched + FC_LOOP - 1];
    flags_after  = fc_at[launched + FC_LOOP];
    if (flags_before[16*k + 2*c +: 2] != 2'b11 || flags_after[16*k + 2*c +: 2] != 2'b10)
      fail($sformatf("slice %0d context %0d start at edge %0d: flags %02b at +%0d and %02b at +%0d, expected 11 then 10",
                     k, c, launched, flags_before[16*k + 2*c +: 2], FC_LOOP - 1,
                     flags_after[16*k + 2*c +: 2], FC_LOOP));
    send(directed(k, c, 1'b0, 1'b1, 40));
  endtask

  task automatic run_flowcontrol();
    int stalls;
    ready_plan(1, 1, 0, 0);
    fork
      probe_loop(0, 1);
      probe_loop(1, 2 % CONTEXTS);
      probe_loop(2, 3 % CONTEXTS);
      probe_loop(3, 5 % CONTEXTS);
    join
    wait_idle(500);

    feed_profile = 1;
    feed_open    = 2;
    feed_depth   = 8;
    for (int k = 0; k < STREAMS; k++) begin
      feed_contexts[k] = 8'b11 << (2 * k % (CONTEXTS - 1));
      feed_on[k]       = 1'b1;
    end
    stalls = fc_stalls[0] + fc_stalls[1] + fc_stalls[2] + fc_stalls[3];
    ready_plan(1, 12, 1, 20);
    wait_cycles(4000);
    ready_plan(1, 3, 5, 60);
    wait_cycles(3000);
    if (fc_stalls[0] + fc_stalls[1] + fc_stalls[2] + fc_stalls[3] - stalls < 200)
      fail("the count rule seldom held a start, so slots were never short");
    ready_plan(1, 1, 0, 0);
    end_run(3000);
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================

  function automatic void write_enable(int k, bit [7:0] value, bit [7:0] address = 8'h00);
    fabric_cell item;
    item = config_cell(k, address, {24'($urandom), value});
    item.build();
    send(item);
  endfunction

  task automatic run_config();
    fabric_cell item;
    int  c;
    int  other;
    ready_plan(1, 1, 0, 0);

    for (int k = 0; k < STREAMS; k++) begin
      c     = (k + 2) % CONTEXTS;
      other = (k + 5) % CONTEXTS;

      // Disable mid-packet: the open packet drops, later cells are discarded
      send(directed(k, c, 1'b1, 1'b0, 88));
      send(directed(k, c, 1'b0, 1'b0, 88));
      write_enable(k, ~(8'h1 << c));
      send(directed(k, c, 1'b0, 1'b1, 88));
      item = directed(k, c, 1'b1, 1'b1, 30);
      item.gated = 1'b0;
      send(item);
      send_packet(k, other, 500);
    end
    wait_cycles(120);
    for (int k = 0; k < STREAMS; k++) begin
      c = (k + 2) % CONTEXTS;

      // Re-enabled: cells drop until a start, which sets the sequence
      write_enable(k, 8'hff);
      send(directed(k, c, 1'b0, 1'b0, 88));
      send(directed(k, c, 1'b0, 1'b1, 88));
      next_sequence[k][c] += 8'd9;
      send_packet(k, c, 700);

      // Writes to other addresses are ignored
      write_enable(k, 8'h00, 8'h01);
      write_enable(k, 8'h00, 8'h80);
      write_enable(k, 8'h00, 8'hff);
      send_packet(k, c, 90);
    end
    wait_idle(2000);

    // Configuration in stream order against the same context
    for (int k = 0; k < STREAMS; k++) begin
      c = (k + 1) % CONTEXTS;
      send_packet(k, c, 50);
      send(directed(k, c, 1'b1, 1'b0, 88));
      write_enable(k, ~(8'h1 << c));
      item = directed(k, c, 1'b1, 1'b1, 70);
      item.gated = 1'b0;
      send(item);
      send(directed(k, c, 1'b0, 1'b1, 88));
      write_enable(k, 8'hff);
      send_packet(k, c, 200);

      // A configuration cell leaves the sequence alone
      send(directed(k, c, 1'b1, 1'b0, 88));
      item = config_cell(k, 8'h00, 32'h0000_00ff);
      item.context_id = 3'(c);
      item.sequence_number   = next_sequence[k][c] + 8'd4;
      item.build();
      send(item);
      send(directed(k, c, 1'b0, 1'b1, 77));

      // Cut configuration cells write nothing and leave the next cell whole.
      // The end cell finds no packet open, so only its sequence counts.
      item = config_cell(k, 8'h00, 32'h0000_0000);
      item.build();
      item.beats = 2;
      send(item);
      send_packet(k, (c + 3) % CONTEXTS, 150);
      item = config_cell(k, 8'h00, 32'h0000_0000);
      item.build();
      item.beats = 1;
      send(item);
      send(directed(k, c, 1'b0, 1'b1, 60));
      send_packet(k, c, 130);
    end
    wait_idle(2000);

    // Disable during read-out: complete packets still leave
    ready_plan(0, 0, 1, 1);
    for (int k = 0; k < STREAMS; k++) begin
      send_packet(k, 4 % CONTEXTS, PACKET_BYTES);
      send_packet(k, 4 % CONTEXTS, 900);
      send_packet(k, 6 % CONTEXTS, 1200);
      send(directed(k, 6 % CONTEXTS, 1'b1, 1'b0, 88));
    end
    while (!streams_idle())
      @(edge_done);
    wait_cycles(30);
    ready_plan(1, 2, 1, 2);
    wait_cycles(20);
    for (int k = 0; k < STREAMS; k++)
      write_enable(k, 8'h00);
    wait_cycles(300);
    ready_plan(1, 1, 0, 0);
    wait_idle(2000);
    for (int k = 0; k < STREAMS; k++) begin
      write_enable(k, 8'hff);
      send_packet(k, 6 % CONTEXTS, 300);
    end
    wait_idle(1000);

    // Configuration against random traffic on the same streams
    feed_profile = 0;
    feed_open    = 3;
    feed_start(CONTEXT_MASK);
    ready_plan(1, 20, 1, 10);
    for (int round = 0; round < 12; round++) begin
      wait_cycles(250);
      for (int k = 0; k < STREAMS; k++)
        write_enable(k, (round % 3 == 2) ? 8'hff : 8'($urandom) | 8'h81);
    end
    for (int k = 0; k < STREAMS; k++)
      write_enable(k, 8'hff);
    ready_plan(1, 1, 0, 0);
    end_run(4000);
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================

  task automatic run_reset();
    fabric_cell item;
    int         release_edge;
    int         delivered;
    ready_plan(1, 1, 0, 0);

    // Reset in mid-traffic
    feed_profile = 0;
    feed_open    = 3;
    feed_start(CONTEXT_MASK);
    ready_plan(1, 10, 1, 10);
    wait_cycles(1500);
    pulse_reset(4);
    wait_cycles(1000);
    feed_stop();
    ready_plan(1, 1, 0, 0);
    wait_idle(3000);

    // One sampled low cycle while packets are read out
    for (int k = 0; k < STREAMS; k++)
      send_packet(k, k, PACKET_BYTES);
    while (words_out < 40)
      @(edge_done);
    pulse_reset(1);
    wait_cycles(30);
    wait_idle(2000);

    // Reset with the FIFO full
    ready_plan(0, 0, 1, 1);
    for (int k = 0; k < STREAMS; k++) begin
      send_packet(k, 2, PACKET_BYTES);
      send_packet(k, 3, 1000);
    end
    while (!streams_idle())
      @(edge_done);
    wait_cycles(40);
    ready_plan(1, 2, 1, 2);
    pulse_reset(3);
    ready_plan(1, 1, 0, 0);
    wait_cycles(40);
    wait_idle(2000);

    // Beats around the end of reset, eg_ready high throughout. Streams 0 and 1
    // launch beat 0 before the first accepted edge, streams 2 and 3 on and
    // after it, so exactly two packets come out of each round.
    for (int round = 0; round < 2; round++) begin
      wait_cycles(10);
      delivered = packets_out;
      release_edge = cycle + 6;
      fork
        pulse_reset(4);
      join_none
      wait_cycles(2);
      for (int k = 0; k < STREAMS; k++) begin
        item = directed(k, k, 1'b1, (k % 2) == round, 88);
        item.gated      = 1'b0;
        item.not_before = release_edge + k;
        send(item);
        send(directed(k, k, 1'b0, 1'b1, 88));
      end
      wait_cycles(10);
      if (reset_release != release_edge)
        fail($sformatf("bench: reset released at %0d, planned %0d", reset_release, release_edge));
      wait_idle(1000);
      if (packets_out - delivered != 2)
        fail($sformatf("%0d packets after the reset round, expected 2", packets_out - delivered));
    end

    // Traffic after the last reset
    feed_start(CONTEXT_MASK);
    ready_plan(1, 10, 1, 6);
    wait_cycles(800);
    ready_plan(1, 1, 0, 0);
    end_run(3000);
  endtask

  // ==========================================================================
  // Run: sizes
  // ==========================================================================

  task automatic run_sizes();
    int lengths [$] = '{1, 88, 89, PACKET_BYTES, 32, 33, 64, 65, 128, 129, 176, 177, 2047};
    ready_plan(1, 1, 0, 0);

    // Every slot holds all-ones data before it is reused for shorter packets
    for (int c = 0; c < CONTEXTS; c++)
      for (int k = 0; k < STREAMS; k++) begin
        send_packet(k, c, PACKET_BYTES, 1'b0, 255);
        send_packet(k, c, PACKET_BYTES, 1'b1, 255);
      end
    wait_idle(4000);
    for (int c = 0; c < CONTEXTS; c++)
      for (int k = 0; k < STREAMS; k++)
        foreach (lengths[i])
          send_packet(k, c, lengths[i], 1'((i + c) % 2), (i < 3) ? 0 : -1);
    ready_plan(1, 4, 1, 4);
    wait_idle(12000);
    end_run(1000);
  endtask

  // ==========================================================================
  // Run: mixed
  // ==========================================================================

  task automatic run_mixed();
    feed_profile = 0;
    feed_open    = 4;
    feed_error   = 10;
    feed_gap     = 10;
    feed_missing = 20;
    feed_mixed   = 30;
    feed_start(CONTEXT_MASK);
    for (int round = 0; round < 16; round++) begin
      case ($urandom_range(3))
        0: ready_plan(1, 1, 0, 0);
        1: ready_plan(1, 8, 1, 8);
        2: ready_plan(20, 200, 20, 200);
        default: ready_plan(1, 2, 30, 120);
      endcase
      if (round % 4 == 1)
        for (int k = 0; k < STREAMS; k++)
          write_enable(k, 8'($urandom) | 8'h11);
      if (round % 4 == 3)
        for (int k = 0; k < STREAMS; k++)
          write_enable(k, 8'hff);
      if (round == 9)
        pulse_reset(pick(1, 4));
      wait_cycles(pick(200, 500));
    end
    ready_plan(1, 1, 0, 0);
    end_run(6000);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    #2ns;
    start_run();
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "single":       run_single();
      "backpressure": run_backpressure();
      "parity":       run_parity();
      "sequence":     run_sequence();
      "flowcontrol":  run_flowcontrol();
      "config":       run_config();
      "reset":        run_reset();
      "sizes":        run_sizes();
      "mixed":        run_mixed();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

endmodule
