// Beam combining and bit decision

module chip_combiner (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         pass_start,
    input  wire [7:0]   pass_conf,
    input  wire [111:0] b_bits,

    input  wire [447:0] chip_sum,
    input  wire         weight_load,
    input  wire         chip_load,
    input  wire [6:0]   chip_bit,
    input  wire         chip_second,

    output wire [111:0] result_bits,
    output wire [111:0] result_conf,
    output reg          result_any,
    output reg  [6:0]   result_first,
    output reg  [6:0]   result_last,
    output wire         busy
);

    wire [351:0] chip_hold;
    wire [287:0] weight_input;
    wire [287:0] weight;
    reg          weight_present;
    reg  [7:0]   confidence_fraction;

    reg          product_active;
    reg  [2:0]   product_step;
    reg  [4:0]   product_select;
    reg          operand_valid;
    reg  [2:0]   operand_step;
    reg          sum_valid;
    reg  [2:0]   sum_step;
    reg          sum_first;
    reg          last_to_real;
    reg          last_to_imag;
    reg  [7:0]   tag_hold;
    reg  [7:0]   tag_sum;
    reg  [7:0]   tag_total;
    reg          total_valid;
    reg  signed [23:0] total_real;
    reg  signed [23:0] total_imag;
    reg  [7:0]   tag_absolute;
    reg          absolute_valid;
    reg  [22:0]  absolute_real;
    reg  [22:0]  absolute_imag;
    reg  [7:0]   tag_magnitude;
    reg          magnitude_valid;
    reg  [22:0]  magnitude;
    reg  [22:0]  first_magnitude;
    reg  [6:0]   decision_bit;
    reg  [13:0]  decision_byte;
    reg  [7:0]   decision_lane;
    reg          decision_value;
    reg          decision_own;
    reg  [22:0]  decision_difference;
    reg  [23:0]  decision_sum;
    reg  [31:0]  threshold_acc;
    reg  [7:0]   assembled_bits;
    reg  [7:0]   assembled_conf;
    reg          serial_active;
    reg  [2:0]   serial_step;
    reg  [7:0]   fraction_bits;
    reg          decision_ready;

    wire [59:0]  unit_real;
    wire [59:0]  unit_imag;
    wire [19:0]  last_product;

    wire hold_clk;
    wire weight_clk;
    wire total_clk;
    wire absolute_clk;
    wire magnitude_clk;
    wire first_clk;
    wire decision_clk;
    wire threshold_clk;
    wire result_clk;

    wire second_valid = magnitude_valid & tag_magnitude[7];
    wire first_valid = magnitude_valid & ~tag_magnitude[7];
    wire decision_write = decision_ready & weight_present;

    clock_gate u_hold_gate (.clk(clk), .enable(chip_load), .scan_en(scan_en), .gated_clk(hold_clk));
    clock_gate u_weight_gate (.clk(clk), .enable(weight_load), .scan_en(scan_en), .gated_clk(weight_clk));
    clock_gate u_total_gate (.clk(clk), .enable(sum_valid), .scan_en(scan_en), .gated_clk(total_clk));
    clock_gate u_absolute_gate (.clk(clk), .enable(total_valid), .scan_en(scan_en), .gated_clk(absolute_clk));
    clock_gate u_magnitude_gate (.clk(clk), .enable(absolute_valid), .scan_en(scan_en), .gated_clk(magnitude_clk));
    clock_gate u_first_gate (.clk(clk), .enable(first_valid), .scan_en(scan_en), .gated_clk(first_clk));
    clock_gate u_decision_gate (.clk(clk), .enable(second_valid), .scan_en(scan_en), .gated_clk(decision_clk));
    clock_gate u_threshold_gate (.clk(clk), .enable(serial_active | second_valid), .scan_en(scan_en), .gated_clk(threshold_clk));
    clock_gate u_result_gate (.clk(clk), .enable(decision_write), .scan_en(scan_en), .gated_clk(result_clk));

    // Load chip sums and beam weights
    genvar component;
    generate
        for (component = 0; component < 32; component = component + 1) begin : g_component
            reg [10:0] hold;
            reg [8:0] component_weight;

            always @(posedge hold_clk or negedge rst_n) begin
                if (!rst_n) begin
                    hold <= 11'd0;
                end else begin
                    hold <= chip_sum[14*component+10:14*component];
                end
            end

            always @(posedge weight_clk or negedge rst_n) begin
                if (!rst_n) begin
                    component_weight <= 9'd0;
                end else begin
                    component_weight <= weight_input[9*component+8:9*component];
                end
            end

            assign weight_input[9*component+8:9*component] = chip_sum[14*component+8:14*component];
            assign chip_hold[11*component+10:11*component] = hold;
            assign weight[9*component+8:9*component] = component_weight;
        end
    endgenerate

    // Note whether the signature holds any energy
    // A residual of zero over B's preamble gives a weight of zero on every beam,
    // and every chip magnitude of the pass is then zero. Such a pass decides no bit.
    always @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_present <= 1'b0;
        end else begin
            weight_present <= |weight_input;
        end
    end

    // Run five product cycles per chip
    // Chips come at least five reads apart, so a chip's last step meets the
    // next chip's load at the earliest.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_active <= 1'b0;
            product_step <= 3'd0;
            operand_valid <= 1'b0;
            operand_step <= 3'd0;
            sum_valid <= 1'b0;
            sum_step <= 3'd0;
            sum_first <= 1'b1;
            last_to_real <= 1'b1;
            last_to_imag <= 1'b0;
            product_select <= 5'd0;
            tag_hold <= 8'd0;
            tag_sum <= 8'd0;
            confidence_fraction <= 8'd0;
        end else begin
            if (pass_start) begin
                confidence_fraction <= pass_conf;
            end
            if (chip_load) begin
                product_active <= 1'b1;
                product_step <= 3'd0;
                product_select <= 5'd1;
                tag_hold <= {chip_second, chip_bit};
            end else if (product_active) begin
                product_step <= product_step + 3'd1;
                product_select <= {product_select[3:0], 1'b0};
                if (product_step == 3'd4) begin
                    product_active <= 1'b0;
                end
            end
            operand_valid <= product_active;
            operand_step <= product_step;
            sum_valid <= operand_valid;
            sum_step <= operand_step;

            // Decode the sum's selects a cycle early
            sum_first <= (operand_step == 3'd0);
            last_to_real <= (operand_step[2:1] == 2'd0);
            last_to_imag <= (operand_step[2:1] == 2'd1);

            // Move the tag on before the next chip can load
            if (product_active & (product_step == 3'd4)) begin
                tag_sum <= tag_hold;
            end
        end
    end

    // Take beams 0 to 14 five to a unit, one a step
    genvar unit;
    generate
        for (unit = 0; unit < 3; unit = unit + 1) begin : g_unit
            reg  [4:0]  select;
            reg  [8:0]  weight_i;
            reg  [8:0]  weight_q;
            reg  [10:0] chip_i;
            reg  [10:0] chip_q;
            integer     step;

            // Keep a copy of the one-hot step in each unit
            // Each copy drives only its own unit's operand selects. Without the
            // keep attribute, synthesis merges the copies into one register.
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    select <= 5'd0;
                end else if (chip_load) begin
                    select <= 5'd1;
                end else if (product_active) begin
                    select <= {select[3:0], 1'b0};
                end
            end

            // Select the step's operands
            always @(*) begin
                weight_i = 9'd0;
                weight_q = 9'd0;
                chip_i = 11'd0;
                chip_q = 11'd0;
                for (step = 0; step < 5; step = step + 1) begin
                    weight_i = weight_i | ({9{select[step]}} & weight[9*(10*unit+2*step)+:9]);
                    weight_q = weight_q | ({9{select[step]}} & weight[9*(10*unit+2*step+1)+:9]);
                    chip_i = chip_i | ({11{select[step]}} & chip_hold[11*(10*unit+2*step)+:11]);
                    chip_q = chip_q | ({11{select[step]}} & chip_hold[11*(10*unit+2*step+1)+:11]);
                end
            end

            complex_multiplier u_multiplier (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .operand_enable (product_active),
                .product_enable (operand_valid),
                .weight_i       (weight_i),
                .weight_q       (weight_q),
                .chip_i         (chip_i),
                .chip_q         (chip_q),
                .product_real   (unit_real[20*unit+19:20*unit]),
                .product_imag   (unit_imag[20*unit+19:20*unit])
            );
        end
    endgenerate

    // Take beam 15 one real product a step: wi*hi and wq*hq to the real part, then wi*hq and -wq*hi to the imaginary part
    real_multiplier u_last_multiplier (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .operand_enable (product_active),
        .product_enable (operand_valid),
        .negate         (product_select[3]),
        .weight         ((product_select[1] | product_select[3]) ? weight[9*31+:9] : weight[9*30+:9]),
        .chip           ((product_select[1] | product_select[2]) ? chip_hold[11*31+:11] : chip_hold[11*30+:11]),
        .product        (last_product)
    );

    // Add in two halves, with the upper half summed for both carries
    // Area mapping makes a plain adder a ripple chain of about 0.2 ns a bit at
    // the slow corner, which leaves a 24-bit sum short of 3 ns of slack. The
    // second upper sum is written as ~(~a + ~b), which equals a + b + 1, so that
    // synthesis cannot share one adder between the two.
    function [23:0] split_add;
        input [23:0] a;
        input [23:0] b;
        input        carry;
        reg   [12:0] low;
        reg   [11:0] high_clear;
        reg   [11:0] high_set;
        begin
            low = {1'b0, a[11:0]} + {1'b0, b[11:0]} + {12'd0, carry};
            high_clear = a[23:12] + b[23:12];
            high_set = ~(~a[23:12] + ~b[23:12]);
            split_add = {low[12] ? high_set : high_clear, low[11:0]};
        end
    endfunction

    // Reduce three words to a carry word and a sum word
    function [47:0] carry_save;
        input [23:0] a;
        input [23:0] b;
        input [23:0] c;
        reg   [23:0] majority;
        begin
            majority = (a & b) | (a & c) | (b & c);
            carry_save = {majority[22:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    // Add the units into the totals over the five beam steps
    // A weight stays within 248 and a chip sum within 640 in magnitude, so a
    // total stays within 5,079,040 and its magnitude below 2^23.
    function signed [23:0] widen;
        input [19:0] value;
        begin
            widen = {{4{value[19]}}, value};
        end
    endfunction

    wire signed [23:0] real_base = sum_first ? 24'sd0 : total_real;
    wire signed [23:0] imag_base = sum_first ? 24'sd0 : total_imag;
    wire [19:0] last_real = last_to_real ? last_product : 20'd0;
    wire [19:0] last_imag = last_to_imag ? last_product : 20'd0;

    // Reduce the five words of each part to two
    wire [47:0] real_units = carry_save(widen(unit_real[19:0]), widen(unit_real[39:20]), widen(unit_real[59:40]));
    wire [47:0] real_partial = carry_save(real_units[23:0], real_base, widen(last_real));
    wire [47:0] real_words = carry_save(real_partial[23:0], real_partial[47:24], real_units[47:24]);
    wire [47:0] imag_units = carry_save(widen(unit_imag[19:0]), widen(unit_imag[39:20]), widen(unit_imag[59:40]));
    wire [47:0] imag_partial = carry_save(imag_units[23:0], imag_base, widen(last_imag));
    wire [47:0] imag_words = carry_save(imag_partial[23:0], imag_partial[47:24], imag_units[47:24]);

    always @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            total_real <= 24'sd0;
            total_imag <= 24'sd0;
        end else begin
            total_real <= split_add(real_words[23:0], real_words[47:24], 1'b0);
            total_imag <= split_add(imag_words[23:0], imag_words[47:24], 1'b0);
        end
    end

    // Take the absolute parts
    wire [23:0] negated_real = 24'd0 - total_real;
    wire [23:0] negated_imag = 24'd0 - total_imag;

    always @(posedge absolute_clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_real <= 23'd0;
            absolute_imag <= 23'd0;
        end else begin
            absolute_real <= total_real[23] ? negated_real[22:0] : total_real[22:0];
            absolute_imag <= total_imag[23] ? negated_imag[22:0] : total_imag[22:0];
        end
    end

    // Form both orders of the magnitude and keep the one of the larger part
    wire        real_larger = absolute_real > absolute_imag;
    wire [22:0] real_major = absolute_real + {1'b0, absolute_imag[22:1]};
    wire [22:0] imag_major = absolute_imag + {1'b0, absolute_real[22:1]};

    always @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= 23'd0;
        end else begin
            magnitude <= real_larger ? real_major : imag_major;
        end
    end

    // Compare the two chips of a bit from both differences
    wire [23:0] first_minus_second = split_add({1'b0, first_magnitude}, ~{1'b0, magnitude}, 1'b1);
    wire [23:0] second_minus_first = split_add({1'b0, magnitude}, ~{1'b0, first_magnitude}, 1'b1);
    wire        first_larger = second_minus_first[23];

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_magnitude <= 23'd0;
        end else begin
            first_magnitude <= magnitude;
        end
    end

    always @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_bit <= 7'd0;
            decision_byte <= 14'd0;
            decision_lane <= 8'd0;
            decision_value <= 1'b0;
            decision_own <= 1'b0;
            decision_difference <= 23'd0;
            decision_sum <= 24'd0;
        end else begin
            decision_bit <= tag_magnitude[6:0];
            decision_byte <= 14'd1 << tag_magnitude[6:3];
            decision_lane <= 8'd1 << tag_magnitude[2:0];
            decision_value <= first_larger;
            decision_own <= b_bits[tag_magnitude[6:0]];
            decision_difference <= first_minus_second[23] ? second_minus_first[22:0] : first_minus_second[22:0];
            decision_sum <= split_add({1'b0, first_magnitude}, {1'b0, magnitude}, 1'b0);
        end
    end

    // Multiply the sum by the fraction one bit a cycle, most significant first
    wire [31:0] threshold_add = fraction_bits[7] ? {8'd0, decision_sum} : 32'd0;

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_acc <= 32'd0;
        end else begin
            if (second_valid) begin
                threshold_acc <= 32'd0;
            end else begin
                threshold_acc <= {threshold_acc[30:0], 1'b0} + threshold_add;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_total <= 8'd0;
            total_valid <= 1'b0;
            tag_absolute <= 8'd0;
            absolute_valid <= 1'b0;
            tag_magnitude <= 8'd0;
            magnitude_valid <= 1'b0;
            serial_active <= 1'b0;
            serial_step <= 3'd0;
            fraction_bits <= 8'd0;
            decision_ready <= 1'b0;
        end else begin
            total_valid <= sum_valid & (sum_step == 3'd4);
            if (sum_valid & (sum_step == 3'd4)) begin
                tag_total <= tag_sum;
            end
            absolute_valid <= total_valid;
            if (total_valid) begin
                tag_absolute <= tag_total;
            end
            magnitude_valid <= absolute_valid;
            if (absolute_valid) begin
                tag_magnitude <= tag_absolute;
            end
            decision_ready <= 1'b0;
            if (second_valid) begin
                serial_active <= 1'b1;
                serial_step <= 3'd0;
                fraction_bits <= confidence_fraction;
            end else if (serial_active) begin
                serial_step <= serial_step + 3'd1;
                fraction_bits <= {fraction_bits[6:0], 1'b0};
                if (serial_step == 3'd7) begin
                    serial_active <= 1'b0;
                    decision_ready <= 1'b1;
                end
            end
        end
    end

    // Write each decided bit, and keep the range of decided bits, which is contiguous and in order
    // A tie keeps B's own bit, because chips without energy tie at zero and would
    // otherwise give the word of zeros, which passes parity. A tie is low-confidence
    // also where the threshold rounds to zero.
    wire       tie = (decision_difference == 23'd0);
    wire       low_confidence = ({1'b0, decision_difference} < threshold_acc[31:8]) | tie;
    wire       bit_value = tie ? decision_own : decision_value;
    wire [7:0] merged_bits = (assembled_bits & ~decision_lane) | ({8{bit_value}} & decision_lane);
    wire [7:0] merged_conf = (assembled_conf & ~decision_lane) | ({8{low_confidence}} & decision_lane);

    // Build each byte in one register and copy it whole into its place
    // The other bits of a byte hold older decisions or stale values, and only
    // the bits from result_first to result_last are defined.
    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            assembled_bits <= 8'd0;
            assembled_conf <= 8'd0;
        end else begin
            assembled_bits <= merged_bits;
            assembled_conf <= merged_conf;
        end
    end

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 14; byte_index = byte_index + 1) begin : g_result
            wire      byte_clk;
            reg [7:0] byte_bits;
            reg [7:0] byte_conf;

            clock_gate u_byte_gate (.clk(clk), .enable(decision_write & decision_byte[byte_index]), .scan_en(scan_en), .gated_clk(byte_clk));

            always @(posedge byte_clk or negedge rst_n) begin
                if (!rst_n) begin
                    byte_bits <= 8'd0;
                    byte_conf <= 8'd0;
                end else begin
                    byte_bits <= merged_bits;
                    byte_conf <= merged_conf;
                end
            end

            assign result_bits[8*byte_index+:8] = byte_bits;
            assign result_conf[8*byte_index+:8] = byte_conf;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_any <= 1'b0;
            result_first <= 7'd0;
            result_last <= 7'd0;
        end else begin
            if (pass_start) begin
                result_any <= 1'b0;
            end else if (decision_write) begin
                result_any <= 1'b1;
                if (!result_any) begin
                    result_first <= decision_bit;
                end
                result_last <= decision_bit;
            end
        end
    end

    // Leave out the cycle of the last result write, which lands with the pass_done that busy releases
    assign busy = product_active | operand_valid | sum_valid | total_valid | absolute_valid | magnitude_valid | serial_active;

endmodule
