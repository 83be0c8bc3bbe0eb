// Main-domain reset register and filter-clear tracking
module top_reset
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SLICES-1:0] init_busy,
  output logic main_rst_n,
  output logic port_rst_n,
  output logic running,
  output logic filter_busy,
  output logic status_reset,
  output logic status_init_busy
);

  logic [2:0] settle_count;
  logic [SLICES-1:0] init_busy_seen;
  logic busy;

  // One register stage lets the reset reach every partition and the far corners of the top in a full cycle. The
  // port-side readies and valids also take rst_n itself, so they drop at the first edge of the reset.
  always_ff @(posedge clk) begin
    main_rst_n <= rst_n;
  end

  assign port_rst_n = rst_n & main_rst_n;

  // The slices raise init_busy a few cycles after their reset ends, so we ignore it for the first seven cycles and
  // keep the ports closed meanwhile.
  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      settle_count <= '0;
      init_busy_seen <= '1;
      busy <= 1'b1;
    end else begin
      if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end
      init_busy_seen <= init_busy;
      busy <= settle_count != 3'd7 || init_busy_seen != '0;
    end
  end

  assign running = ~busy;
  assign filter_busy = busy;
  assign status_reset = ~main_rst_n;
  assign status_init_busy = main_rst_n & busy;

endmodule
