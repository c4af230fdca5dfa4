// Partition configuration fan-out

module config_fanout (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         cfg_start,
    input  wire [1:0]   cfg_quad,
    input  wire         cfg_broadcast,
    input  wire         cfg_write,
    input  wire [7:0]   cfg_index,
    input  wire [31:0]  cfg_value,
    output reg          cfg_done,
    output wire [31:0]  cfg_result,

    output reg  [3:0]   quad_cfg_req,
    output wire         quad_cfg_we,
    output wire [7:0]   quad_cfg_addr,
    output wire [31:0]  quad_cfg_wdata,
    input  wire [127:0] quad_cfg_rdata,
    input  wire [3:0]   quad_cfg_ack
);

    reg  [3:0]   ack;
    reg  [3:0]   pending;
    reg  [1:0]   target;

    wire [3:0] select_mask = cfg_broadcast ? 4'hF : (4'd1 << cfg_quad);
    wire       broadcast_read = cfg_broadcast & ~cfg_write;
    wire       idle = (pending == 4'd0);
    wire       launch = cfg_start & idle & ~broadcast_read;
    wire [3:0] pending_next = pending & ~ack;

    // Drive the shared bus from the access fields
    // The register block holds the fields in registers for the whole access,
    // so they are steady from the launch to the acknowledge.
    assign quad_cfg_we = cfg_write | cfg_broadcast;
    assign quad_cfg_addr = cfg_index;
    assign quad_cfg_wdata = cfg_value;

    // Capture the read data of the addressed partition
    // A read goes to one partition, so one register serves all four. It also
    // gives the result, since a partition answers a write with zero and the
    // value holds until the next acknowledge.
    wire        capture_clk;
    reg  [31:0] read_value;

    clock_gate u_capture_gate (.clk(clk), .enable(quad_cfg_ack[target]), .scan_en(scan_en), .gated_clk(capture_clk));

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= 32'd0;
        end else begin
            read_value <= quad_cfg_rdata[32*target+:32];
        end
    end

    assign cfg_result = read_value;

    // Finish when every addressed partition has acknowledged
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 4'd0;
            pending <= 4'd0;
            target <= 2'd0;
            quad_cfg_req <= 4'd0;
            cfg_done <= 1'b0;
        end else begin
            ack <= quad_cfg_ack;
            quad_cfg_req <= launch ? select_mask : 4'd0;
            cfg_done <= 1'b0;
            if (launch) begin
                pending <= select_mask;
                target <= cfg_quad;
            end else begin
                pending <= pending_next;
                if (pending != 4'd0 && pending_next == 4'd0) begin
                    cfg_done <= 1'b1;
                end
            end
            if (cfg_start && idle && broadcast_read) begin
                cfg_done <= 1'b1;
            end
        end
    end

endmodule
