// Transient-state table of one coherence slice
//
// TABLE_ENTRIES request entries are followed by two host-snoop entries and two victim entries, all in flops.
// State and pending flags are reset. Line, way and tag fields sit behind a clock gate per entry and are
// written only when S2 allocates the entry, except the way, which follows a cycle later. S1 compares the next
// operation's line, set and translation tag with every entry, so S2 only has to correct the entries that it
// wrote in the cycle before. The set compare also goes out unregistered, for the held-way mask that S1 builds.
module slice_table
  import dcoh_pkg::*;
  import slice_pkg::*;
#(
  parameter int REQUESTS = TABLE_ENTRIES,
  parameter int N = REQUESTS + 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // S1 compare
  input  logic                        s1_compare,
  input  logic [SADDR_W-1:0]          s1_line,
  input  logic [XTAG_W-1:0]           s1_xtag,
  output logic [N-1:0]                line_match,
  output logic [N-1:0]                set_now,
  output logic [REQUESTS-1:0]         xtag_match,

  // S2 update of the entry that the operation names or allocates
  input  logic [N-1:0]                primary,
  input  logic                        primary_write,
  input  logic [3:0]                  primary_state,
  input  logic                        request_fields,
  input  logic                        snoop_fields,
  input  logic [SADDR_W-1:0]          write_line,
  input  logic [2:0]                  write_req_op,
  input  logic [ATAG_W-1:0]           write_atag,
  input  logic [XTAG_W-1:0]           write_xtag,
  input  logic [4:0]                  write_fill,
  input  logic [4:0]                  write_wb,
  input  logic [HTAG_W-1:0]           write_htag,
  input  logic [1:0]                  write_snp_op,
  input  logic [ENTRY_W-1:0]          write_link,
  input  logic                        rsp_op_write,
  input  logic [2:0]                  write_rsp_op,
  input  logic                        set_asnp,

  // S2 victim allocation and the read that waits for it
  input  logic [1:0]                  victim_select,
  input  logic                        victim_write,
  input  logic [SADDR_W-1:0]          victim_line,
  input  logic [2:0]                  victim_way,
  input  logic [ENTRY_W-1:0]          victim_link,
  input  logic [N-1:0]                wake,

  // the way that S2 chose, written a cycle after the other fields
  input  logic [REQUESTS+1:0]         way_late,
  input  logic [2:0]                  late_way,

  // S0 marks host snoops whose way a GO has written, with the GO's entry
  input  logic [1:0]                  no_write_set,
  input  logic [ENTRY_W-1:0]          no_write_entry,
  input  logic                        snoop_no_write,
  input  logic [ENTRY_W-1:0]          snoop_no_write_entry,

  // ends and launches
  input  logic [N-1:0]                accept_end,
  input  logic                        accept_valid,
  input  logic [ENTRY_W-1:0]          accept_entry,
  input  logic [3:0]                  asnp_clear,
  input  logic [1:0]                  asnp_taken,

  // contents
  output logic [N-1:0][3:0]           state,
  output logic [N-1:0]                live,
  output logic [N-1:0]                blocks,
  output logic [N-1:0]                hold,
  output logic [REQUESTS-1:0]         wants_fill,
  output logic [N-1:0][SADDR_W-1:0]   line,
  output logic [N-1:0][2:0]           way,
  output logic [3:0][ENTRY_W-1:0]     link,
  output logic [N-1:0][2:0]           req_op,
  output logic [REQUESTS-1:0][2:0]    rsp_op,
  output logic [REQUESTS-1:0][ATAG_W-1:0] atag,
  output logic [REQUESTS-1:0][4:0]    fill_line,
  output logic [N-1:0][4:0]           wb_line,
  output logic [1:0][HTAG_W-1:0]      htag,
  output logic [N-1:0][1:0]           snp_op,
  output logic [3:0]                  asnp_pending,
  output logic [1:0]                  no_write
);

  logic [REQUESTS-1:0][XTAG_W-1:0] xtag;
  logic [N-1:0]                    set_equal;
  logic [N-1:0]                    tag_equal;
  logic                            compare_clk;

  // S1 compare registers
  dcoh_clock_gate u_compare_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (s1_compare),
    .scan_en  (scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int e = 0; e < N; e++) begin
      line_match[e] <= set_equal[e] && tag_equal[e];
    end
    for (int e = 0; e < REQUESTS; e++) begin
      xtag_match[e] <= (xtag[e] == s1_xtag);
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_entry
    localparam bit IS_REQUEST = (e < REQUESTS);
    localparam bit IS_SNOOP = (e >= REQUESTS) && (e < REQUESTS + 2);

    logic [3:0]         state_q;
    logic [3:0]         state_d;
    logic               live_q;
    logic               blocks_q;
    logic               hold_q;
    logic [SADDR_W-1:0] line_q;
    logic [2:0]         way_q;
    logic               primary_here;
    logic               victim_here;
    logic               field_clk;

    assign primary_here = primary[e] && primary_write;
    assign state[e] = state_q;
    assign live[e] = live_q;
    assign blocks[e] = blocks_q;
    assign hold[e] = hold_q;
    assign line[e] = line_q;
    assign set_equal[e] = (line_q[7:0] == s1_line[7:0]);
    assign set_now[e] = set_equal[e];
    assign tag_equal[e] = (line_q[SADDR_W-1:8] == s1_line[SADDR_W-1:8]);
    assign way[e] = way_q;

    if (!IS_REQUEST && !IS_SNOOP) begin : g_victim_select
      assign victim_here = victim_write && victim_select[e - REQUESTS - 2];
    end else begin : g_no_victim
      logic way_clk;

      assign victim_here = 1'b0;

      dcoh_clock_gate u_way_gate (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (way_late[e]),
        .scan_en  (scan_en),
        .gated_clk(way_clk)
      );

      always_ff @(posedge way_clk) begin
        way_q <= late_way;
      end
    end

    // next state, with its decodes kept in flops beside it for S2 and the fill input
    always_comb begin
      if (primary_here) begin
        state_d = primary_state;
      end else if (victim_here) begin
        state_d = T_VIC_SNP;
      end else if (wake[e]) begin
        state_d = T_RD_GO;
      end else if (accept_end[e]) begin
        state_d = T_FREE;
      end else begin
        state_d = state_q;
      end
    end

    // state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= T_FREE;
        live_q <= 1'b0;
        blocks_q <= 1'b0;
        hold_q <= 1'b0;
      end else begin
        state_q <= state_d;
        live_q <= (state_d != T_FREE);
        blocks_q <= blocks_snoops(state_d);
        hold_q <= holds_way(state_d);
      end
    end

    if (IS_REQUEST) begin : g_wants_fill
      logic wants_fill_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wants_fill_q <= 1'b0;
        end else begin
          wants_fill_q <= (state_d == T_RD_FILL);
        end
      end

      assign wants_fill[e] = wants_fill_q;
    end

    // snoop flags of the snoop and victim entries
    if (!IS_REQUEST) begin : g_asnp
      logic asnp_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          asnp_q <= 1'b0;
        end else if ((primary_here && set_asnp) || victim_here) begin
          asnp_q <= 1'b1;
        end else if (asnp_clear[e - REQUESTS]) begin
          asnp_q <= 1'b0;
        end
      end

      assign asnp_pending[e - REQUESTS] = asnp_q;
    end

    // fields
    if (IS_REQUEST) begin : g_request_fields
      logic [2:0]         req_op_q;
      logic [2:0]         rsp_op_q;
      logic [ATAG_W-1:0]  atag_q;
      logic [XTAG_W-1:0]  xtag_q;
      logic [4:0]         fill_q;
      logic [4:0]         wb_q;
      logic               rsp_clk;

      dcoh_clock_gate u_field_gate (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (primary[e] && request_fields),
        .scan_en  (scan_en),
        .gated_clk(field_clk)
      );

      always_ff @(posedge field_clk) begin
        line_q <= write_line;
        req_op_q <= write_req_op;
        atag_q <= write_atag;
        xtag_q <= write_xtag;
        fill_q <= write_fill;
        wb_q <= write_wb;
      end

      dcoh_clock_gate u_rsp_gate (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (primary[e] && rsp_op_write),
        .scan_en  (scan_en),
        .gated_clk(rsp_clk)
      );

      always_ff @(posedge rsp_clk) begin
        rsp_op_q <= write_rsp_op;
      end

      assign req_op[e] = req_op_q;
      assign rsp_op[e] = rsp_op_q;
      assign atag[e] = atag_q;
      assign xtag[e] = xtag_q;
      assign fill_line[e] = fill_q;
      assign wb_line[e] = wb_q;
      assign snp_op[e] = '0;
    end else if (IS_SNOOP) begin : g_snoop_fields
      logic [ENTRY_W-1:0] link_q;
      logic [HTAG_W-1:0]  htag_q;
      logic [1:0]         snp_op_q;
      logic               no_write_q;
      logic               taken_q;
      logic [ENTRY_W-1:0] grant_entry_q;
      logic               grant_first;
      logic               field_enable;

      assign field_enable = primary[e] && snoop_fields;

      dcoh_clock_gate u_field_gate (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (field_enable),
        .scan_en  (scan_en),
        .gated_clk(field_clk)
      );

      always_ff @(posedge field_clk) begin
        line_q <= write_line;
        link_q <= write_link;
        htag_q <= write_htag;
        snp_op_q <= write_snp_op;
      end

      // A GO that writes this way after the snoop's lookup keeps the snoop's answer out of the filter, but only
      // while the accelerator may still take the snoop before that GO's grant or fill. Once the response is
      // accepted with the snoop not yet taken, the answer describes the granted line and is written after all. A
      // response and a snoop taken in the same cycle count in that order.
      assign grant_first = no_write_q && !taken_q && accept_valid && (accept_entry == grant_entry_q);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          no_write_q <= 1'b0;
          taken_q <= 1'b0;
        end else if (field_enable) begin
          no_write_q <= snoop_no_write;
          taken_q <= 1'b0;
        end else begin
          if (no_write_set[e - REQUESTS]) begin
            no_write_q <= 1'b1;
          end else if (grant_first) begin
            no_write_q <= 1'b0;
          end
          if (asnp_taken[e - REQUESTS]) begin
            taken_q <= 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (field_enable) begin
          grant_entry_q <= snoop_no_write_entry;
        end else if (no_write_set[e - REQUESTS]) begin
          grant_entry_q <= no_write_entry;
        end
      end

      assign link[e - REQUESTS] = link_q;
      assign htag[e - REQUESTS] = htag_q;
      assign snp_op[e] = snp_op_q;
      assign no_write[e - REQUESTS] = no_write_q && !grant_first;
      assign req_op[e] = '0;
      assign wb_line[e] = '0;
    end else begin : g_victim_fields
      logic [ENTRY_W-1:0] link_q;

      dcoh_clock_gate u_field_gate (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (victim_here),
        .scan_en  (scan_en),
        .gated_clk(field_clk)
      );

      always_ff @(posedge field_clk) begin
        line_q <= victim_line;
        way_q <= victim_way;
        link_q <= victim_link;
      end

      assign link[e - REQUESTS] = link_q;
      assign req_op[e] = REQ_DIRTYEVICT;
      assign snp_op[e] = SNP_INV;
      assign wb_line[e] = '0;
    end
  end

endmodule
