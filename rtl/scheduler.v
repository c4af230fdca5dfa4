// Reply scheduler

module scheduler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         event_valid,
    input  wire         event_last,
    input  wire [63:0]  event_data,
    input  wire [1:0]   event_quad,
    output reg          event_ready,
    input  wire [31:0]  vector_index,
    input  wire         pass_enable,
    input  wire         keep_failed,
    input  wire         repair_enable,
    output reg          pass_start,
    output reg  [31:0]  pass_a_time,
    output reg          pass_a_long,
    output reg  [111:0] pass_a_bits,
    output reg  [31:0]  pass_b_time,
    output reg          pass_b_long,
    output reg  [111:0] pass_b_bits,
    output reg  [7:0]   pass_b_count,
    input  wire         pass_busy,
    input  wire         pass_done,
    input  wire [111:0] pass_result_bits,
    input  wire [111:0] pass_result_conf,
    input  wire         pass_result_any,
    input  wire [6:0]   pass_result_first,
    input  wire [6:0]   pass_result_last,
    output reg          msg_push,
    output reg  [63:0]  msg_word0,
    output wire [63:0]  msg_word1,
    output wire [63:0]  msg_word2,
    output reg          pass_skip,
    output reg          table_full,
    output reg          pass_completed
);

    // Record fields
    // An entry is finished once every partition that opened it has finished, and it is B of the
    // running pass while that pass is not merged, so neither flag is kept. The partition sends at
    // most 112 bits, so the count's top bit is always zero and is not kept.
    localparam WIDTH = 90;
    localparam F_BUSY = 0;
    localparam F_START = 1;
    localparam F_LEVEL = 17;
    localparam F_BEAM = 27;
    localparam F_OPENED = 31;
    localparam F_FINISHED = 35;
    localparam F_LONG = 39;
    localparam F_COUNT = 40;
    localparam F_UNDER = 47;
    localparam F_OVERLAPPED = 48;
    localparam F_POK = 49;
    localparam F_MSG_DONE = 50;
    localparam F_B_PASSED = 51;
    localparam F_RANGE_LO = 52;
    localparam F_RANGE_HI = 59;
    localparam F_PARTNER = 66;
    localparam F_LINKED = 70;
    localparam F_SHIFTED = 71;
    localparam F_SHADOWED = 72;
    localparam F_HAS_BITS = 73;
    localparam F_PAIRED = 74;

    // Event kinds
    localparam [1:0] KIND_OPEN = 2'd0;
    localparam [1:0] KIND_FINISH = 2'd2;

    // Sequencer states
    localparam [4:0] S_IDLE = 5'd0;
    localparam [4:0] S_HEADER = 5'd1;
    localparam [4:0] S_FIND = 5'd2;
    localparam [4:0] S_FIND_END = 5'd3;
    localparam [4:0] S_UPDATE = 5'd4;
    localparam [4:0] S_LOAD_WAIT = 5'd5;
    localparam [4:0] S_LOAD_SHIFT = 5'd6;
    localparam [4:0] S_DRAIN = 5'd7;
    localparam [4:0] S_EVENT_END = 5'd8;
    localparam [4:0] S_CHECK_SHIFT = 5'd9;
    localparam [4:0] S_CHECK_BIT = 5'd10;
    localparam [4:0] S_REPAIR_START = 5'd11;
    localparam [4:0] S_REPAIR_WAIT = 5'd12;
    localparam [4:0] S_EMIT_START = 5'd13;
    localparam [4:0] S_EMIT = 5'd14;
    localparam [4:0] S_EMIT_END = 5'd15;
    localparam [4:0] S_READ = 5'd16;
    localparam [4:0] S_SCAN = 5'd17;
    localparam [4:0] S_SCAN_ACT = 5'd18;
    localparam [4:0] S_SKIP_TEST = 5'd19;
    localparam [4:0] S_DISPATCH_A = 5'd20;
    localparam [4:0] S_DISPATCH_B_READ = 5'd21;
    localparam [4:0] S_DISPATCH_B = 5'd22;
    localparam [4:0] S_DISPATCH_END = 5'd23;
    localparam [4:0] S_MERGE = 5'd24;
    localparam [4:0] S_CLEAR = 5'd25;
    localparam [4:0] S_WRITE = 5'd26;
    localparam [4:0] S_SKIP_PAIR = 5'd27;
    localparam [4:0] S_UNLINK = 5'd28;
    localparam [4:0] S_SCAN_GATE = 5'd29;
    localparam [4:0] S_DISPATCH_B_CHECK = 5'd30;
    localparam [4:0] S_PICK = 5'd31;

    // Purposes of a record read
    localparam [1:0] READ_SWEEP = 2'd0;
    localparam [1:0] READ_MERGE = 2'd1;
    localparam [1:0] READ_UPDATE = 2'd2;
    localparam [1:0] READ_ALIGN = 2'd3;

    // Start distances of one to five whole bits, within two samples
    localparam [63:0] ALIGNED_DISTANCES = 64'h001F_07C1_F07C_1F00;

    // Aligned distances one or two samples short of whole bits, and exactly two short
    localparam [63:0] SHORT_DISTANCES = 64'h0003_00C0_300C_0300;
    localparam [63:0] TWO_SHORT_DISTANCES = 64'h0001_0040_1004_0100;

    reg [4:0] state;
    reg [1:0] read_purpose;

    // Event header
    reg [1:0]  header_kind;
    reg        header_under;
    reg        header_overlapped;
    reg        header_long;
    reg [1:0]  header_beam;
    reg [6:0]  header_count;
    reg [9:0]  header_level;
    reg        header_last;
    reg [1:0]  header_quad;
    reg [15:0] header_start;
    reg        drain_to_end;

    // Working record
    reg [3:0]  work_index;
    reg        work_busy;
    reg [15:0] work_start;
    reg [9:0]  work_level;
    reg [3:0]  work_beam;
    reg [3:0]  work_opened;
    reg [3:0]  work_finished;
    reg        work_long;
    reg [6:0]  work_count;
    reg        work_under;
    reg        work_overlapped;
    wire       work_fin;
    reg        work_pok;
    reg [15:0] work_paired;
    reg        work_msg_done;
    wire       work_b_busy;
    reg        work_b_passed;
    reg        work_has_bits;
    reg [6:0]  work_range_lo;
    reg [6:0]  work_range_hi;
    reg [3:0]  work_partner;
    reg        work_linked;
    reg        work_shifted;
    reg        work_shadowed;

    // Probe record, loaded every cycle from the read port
    reg [WIDTH-1:0] probe;
    reg [3:0]       probe_index;
    reg             probe_valid;

    // Second probe stage, which holds the differences that the scans compare
    reg             late_valid;
    reg [3:0]       late_index;
    reg             late_busy;
    reg [9:0]       late_level;
    reg             late_fin;
    reg             late_pok;
    reg             late_under;
    reg             late_overlapped;
    reg             late_paired;
    reg             late_msg_done;
    reg             late_b_busy;
    reg             late_effective_long;
    reg             late_quad_open;
    reg             late_apart;
    reg             late_crossed;
    reg             late_round;
    reg [15:0]      late_offset;
    reg             late_same_quad;
    reg             late_has_bits;

    // Scan state and results
    reg [4:0]  scan_count;
    reg [3:0]  read_index;
    reg        match_found;
    reg [3:0]  match_index;
    reg        free_found;
    reg [3:0]  free_index;
    reg [9:0]  aligned_max;
    reg [3:0]  aligned_best;
    reg [15:0] aligned_mask;
    reg [3:0]  aligned_next;
    reg [3:0]  align_source;
    reg        copy_pending;
    reg [3:0]  copy_index;
    reg        partner_waits;
    integer    i;
    integer    lane;
    reg        best_found;
    reg [3:0]  best_index;
    reg [11:0] best_rank;
    wire       best_lead;
    reg        stronger_active;
    reg        weaker_pending;
    reg        dispatch_request;
    reg [15:0] tried;
    reg        offer_crossed;
    reg        crossed_seen;
    reg        offer_further;
    reg        further_seen;
    reg        work_served;
    reg        pick_found;
    reg [3:0]  pick_index;
    reg [15:0] pick_end;
    reg [3:0]  sweep_pointer;
    reg        sweep_turn;
    reg        scan_urgent;
    reg        scan_follow;
    reg        skip_pair;
    reg        follow_valid;
    reg [3:0]  follow_index;
    reg        margin_bit;
    reg        plain_short;
    reg        plain_short_soon;
    reg        lead_short;
    reg        lead_short_soon;

    // Bit traversal and pass state
    reg [3:0]  step;
    reg [2:0]  bit_index;
    reg [1:0]  word_index;
    reg [7:0]  check_bits;
    reg [7:0]  check_conf;
    reg [7:0]  own_bits;
    reg [7:0]  own_low;
    reg [23:0] partner_bits;
    reg [23:0] partner_low;
    reg        partner_turn;
    reg        compare_on;
    reg        partner_later;
    reg [3:0]  compare_base;
    reg [5:0]  compare_differs;
    reg [5:0]  compare_sure;
    reg        own_last_sure;
    reg        own_past_low;
    reg        own_past_empty;
    reg        own_end_low;
    reg        partner_last_sure;
    reg        partner_past_low;
    reg        partner_past_empty;
    reg        partner_end_low;
    reg [2:0]  head_bit;
    reg        head_low;
    reg [4:0]  own_head_low;
    reg [4:0]  own_tail_low;
    reg        copy_now;
    reg        mark_partner;
    reg        pair_short;
    reg        pair_two_short;
    reg        final_check;
    reg        want_message;
    reg        apply_repair;
    reg        pass_running;
    reg        merge_pending;
    reg [3:0]  pass_b_entry;

    // Byte lanes of the bit store, selected a cycle ahead
    reg [3:0]  bits_entry;
    reg [7:0]  merge_mask;
    reg [7:0]  merge_bits;
    reg [7:0]  merge_conf;
    reg [7:0]  protect;
    reg [7:0]  event_byte;
    reg [7:0]  flip;

    // Time rebuild stage
    reg [15:0] time_low;
    reg        time_wrapped;
    reg [15:0] time_high;

    wire [WIDTH-1:0] read_record;
    wire [WIDTH-1:0] work_record;
    wire [15:0]      pair_bit;
    wire [16:0]      write_marks;
    wire             write_enable;
    wire             mark_enable;
    wire [3:0]       write_entry;
    wire [WIDTH-1:0] write_record;

    wire        event_take;
    wire        header_take;
    wire        header_clk;
    wire [3:0]  quad_bit;

    wire        probe_busy;
    wire [15:0] probe_start;
    wire [9:0]  probe_level;
    wire        probe_long;
    wire [6:0]  probe_count;
    wire        probe_under;
    wire        probe_fin;
    wire        probe_pok;
    wire        probe_overlapped;
    wire        probe_paired;
    wire [15:0] probe_pairs;
    wire        probe_msg_done;
    wire        probe_b_busy;
    wire        probe_has_bits;
    wire        probe_crossed;
    wire        probe_effective_long;
    wire        work_effective_long;
    wire        scan_loop;
    wire [15:0] start_reference;
    wire        late_overlaps;
    wire        late_near;
    wire        late_event_match;
    wire [15:0] late_distance;
    wire        late_whole_bits;
    wire        late_aligned;
    wire        late_partner_waits;
    wire [3:0]  compare_shift;
    wire        check_partner;
    wire [23:0] partner_shifted;
    wire [23:0] partner_low_shifted;
    wire [7:0]  compare_sure_lanes;
    reg  [3:0]  sure_count;
    reg  [3:0]  differ_count;
    wire [7:0]  compare_differ_lanes;
    wire        copy_found;
    wire        own_ends;
    wire        partner_ends;
    wire        earlier_full;
    wire        later_full;
    wire        earlier_ends;
    wire        later_ends;
    wire        earlier_end_low;
    wire        later_end_low;
    wire        later_last_low;
    wire        later_past_empty;
    wire        pair_full;
    wire        long_pair;
    wire        empty_after;
    wire        pair_decided;
    wire        earlier_real;
    wire        work_is_copy;
    wire [7:0]  head_run;
    wire [7:0]  tail_run;
    wire [6:0]  tail_first;
    wire        first_at_head;
    wire        second_at_head;
    wire        first_at_tail;
    wire        second_at_tail;
    wire        flips_at_end;
    wire        code_at_end;
    wire        end_copy;
    wire        partner_copy;
    wire        compare_agree;
    wire        work_copy_pair;
    wire        partner_copy_pair;
    wire        shifted_copy;
    wire        check_good;
    wire        late_other;
    wire        late_weaker_target;
    wire        late_stronger_active;
    wire        late_weaker_pending;
    wire        late_pick;
    wire [11:0] late_rank;
    wire        late_best;
    wire        event_shadowed;
    wire        work_further;
    wire        pick_clk;
    wire        best_clk;
    wire        check_clk;
    wire        first_message;

    wire [3:0]  store_entry;
    wire        store_shift_bits;
    wire        store_shift_conf;
    reg  [7:0]  store_in_bits;
    reg  [7:0]  store_in_conf;
    wire [7:0]  store_out_bits;
    wire [7:0]  store_out_conf;

    wire        byte_loop;
    wire [3:0]  byte_next;
    wire [3:0]  load_byte;
    wire [3:0]  load_last;
    wire [7:0]  word_byte;
    wire [7:0]  range_from;
    wire [7:0]  range_to;
    wire [7:0]  result_from;
    wire [7:0]  result_to;
    wire [7:0]  flip_first;
    wire [7:0]  flip_second;
    wire [7:0]  emit_bits;
    wire [7:0]  merge_lanes;
    wire [7:0]  emit_byte;
    wire [6:0]  bit_position;
    wire [6:0]  reply_length;

    wire        check_clear;
    wire        check_valid;
    wire [23:0] remainder;
    wire [6:0]  low_count;
    wire [4:0]  list_count;
    wire [111:0] list_positions;
    wire        repair_start;
    wire        repair_busy;
    wire        repair_found;
    wire [1:0]  repair_flips;
    wire [6:0]  repair_first;
    wire [6:0]  repair_second;
    wire        parity_good;
    wire        remainder_passes;
    wire        repair_search;
    wire [1:0]  repair_source;
    wire [1:0]  parity_source;
    wire [23:0] repair_key;
    wire        key_listed;
    wire        format_clk;
    reg  [4:0]  reply_format;
    wire        address_format;
    wire        code_format;
    wire        confirm_format;
    reg         confirm;
    wire [23:0] confirm_address;
    wire        work_waits;
    wire [15:0] marker_age;
    wire        marker_pending;
    wire [15:0] margin_offset;
    wire        vector_moved;
    wire        window_short;
    wire        engine_free;
    wire        can_serve;
    wire [31:0] time_full;

    wire        pass_a_clk;
    wire        pass_b_clk;
    wire        pass_a_time_clk;
    wire        pass_b_time_clk;

    // Table of reply records
    reply_table #(
        .WIDTH  (WIDTH),
        .MARKS  (F_HAS_BITS),
        .PAIRED (F_PAIRED)
    ) u_table (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (write_enable),
        .mark_enable  (mark_enable),
        .write_entry  (write_entry),
        .write_record (write_record),
        .read_entry   (read_index),
        .read_record  (read_record)
    );

    assign work_record = {
        work_paired, work_has_bits, work_shadowed, work_shifted, work_linked, work_partner, work_range_hi, work_range_lo,
        work_b_passed, work_msg_done,
        work_pok, work_overlapped, work_under, work_count, work_long,
        work_finished, work_opened, work_beam, work_level, work_start, work_busy
    };

    // Write the marks alone to set or clear one pair, and at dispatch mark B as holding bits for the merge
    assign pair_bit = 16'd1 << work_index;
    assign write_marks = (state == S_DISPATCH_END) ? {probe_pairs | pair_bit, 1'b1} :
                         (state == S_SKIP_PAIR) ? {probe_pairs | pair_bit, probe_has_bits} :
                         (state == S_UNLINK) ? {probe_pairs & ~pair_bit, probe_has_bits} :
                         {work_paired, work_has_bits};

    assign write_enable = (state == S_WRITE);
    assign mark_enable = (state == S_DISPATCH_END) || (state == S_SKIP_PAIR) || ((state == S_UNLINK) && probe_valid);
    assign write_entry = ((state == S_WRITE) || (state == S_CLEAR)) ? work_index : probe_index;
    assign write_record = {write_marks, work_record[F_HAS_BITS-1:0]};

    // Probe fields
    assign probe_busy = probe[F_BUSY];
    assign probe_start = probe[F_START +: 16];
    assign probe_level = probe[F_LEVEL +: 10];
    assign probe_long = probe[F_LONG];
    assign probe_count = probe[F_COUNT +: 7];
    assign probe_under = probe[F_UNDER];
    assign probe_fin = (probe[F_OPENED +: 4] == probe[F_FINISHED +: 4]);
    assign work_fin = (work_opened == work_finished);
    assign probe_pok = probe[F_POK];
    assign probe_overlapped = probe[F_OVERLAPPED];
    assign probe_pairs = probe[F_PAIRED +: 16];
    assign probe_paired = probe_pairs[work_index];
    assign probe_msg_done = probe[F_MSG_DONE];
    assign probe_b_busy = pass_running && (pass_b_entry == probe_index);
    assign work_b_busy = pass_running && (pass_b_entry == work_index);
    assign probe_has_bits = probe[F_HAS_BITS];
    assign probe_crossed = probe[F_BEAM + 2 +: 2] != work_beam[3:2];

    // Register the differences of each probed record, and compare them a cycle later
    assign quad_bit = 4'b0001 << header_quad;
    assign probe_effective_long = probe_long || (probe_count < 7'd5);
    assign work_effective_long = work_long || (work_count < 7'd5);
    assign scan_loop = (state == S_FIND) || (state == S_PICK) || (state == S_SCAN);

    // Share one subtractor between the scans. It gives the distance to the event's start (tested
    // both ways), the offset from the working entry's start, or the reply's end (start plus length).
    assign start_reference = (state == S_FIND) ? header_start :
                             ((state == S_SCAN) || check_partner) ? work_start :
                             (probe_long ? 16'hFB50 : 16'hFD80);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_valid <= 1'b0;
            late_index <= 4'd0;
            late_busy <= 1'b0;
            late_level <= 10'd0;
            late_fin <= 1'b0;
            late_pok <= 1'b0;
            late_under <= 1'b0;
            late_overlapped <= 1'b0;
            late_paired <= 1'b0;
            late_msg_done <= 1'b0;
            late_b_busy <= 1'b0;
            late_effective_long <= 1'b0;
            late_quad_open <= 1'b0;
            late_apart <= 1'b0;
            late_crossed <= 1'b0;
            late_round <= 1'b0;
            late_offset <= 16'd0;
            late_same_quad <= 1'b0;
            late_has_bits <= 1'b0;
        end else begin
            late_valid <= probe_valid && scan_loop;
            late_index <= probe_index;
            late_busy <= probe_busy;
            late_level <= probe_level;
            late_fin <= probe_fin;
            late_pok <= probe_pok;
            late_under <= probe_under;
            late_overlapped <= probe_overlapped;
            late_paired <= probe_paired;
            late_msg_done <= probe_msg_done;
            late_b_busy <= probe_b_busy;
            late_effective_long <= probe_effective_long;
            late_quad_open <= (probe[F_OPENED +: 4] & ~probe[F_FINISHED +: 4] & quad_bit) != 4'd0;
            late_apart <= (probe_overlapped || probe_under)
                       && (!work_opened[probe[F_BEAM + 2 +: 2]] || (probe_crossed && probe[F_B_PASSED]));
            late_crossed <= (probe_overlapped || probe_under) && probe_crossed;
            late_round <= ((probe_overlapped || probe_under) && probe_crossed) == offer_crossed;
            late_offset <= probe_start - start_reference;
            late_same_quad <= probe[F_BEAM + 2 +: 2] == header_quad;
            late_has_bits <= probe_has_bits;
        end
    end

    // Event match, on the low 16 bits of the start
    assign late_near = (late_offset == 16'd0) || (late_offset == 16'd1) || (late_offset == 16'd2)
                    || (late_offset == 16'hFFFF) || (late_offset == 16'hFFFE);
    assign late_event_match = late_valid && late_busy && !late_fin && late_near
                           && ((header_kind == KIND_OPEN) || late_quad_open);

    // Reply of the same partition whose start lies whole bits from the opened one
    assign late_distance = late_offset[15] ? (16'd0 - late_offset) : late_offset;
    assign late_whole_bits = (late_distance[15:6] == 10'd0) && ALIGNED_DISTANCES[late_distance[5:0]];
    assign late_aligned = late_valid && late_busy && late_same_quad && (header_kind == KIND_OPEN) && late_whole_bits;

    // Whole bits between the starts, taken from the distance within two samples
    assign compare_shift = (late_distance[5:0] < 6'd16) ? 4'd1 :
                           (late_distance[5:0] < 6'd26) ? 4'd2 :
                           (late_distance[5:0] < 6'd36) ? 4'd3 :
                           (late_distance[5:0] < 6'd46) ? 4'd4 : 4'd5;

    // Partner of the scanned entry that has not finished yet
    assign late_partner_waits = late_valid && work_linked && (late_index == work_partner)
                             && late_busy && !(late_has_bits && late_fin);

    // Span test, with the length taken as long until five bits are known
    assign late_overlaps = ($signed(late_offset) <= $signed(work_effective_long ? 16'sd1199 : 16'sd639))
                        && ($signed(late_offset) >= $signed(late_effective_long ? -16'sd1199 : -16'sd639));
    assign late_other = late_valid && late_busy && (late_index != work_index) && late_overlaps;

    // Take a marked B only when its partition opened A. The reply that marked it holds a slot
    // there, and a pass for a stronger reply from elsewhere cannot remove it. A crossed pair, whose
    // A is strongest in another partition, is offered after the direct pairs and lapses once a pass
    // has reached B, so that a weak lobe does not take the engine from B's own interferer.
    assign late_weaker_target = late_other && (late_level < work_level) && !late_paired && !late_apart
                             && (late_overlapped || late_under || (late_fin && !late_pok))
                             && !late_msg_done && !late_b_busy;
    assign late_weaker_pending = late_other && (late_level < work_level) && !late_paired && !late_msg_done && !late_apart;
    assign late_stronger_active = late_other && (late_level > work_level)
                               && (!late_fin || (late_pok && pass_enable && !work_paired[late_index]));

    // Stronger reply still to be offered a pass, earliest end first, which is the order of finishing
    assign late_pick = late_valid && late_busy && late_fin && late_pok && !tried[late_index]
                    && (!pick_found || $signed(late_offset - pick_end) < 0);

    // Take a B with a lead-in first, since its pass has the earlier deadline, and of those the one
    // that began first, since a false start on its bits begins later. Else take the highest level.
    // The inverted offset ranks the earlier start higher and needs no adder.
    assign late_rank = late_offset[15] ? {1'b1, ~late_offset[10:0]} : {2'b00, late_level};
    assign late_best = late_weaker_target && late_round && (!best_found || (late_rank > best_rank));

    // Keep the scan winners through their own clock gates
    clock_gate u_gate_pick (
        .clk       (clk),
        .enable    ((state == S_PICK) && late_pick),
        .scan_en   (scan_en),
        .gated_clk (pick_clk)
    );

    always @(posedge pick_clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_index <= 4'd0;
            pick_end <= 16'd0;
        end else begin
            pick_index <= late_index;
            pick_end <= late_offset;
        end
    end

    clock_gate u_gate_best (
        .clk       (clk),
        .enable    ((state == S_SCAN) && late_best),
        .scan_en   (scan_en),
        .gated_clk (best_clk)
    );

    always @(posedge best_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_index <= 4'd0;
            best_rank <= 12'd0;
        end else begin
            best_index <= late_index;
            best_rank <= late_rank;
        end
    end

    assign best_lead = best_rank[11];

    // Bit buffers, one per table entry
    reply_bits u_bits (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .entry      (store_entry),
        .shift_bits (store_shift_bits),
        .shift_conf (store_shift_conf),
        .in_bits    (store_in_bits),
        .in_conf    (store_in_conf),
        .out_bits   (store_out_bits),
        .out_conf   (store_out_conf)
    );

    assign store_entry = bits_entry;
    assign store_shift_bits = ((state == S_LOAD_SHIFT) && !word_index[1]) || (state == S_CHECK_SHIFT) || (state == S_EMIT)
                           || (state == S_DISPATCH_A) || ((state == S_DISPATCH_B) && probe_has_bits)
                           || (state == S_MERGE) || (state == S_CLEAR) || partner_turn;
    assign store_shift_conf = ((state == S_LOAD_SHIFT) && word_index[1]) || (state == S_CHECK_SHIFT) || (state == S_EMIT)
                           || (state == S_MERGE) || (state == S_CLEAR) || partner_turn;

    // Byte of the next cycle in a byte loop, which starts from byte 0 in the state before it
    assign byte_loop = (state == S_LOAD_SHIFT) || (state == S_EMIT) || (state == S_MERGE);
    assign byte_next = byte_loop ? (step + 4'd1) : 4'd0;

    // Event word byte, first bit on air in the top bit
    assign load_byte = word_index[0] ? (byte_next + 4'd8) : byte_next;
    assign load_last = word_index[0] ? 4'd5 : 4'd7;
    assign word_byte = event_data[63 - 8 * byte_next[2:0] -: 8];

    // Protect the re-decoded range, decoded per byte from its end bytes
    assign range_from = (load_byte > work_range_lo[6:3]) ? 8'hFF :
                        ((load_byte == work_range_lo[6:3]) ? (8'hFF << work_range_lo[2:0]) : 8'h00);
    assign range_to = (load_byte < work_range_hi[6:3]) ? 8'hFF :
                      ((load_byte == work_range_hi[6:3]) ? (8'hFF >> (3'd7 - work_range_hi[2:0])) : 8'h00);

    // Invert the repaired bits that fall in this byte
    assign flip_first = (repair_found && (repair_flips != 2'd0) && (byte_next == repair_first[6:3]))
                      ? (8'h01 << repair_first[2:0]) : 8'h00;
    assign flip_second = (repair_found && (repair_flips == 2'd2) && (byte_next == repair_second[6:3]))
                       ? (8'h01 << repair_second[2:0]) : 8'h00;

    // Decode the pass's range of decided bits per byte
    assign result_from = (byte_next > pass_result_first[6:3]) ? 8'hFF :
                         ((byte_next == pass_result_first[6:3]) ? (8'hFF << pass_result_first[2:0]) : 8'h00);
    assign result_to = (byte_next < pass_result_last[6:3]) ? 8'hFF :
                       ((byte_next == pass_result_last[6:3]) ? (8'hFF >> (3'd7 - pass_result_last[2:0])) : 8'h00);

    // Register the byte lanes so that the step counter stays off the store's input path
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_mask <= 8'd0;
            merge_bits <= 8'd0;
            merge_conf <= 8'd0;
            protect <= 8'd0;
            event_byte <= 8'd0;
            flip <= 8'd0;
        end else begin
            merge_mask <= result_from & result_to & {8{pass_result_any}};
            merge_bits <= pass_result_bits[8 * byte_next +: 8];
            merge_conf <= pass_result_conf[8 * byte_next +: 8];
            protect <= range_from & range_to;
            event_byte <= {word_byte[0], word_byte[1], word_byte[2], word_byte[3],
                           word_byte[4], word_byte[5], word_byte[6], word_byte[7]};
            flip <= flip_first | flip_second;
        end
    end

    assign emit_bits = store_out_bits ^ (flip & {8{apply_repair}});

    // Keep the bits of a reply that passed its last check, since a pass can only spoil them
    assign merge_lanes = merge_mask & {8{!work_pok}};

    always @(*) begin
        case (state)
            S_LOAD_SHIFT: begin
                store_in_bits = (store_out_bits & protect) | (event_byte & ~protect);
                store_in_conf = (store_out_conf & protect) | (event_byte & ~protect);
            end
            S_EMIT: begin
                store_in_bits = emit_bits;
                store_in_conf = store_out_conf;
            end
            S_MERGE: begin
                store_in_bits = (merge_bits & merge_lanes) | (store_out_bits & ~merge_lanes);
                store_in_conf = (merge_conf & merge_lanes) | (store_out_conf & ~merge_lanes);
            end
            S_CLEAR: begin
                store_in_bits = 8'd0;
                store_in_conf = 8'd0;
            end
            default: begin
                store_in_bits = store_out_bits;
                store_in_conf = store_out_conf;
            end
        endcase
    end

    // Take a byte of bits and flags for the check
    clock_gate u_gate_check (
        .clk       (clk),
        .enable    (state == S_CHECK_SHIFT),
        .scan_en   (scan_en),
        .gated_clk (check_clk)
    );

    always @(posedge check_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_bits <= 8'd0;
            check_conf <= 8'd0;
        end else begin
            check_bits <= store_out_bits;
            check_conf <= store_out_conf;
        end
    end

    // Compare bits 8 to 47 with the partner's, shifted by the whole bits between the starts
    // The partner's bytes are rotated through the store one cycle a byte, in the check's idle bit
    // cycles, so the compare adds no cycle. compare_base is 8 minus the shift into the partner's window.
    assign check_partner = (state == S_CHECK_SHIFT) || (state == S_CHECK_BIT);
    assign partner_shifted = partner_bits >> compare_base;
    assign partner_low_shifted = partner_low >> compare_base;
    assign compare_sure_lanes = ~own_low & ~partner_low_shifted[7:0];
    assign compare_differ_lanes = (own_bits ^ partner_shifted[7:0]) & compare_sure_lanes;

    always @(*) begin
        sure_count = 4'd0;
        differ_count = 4'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            sure_count = sure_count + {3'd0, compare_sure_lanes[lane]};
            differ_count = differ_count + {3'd0, compare_differ_lanes[lane]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_bits <= 8'd0;
            own_low <= 8'd0;
            own_last_sure <= 1'b0;
            own_past_low <= 1'b0;
            own_past_empty <= 1'b0;
            own_end_low <= 1'b0;
            own_head_low <= 5'd0;
            own_tail_low <= 5'd0;
            partner_last_sure <= 1'b0;
            partner_past_low <= 1'b0;
            partner_past_empty <= 1'b0;
            partner_end_low <= 1'b0;
            head_bit <= 3'd0;
            head_low <= 1'b0;
            pair_short <= 1'b0;
            pair_two_short <= 1'b0;
            partner_bits <= 24'd0;
            partner_low <= 24'd0;
            compare_differs <= 6'd0;
            compare_sure <= 6'd0;
        end else begin
            if (state == S_CHECK_SHIFT) begin
                own_bits <= check_bits;
                own_low <= check_conf;
            end
            if (partner_turn) begin
                partner_bits <= {store_out_bits, partner_bits[23:8]};
                partner_low <= {store_out_conf, partner_low[23:8]};
            end

            // Keep the flags of bits 55 to 59 and 111 of both entries, from bytes 6, 7 and 13
            if ((state == S_CHECK_SHIFT) && (step == 4'd6)) begin
                own_last_sure <= !store_out_conf[7];
            end
            if ((state == S_CHECK_SHIFT) && (step == 4'd7)) begin
                own_past_low <= store_out_conf[0];
                own_past_empty <= &store_out_conf[3:0];
            end
            if ((state == S_CHECK_SHIFT) && (step == 4'd13)) begin
                own_end_low <= store_out_conf[7];
            end

            // Keep the flags of the first five bits and of the last five, last bit first
            if ((state == S_CHECK_SHIFT) && (step == 4'd0)) begin
                own_head_low <= store_out_conf[4:0];
            end
            if ((state == S_CHECK_SHIFT) && (step == (work_long ? 4'd13 : 4'd6))) begin
                own_tail_low <= {store_out_conf[3], store_out_conf[4], store_out_conf[5], store_out_conf[6], store_out_conf[7]};
            end
            if (partner_turn && (step == 4'd6)) begin
                partner_last_sure <= !store_out_conf[7];
            end
            if (partner_turn && (step == 4'd7)) begin
                partner_past_low <= store_out_conf[0];
                partner_past_empty <= &store_out_conf[3:0];
            end
            if (partner_turn && (step == 4'd13)) begin
                partner_end_low <= store_out_conf[7];
            end

            // Take the distance classes with the shift
            if ((state == S_CHECK_BIT) && (step == 4'd0) && (bit_index == 3'd4)) begin
                head_bit <= compare_shift[2:0] - 3'd1;
                pair_short <= SHORT_DISTANCES[late_distance[5:0]];
                pair_two_short <= TWO_SHORT_DISTANCES[late_distance[5:0]];
            end

            // Take the earlier entry's bit k-1 while its byte 0 is at the store's head or in the check register
            if ((state == S_CHECK_BIT) && (step == 4'd0) && (bit_index == 3'd5) && partner_later) begin
                head_low <= check_conf[head_bit];
            end
            if (partner_turn && (step == 4'd0) && !partner_later) begin
                head_low <= store_out_conf[head_bit];
            end

            if (state == S_EVENT_END || state == S_SCAN_ACT) begin
                compare_differs <= 6'd0;
                compare_sure <= 6'd0;
            end else if ((state == S_CHECK_BIT) && (bit_index == 3'd7) && (step >= 4'd2) && (step <= 4'd6)) begin
                compare_differs <= compare_differs + {2'd0, differ_count};
                compare_sure <= compare_sure + {2'd0, sure_count};
            end
        end
    end

    // Take the pair as one reply when a quarter at most of 16 or more sure bits differ
    assign copy_found = compare_on && ({2'd0, compare_sure} >= {compare_differs, 2'b00}) && (compare_sure >= 6'd16);

    // Both slots of a pair read the same chips k bits apart, so only the chips at the ends of the
    // real reply tell the two apart. Without that evidence the under one is the copy, the earlier
    // of two under ones, else the weaker.
    assign own_ends = own_last_sure && own_past_low;
    assign partner_ends = partner_last_sure && partner_past_low;
    assign earlier_full = partner_later ? (work_count > 7'd56) : (probe_count > 7'd56);
    assign later_full = partner_later ? (probe_count > 7'd56) : (work_count > 7'd56);
    assign earlier_ends = partner_later ? own_ends : partner_ends;
    assign later_ends = partner_later ? partner_ends : own_ends;
    assign earlier_end_low = partner_later ? own_end_low : partner_end_low;
    assign later_end_low = partner_later ? partner_end_low : own_end_low;
    assign later_last_low = partner_later ? !partner_last_sure : !own_last_sure;
    assign later_past_empty = partner_later ? partner_past_empty : own_past_empty;

    // Sort the pair by what follows the earlier entry's bit 111 and the later entry's bit 55
    assign pair_full = earlier_full && later_full;
    assign long_pair = pair_full && !earlier_end_low;
    assign empty_after = pair_full && !long_pair && later_past_empty;

    // A long pair is real where the later entry's bit 111 is sure, except that a later entry two
    // samples short of whole bits may be the real reply sliced two samples early. A short pair
    // before empty chips is real where bit 55 is sure and bit 56 empty. When both entries read
    // so, the copy's bit 55 took part of the last chip, which needs a start short of whole bits.
    // Under a stronger reply a low-confidence bit marks the weaker reply's own chips, at the
    // earlier entry's bit k-1 or at the later entry's bit 55.
    assign pair_decided = !pair_full ? (earlier_ends != later_ends) :
                          long_pair ? !(later_end_low && pair_two_short) :
                          empty_after ? (earlier_ends || later_ends) :
                          (head_low != later_last_low);
    assign earlier_real = !pair_full ? earlier_ends :
                          long_pair ? later_end_low :
                          empty_after ? ((earlier_ends != later_ends) ? earlier_ends : pair_short) :
                          head_low;
    assign work_is_copy = pair_decided ? (partner_later != earlier_real) :
                          (work_under != probe_under) ? work_under :
                          (work_under || (work_level == probe_level)) ? partner_later :
                          (work_level < probe_level);

    // A copy's bits on empty chips read low-confidence from its first or its last bit on. It passes
    // only by inverting some of them, by the repair or, for format 11, as the code of its remainder.
    assign head_run = {3'd0, own_head_low & {&own_head_low[3:0], &own_head_low[2:0], &own_head_low[1:0], own_head_low[0], 1'b1}};
    assign tail_run = {3'd0, own_tail_low & {&own_tail_low[3:0], &own_tail_low[2:0], &own_tail_low[1:0], own_tail_low[0], 1'b1}};

    // Bits 51 to 55 and 107 to 111 lie 7 minus their low three bits from the end
    assign tail_first = work_long ? 7'd107 : 7'd51;
    assign first_at_head = (repair_first < 7'd5) && head_run[repair_first[2:0]];
    assign second_at_head = (repair_second < 7'd5) && head_run[repair_second[2:0]];
    assign first_at_tail = (repair_first >= tail_first) && tail_run[~repair_first[2:0]];
    assign second_at_tail = (repair_second >= tail_first) && tail_run[~repair_second[2:0]];
    assign flips_at_end = repair_found && (repair_flips != 2'd0)
                       && ((first_at_head && ((repair_flips == 2'd1) || second_at_head))
                           || (first_at_tail && ((repair_flips == 2'd1) || second_at_tail)));
    assign code_at_end = remainder_passes && code_format && (remainder[6:0] != 7'd0) && (remainder[6:5] == 2'd0)
                      && ((remainder[4:0] & ~tail_run[4:0]) == 5'd0);
    assign end_copy = !work_shifted && !work_b_passed && (flips_at_end || code_at_end);

    // Two slots of one reply slice every bit alike, so an entry whose own bits pass is not the copy
    // when a compared position differs, or when its partner is a copy already. The other entry is
    // then the copy if its bits failed.
    assign partner_copy = probe[F_SHIFTED];
    assign compare_agree = (compare_differs == 6'd0);
    assign work_copy_pair = copy_found && (partner_copy ? (work_is_copy && !parity_good) :
                                           compare_agree ? work_is_copy : (!parity_good && (probe_pok || work_is_copy)));
    assign partner_copy_pair = copy_found && !partner_copy
                            && (compare_agree ? !work_is_copy : (!probe_pok && (parity_good || !work_is_copy)));

    // Parity check and repair
    assign reply_length = work_long ? 7'd112 : 7'd56;
    assign bit_position = {step, bit_index};
    assign check_clear = (state == S_EVENT_END) || (state == S_SCAN_ACT);
    assign check_valid = (state == S_CHECK_BIT) && (bit_position < reply_length);

    parity_check u_check (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .clear          (check_clear),
        .bit_valid      (check_valid),
        .bit_value      (check_bits[bit_index]),
        .bit_conf       (check_conf[bit_index]),
        .bit_position   (bit_position),
        .remainder      (remainder),
        .low_count      (low_count),
        .list_count     (list_count),
        .list_positions (list_positions)
    );

    // Take the downlink format from the first byte, since it decides which remainders pass
    clock_gate u_gate_format (
        .clk       (clk),
        .enable    ((state == S_CHECK_SHIFT) && (step == 4'd0)),
        .scan_en   (scan_en),
        .gated_clk (format_clk)
    );

    always @(posedge format_clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_format <= 5'd0;
        end else begin
            reply_format <= {store_out_bits[0], store_out_bits[1], store_out_bits[2], store_out_bits[3], store_out_bits[4]};
        end
    end

    assign address_format = (reply_format == 5'd0) || (reply_format == 5'd4) || (reply_format == 5'd5)
                         || (reply_format == 5'd16) || (reply_format == 5'd20) || (reply_format == 5'd21)
                         || (reply_format[4:3] == 2'b11);
    assign code_format = (reply_format == 5'd11);
    assign confirm_format = (reply_format == 5'd11) || (reply_format == 5'd17) || (reply_format == 5'd18);
    assign remainder_passes = (remainder[23:7] == 17'd0) && (code_format || (remainder[6:0] == 7'd0));

    // Start the search, or for an address format the table lookup that comes before it
    assign repair_search = repair_enable && (list_count != 5'd0) && (list_count <= 5'd16);
    assign repair_start = (state == S_REPAIR_START) && !remainder_passes && (address_format || repair_search);

    parity_repair u_repair (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .clear           (check_clear),
        .start           (repair_start),
        .search          (repair_search),
        .long            (work_long),
        .address_format  (address_format),
        .code_format     (code_format),
        .remainder       (remainder),
        .list_count      (list_count),
        .list_positions  (list_positions),
        .busy            (repair_busy),
        .found           (repair_found),
        .flips           (repair_flips),
        .first_position  (repair_first),
        .second_position (repair_second),
        .source          (repair_source),
        .key             (repair_key),
        .key_listed      (key_listed)
    );

    assign parity_good = remainder_passes || repair_found;
    assign parity_source = repair_found ? repair_source : {1'b0, remainder_passes && (remainder[6:0] != 7'd0)};

    // Confirm the address of a format 11, 17 or 18 message with good parity as it is pushed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            confirm <= 1'b0;
        end else begin
            confirm <= (state == S_EMIT_END) && want_message && check_good && confirm_format;
        end
    end

    genvar a;
    generate
        for (a = 0; a < 24; a = a + 1) begin : g_address
            assign confirm_address[23 - a] = pass_a_bits[8 + a];
        end
    endgenerate

    address_table u_addresses (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .key        (repair_key),
        .key_listed (key_listed),
        .confirm    (confirm),
        .address    (confirm_address)
    );

    assign shifted_copy = work_shifted || copy_now;
    assign check_good = parity_good && !shifted_copy;

    // Queue at its finish a reply that needs no pass, and an under reply whose own bits pass
    assign first_message = check_good && (work_under || (!work_overlapped && !work_b_passed)) && !partner_waits;

    // Test the ring margin a cycle ahead for both window starts, and for an index one higher in case a vector arrives meanwhile
    // The margin t0 + 1536 - N is short when it is below 32 as a signed 16-bit value, which is
    // the offset sum below 0x8020 for the window without a lead-in and 80 higher with one.
    assign margin_offset = work_start - vector_index[15:0] + 16'h8600;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            margin_bit <= 1'b0;
            plain_short <= 1'b0;
            plain_short_soon <= 1'b0;
            lead_short <= 1'b0;
            lead_short_soon <= 1'b0;
        end else begin
            margin_bit <= vector_index[0];
            plain_short <= margin_offset < 16'h8020;
            plain_short_soon <= (margin_offset != 16'h0000) && (margin_offset < 16'h8021);
            lead_short <= (margin_offset >= 16'h0050) && (margin_offset < 16'h8070);
            lead_short_soon <= (margin_offset >= 16'h0051) && (margin_offset < 16'h8071);
        end
    end

    assign vector_moved = vector_index[0] != margin_bit;
    assign window_short = best_lead ? (vector_moved ? lead_short_soon : lead_short)
                                    : (vector_moved ? plain_short_soon : plain_short);

    // An open whose partition holds a stronger reply whole bits away can be a shifted false start
    assign event_shadowed = aligned_max > header_level;

    // Lowest weaker reply still to take the aligned level
    always @(*) begin
        aligned_next = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (aligned_mask[i]) begin
                aligned_next = i[3:0];
            end
        end
    end

    // Engine state
    assign engine_free = !pass_busy && !pass_running && !merge_pending;
    assign can_serve = work_fin && work_pok && pass_enable;

    // Hold back an A that has had a pass or a skip until every A has been offered its first pair
    assign work_further = work_served && !offer_further;
    assign work_waits = (stronger_active && (work_overlapped || work_under || !work_pok)) || marker_pending || partner_waits;

    // Hold a reply marked overlapped until the stronger reply that marked it has an entry. That reply
    // posts its open event up to 40 vectors after the weaker one's last bit.
    assign marker_age = vector_index[15:0] - work_start;
    assign marker_pending = work_overlapped && (marker_age < ((work_long || (work_count > 7'd56)) ? 16'd1280 : 16'd720));

    // Rebuild a full vector index from its low 16 bits
    // Compare the low half a cycle ahead, while the start in use is already stable
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_low <= 16'd0;
            time_wrapped <= 1'b0;
            time_high <= 16'd0;
        end else begin
            time_low <= (state == S_DISPATCH_B) ? probe_start : work_start;
            time_wrapped <= ((state == S_DISPATCH_B) ? probe_start : work_start) > vector_index[15:0];
            time_high <= vector_index[31:16];
        end
    end

    assign time_full = {time_high - {15'd0, time_wrapped}, time_low};

    // Message words, first bit on air in the top bit, taken from the shared bit register
    assign emit_byte = ((step >= 4'd7) && !work_long) ? 8'd0 : emit_bits;

    genvar w;
    generate
        for (w = 0; w < 64; w = w + 1) begin : g_word1
            assign msg_word1[63 - w] = pass_a_bits[w];
        end
        for (w = 0; w < 48; w = w + 1) begin : g_word2
            assign msg_word2[63 - w] = pass_a_bits[64 + w];
        end
    endgenerate

    assign msg_word2[15:0] = 16'd0;

    // The first word is read by the queue only in the push cycle, so it is not registered
    always @(*) begin
        msg_word0 = {
            time_full, work_beam, low_count,
            (repair_found && !shifted_copy) ? repair_flips : 2'd0,
            check_good, work_long, work_b_passed, work_under, work_overlapped,
            2'd0, check_good ? parity_source : 2'd0, work_level
        };
    end

    // Share one register between A's pass bits and the message bits, since the hub takes the pass fields at pass_start
    clock_gate u_gate_pass_a (
        .clk       (clk),
        .enable    ((state == S_DISPATCH_A) || (state == S_EMIT)),
        .scan_en   (scan_en),
        .gated_clk (pass_a_clk)
    );

    always @(posedge pass_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_a_bits <= 112'd0;
        end else begin
            pass_a_bits <= {(state == S_EMIT) ? emit_byte : store_out_bits, pass_a_bits[111:8]};
        end
    end

    clock_gate u_gate_pass_b (
        .clk       (clk),
        .enable    (state == S_DISPATCH_B),
        .scan_en   (scan_en),
        .gated_clk (pass_b_clk)
    );

    always @(posedge pass_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_b_bits <= 112'd0;
        end else begin
            pass_b_bits <= {probe_has_bits ? store_out_bits : 8'd0, pass_b_bits[111:8]};
        end
    end

    clock_gate u_gate_pass_a_time (
        .clk       (clk),
        .enable    (state == S_DISPATCH_A),
        .scan_en   (scan_en),
        .gated_clk (pass_a_time_clk)
    );

    always @(posedge pass_a_time_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_a_time <= 32'd0;
            pass_a_long <= 1'b0;
        end else begin
            pass_a_time <= time_full;
            pass_a_long <= work_long;
        end
    end

    clock_gate u_gate_pass_b_time (
        .clk       (clk),
        .enable    (state == S_DISPATCH_END),
        .scan_en   (scan_en),
        .gated_clk (pass_b_time_clk)
    );

    always @(posedge pass_b_time_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_b_time <= 32'd0;
            pass_b_long <= 1'b0;
            pass_b_count <= 8'd0;
        end else begin
            pass_b_time <= time_full;
            pass_b_long <= probe_long | probe_under | (probe_count < 7'd5) | (probe_count > 7'd56);
            pass_b_count <= {1'b0, probe_count};
        end
    end

    // Pass completion
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_completed <= 1'b0;
        end else begin
            pass_completed <= pass_done;
        end
    end

    // Probe follows the read port every cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe <= {WIDTH{1'b0}};
            probe_index <= 4'd0;
        end else begin
            probe <= read_record;
            probe_index <= read_index;
        end
    end

    assign event_take = event_valid && event_ready;

    // Take the event header in the idle state
    assign header_take = (state == S_IDLE) && event_take;

    clock_gate u_gate_header (
        .clk       (clk),
        .enable    (header_take),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_kind <= 2'd0;
            header_under <= 1'b0;
            header_overlapped <= 1'b0;
            header_long <= 1'b0;
            header_beam <= 2'd0;
            header_count <= 7'd0;
            header_level <= 10'd0;
            header_last <= 1'b0;
            header_quad <= 2'd0;
            header_start <= 16'd0;
        end else begin
            header_kind <= event_data[63:62];
            header_under <= event_data[58];
            header_overlapped <= event_data[57];
            header_long <= event_data[56];
            header_beam <= event_data[55:54];
            header_count <= event_data[52:46];
            header_level <= event_data[41:32];
            header_last <= event_last;
            header_quad <= event_quad;
            header_start <= event_data[15:0];
        end
    end

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            read_purpose <= READ_SWEEP;
            event_ready <= 1'b0;
            drain_to_end <= 1'b0;
            work_index <= 4'd0;
            bits_entry <= 4'd0;
            work_busy <= 1'b0;
            work_start <= 16'd0;
            work_level <= 10'd0;
            work_beam <= 4'd0;
            work_opened <= 4'd0;
            work_finished <= 4'd0;
            work_long <= 1'b0;
            work_count <= 7'd0;
            work_under <= 1'b0;
            work_overlapped <= 1'b0;
            work_pok <= 1'b0;
            work_paired <= 16'd0;
            work_msg_done <= 1'b0;
            work_b_passed <= 1'b0;
            work_has_bits <= 1'b0;
            work_range_lo <= 7'd0;
            work_range_hi <= 7'd0;
            work_partner <= 4'd0;
            work_linked <= 1'b0;
            work_shifted <= 1'b0;
            work_shadowed <= 1'b0;
            probe_valid <= 1'b0;
            scan_count <= 5'd0;
            read_index <= 4'd0;
            match_found <= 1'b0;
            match_index <= 4'd0;
            free_found <= 1'b0;
            free_index <= 4'd0;
            aligned_max <= 10'd0;
            aligned_best <= 4'd0;
            aligned_mask <= 16'd0;
            align_source <= 4'd0;
            copy_pending <= 1'b0;
            copy_index <= 4'd0;
            copy_now <= 1'b0;
            mark_partner <= 1'b0;
            partner_waits <= 1'b0;
            partner_turn <= 1'b0;
            compare_on <= 1'b0;
            partner_later <= 1'b0;
            compare_base <= 4'd0;
            best_found <= 1'b0;
            stronger_active <= 1'b0;
            weaker_pending <= 1'b0;
            dispatch_request <= 1'b0;
            tried <= 16'd0;
            offer_crossed <= 1'b0;
            crossed_seen <= 1'b0;
            offer_further <= 1'b0;
            further_seen <= 1'b0;
            work_served <= 1'b0;
            pick_found <= 1'b0;
            sweep_pointer <= 4'd0;
            sweep_turn <= 1'b0;
            scan_urgent <= 1'b0;
            scan_follow <= 1'b0;
            skip_pair <= 1'b0;
            follow_valid <= 1'b0;
            follow_index <= 4'd0;
            step <= 4'd0;
            bit_index <= 3'd0;
            word_index <= 2'd0;
            final_check <= 1'b0;
            want_message <= 1'b0;
            apply_repair <= 1'b0;
            pass_running <= 1'b0;
            merge_pending <= 1'b0;
            pass_b_entry <= 4'd0;
            msg_push <= 1'b0;
            pass_start <= 1'b0;
            pass_skip <= 1'b0;
            table_full <= 1'b0;
        end else begin
            msg_push <= 1'b0;
            pass_start <= 1'b0;
            pass_skip <= 1'b0;
            table_full <= 1'b0;
            if (pass_done) begin
                merge_pending <= 1'b1;
            end

            case (state)
                S_IDLE: begin
                    if (event_take) begin
                        event_ready <= 1'b0;
                        state <= S_HEADER;

                        // Evaluate the dispatch rule again once the event is taken in
                        dispatch_request <= 1'b1;
                        tried <= 16'd0;
                        offer_crossed <= 1'b0;
                        crossed_seen <= 1'b0;
                        offer_further <= 1'b0;
                        further_seen <= 1'b0;
                    end else if (merge_pending) begin
                        read_index <= pass_b_entry;
                        read_purpose <= READ_MERGE;
                        state <= S_READ;
                    end else if (dispatch_request && engine_free && pass_enable) begin
                        // Look for the next stronger reply to offer a pass, ahead of the next event
                        scan_count <= 5'd0;
                        read_index <= 4'd0;
                        probe_valid <= 1'b0;
                        pick_found <= 1'b0;
                        state <= S_PICK;
                    end else if (event_valid && !sweep_turn) begin
                        event_ready <= 1'b1;
                    end else begin
                        read_purpose <= READ_SWEEP;
                        sweep_turn <= 1'b0;
                        state <= S_READ;
                        scan_urgent <= 1'b0;
                        scan_follow <= 1'b0;
                        if (follow_valid) begin
                            // Look at a newly finished reply before going on round the table
                            read_index <= follow_index;
                            scan_follow <= 1'b1;
                            follow_valid <= 1'b0;
                        end else begin
                            read_index <= sweep_pointer;
                        end
                    end
                end

                S_HEADER: begin
                    // Give the sweep one step after every event so that it keeps up under load
                    sweep_turn <= 1'b1;
                    scan_count <= 5'd0;
                    read_index <= 4'd0;
                    probe_valid <= 1'b0;
                    match_found <= 1'b0;
                    free_found <= 1'b0;
                    aligned_max <= 10'd0;
                    aligned_mask <= 16'd0;
                    drain_to_end <= 1'b0;
                    if (header_kind == 2'd3) begin
                        state <= header_last ? S_IDLE : S_DRAIN;
                    end else begin
                        state <= S_FIND;
                    end
                end

                S_FIND: begin
                    // Look for the entry of this reply, and for a free one
                    probe_valid <= (scan_count < 5'd16);
                    read_index <= read_index + 4'd1;
                    scan_count <= scan_count + 5'd1;
                    if (late_event_match && !match_found) begin
                        match_found <= 1'b1;
                        match_index <= late_index;
                    end
                    if (late_valid && !late_busy && !free_found) begin
                        free_found <= 1'b1;
                        free_index <= late_index;
                    end
                    if (late_aligned && (late_level > aligned_max)) begin
                        aligned_max <= late_level;
                        aligned_best <= late_index;
                    end
                    if (late_aligned) begin
                        aligned_mask[late_index] <= 1'b1;
                    end
                    if (scan_count == 5'd17) begin
                        state <= S_FIND_END;
                    end
                end

                S_FIND_END: begin
                    read_index <= match_index;
                    read_purpose <= READ_UPDATE;
                    align_source <= match_found ? match_index : free_index;
                    if (match_found) begin
                        state <= S_READ;
                    end else if (header_kind != KIND_OPEN) begin
                        state <= header_last ? S_IDLE : S_DRAIN;
                    end else if (free_found) begin
                        work_index <= free_index;
                        bits_entry <= free_index;
                        work_busy <= 1'b1;
                        work_start <= header_start;
                        work_level <= header_level;
                        work_beam <= {header_quad, header_beam};
                        work_opened <= quad_bit;
                        work_finished <= 4'd0;
                        work_long <= header_long;
                        work_count <= header_count;
                        work_under <= 1'b0;
                        work_overlapped <= 1'b0;
                        work_pok <= 1'b0;
                        work_paired <= 16'd0;
                        work_msg_done <= 1'b0;
                        work_b_passed <= 1'b0;
                        work_has_bits <= 1'b0;
                        work_range_lo <= 7'd127;
                        work_range_hi <= 7'd0;
                        work_partner <= aligned_best;
                        work_linked <= (aligned_max != 10'd0);
                        work_shifted <= 1'b0;
                        work_shadowed <= event_shadowed;
                        state <= S_WRITE;
                    end else begin
                        table_full <= 1'b1;
                        aligned_mask <= 16'd0;
                        state <= S_IDLE;
                    end
                end

                S_READ: begin
                    // Load the working record, then go on by the purpose of the read
                    work_index <= read_index;
                    bits_entry <= read_index;
                    work_busy <= read_record[F_BUSY];
                    work_start <= read_record[F_START +: 16];
                    work_level <= read_record[F_LEVEL +: 10];
                    work_beam <= read_record[F_BEAM +: 4];
                    work_opened <= read_record[F_OPENED +: 4];
                    work_finished <= read_record[F_FINISHED +: 4];
                    work_long <= read_record[F_LONG];
                    work_count <= read_record[F_COUNT +: 7];
                    work_under <= read_record[F_UNDER];
                    work_overlapped <= read_record[F_OVERLAPPED];
                    work_pok <= read_record[F_POK];
                    work_paired <= read_record[F_PAIRED +: 16];
                    work_msg_done <= read_record[F_MSG_DONE];
                    work_b_passed <= read_record[F_B_PASSED];
                    work_has_bits <= read_record[F_HAS_BITS];
                    work_range_lo <= read_record[F_RANGE_LO +: 7];
                    work_range_hi <= read_record[F_RANGE_HI +: 7];
                    work_partner <= read_record[F_PARTNER +: 4];
                    work_linked <= read_record[F_LINKED];
                    work_shifted <= read_record[F_SHIFTED];
                    work_shadowed <= read_record[F_SHADOWED];
                    step <= 4'd0;
                    scan_count <= 5'd0;
                    probe_valid <= 1'b0;
                    best_found <= 1'b0;
                    stronger_active <= 1'b0;
                    weaker_pending <= 1'b0;
                    work_served <= 1'b0;
                    partner_waits <= 1'b0;
                    case (read_purpose)
                        READ_MERGE: begin
                            state <= S_MERGE;
                        end
                        READ_UPDATE: begin
                            state <= S_UPDATE;
                        end
                        READ_ALIGN: begin
                            // Mark a shifted copy that a check found, else link the entry to the opened reply
                            if (copy_pending) begin
                                work_shifted <= 1'b1;
                                copy_pending <= 1'b0;
                            end else begin
                                if (!read_record[F_LINKED]) begin
                                    work_partner <= align_source;
                                    work_linked <= 1'b1;
                                end
                                aligned_mask[read_index] <= 1'b0;
                            end
                            state <= S_WRITE;
                        end
                        default: begin
                            read_index <= 4'd0;
                            state <= S_SCAN_GATE;
                        end
                    endcase
                end

                S_PICK: begin
                    // Take the untried stronger reply that finished first, then scan it for a weaker target
                    probe_valid <= (scan_count < 5'd16);
                    read_index <= read_index + 4'd1;
                    scan_count <= scan_count + 5'd1;
                    if (late_pick) begin
                        pick_found <= 1'b1;
                    end
                    if (scan_count == 5'd17) begin
                        read_purpose <= READ_SWEEP;
                        scan_urgent <= 1'b1;
                        scan_follow <= 1'b0;
                        if (late_pick) begin
                            read_index <= late_index;
                            tried[late_index] <= 1'b1;
                            state <= S_READ;
                        end else if (pick_found) begin
                            read_index <= pick_index;
                            tried[pick_index] <= 1'b1;
                            state <= S_READ;
                        end else if (further_seen && !offer_further) begin
                            // Offer the further direct pairs once every A has been offered its first
                            offer_further <= 1'b1;
                            further_seen <= 1'b0;
                            tried <= 16'd0;
                            scan_urgent <= 1'b0;
                            state <= S_IDLE;
                        end else if (crossed_seen && !offer_crossed) begin
                            // Offer the crossed pairs once no direct pair is left
                            offer_crossed <= 1'b1;
                            offer_further <= 1'b1;
                            crossed_seen <= 1'b0;
                            tried <= 16'd0;
                            scan_urgent <= 1'b0;
                            state <= S_IDLE;
                        end else begin
                            dispatch_request <= 1'b0;
                            scan_urgent <= 1'b0;
                            state <= S_IDLE;
                        end
                    end
                end

                S_SCAN_GATE: begin
                    // Scan only finished entries, from the registered record to keep the read path short
                    probe_valid <= 1'b0;
                    scan_count <= 5'd0;
                    read_index <= 4'd0;
                    if (work_busy && work_fin) begin
                        state <= S_SCAN;
                    end else begin
                        sweep_pointer <= (scan_urgent || scan_follow) ? sweep_pointer : sweep_pointer + 4'd1;
                        state <= S_IDLE;
                    end
                end

                S_UPDATE: begin
                    drain_to_end <= 1'b1;
                    word_index <= 2'd0;
                    if (header_kind == KIND_OPEN) begin
                        // Join, keeping the beam and level of the strongest open that is not shadowed
                        work_opened <= work_opened | quad_bit;
                        if ({!event_shadowed, header_level} > {!work_shadowed, work_level}) begin
                            work_level <= header_level;
                            work_beam <= {header_quad, header_beam};
                            work_shadowed <= event_shadowed;
                        end
                        if (!work_linked && (aligned_max != 10'd0)) begin
                            work_partner <= aligned_best;
                            work_linked <= 1'b1;
                        end
                        state <= S_WRITE;
                    end else if (header_quad == work_beam[3:2]) begin
                        // Take bits and flags only from the partition of the highest level, and keep a
                        // length that a pass has re-decoded
                        work_count <= header_count;
                        if (work_range_lo != 7'd0) begin
                            work_long <= header_long;
                        end
                        work_under <= header_under;
                        work_overlapped <= header_overlapped;
                        work_has_bits <= 1'b1;
                        state <= S_LOAD_WAIT;
                    end else begin
                        state <= S_DRAIN;
                    end
                end

                S_LOAD_WAIT: begin
                    step <= 4'd0;
                    if (event_valid) begin
                        state <= S_LOAD_SHIFT;
                    end
                end

                S_LOAD_SHIFT: begin
                    // Shift the word in a byte at a time and take it with its last byte
                    step <= step + 4'd1;
                    event_ready <= (step == load_last - 4'd1);
                    if (step == load_last) begin
                        word_index <= word_index + 2'd1;
                        state <= (word_index == 2'd3) ? S_EVENT_END : S_LOAD_WAIT;
                    end
                end

                S_DRAIN: begin
                    if (event_take) begin
                        event_ready <= 1'b0;
                        if (event_last) begin
                            state <= drain_to_end ? S_EVENT_END : S_IDLE;
                        end
                    end else begin
                        event_ready <= 1'b1;
                    end
                end

                S_EVENT_END: begin
                    step <= 4'd0;
                    bit_index <= 3'd0;
                    final_check <= 1'b0;
                    state <= S_WRITE;
                    if (header_kind == KIND_FINISH) begin
                        // Finish the entry once every partition that opened it has finished
                        work_finished <= work_finished | quad_bit;
                        if (((work_finished | quad_bit) & work_opened) == work_opened) begin
                            if (!work_has_bits) begin
                                work_msg_done <= 1'b1;
                            end else begin
                                read_index <= work_partner;
                                state <= S_CHECK_SHIFT;
                            end
                        end
                    end
                end

                S_CHECK_SHIFT: begin
                    bit_index <= 3'd0;
                    state <= S_CHECK_BIT;
                end

                S_CHECK_BIT: begin
                    bit_index <= bit_index + 3'd1;

                    // Judge the partner from its probed record once the distance is registered
                    if ((step == 4'd0) && (bit_index == 3'd4)) begin
                        compare_on <= work_linked && !work_shifted && !work_b_passed && probe_busy && probe_has_bits
                                   && probe_fin && !probe[F_B_PASSED] && late_whole_bits;
                        partner_waits <= work_linked && probe_busy && !(probe_has_bits && probe_fin);
                        partner_later <= !late_offset[15];
                        compare_base <= late_offset[15] ? (4'd8 + compare_shift) : (4'd8 - compare_shift);
                    end

                    // Turn the partner's bits by a byte in one idle bit cycle
                    if ((bit_index == 3'd5) && compare_on) begin
                        bits_entry <= work_partner;
                        partner_turn <= 1'b1;
                    end
                    if (bit_index == 3'd6) begin
                        bits_entry <= work_index;
                        partner_turn <= 1'b0;
                    end
                    if (bit_index == 3'd7) begin
                        step <= step + 4'd1;
                        state <= (step == 4'd13) ? S_REPAIR_START : S_CHECK_SHIFT;
                    end
                end

                S_REPAIR_START: begin
                    state <= S_REPAIR_WAIT;
                end

                S_REPAIR_WAIT: begin
                    // Decide the copy from the repair's result, which is final in the last cycle
                    copy_now <= end_copy || work_copy_pair;
                    mark_partner <= !end_copy && partner_copy_pair;
                    if (!repair_busy) begin
                        state <= S_EMIT_START;
                    end
                end

                S_EMIT_START: begin
                    compare_on <= 1'b0;
                    if (copy_now) begin
                        work_shifted <= 1'b1;
                    end
                    if (mark_partner) begin
                        copy_pending <= 1'b1;
                        copy_index <= work_partner;
                    end
                    // Decide the message, and leave the bits of a reply that will be checked again unrepaired
                    work_pok <= check_good;
                    if (final_check) begin
                        want_message <= check_good || (keep_failed && !work_under);
                        apply_repair <= !shifted_copy;
                        work_msg_done <= 1'b1;
                    end else begin
                        want_message <= first_message;
                        apply_repair <= first_message;
                        work_msg_done <= first_message;
                    end
                    step <= 4'd0;
                    state <= S_EMIT;
                end

                S_EMIT: begin
                    step <= step + 4'd1;
                    if (step == 4'd13) begin
                        state <= S_EMIT_END;
                    end
                end

                S_EMIT_END: begin
                    msg_push <= want_message;
                    if (!final_check) begin
                        follow_valid <= 1'b1;
                        follow_index <= work_index;
                    end
                    state <= S_WRITE;
                end

                S_SCAN: begin
                    // Find the strongest weaker target and any stronger reply still to come
                    probe_valid <= (scan_count < 5'd16);
                    read_index <= read_index + 4'd1;
                    scan_count <= scan_count + 5'd1;
                    if (late_best) begin
                        best_found <= 1'b1;
                    end
                    if (late_stronger_active) begin
                        stronger_active <= 1'b1;
                    end
                    if (late_weaker_pending) begin
                        weaker_pending <= 1'b1;
                    end
                    if (late_weaker_target && late_crossed && !offer_crossed && scan_urgent) begin
                        crossed_seen <= 1'b1;
                    end
                    if (late_partner_waits) begin
                        partner_waits <= 1'b1;
                    end
                    if (late_other && late_paired) begin
                        work_served <= 1'b1;
                    end
                    if (scan_count == 5'd17) begin
                        state <= S_SCAN_ACT;
                    end
                end

                S_SCAN_ACT: begin
                    sweep_pointer <= (scan_urgent || scan_follow) ? sweep_pointer : sweep_pointer + 4'd1;
                    step <= 4'd0;
                    bit_index <= 3'd0;
                    final_check <= 1'b1;
                    scan_count <= 5'd0;
                    probe_valid <= 1'b0;
                    read_index <= 4'd0;
                    if (scan_urgent && can_serve && best_found && engine_free && work_further) begin
                        further_seen <= 1'b1;
                    end
                    if (scan_urgent && can_serve && best_found && engine_free && !work_further) begin
                        state <= S_SKIP_TEST;
                    end else if (!work_msg_done && !work_b_busy && !work_waits) begin
                        // Drop a failed reply found under another that no pass confirmed, else check it again for its message
                        if (work_under && !work_pok && !work_b_passed) begin
                            work_msg_done <= 1'b1;
                            state <= S_WRITE;
                        end else begin
                            read_index <= work_partner;
                            state <= S_CHECK_SHIFT;
                        end
                    end else if (work_msg_done && !work_b_busy
                                 && (!work_pok || !pass_enable || (!best_found && !weaker_pending))) begin
                        // Free the entry once no pass can still use it as the stronger reply
                        work_busy <= 1'b0;
                        state <= S_UNLINK;
                    end else begin
                        state <= S_IDLE;
                    end
                end

                S_SKIP_TEST: begin
                    // Skip a pass whose first samples would be overwritten before they are read
                    step <= 4'd0;
                    if (window_short) begin
                        pass_skip <= 1'b1;
                        read_index <= best_index;
                        state <= S_DISPATCH_B_READ;
                    end else begin
                        state <= S_DISPATCH_A;
                    end
                end

                S_DISPATCH_A: begin
                    step <= step + 4'd1;
                    if (step == 4'd13) begin
                        read_index <= best_index;
                        state <= S_DISPATCH_B_READ;
                    end
                end

                S_DISPATCH_B_READ: begin
                    step <= 4'd0;
                    skip_pair <= pass_skip;
                    state <= S_DISPATCH_B_CHECK;
                end

                S_DISPATCH_B_CHECK: begin
                    bits_entry <= probe_index;
                    if (skip_pair) begin
                        state <= S_SKIP_PAIR;
                    end else begin
                        state <= S_DISPATCH_B;
                    end
                end

                S_SKIP_PAIR: begin
                    // Record the skipped pair in B so that it is not tried again
                    bits_entry <= work_index;
                    state <= S_IDLE;
                end

                S_DISPATCH_B: begin
                    step <= step + 4'd1;
                    if (step == 4'd13) begin
                        state <= S_DISPATCH_END;
                    end
                end

                S_DISPATCH_END: begin
                    // Write B as busy and paired with A
                    pass_start <= 1'b1;
                    pass_running <= 1'b1;
                    pass_b_entry <= probe_index;
                    bits_entry <= work_index;
                    state <= S_IDLE;
                end

                S_UNLINK: begin
                    // Clear the freed entry from every pair mask before it is used again
                    probe_valid <= (scan_count != 5'd16);
                    read_index <= read_index + 4'd1;
                    scan_count <= scan_count + 5'd1;
                    if (scan_count == 5'd16) begin
                        step <= 4'd0;
                        state <= work_has_bits ? S_CLEAR : S_WRITE;
                    end
                end

                S_MERGE: begin
                    // Take the re-decoded bits and remember their range for later events
                    step <= step + 4'd1;
                    if (pass_result_any && !work_pok) begin
                        if (work_range_lo == 7'd127) begin
                            work_range_lo <= pass_result_first;
                        end
                        work_range_hi <= pass_result_last;
                        if (pass_result_first == 7'd0) begin
                            work_long <= pass_result_bits[0];
                        end
                    end
                    if (step == 4'd13) begin
                        work_b_passed <= 1'b1;
                        merge_pending <= 1'b0;
                        pass_running <= 1'b0;
                        dispatch_request <= 1'b1;
                        tried <= 16'd0;
                        offer_crossed <= 1'b0;
                        crossed_seen <= 1'b0;
                        offer_further <= 1'b0;
                        further_seen <= 1'b0;
                        state <= S_WRITE;
                    end
                end

                S_WRITE: begin
                    // Link each entry found whole bits from the opened one, or mark the copy that a check found
                    if (aligned_mask != 16'd0) begin
                        read_index <= aligned_next;
                        read_purpose <= READ_ALIGN;
                        state <= S_READ;
                    end else if (copy_pending) begin
                        read_index <= copy_index;
                        read_purpose <= READ_ALIGN;
                        state <= S_READ;
                    end else begin
                        state <= S_IDLE;
                    end
                end

                S_CLEAR: begin
                    // Clear the bits of a freed entry so that it starts empty
                    step <= step + 4'd1;
                    if (step == 4'd13) begin
                        work_has_bits <= 1'b0;
                        state <= S_WRITE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

endmodule
