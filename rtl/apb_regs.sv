// -----------------------------------------------------------------------------
// apb_regs.sv : APB register file and register side of crossings
// -----------------------------------------------------------------------------

module apb_regs #(
    parameter int CIC_STAGES = 3
) (
    input  logic        clk,
    input  logic        reset_n,

    // APB
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // settings bus
    output logic [1:0]  setting_enables,
    output logic [9:0]  setting_main_decimation,
    output logic [9:0]  setting_zoom_decimation,
    output logic [31:0] setting_zoom_frequency,
    output logic [23:0] setting_main_level,
    output logic [23:0] setting_zoom_level,

    // crossings
    input  logic        fetch_request,
    output logic        fetch_acknowledge,
    output logic        command_request,
    output logic [1:0]  command_code,
    input  logic        command_acknowledge,
    input  logic        record_done_request,
    output logic        record_done_acknowledge,
    input  logic        core_ready,
    input  logic        record_running,
    input  logic        command_running
);

    localparam logic [3:0] REGISTER_CONTROL         = 4'd0;
    localparam logic [3:0] REGISTER_MAIN_DECIMATION = 4'd1;
    localparam logic [3:0] REGISTER_ZOOM_DECIMATION = 4'd2;
    localparam logic [3:0] REGISTER_ZOOM_FREQUENCY  = 4'd3;
    localparam logic [3:0] REGISTER_MAIN_LEVEL      = 4'd4;
    localparam logic [3:0] REGISTER_ZOOM_LEVEL      = 4'd5;
    localparam logic [3:0] REGISTER_COMMAND         = 4'd6;
    localparam logic [3:0] REGISTER_STATUS          = 4'd7;
    localparam logic [3:0] REGISTER_IRQ_ENABLE      = 4'd8;
    localparam logic [3:0] REGISTER_IRQ_STATUS      = 4'd9;

    localparam logic [23:0] LEVEL_RESET = 24'h10_0000;

    typedef enum logic [1:0] {
        COMMAND_IDLE,
        COMMAND_REQUEST,
        COMMAND_RELEASE
    } command_state_type;

    logic [3:0]        register_index;
    logic              address_listed;
    logic              address_setting;
    logic              address_command;
    logic              evaluate;
    logic              setting_held;
    logic              transfer_error;
    logic [31:0]       read_value;
    logic [9:0]        write_decode;
    logic [9:0]        write_target;
    logic              transfer_done;
    logic [9:0]        write_select;
    logic              fetch_answer;

    logic [3:0]        command_pending;
    logic [3:0]        command_set;
    logic [3:0]        command_finished;
    logic [1:0]        next_code;
    logic              command_launch;
    logic              command_request_previous;
    command_state_type command_state;
    logic              command_cancelled;

    logic [4:0]        irq_enable;
    logic [4:0]        irq_status;
    logic [4:0]        irq_clear;
    logic [4:0]        irq_events;
    logic [4:0]        irq_status_next;
    logic [4:0]        irq_enable_next;
    logic              record_done_armed;

    logic              core_ready_seen;
    logic              record_running_seen;
    logic              command_running_seen;
    logic              fetch_requested;
    logic              command_acknowledged;
    logic              record_done_requested;

    // crossing receivers
    // The synchronizers carry no reset, so STATUS is right in the first cycle
    // after presetn and a request already high is seen as such.
    sync_bit core_ready_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (core_ready),
        .data_out (core_ready_seen)
    );

    sync_bit record_running_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (record_running),
        .data_out (record_running_seen)
    );

    sync_bit command_running_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (command_running),
        .data_out (command_running_seen)
    );

    sync_bit fetch_request_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (fetch_request),
        .data_out (fetch_requested)
    );

    sync_bit command_acknowledge_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (command_acknowledge),
        .data_out (command_acknowledged)
    );

    sync_bit record_done_request_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (record_done_request),
        .data_out (record_done_requested)
    );

    // address decode
    assign register_index  = paddr[5:2];
    assign address_listed  = (paddr[11:6] == 6'd0) && (register_index <= REGISTER_IRQ_STATUS);
    assign address_setting = address_listed && (register_index <= REGISTER_ZOOM_LEVEL);
    assign address_command = address_listed && (register_index == REGISTER_COMMAND);

    // read multiplexer
    always_comb begin
        read_value = 32'd0;
        case (register_index)
            REGISTER_CONTROL:         read_value[1:0]  = setting_enables;
            REGISTER_MAIN_DECIMATION: read_value[9:0]  = setting_main_decimation;
            REGISTER_ZOOM_DECIMATION: read_value[9:0]  = setting_zoom_decimation;
            REGISTER_ZOOM_FREQUENCY:  read_value       = setting_zoom_frequency;
            REGISTER_MAIN_LEVEL:      read_value[23:0] = setting_main_level;
            REGISTER_ZOOM_LEVEL:      read_value[23:0] = setting_zoom_level;
            REGISTER_COMMAND:         read_value[3:0]  = command_pending;
            REGISTER_STATUS: begin
                read_value[0]   = core_ready_seen;
                read_value[1]   = record_running_seen;
                read_value[2]   = command_running_seen;
                read_value[3]   = fetch_acknowledge;
                read_value[7:4] = 4'(CIC_STAGES);
            end
            REGISTER_IRQ_ENABLE:      read_value[4:0]  = irq_enable;
            REGISTER_IRQ_STATUS:      read_value[4:0]  = irq_status;
            default:                  read_value       = 32'd0;
        endcase
    end

    // Outputs are registered at the end of the setup phase, together with the
    // decoded register that a write will change, so the access phase only
    // qualifies it. A setting write is held while the fetch answer is high and
    // also at the edge that raises it, so that no setting register changes
    // between the answer and the core's withdrawal of its request. A held
    // transfer is evaluated again in each access cycle until pready rises.
    assign evaluate       = psel && (!penable || !pready);
    assign setting_held   = pwrite && address_setting && (fetch_acknowledge || fetch_answer);
    assign transfer_error = !address_listed || (pwrite && address_command && !core_ready_seen);

    always_comb begin
        write_decode = 10'd0;
        if (pwrite && !transfer_error) begin
            write_decode[register_index] = 1'b1;
        end
    end

    // The response registers share the register file's reset, so pready stays
    // low while the register domain is in reset. A transfer set up in reset
    // waits in its access phase and is evaluated in the first cycle after the
    // reset synchronizer releases, so a write that completes always takes
    // effect.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pready       <= 1'b0;
            pslverr      <= 1'b0;
            prdata       <= 32'd0;
            write_target <= 10'd0;
        end else if (evaluate) begin
            pready       <= !setting_held;
            pslverr      <= transfer_error;
            prdata       <= (pwrite || !address_listed) ? 32'd0 : read_value;
            write_target <= write_decode;
        end
    end

    // write strobes
    assign transfer_done = psel && penable && pready;
    assign write_select  = transfer_done ? write_target : 10'd0;

    // setting registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            setting_enables         <= 2'b11;
            setting_main_decimation <= 10'd0;
            setting_zoom_decimation <= 10'd0;
            setting_zoom_frequency  <= 32'd0;
            setting_main_level      <= LEVEL_RESET;
            setting_zoom_level      <= LEVEL_RESET;
        end else begin
            if (write_select[REGISTER_CONTROL] && pstrb[0]) begin
                setting_enables <= pwdata[1:0];
            end

            if (write_select[REGISTER_MAIN_DECIMATION] && pstrb[0]) begin
                setting_main_decimation[7:0] <= pwdata[7:0];
            end
            if (write_select[REGISTER_MAIN_DECIMATION] && pstrb[1]) begin
                setting_main_decimation[9:8] <= pwdata[9:8];
            end

            if (write_select[REGISTER_ZOOM_DECIMATION] && pstrb[0]) begin
                setting_zoom_decimation[7:0] <= pwdata[7:0];
            end
            if (write_select[REGISTER_ZOOM_DECIMATION] && pstrb[1]) begin
                setting_zoom_decimation[9:8] <= pwdata[9:8];
            end

            for (int lane = 0; lane < 4; lane++) begin
                if (write_select[REGISTER_ZOOM_FREQUENCY] && pstrb[lane]) begin
                    setting_zoom_frequency[lane*8 +: 8] <= pwdata[lane*8 +: 8];
                end
            end

            for (int lane = 0; lane < 3; lane++) begin
                if (write_select[REGISTER_MAIN_LEVEL] && pstrb[lane]) begin
                    setting_main_level[lane*8 +: 8] <= pwdata[lane*8 +: 8];
                end
                if (write_select[REGISTER_ZOOM_LEVEL] && pstrb[lane]) begin
                    setting_zoom_level[lane*8 +: 8] <= pwdata[lane*8 +: 8];
                end
            end
        end
    end

    // settings fetch answer
    // The fetch is answered only with no command pending, in flight or being
    // written, so every command written before the answer runs first.
    assign fetch_answer = !fetch_acknowledge && fetch_requested && (command_pending == 4'd0) &&
                          (command_set == 4'd0) && (command_state == COMMAND_IDLE) &&
                          !command_acknowledged;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_acknowledge <= 1'b0;
        end else if (fetch_acknowledge) begin
            if (!fetch_requested) begin
                fetch_acknowledge <= 1'b0;
            end
        end else if (fetch_answer) begin
            fetch_acknowledge <= 1'b1;
        end
    end

    // command writes
    assign command_set = (write_select[REGISTER_COMMAND] && pstrb[0]) ? pwdata[3:0] : 4'd0;

    // fixed order: main readout, zoom readout, main clear, zoom clear
    always_comb begin
        if (command_pending[0]) begin
            next_code = 2'd0;
        end else if (command_pending[1]) begin
            next_code = 2'd1;
        end else if (command_pending[2]) begin
            next_code = 2'd2;
        end else begin
            next_code = 2'd3;
        end
    end

    // command code
    // The code changes only as a request is raised and takes no reset, so it
    // stays as written for as long as the core's synchronized request can
    // still lead to a copy, also after presetn has cleared the request. A
    // launch also waits for the request's previous level, kept without reset,
    // to be low: presetn clears the state and the pending bits at once, and
    // that level keeps the code from loading at an edge that meets the
    // clear.
    always_ff @(posedge clk) begin
        command_request_previous <= command_request;
        if ((command_state == COMMAND_IDLE) && command_launch) begin
            command_code <= next_code;
        end
    end

    // command handshake
    // A core reset cancels the command in flight, and the core's acknowledge
    // of it then raises no done event.
    assign command_launch = core_ready_seen && (command_pending != 4'd0) && !fetch_acknowledge &&
                            !command_acknowledged && !command_request_previous;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            command_state     <= COMMAND_IDLE;
            command_request   <= 1'b0;
            command_cancelled <= 1'b0;
            command_finished  <= 4'd0;
        end else begin
            command_finished <= 4'd0;
            case (command_state)
                COMMAND_IDLE: begin
                    command_cancelled <= 1'b0;
                    if (command_launch) begin
                        command_request <= 1'b1;
                        command_state   <= COMMAND_REQUEST;
                    end
                end

                COMMAND_REQUEST: begin
                    if (!core_ready_seen) begin
                        command_cancelled <= 1'b1;
                    end
                    if (command_acknowledged) begin
                        command_request <= 1'b0;
                        command_state   <= COMMAND_RELEASE;
                        if (!command_cancelled && core_ready_seen) begin
                            command_finished[command_code] <= 1'b1;
                        end
                    end
                end

                COMMAND_RELEASE: begin
                    if (!command_acknowledged) begin
                        command_state <= COMMAND_IDLE;
                    end
                end

                default: begin
                    command_state <= COMMAND_IDLE;
                end
            endcase
        end
    end

    // pending commands, lost while the core is not ready
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            command_pending <= 4'd0;
        end else if (!core_ready_seen) begin
            command_pending <= 4'd0;
        end else begin
            command_pending <= (command_pending | command_set) & ~command_finished;
        end
    end

    // record-done receiver
    // A request already high when presetn ends is acknowledged without an event.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            record_done_acknowledge <= 1'b0;
            record_done_armed       <= 1'b0;
        end else begin
            if (!record_done_requested) begin
                record_done_armed <= 1'b1;
            end
            if (record_done_requested && !record_done_acknowledge) begin
                record_done_acknowledge <= 1'b1;
            end else if (!record_done_requested && record_done_acknowledge) begin
                record_done_acknowledge <= 1'b0;
            end
        end
    end

    // interrupt
    assign irq_events = {command_finished,
                         record_done_requested && !record_done_acknowledge && record_done_armed};
    assign irq_clear  = (write_select[REGISTER_IRQ_STATUS] && pstrb[0]) ? pwdata[4:0] : 5'd0;

    // An event wins over a clear of its bit in the same cycle.
    assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
    assign irq_enable_next = (write_select[REGISTER_IRQ_ENABLE] && pstrb[0]) ? pwdata[4:0] : irq_enable;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            irq_enable <= 5'd0;
            irq_status <= 5'd0;
            irq        <= 1'b0;
        end else begin
            irq_enable <= irq_enable_next;
            irq_status <= irq_status_next;
            irq        <= (irq_status_next & irq_enable_next) != 5'd0;
        end
    end

endmodule
