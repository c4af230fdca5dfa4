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

    reg signed [8:0]  weight_i_held;
    reg signed [8:0]  weight_q_held;
    reg signed [10:0] chip_i_held;
    reg signed [10:0] chip_q_held;
    reg signed [12:0] chip_i_triple;
    reg signed [12:0] chip_q_triple;

    wire operand_clk;
    wire product_clk;

    clock_gate u_operand_gate (.clk(clk), .enable(operand_enable), .scan_en(scan_en), .gated_clk(operand_clk));
    clock_gate u_product_gate (.clk(clk), .enable(product_enable), .scan_en(scan_en), .gated_clk(product_clk));

    // Register the operands, with three times each chip sum for the radix-8 rows
    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_i_held <= 9'sd0;
            weight_q_held <= 9'sd0;
            chip_i_held <= 11'sd0;
            chip_q_held <= 11'sd0;
            chip_i_triple <= 13'sd0;
            chip_q_triple <= 13'sd0;
        end else begin
            weight_i_held <= weight_i;
            weight_q_held <= weight_q;
            chip_i_held <= chip_i;
            chip_q_held <= chip_q;
            chip_i_triple <= chip_i + (chip_i <<< 1);
            chip_q_triple <= chip_q + (chip_q <<< 1);
        end
    end

    // One radix-8 Booth row: weight digit {sign, b2, b1, b0} times a chip sum, shifted by three times the digit's place
    // A negative digit inverts the row, and booth_carry adds the missing one at the row's lowest bit. The row's
    // sign bit is inverted instead of extended, and SIGN_OFFSET takes back the six offsets that this adds.
    function [20:0] booth_row;
        input [3:0]  digit;
        input        invert;
        input [10:0] chip;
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
            multiple = ({13{one}} & {{2{chip[10]}}, chip})
                     | ({13{two}} & {chip[10], chip, 1'b0})
                     | ({13{three}} & triple)
                     | ({13{four}} & {chip, 2'b00});
            multiple = multiple ^ {13{digit[3] ^ invert}};
            booth_row = {8'd0, ~multiple[12], multiple[11:0]} << (3 * place);
        end
    endfunction

    localparam [20:0] SIGN_OFFSET = 21'h16e000;

    function [20:0] booth_carry;
        input [8:0] weight;
        input       invert;
        begin
            booth_carry = {12'd0, weight[8] ^ invert, 2'd0, weight[5] ^ invert, 2'd0, weight[2] ^ invert};
        end
    endfunction

    // Sum both products of each part in one tree, from the three digits of each weight
    // A weight stays within 248 and a chip sum within 640 in magnitude, so each
    // part stays within 317,440 and the low 20 bits of the 21-bit sums are exact.
    wire [9:0] weight_i_digits = {weight_i_held, 1'b0};
    wire [9:0] weight_q_digits = {weight_q_held, 1'b0};

    wire [20:0] real_sum = booth_row(weight_i_digits[3:0], 1'b0, chip_i_held, chip_i_triple, 2'd0)
                         + booth_row(weight_i_digits[6:3], 1'b0, chip_i_held, chip_i_triple, 2'd1)
                         + booth_row(weight_i_digits[9:6], 1'b0, chip_i_held, chip_i_triple, 2'd2)
                         + booth_row(weight_q_digits[3:0], 1'b0, chip_q_held, chip_q_triple, 2'd0)
                         + booth_row(weight_q_digits[6:3], 1'b0, chip_q_held, chip_q_triple, 2'd1)
                         + booth_row(weight_q_digits[9:6], 1'b0, chip_q_held, chip_q_triple, 2'd2)
                         + booth_carry(weight_i_held, 1'b0)
                         + booth_carry(weight_q_held, 1'b0)
                         + SIGN_OFFSET;

    wire [20:0] imag_sum = booth_row(weight_i_digits[3:0], 1'b0, chip_q_held, chip_q_triple, 2'd0)
                         + booth_row(weight_i_digits[6:3], 1'b0, chip_q_held, chip_q_triple, 2'd1)
                         + booth_row(weight_i_digits[9:6], 1'b0, chip_q_held, chip_q_triple, 2'd2)
                         + booth_row(weight_q_digits[3:0], 1'b1, chip_i_held, chip_i_triple, 2'd0)
                         + booth_row(weight_q_digits[6:3], 1'b1, chip_i_held, chip_i_triple, 2'd1)
                         + booth_row(weight_q_digits[9:6], 1'b1, chip_i_held, chip_i_triple, 2'd2)
                         + booth_carry(weight_i_held, 1'b0)
                         + booth_carry(weight_q_held, 1'b1)
                         + SIGN_OFFSET;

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
