// ============================================================================
// transport_engine.v : per-context transport state, scheduler and timers
// ============================================================================
`timescale 1ns/1ps
module transport_engine #(
    parameter PORT         = 0,
    parameter CONTEXTS     = 256,
    parameter CONTEXT_BITS = 9
) (
    input  wire                    clock,
    input  wire                    reset_n,
    input  wire                    port_up,
    input  wire                    tick,
    input  wire [31:0]             cycle,
    input  wire [15:0]             retransmit_time,
    input  wire [7:0]              retry_limit,
    input  wire [CONTEXTS-1:0]     context_unsent,

    input  wire                    port_command_valid,
    output wire                    port_command_ready,
    input  wire [1:0]              port_command_kind,
    input  wire [CONTEXT_BITS-1:0] port_command_context,
    input  wire [31:0]             port_command_key,
    input  wire [7:0]              port_command_generation,
    input  wire [31:0]             port_command_binding,

    output wire                    context_event_valid,
    input  wire                    context_event_ready,
    output wire [1:0]              context_event_kind,
    output wire [CONTEXT_BITS-1:0] context_event_context,
    output wire [7:0]              context_event_generation,

    output wire                    port_request_valid,
    input  wire                    port_request_ready,
    output wire [1:0]              port_request_operation,
    output wire [CONTEXT_BITS-1:0] port_request_context,
    output wire [3:0]              port_request_status,
    input  wire                    port_response_valid,
    input  wire                    port_response_found,
    input  wire                    port_response_last,
    input  wire [15:0]             port_response_tag,
    input  wire [22:0]             port_response_host_address,
    input  wire [12:0]             port_response_length,
    input  wire [31:0]             port_response_remote_address,

    input  wire                    frame_valid,
    output wire                    frame_ready,
    input  wire [1:0]              frame_code,
    input  wire [2:0]              frame_flags,
    input  wire [CONTEXT_BITS-1:0] frame_context,
    input  wire [7:0]              frame_generation,
    input  wire [23:0]             frame_sequence,
    input  wire [31:0]             frame_key,
    input  wire [15:0]             frame_tag,

    output wire                    job_valid,
    input  wire                    job_room,
    output wire [1:0]              job_kind,
    output wire [CONTEXT_BITS-1:0] job_context,
    output wire [7:0]              job_generation,
    output wire [31:0]             job_key,
    output wire [31:0]             job_binding,
    output wire [23:0]             job_sequence,
    output wire [15:0]             job_tag,
    output wire [12:0]             job_length,
    output wire [31:0]             job_remote,
    output wire                    job_resent,
    output reg                     cancel_valid,
    output reg  [CONTEXT_BITS-1:0] cancel_context,

    output wire                    fetch_valid,
    input  wire                    fetch_ready,
    output wire [22:0]             fetch_address,
    output wire [12:0]             fetch_length,

    output reg                     record_valid,
    input  wire                    record_taken,
    output reg  [107:0]            record,
    output reg                     frame_rejected
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------
    localparam [1:0] NONE       = 2'd0;
    localparam [1:0] CONNECTING = 2'd1;
    localparam [1:0] ACTIVE     = 2'd2;
    localparam [1:0] HALTING    = 2'd3;

    localparam [1:0] COMMAND_CONNECT = 2'd0;
    localparam [1:0] COMMAND_HALT    = 2'd1;

    localparam [1:0] EVENT_CONNECTED   = 2'd0;
    localparam [1:0] EVENT_HALT_DONE   = 2'd1;
    localparam [1:0] EVENT_HALT_FAILED = 2'd2;
    localparam [1:0] EVENT_FAILED      = 2'd3;

    localparam [1:0] CODE_CONNECT_ACK = 2'd0;
    localparam [1:0] CODE_NAK         = 2'd2;
    localparam [1:0] CODE_HALT_ACK    = 2'd3;

    localparam [1:0] QUEUE_SEND_NEXT = 2'd0;
    localparam [1:0] QUEUE_RETIRE    = 2'd1;
    localparam [1:0] QUEUE_REWIND    = 2'd2;

    localparam [1:0] JOB_CONNECT = 2'd1;
    localparam [1:0] JOB_DATA    = 2'd2;
    localparam [1:0] JOB_HALT    = 2'd3;

    localparam [2:0] OPERATION_RECEIVE = 3'd0;
    localparam [2:0] OPERATION_CONNECT = 3'd1;
    localparam [2:0] OPERATION_HALT    = 3'd2;
    localparam [2:0] OPERATION_DROP    = 3'd3;
    localparam [2:0] OPERATION_PICK    = 3'd4;
    localparam [2:0] OPERATION_TIMER   = 3'd5;

    localparam [2:0] STEP_CLEAR    = 3'd0;
    localparam [2:0] STEP_IDLE     = 3'd1;
    localparam [2:0] STEP_READ     = 3'd2;
    localparam [2:0] STEP_EXECUTE  = 3'd3;
    localparam [2:0] STEP_REQUEST  = 3'd4;
    localparam [2:0] STEP_RESPONSE = 3'd5;
    localparam [2:0] STEP_WRITE    = 3'd6;
    localparam [2:0] STEP_DECIDE   = 3'd7;

    localparam WORD    = 144;
    localparam ADDRESS = $clog2(CONTEXTS);
    localparam GROUPS  = (CONTEXTS + 15) / 16;

    localparam [CONTEXT_BITS-1:0] LAST_CONTEXT = CONTEXTS[CONTEXT_BITS-1:0] - 1'b1;

    // ------------------------------------------------------------------------
    // State SRAM
    // ------------------------------------------------------------------------
    wire                    sram_read;
    wire [ADDRESS-1:0]      sram_read_address;
    wire                    sram_write;
    wire [ADDRESS-1:0]      sram_write_address;
    wire [WORD-1:0]         sram_write_data;
    wire [WORD-1:0]         sram_read_data;

    cell_sram_tp #(
        .WIDTH         (WORD),
        .DEPTH         (CONTEXTS),
        .ADDRESS_WIDTH (ADDRESS)
    ) state_sram (
        .clock         (clock),
        .write_enable  (sram_write),
        .write_address (sram_write_address),
        .write_data    (sram_write_data),
        .read_enable   (sram_read),
        .read_address  (sram_read_address),
        .read_data     (sram_read_data)
    );

    // word fields
    wire [1:0]  read_state      = sram_read_data[1:0];
    wire        read_timer      = sram_read_data[2];
    wire [15:0] read_deadline   = sram_read_data[28:13];

    // ------------------------------------------------------------------------
    // Working copy of one context
    // ------------------------------------------------------------------------
    reg  [CONTEXT_BITS-1:0] current_context;
    reg  [2:0]              operation;
    reg  [2:0]              step;
    reg  [1:0]              word_state;
    reg                     word_timer;
    reg                     word_armed;
    reg                     word_failed;
    reg  [7:0]              word_retry;
    reg  [15:0]             word_deadline;
    reg  [23:0]             word_base;
    reg  [4:0]              word_acked;
    reg  [2:0]              word_flight;
    reg  [7:0]              word_frames;
    reg  [2:0]              word_resend;
    reg  [31:0]             word_key;
    reg  [7:0]              word_generation;
    reg  [31:0]             word_binding;
    reg  [7:0]              halt_generation;

    wire [WORD-1:0] word_packed = {word_binding, word_generation, word_key, word_resend, word_frames,
                                   word_flight, word_acked, word_base, word_deadline, word_retry,
                                   word_failed, word_armed, word_timer, word_state};

    // received frame
    reg  [1:0]  received_code;
    reg  [2:0]  received_flags;
    reg  [7:0]  received_generation;
    reg  [23:0] received_sequence;
    reg  [31:0] received_key;
    reg  [15:0] received_tag;

    // queue plan
    reg  [2:0]  retire_left;
    reg         plan_rewind;
    reg         plan_fail;
    reg         plan_send;
    reg         plan_event;
    reg  [1:0]  plan_event_kind;

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------
    reg  [15:0] time_us;
    wire [15:0] deadline_new = time_us + retransmit_time;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            time_us <= 16'd0;
        else if (tick)
            time_us <= time_us + 16'd1;
    end

    // ------------------------------------------------------------------------
    // Requests in flight
    // ------------------------------------------------------------------------
    // frames of the oldest count requests in flight
    function [4:0] sum_of;
        input [2:0] count;
        input [7:0] frames;
        begin
            sum_of = ((count > 3'd0) ? {3'd0, frames[1:0]} + 5'd1 : 5'd0) +
                     ((count > 3'd1) ? {3'd0, frames[3:2]} + 5'd1 : 5'd0) +
                     ((count > 3'd2) ? {3'd0, frames[5:4]} + 5'd1 : 5'd0) +
                     ((count > 3'd3) ? {3'd0, frames[7:6]} + 5'd1 : 5'd0);
        end
    endfunction

    wire [4:0] sum_1 = sum_of(3'd1, word_frames);
    wire [4:0] sum_2 = sum_of(3'd2, word_frames);
    wire [4:0] sum_3 = sum_of(3'd3, word_frames);
    wire [4:0] sum_4 = sum_of(3'd4, word_frames);

    wire [4:0]  top_offset     = sum_of(word_flight, word_frames);
    wire [2:0]  sent_requests  = word_flight - word_resend;
    wire [4:0]  sent_offset    = sum_of(sent_requests, word_frames);

    // acknowledgement of sequence n, distance from the base taken in the read step
    reg  [23:0] ack_distance;
    wire        ack_window_now   = ack_distance[23:5] == 19'd0 && ack_distance[4:0] <= top_offset &&
                                   ack_distance[4:0] >= word_acked;
    wire        ack_progress_now = ack_window_now && ack_distance[4:0] != word_acked;
    wire [4:0]  acked_new_now    = ack_progress_now ? ack_distance[4:0] : word_acked;
    wire [2:0]  retire_count_now = (word_flight >= 3'd4 && sum_4 <= acked_new_now) ? 3'd4 :
                                   (word_flight >= 3'd3 && sum_3 <= acked_new_now) ? 3'd3 :
                                   (word_flight >= 3'd2 && sum_2 <= acked_new_now) ? 3'd2 :
                                   (word_flight >= 3'd1 && sum_1 <= acked_new_now) ? 3'd1 : 3'd0;

    // registered in the decide step
    reg  [23:0] top_sequence;
    reg  [23:0] send_sequence;
    reg         ack_in_window;
    reg         ack_progress;
    reg  [4:0]  acked_new;
    reg  [2:0]  retire_count;
    reg  [4:0]  retire_frames;

    wire [2:0]  flight_after   = word_flight - retire_count;
    wire [2:0]  resend_after   = (word_resend > flight_after) ? flight_after : word_resend;
    wire [7:0]  frames_after   = word_frames >> {retire_count, 1'b0};
    wire [23:0] base_after     = word_base + {19'd0, retire_frames};
    wire [4:0]  acked_after    = acked_new - retire_frames;
    wire        outstanding    = flight_after != resend_after;

    // frame count of a new request, minus one (4,096 wraps to 3)
    wire [1:0]  frames_minus_one = port_response_length[11:10] - {1'b0, port_response_length[9:0] == 10'd0};

    // ------------------------------------------------------------------------
    // Command and event queues
    // ------------------------------------------------------------------------
    wire                    command_valid;
    wire                    command_take;
    wire [1:0]              command_kind;
    wire [CONTEXT_BITS-1:0] command_context;
    wire [31:0]             command_key;
    wire [7:0]              command_generation;
    wire [31:0]             command_binding;

    // Commands for a port that is down are taken and dropped.
    packet_fifo #(
        .WIDTH         (2 + CONTEXT_BITS + 32 + 8 + 32),
        .DEPTH         (16),
        .ADDRESS_WIDTH (4)
    ) command_fifo (
        .clock         (clock),
        .reset_n       (reset_n),
        .flush         (1'b0),
        .write_valid   (port_command_valid),
        .write_ready   (port_command_ready),
        .write_data    ({port_command_kind, port_command_context, port_command_key,
                         port_command_generation, port_command_binding}),
        .read_valid    (command_valid),
        .read_ready    (command_take || !port_up),
        .read_data     ({command_kind, command_context, command_key, command_generation, command_binding})
    );

    reg  [CONTEXT_BITS+9:0] event_slot [0:3];
    reg  [1:0]              event_write;
    reg  [1:0]              event_read;
    reg  [2:0]              event_count;
    reg                     event_push;
    reg  [1:0]              event_push_kind;
    reg  [CONTEXT_BITS-1:0] event_push_context;
    reg  [7:0]              event_push_generation;

    assign context_event_valid = event_count != 3'd0;
    assign {context_event_kind, context_event_context, context_event_generation} = event_slot[event_read];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            event_write <= 2'd0;
            event_read  <= 2'd0;
            event_count <= 3'd0;
            event_slot[0] <= {(CONTEXT_BITS+10){1'b0}};
            event_slot[1] <= {(CONTEXT_BITS+10){1'b0}};
            event_slot[2] <= {(CONTEXT_BITS+10){1'b0}};
            event_slot[3] <= {(CONTEXT_BITS+10){1'b0}};
        end else if (!port_up) begin
            event_write <= 2'd0;
            event_read  <= 2'd0;
            event_count <= 3'd0;
        end else begin
            if (event_push) begin
                event_slot[event_write] <= {event_push_kind, event_push_context, event_push_generation};
                event_write             <= event_write + 2'd1;
            end
            if (context_event_valid && context_event_ready)
                event_read <= event_read + 2'd1;
            event_count <= event_count + {2'd0, event_push} -
                           {2'd0, context_event_valid && context_event_ready};
        end
    end

    // An operation pushes at most one event, one cycle after its write
    // back, so the event still to be pushed counts against the room.
    wire event_room = (event_count + {2'd0, event_push}) < 3'd4;

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------
    // The eligible and control flags of 16 contexts share one word of a small
    // SRAM, so the scan reads a whole group per cycle and a flag update is a
    // read-modify-write of one word.
    localparam GROUP_ADDRESS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

    wire                     flag_read;
    wire [GROUP_ADDRESS-1:0] flag_read_address;
    wire                     flag_write;
    wire [GROUP_ADDRESS-1:0] flag_write_address;
    wire [31:0]              flag_write_data;
    wire [31:0]              flag_read_data;
    reg  [31:0]              flag_word;
    reg                      flag_capture;

    cell_sram_tp #(
        .WIDTH         (32),
        .DEPTH         (GROUPS),
        .ADDRESS_WIDTH (GROUP_ADDRESS)
    ) flag_sram (
        .clock         (clock),
        .write_enable  (flag_write),
        .write_address (flag_write_address),
        .write_data    (flag_write_data),
        .read_enable   (flag_read),
        .read_address  (flag_read_address),
        .read_data     (flag_read_data)
    );

    reg                    data_open;
    reg  [GROUP_ADDRESS-1:0] scan_group;
    reg                    scan_valid;
    reg  [GROUP_ADDRESS-1:0] scan_evaluated;
    reg                    start_active;
    reg  [GROUP_ADDRESS-1:0] start_group;
    reg  [3:0]             start_bit;
    reg                    candidate_valid;
    reg  [CONTEXT_BITS-1:0] candidate;
    wire                   candidate_take;
    wire                   scan_read = flag_read && step != STEP_EXECUTE;

    // eligible in [15:0], control in [31:16]
    wire [GROUPS*16-1:0] unsent_padded = {{(GROUPS*16-CONTEXTS){1'b0}}, context_unsent};

    // One-hot copy of scan_evaluated, so the group's unsent bits are an
    // AND-OR of the groups rather than a multiplexer on the scan's loop.
    reg  [GROUPS-1:0] scan_select;
    reg  [15:0]       unsent_group;
    integer           group_index;
    always @(*) begin
        unsent_group = 16'd0;
        for (group_index = 0; group_index < GROUPS; group_index = group_index + 1)
            unsent_group = unsent_group | (unsent_padded[group_index*16 +: 16] & {16{scan_select[group_index]}});
    end

    // The first look at the start group after a pick sees only the contexts
    // after the one picked. Every later look at it, until the next pick,
    // still takes those contexts ahead of the ones before the start, so a
    // context that became ready after the scan passed it is not overtaken by
    // the one picked last.
    wire        in_start_group = scan_evaluated == start_group;
    wire [15:0] upper_mask   = in_start_group ? (16'hFFFF << start_bit) : 16'hFFFF;
    wire [15:0] start_mask   = start_active ? upper_mask : 16'hFFFF;
    wire [15:0] group_bits   = ((unsent_group & flag_read_data[15:0] & {16{data_open}}) | flag_read_data[31:16]) &
                               start_mask & {16{scan_valid}};
    wire [15:0] upper_bits   = group_bits & upper_mask;
    wire        group_hit    = |group_bits;

    reg  [3:0] group_first;
    reg  [3:0] lowest_any;
    reg  [3:0] lowest_upper;
    integer    bit_index;
    always @(*) begin
        lowest_any   = 4'd0;
        lowest_upper = 4'd0;
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
            if (group_bits[bit_index])
                lowest_any = bit_index[3:0];
            if (upper_bits[bit_index])
                lowest_upper = bit_index[3:0];
        end
        group_first = (|upper_bits) ? lowest_upper : lowest_any;
    end

    localparam [GROUP_ADDRESS-1:0] LAST_GROUP = GROUPS[GROUP_ADDRESS-1:0] - 1'b1;

    // stay on a group with a candidate, otherwise move to the next one
    wire [GROUP_ADDRESS-1:0] scan_next       = (scan_valid && !group_hit) ?
                                              ((scan_evaluated == LAST_GROUP) ? {GROUP_ADDRESS{1'b0}} :
                                               scan_evaluated + 1'b1) :
                                              (scan_valid ? scan_evaluated : scan_group);
    wire [GROUPS-1:0] scan_select_following = (scan_select << 1) | (scan_select >> (GROUPS - 1));
    wire [GROUPS-1:0] scan_group_select     = {{(GROUPS-1){1'b0}}, 1'b1} << scan_group;
    wire [GROUPS-1:0] scan_select_next      = (scan_valid && !group_hit) ? scan_select_following :
                                              (scan_valid ? scan_select : scan_group_select);
    wire [GROUP_ADDRESS+3:0] after_candidate = (candidate == LAST_CONTEXT) ? {(GROUP_ADDRESS+4){1'b0}} :
                                               candidate[GROUP_ADDRESS+3:0] + 1'b1;

    wire [CONTEXT_BITS-1:0] found_context;
    assign found_context[GROUP_ADDRESS+3:0] = {scan_evaluated, group_first};
    generate
        if (CONTEXT_BITS > GROUP_ADDRESS + 4) begin : found_high
            assign found_context[CONTEXT_BITS-1:GROUP_ADDRESS+4] = {(CONTEXT_BITS-GROUP_ADDRESS-4){1'b0}};
        end
    endgenerate

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            data_open       <= 1'b0;
            scan_group      <= {GROUP_ADDRESS{1'b0}};
            scan_valid      <= 1'b0;
            scan_evaluated  <= {GROUP_ADDRESS{1'b0}};
            scan_select     <= {{(GROUPS-1){1'b0}}, 1'b1};
            start_active    <= 1'b0;
            start_group     <= {GROUP_ADDRESS{1'b0}};
            start_bit       <= 4'd0;
            candidate_valid <= 1'b0;
            candidate       <= {CONTEXT_BITS{1'b0}};
        end else begin
            data_open  <= fetch_ready && job_room;
            scan_valid <= scan_read && !candidate_take;

            if (candidate_take) begin
                candidate_valid <= 1'b0;
                scan_group      <= after_candidate[GROUP_ADDRESS+3:4];
                start_active    <= 1'b1;
                start_group     <= after_candidate[GROUP_ADDRESS+3:4];
                start_bit       <= after_candidate[3:0];
            end else begin
                candidate_valid <= group_hit;
                candidate       <= found_context;
                if (scan_read) begin
                    scan_group     <= scan_next;
                    scan_evaluated <= scan_next;
                    scan_select    <= scan_select_next;
                end
                if (scan_valid && !group_hit && scan_evaluated == start_group)
                    start_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sweep and clear
    // ------------------------------------------------------------------------
    reg                    clear_needed;
    reg  [CONTEXT_BITS-1:0] clear_index;
    reg  [CONTEXT_BITS-1:0] sweep_index;
    reg                    sweep_pending;
    reg  [CONTEXT_BITS-1:0] sweep_context;

    wire        sweep_expired = sweep_pending && read_state != NONE && read_timer &&
                                (time_us - read_deadline) < 16'h8000;

    // ------------------------------------------------------------------------
    // Queue port
    // ------------------------------------------------------------------------
    wire [1:0] request_operation = (retire_left != 3'd0) ? QUEUE_RETIRE :
                                   plan_rewind           ? QUEUE_REWIND :
                                   plan_fail             ? QUEUE_RETIRE : QUEUE_SEND_NEXT;
    wire       request_pending   = retire_left != 3'd0 || plan_rewind || plan_fail || plan_send;

    assign port_request_valid     = step == STEP_REQUEST && request_pending;
    assign port_request_operation = request_operation;
    assign port_request_context   = current_context;
    assign port_request_status    = (retire_left == 3'd0 && plan_fail) ? 4'd2 : 4'd0;

    // ------------------------------------------------------------------------
    // Execute decisions
    // ------------------------------------------------------------------------
    wire live          = port_up && !clear_needed;
    wire binding_match = word_state != NONE && word_key == received_key &&
                         word_generation == received_generation;
    wire at_limit      = word_retry == retry_limit;

    // next operation, in order of priority
    wire idle          = step == STEP_IDLE && port_up && !clear_needed;
    // Every command is taken with the event queue full, because the binding
    // core takes no event while its port command FIFO lacks room. No command
    // pushes an event, and a HALT that finds no binding leaves its
    // HALT_FAILED to a later pick. An expired timer found with the queue
    // full is dropped and found again by a later sweep.
    wire timer_go      = sweep_expired && event_room;
    wire choose_timer  = idle && timer_go;
    wire choose_frame  = idle && !timer_go && frame_valid && event_room;
    wire choose_command = idle && !timer_go && !(frame_valid && event_room) && command_valid;
    wire choose_pick   = idle && !timer_go && !(frame_valid && event_room) && !command_valid &&
                         candidate_valid && job_room && event_room;
    wire choose_sweep  = idle && !timer_go && !(frame_valid && event_room) && !command_valid &&
                         !(candidate_valid && job_room && event_room);

    assign frame_ready    = choose_frame;
    assign command_take   = choose_command;
    assign candidate_take = choose_pick;

    assign sram_read          = choose_frame || (choose_command && command_kind == COMMAND_HALT) ||
                                choose_pick || choose_sweep;
    assign sram_read_address  = choose_frame   ? frame_context[ADDRESS-1:0] :
                                choose_command ? command_context[ADDRESS-1:0] :
                                choose_pick    ? candidate[ADDRESS-1:0] : sweep_index[ADDRESS-1:0];
    assign sram_write         = step == STEP_CLEAR || (step == STEP_WRITE && live);
    assign sram_write_address = (step == STEP_CLEAR) ? clear_index[ADDRESS-1:0] : current_context[ADDRESS-1:0];
    assign sram_write_data    = {word_packed[WORD-1:2], (step == STEP_CLEAR) ? NONE : word_packed[1:0]};

    // flag update of the context
    wire [3:0]  flag_bit      = current_context[3:0];
    wire        flag_eligible = word_state == ACTIVE && (word_failed || word_resend != 3'd0 || word_flight != 3'd4);
    wire        flag_control  = (word_state == CONNECTING || word_state == HALTING) && !word_timer;
    wire [31:0] flag_select   = {16'd1 << flag_bit, 16'd1 << flag_bit};
    wire [31:0] flag_value    = {{16{flag_control}}, {16{flag_eligible}}};

    assign flag_read          = step != STEP_WRITE && step != STEP_CLEAR;
    assign flag_read_address  = (step == STEP_EXECUTE) ? current_context[GROUP_ADDRESS+3:4] : scan_next;
    assign flag_write         = step == STEP_CLEAR || (step == STEP_WRITE && live);
    assign flag_write_address = (step == STEP_CLEAR) ? clear_index[GROUP_ADDRESS+3:4] :
                                current_context[GROUP_ADDRESS+3:4];
    assign flag_write_data    = (step == STEP_CLEAR) ? 32'd0 : (flag_word & ~flag_select) | (flag_value & flag_select);

    // ------------------------------------------------------------------------
    // Transmit jobs
    // ------------------------------------------------------------------------
    // A control job leaves in the execute step of a pick, a data job with the
    // SEND_NEXT response that returns its request.
    wire halt_owed   = word_state == HALTING && word_failed;
    wire control_due = (word_state == CONNECTING || word_state == HALTING) && !word_timer && !halt_owed;
    wire sending     = retire_left == 3'd0 && !plan_rewind && !plan_fail && plan_send;
    wire data_job    = step == STEP_RESPONSE && port_response_valid && sending && port_response_found;
    wire control_job = step == STEP_EXECUTE && operation == OPERATION_PICK && control_due;

    assign job_valid      = live && (data_job || control_job);
    assign job_kind       = data_job ? JOB_DATA : (word_state == CONNECTING) ? JOB_CONNECT : JOB_HALT;
    assign job_context    = current_context;
    assign job_generation = word_generation;
    assign job_key        = word_key;
    assign job_binding    = word_binding;
    assign job_sequence   = data_job ? send_sequence : (word_state == CONNECTING) ? 24'd0 : top_sequence;
    assign job_tag        = data_job ? port_response_tag : 16'd0;
    assign job_length     = data_job ? port_response_length : 13'd0;
    assign job_remote     = data_job ? port_response_remote_address : 32'd0;
    assign job_resent     = data_job ? word_resend != 3'd0 : word_retry != 8'd0;
    assign fetch_valid    = live && data_job;
    assign fetch_address  = port_response_host_address;
    assign fetch_length   = port_response_length;

    // record of a received frame
    wire [7:0] received_type = 8'h81 + {6'd0, received_code};

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            step                <= STEP_CLEAR;
            operation           <= OPERATION_RECEIVE;
            current_context             <= {CONTEXT_BITS{1'b0}};
            clear_needed        <= 1'b1;
            clear_index         <= {CONTEXT_BITS{1'b0}};
            sweep_index         <= {CONTEXT_BITS{1'b0}};
            sweep_pending       <= 1'b0;
            sweep_context       <= {CONTEXT_BITS{1'b0}};
            flag_word           <= 32'd0;
            flag_capture        <= 1'b0;
            word_state          <= NONE;
            word_timer          <= 1'b0;
            word_armed          <= 1'b0;
            word_failed         <= 1'b0;
            word_retry          <= 8'd0;
            word_deadline       <= 16'd0;
            word_base           <= 24'd0;
            word_acked          <= 5'd0;
            word_flight         <= 3'd0;
            word_frames         <= 8'd0;
            word_resend         <= 3'd0;
            word_key            <= 32'd0;
            word_generation     <= 8'd0;
            word_binding        <= 32'd0;
            halt_generation     <= 8'd0;
            received_code       <= 2'd0;
            received_flags      <= 3'd0;
            received_generation <= 8'd0;
            received_sequence   <= 24'd0;
            received_key        <= 32'd0;
            received_tag        <= 16'd0;
            ack_distance        <= 24'd0;
            top_sequence        <= 24'd0;
            send_sequence       <= 24'd0;
            ack_in_window       <= 1'b0;
            ack_progress        <= 1'b0;
            acked_new           <= 5'd0;
            retire_count        <= 3'd0;
            retire_frames       <= 5'd0;
            retire_left         <= 3'd0;
            plan_rewind         <= 1'b0;
            plan_fail           <= 1'b0;
            plan_send           <= 1'b0;
            plan_event          <= 1'b0;
            plan_event_kind     <= 2'd0;
            event_push          <= 1'b0;
            event_push_kind     <= 2'd0;
            event_push_context  <= {CONTEXT_BITS{1'b0}};
            event_push_generation <= 8'd0;
            cancel_valid        <= 1'b0;
            cancel_context      <= {CONTEXT_BITS{1'b0}};
            record_valid        <= 1'b0;
            record              <= 108'd0;
            frame_rejected      <= 1'b0;
        end else begin
            event_push     <= 1'b0;
            cancel_valid   <= 1'b0;
            if (record_taken)
                record_valid <= 1'b0;
            frame_rejected <= 1'b0;

            if (!port_up)
                clear_needed <= 1'b1;

            // flag word of the context, read in the execute step
            flag_capture <= step == STEP_EXECUTE;
            if (flag_capture)
                flag_word <= flag_read_data;

            case (step)

                // ------------------------------------------------------------
                // Write NONE to every word
                // ------------------------------------------------------------
                STEP_CLEAR: begin
                    sweep_pending      <= 1'b0;
                    if (clear_index == LAST_CONTEXT) begin
                        clear_index <= {CONTEXT_BITS{1'b0}};
                        step        <= STEP_IDLE;
                        if (port_up)
                            clear_needed <= 1'b0;
                    end else begin
                        clear_index <= clear_index + 1'b1;
                    end
                end

                // ------------------------------------------------------------
                // Choose the next operation
                // ------------------------------------------------------------
                STEP_IDLE: begin
                    sweep_pending <= 1'b0;
                    retire_left   <= 3'd0;
                    plan_rewind   <= 1'b0;
                    plan_fail     <= 1'b0;
                    plan_send     <= 1'b0;
                    plan_event    <= 1'b0;

                    if (clear_needed) begin
                        step <= STEP_CLEAR;
                    end else if (choose_timer) begin
                        // the sweep read is still in the SRAM output register
                        operation <= OPERATION_TIMER;
                        current_context   <= sweep_context;
                        word_state      <= sram_read_data[1:0];
                        word_timer      <= sram_read_data[2];
                        word_armed      <= sram_read_data[3];
                        word_failed     <= sram_read_data[4];
                        word_retry      <= sram_read_data[12:5];
                        word_deadline   <= sram_read_data[28:13];
                        word_base       <= sram_read_data[52:29];
                        word_acked      <= sram_read_data[57:53];
                        word_flight     <= sram_read_data[60:58];
                        word_frames     <= sram_read_data[68:61];
                        word_resend     <= sram_read_data[71:69];
                        word_key        <= sram_read_data[103:72];
                        word_generation <= sram_read_data[111:104];
                        word_binding    <= sram_read_data[143:112];
                        step <= STEP_DECIDE;
                    end else if (choose_frame) begin
                        operation           <= OPERATION_RECEIVE;
                        current_context             <= frame_context;
                        received_code       <= frame_code;
                        received_flags      <= frame_flags;
                        received_generation <= frame_generation;
                        received_sequence   <= frame_sequence;
                        received_key        <= frame_key;
                        received_tag        <= frame_tag;
                        step                <= STEP_READ;
                    end else if (choose_command) begin
                        current_context <= command_context;
                        case (command_kind)
                            COMMAND_CONNECT: begin
                                operation       <= OPERATION_CONNECT;
                                word_state      <= CONNECTING;
                                word_timer      <= 1'b0;
                                word_armed      <= 1'b1;
                                word_failed     <= 1'b0;
                                word_retry      <= 8'd0;
                                word_deadline   <= 16'd0;
                                word_base       <= 24'd0;
                                word_acked      <= 5'd0;
                                word_flight     <= 3'd0;
                                word_frames     <= 8'd0;
                                word_resend     <= 3'd0;
                                word_key        <= command_key;
                                word_generation <= command_generation;
                                word_binding    <= command_binding;
                                step            <= STEP_DECIDE;
                            end
                            COMMAND_HALT: begin
                                operation       <= OPERATION_HALT;
                                halt_generation <= command_generation;
                                step            <= STEP_READ;
                            end
                            default: begin
                                operation  <= OPERATION_DROP;
                                word_state <= NONE;
                                step       <= STEP_DECIDE;
                            end
                        endcase
                    end else if (choose_pick) begin
                        operation <= OPERATION_PICK;
                        current_context   <= candidate;
                        step      <= STEP_READ;
                    end else if (choose_sweep) begin
                        sweep_pending <= 1'b1;
                        sweep_context <= sweep_index;
                        sweep_index   <= (sweep_index == LAST_CONTEXT) ? {CONTEXT_BITS{1'b0}} :
                                         sweep_index + 1'b1;
                    end
                end

                STEP_READ: begin
                    word_state      <= sram_read_data[1:0];
                    word_timer      <= sram_read_data[2];
                    word_armed      <= sram_read_data[3];
                    word_failed     <= sram_read_data[4];
                    word_retry      <= sram_read_data[12:5];
                    word_deadline   <= sram_read_data[28:13];
                    word_base       <= sram_read_data[52:29];
                    word_acked      <= sram_read_data[57:53];
                    word_flight     <= sram_read_data[60:58];
                    word_frames     <= sram_read_data[68:61];
                    word_resend     <= sram_read_data[71:69];
                    word_key        <= sram_read_data[103:72];
                    word_generation <= sram_read_data[111:104];
                    word_binding    <= sram_read_data[143:112];
                    ack_distance    <= received_sequence - sram_read_data[52:29];
                    step            <= STEP_DECIDE;
                end

                STEP_DECIDE: begin
                    top_sequence  <= word_base + {19'd0, top_offset};
                    send_sequence <= word_base + {19'd0, sent_offset};
                    ack_in_window <= ack_window_now;
                    ack_progress  <= ack_progress_now;
                    acked_new     <= acked_new_now;
                    retire_count  <= retire_count_now;
                    retire_frames <= sum_of(retire_count_now, word_frames);
                    step          <= STEP_EXECUTE;
                end

                // ------------------------------------------------------------
                // Decide
                // ------------------------------------------------------------
                STEP_EXECUTE: begin
                    step <= STEP_REQUEST;

                    case (operation)

                        OPERATION_CONNECT: begin
                            cancel_valid   <= live;
                            cancel_context <= current_context;
                        end

                        OPERATION_DROP: begin
                            cancel_valid   <= live;
                            cancel_context <= current_context;
                        end

                        // A HALT that finds no binding is marked failed, so its
                        // next pick reports HALT_FAILED without a frame.
                        OPERATION_HALT: begin
                            cancel_valid   <= live;
                            cancel_context <= current_context;
                            word_state     <= HALTING;
                            word_timer     <= 1'b0;
                            word_retry     <= 8'd0;
                            word_failed    <= word_state == NONE;
                            if (word_state == NONE)
                                word_generation <= halt_generation;
                        end

                        OPERATION_RECEIVE: begin
                            record_valid   <= live;
                            record         <= {5'h0E, cycle, PORT[1:0], received_type, current_context, received_generation,
                                               received_sequence, received_tag, binding_match, received_flags};
                            frame_rejected <= live && !binding_match;

                            if (binding_match) begin
                                case (received_code)
                                    CODE_CONNECT_ACK: begin
                                        if (word_state == CONNECTING) begin
                                            word_state      <= ACTIVE;
                                            word_timer      <= 1'b0;
                                            word_retry      <= 8'd0;
                                            word_armed      <= 1'b1;
                                            plan_event      <= 1'b1;
                                            plan_event_kind <= EVENT_CONNECTED;
                                            cancel_valid    <= live;
                                            cancel_context  <= current_context;
                                        end
                                    end
                                    CODE_HALT_ACK: begin
                                        if (word_state == HALTING) begin
                                            word_state      <= NONE;
                                            plan_event      <= 1'b1;
                                            plan_event_kind <= EVENT_HALT_DONE;
                                            cancel_valid    <= live;
                                            cancel_context  <= current_context;
                                        end
                                    end
                                    default: begin
                                        // ACK and NAK acknowledge every frame below their sequence
                                        if (word_state == ACTIVE && !word_failed && ack_in_window) begin
                                            retire_left <= retire_count;
                                            word_flight <= flight_after;
                                            word_frames <= frames_after;
                                            word_base   <= base_after;
                                            word_acked  <= acked_after;
                                            word_resend <= resend_after;
                                            if (ack_progress) begin
                                                word_retry    <= 8'd0;
                                                word_armed    <= 1'b1;
                                                word_timer    <= outstanding;
                                                word_deadline <= deadline_new;
                                            end

                                            // A NAK without progress after a resend has begun is the echo of
                                            // a duplicate, so it is taken as an acknowledgement only.
                                            if (received_code == CODE_NAK && outstanding &&
                                                (ack_progress || word_armed)) begin
                                                cancel_valid   <= live;
                                                cancel_context <= current_context;
                                                if (!ack_progress && at_limit) begin
                                                    plan_fail <= 1'b1;
                                                end else begin
                                                    plan_rewind <= 1'b1;
                                                    word_armed  <= 1'b0;
                                                    word_timer  <= 1'b0;
                                                    word_resend <= flight_after;
                                                    if (!ack_progress)
                                                        word_retry <= word_retry + 8'd1;
                                                end
                                            end
                                        end
                                    end
                                endcase
                            end
                        end

                        OPERATION_TIMER: begin
                            case (word_state)
                                CONNECTING: begin
                                    word_timer <= 1'b0;
                                    if (at_limit) begin
                                        word_state <= ACTIVE;
                                        word_retry <= 8'd0;
                                        plan_fail  <= 1'b1;
                                        cancel_valid    <= live;
                                        cancel_context  <= current_context;
                                    end else begin
                                        word_retry <= word_retry + 8'd1;
                                    end
                                end
                                HALTING: begin
                                    word_timer <= 1'b0;
                                    if (at_limit) begin
                                        word_state      <= NONE;
                                        plan_event      <= 1'b1;
                                        plan_event_kind <= EVENT_HALT_FAILED;
                                        cancel_valid    <= live;
                                        cancel_context  <= current_context;
                                    end else begin
                                        word_retry <= word_retry + 8'd1;
                                    end
                                end
                                ACTIVE: begin
                                    word_timer <= 1'b0;
                                    if (word_flight != word_resend && !word_failed) begin
                                        if (at_limit) begin
                                            plan_fail <= 1'b1;
                                        end else begin
                                            plan_rewind <= 1'b1;
                                            word_armed  <= 1'b0;
                                            word_resend <= word_flight;
                                            word_retry  <= word_retry + 8'd1;
                                        end
                                        cancel_valid   <= live;
                                        cancel_context <= current_context;
                                    end
                                end
                                default: word_timer <= 1'b0;
                            endcase
                        end

                        default: begin
                            // scheduler pick
                            if (halt_owed) begin
                                word_state      <= NONE;
                                plan_event      <= 1'b1;
                                plan_event_kind <= EVENT_HALT_FAILED;
                            end else if ((word_state == CONNECTING || word_state == HALTING) && !word_timer) begin
                                word_timer     <= 1'b1;
                                word_deadline  <= deadline_new;
                            end else if (word_state == ACTIVE && word_failed) begin
                                plan_fail <= 1'b1;
                            end else if (word_state == ACTIVE && (word_resend != 3'd0 || word_flight != 3'd4) &&
                                         fetch_ready && job_room) begin
                                plan_send <= 1'b1;
                            end
                        end
                    endcase
                end

                // ------------------------------------------------------------
                // Queue operations, one at a time
                // ------------------------------------------------------------
                STEP_REQUEST: begin
                    if (!request_pending)
                        step <= STEP_WRITE;
                    else if (port_request_ready)
                        step <= STEP_RESPONSE;
                end

                STEP_RESPONSE: begin
                    if (port_response_valid) begin
                        step <= STEP_REQUEST;

                        if (retire_left != 3'd0) begin
                            retire_left <= retire_left - 3'd1;
                        end else if (plan_rewind) begin
                            plan_rewind <= 1'b0;
                        end else if (plan_fail) begin
                            if (!port_response_found || port_response_last || !live) begin
                                plan_fail   <= 1'b0;
                                word_base   <= top_sequence;
                                word_acked  <= 5'd0;
                                word_flight <= 3'd0;
                                word_frames <= 8'd0;
                                word_resend <= 3'd0;
                                word_timer  <= 1'b0;
                                if (!word_failed) begin
                                    word_failed     <= 1'b1;
                                    plan_event      <= 1'b1;
                                    plan_event_kind <= EVENT_FAILED;
                                end
                            end
                        end else begin
                            plan_send <= 1'b0;
                            if (port_response_found && live) begin
                                if (word_resend != 3'd0) begin
                                    word_resend <= word_resend - 3'd1;
                                end else begin
                                    word_flight <= word_flight + 3'd1;
                                    word_frames[word_flight[1:0]*2 +: 2] <= frames_minus_one;
                                end
                                if (!word_timer) begin
                                    word_timer    <= 1'b1;
                                    word_deadline <= deadline_new;
                                end
                            end
                        end

                        // no new operation once the port is lost
                        if (!live) begin
                            retire_left <= 3'd0;
                            plan_rewind <= 1'b0;
                            plan_fail   <= 1'b0;
                            plan_send   <= 1'b0;
                        end
                    end
                end

                // ------------------------------------------------------------
                // Write back
                // ------------------------------------------------------------
                default: begin
                    step                  <= STEP_IDLE;
                    event_push            <= live && plan_event;
                    event_push_kind       <= plan_event_kind;
                    event_push_context    <= current_context;
                    event_push_generation <= word_generation;
                end
            endcase
        end
    end

endmodule
