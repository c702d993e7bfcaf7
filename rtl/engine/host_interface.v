// ============================================================================
// host_interface.v : host command decoder, registers and upstream stream
// ============================================================================
`timescale 1ns/1ps
module host_interface #(
    parameter CONTEXTS      = 256,
    parameter DESCRIPTORS   = 2048,
    parameter UPSTREAM_BITS = 9
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire [31:0]  cycle,

    // host words
    input  wire         command_valid,
    output wire         command_ready,
    input  wire [31:0]  command_data,
    output wire         upstream_valid,
    input  wire         upstream_ready,
    output wire [31:0]  upstream_data,

    // shell register bus
    output reg          shell_register_write,
    output reg          shell_register_read,
    output reg  [7:0]   shell_register_address,
    output reg  [31:0]  shell_register_write_data,
    input  wire [31:0]  shell_register_read_data,

    // request queues
    output reg          post_valid,
    output reg  [15:0]  post_tag,
    output reg  [31:0]  post_key,
    output reg  [22:0]  post_host_address,
    output reg  [12:0]  post_length,
    output reg  [31:0]  post_remote_address,
    input  wire [11:0]  credits,
    output reg          doorbell,
    input  wire         completion_valid,
    output wire         completion_ready,
    input  wire [15:0]  completion_tag,
    input  wire [3:0]   completion_status,

    // host memory through memory_port
    output wire         host_memory_request_valid,
    input  wire         host_memory_request_ready,
    output wire         host_memory_request_write,
    output wire [22:0]  host_memory_request_address,
    output wire [2:0]   host_memory_request_beats,
    output reg          host_memory_write_valid,
    input  wire         host_memory_write_ready,
    output reg  [127:0] host_memory_write_data,
    output wire [15:0]  host_memory_write_mask,
    input  wire         host_memory_read_valid,
    input  wire [127:0] host_memory_read_data,
    input  wire         host_memory_read_error,
    // Read beats are counted against the reservation, so the last flag is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         host_memory_read_last,
    /* verilator lint_on UNUSEDSIGNAL */

    // trace capture registers and readback
    output reg          capture_arm,
    output reg          capture_force,
    output reg  [5:0]   capture_class_mask,
    output reg  [1:0]   capture_trigger_source,
    output reg  [4:0]   capture_trigger_kind,
    input  wire [31:0]  capture_count,
    input  wire [12:0]  capture_peak,
    input  wire         capture_triggered,
    input  wire         capture_full,
    input  wire         capture_snapshot,
    input  wire [31:0]  capture_lost,
    input  wire [12:0]  trace_unread,
    output reg          trace_read_request,
    output reg  [12:0]  trace_read_count,
    input  wire         trace_read_valid,
    output wire         trace_read_ready,
    input  wire [107:0] trace_read_data,

    // REJECT records
    output reg          trace_valid,
    output reg  [107:0] trace_record,

    // configuration
    output reg          engine_enable,
    output reg  [3:0]   port_enable,
    output reg  [15:0]  idle_time,
    output reg  [15:0]  retransmit_time,
    output reg  [7:0]   retry_limit,
    output reg  [31:0]  destination_prefix,
    output reg  [47:0]  source_address,

    // status of other units
    input  wire [3:0]   port_up,
    input  wire [3:0]   port_live,
    input  wire [9:0]   free_count,
    input  wire [11:0]  waiting_count,
    input  wire [3:0]   frame_sent,
    input  wire [3:0]   frame_received,
    input  wire [3:0]   frame_dropped,
    input  wire [3:0]   frame_resent
);

    // ========================================================================
    // Constants
    // ========================================================================
    localparam [3:0] OP_NOP          = 4'h0;
    localparam [3:0] OP_WRITE        = 4'h1;
    localparam [3:0] OP_READ         = 4'h2;
    localparam [3:0] OP_WORK         = 4'h3;
    localparam [3:0] OP_DOORBELL     = 4'h4;
    localparam [3:0] OP_MEMORY_WRITE = 4'h5;
    localparam [3:0] OP_MEMORY_READ  = 4'h6;
    localparam [3:0] OP_TRACE_READ   = 4'h7;

    localparam [3:0] UP_REGISTER     = 4'h1;
    localparam [3:0] UP_COMPLETION   = 4'h2;
    localparam [3:0] UP_MEMORY       = 4'h3;
    localparam [3:0] UP_TRACE        = 4'h4;
    localparam [3:0] UP_ERROR        = 4'h5;

    localparam [7:0] CAUSE_OPCODE    = 8'h01;
    localparam [7:0] CAUSE_REGISTER  = 8'h02;
    localparam [7:0] CAUSE_MEMORY    = 8'h03;
    localparam [7:0] CAUSE_WORK      = 8'h04;
    localparam [7:0] CAUSE_LOST_READ = 8'h05;

    localparam [4:0] S_HEADER         = 5'd0;
    localparam [4:0] S_WRITE_DATA     = 5'd1;
    localparam [4:0] S_READ_BUS       = 5'd2;
    localparam [4:0] S_READ_DATA      = 5'd3;
    localparam [4:0] S_READ_SEND      = 5'd4;
    localparam [4:0] S_WORK_KEY       = 5'd5;
    localparam [4:0] S_WORK_HOST      = 5'd6;
    localparam [4:0] S_WORK_LENGTH    = 5'd7;
    localparam [4:0] S_WORK_REMOTE    = 5'd8;
    localparam [4:0] S_MEMORY_ADDRESS = 5'd9;
    localparam [4:0] S_MEMORY_WRITE   = 5'd10;
    localparam [4:0] S_MEMORY_WAIT    = 5'd11;
    localparam [4:0] S_MEMORY_READ    = 5'd12;
    localparam [4:0] S_DISCARD        = 5'd13;
    localparam [4:0] S_TRACE_HEADER   = 5'd14;
    localparam [4:0] S_TRACE_WORDS    = 5'd15;
    localparam [4:0] S_MEMORY_ERROR   = 5'd16;

    localparam [4:0]  KIND_REJECT     = 5'h0B;
    localparam [31:0] IDENTITY        = 32'h0DC1_0001;
    localparam [31:0] CONFIGURATION   = {DESCRIPTORS[15:0], CONTEXTS[15:0]};
    localparam        UPSTREAM_DEPTH  = 1 << UPSTREAM_BITS;
    localparam        BEAT_DEPTH      = 16;
    localparam        REJECT_DEPTH    = 8;

    // ========================================================================
    // Decoder state
    // ========================================================================
    reg  [4:0]   state;
    reg  [3:0]   opcode;
    reg  [15:0]  field;
    reg  [31:0]  work_key;
    reg  [31:0]  work_host;
    reg  [31:0]  work_length;
    reg  [15:0]  words_left;
    reg  [12:0]  records_left;
    reg  [1:0]   word_select;
    reg  [95:0]  assembly;
    reg  [31:0]  read_value;

    // response word to the upstream writer
    reg          response_valid;
    reg  [31:0]  response_data;
    reg          response_last;
    wire         response_accept;
    wire         response_free = !response_valid || response_accept;

    // memory request generator
    reg          request_active;
    reg          request_write;
    reg  [22:0]  request_address;
    reg  [14:0]  request_beats_left;
    reg  [4:0]   beats_outstanding;
    reg          read_failed;

    // beat buffer of host memory reads
    reg  [4:0]   beat_write_pointer;
    reg  [4:0]   beat_read_pointer;
    reg          beat_loaded;
    wire [127:0] beat_data;

    // trace readback, the record being sent and the one behind it
    reg          record_loaded;
    reg  [107:0] record;
    reg          record_waiting;
    reg  [107:0] record_next;

    // rejection completions
    reg  [15:0]  reject_tag [0:REJECT_DEPTH-1];
    reg  [2:0]   reject_write_pointer;
    reg  [2:0]   reject_read_pointer;
    reg  [3:0]   reject_count;

    reg  [3:0]   port_up_last;
    reg  [1:0]   trace_settle;

    // ========================================================================
    // Command word checks
    // ========================================================================
    wire         accept = command_valid && command_ready;
    wire [3:0]   header_opcode = command_data[31:28];

    wire [27:0]  memory_end = {1'b0, command_data[26:0]} + {10'd0, field, 2'b00};
    wire         memory_ok = (command_data[3:0] == 4'd0) && (command_data[31:27] == 5'd0) &&
                             (field[1:0] == 2'd0) && (memory_end <= 28'h800_0000);

    wire         work_host_ok = (work_host[3:0] == 4'd0) && (work_host[31:27] == 5'd0);
    wire         work_length_ok = (work_length[31:13] == 19'd0) && (work_length[12:0] != 13'd0) &&
                                  (work_length[12:0] <= 13'd4096);
    wire         work_ok = work_host_ok && work_length_ok;
    wire         reject_now = accept && (state == S_WORK_REMOTE) && work_ok && (credits == 12'd0);
    wire         reject_push = reject_now && (reject_count != REJECT_DEPTH);

    wire [12:0]  records_granted = (field[12:0] < trace_unread) ? field[12:0] : trace_unread;

    wire [31:0]  error_word = {UP_ERROR, 12'd0, 4'd0, opcode, 8'd0};

    // ========================================================================
    // Command ready
    // ========================================================================
    wire         beat_room = (word_select != 2'd3) || !host_memory_write_valid || host_memory_write_ready;
    reg          ready;

    always @(*) begin
        case (state)
            S_HEADER:         ready = response_free;
            S_WRITE_DATA:     ready = (field[15:9] == 7'd0) || response_free;
            S_WORK_KEY:       ready = 1'b1;
            S_WORK_HOST:      ready = 1'b1;
            S_WORK_LENGTH:    ready = 1'b1;
            S_WORK_REMOTE:    ready = response_free;
            S_MEMORY_ADDRESS: ready = response_free;
            S_MEMORY_WRITE:   ready = beat_room;
            S_DISCARD:        ready = 1'b1;
            default:          ready = 1'b0;
        endcase
    end

    assign command_ready = ready;

    // ========================================================================
    // Memory request generator
    // ========================================================================
    wire [3:0]   block_room = 4'd8 - {1'b0, request_address[2:0]};
    wire [3:0]   chunk = (request_beats_left < {11'd0, block_room}) ? request_beats_left[3:0] : block_room;
    wire         beat_room_read = ({1'b0, beats_outstanding} + {2'b00, chunk}) <= BEAT_DEPTH;

    assign host_memory_request_valid   = request_active && (request_write || beat_room_read);
    assign host_memory_request_write   = request_write;
    assign host_memory_request_address = request_address;
    assign host_memory_request_beats   = chunk[2:0] - 3'd1;
    assign host_memory_write_mask      = 16'hFFFF;

    wire         request_accept = host_memory_request_valid && host_memory_request_ready;

    // ========================================================================
    // Beat buffer
    // ========================================================================
    wire         beat_available = beat_write_pointer != beat_read_pointer;
    wire         memory_word_load = (state == S_MEMORY_READ) && beat_loaded && response_free &&
                                    (words_left != 16'd0);
    wire         beat_consumed = memory_word_load && (word_select == 2'd3);
    wire         beat_fetch = (state == S_MEMORY_READ) && beat_available && (!beat_loaded || beat_consumed);

    cell_sram_tp #(
        .WIDTH         (128),
        .DEPTH         (BEAT_DEPTH),
        .ADDRESS_WIDTH (4)
    ) beat_buffer (
        .clock         (clock),
        .write_enable  (host_memory_read_valid),
        .write_address (beat_write_pointer[3:0]),
        .write_data    (host_memory_read_data),
        .read_enable   (beat_fetch),
        .read_address  (beat_read_pointer[3:0]),
        .read_data     (beat_data)
    );

    reg  [31:0]  beat_word;

    always @(*) begin
        case (word_select)
            2'd0:    beat_word = beat_data[127:96];
            2'd1:    beat_word = beat_data[95:64];
            2'd2:    beat_word = beat_data[63:32];
            default: beat_word = beat_data[31:0];
        endcase
    end

    // ========================================================================
    // Trace readback words
    // ========================================================================
    reg  [31:0]  record_word;

    always @(*) begin
        case (word_select)
            2'd0:    record_word = {20'd0, record[107:96]};
            2'd1:    record_word = record[95:64];
            2'd2:    record_word = record[63:32];
            default: record_word = record[31:0];
        endcase
    end

    wire         record_word_load = (state == S_TRACE_WORDS) && record_loaded && response_free;
    wire         record_sent = record_word_load && (word_select == 2'd3);

    // The next record is taken while the current one is sent, so a group
    // leaves at one word a cycle and the ready needs no upstream state.
    assign trace_read_ready = (state == S_TRACE_WORDS) && !record_waiting;

    // ========================================================================
    // Register decode
    // ========================================================================
    // Engine register writes are applied one cycle after the data word, which
    // keeps the counter bank off the command handshake path.
    reg          local_write;
    reg  [31:0]  write_data;
    wire         shell_select = (field[15:8] == 8'h01);
    wire [7:0]   local_address = field[7:0];

    // ========================================================================
    // Counter bank
    // ========================================================================
    // One shared adder serves every counter. Events gather in a small pending
    // count per counter, and a sweep folds them in, one counter per cycle. A
    // host read or clear takes the adder for its own counter in that cycle,
    // so reads stay exact and a clear meeting an event still counts it.
    localparam COUNTERS = 22;

    // decoded from the header word, so it is ready when the access starts
    reg  [4:0]   hit_index_next;
    reg          counter_access_next;
    reg  [4:0]   hit_index;
    reg          counter_access;

    always @(*) begin
        counter_access_next = command_data[15:8] == 8'h00;
        hit_index_next      = 5'd0;
        case (command_data[7:0])
            8'h20: hit_index_next = 5'd0;
            8'h21: hit_index_next = 5'd1;
            8'h22: hit_index_next = 5'd2;
            8'h23: hit_index_next = 5'd3;
            8'h24: hit_index_next = 5'd4;
            8'h30: hit_index_next = 5'd5;
            8'h31: hit_index_next = 5'd6;
            8'h32: hit_index_next = 5'd7;
            8'h33: hit_index_next = 5'd8;
            8'h34: hit_index_next = 5'd9;
            8'h40: hit_index_next = 5'd10;
            8'h41: hit_index_next = 5'd11;
            8'h42: hit_index_next = 5'd12;
            8'h43: hit_index_next = 5'd13;
            8'h44: hit_index_next = 5'd14;
            8'h50: hit_index_next = 5'd15;
            8'h51: hit_index_next = 5'd16;
            8'h52: hit_index_next = 5'd17;
            8'h53: hit_index_next = 5'd18;
            8'h54: hit_index_next = 5'd19;
            8'h0B: hit_index_next = 5'd20;
            8'h0C: hit_index_next = 5'd21;
            default: counter_access_next = 1'b0;
        endcase
    end

    wire [COUNTERS-1:0] counter_event;
    wire [31:0]         counter_value [0:COUNTERS-1];
    wire [5:0]          counter_pending [0:COUNTERS-1];
    reg  [4:0]          sweep;

    wire         host_visit = counter_access && ((state == S_READ_BUS) || local_write);
    wire         counter_clear = counter_access && local_write;
    wire [4:0]   visit = host_visit ? hit_index : sweep;
    wire [31:0]  visit_sum = counter_value[visit] + {26'd0, counter_pending[visit]};

    assign counter_event[20] = reject_now;
    assign counter_event[21] = reject_now && !reject_push;

    genvar port, item;
    generate
        for (port = 0; port < 4; port = port + 1) begin : port_events
            assign counter_event[5*port+0] = frame_sent[port];
            assign counter_event[5*port+1] = frame_received[port];
            assign counter_event[5*port+2] = frame_dropped[port];
            assign counter_event[5*port+3] = frame_resent[port];
            assign counter_event[5*port+4] = port_up_last[port] && !port_up[port];
        end

        for (item = 0; item < COUNTERS; item = item + 1) begin : counter
            reg  [31:0] count;
            reg  [5:0]  pending;
            wire        visited = visit == item;

            assign counter_value[item]   = count;
            assign counter_pending[item] = pending;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    count   <= 32'd0;
                    pending <= 6'd0;
                end else begin
                    if (visited)
                        count <= counter_clear ? 32'd0 : visit_sum;
                    pending <= (visited ? 6'd0 : pending) + {5'd0, counter_event[item]};
                end
            end
        end
    endgenerate

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            sweep <= 5'd0;
        else if (!host_visit)
            sweep <= (sweep == COUNTERS - 1) ? 5'd0 : sweep + 1'b1;
    end

    reg  [31:0]  local_read;

    always @(*) begin
        local_read = 32'd0;
        if (counter_access)
            local_read = visit_sum;
        else begin
            case (local_address)
                8'h00: local_read = IDENTITY;
                8'h01: local_read = CONFIGURATION;
                8'h02: local_read = {24'd0, port_enable, 3'd0, engine_enable};
                8'h03: local_read = {24'd0, port_live, port_up};
                8'h04: local_read = {20'd0, credits};
                8'h05: local_read = {16'd0, idle_time};
                8'h06: local_read = {16'd0, retransmit_time};
                8'h07: local_read = {24'd0, retry_limit};
                8'h08: local_read = destination_prefix;
                8'h09: local_read = {16'd0, source_address[47:32]};
                8'h0A: local_read = source_address[31:0];
                8'h0D: local_read = {22'd0, free_count};
                8'h0E: local_read = {20'd0, waiting_count};
                8'h10: local_read = {10'd0, capture_class_mask, 10'd0, capture_trigger_source,
                                     3'd0, capture_arm};
                8'h11: local_read = {27'd0, capture_trigger_kind};
                8'h12: local_read = {13'd0, capture_snapshot, capture_full, capture_triggered, 3'd0,
                                     trace_unread};
                8'h13: local_read = capture_lost;
                8'h14: local_read = capture_count;
                8'h15: local_read = {19'd0, capture_peak};
                default: local_read = 32'd0;
            endcase
        end
    end

    // ========================================================================
    // Upstream writer
    // ========================================================================
    reg  [UPSTREAM_BITS-1:0] upstream_write_pointer;
    reg  [UPSTREAM_BITS-1:0] upstream_read_pointer;
    reg  [UPSTREAM_BITS:0]   upstream_count;
    reg                      upstream_head;
    reg                      group_open;
    reg                      prefer_completion;
    reg                      prefer_reject;

    wire         upstream_space = upstream_count != UPSTREAM_DEPTH;
    wire         reject_waiting = reject_count != 4'd0;
    wire         completion_waiting = completion_valid || reject_waiting;

    wire         grant_response = upstream_space && response_valid &&
                                  (group_open || !completion_waiting || !prefer_completion);
    wire         grant_completion = upstream_space && !group_open && completion_waiting &&
                                    (!response_valid || prefer_completion);
    wire         pick_reject = reject_waiting && (!completion_valid || prefer_reject);

    assign response_accept  = grant_response;
    assign completion_ready = grant_completion && !pick_reject;

    wire [15:0]  completion_word_tag = pick_reject ? reject_tag[reject_read_pointer] : completion_tag;
    wire [3:0]   completion_word_status = pick_reject ? 4'd1 : completion_status;
    wire [31:0]  completion_word = {UP_COMPLETION, 8'd0, completion_word_status, completion_word_tag};

    wire         upstream_push = grant_response || grant_completion;
    wire [31:0]  upstream_push_data = grant_response ? response_data : completion_word;
    wire         upstream_fetch = (upstream_count != 0) && (!upstream_head || upstream_ready);

    cell_sram_tp #(
        .WIDTH         (32),
        .DEPTH         (UPSTREAM_DEPTH),
        .ADDRESS_WIDTH (UPSTREAM_BITS)
    ) upstream_fifo (
        .clock         (clock),
        .write_enable  (upstream_push),
        .write_address (upstream_write_pointer),
        .write_data    (upstream_push_data),
        .read_enable   (upstream_fetch),
        .read_address  (upstream_read_pointer),
        .read_data     (upstream_data)
    );

    assign upstream_valid = upstream_head;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            upstream_write_pointer <= {UPSTREAM_BITS{1'b0}};
            upstream_read_pointer  <= {UPSTREAM_BITS{1'b0}};
            upstream_count         <= {(UPSTREAM_BITS+1){1'b0}};
            upstream_head          <= 1'b0;
            group_open             <= 1'b0;
            prefer_completion      <= 1'b0;
            prefer_reject          <= 1'b0;
        end else begin
            if (upstream_push)
                upstream_write_pointer <= upstream_write_pointer + 1'b1;
            if (upstream_fetch)
                upstream_read_pointer <= upstream_read_pointer + 1'b1;
            if (upstream_push && !upstream_fetch)
                upstream_count <= upstream_count + 1'b1;
            else if (!upstream_push && upstream_fetch)
                upstream_count <= upstream_count - 1'b1;

            if (upstream_fetch)
                upstream_head <= 1'b1;
            else if (upstream_ready)
                upstream_head <= 1'b0;

            // groups are never split, and the two kinds of group take turns
            if (grant_response) begin
                group_open <= !response_last;
                if (response_last)
                    prefer_completion <= 1'b1;
            end
            if (grant_completion) begin
                prefer_completion <= 1'b0;
                if (completion_valid && reject_waiting)
                    prefer_reject <= !pick_reject;
            end
        end
    end

    // ========================================================================
    // Rejection queue
    // ========================================================================
    wire         reject_pop = grant_completion && pick_reject;

    always @(posedge clock) begin
        if (reject_push)
            reject_tag[reject_write_pointer] <= field;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reject_write_pointer <= 3'd0;
            reject_read_pointer  <= 3'd0;
            reject_count         <= 4'd0;
            trace_valid          <= 1'b0;
            trace_record         <= 108'd0;
        end else begin
            if (reject_push)
                reject_write_pointer <= reject_write_pointer + 1'b1;
            if (reject_pop)
                reject_read_pointer <= reject_read_pointer + 1'b1;
            if (reject_push && !reject_pop)
                reject_count <= reject_count + 1'b1;
            else if (!reject_push && reject_pop)
                reject_count <= reject_count - 1'b1;

            trace_valid <= reject_now;
            if (reject_now)
                trace_record <= {KIND_REJECT, cycle, field, 55'd0};
        end
    end

    // ========================================================================
    // Configuration registers
    // ========================================================================
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            engine_enable          <= 1'b1;
            port_enable            <= 4'hF;
            idle_time              <= 16'd10;
            retransmit_time        <= 16'd100;
            retry_limit            <= 8'd4;
            destination_prefix     <= 32'h0200_0001;
            source_address         <= 48'h0200_0000_0000;
            capture_arm            <= 1'b0;
            capture_force          <= 1'b0;
            capture_class_mask     <= 6'h3F;
            capture_trigger_source <= 2'd0;
            capture_trigger_kind   <= 5'h0C;
            port_up_last           <= 4'h0;
            trace_settle           <= 2'd0;
        end else begin
            capture_force <= 1'b0;
            port_up_last  <= port_up;

            // A trace read sizes its group from trace_unread, which follows
            // a write of TRACE_CONTROL three cycles later.
            if (local_write && local_address == 8'h10)
                trace_settle <= 2'd3;
            else if (trace_settle != 2'd0)
                trace_settle <= trace_settle - 2'd1;

            if (local_write) begin
                case (local_address)
                    8'h02: begin
                        engine_enable <= write_data[0];
                        port_enable   <= write_data[7:4];
                    end
                    8'h05: idle_time                    <= write_data[15:0];
                    8'h06: retransmit_time              <= write_data[15:0];
                    8'h07: retry_limit                  <= write_data[7:0];
                    8'h08: destination_prefix           <= write_data;
                    8'h09: source_address[47:32]        <= write_data[15:0];
                    8'h0A: source_address[31:0]         <= write_data;
                    8'h10: begin
                        capture_arm            <= write_data[0];
                        capture_force          <= write_data[1] && write_data[0];
                        capture_trigger_source <= write_data[5:4];
                        capture_class_mask     <= write_data[21:16];
                    end
                    8'h11: capture_trigger_kind         <= write_data[4:0];
                    default: ;
                endcase
            end
        end
    end

    // ========================================================================
    // Command decoder
    // ========================================================================
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state                     <= S_HEADER;
            opcode                    <= OP_NOP;
            field                     <= 16'd0;
            hit_index                 <= 5'd0;
            counter_access            <= 1'b0;
            work_key                  <= 32'd0;
            work_host                 <= 32'd0;
            work_length               <= 32'd0;
            words_left                <= 16'd0;
            records_left              <= 13'd0;
            word_select               <= 2'd0;
            assembly                  <= 96'd0;
            read_value                <= 32'd0;
            local_write               <= 1'b0;
            write_data                <= 32'd0;
            response_valid            <= 1'b0;
            response_data             <= 32'd0;
            response_last             <= 1'b0;
            shell_register_write      <= 1'b0;
            shell_register_read       <= 1'b0;
            shell_register_address    <= 8'd0;
            shell_register_write_data <= 32'd0;
            post_valid                <= 1'b0;
            post_tag                  <= 16'd0;
            post_key                  <= 32'd0;
            post_host_address         <= 23'd0;
            post_length               <= 13'd0;
            post_remote_address       <= 32'd0;
            doorbell                  <= 1'b0;
            request_active            <= 1'b0;
            request_write             <= 1'b0;
            request_address           <= 23'd0;
            request_beats_left        <= 15'd0;
            beats_outstanding         <= 5'd0;
            read_failed               <= 1'b0;
            host_memory_write_valid   <= 1'b0;
            host_memory_write_data    <= 128'd0;
            beat_write_pointer        <= 5'd0;
            beat_read_pointer         <= 5'd0;
            beat_loaded               <= 1'b0;
            record_loaded             <= 1'b0;
            record                    <= 108'd0;
            record_waiting            <= 1'b0;
            record_next               <= 108'd0;
            trace_read_request        <= 1'b0;
            trace_read_count          <= 13'd0;
        end else begin
            shell_register_write <= 1'b0;
            shell_register_read  <= 1'b0;
            local_write          <= 1'b0;
            post_valid           <= 1'b0;
            doorbell             <= 1'b0;
            trace_read_request   <= 1'b0;

            if (response_accept)
                response_valid <= 1'b0;

            if (host_memory_write_valid && host_memory_write_ready)
                host_memory_write_valid <= 1'b0;

            // request generator
            if (request_accept) begin
                request_address    <= request_address + {19'd0, chunk};
                request_beats_left <= request_beats_left - {11'd0, chunk};
                if (request_beats_left == {11'd0, chunk})
                    request_active <= 1'b0;
            end

            if (request_accept && !request_write)
                beats_outstanding <= beats_outstanding + {1'b0, chunk} - {4'd0, beat_consumed};
            else if (beat_consumed)
                beats_outstanding <= beats_outstanding - 1'b1;

            // beat buffer
            if (host_memory_read_valid)
                beat_write_pointer <= beat_write_pointer + 1'b1;
            if (host_memory_read_valid && host_memory_read_error)
                read_failed <= 1'b1;
            if (beat_fetch)
                beat_read_pointer <= beat_read_pointer + 1'b1;
            if (beat_fetch)
                beat_loaded <= 1'b1;
            else if (beat_consumed)
                beat_loaded <= 1'b0;

            case (state)
                S_HEADER: if (accept) begin
                    opcode         <= header_opcode;
                    field          <= command_data[15:0];
                    hit_index      <= hit_index_next;
                    counter_access <= counter_access_next;
                    case (header_opcode)
                        OP_NOP: ;
                        OP_WRITE:
                            state <= S_WRITE_DATA;
                        OP_READ:
                            if (command_data[15:9] != 7'd0) begin
                                response_valid <= 1'b1;
                                response_data  <= {UP_ERROR, 12'd0, 4'd0, OP_READ, CAUSE_REGISTER};
                                response_last  <= 1'b1;
                            end else begin
                                shell_register_read    <= command_data[8];
                                shell_register_address <= command_data[7:0];
                                state                  <= S_READ_BUS;
                            end
                        OP_WORK:
                            state <= S_WORK_KEY;
                        OP_DOORBELL:
                            doorbell <= 1'b1;
                        OP_MEMORY_WRITE, OP_MEMORY_READ:
                            state <= S_MEMORY_ADDRESS;
                        OP_TRACE_READ:
                            state <= S_TRACE_HEADER;
                        default: begin
                            response_valid <= 1'b1;
                            response_data  <= {UP_ERROR, 12'd0, 4'd0, header_opcode, CAUSE_OPCODE};
                            response_last  <= 1'b1;
                        end
                    endcase
                end

                S_WRITE_DATA: if (accept) begin
                    state       <= S_HEADER;
                    local_write <= field[15:8] == 8'h00;
                    write_data  <= command_data;
                    if (field[15:9] != 7'd0) begin
                        response_valid <= 1'b1;
                        response_data  <= error_word | {24'd0, CAUSE_REGISTER};
                        response_last  <= 1'b1;
                    end else if (shell_select) begin
                        shell_register_write      <= 1'b1;
                        shell_register_address    <= field[7:0];
                        shell_register_write_data <= command_data;
                    end
                end

                // the shell answers in the cycle after the read strobe
                S_READ_BUS: begin
                    read_value     <= local_read;
                    response_valid <= 1'b1;
                    response_data  <= {UP_REGISTER, 12'd0, field};
                    response_last  <= 1'b0;
                    state          <= S_READ_DATA;
                end

                S_READ_DATA: begin
                    if (shell_select)
                        read_value <= shell_register_read_data;
                    state <= S_READ_SEND;
                end

                S_READ_SEND: if (response_free) begin
                    response_valid <= 1'b1;
                    response_data  <= read_value;
                    response_last  <= 1'b1;
                    state          <= S_HEADER;
                end

                S_WORK_KEY: if (accept) begin
                    work_key <= command_data;
                    state    <= S_WORK_HOST;
                end

                S_WORK_HOST: if (accept) begin
                    work_host <= command_data;
                    state     <= S_WORK_LENGTH;
                end

                S_WORK_LENGTH: if (accept) begin
                    work_length <= command_data;
                    state       <= S_WORK_REMOTE;
                end

                S_WORK_REMOTE: if (accept) begin
                    state <= S_HEADER;
                    if (!work_ok) begin
                        response_valid <= 1'b1;
                        response_data  <= error_word | {24'd0, CAUSE_WORK};
                        response_last  <= 1'b1;
                    end else if (credits != 12'd0) begin
                        post_valid          <= 1'b1;
                        post_tag            <= field;
                        post_key            <= work_key;
                        post_host_address   <= work_host[26:4];
                        post_length         <= work_length[12:0];
                        post_remote_address <= command_data;
                    end
                end

                S_MEMORY_ADDRESS: if (accept) begin
                    words_left  <= field;
                    word_select <= 2'd0;
                    read_failed <= 1'b0;
                    if (!memory_ok) begin
                        response_valid <= 1'b1;
                        response_data  <= error_word | {24'd0, CAUSE_MEMORY};
                        response_last  <= 1'b1;
                        state          <= (opcode == OP_MEMORY_WRITE && field != 16'd0) ? S_DISCARD : S_HEADER;
                    end else begin
                        request_active     <= field != 16'd0;
                        request_write      <= opcode == OP_MEMORY_WRITE;
                        request_address    <= command_data[26:4];
                        request_beats_left <= {1'b0, field[15:2]};
                        if (opcode == OP_MEMORY_READ) begin
                            response_valid <= 1'b1;
                            response_data  <= {UP_MEMORY, 12'd0, field};
                            response_last  <= field == 16'd0;
                            state          <= (field == 16'd0) ? S_HEADER : S_MEMORY_READ;
                        end else begin
                            state <= (field == 16'd0) ? S_HEADER : S_MEMORY_WRITE;
                        end
                    end
                end

                S_MEMORY_WRITE: if (accept) begin
                    word_select <= word_select + 1'b1;
                    words_left  <= words_left - 1'b1;
                    case (word_select)
                        2'd0: assembly[95:64] <= command_data;
                        2'd1: assembly[63:32] <= command_data;
                        2'd2: assembly[31:0]  <= command_data;
                        default: begin
                            host_memory_write_valid <= 1'b1;
                            host_memory_write_data  <= {assembly, command_data};
                        end
                    endcase
                    if (words_left == 16'd1)
                        state <= S_MEMORY_WAIT;
                end

                S_MEMORY_WAIT:
                    if (!request_active && !host_memory_write_valid)
                        state <= S_HEADER;

                // Every beat has arrived before the last word goes, so
                // read_failed is final by then.
                S_MEMORY_READ: if (memory_word_load) begin
                    response_valid <= 1'b1;
                    response_data  <= beat_word;
                    response_last  <= (words_left == 16'd1) && !read_failed;
                    word_select    <= word_select + 1'b1;
                    words_left     <= words_left - 1'b1;
                    if (words_left == 16'd1)
                        state <= read_failed ? S_MEMORY_ERROR : S_HEADER;
                end

                S_MEMORY_ERROR: if (response_free) begin
                    response_valid <= 1'b1;
                    response_data  <= error_word | {24'd0, CAUSE_LOST_READ};
                    response_last  <= 1'b1;
                    state          <= S_HEADER;
                end

                S_DISCARD: if (accept) begin
                    words_left <= words_left - 1'b1;
                    if (words_left == 16'd1)
                        state <= S_HEADER;
                end

                S_TRACE_HEADER: if (response_free && trace_settle == 2'd0) begin
                    response_valid     <= 1'b1;
                    response_data      <= {UP_TRACE, 15'd0, records_granted};
                    response_last      <= records_granted == 13'd0;
                    records_left       <= records_granted;
                    trace_read_request <= records_granted != 13'd0;
                    trace_read_count   <= records_granted;
                    word_select        <= 2'd0;
                    state              <= (records_granted == 13'd0) ? S_HEADER : S_TRACE_WORDS;
                end

                S_TRACE_WORDS: begin
                    if (trace_read_valid && trace_read_ready) begin
                        record_next    <= trace_read_data;
                        record_waiting <= 1'b1;
                    end

                    if (record_waiting && (!record_loaded || record_sent)) begin
                        record         <= record_next;
                        record_loaded  <= 1'b1;
                        record_waiting <= 1'b0;
                    end else if (record_sent) begin
                        record_loaded <= 1'b0;
                    end

                    if (record_word_load) begin
                        response_valid <= 1'b1;
                        response_data  <= record_word;
                        response_last  <= (records_left == 13'd1) && (word_select == 2'd3);
                        word_select    <= word_select + 1'b1;
                        if (word_select == 2'd3) begin
                            records_left <= records_left - 1'b1;
                            if (records_left == 13'd1)
                                state <= S_HEADER;
                        end
                    end
                end

                default: state <= S_HEADER;
            endcase
        end
    end

endmodule
