// Host response pool (POOL_RSP entries): GO and GO-WritePull for the slices' completion queues
module hc_response_pool
  import dcoh_pkg::*;
#(
  localparam int SEQ_W = $clog2(POOL_RSP) + 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [3:0]                   slot_response,
  input  logic [3:0][2:0]              slot_opcode,
  input  logic [3:0][HTAG_W-1:0]       slot_tag,

  output logic [SLICES-1:0][SEQ_W-1:0] in_sequence,
  output logic [SLICES-1:0][SEQ_W-1:0] out_sequence,

  input  logic [SLICES-1:0]            slice_credit,

  output logic [2:0]                   out_valid,
  output logic [2:0][2:0]              out_opcode,
  output logic [2:0][ENTRY_W-1:0]      out_entry,
  output logic                         out_pair_slice
);

  localparam int WIDTH = 3 + ENTRY_W;

  // The agent tag is {slice, entry}.
  logic [3:0][1:0]        insert_slice;
  logic [3:0][WIDTH-1:0]  insert_data;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      insert_slice[j] = slot_tag[j][7:6];
      insert_data[j] = {slot_opcode[j], slot_tag[j][ENTRY_W-1:0]};
    end
  end

  logic [2:0][WIDTH-1:0]      out_data;
  logic [POOL_RSP-1:0]        unused_valid;
  logic [POOL_RSP-1:0][1:0]   unused_slice;
  logic [POOL_RSP-1:0]        unused_side;
  logic [POOL_RSP-1:0]        unused_ready;
  logic [POOL_RSP-1:0]        unused_grant;

  hc_pool #(
    .SIZE    (POOL_RSP),
    .WIDTH   (WIDTH),
    .SIDE_W  (1),
    .DEPTH   (SLICE_CMP_DEPTH),
    .PARALLEL(1'b1)
  ) u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .insert_valid  (slot_response),
    .insert_slice  (insert_slice),
    .insert_data   (insert_data),
    .insert_side   ('0),
    .insert_ready  ('1),
    .entry_valid   (unused_valid),
    .entry_slice   (unused_slice),
    .entry_side    (unused_side),
    .entry_ready   (unused_ready),
    .entry_release ('0),
    .in_sequence   (in_sequence),
    .out_sequence  (out_sequence),
    .slice_credit  (slice_credit),
    .grant         (unused_grant),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_pair_slice(out_pair_slice)
  );

  for (genvar g = 0; g < 3; g++) begin : g_group
    assign out_opcode[g] = out_data[g][WIDTH-1 -: 3];
    assign out_entry[g] = out_data[g][0 +: ENTRY_W];
  end

  // Tag bits 11:8 of an agent tag are zero and not checked.
  logic unused_tag;
  assign unused_tag = ^{slot_tag[0][HTAG_W-1:8], slot_tag[1][HTAG_W-1:8], slot_tag[2][HTAG_W-1:8],
                        slot_tag[3][HTAG_W-1:8]};

endmodule
