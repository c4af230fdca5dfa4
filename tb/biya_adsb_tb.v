// Biya-ADSB top-level testbench

`timescale 1ns/1ps

module biya_adsb_tb;

    // Register map
    localparam [15:0] A_CTRL             = 16'h0000;
    localparam [15:0] A_STATUS           = 16'h0004;
    localparam [15:0] A_VECTOR_DROPS     = 16'h0008;
    localparam [15:0] A_MSG_DROPS        = 16'h000C;
    localparam [15:0] A_PASSES           = 16'h0010;
    localparam [15:0] A_PASS_SKIPS       = 16'h0014;
    localparam [15:0] A_PASS_CYCLES_LAST = 16'h0018;
    localparam [15:0] A_PASS_CYCLES_MAX  = 16'h001C;
    localparam [15:0] A_VECTORS          = 16'h0020;
    localparam [15:0] A_MESSAGES         = 16'h0024;
    localparam [15:0] A_QUEUE_LEVEL      = 16'h0028;
    localparam [15:0] A_PASS_CONF        = 16'h002C;

    localparam [7:0] P_CTRL       = 8'h00;
    localparam [7:0] P_THRESH     = 8'h01;
    localparam [7:0] P_RETRIG     = 8'h02;
    localparam [7:0] P_CONF       = 8'h03;
    localparam [7:0] P_NOISE      = 8'h04;
    localparam [7:0] P_STATUS     = 8'h05;
    localparam [7:0] P_SLOT_BUSY  = 8'h06;
    localparam [7:0] P_PREAMBLES  = 8'h07;
    localparam [7:0] P_VECTORS    = 8'h0C;
    localparam [7:0] P_SLOT_COUNT = 8'h0D;

    // Sticky bits
    localparam [31:0] S_VECTOR_DROP     = 32'h01;
    localparam [31:0] S_MSG_DROP        = 32'h02;
    localparam [31:0] S_PASS_SKIP       = 32'h04;
    localparam [31:0] S_TABLE_FULL      = 32'h08;
    localparam [31:0] S_PARTITION_ERROR = 32'h10;
    localparam [31:0] S_SPACING         = 32'h01;
    localparam [31:0] S_WINDOW_CONFLICT = 32'h02;
    localparam [31:0] S_SLOT_FULL       = 32'h04;

    localparam integer MAX_VECTORS  = 40000;
    // Inputs change this long after the clock edge, as an input delay.
    localparam real    DRIVE_NS     = 1.0;
    localparam integer MAX_MESSAGES = 1024;

    // Run selection
    string  test_name;
    string  scene_name;
    integer scenes_run;
    integer seed;
    integer errors;
    integer checks;
    real    period_ns;
    real    hclk_offset_ns;

    // Clocks and resets
    reg clk;
    reg hclk;
    reg tclk_top;
    reg tclk_q0;
    reg tclk_q1;
    reg tclk_q2;
    reg tclk_q3;
    reg clk_run;
    reg hclk_run;
    reg tclk_run;
    reg rst_n;
    reg ahb_hresetn;
    reg test_mode;
    reg scan_en;
    reg [31:0] scan_in;
    wire [31:0] scan_out;

    // Sample streams
    reg        smp0_valid;
    reg        smp1_valid;
    reg        smp2_valid;
    reg        smp3_valid;
    reg [63:0] smp0_data;
    reg [63:0] smp1_data;
    reg [63:0] smp2_data;
    reg [63:0] smp3_data;

    // Message stream
    wire        msg_valid;
    wire [63:0] msg_data;
    reg         msg_ready;

    // AHB-Lite
    reg         ahb_hsel;
    reg  [15:0] ahb_haddr;
    reg  [1:0]  ahb_htrans;
    reg         ahb_hwrite;
    reg  [2:0]  ahb_hsize;
    reg  [2:0]  ahb_hburst;
    reg  [3:0]  ahb_hprot;
    reg         ahb_hmastlock;
    reg  [31:0] ahb_hwdata;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    reg         random_hready;
    reg         hready_from_bench;

    // With one slave on the bus, HREADY is the slave's own HREADYOUT.
    wire ahb_hready = hready_from_bench ? random_hready : ahb_hreadyout;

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
        .smp0_valid    (smp0_valid),
        .smp0_data     (smp0_data),
        .smp1_valid    (smp1_valid),
        .smp1_data     (smp1_data),
        .smp2_valid    (smp2_valid),
        .smp2_data     (smp2_data),
        .smp3_valid    (smp3_valid),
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

    // ------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 30) begin
            $display("ERROR at %0.1f ns: %s", $realtime, text);
        end
    endtask

    task automatic note(input string text);
        $display("[%0.1f ns] %s", $realtime, text);
    endtask

    task automatic finish_run;
        if (errors == 0 && checks > 0) begin
            $display("%0d checks passed", checks);
            $display("BENCH PASS");
        end else begin
            if (checks == 0) begin
                $display("no check was made");
            end
            $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        hclk = 1'b0;
        tclk_top = 1'b0;
        tclk_q0 = 1'b0;
        tclk_q1 = 1'b0;
        tclk_q2 = 1'b0;
        tclk_q3 = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.695;
        end
        forever begin
            #(period_ns / 2.0);
            if (clk_run === 1'b1) begin
                clk = ~clk;
            end else begin
                clk = 1'b0;
            end
        end
    end

    // Start hclk at an odd offset so that its edges never line up with clk.
    initial begin
        hclk_offset_ns = 3.137;
        #(hclk_offset_ns);
        forever begin
            #10.0;
            if (hclk_run === 1'b1) begin
                hclk = ~hclk;
            end else begin
                hclk = 1'b0;
            end
        end
    end

    // Stagger the test clocks 8 ns apart, tclk_top first.
    initial begin
        #1.0;
        forever begin
            if (tclk_run === 1'b1) begin
                tclk_top = 1'b1;
                #20.0 tclk_top = 1'b0;
                #20.0;
            end else begin
                #40.0;
            end
        end
    end

    initial begin
        #9.0;
        forever begin
            if (tclk_run === 1'b1) begin
                tclk_q0 = 1'b1;
                #20.0 tclk_q0 = 1'b0;
                #20.0;
            end else begin
                #40.0;
            end
        end
    end

    initial begin
        #17.0;
        forever begin
            if (tclk_run === 1'b1) begin
                tclk_q1 = 1'b1;
                #20.0 tclk_q1 = 1'b0;
                #20.0;
            end else begin
                #40.0;
            end
        end
    end

    initial begin
        #25.0;
        forever begin
            if (tclk_run === 1'b1) begin
                tclk_q2 = 1'b1;
                #20.0 tclk_q2 = 1'b0;
                #20.0;
            end else begin
                #40.0;
            end
        end
    end

    initial begin
        #33.0;
        forever begin
            if (tclk_run === 1'b1) begin
                tclk_q3 = 1'b1;
                #20.0 tclk_q3 = 1'b0;
                #20.0;
            end else begin
                #40.0;
            end
        end
    end

    // ------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------

    reg     ahb_lock;
    integer ahb_ticket_next;
    integer ahb_ticket_serving;
    reg     ahb_start_now;
    real    xfer_addr_time;
    real    xfer_end_time;
    integer xfer_addr_count;
    integer ahb_timeouts;
    integer ahb_min_waits;
    integer ahb_okay_count;
    integer ahb_error_count;

    task automatic ahb_idle;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 16'h0000;
        ahb_hsize = 3'd2;
        ahb_hburst = 3'd0;
        ahb_hprot = 4'b0011;
        ahb_hmastlock = 1'b0;
    endtask

    // One single transfer. The result is 0 for OKAY, 1 for ERROR and 2 when
    // ahb_hresetn cut the transfer short.
    task automatic ahb_transfer(input bit write, input [15:0] addr, input [31:0] wdata, input [2:0] size,
                                output [31:0] rdata, output integer result, output integer waits);
        integer guard;
        integer ticket;
        bit     error_first;
        bit     done;
        rdata = 32'h0;
        result = 2;
        waits = 0;
        // Take a ticket, so that concurrent callers are served in turn
        ticket = ahb_ticket_next;
        ahb_ticket_next = ahb_ticket_next + 1;
        while (ahb_ticket_serving != ticket) begin
            @(posedge hclk);
        end
        ahb_lock = 1'b1;
        xfer_end_time = -1.0;

        // Address phase, held until HREADY samples it
        if (ahb_start_now) begin
            ahb_start_now = 1'b0;
        end else begin
            @(posedge hclk);
            #(DRIVE_NS);
            if (ahb_hresetn !== 1'b1) begin
                ahb_lock = 1'b0;
                ahb_ticket_serving = ahb_ticket_serving + 1;
                xfer_end_time = $realtime;
                return;
            end
        end
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = addr;
        ahb_hwrite = write;
        ahb_hsize = size;
        ahb_hburst = 3'd0;
        guard = 0;
        done = 1'b0;
        while (!done) begin
            @(posedge hclk);
            if (ahb_hresetn !== 1'b1) begin
                xfer_end_time = $realtime;
                #(DRIVE_NS);
                ahb_idle;
                ahb_lock = 1'b0;
                ahb_ticket_serving = ahb_ticket_serving + 1;
                return;
            end
            if (ahb_hready === 1'b1) begin
                done = 1'b1;
                xfer_addr_time = $realtime;
                xfer_addr_count = xfer_addr_count + 1;
            end else begin
                guard = guard + 1;
                if (guard > 400) begin
                    fail($sformatf("AHB address phase at 0x%04h never accepted", addr));
                    ahb_timeouts = ahb_timeouts + 1;
                    #(DRIVE_NS);
                    ahb_idle;
                    ahb_lock = 1'b0;
                    ahb_ticket_serving = ahb_ticket_serving + 1;
                    result = 3;
                    return;
                end
            end
        end

        // Data phase
        #(DRIVE_NS);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = write ? wdata : $urandom;
        error_first = 1'b0;
        done = 1'b0;
        guard = 0;
        while (!done) begin
            @(posedge hclk);
            if (ahb_hresetn !== 1'b1) begin
                xfer_end_time = $realtime;
                #(DRIVE_NS);
                ahb_idle;
                ahb_lock = 1'b0;
                ahb_ticket_serving = ahb_ticket_serving + 1;
                result = 2;
                return;
            end
            if (ahb_hreadyout === 1'b1) begin
                done = 1'b1;
                if (ahb_hresp === 1'b1) begin
                    result = 1;
                    if (!error_first) begin
                        fail($sformatf("ERROR at 0x%04h without its first cycle (HREADYOUT low, HRESP high)", addr));
                    end
                end else if (ahb_hresp === 1'b0) begin
                    result = 0;
                    if (error_first) begin
                        fail($sformatf("ERROR at 0x%04h ended with OKAY in its second cycle", addr));
                    end
                    rdata = ahb_hrdata;
                    if (!write && $isunknown(ahb_hrdata)) begin
                        fail($sformatf("read of 0x%04h returned unknown data", addr));
                    end
                end else begin
                    fail($sformatf("HRESP unknown at the end of a transfer to 0x%04h", addr));
                    result = 1;
                end
            end else if (ahb_hreadyout === 1'b0) begin
                if (error_first) begin
                    fail($sformatf("ERROR at 0x%04h: HREADYOUT low in the second cycle", addr));
                end
                if (ahb_hresp === 1'b1) begin
                    error_first = 1'b1;
                end
                waits = waits + 1;
            end else begin
                fail($sformatf("HREADYOUT unknown in the data phase at 0x%04h", addr));
            end
            guard = guard + 1;
            if (guard > 400) begin
                fail($sformatf("AHB data phase at 0x%04h timed out", addr));
                ahb_timeouts = ahb_timeouts + 1;
                result = 3;
                done = 1'b1;
            end
        end
        xfer_end_time = $realtime;
        #(DRIVE_NS);
        ahb_hwdata = $urandom;
        if (result == 0) begin
            ahb_okay_count = ahb_okay_count + 1;
            if (waits < ahb_min_waits) begin
                ahb_min_waits = waits;
            end
            // Every register is behind the clock crossing, so OKAY needs at least four wait states.
            if (waits < 4) begin
                fail($sformatf("transfer to 0x%04h completed with %0d wait states, fewer than four", addr, waits));
            end
        end else if (result == 1) begin
            ahb_error_count = ahb_error_count + 1;
        end
        ahb_lock = 1'b0;
        ahb_ticket_serving = ahb_ticket_serving + 1;
    endtask

    task automatic ahb_read(input [15:0] addr, output [31:0] data);
        integer result;
        integer waits;
        ahb_transfer(1'b0, addr, 32'h0, 3'd2, data, result, waits);
        checks = checks + 1;
        if (result != 0) begin
            fail($sformatf("read of 0x%04h ended with %s", addr, result == 1 ? "ERROR" : "no response"));
        end
    endtask

    task automatic ahb_write(input [15:0] addr, input [31:0] data);
        integer result;
        integer waits;
        reg [31:0] unused;
        ahb_transfer(1'b1, addr, data, 3'd2, unused, result, waits);
        checks = checks + 1;
        if (result != 0) begin
            fail($sformatf("write of 0x%08h to 0x%04h ended with %s", data, addr, result == 1 ? "ERROR" : "no response"));
        end
    endtask

    task automatic ahb_expect(input [15:0] addr, input [31:0] value, input [31:0] mask, input string name);
        reg [31:0] data;
        ahb_read(addr, data);
        checks = checks + 1;
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, addr, data, value, mask));
        end
    endtask

    task automatic ahb_expect_error(input bit write, input [15:0] addr, input [31:0] wdata, input [2:0] size, input string name);
        reg [31:0] data;
        integer result;
        integer waits;
        ahb_transfer(write, addr, wdata, size, data, result, waits);
        checks = checks + 1;
        if (result != 1) begin
            fail($sformatf("%s at 0x%04h ended with %s, expected ERROR", name, addr, result == 0 ? "OKAY" : "no response"));
        end
    endtask

    function automatic [15:0] part_addr(input integer q, input [7:0] register);
        part_addr = 16'h1000 | (q[1:0] << 10) | (register << 2);
    endfunction

    function automatic [15:0] cast_addr(input [7:0] register);
        cast_addr = 16'h2000 | (register << 2);
    endfunction

    function automatic [15:0] sig_addr(input integer word, input integer half);
        sig_addr = 16'h4000 | (word[7:0] << 3) | (half[0] << 2);
    endfunction

    // ------------------------------------------------------------------
    // Sticky error assertions
    // ------------------------------------------------------------------

    // Bits that must be set by the end of the run, and bits that may be set.
    reg [31:0] top_must;
    reg [31:0] top_may;
    reg [31:0] part_must [0:3];
    reg [31:0] part_may  [0:3];

    task automatic check_sticky(input string where, input bit final_check);
        reg [31:0] top;
        reg [31:0] skips;
        reg [31:0] part [0:3];
        reg [31:0] any_part;
        integer q;
        any_part = 0;
        for (q = 0; q < 4; q = q + 1) begin
            ahb_read(part_addr(q, P_STATUS), part[q]);
            any_part = any_part | part[q];
            checks = checks + 1;
            if ((part[q] & ~part_may[q] & ~part_must[q] & 32'h7) != 0) begin
                fail($sformatf("%s: partition %0d STATUS 0x%02h has unexpected sticky bits 0x%02h", where, q, part[q],
                               part[q] & ~part_may[q] & ~part_must[q] & 32'h7));
            end
            if (final_check && ((part[q] & part_must[q]) != part_must[q])) begin
                fail($sformatf("%s: partition %0d STATUS 0x%02h lacks expected bits 0x%02h", where, q, part[q], part_must[q]));
            end
        end
        ahb_read(A_STATUS, top);
        ahb_read(A_PASS_SKIPS, skips);
        checks = checks + 2;
        if ((top & S_PASS_SKIP) != 0 && skips == 0) begin
            fail($sformatf("%s: STATUS.pass_skip is set but PASS_SKIPS reads 0", where));
        end
        if ((top & ~top_may & ~top_must & 32'h1F) != 0) begin
            fail($sformatf("%s: STATUS 0x%02h has unexpected sticky bits 0x%02h", where, top, top & ~top_may & ~top_must & 32'h1F));
        end
        if (final_check && ((top & top_must) != top_must)) begin
            fail($sformatf("%s: STATUS 0x%02h lacks expected bits 0x%02h", where, top, top_must));
        end
        if (any_part != 0 && !top[4]) begin
            fail($sformatf("%s: a partition STATUS is set but STATUS.partition_error reads 0", where));
        end
        note($sformatf("%s: STATUS 0x%02h, partitions 0x%02h 0x%02h 0x%02h 0x%02h", where, top, part[0], part[1], part[2], part[3]));
    endtask

    task automatic allow_none;
        integer q;
        top_must = 0;
        top_may = 0;
        for (q = 0; q < 4; q = q + 1) begin
            part_must[q] = 0;
            part_may[q] = 0;
        end
    endtask

    // ------------------------------------------------------------------
    // Sample stream driver
    // ------------------------------------------------------------------

    reg [255:0] vec_data [0:MAX_VECTORS-1];
    integer     vec_gap  [0:MAX_VECTORS-1];
    integer     vec_count;
    integer     offered;
    integer     offered_all;
    integer     shortest_interval;
    integer     cycle;
    integer     last_offer_cycle;
    integer     play_index;
    reg         junk_when_idle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Offer one vector in the next cycle with the given valids, then idle.
    task automatic offer(input [255:0] data, input [3:0] valids);
        @(posedge clk);
        #(DRIVE_NS);
        smp0_valid = valids[0];
        smp1_valid = valids[1];
        smp2_valid = valids[2];
        smp3_valid = valids[3];
        smp0_data = data[63:0];
        smp1_data = data[127:64];
        smp2_data = data[191:128];
        smp3_data = data[255:192];
        if (valids == 4'hF) begin
            if (last_offer_cycle >= 0 && cycle - last_offer_cycle < shortest_interval) begin
                shortest_interval = cycle - last_offer_cycle;
            end
            last_offer_cycle = cycle;
            offered_all = offered_all + 1;
        end
        offered = offered + 1;
        @(posedge clk);
        #(DRIVE_NS);
        smp0_valid = 1'b0;
        smp1_valid = 1'b0;
        smp2_valid = 1'b0;
        smp3_valid = 1'b0;
        if (junk_when_idle) begin
            smp0_data = {$urandom, $urandom};
            smp1_data = {$urandom, $urandom};
            smp2_data = {$urandom, $urandom};
            smp3_data = {$urandom, $urandom};
        end
    endtask

    task automatic idle_cycles(input integer count);
        repeat (count) begin
            @(posedge clk);
        end
    endtask

    // Play vectors first to last of the loaded case, each gap cycles after the last.
    task automatic play(input integer first, input integer last, input integer interval);
        integer index;
        integer gap;
        for (index = first; index <= last && index < vec_count; index = index + 1) begin
            gap = interval > 0 ? interval : vec_gap[index];
            play_index = index;
            offer(vec_data[index], 4'hF);
            idle_cycles(gap - 2);
        end
    endtask

    // Quiet noise of a few LSB on every beam, below any threshold
    function automatic [255:0] noise_vector(input integer amplitude);
        integer beam;
        reg [255:0] value;
        reg [7:0] i_part;
        reg [7:0] q_part;
        value = 0;
        for (beam = 0; beam < 16; beam = beam + 1) begin
            i_part = 8'($signed($urandom_range(2 * amplitude, 0)) - amplitude);
            q_part = 8'($signed($urandom_range(2 * amplitude, 0)) - amplitude);
            value[16 * beam +: 16] = {q_part, i_part};
        end
        noise_vector = value;
    endfunction

    task automatic play_noise(input integer count, input integer interval);
        repeat (count) begin
            offer(noise_vector(2), 4'hF);
            idle_cycles(interval - 2);
        end
    endtask

    // ------------------------------------------------------------------
    // Message monitor
    // ------------------------------------------------------------------

    reg [63:0] got_word0 [0:MAX_MESSAGES-1];
    reg [63:0] got_word1 [0:MAX_MESSAGES-1];
    reg [63:0] got_word2 [0:MAX_MESSAGES-1];
    integer    got_count;
    integer    got_beats;
    reg [63:0] beat_word [0:2];
    integer    beat_index;
    reg        reset_seen;
    reg        prev_stall;
    reg [63:0] prev_data;
    integer    ready_mode;
    integer    ready_percent;

    always @(posedge clk) begin
        if (reset_seen && rst_n === 1'b0) begin
            if (msg_valid !== 1'b0) begin
                fail("msg_valid is not low while rst_n is asserted");
            end
            beat_index = 0;
            prev_stall = 1'b0;
        end else if (reset_seen && clk_run) begin
            if ($isunknown(msg_valid)) begin
                fail("msg_valid is unknown after reset");
            end
            if (prev_stall && (msg_valid !== 1'b1 || msg_data !== prev_data)) begin
                fail("msg_valid fell or msg_data changed while msg_ready was low");
            end
            if (msg_valid === 1'b1 && msg_ready === 1'b1) begin
                beat_word[beat_index] = msg_data;
                got_beats = got_beats + 1;
                if (beat_index == 2) begin
                    if (got_count < MAX_MESSAGES) begin
                        got_word0[got_count] = beat_word[0];
                        got_word1[got_count] = beat_word[1];
                        got_word2[got_count] = beat_word[2];
                    end
                    got_count = got_count + 1;
                    beat_index = 0;
                end else begin
                    beat_index = beat_index + 1;
                end
            end
            prev_stall = (msg_valid === 1'b1) && (msg_ready !== 1'b1);
            prev_data = msg_data;
        end
    end

    // Ready patterns: 0 always high, 1 random, 2 held low
    always @(posedge clk) begin
        #(DRIVE_NS);
        case (ready_mode)
            0: msg_ready = 1'b1;
            1: msg_ready = ($urandom_range(99, 0) < ready_percent);
            default: msg_ready = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------
    // AHB slave output checks while ahb_hresetn is asserted
    // ------------------------------------------------------------------

    reg ahb_reset_edge;

    always @(posedge hclk) begin
        if (reset_seen && ahb_hresetn === 1'b0) begin
            if (ahb_reset_edge) begin
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0) begin
                    fail($sformatf("AHB outputs during ahb_hresetn: HREADYOUT %b HRESP %b HRDATA 0x%08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
                end
            end
            ahb_reset_edge = 1'b1;
        end else begin
            ahb_reset_edge = 1'b0;
            if (reset_seen && hclk_run && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
                fail("AHB HREADYOUT or HRESP unknown after reset");
            end
        end
    end

`ifdef RTL_PROBES
    // The hub's merge holds an event's next word before the scheduler waits for it,
    // so the scheduler's load wait always ends in the cycle in which it begins.
    localparam [4:0] SCHEDULER_LOAD_WAIT = 5'd5;

    always @(posedge clk) begin
        if (reset_seen && rst_n === 1'b1 && test_mode === 1'b0 && dut.u_sched.state == SCHEDULER_LOAD_WAIT) begin
            checks = checks + 1;
            if (dut.u_sched.event_valid !== 1'b1) begin
                fail("the scheduler waits for an event word that the hub's merge does not hold");
            end
        end
    end

`endif
    // ------------------------------------------------------------------
    // Reset helpers
    // ------------------------------------------------------------------

    task automatic apply_resets(input real length_ns);
        rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        reset_seen = 1'b1;
        // The reset clears STATUS.pass_skip with PASS_SKIPS, so a skipped pass
        // that an earlier scene expected is no longer expected after it
        top_must = top_must & ~S_PASS_SKIP;
        #(length_ns);
        @(posedge hclk);
        #(DRIVE_NS);
        ahb_hresetn = 1'b1;
        #(3.3);
        rst_n = 1'b1;
        idle_cycles(8);
    endtask

    // ------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------

    real watchdog_ns;

    initial begin
        #1;
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
        finish_run;
    end

    // ------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------

    initial begin
        errors = 0;
        checks = 0;
        watchdog_ns = 0.0;
        clk_run = 1'b1;
        hclk_run = 1'b1;
        tclk_run = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end

        // The resets run starts from random inputs with no reset asserted.
        rst_n = (test_name == "resets");
        ahb_hresetn = (test_name == "resets");
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 32'h0;
        smp0_valid = 1'b0;
        smp1_valid = 1'b0;
        smp2_valid = 1'b0;
        smp3_valid = 1'b0;
        smp0_data = 64'h0;
        smp1_data = 64'h0;
        smp2_data = 64'h0;
        smp3_data = 64'h0;
        ready_mode = 0;
        ready_percent = 100;
        msg_ready = 1'b1;
        ahb_lock = 1'b0;
        ahb_ticket_next = 0;
        ahb_ticket_serving = 0;
        ahb_start_now = 1'b0;
        xfer_addr_count = 0;
        xfer_addr_time = 0.0;
        xfer_end_time = 0.0;
        ahb_timeouts = 0;
        ahb_min_waits = 1000;
        ahb_okay_count = 0;
        ahb_error_count = 0;
        ahb_hwdata = 32'h0;
        hready_from_bench = 1'b0;
        random_hready = 1'b1;
        ahb_reset_edge = 1'b0;
        reset_seen = 1'b0;
        prev_stall = 1'b0;
        beat_index = 0;
        got_count = 0;
        got_beats = 0;
        cycle = 0;
        last_offer_cycle = -1;
        shortest_interval = 1 << 30;
        offered = 0;
        offered_all = 0;
        play_index = -1;
        vec_count = 0;
        junk_when_idle = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 16'h0;
        ahb_hsize = 3'd2;
        ahb_hburst = 3'd0;
        ahb_hprot = 4'b0011;
        ahb_hmastlock = 1'b0;
        allow_none;
        score_require = 1'b1;
        traffic_playing = 1'b0;
        offsets_playing = 1'b0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        note($sformatf("run %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed));

        case (test_name)
            "workload":  run_workload;
            "collide":   run_collide;
            "under":     run_under;
            "lead":      run_lead;
            "multibeam": run_multibeam;
            "offsets":   run_offsets;
            "queue":     run_queue;
            "ahb":      run_ahb;
            "errors":    run_errors;
            "stream":   run_stream;
            "resets":   run_resets;
            "shift":    run_shift;
            default: begin
                fail($sformatf("unknown run %s", test_name));
            end
        endcase
        finish_run;
    end

    // ------------------------------------------------------------------
    // Run ahb
    // ------------------------------------------------------------------

    task automatic check_top_reset_values(input string where);
        ahb_expect(A_CTRL, 32'h5, 32'hFFFF_FFFF, {where, " CTRL"});
        ahb_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, {where, " STATUS"});
        ahb_expect(A_VECTOR_DROPS, 32'h0, 32'hFFFF_FFFF, {where, " VECTOR_DROPS"});
        ahb_expect(A_MSG_DROPS, 32'h0, 32'hFFFF_FFFF, {where, " MSG_DROPS"});
        ahb_expect(A_PASSES, 32'h0, 32'hFFFF_FFFF, {where, " PASSES"});
        ahb_expect(A_PASS_SKIPS, 32'h0, 32'hFFFF_FFFF, {where, " PASS_SKIPS"});
        ahb_expect(A_PASS_CYCLES_LAST, 32'h0, 32'hFFFF_FFFF, {where, " PASS_CYCLES_LAST"});
        ahb_expect(A_PASS_CYCLES_MAX, 32'h0, 32'hFFFF_FFFF, {where, " PASS_CYCLES_MAX"});
        ahb_expect(A_VECTORS, 32'h0, 32'hFFFF_FFFF, {where, " VECTORS"});
        ahb_expect(A_MESSAGES, 32'h0, 32'hFFFF_FFFF, {where, " MESSAGES"});
        ahb_expect(A_QUEUE_LEVEL, 32'h0, 32'hFFFF_FFFF, {where, " QUEUE_LEVEL"});
        ahb_expect(A_PASS_CONF, 32'h20, 32'hFFFF_FFFF, {where, " PASS_CONF"});
    endtask

    integer slot_count;

    task automatic check_partition_reset_values(input string where);
        integer q;
        reg [31:0] value;
        for (q = 0; q < 4; q = q + 1) begin
            ahb_expect(part_addr(q, P_CTRL), 32'h1, 32'hFFFF_FFFF, $sformatf("%s partition %0d CTRL", where, q));
            ahb_expect(part_addr(q, P_THRESH), 32'h24, 32'hFFFF_FFFF, $sformatf("%s partition %0d THRESH", where, q));
            ahb_expect(part_addr(q, P_RETRIG), 32'h20, 32'hFFFF_FFFF, $sformatf("%s partition %0d RETRIG", where, q));
            ahb_expect(part_addr(q, P_CONF), 32'h40, 32'hFFFF_FFFF, $sformatf("%s partition %0d CONF", where, q));
            ahb_expect(part_addr(q, P_NOISE), 32'h0806, 32'hFFFF_FFFF, $sformatf("%s partition %0d NOISE", where, q));
            ahb_expect(part_addr(q, P_STATUS), 32'h0, 32'hFFFF_FFFF, $sformatf("%s partition %0d STATUS", where, q));
            ahb_expect(part_addr(q, P_SLOT_BUSY), 32'h0, 32'hFFFF_FFFF, $sformatf("%s partition %0d SLOT_BUSY", where, q));
            ahb_expect(part_addr(q, P_PREAMBLES), 32'h0, 32'hFFFF_FFFF, $sformatf("%s partition %0d PREAMBLES", where, q));
            ahb_expect(part_addr(q, P_VECTORS), 32'h0, 32'hFFFF_FFFF, $sformatf("%s partition %0d VECTORS", where, q));
            ahb_read(part_addr(q, P_SLOT_COUNT), value);
            checks = checks + 1;
            if (value < 4 || value > 8) begin
                fail($sformatf("%s partition %0d SLOT_COUNT reads %0d, outside 4 to 8", where, q, value));
            end
            if (q == 0) begin
                slot_count = value;
            end else if (value != slot_count) begin
                fail($sformatf("%s partition %0d SLOT_COUNT reads %0d, partition 0 %0d", where, q, value, slot_count));
            end
        end
    endtask

    // Noise floors start at zero but follow the samples, so read them only before any vector.
    task automatic check_noise_floors_zero;
        integer q;
        integer beam;
        for (q = 0; q < 4; q = q + 1) begin
            for (beam = 0; beam < 4; beam = beam + 1) begin
                ahb_expect(part_addr(q, 8'h08 + beam), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d NOISE_FLOOR%0d", q, beam));
            end
        end
    endtask

    task automatic check_register_access;
        integer q;
        integer other;
        integer index;
        reg [15:0] address;
        reg [31:0] data;
        reg [15:0] unmapped [0:8];

        // Write and read back the read-write registers
        note("top read-write registers");
        ahb_write(A_CTRL, 32'h2);
        ahb_expect(A_CTRL, 32'h2, 32'h7, "CTRL after writing 0x2");
        ahb_write(A_CTRL, 32'h7);
        ahb_expect(A_CTRL, 32'h7, 32'h7, "CTRL after writing 0x7");
        ahb_write(A_CTRL, 32'h5);
        ahb_expect(A_CTRL, 32'h5, 32'h7, "CTRL restored");
        ahb_write(A_PASS_CONF, 32'hA5);
        ahb_expect(A_PASS_CONF, 32'hA5, 32'hFF, "PASS_CONF after writing 0xA5");
        ahb_write(A_PASS_CONF, 32'h5A);
        ahb_expect(A_PASS_CONF, 32'h5A, 32'hFF, "PASS_CONF after writing 0x5A");
        ahb_write(A_PASS_CONF, 32'h20);

        // Check that writes to read-only registers and clear-on-write bits are ignored
        note("top read-only registers");
        ahb_write(A_STATUS, 32'hFFFF_FFFF);
        ahb_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones");
        ahb_write(A_VECTOR_DROPS, 32'hFFFF_FFFF);
        ahb_write(A_MSG_DROPS, 32'hFFFF_FFFF);
        ahb_write(A_PASSES, 32'hFFFF_FFFF);
        ahb_write(A_PASS_SKIPS, 32'hFFFF_FFFF);
        ahb_write(A_PASS_CYCLES_LAST, 32'hFFFF_FFFF);
        ahb_write(A_VECTORS, 32'hFFFF_FFFF);
        ahb_write(A_MESSAGES, 32'hFFFF_FFFF);
        ahb_write(A_QUEUE_LEVEL, 32'hFFFF_FFFF);
        ahb_write(A_PASS_CYCLES_MAX, 32'h0000_1234);
        check_top_reset_values("after writes to read-only registers");

        // Read zero from unmapped addresses, before and after writing them
        note("unmapped addresses");
        unmapped[0] = 16'h0030;
        unmapped[1] = 16'h0100;
        unmapped[2] = 16'h0FFC;
        unmapped[3] = 16'h2400;
        unmapped[4] = 16'h3000;
        unmapped[5] = 16'h4800;
        unmapped[6] = 16'h8000;
        unmapped[7] = 16'hFFFC;
        unmapped[8] = 16'h1038;
        for (index = 0; index < 9; index = index + 1) begin
            ahb_expect(unmapped[index], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped 0x%04h", unmapped[index]));
            ahb_write(unmapped[index], 32'hDEAD_BEEF);
            ahb_expect(unmapped[index], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped 0x%04h after a write", unmapped[index]));
        end
        for (q = 0; q < 4; q = q + 1) begin
            ahb_expect(part_addr(q, 8'h0E), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d register 0x0E", q));
            ahb_expect(part_addr(q, 8'hFF), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d register 0xFF", q));
        end
        check_top_reset_values("after writes to unmapped addresses");

        // Write one partition at a time and see that the others keep their values
        note("partition registers one at a time");
        for (q = 0; q < 4; q = q + 1) begin
            ahb_write(part_addr(q, P_THRESH), 32'h50 + q);
            ahb_write(part_addr(q, P_RETRIG), 32'h18 + q);
            ahb_write(part_addr(q, P_CONF), 32'h30 + q);
            ahb_write(part_addr(q, P_NOISE), 32'h0A05 + (q << 8));
        end
        for (q = 0; q < 4; q = q + 1) begin
            ahb_expect(part_addr(q, P_THRESH), 32'h50 + q, 32'hFF, $sformatf("partition %0d THRESH", q));
            ahb_expect(part_addr(q, P_RETRIG), 32'h18 + q, 32'hFF, $sformatf("partition %0d RETRIG", q));
            ahb_expect(part_addr(q, P_CONF), 32'h30 + q, 32'hFF, $sformatf("partition %0d CONF", q));
            ahb_expect(part_addr(q, P_NOISE), 32'h0A05 + (q << 8), 32'hFF0F, $sformatf("partition %0d NOISE", q));
        end
        ahb_write(part_addr(2, P_CTRL), 32'h0);
        for (q = 0; q < 4; q = q + 1) begin
            ahb_expect(part_addr(q, P_CTRL), q == 2 ? 32'h0 : 32'h1, 32'h1, $sformatf("partition %0d CTRL", q));
        end
        for (q = 0; q < 4; q = q + 1) begin
            ahb_write(part_addr(q, P_VECTORS), 32'h1234_5678);
            ahb_write(part_addr(q, P_PREAMBLES), 32'h1234_5678);
            ahb_write(part_addr(q, P_SLOT_COUNT), 32'h0);
            ahb_write(part_addr(q, P_STATUS), 32'hFFFF_FFFF);
            ahb_expect(part_addr(q, P_VECTORS), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d VECTORS after a write", q));
            ahb_expect(part_addr(q, P_PREAMBLES), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d PREAMBLES after a write", q));
            ahb_expect(part_addr(q, P_SLOT_COUNT), slot_count, 32'hFFFF_FFFF, $sformatf("partition %0d SLOT_COUNT after a write", q));
            ahb_expect(part_addr(q, P_STATUS), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d STATUS after writing ones", q));
        end

        // Write every partition at once through the broadcast range
        note("broadcast writes");
        ahb_write(cast_addr(P_THRESH), 32'h24);
        ahb_write(cast_addr(P_RETRIG), 32'h20);
        ahb_write(cast_addr(P_CONF), 32'h40);
        ahb_write(cast_addr(P_NOISE), 32'h0806);
        ahb_write(cast_addr(P_CTRL), 32'h1);
        ahb_expect(cast_addr(P_THRESH), 32'h0, 32'hFFFF_FFFF, "broadcast read");
        check_partition_reset_values("after broadcast writes");
        ahb_write(cast_addr(P_THRESH), 32'h33);
        for (q = 0; q < 4; q = q + 1) begin
            ahb_expect(part_addr(q, P_THRESH), 32'h33, 32'hFF, $sformatf("partition %0d THRESH after a broadcast", q));
        end
        ahb_write(cast_addr(P_THRESH), 32'h24);

        // End transfers of the wrong size with ERROR and no effect
        note("transfer sizes");
        ahb_expect_error(1'b1, A_CTRL, 32'h0, 3'd0, "byte write");
        ahb_expect_error(1'b1, A_CTRL, 32'h0, 3'd1, "halfword write");
        ahb_expect_error(1'b1, A_PASS_CONF, 32'h0, 3'd3, "doubleword write");
        ahb_expect_error(1'b0, A_CTRL, 32'h0, 3'd0, "byte read");
        ahb_expect_error(1'b0, A_STATUS, 32'h0, 3'd1, "halfword read");
        ahb_expect_error(1'b1, part_addr(1, P_THRESH), 32'h0, 3'd0, "byte write to a partition");
        ahb_expect_error(1'b1, cast_addr(P_THRESH), 32'h0, 3'd1, "halfword broadcast");
        ahb_expect(A_CTRL, 32'h5, 32'hFFFF_FFFF, "CTRL after writes of the wrong size");
        ahb_expect(A_PASS_CONF, 32'h20, 32'hFFFF_FFFF, "PASS_CONF after writes of the wrong size");
        ahb_expect(part_addr(1, P_THRESH), 32'h24, 32'hFFFF_FFFF, "partition 1 THRESH after writes of the wrong size");

        // Read the signature store while idle, and see its writes refused
        note("signature store while idle");
        for (index = 0; index < 256; index = index + 37) begin
            ahb_read(sig_addr(index, 0), data);
            ahb_read(sig_addr(index, 1), data);
        end
        ahb_read(16'h47FC, data);
        ahb_expect_error(1'b1, sig_addr(0, 0), 32'h1, 3'd2, "signature store write");
        ahb_expect_error(1'b1, 16'h47FC, 32'h1, 3'd2, "signature store write");
        ahb_expect_error(1'b0, sig_addr(3, 0), 32'h0, 3'd0, "signature store byte read");
    endtask

    // ------------------------------------------------------------------
    // Run errors
    // ------------------------------------------------------------------

    // Hold some valids high for a number of cycles, so that every cycle drops.
    task automatic hold_valids(input [3:0] valids, input integer count);
        @(posedge clk);
        #(DRIVE_NS);
        smp0_valid = valids[0];
        smp1_valid = valids[1];
        smp2_valid = valids[2];
        smp3_valid = valids[3];
        idle_cycles(count);
        #(DRIVE_NS);
        smp0_valid = 1'b0;
        smp1_valid = 1'b0;
        smp2_valid = 1'b0;
        smp3_valid = 1'b0;
        @(posedge clk);
    endtask

    task automatic expect_counts(input integer vectors, input integer drops, input string where);
        integer q;
        idle_cycles(4);
        ahb_expect(A_VECTORS, vectors, 32'hFFFF_FFFF, {where, ": VECTORS"});
        ahb_expect(A_VECTOR_DROPS, drops, 32'hFFFF_FFFF, {where, ": VECTOR_DROPS"});
        for (q = 0; q < 4; q = q + 1) begin
            ahb_expect(part_addr(q, P_VECTORS), vectors, 32'hFFFF_FFFF, $sformatf("%s: partition %0d VECTORS", where, q));
        end
    endtask

    task automatic run_errors_ports;
        integer vectors;
        integer drops;
        reg [31:0] value;
        vectors = 0;
        drops = 0;

        // Accept vectors 11 cycles apart
        note("vectors at the full rate");
        play_noise(20, 11);
        vectors = vectors + 20;
        expect_counts(vectors, drops, "20 vectors at 11 cycles");
        ahb_expect(A_STATUS, 32'h0, 32'h1F, "STATUS with no drop");

        // Drop a vector with one valid missing
        note("one valid missing");
        offer(noise_vector(2), 4'b1011);
        drops = drops + 1;
        idle_cycles(12);
        expect_counts(vectors, drops, "one valid missing");
        ahb_expect(A_STATUS, S_VECTOR_DROP, 32'h1F, "STATUS after a drop");

        // Clear vector_drop by writing one, and only then
        note("clearing STATUS.vector_drop");
        ahb_write(A_STATUS, 32'h0);
        ahb_expect(A_STATUS, S_VECTOR_DROP, 32'h1F, "STATUS after writing zero");
        ahb_write(A_STATUS, 32'h1E);
        ahb_expect(A_STATUS, S_VECTOR_DROP, 32'h1F, "STATUS after writing ones to the other bits");
        ahb_write(A_STATUS, S_VECTOR_DROP);
        ahb_expect(A_STATUS, 32'h0, 32'h1F, "STATUS after clearing vector_drop");
        ahb_expect(A_VECTOR_DROPS, drops, 32'hFFFF_FFFF, "VECTOR_DROPS after clearing STATUS");

        // Drop a vector offered 10 cycles after an accepted one, and accept one at 11
        note("interval of 10 and 11 cycles");
        offer(noise_vector(2), 4'hF);
        idle_cycles(8);
        offer(noise_vector(2), 4'hF);
        offer(noise_vector(2), 4'hF);
        vectors = vectors + 2;
        drops = drops + 1;
        idle_cycles(12);
        expect_counts(vectors, drops, "intervals of 10 and 11 cycles");

        // Hold one valid high: every cycle drops, and a clear in the same cycle leaves the bit set
        note("a valid held high while STATUS is cleared");
        ahb_write(A_STATUS, S_VECTOR_DROP);
        ahb_expect(A_STATUS, 32'h0, 32'h1F, "STATUS cleared");
        fork
            hold_valids(4'b0100, 200);
            begin
                idle_cycles(20);
                ahb_write(A_STATUS, S_VECTOR_DROP);
                ahb_expect(A_STATUS, S_VECTOR_DROP, S_VECTOR_DROP, "STATUS.vector_drop cleared while drops continue");
            end
        join
        drops = drops + 200;
        idle_cycles(12);
        expect_counts(vectors, drops, "200 cycles with one valid high");

        // Keep the partitions clean: they never see a vector closer than 11 cycles
        play_noise(5, 11);
        vectors = vectors + 5;
        expect_counts(vectors, drops, "vectors after the drops");
        ahb_expect(A_STATUS, 32'h0, S_PARTITION_ERROR, "STATUS.partition_error after drops");

        // Ignore writes to the read-only partition_error bit
        ahb_write(A_STATUS, 32'h1F);
        ahb_expect(A_STATUS, 32'h0, 32'h1F, "STATUS after writing ones");
    endtask

    // ------------------------------------------------------------------
    // Run shift
    // ------------------------------------------------------------------

    // The top's longest chain takes 845 shift cycles in its chain definitions (844
    // flops and the cycle that the lockup latches of partitions 2 and 3 add), and a
    // partition's chains of up to 434 flops are the first part of it. The fill rounds
    // this up to 900, so that a rebuild with a few more flops a chain is still filled
    // before the power window opens.
    localparam integer SHIFT_FILL_CYCLES   = 900;
    localparam integer SHIFT_WINDOW_CYCLES = 300;
    localparam integer SHIFT_CYCLES        = SHIFT_FILL_CYCLES + SHIFT_WINDOW_CYCLES;
    localparam integer SHIFT_MATCH_CYCLES  = 64;

    reg [31:0] shifted_in [0:SHIFT_CYCLES-1];
    reg [31:0] shifted_out [0:SHIFT_CYCLES-1];

    // Shift cycles from a chain's scan_in to its scan_out, or 0 when no delay up to the
    // run's length repeats the scan_in bits, possibly inverted
    function automatic integer chain_cycles(input integer chain);
        integer delay;
        integer index;
        reg     inverted;
        reg     same;
        chain_cycles = 0;
        for (delay = 1; delay <= SHIFT_CYCLES - SHIFT_MATCH_CYCLES && chain_cycles == 0; delay = delay + 1) begin
            inverted = shifted_out[delay][chain] ^ shifted_in[0][chain];
            same = 1'b1;
            for (index = delay; index < SHIFT_CYCLES && same; index = index + 1) begin
                same = (shifted_out[index][chain] ^ shifted_in[index - delay][chain]) == inverted;
            end
            if (same) begin
                chain_cycles = delay;
            end
        end
    endfunction

    // Measure every chain where scan_out carries data in the window
    // The RTL ties scan_out low, and the top's netlist shifts only zeros into its own
    // flops while the partitions are simulated as RTL, so the chains are measured only
    // where scan_out changes in the window.
    task automatic check_chain_fill;
        integer chain;
        integer cycle_index;
        integer cycles;
        integer longest;
        reg     moving;
        moving = 1'b0;
        for (cycle_index = SHIFT_FILL_CYCLES + 1; cycle_index < SHIFT_CYCLES; cycle_index = cycle_index + 1) begin
            moving = moving | (shifted_out[cycle_index] != shifted_out[SHIFT_FILL_CYCLES]);
        end
        if (!moving) begin
            note("scan_out holds still in the window, so the chains are not measured");
            return;
        end

        longest = 0;
        for (chain = 0; chain < 32; chain = chain + 1) begin
            cycles = chain_cycles(chain);
            checks = checks + 1;
            if (cycles == 0) begin
                fail($sformatf("chain %0d: scan_out[%0d] never repeats the bits of scan_in[%0d]", chain, chain, chain));
            end else if (cycles > SHIFT_FILL_CYCLES) begin
                fail($sformatf("chain %0d needs %0d shift cycles, more than the fill of %0d", chain, cycles, SHIFT_FILL_CYCLES));
            end
            if (cycles > longest) begin
                longest = cycles;
            end
        end
        note($sformatf("the first random bit reaches the end of the longest chain in shift cycle %0d", longest));
        $display("FIGURE shift_chain_cycles %0d", longest);
    endtask

    task automatic run_shift;
        integer cycle_index;
        real    window_from_ns;
        watchdog_ns = 80000.0;
        clk_run = 1'b0;
        hclk_run = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b0;
        rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        reset_seen = 1'b1;
        tclk_run = 1'b1;
        note("reset in test mode");
        repeat (3) begin
            @(posedge tclk_top);
        end
        #5.0;
        rst_n = 1'b1;
        ahb_hresetn = 1'b1;
        @(posedge tclk_top);
        #5.0;
        capture_mode_access;
        tclk_run = 1'b1;
        @(posedge tclk_top);
        #5.0;
        scan_en = 1'b1;

        // Shift random data, one cycle from each tclk_top edge
        // Each partition's scan_in changes 2 ns after its own clock rises.
        note($sformatf("filling every chain with %0d cycles of random data", SHIFT_FILL_CYCLES));
        window_from_ns = 0.0;
        for (cycle_index = 0; cycle_index < SHIFT_CYCLES; cycle_index = cycle_index + 1) begin
            @(posedge tclk_top);
            if (cycle_index == SHIFT_FILL_CYCLES) begin
                window_from_ns = $realtime - 1.0;
                note($sformatf("power window of %0d cycles with every chain full", SHIFT_WINDOW_CYCLES));
            end
            #1.0;
            shifted_out[cycle_index] = scan_out;
            checks = checks + 1;
            if ($isunknown(scan_out) || $isunknown(msg_valid) || $isunknown(msg_data)
                || $isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(ahb_hrdata)) begin
                fail("an output is unknown during shift");
            end
            @(posedge tclk_q0);
            #2.0 scan_in[7:0] = $urandom;
            @(posedge tclk_q1);
            #2.0 scan_in[15:8] = $urandom;
            @(posedge tclk_q2);
            #2.0 scan_in[23:16] = $urandom;
            @(posedge tclk_q3);
            #2.0 scan_in[31:24] = $urandom;
            shifted_in[cycle_index] = scan_in;
        end

        // Close the window at the end of the last shift cycle
        $display("FIGURE shift_fill_cycles %0d", SHIFT_FILL_CYCLES);
        $display("FIGURE shift_window_from_ns %0d", $rtoi(window_from_ns));
        $display("FIGURE shift_window_to_ns %0d", $rtoi(window_from_ns) + 40 * SHIFT_WINDOW_CYCLES);
        check_chain_fill;

        // End with the dead cycle and one aligned capture pulse
        note("dead cycle and capture");
        tclk_run = 1'b0;
        #20.0 scan_en = 1'b0;
        #40.0;
        test_capture_pulse;
        #20.0;
        checks = checks + 1;
        if ($isunknown(scan_out) || $isunknown(msg_valid) || $isunknown(ahb_hreadyout)) begin
            fail("an output is unknown after capture");
        end
        note($sformatf("%0d shift cycles done", SHIFT_CYCLES));
    endtask

    // One aligned capture cycle of 40 ns, inputs held from before the rising edge
    task automatic capture_cycle;
        test_capture_pulse;
        #20.0;
    endtask

    // A single AHB transfer clocked by the aligned test clocks. The result is 0 for OKAY,
    // 1 for ERROR and 3 when the slave never answered.
    task automatic capture_transfer(input bit write, input [15:0] addr, input [31:0] wdata,
                                    output [31:0] rdata, output integer result);
        integer guard;
        bit     sampled;
        rdata = 32'h0;
        result = 3;

        // Address phase, held until HREADY samples it
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = addr;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        sampled = 1'b0;
        for (guard = 0; guard < 20 && !sampled; guard = guard + 1) begin
            sampled = (ahb_hreadyout === 1'b1);
            capture_cycle;
        end
        ahb_idle;
        ahb_hwdata = wdata;
        if (!sampled) begin
            return;
        end

        // Data phase, ended by the first edge with HREADYOUT high
        for (guard = 0; guard < 40 && result == 3; guard = guard + 1) begin
            if (ahb_hreadyout === 1'b1) begin
                result = (ahb_hresp === 1'b0) ? 0 : 1;
                rdata = ahb_hrdata;
            end
            capture_cycle;
        end
    endtask

    // In test mode tclk_top clocks both the hclk and the clk registers of the top, and
    // test_mode bypasses the reset synchronizers, so a register access completes on the
    // aligned capture clocks alone.
    task automatic capture_mode_access;
        reg [31:0] data;
        integer result;
        note("register access on the aligned capture clocks");
        tclk_run = 1'b0;
        #80.0;
        capture_transfer(1'b0, A_CTRL, 32'h0, data, result);
        checks = checks + 1;
        if (result != 0 || data !== 32'h5) begin
            fail($sformatf("CTRL read in capture mode ended with %0d, data 0x%08h, expected OKAY and 0x5", result, data));
        end
        capture_transfer(1'b1, A_PASS_CONF, 32'h3C, data, result);
        checks = checks + 1;
        if (result != 0) begin
            fail($sformatf("PASS_CONF write in capture mode ended with %0d, expected OKAY", result));
        end
        capture_transfer(1'b0, A_PASS_CONF, 32'h0, data, result);
        checks = checks + 1;
        if (result != 0 || data[7:0] !== 8'h3C) begin
            fail($sformatf("PASS_CONF read in capture mode ended with %0d, data 0x%08h, expected OKAY and 0x3C", result, data));
        end
        #40.0;
    endtask

    task automatic test_capture_pulse;
        tclk_top = 1'b1;
        tclk_q0 = 1'b1;
        tclk_q1 = 1'b1;
        tclk_q2 = 1'b1;
        tclk_q3 = 1'b1;
        #20.0;
        tclk_top = 1'b0;
        tclk_q0 = 1'b0;
        tclk_q1 = 1'b0;
        tclk_q2 = 1'b0;
        tclk_q3 = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Run resets
    // ------------------------------------------------------------------

    real rst_fall_time;
    real rst_rise_time;
    real hrst_fall_time;
    real hrst_rise_time;

    // Drive every functional input at random, with no reset asserted
    task automatic random_inputs(input integer count);
        hready_from_bench = 1'b1;
        ready_mode = 1;
        ready_percent = 50;
        fork
            repeat (count) begin
                @(posedge clk);
                #(DRIVE_NS);
                smp0_valid = $urandom;
                smp1_valid = $urandom;
                smp2_valid = $urandom;
                smp3_valid = $urandom;
                smp0_data = {$urandom, $urandom};
                smp1_data = {$urandom, $urandom};
                smp2_data = {$urandom, $urandom};
                smp3_data = {$urandom, $urandom};
            end
            repeat (count / 2) begin
                @(posedge hclk);
                #(DRIVE_NS);
                ahb_hsel = $urandom;
                ahb_htrans = $urandom;
                ahb_haddr = $urandom;
                ahb_hwrite = $urandom;
                ahb_hsize = $urandom;
                ahb_hburst = $urandom;
                ahb_hprot = $urandom;
                ahb_hmastlock = $urandom;
                ahb_hwdata = $urandom;
                random_hready = $urandom;
            end
        join
        @(posedge clk);
        #(DRIVE_NS);
        smp0_valid = 1'b0;
        smp1_valid = 1'b0;
        smp2_valid = 1'b0;
        smp3_valid = 1'b0;
        ready_mode = 0;
        @(posedge hclk);
        #(DRIVE_NS);
        ahb_idle;
        @(posedge hclk);
        #(DRIVE_NS);
        hready_from_bench = 1'b0;
    endtask

    task automatic pulse_rst_n(input real length_ns);
        rst_n = 1'b0;
        rst_fall_time = $realtime;
        #(length_ns);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
    endtask

    // AHB reset asserted at once, released on the first hclk edge at least length_ns later
    task automatic pulse_hresetn(input real length_ns);
        ahb_hresetn = 1'b0;
        hrst_fall_time = $realtime;
        @(posedge hclk);
        while ($realtime - hrst_fall_time < length_ns - 0.01 - DRIVE_NS) begin
            @(posedge hclk);
        end
        #(DRIVE_NS);
        ahb_hresetn = 1'b1;
        hrst_rise_time = $realtime;
    endtask

    // Wait until the hclk domain has surely seen a release of rst_n
    task automatic settle_after_rst_n;
        repeat (4) begin
            @(posedge hclk);
        end
    endtask

    // Read and write the AHB registers while vectors flow and rst_n pulses once
    integer loop_okay;
    integer loop_error;
    reg     loop_stop;

    task automatic ahb_loop_under_reset;
        reg [31:0] data;
        reg [31:0] model;
        integer result;
        integer waits;
        integer step;
        real start;
        bit in_reset_at_start;
        bit model_known;
        model = 32'h20;
        model_known = 1'b1;
        step = 0;
        while (!loop_stop) begin
            step = step + 1;
            ahb_transfer(step[0], A_PASS_CONF, 32'h40 + (step & 32'h3F), 3'd2, data, result, waits);
            checks = checks + 1;
            if (result == 0) begin
                loop_okay = loop_okay + 1;
            end else begin
                loop_error = loop_error + 1;
            end

            // Classify the transfer against the reset pulse. A reset that falls in the last three hclk
            // cycles, when the acknowledge may already be on its way, may leave either response.
            if (xfer_addr_time < rst_fall_time && xfer_end_time > rst_fall_time && xfer_end_time - 60.0 < rst_fall_time) begin
                model_known = 1'b0;
            end else if (xfer_addr_time < rst_fall_time && xfer_end_time > rst_fall_time) begin
                if (result != 1) begin
                    fail("a transfer in flight when rst_n asserted did not end with ERROR");
                end
                model_known = 1'b0;
            end else if (rst_n === 1'b0 || (xfer_addr_time > rst_fall_time && xfer_addr_time < rst_rise_time + 20.0)) begin
                if (result != 1) begin
                    fail($sformatf("a transfer sampled at %0.1f ns, with rst_n asserted or just released, ended with OKAY", xfer_addr_time));
                end
            end else if (xfer_addr_time > rst_rise_time + 60.0 || xfer_end_time < rst_fall_time) begin
                if (result != 0) begin
                    fail($sformatf("a transfer sampled at %0.1f ns, clear of rst_n, ended with ERROR", xfer_addr_time));
                end
            end
            if (rst_n === 1'b0) begin
                model = 32'h20;
                model_known = 1'b1;
            end
            if (result == 0 && step[0] && (xfer_end_time < rst_fall_time || xfer_addr_time > rst_rise_time)) begin
                model = 32'h40 + (step & 32'h3F);
                model_known = 1'b1;
            end else if (result == 0 && model_known && data[7:0] !== model[7:0]) begin
                fail($sformatf("PASS_CONF reads 0x%02h, expected 0x%02h", data[7:0], model[7:0]));
            end
        end
    endtask

    // Vectors sampled after a release of rst_n, counted against the spec's earliest acceptance
    integer vectors_after_min;
    integer vectors_after_max;
    integer edges_since_release;
    integer drops_possible;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            edges_since_release = -1;
            vectors_after_min = 0;
            vectors_after_max = 0;
            drops_possible = 0;
        end else begin
            if (edges_since_release < 1000000) begin
                edges_since_release = edges_since_release + 1;
            end
            if (smp0_valid && smp1_valid && smp2_valid && smp3_valid) begin
                // Edge 0 samples the release; cycle 3 ends at edge 4.
                if (edges_since_release >= 8) begin
                    vectors_after_min = vectors_after_min + 1;
                end
                if (edges_since_release >= 4) begin
                    vectors_after_max = vectors_after_max + 1;
                end
                if (edges_since_release < 8) begin
                    drops_possible = drops_possible + 1;
                end
            end
        end
    end

    task automatic reset_in_traffic;
        integer vectors_before;
        reg [31:0] count;
        integer q;
        note("rst_n alone in mid-traffic, with AHB running");
        loop_stop = 1'b0;
        loop_okay = 0;
        loop_error = 0;
        rst_fall_time = 1.0e12;
        rst_rise_time = 1.0e12;
        fork
            begin
                play_noise(60, 11);
                idle_cycles(3);
                play_noise(40, 11);
            end
            ahb_loop_under_reset;
            begin
                idle_cycles(300);
                #(1.7);
                pulse_rst_n(250.0);
                idle_cycles(500);
                loop_stop = 1'b1;
            end
        join
        note($sformatf("%0d OKAY and %0d ERROR transfers around the reset", loop_okay, loop_error));
        checks = checks + 1;
        if (loop_error < 2 || loop_okay < 4) begin
            fail("the AHB loop did not see both ERROR and OKAY transfers around the reset");
        end

        // Count only the vectors offered after the synchronizer released
        ahb_read(A_VECTORS, count);
        checks = checks + 1;
        if (count < vectors_after_min || count > vectors_after_max) begin
            fail($sformatf("VECTORS reads %0d after the reset, expected %0d to %0d", count, vectors_after_min, vectors_after_max));
        end
        for (q = 0; q < 4; q = q + 1) begin
            ahb_expect(part_addr(q, P_VECTORS), count, 32'hFFFF_FFFF, $sformatf("partition %0d VECTORS after the reset", q));
        end
        ahb_read(A_VECTOR_DROPS, count);
        checks = checks + 1;
        if (count > drops_possible) begin
            fail($sformatf("VECTOR_DROPS reads %0d after the reset, with %0d vectors offered near the release", count, drops_possible));
        end
    endtask

    task automatic ahb_reset_in_traffic;
        reg [31:0] count_before;
        reg [31:0] count_after;
        reg [31:0] data;
        integer result;
        integer waits;
        integer edges;
        note("ahb_hresetn alone in mid-traffic");
        ahb_write(A_PASS_CONF, 32'h31);
        ahb_read(A_VECTORS, count_before);
        fork
            play_noise(40, 11);
            begin
                idle_cycles(100);
                pulse_hresetn(100.0);

                // Access in the first cycle after the release
                ahb_start_now = 1'b1;
                ahb_transfer(1'b0, A_PASS_CONF, 32'h0, 3'd2, data, result, waits);
                edges = int'((xfer_addr_time - hrst_rise_time) / 20.0 + 0.5);
                note($sformatf("first read after ahb_hresetn: address phase sampled %0d hclk edges after the release, %0d wait states", edges, waits));
                checks = checks + 1;
                if (result != 0) begin
                    fail("the first transfer after ahb_hresetn did not end with OKAY");
                end else if (data[7:0] !== 8'h31) begin
                    fail($sformatf("the first read after ahb_hresetn returned 0x%02h, expected 0x31", data[7:0]));
                end
                // The hclk synchronizer takes two edges, the copy releases within two more, and the registered HREADYOUT follows an edge later.
                if (edges > 6) begin
                    fail($sformatf("HREADYOUT stayed low for %0d hclk edges after ahb_hresetn", edges));
                end
            end
        join
        ahb_read(A_VECTORS, count_after);
        checks = checks + 1;
        if (count_after != count_before + 40) begin
            fail($sformatf("VECTORS went from %0d to %0d across ahb_hresetn, expected 40 more", count_before, count_after));
        end

        // Write in the first cycle after a release, then read it back
        @(posedge hclk);
        #(DRIVE_NS);
        pulse_hresetn(60.0);
        ahb_start_now = 1'b1;
        ahb_write(A_PASS_CONF, 32'h4C);
        edges = int'((xfer_addr_time - hrst_rise_time) / 20.0 + 0.5);
        checks = checks + 1;
        if (edges > 6) begin
            fail($sformatf("HREADYOUT stayed low for %0d hclk edges after ahb_hresetn", edges));
        end
        ahb_expect(A_PASS_CONF, 32'h4C, 32'hFF, "PASS_CONF written in the first cycle after ahb_hresetn");
        ahb_write(A_PASS_CONF, 32'h20);
    endtask

    // Address phase in each of the first three hclk cycles after ahb_hresetn, with the bus's HREADY high
    // as after another slave's data phase
    task automatic access_after_hresetn;
        reg [31:0] data;
        integer result;
        integer waits;
        integer delay;
        integer write;
        integer edges;
        note("address phase in the first three cycles after ahb_hresetn, bus HREADY high");
        for (delay = 1; delay <= 3; delay = delay + 1) begin
            for (write = 0; write <= 1; write = write + 1) begin
                ahb_write(A_PASS_CONF, 32'h40);

                // Hold the reset for four hclk periods and release it after an edge
                @(posedge hclk);
                #(DRIVE_NS);
                pulse_hresetn(80.0);
                repeat (delay - 1) begin
                    @(posedge hclk);
                end
                if (delay > 1) begin
                    #(DRIVE_NS);
                end

                // Drive HREADY high until the slave samples the address phase
                hready_from_bench = 1'b1;
                random_hready = 1'b1;
                ahb_start_now = 1'b1;
                fork
                    ahb_transfer(write[0], A_PASS_CONF, 32'h99, 3'd2, data, result, waits);
                    begin
                        @(xfer_addr_count);
                        #(DRIVE_NS);
                        hready_from_bench = 1'b0;
                    end
                join
                edges = int'((xfer_addr_time - hrst_rise_time) / 20.0 + 0.5);
                note($sformatf("%s sampled on hclk edge %0d after the release, %0d wait states",
                               write ? "write" : "read", edges, waits));
                checks = checks + 1;
                if (edges != delay) begin
                    fail($sformatf("address phase driven in cycle %0d after ahb_hresetn sampled on edge %0d", delay, edges));
                end
                checks = checks + 1;
                if (result != 0) begin
                    fail($sformatf("%s in cycle %0d after ahb_hresetn ended with %0d", write ? "write" : "read", delay, result));
                end else if (!write && data !== 32'h40) begin
                    fail($sformatf("read in cycle %0d after ahb_hresetn returned 0x%08h, expected 0x00000040", delay, data));
                end
                ahb_expect(A_PASS_CONF, write ? 32'h99 : 32'h40, 32'hFFFF_FFFF,
                           $sformatf("PASS_CONF after a %s in cycle %0d after ahb_hresetn", write ? "write" : "read", delay));
            end
        end
        ahb_write(A_PASS_CONF, 32'h20);
    endtask

    // Access in the first hclk cycle after rst_n: ERROR while the hclk side syncs, then OKAY
    task automatic access_after_rst_n;
        reg [31:0] data;
        integer result;
        integer waits;
        integer tries;
        note("access in the first cycle after rst_n");
        ahb_write(A_PASS_CONF, 32'h66);
        @(posedge hclk);
        #(4.1);
        pulse_rst_n(60.0);
        ahb_start_now = 1'b1;
        ahb_transfer(1'b1, A_PASS_CONF, 32'h77, 3'd2, data, result, waits);
        checks = checks + 1;
        if (result != 1) begin
            fail($sformatf("a write sampled %0.1f ns after rst_n released ended with OKAY before the hclk synchronizer released",
                           xfer_addr_time - rst_rise_time));
        end
        tries = 0;
        result = 1;
        while (result != 0 && tries < 10) begin
            ahb_transfer(1'b0, A_CTRL, 32'h0, 3'd2, data, result, waits);
            tries = tries + 1;
        end
        note($sformatf("first OKAY after rst_n on try %0d, address sampled %0.1f ns after the release", tries, xfer_addr_time - rst_rise_time));
        checks = checks + 1;
        if (result != 0) begin
            fail("no OKAY transfer within ten tries after rst_n");
        end else if (data !== 32'h5) begin
            fail($sformatf("CTRL reads 0x%08h after rst_n, expected 0x5", data));
        end
        if (xfer_addr_time - rst_rise_time > 100.0) begin
            fail("the hclk side took over 100 ns to see the release of rst_n");
        end
        ahb_expect(A_PASS_CONF, 32'h20, 32'hFFFF_FFFF, "PASS_CONF after rst_n, with a write refused during sync");
    endtask

    // Access sampled on the third hclk edge after rst_n releases 1 ns ahead of an edge
    // A second flop of hclk that took the release could take it an edge later than u_sync_main,
    // so the probe build checks that the slave's request fields hold the transfer's own address.
    task automatic split_main_release;
        reg [31:0] data;
        integer result;
        integer waits;
        integer write;
        integer edges;
        real    release_edge;
        note("rst_n released 1 ns ahead of an hclk edge, access sampled on the third edge");
        for (write = 0; write <= 1; write = write + 1) begin
            @(posedge hclk);
            #(DRIVE_NS);
            rst_n = 1'b0;
            rst_fall_time = $realtime;
            repeat (3) begin
                @(posedge hclk);
            end
            #(20.0 - 1.0);
            rst_n = 1'b1;
            rst_rise_time = $realtime;
            @(posedge hclk);
            release_edge = $realtime;
`ifdef RTL_PROBES
            #(0.1);
            checks = checks + 1;
            if (dut.u_sync_main.stage1 !== 1'b1) begin
                fail("u_sync_main's first stage did not take the release of rst_n 1 ns ahead of the edge");
            end
`endif

            // Drive the address phase after the next edge, so that the third edge samples it
            @(posedge hclk);
            #(DRIVE_NS);
            ahb_start_now = 1'b1;
            ahb_transfer(write[0], A_PASS_CONF, 32'h77, 3'd2, data, result, waits);
            edges = $rtoi((xfer_addr_time - release_edge) / 20.0 + 0.5);
`ifdef RTL_PROBES
            checks = checks + 1;
            if (dut.u_ahb.xfer_addr !== A_PASS_CONF || dut.u_ahb.xfer_write !== write[0]) begin
                fail($sformatf("request fields hold address 0x%04h and write %b after the transfer", dut.u_ahb.xfer_addr,
                               dut.u_ahb.xfer_write));
            end
`endif
            note($sformatf("%s sampled on hclk edge %0d after the release, ended with %s", write ? "write" : "read",
                           edges + 1, result == 0 ? "OKAY" : "ERROR"));
            checks = checks + 1;
            if (edges != 2) begin
                fail($sformatf("address phase sampled on edge %0d after the release of rst_n, not the third", edges + 1));
            end
            checks = checks + 1;
            if (result != 0) begin
                fail($sformatf("%s sampled on the third hclk edge after rst_n ended with %s", write ? "write" : "read",
                               result == 1 ? "ERROR" : "no response"));
            end else if (!write && data !== 32'h20) begin
                fail($sformatf("read of PASS_CONF on the third hclk edge after rst_n returned 0x%08h, expected 0x00000020", data));
            end
            ahb_expect(A_PASS_CONF, write ? 32'h77 : 32'h20, 32'hFFFF_FFFF,
                       $sformatf("PASS_CONF after a %s on the third hclk edge after rst_n", write ? "write" : "read"));
            ahb_expect(A_CTRL, 32'h5, 32'hFFFF_FFFF,
                       $sformatf("CTRL after a %s on the third hclk edge after rst_n", write ? "write" : "read"));
        end
        ahb_write(A_PASS_CONF, 32'h20);
    endtask

    // Assert one reset in each clk cycle of a write's crossing
    task automatic reset_in_each_cycle(input bit which);
        reg [31:0] data;
        integer result;
        integer waits;
        integer offset;
        integer span;
        real start;
        string name;
        name = which ? "ahb_hresetn" : "rst_n";

        // Measure an undisturbed write in clk cycles
        ahb_write(A_PASS_CONF, 32'h21);
        span = int'((xfer_end_time - xfer_addr_time) / period_ns) + 3;
        note($sformatf("%s in each of %0d clk cycles of a write's crossing", name, span));
        for (offset = 0; offset < span; offset = offset + 1) begin
            ahb_write(A_PASS_CONF, 32'h22);
            result = -1;
            fork
                ahb_transfer(1'b1, A_PASS_CONF, 32'h50 + offset, 3'd2, data, result, waits);
                begin
                    @(xfer_addr_count);
                    #(offset * period_ns + 0.37);
                    if (which) begin
                        pulse_hresetn(60.0);
                    end else begin
                        pulse_rst_n(60.0);
                    end
                end
            join
            checks = checks + 1;
            if (which) begin
                if (xfer_end_time < hrst_fall_time) begin
                    if (result != 0) begin
                        fail($sformatf("offset %0d: a write done before ahb_hresetn ended with %0d", offset, result));
                    end
                end else if (result != 2) begin
                    fail($sformatf("offset %0d: a write cut by ahb_hresetn still completed (%0d)", offset, result));
                end
                ahb_read(A_PASS_CONF, data);
                if (data[7:0] !== 8'h22 && data[7:0] !== 8'h50 + offset) begin
                    fail($sformatf("offset %0d: PASS_CONF reads 0x%02h after ahb_hresetn, neither old 0x22 nor new 0x%02h",
                                   offset, data[7:0], 8'h50 + offset));
                end
            end else begin
                if (xfer_end_time < rst_fall_time) begin
                    if (result != 0) begin
                        fail($sformatf("offset %0d: a write done before rst_n ended with %0d", offset, result));
                    end
                end else if (xfer_end_time - 60.0 < rst_fall_time) begin
                    note($sformatf("offset %0d: rst_n fell within three cycles of the response, which ended with %0d", offset, result));
                end else if (result != 1) begin
                    fail($sformatf("offset %0d: a write in flight when rst_n asserted did not end with ERROR", offset));
                end
                settle_after_rst_n;
                ahb_expect(A_PASS_CONF, 32'h20, 32'hFFFF_FFFF, $sformatf("offset %0d: PASS_CONF after rst_n", offset));
            end

            // Check that the crossing is clean: a new write lands and reads back
            ahb_write(A_PASS_CONF, 32'h90 + offset);
            ahb_expect(A_PASS_CONF, 32'h90 + offset, 32'hFF, $sformatf("offset %0d: PASS_CONF written after %s", offset, name));
        end
        ahb_write(A_PASS_CONF, 32'h20);
    endtask

    // Split captures, deposited in the probe build alone. A flop whose input changes
    // asynchronously just before its clock edge may take the old or the new value, and so
    // may its neighbours, each on its own. Each scene asserts a reset 0.5 ns ahead of an
    // edge and, where a flop's input did change in that time, deposits the worst split.
    localparam [2:0] SLAVE_WAIT = 3'd2;
    localparam [2:0] SLAVE_ERROR_FIRST = 3'd3;
    localparam [2:0] REGS_IDLE = 3'd0;
    localparam [2:0] REGS_DECODE = 3'd1;
    localparam [2:0] REGS_SIGNATURE = 3'd4;
    localparam [2:0] REGS_RESPOND = 3'd5;

    // rst_n asserted while a write waits for its acknowledge
    task automatic split_main_reset_in_wait;
`ifdef RTL_PROBES
        reg [31:0] data;
        integer result;
        integer waits;
        note("split capture: rst_n asserted just ahead of an hclk edge while a write waits");
        ahb_write(A_PASS_CONF, 32'h31);
        fork
            ahb_transfer(1'b1, A_PASS_CONF, 32'h66, 3'd2, data, result, waits);
            begin
                do begin
                    @(negedge hclk);
                end while (dut.u_ahb.state != SLAVE_WAIT);
                #(10.0 - 0.5);
                rst_n = 1'b0;
                rst_fall_time = $realtime;
                @(posedge hclk);
                #(0.1);

                // The request keeps its old value where the slave left WAIT on this edge
                if (dut.u_ahb.state == SLAVE_ERROR_FIRST && dut.u_ahb.xfer_req == 1'b0) begin
                    dut.u_ahb.xfer_req = 1'b1;
                    note("the slave read rst_n's fall on this edge: xfer_req deposited at 1 in ERROR_FIRST");
                end else begin
                    note("no slave flop read rst_n's fall on this edge");
                end
                #(100.0);
                rst_n = 1'b1;
                rst_rise_time = $realtime;
            end
        join
        checks = checks + 1;
        if (result != 1) begin
            fail($sformatf("a write waiting when rst_n asserted ended with %0d, expected ERROR", result));
        end
        settle_after_rst_n;
        ahb_expect(A_PASS_CONF, 32'h20, 32'hFFFF_FFFF, "PASS_CONF after rst_n cut a waiting write");
        ahb_write(A_PASS_CONF, 32'h5A);
        ahb_expect(A_PASS_CONF, 32'h5A, 32'hFFFF_FFFF, "PASS_CONF written after rst_n cut a waiting write");
        ahb_write(A_PASS_CONF, 32'h20);
`else
        if (scene_name != "") begin
            fail($sformatf("scene %s needs the probe build (RTL_PROBES)", scene_name));
        end
`endif
    endtask

    // ahb_hresetn asserted as the register block leaves RESPOND, or as it takes a request
    task automatic split_ahb_reset_in_access(input bit at_capture);
`ifdef RTL_PROBES
        reg [31:0] data;
        reg [31:0] ctrl;
        reg [31:0] wdata_before;
        reg [15:0] addr_before;
        reg        write_before;
        reg        token_before;
        reg        changed;
        integer result;
        integer waits;
        note($sformatf("split capture: ahb_hresetn asserted just ahead of the clk edge %s",
                       at_capture ? "that takes a request" : "that leaves RESPOND"));
        ahb_write(A_PASS_CONF, 32'h31);
        ahb_read(A_CTRL, ctrl);
        fork
            ahb_transfer(1'b1, A_PASS_CONF, 32'h66, 3'd2, data, result, waits);
            begin
                do begin
                    @(negedge clk);
                end while (at_capture ? (dut.u_regs.access_begin !== 1'b1) : (dut.u_regs.state != REGS_RESPOND));
                token_before = dut.u_regs.token;
                addr_before = dut.u_ahb.xfer_addr;
                wdata_before = dut.u_ahb.xfer_wdata;
                write_before = dut.u_ahb.xfer_write;
                #(period_ns / 2.0 - 0.5);
                fork
                    pulse_hresetn(60.0);
                    begin
                        #(0.4);
                        if (at_capture) begin
                            changed = (dut.u_ahb.xfer_addr !== addr_before) || (dut.u_ahb.xfer_wdata !== wdata_before);
                        end else begin
                            changed = token_before && (dut.u_regs.token === 1'b0);
                        end
                        @(posedge clk);
                        #(0.1);

                        // Bits 5:2 of the address and 7:4 of the data take the clear, the rest keep their value
                        if (changed && at_capture) begin
                            dut.u_regs.state = REGS_DECODE;
                            dut.u_regs.access_write = write_before;
                            dut.u_regs.access_addr = addr_before & ~16'h003C;
                            dut.u_regs.access_wdata = wdata_before & ~32'h0000_00F0;
                            note("request fields cleared within the capture window: partial capture deposited");

                        // Bit 2 of the state takes the old token, bit 1 the cleared one
                        end else if (changed) begin
                            dut.u_regs.state = REGS_SIGNATURE;
                            note("token cleared within the clk cycle: state deposited as SIGNATURE");
                        end else begin
                            note("no register block input changed within the clk cycle");
                        end
                    end
                join
            end
        join
        checks = checks + 1;
        if (result == 1) begin
            fail("a write cut by ahb_hresetn ended with ERROR");
        end
        ahb_read(A_PASS_CONF, data);
        checks = checks + 1;
        if (data[7:0] !== 8'h31 && data[7:0] !== 8'h66) begin
            fail($sformatf("PASS_CONF reads 0x%02h after ahb_hresetn, neither old 0x31 nor new 0x66", data[7:0]));
        end
        ahb_expect(A_CTRL, ctrl, 32'hFFFF_FFFF, "CTRL after ahb_hresetn cut a write to PASS_CONF");
        ahb_write(A_PASS_CONF, 32'h5A);
        ahb_expect(A_PASS_CONF, 32'h5A, 32'hFFFF_FFFF, "PASS_CONF written after ahb_hresetn cut a write");
        ahb_write(A_PASS_CONF, 32'h20);
`else
        if (scene_name != "") begin
            fail($sformatf("scene %s needs the probe build (RTL_PROBES)", scene_name));
        end
`endif
    endtask

    // Both resets at their minimum length, together and overlapping
    task automatic both_resets;
        reg [31:0] data;
        integer result;
        integer waits;
        note("both resets together at 60 ns");
        ahb_write(A_PASS_CONF, 32'h44);
        @(posedge hclk);
        #(2.9);
        fork
            pulse_rst_n(60.0);
            pulse_hresetn(60.0);
        join
        ahb_start_now = 1'b1;
        ahb_transfer(1'b0, A_CTRL, 32'h0, 3'd2, data, result, waits);
        note($sformatf("first transfer after both resets ended with %s", result == 0 ? "OKAY" : "ERROR"));
        settle_after_rst_n;
        check_top_reset_values("after both resets");

        note("rst_n released first, ahb_hresetn 60 ns later");
        fork
            pulse_rst_n(60.0);
            pulse_hresetn(120.0);
        join
        ahb_start_now = 1'b1;
        ahb_transfer(1'b0, A_CTRL, 32'h0, 3'd2, data, result, waits);
        checks = checks + 1;
        if (result != 0 || data !== 32'h5) begin
            fail($sformatf("the first transfer after both releases ended with %0d, CTRL 0x%08h", result, data));
        end

        note("ahb_hresetn released first, rst_n 60 ns later");
        fork
            pulse_rst_n(130.0);
            pulse_hresetn(60.0);
        join_none
        #(70.0);
        wait (ahb_hresetn === 1'b1);
        ahb_transfer(1'b0, A_CTRL, 32'h0, 3'd2, data, result, waits);
        checks = checks + 1;
        if (rst_n === 1'b0 || xfer_addr_time < rst_rise_time) begin
            if (result != 1) begin
                fail("a transfer during rst_n, after ahb_hresetn released, did not end with ERROR");
            end
        end
        wait (rst_n === 1'b1);
        settle_after_rst_n;
        ahb_expect(A_CTRL, 32'h5, 32'hFFFF_FFFF, "CTRL after the overlapping resets");
        check_partition_reset_values("after the overlapping resets");
    endtask

    // ------------------------------------------------------------------
    // Test cases
    // ------------------------------------------------------------------

    localparam integer MAX_EXPECTED = 256;
    localparam integer MAX_TIMED = 4;
    localparam integer MAX_WRITES = 4;
    localparam integer TIMED_MARGIN = 10;

    reg [255:0] exp_line [0:MAX_EXPECTED];
    integer     exp_count;
    reg [255:0] mdl_line [0:MAX_EXPECTED];
    integer     mdl_count;
    reg         mdl_used [0:MAX_EXPECTED-1];
    integer     mdl_passes;
    integer     mdl_skips;
    integer     mdl_write_count;
    reg [15:0]  mdl_write_addr [0:MAX_WRITES-1];
    reg [31:0]  mdl_write_data [0:MAX_WRITES-1];
    integer     mdl_timed_count;
    reg [7:0]   mdl_busy [0:3];
    reg         mdl_busy_known;
    integer     mdl_timed_vector [0:MAX_TIMED-1];
    reg [15:0]  mdl_timed_addr [0:MAX_TIMED-1];
    reg [31:0]  mdl_timed_data [0:MAX_TIMED-1];
    integer     mdl_timed_done [0:MAX_TIMED-1];
    string      case_name;

    // Read the pass and skip counts from the comment line of the model's file
    task automatic read_model_counts(input string name);
        integer handle;
        integer messages;
        integer found;
        integer vector;
        integer done;
        integer fields;
        reg [15:0] address;
        reg [31:0] data;
        reg     more;
        string  text;
        mdl_passes = -1;
        mdl_skips = -1;
        mdl_write_count = 0;
        mdl_timed_count = 0;
        mdl_busy_known = 1'b0;
        handle = $fopen({"tests/cases/", name, ".mdl"}, "r");
        if (handle == 0) begin
            fail($sformatf("case %s: no model file", name));
            return;
        end
        while (mdl_passes < 0 && !$feof(handle)) begin
            text = "";
            void'($fgets(text, handle));
            found = $sscanf(text, "// %d messages, %d passes, %d passes skipped", messages, mdl_passes, mdl_skips);
            if (found != 3) begin
                mdl_passes = -1;
                mdl_skips = -1;
            end
        end

        // Take the register write that the model made before the first vector, then those at given vectors
        more = 1'b1;
        while (more && !$feof(handle)) begin
            text = "";
            void'($fgets(text, handle));
            // Try the longest list first, since a scan that runs out of text returns -1
            if ($sscanf(text, "// register writes %h=%h %h=%h %h=%h %h=%h", mdl_write_addr[0], mdl_write_data[0],
                        mdl_write_addr[1], mdl_write_data[1], mdl_write_addr[2], mdl_write_data[2],
                        mdl_write_addr[3], mdl_write_data[3]) == 8) begin
                mdl_write_count = 4;
            end else if ($sscanf(text, "// register writes %h=%h %h=%h %h=%h", mdl_write_addr[0], mdl_write_data[0],
                                 mdl_write_addr[1], mdl_write_data[1], mdl_write_addr[2], mdl_write_data[2]) == 6) begin
                mdl_write_count = 3;
            end else if ($sscanf(text, "// register writes %h=%h %h=%h", mdl_write_addr[0], mdl_write_data[0],
                                 mdl_write_addr[1], mdl_write_data[1]) == 4) begin
                mdl_write_count = 2;
            end else if ($sscanf(text, "// register writes %h=%h", mdl_write_addr[0], mdl_write_data[0]) == 2) begin
                mdl_write_count = 1;
            end else if ($sscanf(text, "// slots busy at the end %h %h %h %h", mdl_busy[0], mdl_busy[1], mdl_busy[2],
                                 mdl_busy[3]) == 4) begin
                mdl_busy_known = 1'b1;
            end else begin
                // Take the model's count of completed passes where the line gives one
                done = -1;
                fields = $sscanf(text, "// register write at vector %d: %h=%h, %d passes done", vector, address, data, done);
                if (fields >= 3) begin
                    if (mdl_timed_count < MAX_TIMED) begin
                        mdl_timed_vector[mdl_timed_count] = vector;
                        mdl_timed_addr[mdl_timed_count] = address;
                        mdl_timed_data[mdl_timed_count] = data;
                        mdl_timed_done[mdl_timed_count] = fields == 4 ? done : -1;
                    end
                    mdl_timed_count = mdl_timed_count + 1;
                end else begin
                    more = 1'b0;
                end
            end
        end
        $fclose(handle);
        checks = checks + 2;
        if (mdl_passes < 0) begin
            fail($sformatf("case %s: the model file has no pass count line", name));
        end
        if (mdl_timed_count > MAX_TIMED) begin
            fail($sformatf("case %s: the model file lists %0d timed register writes, more than the bench holds", name, mdl_timed_count));
            mdl_timed_count = MAX_TIMED;
        end
    endtask

    // Load a case's vectors, the model's messages and the truth from tests/cases
    // A replay names its own model file, made from the same vectors.
    task automatic load_case(input string name, input string model = "");
        integer index;
        string model_name;
        model_name = model == "" ? name : model;
        case_name = name;
        for (index = 0; index < MAX_VECTORS; index = index + 1) begin
            vec_data[index] = {256{1'b1}};
            vec_gap[index] = 11;
        end
        $readmemh({"tests/cases/", name, ".vec"}, vec_data);
        vec_count = 0;
        while (vec_count < MAX_VECTORS && vec_data[vec_count] !== {256{1'b1}}) begin
            vec_count = vec_count + 1;
        end
        for (index = 0; index <= MAX_EXPECTED; index = index + 1) begin
            exp_line[index] = 256'h0;
            mdl_line[index] = 256'h0;
        end
        $readmemh({"tests/cases/", name, ".exp"}, exp_line);
        $readmemh({"tests/cases/", model_name, ".mdl"}, mdl_line);
        exp_count = exp_line[0][31:0];
        mdl_count = mdl_line[0][31:0];
        if (exp_count > MAX_EXPECTED - 1 || mdl_count > MAX_EXPECTED - 1) begin
            fail($sformatf("case %s lists more messages than the bench holds", name));
            exp_count = exp_count > MAX_EXPECTED - 1 ? MAX_EXPECTED - 1 : exp_count;
            mdl_count = mdl_count > MAX_EXPECTED - 1 ? MAX_EXPECTED - 1 : mdl_count;
        end
        checks = checks + 1;
        if (vec_count == 0 || exp_line[0] === 256'h0 && exp_count != 0 || mdl_line[0] === 256'h0 && mdl_count != 0) begin
            fail($sformatf("case %s could not be read", name));
        end
        read_model_counts(model_name);
        if (mdl_skips > 0) begin
            top_may = top_may | S_PASS_SKIP;
        end
        note($sformatf("case %s: %0d vectors, %0d model messages, %0d passes, %0d skipped, %0d sent replies",
                       name, vec_count, mdl_count, mdl_passes, mdl_skips, exp_count));
    endtask

    // Truth line e, counted from 0
    function automatic [255:0] expected(input integer e);
        expected = exp_line[e + 1];
    endfunction

    // Model message m, counted from 0, as word 0 to word 2
    function automatic [63:0] mdl_word(input integer m, input integer w);
        mdl_word = mdl_line[m + 1][255 - 64 * w -: 64];
    endfunction

    // ------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------

    // The reference model's messages (.mdl) are what the RTL must queue. A received message
    // matches an unused model message when all three words are equal, except that the time
    // (word 0 bits 63:32) may differ by up to 2 samples after the run's offset is added. Every
    // model message must be matched once and no other message may arrive. A different order is
    // reported but does not fail. The sent replies (.exp) are only counted, because the method
    // itself loses some of them.
    reg     score_require;
    integer score_missing;
    integer score_unexpected;
    integer score_matched;
    integer score_reordered;
    integer score_delivered;

    function automatic [111:0] got_bits(input integer g);
        got_bits = {got_word1[g], got_word2[g][63:16]};
    endfunction

    function automatic string describe_words(input [63:0] word0, input [63:0] word1, input [63:0] word2);
        describe_words = $sformatf("time %0d beam %0d long %0b resolved %0b under %0b overlapped %0b parity_ok %0b level %0d words %016h %016h %016h",
                                   word0[63:32], word0[31:28], word0[17], word0[16], word0[15], word0[14], word0[18],
                                   word0[9:0], word0, word1, word2);
    endfunction

    function automatic string describe_got(input integer g);
        describe_got = describe_words(got_word0[g], got_word1[g], got_word2[g]);
    endfunction

    function automatic string describe_model(input integer m, input integer offset);
        reg [63:0] word0;
        word0 = mdl_word(m, 0);
        word0[63:32] = word0[63:32] + offset;
        describe_model = describe_words(word0, mdl_word(m, 1), mdl_word(m, 2));
    endfunction

    // Name the fields in which a received message differs from a model message
    function automatic string word_difference(input integer g, input integer m, input integer offset);
        reg [63:0] word0;
        string text;
        word0 = mdl_word(m, 0);
        word0[63:32] = word0[63:32] + offset;
        text = "";
        if (got_word0[g][63:32] != word0[63:32]) text = {text, $sformatf(" time %0d/%0d", got_word0[g][63:32], word0[63:32])};
        if (got_word0[g][31:28] != word0[31:28]) text = {text, $sformatf(" beam %0d/%0d", got_word0[g][31:28], word0[31:28])};
        if (got_word0[g][18:14] != word0[18:14]) text = {text, $sformatf(" flags %05b/%05b", got_word0[g][18:14], word0[18:14])};
        if (got_word0[g][9:0] != word0[9:0]) text = {text, $sformatf(" level %0d/%0d", got_word0[g][9:0], word0[9:0])};
        if (got_word0[g][27:19] != word0[27:19] || got_word0[g][13:10] != word0[13:10]) text = {text, " other word 0 bits"};
        if (got_word1[g] != mdl_word(m, 1) || got_word2[g] != mdl_word(m, 2)) text = {text, " message bits"};
        word_difference = text;
    endfunction

    // Name the bits of a sent reply that differ in a received message with its time and beam
    function automatic string wrong_bits(input [255:0] line, input integer first_got, input integer offset);
        integer g;
        integer i;
        integer delta;
        integer count;
        reg [111:0] difference;
        string text;
        wrong_bits = ", no message at its time";
        for (g = first_got; g < got_count && g < MAX_MESSAGES; g = g + 1) begin
            delta = $signed(got_word0[g][63:32]) - $signed(line[255:224] + offset);
            if (got_word0[g][31:28] == line[223:220] && delta >= -2 && delta <= 2) begin
                difference = got_bits(g) ^ line[111:0];
                text = "";
                count = 0;
                for (i = 0; i < 112; i = i + 1) begin
                    if (difference[111 - i]) begin
                        text = {text, $sformatf(" %0d", i)};
                        count = count + 1;
                    end
                end
                if (count == 0) begin
                    wrong_bits = $sformatf(", message %0d carries its bits with failed parity", g);
                end else begin
                    wrong_bits = $sformatf(", message %0d has %0d bits wrong:%s", g, count, text);
                end
            end
        end
    endfunction

    // Compare messages first_got onward with the loaded case, whose vector 0 is accepted vector offset.
    task automatic score(input integer first_got, input integer offset, input string where);
        integer g;
        integer m;
        integer e;
        integer found;
        integer nearest;
        integer delta;
        integer last_matched;
        reg [63:0] word0;
        reg [255:0] line;
        score_missing = 0;
        score_unexpected = 0;
        score_matched = 0;
        score_reordered = 0;
        score_delivered = 0;
        last_matched = -1;
        for (m = 0; m < mdl_count; m = m + 1) begin
            mdl_used[m] = 1'b0;
        end
        for (g = first_got; g < got_count && g < MAX_MESSAGES; g = g + 1) begin
            checks = checks + 1;
            found = -1;
            nearest = -1;
            for (m = 0; m < mdl_count && found < 0; m = m + 1) begin
                word0 = mdl_word(m, 0);
                delta = $signed(got_word0[g][63:32]) - $signed(word0[63:32] + offset);
                if (!mdl_used[m] && delta >= -2 && delta <= 2 && got_word0[g][31:0] == word0[31:0]
                    && got_word1[g] == mdl_word(m, 1) && got_word2[g] == mdl_word(m, 2)) begin
                    found = m;
                end else if (!mdl_used[m] && nearest < 0 && got_word0[g][31:28] == word0[31:28]
                             && delta >= -20 && delta <= 20) begin
                    nearest = m;
                end
            end
            if (found >= 0) begin
                mdl_used[found] = 1'b1;
                score_matched = score_matched + 1;
                if (found < last_matched) begin
                    score_reordered = score_reordered + 1;
                    note($sformatf("%s: message %0d arrives after a later model message: %s", where, g, describe_got(g)));
                end
                last_matched = found;
            end else begin
                score_unexpected = score_unexpected + 1;
                if (nearest >= 0) begin
                    fail($sformatf("%s: message %0d differs from the model in%s\n    got   %s\n    model %s", where, g,
                                   word_difference(g, nearest, offset), describe_got(g), describe_model(nearest, offset)));
                end else begin
                    fail($sformatf("%s: message %0d is not in the model: %s", where, g, describe_got(g)));
                end
            end
        end
        for (m = 0; m < mdl_count; m = m + 1) begin
            checks = checks + 1;
            if (!mdl_used[m]) begin
                score_missing = score_missing + 1;
                if (score_require) begin
                    fail($sformatf("%s: model message %0d not received: %s", where, m, describe_model(m, offset)));
                end
            end
        end

        // Count the sent replies that arrived, for information
        for (e = 0; e < exp_count; e = e + 1) begin
            line = expected(e);
            found = 0;
            for (g = first_got; g < got_count && g < MAX_MESSAGES && !found; g = g + 1) begin
                delta = $signed(got_word0[g][63:32]) - $signed(line[255:224] + offset);
                if (got_word0[g][18] && got_bits(g) == line[111:0] && delta >= -2 && delta <= 2) begin
                    found = 1;
                end
            end
            score_delivered = score_delivered + found;
            if (!found) begin
                note($sformatf("%s: sent reply at %0d on beam %0d not delivered%s", where, line[255:224] + offset,
                               line[223:220], wrong_bits(line, first_got, offset)));
            end
        end
        note($sformatf("%s: %0d messages received, %0d of %0d model messages matched, %0d unexpected, %0d out of order",
                       where, got_count - first_got, score_matched, mdl_count, score_unexpected, score_reordered));
        note($sformatf("%s: %0d of %0d sent replies delivered", where, score_delivered, exp_count));
    endtask

    // Time of vector 0 of the next case
    integer time_base = 0;

    // Fail a message with good parity that carries no sent reply, such as a shifted copy
    task automatic check_sent_only(input integer first, input string where);
        integer     g;
        integer     e;
        integer     delta;
        integer     copies;
        bit         sent;
        reg [255:0] line;
        copies = 0;
        for (g = first; g < got_count && g < MAX_MESSAGES; g = g + 1) begin
            if (got_word0[g][18] !== 1'b1) begin
                continue;
            end
            checks = checks + 1;
            sent = 1'b0;
            for (e = 0; e < exp_count; e = e + 1) begin
                line = expected(e);
                delta = $signed(got_word0[g][63:32]) - $signed(line[255:224] + time_base);
                if (got_bits(g) == line[111:0] && delta >= -2 && delta <= 2) begin
                    sent = 1'b1;
                end
            end
            if (!sent) begin
                copies = copies + 1;
                fail($sformatf("%s: message %0d has good parity and is no sent reply: %s", where, g, describe_got(g)));
            end
        end
        note($sformatf("%s: %0d messages with good parity that no reply sent", where, copies));
    endtask

    // Fail a required reply of the case file that no message with good parity carries
    task automatic check_required(input integer first, input string where);
        reg [255:0] line;
        bit         seen;
        integer     missing;
        integer     delta;
        integer     e;
        integer     g;
        missing = 0;
        for (e = 0; e < exp_count; e = e + 1) begin
            line = expected(e);
            if (line[215] !== 1'b1) begin
                continue;
            end
            checks = checks + 1;
            seen = 1'b0;
            for (g = first; g < got_count && g < MAX_MESSAGES; g = g + 1) begin
                delta = $signed(got_word0[g][63:32]) - $signed(line[255:224] + time_base);
                if (got_word0[g][18] === 1'b1 && got_bits(g) == line[111:0] && delta >= -2 && delta <= 2) begin
                    seen = 1'b1;
                end
            end
            if (!seen) begin
                missing = missing + 1;
                fail($sformatf("%s: required reply at time %0d beam %0d was not received: bits %028h", where,
                               line[255:224] + time_base, line[223:220], line[111:0]));
            end
        end
        note($sformatf("%s: %0d required replies not received", where, missing));
    endtask

    // Preset the time base in the probe build alone, since the netlist and mutant builds
    // of sign-off have no hierarchy to reach into
    task automatic preset_time_base;
`ifdef RTL_PROBES
        // Deposit the top's vector count, which traffic takes 1.26 s to count up to, so
        // that every reply time has bits 23:22 set. The value is a multiple of 3 and of
        // 65,536, so the ring bank and the 16-bit event start still agree with the
        // partitions' own counts.
        #(DRIVE_NS);
        dut.u_sample.vector_index = 32'h00C0_0000;
        time_base = 32'h00C0_0000;
        note($sformatf("time base preset to 0x%08h", time_base));
`endif
    endtask

    // Play the loaded case from a fresh reset, wait for its last messages, and score it
    task automatic play_case(input integer first_got, input integer offset, input integer tail_cycles);
        note($sformatf("playing %s", case_name));
        play(0, vec_count - 1, 0);
        idle_cycles(tail_cycles);
        wait_queue_empty;
    endtask

    task automatic wait_queue_empty;
        reg [31:0] level;
        integer tries;
        level = 1;
        tries = 0;
        while (level != 0 && tries < 200) begin
            ahb_read(A_QUEUE_LEVEL, level);
            tries = tries + 1;
        end
        idle_cycles(20);
    endtask

    // ------------------------------------------------------------------
    // Case runs
    // ------------------------------------------------------------------

    // Check the pass counters against the model's counts for the case
    // Compare every partition's SLOT_BUSY with the model once the case has drained
    task automatic check_slot_busy(input string where);
        integer q;
        reg [31:0] value;
        if (!mdl_busy_known) begin
            return;
        end
        for (q = 0; q < 4; q = q + 1) begin
            ahb_read(part_addr(q, P_SLOT_BUSY), value);
            checks = checks + 1;
            if (value != {24'd0, mdl_busy[q]}) begin
                fail($sformatf("%s: partition %0d SLOT_BUSY reads 0x%02h, the model left 0x%02h", where, q, value, mdl_busy[q]));
            end
        end
        note($sformatf("%s: SLOT_BUSY %02h %02h %02h %02h as the model left them", where, mdl_busy[0], mdl_busy[1],
                       mdl_busy[2], mdl_busy[3]));
    endtask

    task automatic check_passes(input string where);
        reg [31:0] passes;
        reg [31:0] skips;
        reg [31:0] longest;
        ahb_read(A_PASSES, passes);
        ahb_read(A_PASS_SKIPS, skips);
        ahb_read(A_PASS_CYCLES_MAX, longest);
        note($sformatf("%s: PASSES %0d, PASS_SKIPS %0d, PASS_CYCLES_MAX %0d", where, passes, skips, longest));
        checks = checks + 3;
        if (passes != mdl_passes) begin
            fail($sformatf("%s: PASSES reads %0d, the model ran %0d", where, passes, mdl_passes));
        end
        if (skips != mdl_skips) begin
            fail($sformatf("%s: PASS_SKIPS reads %0d, the model skipped %0d", where, skips, mdl_skips));
        end
        if (longest > 3000) begin
            fail($sformatf("%s: PASS_CYCLES_MAX reads %0d, over the 3,000-cycle limit", where, longest));
        end

        // Expect STATUS.pass_skip exactly when the model skipped a pass
        if (mdl_skips > 0) begin
            top_must = top_must | S_PASS_SKIP;
        end
    endtask

    task automatic run_workload;
        reg [31:0] longest;
        reg [31:0] vectors;
        watchdog_ns = 3.0e6;
        start_functional(100.0);
        load_case("workload");
        fork
            play_case(0, 0, 3000);
            begin
                idle_cycles(55000);
                check_sticky("mid-run checkpoint", 1'b0);
            end
        join
        score(0, 0, "workload");
        check_passes("workload");
        ahb_read(A_PASS_CYCLES_MAX, longest);
        ahb_expect(A_VECTORS, vec_count, 32'hFFFF_FFFF, "VECTORS after the workload");
        $display("FIGURE pass_cycles %0d", longest);
        $display("FIGURE sample_interval %0d", shortest_interval);
        checks = checks + 1;
        if (shortest_interval != 11) begin
            fail($sformatf("the workload offered vectors at %0d cycles, not at the full rate of 11", shortest_interval));
        end
        check_sticky("end of the first play", 1'b1);

        // Play the workload again with the scheduler leaving reset one cycle earlier
        // against vector 0. The model gives the same messages at this alignment.
        note("workload again, with the scheduler 9 cycles ahead of vector 0");
        start_functional(60.0);
        idle_cycles(1);
        load_case("workload", "workload_align9");
        first_got = got_count;
        play_case(first_got, 0, 3000);
        score(first_got, 0, "workload_align9");
        check_passes("workload_align9");
        check_sticky("end of run", 1'b1);
    endtask


    // Start each timed register write of the loaded case as its vector is offered
    task automatic timed_writes;
        integer index;
        reg [31:0] passes;
        for (index = 0; index < mdl_timed_count; index = index + 1) begin
            while (play_index < mdl_timed_vector[index]) begin
                @(posedge clk);
            end
            note($sformatf("case %s: write 0x%08h to 0x%04h at vector %0d as the model did", case_name,
                           mdl_timed_data[index], mdl_timed_addr[index], play_index));
            ahb_write(mdl_timed_addr[index], mdl_timed_data[index]);

            // Fail a write that lands outside the margin that the case leaves around its vector
            checks = checks + 1;
            if (play_index > mdl_timed_vector[index] + TIMED_MARGIN) begin
                fail($sformatf("case %s: the write at vector %0d completed at vector %0d", case_name,
                               mdl_timed_vector[index], play_index));
            end

            // Compare the completed passes with the model's count at the write
            if (mdl_timed_done[index] >= 0) begin
                ahb_read(A_PASSES, passes);
                note($sformatf("case %s: PASSES %0d after the write at vector %0d, the model completed %0d", case_name,
                               passes, mdl_timed_vector[index], mdl_timed_done[index]));
                checks = checks + 1;
                if (passes != mdl_timed_done[index]) begin
                    fail($sformatf("case %s: PASSES reads %0d after the write at vector %0d, the model completed %0d",
                                   case_name, passes, mdl_timed_vector[index], mdl_timed_done[index]));
                end
            end
        end
    endtask

    // Make the register writes that the model made before the case's first vector
    task automatic model_writes;
        integer index;
        for (index = 0; index < mdl_write_count; index = index + 1) begin
            note($sformatf("case %s: write 0x%08h to 0x%04h as the model did", case_name, mdl_write_data[index],
                           mdl_write_addr[index]));
            ahb_write(mdl_write_addr[index], mdl_write_data[index]);
        end
    endtask

    task automatic run_case_simple(input string name, input integer ready_pattern);
        load_case(name);
        model_writes;
        ready_mode = ready_pattern;
        ready_percent = 60;
        first_got = got_count;
        play_index = -1;
        if (mdl_timed_count > 0) begin
            fork
                play_case(first_got, 0, 3000);
                timed_writes;
            join
        end else begin
            play_case(first_got, 0, 3000);
        end
        ready_mode = 0;
        wait_queue_empty;
        score(first_got, time_base, name);
        check_passes(name);
        check_slot_busy(name);
    endtask

    integer first_got;

    task automatic run_collide;
        watchdog_ns = 3.5e6;
        start_functional(100.0);
        run_case_simple("collide", 1);
        check_sticky("end of the case", 1'b1);

        // Start again from reset for two passes over one window
        start_functional(60.0);
        run_case_simple("two_passes", 1);
        check_sticky("after two_passes", 1'b1);

        // Start again from reset for a pass that merges between the finishes of B's two partitions
        start_functional(60.0);
        run_case_simple("split_finish", 1);
        check_sticky("after split_finish", 1'b1);

        // Start again from reset for two collisions in two partitions that end 1 us apart
        start_functional(60.0);
        run_case_simple("two_collisions", 1);
        check_sticky("after two_collisions", 1'b1);

        // Start again from reset for close collisions where A1's lobe opens a slot under B2
        start_functional(60.0);
        run_case_simple("lobe_collisions", 1);
        check_sticky("after lobe_collisions", 1'b1);

        // Start again from reset for close collisions where A1 also marks a false start under it
        start_functional(60.0);
        run_case_simple("second_pair", 1);
        check_sticky("after second_pair", 1'b1);

        // Start again from reset for close collisions with false starts at A2's start or ahead of it
        start_functional(60.0);
        run_case_simple("close_pairs", 1);
        check_sticky("end of run", 1'b1);
    endtask

    task automatic run_under;
        integer q;
        watchdog_ns = 8.0e6;
        start_functional(100.0);
        run_case_simple("under", 0);
        check_sticky("after under", 1'b1);

        // Start again from reset for the strong reply's own pulses
        start_functional(60.0);
        run_case_simple("own_pulses", 1);
        check_sticky("after own_pulses", 1'b1);

        // Start again from reset for a weaker reply whose bit 0 lies under a pulse of the stronger one
        start_functional(60.0);
        run_case_simple("format", 1);

        // Start again from reset for preambles one bit before and one bit after a stronger reply
        start_functional(60.0);
        run_case_simple("false_start", 1);
        start_functional(60.0);
        run_case_simple("false_start_after", 0);
        check_sticky("after false_start_after", 1'b1);

        // Start again from reset for a preamble one bit before a weaker reply under A, without noise
        start_functional(60.0);
        run_case_simple("copy_above", 1);

        // Start again from reset for preambles one bit from a weaker reply under A, without noise,
        // where every message with good parity must be a reply that was sent
        start_functional(60.0);
        run_case_simple("copy_after", 1);
        check_sent_only(first_got, "copy_after");

        // Start again from reset for starts on the last five bits of a reply, whose data chips are empty,
        // where every message with good parity must be a reply that was sent. The third reply starts
        // while detection is off, so no slot covers the start on its last bits, which slices only empty chips.
        start_functional(60.0);
        run_case_simple("last_bits", 1);
        check_sent_only(first_got, "last_bits");

        // Start again from reset for two replies of one partition five bits apart, both on their own bits
        start_functional(60.0);
        run_case_simple("aligned_replies", 0);
        check_sticky("after aligned_replies", 1'b1);

        // Start again from reset and confirm 33 addresses, one more than the address table holds
        start_functional(60.0);
        run_case_simple("address_age", 1);
        check_sticky("after address_age", 1'b1);

        // Start again from reset for false starts under A without noise, where B's signature is zero
        // Those false starts fill every slot of some partitions.
        start_functional(60.0);
        for (q = 0; q < 4; q = q + 1) begin
            part_may[q] = part_may[q] | S_SLOT_FULL;
        end
        top_may = top_may | S_PARTITION_ERROR;
        run_case_simple("quiet", 1);
        check_sticky("after quiet", 1'b1);

        // Start again from reset for false starts whose chips are empty once the stronger reply is subtracted
        start_functional(60.0);
        run_case_simple("empty_chips", 1);
        check_sticky("after empty_chips", 1'b1);
        start_functional(60.0);
        run_case_simple("empty_chips_quiet", 1);
        check_sticky("end of run", 1'b1);
    endtask

    task automatic run_lead;
        watchdog_ns = 3.0e6;
        start_functional(100.0);
        preset_time_base;
        run_case_simple("lead", 1);
        ahb_expect(A_VECTORS, time_base + vec_count, 32'hFFFF_FFFF, "VECTORS after the lead case");
        time_base = 0;
        check_sticky("end of the case", 1'b1);
        repair_scene;

        // Start again from reset for a weak reply on beam 15 alone
        start_functional(60.0);
        run_case_simple("beam15", 1);
        check_sticky("after beam15", 1'b1);

        // Start again from reset, with an empty address table, for address-parity replies
        start_functional(60.0);
        run_case_simple("address", 1);
        check_sticky("after address", 1'b1);

        // Start again from reset for weaker replies decided on their own bits, and format 24
        start_functional(60.0);
        run_case_simple("message_rules", 1);
        check_sticky("after message_rules", 1'b1);

        // Start again from reset for one quiet chip of each preamble at the bound of the quiet test, without noise
        start_functional(60.0);
        run_case_simple("quiet_edges", 1);
        check_sticky("end of run", 1'b1);
    endtask

    task automatic run_multibeam;
        integer q;
        reg [31:0] count;
        watchdog_ns = 3.0e6;
        start_functional(100.0);
        run_case_simple("multibeam", 0);
        for (q = 0; q < 4; q = q + 1) begin
            ahb_read(part_addr(q, P_PREAMBLES), count);
            note($sformatf("partition %0d opened %0d slots", q, count));
        end
        check_sticky("end of the case", 1'b1);
        full_slots;

        // Start again from reset for six slots of partition 3, the last one freed before its span ends
        start_functional(60.0);
        run_case_simple("slot_release", 0);
        check_sticky("after slot_release", 1'b1);
        slot_scenes;

        // Start again from reset for false starts one bit before a reply that has no slot, without noise,
        // where every message with good parity must be a sent reply
        start_functional(60.0);
        run_case_simple("copy_alone", 1);
        check_sent_only(first_got, "copy_alone");
        check_required(first_got, "copy_alone");
        check_sticky("after copy_alone", 1'b1);

        // Start again from reset for two replies of one partition five bits apart, both with good parity
        start_functional(60.0);
        run_case_simple("copy_apart", 0);
        check_required(first_got, "copy_apart");
        check_sticky("end of run", 1'b1);
    endtask

    // Play case full_slots and watch partition 2 fill all six slots
    task automatic full_slots;
        start_functional(60.0);
        load_case("full_slots");
        model_writes;
        first_got = got_count;
        scene_playing = 1'b1;
        fork
            begin
                play_case(first_got, 0, 3000);
                scene_playing = 1'b0;
            end
            poll_slot_busy(2);
        join
        score(first_got, 0, "full_slots");
        check_passes("full_slots");
        checks = checks + 1;
        if (busy_seen != 32'h3F) begin
            fail($sformatf("full_slots: partition 2 SLOT_BUSY showed 0x%02h, not all six slots", busy_seen));
        end
        check_sticky("end of the case", 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Run offsets
    // ------------------------------------------------------------------

    localparam integer COLLISIONS = 6;

    reg [511:0] ref_line [0:1200*COLLISIONS-1];
    real        cancel_db [0:COLLISIONS-1];
    integer     cancel_done;

    // Offsets of A in the collisions
    function automatic integer offset_khz(input integer collision);
        case (collision)
            0: offset_khz = 0;
            1: offset_khz = 10;
            2: offset_khz = 20;
            3: offset_khz = 50;
            4: offset_khz = 100;
            default: offset_khz = 250;
        endcase
    endfunction

    // Cancellation of the specification's relation, -10 log10(1 - sinc^2(fT)) with T = 4 us
    function automatic real derived_db(input integer collision);
        real x;
        real sinc;
        x = 3.14159265358979 * offset_khz(collision) * 4.0e-3;
        sinc = $sin(x) / x;
        derived_db = -10.0 * $log10(1.0 - sinc * sinc);
    endfunction

    function automatic real signed16(input [15:0] value);
        signed16 = $itor($signed(value));
    endfunction

    // Read the signature store after pass c and compare it with the noise-free reply
    task automatic measure_cancellation(input integer collision);
        reg [31:0] word [0:479];
        integer index;
        integer line;
        integer beam;
        integer segment;
        integer result;
        integer waits;
        real ref_i;
        real ref_q;
        real est_i;
        real est_q;
        real power;
        real residual;
        reg [511:0] reference;
        reg [31:0] value;
        for (index = 0; index < 480; index = index + 1) begin
            ahb_transfer(1'b0, 16'h4000 + index * 4, 32'h0, 3'd2, word[index], result, waits);
            checks = checks + 1;
            if (result != 0) begin
                fail($sformatf("signature store read at 0x%04h ended with ERROR after pass %0d", 16'h4000 + index * 4, collision));
            end
        end
        power = 0.0;
        residual = 0.0;
        for (line = 0; line < 1200; line = line + 1) begin
            reference = ref_line[collision * 1200 + line];
            if (reference != 512'h0) begin
                segment = line / 40;
                for (beam = 0; beam < 16; beam = beam + 1) begin
                    ref_i = signed16(reference[32 * beam +: 16]) / 256.0;
                    ref_q = signed16(reference[32 * beam + 16 +: 16]) / 256.0;
                    value = word[2 * (8 * segment + beam / 2) + beam % 2];
                    est_i = signed16(value[15:0]);
                    est_q = signed16(value[31:16]);
                    power = power + ref_i * ref_i + ref_q * ref_q;
                    residual = residual + (ref_i - est_i) * (ref_i - est_i) + (ref_q - est_q) * (ref_q - est_q);
                end
            end
        end
        if (residual <= 0.0) begin
            residual = 1.0e-9;
        end
        cancel_db[collision] = 10.0 * $log10(power / residual);
        note($sformatf("collision %0d: cancellation %0.1f dB", collision, cancel_db[collision]));
    endtask

    // Poll PASSES while the case plays and measure after each pass
    reg offsets_playing;

    task automatic watch_passes;
        reg [31:0] passes;
        integer seen;
        seen = 0;
        while (offsets_playing && seen < COLLISIONS) begin
            idle_cycles(200);
            ahb_read(A_PASSES, passes);
            if (passes > seen) begin
                if (passes > seen + 1) begin
                    fail($sformatf("PASSES jumped from %0d to %0d before the store was read", seen, passes));
                end
                measure_cancellation(seen);
                seen = passes;
            end
        end
        cancel_done = seen;
    endtask

    function automatic integer round_db(input real value);
        round_db = value < 0.0 ? -int'(-value + 0.5) : int'(value + 0.5);
    endfunction

    task automatic run_offsets;
        integer index;
        watchdog_ns = 4.0e6;
        start_functional(100.0);
        for (index = 0; index < 1200 * COLLISIONS; index = index + 1) begin
            ref_line[index] = 512'h0;
        end
        $readmemh("tests/cases/offsets.ref", ref_line);
        for (index = 0; index < COLLISIONS; index = index + 1) begin
            cancel_db[index] = -99.0;
        end
        load_case("offsets");
        first_got = got_count;
        offsets_playing = 1'b1;
        fork
            begin
                play_case(first_got, 0, 3000);
                offsets_playing = 1'b0;
            end
            watch_passes;
        join
        score(first_got, 0, "offsets");
        check_passes("offsets");
        checks = checks + 1;
        if (cancel_done != COLLISIONS) begin
            fail($sformatf("only %0d of the %0d passes were measured", cancel_done, COLLISIONS));
        end
        for (index = 0; index < COLLISIONS; index = index + 1) begin
            $display("FIGURE cancel_%0dkhz_db %0d", offset_khz(index), round_db(cancel_db[index]));
        end
        note($sformatf("the method's range ends at 50 kHz, where A's cancellation is %0.1f dB", cancel_db[3]));

        // Hold every offset to the specification's relation within 3 dB for noise and rounding, and 0 kHz to at least 20 dB
        checks = checks + COLLISIONS;
        if (cancel_db[0] < 20.0) begin
            fail($sformatf("cancellation at 0 kHz is %0.1f dB, below 20 dB", cancel_db[0]));
        end
        for (index = 1; index < COLLISIONS; index = index + 1) begin
            if (cancel_db[index] < derived_db(index) - 3.0 || cancel_db[index] > derived_db(index) + 3.0) begin
                fail($sformatf("cancellation at %0d kHz is %0.1f dB, more than 3 dB from the derived %0.1f dB",
                               offset_khz(index), cancel_db[index], derived_db(index)));
            end
        end
        check_sticky("end of run", 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Run queue
    // ------------------------------------------------------------------

    // The queue holds 85 whole messages (255 of its 256 words). No case delivers that many in a
    // short run, so the bench sends isolated short replies of its own, one at a time in each
    // partition, staggered across the partitions and rotated over each partition's beams so that
    // no beam's noise floor rises.
    localparam integer QUEUE_ROUNDS   = 22;
    localparam integer QUEUE_SPACING  = 650;
    localparam integer QUEUE_FIRST    = 100;
    localparam integer QUEUE_STAGGER  = 20;
    localparam integer QUEUE_MESSAGES = 85;

    reg [111:0] queue_bits [0:4*QUEUE_ROUNDS+3];

    // Random short reply bits of format 11 with their parity in the last 24 bits
    function automatic [111:0] make_short_reply;
        reg [111:0] bits;
        bits = {$urandom, $urandom, 48'h0};
        bits[111:107] = 5'd11;
        bits[55:0] = 56'h0;
        bits[79:56] = mode_s_parity(bits, 32);
        make_short_reply = bits;
    endfunction

    // Vector n of the queue traffic: reply k of partition q starts at QUEUE_FIRST + k * spacing + q * stagger
    function automatic [255:0] queue_vector(input integer n, input integer first_reply, input integer rounds);
        reg [255:0] value;
        integer q;
        integer k;
        integer offset;
        integer beam;
        integer level [0:15];
        for (beam = 0; beam < 16; beam = beam + 1) begin
            level[beam] = 0;
        end
        for (q = 0; q < 4; q = q + 1) begin
            offset = n - QUEUE_FIRST - q * QUEUE_STAGGER;
            if (offset >= 0) begin
                k = offset / QUEUE_SPACING;
                offset = offset % QUEUE_SPACING;
                if (k < rounds && reply_pulse(queue_bits[first_reply + 4 * k + q], offset)) begin
                    beam = 4 * q + k % 4;
                    level[beam] = level[beam] + 60;
                end
            end
        end
        value = 256'h0;
        for (beam = 0; beam < 16; beam = beam + 1) begin
            value[16 * beam +: 8] = 8'(level[beam]);
        end
        queue_vector = value;
    endfunction

    task automatic play_queue_traffic(input integer first_reply, input integer rounds);
        integer n;
        integer index;
        for (index = 0; index < 4 * rounds; index = index + 1) begin
            queue_bits[first_reply + index] = make_short_reply();
        end
        for (n = 0; n < QUEUE_FIRST + rounds * QUEUE_SPACING + 3 * QUEUE_STAGGER + 100; n = n + 1) begin
            offer(queue_vector(n, first_reply, rounds), 4'hF);
            idle_cycles(9);
        end
        idle_cycles(200);
    endtask

    // Check that message g carries reply r with good parity
    task automatic expect_queue_message(input integer g, input integer r);
        checks = checks + 1;
        if (got_word0[g][18] !== 1'b1 || got_word0[g][17] !== 1'b0 || got_bits(g) !== queue_bits[r]) begin
            fail($sformatf("message %0d is not reply %0d (bits %014h): %s", g, r, queue_bits[r][111:56], describe_got(g)));
        end
    endtask

    task automatic run_queue;
        reg [31:0] level;
        reg [31:0] drops;
        reg [31:0] messages;
        integer    g;
        watchdog_ns = 3.0e6;
        top_must = S_MSG_DROP;
        top_may = S_MSG_DROP;
        start_functional(100.0);

        // Fill the queue with msg_ready held low
        ready_mode = 2;
        note($sformatf("%0d short replies with msg_ready held low", 4 * QUEUE_ROUNDS));
        play_queue_traffic(0, QUEUE_ROUNDS);
        ahb_read(A_QUEUE_LEVEL, level);
        ahb_read(A_MSG_DROPS, drops);
        ahb_read(A_MESSAGES, messages);
        note($sformatf("queue full: QUEUE_LEVEL %0d, MSG_DROPS %0d, MESSAGES %0d", level, drops, messages));
        checks = checks + 4;
        if (level != 3 * QUEUE_MESSAGES) begin
            fail($sformatf("QUEUE_LEVEL reads %0d with the queue full, expected %0d", level, 3 * QUEUE_MESSAGES));
        end
        if (drops != 4 * QUEUE_ROUNDS - QUEUE_MESSAGES) begin
            fail($sformatf("MSG_DROPS reads %0d, expected %0d", drops, 4 * QUEUE_ROUNDS - QUEUE_MESSAGES));
        end
        if (messages != QUEUE_MESSAGES) begin
            fail($sformatf("MESSAGES reads %0d with the queue full, expected %0d", messages, QUEUE_MESSAGES));
        end
        if (got_beats != 0) begin
            fail("words left the queue while msg_ready was held low");
        end
        ahb_expect(A_STATUS, S_MSG_DROP, S_MSG_DROP, "STATUS.msg_drop with the queue full");
        check_sticky("queue full", 1'b1);

        // Drain with a random ready and check the whole messages in order
        ready_mode = 1;
        ready_percent = 40;
        while (got_beats < level) begin
            idle_cycles(10);
        end
        idle_cycles(50);
        ready_mode = 0;
        note($sformatf("drained %0d messages from the full queue", got_count));
        ahb_expect(A_QUEUE_LEVEL, 32'h0, 32'hFFFF_FFFF, "QUEUE_LEVEL after the drain");
        checks = checks + 1;
        if (got_count != QUEUE_MESSAGES || got_beats != 3 * got_count) begin
            fail($sformatf("drained %0d messages in %0d words, expected %0d", got_count, got_beats, QUEUE_MESSAGES));
        end
        for (g = 0; g < got_count && g < QUEUE_MESSAGES; g = g + 1) begin
            expect_queue_message(g, g);
        end

        // Clear msg_drop and see the queue carry messages again
        ahb_write(A_STATUS, S_MSG_DROP);
        ahb_expect(A_STATUS, 32'h0, S_MSG_DROP, "STATUS.msg_drop after writing it");
        top_must = 0;
        top_may = 0;
        note("one more round with msg_ready high");
        play_queue_traffic(4 * QUEUE_ROUNDS, 1);
        wait_queue_empty;
        checks = checks + 1;
        if (got_count != QUEUE_MESSAGES + 4) begin
            fail($sformatf("%0d messages after the last round, expected %0d", got_count, QUEUE_MESSAGES + 4));
        end
        for (g = QUEUE_MESSAGES; g < got_count && g < QUEUE_MESSAGES + 4; g = g + 1) begin
            expect_queue_message(g, g - QUEUE_MESSAGES + 4 * QUEUE_ROUNDS);
        end
        ahb_expect(A_MESSAGES, QUEUE_MESSAGES + 4, 32'hFFFF_FFFF, "MESSAGES after the last round");
        ahb_expect(A_MSG_DROPS, 4 * QUEUE_ROUNDS - QUEUE_MESSAGES, 32'hFFFF_FFFF, "MSG_DROPS after the last round");
        check_sticky("end of run", 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Traffic parts of the stream, ahb and resets runs
    // ------------------------------------------------------------------

    // Play a short collision after the stream faults; its vector 0 is accepted vector offset
    task automatic stream_then_collision(input integer offset);
        load_case("lead");
        first_got = got_count;
        play_case(first_got, offset, 3000);
        score(first_got, offset, "lead after the stream faults");
        check_passes("lead after the stream faults");
    endtask

    // Configuration writes and signature store reads while a collision plays
    reg     traffic_playing;
    integer sig_errors;
    integer sig_okay_after;

    task automatic ahb_during_traffic;
        reg [31:0] data;
        reg [31:0] passes;
        integer result;
        integer waits;
        integer step;
        step = 0;
        sig_errors = 0;
        sig_okay_after = 0;
        while (traffic_playing) begin
            step = step + 1;
            case (step % 6)
                0: ahb_write(A_PASS_CONF, 32'h20);
                1: ahb_write(cast_addr(P_CONF), 32'h40);
                2: ahb_write(A_CTRL, 32'h5);
                3: ahb_write(part_addr(step % 4, P_RETRIG), 32'h20);
                default: begin
                    ahb_transfer(1'b0, sig_addr(step % 240, step % 2), 32'h0, 3'd2, data, result, waits);
                    ahb_read(A_PASSES, passes);
                    if (result == 1) begin
                        sig_errors = sig_errors + 1;
                        checks = checks + 1;
                        if (passes != 0) begin
                            fail("a signature store read ended with ERROR after the only pass had completed");
                        end
                    end else if (passes != 0) begin
                        sig_okay_after = sig_okay_after + 1;
                    end
                end
            endcase
        end
    endtask

    task automatic traffic_with_configuration;
        note("configuration writes and signature store reads during a collision");
        load_case("lead");
        first_got = got_count;
        traffic_playing = 1'b1;
        fork
            begin
                play_case(first_got, 0, 3000);
                traffic_playing = 1'b0;
            end
            ahb_during_traffic;
        join
        note($sformatf("%0d signature store reads ended with ERROR during the pass, %0d OKAY after it", sig_errors, sig_okay_after));
        checks = checks + 2;
        if (sig_errors == 0) begin
            fail("no signature store read ended with ERROR while the pass ran");
        end
        if (sig_okay_after == 0) begin
            fail("no signature store read completed after the pass");
        end
        score(first_got, 0, "lead with configuration traffic");
        check_passes("lead with configuration traffic");
    endtask

    // A collision with ahb_hresetn pulsed in the middle and AHB reads around it
    task automatic hresetn_during_case;
        reg [31:0] data;
        integer result;
        integer waits;
        note("ahb_hresetn in the middle of a collision");
        start_functional(60.0);
        load_case("lead");
        first_got = got_count;
        traffic_playing = 1'b1;
        fork
            begin
                play_case(first_got, 0, 3000);
                traffic_playing = 1'b0;
            end
            begin
                idle_cycles(12000);
                pulse_hresetn(60.0);
                idle_cycles(4000);
                pulse_hresetn(200.0);
            end
            begin
                while (traffic_playing) begin
                    ahb_transfer(1'b0, A_VECTORS, 32'h0, 3'd2, data, result, waits);
                    idle_cycles(50);
                end
            end
        join
        score(first_got, 0, "lead with ahb_hresetn pulses");
        ahb_expect(A_VECTORS, vec_count, 32'hFFFF_FFFF, "VECTORS after ahb_hresetn pulses");
    endtask


    // ------------------------------------------------------------------
    // Replies made by the bench, for the sticky errors that no case reaches
    // ------------------------------------------------------------------

    // 24-bit parity of the Mode S generator 0x1FFF409 over bits 0 to count-1, bit 0 first
    function automatic [23:0] mode_s_parity(input [111:0] bits, input integer count);
        reg [24:0] remainder;
        integer index;
        remainder = 25'h0;
        for (index = 0; index < count + 24; index = index + 1) begin
            remainder = {remainder[23:0], index < count ? bits[111 - index] : 1'b0};
            if (remainder[24]) begin
                remainder = remainder ^ 25'h1FFF409;
            end
        end
        mode_s_parity = remainder[23:0];
    endfunction

    // Random long reply bits of format 17 with their parity in the last 24 bits
    function automatic [111:0] make_long_reply;
        reg [111:0] bits;
        bits = {$urandom, $urandom, $urandom, $urandom};
        bits[111:107] = 5'd17;
        bits[23:0] = mode_s_parity(bits, 88);
        make_long_reply = bits;
    endfunction

    function automatic bit reply_pulse(input [111:0] bits, input integer offset);
        integer chip;
        integer index;
        chip = offset / 5;
        if (offset < 0 || chip >= (bits[111] ? 240 : 128)) begin
            reply_pulse = 1'b0;
        end else if (chip < 16) begin
            reply_pulse = chip == 0 || chip == 2 || chip == 7 || chip == 9;
        end else begin
            index = (chip - 16) / 2;
            reply_pulse = ((chip - 16) % 2 == 0) ? bits[111 - index] : !bits[111 - index];
        end
    endfunction

    localparam integer SYNTH_REPLIES = 32;

    reg [111:0] synth_bits  [0:SYNTH_REPLIES-1];
    integer     synth_start [0:SYNTH_REPLIES-1];
    integer     synth_beam  [0:SYNTH_REPLIES-1];
    integer     synth_amp   [0:SYNTH_REPLIES-1];

    function automatic [255:0] synth_vector(input integer n);
        reg [255:0] value;
        integer r;
        integer beam;
        integer level [0:15];
        for (beam = 0; beam < 16; beam = beam + 1) begin
            level[beam] = $signed($urandom_range(4, 0)) - 2;
        end
        for (r = 0; r < SYNTH_REPLIES; r = r + 1) begin
            if (reply_pulse(synth_bits[r], n - synth_start[r])) begin
                level[synth_beam[r]] = level[synth_beam[r]] + synth_amp[r];
            end
        end
        value = 256'h0;
        for (beam = 0; beam < 16; beam = beam + 1) begin
            value[16 * beam +: 8] = 8'(level[beam] > 127 ? 127 : level[beam]);
            value[16 * beam + 8 +: 8] = 8'($signed($urandom_range(4, 0)) - 2);
        end
        synth_vector = value;
    endfunction

    // Eight long replies in each partition, each 1.25 times stronger than the last and 10 us
    // after it, so that the slots and the reply table run out. Starts only 1 us apart let the
    // earlier replies' pulses spoil some of the later preambles, and a partition then opens no
    // more than its six slots.
    task automatic crowded_sky;
        integer q;
        integer k;
        integer r;
        integer n;
        integer amplitude [0:7];
        reg [31:0] value;
        amplitude[0] = 16;
        amplitude[1] = 20;
        amplitude[2] = 25;
        amplitude[3] = 31;
        amplitude[4] = 39;
        amplitude[5] = 49;
        amplitude[6] = 61;
        amplitude[7] = 76;
        for (q = 0; q < 4; q = q + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                r = 8 * q + k;
                synth_bits[r] = make_long_reply();
                synth_start[r] = 400 + 25 * q + 100 * k;
                synth_beam[r] = 4 * q + k % 4;
                synth_amp[r] = amplitude[k];
            end
        end

        // Lower the retrigger margin to 1.125 so that each reply retriggers over the last
        ahb_write(cast_addr(P_RETRIG), 32'h12);
        note("crowded sky: 32 long replies, eight in each partition");
        for (n = 0; n < 2400; n = n + 1) begin
            offer(synth_vector(n), 4'hF);
            idle_cycles(9);
        end
        wait_queue_empty;
        for (q = 0; q < 4; q = q + 1) begin
            ahb_read(part_addr(q, P_PREAMBLES), value);
            note($sformatf("partition %0d opened %0d slots", q, value));
        end
        note($sformatf("%0d messages from the crowded sky", got_count));
        for (k = 0; k < got_count && k < MAX_MESSAGES; k = k + 1) begin
            checks = checks + 1;
            if (got_word0[k][18] !== 1'b1) begin
                fail($sformatf("message %0d without parity_ok: %s", k, describe_got(k)));
            end
        end
        ahb_write(cast_addr(P_RETRIG), 32'h20);
    endtask

    // ------------------------------------------------------------------
    // Slot scenes: chains of replies made by the bench
    // ------------------------------------------------------------------

    // A reply's own pulses pass the preamble test, quiet chips included, where its bits
    // read 1,1,x,0,0 from a first chip or 0,0,x,x,1,1 from a second chip. The scenes keep
    // such runs out, so that every slot that opens belongs to a reply that was sent.
    function automatic bit false_start_ends(input [111:0] bits, input integer i);
        false_start_ends = 1'b0;
        if (i >= 4 && bits[115 - i] && bits[114 - i] && !bits[112 - i] && !bits[111 - i]) begin
            false_start_ends = 1'b1;
        end
        if (i >= 5 && !bits[116 - i] && !bits[115 - i] && bits[112 - i] && bits[111 - i]) begin
            false_start_ends = 1'b1;
        end
    endfunction

    task automatic make_clean_reply(input bit long_reply, output [111:0] reply);
        reg [111:0] bits;
        integer count;
        integer data;
        integer index;
        integer tries;
        bit     clean;
        count = long_reply ? 112 : 56;
        data = count - 24;
        clean = 1'b0;
        bits = 112'h0;
        for (tries = 0; tries < 20000 && !clean; tries = tries + 1) begin
            bits = 112'h0;
            bits[111:107] = long_reply ? 5'd17 : 5'd11;

            // Draw the data bits, turning any bit that would end a false start
            for (index = 5; index < data; index = index + 1) begin
                bits[111 - index] = 1'($urandom);
                if (false_start_ends(bits, index)) begin
                    bits[111 - index] = !bits[111 - index];
                end
            end
            bits[111 - data -: 24] = mode_s_parity(bits, data);
            clean = 1'b1;
            for (index = 5; index < count; index = index + 1) begin
                if (false_start_ends(bits, index)) begin
                    clean = 1'b0;
                end
            end
        end
        checks = checks + 1;
        if (!clean) begin
            fail("no reply without a false start was found");
        end
        reply = bits;
    endtask

    integer    scene_count;
    reg        scene_must    [0:SYNTH_REPLIES-1];
    reg        scene_under   [0:SYNTH_REPLIES-1];
    reg        scene_playing;
    reg [31:0] busy_seen;

    task automatic clear_scene;
        integer r;
        scene_count = 0;
        for (r = 0; r < SYNTH_REPLIES; r = r + 1) begin
            synth_bits[r] = 112'h0;
            synth_start[r] = -100000;
            synth_beam[r] = 0;
            synth_amp[r] = 0;
            scene_must[r] = 1'b0;
            scene_under[r] = 1'b0;
        end
    endtask

    task automatic add_reply(input bit long_reply, input integer start, input integer beam, input integer amplitude);
        reg [111:0] bits;
        make_clean_reply(long_reply, bits);
        synth_bits[scene_count] = bits;
        synth_start[scene_count] = start;
        synth_beam[scene_count] = beam;
        synth_amp[scene_count] = amplitude;
        scene_count = scene_count + 1;
    endtask

    // Chain of long replies in partition 0, 5 us apart on beams 0 to 3 in turn. Each is
    // at least 1.44 times the last, so that with a retrigger margin of 1.0 it opens its own
    // slot already at its first test, one sample early at 4/5 of its level, and does not
    // come under the last one. The spacing puts each preamble's quiet chips on quiet
    // preamble chips of the last reply, so that no quiet tap is left out and no test passes
    // earlier still. The fifth and sixth replies share a beam with the first and second at
    // more than 5.5 times their amplitude, so that three data pulses of the weaker one and
    // the first preamble pulse of the stronger one never pass the pulse test together.
    task automatic add_chain(input integer count, input integer first_start);
        integer k;
        integer amplitude [0:5];
        amplitude[0] = 9;
        amplitude[1] = 13;
        amplitude[2] = 19;
        amplitude[3] = 28;
        amplitude[4] = 50;
        amplitude[5] = 72;
        for (k = 0; k < count; k = k + 1) begin
            add_reply(1'b1, first_start + 50 * k, k % 4, amplitude[k]);
        end
        scene_must[scene_count - 1] = 1'b1;
    endtask

    // A reply of the same partition, at least 1.2 times stronger, began inside reply r
    function automatic bit stronger_began(input integer r);
        integer k;
        integer span;
        span = synth_bits[r][111] ? 1200 : 640;
        stronger_began = 1'b0;
        for (k = 0; k < scene_count; k = k + 1) begin
            if (k != r && synth_beam[k] / 4 == synth_beam[r] / 4 && 5 * synth_amp[k] >= 6 * synth_amp[r]
                && synth_start[k] > synth_start[r] + 2 && synth_start[k] < synth_start[r] + span) begin
                stronger_began = 1'b1;
            end
        end
    endfunction

    task automatic poll_slot_busy(input integer q);
        reg [31:0] value;
        busy_seen = 0;
        while (scene_playing) begin
            ahb_read(part_addr(q, P_SLOT_BUSY), value);
            busy_seen = busy_seen | value;
        end
    endtask

    // Play the scene from a fresh reset and check the messages, the slot registers and the sticky bits
    task automatic play_scene(input string name, input integer length);
        integer    n;
        integer    g;
        integer    r;
        integer    found;
        integer    delta;
        integer    q;
        integer    must_found [0:SYNTH_REPLIES-1];
        reg [31:0] value;
        start_functional(60.0);
        ahb_write(part_addr(0, P_RETRIG), 32'h10);
        top_may = S_PASS_SKIP;
        first_got = got_count;
        for (r = 0; r < scene_count; r = r + 1) begin
            must_found[r] = 0;
        end
        note($sformatf("scene %s: %0d replies", name, scene_count));
        scene_playing = 1'b1;
        fork
            begin
                for (n = 0; n < length; n = n + 1) begin
                    offer(synth_vector(n), 4'hF);
                    idle_cycles(9);
                end
                scene_playing = 1'b0;
            end
            poll_slot_busy(0);
        join
        wait_queue_empty;

        // Every message is a reply of the scene with its flags
        for (g = first_got; g < got_count && g < MAX_MESSAGES; g = g + 1) begin
            found = -1;
            for (r = 0; r < scene_count; r = r + 1) begin
                delta = $signed(got_word0[g][63:32]) - synth_start[r];
                if (got_bits(g) == synth_bits[r] && delta >= -2 && delta <= 2 && got_word0[g][31:30] == synth_beam[r] / 4) begin
                    found = r;
                end
            end
            checks = checks + 1;
            if (found < 0) begin
                fail($sformatf("scene %s: message %0d is no reply of the scene: %s", name, g, describe_got(g)));
                continue;
            end
            must_found[found] = must_found[found] + 1;
            checks = checks + 4;
            if (got_word0[g][18] !== 1'b1 || got_word0[g][17] !== synth_bits[found][111]) begin
                fail($sformatf("scene %s: reply %0d arrives without parity_ok or with the wrong length: %s", name, found, describe_got(g)));
            end
            if ($signed(got_word0[g][63:32]) < 0) begin
                fail($sformatf("scene %s: reply %0d is given a start before vector 0: %s", name, found, describe_got(g)));
            end
            if (got_word0[g][14] !== stronger_began(found)) begin
                fail($sformatf("scene %s: reply %0d has overlapped %b, but a stronger reply %s inside it: %s", name, found,
                               got_word0[g][14], stronger_began(found) ? "began" : "never began", describe_got(g)));
            end
            if (got_word0[g][15] !== scene_under[found]) begin
                fail($sformatf("scene %s: reply %0d has under %b, expected %b: %s", name, found, got_word0[g][15],
                               scene_under[found], describe_got(g)));
            end
            if (scene_must[found] && got_word0[g][31:28] != synth_beam[found]) begin
                fail($sformatf("scene %s: reply %0d arrives with beam %0d, sent on %0d", name, found, got_word0[g][31:28],
                               synth_beam[found]));
            end
        end
        for (r = 0; r < scene_count; r = r + 1) begin
            checks = checks + 1;
            if (must_found[r] > 1 || (scene_must[r] && must_found[r] != 1)) begin
                fail($sformatf("scene %s: reply %0d (beam %0d, start %0d) arrived %0d times", name, r, synth_beam[r],
                               synth_start[r], must_found[r]));
            end
        end
        note($sformatf("scene %s: %0d messages, slots seen busy 0x%02h", name, got_count - first_got, busy_seen));

        // Every reply sent took one slot, and none found the partition full
        for (q = 0; q < 4; q = q + 1) begin
            n = 0;
            for (r = 0; r < scene_count; r = r + 1) begin
                n = n + (synth_beam[r] / 4 == q);
            end
            ahb_expect(part_addr(q, P_PREAMBLES), n, 32'hFFFF_FFFF, $sformatf("scene %s: partition %0d PREAMBLES", name, q));
        end
        check_sticky({"scene ", name}, 1'b1);
    endtask

    task automatic slot_scenes;
        reg [31:0] value;
        ahb_read(part_addr(0, P_SLOT_COUNT), value);
        slot_count = value;

        // A reply whose first sample precedes vector 0 is found at vector 0, and a weaker
        // reply under the strongest of a chain takes a slot marked under.
        clear_scene;
        add_reply(1'b0, -1, 5, 60);
        scene_must[0] = 1'b1;
        add_chain(3, 800);
        add_reply(1'b0, 980, 3, 16);
        scene_under[scene_count - 1] = 1'b1;
        play_scene("under a chain", 2300);

        // The fourth reply of a chain is the strongest
        clear_scene;
        add_chain(4, 300);
        play_scene("chain of four", 1900);

        // Every slot is busy at once, and the last and strongest reply takes the last one
        clear_scene;
        add_chain(slot_count > 6 ? 6 : slot_count, 300);
        play_scene("full chain", 2100);
        checks = checks + 1;
        if (busy_seen != (32'h1 << slot_count) - 1) begin
            fail($sformatf("scene full chain: SLOT_BUSY showed 0x%02h, not every one of the %0d slots", busy_seen, slot_count));
        end

        // A chain of four, then the strongest reply in slot 4 and a short reply under it in
        // slot 5. The weaker reply is not stronger than slot 4 by the margin, so it opens a
        // slot marked under and leaves the reply in slot 4 unmarked. Both share a beam with an
        // earlier reply at more than 5.5 times its amplitude, as in the chains.
        clear_scene;
        add_reply(1'b1, 300, 0, 9);
        add_reply(1'b1, 350, 1, 13);
        add_reply(1'b1, 400, 2, 19);
        add_reply(1'b1, 450, 3, 28);
        add_reply(1'b1, 500, 0, 100);
        scene_must[4] = 1'b1;
        add_reply(1'b0, 580, 1, 72);
        scene_must[5] = 1'b1;
        scene_under[5] = 1'b1;
        play_scene("under slot 4", 2100);
        checks = checks + 1;
        if (busy_seen != 32'h3F) begin
            fail($sformatf("scene under slot 4: SLOT_BUSY showed 0x%02h, not slots 0 to 5", busy_seen));
        end
    endtask

    // ------------------------------------------------------------------
    // Low-confidence repair: replies with ambiguous bits
    // ------------------------------------------------------------------

    // Ambiguous bits carry a pulse on both chips, the weaker at 85% of the stronger, which the
    // slicer takes the right way but marks low-confidence. A wrong bit has its stronger pulse
    // on the wrong chip.
    localparam integer REPAIR_REPLIES = 8;

    reg [111:0] soft_mask  [0:REPAIR_REPLIES-1];
    reg [111:0] wrong_mask [0:REPAIR_REPLIES-1];

    function automatic integer soft_level(input integer r, input integer offset);
        integer chip;
        integer index;
        bit     first;
        bit     pulse_first;
        soft_level = 0;
        chip = offset / 5;
        if (offset >= 0 && chip < 16) begin
            soft_level = (chip == 0 || chip == 2 || chip == 7 || chip == 9) ? synth_amp[r] : 0;
        end else if (offset >= 0 && chip < 240) begin
            index = (chip - 16) / 2;
            first = (chip - 16) % 2 == 0;
            pulse_first = synth_bits[r][111 - index] ^ wrong_mask[r][111 - index];
            if (first == pulse_first) begin
                soft_level = synth_amp[r];
            end else if (soft_mask[r][111 - index]) begin
                soft_level = synth_amp[r] * 85 / 100;
            end
        end
    endfunction

    function automatic [255:0] soft_vector(input integer n);
        reg [255:0] value;
        integer r;
        integer beam;
        integer level [0:15];
        for (beam = 0; beam < 16; beam = beam + 1) begin
            level[beam] = $signed($urandom_range(4, 0)) - 2;
        end
        for (r = 0; r < REPAIR_REPLIES; r = r + 1) begin
            level[synth_beam[r]] = level[synth_beam[r]] + soft_level(r, n - synth_start[r]);
        end
        value = 256'h0;
        for (beam = 0; beam < 16; beam = beam + 1) begin
            value[16 * beam +: 8] = 8'(level[beam] > 127 ? 127 : level[beam]);
            value[16 * beam + 8 +: 8] = 8'($signed($urandom_range(4, 0)) - 2);
        end
        soft_vector = value;
    endfunction

    // Remainder over all 112 bits of a long reply, zero when its parity checks
    function automatic [23:0] long_remainder(input [111:0] bits);
        long_remainder = mode_s_parity({bits[111:24], 24'h0}, 88) ^ bits[23:0];
    endfunction

    // The repair that the specification's search finds: the first single low-confidence bit in
    // bit order, else the first pair, among at most 16 such bits
    task automatic expected_repair(input [111:0] sliced, input [111:0] low, output [111:0] repaired, output integer flips);
        integer first;
        integer second;
        integer count;
        repaired = sliced;
        flips = 0;
        count = $countones(low);
        if (long_remainder(sliced) == 0 || count > 16) begin
            return;
        end
        for (first = 0; first < 112 && flips == 0; first = first + 1) begin
            if (low[111 - first] && long_remainder(sliced ^ (112'h1 << (111 - first))) == 0) begin
                repaired = sliced ^ (112'h1 << (111 - first));
                flips = 1;
            end
        end
        for (first = 0; first < 112 && flips == 0; first = first + 1) begin
            for (second = first + 1; second < 112 && flips == 0 && low[111 - first]; second = second + 1) begin
                if (low[111 - second]
                    && long_remainder(sliced ^ (112'h1 << (111 - first)) ^ (112'h1 << (111 - second))) == 0) begin
                    repaired = sliced ^ (112'h1 << (111 - first)) ^ (112'h1 << (111 - second));
                    flips = 2;
                end
            end
        end
    endtask

    // Seven long replies put their 16 ambiguous bits on every position 0 to 111 between them,
    // two of them wrong, and the repair search must find them. An eighth reply, stronger so that
    // no pass takes it as the weaker reply, has 17 ambiguous bits with one wrong, and is not
    // repaired. CTRL.keep_failed shows it.
    task automatic repair_scene;
        integer    r;
        integer    m;
        integer    g;
        integer    n;
        integer    found;
        integer    delta;
        integer    flips;
        reg [111:0] sliced;
        reg [111:0] repaired;
        integer    repairs [0:REPAIR_REPLIES-1];
        reg [31:0] value;
        reg [31:0] skips;
        reg [111:0] result [0:REPAIR_REPLIES-1];
        note("low-confidence bits for the repair search");
        start_functional(60.0);
        ahb_write(A_CTRL, 32'h7);
        clear_scene;
        for (r = 0; r < REPAIR_REPLIES; r = r + 1) begin
            add_reply(1'b1, 300 + 1400 * (r / 4) + 30 * (r % 4), 4 * (r % 4) + r / 4, r < 7 ? 60 : 80);
            soft_mask[r] = 112'h0;
            wrong_mask[r] = 112'h0;
        end
        for (r = 0; r < 7; r = r + 1) begin
            for (m = 0; m < 16; m = m + 1) begin
                soft_mask[r][111 - (r + 7 * m)] = 1'b1;
            end
            wrong_mask[r][111 - (r + 7 * 5)] = 1'b1;
            wrong_mask[r][111 - (r + 7 * 12)] = 1'b1;
        end
        for (m = 0; m < 17; m = m + 1) begin
            soft_mask[7][111 - (3 + 6 * m)] = 1'b1;
        end
        wrong_mask[7][111 - (3 + 6 * 9)] = 1'b1;
        for (r = 0; r < REPAIR_REPLIES; r = r + 1) begin
            sliced = synth_bits[r] ^ wrong_mask[r];
            expected_repair(sliced, soft_mask[r], repaired, flips);
            result[r] = repaired;
            repairs[r] = flips;
        end

        first_got = got_count;
        for (n = 0; n < 300 + 1400 + 90 + 1300; n = n + 1) begin
            offer(soft_vector(n), 4'hF);
            idle_cycles(9);
        end
        wait_queue_empty;

        // One message for each reply, with its repaired bits, repair count and low-confidence count
        for (r = 0; r < REPAIR_REPLIES; r = r + 1) begin
            found = -1;
            for (g = first_got; g < got_count && g < MAX_MESSAGES; g = g + 1) begin
                delta = $signed(got_word0[g][63:32]) - synth_start[r];
                if (delta >= -2 && delta <= 2 && got_word0[g][31:28] == synth_beam[r]) begin
                    found = g;
                end
            end
            checks = checks + 1;
            if (found < 0) begin
                fail($sformatf("no message for reply %0d with 16 or more low-confidence bits (beam %0d, start %0d)", r,
                               synth_beam[r], synth_start[r]));
                continue;
            end
            note($sformatf("reply %0d: %0d repaired, %0d low-confidence, parity_ok %b", r, got_word0[found][20:19],
                           got_word0[found][27:21], got_word0[found][18]));
            checks = checks + 4;
            if (got_bits(found) !== result[r]) begin
                fail($sformatf("reply %0d: message bits %028h, expected %028h", r, got_bits(found), result[r]));
            end
            if (got_word0[found][20:19] != repairs[r] || got_word0[found][27:21] != $countones(soft_mask[r])) begin
                fail($sformatf("reply %0d: repaired %0d and low_conf %0d, expected %0d and %0d", r, got_word0[found][20:19],
                               got_word0[found][27:21], repairs[r], $countones(soft_mask[r])));
            end
            if (got_word0[found][18] !== (long_remainder(result[r]) == 0)) begin
                fail($sformatf("reply %0d: parity_ok %b", r, got_word0[found][18]));
            end
            if (got_word0[found][16:14] != 3'b000) begin
                fail($sformatf("reply %0d: isolated reply with resolved, under or overlapped set: %s", r, describe_got(found)));
            end
        end
        checks = checks + 1;
        if (got_count - first_got != REPAIR_REPLIES) begin
            fail($sformatf("%0d messages for the %0d replies with low-confidence bits", got_count - first_got, REPAIR_REPLIES));
        end
        ahb_write(A_CTRL, 32'h5);

        // The scheduler may take the unrepaired reply for a pass that the ring no longer holds
        ahb_read(A_PASSES, value);
        ahb_read(A_PASS_SKIPS, skips);
        note($sformatf("PASSES %0d, PASS_SKIPS %0d after the repair search", value, skips));
        top_may = S_PASS_SKIP;
        check_sticky("after the repair search", 1'b1);
        top_may = 0;
    endtask

    // ------------------------------------------------------------------
    // Run wrappers
    // ------------------------------------------------------------------

    task automatic start_functional(input real reset_ns);
        note("resets asserted");
        apply_resets(reset_ns);
        note("resets released");
    endtask

    task automatic run_ahb;
        watchdog_ns = 2.0e6;
        start_functional(100.0);
        note("top reset values");
        check_top_reset_values("after reset");
        note("partition reset values");
        check_partition_reset_values("after reset");
        check_noise_floors_zero;
        check_register_access;
        check_sticky("before traffic", 1'b1);
        traffic_with_configuration;
        check_sticky("after the configuration traffic", 1'b1);

        // Clear CTRL.pass_enable while a pair waits and set it again before the pair's weaker reply ends
        note("CTRL.pass_enable cleared and set again during a case");
        start_functional(60.0);
        run_case_simple("passes_off", 1);
        ahb_expect(A_CTRL, 32'h7, 32'hFFFF_FFFF, "CTRL after the passes_off case");
        check_sticky("end of passes_off", 1'b1);

        // Clear CTRL.pass_enable while a pass runs, and set it again after the next pair
        note("CTRL.pass_enable cleared while a pass runs");
        start_functional(60.0);
        run_case_simple("stop_in_pass", 1);
        ahb_expect(A_CTRL, 32'h7, 32'hFFFF_FFFF, "CTRL after the stop_in_pass case");
        check_sticky("end of stop_in_pass", 1'b1);

        // Clear CTRL.pass_enable while pairs wait for the engine behind a running pass
        note("CTRL.pass_enable cleared while pairs wait for the engine");
        start_functional(60.0);
        run_case_simple("stop_waiting", 1);
        ahb_expect(A_CTRL, 32'h7, 32'hFFFF_FFFF, "CTRL after the stop_waiting case");
        check_sticky("end of run", 1'b1);
    endtask

    task automatic run_errors;
        integer q;
        watchdog_ns = 2.0e6;
        top_must = S_VECTOR_DROP;
        top_may = S_VECTOR_DROP;
        start_functional(100.0);
        run_errors_ports;
        top_must = 0;
        check_sticky("after the stream errors", 1'b1);

        // Run out of slots in every partition and of entries in the reply table
        top_must = S_TABLE_FULL | S_PARTITION_ERROR;
        top_may = S_PASS_SKIP;
        for (q = 0; q < 4; q = q + 1) begin
            part_must[q] = S_SLOT_FULL;
        end
        crowded_sky;
        check_sticky("after the crowded sky", 1'b1);

        // Clear every sticky bit by writing one: partition_error follows the partitions
        note("clearing the partition and table errors");
        ahb_write(part_addr(0, P_STATUS), 32'h0);
        ahb_expect(part_addr(0, P_STATUS), S_SLOT_FULL, S_SLOT_FULL, "partition 0 STATUS after writing zero");
        for (q = 0; q < 3; q = q + 1) begin
            ahb_write(part_addr(q, P_STATUS), S_SLOT_FULL);
        end
        ahb_expect(A_STATUS, S_PARTITION_ERROR, S_PARTITION_ERROR, "STATUS.partition_error with one partition still set");
        ahb_write(A_STATUS, S_PARTITION_ERROR);
        ahb_expect(A_STATUS, S_PARTITION_ERROR, S_PARTITION_ERROR, "STATUS.partition_error after writing it");
        ahb_write(part_addr(3, P_STATUS), S_SLOT_FULL);
        ahb_expect(A_STATUS, 32'h0, S_PARTITION_ERROR, "STATUS.partition_error with every partition clear");
        ahb_write(A_STATUS, S_TABLE_FULL | S_PASS_SKIP);
        allow_none;
        check_sticky("after clearing", 1'b1);

        // Take all 16 table entries at once without STATUS.table_full
        start_functional(60.0);
        run_case_simple("full_table", 0);
        check_sticky("end of full_table", 1'b1);

        // Skip a pass that a late failure asks for, and clear STATUS.pass_skip
        start_functional(60.0);
        run_case_simple("skipped", 0);
        check_sticky("end of skipped", 1'b1);
        ahb_write(A_STATUS, S_PASS_SKIP);
        allow_none;
        ahb_expect(A_STATUS, 32'h0, S_PASS_SKIP, "STATUS.pass_skip cleared");
        ahb_expect(A_PASS_SKIPS, mdl_skips, 32'hFFFF_FFFF, "PASS_SKIPS after clearing STATUS.pass_skip");
        check_sticky("after skipped", 1'b1);

        // Start again from reset for late copies of a reply that has no slot, which read as format 11 with
        // their empty last bits as the code. Every message with good parity must be a sent reply.
        start_functional(60.0);
        run_case_simple("copy_code", 1);
        check_sent_only(first_got, "copy_code");
        check_required(first_got, "copy_code");
        check_sticky("after copy_code", 1'b1);

        // Start again from reset for two replies of one partition three bits apart, both with good parity,
        // whose compared bits differ in one position
        start_functional(60.0);
        run_case_simple("pair_noise", 0);
        check_required(first_got, "pair_noise");
        check_sticky("after pair_noise", 1'b1);

        // Start again from reset for close collisions where a false start one bit after A1 opens at A2's start
        // in A1's partition, above A2's level. With the floor held low, false starts fill the slots of
        // partitions 0 and 1.
        start_functional(60.0);
        for (q = 0; q < 2; q = q + 1) begin
            part_may[q] = part_may[q] | S_SLOT_FULL;
        end
        top_may = top_may | S_PARTITION_ERROR;
        run_case_simple("close_join", 1);
        check_sticky("end of run", 1'b1);
    endtask

    task automatic run_stream;
        watchdog_ns = 2.0e6;
        top_must = S_VECTOR_DROP;
        start_functional(100.0);
        note("stream 1 one cycle late, then stream 2 missing");
        play_noise(30, 11);
        expect_counts(30, 0, "30 aligned vectors");
        offer(noise_vector(2), 4'b1101);
        offer(noise_vector(2), 4'b0010);
        idle_cycles(9);
        play_noise(10, 11);
        expect_counts(40, 2, "one stream a cycle late");
        ahb_expect(A_STATUS, S_VECTOR_DROP, 32'h1F, "STATUS after a late stream");
        offer(noise_vector(2), 4'b1011);
        idle_cycles(9);
        play_noise(10, 11);
        expect_counts(50, 3, "one stream missing");
        check_sticky("after the stream faults", 1'b0);
        ahb_write(A_STATUS, S_VECTOR_DROP);
        ahb_expect(A_STATUS, 32'h0, S_VECTOR_DROP, "STATUS.vector_drop cleared");
        top_must = 0;
        stream_then_collision(50);
        check_sticky("end of run", 1'b1);
    endtask

    // A scene of run resets runs when no scene is named or when it is the one named
    function automatic bit scene_on(input string name);
        if (scene_name != "" && scene_name != name) begin
            return 1'b0;
        end
        scenes_run = scenes_run + 1;
        return 1'b1;
    endfunction

    task automatic run_resets;
        watchdog_ns = 4.0e6;
        scenes_run = 0;
        if (!$value$plusargs("scene=%s", scene_name)) begin
            scene_name = "";
        end
        note("random inputs before the first reset");
        random_inputs(60);
        note("both resets from the random state");
        apply_resets(100.0);
        settle_after_rst_n;
        check_top_reset_values("after the first reset");
        check_partition_reset_values("after the first reset");

        // Scenes in their usual order, or the one named by +scene
        if (scene_on("reset_in_traffic")) reset_in_traffic;
        if (scene_on("ahb_reset_in_traffic")) ahb_reset_in_traffic;
        if (scene_on("access_after_hresetn")) access_after_hresetn;
        if (scene_on("split_main_reset_in_wait")) split_main_reset_in_wait;
        if (scene_on("split_ahb_reset_leaving_respond")) split_ahb_reset_in_access(1'b0);
        if (scene_on("split_ahb_reset_at_capture")) split_ahb_reset_in_access(1'b1);
        if (scene_on("access_after_rst_n")) access_after_rst_n;
        if (scene_on("split_main_release")) split_main_release;
        if (scene_on("rst_n_in_each_cycle")) reset_in_each_cycle(1'b0);
        if (scene_on("ahb_hresetn_in_each_cycle")) reset_in_each_cycle(1'b1);
        if (scene_on("both_resets")) both_resets;
        if (scene_on("hresetn_during_case")) hresetn_during_case;
        if (scenes_run == 0) begin
            fail($sformatf("run resets has no scene %s", scene_name));
        end
        check_sticky("end of run", 1'b1);
    endtask

endmodule
