// ============================================================================
// binding_core.v : hash pipeline and context pool
// ============================================================================
`timescale 1ns/1ps
module binding_core #(
    parameter CONTEXTS     = 256,
    parameter CONTEXT_BITS = 9
) (
    input  wire                    clock,
    input  wire                    reset_n,
    input  wire [31:0]             cycle,

    // request queues
    input  wire                    lookup_valid,
    output wire                    lookup_ready,
    input  wire [10:0]             lookup_descriptor,
    input  wire [31:0]             lookup_key,
    output wire                    queue_command_valid,
    input  wire                    queue_command_ready,
    output wire                    queue_command_move,
    output wire [10:0]             queue_command_descriptor,
    output wire [CONTEXT_BITS-1:0] queue_command_context,
    output wire [CONTEXT_BITS-1:0] queue_command_old_context,
    input  wire [CONTEXTS-1:0]     context_nonempty,
    input  wire                    queue_emptied,
    input  wire [CONTEXT_BITS-1:0] queue_emptied_context,

    // packet pipelines
    output wire [3:0]              port_command_valid,
    input  wire [3:0]              port_command_ready,
    output wire [1:0]              port_command_kind,
    output wire [CONTEXT_BITS-1:0] port_command_context,
    output wire [31:0]             port_command_key,
    output wire [7:0]              port_command_generation,
    output wire [31:0]             port_command_binding,
    input  wire [3:0]              context_event_valid,
    output wire [3:0]              context_event_ready,
    input  wire [7:0]              context_event_kind,
    input  wire [35:0]             context_event_context,
    input  wire [31:0]             context_event_generation,

    // shell, registers and timer
    input  wire [3:0]              port_up,
    input  wire [11:0]             port_cause,
    input  wire [3:0]              port_enable,
    output wire [3:0]              port_live,
    input  wire [15:0]             idle_time,
    input  wire                    tick,

    // snapshot
    input  wire                    snapshot_request,
    output wire                    snapshot_done,
    output wire                    queue_hold_request,
    input  wire                    queue_hold_acknowledge,
    output wire                    queue_snapshot_start,
    input  wire                    queue_snapshot_done,

    // status and trace
    output wire [CONTEXT_BITS:0]   free_count,
    output wire [11:0]             waiting_count,
    output wire                    trace_valid,
    output wire [107:0]            trace_record
);

    // ------------------------------------------------------------------------
    // Pool to pipeline
    // ------------------------------------------------------------------------
    wire [CONTEXT_BITS-1:0]   free_head_context;
    wire [7:0]                free_head_generation;
    wire                      free_available;
    wire [3:0]                live;
    wire [4*CONTEXT_BITS-1:0] bound_count;
    wire [31:0]               loss_epoch;
    wire [1:0]                chosen_port;
    wire                      chosen_valid;
    wire                      choose_migrate;
    wire [1:0]                choose_old_port;
    wire                      free_pop;
    wire                      free_push;
    wire [CONTEXT_BITS-1:0]   free_push_context;
    wire [7:0]                free_push_generation;
    wire [3:0]                bound_increment;
    wire [3:0]                bound_decrement;
    wire                      link_update;
    wire [1:0]                link_port;
    wire                      link_up;
    wire [CONTEXT_BITS-1:0]   check_context;
    wire                      check_nonempty;
    wire [CONTEXT_BITS-1:0]   context_read_address;
    wire [54:0]               context_read_word;
    wire                      context_write;
    wire [CONTEXT_BITS-1:0]   context_write_address;
    wire [54:0]               context_write_word;
    wire                      activity_write;
    wire [CONTEXT_BITS-1:0]   activity_write_address;

    wire                      link_request;
    wire [1:0]                link_request_port;
    wire                      link_request_up;
    wire [2:0]                link_request_cause;
    wire                      link_taken;
    wire                      walk_request;
    wire                      walk_request_free;
    wire [CONTEXT_BITS-1:0]   walk_request_context;
    wire [54:0]               walk_request_word;
    wire                      walk_taken;
    wire                      event_request;
    wire [1:0]                event_request_kind;
    wire [1:0]                event_request_port;
    wire [7:0]                event_request_generation;
    wire [CONTEXT_BITS-1:0]   event_request_context;
    wire                      event_taken;
    wire                      release_request;
    wire [CONTEXT_BITS-1:0]   release_request_context;
    wire [54:0]               release_request_word;
    wire                      release_taken;

    // ------------------------------------------------------------------------
    // Snapshot paths
    // ------------------------------------------------------------------------
    wire                      hold;
    wire                      drained;
    wire                      snapshot_context_read;
    wire [CONTEXT_BITS-1:0]   snapshot_context;
    wire [54:0]               snapshot_word;
    wire                      snapshot_nonempty;
    wire                      free_peek;
    wire [CONTEXT_BITS-1:0]   free_peek_index;
    wire [CONTEXT_BITS-1:0]   free_peek_context;
    wire                      snapshot_table_read;
    wire [9:0]                snapshot_bucket;
    wire [287:0]              snapshot_bucket_word;
    wire                      snapshot_peek;
    wire [9:0]                snapshot_peek_index;
    wire [9:0]                snapshot_peek_bucket;
    wire [10:0]               waiting_buckets;

    wire                      commit_trace_valid;
    wire [107:0]              commit_trace_record;
    wire                      snapshot_trace_valid;
    wire [107:0]              snapshot_trace_record;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------
    hash_pipeline #(
        .CONTEXT_BITS (CONTEXT_BITS)
    ) pipeline (
        .clock                     (clock),
        .reset_n                   (reset_n),
        .cycle                     (cycle),
        .tick                      (tick),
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
        .port_command_valid        (port_command_valid),
        .port_command_ready        (port_command_ready),
        .port_command_kind         (port_command_kind),
        .port_command_context      (port_command_context),
        .port_command_key          (port_command_key),
        .port_command_generation   (port_command_generation),
        .port_command_binding      (port_command_binding),
        .free_head_context         (free_head_context),
        .free_head_generation      (free_head_generation),
        .free_available            (free_available),
        .loss_epoch                (loss_epoch),
        .chosen_port               (chosen_port),
        .chosen_valid              (chosen_valid),
        .choose_migrate            (choose_migrate),
        .choose_old_port           (choose_old_port),
        .free_pop                  (free_pop),
        .free_push                 (free_push),
        .free_push_context         (free_push_context),
        .free_push_generation      (free_push_generation),
        .bound_increment           (bound_increment),
        .bound_decrement           (bound_decrement),
        .link_update               (link_update),
        .link_port                 (link_port),
        .link_up                   (link_up),
        .check_context             (check_context),
        .check_nonempty            (check_nonempty),
        .context_read_address      (context_read_address),
        .context_read_word         (context_read_word),
        .context_write             (context_write),
        .context_write_address     (context_write_address),
        .context_write_word        (context_write_word),
        .activity_write            (activity_write),
        .activity_write_address    (activity_write_address),
        .link_request              (link_request),
        .link_request_port         (link_request_port),
        .link_request_up           (link_request_up),
        .link_request_cause        (link_request_cause),
        .link_taken                (link_taken),
        .walk_request              (walk_request),
        .walk_request_free         (walk_request_free),
        .walk_request_context      (walk_request_context),
        .walk_request_word         (walk_request_word),
        .walk_taken                (walk_taken),
        .event_request             (event_request),
        .event_request_kind        (event_request_kind),
        .event_request_port        (event_request_port),
        .event_request_generation  (event_request_generation),
        .event_request_context     (event_request_context),
        .event_taken               (event_taken),
        .release_request           (release_request),
        .release_request_context   (release_request_context),
        .release_request_word      (release_request_word),
        .release_taken             (release_taken),
        .hold                      (hold),
        .drained                   (drained),
        .snapshot_table_read       (snapshot_table_read),
        .snapshot_bucket           (snapshot_bucket),
        .snapshot_bucket_word      (snapshot_bucket_word),
        .snapshot_peek             (snapshot_peek),
        .snapshot_peek_index       (snapshot_peek_index),
        .snapshot_peek_bucket      (snapshot_peek_bucket),
        .waiting_buckets           (waiting_buckets),
        .waiting_count             (waiting_count),
        .trace_valid               (commit_trace_valid),
        .trace_record              (commit_trace_record)
    );

    context_pool #(
        .CONTEXTS                 (CONTEXTS),
        .CONTEXT_BITS             (CONTEXT_BITS)
    ) pool (
        .clock                    (clock),
        .reset_n                  (reset_n),
        .port_up                  (port_up),
        .port_cause               (port_cause),
        .port_enable              (port_enable),
        .port_live                (port_live),
        .idle_time                (idle_time),
        .tick                     (tick),
        .context_nonempty         (context_nonempty),
        .queue_emptied            (queue_emptied),
        .queue_emptied_context    (queue_emptied_context),
        .context_event_valid      (context_event_valid),
        .context_event_ready      (context_event_ready),
        .context_event_kind       (context_event_kind),
        .context_event_context    (context_event_context),
        .context_event_generation (context_event_generation),
        .free_head_context        (free_head_context),
        .free_head_generation     (free_head_generation),
        .free_available           (free_available),
        .free_count               (free_count),
        .live                     (live),
        .bound_count              (bound_count),
        .loss_epoch               (loss_epoch),
        .chosen_port              (chosen_port),
        .chosen_valid             (chosen_valid),
        .choose_migrate           (choose_migrate),
        .choose_old_port          (choose_old_port),
        .free_pop                 (free_pop),
        .free_push                (free_push),
        .free_push_context        (free_push_context),
        .free_push_generation     (free_push_generation),
        .bound_increment          (bound_increment),
        .bound_decrement          (bound_decrement),
        .link_update              (link_update),
        .link_port                (link_port),
        .link_up                  (link_up),
        .check_context            (check_context),
        .check_nonempty           (check_nonempty),
        .context_read_address     (context_read_address),
        .context_read_word        (context_read_word),
        .context_write            (context_write),
        .context_write_address    (context_write_address),
        .context_write_word       (context_write_word),
        .activity_write           (activity_write),
        .activity_write_address   (activity_write_address),
        .link_request             (link_request),
        .link_request_port        (link_request_port),
        .link_request_up          (link_request_up),
        .link_request_cause       (link_request_cause),
        .link_taken               (link_taken),
        .walk_request             (walk_request),
        .walk_request_free        (walk_request_free),
        .walk_request_context     (walk_request_context),
        .walk_request_word        (walk_request_word),
        .walk_taken               (walk_taken),
        .event_request            (event_request),
        .event_request_kind       (event_request_kind),
        .event_request_port       (event_request_port),
        .event_request_generation (event_request_generation),
        .event_request_context    (event_request_context),
        .event_taken              (event_taken),
        .release_request          (release_request),
        .release_request_context  (release_request_context),
        .release_request_word     (release_request_word),
        .release_taken            (release_taken),
        .pause                    (hold),
        .snapshot_read            (snapshot_context_read),
        .snapshot_context         (snapshot_context),
        .snapshot_word            (snapshot_word),
        .snapshot_nonempty        (snapshot_nonempty),
        .free_peek                (free_peek),
        .free_peek_index          (free_peek_index),
        .free_peek_context        (free_peek_context)
    );

    binding_snapshot #(
        .CONTEXTS     (CONTEXTS),
        .CONTEXT_BITS (CONTEXT_BITS)
    ) snapshot (
        .clock                  (clock),
        .reset_n                (reset_n),
        .cycle                  (cycle),
        .snapshot_request       (snapshot_request),
        .snapshot_done          (snapshot_done),
        .queue_hold_request     (queue_hold_request),
        .queue_hold_acknowledge (queue_hold_acknowledge),
        .queue_snapshot_start   (queue_snapshot_start),
        .queue_snapshot_done    (queue_snapshot_done),
        .hold                   (hold),
        .drained                (drained),
        .live                   (live),
        .bound_count            (bound_count),
        .loss_epoch             (loss_epoch),
        .free_count             (free_count),
        .waiting_buckets        (waiting_buckets),
        .context_read           (snapshot_context_read),
        .context_address        (snapshot_context),
        .context_word           (snapshot_word),
        .context_nonempty       (snapshot_nonempty),
        .free_peek              (free_peek),
        .free_peek_index        (free_peek_index),
        .free_peek_context      (free_peek_context),
        .table_read             (snapshot_table_read),
        .table_bucket           (snapshot_bucket),
        .table_word             (snapshot_bucket_word),
        .waiting_peek           (snapshot_peek),
        .waiting_peek_index     (snapshot_peek_index),
        .waiting_peek_bucket    (snapshot_peek_bucket),
        .trace_valid            (snapshot_trace_valid),
        .trace_record           (snapshot_trace_record)
    );

    // ------------------------------------------------------------------------
    // Trace
    // ------------------------------------------------------------------------
    // The pipeline is drained before the first snapshot record and stays
    // held until after the last, so the two sources never meet.
    assign trace_valid  = commit_trace_valid || snapshot_trace_valid;
    assign trace_record = snapshot_trace_valid ? snapshot_trace_record : commit_trace_record;

endmodule
