// -----------------------------------------------------------------------------
// view.sv : one view's signal chain, transform and histogram plane
// -----------------------------------------------------------------------------

module view #(
    parameter int ZOOM       = 0,
    parameter int CIC_STAGES = 3
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,

    // record
    input  logic        record_start,
    input  logic        sample_valid,
    input  logic [11:0] sample_data,
    output logic        transform_start,
    output logic        busy,

    // settings in effect
    input  logic [31:0] frequency,
    input  logic [9:0]  decimation_minus_one,
    input  logic [15:0] level_reference,
    input  logic [7:0]  level_step,

    // readout
    input  logic        readout_read,
    input  logic        readout_clear,
    input  logic [8:0]  readout_address,
    input  logic [1:0]  readout_byte,
    output logic [31:0] readout_data
);

    logic        mixed_valid;
    logic [15:0] mixed_i;
    logic [15:0] mixed_q;
    logic        mixer_busy;

    logic        cic_valid;
    logic        cic_q_valid;
    logic [15:0] cic_i_data;
    logic [15:0] cic_q_data;
    logic        cic_i_busy;
    logic        cic_q_busy;

    logic        halfband_valid;
    logic [15:0] halfband_i;
    logic [15:0] halfband_q;
    logic        halfband_busy;

    logic        bin_valid;
    logic [7:0]  bin_index;
    logic [3:0]  bin_exponent;
    logic [13:0] bin_real;
    logic [13:0] bin_imag;
    logic        transform_busy;

    logic        transform_write_enable;
    logic [8:0]  transform_write_address;
    logic [31:0] transform_write_data;
    logic [3:0]  transform_write_mask;
    logic        transform_read_enable;
    logic [8:0]  transform_read_address;
    logic [31:0] transform_read_data;

    logic        hit_valid;
    logic [5:0]  hit_row;
    logic [6:0]  hit_column;
    logic        level_busy;

    logic        broadcast_valid;
    logic [5:0]  broadcast_row;
    logic [6:0]  broadcast_column;

    logic [3:0]  bank_busy;
    logic [3:0]  bank_write_enable;
    logic [8:0]  bank_write_address [4];
    logic [31:0] bank_write_data [4];
    logic [3:0]  bank_write_mask [4];
    logic [3:0]  bank_read_enable;
    logic [8:0]  bank_read_address [4];
    logic [31:0] bank_read_data [4];

    // -------------------------------------------------------------------------
    // Mixer
    // -------------------------------------------------------------------------

    if (ZOOM == 0) begin : mixer_select
        fs4_mixer mixer (
            .clk          (clk),
            .reset_n      (reset_n),
            .record_start (record_start),
            .sample_valid (sample_valid),
            .sample_data  (sample_data),
            .mixed_valid  (mixed_valid),
            .mixed_i      (mixed_i),
            .mixed_q      (mixed_q),
            .busy         (mixer_busy)
        );
    end else begin : mixer_select
        nco_mixer mixer (
            .clk          (clk),
            .reset_n      (reset_n),
            .record_start (record_start),
            .frequency    (frequency),
            .sample_valid (sample_valid),
            .sample_data  (sample_data),
            .mixed_valid  (mixed_valid),
            .mixed_i      (mixed_i),
            .mixed_q      (mixed_q),
            .busy         (mixer_busy)
        );
    end

    // -------------------------------------------------------------------------
    // Decimation
    // -------------------------------------------------------------------------

    cic_decimator #(
        .STAGES (CIC_STAGES)
    ) cic_i (
        .clk                  (clk),
        .reset_n              (reset_n),
        .record_start         (record_start),
        .decimation_minus_one (decimation_minus_one),
        .in_valid             (mixed_valid),
        .in_data              (mixed_i),
        .out_valid            (cic_valid),
        .out_data             (cic_i_data),
        .busy                 (cic_i_busy)
    );

    cic_decimator #(
        .STAGES (CIC_STAGES)
    ) cic_q (
        .clk                  (clk),
        .reset_n              (reset_n),
        .record_start         (record_start),
        .decimation_minus_one (decimation_minus_one),
        .in_valid             (mixed_valid),
        .in_data              (mixed_q),
        .out_valid            (cic_q_valid),
        .out_data             (cic_q_data),
        .busy                 (cic_q_busy)
    );

    halfband_decimator halfband (
        .clk          (clk),
        .reset_n      (reset_n),
        .record_start (record_start),
        .in_valid     (cic_valid),
        .in_i         (cic_i_data),
        .in_q         (cic_q_data),
        .out_valid    (halfband_valid),
        .out_i        (halfband_i),
        .out_q        (halfband_q),
        .busy         (halfband_busy)
    );

    // -------------------------------------------------------------------------
    // Transform
    // -------------------------------------------------------------------------

    sliding_dft transform (
        .clk                  (clk),
        .reset_n              (reset_n),
        .record_start         (record_start),
        .sample_valid         (halfband_valid),
        .sample_i             (halfband_i),
        .sample_q             (halfband_q),
        .transform_start      (transform_start),
        .bin_valid            (bin_valid),
        .bin_index            (bin_index),
        .bin_exponent         (bin_exponent),
        .bin_real             (bin_real),
        .bin_imag             (bin_imag),
        .busy                 (transform_busy),
        .memory_write_enable  (transform_write_enable),
        .memory_write_address (transform_write_address),
        .memory_write_data    (transform_write_data),
        .memory_write_mask    (transform_write_mask),
        .memory_read_enable   (transform_read_enable),
        .memory_read_address  (transform_read_address),
        .memory_read_data     (transform_read_data)
    );

    sram_512x32 transform_memory (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (transform_write_enable),
        .write_address (transform_write_address),
        .write_data    (transform_write_data),
        .write_mask    (transform_write_mask),
        .read_enable   (transform_read_enable),
        .read_address  (transform_read_address),
        .read_data     (transform_read_data)
    );

    // -------------------------------------------------------------------------
    // Level
    // -------------------------------------------------------------------------

    log_row #(
        .CIC_STAGES (CIC_STAGES)
    ) level (
        .clk                  (clk),
        .reset_n              (reset_n),
        .bin_valid            (bin_valid),
        .bin_index            (bin_index),
        .bin_exponent         (bin_exponent),
        .bin_real             (bin_real),
        .bin_imag             (bin_imag),
        .decimation_minus_one (decimation_minus_one),
        .level_reference      (level_reference),
        .level_step           (level_step),
        .hit_valid            (hit_valid),
        .hit_row              (hit_row),
        .hit_column           (hit_column),
        .busy                 (level_busy)
    );

    // -------------------------------------------------------------------------
    // Histogram plane
    // -------------------------------------------------------------------------

    // hit broadcast to the four banks
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            broadcast_valid  <= 1'b0;
            broadcast_row    <= 6'd0;
            broadcast_column <= 7'd0;
        end else begin
            broadcast_valid  <= hit_valid;
            broadcast_row    <= hit_row;
            broadcast_column <= hit_column;
        end
    end

    hist_bank #(
        .BANK (0)
    ) bank0 (
        .clk                  (clk),
        .reset_n              (reset_n),
        .hit_valid            (broadcast_valid),
        .hit_row              (broadcast_row),
        .hit_column           (broadcast_column),
        .readout_read         (readout_read),
        .readout_address      (readout_address),
        .readout_byte         (readout_byte),
        .readout_data         (readout_data[7:0]),
        .clear_write          (readout_clear),
        .clear_address        (readout_address),
        .busy                 (bank_busy[0]),
        .memory_write_enable  (bank_write_enable[0]),
        .memory_write_address (bank_write_address[0]),
        .memory_write_data    (bank_write_data[0]),
        .memory_write_mask    (bank_write_mask[0]),
        .memory_read_enable   (bank_read_enable[0]),
        .memory_read_address  (bank_read_address[0]),
        .memory_read_data     (bank_read_data[0])
    );

    sram_512x32 hist_memory0 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[0]),
        .write_data    (bank_write_data[0]),
        .write_mask    (bank_write_mask[0]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[0]),
        .read_data     (bank_read_data[0])
    );

    hist_bank #(
        .BANK (1)
    ) bank1 (
        .clk                  (clk),
        .reset_n              (reset_n),
        .hit_valid            (broadcast_valid),
        .hit_row              (broadcast_row),
        .hit_column           (broadcast_column),
        .readout_read         (readout_read),
        .readout_address      (readout_address),
        .readout_byte         (readout_byte),
        .readout_data         (readout_data[15:8]),
        .clear_write          (readout_clear),
        .clear_address        (readout_address),
        .busy                 (bank_busy[1]),
        .memory_write_enable  (bank_write_enable[1]),
        .memory_write_address (bank_write_address[1]),
        .memory_write_data    (bank_write_data[1]),
        .memory_write_mask    (bank_write_mask[1]),
        .memory_read_enable   (bank_read_enable[1]),
        .memory_read_address  (bank_read_address[1]),
        .memory_read_data     (bank_read_data[1])
    );

    sram_512x32 hist_memory1 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[1]),
        .write_data    (bank_write_data[1]),
        .write_mask    (bank_write_mask[1]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[1]),
        .read_data     (bank_read_data[1])
    );

    hist_bank #(
        .BANK (2)
    ) bank2 (
        .clk                  (clk),
        .reset_n              (reset_n),
        .hit_valid            (broadcast_valid),
        .hit_row              (broadcast_row),
        .hit_column           (broadcast_column),
        .readout_read         (readout_read),
        .readout_address      (readout_address),
        .readout_byte         (readout_byte),
        .readout_data         (readout_data[23:16]),
        .clear_write          (readout_clear),
        .clear_address        (readout_address),
        .busy                 (bank_busy[2]),
        .memory_write_enable  (bank_write_enable[2]),
        .memory_write_address (bank_write_address[2]),
        .memory_write_data    (bank_write_data[2]),
        .memory_write_mask    (bank_write_mask[2]),
        .memory_read_enable   (bank_read_enable[2]),
        .memory_read_address  (bank_read_address[2]),
        .memory_read_data     (bank_read_data[2])
    );

    sram_512x32 hist_memory2 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[2]),
        .write_data    (bank_write_data[2]),
        .write_mask    (bank_write_mask[2]),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[2]),
        .read_data     (bank_read_data[2])
    );

    hist_bank #(
        .BANK (3)
    ) bank3 (
        .clk                  (clk),
        .reset_n              (reset_n),
        .hit_valid            (broadcast_valid),
        .hit_row              (broadcast_row),
        .hit_column           (broadcast_column),
        .readout_read         (readout_read),
        .readout_address      (readout_address),
        .readout_byte         (readout_byte),
        .readout_data         (readout_data[31:24]),
        .clear_write          (readout_clear),
        .clear_address        (readout_address),
        .busy                 (bank_busy[3]),
        .memory_write_enable  (bank_write_enable[3]),
        .memory_write_address (bank_write_address[3]),
        .memory_write_data    (bank_write_data[3]),
        .memory_write_mask    (bank_write_mask[3]),
        .memory_read_enable   (bank_read_enable[3]),
        .memory_read_address  (bank_read_address[3]),
        .memory_read_data     (bank_read_data[3])
    );

    sram_512x32 hist_memory3 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[3]),
        .write_address (bank_write_address[3]),
        .write_data    (bank_write_data[3]),
        .write_mask    (bank_write_mask[3]),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[3]),
        .read_data     (bank_read_data[3])
    );

    // -------------------------------------------------------------------------
    // Busy
    // -------------------------------------------------------------------------

    assign busy = mixer_busy || cic_i_busy || cic_q_busy || halfband_busy ||
                  transform_busy || level_busy || broadcast_valid || (bank_busy != 4'd0);

    // one port-1 requester per bank and cycle
    always_ff @(posedge clk) begin
        if (reset_n) begin
            for (int bank = 0; bank < 4; bank++) begin
                assert (!(broadcast_valid && (broadcast_column[1:0] == 2'(bank)) &&
                          (readout_read || readout_clear)));
            end
        end
    end

endmodule
