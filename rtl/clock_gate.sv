module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  sg13g2_slgcp_1 gate_cell (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clock),
    .GCLK (gated_clock)
  );

endmodule
