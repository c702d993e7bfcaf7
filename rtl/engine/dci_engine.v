// ============================================================================
// dci_engine.v : initiator engine top level, core clock
// ============================================================================
module dci_engine #(
    parameter CONTEXTS     = 256,
    parameter CONTEXT_BITS = 9,
    parameter DESCRIPTORS  = 2048,
    parameter TICK_CYCLES  = 50
) (
    input  wire         clock,
    input  wire         reset_n,

    // host words
    input  wire         command_valid,
    output wire         command_ready,
    input  wire [31:0]  command_data,
    output wire         upstream_valid,
    input  wire         upstream_ready,
    output wire [31:0]  upstream_data,

    // host memory
    output wire         memory_request_valid,
    input  wire         memory_request_ready,
    output wire         memory_request_write,
    output wire [22:0]  memory_request_address,
    output wire [2:0]   memory_request_beats,
    output wire [2:0]   memory_request_source,
    output wire         memory_write_valid,
    input  wire         memory_write_ready,
    output wire [127:0] memory_write_data,
    output wire [15:0]  memory_write_mask,
    input  wire         memory_read_valid,
    output wire         memory_read_ready,
    input  wire [127:0] memory_read_data,
    input  wire [2:0]   memory_read_source,
    input  wire         memory_read_last,
    input  wire         memory_read_error,

    // ports
    output wire [3:0]   transmit_valid,
    input  wire [3:0]   transmit_ready,
    output wire [127:0] transmit_data,
    output wire [3:0]   transmit_last,
    output wire [7:0]   transmit_bytes,
    output wire [3:0]   transmit_error,
    input  wire [3:0]   receive_valid,
    input  wire [127:0] receive_data,
    input  wire [3:0]   receive_last,
    input  wire [7:0]   receive_bytes,
    input  wire [3:0]   receive_error,
    input  wire [3:0]   port_up,
    input  wire [11:0]  port_cause,
    output wire [3:0]   port_live,

    // shell registers
    output wire         shell_register_write,
    output wire         shell_register_read,
    output wire [7:0]   shell_register_address,
    output wire [31:0]  shell_register_write_data,
    input  wire [31:0]  shell_register_read_data,

    input  wire         trigger_in
);

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------
    wire        tick;
    reg  [31:0] cycle;

    cell_timer_divider #(.DIVISOR(TICK_CYCLES), .WIDTH(8)) timer (
        .clock   (clock),
        .reset_n (reset_n),
        .tick    (tick)
    );

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            cycle <= 32'd0;
        else
            cycle <= cycle + 32'd1;

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    // configuration
    wire         engine_enable;
    wire [3:0]   port_enable;
    wire [15:0]  idle_time;
    wire [15:0]  retransmit_time;
    wire [7:0]   retry_limit;
    wire [31:0]  destination_prefix;
    wire [47:0]  source_address;

    // posting and completion
    wire         post_valid;
    wire [15:0]  post_tag;
    wire [31:0]  post_key;
    wire [22:0]  post_host_address;
    wire [12:0]  post_length;
    wire [31:0]  post_remote_address;
    wire [11:0]  credits;
    wire         doorbell;
    wire         completion_valid;
    wire         completion_ready;
    wire [15:0]  completion_tag;
    wire [3:0]   completion_status;

    // lookup and queue commands
    wire                    lookup_valid;
    wire                    lookup_ready;
    wire [10:0]             lookup_descriptor;
    wire [31:0]             lookup_key;
    wire                    queue_command_valid;
    wire                    queue_command_ready;
    wire                    queue_command_move;
    wire [10:0]             queue_command_descriptor;
    wire [CONTEXT_BITS-1:0] queue_command_context;
    wire [CONTEXT_BITS-1:0] queue_command_old_context;
    wire [CONTEXTS-1:0]     context_nonempty;
    wire                    queue_emptied;
    wire [CONTEXT_BITS-1:0] queue_emptied_context;
    wire [CONTEXTS-1:0]     context_unsent;

    // port commands and events
    wire [3:0]              port_command_valid;
    wire [3:0]              port_command_ready;
    wire [1:0]              port_command_kind;
    wire [CONTEXT_BITS-1:0] port_command_context;
    wire [31:0]             port_command_key;
    wire [7:0]              port_command_generation;
    wire [31:0]             port_command_binding;
    wire [3:0]              context_event_valid;
    wire [3:0]              context_event_ready;
    wire [7:0]              context_event_kind;
    wire [4*CONTEXT_BITS-1:0] context_event_context;
    wire [31:0]             context_event_generation;

    // queue operations of the ports
    wire [3:0]              port_request_valid;
    wire [3:0]              port_request_ready;
    wire [7:0]              port_request_operation;
    wire [4*CONTEXT_BITS-1:0] port_request_context;
    wire [15:0]             port_request_status;
    wire [3:0]              port_response_valid;
    wire                    port_response_found;
    wire                    port_response_last;
    wire [15:0]             port_response_tag;

    // Descriptor and key of a response are for testbenches only.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0]             port_response_descriptor;
    wire [31:0]             port_response_key;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [22:0]             port_response_host_address;
    wire [12:0]             port_response_length;
    wire [31:0]             port_response_remote_address;

    // snapshot
    wire         snapshot_request;

    // The trace unit sees the snapshot end in the records themselves.
    /* verilator lint_off UNUSEDSIGNAL */
    wire         snapshot_done;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         queue_hold_request;
    wire         queue_hold_acknowledge;
    wire         queue_snapshot_start;
    wire         queue_snapshot_done;

    // status
    wire [CONTEXT_BITS:0] free_count;
    wire [11:0]  waiting_count;

    // trace
    wire         binding_trace_valid;
    wire [107:0] binding_trace_record;
    wire         queue_trace_valid;
    wire [107:0] queue_trace_record;
    wire         host_trace_valid;
    wire [107:0] host_trace_record;
    wire [3:0]   port_trace_valid;
    wire [431:0] port_trace_record;

    // capture control
    wire         capture_arm;
    wire         capture_force;
    wire [5:0]   capture_class_mask;
    wire [1:0]   capture_trigger_source;
    wire [4:0]   capture_trigger_kind;
    wire [31:0]  capture_count;
    wire [12:0]  capture_peak;
    wire         capture_triggered;
    wire         capture_full;
    wire         capture_snapshot;
    wire [31:0]  capture_lost;
    wire [12:0]  trace_unread;
    wire         trace_read_request;
    wire [12:0]  trace_read_count;
    wire         trace_read_valid;
    wire         trace_read_ready;
    wire [107:0] trace_read_data;

    // host memory of the host interface
    wire         host_memory_request_valid;
    wire         host_memory_request_ready;
    wire         host_memory_request_write;
    wire [22:0]  host_memory_request_address;
    wire [2:0]   host_memory_request_beats;
    wire         host_memory_write_valid;
    wire         host_memory_write_ready;
    wire [127:0] host_memory_write_data;
    wire [15:0]  host_memory_write_mask;
    wire         host_memory_read_valid;
    wire [127:0] host_memory_read_data;
    wire         host_memory_read_last;
    wire         host_memory_read_error;

    // host memory of the DMA channels
    wire [3:0]   dma_memory_request_valid;
    wire [3:0]   dma_memory_request_ready;
    wire [91:0]  dma_memory_request_address;
    wire [11:0]  dma_memory_request_beats;
    wire [3:0]   dma_memory_read_valid;
    wire [511:0] dma_memory_read_data;
    wire [3:0]   dma_memory_read_error;

    // The DMA channels count their own beats and never write.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   dma_memory_read_last;
    wire [3:0]   dma_memory_write_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    // port counters
    // The register file keeps its own counts, so only bit 0 of each pipeline
    // counter is watched for a change.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] frames_sent;
    wire [127:0] frames_received;
    wire [127:0] frames_dropped;
    wire [127:0] retransmissions;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0]  counter_bit;
    wire [3:0]   frame_sent_event;
    wire [3:0]   frame_received_event;
    wire [3:0]   frame_dropped_event;
    wire [3:0]   frame_resent_event;

    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------
    host_interface #(
        .CONTEXTS    (CONTEXTS),
        .DESCRIPTORS (DESCRIPTORS)
    ) host (
        .clock                       (clock),
        .reset_n                     (reset_n),
        .cycle                       (cycle),
        .command_valid               (command_valid),
        .command_ready               (command_ready),
        .command_data                (command_data),
        .upstream_valid              (upstream_valid),
        .upstream_ready              (upstream_ready),
        .upstream_data               (upstream_data),
        .shell_register_write        (shell_register_write),
        .shell_register_read         (shell_register_read),
        .shell_register_address      (shell_register_address),
        .shell_register_write_data   (shell_register_write_data),
        .shell_register_read_data    (shell_register_read_data),
        .post_valid                  (post_valid),
        .post_tag                    (post_tag),
        .post_key                    (post_key),
        .post_host_address           (post_host_address),
        .post_length                 (post_length),
        .post_remote_address         (post_remote_address),
        .credits                     (credits),
        .doorbell                    (doorbell),
        .completion_valid            (completion_valid),
        .completion_ready            (completion_ready),
        .completion_tag              (completion_tag),
        .completion_status           (completion_status),
        .host_memory_request_valid   (host_memory_request_valid),
        .host_memory_request_ready   (host_memory_request_ready),
        .host_memory_request_write   (host_memory_request_write),
        .host_memory_request_address (host_memory_request_address),
        .host_memory_request_beats   (host_memory_request_beats),
        .host_memory_write_valid     (host_memory_write_valid),
        .host_memory_write_ready     (host_memory_write_ready),
        .host_memory_write_data      (host_memory_write_data),
        .host_memory_write_mask      (host_memory_write_mask),
        .host_memory_read_valid      (host_memory_read_valid),
        .host_memory_read_data       (host_memory_read_data),
        .host_memory_read_last       (host_memory_read_last),
        .host_memory_read_error      (host_memory_read_error),
        .capture_arm                 (capture_arm),
        .capture_force               (capture_force),
        .capture_class_mask          (capture_class_mask),
        .capture_trigger_source      (capture_trigger_source),
        .capture_trigger_kind        (capture_trigger_kind),
        .capture_count               (capture_count),
        .capture_peak                (capture_peak),
        .capture_triggered           (capture_triggered),
        .capture_full                (capture_full),
        .capture_lost                (capture_lost),
        .capture_snapshot            (capture_snapshot),
        .trace_unread                (trace_unread),
        .trace_read_request          (trace_read_request),
        .trace_read_count            (trace_read_count),
        .trace_read_valid            (trace_read_valid),
        .trace_read_ready            (trace_read_ready),
        .trace_read_data             (trace_read_data),
        .trace_valid                 (host_trace_valid),
        .trace_record                (host_trace_record),
        .engine_enable               (engine_enable),
        .port_enable                 (port_enable),
        .idle_time                   (idle_time),
        .retransmit_time             (retransmit_time),
        .retry_limit                 (retry_limit),
        .destination_prefix          (destination_prefix),
        .source_address              (source_address),
        .port_up                     (port_up),
        .port_live                   (port_live),
        .free_count                  (free_count),
        .waiting_count               (waiting_count),
        .frame_sent                  (frame_sent_event),
        .frame_received              (frame_received_event),
        .frame_dropped               (frame_dropped_event),
        .frame_resent                (frame_resent_event)
    );

    // ------------------------------------------------------------------------
    // Pending-request queues
    // ------------------------------------------------------------------------
    request_queues #(
        .CONTEXTS     (CONTEXTS),
        .CONTEXT_BITS (CONTEXT_BITS),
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
        .queue_command_valid          (queue_command_valid),
        .queue_command_ready          (queue_command_ready),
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

    // ------------------------------------------------------------------------
    // Binding core
    // ------------------------------------------------------------------------

    // The dispatcher stops while the engine is disabled.
    wire dispatch_valid = lookup_valid && engine_enable;
    wire dispatch_ready;

    assign lookup_ready = dispatch_ready && engine_enable;

    binding_core #(
        .CONTEXTS     (CONTEXTS),
        .CONTEXT_BITS (CONTEXT_BITS)
    ) binding (
        .clock                     (clock),
        .reset_n                   (reset_n),
        .cycle                     (cycle),
        .lookup_valid              (dispatch_valid),
        .lookup_ready              (dispatch_ready),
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
        .port_live                 (port_live),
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
        .trace_valid               (binding_trace_valid),
        .trace_record              (binding_trace_record)
    );

    // ------------------------------------------------------------------------
    // Packet pipelines
    // ------------------------------------------------------------------------
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : pipeline
            wire [1:0] kind;
            wire [CONTEXT_BITS-1:0] context_number;
            wire [1:0] operation;
            wire [CONTEXT_BITS-1:0] request_context;
            wire [3:0] request_status;
            wire [3:0] counter_clear = 4'd0;

            assign context_event_kind[2*port+1:2*port] = kind;
            assign context_event_context[CONTEXT_BITS*(port+1)-1:CONTEXT_BITS*port] = context_number;
            assign port_request_operation[2*port+1:2*port] = operation;
            assign port_request_context[CONTEXT_BITS*(port+1)-1:CONTEXT_BITS*port] = request_context;
            assign port_request_status[4*port+3:4*port] = request_status;

            packet_pipeline #(
                .PORT         (port),
                .CONTEXTS     (CONTEXTS),
                .CONTEXT_BITS (CONTEXT_BITS)
            ) transport (
                .clock                        (clock),
                .reset_n                      (reset_n),
                .port_up                      (port_live[port]),
                .tick                         (tick),
                .cycle                        (cycle),
                .destination_prefix           (destination_prefix),
                .source_address               (source_address),
                .retransmit_time              (retransmit_time),
                .retry_limit                  (retry_limit),
                .context_unsent               (context_unsent),
                .port_command_valid           (port_command_valid[port]),
                .port_command_ready           (port_command_ready[port]),
                .port_command_kind            (port_command_kind),
                .port_command_context         (port_command_context),
                .port_command_key             (port_command_key),
                .port_command_generation      (port_command_generation),
                .port_command_binding         (port_command_binding),
                .context_event_valid          (context_event_valid[port]),
                .context_event_ready          (context_event_ready[port]),
                .context_event_kind           (kind),
                .context_event_context        (context_number),
                .context_event_generation     (context_event_generation[8*port+7:8*port]),
                .port_request_valid           (port_request_valid[port]),
                .port_request_ready           (port_request_ready[port]),
                .port_request_operation       (operation),
                .port_request_context         (request_context),
                .port_request_status          (request_status),
                .port_response_valid          (port_response_valid[port]),
                .port_response_found          (port_response_found),
                .port_response_last           (port_response_last),
                .port_response_tag            (port_response_tag),
                .port_response_host_address   (port_response_host_address),
                .port_response_length         (port_response_length),
                .port_response_remote_address (port_response_remote_address),
                .transmit_valid               (transmit_valid[port]),
                .transmit_ready               (transmit_ready[port]),
                .transmit_data                (transmit_data[32*port+31:32*port]),
                .transmit_last                (transmit_last[port]),
                .transmit_bytes               (transmit_bytes[2*port+1:2*port]),
                .transmit_error               (transmit_error[port]),
                .receive_valid                (receive_valid[port]),
                .receive_data                 (receive_data[32*port+31:32*port]),
                .receive_last                 (receive_last[port]),
                .receive_bytes                (receive_bytes[2*port+1:2*port]),
                .receive_error                (receive_error[port]),
                .dma_memory_request_valid     (dma_memory_request_valid[port]),
                .dma_memory_request_ready     (dma_memory_request_ready[port]),
                .dma_memory_request_address   (dma_memory_request_address[23*port+22:23*port]),
                .dma_memory_request_beats     (dma_memory_request_beats[3*port+2:3*port]),
                .dma_memory_read_valid        (dma_memory_read_valid[port]),
                .dma_memory_read_data         (dma_memory_read_data[128*port+127:128*port]),
                .dma_memory_read_error        (dma_memory_read_error[port]),
                .trace_valid                  (port_trace_valid[port]),
                .trace_record                 (port_trace_record[108*port+107:108*port]),
                .frames_sent                  (frames_sent[32*port+31:32*port]),
                .frames_received              (frames_received[32*port+31:32*port]),
                .frames_dropped               (frames_dropped[32*port+31:32*port]),
                .retransmissions              (retransmissions[32*port+31:32*port]),
                .counter_clear                (counter_clear)
            );

            // count events from the counters' low bits
            assign frame_sent_event[port]     = frames_sent[32*port]     ^ counter_bit[4*port+0];
            assign frame_received_event[port] = frames_received[32*port] ^ counter_bit[4*port+1];
            assign frame_dropped_event[port]  = frames_dropped[32*port]  ^ counter_bit[4*port+2];
            assign frame_resent_event[port]   = retransmissions[32*port] ^ counter_bit[4*port+3];

            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    counter_bit[4*port+3:4*port] <= 4'd0;
                else
                    counter_bit[4*port+3:4*port] <= {retransmissions[32*port], frames_dropped[32*port],
                                                     frames_received[32*port], frames_sent[32*port]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Memory port
    // ------------------------------------------------------------------------
    memory_port memory (
        .clock                       (clock),
        .reset_n                     (reset_n),
        .host_memory_request_valid   (host_memory_request_valid),
        .host_memory_request_ready   (host_memory_request_ready),
        .host_memory_request_write   (host_memory_request_write),
        .host_memory_request_address (host_memory_request_address),
        .host_memory_request_beats   (host_memory_request_beats),
        .host_memory_write_valid     (host_memory_write_valid),
        .host_memory_write_ready     (host_memory_write_ready),
        .host_memory_write_data      (host_memory_write_data),
        .host_memory_write_mask      (host_memory_write_mask),
        .host_memory_read_valid      (host_memory_read_valid),
        .host_memory_read_data       (host_memory_read_data),
        .host_memory_read_last       (host_memory_read_last),
        .host_memory_read_error      (host_memory_read_error),
        .dma_memory_request_valid    (dma_memory_request_valid),
        .dma_memory_request_ready    (dma_memory_request_ready),
        .dma_memory_request_write    (4'd0),
        .dma_memory_request_address  (dma_memory_request_address),
        .dma_memory_request_beats    (dma_memory_request_beats),
        .dma_memory_write_valid      (4'd0),
        .dma_memory_write_ready      (dma_memory_write_ready),
        .dma_memory_write_data       (512'd0),
        .dma_memory_write_mask       (64'd0),
        .dma_memory_read_valid       (dma_memory_read_valid),
        .dma_memory_read_data        (dma_memory_read_data),
        .dma_memory_read_last        (dma_memory_read_last),
        .dma_memory_read_error       (dma_memory_read_error),
        .memory_request_valid        (memory_request_valid),
        .memory_request_ready        (memory_request_ready),
        .memory_request_write        (memory_request_write),
        .memory_request_address      (memory_request_address),
        .memory_request_beats        (memory_request_beats),
        .memory_request_source       (memory_request_source),
        .memory_write_valid          (memory_write_valid),
        .memory_write_ready          (memory_write_ready),
        .memory_write_data           (memory_write_data),
        .memory_write_mask           (memory_write_mask),
        .memory_read_valid           (memory_read_valid),
        .memory_read_ready           (memory_read_ready),
        .memory_read_data            (memory_read_data),
        .memory_read_source          (memory_read_source),
        .memory_read_last            (memory_read_last),
        .memory_read_error           (memory_read_error)
    );

    // ------------------------------------------------------------------------
    // Trace capture
    // ------------------------------------------------------------------------
    trace_capture trace (
        .clock                  (clock),
        .reset_n                (reset_n),
        .cycle                  (cycle),
        .binding_trace_valid    (binding_trace_valid),
        .binding_trace_record   (binding_trace_record),
        .queue_trace_valid      (queue_trace_valid),
        .queue_trace_record     (queue_trace_record),
        .host_trace_valid       (host_trace_valid),
        .host_trace_record      (host_trace_record),
        .port_trace_valid       (port_trace_valid),
        .port_trace_record      (port_trace_record),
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

endmodule
