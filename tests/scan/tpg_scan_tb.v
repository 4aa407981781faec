`timescale 1ns/1ps
// Shift-mode flush of every scan chain on the final netlist: zeros, then
// ones, then a random stream, each longer than the longest chain. Every
// scan_out[i] must repeat scan_in[i] delayed by exactly the traced length of
// chain i, with the traced polarity.
module tpg_scan_tb;

    reg clock = 1'b0;
    reg [11:0] scan_in = 12'b0;
    wire [11:0] scan_out;
    wire [127:0] frame_data;
    wire frame_valid;
    wire frame_start;

    integer length [0:11];
    reg inverted [0:11];
    integer longest;
    integer stream_length;
    reg [11:0] stream [0:65535];
    integer errors = 0;
    integer compared = 0;
    integer edge_count = 0;
    integer chain;
    integer step;

    tpg_top dut (
        .link0_clk(clock), .link1_clk(clock), .link2_clk(clock), .link3_clk(clock),
        .link0_rst_n(1'b1), .link1_rst_n(1'b1), .link2_rst_n(1'b1), .link3_rst_n(1'b1),
        .link0_data(72'b0), .link1_data(72'b0), .link2_data(72'b0), .link3_data(72'b0),
        .core_clk(clock), .core_rst_n(1'b1),
        .crossing_strobe(1'b0), .counter_reset(1'b0),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
        .frame_data(frame_data), .frame_valid(frame_valid), .frame_start(frame_start)
    );

    // shift clock, 40 ns
    always #20 clock = ~clock;

    `include "chains.vh"

    initial begin
        longest = 0;
        for (chain = 0; chain < 12; chain = chain + 1)
            if (length[chain] > longest)
                longest = length[chain];
        stream_length = 3 * (longest + 8);
        if (stream_length > 65536) begin
            $display("SCAN FAIL: chains too long for the stream buffer");
            $finish;
        end

        // zeros, ones, random
        for (step = 0; step < stream_length; step = step + 1) begin
            if (step < longest + 8)
                stream[step] = 12'h000;
            else if (step < 2 * (longest + 8))
                stream[step] = 12'hfff;
            else
                stream[step] = $random;
        end

        // Inputs change and outputs are compared at the falling edge, one
        // shift per rising edge.
        for (step = 0; step <= stream_length; step = step + 1) begin
            @(negedge clock);
            edge_count = step;
            for (chain = 0; chain < 12; chain = chain + 1) begin
                if (edge_count >= length[chain] && length[chain] > 0) begin
                    compared = compared + 1;
                    if (scan_out[chain] !== (stream[edge_count - length[chain]][chain] ^ inverted[chain])) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                                scan_out[chain], stream[edge_count - length[chain]][chain] ^ inverted[chain]);
                    end
                end
            end
            if (step < stream_length)
                scan_in = stream[step];
        end

        $display("scan flush: %0d chains, longest %0d, %0d bits compared, %0d wrong", 12, longest, compared, errors);
        if (errors == 0 && compared > 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
