// Top of the trigger-primitive time-slicer. Each link enters in its own
// clock and is moved onto the core clock by its elastic buffer, calibrated,
// and written into the current slice. The slice written in the previous
// window streams back into the tower summers and the zero suppressor, and the
// frame builder sends one frame per crossing.

module tpg_top #(
  parameter int HIT_SLOTS = 8
) (
  input  logic [71:0]  link0_data,
  input  logic [71:0]  link1_data,
  input  logic [71:0]  link2_data,
  input  logic [71:0]  link3_data,
  input  logic         link0_clk,
  input  logic         link1_clk,
  input  logic         link2_clk,
  input  logic         link3_clk,
  input  logic         link0_rst_n,
  input  logic         link1_rst_n,
  input  logic         link2_rst_n,
  input  logic         link3_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         crossing_strobe,
  input  logic         counter_reset,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains are stitched after synthesis, so scan_in has no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out,
  output logic [127:0] frame_data,
  output logic         frame_valid,
  output logic         frame_start
);

  assign scan_out = 12'd0;

  // Core reset
  logic core_reset_n;

  reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // Link resets, in the link domain and as seen from the core
  logic [3:0] link_reset_n;
  logic [3:0] link_core_reset_n;

  reset_sync u_link_reset_0 (
    .clock       (link0_clk),
    .reset_in_n  (link0_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_reset_n[0])
  );

  reset_sync u_link_core_reset_0 (
    .clock       (core_clk),
    .reset_in_n  (link0_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_core_reset_n[0])
  );

  reset_sync u_link_reset_1 (
    .clock       (link1_clk),
    .reset_in_n  (link1_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_reset_n[1])
  );

  reset_sync u_link_core_reset_1 (
    .clock       (core_clk),
    .reset_in_n  (link1_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_core_reset_n[1])
  );

  reset_sync u_link_reset_2 (
    .clock       (link2_clk),
    .reset_in_n  (link2_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_reset_n[2])
  );

  reset_sync u_link_core_reset_2 (
    .clock       (core_clk),
    .reset_in_n  (link2_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_core_reset_n[2])
  );

  reset_sync u_link_reset_3 (
    .clock       (link3_clk),
    .reset_in_n  (link3_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_reset_n[3])
  );

  reset_sync u_link_core_reset_3 (
    .clock       (core_clk),
    .reset_in_n  (link3_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_core_reset_n[3])
  );

  // Crossing timing and slice ownership
  logic       running;
  logic       crossing_pulse;
  logic [4:0] crossing_index;
  logic       strobe_error;
  logic [1:0] bank_write_enable;
  logic [1:0] bank_read_enable;
  logic [1:0] bank_memory_enable;
  logic [7:0] slice_address;
  logic       read_bank;
  logic       read_word_valid;
  logic [1:0] read_word_index;
  logic [1:0] write_interval;
  logic [1:0] read_interval;

  slice_control u_slice_control (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .crossing_strobe    (crossing_strobe),
    .running            (running),
    .crossing_pulse     (crossing_pulse),
    .crossing_index     (crossing_index),
    .strobe_error       (strobe_error),
    .bank_write_enable  (bank_write_enable),
    .bank_read_enable   (bank_read_enable),
    .bank_memory_enable (bank_memory_enable),
    .slice_address      (slice_address),
    .read_bank          (read_bank),
    .read_word_valid    (read_word_valid),
    .read_word_index    (read_word_index),
    .write_interval     (write_interval),
    .read_interval      (read_interval)
  );

  // Link inputs
  logic [3:0][71:0] link_word;

  link_input u_link_input_0 (
    .clock     (link0_clk),
    .link_data (link0_data),
    .word      (link_word[0])
  );

  link_input u_link_input_1 (
    .clock     (link1_clk),
    .link_data (link1_data),
    .word      (link_word[1])
  );

  link_input u_link_input_2 (
    .clock     (link2_clk),
    .link_data (link2_data),
    .word      (link_word[2])
  );

  link_input u_link_input_3 (
    .clock     (link3_clk),
    .link_data (link3_data),
    .word      (link_word[3])
  );

  // Elastic buffers
  logic [3:0][63:0] buffer_word;
  logic [3:0]       buffer_word_good;
  // Links 1 to 3 carry no configuration, so only link 0's fields are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       config_start;
  logic [3:0]       config_valid;
  logic [3:0][3:0]  config_nibble;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       link_aligned;
  logic [3:0]       link_error;

  elastic_buffer u_elastic_buffer_0 (
    .write_clock    (link0_clk),
    .write_reset_n  (link_reset_n[0]),
    .word_in        (link_word[0]),
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .link_reset_n   (link_core_reset_n[0]),
    .crossing_pulse (crossing_pulse),
    .crossing_index (crossing_index),
    .running        (running),
    .word_out       (buffer_word[0]),
    .word_good      (buffer_word_good[0]),
    .config_start   (config_start[0]),
    .config_valid   (config_valid[0]),
    .config_nibble  (config_nibble[0]),
    .aligned        (link_aligned[0]),
    .link_error     (link_error[0])
  );

  elastic_buffer u_elastic_buffer_1 (
    .write_clock    (link1_clk),
    .write_reset_n  (link_reset_n[1]),
    .word_in        (link_word[1]),
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .link_reset_n   (link_core_reset_n[1]),
    .crossing_pulse (crossing_pulse),
    .crossing_index (crossing_index),
    .running        (running),
    .word_out       (buffer_word[1]),
    .word_good      (buffer_word_good[1]),
    .config_start   (config_start[1]),
    .config_valid   (config_valid[1]),
    .config_nibble  (config_nibble[1]),
    .aligned        (link_aligned[1]),
    .link_error     (link_error[1])
  );

  elastic_buffer u_elastic_buffer_2 (
    .write_clock    (link2_clk),
    .write_reset_n  (link_reset_n[2]),
    .word_in        (link_word[2]),
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .link_reset_n   (link_core_reset_n[2]),
    .crossing_pulse (crossing_pulse),
    .crossing_index (crossing_index),
    .running        (running),
    .word_out       (buffer_word[2]),
    .word_good      (buffer_word_good[2]),
    .config_start   (config_start[2]),
    .config_valid   (config_valid[2]),
    .config_nibble  (config_nibble[2]),
    .aligned        (link_aligned[2]),
    .link_error     (link_error[2])
  );

  elastic_buffer u_elastic_buffer_3 (
    .write_clock    (link3_clk),
    .write_reset_n  (link_reset_n[3]),
    .word_in        (link_word[3]),
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .link_reset_n   (link_core_reset_n[3]),
    .crossing_pulse (crossing_pulse),
    .crossing_index (crossing_index),
    .running        (running),
    .word_out       (buffer_word[3]),
    .word_good      (buffer_word_good[3]),
    .config_start   (config_start[3]),
    .config_valid   (config_valid[3]),
    .config_nibble  (config_nibble[3]),
    .aligned        (link_aligned[3]),
    .link_error     (link_error[3])
  );

  // Configuration
  logic             table_write;
  logic [9:0]       table_address;
  logic [15:0]      table_data;
  logic [11:0]      gain_shifts;
  logic [2:0]       tower_shift;
  logic [3:0]       channel_mask;
  logic [9:0]       readback_address;
  logic [3:0][11:0] table_readback;
  logic [7:0]       readback_byte;

  config_decoder u_config_decoder (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .config_start     (config_start[0]),
    .config_valid     (config_valid[0]),
    .config_nibble    (config_nibble[0]),
    .link_aligned     (link_aligned),
    .link_error       (link_error),
    .strobe_error     (strobe_error),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_data       (table_data),
    .gain_shifts      (gain_shifts),
    .tower_shift      (tower_shift),
    .channel_mask     (channel_mask),
    .readback_address (readback_address),
    .table_readback   (table_readback),
    .readback_byte    (readback_byte)
  );

  // Calibration
  logic [3:0][1:0]  lookup_word;
  logic [3:0][7:0]  lookup_gains;
  logic [3:0][47:0] lookup_pedestals;
  logic [3:0][47:0] lookup_thresholds;
  logic [3:0][63:0] calibrated_word;

  calibration_table #(
    .LINK (0)
  ) u_calibration_table_0 (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .lookup_word       (lookup_word[0]),
    .lookup_gains      (lookup_gains[0]),
    .lookup_pedestals  (lookup_pedestals[0]),
    .lookup_thresholds (lookup_thresholds[0]),
    .readback_address  (readback_address),
    .readback_data     (table_readback[0])
  );

  calibration u_calibration_0 (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .crossing_pulse    (crossing_pulse),
    .word_in           (buffer_word[0]),
    .word_good         (buffer_word_good[0]),
    .channel_mask      (channel_mask[0]),
    .lookup_word       (lookup_word[0]),
    .lookup_gains      (lookup_gains[0]),
    .lookup_pedestals  (lookup_pedestals[0]),
    .lookup_thresholds (lookup_thresholds[0]),
    .calibrated_word   (calibrated_word[0])
  );

  calibration_table #(
    .LINK (1)
  ) u_calibration_table_1 (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .lookup_word       (lookup_word[1]),
    .lookup_gains      (lookup_gains[1]),
    .lookup_pedestals  (lookup_pedestals[1]),
    .lookup_thresholds (lookup_thresholds[1]),
    .readback_address  (readback_address),
    .readback_data     (table_readback[1])
  );

  calibration u_calibration_1 (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .crossing_pulse    (crossing_pulse),
    .word_in           (buffer_word[1]),
    .word_good         (buffer_word_good[1]),
    .channel_mask      (channel_mask[1]),
    .lookup_word       (lookup_word[1]),
    .lookup_gains      (lookup_gains[1]),
    .lookup_pedestals  (lookup_pedestals[1]),
    .lookup_thresholds (lookup_thresholds[1]),
    .calibrated_word   (calibrated_word[1])
  );

  calibration_table #(
    .LINK (2)
  ) u_calibration_table_2 (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .lookup_word       (lookup_word[2]),
    .lookup_gains      (lookup_gains[2]),
    .lookup_pedestals  (lookup_pedestals[2]),
    .lookup_thresholds (lookup_thresholds[2]),
    .readback_address  (readback_address),
    .readback_data     (table_readback[2])
  );

  calibration u_calibration_2 (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .crossing_pulse    (crossing_pulse),
    .word_in           (buffer_word[2]),
    .word_good         (buffer_word_good[2]),
    .channel_mask      (channel_mask[2]),
    .lookup_word       (lookup_word[2]),
    .lookup_gains      (lookup_gains[2]),
    .lookup_pedestals  (lookup_pedestals[2]),
    .lookup_thresholds (lookup_thresholds[2]),
    .calibrated_word   (calibrated_word[2])
  );

  calibration_table #(
    .LINK (3)
  ) u_calibration_table_3 (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .lookup_word       (lookup_word[3]),
    .lookup_gains      (lookup_gains[3]),
    .lookup_pedestals  (lookup_pedestals[3]),
    .lookup_thresholds (lookup_thresholds[3]),
    .readback_address  (readback_address),
    .readback_data     (table_readback[3])
  );

  calibration u_calibration_3 (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .crossing_pulse    (crossing_pulse),
    .word_in           (buffer_word[3]),
    .word_good         (buffer_word_good[3]),
    .channel_mask      (channel_mask[3]),
    .lookup_word       (lookup_word[3]),
    .lookup_gains      (lookup_gains[3]),
    .lookup_pedestals  (lookup_pedestals[3]),
    .lookup_thresholds (lookup_thresholds[3]),
    .calibrated_word   (calibrated_word[3])
  );

  // Slice memories
  logic [3:0][63:0] read_word;

  slice_port u_slice_port_0 (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .calibrated_word    (calibrated_word[0]),
    .bank_write_enable  (bank_write_enable),
    .bank_read_enable   (bank_read_enable),
    .bank_memory_enable (bank_memory_enable),
    .slice_address      (slice_address),
    .read_bank          (read_bank),
    .write_interval     (write_interval),
    .read_interval      (read_interval),
    .read_word          (read_word[0])
  );

  slice_port u_slice_port_1 (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .calibrated_word    (calibrated_word[1]),
    .bank_write_enable  (bank_write_enable),
    .bank_read_enable   (bank_read_enable),
    .bank_memory_enable (bank_memory_enable),
    .slice_address      (slice_address),
    .read_bank          (read_bank),
    .write_interval     (write_interval),
    .read_interval      (read_interval),
    .read_word          (read_word[1])
  );

  slice_port u_slice_port_2 (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .calibrated_word    (calibrated_word[2]),
    .bank_write_enable  (bank_write_enable),
    .bank_read_enable   (bank_read_enable),
    .bank_memory_enable (bank_memory_enable),
    .slice_address      (slice_address),
    .read_bank          (read_bank),
    .write_interval     (write_interval),
    .read_interval      (read_interval),
    .read_word          (read_word[2])
  );

  slice_port u_slice_port_3 (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .calibrated_word    (calibrated_word[3]),
    .bank_write_enable  (bank_write_enable),
    .bank_read_enable   (bank_read_enable),
    .bank_memory_enable (bank_memory_enable),
    .slice_address      (slice_address),
    .read_bank          (read_bank),
    .write_interval     (write_interval),
    .read_interval      (read_interval),
    .read_word          (read_word[3])
  );

  // Tower sums
  logic [15:0][11:0] towers;

  tower_summer u_tower_summer_0 (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .read_word       (read_word[0]),
    .read_word_valid (read_word_valid),
    .read_word_index (read_word_index),
    .gain_shifts     (gain_shifts),
    .tower_shift     (tower_shift),
    .towers          (towers[4*0 +: 4])
  );

  tower_summer u_tower_summer_1 (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .read_word       (read_word[1]),
    .read_word_valid (read_word_valid),
    .read_word_index (read_word_index),
    .gain_shifts     (gain_shifts),
    .tower_shift     (tower_shift),
    .towers          (towers[4*1 +: 4])
  );

  tower_summer u_tower_summer_2 (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .read_word       (read_word[2]),
    .read_word_valid (read_word_valid),
    .read_word_index (read_word_index),
    .gain_shifts     (gain_shifts),
    .tower_shift     (tower_shift),
    .towers          (towers[4*2 +: 4])
  );

  tower_summer u_tower_summer_3 (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .read_word       (read_word[3]),
    .read_word_valid (read_word_valid),
    .read_word_index (read_word_index),
    .gain_shifts     (gain_shifts),
    .tower_shift     (tower_shift),
    .towers          (towers[4*3 +: 4])
  );

  // Zero suppression
  logic [6:0]              hit_count;
  logic                    overflow;
  logic [HIT_SLOTS*24-1:0] tokens;

  zero_suppressor #(
    .HIT_SLOTS (HIT_SLOTS)
  ) u_zero_suppressor (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .read_word       (read_word),
    .read_word_valid (read_word_valid),
    .read_word_index (read_word_index),
    .hit_count       (hit_count),
    .overflow        (overflow),
    .tokens          (tokens)
  );

  // Frames
  frame_builder #(
    .HIT_SLOTS (HIT_SLOTS)
  ) u_frame_builder (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .counter_reset   (counter_reset),
    .crossing_pulse  (crossing_pulse),
    .running         (running),
    .read_word_valid (read_word_valid),
    .read_word_index (read_word_index),
    .towers          (towers),
    .hit_count       (hit_count),
    .overflow        (overflow),
    .tokens          (tokens),
    .readback_byte   (readback_byte),
    .link_error      (link_error),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid),
    .frame_start     (frame_start)
  );

endmodule
