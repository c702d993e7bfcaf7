// ============================================================================
// host_interface_smoke.v : host interface smoke testbench
// ============================================================================
`timescale 1ns/1ps
module host_interface_smoke;

    localparam CONTEXTS = `DCI_CONTEXTS;

    reg clock = 1'b0;
    reg reset_n = 1'b0;
    always #10 clock = !clock;

    integer errors = 0;
    integer seed = 7;

    // ========================================================================
    // Device under test
    // ========================================================================
    reg          command_valid = 1'b0;
    wire         command_ready;
    reg  [31:0]  command_data = 32'd0;
    wire         upstream_valid;
    reg          upstream_ready = 1'b1;
    wire [31:0]  upstream_data;

    wire         shell_register_write;
    wire         shell_register_read;
    wire [7:0]   shell_register_address;
    wire [31:0]  shell_register_write_data;
    reg  [31:0]  shell_register_read_data = 32'd0;

    wire         post_valid;
    wire [15:0]  post_tag;
    wire [31:0]  post_key;
    wire [22:0]  post_host_address;
    wire [12:0]  post_length;
    wire [31:0]  post_remote_address;
    reg  [11:0]  credits = 12'd4;
    wire         doorbell;
    reg          completion_valid = 1'b0;
    wire         completion_ready;
    reg  [15:0]  completion_tag = 16'd0;
    reg  [3:0]   completion_status = 4'd0;

    wire         host_memory_request_valid;
    reg          host_memory_request_ready = 1'b0;
    wire         host_memory_request_write;
    wire [22:0]  host_memory_request_address;
    wire [2:0]   host_memory_request_beats;
    wire         host_memory_write_valid;
    reg          host_memory_write_ready = 1'b0;
    wire [127:0] host_memory_write_data;
    wire [15:0]  host_memory_write_mask;
    reg          host_memory_read_valid = 1'b0;
    reg  [127:0] host_memory_read_data = 128'd0;
    reg          host_memory_read_last = 1'b0;
    reg          host_memory_read_error = 1'b0;
    reg  [9:0]   lost_unit = 10'd0;
    reg          lose_unit = 1'b0;

    wire         capture_arm;
    wire         capture_force;
    wire [5:0]   capture_class_mask;
    wire [1:0]   capture_trigger_source;
    wire [4:0]   capture_trigger_kind;
    reg  [12:0]  capture_count = 13'd0;
    wire [31:0]  capture_written = {19'd0, capture_count};
    wire         trace_read_request;
    wire [12:0]  trace_read_count;
    reg          trace_read_valid = 1'b0;
    wire         trace_read_ready;
    reg  [107:0] trace_read_data = 108'd0;

    wire         trace_valid;
    wire [107:0] trace_record;

    wire         engine_enable;
    wire [3:0]   port_enable;
    wire [15:0]  idle_time;
    wire [15:0]  retransmit_time;
    wire [7:0]   retry_limit;
    wire [31:0]  destination_prefix;
    wire [47:0]  source_address;

    reg  [3:0]   port_up = 4'hF;
    reg  [3:0]   frame_sent = 4'h0;

    host_interface #(
        .CONTEXTS                    (CONTEXTS)
    ) dut (
        .clock                       (clock),
        .reset_n                     (reset_n),
        .cycle                       (32'h1234_5678),
        .command_valid               (command_valid),
        .command_ready               (command_ready),
        .command_data                (command_data),
        .upstream_valid              (upstream_valid),
        .upstream_ready              (upstream_ready),
        .upstream_data               (upstream_data),
        .shell_register_write        (shell_register_write),
        .shell_register_read         (shell_register_read),
        .shell_register_address      (shell_register_address),
        .shell_register_write_data   (shell_register_write_data),
        .shell_register_read_data    (shell_register_read_data),
        .post_valid                  (post_valid),
        .post_tag                    (post_tag),
        .post_key                    (post_key),
        .post_host_address           (post_host_address),
        .post_length                 (post_length),
        .post_remote_address         (post_remote_address),
        .credits                     (credits),
        .doorbell                    (doorbell),
        .completion_valid            (completion_valid),
        .completion_ready            (completion_ready),
        .completion_tag              (completion_tag),
        .completion_status           (completion_status),
        .host_memory_request_valid   (host_memory_request_valid),
        .host_memory_request_ready   (host_memory_request_ready),
        .host_memory_request_write   (host_memory_request_write),
        .host_memory_request_address (host_memory_request_address),
        .host_memory_request_beats   (host_memory_request_beats),
        .host_memory_write_valid     (host_memory_write_valid),
        .host_memory_write_ready     (host_memory_write_ready),
        .host_memory_write_data      (host_memory_write_data),
        .host_memory_write_mask      (host_memory_write_mask),
        .host_memory_read_valid      (host_memory_read_valid),
        .host_memory_read_data       (host_memory_read_data),
        .host_memory_read_last       (host_memory_read_last),
        .host_memory_read_error      (host_memory_read_error),
        .capture_arm                 (capture_arm),
        .capture_force               (capture_force),
        .capture_class_mask          (capture_class_mask),
        .capture_trigger_source      (capture_trigger_source),
        .capture_trigger_kind        (capture_trigger_kind),
        .capture_count               (capture_written),
        .capture_peak                (13'h1ABC),
        .capture_triggered           (1'b0),
        .capture_full                (1'b0),
        .capture_snapshot            (1'b0),
        .capture_lost                (32'd0),
        .trace_unread                (capture_count),
        .trace_read_request          (trace_read_request),
        .trace_read_count            (trace_read_count),
        .trace_read_valid            (trace_read_valid),
        .trace_read_ready            (trace_read_ready),
        .trace_read_data             (trace_read_data),
        .trace_valid                 (trace_valid),
        .trace_record                (trace_record),
        .engine_enable               (engine_enable),
        .port_enable                 (port_enable),
        .idle_time                   (idle_time),
        .retransmit_time             (retransmit_time),
        .retry_limit                 (retry_limit),
        .destination_prefix          (destination_prefix),
        .source_address              (source_address),
        .port_up                     (port_up),
        .port_live                   (port_up & port_enable),
        .free_count                  (CONTEXTS[9:0]),
        .waiting_count               (12'd0),
        .frame_sent                  (frame_sent),
        .frame_received              (4'h0),
        .frame_dropped               (4'h0),
        .frame_resent                (4'h0)
    );

    // ========================================================================
    // Shell register model
    // ========================================================================
    always @(posedge clock)
        shell_register_read_data <= shell_register_read ? {24'h5E11_00, shell_register_address} : 32'hDEAD_BEEF;

    integer shell_writes = 0;
    always @(posedge clock)
        if (reset_n && shell_register_write) begin
            shell_writes = shell_writes + 1;
            if (shell_register_address != 8'h82 || shell_register_write_data != 32'h0000_0006) begin
                $display("ERROR shell write %h %h", shell_register_address, shell_register_write_data);
                errors = errors + 1;
            end
        end

    // ========================================================================
    // Host memory model
    // ========================================================================
    reg  [127:0] memory [0:1023];
    reg  [22:0]  write_address_queue [0:63];
    reg  [3:0]   write_beats_queue [0:63];
    integer      write_queue_in = 0, write_queue_out = 0, write_beat = 0;
    reg  [22:0]  read_address_queue [0:63];
    reg  [3:0]   read_beats_queue [0:63];
    integer      read_queue_in = 0, read_queue_out = 0, read_beat = 0;
    integer      random_memory = 1;

    always @(negedge clock) begin
        host_memory_request_ready = random_memory ? ($random(seed) & 1) : 1'b1;
        host_memory_write_ready   = random_memory ? ($random(seed) & 1) : 1'b1;
        #1;
        if (host_memory_request_valid && host_memory_request_ready) begin
            if (host_memory_request_address[22:3] != (host_memory_request_address + host_memory_request_beats) >> 3) begin
                $display("ERROR request crosses a 128-byte block");
                errors = errors + 1;
            end
            if (host_memory_request_write) begin
                write_address_queue[write_queue_in % 64] = host_memory_request_address;
                write_beats_queue[write_queue_in % 64]   = host_memory_request_beats + 1;
                write_queue_in = write_queue_in + 1;
            end else begin
                read_address_queue[read_queue_in % 64] = host_memory_request_address;
                read_beats_queue[read_queue_in % 64]   = host_memory_request_beats + 1;
                read_queue_in = read_queue_in + 1;
            end
        end
        if (host_memory_write_valid && host_memory_write_ready) begin
            if (write_queue_out == write_queue_in) begin
                $display("ERROR write beat before its request");
                errors = errors + 1;
            end else begin
                memory[(write_address_queue[write_queue_out % 64] + write_beat) % 1024] = host_memory_write_data;
                write_beat = write_beat + 1;
                if (write_beat == write_beats_queue[write_queue_out % 64]) begin
                    write_beat = 0;
                    write_queue_out = write_queue_out + 1;
                end
            end
        end
    end

    // read beats are never held off
    always @(negedge clock) begin
        host_memory_read_valid = 1'b0;
        host_memory_read_last  = 1'b0;
        host_memory_read_error = 1'b0;
        if (read_queue_out != read_queue_in && ($random(seed) & 3) != 0) begin
            host_memory_read_valid = 1'b1;
            host_memory_read_data  = memory[(read_address_queue[read_queue_out % 64] + read_beat) % 1024];
            if (lose_unit && (read_address_queue[read_queue_out % 64] + read_beat) % 1024 == lost_unit) begin
                host_memory_read_data  = {128{1'b1}};
                host_memory_read_error = 1'b1;
            end
            read_beat = read_beat + 1;
            if (read_beat == read_beats_queue[read_queue_out % 64]) begin
                host_memory_read_last = 1'b1;
                read_beat = 0;
                read_queue_out = read_queue_out + 1;
            end
        end
    end

    // ========================================================================
    // Trace capture model
    // ========================================================================
    integer records_pending = 0;
    integer records_sent = 0;
    integer trace_steady = 0;

    always @(posedge clock)
        if (trace_read_request)
            records_pending = records_pending + trace_read_count;

    reg record_taken = 1'b0;

    always @(negedge clock) begin
        if (record_taken) begin
            records_sent = records_sent + 1;
            records_pending = records_pending - 1;
        end
        trace_read_valid = (records_pending > 0) && (trace_steady || ($random(seed) & 1));
        trace_read_data  = {5'h0D, records_sent[31:0], 71'h55_AAAA_AAAA_0000_0000 | records_sent};
        #2 record_taken = trace_read_valid && trace_read_ready;
    end

    // ========================================================================
    // Upstream parser
    // ========================================================================
    reg  [31:0] register_queue [0:1023];
    reg  [15:0] register_address_queue [0:1023];
    integer     register_in = 0, register_out = 0;
    reg  [19:0] completion_queue [0:1023];
    integer     completion_in = 0, completion_out = 0;
    reg  [31:0] error_queue [0:63];
    integer     error_in = 0, error_out = 0;
    reg  [31:0] data_queue [0:4095];
    integer     data_in = 0, data_out = 0;
    reg  [31:0] group_header;
    integer     group_left = 0;
    integer     upstream_stall = 0;
    integer     upstream_words = 0;
    integer     cycles = 0;
    integer     trace_header_cycle = 0;
    integer     trace_word_cycle = 0;

    always @(posedge clock)
        cycles = cycles + 1;

    always @(negedge clock) begin
        upstream_ready = upstream_stall ? 1'b0 : trace_steady ? 1'b1 : (($random(seed) & 7) != 0);
        #1;
        if (upstream_valid && upstream_ready) begin
            upstream_words = upstream_words + 1;
            if (group_left == 0 && upstream_data[31:28] == 4'h4)
                trace_header_cycle = cycles;
            else if (group_left != 0 && group_header[31:28] == 4'h4)
                trace_word_cycle = cycles;
            if (group_left == 0) begin
                group_header = upstream_data;
                case (upstream_data[31:28])
                    4'h1: group_left = 1;
                    4'h2: begin
                        completion_queue[completion_in % 1024] = upstream_data[19:0];
                        completion_in = completion_in + 1;
                    end
                    4'h3: group_left = upstream_data[15:0];
                    4'h4: group_left = 4 * upstream_data[12:0];
                    4'h5: begin
                        error_queue[error_in % 64] = upstream_data;
                        error_in = error_in + 1;
                    end
                    default: begin
                        $display("ERROR bad upstream header %h", upstream_data);
                        errors = errors + 1;
                    end
                endcase
                if (upstream_data[31:28] == 4'h3 || upstream_data[31:28] == 4'h4) begin
                    data_queue[data_in % 4096] = upstream_data;
                    data_in = data_in + 1;
                end
            end else begin
                group_left = group_left - 1;
                if (group_header[31:28] == 4'h1) begin
                    register_queue[register_in % 1024] = upstream_data;
                    register_address_queue[register_in % 1024] = group_header[15:0];
                    register_in = register_in + 1;
                end else begin
                    data_queue[data_in % 4096] = upstream_data;
                    data_in = data_in + 1;
                end
            end
        end
    end

    // ========================================================================
    // Command tasks
    // ========================================================================
    task send(input [31:0] word);
        begin
            @(negedge clock);
            command_valid = 1'b1;
            command_data  = word;
            #2;
            while (!command_ready) begin
                @(negedge clock);
                #2;
            end
            @(posedge clock);
            #1 command_valid = 1'b0;
        end
    endtask

    task check_register(input [15:0] address, input [31:0] value);
        integer waited;
        begin
            waited = 0;
            while (register_out == register_in && waited < 20000) begin
                @(negedge clock);
                waited = waited + 1;
            end
            if (register_out == register_in) begin
                $display("ERROR no register data for %h", address);
                errors = errors + 1;
            end else begin
                if (register_address_queue[register_out % 1024] != address ||
                    register_queue[register_out % 1024] != value) begin
                    $display("ERROR register %h read %h, expected %h at %h",
                             register_address_queue[register_out % 1024],
                             register_queue[register_out % 1024], value, address);
                    errors = errors + 1;
                end
                register_out = register_out + 1;
            end
        end
    endtask

    task read_register(input [15:0] address, input [31:0] value);
        begin
            send({4'h2, 12'd0, address});
            check_register(address, value);
        end
    endtask

    task write_register(input [15:0] address, input [31:0] value);
        begin
            send({4'h1, 12'd0, address});
            send(value);
        end
    endtask

    task check_error(input [31:0] word);
        integer waited;
        begin
            waited = 0;
            while (error_out == error_in && waited < 20000) begin
                @(negedge clock);
                waited = waited + 1;
            end
            if (error_out == error_in || error_queue[error_out % 64] != word) begin
                $display("ERROR expected error word %h", word);
                errors = errors + 1;
            end
            error_out = error_out + 1;
        end
    endtask

    task check_data(input [31:0] word);
        integer waited;
        begin
            waited = 0;
            while (data_out == data_in && waited < 20000) begin
                @(negedge clock);
                waited = waited + 1;
            end
            if (data_out == data_in || data_queue[data_out % 4096] != word) begin
                $display("ERROR data word %0d is %h, expected %h", data_out, data_queue[data_out % 4096], word);
                errors = errors + 1;
            end
            data_out = data_out + 1;
        end
    endtask

    task work_request(input [15:0] tag, input [31:0] host, input [31:0] length);
        begin
            send({4'h3, 12'd0, tag});
            send(32'hAB00_0000 | tag);
            send(host);
            send(length);
            send(32'h7000_0000 | tag);
        end
    endtask

    // ========================================================================
    // Checks on strobes
    // ========================================================================
    integer posts = 0;
    integer doorbells = 0;
    integer rejects = 0;

    always @(posedge clock) if (reset_n) begin
        if (post_valid) begin
            posts = posts + 1;
            if (post_key != (32'hAB00_0000 | post_tag) || post_remote_address != (32'h7000_0000 | post_tag) ||
                post_host_address != 23'h000100 || post_length != 13'd4096) begin
                $display("ERROR post fields %h %h %h %h", post_tag, post_key, post_host_address, post_length);
                errors = errors + 1;
            end
        end
        if (doorbell)
            doorbells = doorbells + 1;
        if (trace_valid) begin
            rejects = rejects + 1;
            if (trace_record[107:103] != 5'h0B || trace_record[102:71] != 32'h1234_5678) begin
                $display("ERROR REJECT record %h", trace_record);
                errors = errors + 1;
            end
        end
        // a completion must never be stuck behind the command stream
        if (command_valid && !command_ready && dut.state == 4'd0 && !dut.response_valid) begin
            $display("ERROR header refused with no response pending");
            errors = errors + 1;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    integer i, free, lost;
    reg [15:0] tag;

    initial begin
        for (i = 0; i < 1024; i = i + 1)
            memory[i] = {4{32'hEEEE_0000 | i}};
        repeat (3) @(posedge clock);
        reset_n = 1'b1;
        repeat (2) @(posedge clock);

        // identity, configuration and reset values
        read_register(16'h0000, 32'h0DC1_0001);
        read_register(16'h0001, {16'd2048, CONTEXTS[15:0]});
        read_register(16'h0002, 32'h0000_00F1);
        read_register(16'h0005, 32'd10);
        read_register(16'h0006, 32'd100);
        read_register(16'h0007, 32'd4);
        read_register(16'h0010, 32'h003F_0000);
        read_register(16'h0011, 32'h0000_000C);

        // writes
        write_register(16'h0005, 32'hFFFF_0033);
        write_register(16'h0002, 32'h0000_0050);
        write_register(16'h0009, 32'h0000_1234);
        write_register(16'h000A, 32'h5678_9ABC);
        read_register(16'h0005, 32'h0000_0033);
        read_register(16'h0002, 32'h0000_0050);
        read_register(16'h0003, 32'h0000_005F);
        if (idle_time != 16'h0033 || engine_enable || port_enable != 4'h5 || source_address != 48'h1234_5678_9ABC) begin
            $display("ERROR configuration outputs");
            errors = errors + 1;
        end
        write_register(16'h0002, 32'h0000_00F1);

        // shell registers
        read_register(16'h0181, 32'h5E11_0081);
        write_register(16'h0182, 32'h0000_0006);
        for (i = 0; i < 100 && shell_writes < 1; i = i + 1)
            @(negedge clock);
        if (shell_writes != 1) begin
            $display("ERROR %0d shell writes", shell_writes);
            errors = errors + 1;
        end

        // errors
        send(32'h9000_0000);
        check_error(32'h5000_0901);
        send(32'h2000_0200);
        check_error(32'h5000_0202);
        write_register(16'h0300, 32'h1);
        check_error(32'h5000_0102);
        work_request(16'h0099, 32'h0000_1008, 32'd4096);
        check_error(32'h5000_0304);
        work_request(16'h0099, 32'h0000_1000, 32'd4097);
        check_error(32'h5000_0304);
        send(32'h5000_0003);
        send(32'h0000_0100);
        send(32'h1);
        send(32'h2);
        send(32'h3);
        check_error(32'h5000_0503);
        read_register(16'h0000, 32'h0DC1_0001);

        // posts and doorbell
        credits = 12'd4;
        work_request(16'h0001, 32'h0000_1000, 32'd4096);
        work_request(16'h0002, 32'h0000_1000, 32'd4096);
        send(32'h4000_0000);
        for (i = 0; i < 100 && doorbells < 1; i = i + 1)
            @(negedge clock);
        if (posts != 2 || doorbells != 1) begin
            $display("ERROR %0d posts", posts);
            errors = errors + 1;
        end

        // queue completions
        @(negedge clock);
        completion_valid  = 1'b1;
        completion_tag    = 16'h0001;
        completion_status = 4'd0;
        #1;
        while (!completion_ready) @(negedge clock);
        @(negedge clock);
        completion_tag    = 16'h0002;
        completion_status = 4'd2;
        #1;
        while (!completion_ready) @(negedge clock);
        @(negedge clock);
        completion_valid = 1'b0;
        for (i = 0; i < 100 && completion_in < 2; i = i + 1)
            @(negedge clock);
        if (completion_queue[0] != 20'h0_0001 || completion_queue[1] != 20'h2_0002) begin
            $display("ERROR completions %h %h", completion_queue[0], completion_queue[1]);
            errors = errors + 1;
        end
        completion_out = 2;

        // rejections while the upstream stream is stalled
        credits = 12'd0;
        upstream_stall = 1;
        for (i = 0; i < 256; i = i + 1)
            send(32'h2000_0000);
        repeat (10) @(posedge clock);
        free = (1 << 9) - dut.upstream_count;
        for (i = 0; i < 10; i = i + 1)
            work_request(16'h0100 + i, 32'h0000_1000, 32'd4096);
        lost = 10 - 8 - free;
        if (lost < 0)
            lost = 0;
        upstream_stall = 0;
        for (i = 0; i < 256; i = i + 1)
            check_register(16'h0000, 32'h0DC1_0001);
        read_register(16'h000B, 32'd10);
        read_register(16'h000C, lost);
        for (i = 0; i < 1000 && completion_in < completion_out + 10 - lost; i = i + 1)
            @(negedge clock);
        for (i = 0; i < 10 - lost; i = i + 1) begin
            tag = 16'h0100 + i;
            if (completion_queue[completion_out % 1024] != {4'd1, tag}) begin
                $display("ERROR rejection completion %h", completion_queue[completion_out % 1024]);
                errors = errors + 1;
            end
            completion_out = completion_out + 1;
        end
        if (rejects != 10) begin
            $display("ERROR %0d REJECT records", rejects);
            errors = errors + 1;
        end
        write_register(16'h000B, 32'd0);
        read_register(16'h000B, 32'd0);

        // rejections never hold up register access
        for (i = 0; i < 40; i = i + 1)
            work_request(16'h0200 + i, 32'h0000_1000, 32'd4096);
        read_register(16'h000B, 32'd40);
        credits = 12'd4;

        // counters, a clear meeting an event counts the event
        @(negedge clock);
        frame_sent = 4'h2;
        repeat (3) @(negedge clock);
        frame_sent = 4'h0;
        read_register(16'h0030, 32'd3);
        // the clear is applied in the cycle after the data word is accepted
        frame_sent = 4'h2;
        send({4'h1, 12'd0, 16'h0030});
        send(32'd0);
        @(posedge clock);
        #1 frame_sent = 4'h0;
        read_register(16'h0030, 32'd1);
        port_up = 4'hB;
        repeat (2) @(negedge clock);
        port_up = 4'hF;
        read_register(16'h0044, 32'd1);

        // host memory write across block boundaries, then read back
        send(32'h5000_0030);
        send(32'h0000_0070);
        for (i = 0; i < 48; i = i + 1)
            send(32'hC000_0000 | i);
        send(32'h6000_0030);
        send(32'h0000_0070);
        check_data(32'h3000_0030);
        for (i = 0; i < 48; i = i + 1)
            check_data(32'hC000_0000 | i);
        send(32'h6000_0004);
        send(32'h0000_0000);
        check_data(32'h3000_0004);
        for (i = 0; i < 4; i = i + 1)
            check_data(32'hEEEE_0000);

        // read with a filler beat: every word, then an error word
        lost_unit = 10'd8;
        lose_unit = 1'b1;
        send(32'h6000_0010);
        send(32'h0000_0070);
        check_data(32'h3000_0010);
        for (i = 0; i < 16; i = i + 1)
            check_data((i >= 4 && i < 8) ? 32'hFFFF_FFFF : (32'hC000_0000 | i));
        check_error(32'h5000_0605);
        lose_unit = 1'b0;
        send(32'h6000_0008);
        send(32'h0000_0070);
        check_data(32'h3000_0008);
        for (i = 0; i < 8; i = i + 1)
            check_data(32'hC000_0000 | i);

        // long read
        send(32'h6000_0400);
        send(32'h0000_1000);
        check_data(32'h3000_0400);
        for (i = 0; i < 1024; i = i + 1)
            check_data(32'hEEEE_0000 | (32'h100 + i / 4));

        // trace readback
        capture_count = 13'd3;
        send(32'h7000_0005);
        check_data(32'h4000_0003);
        for (i = 0; i < 3; i = i + 1) begin
            check_data({20'd0, 5'h0D, i[31:25]});
            check_data({i[24:0], 7'h55});
            check_data(32'hAAAA_AAAA);
            check_data(i);
        end
        capture_count = 13'd0;
        send(32'h7000_0005);
        check_data(32'h4000_0000);

        // a long trace read leaves at one word a cycle when nothing waits
        trace_steady = 1;
        capture_count = 13'd300;
        send(32'h7000_0100);
        check_data(32'h4000_0100);
        for (i = 3; i < 259; i = i + 1) begin
            check_data({20'd0, 5'h0D, i[31:25]});
            check_data({i[24:0], 7'h55});
            check_data(32'hAAAA_AAAA);
            check_data(i);
        end
        $display("host_interface_smoke: 256 trace records in %0d cycles after their header",
                 trace_word_cycle - trace_header_cycle);
        if (trace_word_cycle - trace_header_cycle > 4 * 256 + 8) begin
            $display("ERROR trace readback slower than one word a cycle");
            errors = errors + 1;
        end
        trace_steady = 0;
        capture_count = 13'd0;
        read_register(16'h0012, 32'h0000_0000);
        capture_count = 13'd17;
        read_register(16'h0012, 32'h0000_0011);
        read_register(16'h0014, 32'h0000_0011);
        read_register(16'h0015, 32'h0000_1ABC);
        capture_count = 13'd0;

        // memory_port may answer a read at any rate
        random_memory = 0;
        read_register(16'h0000, 32'h0DC1_0001);

        repeat (20) @(posedge clock);
        if (errors == 0 && register_out == register_in && error_out == error_in && data_out == data_in)
            $display("TEST PASSED");
        else
            $display("TEST FAILED (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("TEST FAILED (timeout)");
        $finish;
    end

endmodule
