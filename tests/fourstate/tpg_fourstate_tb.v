`timescale 1ns/1ps
// Four-state reset run on the synthesized netlist. Every control output must
// be 0 or 1, never X or Z, from the first core edge after each reset takes
// hold. frame_data is held to the same rule, since it reads zero whenever
// frame_valid is low.
module tpg_fourstate_tb;

    reg core_clk = 1'b0;
    reg [3:0] link_clk = 4'b0;
    reg core_rst_n = 1'b0;
    reg [3:0] link_rst_n = 4'b0;
    reg crossing_strobe = 1'b0;
    reg counter_reset = 1'b0;
    reg [71:0] link_data [0:3];
    reg checking = 1'b0;
    integer errors = 0;
    integer checked = 0;
    integer frames = 0;
    integer cycle = 0;
    integer word = 0;

    wire [127:0] frame_data;
    wire frame_valid;
    wire frame_start;
    wire [11:0] scan_out;

    tpg_top dut (
        .link0_clk(link_clk[0]), .link1_clk(link_clk[1]), .link2_clk(link_clk[2]), .link3_clk(link_clk[3]),
        .link0_rst_n(link_rst_n[0]), .link1_rst_n(link_rst_n[1]), .link2_rst_n(link_rst_n[2]), .link3_rst_n(link_rst_n[3]),
        .link0_data(link_data[0]), .link1_data(link_data[1]), .link2_data(link_data[2]), .link3_data(link_data[3]),
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .crossing_strobe(crossing_strobe), .counter_reset(counter_reset),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(12'b0), .scan_out(scan_out),
        .frame_data(frame_data), .frame_valid(frame_valid), .frame_start(frame_start)
    );

    // clocks, links a quarter period apart
    always #3.75 core_clk = ~core_clk;
    initial begin
        #0.9 forever #3.75 link_clk[0] = ~link_clk[0];
    end
    initial begin
        #1.8 forever #3.75 link_clk[1] = ~link_clk[1];
    end
    initial begin
        #2.7 forever #3.75 link_clk[2] = ~link_clk[2];
    end
    initial begin
        #0.3 forever #3.75 link_clk[3] = ~link_clk[3];
    end

    // strobe every fourth core cycle
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        crossing_strobe <= #1 ((cycle % 4) == 3);
    end

    // link words with the marker on word 0 and the aligned bit set
    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : drive
            integer position = 0;
            always @(posedge link_clk[link]) begin
                position <= position + 1;
                link_data[link] <= #1 {4'h0, 2'b00, 1'b1, (position % 4) == 2, {4{$random}}};
            end
        end
    endgenerate

    // no unknown on any output while checking
    always @(posedge core_clk) begin
        if (checking) begin
            checked = checked + 1;
            if (frame_start === 1'b1)
                frames = frames + 1;
            if (^{frame_valid, frame_start, frame_data} === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("unknown output at %0t ns: valid %b start %b data %h", $time, frame_valid, frame_start, frame_data);
            end
        end
    end

    task core_edges(input integer count);
        integer i;
        for (i = 0; i < count; i = i + 1)
            @(posedge core_clk);
    endtask

    initial begin
        link_data[0] = 72'b0;
        link_data[1] = 72'b0;
        link_data[2] = 72'b0;
        link_data[3] = 72'b0;

        // power-up, both resets at their minimum length
        core_edges(3);
        #0.5 checking = 1'b1;
        core_edges(1);
        #1 core_rst_n = 1'b1;
        link_rst_n = 4'hf;
        core_edges(700);

        // core reset alone in mid-traffic
        #1 core_rst_n = 1'b0;
        core_edges(3);
        #1 core_rst_n = 1'b1;
        core_edges(600);

        // each link reset alone
        #1 link_rst_n = 4'b1110;
        core_edges(3);
        #1 link_rst_n = 4'hf;
        core_edges(40);
        #1 link_rst_n = 4'b0111;
        core_edges(3);
        #1 link_rst_n = 4'hf;
        core_edges(300);

        $display("four-state run: %0d edges checked, %0d with an unknown output, %0d frames", checked, errors, frames);
        // without frames the run has not exercised the outputs
        if (errors == 0 && checked > 1000 && frames > 100)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL");
        $finish;
    end

endmodule
