module fail_merger (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [39:0] in_data,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] apb_addr,
    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    input  logic [31:0] apb_wdata,
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [13:0] scan_in,
    output logic [13:0] scan_out,
    input  logic        mbist_en,
    output logic        mbist_done,
    output logic        mbist_fail
);

    logic             crst_n;
    logic             prst_n;
    logic             func_rst_n;

    logic             quiesce;
    logic             bist_hold;
    logic             bist_en;
    logic             bist_men;
    logic             bist_wen;
    logic             bist_ren;
    logic [8:0]       bist_addr;
    logic             bist_data;
    logic             mbist_result_valid;
    logic             mbist_result_fail;
    logic [7:0]       bist_fail;

    logic             core_ready;
    logic             hold;
    logic             clear_req;
    logic             clear_done;
    logic             clear_stats;
    logic             seed_req;
    logic             seed_grant;
    logic [4:0]       seed_row;
    logic [31:0]      seed_data;
    logic             apb_in_reset;
    logic             cfg_seed_we;
    logic [4:0]       cfg_seed_sel;
    logic [31:0]      cfg_seed_data;
    logic             cfg_clear;

    logic             head_valid;
    logic             head_ready;
    logic [39:0]      head_data;
    logic             ingress_empty;
    logic [3:0]       record_push;
    logic             queues_empty;

    logic [3:0]       rec_valid;
    logic [3:0]       rec_ready;
    logic [3:0][31:0] rec_addr;
    logic [3:0][3:0]  rec_step;
    logic [3:0]       rec_end;
    logic [3:0]       drn_valid;
    logic [3:0]       drn_ready;
    logic [3:0][63:0] drn_data;
    logic [3:0]       drn_last;
    logic [3:0][10:0] sta_occupancy;
    logic [3:0]       sta_overflow;
    logic [3:0]       sta_drop;
    logic [3:0]       sta_retire;
    logic [3:0]       sta_busy;

    logic             merge_valid;
    logic             merge_ready;
    logic [63:0]      merge_data;
    logic             merger_idle;
    logic             window_end;

    logic             record_taken;
    logic             record_folded;
    logic             overflow;
    logic [31:0]      count_drops;
    logic [31:0]      count_records;
    logic [31:0]      count_windows;
    logic [31:0]      count_occupancy;
    logic [31:0]      count_latency;

    // resets
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (crst_n)
    );

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (prst_n)
    );

    // bist_hold comes from a flop, so this reset asserts at once and releases
    // just after a clock edge, as the synchroniser output does
    assign func_rst_n = (crst_n && !bist_hold) || test_mode;

    // ingress
    assign record_taken = in_valid && in_ready && !in_data[36];
    assign record_folded = head_valid && head_ready && !head_data[36];

    sram_fifo #(
        .WIDTH (40)
    ) u_ingress_fifo (
        .clk        (clk),
        .rst_n      (func_rst_n),
        .crst_n     (crst_n),
        .scan_en    (scan_en),
        .enable     (core_ready),
        .quiesce    (quiesce),
        .push_valid (in_valid),
        .push_ready (in_ready),
        .push_data  (in_data),
        .pop_valid  (head_valid),
        .pop_ready  (head_ready),
        .pop_data   (head_data),
        .empty      (ingress_empty),
        .bist_hold  (bist_hold),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail[5:4])
    );

    distributor u_distributor (
        .clk           (clk),
        .rst_n         (func_rst_n),
        .scan_en       (scan_en),
        .hold          (hold),
        .head_valid    (head_valid),
        .head_ready    (head_ready),
        .head_data     (head_data),
        .cfg_seed_we   (cfg_seed_we),
        .cfg_seed_sel  (cfg_seed_sel),
        .cfg_seed_data (cfg_seed_data),
        .rec_valid     (rec_valid),
        .rec_ready     (rec_ready),
        .rec_addr      (rec_addr),
        .rec_step      (rec_step),
        .rec_end       (rec_end),
        .record_push   (record_push),
        .queues_empty  (queues_empty)
    );

    // slices
    hash_slice u_slice0 (
        .clk           (clk),
        .rst_n         (crst_n),
        .rec_valid     (rec_valid[0]),
        .rec_ready     (rec_ready[0]),
        .rec_addr      (rec_addr[0]),
        .rec_step      (rec_step[0]),
        .rec_end       (rec_end[0]),
        .drn_valid     (drn_valid[0]),
        .drn_ready     (drn_ready[0]),
        .drn_data      (drn_data[0]),
        .drn_last      (drn_last[0]),
        .cfg_seed_we   (cfg_seed_we),
        .cfg_seed_sel  (cfg_seed_sel),
        .cfg_seed_data (cfg_seed_data),
        .cfg_clear     (cfg_clear),
        .sta_occupancy (sta_occupancy[0]),
        .sta_overflow  (sta_overflow[0]),
        .sta_drop      (sta_drop[0]),
        .sta_retire    (sta_retire[0]),
        .sta_busy      (sta_busy[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0]),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_fail     (bist_fail[0])
    );

    hash_slice u_slice1 (
        .clk           (clk),
        .rst_n         (crst_n),
        .rec_valid     (rec_valid[1]),
        .rec_ready     (rec_ready[1]),
        .rec_addr      (rec_addr[1]),
        .rec_step      (rec_step[1]),
        .rec_end       (rec_end[1]),
        .drn_valid     (drn_valid[1]),
        .drn_ready     (drn_ready[1]),
        .drn_data      (drn_data[1]),
        .drn_last      (drn_last[1]),
        .cfg_seed_we   (cfg_seed_we),
        .cfg_seed_sel  (cfg_seed_sel),
        .cfg_seed_data (cfg_seed_data),
        .cfg_clear     (cfg_clear),
        .sta_occupancy (sta_occupancy[1]),
        .sta_overflow  (sta_overflow[1]),
        .sta_drop      (sta_drop[1]),
        .sta_retire    (sta_retire[1]),
        .sta_busy      (sta_busy[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2]),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_fail     (bist_fail[1])
    );

    hash_slice u_slice2 (
        .clk           (clk),
        .rst_n         (crst_n),
        .rec_valid     (rec_valid[2]),
        .rec_ready     (rec_ready[2]),
        .rec_addr      (rec_addr[2]),
        .rec_step      (rec_step[2]),
        .rec_end       (rec_end[2]),
        .drn_valid     (drn_valid[2]),
        .drn_ready     (drn_ready[2]),
        .drn_data      (drn_data[2]),
        .drn_last      (drn_last[2]),
        .cfg_seed_we   (cfg_seed_we),
        .cfg_seed_sel  (cfg_seed_sel),
        .cfg_seed_data (cfg_seed_data),
        .cfg_clear     (cfg_clear),
        .sta_occupancy (sta_occupancy[2]),
        .sta_overflow  (sta_overflow[2]),
        .sta_drop      (sta_drop[2]),
        .sta_retire    (sta_retire[2]),
        .sta_busy      (sta_busy[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4]),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_fail     (bist_fail[2])
    );

    hash_slice u_slice3 (
        .clk           (clk),
        .rst_n         (crst_n),
        .rec_valid     (rec_valid[3]),
        .rec_ready     (rec_ready[3]),
        .rec_addr      (rec_addr[3]),
        .rec_step      (rec_step[3]),
        .rec_end       (rec_end[3]),
        .drn_valid     (drn_valid[3]),
        .drn_ready     (drn_ready[3]),
        .drn_data      (drn_data[3]),
        .drn_last      (drn_last[3]),
        .cfg_seed_we   (cfg_seed_we),
        .cfg_seed_sel  (cfg_seed_sel),
        .cfg_seed_data (cfg_seed_data),
        .cfg_clear     (cfg_clear),
        .sta_occupancy (sta_occupancy[3]),
        .sta_overflow  (sta_overflow[3]),
        .sta_drop      (sta_drop[3]),
        .sta_retire    (sta_retire[3]),
        .sta_busy      (sta_busy[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6]),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_fail     (bist_fail[3])
    );

    // the top's own chains are stitched at scan insertion
    assign scan_out[13:8] = 6'b000000;

    // drain
    drain_merger u_drain_merger (
        .clk          (clk),
        .rst_n        (func_rst_n),
        .drn_valid    (drn_valid),
        .drn_ready    (drn_ready),
        .drn_data     (drn_data),
        .drn_last     (drn_last),
        .push_valid   (merge_valid),
        .push_ready   (merge_ready),
        .push_data    (merge_data),
        .clear_window (clear_stats),
        .window_end   (window_end),
        .idle         (merger_idle)
    );

    sram_fifo #(
        .WIDTH (64)
    ) u_drain_fifo (
        .clk        (clk),
        .rst_n      (func_rst_n),
        .crst_n     (crst_n),
        .scan_en    (scan_en),
        .enable     (1'b1),
        .quiesce    (quiesce),
        .push_valid (merge_valid),
        .push_ready (merge_ready),
        .push_data  (merge_data),
        .pop_valid  (out_valid),
        .pop_ready  (out_ready),
        .pop_data   (out_data),
        .empty      (),
        .bist_hold  (bist_hold),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail[7:6])
    );

    // initialisation and clear
    core_ctrl u_core_ctrl (
        .clk           (clk),
        .rst_n         (func_rst_n),
        .core_ready    (core_ready),
        .hold          (hold),
        .clear_req     (clear_req),
        .clear_done    (clear_done),
        .clear_stats   (clear_stats),
        .seed_req      (seed_req),
        .seed_grant    (seed_grant),
        .seed_row      (seed_row),
        .seed_data     (seed_data),
        .apb_in_reset  (apb_in_reset),
        .cfg_seed_we   (cfg_seed_we),
        .cfg_seed_sel  (cfg_seed_sel),
        .cfg_seed_data (cfg_seed_data),
        .cfg_clear     (cfg_clear),
        .queues_empty  (queues_empty),
        .slices_busy   (sta_busy != 4'b0000),
        .merger_idle   (merger_idle)
    );

    // counters
    stat_counters u_stat_counters (
        .clk             (clk),
        .rst_n           (func_rst_n),
        .clear           (clear_stats),
        .record_taken    (record_folded),
        .drop            (sta_drop),
        .window_end      (window_end),
        .occupancy       (sta_occupancy),
        .slice_overflow  (sta_overflow),
        .count_records   (count_records),
        .count_drops     (count_drops),
        .count_windows   (count_windows),
        .count_occupancy (count_occupancy),
        .overflow        (overflow)
    );

    // a record taken while the head is held waits for its release, so it
    // starts no measurement
    latency_monitor u_latency_monitor (
        .clk           (clk),
        .rst_n         (func_rst_n),
        .clear         (clear_stats),
        .record_taken  (record_taken),
        .block_idle    (ingress_empty && queues_empty && (sta_busy == 4'b0000) && !hold),
        .record_push   (record_push),
        .retire        (sta_retire),
        .count_latency (count_latency)
    );

    // registers and BIST
    apb_regs u_apb_regs (
        .pclk            (pclk),
        .prst_n          (prst_n),
        .apb_addr        (apb_addr),
        .apb_sel         (apb_sel),
        .apb_enable      (apb_enable),
        .apb_write       (apb_write),
        .apb_wdata       (apb_wdata),
        .apb_rdata       (apb_rdata),
        .apb_ready       (apb_ready),
        .apb_slverr      (apb_slverr),
        .clk             (clk),
        .crst_n          (crst_n),
        .core_ready      (core_ready),
        .clear_req       (clear_req),
        .clear_done      (clear_done),
        .seed_req        (seed_req),
        .seed_grant      (seed_grant),
        .seed_row        (seed_row),
        .seed_data       (seed_data),
        .apb_in_reset    (apb_in_reset),
        .overflow        (overflow),
        .count_drops     (count_drops),
        .count_records   (count_records),
        .count_windows   (count_windows),
        .count_occupancy (count_occupancy),
        .count_latency   (count_latency),
        .mbist_result_valid (mbist_result_valid),
        .mbist_result_fail  (mbist_result_fail)
    );

    mbist_ctrl u_mbist_ctrl (
        .clk        (clk),
        .crst_n     (crst_n),
        .mbist_en   (mbist_en),
        .quiesce    (quiesce),
        .bist_hold  (bist_hold),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail),
        .result_valid (mbist_result_valid),
        .result_fail  (mbist_result_fail)
    );

endmodule
