// -----------------------------------------------------------------------------
// readout.sv : plane read and clear engine, AXI4-Stream master
// -----------------------------------------------------------------------------

module readout (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        command_start,
    input  logic        command_plane,
    input  logic        command_clear_only,
    input  logic        command_clear_both,
    output logic        command_done,

    output logic        bank_read_main,
    output logic        bank_read_zoom,
    output logic        bank_clear_main,
    output logic        bank_clear_zoom,
    output logic [8:0]  bank_address,
    output logic [1:0]  bank_byte,
    input  logic [31:0] bank_data_main,
    input  logic [31:0] bank_data_zoom,

    output logic [31:0] plane_tdata,
    output logic        plane_tvalid,
    input  logic        plane_tready,
    output logic        plane_tlast,
    output logic        plane_tuser
);

    // A read holds a slot of the FIFO and output register from its issue
    // until its beat is taken, six cycles at full rate, so six slots keep one
    // beat a cycle flowing.
    localparam int FIFO_DEPTH = 5;
    localparam int CAPACITY   = FIFO_DEPTH + 1;

    // ---------------------------------------------------------------------------
    // Command state
    // ---------------------------------------------------------------------------

    logic        reading;
    logic        streaming;
    logic        clearing;
    logic        clear_finishing;
    logic        target_main;
    logic        target_zoom;
    logic [10:0] position;
    logic        idle;
    logic        last_position;

    logic        take;
    logic        room;
    logic        issue;
    logic        output_final;
    logic [2:0]  outstanding;

    assign idle          = !reading && !clearing && !clear_finishing;
    assign last_position = (position == 11'd0);

    assign take  = plane_tvalid && plane_tready;
    assign room  = (outstanding < 3'(CAPACITY)) || take;
    assign issue = streaming && room;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reading         <= 1'b0;
            streaming       <= 1'b0;
            clearing        <= 1'b0;
            clear_finishing <= 1'b0;
            target_main     <= 1'b0;
            target_zoom     <= 1'b0;
            position        <= '0;
            command_done    <= 1'b0;
        end else begin
            clear_finishing <= clearing && last_position;
            command_done    <= clear_finishing || (take && output_final);

            if (command_start && idle) begin
                target_main <= command_clear_both || !command_plane;
                target_zoom <= command_clear_both || command_plane;
                if (command_clear_only || command_clear_both) begin
                    clearing <= 1'b1;
                    position <= 11'd511;
                end else begin
                    reading   <= 1'b1;
                    streaming <= 1'b1;
                    position  <= 11'd2047;
                end
            end else begin
                if (issue || clearing) begin
                    position <= position - 11'd1;
                end
                if (issue && last_position) begin
                    streaming <= 1'b0;
                end
                if (clearing && last_position) begin
                    clearing <= 1'b0;
                end
                if (take && output_final) begin
                    reading <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            outstanding <= '0;
        end else if (issue && !take) begin
            outstanding <= outstanding + 3'd1;
        end else if (take && !issue) begin
            outstanding <= outstanding - 3'd1;
        end
    end

    // ---------------------------------------------------------------------------
    // Bank requests
    // ---------------------------------------------------------------------------

    // Rows run from 63 down while the beat runs up, so the position counts down
    // through {row, 31 - beat}. The word is cleared with the read of its last
    // row, and the bank delays the clear by one cycle, so port 1 has moved on.
    logic       last_row_of_word;
    logic       read_first;
    logic       read_last;
    logic       read_final;
    logic       read_valid;

    assign last_row_of_word = (position[6:5] == 2'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bank_read_main  <= 1'b0;
            bank_read_zoom  <= 1'b0;
            bank_clear_main <= 1'b0;
            bank_clear_zoom <= 1'b0;
            read_valid      <= 1'b0;
            bank_address    <= '0;
            bank_byte       <= '0;
            read_first      <= 1'b0;
            read_last       <= 1'b0;
            read_final      <= 1'b0;
        end else begin
            bank_read_main  <= issue && target_main;
            bank_read_zoom  <= issue && target_zoom;
            bank_clear_main <= target_main && (clearing || (issue && last_row_of_word));
            bank_clear_zoom <= target_zoom && (clearing || (issue && last_row_of_word));
            read_valid      <= issue;

            if (clearing) begin
                bank_address <= position[8:0];
            end else if (issue) begin
                bank_address <= {position[10:7], ~position[4:0]};
                bank_byte    <= position[6:5];
                read_first   <= (position == 11'd2047);
                read_last    <= (position[4:0] == 5'd0);
                read_final   <= last_position;
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Beat flags over the bank latency
    // ---------------------------------------------------------------------------

    logic [3:1] flight_valid;
    logic [3:1] flight_first;
    logic [3:1] flight_last;
    logic [3:1] flight_final;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            flight_valid <= '0;
            flight_first <= '0;
            flight_last  <= '0;
            flight_final <= '0;
        end else begin
            flight_valid <= {flight_valid[2:1], read_valid};
            flight_first <= {flight_first[2:1], read_first};
            flight_last  <= {flight_last[2:1],  read_last};
            flight_final <= {flight_final[2:1], read_final};
        end
    end

    logic        arrival_valid;
    logic [34:0] arrival;

    assign arrival_valid = flight_valid[3];
    assign arrival       = {flight_final[3], flight_first[3], flight_last[3],
                            target_zoom ? bank_data_zoom : bank_data_main};

    // ---------------------------------------------------------------------------
    // Beat FIFO
    // ---------------------------------------------------------------------------

    // Arrivals always enter the FIFO, so plane_tready stays off its write enables.
    logic [34:0] fifo_entry [FIFO_DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [2:0]  fifo_count;
    logic        fifo_empty;
    logic        output_free;
    logic        load;

    assign fifo_empty  = (fifo_count == 3'd0);
    assign output_free = !plane_tvalid || plane_tready;
    assign load        = output_free && !fifo_empty;

    always_ff @(posedge clk) begin
        if (arrival_valid) begin
            fifo_entry[write_pointer] <= arrival;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fifo_count    <= '0;
        end else begin
            if (arrival_valid) begin
                write_pointer <= (write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
            end
            if (load) begin
                read_pointer <= (read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
            end
            if (arrival_valid && !load) begin
                fifo_count <= fifo_count + 3'd1;
            end else if (load && !arrival_valid) begin
                fifo_count <= fifo_count - 3'd1;
            end

            assert (!(arrival_valid && !load && (fifo_count == 3'(FIFO_DEPTH))));
            assert (outstanding <= 3'(CAPACITY));
            assert (!(command_start && !idle));
        end
    end

    // ---------------------------------------------------------------------------
    // Output register
    // ---------------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            plane_tvalid <= 1'b0;
            plane_tdata  <= '0;
            plane_tlast  <= 1'b0;
            plane_tuser  <= 1'b0;
            output_final <= 1'b0;
        end else if (output_free) begin
            plane_tvalid <= !fifo_empty;
            if (!fifo_empty) begin
                {output_final, plane_tuser, plane_tlast, plane_tdata} <= fifo_entry[read_pointer];
            end
        end
    end

endmodule
