// -----------------------------------------------------------------------------
// halfband_decimator.sv : 19-tap halfband, decimate by two
// -----------------------------------------------------------------------------

module halfband_decimator (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        record_start,
    input  logic        in_valid,
    input  logic [15:0] in_i,
    input  logic [15:0] in_q,
    output logic        out_valid,
    output logic [15:0] out_i,
    output logic [15:0] out_q,
    output logic        busy
);

    // Inputs wait in a queue and enter the history only when the multiplier
    // has read the window of the output in progress. With at most two
    // outputs pending, as the pacing guarantees, the queue holds at most
    // three inputs. The fourth entry is margin, and an assertion guards it.
    localparam int QUEUE_DEPTH = 4;
    localparam int ODD_TAPS    = 10;
    localparam int EVEN_TAPS   = 5;
    localparam int PAIRS       = 5;
    localparam int SLOTS       = 2 * PAIRS;
    localparam int ACCUMULATOR = 32;

    typedef logic [ACCUMULATOR-1:0] wide_t;

    // -------------------------------------------------------------------------
    // Input queue
    // -------------------------------------------------------------------------

    logic [31:0] queue [QUEUE_DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  queue_count;
    logic        queue_empty;
    logic        pop;
    logic [31:0] head;

    assign queue_empty = (queue_count == 3'd0);
    assign head        = queue[read_pointer];

    always_ff @(posedge clk) begin
        if (in_valid) begin
            queue[write_pointer] <= {in_i, in_q};
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            queue_count   <= 3'd0;
        end else if (record_start) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            queue_count   <= 3'd0;
        end else begin
            if (in_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count + {2'd0, in_valid} - {2'd0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (!record_start) begin
            assert (!(in_valid && queue_count == 3'(QUEUE_DEPTH) && !pop));
        end
    end

    // -------------------------------------------------------------------------
    // History
    // -------------------------------------------------------------------------

    // odd[0] is v[2j + 1], odd[i] is v[2j + 1 - 2i] and even[4] is v[2j - 8]
    // while output j is issued.
    logic [31:0]      odd  [ODD_TAPS];
    logic [31:0]      even [EVEN_TAPS];
    logic [3:0]       odd_count;
    logic [2:0]       even_count;
    logic             odd_next;
    logic [SLOTS-1:0] slot;
    logic             issuing;
    logic             last_slot;

    assign issuing   = |slot;
    assign last_slot = slot[SLOTS-1];
    assign pop       = ~queue_empty & (~issuing | last_slot);

    always_ff @(posedge clk) begin
        if (pop && odd_next) begin
            odd[0] <= head;
            for (int i = 1; i < ODD_TAPS; i++) begin
                odd[i] <= odd[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop && !odd_next) begin
            even[0] <= head;
            for (int i = 1; i < EVEN_TAPS; i++) begin
                even[i] <= even[i-1];
            end
        end
    end

    // Counts of the history entries filled in this record. Entries beyond
    // them read as zero, so the history itself is never cleared.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            odd_count  <= 4'd0;
            even_count <= 3'd0;
            odd_next   <= 1'b0;
        end else if (record_start) begin
            odd_count  <= 4'd0;
            even_count <= 3'd0;
            odd_next   <= 1'b0;
        end else if (pop) begin
            odd_next <= ~odd_next;
            if (odd_next && odd_count != 4'(ODD_TAPS)) begin
                odd_count <= odd_count + 4'd1;
            end
            if (!odd_next && even_count != 3'(EVEN_TAPS)) begin
                even_count <= even_count + 3'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Issue sequence
    // -------------------------------------------------------------------------

    // One slot per tap pair, I in slots 0 to 4 and Q in slots 5 to 9, pair k
    // being odd[k] + odd[9 - k] with coefficient h[2k].
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot <= '0;
        end else if (record_start) begin
            slot <= '0;
        end else if (pop && odd_next) begin
            slot <= SLOTS'(1);
        end else begin
            slot <= slot << 1;
        end
    end

    logic [PAIRS-1:0] pair;
    logic             channel_q;
    logic [2:0]       pair_index;
    logic [31:0]      newer_word;
    logic [31:0]      older_word;
    logic             newer_filled;
    logic             older_filled;
    logic [15:0]      newer;
    logic [15:0]      older;

    assign pair      = slot[PAIRS-1:0] | slot[SLOTS-1:PAIRS];
    assign channel_q = |slot[SLOTS-1:PAIRS];

    always_comb begin
        newer_word   = '0;
        older_word   = '0;
        newer_filled = 1'b0;
        older_filled = 1'b0;
        pair_index   = 3'd0;
        for (int k = 0; k < PAIRS; k++) begin
            if (pair[k]) begin
                newer_word   = newer_word | odd[k];
                older_word   = older_word | odd[ODD_TAPS-1-k];
                newer_filled = newer_filled | (odd_count > 4'(k));
                older_filled = older_filled | (odd_count > 4'(ODD_TAPS - 1 - k));
                pair_index   = pair_index | 3'(k);
            end
        end
    end

    assign newer = (channel_q ? newer_word[15:0] : newer_word[31:16]) & {16{newer_filled}};
    assign older = (channel_q ? older_word[15:0] : older_word[31:16]) & {16{older_filled}};

    // -------------------------------------------------------------------------
    // Multiplier pipeline
    // -------------------------------------------------------------------------

    // operand select, pair sum, product and accumulator stages
    logic        select_valid;
    logic [15:0] select_newer;
    logic [15:0] select_older;
    logic [2:0]  select_pair;
    logic        select_first;
    logic        select_last;
    logic        select_channel_q;

    logic        sum_valid;
    logic [16:0] sum_operand;
    logic [2:0]  sum_pair;
    logic        sum_first;
    logic        sum_last;
    logic        sum_channel_q;

    logic        product_valid;
    wide_t       product_partial [2];
    logic        product_first;
    logic        product_last;
    logic        product_channel_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            select_valid  <= 1'b0;
            sum_valid     <= 1'b0;
            product_valid <= 1'b0;
        end else if (record_start) begin
            select_valid  <= 1'b0;
            sum_valid     <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            select_valid  <= issuing;
            sum_valid     <= select_valid;
            product_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issuing) begin
            select_newer     <= newer;
            select_older     <= older;
            select_pair      <= pair_index;
            select_first     <= slot[0] | slot[PAIRS];
            select_last      <= slot[PAIRS-1] | slot[SLOTS-1];
            select_channel_q <= channel_q;
        end
    end

    always_ff @(posedge clk) begin
        if (select_valid) begin
            sum_operand   <= {select_newer[15], select_newer} + {select_older[15], select_older};
            sum_pair      <= select_pair;
            sum_first     <= select_first;
            sum_last      <= select_last;
            sum_channel_q <= select_channel_q;
        end
    end

    // Booth digits of the coefficient select 0, 1 or 2 times the operand
    function automatic logic [15:0] coefficient_of(input logic [2:0] index);
        case (index)
            3'd0    : return 16'sd43;
            3'd1    : return -16'sd300;
            3'd2    : return 16'sd992;
            3'd3    : return -16'sd2697;
            default : return 16'sd10154;
        endcase
    endfunction

    function automatic wide_t booth_row(
        input logic [16:0] multiplicand,
        input logic [2:0]  bits,
        input int          position
    );
        logic        one;
        logic        two;
        logic [18:0] row;

        one = bits[1] ^ bits[0];
        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        row = one ? {{2{multiplicand[16]}}, multiplicand} : (two ? {multiplicand[16], multiplicand, 1'b0} : 19'd0);
        if (bits[2]) begin
            row = ~row;
        end
        return wide_t'({{(ACCUMULATOR-19){row[18]}}, row}) << position;
    endfunction

    function automatic wide_t compress_sum(input wide_t a, input wide_t b, input wide_t c);
        return a ^ b ^ c;
    endfunction

    function automatic wide_t compress_carry(input wide_t a, input wide_t b, input wide_t c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [16:0] coefficient_extended;
    wide_t       rows [9];
    wide_t       reduced [2];

    assign coefficient_extended = {coefficient_of(sum_pair), 1'b0};

    // eight rows and the row of the negation carries
    always_comb begin
        rows[8] = '0;
        for (int r = 0; r < 8; r++) begin
            rows[r]      = booth_row(sum_operand, coefficient_extended[2*r+:3], 2 * r);
            rows[8][2*r] = coefficient_extended[2*r+2];
        end
    end

    // nine rows to two in four levels
    always_comb begin
        wide_t level1 [6];
        wide_t level2 [4];
        wide_t level3 [3];

        level1[0] = compress_sum(rows[0], rows[1], rows[2]);
        level1[1] = compress_carry(rows[0], rows[1], rows[2]);
        level1[2] = compress_sum(rows[3], rows[4], rows[5]);
        level1[3] = compress_carry(rows[3], rows[4], rows[5]);
        level1[4] = compress_sum(rows[6], rows[7], rows[8]);
        level1[5] = compress_carry(rows[6], rows[7], rows[8]);
        level2[0] = compress_sum(level1[0], level1[1], level1[2]);
        level2[1] = compress_carry(level1[0], level1[1], level1[2]);
        level2[2] = compress_sum(level1[3], level1[4], level1[5]);
        level2[3] = compress_carry(level1[3], level1[4], level1[5]);
        level3[0] = compress_sum(level2[0], level2[1], level2[2]);
        level3[1] = compress_carry(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        reduced[0] = compress_sum(level3[0], level3[1], level3[2]);
        reduced[1] = compress_carry(level3[0], level3[1], level3[2]);
    end

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            product_partial[0] <= reduced[0];
            product_partial[1] <= reduced[1];
            product_first      <= sum_first;
            product_last       <= sum_last;
            product_channel_q  <= sum_channel_q;
        end
    end

    // -------------------------------------------------------------------------
    // Accumulator
    // -------------------------------------------------------------------------

    // The accumulator stays in carry-save form, so its loop has no carry
    // chain. A channel starts from the center tap, 16384 v[2j - 8], and the
    // rounding constant. The center is read straight from the history, which
    // is still frozen when the first Q product arrives, because the three
    // stages from slot to accumulator are fewer than the four slots after 5.
    logic [15:0] center;
    wide_t       base_sum;
    wide_t       base_carry;
    wide_t       level_sum;
    wide_t       level_carry;
    wide_t       accumulator_sum;
    wide_t       accumulator_carry;

    assign center = (product_channel_q ? even[EVEN_TAPS-1][15:0] : even[EVEN_TAPS-1][31:16]) & {16{even_count == 3'(EVEN_TAPS)}};

    assign base_sum    = product_first ? wide_t'({{(ACCUMULATOR-30){center[15]}}, center, 14'd0}) : accumulator_sum;
    assign base_carry  = product_first ? wide_t'(16384) : accumulator_carry;
    assign level_sum   = compress_sum(base_sum, base_carry, product_partial[0]);
    assign level_carry = compress_carry(base_sum, base_carry, product_partial[0]);

    always_ff @(posedge clk) begin
        if (product_valid) begin
            accumulator_sum   <= compress_sum(level_sum, level_carry, product_partial[1]);
            accumulator_carry <= compress_carry(level_sum, level_carry, product_partial[1]);
        end
    end

    // -------------------------------------------------------------------------
    // Rounding, saturation and output
    // -------------------------------------------------------------------------

    logic        total_valid;
    logic        total_channel_q;
    logic        rounded_valid;
    logic        rounded_channel_q;
    logic [16:0] rounded;
    logic [15:0] saturated;
    logic [15:0] held_i;
    wide_t       total;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            total_valid   <= 1'b0;
            rounded_valid <= 1'b0;
        end else if (record_start) begin
            total_valid   <= 1'b0;
            rounded_valid <= 1'b0;
        end else begin
            total_valid   <= product_valid & product_last;
            rounded_valid <= total_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid && product_last) begin
            total_channel_q <= product_channel_q;
        end
    end

    assign total = accumulator_sum + accumulator_carry;

    always_ff @(posedge clk) begin
        if (total_valid) begin
            rounded           <= total[31:15];
            rounded_channel_q <= total_channel_q;
        end
    end

    always_comb begin
        if (rounded[16] != rounded[15]) begin
            saturated = rounded[16] ? 16'h8000 : 16'h7FFF;
        end else begin
            saturated = rounded[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rounded_valid && !rounded_channel_q) begin
            held_i <= saturated;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else if (record_start) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= rounded_valid & rounded_channel_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rounded_valid && rounded_channel_q) begin
            out_i <= held_i;
            out_q <= saturated;
        end
    end

    // -------------------------------------------------------------------------
    // Busy
    // -------------------------------------------------------------------------

    // A trailing even input is taken into the history at once, so the queue
    // never keeps an input that no output will use.
    assign busy = ~queue_empty | issuing | select_valid | sum_valid | product_valid | total_valid | rounded_valid | out_valid;

endmodule
