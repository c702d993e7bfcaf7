// ============================================================================
// memory_subsystem_smoke.v : memory subsystem against two SDRAM models
// ============================================================================
`timescale 1ns/1ps
module memory_subsystem_smoke;

    parameter SEED       = 1;
    parameter POWER_UP   = 120;
    parameter real D_OUT = 3.0;
    parameter real D_IN  = 0.8;

    localparam UNITS     = 65536;
    localparam PLAN_SIZE = 8192;
    localparam EXPECTED  = 65536;

    integer seed;
    integer errors;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    reg core_clock  = 1'b0;
    reg sdram_clock = 1'b0;

    always #10.0 core_clock  = ~core_clock;
    always #5.0  sdram_clock = ~sdram_clock;

    // 7.3 ns behind sdram_clock, the phase of the I/O budget
    reg sdram_clock_out = 1'b0;

    initial begin
        #7.3;
        forever #5.0 sdram_clock_out = ~sdram_clock_out;
    end

    reg  core_reset_request  = 1'b1;
    reg  sdram_reset_request = 1'b1;
    wire core_reset_n;
    wire sdram_reset_n;

    reset_synchronizer core_reset_sync (
        .clock         (core_clock),
        .async_reset_n (!core_reset_request),
        .reset_n       (core_reset_n)
    );

    reset_synchronizer sdram_reset_sync (
        .clock         (sdram_clock),
        .async_reset_n (!sdram_reset_request),
        .reset_n       (sdram_reset_n)
    );

    // ========================================================================
    // Device under test
    // ========================================================================
    reg          memory_request_valid;
    wire         memory_request_ready;
    reg          memory_request_write;
    reg  [22:0]  memory_request_address;
    reg  [2:0]   memory_request_beats;
    reg  [2:0]   memory_request_source;
    reg          memory_write_valid;
    wire         memory_write_ready;
    reg  [127:0] memory_write_data;
    reg  [15:0]  memory_write_mask;
    wire         memory_read_valid;
    reg          memory_read_ready;
    wire [127:0] memory_read_data;
    wire [2:0]   memory_read_source;
    wire         memory_read_last;
    wire         memory_read_error;

    reg          register_read;
    reg  [7:0]   register_address;
    wire [31:0]  register_read_data;

    wire         a_clock, a_clock_enable, a_chip_select_n, a_ras_n, a_cas_n, a_write_enable_n;
    wire [1:0]   a_bank;
    wire [12:0]  a_address;
    wire [3:0]   a_mask;
    wire [31:0]  a_data;
    wire         b_clock, b_clock_enable, b_chip_select_n, b_ras_n, b_cas_n, b_write_enable_n;
    wire [1:0]   b_bank;
    wire [12:0]  b_address;
    wire [3:0]   b_mask;
    wire [31:0]  b_data;

    memory_subsystem #(
        .POWER_UP_CYCLES (POWER_UP)
    ) dut (
        .core_clock             (core_clock),
        .core_reset_n           (core_reset_n),
        .core_close             (1'b0),
        .sdram_clock            (sdram_clock),
        .sdram_clock_out        (sdram_clock_out),
        .sdram_reset_n          (sdram_reset_n),
        .sdram_crossing_reset_n (sdram_reset_n),
        .sdram_park             (1'b0),
        .memory_request_valid   (memory_request_valid),
        .memory_request_ready   (memory_request_ready),
        .memory_request_write   (memory_request_write),
        .memory_request_address (memory_request_address),
        .memory_request_beats   (memory_request_beats),
        .memory_request_source  (memory_request_source),
        .memory_write_valid     (memory_write_valid),
        .memory_write_ready     (memory_write_ready),
        .memory_write_data      (memory_write_data),
        .memory_write_mask      (memory_write_mask),
        .memory_read_valid      (memory_read_valid),
        .memory_read_ready      (memory_read_ready),
        .memory_read_data       (memory_read_data),
        .memory_read_source     (memory_read_source),
        .memory_read_last       (memory_read_last),
        .memory_read_error      (memory_read_error),
        .register_write         (1'b0),
        .register_read          (register_read),
        .register_address       (register_address),
        .register_write_data    (32'd0),
        .register_read_data     (register_read_data),
        .sdram_a_clock          (a_clock),
        .sdram_a_clock_enable   (a_clock_enable),
        .sdram_a_chip_select_n  (a_chip_select_n),
        .sdram_a_ras_n          (a_ras_n),
        .sdram_a_cas_n          (a_cas_n),
        .sdram_a_write_enable_n (a_write_enable_n),
        .sdram_a_bank           (a_bank),
        .sdram_a_address        (a_address),
        .sdram_a_mask           (a_mask),
        .sdram_a_data           (a_data),
        .sdram_b_clock          (b_clock),
        .sdram_b_clock_enable   (b_clock_enable),
        .sdram_b_chip_select_n  (b_chip_select_n),
        .sdram_b_ras_n          (b_ras_n),
        .sdram_b_cas_n          (b_cas_n),
        .sdram_b_write_enable_n (b_write_enable_n),
        .sdram_b_bank           (b_bank),
        .sdram_b_address        (b_address),
        .sdram_b_mask           (b_mask),
        .sdram_b_data           (b_data)
    );

    // ========================================================================
    // Board: pin delays and the two SDRAMs
    // ========================================================================
    wire [23:0] a_command_pins = {a_clock_enable, a_chip_select_n, a_ras_n, a_cas_n, a_write_enable_n,
                                  a_bank, a_address, a_mask};
    wire [23:0] b_command_pins = {b_clock_enable, b_chip_select_n, b_ras_n, b_cas_n, b_write_enable_n,
                                  b_bank, b_address, b_mask};

    // Transport delays, one per group so that no edge is swallowed. The
    // clock, the command pins and the data bus change at different times.
    reg         a_far_clock   = 1'b0;
    reg         b_far_clock   = 1'b0;
    reg  [23:0] a_far_command = 24'd0;
    reg  [23:0] b_far_command = 24'd0;
    reg  [31:0] a_far_data    = 32'd0;
    reg  [31:0] b_far_data    = 32'd0;

    always @(a_clock)        a_far_clock   <= #(D_OUT) a_clock;
    always @(b_clock)        b_far_clock   <= #(D_OUT) b_clock;
    always @(a_command_pins) a_far_command <= #(D_OUT) a_command_pins;
    always @(b_command_pins) b_far_command <= #(D_OUT) b_command_pins;
    always @(a_data)         a_far_data    <= #(D_OUT) a_data;
    always @(b_data)         b_far_data    <= #(D_OUT) b_data;

    wire [31:0] a_model_data;
    wire        a_model_drive;
    wire [31:0] a_model_errors;
    wire [31:0] a_model_refreshes;
    wire [31:0] b_model_data;
    wire        b_model_drive;
    wire [31:0] b_model_errors;
    wire [31:0] b_model_refreshes;
    reg  [31:0] a_model_data_near = 32'd0;
    reg         a_model_at_pin    = 1'b0;
    reg  [31:0] b_model_data_near = 32'd0;
    reg         b_model_at_pin    = 1'b0;

    always @(a_model_data)  a_model_data_near <= #(D_IN) a_model_data;
    always @(a_model_drive) a_model_at_pin    <= #(D_IN) a_model_drive;
    always @(b_model_data)  b_model_data_near <= #(D_IN) b_model_data;
    always @(b_model_drive) b_model_at_pin    <= #(D_IN) b_model_drive;

    assign a_data = a_model_at_pin ? a_model_data_near : 32'hzzzzzzzz;
    assign b_data = b_model_at_pin ? b_model_data_near : 32'hzzzzzzzz;

    sdram_model #(
        .NAME        ("sdram_a"),
        .POWER_UP_NS (POWER_UP * 10.0 - 1.0)
    ) model_a (
        .clock          (a_far_clock),
        .clock_enable   (a_far_command[23]),
        .chip_select_n  (a_far_command[22]),
        .ras_n          (a_far_command[21]),
        .cas_n          (a_far_command[20]),
        .write_enable_n (a_far_command[19]),
        .bank           (a_far_command[18:17]),
        .address        (a_far_command[16:4]),
        .mask           (a_far_command[3:0]),
        .data_in        (a_far_data),
        .data_out       (a_model_data),
        .data_drive     (a_model_drive),
        .errors         (a_model_errors),
        .refreshes      (a_model_refreshes)
    );

    sdram_model #(
        .NAME        ("sdram_b"),
        .POWER_UP_NS (POWER_UP * 10.0 - 1.0)
    ) model_b (
        .clock          (b_far_clock),
        .clock_enable   (b_far_command[23]),
        .chip_select_n  (b_far_command[22]),
        .ras_n          (b_far_command[21]),
        .cas_n          (b_far_command[20]),
        .write_enable_n (b_far_command[19]),
        .bank           (b_far_command[18:17]),
        .address        (b_far_command[16:4]),
        .mask           (b_far_command[3:0]),
        .data_in        (b_far_data),
        .data_out       (b_model_data),
        .data_drive     (b_model_drive),
        .errors         (b_model_errors),
        .refreshes      (b_model_refreshes)
    );

    // bus contention at the FPGA pins
    wire a_fpga_drive = (dut.a_data_output_enable_n != 32'hFFFFFFFF);
    wire b_fpga_drive = (dut.b_data_output_enable_n != 32'hFFFFFFFF);
    always @(a_fpga_drive or a_model_at_pin)
        if (a_fpga_drive && a_model_at_pin) begin
            errors = errors + 1;
            $display("%0t ERROR DQ contention on SDRAM A", $time);
        end

    always @(b_fpga_drive or b_model_at_pin)
        if (b_fpga_drive && b_model_at_pin) begin
            errors = errors + 1;
            $display("%0t ERROR DQ contention on SDRAM B", $time);
        end

    // ========================================================================
    // Reference memory and plan
    // ========================================================================
    reg [127:0] reference [0:UNITS-1];
    reg         known     [0:UNITS-1];
    reg [63:0]  written_at [0:UNITS-1];

    reg         plan_write   [0:PLAN_SIZE-1];
    reg [22:0]  plan_address [0:PLAN_SIZE-1];
    reg [2:0]   plan_beats   [0:PLAN_SIZE-1];
    reg [2:0]   plan_source  [0:PLAN_SIZE-1];
    reg [31:0]  plan_salt    [0:PLAN_SIZE-1];
    reg         plan_full    [0:PLAN_SIZE-1];
    integer     planned;
    integer     issued;

    reg [127:0] expected_data     [0:EXPECTED-1];
    reg         expected_known    [0:EXPECTED-1];
    reg         expected_lossy    [0:EXPECTED-1];
    reg [2:0]   expected_source   [0:EXPECTED-1];
    reg         expected_last     [0:EXPECTED-1];
    integer     expected_head;
    integer     expected_tail;

    integer     beats_received;
    integer     fillers_received;
    integer     unit;
    integer     step;
    integer     request_gap;
    integer     write_gap;
    integer     ready_gap;
    reg         lossy_window;

    function [127:0] merge;
        input [127:0] old_value;
        input [127:0] new_value;
        input [15:0]  enable;
        integer byte_index;
        begin
            merge = old_value;
            for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1)
                if (enable[byte_index])
                    merge[byte_index*8 +: 8] = new_value[byte_index*8 +: 8];
        end
    endfunction

    // Write beats are derived from a per-request salt, so the plan stays small.
    function [127:0] beat_data;
        input [31:0] salt;
        input [2:0]  beat;
        reg   [31:0] mixed;
        begin
            mixed     = salt + {29'd0, beat} * 32'h9E3779B9;
            beat_data = {mixed, mixed * 32'd3 + 32'd1, mixed ^ 32'hA5A5A5A5, ~mixed + {29'd0, beat}};
        end
    endfunction

    function [15:0] beat_mask;
        input [31:0] salt;
        input [2:0]  beat;
        input        full;
        reg   [31:0] mixed;
        begin
            mixed     = salt + {29'd0, beat} * 32'h9E3779B9;
            beat_mask = full ? 16'hFFFF : (mixed[15:0] ^ mixed[31:16]);
        end
    endfunction

    task plan_access;
        input         write;
        input [22:0]  address;
        input [2:0]   beats;
        input [2:0]   source;
        input         full_mask;
        integer index;
        begin
            index = planned % PLAN_SIZE;
            plan_write[index]   = write;
            plan_address[index] = address;
            plan_beats[index]   = beats;
            plan_source[index]  = source;
            plan_salt[index]    = $random(seed);
            plan_full[index]    = full_mask;
            planned = planned + 1;
        end
    endtask

    // ========================================================================
    // Engine side, in the manner of the engine memory port
    // ========================================================================
    reg     write_open;
    integer engine_beat;
    integer engine_unit;
    integer write_index;
    integer write_sent;

    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            memory_request_valid <= 1'b0;
            memory_write_valid   <= 1'b0;
            write_open           <= 1'b0;
        end else begin
            // request accepted: update the reference in request order
            if (memory_request_valid && memory_request_ready) begin
                if (memory_request_write) begin
                    for (engine_beat = 0; engine_beat <= memory_request_beats; engine_beat = engine_beat + 1) begin
                        engine_unit = memory_request_address + engine_beat;
                        reference[engine_unit] = merge(reference[engine_unit], beat_data(plan_salt[write_index], engine_beat[2:0]),
                                                beat_mask(plan_salt[write_index], engine_beat[2:0],
                                                          plan_full[write_index]));
                        if (plan_full[write_index])
                            known[engine_unit] = 1'b1;
                        written_at[engine_unit] = $time;
                    end
                    write_open <= 1'b1;
                    write_sent  = 0;
                end else begin
                    for (engine_beat = 0; engine_beat <= memory_request_beats; engine_beat = engine_beat + 1) begin
                        engine_unit = memory_request_address + engine_beat;
                        expected_data[expected_tail % EXPECTED]   = reference[engine_unit];
                        expected_known[expected_tail % EXPECTED]  = known[engine_unit];
                        expected_lossy[expected_tail % EXPECTED]  = lossy_window;
                        expected_source[expected_tail % EXPECTED] = memory_request_source;
                        expected_last[expected_tail % EXPECTED]   = (engine_beat == memory_request_beats);
                        expected_tail = expected_tail + 1;
                    end
                end
            end

            if ((!memory_request_valid || memory_request_ready) && issued < planned &&
                !(plan_write[issued % PLAN_SIZE] && (write_open || (memory_request_valid &&
                                                                     memory_request_write))) &&
                ({$random(seed)} % 8 >= request_gap)) begin
                memory_request_valid   <= 1'b1;
                memory_request_write   <= plan_write[issued % PLAN_SIZE];
                memory_request_address <= plan_address[issued % PLAN_SIZE];
                memory_request_beats   <= plan_beats[issued % PLAN_SIZE];
                memory_request_source  <= plan_source[issued % PLAN_SIZE];
                if (plan_write[issued % PLAN_SIZE])
                    write_index = issued % PLAN_SIZE;
                issued = issued + 1;
            end else if (memory_request_ready)
                memory_request_valid <= 1'b0;

            // write beats follow their accepted request
            if (memory_write_valid && memory_write_ready) begin
                write_sent = write_sent + 1;
                if (write_sent > plan_beats[write_index])
                    write_open <= 1'b0;
            end
            if (write_open && write_sent <= plan_beats[write_index] &&
                (!memory_write_valid || memory_write_ready) && ({$random(seed)} % 8 >= write_gap)) begin
                memory_write_valid <= 1'b1;
                memory_write_data  <= beat_data(plan_salt[write_index], write_sent[2:0]);
                memory_write_mask  <= beat_mask(plan_salt[write_index], write_sent[2:0], plan_full[write_index]);
            end else if (memory_write_ready)
                memory_write_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Completion check
    // ------------------------------------------------------------------------
    always @(posedge core_clock) begin
        if (!core_reset_n)
            memory_read_ready <= 1'b0;
        else begin
            memory_read_ready <= ({$random(seed)} % 16 >= ready_gap);
            if (memory_read_valid && memory_read_ready) begin
                beats_received = beats_received + 1;
                if (expected_head == expected_tail) begin
                    errors = errors + 1;
                    $display("%0t ERROR read beat with no read outstanding", $time);
                end else begin
                    if (memory_read_source !== expected_source[expected_head % EXPECTED] ||
                        memory_read_last !== expected_last[expected_head % EXPECTED]) begin
                        errors = errors + 1;
                        $display("%0t ERROR read beat source %0d last %0d, expected %0d %0d", $time,
                                 memory_read_source, memory_read_last,
                                 expected_source[expected_head % EXPECTED],
                                 expected_last[expected_head % EXPECTED]);
                    end
                    if (memory_read_error === 1'b1) begin
                        fillers_received = fillers_received + 1;
                        if (!expected_lossy[expected_head % EXPECTED] || memory_read_data !== {128{1'b1}}) begin
                            errors = errors + 1;
                            $display("%0t ERROR error beat %h outside an SDRAM reset", $time, memory_read_data);
                        end
                    end else if (memory_read_error !== 1'b0) begin
                        errors = errors + 1;
                        $display("%0t ERROR read error flag unknown", $time);
                    end else if (expected_known[expected_head % EXPECTED] &&
                             memory_read_data !== expected_data[expected_head % EXPECTED]) begin
                        errors = errors + 1;
                        $display("%0t ERROR read data %h, expected %h", $time, memory_read_data,
                                 expected_data[expected_head % EXPECTED]);
                    end
                    expected_head = expected_head + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Requests must stop within six core cycles of an SDRAM domain reset
    // ------------------------------------------------------------------------
    integer closed_cycles;

    always @(posedge core_clock) begin
        closed_cycles = (sdram_reset_request || !sdram_reset_n) ? closed_cycles + 1 : 0;
        if (closed_cycles > 6 && memory_request_valid && memory_request_ready) begin
            errors = errors + 1;
            $display("%0t ERROR request accepted while the SDRAM domain is in reset", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Write beats only for an accepted request, no unknown control outputs
    // ------------------------------------------------------------------------
    integer core_up_cycles;
    integer sdram_up_cycles;

    always @(posedge core_clock) begin
        core_up_cycles = core_reset_n ? core_up_cycles + 1 : 0;
        if (core_up_cycles > 2 && memory_write_ready && !write_open && !dut.dropping) begin
            errors = errors + 1;
            $display("%0t ERROR write ready with no write request accepted", $time);
        end
        if (core_up_cycles > 2 && ^{memory_request_ready, memory_write_ready, memory_read_valid} === 1'bx) begin
            errors = errors + 1;
            $display("%0t ERROR unknown handshake output after reset", $time);
        end
    end

    always @(posedge sdram_clock) begin
        sdram_up_cycles = sdram_reset_n ? sdram_up_cycles + 1 : 0;
        if (sdram_up_cycles > 2 && ^{a_command_pins, b_command_pins} === 1'bx) begin
            errors = errors + 1;
            $display("%0t ERROR unknown SDRAM control pin after reset", $time);
        end
    end

    // requests per device, for the counter check
    integer device_reads [0:1];
    integer device_writes [0:1];
    integer device_beats [0:1];

    always @(posedge core_clock)
        if (core_reset_n && memory_request_valid && memory_request_ready) begin
            if (memory_request_write)
                device_writes[memory_request_address[3]] = device_writes[memory_request_address[3]] + 1;
            else
                device_reads[memory_request_address[3]] = device_reads[memory_request_address[3]] + 1;
            device_beats[memory_request_address[3]] = device_beats[memory_request_address[3]] +
                                                      memory_request_beats + 1;
        end

    // ========================================================================
    // Tasks
    // ========================================================================
    // driven on the falling edge, the data is read one cycle later
    task read_register;
        input  [7:0]  address;
        output [31:0] value;
        begin
            @(negedge core_clock);
            register_read    = 1'b1;
            register_address = address;
            @(negedge core_clock);
            value            = register_read_data;
            register_read    = 1'b0;
        end
    endtask

    task wait_idle;
        input integer limit;
        integer cycles;
        begin
            cycles = 0;
            while ((issued < planned || expected_head != expected_tail || write_open ||
                    memory_request_valid || memory_write_valid) && cycles < limit) begin
                @(posedge core_clock);
                cycles = cycles + 1;
            end
            if (cycles >= limit) begin
                errors = errors + 1;
                $display("%0t ERROR traffic did not finish: issued %0d of %0d, %0d beats owed",
                         $time, issued, planned, expected_tail - expected_head);
            end
        end
    endtask

    task forget_memory;
        begin
            for (unit = 0; unit < UNITS; unit = unit + 1)
                known[unit] = 1'b0;
        end
    endtask

    // A write cut by an SDRAM domain reset may be done in part, so units
    // written within the window before it are forgotten. The rest must keep
    // their contents.
    integer kept_units;

    task forget_recent_writes;
        input [63:0] window;
        begin
            kept_units = 0;
            for (unit = 0; unit < UNITS; unit = unit + 1) begin
                if (written_at[unit] != 64'd0 && written_at[unit] + window >= $time)
                    known[unit] = 1'b0;
                if (known[unit])
                    kept_units = kept_units + 1;
            end
        end
    endtask

    // fill a region with full-mask eight-beat writes
    task fill_region;
        input integer first_block;
        input integer blocks;
        integer block;
        begin
            for (block = first_block; block < first_block + blocks; block = block + 1)
                plan_access(1'b1, block * 8, 3'd7, block % 5, 1'b1);
        end
    endtask

    task random_traffic;
        input integer count;
        input integer blocks;
        integer k;
        integer block;
        integer offset;
        integer beats;
        begin
            for (k = 0; k < count; k = k + 1) begin
                block  = {$random(seed)} % blocks;
                offset = {$random(seed)} % 8;
                beats  = {$random(seed)} % (8 - offset);
                plan_access(({$random(seed)} % 3) == 0, block * 8 + offset, beats, {$random(seed)} % 5,
                            ({$random(seed)} % 2) == 0);
            end
        end
    endtask

    // Four sources each read whole 4 KB payloads, interleaved as the engine
    // round robin would. Source s starts at unit s * spacing and its next
    // payload lies four spacings further on.
    task stream_reads;
        input integer payloads;
        input integer spacing;
        integer payload;
        integer block;
        integer source;
        begin
            for (payload = 0; payload < payloads; payload = payload + 1)
                for (block = 0; block < 32; block = block + 1)
                    for (source = 0; source < 4; source = source + 1)
                        plan_access(1'b0, source * spacing + (payload % 8) * spacing * 4 + block * 8,
                                    3'd7, source, 1'b1);
        end
    endtask

    task mark_outstanding_lossy;
        integer entry;
        begin
            for (entry = expected_head; entry < expected_tail; entry = entry + 1)
                expected_lossy[entry % EXPECTED] = 1'b1;
        end
    endtask

    reg [31:0] value;
    reg [31:0] data_a_before, busy_a_before, data_b_before, busy_b_before;
    reg [31:0] data_a_after, busy_a_after, data_b_after, busy_b_after;
    real       efficiency_a, efficiency_b, rate;
    integer    phase_beats, phase_start;

    task read_efficiency_before;
        begin
            read_register(8'h4B, data_a_before);
            read_register(8'h4A, busy_a_before);
            read_register(8'h53, data_b_before);
            read_register(8'h52, busy_b_before);
        end
    endtask

    task read_efficiency_after;
        input [8*24-1:0] label;
        begin
            // the status records refresh every 176 SDRAM cycles
            repeat (200) @(posedge core_clock);
            read_register(8'h4B, data_a_after);
            read_register(8'h4A, busy_a_after);
            read_register(8'h53, data_b_after);
            read_register(8'h52, busy_b_after);
            efficiency_a = 1.0 * (data_a_after - data_a_before) / (busy_a_after - busy_a_before);
            efficiency_b = 1.0 * (data_b_after - data_b_before) / (busy_b_after - busy_b_before);
            $display("%0s: efficiency A %0.3f (%0d of %0d), B %0.3f (%0d of %0d)", label,
                     efficiency_a, data_a_after - data_a_before, busy_a_after - busy_a_before,
                     efficiency_b, data_b_after - data_b_before, busy_b_after - busy_b_before);
            if (efficiency_a < 0.625 || efficiency_b < 0.625) begin
                errors = errors + 1;
                $display("ERROR efficiency below the 62.5%% need");
            end
        end
    endtask

    // Register counters against the requests seen at the port. Each beat is
    // one burst of four data cycles.
    reg [31:0] counter_before [0:7];
    integer    requests_before [0:5];

    task counters_before;
        begin
            repeat (200) @(posedge core_clock);
            read_register(8'h48, counter_before[0]);
            read_register(8'h49, counter_before[1]);
            read_register(8'h4B, counter_before[2]);
            read_register(8'h50, counter_before[3]);
            read_register(8'h51, counter_before[4]);
            read_register(8'h53, counter_before[5]);
            requests_before[0] = device_reads[0];
            requests_before[1] = device_writes[0];
            requests_before[2] = device_beats[0];
            requests_before[3] = device_reads[1];
            requests_before[4] = device_writes[1];
            requests_before[5] = device_beats[1];
        end
    endtask

    task counters_after;
        reg [31:0] now_value;
        integer    k;
        integer    expected;
        begin
            repeat (200) @(posedge core_clock);
            for (k = 0; k < 6; k = k + 1) begin
                case (k)
                    0: read_register(8'h48, now_value);
                    1: read_register(8'h49, now_value);
                    2: read_register(8'h4B, now_value);
                    3: read_register(8'h50, now_value);
                    4: read_register(8'h51, now_value);
                    default: read_register(8'h53, now_value);
                endcase
                expected = (k == 0) ? device_reads[0] - requests_before[0] :
                           (k == 1) ? device_writes[0] - requests_before[1] :
                           (k == 2) ? 4 * (device_beats[0] - requests_before[2]) :
                           (k == 3) ? device_reads[1] - requests_before[3] :
                           (k == 4) ? device_writes[1] - requests_before[4] :
                                      4 * (device_beats[1] - requests_before[5]);
                if (now_value - counter_before[k] != expected) begin
                    errors = errors + 1;
                    $display("ERROR counter %0d moved by %0d, expected %0d", k,
                             now_value - counter_before[k], expected);
                end
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        seed             = SEED;
        errors           = 0;
        planned          = 0;
        issued           = 0;
        expected_head    = 0;
        expected_tail    = 0;
        beats_received   = 0;
        fillers_received = 0;
        closed_cycles    = 0;
        core_up_cycles   = 0;
        sdram_up_cycles  = 0;
        device_reads[0]  = 0;
        device_reads[1]  = 0;
        device_writes[0] = 0;
        device_writes[1] = 0;
        device_beats[0]  = 0;
        device_beats[1]  = 0;
        request_gap      = 0;
        write_gap        = 0;
        ready_gap        = 0;
        lossy_window     = 1'b0;
        write_index      = 0;
        write_sent       = 0;
        register_read    = 1'b0;
        register_address = 8'd0;
        for (unit = 0; unit < UNITS; unit = unit + 1) begin
            reference[unit]  = 128'd0;
            known[unit]      = 1'b0;
            written_at[unit] = 64'd0;
        end

        #100.0;
        core_reset_request  = 1'b0;
        sdram_reset_request = 1'b0;

        // --------------------------------------------------------------------
        // Bring-up and the first access after reset
        // --------------------------------------------------------------------
        fill_region(0, 64);
        wait_idle(20000);
        read_register(8'h40, value);
        if (value[1:0] != 2'b11) begin
            errors = errors + 1;
            $display("ERROR status %h after bring-up", value);
        end
        for (step = 0; step < 64; step = step + 1)
            plan_access(1'b0, step * 8, 3'd7, step % 5, 1'b1);
        wait_idle(20000);
        $display("bring-up: %0d beats read, errors %0d", beats_received, errors);

        // --------------------------------------------------------------------
        // Random reads and writes with stalls on every port
        // --------------------------------------------------------------------
        counters_before;
        request_gap = 3;
        write_gap   = 3;
        ready_gap   = 4;
        random_traffic(3000, 512);
        wait_idle(400000);
        counters_after;
        request_gap = 0;
        write_gap   = 0;
        ready_gap   = 0;
        $display("random: %0d beats read, errors %0d", beats_received, errors);

        // --------------------------------------------------------------------
        // Streaming reads, banks apart and all in one bank
        // --------------------------------------------------------------------
        fill_region(0, 4096);
        wait_idle(2000000);
        read_efficiency_before;
        phase_beats = beats_received;
        phase_start = $time;
        stream_reads(8, 256);
        wait_idle(400000);
        rate = 16.0 * (beats_received - phase_beats) / ($time - phase_start) * 1000.0;
        $display("stream, banks apart: %0.1f MB/s at the core port", rate);
        if (rate < 500.0) begin
            errors = errors + 1;
            $display("ERROR core port rate below 500 MB/s");
        end
        read_efficiency_after("stream, banks apart");

        read_efficiency_before;
        phase_beats = beats_received;
        phase_start = $time;
        stream_reads(8, 1024);
        wait_idle(400000);
        rate = 16.0 * (beats_received - phase_beats) / ($time - phase_start) * 1000.0;
        $display("stream, one bank: %0.1f MB/s at the core port", rate);
        if (rate < 500.0) begin
            errors = errors + 1;
            $display("ERROR core port rate below 500 MB/s");
        end
        read_efficiency_after("stream, one bank");

        // --------------------------------------------------------------------
        // A write whose beats stop for 20 us: refresh must go on around it
        // --------------------------------------------------------------------
        plan_access(1'b1, 23'd40, 3'd7, 3'd4, 1'b1);
        step = 0;
        while (!(write_sent >= 2 && write_open) && step < 20000) begin
            @(posedge core_clock);
            step = step + 1;
        end
        write_gap = 8;
        repeat (1000) @(posedge core_clock);
        write_gap = 0;
        plan_access(1'b0, 23'd40, 3'd7, 3'd4, 1'b1);
        plan_access(1'b0, 23'd48, 3'd7, 3'd3, 1'b1);
        wait_idle(20000);
        $display("stalled write: errors %0d", errors);

        // --------------------------------------------------------------------
        // SDRAM domain reset in mid-traffic
        // --------------------------------------------------------------------
        fill_region(0, 512);
        wait_idle(200000);
        request_gap  = 2;
        random_traffic(1500, 512);
        repeat (600) @(posedge core_clock);
        lossy_window = 1'b1;
        mark_outstanding_lossy;
        sdram_reset_request = 1'b1;
        repeat (37) @(posedge sdram_clock);
        sdram_reset_request = 1'b0;
        forget_recent_writes(64'd50000);
        step = 0;
        while (dut.flushing && step < 20000) begin
            @(posedge core_clock);
            step = step + 1;
        end
        if (dut.flushing) begin
            errors = errors + 1;
            $display("%0t ERROR the core side is still flushing 400 us after the SDRAM reset", $time);
        end
        repeat (20) @(posedge core_clock);
        lossy_window = 1'b0;
        wait_idle(400000);
        read_register(8'h41, value);
        $display("SDRAM reset: %0d lost reads reported, %0d filler beats seen", value, fillers_received);
        if (value == 0 || fillers_received == 0) begin
            errors = errors + 1;
            $display("ERROR the SDRAM reset lost no read, so the test did not test it");
        end
        read_register(8'h42, value);
        if (value != 1) begin
            errors = errors + 1;
            $display("ERROR SDRAM reset count %0d", value);
        end

        // contents kept across the reset
        $display("SDRAM reset: %0d units expected to keep their contents", kept_units);
        if (kept_units < 1000) begin
            errors = errors + 1;
            $display("ERROR too few known units to check the contents after the SDRAM reset");
        end
        for (step = 0; step < 512; step = step + 1)
            plan_access(1'b0, step * 8, 3'd7, step % 5, 1'b1);
        wait_idle(400000);
        fill_region(0, 512);
        random_traffic(1000, 512);
        wait_idle(400000);
        request_gap = 0;
        $display("after SDRAM reset: errors %0d", errors);

        // --------------------------------------------------------------------
        // Core domain reset in mid-traffic, request in its first cycle after
        // --------------------------------------------------------------------
        request_gap = 1;
        random_traffic(1500, 512);
        repeat (700) @(posedge core_clock);
        core_reset_request = 1'b1;
        repeat (3) @(posedge core_clock);
        core_reset_request = 1'b0;
        planned       = 0;
        issued        = 0;
        expected_head = 0;
        expected_tail = 0;
        write_open    = 1'b0;
        forget_memory;
        fill_region(0, 512);
        random_traffic(1500, 512);
        wait_idle(400000);
        request_gap = 0;
        $display("after core reset: errors %0d", errors);

        // --------------------------------------------------------------------
        // Registers
        // --------------------------------------------------------------------
        read_register(8'h40, value);
        if (value[1:0] != 2'b11) begin
            errors = errors + 1;
            $display("ERROR status %h at the end", value);
        end
        read_register(8'h4C, value);
        if (value == 0) begin
            errors = errors + 1;
            $display("ERROR no refresh counted on A");
        end
        read_register(8'h5F, value);
        if (value != 0) begin
            errors = errors + 1;
            $display("ERROR unused register reads %h", value);
        end
        @(negedge core_clock);
        if (register_read_data != 0) begin
            errors = errors + 1;
            $display("ERROR read data %h without a read", register_read_data);
        end

        errors = errors + a_model_errors + b_model_errors;
        $display("beats read %0d, refreshes A %0d B %0d, model errors %0d %0d",
                 beats_received, a_model_refreshes, b_model_refreshes, a_model_errors, b_model_errors);
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED with %0d errors", errors);
        $finish;
    end

    initial begin
        #10000000.0;
        $display("TEST FAILED: time limit");
        $finish;
    end

endmodule
