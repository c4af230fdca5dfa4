// Beam-quad partition testbench

`timescale 1ns/1ps

module beam_quad_tb;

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

    localparam [31:0] S_SPACING         = 32'h1;
    localparam [31:0] S_WINDOW_CONFLICT = 32'h2;
    localparam [31:0] S_SLOT_FULL       = 32'h4;

    // Inputs change this long after the clock edge, as an input delay.
    localparam real DRIVE_NS = 1.0;

    real    period_ns;
    integer errors;
    integer checks;
    string  test_name;

    reg         clk;
    reg         rst_n;
    reg         test_mode;
    reg         scan_en;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;
    reg         smp_valid;
    reg  [63:0] smp_data;
    reg         win_rd_req;
    reg  [1:0]  win_rd_bank;
    reg  [8:0]  win_rd_row;
    wire [63:0] win_rd_data;
    wire        win_rd_valid;
    reg         win_wr_req;
    reg  [1:0]  win_wr_bank;
    reg  [8:0]  win_wr_row;
    reg  [63:0] win_wr_data;
    wire        evt_valid;
    wire        evt_last;
    wire [63:0] evt_data;
    reg         evt_ready;
    reg         cfg_req;
    reg         cfg_we;
    reg  [7:0]  cfg_addr;
    reg  [31:0] cfg_wdata;
    wire [31:0] cfg_rdata;
    wire        cfg_ack;

    beam_quad dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .smp_valid    (smp_valid),
        .smp_data     (smp_data),
        .win_rd_req   (win_rd_req),
        .win_rd_bank  (win_rd_bank),
        .win_rd_row   (win_rd_row),
        .win_rd_data  (win_rd_data),
        .win_rd_valid (win_rd_valid),
        .win_wr_req   (win_wr_req),
        .win_wr_bank  (win_wr_bank),
        .win_wr_row   (win_wr_row),
        .win_wr_data  (win_wr_data),
        .evt_valid    (evt_valid),
        .evt_last     (evt_last),
        .evt_data     (evt_data),
        .evt_ready    (evt_ready),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata),
        .cfg_ack      (cfg_ack)
    );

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
            $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
        end
        $finish;
    endtask

    // Clock
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.695;
        end
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // Watchdog
    initial begin
        #(3.0e6);
        fail("watchdog: the run did not end within 3 ms");
        finish_run;
    end

    integer edge_count;
    reg     reset_seen;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // ------------------------------------------------------------------
    // Response checks: read data 5 cycles and cfg_ack 3 cycles after the request
    // ------------------------------------------------------------------

    reg        rd_due     [0:15];
    reg        rd_check   [0:15];
    reg [63:0] rd_expect  [0:15];
    reg        ack_due    [0:15];
    reg        ack_check  [0:15];
    reg [31:0] ack_expect [0:15];
    reg [31:0] last_cfg_rdata;
    integer    cfg_busy_until;

    always @(posedge clk) begin
        if (reset_seen && rst_n === 1'b1) begin
            checks = checks + 1;
            if (win_rd_valid !== rd_due[edge_count % 16]) begin
                fail($sformatf("win_rd_valid is %b, expected %b", win_rd_valid, rd_due[edge_count % 16]));
            end else if (rd_due[edge_count % 16] && rd_check[edge_count % 16] && win_rd_data !== rd_expect[edge_count % 16]) begin
                fail($sformatf("window read returned %016h, expected %016h", win_rd_data, rd_expect[edge_count % 16]));
            end
            if (cfg_ack !== ack_due[edge_count % 16]) begin
                fail($sformatf("cfg_ack is %b, expected %b", cfg_ack, ack_due[edge_count % 16]));
            end else if (cfg_ack && ack_check[edge_count % 16] && cfg_rdata !== ack_expect[edge_count % 16]) begin
                fail($sformatf("cfg_rdata is %08h, expected %08h", cfg_rdata, ack_expect[edge_count % 16]));
            end
            if (cfg_ack === 1'b1) begin
                last_cfg_rdata = cfg_rdata;
            end
            if ($isunknown(evt_valid)) begin
                fail("evt_valid is unknown after reset");
            end
        end
        rd_due[edge_count % 16] = 1'b0;
        ack_due[edge_count % 16] = 1'b0;
    end

    // ------------------------------------------------------------------
    // Cycle drivers
    // ------------------------------------------------------------------

    // Ring model, as the partition should hold it
    reg [63:0] ring [0:2][0:511];
    reg        ring_known [0:2][0:511];
    integer    vectors;
    integer    last_valid_edge;

    // Next cycle's requests; each is sampled at the edge that ends the cycle.
    reg        next_valid;
    reg [63:0] next_data;
    reg        next_read;
    reg [1:0]  next_read_bank;
    reg [8:0]  next_read_row;
    reg        next_read_check;
    reg        next_write;
    reg [1:0]  next_write_bank;
    reg [8:0]  next_write_row;
    reg [63:0] next_write_data;
    reg        next_write_lost;

    // Drive one cycle of requests and book their expected responses
    task automatic cycle_step;
        integer sample_edge;
        @(posedge clk);
        #(DRIVE_NS);
        sample_edge = edge_count;
        smp_valid = next_valid;
        smp_data = next_valid ? next_data : {$urandom, $urandom};
        win_rd_req = next_read;
        win_rd_bank = next_read ? next_read_bank : 2'($urandom);
        win_rd_row = next_read ? next_read_row : 9'($urandom);
        win_wr_req = next_write;
        win_wr_bank = next_write ? next_write_bank : 2'($urandom);
        win_wr_row = next_write ? next_write_row : 9'($urandom);
        win_wr_data = {$urandom, $urandom};
        if (next_write) begin
            win_wr_data = next_write_data;
        end

        // Book the read before this cycle's writes, which it does not see
        if (next_read) begin
            rd_due[(sample_edge + 5) % 16] = 1'b1;
            rd_check[(sample_edge + 5) % 16] = next_read_check && next_read_bank != 3
                                                && ring_known[next_read_bank % 3][next_read_row];
            rd_expect[(sample_edge + 5) % 16] = ring[next_read_bank % 3][next_read_row];
        end
        if (next_write && !next_write_lost && next_write_bank != 3) begin
            ring[next_write_bank][next_write_row] = next_write_data;
            ring_known[next_write_bank][next_write_row] = 1'b1;
        end
        if (next_valid) begin
            ring[vectors % 3][(vectors / 3) % 512] = next_data;
            ring_known[vectors % 3][(vectors / 3) % 512] = 1'b1;
            vectors = vectors + 1;
            last_valid_edge = sample_edge;
        end
        next_valid = 1'b0;
        next_read = 1'b0;
        next_write = 1'b0;
        next_read_check = 1'b1;
        next_write_lost = 1'b0;
    endtask

    task automatic idle(input integer count);
        repeat (count) begin
            cycle_step;
        end
    endtask

    // Bank of the next vector to be accepted
    function automatic integer vector_bank;
        vector_bank = vectors % 3;
    endfunction

    // ------------------------------------------------------------------
    // Configuration port
    // ------------------------------------------------------------------

    task automatic cfg_access(input bit write, input [7:0] address, input [31:0] data, output [31:0] value);
        integer sample_edge;
        @(posedge clk);
        #(DRIVE_NS);
        sample_edge = edge_count;
        cfg_req = 1'b1;
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = data;
        ack_due[(sample_edge + 3) % 16] = 1'b1;
        ack_check[(sample_edge + 3) % 16] = write;
        ack_expect[(sample_edge + 3) % 16] = 32'h0;
        @(posedge clk);
        #(DRIVE_NS);
        cfg_req = 1'b0;
        cfg_we = $urandom;
        cfg_addr = $urandom;
        cfg_wdata = $urandom;
        repeat (3) begin
            @(posedge clk);
        end

        // Read after the monitor has taken cfg_rdata at this edge
        #(DRIVE_NS);
        value = last_cfg_rdata;
    endtask

    task automatic cfg_write(input [7:0] address, input [31:0] data);
        reg [31:0] unused;
        cfg_access(1'b1, address, data, unused);
    endtask

    task automatic cfg_expect(input [7:0] address, input [31:0] value, input [31:0] mask, input string name);
        reg [31:0] data;
        cfg_access(1'b0, address, 32'h0, data);
        checks = checks + 1;
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", name, address, data, value));
        end
    endtask

    // ------------------------------------------------------------------
    // Replies for the event checks
    // ------------------------------------------------------------------

    // 24-bit parity of the Mode S generator 0x1FFF409 over bits 0 to count-1, bit 0 first
    function automatic [23:0] mode_s_parity(input [111:0] bits, input integer count);
        reg [24:0] remainder;
        integer index;
        remainder = 25'h0;
        for (index = 0; index < count; index = index + 1) begin
            remainder = {remainder[23:0], bits[111 - index]};
            if (remainder[24]) begin
                remainder = remainder ^ 25'h1FFF409;
            end
        end
        for (index = 0; index < 24; index = index + 1) begin
            remainder = {remainder[23:0], 1'b0};
            if (remainder[24]) begin
                remainder = remainder ^ 25'h1FFF409;
            end
        end
        mode_s_parity = remainder[23:0];
    endfunction

    // Random reply bits with the downlink format of its length and its parity in the last 24 bits
    function automatic [111:0] make_reply(input bit long_reply);
        reg [111:0] bits;
        integer length;
        length = long_reply ? 112 : 56;
        bits = {$urandom, $urandom, $urandom, $urandom};
        bits[111:107] = long_reply ? 5'd17 : 5'd11;
        if (!long_reply) begin
            bits[55:0] = 56'h0;
        end
        bits[111 - length + 24 +: 24] = mode_s_parity(bits, length - 24);
        make_reply = bits;
    endfunction

    // Whether sample offset t of a reply carries a pulse
    function automatic bit reply_pulse(input [111:0] bits, input bit long_reply, input integer offset);
        integer chip;
        integer index;
        chip = offset / 5;
        if (offset < 0 || chip >= (long_reply ? 240 : 128)) begin
            reply_pulse = 1'b0;
        end else if (chip < 16) begin
            reply_pulse = chip == 0 || chip == 2 || chip == 7 || chip == 9;
        end else begin
            index = (chip - 16) / 2;
            reply_pulse = ((chip - 16) % 2 == 0) ? bits[111 - index] : !bits[111 - index];
        end
    endfunction

    localparam integer MAX_REPLIES = 10;

    integer     reply_count;
    reg [111:0] reply_bits  [0:MAX_REPLIES-1];
    reg         reply_long  [0:MAX_REPLIES-1];
    integer     reply_start [0:MAX_REPLIES-1];
    integer     reply_beam  [0:MAX_REPLIES-1];
    integer     reply_amp   [0:MAX_REPLIES-1];

    // Outcome of each reply: whether its bits stay clean, whether it opens a slot and whether under
    reg         reply_clean [0:MAX_REPLIES-1];
    reg         reply_opens [0:MAX_REPLIES-1];
    integer     reply_under [0:MAX_REPLIES-1];
    integer     seen_open     [0:MAX_REPLIES-1];
    integer     seen_overlap  [0:MAX_REPLIES-1];
    integer     seen_finish   [0:MAX_REPLIES-1];
    integer     seen_slot     [0:MAX_REPLIES-1];
    reg         seen_under    [0:MAX_REPLIES-1];
    integer     seen_distance [0:MAX_REPLIES-1];
    integer     seen_start;
    integer     seen_level;
    integer     seen_beam;
    integer     preambles;
    integer     slot_total;

    function automatic [63:0] reply_vector(input integer n);
        reg [63:0] value;
        integer r;
        integer beam;
        integer level [0:3];
        for (beam = 0; beam < 4; beam = beam + 1) begin
            level[beam] = 0;
        end
        for (r = 0; r < reply_count; r = r + 1) begin
            if (reply_pulse(reply_bits[r], reply_long[r], n - reply_start[r])) begin
                level[reply_beam[r]] = level[reply_beam[r]] + reply_amp[r];
            end
        end
        value = 64'h0;
        for (beam = 0; beam < 4; beam = beam + 1) begin
            value[16 * beam +: 8] = 8'(level[beam] + $signed($urandom_range(2, 0)) - 1);
            value[16 * beam + 8 +: 8] = 8'($signed($urandom_range(2, 0)) - 1);
        end
        reply_vector = value;
    endfunction

    // ------------------------------------------------------------------
    // Event monitor
    // ------------------------------------------------------------------

    reg [63:0] evt_word [0:4];
    integer    evt_index;
    integer    evt_packets;
    integer    evt_open;
    integer    evt_finish;
    integer    evt_overlapped;
    reg        evt_stall;
    reg        evt_offered;
    reg [63:0] evt_held;
    reg        evt_held_last;
    integer    evt_matched;

    // A word not taken is offered again unchanged at the next evt_valid, and evt_valid is never
    // high in two cycles in a row, because evt_ready is registered at the pin.
    always @(posedge clk) begin
        if (reset_seen && rst_n === 1'b1) begin
            if (evt_valid === 1'b1 && evt_offered) begin
                fail("evt_valid is high in two cycles in a row");
            end
            if (evt_valid === 1'b1 && evt_stall && (evt_data !== evt_held || evt_last !== evt_held_last)) begin
                fail("an event word not taken was offered again changed");
            end
            if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
                if (evt_index < 5) begin
                    evt_word[evt_index] = evt_data;
                end
                evt_index = evt_index + 1;
                if (evt_last === 1'b1) begin
                    check_packet(evt_index);
                    evt_index = 0;
                end
                evt_stall = 1'b0;
            end else if (evt_valid === 1'b1) begin
                evt_stall = 1'b1;
                evt_held = evt_data;
                evt_held_last = evt_last;
            end
            evt_offered = evt_valid === 1'b1;
        end else begin
            evt_index = 0;
            evt_stall = 1'b0;
            evt_offered = 1'b0;
        end
    end

    // Check one packet against the replies on the air
    task automatic check_packet(input integer words);
        integer kind;
        integer r;
        integer found;
        integer delta;
        reg         sliced_long;
        reg [111:0] own_mask;
        kind = evt_word[0][63:62];
        evt_packets = evt_packets + 1;
        checks = checks + 1;
        if ((kind == 0 && words != 1) || (kind != 0 && words != 5) || kind == 3) begin
            fail($sformatf("event of kind %0d has %0d words", kind, words));
            return;
        end
        if (evt_word[0][45:42] != 0 || evt_word[0][31:16] != 0) begin
            fail($sformatf("event header %016h has reserved bits set", evt_word[0]));
        end
        found = -1;
        for (r = 0; r < reply_count; r = r + 1) begin
            delta = $signed({16'h0, evt_word[0][15:0]}) - (reply_start[r] % 65536);
            if (evt_word[0][55:54] == reply_beam[r] && delta >= -1 && delta <= 1) begin
                found = r;
            end
        end
        note($sformatf("event kind %0d slot %0d beam %0d start %0d count %0d level %0d", kind, evt_word[0][61:59],
                       evt_word[0][55:54], evt_word[0][15:0], evt_word[0][53:46], evt_word[0][41:32]));
        if (found < 0) begin
            fail($sformatf("event %016h matches no reply on the air", evt_word[0]));
            return;
        end

        // Keep one slot for each reply, from its open event to its finish event
        if (kind == 0) begin
            seen_start = evt_word[0][15:0];
            seen_level = evt_word[0][41:32];
            seen_beam = evt_word[0][55:54];
            seen_slot[found] = evt_word[0][61:59];
            seen_under[found] = evt_word[0][58];
        end else if (seen_open[found] == 0 || evt_word[0][61:59] != seen_slot[found]) begin
            fail($sformatf("event of kind %0d from slot %0d for reply %0d, whose open event came from slot %0d (%0d open events)",
                           kind, evt_word[0][61:59], found, seen_slot[found], seen_open[found]));
        end
        seen_distance[found] = vectors - reply_start[found];
        if (kind == 0) begin
            evt_open = evt_open + 1;
            seen_open[found] = seen_open[found] + 1;
        end else if (kind == 1) begin
            evt_overlapped = evt_overlapped + 1;
            seen_overlap[found] = seen_overlap[found] + 1;
        end else begin
            evt_finish = evt_finish + 1;
            seen_finish[found] = seen_finish[found] + 1;
            if (!reply_clean[found]) begin
                return;
            end
            // A slot under a stronger reply slices 112 bits, and so may one overlapped early, so
            // only a short reply's own 56 bits and flags are compared
            checks = checks + 3;
            sliced_long = evt_word[0][53:46] == 112;
            if (evt_word[0][56] !== reply_long[found] || (!sliced_long && evt_word[0][53:46] != 56)
                || (!sliced_long && (reply_long[found] || seen_under[found]))
                || (sliced_long && !reply_long[found] && !seen_under[found] && seen_overlap[found] == 0)) begin
                fail($sformatf("finish event of reply %0d: long %b, count %0d", found, evt_word[0][56], evt_word[0][53:46]));
            end
            own_mask = reply_long[found] ? {112{1'b1}} : {{56{1'b1}}, 56'h0};
            if (({evt_word[1], evt_word[2][63:16]} & own_mask) !== reply_bits[found] || evt_word[2][15:0] != 0) begin
                fail($sformatf("finish event of reply %0d holds bits %016h %016h, expected %028h", found, evt_word[1], evt_word[2],
                               reply_bits[found]));
            end else begin
                evt_matched = evt_matched + 1;
            end
            if (({evt_word[3], evt_word[4][63:16]} & own_mask) != 0) begin
                fail($sformatf("finish event of clean reply %0d marks low-confidence bits %016h %016h", found, evt_word[3], evt_word[4]));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    task automatic check_reset_values;
        reg [31:0] value;
        cfg_expect(P_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
        cfg_expect(P_THRESH, 32'h24, 32'hFFFF_FFFF, "THRESH");
        cfg_expect(P_RETRIG, 32'h20, 32'hFFFF_FFFF, "RETRIG");
        cfg_expect(P_CONF, 32'h40, 32'hFFFF_FFFF, "CONF");
        cfg_expect(P_NOISE, 32'h0806, 32'hFFFF_FFFF, "NOISE");
        cfg_expect(P_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
        cfg_expect(P_SLOT_BUSY, 32'h0, 32'hFFFF_FFFF, "SLOT_BUSY");
        cfg_expect(P_PREAMBLES, 32'h0, 32'hFFFF_FFFF, "PREAMBLES");
        cfg_expect(8'h08, 32'h0, 32'hFFFF_FFFF, "NOISE_FLOOR0");
        cfg_expect(8'h0B, 32'h0, 32'hFFFF_FFFF, "NOISE_FLOOR3");
        cfg_expect(P_VECTORS, 32'h0, 32'hFFFF_FFFF, "VECTORS");
        cfg_expect(8'h0E, 32'h0, 32'hFFFF_FFFF, "register 0x0E");
        cfg_expect(8'hFF, 32'h0, 32'hFFFF_FFFF, "register 0xFF");
        cfg_access(1'b0, P_SLOT_COUNT, 32'h0, value);
        checks = checks + 1;
        if (value < 4 || value > 8) begin
            fail($sformatf("SLOT_COUNT reads %0d, outside 4 to 8", value));
        end
        note($sformatf("SLOT_COUNT %0d", value));
        slot_total = value;

        // Write and read back, then restore
        cfg_write(P_THRESH, 32'h5A);
        cfg_expect(P_THRESH, 32'h5A, 32'hFF, "THRESH after a write");
        cfg_write(P_THRESH, 32'h24);
        cfg_write(P_VECTORS, 32'h1234);
        cfg_expect(P_VECTORS, 32'h0, 32'hFFFF_FFFF, "VECTORS after a write");
    endtask

    // A second request one cycle after the first is ignored: no ack and no effect
    task automatic cfg_overlap;
        integer sample_edge;
        note("configuration request before the previous ack");
        @(posedge clk);
        #(DRIVE_NS);
        sample_edge = edge_count;
        cfg_req = 1'b1;
        cfg_we = 1'b1;
        cfg_addr = P_CONF;
        cfg_wdata = 32'h55;
        ack_due[(sample_edge + 3) % 16] = 1'b1;
        ack_check[(sample_edge + 3) % 16] = 1'b1;
        ack_expect[(sample_edge + 3) % 16] = 32'h0;
        @(posedge clk);
        #(DRIVE_NS);
        cfg_addr = P_RETRIG;
        cfg_wdata = 32'h77;
        @(posedge clk);
        #(DRIVE_NS);
        cfg_req = 1'b0;
        repeat (4) begin
            @(posedge clk);
        end
        cfg_expect(P_CONF, 32'h55, 32'hFF, "CONF written by the first request");
        cfg_expect(P_RETRIG, 32'h20, 32'hFF, "RETRIG after an ignored request");
        cfg_write(P_CONF, 32'h40);
    endtask

    // Push vectors at 11 cycles with window reads and writes in the free cycles
    task automatic ring_traffic(input integer count);
        integer index;
        integer gap;
        integer bank;
        integer row;
        for (index = 0; index < count; index = index + 1) begin
            next_valid = 1'b1;
            next_data = {$urandom, $urandom};
            cycle_step;
            for (gap = 1; gap < 11; gap = gap + 1) begin
                // Read a recent vector, and rewrite another, never on the bank of the next vector
                if (vectors > 3) begin
                    row = $urandom_range(vectors - 1, vectors > 600 ? vectors - 600 : 0);
                    next_read = 1'b1;
                    next_read_bank = row % 3;
                    next_read_row = (row / 3) % 512;
                    if (gap >= 2 && gap % 3 == 0) begin
                        bank = (row + 1 + $urandom_range(1, 0)) % 3;
                        next_write = 1'b1;
                        next_write_bank = bank;
                        next_write_row = $urandom_range(511, 0);
                        next_write_data = {$urandom, $urandom};
                    end
                end
                cycle_step;
            end
        end

        // Drop the last request before the configuration accesses that follow
        idle(1);
    endtask

    task automatic expect_status(input [31:0] value, input string name);
        cfg_expect(P_STATUS, value, 32'h7, name);
        cfg_write(P_STATUS, value);
        cfg_expect(P_STATUS, 32'h0, 32'h7, {name, ", cleared"});
    endtask

    // Each window conflict sets STATUS.window_conflict and keeps the read latency
    task automatic window_conflicts;
        integer row;
        note("read and write to one bank in one cycle");
        idle(12);
        next_read = 1'b1;
        next_read_bank = 2'd1;
        next_read_row = 9'd7;
        next_read_check = 1'b0;
        next_write = 1'b1;
        next_write_bank = 2'd1;
        next_write_row = 9'd9;
        next_write_data = 64'hA5A5_0000_1111_2222;
        cycle_step;
        idle(12);
        expect_status(S_WINDOW_CONFLICT, "STATUS after a same-bank read and write");

        // Read back the write that won
        next_read = 1'b1;
        next_read_bank = 2'd1;
        next_read_row = 9'd9;
        cycle_step;
        idle(8);

        note("window read against a new vector's bank");
        row = vector_bank();
        next_valid = 1'b1;
        next_data = {$urandom, $urandom};
        next_read = 1'b1;
        next_read_bank = row;
        next_read_row = 9'd3;
        next_read_check = 1'b0;
        cycle_step;
        idle(12);
        expect_status(S_WINDOW_CONFLICT, "STATUS after a read of the new vector's bank");

        note("window write against a new vector's bank");
        idle(10);
        row = vector_bank();
        next_valid = 1'b1;
        next_data = {$urandom, $urandom};
        next_write = 1'b1;
        next_write_bank = row;
        next_write_row = ((vectors / 3) + 5) % 512;
        next_write_data = 64'hDEAD_0000_BEEF_0001;
        next_write_lost = 1'b1;
        cycle_step;
        idle(12);
        expect_status(S_WINDOW_CONFLICT, "STATUS after a write to the new vector's bank");

        note("bank 3");
        next_read = 1'b1;
        next_read_bank = 2'd3;
        next_read_row = 9'd0;
        next_read_check = 1'b0;
        cycle_step;
        idle(12);
        expect_status(S_WINDOW_CONFLICT, "STATUS after a read of bank 3");
        next_write = 1'b1;
        next_write_bank = 2'd3;
        next_write_row = 9'd0;
        next_write_data = 64'h0;
        cycle_step;
        idle(12);
        expect_status(S_WINDOW_CONFLICT, "STATUS after a write to bank 3");
    endtask

    // Read back every ring word that the model knows
    task automatic read_ring;
        integer bank;
        integer row;
        integer count;
        count = 0;
        for (bank = 0; bank < 3; bank = bank + 1) begin
            for (row = 0; row < 512; row = row + 1) begin
                if (ring_known[bank][row]) begin
                    next_read = 1'b1;
                    next_read_bank = bank;
                    next_read_row = row;
                    cycle_step;
                    count = count + 1;
                end
            end
        end
        idle(8);
        note($sformatf("read back %0d ring words", count));
    endtask

    // Two valids 10 cycles apart set STATUS.spacing and both vectors are still written
    task automatic spacing_error;
        reg [31:0] count;
        note("two valids 10 cycles apart");
        idle(12);
        next_valid = 1'b1;
        next_data = {$urandom, $urandom};
        cycle_step;
        idle(9);
        next_valid = 1'b1;
        next_data = {$urandom, $urandom};
        cycle_step;
        idle(12);
        expect_status(S_SPACING, "STATUS after valids 10 cycles apart");
        cfg_expect(P_VECTORS, vectors, 32'hFFFF_FFFF, "VECTORS after the spacing error");
        next_read = 1'b1;
        next_read_bank = (vectors - 1) % 3;
        next_read_row = ((vectors - 1) / 3) % 512;
        cycle_step;
        next_read = 1'b1;
        next_read_bank = (vectors - 2) % 3;
        next_read_row = ((vectors - 2) / 3) % 512;
        cycle_step;
        idle(8);
    endtask

    // Clean replies on the air, one at a time, with random evt_ready
    task automatic preamble_events;
        integer n;
        integer first;
        note("replies giving events");
        clear_replies;
        reply_count = 3;
        first = vectors;
        reply_bits[0] = make_reply(1'b0);
        reply_long[0] = 1'b0;
        reply_start[0] = first + 300;
        reply_beam[0] = 1;
        reply_amp[0] = 50;
        reply_bits[1] = make_reply(1'b1);
        reply_long[1] = 1'b1;
        reply_start[1] = first + 1100;
        reply_beam[1] = 3;
        reply_amp[1] = 70;
        reply_bits[2] = make_reply(1'b0);
        reply_long[2] = 1'b0;
        reply_start[2] = first + 2500;
        reply_beam[2] = 0;
        reply_amp[2] = 40;
        for (n = first; n < first + 3300; n = n + 1) begin
            next_valid = 1'b1;
            next_data = reply_vector(n);
            cycle_step;
            evt_ready = $urandom_range(3, 0) != 0;
            idle(10);
        end
        evt_ready = 1'b1;
        idle(50);
        note($sformatf("%0d packets: %0d open, %0d overlapped, %0d finish", evt_packets, evt_open, evt_overlapped, evt_finish));
        checks = checks + 2;
        if (evt_open != 3 || evt_finish != 3 || evt_matched != 3) begin
            fail($sformatf("expected 3 open and 3 finish events with the sent bits, saw %0d open and %0d finish, %0d matching",
                           evt_open, evt_finish, evt_matched));
        end
        cfg_expect(P_PREAMBLES, 32'd3, 32'hFFFF_FFFF, "PREAMBLES after three replies");
        cfg_expect(P_SLOT_BUSY, 32'h0, 32'hFFFF_FFFF, "SLOT_BUSY after the replies");
        cfg_expect(P_STATUS, 32'h0, 32'h7, "STATUS after the replies");
    endtask

    // ------------------------------------------------------------------
    // Slot scenes
    // ------------------------------------------------------------------

    integer evt_ready_mode;
    integer evt_release;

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

    task automatic clear_replies;
        integer r;
        reply_count = 0;
        for (r = 0; r < MAX_REPLIES; r = r + 1) begin
            reply_bits[r] = 112'h0;
            reply_long[r] = 1'b0;
            reply_start[r] = -100000;
            reply_beam[r] = 0;
            reply_amp[r] = 0;
            reply_clean[r] = 1'b1;
            reply_opens[r] = 1'b1;
            reply_under[r] = 0;
            seen_open[r] = 0;
            seen_overlap[r] = 0;
            seen_finish[r] = 0;
            seen_slot[r] = -1;
            seen_under[r] = 1'b0;
            seen_distance[r] = 0;
        end
    endtask

    task automatic add_reply(input bit long_reply, input integer start, input integer beam, input integer amplitude);
        reg [111:0] bits;
        make_clean_reply(long_reply, bits);
        reply_bits[reply_count] = bits;
        reply_long[reply_count] = long_reply;
        reply_start[reply_count] = start;
        reply_beam[reply_count] = beam;
        reply_amp[reply_count] = amplitude;
        reply_count = reply_count + 1;
    endtask

    function automatic integer reply_span(input integer r);
        reply_span = reply_long[r] ? 1200 : 640;
    endfunction

    // Span of reply r's slot, which a slot under a stronger reply or overlapped early extends to 112 bits
    function automatic integer slot_span(input integer r);
        slot_span = (reply_long[r] || seen_under[r] || seen_overlap[r] > 0) ? 1200 : 640;
    endfunction

    // Replies at least 1.2 times stronger that begin inside reply r, each of which marks it
    // overlapped when it opens its slot
    function automatic integer stronger_count(input integer r);
        integer k;
        stronger_count = 0;
        for (k = 0; k < reply_count; k = k + 1) begin
            if (k != r && reply_opens[k] && 5 * reply_amp[k] >= 6 * reply_amp[r] && reply_start[k] > reply_start[r] + 2
                && reply_start[k] < reply_start[r] + slot_span(r)) begin
                stronger_count = stronger_count + 1;
            end
        end
    endfunction

    // A reply stays clean unless a reply of more than a quarter of its amplitude shares its beam and time
    task automatic mark_clean;
        integer r;
        integer k;
        for (r = 0; r < reply_count; r = r + 1) begin
            for (k = 0; k < reply_count; k = k + 1) begin
                if (k != r && reply_beam[k] == reply_beam[r] && 4 * reply_amp[k] > reply_amp[r]
                    && reply_start[k] < reply_start[r] + reply_span(r) && reply_start[r] < reply_start[k] + reply_span(k)) begin
                    reply_clean[r] = 1'b0;
                end
            end
        end
    endtask

    // Play vectors first to last; evt_ready is high (mode 0), random (1) or low until evt_release (2).
    // A configuration read of SLOT_BUSY and STATUS is made at vector probe.
    reg [31:0] probe_busy;
    reg [31:0] probe_status;

    task automatic play_scene(input integer last, input integer probe);
        integer n;
        for (n = vectors; n <= last; n = n + 1) begin
            case (evt_ready_mode)
                0: evt_ready = 1'b1;
                1: evt_ready = $urandom_range(3, 0) != 0;
                default: evt_ready = n >= evt_release;
            endcase
            next_valid = 1'b1;
            next_data = reply_vector(n);
            cycle_step;
            idle(1);
            if (n == probe) begin
                cfg_access(1'b0, P_SLOT_BUSY, 32'h0, probe_busy);
                cfg_access(1'b0, P_STATUS, 32'h0, probe_status);
                idle(8);
            end else begin
                idle(9);
            end
        end
        // Keep a held stream held, since a packet started now would latch its header early
        if (evt_ready_mode != 2 || last >= evt_release) begin
            evt_ready = 1'b1;
        end
        idle(50);
    endtask

    // Each reply opens one slot and finishes from it, marked under or not, and is marked
    // overlapped at least once and at most once for each stronger reply that began inside it
    task automatic expect_outcomes(input string scene);
        integer r;
        integer most;
        for (r = 0; r < reply_count; r = r + 1) begin
            checks = checks + 4;
            if (seen_open[r] != reply_opens[r] || seen_finish[r] != reply_opens[r]) begin
                fail($sformatf("%s: reply %0d (beam %0d, start %0d) gave %0d open and %0d finish events, expected %0d",
                               scene, r, reply_beam[r], reply_start[r], seen_open[r], seen_finish[r], reply_opens[r]));
            end
            if (reply_opens[r] && reply_under[r] != 2 && seen_under[r] !== reply_under[r][0]) begin
                fail($sformatf("%s: reply %0d opened with under %b, expected %b", scene, r, seen_under[r], reply_under[r]));
            end
            most = reply_opens[r] ? stronger_count(r) : 0;
            if (seen_overlap[r] > most || (most > 0 && seen_overlap[r] == 0)) begin
                fail($sformatf("%s: reply %0d in slot %0d gave %0d overlapped events, with %0d stronger replies begun inside it",
                               scene, r, seen_slot[r], seen_overlap[r], most));
            end
        end
    endtask

    // Hold evt_ready low while every slot fills and one reply more finds none free. A chain of
    // four short replies 2 us apart takes the first four slots, each at least 1.44 times the
    // last and so a retrigger at its first test, and two later replies take the others. Every
    // slot then sends its events within 4,095 vectors of its reply's start, slot 3 after more
    // than 4,031, and each start field must still be exact.
    task automatic held_events;
        integer base;
        integer k;
        integer used;
        integer amplitude [0:3];
        note("slots held by a stalled event stream");
        amplitude[0] = 9;
        amplitude[1] = 13;
        amplitude[2] = 19;
        amplitude[3] = 28;
        clear_replies;
        base = vectors + 300;
        for (k = 0; k <= slot_total; k = k + 1) begin
            if (k < 4) begin
                add_reply(1'b0, base + 20 * k, k, amplitude[k]);
            end else begin
                add_reply(1'b0, base + 700 * (k - 3) + 60, k % 4, 40);
            end
        end
        reply_opens[slot_total] = 1'b0;
        mark_clean;
        cfg_write(P_RETRIG, 32'h10);
        evt_ready_mode = 2;
        evt_release = base + 4090;
        play_scene(reply_start[slot_total] + 120, reply_start[slot_total] - 30);
        checks = checks + 2;
        if (probe_busy != (32'h1 << slot_total) - 1 || (probe_status & S_SLOT_FULL) != 0) begin
            fail($sformatf("with %0d replies waiting, SLOT_BUSY reads 0x%02h and STATUS 0x%02h", slot_total, probe_busy, probe_status));
        end
        cfg_expect(P_STATUS, S_SLOT_FULL, S_SLOT_FULL, "STATUS after one reply more than the slots");
        play_scene(evt_release + 40, -1);
        expect_outcomes("held events");

        // Every slot took one reply
        used = 0;
        for (k = 0; k < slot_total; k = k + 1) begin
            if (seen_slot[k] >= 0) begin
                used = used | (1 << seen_slot[k]);
            end
        end
        checks = checks + 2;
        if (used != (1 << slot_total) - 1) begin
            fail($sformatf("the held replies used slots 0x%02h", used));
        end
        note($sformatf("slot %0d sent its finish event %0d vectors after its reply began", seen_slot[3], seen_distance[3]));
        if (seen_distance[3] < 4032 || seen_distance[3] > 4094) begin
            fail($sformatf("slot %0d sent its finish event after %0d vectors, outside the planned 4,032 to 4,094", seen_slot[3], seen_distance[3]));
        end
        cfg_expect(P_PREAMBLES, preambles + slot_total, 32'hFFFF_FFFF, "PREAMBLES after the held replies");
        preambles = preambles + slot_total;
        expect_status(S_SLOT_FULL, "STATUS after the held replies");
        cfg_expect(P_SLOT_BUSY, 32'h0, 32'hFFFF_FFFF, "SLOT_BUSY after the held replies");
        cfg_write(P_RETRIG, 32'h20);
    endtask

    // Hold one reply's events for 5,000 vectors: its start field must still be exact
    task automatic held_long;
        note("events held for 5,000 vectors");
        clear_replies;
        add_reply(1'b0, vectors + 300, 1, 40);
        evt_ready_mode = 2;
        evt_release = reply_start[0] + 5000;
        play_scene(evt_release + 40, -1);
        expect_outcomes("events held for 5,000 vectors");
        note($sformatf("the held reply sent its finish event %0d vectors after it began", seen_distance[0]));
    endtask

    // Chain of long replies, 5 us apart on beams 0 to 3 in turn. Each is at least 1.44 times the
    // last, so that with a retrigger margin of 1.0 it opens its own slot already at its first
    // test, one sample early at 4/5 of its level. The spacing puts each preamble's quiet chips
    // on quiet preamble chips of the last reply, so that no quiet tap is left out and no test
    // passes earlier still. The fifth and sixth replies share a beam with the first and second
    // at more than 5.5 times their amplitude, so that three data pulses of the weaker one and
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
    endtask

    task automatic chain_scene(input string name, input bit with_under);
        integer base;
        integer count;
        count = with_under ? 3 : (slot_total > 6 ? 6 : slot_total);
        note(name);
        clear_replies;
        base = vectors + 300;
        add_chain(count, base);
        if (with_under) begin
            add_reply(1'b0, base + 180, 3, 16);
            reply_under[3] = 1;
        end
        mark_clean;
        cfg_write(P_RETRIG, 32'h10);
        evt_ready_mode = 0;
        play_scene(reply_start[reply_count - 1] + 1300, reply_start[reply_count - 1] + 100);
        checks = checks + 1;
        if ($countones(probe_busy) != reply_count || (probe_status & S_SLOT_FULL) != 0) begin
            fail($sformatf("%s: with %0d replies on the air, SLOT_BUSY reads 0x%02h and STATUS 0x%02h", name, reply_count,
                           probe_busy, probe_status));
        end
        expect_outcomes(name);
        cfg_expect(P_PREAMBLES, preambles + reply_count, 32'hFFFF_FFFF, {"PREAMBLES after the ", name});
        preambles = preambles + reply_count;
        cfg_expect(P_STATUS, 32'h0, 32'h7, {"STATUS after the ", name});
        cfg_write(P_RETRIG, 32'h20);
    endtask

    // A slot sends one overlapped event for each stronger reply, however many of that reply's
    // tests merge into its slot. The first two replies end before the stronger one arrives on
    // two beams, so that the third slot's overlapped event leaves before the merges that follow.
    task automatic overlap_once;
        integer base;
        note("one overlapped event for a stronger reply on two beams");
        clear_replies;
        base = vectors + 300;
        add_reply(1'b0, base, 0, 9);
        add_reply(1'b0, base + 50, 1, 13);
        add_reply(1'b1, base + 100, 2, 19);
        add_reply(1'b1, base + 800, 0, 30);
        add_reply(1'b1, base + 800, 3, 28);
        reply_bits[4] = reply_bits[3];
        reply_opens[4] = 1'b0;
        reply_under[3] = 2;
        mark_clean;
        cfg_write(P_RETRIG, 32'h10);
        evt_ready_mode = 0;
        play_scene(base + 2100, -1);
        expect_outcomes("stronger reply on two beams");
        checks = checks + 1;
        if (seen_overlap[2] != 1) begin
            fail($sformatf("slot %0d gave %0d overlapped events for one stronger reply", seen_slot[2], seen_overlap[2]));
        end
        cfg_expect(P_PREAMBLES, preambles + 4, 32'hFFFF_FFFF, "PREAMBLES after the reply on two beams");
        preambles = preambles + 4;
        cfg_expect(P_STATUS, 32'h0, 32'h7, "STATUS after the reply on two beams");
        cfg_write(P_RETRIG, 32'h20);
    endtask

    // Play one vector and, when asked, a register write whose cfg_req comes offset cycles
    // after that vector's smp_valid (0 to 6), keeping the 11-cycle interval
    task automatic vector_with_write(input [63:0] data, input bit with_write, input integer offset,
                                     input [7:0] address, input [31:0] value);
        next_valid = 1'b1;
        next_data = data;
        if (with_write) begin
            fork
                begin
                    cycle_step;
                    idle(1);
                end
                begin
                    repeat (offset) begin
                        @(posedge clk);
                    end
                    cfg_write(address, value);
                end
            join
            idle(6 - offset);
        end else begin
            cycle_step;
            idle(10);
        end
    endtask

    // One reply on all four beams, while a write that lets the beams find it comes offset
    // cycles after the smp_valid of the first vector whose test sees the whole preamble. At
    // offset 0 the write applies to that vector. Later ones, such as offset 5, which falls
    // between its beam tests, must wait for the next vector on every beam, whose tests open
    // one slot on beam 1 a sample late at 4/5 of its level. Beam 3 is 0.89 times beam 1, so
    // that a slot opened by beam 3 alone in the first vector keeps its beam and start.
    task automatic write_inside_vector(input string name, input integer offset, input [7:0] address,
                                       input [31:0] old_value, input [31:0] new_value);
        integer base;
        integer start;
        integer n;
        integer k;
        integer amplitude [0:3];
        note(name);
        amplitude[0] = 41;
        amplitude[1] = 61;
        amplitude[2] = 34;
        amplitude[3] = 54;
        clear_replies;
        base = vectors + 100;
        for (k = 0; k < 4; k = k + 1) begin
            add_reply(1'b0, base, k, amplitude[k]);
            reply_bits[k] = reply_bits[0];
            reply_opens[k] = k == 1;
        end
        mark_clean;
        cfg_write(address, old_value);
        evt_ready = 1'b1;
        for (n = vectors; n <= base + 700; n = n + 1) begin
            vector_with_write(reply_vector(n), n == base + 49, offset, address, new_value);
        end
        idle(50);
        expect_outcomes(name);
        start = offset == 0 ? base : base + 1;
        checks = checks + 1;
        if (seen_beam != 1 || seen_start != start % 65536) begin
            fail($sformatf("%s: the reply on four beams opened its slot on beam %0d with start %0d and level %0d, expected beam 1 with start %0d",
                           name, seen_beam, seen_start, seen_level, start % 65536));
        end
        cfg_expect(P_PREAMBLES, preambles + 1, 32'hFFFF_FFFF, {"PREAMBLES after the ", name});
        preambles = preambles + 1;
        cfg_expect(P_STATUS, 32'h0, 32'h7, {"STATUS after the ", name});
    endtask

    function automatic integer next_floor(input integer floor, input integer sum, input integer shift);
        next_floor = floor + (((sum << 4) - floor) >>> shift);
    endfunction

    task automatic expect_floors(input integer expected, input string name);
        integer beam;
        reg [31:0] value [0:3];
        for (beam = 0; beam < 4; beam = beam + 1) begin
            cfg_access(1'b0, 8'h08 + 8'(beam), 32'h0, value[beam]);
        end
        note($sformatf("%s: floors %0d %0d %0d %0d, expected %0d", name, value[0], value[1], value[2], value[3], expected));
        checks = checks + 1;
        if (value[0] != expected || value[1] != expected || value[2] != expected || value[3] != expected) begin
            fail($sformatf("%s: with the same samples on every beam the noise floors read %0d, %0d, %0d and %0d, expected %0d",
                           name, value[0], value[1], value[2], value[3], expected));
        end
    endtask

    // The same samples on all four beams must keep the four noise floors equal. A NOISE write
    // 3 cycles after a smp_valid lands between the floor updates of beams 1 and 2, and applies
    // from the next vector. One with cfg_req in the cycle of the smp_valid applies to that vector.
    task automatic shift_inside_vector;
        integer n;
        integer sum;
        integer expected;
        note("noise-floor shift written between the floor updates of one vector");

        // Bring every floor to 100 << 4 with k = 0
        cfg_write(P_NOISE, 32'h0800);
        for (n = 0; n < 8; n = n + 1) begin
            vector_with_write({4{16'h0014}}, 1'b0, 0, 8'h0, 32'h0);
        end
        sum = 100;
        expected = sum << 4;

        // Step the samples to 40 while k becomes 3
        for (n = 0; n < 5; n = n + 1) begin
            vector_with_write({4{16'h0028}}, n == 0, 3, P_NOISE, 32'h0803);
            sum = sum + 20;
            expected = next_floor(expected, sum, n == 0 ? 0 : 3);
        end
        expect_floors(expected, "k written between two beams");

        // Return to k = 0 with cfg_req beside the smp_valid
        vector_with_write({4{16'h0028}}, 1'b1, 0, P_NOISE, 32'h0800);
        expected = next_floor(expected, sum, 0);
        expect_floors(expected, "k written with the vector");
        cfg_write(P_NOISE, 32'h0806);
    endtask

    task automatic expect_floors_below(input integer limit, input string name);
        integer beam;
        reg [31:0] value;
        for (beam = 0; beam < 4; beam = beam + 1) begin
            cfg_access(1'b0, 8'h08 + 8'(beam), 32'h0, value);
            checks = checks + 1;
            if (value >= limit) begin
                fail($sformatf("%s: the floor of beam %0d reads %0d, not below the minimum's %0d", name, beam, value, limit));
            end
        end
    endtask

    // With every floor below a NOISE minimum of 0x20, the test floor is 0x20 << 4 and, at the
    // reset THRESH of 2.25, a preamble is found for L > 72. A reply of amplitude 12 (L of 55 to
    // 65) must not open a slot and one of amplitude 16 (L of 75 to 85) must. A k of 10 keeps
    // both replies from lifting the floors to the minimum.
    task automatic minimum_scene;
        integer base;
        note("preambles tested at a noise-floor minimum of 0x20");
        clear_replies;

        // Settle the floors on noise
        cfg_write(P_NOISE, 32'h2000);
        play_scene(vectors + 4, -1);
        cfg_write(P_NOISE, 32'h200A);
        expect_floors_below(32'h200, "floors on noise");

        // Play the weaker reply, then the stronger one
        base = vectors + 100;
        add_reply(1'b0, base, 2, 12);
        add_reply(1'b0, base + 700, 1, 16);
        reply_opens[0] = 1'b0;
        mark_clean;
        evt_ready_mode = 0;
        play_scene(base + 720, -1);
        expect_floors_below(32'h200, "floors before the stronger reply's test");
        play_scene(base + 1400, -1);
        expect_outcomes("noise-floor minimum of 0x20");
        cfg_expect(P_PREAMBLES, preambles + 1, 32'hFFFF_FFFF, "PREAMBLES after the replies at a minimum of 0x20");
        preambles = preambles + 1;
        cfg_expect(P_STATUS, 32'h0, 32'h7, "STATUS after the replies at a minimum of 0x20");
        cfg_write(P_NOISE, 32'h0806);
    endtask

    // Assert rst_n in the middle of the cycle in which a window read returns: every output
    // register clears at once, before the next clock edge.
    task automatic reset_in_read;
        integer index;
        note("rst_n asserted while a window read returns");
        evt_ready_mode = 0;
        next_read = 1'b1;
        next_read_bank = 2'd1;
        next_read_row = 9'd4;
        next_read_check = 1'b0;
        cycle_step;
        idle(1);
        repeat (4) begin
            @(posedge clk);
        end
        #(period_ns / 4.0);
        checks = checks + 2;
        if (win_rd_valid !== 1'b1) begin
            fail("the window read did not return before the reset");
        end
        rst_n = 1'b0;
        #(1.0);
        if (win_rd_valid !== 1'b0 || evt_valid !== 1'b0 || cfg_ack !== 1'b0) begin
            fail($sformatf("1 ns after rst_n fell, win_rd_valid %b, evt_valid %b, cfg_ack %b", win_rd_valid, evt_valid, cfg_ack));
        end

        // Forget the responses in flight and the vector count
        for (index = 0; index < 16; index = index + 1) begin
            rd_due[index] = 1'b0;
            ack_due[index] = 1'b0;
        end
        vectors = 0;
        preambles = 0;
        #(60.0);
        rst_n = 1'b1;
        repeat (8) begin
            @(posedge clk);
        end
        cfg_expect(P_VECTORS, 32'h0, 32'hFFFF_FFFF, "VECTORS after the reset");
        cfg_expect(P_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the reset");
    endtask

    // A reply whose first sample comes before vector 0 is found at vector 49, with start 0
    task automatic reply_before_start;
        note("reply beginning one sample before vector 0");
        clear_replies;
        add_reply(1'b0, -1, 2, 50);
        evt_ready_mode = 0;
        play_scene(800, -1);
        expect_outcomes("reply before vector 0");
        checks = checks + 1;
        if (seen_start != 0) begin
            fail($sformatf("the reply that began before vector 0 opened with start %0d, expected 0", seen_start));
        end
        cfg_expect(P_PREAMBLES, 32'd1, 32'hFFFF_FFFF, "PREAMBLES after the reply before vector 0");
    endtask

    integer bank_index;
    integer row_index;

    initial begin
        errors = 0;
        checks = 0;
        edge_count = 0;
        reset_seen = 1'b0;
        vectors = 0;
        last_valid_edge = -100;
        last_cfg_rdata = 32'h0;
        reply_count = 0;
        clear_replies;
        evt_ready_mode = 0;
        evt_release = 0;
        seen_start = -1;
        seen_level = -1;
        seen_beam = -1;
        preambles = 0;
        evt_index = 0;
        evt_packets = 0;
        evt_open = 0;
        evt_finish = 0;
        evt_overlapped = 0;
        evt_matched = 0;
        evt_stall = 1'b0;
        evt_offered = 1'b0;
        for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin
            rd_due[bank_index] = 1'b0;
            ack_due[bank_index] = 1'b0;
            rd_check[bank_index] = 1'b0;
            ack_check[bank_index] = 1'b0;
        end
        for (bank_index = 0; bank_index < 3; bank_index = bank_index + 1) begin
            for (row_index = 0; row_index < 512; row_index = row_index + 1) begin
                ring_known[bank_index][row_index] = 1'b0;
            end
        end
        next_valid = 1'b0;
        next_read = 1'b0;
        next_write = 1'b0;
        next_read_check = 1'b1;
        next_write_lost = 1'b0;
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h0;
        smp_valid = 1'b0;
        smp_data = 64'h0;
        win_rd_req = 1'b0;
        win_rd_bank = 2'd0;
        win_rd_row = 9'd0;
        win_wr_req = 1'b0;
        win_wr_bank = 2'd0;
        win_wr_row = 9'd0;
        win_wr_data = 64'h0;
        evt_ready = 1'b1;
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = 8'h0;
        cfg_wdata = 32'h0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "partition";
        end
        void'($urandom(7));

        // Reset
        note($sformatf("run %s", test_name));
        reset_seen = 1'b1;
        #(100.0);
        rst_n = 1'b1;
        repeat (6) begin
            @(posedge clk);
        end

        note("register reset values");
        check_reset_values;
        if (test_name == "held") begin
            held_long;
            finish_run;
        end
        cfg_overlap;
        note("ring traffic with window reads and writes");
        ring_traffic(200);
        cfg_expect(P_STATUS, 32'h0, 32'h7, "STATUS after clean window traffic");
        cfg_expect(P_VECTORS, vectors, 32'hFFFF_FFFF, "VECTORS after ring traffic");
        window_conflicts;
        read_ring;
        spacing_error;
        preamble_events;
        read_ring;
        preambles = 3;
        held_events;
        chain_scene("chain of replies in every slot", 1'b0);
        chain_scene("weaker reply under the third of a chain", 1'b1);
        overlap_once;
        write_inside_vector("detection enabled between the beam tests of one vector", 5, P_CTRL, 32'h0, 32'h1);
        write_inside_vector("detection enabled a cycle after the vector", 1, P_CTRL, 32'h0, 32'h1);
        write_inside_vector("detection enabled with the vector", 0, P_CTRL, 32'h0, 32'h1);
        write_inside_vector("noise-floor minimum lowered between the beam tests of one vector", 5, P_NOISE, 32'hFF06, 32'h0806);
        shift_inside_vector;
        minimum_scene;
        reset_in_read;
        reply_before_start;
        cfg_expect(P_STATUS, 32'h0, 32'h7, "STATUS at the end");
        finish_run;
    end

endmodule
