// Compacts the hits of a crossing into HIT_SLOTS run-length tokens, in stream
// order, while the 64 samples pass 16 per cycle. Stage 1 finds the hits of a
// word, counts them per group of four and counts the non-hits just below each
// position. Stage 2 adds what the earlier words of the crossing left behind
// (hit count and trailing non-hits) to get each hit's slot and zero run.
// Stage 3 drops every hit into its slot, and word 0 clears the slots that it
// leaves empty, so crossings follow each other with no gap.
module zero_suppressor #(
    parameter int HIT_SLOTS = 8
) (
    input  logic                    clock,
    input  logic                    reset_n,
    input  logic                    scan_en,
    input  logic [3:0][63:0]        read_word,
    input  logic                    read_word_valid,
    input  logic [1:0]              read_word_index,
    output logic [6:0]              hit_count,
    output logic                    overflow,
    output logic [HIT_SLOTS*24-1:0] tokens
);

    // Position p = 4L + k is sample k of link L in the current word
    logic [15:0] sample [16];
    logic [15:0] hit;
    logic [2:0]  quad_count [4];
    logic [16:0] hit_below;
    logic [4:0]  zeros_below [17];

    logic [15:0] stage1_sample [16];
    logic [15:0] stage1_hit;
    logic [15:0] stage1_hit_below;
    logic [2:0]  stage1_quad_count [4];
    logic [3:0]  stage1_zeros [16];
    logic [4:0]  stage1_trailing;
    logic        stage1_empty;
    logic        stage1_valid;
    logic [1:0]  stage1_index;

    logic [3:0]  quad_base [4];
    logic [4:0]  word_count;
    logic        stage1_first;
    logic [6:0]  count_base;
    logic [5:0]  carry_base;
    logic [6:0]  count_total;
    logic [5:0]  carry_total;
    logic [6:0]  crossing_count;
    logic [5:0]  crossing_carry;

    logic [21:0] stage2_token [16];
    logic [15:0] stage2_place;
    logic [3:0]  stage2_target [16];
    logic        stage2_valid;
    logic [1:0]  stage2_index;

    logic [21:0] slot_token [HIT_SLOTS];

    // Hits
    for (genvar p = 0; p < 16; p++) begin : g_hit
        assign sample[p] = read_word[p/4][16*(p%4) +: 16];
        assign hit[p] = |sample[p];
    end

    // Hits per group of four positions
    for (genvar q = 0; q < 4; q++) begin : g_quad
        assign quad_count[q] = 3'(hit[4*q]) + 3'(hit[4*q+1]) + 3'(hit[4*q+2]) + 3'(hit[4*q+3]);
    end

    // Non-hits just below each position
    // Position 16 gives the non-hits at the end of the word. Where the word
    // has no hit below p the count is p, and stage 2 adds the carry.
    assign hit_below[0] = 1'b0;
    assign zeros_below[0] = 5'd0;

    for (genvar p = 1; p < 17; p++) begin : g_zeros
        logic [p-1:0] nearest;
        logic [4:0]   distance;

        for (genvar q = 0; q < p; q++) begin : g_below
            if (q == p - 1) begin : g_next
                assign nearest[q] = hit[q];
            end else begin : g_far
                assign nearest[q] = hit[q] && !(|hit[p-1:q+1]);
            end
        end

        assign hit_below[p] = |hit[p-1:0];

        always_comb begin
            distance = hit_below[p] ? 5'd0 : 5'(p);
            for (int q = 0; q < p; q++) begin
                distance = distance | (nearest[q] ? 5'(p - q - 1) : 5'd0);
            end
        end

        assign zeros_below[p] = distance;
    end

    // Stage 1
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int p = 0; p < 16; p++) begin
                stage1_sample[p] <= '0;
                stage1_zeros[p] <= '0;
            end
            for (int q = 0; q < 4; q++) begin
                stage1_quad_count[q] <= '0;
            end
            stage1_hit <= '0;
            stage1_hit_below <= '0;
            stage1_trailing <= '0;
            stage1_empty <= 1'b0;
            stage1_valid <= 1'b0;
            stage1_index <= '0;
        end else begin
            for (int p = 0; p < 16; p++) begin
                stage1_sample[p] <= sample[p];
                stage1_zeros[p] <= zeros_below[p][3:0];
            end
            for (int q = 0; q < 4; q++) begin
                stage1_quad_count[q] <= quad_count[q];
            end
            stage1_hit <= hit;
            stage1_hit_below <= hit_below[15:0];
            stage1_trailing <= zeros_below[16];
            stage1_empty <= !hit_below[16];
            stage1_valid <= read_word_valid;
            stage1_index <= read_word_index;
        end
    end

    // Hits before each group of four
    assign quad_base[0] = 4'd0;
    assign quad_base[1] = 4'(stage1_quad_count[0]);
    assign quad_base[2] = 4'(stage1_quad_count[0]) + 4'(stage1_quad_count[1]);
    assign quad_base[3] = 4'(stage1_quad_count[0]) + 4'(stage1_quad_count[1]) + 4'(stage1_quad_count[2]);
    assign word_count = 5'(quad_base[3]) + 5'(stage1_quad_count[3]);

    // Carry from the earlier words of the crossing
    assign stage1_first = (stage1_index == 2'd0);
    assign count_base = stage1_first ? 7'd0 : crossing_count;
    assign carry_base = stage1_first ? 6'd0 : crossing_carry;
    assign count_total = count_base + 7'(word_count);
    assign carry_total = 6'(stage1_trailing) + (stage1_empty ? carry_base : 6'd0);

    // The carry wraps only after word 3, where nobody reads it
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            crossing_count <= '0;
            crossing_carry <= '0;
        end else if (stage1_valid) begin
            crossing_count <= count_total;
            crossing_carry <= carry_total;
        end
    end

    // Stage 2
    for (genvar p = 0; p < 16; p++) begin : g_token
        logic [1:0] inner;
        logic [5:0] run;
        logic [6:0] global_rank;
        logic       place;

        if (p % 4 == 0) begin : g_first
            assign inner = 2'd0;
        end else if (p % 4 == 1) begin : g_second
            assign inner = 2'(stage1_hit[p-1]);
        end else if (p % 4 == 2) begin : g_third
            assign inner = 2'(stage1_hit[p-2]) + 2'(stage1_hit[p-1]);
        end else begin : g_fourth
            assign inner = 2'(stage1_hit[p-3]) + 2'(stage1_hit[p-2]) + 2'(stage1_hit[p-1]);
        end

        assign run = 6'(stage1_zeros[p]) + (stage1_hit_below[p] ? 6'd0 : carry_base);
        assign global_rank = count_base + 7'(quad_base[p/4]) + 7'(inner);
        assign place = stage1_hit[p] && (global_rank < 7'(HIT_SLOTS));

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                stage2_token[p] <= '0;
                stage2_place[p] <= 1'b0;
                stage2_target[p] <= '0;
            end else begin
                stage2_token[p] <= {stage1_sample[p][13:0], stage1_sample[p][15:14], run};
                stage2_place[p] <= place;
                stage2_target[p] <= global_rank[3:0];
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage2_valid <= 1'b0;
            stage2_index <= '0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_index <= stage1_index;
        end
    end

    // Stage 3, slot registers
    // Each slot loads on word 0 of a crossing, with a token or zero, and on any
    // later word that brings its token. The slot clock is gated with that
    // condition.
    for (genvar i = 0; i < HIT_SLOTS; i++) begin : g_slot
        logic [15:0] select;
        logic [21:0] token;
        logic        enable;
        logic        slot_clock;
        logic [21:0] slot_register;

        always_comb begin
            token = '0;
            for (int p = 0; p < 16; p++) begin
                select[p] = stage2_place[p] && (stage2_target[p] == 4'(i));
                token = token | (select[p] ? stage2_token[p] : 22'd0);
            end
        end

        assign enable = stage2_valid && ((stage2_index == 2'd0) || (|select));

        clock_gate u_slot_gate (
            .clock       (clock),
            .enable      (enable),
            .scan_en     (scan_en),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock or negedge reset_n) begin
            if (!reset_n) begin
                slot_register <= '0;
            end else begin
                slot_register <= token;
            end
        end

        assign slot_token[i] = slot_register;
    end

    // Hit count and overflow
    // They load one cycle after word 3 has entered the count, together with
    // word 3's tokens, and hold for the whole next crossing.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            hit_count <= '0;
            overflow <= 1'b0;
        end else if (stage2_valid && (stage2_index == 2'd3)) begin
            hit_count <= crossing_count;
            overflow <= (crossing_count > 7'(HIT_SLOTS));
        end
    end

    // Flags
    for (genvar i = 0; i < HIT_SLOTS; i++) begin : g_flags
        logic last;
        logic more;

        assign last = (hit_count == 7'(i + 1));
        assign more = (i == HIT_SLOTS - 1) ? overflow : 1'b0;
        assign tokens[24*i +: 24] = {more, last, slot_token[i]};
    end

endmodule
