// ============================================================================
// memory_subsystem.v : host memory in two interleaved SDR SDRAMs
// ============================================================================
module memory_subsystem #(
    parameter POWER_UP_CYCLES          = 20000,
    parameter REFRESH_INTERVAL         = 760,
    parameter COMPLETION_ADDRESS_WIDTH = 9,
    parameter PENDING_ADDRESS_WIDTH    = 4
) (
    input  wire         core_clock,
    input  wire         core_reset_n,
    input  wire         core_close,
    input  wire         sdram_clock,
    input  wire         sdram_clock_out,
    input  wire         sdram_reset_n,
    input  wire         sdram_crossing_reset_n,
    input  wire         sdram_park,

    // engine memory port
    input  wire         memory_request_valid,
    output wire         memory_request_ready,
    input  wire         memory_request_write,
    input  wire [22:0]  memory_request_address,
    input  wire [2:0]   memory_request_beats,
    input  wire [2:0]   memory_request_source,
    input  wire         memory_write_valid,
    output wire         memory_write_ready,
    input  wire [127:0] memory_write_data,
    input  wire [15:0]  memory_write_mask,
    output wire         memory_read_valid,
    input  wire         memory_read_ready,
    output wire [127:0] memory_read_data,
    output wire [2:0]   memory_read_source,
    output wire         memory_read_last,
    output wire         memory_read_error,

    // shell registers 0x40 to 0x5F
    input  wire         register_write,
    input  wire         register_read,
    input  wire [7:0]   register_address,
    input  wire [31:0]  register_write_data,
    output reg  [31:0]  register_read_data,

    // SDRAM A, 16-byte units with address bit 3 clear
    output wire         sdram_a_clock,
    output wire         sdram_a_clock_enable,
    output wire         sdram_a_chip_select_n,
    output wire         sdram_a_ras_n,
    output wire         sdram_a_cas_n,
    output wire         sdram_a_write_enable_n,
    output wire [1:0]   sdram_a_bank,
    output wire [12:0]  sdram_a_address,
    output wire [3:0]   sdram_a_mask,
    inout  wire [31:0]  sdram_a_data,

    // SDRAM B, 16-byte units with address bit 3 set
    output wire         sdram_b_clock,
    output wire         sdram_b_clock_enable,
    output wire         sdram_b_chip_select_n,
    output wire         sdram_b_ras_n,
    output wire         sdram_b_cas_n,
    output wire         sdram_b_write_enable_n,
    output wire [1:0]   sdram_b_bank,
    output wire [12:0]  sdram_b_address,
    output wire [3:0]   sdram_b_mask,
    inout  wire [31:0]  sdram_b_data
);

    localparam COMPLETION_DEPTH = 1 << COMPLETION_ADDRESS_WIDTH;
    localparam CREDIT_WIDTH     = COMPLETION_ADDRESS_WIDTH + 1;

    // ========================================================================
    // SDRAM side resets
    // ========================================================================
    // The two controllers and their pin registers sit at opposite sides of
    // the die, so each takes its own copy of the SDRAM reset, and the dispatch
    // logic a third. Every copy is asserted with sdram_reset_n and released
    // one cycle after it, so the three groups leave reset together. keep
    // stops synthesis from merging the identical registers back into one.
    // The SDRAM ends of the crossings take sdram_crossing_reset_n instead,
    // which the top level asserts only once the core ends have closed.
    reg dispatch_reset_n;
    reg controller_a_reset_n;
    reg controller_b_reset_n;
    reg crossing_reset_n;

    (* keep *)
    always @(posedge sdram_clock or negedge sdram_crossing_reset_n)
        if (!sdram_crossing_reset_n)
            crossing_reset_n <= 1'b0;
        else
            crossing_reset_n <= 1'b1;

    (* keep *)
    always @(posedge sdram_clock or negedge sdram_reset_n)
        if (!sdram_reset_n)
            dispatch_reset_n <= 1'b0;
        else
            dispatch_reset_n <= 1'b1;

    (* keep *)
    always @(posedge sdram_clock or negedge sdram_reset_n)
        if (!sdram_reset_n)
            controller_a_reset_n <= 1'b0;
        else
            controller_a_reset_n <= 1'b1;

    (* keep *)
    always @(posedge sdram_clock or negedge sdram_reset_n)
        if (!sdram_reset_n)
            controller_b_reset_n <= 1'b0;
        else
            controller_b_reset_n <= 1'b1;

    // park request, one copy beside each controller
    reg controller_a_park;
    reg controller_b_park;

    (* keep *)
    always @(posedge sdram_clock or negedge sdram_reset_n)
        if (!sdram_reset_n)
            controller_a_park <= 1'b0;
        else
            controller_a_park <= sdram_park;

    (* keep *)
    always @(posedge sdram_clock or negedge sdram_reset_n)
        if (!sdram_reset_n)
            controller_b_park <= 1'b0;
        else
            controller_b_park <= sdram_park;

    // ========================================================================
    // Core reset seen from the SDRAM side
    // ========================================================================
    // A loss of core PLL lock resets the core side at any point of the SDRAM
    // cycle. The SDRAM ends therefore close on a synchronized copy of the core
    // reset, at an SDRAM edge, and the core ends are reset one SDRAM cycle
    // after that close, never before it. The far-end reset inside each
    // crossing then finds the SDRAM ends already closed and changes nothing.
    wire core_reset_seen_n;
    reg  core_side_close;
    reg  core_side_held;
    wire core_crossing_reset_n;

    bit_synchronizer core_reset_sync (
        .clock    (sdram_clock),
        .data_in  (core_reset_n),
        .data_out (core_reset_seen_n)
    );

    always @(posedge sdram_clock or negedge crossing_reset_n) begin
        if (!crossing_reset_n) begin
            core_side_close <= 1'b1;
            core_side_held  <= 1'b1;
        end else begin
            core_side_close <= !core_reset_seen_n;
            core_side_held  <= !core_reset_seen_n && core_side_close;
        end
    end

    reset_synchronizer core_crossing_reset (
        .clock         (core_clock),
        .async_reset_n (!core_side_held),
        .reset_n       (core_crossing_reset_n)
    );

    // ========================================================================
    // Crossings
    // ========================================================================
    wire         request_push;
    wire         request_space;
    wire         request_closed_core;
    wire         request_pending;
    wire         request_take;
    wire [26:0]  request_word;
    wire         request_closed_sdram;

    wire         write_push;
    wire         write_space;
    wire         write_closed_core;
    wire         write_beat_valid;
    wire         write_beat_take;
    wire [143:0] write_beat;
    wire         write_closed_sdram;

    wire         completion_push;
    wire         completion_space;
    wire [127:0] completion_push_data;
    wire         completion_closed_sdram;
    wire         completion_valid;
    wire         completion_take;
    wire [127:0] completion_data;
    wire         completion_closed_core;

    wire         status_push;
    wire         status_space;
    wire [35:0]  status_push_data;
    wire         status_closed_sdram;
    wire         status_valid;
    wire [35:0]  status_data;
    wire         status_closed_core;

    crossing_fifo #(
        .WIDTH         (27),
        .ADDRESS_WIDTH (4)
    ) request_crossing (
        .write_clock     (core_clock),
        .write_reset_n   (core_crossing_reset_n),
        .write_close     (core_close),
        .write_valid     (request_push),
        .write_ready     (request_space),
        .write_data      ({memory_request_write, memory_request_address, memory_request_beats}),
        .write_resetting (request_closed_core),
        .read_clock      (sdram_clock),
        .read_reset_n    (crossing_reset_n),
        .read_close      (core_side_close),
        .read_valid      (request_pending),
        .read_ready      (request_take),
        .read_data       (request_word),
        .read_resetting  (request_closed_sdram)
    );

    crossing_fifo #(
        .WIDTH         (144),
        .ADDRESS_WIDTH (4)
    ) write_crossing (
        .write_clock     (core_clock),
        .write_reset_n   (core_crossing_reset_n),
        .write_close     (core_close),
        .write_valid     (write_push),
        .write_ready     (write_space),
        .write_data      ({memory_write_mask, memory_write_data}),
        .write_resetting (write_closed_core),
        .read_clock      (sdram_clock),
        .read_reset_n    (crossing_reset_n),
        .read_close      (core_side_close),
        .read_valid      (write_beat_valid),
        .read_ready      (write_beat_take),
        .read_data       (write_beat),
        .read_resetting  (write_closed_sdram)
    );

    crossing_fifo #(
        .WIDTH         (128),
        .ADDRESS_WIDTH (COMPLETION_ADDRESS_WIDTH)
    ) completion_crossing (
        .write_clock     (sdram_clock),
        .write_reset_n   (crossing_reset_n),
        .write_close     (core_side_close),
        .write_valid     (completion_push),
        .write_ready     (completion_space),
        .write_data      (completion_push_data),
        .write_resetting (completion_closed_sdram),
        .read_clock      (core_clock),
        .read_reset_n    (core_crossing_reset_n),
        .read_close      (core_close),
        .read_valid      (completion_valid),
        .read_ready      (completion_take),
        .read_data       (completion_data),
        .read_resetting  (completion_closed_core)
    );

    crossing_fifo #(
        .WIDTH         (36),
        .ADDRESS_WIDTH (4)
    ) status_crossing (
        .write_clock     (sdram_clock),
        .write_reset_n   (crossing_reset_n),
        .write_close     (core_side_close),
        .write_valid     (status_push),
        .write_ready     (status_space),
        .write_data      (status_push_data),
        .write_resetting (status_closed_sdram),
        .read_clock      (core_clock),
        .read_reset_n    (core_crossing_reset_n),
        .read_close      (core_close),
        .read_valid      (status_valid),
        .read_ready      (1'b1),
        .read_data       (status_data),
        .read_resetting  (status_closed_core)
    );

    // ========================================================================
    // Core side
    // ========================================================================
    // While any crossing is closed the core side flushes: it takes no
    // request, completes every read still owed with filler beats flagged by
    // memory_read_error and drops the write beats still owed, so the engine
    // never waits on a lost access.
    wire sdram_closed = request_closed_core || write_closed_core ||
                        completion_closed_core || status_closed_core;

    reg                    flushing;
    reg [CREDIT_WIDTH-1:0] credits;
    reg [3:0]              write_debt;
    reg [3:0]              drop_count;
    reg [2:0]              delivered;
    reg [31:0]             lost_reads;
    reg [31:0]             sdram_resets;

    // pending reads, {source, beats}, oldest first
    wire       pending_space;
    wire       pending_valid;
    wire [2:0] pending_source;
    wire [2:0] pending_beats;
    wire       pending_pop;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    wire [3:0] request_beat_count = {1'b0, memory_request_beats} + 4'd1;
    wire       read_room          = pending_space && (credits >= {{(CREDIT_WIDTH-4){1'b0}}, request_beat_count});

    assign memory_request_ready = request_space && !flushing && (memory_request_write || read_room);
    assign request_push         = memory_request_valid && memory_request_ready;

    wire accept_read  = request_push && !memory_request_write;
    wire accept_write = request_push && memory_request_write;

    memory_fifo #(
        .WIDTH         (6),
        .ADDRESS_WIDTH (PENDING_ADDRESS_WIDTH)
    ) pending_reads (
        .clock       (core_clock),
        .reset_n     (core_reset_n),
        .clear       (1'b0),
        .write_valid (accept_read),
        .write_ready (pending_space),
        .write_data  ({memory_request_source, memory_request_beats}),
        .read_valid  (pending_valid),
        .read_ready  (pending_pop),
        .read_data   ({pending_source, pending_beats})
    );

    // ------------------------------------------------------------------------
    // Write beats
    // ------------------------------------------------------------------------
    // Beats are taken only for a write request already accepted, so a beat
    // never waits in the crossing ahead of its request.
    wire dropping = (drop_count != 4'd0);

    assign memory_write_ready = dropping || (!flushing && write_debt != 4'd0 && write_space);
    assign write_push         = memory_write_valid && memory_write_ready && !dropping;

    wire       drop_beat       = memory_write_valid && memory_write_ready && dropping;
    wire [3:0] write_debt_next = write_debt + (accept_write ? request_beat_count : 4'd0) -
                                 {3'd0, write_push};
    wire [3:0] drop_count_next = drop_count - {3'd0, drop_beat};
    wire       flush_start     = !flushing && sdram_closed;

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_debt <= 4'd0;
            drop_count <= 4'd0;
        end else if (flush_start) begin
            write_debt <= 4'd0;
            drop_count <= drop_count_next + write_debt_next;
        end else begin
            write_debt <= write_debt_next;
            drop_count <= drop_count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Read beats
    // ------------------------------------------------------------------------
    wire real_beat   = !flushing && completion_valid;
    wire filler_beat = flushing && pending_valid;
    wire beat_taken  = memory_read_valid && memory_read_ready;

    assign memory_read_valid  = real_beat || filler_beat;
    assign memory_read_data   = flushing ? {128{1'b1}} : completion_data;
    assign memory_read_error  = flushing;
    assign memory_read_source = pending_source;
    assign memory_read_last   = (delivered == pending_beats);
    assign completion_take    = memory_read_ready && !flushing;
    assign pending_pop        = beat_taken && memory_read_last;

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            flushing     <= 1'b1;
            credits      <= COMPLETION_DEPTH[CREDIT_WIDTH-1:0];
            delivered    <= 3'd0;
            lost_reads   <= 32'd0;
            sdram_resets <= 32'd0;
        end else begin
            if (flush_start) begin
                flushing     <= 1'b1;
                sdram_resets <= sdram_resets + 32'd1;
            end else if (flushing && !sdram_closed && !pending_valid)
                flushing <= 1'b0;

            credits <= credits - (accept_read ? {{(CREDIT_WIDTH-4){1'b0}}, request_beat_count}
                                              : {CREDIT_WIDTH{1'b0}})
                               + {{(CREDIT_WIDTH-1){1'b0}}, beat_taken};

            if (pending_pop)
                delivered <= 3'd0;
            else if (beat_taken)
                delivered <= delivered + 3'd1;

            if (pending_pop && flushing)
                lost_reads <= lost_reads + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Status copies from the SDRAM side
    // ------------------------------------------------------------------------
    // Records {index, value}: 0 to 4 the counters of A, 5 to 9 those of B,
    // 10 the init flags. A copy reads zero until its first record arrives.
    reg [31:0] copies [0:15];
    reg [10:0] copy_valid;

    always @(posedge core_clock)
        if (status_valid)
            copies[status_data[35:32]] <= status_data[31:0];

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n)
            copy_valid <= 11'd0;
        else if (flush_start)
            copy_valid <= 11'd0;
        else if (status_valid && status_data[35:32] <= 4'd10)
            copy_valid[status_data[35:32]] <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    reg  [3:0]  copy_index;
    reg  [31:0] register_value;

    always @(*) begin
        case (register_address)
            8'h48:   copy_index = 4'd0;
            8'h49:   copy_index = 4'd1;
            8'h4A:   copy_index = 4'd2;
            8'h4B:   copy_index = 4'd3;
            8'h4C:   copy_index = 4'd4;
            8'h50:   copy_index = 4'd5;
            8'h51:   copy_index = 4'd6;
            8'h52:   copy_index = 4'd7;
            8'h53:   copy_index = 4'd8;
            8'h54:   copy_index = 4'd9;
            8'h40:   copy_index = 4'd10;
            default: copy_index = 4'd15;
        endcase
    end

    wire [31:0] copy_value = (copy_index <= 4'd10 && copy_valid[copy_index]) ? copies[copy_index] : 32'd0;

    always @(*) begin
        case (register_address)
            8'h40:   register_value = {29'd0, flushing, copy_value[1:0]};
            8'h41:   register_value = lost_reads;
            8'h42:   register_value = sdram_resets;
            default: register_value = copy_value;
        endcase
    end

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n)
            register_read_data <= 32'd0;
        else
            register_read_data <= register_read ? register_value : 32'd0;
    end

    // Every register is read only.
    wire unused_register_inputs = register_write ^ (^register_write_data);

    // ========================================================================
    // SDRAM side
    // ========================================================================
    reg sdram_flush;

    always @(posedge sdram_clock or negedge dispatch_reset_n) begin
        if (!dispatch_reset_n)
            sdram_flush <= 1'b1;
        else
            sdram_flush <= request_closed_sdram || write_closed_sdram ||
                           completion_closed_sdram || status_closed_sdram;
    end

    // ------------------------------------------------------------------------
    // Dispatch and interleave
    // ------------------------------------------------------------------------
    // {write, address[22:0], beats}; address bit 3 picks the device
    wire        request_write   = request_word[26];
    wire [22:0] request_address = request_word[25:3];
    wire [2:0]  request_beats   = request_word[2:0];
    wire        request_device  = request_address[3];
    wire [21:0] device_address  = {request_address[22:4], request_address[2:0]};

    wire a_queue_space;
    wire b_queue_space;
    wire order_space;
    wire owner_space;

    wire device_ready = request_device ? b_queue_space : a_queue_space;
    wire side_ready   = request_write ? owner_space : order_space;

    assign request_take = request_pending && device_ready && side_ready && !sdram_flush;

    // Each device has its own queue, so a run of requests to one device
    // does not hold up the other.
    wire        a_request_valid, a_request_ready, a_request_write;
    wire [21:0] a_request_address;
    wire [2:0]  a_request_beats;
    wire        b_request_valid, b_request_ready, b_request_write;
    wire [21:0] b_request_address;
    wire [2:0]  b_request_beats;

    memory_fifo #(
        .WIDTH            (26),
        .ADDRESS_WIDTH    (3),
        .REGISTERED_READY (1)
    ) queue_a (
        .clock       (sdram_clock),
        .reset_n     (dispatch_reset_n),
        .clear       (sdram_flush),
        .write_valid (request_take && !request_device),
        .write_ready (a_queue_space),
        .write_data  ({request_write, device_address, request_beats}),
        .read_valid  (a_request_valid),
        .read_ready  (a_request_ready),
        .read_data   ({a_request_write, a_request_address, a_request_beats})
    );

    memory_fifo #(
        .WIDTH            (26),
        .ADDRESS_WIDTH    (3),
        .REGISTERED_READY (1)
    ) queue_b (
        .clock       (sdram_clock),
        .reset_n     (dispatch_reset_n),
        .clear       (sdram_flush),
        .write_valid (request_take && request_device),
        .write_ready (b_queue_space),
        .write_data  ({request_write, device_address, request_beats}),
        .read_valid  (b_request_valid),
        .read_ready  (b_request_ready),
        .read_data   ({b_request_write, b_request_address, b_request_beats})
    );

    // read order across the devices, one device bit per read
    wire order_valid;
    wire order_device;
    wire order_pop;

    memory_fifo #(
        .WIDTH            (1),
        .ADDRESS_WIDTH    (4),
        .REGISTERED_READY (1)
    ) read_order (
        .clock       (sdram_clock),
        .reset_n     (dispatch_reset_n),
        .clear       (sdram_flush),
        .write_valid (request_take && !request_write),
        .write_ready (order_space),
        .write_data  (request_device),
        .read_valid  (order_valid),
        .read_ready  (order_pop),
        .read_data   (order_device)
    );

    // write order, {device, beats} per write, with its head in registers
    wire       order_head_valid;
    wire       order_head_device;
    wire [2:0] order_head_beats;
    wire       owner_pop;
    reg        owner_valid;
    reg        owner_device;
    reg  [2:0] owner_beats;

    wire owner_load = !owner_valid || owner_pop;

    memory_fifo #(
        .WIDTH            (4),
        .ADDRESS_WIDTH    (2),
        .REGISTERED_READY (1)
    ) write_order (
        .clock       (sdram_clock),
        .reset_n     (dispatch_reset_n),
        .clear       (sdram_flush),
        .write_valid (request_take && request_write),
        .write_ready (owner_space),
        .write_data  ({request_device, request_beats}),
        .read_valid  (order_head_valid),
        .read_ready  (owner_load),
        .read_data   ({order_head_device, order_head_beats})
    );

    always @(posedge sdram_clock or negedge dispatch_reset_n) begin
        if (!dispatch_reset_n) begin
            owner_valid  <= 1'b0;
            owner_device <= 1'b0;
            owner_beats  <= 3'd0;
        end else if (sdram_flush)
            owner_valid <= 1'b0;
        else if (owner_load) begin
            owner_valid  <= order_head_valid;
            owner_device <= order_head_device;
            owner_beats  <= order_head_beats;
        end
    end

    // ------------------------------------------------------------------------
    // Write beats to the owning device
    // ------------------------------------------------------------------------
    wire       a_write_ready;
    wire       b_write_ready;
    reg  [2:0] owner_sent;

    // The signals between the dispatch and each controller are kept as
    // nets, so synthesis builds no LUT that mixes both sides and serves a
    // path of each. Such a LUT, placed beside one controller, put a path
    // from the dispatch to that controller and back into one cycle.
    (* keep *) wire owner_ready = owner_device ? b_write_ready : a_write_ready;

    assign write_beat_take = write_beat_valid && owner_valid && owner_ready && !sdram_flush;
    assign owner_pop       = write_beat_take && (owner_sent == owner_beats);

    (* keep *) wire a_write_valid = write_beat_valid && owner_valid && !owner_device && !sdram_flush;
    (* keep *) wire b_write_valid = write_beat_valid && owner_valid &&  owner_device && !sdram_flush;

    always @(posedge sdram_clock or negedge dispatch_reset_n) begin
        if (!dispatch_reset_n)
            owner_sent <= 3'd0;
        else if (sdram_flush || owner_pop)
            owner_sent <= 3'd0;
        else if (write_beat_take)
            owner_sent <= owner_sent + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Read beats in request order
    // ------------------------------------------------------------------------
    wire         a_read_valid;
    wire [127:0] a_read_data;
    wire         a_read_last;
    wire         b_read_valid;
    wire [127:0] b_read_data;
    wire         b_read_last;

    (* keep *) wire source_valid = order_device ? b_read_valid : a_read_valid;
    wire source_last  = order_device ? b_read_last : a_read_last;

    // Two beats of buffer, so that the crossing's ready reaches no further
    // than this register stage.
    reg [127:0] merge_data_0;
    reg [127:0] merge_data_1;
    reg [1:0]   merge_count;
    reg         merge_head;

    // The ready of each controller does not wait for its valid, so no path
    // runs from one controller to the merge and back, which sit on opposite
    // sides of the die.
    wire merge_open = order_valid && (merge_count != 2'd2) && !sdram_flush;
    wire merge_take = merge_open && source_valid;

    assign order_pop            = merge_take && source_last;
    assign completion_push      = (merge_count != 2'd0) && completion_space && !sdram_flush;
    assign completion_push_data = merge_head ? merge_data_1 : merge_data_0;

    (* keep *) wire a_read_ready = merge_open && !order_device;
    (* keep *) wire b_read_ready = merge_open &&  order_device;

    wire [127:0] source_data = order_device ? b_read_data : a_read_data;
    wire         merge_slot  = merge_head ^ (merge_count == 2'd1);

    always @(posedge sdram_clock or negedge dispatch_reset_n) begin
        if (!dispatch_reset_n) begin
            merge_data_0 <= 128'd0;
            merge_data_1 <= 128'd0;
            merge_count  <= 2'd0;
            merge_head   <= 1'b0;
        end else if (sdram_flush) begin
            merge_count <= 2'd0;
            merge_head  <= 1'b0;
        end else begin
            // A free slot loads every cycle; only the count makes it valid.
            if (merge_count != 2'd2 && !merge_slot)
                merge_data_0 <= source_data;
            if (merge_count != 2'd2 && merge_slot)
                merge_data_1 <= source_data;
            if (completion_push)
                merge_head <= !merge_head;
            merge_count <= merge_count + {1'b0, merge_take} - {1'b0, completion_push};
        end
    end

    // ------------------------------------------------------------------------
    // Counters and status records
    // ------------------------------------------------------------------------
    wire a_init_done, a_event_read, a_event_write, a_event_busy, a_event_burst, a_event_refresh;
    wire b_init_done, b_event_read, b_event_write, b_event_busy, b_event_burst, b_event_refresh;

    memory_counters #(
        .COUNTERS (10),
        .FOURFOLD (10'b01000_01000)
    ) counters (
        .clock        (sdram_clock),
        .reset_n      (dispatch_reset_n),
        .events       ({b_event_refresh, b_event_burst, b_event_busy, b_event_write, b_event_read,
                        a_event_refresh, a_event_burst, a_event_busy, a_event_write, a_event_read}),
        .flags        ({30'd0, b_init_done, a_init_done}),
        .record_valid (status_push),
        .record_ready (status_space),
        .record_data  (status_push_data)
    );

    // ========================================================================
    // Controllers and pins
    // ========================================================================
    wire        a_clock_enable, a_chip_select_n, a_ras_n, a_cas_n, a_write_enable_n;
    wire [1:0]  a_bank;
    wire [12:0] a_address;
    wire [3:0]  a_mask;
    wire [31:0] a_data_out, a_data_output_enable_n, a_data_in;

    wire        b_clock_enable, b_chip_select_n, b_ras_n, b_cas_n, b_write_enable_n;
    wire [1:0]  b_bank;
    wire [12:0] b_address;
    wire [3:0]  b_mask;
    wire [31:0] b_data_out, b_data_output_enable_n, b_data_in;

    sdram_controller #(
        .POWER_UP_CYCLES  (POWER_UP_CYCLES),
        .REFRESH_INTERVAL (REFRESH_INTERVAL)
    ) controller_a (
        .clock                (sdram_clock),
        .reset_n              (controller_a_reset_n),
        .flush                (sdram_flush),
        .park                 (controller_a_park),
        .request_valid        (a_request_valid),
        .request_ready        (a_request_ready),
        .request_write        (a_request_write),
        .request_address      (a_request_address),
        .request_beats        (a_request_beats),
        .write_valid          (a_write_valid),
        .write_ready          (a_write_ready),
        .write_data           (write_beat[127:0]),
        .write_mask           (write_beat[143:128]),
        .read_valid           (a_read_valid),
        .read_ready           (a_read_ready),
        .read_data            (a_read_data),
        .read_last            (a_read_last),
        .init_done            (a_init_done),
        .event_read           (a_event_read),
        .event_write          (a_event_write),
        .event_busy           (a_event_busy),
        .event_burst          (a_event_burst),
        .event_refresh        (a_event_refresh),
        .clock_enable         (a_clock_enable),
        .chip_select_n        (a_chip_select_n),
        .ras_n                (a_ras_n),
        .cas_n                (a_cas_n),
        .write_enable_n       (a_write_enable_n),
        .bank                 (a_bank),
        .address              (a_address),
        .mask                 (a_mask),
        .data_out             (a_data_out),
        .data_output_enable_n (a_data_output_enable_n),
        .data_in              (a_data_in)
    );

    sdram_controller #(
        .POWER_UP_CYCLES  (POWER_UP_CYCLES),
        .REFRESH_INTERVAL (REFRESH_INTERVAL)
    ) controller_b (
        .clock                (sdram_clock),
        .reset_n              (controller_b_reset_n),
        .flush                (sdram_flush),
        .park                 (controller_b_park),
        .request_valid        (b_request_valid),
        .request_ready        (b_request_ready),
        .request_write        (b_request_write),
        .request_address      (b_request_address),
        .request_beats        (b_request_beats),
        .write_valid          (b_write_valid),
        .write_ready          (b_write_ready),
        .write_data           (write_beat[127:0]),
        .write_mask           (write_beat[143:128]),
        .read_valid           (b_read_valid),
        .read_ready           (b_read_ready),
        .read_data            (b_read_data),
        .read_last            (b_read_last),
        .init_done            (b_init_done),
        .event_read           (b_event_read),
        .event_write          (b_event_write),
        .event_busy           (b_event_busy),
        .event_burst          (b_event_burst),
        .event_refresh        (b_event_refresh),
        .clock_enable         (b_clock_enable),
        .chip_select_n        (b_chip_select_n),
        .ras_n                (b_ras_n),
        .cas_n                (b_cas_n),
        .write_enable_n       (b_write_enable_n),
        .bank                 (b_bank),
        .address              (b_address),
        .mask                 (b_mask),
        .data_out             (b_data_out),
        .data_output_enable_n (b_data_output_enable_n),
        .data_in              (b_data_in)
    );

    sdram_pins pins_a (
        .clock_out            (sdram_clock_out),
        .clock_enable         (a_clock_enable),
        .chip_select_n        (a_chip_select_n),
        .ras_n                (a_ras_n),
        .cas_n                (a_cas_n),
        .write_enable_n       (a_write_enable_n),
        .bank                 (a_bank),
        .address              (a_address),
        .mask                 (a_mask),
        .data_out             (a_data_out),
        .data_output_enable_n (a_data_output_enable_n),
        .data_in              (a_data_in),
        .pin_clock            (sdram_a_clock),
        .pin_clock_enable     (sdram_a_clock_enable),
        .pin_chip_select_n    (sdram_a_chip_select_n),
        .pin_ras_n            (sdram_a_ras_n),
        .pin_cas_n            (sdram_a_cas_n),
        .pin_write_enable_n   (sdram_a_write_enable_n),
        .pin_bank             (sdram_a_bank),
        .pin_address          (sdram_a_address),
        .pin_mask             (sdram_a_mask),
        .pin_data             (sdram_a_data)
    );

    sdram_pins pins_b (
        .clock_out            (sdram_clock_out),
        .clock_enable         (b_clock_enable),
        .chip_select_n        (b_chip_select_n),
        .ras_n                (b_ras_n),
        .cas_n                (b_cas_n),
        .write_enable_n       (b_write_enable_n),
        .bank                 (b_bank),
        .address              (b_address),
        .mask                 (b_mask),
        .data_out             (b_data_out),
        .data_output_enable_n (b_data_output_enable_n),
        .data_in              (b_data_in),
        .pin_clock            (sdram_b_clock),
        .pin_clock_enable     (sdram_b_clock_enable),
        .pin_chip_select_n    (sdram_b_chip_select_n),
        .pin_ras_n            (sdram_b_ras_n),
        .pin_cas_n            (sdram_b_cas_n),
        .pin_write_enable_n   (sdram_b_write_enable_n),
        .pin_bank             (sdram_b_bank),
        .pin_address          (sdram_b_address),
        .pin_mask             (sdram_b_mask),
        .pin_data             (sdram_b_data)
    );

endmodule
