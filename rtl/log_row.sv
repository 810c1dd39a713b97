// -----------------------------------------------------------------------------
// log_row.sv : bin power to log level and histogram row
// -----------------------------------------------------------------------------

module log_row #(
    parameter int CIC_STAGES = 3
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        bin_valid,
    input  logic [7:0]  bin_index,
    input  logic [3:0]  bin_exponent,
    input  logic [13:0] bin_real,
    input  logic [13:0] bin_imag,
    input  logic [9:0]  decimation_minus_one,
    input  logic [15:0] level_reference,
    input  logic [7:0]  level_step,
    output logic        hit_valid,
    output logic [5:0]  hit_row,
    output logic [6:0]  hit_column,
    output logic        busy
);

    localparam int LATENCY = 10;

    // -------------------------------------------------------------------------
    // Arithmetic helpers
    // -------------------------------------------------------------------------

    // Carry-save adder, returns {carry, sum}
    function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
        logic [27:0] sum;
        logic [27:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        compress = {carry, sum};
    endfunction

    // Cross terms a[i]a[j] of a square (j > i) sit at bit i + j + 1
    function automatic logic [27:0] cross_row(input logic [13:0] value, input int i);
        logic [13:0] higher;
        higher = value >> (i + 1);
        cross_row = 28'({14{value[i]}} & higher) << (2 * i + 2);
    endfunction

    function automatic logic [27:0] diagonal_row(input logic [13:0] value);
        diagonal_row = '0;
        for (int i = 0; i < 14; i++) begin
            diagonal_row[2 * i] = value[i];
        end
    endfunction

    // Square of a 14-bit magnitude as eight rows. Cross rows i and i + 7 do
    // not overlap, so they share one row.
    function automatic logic [7:0][27:0] square_rows(input logic [13:0] value);
        square_rows = {diagonal_row(value),
                       cross_row(value, 6),
                       cross_row(value, 5) | cross_row(value, 12),
                       cross_row(value, 4) | cross_row(value, 11),
                       cross_row(value, 3) | cross_row(value, 10),
                       cross_row(value, 2) | cross_row(value, 9),
                       cross_row(value, 1) | cross_row(value, 8),
                       cross_row(value, 0) | cross_row(value, 7)};
    endfunction

    // Two levels of carry-save adders, 16 rows down to 8
    function automatic logic [7:0][27:0] reduce_upper(input logic [15:0][27:0] rows);
        logic [10:0][27:0] level1;
        for (int g = 0; g < 5; g++) begin
            {level1[2 * g + 1], level1[2 * g]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
        end
        level1[10] = rows[15];
        for (int g = 0; g < 3; g++) begin
            {reduce_upper[2 * g + 1], reduce_upper[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
        end
        reduce_upper[6] = level1[9];
        reduce_upper[7] = level1[10];
    endfunction

    // Three more levels, 8 rows down to 3
    function automatic logic [2:0][27:0] reduce_lower(input logic [7:0][27:0] rows);
        logic [5:0][27:0] level3;
        logic [3:0][27:0] level4;
        for (int g = 0; g < 2; g++) begin
            {level3[2 * g + 1], level3[2 * g]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
        end
        level3[4] = rows[6];
        level3[5] = rows[7];
        for (int g = 0; g < 2; g++) begin
            {level4[2 * g + 1], level4[2 * g]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
        end
        {reduce_lower[1], reduce_lower[0]} = compress(level4[0], level4[1], level4[2]);
        reduce_lower[2] = level4[3];
    endfunction

    // -------------------------------------------------------------------------
    // Settings copies
    // -------------------------------------------------------------------------

    // The settings are static from a record's fetch until its drain has
    // ended, so every bin of a record meets the same values. Local copies keep
    // the long route from the register file out of the arithmetic paths, and
    // top_offset settles one cycle after the others.
    logic [9:0]  decimation;
    logic [7:0]  step;
    logic [9:0]  step_triple;
    logic [17:0] base_offset;
    logic [17:0] top_offset;

    always_ff @(posedge clk) begin
        decimation  <= decimation_minus_one;
        step        <= level_step;
        step_triple <= {2'd0, level_step} + {1'b0, level_step, 1'b0};
        base_offset <= 18'd0 - {{2{level_reference[15]}}, level_reference};
        top_offset  <= base_offset - {4'd0, step, 6'd0};
    end

    // -------------------------------------------------------------------------
    // Pipeline valid
    // -------------------------------------------------------------------------

    logic [LATENCY:1] stage_valid;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[LATENCY-1:1], bin_valid};
        end
    end

    assign hit_valid = stage_valid[LATENCY];
    assign busy      = |stage_valid;

    // -------------------------------------------------------------------------
    // Stage 1: magnitudes
    // -------------------------------------------------------------------------

    logic [13:0] magnitude_real;
    logic [13:0] magnitude_imag;
    logic [3:0]  exponent [1:5];
    logic [7:0]  index [1:5];

    always_ff @(posedge clk) begin
        magnitude_real <= bin_real[13] ? 14'd0 - bin_real : bin_real;
        magnitude_imag <= bin_imag[13] ? 14'd0 - bin_imag : bin_imag;
        exponent[1]    <= bin_exponent;
        index[1]       <= bin_index;
        for (int s = 2; s <= 5; s++) begin
            exponent[s] <= exponent[s - 1];
            index[s]    <= index[s - 1];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: squares as carry-save rows
    // -------------------------------------------------------------------------

    logic [7:0][27:0] power_rows;

    always_ff @(posedge clk) begin
        power_rows <= reduce_upper({square_rows(magnitude_imag), square_rows(magnitude_real)});
    end

    // -------------------------------------------------------------------------
    // Stage 3: rows reduced to three
    // -------------------------------------------------------------------------

    logic [2:0][27:0] power_partial;

    always_ff @(posedge clk) begin
        power_partial <= reduce_lower(power_rows);
    end

    // -------------------------------------------------------------------------
    // Stage 4: power P
    // -------------------------------------------------------------------------

    logic [27:0] power_sum;
    logic [27:0] power_carry;
    logic [27:0] power;

    assign {power_carry, power_sum} = compress(power_partial[0], power_partial[1], power_partial[2]);

    always_ff @(posedge clk) begin
        power <= power_sum + power_carry;
    end

    // -------------------------------------------------------------------------
    // Stage 5: leading one and the six bits below it
    // -------------------------------------------------------------------------

    logic [27:0] above_one;
    logic [27:0] leading_one;
    logic [4:0]  next_position;
    logic [5:0]  next_fraction;
    logic [4:0]  position;
    logic [5:0]  fraction;
    logic        power_zero;

    always_comb begin
        for (int j = 0; j < 28; j++) begin
            above_one[j] = |(power >> (j + 1));
        end
        leading_one = power & ~above_one;
        next_position = 5'd0;
        next_fraction = 6'd0;
        for (int j = 0; j < 28; j++) begin
            if (leading_one[j]) begin
                next_position = next_position | 5'(j);
            end
            for (int b = 0; b < 6; b++) begin
                if (j - 1 - b >= 0) begin
                    next_fraction[5 - b] = next_fraction[5 - b] | (leading_one[j] & power[j - 1 - b]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        position   <= next_position;
        fraction   <= next_fraction;
        power_zero <= ~|power;
    end

    // -------------------------------------------------------------------------
    // Stage 6: log2 in 1/64 units and the droop of bin and rate
    // -------------------------------------------------------------------------

    logic [5:0]  logarithm;
    logic [6:0]  droop;
    logic [11:0] log_power;
    logic [6:0]  droop_total;
    logic        zero;
    logic [6:0]  column [6:LATENCY];

    log_tables #(
        .CIC_STAGES (CIC_STAGES)
    ) tables (
        .fraction             (fraction),
        .bin_index            (index[5]),
        .decimation_minus_one (decimation),
        .logarithm            (logarithm),
        .droop                (droop)
    );

    // L2 = 64 (q + 2e) + LOGT[f], the table value never reaches 64
    always_ff @(posedge clk) begin
        log_power   <= {6'(position) + {1'b0, exponent[5], 1'b0}, logarithm};
        droop_total <= droop;
        zero        <= power_zero;
        column[6]   <= {~index[5][7], index[5][6:1]};
        for (int s = 7; s <= LATENCY; s++) begin
            column[s] <= column[s - 1];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 7: d = level + N DT - REF, and d - 64 STEP
    // -------------------------------------------------------------------------

    // Both are (771 L2 + offset * 1024) >> 10, since the offsets have no
    // fraction, with 771 = 512 + 256 + 2 + 1
    logic [27:0] first_sum;
    logic [27:0] first_carry;
    logic [27:0] scaled_sum;
    logic [27:0] scaled_carry;
    logic [27:0] droop_row;
    logic [27:0] base_sum;
    logic [27:0] base_carry;
    logic [27:0] base_final_sum;
    logic [27:0] base_final_carry;
    logic [27:0] top_sum;
    logic [27:0] top_carry;
    logic [27:0] top_final_sum;
    logic [27:0] top_final_carry;
    logic [27:0] difference;
    logic [27:0] excess;
    logic [13:0] quotient_remainder;
    logic        below_reference;
    logic        above_range;

    assign {first_carry, first_sum}   = compress(28'(log_power) << 9, 28'(log_power) << 8, 28'(log_power) << 1);
    assign {scaled_carry, scaled_sum} = compress(first_sum, first_carry, 28'(log_power));
    assign droop_row = 28'(droop_total) << 10;

    assign {base_carry, base_sum}             = compress(scaled_sum, scaled_carry, {base_offset, 10'd0});
    assign {base_final_carry, base_final_sum} = compress(base_sum, base_carry, droop_row);
    assign {top_carry, top_sum}               = compress(scaled_sum, scaled_carry, {top_offset, 10'd0});
    assign {top_final_carry, top_final_sum}   = compress(top_sum, top_carry, droop_row);
    assign difference = base_final_sum + base_final_carry;
    assign excess     = top_final_sum + top_final_carry;

    always_ff @(posedge clk) begin
        quotient_remainder <= difference[23:10];
        below_reference    <= zero | difference[27];
        above_range        <= ~excess[27];
    end

    // -------------------------------------------------------------------------
    // Last three stages: division by STEP, two quotient bits a stage
    // -------------------------------------------------------------------------

    // Radix 4 with the multiples 1, 2 and 3 of STEP compared at once, so a
    // stage has one subtraction in depth
    logic [13:0]       remainder [7:8];
    logic [13:0]       divide_in [7:9];
    logic [2:0][14:0]  trial [7:9];
    logic [1:0]        quotient_bits [7:9];
    logic [13:0]       divide_out [7:9];
    logic [1:0]        quotient_high;
    logic [3:0]        quotient_middle;
    logic              force_zero [7:8];
    logic              force_top [7:8];

    assign divide_in[7]  = quotient_remainder;
    assign divide_in[8]  = remainder[7];
    assign divide_in[9]  = remainder[8];

    always_comb begin
        for (int s = 7; s <= 9; s++) begin
            trial[s][0] = {1'b0, divide_in[s]} - (15'(step) << (2 * (9 - s)));
            trial[s][1] = {1'b0, divide_in[s]} - (15'(step) << (2 * (9 - s) + 1));
            trial[s][2] = {1'b0, divide_in[s]} - (15'(step_triple) << (2 * (9 - s)));
            quotient_bits[s][1] = ~trial[s][1][14];
            quotient_bits[s][0] = quotient_bits[s][1] ? ~trial[s][2][14] : ~trial[s][0][14];
            case (quotient_bits[s])
                2'd0    : divide_out[s] = divide_in[s];
                2'd1    : divide_out[s] = trial[s][0][13:0];
                2'd2    : divide_out[s] = trial[s][1][13:0];
                default : divide_out[s] = trial[s][2][13:0];
            endcase
        end
    end

    always_ff @(posedge clk) begin
        remainder[7]    <= divide_out[7];
        remainder[8]    <= divide_out[8];
        quotient_high   <= quotient_bits[7];
        quotient_middle <= {quotient_high, quotient_bits[8]};
        force_zero[7]   <= below_reference;
        force_zero[8]   <= force_zero[7];
        force_top[7]    <= above_range;
        force_top[8]    <= force_top[7];
    end

    // -------------------------------------------------------------------------
    // Hit output
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (force_zero[8]) begin
            hit_row <= 6'd0;
        end else if (force_top[8]) begin
            hit_row <= 6'd63;
        end else begin
            hit_row <= {quotient_middle, quotient_bits[9]};
        end
    end

    assign hit_column = column[LATENCY];

endmodule
