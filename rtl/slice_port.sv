// Slice memory of one link: two banks that share one write register and one
// read register. The write register sits in the lane channel and drives the
// DIN pins of both banks, and the read register takes the DOUT of the bank
// under read through a single 2:1 mux, since the read access leaves little
// of the cycle.

module slice_port (
  input  logic        clock,
  // disable iff in the assertions reads reset_n as a synchronous input
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [63:0] calibrated_word,
  input  logic [1:0]  bank_write_enable,
  input  logic [1:0]  bank_read_enable,
  input  logic [1:0]  bank_memory_enable,
  input  logic [7:0]  slice_address,
  input  logic        read_bank,
  input  logic [1:0]  write_interval,
  input  logic [1:0]  read_interval,
  output logic [63:0] read_word
);

  // Write register
  logic [63:0] write_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_data <= 64'd0;
    end else begin
      write_data <= calibrated_word;
    end
  end

  // Banks
  logic [63:0] bank_data [2];

  slice_ram u_bank_0 (
    .clock      (clock),
    .enable     (bank_memory_enable[0]),
    .write      (bank_write_enable[0]),
    .read       (bank_read_enable[0]),
    .address    (slice_address),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  slice_ram u_bank_1 (
    .clock      (clock),
    .enable     (bank_memory_enable[1]),
    .write      (bank_write_enable[1]),
    .read       (bank_read_enable[1]),
    .address    (slice_address),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  // Read register.
  // It loads zero outside a read, so a bank that has not been read yet never
  // passes its unknown output on.
  logic read_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_word <= 64'd0;
    end else begin
      read_pending <= |bank_read_enable;
      if (read_pending) begin
        read_word <= read_bank ? bank_data[1] : bank_data[0];
      end else begin
        read_word <= 64'd0;
      end
    end
  end

  // Ownership at the macro pins
  for (genvar bank = 0; bank < 2; bank++) begin : g_pin_checks

    a_write_inside: assert property (@(posedge clock) disable iff (!reset_n)
      bank_write_enable[bank] -> write_interval[bank]);
    a_read_inside: assert property (@(posedge clock) disable iff (!reset_n)
      bank_read_enable[bank] -> read_interval[bank]);
    a_enable_inside: assert property (@(posedge clock) disable iff (!reset_n)
      bank_memory_enable[bank] -> write_interval[bank] || read_interval[bank]);
    a_write_enabled: assert property (@(posedge clock) disable iff (!reset_n)
      bank_write_enable[bank] -> bank_memory_enable[bank] && !bank_read_enable[bank]);
    a_read_enabled: assert property (@(posedge clock) disable iff (!reset_n)
      bank_read_enable[bank] -> bank_memory_enable[bank] && !bank_write_enable[bank]);
    a_write_fills: assert property (@(posedge clock) disable iff (!reset_n)
      write_interval[bank] -> bank_write_enable[bank]);
    a_read_fills: assert property (@(posedge clock) disable iff (!reset_n)
      read_interval[bank] -> bank_read_enable[bank]);

  end

  a_read_bank: assert property (@(posedge clock) disable iff (!reset_n)
    read_pending -> (read_bank ? $past(read_interval[1]) : $past(read_interval[0])));

endmodule
