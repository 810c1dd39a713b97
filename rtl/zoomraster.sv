// -----------------------------------------------------------------------------
// zoomraster.sv : spectrum density rasterizer top level
// -----------------------------------------------------------------------------

module zoomraster #(
    parameter int CIC_STAGES = 3
) (
    // core clock and reset
    input  logic        clk_core,
    input  logic        rst_core_n,

    // record input
    input  logic [15:0] rec_tdata,
    input  logic        rec_tvalid,
    input  logic        rec_tlast,
    output logic        rec_tready,

    // readout
    output logic [31:0] plane_tdata,
    output logic        plane_tvalid,
    input  logic        plane_tready,
    output logic        plane_tlast,
    output logic        plane_tuser,

    // registers
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    input  logic [2:0]  pprot,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // scan and test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic        core_reset_synchronized;
    logic        register_reset_synchronized;
    logic        core_reset_n;
    logic        register_reset_n;

    logic [1:0]  setting_enables;
    logic [9:0]  setting_main_decimation;
    logic [9:0]  setting_zoom_decimation;
    logic [31:0] setting_zoom_frequency;
    logic [23:0] setting_main_level;
    logic [23:0] setting_zoom_level;
    logic        fetch_request;
    logic        fetch_acknowledge;
    logic        command_request;
    logic [1:0]  command_code;
    logic        command_acknowledge;
    logic        record_done_request;
    logic        record_done_acknowledge;
    logic        core_ready;
    logic        record_running;
    logic        command_running;

    logic        port_open;
    logic        record_start;
    logic        record_waiting;
    logic        record_last_taken;
    logic        main_enabled;
    logic        zoom_enabled;
    logic [9:0]  main_decimation_minus_one;
    logic [9:0]  zoom_decimation_minus_one;
    logic [31:0] zoom_frequency;
    logic [15:0] main_level_reference;
    logic [7:0]  main_level_step;
    logic [15:0] zoom_level_reference;
    logic [7:0]  zoom_level_step;

    logic        sample_valid_main;
    logic        sample_valid_zoom;
    logic [11:0] sample_data;
    logic        main_transform_start;
    logic        zoom_transform_start;
    logic        main_busy;
    logic        zoom_busy;
    logic        main_clock_enable;
    logic        zoom_clock_enable;
    logic        main_clock;
    logic        zoom_clock;

    logic        readout_start;
    logic        readout_plane;
    logic        readout_clear_only;
    logic        readout_clear_both;
    logic        readout_done;
    logic        bank_read_main;
    logic        bank_read_zoom;
    logic        bank_clear_main;
    logic        bank_clear_zoom;
    logic [8:0]  bank_address;
    logic [1:0]  bank_byte;
    logic [31:0] bank_data_main;
    logic [31:0] bank_data_zoom;

    // Scan chains are stitched by the flow.
    assign scan_out = 8'd0;

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    sync_bit core_reset_sync (
        .clk      (clk_core),
        .reset_n  (rst_core_n),
        .data_in  (1'b1),
        .data_out (core_reset_synchronized)
    );

    sync_bit register_reset_sync (
        .clk      (pclk),
        .reset_n  (presetn),
        .data_in  (1'b1),
        .data_out (register_reset_synchronized)
    );

    assign core_reset_n     = test_mode ? rst_core_n : core_reset_synchronized;
    assign register_reset_n = test_mode ? presetn : register_reset_synchronized;

    // -------------------------------------------------------------------------
    // Register domain
    // -------------------------------------------------------------------------

    apb_regs #(
        .CIC_STAGES (CIC_STAGES)
    ) registers (
        .clk                     (pclk),
        .reset_n                 (register_reset_n),
        .paddr                   (paddr),
        .psel                    (psel),
        .penable                 (penable),
        .pwrite                  (pwrite),
        .pwdata                  (pwdata),
        .pstrb                   (pstrb),
        .prdata                  (prdata),
        .pready                  (pready),
        .pslverr                 (pslverr),
        .irq                     (irq),
        .setting_enables         (setting_enables),
        .setting_main_decimation (setting_main_decimation),
        .setting_zoom_decimation (setting_zoom_decimation),
        .setting_zoom_frequency  (setting_zoom_frequency),
        .setting_main_level      (setting_main_level),
        .setting_zoom_level      (setting_zoom_level),
        .fetch_request           (fetch_request),
        .fetch_acknowledge       (fetch_acknowledge),
        .command_request         (command_request),
        .command_code            (command_code),
        .command_acknowledge     (command_acknowledge),
        .record_done_request     (record_done_request),
        .record_done_acknowledge (record_done_acknowledge),
        .core_ready              (core_ready),
        .record_running          (record_running),
        .command_running         (command_running)
    );

    // -------------------------------------------------------------------------
    // Core control and record port
    // -------------------------------------------------------------------------

    core_control control (
        .clk                       (clk_core),
        .reset_n                   (core_reset_n),
        .fetch_request             (fetch_request),
        .fetch_acknowledge         (fetch_acknowledge),
        .setting_enables           (setting_enables),
        .setting_main_decimation   (setting_main_decimation),
        .setting_zoom_decimation   (setting_zoom_decimation),
        .setting_zoom_frequency    (setting_zoom_frequency),
        .setting_main_level        (setting_main_level),
        .setting_zoom_level        (setting_zoom_level),
        .command_request           (command_request),
        .command_code              (command_code),
        .command_acknowledge       (command_acknowledge),
        .record_done_request       (record_done_request),
        .record_done_acknowledge   (record_done_acknowledge),
        .core_ready                (core_ready),
        .record_running            (record_running),
        .command_running           (command_running),
        .port_open                 (port_open),
        .record_start              (record_start),
        .record_waiting            (record_waiting),
        .record_last_taken         (record_last_taken),
        .main_enabled              (main_enabled),
        .zoom_enabled              (zoom_enabled),
        .main_decimation_minus_one (main_decimation_minus_one),
        .zoom_decimation_minus_one (zoom_decimation_minus_one),
        .zoom_frequency            (zoom_frequency),
        .main_level_reference      (main_level_reference),
        .main_level_step           (main_level_step),
        .zoom_level_reference      (zoom_level_reference),
        .zoom_level_step           (zoom_level_step),
        .main_busy                 (main_busy),
        .zoom_busy                 (zoom_busy),
        .main_clock_enable         (main_clock_enable),
        .zoom_clock_enable         (zoom_clock_enable),
        .readout_start             (readout_start),
        .readout_plane             (readout_plane),
        .readout_clear_only        (readout_clear_only),
        .readout_clear_both        (readout_clear_both),
        .readout_done              (readout_done)
    );

    record_in record_port (
        .clk                       (clk_core),
        .reset_n                   (core_reset_n),
        .rec_tdata                 (rec_tdata),
        .rec_tvalid                (rec_tvalid),
        .rec_tlast                 (rec_tlast),
        .rec_tready                (rec_tready),
        .port_open                 (port_open),
        .record_start              (record_start),
        .record_waiting            (record_waiting),
        .record_last_taken         (record_last_taken),
        .main_enabled              (main_enabled),
        .zoom_enabled              (zoom_enabled),
        .main_decimation_minus_one (main_decimation_minus_one),
        .zoom_decimation_minus_one (zoom_decimation_minus_one),
        .main_transform_start      (main_transform_start),
        .zoom_transform_start      (zoom_transform_start),
        .sample_valid_main         (sample_valid_main),
        .sample_valid_zoom         (sample_valid_zoom),
        .sample_data               (sample_data)
    );

    // -------------------------------------------------------------------------
    // Views
    // -------------------------------------------------------------------------

    clock_gate main_gate (
        .clk         (clk_core),
        .enable      (main_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (main_clock)
    );

    clock_gate zoom_gate (
        .clk         (clk_core),
        .enable      (zoom_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (zoom_clock)
    );

    view #(
        .ZOOM       (0),
        .CIC_STAGES (CIC_STAGES)
    ) main_view (
        .clk                  (main_clock),
        .reset_n              (core_reset_n),
        .test_mode            (test_mode),
        .record_start         (record_start),
        .sample_valid         (sample_valid_main),
        .sample_data          (sample_data),
        .transform_start      (main_transform_start),
        .busy                 (main_busy),
        .frequency            (32'd0),
        .decimation_minus_one (main_decimation_minus_one),
        .level_reference      (main_level_reference),
        .level_step           (main_level_step),
        .readout_read         (bank_read_main),
        .readout_clear        (bank_clear_main),
        .readout_address      (bank_address),
        .readout_byte         (bank_byte),
        .readout_data         (bank_data_main)
    );

    view #(
        .ZOOM       (1),
        .CIC_STAGES (CIC_STAGES)
    ) zoom_view (
        .clk                  (zoom_clock),
        .reset_n              (core_reset_n),
        .test_mode            (test_mode),
        .record_start         (record_start),
        .sample_valid         (sample_valid_zoom),
        .sample_data          (sample_data),
        .transform_start      (zoom_transform_start),
        .busy                 (zoom_busy),
        .frequency            (zoom_frequency),
        .decimation_minus_one (zoom_decimation_minus_one),
        .level_reference      (zoom_level_reference),
        .level_step           (zoom_level_step),
        .readout_read         (bank_read_zoom),
        .readout_clear        (bank_clear_zoom),
        .readout_address      (bank_address),
        .readout_byte         (bank_byte),
        .readout_data         (bank_data_zoom)
    );

    // -------------------------------------------------------------------------
    // Readout
    // -------------------------------------------------------------------------

    readout plane_readout (
        .clk                (clk_core),
        .reset_n            (core_reset_n),
        .command_start      (readout_start),
        .command_plane      (readout_plane),
        .command_clear_only (readout_clear_only),
        .command_clear_both (readout_clear_both),
        .command_done       (readout_done),
        .bank_read_main     (bank_read_main),
        .bank_read_zoom     (bank_read_zoom),
        .bank_clear_main    (bank_clear_main),
        .bank_clear_zoom    (bank_clear_zoom),
        .bank_address       (bank_address),
        .bank_byte          (bank_byte),
        .bank_data_main     (bank_data_main),
        .bank_data_zoom     (bank_data_zoom),
        .plane_tdata        (plane_tdata),
        .plane_tvalid       (plane_tvalid),
        .plane_tready       (plane_tready),
        .plane_tlast        (plane_tlast),
        .plane_tuser        (plane_tuser)
    );

    // no record sample reaches a view while a command or the reset clear runs
    always_ff @(posedge clk_core) begin
        if (core_reset_n && (command_running || !core_ready)) begin
            assert (!(sample_valid_main || sample_valid_zoom));
        end
    end

endmodule
