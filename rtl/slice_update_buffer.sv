// Snoop-filter update buffer
//
// Holds up to four way invalidations that S2 queued for evictions, until S0 has a slot without a filter
// access to write them. S2 searches it by set, so a queued invalidation overrides the way data that S1 read.
// A written entry, and one cancelled because a completion wrote the same way, stays searchable for two more
// cycles, because the operations that read the filter before the write are still in S1 and S2. The set
// compare is made in S1; a slot filled by the previous S2 takes the compare of the two operations' sets.
module slice_update_buffer #(
  parameter int SLOTS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [7:0]               push_set,
  input  logic [2:0]               push_way,
  input  logic                     drain,
  output logic                     drain_valid,
  output logic [7:0]               drain_set,
  output logic [2:0]               drain_way,
  input  logic                     cancel,
  input  logic [7:0]               cancel_set,
  input  logic [2:0]               cancel_way,
  input  logic [7:0]               compare_set,
  input  logic                     pushed_set_equal,
  output logic [7:0]               search_invalid,
  output logic [$clog2(SLOTS+1)-1:0] used
);

  localparam int SW = $clog2(SLOTS);

  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      valid_next;
  logic [$clog2(SLOTS+1)-1:0] used_next;
  logic [SLOTS-1:0]      slot_pending;
  logic [SLOTS-1:0]      slot_last;
  logic [7:0]            slot_set [SLOTS];
  logic [2:0]            slot_way [SLOTS];
  logic [SLOTS-1:0]      drain_pick;
  logic [SLOTS-1:0]      push_pick;
  logic [SLOTS-1:0]      cancel_hit;
  logic [SW-1:0]         drain_index;
  logic [SLOTS-1:0]      set_equal;
  logic [SLOTS-1:0]      pushed_last;
  logic [SLOTS-1:0]      search_hit;

  // drain the lowest pending slot
  assign drain_pick = slot_pending & (~slot_pending + 1'b1);
  assign drain_valid = |slot_pending;

  always_comb begin
    drain_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (drain_pick[i]) begin
        drain_index = drain_index | SW'(i);
      end
    end
  end

  assign drain_set = slot_set[drain_index];
  assign drain_way = slot_way[drain_index];

  // push into the lowest empty slot
  assign push_pick = ~slot_valid & (slot_valid + 1'b1);

  // The count goes to S0's pick, so it comes from a flop.
  always_comb begin
    used_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      valid_next[i] = (push && push_pick[i]) || (slot_valid[i] && (slot_pending[i] || !slot_last[i]));
      used_next = used_next + ($clog2(SLOTS+1))'(valid_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  // search and cancel
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      set_equal[i] <= (slot_set[i] == compare_set);
      pushed_last[i] <= push && push_pick[i];
    end
  end

  always_comb begin
    search_invalid = '0;
    for (int i = 0; i < SLOTS; i++) begin
      cancel_hit[i] = slot_pending[i] && cancel && (slot_set[i] == cancel_set) && (slot_way[i] == cancel_way);
      search_hit[i] = slot_valid[i] && (pushed_last[i] ? pushed_set_equal : set_equal[i]);
      if (search_hit[i]) begin
        search_invalid[slot_way[i]] = 1'b1;
      end
    end
  end

  // slot life: pending, then searchable for two cycles after it is written or cancelled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_pending <= '0;
      slot_last <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (push && push_pick[i]) begin
          slot_valid[i] <= 1'b1;
          slot_pending[i] <= 1'b1;
          slot_last[i] <= 1'b0;
        end else if (slot_pending[i] && ((drain && drain_pick[i]) || cancel_hit[i])) begin
          slot_pending[i] <= 1'b0;
          slot_last[i] <= 1'b0;
        end else if (slot_valid[i] && !slot_pending[i]) begin
          slot_last[i] <= 1'b1;
          if (slot_last[i]) begin
            slot_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (push && push_pick[i]) begin
        slot_set[i] <= push_set;
        slot_way[i] <= push_way;
      end
    end
  end

endmodule
