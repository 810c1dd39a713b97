// -----------------------------------------------------------------------------
// fs4_mixer.sv : main view mixer, shift by a quarter sample rate
// -----------------------------------------------------------------------------

module fs4_mixer (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        record_start,
    input  logic        sample_valid,
    input  logic [11:0] sample_data,
    output logic        mixed_valid,
    output logic [15:0] mixed_i,
    output logic [15:0] mixed_q,
    output logic        busy
);

    logic [1:0]  phase;
    logic [15:0] scaled;
    logic [15:0] negated;

    // sample phase
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= 2'd0;
        end else if (record_start) begin
            phase <= 2'd0;
        end else if (sample_valid) begin
            phase <= phase + 2'd1;
        end
    end

    // 8x and -8x
    assign scaled  = {sample_data[11], sample_data, 3'b000};
    assign negated = -scaled;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mixed_valid <= 1'b0;
        end else begin
            mixed_valid <= sample_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            case (phase)
                2'd0 : begin
                    mixed_i <= scaled;
                    mixed_q <= 16'd0;
                end
                2'd1 : begin
                    mixed_i <= 16'd0;
                    mixed_q <= negated;
                end
                2'd2 : begin
                    mixed_i <= negated;
                    mixed_q <= 16'd0;
                end
                default : begin
                    mixed_i <= 16'd0;
                    mixed_q <= scaled;
                end
            endcase
        end
    end

    assign busy = mixed_valid;

endmodule
