module apb_regs (
    input  logic        pclk,
    input  logic        prst_n,
    // address bits 1:0 are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0] apb_addr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    input  logic [31:0] apb_wdata,
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,
    input  logic        clk,
    input  logic        crst_n,
    input  logic        core_ready,
    output logic        clear_req,
    input  logic        clear_done,
    input  logic        seed_req,
    output logic        seed_grant,
    input  logic [4:0]  seed_row,
    output logic [31:0] seed_data,
    output logic        apb_in_reset,
    input  logic        overflow,
    input  logic [31:0] count_drops,
    input  logic [31:0] count_records,
    input  logic [31:0] count_windows,
    input  logic [31:0] count_occupancy,
    input  logic [31:0] count_latency,
    input  logic        mbist_result_valid,
    input  logic        mbist_result_fail
);

    // row order H0_0 to H0_8, H1_0 to H1_8, SEL0, SEL1
    localparam int SEED_ROWS = 20;

    function automatic logic [31:0] seed_reset_value(input int row);
        case (row)
            0: seed_reset_value = 32'hBB10BDDB;
            1: seed_reset_value = 32'hCB89125F;
            2: seed_reset_value = 32'hD6B372F9;
            3: seed_reset_value = 32'hBEC9C794;
            4: seed_reset_value = 32'hB9B61980;
            5: seed_reset_value = 32'hBA38C7CA;
            6: seed_reset_value = 32'hFA9B7EC3;
            7: seed_reset_value = 32'h29ABCA8C;
            8: seed_reset_value = 32'hC66436CA;
            9: seed_reset_value = 32'hD4F039D9;
            10: seed_reset_value = 32'hF8139AD8;
            11: seed_reset_value = 32'hFF815DC7;
            12: seed_reset_value = 32'h65210432;
            13: seed_reset_value = 32'h7C1E4130;
            14: seed_reset_value = 32'h8F2F04B6;
            15: seed_reset_value = 32'h29B72F90;
            16: seed_reset_value = 32'h12E9DF3C;
            17: seed_reset_value = 32'hA851525E;
            18: seed_reset_value = 32'h90A1542F;
            19: seed_reset_value = 32'h0E055E71;
            default: seed_reset_value = 32'd0;
        endcase
    endfunction

    logic [2:0]  settle;
    logic        settling;
    logic        core_ready_seen;
    logic        core_not_ready;
    logic        overflow_seen;
    logic        seed_req_seen;
    logic        seed_freeze;
    logic [31:0] seed_shadow [SEED_ROWS];
    logic        mbist_valid_seen;
    logic [2:0]  mbist_valid_age;
    logic        mbist_fail_held;
    logic        status_mbist_done;
    logic        status_mbist_fail;

    logic [9:0]  word_address;
    logic        hit_ctrl;
    logic        hit_status;
    logic        hit_counter;
    logic        hit_seed;
    logic [2:0]  counter_index;
    logic [4:0]  seed_index;

    logic        evaluate;
    logic        respond;
    logic        respond_error;
    logic [31:0] read_value;
    logic        write_commit;
    logic        clear_write;
    logic        seed_write;

    logic        clear_pending;
    logic        read_start;
    logic        read_capture;
    logic        read_done;
    logic [31:0] read_hold;
    logic [4:0][31:0] counters;

    // reset settling
    // apb_ready stays low for three cycles after presetn, so the synchronised core inputs
    // hold real values before the first transfer is decoded
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            settle <= 3'b111;
        end else begin
            settle <= {settle[1:0], 1'b0};
        end
    end

    assign settling = settle[2];

    sync_2ff #(.RESET_VALUE(1'b1)) u_in_reset_sync (
        .clk   (clk),
        .rst_n (crst_n),
        .d     (settling),
        .q     (apb_in_reset)
    );

    // core status
    sync_2ff #(.RESET_VALUE(1'b0)) u_core_ready_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (core_ready),
        .q     (core_ready_seen)
    );

    sync_2ff #(.RESET_VALUE(1'b0)) u_overflow_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (overflow),
        .q     (overflow_seen)
    );

    assign core_not_ready = !core_ready_seen;

    // MBIST outcome
    // The fail bit is captured while the synchronised valid is young and then held, and the
    // valid shows only once it has been seen on four consecutive edges. The held pair in clk
    // was then stable from before the last capture until after it, so a pulse cut short by a
    // core reset reads as no outcome rather than as done without its fail.
    sync_2ff #(.RESET_VALUE(1'b0)) u_mbist_valid_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (mbist_result_valid),
        .q     (mbist_valid_seen)
    );

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            mbist_valid_age <= 3'd0;
            mbist_fail_held <= 1'b0;
        end else begin
            mbist_valid_age <= {mbist_valid_age[1:0], mbist_valid_seen};
            if (!mbist_valid_age[0]) begin
                mbist_fail_held <= mbist_result_fail;
            end
        end
    end

    assign status_mbist_done = mbist_valid_seen && mbist_valid_age[2];
    assign status_mbist_fail = status_mbist_done && mbist_fail_held;

    // seed freeze
    sync_2ff #(.RESET_VALUE(1'b1)) u_seed_req_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (seed_req),
        .q     (seed_req_seen)
    );

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            seed_freeze <= 1'b1;
        end else begin
            seed_freeze <= seed_req_seen;
        end
    end

    sync_2ff #(.RESET_VALUE(1'b0)) u_seed_grant_sync (
        .clk   (clk),
        .rst_n (crst_n),
        .d     (seed_freeze),
        .q     (seed_grant)
    );

    // address decode
    assign word_address = apb_addr[11:2];

    always_comb begin
        hit_ctrl = word_address == 10'h000;
        hit_status = word_address == 10'h001;
        hit_counter = word_address >= 10'h002 && word_address <= 10'h006;
        counter_index = word_address[2:0] - 3'd2;
        hit_seed = 1'b0;
        seed_index = 5'd0;
        if (word_address >= 10'h050 && word_address <= 10'h058) begin
            hit_seed = 1'b1;
            seed_index = {1'b0, word_address[3:0]};
        end else if (word_address >= 10'h060 && word_address <= 10'h068) begin
            hit_seed = 1'b1;
            seed_index = {1'b0, word_address[3:0]} + 5'd9;
        end else if (word_address == 10'h040 || word_address == 10'h041) begin
            hit_seed = 1'b1;
            seed_index = 5'd18 + {4'd0, word_address[0]};
        end
    end

    // response
    // decoded in the setup cycle and registered, so pclk registers need no wait state
    assign evaluate = apb_sel && !apb_ready && !settling;
    assign read_start = evaluate && hit_counter && !apb_write && !core_not_ready;

    always_comb begin
        respond = 1'b0;
        respond_error = 1'b0;
        read_value = 32'd0;
        if (evaluate) begin
            if (apb_write) begin
                if (hit_seed) begin
                    // use the next freeze value, so a seed write lands only while
                    // seed_freeze is low
                    respond = !seed_req_seen;
                end else if (hit_ctrl) begin
                    respond = 1'b1;
                end else begin
                    respond = 1'b1;
                    respond_error = 1'b1;
                end
            end else if (hit_counter) begin
                if (core_not_ready) begin
                    respond = 1'b1;
                    respond_error = 1'b1;
                end else begin
                    respond = read_done;
                end
            end else if (hit_ctrl) begin
                respond = 1'b1;
                read_value = {31'd0, clear_pending};
            end else if (hit_status) begin
                respond = 1'b1;
                read_value = {27'd0, status_mbist_fail, status_mbist_done, overflow_seen, core_not_ready, clear_pending};
            end else if (hit_seed) begin
                respond = 1'b1;
                read_value = seed_shadow[seed_index];
            end else begin
                respond = 1'b1;
                respond_error = 1'b1;
            end
        end
    end

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
        end else begin
            apb_ready <= respond;
            apb_slverr <= respond_error;
        end
    end

    // read data
    // read_hold is static while its acknowledge is high, and read_capture comes from
    // the synchronised acknowledge
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            apb_rdata <= 32'd0;
        end else if (read_capture) begin
            apb_rdata <= read_hold;
        end else if (respond && !read_done) begin
            apb_rdata <= read_value;
        end
    end

    // writes
    assign write_commit = apb_sel && apb_enable && apb_ready && apb_write && !apb_slverr;
    assign clear_write = write_commit && hit_ctrl && apb_wdata[0];
    assign seed_write = write_commit && hit_seed;

    // shadow seeds
    for (genvar row = 0; row < SEED_ROWS; row++) begin : g_seed
        always_ff @(posedge pclk or negedge prst_n) begin
            if (!prst_n) begin
                seed_shadow[row] <= seed_reset_value(row);
            end else if (seed_write && seed_index == row) begin
                seed_shadow[row] <= apb_wdata;
            end
        end
    end

    // held data, static while seed_grant is high
    assign seed_data = seed_row < 5'(SEED_ROWS) ? seed_shadow[seed_row] : 32'd0;

    // handshakes with the core
    assign counters = {count_latency, count_occupancy, count_windows, count_records, count_drops};

    apb_clear_sync u_clear_sync (
        .pclk           (pclk),
        .prst_n         (prst_n),
        .clear_write    (clear_write),
        .core_not_ready (core_not_ready),
        .clear_pending  (clear_pending),
        .clk            (clk),
        .crst_n         (crst_n),
        .clear_req      (clear_req),
        .clear_done     (clear_done)
    );

    apb_read_sync u_read_sync (
        .pclk           (pclk),
        .prst_n         (prst_n),
        .read_start     (read_start),
        .read_index     (counter_index),
        .core_not_ready (core_not_ready),
        .read_capture   (read_capture),
        .read_done      (read_done),
        .read_hold      (read_hold),
        .clk            (clk),
        .crst_n         (crst_n),
        .counters       (counters)
    );

endmodule
