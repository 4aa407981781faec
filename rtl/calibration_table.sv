// One link's pedestals (per channel and gain range) and thresholds (per
// channel), 80 rows of 12 bits. Each row is clocked through its own gate,
// opened only by a write to that row. The lookup returns the four pedestals
// and thresholds of word j for the calibration stage, and a registered
// readback row serves the configuration readback.
module calibration_table #(
  parameter int LINK = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        table_write,
  input  logic [9:0]  table_address,
  input  logic [15:0] table_data,

  input  logic [1:0]  lookup_word,
  input  logic [7:0]  lookup_gains,
  output logic [47:0] lookup_pedestals,
  output logic [47:0] lookup_thresholds,

  input  logic [9:0]  readback_address,
  output logic [11:0] readback_data
);

  localparam logic [9:0] PEDESTAL_BASE = 10'(64 * LINK);
  localparam logic [9:0] THRESHOLD_BASE = 10'(256 + 16 * LINK);

  logic [63:0][11:0] pedestal_rows;
  logic [15:0][11:0] threshold_rows;

  // Rows keep only the low 12 bits of a write.
  logic unused_data;

  assign unused_data = ^table_data[15:12];

  // pedestal rows, address 64L + 4c + g
  for (genvar row = 0; row < 64; row++) begin : pedestal
    logic        write_row;
    logic        row_clock;
    logic [11:0] row_value;

    assign write_row = table_write && table_address == PEDESTAL_BASE + 10'(row);

    clock_gate row_gate (
      .clock       (clock),
      .enable      (write_row),
      .scan_en     (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock or negedge reset_n) begin
      if (!reset_n) begin
        row_value <= '0;
      end else begin
        row_value <= table_data[11:0];
      end
    end

    assign pedestal_rows[row] = row_value;
  end

  // threshold rows, address 0x100 + 16L + c
  for (genvar row = 0; row < 16; row++) begin : threshold
    logic        write_row;
    logic        row_clock;
    logic [11:0] row_value;

    assign write_row = table_write && table_address == THRESHOLD_BASE + 10'(row);

    clock_gate row_gate (
      .clock       (clock),
      .enable      (write_row),
      .scan_en     (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock or negedge reset_n) begin
      if (!reset_n) begin
        row_value <= '0;
      end else begin
        row_value <= table_data[11:0];
      end
    end

    assign threshold_rows[row] = row_value;
  end

  // lookup for word j, channel 4j + k
  for (genvar sample = 0; sample < 4; sample++) begin : lookup
    logic [5:0] pedestal_row;
    logic [3:0] threshold_row;

    assign pedestal_row = {lookup_word, 2'(sample), lookup_gains[2*sample+:2]};
    assign threshold_row = {lookup_word, 2'(sample)};
    assign lookup_pedestals[12*sample+:12] = pedestal_rows[pedestal_row];
    assign lookup_thresholds[12*sample+:12] = threshold_rows[threshold_row];
  end

  // readback row
  logic pedestal_selected;
  logic threshold_selected;

  assign pedestal_selected = readback_address[9:6] == PEDESTAL_BASE[9:6];
  assign threshold_selected = readback_address[9:4] == THRESHOLD_BASE[9:4];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      readback_data <= '0;
    end else if (pedestal_selected) begin
      readback_data <= pedestal_rows[readback_address[5:0]];
    end else if (threshold_selected) begin
      readback_data <= threshold_rows[readback_address[3:0]];
    end else begin
      readback_data <= '0;
    end
  end

endmodule
