// Repair search equivalence miter

module parity_repair_equiv (
    input wire         rst_n,
    input wire         clear,
    input wire         start,
    input wire         search,
    input wire         long,
    input wire         address_format,
    input wire         code_format,
    input wire [23:0]  remainder,
    input wire [4:0]   list_count,
    input wire [111:0] list_positions,
    input wire [23:0]  listed_first,
    input wire [23:0]  listed_second
);

    // Toggle the clock on every solver step
    reg clk;

    always @($global_clock) begin
        clk <= !clk;
    end

    // Start both copies in reset
    initial assume (!rst_n);

    wire        busy_before;
    wire        found_before;
    wire [1:0]  flips_before;
    wire [6:0]  first_before;
    wire [6:0]  second_before;
    wire [1:0]  source_before;
    wire [23:0] key_before;
    wire        key_listed_before;

    wire        busy_after;
    wire        found_after;
    wire [1:0]  flips_after;
    wire [6:0]  first_after;
    wire [6:0]  second_after;
    wire [1:0]  source_after;
    wire [23:0] key_after;
    wire        key_listed_after;

    // Look each key up in one shared table
    // Two free entries are enough to give the copies any pair of lookup results once their keys
    // differ, and equal results while the keys agree.
    assign key_listed_before = (key_before == listed_first) || (key_before == listed_second);
    assign key_listed_after = (key_after == listed_first) || (key_after == listed_second);

    parity_repair_before u_before (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .clear           (clear),
        .start           (start),
        .search          (search),
        .long            (long),
        .address_format  (address_format),
        .code_format     (code_format),
        .remainder       (remainder),
        .list_count      (list_count),
        .list_positions  (list_positions),
        .busy            (busy_before),
        .found           (found_before),
        .flips           (flips_before),
        .first_position  (first_before),
        .second_position (second_before),
        .source          (source_before),
        .key             (key_before),
        .key_listed      (key_listed_before)
    );

    parity_repair u_after (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .clear           (clear),
        .start           (start),
        .search          (search),
        .long            (long),
        .address_format  (address_format),
        .code_format     (code_format),
        .remainder       (remainder),
        .list_count      (list_count),
        .list_positions  (list_positions),
        .busy            (busy_after),
        .found           (found_after),
        .flips           (flips_after),
        .first_position  (first_after),
        .second_position (second_after),
        .source          (source_after),
        .key             (key_after),
        .key_listed      (key_listed_after)
    );

    // Compare the outputs on every step
    always @(*) begin
        assert (busy_before == busy_after);
        assert (found_before == found_after);
        assert (flips_before == flips_after);
        assert (first_before == first_after);
        assert (second_before == second_after);
        assert (source_before == source_after);
    end

endmodule
