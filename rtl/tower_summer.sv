// Tower sums of one link, one tower per word of a crossing. Each energy is
// shifted left by the shift of its gain range, the four are added, and the sum
// is shifted right by the tower shift and saturated to 12 bits. The work is
// split over three stages so that tower j is written at read word j plus 3,
// and all four towers of a crossing sit in their registers together for one
// cycle, when the frame builder takes them.
module tower_summer (
    input  logic        clock,
    input  logic        reset_n,
    input  logic [63:0] read_word,
    input  logic        read_word_valid,
    input  logic [1:0]  read_word_index,
    input  logic [11:0] gain_shifts,
    input  logic [2:0]  tower_shift,
    output logic [47:0] towers
);

    logic        first_word;
    logic [11:0] gain_shifts_delayed;
    logic [2:0]  tower_shift_delayed;
    logic [11:0] gain_shifts_held;
    logic [2:0]  tower_shift_held;
    logic [11:0] gain_shifts_used;
    logic [2:0]  tower_shift_used;

    logic [3:0][20:0] linear;

    logic [21:0] pair_sum_low;
    logic [21:0] pair_sum_high;
    logic [2:0]  pair_shift;
    logic        pair_valid;
    logic [1:0]  pair_index;

    logic [22:0] word_sum;
    logic [2:0]  sum_shift;
    logic        sum_valid;
    logic [1:0]  sum_index;

    logic [22:0] scaled;
    logic [11:0] saturated;
    logic [3:0][11:0] tower;

    // Shift snapshot per crossing
    // The delayed copy holds the shifts as they were one cycle before word 0
    // arrives. Word 0 uses it directly and words 1 to 3 use the copy that was
    // captured with word 0, so a configuration write never splits a crossing.
    assign first_word = read_word_valid && (read_word_index == 2'd0);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            gain_shifts_delayed <= '0;
            tower_shift_delayed <= '0;
            gain_shifts_held <= '0;
            tower_shift_held <= '0;
        end else begin
            gain_shifts_delayed <= gain_shifts;
            tower_shift_delayed <= tower_shift;
            if (first_word) begin
                gain_shifts_held <= gain_shifts_delayed;
                tower_shift_held <= tower_shift_delayed;
            end
        end
    end

    assign gain_shifts_used = first_word ? gain_shifts_delayed : gain_shifts_held;
    assign tower_shift_used = first_word ? tower_shift_delayed : tower_shift_held;

    // Linearize
    for (genvar k = 0; k < 4; k++) begin : g_sample
        logic [1:0]  gain;
        logic [13:0] energy;
        logic [2:0]  shift;

        assign gain = read_word[16*k+14 +: 2];
        assign energy = read_word[16*k +: 14];
        assign shift = gain_shifts_used[3*gain +: 3];
        assign linear[k] = {7'd0, energy} << shift;
    end

    // Pair sums
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pair_sum_low <= '0;
            pair_sum_high <= '0;
            pair_shift <= '0;
            pair_valid <= 1'b0;
            pair_index <= '0;
        end else begin
            pair_sum_low <= {1'b0, linear[0]} + {1'b0, linear[1]};
            pair_sum_high <= {1'b0, linear[2]} + {1'b0, linear[3]};
            pair_shift <= tower_shift_used;
            pair_valid <= read_word_valid;
            pair_index <= read_word_index;
        end
    end

    // Word sum
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_sum <= '0;
            sum_shift <= '0;
            sum_valid <= 1'b0;
            sum_index <= '0;
        end else begin
            word_sum <= {1'b0, pair_sum_low} + {1'b0, pair_sum_high};
            sum_shift <= pair_shift;
            sum_valid <= pair_valid;
            sum_index <= pair_index;
        end
    end

    // Scale and saturate
    assign scaled = word_sum >> sum_shift;
    assign saturated = (|scaled[22:12]) ? 12'hfff : scaled[11:0];

    for (genvar j = 0; j < 4; j++) begin : g_tower
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                tower[j] <= '0;
            end else if (sum_valid && (sum_index == 2'(j))) begin
                tower[j] <= saturated;
            end
        end
    end

    assign towers = tower;

endmodule
