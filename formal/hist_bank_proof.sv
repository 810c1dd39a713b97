// -----------------------------------------------------------------------------
// hist_bank_proof.sv : proof harness counting hits per counter
// -----------------------------------------------------------------------------

module hist_bank_proof #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        spectrum_request,
    input  logic [5:0]  row,
    input  logic [31:0] other_word
);

    // ---------------------------------------------------------------------------
    // Reset in the first cycle
    // ---------------------------------------------------------------------------

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // ---------------------------------------------------------------------------
    // Hits in the order of the transform
    // ---------------------------------------------------------------------------

    // Bins 0 to 255 one per cycle, then at least the idle delay-line cycle before
    // the next spectrum, which may wait any number of further cycles.
    logic       spectrum_running = 1'b0;
    logic [7:0] bin;
    logic [7:0] display_bin;

    always_ff @(posedge clk) begin
        if (spectrum_running) begin
            bin <= bin + 8'd1;
            if (bin == 8'd255) begin
                spectrum_running <= 1'b0;
            end
        end else if (started && spectrum_request) begin
            spectrum_running <= 1'b1;
            bin              <= 8'd0;
        end
    end

    assign display_bin = bin + 8'd128;

    logic       hit_valid;
    logic [6:0] hit_column;

    assign hit_valid  = spectrum_running;
    assign hit_column = display_bin[7:1];

    // ---------------------------------------------------------------------------
    // Bank under proof
    // ---------------------------------------------------------------------------

    logic        busy;
    logic [7:0]  readout_data;
    logic        memory_write_enable;
    logic [8:0]  memory_write_address;
    logic [31:0] memory_write_data;
    logic [3:0]  memory_write_mask;
    logic        memory_read_enable;
    logic [8:0]  memory_read_address;
    logic [31:0] memory_read_data;

    hist_bank #(
        .BANK (BANK)
    ) bank (
        .clk                  (clk),
        .reset_n              (started),
        .hit_valid            (hit_valid),
        .hit_row              (row),
        .hit_column           (hit_column),
        .readout_read         (1'b0),
        .readout_address      (9'd0),
        .readout_byte         (2'd0),
        .readout_data         (readout_data),
        .clear_write          (1'b0),
        .clear_address        (9'd0),
        .busy                 (busy),
        .memory_write_enable  (memory_write_enable),
        .memory_write_address (memory_write_address),
        .memory_write_data    (memory_write_data),
        .memory_write_mask    (memory_write_mask),
        .memory_read_enable   (memory_read_enable),
        .memory_read_address  (memory_read_address),
        .memory_read_data     (memory_read_data)
    );

    // ---------------------------------------------------------------------------
    // Memory with one tracked word
    // ---------------------------------------------------------------------------

    // The tracked address holds its unknown initial value, so the proof covers
    // every word. Reads of other words return arbitrary data.
    logic [8:0]  tracked_address;
    logic [31:0] tracked_word;
    logic        tracked_read;

    always_ff @(posedge clk) begin
        tracked_address <= tracked_address;

        if (memory_write_enable && (memory_write_address == tracked_address)) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (memory_write_mask[lane]) begin
                    tracked_word[8 * lane +: 8] <= memory_write_data[8 * lane +: 8];
                end
            end
        end

        if (memory_read_enable) begin
            tracked_read <= (memory_read_address == tracked_address);
        end

        assert (!(memory_read_enable && memory_write_enable
                  && (memory_read_address == memory_write_address)));
    end

    assign memory_read_data = tracked_read ? tracked_word : other_word;

    // ---------------------------------------------------------------------------
    // Reference counters of the tracked word
    // ---------------------------------------------------------------------------

    logic       tracked_hit;
    logic [3:1] tracked_in_flight;
    logic [7:0] expected_count [4];

    assign tracked_hit = hit_valid
                      && (hit_column[1:0] == BANK[1:0])
                      && ({row[5:2], hit_column[6:2]} == tracked_address);

    always_ff @(posedge clk) begin
        if (!started) begin
            tracked_in_flight <= '0;
        end else begin
            tracked_in_flight <= {tracked_in_flight[2:1], tracked_hit};
        end

        if (tracked_hit && (expected_count[row[1:0]] != 8'd255)) begin
            expected_count[row[1:0]] <= expected_count[row[1:0]] + 8'd1;
        end
    end

    // The memory starts with arbitrary counts, and the reference starts equal.
    always_ff @(posedge clk) begin
        if (!started) begin
            for (int lane = 0; lane < 4; lane++) begin
                assume (expected_count[lane] == tracked_word[8 * lane +: 8]);
            end
        end
    end

    // Once every write of a tracked hit has landed, each counter holds its count.
    always_ff @(posedge clk) begin
        if (started && (tracked_in_flight == '0)) begin
            for (int lane = 0; lane < 4; lane++) begin
                assert (tracked_word[8 * lane +: 8] == expected_count[lane]);
            end
        end
    end

endmodule
