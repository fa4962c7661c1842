// ============================================================================
// rsm_context.sv: context table, sequence check and commit
// ============================================================================

module rsm_context
  import rsm_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [MAX_CONTEXTS-1:0] enable,

  input  logic                    beat_good,
  input  logic                    beat_head,
  input  logic                    beat_body,
  input  logic                    beat_tail,
  input  logic [2:0]              header_context,
  input  logic                    header_start,
  input  logic                    header_end,
  input  logic [6:0]              header_length,
  input  logic [7:0]              header_sequence,

  input  logic [MAX_SLOTS-1:0]    slot_busy,
  output logic [MAX_SLOTS-1:0]    slot_take,
  output logic [MAX_SLOTS-1:0]    slot_release,

  output logic                    cell_live,
  output logic [2:0]              cell_context,
  output logic [3:0]              cell_offset,

  output logic                    write_valid,
  output logic [2:0]              write_context,
  output logic [3:0]              write_slot,
  output logic [3:0]              write_line,
  output logic [WORD_BYTES-1:0]   write_keep,
  output logic [6:0]              write_tail,
  output logic [BANKS-1:0][6:0]   write_route,
  output logic [BANKS-1:0]        write_banks,
  output logic [BANKS-1:0]        write_wrap,
  output logic                    write_end,
  output logic [10:0]             write_last
);

  logic [7:0]  expected  [MAX_CONTEXTS];
  logic        open      [MAX_CONTEXTS];
  logic        open_slot [MAX_CONTEXTS];
  logic [11:0] pointer   [MAX_CONTEXTS];

  // ==========================================================================
  // Read stage: header beat in the input register
  // ==========================================================================

  logic head_accept;

  assign head_accept = beat_head
                     & beat_good
                     & (header_length != 7'd0)
                     & (header_length <= 7'(CELL_BYTES))
                     & ({1'b0, header_context} < 4'(CONTEXTS))
                     & enable[header_context];

  logic        stage1_live;
  logic [2:0]  stage1_context;
  logic        stage1_start;
  logic        stage1_end;
  logic [6:0]  stage1_length;
  logic [11:0] stage1_limit;
  logic [7:0]  stage1_sequence;
  logic [7:0]  stage1_expected;
  logic        stage1_open;
  logic        stage1_slot;
  logic [11:0] stage1_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_live <= 1'b0;
    end else begin
      stage1_live <= head_accept;
    end
  end

  // The limit for the over-length check is formed from the header here, so
  // the decision stage compares against the table pointer without an adder.
  always_ff @(posedge clk) begin
    stage1_context  <= header_context;
    stage1_start    <= header_start;
    stage1_end      <= header_end;
    stage1_length   <= header_length;
    stage1_limit    <= 12'(SLOT_BYTES) - 12'(header_length);
    stage1_sequence <= header_sequence;
    stage1_expected <= expected[header_context];
    stage1_open     <= open[header_context];
    stage1_slot     <= open_slot[header_context];
    stage1_pointer  <= pointer[header_context];
  end

  // ==========================================================================
  // Decision stage: body beat in the input register
  // ==========================================================================

  logic        gap;
  logic [10:0] base;
  logic [11:0] sum;
  logic        overflow;
  logic [6:0]  span;
  logic [2:0]  full_words;
  logic [2:0]  word_count;

  assign gap        = stage1_open & (stage1_sequence != stage1_expected);
  assign base       = stage1_start ? 11'd0 : stage1_pointer[10:0];
  assign sum        = stage1_start ? 12'(stage1_length) : stage1_pointer + 12'(stage1_length);
  assign overflow   = ~stage1_start & (stage1_pointer > stage1_limit);
  assign span       = 7'(base[3:0]) + stage1_length;
  assign full_words = span[6:4];
  assign word_count = full_words + 3'(stage1_end & (span[3:0] != 4'd0));

  logic        stage2_start;
  logic        stage2_end;
  logic [7:0]  stage2_sequence;
  logic        stage2_release;
  logic        stage2_append;
  logic        stage2_slot;
  logic [11:0] stage2_pointer;
  logic [6:0]  stage2_word;
  logic [2:0]  stage2_full;
  logic [2:0]  stage2_count;

  // The live flag is also kept one-hot by context, so the parity of the
  // tail beat meets only one gate before the table enables.
  logic                    body_accept;
  logic [MAX_CONTEXTS-1:0] cell_select;

  assign body_accept = stage1_live & beat_body & beat_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_live   <= 1'b0;
      cell_select <= '0;
    end else begin
      cell_live   <= body_accept;
      cell_select <= body_accept ? MAX_CONTEXTS'(1) << stage1_context : '0;
    end
  end

  always_ff @(posedge clk) begin
    cell_context    <= stage1_context;
    stage2_start    <= stage1_start;
    stage2_end      <= stage1_end;
    stage2_sequence <= stage1_sequence + 8'd1;
    stage2_release  <= stage1_open & (gap | stage1_start | overflow);
    stage2_append   <= stage1_start | (stage1_open & ~gap & ~overflow);
    stage2_slot     <= stage1_slot;
    stage2_pointer  <= sum;
    cell_offset     <= base[3:0];
    stage2_word     <= base[10:4];
    stage2_full     <= full_words;
    stage2_count    <= word_count;
  end

  // ==========================================================================
  // Commit stage: tail beat in the input register
  // ==========================================================================

  // The table, the slot flags and the write descriptor load at the edge after
  // the tail beat, once its parity is known. The header of the next cell of
  // the context is in the input register at that edge and reads the new
  // entry, so no bypass is needed.
  logic       commit;
  logic [1:0] pair_busy;
  logic [1:0] pair_free;
  logic       granted;
  logic       chosen;
  logic       accept;
  logic       still_open;

  assign commit       = cell_live & beat_tail & beat_good;
  assign pair_busy    = slot_busy[{cell_context, 1'b0} +: 2];
  assign pair_free[0] = ~pair_busy[0] | (stage2_release & ~stage2_slot);
  assign pair_free[1] = ~pair_busy[1] | (stage2_release & stage2_slot);
  assign granted      = ~stage2_start | (|pair_free);
  assign chosen       = stage2_start ? ~pair_free[0] : stage2_slot;
  assign accept       = commit & stage2_append & granted;
  assign still_open   = stage2_append & granted & ~stage2_end;

  always_comb begin
    slot_take    = '0;
    slot_release = '0;
    if (accept && stage2_start) begin
      slot_take[{cell_context, chosen}] = 1'b1;
    end
    if (commit && stage2_release) begin
      slot_release[{cell_context, stage2_slot}] = 1'b1;
    end
    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      if (!enable[c] && open[c]) begin
        slot_release[2*c + int'(open_slot[c])] = 1'b1;
      end
    end
  end

  // Clearing a context's enable bit drops its open packet. A cell is never
  // between its read and its commit when that happens, because the mask
  // changes only between the cells of the stream.
  always_ff @(posedge clk) begin
    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      if (!rst_n || c >= CONTEXTS) begin
        expected[c]  <= 8'd0;
        open[c]      <= 1'b0;
        open_slot[c] <= 1'b0;
        pointer[c]   <= 12'd0;
      end else if (cell_select[c] && beat_tail && beat_good) begin
        expected[c]  <= stage2_sequence;
        open[c]      <= still_open;
        open_slot[c] <= chosen;
        pointer[c]   <= stage2_pointer;
      end else if (!enable[c]) begin
        open[c]      <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Write descriptor for the merge stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  // Window word k goes to bank (first + k) mod 8. The steering is decoded
  // here into one-hot selects for each bank, so the merge stage needs no
  // wide select tree.
  logic [2:0] first_bank;

  assign first_bank = stage2_word[2:0];

  always_ff @(posedge clk) begin
    write_context <= cell_context;
    write_slot    <= {cell_context, chosen};
    write_line    <= stage2_word[6:3];
    write_tail    <= 7'(8'd1 << stage2_full);
    write_end     <= stage2_end;
    write_last    <= 11'(stage2_pointer - 12'd1);
    for (int i = 0; i < WORD_BYTES; i++) begin
      write_keep[i] <= 4'(i) < cell_offset;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      write_route[bank] <= 7'(8'd1 << (3'(bank) - first_bank));
      write_banks[bank] <= (3'(bank) - first_bank) < stage2_count;
      write_wrap[bank]  <= 3'(bank) < first_bank;
    end
  end

endmodule
