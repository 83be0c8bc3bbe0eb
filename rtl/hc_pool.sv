// Shared host-to-device pool with per-slice order
// A received flit writes up to four entries into free places, each with its slice and a sequence number that counts
// per slice. The k-th insert in slot order takes the place reserved for position k. Each entry carries a registered
// head flag per slice, set while it is the oldest of that slice, and it may leave when it is a head, it is ready and
// the slice has a queue credit. With PARALLEL each group (slice 0, slice 1, slices 2 and 3) sends one entry per cycle
// into its own output register; otherwise one entry leaves per cycle, the slices taking turns.
module hc_pool
  import dcoh_pkg::*;
#(
  parameter int SIZE = 16,
  parameter int WIDTH = 8,
  parameter int SIDE_W = 1,
  parameter int DEPTH = 4,
  parameter bit PARALLEL = 1'b1,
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
  input  logic [3:0]                    insert_ready,

  // entries as seen by the owner
  output logic [SIZE-1:0]               entry_valid,
  output logic [SIZE-1:0][1:0]          entry_slice,
  output logic [SIZE-1:0][SIDE_W-1:0]   entry_side,
  output logic [SIZE-1:0]               entry_ready,
  input  logic [SIZE-1:0]               entry_release,
  output logic [SLICES-1:0][SEQ_W-1:0]  in_sequence,
  output logic [SLICES-1:0][SEQ_W-1:0]  out_sequence,

  // queue credits from the slices
  input  logic [SLICES-1:0]             slice_credit,

  // entries leaving in this cycle, and the output groups (slice 0, slice 1, slices 2 and 3)
  output logic [SIZE-1:0]               grant,
  output logic [2:0]                    out_valid,
  output logic [2:0][WIDTH-1:0]         out_data,
  output logic                          out_pair_slice
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int FIELDS_W = 2 + SEQ_W + WIDTH + SIDE_W;

  logic [SIZE-1:0]               valid_q;
  logic [SIZE-1:0]               ready_q;
  logic [SIZE-1:0][SLICES-1:0]   head_of_q;
  logic [SIZE-1:0]               head_q;
  logic [SIZE-1:0][1:0]          slice_q;
  logic [SIZE-1:0][SEQ_W-1:0]    sequence_q;
  logic [SIZE-1:0][WIDTH-1:0]    data_q;
  logic [SIZE-1:0][SIDE_W-1:0]   side_q;
  logic [SLICES-1:0][SEQ_W-1:0]  in_sequence_q;
  logic [SLICES-1:0][SEQ_W-1:0]  out_sequence_q;
  logic [SLICES-1:0]             slice_sent;

  // per-slice sequence numbers of the slots
  logic [2:0]             insert_count;
  logic [3:0][SEQ_W-1:0]  slot_sequence;
  logic [3:0]             slot_first;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_sequence[j] = in_sequence_q[insert_slice[j]];
      slot_first[j] = 1'b1;
      for (int k = 0; k < j; k++) begin
        if (insert_valid[k] && insert_slice[k] == insert_slice[j]) begin
          slot_sequence[j] = slot_sequence[j] + SEQ_W'(1);
          slot_first[j] = 1'b0;
        end
      end
    end
    insert_count = 3'(insert_valid[0]) + 3'(insert_valid[1]) + 3'(insert_valid[2]) + 3'(insert_valid[3]);
  end

  // A slot becomes the head of its slice if it is the first of its slice in the flit and the slice has no entry
  // left after this cycle's departure.
  logic [SLICES-1:0] slice_empty;
  logic [SLICES-1:0] slice_single;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_empty[s] = in_sequence_q[s] == out_sequence_q[s];
      slice_single[s] = in_sequence_q[s] == out_sequence_q[s] + SEQ_W'(1);
    end
  end

  // inserts packed to the front in slot order
  logic [3:0][FIELDS_W-1:0] slot_fields;
  logic [3:0][1:0]          slot_position;
  logic [3:0][FIELDS_W-1:0] packed_fields;
  logic [3:0]               packed_ready;
  logic [3:0]               packed_first;
  logic [3:0]               packed_empty;
  logic [3:0]               packed_single;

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
      packed_ready[m] = 1'b0;
      packed_first[m] = 1'b0;
      packed_empty[m] = 1'b0;
      packed_single[m] = 1'b0;
      for (int j = m; j < 4; j++) begin
        if (insert_valid[j] && slot_position[j] == 2'(m)) begin
          packed_fields[m] = packed_fields[m] | slot_fields[j];
          packed_ready[m] = packed_ready[m] | insert_ready[j];
          packed_first[m] = packed_first[m] | slot_first[j];
          packed_empty[m] = packed_empty[m] | slice_empty[insert_slice[j]];
          packed_single[m] = packed_single[m] | slice_single[insert_slice[j]];
        end
      end
    end
  end

  // Reserved places. Up to four free places hold the positions 0 to 3 that the next inserts take, so the insert
  // path only compares registers with the insert count. The positions for the next cycle are formed from registers
  // as well, and the late insert count only picks among them.
  logic [SIZE-1:0]       reserved_q;
  logic [SIZE-1:0][1:0]  position_q;
  logic [2:0]            reserved_count_q;
  logic [SIZE-1:0]       available;
  logic [SIZE-1:0][2:0]  available_rank;
  logic [2:0]            available_count;
  logic [SIZE-1:0]       entry_write;

  assign available = ~valid_q & ~reserved_q;

  // Ranks among the available places, saturated at 4. They are counted in groups of four places and the group
  // counts are added, which keeps the sum shallow.
  localparam int GROUPS = (SIZE + 3) / 4;
  localparam int TOTAL_W = $clog2(SIZE + 1);

  always_comb begin
    logic [TOTAL_W-1:0] base;
    base = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] local_count;
      local_count = '0;
      for (int i = 4 * g; i < 4 * g + 4 && i < SIZE; i++) begin
        logic [TOTAL_W-1:0] rank;
        rank = base + TOTAL_W'(local_count);
        available_rank[i] = rank > TOTAL_W'(4) ? 3'd4 : rank[2:0];
        local_count = local_count + 3'(available[i]);
      end
      base = base + TOTAL_W'(local_count);
    end
    available_count = base > TOTAL_W'(4) ? 3'd4 : base[2:0];
  end

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      entry_write[i] = reserved_q[i] && 3'(position_q[i]) < insert_count;
    end
  end

  logic [SIZE-1:0]       next_reserved;
  logic [SIZE-1:0][1:0]  next_position;
  logic [4:0][2:0]       reserved_count_after;
  logic [3:0]            kept;

  always_comb begin
    for (int c = 0; c <= 4; c++) begin
      logic [3:0] total;
      total = 4'(reserved_count_q) - 4'(c) + 4'(available_count);
      reserved_count_after[c] = total > 4'd4 ? 3'd4 : total[2:0];
    end
  end

  assign kept = 4'(reserved_count_q) - 4'(insert_count);

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      logic [3:0] position;
      position = reserved_q[i] ? 4'(position_q[i]) - 4'(insert_count) : kept + 4'(available_rank[i]);
      next_reserved[i] = (reserved_q[i] && !entry_write[i]) || (available[i] && position < 4'd4);
      next_position[i] = position[1:0];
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

    assign next_fields = packed_fields[position_q[i]];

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

  // Heads that may leave, and the head fields of each slice. Both are selected by the head flags alone, so the
  // slice fields of the entries stay off the departure path.
  logic [SLICES-1:0]            slice_wants;
  logic [SLICES-1:0][WIDTH-1:0] head_data;

  always_comb begin
    logic [SLICES-1:0] ready_head;
    ready_head = '0;
    head_data = '0;
    for (int i = 0; i < SIZE; i++) begin
      head_q[i] = |head_of_q[i];
      for (int s = 0; s < SLICES; s++) begin
        ready_head[s] = ready_head[s] | (head_of_q[i][s] & ready_q[i]);
        head_data[s] = head_data[s] | ({WIDTH{head_of_q[i][s]}} & data_q[i]);
      end
    end
    slice_wants = ready_head & credit_available;
  end

  // departures
  logic [2:0] group_sends;
  logic       pair_pick;

  if (PARALLEL) begin : g_parallel
    // Slices 2 and 3 take turns on their group.
    logic pair_turn_q;

    assign pair_pick = slice_wants[3] && (!slice_wants[2] || pair_turn_q);
    assign slice_sent = {pair_pick, slice_wants[2] && !pair_pick, slice_wants[1:0]};
    assign group_sends = {slice_wants[3] || slice_wants[2], slice_wants[1:0]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_turn_q <= 1'b0;
      end else if (group_sends[2]) begin
        pair_turn_q <= !pair_pick;
      end
    end

    // Output registers load in every cycle, so the late departure only selects among the slices' head fields.
    always_ff @(posedge clk) begin
      out_data <= {pair_pick ? head_data[3] : head_data[2], head_data[1], head_data[0]};
      out_pair_slice <= pair_pick;
    end
  end else begin : g_single
    // The slice after the last one served goes first.
    logic [1:0] first_q;
    logic [1:0] pick;
    logic       any;

    always_comb begin
      pick = first_q;
      for (int offset = SLICES - 1; offset >= 0; offset--) begin
        if (slice_wants[first_q + 2'(offset)]) begin
          pick = first_q + 2'(offset);
        end
      end
    end

    assign any = |slice_wants;
    assign pair_pick = pick[0];

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        slice_sent[s] = any && pick == 2'(s);
      end
    end

    assign group_sends = {slice_sent[3] || slice_sent[2], slice_sent[1:0]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_q <= 2'd0;
      end else if (any) begin
        first_q <= pick + 2'd1;
      end
    end

    // one output register, shared by the groups
    logic [WIDTH-1:0] shared_q;

    always_ff @(posedge clk) begin
      shared_q <= head_data[pick];
      out_pair_slice <= pair_pick;
    end

    assign out_data = {3{shared_q}};
  end

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      grant[i] = |(head_of_q[i] & slice_sent);
    end
  end

  // A head that stays keeps its flag. When a slice sends, its entry with the next sequence number takes over. The
  // departure reaches a new entry's flag only through the slice of its position, to keep that path short.
  logic [SIZE-1:0]             follows;
  logic [SIZE-1:0][SLICES-1:0] next_head_of;

  logic [3:0][SLICES-1:0] packed_head_of;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] new_slice;
      new_slice = packed_fields[m][FIELDS_W-1 -: 2];
      for (int s = 0; s < SLICES; s++) begin
        packed_head_of[m][s] = packed_first[m] && new_slice == 2'(s)
                               && (packed_empty[m] || (packed_single[m] && slice_sent[s]));
      end
    end
    for (int i = 0; i < SIZE; i++) begin
      logic head;
      follows[i] = valid_q[i] && sequence_q[i] == out_sequence_q[slice_q[i]] + SEQ_W'(1);
      if (slice_sent[slice_q[i]]) begin
        head = !head_q[i] && follows[i];
      end else begin
        head = head_q[i];
      end
      for (int s = 0; s < SLICES; s++) begin
        next_head_of[i][s] = entry_write[i] ? packed_head_of[position_q[i]][s] : head && slice_q[i] == 2'(s);
      end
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      ready_q <= '0;
      head_of_q <= '0;
      in_sequence_q <= '0;
      out_sequence_q <= '0;
      reserved_count_q <= 3'd4;
      for (int i = 0; i < SIZE; i++) begin
        reserved_q[i] <= i < 4;
        position_q[i] <= 2'(i);
      end
    end else begin
      valid_q <= (valid_q & ~grant) | entry_write;
      for (int i = 0; i < SIZE; i++) begin
        ready_q[i] <= entry_write[i] ? packed_ready[position_q[i]] : ready_q[i] | entry_release[i];
      end
      head_of_q <= next_head_of;
      reserved_q <= next_reserved;
      position_q <= next_position;
      reserved_count_q <= reserved_count_after[insert_count];
      in_sequence_q <= next_in_sequence;
      for (int s = 0; s < SLICES; s++) begin
        out_sequence_q[s] <= out_sequence_q[s] + SEQ_W'(slice_sent[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= group_sends;
    end
  end

  // exports
  assign entry_valid = valid_q;
  assign entry_ready = ready_q;
  assign entry_slice = slice_q;
  assign entry_side = side_q;
  assign in_sequence = in_sequence_q;
  assign out_sequence = out_sequence_q;

  // The host sends only against returned credits, so a reserved place waits for every insert.
`ifndef SYNTHESIS
  // Registers start random in simulation, the unit's reset synchronizer among them, so the
  // checks wait until reset has been seen low once. Synthesis reads none of this.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (insert_count <= reserved_count_q)
        else $error("hc_pool: insert without a reserved place");
    end
  end
`endif

endmodule
