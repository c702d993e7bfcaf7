// ============================================================================
// rgmii_transmit.v : gigabit transmit framing onto RGMII
// ============================================================================
// Kept as its own module through synthesis, so that its logic is mapped
// against its own depth and not relaxed to the depth of the engine paths.
(* keep_hierarchy *)
module rgmii_transmit (
    input  wire        clock,
    input  wire        clock_90,
    input  wire        reset_n,

    input  wire        frame_valid,
    output wire        frame_ready,
    input  wire        frame_error,

    input  wire        fifo_valid,
    output wire        fifo_ready,
    input  wire [31:0] fifo_data,
    input  wire        fifo_last,
    input  wire [1:0]  fifo_bytes,
    input  wire        word_resetting,

    output reg         frame_sent_toggle,

    output wire        rgmii_tx_clock,
    output wire        rgmii_tx_control,
    output wire [3:0]  rgmii_tx_data
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] PREAMBLE = 3'd1;
    localparam [2:0] DATA     = 3'd2;
    localparam [2:0] PAD      = 3'd3;
    localparam [2:0] FCS      = 3'd4;
    localparam [2:0] ABORT    = 3'd5;
    localparam [2:0] DROP     = 3'd6;

    localparam [7:0] PREAMBLE_BYTE = 8'h55;
    localparam [7:0] SFD_BYTE      = 8'hD5;
    localparam       MINIMUM_BYTES = 60;
    localparam [3:0] GAP_BYTES     = 4'd12;

    reg  [2:0]  state;
    reg  [3:0]  count;
    reg  [5:0]  length;
    reg  [31:0] crc;

    // Count and length decodes, registered
    reg         gap_done;
    reg         preamble_end;
    reg         short;

    // Word on the wire, bytes left as a one-hot count
    reg  [31:0] current;
    reg  [3:0]  current_lanes;
    reg         current_last;

    // The sent toggle keeps its value through a reset, because a reset
    // that cleared it would look like a sent frame to the core.
    initial frame_sent_toggle = 1'b0;

    // ------------------------------------------------------------------------
    // Word buffer
    // ------------------------------------------------------------------------
    // Words go from the FIFO's block RAM output straight into two slots, so
    // no logic follows its slow clock-to-output. The ready to the FIFO is a
    // flip-flop, which keeps the sequencer out of the FIFO's fetch and the
    // block RAM clock enable.
    reg  [34:0] slot_entry_0;
    reg  [34:0] slot_entry_1;
    reg  [1:0]  slot_valid;
    reg         slot_write;
    reg         slot_read;
    reg         slot_room;
    wire        word_ready;

    wire        take = fifo_valid && slot_room;
    reg  [1:0]  slot_valid_next;

    assign fifo_ready = slot_room;

    always @(*) begin
        slot_valid_next = slot_valid;
        if (take)
            slot_valid_next[slot_write] = 1'b1;
        if (word_ready)
            slot_valid_next[slot_read] = 1'b0;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_valid <= 2'b00;
            slot_write <= 1'b0;
            slot_read  <= 1'b0;
            slot_room  <= 1'b1;
        end else if (word_resetting) begin
            slot_valid <= 2'b00;
            slot_write <= 1'b0;
            slot_read  <= 1'b0;
            slot_room  <= 1'b1;
        end else begin
            slot_valid <= slot_valid_next;
            slot_room  <= !(&slot_valid_next);
            if (take)
                slot_write <= !slot_write;
            if (word_ready)
                slot_read <= !slot_read;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_entry_0 <= 35'd0;
            slot_entry_1 <= 35'd0;
        end else if (take) begin
            if (slot_write)
                slot_entry_1 <= {fifo_last, fifo_bytes, fifo_data};
            else
                slot_entry_0 <= {fifo_last, fifo_bytes, fifo_data};
        end
    end

    wire [34:0] word_entry = slot_read ? slot_entry_1 : slot_entry_0;
    wire        word_valid = slot_valid[slot_read];
    wire [31:0] word_data  = word_entry[31:0];
    wire [1:0]  word_bytes = word_entry[33:32];
    wire        word_last  = word_entry[34];

    // ------------------------------------------------------------------------
    // Byte selection
    // ------------------------------------------------------------------------
    wire [3:0]  word_lanes = (word_last && word_bytes != 2'd0) ? 4'b0001 << (word_bytes - 1'b1) : 4'b1000;
    wire        starving   = !word_valid || word_resetting;
    wire        word_end   = current_lanes[0];
    wire        need_word  = preamble_end || ((state == DATA) && word_end && !current_last);
    wire [7:0]  crc_byte   = (state == PAD) ? 8'h00 : current[31:24];
    wire [31:0] crc_next;

    ethernet_crc frame_check (
        .crc  (crc),
        .data (crc_byte),
        .next (crc_next)
    );

    wire start = gap_done && frame_valid && !word_resetting;

    assign frame_ready = start;
    assign word_ready  = (need_word && !starving) || ((state == DROP) && word_valid);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    reg [7:0] next_byte;
    reg       next_enable;
    reg       next_error;

    always @(*) begin
        next_byte   = 8'h00;
        next_enable = 1'b0;
        next_error  = 1'b0;
        case (state)
            PREAMBLE: begin
                next_byte   = preamble_end ? SFD_BYTE : PREAMBLE_BYTE;
                next_enable = 1'b1;
            end
            DATA: begin
                next_byte   = current[31:24];
                next_enable = 1'b1;
            end
            PAD: begin
                next_enable = 1'b1;
            end
            FCS: begin
                next_byte   = ~crc[7:0];
                next_enable = 1'b1;
            end
            ABORT: begin
                next_enable = 1'b1;
                next_error  = 1'b1;
            end
            default: ;
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state         <= IDLE;
            count         <= GAP_BYTES - 1'b1;
            length        <= 6'd0;
            crc           <= 32'hFFFFFFFF;
            gap_done      <= 1'b0;
            preamble_end  <= 1'b0;
            short         <= 1'b1;
            current       <= 32'd0;
            current_lanes <= 4'd0;
            current_last  <= 1'b0;
        end else begin
            gap_done     <= 1'b0;
            preamble_end <= 1'b0;

            if (need_word && !starving) begin
                current       <= word_data;
                current_lanes <= word_lanes;
                current_last  <= word_last;
            end

            case (state)
                IDLE: begin
                    if (count != 4'd0) begin
                        count    <= count - 1'b1;
                        gap_done <= (count == 4'd1);
                    end else if (start) begin
                        state <= frame_error ? DROP : PREAMBLE;
                        count <= 4'd0;
                    end else
                        gap_done <= 1'b1;
                end

                PREAMBLE: begin
                    count        <= count + 1'b1;
                    preamble_end <= (count == 4'd6);
                    length       <= 6'd0;
                    short        <= 1'b1;
                    crc          <= 32'hFFFFFFFF;
                    if (preamble_end)
                        state <= starving ? ABORT : DATA;
                end

                DATA: begin
                    crc <= crc_next;
                    if (short) begin
                        length <= length + 1'b1;
                        short  <= (length < MINIMUM_BYTES - 2);
                    end
                    if (!word_end) begin
                        current       <= {current[23:0], 8'h00};
                        current_lanes <= current_lanes >> 1;
                    end else if (current_last) begin
                        if (short)
                            state <= PAD;
                        else begin
                            state <= FCS;
                            count <= 4'd0;
                        end
                    end else if (starving)
                        state <= ABORT;
                end

                PAD: begin
                    crc    <= crc_next;
                    length <= length + 1'b1;
                    short  <= (length < MINIMUM_BYTES - 2);
                    if (!short) begin
                        state <= FCS;
                        count <= 4'd0;
                    end
                end

                // The last CRC is sent from its own register, inverted and
                // lowest byte first.
                FCS: begin
                    crc   <= {8'hFF, crc[31:8]};
                    count <= count + 1'b1;
                    if (count == 4'd3) begin
                        state <= IDLE;
                        count <= GAP_BYTES - 1'b1;
                    end
                end

                // A cut frame ends with one error byte and the rest of it
                // is taken from the FIFO and thrown away.
                ABORT: begin
                    state <= word_resetting ? IDLE : DROP;
                    count <= GAP_BYTES - 1'b1;
                end

                default: begin
                    if (word_resetting || (word_valid && word_last)) begin
                        state <= IDLE;
                        count <= GAP_BYTES - 1'b1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // RGMII output
    // ------------------------------------------------------------------------
    reg [7:0] output_byte;
    reg       output_enable;
    reg       output_error;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            output_byte   <= 8'h00;
            output_enable <= 1'b0;
            output_error  <= 1'b0;
        end else begin
            output_byte   <= next_byte;
            output_enable <= next_enable;
            output_error  <= next_error;
        end
    end

    // Sent count
    // A frame counts once its last FCS byte has left the pins, four edges
    // after the output register took it: the data cells take the byte at
    // the first, drive it from the third and hold it until the fourth. A
    // reset in between clears the byte at the pins and the frame's count.
    wire       last_byte = (state == FCS) && (count == 4'd3);
    reg  [3:0] sent_stage;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            sent_stage <= 4'd0;
        else
            sent_stage <= {sent_stage[2:0], last_byte};
    end

    always @(posedge clock)
        if (sent_stage[3])
            frame_sent_toggle <= ~frame_sent_toggle;

    // The data cells are cleared with the transmit reset, because a pair
    // they took before the reset reached the output register would leave
    // as a runt frame. TXC keeps running through a reset.
    ddr_output #(.WIDTH(5)) data_pins (
        .clock     (clock),
        .reset     (!reset_n),
        .data_rise ({output_enable, output_byte[3:0]}),
        .data_fall ({output_enable ^ output_error, output_byte[7:4]}),
        .pad       ({rgmii_tx_control, rgmii_tx_data})
    );

    ddr_output #(.WIDTH(1)) clock_pin (
        .clock     (clock_90),
        .reset     (1'b0),
        .data_rise (1'b1),
        .data_fall (1'b0),
        .pad       (rgmii_tx_clock)
    );

endmodule
