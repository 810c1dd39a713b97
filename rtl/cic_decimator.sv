// -----------------------------------------------------------------------------
// cic_decimator.sv : CIC decimator with carry-pipelined lanes
// -----------------------------------------------------------------------------

module cic_decimator #(
    parameter int STAGES = 3
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        record_start,
    input  logic [9:0]  decimation_minus_one,
    input  logic        in_valid,
    input  logic [15:0] in_data,
    output logic        out_valid,
    output logic [15:0] out_data,
    output logic        busy
);

    // Every integrator and comb is cut into lanes of eight bits. Lane j of a
    // stage works one cycle after lane j - 1 and takes its registered carry,
    // so a sample crosses the stages as a skewed wavefront. Eight bits keep
    // a lane within the cycle even as a plain ripple-carry adder.
    localparam int WIDTH      = 16 + 10 * STAGES;
    localparam int LANE_WIDTH = 8;
    localparam int LANES      = (WIDTH + LANE_WIDTH - 1) / LANE_WIDTH;

    // The last integrator is dumped at the first sample of every group of R,
    // so at the end of the group it holds y[mR + R - 1] - y[mR - 1], the
    // output of the first comb. Only the other STAGES - 1 combs are built.
    localparam int COMBS = STAGES - 1;

    // skews of the last integrator lane, the last comb lane and the output
    localparam int INTEGRATE_END = STAGES + LANES - 2;
    localparam int COMB_END      = STAGES + COMBS + LANES - 2;
    localparam int OUTPUT_END    = COMB_END + 1;

    localparam int LENGTHS = 11;

    initial begin
        assert (STAGES >= 3 && STAGES <= 5);
    end

    // -------------------------------------------------------------------------
    // Decimation phase and wavefronts
    // -------------------------------------------------------------------------

    logic [9:0] count;
    logic       dump;
    logic       take;

    logic [INTEGRATE_END:1] sample_delay;
    logic [INTEGRATE_END:1] dump_delay;
    logic [OUTPUT_END:1]    take_delay;
    logic [COMB_END:1]      flush_delay;
    logic [INTEGRATE_END:0] sample_pipe;
    logic [INTEGRATE_END:0] dump_pipe;
    logic [OUTPUT_END:0]    take_pipe;
    logic [COMB_END:0]      flush_pipe;

    assign dump = in_valid & (count == 10'd0);
    assign take = in_valid & (count == decimation_minus_one);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= 10'd0;
        end else if (record_start) begin
            count <= 10'd0;
        end else if (take) begin
            count <= 10'd0;
        end else if (in_valid) begin
            count <= count + 10'd1;
        end
    end

    assign sample_pipe = {sample_delay, in_valid};
    assign dump_pipe   = {dump_delay, dump};
    assign take_pipe   = {take_delay, take};
    assign flush_pipe  = {flush_delay, 1'b0};

    // The combs are not cleared. Instead, the record start sends COMBS flush
    // steps through them ahead of the first sample, while the cleared last
    // integrator still reads zero, and that leaves every comb delay at zero.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_delay <= '0;
            dump_delay   <= '0;
            take_delay   <= '0;
            flush_delay  <= '0;
        end else if (record_start) begin
            sample_delay         <= '0;
            dump_delay           <= '0;
            take_delay           <= '0;
            flush_delay          <= '0;
            flush_delay[COMBS:1] <= '1;
        end else begin
            sample_delay <= sample_pipe[INTEGRATE_END-1:0];
            dump_delay   <= dump_pipe[INTEGRATE_END-1:0];
            take_delay   <= take_pipe[OUTPUT_END-1:0];
            flush_delay  <= flush_pipe[COMB_END-1:0];
        end
    end

    assign busy = |sample_delay | |take_delay | |flush_delay | out_valid;

    // -------------------------------------------------------------------------
    // Input skew
    // -------------------------------------------------------------------------

    wire [15:0] input_skewed [LANES];

    assign input_skewed[0] = in_data;

    for (genvar j = 1; j < LANES; j++) begin : input_delay
        logic [15:0] delayed;

        always_ff @(posedge clk) begin
            delayed <= input_skewed[j-1];
        end

        assign input_skewed[j] = delayed;
    end

    // -------------------------------------------------------------------------
    // Integrators
    // -------------------------------------------------------------------------

    wire [WIDTH-1:0] integrator       [STAGES];
    wire [LANES-1:0] integrator_carry [STAGES];

    for (genvar k = 0; k < STAGES; k++) begin : integrate
        for (genvar j = 0; j < LANES; j++) begin : lane
            localparam int LOW  = j * LANE_WIDTH;
            localparam int HIGH = ((j + 1) * LANE_WIDTH < WIDTH) ? (j + 1) * LANE_WIDTH - 1 : WIDTH - 1;
            localparam int SIZE = HIGH - LOW + 1;
            localparam int SKEW = k + j;

            logic [SIZE-1:0] value;
            logic [SIZE-1:0] previous;
            logic [SIZE-1:0] addend;
            logic            carry_in;
            logic            carry_out;
            logic [SIZE+1:0] sum;

            if (k == 0) begin : first
                assign addend = SIZE'(signed'(input_skewed[j]) >>> LOW);
            end else begin : later
                assign addend = integrator[k-1][HIGH:LOW];
            end

            if (k == STAGES - 1) begin : dumped
                assign previous = value & {SIZE{~dump_pipe[SKEW]}};
            end else begin : running
                assign previous = value;
            end

            if (j == 0) begin : bottom
                assign carry_in = 1'b0;
            end else begin : upper
                assign carry_in = integrator_carry[k][j-1];
            end

            // the carry in rides on a bit below the lane, so the lane is one adder
            assign sum = {1'b0, previous, 1'b1} + {1'b0, addend, carry_in};

            // the clear gates the data, so the lane maps to enable flip-flops
            always_ff @(posedge clk) begin
                if (record_start || sample_pipe[SKEW]) begin
                    value <= sum[SIZE:1] & {SIZE{~record_start}};
                end
            end

            always_ff @(posedge clk) begin
                carry_out <= sum[SIZE+1];
            end

            assign integrator[k][HIGH:LOW] = value;
            assign integrator_carry[k][j]  = carry_out;
        end
    end

    // -------------------------------------------------------------------------
    // Combs
    // -------------------------------------------------------------------------

    wire [WIDTH-1:0] comb       [COMBS];
    wire [LANES-1:0] comb_carry [COMBS];

    for (genvar k = 0; k < COMBS; k++) begin : differentiate
        for (genvar j = 0; j < LANES; j++) begin : lane
            localparam int LOW  = j * LANE_WIDTH;
            localparam int HIGH = ((j + 1) * LANE_WIDTH < WIDTH) ? (j + 1) * LANE_WIDTH - 1 : WIDTH - 1;
            localparam int SIZE = HIGH - LOW + 1;
            localparam int SKEW = STAGES + k + j;

            logic [SIZE-1:0] value;
            logic [SIZE-1:0] delayed;
            logic [SIZE-1:0] minuend;
            logic            carry_in;
            logic            carry_out;
            logic [SIZE+1:0] difference;
            logic            step;

            if (k == 0) begin : first
                assign minuend = integrator[STAGES-1][HIGH:LOW];
            end else begin : later
                assign minuend = comb[k-1][HIGH:LOW];
            end

            if (j == 0) begin : bottom
                assign carry_in = 1'b1;
            end else begin : upper
                assign carry_in = comb_carry[k][j-1];
            end

            // a subtraction as an add of the complement
            assign difference = {1'b0, minuend, 1'b1} + {1'b0, ~delayed, carry_in};
            assign step       = take_pipe[SKEW] | flush_pipe[SKEW];

            always_ff @(posedge clk) begin
                if (step) begin
                    delayed <= minuend;
                    value   <= difference[SIZE:1];
                end
            end

            always_ff @(posedge clk) begin
                carry_out <= difference[SIZE+1];
            end

            assign comb[k][HIGH:LOW] = value;
            assign comb_carry[k][j]  = carry_out;
        end
    end

    // -------------------------------------------------------------------------
    // Output window
    // -------------------------------------------------------------------------

    // The output is bits [s + 15:s] of the last comb, s = STAGES * ceil(log2 R),
    // which lie in lanes top - 2 to top. Those three lanes are caught as they
    // pass, top - 2 two cycles and top - 1 one cycle before top, so the output
    // latency grows with s.
    function automatic int top_lane_of(input int length);
        return (STAGES * length + 15) / LANE_WIDTH;
    endfunction

    function automatic int shift_of(input int length);
        return STAGES * length - LANE_WIDTH * (top_lane_of(length) - 2);
    endfunction

    // static selects from ceil(log2 R), the bit length of R - 1
    logic [3:0] length;
    logic [3:0] top_lane;
    logic [3:0] shift;

    always_comb begin
        length = 4'd0;
        for (int b = 0; b < 10; b++) begin
            if (decimation_minus_one[b]) begin
                length = 4'(b + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        top_lane <= 4'd1;
        shift    <= 4'(LANE_WIDTH);
        for (int c = 0; c < LENGTHS; c++) begin
            if (length == 4'(c)) begin
                top_lane <= 4'(top_lane_of(c));
                shift    <= 4'(shift_of(c));
            end
        end
    end

    logic [LANE_WIDTH-1:0]   last_lanes [LANES+2];
    logic [LANE_WIDTH-1:0]   top_value;
    logic [LANE_WIDTH-1:0]   middle_value;
    logic [LANE_WIDTH-1:0]   bottom_value;
    logic [LANE_WIDTH-1:0]   middle_caught;
    logic [LANE_WIDTH-1:0]   bottom_caught [2];
    logic [3*LANE_WIDTH-1:0] caught;
    logic                    output_take;

    // lane list padded with zeros below lane 0
    assign last_lanes[0] = '0;
    assign last_lanes[1] = '0;

    for (genvar j = 0; j < LANES; j++) begin : last_lane
        localparam int LOW  = j * LANE_WIDTH;
        localparam int HIGH = ((j + 1) * LANE_WIDTH < WIDTH) ? (j + 1) * LANE_WIDTH - 1 : WIDTH - 1;

        assign last_lanes[j+2] = LANE_WIDTH'(comb[COMBS-1][HIGH:LOW]);
    end

    assign top_value    = last_lanes[int'(top_lane) + 2];
    assign middle_value = last_lanes[int'(top_lane) + 1];
    assign bottom_value = last_lanes[int'(top_lane)];

    always_ff @(posedge clk) begin
        middle_caught    <= middle_value;
        bottom_caught[0] <= bottom_value;
        bottom_caught[1] <= bottom_caught[0];
    end

    // lane j of the last comb is written at skew STAGES + COMBS - 1 + j
    assign caught      = {top_value, middle_caught, bottom_caught[1]};
    assign output_take = take_pipe[STAGES + COMBS + int'(top_lane)];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else if (record_start) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= output_take;
        end
    end

    always_ff @(posedge clk) begin
        if (output_take) begin
            out_data <= caught[int'(shift)+:16];
        end
    end

endmodule
