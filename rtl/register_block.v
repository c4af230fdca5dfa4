// Top register block

module register_block (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        xing_rst_n,
    input  wire        ahb_reset_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        xfer_req,
    input  wire        xfer_write,
    input  wire [15:0] xfer_addr,
    input  wire [31:0] xfer_wdata,
    output reg         xfer_ack,
    output reg  [31:0] xfer_rdata,
    output reg         xfer_error,
    input  wire        vector_drop,
    input  wire [31:0] vector_index,
    input  wire        msg_dropped,
    input  wire        msg_queued,
    input  wire [8:0]  queue_level,
    input  wire        pass_skip,
    input  wire        table_full,
    input  wire        pass_completed,
    input  wire [15:0] pass_cycles,
    output wire        pass_enable,
    output wire        keep_failed,
    output wire        repair_enable,
    output reg  [7:0]  pass_conf,
    output reg         cfg_start,
    output wire [1:0]  cfg_quad,
    output wire        cfg_broadcast,
    output wire        cfg_write,
    output wire [7:0]  cfg_index,
    output wire [31:0] cfg_value,
    input  wire        cfg_done,
    input  wire [31:0] cfg_result,
    output reg         sig_read,
    output wire [7:0]  sig_index,
    input  wire        sig_done,
    input  wire        sig_error,
    input  wire [63:0] sig_value
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DECODE = 3'd1;
    localparam [2:0] PARTITION = 3'd2;
    localparam [2:0] STATUS_POLL = 3'd3;
    localparam [2:0] SIGNATURE = 3'd4;
    localparam [2:0] RESPOND = 3'd5;
    localparam [2:0] HOLD = 3'd6;

    localparam [7:0] QUAD_STATUS = 8'h05;

    reg [2:0]  state;
    reg        token;
    reg        access_write;
    reg [15:0] access_addr;
    reg [31:0] access_wdata;
    reg [31:0] result;
    reg        result_error;
    reg [1:0]  poll_quad;
    reg        partition_error;

    reg [2:0]  control;
    reg [3:0]  status;
    wire [31:0] vector_drops;
    wire [31:0] msg_drops;
    wire [31:0] passes;
    wire [31:0] pass_skips;
    reg [15:0] pass_cycles_last;
    reg [15:0] pass_cycles_max;
    wire [31:0] messages;

    reg [31:0] read_value;

    wire request_seen;
    wire ahb_running;
    wire ahb_level;
    wire access_begin;
    wire in_top;
    wire in_partition;
    wire in_broadcast;
    wire in_signature;
    wire top_write;
    wire [3:0] status_clear;

    // Synchronize the request level and the AHB reset
    sync_bit u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_req),
        .q     (request_seen)
    );

    sync_bit u_sync_ahb (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ahb_reset_n),
        .q     (ahb_level)
    );

    // Bypass in test, as the reset synchronizers are
    assign ahb_running = test_mode ? ahb_reset_n : ahb_level;

    // Take the held request fields only once the synchronized level is seen
    assign access_begin = (state == IDLE) && request_seen && !xfer_ack && ahb_running;

    // Decode the captured address
    assign in_top = (access_addr[15:12] == 4'h0);
    assign in_partition = (access_addr[15:12] == 4'h1);
    assign in_broadcast = (access_addr[15:10] == 6'b001000);
    assign in_signature = (access_addr[15:11] == 5'b01000);
    assign top_write = (state == DECODE) && in_top && access_write;

    // Hub access fields, held in the captured request for the whole access
    assign cfg_quad = (state == STATUS_POLL) ? poll_quad : access_addr[11:10];
    assign cfg_broadcast = in_broadcast && (state != STATUS_POLL);
    assign cfg_write = access_write && (state != STATUS_POLL);
    assign cfg_index = (state == STATUS_POLL) ? QUAD_STATUS : access_addr[9:2];
    assign cfg_value = access_wdata;
    assign sig_index = access_addr[10:3];

    // Access sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            access_write <= 1'b0;
            access_addr <= 16'd0;
            access_wdata <= 32'd0;
            result <= 32'd0;
            result_error <= 1'b0;
            poll_quad <= 2'd0;
            partition_error <= 1'b0;
            cfg_start <= 1'b0;
            sig_read <= 1'b0;
        end else begin
            cfg_start <= 1'b0;
            sig_read <= 1'b0;
            case (state)
                IDLE: begin
                    if (access_begin) begin
                        access_write <= xfer_write;
                        access_addr <= xfer_addr;
                        access_wdata <= xfer_wdata;
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    result <= 32'd0;
                    result_error <= 1'b0;
                    state <= RESPOND;
                    if (in_top) begin
                        result <= read_value;
                        if (!access_write && (access_addr[11:2] == 10'd1)) begin
                            poll_quad <= 2'd0;
                            partition_error <= 1'b0;
                            cfg_start <= 1'b1;
                            state <= STATUS_POLL;
                        end
                    end else if (in_partition || (in_broadcast && access_write)) begin
                        cfg_start <= 1'b1;
                        state <= PARTITION;
                    end else if (in_signature && access_write) begin
                        result_error <= 1'b1;
                    end else if (in_signature) begin
                        sig_read <= 1'b1;
                        state <= SIGNATURE;
                    end
                end

                PARTITION: begin
                    if (cfg_done) begin
                        result <= access_write ? 32'd0 : cfg_result;
                        state <= RESPOND;
                    end
                end

                STATUS_POLL: begin
                    // Read every partition's STATUS for the partition_error bit
                    if (cfg_done) begin
                        partition_error <= partition_error || (cfg_result != 32'd0);
                        if (poll_quad == 2'd3) begin
                            state <= RESPOND;
                        end else begin
                            poll_quad <= poll_quad + 2'd1;
                            cfg_start <= 1'b1;
                        end
                    end
                end

                SIGNATURE: begin
                    if (sig_done) begin
                        result_error <= sig_error;
                        result <= sig_error ? 32'd0 : (access_addr[2] ? sig_value[63:32] : sig_value[31:0]);
                        state <= RESPOND;
                    end
                end

                RESPOND: begin
                    state <= token ? HOLD : IDLE;
                end

                default: begin
                    if (!request_seen) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Acknowledge
    // The AHB reset arrives synchronized and clears the token in a clk cycle, so that an access
    // in flight ends without an acknowledge and the sequencer reads a steady token.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token <= 1'b0;
            xfer_ack <= 1'b0;
        end else if (!ahb_running) begin
            token <= 1'b0;
            xfer_ack <= 1'b0;
        end else if (access_begin) begin
            token <= 1'b1;
        end else if ((state == RESPOND) && token) begin
            token <= 1'b0;
            xfer_ack <= 1'b1;
        end else if ((state == HOLD) && !request_seen) begin
            xfer_ack <= 1'b0;
        end
    end

    // Response fields
    // The main reset leaves them as they are, because the slave can still take them on an
    // acknowledge that was in its synchronizer when rst_n asserted.
    always @(posedge clk or negedge xing_rst_n) begin
        if (!xing_rst_n) begin
            xfer_rdata <= 32'd0;
            xfer_error <= 1'b0;
        end else if ((state == RESPOND) && token) begin
            xfer_error <= result_error;
            if ((access_addr[15:2] == 14'd1) && !access_write) begin
                xfer_rdata <= {27'd0, partition_error, status};
            end else begin
                xfer_rdata <= result;
            end
        end
    end

    // Read multiplexer of the top registers
    always @(*) begin
        case (access_addr[11:2])
            10'd0:  read_value = {29'd0, control};
            10'd1:  read_value = {28'd0, status};
            10'd2:  read_value = vector_drops;
            10'd3:  read_value = msg_drops;
            10'd4:  read_value = passes;
            10'd5:  read_value = pass_skips;
            10'd6:  read_value = {16'd0, pass_cycles_last};
            10'd7:  read_value = {16'd0, pass_cycles_max};
            10'd8:  read_value = vector_index;
            10'd9:  read_value = messages;
            10'd10: read_value = {23'd0, queue_level};
            10'd11: read_value = {24'd0, pass_conf};
            default: read_value = 32'd0;
        endcase
    end

    // Control registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 3'b101;
            pass_conf <= 8'h20;
        end else if (top_write && (access_addr[11:2] == 10'd0)) begin
            control <= access_wdata[2:0];
        end else if (top_write && (access_addr[11:2] == 10'd11)) begin
            pass_conf <= access_wdata[7:0];
        end
    end

    assign pass_enable = control[0];
    assign keep_failed = control[1];
    assign repair_enable = control[2];

    // Sticky status, a new event wins over a clear
    assign status_clear = (top_write && (access_addr[11:2] == 10'd1)) ? access_wdata[3:0] : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 4'd0;
        end else begin
            status <= (status & ~status_clear) | {table_full, pass_skip, msg_dropped, vector_drop};
        end
    end

    // Saturating event counters
    event_counter u_count_vector_drops (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .pulse   (vector_drop),
        .count   (vector_drops)
    );

    event_counter u_count_msg_drops (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .pulse   (msg_dropped),
        .count   (msg_drops)
    );

    event_counter u_count_passes (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .pulse   (pass_completed),
        .count   (passes)
    );

    event_counter u_count_pass_skips (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .pulse   (pass_skip),
        .count   (pass_skips)
    );

    event_counter u_count_messages (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .pulse   (msg_queued),
        .count   (messages)
    );

    // Pass duration, a completing pass wins over a clear of the maximum
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_cycles_last <= 16'd0;
            pass_cycles_max <= 16'd0;
        end else begin
            if (pass_completed) begin
                pass_cycles_last <= pass_cycles;
            end
            if (pass_completed && (top_write && (access_addr[11:2] == 10'd7) || (pass_cycles > pass_cycles_max))) begin
                pass_cycles_max <= pass_cycles;
            end else if (top_write && (access_addr[11:2] == 10'd7)) begin
                pass_cycles_max <= 16'd0;
            end
        end
    end

endmodule
