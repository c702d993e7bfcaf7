// ============================================================================
// phy_target_model_test.v : self-test of the PHY and target model
// ============================================================================
`timescale 1ns/1ps
module phy_target_model_test;

    // ========================================================================
    // Mock MAC pins
    // ========================================================================
    reg         tx_clock;
    reg         tx_clock_90;
    reg  [3:0]  tx_control;
    reg  [15:0] tx_data;
    wire [3:0]  rx_clock;
    wire [3:0]  rx_control;
    wire [15:0] rx_data;
    reg  [1:0]  mdc;
    reg  [1:0]  mdio_out;
    reg  [1:0]  mdio_enable;
    wire [1:0]  mdio;
    reg  [3:0]  phy_reset_n;
    wire [3:0]  phy_interrupt_n;

    assign mdio[0] = mdio_enable[0] ? mdio_out[0] : 1'bz;
    assign mdio[1] = mdio_enable[1] ? mdio_out[1] : 1'bz;
    pullup (mdio[0]);
    pullup (mdio[1]);

    phy_target_model #(
        .LINK_UP_DELAY (500.0)
    ) phy (
        .rgmii_tx_clock   ({4{tx_clock_90}}),
        .rgmii_tx_control (tx_control),
        .rgmii_tx_data    (tx_data),
        .rgmii_rx_clock   (rx_clock),
        .rgmii_rx_control (rx_control),
        .rgmii_rx_data    (rx_data),
        .mdio_clock       (mdc),
        .mdio_data        (mdio),
        .phy_reset_n      (phy_reset_n),
        .phy_interrupt_n  (phy_interrupt_n)
    );

    initial begin
        tx_clock    = 1'b0;
        tx_clock_90 = 1'b0;
        tx_control  = 4'd0;
        tx_data     = 16'd0;
        mdc         = 2'b00;
        mdio_out    = 2'b11;
        mdio_enable = 2'b00;
        phy_reset_n = 4'h0;
    end

    always #4 tx_clock = !tx_clock;
    always @(tx_clock) tx_clock_90 <= #2 tx_clock;

    // ========================================================================
    // Frame transmit on port 1
    // ========================================================================
    // +bad=N plants fault N: 1 payload, 2 order, 3 gap, 4 preamble
    integer    bad;
    reg [7:0]  frame [0:1599];
    reg [7:0]  wire_bytes [0:1699];
    integer    frame_length;
    reg [31:0] frame_key;
    reg [31:0] frame_binding;

    initial begin
        frame_key     = 32'h0042_0007;
        frame_binding = 32'd5;
    end

    task send_frame;
        integer    offset;
        integer    total;
        reg [31:0] crc;
        begin
            total = frame_length < 60 ? 60 : frame_length;
            for (offset = frame_length; offset < total; offset = offset + 1)
                frame[offset] = 8'h00;
            crc = 32'hFFFF_FFFF;
            for (offset = 0; offset < total; offset = offset + 1)
                crc = phy.crc_byte(crc, frame[offset]);
            crc = ~crc;
            for (offset = 0; offset < 7; offset = offset + 1)
                wire_bytes[offset] = 8'h55;
            wire_bytes[7] = 8'hD5;
            if (bad == 4)
                wire_bytes[0] = 8'hD5;
            for (offset = 0; offset < total; offset = offset + 1)
                wire_bytes[8 + offset] = frame[offset];
            for (offset = 0; offset < 4; offset = offset + 1)
                wire_bytes[8 + total + offset] = crc >> (8 * offset);
            for (offset = 0; offset < 12 + total; offset = offset + 1) begin
                @(posedge tx_clock);
                tx_data[7:4]  <= wire_bytes[offset][3:0];
                tx_control[1] <= 1'b1;
                @(negedge tx_clock);
                tx_data[7:4]  <= wire_bytes[offset][7:4];
            end
            @(posedge tx_clock);
            tx_control[1] <= 1'b0;
            repeat (bad == 3 ? 8 : 14) @(posedge tx_clock);
        end
    endtask

    task header(input [7:0] frame_type, input [23:0] sequence_number, input [15:0] tag, input [15:0] fragment,
                input [31:0] remote, input [31:0] request_length);
        reg [47:0] destination;
        reg [47:0] source;
        reg [31:0] key;
        integer    offset;
        begin
            key         = frame_key;
            destination = {32'h0200_0001, key[31:16]};
            source      = 48'h0200_0000_0001;
            for (offset = 0; offset < 6; offset = offset + 1) begin
                frame[offset]     = destination >> (40 - 8 * offset);
                frame[6 + offset] = source >> (40 - 8 * offset);
            end
            frame[12] = 8'h88;
            frame[13] = 8'hB5;
            for (offset = 14; offset < 46; offset = offset + 1)
                frame[offset] = 8'h00;
            frame[14] = frame_type;
            frame[15] = frame_type == 8'h02 ? 8'h03 : 8'h00;
            frame[17] = 8'd9;
            frame[18] = 8'd1;
            {frame[19], frame[20], frame[21]} = sequence_number;
            {frame[22], frame[23], frame[24], frame[25]} = key;
            {frame[26], frame[27]} = tag;
            {frame[28], frame[29]} = fragment;
            {frame[30], frame[31], frame[32], frame[33]} = remote;
            {frame[34], frame[35], frame[36], frame[37]} = frame_binding;
            {frame[38], frame[39], frame[40], frame[41]} = request_length;
            frame_length = 46 + fragment;
        end
    endtask

    // ========================================================================
    // Frame receive on port 1
    // ========================================================================
    reg  [3:0] low;
    reg        valid;
    integer    received_count;
    reg [7:0]  received [0:255];
    reg [7:0]  reply_types [0:15];
    reg [23:0] reply_sequences [0:15];
    reg [31:0] reply_bindings [0:15];
    integer    replies;
    reg [31:0] rx_crc;
    integer    byte_index;

    initial begin
        received_count = 0;
        replies        = 0;
    end

    always @(posedge rx_clock[1]) begin
        low   = rx_data[7:4];
        valid = rx_control[1];
    end

    always @(negedge rx_clock[1]) begin
        if (valid) begin
            if (received_count < 256)
                received[received_count] = {rx_data[7:4], low};
            received_count = received_count + 1;
        end else if (received_count > 0) begin
            rx_crc = 32'hFFFF_FFFF;
            for (byte_index = 8; byte_index < received_count; byte_index = byte_index + 1)
                rx_crc = phy.crc_byte(rx_crc, received[byte_index]);
            if (rx_crc != 32'hDEBB_20E3)
                $display("TEST FAILED: reply FCS wrong");
            reply_types[replies]     = received[8 + 14];
            reply_sequences[replies] = {received[8 + 19], received[8 + 20], received[8 + 21]};
            reply_bindings[replies]  = {received[8 + 34], received[8 + 35], received[8 + 36], received[8 + 37]};
            replies        = replies + 1;
            received_count = 0;
        end
    end

    // ========================================================================
    // MDIO master on the left side
    // ========================================================================
    task mdio_read(input [4:0] phy_address, input [4:0] register, output [15:0] value);
        integer bit_index;
        reg [45:0] command;
        begin
            command = {32'hFFFF_FFFF, 2'b01, 2'b10, phy_address, register};
            mdio_enable[0] = 1'b1;
            for (bit_index = 45; bit_index >= 0; bit_index = bit_index - 1) begin
                mdio_out[0] = command[bit_index];
                #200 mdc[0] = 1'b1;
                #200 mdc[0] = 1'b0;
            end
            mdio_enable[0] = 1'b0;
            for (bit_index = 0; bit_index < 18; bit_index = bit_index + 1) begin
                #200 mdc[0] = 1'b1;
                if (bit_index >= 2)
                    value = {value[14:0], mdio[0]};
                #200 mdc[0] = 1'b0;
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    integer    index;
    integer    failures;
    reg [15:0] value;

    task expect_reply(input integer number, input [7:0] frame_type, input [23:0] sequence_number);
        begin
            if (replies <= number || reply_types[number] != frame_type || reply_sequences[number] != sequence_number) begin
                $display("TEST FAILED: reply %0d is type %h sequence %0d, expected %h %0d", number,
                         reply_types[number], reply_sequences[number], frame_type, sequence_number);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        failures = 0;
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;
        #1000 phy_reset_n = 4'hF;
        #1000;
        phy.expect_request(16'd5, 32'h0042_0007, 32'h0000_1000, 13'd100, 32'h8000_0000);
        if (bad == 2)
            phy.expect_request(16'd9, 32'h0042_0007, 32'h0000_1000, 13'd100, 32'h8000_1000);

        header(8'h01, 0, 0, 0, 0, 0);
        send_frame;
        if (bad == 2) begin
            header(8'h02, 0, 9, 100, 32'h8000_1000, 100);
            for (index = 0; index < 100; index = index + 1)
                frame[46 + index] = phy.host_byte(32'h1000 + index);
            send_frame;
        end
        header(8'h02, bad == 2 ? 1 : 0, 5, 100, 32'h8000_0000, 100);
        for (index = 0; index < 100; index = index + 1)
            frame[46 + index] = phy.host_byte(32'h1000 + index) ^ (bad == 1 && index == 50);
        send_frame;
        header(8'h02, 5, 6, 100, 32'h8000_0000, 100);
        send_frame;
        header(8'h03, 1, 0, 0, 0, 0);
        send_frame;
        #3000;
        expect_reply(0, 8'h81, 0);
        expect_reply(1, 8'h82, 1);
        expect_reply(2, 8'h83, 1);
        expect_reply(3, 8'h84, 1);
        phy.complete_request(16'd5, 4'd0);

        // binding numbers across the wrap of the engine's counter
        phy.add_target(32'h0043_0008, index);
        frame_key     = 32'h0043_0008;
        frame_binding = 32'hFFFF_FFFE;
        header(8'h01, 0, 0, 0, 0, 0);
        send_frame;
        frame_binding = 32'h0000_0003;
        header(8'h01, 0, 0, 0, 0, 0);
        send_frame;
        frame_binding = 32'hFFFF_FFFE;
        header(8'h01, 0, 0, 0, 0, 0);
        send_frame;
        #3000;
        expect_reply(4, 8'h81, 0);
        expect_reply(5, 8'h81, 0);
        if (replies != 6 || reply_bindings[4] != 32'hFFFF_FFFE || reply_bindings[5] != 32'h0000_0003 ||
            phy.frames_stale[1] != 1) begin
            $display("TEST FAILED: across the wrap %0d replies, bindings %h %h, %0d stale", replies,
                     reply_bindings[4], reply_bindings[5], phy.frames_stale[1]);
            failures = failures + 1;
        end

        // BMSR with the link up, then after an interrupt-signalled loss
        mdio_read(5'd1, 5'd1, value);
        mdio_read(5'd1, 5'd1, value);
        if (value[2] !== 1'b1) begin
            $display("TEST FAILED: BMSR %h shows no link", value);
            failures = failures + 1;
        end
        phy.set_link_mode(1, 4);
        #100;
        if (phy_interrupt_n[1] !== 1'b0) begin
            $display("TEST FAILED: interrupt pin not asserted");
            failures = failures + 1;
        end
        mdio_read(5'd1, 5'd1, value);
        if (value[2] !== 1'b0) begin
            $display("TEST FAILED: BMSR %h shows link during the loss", value);
            failures = failures + 1;
        end
        mdio_read(5'd1, 5'd19, value);
        if (phy_interrupt_n[1] !== 1'b1 || value[10] !== 1'b1) begin
            $display("TEST FAILED: interrupt status %h did not clear the pin", value);
            failures = failures + 1;
        end

        if (failures == 0 && phy.errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED: %0d sequence errors, %0d model errors", failures, phy.errors);
        phy.report;
        $finish;
    end

    initial begin
        #500000;
        $display("TEST FAILED: watchdog");
        $finish;
    end

endmodule
