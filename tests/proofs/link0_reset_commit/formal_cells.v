// Register on the solver's own time step, which is finer than any clock of
// the design. Yosys reads this file with read_verilog -formal, since slang
// has no global clock and no way to name a Yosys cell. Slang imports these
// modules without their parameters, so each has a fixed width.
module step_delay (
  input  [7:0] d,
  output [7:0] q
);

  reg [7:0] value = 8'd0;

  always @($global_clock) begin
    value <= d;
  end

  assign q = value;

endmodule

// The same, 128 bits wide
module step_delay_wide (
  input  [127:0] d,
  output [127:0] q
);

  reg [127:0] value = 128'd0;

  always @($global_clock) begin
    value <= d;
  end

  assign q = value;

endmodule

// A value that the solver picks once and keeps
module free_constant (
  output [7:0] value
);

  assign value = $anyconst;

endmodule

// Model of sg13g2_slgcp_1. The enable latch is a Yosys cell here, open while
// CLK is low, so that its D input is the enable itself and the latch counts
// as a load of whatever drives the enable.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  wire enable_latched;

  \$dlatch #(
    .WIDTH (1),
    .EN_POLARITY (1'b0)
  ) enable_latch (
    .EN (CLK),
    .D  (GATE | SCE),
    .Q  (enable_latched)
  );

  assign GCLK = CLK & enable_latched;

endmodule
