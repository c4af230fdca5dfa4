// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

    localparam real    CLK_PERIOD_NS  = 8.695;
    localparam real    HCLK_PERIOD_NS = 20.0;
    localparam real    TCLK_PERIOD_NS = 40.0;
    localparam real    RESET_NS       = 60.0;
    localparam real    DRIVE_NS       = 1.0;
    localparam integer CHECK_CYCLES   = 300;

    integer seed;
    integer row;
    integer spacing;
    integer cycles;
    integer samples;
    integer unknown;
    reg     checking;
    reg     driving;
    reg     ahb_driving;
    reg     ahb_ready_seen;
    reg     ahb_write_pending;
    reg     ahb_data_phase;
    integer ahb_transfers;
    integer ahb_errors;
    reg     [31:0] ahb_next_wdata;
    reg     [15:0] ahb_addresses [0:7];

    // Inputs, unknown until the first reset
    reg         clk;
    reg         rst_n;
    reg         hclk;
    reg         ahb_hresetn;
    reg         tclk_top;
    reg         tclk_q0;
    reg         tclk_q1;
    reg         tclk_q2;
    reg         tclk_q3;
    reg         test_mode;
    reg         scan_en;
    reg  [31:0] scan_in;
    reg         smp_valid;
    reg  [63:0] smp0_data;
    reg  [63:0] smp1_data;
    reg  [63:0] smp2_data;
    reg  [63:0] smp3_data;
    reg         msg_ready;
    reg         ahb_hsel;
    reg  [15:0] ahb_haddr;
    reg  [1:0]  ahb_htrans;
    reg         ahb_hwrite;
    reg  [2:0]  ahb_hsize;
    reg  [2:0]  ahb_hburst;
    reg  [3:0]  ahb_hprot;
    reg         ahb_hmastlock;
    reg  [31:0] ahb_hwdata;
    wire        ahb_hready;
    wire [31:0] scan_out;
    wire        msg_valid;
    wire [63:0] msg_data;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;

    // The slave is alone on its bus, so HREADY is its own HREADYOUT
    assign ahb_hready = ahb_driving ? ahb_hreadyout : 1'bx;

    biya_adsb dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .ahb_hresetn   (ahb_hresetn),
        .tclk_top      (tclk_top),
        .tclk_q0       (tclk_q0),
        .tclk_q1       (tclk_q1),
        .tclk_q2       (tclk_q2),
        .tclk_q3       (tclk_q3),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .smp0_valid    (smp_valid),
        .smp0_data     (smp0_data),
        .smp1_valid    (smp_valid),
        .smp1_data     (smp1_data),
        .smp2_valid    (smp_valid),
        .smp2_data     (smp2_data),
        .smp3_valid    (smp_valid),
        .smp3_data     (smp3_data),
        .msg_valid     (msg_valid),
        .msg_data      (msg_data),
        .msg_ready     (msg_ready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hmastlock (ahb_hmastlock),
        .ahb_hready    (ahb_hready),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // Control signals under watch
    wire [3:0] quad_win_rd_req = {dut.q3_win_rd_req, dut.q2_win_rd_req, dut.q1_win_rd_req, dut.q0_win_rd_req};
    wire [3:0] quad_win_wr_req = {dut.q3_win_wr_req, dut.q2_win_wr_req, dut.q1_win_wr_req, dut.q0_win_wr_req};
    wire [3:0] quad_cfg_req = {dut.q3_cfg_req, dut.q2_cfg_req, dut.q1_cfg_req, dut.q0_cfg_req};
    wire [3:0] quad_evt_ready = {dut.q3_evt_ready, dut.q2_evt_ready, dut.q1_evt_ready, dut.q0_evt_ready};
    wire [3:0] quad_win_rd_valid = {dut.q3_win_rd_valid, dut.q2_win_rd_valid, dut.q1_win_rd_valid, dut.q0_win_rd_valid};
    wire [3:0] quad_evt_valid = {dut.q3_evt_valid, dut.q2_evt_valid, dut.q1_evt_valid, dut.q0_evt_valid};
    wire [3:0] quad_evt_last = {dut.q3_evt_last, dut.q2_evt_last, dut.q1_evt_last, dut.q0_evt_last};
    wire [3:0] quad_cfg_ack = {dut.q3_cfg_ack, dut.q2_cfg_ack, dut.q1_cfg_ack, dut.q0_cfg_ack};
    wire [17:0] sram_enable = {
        dut.u_signature.enable, dut.u_msg_queue.enable,
        dut.u_quad3.u_ring_bank0.enable, dut.u_quad3.u_ring_bank1.enable, dut.u_quad3.u_ring_bank2.enable, dut.u_quad3.u_mag_line.enable,
        dut.u_quad2.u_ring_bank0.enable, dut.u_quad2.u_ring_bank1.enable, dut.u_quad2.u_ring_bank2.enable, dut.u_quad2.u_mag_line.enable,
        dut.u_quad1.u_ring_bank0.enable, dut.u_quad1.u_ring_bank1.enable, dut.u_quad1.u_ring_bank2.enable, dut.u_quad1.u_mag_line.enable,
        dut.u_quad0.u_ring_bank0.enable, dut.u_quad0.u_ring_bank1.enable, dut.u_quad0.u_ring_bank2.enable, dut.u_quad0.u_mag_line.enable};
    wire [17:0] sram_write = {
        dut.u_signature.write, dut.u_msg_queue.write,
        dut.u_quad3.u_ring_bank0.write, dut.u_quad3.u_ring_bank1.write, dut.u_quad3.u_ring_bank2.write, dut.u_quad3.u_mag_line.write,
        dut.u_quad2.u_ring_bank0.write, dut.u_quad2.u_ring_bank1.write, dut.u_quad2.u_ring_bank2.write, dut.u_quad2.u_mag_line.write,
        dut.u_quad1.u_ring_bank0.write, dut.u_quad1.u_ring_bank1.write, dut.u_quad1.u_ring_bank2.write, dut.u_quad1.u_mag_line.write,
        dut.u_quad0.u_ring_bank0.write, dut.u_quad0.u_ring_bank1.write, dut.u_quad0.u_ring_bank2.write, dut.u_quad0.u_mag_line.write};

    // Count a sample with an X or Z bit, and print the first few
    task automatic watch(input string name, input [63:0] value);
        samples = samples + 1;
        if (^value === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 20) begin
                $display("Reset simulation: %s is %0b at %0.3f ns", name, value, $realtime);
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            cycles = cycles + 1;
            watch("msg_valid", msg_valid);
            watch("ahb_hreadyout", ahb_hreadyout);
            watch("ahb_hresp", ahb_hresp);
            watch("scan_out", scan_out);
            watch("quad_smp_valid", dut.quad_smp_valid);
            watch("win_rd_req", quad_win_rd_req);
            watch("win_wr_req", quad_win_wr_req);
            watch("cfg_req", quad_cfg_req);
            watch("evt_ready", quad_evt_ready);
            watch("win_rd_valid", quad_win_rd_valid);
            watch("evt_valid", quad_evt_valid);
            watch("evt_last", quad_evt_last);
            watch("cfg_ack", quad_cfg_ack);
            watch("xfer_req", dut.xfer_req);
            watch("xfer_ack", dut.xfer_ack);
            watch("xfer_error", dut.xfer_error);
            watch("sram_enable", sram_enable);
            watch("sram_write", sram_write);
        end
    end

    // Clocks, each from a random phase
    real clk_phase;
    real hclk_phase;
    real tclk_phase;
    reg  started;

    initial begin
        wait (started === 1'b1);
        #(clk_phase);
        clk = 1'b0;
        forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    end

    initial begin
        wait (started === 1'b1);
        #(hclk_phase);
        hclk = 1'b0;
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end

    initial begin
        wait (started === 1'b1);
        #(tclk_phase);
        {tclk_top, tclk_q0, tclk_q1, tclk_q2, tclk_q3} = 5'd0;
        forever #(TCLK_PERIOD_NS / 2.0) {tclk_top, tclk_q0, tclk_q1, tclk_q2, tclk_q3} = ~{tclk_top, tclk_q0, tclk_q1, tclk_q2, tclk_q3};
    end

    // Offer a random vector every 11 cycles and a random ready
    always @(posedge clk) begin
        if (driving) begin
            #(DRIVE_NS);
            spacing = (spacing == 10) ? 0 : spacing + 1;
            smp_valid = (spacing == 0);
            smp0_data = {$random(seed), $random(seed)};
            smp1_data = {$random(seed), $random(seed)};
            smp2_data = {$random(seed), $random(seed)};
            smp3_data = {$random(seed), $random(seed)};
            msg_ready = $random(seed);
        end
    end

    // Issue random single transfers, a few of them of a wrong size
    always @(posedge hclk) begin
        ahb_ready_seen = ahb_hready;
        if (ahb_driving && ahb_ready_seen === 1'b1) begin
            if (ahb_data_phase) begin
                ahb_transfers = ahb_transfers + 1;
                ahb_errors = ahb_errors + (ahb_hresp === 1'b1);
            end
            ahb_data_phase = ahb_hsel && ahb_htrans[1];
            #(DRIVE_NS);
            ahb_hwdata = ahb_write_pending ? ahb_next_wdata : $random(seed);
            ahb_hsel = $random(seed);
            ahb_htrans = ($random(seed) & 1) ? 2'b10 : 2'b00;
            ahb_hwrite = $random(seed);
            ahb_haddr = ahb_addresses[$random(seed) & 7];
            ahb_hsize = (($random(seed) & 15) == 0) ? 3'd0 : 3'd2;
            ahb_write_pending = ahb_hsel && ahb_htrans[1] && ahb_hwrite;
            ahb_next_wdata = $random(seed);
        end
    end

    // Assert rst_n for its minimum length, at any time
    task automatic main_reset;
        #((($random(seed) & 1023) / 1024.0) * CLK_PERIOD_NS);
        $display("Reset simulation: rst_n low at %0.3f ns", $realtime);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
    endtask

    // Assert ahb_hresetn for its minimum length, released on an hclk edge
    task automatic ahb_reset;
        @(posedge hclk);
        #(DRIVE_NS);
        $display("Reset simulation: ahb_hresetn low at %0.3f ns", $realtime);
        ahb_hresetn = 1'b0;
        ahb_htrans = 2'b00;
        ahb_data_phase = 1'b0;
        repeat (3) @(posedge hclk);
        #(DRIVE_NS);
        ahb_hresetn = 1'b1;
    endtask

    task automatic run_cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $display("Reset simulation: seed %0d", seed);
        clk_phase = (($random(seed) & 1023) / 1024.0) * CLK_PERIOD_NS;
        hclk_phase = (($random(seed) & 1023) / 1024.0) * HCLK_PERIOD_NS;
        tclk_phase = (($random(seed) & 1023) / 1024.0) * TCLK_PERIOD_NS;
        started = 1'b1;
        checking = 1'b0;
        driving = 1'b0;
        ahb_driving = 1'b0;
        ahb_write_pending = 1'b0;
        ahb_data_phase = 1'b0;
        ahb_transfers = 0;
        ahb_errors = 0;
        spacing = 0;
        cycles = 0;
        samples = 0;
        unknown = 0;
        ahb_addresses[0] = 16'h0000;
        ahb_addresses[1] = 16'h0004;
        ahb_addresses[2] = 16'h001C;
        ahb_addresses[3] = 16'h0028;
        ahb_addresses[4] = 16'h1000;
        ahb_addresses[5] = 16'h1414;
        ahb_addresses[6] = 16'h2008;
        ahb_addresses[7] = 16'h4010;

        // Tie the test controls low, as in the functional mode
        test_mode = 1'b0;
        scan_en = 1'b0;

        // Fill every SRAM at random, because no reset clears them
        for (row = 0; row < 512; row = row + 1) begin
            dut.u_quad0.u_ring_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad0.u_ring_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad0.u_ring_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad1.u_ring_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad1.u_ring_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad1.u_ring_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad2.u_ring_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad2.u_ring_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad2.u_ring_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad3.u_ring_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad3.u_ring_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad3.u_ring_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
        end
        for (row = 0; row < 256; row = row + 1) begin
            dut.u_quad0.u_mag_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad1.u_mag_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad2.u_mag_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_quad3.u_mag_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_signature.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
            dut.u_msg_queue.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$random(seed), $random(seed)};
        end

        // Apply both resets from the unknown start, with a random overlap
        #(40.0 + (($random(seed) & 1023) / 1024.0) * 40.0);
        driving = 1'b1;
        scan_in = $random(seed);
        {ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hmastlock} = 5'd0;
        ahb_haddr = 16'd0;
        ahb_hsize = 3'd2;
        ahb_hburst = 3'd0;
        ahb_hprot = 4'd0;
        ahb_hwdata = 32'd0;
        fork
            main_reset;
            begin
                #((($random(seed) & 1023) / 1024.0) * 2.0 * RESET_NS);
                ahb_reset;
            end
        join
        ahb_driving = 1'b1;
        checking = 1'b1;
        $display("Reset simulation: both resets released at %0.3f ns, checking", $realtime);
        run_cycles(CHECK_CYCLES);

        // Reset each domain alone and then both together, in traffic
        main_reset;
        run_cycles(CHECK_CYCLES);
        ahb_reset;
        run_cycles(CHECK_CYCLES);
        fork
            ahb_reset;
            begin
                #((($random(seed) & 1023) / 1024.0) * RESET_NS);
                main_reset;
            end
        join
        run_cycles(CHECK_CYCLES);

        $display("Reset simulation: %0d AHB transfers, %0d with ERROR", ahb_transfers, ahb_errors);
        if (unknown == 0 && samples > 0) begin
            $display("Reset simulation: PASS, %0d samples of control signals over %0d cycles, none unknown", samples, cycles);
        end else begin
            $display("Reset simulation: FAIL, %0d of %0d samples of control signals unknown over %0d cycles", unknown, samples, cycles);
        end
        $finish;
    end

endmodule
