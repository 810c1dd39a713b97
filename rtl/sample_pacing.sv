// -----------------------------------------------------------------------------
// sample_pacing.sv : decimation phase and transform credit of one view
// -----------------------------------------------------------------------------

module sample_pacing (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       record_start,
    input  logic       enabled,
    input  logic [9:0] decimation_minus_one,
    input  logic       sample_landed,
    input  logic       transform_start,
    output logic       block_if_held,
    output logic       block_if_taken
);

    logic [10:0] remaining;
    logic [1:0]  credit;
    logic [1:0]  credit_now;
    logic [10:0] last_phase;
    logic        single;
    logic        credit_used;
    logic        next_completes_if_held;
    logic        next_completes_if_taken;

    // remaining counts the samples before the one that completes a
    // decimated sample (phase 2R - 1), which needs a free slot in the
    // transform's two-sample input buffer
    assign last_phase  = {decimation_minus_one, 1'b1};
    assign single      = (decimation_minus_one == 10'd0);
    assign credit_used = enabled && sample_landed && (remaining == 11'd0);
    assign credit_now  = credit - {1'b0, credit_used} + {1'b0, transform_start};

    // The sample in the landing register is not counted yet, and the port may
    // take one more at this edge. Both cases are decided here, so that the
    // port pins only select between them.
    assign next_completes_if_held  = sample_landed ? (remaining == 11'd1) : (remaining == 11'd0);
    assign next_completes_if_taken = sample_landed ?
                                     ((remaining == 11'd2) || ((remaining == 11'd0) && single)) :
                                     (remaining == 11'd1);

    assign block_if_held  = enabled && next_completes_if_held && (credit_now == 2'd0);
    assign block_if_taken = enabled && next_completes_if_taken && (credit_now == 2'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            remaining <= 11'd1;
            credit    <= 2'd2;
        end else if (record_start) begin
            remaining <= last_phase;
            credit    <= 2'd2;
        end else begin
            if (sample_landed) begin
                remaining <= (remaining == 11'd0) ? last_phase : remaining - 11'd1;
            end
            credit <= credit_now;
        end
    end

endmodule
