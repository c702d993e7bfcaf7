// ============================================================================
// rgmii_receive.v : gigabit receive framing from RGMII
// ============================================================================
module rgmii_receive (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        rgmii_rx_control,
    input  wire [3:0]  rgmii_rx_data,

    output reg         word_valid,
    input  wire        word_ready,
    output reg  [31:0] word_data,
    output reg         word_last,
    output reg  [1:0]  word_bytes,
    output reg  [2:0]  word_status,
    input  wire        word_resetting,

    output reg  [3:0]  inband_status
);

    // word_status bits: [0] any error, [1] FCS or code error, [2] overflow
    localparam [7:0]  PREAMBLE_BYTE = 8'h55;
    localparam [7:0]  SFD_BYTE      = 8'hD5;
    localparam [31:0] CRC_RESIDUE   = 32'hDEBB20E3;
    localparam        MINIMUM_BYTES = 64;

    // ------------------------------------------------------------------------
    // RGMII input
    // ------------------------------------------------------------------------
    wire [3:0] low_nibble;
    wire [3:0] high_nibble;
    wire       control_rise;
    wire       control_fall;

    ddr_input #(.WIDTH(5)) data_pins (
        .clock     (clock),
        .pad       ({rgmii_rx_control, rgmii_rx_data}),
        .data_rise ({control_rise, low_nibble}),
        .data_fall ({control_fall, high_nibble})
    );

    reg [7:0] rx_byte;
    reg       rx_valid;
    reg       rx_error;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rx_byte  <= 8'h00;
            rx_valid <= 1'b0;
            rx_error <= 1'b0;
        end else begin
            rx_byte  <= {high_nibble, low_nibble};
            rx_valid <= control_rise;
            rx_error <= control_rise ^ control_fall;
        end
    end

    // ------------------------------------------------------------------------
    // In-band status
    // ------------------------------------------------------------------------
    // Status is taken from the interframe on the fifth byte in a row with the
    // same nibble, because a shorter value could miss two equal core samples.
    reg [3:0] status_candidate;
    reg [1:0] status_repeat;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            status_candidate <= 4'd0;
            status_repeat    <= 2'd0;
            inband_status    <= 4'd0;
        end else if (!rx_valid && !rx_error) begin
            status_candidate <= rx_byte[3:0];
            if (rx_byte[3:0] != status_candidate)
                status_repeat <= 2'd0;
            else if (status_repeat != 2'd3)
                status_repeat <= status_repeat + 1'b1;
            else
                inband_status <= status_candidate;
        end
    end

    // ------------------------------------------------------------------------
    // Frame check
    // ------------------------------------------------------------------------
    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] FRAME = 2'd1;
    localparam [1:0] SKIP  = 2'd2;

    reg  [1:0]  state;
    reg  [31:0] crc;
    reg  [6:0]  length;
    reg         code_error;
    reg  [31:0] delay;
    reg  [2:0]  delay_count;
    reg  [31:0] pack;
    reg  [2:0]  pack_count;
    reg         dropping;
    reg         marker_pending;

    wire [31:0] crc_next;

    ethernet_crc frame_check (
        .crc  (crc),
        .data (rx_byte),
        .next (crc_next)
    );

    // The last four bytes are the FCS, so a byte is packed only once four
    // more have followed it.
    wire byte_out   = (state == FRAME) && rx_valid && (delay_count == 3'd4);
    wire emit_body = byte_out && (pack_count == 3'd4);
    wire emit_last = (state == FRAME) && !rx_valid;
    wire bad_frame = code_error || (crc != CRC_RESIDUE) || (length < MINIMUM_BYTES) ||
                     (pack_count == 3'd0);

    // ------------------------------------------------------------------------
    // Word output
    // ------------------------------------------------------------------------
    // A word that finds the FIFO full is lost, so the rest of the frame is
    // dropped and an error marker is written as soon as there is room. While
    // the FIFO is closed the frame is dropped without a marker, because the
    // reader ends the cut frame itself.
    wire emit      = (emit_body || emit_last) && !dropping && !marker_pending;
    wire send_mark = marker_pending && !word_resetting;
    wire lost      = (emit_body || emit_last) && !dropping && (marker_pending || !word_ready) &&
                     !word_resetting;

    always @(*) begin
        word_valid  = 1'b0;
        word_data   = pack;
        word_last   = emit_last;
        word_bytes  = pack_count[1:0];
        word_status = (emit_last && bad_frame) ? 3'b011 : 3'b000;
        if (send_mark) begin
            word_valid  = 1'b1;
            word_data   = 32'd0;
            word_last   = 1'b1;
            word_bytes  = 2'd1;
            word_status = 3'b101;
        end else if (emit)
            word_valid = 1'b1;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state          <= IDLE;
            crc            <= 32'hFFFFFFFF;
            length         <= 7'd0;
            code_error     <= 1'b0;
            delay          <= 32'd0;
            delay_count    <= 3'd0;
            pack           <= 32'd0;
            pack_count     <= 3'd0;
            dropping       <= 1'b0;
            marker_pending <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    crc         <= 32'hFFFFFFFF;
                    length      <= 7'd0;
                    code_error  <= 1'b0;
                    delay_count <= 3'd0;
                    pack_count  <= 3'd0;
                    dropping    <= word_resetting;
                    if (rx_valid) begin
                        if (rx_byte == SFD_BYTE)
                            state <= FRAME;
                        else if (rx_byte != PREAMBLE_BYTE)
                            state <= SKIP;
                    end
                end

                FRAME: begin
                    if (rx_valid) begin
                        crc        <= crc_next;
                        delay      <= {delay[23:0], rx_byte};
                        code_error <= code_error || rx_error;
                        if (length != 7'd127)
                            length <= length + 1'b1;
                        if (delay_count != 3'd4)
                            delay_count <= delay_count + 1'b1;
                        if (byte_out) begin
                            if (pack_count == 3'd0 || pack_count == 3'd4) begin
                                pack       <= {delay[31:24], 24'd0};
                                pack_count <= 3'd1;
                            end else begin
                                pack       <= pack | ({delay[31:24], 24'd0} >> (8 * pack_count));
                                pack_count <= pack_count + 1'b1;
                            end
                        end
                    end else
                        state <= IDLE;
                end

                default: begin
                    if (!rx_valid)
                        state <= IDLE;
                end
            endcase

            if (word_resetting || lost)
                dropping <= 1'b1;

            if (word_resetting)
                marker_pending <= 1'b0;
            else if (lost)
                marker_pending <= 1'b1;
            else if (send_mark && word_ready)
                marker_pending <= 1'b0;
        end
    end

endmodule
