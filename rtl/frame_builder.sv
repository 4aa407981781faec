// Builds the 512-bit frame of a crossing and sends it as four 128-bit beats.
// Header fields, towers and tokens are all valid in the cycle before beat 0,
// so beat 0 goes straight to the output register and beats 1 to 3 wait in a
// clock-gated hold register. The crossing stamp has its own counter, stepped
// at every crossing, and is cleared through a delay line that carries each
// crossing's counter_reset decision to the cycle its frame is built.
module frame_builder #(
    parameter int HIT_SLOTS = 8
) (
    input  logic                    clock,
    input  logic                    reset_n,
    input  logic                    scan_en,
    input  logic                    counter_reset,
    input  logic                    crossing_pulse,
    input  logic                    running,
    input  logic                    read_word_valid,
    input  logic [1:0]              read_word_index,
    input  logic [15:0][11:0]       towers,
    input  logic [6:0]              hit_count,
    input  logic                    overflow,
    input  logic [HIT_SLOTS*24-1:0] tokens,
    input  logic [7:0]              readback_byte,
    input  logic [3:0]              link_error,
    output logic [127:0]            frame_data,
    output logic                    frame_valid,
    output logic                    frame_start
);

    localparam int HEADER_BITS = 512 - 192 - 24 * HIT_SLOTS;

    // The frame of crossing N is built at the crossing pulse of N + 68, which
    // comes 272 cycles after its strobe.
    localparam int DELAY_CROSSINGS = 68;

    logic                       counter_reset_port;
    logic                       running_delayed;
    logic                       first_crossing;
    logic                       restart_pending;
    logic                       restart;
    logic [DELAY_CROSSINGS-1:0] restart_line;
    logic [11:0]                stamp;

    logic [5:0]   launch_line;
    logic         launch;
    logic [31:0]  header;
    logic [511:0] frame;
    logic         hold_clock;
    logic [383:0] frame_hold;
    logic [1:0]   beat;

    // counter_reset port register
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            counter_reset_port <= 1'b0;
        end else begin
            counter_reset_port <= counter_reset;
        end
    end

    // Restart decision per crossing
    // A request between two strobes waits in restart_pending until the next
    // crossing pulse. The first crossing after a core reset always restarts.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running_delayed <= 1'b0;
            restart_pending <= 1'b0;
        end else begin
            running_delayed <= running;
            if (crossing_pulse) begin
                restart_pending <= 1'b0;
            end else if (counter_reset_port) begin
                restart_pending <= 1'b1;
            end
        end
    end

    assign first_crossing = running && !running_delayed;
    assign restart = first_crossing || restart_pending || counter_reset_port;

    // Stamp counter
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            restart_line <= '0;
            stamp <= '0;
        end else if (crossing_pulse) begin
            restart_line <= {restart_line[DELAY_CROSSINGS-2:0], restart};
            if (restart_line[DELAY_CROSSINGS-1]) begin
                stamp <= '0;
            end else begin
                stamp <= stamp + 12'd1;
            end
        end
    end

    // Frame timing from the read side
    // Word 0 of a crossing sits in the read register six cycles before the
    // edge that loads beat 0.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            launch_line <= '0;
        end else begin
            launch_line <= {launch_line[4:0], read_word_valid && (read_word_index == 2'd0)};
        end
    end

    assign launch = launch_line[5];

    // Frame assembly
    assign header = {link_error, readback_byte, overflow, hit_count, stamp};

    always_comb begin
        frame = '0;
        frame[31:0] = header;
        frame[HEADER_BITS +: 192] = towers;
        frame[HEADER_BITS+192 +: 24*HIT_SLOTS] = tokens;
    end

    // Hold register for beats 1 to 3
    clock_gate u_hold_gate (
        .clock       (clock),
        .enable      (launch),
        .scan_en     (scan_en),
        .gated_clock (hold_clock)
    );

    always_ff @(posedge hold_clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_hold <= '0;
        end else begin
            frame_hold <= frame[511:128];
        end
    end

    // Output register
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_data <= '0;
            frame_valid <= 1'b0;
            frame_start <= 1'b0;
            beat <= '0;
        end else if (launch) begin
            frame_data <= frame[127:0];
            frame_valid <= 1'b1;
            frame_start <= 1'b1;
            beat <= 2'd0;
        end else if (frame_valid && (beat != 2'd3)) begin
            frame_data <= frame_hold[128*beat +: 128];
            frame_start <= 1'b0;
            beat <= beat + 2'd1;
        end else begin
            frame_data <= '0;
            frame_valid <= 1'b0;
            frame_start <= 1'b0;
            beat <= 2'd0;
        end
    end

endmodule
