// Collision pass sequencer

module pass_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // pass command and result
    input  wire         pass_start,
    input  wire [31:0]  pass_a_time,
    input  wire         pass_a_long,
    input  wire [111:0] pass_a_bits,
    input  wire [31:0]  pass_b_time,
    input  wire         pass_b_long,
    input  wire [7:0]   pass_b_count,
    input  wire [111:0] b_bits,
    output reg          pass_busy,
    output reg          pass_done,
    output reg  [15:0]  pass_cycles,

    // ring reservation
    input  wire         ring_reserve,
    input  wire [1:0]   ring_reserve_bank,

    // launch register inputs for every lane
    output wire         launch_rd_req,
    output wire [1:0]   launch_rd_bank,
    output wire [8:0]   launch_rd_row,
    output wire         launch_wr_req,
    output wire         launch_wr_load,
    output wire         launch_wr_skid,
    output wire         skid_load,
    output wire [1:0]   launch_wr_bank,
    output wire [8:0]   launch_wr_row,

    // return control, one cycle ahead of the capture
    output wire         next_pulse,
    output wire         next_estimate,
    output wire         next_estimate_first,
    output wire         next_chip,
    output wire         next_chip_first,
    output reg          chip_shift,

    // segment signature load
    output reg          signature_load,
    output reg  [2:0]   signature_word_index,
    output wire         signature_swap,

    // estimate drain
    output reg          drain_start,
    output reg  [4:0]   drain_segment,
    input  wire         segment_done,
    input  wire         estimate_write_enable,
    input  wire [7:0]   estimate_write_address,
    input  wire [63:0]  estimate_write_data,

    // combiner control
    output reg          weight_load,
    output reg          chip_load,
    output reg  [6:0]   chip_bit,
    output reg          chip_second,
    input  wire         combiner_busy,

    // signature store read
    input  wire         sig_read,
    input  wire [7:0]   sig_index,
    output reg          sig_done,
    output reg          sig_error,
    output reg  [63:0]  sig_value,

    // signature SRAM port
    output wire         sig_mem_enable,
    output wire         sig_mem_write,
    output wire [7:0]   sig_mem_addr,
    output wire [63:0]  sig_mem_wdata,
    input  wire [63:0]  sig_mem_rdata
);

    // Tag fields carried from request to capture
    localparam TAG_VALID = 0;
    localparam TAG_ESTIMATE = 1;
    localparam TAG_ESTIMATE_FIRST = 2;
    localparam TAG_ESTIMATE_LAST = 3;
    localparam TAG_SUBTRACT = 4;
    localparam TAG_PULSE = 5;
    localparam TAG_CHIP = 6;
    localparam TAG_CHIP_FIRST = 7;
    localparam TAG_CHIP_FINAL = 8;
    localparam TAG_WEIGHT = 9;
    localparam TAG_SECOND = 10;
    localparam TAG_LAST = 11;
    localparam TAG_BANK = 12;
    localparam TAG_BIT = 14;
    localparam TAG_SWAP = 21;
    localparam TAG_WIDTH = 22;

    // Ring address helpers
    function [1:0] digit_mod3;
        input [1:0] digit;
        begin
            digit_mod3 = (digit == 2'd3) ? 2'd0 : digit;
        end
    endfunction

    function [1:0] add_mod3;
        input [1:0] left;
        input [1:0] right;
        reg [2:0] total;
        begin
            total = left + right;
            if (total >= 3'd3) begin
                total = total - 3'd3;
            end
            add_mod3 = total[1:0];
        end
    endfunction

    // Sum the base-4 digits in a tree rather than a chain, to keep it shallow
    function [1:0] time_mod3;
        input [31:0] value;
        integer digit;
        integer width;
        reg [31:0] residue;
        begin
            for (digit = 0; digit < 16; digit = digit + 1) begin
                residue[2*digit+:2] = digit_mod3(value[2*digit+:2]);
            end
            for (width = 8; width >= 1; width = width / 2) begin
                for (digit = 0; digit < width; digit = digit + 1) begin
                    residue[2*digit+:2] = add_mod3(residue[4*digit+:2], residue[4*digit+2+:2]);
                end
            end
            time_mod3 = residue[1:0];
        end
    endfunction

    function [10:0] advance;
        input [1:0] bank;
        input [8:0] row;
        input [1:0] step_mod3;
        input [3:0] step_div3;
        reg [2:0] total;
        begin
            total = bank + step_mod3;
            if (total >= 3'd3) begin
                advance = {total[1:0] - 2'd3, row + {5'd0, step_div3} + 9'd1};
            end else begin
                advance = {total[1:0], row + {5'd0, step_div3}};
            end
        end
    endfunction

    function [2:0] floor_log2;
        input [6:0] value;
        begin
            if (value[6]) floor_log2 = 3'd6;
            else if (value[5]) floor_log2 = 3'd5;
            else if (value[4]) floor_log2 = 3'd4;
            else if (value[3]) floor_log2 = 3'd3;
            else if (value[2]) floor_log2 = 3'd2;
            else if (value[1]) floor_log2 = 3'd1;
            else floor_log2 = 3'd0;
        end
    endfunction

    // Pass state
    reg          running;
    reg  [3:0]   setup_step;
    reg          setup_done;
    reg          a_long;
    reg          b_long;
    reg  [7:0]   b_count;
    reg  [111:0] a_bits;
    reg  [8:0]   a_low;
    reg  [1:0]   a_bank;
    reg  [16:0]  lower_difference;
    reg  [15:0]  upper_difference;
    reg  [11:0]  b_offset;
    reg          lead;
    reg  [15:0]  cycle_count;

    // B position division by ten
    reg  [10:0]  divide_remainder;
    reg  [7:0]   divide_quotient;
    reg  [2:0]   divide_step;

    // Estimate traversal
    reg          estimate_active;
    reg          estimate_data;
    reg  [1:0]   estimate_preamble;
    reg  [6:0]   estimate_bit;
    reg  [2:0]   estimate_sample;
    reg  [1:0]   estimate_bank;
    reg  [8:0]   estimate_row;
    reg  [5:0]   estimate_wait;
    reg          estimate_value;

    // Subtract traversal
    reg          subtract_active;
    reg  signed [11:0] subtract_offset;
    reg  [1:0]   subtract_bank;
    reg  [8:0]   subtract_row;
    reg  [7:0]   subtract_chip;
    reg  [2:0]   subtract_sample;
    reg          subtract_pulse_held;
    reg  signed [12:0] b_position;
    reg  [7:0]   b_bit;
    reg  [3:0]   b_phase;
    reg          b_bit_open;
    reg  [6:0]   lead_count;
    reg          lead_any;
    reg  [2:0]   weight_shift;
    reg          weight_ready;
    reg          lead_empty;

    // Request register and tag pipeline
    reg          request_valid;
    reg  [1:0]   request_bank;
    reg  [8:0]   request_row;
    reg  [TAG_WIDTH-1:0] request_tag;
    reg  [TAG_WIDTH-1:0] tag_stage1;
    reg  [TAG_WIDTH-1:0] tag_stage2;
    reg  [TAG_WIDTH-1:0] tag_stage3;
    reg  [TAG_WIDTH-1:0] tag_stage4;
    reg  [TAG_WIDTH-1:0] tag_stage5;
    reg  [TAG_WIDTH-1:0] tag_stage6;
    reg  [TAG_WIDTH-1:0] tag_capture;
    reg  [TAG_WIDTH-1:0] tag_accumulate;
    reg          delayed;
    reg          delayed_lanes;
    reg  [3:0]   launching_banks;
    reg  [3:0]   next_write_banks;
    reg  [1:0]   skid_bank;
    reg  [8:0]   skid_row;

    // Return side
    reg  [1:0]   return_bank;
    reg  [8:0]   return_row;
    reg  [4:0]   segments_done;
    reg          shift_active;
    reg  [2:0]   shift_count;
    reg          last_returned;

    // Segment signature loader
    reg          issued_valid;
    reg  [4:0]   issued_segment;
    reg          next_valid;
    reg          swap_pending;
    reg          loading;
    reg  [4:0]   load_segment;
    reg  [2:0]   load_word;
    reg          load_issued;

    // Signature store read
    reg          sig_pending;
    reg          sig_fail;
    reg  [7:0]   sig_address;
    reg          sig_data_ready;

    wire [10:0]  window_length = a_long ? 11'd1200 : 11'd640;
    wire [6:0]   a_bit_count = a_long ? 7'd112 : 7'd56;
    wire [4:0]   segment_count = a_long ? 5'd30 : 5'd16;
    wire [7:0]   b_bit_count = b_long ? 8'd112 : 8'd56;
    wire         in_run = running & setup_done;

    // Subtract the two halves of the times on pass_start, then apply the borrow while clamping B's offset in the first setup step
    wire         lower_borrow = lower_difference[16];
    wire         upper_zero = lower_borrow ? (upper_difference == 16'd1) : (upper_difference == 16'd0);
    wire         upper_ones = lower_borrow ? (upper_difference == 16'd0) : (upper_difference == 16'hFFFF);
    wire         difference_negative = lower_borrow ? ((upper_difference == 16'd0) | (upper_difference[15] & (upper_difference[14:0] != 15'd0))) : upper_difference[15];
    wire         difference_high = ~difference_negative & (~upper_zero | (lower_difference[15:0] > 16'd1300));
    wire         difference_low = difference_negative & (~upper_ones | (lower_difference[15:0] < 16'hFAEC));
    wire [11:0]  difference_clamped = difference_high ? 12'd1300 : (difference_low ? 12'hAEC : lower_difference[11:0]);
    wire [8:0]   a_aligned = a_low - {7'd0, a_bank};
    wire [8:0]   a_row = a_aligned * 9'd171;
    wire signed [12:0] b_start_position = lead ? (13'sd0 - 13'sd80 - {b_offset[11], b_offset}) : (13'sd0 - {b_offset[11], b_offset});
    wire signed [12:0] b_data_position = b_start_position - 13'sd80;
    wire [1:0]   lead_bank = (a_bank >= 2'd2) ? a_bank - 2'd2 : a_bank + 2'd1;
    wire [8:0]   lead_row = (a_bank >= 2'd2) ? a_row - 9'd26 : a_row - 9'd27;
    wire [1:0]   start_bank = lead ? lead_bank : a_bank;
    wire [8:0]   start_row = lead ? lead_row : a_row;
    wire [10:0]  divide_trial = 11'd10 << divide_step;
    wire [11:0]  divide_compare = {1'b0, divide_remainder} - {1'b0, divide_trial};

    wire a_bits_clk;
    clock_gate u_a_bits_gate (.clk(clk), .enable(pass_start), .scan_en(scan_en), .gated_clk(a_bits_clk));

    always @(posedge a_bits_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_bits <= 112'd0;
        end else begin
            a_bits <= pass_a_bits;
        end
    end

    // Find the next estimate read
    // Carry the current bit's value on from the look-ahead as the bit advances, so that one select serves both
    wire         estimate_next_value = (estimate_bit == 7'd111) ? 1'b0 : a_bits[estimate_bit + 7'd1];
    wire         estimate_first = (estimate_sample == 3'd0) & (estimate_data ? (estimate_bit[1:0] == 2'd0) : ((estimate_preamble == 2'd0) | (estimate_preamble == 2'd3)));
    wire         estimate_last = (estimate_sample == 3'd4) & (estimate_data ? (estimate_bit[1:0] == 2'd3) : ((estimate_preamble == 2'd2) | (estimate_preamble == 2'd3)));
    wire         estimate_final = estimate_data & (estimate_sample == 3'd4) & (estimate_bit == a_bit_count - 7'd1);
    wire         estimate_can = estimate_active & (~estimate_first | (estimate_wait == 6'd0));

    // Distance to the next pulse chip, as multiples of three plus a remainder
    reg [1:0] estimate_step_mod3;
    reg [3:0] estimate_step_div3;
    always @(*) begin
        estimate_step_mod3 = 2'd1;
        estimate_step_div3 = 4'd0;
        if (estimate_sample == 3'd4) begin
            if (!estimate_data) begin
                case (estimate_preamble)
                    2'd0: begin
                        estimate_step_mod3 = 2'd0;
                        estimate_step_div3 = 4'd2;
                    end
                    2'd1: begin
                        estimate_step_mod3 = 2'd0;
                        estimate_step_div3 = 4'd7;
                    end
                    2'd2: begin
                        estimate_step_mod3 = 2'd0;
                        estimate_step_div3 = 4'd2;
                    end
                    default: begin
                        if (estimate_value) begin
                            estimate_step_mod3 = 2'd1;
                            estimate_step_div3 = 4'd10;
                        end else begin
                            estimate_step_mod3 = 2'd0;
                            estimate_step_div3 = 4'd12;
                        end
                    end
                endcase
            end else if (estimate_value & ~estimate_next_value) begin
                estimate_step_mod3 = 2'd2;
                estimate_step_div3 = 4'd3;
            end else if (estimate_value == estimate_next_value) begin
                estimate_step_mod3 = 2'd0;
                estimate_step_div3 = 4'd2;
            end
        end
    end

    wire [10:0] estimate_next_address = advance(estimate_bank, estimate_row, estimate_step_mod3, estimate_step_div3);

    // Find the next subtraction read
    wire         subtract_lead = subtract_offset[11];
    wire [4:0]   subtract_segment = subtract_chip[7:3];
    wire         subtract_pulse = ~subtract_lead & subtract_pulse_held;

    // Look up A's pulse for the next sample one cycle early, to keep the bit select out of the issue path
    wire [7:0]   following_chip = (subtract_lead | (subtract_sample != 3'd4)) ? subtract_chip : subtract_chip + 8'd1;
    wire [7:0]   following_data_chip = following_chip - 8'd16;
    wire         following_a_value = a_bits[following_data_chip[7:1]];
    wire         following_preamble_pulse = (following_chip == 8'd0) | (following_chip == 8'd2) | (following_chip == 8'd7) | (following_chip == 8'd9);
    wire         following_data_pulse = (following_chip >= 8'd16) & (following_chip[0] == ~following_a_value);
    wire         following_pulse = following_preamble_pulse | following_data_pulse;
    wire         subtract_final = (subtract_offset == {1'b0, window_length} - 12'sd1);
    wire [10:0]  subtract_next_address = advance(subtract_bank, subtract_row, 2'd1, 4'd0);

    // Place the sample within B
    wire         b_preamble = ~b_position[12] & (b_position < 13'sd80);
    wire         b_preamble_pulse = b_preamble & ((b_position < 13'sd5) | ((b_position >= 13'sd10) & (b_position < 13'sd15)) | ((b_position >= 13'sd35) & (b_position < 13'sd40)) | ((b_position >= 13'sd45) & (b_position < 13'sd50)));
    wire         b_data = ~b_position[12] & (b_position >= 13'sd80) & (b_bit < b_bit_count);
    wire         b_bit_value = b_bits[b_bit[6:0]];
    wire         b_first_chip = b_phase < 4'd5;
    wire         lead_pulse = b_preamble_pulse | (b_data & (b_bit < b_count) & (b_first_chip == b_bit_value));
    // Decode none of B's bits when the lead-in held none of its pulses
    wire         bit_open_now = b_data & ~lead_empty & ((b_phase == 4'd0) | b_bit_open);
    wire         inside_preamble = ~lead & b_preamble_pulse;

    wire         subtract_chip_enable = subtract_lead ? lead_pulse : (inside_preamble | bit_open_now);
    wire         subtract_chip_first = subtract_lead ? ~lead_any : (inside_preamble ? (b_position == 13'sd0) : ((b_phase == 4'd0) | (b_phase == 4'd5)));
    wire         subtract_chip_final = ~subtract_lead & ~inside_preamble & bit_open_now & ((b_phase == 4'd4) | (b_phase == 4'd9));
    wire         subtract_weight = subtract_lead ? (subtract_offset == -12'sd1) : (~lead & (b_position == 13'sd49));

    // A pulse sample needs its segment in the signature register, or next in line for it
    wire         subtract_same_segment = issued_valid & (issued_segment == subtract_segment);
    wire         subtract_new_segment = next_valid & (load_segment == subtract_segment);
    wire         subtract_signature_ready = subtract_same_segment | subtract_new_segment;

    wire [5:0]   segments_needed = {1'b0, subtract_segment} + 6'd2;
    wire         estimate_ahead = ({1'b0, segments_done} >= segments_needed) | (segments_done == segment_count);
    wire         subtract_can = subtract_active
                              & (subtract_lead | (estimate_ahead & (~lead | weight_ready)))
                              & (~subtract_pulse | subtract_signature_ready);

    // Hold the request register off a reserved or written bank
    wire         write_now = tag_capture[TAG_SUBTRACT] & tag_capture[TAG_PULSE];
    wire [1:0]   write_now_bank = tag_capture[TAG_BANK+:2];
    wire         write_launching = delayed | write_now;
    wire [1:0]   write_launching_bank = delayed ? skid_bank : write_now_bank;
    wire         write_blocked = write_launching & ring_reserve & (write_launching_bank == ring_reserve_bank);
    wire         write_goes = write_launching & ~write_blocked;
    wire         stall = request_valid & ((ring_reserve & (request_bank == ring_reserve_bank)) | launching_banks[request_bank]);

    // Keep a new read off the bank written in the next cycle. This look-ahead ignores a new push-back, which the stall then covers, to keep ring_reserve out of the issue path.
    wire         next_delayed = delayed ? (write_blocked | write_now) : (write_now & write_blocked);
    wire         estimate_ok = estimate_can & ~next_write_banks[estimate_bank];
    wire         subtract_ok = subtract_can & ~next_write_banks[subtract_bank];

    // Decode both bank checks a cycle early, to keep delayed out of the issue path
    wire         following_launching = next_delayed | (tag_stage6[TAG_SUBTRACT] & tag_stage6[TAG_PULSE]);
    wire [1:0]   following_skid_bank = skid_load ? return_bank : skid_bank;
    wire [1:0]   following_launching_bank = next_delayed ? following_skid_bank : tag_stage6[TAG_BANK+:2];
    wire         following_still_delayed = next_delayed & tag_stage6[TAG_SUBTRACT] & tag_stage6[TAG_PULSE];
    wire         following_write = following_still_delayed | (tag_stage5[TAG_SUBTRACT] & tag_stage5[TAG_PULSE]);
    wire [1:0]   following_write_bank = following_still_delayed ? tag_stage6[TAG_BANK+:2] : tag_stage5[TAG_BANK+:2];


    wire         load_allowed = in_run & ~stall;
    // Let the estimate fill the subtraction's gaps unless it is close to being overtaken
    wire [5:0]   estimate_segment = estimate_data ? ({1'b0, estimate_bit[6:2]} + 6'd2) : ((estimate_preamble == 2'd3) ? 6'd1 : 6'd0);
    wire         estimate_urgent = subtract_lead | (estimate_segment <= {1'b0, subtract_segment} + 6'd2);
    wire         pick_estimate = load_allowed & estimate_ok & (~subtract_ok | estimate_urgent);
    wire         pick_subtract = load_allowed & subtract_ok & ~pick_estimate;

    wire [TAG_WIDTH-1:0] estimate_tag;
    assign estimate_tag[TAG_VALID] = 1'b1;
    assign estimate_tag[TAG_ESTIMATE] = 1'b1;
    assign estimate_tag[TAG_ESTIMATE_FIRST] = estimate_first;
    assign estimate_tag[TAG_ESTIMATE_LAST] = estimate_last;
    assign estimate_tag[TAG_SUBTRACT] = 1'b0;
    assign estimate_tag[TAG_PULSE] = 1'b0;
    assign estimate_tag[TAG_CHIP] = 1'b0;
    assign estimate_tag[TAG_CHIP_FIRST] = 1'b0;
    assign estimate_tag[TAG_CHIP_FINAL] = 1'b0;
    assign estimate_tag[TAG_WEIGHT] = 1'b0;
    assign estimate_tag[TAG_SECOND] = 1'b0;
    assign estimate_tag[TAG_LAST] = 1'b0;
    assign estimate_tag[TAG_BANK+:2] = estimate_bank;
    assign estimate_tag[TAG_BIT+:7] = 7'd0;
    assign estimate_tag[TAG_SWAP] = 1'b0;

    wire [TAG_WIDTH-1:0] subtract_tag;
    assign subtract_tag[TAG_VALID] = 1'b1;
    assign subtract_tag[TAG_ESTIMATE] = 1'b0;
    assign subtract_tag[TAG_ESTIMATE_FIRST] = 1'b0;
    assign subtract_tag[TAG_ESTIMATE_LAST] = 1'b0;
    assign subtract_tag[TAG_SUBTRACT] = 1'b1;
    assign subtract_tag[TAG_PULSE] = subtract_pulse;
    assign subtract_tag[TAG_CHIP] = subtract_chip_enable;
    assign subtract_tag[TAG_CHIP_FIRST] = subtract_chip_first;
    assign subtract_tag[TAG_CHIP_FINAL] = subtract_chip_final;
    assign subtract_tag[TAG_WEIGHT] = subtract_weight;
    assign subtract_tag[TAG_SECOND] = ~b_first_chip;
    assign subtract_tag[TAG_LAST] = subtract_final;
    assign subtract_tag[TAG_BANK+:2] = subtract_bank;
    assign subtract_tag[TAG_BIT+:7] = b_bit[6:0];
    assign subtract_tag[TAG_SWAP] = subtract_pulse & ~subtract_same_segment;

    // Drive the launch registers
    assign launch_rd_req = request_valid & ~stall;
    assign launch_rd_bank = request_bank;
    assign launch_rd_row = request_row;
    assign launch_wr_load = write_goes;
    assign launch_wr_req = write_goes;
    assign launch_wr_skid = delayed_lanes;
    assign launch_wr_bank = delayed ? skid_bank : return_bank;
    assign launch_wr_row = delayed ? skid_row : return_row;

    // A write pushed back by a new vector waits in the skid register, and so does every write behind it until a gap
    assign skid_load = write_now & (delayed ? ~write_blocked : write_blocked);

    // Hand the lanes their return control a cycle early, for them to register
    assign next_pulse = tag_stage6[TAG_PULSE];
    assign next_estimate = tag_stage6[TAG_ESTIMATE];
    assign next_estimate_first = tag_stage6[TAG_ESTIMATE_FIRST];
    assign next_chip = tag_stage6[TAG_CHIP];
    assign next_chip_first = tag_stage6[TAG_CHIP_FIRST];

    // Set up, count and finish the pass
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            setup_step <= 4'd0;
            setup_done <= 1'b0;
            a_long <= 1'b0;
            b_long <= 1'b0;
            b_count <= 8'd0;
            a_low <= 9'd0;
            a_bank <= 2'd0;
            lower_difference <= 17'd0;
            upper_difference <= 16'd0;
            b_offset <= 12'd0;
            lead <= 1'b0;
            divide_remainder <= 11'd0;
            divide_quotient <= 8'd0;
            divide_step <= 3'd0;
            cycle_count <= 16'd0;
            pass_busy <= 1'b0;
            pass_done <= 1'b0;
            pass_cycles <= 16'd0;
        end else begin
            pass_done <= 1'b0;
            if (running && cycle_count != 16'hFFFF) begin
                cycle_count <= cycle_count + 16'd1;
            end
            if (pass_start) begin
                running <= 1'b1;
                pass_busy <= 1'b1;
                setup_step <= 4'd1;
                setup_done <= 1'b0;
                a_long <= pass_a_long;
                b_long <= pass_b_long;
                b_count <= pass_b_count;
                a_low <= pass_a_time[8:0];
                a_bank <= time_mod3(pass_a_time);
                lower_difference <= {1'b0, pass_b_time[15:0]} - {1'b0, pass_a_time[15:0]};
                upper_difference <= pass_b_time[31:16] - pass_a_time[31:16];
                cycle_count <= 16'd1;
            end else if (running && !setup_done) begin
                setup_step <= setup_step + 4'd1;
                if (setup_step == 4'd1) begin
                    b_offset <= difference_clamped;
                    lead <= difference_negative;
                end
                if (setup_step == 4'd2) begin
                    divide_remainder <= (b_data_position[12] ? 11'd0 : b_data_position[10:0]);
                    divide_quotient <= 8'd0;
                    divide_step <= 3'd7;
                end else if (setup_step >= 4'd3 && setup_step <= 4'd9) begin
                    if (!divide_compare[11]) begin
                        divide_remainder <= divide_compare[10:0];
                        divide_quotient[divide_step] <= 1'b1;
                    end
                    divide_step <= divide_step - 3'd1;
                end
                if (setup_step == 4'd10) begin
                    setup_done <= 1'b1;
                end
            end else if (in_run && !subtract_active && !estimate_active && last_returned && !tag_accumulate[TAG_CHIP_FINAL] && !chip_load && !combiner_busy && !delayed) begin
                running <= 1'b0;
                pass_busy <= 1'b0;
                setup_done <= 1'b0;
                pass_done <= 1'b1;
                pass_cycles <= cycle_count + 16'd1;
            end
        end
    end

    // Advance the traversals
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_active <= 1'b0;
            estimate_data <= 1'b0;
            estimate_preamble <= 2'd0;
            estimate_bit <= 7'd0;
            estimate_sample <= 3'd0;
            estimate_bank <= 2'd0;
            estimate_row <= 9'd0;
            estimate_wait <= 6'd0;
            estimate_value <= 1'b0;
            subtract_active <= 1'b0;
            subtract_offset <= 12'sd0;
            subtract_bank <= 2'd0;
            subtract_row <= 9'd0;
            subtract_chip <= 8'd0;
            subtract_sample <= 3'd0;
            subtract_pulse_held <= 1'b0;
            b_position <= 13'sd0;
            b_bit <= 8'd0;
            b_phase <= 4'd0;
            b_bit_open <= 1'b0;
            lead_count <= 7'd0;
            lead_any <= 1'b0;
            weight_shift <= 3'd0;
            lead_empty <= 1'b0;
        end else begin
            if (running && setup_step == 4'd2 && !setup_done) begin
                estimate_active <= 1'b1;
                estimate_data <= 1'b0;
                estimate_preamble <= 2'd0;
                estimate_bit <= 7'd0;
                estimate_sample <= 3'd0;
                estimate_bank <= a_bank;
                estimate_row <= a_row;
                estimate_wait <= 6'd0;
                estimate_value <= a_bits[0];
                subtract_active <= 1'b1;
                subtract_chip <= 8'd0;
                subtract_sample <= 3'd0;
                subtract_pulse_held <= 1'b1;
                b_bit_open <= 1'b0;
                lead_count <= 7'd0;
                lead_any <= 1'b0;
                weight_shift <= 3'd4;
                lead_empty <= 1'b0;
                b_position <= b_start_position;
                subtract_offset <= lead ? -12'sd80 : 12'sd0;
                subtract_bank <= start_bank;
                subtract_row <= start_row;
            end
            // Take the last quotient bit on the way in, since the division starts a step late
            if (running && setup_step == 4'd10 && !setup_done) begin
                b_bit <= {divide_quotient[7:1], ~divide_compare[11]};
                b_phase <= divide_compare[11] ? divide_remainder[3:0] : divide_compare[3:0];
            end

            if (estimate_wait != 6'd0 && !stall) begin
                estimate_wait <= estimate_wait - 6'd1;
            end

            // Step the estimate over the pulse chips of A
            if (pick_estimate) begin
                {estimate_bank, estimate_row} <= estimate_next_address;
                if (estimate_last) begin
                    estimate_wait <= 6'd31;
                end
                if (estimate_final) begin
                    estimate_active <= 1'b0;
                end
                if (estimate_sample == 3'd4) begin
                    estimate_sample <= 3'd0;
                    if (estimate_data) begin
                        estimate_bit <= estimate_bit + 7'd1;
                        estimate_value <= estimate_next_value;
                    end else if (estimate_preamble == 2'd3) begin
                        estimate_data <= 1'b1;
                    end else begin
                        estimate_preamble <= estimate_preamble + 2'd1;
                    end
                end else begin
                    estimate_sample <= estimate_sample + 3'd1;
                end
            end

            // Step the subtraction over every sample
            if (pick_subtract) begin
                {subtract_bank, subtract_row} <= subtract_next_address;
                subtract_offset <= subtract_offset + 12'sd1;
                subtract_pulse_held <= following_pulse;
                if (subtract_final) begin
                    subtract_active <= 1'b0;
                end
                if (!subtract_lead) begin
                    if (subtract_sample == 3'd4) begin
                        subtract_sample <= 3'd0;
                        subtract_chip <= subtract_chip + 8'd1;
                    end else begin
                        subtract_sample <= subtract_sample + 3'd1;
                    end
                end
                b_position <= b_position + 13'sd1;
                if (!b_position[12] && b_position >= 13'sd80) begin
                    if (b_phase == 4'd9) begin
                        b_phase <= 4'd0;
                        if (b_bit != 8'hFF) begin
                            b_bit <= b_bit + 8'd1;
                        end
                    end else begin
                        b_phase <= b_phase + 4'd1;
                    end
                end
                b_bit_open <= ~subtract_lead & bit_open_now & (b_phase != 4'd9);
                if (subtract_lead && lead_pulse) begin
                    lead_count <= lead_count + 7'd1;
                    lead_any <= 1'b1;
                end
                if (subtract_lead && subtract_weight) begin
                    weight_shift <= floor_log2(lead_count + {6'd0, lead_pulse});
                    lead_empty <= ~lead_any & ~lead_pulse;
                end
            end
        end
    end

    // Load the request register and shift the tags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_bank <= 2'd0;
            request_row <= 9'd0;
            request_tag <= {TAG_WIDTH{1'b0}};
            tag_stage1 <= {TAG_WIDTH{1'b0}};
            tag_stage2 <= {TAG_WIDTH{1'b0}};
            tag_stage3 <= {TAG_WIDTH{1'b0}};
            tag_stage4 <= {TAG_WIDTH{1'b0}};
            tag_stage5 <= {TAG_WIDTH{1'b0}};
            tag_stage6 <= {TAG_WIDTH{1'b0}};
            tag_capture <= {TAG_WIDTH{1'b0}};
            tag_accumulate <= {TAG_WIDTH{1'b0}};
            delayed <= 1'b0;
            delayed_lanes <= 1'b0;
            launching_banks <= 4'd0;
            next_write_banks <= 4'd0;
            skid_bank <= 2'd0;
            skid_row <= 9'd0;
        end else begin
            if (pick_estimate) begin
                request_valid <= 1'b1;
                request_bank <= estimate_bank;
                request_row <= estimate_row;
                request_tag <= estimate_tag;
            end else if (pick_subtract) begin
                request_valid <= 1'b1;
                request_bank <= subtract_bank;
                request_row <= subtract_row;
                request_tag <= subtract_tag;
            end else if (!stall) begin
                request_valid <= 1'b0;
                request_tag <= {TAG_WIDTH{1'b0}};
            end
            tag_stage1 <= launch_rd_req ? request_tag : {TAG_WIDTH{1'b0}};
            tag_stage2 <= tag_stage1;
            tag_stage3 <= tag_stage2;
            tag_stage4 <= tag_stage3;
            tag_stage5 <= tag_stage4;
            tag_stage6 <= tag_stage5;
            tag_capture <= tag_stage6;
            tag_accumulate <= tag_capture;
            delayed <= next_delayed;
            launching_banks <= {4{following_launching}} & (4'd1 << following_launching_bank);
            next_write_banks <= {4{following_write}} & (4'd1 << following_write_bank);

            // Copy the flag for the 256 data selects so that the control copy stays lightly loaded
            delayed_lanes <= next_delayed;
            if (skid_load) begin
                skid_bank <= return_bank;
                skid_row <= return_row;
            end
        end
    end

    // Track the returning samples
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_bank <= 2'd0;
            return_row <= 9'd0;
            segments_done <= 5'd0;
            drain_segment <= 5'd0;
            shift_active <= 1'b0;
            shift_count <= 3'd0;
            chip_shift <= 1'b0;
            weight_load <= 1'b0;
            weight_ready <= 1'b0;
            drain_start <= 1'b0;
            chip_load <= 1'b0;
            chip_bit <= 7'd0;
            chip_second <= 1'b0;
            last_returned <= 1'b0;
        end else begin
            chip_shift <= 1'b0;
            weight_load <= 1'b0;

            // Hand over the accumulators after the lanes have added the sample in
            drain_start <= tag_capture[TAG_ESTIMATE_LAST];
            chip_load <= tag_accumulate[TAG_CHIP_FINAL];
            if (tag_accumulate[TAG_CHIP_FINAL]) begin
                chip_bit <= tag_accumulate[TAG_BIT+:7];
                chip_second <= tag_accumulate[TAG_SECOND];
            end
            if (running && setup_step == 4'd2 && !setup_done) begin
                return_bank <= start_bank;
                return_row <= start_row;
                segments_done <= 5'd0;
                drain_segment <= 5'd0;
                weight_ready <= 1'b0;
                last_returned <= 1'b0;
            end else begin
                if (tag_capture[TAG_SUBTRACT]) begin
                    {return_bank, return_row} <= advance(return_bank, return_row, 2'd1, 4'd0);
                end
                if (segment_done) begin
                    segments_done <= segments_done + 5'd1;
                end
                if (drain_start) begin
                    drain_segment <= drain_segment + 5'd1;
                end
                if (tag_capture[TAG_LAST]) begin
                    last_returned <= 1'b1;
                end
            end

            // Scale the beam weight, then load it
            if (tag_capture[TAG_WEIGHT]) begin
                shift_active <= 1'b1;
                shift_count <= weight_shift;
            end else if (shift_active) begin
                if (shift_count == 3'd0) begin
                    shift_active <= 1'b0;
                    weight_load <= 1'b1;
                    weight_ready <= 1'b1;
                end else begin
                    chip_shift <= 1'b1;
                    shift_count <= shift_count - 3'd1;
                end
            end
        end
    end

    // Prefetch the signature of the next segment
    wire [4:0] load_target = issued_valid ? issued_segment + 5'd1 : 5'd0;
    wire       load_begin = in_run & subtract_active & ~loading & ~next_valid & ~swap_pending & (load_target < segment_count) & (segments_done > load_target);
    wire       load_read = loading & ~load_issued & ~estimate_write_enable;
    wire       swap_issue = pick_subtract & subtract_pulse & ~subtract_same_segment;

    assign signature_swap = tag_stage6[TAG_SWAP];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            issued_segment <= 5'd0;
            next_valid <= 1'b0;
            swap_pending <= 1'b0;
            loading <= 1'b0;
            load_segment <= 5'd0;
            load_word <= 3'd0;
            load_issued <= 1'b0;
            signature_load <= 1'b0;
            signature_word_index <= 3'd0;
        end else begin
            signature_load <= load_read;
            if (load_read) begin
                signature_word_index <= load_word;
            end
            if (pass_start) begin
                issued_valid <= 1'b0;
                next_valid <= 1'b0;
                swap_pending <= 1'b0;
                loading <= 1'b0;
            end else begin
                if (load_begin) begin
                    loading <= 1'b1;
                    load_segment <= load_target;
                    load_word <= 3'd0;
                    load_issued <= 1'b0;
                end
                if (load_read) begin
                    load_word <= load_word + 3'd1;
                    if (load_word == 3'd7) begin
                        load_issued <= 1'b1;
                    end
                end
                if (signature_load && signature_word_index == 3'd7) begin
                    loading <= 1'b0;
                    next_valid <= 1'b1;
                end
                if (swap_issue) begin
                    issued_valid <= 1'b1;
                    issued_segment <= load_segment;
                    next_valid <= 1'b0;
                    swap_pending <= 1'b1;
                end
                if (signature_swap) begin
                    swap_pending <= 1'b0;
                end
            end
        end
    end

    // Answer signature store reads between passes
    wire sig_access = sig_pending & ~sig_fail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sig_pending <= 1'b0;
            sig_fail <= 1'b0;
            sig_address <= 8'd0;
            sig_data_ready <= 1'b0;
            sig_done <= 1'b0;
            sig_error <= 1'b0;
        end else begin
            sig_pending <= sig_read;
            if (sig_read) begin
                sig_fail <= running | pass_start;
                sig_address <= sig_index;
            end
            sig_data_ready <= sig_access;
            sig_done <= (sig_pending & sig_fail) | sig_data_ready;
            sig_error <= sig_pending & sig_fail;
        end
    end

    wire sig_value_clk;
    clock_gate u_sig_value_gate (.clk(clk), .enable(sig_data_ready), .scan_en(scan_en), .gated_clk(sig_value_clk));

    always @(posedge sig_value_clk or negedge rst_n) begin
        if (!rst_n) begin
            sig_value <= 64'd0;
        end else begin
            sig_value <= sig_mem_rdata;
        end
    end

    // Share the SRAM port: estimate writes first
    assign sig_mem_enable = estimate_write_enable | load_read | sig_access;
    assign sig_mem_write = estimate_write_enable;
    assign sig_mem_addr = estimate_write_enable ? estimate_write_address : (load_read ? {load_segment, load_word} : sig_address);
    assign sig_mem_wdata = estimate_write_data;

endmodule
