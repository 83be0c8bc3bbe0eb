// Inbound crossing registers from the host channel unit's south-pair group to slices 2 and 3
// Snoops, responses, fill lines and sent reports each pass one register, where the slice bit becomes a valid per
// slice. Snoops and responses must keep the same number of stages, because the host channel unit's ordering of a
// snoop behind earlier responses relies on it. Credits from the slices go back through one register each.
module top_south_inbound
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // from the host channel unit
  input  logic sp_hsnp_valid,
  input  logic sp_hsnp_slice,
  input  logic [1:0] sp_hsnp_opcode,
  input  logic [HTAG_W-1:0] sp_hsnp_htag,
  input  logic [SADDR_W-1:0] sp_hsnp_addr,
  output logic [1:0] sp_hsnp_credit,
  input  logic sp_hrsp_valid,
  input  logic sp_hrsp_slice,
  input  logic [2:0] sp_hrsp_opcode,
  input  logic [ENTRY_W-1:0] sp_hrsp_entry,
  output logic [1:0] sp_hrsp_credit,
  input  logic sp_hdata_valid,
  input  logic sp_hdata_slice,
  input  logic [ENTRY_W-1:0] sp_hdata_entry,
  input  logic [LINE_W-1:0] sp_hdata_data,
  output logic [1:0] sp_hdata_credit,
  input  logic sp_dsent_valid,
  input  logic sp_dsent_slice,
  input  logic [ENTRY_W-1:0] sp_dsent_entry,

  // to slices 2 and 3
  output logic [1:0] hsnp_valid,
  output logic [1:0] hsnp_opcode,
  output logic [HTAG_W-1:0] hsnp_htag,
  output logic [SADDR_W-1:0] hsnp_addr,
  input  logic [1:0] hsnp_credit,
  output logic [1:0] hrsp_valid,
  output logic [2:0] hrsp_opcode,
  output logic [ENTRY_W-1:0] hrsp_entry,
  input  logic [1:0] hrsp_credit,
  output logic [1:0] hdata_valid,
  output logic [ENTRY_W-1:0] hdata_entry,
  output logic [LINE_W-1:0] hdata_data,
  input  logic [1:0] hdata_credit,
  output logic [1:0] dsent_valid,
  output logic [ENTRY_W-1:0] dsent_entry
);

  logic snoop_clk;
  logic response_clk;
  logic data_clk;
  logic sent_clk;

  // valids per slice and credits back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hsnp_valid <= '0;
      hrsp_valid <= '0;
      hdata_valid <= '0;
      dsent_valid <= '0;
      sp_hsnp_credit <= '0;
      sp_hrsp_credit <= '0;
      sp_hdata_credit <= '0;
    end else begin
      hsnp_valid <= {sp_hsnp_valid & sp_hsnp_slice, sp_hsnp_valid & ~sp_hsnp_slice};
      hrsp_valid <= {sp_hrsp_valid & sp_hrsp_slice, sp_hrsp_valid & ~sp_hrsp_slice};
      hdata_valid <= {sp_hdata_valid & sp_hdata_slice, sp_hdata_valid & ~sp_hdata_slice};
      dsent_valid <= {sp_dsent_valid & sp_dsent_slice, sp_dsent_valid & ~sp_dsent_slice};
      sp_hsnp_credit <= hsnp_credit;
      sp_hrsp_credit <= hrsp_credit;
      sp_hdata_credit <= hdata_credit;
    end
  end

  // snoop fields
  dcoh_clock_gate u_snoop_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (sp_hsnp_valid),
    .scan_en  (scan_en),
    .gated_clk(snoop_clk)
  );

  always_ff @(posedge snoop_clk) begin
    hsnp_opcode <= sp_hsnp_opcode;
    hsnp_htag <= sp_hsnp_htag;
    hsnp_addr <= sp_hsnp_addr;
  end

  // response fields
  dcoh_clock_gate u_response_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (sp_hrsp_valid),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    hrsp_opcode <= sp_hrsp_opcode;
    hrsp_entry <= sp_hrsp_entry;
  end

  // fill line
  dcoh_clock_gate u_data_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (sp_hdata_valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    hdata_entry <= sp_hdata_entry;
    hdata_data <= sp_hdata_data;
  end

  // sent report
  dcoh_clock_gate u_sent_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (sp_dsent_valid),
    .scan_en  (scan_en),
    .gated_clk(sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    dsent_entry <= sp_dsent_entry;
  end

endmodule
