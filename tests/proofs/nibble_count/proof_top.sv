// Two configuration decoders on the same inputs. The proof script takes the
// reset out of u_mutant's nibble_count, and every output of the two must
// agree in every step after a power-up reset.
module proof_top (
  input logic             clock,
  input logic             reset_n,
  input logic             config_start,
  input logic             config_valid,
  input logic [3:0]       config_nibble,
  input logic [3:0]       link_aligned,
  input logic [3:0]       link_error,
  input logic             strobe_error,
  input logic [3:0][11:0] table_readback
);

  logic [1:0]       table_write;
  logic [1:0][9:0]  table_address;
  logic [1:0][15:0] table_data;
  logic [1:0][11:0] gain_shifts;
  logic [1:0][2:0]  tower_shift;
  logic [1:0][3:0]  channel_mask;
  logic [1:0][11:0] stamp_preset;
  logic [1:0][4:0]  error_clear;
  logic [1:0][9:0]  readback_address;
  logic [1:0][7:0]  readback_byte;

  config_decoder u_design (
    .clock            (clock),
    .reset_n          (reset_n),
    .config_start     (config_start),
    .config_valid     (config_valid),
    .config_nibble    (config_nibble),
    .link_aligned     (link_aligned),
    .link_error       (link_error),
    .strobe_error     (strobe_error),
    .table_write      (table_write[0]),
    .table_address    (table_address[0]),
    .table_data       (table_data[0]),
    .gain_shifts      (gain_shifts[0]),
    .tower_shift      (tower_shift[0]),
    .channel_mask     (channel_mask[0]),
`ifndef RELEASE_1_0
    .stamp_preset     (stamp_preset[0]),
`ifndef RELEASE_1_1
    .error_clear      (error_clear[0]),
`endif
`endif
    .readback_address (readback_address[0]),
    .table_readback   (table_readback),
    .readback_byte    (readback_byte[0])
  );

  config_decoder u_mutant (
    .clock            (clock),
    .reset_n          (reset_n),
    .config_start     (config_start),
    .config_valid     (config_valid),
    .config_nibble    (config_nibble),
    .link_aligned     (link_aligned),
    .link_error       (link_error),
    .strobe_error     (strobe_error),
    .table_write      (table_write[1]),
    .table_address    (table_address[1]),
    .table_data       (table_data[1]),
    .gain_shifts      (gain_shifts[1]),
    .tower_shift      (tower_shift[1]),
    .channel_mask     (channel_mask[1]),
`ifndef RELEASE_1_0
    .stamp_preset     (stamp_preset[1]),
`ifndef RELEASE_1_1
    .error_clear      (error_clear[1]),
`endif
`endif
    .readback_address (readback_address[1]),
    .table_readback   (table_readback),
    .readback_byte    (readback_byte[1])
  );

  // The frozen decoder has neither output and release 1.1's has no clear,
  // so both copies read zero there.
`ifdef RELEASE_1_0
  assign stamp_preset = '0;
  assign error_clear = '0;
`endif
`ifdef RELEASE_1_1
  assign error_clear = '0;
`endif

  // power-up reset
  logic first_cycle = 1'b1;

  always @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!reset_n);
    end
  end

  // every output, every step
  always_comb begin
    a_outputs_equal: assert ({table_write[1], table_address[1], table_data[1], gain_shifts[1],
                              tower_shift[1], channel_mask[1], stamp_preset[1], error_clear[1],
                              readback_address[1], readback_byte[1]}
                             == {table_write[0], table_address[0], table_data[0], gain_shifts[0],
                                 tower_shift[0], channel_mask[0], stamp_preset[0], error_clear[0],
                                 readback_address[0], readback_byte[0]});
  end

endmodule
