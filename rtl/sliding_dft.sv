// -----------------------------------------------------------------------------
// sliding_dft.sv : damped sliding DFT, one bin per cycle
// -----------------------------------------------------------------------------

module sliding_dft (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        record_start,
    input  logic        sample_valid,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    output logic        transform_start,
    output logic        bin_valid,
    output logic [7:0]  bin_index,
    output logic [3:0]  bin_exponent,
    output logic [13:0] bin_real,
    output logic [13:0] bin_imag,
    output logic        busy,
    output logic        memory_write_enable,
    output logic [8:0]  memory_write_address,
    output logic [31:0] memory_write_data,
    output logic [3:0]  memory_write_mask,
    output logic        memory_read_enable,
    output logic [8:0]  memory_read_address,
    input  logic [31:0] memory_read_data
);

    // round(2^15 * r^256), the damping of the sample leaving the delay line
    localparam logic [15:0] DELAY_DAMPING = 16'd25517;

    // -------------------------------------------------------------------------
    // Arithmetic helpers
    // -------------------------------------------------------------------------

    // Radix-4 Booth digits, three bits each: {negative, two, one}
    function automatic logic [23:0] booth_digits(input logic [15:0] value);
        logic low;
        for (int i = 0; i < 8; i++) begin
            low = (i == 0) ? 1'b0 : value[2 * i - 1];
            booth_digits[3 * i]     = value[2 * i] ^ low;
            booth_digits[3 * i + 1] = (value[2 * i + 1] & ~value[2 * i] & ~low) | (~value[2 * i + 1] & value[2 * i] & low);
            booth_digits[3 * i + 2] = value[2 * i + 1] & ~(value[2 * i] & low);
        end
    endfunction

    function automatic logic [23:0] negate_digits(input logic [23:0] digits);
        negate_digits = digits;
        for (int i = 0; i < 8; i++) begin
            negate_digits[3 * i + 2] = digits[3 * i + 2] ^ (digits[3 * i + 1] | digits[3 * i]);
        end
    endfunction

    // One Booth row with its sign bit inverted, so that it needs no sign extension
    function automatic logic [31:0] partial_product(input logic [2:0] digit, input logic [15:0] operand, input int position);
        logic [17:0] extended;
        logic [17:0] selected;
        logic [17:0] row;
        extended = {{2{operand[15]}}, operand};
        selected = ({18{digit[0]}} & extended) | ({18{digit[1]}} & {extended[16:0], 1'b0});
        row = selected ^ {18{digit[2]}};
        partial_product = 32'({~row[17], row[16:0]}) << (2 * position);
    endfunction

    // The constant is -2^17 * 4^i summed over the sixteen rows of two products.
    // The +1 of each negative row goes into the low bits, where the constant is
    // zero, and two rows of one weight make a two-bit sum without carry.
    function automatic logic [31:0] correction(input logic [23:0] first, input logic [23:0] second);
        correction = 32'hAAAC_0000;
        for (int i = 0; i < 8; i++) begin
            correction[2 * i]     = first[3 * i + 2] ^ second[3 * i + 2];
            correction[2 * i + 1] = first[3 * i + 2] & second[3 * i + 2];
        end
    endfunction

    // Carry-save adder, returns {carry, sum}
    function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        logic [31:0] sum;
        logic [31:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        compress = {carry, sum};
    endfunction

    // Five levels of carry-save adders, 17 rows down to 3
    function automatic logic [2:0][31:0] reduce_rows(input logic [16:0][31:0] rows);
        logic [11:0][31:0] level1;
        logic [7:0][31:0]  level2;
        logic [5:0][31:0]  level3;
        logic [3:0][31:0]  level4;
        for (int g = 0; g < 5; g++) begin
            {level1[2 * g + 1], level1[2 * g]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
        end
        level1[10] = rows[15];
        level1[11] = rows[16];
        for (int g = 0; g < 4; g++) begin
            {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
        end
        for (int g = 0; g < 2; g++) begin
            {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
        end
        level3[4] = level2[6];
        level3[5] = level2[7];
        for (int g = 0; g < 2; g++) begin
            {level4[2 * g + 1], level4[2 * g]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
        end
        {reduce_rows[1], reduce_rows[0]} = compress(level4[0], level4[1], level4[2]);
        reduce_rows[2] = level4[3];
    endfunction

    // -------------------------------------------------------------------------
    // Input buffer
    // -------------------------------------------------------------------------

    logic [1:0]  buffer_count;
    logic [31:0] buffer_head;
    logic [31:0] buffer_tail;
    logic [31:0] incoming;
    logic        start;
    logic        last_bin;

    assign incoming = {sample_i, sample_q};
    assign start    = (buffer_count != 2'd0) & (~memory_read_enable | last_bin);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            buffer_count <= 2'd0;
        end else if (record_start) begin
            buffer_count <= 2'd0;
        end else begin
            buffer_count <= buffer_count + 2'(sample_valid) - 2'(start);
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            buffer_head <= (buffer_count == 2'd1) ? incoming : buffer_tail;
        end else if (buffer_count == 2'd0) begin
            buffer_head <= incoming;
        end
        if (buffer_count - 2'(start) == 2'd1) begin
            buffer_tail <= incoming;
        end
    end

    // -------------------------------------------------------------------------
    // Sample sequencer
    // -------------------------------------------------------------------------

    logic [31:0] current_sample;
    logic [7:0]  current_delay_index;
    logic [7:0]  sample_count;
    logic        delay_line_full;
    logic        bins_written;
    logic        bins_zero;
    logic        issue_zero;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_count    <= 8'd0;
            delay_line_full <= 1'b0;
            bins_written    <= 1'b0;
            bins_zero       <= 1'b1;
        end else if (record_start) begin
            sample_count    <= 8'd0;
            delay_line_full <= 1'b0;
            bins_written    <= 1'b0;
        end else if (start) begin
            sample_count    <= sample_count + 8'd1;
            delay_line_full <= delay_line_full | (&sample_count);
            bins_written    <= 1'b1;
            bins_zero       <= ~bins_written;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            current_sample      <= buffer_head;
            current_delay_index <= sample_count;
        end
    end

    // The delay-line slot is followed by bins 0 to 255 on port 1. last_bin
    // marks bin 255 from a register, since start drives every buffer word.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            memory_read_enable  <= 1'b0;
            memory_read_address <= 9'd0;
            last_bin            <= 1'b0;
            issue_zero          <= 1'b0;
            transform_start     <= 1'b0;
        end else begin
            transform_start <= start;
            if (start) begin
                memory_read_enable  <= 1'b1;
                memory_read_address <= {1'b1, sample_count};
                last_bin            <= 1'b0;
                issue_zero          <= ~delay_line_full;
            end else if (memory_read_enable & ~last_bin) begin
                memory_read_address <= memory_read_address[8] ? 9'd0 : memory_read_address + 9'd1;
                last_bin            <= memory_read_address == 9'd254;
                issue_zero          <= bins_zero;
            end else begin
                memory_read_enable <= 1'b0;
                last_bin           <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Pipeline valid and slot type
    // -------------------------------------------------------------------------

    logic [6:1] stage_valid;
    logic [6:1] stage_delay;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= 6'd0;
        end else begin
            stage_valid <= {stage_valid[5:1], memory_read_enable};
        end
    end

    always_ff @(posedge clk) begin
        stage_delay <= {stage_delay[5:1], memory_read_address[8]};
    end

    // -------------------------------------------------------------------------
    // Twiddle lookup and Booth recoding
    // -------------------------------------------------------------------------

    logic [15:0] table_cosine;
    logic [15:0] table_sine;
    logic [15:0] cosine;
    logic [15:0] sine;
    logic        stage1_zero;
    logic        stage2_zero;
    logic [23:0] cosine_digits;
    logic [23:0] sine_digits;

    twiddle_table twiddle (
        .bin_index (memory_read_address[7:0]),
        .cosine    (table_cosine),
        .sine      (table_sine)
    );

    // Zero coefficients make a bin or delay word read as zero.
    // The delay slot multiplies the old sample by the delay damping alone.
    always_ff @(posedge clk) begin
        stage1_zero <= issue_zero;
        if (issue_zero) begin
            cosine <= 16'd0;
            sine   <= 16'd0;
        end else if (memory_read_address[8]) begin
            cosine <= DELAY_DAMPING;
            sine   <= 16'd0;
        end else begin
            cosine <= table_cosine;
            sine   <= table_sine;
        end
    end

    always_ff @(posedge clk) begin
        stage2_zero   <= stage1_zero;
        cosine_digits <= booth_digits(cosine);
        sine_digits   <= booth_digits(sine);
    end

    // -------------------------------------------------------------------------
    // Partial products and five adder levels
    // -------------------------------------------------------------------------

    logic [31:0]       read_word;
    logic [15:0]       operand_real;
    logic [15:0]       operand_imag;
    logic [23:0]       negative_sine_digits;
    logic [16:0][31:0] real_rows;
    logic [16:0][31:0] imag_rows;
    logic [2:0][31:0]  real_partial;
    logic [2:0][31:0]  imag_partial;
    logic [3:0]        stage3_exponent;

    // Read data goes straight into a register, it arrives after the falling edge
    always_ff @(posedge clk) begin
        read_word <= memory_read_data;
    end

    assign operand_real = stage_delay[2] ? read_word[31:16] : {{2{read_word[27]}}, read_word[27:14]};
    assign operand_imag = stage_delay[2] ? read_word[15:0] : {{2{read_word[13]}}, read_word[13:0]};
    assign negative_sine_digits = negate_digits(sine_digits);

    // Real part C*re - D*im, imaginary part C*im + D*re
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            real_rows[i]     = partial_product(cosine_digits[3 * i +: 3], operand_real, i);
            real_rows[8 + i] = partial_product(negative_sine_digits[3 * i +: 3], operand_imag, i);
            imag_rows[i]     = partial_product(cosine_digits[3 * i +: 3], operand_imag, i);
            imag_rows[8 + i] = partial_product(sine_digits[3 * i +: 3], operand_real, i);
        end
        real_rows[16] = correction(cosine_digits, negative_sine_digits);
        imag_rows[16] = correction(cosine_digits, sine_digits);
    end

    // A word read as zero may hold anything, so its exponent is cleared too.
    // The delay slot takes exponent 0, which scales its product by 2^-15.
    always_ff @(posedge clk) begin
        real_partial    <= reduce_rows(real_rows);
        imag_partial    <= reduce_rows(imag_rows);
        stage3_exponent <= (stage2_zero | stage_delay[2]) ? 4'd0 : read_word[31:28];
    end

    // -------------------------------------------------------------------------
    // Product, low 18 bits
    // -------------------------------------------------------------------------

    // The carry is cut at bit 18, so that the add and the scaling shift that
    // follows it each fit one cycle.
    logic [31:0] real_sum;
    logic [31:0] real_carry;
    logic [31:0] imag_sum;
    logic [31:0] imag_carry;
    logic [18:0] real_low;
    logic [18:0] imag_low;
    logic [13:0] real_high_sum;
    logic [13:0] real_high_carry;
    logic [13:0] imag_high_sum;
    logic [13:0] imag_high_carry;
    logic [3:0]  stage4_exponent;

    assign {real_carry, real_sum} = compress(real_partial[0], real_partial[1], real_partial[2]);
    assign {imag_carry, imag_sum} = compress(imag_partial[0], imag_partial[1], imag_partial[2]);

    always_ff @(posedge clk) begin
        real_low        <= {1'b0, real_sum[17:0]} + {1'b0, real_carry[17:0]};
        imag_low        <= {1'b0, imag_sum[17:0]} + {1'b0, imag_carry[17:0]};
        real_high_sum   <= real_sum[31:18];
        real_high_carry <= real_carry[31:18];
        imag_high_sum   <= imag_sum[31:18];
        imag_high_carry <= imag_carry[31:18];
        stage4_exponent <= stage3_exponent;
    end

    // -------------------------------------------------------------------------
    // Product, high bits, and scaling by 2^(e-15)
    // -------------------------------------------------------------------------

    logic [14:0]        real_high;
    logic [14:0]        imag_high;
    logic [3:0]         right_shift;
    logic signed [32:0] scaled_real;
    logic signed [32:0] scaled_imag;

    // Carries in enter as the low bit of a one-bit-wider add
    assign real_high   = {real_high_sum, 1'b1} + {real_high_carry, real_low[18]};
    assign imag_high   = {imag_high_sum, 1'b1} + {imag_high_carry, imag_low[18]};
    assign right_shift = ~stage4_exponent;

    // The bit below the kept part is the rounding carry of +16384
    always_ff @(posedge clk) begin
        scaled_real <= $signed({real_high[14:1], real_low[17:0], 1'b0}) >>> right_shift;
        scaled_imag <= $signed({imag_high[14:1], imag_low[17:0], 1'b0}) >>> right_shift;
    end

    // -------------------------------------------------------------------------
    // Comb term and its addition
    // -------------------------------------------------------------------------

    logic [16:0] comb_real;
    logic [16:0] comb_imag;
    logic [33:0] rounded_real;
    logic [33:0] rounded_imag;
    logic [31:0] value_real;
    logic [31:0] value_imag;

    // d = z[t] - ((25517 * z[t-256]) >> 15), held for the 256 bins that follow
    always_ff @(posedge clk) begin
        if (stage_valid[5] & stage_delay[5]) begin
            comb_real <= {current_sample[31], current_sample[31:16]} - 17'(scaled_real[32:1]);
            comb_imag <= {current_sample[15], current_sample[15:0]} - 17'(scaled_imag[32:1]);
        end
    end

    // Adding 2d + 1 and dropping the low bit adds the rounding carry as well
    assign rounded_real = {scaled_real[32], scaled_real} + {{16{comb_real[16]}}, comb_real, 1'b1};
    assign rounded_imag = {scaled_imag[32], scaled_imag} + {{16{comb_imag[16]}}, comb_imag, 1'b1};

    always_ff @(posedge clk) begin
        value_real <= rounded_real[32:1];
        value_imag <= rounded_imag[32:1];
    end

    // -------------------------------------------------------------------------
    // Normalize to a shared exponent and write back
    // -------------------------------------------------------------------------

    logic [31:0] spread_real;
    logic [31:0] spread_imag;
    logic [31:0] spread;
    logic        overflow_real;
    logic        overflow_imag;
    logic [3:0]  exponent;
    logic [31:0] shifted_real;
    logic [31:0] shifted_imag;
    logic [13:0] mantissa_real;
    logic [13:0] mantissa_imag;
    logic [7:0]  write_index;

    // A value fits 14 + e bits when no bit from 13 + e up differs from its sign
    assign spread_real   = value_real ^ {32{value_real[31]}};
    assign spread_imag   = value_imag ^ {32{value_imag[31]}};
    assign spread        = spread_real | spread_imag;
    assign overflow_real = |spread_real[31:28];
    assign overflow_imag = |spread_imag[31:28];

    always_comb begin
        exponent = 4'd0;
        for (int j = 13; j < 28; j++) begin
            if (spread[j]) begin
                exponent = 4'(j - 12);
            end
        end
        if (overflow_real | overflow_imag) begin
            exponent = 4'd15;
        end
    end

    assign shifted_real  = $signed(value_real) >>> exponent;
    assign shifted_imag  = $signed(value_imag) >>> exponent;
    assign mantissa_real = overflow_real ? {value_real[31], {13{~value_real[31]}}} : shifted_real[13:0];
    assign mantissa_imag = overflow_imag ? {value_imag[31], {13{~value_imag[31]}}} : shifted_imag[13:0];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            memory_write_enable <= 1'b0;
            write_index         <= 8'd0;
        end else begin
            memory_write_enable <= stage_valid[6];
            if (stage_valid[6]) begin
                write_index <= stage_delay[6] ? 8'd0 : write_index + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_delay[6]) begin
            memory_write_address <= {1'b1, current_delay_index};
            memory_write_data    <= current_sample;
        end else begin
            memory_write_address <= {1'b0, write_index};
            memory_write_data    <= {exponent, mantissa_real, mantissa_imag};
        end
    end

    assign memory_write_mask = 4'hF;

    // -------------------------------------------------------------------------
    // Bin output and status
    // -------------------------------------------------------------------------

    assign bin_valid    = memory_write_enable & ~memory_write_address[8];
    assign bin_index    = memory_write_address[7:0];
    assign bin_exponent = memory_write_data[31:28];
    assign bin_real     = memory_write_data[27:14];
    assign bin_imag     = memory_write_data[13:0];

    assign busy = (buffer_count != 2'd0) | memory_read_enable | (|stage_valid) | memory_write_enable;

    // Port 1 never reads the word that port 0 writes, and the buffer never overflows
    always_ff @(posedge clk) begin
        if (memory_read_enable & memory_write_enable) begin
            assert (memory_read_address != memory_write_address);
        end
        if (sample_valid & ~start) begin
            assert (buffer_count != 2'd2);
        end
    end

endmodule
