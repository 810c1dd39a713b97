// -----------------------------------------------------------------------------
// core_control.sv : core sequencing, settings fetch and command handshakes
// -----------------------------------------------------------------------------

module core_control (
    input  logic        clk,
    input  logic        reset_n,

    // settings crossing
    output logic        fetch_request,
    input  logic        fetch_acknowledge,
    input  logic [1:0]  setting_enables,
    input  logic [9:0]  setting_main_decimation,
    input  logic [9:0]  setting_zoom_decimation,
    input  logic [31:0] setting_zoom_frequency,
    input  logic [23:0] setting_main_level,
    input  logic [23:0] setting_zoom_level,

    // command crossing
    input  logic        command_request,
    input  logic [1:0]  command_code,
    output logic        command_acknowledge,

    // record-done crossing and status levels
    output logic        record_done_request,
    input  logic        record_done_acknowledge,
    output logic        core_ready,
    output logic        record_running,
    output logic        command_running,

    // record port
    output logic        port_open,
    output logic        record_start,
    input  logic        record_waiting,
    input  logic        record_last_taken,

    // settings in effect
    output logic        main_enabled,
    output logic        zoom_enabled,
    output logic [9:0]  main_decimation_minus_one,
    output logic [9:0]  zoom_decimation_minus_one,
    output logic [31:0] zoom_frequency,
    output logic [15:0] main_level_reference,
    output logic [7:0]  main_level_step,
    output logic [15:0] zoom_level_reference,
    output logic [7:0]  zoom_level_step,

    // view clocks
    input  logic        main_busy,
    input  logic        zoom_busy,
    output logic        main_clock_enable,
    output logic        zoom_clock_enable,

    // readout
    output logic        readout_start,
    output logic        readout_plane,
    output logic        readout_clear_only,
    output logic        readout_clear_both,
    input  logic        readout_done
);

    typedef enum logic [3:0] {
        STATE_CLEAR,
        STATE_IDLE,
        STATE_FETCH,
        STATE_FETCH_HOLD,
        STATE_FETCH_RELEASE,
        STATE_RECORD,
        STATE_DRAIN,
        STATE_COMMAND,
        STATE_COMMAND_TAIL,
        STATE_COMMAND_ACKNOWLEDGE
    } state_type;

    state_type  state;
    logic [1:0] step_count;
    logic       copy_valid;
    logic       command_armed;
    logic       command_abandoned;
    logic       record_done_pending;
    logic       main_plane_active;
    logic       zoom_plane_active;

    logic       fetch_answered;
    logic       command_requested;
    logic       record_done_seen;
    logic       command_taken;
    logic       command_begins;
    logic       copy_settings;

    // crossing receivers
    // The synchronizers carry no reset, so a domain leaving reset sees the
    // other side's levels in its first cycle.
    sync_bit fetch_acknowledge_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (fetch_acknowledge),
        .data_out (fetch_answered)
    );

    sync_bit command_request_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (command_request),
        .data_out (command_requested)
    );

    sync_bit record_done_acknowledge_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (record_done_acknowledge),
        .data_out (record_done_seen)
    );

    // command acceptance
    assign command_taken  = command_armed && command_requested && !command_acknowledge;
    assign command_begins = command_taken &&
                            ((state == STATE_IDLE) || ((state == STATE_FETCH) && !fetch_answered));
    assign copy_settings  = (state == STATE_FETCH) && fetch_answered;

    // sequencer
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state               <= STATE_CLEAR;
            step_count          <= 2'd0;
            fetch_request       <= 1'b0;
            copy_valid          <= 1'b0;
            command_acknowledge <= 1'b0;
            command_armed       <= 1'b0;
            command_abandoned   <= 1'b0;
            core_ready          <= 1'b0;
            record_running      <= 1'b0;
            command_running     <= 1'b0;
            record_done_pending <= 1'b0;
            record_done_request <= 1'b0;
            port_open           <= 1'b0;
            record_start        <= 1'b0;
            main_plane_active   <= 1'b0;
            zoom_plane_active   <= 1'b0;
            readout_start       <= 1'b0;
            readout_plane       <= 1'b0;
            readout_clear_only  <= 1'b0;
            readout_clear_both  <= 1'b0;
        end else begin
            record_start  <= 1'b0;
            readout_start <= 1'b0;

            // record-done handshake
            if (record_done_request) begin
                if (record_done_seen) begin
                    record_done_request <= 1'b0;
                end
            end else if (record_done_pending && !record_done_seen) begin
                record_done_request <= 1'b1;
                record_done_pending <= 1'b0;
            end

            // A command request found high on leaving reset is acknowledged
            // without acting on it. Arming waits for the reset clear, so a
            // request raised against a stale ready level is never run.
            if (!command_armed) begin
                command_acknowledge <= command_requested;
                if (!command_requested && !command_acknowledge && core_ready) begin
                    command_armed <= 1'b1;
                end
            end

            case (state)
                STATE_CLEAR: begin
                    readout_start      <= 1'b1;
                    readout_plane      <= 1'b0;
                    readout_clear_only <= 1'b1;
                    readout_clear_both <= 1'b1;
                    main_plane_active  <= 1'b1;
                    zoom_plane_active  <= 1'b1;
                    state              <= STATE_COMMAND;
                end

                STATE_IDLE: begin
                    if (fetch_request || (record_waiting && !fetch_answered)) begin
                        fetch_request <= 1'b1;
                        state         <= STATE_FETCH;
                    end
                end

                STATE_FETCH: begin
                    if (fetch_answered) begin
                        copy_valid <= 1'b1;
                        step_count <= 2'd0;
                        state      <= STATE_FETCH_HOLD;
                    end
                end

                // The copy is used only if the acknowledge stayed high for four
                // more cycles, because a register reset during the copy drops it.
                STATE_FETCH_HOLD: begin
                    step_count <= step_count + 2'd1;
                    if (!fetch_answered) begin
                        copy_valid <= 1'b0;
                    end
                    if (step_count == 2'd3) begin
                        fetch_request <= 1'b0;
                        state         <= STATE_FETCH_RELEASE;
                    end
                end

                STATE_FETCH_RELEASE: begin
                    if (!fetch_answered) begin
                        if (copy_valid) begin
                            record_start   <= 1'b1;
                            port_open      <= 1'b1;
                            record_running <= 1'b1;
                            state          <= STATE_RECORD;
                        end else begin
                            state <= STATE_IDLE;
                        end
                    end
                end

                STATE_RECORD: begin
                    if (record_last_taken) begin
                        port_open <= 1'b0;
                        state     <= STATE_DRAIN;
                    end
                end

                STATE_DRAIN: begin
                    if (!main_busy && !zoom_busy) begin
                        record_running      <= 1'b0;
                        record_done_pending <= 1'b1;
                        state               <= STATE_IDLE;
                    end
                end

                STATE_COMMAND: begin
                    if (!command_requested) begin
                        command_abandoned <= 1'b1;
                    end
                    if (readout_done) begin
                        step_count <= 2'd0;
                        state      <= STATE_COMMAND_TAIL;
                    end
                end

                // The plane's clock runs four more cycles so that the banks
                // finish the last clear write before the command counts as done.
                STATE_COMMAND_TAIL: begin
                    step_count <= step_count + 2'd1;
                    if (!command_requested) begin
                        command_abandoned <= 1'b1;
                    end
                    if (step_count == 2'd3) begin
                        main_plane_active <= 1'b0;
                        zoom_plane_active <= 1'b0;
                        command_running   <= 1'b0;
                        if (!core_ready) begin
                            core_ready <= 1'b1;
                            state      <= STATE_IDLE;
                        end else if (command_abandoned || !command_requested) begin
                            state <= STATE_IDLE;
                        end else begin
                            command_acknowledge <= 1'b1;
                            state               <= STATE_COMMAND_ACKNOWLEDGE;
                        end
                    end
                end

                STATE_COMMAND_ACKNOWLEDGE: begin
                    if (!command_requested) begin
                        command_acknowledge <= 1'b0;
                        state               <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase

            // command start, from idle or from a fetch not yet answered
            if (command_begins) begin
                readout_start      <= 1'b1;
                readout_plane      <= command_code[0];
                readout_clear_only <= command_code[1];
                readout_clear_both <= 1'b0;
                main_plane_active  <= !command_code[0];
                zoom_plane_active  <= command_code[0];
                command_running    <= 1'b1;
                command_abandoned  <= 1'b0;
                state              <= STATE_COMMAND;
            end
        end
    end

    // settings copy
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            main_enabled              <= 1'b0;
            zoom_enabled              <= 1'b0;
            main_decimation_minus_one <= 10'd0;
            zoom_decimation_minus_one <= 10'd0;
            zoom_frequency            <= 32'd0;
            main_level_reference      <= 16'd0;
            main_level_step           <= 8'd0;
            zoom_level_reference      <= 16'd0;
            zoom_level_step           <= 8'd0;
        end else if (copy_settings) begin
            main_enabled              <= setting_enables[0];
            zoom_enabled              <= setting_enables[1];
            main_decimation_minus_one <= setting_main_decimation;
            zoom_decimation_minus_one <= setting_zoom_decimation;
            zoom_frequency            <= setting_zoom_frequency;
            main_level_reference      <= setting_main_level[15:0];
            main_level_step           <= setting_main_level[23:16];
            zoom_level_reference      <= setting_zoom_level[15:0];
            zoom_level_step           <= setting_zoom_level[23:16];
        end
    end

    // view clock enables
    // A view's busy level is an OR over registers spread across the view, and
    // its gate is clocked from the trunk, about 4 ns ahead of those registers.
    // Taken straight to the gate, it missed the gate's setup check at the slow
    // corner by 2.44 ns after global routing and by 10.27 ns at sign-off
    // (run R15, base revision), so each gate takes the level registered here.
    // The registered level may differ from the present one only in cycles in
    // which the enable's other terms hold; the assertion below checks that in
    // every bench run, and with it each enable stays as it was, cycle for
    // cycle.
    logic main_busy_registered;
    logic zoom_busy_registered;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            main_busy_registered <= 1'b0;
            zoom_busy_registered <= 1'b0;
        end else begin
            main_busy_registered <= main_busy;
            zoom_busy_registered <= zoom_busy;
        end
    end

    assign main_clock_enable = main_plane_active || main_busy_registered || (main_enabled && record_running);
    assign zoom_clock_enable = zoom_plane_active || zoom_busy_registered || (zoom_enabled && record_running);

    always_ff @(posedge clk) begin
        if (reset_n && !main_plane_active && !(main_enabled && record_running)) begin
            assert (main_busy_registered == main_busy);
        end
        if (reset_n && !zoom_plane_active && !(zoom_enabled && record_running)) begin
            assert (zoom_busy_registered == zoom_busy);
        end
    end

    // readout and clear start only between records with both views drained
    always_ff @(posedge clk) begin
        if (reset_n && readout_start) begin
            assert (!record_running && !port_open && !main_busy && !zoom_busy);
        end
    end

endmodule
