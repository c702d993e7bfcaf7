// ============================================================================
// sdram_model.v : 512 Mb x32 SDR SDRAM with timing checks
// ============================================================================
`timescale 1ns/1ps
module sdram_model #(
    parameter [8*8-1:0] NAME             = "sdram",
    parameter real      T_RCD            = 21.0,
    parameter real      T_RP             = 21.0,
    parameter real      T_RAS            = 42.0,
    parameter real      T_RAS_MAX        = 100000.0,
    parameter real      T_RC             = 63.0,
    parameter real      T_RRD            = 14.0,
    parameter real      T_WR             = 14.0,
    parameter real      T_RFC            = 63.0,
    parameter           T_MRD_CLOCKS     = 2,
    parameter real      T_REFI           = 7812.5,
    parameter           REFRESH_COMMANDS = 8192,
    parameter real      REFRESH_WINDOW   = 64.0e6,
    parameter real      T_POWER_UP       = 200000.0,
    parameter           INIT_REFRESHES   = 2,
    parameter real      T_AC             = 5.4,
    parameter real      T_OH             = 2.5,
    parameter real      T_HZ             = 5.4,
    parameter real      T_IS             = 1.5,
    parameter real      T_IH             = 0.8,
    parameter real      T_RETURN         = 3.8,
    parameter           CONTROLLER_RULES = 1,
    parameter           STORAGE_BITS     = 24
) (
    input  wire        clock,
    input  wire        clock_enable,
    input  wire        chip_select_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        write_enable_n,
    input  wire [1:0]  bank,
    input  wire [12:0] address,
    input  wire [3:0]  mask,
    inout  wire [31:0] data
);

    // ========================================================================
    // Storage
    // ========================================================================
    // A word is stored at {bank, row, column}. With fewer storage bits the
    // upper row bits are folded and a tag catches any alias.
    localparam WORDS = 1 << STORAGE_BITS;

    reg [31:0] storage           [0:WORDS-1];
    reg [25:0] storage_tag       [0:WORDS-1];
    reg        storage_tag_valid [0:WORDS-1];

    function integer storage_index(input [1:0] word_bank, input [12:0] word_row, input [8:0] column);
        reg [23:0] full;
        begin
            full = {word_bank, word_row, column};
            storage_index = full[STORAGE_BITS-1:0];
        end
    endfunction

    function [25:0] storage_key(input [1:0] word_bank, input [12:0] word_row, input [8:0] column);
        storage_key = {word_bank, word_row, column} >> STORAGE_BITS;
    endfunction

    // ========================================================================
    // State
    // ========================================================================
    localparam [3:0] COMMAND_MODE      = 4'b0000;
    localparam [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam [3:0] COMMAND_WRITE     = 4'b0100;
    localparam [3:0] COMMAND_READ      = 4'b0101;
    localparam [3:0] COMMAND_TERMINATE = 4'b0110;
    localparam [3:0] COMMAND_NOP       = 4'b0111;

    localparam PIPE = 16;

    reg        bank_active          [0:3];
    reg        bank_overdue         [0:3];
    reg [12:0] bank_row             [0:3];
    realtime   bank_activate_time   [0:3];
    realtime   bank_precharge_time  [0:3];
    realtime   bank_write_time      [0:3];
    reg        bank_auto_precharge  [0:3];
    integer    bank_precharge_edge  [0:3];
    integer    bank_read_edge       [0:3];
    integer    bank_write_edge      [0:3];

    realtime   last_activate_time;
    realtime   last_refresh_time;
    realtime   first_edge_time;
    realtime   refresh_start_time;
    integer    last_mode_edge;
    integer    last_refresh_edge;
    integer    last_read_edge;
    integer    last_column_edge;
    integer    edge_count;

    reg        powered_up;
    reg        mode_set;
    reg        clock_enable_last;
    reg        in_reset;
    integer    cas_latency;
    integer    burst_length;
    reg        burst_interleaved;
    reg        single_write;
    integer    init_refreshes;

    realtime   refresh_times [0:REFRESH_COMMANDS-1];
    integer    refreshes_since_mode;
    integer    refresh_credit;
    integer    refresh_debt_peak;
    realtime   longest_refresh_gap;
    reg        refresh_failed;
    reg        interval_failed;

    reg        write_burst;
    integer    write_beat;
    integer    write_length;
    reg [1:0]  write_bank;
    reg [8:0]  write_column;

    reg        pipe_valid  [0:PIPE-1];
    reg [1:0]  pipe_bank   [0:PIPE-1];
    reg [12:0] pipe_row    [0:PIPE-1];
    reg [8:0]  pipe_column [0:PIPE-1];
    reg [3:0]  pipe_mask   [0:PIPE-1];

    reg        driving;
    reg [31:0] data_out;
    reg [3:0]  drive_mask;

    integer    errors;
    integer    activates;
    integer    reads;
    integer    writes;
    integer    refreshes;
    integer    resets;
    integer    data_beats;
    integer    window_edge;
    integer    window_beats;

    realtime   last_input_change;
    realtime   last_data_change;
    realtime   beat_stored_time;
    realtime   last_edge_time;
    realtime   clock_enable_change;
    reg        clock_enable_settled;
    reg        inputs_ignored;
    realtime   refresh_gap_start;

    integer    index;

    assign data[7:0]   = driving && !drive_mask[0] ? data_out[7:0]   : 8'bz;
    assign data[15:8]  = driving && !drive_mask[1] ? data_out[15:8]  : 8'bz;
    assign data[23:16] = driving && !drive_mask[2] ? data_out[23:16] : 8'bz;
    assign data[31:24] = driving && !drive_mask[3] ? data_out[31:24] : 8'bz;

    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            bank_active[index]         = 1'b0;
            bank_overdue[index]        = 1'b0;
            bank_row[index]            = 13'd0;
            bank_activate_time[index]  = -1.0e9;
            bank_precharge_time[index] = -1.0e9;
            bank_write_time[index]     = -1.0e9;
            bank_auto_precharge[index] = 1'b0;
            bank_precharge_edge[index] = 0;
            bank_read_edge[index]      = -100;
            bank_write_edge[index]     = -100;
        end
        for (index = 0; index < PIPE; index = index + 1) begin
            pipe_valid[index] = 1'b0;
            pipe_mask[index]  = 4'h0;
        end
        for (index = 0; index < WORDS; index = index + 1)
            storage_tag_valid[index] = 1'b0;
        last_activate_time   = -1.0e9;
        last_refresh_time    = -1.0e9;
        first_edge_time      = -1.0;
        refresh_start_time   = 0.0;
        last_mode_edge       = -100;
        last_refresh_edge    = -100;
        last_read_edge       = -100;
        last_column_edge     = -100;
        edge_count           = 0;
        powered_up           = 1'b0;
        mode_set             = 1'b0;
        clock_enable_last    = 1'b0;
        in_reset             = 1'b0;
        cas_latency          = 3;
        burst_length         = 1;
        burst_interleaved    = 1'b0;
        single_write         = 1'b0;
        init_refreshes       = 0;
        refreshes_since_mode = 0;
        refresh_credit       = 0;
        refresh_debt_peak    = 0;
        longest_refresh_gap  = 0.0;
        refresh_failed       = 1'b0;
        interval_failed      = 1'b0;
        write_burst          = 1'b0;
        write_beat           = 0;
        write_length         = 0;
        write_bank           = 2'd0;
        write_column         = 9'd0;
        driving              = 1'b0;
        data_out             = 32'd0;
        drive_mask           = 4'h0;
        errors               = 0;
        activates            = 0;
        reads                = 0;
        writes               = 0;
        refreshes            = 0;
        resets               = 0;
        data_beats           = 0;
        window_edge          = 0;
        window_beats         = 0;
        last_input_change    = 0.0;
        last_data_change     = 0.0;
        beat_stored_time     = -1.0e9;
        last_edge_time       = -1.0e9;
        clock_enable_change  = 0.0;
        clock_enable_settled = 1'b0;
        inputs_ignored       = 1'b0;
        refresh_gap_start    = 0.0;
    end

    task timing_error(input [8*48-1:0] message, input integer error_bank);
        begin
            errors = errors + 1;
            $display("TEST FAILED: %0s: %0s (bank %0d) at %t", NAME, message, error_bank, $realtime);
        end
    endtask

    // ========================================================================
    // Input setup and hold
    // ========================================================================
    // Data pins are checked only at the edges that take write data. The
    // device registers CKE, so the edge that first sees CKE low still takes
    // the command, bank, address and mask, and a change of those inside its
    // window is a violation whatever CKE does. Only an edge that follows a
    // settled low CKE ignores them, as in power-down and clock suspend.
    always @(chip_select_n or ras_n or cas_n or write_enable_n or bank or address or mask) begin
        last_input_change = $realtime;
        if (powered_up && !inputs_ignored && $realtime - last_edge_time < T_IH && $realtime > T_IH)
            timing_error("input hold", -1);
    end

    always @(clock_enable) begin
        clock_enable_change = $realtime;
        if ($realtime - last_edge_time < T_IH)
            clock_enable_settled = 1'b0;
    end

    always @(data)
        if (!driving) begin
            last_data_change = $realtime;
            if (beat_stored_time == last_edge_time && $realtime - last_edge_time < T_IH)
                timing_error("write data hold", -1);
        end

    // ========================================================================
    // Burst address order
    // ========================================================================
    function [8:0] burst_column(input [8:0] start, input integer beat);
        begin
            if (burst_length >= 512)
                burst_column = start + beat;
            else if (burst_interleaved)
                burst_column = (start & ~(burst_length - 1)) | ((start ^ beat) & (burst_length - 1));
            else
                burst_column = (start & ~(burst_length - 1)) | ((start + beat) & (burst_length - 1));
        end
    endfunction

    // ========================================================================
    // Command decode
    // ========================================================================
    reg  [3:0] command;
    reg  [1:0] command_bank;
    integer    slot;
    integer    debt;
    integer    storage_word;
    reg        stored;

    always @(posedge clock) begin
        edge_count = edge_count + 1;
        if (first_edge_time < 0.0)
            first_edge_time = $realtime;
        inputs_ignored = clock_enable_settled;
        if ($realtime - last_input_change < T_IS && powered_up && !inputs_ignored)
            timing_error("input setup", -1);
        clock_enable_settled = clock_enable === 1'b0 && $realtime - clock_enable_change >= T_IS;
        last_edge_time = $realtime;

        // Clock suspend and power down ignore the command of an edge whose
        // CKE was low one edge before.
        command      = chip_select_n || !clock_enable_last ? COMMAND_NOP : {1'b0, ras_n, cas_n, write_enable_n};
        command_bank = bank;
        clock_enable_last = clock_enable === 1'b1;

        if (!powered_up && $realtime - first_edge_time >= T_POWER_UP)
            powered_up = 1'b1;
`ifndef VERILATOR
        if (powered_up && (^{chip_select_n, ras_n, cas_n, write_enable_n} === 1'bx))
            timing_error("unknown command pins", -1);
`endif

        // A reset of the SDRAM domain lowers CKE after initialization. Refresh
        // stops until the device is initialized again, and the refresh and
        // open-row limits are not held meanwhile, because host memory is
        // undefined after such a reset. The data is kept, as a real part
        // keeps it for far longer.
        if (clock_enable !== 1'b1 && mode_set && !in_reset) begin
            in_reset       = 1'b1;
            mode_set       = 1'b0;
            init_refreshes = 0;
            resets         = resets + 1;
        end
        if (in_reset && CONTROLLER_RULES && clock_enable !== 1'b1 && (chip_select_n !== 1'b1 || mask !== 4'hF))
            timing_error("command or DQM active while CKE is low", -1);

        // auto precharge starts
        for (index = 0; index < 4; index = index + 1)
            if (bank_auto_precharge[index] && edge_count >= bank_precharge_edge[index]) begin
                if ($realtime - bank_activate_time[index] < T_RAS)
                    timing_error("tRAS before auto precharge", index);
                bank_auto_precharge[index] = 1'b0;
                bank_active[index]         = 1'b0;
                bank_precharge_time[index] = $realtime;
            end

        // row open too long
        for (index = 0; index < 4; index = index + 1)
            if (bank_active[index] && !bank_overdue[index] && !in_reset &&
                $realtime - bank_activate_time[index] > T_RAS_MAX) begin
                timing_error("row open longer than tRAS max", index);
                bank_overdue[index] = 1'b1;
            end

        // Every row must see a refresh within the refresh window. Rows are
        // refreshed in turn, so the row of refresh k is due again at refresh
        // k + REFRESH_COMMANDS. The debt against the average interval is
        // only reported.
        if (mode_set) begin
            debt = $rtoi(($realtime - refresh_start_time) / T_REFI) - refresh_credit;
            if (debt > refresh_debt_peak)
                refresh_debt_peak = debt;
            if (!refresh_failed && $realtime > (refreshes_since_mode < REFRESH_COMMANDS ? refresh_start_time :
                refresh_times[refreshes_since_mode % REFRESH_COMMANDS]) + REFRESH_WINDOW) begin
                timing_error("refresh window exceeded", -1);
                refresh_failed = 1'b1;
            end
            if (CONTROLLER_RULES && edge_count - last_refresh_edge > 781 && refreshes_since_mode > 0 &&
                !interval_failed) begin
                timing_error("refresh to refresh above 781 cycles", -1);
                interval_failed = 1'b1;
            end
        end

        // general spacing
        if (command != COMMAND_NOP) begin
            if (!powered_up)
                timing_error("command during the power-up wait", command_bank);
            if ($realtime - last_refresh_time < T_RFC)
                timing_error("tRFC", command_bank);
            if (edge_count - last_mode_edge < T_MRD_CLOCKS)
                timing_error("tMRD", command_bank);
        end

        // controller rules: no burst is cut short, DQM only with write data
        if (CONTROLLER_RULES) begin
            if ((command == COMMAND_READ || command == COMMAND_WRITE) && edge_count - last_column_edge < 4)
                timing_error("READ or WRITE cuts the previous burst", command_bank);
            if (command == COMMAND_WRITE && edge_count - last_read_edge < 8)
                timing_error("READ to WRITE below 8 cycles", command_bank);
            if (command == COMMAND_PRECHARGE)
                for (index = 0; index < 4; index = index + 1)
                    if ((address[10] || index == command_bank) &&
                        (edge_count - bank_read_edge[index] < 4 || edge_count - bank_write_edge[index] < 5))
                        timing_error("PRECHARGE cuts a burst", index);
            if (command == COMMAND_TERMINATE)
                timing_error("burst terminate", command_bank);
            if (mode_set && edge_count - last_mode_edge > T_MRD_CLOCKS && !write_burst && command != COMMAND_WRITE &&
                mask !== 4'h0)
                timing_error("DQM high outside a write burst", -1);
        end

        // write data of a burst in progress
        if (write_burst && (command == COMMAND_WRITE || command == COMMAND_READ || command == COMMAND_TERMINATE ||
                            command == COMMAND_PRECHARGE && (address[10] || command_bank == write_bank)))
            write_burst = 1'b0;
        else if (write_burst)
            store_beat(mask);

        case (command)
            COMMAND_ACTIVE: begin
                activates = activates + 1;
                if (!mode_set || init_refreshes < INIT_REFRESHES)
                    timing_error("activate before initialization", command_bank);
                if (bank_active[command_bank] || bank_auto_precharge[command_bank])
                    timing_error("activate of an active bank", command_bank);
                if ($realtime - bank_precharge_time[command_bank] < T_RP)
                    timing_error("tRP", command_bank);
                if ($realtime - bank_activate_time[command_bank] < T_RC)
                    timing_error("tRC", command_bank);
                if ($realtime - last_activate_time < T_RRD)
                    timing_error("tRRD", command_bank);
                bank_active[command_bank]        = 1'b1;
                bank_overdue[command_bank]       = 1'b0;
                bank_row[command_bank]           = address;
                bank_activate_time[command_bank] = $realtime;
                last_activate_time               = $realtime;
            end

            COMMAND_READ, COMMAND_WRITE: begin
                if (!bank_active[command_bank] || bank_auto_precharge[command_bank])
                    timing_error("access to a bank that is not active", command_bank);
                else if ($realtime - bank_activate_time[command_bank] < T_RCD)
                    timing_error("tRCD", command_bank);
                last_column_edge = edge_count;

                if (command == COMMAND_READ) begin
                    reads                        = reads + 1;
                    last_read_edge               = edge_count;
                    bank_read_edge[command_bank] = edge_count;
                    for (slot = cas_latency - 1; slot < PIPE; slot = slot + 1)
                        pipe_valid[slot] = 1'b0;
                    for (slot = 0; slot < burst_length && slot + cas_latency - 1 < PIPE; slot = slot + 1) begin
                        pipe_valid[slot + cas_latency - 1]  = 1'b1;
                        pipe_bank[slot + cas_latency - 1]   = command_bank;
                        pipe_row[slot + cas_latency - 1]    = bank_row[command_bank];
                        pipe_column[slot + cas_latency - 1] = burst_column(address[8:0], slot);
                    end
                    if (address[10]) begin
                        bank_auto_precharge[command_bank] = 1'b1;
                        bank_precharge_edge[command_bank] = edge_count + burst_length;
                    end
                end else begin
                    writes                        = writes + 1;
                    bank_write_edge[command_bank] = edge_count;
                    if (driving && drive_mask != 4'hF)
                        timing_error("write data meets read data on the bus", command_bank);
                    for (slot = 0; slot < PIPE; slot = slot + 1)
                        pipe_valid[slot] = 1'b0;
                    write_burst  = 1'b1;
                    write_beat   = 0;
                    write_length = single_write ? 1 : burst_length;
                    write_bank   = command_bank;
                    write_column = address[8:0];
                    store_beat(mask);
                    if (address[10]) begin
                        bank_auto_precharge[command_bank] = 1'b1;
                        bank_precharge_edge[command_bank] = edge_count + write_length + 1;
                    end
                end
            end

            COMMAND_PRECHARGE: begin
                for (index = 0; index < 4; index = index + 1)
                    if (address[10] || index == command_bank) begin
                        if (bank_active[index]) begin
                            if ($realtime - bank_activate_time[index] < T_RAS)
                                timing_error("tRAS", index);
                            if ($realtime - bank_write_time[index] < T_WR)
                                timing_error("tWR", index);
                            bank_precharge_time[index] = $realtime;
                        end
                        bank_active[index] = 1'b0;
                    end
                // only a read burst of the precharged bank is cut
                for (slot = cas_latency - 1; slot < PIPE; slot = slot + 1)
                    if (address[10] || pipe_bank[slot] == command_bank)
                        pipe_valid[slot] = 1'b0;
            end

            COMMAND_TERMINATE: begin
                for (slot = cas_latency - 1; slot < PIPE; slot = slot + 1)
                    pipe_valid[slot] = 1'b0;
            end

            COMMAND_REFRESH: begin
                refreshes = refreshes + 1;
                for (index = 0; index < 4; index = index + 1) begin
                    if (bank_active[index] || bank_auto_precharge[index])
                        timing_error("refresh with a bank active", index);
                    if ($realtime - bank_precharge_time[index] < T_RP)
                        timing_error("tRP before refresh", index);
                end
                if (init_refreshes < INIT_REFRESHES)
                    init_refreshes = init_refreshes + 1;
                if (mode_set) begin
                    debt = $rtoi(($realtime - refresh_start_time) / T_REFI) - refresh_credit;
                    if (debt > -8)
                        refresh_credit = refresh_credit + 1;
                    refresh_times[refreshes_since_mode % REFRESH_COMMANDS] = $realtime;
                    refreshes_since_mode = refreshes_since_mode + 1;
                    if ($realtime - refresh_gap_start > longest_refresh_gap)
                        longest_refresh_gap = $realtime - refresh_gap_start;
                    refresh_gap_start = $realtime;
                end
                last_refresh_time = $realtime;
                last_refresh_edge = edge_count;
            end

            COMMAND_MODE: begin
                for (index = 0; index < 4; index = index + 1) begin
                    if (bank_active[index] || bank_auto_precharge[index])
                        timing_error("mode register set with a bank active", index);
                    if ($realtime - bank_precharge_time[index] < T_RP)
                        timing_error("tRP before mode register set", index);
                end
                if (!mode_set) begin
                    refresh_start_time   = $realtime;
                    refreshes_since_mode = 0;
                    refresh_credit       = 0;
                    refresh_gap_start    = $realtime;
                    last_refresh_edge    = edge_count;
                end
                mode_set          = 1'b1;
                in_reset          = 1'b0;
                cas_latency       = address[6:4];
                burst_interleaved = address[3];
                single_write      = address[9];
                case (address[2:0])
                    3'd0:    burst_length = 1;
                    3'd1:    burst_length = 2;
                    3'd2:    burst_length = 4;
                    3'd3:    burst_length = 8;
                    3'd7:    burst_length = 512;
                    default: timing_error("reserved burst length", -1);
                endcase
                if (cas_latency != 2 && cas_latency != 3)
                    timing_error("unsupported CAS latency", -1);
                last_mode_edge = edge_count;
            end

            default: ;
        endcase

        // Read data is uncertain between hold and access time, and released
        // tHZ after the edge that follows the last beat. It reaches the FPGA
        // pins T_RETURN later, the output and input delay that zero-delay RTL
        // leaves out.
        if (pipe_valid[0]) begin
            data_beats   = data_beats + 1;
            storage_word = storage_index(pipe_bank[0], pipe_row[0], pipe_column[0]);
            stored       = storage_tag_valid[storage_word] === 1'b1 &&
                           storage_tag[storage_word] == storage_key(pipe_bank[0], pipe_row[0], pipe_column[0]);
            if (storage_tag_valid[storage_word] === 1'b1 && !stored)
                timing_error("storage too small, folded address read", pipe_bank[0]);
            drive_mask <= #(T_OH + T_RETURN) pipe_mask[0];
            driving    <= #(T_OH + T_RETURN) 1'b1;
            data_out   <= #(T_OH + T_RETURN) 32'hxxxxxxxx;
            data_out   <= #(T_AC + T_RETURN) stored ? storage[storage_word] : 32'hxxxxxxxx;
        end else if (driving)
            driving <= #(T_HZ + T_RETURN) 1'b0;

        for (slot = 0; slot < PIPE - 1; slot = slot + 1) begin
            pipe_valid[slot]  = pipe_valid[slot + 1];
            pipe_bank[slot]   = pipe_bank[slot + 1];
            pipe_row[slot]    = pipe_row[slot + 1];
            pipe_column[slot] = pipe_column[slot + 1];
            pipe_mask[slot]   = pipe_mask[slot + 1];
        end
        pipe_valid[PIPE-1] = 1'b0;
        pipe_mask[PIPE-1]  = 4'h0;

        // Read masks act two edges after they are sampled, on the beat
        // launched at the next edge.
        pipe_mask[0] = mask;
    end

    // ========================================================================
    // Write beats
    // ========================================================================
    task store_beat(input [3:0] beat_mask);
        reg [8:0] column;
        integer   word;
        begin
            if ($realtime - last_data_change < T_IS)
                timing_error("write data setup", write_bank);
            beat_stored_time = $realtime;
            column = burst_column(write_column, write_beat);
            word   = storage_index(write_bank, bank_row[write_bank], column);
            if (storage_tag_valid[word] === 1'b1 &&
                storage_tag[word] != storage_key(write_bank, bank_row[write_bank], column))
                timing_error("storage too small, folded address written", write_bank);
            if (storage_tag_valid[word] !== 1'b1)
                storage[word] = 32'hxxxxxxxx;
            storage_tag[word]       = storage_key(write_bank, bank_row[write_bank], column);
            storage_tag_valid[word] = 1'b1;
`ifndef VERILATOR
            if ((^(data & ~{{8{beat_mask[3]}}, {8{beat_mask[2]}}, {8{beat_mask[1]}}, {8{beat_mask[0]}}})) === 1'bx)
                timing_error("write of unknown data", write_bank);
`endif
            if (!beat_mask[0]) storage[word][7:0]   = data[7:0];
            if (!beat_mask[1]) storage[word][15:8]  = data[15:8];
            if (!beat_mask[2]) storage[word][23:16] = data[23:16];
            if (!beat_mask[3]) storage[word][31:24] = data[31:24];
            bank_write_time[write_bank] = $realtime;
            data_beats = data_beats + 1;
            write_beat = write_beat + 1;
            if (write_beat >= write_length)
                write_burst = 1'b0;
        end
    endtask

    // ========================================================================
    // Testbench access
    // ========================================================================
    task start_window;
        begin
            window_edge  = edge_count;
            window_beats = data_beats;
        end
    endtask

    task report_window;
        $display("%0s: data on %0.1f%% of the clock edges in the window", NAME,
                 100.0 * (data_beats - window_beats) / (edge_count - window_edge));
    endtask

    task report;
        $display("%0s: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d resets, longest refresh gap %0.2f us, refresh debt peak %0d, %0d errors",
                 NAME, activates, reads, writes, refreshes, resets, longest_refresh_gap / 1000.0, refresh_debt_peak,
                 errors);
    endtask

endmodule
