// ============================================================================
// phy_target_model.v : four RGMII PHYs and the transport targets
// ============================================================================
`timescale 1ns/1ps
module phy_target_model #(
    parameter integer PPM_0              = 100,
    parameter integer PPM_1              = -100,
    parameter integer PPM_2              = 60,
    parameter integer PPM_3              = -35,
    parameter real    LINK_UP_DELAY      = 2000.0,
    parameter real    MDIO_DELAY         = 250.0,
    parameter integer INTERRUPT_REGISTER = 19,
    parameter integer TARGETS            = 8192,
    parameter integer SEED               = 7
) (
    input  wire [3:0]  rgmii_tx_clock,
    input  wire [3:0]  rgmii_tx_control,
    input  wire [15:0] rgmii_tx_data,
    output wire [3:0]  rgmii_rx_clock,
    output wire [3:0]  rgmii_rx_control,
    output wire [15:0] rgmii_rx_data,
    input  wire [1:0]  mdio_clock,
    inout  wire [1:0]  mdio_data,
    input  wire [3:0]  phy_reset_n,
    output wire [3:0]  phy_interrupt_n
);

    localparam FRAME_BYTES = 2048;
    localparam QUEUE       = 512;
    localparam HELD        = 16;
    localparam KEY_SLOTS   = 4 * TARGETS;
    localparam TAGS        = 65536;
    localparam MAP_SLOTS   = 65536;

    // link modes
    localparam MODE_UP        = 0;
    localparam MODE_STOPPED   = 1;
    localparam MODE_SLOW      = 2;
    localparam MODE_INBAND    = 3;
    localparam MODE_INTERRUPT = 4;

    // frame types
    localparam [7:0] CONNECT     = 8'h01;
    localparam [7:0] DATA        = 8'h02;
    localparam [7:0] HALT        = 8'h03;
    localparam [7:0] CONNECT_ACK = 8'h81;
    localparam [7:0] ACK         = 8'h82;
    localparam [7:0] NAK         = 8'h83;
    localparam [7:0] HALT_ACK    = 8'h84;

    // request states
    localparam FREE      = 0;
    localparam POSTED    = 1;
    localparam COMPLETED = 2;
    localparam VOID      = 3;

`ifdef DCI_COSIM
    // ========================================================================
    // Co-simulation hooks
    // ========================================================================
    // The co-simulation harness keeps the PHY half of this model and hands
    // every frame to the target responder. Answers wait in the harness until
    // they are due.
    import "DPI-C" function void cosim_frame_byte(input int port, input int offset, input byte unsigned value);
    import "DPI-C" function void cosim_frame_end(input int port, input int length);
    import "DPI-C" function void cosim_frame_aborted(input int port, input int length);
    import "DPI-C" function void cosim_frame_bad(input int port, input int length);
    import "DPI-C" function void cosim_frame_lost(input int port);
    import "DPI-C" function int  cosim_answer_due(input int port);
    import "DPI-C" function byte unsigned cosim_answer_byte(input int port, input int offset);
    import "DPI-C" function void cosim_answer_placed(input int port);
    import "DPI-C" function void cosim_answer_dropped(input int port);
