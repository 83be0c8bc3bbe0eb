// Outgoing header queue: register file of DEPTH words behind a three-entry head buffer
// The packer sees the two oldest entries and pops up to two per flit. When the queue is empty the incoming beat
// is offered to the packer in the same cycle, and goes into the head buffer if not taken. Otherwise beats are
// written to the register file and read back into the head buffer, one per cycle, a cycle after the read.
module hc_header_queue #(
  parameter int WIDTH = 15,
  parameter int DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [WIDTH-1:0]      in_data,
  output logic                  in_ready,

  output logic [1:0]            head_valid,
  output logic [1:0][WIDTH-1:0] head_data,
  input  logic [1:0]            pop_count
);

  localparam int HEADS = 3;
  localparam int ADDRESS_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0]       ram_count_q;
  logic [ADDRESS_W-1:0]     ram_write_q;
  logic [ADDRESS_W-1:0]     ram_read_q;
  logic                     reading_q;
  logic [WIDTH-1:0]         ram_data;

  logic [HEADS-1:0][WIDTH-1:0] head_q;
  logic [1:0]                  head_read_q;
  logic [1:0]                  head_write_q;
  logic [1:0]                  head_count_q;
  logic [1:0]                  head_second;

  function automatic logic [1:0] next_head(logic [1:0] pointer);
    return pointer == 2'(HEADS - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Nothing is in the register file or on its way out of it.
  logic direct;

  assign direct = ram_count_q == '0 && !reading_q;
  assign in_ready = ram_count_q != COUNT_W'(DEPTH);

  // candidates for the packer
  assign head_second = next_head(head_read_q);

  always_comb begin
    head_valid[0] = head_count_q != 2'd0 || (direct && in_valid);
    head_data[0] = head_count_q != 2'd0 ? head_q[head_read_q] : in_data;
    head_valid[1] = head_count_q >= 2'd2 || (head_count_q == 2'd1 && direct && in_valid);
    head_data[1] = head_count_q >= 2'd2 ? head_q[head_second] : in_data;
  end

  // where the incoming beat goes
  logic [1:0] pop_head;
  logic       in_taken;
  logic       in_offered;
  logic       in_to_head;
  logic       in_to_ram;
  logic       start_read;
  logic       write_head;

  assign pop_head = pop_count > head_count_q ? head_count_q : pop_count;
  assign in_taken = pop_count > head_count_q;
  assign in_offered = in_valid && direct && head_count_q != 2'(HEADS);
  assign in_to_head = in_offered && !in_taken;
  assign in_to_ram = in_valid && !in_offered;
  assign start_read = ram_count_q != '0 && (3'(head_count_q) + 3'(reading_q)) < 3'(HEADS);
  assign write_head = reading_q || in_to_head;

  hc_header_ram #(
    .WIDTH(WIDTH)
  ) u_ram (
    .clk          (clk),
    .write_enable (in_to_ram),
    .write_address(ram_write_q),
    .write_data   (in_data),
    .read_enable  (start_read),
    .read_address (ram_read_q),
    .read_data    (ram_data)
  );

  // head buffer
  for (genvar i = 0; i < HEADS; i++) begin : g_head
    logic head_clk;

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   ((reading_q || in_offered) && head_write_q == 2'(i)),
      .scan_en  (scan_en),
      .gated_clk(head_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge head_clk) begin
      data <= reading_q ? ram_data : in_data;
    end

    assign head_q[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_count_q <= '0;
      ram_write_q <= '0;
      ram_read_q <= '0;
      reading_q <= 1'b0;
      head_read_q <= '0;
      head_write_q <= '0;
      head_count_q <= '0;
    end else begin
      ram_count_q <= ram_count_q + COUNT_W'(in_to_ram) - COUNT_W'(start_read);
      if (in_to_ram) begin
        ram_write_q <= ram_write_q + ADDRESS_W'(1);
      end
      if (start_read) begin
        ram_read_q <= ram_read_q + ADDRESS_W'(1);
      end
      reading_q <= start_read;
      if (pop_head == 2'd1) begin
        head_read_q <= next_head(head_read_q);
      end else if (pop_head == 2'd2) begin
        head_read_q <= head_second == 2'(HEADS - 1) ? 2'd0 : head_second + 2'd1;
      end
      if (write_head) begin
        head_write_q <= next_head(head_write_q);
      end
      head_count_q <= head_count_q - pop_head + 2'(write_head);
    end
  end

  // The packer pops only what it was offered, and the merge writes only while there is room.
`ifndef SYNTHESIS
  // Registers start random in simulation, the unit's reset synchronizer among them, so the
  // checks wait until reset has been seen low once. Synthesis reads none of this.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (pop_count <= 2'(head_valid[0]) + 2'(head_valid[1]))
        else $error("hc_header_queue: pop of an empty place");
      assert (!in_valid || in_ready)
        else $error("hc_header_queue: write while full");
    end
  end
`endif

endmodule
