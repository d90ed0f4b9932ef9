module mbist_ctrl (
    input  logic       clk,
    input  logic       crst_n,
    input  logic       mbist_en,
    output logic       quiesce,
    output logic       bist_hold,
    output logic       bist_en,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [8:0] bist_addr,
    output logic       bist_data,
    input  logic [7:0] bist_fail,
    output logic       mbist_done,
    output logic       mbist_fail,
    output logic       result_valid,
    output logic       result_fail
);

    typedef enum logic [2:0] {
        BIST_IDLE,
        BIST_QUIESCE,
        BIST_ENTER,
        BIST_MARCH,
        BIST_SETTLE,
        BIST_DONE,
        BIST_LEAVE
    } bist_state_t;

    bist_state_t state;
    logic        mbist_seen;
    logic [1:0]  delay;
    logic [2:0]  element;
    logic        phase;

    logic        paired;
    logic        descending;
    logic        last_address;
    logic        last_operation;
    logic [2:0]  next_element;
    logic        next_phase;
    logic [8:0]  next_address;
    logic        next_write;
    logic        next_data;

    // request synchroniser
    sync_2ff #(.RESET_VALUE(1'b0)) u_mbist_sync (
        .clk   (clk),
        .rst_n (crst_n),
        .d     (mbist_en),
        .q     (mbist_seen)
    );

    // March C- elements
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    assign paired = element >= 3'd1 && element <= 3'd4;
    assign descending = element == 3'd3 || element == 3'd4;
    assign last_address = descending ? bist_addr == 9'd0 : bist_addr == 9'd511;
    assign last_operation = element == 3'd5 && last_address;

    always_comb begin
        next_element = element;
        next_phase = 1'b0;
        next_address = bist_addr;
        if (paired && !phase) begin
            next_phase = 1'b1;
        end else if (last_address) begin
            next_element = element + 3'd1;
            next_address = next_element == 3'd3 || next_element == 3'd4 ? 9'd511 : 9'd0;
        end else if (descending) begin
            next_address = bist_addr - 9'd1;
        end else begin
            next_address = bist_addr + 9'd1;
        end
    end

    // operation and data
    always_comb begin
        next_write = next_element == 3'd0 || (next_phase && next_element != 3'd5);
        if (next_element == 3'd1 || next_element == 3'd3) begin
            next_data = next_phase;
        end else if (next_element == 3'd2 || next_element == 3'd4) begin
            next_data = !next_phase;
        end else begin
            next_data = 1'b0;
        end
    end

    // sequencer
    // bist_en changes two cycles away from bist_hold and from any BIST operation, because the
    // macros allow no access next to a BIST_EN change and the functional enables may be
    // registered from bist_hold
    always_ff @(posedge clk or negedge crst_n) begin
        if (!crst_n) begin
            state <= BIST_IDLE;
            delay <= 2'd0;
            element <= 3'd0;
            phase <= 1'b0;
            quiesce <= 1'b0;
            bist_hold <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else if (!mbist_seen && state != BIST_IDLE && state != BIST_QUIESCE && state != BIST_LEAVE) begin
            state <= BIST_LEAVE;
            delay <= 2'd0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
        end else begin
            case (state)
                BIST_IDLE: begin
                    if (mbist_seen) begin
                        state <= BIST_QUIESCE;
                        delay <= 2'd0;
                        quiesce <= 1'b1;
                    end
                end

                // quiesce clears the port flops through their d inputs an edge before
                // bist_hold resets them, since reset-to-output arcs are not timed against
                // the port budgets. once raised it always runs on into bist_hold.
                BIST_QUIESCE: begin
                    delay <= delay + 2'd1;
                    if (delay == 2'd1) begin
                        state <= BIST_ENTER;
                        delay <= 2'd0;
                        quiesce <= 1'b0;
                        bist_hold <= 1'b1;
                    end
                end

                BIST_ENTER: begin
                    delay <= delay + 2'd1;
                    if (delay == 2'd1) begin
                        bist_en <= 1'b1;
                    end
                    if (delay == 2'd3) begin
                        state <= BIST_MARCH;
                        element <= 3'd0;
                        phase <= 1'b0;
                        bist_men <= 1'b1;
                        bist_wen <= 1'b1;
                        bist_ren <= 1'b0;
                        bist_addr <= 9'd0;
                        bist_data <= 1'b0;
                    end
                end

                BIST_MARCH: begin
                    if (last_operation) begin
                        state <= BIST_SETTLE;
                        delay <= 2'd0;
                        bist_men <= 1'b0;
                        bist_ren <= 1'b0;
                    end else begin
                        element <= next_element;
                        phase <= next_phase;
                        bist_addr <= next_address;
                        bist_wen <= next_write;
                        bist_ren <= !next_write;
                        bist_data <= next_data;
                    end
                end

                // the collars compare two cycles after a read, so bist_fail is sampled
                // five cycles after the last read is issued
                BIST_SETTLE: begin
                    delay <= delay + 2'd1;
                    if (delay == 2'd3) begin
                        state <= BIST_DONE;
                        mbist_done <= 1'b1;
                        mbist_fail <= |bist_fail;
                    end
                end

                BIST_DONE: begin
                end

                BIST_LEAVE: begin
                    delay <= delay + 2'd1;
                    if (delay == 2'd0) begin
                        bist_en <= 1'b0;
                        mbist_done <= 1'b0;
                        mbist_fail <= 1'b0;
                    end
                    if (delay == 2'd2) begin
                        state <= BIST_IDLE;
                        bist_hold <= 1'b0;
                    end
                end

                default: begin
                    state <= BIST_IDLE;
                end
            endcase
        end
    end

    // outcome of the last run
    // kept after mbist_en falls and through the functional reset of MBIST exit, and
    // cleared by the quiesce step of the next run and by the core reset
    always_ff @(posedge clk or negedge crst_n) begin
        if (!crst_n) begin
            result_valid <= 1'b0;
            result_fail <= 1'b0;
        end else if (mbist_done) begin
            result_valid <= 1'b1;
            result_fail <= mbist_fail;
        end else if (quiesce) begin
            result_valid <= 1'b0;
            result_fail <= 1'b0;
        end
    end

endmodule
