// ============================================================================
// binding_snapshot.v : snapshot records of the binding state
// ============================================================================
`timescale 1ns/1ps
module binding_snapshot #(
    parameter CONTEXTS     = 256,
    parameter CONTEXT_BITS = 9
) (
    input  wire                      clock,
    input  wire                      reset_n,
    input  wire [31:0]               cycle,

    input  wire                      snapshot_request,
    output reg                       snapshot_done,
    output reg                       queue_hold_request,
    input  wire                      queue_hold_acknowledge,
    output reg                       queue_snapshot_start,
    input  wire                      queue_snapshot_done,

    // hold of the pipeline and the pool
    output reg                       hold,
    input  wire                      drained,

    // binding state
    input  wire [3:0]                live,
    input  wire [4*CONTEXT_BITS-1:0] bound_count,
    input  wire [31:0]               loss_epoch,
    input  wire [CONTEXT_BITS:0]     free_count,
    input  wire [10:0]               waiting_buckets,

    // reads through the pool and the pipeline
    output wire                      context_read,
    output wire [CONTEXT_BITS-1:0]   context_address,
    input  wire [54:0]               context_word,
    input  wire                      context_nonempty,
    output wire                      free_peek,
    output wire [CONTEXT_BITS-1:0]   free_peek_index,
    input  wire [CONTEXT_BITS-1:0]   free_peek_context,
    output wire                      table_read,
    output wire [9:0]                table_bucket,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [287:0]              table_word,
    // verilator lint_on UNUSEDSIGNAL
    output wire                      waiting_peek,
    output wire [9:0]                waiting_peek_index,
    input  wire [9:0]                waiting_peek_bucket,

    output reg                       trace_valid,
    output reg  [107:0]              trace_record
);

    localparam PHASE_IDLE       = 4'd0;
    localparam PHASE_DRAIN      = 4'd1;
    localparam PHASE_HOLD       = 4'd2;
    localparam PHASE_BEGIN      = 4'd3;
    localparam PHASE_FREE       = 4'd4;
    localparam PHASE_GENERATION = 4'd5;
    localparam PHASE_ENTRY      = 4'd6;
    localparam PHASE_QUEUE      = 4'd7;
    localparam PHASE_WAIT       = 4'd8;
    localparam PHASE_END        = 4'd9;

    localparam KIND_BEGIN      = 5'h10;
    localparam KIND_FREE       = 5'h11;
    localparam KIND_GENERATION = 5'h12;
    localparam KIND_ENTRY      = 5'h13;
    localparam KIND_WAIT       = 5'h15;
    localparam KIND_END        = 5'h16;

    localparam [CONTEXT_BITS:0] CONTEXT_COUNT = CONTEXTS[CONTEXT_BITS:0];

    reg  [3:0]              phase;
    reg  [11:0]             index;
    reg  [11:0]             total;
    reg                     reading;
    reg  [11:0]             index_read;
    reg                     peeked;
    reg                     fetched;
    reg  [9:0]              fetched_bucket;
    reg  [2:0]              slot;
    reg  [69:0]             slots;
    reg                     queue_started;
    reg                     request_pending;

    wire issuing   = (phase == PHASE_FREE || phase == PHASE_GENERATION || phase == PHASE_ENTRY
                      || phase == PHASE_WAIT) && index < total;
    wire last_read = index_read == total - 12'd1;

    assign context_read       = issuing && (phase == PHASE_GENERATION || phase == PHASE_ENTRY);
    assign context_address    = index[CONTEXT_BITS-1:0];
    assign free_peek          = issuing && phase == PHASE_FREE;
    assign free_peek_index    = index[CONTEXT_BITS-1:0];
    assign waiting_peek       = issuing && phase == PHASE_WAIT;
    assign waiting_peek_index = index[9:0];
    assign table_read         = phase == PHASE_WAIT;
    assign table_bucket       = waiting_peek_bucket;

    // entry fields
    wire [2:0]  entry_state = context_word[2:0];
    wire [7:0]  entry_generation = context_word[10:3];
    wire [1:0]  entry_port  = context_word[12:11];
    wire [9:0]  entry_bucket = context_word[22:13];
    wire [1:0]  entry_way   = context_word[24:23];
    wire [7:0]  entry_epoch = context_word[32:25];
    wire [21:0] entry_key_high = context_word[54:33];
    wire [31:0] entry_key   = {entry_key_high, entry_bucket ^ entry_key_high[9:0]
                               ^ entry_key_high[19:10] ^ {8'd0, entry_key_high[21:20]}};
    wire        entry_bound = entry_state == 3'd1 || entry_state == 3'd2 || entry_state == 3'd5;
    wire [2:0]  entry_report = entry_state != 3'd2 ? entry_state : context_nonempty ? 3'd2 : 3'd3;
    wire        entry_marked = entry_epoch != loss_epoch[8*entry_port +: 8];

    // wait list of a waiting bucket, from the spare bits of the four banks
    // verilator lint_off UNUSEDSIGNAL
    wire [79:0] wait_spare  = {table_word[287:268], table_word[215:196],
                               table_word[143:124], table_word[71:52]};
    wire [10:0] wait_head   = wait_spare[10:0];
    wire [11:0] wait_length = wait_spare[33:22];
    // verilator lint_on UNUSEDSIGNAL

    reg        record_valid;
    reg [4:0]  record_kind;
    reg [70:0] record_payload;

    always @(*) begin
        record_valid   = 1'b0;
        record_kind    = KIND_END;
        record_payload = 71'd0;
        case (phase)
            PHASE_BEGIN: begin
                record_valid          = 1'b1;
                record_kind           = KIND_BEGIN;
                record_payload[70:67] = live;
                record_payload[66:31] = {bound_count[3*CONTEXT_BITS +: 9], bound_count[2*CONTEXT_BITS +: 9],
                                         bound_count[CONTEXT_BITS +: 9], bound_count[0 +: 9]};
                record_payload[30:22] = free_count[8:0];
                record_payload[21:11] = waiting_buckets;
            end
            PHASE_FREE: begin
                record_valid = reading && (slot == 3'd6 || last_read);
                record_kind  = KIND_FREE;
                record_payload[69:0] = slots;
                case (slot)
                    3'd0:    record_payload[69:60] = {1'b1, free_peek_context};
                    3'd1:    record_payload[59:50] = {1'b1, free_peek_context};
                    3'd2:    record_payload[49:40] = {1'b1, free_peek_context};
                    3'd3:    record_payload[39:30] = {1'b1, free_peek_context};
                    3'd4:    record_payload[29:20] = {1'b1, free_peek_context};
                    3'd5:    record_payload[19:10] = {1'b1, free_peek_context};
                    default: record_payload[9:0]   = {1'b1, free_peek_context};
                endcase
            end
            PHASE_GENERATION: begin
                record_valid = reading && (slot == 3'd6 || last_read);
                record_kind  = KIND_GENERATION;
                record_payload[70:62] = index_read[8:0] - {6'd0, slot};
                record_payload[55:0]  = slots[55:0];
                case (slot)
                    3'd0:    record_payload[55:48] = entry_generation;
                    3'd1:    record_payload[47:40] = entry_generation;
                    3'd2:    record_payload[39:32] = entry_generation;
                    3'd3:    record_payload[31:24] = entry_generation;
                    3'd4:    record_payload[23:16] = entry_generation;
                    3'd5:    record_payload[15:8]  = entry_generation;
                    default: record_payload[7:0]   = entry_generation;
                endcase
            end
            PHASE_ENTRY: begin
                record_valid          = reading && entry_bound;
                record_kind           = KIND_ENTRY;
                record_payload[70:62] = index_read[8:0];
                record_payload[61:30] = entry_key;
                record_payload[29:28] = entry_port;
                record_payload[27:20] = entry_generation;
                record_payload[19:18] = entry_way;
                record_payload[17:15] = entry_report;
                record_payload[14]    = entry_marked;
            end
            PHASE_WAIT: begin
                record_valid          = fetched;
                record_kind           = KIND_WAIT;
                record_payload[70:61] = fetched_bucket;
                record_payload[60:49] = wait_length;
                record_payload[48:38] = wait_head;
            end
            PHASE_END: begin
                record_valid = 1'b1;
                record_kind  = KIND_END;
            end
            default: ;
        endcase
    end

    wire phase_done = !issuing && !reading && !peeked && !fetched;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            phase                <= PHASE_IDLE;
            index                <= 12'd0;
            total                <= 12'd0;
            reading              <= 1'b0;
            index_read           <= 12'd0;
            fetched              <= 1'b0;
            fetched_bucket       <= 10'd0;
            slot                 <= 3'd0;
            slots                <= 70'd0;
            queue_started        <= 1'b0;
            request_pending      <= 1'b0;
            hold                 <= 1'b0;
            queue_hold_request   <= 1'b0;
            queue_snapshot_start <= 1'b0;
            snapshot_done        <= 1'b0;
            trace_valid          <= 1'b0;
            trace_record         <= 108'd0;
        end else begin
            queue_snapshot_start <= 1'b0;
            snapshot_done        <= 1'b0;
            trace_valid          <= record_valid;
            trace_record         <= {record_kind, cycle, record_payload};

            reading    <= issuing && phase != PHASE_WAIT;
            index_read <= index;
            peeked         <= waiting_peek;
            fetched        <= peeked;
            fetched_bucket <= waiting_peek_bucket;
            if (issuing)
                index <= index + 12'd1;

            // seven values to a record
            if (reading && (phase == PHASE_FREE || phase == PHASE_GENERATION)) begin
                if (slot == 3'd6 || last_read) begin
                    slot  <= 3'd0;
                    slots <= 70'd0;
                end else begin
                    slot  <= slot + 3'd1;
                    slots <= record_payload[69:0];
                end
            end

            // A request after SNAP_BEGIN was written waits for the next
            // snapshot. One before it is served by the snapshot under way.
            if (snapshot_request && phase > PHASE_BEGIN)
                request_pending <= 1'b1;

            case (phase)
                PHASE_IDLE:
                    if (snapshot_request || request_pending) begin
                        hold            <= 1'b1;
                        request_pending <= 1'b0;
                        phase           <= PHASE_DRAIN;
                    end
                PHASE_DRAIN:
                    if (drained) begin
                        queue_hold_request <= 1'b1;
                        phase              <= PHASE_HOLD;
                    end
                PHASE_HOLD:
                    if (queue_hold_acknowledge)
                        phase <= PHASE_BEGIN;
                PHASE_BEGIN: begin
                    phase <= PHASE_FREE;
                    index <= 12'd0;
                    total <= {{(11-CONTEXT_BITS){1'b0}}, free_count};
                end
                PHASE_FREE:
                    if (phase_done) begin
                        phase <= PHASE_GENERATION;
                        index <= 12'd0;
                        total <= {{(11-CONTEXT_BITS){1'b0}}, CONTEXT_COUNT};
                    end
                PHASE_GENERATION:
                    if (phase_done) begin
                        phase <= PHASE_ENTRY;
                        index <= 12'd0;
                    end
                PHASE_ENTRY:
                    if (phase_done) begin
                        phase         <= PHASE_QUEUE;
                        queue_started <= 1'b0;
                    end
                PHASE_QUEUE:
                    if (!queue_started) begin
                        queue_snapshot_start <= 1'b1;
                        queue_started        <= 1'b1;
                    end else if (queue_snapshot_done) begin
                        phase <= PHASE_WAIT;
                        index <= 12'd0;
                        total <= {1'b0, waiting_buckets};
                    end
                PHASE_WAIT:
                    if (phase_done)
                        phase <= PHASE_END;
                PHASE_END: begin
                    phase              <= PHASE_IDLE;
                    hold               <= 1'b0;
                    queue_hold_request <= 1'b0;
                    snapshot_done      <= 1'b1;
                end
                default:
                    phase <= PHASE_IDLE;
            endcase
        end
    end

endmodule
