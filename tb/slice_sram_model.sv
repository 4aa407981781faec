`timescale 1ns/1ps

// The kit's functional SRAM model with the slice ownership monitor at its pins

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  slice_ownership_monitor u_ownership (
    .clock         (A_CLK),
    .memory_enable (A_MEN),
    .write_enable  (A_WEN),
    .read_enable   (A_REN)
  );

endmodule

// The pins are sampled in mid-cycle, where they hold what the macro takes at
// the next edge. The bench sets W and R for that cycle at the edge before.
module slice_ownership_monitor (
  input wire clock,
  input wire memory_enable,
  input wire write_enable,
  input wire read_enable
);

  int link = -1;
  int bank = -1;
  int macro = -1;

  function automatic int digit_after(string text, string key);
    for (int i = 0; i + key.len() < text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return int'(text.getc(i + key.len())) - 48;
    return -1;
  endfunction

  // Netlists keep the names flat, as \u_slice_port_L.u_bank_b.u_sram
  initial begin
    string place;
    place = $sformatf("%m");
    link = digit_after(place, "u_slice_port_");
    bank = digit_after(place, "u_bank_");
    if (link >= 0 && link < 4 && bank >= 0 && bank < 2) begin
      macro = 2 * link + bank;
      slice_ownership_pkg::instances[macro]++;
    end else begin
      slice_ownership_pkg::pin_error($sformatf("no link and bank in the macro's name %s", place));
    end
  end

  always @(negedge clock) begin
    if (slice_ownership_pkg::checking && macro >= 0) begin
      slice_ownership_pkg::cycles_checked[macro]++;
      if (write_enable !== 1'b0 && !slice_ownership_pkg::write_interval[bank])
        slice_ownership_pkg::pin_error($sformatf("link %0d bank %0d: A_WEN %b outside W", link, bank, write_enable));
      if (read_enable !== 1'b0 && !slice_ownership_pkg::read_interval[bank])
        slice_ownership_pkg::pin_error($sformatf("link %0d bank %0d: A_REN %b outside R", link, bank, read_enable));
      if (memory_enable !== 1'b0 && !slice_ownership_pkg::write_interval[bank] && !slice_ownership_pkg::read_interval[bank])
        slice_ownership_pkg::pin_error($sformatf("link %0d bank %0d: A_MEN %b outside W and R", link, bank, memory_enable));
    end
  end

endmodule
