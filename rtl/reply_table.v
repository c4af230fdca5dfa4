// Reply table entry records

module reply_table #(
    parameter WIDTH = 83,
    parameter MARKS = 66,
    parameter PAIRED = 67
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             write_enable,
    input  wire             mark_enable,
    input  wire [3:0]       write_entry,
    input  wire [WIDTH-1:0] write_record,
    input  wire [3:0]       read_entry,
    output wire [WIDTH-1:0] read_record
);

    wire [16*WIDTH-1:0] records;

    // Write a whole record, or its marks alone, through two clock gates
    // An entry is never paired with itself, so its own bit of the pair mask is held at zero.
    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            reg  [MARKS-1:0]       fields;
            reg  [WIDTH-1:MARKS]   marks;
            wire                   fields_clk;
            wire                   marks_clk;

            clock_gate u_gate_fields (
                .clk       (clk),
                .enable    (write_enable && (write_entry == e)),
                .scan_en   (scan_en),
                .gated_clk (fields_clk)
            );

            clock_gate u_gate_marks (
                .clk       (clk),
                .enable    ((write_enable || mark_enable) && (write_entry == e)),
                .scan_en   (scan_en),
                .gated_clk (marks_clk)
            );

            always @(posedge fields_clk or negedge rst_n) begin
                if (!rst_n) begin
                    fields <= {MARKS{1'b0}};
                end else begin
                    fields <= write_record[MARKS-1:0];
                end
            end

            always @(posedge marks_clk or negedge rst_n) begin
                if (!rst_n) begin
                    marks <= {(WIDTH-MARKS){1'b0}};
                end else begin
                    marks <= write_record[WIDTH-1:MARKS] & ~(1'b1 << (PAIRED - MARKS + e));
                end
            end

            assign records[WIDTH * e +: WIDTH] = {marks, fields};
        end
    endgenerate

    assign read_record = records[WIDTH * read_entry +: WIDTH];

endmodule
