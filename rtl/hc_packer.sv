// Flit packer
// Each cycle in which the transmit register has room, the packer builds one flit from registered state: a data
// flit with the next line whose header has gone, or a header flit with up to two responses, one data header and
// up to two requests, in that slot order and only against the host's credits. Header and data flits take turns
// when both are waiting. Every flit carries the pool credits that are due to the host, unless the filter is busy.
module hc_packer
  import dcoh_pkg::*;
#(
  localparam int REQUEST_W = 3 + ATAG_W + ADDR_W,
  localparam int RESPONSE_W = 3 + HTAG_W
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       filter_busy,

  input  logic [1:0]                 request_valid,
  input  logic [1:0][REQUEST_W-1:0]  request_data,
  output logic [1:0]                 request_pop,

  input  logic [1:0]                 response_valid,
  input  logic [1:0][RESPONSE_W-1:0] response_data,
  output logic [1:0]                 response_pop,

  input  logic                       header_valid,
  input  logic                       header_kind,
  input  logic [HTAG_W-1:0]          header_tag,
  output logic                       header_pop,

  input  logic                       line_valid,
  input  logic [LINE_W-1:0]          line_data,
  input  logic                       line_kind,
  input  logic [ATAG_W-1:0]          line_tag,
  output logic                       line_pop,

  // credits from the host, from the received flit
  input  logic [CREDIT_W-1:0]        request_credits,
  input  logic [CREDIT_W-1:0]        response_credits,
  input  logic [CREDIT_W-1:0]        data_credits,

  // entries that left the pools in the last cycle, one bit per group
  input  logic [2:0]                 snoop_leaves,
  input  logic [2:0]                 response_leaves,
  input  logic [2:0]                 data_leaves,

  input  logic                       space,
  output logic                       push,
  output logic [1:0]                 push_kind,
  output logic [3*CREDIT_W-1:0]      push_credits,
  output logic [LINE_W-1:0]          push_payload,
  output logic                       push_writeback,
  output logic [1:0]                 push_slice,
  output logic [ENTRY_W-1:0]         push_entry
);

  localparam int HOST_CREDIT_W = 8;
  localparam int SNP_RETURN_W = $clog2(POOL_SNP + 1);
  localparam int RSP_RETURN_W = $clog2(POOL_RSP + 1);
  localparam int DATA_RETURN_W = $clog2(POOL_DATA + 1);

  logic                      filter_busy_q;
  logic [1:0]                request_allowed_q;
  logic [1:0]                response_allowed_q;
  logic                      data_allowed_q;
  logic [HOST_CREDIT_W-1:0]  request_credit_q;
  logic [HOST_CREDIT_W-1:0]  response_credit_q;
  logic [HOST_CREDIT_W-1:0]  data_credit_q;
  logic [SNP_RETURN_W-1:0]   snoop_return_q;
  logic [RSP_RETURN_W-1:0]   response_return_q;
  logic [DATA_RETURN_W-1:0]  data_return_q;
  logic                      last_data_q;

  // slot counts
  logic [1:0] response_slots;
  logic       header_slot;
  logic [1:0] request_slots;
  logic       header_flit;

  // Slots that the host's credits allow, 0 to 2, kept in registers beside the counters.
  function automatic logic [1:0] offered(logic [1:0] valid, logic [1:0] allowed);
    logic [1:0] available;
    available = valid[1] ? 2'd2 : {1'b0, valid[0]};
    return available < allowed ? available : allowed;
  endfunction

  function automatic logic [1:0] allowed(logic [HOST_CREDIT_W:0] credit);
    return credit >= (HOST_CREDIT_W+1)'(2) ? 2'd2 : {1'b0, credit != '0};
  endfunction

  always_comb begin
    logic [1:0] request_offered;
    response_slots = offered(response_valid, response_allowed_q);
    header_slot = header_valid && data_allowed_q;
    request_offered = offered(request_valid, request_allowed_q);
    // two responses and a data header leave one slot for requests
    if (response_slots == 2'd2 && header_slot && request_offered == 2'd2) begin
      request_slots = 2'd1;
    end else begin
      request_slots = request_offered;
    end
  end

  assign header_flit = response_slots != 2'd0 || header_slot || request_slots != 2'd0;

  // pool credits due to the host
  logic [CREDIT_W-1:0] snoop_field;
  logic [CREDIT_W-1:0] response_field;
  logic [CREDIT_W-1:0] data_field;
  logic                credit_due;

  function automatic logic [CREDIT_W-1:0] field(logic [4:0] due);
    return due > 5'd15 ? 4'd15 : due[3:0];
  endfunction

  assign snoop_field = filter_busy_q ? '0 : field(5'(snoop_return_q));
  assign response_field = filter_busy_q ? '0 : field(5'(response_return_q));
  assign data_field = filter_busy_q ? '0 : field(5'(data_return_q));
  assign credit_due = snoop_field != '0 || response_field != '0 || data_field != '0;

  // flit choice
  logic send_data;

  assign send_data = line_valid && (!header_flit || !last_data_q);
  assign push = space && (send_data || header_flit || credit_due);

  always_comb begin
    if (send_data) begin
      push_kind = FLIT_DATA;
    end else if (header_flit) begin
      push_kind = FLIT_HDR;
    end else begin
      push_kind = FLIT_IDLE;
    end
  end

  assign push_credits = {data_field, response_field, snoop_field};

  // pops
  logic take_headers;

  assign take_headers = push && !send_data;
  assign response_pop = take_headers ? response_slots : 2'd0;
  assign header_pop = take_headers && header_slot;
  assign request_pop = take_headers ? request_slots : 2'd0;
  assign line_pop = push && send_data;

  // slots
  function automatic logic [SLOT_W-1:0] response_slot(logic [RESPONSE_W-1:0] response);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    slot[SLOT_TYPE_LSB +: 4] = SLOT_RSP;
    slot[SLOT_OP_LSB +: 4] = {1'b0, response[RESPONSE_W-1 -: 3]};
    slot[SLOT_TAG_LSB +: HTAG_W] = response[HTAG_W-1:0];
    return slot;
  endfunction

  function automatic logic [SLOT_W-1:0] request_slot(logic [REQUEST_W-1:0] request);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    slot[SLOT_TYPE_LSB +: 4] = SLOT_REQ;
    slot[SLOT_OP_LSB +: 4] = {1'b0, request[REQUEST_W-1 -: 3]};
    slot[SLOT_TAG_LSB +: ATAG_W] = request[ADDR_W +: ATAG_W];
    slot[SLOT_ADDR_LSB +: ADDR_W] = request[ADDR_W-1:0];
    return slot;
  endfunction

  logic [SLOT_W-1:0] data_header_slot;

  always_comb begin
    data_header_slot = '0;
    data_header_slot[SLOT_TYPE_LSB +: 4] = SLOT_DATA;
    data_header_slot[SLOT_OP_LSB +: 4] = {3'b000, header_kind};
    data_header_slot[SLOT_TAG_LSB +: HTAG_W] = header_tag;
  end

  logic [3:0][SLOT_W-1:0] slots;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      int request_index;
      request_index = k - int'(response_slots) - int'(header_slot);
      if (k < int'(response_slots)) begin
        slots[k] = response_slot(response_data[k % 2]);
      end else if (k < int'(response_slots) + int'(header_slot)) begin
        slots[k] = data_header_slot;
      end else if (request_index < int'(request_slots)) begin
        slots[k] = request_slot(request_data[request_index == 0 ? 0 : 1]);
      end else begin
        slots[k] = '0;
      end
    end
  end

  assign push_payload = send_data ? line_data : slots;

  // a writeback line reports its departure to its slice
  assign push_writeback = send_data && line_kind == DATA_WRITEBACK[0];
  assign push_slice = line_tag[ATAG_W-1 -: 2];
  assign push_entry = line_tag[ENTRY_W-1:0];

  // Credit counters. The late pops only pick among precomputed counts and slot limits.
  logic [HOST_CREDIT_W:0]      request_sum;
  logic [HOST_CREDIT_W:0]      response_sum;
  logic [HOST_CREDIT_W:0]      data_sum;
  logic [2:0][HOST_CREDIT_W:0] request_after;
  logic [2:0][HOST_CREDIT_W:0] response_after;
  logic [1:0][HOST_CREDIT_W:0] data_after;
  logic [2:0][1:0]             request_allowed_after;
  logic [2:0][1:0]             response_allowed_after;
  logic [1:0]                  data_allowed_after;

  assign request_sum = (HOST_CREDIT_W+1)'(request_credit_q) + (HOST_CREDIT_W+1)'(request_credits);
  assign response_sum = (HOST_CREDIT_W+1)'(response_credit_q) + (HOST_CREDIT_W+1)'(response_credits);
  assign data_sum = (HOST_CREDIT_W+1)'(data_credit_q) + (HOST_CREDIT_W+1)'(data_credits);

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      request_after[p] = request_sum - (HOST_CREDIT_W+1)'(p);
      response_after[p] = response_sum - (HOST_CREDIT_W+1)'(p);
      request_allowed_after[p] = allowed(request_after[p]);
      response_allowed_after[p] = allowed(response_after[p]);
    end
    for (int p = 0; p < 2; p++) begin
      data_after[p] = data_sum - (HOST_CREDIT_W+1)'(p);
      data_allowed_after[p] = data_after[p] != '0;
    end
  end

  logic [1:0] snoop_left;
  logic [1:0] response_left;
  logic [1:0] data_left;
  logic       credits_sent;

  assign snoop_left = 2'(snoop_leaves[0]) + 2'(snoop_leaves[1]) + 2'(snoop_leaves[2]);
  assign response_left = 2'(response_leaves[0]) + 2'(response_leaves[1]) + 2'(response_leaves[2]);
  assign data_left = 2'(data_leaves[0]) + 2'(data_leaves[1]) + 2'(data_leaves[2]);
  assign credits_sent = push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_busy_q <= 1'b1;
      request_credit_q <= '0;
      response_credit_q <= '0;
      data_credit_q <= '0;
      request_allowed_q <= 2'd0;
      response_allowed_q <= 2'd0;
      data_allowed_q <= 1'b0;
      snoop_return_q <= SNP_RETURN_W'(POOL_SNP);
      response_return_q <= RSP_RETURN_W'(POOL_RSP);
      data_return_q <= DATA_RETURN_W'(POOL_DATA);
      last_data_q <= 1'b0;
    end else begin
      filter_busy_q <= filter_busy;
      request_credit_q <= request_after[request_pop][HOST_CREDIT_W-1:0];
      response_credit_q <= response_after[response_pop][HOST_CREDIT_W-1:0];
      data_credit_q <= data_after[header_pop][HOST_CREDIT_W-1:0];
      request_allowed_q <= request_allowed_after[request_pop];
      response_allowed_q <= response_allowed_after[response_pop];
      data_allowed_q <= data_allowed_after[header_pop];
      snoop_return_q <= snoop_return_q + SNP_RETURN_W'(snoop_left)
                        - (credits_sent ? SNP_RETURN_W'(snoop_field) : '0);
      response_return_q <= response_return_q + RSP_RETURN_W'(response_left)
                           - (credits_sent ? RSP_RETURN_W'(response_field) : '0);
      data_return_q <= data_return_q + DATA_RETURN_W'(data_left)
                       - (credits_sent ? DATA_RETURN_W'(data_field) : '0);
      if (push) begin
        last_data_q <= send_data;
      end
    end
  end

endmodule
