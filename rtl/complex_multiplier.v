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

    output reg  signed [19:0] product_real,
    output reg  signed [19:0] product_imag
);

    reg [77:0] real_multiples;
    reg [77:0] imag_multiples;
    reg [2:0]  weight_i_sign;
    reg [2:0]  weight_q_sign;

    wire operand_clk;
    wire product_clk;

    clock_gate u_operand_gate (.clk(clk), .enable(operand_enable), .scan_en(scan_en), .gated_clk(operand_clk));
    clock_gate u_product_gate (.clk(clk), .enable(product_enable), .scan_en(scan_en), .gated_clk(product_clk));

    // One radix-8 Booth multiple: weight digit {sign, b2, b1, b0} times a chip sum
    // A negative digit inverts the multiple, and booth_carry adds the missing one at the row's lowest bit.
    function [12:0] booth_multiple;
        input [3:0]  digit;
        input        invert;
        input [10:0] chip;
        input [12:0] triple;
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
            multiple = ({13{one}} & {{2{chip[10]}}, chip})
                     | ({13{two}} & {chip[10], chip, 1'b0})
                     | ({13{three}} & triple)
                     | ({13{four}} & {chip, 2'b00});
            booth_multiple = multiple ^ {13{digit[3] ^ invert}};
        end
    endfunction

    function [38:0] booth_multiples;
        input [8:0]  weight;
        input        invert;
        input [10:0] chip;
        input [12:0] triple;
        reg   [9:0]  digits;
        begin
            digits = {weight, 1'b0};
            booth_multiples = {booth_multiple(digits[9:6], invert, chip, triple),
                               booth_multiple(digits[6:3], invert, chip, triple),
                               booth_multiple(digits[3:0], invert, chip, triple)};
        end
    endfunction

    // Register the Booth multiples of both parts
    // The digits are decoded and the multiples selected a cycle ahead of the
    // adder tree, so that the product stage holds the tree alone.
    wire signed [12:0] chip_i_triple = chip_i + (chip_i <<< 1);
    wire signed [12:0] chip_q_triple = chip_q + (chip_q <<< 1);

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            real_multiples <= 78'd0;
            imag_multiples <= 78'd0;
            weight_i_sign <= 3'd0;
            weight_q_sign <= 3'd0;
        end else begin
            real_multiples <= {booth_multiples(weight_q, 1'b0, chip_q, chip_q_triple),
                               booth_multiples(weight_i, 1'b0, chip_i, chip_i_triple)};
            imag_multiples <= {booth_multiples(weight_q, 1'b1, chip_i, chip_i_triple),
                               booth_multiples(weight_i, 1'b0, chip_q, chip_q_triple)};
            weight_i_sign <= {weight_i[8], weight_i[5], weight_i[2]};
            weight_q_sign <= {weight_q[8], weight_q[5], weight_q[2]};
        end
    end

    // Place a multiple at three times its digit's place
    // The row's sign bit is inverted instead of extended, and SIGN_OFFSET takes
    // back the six offsets that this adds.
    function [20:0] booth_row;
        input [12:0] multiple;
        input [1:0]  place;
        begin
            booth_row = {8'd0, ~multiple[12], multiple[11:0]} << (3 * place);
        end
    endfunction

    localparam [20:0] SIGN_OFFSET = 21'h16e000;

    function [20:0] booth_carry;
        input [2:0] sign;
        input       invert;
        begin
            booth_carry = {12'd0, sign[2] ^ invert, 2'd0, sign[1] ^ invert, 2'd0, sign[0] ^ invert};
        end
    endfunction

    // Sum both products of a part in one tree
    // A weight stays within 248 and a chip sum within 640 in magnitude, so each
    // part stays within 317,440 and the low 20 bits of the 21-bit sums are exact.
    function [20:0] part_sum;
        input [77:0] multiples;
        input [2:0]  first_sign;
        input [2:0]  second_sign;
        input        invert;
        begin
            part_sum = booth_row(multiples[12:0], 2'd0)
                     + booth_row(multiples[25:13], 2'd1)
                     + booth_row(multiples[38:26], 2'd2)
                     + booth_row(multiples[51:39], 2'd0)
                     + booth_row(multiples[64:52], 2'd1)
                     + booth_row(multiples[77:65], 2'd2)
                     + booth_carry(first_sign, 1'b0)
                     + booth_carry(second_sign, invert)
                     + SIGN_OFFSET;
        end
    endfunction

    wire [20:0] real_sum = part_sum(real_multiples, weight_i_sign, weight_q_sign, 1'b0);
    wire [20:0] imag_sum = part_sum(imag_multiples, weight_i_sign, weight_q_sign, 1'b1);

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_real <= 20'sd0;
            product_imag <= 20'sd0;
        end else begin
            product_real <= real_sum[19:0];
            product_imag <= imag_sum[19:0];
        end
    end

endmodule
