// Repair search RTL before the timing change, kept for the equivalence proof

module parity_repair_before (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         start,
    input  wire         search,
    input  wire         long,
    input  wire         address_format,
    input  wire         code_format,
    input  wire [23:0]  remainder,
    input  wire [4:0]   list_count,
    input  wire [111:0] list_positions,
    output reg          busy,
    output reg          found,
    output reg  [1:0]   flips,
    output reg  [6:0]   first_position,
    output reg  [6:0]   second_position,
    output reg  [1:0]   source,
    output wire [23:0]  key,
    input  wire         key_listed
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] SINGLE = 3'd1;
    localparam [2:0] PREPARE = 3'd2;
    localparam [2:0] PAIR = 3'd3;
    localparam [2:0] LOOKUP = 3'd4;

    localparam [1:0] SOURCE_ZERO = 2'd0;
    localparam [1:0] SOURCE_CODE = 2'd1;
    localparam [1:0] SOURCE_ADDRESS = 2'd2;

    reg [2:0]  phase;
    reg [3:0]  outer;
    reg [3:0]  inner;
    reg [23:0] target;
    reg [6:0]  candidate;
    reg [23:0] base;
    reg [2:0]  base_shift;
    reg [23:0] base_next;
    reg        ready;

    wire [3:0] last;
    wire [3:0] pick;
    wire [6:0] position;
    wire [6:0] degree;
    wire [30:0] shifted;
    wire [23:0] syndrome;
    wire       decide;
    wire       accept;
    wire       target_clk;
    wire       first_clk;
    wire       second_clk;

    assign last = list_count[3:0] - 4'd1;

    // Register the listed position, then form its syndrome in the next cycle
    // The slots count down from the oldest position, which sits in the last slot.
    assign pick = (phase == PAIR) ? inner : outer;
    assign position = list_positions[7 * pick +: 7];

    // The syndrome is x^d mod G, with d the bit's distance from the reply's last bit. The table gives
    // x^(8a) for the high bits a of d, looked up with the position, and the low bits of d shift it.
    assign degree = (long ? 7'd111 : 7'd55) - position;

    always @(*) begin
        case (degree[6:3])
            4'd0: base_next = 24'h000001;
            4'd1: base_next = 24'h000100;
            4'd2: base_next = 24'h010000;
            4'd3: base_next = 24'hFFF409;
            4'd4: base_next = 24'h0E0D80;
            4'd5: base_next = 24'h0DD441;
            4'd6: base_next = 24'h2BFD53;
            4'd7: base_next = 24'h030ACE;
            4'd8: base_next = 24'hF52612;
            4'd9: base_next = 24'hDC7AF7;
            4'd10: base_next = 24'h7EDA22;
            4'd11: base_next = 24'hD8D449;
            4'd12: base_next = 24'hD05C14;
            4'd13: base_next = 24'h587178;
            default: base_next = 24'h000000;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate <= 7'd0;
            base <= 24'd0;
            base_shift <= 3'd0;
        end else begin
            candidate <= position;
            base <= base_next;
            base_shift <= degree[2:0];
        end
    end

    // Fold the terms above x^23 back in as x^24 to x^30 mod G
    assign shifted = {7'd0, base} << base_shift;
    assign syndrome = shifted[23:0] ^
                      ({24{shifted[24]}} & 24'hFFF409) ^
                      ({24{shifted[25]}} & 24'h001C1B) ^
                      ({24{shifted[26]}} & 24'h003836) ^
                      ({24{shifted[27]}} & 24'h00706C) ^
                      ({24{shifted[28]}} & 24'h00E0D8) ^
                      ({24{shifted[29]}} & 24'h01C1B0) ^
                      ({24{shifted[30]}} & 24'h038360);

    // Compare in the second cycle of each candidate, and of the table lookup of the remainder itself
    // The key is the remainder that the candidate leaves. Format 11 may leave its interrogator
    // code in the low seven bits, and an address format an address that the table holds.
    assign key = ((phase == LOOKUP) ? 24'd0 : syndrome) ^ ((phase == PAIR) ? target : remainder);
    assign accept = ((key[23:7] == 17'd0) && (code_format || (key[6:0] == 7'd0))) || (address_format && key_listed);
    assign decide = !clear && ready;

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
        .enable    (decide && ((phase == PREPARE) || ((phase == SINGLE) && accept))),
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
        .enable    (decide && (phase == PAIR) && accept),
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

    // Tell which rule took the remainder that the search leaves
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source <= SOURCE_ZERO;
        end else if (decide && accept && (phase != PREPARE)) begin
            source <= (key == 24'd0) ? SOURCE_ZERO : (address_format ? SOURCE_ADDRESS : SOURCE_CODE);
        end
    end

    // Look an address format's remainder up, then try every single bit in order, then every pair in order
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
                LOOKUP: begin
                    if (accept) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                        found <= 1'b1;
                    end else if (search) begin
                        phase <= SINGLE;
                        outer <= last;
                    end else begin
                        phase <= IDLE;
                        busy <= 1'b0;
                    end
                end

                SINGLE: begin
                    if (accept) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                        found <= 1'b1;
                        flips <= 2'd1;
                    end else if (outer == 4'd0) begin
                        outer <= last;
                        if (last == 4'd0) begin
                            phase <= IDLE;
                            busy <= 1'b0;
                        end else begin
                            phase <= PREPARE;
                        end
                    end else begin
                        outer <= outer - 4'd1;
                    end
                end

                PREPARE: begin
                    inner <= outer - 4'd1;
                    phase <= PAIR;
                end

                PAIR: begin
                    if (accept) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                        found <= 1'b1;
                        flips <= 2'd2;
                    end else if (inner != 4'd0) begin
                        inner <= inner - 4'd1;
                    end else if (outer == 4'd1) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                    end else begin
                        outer <= outer - 4'd1;
                        phase <= PREPARE;
                    end
                end

                default: begin
                    if (start) begin
                        phase <= address_format ? LOOKUP : SINGLE;
                        busy <= 1'b1;
                        found <= 1'b0;
                        flips <= 2'd0;
                        outer <= last;
                    end
                end
            endcase
        end
    end

endmodule