`endif

    // ========================================================================
    // Configuration, knobs and counters
    // ========================================================================
    reg [31:0] destination_prefix;
    reg [47:0] source_address;
    reg [31:0] pattern_seed;
    reg        failures_allowed;
    reg        transmit_resetting;
    reg        rejections_allowed;
    integer    errors;
    integer    error_prints;
    reg [31:0] random_state;

    integer    link_mode           [0:3];
    integer    ppm                 [0:3];
    integer    drop_percent        [0:3];
    integer    nak_percent         [0:3];
    integer    fcs_percent         [0:3];
    realtime   ack_delay           [0:3];
    reg        hold_frames         [0:3];
    reg        rx_pause            [0:3];
    realtime   rx_frame_start      [0:3];
    reg        phy_in_reset        [0:3];
    realtime   link_ready_time     [0:3];
    reg        link_fail_latch     [0:3];
    reg        interrupt_active    [0:3];
    reg [15:0] interrupt_status    [0:3];

    integer    frames_in           [0:3];
    integer    data_frames_in      [0:3];
    integer    frames_aborted      [0:3];
    integer    frames_lost_link    [0:3];
    integer    frames_dropped      [0:3];
    integer    frames_held         [0:3];
    integer    frames_stale        [0:3];
    integer    frames_out          [0:3];
    integer    frames_corrupted    [0:3];
    integer    naks_sent           [0:3];
    integer    connects_in         [0:3];
    integer    halts_in            [0:3];
    integer    halts_ignored       [0:3];
    integer    replies_lost        [0:3];
    integer    payload_bytes       [0:3];
    realtime   first_payload_time  [0:3];
    realtime   last_payload_time   [0:3];
    integer    requests_delivered;
    integer    requests_outstanding;
    integer    duplicate_fragments;

    integer    index;

    initial begin
        destination_prefix   = 32'h0200_0001;
        source_address       = 48'h0200_0000_0000;
        pattern_seed         = 32'h1234_5678;
        failures_allowed     = 1'b0;
        transmit_resetting   = 1'b0;
        rejections_allowed   = 1'b0;
        errors               = 0;
        error_prints         = 0;
        random_state         = SEED;
        requests_delivered   = 0;
        requests_outstanding = 0;
        duplicate_fragments  = 0;
        for (index = 0; index < 4; index = index + 1) begin
            link_mode[index]          = MODE_UP;
            drop_percent[index]       = 0;
            nak_percent[index]        = 0;
            fcs_percent[index]        = 0;
            ack_delay[index]          = 0.0;
            hold_frames[index]        = 1'b0;
            rx_pause[index]           = 1'b0;
            rx_frame_start[index]     = 0.0;
            phy_in_reset[index]       = 1'b1;
            link_ready_time[index]    = 0.0;
            link_fail_latch[index]    = 1'b1;
            interrupt_active[index]   = 1'b0;
            interrupt_status[index]   = 16'd0;
            frames_in[index]          = 0;
            data_frames_in[index]     = 0;
            frames_aborted[index]     = 0;
            frames_lost_link[index]   = 0;
            frames_dropped[index]     = 0;
            frames_held[index]        = 0;
            frames_stale[index]       = 0;
            frames_out[index]         = 0;
            frames_corrupted[index]   = 0;
            naks_sent[index]          = 0;
            connects_in[index]        = 0;
            halts_in[index]           = 0;
            halts_ignored[index]      = 0;
            replies_lost[index]       = 0;
            payload_bytes[index]      = 0;
            first_payload_time[index] = 0.0;
            last_payload_time[index]  = 0.0;
        end
        ppm[0] = PPM_0;
        ppm[1] = PPM_1;
        ppm[2] = PPM_2;
        ppm[3] = PPM_3;
    end

    task note_error;
        begin
            errors       = errors + 1;
            error_prints = error_prints + 1;
        end
    endtask

    function [31:0] next_random(input [31:0] state);
        reg [31:0] value;
        begin
            value = state ^ (state << 13);
            value = value ^ (value >> 17);
            next_random = value ^ (value << 5);
        end
    endfunction

    task roll(input integer percent, output reg hit);
        begin
            random_state = next_random(random_state);
            hit = (random_state % 100) < percent;
        end
    endtask

    // ========================================================================
    // Host memory pattern
    // ========================================================================
    // The testbench writes this pattern into host memory, so every payload
    // byte can be checked from its host address alone.
    function [7:0] host_byte(input [31:0] address);
        reg [31:0] value;
        begin
            value = (address ^ pattern_seed) * 32'h9E37_79B1;
            host_byte = value[31:24] ^ value[15:8];
        end
    endfunction

    function [31:0] host_word(input [31:0] address);
        host_word = {host_byte(address), host_byte(address + 1), host_byte(address + 2), host_byte(address + 3)};
    endfunction

    // ========================================================================
    // CRC-32
    // ========================================================================
    function [31:0] crc_byte(input [31:0] crc, input [7:0] value);
        integer bit_index;
        reg [31:0] next;
        begin
            next = crc ^ {24'd0, value};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
            crc_byte = next;
        end
    endfunction

    // ========================================================================
    // Targets and requests
    // ========================================================================
    reg [31:0] target_key          [0:TARGETS-1];
    integer    key_slot            [0:KEY_SLOTS-1];
    integer    target_total;

    reg        binding_known       [0:TARGETS-1];
    reg        binding_open        [0:TARGETS-1];
    reg [31:0] newest_binding      [0:TARGETS-1];
    reg [23:0] expected_sequence   [0:TARGETS-1];
    reg [8:0]  binding_context     [0:TARGETS-1];
    reg [7:0]  binding_generation  [0:TARGETS-1];
    reg        halt_silent         [0:TARGETS-1];
    reg        drop_connects       [0:TARGETS-1];
    reg        dropping_binding_on [0:TARGETS-1];
    reg [31:0] dropping_binding    [0:TARGETS-1];
    integer    posts               [0:TARGETS-1];
    integer    list_head           [0:TARGETS-1];
    integer    list_tail           [0:TARGETS-1];
    reg        started_any         [0:TARGETS-1];
    integer    last_started_order  [0:TARGETS-1];
    reg [31:0] last_started_binding[0:TARGETS-1];
    integer    bindings_seen       [0:TARGETS-1];

    reg [31:0] request_key         [0:TAGS-1];
    reg [31:0] request_host        [0:TAGS-1];
    reg [12:0] request_length      [0:TAGS-1];
    reg [31:0] request_remote      [0:TAGS-1];
    integer    request_order       [0:TAGS-1];
    integer    request_target      [0:TAGS-1];
    integer    request_previous    [0:TAGS-1];
    integer    request_next        [0:TAGS-1];
    reg [1:0]  request_state       [0:TAGS-1];
    reg [3:0]  request_fragments   [0:TAGS-1];
    reg        request_started     [0:TAGS-1];
    reg        request_skipped     [0:TAGS-1];
    reg        request_delivered   [0:TAGS-1];
    reg [3:0]  request_status      [0:TAGS-1];

    reg [44:0] map_tag             [0:MAP_SLOTS-1];
    reg        map_used            [0:MAP_SLOTS-1];
    integer    map_order           [0:MAP_SLOTS-1];

    initial begin
        target_total = 0;
        for (index = 0; index < KEY_SLOTS; index = index + 1)
            key_slot[index] = -1;
        for (index = 0; index < TAGS; index = index + 1)
            request_state[index] = FREE;
        for (index = 0; index < MAP_SLOTS; index = index + 1)
            map_used[index] = 1'b0;
    end

    function integer key_hash(input [31:0] key);
        reg [31:0] value;
        begin
            value = key * 32'h9E37_79B1;
            key_hash = value[31:16] % KEY_SLOTS;
        end
    endfunction

    function integer find_target(input [31:0] key);
        integer slot;
        integer probes;
        begin
            find_target = -1;
            slot        = key_hash(key);
            for (probes = 0; probes < KEY_SLOTS && key_slot[slot] >= 0 && find_target < 0; probes = probes + 1) begin
                if (target_key[key_slot[slot]] == key)
                    find_target = key_slot[slot];
                slot = (slot + 1) % KEY_SLOTS;
            end
        end
    endfunction

    // Binding numbers are compared in serial-number arithmetic, so the
    // engine's counter can wrap: B is older than N when B - N is negative.
    function binding_older(input [31:0] binding, input [31:0] newest);
        reg [31:0] difference;
        begin
            difference    = binding - newest;
            binding_older = difference[31];
        end
    endfunction

    task clear_target_session(input integer target);
        begin
            binding_known[target]       = 1'b0;
            binding_open[target]        = 1'b0;
            newest_binding[target]      = 32'd0;
            expected_sequence[target]   = 24'd0;
            dropping_binding_on[target] = 1'b0;
            started_any[target]         = 1'b0;
            last_started_order[target]  = -1;
        end
    endtask

    task add_target(input [31:0] key, output integer target);
        integer slot;
        begin
            target = find_target(key);
            if (target < 0) begin
                if (target_total >= TARGETS) begin
                    $display("TEST FAILED: target model: more than %0d targets", TARGETS);
                    note_error;
                end
                target             = target_total;
                target_total       = target_total + 1;
                target_key[target] = key;
                slot               = key_hash(key);
                while (key_slot[slot] >= 0)
                    slot = (slot + 1) % KEY_SLOTS;
                key_slot[slot]        = target;
                halt_silent[target]   = 1'b0;
                drop_connects[target] = 1'b0;
                posts[target]         = 0;
                list_head[target]     = -1;
                list_tail[target]     = -1;
                bindings_seen[target] = 0;
                clear_target_session(target);
            end
        end
    endtask

    task unlink_request(input integer tag);
        integer target;
        begin
            target = request_target[tag];
            if (request_previous[tag] >= 0)
                request_next[request_previous[tag]] = request_next[tag];
            else
                list_head[target] = request_next[tag];
            if (request_next[tag] >= 0)
                request_previous[request_next[tag]] = request_previous[tag];
            else
                list_tail[target] = request_previous[tag];
        end
    endtask

    // A request is registered when its work request is sent, in post order.
    task expect_request(input [15:0] tag, input [31:0] key, input [31:0] host, input [12:0] length,
                        input [31:0] remote);
        integer target;
        begin
            add_target(key, target);
            if (request_state[tag] == POSTED) begin
                $display("TEST FAILED: target model: tag %0d reused while outstanding", tag);
                note_error;
                unlink_request(tag);
                requests_outstanding = requests_outstanding - 1;
            end
            request_key[tag]       = key;
            request_host[tag]      = host;
            request_length[tag]    = length;
            request_remote[tag]    = remote;
            request_target[tag]    = target;
            request_order[tag]     = posts[target];
            posts[target]          = posts[target] + 1;
            request_state[tag]     = POSTED;
            request_fragments[tag] = 4'd0;
            request_started[tag]   = 1'b0;
            request_skipped[tag]   = 1'b0;
            request_delivered[tag] = 1'b0;
            request_status[tag]    = 4'd15;
            request_next[tag]      = -1;
            request_previous[tag]  = list_tail[target];
            if (list_tail[target] >= 0)
                request_next[list_tail[target]] = tag;
            else
                list_head[target] = tag;
            list_tail[target]    = tag;
            requests_outstanding = requests_outstanding + 1;
        end
    endtask

    // The completion of a request, as parsed from the upstream stream.
    task complete_request(input [15:0] tag, input [3:0] status);
        begin
            if (request_state[tag] != POSTED) begin
                $display("TEST FAILED: target model: completion of tag %0d status %0d, which is not outstanding (state %0d)",
                         tag, status, request_state[tag]);
                note_error;
            end else begin
                if (status == 0 && !request_delivered[tag]) begin
                    $display("TEST FAILED: target model: tag %0d completed with status 0 before delivery (fragments %b)",
                             tag, request_fragments[tag]);
                    note_error;
                end
                if (status == 0 && request_skipped[tag]) begin
                    $display("TEST FAILED: target model: tag %0d completed after a later request of key %h was delivered",
                             tag, request_key[tag]);
                    note_error;
                end
                if (status == 1 && !rejections_allowed || status == 2 && !failures_allowed || status > 2) begin
                    $display("TEST FAILED: target model: tag %0d completed with status %0d", tag, status);
                    note_error;
                end
                request_state[tag]   = COMPLETED;
                request_status[tag]  = status;
                requests_outstanding = requests_outstanding - 1;
                unlink_request(tag);
            end
        end
    endtask

    // ========================================================================
    // Remote memory map
    // ========================================================================
    // Each 1,024-byte remote block of a target remembers the post order of
    // the request that last wrote it, so an older request never overwrites
    // a newer one.
    task write_remote(input integer target, input [31:0] remote, input integer order, input [15:0] tag);
        reg [44:0] tag_value;
        integer    slot;
        integer    probes;
        begin
            tag_value = {target[12:0], remote[31:0]};
            slot      = ((target * 32'h9E37_79B1) ^ remote[31:10] * 32'h85EB_CA6B) % MAP_SLOTS;
            if (slot < 0)
                slot = -slot;
            probes = 0;
            while (map_used[slot] && map_tag[slot] != tag_value && probes < MAP_SLOTS) begin
                slot   = (slot + 1) % MAP_SLOTS;
                probes = probes + 1;
            end
            if (map_used[slot] && map_order[slot] > order) begin
                $display("TEST FAILED: target model: tag %0d (order %0d) overwrote newer data of order %0d at key %h remote %h",
                         tag, order, map_order[slot], target_key[target], remote);
                note_error;
            end
            map_used[slot]  = 1'b1;
            map_tag[slot]   = tag_value;
            map_order[slot] = order;
        end
    endtask

    // ========================================================================
    // Reply queues
    // ========================================================================
    reg [7:0]  queue_type       [0:4*QUEUE-1];
    reg [15:0] queue_context    [0:4*QUEUE-1];
    reg [7:0]  queue_generation [0:4*QUEUE-1];
    reg [23:0] queue_sequence   [0:4*QUEUE-1];
    reg [31:0] queue_key        [0:4*QUEUE-1];
    reg [31:0] queue_binding    [0:4*QUEUE-1];
    reg [47:0] queue_destination[0:4*QUEUE-1];
    reg        queue_corrupt    [0:4*QUEUE-1];
    realtime   queue_ready      [0:4*QUEUE-1];
    integer    queue_head       [0:3];
    integer    queue_tail       [0:3];

    initial
        for (index = 0; index < 4; index = index + 1) begin
            queue_head[index] = 0;
            queue_tail[index] = 0;
        end

    reg inject_clean;

    initial inject_clean = 1'b0;

    task queue_reply(input integer port, input [7:0] frame_type, input [15:0] context_number, input [7:0] generation,
                     input [23:0] sequence_number, input [31:0] key, input [31:0] binding, input [47:0] destination);
        integer slot;
        reg     corrupt;
        begin
            if (queue_tail[port] - queue_head[port] >= QUEUE)
                replies_lost[port] = replies_lost[port] + 1;
            else begin
                roll(fcs_percent[port], corrupt);
                corrupt = corrupt && !inject_clean;
                slot = port * QUEUE + queue_tail[port] % QUEUE;
                queue_type[slot]        = frame_type;
                queue_context[slot]     = context_number;
                queue_generation[slot]  = generation;
                queue_sequence[slot]    = sequence_number;
                queue_key[slot]         = key;
                queue_binding[slot]     = binding;
                queue_destination[slot] = destination;
                queue_corrupt[slot]     = corrupt;
                queue_ready[slot]       = $realtime + (inject_clean ? 0.0 : ack_delay[port]);
                queue_tail[port]        = queue_tail[port] + 1;
            end
        end
    endtask

    // Testbench injection of a frame toward the FPGA, such as a stale ACK.
    task inject_reply(input integer port, input [7:0] frame_type, input [15:0] context_number, input [7:0] generation,
                      input [23:0] sequence_number, input [31:0] key, input [31:0] binding);
        begin
            inject_clean = 1'b1;
            queue_reply(port, frame_type, context_number, generation, sequence_number, key, binding, source_address + port);
            inject_clean = 1'b0;
        end
    endtask

    // The same, ahead of every reply already queued on the port
    task inject_first(input integer port, input [7:0] frame_type, input [15:0] context_number, input [7:0] generation,
                      input [23:0] sequence_number, input [31:0] key, input [31:0] binding);
        integer tail;
        begin
            if (queue_tail[port] - queue_head[port] >= QUEUE)
                replies_lost[port] = replies_lost[port] + 1;
            else begin
                if (queue_head[port] == 0) begin
                    queue_head[port] = QUEUE;
                    queue_tail[port] = queue_tail[port] + QUEUE;
                end
                tail             = queue_tail[port];
                queue_head[port] = queue_head[port] - 1;
                queue_tail[port] = queue_head[port];
                inject_reply(port, frame_type, context_number, generation, sequence_number, key, binding);
                queue_tail[port] = tail;
            end
        end
    endtask

    // ========================================================================
    // Frames from the FPGA
    // ========================================================================
    reg [7:0]  tx_bytes   [0:4*FRAME_BYTES-1];
    integer    tx_count   [0:3];
    integer    tx_idle    [0:3];
    reg        tx_in_frame[0:3];
    reg        tx_abort   [0:3];
    reg        tx_seen    [0:3];
    realtime   tx_start   [0:3];
    realtime   session_start;

    reg [7:0]  held_bytes [0:4*HELD*FRAME_BYTES-1];
    integer    held_length[0:4*HELD-1];
    integer    held_count [0:3];

    initial
        for (index = 0; index < 4; index = index + 1) begin
            tx_count[index]    = 0;
            tx_idle[index]     = 0;
            tx_in_frame[index] = 1'b0;
            tx_abort[index]    = 1'b0;
            tx_seen[index]     = 1'b0;
            tx_start[index]    = 0.0;
            held_count[index]  = 0;
            session_start      = 0.0;
        end

    function medium_up(input integer port);
        medium_up = link_mode[port] == MODE_UP && !phy_in_reset[port] && $realtime >= link_ready_time[port];
    endfunction

    task tx_byte(input integer port, input enable, input error, input [7:0] value);
        begin
            if (enable) begin
                if (!tx_in_frame[port]) begin
                    tx_in_frame[port] = 1'b1;
                    tx_count[port]    = 0;
                    tx_abort[port]    = 1'b0;
                    tx_start[port]    = $realtime;
                    if (tx_seen[port] && tx_idle[port] < 12) begin
                        $display("TEST FAILED: port %0d: interframe gap of %0d bytes at %t", port, tx_idle[port], $realtime);
                        note_error;
                    end
                end
                if (tx_count[port] < FRAME_BYTES)
                    tx_bytes[port * FRAME_BYTES + tx_count[port]] = value;
                tx_count[port] = tx_count[port] + 1;
                if (error)
                    tx_abort[port] = 1'b1;
            end else begin
                if (tx_in_frame[port]) begin
                    tx_in_frame[port] = 1'b0;
                    tx_idle[port]     = 0;
                    tx_seen[port]     = 1'b1;
`ifdef DCI_COSIM
                    responder_frame_end(port);
