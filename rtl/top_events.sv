// Event register for the performance counters
module top_events
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic request_accepted,
  input  logic [2:0] request_opcode,
  input  logic snoop_sent,
  input  logic [SLICES-1:0] ev_snoop_hit,
  input  logic [SLICES-1:0] ev_snoop_miss,
  input  logic [SLICES-1:0] ev_victim,
  input  logic [SLICES-1:0] ev_wait,
  input  logic ev_rx_flit,
  input  logic ev_rx_snoop,
  input  logic ev_rx_go,
  input  logic ev_rx_data,
  input  logic ev_tx_flit,
  input  logic ev_tx_data,

  output logic [31:0] events
);

  logic [18:1] seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      seen[1] <= request_accepted;
      seen[2] <= request_accepted && request_opcode == REQ_RDSHARED;
      seen[3] <= request_accepted && request_opcode == REQ_RDOWN;
      seen[4] <= request_accepted && request_opcode == REQ_RDOWNNODATA;
      seen[5] <= request_accepted && request_opcode == REQ_CLEANEVICT;
      seen[6] <= request_accepted && request_opcode == REQ_DIRTYEVICT;
      seen[7] <= request_accepted && request_opcode == REQ_XLATEDROP;
      seen[8] <= ev_rx_snoop;
      seen[9] <= ev_snoop_hit != '0;
      seen[10] <= ev_snoop_miss != '0;
      seen[11] <= ev_victim != '0;
      seen[12] <= ev_rx_go;
      seen[13] <= ev_rx_data;
      seen[14] <= ev_tx_data;
      seen[15] <= ev_rx_flit;
      seen[16] <= ev_tx_flit;
      seen[17] <= snoop_sent;
      seen[18] <= ev_wait != '0;
    end
  end

  // event 19 counts every cycle; 0 and 20 to 31 never count
  assign events = {12'd0, 1'b1, seen, 1'b0};

endmodule
