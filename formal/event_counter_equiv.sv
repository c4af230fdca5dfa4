// Event counter equivalence miter

module event_counter_equiv (
    input wire rst_n,
    input wire pulse
);

    // Toggle the clock on every solver step
    reg clk;

    always @($global_clock) begin
        clk <= !clk;
    end

    // Start both copies in reset
    initial assume (!rst_n);

    wire [31:0] count_before;
    wire [31:0] count_after;

    event_counter_before u_before (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .pulse   (pulse),
        .count   (count_before)
    );

    event_counter u_after (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .pulse   (pulse),
        .count   (count_after)
    );

    // Compare the counts on every step
    always @(*) begin
        assert (count_before == count_after);
    end

endmodule
