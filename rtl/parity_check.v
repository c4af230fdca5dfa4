// Serial parity check

module parity_check (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         bit_valid,
    input  wire         bit_value,
    input  wire         bit_conf,
    input  wire [6:0]   bit_position,
    output reg  [23:0]  remainder,
    output reg  [6:0]   low_count,
    output reg  [4:0]   list_count,
    output reg  [111:0] list_positions
);

    // Mode S generator 0x1FFF409 without its leading term
    localparam [23:0] GENERATOR = 24'hFFF409;

    wire [23:0] shifted;
    wire        list_shift;
    wire        list_clk;

    // Divide with the newest bit as the lowest term
    assign shifted = {remainder[22:0], bit_value} ^ (remainder[23] ? GENERATOR : 24'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 24'd0;
            low_count <= 7'd0;
        end else if (clear) begin
            remainder <= 24'd0;
            low_count <= 7'd0;
        end else if (bit_valid) begin
            remainder <= shifted;
            low_count <= low_count + {6'd0, bit_conf};
        end
    end

    // Keep the first 16 low-confidence positions, the newest in the low bits, and count one more to flag an overflow
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_count <= 5'd0;
        end else if (clear) begin
            list_count <= 5'd0;
        end else if (bit_valid && bit_conf && (list_count != 5'd17)) begin
            list_count <= list_count + 5'd1;
        end
    end

    // Shift the position list through its own clock gate
    assign list_shift = !clear && bit_valid && bit_conf && !list_count[4];

    clock_gate u_gate_list (
        .clk       (clk),
        .enable    (list_shift),
        .scan_en   (scan_en),
        .gated_clk (list_clk)
    );

    always @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            list_positions <= 112'd0;
        end else begin
            list_positions <= {list_positions[104:0], bit_position};
        end
    end

endmodule
