// Time-shared complex multiplier

module complex_multiplier (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               operand_enable,
    input  wire               product_enable,
    input  wire signed [8:0]  weight_i,
    input  wire signed [8:0]  weight_q,
    input  wire signed [10:0] chip_i,
    input  wire signed [10:0] chip_q,

    output reg  signed [20:0] product_real,
    output reg  signed [20:0] product_imag
);

    reg signed [8:0]  weight_i_held;
    reg signed [8:0]  weight_q_held;
    reg signed [10:0] chip_i_held;
    reg signed [10:0] chip_q_held;

    wire operand_clk;
    wire product_clk;

    clock_gate u_operand_gate (.clk(clk), .enable(operand_enable), .scan_en(scan_en), .gated_clk(operand_clk));
    clock_gate u_product_gate (.clk(clk), .enable(product_enable), .scan_en(scan_en), .gated_clk(product_clk));

    // Register the operands so that the multiply starts from flops
    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_i_held <= 9'sd0;
            weight_q_held <= 9'sd0;
            chip_i_held <= 11'sd0;
            chip_q_held <= 11'sd0;
        end else begin
            weight_i_held <= weight_i;
            weight_q_held <= weight_q;
            chip_i_held <= chip_i;
            chip_q_held <= chip_q;
        end
    end

    // One radix-4 Booth row of a weight digit {high, middle, low} times a chip sum, shifted by twice the digit's place
    // A negative digit inverts the row, and booth_carry adds the missing one at the row's lowest bit. The row's
    // sign bit is inverted instead of extended, and SIGN_OFFSET takes back the ten offsets that this adds.
    function [20:0] booth_row;
        input [2:0]  digit;
        input        invert;
        input [10:0] chip;
        input [2:0]  place;
        reg          one;
        reg          two;
        reg   [12:0] multiple;
        begin
            one = digit[1] ^ digit[0];
            two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
            multiple = one ? {{2{chip[10]}}, chip} : (two ? {chip[10], chip, 1'b0} : 13'd0);
            multiple = multiple ^ {13{digit[2] ^ invert}};
            booth_row = {8'd0, ~multiple[12], multiple[11:0]} << (2 * place);
        end
    endfunction

    localparam [20:0] SIGN_OFFSET = 21'h156000;

    function [20:0] booth_carry;
        input [8:0] weight;
        input       invert;
        begin
            booth_carry = {12'd0, weight[8] ^ invert, 1'b0, weight[7] ^ invert, 1'b0, weight[5] ^ invert, 1'b0,
                           weight[3] ^ invert, 1'b0, weight[1] ^ invert};
        end
    endfunction

    // Sum both products of each part in one tree, from the five digits of each weight
    // Both parts stay within 20 bits, so the 21-bit sums are exact.
    wire [10:0] weight_i_digits = {weight_i_held[8], weight_i_held, 1'b0};
    wire [10:0] weight_q_digits = {weight_q_held[8], weight_q_held, 1'b0};

    wire [20:0] real_sum = booth_row(weight_i_digits[2:0], 1'b0, chip_i_held, 3'd0)
                         + booth_row(weight_i_digits[4:2], 1'b0, chip_i_held, 3'd1)
                         + booth_row(weight_i_digits[6:4], 1'b0, chip_i_held, 3'd2)
                         + booth_row(weight_i_digits[8:6], 1'b0, chip_i_held, 3'd3)
                         + booth_row(weight_i_digits[10:8], 1'b0, chip_i_held, 3'd4)
                         + booth_row(weight_q_digits[2:0], 1'b0, chip_q_held, 3'd0)
                         + booth_row(weight_q_digits[4:2], 1'b0, chip_q_held, 3'd1)
                         + booth_row(weight_q_digits[6:4], 1'b0, chip_q_held, 3'd2)
                         + booth_row(weight_q_digits[8:6], 1'b0, chip_q_held, 3'd3)
                         + booth_row(weight_q_digits[10:8], 1'b0, chip_q_held, 3'd4)
                         + booth_carry(weight_i_held, 1'b0)
                         + booth_carry(weight_q_held, 1'b0)
                         + SIGN_OFFSET;

    wire [20:0] imag_sum = booth_row(weight_i_digits[2:0], 1'b0, chip_q_held, 3'd0)
                         + booth_row(weight_i_digits[4:2], 1'b0, chip_q_held, 3'd1)
                         + booth_row(weight_i_digits[6:4], 1'b0, chip_q_held, 3'd2)
                         + booth_row(weight_i_digits[8:6], 1'b0, chip_q_held, 3'd3)
                         + booth_row(weight_i_digits[10:8], 1'b0, chip_q_held, 3'd4)
                         + booth_row(weight_q_digits[2:0], 1'b1, chip_i_held, 3'd0)
                         + booth_row(weight_q_digits[4:2], 1'b1, chip_i_held, 3'd1)
                         + booth_row(weight_q_digits[6:4], 1'b1, chip_i_held, 3'd2)
                         + booth_row(weight_q_digits[8:6], 1'b1, chip_i_held, 3'd3)
                         + booth_row(weight_q_digits[10:8], 1'b1, chip_i_held, 3'd4)
                         + booth_carry(weight_i_held, 1'b0)
                         + booth_carry(weight_q_held, 1'b1)
                         + SIGN_OFFSET;

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_real <= 21'sd0;
            product_imag <= 21'sd0;
        end else begin
            product_real <= real_sum;
            product_imag <= imag_sum;
        end
    end

endmodule
