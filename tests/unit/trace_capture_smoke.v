// ============================================================================
// trace_capture_smoke.v : capture, merge and readback smoke test
// ============================================================================
`timescale 1ns/1ps
module trace_capture_smoke;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam SOURCES = 7;
    localparam LIMIT   = 16384;
    localparam KEPT    = 32768;
    localparam RING    = 4096;

    integer seed;
    integer errors;

    // ------------------------------------------------------------------------
    // Clock, reset and cycle counter
    // ------------------------------------------------------------------------
    reg        clock   = 1'b0;
    reg        reset_n = 1'b1;
    reg [31:0] cycle   = 32'hFFFF_F000;

    // the gated registers reset only on the falling edge
    initial #1 reset_n = 1'b0;

    always #10 clock = ~clock;
    always @(posedge clock) cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    reg  [SOURCES-1:0]     source_valid = 0;
    reg  [SOURCES*108-1:0] source_record = 0;
    reg          capture_arm = 1'b0;
    reg          capture_force = 1'b0;
    reg  [5:0]   capture_class_mask = 6'h3F;
    reg  [1:0]   capture_trigger_source = 2'd0;
    reg  [4:0]   capture_trigger_kind = 5'h0C;
    reg          trigger_in = 1'b0;
    wire         snapshot_request;
    wire [31:0]  capture_count;
    wire [12:0]  capture_peak;
    wire         capture_triggered;
    wire         capture_full;
    wire         capture_snapshot;
    wire [31:0]  capture_lost;
    wire [12:0]  trace_unread;
    reg          trace_read_request = 1'b0;
    reg  [12:0]  trace_read_count = 13'd0;
    wire         trace_read_valid;
    reg          trace_read_ready = 1'b0;
    wire [107:0] trace_read_data;

    trace_capture dut (
        .clock                  (clock),
        .reset_n                (reset_n),
        .cycle                  (cycle),
        .binding_trace_valid    (source_valid[0]),
        .binding_trace_record   (source_record[0 +: 108]),
        .queue_trace_valid      (source_valid[1]),
        .queue_trace_record     (source_record[108 +: 108]),
        .host_trace_valid       (source_valid[2]),
        .host_trace_record      (source_record[216 +: 108]),
        .port_trace_valid       (source_valid[6:3]),
        .port_trace_record      (source_record[324 +: 432]),
        .capture_arm            (capture_arm),
        .capture_force          (capture_force),
        .capture_class_mask     (capture_class_mask),
        .capture_trigger_source (capture_trigger_source),
        .capture_trigger_kind   (capture_trigger_kind),
        .trigger_in             (trigger_in),
        .snapshot_request       (snapshot_request),
        .capture_count          (capture_count),
        .capture_peak           (capture_peak),
        .capture_triggered      (capture_triggered),
        .capture_full           (capture_full),
        .capture_snapshot       (capture_snapshot),
        .capture_lost           (capture_lost),
        .trace_unread           (trace_unread),
        .trace_read_request     (trace_read_request),
        .trace_read_count       (trace_read_count),
        .trace_read_valid       (trace_read_valid),
        .trace_read_ready       (trace_read_ready),
        .trace_read_data        (trace_read_data)
    );

    // ------------------------------------------------------------------------
    // Record sources
    // ------------------------------------------------------------------------
    integer     rate [0:SOURCES-1];
    integer     sequence_number [0:SOURCES-1];
    reg [107:0] accepted [0:SOURCES*LIMIT-1];
    integer     accepted_count [0:SOURCES-1];
    integer     snapshot_end_at;
    integer     snapshot_begin_at;
    reg [31:0]  trigger_seen_cycle;
    reg         own_snapshot;
    reg         take;
    reg [4:0]   presented_kind;
    integer     paced;
    integer     since_last [0:SOURCES-1];
    integer     source, position, pick;
    reg [4:0]   kind;

    function [4:0] source_kind;
        input integer source_number;
        input integer choice;
        begin
            case (source_number)
                0: case (choice % 16)
                       0, 1, 2, 3, 4, 5, 6: source_kind = 5'h01 + choice % 16;
                       7:                   source_kind = 5'h0C;
                       default:             source_kind = 5'h10 + (choice % 16 - 8) % 6;
                   endcase
                1: case (choice % 4)
                       0: source_kind = 5'h08;
                       1: source_kind = 5'h09;
                       2: source_kind = 5'h0A;
                       default: source_kind = 5'h14;
                   endcase
                2: source_kind = 5'h0B;
                default: source_kind = (choice & 1) ? 5'h0E : 5'h0D;
            endcase
        end
    endfunction

    function kept;
        input [4:0] kind_value;
        input [5:0] mask;
        begin
            if (kind_value >= 5'h01 && kind_value <= 5'h07) kept = mask[0];
            else if (kind_value >= 5'h08 && kind_value <= 5'h0A) kept = mask[1];
            else if (kind_value == 5'h0B) kept = mask[2];
            else if (kind_value == 5'h0C) kept = mask[3];
            else if (kind_value == 5'h0D) kept = mask[4];
            else if (kind_value == 5'h0E) kept = mask[5];
            else kept = 1'b1;
        end
    endfunction

    always @(posedge clock) if (reset_n) begin

        // Snapshot records between the trigger and the capture's own
        // SNAP_BEGIN, two or more cycles after the trigger, are not kept.
        if (dut.trigger_fire) begin
            trigger_seen_cycle = cycle;
            own_snapshot       = 1'b0;
        end

        // records presented in this cycle that the unit takes
        for (source = 0; source < SOURCES; source = source + 1) begin
            presented_kind = source_record[source*108+103 +: 5];
            take = source_valid[source] && dut.accepting && kept(presented_kind, capture_class_mask);
            if (take && !own_snapshot && ((source == 0 && presented_kind >= 5'h10 && presented_kind <= 5'h16)
                                          || (source == 1 && presented_kind == 5'h14))) begin
                if (source == 0 && presented_kind == 5'h10 && cycle - trigger_seen_cycle >= 32'd2)
                    own_snapshot = 1'b1;
                else
                    take = 1'b0;
            end
            if (take) begin
                if (accepted_count[source] < LIMIT)
                    accepted[source*LIMIT + accepted_count[source]] = source_record[source*108 +: 108];
                accepted_count[source] = accepted_count[source] + 1;
            end
        end

        // binding core answers a snapshot request with SNAP_BEGIN and SNAP_END later
        if (snapshot_request) begin
            snapshot_begin_at = 3;
            snapshot_end_at   = 40 + ($random(seed) & 31);
        end else begin
            if (snapshot_begin_at > 0)
                snapshot_begin_at = snapshot_begin_at - 1;
            if (snapshot_end_at > 0)
                snapshot_end_at = snapshot_end_at - 1;
        end

        for (source = 0; source < SOURCES; source = source + 1) begin
            pick = $random(seed) & 255;
            if (source == 0 && snapshot_end_at == 1) begin
                kind = 5'h16;
                pick = 0;
            end else if (source == 0 && snapshot_begin_at == 1) begin
                kind = 5'h10;
                pick = 0;
            end else begin
                kind = source_kind(source, $random(seed) & 15);
            end
            since_last[source] = since_last[source] + 1;
            if (paced && source >= 2 && since_last[source] < 5)
                pick = 256;
            if (pick < rate[source]) begin
                since_last[source] = 0;
                source_valid[source] <= 1'b1;
                source_record[source*108 +: 108] <= {kind, cycle + 32'd1, source[2:0],
                                                     sequence_number[source][27:0], 40'd0};
                sequence_number[source] = sequence_number[source] + 1;
            end else begin
                source_valid[source] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot and status monitors
    // ------------------------------------------------------------------------
    integer snapshot_requests;
    reg     snapshot_previous;

    always @(posedge clock) if (reset_n) begin
        if (snapshot_request) begin
            snapshot_requests = snapshot_requests + 1;
            if (snapshot_previous)
                fail("snapshot_request is longer than one cycle");
        end
        snapshot_previous = snapshot_request;
        if (dut.unread !== dut.write_count[12:0] - dut.read_pointer)
            fail("unread count differs from the ring pointers");
    end

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR cycle %08h: %0s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Readback
    // ------------------------------------------------------------------------
    reg [107:0] buffer [0:KEPT-1];
    integer     buffer_count;
    integer     signature;

    integer read_stall;
    integer reading;

    // transfers are taken on the clock edge, like the unit does
    always @(posedge clock) begin
        if (trace_read_valid && trace_read_ready) begin
            if (!reading)
                fail("readback returned more records than asked");
            if (buffer_count < KEPT)
                buffer[buffer_count] = trace_read_data;
            signature = signature * 31 + trace_read_data[31:0] + trace_read_data[63:32]
                      + trace_read_data[95:64] + trace_read_data[107:96];
            buffer_count = buffer_count + 1;
        end
        trace_read_ready <= reading && ($random(seed) & 255) >= read_stall;
    end

    task read_records;
        input integer count;
        input integer stall;
        integer target;
        begin
            target     = buffer_count + count;
            read_stall = stall;
            @(posedge clock);
            #1;
            trace_read_request <= 1'b1;
            trace_read_count   <= count;
            reading = 1;
            @(posedge clock);
            #1;
            trace_read_request <= 1'b0;
            while (buffer_count < target) begin
                @(posedge clock);
                #1;
            end
            reading = 0;
            repeat (4) @(posedge clock);
            #1;
        end
    endtask

    // reads what is unread in chunks until streaming is cleared
    integer streaming;

    task read_while_streaming;
        integer chunk;
        begin
            while (streaming) begin
                if (trace_unread != 0) begin
                    chunk = 1 + ($random(seed) & 255);
                    if (chunk > trace_unread)
                        chunk = trace_unread;
                    read_records(chunk, 0);
                end else begin
                    @(posedge clock);
                    #1;
                end
            end
        end
    endtask

    task stream_for;
        input integer cycles;
        begin
            streaming = 1;
            fork
                begin
                    repeat (cycles) @(posedge clock);
                    #1;
                    streaming = 0;
                end
                read_while_streaming;
            join
        end
    endtask

    task read_all;
        input integer stall;
        integer chunk;
        begin
            while (trace_unread != 0) begin
                chunk = 1 + ($random(seed) & 511);
                if (chunk > trace_unread)
                    chunk = trace_unread;
                read_records(chunk, stall);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks of one capture
    // ------------------------------------------------------------------------
    integer next_expected [0:SOURCES-1];
    integer written_from  [0:SOURCES-1];

    task check_capture;
        input integer trigger_code;
        input integer drained;
        input integer lossless;
        integer index, number, gaps, trailing, lost_records, lost_sum, found;
        reg [107:0] record;
        begin
            if (buffer_count != capture_count)
                fail("readback count differs from capture_count");
            if (buffer_count > KEPT)
                fail("more records than the testbench keeps");
            record = buffer[0];
            if (record[107:103] != 5'h1F || record[2:0] != trigger_code || record[70:3] != 0)
                fail("first record is not the TRIGGER record");
            for (index = 0; index < SOURCES; index = index + 1) begin
                next_expected[index] = 0;
                written_from[index]  = 0;
            end
            gaps = 0; lost_records = 0; lost_sum = 0;
            for (index = 1; index < buffer_count; index = index + 1) begin
                record = buffer[index];
                if (record[107:103] == 5'h1E) begin
                    lost_records = lost_records + 1;
                    lost_sum = lost_sum + record[31:0];
                    if (record[70:32] != 0)
                        fail("LOST record has stray payload bits");
                end else if (record[107:103] == 5'h1F) begin
                    fail("second TRIGGER record");
                end else begin
                    number = record[70:68];
                    found = 0;
                    while (!found && next_expected[number] < accepted_count[number]
                           && next_expected[number] < LIMIT) begin
                        if (accepted[number*LIMIT + next_expected[number]] == record)
                            found = 1;
                        else
                            gaps = gaps + 1;
                        if (!found && number == 0)
                            fail("a binding record was lost");
                        if (!found && number == 1)
                            fail("a queue record was lost");
                        next_expected[number] = next_expected[number] + 1;
                    end
                    if (!found)
                        fail("record not presented, or out of order within its source");
                    written_from[number] = written_from[number] + 1;
                end
            end
            trailing = 0;
            for (index = 0; index < SOURCES; index = index + 1)
                trailing = trailing + accepted_count[index] - next_expected[index];
            if (capture_lost < gaps || capture_lost > gaps + trailing)
                fail("capture_lost disagrees with the records missing");
            if (lossless && capture_lost != 0) begin
                fail("records were lost under a load the merge must carry");
                $display("  trigger %0d lost %0d", trigger_code, capture_lost);
            end
            if (capture_lost != 0 && lost_records == 0)
                fail("records were lost and no LOST record was written");
            if (drained && (gaps + trailing != capture_lost || lost_sum != capture_lost))
                fail("a drained capture left records or lost counts unwritten");
            $display("trace_capture_smoke: %0d records, lost %0d in %0d LOST records (%0d gaps), from %0d %0d %0d %0d %0d %0d %0d",
                     buffer_count, capture_lost, lost_records, gaps, written_from[0], written_from[1],
                     written_from[2], written_from[3], written_from[4], written_from[5], written_from[6]);
        end
    endtask

    task arm;
        input integer trigger_source;
        input integer mask;
        integer index;
        begin
            for (index = 0; index < SOURCES; index = index + 1)
                accepted_count[index] = 0;
            buffer_count = 0;
            capture_trigger_source <= trigger_source;
            capture_class_mask     <= mask;
            @(posedge clock);
            #1;
            capture_arm <= 1'b1;
            repeat (2) @(posedge clock);
            #1;
            if (capture_count != 0 || capture_triggered || capture_full || capture_lost != 0
                || trace_unread != 0)
            begin
                fail("arming did not clear the capture state");
                $display("  count %0d triggered %b full %b lost %0d unread %0d", capture_count,
                         capture_triggered, capture_full, capture_lost, trace_unread);
            end
        end
    endtask

    task disarm_and_wait;
        begin
            capture_arm <= 1'b0;
            repeat (200) @(posedge clock);
            #1;
            if (dut.state != 0)
                fail("capture did not stop after disarm");
        end
    endtask

    task set_rates;
        input integer binding, queue, host, ports;
        begin
            rate[0] = binding; rate[1] = queue; rate[2] = host;
            rate[3] = ports; rate[4] = ports; rate[5] = ports; rate[6] = ports;
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    integer index, requests_before;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        errors = 0;
        signature = 0;
        reading = 0;
        streaming = 0;
        read_stall = 0;
        snapshot_requests = 0;
        snapshot_previous = 0;
        snapshot_end_at = 0;
        snapshot_begin_at = 0;
        trigger_seen_cycle = 32'd0;
        own_snapshot = 1'b1;
        paced = 1;
        for (index = 0; index < SOURCES; index = index + 1) begin
            sequence_number[index] = 0;
            accepted_count[index]  = 0;
            since_last[index]      = 0;
        end
        set_rates(0, 0, 0, 0);
        repeat (5) @(posedge clock);
        #1;
        reset_n <= 1'b1;
        repeat (5) @(posedge clock);
        #1;

        // trigger on arm, light load, every class, stopped by disarm
        set_rates(40, 40, 128, 128);
        requests_before = snapshot_requests;
        arm(0, 6'h3F);
        repeat (3) @(posedge clock);
        #1;
        if (!capture_triggered || snapshot_requests != requests_before + 1)
            fail("trigger on arm did not fire once");
        if (!capture_snapshot)
            fail("capture_snapshot not set at the trigger");
        repeat (800) @(posedge clock);
        #1;
        if (capture_snapshot)
            fail("capture_snapshot still set after SNAP_END");
        disarm_and_wait;
        read_all(64);
        check_capture(0, 1, 1);
        read_records(3, 0);
        if (buffer[buffer_count - 1] !== 108'd0 || buffer[buffer_count - 2] !== 108'd0
            || buffer[buffer_count - 3] !== 108'd0)
            fail("records past the capture are not zero");

        // kind trigger on LINK, every source busy, binding core at full rate for a while
        paced = 0;
        set_rates(0, 200, 60, 120);
        capture_trigger_kind <= 5'h0C;
        arm(2, 6'h3F);
        repeat (300) @(posedge clock);
        #1;
        if (capture_triggered)
            fail("kind trigger fired without a LINK record");
        set_rates(40, 200, 60, 120);
        wait (capture_triggered);
        set_rates(256, 200, 60, 120);
        repeat (700) @(posedge clock);
        #1;
        set_rates(60, 200, 60, 120);
        wait (capture_full);
        repeat (20) @(posedge clock);
        #1;
        if (capture_lost == 0)
            fail("overload lost nothing");
        read_all(128);
        check_capture(2, 0, 0);
        capture_arm <= 1'b0;
        paced = 1;

        // migration: the queues write every cycle beside binding core and ports
        set_rates(32, 256, 128, 128);
        arm(0, 6'h3F);
        repeat (1500) @(posedge clock);
        #1;
        disarm_and_wait;
        read_all(16);
        check_capture(0, 1, 1);

        // every source at once for a while, nothing held back
        paced = 0;
        set_rates(256, 256, 256, 256);
        arm(0, 6'h3F);
        repeat (40) @(posedge clock);
        #1;
        set_rates(0, 0, 0, 0);
        disarm_and_wait;
        read_all(16);
        check_capture(0, 1, 0);
        paced = 1;

        // link loss under header overload: the binding core and the queues
        // write every cycle while the ports lose records
        paced = 0;
        set_rates(256, 256, 256, 256);
        arm(0, 6'h3F);
        repeat (600) @(posedge clock);
        #1;
        set_rates(0, 0, 0, 0);
        disarm_and_wait;
        if (capture_lost == 0)
            fail("header overload lost nothing");
        read_all(16);
        check_capture(0, 1, 0);
        paced = 1;

        // external trigger with headers masked, readback while capturing
        set_rates(30, 30, 128, 128);
        arm(3, 6'h0F);
        repeat (100) @(posedge clock);
        #1;
        if (capture_triggered)
            fail("external trigger fired early");
        trigger_in <= 1'b1;
        @(posedge clock);
        #1;
        trigger_in <= 1'b0;
        repeat (200) @(posedge clock);
        #1;
        read_records(50, 0);
        repeat (300) @(posedge clock);
        #1;
        disarm_and_wait;
        read_all(0);
        check_capture(3, 1, 1);
        for (index = 0; index < buffer_count; index = index + 1)
            if (buffer[index][107:103] == 5'h0D || buffer[index][107:103] == 5'h0E)
                fail("a masked header record was captured");

        // ring: the readback frees slots while the capture runs, three times round
        set_rates(24, 24, 8, 8);
        arm(0, 6'h3F);
        stream_for(40000);
        if (capture_full || dut.state == 0)
            fail("a capture read while it runs filled its ring");
        disarm_and_wait;
        read_all(0);
        check_capture(0, 1, 1);
        $display("trace_capture_smoke: ring of %0d, %0d records written, at most %0d held", RING,
                 capture_count, capture_peak);
        if (capture_count < 3 * RING || capture_peak == 0 || capture_peak >= RING / 2)
            fail("the ring was not read round while the capture ran");

        // ring filled by a reader that stops after its first turn
        arm(0, 6'h3F);
        stream_for(12000);
        wait (capture_full);
        repeat (20) @(posedge clock);
        #1;
        if (dut.state != 0 || trace_unread != RING || capture_peak != RING || capture_count <= RING)
            fail("a stopped reader did not end the capture with a full ring");
        $display("trace_capture_smoke: ring filled after %0d records, %0d unread", capture_count, trace_unread);
        read_all(32);
        check_capture(0, 0, 1);
        capture_arm <= 1'b0;

        // force trigger under the force-only source, and a force before arming
        set_rates(20, 20, 0, 20);
        capture_force <= 1'b1;
        @(posedge clock);
        #1;
        capture_force <= 1'b0;
        arm(1, 6'h3F);
        repeat (50) @(posedge clock);
        #1;
        if (capture_triggered)
            fail("force before arming fired the capture");
        capture_force <= 1'b1;
        @(posedge clock);
        #1;
        capture_force <= 1'b0;
        repeat (400) @(posedge clock);
        #1;
        disarm_and_wait;
        read_all(32);
        check_capture(1, 1, 1);

        $display("trace_capture_smoke: readback signature %08h", signature);
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED (%0d errors)", errors);
        $finish;
    end

    initial begin
        #(20 * 400000);
        $display("TEST FAILED (timeout)");
        $finish;
    end

endmodule
