// ============================================================================
// context_pool.v : free FIFO, context table, idle scan, migration walk
// ============================================================================
`timescale 1ns/1ps
module context_pool #(
    parameter CONTEXTS     = 256,
    parameter CONTEXT_BITS = 9,
    parameter TIME_BITS    = 20
) (
    input  wire                      clock,
    input  wire                      reset_n,

    // ports, registers and timer
    input  wire [3:0]                port_up,
    input  wire [11:0]               port_cause,
    input  wire [3:0]                port_enable,
    input  wire [15:0]               idle_time,
    input  wire                      tick,
    input  wire [CONTEXTS-1:0]       context_nonempty,
    input  wire                      queue_emptied,
    input  wire [CONTEXT_BITS-1:0]   queue_emptied_context,

    // events from the packet pipelines
    input  wire [3:0]                context_event_valid,
    output wire [3:0]                context_event_ready,
    input  wire [7:0]                context_event_kind,
    input  wire [35:0]               context_event_context,
    input  wire [31:0]               context_event_generation,

    // allocation state seen by the commit stage
    output wire [CONTEXT_BITS-1:0]   free_head_context,
    output wire [7:0]                free_head_generation,
    output wire                      free_available,
    output wire [CONTEXT_BITS:0]     free_count,
    output reg  [3:0]                live,
    output wire [3:0]                port_live,
    output reg  [4*CONTEXT_BITS-1:0] bound_count,
    output reg  [31:0]               loss_epoch,
    output reg  [1:0]                chosen_port,
    output wire                      chosen_valid,
    input  wire                      choose_migrate,
    input  wire [1:0]                choose_old_port,

    // commit stage updates, applied at the end of the commit cycle
    input  wire                      free_pop,
    input  wire                      free_push,
    input  wire [CONTEXT_BITS-1:0]   free_push_context,
    input  wire [7:0]                free_push_generation,
    input  wire [3:0]                bound_increment,
    input  wire [3:0]                bound_decrement,
    input  wire                      link_update,
    input  wire [1:0]                link_port,
    input  wire                      link_up,

    // queue state of the context in the commit stage
    input  wire [CONTEXT_BITS-1:0]   check_context,
    output wire                      check_nonempty,

    // context table, pipeline side
    input  wire [CONTEXT_BITS-1:0]   context_read_address,
    output wire [54:0]               context_read_word,
    input  wire                      context_write,
    input  wire [CONTEXT_BITS-1:0]   context_write_address,
    input  wire [54:0]               context_write_word,
    input  wire                      activity_write,
    input  wire [CONTEXT_BITS-1:0]   activity_write_address,

    // operation requests to the pipeline
    output wire                      link_request,
    output wire [1:0]                link_request_port,
    output wire                      link_request_up,
    output wire [2:0]                link_request_cause,
    input  wire                      link_taken,
    output reg                       walk_request,
    output reg                       walk_request_free,
    output reg  [CONTEXT_BITS-1:0]   walk_request_context,
    output reg  [54:0]               walk_request_word,
    input  wire                      walk_taken,
    output wire                      event_request,
    output wire [1:0]                event_request_kind,
    output wire [1:0]                event_request_port,
    output wire [7:0]                event_request_generation,
    output wire [CONTEXT_BITS-1:0]   event_request_context,
    input  wire                      event_taken,
    output reg                       release_request,
    output reg  [CONTEXT_BITS-1:0]   release_request_context,
    output reg  [54:0]               release_request_word,
    input  wire                      release_taken,

    // snapshot access while the pipeline is held
    input  wire                      pause,
    input  wire                      snapshot_read,
    input  wire [CONTEXT_BITS-1:0]   snapshot_context,
    output wire [54:0]               snapshot_word,
    output wire                      snapshot_nonempty,
    input  wire                      free_peek,
    input  wire [CONTEXT_BITS-1:0]   free_peek_index,
    output wire [CONTEXT_BITS-1:0]   free_peek_context
);

    // ------------------------------------------------------------------------
    // Context word and states
    // ------------------------------------------------------------------------
    localparam STATE_CONNECTING = 3'd1;
    localparam STATE_ACTIVE     = 3'd2;
    localparam STATE_HALTING    = 3'd4;
    localparam STATE_FAILED     = 3'd5;

    localparam FIFO_BITS = clog2(CONTEXTS);

    function integer clog2;
        input integer value;
        integer       remaining;
        begin
            clog2     = 0;
            remaining = value - 1;
            while (remaining > 0) begin
                clog2     = clog2 + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    localparam [CONTEXT_BITS:0]   CONTEXT_COUNT = CONTEXTS[CONTEXT_BITS:0];
    localparam [CONTEXT_BITS-1:0] LAST_CONTEXT  = CONTEXT_COUNT[CONTEXT_BITS-1:0] - 1'b1;

    // ------------------------------------------------------------------------
    // Free FIFO
    // ------------------------------------------------------------------------
    // Contexts that were never bound leave in numeric order from a counter
    // ahead of the returned ones, so the FIFO needs no fill after reset.
    reg  [CONTEXT_BITS:0]   fresh_next;
    wire                    fresh_left = fresh_next < CONTEXT_COUNT;
    wire [FIFO_BITS:0]      returned_count;
    wire [CONTEXT_BITS+7:0] returned_head;

    assign free_head_context    = fresh_left ? fresh_next[CONTEXT_BITS-1:0]
                                             : returned_head[CONTEXT_BITS+7:8];
    assign free_head_generation = fresh_left ? 8'd0 : returned_head[7:0];
    assign free_count           = CONTEXT_COUNT - fresh_next
                                + {{(CONTEXT_BITS-FIFO_BITS){1'b0}}, returned_count};
    assign free_available       = fresh_left || returned_count != 0;

    wire [CONTEXT_BITS:0] fresh_count   = CONTEXT_COUNT - fresh_next;
    wire                  peek_returned = free_peek && {1'b0, free_peek_index} >= fresh_count;
    wire [FIFO_BITS-1:0]  peek_offset   = free_peek_index[FIFO_BITS-1:0] - fresh_count[FIFO_BITS-1:0];
    reg                   peek_fresh;
    reg  [CONTEXT_BITS-1:0] peek_fresh_context;

    assign free_peek_context = peek_fresh ? peek_fresh_context
                                          : returned_head[CONTEXT_BITS+7:8];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fresh_next         <= {(CONTEXT_BITS+1){1'b0}};
            peek_fresh         <= 1'b0;
            peek_fresh_context <= {CONTEXT_BITS{1'b0}};
        end else begin
            if (free_pop && fresh_left)
                fresh_next <= fresh_next + 1'b1;
            peek_fresh         <= !peek_returned;
            peek_fresh_context <= fresh_next[CONTEXT_BITS-1:0] + free_peek_index;
        end
    end

    binding_fifo #(
        .WIDTH         (CONTEXT_BITS + 8),
        .ADDRESS_WIDTH (FIFO_BITS)
    ) returned (
        .clock      (clock),
        .reset_n    (reset_n),
        .push       (free_push),
        .push_data  ({free_push_context, free_push_generation}),
        .pop        (free_pop && !fresh_left),
        .head_data  (returned_head),
        .count      (returned_count),
        .peek       (peek_returned),
        .peek_index (peek_offset)
    );

    // ------------------------------------------------------------------------
    // Ports: live state, bound counts, loss epochs, choice
    // ------------------------------------------------------------------------
    reg [CONTEXT_BITS-1:0] count_for_choice [0:3];
    reg [3:0]              better [0:3];
    reg [3:1]              winner;
    integer                p;
    integer                q;
    integer                port;

    // A migration chooses with its old port already counted down, so a
    // second set of counts one lower is kept to save a subtractor here.
    reg [4*CONTEXT_BITS-1:0] bound_below;

    always @(*) begin
        for (p = 0; p < 4; p = p + 1)
            count_for_choice[p] = choose_migrate && choose_old_port == p[1:0]
                                ? bound_below[CONTEXT_BITS*p +: CONTEXT_BITS]
                                : bound_count[CONTEXT_BITS*p +: CONTEXT_BITS];

        // lowest count, lowest port number on a tie
        for (p = 0; p < 4; p = p + 1)
            for (q = 0; q < 4; q = q + 1)
                if (p < q)
                    better[p][q] = count_for_choice[p] <= count_for_choice[q];
                else if (p > q)
                    better[p][q] = count_for_choice[p] < count_for_choice[q];
                else
                    better[p][q] = 1'b1;

        // port 0 wins when no other port does
        for (p = 1; p < 4; p = p + 1)
            winner[p] = live[p] && &(better[p] | ~live);
        chosen_port = {winner[2] | winner[3], winner[1] | winner[3]};
    end

    assign chosen_valid = |live;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            live        <= 4'b0000;
            bound_count <= {(4*CONTEXT_BITS){1'b0}};
            bound_below <= {4{{CONTEXT_BITS{1'b1}}}};
            loss_epoch  <= 32'd0;
        end else begin
            for (port = 0; port < 4; port = port + 1) begin
                bound_count[CONTEXT_BITS*port +: CONTEXT_BITS]
                    <= bound_count[CONTEXT_BITS*port +: CONTEXT_BITS]
                     + {{(CONTEXT_BITS-1){1'b0}}, bound_increment[port]}
                     - {{(CONTEXT_BITS-1){1'b0}}, bound_decrement[port]};
                bound_below[CONTEXT_BITS*port +: CONTEXT_BITS]
                    <= bound_below[CONTEXT_BITS*port +: CONTEXT_BITS]
                     + {{(CONTEXT_BITS-1){1'b0}}, bound_increment[port]}
                     - {{(CONTEXT_BITS-1){1'b0}}, bound_decrement[port]};
            end
            if (link_update) begin
                live[link_port] <= link_up;
                if (!link_up)
                    loss_epoch[8*link_port +: 8] <= loss_epoch[8*link_port +: 8] + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Link changes
    // ------------------------------------------------------------------------
    // A fall of a live port, or of one whose LINK up is in the pipeline, is
    // held as a loss until its LINK down commits, and the packet pipeline
    // sees the port down until then. A fall that ended before the LINK was
    // issued would otherwise clear the transport and keep the bindings.
    // One LINK operation is in the pipeline at a time, so live can be
    // compared with its target without counting operations in flight.
    wire [3:0] port_allowed = port_up & port_enable;
    reg  [3:0] loss_owed;
    reg        link_pending;
    reg  [1:0] pending_port;
    reg        pending_up;
    integer    owed_port;

    wire [3:0] rise_in_flight = {4{link_pending && pending_up}} & (4'b0001 << pending_port);
    wire [3:0] live_target    = port_allowed & ~loss_owed;
    wire [3:0] link_changed   = live_target ^ live;

    assign port_live = live_target;

    assign link_request       = |link_changed && !link_pending;
    assign link_request_port  = link_changed[0] ? 2'd0 : link_changed[1] ? 2'd1
                              : link_changed[2] ? 2'd2 : 2'd3;
    assign link_request_up    = live_target[link_request_port];
    assign link_request_cause = port_cause[3*link_request_port +: 3];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            link_pending <= 1'b0;
            pending_port <= 2'd0;
            pending_up   <= 1'b0;
            loss_owed    <= 4'b0000;
        end else begin
            if (link_taken) begin
                link_pending <= 1'b1;
                pending_port <= link_request_port;
                pending_up   <= link_request_up;
            end else if (link_update) begin
                link_pending <= 1'b0;
            end

            for (owed_port = 0; owed_port < 4; owed_port = owed_port + 1)
                if (link_update && !link_up && link_port == owed_port[1:0])
                    loss_owed[owed_port] <= 1'b0;
                else if (!port_allowed[owed_port] && (live[owed_port] || rise_in_flight[owed_port]))
                    loss_owed[owed_port] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Context events
    // ------------------------------------------------------------------------
    reg  [1:0] event_last;
    wire [1:0] event_first  = event_last + 2'd1;
    wire [1:0] event_second = event_last + 2'd2;
    wire [1:0] event_third  = event_last + 2'd3;

    assign event_request_port = context_event_valid[event_first]  ? event_first
                              : context_event_valid[event_second] ? event_second
                              : context_event_valid[event_third]  ? event_third
                              : event_last;
    assign event_request            = |context_event_valid;
    assign event_request_kind       = context_event_kind[2*event_request_port +: 2];
    assign event_request_context    = context_event_context[9*event_request_port +: CONTEXT_BITS];
    assign event_request_generation = context_event_generation[8*event_request_port +: 8];
    assign context_event_ready      = event_taken ? (4'b0001 << event_request_port) : 4'b0000;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            event_last <= 2'd3;
        else if (event_taken)
            event_last <= event_request_port;
    end

    // ------------------------------------------------------------------------
    // Context table
    // ------------------------------------------------------------------------
    // Two copies with the same writes. The pipeline reads its own copy by
    // operation, and the scan, walk and snapshot share the other.
    reg  [TIME_BITS-1:0]    now;
    wire [54:0]             walker_word_raw;
    wire [TIME_BITS-1:0]    activity_raw;
    wire [TIME_BITS-1:0]    seen_raw;
    reg                     clearing;
    reg  [CONTEXT_BITS-1:0] clear_address;
    reg                     judge_valid;
    reg                     judge_retry;
    reg  [CONTEXT_BITS-1:0] judge_context;
    reg  [54:0]             judge_word;
    reg                     judge_candidate;
    reg                     judge_failed;
    reg  [TIME_BITS-1:0]    judge_activity_age;
    reg  [TIME_BITS-1:0]    judge_seen_age;
    reg  [CONTEXT_BITS-1:0] walker_address;
    reg  [CONTEXT_BITS-1:0] walker_address_last;

    cell_sram_tp #(
        .WIDTH         (55),
        .DEPTH         (CONTEXTS),
        .ADDRESS_WIDTH (FIFO_BITS)
    ) pipeline_table (
        .clock         (clock),
        .write_enable  (context_write),
        .write_address (context_write_address[FIFO_BITS-1:0]),
        .write_data    (context_write_word),
        .read_enable   (1'b1),
        .read_address  (context_read_address[FIFO_BITS-1:0]),
        .read_data     (context_read_word)
    );

    cell_sram_tp #(
        .WIDTH         (55),
        .DEPTH         (CONTEXTS),
        .ADDRESS_WIDTH (FIFO_BITS)
    ) walker_table (
        .clock         (clock),
        .write_enable  (context_write),
        .write_address (context_write_address[FIFO_BITS-1:0]),
        .write_data    (context_write_word),
        .read_enable   (1'b1),
        .read_address  (walker_address[FIFO_BITS-1:0]),
        .read_data     (walker_word_raw)
    );

    // Microsecond of the last commit that showed work on the context, and of
    // the retire that emptied its queue. Each table has one writer, so
    // neither ever waits for the other.
    cell_sram_tp #(
        .WIDTH         (TIME_BITS),
        .DEPTH         (CONTEXTS),
        .ADDRESS_WIDTH (FIFO_BITS)
    ) activity_table (
        .clock         (clock),
        .write_enable  (activity_write),
        .write_address (activity_write_address[FIFO_BITS-1:0]),
        .write_data    (now),
        .read_enable   (1'b1),
        .read_address  (walker_address[FIFO_BITS-1:0]),
        .read_data     (activity_raw)
    );

    cell_sram_tp #(
        .WIDTH         (TIME_BITS),
        .DEPTH         (CONTEXTS),
        .ADDRESS_WIDTH (FIFO_BITS)
    ) seen_table (
        .clock         (clock),
        .write_enable  (clearing || queue_emptied),
        .write_address (clearing ? clear_address[FIFO_BITS-1:0] : queue_emptied_context[FIFO_BITS-1:0]),
        .write_data    (now),
        .read_enable   (1'b1),
        .read_address  (walker_address[FIFO_BITS-1:0]),
        .read_data     (seen_raw)
    );

    // The seen table is read for every context the scan visits, so it is
    // filled once after reset, before the first visit.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clearing      <= 1'b1;
            clear_address <= {CONTEXT_BITS{1'b0}};
        end else if (clearing) begin
            clear_address <= clear_address + 1'b1;
            if (clear_address == LAST_CONTEXT)
                clearing <= 1'b0;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            now <= {TIME_BITS{1'b0}};
        else if (tick)
            now <= now + 1'b1;
    end

    // ------------------------------------------------------------------------
    // Queue state multiplexers
    // ------------------------------------------------------------------------
    // Context numbers carry CONTEXT_BITS, the tables only as many as CONTEXTS
    // needs, so the top bit is unused at 256 contexts.
    // verilator lint_off UNUSEDSIGNAL
    wire unused_context_bits = &{check_context, context_read_address};
    // verilator lint_on UNUSEDSIGNAL

    assign check_nonempty    = context_nonempty[check_context[FIFO_BITS-1:0]];
    wire   walker_nonempty   = context_nonempty[walker_address_last[FIFO_BITS-1:0]];
    assign snapshot_nonempty = walker_nonempty;

    // ------------------------------------------------------------------------
    // Walker port: snapshot, migration walk, idle scan
    // ------------------------------------------------------------------------
    // A read of a word written in the same cycle is undefined in the cell,
    // so the walk and the scan read such a context again.
    reg                     walker_read_valid;
    reg                     walker_collided;
    reg                     ever_bound;
    reg                     walk_active;
    reg                     walk_wanted;
    reg                     walk_owned;
    reg                     scan_owned;
    reg  [CONTEXT_BITS-1:0] walk_next;
    reg  [CONTEXT_BITS-1:0] scan_next;

    wire [54:0] walker_word = ever_bound ? walker_word_raw : 55'd0;

    assign snapshot_word = walker_word;

    wire [2:0] walker_state = walker_word[2:0];
    wire [1:0] walker_port  = walker_word[12:11];
    wire [7:0] walker_epoch = walker_word[32:25];

    wire walker_state_bound   = walker_state == STATE_CONNECTING
                             || walker_state == STATE_ACTIVE
                             || walker_state == STATE_FAILED;
    wire walker_state_halting = walker_state == STATE_HALTING;
    wire walker_marked        = walker_epoch
                             != loss_epoch[8*walker_port +: 8];
    wire walker_usable        = walker_read_valid && !walker_collided;

    wire walk_turn = !pause && walk_active && |live;
    wire scan_turn = !pause && !walk_active && !clearing;

    always @(*) begin
        if (pause)
            walker_address = snapshot_context;
        else if (walk_active)
            walker_address = walk_next;
        else
            walker_address = scan_next;
    end

    wire write_collision = (context_write && context_write_address == walker_address)
                        || (activity_write && activity_write_address == walker_address)
                        || (queue_emptied && queue_emptied_context == walker_address);

    // migration walk evaluation
    wire walk_evaluate = walk_owned && walker_usable;
    wire walk_action   = ever_bound && walker_marked
                      && (walker_state_bound || walker_state_halting);
    wire walk_stall    = walk_owned && (!walker_usable || (walk_action && walk_request));
    wire walk_last     = walk_evaluate && !walk_stall && walker_address_last == LAST_CONTEXT;

    // Idle scan, judged one cycle after the read so the block RAM output
    // feeds only the two age subtractions before a register. A failed
    // context is released again without waiting for the idle time.
    // Stamps count whole microseconds, so an age must exceed the idle time
    // for a whole idle time to have passed since the stamped event.

    wire [TIME_BITS-1:0] idle_limit   = {{(TIME_BITS-16){1'b0}}, idle_time};
    wire                 scan_active  = ever_bound && walker_state == STATE_ACTIVE;
    wire                 scan_expired = (judge_candidate && judge_activity_age > idle_limit
                                      && judge_seen_age > idle_limit) || judge_failed;
    wire                 scan_stall   = judge_valid && (judge_retry || (scan_expired && release_request));

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            judge_valid        <= 1'b0;
            judge_retry        <= 1'b0;
            judge_context      <= {CONTEXT_BITS{1'b0}};
            judge_word         <= 55'd0;
            judge_candidate    <= 1'b0;
            judge_failed       <= 1'b0;
            judge_activity_age <= {TIME_BITS{1'b0}};
            judge_seen_age     <= {TIME_BITS{1'b0}};
        end else begin
            judge_valid        <= scan_owned && !scan_stall;
            // the stamp of a queue emptied now lands one cycle after this read
            judge_retry        <= !walker_usable || (queue_emptied && queue_emptied_context == walker_address_last);
            judge_context      <= walker_address_last;
            judge_word         <= walker_word;
            judge_candidate    <= scan_active && !walker_nonempty && !walker_marked;
            judge_failed       <= ever_bound && walker_state == STATE_FAILED && !walker_nonempty
                               && !walker_marked;
            judge_activity_age <= now - activity_raw;
            judge_seen_age     <= now - seen_raw;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            walker_read_valid    <= 1'b0;
            walker_collided      <= 1'b0;
            ever_bound           <= 1'b0;
            walker_address_last  <= {CONTEXT_BITS{1'b0}};
            walk_active          <= 1'b0;
            walk_wanted          <= 1'b0;
            walk_owned           <= 1'b0;
            scan_owned           <= 1'b0;
            walk_next            <= {CONTEXT_BITS{1'b0}};
            scan_next            <= {CONTEXT_BITS{1'b0}};
            walk_request         <= 1'b0;
            walk_request_free    <= 1'b0;
            walk_request_context <= {CONTEXT_BITS{1'b0}};
            walk_request_word    <= 55'd0;
            release_request         <= 1'b0;
            release_request_context <= {CONTEXT_BITS{1'b0}};
            release_request_word    <= 55'd0;
        end else begin
            walker_read_valid   <= pause ? snapshot_read : (walk_turn || scan_turn);
            walker_collided     <= write_collision;
            ever_bound          <= {1'b0, walker_address} < fresh_next;
            walker_address_last <= walker_address;
            walk_owned          <= walk_turn && !walk_last && !walk_stall;
            scan_owned          <= scan_turn && !scan_stall;

            // every port change may leave marked contexts behind
            if (link_update)
                walk_wanted <= 1'b1;
            else if (!walk_active && walk_wanted && |live && !pause)
                walk_wanted <= 1'b0;

            if (!walk_active && walk_wanted && |live && !pause && !link_update) begin
                walk_active <= 1'b1;
                walk_next   <= {CONTEXT_BITS{1'b0}};
            end else if (walk_active && ~|live) begin
                walk_active <= 1'b0;
                walk_wanted <= 1'b1;
            end else begin
                if (walk_last)
                    walk_active <= 1'b0;
                if (walk_stall)
                    walk_next <= walker_address_last;
                else if (walk_turn && walk_next != LAST_CONTEXT)
                    walk_next <= walk_next + 1'b1;
            end

            if (walk_taken)
                walk_request <= 1'b0;
            if (walk_evaluate && walk_action && !walk_request) begin
                walk_request         <= 1'b1;
                walk_request_free    <= walker_state_halting;
                walk_request_context <= walker_address_last;
                walk_request_word    <= walker_word;
            end

            if (scan_stall)
                scan_next <= judge_context;
            else if (scan_turn)
                scan_next <= scan_next == LAST_CONTEXT ? {CONTEXT_BITS{1'b0}}
                                                       : scan_next + 1'b1;

            if (release_taken)
                release_request <= 1'b0;
            if (judge_valid && !judge_retry && scan_expired && !release_request) begin
                release_request         <= 1'b1;
                release_request_context <= judge_context;
                release_request_word    <= judge_word;
            end
        end
    end

endmodule
