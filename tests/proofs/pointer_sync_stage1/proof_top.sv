// Two elastic buffers on the same clocks, resets and inputs. The proof script
// takes the reset out of the first stage of u_mutant's pointer synchronizer,
// and every output of the two must agree in every step after a power-up
// reset of both domains.
module proof_top (
  input logic        write_clock,
  input logic        write_reset_n,
  input logic [71:0] word_in,
  input logic        clock,
  input logic        reset_n,
  input logic        link_reset_n,
  input logic        crossing_pulse,
  input logic [4:0]  crossing_index,
  input logic        running,
  input logic        error_clear
);

  logic [1:0][63:0] word_out;
  logic [1:0]       word_good;
  logic [1:0]       config_start;
  logic [1:0]       config_valid;
  logic [1:0][3:0]  config_nibble;
  logic [1:0]       aligned;
  logic [1:0]       link_error;

  elastic_buffer u_design (
    .write_clock    (write_clock),
    .write_reset_n  (write_reset_n),
    .word_in        (word_in),
    .clock          (clock),
    .reset_n        (reset_n),
    .link_reset_n   (link_reset_n),
    .crossing_pulse (crossing_pulse),
    .crossing_index (crossing_index),
    .running        (running),
`ifndef RELEASE_1_0
    .error_clear    (error_clear),
`endif
    .word_out       (word_out[0]),
    .word_good      (word_good[0]),
    .config_start   (config_start[0]),
    .config_valid   (config_valid[0]),
    .config_nibble  (config_nibble[0]),
    .aligned        (aligned[0]),
    .link_error     (link_error[0])
  );

  elastic_buffer u_mutant (
    .write_clock    (write_clock),
    .write_reset_n  (write_reset_n),
    .word_in        (word_in),
    .clock          (clock),
    .reset_n        (reset_n),
    .link_reset_n   (link_reset_n),
    .crossing_pulse (crossing_pulse),
    .crossing_index (crossing_index),
    .running        (running),
`ifndef RELEASE_1_0
    .error_clear    (error_clear),
`endif
    .word_out       (word_out[1]),
    .word_good      (word_good[1]),
    .config_start   (config_start[1]),
    .config_valid   (config_valid[1]),
    .config_nibble  (config_nibble[1]),
    .aligned        (aligned[1]),
    .link_error     (link_error[1])
  );

  // power-up reset of both domains
  logic first_cycle = 1'b1;

  always @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!reset_n && !write_reset_n);
    end
  end

`ifdef WRITE_SIDE
  // Lemma for the main proof, which lets both buffers share one write side.
  // It runs on the link clock and reads nothing but the link word and its
  // own registers, so it must be the same in both after the power-up reset.
  always_comb begin
    a_write_side_equal: assert (u_mutant.entries == u_design.entries
                                && u_mutant.write_address == u_design.write_address
                                && u_mutant.write_gray == u_design.write_gray
                                && u_mutant.write_tag == u_design.write_tag);
  end
`else
  // every output, every step
  always_comb begin
    a_outputs_equal: assert ({word_out[1], word_good[1], config_start[1], config_valid[1],
                              config_nibble[1], aligned[1], link_error[1]}
                             == {word_out[0], word_good[0], config_start[0], config_valid[0],
                                 config_nibble[0], aligned[0], link_error[0]});
  end
`endif

endmodule
