// ============================================================================
// rsm_tb_pkg.sv: fabric cell source behind the receive macro model
// ============================================================================

package rsm_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STREAMS      = 4;
  localparam int CONTEXTS     = 6;
  localparam int CONTEXT_IDS  = 8;
  localparam int CELL_BYTES   = 88;
  localparam int PACKET_BYTES = 2048;
  localparam int FC_LOOP      = 9;
  localparam int SCAN_DEPTH   = 16;

  localparam bit [7:0] CONTEXT_MASK = 8'((1 << CONTEXTS) - 1);

  typedef struct packed {
    logic         valid;
    logic         sop;
    logic [255:0] data;
    logic [7:0]   par;
  } beat_t;

  typedef beat_t [STREAMS-1:0] beat_set_t;

  function automatic logic [7:0] lane_parity(logic [255:0] data);
    logic [7:0] par;
    for (int lane = 0; lane < 8; lane++)
      par[lane] = ^data[32*lane +: 32];
    return par;
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++)
      bits[32*i +: 32] = $urandom;
    return bits;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // ==========================================================================
  // Cell
  // ==========================================================================

  class fabric_cell;
    int         stream;
    bit [2:0]   context_id;
    bit         is_start;
    bit         is_end;
    bit         is_config;
    bit [6:0]   length;
    bit [7:0]   sequence_number;
    bit [7:0]   address;
    bit [703:0] payload;
    bit [255:0] data [3];
    bit [7:0]   par [3];
    int         beats;
    bit         stray;
    bit         silent;
    int         not_before;
    bit         gated;
    bit         no_slot;
    bit         barrier;
    int         launch_edge;

    function new();
      bit [255:0] noise;
      beats            = 3;
      launch_edge      = -1;
      payload[255:0]   = random_bits();
      payload[511:256] = random_bits();
      noise            = random_bits();
      payload[703:512] = noise[191:0];
    endfunction

    // Reserved header bits and the bytes past the length are random, so the
    // design is seen to ignore them.
    function void build();
      bit [255:0] noise;
      bit [63:0]  header;
      noise          = random_bits();
      header         = noise[63:0];
      header[2:0]    = context_id;
      header[3]      = is_start;
      header[4]      = is_end;
      header[5]      = is_config;
      header[14:8]   = length;
      header[23:16]  = sequence_number;
      if (is_config)
        header[31:24] = address;
      data[0] = {payload[191:0], header};
      data[1] = payload[447:192];
      data[2] = payload[703:448];
      for (int b = 0; b < 3; b++)
        par[b] = lane_parity(data[b]);
      if (stray)
        for (int b = 0; b < 3; b++) begin
          data[b] = random_bits();
          par[b]  = lane_parity(data[b]);
        end
    endfunction

    // Flip one data or parity bit of a beat
    function void corrupt(int b);
      int position;
      position = $urandom_range(263);
      if (position < 256)
        data[b][position] ^= 1'b1;
      else
        par[b][position - 256] ^= 1'b1;
    endfunction

    function beat_t beat(int b);
      beat_t out;
      out.valid = !silent;
      out.sop   = silent || ((b == 0) && !stray);
      out.data  = data[b];
      out.par   = par[b];
      return out;
    endfunction
  endclass

  typedef fabric_cell cell_list [$];

  // ==========================================================================
  // Launch records
  // ==========================================================================

  class launch;
    int         edge_number;
    int         stream;
    beat_t      beat;
    fabric_cell source;
  endclass

  // ==========================================================================
  // Macro state
  // ==========================================================================

  // Per-context arrays span every context number a header can carry, so
  // cells to missing contexts can be built. The size must stay a power of
  // two: Verilator loses the element taken by pop_front when the index of
  // an unpacked array needs a bound check.

  int          edge_number;
  logic [63:0] fc_at         [int];
  launch       launches      [$];

  fabric_cell  waiting       [STREAMS][$];
  fabric_cell  current       [STREAMS];
  int          beat_index    [STREAMS];
  bit          last_valid    [STREAMS];
  int          start_edges   [STREAMS][CONTEXT_IDS][$];
  int          fc_stalls     [STREAMS];
  int          last_fc_stall [STREAMS];
  bit [7:0]    next_sequence [STREAMS][CONTEXT_IDS];

  // ==========================================================================
  // Flow control count rule
  // ==========================================================================

  // A start launched at edge e is seen in the flags sampled at e + FC_LOOP,
  // so only the starts of the last FC_LOOP - 1 edges are still in flight.
  function automatic bit credit(int k, int c, logic [63:0] fc);
    int flags;
    int recent;
    flags  = int'(fc[16*k + 2*c]) + int'(fc[16*k + 2*c + 1]);
    recent = 0;
    while (start_edges[k][c].size() > 0 &&
           start_edges[k][c][0] < edge_number - (FC_LOOP - 1))
      void'(start_edges[k][c].pop_front());
    foreach (start_edges[k][c][i])
      if (start_edges[k][c][i] < edge_number)
        recent++;
    return flags - recent >= 1;
  endfunction

  // ==========================================================================
  // Cell choice and beat launch
  // ==========================================================================

  // A start held by the count rule may be passed by cells of other contexts
  // and by configuration cells, never by other barrier cells or by a later
  // cell of its own context.
  function automatic fabric_cell choose(int k, logic [63:0] fc);
    bit  skipped [CONTEXT_IDS];
    bit  blocked;
    int  depth;
    fabric_cell candidate;
    blocked = 1'b0;
    depth   = (waiting[k].size() < SCAN_DEPTH) ? waiting[k].size() : SCAN_DEPTH;
    for (int i = 0; i < depth; i++) begin
      candidate = waiting[k][i];
      if (candidate.not_before > edge_number)
        break;
      if (i > 0 && candidate.barrier && !candidate.is_config)
        break;
      if (skipped[candidate.context_id] && !candidate.is_config)
        continue;
      if (candidate.gated && !credit(k, int'(candidate.context_id), fc)) begin
        skipped[candidate.context_id] = 1'b1;
        blocked = 1'b1;
        if (candidate.barrier)
          break;
        continue;
      end
      waiting[k].delete(i);
      candidate.launch_edge = edge_number;
      if (candidate.is_start && !candidate.is_config && !candidate.stray)
        start_edges[k][candidate.context_id].push_back(edge_number);
      return candidate;
    end
    if (blocked) begin
      fc_stalls[k]++;
      last_fc_stall[k] = edge_number;
    end
    return null;
  endfunction

  function automatic void record(int k, beat_t beat, fabric_cell source);
    launch entry;
    if (!beat.valid && !last_valid[k])
      return;
    entry             = new();
    entry.edge_number = edge_number;
    entry.stream      = k;
    entry.beat        = beat;
    entry.source      = source;
    launches.push_back(entry);
    last_valid[k] = beat.valid;
  endfunction

  function automatic beat_t next_beat(int k, logic [63:0] fc);
    beat_t beat;
    fabric_cell source;
    if (current[k] == null) begin
      current[k]    = choose(k, fc);
      beat_index[k] = 0;
    end
    if (current[k] == null) begin
      beat.valid = 1'b0;
      beat.sop   = 1'($urandom_range(1));
      beat.data  = random_bits();
      beat.par   = ($urandom_range(1) == 1) ? lane_parity(beat.data) : 8'($urandom);
      record(k, beat, null);
      return beat;
    end
    source = current[k];
    beat   = source.beat(beat_index[k]);
    record(k, beat, source);
    beat_index[k]++;
    if (beat_index[k] >= source.beats)
      current[k] = null;
    return beat;
  endfunction

  // Called by the model at every rising edge of its clock
  function automatic beat_set_t macro_edge(logic [63:0] fc);
    beat_set_t beats;
    edge_number++;
    fc_at[edge_number] = fc;
    for (int k = 0; k < STREAMS; k++)
      beats[k] = next_beat(k, fc);
    return beats;
  endfunction

  // ==========================================================================
  // Cell builders
  // ==========================================================================

  function automatic fabric_cell data_cell(int k, int c, bit start, bit stop, int length);
    fabric_cell item;
    item                 = new();
    item.stream          = k;
    item.context_id      = 3'(c);
    item.is_start        = start;
    item.is_end          = stop;
    item.length          = 7'(length);
    item.sequence_number = next_sequence[k][c];
    item.gated           = start;
    next_sequence[k][c]++;
    return item;
  endfunction

  function automatic fabric_cell config_cell(int k, bit [7:0] address, bit [31:0] value);
    fabric_cell item;
    item                 = new();
    item.stream          = k;
    item.context_id      = 3'($urandom);
    item.is_start        = 1'($urandom);
    item.is_end          = 1'($urandom);
    item.is_config       = 1'b1;
    item.length          = 7'($urandom);
    item.sequence_number = 8'($urandom);
    item.address         = address;
    item.barrier         = 1'b1;
    item.payload[31:0]   = value;
    return item;
  endfunction

  function automatic fabric_cell stray_beats(int k, int count);
    fabric_cell item;
    item         = new();
    item.stream  = k;
    item.stray   = 1'b1;
    item.beats   = count;
    item.barrier = 1'b1;
    return item;
  endfunction

  // Valid low with sop high and good parity, to cut a cell
  function automatic fabric_cell idle_beats(int k, int count);
    fabric_cell item;
    item         = new();
    item.stream  = k;
    item.silent  = 1'b1;
    item.stray   = 1'b1;
    item.beats   = count;
    item.barrier = 1'b1;
    item.build();
    return item;
  endfunction

  // Same header as the model cell but for a context at or above CONTEXTS.
  // Sent past the count rule, since the flags of such a context stay low.
  function automatic fabric_cell missing_copy(fabric_cell model, int c);
    fabric_cell item;
    item                 = new();
    item.stream          = model.stream;
    item.context_id      = 3'(c);
    item.is_start        = model.is_start;
    item.is_end          = model.is_end;
    item.length          = model.length;
    item.sequence_number = model.sequence_number;
    item.build();
    return item;
  endfunction

  // Fill byte below 0 gives random payload
  function automatic void fill_payload(fabric_cell item, int fill);
    if (fill >= 0)
      for (int i = 0; i < CELL_BYTES; i++)
        item.payload[8*i +: 8] = 8'(fill);
  endfunction

  // Split a packet into cells: full cells and a short last one, or random
  // cell lengths when mixed is set.
  function automatic cell_list packet_cells(int k, int c, int bytes, bit mixed, int fill);
    cell_list   cells;
    int         left;
    int         length;
    fabric_cell item;
    left = bytes;
    while (left > 0) begin
      if (mixed)
        length = pick(1, (left < CELL_BYTES) ? left : CELL_BYTES);
      else
        length = (left < CELL_BYTES) ? left : CELL_BYTES;
      item = data_cell(k, c, left == bytes, left == length, length);
      fill_payload(item, fill);
      item.build();
      cells.push_back(item);
      left -= length;
    end
    return cells;
  endfunction

  function automatic void send(fabric_cell item);
    waiting[item.stream].push_back(item);
  endfunction

  function automatic void send_packet(int k, int c, int bytes, bit mixed = 1'b0, int fill = -1);
    cell_list cells;
    cells = packet_cells(k, c, bytes, mixed, fill);
    foreach (cells[i])
      send(cells[i]);
  endfunction

  function automatic bit streams_idle();
    for (int k = 0; k < STREAMS; k++)
      if (waiting[k].size() > 0 || current[k] != null)
        return 1'b0;
    return 1'b1;
  endfunction

endpackage
