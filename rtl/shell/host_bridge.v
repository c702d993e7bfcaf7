// ============================================================================
// host_bridge.v : USB FIFO bridge bus and host word crossings
// ============================================================================
`timescale 1ns/1ps
module host_bridge #(
    parameter COMMAND_BITS  = 9,
    parameter RESPONSE_BITS = 9,
    parameter BURST         = 64,
    // engine address of DOMAIN_RESET and its bridge and core bits
    parameter RESET_ADDRESS = 16'h0183,
    parameter RESET_BITS    = 8'h0C
) (
    // bridge clock domain
    input  wire        bridge_clock,
    input  wire        bridge_reset_n,
    input  wire [31:0] usb_data_in,
    output wire [31:0] usb_data_out,
    output wire [31:0] usb_data_tristate,
    input  wire [3:0]  usb_byte_enable_in,
    output wire [3:0]  usb_byte_enable_out,
    output wire [3:0]  usb_byte_enable_tristate,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_read_n,
    output wire        usb_write_n,
    output wire        usb_output_enable_n,

    // core clock domain
    input  wire        clock,
    input  wire        reset_n,
    input  wire        close,
    output wire        command_valid,
    input  wire        command_ready,
    output wire [31:0] command_data,
    input  wire        upstream_valid,
    output wire        upstream_ready,
    input  wire [31:0] upstream_data,
    output wire        bridge_resetting
);

    localparam [2:0] S_IDLE        = 3'd0;
    localparam [2:0] S_READ_START  = 3'd1;
    localparam [2:0] S_READ        = 3'd2;
    localparam [2:0] S_READ_END    = 3'd3;
    localparam [2:0] S_WRITE       = 3'd4;
    localparam [2:0] S_WRITE_DRAIN = 3'd5;
    localparam [2:0] S_WRITE_END   = 3'd6;

    localparam       SKID_DEPTH    = 8;
    localparam       SKID_LIMIT    = 4;

    // ========================================================================
    // Pin registers
    // ========================================================================
    (* syn_useioff *) reg [31:0] data_sample;
    (* syn_useioff *) reg [3:0]  byte_enable_sample;
    (* syn_useioff *) reg        rxf_n_sample;
    (* syn_useioff *) reg        txe_n_sample;
    reg  [31:0]                  data_in;
    reg  [3:0]                   byte_enable_in;
    reg                          rxf_n;
    reg                          txe_n;
    reg                          read_strobe_seen;
    reg                          write_strobe_seen;

    reg  [2:0]                   state;
    reg                          drive_next;
    reg                          prefer_write;
    reg  [6:0]                   burst_count;

    // The input registers take the pins at the falling edge, which falls
    // inside the chip's data window while the bridge clock runs its fixed
    // phase behind the chip clock. A rising edge stage follows, so every
    // input reaches the logic at the same edge as a rising edge register
    // at the pins would have taken it.
    // An I/O cell has one set/reset line for its input, output and tristate
    // registers, so the data and byte enable samples take the same
    // asynchronous reset as the pad enables beside them. The reset is an
    // active-high net because the packer does not carry an inverted reset of
    // a flip-flop into the I/O cell.
    wire bridge_reset = !bridge_reset_n;

    always @(negedge bridge_clock or posedge bridge_reset) begin
        if (bridge_reset) begin
            data_sample        <= 32'd0;
            byte_enable_sample <= 4'd0;
        end else begin
            data_sample        <= usb_data_in;
            byte_enable_sample <= usb_byte_enable_in;
        end
    end

    always @(negedge bridge_clock) begin
        rxf_n_sample <= usb_rxf_n;
        txe_n_sample <= usb_txe_n;
    end

    always @(posedge bridge_clock) begin
        data_in        <= data_sample;
        byte_enable_in <= byte_enable_sample;
        rxf_n          <= rxf_n_sample;
        txe_n          <= txe_n_sample;
    end

    wire [31:0] data_out;

    // The tristate registers are replicated per pin, and each strobe register
    // has a copy in the fabric for the logic. All of them are instantiated,
    // which keeps synthesis from merging copies and so moving them out of the
    // I/O cells. The bridge reset presets them asynchronously, so the pins
    // are inactive and high impedance during every bridge reset, also with
    // the bridge clock stopped, and do not rest on the configuration state.
    wire        read_n_next;
    wire        write_n_next;
    wire        output_enable_n_next;
    wire [38:0] pin_next = {output_enable_n_next, write_n_next, read_n_next, {36{!drive_next}}};
    wire [38:0] pin;

    genvar pin_index;
    generate
        for (pin_index = 0; pin_index < 39; pin_index = pin_index + 1) begin : pin_register
`ifdef SYNTHESIS
            (* syn_useioff *) FD1S3BX cell (
                .PD (bridge_reset),
                .D  (pin_next[pin_index]),
                .CK (bridge_clock),
                .Q  (pin[pin_index])
            );
