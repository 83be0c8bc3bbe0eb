// Clock root mux: scan_clk replaces the functional clock in shift mode
module dcoh_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // The kit has no 2:1 mux, so an AO22 with an inverted select stands in. The SDC names u_mux/Y as the clock root
  // and sets scan_mode by case analysis, which leaves one arc live in each mode.
  INVx2_ASAP7_75t_R u_select (
    .A(scan_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_in),
    .A2(functional_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
