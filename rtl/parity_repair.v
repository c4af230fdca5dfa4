// Low-confidence bit repair search

module parity_repair (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         start,
    input  wire         long,
    input  wire [23:0]  remainder,
    input  wire [4:0]   list_count,
    input  wire [111:0] list_positions,
    output reg          busy,
    output reg          found,
    output reg  [1:0]   flips,
    output reg  [6:0]   first_position,
    output reg  [6:0]   second_position
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SINGLE = 2'd1;
    localparam [1:0] PREPARE = 2'd2;
    localparam [1:0] PAIR = 2'd3;

    reg [1:0]  phase;
    reg [3:0]  outer;
    reg [3:0]  inner;
    reg [23:0] target;
    reg [23:0] syndrome;
    reg [6:0]  candidate;
    reg        ready;

    wire [3:0] last;
    wire [3:0] pick;
    wire [6:0] position;
    wire [6:0] degree;
    wire       decide;
    wire       single_hit;
    wire       pair_hit;
    wire       target_clk;
    wire       first_clk;
    wire       second_clk;

    assign last = list_count[3:0] - 4'd1;

    // Register the listed position (the first one is the oldest), then look up its syndrome in the next cycle
    assign pick = last - ((phase == PAIR) ? inner : outer);
    assign position = list_positions[7 * pick +: 7];
    assign degree = (long ? 7'd111 : 7'd55) - candidate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate <= 7'd0;
        end else begin
            candidate <= position;
        end
    end

    always @(*) begin
        case (degree)
            7'd0: syndrome = 24'h000001;
            7'd1: syndrome = 24'h000002;
            7'd2: syndrome = 24'h000004;
            7'd3: syndrome = 24'h000008;
            7'd4: syndrome = 24'h000010;
            7'd5: syndrome = 24'h000020;
            7'd6: syndrome = 24'h000040;
            7'd7: syndrome = 24'h000080;
            7'd8: syndrome = 24'h000100;
            7'd9: syndrome = 24'h000200;
            7'd10: syndrome = 24'h000400;
            7'd11: syndrome = 24'h000800;
            7'd12: syndrome = 24'h001000;
            7'd13: syndrome = 24'h002000;
            7'd14: syndrome = 24'h004000;
            7'd15: syndrome = 24'h008000;
            7'd16: syndrome = 24'h010000;
            7'd17: syndrome = 24'h020000;
            7'd18: syndrome = 24'h040000;
            7'd19: syndrome = 24'h080000;
            7'd20: syndrome = 24'h100000;
            7'd21: syndrome = 24'h200000;
            7'd22: syndrome = 24'h400000;
            7'd23: syndrome = 24'h800000;
            7'd24: syndrome = 24'hFFF409;
            7'd25: syndrome = 24'h001C1B;
            7'd26: syndrome = 24'h003836;
            7'd27: syndrome = 24'h00706C;
            7'd28: syndrome = 24'h00E0D8;
            7'd29: syndrome = 24'h01C1B0;
            7'd30: syndrome = 24'h038360;
            7'd31: syndrome = 24'h0706C0;
            7'd32: syndrome = 24'h0E0D80;
            7'd33: syndrome = 24'h1C1B00;
            7'd34: syndrome = 24'h383600;
            7'd35: syndrome = 24'h706C00;
            7'd36: syndrome = 24'hE0D800;
            7'd37: syndrome = 24'h3E4409;
            7'd38: syndrome = 24'h7C8812;
            7'd39: syndrome = 24'hF91024;
            7'd40: syndrome = 24'h0DD441;
            7'd41: syndrome = 24'h1BA882;
            7'd42: syndrome = 24'h375104;
            7'd43: syndrome = 24'h6EA208;
            7'd44: syndrome = 24'hDD4410;
            7'd45: syndrome = 24'h457C29;
            7'd46: syndrome = 24'h8AF852;
            7'd47: syndrome = 24'hEA04AD;
            7'd48: syndrome = 24'h2BFD53;
            7'd49: syndrome = 24'h57FAA6;
            7'd50: syndrome = 24'hAFF54C;
            7'd51: syndrome = 24'hA01E91;
            7'd52: syndrome = 24'hBFC92B;
            7'd53: syndrome = 24'h80665F;
            7'd54: syndrome = 24'hFF38B7;
            7'd55: syndrome = 24'h018567;
            7'd56: syndrome = 24'h030ACE;
            7'd57: syndrome = 24'h06159C;
            7'd58: syndrome = 24'h0C2B38;
            7'd59: syndrome = 24'h185670;
            7'd60: syndrome = 24'h30ACE0;
            7'd61: syndrome = 24'h6159C0;
            7'd62: syndrome = 24'hC2B380;
            7'd63: syndrome = 24'h7A9309;
            7'd64: syndrome = 24'hF52612;
            7'd65: syndrome = 24'h15B82D;
            7'd66: syndrome = 24'h2B705A;
            7'd67: syndrome = 24'h56E0B4;
            7'd68: syndrome = 24'hADC168;
            7'd69: syndrome = 24'hA476D9;
            7'd70: syndrome = 24'hB719BB;
            7'd71: syndrome = 24'h91C77F;
            7'd72: syndrome = 24'hDC7AF7;
            7'd73: syndrome = 24'h4701E7;
            7'd74: syndrome = 24'h8E03CE;
            7'd75: syndrome = 24'hE3F395;
            7'd76: syndrome = 24'h381323;
            7'd77: syndrome = 24'h702646;
            7'd78: syndrome = 24'hE04C8C;
            7'd79: syndrome = 24'h3F6D11;
            7'd80: syndrome = 24'h7EDA22;
            7'd81: syndrome = 24'hFDB444;
            7'd82: syndrome = 24'h049C81;
            7'd83: syndrome = 24'h093902;
            7'd84: syndrome = 24'h127204;
            7'd85: syndrome = 24'h24E408;
            7'd86: syndrome = 24'h49C810;
            7'd87: syndrome = 24'h939020;
            7'd88: syndrome = 24'hD8D449;
            7'd89: syndrome = 24'h4E5C9B;
            7'd90: syndrome = 24'h9CB936;
            7'd91: syndrome = 24'hC68665;
            7'd92: syndrome = 24'h72F8C3;
            7'd93: syndrome = 24'hE5F186;
            7'd94: syndrome = 24'h341705;
            7'd95: syndrome = 24'h682E0A;
            7'd96: syndrome = 24'hD05C14;
            7'd97: syndrome = 24'h5F4C21;
            7'd98: syndrome = 24'hBE9842;
            7'd99: syndrome = 24'h82C48D;
            7'd100: syndrome = 24'hFA7D13;
            7'd101: syndrome = 24'h0B0E2F;
            7'd102: syndrome = 24'h161C5E;
            7'd103: syndrome = 24'h2C38BC;
            7'd104: syndrome = 24'h587178;
            7'd105: syndrome = 24'hB0E2F0;
            7'd106: syndrome = 24'h9E31E9;
            7'd107: syndrome = 24'hC397DB;
            7'd108: syndrome = 24'h78DBBF;
            7'd109: syndrome = 24'hF1B77E;
            7'd110: syndrome = 24'h1C9AF5;
            7'd111: syndrome = 24'h3935EA;
            default: syndrome = 24'h000000;
        endcase
    end

    // Compare in the second cycle of each candidate
    assign decide = !clear && ready;
    assign single_hit = (syndrome == remainder);
    assign pair_hit = (syndrome == target);

    // Keep the pair's target and the positions through their own clock gates
    clock_gate u_gate_target (
        .clk       (clk),
        .enable    (decide && (phase == PREPARE)),
        .scan_en   (scan_en),
        .gated_clk (target_clk)
    );

    always @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= 24'd0;
        end else begin
            target <= remainder ^ syndrome;
        end
    end

    clock_gate u_gate_first (
        .clk       (clk),
        .enable    (decide && ((phase == PREPARE) || ((phase == SINGLE) && single_hit))),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_position <= 7'd0;
        end else begin
            first_position <= candidate;
        end
    end

    clock_gate u_gate_second (
        .clk       (clk),
        .enable    (decide && (phase == PAIR) && pair_hit),
        .scan_en   (scan_en),
        .gated_clk (second_clk)
    );

    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_position <= 7'd0;
        end else begin
            second_position <= candidate;
        end
    end

    // Try every single bit in order, then every pair in order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            busy <= 1'b0;
            found <= 1'b0;
            flips <= 2'd0;
            outer <= 4'd0;
            inner <= 4'd0;
            ready <= 1'b0;
        end else if (clear) begin
            ready <= 1'b0;
            phase <= IDLE;
            busy <= 1'b0;
            found <= 1'b0;
            flips <= 2'd0;
        end else if ((phase != IDLE) && !ready) begin
            ready <= 1'b1;
        end else begin
            ready <= 1'b0;
            case (phase)
                SINGLE: begin
                    if (single_hit) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                        found <= 1'b1;
                        flips <= 2'd1;
                    end else if (outer == last) begin
                        outer <= 4'd0;
                        if (last == 4'd0) begin
                            phase <= IDLE;
                            busy <= 1'b0;
                        end else begin
                            phase <= PREPARE;
                        end
                    end else begin
                        outer <= outer + 4'd1;
                    end
                end

                PREPARE: begin
                    inner <= outer + 4'd1;
                    phase <= PAIR;
                end

                PAIR: begin
                    if (pair_hit) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                        found <= 1'b1;
                        flips <= 2'd2;
                    end else if (inner != last) begin
                        inner <= inner + 4'd1;
                    end else if (outer + 4'd1 == last) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                    end else begin
                        outer <= outer + 4'd1;
                        phase <= PREPARE;
                    end
                end

                default: begin
                    if (start) begin
                        phase <= SINGLE;
                        busy <= 1'b1;
                        found <= 1'b0;
                        flips <= 2'd0;
                        outer <= 4'd0;
                    end
                end
            endcase
        end
    end

endmodule
