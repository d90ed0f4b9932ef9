`timescale 1ns / 1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    localparam int WIDTH = 32;

    logic [WIDTH-1:0] memory [512];
    logic [WIDTH-1:0] read_a_q;
    logic [WIDTH-1:0] read_b_q;

    // port a, functional or bist
    wire             clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire             enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire             write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire             read_a = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]       address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [WIDTH-1:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;
    wire [WIDTH-1:0] merged_a = (memory[address_a] & ~mask_a) | (data_a & mask_a);

    // port b, functional or bist
    wire             clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire             enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire             write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire             read_b = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [8:0]       address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [WIDTH-1:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [WIDTH-1:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;
    wire [WIDTH-1:0] merged_b = (memory[address_b] & ~mask_b) | (data_b & mask_b);

    // injected fault, as in the single-port model
    int unsigned fault_ns;
    bit          fault_armed = 1'b0;
    int          turn;
    int          session = -1;
    int unsigned fault_address;
    int unsigned fault_stride = 0;
    wire         bist_en = A_BIST_EN | B_BIST_EN;
    wire         fault_on = fault_armed && bist_en && faulty(session);
    wire [8:0]   fault_word = 9'(fault_address);
    wire [4:0]   fault_bit = 5'(turn % WIDTH);

    initial begin
        turn = sram_fault_pkg::claim();
        fault_armed = $value$plusargs("sram_fault_ns=%d", fault_ns);
        if (!$value$plusargs("sram_fault_address=%h", fault_address)) begin
            fault_address = 32'h0A7;
        end
        void'($value$plusargs("sram_fault_stride=%d", fault_stride));
    end

    function automatic bit faulty(input int number);
        if (fault_stride == 0) begin
            return number == turn;
        end
        return number >= 0 && number % fault_stride == 0
            && (number / fault_stride) % sram_fault_pkg::instances == turn;
    endfunction

    always @(posedge bist_en) begin
        if (fault_armed && $time >= fault_ns) begin
            session <= session + 1;
        end
    end

    function automatic logic [WIDTH-1:0] sensed(input logic [WIDTH-1:0] word, input logic [8:0] address);
        sensed = word;
        if (fault_on && address == fault_word) begin
            sensed[fault_bit] = turn[0];
        end
    endfunction

    // both ports write with nonblocking assignments, so a read on one port
    // returns the word as it was before a write on the other in the same
    // cycle, and two writes to one word in one cycle leave either value.
    always @(posedge clock_a) begin
        if (enable_a && write_a) begin
            memory[address_a] <= merged_a;
            if (read_a) begin
                read_a_q <= sensed(merged_a, address_a);
            end
        end else if (enable_a && read_a) begin
            read_a_q <= sensed(memory[address_a], address_a);
        end
    end

    always @(posedge clock_b) begin
        if (enable_b && write_b) begin
            memory[address_b] <= merged_b;
            if (read_b) begin
                read_b_q <= sensed(merged_b, address_b);
            end
        end else if (enable_b && read_b) begin
            read_b_q <= sensed(memory[address_b], address_b);
        end
    end

    assign A_DOUT = read_a_q;
    assign B_DOUT = read_b_q;

endmodule
