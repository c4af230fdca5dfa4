// Integrated clock gate model for the proofs

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    // Latch the enable while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule
