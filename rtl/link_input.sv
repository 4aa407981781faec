module link_input (
  input  logic        clock,
  input  logic [71:0] link_data,
  output logic [71:0] word
);

  // Plain port register without reset, since its port list carries none.
  // It loads on every link edge, so it holds a defined word before the
  // link domain leaves reset.
  always_ff @(posedge clock) begin
    word <= link_data;
  end

endmodule
