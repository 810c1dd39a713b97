// -----------------------------------------------------------------------------
// nco_mixer.sv : zoom view mixer with phase accumulator and table
// -----------------------------------------------------------------------------

module nco_mixer (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        record_start,
    input  logic [31:0] frequency,
    input  logic        sample_valid,
    input  logic [11:0] sample_data,
    output logic        mixed_valid,
    output logic [15:0] mixed_i,
    output logic [15:0] mixed_q,
    output logic        busy
);

    localparam int DIGITS        = 6;
    localparam int PRODUCT_WIDTH = 28;

    typedef logic [PRODUCT_WIDTH-1:0] product_t;

    // -------------------------------------------------------------------------
    // Phase accumulator
    // -------------------------------------------------------------------------

    // The upper half adds the carry of the lower half one cycle later, so
    // the phase of a sample is complete when the sample reaches stage 1.
    logic [15:0] phase_low;
    logic [15:0] phase_high;
    logic        phase_carry;
    logic [16:0] phase_low_sum;

    logic        stage1_valid;
    logic [11:0] stage1_sample;

    assign phase_low_sum = {1'b0, phase_low} + {1'b0, frequency[15:0]};

    always_ff @(posedge clk) begin
        if (record_start) begin
            phase_low <= 16'd0;
        end else if (sample_valid) begin
            phase_low <= phase_low_sum[15:0];
        end
    end

    always_ff @(posedge clk) begin
        phase_carry <= phase_low_sum[16];
    end

    always_ff @(posedge clk) begin
        if (record_start) begin
            phase_high <= 16'd0;
        end else if (stage1_valid) begin
            phase_high <= phase_high + frequency[31:16] + {15'd0, phase_carry};
        end
    end

    // -------------------------------------------------------------------------
    // Stage 1: table look-up
    // -------------------------------------------------------------------------

    logic [1:0]  quadrant;
    logic [7:0]  offset;
    logic [14:0] table_value;
    logic [14:0] table_mirrored;

    logic        stage2_valid;
    logic [11:0] stage2_sample;
    logic [14:0] cosine_magnitude;
    logic [14:0] sine_magnitude;
    logic        flip_i;
    logic        flip_q;

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            stage1_sample <= sample_data;
        end
    end

    assign quadrant = phase_high[15:14];
    assign offset   = phase_high[13:6];

    nco_sine_table quarter_table (
        .offset         (offset),
        .value          (table_value),
        .mirrored_value (table_mirrored)
    );

    // I takes the sign of the cosine, Q the opposite sign of the sine
    always_ff @(posedge clk) begin
        if (stage1_valid) begin
            stage2_sample    <= stage1_sample;
            cosine_magnitude <= quadrant[0] ? table_value : table_mirrored;
            sine_magnitude   <= quadrant[0] ? table_mirrored : table_value;
            flip_i           <= quadrant[1] ^ quadrant[0];
            flip_q           <= ~quadrant[1];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: Booth rows and carry-save reduction
    // -------------------------------------------------------------------------

    // The sample is Booth recoded and multiplies the table magnitude. A
    // negative sine or cosine negates every digit instead, so the product
    // x * (-S) is formed exactly before the shift.

    function automatic product_t booth_row(
        input logic [14:0] magnitude,
        input logic [2:0]  bits,
        input logic        flip,
        input int          position
    );
        logic        one;
        logic        two;
        logic        negative;
        logic [16:0] row;

        one      = bits[1] ^ bits[0];
        two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        negative = bits[2] ^ flip;
        row      = one ? {2'b00, magnitude} : (two ? {1'b0, magnitude, 1'b0} : 17'd0);
        if (negative) begin
            row = ~row;
        end
        return product_t'({{(PRODUCT_WIDTH-17){row[16]}}, row}) << position;
    endfunction

    function automatic product_t negative_row(
        input logic [12:0] extended,
        input logic        flip
    );
        product_t row;

        row = '0;
        for (int r = 0; r < DIGITS; r++) begin
            row[2*r] = extended[2*r+2] ^ flip;
        end
        return row;
    endfunction

    function automatic product_t compress_sum(input product_t a, input product_t b, input product_t c);
        return a ^ b ^ c;
    endfunction

    function automatic product_t compress_carry(input product_t a, input product_t b, input product_t c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [12:0] extended;
    product_t    rows_i [DIGITS+1];
    product_t    rows_q [DIGITS+1];
    product_t    reduced_i [2];
    product_t    reduced_q [2];

    logic        stage3_valid;
    product_t    stage3_i [2];
    product_t    stage3_q [2];

    assign extended = {stage2_sample, 1'b0};

    always_comb begin
        for (int r = 0; r < DIGITS; r++) begin
            rows_i[r] = booth_row(cosine_magnitude, extended[2*r+:3], flip_i, 2 * r);
            rows_q[r] = booth_row(sine_magnitude, extended[2*r+:3], flip_q, 2 * r);
        end
        rows_i[DIGITS] = negative_row(extended, flip_i);
        rows_q[DIGITS] = negative_row(extended, flip_q);
    end

    // seven rows to two in four levels
    always_comb begin
        product_t level1_i [4];
        product_t level2_i [2];
        product_t level3_i [2];
        product_t level1_q [4];
        product_t level2_q [2];
        product_t level3_q [2];

        level1_i[0] = compress_sum(rows_i[0], rows_i[1], rows_i[2]);
        level1_i[1] = compress_carry(rows_i[0], rows_i[1], rows_i[2]);
        level1_i[2] = compress_sum(rows_i[3], rows_i[4], rows_i[5]);
        level1_i[3] = compress_carry(rows_i[3], rows_i[4], rows_i[5]);
        level2_i[0] = compress_sum(level1_i[0], level1_i[1], level1_i[2]);
        level2_i[1] = compress_carry(level1_i[0], level1_i[1], level1_i[2]);
        level3_i[0] = compress_sum(level2_i[0], level2_i[1], level1_i[3]);
        level3_i[1] = compress_carry(level2_i[0], level2_i[1], level1_i[3]);
        reduced_i[0] = compress_sum(level3_i[0], level3_i[1], rows_i[DIGITS]);
        reduced_i[1] = compress_carry(level3_i[0], level3_i[1], rows_i[DIGITS]);

        level1_q[0] = compress_sum(rows_q[0], rows_q[1], rows_q[2]);
        level1_q[1] = compress_carry(rows_q[0], rows_q[1], rows_q[2]);
        level1_q[2] = compress_sum(rows_q[3], rows_q[4], rows_q[5]);
        level1_q[3] = compress_carry(rows_q[3], rows_q[4], rows_q[5]);
        level2_q[0] = compress_sum(level1_q[0], level1_q[1], level1_q[2]);
        level2_q[1] = compress_carry(level1_q[0], level1_q[1], level1_q[2]);
        level3_q[0] = compress_sum(level2_q[0], level2_q[1], level1_q[3]);
        level3_q[1] = compress_carry(level2_q[0], level2_q[1], level1_q[3]);
        reduced_q[0] = compress_sum(level3_q[0], level3_q[1], rows_q[DIGITS]);
        reduced_q[1] = compress_carry(level3_q[0], level3_q[1], rows_q[DIGITS]);
    end

    always_ff @(posedge clk) begin
        if (stage2_valid) begin
            stage3_i[0] <= reduced_i[0];
            stage3_i[1] <= reduced_i[1];
            stage3_q[0] <= reduced_q[0];
            stage3_q[1] <= reduced_q[1];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 3: final add and scale
    // -------------------------------------------------------------------------

    product_t product_i;
    product_t product_q;

    assign product_i = stage3_i[0] + stage3_i[1];
    assign product_q = stage3_q[0] + stage3_q[1];

    always_ff @(posedge clk) begin
        if (stage3_valid) begin
            mixed_i <= product_i[27:12];
            mixed_q <= product_q[27:12];
        end
    end

    // -------------------------------------------------------------------------
    // Valid pipeline
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            mixed_valid  <= 1'b0;
        end else begin
            stage1_valid <= sample_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            mixed_valid  <= stage3_valid;
        end
    end

    assign busy = stage1_valid | stage2_valid | stage3_valid | mixed_valid;

endmodule
