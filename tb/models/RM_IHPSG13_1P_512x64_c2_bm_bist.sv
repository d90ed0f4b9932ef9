`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    localparam int WIDTH = 64;

    logic [WIDTH-1:0] memory [512];
    logic [WIDTH-1:0] read_q;

    // functional or bist port
    wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire             read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
    wire [WIDTH-1:0] merged = (memory[address] & ~mask) | (data & mask);

    // injected fault
    // with +sram_fault_ns=T, the MBIST sessions that start at T or later are
    // counted, and during session n the instance whose turn is n reads one
    // bit of one word stuck. every other session and all functional use stay
    // fault-free, so traffic after MBIST is unaffected.
    int unsigned fault_ns;
    bit          fault_armed = 1'b0;
    int          turn;
    int          session = -1;
    int unsigned fault_address;
    int unsigned fault_stride = 0;
    wire         fault_on = fault_armed && A_BIST_EN && faulty(session);
    wire [8:0]   fault_word = 9'(fault_address);
    wire [5:0]   fault_bit = 6'(turn % WIDTH);

    initial begin
        turn = sram_fault_pkg::claim();
        fault_armed = $value$plusargs("sram_fault_ns=%d", fault_ns);
        if (!$value$plusargs("sram_fault_address=%h", fault_address)) begin
            fault_address = 32'h0A7;
        end
        void'($value$plusargs("sram_fault_stride=%d", fault_stride));
    end

    // with +sram_fault_stride=S, every S-th session faults, and the instances
    // take their turns over and over
    function automatic bit faulty(input int number);
        if (fault_stride == 0) begin
            return number == turn;
        end
        return number >= 0 && number % fault_stride == 0
            && (number / fault_stride) % sram_fault_pkg::instances == turn;
    endfunction

    always @(posedge A_BIST_EN) begin
        if (fault_armed && $time >= fault_ns) begin
            session <= session + 1;
        end
    end

    function automatic logic [WIDTH-1:0] sensed(input logic [WIDTH-1:0] word);
        sensed = word;
        if (fault_on && address == fault_word) begin
            sensed[fault_bit] = turn[0];
        end
    endfunction

    // array
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= merged;
            if (read) begin
                read_q <= sensed(merged);
            end
        end else if (enable && read) begin
            read_q <= sensed(memory[address]);
        end
    end

    assign A_DOUT = read_q;

endmodule
