`timescale 1ns/1ps

// Slice ownership as the bench knows it, for the monitors in the SRAM model
package slice_ownership_pkg;

  // Written by the bench: the reset state, and W and R for the cycle after
  // the last core_clk edge
  bit checking = 1'b0;
  bit [1:0] write_interval = 2'b00;
  bit [1:0] read_interval = 2'b00;
  int cycle = 0;

  // Written by the monitors, by macro 2L + b
  int instances [8] = '{default: 0};
  int cycles_checked [8] = '{default: 0};
  int errors = 0;

  localparam int MAX_ERRORS = 8;

  function automatic void pin_error(string message);
    errors++;
    $display("ERROR %0.2f ns, cycle %0d: slice ownership, %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL slice ownership, %0d pin errors, stopping", errors);
      $finish;
    end
  endfunction

endpackage
