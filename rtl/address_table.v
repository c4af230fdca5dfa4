// Confirmed address table

module address_table #(
    parameter ENTRIES = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [23:0] key,
    output wire        key_listed,
    input  wire        confirm,
    input  wire [23:0] address
);

    wire [24*ENTRIES-1:0] entries;
    wire [ENTRIES-1:0]    valid;
    wire [23:0]           probe;
    wire [ENTRIES-1:0]    match;
    wire [ENTRIES-1:0]    behind;
    wire [ENTRIES-1:0]    move;

    // Compare one value with every entry, the confirmed address while it is taken in
    assign probe = confirm ? address : key;
    assign key_listed = |match;

    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            reg  [23:0] value;
            reg         present;
            wire [23:0] value_in;
            wire        present_in;
            wire        entry_clk;

            assign entries[24 * i +: 24] = value;
            assign valid[i] = present;
            assign match[i] = present && (value == probe);

            // Take the address at the front, and the entry ahead everywhere else
            if (i == 0) begin : g_front
                assign behind[i] = match[i] || behind[i + 1];
                assign move[i] = confirm;
                assign value_in = address;
                assign present_in = 1'b1;
            end else if (i == ENTRIES - 1) begin : g_last
                assign behind[i] = match[i];
                assign move[i] = confirm && (!key_listed || behind[i]);
                assign value_in = entries[24 * (i - 1) +: 24];
                assign present_in = valid[i - 1];
            end else begin : g_inner
                assign behind[i] = match[i] || behind[i + 1];
                assign move[i] = confirm && (!key_listed || behind[i]);
                assign value_in = entries[24 * (i - 1) +: 24];
                assign present_in = valid[i - 1];
            end

            clock_gate u_gate_entry (
                .clk       (clk),
                .enable    (move[i]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 24'd0;
                    present <= 1'b0;
                end else begin
                    value <= value_in;
                    present <= present_in;
                end
            end
        end
    endgenerate

endmodule
