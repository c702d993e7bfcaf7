// ============================================================================
// gigabit_mac.v : one RGMII gigabit port with speed-bridge FIFOs
// ============================================================================
module gigabit_mac #(
    parameter TRANSMIT_ADDRESS_WIDTH = 9,
    parameter RECEIVE_ADDRESS_WIDTH  = 4
) (
    // Core domain
    input  wire        clock,
    input  wire        reset_n,

    input  wire        transmit_valid,
    output wire        transmit_ready,
    input  wire [31:0] transmit_data,
    input  wire        transmit_last,
    input  wire [1:0]  transmit_bytes,
    input  wire        transmit_error,
    input  wire        transmit_flush,
    input  wire        transmit_close,
    input  wire        receive_close,

    output reg         receive_valid,
    output reg  [31:0] receive_data,
    output reg         receive_last,
    output reg  [1:0]  receive_bytes,
    output reg         receive_error,

    output wire        inband_link_up,
    output wire [1:0]  inband_speed,

    output reg  [31:0] frames_sent,
    output reg  [31:0] frames_received,
    output reg  [31:0] fcs_errors,
    output reg  [31:0] overflow_drops,

    // Transmit domain
    input  wire        transmit_clock,
    input  wire        transmit_clock_90,
    input  wire        transmit_reset_n,

    // Receive domain
    input  wire        receive_clock,
    input  wire        receive_async_reset_n,

    // RGMII pins
    output wire        rgmii_tx_clock,
    output wire        rgmii_tx_control,
    output wire [3:0]  rgmii_tx_data,
    input  wire        rgmii_rx_control,
    input  wire [3:0]  rgmii_rx_data
);

    // ------------------------------------------------------------------------
    // Transmit reset
    // ------------------------------------------------------------------------
    // Each MAC takes its own register copy of the transmit reset, asserted
    // with it and released one cycle later, because the four MACs sit on both
    // sides of the die. keep stops synthesis from merging the four copies.
    reg transmit_port_reset_n;

    (* keep *)
    always @(posedge transmit_clock or negedge transmit_reset_n)
        if (!transmit_reset_n)
            transmit_port_reset_n <= 1'b0;
        else
            transmit_port_reset_n <= 1'b1;

    // ------------------------------------------------------------------------
    // Transmit ingress, core domain
    // ------------------------------------------------------------------------
    // A flush closes the write ends of both transmit FIFOs, which clears them
    // at both ends. Words of a frame that has lost part of itself are taken
    // and dropped up to its last word, so no partial frame is ever queued.
    // The close input shuts the same ends ahead of a transmit domain reset.
    reg  transmit_flushing;
    reg  transmit_in_frame;
    reg  transmit_dropping;

    wire data_write_ready;
    wire data_write_resetting;
    wire frame_write_ready;
    wire frame_write_resetting;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            transmit_flushing <= 1'b0;
        else
            transmit_flushing <= transmit_flush;
    end

    wire transmit_fifo_close = transmit_flushing || transmit_close;

    wire transmit_open    = !data_write_resetting && !frame_write_resetting;
    wire transmit_discard = transmit_flush || transmit_dropping;
    wire transmit_accept  = transmit_valid && transmit_ready;
    wire transmit_write   = transmit_accept && !transmit_discard;
    wire transmit_more    = transmit_accept ? !transmit_last : transmit_in_frame;

    assign transmit_ready = transmit_discard ||
                            (transmit_open && data_write_ready && frame_write_ready);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            transmit_in_frame <= 1'b0;
            transmit_dropping <= 1'b0;
        end else begin
            transmit_in_frame <= transmit_more;
            transmit_dropping <= transmit_more &&
                                 (transmit_dropping || transmit_flush || !transmit_open);
        end
    end

    // ------------------------------------------------------------------------
    // Transmit speed bridge
    // ------------------------------------------------------------------------
    wire        word_valid;
    wire        word_ready;
    wire [34:0] word_entry;
    wire        word_resetting;
    wire        frame_valid;
    wire        frame_ready;
    wire        frame_error;
    wire        frame_read_resetting;

    crossing_fifo #(
        .WIDTH         (35),
        .ADDRESS_WIDTH (TRANSMIT_ADDRESS_WIDTH)
    ) transmit_words (
        .write_clock     (clock),
        .write_reset_n   (reset_n),
        .write_close     (transmit_fifo_close),
        .write_valid     (transmit_write),
        .write_ready     (data_write_ready),
        .write_data      ({transmit_last, transmit_bytes, transmit_data}),
        .write_resetting (data_write_resetting),
        .read_clock      (transmit_clock),
        .read_reset_n    (transmit_port_reset_n),
        .read_close      (1'b0),
        .read_valid      (word_valid),
        .read_ready      (word_ready),
        .read_data       (word_entry),
        .read_resetting  (word_resetting)
    );

    crossing_fifo #(
        .WIDTH         (1),
        .ADDRESS_WIDTH (4)
    ) transmit_frames (
        .write_clock     (clock),
        .write_reset_n   (reset_n),
        .write_close     (transmit_fifo_close),
        .write_valid     (transmit_write && transmit_last),
        .write_ready     (frame_write_ready),
        .write_data      (transmit_error),
        .write_resetting (frame_write_resetting),
        .read_clock      (transmit_clock),
        .read_reset_n    (transmit_port_reset_n),
        .read_close      (1'b0),
        .read_valid      (frame_valid),
        .read_ready      (frame_ready),
        .read_data       (frame_error),
        .read_resetting  (frame_read_resetting)
    );

    // ------------------------------------------------------------------------
    // Transmitter
    // ------------------------------------------------------------------------
    wire frame_sent_toggle;

    rgmii_transmit transmitter (
        .clock             (transmit_clock),
        .clock_90          (transmit_clock_90),
        .reset_n           (transmit_port_reset_n),
        .frame_valid       (frame_valid),
        .frame_ready       (frame_ready),
        .frame_error       (frame_error),
        .fifo_valid        (word_valid),
        .fifo_ready        (word_ready),
        .fifo_data         (word_entry[31:0]),
        .fifo_last         (word_entry[34]),
        .fifo_bytes        (word_entry[33:32]),
        .word_resetting    (word_resetting || frame_read_resetting),
        .frame_sent_toggle (frame_sent_toggle),
        .rgmii_tx_clock    (rgmii_tx_clock),
        .rgmii_tx_control  (rgmii_tx_control),
        .rgmii_tx_data     (rgmii_tx_data)
    );

    // ------------------------------------------------------------------------
    // Receiver
    // ------------------------------------------------------------------------
    wire        receive_reset_n;
    wire        received_valid;
    wire        received_ready;
    wire [31:0] received_data;
    wire        received_last;
    wire [1:0]  received_bytes;
    wire [2:0]  received_status;
    wire        received_resetting;
    wire [3:0]  inband_status;

    reset_synchronizer receive_reset (
        .clock         (receive_clock),
        .async_reset_n (receive_async_reset_n),
        .reset_n       (receive_reset_n)
    );

    rgmii_receive receiver (
        .clock            (receive_clock),
        .reset_n          (receive_reset_n),
        .rgmii_rx_control (rgmii_rx_control),
        .rgmii_rx_data    (rgmii_rx_data),
        .word_valid       (received_valid),
        .word_ready       (received_ready),
        .word_data        (received_data),
        .word_last        (received_last),
        .word_bytes       (received_bytes),
        .word_status      (received_status),
        .word_resetting   (received_resetting),
        .inband_status    (inband_status)
    );

    // ------------------------------------------------------------------------
    // Receive speed bridge
    // ------------------------------------------------------------------------
    wire        delivered_valid;
    wire [37:0] delivered_entry;
    wire        delivered_resetting;

    crossing_fifo #(
        .WIDTH         (38),
        .ADDRESS_WIDTH (RECEIVE_ADDRESS_WIDTH)
    ) receive_words (
        .write_clock     (receive_clock),
        .write_reset_n   (receive_reset_n),
        .write_close     (1'b0),
        .write_valid     (received_valid),
        .write_ready     (received_ready),
        .write_data      ({received_status, received_last, received_bytes, received_data}),
        .write_resetting (received_resetting),
        .read_clock      (clock),
        .read_reset_n    (reset_n),
        .read_close      (receive_close),
        .read_valid      (delivered_valid),
        .read_ready      (1'b1),
        .read_data       (delivered_entry),
        .read_resetting  (delivered_resetting)
    );

    // ------------------------------------------------------------------------
    // Receive egress, core domain
    // ------------------------------------------------------------------------
    // When the FIFO closes inside a frame, one error word ends that frame so
    // it can never run on into the next one.
    reg receive_in_frame;

    wire delivered_last  = delivered_entry[34];
    wire cut             = delivered_resetting && receive_in_frame;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            receive_valid    <= 1'b0;
            receive_data     <= 32'd0;
            receive_last     <= 1'b0;
            receive_bytes    <= 2'd0;
            receive_error    <= 1'b0;
            receive_in_frame <= 1'b0;
        end else begin
            receive_valid <= delivered_valid || cut;
            receive_data  <= delivered_valid ? delivered_entry[31:0] : 32'd0;
            receive_last  <= delivered_valid ? delivered_last : 1'b1;
            receive_bytes <= delivered_valid ? delivered_entry[33:32] : 2'd1;
            receive_error <= delivered_valid ? delivered_entry[35] : 1'b1;
            if (delivered_valid)
                receive_in_frame <= !delivered_last;
            else if (cut)
                receive_in_frame <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // In-band status
    // ------------------------------------------------------------------------
    // The bits are synchronized separately, so a value is taken only after
    // two equal samples. Link up needs 1000 Mb/s and full duplex.
    wire [3:0] status_sync;
    reg  [3:0] status_last;
    reg  [3:0] status_stable;

    bit_synchronizer #(.WIDTH(4)) inband_sync (
        .clock    (clock),
        .data_in  (inband_status),
        .data_out (status_sync)
    );

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            status_last   <= 4'd0;
            status_stable <= 4'd0;
        end else begin
            status_last <= status_sync;
            if (status_sync == status_last)
                status_stable <= status_last;
        end
    end

    assign inband_link_up = status_stable[0] && (status_stable[2:1] == 2'b10) && status_stable[3];
    assign inband_speed   = status_stable[2:1];

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    wire [0:0] sent_sync;
    reg        sent_last;
    reg        sent_primed;

    bit_synchronizer #(.WIDTH(1)) sent_toggle_sync (
        .clock    (clock),
        .data_in  (frame_sent_toggle),
        .data_out (sent_sync)
    );

    wire delivered_end = delivered_valid && delivered_last;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sent_last       <= 1'b0;
            sent_primed     <= 1'b0;
            frames_sent     <= 32'd0;
            frames_received <= 32'd0;
            fcs_errors      <= 32'd0;
            overflow_drops  <= 32'd0;
        end else begin
            // The toggle keeps its value through a core reset, so the first
            // cycle after one only takes it.
            sent_last   <= sent_sync[0];
            sent_primed <= 1'b1;
            if (sent_primed && sent_sync[0] != sent_last)
                frames_sent <= frames_sent + 1'b1;
            if (delivered_end && !delivered_entry[35])
                frames_received <= frames_received + 1'b1;
            if (delivered_end && delivered_entry[36])
                fcs_errors <= fcs_errors + 1'b1;
            if (delivered_end && delivered_entry[37])
                overflow_drops <= overflow_drops + 1'b1;
        end
    end

endmodule
