// Band centre hub

module hub (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // partition 0
    output wire         q0_win_rd_req,
    output wire [1:0]   q0_win_rd_bank,
    output wire [8:0]   q0_win_rd_row,
    output wire         q0_win_wr_req,
    output wire [1:0]   q0_win_wr_bank,
    output wire [8:0]   q0_win_wr_row,
    output wire [63:0]  q0_win_wr_data,
    input  wire [63:0]  q0_win_rd_data,
    input  wire         q0_win_rd_valid,
    input  wire         q0_evt_valid,
    input  wire         q0_evt_last,
    input  wire [63:0]  q0_evt_data,
    output wire         q0_evt_ready,
    output wire         q0_cfg_req,
    input  wire [31:0]  q0_cfg_rdata,
    input  wire         q0_cfg_ack,

    // partition 1
    output wire         q1_win_rd_req,
    output wire [1:0]   q1_win_rd_bank,
    output wire [8:0]   q1_win_rd_row,
    output wire         q1_win_wr_req,
    output wire [1:0]   q1_win_wr_bank,
    output wire [8:0]   q1_win_wr_row,
    output wire [63:0]  q1_win_wr_data,
    input  wire [63:0]  q1_win_rd_data,
    input  wire         q1_win_rd_valid,
    input  wire         q1_evt_valid,
    input  wire         q1_evt_last,
    input  wire [63:0]  q1_evt_data,
    output wire         q1_evt_ready,
    output wire         q1_cfg_req,
    input  wire [31:0]  q1_cfg_rdata,
    input  wire         q1_cfg_ack,

    // partition 2
    output wire         q2_win_rd_req,
    output wire [1:0]   q2_win_rd_bank,
    output wire [8:0]   q2_win_rd_row,
    output wire         q2_win_wr_req,
    output wire [1:0]   q2_win_wr_bank,
    output wire [8:0]   q2_win_wr_row,
    output wire [63:0]  q2_win_wr_data,
    input  wire [63:0]  q2_win_rd_data,
    input  wire         q2_win_rd_valid,
    input  wire         q2_evt_valid,
    input  wire         q2_evt_last,
    input  wire [63:0]  q2_evt_data,
    output wire         q2_evt_ready,
    output wire         q2_cfg_req,
    input  wire [31:0]  q2_cfg_rdata,
    input  wire         q2_cfg_ack,

    // partition 3
    output wire         q3_win_rd_req,
    output wire [1:0]   q3_win_rd_bank,
    output wire [8:0]   q3_win_rd_row,
    output wire         q3_win_wr_req,
    output wire [1:0]   q3_win_wr_bank,
    output wire [8:0]   q3_win_wr_row,
    output wire [63:0]  q3_win_wr_data,
    input  wire [63:0]  q3_win_rd_data,
    input  wire         q3_win_rd_valid,
    input  wire         q3_evt_valid,
    input  wire         q3_evt_last,
    input  wire [63:0]  q3_evt_data,
    output wire         q3_evt_ready,
    output wire         q3_cfg_req,
    input  wire [31:0]  q3_cfg_rdata,
    input  wire         q3_cfg_ack,

    // shared configuration bus
    output wire         quad_cfg_we,
    output wire [7:0]   quad_cfg_addr,
    output wire [31:0]  quad_cfg_wdata,

    // merged events
    output wire         event_valid,
    output wire         event_last,
    output wire [63:0]  event_data,
    output wire [1:0]   event_quad,
    input  wire         event_ready,

    // configuration access
    input  wire         cfg_start,
    input  wire [1:0]   cfg_quad,
    input  wire         cfg_broadcast,
    input  wire         cfg_write,
    input  wire [7:0]   cfg_index,
    input  wire [31:0]  cfg_value,
    output wire         cfg_done,
    output wire [31:0]  cfg_result,

    // pass command and result
    input  wire         pass_start,
    input  wire [31:0]  pass_a_time,
    input  wire         pass_a_long,
    input  wire [111:0] pass_a_bits,
    input  wire [31:0]  pass_b_time,
    input  wire         pass_b_long,
    input  wire [111:0] pass_b_bits,
    input  wire [7:0]   pass_b_count,
    input  wire [7:0]   pass_conf,
    output wire         pass_busy,
    output wire         pass_done,
    output wire [111:0] pass_result_bits,
    output wire [111:0] pass_result_conf,
    output wire         pass_result_any,
    output wire [6:0]   pass_result_first,
    output wire [6:0]   pass_result_last,
    output wire [15:0]  pass_cycles,

    // ring reservation
    input  wire         ring_reserve,
    input  wire [1:0]   ring_reserve_bank,

    // signature store read
    input  wire         sig_read,
    input  wire [7:0]   sig_index,
    output wire         sig_done,
    output wire         sig_error,
    output wire [63:0]  sig_value,

    // signature SRAM port
    output wire         sig_mem_enable,
    output wire         sig_mem_write,
    output wire [7:0]   sig_mem_addr,
    output wire [63:0]  sig_mem_wdata,
    input  wire [63:0]  sig_mem_rdata
);

    wire         launch_rd_req;
    wire [1:0]   launch_rd_bank;
    wire [8:0]   launch_rd_row;
    wire         launch_wr_req;
    wire         launch_wr_load;
    wire         launch_wr_skid;
    wire         skid_load;
    wire [1:0]   launch_wr_bank;
    wire [8:0]   launch_wr_row;
    wire         next_pulse;
    wire         next_estimate;
    wire         next_estimate_first;
    wire         next_chip;
    wire         next_chip_first;
    wire         chip_shift;
    wire         signature_load;
    wire [2:0]   signature_word_index;
    wire         signature_swap;
    wire         drain_start;
    wire [4:0]   drain_segment;
    wire         segment_done;
    wire         estimate_write_enable;
    wire [7:0]   estimate_write_address;
    wire [63:0]  estimate_write_data;
    wire         weight_load;
    wire         chip_load;
    wire [6:0]   chip_bit;
    wire         chip_second;
    wire         combiner_busy;
    wire [415:0] estimate_sum;
    wire [447:0] chip_sum;

    // Launch the write address once for all four partitions
    // Every lane writes the same ring address in the same cycle, so one
    // register drives the four partitions' pins.
    wire        write_address_clk;
    reg  [1:0]  write_bank;
    reg  [8:0]  write_row;

    clock_gate u_write_address_gate (.clk(clk), .enable(launch_wr_load), .scan_en(scan_en), .gated_clk(write_address_clk));

    always @(posedge write_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 2'd0;
            write_row <= 9'd0;
        end else begin
            write_bank <= launch_wr_bank;
            write_row <= launch_wr_row;
        end
    end

    assign q0_win_wr_bank = write_bank;
    assign q0_win_wr_row = write_row;
    assign q1_win_wr_bank = write_bank;
    assign q1_win_wr_row = write_row;
    assign q2_win_wr_bank = write_bank;
    assign q2_win_wr_row = write_row;
    assign q3_win_wr_bank = write_bank;
    assign q3_win_wr_row = write_row;

    // Window lanes, one per partition
    window_lane u_lane0 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .launch_rd_req         (launch_rd_req),
        .launch_rd_bank        (launch_rd_bank),
        .launch_rd_row         (launch_rd_row),
        .launch_wr_req         (launch_wr_req),
        .launch_wr_load        (launch_wr_load),
        .launch_wr_skid        (launch_wr_skid),
        .win_rd_req            (q0_win_rd_req),
        .win_rd_bank           (q0_win_rd_bank),
        .win_rd_row            (q0_win_rd_row),
        .win_wr_req            (q0_win_wr_req),
        .win_wr_data           (q0_win_wr_data),
        .win_rd_data           (q0_win_rd_data),
        .win_rd_valid          (q0_win_rd_valid),
        .next_pulse            (next_pulse),
        .next_estimate         (next_estimate),
        .next_estimate_first   (next_estimate_first),
        .next_chip             (next_chip),
        .next_chip_first       (next_chip_first),
        .chip_shift            (chip_shift),
        .signature_load        (signature_load & (signature_word_index[2:1] == 2'd0)),
        .signature_half        (signature_word_index[0]),
        .signature_swap        (signature_swap),
        .signature_word        (sig_mem_rdata),
        .estimate_sum          (estimate_sum[103:0]),
        .chip_sum              (chip_sum[111:0])
    );

    window_lane u_lane1 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .launch_rd_req         (launch_rd_req),
        .launch_rd_bank        (launch_rd_bank),
        .launch_rd_row         (launch_rd_row),
        .launch_wr_req         (launch_wr_req),
        .launch_wr_load        (launch_wr_load),
        .launch_wr_skid        (launch_wr_skid),
        .win_rd_req            (q1_win_rd_req),
        .win_rd_bank           (q1_win_rd_bank),
        .win_rd_row            (q1_win_rd_row),
        .win_wr_req            (q1_win_wr_req),
        .win_wr_data           (q1_win_wr_data),
        .win_rd_data           (q1_win_rd_data),
        .win_rd_valid          (q1_win_rd_valid),
        .next_pulse            (next_pulse),
        .next_estimate         (next_estimate),
        .next_estimate_first   (next_estimate_first),
        .next_chip             (next_chip),
        .next_chip_first       (next_chip_first),
        .chip_shift            (chip_shift),
        .signature_load        (signature_load & (signature_word_index[2:1] == 2'd1)),
        .signature_half        (signature_word_index[0]),
        .signature_swap        (signature_swap),
        .signature_word        (sig_mem_rdata),
        .estimate_sum          (estimate_sum[207:104]),
        .chip_sum              (chip_sum[223:112])
    );

    window_lane u_lane2 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .launch_rd_req         (launch_rd_req),
        .launch_rd_bank        (launch_rd_bank),
        .launch_rd_row         (launch_rd_row),
        .launch_wr_req         (launch_wr_req),
        .launch_wr_load        (launch_wr_load),
        .launch_wr_skid        (launch_wr_skid),
        .win_rd_req            (q2_win_rd_req),
        .win_rd_bank           (q2_win_rd_bank),
        .win_rd_row            (q2_win_rd_row),
        .win_wr_req            (q2_win_wr_req),
        .win_wr_data           (q2_win_wr_data),
        .win_rd_data           (q2_win_rd_data),
        .win_rd_valid          (q2_win_rd_valid),
        .next_pulse            (next_pulse),
        .next_estimate         (next_estimate),
        .next_estimate_first   (next_estimate_first),
        .next_chip             (next_chip),
        .next_chip_first       (next_chip_first),
        .chip_shift            (chip_shift),
        .signature_load        (signature_load & (signature_word_index[2:1] == 2'd2)),
        .signature_half        (signature_word_index[0]),
        .signature_swap        (signature_swap),
        .signature_word        (sig_mem_rdata),
        .estimate_sum          (estimate_sum[311:208]),
        .chip_sum              (chip_sum[335:224])
    );

    window_lane u_lane3 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .launch_rd_req         (launch_rd_req),
        .launch_rd_bank        (launch_rd_bank),
        .launch_rd_row         (launch_rd_row),
        .launch_wr_req         (launch_wr_req),
        .launch_wr_load        (launch_wr_load),
        .launch_wr_skid        (launch_wr_skid),
        .win_rd_req            (q3_win_rd_req),
        .win_rd_bank           (q3_win_rd_bank),
        .win_rd_row            (q3_win_rd_row),
        .win_wr_req            (q3_win_wr_req),
        .win_wr_data           (q3_win_wr_data),
        .win_rd_data           (q3_win_rd_data),
        .win_rd_valid          (q3_win_rd_valid),
        .next_pulse            (next_pulse),
        .next_estimate         (next_estimate),
        .next_estimate_first   (next_estimate_first),
        .next_chip             (next_chip),
        .next_chip_first       (next_chip_first),
        .chip_shift            (chip_shift),
        .signature_load        (signature_load & (signature_word_index[2:1] == 2'd3)),
        .signature_half        (signature_word_index[0]),
        .signature_swap        (signature_swap),
        .signature_word        (sig_mem_rdata),
        .estimate_sum          (estimate_sum[415:312]),
        .chip_sum              (chip_sum[447:336])
    );

    pass_sequencer u_sequencer (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .pass_start             (pass_start),
        .pass_a_time            (pass_a_time),
        .pass_a_long            (pass_a_long),
        .pass_a_bits            (pass_a_bits),
        .pass_b_time            (pass_b_time),
        .pass_b_long            (pass_b_long),
        .pass_b_count           (pass_b_count),
        .b_bits                 (pass_b_bits),
        .pass_busy              (pass_busy),
        .pass_done              (pass_done),
        .pass_cycles            (pass_cycles),
        .ring_reserve           (ring_reserve),
        .ring_reserve_bank      (ring_reserve_bank),
        .launch_rd_req          (launch_rd_req),
        .launch_rd_bank         (launch_rd_bank),
        .launch_rd_row          (launch_rd_row),
        .launch_wr_req          (launch_wr_req),
        .launch_wr_load         (launch_wr_load),
        .launch_wr_skid         (launch_wr_skid),
        .skid_load              (skid_load),
        .launch_wr_bank         (launch_wr_bank),
        .launch_wr_row          (launch_wr_row),
        .next_pulse             (next_pulse),
        .next_estimate          (next_estimate),
        .next_estimate_first    (next_estimate_first),
        .next_chip              (next_chip),
        .next_chip_first        (next_chip_first),
        .chip_shift             (chip_shift),
        .signature_load         (signature_load),
        .signature_word_index   (signature_word_index),
        .signature_swap         (signature_swap),
        .drain_start            (drain_start),
        .drain_segment          (drain_segment),
        .segment_done           (segment_done),
        .estimate_write_enable  (estimate_write_enable),
        .estimate_write_address (estimate_write_address),
        .estimate_write_data    (estimate_write_data),
        .weight_load            (weight_load),
        .chip_load              (chip_load),
        .chip_bit               (chip_bit),
        .chip_second            (chip_second),
        .combiner_busy          (combiner_busy),
        .sig_read               (sig_read),
        .sig_index              (sig_index),
        .sig_done               (sig_done),
        .sig_error              (sig_error),
        .sig_value              (sig_value),
        .sig_mem_enable         (sig_mem_enable),
        .sig_mem_write          (sig_mem_write),
        .sig_mem_addr           (sig_mem_addr),
        .sig_mem_wdata          (sig_mem_wdata),
        .sig_mem_rdata          (sig_mem_rdata)
    );

    signature_estimate u_estimate (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .drain_start   (drain_start),
        .drain_segment (drain_segment),
        .estimate_sum  (estimate_sum),
        .write_enable  (estimate_write_enable),
        .write_address (estimate_write_address),
        .write_data    (estimate_write_data),
        .segment_done  (segment_done)
    );

    chip_combiner u_combiner (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .pass_start  (pass_start),
        .pass_conf   (pass_conf),
        .b_bits      (pass_b_bits),
        .chip_sum    (chip_sum),
        .weight_load (weight_load),
        .chip_load   (chip_load),
        .chip_bit    (chip_bit),
        .chip_second (chip_second),
        .result_bits (pass_result_bits),
        .result_conf (pass_result_conf),
        .result_any   (pass_result_any),
        .result_first (pass_result_first),
        .result_last  (pass_result_last),
        .busy        (combiner_busy)
    );

    event_merge u_event_merge (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .quad_evt_valid ({q3_evt_valid, q2_evt_valid, q1_evt_valid, q0_evt_valid}),
        .quad_evt_last  ({q3_evt_last, q2_evt_last, q1_evt_last, q0_evt_last}),
        .quad_evt_data  ({q3_evt_data, q2_evt_data, q1_evt_data, q0_evt_data}),
        .quad_evt_ready ({q3_evt_ready, q2_evt_ready, q1_evt_ready, q0_evt_ready}),
        .event_valid    (event_valid),
        .event_last     (event_last),
        .event_data     (event_data),
        .event_quad     (event_quad),
        .event_ready    (event_ready)
    );

    config_fanout u_config_fanout (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cfg_start      (cfg_start),
        .cfg_quad       (cfg_quad),
        .cfg_broadcast  (cfg_broadcast),
        .cfg_write      (cfg_write),
        .cfg_index      (cfg_index),
        .cfg_value      (cfg_value),
        .cfg_done       (cfg_done),
        .cfg_result     (cfg_result),
        .quad_cfg_req   ({q3_cfg_req, q2_cfg_req, q1_cfg_req, q0_cfg_req}),
        .quad_cfg_we    (quad_cfg_we),
        .quad_cfg_addr  (quad_cfg_addr),
        .quad_cfg_wdata (quad_cfg_wdata),
        .quad_cfg_rdata ({q3_cfg_rdata, q2_cfg_rdata, q1_cfg_rdata, q0_cfg_rdata}),
        .quad_cfg_ack   ({q3_cfg_ack, q2_cfg_ack, q1_cfg_ack, q0_cfg_ack})
    );

endmodule
