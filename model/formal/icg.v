// Integrated clock gate cell of the kit: a latch open while CLK is low, and an AND
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg open;

  always @* begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