`else
            // The model starts at the configuration preset of the cell,
            // because a reset level that is present at time zero gives the
            // simulator no edge to act on.
            reg value = 1'b1;
            always @(posedge bridge_clock or posedge bridge_reset)
                if (bridge_reset)
                    value <= 1'b1;
                else
                    value <= pin_next[pin_index];
            assign pin[pin_index] = value;
`endif
        end
    endgenerate

    wire [35:0] tristate = pin[35:0];

    assign usb_data_out        = data_out;
    assign usb_read_n          = pin[36];
    assign usb_write_n         = pin[37];
    assign usb_output_enable_n = pin[38];

    // fabric copies of the strobes, and what they were at the last edge,
    // which is judged with the flags captured at that same edge
    reg         read_strobe;
    reg         write_strobe;

    always @(posedge bridge_clock) begin
        read_strobe  <= read_n_next;
        write_strobe <= write_n_next;
    end

    assign usb_data_tristate        = tristate[31:0];
    assign usb_byte_enable_tristate = tristate[35:32];
    assign usb_byte_enable_out      = 4'hF;

    // ========================================================================
    // Command path
    // ========================================================================
    reg  [31:0] skid [0:SKID_DEPTH-1];
    reg  [2:0]  skid_write_pointer;
    reg  [2:0]  skid_read_pointer;
    reg  [3:0]  skid_count;

    wire        word_captured = !read_strobe_seen && !rxf_n && (byte_enable_in != 4'd0);
    wire        command_write_ready;
    wire        skid_pop = (skid_count != 4'd0) && command_write_ready;
    wire        skid_room = skid_count <= SKID_LIMIT;

    wire        command_write_resetting;
    wire        command_read_resetting;
    wire        response_read_resetting;

    // While a crossing is closed from either end, the bus goes idle and the
    // skid and replay window are emptied. The chip is reset at the same time,
    // so both streams restart at a boundary.
    wire        bridge_live = !command_write_resetting && !response_read_resetting;

    always @(posedge bridge_clock)
        if (word_captured)
            skid[skid_write_pointer] <= data_in;

    always @(posedge bridge_clock or negedge bridge_reset_n) begin
        if (!bridge_reset_n) begin
            skid_write_pointer <= 3'd0;
            skid_read_pointer  <= 3'd0;
            skid_count         <= 4'd0;
        end else if (!bridge_live) begin
            skid_write_pointer <= 3'd0;
            skid_read_pointer  <= 3'd0;
            skid_count         <= 4'd0;
        end else begin
            if (word_captured)
                skid_write_pointer <= skid_write_pointer + 1'b1;
            if (skid_pop)
                skid_read_pointer <= skid_read_pointer + 1'b1;
            if (word_captured && !skid_pop)
                skid_count <= skid_count + 1'b1;
            else if (!word_captured && skid_pop)
                skid_count <= skid_count - 1'b1;
        end
    end

    wire        crossing_command_valid;
    wire        crossing_command_ready;
    wire [31:0] crossing_command_data;

    crossing_fifo #(
        .WIDTH           (32),
        .ADDRESS_WIDTH   (COMMAND_BITS)
    ) command_crossing (
        .write_clock     (bridge_clock),
        .write_reset_n   (bridge_reset_n),
        .write_close     (1'b0),
        .write_valid     (skid_count != 4'd0),
        .write_ready     (command_write_ready),
        .write_data      (skid[skid_read_pointer]),
        .write_resetting (command_write_resetting),
        .read_clock      (clock),
        .read_reset_n    (reset_n),
        .read_close      (close),
        .read_valid      (crossing_command_valid),
        .read_ready      (crossing_command_ready),
        .read_data       (crossing_command_data),
        .read_resetting  (command_read_resetting)
    );

    // ========================================================================
    // Response path
    // ========================================================================
    wire        crossing_upstream_valid;
    wire        crossing_upstream_ready;
    wire        response_valid;
    wire        response_ready;
    wire [31:0] response_data;
    wire        response_write_resetting;

    crossing_fifo #(
        .WIDTH           (32),
        .ADDRESS_WIDTH   (RESPONSE_BITS)
    ) response_crossing (
        .write_clock     (clock),
        .write_reset_n   (reset_n),
        .write_close     (close),
        .write_valid     (crossing_upstream_valid),
        .write_ready     (crossing_upstream_ready),
        .write_data      (upstream_data),
        .write_resetting (response_write_resetting),
        .read_clock      (bridge_clock),
        .read_reset_n    (bridge_reset_n),
        .read_close      (1'b0),
        .read_valid      (response_valid),
        .read_ready      (response_ready),
        .read_data       (response_data),
        .read_resetting  (response_read_resetting)
    );

    assign bridge_resetting = command_read_resetting || response_write_resetting;

    // ========================================================================
    // Command framing, core domain
    // ========================================================================
    // A bridge reset loses the words in the crossing, so the engine is only
    // ever handed whole commands. Short commands are held until complete and
    // dropped if the bridge resets first. The data of a memory write is
    // streamed, and a write cut by a bridge reset is completed with zero words.
    localparam [1:0] F_COLLECT = 2'd0;
    localparam [1:0] F_FORWARD = 2'd1;
    localparam [1:0] F_STREAM  = 2'd2;
    localparam [1:0] F_PAD     = 2'd3;

    reg  [1:0]  frame_state;
    reg         stopped;
    reg  [31:0] held [0:4];
    reg  [2:0]  held_count;
    reg  [2:0]  held_needed;
    reg  [2:0]  forward_index;
    reg  [15:0] stream_left;

    wire [3:0]  held_opcode = held[0][31:28];
    wire [3:0]  arriving_opcode = crossing_command_data[31:28];
    reg  [2:0]  command_length;

    always @(*) begin
        case (arriving_opcode)
            4'h1:    command_length = 3'd2;
            4'h3:    command_length = 3'd5;
            4'h5:    command_length = 3'd2;
            4'h6:    command_length = 3'd2;
            default: command_length = 3'd1;
        endcase
    end

    wire        collect = (frame_state == F_COLLECT) && !stopped && crossing_command_valid;
    wire        collect_last = collect && ((held_count == 3'd0) ? command_length == 3'd1
                                                                : held_count + 1'b1 == held_needed);

    // The bridge or core reset that a write of DOMAIN_RESET requests closes
    // the crossing a few cycles after the write is handed over. No word is
    // taken until then, so every command behind the write is lost whole, and
    // none runs, or is filled with zeros, because its words happened to be
    // early.
    wire        reset_write = (held_opcode == 4'h1) && (held[0][15:0] == RESET_ADDRESS) &&
                              (held[1][7:0] & RESET_BITS) != 8'd0;

    assign crossing_command_ready = ((frame_state == F_COLLECT) && !stopped) ||
                                    ((frame_state == F_STREAM) && command_ready);
    assign command_valid = (frame_state == F_FORWARD) || (frame_state == F_PAD) ||
                           ((frame_state == F_STREAM) && crossing_command_valid);
    assign command_data  = (frame_state == F_FORWARD) ? held[forward_index] :
                           (frame_state == F_STREAM)  ? crossing_command_data : 32'd0;

    always @(posedge clock)
        if (collect)
            held[held_count] <= crossing_command_data;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_state   <= F_COLLECT;
            stopped       <= 1'b0;
            held_count    <= 3'd0;
            held_needed   <= 3'd1;
            forward_index <= 3'd0;
            stream_left   <= 16'd0;
        end else begin
            case (frame_state)
                F_COLLECT:
                    if (command_read_resetting) begin
                        held_count <= 3'd0;
                        stopped    <= 1'b0;
                    end else if (collect) begin
                        if (held_count == 3'd0)
                            held_needed <= command_length;
                        held_count <= collect_last ? 3'd0 : held_count + 1'b1;
                        if (collect_last) begin
                            forward_index <= 3'd0;
                            frame_state   <= F_FORWARD;
                        end
                    end

                F_FORWARD:
                    if (command_ready) begin
                        forward_index <= forward_index + 1'b1;
                        if (forward_index + 1'b1 == held_needed) begin
                            stream_left <= held[0][15:0];
                            stopped     <= reset_write;
                            if (held_opcode == 4'h5 && held[0][15:0] != 16'd0)
                                frame_state <= F_STREAM;
                            else
                                frame_state <= F_COLLECT;
                        end
                    end

                F_STREAM:
                    if (command_read_resetting)
                        frame_state <= F_PAD;
                    else if (crossing_command_valid && command_ready) begin
                        stream_left <= stream_left - 1'b1;
                        if (stream_left == 16'd1)
                            frame_state <= F_COLLECT;
                    end

                default:
                    if (command_ready) begin
                        stream_left <= stream_left - 1'b1;
                        if (stream_left == 16'd1)
                            frame_state <= F_COLLECT;
                    end
            endcase
        end
    end

    // ========================================================================
    // Upstream framing, core domain
    // ========================================================================
    // After a bridge reset the rest of a group cut in two is dropped, so the
    // host sees whole groups from the first word after the reset.
    reg  [17:0] group_left;
    reg         cut;
    reg         discarding;

    wire        dropping = discarding || (cut && !response_write_resetting);
    wire        upstream_word = upstream_valid && upstream_ready;

    assign upstream_ready          = dropping || crossing_upstream_ready;
    assign crossing_upstream_valid = upstream_valid && !dropping;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            group_left <= 18'd0;
            cut        <= 1'b0;
            discarding <= 1'b0;
        end else begin
            if (upstream_word) begin
                if (group_left != 18'd0)
                    group_left <= group_left - 1'b1;
                else begin
                    case (upstream_data[31:28])
                        4'h1:    group_left <= 18'd1;
                        4'h3:    group_left <= {2'b00, upstream_data[15:0]};
                        4'h4:    group_left <= {3'b000, upstream_data[12:0], 2'b00};
                        default: group_left <= 18'd0;
                    endcase
                end
            end

            if (response_write_resetting && group_left != 18'd0)
                cut <= 1'b1;
            if (!response_write_resetting && cut) begin
                cut        <= 1'b0;
                discarding <= !(upstream_word && group_left == 18'd1);
            end else if (discarding && upstream_word && group_left == 18'd1) begin
                discarding <= 1'b0;
            end
        end
    end

    // replay window
    // A word is presented before the TXE_N sampled with it is known, so the
    // words in flight are kept until the bridge chip is seen to take them.
    reg  [31:0] window [0:3];
    reg  [2:0]  fill_pointer;
    reg  [2:0]  present_pointer;
    reg  [2:0]  accept_pointer;

    wire        window_full = (fill_pointer - accept_pointer) == 3'd4;
    wire        window_pending = present_pointer != fill_pointer;
    wire        word_taken = !write_strobe_seen && !txe_n;
    wire        word_refused = !write_strobe_seen && txe_n;

    assign response_ready = !window_full;

    always @(posedge bridge_clock)
        if (response_valid && response_ready)
            window[fill_pointer[1:0]] <= response_data;

    // ========================================================================
    // Bus sequencer
    // ========================================================================
    wire        read_work = !rxf_n;
    wire        write_work = window_pending || response_valid;
    wire        present = (state == S_WRITE) && window_pending && !txe_n && !word_refused;

    // A read burst also ends while the skid has no room and upstream words
    // wait, because those words may be what drains the command path.
    wire        read_end = !read_work || (write_work && (burst_count >= BURST - 1 || !skid_room));

    always @(*) begin
        case (state)
            S_WRITE, S_WRITE_DRAIN: drive_next = bridge_reset_n && bridge_live;
            S_IDLE:                 drive_next = bridge_reset_n && bridge_live && write_work &&
                                                 !(read_work && (!prefer_write || txe_n));
            default:                drive_next = 1'b0;
        endcase
    end

    always @(posedge bridge_clock or negedge bridge_reset_n) begin
        if (!bridge_reset_n) begin
            state             <= S_IDLE;
            prefer_write      <= 1'b0;
            burst_count       <= 7'd0;
            fill_pointer      <= 3'd0;
            present_pointer   <= 3'd0;
            accept_pointer    <= 3'd0;
            read_strobe_seen  <= 1'b1;
            write_strobe_seen <= 1'b1;
        end else if (!bridge_live) begin
            state             <= S_IDLE;
            prefer_write      <= 1'b0;
            burst_count       <= 7'd0;
            fill_pointer      <= 3'd0;
            present_pointer   <= 3'd0;
            accept_pointer    <= 3'd0;
            read_strobe_seen  <= 1'b1;
            write_strobe_seen <= 1'b1;
        end else begin
            read_strobe_seen  <= read_strobe;
            write_strobe_seen <= write_strobe;

            if (response_valid && response_ready)
                fill_pointer <= fill_pointer + 1'b1;
            if (word_taken)
                accept_pointer <= accept_pointer + 1'b1;

            if (word_refused)
                present_pointer <= accept_pointer;
            else if (present)
                present_pointer <= present_pointer + 1'b1;

            case (state)
                S_IDLE: begin
                    burst_count <= 7'd0;
                    if (drive_next)
                        state <= S_WRITE;
                    else if (read_work)
                        state <= S_READ_START;
                end

                S_READ_START:
                    state <= S_READ;

                S_READ: begin
                    if (word_captured)
                        burst_count <= burst_count + 1'b1;
                    if (read_end) begin
                        prefer_write <= 1'b1;
                        state        <= S_READ_END;
                    end
                end

                S_READ_END:
                    state <= S_IDLE;

                S_WRITE: begin
                    if (present)
                        burst_count <= burst_count + 1'b1;
                    // A chip with no room gives the bus back to host words at once.
                    if (!write_work || (read_work && (burst_count >= BURST - 1 || txe_n))) begin
                        prefer_write <= 1'b0;
                        state        <= S_WRITE_DRAIN;
                    end
                end

                // wait for the verdict on every word already on the bus
                S_WRITE_DRAIN:
                    if (write_strobe_seen && write_strobe)
                        state <= S_WRITE_END;

                S_WRITE_END:
                    state <= S_IDLE;

                default:
                    state <= S_IDLE;
            endcase
        end
    end

    // strobes and data
    assign output_enable_n_next = !bridge_reset_n || !bridge_live ||
                                  !(state == S_READ_START || state == S_READ) ||
                                  (state == S_READ && read_end);
    assign read_n_next          = !bridge_reset_n || !bridge_live ||
                                  !(state == S_READ && skid_room && !read_end);
    assign write_n_next         = !bridge_reset_n || !bridge_live || !present;

    // The data registers load in every cycle, from a fabric copy that holds
    // the word while none is presented. An enable on them is placed on the
    // clock enable that each I/O cell shares with its tristate register, so
    // the pad enable would update only with a presented word.
    reg  [31:0] data_held;
    wire [31:0] data_next = present ? window[present_pointer[1:0]] : data_held;

    always @(posedge bridge_clock or posedge bridge_reset)
        if (bridge_reset)
            data_held <= 32'd0;
        else
            data_held <= data_next;

    genvar data_index;
    generate
        for (data_index = 0; data_index < 32; data_index = data_index + 1) begin : data_register
`ifdef SYNTHESIS
            (* syn_useioff *) FD1S3DX cell (
                .CD (bridge_reset),
                .D  (data_next[data_index]),
                .CK (bridge_clock),
                .Q  (data_out[data_index])
            );
`else
            reg value = 1'b0;
            always @(posedge bridge_clock or posedge bridge_reset)
                if (bridge_reset)
                    value <= 1'b0;
                else
                    value <= data_next[data_index];
            assign data_out[data_index] = value;
`endif
        end
    endgenerate

endmodule
