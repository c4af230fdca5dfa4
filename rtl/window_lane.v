// Window lane of one partition

module window_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // launch register inputs
    input  wire         launch_rd_req,
    input  wire [1:0]   launch_rd_bank,
    input  wire [8:0]   launch_rd_row,
    input  wire         launch_wr_req,
    input  wire         launch_wr_load,
    input  wire         launch_wr_skid,

    // partition pins
    output reg          win_rd_req,
    output reg  [1:0]   win_rd_bank,
    output reg  [8:0]   win_rd_row,
    output reg          win_wr_req,
    output reg  [63:0]  win_wr_data,
    input  wire [63:0]  win_rd_data,
    input  wire         win_rd_valid,

    // return control, one cycle ahead of the capture
    input  wire         next_pulse,
    input  wire         next_estimate,
    input  wire         next_estimate_first,
    input  wire         next_chip,
    input  wire         next_chip_first,
    input  wire         chip_shift,

    // segment signature load
    input  wire         signature_load,
    input  wire         signature_half,
    input  wire         signature_swap,
    input  wire [63:0]  signature_word,

    output wire [103:0] estimate_sum,
    output wire [111:0] chip_sum
);

    reg         capture_valid;
    reg  [63:0] capture_data;
    reg  [31:0] signature_next_low;
    reg  [31:0] signature_next_high;
    reg  [63:0] signature;
    reg  [103:0] estimate_acc;
    reg  [111:0] chip_acc;
    reg         return_pulse;
    reg         return_estimate;
    reg         return_chip;
    reg         keep_estimate;
    reg         keep_chip;
    reg  [63:0] add_value;
    reg         add_estimate;
    reg         add_chip;
    reg         add_keep_estimate;
    reg         add_keep_chip;

    wire [63:0] residual;
    wire [103:0] estimate_next;
    wire [111:0] chip_next;

    wire capture_clk;
    wire write_clk;
    wire signature_low_clk;
    wire signature_high_clk;
    wire signature_clk;
    wire add_clk;
    wire estimate_clk;
    wire chip_clk;

    wire estimate_enable = add_estimate;
    wire chip_enable = add_chip | chip_shift;

    // Gate the wide banks
    clock_gate u_capture_gate (.clk(clk), .enable(win_rd_valid), .scan_en(scan_en), .gated_clk(capture_clk));
    clock_gate u_write_gate (.clk(clk), .enable(launch_wr_load), .scan_en(scan_en), .gated_clk(write_clk));
    clock_gate u_signature_low_gate (.clk(clk), .enable(signature_load & ~signature_half), .scan_en(scan_en), .gated_clk(signature_low_clk));
    clock_gate u_signature_high_gate (.clk(clk), .enable(signature_load & signature_half), .scan_en(scan_en), .gated_clk(signature_high_clk));
    clock_gate u_signature_gate (.clk(clk), .enable(signature_swap), .scan_en(scan_en), .gated_clk(signature_clk));
    clock_gate u_add_gate (.clk(clk), .enable(capture_valid), .scan_en(scan_en), .gated_clk(add_clk));
    clock_gate u_estimate_gate (.clk(clk), .enable(estimate_enable), .scan_en(scan_en), .gated_clk(estimate_clk));
    clock_gate u_chip_gate (.clk(clk), .enable(chip_enable), .scan_en(scan_en), .gated_clk(chip_clk));

    // Launch read and write requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_rd_req <= 1'b0;
            win_rd_bank <= 2'd0;
            win_rd_row <= 9'd0;
            win_wr_req <= 1'b0;
        end else begin
            win_rd_req <= launch_rd_req;
            win_rd_bank <= launch_rd_bank;
            win_rd_row <= launch_rd_row;
            win_wr_req <= launch_wr_req;
        end
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_wr_data <= 64'd0;
        end else begin
            win_wr_data <= launch_wr_skid ? add_value : residual;
        end
    end

    // Decode the return control one cycle early
    wire next_first = next_estimate ? next_estimate_first : next_chip_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_pulse <= 1'b0;
            return_estimate <= 1'b0;
            return_chip <= 1'b0;
            keep_estimate <= 1'b0;
            keep_chip <= 1'b0;
        end else begin
            return_pulse <= next_pulse;
            return_estimate <= next_estimate;
            return_chip <= next_chip;
            keep_estimate <= next_estimate & ~next_first;
            keep_chip <= ~next_estimate & ~next_first;
        end
    end

    // Capture read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= win_rd_valid;
        end
    end

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_data <= 64'd0;
        end else begin
            capture_data <= win_rd_data;
        end
    end

    // Load the next segment signature, 8 bits per component
    always @(posedge signature_low_clk or negedge rst_n) begin
        if (!rst_n) begin
            signature_next_low <= 32'd0;
        end else begin
            signature_next_low <= {signature_word[55:48], signature_word[39:32], signature_word[23:16], signature_word[7:0]};
        end
    end

    always @(posedge signature_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            signature_next_high <= 32'd0;
        end else begin
            signature_next_high <= {signature_word[55:48], signature_word[39:32], signature_word[23:16], signature_word[7:0]};
        end
    end

    // Switch segments just before the first pulse sample of the new one returns
    always @(posedge signature_clk or negedge rst_n) begin
        if (!rst_n) begin
            signature <= 64'd0;
        end else begin
            signature <= {signature_next_high, signature_next_low};
        end
    end

    // Subtract and saturate each component in the capture cycle
    genvar component;
    generate
        for (component = 0; component < 8; component = component + 1) begin : g_component
            wire signed [7:0] sample = capture_data[8*component+7:8*component];
            wire signed [7:0] amplitude = signature[8*component+7:8*component];
            wire signed [8:0] difference = {sample[7], sample} - {amplitude[7], amplitude};
            wire [7:0] saturated = (difference[8] == difference[7]) ? difference[7:0] : (difference[8] ? 8'h80 : 8'h7f);

            assign residual[8*component+7:8*component] = return_pulse ? saturated : sample;
        end
    endgenerate

    // Keep every residual for one cycle, to accumulate it and to write it when a new vector pushed its write back
    // A write is pushed back by one cycle at most, because reserved banks come at least 11 cycles apart.
    always @(posedge add_clk or negedge rst_n) begin
        if (!rst_n) begin
            add_value <= 64'd0;
        end else begin
            add_value <= residual;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_estimate <= 1'b0;
            add_chip <= 1'b0;
            add_keep_estimate <= 1'b0;
            add_keep_chip <= 1'b0;
        end else begin
            add_estimate <= return_estimate & capture_valid;
            add_chip <= return_chip & capture_valid;

            // Fold in capture_valid, which differs between lanes, so that synthesis keeps a copy of each select per lane
            add_keep_estimate <= keep_estimate & capture_valid;
            add_keep_chip <= keep_chip & capture_valid;
        end
    end

    generate
        for (component = 0; component < 8; component = component + 1) begin : g_accumulate
            wire [7:0] value = add_value[8*component+7:8*component];
            wire [12:0] estimate_current = estimate_acc[13*component+12:13*component];
            wire [13:0] chip_current = chip_acc[14*component+13:14*component];

            // Share one adder, since a return is either an estimate or a subtraction
            // A chip sum takes 14 bits because B's lead-in weight sums up to 40 pulse samples.
            wire [13:0] base = ({14{add_keep_estimate}} & {estimate_current[12], estimate_current}) | ({14{add_keep_chip}} & chip_current);
            wire [13:0] sum = base + {{6{value[7]}}, value};

            assign estimate_next[13*component+12:13*component] = sum[12:0];

            // Shift right in place to scale the beam weight
            assign chip_next[14*component+13:14*component] = add_chip ? sum : {chip_current[13], chip_current[13:1]};
        end
    endgenerate

    always @(posedge estimate_clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_acc <= 104'd0;
        end else begin
            estimate_acc <= estimate_next;
        end
    end

    always @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_acc <= 112'd0;
        end else begin
            chip_acc <= chip_next;
        end
    end

    assign estimate_sum = estimate_acc;
    assign chip_sum = chip_acc;

endmodule
