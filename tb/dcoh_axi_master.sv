// AXI4-Lite master of the testbench, one access at a time
`timescale 1ns/1ps

module dcoh_axi_master
  import dcoh_ref_model::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [15:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [15:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam int TIMEOUT = 400;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit after_main_reset;
    int number;
  } access_t;

  typedef struct {
    bit ok;
    logic [31:0] data;
    logic [1:0] response;
  } result_t;

  access_t queue [$];
  result_t results [int];
  access_t current;
  bit busy;
  bit address_done;
  bit data_done;
  int waited;
  int next_number;
  int reset_edges;
  bit debug = 0;

  // Accesses are driven from this block only, so the design samples them like any register output.
  // An access queued with after_main_reset waits until rst_n is high. One cut by axi_rst_n ends with ok = 0.
  always @(posedge axi_clk) begin
    if (debug && (axi_awvalid || axi_wvalid || axi_bvalid || axi_arvalid || axi_rvalid))
      $display("%0d axi aw %0d/%0d w %0d/%0d b %0d/%0d %0d ar %0d/%0d r %0d/%0d %0d %08h", cycle, axi_awvalid,
               axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready,
               axi_rvalid, axi_rready, axi_rresp, axi_rdata);
    if (!axi_rst_n) begin
      reset_edges++;
      if (reset_edges >= 2 && (axi_awready || axi_wready || axi_arready))
        fail("AXI4-Lite port ready while axi_rst_n is low");
      if (reset_edges >= 2 && (axi_bvalid || axi_rvalid))
        fail("AXI4-Lite response valid while axi_rst_n is low");
      if (busy)
        results[current.number] = '{ok: 0, data: 'x, response: 2'bxx};
      busy = 0;
      axi_awvalid <= 0;
      axi_wvalid <= 0;
      axi_bready <= 0;
      axi_arvalid <= 0;
      axi_rready <= 0;
    end else begin
      reset_edges = 0;
      if (busy) begin
        if (current.write) begin
          if (axi_awvalid && axi_awready) begin
            address_done = 1;
            axi_awvalid <= 0;
          end
          if (axi_wvalid && axi_wready) begin
            data_done = 1;
            axi_wvalid <= 0;
          end
          if (axi_bvalid && axi_bready) begin
            if (!(address_done && data_done))
              fail("AXI4-Lite write response before its address and data");
            results[current.number] = '{ok: 1, data: 0, response: axi_bresp};
            busy = 0;
            axi_bready <= 0;
          end
        end else begin
          if (axi_arvalid && axi_arready) begin
            address_done = 1;
            axi_arvalid <= 0;
          end
          if (axi_rvalid && axi_rready) begin
            if (!address_done)
              fail("AXI4-Lite read data before its address");
            results[current.number] = '{ok: 1, data: axi_rdata, response: axi_rresp};
            busy = 0;
            axi_rready <= 0;
          end
        end
        waited++;
        if (busy && waited > TIMEOUT) begin
          fail($sformatf("AXI4-Lite access to %04h never answered", current.address));
          results[current.number] = '{ok: 0, data: 'x, response: 2'bxx};
          busy = 0;
        end
      end else if (axi_bvalid || axi_rvalid) begin
        fail("AXI4-Lite response with no access outstanding");
      end

      if (!busy && queue.size() > 0 && (!queue[0].after_main_reset || rst_n)) begin
        current = queue.pop_front();
        busy = 1;
        address_done = 0;
        data_done = 0;
        waited = 0;
        if (current.write) begin
          axi_awvalid <= 1;
          axi_awaddr <= current.address;
          axi_wvalid <= 1;
          axi_wdata <= current.data;
          axi_wstrb <= current.strobe;
          axi_bready <= 1;
        end else begin
          axi_arvalid <= 1;
          axi_araddr <= current.address;
          axi_rready <= 1;
        end
      end
    end
  end

  function automatic int post(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                              bit after_main_reset);
    queue.push_back('{write: write, address: address, data: data, strobe: strobe,
                      after_main_reset: after_main_reset, number: next_number});
    return next_number++;
  endfunction

  task automatic collect(int number, output logic [31:0] data, output logic [1:0] response, output bit ok);
    while (!results.exists(number))
      @(posedge axi_clk);
    data = results[number].data;
    response = results[number].response;
    ok = results[number].ok;
    results.delete(number);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit ok);
    logic [31:0] unused;
    collect(post(1, address, data, strobe, 0), unused, response, ok);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit ok);
    collect(post(0, address, 0, 4'hF, 0), data, response, ok);
  endtask

  initial begin
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
  end

endmodule
