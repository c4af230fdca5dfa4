// Event counter RTL before the timing change, kept for the equivalence proof

module event_counter_before (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pulse,
    output reg  [31:0] count
);

    wire count_clk;

    // Clock the counter only on an event below the maximum
    clock_gate u_gate (
        .clk       (clk),
        .enable    (pulse && (count != 32'hFFFFFFFF)),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else begin
            count <= count + 32'd1;
        end
    end

endmodule
