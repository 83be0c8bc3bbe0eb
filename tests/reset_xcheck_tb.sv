// Four-state reset check of dcoh: no control output unknown once reset has acted, and the RTL's
// scan outputs 0 in functional mode
`timescale 1ps / 1ps
`ifndef DUT
`define DUT dcoh
`endif

module reset_xcheck_tb;
  import dcoh_pkg::*;

  // Main clock cycles with both resets low, then the cycle of the reset from which outputs are
  // judged, and the cycles judged after release. The agent clears its snoop filters for 257
  // cycles after reset, so the window runs well past that.
  localparam int RESET_CYCLES = 32;
  localparam int SETTLED_CYCLE = 8;
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Quiet inputs: no valid, every ready high
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic lnk_rx_valid = 1'b0;
  logic [FLIT_W-1:0] lnk_rx_flit = '0;
  logic lnk_tx_ready = 1'b1;
  logic acc_req_valid = 1'b0;
  logic [2:0] acc_req_opcode = '0;
  logic [47:6] acc_req_addr = '0;
  logic [ATAG_W-1:0] acc_req_tag = '0;
  logic [XTAG_W-1:0] acc_req_xtag = '0;
  logic acc_wdata_valid = 1'b0;
  logic [ATAG_W:0] acc_wdata_tag = '0;
  logic [LINE_W-1:0] acc_wdata_data = '0;
  logic acc_rsp_ready = 1'b1;
  logic acc_snp_ready = 1'b1;
  logic acc_snprsp_valid = 1'b0;
  logic [1:0] acc_snprsp_opcode = '0;
  logic [ATAG_W-1:0] acc_snprsp_tag = '0;
  logic axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic axi_rready = 1'b1;

  wire [SCAN_CHAINS-1:0] scan_out;
  wire lnk_tx_valid;
  wire [FLIT_W-1:0] lnk_tx_flit;
  wire acc_req_ready;
  wire acc_wdata_ready;
  wire acc_rsp_valid;
  wire [2:0] acc_rsp_opcode;
  wire [ATAG_W-1:0] acc_rsp_tag;
  wire [LINE_W-1:0] acc_rsp_data;
  wire acc_snp_valid;
  wire [1:0] acc_snp_opcode;
  wire [47:6] acc_snp_addr;
  wire [ATAG_W-1:0] acc_snp_tag;
  wire acc_snprsp_ready;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  `DUT dut (.*);

  // Clocks
  // axi_clk toggles at every rising edge of clk, in the same step, so the two rise together
  // without a race between the domains.
  initial begin
    forever begin
      #532;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #532;
      clk = 1'b0;
    end
  end

  // Checks
  // Control outputs are judged in every cycle, payloads only while their valid is high. A port
  // is reported once, at the first cycle that it is unknown.
  localparam int CONTROLS = 11;
  localparam int PORTS = 21;
  // Icarus takes no unpacked array parameter, so the names come from a function.
  function automatic string name_of(input int port);
    case (port)
      0: return "lnk_tx_valid";
      1: return "acc_req_ready";
      2: return "acc_wdata_ready";
      3: return "acc_rsp_valid";
      4: return "acc_snp_valid";
      5: return "acc_snprsp_ready";
      6: return "axi_awready";
      7: return "axi_wready";
      8: return "axi_bvalid";
      9: return "axi_arready";
      10: return "axi_rvalid";
      11: return "lnk_tx_flit";
      12: return "acc_rsp_opcode";
      13: return "acc_rsp_tag";
      14: return "acc_rsp_data";
      15: return "acc_snp_opcode";
      16: return "acc_snp_addr";
      17: return "acc_snp_tag";
      18: return "axi_bresp";
      19: return "axi_rdata";
      20: return "axi_rresp";
      default: return "?";
    endcase
  endfunction

  int cycle = 0;
  bit reported [PORTS];
  int misses = 0;
  int first_high [CONTROLS];
  int cycles_high [CONTROLS];
  bit scan_out_reported;

  function automatic bit unknown(input logic [FLIT_W-1:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic judge_ports();
    logic [CONTROLS-1:0] control;
    bit [PORTS-1:0] bad;
    control = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, acc_snprsp_ready,
               acc_snp_valid, acc_rsp_valid, acc_wdata_ready, acc_req_ready, lnk_tx_valid};
    for (int port = 0; port < CONTROLS; port++) begin
      bad[port] = unknown(control[port]);
    end
    bad[11] = lnk_tx_valid === 1'b1 && unknown(lnk_tx_flit);
    bad[12] = acc_rsp_valid === 1'b1 && unknown(acc_rsp_opcode);
    bad[13] = acc_rsp_valid === 1'b1 && unknown(acc_rsp_tag);
    bad[14] = acc_rsp_valid === 1'b1 && unknown(acc_rsp_data);
    bad[15] = acc_snp_valid === 1'b1 && unknown(acc_snp_opcode);
    bad[16] = acc_snp_valid === 1'b1 && unknown(acc_snp_addr);
    bad[17] = acc_snp_valid === 1'b1 && unknown(acc_snp_tag);
    bad[18] = axi_bvalid === 1'b1 && unknown(axi_bresp);
    bad[19] = axi_rvalid === 1'b1 && unknown(axi_rdata);
    bad[20] = axi_rvalid === 1'b1 && unknown(axi_rresp);

    for (int port = 0; port < PORTS; port++) begin
      if (bad[port] && !reported[port]) begin
        reported[port] = 1'b1;
        misses++;
        if (rst_n) begin
          $display("x at %s, cycle %0d after release", name_of(port), cycle);
        end else begin
          $display("x at %s, cycle %0d of reset", name_of(port), cycle);
        end
      end
    end

    // The RTL ties every scan output low: scan insertion finds a level's own chains by those
    // ties, and stitched netlists drive them from the chains' last flops instead.
    if (rst_n && scan_out !== '0 && !scan_out_reported) begin
      scan_out_reported = 1'b1;
      misses++;
      $display("scan_out not 0 in functional mode, cycle %0d after release", cycle);
    end

    // Activity after release, to show what the window covered
    for (int port = 0; port < CONTROLS && rst_n; port++) begin
      if (control[port] === 1'b1) begin
        cycles_high[port]++;
        if (first_high[port] == 0) begin
          first_high[port] = cycle;
        end
      end
    end
  endtask

  // Sequence
  // Outputs are judged and inputs driven at falling edges of clk, away from both clocks' rising
  // edges.
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (cycle >= SETTLED_CYCLE) begin
        judge_ports();
      end
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        cycle = 0;
      end
    end else begin
      judge_ports();
      if (cycle == RUN_CYCLES) begin
        $display("%-18s %11s %12s", "output", "first high", "cycles high");
        for (int port = 0; port < CONTROLS; port++) begin
          if (first_high[port] == 0) begin
            $display("%-18s %11s %12d", name_of(port), "-", cycles_high[port]);
          end else begin
            $display("%-18s %11d %12d", name_of(port), first_high[port], cycles_high[port]);
          end
        end
        if (misses == 0) begin
          $display("RESET XCHECK PASS: no control output unknown from cycle %0d of reset",
                   SETTLED_CYCLE, " to cycle %0d after it, and scan_out 0", RUN_CYCLES);
        end else begin
          $display("RESET XCHECK FAIL: %0d ports unknown or scan_out not 0", misses);
        end
        $finish;
      end
    end
  end

endmodule
