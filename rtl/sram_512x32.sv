// -----------------------------------------------------------------------------
// sram_512x32.sv : 512 x 32 two-port SRAM wrapper
// -----------------------------------------------------------------------------

module sram_512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_mask,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    logic        write_select_n;
    logic        read_select_n;
    logic [31:0] port0_data_unused;

    // test_mode holds both chip selects off, so scan shift never writes the array
    assign write_select_n = ~(write_enable & ~test_mode);
    assign read_select_n  = ~(read_enable & ~test_mode);

    sky130_sram_2kbyte_1rw1r_32x512_8 macro (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (write_mask),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (port0_data_unused),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
