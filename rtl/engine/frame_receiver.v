// ============================================================================
// frame_receiver.v : transport header parser and receive FIFO
// ============================================================================
`timescale 1ns/1ps
module frame_receiver #(
    parameter CONTEXTS     = 256,
    parameter CONTEXT_BITS = 9
) (
    input  wire                    clock,
    input  wire                    reset_n,
    input  wire                    port_up,

    input  wire                    receive_valid,
    input  wire [31:0]             receive_data,
    input  wire                    receive_last,
    input  wire [1:0]              receive_bytes,
    input  wire                    receive_error,

    output wire                    frame_valid,
    input  wire                    frame_ready,
    output wire [1:0]              frame_code,
    output wire [2:0]              frame_flags,
    output wire [CONTEXT_BITS-1:0] frame_context,
    output wire [7:0]              frame_generation,
    output wire [23:0]             frame_sequence,
    output wire [31:0]             frame_key,
    output wire [15:0]             frame_tag,

    output reg                     frame_received,
    output reg                     frame_dropped
);

    localparam [15:0] CONTEXT_LIMIT = CONTEXTS[15:0];

    // ------------------------------------------------------------------------
    // Header capture
    // ------------------------------------------------------------------------
    reg  [3:0]  word_index;
    reg  [15:0] ether_type;
    reg  [7:0]  frame_type;
    reg  [2:0]  flags;
    reg  [15:0] context_field;
    reg  [7:0]  generation;
    reg  [23:0] sequence_number;
    reg  [31:0] key;
    reg  [15:0] tag;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_index      <= 4'd0;
            ether_type      <= 16'd0;
            frame_type      <= 8'd0;
            flags           <= 3'd0;
            context_field   <= 16'd0;
            generation      <= 8'd0;
            sequence_number <= 24'd0;
            key             <= 32'd0;
            tag             <= 16'd0;
        end else if (receive_valid) begin
            if (receive_last)
                word_index <= 4'd0;
            else if (word_index != 4'd15)
                word_index <= word_index + 4'd1;

            case (word_index)
                4'd3: begin
                    ether_type <= receive_data[31:16];
                    frame_type <= receive_data[15:8];
                    flags      <= receive_data[2:0];
                end
                4'd4: begin
                    context_field          <= receive_data[31:16];
                    generation             <= receive_data[15:8];
                    sequence_number[23:16] <= receive_data[7:0];
                end
                4'd5: begin
                    sequence_number[15:0] <= receive_data[31:16];
                    key[31:16]            <= receive_data[15:0];
                end
                4'd6: begin
                    key[15:0] <= receive_data[31:16];
                    tag       <= receive_data[15:0];
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame check on the last word
    // ------------------------------------------------------------------------
    // A frame holds the 46 header bytes once word 11 carries at least two bytes.
    wire long_enough  = word_index > 4'd11 ||
                        (word_index == 4'd11 && (receive_bytes == 2'd0 || receive_bytes >= 2'd2));
    wire target_type  = frame_type >= 8'h81 && frame_type <= 8'h84;
    wire known        = context_field < CONTEXT_LIMIT;
    wire frame_good   = receive_valid && receive_last && !receive_error && long_enough &&
                        ether_type == 16'h88B5 && target_type && known;
    wire frame_end    = receive_valid && receive_last;

    wire fifo_ready;
    wire [1:0] code   = frame_type[1:0] - 2'd1;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_received <= 1'b0;
            frame_dropped  <= 1'b0;
        end else begin
            frame_received <= frame_end;
            frame_dropped  <= frame_end && !(frame_good && fifo_ready && port_up);
        end
    end

    // Sized for every frame that can arrive at line rate while the engine
    // is held by a migration walk and a snapshot together.
    packet_fifo #(
        .WIDTH         (2 + 3 + CONTEXT_BITS + 8 + 24 + 32 + 16),
        .DEPTH         (256),
        .ADDRESS_WIDTH (8)
    ) receive_fifo (
        .clock         (clock),
        .reset_n       (reset_n),
        .flush         (!port_up),
        .write_valid   (frame_good && port_up),
        .write_ready   (fifo_ready),
        .write_data    ({code, flags, context_field[CONTEXT_BITS-1:0], generation, sequence_number, key, tag}),
        .read_valid    (frame_valid),
        .read_ready    (frame_ready),
        .read_data     ({frame_code, frame_flags, frame_context, frame_generation, frame_sequence, frame_key,
                         frame_tag})
    );

endmodule
