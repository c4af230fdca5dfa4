// AHB-Lite slave

module ahb_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_synced,
    input  wire        main_running,
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire        ahb_hready,
    input  wire [31:0] ahb_hwdata,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg         xfer_req,
    output reg         xfer_write,
    output reg  [15:0] xfer_addr,
    output reg  [31:0] xfer_wdata,
    input  wire        xfer_ack,
    input  wire [31:0] xfer_rdata,
    input  wire        xfer_error
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DATA = 3'd1;
    localparam [2:0] WAIT = 3'd2;
    localparam [2:0] ERROR_FIRST = 3'd3;
    localparam [2:0] ERROR_LAST = 3'd4;

    reg [2:0] state;

    wire ack_seen;
    wire address_phase;
    wire size_ok;
    wire request_next;

    // Synchronize the acknowledge level
    sync_bit u_sync_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_ack),
        .q     (ack_seen)
    );

    // Sample an address phase in every cycle that completes the bus's last data phase
    assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
    assign size_ok = (ahb_hsize == 3'b010);

    // Request from DATA once the last acknowledge has dropped, and hold it through WAIT
    // The request follows the state in every cycle, so that every state that ends a transfer clears it.
    assign request_next = ((state == DATA) && reset_synced && main_running && !ack_seen) ||
                          ((state == WAIT) && main_running && !ack_seen);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
            xfer_req <= 1'b0;
        end else begin
            xfer_req <= request_next;
            case (state)
                DATA: begin
                    // Wait for the main side's view of the AHB reset to release
                    if (reset_synced && !main_running) begin
                        state <= ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                    end else if (request_next) begin
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (!main_running) begin
                        state <= ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                    end else if (ack_seen) begin
                        if (xfer_error) begin
                            state <= ERROR_FIRST;
                            ahb_hresp <= 1'b1;
                        end else begin
                            state <= IDLE;
                            ahb_hreadyout <= 1'b1;
                            ahb_hrdata <= xfer_rdata;
                        end
                    end
                end

                ERROR_FIRST: begin
                    state <= ERROR_LAST;
                    ahb_hreadyout <= 1'b1;
                end

                default: begin
                    // Idle, last OKAY cycle or last ERROR cycle
                    ahb_hresp <= 1'b0;
                    ahb_hreadyout <= 1'b1;
                    state <= IDLE;
                    if (address_phase) begin
                        ahb_hreadyout <= 1'b0;
                        if (size_ok && !(reset_synced && !main_running)) begin
                            state <= DATA;
                        end else begin
                            state <= ERROR_FIRST;
                            ahb_hresp <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    // Request fields
    // The fields have no reset. ahb_hresetn must leave them alone because the main side can still
    // take them before it sees that reset, and a synchronizer of rst_n of their own could release
    // an hclk edge after main_running and lose the first address phase that the slave accepts.
    always @(posedge clk) begin
        if ((state != DATA) && (state != WAIT) && (state != ERROR_FIRST) && address_phase) begin
            xfer_write <= ahb_hwrite;
            xfer_addr <= ahb_haddr;
        end
        if ((state == DATA) && request_next) begin
            xfer_wdata <= ahb_hwdata;
        end
    end

endmodule
