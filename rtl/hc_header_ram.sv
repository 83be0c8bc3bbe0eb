// Outgoing header queue storage: 32 words in 46-bit register file macros side by side
module hc_header_ram #(
  parameter int WIDTH = 46
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [4:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  localparam int MACRO_W = 46;
  localparam int MACROS = (WIDTH + MACRO_W - 1) / MACRO_W;
  localparam int PADDED_W = MACROS * MACRO_W;

  logic [PADDED_W-1:0] padded_write;
  logic [PADDED_W-1:0] padded_mask;
  logic [PADDED_W-1:0] padded_read;

  assign padded_write = PADDED_W'(write_data);
  assign padded_mask = PADDED_W'({WIDTH{1'b1}});

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    fakeregfile_32x46 u_regfile (
      .wclk     (clk),
      .wen_in   (write_enable),
      .waddr_in (write_address),
      .wdata_in (padded_write[m*MACRO_W +: MACRO_W]),
      .wmask_in (padded_mask[m*MACRO_W +: MACRO_W]),
      .rclk     (clk),
      .ren_in   (read_enable),
      .raddr_in (read_address),
      .rdata_out(padded_read[m*MACRO_W +: MACRO_W])
    );
  end

  assign read_data = padded_read[WIDTH-1:0];

  // The padding bits are never written.
  logic unused_padding;
  if (PADDED_W > WIDTH) begin : g_padding
    assign unused_padding = ^padded_read[PADDED_W-1:WIDTH];
  end else begin : g_no_padding
    assign unused_padding = 1'b0;
  end

endmodule
