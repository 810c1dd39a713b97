// -----------------------------------------------------------------------------
// record_in.sv : record port slice and sample pacing
// -----------------------------------------------------------------------------

module record_in (
    input  logic        clk,
    input  logic        reset_n,

    // record port
    input  logic [15:0] rec_tdata,
    input  logic        rec_tvalid,
    input  logic        rec_tlast,
    output logic        rec_tready,

    // core control
    input  logic        port_open,
    input  logic        record_start,
    output logic        record_waiting,
    output logic        record_last_taken,

    // settings in effect
    input  logic        main_enabled,
    input  logic        zoom_enabled,
    input  logic [9:0]  main_decimation_minus_one,
    input  logic [9:0]  zoom_decimation_minus_one,

    // views
    input  logic        main_transform_start,
    input  logic        zoom_transform_start,
    output logic        sample_valid_main,
    output logic        sample_valid_zoom,
    output logic [11:0] sample_data
);

    logic [11:0] landing_data;
    logic        landing_last;
    logic        landing_valid;
    logic        landing_ready;
    logic        landed;

    logic        last_accepted;
    logic        transfer;
    logic        open_next;
    logic        main_block_if_held;
    logic        main_block_if_taken;
    logic        zoom_block_if_held;
    logic        zoom_block_if_taken;

    // port registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            landing_data  <= 12'd0;
            landing_last  <= 1'b0;
            landing_valid <= 1'b0;
            landing_ready <= 1'b0;
        end else begin
            landing_data  <= rec_tdata[11:0];
            landing_last  <= rec_tlast;
            landing_valid <= rec_tvalid;
            landing_ready <= rec_tready;
        end
    end

    assign landed = landing_valid && landing_ready;

    // pacing
    sample_pacing main_pacing (
        .clk                  (clk),
        .reset_n              (reset_n),
        .record_start         (record_start),
        .enabled              (main_enabled),
        .decimation_minus_one (main_decimation_minus_one),
        .sample_landed        (landed),
        .transform_start      (main_transform_start),
        .block_if_held        (main_block_if_held),
        .block_if_taken       (main_block_if_taken)
    );

    sample_pacing zoom_pacing (
        .clk                  (clk),
        .reset_n              (reset_n),
        .record_start         (record_start),
        .enabled              (zoom_enabled),
        .decimation_minus_one (zoom_decimation_minus_one),
        .sample_landed        (landed),
        .transform_start      (zoom_transform_start),
        .block_if_held        (zoom_block_if_held),
        .block_if_taken       (zoom_block_if_taken)
    );

    // ready
    // The port pauses exactly at a sample that completes a decimated sample
    // without a free transform slot, and after a TLAST transfer, so that the
    // next record's first sample waits for its settings fetch. rec_tready is
    // registered, so the transfer at this edge (from the pins) only selects
    // between two decisions prepared from registers.
    assign transfer  = rec_tvalid && rec_tready;
    assign open_next = port_open && !record_start && !last_accepted;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            last_accepted <= 1'b0;
            rec_tready    <= 1'b0;
        end else begin
            last_accepted <= !record_start && (last_accepted || (transfer && rec_tlast));
            if (transfer) begin
                rec_tready <= open_next && !rec_tlast && !main_block_if_taken && !zoom_block_if_taken;
            end else begin
                rec_tready <= open_next && !main_block_if_held && !zoom_block_if_held;
            end
        end
    end

    // samples to the views
    // A disabled view gets no sample, so with both disabled the record is
    // taken at one sample a cycle and discarded.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_valid_main <= 1'b0;
            sample_valid_zoom <= 1'b0;
            sample_data       <= 12'd0;
            record_last_taken <= 1'b0;
            record_waiting    <= 1'b0;
        end else begin
            sample_valid_main <= landed && main_enabled;
            sample_valid_zoom <= landed && zoom_enabled;
            record_last_taken <= landed && landing_last;
            if (landed) begin
                sample_data <= landing_data;
            end
            record_waiting <= landing_valid && !landing_ready && !port_open;
        end
    end

endmodule
