// Main-domain reset stages and filter-clear tracking
module top_reset
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SLICES-1:0] init_busy,
  output logic [SLICES-1:0] slice_rst_n,
  output logic host_channel_rst_n,
  output logic north_rst_n,
  output logic east_rst_n,
  output logic west_rst_n,
  output logic host_channel_port_rst_n,
  output logic east_port_rst_n,
  output logic running,
  output logic filter_busy,
  output logic status_reset,
  output logic status_init_busy
);

  logic entry_rst_n;
  logic [2:0] settle_count;
  logic [SLICES-1:0] init_busy_seen;
  logic busy;

  // The reset is registered at the clock entry and again once for each partition and each region of
  // the top, so that every stage has a full cycle to cross the outline. The copies carry one value
  // and are kept apart so that synthesis does not merge them.
  always_ff @(posedge clk) begin
    entry_rst_n <= rst_n;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[slice] <= entry_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    host_channel_rst_n <= entry_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    north_rst_n <= entry_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_rst_n <= entry_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_rst_n <= entry_rst_n;
  end

  // The port-side readies and valids also take rst_n itself, so they drop at the first edge of the
  // reset.
  assign host_channel_port_rst_n = rst_n & host_channel_rst_n;
  assign east_port_rst_n = rst_n & east_rst_n;

  // The slices raise init_busy a few cycles after their reset ends, so we ignore it for the first seven cycles and
  // keep the ports closed meanwhile.
  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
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
  assign status_reset = ~north_rst_n;
  assign status_init_busy = north_rst_n & busy;

endmodule
