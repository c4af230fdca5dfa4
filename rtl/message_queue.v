// Message queue

module message_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        msg_push,
    input  wire [63:0] msg_word0,
    input  wire [63:0] msg_word1,
    input  wire [63:0] msg_word2,
    output reg         msg_valid,
    output reg  [63:0] msg_data,
    input  wire        msg_ready,
    output reg  [8:0]  queue_level,
    output reg         msg_queued,
    output reg         msg_dropped,
    output wire        mem_enable,
    output wire        mem_write,
    output wire [7:0]  mem_addr,
    output wire [63:0] mem_wdata,
    input  wire [63:0] mem_rdata
);

    localparam [8:0] CAPACITY = 9'd256;

    reg [1:0]  write_step;
    reg [7:0]  write_pointer;
    reg [7:0]  read_pointer;
    reg [8:0]  stored;
    reg        read_issued;
    reg        read_return;
    reg [63:0] skid_head;
    reg [63:0] skid_tail;
    reg [1:0]  skid_count;
    reg        memory_enable;
    reg        memory_write;
    reg [7:0]  memory_addr;
    reg [63:0] memory_wdata;

    wire       room;
    wire       take;
    wire       writing;
    wire       pop;
    wire [2:0] held;
    wire       buffers_full;
    wire       issue_read;
    wire       out_free;
    wire       load_from_skid;
    wire       load_from_memory;
    wire       skid_push;
    wire       skid_pop;
    wire       head_load;
    wire       tail_load;
    wire [63:0] write_word;
    wire       out_clk;
    wire       head_clk;
    wire       tail_clk;
    wire       wdata_clk;

    // Take a message whole or drop it whole
    assign room = queue_level <= (CAPACITY - 9'd3);
    assign take = msg_push && room;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            msg_queued <= 1'b0;
            msg_dropped <= 1'b0;
        end else begin
            msg_queued <= take;
            msg_dropped <= msg_push && !room;
        end
    end

    // Write word 0 in the push cycle and words 1 and 2 in the two cycles after it.
    // The scheduler drives word 0 only in the push cycle and holds words 1 and 2 until its next message.
    assign writing = take || (write_step != 2'd0);
    assign write_word = (write_step == 2'd1) ? msg_word1 : ((write_step == 2'd2) ? msg_word2 : msg_word0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_step <= 2'd0;
        end else if (write_step == 2'd2) begin
            write_step <= 2'd0;
        end else if (writing) begin
            write_step <= write_step + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
        end else if (writing) begin
            write_pointer <= write_pointer + 8'd1;
        end
    end

    // Prefetch into the output register and a two-word skid buffer, which covers the two reads in flight
    assign pop = msg_valid && msg_ready;
    assign held = {2'd0, msg_valid} + {1'b0, skid_count} + {2'd0, read_issued} + {2'd0, read_return};
    assign buffers_full = held > ({2'd0, pop} + 3'd2);
    assign issue_read = !writing && (stored != 9'd0) && !buffers_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 8'd0;
            read_issued <= 1'b0;
            read_return <= 1'b0;
        end else begin
            read_issued <= issue_read;
            read_return <= read_issued;
            if (issue_read) begin
                read_pointer <= read_pointer + 8'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored <= 9'd0;
        end else begin
            stored <= stored + {8'd0, writing} - {8'd0, issue_read};
        end
    end

    // Drive the SRAM pins from registers, so every access happens a cycle after its decision
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_addr <= 8'd0;
        end else begin
            memory_enable <= writing || issue_read;
            memory_write <= writing;
            memory_addr <= writing ? write_pointer : read_pointer;
        end
    end

    clock_gate u_gate_wdata (
        .clk       (clk),
        .enable    (writing),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
    );

    always @(posedge wdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_wdata <= 64'd0;
        end else begin
            memory_wdata <= write_word;
        end
    end

    assign mem_enable = memory_enable;
    assign mem_write = memory_write;
    assign mem_addr = memory_addr;
    assign mem_wdata = memory_wdata;

    // Refill the output register from the skid buffer first to keep the order
    assign out_free = !msg_valid || msg_ready;
    assign load_from_skid = out_free && (skid_count != 2'd0);
    assign load_from_memory = out_free && (skid_count == 2'd0) && read_return;
    assign skid_push = read_return && !load_from_memory;
    assign skid_pop = load_from_skid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            msg_valid <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            msg_valid <= load_from_skid || load_from_memory || (msg_valid && !pop);
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
        end
    end

    clock_gate u_gate_out (
        .clk       (clk),
        .enable    (load_from_skid || load_from_memory),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            msg_data <= 64'd0;
        end else begin
            msg_data <= (skid_count != 2'd0) ? skid_head : mem_rdata;
        end
    end

    // Fill the head first, and move the tail up when the head leaves
    assign head_load = (skid_push && ((skid_count == 2'd0) || ((skid_count == 2'd1) && skid_pop)))
                    || (skid_pop && (skid_count == 2'd2));
    assign tail_load = skid_push && (((skid_count == 2'd1) && !skid_pop) || ((skid_count == 2'd2) && skid_pop));

    clock_gate u_gate_head (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_head <= 64'd0;
        end else begin
            skid_head <= (skid_count == 2'd2) ? skid_tail : mem_rdata;
        end
    end

    clock_gate u_gate_tail (
        .clk       (clk),
        .enable    (tail_load),
        .scan_en   (scan_en),
        .gated_clk (tail_clk)
    );

    always @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_tail <= 64'd0;
        end else begin
            skid_tail <= mem_rdata;
        end
    end

    // Count every word from push to transfer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_level <= 9'd0;
        end else begin
            queue_level <= queue_level + (take ? 9'd3 : 9'd0) - {8'd0, pop};
        end
    end

endmodule
