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
    logic [2:0]  linear_shift;
    logic        linear_valid;
    logic [1:0]  linear_index;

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
    // The shifted energies are registered before the sum, so the wide shift
    // register fanout and the wire from the read registers end at a flop.
    for (genvar k = 0; k < 4; k++) begin : g_sample
        logic [1:0]  gain;
        logic [13:0] energy;
        logic [2:0]  shift;

        assign gain = read_word[16*k+14 +: 2];
        assign energy = read_word[16*k +: 14];
        assign shift = gain_shifts_used[3*gain +: 3];

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                linear[k] <= '0;
            end else begin
                linear[k] <= {7'd0, energy} << shift;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            linear_shift <= '0;
            linear_valid <= 1'b0;
            linear_index <= '0;
        end else begin
            linear_shift <= tower_shift_used;
            linear_valid <= read_word_valid;
            linear_index <= read_word_index;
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
            word_sum <= 23'(linear[0]) + 23'(linear[1]) + 23'(linear[2]) + 23'(linear[3]);
            sum_shift <= linear_shift;
            sum_valid <= linear_valid;
            sum_index <= linear_index;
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
