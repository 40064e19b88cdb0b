// Kit cell models for local simulation

module ICGx2_ASAP7_75t_L (
  CLK,
  ENA,
  SE,
  GCLK
);

  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable_latch;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
