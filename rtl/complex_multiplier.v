// Time-shared complex multiplier

module complex_multiplier (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               operand_enable,
    input  wire               product_enable,
    input  wire               phase,
    input  wire signed [8:0]  weight_i,
    input  wire signed [8:0]  weight_q,
    input  wire signed [10:0] chip_i,
    input  wire signed [10:0] chip_q,

    output reg  signed [20:0] product0,
    output reg  signed [20:0] product1
);

    reg signed [8:0]  weight_i_held;
    reg signed [8:0]  weight_q_held;
    reg signed [10:0] operand0;
    reg signed [10:0] operand1;

    wire operand_clk;
    wire product_clk;

    clock_gate u_operand_gate (.clk(clk), .enable(operand_enable), .scan_en(scan_en), .gated_clk(operand_clk));
    clock_gate u_product_gate (.clk(clk), .enable(product_enable), .scan_en(scan_en), .gated_clk(product_clk));

    // Register the operands so that the multiply starts from flops
    // Phase 0 gives wI*hI and wQ*hQ, phase 1 gives wI*hQ and wQ*hI
    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_i_held <= 9'sd0;
            weight_q_held <= 9'sd0;
            operand0 <= 11'sd0;
            operand1 <= 11'sd0;
        end else begin
            weight_i_held <= weight_i;
            weight_q_held <= weight_q;
            operand0 <= phase ? chip_q : chip_i;
            operand1 <= phase ? chip_i : chip_q;
        end
    end

    // Register both products
    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product0 <= 21'sd0;
            product1 <= 21'sd0;
        end else begin
            product0 <= weight_i_held * operand0;
            product1 <= weight_q_held * operand1;
        end
    end

endmodule
