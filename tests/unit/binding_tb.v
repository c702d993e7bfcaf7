// ============================================================================
// binding_tb.v : binding core with request queues, self-checking
// ============================================================================
`timescale 1ns/1ps
module binding_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam CONTEXTS      = `DCI_CONTEXTS;
    localparam DESCRIPTORS   = 2048;
    localparam PORTS         = 4;
    localparam MAX_REQUESTS  = 262144;
    localparam MAX_KEYS      = 16384;
    localparam PLAN_SLOTS    = 524288;
    localparam RING          = 8192;
    localparam LINK_SLOTS    = 64;
    localparam TARGETS       = 64;
    localparam WINDOW        = 16;
    localparam DRAIN_LIMIT   = 400000;
    localparam HELD_ROUNDS   = 128;

    // Migration must end 98 us after the port falls, which leaves 2 us of
    // the 100 us bound for detection in the link monitor.
    localparam MIGRATION_LIMIT = 4900;

    parameter TICK_CYCLES = 50;

    localparam [4:0] KIND_BIND       = 5'h01;
    localparam [4:0] KIND_HIT        = 5'h02;
    localparam [4:0] KIND_WAIT       = 5'h03;
    localparam [4:0] KIND_RELEASE    = 5'h04;
    localparam [4:0] KIND_ABORT      = 5'h05;
    localparam [4:0] KIND_FREE       = 5'h06;
    localparam [4:0] KIND_MIGRATE    = 5'h07;
    localparam [4:0] KIND_ENQUEUE    = 5'h08;
    localparam [4:0] KIND_MOVE       = 5'h09;
    localparam [4:0] KIND_COMPLETE   = 5'h0A;
    localparam [4:0] KIND_LINK       = 5'h0C;
    localparam [4:0] KIND_FAILED     = 5'h0F;
    localparam [4:0] KIND_SNAP_BEGIN = 5'h10;
    localparam [4:0] KIND_SNAP_END   = 5'h16;

    localparam [1:0] COMMAND_CONNECT = 2'd0;
    localparam [1:0] COMMAND_HALT    = 2'd1;
    localparam [1:0] COMMAND_DROP    = 2'd2;

    localparam [1:0] SEND_NEXT = 2'd0;
    localparam [1:0] REWIND    = 2'd2;

    // request progress flags
    localparam POSTED    = 0;
    localparam LOOKED_UP = 1;
    localparam COMMITTED = 2;
    localparam ENQUEUED  = 3;
    localparam RETIRED   = 4;
    localparam COMPLETED = 5;
    localparam WAITING   = 6;

    // ------------------------------------------------------------------------
    // Clock, reset, cycle counter and tick
    // ------------------------------------------------------------------------
    reg        clock   = 1'b0;
    reg        reset_n = 1'b0;
    reg [31:0] cycle   = 32'd0;
    reg        tick    = 1'b0;
    integer    tick_count = 0;

    always #10 clock = ~clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle      <= 32'd0;
            tick       <= 1'b0;
            tick_count <= 0;
        end else begin
            cycle      <= cycle + 32'd1;
            tick_count <= (tick_count == TICK_CYCLES - 1) ? 0 : tick_count + 1;
            tick       <= tick_count == TICK_CYCLES - 1;
        end
    end

    // ------------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------------
    reg          post_valid          = 1'b0;
    reg  [15:0]  post_tag            = 16'd0;
    reg  [31:0]  post_key            = 32'd0;
    reg  [22:0]  post_host_address   = 23'd0;
    reg  [12:0]  post_length         = 13'd0;
    reg  [31:0]  post_remote_address = 32'd0;
    wire [11:0]  credits;
    reg          doorbell            = 1'b0;
    wire         completion_valid;
    reg          completion_ready    = 1'b0;
    wire [15:0]  completion_tag;
    wire [3:0]   completion_status;

    // ------------------------------------------------------------------------
    // Links, configuration and snapshot
    // ------------------------------------------------------------------------
    reg  [3:0]   port_up          = 4'hF;
    reg  [11:0]  port_cause       = {4{3'd4}};
    reg  [3:0]   port_enable      = 4'hF;
    reg  [15:0]  idle_time        = 16'd4;
    reg          snapshot_request = 1'b0;
    wire         snapshot_done;
    wire [9:0]   free_count;
    wire [11:0]  waiting_count;

    wire [3:0]   port_live = port_up & port_enable;
    wire [3:0]   held_live;

    // ------------------------------------------------------------------------
    // Between the units
    // ------------------------------------------------------------------------
    wire          lookup_valid;
    wire          lookup_ready;
    wire [10:0]   lookup_descriptor;
    wire [31:0]   lookup_key;
    wire          queue_command_valid;
    wire          queue_command_ready;
    wire          queue_command_move;
    wire [10:0]   queue_command_descriptor;
    wire [8:0]    queue_command_context;
    wire [8:0]    queue_command_old_context;
    wire          queue_offer_valid;
    wire          queue_offer_ready;
    wire [CONTEXTS-1:0] context_nonempty;
    wire                queue_emptied;
    wire [8:0]          queue_emptied_context;
    wire [CONTEXTS-1:0] context_unsent;
    wire          queue_hold_request;
    wire          queue_hold_acknowledge;
    wire          queue_snapshot_start;
    wire          queue_snapshot_done;

    wire [3:0]    port_command_valid;
    wire [3:0]    port_command_ready;
    wire [1:0]    port_command_kind;
    wire [8:0]    port_command_context;
    wire [31:0]   port_command_key;
    wire [7:0]    port_command_generation;
    wire [31:0]   port_command_binding;
    wire [3:0]    context_event_valid;
    wire [3:0]    context_event_ready;
    wire [7:0]    context_event_kind;
    wire [35:0]   context_event_context;
    wire [31:0]   context_event_generation;

    wire [3:0]    port_request_valid;
    wire [3:0]    port_request_ready;
    wire [7:0]    port_request_operation;
    wire [35:0]   port_request_context;
    wire [15:0]   port_request_status;
    wire [3:0]    port_response_valid;
    wire          port_response_found;
    wire          port_response_last;
    wire [10:0]   port_response_descriptor;
    wire [15:0]   port_response_tag;
    wire [31:0]   port_response_key;
    wire [22:0]   port_response_host_address;
    wire [12:0]   port_response_length;
    wire [31:0]   port_response_remote_address;

    wire          core_trace_valid;
    wire [107:0]  core_trace_record;
    wire          queue_trace_valid;
    wire [107:0]  queue_trace_record;

    // queue command port, shut by the in_flight scenario
    reg           queue_command_shut = 1'b0;

    assign queue_offer_valid   = queue_command_valid && !queue_command_shut;
    assign queue_command_ready = queue_offer_ready && !queue_command_shut;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    request_queues #(
        .CONTEXTS     (CONTEXTS),
        .CONTEXT_BITS (9),
        .DESCRIPTORS  (DESCRIPTORS)
    ) queues (
        .clock                        (clock),
        .reset_n                      (reset_n),
        .cycle                        (cycle),
        .post_valid                   (post_valid),
        .post_tag                     (post_tag),
        .post_key                     (post_key),
        .post_host_address            (post_host_address),
        .post_length                  (post_length),
        .post_remote_address          (post_remote_address),
        .credits                      (credits),
        .doorbell                     (doorbell),
        .lookup_valid                 (lookup_valid),
        .lookup_ready                 (lookup_ready),
        .lookup_descriptor            (lookup_descriptor),
        .lookup_key                   (lookup_key),
        .queue_command_valid          (queue_offer_valid),
        .queue_command_ready          (queue_offer_ready),
        .queue_command_move           (queue_command_move),
        .queue_command_descriptor     (queue_command_descriptor),
        .queue_command_context        (queue_command_context),
        .queue_command_old_context    (queue_command_old_context),
        .context_nonempty             (context_nonempty),
        .queue_emptied                (queue_emptied),
        .queue_emptied_context        (queue_emptied_context),
        .context_unsent               (context_unsent),
        .port_request_valid           (port_request_valid),
        .port_request_ready           (port_request_ready),
        .port_request_operation       (port_request_operation),
        .port_request_context         (port_request_context),
        .port_request_status          (port_request_status),
        .port_response_valid          (port_response_valid),
        .port_response_found          (port_response_found),
        .port_response_last           (port_response_last),
        .port_response_descriptor     (port_response_descriptor),
        .port_response_tag            (port_response_tag),
        .port_response_key            (port_response_key),
        .port_response_host_address   (port_response_host_address),
        .port_response_length         (port_response_length),
        .port_response_remote_address (port_response_remote_address),
        .completion_valid             (completion_valid),
        .completion_ready             (completion_ready),
        .completion_tag               (completion_tag),
        .completion_status            (completion_status),
        .hold_request                 (queue_hold_request),
        .hold_acknowledge             (queue_hold_acknowledge),
        .snapshot_start               (queue_snapshot_start),
        .snapshot_done                (queue_snapshot_done),
        .trace_valid                  (queue_trace_valid),
        .trace_record                 (queue_trace_record)
    );

    binding_core #(
        .CONTEXTS     (CONTEXTS),
        .CONTEXT_BITS (9)
    ) core (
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
        .port_live                 (held_live),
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
        .trace_valid               (core_trace_valid),
        .trace_record              (core_trace_record)
    );

    // ------------------------------------------------------------------------
    // Packet pipeline models
    // ------------------------------------------------------------------------
    reg  [7:0]   command_stall = 8'd20;
    reg  [15:0]  connect_delay = 16'd60;
    reg  [15:0]  retire_delay  = 16'd120;
    reg  [15:0]  halt_delay    = 16'd60;
    reg  [7:0]   halt_align    = 8'd0;
    reg          halt_fail     = 1'b0;
    reg          halt_pause    = 1'b0;
    reg          retire_pause  = 1'b0;
    reg  [9:0]   rewind_rate   = 10'd0;
    reg  [9:0]   fail_rate     = 10'd0;
    reg  [255:0] listed_keys     = 256'd0;
    reg  [7:0]   listed_valid    = 8'd0;
    reg  [31:0]  seed          = 32'd1;

    wire [127:0] model_errors;
    wire [127:0] model_rewinds;

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : pipeline
            binding_port_model #(
                .PORT     (port),
                .CONTEXTS (CONTEXTS)
            ) model (
                .clock                    (clock),
                .reset_n                  (reset_n),
                .cycle                    (cycle),
                .seed                     (seed),
                .live                     (held_live[port]),
                .command_stall            (command_stall),
                .connect_delay            (connect_delay),
                .retire_delay             (retire_delay),
                .halt_delay               (halt_delay),
                .halt_align               (halt_align),
                .halt_fail                (halt_fail),
                .halt_pause               (halt_pause),
                .retire_pause             (retire_pause),
                .rewind_rate              (rewind_rate),
                .fail_rate                (fail_rate),
                .listed_keys                (listed_keys),
                .listed_valid               (listed_valid),
                .port_command_valid       (port_command_valid[port]),
                .port_command_ready       (port_command_ready[port]),
                .port_command_kind        (port_command_kind),
                .port_command_context     (port_command_context),
                .port_command_key         (port_command_key),
                .port_command_generation  (port_command_generation),
                .context_event_valid      (context_event_valid[port]),
                .context_event_ready      (context_event_ready[port]),
                .context_event_kind       (context_event_kind[2*port +: 2]),
                .context_event_context    (context_event_context[9*port +: 9]),
                .context_event_generation (context_event_generation[8*port +: 8]),
                .context_unsent           (context_unsent),
                .port_request_valid       (port_request_valid[port]),
                .port_request_ready       (port_request_ready[port]),
                .port_request_operation   (port_request_operation[2*port +: 2]),
                .port_request_context     (port_request_context[9*port +: 9]),
                .port_request_status      (port_request_status[4*port +: 4]),
                .port_response_valid      (port_response_valid[port]),
                .port_response_found      (port_response_found),
                .port_response_last       (port_response_last),
                .port_response_descriptor (port_response_descriptor),
                .port_response_key        (port_response_key),
                .errors                   (model_errors[32*port +: 32]),
                .rewinds                  (model_rewinds[32*port +: 32])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Requests and keys
    // ------------------------------------------------------------------------
    reg  [31:0] key_value       [0:MAX_KEYS-1];
    integer     key_requests    [0:MAX_KEYS-1];
    integer     key_enqueued    [0:MAX_KEYS-1];
    integer     key_context     [0:MAX_KEYS-1];
    integer     key_target      [0:MAX_KEYS-1];
    integer     key_count;

    reg  [13:0] request_key      [0:MAX_REQUESTS-1];
    reg  [12:0] request_length   [0:MAX_REQUESTS-1];
    reg  [22:0] request_host     [0:MAX_REQUESTS-1];
    reg  [31:0] request_remote   [0:MAX_REQUESTS-1];
    integer     request_sequence [0:MAX_REQUESTS-1];
    reg  [7:0]  request_flags    [0:MAX_REQUESTS-1];
    reg  [8:0]  request_context  [0:MAX_REQUESTS-1];
    reg  [3:0]  request_status   [0:MAX_REQUESTS-1];
    reg  [7:0]  request_sends    [0:MAX_REQUESTS-1];
    reg  [10:0] request_descriptor [0:MAX_REQUESTS-1];
    integer     request_count;

    integer     plan [0:PLAN_SLOTS-1];
    integer     plan_write;
    integer     plan_read;

    integer     descriptor_request [0:DESCRIPTORS-1];

    // ------------------------------------------------------------------------
    // Binding state seen in the records
    // ------------------------------------------------------------------------
    reg         context_bound      [0:CONTEXTS-1];
    reg         context_halting    [0:CONTEXTS-1];
    reg         context_failed     [0:CONTEXTS-1];
    integer     context_key_index  [0:CONTEXTS-1];
    reg  [1:0]  context_port       [0:CONTEXTS-1];
    reg  [7:0]  context_generation [0:CONTEXTS-1];
    integer     context_queue      [0:CONTEXTS-1];
    integer     drop_balance       [0:PORTS*CONTEXTS-1];
    integer     bound_total;
    integer     halting_total;
    integer     waiting_total;
    integer     bound_on_port [0:PORTS-1];
    integer     halting_on_port [0:PORTS-1];
    reg  [3:0]  link_live;

    // ------------------------------------------------------------------------
    // Pending matches
    // ------------------------------------------------------------------------
    // queue commands named by the records against those at the queue port
    reg         expected_move       [0:RING-1];
    reg  [10:0] expected_descriptor [0:RING-1];
    reg  [8:0]  expected_context    [0:RING-1];
    reg  [8:0]  expected_old        [0:RING-1];
    integer     expected_read, expected_write;
    reg         actual_move         [0:RING-1];
    reg  [10:0] actual_descriptor   [0:RING-1];
    reg  [8:0]  actual_context      [0:RING-1];
    reg  [8:0]  actual_old          [0:RING-1];
    integer     actual_read, actual_write;

    // port commands named by the records against those at each port
    reg  [1:0]  wanted_kind       [0:PORTS*RING-1];
    reg  [8:0]  wanted_context    [0:PORTS*RING-1];
    reg  [31:0] wanted_key        [0:PORTS*RING-1];
    reg  [7:0]  wanted_generation [0:PORTS*RING-1];
    integer     wanted_ordinal    [0:PORTS*RING-1];
    integer     wanted_read  [0:PORTS-1];
    integer     wanted_write [0:PORTS-1];
    reg  [1:0]  issued_kind       [0:PORTS*RING-1];
    reg  [8:0]  issued_context    [0:PORTS*RING-1];
    reg  [31:0] issued_key        [0:PORTS*RING-1];
    reg  [7:0]  issued_generation [0:PORTS*RING-1];
    reg  [31:0] issued_binding    [0:PORTS*RING-1];
    integer     issued_read  [0:PORTS-1];
    integer     issued_write [0:PORTS-1];
    integer     binding_ordinal;
    reg  [31:0] binding_base;
    reg         binding_base_known;

    // LINK records expected for each change of live state
    reg         link_up          [0:PORTS*LINK_SLOTS-1];
    reg  [2:0]  link_cause       [0:PORTS*LINK_SLOTS-1];
    reg         link_cause_known [0:PORTS*LINK_SLOTS-1];
    integer     link_read  [0:PORTS-1];
    integer     link_write [0:PORTS-1];

    // completions leave in retire order
    integer     done_order [0:RING-1];
    integer     done_read, done_write;

    // outstanding queue operation of each port
    reg  [1:0]  operation_kind    [0:PORTS-1];
    reg  [8:0]  operation_context [0:PORTS-1];
    reg  [3:0]  operation_status  [0:PORTS-1];
    reg         operation_open    [0:PORTS-1];

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------
    integer error_count;
    integer posted_total, looked_up_total, enqueued_total, sends_total;
    integer retired_total, completed_total, failed_total;
    integer record_count [0:31];
    integer wait_reason  [0:7];
    integer abort_reason [0:3];
    integer free_reason  [0:3];
    integer retry_binds, retry_hits;
    integer order_cases;
    integer halt_pairs_presented, halt_pairs_accepted;
    integer snapshots_seen;
    integer checkpoints;
    integer verbose;
    integer migration_worst;
    integer retry_worst;

    // scenario figures
    integer probe_empty_count [0:TARGETS-1];
    integer probe_empty_cycle [0:TARGETS-1];
    integer probe_commit      [0:TARGETS-1];
    reg     probe_pending     [0:TARGETS-1];
    integer probe_best        [0:TARGETS-1];
    integer probe_last_check  [0:TARGETS-1];
    integer window_hits       [0:2*WINDOW];
    integer watch_release_key, watch_bind_key;
    integer watch_release_cycle, watch_bind_cycle;
    integer lost_port_fall    [0:PORTS-1];
    integer migration_last    [0:PORTS-1];

    // request whose queue command the in_flight scenario holds back
    integer held_request, held_context, held_commit, held_taken, held_connect;
    integer held_aborts, held_cycles, hold_left;
    reg     held_bind, hold_armed;
    integer held_binds, held_binds_short, held_binds_behind, held_binds_aborted;
    integer held_hits, held_hit_aborts, held_longest;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    reg  [31:0] host_random;
    reg  [31:0] scenario_random;

    function [31:0] xorshift;
        input [31:0] value;
        reg   [31:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            xorshift = x;
        end
    endfunction

    function [9:0] bucket_of;
        input [31:0] key;
        begin
            bucket_of = key[9:0] ^ key[19:10] ^ key[29:20] ^ {8'd0, key[31:30]};
        end
    endfunction

    // a bijection on 22 bits, so distinct inputs give distinct key tops
    function [21:0] scramble;
        input [21:0] value;
        reg   [21:0] x;
        begin
            x = value * 22'h2C1B3D;
            x = x ^ (x >> 11);
            x = x * 22'h1F6A55;
            x = x ^ (x >> 7);
            scramble = x;
        end
    endfunction

    function [31:0] key_in_bucket;
        input [21:0] top;
        input [9:0]  bucket;
        reg   [31:0] high;
        begin
            high          = {top, 10'd0};
            key_in_bucket = high | {22'd0, bucket ^ bucket_of(high)};
        end
    endfunction

    function integer abs_value;
        input integer value;
        begin
            abs_value = value < 0 ? -value : value;
        end
    endfunction

    reg stop_requested = 1'b0;

    task error_seen;
        begin
            error_count = error_count + 1;
            if (error_count >= 30 && !stop_requested) begin
                $display("ERROR %0d: too many errors, stopping", cycle);
                stop_requested = 1'b1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Trace file
    // ------------------------------------------------------------------------
    integer trace_file;
    reg [8*256-1:0] trace_name;

    // ========================================================================
    // Record checks
    // ========================================================================
    reg  [4:0]  kind;
    reg  [31:0] stamp;
    reg  [70:0] payload;
    reg  [10:0] field_descriptor;
    reg  [31:0] field_key;
    reg  [8:0]  field_context;
    reg  [8:0]  field_new_context;
    reg  [1:0]  field_port;
    reg  [1:0]  field_new_port;
    reg  [7:0]  field_generation;
    reg         field_retry;
    reg  [2:0]  field_reason;
    reg  [11:0] field_count;
    integer     request;
    integer     key_index;
    integer     target;
    integer     slot;

    task expect_port_command;
        input [1:0]  port_number;
        input [1:0]  command_kind;
        input [8:0]  command_context;
        input [31:0] command_key;
        input [7:0]  command_generation;
        input integer ordinal;
        begin
            slot = port_number * RING + wanted_write[port_number] % RING;
            wanted_kind[slot]       = command_kind;
            wanted_context[slot]    = command_context;
            wanted_key[slot]        = command_key;
            wanted_generation[slot] = command_generation;
            wanted_ordinal[slot]    = ordinal;
            wanted_write[port_number] = wanted_write[port_number] + 1;
            match_port_commands(port_number);
        end
    endtask

    task match_port_commands;
        input [1:0] port_number;
        integer want, have;
        begin
            while (wanted_read[port_number] != wanted_write[port_number]
                   && issued_read[port_number] != issued_write[port_number]) begin
                want = port_number * RING + wanted_read[port_number] % RING;
                have = port_number * RING + issued_read[port_number] % RING;
                if (wanted_kind[want] != issued_kind[have] || wanted_context[want] != issued_context[have]
                    || (wanted_kind[want] == COMMAND_CONNECT
                        && (wanted_key[want] != issued_key[have]
                            || wanted_generation[want] != issued_generation[have]))) begin
                    $display("ERROR %0d: port %0d command kind %0d context %0d key %08h generation %0d, records say kind %0d context %0d key %08h generation %0d",
                             cycle, port_number, issued_kind[have], issued_context[have], issued_key[have],
                             issued_generation[have], wanted_kind[want], wanted_context[want], wanted_key[want],
                             wanted_generation[want]);
                    error_seen;
                end else if (wanted_kind[want] == COMMAND_CONNECT) begin
                    if (!binding_base_known) begin
                        binding_base       = issued_binding[have] - wanted_ordinal[want];
                        binding_base_known = 1'b1;
                    end else if (issued_binding[have] != binding_base + wanted_ordinal[want]) begin
                        $display("ERROR %0d: port %0d CONNECT of context %0d carries binding %0d, expected %0d",
                                 cycle, port_number, issued_context[have], issued_binding[have],
                                 binding_base + wanted_ordinal[want]);
                        error_seen;
                    end
                end
                wanted_read[port_number] = wanted_read[port_number] + 1;
                issued_read[port_number] = issued_read[port_number] + 1;
            end
        end
    endtask

    task match_queue_commands;
        integer want, have;
        begin
            while (expected_read != expected_write && actual_read != actual_write) begin
                want = expected_read % RING;
                have = actual_read % RING;
                if (expected_move[want] != actual_move[have] || expected_context[want] != actual_context[have]
                    || (expected_move[want] && expected_old[want] != actual_old[have])
                    || (!expected_move[want] && expected_descriptor[want] != actual_descriptor[have])) begin
                    $display("ERROR %0d: queue command move %0d descriptor %0d context %0d old %0d, records say move %0d descriptor %0d context %0d old %0d",
                             cycle, actual_move[have], actual_descriptor[have], actual_context[have], actual_old[have],
                             expected_move[want], expected_descriptor[want], expected_context[want], expected_old[want]);
                    error_seen;
                end
                expected_read = expected_read + 1;
                actual_read   = actual_read + 1;
            end
        end
    endtask

    task bind_context;
        input [8:0]  context_number;
        input integer key_number;
        input [1:0]  port_number;
        input [7:0]  generation;
        begin
            context_bound[context_number]      = 1'b1;
            context_failed[context_number]     = 1'b0;
            context_key_index[context_number]  = key_number;
            context_port[context_number]       = port_number;
            context_generation[context_number] = generation;
            key_context[key_number]     = context_number;
            bound_total                 = bound_total + 1;
            bound_on_port[port_number]  = bound_on_port[port_number] + 1;
        end
    endtask

    task unbind_context;
        input [8:0] context_number;
        begin
            context_bound[context_number] = 1'b0;
            context_failed[context_number] = 1'b0;
            key_context[context_key_index[context_number]] = -1;
            bound_total = bound_total - 1;
            bound_on_port[context_port[context_number]] = bound_on_port[context_port[context_number]] - 1;
        end
    endtask

    task check_request;
        input [10:0] descriptor;
        input [31:0] key;
        begin
            request = descriptor_request[descriptor];
            if (request < 0) begin
                $display("ERROR %0d: %0s names descriptor %0d, which holds no request",
                         cycle, kind == KIND_WAIT ? "WAIT" : "BIND/HIT", descriptor);
                error_seen;
            end else if (key_value[request_key[request]] != key) begin
                $display("ERROR %0d: record key %08h for descriptor %0d, request %0d has key %08h",
                         cycle, key, descriptor, request, key_value[request_key[request]]);
                error_seen;
                request = -1;
            end
        end
    endtask

    integer target_key [0:TARGETS-1];

    task probe_close;
        input integer t;
        begin
            if (probe_pending[t] && abs_value(probe_best[t]) <= WINDOW)
                window_hits[probe_best[t] + WINDOW] = window_hits[probe_best[t] + WINDOW] + 1;
            probe_pending[t] = 1'b0;
        end
    endtask

    task take_core_record;
        input [107:0] record;
        begin
            kind    = record[107:103];
            stamp   = record[102:71];
            payload = record[70:0];
            record_count[kind] = record_count[kind] + 1;
            case (kind)

                // lookups and retries
                KIND_BIND, KIND_HIT: begin
                    field_descriptor = payload[70:60];
                    field_key        = payload[59:28];
                    field_context    = payload[27:19];
                    field_port       = payload[18:17];
                    field_generation = payload[16:9];
                    field_retry      = payload[6];
                    check_request(field_descriptor, field_key);
                    if (request >= 0) begin
                        key_index = request_key[request];
                        if (!request_flags[request][LOOKED_UP] || request_flags[request][COMMITTED]) begin
                            $display("ERROR %0d: request %0d committed twice or before its lookup", cycle, request);
                            error_seen;
                        end
                        if (field_retry != request_flags[request][WAITING]) begin
                            $display("ERROR %0d: request %0d retry bit %0d but waiting %0d",
                                     cycle, request, field_retry, request_flags[request][WAITING]);
                            error_seen;
                        end
                        if (request_flags[request][WAITING]) begin
                            waiting_total = waiting_total - 1;
                            if (kind == KIND_BIND) retry_binds = retry_binds + 1;
                            else                   retry_hits  = retry_hits + 1;
                        end
                        request_flags[request][WAITING]   = 1'b0;
                        request_flags[request][COMMITTED] = 1'b1;

                        if (kind == KIND_BIND) begin
                            if (context_bound[field_context] || context_halting[field_context]
                                || key_context[key_index] >= 0) begin
                                $display("ERROR %0d: BIND of key %08h to context %0d, context bound %0d halting %0d, key on context %0d",
                                         cycle, field_key, field_context, context_bound[field_context],
                                         context_halting[field_context], key_context[key_index]);
                                error_seen;
                            end else begin
                                bind_context(field_context, key_index, field_port, field_generation);
                                expect_port_command(field_port, COMMAND_CONNECT, field_context, field_key,
                                                    field_generation, binding_ordinal);
                                binding_ordinal = binding_ordinal + 1;
                            end
                        end else if (!context_bound[field_context] || context_key_index[field_context] != key_index
                                     || context_port[field_context] != field_port
                                     || context_generation[field_context] != field_generation
                                     || context_failed[field_context]) begin
                            $display("ERROR %0d: HIT of key %08h on context %0d port %0d generation %0d, which is not its binding or has failed",
                                     cycle, field_key, field_context, field_port, field_generation);
                            error_seen;
                        end

                        slot = expected_write % RING;
                        expected_move[slot]       = 1'b0;
                        expected_descriptor[slot] = field_descriptor;
                        expected_context[slot]    = field_context;
                        expected_old[slot]        = field_context;
                        expected_write = expected_write + 1;
                        match_queue_commands;

                        if (key_target[key_index] >= 0) begin
                            target = key_target[key_index];
                            probe_close(target);
                            probe_pending[target] = 1'b1;
                            probe_commit[target]  = stamp;
                            probe_best[target]    = stamp - probe_last_check[target];
                        end
                        if (kind == KIND_BIND && key_index == watch_bind_key && field_retry)
                            watch_bind_cycle = stamp;
                        if (request == held_request) begin
                            held_context = field_context;
                            held_commit  = stamp;
                            held_bind    = kind == KIND_BIND;
                            hold_armed   = 1'b0;
                            hold_left    = held_cycles;
                        end
                    end
                end

                KIND_WAIT: begin
                    field_descriptor = payload[70:60];
                    field_key        = payload[59:28];
                    field_reason     = payload[27:25];
                    check_request(field_descriptor, field_key);
                    if (request >= 0) begin
                        if (!request_flags[request][LOOKED_UP] || request_flags[request][COMMITTED]
                            || request_flags[request][WAITING]) begin
                            $display("ERROR %0d: WAIT of request %0d out of turn", cycle, request);
                            error_seen;
                        end
                        request_flags[request][WAITING] = 1'b1;
                        waiting_total = waiting_total + 1;
                        wait_reason[field_reason] = wait_reason[field_reason] + 1;
                        if (field_reason == 0 && key_context[request_key[request]] >= 0)
                            order_cases = order_cases + 1;
                    end
                end

                // idle release
                KIND_RELEASE, KIND_ABORT: begin
                    field_context    = payload[70:62];
                    field_key        = payload[61:30];
                    field_port       = payload[29:28];
                    field_generation = payload[27:20];
                    if (kind == KIND_ABORT)
                        abort_reason[payload[19:18]] = abort_reason[payload[19:18]] + 1;
                    target = -1;
                    if (context_key_index[field_context] >= 0
                        && key_value[context_key_index[field_context]] == field_key)
                        target = key_target[context_key_index[field_context]];

                    // nothing may release the context of a held queue command
                    if (held_context >= 0 && field_context == held_context
                        && (held_taken < 0 || stamp <= held_taken)) begin
                        if (kind == KIND_ABORT && payload[19:18] == 2'd1)
                            held_aborts = held_aborts + 1;
                        if (kind == KIND_RELEASE) begin
                            $display("ERROR %0d: RELEASE of context %0d committed at %0d while the enqueue of request %0d, committed on it at %0d, was held",
                                     cycle, field_context, stamp, held_request, held_commit);
                            error_seen;
                        end
                    end

                    if (kind == KIND_RELEASE) begin
                        if (!context_bound[field_context] || key_value[context_key_index[field_context]] != field_key
                            || context_port[field_context] != field_port
                            || context_generation[field_context] != field_generation) begin
                            $display("ERROR %0d: RELEASE of context %0d key %08h, which is not its binding",
                                     cycle, field_context, field_key);
                            error_seen;
                        end else begin
                            if (context_key_index[field_context] == watch_release_key)
                                watch_release_cycle = stamp;
                            unbind_context(field_context);
                            context_halting[field_context] = 1'b1;
                            halting_total = halting_total + 1;
                            halting_on_port[field_port] = halting_on_port[field_port] + 1;
                            expect_port_command(field_port, COMMAND_HALT, field_context, field_key, field_generation, 0);
                        end
                    end
                    if (target >= 0) begin
                        probe_last_check[target] = stamp;
                        if (probe_pending[target]) begin
                            if (abs_value(probe_commit[target] - stamp) < abs_value(probe_best[target]))
                                probe_best[target] = probe_commit[target] - stamp;
                            probe_close(target);
                        end
                    end
                end

                KIND_FAILED: begin
                    field_context    = payload[70:62];
                    field_generation = payload[61:54];
                    if (!context_bound[field_context] || context_generation[field_context] != field_generation
                        || context_failed[field_context]) begin
                        $display("ERROR %0d: FAILED of context %0d generation %0d, which does not hold that binding",
                                 cycle, field_context, field_generation);
                        error_seen;
                    end else begin
                        context_failed[field_context] = 1'b1;
                    end
                end

                KIND_FREE: begin
                    field_context = payload[70:62];
                    free_reason[payload[61:60]] = free_reason[payload[61:60]] + 1;
                    if (!context_halting[field_context]) begin
                        $display("ERROR %0d: FREE of context %0d, which is not HALTING", cycle, field_context);
                        error_seen;
                    end else begin
                        context_halting[field_context] = 1'b0;
                        halting_total = halting_total - 1;
                        halting_on_port[context_port[field_context]] = halting_on_port[context_port[field_context]] - 1;
                        if (payload[61:60] == 2) begin
                            migration_last[context_port[field_context]] = cycle;
                            drop_balance[context_port[field_context] * CONTEXTS + field_context]
                                = drop_balance[context_port[field_context] * CONTEXTS + field_context] + 1;
                        end
                    end
                end

                KIND_MIGRATE: begin
                    field_context     = payload[70:62];
                    field_new_context = payload[61:53];
                    field_key         = payload[52:21];
                    field_new_port    = payload[20:19];
                    field_generation  = payload[18:11];
                    field_port        = payload[10:9];
                    if (!context_bound[field_context] || key_value[context_key_index[field_context]] != field_key
                        || context_port[field_context] != field_port
                        || (field_new_context != field_context
                            && (context_bound[field_new_context] || context_halting[field_new_context]))) begin
                        $display("ERROR %0d: MIGRATE of context %0d key %08h port %0d to context %0d is not legal",
                                 cycle, field_context, field_key, field_port, field_new_context);
                        error_seen;
                    end else begin
                        key_index = context_key_index[field_context];
                        unbind_context(field_context);
                        bind_context(field_new_context, key_index, field_new_port, field_generation);
                        expect_port_command(field_new_port, COMMAND_CONNECT, field_new_context, field_key,
                                            field_generation, binding_ordinal);
                        binding_ordinal = binding_ordinal + 1;
                        drop_balance[field_port * CONTEXTS + field_context]
                            = drop_balance[field_port * CONTEXTS + field_context] + 1;
                        migration_last[field_port] = cycle;
                        slot = expected_write % RING;
                        expected_move[slot]       = 1'b1;
                        expected_descriptor[slot] = 11'd0;
                        expected_context[slot]    = field_new_context;
                        expected_old[slot]        = field_context;
                        expected_write = expected_write + 1;
                        match_queue_commands;
                    end
                end

                KIND_LINK: begin
                    field_port   = payload[70:69];
                    field_reason = payload[67:65];
                    if (link_read[field_port] == link_write[field_port]) begin
                        $display("ERROR %0d: LINK port %0d up %0d without a change of its live state",
                                 cycle, field_port, payload[68]);
                        error_seen;
                    end else begin
                        slot = field_port * LINK_SLOTS + link_read[field_port] % LINK_SLOTS;
                        if (link_up[slot] != payload[68]
                            || (link_cause_known[slot] && link_cause[slot] != field_reason)) begin
                            $display("ERROR %0d: LINK port %0d up %0d cause %0d, expected up %0d cause %0d",
                                     cycle, field_port, payload[68], field_reason, link_up[slot], link_cause[slot]);
                            error_seen;
                        end
                        link_read[field_port] = link_read[field_port] + 1;
                    end
                    link_live[field_port] = payload[68];
                end

                KIND_SNAP_BEGIN: begin
                    if (payload[70:67] != link_live || payload[39:31] != bound_on_port[0]
                        || payload[48:40] != bound_on_port[1] || payload[57:49] != bound_on_port[2]
                        || payload[66:58] != bound_on_port[3]
                        || payload[30:22] != CONTEXTS - bound_total - halting_total) begin
                        $display("ERROR %0d: SNAP_BEGIN live %b bound %0d %0d %0d %0d free %0d, records say live %b bound %0d %0d %0d %0d free %0d",
                                 cycle, payload[70:67], payload[39:31], payload[48:40], payload[57:49], payload[66:58],
                                 payload[30:22], link_live, bound_on_port[0], bound_on_port[1], bound_on_port[2],
                                 bound_on_port[3], CONTEXTS - bound_total - halting_total);
                        error_seen;
                    end
                end

                KIND_SNAP_END:
                    snapshots_seen = snapshots_seen + 1;

                default: ;
            endcase
        end
    endtask

    task take_queue_record;
        input [107:0] record;
        begin
            kind    = record[107:103];
            payload = record[70:0];
            record_count[kind] = record_count[kind] + 1;
            case (kind)
                KIND_ENQUEUE: begin
                    field_context = payload[59:51];
                    field_count   = payload[50:39];
                    context_queue[field_context] = context_queue[field_context] + 1;
                    if (field_count != context_queue[field_context]) begin
                        $display("ERROR %0d: ENQUEUE on context %0d count %0d, expected %0d",
                                 cycle, field_context, field_count, context_queue[field_context]);
                        error_seen;
                    end
                end
                KIND_COMPLETE: begin
                    field_context = payload[59:51];
                    field_count   = payload[30:19];
                    context_queue[field_context] = context_queue[field_context] - 1;
                    if (field_count != context_queue[field_context]) begin
                        $display("ERROR %0d: COMPLETE on context %0d count %0d, expected %0d",
                                 cycle, field_context, field_count, context_queue[field_context]);
                        error_seen;
                    end
                end
                KIND_MOVE: begin
                    field_descriptor  = payload[70:60];
                    field_context     = payload[59:51];
                    field_new_context = payload[50:42];
                    request = descriptor_request[field_descriptor];
                    if (request < 0 || request_context[request] != field_context) begin
                        $display("ERROR %0d: MOVE of descriptor %0d from context %0d, which is not queued there",
                                 cycle, field_descriptor, field_context);
                        error_seen;
                    end else begin
                        request_context[request] = field_new_context;
                    end
                    if (field_context != field_new_context) begin
                        context_queue[field_context]     = context_queue[field_context] - 1;
                        context_queue[field_new_context] = context_queue[field_new_context] + 1;
                    end
                end
                default: ;
            endcase
        end
    endtask

    // ========================================================================
    // Interface checks and host
    // ========================================================================
    integer     lookup_next;
    integer     posting;
    integer     post_stall;
    integer     completion_stall;
    integer     port_number;
    integer     halt_events;
    integer     halt_accepts;
    reg  [31:0] roll;
    reg  [7:0]  flags;
    integer     estimate;

    always @(posedge clock) begin
        if (reset_n) begin
            if (hold_left > 0)
                hold_left = hold_left - 1;

            // trace records of both units
            if (core_trace_valid) begin
                if ((^core_trace_record) === 1'bx) begin
                    $display("ERROR %0d: binding core record has unknown bits: %h", cycle, core_trace_record);
                    error_seen;
                end
                $fwrite(trace_file, "%h\n", core_trace_record);
                take_core_record(core_trace_record);
            end
            if (queue_trace_valid) begin
                if ((^queue_trace_record) === 1'bx) begin
                    $display("ERROR %0d: queue record has unknown bits: %h", cycle, queue_trace_record);
                    error_seen;
                end
                $fwrite(trace_file, "%h\n", queue_trace_record);
                take_queue_record(queue_trace_record);
            end

            // released requests enter the hash pipeline in post order
            if (lookup_valid && lookup_ready && verbose)
                $display("%0d: lookup descriptor %0d key %08h", cycle, lookup_descriptor, lookup_key);
            if (lookup_valid && lookup_ready) begin
                request = lookup_next;
                if (request >= request_count || !request_flags[request][POSTED]) begin
                    $display("ERROR %0d: lookup of descriptor %0d before its request was posted", cycle, lookup_descriptor);
                    error_seen;
                end else if (lookup_key != key_value[request_key[request]]
                             || descriptor_request[lookup_descriptor] >= 0) begin
                    $display("ERROR %0d: lookup descriptor %0d key %08h, request %0d has key %08h, descriptor holds %0d",
                             cycle, lookup_descriptor, lookup_key, request, key_value[request_key[request]],
                             descriptor_request[lookup_descriptor]);
                    error_seen;
                end else begin
                    descriptor_request[lookup_descriptor] = request;
                    request_descriptor[request] = lookup_descriptor;
                    request_flags[request][LOOKED_UP] = 1'b1;
                    looked_up_total = looked_up_total + 1;
                end
                lookup_next = lookup_next + 1;
            end

            // queue commands
            if (queue_command_valid && queue_command_ready) begin
                slot = actual_write % RING;
                actual_move[slot]       = queue_command_move;
                actual_descriptor[slot] = queue_command_descriptor;
                actual_context[slot]    = queue_command_context;
                actual_old[slot]        = queue_command_old_context;
                actual_write = actual_write + 1;
                if (!queue_command_move) begin
                    request = descriptor_request[queue_command_descriptor];
                    if (request < 0 || request_flags[request][ENQUEUED]) begin
                        $display("ERROR %0d: enqueue of descriptor %0d, which is not a looked-up request or is queued already",
                                 cycle, queue_command_descriptor);
                        error_seen;
                    end else begin
                        key_index = request_key[request];
                        if (request_sequence[request] != key_enqueued[key_index]) begin
                            $display("ERROR %0d: request %0d is number %0d of key %08h but number %0d is due",
                                     cycle, request, request_sequence[request], key_value[key_index],
                                     key_enqueued[key_index]);
                            error_seen;
                        end
                        key_enqueued[key_index]            = request_sequence[request] + 1;
                        request_flags[request][ENQUEUED]   = 1'b1;
                        request_context[request]           = queue_command_context;
                        enqueued_total = enqueued_total + 1;
                        if (request == held_request) begin
                            held_taken = cycle;
                            if (held_commit < 0 || cycle - held_commit <= held_cycles) begin
                                $display("ERROR %0d: held request %0d taken %0d cycles after its commit, held for %0d",
                                         cycle, request, cycle - held_commit, held_cycles);
                                error_seen;
                            end
                            if (held_context < 0 || queue_command_context != held_context
                                || !context_bound[queue_command_context] || context_halting[queue_command_context]
                                || context_key_index[queue_command_context] != key_index) begin
                                $display("ERROR %0d: held request %0d enqueued on context %0d (bound %0d, halting %0d), its commit named context %0d",
                                         cycle, request, queue_command_context, context_bound[queue_command_context],
                                         context_halting[queue_command_context], held_context);
                                error_seen;
                            end
                        end
                    end
                end
                match_queue_commands;
            end

            // port commands share one payload
            for (port_number = 0; port_number < PORTS; port_number = port_number + 1) begin
                if (port_command_valid[port_number] && port_command_ready[port_number]) begin
                    if (port_command_kind == COMMAND_DROP) begin
                        drop_balance[port_number * CONTEXTS + port_command_context]
                            = drop_balance[port_number * CONTEXTS + port_command_context] - 1;
                    end else begin
                        slot = port_number * RING + issued_write[port_number] % RING;
                        issued_kind[slot]       = port_command_kind;
                        issued_context[slot]    = port_command_context;
                        issued_key[slot]        = port_command_key;
                        issued_generation[slot] = port_command_generation;
                        issued_binding[slot]    = port_command_binding;
                        issued_write[port_number] = issued_write[port_number] + 1;
                        match_port_commands(port_number);
                        if (port_command_kind == COMMAND_CONNECT && held_bind && held_connect < 0
                            && held_context >= 0 && port_command_context == held_context) begin
                            held_connect = cycle;
                            if (held_taken < 0) begin
                                $display("ERROR %0d: CONNECT of context %0d left before the queues took the enqueue of its BIND",
                                         cycle, held_context);
                                error_seen;
                            end
                        end
                    end
                end
            end

            if (verbose)
                for (port_number = 0; port_number < PORTS; port_number = port_number + 1) begin
                    if (port_command_valid[port_number] && port_command_ready[port_number])
                        $display("%0d: port %0d command %0d context %0d key %08h generation %0d binding %0d",
                                 cycle, port_number, port_command_kind, port_command_context, port_command_key,
                                 port_command_generation, port_command_binding);
                    if (context_event_valid[port_number] && context_event_ready[port_number])
                        $display("%0d: port %0d event %0d context %0d", cycle, port_number,
                                 context_event_kind[2*port_number +: 2], context_event_context[9*port_number +: 9]);
                end

            // two ports answering HALT_DONE together
            halt_events  = 0;
            halt_accepts = 0;
            for (port_number = 0; port_number < PORTS; port_number = port_number + 1)
                if (context_event_valid[port_number] && context_event_kind[2*port_number +: 2] == 2'd1) begin
                    halt_events = halt_events + 1;
                    if (context_event_ready[port_number])
                        halt_accepts = halt_accepts + 1;
                end
            if (halt_events >= 2)  halt_pairs_presented = halt_pairs_presented + 1;
            if (halt_accepts >= 2) halt_pairs_accepted  = halt_pairs_accepted + 1;

            // queue operations and their responses
            for (port_number = 0; port_number < PORTS; port_number = port_number + 1) begin
                if (port_response_valid[port_number]) begin
                    if (!operation_open[port_number]) begin
                        $display("ERROR %0d: response to port %0d, which has no operation open", cycle, port_number);
                        error_seen;
                    end else if (port_response_found && operation_kind[port_number] != REWIND) begin
                        request = descriptor_request[port_response_descriptor];
                        if (request < 0 || !request_flags[request][ENQUEUED] || request_flags[request][RETIRED]
                            || request_context[request] != operation_context[port_number]) begin
                            $display("ERROR %0d: port %0d operation %0d on context %0d returned descriptor %0d, not queued there",
                                     cycle, port_number, operation_kind[port_number], operation_context[port_number],
                                     port_response_descriptor);
                            error_seen;
                        end else if (port_response_tag != request[15:0]
                                     || port_response_key != key_value[request_key[request]]
                                     || port_response_host_address != request_host[request]
                                     || port_response_length != request_length[request]
                                     || port_response_remote_address != request_remote[request]) begin
                            $display("ERROR %0d: descriptor %0d returned tag %0d key %08h host %h length %0d remote %h, request %0d differs",
                                     cycle, port_response_descriptor, port_response_tag, port_response_key,
                                     port_response_host_address, port_response_length, port_response_remote_address, request);
                            error_seen;
                        end else if (operation_kind[port_number] == SEND_NEXT) begin
                            if (request_sends[request] != 8'hFF)
                                request_sends[request] = request_sends[request] + 1;
                            sends_total = sends_total + 1;
                        end else begin
                            if (request_sends[request] == 0 && operation_status[port_number] == 0) begin
                                $display("ERROR %0d: descriptor %0d retired before it was sent", cycle, port_response_descriptor);
                                error_seen;
                            end
                            request_flags[request][RETIRED] = 1'b1;
                            request_status[request] = operation_status[port_number];
                            done_order[done_write % RING] = request;
                            done_write = done_write + 1;
                            retired_total = retired_total + 1;
                            if (operation_status[port_number] != 0)
                                failed_total = failed_total + 1;
                            if (port_response_last && key_target[request_key[request]] >= 0) begin
                                target = key_target[request_key[request]];
                                probe_empty_cycle[target] = cycle;
                                probe_empty_count[target] = probe_empty_count[target] + 1;
                            end
                        end
                    end
                    operation_open[port_number] = 1'b0;
                end
                if (port_request_valid[port_number] && port_request_ready[port_number]) begin
                    operation_open[port_number]    = 1'b1;
                    operation_kind[port_number]    = port_request_operation[2*port_number +: 2];
                    operation_context[port_number] = port_request_context[9*port_number +: 9];
                    operation_status[port_number]  = port_request_status[4*port_number +: 4];
                end
            end

            // completions leave in retire order
            if (completion_valid && completion_ready) begin
                if (done_read == done_write) begin
                    $display("ERROR %0d: completion tag %0d with nothing retired", cycle, completion_tag);
                    error_seen;
                end else begin
                    request = done_order[done_read % RING];
                    done_read = done_read + 1;
                    if (completion_tag != request[15:0] || completion_status != request_status[request]
                        || request_flags[request][COMPLETED]) begin
                        $display("ERROR %0d: completion tag %0d status %0d, expected request %0d status %0d",
                                 cycle, completion_tag, completion_status, request, request_status[request]);
                        error_seen;
                    end else begin
                        request_flags[request][COMPLETED] = 1'b1;
                        completed_total = completed_total + 1;
                        descriptor_request[request_descriptor[request]] = -1;
                    end
                end
            end

            // host posts only with a credit it is sure of
            estimate = credits;
            if (post_valid) begin
                if (credits == 0) begin
                    $display("ERROR %0d: post of request %0d met zero credits", cycle, posting);
                    error_seen;
                end
                request_flags[posting][POSTED] = 1'b1;
                posted_total = posted_total + 1;
                estimate = estimate - 1;
            end
            post_valid <= 1'b0;
            doorbell   <= 1'b0;
            host_random = xorshift(host_random);
            if (plan_read != plan_write && host_random % 100 >= post_stall) begin
                if (plan[plan_read] < 0) begin
                    if (!post_valid) begin
                        doorbell  <= 1'b1;
                        plan_read = plan_read + 1;
                    end
                end else if (estimate > 0) begin
                    posting = plan[plan_read];
                    plan_read = plan_read + 1;
                    post_valid          <= 1'b1;
                    post_tag            <= posting[15:0];
                    post_key            <= key_value[request_key[posting]];
                    post_host_address   <= request_host[posting];
                    post_length         <= request_length[posting];
                    post_remote_address <= request_remote[posting];
                end
            end
            host_random = xorshift(host_random);
            completion_ready <= host_random % 100 >= completion_stall;

            // The port stays shut from arming until held_cycles after the
            // commit record, which comes in the cycle its command is pushed.
            queue_command_shut <= hold_armed || hold_left > 0;
        end
    end

    // ------------------------------------------------------------------------
    // Unknown control outputs after reset
    // ------------------------------------------------------------------------
    reg [7:0] settled = 8'd0;

    always @(posedge clock) begin
        if (!reset_n)
            settled <= 8'd0;
        else if (settled != 8'd4)
            settled <= settled + 8'd1;
        else if ((^{lookup_valid, lookup_ready, queue_command_valid, queue_command_ready, context_nonempty,
                    context_unsent, port_command_valid, context_event_ready, port_request_ready,
                    port_response_valid, completion_valid, core_trace_valid, queue_trace_valid, credits,
                    free_count, waiting_count, snapshot_done, queue_hold_request, queue_hold_acknowledge,
                    queue_snapshot_start, queue_snapshot_done}) === 1'bx
                 || (lookup_valid && (^{lookup_descriptor, lookup_key}) === 1'bx)
                 || (queue_command_valid && (^{queue_command_move, queue_command_descriptor, queue_command_context,
                                               queue_command_old_context}) === 1'bx)
                 || (|port_command_valid && (^{port_command_kind, port_command_context, port_command_key,
                                              port_command_generation, port_command_binding}) === 1'bx)
                 || (|port_response_valid && (^{port_response_found, port_response_last}) === 1'bx)
                 || (|port_response_valid && port_response_found
                     && (^{port_response_descriptor, port_response_tag, port_response_key}) === 1'bx)
                 || (completion_valid && (^{completion_tag, completion_status}) === 1'bx)) begin
            $display("ERROR %0d: unknown value on a control output", cycle);
            $display("  lookup %b%b queue command %b%b port command %b event ready %b request ready %b response %b",
                     lookup_valid, lookup_ready, queue_command_valid, queue_command_ready, port_command_valid,
                     context_event_ready, port_request_ready, port_response_valid);
            $display("  completion %b trace %b%b credits %h free %h waiting %h snapshot %b hold %b%b start %b done %b",
                     completion_valid, core_trace_valid, queue_trace_valid, credits, free_count, waiting_count,
                     snapshot_done, queue_hold_request, queue_hold_acknowledge, queue_snapshot_start,
                     queue_snapshot_done);
            error_seen;
        end
    end

    // ========================================================================
    // Scenario building blocks
    // ========================================================================
    reg  [8*16-1:0] scenario;
    integer         short_run;
    integer         spread_counter;
    integer         bucket_counter;
    integer         background_interval;
    integer         background_first;
    integer         background_keys;
    integer         background_next;
    integer         probe_targets;
    integer         probe_seen [0:TARGETS-1];
    integer         probe_due  [0:TARGETS-1];
    integer         probe_visit [0:TARGETS-1];
    integer         probe_visits;
    integer         probe_offsets [0:8191];
    integer         probe_latency;
    integer         cycle_limit;

    task draw;
        output [31:0] value;
        begin
            scenario_random = xorshift(scenario_random);
            value           = scenario_random;
        end
    endtask

    task new_key;
        input [31:0] value;
        begin
            if (key_count >= MAX_KEYS) begin
                $display("ERROR: key table full");
                error_count = error_count + 1;
                stop_requested = 1'b1;
            end
            key_value[key_count]    = value;
            key_requests[key_count] = 0;
            key_enqueued[key_count] = 0;
            key_context[key_count]  = -1;
            key_target[key_count]   = -1;
            key_count = key_count + 1;
        end
    endtask

    // keys spread over random buckets
    task spread_keys;
        input  integer count;
        output integer first;
        integer n;
        reg [31:0] value;
        begin
            first = key_count;
            for (n = 0; n < count; n = n + 1) begin
                draw(value);
                new_key(key_in_bucket(scramble(spread_counter[21:0]), value[9:0]));
                spread_counter = spread_counter + 1;
            end
        end
    endtask

    // keys that all hash to one bucket
    task bucket_keys;
        input  [9:0]   bucket;
        input  integer count;
        output integer first;
        integer n;
        begin
            first = key_count;
            for (n = 0; n < count; n = n + 1) begin
                new_key(key_in_bucket(scramble(bucket_counter[21:0] | 22'h200000), bucket));
                bucket_counter = bucket_counter + 1;
            end
        end
    endtask

    task post;
        input integer key_number;
        input integer length;
        reg [31:0] value;
        begin
            if (request_count >= MAX_REQUESTS || plan_write >= PLAN_SLOTS) begin
                $display("ERROR: request table full");
                error_count = error_count + 1;
                stop_requested = 1'b1;
            end
            draw(value);
            request_key[request_count]      = key_number;
            request_length[request_count]   = length;
            request_host[request_count]     = {value[22:4], 4'd0};
            draw(value);
            request_remote[request_count]   = value;
            request_sequence[request_count] = key_requests[key_number];
            request_flags[request_count]    = 8'd0;
            request_sends[request_count]    = 8'd0;
            request_status[request_count]   = 4'd0;
            request_context[request_count]  = 9'd0;
            key_requests[key_number] = key_requests[key_number] + 1;
            plan[plan_write] = request_count;
            plan_write       = plan_write + 1;
            request_count    = request_count + 1;
        end
    endtask

    task ring;
        begin
            plan[plan_write] = -1;
            plan_write = plan_write + 1;
        end
    endtask

    task post_random;
        input integer first;
        input integer count;
        reg [31:0] value;
        reg [31:0] size;
        begin
            draw(value);
            draw(size);
            post(first + value % count, size[1:0] == 0 ? 1 + size[15:4] % 4096 : 64 + size[12:4] % 1024);
        end
    endtask

    task step;
        begin
            @(negedge clock);
        end
    endtask

    // one background request each interval, and idle probes when due
    integer probe_index;

    always @(negedge clock) begin
        if (reset_n) begin
            if (cycle_limit > 0 && cycle > cycle_limit && !stop_requested) begin
                $display("ERROR %0d: cycle limit reached", cycle);
                error_count = error_count + 1;
                stop_requested = 1'b1;
            end
            if (background_interval > 0 && cycle >= background_next) begin
                post_random(background_first, background_keys);
                ring;
                background_next = background_next + background_interval;
            end
            for (probe_index = 0; probe_index < probe_targets; probe_index = probe_index + 1) begin
                if (probe_empty_count[probe_index] != probe_seen[probe_index]) begin
                    probe_seen[probe_index] = probe_empty_count[probe_index];
                    if (probe_visit[probe_index] < probe_visits)
                        probe_due[probe_index] = probe_empty_cycle[probe_index] + idle_time * TICK_CYCLES
                                               + probe_offsets[probe_index * probe_visits + probe_visit[probe_index]]
                                               - probe_latency;
                end
                if (probe_due[probe_index] >= 0 && cycle >= probe_due[probe_index]) begin
                    probe_due[probe_index]   = -1;
                    probe_visit[probe_index] = probe_visit[probe_index] + 1;
                    post(target_key[probe_index], 64);
                    ring;
                end
            end
        end
    end

    task wait_cycles;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                step;
        end
    endtask

    task wait_posted;
        begin
            while (plan_read != plan_write)
                step;
        end
    endtask

    task wait_drained;
        input integer limit;
        integer start;
        begin
            start = cycle;
            while ((plan_read != plan_write || completed_total != request_count) && cycle - start < limit)
                step;
            if (completed_total != request_count) begin
                $display("ERROR %0d: %0d of %0d requests completed after %0d cycles (posted %0d, looked up %0d, enqueued %0d, retired %0d, waiting %0d)",
                         cycle, completed_total, request_count, limit, posted_total, looked_up_total,
                         enqueued_total, retired_total, waiting_total);
                error_count = error_count + 1;
                stop_requested = 1'b1;
            end
        end
    endtask

    task set_link;
        input integer port_number_in;
        input         up;
        input [2:0]   cause;
        reg           was;
        begin
            was = port_live[port_number_in];
            port_cause[3*port_number_in +: 3] = cause;
            step;
            port_up[port_number_in] = up;
            if (was != (up && port_enable[port_number_in]))
                expect_link(port_number_in, !was, cause, 1'b1);
            if (was && !up)
                lost_port_fall[port_number_in] = cycle;
            step;
        end
    endtask

    task set_enable;
        input integer port_number_in;
        input         enable;
        reg           was;
        begin
            was = port_live[port_number_in];
            port_enable[port_number_in] = enable;
            if (was != (enable && port_up[port_number_in]))
                expect_link(port_number_in, !was, 3'd0, 1'b0);
            if (was && !enable)
                lost_port_fall[port_number_in] = cycle;
            step;
        end
    endtask

    task expect_link;
        input integer port_number_in;
        input         up;
        input [2:0]   cause;
        input         cause_known;
        begin
            slot = port_number_in * LINK_SLOTS + link_write[port_number_in] % LINK_SLOTS;
            link_up[slot]          = up;
            link_cause[slot]       = cause;
            link_cause_known[slot] = cause_known;
            link_write[port_number_in] = link_write[port_number_in] + 1;
        end
    endtask

    task list_key;
        input integer slot_number;
        input integer key_number;
        begin
            listed_keys[32*slot_number +: 32] = key_value[key_number];
            listed_valid[slot_number]         = 1'b1;
        end
    endtask

    // a port is migrated when nothing is bound or halting on it any more
    task wait_migrated;
        input integer port_number_in;
        integer start;
        begin
            start = cycle;
            while ((bound_on_port[port_number_in] != 0 || halting_on_port[port_number_in] != 0
                    || expected_read != expected_write || actual_read != actual_write)
                   && cycle - start < 4 * MIGRATION_LIMIT)
                step;
            if (bound_on_port[port_number_in] != 0 || halting_on_port[port_number_in] != 0) begin
                $display("ERROR %0d: %0d contexts bound and %0d HALTING on lost port %0d after %0d cycles",
                         cycle, bound_on_port[port_number_in], halting_on_port[port_number_in], port_number_in,
                         cycle - start);
                error_count = error_count + 1;
            end
            wait_cycles(64);
        end
    endtask

    task check_migration_time;
        input integer port_number_in;
        input integer start;
        begin
            if (migration_last[port_number_in] > start && migration_last[port_number_in] - start > MIGRATION_LIMIT) begin
                $display("ERROR %0d: port %0d migration ended %0d cycles after the loss",
                         cycle, port_number_in, migration_last[port_number_in] - start);
                error_count = error_count + 1;
            end
            if (migration_last[port_number_in] > start && migration_last[port_number_in] - start > migration_worst)
                migration_worst = migration_last[port_number_in] - start;
        end
    endtask


    // The registers run a cycle or two ahead of the records, and retries may
    // still commit, so a match is accepted anywhere in a 64-cycle window.
    task check_counts;
        integer tries;
        begin
            tries = 0;
            while ((free_count != CONTEXTS - bound_total - halting_total || waiting_count != waiting_total)
                   && tries < 64) begin
                step;
                tries = tries + 1;
            end
            if (free_count != CONTEXTS - bound_total - halting_total || waiting_count != waiting_total) begin
                $display("ERROR %0d: free count %0d waiting %0d, records say %0d and %0d",
                         cycle, free_count, waiting_count, CONTEXTS - bound_total - halting_total, waiting_total);
                error_count = error_count + 1;
            end
            checkpoints = checkpoints + 1;
        end
    endtask


    task snapshot;
        integer start;
        begin
            snapshot_request = 1'b1;
            step;
            snapshot_request = 1'b0;
            start = cycle;
            while (!snapshot_done && cycle - start < 20000)
                step;
            if (!snapshot_done) begin
                $display("ERROR %0d: snapshot_done never came", cycle);
                error_count = error_count + 1;
            end
            step;
        end
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================
    integer first, n, m, k, p, t, round, start;
    integer crowded [0:7];
    reg [31:0] value;

    // many keys on few buckets, full buckets and an empty pool
    task run_collision;
        integer groups, spread_first, spread_count;
        begin
            halt_align  = 16;
            halt_fail   = 1'b1;
            rewind_rate = 5;
            fail_rate   = 10;
            idle_time   = 3;
            groups = short_run ? 60 : 500;

            for (n = 0; n < 4; n = n + 1) begin
                draw(value);
                bucket_keys(value[9:0], n < 3 ? 10 : 6, crowded[n]);
            end
            for (n = 0; n < groups; n = n + 1) begin
                draw(value);
                m = value[2:0] + 1;
                for (k = 0; k < m; k = k + 1) begin
                    draw(value);
                    p = value[1:0];
                    post(crowded[p] + value[15:8] % (p < 3 ? 10 : 6), 64 + value[23:16]);
                end
                ring;
                draw(value);
                wait_cycles(10 + value % 300);
            end

            // more targets than contexts, held long enough to empty the pool
            spread_count = CONTEXTS + (short_run ? 24 : 64);
            spread_keys(spread_count, spread_first);
            retire_delay = short_run ? 1500 : 3000;
            for (n = 0; n < spread_count; n = n + 1)
                post(spread_first + n, 128);
            ring;
            for (n = 0; n < (short_run ? 40 : 200); n = n + 1) begin
                draw(value);
                post(value[0] ? spread_first + value[15:4] % spread_count : crowded[value[5:4] % 3] + value[23:16] % 10, 128);
                if (value[31:28] == 0) ring;
            end
            ring;
            wait_drained(DRAIN_LIMIT);
            retire_delay = 120;

            // dense streams on four keys whose bindings fail often, so lookups
            // meet a failed binding before its release commits
            if (!short_run) begin
                fail_rate = 300;
                spread_keys(4, first);
                for (n = 0; n < 4000; n = n + 1) begin
                    draw(value);
                    post(first + value[1:0], 64);
                    ring;
                    wait_cycles(2 + value[4:2]);
                end
                wait_drained(DRAIN_LIMIT);
                fail_rate = 10;
            end

            // a mix at high rate
            if (!short_run) begin
                spread_keys(1024, spread_first);
                for (round = 0; round < 40; round = round + 1) begin
                    for (n = 0; n < 96; n = n + 1) begin
                        draw(value);
                        if (value[1:0] == 0)
                            post(crowded[value[3:2]] + value[15:8] % 6, 128);
                        else
                            post_random(spread_first, 1024);
                        if (value[31:29] == 0) ring;
                    end
                    ring;
                    draw(value);
                    wait_cycles(200 + value % 2000);
                end
            end
        end
    endtask

    // requests of one key never overtake those waiting ahead of them
    task run_order;
        integer bucket_first, target_key_number, other;
        begin
            idle_time = 2;
            for (round = 0; round < 24; round = round + 1) begin
                draw(value);
                bucket_keys(value[9:0], 5, bucket_first);
                target_key_number = bucket_first + 4;
                for (n = 0; n < 4; n = n + 1) begin
                    list_key(n, bucket_first + n);
                    post(bucket_first + n, 128);
                end
                ring;
                wait_cycles(400);

                // T1 and T2 wait on the full bucket
                post(target_key_number, 128);
                post(target_key_number, 128);
                ring;
                wait_cycles(100);

                // a stream of T requests across the moment T1 binds
                other = round % 4;
                listed_valid[other] = 1'b0;
                for (n = 0; n < 100; n = n + 1) begin
                    post(target_key_number, 64);
                    ring;
                    wait_cycles(1 + (round + n) % 9);
                end
                listed_valid = 8'd0;
                wait_drained(DRAIN_LIMIT);
            end
        end
    endtask

    // wait lists drain under bursts, total link loss and a full bucket ahead
    task run_retry;
        integer burst_first, back_first, x_first, y_first, pair;
        begin
            idle_time    = 1;
            retire_delay = 60;

            // a 1,024-request burst at one bucket over 16 targets
            draw(value);
            bucket_keys(value[9:0], 16, burst_first);
            spread_keys(2048, back_first);
            background_first    = back_first;
            background_keys     = 2048;
            background_interval = 50;
            background_next     = cycle;
            wait_cycles(2000);
            for (n = 0; n < 1024; n = n + 1) begin
                draw(value);
                post(burst_first + value % 16, 128);
            end
            ring;
            wait_cycles(4000);
            wait_posted;
            while (waiting_total != 0 && cycle < 3000000)
                step;
            background_interval = 0;
            wait_drained(DRAIN_LIMIT);
            check_counts;

            // all ports down, then one returns
            for (p = 0; p < PORTS; p = p + 1)
                set_link(p, 1'b0, p[2:0]);
            draw(value);
            bucket_keys(value[9:0], 8, x_first);
            for (n = 0; n < 300; n = n + 1) begin
                draw(value);
                if (value[0]) post(x_first + value[7:4] % 8, 128);
                else          post_random(back_first, 64);
                if (value[31:28] == 0) ring;
            end
            ring;
            wait_cycles(3000);
            wait_posted;
            wait_cycles(500);
            check_counts;
            set_link(2, 1'b1, 3'd4);
            wait_cycles(6000);
            set_link(0, 1'b1, 3'd4);
            set_link(1, 1'b1, 3'd4);
            set_link(3, 1'b1, 3'd4);
            wait_drained(DRAIN_LIMIT);
            check_counts;

            // bucket X stays full with a waiter ahead of bucket Y
            retire_delay = 60;
            for (pair = 0; pair < 8; pair = pair + 1) begin
                draw(value);
                bucket_keys(value[9:0], 5, x_first);
                bucket_keys(value[9:0] ^ 10'h155, 5, y_first);
                for (n = 0; n < 4; n = n + 1) begin
                    list_key(n, x_first + n);
                    list_key(n + 4, y_first + n);
                    post(x_first + n, 128);
                    post(y_first + n, 128);
                end
                ring;
                wait_cycles(300);
                post(x_first + 4, 128);
                ring;
                wait_cycles(20);
                post(y_first + 4, 128);
                ring;
                wait_cycles(300);

                watch_release_key   = y_first + pair % 4;
                watch_bind_key      = y_first + 4;
                watch_release_cycle = -1;
                watch_bind_cycle    = -1;
                listed_valid[4 + pair % 4] = 1'b0;
                start = cycle;
                while (watch_bind_cycle < 0 && cycle - start < 5000)
                    step;
                if (watch_bind_cycle < 0 || watch_release_cycle < 0) begin
                    $display("ERROR %0d: waiter of bucket Y never bound while bucket X stayed full", cycle);
                    error_count = error_count + 1;
                end else begin
                    if (watch_bind_cycle - watch_release_cycle > retry_worst)
                        retry_worst = watch_bind_cycle - watch_release_cycle;
                    if (watch_bind_cycle - watch_release_cycle > TICK_CYCLES) begin
                        $display("ERROR %0d: waiter of bucket Y bound %0d cycles after the release in Y",
                                 cycle, watch_bind_cycle - watch_release_cycle);
                        error_count = error_count + 1;
                    end
                end
                if (key_context[x_first + 4] >= 0) begin
                    $display("ERROR %0d: key of bucket X bound while X was full", cycle);
                    error_count = error_count + 1;
                end
                listed_valid = 8'd0;
                wait_drained(DRAIN_LIMIT);
            end
            watch_release_key = -1;
            watch_bind_key    = -1;
        end
    endtask


    // hits landing around the idle expiry of their context
    task run_idle;
        integer target_first;
        begin
            idle_time     = 4;
            retire_delay  = 40;
            probe_latency = 4;
            probe_visits  = 128;
            spread_keys(TARGETS, target_first);
            for (t = 0; t < TARGETS; t = t + 1) begin
                target_key[t] = target_first + t;
                key_target[target_first + t] = t;
            end

            // every offset from -256 to +255 once per 512 probes
            for (round = 0; round < TARGETS * probe_visits / 512; round = round + 1) begin
                for (n = 0; n < 512; n = n + 1)
                    probe_offsets[round * 512 + n] = n - 256;
                for (n = 511; n > 0; n = n - 1) begin
                    draw(value);
                    m = value % (n + 1);
                    k = probe_offsets[round * 512 + n];
                    probe_offsets[round * 512 + n] = probe_offsets[round * 512 + m];
                    probe_offsets[round * 512 + m] = k;
                end
            end

            spread_keys(512, first);
            background_first    = first;
            background_keys     = 512;
            background_interval = 400;
            background_next     = cycle;
            probe_targets = TARGETS;
            for (t = 0; t < TARGETS; t = t + 1) begin
                post(target_key[t], 64);
                ring;
                wait_cycles(37);
            end
            start = cycle;
            n = 1;
            while (n && cycle - start < 2000000) begin
                step;
                n = 0;
                for (t = 0; t < TARGETS; t = t + 1)
                    if (probe_visit[t] < probe_visits || probe_due[t] >= 0)
                        n = 1;
            end
            background_interval = 0;
            wait_drained(DRAIN_LIMIT);
            probe_targets = 0;
        end
    endtask

    // queue commands held back while the idle scan visits their context
    task hold_next_request;
        input integer cycles;
        begin
            held_request = request_count;
            held_context = -1;
            held_commit  = -1;
            held_taken   = -1;
            held_connect = -1;
            held_aborts  = 0;
            held_bind    = 1'b0;
            held_cycles  = cycles;
            hold_armed   = 1'b1;
            if (cycles > held_longest)
                held_longest = cycles;
        end
    endtask

    task wait_held_round;
        integer round_start;
        begin
            round_start = cycle;
            while ((held_taken < 0 || completed_total != request_count) && cycle - round_start < 20000)
                step;
            while (held_context >= 0 && context_bound[held_context] && cycle - round_start < 40000)
                step;
            if (held_taken < 0 || completed_total != request_count || held_context < 0
                || context_bound[held_context]) begin
                $display("ERROR %0d: held request %0d committed at %0d, taken at %0d, context %0d not released after %0d cycles",
                         cycle, held_request, held_commit, held_taken, held_context, cycle - round_start);
                error_count = error_count + 1;
                stop_requested = 1'b1;
            end
        end
    endtask

    task run_in_flight;
        integer key_number;
        begin
            command_stall = 0;
            connect_delay = 2;
            retire_delay  = 40;

            // a miss held 10 cycles, or up to a scan round and three ticks
            for (round = 0; round < HELD_ROUNDS; round = round + 1) begin
                idle_time = 0;
                spread_keys(1, key_number);
                draw(value);
                wait_cycles(value % (CONTEXTS + TICK_CYCLES));
                draw(value);
                hold_next_request(round % 4 == 0 ? 10 : 10 + value % (CONTEXTS + 3 * TICK_CYCLES));
                post(key_number, 64);
                ring;
                wait_held_round;
                if (!held_bind) begin
                    $display("ERROR %0d: request %0d of a new key did not bind", cycle, held_request);
                    error_count = error_count + 1;
                end
                held_binds = held_binds + 1;
                if (held_cycles == 10)
                    held_binds_short = held_binds_short + 1;
                if (held_connect > held_taken)
                    held_binds_behind = held_binds_behind + 1;
                if (held_aborts != 0)
                    held_binds_aborted = held_binds_aborted + 1;
            end

            // A hit on an idle, empty context, held across a tick and a whole
            // scan round, so the scan must meet it. The idle time is long
            // until the hit commits, so that the first request can empty the
            // queue without a release.
            for (round = 0; round < HELD_ROUNDS; round = round + 1) begin
                idle_time = 40;
                spread_keys(1, key_number);
                post(key_number, 64);
                ring;
                wait_drained(DRAIN_LIMIT);
                draw(value);
                wait_cycles(value % (2 * TICK_CYCLES));
                draw(value);
                hold_next_request(CONTEXTS + 2 * TICK_CYCLES + 20 + value % CONTEXTS);
                post(key_number, 64);
                ring;
                start = cycle;
                while (held_commit < 0 && cycle - start < 20000)
                    step;
                idle_time = 0;
                wait_held_round;
                held_hits = held_hits + 1;
                held_hit_aborts = held_hit_aborts + held_aborts;
                if (held_bind || held_context < 0) begin
                    $display("ERROR %0d: request %0d of a bound key did not hit", cycle, held_request);
                    error_count = error_count + 1;
                end else if (held_aborts == 0) begin
                    $display("ERROR %0d: no ABORT reason 1 of context %0d while the enqueue of its HIT was held for %0d cycles",
                             cycle, held_context, held_cycles);
                    error_count = error_count + 1;
                end
            end
            held_request = -1;
            idle_time    = 4;
        end
    endtask

    // link losses with the pool full and the store full
    task run_migrate;
        integer halt_first, load_first, load_keys, losses, fall;
        begin
            idle_time  = 2;
            halt_pause = 1'b1;
            spread_keys(40, halt_first);
            for (n = 0; n < 40; n = n + 1)
                post(halt_first + n, 128);
            ring;
            wait_drained(DRAIN_LIMIT);
            while (halting_total < 40 && cycle < 200000)
                step;

            // pool full, 2,048 descriptors queued
            idle_time    = 40;
            retire_pause = 1'b1;
            load_keys    = CONTEXTS + 44;
            spread_keys(load_keys, load_first);
            // Ring every 32 posts. A doorbell queued behind posts that wait for
            // credits would never be rung, and nothing would complete.
            for (n = 0; n < DESCRIPTORS + 200; n = n + 1) begin
                if (n < load_keys) post(load_first + n, 128);
                else         post_random(load_first, load_keys);
                if (n % 32 == 31) ring;
            end
            ring;
            start = cycle;
            while (credits != 0 && cycle - start < 100000)
                step;
            wait_cycles(2000);
            $display("load: %0d bound, %0d halting, %0d waiting, credits %0d", bound_total, halting_total,
                     waiting_total, credits);
            check_counts;

            // A quick CONNECTED lets a reused context send before the queue
            // unit has moved its old queue away, which must never expose it.
            connect_delay = 4;
            for (losses = 0; losses < 20; losses = losses + 1) begin
                p = losses % PORTS;
                draw(value);
                if (losses % 5 == 4)
                    set_enable(p, 1'b0);
                else
                    set_link(p, 1'b0, value[1:0]);
                fall = lost_port_fall[p];
                wait_migrated(p);
                check_migration_time(p, fall);
                check_counts;

                // a few keys drain and halt so later losses also meet HALTING
                for (n = 0; n < 8; n = n + 1) begin
                    draw(value);
                    list_key(n, load_first + value % load_keys);
                end
                if (losses % 5 == 4)
                    set_enable(p, 1'b1);
                else
                    set_link(p, 1'b1, 3'd4);
                wait_cycles(1500);
            end

            // all ports down, migration deferred until one returns
            for (p = 0; p < PORTS; p = p + 1)
                set_link(p, 1'b0, 3'd1);
            wait_cycles(500);
            for (n = 0; n < 64; n = n + 1)
                post_random(load_first, load_keys);
            ring;
            wait_cycles(3000);
            check_counts;
            set_link(1, 1'b1, 3'd4);
            fall = cycle;
            wait_migrated(0);
            wait_migrated(2);
            wait_migrated(3);
            check_migration_time(0, fall);
            check_migration_time(2, fall);
            check_migration_time(3, fall);
            check_counts;
            for (p = 0; p < PORTS; p = p + 1)
                if (p != 1) set_link(p, 1'b1, 3'd4);

            retire_pause  = 1'b0;
            halt_pause    = 1'b0;
            listed_valid  = 8'd0;
            idle_time     = 4;
            connect_delay = 60;
        end
    endtask

    // random traffic, optionally with losses and snapshots
    task run_mix;
        input integer phases;
        input integer with_snapshots;
        integer spread_first, phase, choice, buckets_first;
        begin
            halt_align  = 32;
            halt_fail   = 1'b1;
            rewind_rate = 8;
            fail_rate   = 5;
            idle_time   = 3;
            spread_keys(4096, spread_first);
            for (n = 0; n < 8; n = n + 1) begin
                draw(value);
                bucket_keys(value[9:0], 12, crowded[n]);
            end
            background_first    = spread_first;
            background_keys     = 4096;
            background_interval = 60;
            background_next     = cycle;

            for (phase = 0; phase < phases; phase = phase + 1) begin
                draw(value);
                choice = value % 13;
                case (choice)
                    0, 1, 2: begin
                        for (n = 0; n < 200; n = n + 1) begin
                            draw(value);
                            post(crowded[value[2:0]] + value[15:8] % 12, 64 + value[27:20]);
                            if (value[31:29] == 0) ring;
                        end
                        ring;
                    end
                    3: begin
                        draw(value);
                        for (n = 0; n < 512; n = n + 1) begin
                            draw(m);
                            post(crowded[value[2:0]] + m % 12, 128);
                        end
                        ring;
                    end
                    4, 5: begin
                        draw(value);
                        p = value % PORTS;
                        if (port_live[p]) begin
                            if (value[8]) set_enable(p, 1'b0);
                            else          set_link(p, 1'b0, value[5:4]);
                        end else begin
                            if (!port_enable[p]) set_enable(p, 1'b1);
                            if (!port_up[p])     set_link(p, 1'b1, 3'd4);
                        end
                    end
                    6: begin
                        draw(value);
                        idle_time = 1 + value % 6;
                    end
                    7: begin
                        for (n = 0; n < 8; n = n + 1) begin
                            draw(value);
                            if (value[0]) list_key(n, crowded[value[3:1]] + value[11:4] % 12);
                            else          listed_valid[n] = 1'b0;
                        end
                    end
                    8: begin
                        halt_pause = !halt_pause;
                    end
                    9: begin
                        draw(value);
                        completion_stall = value[0] ? 90 : 20;
                        post_stall       = value[1] ? 60 : 0;
                    end
                    10: begin
                        if (with_snapshots) snapshot;
                    end
                    11: begin
                        // a loss while the pool is empty, so migrations take their own context back
                        draw(value);
                        p = value % PORTS;
                        if (port_live[p]) begin
                            retire_pause = 1'b1;
                            for (n = 0; n < 300; n = n + 1) begin
                                post_random(spread_first, 4096);
                                if (n % 32 == 31) ring;
                            end
                            ring;
                            wait_cycles(3000);
                            set_link(p, 1'b0, value[5:4]);
                            wait_cycles(3000);
                            set_link(p, 1'b1, 3'd4);
                            retire_pause = 1'b0;
                        end
                    end
                    default: begin
                        draw(value);
                        retire_pause = 1'b1;
                        wait_cycles(500 + value % 3000);
                        retire_pause = 1'b0;
                    end
                endcase
                draw(value);
                wait_cycles(500 + value % 4000);
            end

            // every port back, nothing paused
            background_interval = 0;
            for (p = 0; p < PORTS; p = p + 1) begin
                if (!port_enable[p]) set_enable(p, 1'b1);
                if (!port_up[p])     set_link(p, 1'b1, 3'd4);
            end
            retire_pause     = 1'b0;
            halt_pause       = 1'b0;
            listed_valid       = 8'd0;
            completion_stall = 20;
            post_stall       = 0;
            idle_time        = 3;
        end
    endtask

    task run_snapshot;
        integer spread_first;
        begin
            idle_time = 3;
            halt_fail = 1'b1;
            spread_keys(1024, spread_first);
            for (n = 0; n < 4; n = n + 1) begin
                draw(value);
                bucket_keys(value[9:0], 10, crowded[n]);
            end
            background_first    = spread_first;
            background_keys     = 1024;
            background_interval = 40;
            background_next     = cycle;
            for (round = 0; round < 4; round = round + 1) begin
                for (n = 0; n < 300; n = n + 1) begin
                    draw(value);
                    post(crowded[value[1:0]] + value[11:4] % 10, 128);
                    if (value[31:30] == 0) ring;
                end
                ring;
                wait_cycles(300 + 700 * round);
                if (round == 2) begin
                    halt_pause = 1'b1;
                    set_link(3, 1'b0, 3'd2);
                    wait_cycles(40);
                end
                snapshot;
                halt_pause = 1'b0;
                if (round == 2) begin
                    wait_cycles(3000);
                    set_link(3, 1'b1, 3'd4);
                end
                wait_cycles(4000);
            end
            background_interval = 0;
        end
    endtask

    // ========================================================================
    // End of run
    // ========================================================================
    task finish_run;
        integer r, c, bad, unsent, incomplete, histogram_gaps;
        begin
            bad = 0;
            unsent = 0;
            incomplete = 0;
            for (r = 0; r < request_count; r = r + 1) begin
                flags = request_flags[r];
                if (flags[5:0] != 6'b111111 || flags[WAITING])
                    incomplete = incomplete + 1;
                if (request_sends[r] == 0 && request_status[r] == 0)
                    unsent = unsent + 1;
            end
            for (c = 0; c < CONTEXTS; c = c + 1)
                if (context_queue[c] != 0)
                    bad = bad + 1;
            for (c = 0; c < PORTS * CONTEXTS; c = c + 1)
                if (drop_balance[c] < 0) begin
                    $display("ERROR: DROP to port %0d for context %0d, which neither migrated nor was freed from it",
                             c / CONTEXTS, c % CONTEXTS);
                    error_count = error_count + 1;
                end
            if (incomplete || unsent || bad) begin
                $display("ERROR %0d: %0d requests not through every step, %0d never sent, %0d queues not empty",
                         cycle, incomplete, unsent, bad);
                error_count = error_count + 1;
            end
            if (expected_read != expected_write || actual_read != actual_write) begin
                $display("ERROR %0d: %0d queue commands named by records and %0d issued are unmatched",
                         cycle, expected_write - expected_read, actual_write - actual_read);
                error_count = error_count + 1;
            end
            for (p = 0; p < PORTS; p = p + 1) begin
                if (wanted_read[p] != wanted_write[p] || issued_read[p] != issued_write[p]) begin
                    $display("ERROR %0d: port %0d has %0d commands named by records and %0d issued unmatched",
                             cycle, p, wanted_write[p] - wanted_read[p], issued_write[p] - issued_read[p]);
                    error_count = error_count + 1;
                end
                if (link_read[p] != link_write[p]) begin
                    $display("ERROR %0d: port %0d is missing %0d LINK records", cycle, p, link_write[p] - link_read[p]);
                    error_count = error_count + 1;
                end
            end
            if (credits != DESCRIPTORS || free_count != CONTEXTS || waiting_count != 0) begin
                $display("ERROR %0d: at the end credits %0d free contexts %0d waiting %0d",
                         cycle, credits, free_count, waiting_count);
                error_count = error_count + 1;
            end
            if (model_errors != 128'd0) begin
                $display("ERROR %0d: pipeline models found %0d errors", cycle,
                         model_errors[31:0] + model_errors[63:32] + model_errors[95:64] + model_errors[127:96]);
                error_count = error_count + 1;
            end

            // scenario goals
            if (scenario == "order" && order_cases == 0) begin
                $display("ERROR: no lookup met a bound key with a wait list still ahead of it");
                error_count = error_count + 1;
            end
            if ((scenario == "collision" || scenario == "random") && halt_pairs_presented == 0) begin
                $display("ERROR: no two ports answered HALT_DONE in one cycle");
                error_count = error_count + 1;
            end
            if (scenario == "collision" && (wait_reason[1] == 0 || wait_reason[2] == 0 || retry_binds == 0)) begin
                $display("ERROR: collision never met a full bucket, an empty pool or a retry");
                error_count = error_count + 1;
            end
            if (scenario == "collision" && !short_run && wait_reason[4] == 0) begin
                $display("ERROR: no lookup met a failed binding");
                error_count = error_count + 1;
            end
            if (scenario == "migrate" && (free_reason[2] == 0 || record_count[KIND_MIGRATE] == 0)) begin
                $display("ERROR: migrate freed no HALTING context or moved no binding");
                error_count = error_count + 1;
            end
            if (scenario == "snapshot" && snapshots_seen < 4) begin
                $display("ERROR: %0d snapshots written, 4 requested", snapshots_seen);
                error_count = error_count + 1;
            end
            histogram_gaps = 0;
            if (scenario == "idle") begin
                for (t = 0; t < TARGETS; t = t + 1)
                    probe_close(t);
                for (n = -4; n <= 8; n = n + 1)
                    if (n != 0 && window_hits[n + WINDOW] == 0)
                        histogram_gaps = histogram_gaps + 1;
                $write("hits by cycle from the release check:");
                for (n = -WINDOW; n <= WINDOW; n = n + 1)
                    $write(" %0d", window_hits[n + WINDOW]);
                $write("\n");
                if (histogram_gaps) begin
                    $display("ERROR: %0d cycles from 4 before to 8 after a release check saw no hit", histogram_gaps);
                    error_count = error_count + 1;
                end
            end

            if (scenario == "in_flight") begin
                $display("held BIND %0d (%0d for 10 cycles, %0d with CONNECT after the enqueue, %0d with ABORT reason 1), held HIT %0d with %0d ABORT reason 1, longest hold %0d cycles",
                         held_binds, held_binds_short, held_binds_behind, held_binds_aborted, held_hits,
                         held_hit_aborts, held_longest);
                if (held_binds != HELD_ROUNDS || held_hits != HELD_ROUNDS) begin
                    $display("ERROR: %0d BIND and %0d HIT rounds of %0d each ran", held_binds, held_hits, HELD_ROUNDS);
                    error_count = error_count + 1;
                end
            end

            $display("requests %0d posted %0d enqueued %0d sends %0d retired %0d (failed %0d) completed %0d",
                     request_count, posted_total, enqueued_total, sends_total, retired_total, failed_total,
                     completed_total);
            $display("records bind %0d hit %0d wait %0d release %0d abort %0d free %0d migrate %0d link %0d",
                     record_count[KIND_BIND], record_count[KIND_HIT], record_count[KIND_WAIT],
                     record_count[KIND_RELEASE], record_count[KIND_ABORT], record_count[KIND_FREE],
                     record_count[KIND_MIGRATE], record_count[KIND_LINK]);
            $display("records enqueue %0d move %0d complete %0d snapshots %0d",
                     record_count[KIND_ENQUEUE], record_count[KIND_MOVE], record_count[KIND_COMPLETE], snapshots_seen);
            $display("failed %0d, wait reasons %0d %0d %0d %0d %0d, abort reasons %0d %0d %0d, free reasons %0d %0d %0d",
                     record_count[KIND_FAILED], wait_reason[0], wait_reason[1], wait_reason[2], wait_reason[3],
                     wait_reason[4], abort_reason[0],
                     abort_reason[1], abort_reason[2], free_reason[0], free_reason[1], free_reason[2]);
            $display("retry binds %0d hits %0d, order cases %0d, HALT_DONE pairs %0d presented %0d accepted, rewinds %0d",
                     retry_binds, retry_hits, order_cases, halt_pairs_presented, halt_pairs_accepted,
                     model_rewinds[31:0] + model_rewinds[63:32] + model_rewinds[95:64] + model_rewinds[127:96]);
            $display("checkpoints %0d, worst migration %0d cycles, worst retry after release %0d cycles, cycles %0d",
                     checkpoints, migration_worst, retry_worst, cycle);

            $fclose(trace_file);
            if (error_count == 0)
                $display("TEST PASSED");
            else
                $display("TEST FAILED (%0d errors)", error_count);
            $finish;
        end
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    integer i;
    integer seed_value;

    initial begin
        error_count = 0;
        posted_total = 0; looked_up_total = 0; enqueued_total = 0; sends_total = 0;
        retired_total = 0; completed_total = 0; failed_total = 0;
        retry_binds = 0; retry_hits = 0; order_cases = 0;
        halt_pairs_presented = 0; halt_pairs_accepted = 0;
        snapshots_seen = 0;
        migration_worst = 0; retry_worst = 0; checkpoints = 0;
        key_count = 0; request_count = 0;
        plan_write = 0; plan_read = 0; lookup_next = 0; posting = 0;
        expected_read = 0; expected_write = 0; actual_read = 0; actual_write = 0;
        done_read = 0; done_write = 0;
        binding_ordinal = 0; binding_base = 32'd0; binding_base_known = 1'b0;
        bound_total = 0; halting_total = 0; waiting_total = 0;
        link_live = 4'd0;
        spread_counter = 0; bucket_counter = 0;
        background_interval = 0; background_first = 0; background_keys = 1; background_next = 0;
        probe_targets = 0; probe_visits = 0; probe_latency = 0;
        watch_release_key = -1; watch_bind_key = -1;
        watch_release_cycle = -1; watch_bind_cycle = -1;
        held_request = -1; held_context = -1; held_commit = -1; held_taken = -1; held_connect = -1;
        held_aborts = 0; held_cycles = 0; hold_left = 0; held_bind = 1'b0; hold_armed = 1'b0;
        held_binds = 0; held_binds_short = 0; held_binds_behind = 0; held_binds_aborted = 0;
        held_hits = 0; held_hit_aborts = 0; held_longest = 0;
        post_stall = 0; completion_stall = 20;
        for (i = 0; i < 32; i = i + 1) record_count[i] = 0;
        for (i = 0; i < 8; i = i + 1)
            wait_reason[i] = 0;
        for (i = 0; i < 4; i = i + 1) begin
            abort_reason[i] = 0; free_reason[i] = 0;
        end
        for (i = 0; i < DESCRIPTORS; i = i + 1) descriptor_request[i] = -1;
        for (i = 0; i < CONTEXTS; i = i + 1) begin
            context_bound[i] = 1'b0; context_halting[i] = 1'b0; context_failed[i] = 1'b0; context_key_index[i] = -1;
            context_port[i] = 2'd0; context_generation[i] = 8'd0; context_queue[i] = 0;
        end
        for (i = 0; i < PORTS * CONTEXTS; i = i + 1) drop_balance[i] = 0;
        for (i = 0; i < PORTS; i = i + 1) begin
            wanted_read[i] = 0; wanted_write[i] = 0; issued_read[i] = 0; issued_write[i] = 0;
            link_read[i] = 0; link_write[i] = 0;
            operation_open[i] = 1'b0; operation_kind[i] = 2'd0; operation_context[i] = 9'd0;
            operation_status[i] = 4'd0;
            bound_on_port[i] = 0; halting_on_port[i] = 0;
            lost_port_fall[i] = 0; migration_last[i] = 0;
        end
        for (i = 0; i < TARGETS; i = i + 1) begin
            probe_empty_count[i] = 0; probe_empty_cycle[i] = 0; probe_commit[i] = 0;
            probe_pending[i] = 1'b0; probe_best[i] = 0; probe_last_check[i] = -100000;
            probe_seen[i] = 0; probe_due[i] = -1; probe_visit[i] = 0; target_key[i] = 0;
        end
        for (i = 0; i <= 2 * WINDOW; i = i + 1) window_hits[i] = 0;

        // options
        scenario = "collision";
        if ($value$plusargs("scenario=%s", scenario)) ;
        seed_value = 1;
        if ($value$plusargs("seed=%d", seed_value)) ;
        short_run = $test$plusargs("short") ? 1 : 0;
        cycle_limit = 0;
        verbose = $test$plusargs("verbose") ? 1 : 0;
        if ($value$plusargs("limit=%d", cycle_limit)) ;
        trace_name = "trace.txt";
        if ($value$plusargs("trace=%s", trace_name)) ;
        seed            = seed_value;
        scenario_random = 32'h2545_F491 ^ seed_value;
        host_random     = 32'h6A09_E667 ^ (seed_value * 7919);
        spread_counter  = (seed_value * 40503) & 32'h1F_FFFF;
        bucket_counter  = (seed_value * 9973) & 32'h1F_FFFF;
        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0) begin
            $display("TEST FAILED (cannot open the trace file)");
            $finish;
        end
        $fdisplay(trace_file, "# configuration 0x%h", {DESCRIPTORS[15:0], CONTEXTS[15:0]});
        $display("scenario %0s seed %0d%0s", scenario, seed_value, short_run ? " short" : "");

        // every port is up and enabled from reset
        for (i = 0; i < PORTS; i = i + 1)
            expect_link(i, 1'b1, 3'd4, 1'b0);

        repeat (10) @(negedge clock);
        reset_n = 1'b1;

        // the first rise of every port must be recorded before traffic starts
        while (link_live != 4'hF && cycle < 5000)
            step;
        if (link_live != 4'hF) begin
            $display("ERROR %0d: live ports after reset %b, every port is up and enabled", cycle, link_live);
            error_count = error_count + 1;
        end
        wait_cycles(100);

        if      (scenario == "collision") run_collision;
        else if (scenario == "order")     run_order;
        else if (scenario == "retry")     run_retry;
        else if (scenario == "idle")      run_idle;
        else if (scenario == "migrate")   run_migrate;
        else if (scenario == "snapshot")  run_snapshot;
        else if (scenario == "in_flight") run_in_flight;
        else if (scenario == "random")    run_mix(short_run ? 20 : 400, 1);
        else begin
            $display("ERROR: unknown scenario %0s", scenario);
            error_count = error_count + 1;
            stop_requested = 1'b1;
        end

        // drain, then wait for every context to come home
        wait_drained(DRAIN_LIMIT);
        start = cycle;
        while ((free_count != CONTEXTS || waiting_count != 0 || credits != DESCRIPTORS
                || bound_total != 0 || halting_total != 0) && cycle - start < 200000)
            step;
        wait_cycles(100);
        check_counts;
        stop_requested = 1'b1;
    end

    always @(posedge clock)
        if (stop_requested)
            finish_run;

endmodule
