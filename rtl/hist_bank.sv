// -----------------------------------------------------------------------------
// hist_bank.sv : histogram bank with read-modify-write and bypass
// -----------------------------------------------------------------------------

module hist_bank #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        hit_valid,
    input  logic [5:0]  hit_row,
    input  logic [6:0]  hit_column,

    input  logic        readout_read,
    input  logic [8:0]  readout_address,
    input  logic [1:0]  readout_byte,
    output logic [7:0]  readout_data,

    input  logic        clear_write,
    input  logic [8:0]  clear_address,

    output logic        busy,

    output logic        memory_write_enable,
    output logic [8:0]  memory_write_address,
    output logic [31:0] memory_write_data,
    output logic [3:0]  memory_write_mask,
    output logic        memory_read_enable,
    output logic [8:0]  memory_read_address,
    input  logic [31:0] memory_read_data
);

    // ---------------------------------------------------------------------------
    // E0: read address
    // ---------------------------------------------------------------------------

    logic       own_hit;
    logic [8:0] hit_word;

    assign own_hit  = hit_valid && (hit_column[1:0] == BANK[1:0]);
    assign hit_word = {hit_row[5:2], hit_column[6:2]};

    assign memory_read_enable  = own_hit || readout_read;
    assign memory_read_address = readout_read ? readout_address : hit_word;

    logic       read_hit;
    logic       read_readout;
    logic [8:0] read_address;
    logic [1:0] read_byte;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_hit     <= 1'b0;
            read_readout <= 1'b0;
        end else begin
            read_hit     <= own_hit;
            read_readout <= readout_read;
        end
    end

    always_ff @(posedge clk) begin
        if (own_hit) begin
            read_address <= hit_word;
        end
        if (own_hit || readout_read) begin
            read_byte <= readout_read ? readout_byte : hit_row[1:0];
        end
    end

    // ---------------------------------------------------------------------------
    // E1: read word and bypass decision
    // ---------------------------------------------------------------------------

    logic        word_hit;
    logic        word_readout;
    logic [8:0]  word_address;
    logic [1:0]  word_byte;
    logic        word_bypass;
    logic [31:0] word_data;
    logic        same_counter;

    // The hit one cycle ahead is still in the write register when this one is
    // incremented, so the match is decided here and only a select is left for E2.
    assign same_counter = read_hit && word_hit
                       && (read_address == word_address)
                       && (read_byte == word_byte);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word_hit     <= 1'b0;
            word_readout <= 1'b0;
            word_bypass  <= 1'b0;
        end else begin
            word_hit     <= read_hit;
            word_readout <= read_readout;
            word_bypass  <= same_counter;
        end
    end

    // Read data arrives after the falling edge, so it goes straight into a register.
    always_ff @(posedge clk) begin
        word_data <= memory_read_data;
    end

    always_ff @(posedge clk) begin
        if (read_hit || read_readout) begin
            word_address <= read_address;
            word_byte    <= read_byte;
        end
    end

    // ---------------------------------------------------------------------------
    // E2: increment into the write register
    // ---------------------------------------------------------------------------

    logic       write_pending;
    logic [8:0] write_address;
    logic [3:0] write_mask;
    logic [7:0] write_count;
    logic [7:0] stored_count;
    logic [7:0] old_count;
    logic [7:0] new_count;

    assign stored_count = word_data[8 * word_byte +: 8];
    assign old_count    = word_bypass ? write_count : stored_count;
    assign new_count    = (old_count == 8'd255) ? old_count : old_count + 8'd1;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= word_hit || clear_write;
        end
    end

    // A clear takes the write register like a hit result, so it reaches port 0
    // one cycle after clear_write, after a port-1 read issued with it.
    always_ff @(posedge clk) begin
        if (word_hit) begin
            write_address <= word_address;
            write_mask    <= 4'b0001 << word_byte;
            write_count   <= new_count;
        end else if (clear_write) begin
            write_address <= clear_address;
            write_mask    <= 4'b1111;
            write_count   <= 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (word_readout) begin
            readout_data <= stored_count;
        end
    end

    // ---------------------------------------------------------------------------
    // E3: byte write through port 0
    // ---------------------------------------------------------------------------

    // count in every lane, the mask picks the byte
    assign memory_write_enable  = write_pending;
    assign memory_write_address = write_address;
    assign memory_write_data    = {4{write_count}};
    assign memory_write_mask    = write_mask;

    assign busy = read_hit || read_readout || word_hit || word_readout || write_pending;

    // ---------------------------------------------------------------------------
    // Checks
    // ---------------------------------------------------------------------------

    // In column order a bank takes at most two hits in a row, then none for six cycles.
    logic [6:1] own_hit_history;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            own_hit_history <= '0;
        end else begin
            own_hit_history <= {own_hit_history[5:1], own_hit};

            assert (!(memory_read_enable && memory_write_enable
                      && (memory_read_address == memory_write_address)));
            assert (!(hit_valid && (readout_read || clear_write)));
            assert (!(clear_write && word_hit));
            assert (!(own_hit && (own_hit_history[6:2] != '0)));
        end
    end

endmodule
