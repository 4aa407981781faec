// Assembles configuration packets from link 0's nibbles and commits accepted
// writes in the cycle of the check nibble, so the registers and table rows
// load at the edge after it. The readback byte is a free-running three-stage
// pipeline from the readback select to the header field.
module config_decoder (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             config_start,
  input  logic             config_valid,
  input  logic [3:0]       config_nibble,
  input  logic [3:0]       link_aligned,
  input  logic [3:0]       link_error,
  input  logic             strobe_error,

  output logic             table_write,
  output logic [9:0]       table_address,
  output logic [15:0]      table_data,

  output logic [11:0]      gain_shifts,
  output logic [2:0]       tower_shift,
  output logic [3:0]       channel_mask,

  output logic [9:0]       readback_address,
  input  logic [3:0][11:0] table_readback,
  output logic [7:0]       readback_byte
);

  localparam logic [9:0] GAIN_SHIFTS = 10'h140;
  localparam logic [9:0] TOWER_SHIFT = 10'h141;
  localparam logic [9:0] CONTROL = 10'h142;
  localparam logic [9:0] READBACK_SELECT = 10'h143;
  localparam logic [9:0] STATUS = 10'h144;
  localparam logic [9:0] PACKET_COUNTS = 10'h145;

  // packet assembly
  logic        packet_open;
  logic [3:0]  nibble_count;
  logic [3:0]  opcode;
  logic [11:0] address;
  logic [15:0] data;
  logic [3:0]  checksum;
  logic        link0_aligned;

  logic nibble;
  logic start;
  logic check_nibble;
  logic write_allowed;
  logic accept;
  logic reject;
  logic link0_lost;

  assign nibble = config_valid && !config_start;
  assign start = config_valid && config_start;
  assign check_nibble = nibble && packet_open && nibble_count == 4'd8;
  assign write_allowed = opcode == 4'd1 && address[11:10] == 2'b00;
  assign accept = check_nibble && write_allowed && config_nibble == checksum;
  assign link0_lost = packet_open && !link0_aligned && !config_valid;
  assign reject = (start && packet_open) || (check_nibble && !accept) || link0_lost;

  // Link 0's aligned flag can fall on a link reset at any time, so it is
  // registered once before the packet state looks at it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link0_aligned <= 1'b0;
    end else begin
      link0_aligned <= link_aligned[0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      nibble_count <= '0;
      opcode <= '0;
      address <= '0;
      data <= '0;
      checksum <= '0;
    end else begin
      if (start) begin
        packet_open <= 1'b1;
        nibble_count <= 4'd1;
        opcode <= config_nibble;
        checksum <= config_nibble;
      end else if (nibble && packet_open) begin
        packet_open <= nibble_count != 4'd8;
        nibble_count <= nibble_count + 4'd1;
        checksum <= checksum ^ config_nibble;
        case (nibble_count)
          4'd1: address[11:8] <= config_nibble;
          4'd2: address[7:4] <= config_nibble;
          4'd3: address[3:0] <= config_nibble;
          4'd4: data[15:12] <= config_nibble;
          4'd5: data[11:8] <= config_nibble;
          4'd6: data[7:4] <= config_nibble;
          4'd7: data[3:0] <= config_nibble;
          default: ;
        endcase
      end else if (link0_lost) begin
        packet_open <= 1'b0;
      end
    end
  end

  assign table_write = accept;
  assign table_address = address[9:0];
  assign table_data = data;

  // registers
  logic [10:0] readback_select;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gain_shifts <= '0;
      tower_shift <= '0;
      channel_mask <= '0;
      readback_select <= '0;
    end else if (accept) begin
      if (address[9:0] == GAIN_SHIFTS) begin
        gain_shifts <= data[11:0];
      end
      if (address[9:0] == TOWER_SHIFT) begin
        tower_shift <= data[2:0];
      end
      if (address[9:0] == CONTROL) begin
        channel_mask <= data[3:0];
      end
      if (address[9:0] == READBACK_SELECT) begin
        readback_select <= data[10:0];
      end
    end
  end

  // packet counts
  logic [7:0] accepted_count;
  logic [7:0] rejected_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accepted_count <= '0;
      rejected_count <= '0;
    end else begin
      if (accept) begin
        accepted_count <= accepted_count + 8'd1;
      end
      if (reject && rejected_count != 8'hff) begin
        rejected_count <= rejected_count + 8'd1;
      end
    end
  end

  // readback stage 1, registers and tables as held after X-3
  logic [15:0] local_value;
  logic        from_table;
  logic        high_byte;

  assign readback_address = readback_select[9:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      local_value <= '0;
      from_table <= 1'b0;
      high_byte <= 1'b0;
    end else begin
      from_table <= readback_select[9:0] < GAIN_SHIFTS;
      high_byte <= readback_select[10];
      case (readback_select[9:0])
        GAIN_SHIFTS: local_value <= {4'd0, gain_shifts};
        TOWER_SHIFT: local_value <= {13'd0, tower_shift};
        CONTROL: local_value <= {12'd0, channel_mask};
        READBACK_SELECT: local_value <= {5'd0, readback_select};
        STATUS: local_value <= {7'd0, strobe_error, link_error, link_aligned};
        PACKET_COUNTS: local_value <= {rejected_count, accepted_count};
        default: local_value <= '0;
      endcase
    end
  end

  // readback stage 2, table or register
  // Each table returns zero for rows it does not hold, so their outputs
  // are simply ORed.
  logic [15:0] readback_value;
  logic        readback_high;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      readback_value <= '0;
      readback_high <= 1'b0;
    end else begin
      readback_value <= from_table ? {4'd0, table_readback[0] | table_readback[1] | table_readback[2] | table_readback[3]} : local_value;
      readback_high <= high_byte;
    end
  end

  // readback stage 3, byte select
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      readback_byte <= '0;
    end else begin
      readback_byte <= readback_high ? readback_value[15:8] : readback_value[7:0];
    end
  end

endmodule