`else
                    frame_end(port);
`endif
                end
                tx_idle[port] = tx_idle[port] + 1;
            end
        end
    endtask

    function [7:0] frame_byte(input integer port, input integer offset);
        frame_byte = tx_bytes[port * FRAME_BYTES + 8 + offset];
    endfunction

`ifdef DCI_COSIM
    // A frame ended with TX_ER, or with a bad preamble, length or FCS, is
    // counted by the harness and not sent, and the PHY carries no frame
    // while its medium is down.
    task responder_frame_end(input integer port);
        integer    offset;
        integer    length;
        reg [31:0] crc;
        reg        bad;
        begin
            length = tx_count[port] - 8;
            bad    = length < 64 || length > 1522 || tx_bytes[port * FRAME_BYTES + 7] != 8'hD5;
            for (offset = 0; offset < 7; offset = offset + 1)
                if (tx_bytes[port * FRAME_BYTES + offset] != 8'h55)
                    bad = 1'b1;
            if (!bad) begin
                crc = 32'hFFFF_FFFF;
                for (offset = 0; offset < length; offset = offset + 1)
                    crc = crc_byte(crc, frame_byte(port, offset));
                bad = crc != 32'hDEBB_20E3;
            end

            if (tx_abort[port]) begin
                frames_aborted[port] = frames_aborted[port] + 1;
                cosim_frame_aborted(port, length);
            end else if (bad) begin
                frames_aborted[port] = frames_aborted[port] + 1;
                cosim_frame_bad(port, length);
            end else if (!medium_up(port)) begin
                frames_lost_link[port] = frames_lost_link[port] + 1;
                cosim_frame_lost(port);
            end else begin
                frames_in[port] = frames_in[port] + 1;
                for (offset = 0; offset < length - 4; offset = offset + 1)
                    cosim_frame_byte(port, offset, frame_byte(port, offset));
                cosim_frame_end(port, length - 4);
            end
        end
    endtask
`endif

    task frame_end(input integer port);
        integer    offset;
        integer    length;
        reg [31:0] crc;
        reg        drop;
        reg        bad;
        begin
            length = tx_count[port] - 8;
            bad    = 1'b0;
            if (tx_abort[port])
                frames_aborted[port] = frames_aborted[port] + 1;
            else begin
                for (offset = 0; offset < 7; offset = offset + 1)
                    if (tx_bytes[port * FRAME_BYTES + offset] != 8'h55)
                        bad = 1'b1;
                if (tx_bytes[port * FRAME_BYTES + 7] != 8'hD5)
                    bad = 1'b1;
                if (bad && transmit_resetting)
                    frames_aborted[port] = frames_aborted[port] + 1;
                else if (bad) begin
                    $display("TEST FAILED: port %0d: preamble or SFD wrong at %t", port, $realtime);
                    note_error;
                end else if ((length < 64 || length > 1522) && transmit_resetting)
                    frames_aborted[port] = frames_aborted[port] + 1;
                else if (length < 64 || length > 1522) begin
                    $display("TEST FAILED: port %0d: frame of %0d bytes at %t", port, length, $realtime);
                    note_error;
                end else begin
                    crc = 32'hFFFF_FFFF;
                    for (offset = 0; offset < length; offset = offset + 1)
                        crc = crc_byte(crc, frame_byte(port, offset));
                    if (crc != 32'hDEBB_20E3 && transmit_resetting)
                        frames_aborted[port] = frames_aborted[port] + 1;
                    else if (crc != 32'hDEBB_20E3) begin
                        $display("TEST FAILED: port %0d: FCS wrong on a frame of %0d bytes at %t", port, length, $realtime);
                        note_error;
                    end else begin
                        frames_in[port] = frames_in[port] + 1;
                        roll(drop_percent[port], drop);
                        // A frame begun before the session was voided can
                        // still end after it, and its binding number would
                        // make every binding of the new session look stale.
                        if (!medium_up(port))
                            frames_lost_link[port] = frames_lost_link[port] + 1;
                        else if (tx_start[port] < session_start)
                            frames_stale[port] = frames_stale[port] + 1;
                        else if (hold_frames[port])
                            hold_frame(port, length);
                        else if (drop)
                            frames_dropped[port] = frames_dropped[port] + 1;
                        else
                            target_frame(port, port * FRAME_BYTES + 8, length - 4, 1'b0);
                    end
                end
            end
        end
    endtask

    // Frames held in the network are delivered later by release_held.
    task hold_frame(input integer port, input integer length);
        integer offset;
        integer slot;
        begin
            if (held_count[port] < HELD) begin
                slot = port * HELD + held_count[port];
                for (offset = 0; offset < length - 4; offset = offset + 1)
                    held_bytes[slot * FRAME_BYTES + offset] = frame_byte(port, offset);
                held_length[slot] = length - 4;
                held_count[port]  = held_count[port] + 1;
                frames_held[port] = frames_held[port] + 1;
            end else
                frames_dropped[port] = frames_dropped[port] + 1;
        end
    endtask

    function [31:0] held_field(input integer port, input integer frame_index, input integer offset, input integer bytes);
        integer byte_index;
        integer base;
        begin
            base       = (port * HELD + frame_index) * FRAME_BYTES;
            held_field = 32'd0;
            for (byte_index = 0; byte_index < bytes; byte_index = byte_index + 1)
                held_field = {held_field[23:0], held_bytes[base + offset + byte_index]};
        end
    endfunction

    task release_held_frame(input integer port, input integer frame_index, input integer reply_port);
        integer slot;
        begin
            slot = port * HELD + frame_index;
            target_frame(reply_port, slot * FRAME_BYTES, held_length[slot], 1'b1);
        end
    endtask

    // ========================================================================
    // Target rules
    // ========================================================================
    reg [7:0] frame [0:FRAME_BYTES-1];

    function [31:0] frame_field(input integer offset, input integer bytes);
        integer byte_index;
        begin
            frame_field = 32'd0;
            for (byte_index = 0; byte_index < bytes; byte_index = byte_index + 1)
                frame_field = {frame_field[23:0], frame[offset + byte_index]};
        end
    endfunction

    task target_frame(input integer port, input integer base, input integer length, input held);
        integer    offset;
        integer    target;
        reg [47:0] destination;
        reg [47:0] source;
        reg [7:0]  frame_type;
        reg [7:0]  flags;
        reg [15:0] context_number;
        reg [7:0]  generation;
        reg [23:0] sequence_number;
        reg [31:0] key;
        reg [15:0] tag;
        reg [15:0] fragment_length;
        reg [31:0] remote;
        reg [31:0] binding;
        reg [31:0] request_bytes;
        reg        nak;
        begin
            for (offset = 0; offset < length; offset = offset + 1)
                frame[offset] = held ? held_bytes[base + offset] : tx_bytes[base + offset];

            destination     = {frame_field(0, 4), 16'd0} | frame_field(4, 2);
            source          = {frame_field(6, 4), 16'd0} | frame_field(10, 2);
            frame_type      = frame[14];
            flags           = frame[15];
            context_number         = frame_field(16, 2);
            generation      = frame[18];
            sequence_number        = frame_field(19, 3);
            key             = frame_field(22, 4);
            tag             = frame_field(26, 2);
            fragment_length = frame_field(28, 2);
            remote          = frame_field(30, 4);
            binding         = frame_field(34, 4);
            request_bytes   = frame_field(38, 4);
            target          = find_target(key);

            // frame format
            if (frame_field(12, 2) != 16'h88B5 || destination != {destination_prefix, key[31:16]} ||
                !held && source != source_address + port || frame_field(42, 4) != 32'd0 ||
                context_number[15:9] != 7'd0 || length != (46 + fragment_length < 60 ? 60 : 46 + fragment_length) ||
                fragment_length > 1024) begin
                $display("TEST FAILED: port %0d: bad frame header: type %h ethertype %h destination %h source %h length %0d fragment %0d at %t",
                         port, frame_type, frame_field(12, 2), destination, source, length, fragment_length, $realtime);
                note_error;
            end else if (target < 0) begin
                $display("TEST FAILED: port %0d: frame for unknown key %h at %t", port, key, $realtime);
                note_error;
            end else if (binding_known[target] && binding_older(binding, newest_binding[target])
                         && frame_type != HALT) begin
                frames_stale[port] = frames_stale[port] + 1;
            end else begin
                // one context_number and generation per binding
                if (binding_known[target] && binding == newest_binding[target] &&
                    (context_number[8:0] != binding_context[target] || generation != binding_generation[target])) begin
                    $display("TEST FAILED: port %0d: binding %0d of key %h carries context %0d generation %0d, first seen as %0d/%0d",
                             port, binding, key, context_number, generation, binding_context[target], binding_generation[target]);
                    note_error;
                end

                case (frame_type)
                    CONNECT: begin
                        connects_in[port] = connects_in[port] + 1;
                        if (sequence_number != 0 || tag != 0 || fragment_length != 0 || request_bytes != 0 || flags & 8'hFB) begin
                            $display("TEST FAILED: port %0d: CONNECT fields wrong for key %h", port, key);
                            note_error;
                        end
                        if (drop_connects[target] && (!dropping_binding_on[target] || dropping_binding[target] == binding)) begin
                            dropping_binding_on[target] = 1'b1;
                            dropping_binding[target]    = binding;
                        end else if (!binding_known[target] || binding_older(newest_binding[target], binding)) begin
                            binding_known[target]      = 1'b1;
                            binding_open[target]       = 1'b1;
                            newest_binding[target]     = binding;
                            binding_context[target]    = context_number[8:0];
                            binding_generation[target] = generation;
                            expected_sequence[target]  = 24'd0;
                            bindings_seen[target]      = bindings_seen[target] + 1;
                            queue_reply(port, CONNECT_ACK, context_number, generation, sequence_number, key, binding, source);
                        end else if (binding_open[target])
                            queue_reply(port, CONNECT_ACK, context_number, generation, sequence_number, key, binding, source);
                    end

                    HALT: begin
                        halts_in[port] = halts_in[port] + 1;
                        if (tag != 0 || fragment_length != 0 || request_bytes != 0 || flags & 8'hFB) begin
                            $display("TEST FAILED: port %0d: HALT fields wrong for key %h", port, key);
                            note_error;
                        end
                        // A HALT of an older binding is answered and changes
                        // nothing, because that binding is closed already.
                        if (halt_silent[target])
                            halts_ignored[port] = halts_ignored[port] + 1;
                        else if (binding_known[target] && binding_older(binding, newest_binding[target]))
                            queue_reply(port, HALT_ACK, context_number, generation, sequence_number, key, binding, source);
                        else begin
                            if (!binding_known[target] || binding_older(newest_binding[target], binding)) begin
                                binding_known[target]      = 1'b1;
                                newest_binding[target]     = binding;
                                binding_context[target]    = context_number[8:0];
                                binding_generation[target] = generation;
                                bindings_seen[target]      = bindings_seen[target] + 1;
                            end
                            binding_open[target] = 1'b0;
                            queue_reply(port, HALT_ACK, context_number, generation, sequence_number, key, binding, source);
                        end
                    end

                    DATA: begin
                        data_frames_in[port] = data_frames_in[port] + 1;
                        if (!binding_known[target] || binding_older(newest_binding[target], binding)) begin
                            $display("TEST FAILED: port %0d: DATA of key %h binding %0d before its CONNECT at %t",
                                     port, key, binding, $realtime);
                            note_error;
                        end else if (binding_open[target]) begin
                            roll(nak_percent[port], nak);
                            if (sequence_number == expected_sequence[target] && !nak) begin
                                accept_data(port, target, tag, key, flags, remote, fragment_length, request_bytes,
                                            binding);
                                expected_sequence[target] = expected_sequence[target] + 1;
                                queue_reply(port, ACK, context_number, generation, expected_sequence[target], key, binding, source);
                            end else begin
                                naks_sent[port] = naks_sent[port] + 1;
                                queue_reply(port, NAK, context_number, generation, expected_sequence[target], key, binding, source);
                            end
                        end
                    end

                    default: begin
                        $display("TEST FAILED: port %0d: frame type %h from the initiator", port, frame_type);
                        note_error;
                    end
                endcase
            end
        end
    endtask

    // ========================================================================
    // Payload and order checks
    // ========================================================================
    task accept_data(input integer port, input integer target, input [15:0] tag, input [31:0] key, input [7:0] flags,
                     input [31:0] remote, input [15:0] fragment_length, input [31:0] request_bytes,
                     input [31:0] binding);
        integer fragment;
        integer fragments;
        integer offset;
        integer walk;
        integer mismatches;
        reg [31:0] host;
        begin
            fragment  = (remote - request_remote[tag]) >> 10;
            fragments = (request_length[tag] + 1023) >> 10;
            if (request_state[tag] != POSTED || request_key[tag] != key) begin
                $display("TEST FAILED: port %0d: DATA for tag %0d key %h, which is not an outstanding request of that key (state %0d) at %t",
                         port, tag, key, request_state[tag], $realtime);
                note_error;
            end else if (remote - request_remote[tag] != fragment * 1024 || fragment >= fragments ||
                         fragment_length != (fragment == fragments - 1 ? request_length[tag] - fragment * 1024 : 1024) ||
                         request_bytes != request_length[tag] || flags[0] != (fragment == 0) ||
                         flags[1] != (fragment == fragments - 1)) begin
                $display("TEST FAILED: port %0d: DATA fields of tag %0d wrong: remote %h length %0d of %0d flags %b at %t",
                         port, tag, remote, fragment_length, request_bytes, flags[2:0], $realtime);
                note_error;
            end else begin
                // payload
                host       = request_host[tag] + fragment * 1024;
                mismatches = 0;
                for (offset = 0; offset < fragment_length; offset = offset + 1)
                    if (frame[46 + offset] != host_byte(host + offset)) begin
                        if (mismatches < 4)
                            $display("TEST FAILED: port %0d: tag %0d payload byte %0d is %h, host memory %h holds %h, at %t",
                                     port, tag, fragment * 1024 + offset, frame[46 + offset], host + offset,
                                     host_byte(host + offset), $realtime);
                        mismatches = mismatches + 1;
                    end
                if (mismatches > 0)
                    note_error;

                // order of the requests of one target
                if (fragment == 0) begin
                    if (started_any[target] && binding == last_started_binding[target] &&
                        request_order[tag] <= last_started_order[target]) begin
                        $display("TEST FAILED: port %0d: key %h request order %0d delivered after order %0d in one binding",
                                 port, key, request_order[tag], last_started_order[target]);
                        note_error;
                    end
                    if (!request_started[tag]) begin
                        if (request_skipped[tag]) begin
                            $display("TEST FAILED: port %0d: key %h tag %0d delivered after a later request", port, key, tag);
                            note_error;
                        end
                        walk = list_head[target];
                        while (walk >= 0 && request_order[walk] < request_order[tag]) begin
                            if (!request_started[walk])
                                request_skipped[walk] = 1'b1;
                            walk = request_next[walk];
                        end
                        request_started[tag] = 1'b1;
                    end
                    started_any[target]          = 1'b1;
                    last_started_order[target]   = request_order[tag];
                    last_started_binding[target] = binding;
                end

                write_remote(target, remote, request_order[tag], tag);
                if (request_fragments[tag][fragment])
                    duplicate_fragments = duplicate_fragments + 1;
                request_fragments[tag][fragment] = 1'b1;
                if (!request_delivered[tag] && request_fragments[tag] == (4'hF >> (4 - fragments))) begin
                    request_delivered[tag] = 1'b1;
                    requests_delivered     = requests_delivered + 1;
                end

                if (payload_bytes[port] == 0)
                    first_payload_time[port] = $realtime;
                payload_bytes[port]     = payload_bytes[port] + fragment_length;
                last_payload_time[port] = $realtime;
            end
        end
    endtask

    // ========================================================================
    // Frames to the FPGA
    // ========================================================================
    reg [7:0]  rx_wire     [0:4*FRAME_BYTES-1];
    integer    rx_length   [0:3];
    integer    rx_index    [0:3];
    integer    rx_gap      [0:3];
    reg        rx_in_frame [0:3];

    initial
        for (index = 0; index < 4; index = index + 1) begin
            rx_length[index]   = 0;
            rx_index[index]    = 0;
            rx_gap[index]      = 12;
            rx_in_frame[index] = 1'b0;
        end

    task build_reply(input integer port);
        integer    slot;
        integer    base;
        integer    offset;
        reg [31:0] crc;
        reg [31:0] fcs;
        reg [47:0] target_address;
        begin
            slot           = port * QUEUE + queue_head[port] % QUEUE;
            base           = port * FRAME_BYTES;
            target_address = {destination_prefix, queue_key[slot][31:16]};
            for (offset = 0; offset < 7; offset = offset + 1)
                rx_wire[base + offset] = 8'h55;
            rx_wire[base + 7] = 8'hD5;
            for (offset = 0; offset < 60; offset = offset + 1)
                rx_wire[base + 8 + offset] = 8'h00;
            for (offset = 0; offset < 6; offset = offset + 1) begin
                rx_wire[base + 8 + offset]     = queue_destination[slot] >> (40 - 8 * offset);
                rx_wire[base + 14 + offset]    = target_address >> (40 - 8 * offset);
            end
            rx_wire[base + 20] = 8'h88;
            rx_wire[base + 21] = 8'hB5;
            rx_wire[base + 22] = queue_type[slot];
            rx_wire[base + 24] = queue_context[slot][15:8];
            rx_wire[base + 25] = queue_context[slot][7:0];
            rx_wire[base + 26] = queue_generation[slot];
            rx_wire[base + 27] = queue_sequence[slot][23:16];
            rx_wire[base + 28] = queue_sequence[slot][15:8];
            rx_wire[base + 29] = queue_sequence[slot][7:0];
            for (offset = 0; offset < 4; offset = offset + 1) begin
                rx_wire[base + 30 + offset] = queue_key[slot] >> (24 - 8 * offset);
                rx_wire[base + 42 + offset] = queue_binding[slot] >> (24 - 8 * offset);
            end
            crc = 32'hFFFF_FFFF;
            for (offset = 0; offset < 60; offset = offset + 1)
                crc = crc_byte(crc, rx_wire[base + 8 + offset]);
            fcs = ~crc;
            if (queue_corrupt[slot]) begin
                fcs = fcs ^ 32'h0000_0100;
                frames_corrupted[port] = frames_corrupted[port] + 1;
            end
            for (offset = 0; offset < 4; offset = offset + 1)
                rx_wire[base + 68 + offset] = fcs >> (8 * offset);
            rx_length[port]  = 72;
            rx_index[port]   = 0;
            queue_head[port] = queue_head[port] + 1;
            frames_out[port] = frames_out[port] + 1;
        end
    endtask

`ifdef DCI_COSIM
    // An answer of the responder, padded and given its FCS
    task build_answer(input integer port, input integer length);
        integer    base;
        integer    total;
        integer    offset;
        reg [31:0] crc;
        begin
            base  = port * FRAME_BYTES;
            total = length < 60 ? 60 : length;
            for (offset = 0; offset < 7; offset = offset + 1)
                rx_wire[base + offset] = 8'h55;
            rx_wire[base + 7] = 8'hD5;
            crc = 32'hFFFF_FFFF;
            for (offset = 0; offset < total; offset = offset + 1) begin
                rx_wire[base + 8 + offset] = offset < length ? cosim_answer_byte(port, offset) : 8'h00;
                crc = crc_byte(crc, rx_wire[base + 8 + offset]);
            end
            crc = ~crc;
            for (offset = 0; offset < 4; offset = offset + 1)
                rx_wire[base + 8 + total + offset] = crc >> (8 * offset);
            rx_length[port]  = total + 12;
            rx_index[port]   = 0;
            frames_out[port] = frames_out[port] + 1;
            cosim_answer_placed(port);
        end
    endtask
`endif

    // Byte for the next RXC cycle: {data valid, error, byte}.
    task rx_next_byte(input integer port, output [9:0] result);
        reg [3:0] status;
        integer   slot;
`ifdef DCI_COSIM
        integer   answer_length;
`endif
        begin
            status = link_mode[port] == MODE_INBAND || phy_in_reset[port] || $realtime < link_ready_time[port] ?
                     4'b0000 : 4'b1101;
`ifdef DCI_COSIM
            answer_length = 0;
            if (!rx_in_frame[port] && rx_gap[port] >= 12 && !rx_pause[port])
                answer_length = cosim_answer_due(port);
            if (answer_length > 0) begin
                if (!medium_up(port)) begin
                    replies_lost[port] = replies_lost[port] + 1;
                    cosim_answer_dropped(port);
                end else begin
                    build_answer(port, answer_length);
                    rx_in_frame[port]    = 1'b1;
                    rx_frame_start[port] = $realtime;
                end
            end
`endif
            if (!rx_in_frame[port] && rx_gap[port] >= 12 && queue_tail[port] != queue_head[port] && !rx_pause[port]) begin
                slot = port * QUEUE + queue_head[port] % QUEUE;
                if (!medium_up(port)) begin
                    queue_head[port]   = queue_head[port] + 1;
                    replies_lost[port] = replies_lost[port] + 1;
                end else if ($realtime >= queue_ready[slot]) begin
                    build_reply(port);
                    rx_in_frame[port]    = 1'b1;
                    rx_frame_start[port] = $realtime;
                end
            end
            if (rx_in_frame[port]) begin
                result        = {2'b10, rx_wire[port * FRAME_BYTES + rx_index[port]]};
                rx_index[port] = rx_index[port] + 1;
                if (rx_index[port] >= rx_length[port]) begin
                    rx_in_frame[port] = 1'b0;
                    rx_gap[port]      = 0;
                end
            end else begin
                result       = {2'b00, status, status};
                rx_gap[port] = rx_gap[port] + 1;
            end
        end
    endtask

    // ========================================================================
    // Per-port PHY processes
    // ========================================================================
    reg [3:0] mdio_drive;
    reg [3:0] mdio_bit;

    initial begin
        mdio_drive = 4'd0;
        mdio_bit   = 4'd0;
    end

    assign mdio_data[0] = mdio_drive[0] ? mdio_bit[0] : mdio_drive[1] ? mdio_bit[1] : 1'bz;
    assign mdio_data[1] = mdio_drive[2] ? mdio_bit[2] : mdio_drive[3] ? mdio_bit[3] : 1'bz;

    always @(mdio_drive)
        if (mdio_drive[0] && mdio_drive[1] || mdio_drive[2] && mdio_drive[3]) begin
            $display("TEST FAILED: two PHYs drive one MDIO bus at %t", $realtime);
            note_error;
        end

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : phy
            reg       rx_clock;
            reg       rx_control;
            reg [3:0] rx_data;
            reg [3:0] high_nibble;
            reg       high_control;
            reg [9:0] next_byte;
            real      half_period;

            assign rgmii_rx_clock[port]           = rx_clock;
            assign rgmii_rx_control[port]         = rx_control;
            assign rgmii_rx_data[4*port+3:4*port] = rx_data;
            assign phy_interrupt_n[port]          = !interrupt_active[port];

            initial begin
                rx_clock     = 1'b0;
                rx_control   = 1'b0;
                rx_data      = 4'd0;
                high_nibble  = 4'd0;
                high_control = 1'b0;
            end

            // receive clock
            always begin
                half_period = 4.0 * (1.0 - ppm[port] * 1.0e-6);
                case (link_mode[port])
                    MODE_STOPPED: begin
                        rx_clock = 1'b0;
                        #(4.0);
                    end
                    MODE_SLOW: begin
                        #(200.0);
                        rx_clock = !rx_clock;
                    end
                    default: begin
                        /* verilator lint_off ZERODLY */
                        #(half_period);
                        /* verilator lint_on ZERODLY */
                        rx_clock = !rx_clock;
                    end
                endcase
            end

            // The PHY delays RXC, so data changes 2 ns after each edge.
            always @(negedge rx_clock) begin
                rx_next_byte(port, next_byte);
                rx_data      <= #2.0 next_byte[3:0];
                rx_control   <= #2.0 next_byte[9];
                high_nibble  = next_byte[7:4];
                high_control = next_byte[9] ^ next_byte[8];
            end

            always @(posedge rx_clock) begin
                rx_data    <= #2.0 high_nibble;
                rx_control <= #2.0 high_control;
            end

            // transmit side
            reg [3:0] low_nibble;
            reg       transmit_enable;

            // The simulator can show a falling TXC at time zero, so the
            // sample starts idle and never opens a frame of its own.
            initial begin
                low_nibble      = 4'd0;
                transmit_enable = 1'b0;
            end

            always @(posedge rgmii_tx_clock[port]) begin
                low_nibble      = rgmii_tx_data[4*port+3:4*port];
                transmit_enable = rgmii_tx_control[port];
            end

            always @(negedge rgmii_tx_clock[port])
                tx_byte(port, transmit_enable === 1'b1, (transmit_enable ^ rgmii_tx_control[port]) === 1'b1,
                        {rgmii_tx_data[4*port+3:4*port], low_nibble});

            // PHY reset
            always @(phy_reset_n[port]) begin
                if (phy_reset_n[port] !== 1'b1) begin
                    phy_in_reset[port]    = 1'b1;
                    link_fail_latch[port] = 1'b1;
                end else if (phy_in_reset[port]) begin
                    phy_in_reset[port]    = 1'b0;
                    link_ready_time[port] = $realtime + LINK_UP_DELAY;
                end
            end

            // MDIO slave, clause 22
            integer    ones;
            integer    bit_count;
            integer    read_phase;
            reg [13:0] header;
            reg [15:0] write_value;
            reg [15:0] read_value;
            reg        reading;
            reg        writing;

            initial begin
                ones       = 0;
                bit_count  = -1;
                read_phase = -1;
                reading    = 1'b0;
                writing    = 1'b0;
            end

            always @(posedge mdio_clock[port / 2]) begin
                if (reading) begin
                    read_phase = read_phase + 1;
                    if (read_phase == 1)
                        mdio_bit[port] <= #(MDIO_DELAY) 1'b0;
                    else if (read_phase <= 17)
                        mdio_bit[port] <= #(MDIO_DELAY) read_value[17 - read_phase];
                    if (read_phase == 1)
                        mdio_drive[port] <= #(MDIO_DELAY) 1'b1;
                    if (read_phase == 18) begin
                        mdio_drive[port] <= #(MDIO_DELAY) 1'b0;
                        reading = 1'b0;
                        ones    = 0;
                    end
                end else if (writing) begin
                    bit_count = bit_count + 1;
                    if (bit_count >= 2)
                        write_value = {write_value[14:0], mdio_data[port / 2] === 1'b1};
                    if (bit_count == 17) begin
                        writing   = 1'b0;
                        bit_count = -1;
                        ones      = 0;
                        if (header[9:5] == port % 2 && !phy_in_reset[port])
                            phy_register_write(port, header[4:0], write_value);
                    end
                end else if (bit_count >= 0) begin
                    header    = {header[12:0], mdio_data[port / 2] === 1'b1};
                    bit_count = bit_count + 1;
                    if (bit_count == 13) begin
                        bit_count = -1;
                        ones      = 0;
                        // second start bit, opcode, PHY address and register
                        if (header[12:10] == 3'b110 && header[9:5] == port % 2 && !phy_in_reset[port]) begin
                            reading    = 1'b1;
                            read_phase = 0;
                            phy_register_read(port, header[4:0], read_value);
                        end else if (header[12:10] == 3'b101) begin
                            writing   = 1'b1;
                            bit_count = -1;
                        end
                    end
                end else if (mdio_data[port / 2] === 1'b1)
                    ones = ones + 1;
                else begin
                    // start bit 0 after the preamble
                    if (ones >= 32) begin
                        bit_count = 0;
                        header    = 14'd0;
                    end
                    ones = 0;
                end
            end
        end
    endgenerate

    // ========================================================================
    // PHY registers
    // ========================================================================
    reg [15:0] phy_control [0:3];

    initial
        for (index = 0; index < 4; index = index + 1)
            phy_control[index] = 16'h1140;

    task phy_register_read(input integer port, input [4:0] register, output [15:0] value);
        reg link;
        begin
            link = !phy_in_reset[port] && $realtime >= link_ready_time[port] && link_mode[port] != MODE_INTERRUPT;
            case (register)
                5'd0:    value = phy_control[port];
                5'd1: begin
                    // link status latches low until read
                    value = 16'h7949 | (link && !link_fail_latch[port] ? 16'h0024 : 16'h0000);
                    link_fail_latch[port] = 1'b0;
                end
                5'd2:    value = 16'h0141;
                5'd3:    value = 16'h0CC2;
                default: value = 16'h0000;
            endcase
            if (register == INTERRUPT_REGISTER) begin
                value                   = interrupt_status[port];
                interrupt_status[port]  = 16'd0;
                interrupt_active[port]  = 1'b0;
            end
        end
    endtask

    task phy_register_write(input integer port, input [4:0] register, input [15:0] value);
        if (register == 5'd0)
            phy_control[port] = value & 16'h7FFF;
    endtask

    // ========================================================================
    // Testbench tasks
    // ========================================================================
    task set_link_mode(input integer port, input integer mode);
        begin
            if (mode != MODE_UP)
                link_fail_latch[port] = 1'b1;
            if (mode == MODE_INTERRUPT || link_mode[port] == MODE_INTERRUPT && mode == MODE_UP) begin
                interrupt_status[port] = 16'h0400;
                interrupt_active[port] = 1'b1;
            end
            link_mode[port] = mode;
        end
    endtask

    // A core reset ends the session: requests are void and the targets
    // forget their bindings, because binding numbers start again.
    task void_session;
        integer tag;
        integer target;
        begin
            session_start = $realtime;
            for (tag = 0; tag < TAGS; tag = tag + 1)
                if (request_state[tag] == POSTED)
                    request_state[tag] = VOID;
            for (target = 0; target < target_total; target = target + 1) begin
                list_head[target] = -1;
                list_tail[target] = -1;
                clear_target_session(target);
            end
            requests_outstanding = 0;
            for (index = 0; index < 4; index = index + 1) begin
                queue_head[index] = queue_tail[index];
                held_count[index] = 0;
            end
        end
    endtask

    // A completion known to be lost in a bridge reset.
    task forgive_request(input [15:0] tag);
        if (request_state[tag] == POSTED) begin
            request_state[tag]   = COMPLETED;
            requests_outstanding = requests_outstanding - 1;
            unlink_request(tag);
        end
    endtask

    task report;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1)
                $display("port %0d: %0d frames in (%0d data, %0d connect, %0d halt), %0d aborted, %0d lost to link, %0d dropped, %0d held, %0d stale, %0d out, %0d bad FCS, %0d NAK, %0d replies lost, %0d payload bytes",
                         p, frames_in[p], data_frames_in[p], connects_in[p], halts_in[p], frames_aborted[p],
                         frames_lost_link[p], frames_dropped[p], frames_held[p], frames_stale[p], frames_out[p],
                         frames_corrupted[p], naks_sent[p], replies_lost[p], payload_bytes[p]);
            $display("targets: %0d keys, %0d requests delivered, %0d outstanding, %0d fragments delivered again, %0d errors",
                     target_total, requests_delivered, requests_outstanding, duplicate_fragments, errors);
        end
    endtask

endmodule
