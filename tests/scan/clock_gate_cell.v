// Simulation model of sg13g2_slgcp_1 for the flush run, since the cell
// models generated from Liberty leave out integrated clock gates. The enable
// latch is open while CLK is low, as in the cell.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;

    reg enable_latched;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;
endmodule
