// ============================================================================
// binding_core_smoke.v : bring-up run of the binding core
// ============================================================================
`timescale 1ns/1ps
module binding_core_smoke;

    parameter  CONTEXTS    = `DCI_CONTEXTS;
    localparam DESCRIPTORS = 2048;
    localparam REQUESTS    = 8000;
    localparam KEYS        = 96;
    localparam WIDE_KEYS   = 2 * CONTEXTS + 88;
    localparam ROUND_KEYS  = CONTEXTS - 2;

    // ------------------------------------------------------------------------
    // Clock, reset, cycle and tick
    // ------------------------------------------------------------------------
    reg        clock   = 1'b0;
    reg        reset_n = 1'b0;
    reg [31:0] cycle   = 32'd0;
    reg        tick    = 1'b0;
    reg [5:0]  tick_count = 6'd0;

    always #10 clock = ~clock;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            cycle      <= 32'd0;
            tick       <= 1'b0;
            tick_count <= 6'd0;
        end else begin
            cycle      <= cycle + 32'd1;
            tick_count <= tick_count == 6'd49 ? 6'd0 : tick_count + 6'd1;
            tick       <= tick_count == 6'd49;
        end

    reg [31:0] random_state = 32'h1234_5678;
    function [31:0] next_random;
        input [31:0] value;
        reg   [31:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            next_random = x;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    reg          lookup_valid = 1'b0;
    wire         lookup_ready;
    reg  [10:0]  lookup_descriptor = 11'd0;
    reg  [31:0]  lookup_key = 32'd0;
    wire         queue_command_valid;
    reg          queue_command_ready = 1'b1;
    wire         queue_command_move;
    wire [10:0]  queue_command_descriptor;
    wire [8:0]   queue_command_context;
    wire [8:0]   queue_command_old_context;
    reg  [CONTEXTS-1:0] context_nonempty = {CONTEXTS{1'b0}};
    reg          queue_emptied = 1'b0;
    reg  [8:0]   queue_emptied_context = 9'd0;
    wire [3:0]   port_command_valid;
    reg  [3:0]   port_command_ready = 4'hF;
    wire [1:0]   port_command_kind;
    wire [8:0]   port_command_context;
    wire [31:0]  port_command_key;
    wire [7:0]   port_command_generation;
    wire [31:0]  port_command_binding;
    reg  [3:0]   context_event_valid = 4'd0;
    wire [3:0]   context_event_ready;
    reg  [7:0]   context_event_kind = 8'd0;
    reg  [35:0]  context_event_context = 36'd0;
    reg  [31:0]  context_event_generation = 32'd0;
    reg  [3:0]   port_up = 4'hF;
    reg  [11:0]  port_cause = {4{3'd4}};
    reg  [3:0]   port_enable = 4'hF;
    reg  [15:0]  idle_time = 16'd4;
    reg          snapshot_request = 1'b0;
    wire         snapshot_done;
    wire         queue_hold_request;
    reg          queue_hold_acknowledge = 1'b0;
    wire         queue_snapshot_start;
    reg          queue_snapshot_done = 1'b0;
    wire [9:0]   free_count;
    wire [11:0]  waiting_count;
    wire         trace_valid;
    wire [107:0] trace_record;

    binding_core #(
        .CONTEXTS     (CONTEXTS),
        .CONTEXT_BITS (9)
    ) dut (
        .clock                     (clock),
        .reset_n                   (reset_n),
        .cycle                     (cycle),
        .lookup_valid              (lookup_valid),
        .lookup_ready              (lookup_ready),
        .lookup_descriptor         (lookup_descriptor),
        .lookup_key                (lookup_key),
        .queue_command_valid       (queue_command_valid),
        .queue_command_ready       (queue_command_ready),
        .queue_command_move        (queue_command_move),
        .queue_command_descriptor  (queue_command_descriptor),
        .queue_command_context     (queue_command_context),
        .queue_command_old_context (queue_command_old_context),
        .context_nonempty          (context_nonempty),
        .queue_emptied             (queue_emptied),
        .queue_emptied_context     (queue_emptied_context),
        .port_command_valid        (port_command_valid),
        .port_command_ready        (port_command_ready),
        .port_command_kind         (port_command_kind),
        .port_command_context      (port_command_context),
        .port_command_key          (port_command_key),
        .port_command_generation   (port_command_generation),
        .port_command_binding      (port_command_binding),
        .context_event_valid       (context_event_valid),
        .context_event_ready       (context_event_ready),
        .context_event_kind        (context_event_kind),
        .context_event_context     (context_event_context),
        .context_event_generation  (context_event_generation),
        .port_up                   (port_up),
        .port_cause                (port_cause),
        .port_enable               (port_enable),
        .idle_time                 (idle_time),
        .tick                      (tick),
        .snapshot_request          (snapshot_request),
        .snapshot_done             (snapshot_done),
        .queue_hold_request        (queue_hold_request),
        .queue_hold_acknowledge    (queue_hold_acknowledge),
        .queue_snapshot_start      (queue_snapshot_start),
        .queue_snapshot_done       (queue_snapshot_done),
        .free_count                (free_count),
        .waiting_count             (waiting_count),
        .trace_valid               (trace_valid),
        .trace_record              (trace_record)
    );

    // ------------------------------------------------------------------------
    // Trace file and record counts
    // ------------------------------------------------------------------------
    reg [8*64-1:0] trace_name;
    integer trace_file;
    integer errors = 0;
    integer kept_migrations = 0;
    integer kind_count [0:31];
    reg     move_out_pending [0:CONTEXTS-1];
    integer reason_count [0:15];
    integer early_reuse = 0;
    integer k;

    task automatic write_record;
        input [4:0]  kind;
        input [31:0] stamp;
        input [70:0] payload;
        $fwrite(trace_file, "%027x\n", {kind, stamp, payload});
    endtask

    always @(posedge clock)
        if (reset_n && trace_valid) begin
            if (^trace_record === 1'bx) begin
                $display("ERROR: unknown bits in record %027x at cycle %0d", trace_record, cycle);
                errors = errors + 1;
            end
            $fwrite(trace_file, "%027x\n", trace_record);
            kind_count[trace_record[107:103]] = kind_count[trace_record[107:103]] + 1;
            if (trace_record[107:103] == 5'h07 && trace_record[70:62] == trace_record[61:53])
                kept_migrations = kept_migrations + 1;
            if (trace_record[107:103] == 5'h07) begin
                if (move_out_pending[trace_record[61:53]] && trace_record[70:62] != trace_record[61:53])
                    early_reuse = early_reuse + 1;
                move_out_pending[trace_record[70:62]] = 1'b1;
            end
            if (trace_record[107:103] == 5'h01 && move_out_pending[trace_record[27:19]])
                early_reuse = early_reuse + 1;
            case (trace_record[107:103])
                5'h03: reason_count[trace_record[27:25]] = reason_count[trace_record[27:25]] + 1;
                5'h05: reason_count[8 + trace_record[19:18]] = reason_count[8 + trace_record[19:18]] + 1;
                5'h06: reason_count[12 + trace_record[61:60]] = reason_count[12 + trace_record[61:60]] + 1;
                default: ;
            endcase
        end

    always @(posedge clock)
        if (reset_n && (trace_valid === 1'bx || lookup_ready === 1'bx
                        || queue_command_valid === 1'bx || ^port_command_valid === 1'bx
                        || ^context_event_ready === 1'bx || queue_hold_request === 1'bx)) begin
            $display("ERROR: unknown control output at cycle %0d", cycle);
            errors = errors + 1;
        end

    // ------------------------------------------------------------------------
    // Request queue model
    // ------------------------------------------------------------------------
    integer free_ring   [0:DESCRIPTORS-1];
    integer ring_read  = 0;
    integer ring_write = 0;
    integer queue_next  [0:DESCRIPTORS-1];
    integer queue_head  [0:CONTEXTS-1];
    integer queue_tail  [0:CONTEXTS-1];
    integer queue_count [0:CONTEXTS-1];
    integer completed = 0;
    integer moved;
    integer following;
    integer d;
    integer old_context;
    integer new_context;

    reg [31:0] queue_random = 32'h0BAD_5EED;

    always @(posedge clock) begin
        queue_random        <= next_random(queue_random);
        port_command_ready  <= {queue_random[12:10] != 3'd0, queue_random[9:7] != 3'd0,
                                queue_random[6:5] != 2'd0, queue_random[4:3] != 2'd0};
    end

    task queue_append;
        input integer context_number;
        input integer descriptor;
        begin
            queue_next[descriptor] = -1;
            if (queue_count[context_number] == 0)
                queue_head[context_number] = descriptor;
            else
                queue_next[queue_tail[context_number]] = descriptor;
            queue_tail[context_number]  = descriptor;
            queue_count[context_number] = queue_count[context_number] + 1;
            context_nonempty[context_number] <= 1'b1;
        end
    endtask

    // A move takes the queues move_cost cycles per request before the next
    // command, as the queue unit walks the moved list.
    integer move_cost = 1;
    integer move_hold = 0;

    always @(posedge clock) begin
        if (reset_n && queue_command_valid && queue_command_ready) begin
            if (!queue_command_move) begin
                queue_append(queue_command_context, queue_command_descriptor);
                write_record(5'h08, cycle, {queue_command_descriptor, queue_command_context,
                                           queue_count[queue_command_context][11:0], 39'd0});
            end else begin
                old_context = queue_command_old_context;
                new_context = queue_command_context;
                if (old_context != new_context) begin
                    d = queue_head[old_context];
                    moved = queue_count[old_context];
                    queue_count[old_context] = 0;
                    context_nonempty[old_context] <= 1'b0;
                    while (moved > 0) begin
                        write_record(5'h09, cycle, {d[10:0], old_context[8:0], new_context[8:0], 42'd0});
                        following = queue_next[d];
                        queue_append(new_context, d);
                        d = following;
                        moved = moved - 1;
                    end
                end else begin
                    d = queue_head[old_context];
                    moved = queue_count[old_context];
                    while (moved > 0) begin
                        write_record(5'h09, cycle, {d[10:0], old_context[8:0], new_context[8:0], 42'd0});
                        d = queue_next[d];
                        moved = moved - 1;
                    end
                end
                move_out_pending[old_context] = 1'b0;
                move_hold = queue_count[new_context] * move_cost + 2;
            end
        end
        // the queues stall while a FAILED is taken, so hits on that context
        // are still in flight when its first RELEASE commits
        for (k = 0; k < 4; k = k + 1)
            if (context_event_valid[k] && context_event_ready[k]
                    && context_event_kind[2*k +: 2] == 2'd3 && move_hold < 24)
                move_hold = 24;
        if (move_hold > 0)
            move_hold = move_hold - 1;
        queue_command_ready <= move_hold == 0 && queue_random[2:0] != 3'd0;
    end

    // ------------------------------------------------------------------------
    // Packet pipeline model: connect, retire, halt, fail
    // ------------------------------------------------------------------------
    localparam EVENT_CONNECTED = 2'd0;
    localparam EVENT_HALT_DONE = 2'd1;
    localparam EVENT_FAILED    = 2'd3;
    localparam NEVER           = 32'h7FFF_FFFF;

    reg     event_pending   [0:CONTEXTS-1];
    reg [1:0] event_type    [0:CONTEXTS-1];
    reg [1:0] event_port    [0:CONTEXTS-1];
    reg [7:0] event_generation [0:CONTEXTS-1];
    integer event_due       [0:CONTEXTS-1];
    reg     connected       [0:CONTEXTS-1];
    reg [1:0] context_port  [0:CONTEXTS-1];
    reg [31:0] bound_key    [0:CONTEXTS-1];
    reg [1:0] fail_plan     [0:CONTEXTS-1];
    integer fail_time       [0:CONTEXTS-1];
    integer retire_due      [0:CONTEXTS-1];
    reg     event_offered   [0:CONTEXTS-1];
    reg [31:0] descriptor_key [0:DESCRIPTORS-1];
    reg [3:0] offer_made = 4'd0;
    reg       fail_enable = 1'b0;
    reg       fail_next   = 1'b0;
    reg       retire_hold = 1'b0;
    reg [31:0] fail_random = 32'h7F4A_7C15;
    integer event_scan = 0;
    integer command_port;
    integer command_context;
    integer down_context;
    integer event_port_index;
    integer event_context;
    integer event_step;
    integer retire_choice;
    integer retire_context;
    integer retire_descriptor;
    integer retire_step;
    integer snapshot_context;
    integer drop_count = 0;
    integer failed_count = 0;
    reg     retire_failed;

    // A HALT_DONE sent again on each port for a binding since freed, once
    // its context halts a newer binding or after a long wait.
    reg       stale_valid      [0:3];
    reg       stale_offered    [0:3];
    reg [8:0] stale_context    [0:3];
    reg [7:0] stale_generation [0:3];
    integer   stale_due        [0:3];
    integer   stale_sent = 0;
    integer   stale_halting = 0;
    reg [3:0] port_was = 4'hF;

    // commands
    always @(posedge clock)
        if (reset_n && |(port_command_valid & port_command_ready)) begin
            command_port = port_command_valid[1] ? 1 : port_command_valid[2] ? 2
                       : port_command_valid[3] ? 3 : 0;
            command_context = port_command_context;
            if (!port_up[command_port]) begin
                // a port that is down drops every command
            end else if (port_command_kind == 2'd0) begin
                if (move_out_pending[command_context]) begin
                    $display("ERROR: CONNECT of context %0d at cycle %0d before its old queue moved",
                             command_context, cycle);
                    errors = errors + 1;
                end
                fail_random = next_random(fail_random);
                fail_plan[command_context]      = fail_next ? 2'd1
                                                : !fail_enable || fail_random[3:0] != 4'd0 ? 2'd0
                                                : fail_random[4] ? 2'd1 : 2'd2;
                fail_next = 1'b0;
                event_pending[command_context]  = 1'b1;
                event_type[command_context]     = fail_plan[command_context] == 2'd1 ? EVENT_FAILED
                                                                                    : EVENT_CONNECTED;
                event_port[command_context]     = command_port;
                event_generation[command_context] = port_command_generation;
                event_due[command_context]      = cycle + 40 + (command_context % 7) * 3;
                fail_time[command_context]      = fail_plan[command_context] == 2'd1
                                                ? cycle + 30 : NEVER;
                context_port[command_context]   = command_port;
                bound_key[command_context]      = port_command_key;
                connected[command_context]      = 1'b0;
            end else if (port_command_kind == 2'd1) begin
                if (queue_count[command_context] != 0) begin
                    $display("ERROR: HALT of context %0d with %0d queued", command_context, queue_count[command_context]);
                    errors = errors + 1;
                end
                event_pending[command_context]  = 1'b1;
                event_type[command_context]     = EVENT_HALT_DONE;
                event_port[command_context]     = command_port;
                event_generation[command_context] = port_command_generation;
                event_due[command_context]      = cycle + 400;
                fail_time[command_context]      = NEVER;
                connected[command_context]      = 1'b0;
            end else begin
                drop_count = drop_count + 1;
                if (event_port[command_context] == command_port)
                    event_pending[command_context] = 1'b0;
                if (context_port[command_context] == command_port) begin
                    connected[command_context] = 1'b0;
                    fail_time[command_context] = NEVER;
                end
            end
        end

    // a FREE from an event must belong to the HALT that was answered
    always @(posedge clock)
        if (reset_n && trace_valid && trace_record[107:103] == 5'h06 && trace_record[61:60] != 2'd2
                && event_pending[trace_record[70:62]]
                && event_type[trace_record[70:62]] == EVENT_HALT_DONE) begin
            $display("ERROR: FREE of context %0d at cycle %0d while its HALT is outstanding",
                     trace_record[70:62], cycle);
            errors = errors + 1;
        end

    // a port that goes down forgets its contexts
    always @(posedge clock) begin
        port_was <= port_up;
        if (port_was != port_up)
            for (down_context = 0; down_context < CONTEXTS; down_context = down_context + 1)
                if (port_was[context_port[down_context]] && !port_up[context_port[down_context]]) begin
                    connected[down_context] = 1'b0;
                    fail_time[down_context] = NEVER;
                    if (event_port[down_context] == context_port[down_context])
                        event_pending[down_context] = 1'b0;
                end
    end

    // events, one per port
    always @(posedge clock) begin
        for (event_port_index = 0; event_port_index < 4; event_port_index = event_port_index + 1)
            if (context_event_valid[event_port_index] && context_event_ready[event_port_index]
                    && stale_offered[event_port_index]) begin
                stale_offered[event_port_index] = 1'b0;
                stale_valid[event_port_index]   = 1'b0;
                stale_sent = stale_sent + 1;
            end else if (context_event_valid[event_port_index] && context_event_ready[event_port_index]) begin
                event_context = context_event_context[9*event_port_index +: 9];
                event_offered[event_context] = 1'b0;
                fail_random = next_random(fail_random);
                if (event_pending[event_context] && event_type[event_context] == EVENT_HALT_DONE
                        && !stale_valid[event_port_index] && fail_random[0]) begin
                    stale_valid[event_port_index]      = 1'b1;
                    stale_context[event_port_index]    = event_context;
                    stale_generation[event_port_index] = event_generation[event_context];
                    stale_due[event_port_index]        = cycle + 20000;
                end
                if (event_pending[event_context] && event_type[event_context] == EVENT_FAILED)
                    failed_count = failed_count + 1;
                if (event_pending[event_context] && event_type[event_context] == EVENT_CONNECTED) begin
                    connected[event_context]  = 1'b1;
                    retire_due[event_context] = cycle + 20;
                    if (fail_plan[event_context] == 2'd2) begin
                        // DATA reaches the retry limit a little later
                        event_type[event_context] = EVENT_FAILED;
                        event_due[event_context]  = cycle + 30 + (event_context % 5) * 4;
                        fail_time[event_context]  = event_due[event_context];
                    end else begin
                        event_pending[event_context] = 1'b0;
                    end
                end else begin
                    event_pending[event_context] = 1'b0;
                end
            end
        // an offered event stays until taken
        for (event_port_index = 0; event_port_index < 4; event_port_index = event_port_index + 1)
            if (context_event_valid[event_port_index] && context_event_ready[event_port_index])
                context_event_valid[event_port_index] <= 1'b0;
        for (event_step = 0; event_step < 16; event_step = event_step + 1) begin
            event_context = (event_scan + event_step) % CONTEXTS;
            event_port_index = event_port[event_context];
            // FAILED is reported once the queue has been completed
            if (event_pending[event_context] && event_due[event_context] <= cycle && !event_offered[event_context]
                    && !(event_type[event_context] == EVENT_FAILED && queue_count[event_context] != 0)
                    && (!context_event_valid[event_port_index] || context_event_ready[event_port_index])
                    && !offer_made[event_port_index]) begin
                offer_made[event_port_index] = 1'b1;
                event_offered[event_context] = 1'b1;
                context_event_valid[event_port_index] <= 1'b1;
                context_event_kind[2*event_port_index +: 2] <= event_type[event_context];
                context_event_context[9*event_port_index +: 9] <= event_context;
                context_event_generation[8*event_port_index +: 8] <= event_generation[event_context];
            end
        end
        for (event_port_index = 0; event_port_index < 4; event_port_index = event_port_index + 1)
            if (stale_valid[event_port_index] && !stale_offered[event_port_index]
                    && (stale_due[event_port_index] <= cycle
                        || (event_pending[stale_context[event_port_index]]
                            && event_type[stale_context[event_port_index]] == EVENT_HALT_DONE
                            && event_generation[stale_context[event_port_index]]
                               != stale_generation[event_port_index]))
                    && !offer_made[event_port_index]
                    && port_up[event_port_index]
                    && (!context_event_valid[event_port_index] || context_event_ready[event_port_index])) begin
                offer_made[event_port_index]    = 1'b1;
                stale_offered[event_port_index] = 1'b1;
                event_context = stale_context[event_port_index];
                if (event_pending[event_context] && event_type[event_context] == EVENT_HALT_DONE)
                    stale_halting = stale_halting + 1;
                context_event_valid[event_port_index] <= 1'b1;
                context_event_kind[2*event_port_index +: 2] <= EVENT_HALT_DONE;
                context_event_context[9*event_port_index +: 9] <= event_context;
                context_event_generation[8*event_port_index +: 8] <= stale_generation[event_port_index];
            end
        offer_made = 4'd0;
        event_scan <= (event_scan + 16) % CONTEXTS;
    end

    // Retire one request per cycle from a connected context. A failed
    // context completes every request it holds with status 2.
    reg [8:0] retire_scan = 9'd0;
    always @(posedge clock) begin
        queue_emptied <= 1'b0;
        if (reset_n && !queue_hold_request) begin
            retire_choice = -1;
            for (retire_step = 0; retire_step < 8; retire_step = retire_step + 1) begin
                retire_context = (retire_scan + retire_step) % CONTEXTS;
                if (retire_choice < 0 && queue_count[retire_context] != 0
                        && port_up[context_port[retire_context]]
                        && (fail_time[retire_context] <= cycle
                            || (connected[retire_context] && retire_due[retire_context] <= cycle
                                && !retire_hold))
                        && !(queue_command_valid && queue_command_ready
                             && (queue_command_context == retire_context
                                 || (queue_command_move && queue_command_old_context == retire_context))))
                    retire_choice = retire_context;
            end
            retire_scan <= (retire_scan + 8) % CONTEXTS;
            if (retire_choice >= 0) begin
                retire_context = retire_choice;
                retire_failed = fail_time[retire_context] <= cycle;
                retire_descriptor = queue_head[retire_context];
                if (descriptor_key[retire_descriptor] != bound_key[retire_context]) begin
                    $display("ERROR: context %0d sent descriptor %0d of key %h, its binding is for key %h",
                             retire_context, retire_descriptor, descriptor_key[retire_descriptor],
                             bound_key[retire_context]);
                    errors = errors + 1;
                end
                queue_head[retire_context]  = queue_next[retire_descriptor];
                queue_count[retire_context] = queue_count[retire_context] - 1;
                context_nonempty[retire_context] <= queue_count[retire_context] != 0;
                queue_emptied                    <= queue_count[retire_context] == 0;
                queue_emptied_context            <= retire_context[8:0];
                retire_due[retire_context]  = cycle + 6;
                completed = completed + 1;
                free_ring[ring_write % DESCRIPTORS] = retire_descriptor;
                ring_write = ring_write + 1;
                write_record(5'h0A, cycle, {retire_descriptor[10:0], retire_context[8:0], 5'd0, retire_descriptor[10:0],
                                           retire_failed ? 4'd2 : 4'd0,
                                           queue_count[retire_context][11:0], 19'd0});
            end
        end
    end

    // hold and queue snapshot
    always @(posedge clock) begin
        queue_hold_acknowledge <= queue_hold_request && !queue_command_valid;
        queue_snapshot_done    <= 1'b0;
        if (queue_snapshot_start) begin
            for (snapshot_context = 0; snapshot_context < CONTEXTS; snapshot_context = snapshot_context + 1)
                if (queue_count[snapshot_context] != 0)
                    write_record(5'h14, cycle, {snapshot_context[8:0], queue_count[snapshot_context][11:0], 50'd0});
            queue_snapshot_done <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    integer request_key [0:REQUESTS-1];
    integer request_next = 0;
    integer request_total = 0;

    // keys 0 to 15 share one bucket, the rest are spread
    function [31:0] key_of;
        input integer index;
        reg [31:0] base;
        begin
            if (index < 16) begin
                base   = {10'd0, index[9:0], 12'd0} ^ 32'h5A00_0000;
                key_of = {base[31:10], 10'h155 ^ base[19:10] ^ base[29:20]
                                       ^ {8'd0, base[31:30]}};
            end else begin
                key_of = (index * 32'h9E37_79B9) ^ 32'h0C0F_FEE0;
            end
        end
    endfunction

    always @(posedge clock)
        if (reset_n) begin
            if (lookup_valid && lookup_ready) begin
                lookup_valid <= 1'b0;
                request_next = request_next + 1;
            end
            if (request_next < request_total && ring_read < ring_write
                    && (!lookup_valid || lookup_ready)) begin
                lookup_valid      <= 1'b1;
                lookup_descriptor <= free_ring[ring_read % DESCRIPTORS];
                lookup_key        <= request_key[request_next];
                descriptor_key[free_ring[ring_read % DESCRIPTORS]] = request_key[request_next];
                ring_read = ring_read + 1;
            end
        end

    task add_requests;
        input integer count;
        input integer first_key;
        input integer key_span;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                random_state = next_random(random_state);
                request_key[request_total] = key_of(first_key + random_state % key_span);
                request_total = request_total + 1;
            end
        end
    endtask

    // every key once in turn, so each holds the same share of the queue
    task add_round;
        input integer count;
        input integer first_key;
        input integer key_span;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                request_key[request_total] = key_of(first_key + n % key_span);
                request_total = request_total + 1;
            end
        end
    endtask

    task wait_requests_out;
        begin
            while (request_next < request_total)
                @(posedge clock);
        end
    endtask

    task wait_quiet;
        input integer limit;
        integer start;
        begin
            start = cycle;
            while ((completed < request_total || free_count != CONTEXTS || waiting_count != 0)
                   && cycle - start < limit)
                @(posedge clock);
        end
    endtask

    task take_snapshot;
        begin
            @(negedge clock) snapshot_request = 1'b1;
            @(negedge clock) snapshot_request = 1'b0;
            while (!snapshot_done)
                @(posedge clock);
        end
    endtask

    task set_port;
        input integer port_number;
        input         up;
        begin
            @(negedge clock);
            port_up[port_number] = up;
            port_cause[3*port_number +: 3] = up ? 3'd4 : 3'd1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer seed_value;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            trace_name = "trace.txt";
        if ($value$plusargs("seed=%d", seed_value)) begin
            random_state = random_state ^ (seed_value * 32'h2545_F491);
            queue_random = queue_random ^ (seed_value * 32'h6A09_E667);
        end
        trace_file = $fopen(trace_name, "w");
        $fdisplay(trace_file, "# configuration 0x%h", {DESCRIPTORS[15:0], CONTEXTS[15:0]});
        for (k = 0; k < 4; k = k + 1) begin
            stale_valid[k] = 1'b0; stale_offered[k] = 1'b0;
        end
        for (k = 0; k < 32; k = k + 1) kind_count[k] = 0;
        for (k = 0; k < 16; k = k + 1) reason_count[k] = 0;
        for (k = 0; k < DESCRIPTORS; k = k + 1) free_ring[k] = k;
        ring_write = DESCRIPTORS;
        for (k = 0; k < CONTEXTS; k = k + 1) begin
            queue_count[k] = 0; queue_head[k] = 0; queue_tail[k] = 0;
            event_pending[k] = 1'b0; event_type[k] = 2'd0; event_port[k] = 2'd0;
            event_due[k] = 0; connected[k] = 1'b0; context_port[k] = 2'd0; retire_due[k] = 0;
            event_offered[k] = 1'b0; event_generation[k] = 8'd0; bound_key[k] = 32'd0;
            fail_plan[k] = 2'd0; fail_time[k] = NEVER; move_out_pending[k] = 1'b0;
        end

        repeat (5) @(negedge clock);
        reset_n = 1'b1;

        // one bucket first: four binds, then full-bucket waits and hits
        add_requests(40, 0, 8);
        wait_requests_out;

        // spread traffic with a snapshot in the middle
        add_requests(800, 16, KEYS - 16);
        repeat (3000) @(posedge clock);
        take_snapshot;
        wait_requests_out;
        wait_quiet(60000);

        // a port lost under load, then every port lost for a while
        add_requests(600, 0, KEYS);
        repeat (1500) @(posedge clock);
        set_port(2, 1'b0);
        repeat (4000) @(posedge clock);
        set_port(0, 1'b0);
        set_port(1, 1'b0);
        set_port(3, 1'b0);
        add_requests(60, 16, KEYS - 16);
        repeat (3000) @(posedge clock);
        take_snapshot;
        set_port(1, 1'b1);
        repeat (2000) @(posedge clock);
        set_port(0, 1'b1);
        set_port(2, 1'b1);
        set_port(3, 1'b1);
        wait_requests_out;
        wait_quiet(100000);

        // a second burst on the crowded bucket, idle release throughout,
        // with CONNECT and DATA failing on some bindings
        fail_enable = 1'b1;
        add_requests(400, 0, 16);
        wait_requests_out;
        add_requests(800, 16, 24);
        wait_requests_out;
        wait_quiet(100000);
        fail_enable = 1'b0;

        // requests stream at a binding whose CONNECT fails
        fail_next = 1'b1;
        add_requests(1, 40, 1);
        while (!(context_event_valid[0] && context_event_kind[1:0] == 2'd3)
               && !(context_event_valid[1] && context_event_kind[3:2] == 2'd3)
               && !(context_event_valid[2] && context_event_kind[5:4] == 2'd3)
               && !(context_event_valid[3] && context_event_kind[7:6] == 2'd3))
            @(posedge clock);
        add_requests(40, 40, 1);
        wait_requests_out;
        wait_quiet(100000);

        // Nearly every context holds a long queue when port 0 is lost, so
        // the migrations take contexts whose own queues have not moved yet.
        retire_hold = 1'b1;
        move_cost   = 6;
        add_round(6 * ROUND_KEYS, KEYS, ROUND_KEYS);
        wait_requests_out;
        repeat (400) @(posedge clock);
        set_port(0, 1'b0);
        retire_hold = 1'b0;
        repeat (3000) @(posedge clock);
        set_port(0, 1'b1);
        wait_quiet(200000);
        move_cost = 1;

        // more targets than contexts, with a loss once the pool is empty
        add_requests(1200, KEYS, WIDE_KEYS);
        while (free_count != 0 && request_next < request_total)
            @(posedge clock);
        $display("port 1 lost at cycle %0d with %0d contexts free, %0d requests looked up",
                 cycle, free_count, request_next);
        set_port(1, 1'b0);
        repeat (1500) @(posedge clock);
        set_port(1, 1'b1);
        wait_requests_out;
        wait_quiet(200000);
        repeat (2000) @(posedge clock);

        // ---------------------------------------------------------------
        // Checks
        // ---------------------------------------------------------------
        if (completed != request_total) begin
            $display("ERROR: %0d of %0d requests completed", completed, request_total);
            errors = errors + 1;
        end
        if (free_count != CONTEXTS || waiting_count != 0) begin
            $display("ERROR: free %0d waiting %0d at the end", free_count, waiting_count);
            errors = errors + 1;
        end
        if (early_reuse == 0) begin
            $display("ERROR: no context was taken again before its old queue moved");
            errors = errors + 1;
        end
        if (kept_migrations == 0) begin
            $display("ERROR: no migration kept its context");
            errors = errors + 1;
        end
        if (kind_count[5'h01] == 0 || kind_count[5'h02] == 0 || kind_count[5'h04] == 0
                || kind_count[5'h06] == 0 || kind_count[5'h07] == 0 || kind_count[5'h0C] < 10
                || kind_count[5'h10] != 2 || kind_count[5'h16] != 2 || reason_count[0] == 0
                || reason_count[1] == 0 || reason_count[2] == 0 || reason_count[3] == 0
                || reason_count[4] == 0 || reason_count[14] == 0 || kind_count[5'h0F] == 0
                || stale_halting == 0) begin
            $display("ERROR: a case was not reached");
            errors = errors + 1;
        end
        $display("requests %0d completed %0d drops %0d", request_total, completed, drop_count);
        $display("BIND %0d HIT %0d WAIT %0d/%0d/%0d/%0d/%0d RELEASE %0d ABORT %0d/%0d/%0d",
                 kind_count[1], kind_count[2], reason_count[0], reason_count[1], reason_count[2],
                 reason_count[3], reason_count[4], kind_count[4], reason_count[8], reason_count[9],
                 reason_count[10]);
        $display("FREE %0d/%0d/%0d MIGRATE %0d (%0d kept, %0d onto an unmoved queue) LINK %0d",
                 reason_count[12], reason_count[13], reason_count[14], kind_count[7], kept_migrations,
                 early_reuse, kind_count[5'h0C]);
        $display("FAILED %0d of %0d reported SNAP_ENTRY %0d SNAP_WAIT %0d",
                 kind_count[5'h0F], failed_count, kind_count[5'h13], kind_count[5'h15]);
        $display("stale HALT_DONE %0d, %0d of them while a newer HALT was outstanding",
                 stale_sent, stale_halting);
        $fclose(trace_file);
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED (%0d errors)", errors);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("TEST FAILED (time limit)");
        $finish;
    end

endmodule
