// -----------------------------------------------------------------------------
// xcheck_tb.sv : no unknown control output after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_HALF_PERIOD     = 6.0;
    localparam real REGISTER_HALF_PERIOD = 10.0;
    localparam real RESET_LENGTH         = 80.0;

    logic        clk_core = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        presetn = 1'b1;

    // idle inputs
    logic [15:0] rec_tdata = '0;
    logic        rec_tvalid = 1'b0;
    logic        rec_tlast = 1'b0;
    logic        plane_tready = 1'b1;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    logic [3:0]  pstrb = '0;
    logic [2:0]  pprot = '0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;

    logic        rec_tready;
    logic [31:0] plane_tdata;
    logic        plane_tvalid;
    logic        plane_tlast;
    logic        plane_tuser;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;
    logic [7:0]  scan_out;

    zoomraster dut (.*);

    // clocks
    always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

    // pclk starts out of phase with clk_core, because the clocks are asynchronous
    initial begin
        #3.3;
        forever #(REGISTER_HALF_PERIOD) pclk = ~pclk;
    end

    // checks on the falling edge of each output's clock
    logic   checking = 1'b0;
    integer unknown_count = 0;
    integer core_cycles = 0;

    task automatic report_unknown(input string name, input logic value);
        if ($isunknown(value)) begin
            if (unknown_count < 20)
                $display("%0.1f ns: %s is %b", $realtime, name, value);
            unknown_count = unknown_count + 1;
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            core_cycles = core_cycles + 1;
            report_unknown("rec_tready", rec_tready);
            report_unknown("plane_tvalid", plane_tvalid);
            report_unknown("plane_tlast", plane_tlast);
            report_unknown("plane_tuser", plane_tuser);
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            report_unknown("pready", pready);
            report_unknown("pslverr", pslverr);
            report_unknown("irq", irq);
        end
    end

    // both resets at their minimum length
    integer cycles;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 1000;

        #1.0;
        rst_core_n = 1'b0;
        presetn = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        presetn = 1'b1;
        checking = 1'b1;

        wait (core_cycles == cycles);
        $display("control outputs at the end: rec_tready %b plane_tvalid %b pready %b pslverr %b irq %b",
                 rec_tready, plane_tvalid, pready, pslverr, irq);
        if (unknown_count == 0)
            $display("XCHECK PASS %0d clk_core cycles after reset, no unknown control output", cycles);
        else
            $display("XCHECK FAIL %0d unknown control output samples in %0d clk_core cycles", unknown_count, cycles);
        $finish;
    end

endmodule
