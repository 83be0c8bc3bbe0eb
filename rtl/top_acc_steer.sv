// Accelerator request and snoop-response steering, with the per-slice credits
// A request goes to the slice of PA[7:6] and an XlateDrop to all four. Each ready flop opens only when every slice
// can take one more beat after any transfer still on its way, so the conservative count never needs this cycle's
// valid. acc_req_ready stays low from an XlateDrop until its XlateDone has been transferred on acc_rsp.
module top_acc_steer
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic running,
  input  logic scan_en,

  // accelerator request
  input  logic acc_req_valid,
  output logic acc_req_ready,
  input  logic [2:0] acc_req_opcode,
  input  logic [ADDR_W-1:0] acc_req_addr,
  input  logic [ATAG_W-1:0] acc_req_tag,
  input  logic [XTAG_W-1:0] acc_req_xtag,

  // accelerator snoop response
  input  logic acc_snprsp_valid,
  output logic acc_snprsp_ready,
  input  logic [1:0] acc_snprsp_opcode,
  input  logic [ATAG_W-1:0] acc_snprsp_tag,

  // slice request queues
  output logic [SLICES-1:0] areq_valid,
  output logic [2:0] areq_opcode,
  output logic [SADDR_W-1:0] areq_addr,
  output logic [ATAG_W-1:0] areq_tag,
  output logic [XTAG_W-1:0] areq_xtag,
  input  logic [SLICES-1:0] areq_credit,

  // slice snoop-response queues
  output logic [SLICES-1:0] asnprsp_valid,
  output logic [1:0] asnprsp_opcode,
  output logic [ENTRY_W-1:0] asnprsp_entry,
  input  logic [SLICES-1:0] asnprsp_credit,

  input  logic [SLICES-1:0] wb_credit,
  input  logic [SLICES-1:0] xdrop_done,

  // XlateDone toward the response merge
  output logic xlate_done,
  output logic [ATAG_W-1:0] xlate_tag,
  input  logic xlate_sent,

  // DirtyEvict owners for the write-data table
  output logic evict_write,
  output logic [ATAG_W-1:0] evict_tag,
  output logic [1:0] evict_slice,

  // events
  output logic request_accepted,
  output logic [2:0] request_opcode
);

  logic request_take;
  logic snprsp_take;
  logic xdrop_take;
  logic request_clk;
  logic snprsp_clk;
  logic [1:0] request_slice;

  logic [SLICES-1:0] evict_spend;
  logic [SLICES-1:0] forward_spend;
  logic [SLICES-1:0] request_return;
  logic [SLICES-1:0] snprsp_return;
  logic [SLICES-1:0] wb_return;
  logic [SLICES-1:0] xdrop_seen;
  logic [SLICES-1:0] xdrop_collected;

  logic [3:0] request_credits [SLICES];
  logic [3:0] request_credits_next [SLICES];
  logic [2:0] snprsp_credits [SLICES];
  logic [2:0] snprsp_credits_next [SLICES];
  logic [5:0] wb_credits [SLICES];
  logic [5:0] wb_credits_next [SLICES];
  logic [SLICES-1:0] request_room;
  logic [SLICES-1:0] snprsp_room;
  logic [SLICES-1:0] wb_room;
  logic [1:0] wb_in_flight;

  logic xdrop_busy;
  logic xdrop_busy_next;

  assign request_take = acc_req_valid & acc_req_ready;
  assign snprsp_take = acc_snprsp_valid & acc_snprsp_ready;
  assign xdrop_take = request_take && acc_req_opcode == REQ_XLATEDROP;

  // request port register, valid per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      areq_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        areq_valid[s] <= request_take && (acc_req_opcode == REQ_XLATEDROP || acc_req_addr[1:0] == 2'(s));
      end
    end
  end

  dcoh_clock_gate u_request_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (request_take),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    areq_opcode <= acc_req_opcode;
    areq_addr <= acc_req_addr[ADDR_W-1:2];
    request_slice <= acc_req_addr[1:0];
    areq_tag <= acc_req_tag;
    areq_xtag <= acc_req_xtag;
  end

  // snoop-response port register, valid per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asnprsp_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        asnprsp_valid[s] <= snprsp_take && acc_snprsp_tag[ATAG_W-1:ENTRY_W] == 2'(s);
      end
    end
  end

  dcoh_clock_gate u_snprsp_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (snprsp_take),
    .scan_en  (scan_en),
    .gated_clk(snprsp_clk)
  );

  always_ff @(posedge snprsp_clk) begin
    asnprsp_opcode <= acc_snprsp_opcode;
    asnprsp_entry <= acc_snprsp_tag[ENTRY_W-1:0];
  end

  // credit returns from the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_return <= '0;
      snprsp_return <= '0;
      wb_return <= '0;
      xdrop_seen <= '0;
    end else begin
      request_return <= areq_credit;
      snprsp_return <= asnprsp_credit;
      wb_return <= wb_credit;
      xdrop_seen <= xdrop_done;
    end
  end

  // A DirtyEvict and a forwarding snoop response each take one writeback line.
  assign evict_spend = areq_valid & {SLICES{areq_opcode == REQ_DIRTYEVICT}};
  assign forward_spend = asnprsp_valid & {SLICES{asnprsp_opcode == ASNPRSP_I_FWDM || asnprsp_opcode == ASNPRSP_S_FWDM}};

  // A transfer accepted in this cycle reaches the counters two edges later, so the room test keeps one line per
  // open ready in reserve, plus two for the cycle after the decision, where both channels may take one.
  assign wb_in_flight = 2'(acc_req_ready) + 2'(acc_snprsp_ready);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      request_credits_next[s] = request_credits[s] - 4'(areq_valid[s]) + 4'(request_return[s]);
      snprsp_credits_next[s] = snprsp_credits[s] - 3'(asnprsp_valid[s]) + 3'(snprsp_return[s]);
      wb_credits_next[s] = wb_credits[s] - 6'(evict_spend[s]) - 6'(forward_spend[s]) + 6'(wb_return[s]);
      request_room[s] = request_credits_next[s] > 4'(acc_req_ready);
      snprsp_room[s] = snprsp_credits_next[s] > 3'(acc_snprsp_ready);
      wb_room[s] = wb_credits_next[s] > 6'(wb_in_flight) + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        request_credits[s] <= 4'(SLICE_REQ_DEPTH);
        snprsp_credits[s] <= 3'(SLICE_SNPRSP_DEPTH);
        wb_credits[s] <= 6'(WB_LINES);
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        request_credits[s] <= request_credits_next[s];
        snprsp_credits[s] <= snprsp_credits_next[s];
        wb_credits[s] <= wb_credits_next[s];
      end
    end
  end

  // XlateDrop: one at a time, done when every slice has reported
  assign xdrop_busy_next = xdrop_take | (xdrop_busy & ~xlate_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xdrop_busy <= 1'b0;
      xdrop_collected <= '0;
      xlate_done <= 1'b0;
    end else begin
      xdrop_busy <= xdrop_busy_next;
      if (xlate_done) begin
        xdrop_collected <= '0;
      end else begin
        xdrop_collected <= xdrop_collected | xdrop_seen;
      end
      xlate_done <= ~xlate_done & ((xdrop_collected | xdrop_seen) == '1);
    end
  end

  // No request is accepted while the XlateDrop is outstanding, so its tag is still in the port register.
  assign xlate_tag = areq_tag;

  // ready flops
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      acc_req_ready <= 1'b0;
      acc_snprsp_ready <= 1'b0;
    end else begin
      acc_req_ready <= running && !xdrop_busy_next && request_room == '1 && wb_room == '1;
      acc_snprsp_ready <= running && snprsp_room == '1 && wb_room == '1;
    end
  end

  assign evict_write = evict_spend != '0;
  assign evict_tag = areq_tag;
  assign evict_slice = request_slice;

  assign request_accepted = areq_valid != '0;
  assign request_opcode = areq_opcode;

endmodule
