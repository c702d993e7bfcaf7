// ============================================================================
// request_queues.v : descriptor store, context queues and done list
// ============================================================================
`timescale 1ns/1ps
// FIFO flags that the unit has no use for are left open.
// verilator lint_off PINCONNECTEMPTY
module request_queues #(
    parameter CONTEXTS     = 256,
    parameter CONTEXT_BITS = 9,
    parameter DESCRIPTORS  = 2048
) (
    input  wire                      clock,
    input  wire                      reset_n,
    input  wire [31:0]               cycle,

    input  wire                      post_valid,
    input  wire [15:0]               post_tag,
    input  wire [31:0]               post_key,
    input  wire [22:0]               post_host_address,
    input  wire [12:0]               post_length,
    input  wire [31:0]               post_remote_address,
    output reg  [11:0]               credits,
    input  wire                      doorbell,

    output wire                      lookup_valid,
    input  wire                      lookup_ready,
    output wire [10:0]               lookup_descriptor,
    output wire [31:0]               lookup_key,

    input  wire                      queue_command_valid,
    output wire                      queue_command_ready,
    input  wire                      queue_command_move,
    input  wire [10:0]               queue_command_descriptor,
    input  wire [CONTEXT_BITS-1:0]   queue_command_context,
    input  wire [CONTEXT_BITS-1:0]   queue_command_old_context,

    output reg  [CONTEXTS-1:0]       context_nonempty,
    output reg  [CONTEXTS-1:0]       context_unsent,
    output reg                       queue_emptied,
    output reg  [CONTEXT_BITS-1:0]   queue_emptied_context,

    input  wire [3:0]                port_request_valid,
    output wire [3:0]                port_request_ready,
    input  wire [7:0]                port_request_operation,
    input  wire [4*CONTEXT_BITS-1:0] port_request_context,
    input  wire [15:0]               port_request_status,

    output reg  [3:0]                port_response_valid,
    output reg                       port_response_found,
    output reg                       port_response_last,
    output reg  [10:0]               port_response_descriptor,
    output wire [15:0]               port_response_tag,
    output wire [31:0]               port_response_key,
    output wire [22:0]               port_response_host_address,
    output wire [12:0]               port_response_length,
    output wire [31:0]               port_response_remote_address,

    output wire                      completion_valid,
    input  wire                      completion_ready,
    output wire [15:0]               completion_tag,
    output wire [3:0]                completion_status,

    input  wire                      hold_request,
    output reg                       hold_acknowledge,
    input  wire                      snapshot_start,
    output reg                       snapshot_done,

    output reg                       trace_valid,
    output reg  [107:0]              trace_record
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam DESCRIPTOR_BITS = 11;
    localparam COUNT_BITS      = 12;
    localparam WORD_BITS       = 48;
    localparam STORE_BITS      = 116;
    localparam SOURCES         = 5;
    localparam [2:0] LAST_SOURCE = SOURCES - 1;

    localparam [COUNT_BITS-1:0]   DESCRIPTOR_TOTAL = DESCRIPTORS;
    localparam [CONTEXT_BITS-1:0] LAST_CONTEXT     = CONTEXTS[CONTEXT_BITS-1:0] - 1'b1;
    localparam                    ADDRESS_BITS     = $clog2(CONTEXTS);
    localparam                    HIGH_GROUPS      = (CONTEXTS + 63) / 64;

    // context word fields
    localparam COUNT_LSB  = 0;
    localparam HEAD_LSB   = 12;
    localparam TAIL_LSB   = 23;
    localparam SEND_LSB   = 34;
    localparam SEND_VALID = 45;
    localparam SEND_LAST  = 46;
    localparam SEND_HEAD  = 47;

    localparam [1:0] OPERATION_SEND_NEXT = 2'd0;
    localparam [1:0] OPERATION_RETIRE    = 2'd1;
    localparam [1:0] OPERATION_REWIND    = 2'd2;

    localparam [4:0] KIND_ENQUEUE    = 5'h08;
    localparam [4:0] KIND_MOVE       = 5'h09;
    localparam [4:0] KIND_COMPLETE   = 5'h0A;
    localparam [4:0] KIND_SNAP_QUEUE = 5'h14;

    // ------------------------------------------------------------------------
    // Descriptor allocation and credits
    // ------------------------------------------------------------------------
    wire                       free_head_valid;
    wire [DESCRIPTOR_BITS-1:0] free_head;
    wire                       done_head_valid;
    wire [30:0]                done_head;
    reg  [COUNT_BITS-1:0]      fresh_count;
    reg                        credit_returned;

    wire post_accept       = post_valid && credits != 0;
    wire fresh_available   = fresh_count != DESCRIPTOR_TOTAL;
    wire completion_accept = done_head_valid && completion_ready;

    wire [DESCRIPTOR_BITS-1:0] allocated = fresh_available ? fresh_count[DESCRIPTOR_BITS-1:0] : free_head;

    // A returned descriptor reaches the head of the free list two cycles
    // after its push, so its credit is added one cycle late to keep credits
    // no larger than what can be allocated at once.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fresh_count     <= {COUNT_BITS{1'b0}};
            credits         <= DESCRIPTOR_TOTAL;
            credit_returned <= 1'b0;
        end else begin
            if (post_accept && fresh_available)
                fresh_count <= fresh_count + 1'b1;
            credit_returned <= completion_accept;
            credits         <= credits - {11'd0, post_accept} + {11'd0, credit_returned};
        end
    end

    sram_fifo #(
        .WIDTH         (DESCRIPTOR_BITS),
        .DEPTH         (DESCRIPTORS),
        .ADDRESS_WIDTH (DESCRIPTOR_BITS)
    ) free_list (
        .clock         (clock),
        .reset_n       (reset_n),
        .enable        (1'b1),
        .clear         (1'b0),
        .push          (completion_accept),
        .push_data     (done_head[30:20]),
        .pop           (post_accept && !fresh_available),
        .head_valid    (free_head_valid),
        .head_data     (free_head),
        .full          (),
        .empty         (),
        .level         ()
    );

    // ------------------------------------------------------------------------
    // Posted list and dispatcher
    // ------------------------------------------------------------------------
    wire                          posted_head_valid;
    wire [DESCRIPTOR_BITS+31:0]   posted_head;
    reg  [COUNT_BITS-1:0]         unreleased;
    reg  [COUNT_BITS-1:0]         released;

    wire lookup_accept = lookup_valid && lookup_ready;

    assign lookup_valid                    = posted_head_valid && released != 0;
    assign {lookup_descriptor, lookup_key} = posted_head;

    // a post in the doorbell cycle is released by it
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            unreleased <= {COUNT_BITS{1'b0}};
            released   <= {COUNT_BITS{1'b0}};
        end else if (doorbell) begin
            unreleased <= {COUNT_BITS{1'b0}};
            released   <= released + unreleased + {11'd0, post_accept} - {11'd0, lookup_accept};
        end else begin
            unreleased <= unreleased + {11'd0, post_accept};
            released   <= released - {11'd0, lookup_accept};
        end
    end

    sram_fifo #(
        .WIDTH         (DESCRIPTOR_BITS + 32),
        .DEPTH         (DESCRIPTORS),
        .ADDRESS_WIDTH (DESCRIPTOR_BITS)
    ) posted_list (
        .clock         (clock),
        .reset_n       (reset_n),
        .enable        (1'b1),
        .clear         (1'b0),
        .push          (post_accept),
        .push_data     ({allocated, post_key}),
        .pop           (lookup_accept),
        .head_valid    (posted_head_valid),
        .head_data     (posted_head),
        .full          (),
        .empty         (),
        .level         ()
    );

    // ------------------------------------------------------------------------
    // Context RAM initialization
    // ------------------------------------------------------------------------
    reg                    init_active;
    reg [CONTEXT_BITS-1:0] init_index;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            init_active <= 1'b1;
            init_index  <= {CONTEXT_BITS{1'b0}};
        end else if (init_active) begin
            init_index <= init_index + 1'b1;
            if (init_index == LAST_CONTEXT)
                init_active <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Pick stage
    // ------------------------------------------------------------------------
    reg                    modify_valid;
    reg  [2:0]             modify_source;
    reg  [CONTEXT_BITS-1:0] modify_context;
    reg                    modify_chasing;
    reg                    modify_move;
    reg                    modify_from_write;
    reg                    modify_from_last;
    reg  [2:0]             turn;

    reg                    write_valid;
    reg  [CONTEXT_BITS-1:0] write_context;

    reg                    move_accept;
    reg                    move_clear;
    reg                    walk_active;
    reg                    scan_active;

    wire [SOURCES-1:0] request;
    assign request[0]   = queue_command_valid && !hold_acknowledge;
    assign request[4:1] = hold_request ? 4'b0000 : port_request_valid;

    wire [SOURCES-1:0] in_modify   = modify_valid ? (5'b00001 << modify_source) : 5'b00000;
    wire [SOURCES-1:0] eligible    = request & ~in_modify;
    wire               pick_blocked = init_active || modify_move || move_accept || move_clear
                                   || walk_active || scan_active;

    reg                     pick_found;
    reg  [2:0]              pick_source;
    reg  [2:0]              pick_index;
    reg  [CONTEXT_BITS-1:0] pick_context;
    reg                     pick_chasing;
    integer                 offset;

    // round robin from turn
    always @* begin
        pick_found  = 1'b0;
        pick_source = 3'd0;
        pick_index  = turn;
        for (offset = 0; offset < SOURCES; offset = offset + 1) begin
            if (!pick_found && eligible[pick_index]) begin
                pick_found  = 1'b1;
                pick_source = pick_index;
            end
            pick_index = (pick_index == LAST_SOURCE) ? 3'd0 : pick_index + 3'd1;
        end
    end

    always @* begin
        case (pick_source)
            3'd1:    pick_context = port_request_context[0*CONTEXT_BITS +: CONTEXT_BITS];
            3'd2:    pick_context = port_request_context[1*CONTEXT_BITS +: CONTEXT_BITS];
            3'd3:    pick_context = port_request_context[2*CONTEXT_BITS +: CONTEXT_BITS];
            3'd4:    pick_context = port_request_context[3*CONTEXT_BITS +: CONTEXT_BITS];
            default: pick_context = queue_command_move ? queue_command_old_context : queue_command_context;
        endcase
        case (pick_source)
            3'd1:    pick_chasing = port_request_operation[1:0] == OPERATION_SEND_NEXT
                                 || port_request_operation[1:0] == OPERATION_RETIRE;
            3'd2:    pick_chasing = port_request_operation[3:2] == OPERATION_SEND_NEXT
                                 || port_request_operation[3:2] == OPERATION_RETIRE;
            3'd3:    pick_chasing = port_request_operation[5:4] == OPERATION_SEND_NEXT
                                 || port_request_operation[5:4] == OPERATION_RETIRE;
            3'd4:    pick_chasing = port_request_operation[7:6] == OPERATION_SEND_NEXT
                                 || port_request_operation[7:6] == OPERATION_RETIRE;
            default: pick_chasing = 1'b0;
        endcase
    end

    // A pointer-chasing operation finishes its word only when the next-pointer
    // read returns, so a follower on the same context waits one cycle rather
    // than forwarding straight from the RAM output.
    wire pick_conflict = modify_valid && modify_chasing && pick_context == modify_context;
    wire grant         = pick_found && !pick_blocked && !pick_conflict;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            modify_valid      <= 1'b0;
            modify_source     <= 3'd0;
            modify_context    <= {CONTEXT_BITS{1'b0}};
            modify_chasing    <= 1'b0;
            modify_move       <= 1'b0;
            modify_from_write <= 1'b0;
            modify_from_last  <= 1'b0;
            turn              <= 3'd0;
        end else begin
            modify_valid <= grant;
            modify_move  <= grant && pick_source == 3'd0 && queue_command_move;
            if (grant) begin
                modify_source     <= pick_source;
                modify_context    <= pick_context;
                modify_chasing    <= pick_chasing;
                modify_from_write <= modify_valid && modify_context == pick_context;
                modify_from_last  <= write_valid && write_context == pick_context;
                turn              <= (pick_source == LAST_SOURCE) ? 3'd0 : pick_source + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Context RAM
    // ------------------------------------------------------------------------
    reg  [CONTEXT_BITS-1:0] scan_index;
    wire [WORD_BITS-1:0]    context_read_data;
    reg                     context_write_enable;
    reg  [WORD_BITS-1:0]    context_write_data;

    // The top context bit addresses nothing while CONTEXTS is a power of two.
    // verilator lint_off UNUSEDSIGNAL
    reg  [CONTEXT_BITS-1:0] context_write_address;
    wire [CONTEXT_BITS-1:0] context_read_address = scan_active ? scan_index : pick_context;
    // verilator lint_on UNUSEDSIGNAL

    cell_sram_tp #(
        .WIDTH         (WORD_BITS),
        .DEPTH         (CONTEXTS),
        .ADDRESS_WIDTH (ADDRESS_BITS)
    ) context_ram (
        .clock         (clock),
        .write_enable  (context_write_enable),
        .write_address (context_write_address[ADDRESS_BITS-1:0]),
        .write_data    (context_write_data),
        .read_enable   (grant || scan_active),
        .read_address  (context_read_address[ADDRESS_BITS-1:0]),
        .read_data     (context_read_data)
    );

    // ------------------------------------------------------------------------
    // Modify stage
    // ------------------------------------------------------------------------
    reg  [WORD_BITS-1:0]       write_word;
    reg  [WORD_BITS-1:0]       last_word;

    wire [1:0] port_index     = modify_source[1:0] - 2'd1;
    wire       from_command   = modify_source == 3'd0;
    wire [1:0] port_operation = port_request_operation[2*port_index +: 2];
    wire [3:0] port_status    = port_request_status[4*port_index +: 4];

    wire source_valid  = from_command ? queue_command_valid : port_request_valid[port_index];
    wire modify_active = modify_valid && source_valid;

    wire is_enqueue = from_command && !modify_move;
    wire is_send    = !from_command && port_operation == OPERATION_SEND_NEXT;
    wire is_retire  = !from_command && port_operation == OPERATION_RETIRE;
    wire is_rewind  = !from_command && port_operation == OPERATION_REWIND;

    wire [WORD_BITS-1:0] word = (modify_from_write && write_valid) ? write_word :
                                modify_from_last                   ? last_word  :
                                                                     context_read_data;

    wire [COUNT_BITS-1:0]      count      = word[COUNT_LSB +: COUNT_BITS];
    wire [DESCRIPTOR_BITS-1:0] head       = word[HEAD_LSB +: DESCRIPTOR_BITS];
    wire [DESCRIPTOR_BITS-1:0] tail       = word[TAIL_LSB +: DESCRIPTOR_BITS];
    wire [DESCRIPTOR_BITS-1:0] send       = word[SEND_LSB +: DESCRIPTOR_BITS];
    wire                       send_valid = word[SEND_VALID];
    wire                       send_last  = word[SEND_LAST];
    wire                       send_head  = word[SEND_HEAD];

    wire queue_empty  = count == {COUNT_BITS{1'b0}};
    wire queue_single = count == {{(COUNT_BITS-1){1'b0}}, 1'b1};

    reg                       found;
    reg                       last;
    reg                       chase_head;
    reg                       chase_send;
    reg  [DESCRIPTOR_BITS-1:0] pointer;
    reg  [COUNT_BITS-1:0]     count_after;
    reg  [DESCRIPTOR_BITS-1:0] new_head;
    reg  [DESCRIPTOR_BITS-1:0] new_tail;
    reg  [DESCRIPTOR_BITS-1:0] new_send;
    reg                       new_send_valid;
    reg                       new_send_last;
    reg                       new_send_head;

    // send_last and send_head record whether the send pointer equals the
    // tail or the head, so no pointer compare sits in the modify stage.
    always @* begin
        found          = 1'b0;
        last           = 1'b0;
        chase_head     = 1'b0;
        chase_send     = 1'b0;
        pointer        = head;
        count_after    = count;
        new_head       = head;
        new_tail       = tail;
        new_send       = send;
        new_send_valid = send_valid;
        new_send_last  = send_last;
        new_send_head  = send_head;

        if (is_enqueue) begin
            count_after   = count + 1'b1;
            new_tail      = queue_command_descriptor;
            new_send_last = !send_valid;
            if (queue_empty)
                new_head = queue_command_descriptor;
            if (!send_valid) begin
                new_send       = queue_command_descriptor;
                new_send_valid = 1'b1;
                new_send_head  = queue_empty;
            end
        end else if (modify_move || is_rewind) begin
            found          = is_rewind && !queue_empty;
            last           = is_rewind && queue_empty;
            new_send       = head;
            new_send_valid = !queue_empty;
            new_send_last  = queue_single;
            new_send_head  = 1'b1;
        end else if (is_send) begin
            pointer        = send;
            found          = send_valid;
            last           = !send_valid || send_last;
            chase_send     = send_valid && !send_last;
            new_send_valid = send_valid && !send_last;
            new_send_head  = 1'b0;
        end else if (is_retire) begin
            found = !queue_empty;
            last  = queue_empty || queue_single;
            if (!queue_empty) begin
                count_after = count - 1'b1;
                chase_head  = !queue_single;
                if (send_valid && send_head) begin
                    chase_send     = !queue_single;
                    new_send_valid = !queue_single;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Next-pointer RAM and descriptor store
    // ------------------------------------------------------------------------
    wire [DESCRIPTOR_BITS-1:0] next_read_data;
    wire [STORE_BITS-1:0]      store_read_data;
    reg                        walk_first;
    reg  [COUNT_BITS-1:0]      walk_remaining;
    reg  [DESCRIPTOR_BITS-1:0] walk_head;

    wire [DESCRIPTOR_BITS-1:0] walk_descriptor = walk_first ? walk_head : next_read_data;
    wire walk_read = walk_active && walk_remaining > 1;

    // The walk feeds each next pointer straight back as the following read
    // address to move one request per cycle. Both RAMs are read for every
    // operation in the modify stage, whether or not the word is used, to keep
    // the chase decision off the read enables.
    cell_sram_tp #(
        .WIDTH         (DESCRIPTOR_BITS),
        .DEPTH         (DESCRIPTORS),
        .ADDRESS_WIDTH (DESCRIPTOR_BITS)
    ) next_ram (
        .clock         (clock),
        .write_enable  (modify_active && is_enqueue && !queue_empty),
        .write_address (tail),
        .write_data    (queue_command_descriptor),
        .read_enable   (walk_read || modify_valid),
        .read_address  (walk_active ? walk_descriptor : pointer),
        .read_data     (next_read_data)
    );

    cell_sram_tp #(
        .WIDTH         (STORE_BITS),
        .DEPTH         (DESCRIPTORS),
        .ADDRESS_WIDTH (DESCRIPTOR_BITS)
    ) descriptor_store (
        .clock         (clock),
        .write_enable  (post_accept),
        .write_address (allocated),
        .write_data    ({post_tag, post_key, post_host_address, post_length, post_remote_address}),
        .read_enable   (modify_valid),
        .read_address  (pointer),
        .read_data     (store_read_data)
    );

    assign port_response_tag            = store_read_data[115:100];
    assign port_response_key            = store_read_data[99:68];
    assign port_response_host_address   = store_read_data[67:45];
    assign port_response_length         = store_read_data[44:32];
    assign port_response_remote_address = store_read_data[31:0];

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------
    reg                        write_chase_head;
    reg                        write_chase_send;
    reg                        write_enqueue;
    reg                        write_retire;
    reg  [3:0]                 write_status;
    reg  [COUNT_BITS-1:0]      write_count;
    reg  [DESCRIPTOR_BITS-1:0] write_descriptor;
    reg  [CONTEXT_BITS-1:0]    write_record_context;
    reg  [31:0]                write_cycle;

    wire [CONTEXT_BITS-1:0] target_context = modify_move ? queue_command_context : modify_context;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_valid              <= 1'b0;
            write_context            <= {CONTEXT_BITS{1'b0}};
            write_word               <= {WORD_BITS{1'b0}};
            write_chase_head         <= 1'b0;
            write_chase_send         <= 1'b0;
            write_enqueue            <= 1'b0;
            write_retire             <= 1'b0;
            write_status             <= 4'd0;
            write_count              <= {COUNT_BITS{1'b0}};
            write_descriptor         <= {DESCRIPTOR_BITS{1'b0}};
            write_record_context     <= {CONTEXT_BITS{1'b0}};
            write_cycle              <= 32'd0;
            port_response_valid      <= 4'd0;
            port_response_found      <= 1'b0;
            port_response_last       <= 1'b0;
            port_response_descriptor <= {DESCRIPTOR_BITS{1'b0}};
        end else begin
            write_valid         <= modify_active;
            write_enqueue       <= modify_active && is_enqueue;
            write_retire        <= modify_active && is_retire && found;
            port_response_valid <= (modify_active && !from_command) ? (4'b0001 << port_index) : 4'b0000;
            if (modify_active) begin
                write_context            <= target_context;
                write_word               <= {new_send_head, new_send_last, new_send_valid,
                                             new_send, new_tail, new_head, count_after};
                write_chase_head         <= chase_head;
                write_chase_send         <= chase_send;
                write_status             <= port_status;
                write_count              <= count_after;
                write_descriptor         <= is_enqueue ? queue_command_descriptor : pointer;
                write_record_context     <= modify_context;
                write_cycle              <= cycle;
                port_response_found      <= found;
                port_response_last       <= last;
                port_response_descriptor <= pointer;
            end
        end
    end

    // A chased pointer arrives from the next-pointer RAM in this stage, and
    // its head and tail flags are worked out here.
    wire [DESCRIPTOR_BITS-1:0] write_send   = write_word[SEND_LSB +: DESCRIPTOR_BITS];
    wire [DESCRIPTOR_BITS-1:0] write_tail   = write_word[TAIL_LSB +: DESCRIPTOR_BITS];
    wire                       next_is_tail = next_read_data == write_tail;
    wire                       next_is_send = next_read_data == write_send;

    wire final_send_head = write_chase_send ? write_chase_head :
                           write_chase_head ? write_word[SEND_VALID] && next_is_send :
                                              write_word[SEND_HEAD];
    wire final_send_last = write_chase_send ? next_is_tail : write_word[SEND_LAST];

    wire [WORD_BITS-1:0] final_word = {
        final_send_head,
        final_send_last,
        write_word[SEND_VALID],
        write_chase_send ? next_read_data : write_send,
        write_tail,
        write_chase_head ? next_read_data : write_word[HEAD_LSB +: DESCRIPTOR_BITS],
        write_word[COUNT_LSB +: COUNT_BITS]
    };

    // ------------------------------------------------------------------------
    // MOVE sequence and walk
    // ------------------------------------------------------------------------
    reg [CONTEXT_BITS-1:0] move_old;
    reg [CONTEXT_BITS-1:0] move_new;
    reg [31:0]             walk_cycle;

    wire move_distinct = move_old != move_new;

    assign queue_command_ready  = (modify_valid && from_command && !modify_move) || move_accept;
    assign port_request_ready   = (modify_valid && !from_command) ? (4'b0001 << port_index) : 4'b0000;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            move_accept    <= 1'b0;
            move_clear     <= 1'b0;
            move_old       <= {CONTEXT_BITS{1'b0}};
            move_new       <= {CONTEXT_BITS{1'b0}};
            walk_active    <= 1'b0;
            walk_first     <= 1'b0;
            walk_remaining <= {COUNT_BITS{1'b0}};
            walk_head      <= {DESCRIPTOR_BITS{1'b0}};
            walk_cycle     <= 32'd0;
        end else begin
            move_accept <= modify_active && modify_move;
            move_clear  <= move_accept;
            if (modify_active && modify_move) begin
                move_old       <= modify_context;
                move_new       <= queue_command_context;
                walk_active    <= !queue_empty;
                walk_first     <= 1'b1;
                walk_remaining <= count;
                walk_head      <= head;
                walk_cycle     <= cycle;
            end else if (walk_active) begin
                walk_first     <= 1'b0;
                walk_remaining <= walk_remaining - 1'b1;
                if (walk_remaining == {{(COUNT_BITS-1){1'b0}}, 1'b1})
                    walk_active <= 1'b0;
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            last_word <= {WORD_BITS{1'b0}};
        else if (write_valid)
            last_word <= final_word;
    end

    always @* begin
        if (init_active) begin
            context_write_enable  = 1'b1;
            context_write_address = init_index;
            context_write_data    = {WORD_BITS{1'b0}};
        end else if (move_clear) begin
            context_write_enable  = move_distinct;
            context_write_address = move_old;
            context_write_data    = {WORD_BITS{1'b0}};
        end else begin
            context_write_enable  = write_valid;
            context_write_address = write_context;
            context_write_data    = final_word;
        end
    end

    // ------------------------------------------------------------------------
    // Context status bits
    // ------------------------------------------------------------------------
    reg                    status_enable;
    reg [CONTEXT_BITS-1:0] status_context;
    reg                    status_nonempty;
    reg                    status_unsent;

    always @* begin
        status_enable   = 1'b0;
        status_context  = target_context;
        status_nonempty = 1'b0;
        status_unsent   = 1'b0;
        if (modify_active) begin
            status_enable   = 1'b1;
            status_nonempty = is_enqueue ? 1'b1 :
                              is_retire  ? !(queue_empty || queue_single) :
                                           !queue_empty;
            status_unsent   = new_send_valid;
        end else if (move_accept && move_distinct) begin
            status_enable  = 1'b1;
            status_context = move_old;
        end
    end

    // retire of the last request, in step with the status bit
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_emptied         <= 1'b0;
            queue_emptied_context <= {CONTEXT_BITS{1'b0}};
        end else begin
            queue_emptied         <= modify_active && is_retire && queue_single;
            queue_emptied_context <= target_context;
        end
    end

    // three-bit predecode, one flop enable per context
    wire [7:0]             select_low = 8'b00000001 << status_context[2:0];
    wire [7:0]             select_mid = 8'b00000001 << status_context[5:3];
    wire [HIGH_GROUPS-1:0] select_high;

    genvar group, context_number;
    generate
        for (group = 0; group < HIGH_GROUPS; group = group + 1) begin : high
            assign select_high[group] = status_enable && status_context[8:6] == group;
        end
        for (context_number = 0; context_number < CONTEXTS; context_number = context_number + 1) begin : status
            wire selected = select_low[context_number % 8]
                          & select_mid[(context_number / 8) % 8]
                          & select_high[context_number / 64];
            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    context_nonempty[context_number] <= 1'b0;
                    context_unsent[context_number]   <= 1'b0;
                end else if (selected) begin
                    context_nonempty[context_number] <= status_nonempty;
                    context_unsent[context_number]   <= status_unsent;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Done list and completions
    // ------------------------------------------------------------------------
    sram_fifo #(
        .WIDTH         (31),
        .DEPTH         (DESCRIPTORS),
        .ADDRESS_WIDTH (DESCRIPTOR_BITS)
    ) done_list (
        .clock         (clock),
        .reset_n       (reset_n),
        .enable        (1'b1),
        .clear         (1'b0),
        .push          (write_retire),
        .push_data     ({write_descriptor, port_response_tag, write_status}),
        .pop           (completion_accept),
        .head_valid    (done_head_valid),
        .head_data     (done_head),
        .full          (),
        .empty         (),
        .level         ()
    );

    assign completion_valid  = done_head_valid;

    // The free list head is always valid while credits are left.
    // verilator lint_off UNUSEDSIGNAL
    wire unused = free_head_valid;
    // verilator lint_on UNUSEDSIGNAL
    assign completion_tag    = done_head[19:4];
    assign completion_status = done_head[3:0];

    // ------------------------------------------------------------------------
    // Snapshot hold and scan
    // ------------------------------------------------------------------------
    reg                    scan_check;
    reg                    scan_final;
    reg [CONTEXT_BITS-1:0] scan_check_index;

    wire pipeline_idle = !modify_valid && !write_valid && !move_accept && !move_clear
                      && !walk_active && !init_active;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            hold_acknowledge <= 1'b0;
            scan_active      <= 1'b0;
            scan_index       <= {CONTEXT_BITS{1'b0}};
            scan_check       <= 1'b0;
            scan_final       <= 1'b0;
            scan_check_index <= {CONTEXT_BITS{1'b0}};
            snapshot_done    <= 1'b0;
        end else begin
            hold_acknowledge <= hold_request
                             && (hold_acknowledge || (pipeline_idle && !queue_command_valid));
            if (scan_active) begin
                scan_index <= scan_index + 1'b1;
                if (scan_index == LAST_CONTEXT)
                    scan_active <= 1'b0;
            end else if (snapshot_start && hold_acknowledge) begin
                scan_active <= 1'b1;
                scan_index  <= {CONTEXT_BITS{1'b0}};
            end
            scan_check       <= scan_active;
            scan_final       <= scan_active && scan_index == LAST_CONTEXT;
            scan_check_index <= scan_index;
            snapshot_done    <= scan_final;
        end
    end

    // ------------------------------------------------------------------------
    // Trace records
    // ------------------------------------------------------------------------
    wire [COUNT_BITS-1:0] scan_count = context_read_data[COUNT_LSB +: COUNT_BITS];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            trace_valid  <= 1'b0;
            trace_record <= 108'd0;
        end else begin
            trace_valid <= write_enqueue || write_retire || walk_active
                        || (scan_check && scan_count != 0);
            if (write_enqueue)
                trace_record <= {KIND_ENQUEUE, write_cycle, write_descriptor,
                                 write_record_context, write_count, 39'd0};
            else if (write_retire)
                trace_record <= {KIND_COMPLETE, write_cycle, write_descriptor,
                                 write_record_context, port_response_tag, write_status,
                                 write_count, 19'd0};
            else if (walk_active)
                trace_record <= {KIND_MOVE, walk_cycle, walk_descriptor, move_old, move_new, 42'd0};
            else if (scan_check && scan_count != 0)
                trace_record <= {KIND_SNAP_QUEUE, cycle, scan_check_index, scan_count, 50'd0};
        end
    end

endmodule
// verilator lint_on PINCONNECTEMPTY
