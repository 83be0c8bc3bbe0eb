// Shared host-to-device pool with per-slice order
// A received flit writes up to four entries into free places, each with its slice and a sequence number that counts
// per slice. The inserts are first packed to the front in slot order, so that the k-th free place takes the k-th
// insert. An entry may leave when it is the oldest of its slice, its owner marks it ready and the slice has a queue
// credit. One entry is chosen per cycle, the slices taking turns, and its fields reach the output register, which
// the three groups (slice 0, slice 1, slices 2 and 3) share, in the next cycle.
module hc_pool
  import dcoh_pkg::*;
#(
  parameter int SIZE = 16,
  parameter int WIDTH = 8,
  parameter int SIDE_W = 1,
  parameter int DEPTH = 4,
  localparam int SEQ_W = $clog2(SIZE) + 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // inserts, in slot order
  input  logic [3:0]                    insert_valid,
  input  logic [3:0][1:0]               insert_slice,
  input  logic [3:0][WIDTH-1:0]         insert_data,
  input  logic [3:0][SIDE_W-1:0]        insert_side,

  // entries as seen by the owner
  output logic [SIZE-1:0]               entry_valid,
  output logic [SIZE-1:0]               entry_write,
  output logic [SIZE-1:0][1:0]          entry_slice,
  output logic [SIZE-1:0][SIDE_W-1:0]   entry_side,
  input  logic [SIZE-1:0]               entry_ready,
  output logic [SLICES-1:0][SEQ_W-1:0]  in_sequence,
  output logic [SLICES-1:0][SEQ_W-1:0]  out_sequence,

  // queue credits from the slices
  input  logic [SLICES-1:0]             slice_credit,

  // output groups: slice 0, slice 1, slices 2 and 3
  output logic [SIZE-1:0]               grant,
  output logic [2:0]                    out_valid,
  output logic [WIDTH-1:0]              out_data,
  output logic                          out_pair_slice
);

  localparam int RANK_W = $clog2(SIZE + 1);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [SIZE-1:0]               valid_q;
  logic [SIZE-1:0][1:0]          slice_q;
  logic [SIZE-1:0][SEQ_W-1:0]    sequence_q;
  logic [SIZE-1:0][WIDTH-1:0]    data_q;
  logic [SIZE-1:0][SIDE_W-1:0]   side_q;
  logic [SLICES-1:0][SEQ_W-1:0]  in_sequence_q;
  logic [SLICES-1:0][SEQ_W-1:0]  out_sequence_q;

  // per-slice sequence numbers of the slots
  logic [2:0]             insert_count;
  logic [3:0][SEQ_W-1:0]  slot_sequence;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_sequence[j] = in_sequence_q[insert_slice[j]];
      for (int k = 0; k < j; k++) begin
        if (insert_valid[k] && insert_slice[k] == insert_slice[j]) begin
          slot_sequence[j] = slot_sequence[j] + SEQ_W'(1);
        end
      end
    end
    insert_count = 3'(insert_valid[0]) + 3'(insert_valid[1]) + 3'(insert_valid[2]) + 3'(insert_valid[3]);
  end

  // inserts packed to the front in slot order
  localparam int FIELDS_W = 2 + SEQ_W + WIDTH + SIDE_W;

  logic [3:0][FIELDS_W-1:0] slot_fields;
  logic [3:0][1:0]          slot_position;
  logic [3:0][FIELDS_W-1:0] packed_fields;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_fields[j] = {insert_slice[j], slot_sequence[j], insert_data[j], insert_side[j]};
      slot_position[j] = '0;
      for (int k = 0; k < j; k++) begin
        slot_position[j] = slot_position[j] + 2'(insert_valid[k]);
      end
    end
    for (int m = 0; m < 4; m++) begin
      packed_fields[m] = '0;
      for (int j = m; j < 4; j++) begin
        if (insert_valid[j] && slot_position[j] == 2'(m)) begin
          packed_fields[m] = packed_fields[m] | slot_fields[j];
        end
      end
    end
  end

  // free places, each with its rank among the free ones below it
  logic [SIZE-1:0]              free;
  logic [SIZE-1:0][RANK_W-1:0]  free_rank;

  assign free = ~valid_q;

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      free_rank[i] = '0;
      for (int k = 0; k < i; k++) begin
        free_rank[i] = free_rank[i] + RANK_W'(free[k]);
      end
      entry_write[i] = free[i] && (free_rank[i] < RANK_W'(insert_count));
    end
  end

  // entry storage
  for (genvar i = 0; i < SIZE; i++) begin : g_entry
    logic                entry_clk;
    logic [FIELDS_W-1:0] next_fields;
    logic [1:0]          slice;
    logic [SEQ_W-1:0]    order;
    logic [WIDTH-1:0]    data;
    logic [SIDE_W-1:0]   side;

    always_comb begin
      next_fields = '0;
      for (int m = 0; m < 4; m++) begin
        if (free_rank[i] == RANK_W'(m)) begin
          next_fields = next_fields | packed_fields[m];
        end
      end
    end

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (entry_write[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      {slice, order, data, side} <= next_fields;
    end

    assign slice_q[i] = slice;
    assign sequence_q[i] = order;
    assign data_q[i] = data;
    assign side_q[i] = side;
  end

  // slice queue credits
  logic [SLICES-1:0]               credit_q;
  logic [SLICES-1:0][COUNT_W-1:0]  credit_count_q;
  logic [SLICES-1:0]               credit_available;
  logic [SLICES-1:0]               slice_sent;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign credit_available[s] = credit_count_q[s] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[s] <= 1'b0;
        credit_count_q[s] <= COUNT_W'(DEPTH);
      end else begin
        credit_q[s] <= slice_credit[s];
        credit_count_q[s] <= credit_count_q[s] + COUNT_W'(credit_q[s]) - COUNT_W'(slice_sent[s]);
      end
    end
  end

  // oldest entry of each slice
  logic [SIZE-1:0] go;

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      go[i] = valid_q[i] && entry_ready[i] && (sequence_q[i] == out_sequence_q[slice_q[i]])
              && credit_available[slice_q[i]];
    end
  end

  // one departure per cycle, slices in turn
  logic [SLICES-1:0] slice_wants;
  logic [1:0]        first_q;
  logic [1:0]        pick;
  logic              any;
  logic [SIZE-1:0]   choose;

  always_comb begin
    slice_wants = '0;
    for (int i = 0; i < SIZE; i++) begin
      if (go[i]) begin
        slice_wants[slice_q[i]] = 1'b1;
      end
    end
    pick = first_q;
    for (int offset = SLICES - 1; offset >= 0; offset--) begin
      if (slice_wants[first_q + 2'(offset)]) begin
        pick = first_q + 2'(offset);
      end
    end
  end

  assign any = |slice_wants;

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      choose[i] = go[i] && (slice_q[i] == pick);
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_sent[s] = any && (pick == 2'(s));
    end
  end

  // entry state and sequence counters
  logic [SLICES-1:0][SEQ_W-1:0] next_in_sequence;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      next_in_sequence[s] = in_sequence_q[s];
      for (int j = 0; j < 4; j++) begin
        if (insert_valid[j] && insert_slice[j] == 2'(s)) begin
          next_in_sequence[s] = next_in_sequence[s] + SEQ_W'(1);
        end
      end
    end
  end

  // The chosen entry is freed at once; its fields stay in place for the next cycle, since a freed place is written
  // at the earliest at the end of that cycle.
  logic       chosen_q;
  logic [1:0] chosen_slice_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      in_sequence_q <= '0;
      out_sequence_q <= '0;
      first_q <= 2'd0;
      grant <= '0;
      chosen_q <= 1'b0;
      chosen_slice_q <= 2'd0;
    end else begin
      valid_q <= (valid_q & ~choose) | entry_write;
      in_sequence_q <= next_in_sequence;
      for (int s = 0; s < SLICES; s++) begin
        out_sequence_q[s] <= out_sequence_q[s] + SEQ_W'(slice_sent[s]);
      end
      if (any) begin
        first_q <= pick + 2'd1;
      end
      grant <= choose;
      chosen_q <= any;
      chosen_slice_q <= pick;
    end
  end

  // output registers
  logic             out_clk;
  logic [WIDTH-1:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < SIZE; i++) begin
      selected = selected | ({WIDTH{grant[i]}} & data_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid[0] <= chosen_q && chosen_slice_q == 2'd0;
      out_valid[1] <= chosen_q && chosen_slice_q == 2'd1;
      out_valid[2] <= chosen_q && chosen_slice_q[1];
    end
  end

  dcoh_clock_gate u_out_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (chosen_q),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= selected;
    out_pair_slice <= chosen_slice_q[0];
  end

  // exports
  assign entry_valid = valid_q;
  assign entry_slice = slice_q;
  assign entry_side = side_q;
  assign in_sequence = in_sequence_q;
  assign out_sequence = out_sequence_q;

  // A write never lands on a valid entry: the host sends only against returned credits.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (RANK_W'(insert_count) <= RANK_W'($countones(free)))
        else $error("hc_pool: insert without a free place");
    end
  end

endmodule
