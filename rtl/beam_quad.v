// Four-beam receiver partition

module beam_quad #(
    parameter SLOTS = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out,
    input  wire        smp_valid,
    input  wire [63:0] smp_data,
    input  wire        win_rd_req,
    input  wire [1:0]  win_rd_bank,
    input  wire [8:0]  win_rd_row,
    output wire [63:0] win_rd_data,
    output wire        win_rd_valid,
    input  wire        win_wr_req,
    input  wire [1:0]  win_wr_bank,
    input  wire [8:0]  win_wr_row,
    input  wire [63:0] win_wr_data,
    output wire        evt_valid,
    output wire        evt_last,
    output wire [63:0] evt_data,
    input  wire        evt_ready,
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,
    output wire        cfg_ack
);

    // Tie off the chain outputs, which scan insertion stitches
    assign scan_out = 8'd0;

    // Reset release
    wire rst_sync_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_sync_n)
    );

    // Port registers
    wire        smp_valid_q;
    wire [63:0] smp_data_q;
    wire        win_rd_req_q;
    wire [1:0]  win_rd_bank_q;
    wire [8:0]  win_rd_row_q;
    wire        win_wr_req_q;
    wire [1:0]  win_wr_bank_q;
    wire [8:0]  win_wr_row_q;
    wire [63:0] win_wr_data_q;
    wire        evt_ready_q;
    wire        cfg_req_q;
    wire        cfg_we_q;
    wire [7:0]  cfg_addr_q;
    wire [31:0] cfg_wdata_q;

    quad_input_stage u_input_stage (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .win_rd_req    (win_rd_req),
        .win_rd_bank   (win_rd_bank),
        .win_rd_row    (win_rd_row),
        .win_wr_req    (win_wr_req),
        .win_wr_bank   (win_wr_bank),
        .win_wr_row    (win_wr_row),
        .win_wr_data   (win_wr_data),
        .evt_ready     (evt_ready),
        .cfg_req       (cfg_req),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .smp_valid_q   (smp_valid_q),
        .smp_data_q    (smp_data_q),
        .win_rd_req_q  (win_rd_req_q),
        .win_rd_bank_q (win_rd_bank_q),
        .win_rd_row_q  (win_rd_row_q),
        .win_wr_req_q  (win_wr_req_q),
        .win_wr_bank_q (win_wr_bank_q),
        .win_wr_row_q  (win_wr_row_q),
        .win_wr_data_q (win_wr_data_q),
        .evt_ready_q   (evt_ready_q),
        .cfg_req_q     (cfg_req_q),
        .cfg_we_q      (cfg_we_q),
        .cfg_addr_q    (cfg_addr_q),
        .cfg_wdata_q   (cfg_wdata_q)
    );

    // Vector count and interval phase
    wire [3:0]  phase;
    wire [31:0] vector_count;
    wire [1:0]  ring_bank;
    wire [8:0]  ring_row;
    wire        primed;
    wire        spacing_error;

    vector_sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .vector_start  (smp_valid_q),
        .phase         (phase),
        .vector_count  (vector_count),
        .ring_bank     (ring_bank),
        .ring_row      (ring_row),
        .primed        (primed),
        .spacing_error (spacing_error)
    );

    // Sample ring
    wire [2:0]   bank_access;
    wire [2:0]   bank_write;
    wire [26:0]  bank_row;
    wire [2:0]   bank_data_load;
    wire [191:0] bank_data;
    wire [2:0]   bank_capture;
    wire [191:0] bank_read_data;
    wire         window_conflict;

    window_port u_window_port (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_en        (scan_en),
        .vector_start   (smp_valid_q),
        .vector_data    (smp_data_q),
        .vector_bank    (ring_bank),
        .vector_row     (ring_row),
        .rd_req         (win_rd_req_q),
        .rd_bank        (win_rd_bank_q),
        .rd_row         (win_rd_row_q),
        .wr_req         (win_wr_req_q),
        .wr_bank        (win_wr_bank_q),
        .wr_row         (win_wr_row_q),
        .wr_data        (win_wr_data_q),
        .bank_access    (bank_access),
        .bank_write     (bank_write),
        .bank_row       (bank_row),
        .bank_data_load (bank_data_load),
        .bank_data      (bank_data),
        .bank_capture   (bank_capture),
        .bank_read_data (bank_read_data),
        .conflict       (window_conflict),
        .win_rd_valid   (win_rd_valid),
        .win_rd_data    (win_rd_data)
    );

    wire        bank0_enable;
    wire        bank0_write;
    wire [8:0]  bank0_addr;
    wire [63:0] bank0_wdata;
    wire [63:0] bank0_rdata;
    wire        bank1_enable;
    wire        bank1_write;
    wire [8:0]  bank1_addr;
    wire [63:0] bank1_wdata;
    wire [63:0] bank1_rdata;
    wire        bank2_enable;
    wire        bank2_write;
    wire [8:0]  bank2_addr;
    wire [63:0] bank2_wdata;
    wire [63:0] bank2_rdata;

    ring_bank_stage u_bank_stage0 (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .scan_en     (scan_en),
        .access      (bank_access[0]),
        .write       (bank_write[0]),
        .row         (bank_row[8:0]),
        .data_load   (bank_data_load[0]),
        .data        (bank_data[63:0]),
        .capture     (bank_capture[0]),
        .sram_rdata  (bank0_rdata),
        .sram_enable (bank0_enable),
        .sram_write  (bank0_write),
        .sram_addr   (bank0_addr),
        .sram_wdata  (bank0_wdata),
        .read_data   (bank_read_data[63:0])
    );

    sram_512x64 u_ring_bank0 (
        .clk    (clk),
        .enable (bank0_enable),
        .write  (bank0_write),
        .addr   (bank0_addr),
        .wdata  (bank0_wdata),
        .rdata  (bank0_rdata)
    );

    ring_bank_stage u_bank_stage1 (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .scan_en     (scan_en),
        .access      (bank_access[1]),
        .write       (bank_write[1]),
        .row         (bank_row[17:9]),
        .data_load   (bank_data_load[1]),
        .data        (bank_data[127:64]),
        .capture     (bank_capture[1]),
        .sram_rdata  (bank1_rdata),
        .sram_enable (bank1_enable),
        .sram_write  (bank1_write),
        .sram_addr   (bank1_addr),
        .sram_wdata  (bank1_wdata),
        .read_data   (bank_read_data[127:64])
    );

    sram_512x64 u_ring_bank1 (
        .clk    (clk),
        .enable (bank1_enable),
        .write  (bank1_write),
        .addr   (bank1_addr),
        .wdata  (bank1_wdata),
        .rdata  (bank1_rdata)
    );

    ring_bank_stage u_bank_stage2 (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .scan_en     (scan_en),
        .access      (bank_access[2]),
        .write       (bank_write[2]),
        .row         (bank_row[26:18]),
        .data_load   (bank_data_load[2]),
        .data        (bank_data[191:128]),
        .capture     (bank_capture[2]),
        .sram_rdata  (bank2_rdata),
        .sram_enable (bank2_enable),
        .sram_write  (bank2_write),
        .sram_addr   (bank2_addr),
        .sram_wdata  (bank2_wdata),
        .read_data   (bank_read_data[191:128])
    );

    sram_512x64 u_ring_bank2 (
        .clk    (clk),
        .enable (bank2_enable),
        .write  (bank2_write),
        .addr   (bank2_addr),
        .wdata  (bank2_wdata),
        .rdata  (bank2_rdata)
    );

    // Magnitudes, pulse sums and the magnitude line
    wire [39:0]  pulse_sums;
    wire         line_enable;
    wire         line_write;
    wire [7:0]   line_addr;
    wire [63:0]  line_wdata;
    wire [63:0]  line_rdata;
    wire [279:0] taps;

    magnitude_unit u_magnitude (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (scan_en),
        .vector_start  (smp_valid_q),
        .phase         (phase),
        .vector_data   (smp_data_q),
        .pulse_sums    (pulse_sums)
    );

    tap_store u_tap_store (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .scan_en     (scan_en),
        .phase       (phase),
        .vector_low  (vector_count[7:0]),
        .pulse_sums  (pulse_sums),
        .line_enable (line_enable),
        .line_write  (line_write),
        .line_addr   (line_addr),
        .line_wdata  (line_wdata),
        .line_rdata  (line_rdata),
        .taps        (taps)
    );

    sram_256x64 u_mag_line (
        .clk    (clk),
        .enable (line_enable),
        .write  (line_write),
        .addr   (line_addr),
        .wdata  (line_wdata),
        .rdata  (line_rdata)
    );

    // Configuration
    wire        detect_enable;
    wire [7:0]  thresh;
    wire [7:0]  retrig;
    wire [7:0]  conf;
    wire [3:0]  noise_shift;
    wire [7:0]  noise_minimum;
    wire [63:0] floors;
    wire [15:0] test_floor;
    wire        slot_full;
    wire        slot_opened;

    // Noise floor
    noise_floor u_noise_floor (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .phase            (phase),
        .pulse_sums       (pulse_sums),
        .noise_shift      (noise_shift),
        .noise_minimum    (noise_minimum),
        .floors           (floors),
        .test_floor       (test_floor)
    );

    // Slot state shared by the correlator, slicer and event output
    wire [SLOTS-1:0]     slot_busy;
    wire [2*SLOTS-1:0]   slot_beam;
    wire [12*SLOTS-1:0]  slot_distance;
    wire [16*SLOTS-1:0]  slot_event_distance;
    wire [7*SLOTS-1:0]   slot_count;
    wire [10*SLOTS-1:0]  slot_level;
    wire [14*SLOTS-1:0]  slot_retrig;
    wire [SLOTS-1:0]     slot_long;
    wire [SLOTS-1:0]     slot_span_long;
    wire [SLOTS-1:0]     slot_under;
    wire [SLOTS-1:0]     slot_overlapped;
    wire [SLOTS-1:0]     slot_open_pending;
    wire [SLOTS-1:0]     slot_overlap_pending;
    wire [SLOTS-1:0]     slot_finish_pending;
    wire [5*SLOTS-1:0]   slot_recent;
    wire [SLOTS-1:0]     slot_covers;
    wire [112*SLOTS-1:0] slot_bits;
    wire [112*SLOTS-1:0] slot_low_conf;

    // Preamble test
    wire       test_valid;
    wire [1:0] test_beam;
    wire [9:0] test_level;
    wire       test_base_ok;
    wire [23:0] test_threshold;
    wire [3:0] test_quiet_ok;
    wire       test_active;
    wire       test_stronger;
    wire [13:0] test_retrig;
    wire [SLOTS-1:0] test_overlap;
    wire [6:0] test_offset;
    wire [6:0] test_count;
    wire       test_long;
    wire [4:0] test_recent;
    wire       test_new_bit;

    preamble_correlator #(
        .SLOTS (SLOTS)
    ) u_correlator (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .phase            (phase),
        .taps             (taps),
        .pulse_sums       (pulse_sums),
        .test_floor       (test_floor),
        .thresh           (thresh),
        .retrig           (retrig),
        .detect_enable    (detect_enable),
        .primed           (primed),
        .slot_covers      (slot_covers),
        .slot_beam        (slot_beam),
        .slot_level       (slot_level),
        .slot_retrig      (slot_retrig),
        .slot_distance    (slot_distance),
        .slot_count       (slot_count),
        .slot_long        (slot_span_long),
        .slot_recent      (slot_recent),
        .test_valid       (test_valid),
        .test_beam        (test_beam),
        .test_level       (test_level),
        .test_base_ok     (test_base_ok),
        .test_threshold   (test_threshold),
        .test_quiet_ok    (test_quiet_ok),
        .test_active      (test_active),
        .test_stronger    (test_stronger),
        .test_retrig      (test_retrig),
        .test_overlap     (test_overlap),
        .test_offset      (test_offset),
        .test_count       (test_count),
        .test_long        (test_long),
        .test_recent      (test_recent),
        .test_new_bit     (test_new_bit)
    );

    wire       decide_valid;
    wire [1:0] decide_beam;
    wire [9:0] decide_level;
    wire       decide_found;
    wire       decide_under_ok;
    wire       decide_active;
    wire       decide_stronger;
    wire [13:0] decide_retrig;
    wire [SLOTS-1:0] decide_overlap;

    under_rule #(
        .SLOTS (SLOTS)
    ) u_under_rule (
        .clk             (clk),
        .rst_n           (rst_sync_n),
        .test_valid      (test_valid),
        .test_beam       (test_beam),
        .test_level      (test_level),
        .test_base_ok    (test_base_ok),
        .test_threshold  (test_threshold),
        .test_quiet_ok   (test_quiet_ok),
        .test_active     (test_active),
        .test_stronger   (test_stronger),
        .test_retrig     (test_retrig),
        .test_overlap    (test_overlap),
        .test_offset     (test_offset),
        .test_count      (test_count),
        .test_long       (test_long),
        .test_recent     (test_recent),
        .test_new_bit    (test_new_bit),
        .decide_valid    (decide_valid),
        .decide_beam     (decide_beam),
        .decide_level    (decide_level),
        .decide_found    (decide_found),
        .decide_under_ok (decide_under_ok),
        .decide_active   (decide_active),
        .decide_stronger (decide_stronger),
        .decide_retrig   (decide_retrig),
        .decide_overlap  (decide_overlap)
    );

    // Slicing
    wire [SLOTS-1:0] slice;
    wire             slice_bit;
    wire             slice_low;

    reply_slicer #(
        .SLOTS (SLOTS)
    ) u_slicer (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .phase         (phase),
        .chip_early    (taps[279:240]),
        .chip_late     (pulse_sums),
        .conf          (conf),
        .slot_busy     (slot_busy),
        .slot_beam     (slot_beam),
        .slot_distance (slot_distance),
        .slot_count    (slot_count),
        .slot_level    (slot_level),
        .slot_long     (slot_span_long),
        .slice         (slice),
        .slice_bit     (slice_bit),
        .slice_low     (slice_low)
    );

    // Slots
    wire [SLOTS-1:0] open_sent;
    wire [SLOTS-1:0] overlap_sent;
    wire [SLOTS-1:0] release_slot;

    slot_array #(
        .SLOTS (SLOTS)
    ) u_slots (
        .clk                  (clk),
        .rst_n                (rst_sync_n),
        .scan_en              (scan_en),
        .advance              (smp_valid_q),
        .decide_valid         (decide_valid),
        .decide_beam          (decide_beam),
        .decide_level         (decide_level),
        .decide_found         (decide_found),
        .decide_under_ok      (decide_under_ok),
        .decide_active        (decide_active),
        .decide_stronger      (decide_stronger),
        .decide_retrig        (decide_retrig),
        .decide_overlap       (decide_overlap),
        .slice                (slice),
        .slice_bit            (slice_bit),
        .slice_low            (slice_low),
        .open_sent            (open_sent),
        .overlap_sent         (overlap_sent),
        .release_slot         (release_slot),
        .slot_busy            (slot_busy),
        .slot_beam            (slot_beam),
        .slot_distance        (slot_distance),
        .slot_event_distance  (slot_event_distance),
        .slot_count           (slot_count),
        .slot_level           (slot_level),
        .slot_retrig          (slot_retrig),
        .slot_long            (slot_long),
        .slot_span_long       (slot_span_long),
        .slot_under           (slot_under),
        .slot_overlapped      (slot_overlapped),
        .slot_open_pending    (slot_open_pending),
        .slot_overlap_pending (slot_overlap_pending),
        .slot_finish_pending  (slot_finish_pending),
        .slot_recent          (slot_recent),
        .slot_covers          (slot_covers),
        .slot_bits            (slot_bits),
        .slot_low_conf        (slot_low_conf),
        .opened               (slot_opened),
        .full                 (slot_full)
    );

    // Events
    event_output #(
        .SLOTS (SLOTS)
    ) u_event_output (
        .clk                  (clk),
        .rst_n                (rst_sync_n),
        .scan_en              (scan_en),
        .vector_low           (vector_count[15:0]),
        .evt_ready_q          (evt_ready_q),
        .slot_busy            (slot_busy),
        .slot_beam            (slot_beam),
        .slot_event_distance  (slot_event_distance),
        .slot_count           (slot_count),
        .slot_level           (slot_level),
        .slot_long            (slot_long),
        .slot_under           (slot_under),
        .slot_overlapped      (slot_overlapped),
        .slot_open_pending    (slot_open_pending),
        .slot_overlap_pending (slot_overlap_pending),
        .slot_finish_pending  (slot_finish_pending),
        .slot_bits            (slot_bits),
        .slot_low_conf        (slot_low_conf),
        .open_sent            (open_sent),
        .overlap_sent         (overlap_sent),
        .release_slot         (release_slot),
        .evt_valid            (evt_valid),
        .evt_last             (evt_last),
        .evt_data             (evt_data)
    );

    // Partition registers
    quad_config #(
        .SLOTS (SLOTS)
    ) u_config (
        .clk             (clk),
        .rst_n           (rst_sync_n),
        .scan_en         (scan_en),
        .cfg_req_q       (cfg_req_q),
        .cfg_we_q        (cfg_we_q),
        .cfg_addr_q      (cfg_addr_q),
        .cfg_wdata_q     (cfg_wdata_q),
        .spacing_error   (spacing_error),
        .window_conflict (window_conflict),
        .slot_full       (slot_full),
        .slot_opened     (slot_opened),
        .slot_busy       (slot_busy),
        .floors          (floors),
        .vector_count    (vector_count),
        .detect_enable   (detect_enable),
        .thresh          (thresh),
        .retrig          (retrig),
        .conf            (conf),
        .noise_shift     (noise_shift),
        .noise_minimum   (noise_minimum),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata)
    );

endmodule
