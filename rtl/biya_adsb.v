// Biya-ADSB receiver core

module biya_adsb (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        ahb_hresetn,
    input  wire        tclk_top,
    input  wire        tclk_q0,
    input  wire        tclk_q1,
    input  wire        tclk_q2,
    input  wire        tclk_q3,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [31:0] scan_in,
    output wire [31:0] scan_out,
    input  wire        smp0_valid,
    input  wire [63:0] smp0_data,
    input  wire        smp1_valid,
    input  wire [63:0] smp1_data,
    input  wire        smp2_valid,
    input  wire [63:0] smp2_data,
    input  wire        smp3_valid,
    input  wire [63:0] smp3_data,
    output wire        msg_valid,
    output wire [63:0] msg_data,
    input  wire        msg_ready,
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire        ahb_hmastlock,
    input  wire        ahb_hready,
    input  wire [31:0] ahb_hwdata,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp
);

    // Clocks and resets
    wire         clk_top;
    wire         hclk_top;
    wire         rst_main_n;
    wire         main_running;
    wire         main_level;
    wire         rst_ahb_n;
    wire         xing_rst_n;
    wire         gate_force;

    // Sample pipeline
    wire         quad_smp_valid;
    wire [63:0]  quad_smp_data0;
    wire [63:0]  quad_smp_data1;
    wire [63:0]  quad_smp_data2;
    wire [63:0]  quad_smp_data3;
    wire [31:0]  vector_index;
    wire         vector_drop;
    wire         ring_reserve;
    wire [1:0]   ring_reserve_bank;

    // Partition ports

    wire         quad_clk0;
    wire         q0_win_rd_req;
    wire [1:0]   q0_win_rd_bank;
    wire [8:0]   q0_win_rd_row;
    wire         q0_win_wr_req;
    wire [1:0]   q0_win_wr_bank;
    wire [8:0]   q0_win_wr_row;
    wire [63:0]  q0_win_wr_data;
    wire [63:0]  q0_win_rd_data;
    wire         q0_win_rd_valid;
    wire         q0_evt_valid;
    wire         q0_evt_last;
    wire [63:0]  q0_evt_data;
    wire         q0_evt_ready;
    wire         q0_cfg_req;
    wire [31:0]  q0_cfg_rdata;
    wire         q0_cfg_ack;

    wire         quad_clk1;
    wire         q1_win_rd_req;
    wire [1:0]   q1_win_rd_bank;
    wire [8:0]   q1_win_rd_row;
    wire         q1_win_wr_req;
    wire [1:0]   q1_win_wr_bank;
    wire [8:0]   q1_win_wr_row;
    wire [63:0]  q1_win_wr_data;
    wire [63:0]  q1_win_rd_data;
    wire         q1_win_rd_valid;
    wire         q1_evt_valid;
    wire         q1_evt_last;
    wire [63:0]  q1_evt_data;
    wire         q1_evt_ready;
    wire         q1_cfg_req;
    wire [31:0]  q1_cfg_rdata;
    wire         q1_cfg_ack;

    wire         quad_clk2;
    wire         q2_win_rd_req;
    wire [1:0]   q2_win_rd_bank;
    wire [8:0]   q2_win_rd_row;
    wire         q2_win_wr_req;
    wire [1:0]   q2_win_wr_bank;
    wire [8:0]   q2_win_wr_row;
    wire [63:0]  q2_win_wr_data;
    wire [63:0]  q2_win_rd_data;
    wire         q2_win_rd_valid;
    wire         q2_evt_valid;
    wire         q2_evt_last;
    wire [63:0]  q2_evt_data;
    wire         q2_evt_ready;
    wire         q2_cfg_req;
    wire [31:0]  q2_cfg_rdata;
    wire         q2_cfg_ack;

    wire         quad_clk3;
    wire         q3_win_rd_req;
    wire [1:0]   q3_win_rd_bank;
    wire [8:0]   q3_win_rd_row;
    wire         q3_win_wr_req;
    wire [1:0]   q3_win_wr_bank;
    wire [8:0]   q3_win_wr_row;
    wire [63:0]  q3_win_wr_data;
    wire [63:0]  q3_win_rd_data;
    wire         q3_win_rd_valid;
    wire         q3_evt_valid;
    wire         q3_evt_last;
    wire [63:0]  q3_evt_data;
    wire         q3_evt_ready;
    wire         q3_cfg_req;
    wire [31:0]  q3_cfg_rdata;
    wire         q3_cfg_ack;

    wire         quad_cfg_we;
    wire [7:0]   quad_cfg_addr;
    wire [31:0]  quad_cfg_wdata;

    // Merged events and pass control
    wire         event_valid;
    wire         event_last;
    wire [63:0]  event_data;
    wire [1:0]   event_quad;
    wire         event_ready;
    wire         pass_start;
    wire [31:0]  pass_a_time;
    wire         pass_a_long;
    wire [111:0] pass_a_bits;
    wire [31:0]  pass_b_time;
    wire         pass_b_long;
    wire [111:0] pass_b_bits;
    wire [7:0]   pass_b_count;
    wire [7:0]   pass_conf;
    wire         pass_busy;
    wire         pass_done;
    wire [111:0] pass_result_bits;
    wire [111:0] pass_result_conf;
    wire         pass_result_any;
    wire [6:0]   pass_result_first;
    wire [6:0]   pass_result_last;
    wire [15:0]  pass_cycles;
    wire         pass_enable;
    wire         keep_failed;
    wire         repair_enable;
    wire         pass_skip;
    wire         table_full;
    wire         pass_completed;

    // Configuration and signature access
    wire         cfg_start;
    wire [1:0]   cfg_quad;
    wire         cfg_broadcast;
    wire         cfg_write;
    wire [7:0]   cfg_index;
    wire [31:0]  cfg_value;
    wire         cfg_done;
    wire [31:0]  cfg_result;
    wire         sig_read;
    wire [7:0]   sig_index;
    wire         sig_done;
    wire         sig_error;
    wire [63:0]  sig_value;
    wire         sig_mem_enable;
    wire         sig_mem_write;
    wire [7:0]   sig_mem_addr;
    wire [63:0]  sig_mem_wdata;
    wire [63:0]  sig_mem_rdata;

    // Messages
    wire         msg_push;
    wire [63:0]  msg_word0;
    wire [63:0]  msg_word1;
    wire [63:0]  msg_word2;
    wire [8:0]   queue_level;
    wire         msg_queued;
    wire         msg_dropped;
    wire         msgq_mem_enable;
    wire         msgq_mem_write;
    wire [7:0]   msgq_mem_addr;
    wire [63:0]  msgq_mem_wdata;
    wire [63:0]  msgq_mem_rdata;

    // Register crossing
    wire         xfer_req;
    wire         xfer_write;
    wire [15:0]  xfer_addr;
    wire [31:0]  xfer_wdata;
    wire         xfer_ack;
    wire [31:0]  xfer_rdata;
    wire         xfer_error;

    // The flow stitches the chains, so the ports are placeholders here
    assign scan_out = 32'd0;

    // Select the test clocks
    clock_mux u_clkmux_top (
        .func_clk  (clk),
        .test_clk  (tclk_top),
        .test_mode (test_mode),
        .clk_out   (clk_top)
    );

    clock_mux u_clkmux_hclk (
        .func_clk  (hclk),
        .test_clk  (tclk_top),
        .test_mode (test_mode),
        .clk_out   (hclk_top)
    );

    // Release the main reset on clk
    reset_sync u_rst_main (
        .clk       (clk_top),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_main_n)
    );

    // Synchronize the main reset's level on hclk for the slave's decisions
    // The synchronizer is cleared by ahb_hresetn and not by rst_n, because several slave flops
    // read its output and must see the fall of rst_n on the same hclk edge.
    sync_bit u_sync_main (
        .clk   (hclk_top),
        .rst_n (ahb_hresetn),
        .d     (rst_n),
        .q     (main_level)
    );

    // Bypass in test, as the reset synchronizers are
    assign main_running = test_mode ? rst_n : main_level;

    // Retime the AHB reset on hclk before it crosses into clk. The port
    // spends half of its hclk period outside, which leaves too little for a
    // crossing into clk.
    reset_sync u_rst_ahb (
        .clk       (hclk_top),
        .rst_in_n  (ahb_hresetn),
        .test_mode (test_mode),
        .rst_out_n (rst_ahb_n)
    );

    reset_sync u_rst_xing (
        .clk       (clk_top),
        .rst_in_n  (rst_ahb_n),
        .test_mode (test_mode),
        .rst_out_n (xing_rst_n)
    );

    // Hold the top's clock gates open in shift and in the main reset. A register behind a closed
    // gate is otherwise not cleared in a simulation from a random start, since the synchronizer
    // can start low and give its asynchronous reset no edge.
    assign gate_force = scan_en | ~rst_main_n;

    // Partitions

    clock_mux u_clkmux_q0 (
        .func_clk  (clk),
        .test_clk  (tclk_q0),
        .test_mode (test_mode),
        .clk_out   (quad_clk0)
    );

    beam_quad u_quad0 (
        .clk          (quad_clk0),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:0]),
        .scan_out     (),
        .smp_valid    (quad_smp_valid),
        .smp_data     (quad_smp_data0),
        .win_rd_req   (q0_win_rd_req),
        .win_rd_bank  (q0_win_rd_bank),
        .win_rd_row   (q0_win_rd_row),
        .win_wr_req   (q0_win_wr_req),
        .win_wr_bank  (q0_win_wr_bank),
        .win_wr_row   (q0_win_wr_row),
        .win_wr_data  (q0_win_wr_data),
        .win_rd_data  (q0_win_rd_data),
        .win_rd_valid (q0_win_rd_valid),
        .evt_valid    (q0_evt_valid),
        .evt_last     (q0_evt_last),
        .evt_data     (q0_evt_data),
        .evt_ready    (q0_evt_ready),
        .cfg_req      (q0_cfg_req),
        .cfg_we       (quad_cfg_we),
        .cfg_addr     (quad_cfg_addr),
        .cfg_wdata    (quad_cfg_wdata),
        .cfg_rdata    (q0_cfg_rdata),
        .cfg_ack      (q0_cfg_ack)
    );

    clock_mux u_clkmux_q1 (
        .func_clk  (clk),
        .test_clk  (tclk_q1),
        .test_mode (test_mode),
        .clk_out   (quad_clk1)
    );

    beam_quad u_quad1 (
        .clk          (quad_clk1),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:8]),
        .scan_out     (),
        .smp_valid    (quad_smp_valid),
        .smp_data     (quad_smp_data1),
        .win_rd_req   (q1_win_rd_req),
        .win_rd_bank  (q1_win_rd_bank),
        .win_rd_row   (q1_win_rd_row),
        .win_wr_req   (q1_win_wr_req),
        .win_wr_bank  (q1_win_wr_bank),
        .win_wr_row   (q1_win_wr_row),
        .win_wr_data  (q1_win_wr_data),
        .win_rd_data  (q1_win_rd_data),
        .win_rd_valid (q1_win_rd_valid),
        .evt_valid    (q1_evt_valid),
        .evt_last     (q1_evt_last),
        .evt_data     (q1_evt_data),
        .evt_ready    (q1_evt_ready),
        .cfg_req      (q1_cfg_req),
        .cfg_we       (quad_cfg_we),
        .cfg_addr     (quad_cfg_addr),
        .cfg_wdata    (quad_cfg_wdata),
        .cfg_rdata    (q1_cfg_rdata),
        .cfg_ack      (q1_cfg_ack)
    );

    clock_mux u_clkmux_q2 (
        .func_clk  (clk),
        .test_clk  (tclk_q2),
        .test_mode (test_mode),
        .clk_out   (quad_clk2)
    );

    beam_quad u_quad2 (
        .clk          (quad_clk2),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:16]),
        .scan_out     (),
        .smp_valid    (quad_smp_valid),
        .smp_data     (quad_smp_data2),
        .win_rd_req   (q2_win_rd_req),
        .win_rd_bank  (q2_win_rd_bank),
        .win_rd_row   (q2_win_rd_row),
        .win_wr_req   (q2_win_wr_req),
        .win_wr_bank  (q2_win_wr_bank),
        .win_wr_row   (q2_win_wr_row),
        .win_wr_data  (q2_win_wr_data),
        .win_rd_data  (q2_win_rd_data),
        .win_rd_valid (q2_win_rd_valid),
        .evt_valid    (q2_evt_valid),
        .evt_last     (q2_evt_last),
        .evt_data     (q2_evt_data),
        .evt_ready    (q2_evt_ready),
        .cfg_req      (q2_cfg_req),
        .cfg_we       (quad_cfg_we),
        .cfg_addr     (quad_cfg_addr),
        .cfg_wdata    (quad_cfg_wdata),
        .cfg_rdata    (q2_cfg_rdata),
        .cfg_ack      (q2_cfg_ack)
    );

    clock_mux u_clkmux_q3 (
        .func_clk  (clk),
        .test_clk  (tclk_q3),
        .test_mode (test_mode),
        .clk_out   (quad_clk3)
    );

    beam_quad u_quad3 (
        .clk          (quad_clk3),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[31:24]),
        .scan_out     (),
        .smp_valid    (quad_smp_valid),
        .smp_data     (quad_smp_data3),
        .win_rd_req   (q3_win_rd_req),
        .win_rd_bank  (q3_win_rd_bank),
        .win_rd_row   (q3_win_rd_row),
        .win_wr_req   (q3_win_wr_req),
        .win_wr_bank  (q3_win_wr_bank),
        .win_wr_row   (q3_win_wr_row),
        .win_wr_data  (q3_win_wr_data),
        .win_rd_data  (q3_win_rd_data),
        .win_rd_valid (q3_win_rd_valid),
        .evt_valid    (q3_evt_valid),
        .evt_last     (q3_evt_last),
        .evt_data     (q3_evt_data),
        .evt_ready    (q3_evt_ready),
        .cfg_req      (q3_cfg_req),
        .cfg_we       (quad_cfg_we),
        .cfg_addr     (quad_cfg_addr),
        .cfg_wdata    (quad_cfg_wdata),
        .cfg_rdata    (q3_cfg_rdata),
        .cfg_ack      (q3_cfg_ack)
    );

    // Sample pipeline
    sample_pipeline u_sample (
        .clk               (clk_top),
        .rst_n             (rst_main_n),
        .scan_en           (gate_force),
        .smp0_valid        (smp0_valid),
        .smp1_valid        (smp1_valid),
        .smp2_valid        (smp2_valid),
        .smp3_valid        (smp3_valid),
        .smp0_data         (smp0_data),
        .smp1_data         (smp1_data),
        .smp2_data         (smp2_data),
        .smp3_data         (smp3_data),
        .quad_smp_valid    (quad_smp_valid),
        .quad_smp_data0    (quad_smp_data0),
        .quad_smp_data1    (quad_smp_data1),
        .quad_smp_data2    (quad_smp_data2),
        .quad_smp_data3    (quad_smp_data3),
        .vector_index      (vector_index),
        .vector_drop       (vector_drop),
        .ring_reserve      (ring_reserve),
        .ring_reserve_bank (ring_reserve_bank)
    );

    // Hub with the pass engine, event merge and configuration fan-out
    hub u_hub (
        .clk               (clk_top),
        .rst_n             (rst_main_n),
        .scan_en           (gate_force),
        .q0_win_rd_req     (q0_win_rd_req),
        .q0_win_rd_bank    (q0_win_rd_bank),
        .q0_win_rd_row     (q0_win_rd_row),
        .q0_win_wr_req     (q0_win_wr_req),
        .q0_win_wr_bank    (q0_win_wr_bank),
        .q0_win_wr_row     (q0_win_wr_row),
        .q0_win_wr_data    (q0_win_wr_data),
        .q0_win_rd_data    (q0_win_rd_data),
        .q0_win_rd_valid   (q0_win_rd_valid),
        .q0_evt_valid      (q0_evt_valid),
        .q0_evt_last       (q0_evt_last),
        .q0_evt_data       (q0_evt_data),
        .q0_evt_ready      (q0_evt_ready),
        .q0_cfg_req        (q0_cfg_req),
        .q0_cfg_rdata      (q0_cfg_rdata),
        .q0_cfg_ack        (q0_cfg_ack),
        .q1_win_rd_req     (q1_win_rd_req),
        .q1_win_rd_bank    (q1_win_rd_bank),
        .q1_win_rd_row     (q1_win_rd_row),
        .q1_win_wr_req     (q1_win_wr_req),
        .q1_win_wr_bank    (q1_win_wr_bank),
        .q1_win_wr_row     (q1_win_wr_row),
        .q1_win_wr_data    (q1_win_wr_data),
        .q1_win_rd_data    (q1_win_rd_data),
        .q1_win_rd_valid   (q1_win_rd_valid),
        .q1_evt_valid      (q1_evt_valid),
        .q1_evt_last       (q1_evt_last),
        .q1_evt_data       (q1_evt_data),
        .q1_evt_ready      (q1_evt_ready),
        .q1_cfg_req        (q1_cfg_req),
        .q1_cfg_rdata      (q1_cfg_rdata),
        .q1_cfg_ack        (q1_cfg_ack),
        .q2_win_rd_req     (q2_win_rd_req),
        .q2_win_rd_bank    (q2_win_rd_bank),
        .q2_win_rd_row     (q2_win_rd_row),
        .q2_win_wr_req     (q2_win_wr_req),
        .q2_win_wr_bank    (q2_win_wr_bank),
        .q2_win_wr_row     (q2_win_wr_row),
        .q2_win_wr_data    (q2_win_wr_data),
        .q2_win_rd_data    (q2_win_rd_data),
        .q2_win_rd_valid   (q2_win_rd_valid),
        .q2_evt_valid      (q2_evt_valid),
        .q2_evt_last       (q2_evt_last),
        .q2_evt_data       (q2_evt_data),
        .q2_evt_ready      (q2_evt_ready),
        .q2_cfg_req        (q2_cfg_req),
        .q2_cfg_rdata      (q2_cfg_rdata),
        .q2_cfg_ack        (q2_cfg_ack),
        .q3_win_rd_req     (q3_win_rd_req),
        .q3_win_rd_bank    (q3_win_rd_bank),
        .q3_win_rd_row     (q3_win_rd_row),
        .q3_win_wr_req     (q3_win_wr_req),
        .q3_win_wr_bank    (q3_win_wr_bank),
        .q3_win_wr_row     (q3_win_wr_row),
        .q3_win_wr_data    (q3_win_wr_data),
        .q3_win_rd_data    (q3_win_rd_data),
        .q3_win_rd_valid   (q3_win_rd_valid),
        .q3_evt_valid      (q3_evt_valid),
        .q3_evt_last       (q3_evt_last),
        .q3_evt_data       (q3_evt_data),
        .q3_evt_ready      (q3_evt_ready),
        .q3_cfg_req        (q3_cfg_req),
        .q3_cfg_rdata      (q3_cfg_rdata),
        .q3_cfg_ack        (q3_cfg_ack),
        .quad_cfg_we       (quad_cfg_we),
        .quad_cfg_addr     (quad_cfg_addr),
        .quad_cfg_wdata    (quad_cfg_wdata),
        .event_valid       (event_valid),
        .event_last        (event_last),
        .event_data        (event_data),
        .event_quad        (event_quad),
        .event_ready       (event_ready),
        .cfg_start         (cfg_start),
        .cfg_quad          (cfg_quad),
        .cfg_broadcast     (cfg_broadcast),
        .cfg_write         (cfg_write),
        .cfg_index         (cfg_index),
        .cfg_value         (cfg_value),
        .cfg_done          (cfg_done),
        .cfg_result        (cfg_result),
        .pass_start        (pass_start),
        .pass_a_time       (pass_a_time),
        .pass_a_long       (pass_a_long),
        .pass_a_bits       (pass_a_bits),
        .pass_b_time       (pass_b_time),
        .pass_b_long       (pass_b_long),
        .pass_b_bits       (pass_b_bits),
        .pass_b_count      (pass_b_count),
        .pass_conf         (pass_conf),
        .pass_busy         (pass_busy),
        .pass_done         (pass_done),
        .pass_result_bits  (pass_result_bits),
        .pass_result_conf  (pass_result_conf),
        .pass_result_any   (pass_result_any),
        .pass_result_first (pass_result_first),
        .pass_result_last  (pass_result_last),
        .pass_cycles       (pass_cycles),
        .ring_reserve      (ring_reserve),
        .ring_reserve_bank (ring_reserve_bank),
        .sig_read          (sig_read),
        .sig_index         (sig_index),
        .sig_done          (sig_done),
        .sig_error         (sig_error),
        .sig_value         (sig_value),
        .sig_mem_enable    (sig_mem_enable),
        .sig_mem_write     (sig_mem_write),
        .sig_mem_addr      (sig_mem_addr),
        .sig_mem_wdata     (sig_mem_wdata),
        .sig_mem_rdata     (sig_mem_rdata)
    );

    sram_256x64 u_signature (
        .clk    (clk_top),
        .enable (sig_mem_enable),
        .write  (sig_mem_write),
        .addr   (sig_mem_addr),
        .wdata  (sig_mem_wdata),
        .rdata  (sig_mem_rdata)
    );

    // Reply scheduler
    scheduler u_sched (
        .clk              (clk_top),
        .rst_n            (rst_main_n),
        .scan_en          (gate_force),
        .event_valid      (event_valid),
        .event_last       (event_last),
        .event_data       (event_data),
        .event_quad       (event_quad),
        .event_ready      (event_ready),
        .vector_index     (vector_index),
        .pass_enable      (pass_enable),
        .keep_failed      (keep_failed),
        .repair_enable    (repair_enable),
        .pass_start       (pass_start),
        .pass_a_time      (pass_a_time),
        .pass_a_long      (pass_a_long),
        .pass_a_bits      (pass_a_bits),
        .pass_b_time      (pass_b_time),
        .pass_b_long      (pass_b_long),
        .pass_b_bits      (pass_b_bits),
        .pass_b_count     (pass_b_count),
        .pass_busy        (pass_busy),
        .pass_done        (pass_done),
        .pass_result_bits (pass_result_bits),
        .pass_result_conf (pass_result_conf),
        .pass_result_any   (pass_result_any),
        .pass_result_first (pass_result_first),
        .pass_result_last  (pass_result_last),
        .msg_push         (msg_push),
        .msg_word0        (msg_word0),
        .msg_word1        (msg_word1),
        .msg_word2        (msg_word2),
        .pass_skip        (pass_skip),
        .table_full       (table_full),
        .pass_completed   (pass_completed)
    );

    // Message queue and its SRAM
    message_queue u_msgq (
        .clk         (clk_top),
        .rst_n       (rst_main_n),
        .scan_en     (gate_force),
        .msg_push    (msg_push),
        .msg_word0   (msg_word0),
        .msg_word1   (msg_word1),
        .msg_word2   (msg_word2),
        .msg_valid   (msg_valid),
        .msg_data    (msg_data),
        .msg_ready   (msg_ready),
        .queue_level (queue_level),
        .msg_queued  (msg_queued),
        .msg_dropped (msg_dropped),
        .mem_enable  (msgq_mem_enable),
        .mem_write   (msgq_mem_write),
        .mem_addr    (msgq_mem_addr),
        .mem_wdata   (msgq_mem_wdata),
        .mem_rdata   (msgq_mem_rdata)
    );

    sram_256x64 u_msg_queue (
        .clk    (clk_top),
        .enable (msgq_mem_enable),
        .write  (msgq_mem_write),
        .addr   (msgq_mem_addr),
        .wdata  (msgq_mem_wdata),
        .rdata  (msgq_mem_rdata)
    );

    // AHB-Lite slave on hclk, reset directly by ahb_hresetn
    ahb_slave u_ahb (
        .clk           (hclk_top),
        .rst_n         (ahb_hresetn),
        .reset_synced  (rst_ahb_n),
        .main_running  (main_running),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hready    (ahb_hready),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .xfer_req      (xfer_req),
        .xfer_write    (xfer_write),
        .xfer_addr     (xfer_addr),
        .xfer_wdata    (xfer_wdata),
        .xfer_ack      (xfer_ack),
        .xfer_rdata    (xfer_rdata),
        .xfer_error    (xfer_error)
    );

    // Top registers in the main domain
    register_block u_regs (
        .clk            (clk_top),
        .rst_n          (rst_main_n),
        .xing_rst_n     (xing_rst_n),
        .ahb_reset_n    (rst_ahb_n),
        .test_mode      (test_mode),
        .scan_en        (gate_force),
        .xfer_req       (xfer_req),
        .xfer_write     (xfer_write),
        .xfer_addr      (xfer_addr),
        .xfer_wdata     (xfer_wdata),
        .xfer_ack       (xfer_ack),
        .xfer_rdata     (xfer_rdata),
        .xfer_error     (xfer_error),
        .vector_drop    (vector_drop),
        .vector_index   (vector_index),
        .msg_dropped    (msg_dropped),
        .msg_queued     (msg_queued),
        .queue_level    (queue_level),
        .pass_skip      (pass_skip),
        .table_full     (table_full),
        .pass_completed (pass_completed),
        .pass_cycles    (pass_cycles),
        .pass_enable    (pass_enable),
        .keep_failed    (keep_failed),
        .repair_enable  (repair_enable),
        .pass_conf      (pass_conf),
        .cfg_start      (cfg_start),
        .cfg_quad       (cfg_quad),
        .cfg_broadcast  (cfg_broadcast),
        .cfg_write      (cfg_write),
        .cfg_index      (cfg_index),
        .cfg_value      (cfg_value),
        .cfg_done       (cfg_done),
        .cfg_result     (cfg_result),
        .sig_read       (sig_read),
        .sig_index      (sig_index),
        .sig_done       (sig_done),
        .sig_error      (sig_error),
        .sig_value      (sig_value)
    );

endmodule
