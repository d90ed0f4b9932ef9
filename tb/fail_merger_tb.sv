`timescale 1ns / 1ps

module fail_merger_tb;

    localparam int SCRIPT_DEPTH = 16384;
    localparam int EXPECT_DEPTH = 16384;
    localparam int INIT_CYCLES = 512;
    localparam int MBIST_FALL_CYCLES = 4;
    localparam int MBIST_MIN_CYCLES = 2560;
    localparam int APB_WAIT_LIMIT = 64;
    localparam int RESET_WAIT_PCLK = 8;
    localparam int MIN_RESET_NS = 100;
    localparam int LATENCY_LIMIT = 12;
    // window-end bound 1040 + 3N/4 + 100 cycles, N the window's entry count
    localparam int WINDOW_BASE = 1040;
    localparam int WINDOW_MARGIN = 100;
    localparam real PCLK_HALF_NS = 10.0;
    localparam real WATCHDOG_NS = 4.0e6;

    // queue and bypass stages ahead of the ingress FIFO that a clear can catch
    localparam int CUT_LIMIT = 160;

    // script operations
    localparam logic [7:0] OP_SEND = 8'h01;
    localparam logic [7:0] OP_WAIT_IN = 8'h02;
    localparam logic [7:0] OP_WAIT_CLK = 8'h03;
    localparam logic [7:0] OP_WAIT_WINDOWS = 8'h04;
    localparam logic [7:0] OP_OUT_MODE = 8'h05;
    localparam logic [7:0] OP_WAIT_READY = 8'h06;
    localparam logic [7:0] OP_WAIT_PCLK = 8'h07;
    localparam logic [7:0] OP_CORE_RESET = 8'h10;
    localparam logic [7:0] OP_APB_RESET = 8'h11;
    localparam logic [7:0] OP_BOTH_RESET = 8'h12;
    localparam logic [7:0] OP_APB_WRITE = 8'h20;
    localparam logic [7:0] OP_APB_READ = 8'h21;
    localparam logic [7:0] OP_APB_POLL = 8'h22;
    localparam logic [7:0] OP_WAIT_APB = 8'h23;
    localparam logic [7:0] OP_WAIT_APB_START = 8'h24;
    localparam logic [7:0] OP_STATUS_TRAIN = 8'h25;
    localparam logic [7:0] OP_MBIST_ENTER = 8'h30;
    localparam logic [7:0] OP_MBIST_EXIT = 8'h31;
    localparam logic [7:0] OP_FAULT_ARM = 8'h32;
    localparam logic [7:0] OP_MBIST_RACE = 8'h33;
    localparam logic [7:0] OP_RACE_COVERAGE = 8'h34;
    localparam logic [7:0] OP_READY_RACE = 8'h35;
    localparam logic [7:0] OP_READY_COVERAGE = 8'h36;
    localparam logic [7:0] OP_MBIST_RESET = 8'h37;
    localparam logic [7:0] OP_MEASURE_START = 8'h40;
    localparam logic [7:0] OP_MEASURE_STOP = 8'h41;
    localparam logic [7:0] OP_WAIT_IN_LOW = 8'h42;
    localparam logic [7:0] OP_STALL_START = 8'h43;
    localparam logic [7:0] OP_STALL_STOP = 8'h44;
    localparam logic [7:0] OP_DRAIN_BURST = 8'h45;
    localparam logic [7:0] OP_END = 8'hFF;

    localparam logic [15:0] SEND_TIMED = 16'h1000;
    localparam logic [15:0] SEND_FIGURE = 16'h2000;
    localparam logic [15:0] MBIST_EXPECT_FAIL = 16'h0001;
    localparam logic [15:0] MBIST_IN_TRAFFIC = 16'h0002;
    localparam logic [15:0] MBIST_PROMPT_EXIT = 16'h0004;
    localparam logic [15:0] MBIST_END_BY_RESET = 16'h0008;
    localparam logic [15:0] MBIST_ANY_PHASE = 16'h0010;
    localparam logic [15:0] MBIST_FIRST_FAIL = 16'h0020;
    localparam logic [15:0] MBIST_AFTER_DONE = 16'h0040;
    localparam logic [15:0] MBIST_DROP_IN_RESET = 16'h0080;
    localparam logic [15:0] READY_BY_MBIST = 16'h0100;
    localparam logic [7:0] APB_WAIT_OK = 8'h01;
    localparam logic [7:0] APB_LATENCY_FIGURE = 8'h10;

    // expected words
    localparam logic [7:0] TAG_ENTRY = 8'h00;
    localparam logic [7:0] TAG_END = 8'h01;
    localparam logic [7:0] TAG_PREFIX = 8'h02;
    localparam logic [7:0] TAG_APB = 8'h10;
    localparam logic [7:0] TAG_APB_ERROR = 8'h11;
    localparam logic [7:0] TAG_APB_RACE = 8'h12;
    localparam logic [7:0] TAG_APB_LATENCY = 8'h13;
    localparam logic [7:0] TAG_APB_OCCUPANCY = 8'h14;
    localparam logic [7:0] TAG_APB_SAME_LATENCY = 8'h15;
    localparam logic [7:0] TAG_APB_ANY_LATENCY = 8'h16;
    localparam logic [7:0] TAG_APB_HELD_LATENCY = 8'h17;
    localparam logic [7:0] TAG_LAST = 8'hFF;

    string test_name;
    real period_ns;
    real pclk_phase_ns;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;
    logic in_valid = 1'b0;
    logic in_ready;
    logic [39:0] in_data = '0;
    logic out_valid;
    logic out_ready = 1'b0;
    logic [63:0] out_data;
    logic [11:0] apb_addr = '0;
    logic apb_sel = 1'b0;
    logic apb_enable = 1'b0;
    logic apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    logic [31:0] apb_rdata;
    logic apb_ready;
    logic apb_slverr;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [13:0] scan_in = '0;
    logic [13:0] scan_out;
    logic mbist_en = 1'b0;
    logic mbist_done;
    logic mbist_fail;

    fail_merger dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .pclk       (pclk),
        .presetn    (presetn),
        .apb_addr   (apb_addr),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .mbist_en   (mbist_en),
        .mbist_done (mbist_done),
        .mbist_fail (mbist_fail)
    );

    bit failed = 1'b0;

    task automatic fail(input string message);
        if (!failed) begin
            $display("BENCH FAIL %s (test %s, clk cycle %0d, %0t)", message, test_name, cycle, $time);
        end
        failed = 1'b1;
        $finish;
    endtask

    // script and expected words
    logic [63:0] script_mem [SCRIPT_DEPTH];
    logic [71:0] expect_mem [EXPECT_DEPTH];
    int window_first [$];
    int window_end [$];
    int apb_lines [$];
    bit files_loaded = 1'b0;
    longint cycle = 0;

    initial begin
        int unsigned mix;
        int first;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.695;
        end

        // the pclk phase follows the run name, so runs meet different clock alignments
        mix = 0;
        for (int i = 0; i < test_name.len(); i++) begin
            mix = mix * 31 + 32'(test_name[i]);
        end
        pclk_phase_ns = 0.5 + real'(mix % 97) * 0.19;
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(pclk_phase_ns);
                forever #(PCLK_HALF_NS) pclk = ~pclk;
            end
        join_none

        $readmemh({"tests/cases/", test_name, ".script.hex"}, script_mem);
        $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_mem);
        first = 0;
        for (int i = 0; i < EXPECT_DEPTH; i++) begin
            logic [7:0] tag;
            tag = expect_mem[i][71:64];
            if (tag == TAG_LAST) begin
                break;
            end
            if (tag == TAG_END) begin
                window_first.push_back(first);
                window_end.push_back(i);
                first = i + 1;
            end else if (tag >= TAG_APB) begin
                apb_lines.push_back(i);
                if (first == i) begin
                    first = i + 1;
                end
            end
        end
        files_loaded = 1'b1;
    end

    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
    end

    // reset and mode tracking
    bit core_armed = 1'b0;
    bit apb_armed = 1'b0;
    int unsigned quiet_cycles = 0;
    int unsigned mbist_high_cycles = 0;
    int unsigned mbist_low_cycles = 0;
    int unsigned core_up_cycles = 0;
    int unsigned apb_up_cycles = 0;
    bit mbist_done_seen = 1'b0;
    bit mbist_fault = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_armed <= 1'b1;
        end
        mbist_high_cycles <= mbist_en ? mbist_high_cycles + 1 : 0;
        mbist_low_cycles <= mbist_en ? 0 : mbist_low_cycles + 1;
        core_up_cycles <= rst_n ? core_up_cycles + 1 : 0;
        if (!rst_n || (mbist_en && mbist_high_cycles >= MBIST_FALL_CYCLES)) begin
            quiet_cycles <= INIT_CYCLES;
        end else if (quiet_cycles > 0) begin
            quiet_cycles <= quiet_cycles - 1;
        end
    end

    always @(posedge pclk) begin
        if (!presetn) begin
            apb_armed <= 1'b1;
            apb_up_cycles <= 0;
        end else if (apb_up_cycles < 1000) begin
            apb_up_cycles <= apb_up_cycles + 1;
        end
    end

    // handshakes held low during resets, MBIST and initialisation
    wire core_quiet = !rst_n || quiet_cycles > 0 || (mbist_en && mbist_high_cycles >= MBIST_FALL_CYCLES);

    always @(posedge clk) begin
        if (core_armed && core_quiet) begin
            if (in_ready) begin
                fail("in_ready high during reset, MBIST or initialisation");
            end
            if (out_valid) begin
                fail("out_valid high during reset, MBIST or initialisation");
            end
        end
    end

    always @(posedge pclk) begin
        if (apb_armed && (!presetn || apb_up_cycles < 3) && apb_ready) begin
            fail("apb_ready high during or just after presetn");
        end
    end

    // mbist status
    localparam int DONE_HOLD_CYCLES = 3;
    bit done_at_fall = 1'b0;

    always @(negedge mbist_en) done_at_fall = mbist_done === 1'b1;

    always @(posedge clk) begin
        if (core_armed && rst_n && core_up_cycles > 4) begin
            if (!mbist_en && done_at_fall && mbist_low_cycles < DONE_HOLD_CYCLES && !mbist_done) begin
                fail("mbist_done fell within three cycles of mbist_en falling");
            end
            if (!mbist_en && mbist_low_cycles > 8 && mbist_done) begin
                fail("mbist_done high while mbist_en is low");
            end
            if (mbist_en && mbist_done_seen && !mbist_done) begin
                fail("mbist_done fell while mbist_en is high");
            end
            if (mbist_en && mbist_done && mbist_fail && !mbist_fault) begin
                fail("mbist_fail high on fault-free memories");
            end
            if (mbist_en && mbist_done && !mbist_fail && mbist_fault) begin
                fail("mbist_fail low with a stuck bit in one SRAM");
            end
        end
    end

    // ingress driver
    logic [39:0] send_data [$];
    logic [15:0] send_argument [$];
    logic [15:0] in_argument = '0;
    int unsigned gap_left = 0;
    bit gap_loaded = 1'b0;
    int flush_requests = 0;
    int flush_done = 0;
    longint valid_cycles = 0;
    longint transfers = 0;
    longint stall_cycles = 0;
    longint marker_cycle = 0;
    int timed_markers = 0;
    bit marker_figure = 1'b0;

    always @(posedge clk) begin
        if (in_valid) begin
            valid_cycles <= valid_cycles + 1;
        end
        if (in_valid && !in_ready) begin
            stall_cycles <= stall_cycles + 1;
        end
        if (in_valid && in_ready) begin
            transfers <= transfers + 1;
            if (in_data[36] && (in_argument & SEND_TIMED) != 0) begin
                marker_cycle <= cycle;
                timed_markers <= timed_markers + 1;
                marker_figure <= (in_argument & SEND_FIGURE) != 0;
            end
        end

        if (flush_done != flush_requests) begin
            flush_done <= flush_requests;
            send_data.delete();
            send_argument.delete();
            gap_loaded = 1'b0;
            in_valid <= 1'b0;
        end else if (!in_valid || in_ready) begin
            if (send_data.size() == 0) begin
                in_valid <= 1'b0;
            end else begin
                if (!gap_loaded) begin
                    gap_left = 32'(send_argument[0][11:0]);
                    gap_loaded = 1'b1;
                end
                if (gap_left > 0) begin
                    gap_left = gap_left - 1;
                    in_valid <= 1'b0;
                end else begin
                    in_data <= send_data.pop_front();
                    in_argument <= send_argument.pop_front();
                    in_valid <= 1'b1;
                    gap_loaded = 1'b0;
                end
            end
        end
    end

    // drain stream: out_ready patterns and stability
    int out_mode = 0;
    int out_percent = 50;
    int stall_left = 0;
    bit out_stalled = 1'b0;
    logic [63:0] out_held = '0;

    // a waiting word stays offered, unchanged, until the edge at which MBIST
    // entry clears out_valid
    always @(posedge clk) begin
        if (core_armed && rst_n && out_stalled) begin
            if (!out_valid) begin
                fail("out_valid fell before its transfer");
            end else if (out_data !== out_held) begin
                fail($sformatf("out_data changed while stalled: %h to %h", out_held, out_data));
            end
        end
        out_stalled <= out_valid && !out_ready && rst_n && (!mbist_en || mbist_high_cycles + 1 < MBIST_FALL_CYCLES);
        out_held <= out_data;

        case (out_mode)
            0: out_ready <= 1'b1;
            1: out_ready <= $urandom_range(99) < out_percent;
            2: out_ready <= 1'b0;
            default: begin
                if (stall_left > 0) begin
                    stall_left <= stall_left - 1;
                end else if (out_ready) begin
                    out_ready <= 1'b0;
                    stall_left <= $urandom_range(700, 200);
                end else begin
                    out_ready <= 1'b1;
                    stall_left <= $urandom_range(100, 20);
                end
            end
        endcase
    end

    // after the drain FIFO has filled behind a low out_ready, the words it
    // holds must leave at one a cycle once out_ready is high. one empty cycle
    // is allowed for the restart of the registered SRAM read.
    localparam int BURST_RESTART_CYCLES = 1;

    int burst_size = 0;
    int burst_requests = 0;
    int burst_started = 0;
    int burst_left = 0;
    int burst_taken = 0;
    int burst_gaps = 0;

    always @(posedge clk) begin
        if (burst_started != burst_requests) begin
            burst_started <= burst_requests;
            burst_left <= burst_size;
            burst_taken <= 0;
            burst_gaps <= 0;
        end else if (burst_left > 0 && out_ready) begin
            if (out_valid) begin
                burst_left <= burst_left - 1;
                burst_taken <= burst_taken + 1;
            end else if (burst_gaps == BURST_RESTART_CYCLES) begin
                fail($sformatf("drain burst broken again after %0d of %0d words", burst_taken,
                               burst_taken + burst_left));
            end else begin
                burst_gaps <= burst_gaps + 1;
            end
        end
    end

    // drain checker
    int windows_closed = 0;
    int skip_requests = 0;
    int skip_done = 0;
    bit window_open = 1'b0;
    logic [63:0] wanted [logic [31:0]];
    int prefix_position [logic [31:0]];
    bit received [logic [31:0]];
    int prefix_total = 0;
    int received_count = 0;
    int last_window_count = 0;
    int timed_windows = 0;

    task automatic open_window();
        wanted.delete();
        prefix_position.delete();
        received.delete();
        prefix_total = 0;
        received_count = 0;
        for (int i = window_first[windows_closed]; i < window_end[windows_closed]; i++) begin
            logic [7:0] tag;
            logic [63:0] word;
            tag = expect_mem[i][71:64];
            word = expect_mem[i][63:0];
            if (tag == TAG_ENTRY || tag == TAG_PREFIX) begin
                wanted[word[31:0]] = word;
            end
            if (tag == TAG_PREFIX) begin
                prefix_position[word[31:0]] = prefix_total;
                prefix_total++;
            end
        end
        window_open = 1'b1;
    endtask

    task automatic take_entry(input logic [63:0] word);
        logic [31:0] address;
        address = word[31:0];
        if (!wanted.exists(address)) begin
            fail($sformatf("window %0d: unexpected entry word %h", windows_closed, word));
        end else if (received.exists(address)) begin
            fail($sformatf("window %0d: entry %h sent twice", windows_closed, address));
        end else if (word !== wanted[address]) begin
            fail($sformatf("window %0d: entry word %h, expected %h", windows_closed, word, wanted[address]));
        end
        received[address] = 1'b1;
        received_count++;
    endtask

    task automatic close_window(input logic [63:0] word);
        logic [63:0] expected_end;
        int first_kept;
        int kept;
        longint elapsed;
        longint bound;
        first_kept = prefix_total;
        kept = 0;
        foreach (wanted[address]) begin
            if (prefix_position.exists(address)) begin
                if (received.exists(address)) begin
                    kept++;
                    if (prefix_position[address] < first_kept) begin
                        first_kept = prefix_position[address];
                    end
                end
            end else if (!received.exists(address)) begin
                fail($sformatf("window %0d: entry %h missing", windows_closed, address));
            end
        end
        if (kept != prefix_total - first_kept) begin
            fail($sformatf("window %0d: %0d of the last %0d records behind the clear kept", windows_closed,
                           kept, prefix_total - first_kept));
        end
        if (first_kept > CUT_LIMIT) begin
            fail($sformatf("window %0d: %0d records lost to a clear", windows_closed, first_kept));
        end
        expected_end = expect_mem[window_end[windows_closed]][63:0];
        if (prefix_total > 0) begin
            expected_end[31:0] = received_count;
        end
        if (word !== expected_end) begin
            fail($sformatf("window %0d: window-end word %h, expected %h", windows_closed, word, expected_end));
        end
        if (timed_windows != timed_markers) begin
            elapsed = cycle - marker_cycle;
            bound = 64'(WINDOW_BASE) + 64'(WINDOW_MARGIN) + (64'(received_count) * 3) / 4;
            if (marker_figure) begin
                $display("FIGURE window_end_cycles %0d", elapsed);
            end
            if (elapsed > bound) begin
                fail($sformatf("window-end word %0d cycles after the marker, bound %0d", elapsed, bound));
            end
            timed_windows = timed_markers;
        end
        last_window_count = received_count;
        window_open = 1'b0;
        windows_closed++;
    endtask

    always @(posedge clk) begin
        if (skip_done != skip_requests) begin
            windows_closed += skip_requests - skip_done;
            skip_done = skip_requests;
            window_open = 1'b0;
        end
        if (out_valid && out_ready && core_armed && rst_n) begin
            if (windows_closed >= window_end.size()) begin
                fail($sformatf("drain word %h with no window expected", out_data));
            end else begin
                if (!window_open) begin
                    open_window();
                end
                case (out_data[63:62])
                    2'b10: take_entry(out_data);
                    2'b01: close_window(out_data);
                    default: fail($sformatf("malformed drain word %h", out_data));
                endcase
            end
        end
    end

    // apb master
    logic [63:0] apb_queue [$];
    bit apb_busy = 1'b0;
    int apb_expect_next = 0;
    logic [31:0] last_latency = '0;

    // records sent one per clear, a cycle later each time, across the release
    // of the FIFO head: the first ones are taken while it is held
    localparam int HELD_MIN_UNMEASURED = 9;
    int held_unmeasured = 0;
    int held_measured = 0;

    function automatic bit pclk_register(input logic [11:0] address);
        logic [11:0] offset;
        offset = {address[11:2], 2'b00};
        return offset == 12'h000 || offset == 12'h004 || offset == 12'h100 || offset == 12'h104
            || (offset >= 12'h140 && offset <= 12'h160) || (offset >= 12'h180 && offset <= 12'h1A0);
    endfunction

    task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                                input bit wait_ok, output bit aborted, output logic [31:0] rdata,
                                output bit error);
        int waits;
        bit may_wait;
        aborted = 1'b0;
        rdata = '0;
        error = 1'b0;
        do begin
            @(posedge pclk);
            #1;
        end while (!presetn);
        may_wait = wait_ok || !pclk_register(address) || apb_up_cycles < RESET_WAIT_PCLK;
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_addr = address;
        apb_write = write;
        apb_wdata = write ? data : $urandom;
        @(posedge pclk);
        #1;
        if (!presetn) begin
            aborted = 1'b1;
        end else begin
            apb_enable = 1'b1;
            waits = 0;
            forever begin
                @(posedge pclk);
                if (!presetn) begin
                    aborted = 1'b1;
                    break;
                end
                if (apb_ready) begin
                    rdata = apb_rdata;
                    error = apb_slverr;
                    break;
                end
                waits++;
                if (!may_wait && waits == 1) begin
                    fail($sformatf("wait state on pclk register %h", address));
                end
                if (waits > APB_WAIT_LIMIT) begin
                    fail($sformatf("apb transfer to %h never completed", address));
                end
            end
            #1;
        end
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    task automatic apb_check(input logic [63:0] request, input bit aborted, input logic [31:0] rdata,
                             input bit error);
        logic [71:0] line;
        logic [7:0] tag;
        logic [31:0] mask;
        logic [31:0] value;
        string where;
        if (apb_expect_next >= apb_lines.size()) begin
            fail("apb transfer with no expectation left");
        end
        line = expect_mem[apb_lines[apb_expect_next]];
        apb_expect_next++;
        if (aborted) begin
            return;
        end
        tag = line[71:64];
        mask = line[63:32];
        value = line[31:0];
        where = $sformatf("apb %s %h", request[63:56] == OP_APB_WRITE ? "write" : "read", request[51:40]);
        case (tag)
            TAG_APB: begin
                if (error) begin
                    fail({where, ": unexpected slverr"});
                end else if ((rdata & mask) !== (value & mask)) begin
                    fail($sformatf("%s: read %h, expected %h", where, rdata, value));
                end
            end
            TAG_APB_ERROR: begin
                if (!error) begin
                    fail({where, ": slverr expected"});
                end else if ((rdata & mask) !== (value & mask)) begin
                    fail($sformatf("%s: rdata %h with slverr", where, rdata));
                end
            end
            TAG_APB_RACE: begin
                if (error && rdata !== '0) begin
                    fail($sformatf("%s: rdata %h with slverr", where, rdata));
                end else if (!error && rdata !== value) begin
                    fail($sformatf("%s: read %h, expected %h", where, rdata, value));
                end
            end
            TAG_APB_LATENCY, TAG_APB_SAME_LATENCY: begin
                if (error) begin
                    fail({where, ": unexpected slverr"});
                end else if (rdata < 1 || rdata > LATENCY_LIMIT) begin
                    fail($sformatf("LATENCY reads %0d, limit %0d", rdata, LATENCY_LIMIT));
                end else if (tag == TAG_APB_SAME_LATENCY && rdata !== last_latency) begin
                    fail($sformatf("LATENCY reads %0d after %0d for the same pipeline", rdata, last_latency));
                end
                last_latency = rdata;
                if ((request[39:32] & APB_LATENCY_FIGURE) != 0) begin
                    $display("FIGURE write_latency_cycles %0d", rdata);
                end
            end
            TAG_APB_HELD_LATENCY: begin
                $display("LATENCY after a record near the end of a clear: %0d", rdata);
                if (error) begin
                    fail({where, ": unexpected slverr"});
                end else if (rdata > last_latency) begin
                    fail($sformatf("LATENCY reads %0d after a clear, idle block %0d", rdata, last_latency));
                end else if (rdata != 0) begin
                    held_measured++;
                end else if (held_measured == 0) begin
                    held_unmeasured++;
                end
            end
            TAG_APB_ANY_LATENCY: begin
                if (error || rdata > LATENCY_LIMIT) begin
                    fail($sformatf("%s: LATENCY reads %0d, limit %0d", where, rdata, LATENCY_LIMIT));
                end
            end
            TAG_APB_OCCUPANCY: begin
                if (error || rdata !== value + last_window_count) begin
                    fail($sformatf("%s: read %h, expected %h", where, rdata, value + last_window_count));
                end
            end
            default: fail($sformatf("bad expectation tag %h", tag));
        endcase
    endtask

    initial begin
        logic [63:0] request;
        bit aborted;
        bit error;
        logic [31:0] rdata;
        forever begin
            wait (apb_queue.size() > 0);
            apb_busy = 1'b1;
            request = apb_queue.pop_front();
            if (request[63:56] == OP_APB_POLL) begin
                for (int tries = 0; ; tries++) begin
                    apb_transfer(request[51:40], 1'b0, '0, 1'b0, aborted, rdata, error);
                    if (!aborted && !error && (rdata & request[31:0]) == {24'h0, request[39:32]}) begin
                        break;
                    end
                    if (tries > 20000) begin
                        fail($sformatf("poll of %h timed out", request[51:40]));
                    end
                end
            end else begin
                apb_transfer(request[51:40], request[63:56] == OP_APB_WRITE, request[31:0],
                             (request[39:32] & APB_WAIT_OK) != 0, aborted, rdata, error);
                apb_check(request, aborted, rdata, error);
            end
            apb_busy = apb_queue.size() > 0;
        end
    end

    // MBIST outcome in STATUS against its set and clear events
    localparam logic [11:0] STATUS_ADDRESS = 12'h004;
    localparam longint PCLK_PS = 20000;
    localparam longint NEVER_PS = 64'h3FFF_FFFF_FFFF_FFFF;
    localparam int PHASE_BINS = 40;
    localparam int RACE_TAIL_PCLK = 40;

    longint pclk_origin_ps = -1;

    initial begin
        @(posedge pclk);
        pclk_origin_ps = now_ps();
    end

    // $realtime goes through a variable, because Verilator takes it as $time
    // inside a product
    function automatic longint now_ps();
        realtime now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    // pclk rising edges in (from_ps, to_ps]
    function automatic longint pclk_edges(input longint from_ps, input longint to_ps);
        longint first;
        longint last;
        if (to_ps <= from_ps || to_ps < pclk_origin_ps) begin
            return 0;
        end
        last = (to_ps - pclk_origin_ps) / PCLK_PS;
        first = from_ps < pclk_origin_ps ? -1 : (from_ps - pclk_origin_ps) / PCLK_PS;
        return last - first;
    endfunction

    // one bit for each readable outcome: none, passed, failed
    function automatic logic [2:0] outcome_code(input logic [4:0] status);
        case (status[4:3])
            2'b00: return 3'b001;
            2'b01: return 3'b010;
            2'b11: return 3'b100;
            default: return 3'b000;
        endcase
    endfunction

    logic [4:0] race_previous = '0;
    logic [4:0] race_outcome = '0;
    longint race_entry_ps = NEVER_PS;
    longint race_held_ps = NEVER_PS;
    longint race_reset_ps = NEVER_PS;
    longint race_span_ps = 0;
    bit race_watching = 1'b0;
    bit race_reading = 1'b0;
    int race_parity = -1;
    longint race_setup_edge = 0;
    int race_outcome_reads = 0;
    int race_reads = 0;
    int race_runs = 0;
    int race_hits [2][PHASE_BINS] = '{default: '{default: 0}};

    task automatic check_race_read(input longint setup_end_ps, input logic [31:0] value);
        longint entry_edges;
        longint held_edges;
        longint reset_edges;
        logic [2:0] allowed;
        entry_edges = pclk_edges(race_entry_ps, setup_end_ps);
        held_edges = pclk_edges(race_held_ps, setup_end_ps);
        reset_edges = pclk_edges(race_reset_ps, setup_end_ps);

        // edge 4 of the entry clears the last outcome at the second or third pclk edge
        allowed = entry_edges <= 2 ? outcome_code(race_previous) : 3'b001;
        if (entry_edges == 3) begin
            allowed |= outcome_code(race_previous);
        end

        // the read registers STATUS at the end of its setup phase, so it shows
        // what the bits were after the edge before
        if (held_edges == 6) begin
            allowed |= outcome_code(race_outcome);
        end else if (held_edges >= 7) begin
            allowed = outcome_code(race_outcome);
        end
        if (reset_edges == 3) begin
            allowed |= 3'b001;
        end else if (reset_edges >= 4) begin
            allowed = 3'b001;
        end

        race_reads++;
        if (value[4:3] == race_outcome[4:3]) begin
            race_outcome_reads++;
        end
        if ((value & 32'hFFFF_FFE5) != 0) begin
            fail($sformatf("STATUS reads %h during MBIST", value));
        end else if ((outcome_code(value[4:0]) & allowed) == 0) begin
            fail($sformatf("STATUS reads %h at pclk edge %0d after the outcome was held, edge %0d after the entry clear, edge %0d after rst_n, allowed bits 4:3 %b of none, pass, fail",
                           value, held_edges, entry_edges, reset_edges, allowed));
        end
    endtask

    // Back-to-back STATUS reads, each setup phase right after the last access
    // phase. One idle cycle moves the setup ends to the edges of race_parity.
    task automatic watch_status();
        longint setup_end_ps;
        longint edge_index;
        race_reading = 1'b1;
        apb_addr = STATUS_ADDRESS;
        apb_write = 1'b0;
        apb_enable = 1'b0;
        @(posedge pclk);
        #1;
        forever begin
            edge_index = (now_ps() - pclk_origin_ps) / PCLK_PS;
            if (race_parity >= 0 && (edge_index + 1) % 2 != race_parity) begin
                apb_sel = 1'b0;
                @(posedge pclk);
                #1;
            end
            apb_sel = 1'b1;
            @(posedge pclk);
            setup_end_ps = now_ps();
            race_setup_edge = (setup_end_ps - pclk_origin_ps) / PCLK_PS;
            #1;
            apb_enable = 1'b1;
            @(posedge pclk);
            if (!apb_ready || apb_slverr) begin
                fail($sformatf("STATUS read with ready %b, slverr %b", apb_ready, apb_slverr));
            end
            if (status_exact) begin
                check_status_read(setup_end_ps, apb_rdata);
            end else begin
                check_race_read(setup_end_ps, apb_rdata);
            end
            #1;
            apb_enable = 1'b0;
            if (!race_watching) begin
                break;
            end
        end
        apb_sel = 1'b0;
        race_reading = 1'b0;
    endtask

    task automatic wait_core_ready();
        longint deadline;
        deadline = cycle + 4 * INIT_CYCLES;
        do begin
            @(posedge clk);
            if (cycle > deadline) begin
                fail("in_ready did not rise after initialisation");
            end
        end while (!in_ready);
        #1;
    endtask

    // One MBIST run ended by mbist_en or by rst_n at a set time after
    // mbist_done, with STATUS read back to back from before the entry to after
    // the initialisation. The script gives the outcome shown before the run.
    task automatic mbist_race(input logic [15:0] argument, input logic [39:0] data);
        int bin;
        int target;
        int tries;
        longint start_ps;
        longint done_ps;
        longint done_edge;
        real end_ns;
        bit by_reset;
        by_reset = (argument & MBIST_END_BY_RESET) != 0;
        target = int'(data[39:32]);
        end_ns = real'(data[23:0]) / 1000.0;
        while (apb_busy) begin
            after_pclk(1);
        end
        race_previous = data[28:24];
        race_outcome = (argument & MBIST_EXPECT_FAIL) != 0 ? 5'h18 : 5'h08;
        race_outcome_reads = 0;
        race_entry_ps = NEVER_PS;
        race_held_ps = NEVER_PS;
        race_reset_ps = NEVER_PS;
        race_parity = -1;
        race_watching = 1'b1;
        fork
            watch_status();
        join_none
        after_pclk(6);

        // Bins 0 to 19 are 1 ns steps of the pclk phase at mbist_done, and
        // bins 20 to 39 the same with the reads one pclk cycle later. Since
        // 23 clk periods are 10 pclk periods and 8 ps, the next 23 clk edges
        // give every phase bin.
        tries = 0;
        forever begin
            @(posedge clk);
            start_ps = now_ps();
            if (race_span_ps == 0 || (argument & MBIST_ANY_PHASE) != 0) begin
                break;
            end
            if ((start_ps + race_span_ps - pclk_origin_ps) % PCLK_PS / 1000 == target % 20) begin
                done_edge = (start_ps + race_span_ps - pclk_origin_ps) / PCLK_PS + 1;
                race_parity = int'((done_edge + target / 20) % 2);
                break;
            end
            tries++;
            if (tries > 100) begin
                fail($sformatf("no clk edge gives pclk phase bin %0d", target));
            end
        end
        #1;
        mbist_fault = (argument & MBIST_EXPECT_FAIL) != 0;
        mbist_en = 1'b1;
        repeat (4) @(posedge clk);
        race_entry_ps = now_ps();

        @(posedge mbist_done);
        done_ps = now_ps();
        if (race_span_ps == 0) begin
            race_span_ps = done_ps - start_ps;
        end
        if (done_ps - start_ps != race_span_ps) begin
            $display("MBIST took %0d ps instead of %0d, so the run may miss pclk phase bin %0d",
                     done_ps - start_ps, race_span_ps, target);
        end
        done_edge = (done_ps - pclk_origin_ps) / PCLK_PS + 1;
        bin = int'((done_ps - pclk_origin_ps) % PCLK_PS / 1000);
        mbist_done_seen = 1'b1;
        fork
            begin
                @(posedge clk);
                race_held_ps = now_ps();
            end
            begin
                #(end_ns);
                if (by_reset) begin
                    rst_n = 1'b0;
                    race_reset_ps = now_ps();
                    #(MIN_RESET_NS / 2);
                    mbist_done_seen = 1'b0;
                    mbist_en = 1'b0;
                    #(MIN_RESET_NS / 2);
                    rst_n = 1'b1;
                end else begin
                    mbist_done_seen = 1'b0;
                    mbist_en = 1'b0;
                end
            end
        join
        wait_core_ready();
        after_pclk(RACE_TAIL_PCLK);
        race_watching = 1'b0;
        wait (!race_reading);
        bin += 20 * int'((race_setup_edge - done_edge) % 2);
        race_hits[mbist_fault][bin]++;
        mbist_fault = 1'b0;
        if (!by_reset && race_outcome_reads == 0) begin
            fail("MBIST outcome never read after mbist_en fell");
        end
        race_runs++;
    endtask

    task automatic race_coverage(input logic [15:0] argument, input logic [39:0] data);
        int first;
        int last;
        int missed;
        first = int'(data[7:0]);
        last = int'(data[15:8]);
        missed = 0;
        for (int fault = 0; fault < 2; fault++) begin
            if (argument[fault]) begin
                for (int bin = first; bin <= last; bin++) begin
                    if (race_hits[fault][bin] == 0) begin
                        $display("no %s run with mbist_done in pclk phase bin %0d", fault ? "failing" : "passing",
                                 bin);
                        missed++;
                    end
                end
            end
        end
        $display("%0d MBIST runs and %0d STATUS reads over pclk phase bins %0d to %0d", race_runs, race_reads,
                 first, last);
        if (missed > 0) begin
            fail($sformatf("%0d pclk phase bins not covered", missed));
        end
    endtask

    // Exact STATUS reads. Bit 1 and the outcome in bits 4:3 are each kept as
    // their last change, with the pclk edge after it at which the change shows.
    localparam int FIELD_NOT_READY = 0;
    localparam int FIELD_OUTCOME = 1;
    localparam int SYNC_EDGE = 2;
    localparam int OUTCOME_EDGE = 5;
    localparam longint CLOSE_PS = 250;
    localparam int READY_RESET_FALL = 0;
    localparam int READY_MBIST_FALL = 1;
    localparam int READY_RISE = 2;
    localparam int ENTRY_SPAN_EDGES = 10;

    bit status_exact = 1'b0;
    logic [1:0] change_from [2];
    logic [1:0] change_to [2];
    longint change_ps [2];
    int change_edge [2];
    int ready_hits [3][PHASE_BINS] = '{default: '{default: 0}};
    int ready_runs = 0;
    longint in_ready_rise_ps = 0;
    longint clk_edge_ps = 0;
    longint clk_period_ps = 0;

    always @(posedge clk) begin
        longint now;
        now = now_ps();
        clk_period_ps = now - clk_edge_ps;
        clk_edge_ps = now;
    end

    always @(posedge in_ready) in_ready_rise_ps = now_ps();

    bit done_barred = 1'b0;

    always @(posedge mbist_done) begin
        if (done_barred) begin
            fail("mbist_done rose after mbist_en fell during rst_n");
        end
    end

    task automatic hold_status(input logic not_ready, input logic [4:0] outcome);
        change_from = '{{1'b0, not_ready}, outcome[4:3]};
        change_to = change_from;
        change_ps = '{0, 0};
        change_edge = '{0, 0};
    endtask

    // a repeat of the value that is already on its way changes nothing
    task automatic expect_change(input int field, input logic [1:0] value, input longint at_ps,
                                 input int edge_number);
        if (value == change_to[field]) begin
            return;
        end
        if (pclk_edges(change_ps[field], at_ps) < 64'(change_edge[field] + 2)) begin
            fail("two STATUS changes too close together for an exact check");
        end
        change_from[field] = change_to[field];
        change_to[field] = value;
        change_ps[field] = at_ps;
        change_edge[field] = edge_number;
    endtask

    function automatic bit field_allows(input int field, input longint setup_end_ps, input logic [1:0] value);
        longint edges;
        longint first_ps;
        bit close;
        edges = pclk_edges(change_ps[field], setup_end_ps);
        first_ps = pclk_origin_ps + ((change_ps[field] - pclk_origin_ps) / PCLK_PS + 1) * PCLK_PS;
        close = first_ps - change_ps[field] <= CLOSE_PS;
        if (edges <= 64'(change_edge[field])) begin
            return value == change_from[field];
        end
        if (edges == 64'(change_edge[field] + 1) && close) begin
            return value == change_from[field] || value == change_to[field];
        end
        return value == change_to[field];
    endfunction

    task automatic check_status_read(input longint setup_end_ps, input logic [31:0] value);
        race_reads++;
        if ((value & 32'hFFFF_FFE5) != 0 || !field_allows(FIELD_NOT_READY, setup_end_ps, {1'b0, value[1]})
                || !field_allows(FIELD_OUTCOME, setup_end_ps, value[4:3])) begin
            fail($sformatf("STATUS reads %h at pclk edge %0d after bit 1 went from %0d to %0d and edge %0d after bits 4:3 went from %b to %b",
                           value, pclk_edges(change_ps[FIELD_NOT_READY], setup_end_ps), change_from[FIELD_NOT_READY][0],
                           change_to[FIELD_NOT_READY][0], pclk_edges(change_ps[FIELD_OUTCOME], setup_end_ps),
                           change_from[FIELD_OUTCOME], change_to[FIELD_OUTCOME]));
        end
    endtask

    // bins 0 to 19 are 1 ns steps of the pclk phase at a change, and bins 20
    // to 39 the same with the reads one pclk cycle later
    function automatic int change_bin(input longint at_ps);
        longint first_edge;
        first_edge = (at_ps - pclk_origin_ps) / PCLK_PS + 1;
        return int'((at_ps - pclk_origin_ps) % PCLK_PS / 1000) + 20 * int'(((race_setup_edge - first_edge) % 2 + 2) % 2);
    endfunction

    task automatic start_exact_reads(input logic [4:0] outcome);
        while (apb_busy) begin
            after_pclk(1);
        end
        hold_status(1'b0, outcome);
        status_exact = 1'b1;
        race_parity = -1;
        race_watching = 1'b1;
        fork
            watch_status();
        join_none
        after_pclk(6);
    endtask

    task automatic stop_exact_reads();
        after_pclk(RACE_TAIL_PCLK);
        race_watching = 1'b0;
        wait (!race_reading);
        status_exact = 1'b0;
    endtask

    // the ready flag rises one cycle before in_ready
    task automatic expect_ready();
        longint deadline;
        deadline = cycle + 4 * INIT_CYCLES;
        while (!in_ready) begin
            @(posedge clk);
            if (cycle > deadline) begin
                fail("in_ready did not rise after initialisation");
            end
        end
        expect_change(FIELD_NOT_READY, 2'b00, in_ready_rise_ps - clk_period_ps, SYNC_EDGE);
        #1;
    endtask

    // entry edges 4 and 5
    task automatic expect_entry();
        repeat (4) @(posedge clk);
        if (rst_n) begin
            expect_change(FIELD_OUTCOME, 2'b00, now_ps(), SYNC_EDGE);
        end
        @(posedge clk);
        if (rst_n) begin
            expect_change(FIELD_NOT_READY, 2'b01, now_ps(), SYNC_EDGE);
        end
    endtask

    // one fall of the ready flag aimed at a phase bin, and the rise after it
    task automatic ready_race(input logic [15:0] argument, input logic [39:0] data);
        int target;
        int tries;
        bit by_mbist;
        longint fall_ps;
        longint first_edge;
        by_mbist = (argument & READY_BY_MBIST) != 0;
        target = int'(data[7:0]);
        start_exact_reads(5'h00);
        if (!in_ready) begin
            fail("a ready race needs in_ready high");
        end

        if (by_mbist) begin
            tries = 0;
            forever begin
                @(posedge clk);
                fall_ps = now_ps() + 5 * clk_period_ps;
                if ((fall_ps - pclk_origin_ps) % PCLK_PS / 1000 == target % 20) begin
                    break;
                end
                tries++;
                if (tries > 100) begin
                    fail($sformatf("no clk edge gives pclk phase bin %0d", target));
                end
            end
            first_edge = (fall_ps - pclk_origin_ps) / PCLK_PS + 1;
            race_parity = int'((first_edge + target / 20) % 2);
            #1;
            mbist_en = 1'b1;
            fork
                expect_entry();
            join_none
            repeat (3) @(posedge clk);
            #1;
            if (!in_ready) begin
                fail("in_ready fell before edge 4 of the MBIST entry");
            end
            @(posedge clk);
            #1;
            if (in_ready) begin
                fail("in_ready high after edge 4 of the MBIST entry");
            end
            repeat (ENTRY_SPAN_EDGES - 4) @(posedge clk);
            #1;
            mbist_en = 1'b0;
        end else begin
            @(posedge pclk);
            first_edge = (now_ps() - pclk_origin_ps) / PCLK_PS + 1;
            race_parity = int'((first_edge + target / 20) % 2);
            #(real'(target % 20) + 0.5);
            fall_ps = now_ps();
            rst_n = 1'b0;
            expect_change(FIELD_NOT_READY, 2'b01, fall_ps, SYNC_EDGE);
            #(MIN_RESET_NS);
            rst_n = 1'b1;
        end

        expect_ready();
        stop_exact_reads();
        ready_hits[by_mbist ? READY_MBIST_FALL : READY_RESET_FALL][change_bin(fall_ps)]++;
        ready_hits[READY_RISE][change_bin(change_ps[FIELD_NOT_READY])]++;
        ready_runs++;
    endtask

    task automatic ready_coverage(input logic [15:0] argument, input logic [39:0] data);
        int fall;
        int first;
        int last;
        int missed;
        int risen;
        string seen;
        fall = (argument & READY_BY_MBIST) != 0 ? READY_MBIST_FALL : READY_RESET_FALL;
        first = int'(data[7:0]);
        last = int'(data[15:8]);
        missed = 0;
        risen = 0;
        seen = "";
        for (int bin = first; bin <= last; bin++) begin
            if (ready_hits[fall][bin] == 0) begin
                $display("no fall of the ready flag in pclk phase bin %0d", bin);
                missed++;
            end
            if (ready_hits[READY_RISE][bin] > 0) begin
                risen++;
                seen = {seen, $sformatf(" %0d", bin)};
            end
        end
        $display("%0d falls and rises of the ready flag, %0d STATUS reads; rises met %0d bins:%s", ready_runs,
                 race_reads, risen, seen);
        if (missed > 0) begin
            fail($sformatf("%0d pclk phase bins not covered", missed));
        end
    endtask

    // rst_n during an MBIST run, at an entry edge or some cycles after done
    task automatic mbist_reset(input logic [15:0] argument, input logic [39:0] data);
        int cycles;
        bit after_done;
        bit drop;
        longint reset_ps;
        longint restart_ps;
        longint done_ps;
        cycles = int'(data[15:0]);
        after_done = (argument & MBIST_AFTER_DONE) != 0;
        drop = (argument & MBIST_DROP_IN_RESET) != 0;
        if (race_span_ps == 0) begin
            fail("an MBIST reset needs the run's length from an earlier run");
        end
        start_exact_reads(data[28:24]);
        race_parity = int'(data[32]);
        after_pclk(2);

        @(posedge clk);
        #1;
        mbist_fault = (argument & MBIST_FIRST_FAIL) != 0;
        mbist_en = 1'b1;
        fork
            expect_entry();
        join_none
        if (after_done) begin
            @(posedge mbist_done);
            mbist_done_seen = 1'b1;
            @(posedge clk);
            expect_change(FIELD_OUTCOME, mbist_fault ? 2'b11 : 2'b01, now_ps(), OUTCOME_EDGE);
        end
        repeat (cycles) @(posedge clk);
        #1;
        if (mbist_done !== after_done) begin
            fail($sformatf("mbist_done %b just before rst_n", mbist_done));
        end

        // reset with mbist_en high
        rst_n = 1'b0;
        reset_ps = now_ps();
        mbist_done_seen = 1'b0;
        expect_change(FIELD_OUTCOME, 2'b00, reset_ps, SYNC_EDGE);
        expect_change(FIELD_NOT_READY, 2'b01, reset_ps, SYNC_EDGE);
        #0.1;
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
            fail("mbist_done or mbist_fail high with rst_n asserted");
        end
        #(MIN_RESET_NS / 2);
        if (drop) begin
            mbist_en = 1'b0;
        end
        #(MIN_RESET_NS / 2);
        rst_n = 1'b1;
        @(posedge clk);
        restart_ps = now_ps();

        if (drop) begin
            done_barred = 1'b1;
            expect_ready();
            done_barred = 1'b0;
        end else begin
            // edge 1 of the new entry is the third clk edge with rst_n high
            mbist_fault = (argument & MBIST_EXPECT_FAIL) != 0;
            @(posedge mbist_done);
            done_ps = now_ps();
            if (done_ps - restart_ps != race_span_ps + clk_period_ps) begin
                fail($sformatf("mbist_done %0d ps after the first clk edge with rst_n high, expected %0d",
                               done_ps - restart_ps, race_span_ps + clk_period_ps));
            end
            mbist_done_seen = 1'b1;
            @(posedge clk);
            expect_change(FIELD_OUTCOME, mbist_fault ? 2'b11 : 2'b01, now_ps(), OUTCOME_EDGE);
            after_clk(20);
            mbist_done_seen = 1'b0;
            mbist_en = 1'b0;
            expect_ready();
        end
        stop_exact_reads();
        mbist_fault = 1'b0;
        race_runs++;
    endtask

    // back-to-back STATUS reads from the first pclk cycle after a reset
    task automatic status_train(input int count, input logic [4:0] first_value, input logic [4:0] later_value);
        int waits;
        do begin
            @(posedge pclk);
            #1;
        end while (!presetn);
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_addr = STATUS_ADDRESS;
        apb_write = 1'b0;
        for (int i = 0; i < count; i++) begin
            @(posedge pclk);
            #1;
            apb_enable = 1'b1;
            waits = 0;
            do begin
                @(posedge pclk);
                waits++;
                if (waits > APB_WAIT_LIMIT) begin
                    fail("STATUS read never completed");
                end
            end while (!apb_ready);
            if (apb_slverr || apb_rdata !== {27'd0, i == 0 ? first_value : later_value}) begin
                fail($sformatf("STATUS read %0d of a train reads %h, expected %h", i, apb_rdata,
                               i == 0 ? first_value : later_value));
            end
            #1;
            apb_enable = 1'b0;
        end
        apb_sel = 1'b0;
    endtask

    // script interpreter
    task automatic after_clk(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic after_pclk(input int count);
        repeat (count) @(posedge pclk);
        #1;
    endtask

    task automatic drop_core_traffic(input int skip);
        flush_requests++;
        skip_requests += skip;
    endtask

    bit finished = 1'b0;
    longint measure_valid [4];
    longint measure_transfers [4];
    longint measure_stalls [4];

    initial begin
        logic [63:0] request;
        logic [7:0] opcode;
        logic [15:0] argument;
        logic [39:0] data;
        int unsigned amount;
        int unsigned skip;
        logic [1:0] slot;
        longint deadline;
        longint started;
        wait (files_loaded);
        for (int pc = 0; pc < SCRIPT_DEPTH && !finished; pc++) begin
            request = script_mem[pc];
            opcode = request[63:56];
            argument = request[55:40];
            data = request[39:0];
            amount = 32'(argument);
            skip = 32'(data[7:0]);
            slot = argument[1:0];
            case (opcode)
                OP_SEND: begin
                    send_data.push_back(data);
                    send_argument.push_back(argument);
                end
                OP_WAIT_IN: begin
                    while (send_data.size() > 0 || in_valid) begin
                        after_clk(1);
                    end
                    after_clk(amount);
                end
                OP_WAIT_CLK: after_clk(amount);
                OP_WAIT_PCLK: after_pclk(amount);
                OP_WAIT_WINDOWS: begin
                    while (windows_closed < amount) begin
                        after_clk(1);
                    end
                end
                OP_OUT_MODE: begin
                    out_mode = amount;
                    out_percent = skip;
                end
                OP_WAIT_READY: wait_core_ready();
                OP_CORE_RESET, OP_APB_RESET, OP_BOTH_RESET: begin
                    #0.37;
                    if (opcode != OP_APB_RESET) begin
                        rst_n = 1'b0;
                        drop_core_traffic(skip);
                    end
                    if (opcode != OP_CORE_RESET) begin
                        presetn = 1'b0;
                    end
                    #(amount);
                    rst_n = 1'b1;
                    presetn = 1'b1;
                end
                OP_APB_WRITE, OP_APB_READ, OP_APB_POLL: begin
                    apb_queue.push_back(request);
                    apb_busy = 1'b1;
                end
                OP_WAIT_APB: begin
                    while (apb_busy) begin
                        after_pclk(1);
                    end
                end
                OP_WAIT_APB_START: begin
                    while (!apb_sel) begin
                        @(apb_sel);
                    end
                    #1;
                end
                OP_MBIST_ENTER: begin
                    after_clk(0);
                    mbist_fault = (argument & MBIST_EXPECT_FAIL) != 0;
                    if ((argument & MBIST_IN_TRAFFIC) != 0) begin
                        if (!(out_valid && !out_ready && in_valid && in_ready)) begin
                            fail("MBIST entry needs a waiting drain word and records entering");
                        end
                    end
                    mbist_en = 1'b1;
                    drop_core_traffic(skip);
                    started = cycle;
                    do begin
                        @(posedge clk);
                        if (cycle - started > 40 * INIT_CYCLES * 10) begin
                            fail("mbist_done did not rise");
                        end
                    end while (!mbist_done);
                    if (cycle - started < 64'(MBIST_MIN_CYCLES)) begin
                        fail($sformatf("mbist_done after %0d cycles, too soon for March C-", cycle - started));
                    end
                    mbist_done_seen = 1'b1;
                    if ((argument & MBIST_PROMPT_EXIT) == 0) begin
                        after_clk(20);
                    end
                end
                OP_MBIST_EXIT: begin
                    mbist_done_seen = 1'b0;
                    mbist_en = 1'b0;
                    after_clk(8);
                    mbist_fault = 1'b0;
                end

                // the SRAM models take their faults from the same plusarg
                OP_FAULT_ARM: begin
                    longint fault_ns;
                    if (!$value$plusargs("sram_fault_ns=%d", fault_ns)) begin
                        fail("this run needs +sram_fault_ns for the SRAM models");
                    end
                    if ($time > fault_ns) begin
                        fail($sformatf("fault-free part ran past +sram_fault_ns=%0d", fault_ns));
                    end
                    #(fault_ns - $time);
                    after_clk(1);
                end
                OP_MBIST_RACE: mbist_race(argument, data);
                OP_RACE_COVERAGE: race_coverage(argument, data);
                OP_READY_RACE: ready_race(argument, data);
                OP_READY_COVERAGE: ready_coverage(argument, data);
                OP_MBIST_RESET: mbist_reset(argument, data);
                OP_STATUS_TRAIN: begin
                    while (apb_busy) begin
                        after_pclk(1);
                    end
                    status_train(amount, data[4:0], data[12:8]);
                end
                OP_DRAIN_BURST: begin
                    out_mode = 0;
                    burst_size = amount;
                    burst_requests++;
                end
                OP_MEASURE_START, OP_STALL_START: begin
                    measure_valid[slot] = valid_cycles;
                    measure_transfers[slot] = transfers;
                    measure_stalls[slot] = stall_cycles;
                end
                OP_MEASURE_STOP: begin
                    longint span;
                    longint rate;
                    span = valid_cycles - measure_valid[slot];
                    rate = span > 0 ? ((transfers - measure_transfers[slot]) * 1000 + span / 2) / span : 0;
                    if (slot == 0) begin
                        $display("FIGURE ingress_rate_permille %0d", rate);
                        if (rate < 1000) begin
                            fail("in_ready fell below 40% table load");
                        end
                    end else begin
                        $display("FIGURE slice_rate_permille %0d", rate);
                        if (rate < 500) begin
                            fail("one slice takes less than a record every two cycles");
                        end
                    end
                end
                OP_STALL_STOP: begin
                    string name;
                    name = slot == 2 ? "backlog_stall_cycles" : "backlog_next_window_stall_cycles";
                    $display("FIGURE %s %0d", name, stall_cycles - measure_stalls[slot]);
                end
                OP_WAIT_IN_LOW: begin
                    started = stall_cycles;
                    deadline = cycle + 20000;
                    while (stall_cycles == started) begin
                        after_clk(1);
                        if (cycle > deadline) begin
                            fail("in_ready never fell with every record to one slice");
                        end
                    end
                end
                OP_END: begin
                    while (apb_busy) begin
                        after_pclk(1);
                    end
                    after_clk(4);
                    if (windows_closed != window_end.size()) begin
                        fail($sformatf("%0d of %0d windows seen", windows_closed, window_end.size()));
                    end
                    if (apb_expect_next != apb_lines.size()) begin
                        fail($sformatf("%0d of %0d apb transfers made", apb_expect_next, apb_lines.size()));
                    end
                    if (held_unmeasured + held_measured > 0) begin
                        if (held_measured == 0) begin
                            fail("no record measured after the FIFO head was released");
                        end else if (held_unmeasured < HELD_MIN_UNMEASURED) begin
                            fail($sformatf("only %0d records unmeasured before the head release", held_unmeasured));
                        end
                    end
                    if (!failed) begin
                        $display("BENCH PASS");
                    end
                    finished = 1'b1;
                    $finish;
                end
                default: fail($sformatf("bad script operation %h at line %0d", opcode, pc));
            endcase
        end
        if (!finished) begin
            fail("script ran out");
        end
    end

endmodule
