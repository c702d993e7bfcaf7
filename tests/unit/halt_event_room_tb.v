// ============================================================================
// halt_event_room_tb.v : binding core with four transports, HALT event room
// ============================================================================
`timescale 1ns/1ps
module halt_event_room_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    parameter CONTEXTS = 256;

    localparam DESCRIPTORS  = 2048;
    localparam PORTS        = 4;
    localparam MAX_REQUESTS = 65536;
    localparam PLAN_SLOTS   = 131072;
    localparam TICK_CYCLES  = 50;

    // A stall is declared after 1 ms without a record of either unit while
    // work is outstanding, ten times the retransmit time.
    localparam STALL_CYCLES = 50000;

    localparam [4:0] KIND_RELEASE  = 5'h04;
    localparam [4:0] KIND_COMPLETE = 5'h0A;
    localparam [4:0] KIND_LINK     = 5'h0C;

    localparam [1:0] COMMAND_HALT = 2'd1;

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
    // Host side, links and configuration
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
    wire         completion_ready    = 1'b1;
    wire [15:0]  completion_tag;
    wire [3:0]   completion_status;

    reg  [3:0]   port_up          = 4'hF;
    reg  [11:0]  port_cause       = {4{3'd4}};
    reg  [3:0]   port_enable      = 4'hF;
    wire [3:0]   port_live;
    reg  [15:0]  idle_time        = 16'd4;
    reg          snapshot_request = 1'b0;
    wire         snapshot_done;
    wire [9:0]   free_count;
    wire [11:0]  waiting_count;

    reg  [15:0]  retransmit_time = 16'd100;
    reg  [7:0]   retry_limit     = 8'd8;
    reg  [3:0]   answer_hold     = 4'h0;
    reg  [15:0]  answer_delay    = 16'd40;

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
        .trace_valid               (core_trace_valid),
        .trace_record              (core_trace_record)
    );

    // ------------------------------------------------------------------------
    // Transports, each with its wire and target
    // ------------------------------------------------------------------------
    wire [3:0]   halt_waiting;
    wire [3:0]   events_full;
    wire [3:0]   events_over;
    wire [127:0] frames_sent;
    wire [127:0] frames_dropped;

    // the hash pipeline issues nothing while its command FIFOs lack room
    wire core_closed = !core.pipeline.room;

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : transport
            wire                    job_valid;
            wire                    job_room;
            wire [1:0]              job_kind;
            wire [8:0]              job_context;
            wire [7:0]              job_generation;
            wire [31:0]             job_key;
            wire [23:0]             job_sequence;
            wire [12:0]             job_length;
            wire                    frame_valid;
            wire                    frame_ready;
            wire [1:0]              frame_code;
            wire [8:0]              frame_context;
            wire [7:0]              frame_generation;
            wire [23:0]             frame_sequence;
            wire [31:0]             frame_key;
            wire                    live = port_live[port];

            // verilator lint_off PINCONNECTEMPTY
            transport_engine #(
                .PORT         (port),
                .CONTEXTS     (CONTEXTS),
                .CONTEXT_BITS (9)
            ) engine (
                .clock                        (clock),
                .reset_n                      (reset_n),
                .port_up                      (live),
                .tick                         (tick),
                .cycle                        (cycle),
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
                .context_event_kind           (context_event_kind[2*port +: 2]),
                .context_event_context        (context_event_context[9*port +: 9]),
                .context_event_generation     (context_event_generation[8*port +: 8]),
                .port_request_valid           (port_request_valid[port]),
                .port_request_ready           (port_request_ready[port]),
                .port_request_operation       (port_request_operation[2*port +: 2]),
                .port_request_context         (port_request_context[9*port +: 9]),
                .port_request_status          (port_request_status[4*port +: 4]),
                .port_response_valid          (port_response_valid[port]),
                .port_response_found          (port_response_found),
                .port_response_last           (port_response_last),
                .port_response_tag            (port_response_tag),
                .port_response_host_address   (port_response_host_address),
                .port_response_length         (port_response_length),
                .port_response_remote_address (port_response_remote_address),
                .frame_valid                  (frame_valid),
                .frame_ready                  (frame_ready),
                .frame_code                   (frame_code),
                .frame_flags                  (3'd0),
                .frame_context                (frame_context),
                .frame_generation             (frame_generation),
                .frame_sequence               (frame_sequence),
                .frame_key                    (frame_key),
                .frame_tag                    (16'd0),
                .job_valid                    (job_valid),
                .job_room                     (job_room),
                .job_kind                     (job_kind),
                .job_context                  (job_context),
                .job_generation               (job_generation),
                .job_key                      (job_key),
                .job_binding                  (),
                .job_sequence                 (job_sequence),
                .job_tag                      (),
                .job_length                   (job_length),
                .job_remote                   (),
                .job_resent                   (),
                .cancel_valid                 (),
                .cancel_context               (),
                .fetch_valid                  (),
                .fetch_ready                  (1'b1),
                .fetch_address                (),
                .fetch_length                 (),
                .record_valid                 (),
                .record_taken                 (1'b1),
                .record                       (),
                .frame_rejected               ()
            );
            // verilator lint_on PINCONNECTEMPTY

            halt_target_model #(
                .CONTEXT_BITS (9)
            ) target (
                .clock            (clock),
                .reset_n          (reset_n),
                .cycle            (cycle),
                .live             (live),
                .hold             (answer_hold[port]),
                .answer_delay     (answer_delay),
                .mute_valid       (1'b0),
                .mute_context     (9'd0),
                .job_valid        (job_valid),
                .job_room         (job_room),
                .job_kind         (job_kind),
                .job_context      (job_context),
                .job_generation   (job_generation),
                .job_key          (job_key),
                .job_sequence     (job_sequence),
                .job_length       (job_length),
                .frame_valid      (frame_valid),
                .frame_ready      (frame_ready),
                .frame_code       (frame_code),
                .frame_context    (frame_context),
                .frame_generation (frame_generation),
                .frame_sequence   (frame_sequence),
                .frame_key        (frame_key),
                .frames_sent      (frames_sent[32*port +: 32]),
                .frames_dropped   (frames_dropped[32*port +: 32])
            );

            // the case under test: a HALT at the head of the command FIFO
            // with the event queue full, and the hash pipeline closed
            // behind a command for this port
            assign events_full[port]  = engine.event_count + {2'd0, engine.event_push} >= 3'd4;
            assign events_over[port]  = engine.event_count > 3'd4;
            assign halt_waiting[port] = live && engine.command_valid && engine.command_kind == COMMAND_HALT &&
                                        events_full[port] && core_closed;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    integer     plan_key    [0:PLAN_SLOTS-1];
    integer     plan_length [0:PLAN_SLOTS-1];
    integer     plan_read   = 0;
    integer     plan_write  = 0;
    integer     posted      = 0;
    integer     completed   = 0;
    integer     failed      = 0;
    integer     error_count = 0;
    integer     posting;
    integer     estimate;

    function [31:0] key_of;
        input integer number;
        key_of = (number + 1) * 32'h9E37_79B1;
    endfunction

    task post;
        input integer key_number;
        input integer length;
        begin
            plan_key[plan_write % PLAN_SLOTS]    = key_number;
            plan_length[plan_write % PLAN_SLOTS] = length;
            plan_write = plan_write + 1;
        end
    endtask

    task ring;
        begin
            plan_key[plan_write % PLAN_SLOTS] = -1;
            plan_write = plan_write + 1;
        end
    endtask

    always @(negedge clock) begin
        if (reset_n) begin
            estimate = credits;
            if (post_valid) begin
                posted   = posted + 1;
                estimate = estimate - 1;
            end
            post_valid <= 1'b0;
            doorbell   <= 1'b0;
            if (plan_read != plan_write) begin
                if (plan_key[plan_read % PLAN_SLOTS] < 0) begin
                    if (!post_valid) begin
                        doorbell  <= 1'b1;
                        plan_read = plan_read + 1;
                    end
                end else if (estimate > 0) begin
                    posting   = plan_read;
                    plan_read = plan_read + 1;
                    post_valid          <= 1'b1;
                    post_tag            <= posting[15:0];
                    post_key            <= key_of(plan_key[posting % PLAN_SLOTS]);
                    post_host_address   <= {posting[18:0], 4'd0};
                    post_length         <= plan_length[posting % PLAN_SLOTS];
                    post_remote_address <= posting * 64;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Records, completions, the case and the stall check
    // ------------------------------------------------------------------------
    integer     trace_file;
    reg [8*64-1:0] trace_name;
    integer     last_progress = 0;
    integer     case_cycles   = 0;
    integer     case_first    = -1;
    integer     release_count = 0;
    reg [8:0]   release_context;
    reg  [1:0]  release_port  = 2'd0;
    reg         release_seen  = 1'b0;
    reg         stalled       = 1'b0;
    integer     port_index;

    always @(posedge clock) begin
        if (reset_n) begin
            if (core_trace_valid) begin
                $fwrite(trace_file, "%h\n", core_trace_record);
                last_progress = cycle;
                if (core_trace_record[107:103] == KIND_LINK)
                    link_seen(core_trace_record[70:69], core_trace_record[68]);
                if (core_trace_record[107:103] == KIND_RELEASE) begin
                    release_count = release_count + 1;
                    if (core_trace_record[29:28] == release_port) begin
                        release_context = core_trace_record[70:62];
                        release_seen    = 1'b1;
                    end
                end
            end
            if (queue_trace_valid) begin
                $fwrite(trace_file, "%h\n", queue_trace_record);
                last_progress = cycle;
            end
            if (completion_valid && completion_ready) begin
                completed = completed + 1;
                if (completion_status != 4'd0)
                    failed = failed + 1;
            end

            for (port_index = 0; port_index < PORTS; port_index = port_index + 1) begin
                if (halt_waiting[port_index]) begin
                    if (case_first < 0) begin
                        case_first = cycle;
                        $display("%0d: HALT at the head of port %0d with its event queue full, hash pipeline closed",
                                 cycle, port_index);
                    end
                    case_cycles = case_cycles + 1;
                end
                if (events_over[port_index]) begin
                    $display("ERROR %0d: event queue of port %0d holds more than four events", cycle, port_index);
                    error_count = error_count + 1;
                end
            end

            if (!stalled && (completed != posted || plan_read != plan_write) && cycle - last_progress > STALL_CYCLES) begin
                stalled = 1'b1;
                $display("ERROR %0d: no record for %0d cycles with %0d of %0d requests completed",
                         cycle, STALL_CYCLES, completed, posted);
                show_state;
                error_count = error_count + 1;
            end
        end
    end

    task show_state;
        begin
            $display("  hash pipeline: room %0d, port command FIFO %0d, queue command FIFO %0d",
                     core.pipeline.room, core.pipeline.port_level, core.pipeline.queue_level);
            $display("  head of the port command FIFO: port %0d kind %0d context %0d",
                     core.pipeline.port_head[84:83], port_command_kind, port_command_context);
            $display("  requests: link %0d walk %0d event %0d release %0d lookup %0d",
                     core.link_request, core.walk_request, core.event_request, core.release_request,
                     lookup_valid);
            show_port(0, transport[0].live, transport[0].engine.command_valid, transport[0].engine.command_kind,
                      transport[0].engine.command_context, transport[0].engine.command_fifo.stored,
                      transport[0].engine.event_count, transport[0].target.receive_count);
            show_port(1, transport[1].live, transport[1].engine.command_valid, transport[1].engine.command_kind,
                      transport[1].engine.command_context, transport[1].engine.command_fifo.stored,
                      transport[1].engine.event_count, transport[1].target.receive_count);
            show_port(2, transport[2].live, transport[2].engine.command_valid, transport[2].engine.command_kind,
                      transport[2].engine.command_context, transport[2].engine.command_fifo.stored,
                      transport[2].engine.event_count, transport[2].target.receive_count);
            show_port(3, transport[3].live, transport[3].engine.command_valid, transport[3].engine.command_kind,
                      transport[3].engine.command_context, transport[3].engine.command_fifo.stored,
                      transport[3].engine.event_count, transport[3].target.receive_count);
            $display("  free %0d, waiting %0d, credits %0d", free_count, waiting_count, credits);
        end
    endtask

    task show_port;
        input integer port_number;
        input         live;
        input         head_valid;
        input [1:0]   head_kind;
        input [8:0]   head_context;
        input [4:0]   stored;
        input [2:0]   events;
        input [3:0]   frames;
        begin
            $display("  port %0d: live %0d, command FIFO %0d, head %0d kind %0d context %0d, events %0d, frames waiting %0d",
                     port_number, live, stored, head_valid, head_kind, head_context, events, frames);
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenario steps
    // ------------------------------------------------------------------------
    integer     seed_value;
    reg [31:0]  random_state;
    integer     next_key = 0;
    integer     start;
    integer     round;
    integer     count;
    integer     index;
    integer     value;
    integer     lost_port;

    function [31:0] xorshift;
        input [31:0] state;
        reg   [31:0] next;
        begin
            next = state ^ (state << 13);
            next = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    task draw;
        output integer result;
        begin
            random_state = xorshift(random_state);
            result = random_state[30:0];
        end
    endtask

    task wait_cycles;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clock);
        end
    endtask

    task wait_idle;
        input integer limit;
        begin
            start = cycle;
            while ((completed != posted || plan_read != plan_write) && !stalled && cycle - start < limit)
                @(negedge clock);
        end
    endtask

    task set_link;
        input integer port_number;
        input         up;
        begin
            port_cause[3*port_number +: 3] = up ? 3'd4 : 3'd2;
            @(negedge clock);
            port_up[port_number] = up;
        end
    endtask

    task snapshot;
        begin
            snapshot_request = 1'b1;
            @(negedge clock);
            snapshot_request = 1'b0;
            start = cycle;
            while (!snapshot_done && cycle - start < 20000)
                @(negedge clock);
        end
    endtask

    // ------------------------------------------------------------------------
    // Soak: bursts, holds, losses and snapshots at random
    // ------------------------------------------------------------------------
    task run_soak;
        input integer rounds;
        begin
            for (round = 0; round < rounds && !stalled; round = round + 1) begin
                draw(value);
                case (value % 6)
                    0, 1: begin
                        // burst of new and recent keys
                        draw(count);
                        count = 8 + count % 120;
                        for (index = 0; index < count; index = index + 1) begin
                            draw(value);
                            if (value % 3 == 0 || next_key < 8) begin
                                post(next_key, 64);
                                next_key = next_key + 1;
                            end else begin
                                draw(value);
                                post(next_key - 1 - value % 64, 64);
                            end
                        end
                        ring;
                    end
                    2: begin
                        // a port holds its answers for a while
                        draw(value);
                        answer_hold[value % PORTS] = 1'b1;
                        draw(count);
                        wait_cycles(200 + count % 2000);
                        answer_hold = 4'h0;
                    end
                    3: begin
                        // A port is lost for at least one MDIO read, as the
                        // link monitor keeps it down that long.
                        draw(value);
                        lost_port = value % PORTS;
                        set_link(lost_port, 1'b0);
                        draw(count);
                        wait_cycles(1500 + count % 3000);
                        set_link(lost_port, 1'b1);
                    end
                    4: begin
                        snapshot;
                    end
                    default: begin
                        draw(count);
                        wait_cycles(count % 600);
                    end
                endcase
                draw(count);
                wait_cycles(count % 300);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Directed case
    // ------------------------------------------------------------------------
    integer     halt_context;
    integer     moved_keys;
    integer     moved_depth;
    integer     long_depth;
    integer     held_keys;
    integer     key_a;
    integer     key_x;
    integer     key_y;

    task wait_completed;
        input integer target;
        input integer limit;
        begin
            start = cycle;
            while (completed < target && !stalled && cycle - start < limit)
                @(negedge clock);
        end
    endtask

    task run_directed;
        begin
            moved_keys  = 40;
            moved_depth = 8;
            long_depth  = 1200;
            held_keys   = 12;
            if ($value$plusargs("moved_keys=%d", moved_keys)) ;
            if ($value$plusargs("moved_depth=%d", moved_depth)) ;
            if ($value$plusargs("long_depth=%d", long_depth)) ;
            if ($value$plusargs("held_keys=%d", held_keys)) ;
            idle_time       = 16'd1000;
            retransmit_time = 16'd400;

            // bindings to be moved by the second loss, on port 3
            set_link(0, 1'b0);
            set_link(1, 1'b0);
            set_link(2, 1'b0);
            wait_cycles(200);
            for (index = 0; index < moved_keys; index = index + 1)
                post(index, 64);
            ring;
            next_key = moved_keys;
            wait_completed(moved_keys, 20000);
            answer_hold[3] = 1'b1;
            for (index = 0; index < moved_keys * moved_depth; index = index + 1)
                post(index % moved_keys, 64);
            ring;
            wait_cycles(2000);

            // on port 0: X goes idle, Y keeps traffic, a few CONNECTs wait
            set_link(0, 1'b1);
            wait_cycles(400);
            key_x = next_key;
            key_y = next_key + 1;
            next_key = next_key + 2;
            post(key_x, 64);
            ring;
            wait_completed(completed + 1, 20000);
            for (index = 0; index < 40; index = index + 1)
                post(key_y, 64);
            ring;
            wait_completed(completed + 10, 20000);
            answer_hold[0] = 1'b1;
            for (index = 0; index < held_keys; index = index + 1) begin
                post(next_key, 64);
                next_key = next_key + 1;
            end
            ring;
            wait_cycles(held_keys * 40 + 200);

            // port 1 carries one long queue
            set_link(1, 1'b1);
            wait_cycles(400);
            key_a = next_key;
            next_key = next_key + 1;
            post(key_a, 64);
            ring;
            wait_completed(completed + 1, 20000);
            answer_hold[1] = 1'b1;
            for (index = 0; index < long_depth; index = index + 1)
                post(key_a, 64);
            ring;
            wait_cycles(long_depth + 600);

            // Port 1 is lost, and its long queue holds the queues while it
            // moves. X is released meanwhile, and port 3 is lost at once.
            release_seen   = 1'b0;
            release_port   = 2'd0;
            idle_time      = 16'd1;
            answer_hold[0] = 1'b0;
            set_link(1, 1'b0);
            start = cycle;
            while (!release_seen && cycle - start < 5000)
                @(posedge clock);
            halt_context = release_context;
            @(negedge clock);
            port_cause[11:9] = 3'd2;
            port_up[3]       = 1'b0;
            $display("%0d: RELEASE of context %0d on port 0, port 3 lost", cycle, halt_context);
            if (!release_seen) begin
                $display("ERROR: no RELEASE on port 0 while the long queue moved");
                error_count = error_count + 1;
            end
            wait_cycles(6000);

            // everything back
            idle_time = 16'd4;
            answer_hold = 4'h0;
            set_link(1, 1'b1);
            set_link(2, 1'b1);
            set_link(3, 1'b1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Port flaps
    // ------------------------------------------------------------------------
    // Every fall of a live port, however short, must be followed by a LINK
    // down record of that port before its next LINK up.
    reg  [3:0]  fall_open      = 4'h0;
    reg         snapshot_ended = 1'b0;
    integer     flap_falls     = 0;
    integer     flap_missed    = 0;
    integer     link_downs     = 0;
    integer     flap_port;
    integer     flap_other;
    integer     flap_length;
    integer     flap_index;

    always @(posedge clock)
        if (snapshot_done)
            snapshot_ended <= 1'b1;

    task link_seen;
        input [1:0] port_number;
        input       up;
        begin
            if (!up) begin
                link_downs = link_downs + 1;
                fall_open[port_number] = 1'b0;
            end else if (fall_open[port_number]) begin
                $display("ERROR %0d: LINK up of port %0d with no LINK down after its fall", cycle, port_number);
                error_count = error_count + 1;
                fall_open[port_number] = 1'b0;
            end
        end
    endtask

    task flap;
        input [3:0]   ports;
        input integer length;
        input         by_enable;
        begin
            @(negedge clock);
            for (flap_index = 0; flap_index < PORTS; flap_index = flap_index + 1)
                if (ports[flap_index] && core.pool.live[flap_index]) begin
                    fall_open[flap_index] = 1'b1;
                    flap_falls = flap_falls + 1;
                end
            $display("%0d: port %b down for %0d cycles by its %0s", cycle, ports, length,
                     by_enable ? "enable bit" : "link");
            if (by_enable)
                port_enable = port_enable & ~ports;
            else begin
                for (flap_index = 0; flap_index < PORTS; flap_index = flap_index + 1)
                    if (ports[flap_index])
                        port_cause[3*flap_index +: 3] = 3'd2;
                port_up = port_up & ~ports;
            end
            wait_cycles(length);
            if (by_enable)
                port_enable = port_enable | ports;
            else begin
                for (flap_index = 0; flap_index < PORTS; flap_index = flap_index + 1)
                    if (ports[flap_index])
                        port_cause[3*flap_index +: 3] = 3'd4;
                port_up = port_up | ports;
            end
        end
    endtask

    // A fall still without its LINK down after 5,000 cycles is missed.
    task wait_recorded;
        begin
            start = cycle;
            while ((fall_open != 4'h0 || core.pool.live != 4'hF) && !stalled && cycle - start < 5000)
                @(negedge clock);
            for (flap_index = 0; flap_index < PORTS; flap_index = flap_index + 1)
                if (fall_open[flap_index]) begin
                    $display("ERROR %0d: fall of port %0d has no LINK down record after 5000 cycles",
                             cycle, flap_index);
                    error_count = error_count + 1;
                    flap_missed = flap_missed + 1;
                    fall_open[flap_index] = 1'b0;
                end
        end
    endtask

    // Each round posts a burst and then flaps ports in one of four ways: a
    // link fall of up to 100 cycles, an enable bit cleared for up to four
    // cycles, a link fall inside a snapshot, and two ports at once.
    task run_flap;
        input integer rounds;
        begin
            idle_time = 16'd20;
            for (round = 0; round < rounds && !stalled; round = round + 1) begin
                draw(count);
                count = 16 + count % 64;
                for (index = 0; index < count; index = index + 1) begin
                    draw(value);
                    if (value % 4 == 0 || next_key < 64) begin
                        post(next_key, 64);
                        next_key = next_key + 1;
                    end else begin
                        draw(value);
                        post(next_key - 1 - value % 64, 64);
                    end
                end
                ring;
                draw(value);
                wait_cycles(100 + value % 600);

                draw(flap_port);
                flap_port = flap_port % PORTS;
                draw(flap_length);
                case (round % 4)
                    0: flap(4'd1 << flap_port, 1 + flap_length % 100, 1'b0);
                    1: flap(4'd1 << flap_port, 1 + flap_length % 4, 1'b1);
                    2: begin
                        snapshot_ended   = 1'b0;
                        snapshot_request = 1'b1;
                        @(negedge clock);
                        snapshot_request = 1'b0;
                        wait_cycles(8);
                        flap(4'd1 << flap_port, 1 + flap_length % 65, 1'b0);
                        start = cycle;
                        while (!snapshot_ended && cycle - start < 20000)
                            @(negedge clock);
                    end
                    default: begin
                        flap_other = (flap_port + 1 + flap_length % 3) % PORTS;
                        flap((4'd1 << flap_port) | (4'd1 << flap_other), 2 + flap_length % 5, 1'b0);
                    end
                endcase
                wait_recorded;
            end
            $display("%0d falls of live ports, %0d LINK down records, %0d falls missed",
                     flap_falls, link_downs, flap_missed);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    reg [8*32-1:0] scenario;

    initial begin
        scenario = "soak";
        if ($value$plusargs("scenario=%s", scenario)) ;
        seed_value = 1;
        if ($value$plusargs("seed=%d", seed_value)) ;
        if ($value$plusargs("retry_limit=%d", value))
            retry_limit = value;
        random_state = 32'h2545_F491 ^ (seed_value * 7919);
        trace_name = "trace.txt";
        if ($value$plusargs("trace=%s", trace_name)) ;
        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0) begin
            $display("TEST FAILED (cannot open the trace file)");
            $finish;
        end
        $display("scenario %0s seed %0d", scenario, seed_value);

        repeat (10) @(negedge clock);
        reset_n = 1'b1;
        wait_cycles(2000);

        if (scenario == "soak")
            run_soak(200);
        else if (scenario == "directed")
            run_directed;
        else if (scenario == "flap")
            run_flap(48);
        else begin
            $display("ERROR: unknown scenario %0s", scenario);
            error_count = error_count + 1;
        end

        // every request completes and every context comes home
        answer_hold = 4'h0;
        port_up     = 4'hF;
        port_enable = 4'hF;
        wait_idle(400000);
        start = cycle;
        while ((free_count != CONTEXTS || waiting_count != 0) && !stalled && cycle - start < 400000)
            @(negedge clock);
        wait_cycles(100);

        $display("%0d requests posted, %0d completed, %0d with an error status, %0d releases",
                 posted, completed, failed, release_count);
        $display("frames sent %0d %0d %0d %0d, dropped at the receiver %0d %0d %0d %0d",
                 frames_sent[31:0], frames_sent[63:32], frames_sent[95:64], frames_sent[127:96],
                 frames_dropped[31:0], frames_dropped[63:32], frames_dropped[95:64], frames_dropped[127:96]);
        $display("HALT waiting at the head of a full event queue with the hash pipeline closed in %0d cycles",
                 case_cycles);
        if (scenario == "directed" && case_cycles == 0) begin
            $display("ERROR: the directed case did not reach a HALT at the head of a full event queue");
            error_count = error_count + 1;
        end
        if (completed != posted || plan_read != plan_write) begin
            $display("ERROR: %0d of %0d requests completed", completed, posted);
            error_count = error_count + 1;
        end
        if (free_count != CONTEXTS || waiting_count != 0) begin
            $display("ERROR: %0d contexts free and %0d buckets waiting at the end", free_count, waiting_count);
            show_state;
            error_count = error_count + 1;
        end
        $fclose(trace_file);
        if (error_count == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED (%0d errors)", error_count);
        $finish;
    end

endmodule
