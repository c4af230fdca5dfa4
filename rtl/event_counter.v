// Saturating event counter

module event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pulse,
    output reg  [31:0] count
);

    wire count_clk;
    reg  full;

    // Clock the counter only on an event below the maximum
    // The maximum is kept in a register of its own, set as the count reaches it, so that the
    // clock gate's enable does not wait for a compare of all 32 bits.
    clock_gate u_gate (
        .clk       (clk),
        .enable    (pulse && !full),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 32'd0;
            full <= 1'b0;
        end else begin
            count <= count + 32'd1;
            full <= (count == 32'hFFFFFFFE);
        end
    end

endmodule
