// ============================================================================
// rsm_slot_status.sv: slot occupancy and free flags
// ============================================================================

module rsm_slot_status
  import rsm_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [MAX_CONTEXTS-1:0] enable,
  input  logic [MAX_SLOTS-1:0]    slot_take,
  input  logic [MAX_SLOTS-1:0]    slot_release,
  input  logic [MAX_SLOTS-1:0]    slot_free,
  output logic [MAX_SLOTS-1:0]    slot_busy,
  output logic [MAX_SLOTS-1:0]    st_slot_free
);

  logic [MAX_SLOTS-1:0] busy_next;
  logic [MAX_SLOTS-1:0] present;

  // A take wins over a release of the same slot in the same cycle, which is
  // the case of a start that reuses the slot of the packet it drops.
  always_comb begin
    for (int s = 0; s < MAX_SLOTS; s++) begin
      present[s]   = (s / 2 < CONTEXTS) && enable[s / 2];
      busy_next[s] = (s / 2 < CONTEXTS) && ((slot_busy[s] && !slot_release[s] && !slot_free[s]) || slot_take[s]);
    end
  end

  // The flags load the same next state as the occupancy, so a slot taken by
  // a commit shows as taken at that commit edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy    <= '0;
      st_slot_free <= '0;
    end else begin
      slot_busy    <= busy_next;
      st_slot_free <= ~busy_next & present;
    end
  end

endmodule
