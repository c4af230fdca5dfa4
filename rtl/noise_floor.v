// Per-beam noise floor

module noise_floor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  phase,
    input  wire [39:0] pulse_sums,
    input  wire [3:0]  noise_shift,
    input  wire [7:0]  noise_minimum,
    output wire [63:0] floors,
    output wire [15:0] test_floor
);

    reg  [63:0] floor_value;
    wire        measure;
    wire [1:0]  measure_beam;
    reg  [15:0] current;
    reg  [9:0]  sum;
    wire signed [16:0] difference;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [16:0] step;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         update;
    reg  [1:0]  beam;
    reg  [15:0] step_q;
    reg  [15:0] target;
    wire [15:0] updated;
    wire [15:0] minimum;

    // Take NOISE in phase 1, ahead of beam 0, so that every beam of a vector uses the same fields
    reg [3:0] vector_shift;
    reg [7:0] vector_minimum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_shift   <= 4'd0;
            vector_minimum <= 8'd0;
        end else if (phase == 4'd1) begin
            vector_shift   <= noise_shift;
            vector_minimum <= noise_minimum;
        end
    end

    // Phases 2 to 5 measure beams 0 to 3 and the next cycle writes, in time for each beam's test
    assign measure      = (phase >= 4'd2) && (phase <= 4'd5);
    assign measure_beam = phase[1:0] - 2'd2;

    always @(*) begin
        case (measure_beam)
            2'd1:    current = floor_value[31:16];
            2'd2:    current = floor_value[47:32];
            2'd3:    current = floor_value[63:48];
            default: current = floor_value[15:0];
        endcase
    end

    always @(*) begin
        case (measure_beam)
            2'd1:    sum = pulse_sums[19:10];
            2'd2:    sum = pulse_sums[29:20];
            2'd3:    sum = pulse_sums[39:30];
            default: sum = pulse_sums[9:0];
        endcase
    end

    // Move the floor toward the new chip sum by 2^-k of the gap
    assign difference = {3'b000, sum, 4'b0000} - {1'b0, current};
    assign step       = difference >>> vector_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update <= 1'b0;
            beam   <= 2'd0;
            step_q <= 16'd0;
            target <= 16'd0;
        end else begin
            update <= measure;
            beam   <= measure_beam;
            step_q <= step[15:0];
            target <= current;
        end
    end

    assign updated = target + step_q;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_beam
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    floor_value[16*index+15:16*index] <= 16'd0;
                end else if (update && (beam == index)) begin
                    floor_value[16*index+15:16*index] <= updated;
                end
            end
        end
    endgenerate

    // Give the test the new floor of the beam being written, held at the configured minimum
    assign minimum    = {4'd0, vector_minimum, 4'd0};
    assign test_floor = (updated > minimum) ? updated : minimum;
    assign floors     = floor_value;

endmodule
