// Host data pool (POOL_DATA lines)
// A data header takes a pool entry and a header number in arrival order. Each data flit pairs with the oldest
// header that has no line yet, and the entry may leave for its slice once its line is in. One line leaves per
// cycle. The 512-bit line is selected by the registered grant a cycle after the departure, and the pool's own
// output is delayed by a register to stay beside it; the three groups share these registers.
module hc_data_pool
  import dcoh_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [3:0]               slot_data_header,
  input  logic [3:0][HTAG_W-1:0]   slot_tag,
  input  logic                     data_flit,
  input  logic [LINE_W-1:0]        line,

  input  logic [SLICES-1:0]        slice_credit,

  output logic [2:0]               out_valid,
  output logic [ENTRY_W-1:0]       out_entry,
  output logic [LINE_W-1:0]        out_line,
  output logic                     out_pair_slice
);

  localparam int NUMBER_W = $clog2(POOL_DATA) + 1;

  // header numbers in arrival order
  logic [NUMBER_W-1:0]        header_number_q;
  logic [NUMBER_W-1:0]        next_header_number;
  logic [3:0][1:0]            insert_slice;
  logic [3:0][ENTRY_W-1:0]    insert_entry;
  logic [3:0][NUMBER_W-1:0]   insert_number;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      insert_slice[j] = slot_tag[j][7:6];
      insert_entry[j] = slot_tag[j][ENTRY_W-1:0];
      insert_number[j] = header_number_q;
      for (int k = 0; k < j; k++) begin
        if (slot_data_header[k]) begin
          insert_number[j] = insert_number[j] + NUMBER_W'(1);
        end
      end
    end
    next_header_number = header_number_q;
    for (int j = 0; j < 4; j++) begin
      next_header_number = next_header_number + NUMBER_W'(slot_data_header[j]);
    end
  end

  logic [POOL_DATA-1:0]                entry_valid;
  logic [POOL_DATA-1:0][NUMBER_W-1:0]  entry_number;
  logic [POOL_DATA-1:0]                line_in;
  logic [POOL_DATA-1:0]                pair;
  logic [POOL_DATA-1:0]                grant;
  logic [2:0]                          pool_valid;
  logic [2:0][ENTRY_W-1:0]             pool_entries;
  logic                                pool_pair_slice;
  logic [SLICES-1:0][3:0]              unused_in_sequence;
  logic [SLICES-1:0][3:0]              unused_out_sequence;
  logic [POOL_DATA-1:0][1:0]           unused_slice;

  hc_pool #(
    .SIZE    (POOL_DATA),
    .WIDTH   (ENTRY_W),
    .SIDE_W  (NUMBER_W),
    .DEPTH   (SLICE_FILL_DEPTH),
    .PARALLEL(1'b0)
  ) u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .insert_valid  (slot_data_header),
    .insert_slice  (insert_slice),
    .insert_data   (insert_entry),
    .insert_side   (insert_number),
    .insert_ready  ('0),
    .entry_valid   (entry_valid),
    .entry_slice   (unused_slice),
    .entry_side    (entry_number),
    .entry_ready   (line_in),
    .entry_release (pair),
    .in_sequence   (unused_in_sequence),
    .out_sequence  (unused_out_sequence),
    .slice_credit  (slice_credit),
    .grant         (grant),
    .out_valid     (pool_valid),
    .out_data      (pool_entries),
    .out_pair_slice(pool_pair_slice)
  );

  // The groups share one output register.
  logic unused_entries;

  assign unused_entries = ^pool_entries[2:1];

  // pairing
  logic [NUMBER_W-1:0] line_number_q;

  always_comb begin
    for (int i = 0; i < POOL_DATA; i++) begin
      pair[i] = data_flit && entry_valid[i] && !line_in[i] && (entry_number[i] == line_number_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_number_q <= '0;
      line_number_q <= '0;
    end else begin
      header_number_q <= next_header_number;
      line_number_q <= line_number_q + NUMBER_W'(|pair);
    end
  end

  // line storage
  logic [POOL_DATA-1:0][LINE_W-1:0] line_q;

  for (genvar i = 0; i < POOL_DATA; i++) begin : g_line
    logic line_clk;

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (pair[i]),
      .scan_en  (scan_en),
      .gated_clk(line_clk)
    );

    logic [LINE_W-1:0] stored;

    always_ff @(posedge line_clk) begin
      stored <= line;
    end

    assign line_q[i] = stored;
  end

  // output registers
  logic [POOL_DATA-1:0] grant_q;
  logic                 granted_q;
  logic                 out_clk;
  logic [LINE_W-1:0]    selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      granted_q <= 1'b0;
      out_valid <= '0;
    end else begin
      grant_q <= grant;
      granted_q <= |grant;
      out_valid <= pool_valid;
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < POOL_DATA; i++) begin
      selected = selected | ({LINE_W{grant_q[i]}} & line_q[i]);
    end
  end

  dcoh_clock_gate u_out_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (granted_q),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_line <= selected;
    out_entry <= pool_entries[0];
    out_pair_slice <= pool_pair_slice;
  end

  // Tag bits 11:8 of an agent tag are zero and not checked.
  logic unused_tag;
  assign unused_tag = ^{slot_tag[0][HTAG_W-1:8], slot_tag[1][HTAG_W-1:8], slot_tag[2][HTAG_W-1:8],
                        slot_tag[3][HTAG_W-1:8]};

endmodule
