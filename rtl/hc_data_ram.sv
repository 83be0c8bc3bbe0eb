// Outgoing data queue storage: 64 lines in eight 64x64 register file macros
module hc_data_ram
  import dcoh_pkg::*;
(
  input  logic              clk,
  input  logic              write_enable,
  input  logic [5:0]        write_address,
  input  logic [LINE_W-1:0] write_data,
  input  logic              read_enable,
  input  logic [5:0]        read_address,
  output logic [LINE_W-1:0] read_data
);

  localparam int MACRO_W = 64;
  localparam int MACROS = LINE_W / MACRO_W;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    fakeregfile_64x64 u_regfile (
      .wclk     (clk),
      .wen_in   (write_enable),
      .waddr_in (write_address),
      .wdata_in (write_data[m*MACRO_W +: MACRO_W]),
      .wmask_in ({MACRO_W{1'b1}}),
      .rclk     (clk),
      .ren_in   (read_enable),
      .raddr_in (read_address),
      .rdata_out(read_data[m*MACRO_W +: MACRO_W])
    );
  end

endmodule
