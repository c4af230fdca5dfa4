// AHB-Lite slave

module ahb_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_synced,
    input  wire        main_ready,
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
    reg       settle;

    wire ack_seen;
    wire address_phase;
    wire size_ok;

    // Synchronize the acknowledge level
    sync_bit u_sync_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_ack),
        .q     (ack_seen)
    );

    // Keep HREADYOUT low until the main-side copy has released
    // The copy follows the hclk-synchronized reset within two hclk cycles, and
    // settle and HREADYOUT take those two cycles after the synchronizer.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 1'b0;
        end else begin
            settle <= reset_synced;
        end
    end

    // Sample an address phase only in a cycle that completes the previous transfer
    assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
    assign size_ok = (ahb_hsize == 3'b010);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
            xfer_req <= 1'b0;
            xfer_write <= 1'b0;
            xfer_addr <= 16'd0;
            xfer_wdata <= 32'd0;
        end else begin
            case (state)
                DATA: begin
                    // Capture the write data, then request once the last acknowledge has dropped
                    if (!main_ready) begin
                        state <= ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                    end else if (!ack_seen) begin
                        state <= WAIT;
                        xfer_req <= 1'b1;
                        xfer_wdata <= ahb_hwdata;
                    end
                end

                WAIT: begin
                    if (!main_ready) begin
                        state <= ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                        xfer_req <= 1'b0;
                    end else if (ack_seen) begin
                        xfer_req <= 1'b0;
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
                    ahb_hreadyout <= settle;
                    state <= IDLE;
                    if (address_phase) begin
                        xfer_write <= ahb_hwrite;
                        xfer_addr <= ahb_haddr;
                        ahb_hreadyout <= 1'b0;
                        if (!size_ok || !main_ready) begin
                            state <= ERROR_FIRST;
                            ahb_hresp <= 1'b1;
                        end else begin
                            state <= DATA;
                        end
                    end
                end
            endcase
        end
    end

endmodule
