// -----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.v : quiet 512 x 32 two-port SRAM model
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    localparam DEPTH      = 512;
    localparam READ_DELAY = 3;
    localparam HOLD_DELAY = 1;

`ifdef USE_POWER_PINS
    inout vccd1;
    inout vssd1;
`endif
    input         clk0;
    input         csb0;
    input         web0;
    input  [3:0]  wmask0;
    input  [8:0]  addr0;
    input  [31:0] din0;
    output [31:0] dout0;
    input         clk1;
    input         csb1;
    input  [8:0]  addr1;
    output [31:0] dout1;

    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [8:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg [31:0] dout0;
    reg        csb1_reg;
    reg [8:0]  addr1_reg;
    reg [31:0] dout1;
    reg [31:0] mem [0:DEPTH-1];

    integer index;

    // Power-up contents are arbitrary, so the array starts from random words.
    initial begin
        for (index = 0; index < DEPTH; index = index + 1)
            mem[index] = $urandom;
        csb0_reg = 1'b1;
        web0_reg = 1'b1;
        csb1_reg = 1'b1;
        dout0    = $urandom;
        dout1    = $urandom;
    end

    // Port 0 input registers
    always @(posedge clk0) begin
        csb0_reg   = csb0;
        web0_reg   = web0;
        wmask0_reg = wmask0;
        addr0_reg  = addr0;
        din0_reg   = din0;
        #(HOLD_DELAY) dout0 = 32'bx;
    end

    // Port 1 input registers
    always @(posedge clk1) begin
        csb1_reg  = csb1;
        addr1_reg = addr1;
        #(HOLD_DELAY) dout1 = 32'bx;
    end

    // Port 0 write and read
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0])
                mem[addr0_reg][7:0] = din0_reg[7:0];
            if (wmask0_reg[1])
                mem[addr0_reg][15:8] = din0_reg[15:8];
            if (wmask0_reg[2])
                mem[addr0_reg][23:16] = din0_reg[23:16];
            if (wmask0_reg[3])
                mem[addr0_reg][31:24] = din0_reg[31:24];
        end
        if (!csb0_reg && web0_reg)
            dout0 <= #(READ_DELAY) mem[addr0_reg];
    end

    // Port 1 read
    // A read of the word that port 0 writes in the same cycle is undefined in
    // the macro, so it returns unknown data instead of either value.
    always @(negedge clk1) begin
        if (!csb1_reg) begin
            if (!csb0_reg && !web0_reg && (addr0_reg == addr1_reg))
                dout1 <= #(READ_DELAY) 32'bx;
            else
                dout1 <= #(READ_DELAY) mem[addr1_reg];
        end
    end

endmodule
