// Time-shared real multiplier

module real_multiplier (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               operand_enable,
    input  wire               product_enable,
    input  wire               negate,
    input  wire signed [8:0]  weight,
    input  wire signed [10:0] chip,

    output reg  signed [19:0] product
);

    reg signed [8:0]  weight_held;
    reg signed [10:0] chip_held;
    reg signed [12:0] chip_triple;
    reg               negate_held;

    wire operand_clk;
    wire product_clk;

    clock_gate u_operand_gate (.clk(clk), .enable(operand_enable), .scan_en(scan_en), .gated_clk(operand_clk));
    clock_gate u_product_gate (.clk(clk), .enable(product_enable), .scan_en(scan_en), .gated_clk(product_clk));

    // Register the operands, with three times the chip sum for the radix-8 rows
    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_held <= 9'sd0;
            chip_held <= 11'sd0;
            chip_triple <= 13'sd0;
            negate_held <= 1'b0;
        end else begin
            weight_held <= weight;
            chip_held <= chip;
            chip_triple <= chip + (chip <<< 1);
            negate_held <= negate;
        end
    end

    // One radix-8 Booth row, as in the complex multiplier
    function [20:0] booth_row;
        input [3:0]  digit;
        input        invert;
        input [10:0] chip_value;
        input [12:0] triple;
        input [1:0]  place;
        reg   [2:0]  size;
        reg          one;
        reg          two;
        reg          three;
        reg          four;
        reg   [12:0] multiple;
        begin
            size = digit[2:0] ^ {3{digit[3]}};
            one = ~size[2] & (size[1] ^ size[0]);
            two = (~size[2] & size[1] & size[0]) | (size[2] & ~size[1] & ~size[0]);
            three = size[2] & (size[1] ^ size[0]);
            four = size[2] & size[1] & size[0];
            multiple = ({13{one}} & {{2{chip_value[10]}}, chip_value})
                     | ({13{two}} & {chip_value[10], chip_value, 1'b0})
                     | ({13{three}} & triple)
                     | ({13{four}} & {chip_value, 2'b00});
            multiple = multiple ^ {13{digit[3] ^ invert}};
            booth_row = {8'd0, ~multiple[12], multiple[11:0]} << (3 * place);
        end
    endfunction

    // Take back the three sign offsets of the rows
    localparam [20:0] SIGN_OFFSET = 21'h1b7000;

    wire [9:0]  weight_digits = {weight_held, 1'b0};
    wire [20:0] carry = {14'd0, weight_held[8] ^ negate_held, 2'd0, weight_held[5] ^ negate_held, 2'd0, weight_held[2] ^ negate_held};

    wire [20:0] sum = booth_row(weight_digits[3:0], negate_held, chip_held, chip_triple, 2'd0)
                    + booth_row(weight_digits[6:3], negate_held, chip_held, chip_triple, 2'd1)
                    + booth_row(weight_digits[9:6], negate_held, chip_held, chip_triple, 2'd2)
                    + carry
                    + SIGN_OFFSET;

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 20'sd0;
        end else begin
            product <= sum[19:0];
        end
    end

endmodule
