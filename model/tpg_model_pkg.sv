// Reference model of the Hotelier-TPG block, from the interface document

package tpg_model_pkg;

  // Timing rules, in core_clk edges after the strobe edge S of a crossing
  localparam int FRAME_LATENCY = 274;
  localparam int TABLE_EDGE = 6;
  localparam int WRITE_EDGE = 7;
  localparam int SHIFT_EDGE = 266;
  localparam int READBACK_EDGE = 270;
  localparam int ERROR_EDGE = 273;
  localparam int ALIGN_WAIT = 8;
  localparam int GRACE_CROSSING = 16;
  localparam int FIRST_STROBE_EDGE = 3;
  localparam int CROSSINGS_PER_SLICE = 64;

  // Register map
  localparam int ADDR_THRESHOLD = 'h100;
  localparam int ADDR_GAIN_SHIFTS = 'h140;
  localparam int ADDR_TOWER_SHIFT = 'h141;
  localparam int ADDR_CONTROL = 'h142;
  localparam int ADDR_READBACK = 'h143;
  localparam int ADDR_STATUS = 'h144;
  localparam int ADDR_COUNTS = 'h145;

  localparam int MAX_SLOTS = 12;

  typedef enum int {PACKET_NONE, PACKET_ACCEPTED, PACKET_REJECTED} packet_result_t;

  function automatic int header_width(int slots);
    return 512 - 192 - 24 * slots;
  endfunction

  // Word order
  //
  // The model steps through a crossing's words in order w = 4N + j. A write
  // whose check nibble rides word w takes effect at edge S0 + w + 7, so a
  // state "as held after edge S_N + X" is the state after word 4N + X - 7.
  function automatic int word_for_edge(int crossing, int edge_offset);
    return 4 * crossing + edge_offset - WRITE_EDGE;
  endfunction

  function automatic int shift_word(int crossing);
    return word_for_edge(crossing, SHIFT_EDGE);
  endfunction

  function automatic int readback_word(int crossing);
    return word_for_edge(crossing, READBACK_EDGE);
  endfunction

  function automatic int pedestal_address(int link, int channel, int gain);
    return 64 * link + 4 * channel + gain;
  endfunction

  function automatic int threshold_address(int link, int channel);
    return ADDR_THRESHOLD + 16 * link + channel;
  endfunction

  // Calibration of one sample
  function automatic logic [15:0] calibrate(logic [15:0] raw, logic [11:0] pedestal,
                                            logic [11:0] threshold);
    int difference;
    difference = int'(raw[13:0]) - int'(pedestal);
    if (difference <= 0) return 16'h0000;
    if (difference < int'(threshold)) return 16'h0000;
    return {raw[15:14], difference[13:0]};
  endfunction

  // Tower of four calibrated samples
  function automatic logic [11:0] tower_sum(logic [63:0] word, logic [11:0] gain_shifts,
                                            logic [2:0] tower_shift);
    /* verilator no_inline_task */
    longint sum;
    logic [1:0] gain;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      gain = word[16 * k + 14 +: 2];
      sum += longint'(word[16 * k +: 14]) << gain_shifts[3 * gain +: 3];
    end
    sum = sum >> tower_shift;
    if (sum > 4095) return 12'hfff;
    return sum[11:0];
  endfunction

  // Samples of a crossing in stream order s = 16j + 4L + k
  function automatic int stream_index(int link, int word, int sample);
    return 16 * word + 4 * link + sample;
  endfunction

  // Zero suppression of the 64 samples of a crossing
  function automatic void zero_suppress(input logic [1023:0] stream, input int slots,
                                        output logic [6:0] hits, output logic overflow,
                                        output logic [24*MAX_SLOTS-1:0] tokens);
    /* verilator no_inline_task */
    int count;
    int run;
    logic [15:0] sample;
    count = 0;
    run = 0;
    tokens = '0;
    for (int s = 0; s < 64; s++) begin
      sample = stream[16 * s +: 16];
      if (sample != 16'h0000) begin
        if (count < slots) begin
          tokens[24 * count +: 24] = {2'b00, sample[13:0], sample[15:14], run[5:0]};
        end
        count++;
        run = 0;
      end else begin
        run++;
      end
    end

    // Last goes on the final hit's slot, More on slot S-1 of a full crossing
    if (count > 0 && count <= slots) tokens[24 * (count - 1) + 22] = 1'b1;
    if (count > slots) tokens[24 * (slots - 1) + 23] = 1'b1;
    hits = count[6:0];
    overflow = count > slots;
  endfunction

  function automatic logic [511:0] assemble_frame(int slots, logic [11:0] stamp, logic [6:0] hits,
                                                  logic overflow, logic [7:0] readback,
                                                  logic [3:0] errors, logic [191:0] towers,
                                                  logic [24*MAX_SLOTS-1:0] tokens);
    /* verilator no_inline_task */
    logic [511:0] frame;
    int header;
    header = header_width(slots);
    frame = '0;
    frame[11:0] = stamp;
    frame[18:12] = hits;
    frame[19] = overflow;
    frame[27:20] = readback;
    frame[31:28] = errors;
    for (int t = 0; t < 16; t++) frame[header + 12 * t +: 12] = towers[12 * t +: 12];
    for (int i = 0; i < slots; i++) frame[header + 192 + 24 * i +: 24] = tokens[24 * i +: 24];
    return frame;
  endfunction

  // Bit positions of the header fields in a frame
  function automatic logic [511:0] header_field_mask(int low, int width);
    logic [511:0] mask;
    mask = '0;
    for (int b = 0; b < width; b++) mask[low + b] = 1'b1;
    return mask;
  endfunction

  // Configuration packet of nine nibbles, check nibble last
  function automatic logic [35:0] make_packet(logic [3:0] opcode, logic [11:0] address,
                                              logic [15:0] data);
    logic [31:0] body;
    logic [3:0] check;
    body = {opcode, address, data};
    check = '0;
    for (int n = 0; n < 8; n++) check ^= body[4 * n +: 4];
    return {body, check};
  endfunction

  // Nibble n of a packet, in sending order
  function automatic logic [3:0] packet_nibble(logic [35:0] packet, int n);
    return packet[32 - 4 * n +: 4];
  endfunction

  class packet_decoder;
    bit open;
    int count;
    logic [3:0] nibbles [9];
    logic [11:0] address;
    logic [15:0] data;

    function new();
      clear();
    endfunction

    function void clear();
      open = 0;
      count = 0;
      address = '0;
      data = '0;
      foreach (nibbles[n]) nibbles[n] = '0;
    endfunction

    // Loss of link 0 closes an open packet as rejected
    function packet_result_t lose_link();
      if (!open) return PACKET_NONE;
      open = 0;
      return PACKET_REJECTED;
    endfunction

    function packet_result_t take(bit start, logic [3:0] nibble);
      packet_result_t result;
      logic [3:0] check;
      result = PACKET_NONE;
      if (start) begin
        if (open) result = PACKET_REJECTED;
        open = 1;
        count = 0;
      end
      if (!open) return result;
      nibbles[count] = nibble;
      count++;
      if (count < 9) return result;

      open = 0;
      check = '0;
      for (int n = 0; n < 8; n++) check ^= nibbles[n];
      address = {nibbles[1], nibbles[2], nibbles[3]};
      data = {nibbles[4], nibbles[5], nibbles[6], nibbles[7]};
      if (check != nibbles[8] || nibbles[0] != 4'd1 || address >= 12'd1024) return PACKET_REJECTED;
      return PACKET_ACCEPTED;
    endfunction
  endclass

  class tpg_registers;
    logic [11:0] pedestal [256];
    logic [11:0] threshold [64];
    logic [11:0] gain_shifts;
    logic [2:0] tower_shift;
    logic [3:0] control;
    logic [10:0] readback_select;
    logic [7:0] accepted;
    logic [7:0] rejected;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (pedestal[a]) pedestal[a] = '0;
      foreach (threshold[a]) threshold[a] = '0;
      gain_shifts = '0;
      tower_shift = '0;
      control = '0;
      readback_select = '0;
      accepted = '0;
      rejected = '0;
    endfunction

    function void count(packet_result_t result);
      if (result == PACKET_ACCEPTED) accepted++;
      if (result == PACKET_REJECTED && rejected != 8'hff) rejected++;
    endfunction

    // Accepted writes to read-only or unused addresses change nothing
    function void write(int address, logic [15:0] data);
      if (address < ADDR_THRESHOLD) pedestal[address] = data[11:0];
      else if (address < ADDR_GAIN_SHIFTS) threshold[address - ADDR_THRESHOLD] = data[11:0];
      else if (address == ADDR_GAIN_SHIFTS) gain_shifts = data[11:0];
      else if (address == ADDR_TOWER_SHIFT) tower_shift = data[2:0];
      else if (address == ADDR_CONTROL) control = data[3:0];
      else if (address == ADDR_READBACK) readback_select = data[10:0];
    endfunction

    function logic [15:0] read(int address, logic [15:0] status);
      if (address < ADDR_THRESHOLD) return {4'h0, pedestal[address]};
      if (address < ADDR_GAIN_SHIFTS) return {4'h0, threshold[address - ADDR_THRESHOLD]};
      if (address == ADDR_GAIN_SHIFTS) return {4'h0, gain_shifts};
      if (address == ADDR_TOWER_SHIFT) return {13'h0, tower_shift};
      if (address == ADDR_CONTROL) return {12'h0, control};
      if (address == ADDR_READBACK) return {5'h0, readback_select};
      if (address == ADDR_STATUS) return {7'h0, status[8:0]};
      if (address == ADDR_COUNTS) return {rejected, accepted};
      return 16'h0000;
    endfunction

    function logic [7:0] readback_byte(logic [15:0] status);
      logic [15:0] value;
      value = read(int'(readback_select[9:0]), status);
      return readback_select[10] ? value[15:8] : value[7:0];
    endfunction

    function bit readback_is(int address);
      return int'(readback_select[9:0]) == address;
    endfunction

    // Word j of link L, with its mask bit applied; the caller zeroes unaligned links
    function logic [63:0] calibrate_word(int link, int word, logic [63:0] raw);
      logic [63:0] result;
      int channel;
      result = '0;
      if (control[link]) return result;
      for (int k = 0; k < 4; k++) begin
        channel = 4 * word + k;
        result[16 * k +: 16] = calibrate(raw[16 * k +: 16],
                                         pedestal[pedestal_address(link, channel, int'(raw[16 * k + 14 +: 2]))],
                                         threshold[16 * link + channel]);
      end
      return result;
    endfunction

    // Consumes one link 0 nibble and applies an accepted write
    function packet_result_t take_nibble(packet_decoder decoder, bit start, logic [3:0] nibble);
      packet_result_t result;
      result = decoder.take(start, nibble);
      count(result);
      if (result == PACKET_ACCEPTED) write(int'(decoder.address), decoder.data);
      return result;
    endfunction
  endclass

  // Crossing stamp, restarted by a core reset and by counter_reset
  class stamp_counter;
    logic [11:0] value;
    bit first;

    function new();
      restart();
    endfunction

    function void restart();
      value = '0;
      first = 1;
    endfunction

    function logic [11:0] next(bit counter_reset_seen);
      if (first || counter_reset_seen) value = '0;
      else value = value + 12'd1;
      first = 0;
      return value;
    endfunction
  endclass

  // Whole frame of one crossing, from its calibrated words (link L word j at
  // bits 64(4L+j)) and the state that the frame samples. The work sits in a
  // class method because Verilator inlines package functions at every call,
  // and the bench calls this inside nested loops.
  class frame_model;
    static function logic [511:0] predict(int slots, logic [1023:0] words,
                                          logic [11:0] gain_shifts, logic [2:0] tower_shift,
                                          logic [11:0] stamp, logic [7:0] readback,
                                          logic [3:0] errors);
      logic [191:0] towers;
      logic [1023:0] stream;
      logic [6:0] hits;
      logic overflow;
      logic [24*MAX_SLOTS-1:0] tokens;
      logic [63:0] word;
      for (int link = 0; link < 4; link++) begin
        for (int j = 0; j < 4; j++) begin
          word = words[64 * (4 * link + j) +: 64];
          towers[12 * (4 * link + j) +: 12] = tower_sum(word, gain_shifts, tower_shift);
          for (int k = 0; k < 4; k++) stream[16 * stream_index(link, j, k) +: 16] = word[16 * k +: 16];
        end
      end
      zero_suppress(stream, slots, hits, overflow, tokens);
      return assemble_frame(slots, stamp, hits, overflow, readback, errors, towers, tokens);
    endfunction

    static function logic [11:0] tower(logic [63:0] word, logic [11:0] gain_shifts,
                                       logic [2:0] tower_shift);
      return tower_sum(word, gain_shifts, tower_shift);
    endfunction
  endclass

  function automatic logic [511:0] predict_frame(int slots, logic [1023:0] words,
                                                 logic [11:0] gain_shifts, logic [2:0] tower_shift,
                                                 logic [11:0] stamp, logic [7:0] readback,
                                                 logic [3:0] errors);
    /* verilator no_inline_task */
    return frame_model::predict(slots, words, gain_shifts, tower_shift, stamp, readback, errors);
  endfunction

  // Uncertain outcomes
  //
  // Near a disturbance the interface allows either outcome. A link's words
  // switch between valid and zero at a word position that the bench only
  // bounds, and the observed frames narrow the bounds. Alignment positions
  // are multiples of four, since a link aligns at word 0 of a crossing.
  typedef enum int {STATE_ZERO, STATE_VALID, STATE_EITHER} word_state_t;

  class link_timeline;
    bit event_valid [$];
    int event_low [$];
    int event_high [$];
    int status_low [$];
    int status_high [$];

    function void add(bit valid, int low, int high, int time_low, int time_high);
      event_valid.push_back(valid);
      event_low.push_back(low);
      event_high.push_back(high);
      status_low.push_back(time_low);
      status_high.push_back(time_high);
    endfunction

    function int size();
      return event_valid.size();
    endfunction

    function bit last_valid();
      if (event_valid.size() == 0) return 0;
      return event_valid[event_valid.size() - 1];
    endfunction

    // Drops an alignment that was expected later than the given word
    function void cancel_after(int word);
      while (event_valid.size() > 0 && event_valid[event_valid.size() - 1] &&
             event_low[event_valid.size() - 1] > word) begin
        void'(event_valid.pop_back());
        void'(event_low.pop_back());
        void'(event_high.pop_back());
        void'(status_low.pop_back());
        void'(status_high.pop_back());
      end
    endfunction

    function word_state_t word_state(int word);
      bit state;
      state = 0;
      foreach (event_valid[e]) begin
        if (word >= event_high[e]) state = event_valid[e];
        else if (word >= event_low[e]) return STATE_EITHER;
        else break;
      end
      return state ? STATE_VALID : STATE_ZERO;
    endfunction

    // Firm state of the link's aligned bit after an edge, or either
    function word_state_t status_state(int at_edge);
      bit state;
      state = 0;
      foreach (event_valid[e]) begin
        if (at_edge >= status_high[e]) state = event_valid[e];
        else if (at_edge >= status_low[e]) return STATE_EITHER;
        else break;
      end
      return state ? STATE_VALID : STATE_ZERO;
    endfunction

    // Candidate word masks of crossing N, bit 4c + j for word 4N + j when the
    // event's position class is c (0 to 4). Returns the event that
    // is open over the crossing, or -1 when the crossing is firm.
    function int candidates(int crossing, output bit [19:0] masks, output bit [4:0] allowed);
      bit state;
      int open_event;
      int first;
      int low_class;
      int high_class;
      first = 4 * crossing;
      state = 0;
      open_event = -1;
      foreach (event_valid[e]) begin
        if (event_high[e] <= first) state = event_valid[e];
        else if (event_low[e] < first + 4) begin
          if (open_event < 0) open_event = e;
        end
      end
      allowed = '0;
      masks = '0;
      if (open_event < 0) begin
        masks[3:0] = state ? 4'b1111 : 4'b0000;
        allowed[0] = 1'b1;
        return -1;
      end
      low_class = event_low[open_event] - first;
      high_class = event_high[open_event] - first;
      if (low_class < 0) low_class = 0;
      if (high_class > 4) high_class = 4;
      for (int c = low_class; c <= high_class; c++) begin
        if (event_valid[open_event] && c != 0 && c != 4) continue;
        for (int j = 0; j < 4; j++) masks[4 * c + j] = (j >= c) ? event_valid[open_event] : state;
        allowed[c] = 1'b1;
      end
      return open_event;
    endfunction

    // Keeps only the positions whose classes matched in crossing N
    function void narrow(int open_event, int crossing, bit [4:0] matched);
      int low;
      int high;
      int first;
      first = 4 * crossing;
      low = 1 << 30;
      high = -(1 << 30);
      for (int c = 0; c < 5; c++) begin
        if (!matched[c]) continue;
        if (c == 0) begin
          if (event_low[open_event] < low) low = event_low[open_event];
          if (first > high) high = first;
        end else if (c == 4) begin
          if (first + 4 < low) low = first + 4;
          if (event_high[open_event] > high) high = event_high[open_event];
        end else begin
          if (first + c < low) low = first + c;
          if (first + c > high) high = first + c;
        end
      end
      if (low > event_low[open_event]) event_low[open_event] = low;
      if (high < event_high[open_event]) event_high[open_event] = high;
    endfunction
  endclass

  // A sticky bit set by events whose edge lies in a window
  class sticky_timeline;
    int set_low [$];
    int set_high [$];

    function void add(int low, int high);
      set_low.push_back(low);
      set_high.push_back(high);
    endfunction

    function word_state_t value_at(int at_edge);
      word_state_t result;
      result = STATE_ZERO;
      foreach (set_low[e]) begin
        if (at_edge >= set_high[e]) return STATE_VALID;
        if (at_edge >= set_low[e]) result = STATE_EITHER;
      end
      return result;
    endfunction

    function void narrow(int at_edge, bit seen);
      int open_count;
      int open_event;
      open_count = 0;
      open_event = -1;
      foreach (set_low[e]) begin
        if (at_edge >= set_low[e] && at_edge < set_high[e]) begin
          open_count++;
          open_event = e;
          if (!seen) set_low[e] = at_edge + 1;
        end
      end
      if (seen && open_count == 1) set_high[open_event] = at_edge;
    endfunction
  endclass

endpackage
