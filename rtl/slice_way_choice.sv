// Way choice for a read that misses: an invalid unheld way first, else the victim pointer's next unheld way
module slice_way_choice (
  input  logic [7:0] way_valid,
  input  logic [7:0] way_held,
  input  logic [2:0] pointer,
  output logic [1:0] room,
  output logic [2:0] free_way,
  output logic [2:0] victim_way
);

  import slice_pkg::*;

  logic [7:0] free_ways;
  logic [7:0] victim_ways;
  logic       victim_found;

  assign free_ways = ~way_valid & ~way_held;
  assign victim_ways = way_valid & ~way_held;

  always_comb begin
    free_way = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (free_ways[i]) begin
        free_way = 3'(i);
      end
    end
  end

  // first unheld way at or after the pointer
  always_comb begin
    victim_way = 3'd0;
    victim_found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (!victim_found && victim_ways[3'(pointer + 3'(i))]) begin
        victim_way = 3'(pointer + 3'(i));
        victim_found = 1'b1;
      end
    end
  end

  always_comb begin
    if (|free_ways) begin
      room = ROOM_FREE;
    end else if (|victim_ways) begin
      room = ROOM_VICTIM;
    end else begin
      room = ROOM_NONE;
    end
  end

endmodule
