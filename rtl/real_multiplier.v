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

    reg [38:0] multiples;
    reg [2:0]  carries;

    wire operand_clk;
    wire product_clk;

    clock_gate u_operand_gate (.clk(clk), .enable(operand_enable), .scan_en(scan_en), .gated_clk(operand_clk));
    clock_gate u_product_gate (.clk(clk), .enable(product_enable), .scan_en(scan_en), .gated_clk(product_clk));

    // One radix-8 Booth multiple, as in the complex multiplier
    function [12:0] booth_multiple;
        input [3:0]  digit;
        input        invert;
        input [10:0] chip_value;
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
            multiple = ({13{one}} & {{2{chip_value[10]}}, chip_value})
                     | ({13{two}} & {chip_value[10], chip_value, 1'b0})
                     | ({13{three}} & triple)
                     | ({13{four}} & {chip_value, 2'b00});
            booth_multiple = multiple ^ {13{digit[3] ^ invert}};
        end
    endfunction

    // Register the three multiples, negated where asked
    wire [9:0]         weight_digits = {weight, 1'b0};
    wire signed [12:0] chip_triple = chip + (chip <<< 1);

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiples <= 39'd0;
            carries <= 3'd0;
        end else begin
            multiples <= {booth_multiple(weight_digits[9:6], negate, chip, chip_triple),
                          booth_multiple(weight_digits[6:3], negate, chip, chip_triple),
                          booth_multiple(weight_digits[3:0], negate, chip, chip_triple)};
            carries <= {weight[8], weight[5], weight[2]} ^ {3{negate}};
        end
    end

    // Take back the three sign offsets of the rows
    localparam [20:0] SIGN_OFFSET = 21'h1b7000;

    wire [20:0] carry = {14'd0, carries[2], 2'd0, carries[1], 2'd0, carries[0]};

    wire [20:0] sum = {8'd0, ~multiples[12], multiples[11:0]}
                    + {5'd0, ~multiples[25], multiples[24:13], 3'd0}
                    + {2'd0, ~multiples[38], multiples[37:26], 6'd0}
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
