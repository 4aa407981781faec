// Calibrates one link's word in two stages. Stage 1 registers the samples
// with the pedestal and threshold of each channel, looked up in the table by
// word index and gain range. Stage 2 subtracts the pedestal, floors at zero
// and keeps a sample only when it is nonzero and not below its threshold.
module calibration (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        crossing_pulse,

  input  logic [63:0] word_in,
  input  logic        word_good,
  input  logic        channel_mask,

  output logic [1:0]  lookup_word,
  output logic [7:0]  lookup_gains,
  input  logic [47:0] lookup_pedestals,
  input  logic [47:0] lookup_thresholds,

  output logic [63:0] calibrated_word
);

  // Word index of the buffer read register. It holds word 0 in the cycle
  // after S+6, and the pulse is seen at S+1, so the count restarts at 3.
  logic [1:0] word_index;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_index <= '0;
    end else begin
      word_index <= crossing_pulse ? 2'd3 : word_index + 2'd1;
    end
  end

  assign lookup_word = word_index;

  for (genvar sample = 0; sample < 4; sample++) begin : gain
    assign lookup_gains[2*sample+:2] = word_in[16*sample+14+:2];
  end

  // stage 1, lookup
  logic [63:0] sample_word;
  logic [47:0] sample_pedestals;
  logic [47:0] sample_thresholds;
  logic        sample_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_word <= '0;
      sample_pedestals <= '0;
      sample_thresholds <= '0;
      sample_enable <= 1'b0;
    end else begin
      sample_word <= word_in;
      sample_pedestals <= lookup_pedestals;
      sample_thresholds <= lookup_thresholds;
      sample_enable <= word_good && !channel_mask;
    end
  end

  // stage 2, subtract and compare
  for (genvar sample = 0; sample < 4; sample++) begin : channel
    logic [13:0] energy;
    logic [1:0]  gain_range;
    logic [11:0] pedestal;
    logic [11:0] threshold;
    logic [14:0] difference;
    logic        below_threshold;
    logic [14:0] unused_margin;
    logic        keep;

    assign energy = sample_word[16*sample+:14];
    assign gain_range = sample_word[16*sample+14+:2];
    assign pedestal = sample_pedestals[12*sample+:12];
    assign threshold = sample_thresholds[12*sample+:12];

    // The threshold test works on the energy directly (e - p - t >= 0), so
    // it runs beside the pedestal subtraction instead of after it.
    assign difference = {1'b0, energy} - {3'd0, pedestal};
    assign {below_threshold, unused_margin} = {2'd0, energy} - {4'd0, pedestal} - {4'd0, threshold};
    assign keep = sample_enable && !difference[14] && difference[13:0] != 14'd0 && !below_threshold;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        calibrated_word[16*sample+:16] <= '0;
      end else begin
        calibrated_word[16*sample+:16] <= keep ? {gain_range, difference[13:0]} : 16'd0;
      end
    end
  end

endmodule
