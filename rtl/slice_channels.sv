// Request, snoop-response and accelerator-snoop channels out of the slice
//
// Device requests leave in the order S2 made them: S2 queues the entry number, at most one place per entry, so
// the queue never fills and S2 never waits. The two places at the tail are loaded in every S2 cycle and only
// count when S2 pushes, to keep the decode off the clock gates. Accelerator snoops are pending flags on the
// four snoop and victim entries, but a host snoop skips its flag when nothing else waits. Snoop responses have
// no entry, so they go through a small FIFO that S0 reserves space in, and skip it when it is empty.
module slice_channels
  import dcoh_pkg::*;
#(
  parameter int REQUESTS = TABLE_ENTRIES,
  parameter int N = REQUESTS + 4,
  parameter int DRSP_SLOTS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // device requests from S2; a read woken by its victim goes ahead of the victim's writeback
  input  logic                       dreq_load,
  input  logic                       dreq_wake,
  input  logic [$clog2(N)-1:0]       dreq_wake_entry,
  input  logic                       dreq_push,
  input  logic [$clog2(N)-1:0]       dreq_push_entry,

  // a host snoop that S2 sends to the accelerator; it goes straight to the port when the channel is idle
  input  logic                       asnp_now,
  input  logic [1:0]                 asnp_now_opcode,
  input  logic [SADDR_W-1:0]         asnp_now_addr,
  input  logic [ENTRY_W-1:0]         asnp_now_entry,
  output logic                       asnp_idle,

  // table
  input  logic [3:0]                 asnp_pending,
  input  logic [N-1:0][2:0]          req_op,
  input  logic [3:0][1:0]            snp_op,
  input  logic [N-1:0][SADDR_W-1:0]  line,
  output logic [3:0]                 asnp_clear,

  // snoop responses from S2
  input  logic                       drsp_push,
  input  logic [2:0]                 drsp_push_op,
  input  logic [HTAG_W-1:0]          drsp_push_htag,
  output logic [$clog2(DRSP_SLOTS+1)-1:0] drsp_used,

  // ports
  output logic                       dreq_valid,
  output logic [2:0]                 dreq_opcode,
  output logic [ENTRY_W-1:0]         dreq_entry,
  output logic [SADDR_W-1:0]         dreq_addr,
  input  logic                       dreq_credit,
  output logic                       drsp_valid,
  output logic [2:0]                 drsp_opcode,
  output logic [HTAG_W-1:0]          drsp_htag,
  input  logic                       drsp_credit,
  output logic                       asnp_valid,
  output logic [1:0]                 asnp_opcode,
  output logic [SADDR_W-1:0]         asnp_addr,
  output logic [ENTRY_W-1:0]         asnp_entry,
  input  logic                       asnp_credit,
  output logic [3:0]                 asnp_taken
);

  localparam int UW = $clog2(DRSP_SLOTS + 1);
  localparam int PW = $clog2(DRSP_SLOTS);
  localparam int NW = $clog2(N);
  localparam int QW = $clog2(N + 1);

  logic [NW-1:0]       dreq_head;
  logic [NW-1:0]       dreq_tail;
  logic [NW-1:0]       dreq_tail_next;
  logic [QW-1:0]       dreq_count;
  logic [NW-1:0]       dreq_order [N];
  logic [NW-1:0]       dreq_index;
  logic                dreq_two;
  logic                dreq_any;
  logic [2:0]          dreq_credits;
  logic                dreq_credit_in;
  logic                dreq_send;
  logic [3:0]          asnp_ready;
  logic [3:0]          asnp_pick;
  logic [1:0]          asnp_index;
  logic [ENTRY_W-1:0]  asnp_slot;
  logic [1:0]          asnp_credits;
  logic                asnp_credit_in;
  logic                asnp_send;
  logic                asnp_direct;
  logic [1:0]          asnp_track_count;
  logic [1:0]          asnp_track [2];
  logic                asnp_track_pop;
  logic [2:0]          drsp_credits;
  logic                drsp_credit_in;
  logic [UW-1:0]       drsp_count;
  logic [PW-1:0]       drsp_head;
  logic [PW-1:0]       drsp_tail;
  logic [14:0]         drsp_slot [DRSP_SLOTS];
  logic                drsp_from_fifo;
  logic                drsp_direct;
  logic                drsp_store;

  // device requests
  assign dreq_two = dreq_wake && dreq_push;
  assign dreq_any = dreq_wake || dreq_push;
  assign dreq_tail_next = (dreq_tail == NW'(N - 1)) ? '0 : dreq_tail + 1'b1;
  assign dreq_index = dreq_order[dreq_head];
  assign dreq_send = (dreq_count != '0) && (dreq_credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dreq_head <= '0;
      dreq_tail <= '0;
      dreq_count <= '0;
    end else begin
      dreq_count <= dreq_count + QW'(dreq_wake) + QW'(dreq_push) - QW'(dreq_send);
      if (dreq_send) begin
        dreq_head <= (dreq_head == NW'(N - 1)) ? '0 : dreq_head + 1'b1;
      end
      if (dreq_two) begin
        dreq_tail <= (dreq_tail_next == NW'(N - 1)) ? '0 : dreq_tail_next + 1'b1;
      end else if (dreq_any) begin
        dreq_tail <= dreq_tail_next;
      end
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_dreq_place
    logic          first;
    logic          second;
    logic          place_clk;
    logic [NW-1:0] place_q;

    assign first = (dreq_tail == NW'(i));
    assign second = (dreq_tail_next == NW'(i));

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (dreq_load && (first || second)),
      .scan_en  (scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (first && dreq_wake) begin
        place_q <= dreq_wake_entry;
      end else begin
        place_q <= dreq_push_entry;
      end
    end

    assign dreq_order[i] = place_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dreq_valid <= 1'b0;
      dreq_credits <= 3'(HC_DREQ_DEPTH);
      dreq_credit_in <= 1'b0;
    end else begin
      dreq_valid <= dreq_send;
      dreq_credit_in <= dreq_credit;
      dreq_credits <= dreq_credits - 3'(dreq_send) + 3'(dreq_credit_in);
    end
  end

  always_ff @(posedge clk) begin
    if (dreq_send) begin
      dreq_opcode <= req_op[dreq_index];
      dreq_entry <= ENTRY_W'(dreq_index);
      dreq_addr <= line[dreq_index];
    end
  end

  // accelerator snoops, from the two snoop and two victim entries
  assign asnp_ready = asnp_pending;
  assign asnp_pick = asnp_ready & (~asnp_ready + 1'b1);
  assign asnp_send = (|asnp_ready) && (asnp_credits != 2'd0);
  assign asnp_idle = !(|asnp_ready) && (asnp_credits != 2'd0);
  assign asnp_direct = asnp_now && asnp_idle;

  always_comb begin
    asnp_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (asnp_pick[k]) begin
        asnp_index = asnp_index | 2'(k);
      end
    end
  end

  assign asnp_slot = ENTRY_W'(REQUESTS) + ENTRY_W'(asnp_index);

  assign asnp_clear = asnp_send ? asnp_pick : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asnp_valid <= 1'b0;
      asnp_credits <= 2'(TOP_ASNP_DEPTH);
      asnp_credit_in <= 1'b0;
    end else begin
      asnp_valid <= asnp_send || asnp_direct;
      asnp_credit_in <= asnp_credit;
      asnp_credits <= asnp_credits - 2'(asnp_send || asnp_direct) + 2'(asnp_credit_in);
    end
  end

  always_ff @(posedge clk) begin
    if (asnp_send) begin
      asnp_opcode <= snp_op[asnp_index];
      asnp_addr <= line[asnp_slot];
      asnp_entry <= asnp_slot;
    end else if (asnp_direct) begin
      asnp_opcode <= asnp_now_opcode;
      asnp_addr <= asnp_now_addr;
      asnp_entry <= asnp_now_entry;
    end
  end

  // Snoops reach acc_snp in the order they were sent, and a credit comes back when the accelerator takes one,
  // so each credit names the entry whose snoop was taken.
  assign asnp_track_pop = asnp_credit_in && (asnp_track_count != 2'd0);

  always_comb begin
    asnp_taken = '0;
    if (asnp_track_pop) begin
      asnp_taken[asnp_track[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asnp_track_count <= '0;
    end else begin
      asnp_track_count <= asnp_track_count + 2'(asnp_valid) - 2'(asnp_track_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (asnp_track_pop) begin
      asnp_track[0] <= asnp_track[1];
    end
    if (asnp_valid) begin
      asnp_track[(asnp_track_count == 2'd2) || ((asnp_track_count == 2'd1) && !asnp_track_pop)]
        <= 2'(asnp_entry - ENTRY_W'(REQUESTS));
    end
  end

  // snoop responses
  assign drsp_used = drsp_count;
  assign drsp_from_fifo = (drsp_count != UW'(0)) && (drsp_credits != 3'd0);
  assign drsp_direct = drsp_push && (drsp_count == UW'(0)) && (drsp_credits != 3'd0);
  assign drsp_store = drsp_push && !drsp_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drsp_valid <= 1'b0;
      drsp_credits <= 3'(HC_DRSP_DEPTH);
      drsp_credit_in <= 1'b0;
      drsp_count <= '0;
      drsp_head <= '0;
      drsp_tail <= '0;
    end else begin
      drsp_valid <= drsp_from_fifo || drsp_direct;
      drsp_credit_in <= drsp_credit;
      drsp_credits <= drsp_credits - 3'(drsp_from_fifo || drsp_direct) + 3'(drsp_credit_in);
      drsp_count <= drsp_count + UW'(drsp_store) - UW'(drsp_from_fifo);
      if (drsp_from_fifo) begin
        drsp_head <= drsp_head + 1'b1;
      end
      if (drsp_store) begin
        drsp_tail <= drsp_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drsp_store) begin
      drsp_slot[drsp_tail] <= {drsp_push_op, drsp_push_htag};
    end
    if (drsp_from_fifo) begin
      {drsp_opcode, drsp_htag} <= drsp_slot[drsp_head];
    end else if (drsp_direct) begin
      drsp_opcode <= drsp_push_op;
      drsp_htag <= drsp_push_htag;
    end
  end

endmodule
