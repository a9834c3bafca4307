// Two-input clock mux of kit cells, with no storage in the select path.
module clock_mux (
  input  logic clk0,     // taken while select is low
  input  logic clk1,     // taken while select is high
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Kit cells, so that synthesis cannot merge the mux with the select logic
  INVx1_ASAP7_75t_SL u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
