// ============================================================================
// trace_capture.v : trace trigger, record merge and buffer
// ============================================================================
`timescale 1ns/1ps
// FIFO flags that the unit has no use for are left open.
// verilator lint_off PINCONNECTEMPTY
module trace_capture (
    input  wire         clock,
    input  wire         reset_n,
    input  wire [31:0]  cycle,

    input  wire         binding_trace_valid,
    input  wire [107:0] binding_trace_record,
    input  wire         queue_trace_valid,
    input  wire [107:0] queue_trace_record,
    input  wire         host_trace_valid,
    input  wire [107:0] host_trace_record,
    input  wire [3:0]   port_trace_valid,
    input  wire [431:0] port_trace_record,

    input  wire         capture_arm,
    input  wire         capture_force,
    input  wire [5:0]   capture_class_mask,
    input  wire [1:0]   capture_trigger_source,
    input  wire [4:0]   capture_trigger_kind,
    input  wire         trigger_in,
    output reg          snapshot_request,
    output wire [31:0]  capture_count,
    output reg  [12:0]  capture_peak,
    output reg          capture_triggered,
    output wire         capture_full,
    output reg          capture_snapshot,
    output wire [31:0]  capture_lost,
    output wire [12:0]  trace_unread,

    input  wire         trace_read_request,
    input  wire [12:0]  trace_read_count,
    output reg          trace_read_valid,
    input  wire         trace_read_ready,
    output reg  [107:0] trace_read_data
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam SOURCES      = 7;
    localparam LOW_SOURCES  = 5;
    localparam RECORD_BITS  = 108;
    localparam FIFO_DEPTH   = 16;
    localparam FIFO_ADDRESS = 4;

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_ARMED   = 2'd1;
    localparam [1:0] STATE_CAPTURE = 2'd2;
    localparam [1:0] STATE_DRAIN   = 2'd3;

    localparam [1:0] TRIGGER_ON_ARM   = 2'd0;
    localparam [1:0] TRIGGER_KIND     = 2'd2;
    localparam [1:0] TRIGGER_EXTERNAL = 2'd3;

    localparam [4:0] KIND_SNAP_BEGIN = 5'h10;
    localparam [4:0] KIND_SNAP_QUEUE = 5'h14;
    localparam [4:0] KIND_SNAP_END   = 5'h16;
    localparam [4:0] KIND_LOST     = 5'h1E;
    localparam [4:0] KIND_TRIGGER  = 5'h1F;

    localparam [12:0] BUFFER_RECORDS = 13'd4096;
    localparam [4:0]  LOST_SPACING   = 5'd16;

    // ------------------------------------------------------------------------
    // Sources and classes
    // ------------------------------------------------------------------------
    wire [SOURCES-1:0]             source_valid  = {port_trace_valid, host_trace_valid,
                                                    queue_trace_valid, binding_trace_valid};
    wire [SOURCES*5-1:0]           source_kind   = {port_trace_record[431:427], port_trace_record[323:319],
                                                    port_trace_record[215:211], port_trace_record[107:103],
                                                    host_trace_record[107:103], queue_trace_record[107:103],
                                                    binding_trace_record[107:103]};

    // classes follow the mask bits, kinds outside every class are always kept
    function class_enabled;
        input [4:0] kind;
        input [5:0] mask;
        begin
            if (kind >= 5'h01 && kind <= 5'h07)
                class_enabled = mask[0];
            else if (kind >= 5'h08 && kind <= 5'h0A)
                class_enabled = mask[1];
            else if (kind == 5'h0B)
                class_enabled = mask[2];
            else if (kind == 5'h0C)
                class_enabled = mask[3];
            else if (kind == 5'h0D)
                class_enabled = mask[4];
            else if (kind == 5'h0E)
                class_enabled = mask[5];
            else
                class_enabled = 1'b1;
        end
    endfunction

    wire [SOURCES-1:0] source_kept;
    wire [SOURCES-1:0] source_match;
    wire               kind_seen = |source_match;

    genvar source;
    generate
        for (source = 0; source < SOURCES; source = source + 1) begin : classify
            wire [4:0] kind = source_kind[source*5 +: 5];
            assign source_kept[source]  = source_valid[source] && class_enabled(kind, capture_class_mask);
            assign source_match[source] = source_valid[source] && kind == capture_trigger_kind;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Arm, trigger and capture state
    // ------------------------------------------------------------------------
    reg  [1:0]  state;
    reg         arm_previous;
    reg         start;
    reg         read_start;
    reg  [12:0] read_request_count;
    wire        drained;
    wire        full;
    wire        read_busy;

    wire trigger_fire = state == STATE_ARMED && !start && capture_arm
                     && (capture_force
                         || capture_trigger_source == TRIGGER_ON_ARM
                         || (capture_trigger_source == TRIGGER_KIND && kind_seen)
                         || (capture_trigger_source == TRIGGER_EXTERNAL && trigger_in));

    wire accepting = (state == STATE_CAPTURE && !start) || trigger_fire;

    wire snapshot_end = binding_trace_valid && binding_trace_record[107:103] == KIND_SNAP_END;

    // A capture keeps no record of a snapshot that was under way at its
    // trigger. Its own snapshot begins with the first SNAP_BEGIN presented
    // after the snapshot unit has seen the request, two cycles after the
    // trigger.
    reg  snapshot_requested;
    reg  snapshot_own;
    wire [4:0] binding_kind    = binding_trace_record[107:103];
    wire       own_begin       = binding_trace_valid && binding_kind == KIND_SNAP_BEGIN && snapshot_requested;
    wire       stale_window    = trigger_fire || (capture_snapshot && !snapshot_own);
    wire       stale_binding   = stale_window && binding_kind >= KIND_SNAP_BEGIN && binding_kind <= KIND_SNAP_END
                              && !own_begin;
    wire       stale_queue     = stale_window && queue_trace_record[107:103] == KIND_SNAP_QUEUE && !own_begin;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state              <= STATE_IDLE;
            arm_previous       <= 1'b0;
            start              <= 1'b0;
            capture_triggered  <= 1'b0;
            capture_snapshot   <= 1'b0;
            snapshot_request   <= 1'b0;
            snapshot_requested <= 1'b0;
            snapshot_own       <= 1'b0;
            read_start         <= 1'b0;
            read_request_count <= 13'd0;
        end else begin
            arm_previous     <= capture_arm;
            start            <= capture_arm && !arm_previous;
            snapshot_request <= trigger_fire;
            read_start       <= trace_read_request;
            if (trace_read_request)
                read_request_count <= trace_read_count;

            if (start) begin
                state             <= STATE_ARMED;
                capture_triggered <= 1'b0;
            end else begin
                case (state)
                    STATE_ARMED:
                        if (!capture_arm)
                            state <= STATE_IDLE;
                        else if (trigger_fire) begin
                            state             <= STATE_CAPTURE;
                            capture_triggered <= 1'b1;
                        end
                    STATE_CAPTURE:
                        if (full)
                            state <= STATE_IDLE;
                        else if (!capture_arm)
                            state <= STATE_DRAIN;
                    STATE_DRAIN:
                        if (full || drained)
                            state <= STATE_IDLE;
                    default:
                        state <= STATE_IDLE;
                endcase
            end

            if (trigger_fire)
                capture_snapshot <= 1'b1;
            else if (start || (snapshot_end && snapshot_own))
                capture_snapshot <= 1'b0;

            if (trigger_fire || start) begin
                snapshot_requested <= 1'b0;
                snapshot_own       <= 1'b0;
            end else begin
                if (snapshot_request)
                    snapshot_requested <= 1'b1;
                if (own_begin)
                    snapshot_own <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer clock gate
    // ------------------------------------------------------------------------
    // Every register below loads only while buffer_enable is high, so the
    // pass-through gate of the FPGA changes nothing.
    wire buffer_enable = state != STATE_IDLE || start || read_start || read_busy;
    wire buffer_clock;

    cell_clock_gate buffer_gate (
        .clock       (clock),
        .enable      (buffer_enable),
        .test_enable (1'b0),
        .gated_clock (buffer_clock)
    );

    // ------------------------------------------------------------------------
    // Source FIFOs and holding registers
    // ------------------------------------------------------------------------
    wire [SOURCES-1:0] push = accepting ? source_kept & ~{{(SOURCES-2){1'b0}}, stale_queue, stale_binding}
                                        : {SOURCES{1'b0}};

    wire                   binding_full, binding_empty, binding_valid;
    wire                   queue_full, queue_empty, queue_valid;
    wire [RECORD_BITS-1:0] binding_head, queue_head;
    wire                   binding_pop, queue_pop, low_pop;
    wire                   low_full, low_empty, low_valid;
    wire [RECORD_BITS-1:0] low_head;

    sram_fifo #(
        .WIDTH         (RECORD_BITS),
        .DEPTH         (FIFO_DEPTH),
        .ADDRESS_WIDTH (FIFO_ADDRESS)
    ) binding_fifo (
        .clock         (buffer_clock),
        .reset_n       (reset_n),
        .enable        (buffer_enable),
        .clear         (start),
        .push          (push[0]),
        .push_data     (binding_trace_record),
        .pop           (binding_pop),
        .head_valid    (binding_valid),
        .head_data     (binding_head),
        .full          (binding_full),
        .empty         (binding_empty),
        .level         ()
    );

    sram_fifo #(
        .WIDTH         (RECORD_BITS),
        .DEPTH         (FIFO_DEPTH),
        .ADDRESS_WIDTH (FIFO_ADDRESS)
    ) queue_fifo (
        .clock         (buffer_clock),
        .reset_n       (reset_n),
        .enable        (buffer_enable),
        .clear         (start),
        .push          (push[1]),
        .push_data     (queue_trace_record),
        .pop           (queue_pop),
        .head_valid    (queue_valid),
        .head_data     (queue_head),
        .full          (queue_full),
        .empty         (queue_empty),
        .level         ()
    );

    // host interface and ports 0 to 3, one record each, taken in turn into
    // the low FIFO
    reg  [LOW_SOURCES-1:0]             held;
    reg  [LOW_SOURCES*RECORD_BITS-1:0] held_record;
    reg  [2:0]                         low_turn;
    reg  [2:0]                         low_pick;
    reg  [2:0]                         low_offset;
    reg                                low_found;
    integer                            step;

    wire [LOW_SOURCES-1:0]             low_push   = push[SOURCES-1:2];
    wire [LOW_SOURCES*RECORD_BITS-1:0] low_input  = {port_trace_record, host_trace_record};
    wire                               low_move   = low_found && !low_full;
    wire [LOW_SOURCES-1:0]             low_popped = low_move ? (5'b00001 << low_pick) : 5'b00000;

    always @* begin
        low_found  = 1'b0;
        low_pick   = 3'd0;
        low_offset = low_turn;
        for (step = 0; step < LOW_SOURCES; step = step + 1) begin
            if (!low_found && held[low_offset]) begin
                low_found = 1'b1;
                low_pick  = low_offset;
            end
            low_offset = (low_offset == LOW_SOURCES - 1) ? 3'd0 : low_offset + 3'd1;
        end
    end

    wire [RECORD_BITS-1:0] low_record = held_record[low_pick*RECORD_BITS +: RECORD_BITS];

    sram_fifo #(
        .WIDTH         (RECORD_BITS),
        .DEPTH         (FIFO_DEPTH),
        .ADDRESS_WIDTH (FIFO_ADDRESS)
    ) low_fifo (
        .clock         (buffer_clock),
        .reset_n       (reset_n),
        .enable        (buffer_enable),
        .clear         (start),
        .push          (low_move),
        .push_data     (low_record),
        .pop           (low_pop),
        .head_valid    (low_valid),
        .head_data     (low_head),
        .full          (low_full),
        .empty         (low_empty),
        .level         ()
    );

    genvar low;
    generate
        for (low = 0; low < LOW_SOURCES; low = low + 1) begin : holding
            always @(posedge buffer_clock or negedge reset_n) begin
                if (!reset_n) begin
                    held[low]                                    <= 1'b0;
                    held_record[low*RECORD_BITS +: RECORD_BITS] <= {RECORD_BITS{1'b0}};
                end else if (buffer_enable) begin
                    if (start) begin
                        held[low] <= 1'b0;
                    end else if (low_push[low] && (!held[low] || low_popped[low])) begin
                        held[low]                                    <= 1'b1;
                        held_record[low*RECORD_BITS +: RECORD_BITS] <= low_input[low*RECORD_BITS +: RECORD_BITS];
                    end else if (low_popped[low]) begin
                        held[low] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    always @(posedge buffer_clock or negedge reset_n) begin
        if (!reset_n)
            low_turn <= 3'd0;
        else if (buffer_enable) begin
            if (start)
                low_turn <= 3'd0;
            else if (low_move)
                low_turn <= (low_pick == LOW_SOURCES - 1) ? 3'd0 : low_pick + 3'd1;
        end
    end

    wire [SOURCES-1:0] lost_now = {low_push & held & ~low_popped,
                                   push[1] && queue_full,
                                   push[0] && binding_full};

    // ------------------------------------------------------------------------
    // Lost count and trigger record
    // ------------------------------------------------------------------------
    reg  [SOURCES-1:0] lost_flags;
    reg  [31:0]        lost_pending;
    reg  [31:0]        lost_total;
    reg                trigger_pending;
    reg  [31:0]        trigger_cycle;
    reg  [1:0]         trigger_source;
    wire               write_lost;
    wire               write_trigger;

    reg [2:0] lost_added;
    integer   bit_index;

    always @* begin
        lost_added = 3'd0;
        for (bit_index = 0; bit_index < SOURCES; bit_index = bit_index + 1)
            lost_added = lost_added + {2'd0, lost_flags[bit_index]};
    end

    wire [32:0] pending_sum = {1'b0, lost_pending} + {30'd0, lost_added};
    wire [32:0] total_sum   = {1'b0, lost_total} + {30'd0, lost_added};

    assign capture_lost = lost_total;

    always @(posedge buffer_clock or negedge reset_n) begin
        if (!reset_n) begin
            lost_flags      <= {SOURCES{1'b0}};
            lost_pending    <= 32'd0;
            lost_total      <= 32'd0;
            trigger_pending <= 1'b0;
            trigger_cycle   <= 32'd0;
            trigger_source  <= 2'd0;
        end else if (buffer_enable) begin
            if (start) begin
                lost_flags      <= {SOURCES{1'b0}};
                lost_pending    <= 32'd0;
                lost_total      <= 32'd0;
                trigger_pending <= 1'b0;
            end else begin
                lost_flags   <= lost_now;
                lost_pending <= write_lost      ? {29'd0, lost_added} :
                                pending_sum[32] ? 32'hFFFFFFFF        : pending_sum[31:0];
                lost_total   <= total_sum[32]   ? 32'hFFFFFFFF : total_sum[31:0];
                if (trigger_fire) begin
                    trigger_pending <= 1'b1;
                    trigger_cycle   <= cycle;
                    trigger_source  <= capture_trigger_source;
                end else if (write_trigger) begin
                    trigger_pending <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring occupancy
    // ------------------------------------------------------------------------
    // Both pointers count modulo 8,192, twice the ring, so a full ring and an
    // empty one differ. The capture ends only when 4,096 records are unread.
    // The unread count is kept in its own register, not taken as the pointer
    // difference, to keep a subtractor off the merge path.
    reg  [31:0] write_count;
    reg  [12:0] read_pointer;
    reg  [12:0] unread;
    reg         filled;

    assign full          = unread == BUFFER_RECORDS;
    assign capture_full  = filled;
    assign capture_count = write_count;
    assign trace_unread  = unread;

    always @(posedge buffer_clock or negedge reset_n) begin
        if (!reset_n) begin
            filled       <= 1'b0;
            capture_peak <= 13'd0;
        end else if (buffer_enable) begin
            if (start) begin
                filled       <= 1'b0;
                capture_peak <= 13'd0;
            end else begin
                if ((state == STATE_CAPTURE || state == STATE_DRAIN) && full)
                    filled <= 1'b1;
                if (unread > capture_peak)
                    capture_peak <= unread;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Merge, two records per cycle
    // ------------------------------------------------------------------------
    reg  [4:0]  lost_spacing;

    assign drained       = binding_empty && queue_empty && low_empty && held == {LOW_SOURCES{1'b0}}
                        && !trigger_pending && lost_pending == 32'd0
                        && lost_flags == {SOURCES{1'b0}};

    wire merging   = (state == STATE_CAPTURE || state == STATE_DRAIN) && !start && !full;
    wire two_slots = unread < BUFFER_RECORDS - 13'd1;

    // A waiting LOST record never goes ahead of the binding core or the
    // queues, which present at most one record a cycle each and so always
    // find a slot. It goes ahead of the host and port records once
    // LOST_SPACING records have been written since the previous one, and
    // ahead of everything in the last two slots.
    wire lost_waiting    = lost_pending != 32'd0;
    wire lost_closing    = lost_waiting && unread >= BUFFER_RECORDS - 13'd2;
    wire lost_spaced     = lost_waiting && lost_spacing == LOST_SPACING && !lost_closing;
    wire special_first   = trigger_pending || lost_closing;
    wire special_spaced  = !trigger_pending && lost_spaced;
    wire special_relaxed = !trigger_pending && lost_waiting && !lost_closing && !lost_spaced;

    wire [RECORD_BITS-1:0] special_record = trigger_pending
        ? {KIND_TRIGGER, trigger_cycle, 69'd0, trigger_source}
        : {KIND_LOST, cycle, 39'd0, lost_pending};

    // order: TRIGGER or closing LOST, binding core, queues, spaced LOST,
    // host and ports, relaxed LOST
    wire [5:0] order      = merging ? {special_relaxed, low_valid, special_spaced, queue_valid, binding_valid,
                                       special_first}
                                    : 6'b000000;
    wire [5:0] first      = order & (~order + 6'd1);
    wire [5:0] remaining  = order & ~first;
    wire [5:0] second_any = remaining & (~remaining + 6'd1);
    wire [5:0] second     = two_slots ? second_any : 6'b000000;

    // one-hot over special, binding, queue, low
    wire [3:0] first_source  = {first[4],  first[2],  first[1],  first[0]  | first[3]  | first[5]};
    wire [3:0] second_source = {second[4], second[2], second[1], second[0] | second[3] | second[5]};
    wire [3:0] taken         = first_source | second_source;

    wire write_first  = first != 6'b000000;
    wire write_second = second != 6'b000000;

    assign binding_pop   = taken[1];
    assign queue_pop     = taken[2];
    assign low_pop       = taken[3];
    assign write_trigger = taken[0] && trigger_pending;
    assign write_lost    = taken[0] && !trigger_pending;

    // record n goes to the even banks when n is even
    wire       odd_start   = write_count[0];
    wire [3:0] even_source = odd_start ? second_source : first_source;
    wire [3:0] odd_source  = odd_start ? first_source  : second_source;
    wire       even_write  = odd_start ? write_second  : write_first;
    wire       odd_write   = odd_start ? write_first   : write_second;
    wire [11:1] even_index = write_count[11:1] + {10'd0, odd_start};
    wire [11:1] odd_index  = write_count[11:1];

    function [RECORD_BITS-1:0] select_record;
        input [3:0]             choice;
        input [RECORD_BITS-1:0] special, binding, queue, low_value;
        begin
            select_record = ({RECORD_BITS{choice[0]}} & special)
                          | ({RECORD_BITS{choice[1]}} & binding)
                          | ({RECORD_BITS{choice[2]}} & queue)
                          | ({RECORD_BITS{choice[3]}} & low_value);
        end
    endfunction

    wire [RECORD_BITS-1:0] even_record = select_record(even_source, special_record, binding_head,
                                                       queue_head, low_head);
    wire [RECORD_BITS-1:0] odd_record  = select_record(odd_source, special_record, binding_head,
                                                       queue_head, low_head);

    wire [1:0] written = {1'b0, write_first} + {1'b0, write_second};

    always @(posedge buffer_clock or negedge reset_n) begin
        if (!reset_n) begin
            write_count  <= 32'd0;
            lost_spacing <= 5'd0;
        end else if (buffer_enable) begin
            if (start) begin
                write_count  <= 32'd0;
                lost_spacing <= 5'd0;
            end else begin
                write_count <= write_count + {30'd0, written};
                if (write_lost)
                    lost_spacing <= 5'd0;
                else if (lost_spacing < LOST_SPACING - 5'd1)
                    lost_spacing <= lost_spacing + {3'd0, written};
                else if (written != 2'd0)
                    lost_spacing <= LOST_SPACING;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Trace ring, even and odd records, four banks of 1,024
    // ------------------------------------------------------------------------
    reg  [12:0]              read_remaining;
    reg                      fetch_pending;
    reg                      fetch_zero;
    reg  [1:0]               fetch_bank;
    wire [4*RECORD_BITS-1:0] bank_data;

    wire fetch = buffer_enable && !start && read_remaining != 13'd0 && !fetch_pending
              && (!trace_read_valid || trace_read_ready);

    // bank {parity, half}, row index[10:1]
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : buffer_bank
            wire        odd_bank = bank >= 2;
            wire        half     = bank[0];
            wire [11:1] index    = odd_bank ? odd_index : even_index;
            cell_sram_tp #(
                .WIDTH         (RECORD_BITS),
                .DEPTH         (1024),
                .ADDRESS_WIDTH (10)
            ) records (
                .clock         (buffer_clock),
                .write_enable  (buffer_enable && (odd_bank ? odd_write : even_write) && index[11] == half),
                .write_address (index[10:1]),
                .write_data    (odd_bank ? odd_record : even_record),
                .read_enable   (fetch),
                .read_address  (read_pointer[10:1]),
                .read_data     (bank_data[bank*RECORD_BITS +: RECORD_BITS])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Readback
    // ------------------------------------------------------------------------
    assign read_busy = read_remaining != 13'd0 || fetch_pending || trace_read_valid;

    // A fetch with no record unread returns zero, a record of kind 0, and
    // leaves the read pointer where it is, so it never passes a slot that
    // the merge has yet to fill.
    wire freed = fetch && unread != 13'd0;

    always @(posedge buffer_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer     <= 13'd0;
            unread           <= 13'd0;
            read_remaining   <= 13'd0;
            fetch_pending    <= 1'b0;
            fetch_zero       <= 1'b0;
            fetch_bank       <= 2'd0;
            trace_read_valid <= 1'b0;
            trace_read_data  <= {RECORD_BITS{1'b0}};
        end else if (buffer_enable) begin
            if (start) begin
                read_pointer     <= 13'd0;
                unread           <= 13'd0;
                read_remaining   <= 13'd0;
                fetch_pending    <= 1'b0;
                trace_read_valid <= 1'b0;
            end else begin
                if (read_start)
                    read_remaining <= read_request_count;
                else if (fetch)
                    read_remaining <= read_remaining - 13'd1;

                unread        <= unread + {11'd0, written} - {12'd0, freed};
                fetch_pending <= fetch;
                if (fetch) begin
                    if (freed)
                        read_pointer <= read_pointer + 13'd1;
                    fetch_zero <= !freed;
                    fetch_bank <= {read_pointer[0], read_pointer[11]};
                end

                if (fetch_pending) begin
                    trace_read_valid <= 1'b1;
                    trace_read_data  <= fetch_zero ? {RECORD_BITS{1'b0}}
                                                   : bank_data[fetch_bank*RECORD_BITS +: RECORD_BITS];
                end else if (trace_read_ready) begin
                    trace_read_valid <= 1'b0;
                end
            end
        end
    end

endmodule
// verilator lint_on PINCONNECTEMPTY
