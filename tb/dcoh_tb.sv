// Self-checking top-level testbench of the Screech-DCOH agent
`timescale 1ns/1ps

module dcoh_tb;
  import dcoh_pkg::*;
  import dcoh_ref_model::*;

  // clocks and resets
  logic clk = 0;
  logic axi_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  real period_ns = 1.0638;

  // ports
  logic                lnk_rx_valid;
  logic [FLIT_W-1:0]   lnk_rx_flit;
  logic                lnk_tx_valid;
  logic                lnk_tx_ready;
  logic [FLIT_W-1:0]   lnk_tx_flit;
  logic                acc_req_valid;
  logic                acc_req_ready;
  logic [2:0]          acc_req_opcode;
  logic [ADDR_W-1:0]   acc_req_addr;
  logic [ATAG_W-1:0]   acc_req_tag;
  logic [XTAG_W-1:0]   acc_req_xtag;
  logic                acc_wdata_valid;
  logic                acc_wdata_ready;
  logic [8:0]          acc_wdata_tag;
  logic [LINE_W-1:0]   acc_wdata_data;
  logic                acc_rsp_valid;
  logic                acc_rsp_ready;
  logic [2:0]          acc_rsp_opcode;
  logic [ATAG_W-1:0]   acc_rsp_tag;
  logic [LINE_W-1:0]   acc_rsp_data;
  logic                acc_snp_valid;
  logic                acc_snp_ready;
  logic [1:0]          acc_snp_opcode;
  logic [ADDR_W-1:0]   acc_snp_addr;
  logic [ATAG_W-1:0]   acc_snp_tag;
  logic                acc_snprsp_valid;
  logic                acc_snprsp_ready;
  logic [1:0]          acc_snprsp_opcode;
  logic [ATAG_W-1:0]   acc_snprsp_tag;
  logic                axi_awvalid;
  logic                axi_awready;
  logic [15:0]         axi_awaddr;
  logic                axi_wvalid;
  logic                axi_wready;
  logic [31:0]         axi_wdata;
  logic [3:0]          axi_wstrb;
  logic                axi_bvalid;
  logic                axi_bready;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid;
  logic                axi_arready;
  logic [15:0]         axi_araddr;
  logic                axi_rvalid;
  logic                axi_rready;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;
  logic                scan_mode = 0;
  logic                scan_en = 0;
  logic [31:0]         scan_in = '0;
  logic [31:0]         scan_out;

  dcoh dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lnk_rx_valid     (lnk_rx_valid),
    .lnk_rx_flit      (lnk_rx_flit),
    .lnk_tx_valid     (lnk_tx_valid),
    .lnk_tx_ready     (lnk_tx_ready),
    .lnk_tx_flit      (lnk_tx_flit),
    .acc_req_valid    (acc_req_valid),
    .acc_req_ready    (acc_req_ready),
    .acc_req_opcode   (acc_req_opcode),
    .acc_req_addr     (acc_req_addr),
    .acc_req_tag      (acc_req_tag),
    .acc_req_xtag     (acc_req_xtag),
    .acc_wdata_valid  (acc_wdata_valid),
    .acc_wdata_ready  (acc_wdata_ready),
    .acc_wdata_tag    (acc_wdata_tag),
    .acc_wdata_data   (acc_wdata_data),
    .acc_rsp_valid    (acc_rsp_valid),
    .acc_rsp_ready    (acc_rsp_ready),
    .acc_rsp_opcode   (acc_rsp_opcode),
    .acc_rsp_tag      (acc_rsp_tag),
    .acc_rsp_data     (acc_rsp_data),
    .acc_snp_valid    (acc_snp_valid),
    .acc_snp_ready    (acc_snp_ready),
    .acc_snp_opcode   (acc_snp_opcode),
    .acc_snp_addr     (acc_snp_addr),
    .acc_snp_tag      (acc_snp_tag),
    .acc_snprsp_valid (acc_snprsp_valid),
    .acc_snprsp_ready (acc_snprsp_ready),
    .acc_snprsp_opcode(acc_snprsp_opcode),
    .acc_snprsp_tag   (acc_snprsp_tag),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp)
  );

  dcoh_host_model u_host (
    .clk         (clk),
    .rst_n       (rst_n),
    .lnk_rx_valid(lnk_rx_valid),
    .lnk_rx_flit (lnk_rx_flit),
    .lnk_tx_valid(lnk_tx_valid),
    .lnk_tx_flit (lnk_tx_flit),
    .lnk_tx_ready(lnk_tx_ready)
  );

  dcoh_acc_model u_acc (
    .clk              (clk),
    .rst_n            (rst_n),
    .acc_req_valid    (acc_req_valid),
    .acc_req_ready    (acc_req_ready),
    .acc_req_opcode   (acc_req_opcode),
    .acc_req_addr     (acc_req_addr),
    .acc_req_tag      (acc_req_tag),
    .acc_req_xtag     (acc_req_xtag),
    .acc_wdata_valid  (acc_wdata_valid),
    .acc_wdata_ready  (acc_wdata_ready),
    .acc_wdata_tag    (acc_wdata_tag),
    .acc_wdata_data   (acc_wdata_data),
    .acc_rsp_valid    (acc_rsp_valid),
    .acc_rsp_ready    (acc_rsp_ready),
    .acc_rsp_opcode   (acc_rsp_opcode),
    .acc_rsp_tag      (acc_rsp_tag),
    .acc_rsp_data     (acc_rsp_data),
    .acc_snp_valid    (acc_snp_valid),
    .acc_snp_ready    (acc_snp_ready),
    .acc_snp_opcode   (acc_snp_opcode),
    .acc_snp_addr     (acc_snp_addr),
    .acc_snp_tag      (acc_snp_tag),
    .acc_snprsp_valid (acc_snprsp_valid),
    .acc_snprsp_ready (acc_snprsp_ready),
    .acc_snprsp_opcode(acc_snprsp_opcode),
    .acc_snprsp_tag   (acc_snprsp_tag)
  );

  dcoh_axi_master u_axi (
    .axi_clk    (axi_clk),
    .axi_rst_n  (axi_rst_n),
    .rst_n      (rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp)
  );

  // clocks: axi_clk is clk divided by two with rising edges aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always #5 scan_clk = ~scan_clk;

  // Resets are driven from these blocks only, as registers of their clocks; a test sets the cycles to hold.
  int main_reset_hold = 12;
  int axi_reset_hold = 6;

  always @(posedge clk)
    if (main_reset_hold > 0) begin
      rst_n <= 0;
      main_reset_hold--;
    end else begin
      rst_n <= 1;
    end

  always @(posedge axi_clk)
    if (axi_reset_hold > 0) begin
      axi_rst_n <= 0;
      axi_reset_hold--;
    end else begin
      axi_rst_n <= 1;
    end

  // cycle count, watchdog and port rules that need no model
  // scan_out is not judged here: in functional mode it carries the chains' last flops on a
  // stitched netlist and is not specified (Interface, scan ports). The four-state reset check
  // holds the RTL's ties to 0.
  int unsigned max_cycles = 200000;
  int tb_cycle;
  int main_reset_edges;
  bit finishing;
  bit keep_going;

  always @(posedge clk) begin
    tb_cycle++;
    dcoh_ref_model::cycle = tb_cycle;
    if (!rst_n) begin
      main_reset_edges++;
      if (main_reset_edges >= 2 && lnk_tx_valid)
        fail($sformatf("lnk_tx_valid high at edge %0d of rst_n low", main_reset_edges));
    end else begin
      main_reset_edges = 0;
      if (!u_acc.clear_done && !acc_wdata_ready && lnk_tx_valid)
        fail("lnk_tx_valid high during the filter clear");
    end
    if (tb_cycle > max_cycles)
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
    if (errors > 0 && !finishing && !keep_going) begin
      finishing = 1;
      repeat (4) @(posedge clk);
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test);
      $finish;
    end
  end

  // helpers

  string test = "random";
  int seed = 1;

  function automatic line_t make_line(int unsigned tag, int index);
    return {tag[31:0], index[9:0]};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_edge();
    @(posedge axi_clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!(u_host.idle() && u_acc.idle())) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (host requests %0d snoops %0d queue %0d, acc outstanding %0d queue %0d answers %0d)",
                       what, limit, u_host.requests.size(), u_host.snoops.size(), u_host.out_queue.size(),
                       u_acc.outstanding.size(), u_acc.request_queue.size(), u_acc.answers.size()));
        foreach (u_acc.outstanding[tag])
          $display("  acc outstanding tag %02h op %0d line %s", tag, u_acc.outstanding[tag].op,
                   hex(u_acc.outstanding[tag].line));
        foreach (u_host.requests[tag])
          $display("  host request tag %02h op %0d line %s go %0d data %0d", tag, u_host.requests[tag].op,
                   hex(u_host.requests[tag].line), u_host.requests[tag].go_sent, u_host.requests[tag].data_sent);
        foreach (u_host.snoops[tag])
          $display("  host snoop tag %03h line %s sent %0d answered %0d", tag, hex(u_host.snoops[tag].line),
                   u_host.snoops[tag].sent_cycle, u_host.snoops[tag].answered);
        return;
      end
    end
  endtask

  task automatic wait_lines(line_t lines [$], int limit, string what);
    int waited = 0;
    bit busy = 1;
    while (busy) begin
      busy = 0;
      foreach (lines[k])
        if (acc_busy(lines[k]) || u_acc.line_queued(lines[k]))
          busy = 1;
      if (!busy)
        break;
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: lines still busy after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // take lines into the accelerator cache with the host's answer given by the knobs
  task automatic acquire(line_t lines [$], logic [2:0] op, int exclusive_percent);
    u_host.go_exclusive_percent = exclusive_percent;
    foreach (lines[k])
      u_acc.push_request(op, lines[k]);
    wait_lines(lines, 4000, "acquire");
    u_host.go_exclusive_percent = 50;
  endtask

  task automatic acquire_one(line_t line, logic [2:0] op, int exclusive_percent);
    line_t lines [$];
    lines.push_back(line);
    acquire(lines, op, exclusive_percent);
  endtask

  task automatic wait_line(line_t line, int limit, string what);
    line_t lines [$];
    lines.push_back(line);
    wait_lines(lines, limit, what);
  endtask

  task automatic snoop_wait(logic [1:0] op, line_t line, output logic [2:0] response);
    logic [11:0] tag = u_host.send_snoop(op, line);
    int waited = 0;
    response = 3'bx;
    while (!u_host.last_response.exists(tag)) begin
      @(posedge clk);
      if (++waited > 3000) begin
        fail($sformatf("snoop of line %s never answered", hex(line)));
        return;
      end
    end
    response = u_host.last_response[tag];
  endtask

  task automatic expect_response(logic [1:0] op, line_t line, logic [2:0] expected, string what);
    logic [2:0] response;
    snoop_wait(op, line, response);
    if (response !== expected)
      fail($sformatf("%s: snoop %0d of line %s answered %0d, expected %0d", what, op, hex(line), response,
                     expected));
  endtask

  task automatic wait_requests_at_host(int count, int limit, string what);
    int waited = 0;
    while (u_host.requests.size() < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: %0d device requests at the host, expected %0d", what, u_host.requests.size(), count));
        return;
      end
    end
  endtask

  function automatic logic [7:0] tag_of(line_t line);
    logic [7:0] tag;
    if (!u_host.find_request(line, tag))
      fail($sformatf("no device request for line %s at the host", hex(line)));
    return tag;
  endfunction

  // register access
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit access_ok;

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    u_axi.read(address, data, response, access_ok);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, output logic [1:0] response);
    u_axi.write(address, data, 4'hF, response, access_ok);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, logic [1:0] expected_response,
                             string what);
    logic [31:0] data;
    logic [1:0] response;
    reg_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("%s: read of %04h gave response %0d, expected %0d", what, address, response,
                     expected_response));
    else if (expected_response == 0 && data !== expected)
      fail($sformatf("%s: read of %04h gave %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected_response,
                              string what);
    logic [1:0] response;
    reg_write(address, data, response);
    if (response !== expected_response)
      fail($sformatf("%s: write of %04h gave response %0d, expected %0d", what, address, response,
                     expected_response));
  endtask

  task automatic read_counter(int index, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response;
    reg_read(16'h100 + 8 * index, low, response);
    if (response != 0)
      fail($sformatf("COUNT_LO[%0d] read gave response %0d", index, response));
    reg_read(16'h104 + 8 * index, high, response);
    if (response != 0)
      fail($sformatf("COUNT_HI[%0d] read gave response %0d", index, response));
    if (high[31:16] != 0)
      fail($sformatf("COUNT_HI[%0d] bits [31:16] not 0", index));
    value = {high[15:0], low};
  endtask

  // start of every run: both resets, then the filter clear and the agent's 40 credits
  task automatic start_run();
    while (!rst_n || !axi_rst_n)
      @(posedge clk);
    wait_clear("start");
  endtask

  task automatic wait_clear(string what);
    int waited = 0;
    while (!u_acc.clear_done) begin
      @(posedge clk);
      if (++waited > 400) begin
        fail($sformatf("%s: filter clear not done after 400 cycles", what));
        return;
      end
    end
    waited = 0;
    while (u_host.credits_total[0] < POOL_SNP || u_host.credits_total[1] < POOL_RSP ||
           u_host.credits_total[2] < POOL_DATA) begin
      @(posedge clk);
      if (++waited > 64) begin
        fail($sformatf("%s: agent returned %0d/%0d/%0d credits after its clear, expected %0d/%0d/%0d", what,
                       u_host.credits_total[0], u_host.credits_total[1], u_host.credits_total[2], POOL_SNP,
                       POOL_RSP, POOL_DATA));
        return;
      end
    end
    cycles(8);
  endtask

  task automatic end_run();
    u_acc.random_mode = 0;
    u_host.auto_answer = 1;
    foreach (u_host.requests[tag])
      u_host.answer(tag);
    u_acc.rsp_hold = 0;
    u_host.tx_ready_percent = 100;
    wait_idle(20000, "end of run");
    cycles(50);
    final_check();
    for (int channel = 0; channel < 3; channel++)
      if (u_host.send_credits[channel] != u_host.pool_size[channel])
        fail($sformatf("host holds %0d credits of channel %0d with the agent idle, its pool has %0d",
                       u_host.send_credits[channel], channel, u_host.pool_size[channel]));
    if (u_host.empty_flits != 0)
      $display("note: %0d flits from the agent held no slot, line or credit", u_host.empty_flits);
    $display("run %s: %0d cycles, %0d requests, %0d host snoops (%0d hit, %0d miss), %0d accelerator snoops, %0d victims",
             test, tb_cycle, u_acc.requests_accepted, u_host.snoops_sent, host_snoop_hits, host_snoop_misses,
             u_acc.snoops_accepted, victims);
    $display("FIGURE cycles %0d", tb_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test);
    $finish;
  endtask

  // random traffic over a pool of lines

  line_t pool [$];
  bit random_snoops;
  int snoop_percent;

  task automatic make_pool(int indices, int tags, int unsigned base);
    pool.delete();
    for (int index = 0; index < indices; index++) begin
      int spread = (index * 97 + base) % 1024;
      for (int tag = 0; tag < tags; tag++)
        pool.push_back(make_line(base + tag, spread));
    end
    u_acc.pool = pool;
  endtask

  always @(posedge clk)
    if (random_snoops && rst_n && u_acc.clear_done && pool.size() > 0 && $urandom_range(0, 99) < snoop_percent) begin
      line_t line;
      line = pool[$urandom_range(0, pool.size() - 1)];
      if (!u_host.snoop_pending(line) && u_host.snoops_queued < 6)
        void'(u_host.send_snoop($urandom_range(0, 2), line));
    end

  task automatic random_knobs(int level);
    u_host.answer_delay_max = 4 + 8 * level;
    u_host.data_first_percent = 50;
    u_host.go_exclusive_percent = 50;
    u_host.rdshared_gets_e = 1;
    u_host.tx_ready_percent = 100 - 8 * level;
    u_host.idle_percent = 2 * level;
    u_host.credit_hold_percent = 5 * level;
    u_host.write_on_invalidate = 1;
    u_acc.rsp_ready_percent = 100 - 10 * level;
    u_acc.snp_ready_percent = 100 - 8 * level;
    u_acc.snoop_delay_max = 2 * level;
    u_acc.wdata_delay_max = 2 * level;
    u_acc.write_percent = 30;
    u_acc.xlate_percent = 2;
    keep_shared_mode = 0;
  endtask

  task automatic run_random(int length, int indices, int tags, int level);
    random_knobs(level);
    make_pool(indices, tags, 32'h100 + 32'h40 * seed);
    u_acc.random_percent = 60;
    u_acc.random_mode = 1;
    random_snoops = 1;
    snoop_percent = 30;
    cycles(length);
    random_snoops = 0;
    u_acc.random_mode = 0;
  endtask

  // sustained workload

  int unsigned held [1024][$];
  int unsigned next_held_tag [1024];
  int pair;
  bit evict_next;
  int snoop_number;

  function automatic void stream_request(bit with_data);
    int index = pair % 1024;
    if (evict_next) begin
      line_t victim = make_line(held[index].pop_front(), index);
      logic [2:0] op = REQ_CLEANEVICT;
      if (with_data && acc_write(victim))
        op = REQ_DIRTYEVICT;
      u_acc.push_request(op, victim);
      evict_next = 0;
    end else begin
      int unsigned tag = next_held_tag[index]++;
      u_acc.push_request(with_data ? REQ_RDOWN : REQ_RDOWNNODATA, make_line(tag, index));
      held[index].push_back(tag);
      pair++;
      evict_next = 1;
    end
  endfunction

  function automatic void stream_snoop(int hit_percent, bit with_data);
    int slice = snoop_number % 4;
    int index;
    snoop_number++;
    if ($urandom_range(0, 99) < hit_percent)
      for (int attempt = 0; attempt < 8; attempt++) begin
        int distance;
        index = {$urandom_range(0, 255), 2'(slice)};
        distance = (index - pair % 1024 + 1024) % 1024;
        if (distance < 64 || distance > 960 || held[index].size() < 4)
          continue;
        for (int position = held[index].size() - 1; position >= 2; position--) begin
          line_t line = make_line(held[index][position], index);
          if (acc_state_of(line) == SF_E && !acc_busy(line) && !u_host.snoop_pending(line)) begin
            if (with_data)
              void'(acc_write(line));
            void'(u_host.send_snoop(SNP_DATA, line));
            return;
          end
        end
      end
    index = {$urandom_range(0, 255), 2'(slice)};
    void'(u_host.send_snoop(snoop_number % 3, make_line(32'h8000_0000 + snoop_number, index)));
  endfunction

  task automatic run_workload(int window, int hit_percent, string prefix);
    int lead = 200;
    int start_requests;
    int start_snoops;
    int requests;
    int snoops;
    logic [31:0] data;
    logic [1:0] response;

    u_host.go_exclusive_percent = 100;
    u_host.answer_delay_max = 0;
    keep_shared_mode = 1;
    grant_writes = 0;

    // warm filter: every set of every slice full of exclusive lines
    for (int way = 0; way < WAYS; way++)
      for (int index = 0; index < 1024; index++) begin
        u_acc.push_request(REQ_RDOWNNODATA, make_line(way + 1, index));
        held[index].push_back(way + 1);
      end
    for (int index = 0; index < 1024; index++)
      next_held_tag[index] = WAYS + 1;
    wait_idle(40000, "warm-up");
    $display("warm filter after %0d cycles", tb_cycle);

    // one request and one snoop offered every cycle
    pair = 0;
    evict_next = 1;
    fork
      begin
        for (int count = 0; count < lead + window; count++) begin
          while (u_acc.request_queue.size() < 3)
            stream_request(0);
          if (u_host.snoops_queued < 3)
            stream_snoop(hit_percent, 0);
          if (count == lead) begin
            start_requests = u_acc.requests_accepted;
            start_snoops = u_host.snoops_sent;
          end
          @(posedge clk);
        end
        requests = u_acc.requests_accepted - start_requests;
        snoops = u_host.snoops_sent - start_snoops;
      end
      begin
        // keep the register port busy with counter reads
        for (int count = 0; count < (lead + window) / 40; count++)
          reg_read(16'h100 + 8 * (count % 16), data, response);
      end
    join
    $display("FIGURE %sdevice_requests_per_kcycle %0d", prefix, requests * 1000 / window);
    $display("FIGURE %shost_snoops_per_kcycle %0d", prefix, snoops * 1000 / window);
    $display("cycles with a snoop waiting for a snoop credit: %0d, worst snoop latency %0d", u_host.snoop_credit_stalls,
             u_host.snoop_latency_max);
    $display("back-invalidations %0d", victims);
    if (victims != 0)
      fail($sformatf("%0d back-invalidations in the workload, expected none", victims));
    if (u_acc.victim_snoops != 0)
      fail("victim snoops in the workload");
  endtask

  // Every counter is put on an event that the bench counts exactly (19 within the write latency) and runs past
  // 4,096, so each carry out of a low segment is taken.
  int workload_events [16] = '{1, 4, 8, 12, 15, 16, 17, 19, 1, 4, 8, 12, 15, 16, 17, 19};
  int workload_counts [32];

  task automatic start_workload_counters();
    for (int index = 0; index < 16; index++)
      expect_write(16'h040 + 4 * index, workload_events[index], 0, "EVENT_SEL");
    expect_write(16'h010, 32'h2, 0, "COUNT_CTRL clear");
    take_snapshot(workload_counts);
    expect_write(16'h010, 32'h1, 0, "COUNT_CTRL enable");
  endtask

  task automatic check_workload_counters();
    int counts_after [32];
    wait_idle(20000, "workload counters");
    cycles(50);
    expect_write(16'h010, 32'h0, 0, "COUNT_CTRL disable");
    take_snapshot(counts_after);
    for (int index = 0; index < 16; index++)
      if (counts_after[workload_events[index]] - workload_counts[workload_events[index]] < 4096)
        fail($sformatf("bench: event %0d happened only %0d times in the workload", workload_events[index],
                       counts_after[workload_events[index]] - workload_counts[workload_events[index]]));
    check_counters(workload_events, workload_counts, counts_after, 60);
  endtask

  // data phase after the window, so the data ports carry activity too
  task automatic run_data_phase(int length);
    for (int count = 0; count < length; count++) begin
      while (u_acc.request_queue.size() < 3)
        stream_request(1);
      if (u_host.snoops_queued < 3)
        stream_snoop(50, 1);
      @(posedge clk);
    end
  endtask

  // snoop latency on every slice

  task automatic test_snoop_miss();
    logic [2:0] response;
    int worst [SLICES];
    for (int round = 0; round < 3; round++)
      for (int slice = 0; slice < SLICES; slice++) begin
        line_t line = make_line(32'h5000 + round, {8'(37 * round + 11 * slice), 2'(slice)});
        u_host.snoop_latency_max = 0;
        cycles(40);
        expect_response(round % 3, line, RSP_IHITI, "snoop miss");
        if (u_host.snoop_latency_max > worst[slice])
          worst[slice] = u_host.snoop_latency_max;
      end
    // a miss beside a held line of the same set
    begin
      line_t held_lines [$];
      for (int slice = 0; slice < SLICES; slice++)
        held_lines.push_back(make_line(32'h6000, {8'd200, 2'(slice)}));
      acquire(held_lines, REQ_RDSHARED, 100);
      for (int slice = 0; slice < SLICES; slice++) begin
        u_host.snoop_latency_max = 0;
        cycles(40);
        expect_response(SNP_INV, make_line(32'h6001, {8'd200, 2'(slice)}), RSP_IHITI, "snoop miss in a used set");
        if (u_host.snoop_latency_max > worst[slice])
          worst[slice] = u_host.snoop_latency_max;
      end
    end
    begin
      int overall = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        $display("snoop miss slice %0d: %0d cycles", slice, worst[slice]);
        if (worst[slice] > overall)
          overall = worst[slice];
      end
      $display("FIGURE snoop_miss_cycles %0d", overall);
      if (overall > 14)
        fail($sformatf("snoop miss took %0d cycles, bound 14", overall));
    end
  endtask

  // reset of rst_n alone in mid-traffic

  task automatic test_reset_main();
    line_t old_lines [$];
    line_t first_line;
    logic [2:0] response;
    logic [31:0] data;
    logic [1:0] bus_response;
    int status_number;
    int count_number;
    int select_number;

    // configuration that the reset must undo
    expect_write(16'h010, 32'h0, 0, "COUNT_CTRL before reset");
    expect_write(16'h04C, 32'd19, 0, "EVENT_SEL[3] before reset");

    // fill some sets, then random traffic
    for (int index = 0; index < 16; index++)
      for (int way = 0; way < WAYS; way++)
        old_lines.push_back(make_line(32'h700 + way, index * 61 % 1024));
    acquire(old_lines, REQ_RDOWN, 50);
    run_random(1200, 12, 10, 1);
    u_acc.random_mode = 1;
    random_snoops = 1;
    cycles(300);

    // reset in mid-traffic, with main-domain registers refused meanwhile
    main_reset_hold = 80;
    u_host.early_credits = 1;
    while (rst_n)
      @(posedge clk);
    random_snoops = 0;
    u_acc.random_mode = 0;
    expect_read(16'h010, 0, 2, "COUNT_CTRL while rst_n is low");
    expect_write(16'h040, 32'd5, 2, "EVENT_SEL[0] while rst_n is low");
    reg_read(16'h008, data, bus_response);
    if (bus_response != 0 || data[0] != 1)
      fail($sformatf("STATUS while rst_n is low reads %08h response %0d", data, bus_response));
    if (rst_n)
      fail("bench: reset ended before its register checks");

    // accesses waiting for the first cycle after the reset: a request, a credit flit, snoops and AXI
    first_line = make_line(32'h900, 5);
    u_acc.push_request(REQ_RDSHARED, first_line);
    foreach (old_lines[k])
      if (k % 8 == 0)
        void'(u_host.send_snoop(SNP_INV, old_lines[k]));
    u_acc.first_accept_cycle = -1;
    status_number = u_axi.post(0, 16'h008, 0, 4'hF, 1);
    count_number = u_axi.post(0, 16'h010, 0, 4'hF, 1);
    select_number = u_axi.post(0, 16'h04C, 0, 4'hF, 1);
    fork
      begin
        u_axi.collect(status_number, data, bus_response, access_ok);
        if (bus_response != 0 || data[1] != 1)
          fail($sformatf("STATUS in the first cycle after rst_n reads %08h response %0d", data, bus_response));
        u_axi.collect(count_number, data, bus_response, access_ok);
        if (bus_response != 0 || data != 1)
          fail($sformatf("COUNT_CTRL after rst_n reads %08h response %0d", data, bus_response));
        u_axi.collect(select_number, data, bus_response, access_ok);
        if (bus_response != 0 || data != 4)
          fail($sformatf("EVENT_SEL[3] after rst_n reads %08h response %0d", data, bus_response));
      end
      begin
        while (!rst_n)
          @(posedge clk);
        wait_clear("after rst_n");
      end
    join
    $display("filter clear took %0d cycles", u_acc.clear_cycles);
    wait_idle(4000, "after rst_n");
    if (u_acc.first_accept_cycle != u_acc.reset_release_cycle + u_acc.clear_cycles)
      fail($sformatf("first request after the clear accepted at cycle %0d, the clear ended at %0d",
                     u_acc.first_accept_cycle, u_acc.reset_release_cycle + u_acc.clear_cycles));
    expect_read(16'h008, 32'h0, 0, "STATUS after the clear");

    // nothing of the old filter survives
    foreach (old_lines[k])
      if (k % 8 != 0)
        expect_response(SNP_DATA, old_lines[k], RSP_IHITI, "old line after rst_n");
    if (u_acc.snoops_accepted != 0)
      $display("accelerator snoops before the reset counted: %0d", u_acc.snoops_accepted);
    begin
      int snoops_before = u_acc.snoops_accepted;
      line_t fresh [$];
      for (int k = 0; k < WAYS; k++)
        fresh.push_back(make_line(32'hA00 + k, old_lines[0][9:0]));
      acquire(fresh, REQ_RDSHARED, 0);
      cycles(20);
      if (u_acc.snoops_accepted != snoops_before)
        fail("filling a set that was full before rst_n took a victim");
    end
    u_host.early_credits = 0;
    for (int offset = 0; offset < 4; offset++)
      case_reset_behind_gos(4 + 4 * offset, 32'hB00 + 32'h40 * offset);
    run_random(1000, 12, 10, 1);
  endtask

  // rst_n while a snoop of slice 3 waits behind its GOs, then a snoop miss on every slice right after the clear
  task automatic case_reset_behind_gos(int offset, int unsigned base);
    line_t lines [$];
    int waited = 0;
    u_host.auto_answer = 0;
    for (int k = 0; k < POOL_RSP - 1; k++) begin
      lines.push_back(make_line(base + k, {8'(16 + k), 2'd3}));
      u_acc.push_request(REQ_RDOWNNODATA, lines[k]);
    end
    wait_requests_at_host(POOL_RSP - 1, 1000, "reset behind GOs");
    cycles(5);
    foreach (lines[k])
      u_host.send_go(tag_of(lines[k]), GO_E);
    void'(u_host.send_snoop(SNP_INV, lines[$]));
    while (u_host.snoops_queued > 0) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail("reset behind GOs: the snoop never left the host");
        break;
      end
    end
    cycles(offset);
    main_reset_hold = 4;
    while (rst_n)
      @(posedge clk);
    while (!rst_n)
      @(posedge clk);
    wait_clear("reset behind GOs");
    u_host.auto_answer = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      u_host.snoop_latency_max = 0;
      expect_response(SNP_DATA, make_line(base + 32 + slice, {8'd16, 2'(slice)}), RSP_IHITI, "first snoop after rst_n");
      if (u_host.snoop_latency_max > 14)
        fail($sformatf("first snoop miss of slice %0d after rst_n took %0d cycles", slice, u_host.snoop_latency_max));
    end
  endtask

  // reset of axi_rst_n alone while the main traffic runs on

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [47:0] before_count;
    logic [47:0] after_count;
    int requests_before;
    int before_cycle;
    int number;
    int number_after;

    expect_write(16'h054, 32'd19, 0, "EVENT_SEL[5]");
    expect_write(16'h058, 32'd1, 0, "EVENT_SEL[6]");
    read_counter(5, before_count);
    before_cycle = tb_cycle;
    random_knobs(1);
    // An XlateDrop may hold acc_req_ready low until XlateDone, which can outlast the reset window,
    // so this test sends none and then asks that requests keep being accepted.
    u_acc.xlate_percent = 0;
    make_pool(12, 10, 32'h300);
    u_acc.random_percent = 60;
    u_acc.random_mode = 1;
    random_snoops = 1;
    snoop_percent = 30;
    cycles(600);

    // cut a read in mid-flight, and queue one for the first cycle after the reset
    number = u_axi.post(0, 16'h100, 0, 4'hF, 0);
    axi_edge();
    axi_reset_hold = 10;
    while (axi_rst_n)
      @(posedge clk);
    requests_before = u_acc.requests_accepted;
    number_after = u_axi.post(0, 16'h054, 0, 4'hF, 0);
    u_axi.collect(number, data, response, access_ok);
    $display("read in flight at axi_rst_n %s", access_ok ? "finished first" : "was cut");
    while (!axi_rst_n)
      @(posedge clk);
    if (u_acc.requests_accepted == requests_before)
      fail("main traffic stopped during axi_rst_n");
    u_axi.collect(number_after, data, response, access_ok);
    if (!access_ok || response != 0 || data != 19)
      fail($sformatf("EVENT_SEL[5] after axi_rst_n reads %08h response %0d", data, response));
    expect_read(16'h058, 32'd1, 0, "EVENT_SEL[6] after axi_rst_n");
    expect_read(16'h000, 32'h44434F48, 0, "ID after axi_rst_n");
    read_counter(5, after_count);
    if (after_count - before_count < tb_cycle - before_cycle - 40 || after_count - before_count > tb_cycle - before_cycle)
      fail($sformatf("every-cycle counter moved %0d in %0d cycles across axi_rst_n", after_count - before_count,
                     tb_cycle - before_cycle));
    cycles(800);
    random_snoops = 0;
  endtask

  // registers and counters

  function automatic void take_snapshot(output int counts [32]);
    counts[0] = 0;
    counts[1] = u_acc.requests_accepted;
    for (int op = 0; op < 6; op++)
      counts[2 + op] = u_acc.requests_by_op[op];
    counts[8] = u_host.flits_with_snoop;
    counts[9] = host_snoop_hits;
    counts[10] = host_snoop_misses;
    counts[11] = victims;
    counts[12] = u_host.flits_with_go;
    counts[13] = u_host.data_flits_sent;
    counts[14] = u_host.data_flits_received;
    counts[15] = u_host.flits_sent;
    counts[16] = u_host.flits_received;
    counts[17] = u_acc.snoops_accepted;
    counts[18] = 0;
    counts[19] = tb_cycle;
    for (int event_number = 20; event_number < 32; event_number++)
      counts[event_number] = 0;
  endfunction

  // known traffic with gaps, so each event falls in its own cycle
  task automatic counter_traffic(int unsigned base);
    line_t lines [$];
    line_t dirty;
    logic [2:0] response;
    for (int k = 0; k < 4; k++)
      lines.push_back(make_line(base + k, 64 + 4 * k + k % 4));
    u_host.data_first_percent = 100;
    foreach (lines[k]) begin
      acquire_one(lines[k], k < 2 ? REQ_RDSHARED : k == 2 ? REQ_RDOWN : REQ_RDOWNNODATA, 100);
      cycles(30);
    end
    expect_response(SNP_DATA, lines[0], RSP_SHITSE, "counter traffic hit");
    cycles(30);
    expect_response(SNP_CUR, make_line(base + 9, 7), RSP_IHITI, "counter traffic miss");
    cycles(30);
    expect_response(SNP_INV, make_line(base + 10, 9), RSP_IHITI, "counter traffic miss");
    cycles(30);
    u_acc.push_request(REQ_CLEANEVICT, lines[1]);
    wait_line(lines[1], 500, "counter traffic");
    cycles(30);
    void'(acc_write(lines[2]));
    u_acc.push_request(REQ_DIRTYEVICT, lines[2]);
    wait_line(lines[2], 500, "counter traffic");
    cycles(30);
    u_acc.push_request(REQ_XLATEDROP, lines[3], 10'd99);
    cycles(60);
    u_host.data_first_percent = 50;
    wait_idle(2000, "counter traffic");
    cycles(100);
  endtask

  task automatic check_counters(int events [16], int counts_before [32], int counts_after [32], int tolerance_cycles);
    for (int index = 0; index < 16; index++) begin
      logic [47:0] value;
      int expected = counts_after[events[index]] - counts_before[events[index]];
      read_counter(index, value);
      if (events[index] == 19) begin
        if (value > expected || value + tolerance_cycles < expected)
          fail($sformatf("counter %0d of event 19 reads %0d over about %0d cycles", index, value, expected));
      end else if (value != expected) begin
        fail($sformatf("counter %0d of event %0d reads %0d, expected %0d", index, events[index], value, expected));
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    int events [16];
    int counts_before [32];
    int counts_after [32];
    logic [47:0] value;

    keep_shared_mode = 1;

    // identity, configuration and reset values
    expect_read(16'h000, 32'h44434F48, 0, "ID");
    expect_read(16'h004, {16'h0, 4'd8, 4'd4, 8'(TABLE_ENTRIES)}, 0, "CONFIG");
    expect_read(16'h008, 32'h0, 0, "STATUS");
    expect_read(16'h010, 32'h1, 0, "COUNT_CTRL reset");
    for (int index = 0; index < 16; index++)
      expect_read(16'h040 + 4 * index, index + 1, 0, "EVENT_SEL reset");

    // decode errors and read-only registers
    for (int k = 0; k < 6; k++) begin
      logic [15:0] unmapped [6] = '{16'h00C, 16'h014, 16'h03C, 16'h080, 16'h180, 16'hFFFC};
      expect_read(unmapped[k], 0, 3, "unmapped read");
      expect_write(unmapped[k], 32'h1234, 3, "unmapped write");
    end
    expect_write(16'h000, 32'h0, 0, "write to ID");
    expect_read(16'h000, 32'h44434F48, 0, "ID after a write");
    expect_write(16'h100, 32'h0, 0, "write to COUNT_LO[0]");

    // strobes are taken as full words, fields mask the rest
    u_axi.write(16'h048, 32'hFFFF_FFF1, 4'h1, response, access_ok);
    if (response != 0)
      fail("EVENT_SEL[2] write with a partial strobe");
    expect_read(16'h048, 32'h11, 0, "EVENT_SEL[2] field");
    expect_write(16'h010, 32'h3, 0, "COUNT_CTRL enable and clear");
    expect_read(16'h010, 32'h1, 0, "COUNT_CTRL CLEAR reads 0");

    // every event, in two passes of sixteen counters
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 16; index++) begin
        events[index] = pass == 0 ? index + 1 : (index == 0 ? 0 : 16 + index);
        expect_write(16'h040 + 4 * index, events[index], 0, "EVENT_SEL");
      end
      expect_write(16'h010, 32'h2, 0, "COUNT_CTRL clear");
      for (int index = 0; index < 16; index++) begin
        read_counter(index, value);
        if (value != 0)
          fail($sformatf("counter %0d reads %0d after CLEAR", index, value));
      end
      cycles(50);
      take_snapshot(counts_before);
      expect_write(16'h010, 32'h1, 0, "COUNT_CTRL enable");
      counter_traffic(32'hC00 + 32'h20 * pass);
      expect_write(16'h010, 32'h0, 0, "COUNT_CTRL disable");
      take_snapshot(counts_after);
      check_counters(events, counts_before, counts_after, 60);
      // held while disabled
      cycles(100);
      for (int index = 0; index < 16; index++) begin
        logic [47:0] again;
        read_counter(index, value);
        read_counter(index, again);
        if (again != value)
          fail($sformatf("counter %0d moved while disabled", index));
      end
    end

    // CLEAR while counting every cycle
    expect_write(16'h040, 32'd19, 0, "EVENT_SEL[0]");
    expect_write(16'h010, 32'h1, 0, "COUNT_CTRL enable");
    cycles(200);
    expect_write(16'h010, 32'h3, 0, "COUNT_CTRL clear while counting");
    read_counter(0, value);
    if (value > 60)
      fail($sformatf("counter reads %0d soon after CLEAR", value));

    check_capture();
    check_wait_event();
  endtask

  // COUNT_HI returns the bits captured by the last COUNT_LO read of its counter. A count past 2^32 is out of reach
  // in a bench run, so we check the snapshot on two running counters read in turn, whose high halves stay 0.
  task automatic check_capture();
    logic [31:0] low [2][3];
    logic [31:0] high;
    logic [1:0] response;
    int read_cycle [3];
    expect_write(16'h044, 32'd19, 0, "EVENT_SEL[1]");
    expect_write(16'h048, 32'd19, 0, "EVENT_SEL[2]");
    expect_write(16'h010, 32'h3, 0, "COUNT_CTRL clear");
    cycles(300);
    expect_read(16'h114, 32'h0, 0, "COUNT_HI[2] before any COUNT_LO read");
    for (int k = 0; k < 3; k++) begin
      reg_read(16'h108, low[0][k], response);
      read_cycle[k] = tb_cycle;
      reg_read(16'h110, low[1][k], response);
      for (int index = 1; index < 3; index++) begin
        reg_read(16'h104 + 8 * index, high, response);
        if (response != 0 || high != 0)
          fail($sformatf("COUNT_HI[%0d] after COUNT_LO reads %08h response %0d", index, high, response));
      end
      if (low[1][k] <= low[0][k] || low[1][k] - low[0][k] > 40)
        fail($sformatf("COUNT_LO[1] and COUNT_LO[2] of one event read %0d and %0d in turn", low[0][k], low[1][k]));
    end
    for (int k = 1; k < 3; k++)
      if (low[0][k] - low[0][k - 1] > read_cycle[k] - read_cycle[k - 1] + 4 ||
          low[0][k] - low[0][k - 1] + 4 < read_cycle[k] - read_cycle[k - 1])
        fail($sformatf("COUNT_LO[1] moved %0d in %0d cycles", low[0][k] - low[0][k - 1],
                       read_cycle[k] - read_cycle[k - 1]));
    if (low[0][0] < 300)
      fail($sformatf("COUNT_LO[1] reads %0d after 300 cycles of event 19", low[0][0]));
  endtask

  // event 18 over a read whose set has every way held
  task automatic check_wait_event();
    int index = {8'd240, 2'd2};
    line_t holders [$];
    line_t waiting = make_line(32'hD10, index);
    logic [47:0] value;
    logic [47:0] later;
    int start;
    expect_write(16'h040, 32'd18, 0, "EVENT_SEL[0]");
    expect_write(16'h010, 32'h3, 0, "COUNT_CTRL clear");
    u_host.auto_answer = 0;
    for (int way = 0; way < WAYS; way++) begin
      holders.push_back(make_line(32'hD00 + way, index));
      u_acc.push_request(REQ_RDOWNNODATA, holders[way]);
    end
    wait_requests_at_host(WAYS, 1000, "event 18");
    cycles(20);
    read_counter(0, value);
    if (value != 0)
      fail($sformatf("event 18 counted %0d with no request waiting", value));
    start = tb_cycle;
    u_acc.push_request(REQ_RDSHARED, waiting);
    cycles(100);
    read_counter(0, value);
    if (value == 0 || value > tb_cycle - start)
      fail($sformatf("event 18 counted %0d over %0d cycles of a read waiting for a way", value, tb_cycle - start));
    foreach (holders[k])
      u_host.answer(tag_of(holders[k]));
    answer_when_at_host(waiting);
    u_host.auto_answer = 1;
    wait_idle(2000, "event 18");
    read_counter(0, value);
    cycles(100);
    read_counter(0, later);
    if (later != value)
      fail($sformatf("event 18 moved from %0d to %0d with nothing waiting", value, later));
  endtask

  // directed cases where requests meet

  // GO-E for a RdOwnNoData behind three GOs for the other slice of the south pair, the SnpInv in the next flit
  task automatic case_go_then_snoop(int slice, int other, int unsigned base);
    line_t others [$];
    line_t target = make_line(base, {8'd17, 2'(slice)});
    for (int k = 0; k < 3; k++)
      others.push_back(make_line(base + 1 + k, {8'(40 + k), 2'(other)}));
    u_host.auto_answer = 0;
    foreach (others[k])
      u_acc.push_request(REQ_RDOWNNODATA, others[k]);
    u_acc.push_request(REQ_RDOWNNODATA, target);
    wait_requests_at_host(4, 500, "GO then snoop");
    cycles(5);
    foreach (others[k])
      u_host.send_go(tag_of(others[k]), GO_E);
    u_host.send_go(tag_of(target), GO_E);
    u_host.flit_break();
    void'(u_host.send_snoop(SNP_INV, target));
    u_host.auto_answer = 1;
    wait_idle(2000, "GO then snoop");
    if (u_acc.snoop_answer_of.exists(target) == 0)
      fail($sformatf("SnpInv after GO-E of line %s did not reach the accelerator", hex(target)));
  endtask

  // a host snoop behind a fill that waits on acc_rsp must wait for it
  task automatic case_snoop_behind_fill(logic [1:0] op, int unsigned base);
    line_t target = make_line(base, {8'd23, 2'd1});
    logic [11:0] tag;
    u_host.go_exclusive_percent = 100;
    u_acc.rsp_hold = 1;
    u_acc.push_request(REQ_RDSHARED, target);
    while (!(get(target).go_sent && get(target).data_sent))
      @(posedge clk);
    cycles(4);
    tag = u_host.send_snoop(op, target);
    cycles(80);
    if (u_host.last_response.exists(tag))
      fail($sformatf("snoop of line %s answered while its fill waited on acc_rsp", hex(target)));
    u_acc.rsp_hold = 0;
    wait_idle(2000, "snoop behind fill");
    if (!u_acc.snoop_cycle_of.exists(target) || u_acc.snoop_cycle_of[target] <= u_acc.response_cycle_of[target])
      fail($sformatf("snoop of line %s did not follow its fill", hex(target)));
    u_host.go_exclusive_percent = 50;
  endtask

  // a host snoop meeting a DirtyEvict in the request queue, over a range of offsets
  task automatic case_snoop_meets_dirty_evict(int unsigned base);
    int met = 0;
    for (int offset = -2; offset < 14; offset++) begin
      line_t target = make_line(base + offset + 2, {8'(60 + offset + 2), 2'd0});
      acquire_one(target, REQ_RDOWN, 0);
      void'(acc_write(target));
      cycles(20);
      if (offset < 0) begin
        u_acc.push_request(REQ_DIRTYEVICT, target);
        cycles(-offset);
        void'(u_host.send_snoop(SNP_DATA, target));
      end else begin
        void'(u_host.send_snoop(SNP_DATA, target));
        cycles(offset);
        u_acc.push_request(REQ_DIRTYEVICT, target);
      end
      wait_idle(2000, "snoop meets DirtyEvict");
      if (get(target).evict_snooped) begin
        met++;
        if (u_host.dirty_evicts_seen.exists(target))
          fail($sformatf("DirtyEvict of line %s went to the host after a snoop took its line", hex(target)));
      end
    end
    $display("snoop met a queued DirtyEvict in %0d of 16 offsets", met);
    if (met == 0)
      fail("no offset made a snoop meet a queued DirtyEvict");
  endtask

  // an eviction's buffered filter write against a completion that installs a line in the same way
  task automatic case_buffered_write(int slice, int unsigned base);
    line_t lines [$];
    line_t fresh [$];
    int victims_before;
    for (int set = 0; set < 8; set++)
      for (int way = 0; way < WAYS; way++)
        lines.push_back(make_line(base + way, {8'(100 + set), 2'(slice)}));
    acquire(lines, REQ_RDSHARED, 100);
    cycles(20);
    victims_before = victims;
    u_host.answer_delay_max = 0;
    // keep S0 of this slice busy with snoop misses while the evictions and fills go through
    fork
      for (int k = 0; k < 48; k++) begin
        void'(u_host.send_snoop(SNP_CUR, make_line(32'hF000 + k, {8'(k), 2'(slice)})));
        @(posedge clk);
      end
      for (int set = 0; set < 8; set++) begin
        line_t line = make_line(base + 16 + set, {8'(100 + set), 2'(slice)});
        u_acc.push_request(REQ_CLEANEVICT, lines[set * WAYS + set % WAYS]);
        u_acc.push_request(REQ_RDOWNNODATA, line);
        fresh.push_back(line);
        @(posedge clk);
      end
    join
    wait_idle(3000, "buffered write");
    foreach (fresh[k])
      snoop_must_hit(SNP_INV, fresh[k], "line installed over an evicted way");
    for (int set = 0; set < 8; set++)
      expect_response(SNP_INV, lines[set * WAYS + set % WAYS], RSP_IHITI, "evicted line");
    if (victims != victims_before)
      fail("evict then fill in one set took a victim");
  endtask

  task automatic snoop_must_hit(logic [1:0] op, line_t line, string what);
    logic [2:0] response;
    snoop_wait(op, line, response);
    if (response == RSP_IHITI)
      fail($sformatf("%s: snoop of line %s missed", what, hex(line)));
  endtask

  // two requests to one set with one free way, one cycle apart
  task automatic case_two_requests_one_set(int slice, int unsigned base);
    line_t lines [$];
    line_t first = make_line(base + 20, {8'd130, 2'(slice)});
    line_t second = make_line(base + 21, {8'd130, 2'(slice)});
    for (int way = 0; way < WAYS - 1; way++)
      lines.push_back(make_line(base + way, {8'd130, 2'(slice)}));
    acquire(lines, REQ_RDSHARED, 100);
    cycles(20);
    u_acc.push_request(REQ_RDOWN, first);
    u_acc.push_request(REQ_RDOWN, second);
    wait_idle(3000, "two requests to one set");
    snoop_must_hit(SNP_INV, first, "first of two requests to one set");
    snoop_must_hit(SNP_INV, second, "second of two requests to one set");
    foreach (lines[k])
      if (acc_state_of(lines[k]) != SF_I)
        snoop_must_hit(SNP_INV, lines[k], "line kept beside two requests");
  endtask

  // the victim pointer meets a way held by an upgrade
  task automatic case_upgrade_held(int slice, int unsigned base);
    line_t lines [$];
    line_t upgrade;
    int index = {8'd140, 2'(slice)};
    for (int way = 0; way < WAYS; way++)
      lines.push_back(make_line(base + way, index));
    acquire(lines, REQ_RDSHARED, 0);
    upgrade = lines[3];
    u_host.auto_answer = 0;
    u_acc.push_request(REQ_RDOWN, upgrade);
    wait_requests_at_host(1, 500, "upgrade");
    for (int k = 0; k < 10; k++) begin
      line_t line = make_line(base + 32 + k, index);
      logic [7:0] tag;
      u_acc.push_request(REQ_RDSHARED, line);
      while (!u_host.find_request(line, tag))
        @(posedge clk);
      u_host.answer(tag);
      wait_line(line, 2000, "fill beside an upgrade");
    end
    u_host.answer(tag_of(upgrade));
    u_host.auto_answer = 1;
    wait_idle(2000, "upgrade");
    snoop_must_hit(SNP_DATA, upgrade, "upgraded line");
  endtask

  // the victim pointer meets a way held by a snoop at the accelerator
  task automatic case_snoop_held(int slice, int unsigned base);
    line_t members [$];
    int index = {8'd141, 2'(slice)};
    int unsigned next = base;
    u_acc.snoop_delay_min = 60;
    u_acc.snoop_delay_max = 60;
    for (int k = 0; k < 9; k++) begin
      line_t target;
      line_t reader;
      line_t fresh [$];
      line_t kept [$];
      foreach (members[j])
        if (acc_state_of(members[j]) != SF_I)
          kept.push_back(members[j]);
      members = kept;
      while (members.size() + fresh.size() < WAYS)
        fresh.push_back(make_line(next++, index));
      acquire(fresh, REQ_RDOWN, 100);
      foreach (fresh[j])
        members.push_back(fresh[j]);
      target = members[$];
      void'(u_host.send_snoop(SNP_INV, target));
      while (u_acc.snoop_line.size() == 0)
        @(posedge clk);
      reader = make_line(next++, index);
      u_acc.push_request(REQ_RDSHARED, reader);
      members.push_back(reader);
      wait_idle(3000, "fill beside a snoop");
    end
    u_acc.snoop_delay_min = 0;
    u_acc.snoop_delay_max = 0;
  endtask

  // the victim pointer meets the way of a fill that waits on acc_rsp
  task automatic case_fill_held(int slice, int unsigned base);
    for (int k = 0; k < 8; k++) begin
      line_t lines [$];
      int index = {8'(200 + k), 2'(slice)};
      line_t waiting = make_line(base + 16, index);
      for (int way = 0; way < WAYS - 1; way++)
        lines.push_back(make_line(base + way, index));
      acquire(lines, REQ_RDSHARED, 100);
      u_acc.rsp_hold = 1;
      u_acc.push_request(REQ_RDOWN, waiting);
      while (!(get(waiting).go_sent && get(waiting).data_sent))
        @(posedge clk);
      cycles(30);
      u_acc.push_request(REQ_RDSHARED, make_line(base + 17, index));
      cycles(150);
      u_acc.rsp_hold = 0;
      wait_idle(3000, "fill beside an unwritten fill");
      snoop_must_hit(SNP_INV, waiting, "line whose fill waited");
    end
  endtask

  // an eviction then a fill in one full set takes no victim
  task automatic case_evict_then_fill(int slice, int unsigned base);
    line_t lines [$];
    int victims_before;
    for (int way = 0; way < WAYS; way++)
      lines.push_back(make_line(base + way, {8'd150, 2'(slice)}));
    acquire(lines, REQ_RDOWN, 0);
    victims_before = victims;
    u_acc.push_request(REQ_DIRTYEVICT, lines[2]);
    u_acc.push_request(REQ_RDSHARED, make_line(base + 8, {8'd150, 2'(slice)}));
    u_acc.push_request(REQ_CLEANEVICT, lines[5]);
    u_acc.push_request(REQ_RDOWN, make_line(base + 9, {8'd150, 2'(slice)}));
    wait_idle(3000, "evict then fill");
    if (victims != victims_before)
      fail("evict then fill in one set took a victim");
    snoop_must_hit(SNP_INV, make_line(base + 8, {8'd150, 2'(slice)}), "fill after an eviction");
    snoop_must_hit(SNP_INV, make_line(base + 9, {8'd150, 2'(slice)}), "fill after an eviction");
  endtask

  // protocol model cases

  task automatic fill_set(int index, int unsigned base, logic [2:0] op, int exclusive_percent, output line_t lines [$]);
    lines.delete();
    for (int way = 0; way < WAYS; way++)
      lines.push_back(make_line(base + way, index));
    acquire(lines, op, exclusive_percent);
  endtask

  task automatic wait_snoop_at_acc(line_t line, int limit, string what);
    int waited = 0;
    while (u_acc.snoop_cycle_of.exists(line) == 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: snoop of line %s never reached the accelerator", what, hex(line)));
        return;
      end
    end
  endtask

  task automatic answer_when_at_host(line_t line);
    wait_line_at_host(line);
    u_host.answer(tag_of(line));
  endtask

  task automatic read_wait_counter(output logic [47:0] value);
    read_counter(15, value);
  endtask

  task automatic wait_reads(int slice, int seen, int count, string what);
    int waited = 0;
    while (u_host.reads_seen[slice] - seen < count) begin
      @(posedge clk);
      if (++waited > 1000) begin
        fail($sformatf("%s: %0d reads of slice %0d at the host, expected %0d", what, u_host.reads_seen[slice] - seen,
                       slice, count));
        return;
      end
    end
  endtask

  // from the host's log, since the host may answer at once
  task automatic wait_logged(line_t line, int from);
    int waited = 0;
    forever begin
      for (int k = from; k < u_host.request_log.size(); k++)
        if (u_host.request_log[k] == line)
          return;
      @(posedge clk);
      if (++waited > 1000) begin
        fail($sformatf("request for line %s never came to the host", hex(line)));
        return;
      end
    end
  endtask

  task automatic wait_evicting(line_t line, string what);
    int waited = 0;
    while (!get(line).evicting) begin
      @(posedge clk);
      if (++waited > 1000) begin
        fail($sformatf("%s: eviction of line %s never issued", what, hex(line)));
        return;
      end
    end
  endtask

  task automatic wait_response(logic [11:0] tag, string what);
    int waited = 0;
    while (!u_host.last_response.exists(tag)) begin
      @(posedge clk);
      if (++waited > 3000) begin
        fail($sformatf("%s: host snoop %03h never answered", what, tag));
        return;
      end
    end
  endtask

  // GO and snoop of one line in one flit, GO first, with GOs of the other slice of the pair between
  task automatic case_go_snoop_one_flit(int slice, int other, int unsigned base);
    for (int arrangement = 0; arrangement < 4; arrangement++) begin
      line_t others [$];
      line_t target = make_line(base + 8 * arrangement, {8'(32 + arrangement), 2'(slice)});
      logic [1:0] op = arrangement % 2 ? SNP_DATA : SNP_INV;
      logic [7:0] target_tag;
      logic [11:0] snoop_tag;
      for (int k = 0; k < 2; k++)
        others.push_back(make_line(base + 8 * arrangement + 1 + k, {8'(48 + 2 * arrangement + k), 2'(other)}));
      u_host.auto_answer = 0;
      foreach (others[k])
        u_acc.push_request(REQ_RDOWNNODATA, others[k]);
      u_acc.push_request(REQ_RDOWNNODATA, target);
      wait_requests_at_host(3, 500, "GO and snoop in one flit");
      cycles(5);
      target_tag = tag_of(target);
      if (arrangement < 2) begin
        u_host.send_go(target_tag, arrangement == 0 ? GO_E : GO_M);
        snoop_tag = u_host.send_snoop(op, target);
        u_host.flit_break();
        foreach (others[k])
          u_host.send_go(tag_of(others[k]), GO_E);
      end else begin
        u_host.send_go(tag_of(others[0]), GO_E);
        u_host.send_go(target_tag, arrangement == 2 ? GO_E : GO_M);
        u_host.send_go(tag_of(others[1]), GO_M);
        snoop_tag = u_host.send_snoop(op, target);
      end
      u_host.auto_answer = 1;
      wait_idle(2000, "GO and snoop in one flit");
      if (u_host.snoop_cycle[snoop_tag] != u_host.go_cycle[target_tag])
        fail($sformatf("bench: GO and snoop of line %s left in different flits", hex(target)));
      if (u_acc.snoop_answer_of.exists(target) == 0 || u_acc.snoop_cycle_of[target] <= u_acc.response_cycle_of[target])
        fail($sformatf("snoop %0d in the flit of the GO of line %s did not see the GO (slots %s)", op, hex(target),
                       arrangement < 2 ? "0 and 1" : "1 and 3"));
    end
  endtask

  // a GO behind a backlog of GOs in its pool, then a snoop to its line in the same or the next flit
  task automatic case_go_backlog_snoop(int slice, int other, int unsigned base);
    for (int arrangement = 0; arrangement < 2; arrangement++) begin
      line_t others [$];
      line_t target = make_line(base + 16 * arrangement, {8'(36 + arrangement), 2'(slice)});
      logic [7:0] target_tag;
      for (int k = 0; k < 12; k++)
        others.push_back(make_line(base + 16 * arrangement + 1 + k, {8'(56 + 12 * arrangement + k), 2'(other)}));
      u_host.auto_answer = 0;
      foreach (others[k])
        u_acc.push_request(REQ_RDOWNNODATA, others[k]);
      u_acc.push_request(REQ_RDOWNNODATA, target);
      wait_requests_at_host(13, 1000, "GO backlog");
      cycles(5);
      target_tag = tag_of(target);
      foreach (others[k])
        u_host.send_go(tag_of(others[k]), k % 2 ? GO_M : GO_E);
      u_host.send_go(target_tag, GO_E);
      if (arrangement)
        u_host.flit_break();
      void'(u_host.send_snoop(SNP_INV, target));
      u_host.auto_answer = 1;
      wait_idle(2000, "GO backlog");
      if (u_acc.snoop_answer_of.exists(target) == 0 || u_acc.snoop_cycle_of[target] <= u_acc.response_cycle_of[target])
        fail($sformatf("SnpInv of line %s passed its GO behind a backlog of GOs for slice %0d", hex(target), other));
    end
  endtask

  // A GO behind a backlog of GOs for its slice, then its snoop in slot 1, 2 or 3 of a later flit, behind misses of
  // the other slices. The pool's check of earlier responses is made for each slot, so each slot gets its own case.
  task automatic case_go_backlog_slot(int slice, int unsigned base);
    for (int slot = 1; slot < 4; slot++) begin
      line_t others [$];
      line_t target = make_line(base + 16 * slot, {8'(152 + slot), 2'(slice)});
      for (int k = 0; k < 12; k++)
        others.push_back(make_line(base + 16 * slot + 1 + k, {8'(156 + 12 * (slot - 1) + k), 2'(slice)}));
      u_host.auto_answer = 0;
      foreach (others[k])
        u_acc.push_request(REQ_RDOWNNODATA, others[k]);
      u_acc.push_request(REQ_RDOWNNODATA, target);
      wait_requests_at_host(13, 1000, "GO backlog, snoop in a later slot");
      cycles(5);
      foreach (others[k])
        u_host.send_go(tag_of(others[k]), k % 2 ? GO_M : GO_E);
      u_host.send_go(tag_of(target), GO_E);
      u_host.flit_break();
      for (int k = 0; k < slot; k++)
        void'(u_host.send_snoop(SNP_CUR, make_line(base + 16 * slot + 14,
                                                   {8'(152 + slot), 2'((slice + 1 + k) % SLICES)})));
      void'(u_host.send_snoop(SNP_INV, target));
      u_host.auto_answer = 1;
      wait_idle(2000, "GO backlog, snoop in a later slot");
      if (u_acc.snoop_answer_of.exists(target) == 0 || u_acc.snoop_cycle_of[target] <= u_acc.response_cycle_of[target])
        fail($sformatf("SnpInv of line %s in slot %0d passed its GO behind a backlog of GOs", hex(target), slot));
    end
  endtask

  // one snoop entry free, two hitting snoops one cycle apart
  task automatic case_snoop_entries(int slice, int unsigned base);
    for (int split = 0; split < 2; split++) begin
      line_t lines [$];
      for (int k = 0; k < 3; k++)
        lines.push_back(make_line(base + 4 * split + k, {8'(80 + 4 * split + k), 2'(slice)}));
      acquire(lines, REQ_RDSHARED, 100);
      u_acc.snoop_delay_min = 50;
      u_acc.snoop_delay_max = 50;
      void'(u_host.send_snoop(SNP_DATA, lines[0]));
      wait_snoop_at_acc(lines[0], 200, "snoop entries");
      void'(u_host.send_snoop(SNP_DATA, lines[1]));
      if (split)
        u_host.flit_break();
      void'(u_host.send_snoop(SNP_INV, lines[2]));
      wait_idle(2000, "snoop entries");
      u_acc.snoop_delay_min = 0;
      u_acc.snoop_delay_max = 0;
      if (!u_acc.snoop_cycle_of.exists(lines[2]) || !u_acc.snoop_done_cycle_of.exists(lines[0]) ||
          u_acc.snoop_cycle_of[lines[2]] <= u_acc.snoop_done_cycle_of[lines[0]])
        fail("third hitting snoop reached the accelerator while both snoop entries were in use");
    end
  endtask

  // one request entry free, two requests to the slice back to back
  task automatic case_request_entries(int slice, int unsigned base);
    line_t held [$];
    int seen = u_host.reads_seen[slice];
    u_host.auto_answer = 0;
    for (int k = 0; k < TABLE_ENTRIES - 1; k++) begin
      held.push_back(make_line(base + k, {8'(160 + k), 2'(slice)}));
      u_acc.push_request(REQ_RDOWNNODATA, held[k]);
    end
    wait_reads(slice, seen, TABLE_ENTRIES - 1, "request entries");
    cycles(10);
    u_acc.push_request(REQ_RDSHARED, make_line(base + 40, {8'd190, 2'(slice)}));
    u_acc.push_request(REQ_RDSHARED, make_line(base + 41, {8'd191, 2'(slice)}));
    cycles(150);
    if (u_host.reads_seen[slice] - seen != TABLE_ENTRIES)
      fail($sformatf("slice %0d: %0d reads at the host with one request entry free, expected %0d", slice,
                     u_host.reads_seen[slice] - seen, TABLE_ENTRIES));
    u_host.answer(tag_of(held[0]));
    cycles(150);
    if (u_host.reads_seen[slice] - seen != TABLE_ENTRIES + 1)
      fail($sformatf("slice %0d: %0d reads at the host after one entry was freed, expected %0d", slice,
                     u_host.reads_seen[slice] - seen, TABLE_ENTRIES + 1));
    u_host.auto_answer = 1;
    foreach (u_host.requests[tag])
      u_host.answer(tag);
    wait_idle(3000, "request entries");
  endtask

  // one victim entry free, two reads into full sets back to back
  task automatic case_victim_entries(int slice, int unsigned base);
    line_t sets [3][$];
    line_t victim [3];
    int victims_before;
    for (int set = 0; set < 3; set++)
      fill_set({8'(210 + set), 2'(slice)}, base + 16 * set, REQ_RDSHARED, 100, sets[set]);
    victims_before = victims;
    u_acc.snoop_delay_min = 50;
    u_acc.snoop_delay_max = 50;
    u_acc.push_request(REQ_RDSHARED, make_line(base + 8, {8'd210, 2'(slice)}));
    while (u_acc.snoop_line.size() == 0)
      @(posedge clk);
    u_acc.push_request(REQ_RDSHARED, make_line(base + 24, {8'd211, 2'(slice)}));
    u_acc.push_request(REQ_RDSHARED, make_line(base + 40, {8'd212, 2'(slice)}));
    wait_idle(3000, "victim entries");
    u_acc.snoop_delay_min = 0;
    u_acc.snoop_delay_max = 0;
    if (victims - victims_before != 3)
      fail($sformatf("three reads into full sets took %0d victims", victims - victims_before));
    for (int set = 0; set < 3; set++) begin
      victim[set] = 0;
      foreach (sets[set][k])
        if (acc_state_of(sets[set][k]) == SF_I)
          victim[set] = sets[set][k];
    end
    if (u_acc.snoop_cycle_of.exists(victim[2]) && u_acc.snoop_done_cycle_of.exists(victim[0]) &&
        u_acc.snoop_cycle_of.exists(victim[1]) &&
        u_acc.snoop_cycle_of[victim[2]] <= u_acc.snoop_done_cycle_of[victim[0]] &&
        u_acc.snoop_cycle_of[victim[1]] <= u_acc.snoop_done_cycle_of[victim[0]])
      fail("third victim snoop reached the accelerator while both victim entries were in use");
  endtask

  // evictions sent back with the request queue filling behind them
  task automatic push_fillers(int slice, int unsigned base, int count, ref line_t fillers [$]);
    for (int k = 0; k < count; k++) begin
      line_t line = make_line(base + k, {8'(220 + k), 2'(slice)});
      fillers.push_back(line);
      u_acc.push_request(REQ_RDSHARED, line);
    end
  endtask

  task automatic drop_fillers(ref line_t fillers [$]);
    foreach (fillers[k])
      u_acc.push_request(REQ_CLEANEVICT, fillers[k]);
    wait_idle(3000, "fillers");
    fillers.delete();
  endtask

  task automatic case_evict_sent_back(int slice, int unsigned base);
    int met = 0;
    logic [47:0] waits_before;
    logic [47:0] waits_after;
    line_t fillers [$];
    read_wait_counter(waits_before);
    for (int offset = 0; offset < 12; offset++) begin
      line_t target = make_line(base + offset, {8'(80 + offset), 2'(slice)});
      acquire_one(target, REQ_RDSHARED, 100);
      u_acc.snoop_delay_min = 30;
      u_acc.snoop_delay_max = 30;
      void'(u_host.send_snoop(SNP_INV, target));
      cycles(offset);
      u_acc.push_request(REQ_CLEANEVICT, target);
      push_fillers(slice, base + 32 * offset + 64, 10, fillers);
      wait_idle(3000, "eviction meets a snoop");
      u_acc.snoop_delay_min = 0;
      u_acc.snoop_delay_max = 0;
      if (get(target).evict_snooped)
        met++;
      drop_fillers(fillers);
    end
    read_wait_counter(waits_after);
    $display("eviction met a live host snoop in %0d of 12 offsets, %0d send-backs counted", met,
             waits_after - waits_before);
    if (met == 0)
      fail("no offset made an eviction meet a live host snoop");
    else if (waits_after == waits_before)
      fail("event 18 did not count the evictions sent back behind a host snoop");

    read_wait_counter(waits_before);
    for (int delay = 0; delay < 6; delay++) begin
      line_t target = make_line(base + 16 + delay, {8'(100 + delay), 2'(slice)});
      u_acc.follow_armed = 1;
      u_acc.follow_line = target;
      u_acc.follow_op = REQ_CLEANEVICT;
      u_acc.follow_delay = delay;
      u_acc.push_request(REQ_RDSHARED, target);
      wait_evicting(target, "eviction after its own fill");
      push_fillers(slice, base + 32 * delay + 1024, 10, fillers);
      wait_idle(3000, "eviction after its own fill");
      drop_fillers(fillers);
    end
    // The fill's response credit reaches the slice before an eviction sent after the fill can, so a send-back is
    // not required here.
    read_wait_counter(waits_after);
    $display("evictions right after their fills: %0d send-backs counted", waits_after - waits_before);
  endtask

  // RdOwnNoData of a shared line, with a SnpInv and the host's write ahead of its GO
  task automatic case_no_data_after_snoop(int slice, int unsigned base);
    logic [2:0] response;
    for (int k = 0; k < 2; k++) begin
      line_t target = make_line(base + k, {8'(90 + k), 2'(slice)});
      acquire_one(target, REQ_RDSHARED, 0);
      if (acc_state_of(target) != SF_S)
        fail($sformatf("bench: line %s not shared before its RdOwnNoData", hex(target)));
      u_host.auto_answer = 0;
      u_acc.push_request(REQ_RDOWNNODATA, target);
      wait_line_at_host(target);
      expect_response(SNP_INV, target, RSP_IHITSE, "SnpInv of a shared line ahead of its RdOwnNoData's GO");
      if (!host_write(target, 1))
        fail($sformatf("bench: host could not write line %s ahead of the grant", hex(target)));
      u_host.send_go(tag_of(target), k ? GO_M : GO_E);
      u_host.auto_answer = 1;
      wait_line(target, 1000, "RdOwnNoData after a snoop");
      if (acc_state_of(target) != SF_M)
        fail($sformatf("line %s not held modified after its grant", hex(target)));
      snoop_wait(SNP_DATA, target, response);
      if (response != RSP_IFWDM && response != RSP_SFWDM)
        fail($sformatf("host read of line %s after its RdOwnNoData answered %0d, expected the written line",
                       hex(target), response));
      wait_idle(2000, "RdOwnNoData after a snoop");
    end
  endtask

  // FillM or GrantM, then an eviction, which must be a DirtyEvict
  task automatic case_modified_eviction(int slice, int unsigned base);
    for (int k = 0; k < 2; k++) begin
      line_t target = make_line(base + k, {8'(92 + k), 2'(slice)});
      int writebacks;
      acquire_one(target, k ? REQ_RDOWNNODATA : REQ_RDOWN, 0);
      if (acc_state_of(target) != SF_M)
        fail($sformatf("line %s not modified after %s", hex(target), k ? "GrantM" : "FillM"));
      writebacks = u_host.writebacks_received;
      u_acc.push_request(REQ_CLEANEVICT, target);
      wait_line(target, 2000, "eviction of a modified line");
      if (!u_host.dirty_evicts_seen.exists(target) || u_host.writebacks_received == writebacks)
        fail($sformatf("eviction of line %s after %s was not a DirtyEvict with its line", hex(target),
                       k ? "GrantM" : "FillM"));
      acquire_one(target, REQ_RDSHARED, 100);
      wait_idle(2000, "eviction of a modified line");
    end
  endtask

  // GO and snoop of a read whose line is held back
  task automatic case_snoop_before_line(int slice, int unsigned base);
    for (int k = 0; k < 4; k++) begin
      line_t target = make_line(base + k, {8'(94 + k), 2'(slice)});
      logic [7:0] tag;
      logic [11:0] snoop_tag;
      u_host.auto_answer = 0;
      u_acc.push_request(REQ_RDOWN, target);
      wait_line_at_host(target);
      tag = tag_of(target);
      u_host.snoop_before_line = 1;
      u_host.send_go(tag, k % 2 ? GO_M : GO_E);
      if (k < 2)
        u_host.flit_break();
      snoop_tag = u_host.send_snoop(k < 2 ? SNP_INV : SNP_DATA, target);
      cycles(40);
      if (u_host.last_response.exists(snoop_tag))
        fail($sformatf("snoop of line %s answered before the line of its granted read arrived", hex(target)));
      u_host.snoop_before_line = 0;
      u_host.send_data(tag);
      u_host.auto_answer = 1;
      wait_idle(2000, "snoop before the line");
      if (!u_acc.snoop_cycle_of.exists(target) || u_acc.snoop_cycle_of[target] <= u_acc.response_cycle_of[target])
        fail($sformatf("snoop of line %s did not follow its fill", hex(target)));
    end
  endtask

  // snoop and read against the drain of an eviction's filter write
  task automatic case_drained_write(int slice, int unsigned base);
    int victims_before = victims;
    for (int offset = 0; offset < 12; offset++) begin
      int index = {8'(110 + offset), 2'(slice)};
      line_t lines [$];
      line_t evicted;
      line_t reader = make_line(base + 8, index);
      fill_set(index, base, REQ_RDSHARED, 100, lines);
      evicted = lines[offset % WAYS];
      cycles(10);
      u_acc.push_request(REQ_CLEANEVICT, evicted);
      fork
        begin
          cycles(offset);
          void'(u_host.send_snoop(SNP_DATA, evicted));
        end
        begin
          cycles(11 - offset);
          u_acc.push_request(REQ_RDSHARED, reader);
        end
      join
      wait_idle(3000, "drained filter write");
      snoop_must_hit(SNP_INV, reader, "read into the way of an eviction");
    end
    if (victims != victims_before)
      fail($sformatf("reads into the ways of evictions took %0d victims", victims - victims_before));
  endtask

  // host snoop to the victim line right after the read that takes it
  task automatic case_victim_snooped(int slice, int unsigned base);
    for (int offset = 0; offset < 8; offset++) begin
      int index = {8'(120 + offset), 2'(slice)};
      line_t shared [$];
      line_t target = make_line(base + 16 * offset + 7, index);
      line_t reader = make_line(base + 16 * offset + 8, index);
      logic [11:0] snoop_tag;
      for (int way = 0; way < WAYS - 1; way++)
        shared.push_back(make_line(base + 16 * offset + way, index));
      acquire(shared, REQ_RDSHARED, 0);
      acquire_one(target, REQ_RDOWN, 100);
      if (offset % 2)
        void'(acc_write(target));
      u_host.auto_answer = 0;
      foreach (shared[k])
        u_acc.push_request(REQ_RDOWN, shared[k]);
      wait_requests_at_host(WAYS - 1, 1000, "upgrades holding a set");
      u_host.auto_answer = 1;
      u_acc.snoop_delay_min = 8;
      u_acc.snoop_delay_max = 8;
      u_acc.push_request(REQ_RDSHARED, reader);
      cycles(offset);
      snoop_tag = u_host.send_snoop(offset % 4 < 2 ? SNP_INV : SNP_DATA, target);
      wait_line(reader, 2000, "read beside upgrades");
      wait_response(snoop_tag, "victim line snooped");
      u_acc.snoop_delay_min = 0;
      u_acc.snoop_delay_max = 0;
      foreach (shared[k])
        u_host.answer(tag_of(shared[k]));
      wait_idle(3000, "victim line snooped");
      snoop_must_hit(SNP_INV, reader, "read that took the unheld way");
    end
  endtask

  // buffered free cancelled by a completion, and the table override of a stale hit
  // Host snoops and a stream of reads keep S0 of the slice busy, so the free of the evicted line's way stays
  // buffered while the fresh line takes the way.
  task automatic case_cancel_and_override(int slice, int unsigned base);
    for (int offset = 0; offset < 8; offset++) begin
      int index = {8'(170 + offset), 2'(slice)};
      line_t lines [$];
      line_t stream [$];
      line_t evicted;
      line_t fresh = make_line(base + 16 * offset + 8, index);
      bit streaming = 1;
      int logged;
      fill_set(index, base + 16 * offset, REQ_RDSHARED, 100, lines);
      evicted = lines[(offset + 3) % WAYS];
      u_host.answer_delay_max = 0;
      logged = u_host.request_log.size();
      fork
        for (int k = 0; streaming && k < 600; k++) begin
          if (k % 2 == 0)
            void'(u_host.send_snoop(SNP_CUR, make_line(32'hE000 + 512 * offset + k, {8'(k % 64), 2'(slice)})));
          @(posedge clk);
        end
        begin
          for (int k = 0; k < 40; k++) begin
            stream.push_back(make_line(32'hF800 + 64 * offset + k, {8'(k), 2'(slice)}));
            u_acc.push_request(REQ_RDSHARED, stream[k]);
            if (k == 12) begin
              u_acc.push_request(REQ_CLEANEVICT, evicted);
              u_acc.push_request(REQ_RDOWNNODATA, fresh);
            end
          end
          wait_logged(fresh, logged);
          cycles(offset);
          void'(u_host.send_snoop(SNP_INV, evicted));
          wait_lines(stream, 3000, "cancel and override");
          streaming = 0;
        end
      join
      wait_idle(3000, "cancel and override");
      snoop_must_hit(SNP_DATA, fresh, "line installed over a buffered free");
      expect_response(SNP_INV, evicted, RSP_IHITI, "evicted line after a completion in its way");
      drop_fillers(stream);
    end
  endtask

  // a snoop behind a full response pool for its own slice, the last GO in the pool being for the snoop's line
  task automatic case_go_pool_full(int slice, int unsigned base);
    for (int arrangement = 0; arrangement < 2; arrangement++) begin
      line_t others [$];
      line_t target = make_line(base + 16 * arrangement, {8'(228 + arrangement), 2'(slice)});
      logic [7:0] target_tag;
      for (int k = 0; k < POOL_RSP - 1 - arrangement; k++)
        others.push_back(make_line(base + 16 * arrangement + 1 + k, {8'(230 + k), 2'(slice)}));
      u_host.auto_answer = 0;
      foreach (others[k])
        u_acc.push_request(REQ_RDOWNNODATA, others[k]);
      u_acc.push_request(REQ_RDOWNNODATA, target);
      wait_requests_at_host(others.size() + 1, 1000, "full response pool");
      cycles(5);
      target_tag = tag_of(target);
      foreach (others[k])
        u_host.send_go(tag_of(others[k]), k % 2 ? GO_M : GO_E);
      u_host.send_go(target_tag, GO_E);
      void'(u_host.send_snoop(SNP_INV, target));
      u_host.auto_answer = 1;
      wait_idle(2000, "full response pool");
      if (u_acc.snoop_answer_of.exists(target) == 0 || u_acc.snoop_cycle_of[target] <= u_acc.response_cycle_of[target])
        fail($sformatf("SnpInv of line %s passed its GO, the last of %0d for slice %0d", hex(target),
                       others.size() + 1, slice));
    end
  endtask

  // A snoop miss of slice 3 in the flit after a GO of slice 3, first alone and then among a burst of GOs of slice 2.
  // Slices 2 and 3 take turns on their group, so the burst may delay the GO of slice 3, and the snoop, by a turn.
  task automatic case_pair_turns(int unsigned base);
    int latency [2];
    for (int burst = 0; burst < 2; burst++) begin
      line_t lines [$];
      line_t target = make_line(base + 32 * burst, {8'(50 + burst), 2'd3});
      logic [11:0] snoop_tag;
      u_host.auto_answer = 0;
      for (int k = 0; k < (burst ? POOL_RSP - 1 : 0); k++) begin
        lines.push_back(make_line(base + 32 * burst + 1 + k, {8'(52 + k), 2'd2}));
        u_acc.push_request(REQ_RDOWNNODATA, lines[k]);
      end
      u_acc.push_request(REQ_RDOWNNODATA, target);
      wait_requests_at_host(lines.size() + 1, 1000, "slices 2 and 3 take turns");
      cycles(5);
      for (int k = 0; k < 3 && k < lines.size(); k++)
        u_host.send_go(tag_of(lines[k]), GO_E);
      u_host.send_go(tag_of(target), GO_E);
      u_host.flit_break();
      snoop_tag = u_host.send_snoop(SNP_CUR, make_line(base + 32 * burst + 31, {8'd52, 2'd3}));
      for (int k = 3; k < lines.size(); k++)
        u_host.send_go(tag_of(lines[k]), k % 2 ? GO_M : GO_E);
      u_host.auto_answer = 1;
      wait_response(snoop_tag, "slices 2 and 3 take turns");
      latency[burst] = u_host.response_cycle[snoop_tag] - u_host.snoop_cycle[snoop_tag] - 1;
      wait_idle(2000, "slices 2 and 3 take turns");
    end
    $display("snoop miss of slice 3 behind its GO: %0d cycles, %0d among GOs of slice 2", latency[0], latency[1]);
    if (latency[1] > latency[0] + 2)
      fail($sformatf("GOs of slice 2 held back a snoop miss of slice 3 from %0d to %0d cycles", latency[0],
                     latency[1]));
  endtask

  task automatic test_races();
    case_go_then_snoop(3, 2, 32'h1000);
    case_go_then_snoop(2, 3, 32'h1010);
    case_go_then_snoop(1, 0, 32'h1020);
    case_snoop_behind_fill(SNP_INV, 32'h1100);
    case_snoop_behind_fill(SNP_DATA, 32'h1101);
    case_snoop_meets_dirty_evict(32'h1200);
    case_buffered_write(2, 32'h1300);
    case_two_requests_one_set(0, 32'h1400);
    case_two_requests_one_set(3, 32'h1440);
    case_upgrade_held(1, 32'h1500);
    case_snoop_held(1, 32'h1540);
    case_fill_held(3, 32'h1580);
    case_evict_then_fill(2, 32'h1600);
    case_go_snoop_one_flit(3, 2, 32'h1700);
    case_go_snoop_one_flit(2, 3, 32'h1720);
    case_go_snoop_one_flit(1, 0, 32'h1740);
    case_go_snoop_one_flit(0, 1, 32'h1760);
    case_go_backlog_snoop(3, 2, 32'h1780);
    case_go_backlog_snoop(2, 2, 32'h17A0);
    case_go_backlog_snoop(1, 1, 32'h17C0);
    case_go_backlog_snoop(0, 1, 32'h17E0);
    case_go_backlog_slot(1, 32'h1E00);
    case_go_backlog_slot(2, 32'h1E40);
    for (int slice = 0; slice < SLICES; slice++)
      case_go_pool_full(slice, 32'h1D00 + 32'h20 * slice);
    case_pair_turns(32'h1D80);
    case_snoop_entries(2, 32'h1800);
    case_request_entries(1, 32'h1840);
    case_victim_entries(3, 32'h1880);
    expect_write(16'h07C, 32'd18, 0, "EVENT_SEL[15]");
    case_evict_sent_back(0, 32'h1900);
    case_no_data_after_snoop(1, 32'h1A00);
    case_modified_eviction(3, 32'h1A10);
    case_snoop_before_line(0, 32'h1A20);
    case_drained_write(1, 32'h1A40);
    case_victim_snooped(2, 32'h1B00);
    case_cancel_and_override(3, 32'h1C00);
  endtask

  // grant races: host snoops near the GO of an upgrade, and GO-S for a RdOwnNoData

  function automatic string go_name(logic [2:0] go);
    case (go)
      GO_S: return "GO-S";
      GO_E: return "GO-E";
      default: return "GO-M";
    endcase
  endfunction

  function automatic string request_name(logic [2:0] op);
    if (op == REQ_RDOWN)
      return "RdOwn";
    return "RdOwnNoData";
  endfunction

  function automatic string snoop_name(logic [1:0] op);
    if (op == SNP_INV)
      return "SnpInv";
    return "SnpData";
  endfunction

  // A line that the accelerator still holds must be in the filter: a host snoop reaches acc_snp, and a DirtyEvict
  // takes the written line to the host.
  task automatic check_line_kept(line_t line, logic [1:0] snoop_op, bit by_eviction, string what);
    logic [1:0] state = acc_state_of(line);
    logic [2:0] response;
    int sent;
    int evicts;
    if (state == SF_I)
      return;
    if (by_eviction && state != SF_S) begin
      evicts = u_host.dirty_evicts_seen.exists(line) ? u_host.dirty_evicts_seen[line] : 0;
      void'(acc_write(line));
      u_acc.push_request(REQ_DIRTYEVICT, line);
      wait_idle(2000, what);
      if (!u_host.dirty_evicts_seen.exists(line) || u_host.dirty_evicts_seen[line] == evicts)
        fail($sformatf("%s: DirtyEvict of line %s, held %0d, did not go to the host", what, hex(line), state));
      else if (get(line).mem !== get(line).golden)
        fail($sformatf("%s: written line %s did not reach the host with its DirtyEvict", what, hex(line)));
      return;
    end
    sent = u_acc.cycle;
    if (state != SF_S)
      void'(acc_write(line));
    snoop_wait(snoop_op, line, response);
    if (!u_acc.snoop_cycle_of.exists(line) || u_acc.snoop_cycle_of[line] < sent)
      fail($sformatf("%s: snoop %0d of line %s, held %0d, answered %0d without reaching acc_snp", what, snoop_op,
                     hex(line), state, response));
    else if (state != SF_S && response != RSP_IFWDM && response != RSP_SFWDM)
      fail($sformatf("%s: snoop %0d of written line %s answered %0d", what, snoop_op, hex(line), response));
    wait_idle(2000, what);
  endtask

  // Upgrades of a shared line in two slices, with a host snoop of each line in a header flit `spacing` cycles after
  // the flit of its GO (negative: before it). At 0 both share one flit, the snoop's slot first when snoop_first is
  // set. With entries_busy, two slow snoops to other lines of the slice, six cycles apart, hold both snoop entries,
  // so the snoop waits in the slice and is picked as soon as the first of them is answered. One line is then checked
  // by a SnpInv and the other by a DirtyEvict.
  task automatic race_upgrade(logic [2:0] request_op, logic [2:0] go, logic [1:0] snoop_op, int spacing,
                              bit snoop_first, bit entries_busy, int set, int unsigned base, output string outcome);
    line_t lines [$];
    line_t helpers [$];
    int start;
    logic [7:0] tags [2];
    logic [11:0] snoop_tags [2];
    int go_due;
    int waited = 0;
    string what;
    what = $sformatf("%s %s %s, snoop flit %0d cycles from the GO flit", request_name(request_op), go_name(go),
                     snoop_name(snoop_op), spacing);
    if (spacing == 0 && snoop_first)
      what = {what, ", snoop slot first"};
    else if (spacing == 0)
      what = {what, ", GO slot first"};
    if (entries_busy)
      what = {what, ", snoop entries busy"};
    scene = what;
    for (int k = 0; k < 2; k++) begin
      lines.push_back(make_line(base + k, {8'(set), 2'((set + 2 * k) % SLICES)}));
      if (entries_busy)
        for (int h = 0; h < 2; h++)
          helpers.push_back(make_line(base + 2 + 2 * k + h, {8'(set + 128), 2'((set + 2 * k) % SLICES)}));
    end
    acquire(lines, REQ_RDSHARED, 0);
    acquire(helpers, REQ_RDSHARED, 0);
    foreach (lines[k])
      if (acc_state_of(lines[k]) != SF_S)
        fail($sformatf("bench: line %s not shared before its upgrade", hex(lines[k])));

    // requests at the host, and for RdOwn the line ahead of the GO
    u_host.auto_answer = 0;
    foreach (lines[k])
      u_acc.push_request(request_op, lines[k]);
    foreach (lines[k]) begin
      wait_line_at_host(lines[k]);
      tags[k] = tag_of(lines[k]);
    end
    if (request_op == REQ_RDOWN) begin
      foreach (tags[k])
        u_host.send_data(tags[k]);
      while (!(u_host.requests[tags[0]].data_sent && u_host.requests[tags[1]].data_sent)) begin
        @(posedge clk);
        if (++waited > 200) begin
          fail($sformatf("%s: the host never sent the lines", what));
          break;
        end
      end
      cycles(10);
    end

    // snoop and GO at their cycles
    start = u_acc.cycle;
    foreach (tags[k])
      u_host.go_cycle.delete(tags[k]);
    u_host.go_past_snoop = 1;
    go_due = u_host.cycle + 12 + (spacing < 0 ? -spacing : 0);
    if (entries_busy) begin
      u_acc.snoop_delay_min = 20;
      u_acc.snoop_delay_max = 20;
      foreach (helpers[k])
        void'(u_host.send_snoop_at(SNP_INV, helpers[k], go_due + spacing - 2 - 6 * (k % 2)));
    end
    if (spacing < 0 || (spacing == 0 && snoop_first)) begin
      foreach (lines[k])
        snoop_tags[k] = u_host.send_snoop_at(snoop_op, lines[k], go_due + spacing);
      foreach (tags[k])
        u_host.send_go_at(tags[k], go, go_due);
    end else begin
      foreach (tags[k])
        u_host.send_go_at(tags[k], go, go_due);
      foreach (lines[k])
        snoop_tags[k] = u_host.send_snoop_at(snoop_op, lines[k], go_due + spacing);
    end
    foreach (snoop_tags[k])
      u_host.snoop_cycle.delete(snoop_tags[k]);
    waited = 0;
    while (!(u_host.go_cycle.exists(tags[0]) && u_host.go_cycle.exists(tags[1]) &&
             u_host.snoop_cycle.exists(snoop_tags[0]) && u_host.snoop_cycle.exists(snoop_tags[1]))) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail($sformatf("%s: snoops or GOs never left the host", what));
        break;
      end
    end
    u_host.auto_answer = 1;
    wait_idle(3000, what);
    u_host.go_past_snoop = 0;
    u_acc.snoop_delay_min = 0;
    u_acc.snoop_delay_max = 0;
    foreach (lines[k])
      if (u_host.snoop_cycle[snoop_tags[k]] - u_host.go_cycle[tags[k]] != spacing)
        fail($sformatf("bench: %s: snoop and GO of line %s left %0d cycles apart", what, hex(lines[k]),
                       u_host.snoop_cycle[snoop_tags[k]] - u_host.go_cycle[tags[k]]));

    // where the first line's snoop was answered: filter, accelerator before the grant, or after it
    if (!u_acc.snoop_cycle_of.exists(lines[0]) || u_acc.snoop_cycle_of[lines[0]] < start)
      outcome = "filter";
    else if (u_acc.snoop_cycle_of[lines[0]] < u_acc.response_cycle_of[lines[0]])
      outcome = "before";
    else
      outcome = "after";

    foreach (lines[k])
      check_line_kept(lines[k], SNP_INV, (k + set) % 2, what);
    scene = "";
  endtask

  // GO-S for a RdOwnNoData of an invalid or shared line is taken as GrantE, and the filter takes E
  task automatic case_go_s_no_data(bit from_shared, bit by_eviction, int slice, int unsigned base);
    line_t line = make_line(base, {8'(250 + slice), 2'(slice)});
    string what = from_shared ? "GO-S for RdOwnNoData from S" : "GO-S for RdOwnNoData from I";
    scene = what;
    if (from_shared) begin
      acquire_one(line, REQ_RDSHARED, 0);
      if (acc_state_of(line) != SF_S)
        fail($sformatf("bench: line %s not shared before its RdOwnNoData", hex(line)));
    end
    u_host.auto_answer = 0;
    u_acc.push_request(REQ_RDOWNNODATA, line);
    wait_line_at_host(line);
    u_host.send_go(tag_of(line), GO_S);
    u_host.auto_answer = 1;
    wait_line(line, 1000, what);
    if (acc_state_of(line) != SF_M)
      fail($sformatf("%s: line %s held %0d after its grant and write", what, hex(line), acc_state_of(line)));
    check_line_kept(line, SNP_DATA, by_eviction, what);
    scene = "";
  endtask

  task automatic test_grant_races();
    logic [2:0] request_ops [5] = '{REQ_RDOWNNODATA, REQ_RDOWNNODATA, REQ_RDOWN, REQ_RDOWN, REQ_RDOWNNODATA};
    logic [2:0] gos [5] = '{GO_E, GO_M, GO_E, GO_M, GO_E};
    logic [1:0] snoop_ops [5] = '{SNP_INV, SNP_INV, SNP_INV, SNP_INV, SNP_DATA};
    keep_shared_mode = 1;

    // snoop and GO from the host -6 to 10 cycles apart, with spacing 0 taken twice: snoop slot first, then GO slot
    for (int variant = 0; variant < 5; variant++) begin
      string outcomes = "";
      for (int arrangement = 0; arrangement < 18; arrangement++) begin
        int set = 18 * variant + arrangement;
        int spacing = arrangement < 7 ? arrangement - 6 : arrangement - 7;
        string outcome;
        race_upgrade(request_ops[variant], gos[variant], snoop_ops[variant], spacing, arrangement < 7, 0, set,
                     32'h6000 + 32'h10 * set, outcome);
        outcomes = {outcomes, $sformatf(" %0d:%s", spacing, outcome)};
      end
      $display("%s %s %s races, snoop answered by spacing:%s", request_name(request_ops[variant]),
               go_name(gos[variant]), snoop_name(snoop_ops[variant]), outcomes);
    end

    // snoop waiting in the slice for a snoop entry while its GO arrives
    begin
      string outcomes = "";
      for (int spacing = -32; spacing <= -12; spacing++) begin
        int set = 132 + spacing;
        string outcome;
        race_upgrade(REQ_RDOWNNODATA, GO_E, SNP_INV, spacing, 0, 1, set, 32'h6800 + 32'h10 * set, outcome);
        outcomes = {outcomes, $sformatf(" %0d:%s", spacing, outcome)};
      end
      $display("RdOwnNoData GO-E SnpInv races with the snoop entries busy, snoop answered by spacing:%s", outcomes);
    end

    // GO-S for RdOwnNoData from I and from S, checked by SnpData and by DirtyEvict
    for (int k = 0; k < 4; k++)
      case_go_s_no_data(k / 2, k % 2, k, 32'h7000 + 32'h10 * k);
  endtask

  // host snoops held on acc_snp across the grant of an upgrade

  function automatic string held_variant_name(int variant);
    string written = "written";
    if (variant % 2 != 0)
      written = "unwritten";
    return {request_name(variant < 2 ? REQ_RDOWNNODATA : REQ_RDOWN), " ", written};
  endfunction

  function automatic string held_side_name(bit hold_snoops);
    if (hold_snoops)
      return "acc_snp held past the grant";
    return "acc_rsp held past the SnpInv";
  endfunction

  // A later snoop of a line that the accelerator gave up with the answer of a SnpInv taken after its grant must
  // be answered RspIHitI from the filter, within the miss bound and without reaching acc_snp.
  task automatic check_line_dropped(line_t line, logic [1:0] snoop_op, string what, output bit reached);
    logic [11:0] tag;
    int sent;
    int latency;
    logic [2:0] response;
    reached = 0;
    if (acc_state_of(line) != SF_I)
      fail($sformatf("bench: %s: line %s held %0d after its SnpInv", what, hex(line), acc_state_of(line)));
    if (get(line).tokens != 0 || get(line).mem !== get(line).golden)
      fail($sformatf("%s: written line %s did not reach the host with the SnpInv answer", what, hex(line)));
    sent = u_acc.cycle;
    tag = u_host.send_snoop(snoop_op, line);
    wait_response(tag, what);
    if (!u_host.last_response.exists(tag))
      return;
    response = u_host.last_response[tag];
    latency = u_host.response_cycle[tag] - u_host.snoop_cycle[tag] - 1;
    reached = u_acc.snoop_cycle_of.exists(line) && u_acc.snoop_cycle_of[line] >= sent;
    if (reached || response != RSP_IHITI)
      fail($sformatf("%s: %s of line %s, dropped by the answer to a SnpInv taken after its grant, answered %0d%s, %s",
                     what, snoop_name(snoop_op), hex(line), response, reached ? " from acc_snp" : "",
                     "expected RspIHitI from the filter"));
    else if (latency > 14)
      fail($sformatf("%s: %s of line %s answered RspIHitI after %0d cycles, bound 14", what, snoop_name(snoop_op),
                     hex(line), latency));
    wait_idle(2000, what);
  endtask

  function automatic bit held_granted(line_t line, int start);
    return u_acc.response_cycle_of.exists(line) && u_acc.response_cycle_of[line] >= start;
  endfunction

  function automatic bit held_taken(line_t line, int start);
    return u_acc.snoop_cycle_of.exists(line) && u_acc.snoop_cycle_of[line] >= start;
  endfunction

  // Four upgrades of a shared line, one per slice and one of each variant (RdOwnNoData or RdOwn, written after
  // the grant or not). Each line has a SnpInv in a host flit of its own and its GO `spacing` cycles later, six
  // cycles after the line before. With hold_snoops acc_snp_ready stays low until ten cycles after the last grant,
  // so each SnpInv is taken after its grant and its answer must leave the line invalid in the filter. Otherwise
  // acc_rsp is held until the SnpInvs are taken, and the filter must keep the grant.
  task automatic held_snoop_round(bit hold_snoops, logic [2:0] go, int spacing, int round, output string outcomes [4]);
    line_t lines [4];
    line_t shared [$];
    logic [2:0] request_ops [4];
    logic [7:0] tags [4];
    logic [11:0] snoop_tags [4];
    bit granted [4];
    logic [1:0] later_op = go == GO_E ? SNP_DATA : SNP_INV;
    int start;
    int snoop_due;
    int waited;
    bit done;
    string what;
    what = $sformatf("%s, SnpInv flit %0d cycles ahead of the GO flit, %s", go_name(go), spacing,
                     held_side_name(hold_snoops));
    scene = what;
    for (int k = 0; k < 4; k++) begin
      lines[k] = make_line(32'h7400 + 4 * round + k, {8'(160 + round), 2'((k + round) % SLICES)});
      request_ops[k] = k < 2 ? REQ_RDOWNNODATA : REQ_RDOWN;
      shared.push_back(lines[k]);
      outcomes[k] = "";
    end
    acquire(shared, REQ_RDSHARED, 0);
    foreach (lines[k])
      if (acc_state_of(lines[k]) != SF_S)
        fail($sformatf("bench: line %s not shared before its upgrade", hex(lines[k])));

    // requests at the host, and the lines of both RdOwns ahead of the snoops
    u_host.auto_answer = 0;
    foreach (lines[k])
      u_acc.push_request(request_ops[k], lines[k]);
    foreach (lines[k]) begin
      wait_line_at_host(lines[k]);
      tags[k] = tag_of(lines[k]);
    end
    u_host.send_data(tags[2]);
    u_host.send_data(tags[3]);
    waited = 0;
    while (!(u_host.requests[tags[2]].data_sent && u_host.requests[tags[3]].data_sent)) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail($sformatf("%s: the host never sent the lines", what));
        break;
      end
    end
    cycles(10);

    // one side of the accelerator held, then each SnpInv and its GO at their cycles
    start = u_acc.cycle;
    if (hold_snoops)
      u_acc.snp_ready_percent = 0;
    else
      u_acc.rsp_hold = 1;
    foreach (tags[k])
      u_host.go_cycle.delete(tags[k]);
    u_host.go_past_snoop = 1;
    snoop_due = u_host.cycle + 12;
    foreach (lines[k]) begin
      snoop_tags[k] = u_host.send_snoop_at(SNP_INV, lines[k], snoop_due + 6 * k);
      u_host.snoop_cycle.delete(snoop_tags[k]);
      u_host.send_go_at(tags[k], go, snoop_due + 6 * k + spacing);
    end

    // Each written line is written as soon as its grant is taken, well before its SnpInv can be. A SnpInv that
    // reaches its slice after its GO waits behind the held grant, which the interface allows, so acc_rsp is let go
    // after 100 cycles without a failure and that line is then judged as taken after its grant.
    waited = 0;
    granted = '{default: 0};
    do begin
      @(posedge clk);
      done = 1;
      foreach (lines[k]) begin
        if (!granted[k] && held_granted(lines[k], start)) begin
          granted[k] = 1;
          if (k % 2 == 0)
            void'(acc_write(lines[k]));
        end
        if (!u_host.go_cycle.exists(tags[k]) || !u_host.snoop_cycle.exists(snoop_tags[k]) ||
            (hold_snoops ? !granted[k] : !held_taken(lines[k], start)))
          done = 0;
      end
      if (++waited > (hold_snoops ? 300 : 100)) begin
        if (hold_snoops)
          fail($sformatf("%s: grants never taken", what));
        break;
      end
    end while (!done);
    if (hold_snoops) begin
      cycles(10);
      u_acc.snp_ready_percent = 100;
    end else begin
      u_acc.rsp_hold = 0;
    end
    waited = 0;
    while (!(granted[0] && granted[1] && granted[2] && granted[3])) begin
      @(posedge clk);
      foreach (lines[k])
        if (!granted[k] && held_granted(lines[k], start)) begin
          granted[k] = 1;
          if (k % 2 == 0)
            void'(acc_write(lines[k]));
        end
      if (++waited > 300) begin
        fail($sformatf("%s: grants never taken", what));
        break;
      end
    end
    u_host.auto_answer = 1;
    wait_idle(3000, what);
    u_host.go_past_snoop = 0;
    foreach (lines[k])
      if (!u_host.go_cycle.exists(tags[k]) || !u_host.snoop_cycle.exists(snoop_tags[k]) ||
          u_host.go_cycle[tags[k]] - u_host.snoop_cycle[snoop_tags[k]] != spacing)
        fail($sformatf("bench: %s: SnpInv and GO of line %s did not leave %0d cycles apart", what, hex(lines[k]),
                       spacing));

    // where each SnpInv was taken against its grant, then a later snoop of the line at the ports
    foreach (lines[k]) begin
      string line_what = {held_variant_name(k), " ", what};
      string order;
      bit reached;
      scene = line_what;
      if (!held_taken(lines[k], start))
        order = "filter";
      else if (u_acc.snoop_cycle_of[lines[k]] < u_acc.response_cycle_of[lines[k]])
        order = "before";
      else
        order = "after";
      if (hold_snoops && order != "after")
        fail($sformatf("bench: %s: SnpInv of line %s not taken after its grant (%s)", line_what, hex(lines[k]),
                       order));
      if (order == "after") begin
        check_line_dropped(lines[k], later_op, line_what, reached);
      end else begin
        int sent = u_acc.cycle;
        check_line_kept(lines[k], later_op, 0, line_what);
        reached = u_acc.snoop_cycle_of.exists(lines[k]) && u_acc.snoop_cycle_of[lines[k]] >= sent;
      end
      outcomes[k] = {order, reached ? "/acc" : "/filter"};
    end
    scene = "";
  endtask

  // Let exactly one transfer through acc_rsp or acc_snp while the other channel stays as it is. The model
  // registers its ready from the knob at the rising edge, so the knob is changed at the falling edge.
  task automatic release_one(bit snoop);
    @(negedge clk);
    if (snoop)
      u_acc.snp_ready_percent = 100;
    else
      u_acc.rsp_hold = 0;
    @(negedge clk);
    if (snoop)
      u_acc.snp_ready_percent = 0;
    else
      u_acc.rsp_hold = 1;
  endtask

  // The tag is looked up in steps because Verilator may still read the entry behind a false exists(), and that
  // read adds the key to the model's outstanding requests.
  function automatic bit response_waiting(line_t line);
    if (!acc_rsp_valid || !u_acc.outstanding.exists(acc_rsp_tag))
      return 0;
    return u_acc.outstanding[acc_rsp_tag].line == line;
  endfunction

  // An upgrade of a shared line and a read of another line of the same slice. The other line's response waits on
  // acc_rsp ahead of the upgrade's grant, and the upgrade's SnpInv waits on acc_snp, marked by its GO. The other
  // response is taken first, then the SnpInv, then the grant. The SnpInv was taken before its own grant, so its
  // answer must not overwrite the grant, and a later snoop of the written line must reach acc_snp.
  task automatic case_mark_past_other_response(logic [2:0] request_op, logic [2:0] go, int slice, int unsigned base);
    line_t target = make_line(base, {8'(176 + slice), 2'(slice)});
    line_t other = make_line(base + 1, {8'(184 + slice), 2'(slice)});
    logic [2:0] other_op = request_op == REQ_RDOWN ? REQ_RDSHARED : REQ_RDOWNNODATA;
    logic [7:0] tag;
    logic [7:0] other_tag;
    logic [11:0] snoop_tag;
    int start;
    int snoop_due;
    int count;
    int waited = 0;
    string other_response = "grant";
    string what;
    if (other_op == REQ_RDSHARED)
      other_response = "fill";
    what = $sformatf("%s %s, SnpInv taken after the %s of another line of its slice and before its own grant",
                     request_name(request_op), go_name(go), other_response);
    scene = what;
    acquire_one(target, REQ_RDSHARED, 0);
    if (acc_state_of(target) != SF_S)
      fail($sformatf("bench: line %s not shared before its upgrade", hex(target)));

    // both requests at the host, and the line of a RdOwn ahead of its GO
    u_host.auto_answer = 0;
    u_acc.push_request(request_op, target);
    u_acc.push_request(other_op, other);
    wait_line_at_host(target);
    wait_line_at_host(other);
    tag = tag_of(target);
    other_tag = tag_of(other);
    if (request_op == REQ_RDOWN) begin
      u_host.send_data(tag);
      while (!u_host.requests[tag].data_sent) begin
        @(posedge clk);
        if (++waited > 200) begin
          fail($sformatf("%s: the host never sent line %s", what, hex(target)));
          break;
        end
      end
      cycles(10);
    end

    // other response held on acc_rsp
    start = u_acc.cycle;
    u_acc.rsp_hold = 1;
    u_acc.snp_ready_percent = 0;
    if (other_op == REQ_RDSHARED)
      u_host.send_data(other_tag);
    u_host.send_go(other_tag, other_op == REQ_RDSHARED ? GO_S : GO_E);
    waited = 0;
    while (!response_waiting(other)) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail($sformatf("bench: %s: response of line %s never reached acc_rsp", what, hex(other)));
        break;
      end
    end

    // SnpInv, then the GO three cycles later, both held at the accelerator
    u_host.go_past_snoop = 1;
    u_host.go_cycle.delete(tag);
    snoop_due = u_host.cycle + 4;
    snoop_tag = u_host.send_snoop_at(SNP_INV, target, snoop_due);
    u_host.snoop_cycle.delete(snoop_tag);
    u_host.send_go_at(tag, go, snoop_due + 3);
    waited = 0;
    while (!(u_host.go_cycle.exists(tag) && u_host.snoop_cycle.exists(snoop_tag))) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail($sformatf("%s: SnpInv or GO never left the host", what));
        break;
      end
    end
    cycles(30);
    if (!u_host.go_cycle.exists(tag) || !u_host.snoop_cycle.exists(snoop_tag) ||
        u_host.go_cycle[tag] - u_host.snoop_cycle[snoop_tag] != 3)
      fail($sformatf("bench: %s: SnpInv and GO of line %s did not leave 3 cycles apart", what, hex(target)));
    if (!(acc_snp_valid && acc_snp_addr == target))
      fail($sformatf("bench: %s: SnpInv of line %s not waiting on acc_snp", what, hex(target)));
    if (!response_waiting(other))
      fail($sformatf("bench: %s: response of line %s no longer first on acc_rsp", what, hex(other)));

    // other response alone, then the SnpInv alone, then the grant
    count = u_acc.responses;
    release_one(0);
    cycles(8);
    if (u_acc.responses != count + 1 || !held_granted(other, start) || held_granted(target, start))
      fail($sformatf("bench: %s: the response of line %s was not taken alone", what, hex(other)));
    count = u_acc.snoops_accepted;
    release_one(1);
    cycles(8);
    if (u_acc.snoops_accepted != count + 1 || !held_taken(target, start) || held_granted(target, start))
      fail($sformatf("bench: %s: the SnpInv of line %s was not taken alone", what, hex(target)));
    u_acc.rsp_hold = 0;
    u_acc.snp_ready_percent = 100;
    waited = 0;
    while (!held_granted(target, start)) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail($sformatf("%s: grant of line %s never taken", what, hex(target)));
        break;
      end
    end
    u_host.auto_answer = 1;
    wait_idle(2000, what);
    u_host.go_past_snoop = 0;
    if (!(held_granted(other, start) && held_taken(target, start) && held_granted(target, start) &&
          u_acc.response_cycle_of[other] < u_acc.snoop_cycle_of[target] &&
          u_acc.snoop_cycle_of[target] < u_acc.response_cycle_of[target]))
      fail($sformatf("bench: %s: response of line %s, then SnpInv and grant of line %s, not taken in that order",
                     what, hex(other), hex(target)));
    else
      $display("%s: response of line %s taken at cycle %0d, SnpInv at %0d, grant at %0d", what, hex(other),
               u_acc.response_cycle_of[other] - start, u_acc.snoop_cycle_of[target] - start,
               u_acc.response_cycle_of[target] - start);

    check_line_kept(target, go == GO_E ? SNP_DATA : SNP_INV, 0, what);
    scene = "";
  endtask

  task automatic test_held_snoops();
    logic [2:0] gos [2] = '{GO_E, GO_M};
    int round = 0;
    keep_shared_mode = 1;
    grant_writes = 0;

    // SnpInv marked by its GO, taken after another response of its slice
    case_mark_past_other_response(REQ_RDOWNNODATA, GO_E, 1, 32'h7600);
    case_mark_past_other_response(REQ_RDOWN, GO_M, 2, 32'h7610);

    // SnpInv one to four cycles ahead of GO-E and GO-M, taken after the grant and then before it
    for (int mode = 0; mode < 2; mode++)
      foreach (gos[g]) begin
        string outcomes [4] = '{default: ""};
        for (int spacing = 1; spacing <= 4; spacing++) begin
          string round_outcomes [4];
          held_snoop_round(mode == 0, gos[g], spacing, round, round_outcomes);
          round++;
          foreach (outcomes[k])
            outcomes[k] = {outcomes[k], $sformatf(" %0d:%s", spacing, round_outcomes[k])};
        end
        foreach (outcomes[k])
          $display("%s %s, %s, SnpInv taken and later %s answered by spacing:%s", held_variant_name(k),
                   go_name(gos[g]), held_side_name(mode == 0), snoop_name(gos[g] == GO_E ? SNP_DATA : SNP_INV),
                   outcomes[k]);
      end
    grant_writes = 1;
  endtask

  // limits: credits and pools, full tables, victim writebacks, XlateDrop

  task automatic case_fill_burst();
    line_t lines [$];
    logic [7:0] tags [$];
    for (int k = 0; k < 24; k++)
      lines.push_back(make_line(32'h2000 + k, {8'(k), 2'd0}));
    u_host.auto_answer = 0;
    u_acc.rsp_hold = 1;
    foreach (lines[k])
      u_acc.push_request(REQ_RDOWN, lines[k]);
    wait_requests_at_host(24, 1000, "fill burst");
    foreach (lines[k])
      u_host.send_data(tag_of(lines[k]));
    while (u_host.out_queue.size() > 0 || u_host.data_owed.size() > 0)
      @(posedge clk);
    foreach (lines[k])
      u_host.send_go(tag_of(lines[k]), GO_E);
    cycles(120);
    u_acc.rsp_hold = 0;
    u_host.auto_answer = 1;
    wait_idle(3000, "fill burst");

    // snoop burst to one slice
    for (int k = 0; k < 40; k++)
      void'(u_host.send_snoop(k % 3, make_line(32'h2100 + k, {8'(k), 2'd0})));
    wait_idle(3000, "snoop burst");

    // GO burst to one slice, one GO for each request entry
    u_host.auto_answer = 0;
    lines.delete();
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      lines.push_back(make_line(32'h2200 + k, {8'(k), 2'd0}));
      u_acc.push_request(REQ_RDOWNNODATA, lines[k]);
    end
    wait_requests_at_host(TABLE_ENTRIES, 1000, "GO burst");
    foreach (lines[k])
      u_host.send_go(tag_of(lines[k]), k % 2 ? GO_M : GO_E);
    u_host.auto_answer = 1;
    wait_idle(3000, "GO burst");
  endtask

  task automatic case_full_table();
    int per_slice = TABLE_ENTRIES + 12;
    int seen [SLICES];
    int stalls;
    line_t residents [$];
    line_t placed [$];

    // a line in each set first, so a wrong way in an entry overwrites it
    for (int k = 0; k < per_slice; k++)
      for (int slice = 0; slice < SLICES; slice++)
        residents.push_back(make_line(32'h2480 + k, {8'(k), 2'(slice)}));
    acquire(residents, REQ_RDSHARED, 0);

    stalls = u_acc.accept_stall_cycles;
    u_host.auto_answer = 0;
    for (int slice = 0; slice < SLICES; slice++)
      seen[slice] = u_host.reads_seen[slice];
    for (int k = 0; k < per_slice; k++)
      for (int slice = 0; slice < SLICES; slice++)
        u_acc.push_request(REQ_RDOWNNODATA, make_line(32'h2400 + k, {8'(k), 2'(slice)}));
    cycles(600);
    for (int slice = 0; slice < SLICES; slice++)
      if (u_host.reads_seen[slice] - seen[slice] != TABLE_ENTRIES)
        fail($sformatf("slice %0d has %0d requests at the host, expected %0d with its table full", slice,
                       u_host.reads_seen[slice] - seen[slice], TABLE_ENTRIES));
    if (u_acc.accept_stall_cycles == stalls)
      fail("no back-pressure on acc_req with every request entry in use");
    // one answer frees one entry of slice 0
    u_host.answer(tag_of(make_line(32'h2400, 0)));
    cycles(200);
    if (u_host.reads_seen[0] - seen[0] != TABLE_ENTRIES + 1)
      fail($sformatf("slice 0 has %0d requests at the host after one answer", u_host.reads_seen[0] - seen[0]));
    u_host.auto_answer = 1;
    foreach (u_host.requests[tag])
      u_host.answer(tag);
    wait_idle(5000, "full table");
    for (int k = 0; k < per_slice; k++)
      for (int slice = 0; slice < SLICES; slice++)
        placed.push_back(make_line(32'h2400 + k, {8'(k), 2'(slice)}));
    snoop_lines(residents, SNP_DATA);
    snoop_lines(placed, SNP_DATA);
    wait_idle(5000, "full table snoops");
  endtask

  // every line must still be in the filter, which the reference model checks from the answers
  task automatic snoop_lines(line_t lines [$], logic [1:0] op);
    foreach (lines[k]) begin
      while (u_host.snoops_queued > 8)
        @(posedge clk);
      void'(u_host.send_snoop(op, lines[k]));
    end
  endtask

  // host credit returns held until the agent's queues back up to the slices
  task automatic case_credits_held();
    line_t lines [$];

    // The host grants 8 response credits beyond its first 32, and holds the link at first, so that responses
    // leave two to a flit while the agent holds more than 32 credits.
    u_host.add_credits(1, 8);
    cycles(4);
    u_host.hold_returns[1] = 1;
    u_host.tx_ready_percent = 0;
    for (int k = 0; k < 200; k++)
      void'(u_host.send_snoop(k % 3, make_line(32'h3000 + k, {8'(k), 2'(k < 120 ? k / 30 : k % 4)})));
    cycles(60);
    u_host.tx_ready_percent = 100;
    cycles(240);
    if (u_host.agent_credits[1] != 0)
      fail($sformatf("agent kept %0d of %0d response credits with snoop responses waiting", u_host.agent_credits[1],
                     u_host.host_pool[1]));
    u_host.hold_returns[1] = 0;
    wait_idle(4000, "response credits held");

    u_host.hold_returns[0] = 1;
    for (int k = 0; k < TABLE_ENTRIES; k++)
      for (int slice = 0; slice < SLICES; slice++) begin
        lines.push_back(make_line(32'h3100 + k, {8'(64 + k), 2'(slice)}));
        u_acc.push_request(k % 2 ? REQ_RDOWN : REQ_RDSHARED, lines[$]);
      end
    cycles(400);
    if (u_host.agent_credits[0] != 0)
      fail($sformatf("agent kept %0d request credits with device requests waiting", u_host.agent_credits[0]));

    // a backlog of requests leaves two to a flit once credits come back
    u_host.request_slots.delete();
    u_host.hold_returns[0] = 0;
    cycles(20);
    if (u_host.request_slots.size() == 0 || u_host.request_slots[0] != 2)
      fail($sformatf("first flit after the request credits came back holds %0d requests of a backlog, expected 2",
                     u_host.request_slots.size() == 0 ? 0 : u_host.request_slots[0]));
    wait_idle(4000, "request credits held");
    foreach (lines[k])
      u_acc.push_request(REQ_CLEANEVICT, lines[k]);
    wait_idle(4000, "request credits held");
  endtask

  // answers of two host snoops and two victims reach the slice together with a burst of GOs
  task automatic case_snoop_answer_burst(int slice, int unsigned base);
    line_t sets [2][$];
    line_t hits [$];
    line_t waiting [$];
    for (int set = 0; set < 2; set++)
      fill_set({8'(120 + set), 2'(slice)}, base + 16 * set, REQ_RDSHARED, 100, sets[set]);
    for (int k = 0; k < 2; k++)
      hits.push_back(make_line(base + 40 + k, {8'(124 + k), 2'(slice)}));
    acquire(hits, REQ_RDSHARED, 100);
    u_host.auto_answer = 0;
    for (int k = 0; k < 16; k++) begin
      waiting.push_back(make_line(base + 64 + k, {8'(128 + k), 2'(slice)}));
      u_acc.push_request(REQ_RDOWNNODATA, waiting[k]);
    end
    wait_reads(slice, u_host.reads_seen[slice] - 16, 16, "snoop answer burst");
    u_acc.snoop_delay_min = 40;
    u_acc.snoop_delay_max = 40;
    for (int set = 0; set < 2; set++)
      u_acc.push_request(REQ_RDSHARED, make_line(base + 16 * set + 8, {8'(120 + set), 2'(slice)}));
    foreach (hits[k])
      void'(u_host.send_snoop(SNP_INV, hits[k]));
    while (u_acc.snoop_line.size() < 4)
      @(posedge clk);
    cycles(32);
    foreach (waiting[k])
      u_host.send_go(tag_of(waiting[k]), GO_E);
    u_host.auto_answer = 1;
    foreach (u_host.requests[tag])
      u_host.answer(tag);
    wait_idle(3000, "snoop answer burst");
    u_acc.snoop_delay_min = 0;
    u_acc.snoop_delay_max = 0;
  endtask

  // more writebacks of one slice in flight than half its writeback lines, their lines late on acc_wdata
  task automatic case_writeback_burst(int slice, int unsigned base);
    line_t lines [$];
    for (int k = 0; k < TABLE_ENTRIES; k++)
      lines.push_back(make_line(base + k, {8'(k), 2'(slice)}));
    acquire(lines, REQ_RDOWN, 100);
    foreach (lines[k])
      void'(acc_write(lines[k]));
    u_host.auto_answer = 0;
    u_acc.wdata_delay_max = 12;
    foreach (lines[k])
      u_acc.push_request(REQ_DIRTYEVICT, lines[k]);
    cycles(200);
    u_host.auto_answer = 1;
    foreach (u_host.requests[tag])
      u_host.answer(tag);
    wait_idle(4000, "writeback burst");
    u_acc.wdata_delay_max = 0;
    foreach (lines[k])
      acquire_one(lines[k], REQ_RDSHARED, 100);
  endtask

  task automatic wait_dirty_victim(output line_t victim);
    logic [7:0] tag;
    int waited = 0;
    while (!u_host.find_op(REQ_DIRTYEVICT, tag)) begin
      @(posedge clk);
      if (++waited > 1000) begin
        fail("dirty victim never came to the host as a DirtyEvict");
        return;
      end
    end
    victim = u_host.requests[tag].line;
  endtask

  task automatic wait_line_at_host(line_t line);
    logic [7:0] tag;
    int waited = 0;
    while (!u_host.find_request(line, tag)) begin
      @(posedge clk);
      if (++waited > 1000) begin
        fail($sformatf("request for line %s never came to the host", hex(line)));
        return;
      end
    end
  endtask

  task automatic case_victim_writeback();
    int index = {8'd170, 2'd1};
    line_t lines [$];
    line_t reader;
    line_t victim;
    logic [11:0] tag;
    int wb_before;
    for (int way = 0; way < WAYS; way++)
      lines.push_back(make_line(32'h2600 + way, index));
    acquire(lines, REQ_RDOWN, 0);
    foreach (lines[k])
      void'(acc_write(lines[k]));

    // snoop before the pull
    u_host.auto_answer = 0;
    reader = make_line(32'h2610, index);
    u_acc.push_request(REQ_RDSHARED, reader);
    wait_dirty_victim(victim);
    tag = u_host.send_snoop(SNP_DATA, victim);
    cycles(60);
    if (u_host.last_response.exists(tag))
      fail("snoop to a victim line answered before its writeback");
    wb_before = u_host.writebacks_received;
    u_host.answer(tag_of(victim));
    while (!u_host.last_response.exists(tag))
      @(posedge clk);
    if (u_host.last_response[tag] != RSP_IHITI || u_host.writebacks_received == wb_before)
      fail("snoop to a victim line not answered RspIHitI after its writeback");
    wait_line_at_host(reader);
    u_host.answer(tag_of(reader));
    wait_idle(2000, "victim writeback");

    // snoop after the pull, before the line
    reader = make_line(32'h2611, index);
    u_acc.push_request(REQ_RDSHARED, reader);
    wait_dirty_victim(victim);
    u_host.answer(tag_of(victim));
    tag = u_host.send_snoop(SNP_INV, victim);
    while (!u_host.last_response.exists(tag))
      @(posedge clk);
    if (u_host.last_response[tag] != RSP_IHITI)
      fail("snoop after a pull not answered RspIHitI");
    wait_line_at_host(reader);
    foreach (u_host.requests[key])
      u_host.answer(key);
    u_host.auto_answer = 1;
    wait_idle(2000, "victim writeback");
  endtask

  // victim and snoop entries of one slice all in use
  task automatic case_entries_full();
    line_t lines [$];
    line_t readers [$];
    for (int set = 0; set < 4; set++)
      for (int way = 0; way < WAYS; way++)
        lines.push_back(make_line(32'h2800 + way, {8'(180 + set), 2'd1}));
    acquire(lines, REQ_RDOWN, 0);
    foreach (lines[k])
      void'(acc_write(lines[k]));
    u_host.auto_answer = 0;
    u_acc.snoop_delay_min = 40;
    u_acc.snoop_delay_max = 40;
    for (int set = 0; set < 4; set++) begin
      readers.push_back(make_line(32'h2810 + set, {8'(180 + set), 2'd1}));
      u_acc.push_request(REQ_RDSHARED, readers[set]);
    end
    // snoops to lines that stay in the sets, and to whatever became a victim
    for (int set = 0; set < 4; set++)
      void'(u_host.send_snoop(SNP_DATA, make_line(32'h2807, {8'(180 + set), 2'd1})));
    cycles(300);
    foreach (u_host.requests[tag])
      if (u_host.requests[tag].op == REQ_DIRTYEVICT && !u_host.snoop_pending(u_host.requests[tag].line))
        void'(u_host.send_snoop(SNP_INV, u_host.requests[tag].line));
    cycles(100);
    u_host.auto_answer = 1;
    foreach (u_host.requests[tag])
      u_host.answer(tag);
    wait_idle(5000, "victim and snoop entries full");
    u_acc.snoop_delay_min = 0;
    u_acc.snoop_delay_max = 0;
  endtask

  // XlateDrop behind a request whose set has every way held, and with requests in flight
  task automatic case_xlate();
    int index = {8'd190, 2'd2};
    line_t holders [$];
    line_t waiting = make_line(32'h2A10, index);
    logic [7:0] drop_tag;
    u_host.auto_answer = 0;
    u_host.go_exclusive_percent = 100;
    for (int way = 0; way < WAYS; way++) begin
      holders.push_back(make_line(32'h2A00 + way, index));
      u_acc.push_request(REQ_RDOWNNODATA, holders[way], 10'd6);
    end
    wait_requests_at_host(WAYS, 1000, "XlateDrop set");
    u_acc.push_request(REQ_RDSHARED, waiting, 10'd7);
    cycles(20);
    u_acc.push_request(REQ_XLATEDROP, waiting, 10'd7);
    cycles(200);
    if (u_acc.xlate_done_cycle.size() != 0)
      fail("XlateDone while a request with its xtag waits for a way");
    if (u_host.requests.size() != WAYS)
      fail("a request went to the host with every way of its set held");
    foreach (holders[k])
      u_host.answer(tag_of(holders[k]));
    while (!u_host.find_request(waiting, drop_tag))
      @(posedge clk);
    cycles(100);
    if (u_acc.xlate_done_cycle.size() != 0)
      fail("XlateDone before the waiting request was answered");
    u_host.answer(tag_of(waiting));
    u_host.auto_answer = 1;
    u_host.go_exclusive_percent = 50;
    foreach (u_host.requests[tag])
      u_host.answer(tag);
    wait_idle(3000, "XlateDrop behind a full set");
    foreach (u_acc.xlate_done_cycle[tag])
      if (u_acc.xlate_done_cycle[tag] < u_acc.response_cycle_of[waiting])
        fail("XlateDone before the response of the request it waits for");
    u_acc.xlate_done_cycle.delete();

    // requests of one xtag in flight in every slice
    u_host.auto_answer = 0;
    for (int k = 0; k < 8; k++)
      u_acc.push_request(k % 2 ? REQ_RDOWN : REQ_RDSHARED, make_line(32'h2B00 + k, {8'(k), 2'(k % 4)}), k < 6 ? 10'd3 : 10'd4);
    wait_requests_at_host(8, 1000, "XlateDrop in flight");
    u_acc.push_request(REQ_XLATEDROP, 0, 10'd3);
    u_acc.push_request(REQ_XLATEDROP, 0, 10'd200);
    cycles(100);
    foreach (u_acc.xlate_done_cycle[tag])
      if (u_acc.outstanding.exists(tag) == 0 && u_acc.xlate_done_cycle[tag] > 0)
        $display("XlateDrop with nothing to wait for answered at cycle %0d", u_acc.xlate_done_cycle[tag]);
    for (int k = 7; k >= 0; k--) begin
      u_host.answer(tag_of(make_line(32'h2B00 + k, {8'(k), 2'(k % 4)})));
      cycles(30);
    end
    u_host.auto_answer = 1;
    wait_idle(3000, "XlateDrop in flight");
    if (u_acc.xlate_done_cycle.size() != 2)
      fail("XlateDrop never answered");
  endtask

  // sixteen response credits due while the link holds the agent's flit: 15 return in the next flit, then 1
  task automatic case_credit_cap();
    line_t lines [$];
    int waited = 0;
    u_host.auto_answer = 0;
    for (int k = 0; k < POOL_RSP; k++) begin
      lines.push_back(make_line(32'h3A00 + k, {8'(32 + k / 4), 2'(k % 4)}));
      u_acc.push_request(REQ_RDOWNNODATA, lines[k]);
    end
    wait_requests_at_host(POOL_RSP, 1000, "credit cap");
    cycles(20);
    u_host.tx_ready_percent = 0;
    void'(u_host.send_snoop(SNP_CUR, make_line(32'h3A40, {8'd36, 2'd1})));
    while (!u_host.last_stalled) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail("credit cap: the agent sent no flit to hold");
        break;
      end
    end
    foreach (lines[k])
      u_host.send_go(tag_of(lines[k]), k % 2 ? GO_M : GO_E);
    wait_lines(lines, 1000, "credit cap");
    cycles(20);
    u_host.response_returns.delete();
    u_host.tx_ready_percent = 100;
    cycles(20);
    if (u_host.response_returns.size() != 2 || u_host.response_returns[0] != 15 ||
        u_host.response_returns[1] != 1) begin
      string returns = "";
      foreach (u_host.response_returns[k])
        returns = {returns, $sformatf(" %0d", u_host.response_returns[k])};
      fail($sformatf("sixteen response credits came back as%s, expected 15 then 1", returns));
    end
    u_host.auto_answer = 1;
    wait_idle(2000, "credit cap");
  endtask

  // accelerator answers to a host snoop and two victims of one slice, arriving after the slice's responses to the
  // host have backed up behind withheld response credits
  task automatic case_snoop_answers_held(int slice, int unsigned base);
    line_t sets [2][$];
    line_t hit;
    int waited = 0;
    for (int set = 0; set < 2; set++)
      fill_set({8'(236 + set), 2'(slice)}, base + 16 * set, REQ_RDOWN, 0, sets[set]);
    hit = make_line(base + 40, {8'd238, 2'(slice)});
    acquire_one(hit, REQ_RDOWN, 0);
    u_acc.snoop_delay_min = 300;
    u_acc.snoop_delay_max = 300;
    void'(u_host.send_snoop(SNP_DATA, hit));
    wait_snoop_at_acc(hit, 200, "snoop answers held");
    for (int set = 0; set < 2; set++)
      u_acc.push_request(REQ_RDSHARED, make_line(base + 16 * set + 8, {8'(236 + set), 2'(slice)}));
    while (u_acc.snoop_line.size() < 3) begin
      @(posedge clk);
      if (++waited > 500) begin
        fail("snoop answers held: the victim snoops never reached the accelerator");
        break;
      end
    end
    u_host.hold_returns[1] = 1;
    for (int k = 0; k < 120; k++)
      void'(u_host.send_snoop(k % 3, make_line(base + 64 + k, {8'(k), 2'(slice)})));
    cycles(400);
    u_host.hold_returns[1] = 0;
    wait_idle(4000, "snoop answers held");
    u_acc.snoop_delay_min = 0;
    u_acc.snoop_delay_max = 0;
  endtask

  // four accelerator answers of one slice back to back, each a FwdM whose line comes 40 cycles after it
  task automatic case_late_snoop_lines(int slice, int unsigned base);
    line_t sets [2][$];
    line_t hits [$];
    for (int set = 0; set < 2; set++)
      fill_set({8'(244 + set), 2'(slice)}, base + 16 * set, REQ_RDOWN, 0, sets[set]);
    for (int k = 0; k < 2; k++)
      hits.push_back(make_line(base + 40 + k, {8'(246 + k), 2'(slice)}));
    acquire(hits, REQ_RDOWN, 0);
    u_acc.snoop_delay_min = 60;
    u_acc.snoop_delay_max = 60;
    u_acc.wdata_delay_min = 40;
    u_acc.wdata_delay_max = 40;
    for (int set = 0; set < 2; set++)
      u_acc.push_request(REQ_RDSHARED, make_line(base + 16 * set + 8, {8'(244 + set), 2'(slice)}));
    foreach (hits[k])
      void'(u_host.send_snoop(k ? SNP_INV : SNP_DATA, hits[k]));
    wait_idle(4000, "late snoop lines");
    u_acc.snoop_delay_min = 0;
    u_acc.snoop_delay_max = 0;
    u_acc.wdata_delay_min = 0;
    u_acc.wdata_delay_max = 0;
  endtask

  // Host snoops to six modified lines of one slice, each answered at once with FwdM and its line 60 cycles late on
  // acc_wdata. A snoop entry stays taken until its line has come, so later snoops wait for the two entries.
  task automatic case_snoop_entry_waits_line(int slice, int unsigned base);
    line_t hits [$];
    for (int k = 0; k < 6; k++)
      hits.push_back(make_line(base + k, {8'(248 + k), 2'(slice)}));
    acquire(hits, REQ_RDOWN, 0);
    foreach (hits[k])
      void'(acc_write(hits[k]));
    u_acc.wdata_delay_min = 60;
    u_acc.wdata_delay_max = 60;
    foreach (hits[k])
      void'(u_host.send_snoop(k % 2 ? SNP_INV : SNP_DATA, hits[k]));
    wait_idle(4000, "snoop entry waits for its line");
    u_acc.wdata_delay_min = 0;
    u_acc.wdata_delay_max = 0;
  endtask

  // Snoops of one slice that keep the snoop pool full, to lines with the high address bits set: first hitting
  // snoops, most behind a GO of the slice in their flit, then a backlog of misses with more misses arriving alone
  // in the last slot of a flit of GOs.
  task automatic case_snoop_pool_full(int slice, int unsigned base);
    line_t held [$];
    line_t waiting [$];
    for (int k = 0; k < 24; k++)
      held.push_back(make_line(32'hFFF0_0000 + base + k, {8'(k), 2'(slice)}));
    acquire(held, REQ_RDOWN, 100);

    // hits behind GOs
    u_host.auto_answer = 0;
    for (int k = 0; k < 8; k++) begin
      waiting.push_back(make_line(base + 32 + k, {8'(32 + k), 2'(slice)}));
      u_acc.push_request(REQ_RDOWNNODATA, waiting[k]);
    end
    wait_requests_at_host(waiting.size(), 1000, "snoop pool full");
    u_acc.snoop_delay_min = 20;
    u_acc.snoop_delay_max = 20;
    foreach (held[k]) begin
      if (k % 3 == 0)
        u_host.send_go(tag_of(waiting[k / 3]), GO_E);
      void'(u_host.send_snoop(SNP_DATA, held[k]));
    end
    u_host.auto_answer = 1;
    wait_idle(4000, "snoop pool full");
    u_acc.snoop_delay_min = 0;
    u_acc.snoop_delay_max = 0;

    // misses, the last five alone after three GOs
    u_host.auto_answer = 0;
    for (int k = 0; k < 15; k++) begin
      waiting.push_back(make_line(base + 48 + k, {8'(48 + k), 2'(slice)}));
      u_acc.push_request(REQ_RDOWNNODATA, waiting[$]);
    end
    wait_requests_at_host(15, 1000, "snoop pool full");
    for (int k = 0; k < 10; k++)
      void'(u_host.send_snoop(SNP_CUR, make_line(32'hFFF0_0000 + base + 64 + k, {8'(64 + k), 2'(slice)})));
    for (int k = 0; k < 5; k++) begin
      u_host.flit_break();
      for (int go = 0; go < 3; go++)
        u_host.send_go(tag_of(waiting[8 + 3 * k + go]), GO_E);
      void'(u_host.send_snoop(SNP_CUR, make_line(32'hFFF0_0000 + base + 80 + k, {8'(80 + k), 2'(slice)})));
    end
    u_host.auto_answer = 1;
    wait_idle(4000, "snoop pool full");

    foreach (held[k])
      u_acc.push_request(REQ_CLEANEVICT, held[k]);
    foreach (waiting[k])
      u_acc.push_request(REQ_CLEANEVICT, waiting[k]);
    wait_idle(4000, "snoop pool full");
  endtask

  // A snoop behind a fill that waits on acc_rsp, in every request entry of one slice. The entries before the target
  // read are held by reads that the host leaves unanswered, and one more is added after each round.
  task automatic case_fill_held_each_entry(int slice, int unsigned base);
    line_t holders [$];
    bit covered [ENTRIES];
    int count = 0;
    u_host.auto_answer = 0;
    u_host.go_exclusive_percent = 100;
    for (int round = 0; round < TABLE_ENTRIES; round++) begin
      line_t target = make_line(base + round, {8'(96 + 2 * round), 2'(slice)});
      line_t holder = make_line(base + 32 + round, {8'(97 + 2 * round), 2'(slice)});
      logic [7:0] tag;
      logic [11:0] snoop_tag;
      int waited = 0;
      u_acc.push_request(REQ_RDSHARED, target);
      wait_line_at_host(target);
      tag = tag_of(target);
      covered[tag[5:0]] = 1;
      u_acc.rsp_hold = 1;
      u_host.answer(tag);
      while (!(get(target).go_sent && get(target).data_sent)) begin
        @(posedge clk);
        if (++waited > 500) begin
          fail($sformatf("fill held in entry %0d: the host never sent GO and data", tag[5:0]));
          break;
        end
      end
      cycles(4);
      snoop_tag = u_host.send_snoop(round % 2 ? SNP_DATA : SNP_INV, target);
      cycles(40);
      if (u_host.last_response.exists(snoop_tag))
        fail($sformatf("snoop of line %s answered while the fill of entry %0d waited on acc_rsp", hex(target),
                       tag[5:0]));
      u_acc.rsp_hold = 0;
      wait_response(snoop_tag, "fill held in an entry");
      if (!u_acc.snoop_cycle_of.exists(target) || u_acc.snoop_cycle_of[target] <= u_acc.response_cycle_of[target])
        fail($sformatf("snoop of line %s did not follow the fill of entry %0d", hex(target), tag[5:0]));
      wait_line(target, 500, "fill held in an entry");
      holders.push_back(holder);
      u_acc.push_request(REQ_RDOWNNODATA, holder);
      wait_line_at_host(holder);
    end
    foreach (covered[entry])
      count += covered[entry];
    $display("fill held in an entry: %0d request entries of slice %0d took the target read", count, slice);
    foreach (holders[k])
      u_host.answer(tag_of(holders[k]));
    u_host.auto_answer = 1;
    u_host.go_exclusive_percent = 50;
    wait_idle(3000, "fill held in an entry");
  endtask

  task automatic test_limits();
    case_fill_burst();
    case_full_table();
    case_credits_held();
    case_snoop_answer_burst(2, 32'h3200);
    case_writeback_burst(0, 32'h3300);
    case_victim_writeback();
    case_entries_full();
    case_xlate();
    case_credit_cap();
    case_snoop_answers_held(2, 32'h3C00);
    case_late_snoop_lines(2, 32'h3D00);
    case_late_snoop_lines(3, 32'h3D80);
    case_snoop_entry_waits_line(0, 32'h3DC0);
    case_snoop_entry_waits_line(3, 32'h3DE0);
    for (int slice = 0; slice < SLICES; slice++)
      case_snoop_pool_full(slice, 32'h3E00 + 32'h40 * slice);
    case_fill_held_each_entry(1, 32'h4000);
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("show_errors=%d", show_errors));
    if ($test$plusargs("debug")) begin
      u_host.debug = 1;
      u_acc.debug = 1;
      u_axi.debug = 1;
    end
    $display("test %s seed %0d period %0.4f ns", test, seed, period_ns);
    start_run();
    case (test)
      "workload": begin
        start_workload_counters();
        run_workload(8000, 50, "");
        run_data_phase(1500);
        check_workload_counters();
      end
      "all_hit": run_workload(4000, 100, "all_hit_");
      "snoop_miss": test_snoop_miss();
      "reset_main": test_reset_main();
      "reset_axi": test_reset_axi();
      "registers": test_registers();
      "races": test_races();
      "grant_races": test_grant_races();
      "held_snoops": test_held_snoops();
      "limits": test_limits();
      "random": run_random(6000, seed == 3 ? 4 : 16, seed == 3 ? 14 : 10, seed);
      default: fail($sformatf("unknown test %s", test));
    endcase
    end_run();
  end

endmodule
