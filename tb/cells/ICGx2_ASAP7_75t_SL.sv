// Simulation model of the kit's integrated clock gate, a latch open while CLK is low.
module ICGx2_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Event control with a nonblocking load, not always_latch: a flop on the same edge must see the old value
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
