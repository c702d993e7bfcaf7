// ============================================================================
// tb_dci_top.v : self-checking testbench of the FPGA top level
// ============================================================================
`timescale 1ns/1ps
module tb_dci_top;

    // ========================================================================
    // Board
    // ========================================================================
    // The oscillator runs 40 ppm slow, so every PLL clock drifts against the
    // bridge clock and the four receive clocks.
    localparam real BOARD_HALF_PERIOD = 20.0008;

    // The PHY reset after configuration lasts 10 ms on the board and 20 us
    // here. A netlist is synthesized with the short value.
    localparam PHY_RESET_US = 20;

    reg clock_25;
    reg reset_n;

    initial begin
        clock_25 = 1'b0;
        reset_n  = 1'b0;
    end

    always #(BOARD_HALF_PERIOD) clock_25 = !clock_25;

    // ========================================================================
    // Design under test and models
    // ========================================================================
    wire [3:0]  led;
    wire        usb_clock;
    wire [31:0] usb_data;
    wire [3:0]  usb_byte_enable;
    wire        usb_rxf_n;
    wire        usb_txe_n;
    wire        usb_read_n;
    wire        usb_write_n;
    wire        usb_output_enable_n;
    wire        usb_siwu_n;
    wire        usb_reset_n;
    wire        sdram_a_clock;
    wire        sdram_a_clock_enable;
    wire        sdram_a_chip_select_n;
    wire        sdram_a_ras_n;
    wire        sdram_a_cas_n;
    wire        sdram_a_write_enable_n;
    wire [1:0]  sdram_a_bank;
    wire [12:0] sdram_a_address;
    wire [3:0]  sdram_a_mask;
    wire [31:0] sdram_a_data;
    wire        sdram_b_clock;
    wire        sdram_b_clock_enable;
    wire        sdram_b_chip_select_n;
    wire        sdram_b_ras_n;
    wire        sdram_b_cas_n;
    wire        sdram_b_write_enable_n;
    wire [1:0]  sdram_b_bank;
    wire [12:0] sdram_b_address;
    wire [3:0]  sdram_b_mask;
    wire [31:0] sdram_b_data;
    wire [3:0]  rgmii_tx_clock;
    wire [3:0]  rgmii_tx_control;
    wire [15:0] rgmii_tx_data;
    wire [3:0]  rgmii_rx_clock;
    wire [3:0]  rgmii_rx_control;
    wire [15:0] rgmii_rx_data;
    wire [1:0]  mdio_clock;
    wire [1:0]  mdio_data;
    wire [3:0]  phy_reset_n;
    wire [3:0]  phy_interrupt_n;

    dci_top
`ifndef NETLIST
        #(.PHY_RESET_US (PHY_RESET_US))
`endif
        dut (
        .clock_25               (clock_25),
        .reset_n                (reset_n),
        .led                    (led),
        .usb_clock              (usb_clock),
        .usb_data               (usb_data),
        .usb_byte_enable        (usb_byte_enable),
        .usb_rxf_n              (usb_rxf_n),
        .usb_txe_n              (usb_txe_n),
        .usb_read_n             (usb_read_n),
        .usb_write_n            (usb_write_n),
        .usb_output_enable_n    (usb_output_enable_n),
        .usb_siwu_n             (usb_siwu_n),
        .usb_reset_n            (usb_reset_n),
        .sdram_a_clock          (sdram_a_clock),
        .sdram_a_clock_enable   (sdram_a_clock_enable),
        .sdram_a_chip_select_n  (sdram_a_chip_select_n),
        .sdram_a_ras_n          (sdram_a_ras_n),
        .sdram_a_cas_n          (sdram_a_cas_n),
        .sdram_a_write_enable_n (sdram_a_write_enable_n),
        .sdram_a_bank           (sdram_a_bank),
        .sdram_a_address        (sdram_a_address),
        .sdram_a_mask           (sdram_a_mask),
        .sdram_a_data           (sdram_a_data),
        .sdram_b_clock          (sdram_b_clock),
        .sdram_b_clock_enable   (sdram_b_clock_enable),
        .sdram_b_chip_select_n  (sdram_b_chip_select_n),
        .sdram_b_ras_n          (sdram_b_ras_n),
        .sdram_b_cas_n          (sdram_b_cas_n),
        .sdram_b_write_enable_n (sdram_b_write_enable_n),
        .sdram_b_bank           (sdram_b_bank),
        .sdram_b_address        (sdram_b_address),
        .sdram_b_mask           (sdram_b_mask),
        .sdram_b_data           (sdram_b_data),
        .rgmii_tx_clock         (rgmii_tx_clock),
        .rgmii_tx_control       (rgmii_tx_control),
        .rgmii_tx_data          (rgmii_tx_data),
        .rgmii_rx_clock         (rgmii_rx_clock),
        .rgmii_rx_control       (rgmii_rx_control),
        .rgmii_rx_data          (rgmii_rx_data),
        .mdio_clock             (mdio_clock),
        .mdio_data              (mdio_data),
        .phy_reset_n            (phy_reset_n),
        .phy_interrupt_n        (phy_interrupt_n)
    );

    // The bus probe needs the pad enables, which only the RTL has. A netlist
    // run relies on the four-state contention check of the bridge model.
`ifndef NETLIST
    wire fpga_driving = |(~dut.usb_data_tristate);
`else
    wire fpga_driving = 1'b0;
`endif

    usb_bridge_model bridge (
        .usb_clock           (usb_clock),
        .usb_data            (usb_data),
        .usb_byte_enable     (usb_byte_enable),
        .usb_rxf_n           (usb_rxf_n),
        .usb_txe_n           (usb_txe_n),
        .usb_read_n          (usb_read_n),
        .usb_write_n         (usb_write_n),
        .usb_output_enable_n (usb_output_enable_n),
        .usb_siwu_n          (usb_siwu_n),
        .usb_reset_n         (usb_reset_n),
        .fpga_driving        (fpga_driving)
    );

    // Icarus keeps four states per bit, so its SDRAM storage is folded. The
    // models see their clock at the FPGA's pin, and read data reaches the
    // FPGA 3.8 ns later, 3.0 ns of output delay and 0.8 ns of input delay.
`ifdef VERILATOR
    localparam STORAGE_BITS = 24;
`else
    localparam STORAGE_BITS = 20;
`endif

    sdram_model #(
        .NAME         (" SDRAM A"),
        .STORAGE_BITS (STORAGE_BITS)
    ) sdram_a (
        .clock          (sdram_a_clock),
        .clock_enable   (sdram_a_clock_enable),
        .chip_select_n  (sdram_a_chip_select_n),
        .ras_n          (sdram_a_ras_n),
        .cas_n          (sdram_a_cas_n),
        .write_enable_n (sdram_a_write_enable_n),
        .bank           (sdram_a_bank),
        .address        (sdram_a_address),
        .mask           (sdram_a_mask),
        .data           (sdram_a_data)
    );

    sdram_model #(
        .NAME         (" SDRAM B"),
        .STORAGE_BITS (STORAGE_BITS)
    ) sdram_b (
        .clock          (sdram_b_clock),
        .clock_enable   (sdram_b_clock_enable),
        .chip_select_n  (sdram_b_chip_select_n),
        .ras_n          (sdram_b_ras_n),
        .cas_n          (sdram_b_cas_n),
        .write_enable_n (sdram_b_write_enable_n),
        .bank           (sdram_b_bank),
        .address        (sdram_b_address),
        .mask           (sdram_b_mask),
        .data           (sdram_b_data)
    );

    phy_target_model phy (
        .rgmii_tx_clock   (rgmii_tx_clock),
        .rgmii_tx_control (rgmii_tx_control),
        .rgmii_tx_data    (rgmii_tx_data),
        .rgmii_rx_clock   (rgmii_rx_clock),
        .rgmii_rx_control (rgmii_rx_control),
        .rgmii_rx_data    (rgmii_rx_data),
        .mdio_clock       (mdio_clock),
        .mdio_data        (mdio_data),
        .phy_reset_n      (phy_reset_n),
        .phy_interrupt_n  (phy_interrupt_n)
    );

    pullup (mdio_data[0]);
    pullup (mdio_data[1]);

    // ========================================================================
    // Crossings closed toward a domain in reset
    // ========================================================================
    // Every crossing FIFO of the design is watched at its own ports, which
    // only the RTL has.
`ifndef NETLIST
`define CROSSING_CHECK(instance, label, fifo) \
    crossing_reset_check #(.NAME (label)) instance ( \
        .write_clock   (fifo.write_clock), \
        .write_reset_n (fifo.write_reset_n), \
        .write_valid   (fifo.write_valid), \
        .write_ready   (fifo.write_ready), \
        .read_clock    (fifo.read_clock), \
        .read_reset_n  (fifo.read_reset_n), \
        .read_valid    (fifo.read_valid) \
    );

    `CROSSING_CHECK(command_check,      "bridge command",           dut.bridge.command_crossing)
    `CROSSING_CHECK(response_check,     "bridge response",          dut.bridge.response_crossing)
    `CROSSING_CHECK(request_check,      "memory request",           dut.memory.request_crossing)
    `CROSSING_CHECK(write_check,        "memory write data",        dut.memory.write_crossing)
    `CROSSING_CHECK(completion_check,   "memory completion",        dut.memory.completion_crossing)
    `CROSSING_CHECK(status_check,       "memory status",            dut.memory.status_crossing)
    `CROSSING_CHECK(transmit_words_0,   "port 0 transmit words",    dut.ports[0].mac.transmit_words)
    `CROSSING_CHECK(transmit_frames_0,  "port 0 transmit frames",   dut.ports[0].mac.transmit_frames)
    `CROSSING_CHECK(receive_words_0,    "port 0 receive words",     dut.ports[0].mac.receive_words)
    `CROSSING_CHECK(transmit_words_1,   "port 1 transmit words",    dut.ports[1].mac.transmit_words)
    `CROSSING_CHECK(transmit_frames_1,  "port 1 transmit frames",   dut.ports[1].mac.transmit_frames)
    `CROSSING_CHECK(receive_words_1,    "port 1 receive words",     dut.ports[1].mac.receive_words)
    `CROSSING_CHECK(transmit_words_2,   "port 2 transmit words",    dut.ports[2].mac.transmit_words)
    `CROSSING_CHECK(transmit_frames_2,  "port 2 transmit frames",   dut.ports[2].mac.transmit_frames)
    `CROSSING_CHECK(receive_words_2,    "port 2 receive words",     dut.ports[2].mac.receive_words)
    `CROSSING_CHECK(transmit_words_3,   "port 3 transmit words",    dut.ports[3].mac.transmit_words)
    `CROSSING_CHECK(transmit_frames_3,  "port 3 transmit frames",   dut.ports[3].mac.transmit_frames)
    `CROSSING_CHECK(receive_words_3,    "port 3 receive words",     dut.ports[3].mac.receive_words)

`undef CROSSING_CHECK
`endif

    // ========================================================================
    // Access in the first cycle after a domain reset
    // ========================================================================
    // Each probe counts the releases of one domain's reset and the releases
    // at which an access already waited at the domain's ports in the first
    // cycle after the reset. The receive domains are timed at the PHY model.
`ifndef NETLIST
    wire host_words_waiting = bridge.downstream_tail != bridge.downstream_head;

    first_access_probe core_probe (
        .clock   (dut.core_clock),
        .reset_n (dut.core_reset_n),
        .access  (host_words_waiting || dut.bridge.command_crossing.write_valid)
    );

    first_access_probe transmit_probe (
        .clock   (dut.tx_clock),
        .reset_n (dut.tx_reset_n),
        .access  (|dut.transmit_valid)
    );

    first_access_probe sdram_probe (
        .clock   (dut.sdram_clock),
        .reset_n (dut.sdram_reset_n),
        .access  (dut.memory_request_valid)
    );

    first_access_probe bridge_probe (
        .clock   (usb_clock),
        .reset_n (dut.bridge_reset_n),
        .access  (host_words_waiting)
    );
`endif

    // ========================================================================
    // Transmit pins before the first frame
    // ========================================================================
    // TX_CTL of a port must stay low from power-up until the engine hands
    // that port's MAC the first word of a frame, whatever values the
    // simulator gave the flip-flops. The pins are watched from the first
    // time step on, and at every TXC edge for a level held from time zero.
`ifndef NETLIST
    reg [3:0] engine_frame_begun;
    reg [3:0] early_reported;

    initial begin
        engine_frame_begun = 4'b0000;
        early_reported     = 4'b0000;
    end

    always @(posedge dut.core_clock)
        if (reset_n === 1'b1 && dut.core_reset_n === 1'b1)
            engine_frame_begun = engine_frame_begun | (dut.transmit_valid & dut.transmit_ready);

    genvar early_port;
    generate
        for (early_port = 0; early_port < 4; early_port = early_port + 1) begin : early_pins
            always @(rgmii_tx_control[early_port] or rgmii_tx_clock[early_port])
                if ($realtime > 0.0 && rgmii_tx_control[early_port] !== 1'b0 &&
                    !engine_frame_begun[early_port] && !early_reported[early_port]) begin
                    early_reported[early_port] = 1'b1;
                    tb_dci_top.failures = tb_dci_top.failures + 1;
                    $display("TEST FAILED: port %0d: TX_CTL %b before the engine's first frame at %t",
                             early_port, rgmii_tx_control[early_port], $realtime);
                end
        end
    endgenerate
`endif

    // ========================================================================
    // Bridge pins in the bridge reset
    // ========================================================================
    // The strobes and pad enables of the bridge must be inactive from time
    // zero until the first bridge reset ends, and through every later bridge
    // reset, whatever values the simulator gave the flip-flops. They are
    // checked at each change and shortly after each edge of the chip clock,
    // which also catches a level held from time zero.
`ifndef NETLIST
    reg bridge_reset_ended;
    reg bridge_pins_reported;

    initial begin
        bridge_reset_ended   = 1'b0;
        bridge_pins_reported = 1'b0;
    end

    always @(posedge dut.bridge_reset_n)
        if ($realtime > 0.0)
            bridge_reset_ended = 1'b1;

    wire bridge_pins_idle = usb_read_n === 1'b1 && usb_write_n === 1'b1 && usb_output_enable_n === 1'b1 &&
                            &dut.usb_data_tristate === 1'b1 && &dut.usb_byte_enable_tristate === 1'b1;

    task check_bridge_pins;
        if ((!bridge_reset_ended || dut.bridge_reset_n !== 1'b1) && !bridge_pins_idle && !bridge_pins_reported) begin
            bridge_pins_reported = 1'b1;
            tb_dci_top.failures  = tb_dci_top.failures + 1;
            $display("TEST FAILED: bridge pins active in the bridge reset (RD# %b WR# %b OE# %b) at %t",
                     usb_read_n, usb_write_n, usb_output_enable_n, $realtime);
        end
    endtask

    always @(usb_read_n or usb_write_n or usb_output_enable_n or dut.usb_data_tristate or
             dut.usb_byte_enable_tristate)
        if ($realtime > 0.0)
            check_bridge_pins;

    always @(usb_clock) begin
        #0.5;
        check_bridge_pins;
    end
`endif

    // ========================================================================
    // Engine cycle count
    // ========================================================================
    // The engine stamps its trace records with the core cycles since the end
    // of the core reset. MDC is the core clock divided by 22, restarts with
    // the core reset and first rises at cycle 11, so the count is rebuilt
    // from that pin: each gap between MDC rises is rounded to whole cycles of
    // the core clock, which runs at twice the board clock, and the count
    // between rises is taken one cycle low at most, so a bound measured from
    // it is never loosened.
    realtime   board_edge;
    realtime   core_period;
    realtime   mdc_time;
    integer    mdc_cycle;
    reg [31:0] core_cycle;

    initial begin
        board_edge  = 0.0;
        core_period = BOARD_HALF_PERIOD;
        mdc_time    = 0.0;
        mdc_cycle   = -1;
        core_cycle  = 32'd0;
    end

    always @(posedge clock_25) begin
        if (board_edge > 0.0)
            core_period = ($realtime - board_edge) / 2.0;
        board_edge = $realtime;
    end

    always @(posedge reset_n)
        mdc_cycle = -1;

    always @(posedge mdio_clock[0])
        if (reset_n === 1'b1) begin
            if (mdc_cycle < 0)
                mdc_cycle = 11;
            else
                mdc_cycle = mdc_cycle + $rtoi(($realtime - mdc_time) / core_period + 0.5);
            mdc_time = $realtime;
        end

    always @(clock_25)
        if (reset_n !== 1'b1 || mdc_cycle < 0)
            core_cycle = 32'd0;
        else
            core_cycle = mdc_cycle + $rtoi(($realtime - mdc_time) / core_period);

    // ========================================================================
    // Registers and constants
    // ========================================================================
    localparam [15:0] ID                 = 16'h0000;
    localparam [15:0] CONFIGURATION      = 16'h0001;
    localparam [15:0] CONTROL            = 16'h0002;
    localparam [15:0] STATUS             = 16'h0003;
    localparam [15:0] CREDITS            = 16'h0004;
    localparam [15:0] IDLE_TIME          = 16'h0005;
    localparam [15:0] RETRANSMIT_TIME    = 16'h0006;
    localparam [15:0] RETRY_LIMIT        = 16'h0007;
    localparam [15:0] DESTINATION_PREFIX = 16'h0008;
    localparam [15:0] SOURCE_HIGH        = 16'h0009;
    localparam [15:0] SOURCE_LOW         = 16'h000A;
    localparam [15:0] REJECTED           = 16'h000B;
    localparam [15:0] REJECTS_LOST       = 16'h000C;
    localparam [15:0] FREE_CONTEXTS      = 16'h000D;
    localparam [15:0] WAITING_REQUESTS   = 16'h000E;
    localparam [15:0] TRACE_CONTROL      = 16'h0010;
    localparam [15:0] TRACE_STATUS       = 16'h0012;
    localparam [15:0] TRACE_LOST         = 16'h0013;
    localparam [15:0] TRACE_WRITTEN      = 16'h0014;
    localparam [15:0] TRACE_PEAK         = 16'h0015;
    localparam [15:0] PORT_COUNTERS      = 16'h0020;
    localparam [15:0] LINK_STATE         = 16'h0100;
    localparam [15:0] LINK_CAUSE         = 16'h0101;
    localparam [15:0] MAC_COUNTERS       = 16'h0120;
    localparam [15:0] MEMORY_RESETS      = 16'h0142;
    localparam [15:0] CLOCK_STATUS       = 16'h0180;
    localparam [15:0] RESET_STATUS       = 16'h0181;
    localparam [15:0] CLOCK_EVENTS       = 16'h0182;
    localparam [15:0] DOMAIN_RESET       = 16'h0183;

    localparam [31:0] PREFIX             = 32'h02C0_FF00;
    localparam [47:0] SOURCE             = 48'h0200_DC10_0000;
    localparam [31:0] PAYLOAD_BASE       = 32'h0010_0000;
    localparam        PAYLOAD_BYTES      = 65536;
    localparam [31:0] TRACE_MASK         = 32'h000F_0000;

    // ========================================================================
    // Testbench state
    // ========================================================================
    reg [8*32-1:0] scenario;
    reg [8*256-1:0] trace_file;
    integer    failures;
    integer    timeout_us;
    reg [31:0] tb_random;
    integer    index;

    integer    target_count;
    reg [31:0] target_keys [0:8191];
    integer    target_posts [0:8191];
    integer    next_tag;
    integer    posted;
    integer    doorbells;
    reg        traffic_hold;
    reg        traffic_busy;
    integer    response_timeout;
    reg        errors_expected;
    reg        bridge_window [0:65535];
    integer    bridge_losses;
    integer    loaded_bytes;
    integer    traffic_gap;

    // context count of the build under test, read after power-up
    reg [31:0] configuration;
    integer    contexts;

    initial begin
        failures         = 0;
        timeout_us       = 20000;
        tb_random        = 32'h2545_F491;
        target_count     = 0;
        next_tag         = 1;
        posted           = 0;
        doorbells        = 0;
        traffic_hold     = 1'b0;
        traffic_busy     = 1'b0;
        response_timeout = 1000000;
        errors_expected  = 1'b0;
        bridge_losses    = 0;
        loaded_bytes     = PAYLOAD_BYTES;
        traffic_gap      = 400;
        configuration    = 32'd0;
        contexts         = 0;
        for (index = 0; index < 65536; index = index + 1)
            bridge_window[index] = 1'b0;
    end

    task fail(input [8*120-1:0] message);
        begin
            failures = failures + 1;
            $display("TEST FAILED: %0s at %t", message, $realtime);
        end
    endtask

    function [31:0] random_next(input [31:0] state);
        reg [31:0] value;
        begin
            value = state ^ (state << 13);
            value = value ^ (value >> 17);
            random_next = value ^ (value << 5);
        end
    endfunction

    task random(input integer limit, output integer value);
        begin
            tb_random = random_next(tb_random);
            value     = tb_random % limit;
        end
    endtask

    /* verilator lint_off ZERODLY */
    task sleep_us(input integer microseconds);
        #(microseconds * 1000.0);
    endtask
    /* verilator lint_on ZERODLY */

    // ========================================================================
    // Unknown outputs
    // ========================================================================
    // Every control output must be known from 2 us after the core reset,
    // which ends two core cycles after the reset pin rises. Only a four-state
    // simulator can see it.
    reg     outputs_checked;
    integer unknown_outputs;

    initial begin
        outputs_checked = 1'b0;
        unknown_outputs = 0;
    end

    always @(posedge reset_n) begin
        outputs_checked = 1'b0;
        #2000;
        outputs_checked = reset_n;
    end

    always @(negedge reset_n)
        outputs_checked = 1'b0;

`ifndef VERILATOR
    wire [95:0] control_outputs = {led, usb_read_n, usb_write_n, usb_output_enable_n, usb_siwu_n, usb_reset_n,
                                   sdram_a_clock, sdram_a_clock_enable, sdram_a_chip_select_n, sdram_a_ras_n,
                                   sdram_a_cas_n, sdram_a_write_enable_n, sdram_a_bank, sdram_a_address, sdram_a_mask,
                                   sdram_b_clock, sdram_b_clock_enable, sdram_b_chip_select_n, sdram_b_ras_n,
                                   sdram_b_cas_n, sdram_b_write_enable_n, sdram_b_bank, sdram_b_address, sdram_b_mask,
                                   rgmii_tx_clock, rgmii_tx_control, rgmii_tx_data, mdio_clock, phy_reset_n};

    always @(control_outputs)
        if (outputs_checked && ^control_outputs === 1'bx) begin
            unknown_outputs = unknown_outputs + 1;
            if (unknown_outputs <= 10)
                $display("TEST FAILED: unknown control output %b at %t", control_outputs, $realtime);
            failures = failures + 1;
        end
`endif

    // ========================================================================
    // Engine cycle count check
    // ========================================================================
`ifndef NETLIST
    // The rebuilt count is held to the engine's own clock and reset.
    reg [31:0] engine_cycle;
    integer    cycle_mismatches;

    initial cycle_mismatches = 0;

    always @(posedge dut.core_clock or negedge dut.core_reset_n)
        if (!dut.core_reset_n)
            engine_cycle <= 32'd0;
        else
            engine_cycle <= engine_cycle + 32'd1;

    // A core reset by DOMAIN_RESET asserts at a core clock edge, which can
    // be that of an MDC rise, so a rise in the time step of the reset is not
    // judged.
    always @(posedge mdio_clock[0])
        if (reset_n === 1'b1) begin
            #0.01;
            if (mdc_cycle != engine_cycle && dut.core_reset_n === 1'b1) begin
                cycle_mismatches = cycle_mismatches + 1;
                failures         = failures + 1;
                if (cycle_mismatches <= 4)
                    $display("TEST FAILED: engine cycle %0d rebuilt from MDC as %0d at %t", engine_cycle, mdc_cycle,
                             $realtime);
            end
        end
`endif

    // ========================================================================
    // Board reset pins
    // ========================================================================
    // Reset pins of the board. From the end of power_up, usb_reset_n may
    // fall only in a core or bridge reset.
    reg     usb_reset_allowed;
    integer usb_reset_falls;
    integer phy_reset_changes;
    integer cke_falls_a;
    integer cke_falls_b;

    initial begin
        usb_reset_allowed = 1'b1;
        usb_reset_falls   = 0;
        phy_reset_changes = 0;
        cke_falls_a       = 0;
        cke_falls_b       = 0;
    end

    always @(negedge usb_reset_n) begin
        usb_reset_falls = usb_reset_falls + 1;
        if (!usb_reset_allowed) begin
            $display("TEST FAILED: usb_reset_n fell outside a core or bridge reset at %t", $realtime);
            failures = failures + 1;
        end
    end

    // A chip reset of one bridge pulse, which the host waits out before it
    // sends again
    task automatic wait_chip_reset(input integer falls_before, input integer limit_us);
        realtime started;
        begin
            started = $realtime;
            while ((usb_reset_falls == falls_before || usb_reset_n !== 1'b1) && $realtime - started < limit_us * 1000.0)
                #10;
            if (usb_reset_falls != falls_before + 1)
                $display("TEST FAILED: usb_reset_n fell %0d times in the reset, expected once at %t",
                         usb_reset_falls - falls_before, $realtime);
            if (usb_reset_falls != falls_before + 1)
                failures = failures + 1;
            if (usb_reset_n !== 1'b1)
                fail("usb_reset_n still low after the reset");
        end
    endtask

    always @(phy_reset_n)
        phy_reset_changes = phy_reset_changes + 1;

    always @(negedge sdram_a_clock_enable)
        cke_falls_a = cke_falls_a + 1;

    always @(negedge sdram_b_clock_enable)
        cke_falls_b = cke_falls_b + 1;

    // ========================================================================
    // Upstream stream
    // ========================================================================
    integer    reads_sent;
    integer    reads_received;
    reg [15:0] read_addresses [0:255];
    reg [31:0] read_values    [0:255];

    integer    memory_reads_sent;
    integer    memory_reads_received;
    integer    memory_words_received;
    reg [31:0] memory_read_address [0:255];
    integer    memory_read_words   [0:255];

    // A raw read keeps its words for the scenario to judge.
    reg        memory_read_raw     [0:255];
    reg [31:0] memory_raw_words    [0:1023];

    localparam  TRACE_KEPT = 65536;
    reg [107:0] trace_records [0:TRACE_KEPT-1];
    integer    trace_count;
    integer    trace_groups;
    integer    trace_last_group;

    integer    completions;
    integer    completions_by_status [0:15];
    integer    error_words;
    integer    cut_groups;
    realtime   last_completion_time;

    initial begin
        reads_sent            = 0;
        reads_received        = 0;
        memory_reads_sent     = 0;
        memory_reads_received = 0;
        memory_words_received = 0;
        trace_count           = 0;
        trace_groups          = 0;
        trace_last_group      = 0;
        completions           = 0;
        error_words           = 0;
        cut_groups            = 0;
        last_completion_time  = 0.0;
        for (index = 0; index < 16; index = index + 1)
            completions_by_status[index] = 0;
        for (index = 0; index < 256; index = index + 1)
            memory_read_raw[index] = 1'b0;
    end

    // A group cut by a bridge reset is dropped, and the first word of the
    // next session is a header.
    initial begin : upstream_parser
        reg [31:0]  word;
        integer     session;
        integer     group_session;
        integer     remaining;
        reg [3:0]   group_type;
        reg [15:0]  group_field;
        integer     word_index;
        integer     record_words;
        reg [107:0] record;
        integer     ticket;

        remaining     = 0;
        group_session = 0;
        group_type    = 4'd0;
        group_field   = 16'd0;
        word_index    = 0;
        record        = 108'd0;
        forever begin
            while (bridge.upstream_count(0) == 0)
                #10;
            bridge.receive_word(word, session);

            if (remaining > 0 && session != group_session) begin
                cut_groups = cut_groups + 1;
                if (group_type == 4'h3)
                    memory_reads_received = memory_reads_received + 1;
                remaining = 0;
            end

            if (remaining == 0) begin
                group_session = session;
                group_type    = word[31:28];
                group_field   = word[15:0];
                word_index    = 0;
                case (word[31:28])
                    4'h1: remaining = 1;
                    4'h2: begin
                        completions = completions + 1;
                        completions_by_status[word[19:16]] = completions_by_status[word[19:16]] + 1;
                        last_completion_time = $realtime;
                        phy.complete_request(word[15:0], word[19:16]);
                    end
                    4'h3: begin
                        remaining = word[15:0];
                        if (memory_reads_received >= memory_reads_sent)
                            fail("memory data without a memory read");
                        else if (word[15:0] != memory_read_words[memory_reads_received % 256])
                            fail("memory data group of the wrong length");
                        if (remaining == 0)
                            memory_reads_received = memory_reads_received + 1;
                    end
                    4'h4: begin
                        remaining        = 4 * word[12:0];
                        trace_last_group = word[12:0];
                        trace_groups     = trace_groups + 1;
                    end
                    4'h5: begin
                        error_words = error_words + 1;
                        if (!errors_expected)
                            $display("TEST FAILED: error word %h (cause %h, opcode %h) at %t", word, word[7:0],
                                     word[15:8], $realtime);
                        if (!errors_expected)
                            failures = failures + 1;
                    end
                    default: begin
                        $display("TEST FAILED: unknown upstream word %h at %t", word, $realtime);
                        failures = failures + 1;
                    end
                endcase
            end else begin
                remaining = remaining - 1;
                case (group_type)
                    4'h1: begin
                        read_addresses[reads_received % 256] = group_field;
                        read_values[reads_received % 256]    = word;
                        reads_received = reads_received + 1;
                    end
                    4'h3: begin
                        ticket = memory_reads_received % 256;
                        if (memory_read_raw[ticket]) begin
                            if (word_index < 1024)
                                memory_raw_words[word_index] = word;
                        end else if (word !== phy.host_word(memory_read_address[ticket] + 4 * word_index)) begin
                            $display("TEST FAILED: memory word at %h read %h, written %h at %t",
                                     memory_read_address[ticket] + 4 * word_index, word,
                                     phy.host_word(memory_read_address[ticket] + 4 * word_index), $realtime);
                            failures = failures + 1;
                        end
                        word_index = word_index + 1;
                        memory_words_received = memory_words_received + 1;
                        if (remaining == 0)
                            memory_reads_received = memory_reads_received + 1;
                    end
                    4'h4: begin
                        record_words = word_index % 4;
                        if (record_words == 0)
                            record = {word[11:0], 96'd0};
                        else
                            record = record | ({76'd0, word} << (32 * (3 - record_words)));
                        if (record_words == 0 && word[31:12] != 20'd0)
                            fail("trace word 0 with upper bits set");
                        if (record_words == 3) begin
                            if (trace_count < TRACE_KEPT)
                                trace_records[trace_count] = record;
                            trace_count = trace_count + 1;
                        end
                        word_index = word_index + 1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // ========================================================================
    // Host commands
    // ========================================================================
    task send(input [31:0] word);
        bridge.send_word(word);
    endtask

    task write_register(input [15:0] address, input [31:0] value);
        begin
            send({4'h1, 12'd0, address});
            send(value);
        end
    endtask

    task automatic read_register(input [15:0] address, output [31:0] value);
        integer  ticket;
        realtime started;
        begin
            ticket     = reads_sent;
            reads_sent = reads_sent + 1;
            send({4'h2, 12'd0, address});
            started = $realtime;
            while (reads_received <= ticket && $realtime - started < response_timeout)
                #50;
            if (reads_received <= ticket) begin
                $display("TEST FAILED: no answer to the read of register %h at %t", address, $realtime);
                failures = failures + 1;
                reads_received = ticket + 1;
                value = 32'hDEAD_DEAD;
            end else begin
                value = read_values[ticket % 256];
                if (read_addresses[ticket % 256] != address) begin
                    $display("TEST FAILED: register read of %h answered for %h", address, read_addresses[ticket % 256]);
                    failures = failures + 1;
                end
            end
        end
    endtask

    task automatic expect_register(input [15:0] address, input [31:0] mask, input [31:0] expected);
        reg [31:0] value;
        begin
            read_register(address, value);
            if ((value & mask) !== expected) begin
                $display("TEST FAILED: register %h reads %h, expected %h under mask %h at %t", address, value,
                         expected, mask, $realtime);
                failures = failures + 1;
            end
        end
    endtask

    task memory_write_pattern(input [31:0] address, input integer words);
        integer word;
        begin
            send({4'h5, 12'd0, words[15:0]});
            send(address);
            for (word = 0; word < words; word = word + 1)
                send(phy.host_word(address + 4 * word));
        end
    endtask

    task memory_read(input [31:0] address, input integer words);
        begin
            memory_read_address[memory_reads_sent % 256] = address;
            memory_read_words[memory_reads_sent % 256]   = words;
            memory_reads_sent = memory_reads_sent + 1;
            send({4'h6, 12'd0, words[15:0]});
            send(address);
        end
    endtask

    task automatic wait_memory_reads;
        realtime started;
        begin
            started = $realtime;
            while (memory_reads_received < memory_reads_sent && $realtime - started < response_timeout)
                #100;
            if (memory_reads_received < memory_reads_sent)
                fail("memory read not answered");
        end
    endtask

    task doorbell;
        begin
            send({4'h4, 28'd0});
            doorbells = doorbells + 1;
        end
    endtask

    // ========================================================================
    // Targets and requests
    // ========================================================================
    function [9:0] bucket_of(input [31:0] key);
        bucket_of = key[9:0] ^ key[19:10] ^ key[29:20] ^ {8'd0, key[31:30]};
    endfunction

    task add_targets(input integer count);
        integer    added;
        integer    target;
        reg [31:0] key;
        begin
            for (added = 0; added < count; added = added + 1) begin
                tb_random = random_next(tb_random);
                key       = {16'h0100 + target_count[15:0], tb_random[15:0]};
                target_keys[target_count]  = key;
                target_posts[target_count] = 0;
                phy.add_target(key, target);
                target_count = target_count + 1;
            end
        end
    endtask

    // keys of one bucket
    task add_bucket_targets(input integer count, input [9:0] bucket);
        integer    added;
        integer    target;
        reg [31:0] key;
        begin
            for (added = 0; added < count; added = added + 1) begin
                tb_random = random_next(tb_random);
                key       = {16'h0800 + target_count[15:0], tb_random[15:10], 10'd0};
                key[9:0]  = bucket ^ key[19:10] ^ key[29:20] ^ {8'd0, key[31:30]};
                target_keys[target_count]  = key;
                target_posts[target_count] = 0;
                phy.add_target(key, target);
                target_count = target_count + 1;
            end
        end
    endtask

    function integer allocate_tag(input integer unused);
        integer probes;
        begin
            probes = 0;
            while ((next_tag == 0 || phy.request_state[next_tag] == 1) && probes < 65536) begin
                next_tag = (next_tag + 1) % 65536;
                probes   = probes + 1;
            end
            allocate_tag = next_tag;
            next_tag     = (next_tag + 1) % 65536;
        end
    endfunction

    // The remote block of a request cycles through four 4 KB blocks per
    // target, so later requests overwrite earlier ones.
    task post_to(input integer target, input integer length, input [31:0] host, output integer tag);
        reg [31:0] key;
        reg [31:0] remote;
        begin
            tag    = allocate_tag(0);
            key    = target_keys[target];
            remote = 32'h4000_0000 + target * 32'h0001_0000 + (target_posts[target] % 4) * 4096;
            target_posts[target] = target_posts[target] + 1;
            phy.expect_request(tag, key, host, length, remote);
            send({4'h3, 12'd0, tag[15:0]});
            send(key);
            send(host);
            send(length);
            send(remote);
            posted = posted + 1;
        end
    endtask

    task post_random(input integer first_target, input integer targets, input integer minimum, input integer maximum);
        integer target;
        integer length;
        integer offset;
        integer tag;
        begin
            random(targets, target);
            random(maximum - minimum + 1, length);
            length = length + minimum;
            random((loaded_bytes - length) / 16, offset);
            post_to(first_target + target, length, PAYLOAD_BASE + offset * 16, tag);
        end
    endtask

    // Posting stops while traffic_hold is set, so no command is in flight
    // when the bridge or the core is reset. A partial batch gets its
    // doorbell first.
    task traffic(input integer requests, input integer first_target, input integer targets, input integer minimum,
                 input integer maximum, input integer limit);
        integer count;
        integer gap;
        begin
            traffic_busy = 1'b1;
            for (count = 0; count < requests; count = count + 1) begin
                if ((traffic_hold || phy.requests_outstanding >= limit) && count % 8 != 0)
                    doorbell;
                while (traffic_hold || phy.requests_outstanding >= limit)
                    #500;
                post_random(first_target, targets, minimum, maximum);
                if (count % 8 == 7 || count == requests - 1)
                    doorbell;
                if (traffic_gap > 0) begin
                    random(traffic_gap, gap);
                    /* verilator lint_off ZERODLY */
                    #(gap);
                    /* verilator lint_on ZERODLY */
                end
            end
            traffic_busy = 1'b0;
        end
    endtask

    // Completions lost in the response crossing during a bridge reset are
    // forgiven only for requests that were out at the reset and delivered.
    task automatic drain(input integer limit_us);
        realtime   started;
        integer    tag;
        integer    forgivable;
        reg [31:0] credits;
        reg        done;
        begin
            started = $realtime;
            done    = 1'b0;
            while (!done && $realtime - started < limit_us * 1000.0) begin
                sleep_us(10);
                if (phy.requests_outstanding == 0)
                    done = 1'b1;
                else if (bridge_losses > 0) begin
                    forgivable = 0;
                    for (tag = 0; tag < 65536; tag = tag + 1)
                        if (phy.request_state[tag] == 1 && bridge_window[tag] && phy.request_delivered[tag])
                            forgivable = forgivable + 1;
                    if (forgivable == phy.requests_outstanding) begin
                        read_register(CREDITS, credits);
                        if (credits[11:0] == 12'd2048) begin
                            for (tag = 0; tag < 65536; tag = tag + 1)
                                if (phy.request_state[tag] == 1 && bridge_window[tag])
                                    phy.forgive_request(tag);
                            $display("%0d completions lost in the bridge reset", forgivable);
                            if (forgivable > 512)
                                fail("more completions lost than the response crossing holds");
                            done = 1'b1;
                        end
                    end
                end
            end
            if (!done) begin
                $display("TEST FAILED: %0d requests still outstanding after %0d us at %t", phy.requests_outstanding,
                         limit_us, $realtime);
                failures = failures + 1;
                for (tag = 0; tag < 65536; tag = tag + 1)
                    if (phy.request_state[tag] == 1 && forgivable < 8) begin
                        $display("  tag %0d key %h length %0d fragments %b delivered %b", tag, phy.request_key[tag],
                                 phy.request_length[tag], phy.request_fragments[tag], phy.request_delivered[tag]);
                        forgivable = forgivable + 1;
                    end
            end
        end
    endtask

    // ========================================================================
    // Setup
    // ========================================================================
    task automatic wait_ready;
        reg [31:0] value;
        integer    tries;
        begin
            // the first command waits in the chip until the bridge is open
            tries = 0;
            value = 32'd0;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            while (value[7:4] != 4'hF && tries < 200) begin
                read_register(STATUS, value);
                if (value[7:4] != 4'hF)
                    sleep_us(5);
                tries = tries + 1;
            end
            if (value[7:4] != 4'hF)
                fail("ports not live after reset");
        end
    endtask

    integer configured_idle;
    integer configured_retransmit;
    integer configured_retry_limit;

    task configure(input integer idle_us, input integer retransmit_us, input integer retry_limit);
        begin
            configured_idle        = idle_us;
            configured_retransmit  = retransmit_us;
            configured_retry_limit = retry_limit;
            phy.destination_prefix = PREFIX;
            phy.source_address     = SOURCE;
            write_register(DESTINATION_PREFIX, PREFIX);
            write_register(SOURCE_HIGH, SOURCE[47:32]);
            write_register(SOURCE_LOW, SOURCE[31:0]);
            write_register(IDLE_TIME, idle_us);
            write_register(RETRANSMIT_TIME, retransmit_us);
            write_register(RETRY_LIMIT, retry_limit);
            write_register(CONTROL, 32'h0000_00F1);
        end
    endtask

    task load_host_memory(input integer bytes);
        integer chunk;
        begin
            loaded_bytes = bytes;
            for (chunk = 0; chunk < bytes / 1024; chunk = chunk + 1)
                memory_write_pattern(PAYLOAD_BASE + chunk * 1024, 256);
            memory_read(PAYLOAD_BASE, 64);
            memory_read(PAYLOAD_BASE + bytes - 256, 64);
            wait_memory_reads;
        end
    endtask

    // The pin is held until both PLLs have locked, and the host opens the
    // chip once usb_reset_n rises.
    task power_up;
        begin
            reset_n = 1'b0;
            #2000;
            reset_n = 1'b1;
            wait (usb_reset_n === 1'b1);
            wait_ready;
            usb_reset_allowed = 1'b0;
            read_register(CONFIGURATION, configuration);
            contexts = configuration[15:0];
            $display("configuration %h: %0d descriptors, %0d contexts", configuration, configuration[31:16], contexts);
            if (configuration[31:16] != 16'd2048 || contexts < 1 || contexts > 511)
                fail("CONFIGURATION out of range");
            expect_register(FREE_CONTEXTS, 32'h0000_03FF, contexts);
        end
    endtask

    // ========================================================================
    // Trace capture
    // ========================================================================
    task arm_trace;
        begin
            write_register(TRACE_CONTROL, TRACE_MASK);
            write_register(TRACE_CONTROL, TRACE_MASK | 32'd1);
        end
    endtask

    task automatic read_trace(input [8*256-1:0] file_name, input integer first_record);
        reg [31:0] status;
        reg [31:0] lost;
        integer    groups;
        integer    file;
        integer    record;
        realtime   started;
        begin
            // records still in the merge FIFOs are written after the disarm
            write_register(TRACE_CONTROL, TRACE_MASK);
            sleep_us(2);
            read_register(TRACE_STATUS, status);
            read_register(TRACE_LOST, lost);
            $display("trace: %0d records, status %h, %0d lost", status[12:0], status, lost);
            if (lost != 0 || status[17])
                fail("trace capture lost records or filled");
            trace_count = first_record;
            trace_last_group = 1;
            while (trace_last_group != 0) begin
                groups = trace_groups;
                send({4'h7, 15'd0, 13'd256});
                started = $realtime;
                while (trace_groups == groups && $realtime - started < response_timeout)
                    #100;
                if (trace_groups == groups) begin
                    fail("trace read not answered");
                    trace_last_group = 0;
                end
            end
            if (trace_count - first_record != status[12:0])
                fail("trace readback count differs from the status");
            if (trace_count > TRACE_KEPT)
                fail("more trace records than the testbench keeps");
            file = $fopen(file_name, "w");
            $fdisplay(file, "# configuration 0x%h", configuration);
            for (record = first_record; record < trace_count; record = record + 1)
                $fdisplay(file, "%h", trace_records[record]);
            $fclose(file);
        end
    endtask

    // ========================================================================
    // Reset of one domain
    // ========================================================================
    task automatic wait_port_live(input integer port, input integer limit_us);
        reg [31:0] value;
        realtime   started;
        begin
            started = $realtime;
            value   = 32'd0;
            while (!value[4 + port] && $realtime - started < limit_us * 1000.0) begin
                read_register(STATUS, value);
                if (!value[4 + port])
                    sleep_us(2);
            end
            if (!value[4 + port])
                $display("TEST FAILED: port %0d not live again after %0d us at %t", port, limit_us, $realtime);
            if (!value[4 + port])
                failures = failures + 1;
        end
    endtask

    // Reads sent without waiting, checked together once answered
    integer    later_count;
    integer    later_ticket  [0:15];
    reg [15:0] later_address [0:15];
    reg [31:0] later_mask    [0:15];
    reg [31:0] later_value   [0:15];

    initial later_count = 0;

    task expect_register_later(input [15:0] address, input [31:0] mask, input [31:0] value);
        begin
            later_ticket[later_count]  = reads_sent;
            later_address[later_count] = address;
            later_mask[later_count]    = mask;
            later_value[later_count]   = value;
            later_count = later_count + 1;
            reads_sent  = reads_sent + 1;
            send({4'h2, 12'd0, address});
        end
    endtask

    task automatic check_later(input [8*40-1:0] moment);
        realtime started;
        integer  read;
        integer  last;
        begin
            started = $realtime;
            last    = later_ticket[later_count - 1];
            while (reads_received <= last && $realtime - started < response_timeout)
                #100;
            for (read = 0; read < later_count; read = read + 1)
                if (reads_received <= later_ticket[read]) begin
                    $display("TEST FAILED: read of register %h sent %0s not answered at %t", later_address[read],
                             moment, $realtime);
                    failures = failures + 1;
                end else if (read_addresses[later_ticket[read] % 256] != later_address[read] ||
                             (read_values[later_ticket[read] % 256] & later_mask[read]) !== later_value[read]) begin
                    $display("TEST FAILED: register %h sent %0s reads %h from %h, expected %h under mask %h at %t",
                             later_address[read], moment, read_values[later_ticket[read] % 256],
                             read_addresses[later_ticket[read] % 256], later_value[read], later_mask[read], $realtime);
                    failures = failures + 1;
                end
            if (reads_received <= last)
                reads_received = last + 1;
            later_count = 0;
        end
    endtask

    // Every command sent so far has left the bridge chip
    task automatic wait_commands_taken;
        integer mark;
        begin
            mark = bridge.downstream_tail;
            while (bridge.downstream_head < mark)
                #10;
        end
    endtask

    // Link losses of the four ports, from the engine's LINK_LOSSES counters
    task automatic read_link_losses(output [127:0] losses);
        integer    port;
        reg [31:0] value;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                read_register(PORT_COUNTERS + 16 * port + 4, value);
                losses[32 * port +: 32] = value;
            end
        end
    endtask

    task automatic check_link_losses(input [127:0] previous, input [3:0] lost, input [8*40-1:0] moment);
        integer     port;
        reg [127:0] current;
        reg [31:0]  count;
        begin
            read_link_losses(current);
            for (port = 0; port < 4; port = port + 1) begin
                count = current[32 * port +: 32] - previous[32 * port +: 32];
                if (count != {31'd0, lost[port]}) begin
                    $display("TEST FAILED: port %0d lost its link %0d times %0s, expected %0d at %t", port, count,
                             moment, lost[port], $realtime);
                    failures = failures + 1;
                end
            end
        end
    endtask

    // Receive domain release, at the MAC's own reset synchronizer. The
    // instant is not visible at the pins, so a netlist run waits for
    // CLOCK_STATUS instead and the frame after the reset comes later than
    // the first cycle.
`ifndef NETLIST
    wire [3:0] receive_domain_reset_n = {dut.ports[3].mac.receive_reset_n, dut.ports[2].mac.receive_reset_n,
                                         dut.ports[1].mac.receive_reset_n, dut.ports[0].mac.receive_reset_n};

    // receive crossing open again at its receive end
    realtime receive_reopened [0:3];

    always @(negedge dut.ports[0].mac.received_resetting) receive_reopened[0] = $realtime;
    always @(negedge dut.ports[1].mac.received_resetting) receive_reopened[1] = $realtime;
    always @(negedge dut.ports[2].mac.received_resetting) receive_reopened[2] = $realtime;
    always @(negedge dut.ports[3].mac.received_resetting) receive_reopened[3] = $realtime;
`endif

    task automatic wait_receive_release(input integer port, output realtime released);
        reg [31:0] value;
        realtime   started;
        begin
`ifndef NETLIST
            // the release is taken just after the RXC rise that makes it
            started = $realtime;
            while (receive_domain_reset_n[port] !== 1'b0 && $realtime - started < 10000.0)
                #1;
            if (receive_domain_reset_n[port] !== 1'b0)
                fail("receive domain not reset within 10 us");
            while (receive_domain_reset_n[port] !== 1'b1 && $realtime - started < 100000.0) begin
                @(posedge rgmii_rx_clock[port]);
                #0.01;
            end
            if (receive_domain_reset_n[port] !== 1'b1)
                fail("receive domain not released within 100 us");
`else
            sleep_us(1);
            started = $realtime;
            value   = 32'd0;
            while (!value[4 + port] && $realtime - started < 100000.0)
                read_register(CLOCK_STATUS, value);
            if (!value[4 + port])
                fail("receive domain not released within 100 us");
`endif
            released = $realtime;
        end
    endtask

    // A reset task marks the probe of its domain first and checks it last.
    // The domain must have left reset exactly once, with an access waiting
    // in its first cycle. A netlist has no probes, so the check is not made.
    localparam CORE_DOMAIN     = 0;
    localparam TRANSMIT_DOMAIN = 1;
    localparam SDRAM_DOMAIN    = 2;
    localparam BRIDGE_DOMAIN   = 3;

    integer probe_releases [0:3];
    integer probe_waiting  [0:3];

    task automatic read_probe(input integer domain, output integer releases, output integer waiting,
                              output realtime released);
        begin
            releases = 0;
            waiting  = 0;
            released = 0.0;
`ifndef NETLIST
            case (domain)
                CORE_DOMAIN: begin
                    releases = core_probe.releases;
                    waiting  = core_probe.waiting;
                    released = core_probe.released;
                end
                TRANSMIT_DOMAIN: begin
                    releases = transmit_probe.releases;
                    waiting  = transmit_probe.waiting;
                    released = transmit_probe.released;
                end
                SDRAM_DOMAIN: begin
                    releases = sdram_probe.releases;
                    waiting  = sdram_probe.waiting;
                    released = sdram_probe.released;
                end
                default: begin
                    releases = bridge_probe.releases;
                    waiting  = bridge_probe.waiting;
                    released = bridge_probe.released;
                end
            endcase
`endif
        end
    endtask

    task automatic mark_probe(input integer domain);
        realtime released;
        begin
            read_probe(domain, probe_releases[domain], probe_waiting[domain], released);
        end
    endtask

    task automatic check_probe(input integer domain, input [8*16-1:0] name);
        integer  releases;
        integer  waiting;
        realtime released;
        begin
`ifndef NETLIST
            read_probe(domain, releases, waiting, released);
            releases = releases - probe_releases[domain];
            waiting  = waiting - probe_waiting[domain];
            $display("  %0s domain: %0d release, %0d with an access waiting in the first cycle, last at %t", name,
                     releases, waiting, released);
            if (releases != 1)
                $display("TEST FAILED: %0s domain left reset %0d times, expected once at %t", name, releases,
                         $realtime);
            else if (waiting != 1)
                $display("TEST FAILED: no access waited at the %0s domain in the first cycle after its reset at %t",
                         name, released);
            if (releases != 1 || waiting != 1)
                failures = failures + 1;
`endif
        end
    endtask

    // No frame starts toward the FPGA on the port, and the MAC has counted
    // the last one.
    task automatic hold_receive(input integer port);
        begin
            phy.rx_pause[port] = 1'b1;
            while (phy.rx_in_frame[port])
                #10;
            sleep_us(1);
        end
    endtask

    // Receive domain p is reset by its DOMAIN_RESET bit, or by RXC stopped
    // for 3 us. Frames toward the FPGA are held from before the reset, and
    // four frames that no binding can match lead the queue when it resumes,
    // the first on RXC in the first cycle after the domain leaves reset. A
    // frame that starts within 240 ns of the release may be dropped whole,
    // and every other frame must be counted by the MAC, with an FCS error
    // exactly where the PHY model corrupted one. The port is down with the
    // cause of the reset and comes back.
    task automatic receive_reset(input integer port, input by_register);
        reg [127:0] losses_before;
        reg [31:0]  received_before;
        reg [31:0]  errors_before;
        reg [31:0]  received_after;
        reg [31:0]  errors_after;
        reg [31:0]  link_state;
        reg [31:0]  link_cause;
        integer     sent_before;
        integer     corrupted_before;
        integer     early;
        integer     sent;
        integer     corrupted;
        integer     received;
        integer     frame;
        integer     cause;
        realtime    released;
        begin
            $display("receive reset of port %0d by %0s with %0d requests out at %t", port,
                     by_register ? "DOMAIN_RESET" : "a stopped RXC", phy.requests_outstanding, $realtime);
            read_link_losses(losses_before);
            hold_receive(port);
            read_register(MAC_COUNTERS + 4 * port + 1, received_before);
            read_register(MAC_COUNTERS + 4 * port + 2, errors_before);
            sent_before      = phy.frames_out[port];
            corrupted_before = phy.frames_corrupted[port];

            if (by_register) begin
                cause = 1;
                write_register(DOMAIN_RESET, 32'h10 << port);
                expect_register_later(DOMAIN_RESET, 32'h0000_00F7, 32'h10 << port);
                wait_commands_taken;
                #300;
                expect_register_later(RESET_STATUS, 32'h10 << port, 32'h10 << port);
            end else begin
                cause = 0;
                phy.set_link_mode(port, 1);
                sleep_us(3);
                phy.set_link_mode(port, 0);
            end
            wait_receive_release(port, released);
            for (frame = 0; frame < 4; frame = frame + 1)
                phy.inject_first(port, 8'h82, 16'hFFFF, 8'd0, 24'd0, 32'hFFFF_FFFF, 32'd0);
            phy.rx_pause[port] = 1'b0;
`ifndef NETLIST
            // the preamble is sampled at the first RXC rise after the release
            #5;
            if (phy.rx_frame_start[port] < released || phy.rx_frame_start[port] > released + 4.5)
                fail("the first frame after a receive reset did not start in the first RXC cycle");
            #235;
            $display("  port %0d: receive crossing open %0.1f ns after the release", port,
                     receive_reopened[port] - released);
            if (receive_reopened[port] < released || receive_reopened[port] > released + 240.0)
                fail("receive crossing not open within 240 ns of the release");
`else
            #240;
`endif
            early = phy.frames_out[port] - sent_before;
            if (by_register)
                check_later("during the receive reset");
            read_register(LINK_STATE, link_state);
            read_register(LINK_CAUSE, link_cause);
            if (link_state[port] || link_cause[3 * port +: 3] != cause)
                $display("TEST FAILED: port %0d %0s after its receive reset with cause %0d, expected down with cause %0d at %t",
                         port, link_state[port] ? "up" : "down", link_cause[3 * port +: 3], cause, $realtime);
            if (link_state[port] || link_cause[3 * port +: 3] != cause)
                failures = failures + 1;

            sleep_us(20);
            hold_receive(port);
            read_register(MAC_COUNTERS + 4 * port + 1, received_after);
            read_register(MAC_COUNTERS + 4 * port + 2, errors_after);
            sent      = phy.frames_out[port] - sent_before;
            corrupted = phy.frames_corrupted[port] - corrupted_before;
            received  = received_after - received_before;
            phy.rx_pause[port] = 1'b0;
            $display("  port %0d: %0d frames sent after the release, %0d of them within 240 ns, %0d with a bad FCS; %0d received, %0d FCS errors",
                     port, sent, early, corrupted, received, errors_after - errors_before);
            // a frame sent with a bad FCS counts as an FCS error, not as received
            if (received > sent - corrupted || received < sent - early - corrupted)
                fail("a frame after a receive reset was lost, or one too many counted");
            if (errors_after - errors_before != corrupted)
                fail("FCS errors after a receive reset differ from the frames corrupted");

            wait_port_live(port, 200);
            check_link_losses(losses_before, 4'b0001 << port, "over a receive reset");
            expect_register(RESET_STATUS, 32'h0000_00F7, 32'd0);
        end
    endtask

    // The transmit domain is reset by its DOMAIN_RESET bit while frames wait
    // in the engine. A frame cut on the wire ends without TX_ER, so the PHY
    // model counts a short or bad frame as aborted meanwhile. Lost frames are
    // resent, and no port goes down.
    task automatic transmit_reset;
        reg [127:0] losses_before;
        integer     frames_before;
        integer     frames_after;
        realtime    waited;
        begin
            $display("transmit reset with %0d requests out at %t", phy.requests_outstanding, $realtime);
            read_link_losses(losses_before);
            mark_probe(TRANSMIT_DOMAIN);
            phy.transmit_resetting = 1'b1;
            write_register(DOMAIN_RESET, 32'h1);
            expect_register_later(DOMAIN_RESET, 32'h0000_00F7, 32'h1);
            wait_commands_taken;
            #300;
            expect_register_later(RESET_STATUS, 32'h1, 32'h1);
            check_later("during the transmit reset");
            sleep_us(2);
            phy.transmit_resetting = 1'b0;
            frames_before = phy.frames_in[0] + phy.frames_in[1] + phy.frames_in[2] + phy.frames_in[3];

            // A frame is counted when it ends, and a full data frame takes
            // 8.8 us on the wire, so the first one may end well after 5 us.
            frames_after = frames_before;
            waited       = $realtime;
            while (frames_after == frames_before && $realtime - waited < 20000.0) begin
                #100;
                frames_after = phy.frames_in[0] + phy.frames_in[1] + phy.frames_in[2] + phy.frames_in[3];
            end
            $display("  first frame received by the PHYs %0.1f us after 2 us from the write", ($realtime - waited) / 1000.0);
            if (frames_after == frames_before)
                fail("no frame sent within 20 us of the transmit reset");
            check_probe(TRANSMIT_DOMAIN, "transmit");
            expect_register(DOMAIN_RESET, 32'h0000_00F7, 32'd0);
            expect_register(RESET_STATUS, 32'h0000_00F7, 32'd0);
            expect_register(STATUS, 32'h0000_00F0, 32'h0000_00F0);
            check_link_losses(losses_before, 4'b0000, "over the transmit reset");
        end
    endtask

    // A buffer loaded before an SDRAM reset is read back after it, because
    // host memory keeps its contents through a reset this short.
    task read_back_host_memory;
        begin
            memory_read(PAYLOAD_BASE, 64);
            memory_read(PAYLOAD_BASE + loaded_bytes / 2, 64);
            memory_read(PAYLOAD_BASE + loaded_bytes - 256, 64);
            wait_memory_reads;
        end
    endtask

    // The SDRAM domain is reset by its DOMAIN_RESET bit. A host memory read
    // sent during the reset is held and taken in the first cycle after it,
    // and both SDRAMs see CKE fall.
    task automatic sdram_reset;
        reg [127:0] losses_before;
        reg [31:0]  resets_before;
        integer     falls_a;
        integer     falls_b;
        begin
            $display("SDRAM reset with %0d requests out at %t", phy.requests_outstanding, $realtime);
            read_link_losses(losses_before);
            read_register(MEMORY_RESETS, resets_before);
            falls_a = cke_falls_a;
            falls_b = cke_falls_b;
            mark_probe(SDRAM_DOMAIN);
            write_register(DOMAIN_RESET, 32'h2);
            expect_register_later(DOMAIN_RESET, 32'h0000_00F7, 32'h2);
            wait_commands_taken;
            #300;
            expect_register_later(RESET_STATUS, 32'h2, 32'h2);
            memory_read(PAYLOAD_BASE + 4096, 64);
            check_later("during the SDRAM reset");
            wait_memory_reads;
            check_probe(SDRAM_DOMAIN, "SDRAM");
            if (cke_falls_a == falls_a || cke_falls_b == falls_b)
                fail("CKE of an SDRAM did not fall in the SDRAM reset");
            expect_register(MEMORY_RESETS, 32'hFFFF_FFFF, resets_before + 1);
            expect_register(DOMAIN_RESET, 32'h0000_00F7, 32'd0);
            expect_register(RESET_STATUS, 32'h0000_00F7, 32'd0);
            check_link_losses(losses_before, 4'b0000, "over the SDRAM reset");
            read_back_host_memory;
        end
    endtask

`ifndef NETLIST
    // The memory PLL loses lock. Neither a pin nor a register can cause that
    // alone, so it is forced inside the design.
    task automatic memory_lock_reset;
        integer falls_a;
        begin
            $display("memory PLL lock lost with %0d requests out at %t", phy.requests_outstanding, $realtime);
            falls_a = cke_falls_a;
            mark_probe(SDRAM_DOMAIN);
            force dut.memory_pll.locked = 1'b0;
            sleep_us(1);
            memory_read(PAYLOAD_BASE + 4096, 64);
            sleep_us(1);
            release dut.memory_pll.locked;
            wait_memory_reads;
            check_probe(SDRAM_DOMAIN, "SDRAM");
            if (cke_falls_a == falls_a)
                fail("CKE did not fall when the memory PLL lost lock");
            expect_register(CLOCK_EVENTS, 32'h0000_0002, 32'h0000_0002);
            write_register(CLOCK_EVENTS, 32'h0000_0002);
            expect_register(CLOCK_EVENTS, 32'h0000_00F6, 32'd0);
            read_back_host_memory;
        end
    endtask
`endif

    // The bridge domain is reset by stopping usb_clock for 4 us, or by its
    // DOMAIN_RESET bit. Either way the chip is reset for one bridge pulse,
    // after the clock has returned. No command is in flight, and reads sent
    // as soon as usb_reset_n rises are the first commands after the reset.
    task automatic bridge_reset(input by_register);
        integer tag;
        integer falls;
        begin
            // a register read answered proves every command before it taken
            traffic_hold = 1'b1;
            #1000;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            for (tag = 0; tag < 65536; tag = tag + 1)
                bridge_window[tag] = phy.request_state[tag] == 1;
            bridge_losses = bridge_losses + 1;
            $display("bridge reset by %0s with %0d requests out at %t", by_register ? "DOMAIN_RESET" : "a stopped clock",
                     phy.requests_outstanding, $realtime);
            falls = usb_reset_falls;
            usb_reset_allowed = 1'b1;
            mark_probe(BRIDGE_DOMAIN);
            if (by_register) begin
                write_register(DOMAIN_RESET, 32'h4);
                wait_chip_reset(falls, 10);
            end else begin
                bridge.stop_clock;
                sleep_us(4);
                bridge.start_clock;
                wait_chip_reset(falls, 20);
            end
            usb_reset_allowed = 1'b0;
            expect_register_later(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            expect_register_later(DOMAIN_RESET, 32'h0000_00F7, 32'd0);
            expect_register_later(RESET_STATUS, 32'h0000_00F7, 32'd0);
            expect_register_later(CLOCK_STATUS, 32'h0000_0004, 32'h0000_0004);
            check_later("after the bridge reset");
            check_probe(BRIDGE_DOMAIN, "bridge");
            traffic_hold = 1'b0;
        end
    endtask

    // The reset pin resets the core domain alone and the bridge chip with it.
    // Reads sent as soon as usb_reset_n rises must show every other domain
    // running. Host memory keeps its contents, and the PHY resets and CKE do
    // not move.
    task automatic core_reset;
        integer falls;
        integer falls_a;
        integer falls_b;
        integer phy_changes;
        begin
            traffic_hold = 1'b1;
            #1000;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            $display("core reset with %0d requests out at %t", phy.requests_outstanding, $realtime);
            falls       = usb_reset_falls;
            falls_a     = cke_falls_a;
            falls_b     = cke_falls_b;
            phy_changes = phy_reset_changes;
            usb_reset_allowed = 1'b1;
            mark_probe(CORE_DOMAIN);
            reset_n = 1'b0;
            #200;
            phy.void_session;
            #800;
            reset_n = 1'b1;
            wait_chip_reset(falls, 2);
            usb_reset_allowed = 1'b0;
            expect_register_later(CREDITS, 32'h0000_0FFF, 32'd2048);
            expect_register_later(FREE_CONTEXTS, 32'h0000_03FF, contexts);
            expect_register_later(RESET_STATUS, 32'h0000_00F7, 32'd0);
            expect_register_later(CLOCK_STATUS, 32'h0000_00F7, 32'h0000_00F7);
            check_later("after the core reset");
            check_probe(CORE_DOMAIN, "core");
            if (cke_falls_a != falls_a || cke_falls_b != falls_b)
                fail("CKE fell in a core reset");
            if (phy_reset_changes != phy_changes)
                fail("a PHY reset pin changed in a core reset");
            configure(configured_idle, configured_retransmit, configured_retry_limit);
            wait_ready;
            read_back_host_memory;
            traffic_hold = 1'b0;
        end
    endtask

    // ========================================================================
    // Final checks
    // ========================================================================
    // The wait covers a HALT that is never answered, because a newer binding
    // of its key reached the target first. A pool still short after it is
    // watched for 3 ms more, to tell a slow return from a lost context.
    task automatic check_idle(input integer least_us);
        reg [31:0] free;
        integer    waited;
        integer    wait_us;
        begin
            wait_us = configured_idle + (configured_retry_limit + 1) * configured_retransmit + 50;
            if (least_us > wait_us)
                wait_us = least_us;
            sleep_us(wait_us);
            expect_register(CREDITS, 32'h0000_0FFF, 32'd2048);
            expect_register(WAITING_REQUESTS, 32'h0000_0FFF, 32'd0);
            read_register(FREE_CONTEXTS, free);
            if (free[9:0] != contexts) begin
                $display("TEST FAILED: %0d contexts free %0d us after the traffic at %t", free[9:0], wait_us, $realtime);
                failures = failures + 1;
                waited = 0;
                while (free[9:0] != contexts && waited < 3000) begin
                    sleep_us(100);
                    waited = waited + 100;
                    read_register(FREE_CONTEXTS, free);
                end
                $display("  %0d contexts free after %0d us more", free[9:0], waited);
            end
        end
    endtask

    task finish;
        begin
            phy.report;
            sdram_a.report;
            sdram_b.report;
            $display("host: %0d posted, %0d doorbells, %0d completions (status 0: %0d, 1: %0d, 2: %0d), %0d error words, %0d cut groups, %0d trace records",
                     posted, doorbells, completions, completions_by_status[0], completions_by_status[1],
                     completions_by_status[2], error_words, cut_groups, trace_count);
            $display("bridge: %0d words down, %0d up, %0d protocol errors", bridge.words_down, bridge.words_up,
                     bridge.errors);
            failures = failures + phy.errors + sdram_a.errors + sdram_b.errors + bridge.errors;
            if (failures == 0)
                $display("TEST PASSED");
            else
                $display("TEST FAILED: %0d errors", failures);
            $finish;
        end
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    // ------------------------------------------------------------------------
    // smoke
    // ------------------------------------------------------------------------
    task run_smoke;
        integer port;
        begin
            bridge.read_stall_percent  = 5;
            bridge.write_stall_percent = 10;
            power_up;
            configure(10, 30, 8);
            add_targets(56);
            add_bucket_targets(6, 10'h155);
            load_host_memory(PAYLOAD_BYTES);
            for (port = 0; port < 4; port = port + 1) begin
                phy.drop_percent[port] = 2;
                phy.nak_percent[port]  = 2;
                phy.fcs_percent[port]  = 2;
            end
            phy.ack_delay[1] = 3000.0;

            // traffic with one reset of each domain
            fork
                traffic(320, 0, target_count, 64, 1500, 96);
                begin
                    sleep_us(30);
                    for (port = 0; port < 4; port = port + 1)
                        receive_reset(port, 1'b0);
                    transmit_reset;
                    sdram_reset;
                    bridge_reset(1'b0);

                    // every request out at the bridge reset is accounted for
                    traffic_hold = 1'b1;
                    drain(2000);
                    traffic_hold = 1'b0;
                    sleep_us(40);
                    core_reset;
                end
            join
            drain(3000);
            check_idle(200);

            // captured traffic with a short in-band loss and a burst to one bucket
            arm_trace;
            sleep_us(20);
            fork
                begin
                    traffic(100, 0, target_count, 64, 1500, 64);
                    traffic(30, target_count - 6, 6, 64, 256, 64);
                end
                begin
                    sleep_us(60);
                    phy.set_link_mode(2, 3);
                    sleep_us(10);
                    phy.set_link_mode(2, 0);
                end
            join
            drain(2000);
            sleep_us(150);
            read_trace(trace_file, 0);
            check_idle(0);
        end
    endtask

    // ------------------------------------------------------------------------
    // domain_resets
    // ------------------------------------------------------------------------
    // Each LINK record of a port that goes down in the capture must give the
    // expected cause, and the port must go down exactly once.
    task automatic check_link_cause(input integer port, input [2:0] cause);
        integer     record;
        integer     downs;
        reg [107:0] value;
        begin
            downs = 0;
            for (record = 0; record < trace_count && record < 16384; record = record + 1) begin
                value = trace_records[record];
                if (value[107:103] == 5'h0C && value[70:69] == port && !value[68]) begin
                    downs = downs + 1;
                    if (value[67:65] != cause)
                        $display("TEST FAILED: port %0d went down with LINK cause %0d, expected %0d", port,
                                 value[67:65], cause);
                    if (value[67:65] != cause)
                        failures = failures + 1;
                end
            end
            if (downs != 1) begin
                $display("TEST FAILED: port %0d went down %0d times in the capture, expected once", port, downs);
                failures = failures + 1;
            end
        end
    endtask

    // Each domain is reset alone through DOMAIN_RESET in mid-traffic, the
    // memory PLL loses lock, and the core is reset by its pin and by its
    // DOMAIN_RESET bit. Three captures are replayed: the transmit, SDRAM and
    // bridge resets, the four receive resets, and traffic after the core
    // resets.
    task run_domain_resets;
        integer port;
        begin
            bridge.read_stall_percent  = 5;
            bridge.write_stall_percent = 10;
            power_up;
            configure(10, 30, 8);
            add_targets(56);
            add_bucket_targets(6, 10'h2AA);
            load_host_memory(PAYLOAD_BYTES);
            for (port = 0; port < 4; port = port + 1) begin
                phy.drop_percent[port] = 2;
                phy.nak_percent[port]  = 2;
                phy.fcs_percent[port]  = 2;
            end

            // transmit, SDRAM and bridge
            arm_trace;
            sleep_us(20);
            fork
                traffic(240, 0, target_count, 64, 1500, 96);
                begin
                    sleep_us(40);
                    transmit_reset;
                    sleep_us(20);
                    sdram_reset;
                    sleep_us(20);
                    bridge_reset(1'b1);
`ifndef NETLIST
                    sleep_us(20);
                    memory_lock_reset;
`endif
                end
            join
            drain(2000);
            sleep_us(150);
            read_trace("domain_resets_1.txt", 0);
            check_idle(0);

            // each receive domain
            arm_trace;
            sleep_us(20);
            fork
                traffic(200, 0, target_count, 64, 1500, 96);
                begin
                    sleep_us(40);
                    for (port = 0; port < 4; port = port + 1)
                        receive_reset(port, 1'b1);
                end
            join
            drain(2000);
            sleep_us(150);
            read_trace("domain_resets_2.txt", 0);
            for (port = 0; port < 4; port = port + 1)
                check_link_cause(port, 3'd1);
            check_idle(0);

            // the core by its pin and its bit, then captured traffic
            fork
                traffic(160, 0, target_count, 64, 1500, 96);
                begin
                    sleep_us(40);
                    core_reset;
                    sleep_us(40);
                    core_bit_reset;
                end
            join
            drain(2000);
            check_idle(200);
            arm_trace;
            sleep_us(20);
            traffic(60, 0, target_count, 64, 1500, 64);
            drain(2000);
            sleep_us(150);
            read_trace("domain_resets_3.txt", 0);
            check_idle(0);
        end
    endtask

    // ------------------------------------------------------------------------
    // pll_lock_loss
    // ------------------------------------------------------------------------
`ifndef NETLIST
    // Memory crossing ends between clock edges
    // While the logic behind a memory crossing end is out of reset, the
    // end's ready and valid may change only in the time step of its own
    // clock edge. A change in between is an asynchronous close, which the
    // logic behind it can take half of.
    realtime memory_core_edge;
    realtime memory_sdram_edge;
    integer  unclocked_changes;
    integer  unlocked_sdram_edges;

    initial begin
        memory_core_edge     = 0.0;
        memory_sdram_edge    = 0.0;
        unclocked_changes    = 0;
        unlocked_sdram_edges = 0;
    end

    always @(posedge dut.core_clock)  memory_core_edge  = $realtime;
    always @(posedge dut.sdram_clock) memory_sdram_edge = $realtime;

    wire [3:0] memory_core_ends  = {dut.memory.request_crossing.write_ready, dut.memory.write_crossing.write_ready,
                                    dut.memory.completion_crossing.read_valid, dut.memory.status_crossing.read_valid};
    wire [3:0] memory_sdram_ends = {dut.memory.request_crossing.read_valid, dut.memory.write_crossing.read_valid,
                                    dut.memory.completion_crossing.write_ready, dut.memory.status_crossing.write_ready};

    always @(memory_core_ends) begin : core_end_change
        realtime moment;
        moment = $realtime;
        #0.001;
        if (moment != memory_core_edge && dut.core_reset_n === 1'b1) begin
            unclocked_changes = unclocked_changes + 1;
            if (unclocked_changes <= 4)
                $display("TEST FAILED: memory crossing core end changed %0.3f ns after its clock edge at %t",
                         moment - memory_core_edge, moment);
        end
    end

    always @(memory_sdram_ends) begin : sdram_end_change
        realtime moment;
        moment = $realtime;
        #0.001;
        if (moment != memory_sdram_edge && dut.sdram_reset_n === 1'b1) begin
            unclocked_changes = unclocked_changes + 1;
            if (unclocked_changes <= 4)
                $display("TEST FAILED: memory crossing SDRAM end changed %0.3f ns after its clock edge at %t",
                         moment - memory_sdram_edge, moment);
        end
    end

    // SDRAM domain cycles on an unlocked clock
    always @(posedge dut.sdram_clock) begin : unlocked_edge
        #0.001;
        if (dut.memory_pll_locked === 1'b0 && dut.sdram_reset_n === 1'b1 && reset_n === 1'b1)
            unlocked_sdram_edges = unlocked_sdram_edges + 1;
    end

    // Each loss starts 3.3 ns after an SDRAM edge, well inside that cycle
    // and the core cycle around it, so an asynchronous close shows.
    task automatic lose_lock(input core, input real stretch);
        begin
            @(posedge dut.sdram_clock);
            #3.3;
            if (core) begin
                dut.core_pll.unlock_stretch = stretch;
                dut.core_pll.unlock         = 1'b1;
            end else begin
                dut.memory_pll.unlock_stretch = stretch;
                dut.memory_pll.unlock         = 1'b1;
            end
        end
    endtask

    function [8*8-1:0] clock_kind(input real stretch);
        clock_kind = stretch <= 0.0 ? "stopped" : stretch < 1.0 ? "fast" : "slow";
    endfunction

    // The memory PLL loses lock for 3 us with its clock fast, slow or
    // stopped. A host memory read sent meanwhile waits and is taken in the
    // first SDRAM cycle after the reset. Every read cut by the loss is
    // fetched again, so every request completes, and host memory keeps its
    // contents.
    task automatic memory_pll_loss(input real stretch);
        reg [127:0] losses_before;
        reg [31:0]  resets_before;
        integer     falls_a;
        integer     falls_b;
        integer     edges_before;
        begin
            $display("memory PLL lock lost, clock %0s, with %0d requests out at %t", clock_kind(stretch),
                     phy.requests_outstanding, $realtime);
            read_link_losses(losses_before);
            read_register(MEMORY_RESETS, resets_before);
            falls_a      = cke_falls_a;
            falls_b      = cke_falls_b;
            edges_before = unlocked_sdram_edges;
            mark_probe(SDRAM_DOMAIN);
            lose_lock(1'b0, stretch);
            sleep_us(1);
            memory_read(PAYLOAD_BASE + 8192, 64);
            sleep_us(2);
            dut.memory_pll.unlock = 1'b0;
            wait_memory_reads;
            check_probe(SDRAM_DOMAIN, "SDRAM");
            $display("  %0d SDRAM cycles on the unlocked clock before the SDRAM reset",
                     unlocked_sdram_edges - edges_before);
            if (cke_falls_a == falls_a || cke_falls_b == falls_b)
                fail("CKE of an SDRAM did not fall when the memory PLL lost lock");
            expect_register(MEMORY_RESETS, 32'hFFFF_FFFF, resets_before + 1);
            expect_register(CLOCK_EVENTS, 32'h0000_0002, 32'h0000_0002);
            write_register(CLOCK_EVENTS, 32'h0000_0002);
            expect_register(CLOCK_EVENTS, 32'h0000_00F6, 32'd0);
            expect_register(RESET_STATUS, 32'h0000_00F7, 32'd0);
            check_link_losses(losses_before, 4'b0000, "over a memory PLL loss");
            read_back_host_memory;
        end
    endtask

    // The core PLL loses lock for 3 us with its clocks fast, slow or
    // stopped. The core, transmit, bridge and receive domains are reset and
    // the bridge chip with them, so every request out is lost as in a core
    // reset. The SDRAM domain keeps running, so CKE stays high and host
    // memory keeps its contents. After the relock the host waits for the
    // chip, sets the engine up again and resumes.
    task automatic core_pll_loss(input real stretch);
        integer  falls;
        integer  falls_a;
        integer  falls_b;
        begin
            traffic_hold = 1'b1;
            #1000;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            $display("core PLL lock lost, clocks %0s, with %0d requests out at %t", clock_kind(stretch),
                     phy.requests_outstanding, $realtime);
            falls   = usb_reset_falls;
            falls_a = cke_falls_a;
            falls_b = cke_falls_b;
            usb_reset_allowed      = 1'b1;
            phy.transmit_resetting = 1'b1;
            mark_probe(CORE_DOMAIN);
            mark_probe(BRIDGE_DOMAIN);
            lose_lock(1'b1, stretch);
            #200;
            phy.void_session;
            sleep_us(3);
            mdc_cycle = -1;
            dut.core_pll.unlock = 1'b0;
            wait_chip_reset(falls, 10);
            usb_reset_allowed      = 1'b0;
            phy.transmit_resetting = 1'b0;
            expect_register_later(CREDITS, 32'h0000_0FFF, 32'd2048);
            check_later("after the core PLL loss");
            check_probe(CORE_DOMAIN, "core");
            check_probe(BRIDGE_DOMAIN, "bridge");
            if (cke_falls_a != falls_a || cke_falls_b != falls_b)
                fail("CKE fell when the core PLL lost lock");
            configure(configured_idle, configured_retransmit, configured_retry_limit);
            wait_ready;
            expect_register(RESET_STATUS, 32'h0000_00F7, 32'd0);
            expect_register(CLOCK_STATUS, 32'h0000_00F7, 32'h0000_00F7);
            read_back_host_memory;
            traffic_hold = 1'b0;
        end
    endtask
`endif

    // Each PLL loses lock in mid-traffic three times, with its clocks
    // fast (0.75 of the period), slow (1.5) and stopped, and relocks. The
    // memory losses are captured and replayed, and so is traffic after the
    // core losses. No memory crossing end may change ready or valid between
    // its clock edges while the logic behind it runs, and the SDRAM domain
    // may run no cycle on an unlocked clock.
    task run_pll_lock_loss;
        integer port;
        begin
`ifndef NETLIST
            bridge.read_stall_percent  = 5;
            bridge.write_stall_percent = 10;
            power_up;
            configure(10, 30, 8);
            add_targets(56);
            add_bucket_targets(6, 10'h0F0);
            load_host_memory(PAYLOAD_BYTES);
            for (port = 0; port < 4; port = port + 1) begin
                phy.drop_percent[port] = 2;
                phy.nak_percent[port]  = 2;
                phy.fcs_percent[port]  = 2;
            end

            // memory PLL
            arm_trace;
            sleep_us(20);
            fork
                traffic(240, 0, target_count, 64, 1500, 96);
                begin
                    sleep_us(40);
                    memory_pll_loss(0.75);
                    sleep_us(20);
                    memory_pll_loss(1.5);
                    sleep_us(20);
                    memory_pll_loss(0.0);
                end
            join
            drain(2000);
            sleep_us(150);
            read_trace("pll_lock_loss_1.txt", 0);
            check_idle(0);

            // core PLL
            fork
                traffic(240, 0, target_count, 64, 1500, 96);
                begin
                    sleep_us(40);
                    core_pll_loss(0.75);
                    sleep_us(30);
                    core_pll_loss(1.5);
                    sleep_us(30);
                    core_pll_loss(0.0);
                end
            join
            drain(2000);
            check_idle(200);
            arm_trace;
            sleep_us(20);
            traffic(60, 0, target_count, 64, 1500, 64);
            drain(2000);
            sleep_us(150);
            read_trace("pll_lock_loss_2.txt", 0);
            check_idle(0);

            $display("memory crossing ends changed between clock edges %0d times, SDRAM domain ran %0d cycles unlocked",
                     unclocked_changes, unlocked_sdram_edges);
            if (unclocked_changes != 0)
                fail("a memory crossing end closed between its clock edges");
            if (unlocked_sdram_edges != 0)
                fail("the SDRAM domain ran on an unlocked clock");
`else
            fail("the PLL lock loss scenario needs the RTL");
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // domain_resets_mid_command
    // ------------------------------------------------------------------------
    // Memory writes cut by a reset go to a scratch area away from the payload
    // buffers. Version 1 is the content before the cut write, version 2 the
    // content that the cut write carries.
    localparam [31:0] SCRATCH_BASE  = 32'h0200_0000;
    localparam [15:0] SCRATCH_WORDS = 16'd256;
    localparam        SCRATCH_SENT  = 64;

    localparam SCRATCH_BEFORE = 0;
    localparam SCRATCH_ZERO   = 1;
    localparam SCRATCH_BEATS  = 2;

    localparam CUT_REQUEST = 0;
    localparam CUT_MEMORY  = 1;
    localparam CUT_TRACE   = 2;

    integer    context_count;

    // frames at the engine's transmit ports
    integer    frames_begun     [0:3];
    integer    frames_handed    [0:3];
    integer    frame_word       [0:3];
    reg [48:0] frame_header     [0:3];
    reg [48:0] begun_header     [0:255];
    reg        close_seen       [0:3];
    reg        frames_watched;
    integer    frames_in_base   [0:3];
    integer    aborted_base     [0:3];
    reg        loss_armed;
    integer    begun_at_close   [0:3];
    integer    started_at_reset [0:3];
    integer    lost_frames      [0:3];
    reg [48:0] lost_header      [0:127];
    reg        lost_resent      [0:127];

    initial begin
        frames_watched = 1'b0;
        loss_armed     = 1'b0;
        for (index = 0; index < 4; index = index + 1) begin
            frames_in_base[index]   = 0;
            aborted_base[index]     = 0;
            frames_begun[index]     = 0;
            frames_handed[index]    = 0;
            frame_word[index]       = 0;
            frame_header[index]     = 49'd0;
            close_seen[index]       = 1'b0;
            begun_at_close[index]   = 0;
            started_at_reset[index] = 0;
            lost_frames[index]      = 0;
        end
        for (index = 0; index < 128; index = index + 1)
            lost_resent[index] = 1'b0;
    end

    // Frames are counted from the end of power_up. Until the first core reset
    // has taken hold, the handshake signals carry their random initial values.
    task watch_frames;
        integer port;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                frames_in_base[port] = phy.frames_in[port];
                aborted_base[port]   = phy.frames_aborted[port];
            end
            frames_watched = 1'b1;
        end
    endtask

    function integer frames_whole(input integer port);
        frames_whole = phy.frames_in[port] - frames_in_base[port];
    endfunction

    function integer frames_cut(input integer port);
        frames_cut = phy.frames_aborted[port] - aborted_base[port];
    endfunction

    function integer frames_started(input integer port);
        frames_started = frames_whole(port) + frames_cut(port) + (phy.tx_in_frame[port] ? 1 : 0);
    endfunction

`ifndef NETLIST
    // Each frame is identified by type, context, generation and sequence
    // (header words 3 to 5), so its resend can be recognised.
    always @(posedge dut.core_clock) begin : frame_monitor
        integer    port;
        integer    lost;
        reg [31:0] word;
        for (port = 0; port < 4; port = port + 1) begin
            if (!frames_watched)
                frame_word[port] = 0;
            if (loss_armed && dut.transmit_close[port] && !close_seen[port])
                begun_at_close[port] = frames_begun[port];
            close_seen[port] = dut.transmit_close[port];

            if (frames_watched && dut.transmit_valid[port] && dut.transmit_ready[port]) begin
                word = dut.transmit_data[32 * port +: 32];
                case (frame_word[port])
                    0: frames_begun[port] = frames_begun[port] + 1;
                    3: frame_header[port][48:41] = word[15:8];
                    4: frame_header[port][40:16] = {word[24:16], word[15:8], word[7:0]};
                    5: begin
                        frame_header[port][15:0] = word[31:16];
                        begun_header[64 * port + (frames_begun[port] - 1) % 64] = frame_header[port];
                        if (frames_begun[port] > begun_at_close[port])
                            for (lost = 0; lost < lost_frames[port]; lost = lost + 1)
                                if (lost_header[32 * port + lost] == frame_header[port])
                                    lost_resent[32 * port + lost] = 1'b1;
                    end
                    default: ;
                endcase
                if (dut.transmit_last[port]) begin
                    frames_handed[port] = frames_handed[port] + 1;
                    frame_word[port]    = 0;
                end else
                    frame_word[port] = frame_word[port] + 1;
            end
        end
    end

    // A frame on the wire when the reset asserts has started by 100 ns later.
    always @(negedge dut.tx_reset_n)
        if (loss_armed) begin : loss_start
            integer port;
            #100;
            for (port = 0; port < 4; port = port + 1)
                started_at_reset[port] = frames_started(port);
        end

    // Frames are started in the order they were begun, so the lost ones are
    // those begun after the last that started.
    always @(posedge dut.tx_reset_n)
        if (loss_armed) begin : loss_end
            integer port;
            integer lost;
            for (port = 0; port < 4; port = port + 1) begin
                lost_frames[port] = begun_at_close[port] - started_at_reset[port];
                for (lost = 0; lost < lost_frames[port] && lost < 32; lost = lost + 1) begin
                    lost_header[32 * port + lost] = begun_header[64 * port + (started_at_reset[port] + lost) % 64];
                    lost_resent[32 * port + lost] = 1'b0;
                end
            end
            loss_armed = 1'b0;
        end
`endif

    function [31:0] scratch_word(input [31:0] address, input [1:0] version);
        scratch_word = {2'b10, version, address[27:0]};
    endfunction

    task scratch_write(input integer words_sent, input [1:0] version);
        integer word;
        begin
            send({4'h5, 12'd0, SCRATCH_WORDS});
            send(SCRATCH_BASE);
            for (word = 0; word < words_sent; word = word + 1)
                send(scratch_word(SCRATCH_BASE + 4 * word, version));
        end
    endtask

    // The scratch area is read back whole and judged by beats of four words.
    task automatic scratch_check(input integer expected, input integer words_sent, input [8*40-1:0] moment);
        integer    ticket;
        integer    beat;
        integer    word;
        integer    unchanged;
        integer    written;
        integer    zero;
        integer    bad_beats;
        reg        beat_before;
        reg        beat_written;
        reg        beat_zero;
        reg        good;
        reg [31:0] value;
        begin
            ticket = memory_reads_sent % 256;
            memory_read_raw[ticket] = 1'b1;
            memory_read(SCRATCH_BASE, SCRATCH_WORDS);
            wait_memory_reads;
            memory_read_raw[ticket] = 1'b0;

            unchanged = 0;
            written   = 0;
            zero      = 0;
            bad_beats = 0;
            for (beat = 0; beat < SCRATCH_WORDS / 4; beat = beat + 1) begin
                beat_before  = 1'b1;
                beat_written = 1'b1;
                beat_zero    = 1'b1;
                for (word = 4 * beat; word < 4 * beat + 4; word = word + 1) begin
                    value = memory_raw_words[word];
                    if (value == scratch_word(SCRATCH_BASE + 4 * word, 2'd1))
                        unchanged = unchanged + 1;
                    else
                        beat_before = 1'b0;
                    if (value == scratch_word(SCRATCH_BASE + 4 * word, 2'd2))
                        written = written + 1;
                    else
                        beat_written = 1'b0;
                    if (value == 32'd0)
                        zero = zero + 1;
                    if (value !== (word < words_sent ? scratch_word(SCRATCH_BASE + 4 * word, 2'd2) : 32'd0))
                        beat_zero = 1'b0;
                end
                case (expected)
                    SCRATCH_BEFORE: good = beat_before;
                    SCRATCH_ZERO:   good = beat_zero;
                    default:        good = beat_before || (beat_written && 4 * beat + 4 <= words_sent);
                endcase
                if (!good)
                    bad_beats = bad_beats + 1;
            end
            $display("  scratch area %0s: %0d words as before, %0d as sent, %0d zero, %0d beats wrong", moment, unchanged,
                     written, zero, bad_beats);
            if (bad_beats != 0)
                fail("scratch area after a memory write cut by a reset");
        end
    endtask

    // The first words of a work request whose tag the target model does not
    // expect, so a request stored from them fails the test.
    task post_partial(input integer words, output integer tag);
        reg [31:0] command [0:4];
        integer    word;
        begin
            tag        = allocate_tag(0);
            command[0] = {4'h3, 12'd0, tag[15:0]};
            command[1] = target_keys[0];
            command[2] = PAYLOAD_BASE;
            command[3] = 32'd256;
            command[4] = 32'h4000_0000;
            for (word = 0; word < words; word = word + 1)
                send(command[word]);
        end
    endtask

    task mark_bridge_window;
        integer tag;
        begin
            for (tag = 0; tag < 65536; tag = tag + 1)
                bridge_window[tag] = phy.request_state[tag] == 1;
            bridge_losses = bridge_losses + 1;
        end
    endtask

    task bridge_reads_after(input [8*40-1:0] moment);
        begin
            expect_register_later(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            expect_register_later(DOMAIN_RESET, 32'h0000_00F7, 32'd0);
            expect_register_later(RESET_STATUS, 32'h0000_00F7, 32'd0);
            expect_register_later(CLOCK_STATUS, 32'h0000_0004, 32'h0000_0004);
            check_later(moment);
        end
    endtask

    // Trace groups are whole once a register read sent behind them is answered.
    task automatic trace_read_rest(input integer first_record);
        integer    groups;
        reg [31:0] value;
        realtime   started;
        begin
            trace_last_group = 1;
            while (trace_last_group != 0) begin
                groups = trace_groups;
                send({4'h7, 15'd0, 13'd256});
                started = $realtime;
                while (trace_groups == groups && $realtime - started < response_timeout)
                    #100;
                if (trace_groups == groups) begin
                    fail("trace read not answered");
                    trace_last_group = 0;
                end
            end
            read_register(ID, value);
        end
    endtask

    // The transmit domain is reset while frames wait in the transmit FIFOs.
    // Frames begun at a MAC before its close that had not started on the
    // wire when the reset asserted are lost, at most 16 a port, and each is
    // resent.
    task automatic transmit_reset_counted;
        integer  port;
        integer  queued;
        integer  lost;
        realtime started;
        begin
            started = $realtime;
            queued  = 0;
            while (queued < 4 && $realtime - started < 200000.0) begin
                #100;
                queued = 0;
                for (port = 0; port < 4; port = port + 1)
                    queued = queued + frames_begun[port] - frames_started(port);
            end
            loss_armed = 1'b1;
            transmit_reset;
            lost = 0;
            for (port = 0; port < 4; port = port + 1) begin
                $display("  port %0d: %0d frames begun before the close, %0d started on the wire at the reset, %0d lost",
                         port, begun_at_close[port], started_at_reset[port], lost_frames[port]);
                if (lost_frames[port] < 0 || lost_frames[port] > 16)
                    fail("frames lost in the transmit FIFOs outside 0 to 16");
                lost = lost + lost_frames[port];
            end
            if (lost == 0)
                fail("no frame waited in the transmit FIFOs at the transmit reset");
        end
    endtask

    // Every frame handed to a MAC has left whole, been cut on the wire, or
    // been lost in the transmit reset, and both FRAMES_SENT counters agree.
    task automatic check_frame_losses;
        integer    port;
        integer    lost;
        integer    resent;
        reg [31:0] engine_sent;
        reg [31:0] mac_sent;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                read_register(PORT_COUNTERS + 16 * port, engine_sent);
                read_register(MAC_COUNTERS + 4 * port, mac_sent);
                resent = 0;
                for (lost = 0; lost < lost_frames[port] && lost < 32; lost = lost + 1)
                    if (lost_resent[32 * port + lost])
                        resent = resent + 1;
                $display("  port %0d: %0d frames handed, FRAMES_SENT %0d, MAC FRAMES_SENT %0d, %0d whole at the target, %0d cut on the wire, %0d lost, %0d of them resent",
                         port, frames_handed[port], engine_sent, mac_sent, frames_whole(port), frames_cut(port),
                         lost_frames[port], resent);
                if (engine_sent != frames_handed[port])
                    fail("FRAMES_SENT differs from the frames handed to the MAC");
                if (mac_sent != frames_whole(port))
                    fail("MAC FRAMES_SENT differs from the frames received whole");
                if (frames_cut(port) > 1)
                    fail("more than one frame of a port cut on the wire");
                if (frames_handed[port] - frames_whole(port) - frames_cut(port) != lost_frames[port])
                    fail("frames missing at the target differ from those lost in the transmit reset");
                if (resent != lost_frames[port])
                    fail("a frame lost in the transmit reset was not resent");
            end
        end
    endtask

    // A write of the bridge bit of DOMAIN_RESET is followed at once by a
    // memory write, a work request and a register read. None of them may take
    // effect: the scratch area keeps its content, the target model never sees
    // the request's tag, and the read is not answered.
    task automatic bridge_register_cut;
        integer falls;
        integer taken;
        integer tag;
        begin
            traffic_hold = 1'b1;
            #1000;
            scratch_write(SCRATCH_WORDS, 2'd1);
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            mark_bridge_window;
            $display("bridge reset by DOMAIN_RESET with 264 host words behind it, %0d requests out at %t",
                     phy.requests_outstanding, $realtime);
            falls = usb_reset_falls;
            taken = bridge.words_down;
            usb_reset_allowed = 1'b1;
            mark_probe(BRIDGE_DOMAIN);
            write_register(DOMAIN_RESET, 32'h4);
            scratch_write(SCRATCH_WORDS, 2'd2);
            post_partial(5, tag);
            send({4'h2, 12'd0, STATUS});
            wait_chip_reset(falls, 10);
            usb_reset_allowed = 1'b0;
            taken = bridge.words_down - taken - 2;
            $display("  %0d words behind the write read from the chip, %0d lost in the chip", taken, 264 - taken);
            bridge_reads_after("after the bridge reset");
            check_probe(BRIDGE_DOMAIN, "bridge");
            scratch_check(SCRATCH_BEFORE, 0, "behind the DOMAIN_RESET write");
            doorbell;
            traffic_hold = 1'b0;
        end
    endtask

    // The bridge domain is reset by a stopped usb_clock while the host is in
    // the middle of a command whose first words have reached the core: two
    // words of a work request, or 64 data words of a 256-word memory write.
    // The request is dropped, and the memory write is completed with zeros.
    task automatic bridge_cut(input memory);
        integer falls;
        integer taken;
        integer tag;
        begin
            traffic_hold = 1'b1;
            #1000;
            if (memory)
                scratch_write(SCRATCH_WORDS, 2'd1);
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            mark_bridge_window;
            $display("bridge reset by a stopped clock in a %0s, %0d requests out at %t",
                     memory ? "memory write" : "work request", phy.requests_outstanding, $realtime);
            falls = usb_reset_falls;
            taken = bridge.words_down;
            if (memory)
                scratch_write(SCRATCH_SENT, 2'd2);
            else
                post_partial(2, tag);
            wait_commands_taken;
            sleep_us(2);
            $display("  %0d words of the cut command read from the chip", bridge.words_down - taken);
            usb_reset_allowed = 1'b1;
            mark_probe(BRIDGE_DOMAIN);
            bridge.stop_clock;
            sleep_us(4);
            bridge.start_clock;
            wait_chip_reset(falls, 30);
            usb_reset_allowed = 1'b0;
            bridge_reads_after("after the bridge reset");
            check_probe(BRIDGE_DOMAIN, "bridge");
            expect_register(CLOCK_EVENTS, 32'h0000_0004, 32'h0000_0004);
            write_register(CLOCK_EVENTS, 32'h0000_0004);
            if (memory)
                scratch_check(SCRATCH_ZERO, SCRATCH_SENT, "cut by the bridge reset");
            else
                doorbell;
            traffic_hold = 1'b0;
        end
    endtask

    // A trace read of 256 records is cut by a bridge reset from a
    // DOMAIN_RESET write sent right behind it. The host stops taking upstream
    // words once the group's header has arrived, so the reset meets the group
    // in the crossing. The rest of the group is dropped, and the read pointer
    // has passed all of it, so later reads return exactly the records after it.
    task automatic bridge_readback_cut;
        reg [31:0]  status;
        reg [31:0]  lost;
        reg [31:0]  value;
        integer     granted;
        integer     groups;
        integer     cuts;
        integer     earlier;
        integer     kept;
        integer     falls;
        integer     record;
        realtime    started;
        begin
            traffic_hold = 1'b1;
            #1000;
            write_register(TRACE_CONTROL, TRACE_MASK);
            sleep_us(2);
            read_register(TRACE_STATUS, status);
            read_register(TRACE_LOST, lost);
            if (lost != 0 || status[17])
                fail("trace capture lost records or filled");

            trace_count = 0;
            send({4'h7, 15'd0, 13'd16});
            read_register(ID, value);
            if (trace_count != 16)
                fail("first trace group not read whole");
            // The group is longer than the response crossing, so part of it
            // is still in the engine when the reset comes and must be dropped.
            granted = status[12:0] - 16;
            if (granted > 256)
                granted = 256;
            if (granted < 256)
                fail("capture too short for a readback of 256 records");

            mark_bridge_window;
            $display("bridge reset by DOMAIN_RESET in a trace read of %0d records, %0d captured, %0d requests out at %t",
                     granted, status[12:0], phy.requests_outstanding, $realtime);
            groups = trace_groups;
            cuts   = cut_groups;
            earlier = trace_count;
            falls  = usb_reset_falls;
            usb_reset_allowed = 1'b1;
            mark_probe(BRIDGE_DOMAIN);
            send({4'h7, 15'd0, granted[12:0]});
            write_register(DOMAIN_RESET, 32'h4);
            started = $realtime;
            while (trace_groups == groups && $realtime - started < 100000.0)
                #100;
            bridge.host_paused = 1'b1;
            wait_chip_reset(falls, 200);
            bridge.host_paused = 1'b0;
            usb_reset_allowed = 1'b0;
            bridge_reads_after("after the bridge reset in a readback");
            check_probe(BRIDGE_DOMAIN, "bridge");
            kept = trace_count - earlier;
            $display("  %0d records of the cut group received whole, %0d lost", kept, granted - kept);
            if (trace_groups != groups + 1 || cut_groups != cuts + 1 || kept >= granted)
                fail("the trace read was not cut inside its group");

            earlier  = trace_count;
            trace_read_rest(earlier);
            $display("  %0d records read after the reset, %0d left after the cut group", trace_count - earlier,
                     status[12:0] - 16 - granted);
            if (trace_count - earlier != status[12:0] - 16 - granted)
                fail("records read after a cut readback differ from those left");
            for (record = earlier; record < trace_count && record < 16384; record = record + 1)
                if (trace_records[record][107:103] == 5'd0)
                    fail("a record of kind 0 read after a cut readback");
            traffic_hold = 1'b0;
        end
    endtask

    // The core domain is reset by its pin in the middle of a command: two
    // words of a work request, 64 data words of a 256-word memory write, or a
    // trace read of 256 records whose group is still on its way up. The
    // request is lost, each beat of the memory write is written whole or not
    // at all, and the trace buffer is empty after the reset.
    task automatic core_cut(input integer cut);
        integer    falls;
        integer    falls_a;
        integer    falls_b;
        integer    phy_changes;
        integer    tag;
        integer    groups;
        integer    cuts;
        integer    earlier;
        reg [31:0] value;
        realtime   started;
        begin
            traffic_hold = 1'b1;
            #1000;
            if (cut == CUT_MEMORY)
                scratch_write(SCRATCH_WORDS, 2'd1);
            if (cut == CUT_TRACE) begin
                arm_trace;
                sleep_us(20);
                write_register(TRACE_CONTROL, TRACE_MASK);
                sleep_us(2);
            end
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            $display("core reset in a %0s with %0d requests out at %t",
                     cut == CUT_REQUEST ? "work request" : cut == CUT_MEMORY ? "memory write" : "trace read",
                     phy.requests_outstanding, $realtime);
            falls       = usb_reset_falls;
            falls_a     = cke_falls_a;
            falls_b     = cke_falls_b;
            phy_changes = phy_reset_changes;
            groups      = trace_groups;
            cuts        = cut_groups;
            earlier      = trace_count;
            case (cut)
                CUT_REQUEST: post_partial(2, tag);
                CUT_MEMORY:  scratch_write(SCRATCH_SENT, 2'd2);
                default: begin
                    bridge.write_stall_percent = 90;
                    send({4'h7, 15'd0, 13'd256});
                end
            endcase
            if (cut == CUT_TRACE) begin
                started = $realtime;
                while (trace_count < earlier + 8 && $realtime - started < 100000.0)
                    #100;
                $display("  %0d records received when the pin falls", trace_count - earlier);
            end else begin
                wait_commands_taken;
                sleep_us(2);
            end

            usb_reset_allowed = 1'b1;
            mark_probe(CORE_DOMAIN);
            reset_n = 1'b0;
            #200;
            phy.void_session;
            #800;
            reset_n = 1'b1;
            wait_chip_reset(falls, 2);
            usb_reset_allowed = 1'b0;
            bridge.write_stall_percent = 10;
            expect_register_later(CREDITS, 32'h0000_0FFF, 32'd2048);
            expect_register_later(FREE_CONTEXTS, 32'h0000_03FF, context_count);
            expect_register_later(TRACE_STATUS, 32'h0007_1FFF, 32'd0);
            expect_register_later(RESET_STATUS, 32'h0000_00F7, 32'd0);
            expect_register_later(CLOCK_STATUS, 32'h0000_00F7, 32'h0000_00F7);
            check_later("after the core reset");
            check_probe(CORE_DOMAIN, "core");
            if (cke_falls_a != falls_a || cke_falls_b != falls_b)
                fail("CKE fell in a core reset");
            if (phy_reset_changes != phy_changes)
                fail("a PHY reset pin changed in a core reset");
            configure(configured_idle, configured_retransmit, configured_retry_limit);
            wait_ready;

            case (cut)
                CUT_REQUEST: doorbell;
                CUT_MEMORY:  scratch_check(SCRATCH_BEATS, SCRATCH_SENT, "cut by the core reset");
                default: begin
                    if (trace_groups != groups + 1 || cut_groups != cuts + 1)
                        fail("the trace read was not cut by the core reset");
                    groups = trace_groups;
                    send({4'h7, 15'd0, 13'd256});
                    read_register(ID, value);
                    if (trace_groups != groups + 1 || trace_last_group != 0)
                        fail("a trace read after the core reset returned records");
                end
            endcase
            read_back_host_memory;
            traffic_hold = 1'b0;
        end
    endtask

    // Every reset meets a command or frames in flight: the transmit domain
    // with frames queued, the bridge domain behind a DOMAIN_RESET write and in
    // a work request, a memory write and a trace read, and the core domain in
    // the same three commands and behind a DOMAIN_RESET write. Two captures
    // are replayed.
    task run_domain_resets_mid_command;
        reg [31:0] value;
        begin
`ifndef NETLIST
            bridge.read_stall_percent  = 5;
            bridge.write_stall_percent = 10;
            power_up;
            watch_frames;
            configure(10, 30, 8);
            read_register(16'h0001, value);
            context_count = value[15:0];
            add_targets(56);
            load_host_memory(PAYLOAD_BYTES);

            // transmit and bridge, captured
            arm_trace;
            sleep_us(20);
            fork
                traffic(120, 0, target_count, 1024, 4096, 96);
                begin
                    sleep_us(40);
                    transmit_reset_counted;
                    sleep_us(10);
                    bridge_register_cut;
                    bridge_cut(1'b0);
                    bridge_cut(1'b1);
                end
            join
            drain(2000);
            sleep_us(150);
            read_trace("domain_resets_mid_command_1.txt", 0);
            check_idle(0);
            check_frame_losses;

            // trace readback
            arm_trace;
            sleep_us(20);
            fork
                traffic(120, 0, target_count, 64, 1500, 64);
                begin
                    sleep_us(300);
                    bridge_readback_cut;
                end
            join
            drain(2000);
            check_idle(0);

            // the core, then captured traffic after it
            fork
                traffic(120, 0, target_count, 64, 1500, 96);
                begin
                    sleep_us(30);
                    core_cut(CUT_REQUEST);
                    sleep_us(20);
                    core_cut(CUT_MEMORY);
                    sleep_us(20);
                    core_cut(CUT_TRACE);
                    sleep_us(20);
                    core_register_cut;
                end
            join
            drain(2000);
            check_idle(200);
            arm_trace;
            sleep_us(20);
            traffic(40, 0, target_count, 64, 1500, 64);
            drain(2000);
            sleep_us(150);
            read_trace("domain_resets_mid_command_2.txt", 0);
            check_idle(0);
`else
            fail("the scenario watches signals inside the design");
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // core bit, cut points and PLL losses together
    // ------------------------------------------------------------------------
`ifndef NETLIST
    // Crossings closed ahead of a core reset
    // Every core reset but a core PLL loss must find the core ends of every
    // crossing closed for the eight cycles of the core lead.
    integer  core_closed_cycles;
    integer  core_resets_planned;
    realtime core_reset_fall;
    realtime core_reset_rise;

    initial begin
        core_closed_cycles  = 0;
        core_resets_planned = 0;
        core_reset_fall     = 0.0;
        core_reset_rise     = 0.0;
    end

    always @(posedge dut.core_reset_n)
        core_reset_rise = $realtime;

    always @(posedge dut.core_clock)
        if (dut.bridge_close === 1'b1 && dut.memory_close === 1'b1 && &dut.transmit_close === 1'b1 &&
            &dut.receive_close === 1'b1)
            core_closed_cycles = core_closed_cycles + 1;
        else
            core_closed_cycles = 0;

    always @(negedge dut.core_reset_n)
        if (dut.control_reset_n === 1'b1 && $realtime > 0.0) begin
            core_resets_planned = core_resets_planned + 1;
            core_reset_fall     = $realtime;
            if (core_closed_cycles < 8) begin
                $display("TEST FAILED: core reset asserted %0d cycles after the crossings closed at %t",
                         core_closed_cycles, $realtime);
                failures = failures + 1;
            end
        end

    // command words taken from the command crossing and by the engine
    integer crossing_command_words;
    integer engine_command_words;

    initial begin
        crossing_command_words = 0;
        engine_command_words   = 0;
    end

    always @(posedge dut.core_clock) begin
        if (dut.bridge.crossing_command_valid === 1'b1 && dut.bridge.crossing_command_ready === 1'b1)
            crossing_command_words = crossing_command_words + 1;
        if (dut.command_valid === 1'b1 && dut.command_ready === 1'b1)
            engine_command_words = engine_command_words + 1;
    end
`endif

    localparam CUT_MEMORY_READ = 3;

    // traffic runs in batches of eight until the resets are done
    reg resets_running;

    initial resets_running = 1'b0;

    task batches;
        while (resets_running)
            traffic(8, 0, target_count, 64, 1500, 64);
    endtask

    localparam RESET_BRIDGE_REGISTER = 0;
    localparam RESET_BRIDGE_CLOCK    = 1;
    localparam RESET_CORE_REGISTER   = 2;
    localparam RESET_CORE_PIN        = 3;

    function [8*24-1:0] means_name(input integer means);
        case (means)
            RESET_BRIDGE_REGISTER: means_name = "bridge bit";
            RESET_BRIDGE_CLOCK:    means_name = "stopped bridge clock";
            RESET_CORE_REGISTER:   means_name = "core bit";
            default:               means_name = "reset pin";
        endcase
    endfunction

    function [8*16-1:0] command_name(input integer cut);
        case (cut)
            CUT_REQUEST: command_name = "work request";
            CUT_MEMORY:  command_name = "memory write";
            CUT_TRACE:   command_name = "trace read";
            default:     command_name = "memory read";
        endcase
    endfunction

    // The domain must not have left reset since its probe was marked.
    task automatic check_probe_quiet(input integer domain, input [8*16-1:0] name);
        integer  releases;
        integer  waiting;
        realtime released;
        begin
            read_probe(domain, releases, waiting, released);
            if (releases != probe_releases[domain]) begin
                $display("TEST FAILED: %0s domain left reset %0d times, expected never at %t", name,
                         releases - probe_releases[domain], $realtime);
                failures = failures + 1;
            end
        end
    endtask

    // The SDRAM domain left reset once while the core was still in reset, so
    // no access could wait.
    task automatic check_probe_idle(input integer domain, input [8*16-1:0] name);
        integer  releases;
        integer  waiting;
        realtime released;
        begin
`ifndef NETLIST
            read_probe(domain, releases, waiting, released);
            releases = releases - probe_releases[domain];
            waiting  = waiting - probe_waiting[domain];
            $display("  %0s domain: %0d release, %0d with an access waiting in the first cycle, last at %t", name,
                     releases, waiting, released);
            if (releases != 1 || waiting != 0) begin
                $display("TEST FAILED: %0s domain left reset %0d times with %0d accesses waiting, expected once with none at %t",
                         name, releases, waiting, $realtime);
                failures = failures + 1;
            end
`endif
        end
    endtask

    task automatic wait_chip_reset_start(input integer falls_before, input integer limit_us);
        realtime started;
        begin
            started = $realtime;
            while (usb_reset_falls == falls_before && $realtime - started < limit_us * 1000.0)
                #10;
            if (usb_reset_falls == falls_before)
                fail("usb_reset_n did not fall after a write of the core bit");
        end
    endtask

    // The core bit is written, and the requests out are void once the core
    // reset has asserted, eight core cycles after the close that usb_reset_n
    // follows. The engine cycle count is then rebuilt from the next MDC
    // rise, as after the reset pin.
    task automatic core_bit_write(input integer limit_us);
        integer falls;
        begin
            falls = usb_reset_falls;
            write_register(DOMAIN_RESET, 32'h8);
            wait_chip_reset_start(falls, limit_us);
            #200;
            phy.void_session;
            mdc_cycle = -1;
        end
    endtask

    task automatic core_reads_after(input [8*40-1:0] moment);
        begin
            expect_register_later(CREDITS, 32'h0000_0FFF, 32'd2048);
            expect_register_later(FREE_CONTEXTS, 32'h0000_03FF, contexts);
            expect_register_later(TRACE_STATUS, 32'h0007_1FFF, 32'd0);
            expect_register_later(DOMAIN_RESET, 32'h0000_00FF, 32'd0);
            expect_register_later(RESET_STATUS, 32'h0000_00F7, 32'd0);
            expect_register_later(CLOCK_STATUS, 32'h0000_00F7, 32'h0000_00F7);
            check_later(moment);
        end
    endtask

    // The core domain is reset by the core bit of DOMAIN_RESET, which does
    // what the reset pin does. The bridge chip is reset with it, reads sent
    // as soon as usb_reset_n rises find every other domain running, and no
    // other domain leaves reset. Host memory keeps its contents, and the PHY
    // resets and CKE do not move.
    task automatic core_bit_reset;
        integer falls;
        integer falls_a;
        integer falls_b;
        integer phy_changes;
        integer planned;
        begin
            traffic_hold = 1'b1;
            #1000;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            $display("core reset by DOMAIN_RESET with %0d requests out at %t", phy.requests_outstanding, $realtime);
            falls       = usb_reset_falls;
            falls_a     = cke_falls_a;
            falls_b     = cke_falls_b;
            phy_changes = phy_reset_changes;
            planned     = 0;
`ifndef NETLIST
            planned     = core_resets_planned;
`endif
            usb_reset_allowed = 1'b1;
            mark_probe(CORE_DOMAIN);
            mark_probe(TRANSMIT_DOMAIN);
            mark_probe(SDRAM_DOMAIN);
            mark_probe(BRIDGE_DOMAIN);
            core_bit_write(20);
            wait_chip_reset(falls, 5);
            usb_reset_allowed = 1'b0;
            core_reads_after("after the core reset by DOMAIN_RESET");
            check_probe(CORE_DOMAIN, "core");
            check_probe_quiet(TRANSMIT_DOMAIN, "transmit");
            check_probe_quiet(SDRAM_DOMAIN, "SDRAM");
            check_probe_quiet(BRIDGE_DOMAIN, "bridge");
`ifndef NETLIST
            $display("  core domain in reset for %0d core cycles", $rtoi((core_reset_rise - core_reset_fall) / core_period + 0.5));
            if (core_resets_planned != planned + 1)
                fail("the core bit did not reset the core exactly once");
            else if ($rtoi((core_reset_rise - core_reset_fall) / core_period + 0.5) != 66)
                fail("the core bit did not hold the core in reset for 66 cycles");
`endif
            if (cke_falls_a != falls_a || cke_falls_b != falls_b)
                fail("CKE fell in a core reset by DOMAIN_RESET");
            if (phy_reset_changes != phy_changes)
                fail("a PHY reset pin changed in a core reset by DOMAIN_RESET");
            configure(configured_idle, configured_retransmit, configured_retry_limit);
            wait_ready;
            read_back_host_memory;
            traffic_hold = 1'b0;
        end
    endtask

    // The scratch area is written with its content before a cut and read
    // back, so no beat of that write is still on its way to an SDRAM when a
    // core reset comes.
    task scratch_ready;
        begin
            scratch_write(SCRATCH_WORDS, 2'd1);
            scratch_check(SCRATCH_BEFORE, 0, "before the cut");
        end
    endtask

    // A write of the core bit of DOMAIN_RESET is followed at once by a memory
    // write, a work request and a register read. None of them may take
    // effect, as behind a write of the bridge bit.
    task automatic core_register_cut;
        integer falls;
        integer taken;
        integer tag;
        begin
            traffic_hold = 1'b1;
            #1000;
            scratch_ready;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            $display("core reset by DOMAIN_RESET with 264 host words behind it, %0d requests out at %t",
                     phy.requests_outstanding, $realtime);
            falls = usb_reset_falls;
            taken = bridge.words_down;
            usb_reset_allowed = 1'b1;
            mark_probe(CORE_DOMAIN);
            write_register(DOMAIN_RESET, 32'h8);
            scratch_write(SCRATCH_WORDS, 2'd2);
            post_partial(5, tag);
            send({4'h2, 12'd0, STATUS});
            wait_chip_reset_start(falls, 20);
            #200;
            phy.void_session;
            mdc_cycle = -1;
            wait_chip_reset(falls, 5);
            usb_reset_allowed = 1'b0;
            taken = bridge.words_down - taken - 2;
            $display("  %0d words behind the write read from the chip, %0d lost in the chip", taken, 264 - taken);
            core_reads_after("after the core reset by DOMAIN_RESET");
            check_probe(CORE_DOMAIN, "core");
            configure(configured_idle, configured_retransmit, configured_retry_limit);
            wait_ready;
            scratch_check(SCRATCH_BEFORE, 0, "behind the core bit write");
            doorbell;
            read_back_host_memory;
            traffic_hold = 1'b0;
        end
    endtask

    // A bridge or core reset by the given means, and the checks after it.
    // The bridge chip is reset once, reads sent as soon as it returns wait
    // in the first cycle after the domain's reset, and after a core reset
    // the engine is set up again. A register write of DOMAIN_RESET waits
    // behind the command before it.
    task automatic cut_reset(input integer means);
        integer falls;
        integer falls_a;
        integer falls_b;
        integer phy_changes;
        begin
            falls       = usb_reset_falls;
            falls_a     = cke_falls_a;
            falls_b     = cke_falls_b;
            phy_changes = phy_reset_changes;
            usb_reset_allowed = 1'b1;
            if (means == RESET_BRIDGE_REGISTER || means == RESET_BRIDGE_CLOCK) begin
                mark_bridge_window;
                mark_probe(BRIDGE_DOMAIN);
                if (means == RESET_BRIDGE_REGISTER) begin
                    write_register(DOMAIN_RESET, 32'h4);
                    wait_chip_reset(falls, 200);
                end else begin
                    bridge.stop_clock;
                    sleep_us(4);
                    bridge.start_clock;
                    wait_chip_reset(falls, 30);
                end
                usb_reset_allowed = 1'b0;
                bridge_reads_after("after the bridge reset");
                check_probe(BRIDGE_DOMAIN, "bridge");
                if (means == RESET_BRIDGE_CLOCK) begin
                    expect_register(CLOCK_EVENTS, 32'h0000_0004, 32'h0000_0004);
                    write_register(CLOCK_EVENTS, 32'h0000_0004);
                end
            end else begin
                mark_probe(CORE_DOMAIN);
                if (means == RESET_CORE_REGISTER)
                    core_bit_write(200);
                else begin
                    reset_n = 1'b0;
                    #200;
                    phy.void_session;
                    #800;
                    reset_n = 1'b1;
                end
                wait_chip_reset(falls, 5);
                usb_reset_allowed = 1'b0;
                core_reads_after("after the core reset");
                check_probe(CORE_DOMAIN, "core");
                if (cke_falls_a != falls_a || cke_falls_b != falls_b)
                    fail("CKE fell in a core reset");
                if (phy_reset_changes != phy_changes)
                    fail("a PHY reset pin changed in a core reset");
                configure(configured_idle, configured_retransmit, configured_retry_limit);
                wait_ready;
            end
        end
    endtask

    // The first words of a command: a work request of 5 words, a 256-word
    // memory write over the scratch area (258 words) or a memory read of 256
    // words (2 words). A work request has a tag that the target model does
    // not expect, and a memory read is not counted, so either one fails the
    // test if it takes effect.
    task send_command_start(input integer cut, input integer words);
        integer word;
        integer tag;
        begin
            case (cut)
                CUT_REQUEST: post_partial(words, tag);
                CUT_MEMORY:
                    for (word = 0; word < words; word = word + 1)
                        send(word == 0 ? {4'h5, 12'd0, SCRATCH_WORDS} : word == 1 ? SCRATCH_BASE :
                             scratch_word(SCRATCH_BASE + 4 * (word - 2), 2'd2));
                default: begin
                    send({4'h6, 12'd0, 16'd256});
                    if (words > 1)
                        send(PAYLOAD_BASE + 8192);
                end
            endcase
        end
    endtask

    function integer command_words(input integer cut);
        command_words = cut == CUT_REQUEST ? 5 : cut == CUT_MEMORY ? 2 + SCRATCH_WORDS : 2;
    endfunction

    // A command is cut after its first words by a stopped bridge clock or by
    // the reset pin, once those words have left the command crossing at its
    // core end. A work request
    // and a memory read are lost, and so is a memory write of which only the
    // header arrived. A bridge reset completes any other memory write with
    // zeros behind the words that arrived. A core reset writes each beat of
    // them whole or not at all, and nothing when no data word arrived.
    task automatic command_cut(input integer cut, input integer words, input integer means);
        integer  taken;
        integer  arrived;
        integer  data;
        integer  expected;
        realtime started;
        begin
            traffic_hold = 1'b1;
            #1000;
            if (cut == CUT_MEMORY)
                scratch_ready;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            $display("%0s cut after %0d of %0d words by the %0s, %0d requests out at %t", command_name(cut), words,
                     command_words(cut), means_name(means), phy.requests_outstanding, $realtime);
            taken   = bridge.words_down;
            arrived = 0;
`ifndef NETLIST
            arrived = crossing_command_words;
`endif
            send_command_start(cut, words);
            wait_commands_taken;
            started = $realtime;
`ifndef NETLIST
            while (crossing_command_words - arrived < words && $realtime - started < 100000.0)
                #100;
            arrived = crossing_command_words - arrived;
`endif
            sleep_us(1);
            taken = bridge.words_down - taken;
            $display("  %0d words of the cut command read from the chip, %0d taken from the command crossing", taken,
                     arrived);
            if (taken != words || arrived != words)
                fail("words of the cut command that reached the core differ from those sent");
            cut_reset(means);

            data = words > 2 ? words - 2 : 0;
            case (cut)
                CUT_REQUEST: doorbell;
                CUT_MEMORY: begin
                    if (words == 1 || (words == 2 && means == RESET_CORE_PIN))
                        expected = SCRATCH_BEFORE;
                    else if (means == RESET_BRIDGE_CLOCK)
                        expected = SCRATCH_ZERO;
                    else
                        expected = SCRATCH_BEATS;
                    scratch_check(expected, data, "after the cut");
                end
                default: ;
            endcase
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            traffic_hold = 1'b0;
        end
    endtask

    // A memory read of 256 words or a trace read of 256 records is cut once
    // the host has taken the given number of words of its group, header
    // included. A trace read reads a capture of at least 320 records taken
    // in traffic: the bridge chip then refuses upstream words, and the reset
    // comes when the rest of the group has stopped in the design, which can
    // hold all of it. A register write of DOMAIN_RESET is taken only after
    // the engine has handed on the whole group. Exactly the data words taken
    // reach the host, whole records for a trace read. After a bridge reset
    // the trace records after the group are read, and after a core reset the
    // buffer is empty. The memory read is repeated whole.
    task automatic group_cut(input integer cut, input integer words, input integer means);
        reg [31:0] status;
        reg [31:0] lost;
        reg [31:0] value;
        reg [31:0] header;
        integer    groups;
        integer    cuts;
        integer    earlier;
        integer    reads_before;
        integer    words_before;
        integer    record;
        realtime   started;
        begin
            status = 32'd0;
            if (cut == CUT_TRACE) begin
                arm_trace;
                started = $realtime;
                while (status[12:0] < 13'd320 && $realtime - started < 1000000.0) begin
                    sleep_us(20);
                    read_register(TRACE_STATUS, status);
                end
            end
            traffic_hold = 1'b1;
            #1000;
            if (cut == CUT_TRACE) begin
                write_register(TRACE_CONTROL, TRACE_MASK);
                sleep_us(2);
                read_register(TRACE_STATUS, status);
                read_register(TRACE_LOST, lost);
                if (lost != 0 || status[17])
                    fail("trace capture lost records or filled");
                if (status[12:0] <= 13'd256)
                    fail("capture too short for a readback of 256 records");
                header = {4'h4, 15'd0, 13'd256};
            end else
                header = {4'h3, 12'd0, 16'd256};
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            $display("%0s of %0d words cut after %0d by the %0s, %0d requests out at %t", command_name(cut),
                     cut == CUT_TRACE ? 1025 : 257, words, means_name(means), phy.requests_outstanding, $realtime);
            groups       = trace_groups;
            cuts         = cut_groups;
            earlier      = trace_count;
            reads_before = memory_reads_received;
            words_before = memory_words_received;
            bridge.cut_taken  = 0;
            bridge.cut_words  = words;
            bridge.cut_header = header;
            bridge.cut_armed  = 1'b1;
            if (cut == CUT_TRACE)
                send({4'h7, 15'd0, 13'd256});
            else
                memory_read(PAYLOAD_BASE + 8192, 256);
            started = $realtime;
            while (bridge.cut_taken < words && $realtime - started < 200000.0)
                #100;
            sleep_us(2);
            $display("  %0d words of the group taken by the chip", bridge.cut_taken);
            if (bridge.cut_taken != words)
                fail("the chip did not take the group up to the cut");
            cut_reset(means);
            if (cut_groups != cuts + 1)
                fail("the group was not cut");

            if (cut == CUT_TRACE) begin
                $display("  %0d records of the cut group received whole", trace_count - earlier);
                if (trace_groups != groups + 1 || trace_count - earlier != (words - 1) / 4)
                    fail("records of the cut group received differ from the words taken");
                groups  = trace_groups;
                earlier = trace_count;
                if (means == RESET_BRIDGE_REGISTER || means == RESET_BRIDGE_CLOCK) begin
                    trace_read_rest(earlier);
                    $display("  %0d records read after the reset, %0d left after the cut group", trace_count - earlier,
                             status[12:0] - 256);
                    if (trace_count - earlier != status[12:0] - 256)
                        fail("records read after a cut readback differ from those left");
                    for (record = earlier; record < trace_count && record < 16384; record = record + 1)
                        if (trace_records[record][107:103] == 5'd0)
                            fail("a record of kind 0 read after a cut readback");
                end else begin
                    send({4'h7, 15'd0, 13'd256});
                    read_register(ID, value);
                    if (trace_groups != groups + 1 || trace_last_group != 0 || trace_count != earlier)
                        fail("a trace read after the core reset returned records");
                end
            end else begin
                $display("  %0d data words of the cut group received", memory_words_received - words_before);
                if (memory_reads_received != reads_before + 1 || memory_words_received - words_before != words - 1)
                    fail("data words of the cut memory read received differ from the words taken");
                memory_read(PAYLOAD_BASE + 8192, 256);
                wait_memory_reads;
            end
            traffic_hold = 1'b0;
        end
    endtask

    // Both PLLs lose lock in the same instant, with their clocks fast, slow
    // or stopped, and relock in either order 3 us apart. The core, transmit,
    // bridge and receive domains are reset as in a core PLL loss, and the
    // SDRAM domain as in a memory PLL loss. With the core first, a memory
    // read sent while the memory PLL is still unlocked waits for the SDRAM
    // domain's first cycle. With the memory first, the SDRAM domain leaves
    // reset while the engine is still in reset, so no access can wait.
    task automatic pll_losses_together(input real stretch, input core_first);
`ifndef NETLIST
        integer    falls;
        integer    falls_a;
        integer    falls_b;
        integer    edges_before;
        reg [31:0] resets;
        begin
            traffic_hold = 1'b1;
            #1000;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            $display("both PLLs lost lock, clocks %0s, %0s relocks first, with %0d requests out at %t",
                     clock_kind(stretch), core_first ? "core" : "memory", phy.requests_outstanding, $realtime);
            falls        = usb_reset_falls;
            falls_a      = cke_falls_a;
            falls_b      = cke_falls_b;
            edges_before = unlocked_sdram_edges;
            usb_reset_allowed      = 1'b1;
            phy.transmit_resetting = 1'b1;
            mark_probe(CORE_DOMAIN);
            mark_probe(BRIDGE_DOMAIN);
            mark_probe(SDRAM_DOMAIN);
            @(posedge dut.sdram_clock);
            #3.3;
            dut.core_pll.unlock_stretch   = stretch;
            dut.memory_pll.unlock_stretch = stretch;
            dut.core_pll.unlock           = 1'b1;
            dut.memory_pll.unlock         = 1'b1;
            #200;
            phy.void_session;
            sleep_us(3);
            mdc_cycle = -1;
            if (core_first) begin
                dut.core_pll.unlock = 1'b0;
                wait_chip_reset(falls, 10);
                usb_reset_allowed      = 1'b0;
                phy.transmit_resetting = 1'b0;
                expect_register_later(CREDITS, 32'h0000_0FFF, 32'd2048);
                expect_register_later(CLOCK_STATUS, 32'h0000_0003, 32'h0000_0001);
                expect_register_later(RESET_STATUS, 32'h0000_0002, 32'h0000_0002);
                check_later("with the memory PLL still unlocked");
                memory_read(PAYLOAD_BASE + 8192, 64);
                sleep_us(1);
                dut.memory_pll.unlock = 1'b0;
                wait_memory_reads;
                check_probe(CORE_DOMAIN, "core");
                check_probe(BRIDGE_DOMAIN, "bridge");
                check_probe(SDRAM_DOMAIN, "SDRAM");
            end else begin
                dut.memory_pll.unlock = 1'b0;
                sleep_us(3);
                dut.core_pll.unlock = 1'b0;
                wait_chip_reset(falls, 10);
                usb_reset_allowed      = 1'b0;
                phy.transmit_resetting = 1'b0;
                expect_register_later(CREDITS, 32'h0000_0FFF, 32'd2048);
                check_later("after both PLLs relocked");
                check_probe(CORE_DOMAIN, "core");
                check_probe(BRIDGE_DOMAIN, "bridge");
                check_probe_idle(SDRAM_DOMAIN, "SDRAM");
            end
            $display("  %0d SDRAM cycles on the unlocked clock, CKE fell %0d and %0d times",
                     unlocked_sdram_edges - edges_before, cke_falls_a - falls_a, cke_falls_b - falls_b);
            if (unlocked_sdram_edges != edges_before)
                fail("the SDRAM domain ran on an unlocked clock");
            if (cke_falls_a != falls_a + 1 || cke_falls_b != falls_b + 1)
                fail("CKE of an SDRAM did not fall exactly once when both PLLs lost lock");
            configure(configured_idle, configured_retransmit, configured_retry_limit);
            wait_ready;
            // The core reset clears the count and leaves the core side
            // flushing until the SDRAM ends reopen, so this SDRAM reset
            // starts no flush of its own and is not counted.
            read_register(MEMORY_RESETS, resets);
            $display("  MEMORY_RESETS %0d", resets);
            if (resets != 32'd0)
                fail("MEMORY_RESETS counts an SDRAM reset that the core reset met");
            expect_register(CLOCK_EVENTS, 32'h0000_00F6, 32'd0);
            expect_register(RESET_STATUS, 32'h0000_00F7, 32'd0);
            expect_register(CLOCK_STATUS, 32'h0000_00F7, 32'h0000_00F7);
            read_back_host_memory;
            traffic_hold = 1'b0;
        end
`else
        fail("PLL losses need the RTL");
`endif
    endtask

    // The core PLL loses lock while a 256-word host memory write streams
    // into the engine, once the given number of its data words has been
    // taken. The rest of the write is lost with the bridge chip's FIFOs, each
    // beat of the words taken is written whole or not at all, and the SDRAM
    // domain keeps running.
    task automatic core_loss_in_memory_write(input real stretch, input integer data_words);
`ifndef NETLIST
        integer falls;
        integer falls_a;
        integer falls_b;
        integer start;
        integer taken;
        realtime started;
        begin
            traffic_hold = 1'b1;
            #1000;
            scratch_ready;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            falls   = usb_reset_falls;
            falls_a = cke_falls_a;
            falls_b = cke_falls_b;
            usb_reset_allowed      = 1'b1;
            phy.transmit_resetting = 1'b1;
            mark_probe(CORE_DOMAIN);
            mark_probe(BRIDGE_DOMAIN);
            start = engine_command_words;
            scratch_write(SCRATCH_WORDS, 2'd2);
            started = $realtime;
            while (engine_command_words - start < 2 + data_words && $realtime - started < 100000.0)
                @(posedge dut.core_clock);
            lose_lock(1'b1, stretch);
            taken = engine_command_words - start - 2;
            $display("core PLL lock lost, clocks %0s, in a memory write after %0d data words, %0d requests out at %t",
                     clock_kind(stretch), taken, phy.requests_outstanding, $realtime);
            if (taken < data_words || taken >= SCRATCH_WORDS)
                fail("the core PLL loss missed the memory write");
            #200;
            phy.void_session;
            sleep_us(3);
            mdc_cycle = -1;
            dut.core_pll.unlock = 1'b0;
            wait_chip_reset(falls, 10);
            usb_reset_allowed      = 1'b0;
            phy.transmit_resetting = 1'b0;
            expect_register_later(CREDITS, 32'h0000_0FFF, 32'd2048);
            check_later("after the core PLL loss");
            check_probe(CORE_DOMAIN, "core");
            check_probe(BRIDGE_DOMAIN, "bridge");
            if (cke_falls_a != falls_a || cke_falls_b != falls_b)
                fail("CKE fell when the core PLL lost lock");
            configure(configured_idle, configured_retransmit, configured_retry_limit);
            wait_ready;
            scratch_check(SCRATCH_BEATS, taken, "cut by the core PLL loss");
            expect_register(RESET_STATUS, 32'h0000_00F7, 32'd0);
            expect_register(CLOCK_STATUS, 32'h0000_00F7, 32'h0000_00F7);
            read_back_host_memory;
            traffic_hold = 1'b0;
        end
`else
        fail("PLL losses need the RTL");
`endif
    endtask

    // Both PLLs lose lock together and relock in each order, and the core
    // PLL loses lock at the start, middle and end of a host memory write.
    // Traffic after the losses is captured and replayed.
    task run_pll_lock_loss_together;
        integer port;
        begin
`ifndef NETLIST
            bridge.read_stall_percent  = 5;
            bridge.write_stall_percent = 10;
            power_up;
            configure(10, 30, 8);
            add_targets(56);
            add_bucket_targets(6, 10'h0F0);
            load_host_memory(PAYLOAD_BYTES);
            for (port = 0; port < 4; port = port + 1) begin
                phy.drop_percent[port] = 2;
                phy.nak_percent[port]  = 2;
                phy.fcs_percent[port]  = 2;
            end

            resets_running = 1'b1;
            fork
                batches;
                begin
                    sleep_us(40);
                    pll_losses_together(0.75, 1'b1);
                    sleep_us(30);
                    pll_losses_together(0.75, 1'b0);
                    sleep_us(30);
                    pll_losses_together(0.0, 1'b1);
                    sleep_us(30);
                    pll_losses_together(1.5, 1'b0);
                    sleep_us(30);
                    core_loss_in_memory_write(0.75, 4);
                    sleep_us(30);
                    core_loss_in_memory_write(0.0, 128);
                    sleep_us(30);
                    core_loss_in_memory_write(1.5, 252);
                    resets_running = 1'b0;
                end
            join
            drain(2000);
            check_idle(200);
            arm_trace;
            sleep_us(20);
            traffic(60, 0, target_count, 64, 1500, 64);
            drain(2000);
            sleep_us(150);
            read_trace("pll_lock_loss_together.txt", 0);
            check_idle(0);

            $display("memory crossing ends changed between clock edges %0d times, SDRAM domain ran %0d cycles unlocked",
                     unclocked_changes, unlocked_sdram_edges);
            if (unclocked_changes != 0)
                fail("a memory crossing end closed between its clock edges");
            if (unlocked_sdram_edges != 0)
                fail("the SDRAM domain ran on an unlocked clock");
`else
            fail("the PLL lock loss scenario needs the RTL");
`endif
        end
    endtask

    // Each command whose words the host sends is cut at its first word, in
    // its middle and before its last word, by a stopped bridge clock and by
    // the reset pin. Traffic after the cuts is captured and replayed.
    task run_domain_resets_cut_commands;
        integer means;
        begin
`ifndef NETLIST
            bridge.read_stall_percent  = 5;
            bridge.write_stall_percent = 10;
            power_up;
            configure(10, 30, 8);
            add_targets(56);
            load_host_memory(PAYLOAD_BYTES);

            resets_running = 1'b1;
            fork
                batches;
                begin
                    for (means = RESET_BRIDGE_CLOCK; means <= RESET_CORE_PIN; means = means + 2) begin
                        sleep_us(20);
                        command_cut(CUT_REQUEST, 1, means);
                        sleep_us(10);
                        command_cut(CUT_REQUEST, 3, means);
                        sleep_us(10);
                        command_cut(CUT_REQUEST, 4, means);
                        sleep_us(10);
                        command_cut(CUT_MEMORY, 1, means);
                        sleep_us(10);
                        command_cut(CUT_MEMORY, 2, means);
                        sleep_us(10);
                        command_cut(CUT_MEMORY, 130, means);
                        sleep_us(10);
                        command_cut(CUT_MEMORY, 257, means);
                        sleep_us(10);
                        command_cut(CUT_MEMORY_READ, 1, means);
                    end
                    resets_running = 1'b0;
                end
            join
            drain(2000);
            check_idle(200);
            arm_trace;
            sleep_us(20);
            traffic(40, 0, target_count, 64, 1500, 64);
            drain(2000);
            sleep_us(150);
            read_trace("domain_resets_cut_commands.txt", 0);
            check_idle(0);
`else
            fail("the scenario watches signals inside the design");
`endif
        end
    endtask

    // Each group that the host reads is cut at its first word, in its middle
    // and before its last word, by each of the four means of a bridge or
    // core reset. Traffic after the cuts is captured and replayed.
    task run_domain_resets_cut_reads;
        integer means;
        begin
`ifndef NETLIST
            bridge.read_stall_percent  = 5;
            bridge.write_stall_percent = 10;
            power_up;
            configure(10, 30, 8);
            add_targets(56);
            load_host_memory(PAYLOAD_BYTES);

            resets_running = 1'b1;
            fork
                batches;
                begin
                    for (means = RESET_BRIDGE_REGISTER; means <= RESET_CORE_PIN; means = means + 1) begin
                        sleep_us(20);
                        group_cut(CUT_MEMORY_READ, 1, means);
                        sleep_us(10);
                        group_cut(CUT_MEMORY_READ, 129, means);
                        sleep_us(10);
                        group_cut(CUT_MEMORY_READ, 256, means);
                        group_cut(CUT_TRACE, 1, means);
                        group_cut(CUT_TRACE, 513, means);
                        group_cut(CUT_TRACE, 1024, means);
                    end
                    resets_running = 1'b0;
                end
            join
            drain(2000);
            check_idle(200);
            arm_trace;
            sleep_us(20);
            traffic(40, 0, target_count, 64, 1500, 64);
            drain(2000);
            sleep_us(150);
            read_trace("domain_resets_cut_reads.txt", 0);
            check_idle(0);
`else
            fail("the scenario watches signals inside the design");
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // four_state
    // ------------------------------------------------------------------------
    task run_four_state;
        begin
            power_up;
            configure(10, 30, 4);
            add_targets(8);
            load_host_memory(4096);
            traffic(24, 0, 8, 64, 1500, 24);
            drain(300);
            check_idle(60);
            $display("%0d unknown control outputs seen", unknown_outputs);
        end
    endtask

    // ------------------------------------------------------------------------
    // overfill
    // ------------------------------------------------------------------------
    localparam OVERFILL = 40;

    task run_overfill;
        integer    count;
        integer    tag;
        integer    first_rejected;
        reg [31:0] value;
        realtime   started;
        begin
            power_up;
            configure(10, 30, 4);
            add_targets(64);
            load_host_memory(8192);
            phy.rejections_allowed = 1'b1;

            // the dispatcher is stopped, so every post holds a descriptor
            write_register(CONTROL, 32'h0000_00F0);
            for (count = 0; count < 2048 + OVERFILL; count = count + 1) begin
                random(64, index);
                post_to(index, 64, PAYLOAD_BASE + 16 * (count % 256), tag);
                if (count == 2048)
                    first_rejected = tag;
                if (count % 64 == 63)
                    doorbell;
            end
            doorbell;

            // registers behind the rejected requests
            started = $realtime;
            expect_register(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            $display("register read behind %0d rejected requests answered in %0.2f us", OVERFILL,
                     ($realtime - started) / 1000.0);
            expect_register(CREDITS, 32'h0000_0FFF, 32'd0);
            expect_register(REJECTED, 32'hFFFF_FFFF, OVERFILL);
            read_register(REJECTS_LOST, value);
            sleep_us(20);
            if (completions_by_status[1] + value != OVERFILL)
                $display("TEST FAILED: %0d rejection completions and %0d lost, expected %0d in all",
                         completions_by_status[1], value, OVERFILL);
            if (completions_by_status[1] + value != OVERFILL)
                failures = failures + 1;
            for (count = 0; count < OVERFILL; count = count + 1)
                if (phy.request_state[(first_rejected + count) % 65536] != 2 ||
                    phy.request_status[(first_rejected + count) % 65536] != 1)
                    fail("a request past the store size was not rejected");

            // the store drains once the dispatcher runs
            write_register(CONTROL, 32'h0000_00F1);
            drain(4000);
            if (completions_by_status[0] != 2048)
                fail("not every stored request completed with status 0");
            check_idle(100);
        end
    endtask

    // ------------------------------------------------------------------------
    // link_loss
    // ------------------------------------------------------------------------
    task automatic check_migration(input integer port, input integer detector, input [31:0] loss_cycle,
                                   input integer first_record);
        integer     record;
        reg [107:0] value;
        reg [4:0]   kind;
        reg [31:0]  stamp;
        reg [31:0]  link_cycle;
        reg [31:0]  last_cycle;
        reg [2:0]   cause;
        reg         link_seen;
        integer     migrations;
        integer     moves;
        reg [31:0]  walk_stamp;
        reg [8:0]   walk_context;
        integer     walk_index;
        reg [31:0]  last_move_stamp;
        reg [31:0]  last_move_presented;
        begin
            last_move_stamp     = 32'd0;
            last_move_presented = 32'd0;
            link_seen    = 1'b0;
            last_cycle   = loss_cycle;
            link_cycle   = 32'd0;
            cause        = 3'd7;
            migrations   = 0;
            moves        = 0;
            walk_stamp   = 32'd0;
            walk_context = 9'd0;
            walk_index   = -1;
            for (record = first_record; record < trace_count; record = record + 1) begin
                value = trace_records[record];
                kind  = value[107:103];
                stamp = value[102:71];
                if (kind == 5'h0C && value[70:69] == port && !value[68] && !link_seen && stamp >= loss_cycle) begin
                    link_seen  = 1'b1;
                    link_cycle = stamp;
                    cause      = value[67:65];
                end
                if (link_seen && stamp >= link_cycle) begin
                    if (kind == 5'h07 && value[10:9] == port || kind == 5'h06 && value[61:60] == 2) begin
                        migrations = migrations + 1;
                        if (stamp > last_cycle)
                            last_cycle = stamp;
                    end
                    if (kind == 5'h09) begin
                        moves = moves + 1;
                        move_walk_step(stamp, value[59:51], walk_stamp, walk_context, walk_index);
                        if (stamp + 2 + walk_index > last_cycle)
                            last_cycle = stamp + 2 + walk_index;
                        if (stamp + 2 + walk_index > last_move_presented) begin
                            last_move_stamp     = stamp;
                            last_move_presented = stamp + 2 + walk_index;
                        end
                    end
                end
            end
            check_move_presented(loss_cycle, last_move_stamp, last_move_presented);
            $display("loss %0d on port %0d: LINK cause %0d after %0.2f us, %0d migrations and %0d moves, last after %0.2f us",
                     detector, port, cause, (link_cycle - loss_cycle) * 0.02, migrations, moves,
                     (last_cycle - loss_cycle) * 0.02);
            if (!link_seen)
                fail("no LINK record for the loss");
            else begin
                if (cause != (detector <= 2 ? 0 : detector - 2))
                    fail("LINK cause does not name the detector");
                if (link_cycle - loss_cycle > 100)
                    fail("loss detected later than 2 us");
                if (last_cycle - loss_cycle > 5000)
                    fail("migration ended later than 100 us after the loss");
                if (migrations == 0)
                    fail("no context migrated");
            end
        end
    endtask

    task run_link_loss;
        integer     losses;
        integer     queued;
        integer     loss;
        integer     detector;
        integer     port;
        integer     held;
        integer     frame;
        integer     target;
        integer     tag;
        integer     first_record;
        integer     stale_before;
        integer     stale;
        reg [31:0]  loss_cycle;
        reg [31:0]  dropped_before;
        reg [31:0]  dropped_after;
        reg [31:0]  key;
        reg [31:0]  remote;
        reg [255:0] file_name;
        integer     number;
        reg [7:0]   tens;
        reg [7:0]   units;
        begin
            power_up;
            configure(10, 150, 3);
            add_targets(contexts + 44);
            load_host_memory(16384);
            for (port = 0; port < 4; port = port + 1)
                phy.ack_delay[port] = 60000.0;
            traffic_gap = 0;

            if (!$value$plusargs("losses=%d", losses))
                losses = 4;
            if (!$value$plusargs("queued=%d", queued))
                queued = 1200;
            for (loss = 0; loss < losses; loss = loss + 1) begin
                detector = loss % 4 + 1;
                port     = (loss + loss / 4) % 4;

                // the pool fills and the queues grow
                fork
                    traffic(queued, 0, contexts + 44, 64, 128, 2000);
                join_none
                sleep_us(80);
                dropped_after = 32'd1;
                for (frame = 0; frame < 20 && dropped_after[9:0] != 10'd0; frame = frame + 1) begin
                    sleep_us(10);
                    read_register(FREE_CONTEXTS, dropped_after);
                end
                if (dropped_after[9:0] != 10'd0)
                    fail("the pool did not empty before the loss");
                read_register(CREDITS, dropped_before);
                $display("loss %0d of kind %0d: pool empty, %0d descriptors in use", loss + 1, detector,
                         2048 - dropped_before[11:0]);

                // frames in the network at the loss are held back
                phy.hold_frames[port] = 1'b1;
                arm_trace;
                sleep_us(20);
                first_record = 0;
                loss_cycle   = core_cycle;
                phy.set_link_mode(port, detector);
                sleep_us(110);
                phy.hold_frames[port] = 1'b0;
                wait (!traffic_busy);
                file_name = 0;
                number    = loss + 1;
                tens      = 8'h30 + number / 10;
                units     = 8'h30 + number % 10;
                file_name = number < 10 ? {"link_loss_", units, ".txt"} : {"link_loss_", tens, units, ".txt"};
                read_trace(file_name, first_record);
                report_trace_losses;
                check_migration(port, detector, loss_cycle, first_record);
                for (frame = 0; frame < 4; frame = frame + 1)
                    phy.ack_delay[frame] = 0.0;
                phy.set_link_mode(port, 0);
                wait_port_live(port, 200);
                drain(3000);

                // newer data to the blocks of the held frames, then the old frames
                held = phy.held_count[port];
                for (frame = 0; frame < held; frame = frame + 1)
                    if (phy.held_field(port, frame, 14, 1) == 2) begin
                        key    = phy.held_field(port, frame, 22, 4);
                        remote = phy.held_field(port, frame, 30, 4);
                        target = phy.find_target(key);
                        tag    = allocate_tag(0);
                        phy.expect_request(tag, key, PAYLOAD_BASE + 2048, 64, remote);
                        send({4'h3, 12'd0, tag[15:0]});
                        send(key);
                        send(PAYLOAD_BASE + 2048);
                        send(64);
                        send(remote);
                        posted = posted + 1;
                    end
                doorbell;
                drain(500);
                // a held HALT may still belong to the newest binding of its key
                stale = 0;
                for (frame = 0; frame < held; frame = frame + 1) begin
                    stale_before = phy.frames_stale[port];
                    phy.release_held_frame(port, frame, port);
                    stale = stale + phy.frames_stale[port] - stale_before;
                    if (phy.held_field(port, frame, 14, 1) == 2 && phy.frames_stale[port] == stale_before)
                        fail("a held DATA frame of an older binding was not dropped by the target");
                end
                $display("  %0d held frames released, %0d dropped as stale", held, stale);

                // old replies toward the initiator are dropped
                read_register(PORT_COUNTERS + 16 * port + 2, dropped_before);
                for (frame = 0; frame < held; frame = frame + 1)
                    phy.inject_reply(port, 8'h82, phy.held_field(port, frame, 16, 2), phy.held_field(port, frame, 18, 1),
                                     phy.held_field(port, frame, 19, 3) + 8, phy.held_field(port, frame, 22, 4),
                                     phy.held_field(port, frame, 34, 4));
                sleep_us(40);
                read_register(PORT_COUNTERS + 16 * port + 2, dropped_after);
                $display("  %0d old replies sent to port %0d, %0d counted as dropped", held, port,
                         dropped_after - dropped_before);
                if (dropped_after - dropped_before < held)
                    fail("an old reply was accepted by the initiator");
                phy.held_count[port] = 0;
                drain(500);
                check_idle(0);
                for (frame = 0; frame < 4; frame = frame + 1)
                    phy.ack_delay[frame] = 60000.0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // halt_unanswered
    // ------------------------------------------------------------------------
    task run_halt_unanswered;
        integer    target;
        integer    ignored;
        begin
            power_up;
            configure(10, 20, 3);
            add_targets(40);
            load_host_memory(8192);
            for (target = 0; target < 10; target = target + 1)
                phy.halt_silent[phy.find_target(target_keys[target])] = 1'b1;
            traffic(160, 0, 40, 64, 512, 64);
            drain(1000);
            check_idle(200);
            ignored = phy.halts_ignored[0] + phy.halts_ignored[1] + phy.halts_ignored[2] + phy.halts_ignored[3];
            $display("%0d HALT frames went unanswered", ignored);
            if (ignored < 10 * 4)
                fail("fewer unanswered HALT frames than bindings times attempts");
            traffic(60, 0, 10, 64, 256, 64);
            drain(1000);
            check_idle(200);
        end
    endtask

    // ------------------------------------------------------------------------
    // connect_lost
    // ------------------------------------------------------------------------
    // Every CONNECT of one binding is lost. Its requests fail, its HALT
    // reaches a target that never saw the binding, and the next request for
    // the key opens a new binding.
    task run_connect_lost;
        integer count;
        integer tag;
        integer tags [0:2];
        integer target;
        integer failed_before;
        integer bindings_before;
        begin
            power_up;
            configure(10, 20, 2);
            add_targets(8);
            load_host_memory(8192);
            phy.failures_allowed = 1'b1;
            target = phy.find_target(target_keys[0]);
            phy.drop_connects[target] = 1'b1;
            failed_before = completions_by_status[2];

            for (count = 0; count < 3; count = count + 1) begin
                post_to(0, 200 + 300 * count, PAYLOAD_BASE + 64 * count, tag);
                tags[count] = tag;
            end
            doorbell;
            traffic(24, 1, 7, 64, 512, 24);
            drain(1000);
            for (count = 0; count < 3; count = count + 1)
                if (phy.request_status[tags[count]] != 2)
                    fail("a request of the lost binding did not fail with status 2");
            if (completions_by_status[2] - failed_before != 3)
                fail("requests of other keys failed");
            check_idle(0);

            bindings_before = phy.bindings_seen[target];
            phy.failures_allowed = 1'b0;
            for (count = 0; count < 2; count = count + 1)
                post_to(0, 100, PAYLOAD_BASE + 1024, tag);
            doorbell;
            drain(500);
            $display("key %h: %0d bindings seen by the target, %0d after the failed one", target_keys[0],
                     phy.bindings_seen[target], phy.bindings_seen[target] - bindings_before);
            if (phy.bindings_seen[target] == bindings_before)
                fail("the next request did not open a new binding");
            check_idle(0);
        end
    endtask

    // ------------------------------------------------------------------------
    // link_flap
    // ------------------------------------------------------------------------
    // A port enable bit cleared for 1 us takes the port down and up again
    // while contexts on it connect and halt. Then every port goes down and
    // port 0 returns first.
    task run_link_flap;
        integer    port;
        reg [31:0] waiting;
        begin
            power_up;
            configure(10, 30, 4);
            add_targets(200);
            load_host_memory(8192);

            arm_trace;
            sleep_us(20);
            fork
                traffic(300, 0, 200, 64, 128, 256);
                begin
                    sleep_us(60);
                    for (port = 0; port < 4; port = port + 1) begin
                        write_register(CONTROL, 32'h0000_00F1 & ~(32'h10 << port));
                        sleep_us(1);
                        write_register(CONTROL, 32'h0000_00F1);
                        sleep_us(40);
                    end
                end
            join
            drain(1000);
            sleep_us(100);
            read_trace("link_flap_1.txt", 0);
            check_idle(0);

            arm_trace;
            sleep_us(20);
            write_register(CONTROL, 32'h0000_0001);
            sleep_us(5);
            traffic(80, 0, 200, 64, 128, 256);
            sleep_us(20);
            read_register(WAITING_REQUESTS, waiting);
            $display("%0d requests wait with every port down", waiting[11:0]);
            if (waiting[11:0] == 0)
                fail("no request waits while every port is down");
            write_register(CONTROL, 32'h0000_0011);
            sleep_us(30);
            write_register(CONTROL, 32'h0000_00F1);
            drain(1000);
            sleep_us(100);
            read_trace("link_flap_2.txt", trace_count);
            check_idle(0);
        end
    endtask

    // ------------------------------------------------------------------------
    // port_flap
    // ------------------------------------------------------------------------
    // The port enable of each port in turn is cleared and set again by two
    // back-to-back register writes under traffic. For ports 0 and 1 the
    // writes follow the arming of a capture, so they land in its snapshot
    // while the hash pipeline is held.
    task automatic check_flap_records(input integer port, input integer first_record);
        integer     record;
        reg [107:0] value;
        integer     downs;
        integer     ups;
        begin
            downs = 0;
            ups   = 0;
            for (record = first_record; record < trace_count; record = record + 1) begin
                value = trace_records[record];
                if (value[107:103] == 5'h0C && value[70:69] == port) begin
                    if (!value[68])
                        downs = downs + 1;
                    else if (downs > 0)
                        ups = ups + 1;
                end
            end
            $display("port %0d enable cleared for two writes: %0d LINK down and %0d LINK up records", port, downs,
                     ups);
            if (downs != 1 || ups != 1)
                fail("a fall of the port enable is not one LINK down followed by one LINK up");
        end
    endtask

    task run_port_flap;
        integer     port;
        integer     first_record;
        reg [255:0] file_name;
        begin
            power_up;
            configure(10, 30, 4);
            add_targets(200);
            load_host_memory(8192);

            first_record = 0;
            for (port = 0; port < 4; port = port + 1) begin
                if (port >= 2) begin
                    arm_trace;
                    sleep_us(20);
                end
                fork
                    traffic(150, 0, 200, 64, 128, 256);
                    begin
                        sleep_us(40);
                        if (port < 2)
                            arm_trace;
                        write_register(CONTROL, 32'h0000_00F1 & ~(32'h10 << port));
                        write_register(CONTROL, 32'h0000_00F1);
                    end
                join
                drain(1000);
                sleep_us(20);
                file_name = {"port_flap_", 8'h31 + port[7:0], ".txt"};
                read_trace(file_name, first_record);
                check_flap_records(port, first_record);
                first_record = trace_count;
                check_idle(0);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // slow_host
    // ------------------------------------------------------------------------
    task run_slow_host;
        begin
            power_up;
            configure(10, 30, 8);
            add_targets(100);
            load_host_memory(16384);
            bridge.host_paused = 1'b1;
            traffic(1500, 0, 100, 64, 256, 1900);
            for (index = 0; index < 50 && phy.requests_delivered < 1500; index = index + 1)
                sleep_us(20);
            $display("host paused: %0d requests delivered, %0d completions read, %0d outstanding, %0d command words waiting in the chip",
                     phy.requests_delivered, completions, phy.requests_outstanding, bridge.downstream_count(0));
            $display("bridge bus during the pause: %0d edges reading, %0d edges with a refused write",
                     bridge.read_edges, bridge.refused_edges);
            if (phy.requests_delivered < 1500)
                fail("requests not delivered while the host paused");
            bridge.host_paused = 1'b0;
            drain(1000);
            check_idle(100);
        end
    endtask

    // ------------------------------------------------------------------------
    // line_rate
    // ------------------------------------------------------------------------
    task run_line_rate;
        integer port;
        integer start_bytes [0:3];
        realtime start_time;
        real    rate;
        begin
            power_up;
            configure(10, 300, 8);
            add_targets(32);
            load_host_memory(PAYLOAD_BYTES);
            fork
                traffic(600, 0, 32, 4096, 4096, 64);
                begin
                    sleep_us(500);
                    start_time = $realtime;
                    for (port = 0; port < 4; port = port + 1)
                        start_bytes[port] = phy.payload_bytes[port];
                    sdram_a.start_window;
                    sdram_b.start_window;
                    sleep_us(2000);
                    for (port = 0; port < 4; port = port + 1) begin
                        rate = (phy.payload_bytes[port] - start_bytes[port]) / ($realtime - start_time) * 1000.0;
                        $display("port %0d: %0.1f MB/s of payload", port, rate);
                        if (rate < 111.0)
                            fail("port below line rate");
                    end
                    sdram_a.report_window;
                    sdram_b.report_window;
                end
            join
            drain(2000);
            check_idle(100);
        end
    endtask

    // ------------------------------------------------------------------------
    // request_rate
    // ------------------------------------------------------------------------
    // Lookups of the burst keys are the BIND, HIT and WAIT records without
    // the retry bit. The rate is taken between the first and the last.
    task automatic lookup_rate(input integer first_target, input integer targets);
        integer     record;
        integer     target;
        integer     lookups;
        reg [107:0] value;
        reg [4:0]   kind;
        reg [31:0]  first;
        reg [31:0]  last;
        reg         burst_key;
        real        rate;
        begin
            lookups = 0;
            first   = 32'd0;
            last    = 32'd0;
            for (record = 0; record < trace_count; record = record + 1) begin
                value = trace_records[record];
                kind  = value[107:103];
                burst_key = 1'b0;
                for (target = first_target; target < first_target + targets; target = target + 1)
                    if (value[59:28] == target_keys[target])
                        burst_key = 1'b1;
                if (burst_key && (kind == 5'h03 || (kind == 5'h01 || kind == 5'h02) && !value[6])) begin
                    if (lookups == 0)
                        first = value[102:71];
                    last    = value[102:71];
                    lookups = lookups + 1;
                end
            end
            rate = lookups / ((last - first + 1) * 0.02);
            $display("burst: %0d lookups of the burst keys in %0d cycles, %0.1f M lookups a second", lookups,
                     last - first + 1, rate);
            if (lookups != 1024)
                fail("burst lookups missing from the trace");
            if (rate < 10.0)
                fail("burst looked up at less than ten million a second");
        end
    endtask

    task run_request_rate;
        integer  count;
        integer  tag;
        integer  burst_first;
        integer  completed_before;
        realtime start_time;
        realtime burst_time;
        real     rate;
        begin
            power_up;
            configure(10, 100, 8);
            add_targets(4096);
            add_bucket_targets(16, 10'h2AA);
            load_host_memory(8192);

            // one million 128-byte requests a second over 4,096 targets
            fork
                begin
                    for (count = 0; count < 4000; count = count + 1) begin
                        post_random(0, 4096, 128, 128);
                        doorbell;
                        #1000;
                    end
                end
                begin
                    sleep_us(1000);
                    completed_before = completions;
                    start_time       = $realtime;
                    sleep_us(1000);
                    rate = (completions - completed_before) / ($realtime - start_time) * 1000.0;
                    $display("background: %0.3f M completions a second", rate);
                    if (rate < 0.95)
                        fail("request rate below one million a second");

                    // 1,024 requests to one bucket over 16 targets
                    write_register(TRACE_CONTROL, 32'h0001_0000);
                    write_register(TRACE_CONTROL, 32'h0001_0001);
                    sleep_us(20);
                    completed_before = completions;
                    burst_time       = $realtime;
                    for (count = 0; count < 1024; count = count + 1)
                        post_random(4096, 16, 128, 128);
                    doorbell;
                    sleep_us(200);
                    read_trace("request_rate_burst.txt", trace_count);
                    lookup_rate(4096, 16);
                end
            join
            drain(5000);
            $display("burst and background drained %0.1f us after the burst", ($realtime - burst_time) / 1000.0);
            check_idle(100);
        end
    endtask

    // ========================================================================
    // Full-length scenarios
    // ========================================================================

    // ------------------------------------------------------------------------
    // sdram_efficiency
    // ------------------------------------------------------------------------
    localparam [15:0] SDRAM_A_BUSY = 16'h014A;
    localparam [15:0] SDRAM_A_DATA = 16'h014B;
    localparam [15:0] SDRAM_B_BUSY = 16'h0152;
    localparam [15:0] SDRAM_B_DATA = 16'h0153;

    reg host_reading;
    reg host_read_pause;

    initial begin
        host_reading    = 1'b0;
        host_read_pause = 1'b0;
    end

    // 4 KB host memory reads, at most four waiting in the chip
    task host_reader(input integer bytes);
        integer offset;
        begin
            offset = 0;
            while (host_reading) begin
                if (!host_read_pause && memory_reads_sent - memory_reads_received < 4) begin
                    memory_read(PAYLOAD_BASE + offset, 1024);
                    offset = (offset + 4096) % bytes;
                end else
                    #200;
            end
            wait_memory_reads;
        end
    endtask

    // The host reads already waiting in the chip go first, so that the four
    // counters are read within a few microseconds of each other. The time
    // and the model's beat count are taken as each data counter answers.
    task automatic read_sdram_counters(output [31:0] busy_a, output [31:0] data_a, output [31:0] busy_b,
                                       output [31:0] data_b, output real time_a, output real time_b,
                                       output integer beats_a, output integer beats_b);
        begin
            host_read_pause = 1'b1;
            wait_memory_reads;
            read_register(SDRAM_A_BUSY, busy_a);
            read_register(SDRAM_A_DATA, data_a);
            time_a  = $realtime;
            beats_a = sdram_a.data_beats;
            read_register(SDRAM_B_BUSY, busy_b);
            read_register(SDRAM_B_DATA, data_b);
            time_b  = $realtime;
            beats_b = sdram_b.data_beats;
            host_read_pause = 1'b0;
        end
    endtask

    // The counters lag the device by up to 2 us, so the model's count of
    // data beats must agree within 1% over a window of milliseconds.
    task automatic sdram_figures(input [8*8-1:0] name, input [31:0] busy, input [31:0] data, input integer beats,
                                 input real nanoseconds, input real need, output real megabytes);
        real cycles;
        real efficiency;
        begin
            cycles     = nanoseconds / 10.0;
            efficiency = busy == 0 ? 0.0 : 1.0 * data / busy;
            megabytes  = 4.0 * data / nanoseconds * 1000.0;
            $display("%0s: %0d data and %0d busy cycles of %0.0f, data share %0.1f%%, busy share %0.1f%%, efficiency %0.1f%% (need %0.1f%%), %0.1f MB/s",
                     name, data, busy, cycles, 100.0 * data / cycles, 100.0 * busy / cycles, 100.0 * efficiency,
                     100.0 * need, megabytes);
            $display("%0s: the SDRAM model saw %0d data beats", name, beats);
            if (efficiency < need)
                fail("SDRAM efficiency below its need");
            if (beats < 0.99 * data || beats > 1.01 * data)
                fail("SDRAM data counter differs from the SDRAM model by more than 1%");
        end
    endtask

    // Four ports at line rate. With +saturate, host memory reads over the
    // bridge add as much load as the host path can carry.
    task run_sdram_efficiency;
        integer    port;
        integer    start_bytes [0:3];
        integer    beats_a [0:1];
        integer    beats_b [0:1];
        integer    reads_before;
        reg        saturate;
        reg [31:0] busy_a [0:1];
        reg [31:0] data_a [0:1];
        reg [31:0] busy_b [0:1];
        reg [31:0] data_b [0:1];
        real       time_a [0:1];
        real       time_b [0:1];
        realtime   start_time;
        real       nanoseconds;
        real       rate;
        real       rate_a;
        real       rate_b;
        real       need;
        begin
            saturate = $test$plusargs("saturate");
            need     = saturate ? 0.70 : 0.625;
            power_up;
            configure(10, 300, 8);
            add_targets(32);
            load_host_memory(PAYLOAD_BYTES);
            fork
                traffic(600, 0, 32, 4096, 4096, 64);
                begin
                    sleep_us(400);
                    if (saturate) begin
                        host_reading = 1'b1;
                        fork
                            host_reader(PAYLOAD_BYTES);
                        join_none
                    end
                    sleep_us(100);

                    // window of 2 ms between two counter reads
                    read_sdram_counters(busy_a[0], data_a[0], busy_b[0], data_b[0], time_a[0], time_b[0], beats_a[0],
                                        beats_b[0]);
                    start_time   = $realtime;
                    reads_before = memory_reads_received;
                    for (port = 0; port < 4; port = port + 1)
                        start_bytes[port] = phy.payload_bytes[port];
                    sleep_us(2000);
                    nanoseconds = $realtime - start_time;
                    for (port = 0; port < 4; port = port + 1) begin
                        rate = (phy.payload_bytes[port] - start_bytes[port]) / nanoseconds * 1000.0;
                        $display("port %0d: %0.1f MB/s of payload", port, rate);
                        if (rate < 111.0)
                            fail("port below line rate");
                    end
                    rate = 4096.0 * (memory_reads_received - reads_before) / nanoseconds * 1000.0;
                    $display("host memory reads: %0.1f MB/s over the bridge", rate);
                    read_sdram_counters(busy_a[1], data_a[1], busy_b[1], data_b[1], time_a[1], time_b[1], beats_a[1],
                                        beats_b[1]);
                    host_reading = 1'b0;

                    sdram_figures(" SDRAM A", busy_a[1] - busy_a[0], data_a[1] - data_a[0], beats_a[1] - beats_a[0],
                                  time_a[1] - time_a[0], need, rate_a);
                    sdram_figures(" SDRAM B", busy_b[1] - busy_b[0], data_b[1] - data_b[0], beats_b[1] - beats_b[0],
                                  time_b[1] - time_b[0], need, rate_b);
                    $display("SDRAM A and B: %0.1f MB/s in all, against %0.0f MB/s", rate_a + rate_b,
                             saturate ? 560.0 : 500.0);
                    if (saturate && rate_a + rate_b < 560.0)
                        fail("host memory gives less than 560 MB/s under saturation");
                end
            join
            drain(2000);
            wait_memory_reads;
            check_idle(100);
        end
    endtask

    // ------------------------------------------------------------------------
    // bucket_bursts
    // ------------------------------------------------------------------------
    // The specification sets no drain time. A burst must drain before the
    // next one starts, within the limit below, without a rejection.
    localparam BURST_DRAIN_LIMIT_US = 10000;

    integer    burst_tags [0:1023];
    reg        background_on;
    integer    burst_lookups;
    integer    burst_waits;
    integer    burst_retries;
    integer    burst_completions;
    reg [31:0] burst_first_lookup;
    reg [31:0] burst_last_lookup;

    initial background_on = 1'b0;

    // Lookups of the burst keys are the BIND, HIT and WAIT records without
    // the retry bit, retries those with it. Completions are the COMPLETE
    // records of the burst tags.
    task automatic count_burst_records(input integer first_target, input integer targets);
        integer     record;
        integer     target;
        integer     request;
        reg [107:0] value;
        reg [4:0]   kind;
        reg         burst_key;
        begin
            for (record = 0; record < trace_count && record < TRACE_KEPT; record = record + 1) begin
                value = trace_records[record];
                kind  = value[107:103];
                burst_key = 1'b0;
                for (target = first_target; target < first_target + targets; target = target + 1)
                    if (value[59:28] == target_keys[target])
                        burst_key = 1'b1;
                if (burst_key && (kind == 5'h01 || kind == 5'h02) && value[6])
                    burst_retries = burst_retries + 1;
                if (burst_key && (kind == 5'h03 || (kind == 5'h01 || kind == 5'h02) && !value[6])) begin
                    if (burst_lookups == 0)
                        burst_first_lookup = value[102:71];
                    burst_last_lookup = value[102:71];
                    burst_lookups     = burst_lookups + 1;
                    if (kind == 5'h03)
                        burst_waits = burst_waits + 1;
                end
                if (kind == 5'h0A)
                    for (request = 0; request < 1024; request = request + 1)
                        if (value[50:35] == burst_tags[request])
                            burst_completions = burst_completions + 1;
            end
        end
    endtask

    // Reads up to count records of the capture, appended at trace_count,
    // and returns the number that the group carried.
    task automatic read_trace_group(input integer count, output integer returned);
        integer  groups;
        realtime started;
        begin
            groups = trace_groups;
            send({4'h7, 15'd0, count[12:0]});
            started = $realtime;
            while (trace_groups == groups && $realtime - started < response_timeout)
                #100;
            returned = trace_last_group;
            if (trace_groups == groups) begin
                fail("trace read not answered");
                returned = 0;
            end
        end
    endtask

    // The burst is captured whole, in one capture armed before its first
    // post and disarmed once it has drained, and read back while it runs.
    // The next trace read is sent as soon as the header of the one before
    // arrives, so it waits in the command stream and the readback runs at
    // the rate of the host interface whenever records are unread.
    task automatic capture_burst(input integer burst, input integer first_target, input integer targets,
                                 input [31:0] first_cycle, input realtime burst_time);
        integer     count;
        integer     left;
        integer     file;
        integer     record;
        integer     returned;
        integer     previous;
        integer     full_groups;
        reg [31:0]  status;
        reg [31:0]  lost;
        reg [31:0]  written;
        reg [31:0]  peak;
        reg [31:0]  low;
        reg [31:0]  high;
        reg [31:0]  cycle;
        reg [31:0]  drain_cycle;
        reg [31:0]  span;
        reg [31:0]  covered;
        reg         done;
        reg [8*40-1:0] file_name;
        realtime    header_time;
        realtime    group_time;
        realtime    fastest;
        realtime    slowest;
        real        rate;
        begin
            trace_count = 0;
            previous    = 0;
            full_groups = 0;
            fastest     = 0.0;
            slowest     = 0.0;
            header_time = $realtime;
            left        = 1024;
            done        = 1'b0;
            while (!done) begin
                read_trace_group(256, returned);

                // two full groups in turn time the readback itself
                if (returned == 256 && previous == 256) begin
                    group_time = $realtime - header_time;
                    if (full_groups == 0 || group_time < fastest)
                        fastest = group_time;
                    if (full_groups == 0 || group_time > slowest)
                        slowest = group_time;
                    full_groups = full_groups + 1;
                end
                header_time = $realtime;
                previous    = returned;
                if (returned == 0)
                    sleep_us(1);

                left = 0;
                for (count = 0; count < 1024; count = count + 1)
                    if (phy.request_state[burst_tags[count]] == 1)
                        left = left + 1;
                done = left == 0 || $realtime - burst_time > BURST_DRAIN_LIMIT_US * 1000.0;
            end
            drain_cycle = core_cycle;

            // disarm, then read what is left
            write_register(TRACE_CONTROL, TRACE_MASK);
            sleep_us(2);
            read_register(TRACE_STATUS, status);
            read_register(TRACE_LOST, lost);
            read_register(TRACE_WRITTEN, written);
            read_register(TRACE_PEAK, peak);
            returned = 1;
            while (returned != 0)
                read_trace_group(256, returned);
            if (lost != 0 || status[17])
                fail("trace capture lost records or filled");
            if (status[18])
                fail("burst capture ended inside its snapshot");
            if (trace_count != written)
                fail("trace readback count differs from the records written");
            if (trace_count > TRACE_KEPT)
                fail("more trace records than the testbench keeps");

            $sformat(file_name, "bucket_burst_%0d.txt", burst);
            file = $fopen(file_name, "w");
            $fdisplay(file, "# configuration 0x%h", configuration);
            low  = 32'hFFFF_FFFF;
            high = 32'd0;
            for (record = 0; record < trace_count && record < TRACE_KEPT; record = record + 1) begin
                $fdisplay(file, "%h", trace_records[record]);
                cycle = trace_records[record][102:71];
                if (cycle < low)
                    low = cycle;
                if (cycle > high)
                    high = cycle;
            end
            $fclose(file);
            $display("burst %0d capture: %0d records, cycles %0d to %0d, %0.1f to %0.1f us after the first post",
                     burst, trace_count, low, high, $signed(low - first_cycle) * 0.02,
                     $signed(high - first_cycle) * 0.02);
            $display("burst %0d readback: at most %0d of 4096 records held, %0d full groups read in %0.2f to %0.2f us",
                     burst, peak, full_groups, fastest / 1000.0, slowest / 1000.0);

            count_burst_records(first_target, targets);

            // The burst runs from its first post until the host has seen its
            // last completion. The capture is disarmed after that cycle and
            // neither filled nor lost a record, so it covers every cycle from
            // its first record to the drain, also when the last cycles wrote
            // no record.
            span    = drain_cycle - first_cycle + 1;
            covered = (high < low || low > drain_cycle) ? 32'd0
                                                        : drain_cycle - (low > first_cycle ? low : first_cycle) + 1;
            $display("burst %0d: %0d of 1024 completions captured, %0d of %0d cycles from the first post to the drain captured (%0.1f%%)",
                     burst, burst_completions, covered, span, 100.0 * covered / span);
            if (burst_completions != 1024 || covered != span)
                fail("burst not captured whole");

            rate = burst_lookups / ((burst_last_lookup - burst_first_lookup + 1) * 0.02);
            $display("burst %0d: %0d lookups of the burst keys in %0d cycles, %0.1f M lookups a second, %0d joined a wait list, %0d retries captured",
                     burst, burst_lookups, burst_last_lookup - burst_first_lookup + 1, rate, burst_waits, burst_retries);
            $display("burst %0d: drained %0.1f us after its first post, %0d requests left", burst,
                     ($realtime - burst_time) / 1000.0, left);
            if (burst_lookups != 1024)
                fail("burst lookups missing from the trace");
            if (rate < 10.0)
                fail("burst looked up at less than ten million a second");
            if (left > 0)
                fail("burst not drained within its limit");
        end
    endtask

    // One million 128-byte requests a second over 4,096 targets, with four
    // bursts of 1,024 requests on top: 16 targets of bucket 0x2AA twice, 16
    // targets of bucket 0x0F0, and 4 targets of bucket 0x155, which fit in
    // its ways.
    task run_bucket_bursts;
        integer  burst;
        integer  count;
        integer  tag;
        integer  target;
        integer  offset;
        integer  first_target;
        integer  targets;
        integer  completed_before;
        integer  posted_before;
        realtime start_time;
        realtime burst_time;
        reg [31:0] burst_cycle;
        real     rate;
        begin
            power_up;
            configure(10, 100, 8);
            add_targets(4096);
            add_bucket_targets(16, 10'h2AA);
            add_bucket_targets(16, 10'h0F0);
            add_bucket_targets(4, 10'h155);
            load_host_memory(8192);

            background_on = 1'b1;
            fork
                while (background_on) begin
                    post_random(0, 4096, 128, 128);
                    doorbell;
                    #1000;
                end
                begin
                    sleep_us(1000);
                    completed_before = completions;
                    start_time       = $realtime;
                    sleep_us(1000);
                    rate = (completions - completed_before) / ($realtime - start_time) * 1000.0;
                    $display("background: %0.3f M completions a second", rate);
                    if (rate < 0.95)
                        fail("request rate below one million a second");

                    completed_before = completions;
                    posted_before    = posted;
                    start_time       = $realtime;
                    for (burst = 1; burst <= 4; burst = burst + 1) begin
                        first_target = burst <= 2 ? 4096 : burst == 3 ? 4112 : 4128;
                        targets      = burst <= 3 ? 16 : 4;
                        burst_lookups     = 0;
                        burst_waits       = 0;
                        burst_retries     = 0;
                        burst_completions = 0;
                        arm_trace;
                        sleep_us(20);
                        burst_time  = $realtime;
                        burst_cycle = core_cycle;
                        $display("burst %0d: bucket %h, %0d targets", burst, bucket_of(target_keys[first_target]),
                                 targets);
                        for (count = 0; count < 1024; count = count + 1) begin
                            random(targets, target);
                            random(496, offset);
                            post_to(first_target + target, 128, PAYLOAD_BASE + offset * 16, tag);
                            burst_tags[count] = tag;
                        end
                        doorbell;
                        capture_burst(burst, first_target, targets, burst_cycle, burst_time);
                    end
                    rate = (completions - completed_before - 4096) / ($realtime - start_time) * 1000.0;
                    $display("background during the bursts: %0.3f M completions a second, %0d posted", rate,
                             posted - posted_before - 4096);
                    if (rate < 0.95)
                        fail("request rate below one million a second during the bursts");
                    background_on = 1'b0;
                end
            join
            drain(2000);
            check_idle(100);
        end
    endtask

    // ------------------------------------------------------------------------
    // link_loss_full
    // ------------------------------------------------------------------------
    // The store is filled with 2,048 requests while every reply is held
    // back for 800 us, which covers the 530 us that the posts take. At the
    // loss the pool is empty, no request has completed, and the contexts
    // bound first have been ACTIVE for about 60 us.
    localparam real FILL_REPLY_DELAY = 800000.0;
    localparam      FILL_RETRANSMIT  = 1000;

    integer    loss_ports     [0:3];
    integer    loss_detectors [0:3];
    reg [31:0] loss_cycles    [0:3];
    integer    loss_total;
    integer    queue_counts   [0:511];
    integer    context_ports  [0:511];
    integer    moving_context [0:2047];
    integer    moving_left    [0:2047];
    integer    moving_loss    [0:2047];
    reg [31:0] loss_link_cycle   [0:3];
    reg [31:0] loss_last_cycle   [0:3];
    reg [2:0]  loss_cause        [0:3];
    reg        loss_link_seen    [0:3];
    integer    loss_migrations   [0:3];
    integer    loss_moves        [0:3];
    integer    loss_expected     [0:3];
    integer    loss_halting_frees[0:3];

    // Records are taken in the order of the model's replay: by cycle, then
    // binding, queue and port group, then file order.
    integer record_order [0:16383];

    function [33:0] record_rank(input integer record);
        reg [4:0] kind;
        begin
            kind        = trace_records[record][107:103];
            record_rank = {trace_records[record][102:71],
                           kind >= 5'h08 && kind <= 5'h0B ? 2'd1 : kind >= 5'h0C && kind <= 5'h0E ? 2'd2 : 2'd0};
        end
    endfunction

    task automatic order_records;
        integer record;
        integer position;
        begin
            for (record = 0; record < trace_count && record < 16384; record = record + 1) begin
                position = record;
                while (position > 0 && record_rank(record_order[position - 1]) > record_rank(record)) begin
                    record_order[position] = record_order[position - 1];
                    position = position - 1;
                end
                record_order[position] = record;
            end
        end
    endtask

    integer fill_completions;
    integer fill_data_frames;

    task automatic fill_store(output realtime loss_time);
        integer    port;
        integer    tries;
        reg [31:0] credits;
        realtime   started;
        begin
            fill_completions = completions;
            fill_data_frames = 0;
            for (port = 0; port < 4; port = port + 1)
                fill_data_frames = fill_data_frames + phy.data_frames_in[port];
            for (port = 0; port < 4; port = port + 1)
                phy.ack_delay[port] = FILL_REPLY_DELAY;
            configure(10, FILL_RETRANSMIT, 3);
            traffic_gap = 0;
            started     = $realtime;
            fork
                traffic(2048, 0, contexts + 44, 64, 128, 2048);
            join_none
            sleep_us(400);
            credits = 32'd1;
            for (tries = 0; tries < 60 && credits[11:0] != 12'd0; tries = tries + 1) begin
                read_register(CREDITS, credits);
                if (credits[11:0] != 12'd0)
                    sleep_us(5);
            end
            wait (!traffic_busy);
            loss_time = started + FILL_REPLY_DELAY + 60000.0;
            $display("store filled %0.1f us after the first post", ($realtime - started) / 1000.0);
            if (credits[11:0] != 12'd0)
                fail("the store did not fill");
            if ($realtime > loss_time - 40000.0)
                fail("the store filled too late for the reply delay");
        end
    endtask

    // CREDITS and FREE_CONTEXTS are read just before the loss, and no
    // COMPLETE or FREE may fall between the reads and the loss.
    task automatic check_full(output [31:0] read_cycle);
        reg [31:0] credits;
        reg [31:0] free;
        integer    port;
        integer    data_frames;
        begin
            read_cycle = core_cycle;
            read_register(CREDITS, credits);
            read_register(FREE_CONTEXTS, free);
            data_frames = -fill_data_frames;
            for (port = 0; port < 4; port = port + 1)
                data_frames = data_frames + phy.data_frames_in[port];
            $display("at the loss: %0d descriptors in use, %0d contexts free, %0d DATA frames sent, %0d requests completed",
                     2048 - credits[11:0], free[9:0], data_frames, completions - fill_completions);
            if (credits[11:0] != 12'd0)
                fail("store not full at the loss");
            if (free[9:0] != 10'd0)
                fail("pool not empty at the loss");
        end
    endtask

    task add_loss(input integer port, input integer detector);
        begin
            loss_ports[loss_total]     = port;
            loss_detectors[loss_total] = detector;
            loss_cycles[loss_total]    = core_cycle;
            loss_total                 = loss_total + 1;
            phy.set_link_mode(port, detector);
        end
    endtask

    // Every MIGRATE of a lost port takes over the queue count of its old
    // context, as last given by SNAP_QUEUE, ENQUEUE or COMPLETE, and the
    // MOVE records must then follow in migration order until that count is
    // used up. With return_port set, no port was live, and the bound runs
    // from the LINK record of the port that returns. No binding record is
    // written during a snapshot and the live state changes only when LINK
    // commits, so for a loss inside a snapshot the 2 us detection bound
    // runs from SNAP_END.
    task automatic account_losses(input [31:0] read_cycle, input integer return_port, input snapshot_loss);
        integer     record;
        integer     loss;
        integer     owner;
        integer     head;
        integer     tail;
        integer     old_context;
        integer     new_context;
        integer     changes;
        integer     context_index;
        integer     left;
        reg [107:0] value;
        reg [4:0]   kind;
        reg [31:0]  stamp;
        reg [31:0]  return_cycle;
        reg [31:0]  last_cycle;
        reg [31:0]  snapshot_begin;
        reg [31:0]  snapshot_end;
        reg         return_seen;
        reg [31:0]  detect_from;
        reg [31:0]  walk_stamp;
        reg [8:0]   walk_context;
        integer     walk_index;
        reg [31:0]  last_move_stamp;
        reg [31:0]  last_move_presented;
        begin
            walk_stamp          = 32'd0;
            walk_context        = 9'd0;
            walk_index          = -1;
            last_move_stamp     = 32'd0;
            last_move_presented = 32'd0;
            head           = 0;
            tail           = 0;
            changes        = 0;
            return_seen    = 1'b0;
            return_cycle   = 32'd0;
            snapshot_begin = 32'd0;
            snapshot_end   = 32'd0;
            for (loss = 0; loss < loss_total; loss = loss + 1) begin
                loss_link_seen[loss]     = 1'b0;
                loss_link_cycle[loss]    = 32'd0;
                loss_last_cycle[loss]    = loss_cycles[loss];
                loss_cause[loss]         = 3'd7;
                loss_migrations[loss]    = 0;
                loss_moves[loss]         = 0;
                loss_expected[loss]      = 0;
                loss_halting_frees[loss] = 0;
            end
            for (context_index = 0; context_index < 512; context_index = context_index + 1) begin
                queue_counts[context_index]  = 0;
                context_ports[context_index] = -1;
            end

            order_records;
            for (record = 0; record < trace_count; record = record + 1) begin
                value = trace_records[record_order[record]];
                kind  = value[107:103];
                stamp = value[102:71];
                if ((kind == 5'h0A || kind == 5'h06) && stamp >= read_cycle && stamp < loss_cycles[0])
                    changes = changes + 1;
                case (kind)
                    5'h10: begin
                        snapshot_begin = stamp;
                        if (value[30:22] != 9'd0)
                            fail("the snapshot shows free contexts");
                    end
                    5'h16: snapshot_end = stamp;
                    5'h13: context_ports[value[70:62]] = value[29:28];
                    5'h01: context_ports[value[27:19]] = value[18:17];
                    5'h14: queue_counts[value[70:62]] = value[61:50];
                    5'h08: queue_counts[value[59:51]] = value[50:39];
                    5'h0A: queue_counts[value[59:51]] = value[30:19];
                    5'h0C: begin
                        for (loss = 0; loss < loss_total; loss = loss + 1)
                            if (!value[68] && value[70:69] == loss_ports[loss] && !loss_link_seen[loss] &&
                                stamp >= loss_cycles[loss]) begin
                                loss_link_seen[loss]  = 1'b1;
                                loss_link_cycle[loss] = stamp;
                                loss_cause[loss]      = value[67:65];
                            end
                        if (value[68] && value[70:69] == return_port && !return_seen) begin
                            return_seen  = 1'b1;
                            return_cycle = stamp;
                        end
                    end
                    5'h07: begin
                        owner = -1;
                        for (loss = 0; loss < loss_total; loss = loss + 1)
                            if (loss_link_seen[loss] && loss_ports[loss] == value[10:9])
                                owner = loss;
                        old_context = value[70:62];
                        new_context = value[61:53];
                        if (owner < 0)
                            fail("MIGRATE from a port that was not lost");
                        else begin
                            loss_migrations[owner] = loss_migrations[owner] + 1;
                            loss_expected[owner]   = loss_expected[owner] + queue_counts[old_context];
                            if (stamp > loss_last_cycle[owner])
                                loss_last_cycle[owner] = stamp;
                            if (queue_counts[old_context] > 0 && tail < 2048) begin
                                moving_context[tail] = old_context;
                                moving_left[tail]    = queue_counts[old_context];
                                moving_loss[tail]    = owner;
                                tail                 = tail + 1;
                            end
                        end
                        if (new_context != old_context) begin
                            queue_counts[new_context] = queue_counts[new_context] + queue_counts[old_context];
                            queue_counts[old_context] = 0;
                        end
                        context_ports[old_context] = -1;
                        context_ports[new_context] = value[20:19];
                    end
                    5'h06: begin
                        context_ports[value[70:62]] = -1;
                        owner = -1;
                        for (loss = 0; loss < loss_total; loss = loss + 1)
                            if (loss_link_seen[loss])
                                owner = loss;
                        if (value[61:60] == 2'd2 && owner >= 0) begin
                            loss_halting_frees[owner] = loss_halting_frees[owner] + 1;
                            if (stamp > loss_last_cycle[owner])
                                loss_last_cycle[owner] = stamp;
                        end
                    end
                    5'h09: begin
                        while (head < tail && moving_left[head] == 0)
                            head = head + 1;
                        if (head == tail || moving_context[head] != value[59:51])
                            fail("MOVE record that no migration accounts for");
                        else begin
                            moving_left[head] = moving_left[head] - 1;
                            owner = moving_loss[head];
                            loss_moves[owner] = loss_moves[owner] + 1;
                            move_walk_step(stamp, value[59:51], walk_stamp, walk_context, walk_index);
                            if (stamp + 2 + walk_index > loss_last_cycle[owner])
                                loss_last_cycle[owner] = stamp + 2 + walk_index;
                            if (stamp + 2 + walk_index > last_move_presented) begin
                                last_move_stamp     = stamp;
                                last_move_presented = stamp + 2 + walk_index;
                            end
                        end
                    end
                    default: ;
                endcase
            end

            while (head < tail && moving_left[head] == 0)
                head = head + 1;
            if (head < tail) begin
                $display("TEST FAILED: %0d requests of context %0d never moved", moving_left[head], moving_context[head]);
                failures = failures + 1;
            end
            if (changes > 0)
                fail("a request completed or a context was freed between the check and the loss");
            check_move_presented(loss_cycles[0], last_move_stamp, last_move_presented);

            last_cycle = 32'd0;
            for (loss = 0; loss < loss_total; loss = loss + 1) begin
                $display("loss %0d, kind %0d on port %0d: LINK cause %0d after %0.2f us, %0d migrations, %0d of %0d queued requests moved, %0d HALTING freed, last after %0.2f us",
                         loss + 1, loss_detectors[loss], loss_ports[loss], loss_cause[loss],
                         (loss_link_cycle[loss] - loss_cycles[loss]) * 0.02, loss_migrations[loss], loss_moves[loss],
                         loss_expected[loss], loss_halting_frees[loss],
                         (loss_last_cycle[loss] - loss_cycles[loss]) * 0.02);
                if (loss_last_cycle[loss] > last_cycle)
                    last_cycle = loss_last_cycle[loss];
                if (!loss_link_seen[loss])
                    fail("no LINK record for the loss");
                else begin
                    if (loss_cause[loss] != (loss_detectors[loss] <= 2 ? 0 : loss_detectors[loss] - 2))
                        fail("LINK cause does not name the detector");
                    detect_from = loss_cycles[loss];
                    if (snapshot_loss && snapshot_end > detect_from)
                        detect_from = snapshot_end;
                    if (loss_link_cycle[loss] > detect_from + 100)
                        fail("loss detected later than 2 us");
                    if (return_port < 0 && loss_last_cycle[loss] - loss_cycles[loss] > 5000)
                        fail("migration ended later than 100 us after the loss");
                    if (loss_migrations[loss] == 0 || loss_moves[loss] == 0)
                        fail("no context or request moved");
                    if (loss_moves[loss] != loss_expected[loss])
                        fail("moved requests differ from the queue counts of the migrated contexts");
                end
            end
            // no context may stay bound to a port that is still down
            for (loss = 0; loss < loss_total; loss = loss + 1)
                if (loss_ports[loss] != return_port) begin
                    left = 0;
                    for (context_index = 0; context_index < 512; context_index = context_index + 1)
                        if (context_ports[context_index] == loss_ports[loss])
                            left = left + 1;
                    if (left > 0) begin
                        $display("TEST FAILED: %0d contexts still bound to lost port %0d at the end of the capture",
                                 left, loss_ports[loss]);
                        failures = failures + 1;
                    end
                end

            if (return_port >= 0) begin
                $display("port %0d back: LINK up %0.2f us after the first loss, last move %0.2f us after it",
                         return_port, (return_cycle - loss_cycles[0]) * 0.02, (last_cycle - return_cycle) * 0.02);
                if (!return_seen)
                    fail("no LINK record of the returning port");
                else if (last_cycle < return_cycle || last_cycle - return_cycle > 5000)
                    fail("migration ended later than 100 us after a port returned");
            end
            if (snapshot_loss) begin
                $display("snapshot of %0.2f us, loss %0.2f us after its start, LINK %0.2f us after its end",
                         (snapshot_end - snapshot_begin) * 0.02, (loss_cycles[0] - snapshot_begin) * 0.02,
                         (loss_link_cycle[0] - snapshot_end) * 0.02);
                if (loss_cycles[0] <= snapshot_begin || loss_cycles[0] >= snapshot_end)
                    fail("the loss did not fall inside the snapshot");
            end
        end
    endtask

    // Replies go out at once again, the lost ports come back and every
    // request must complete. The retransmit time is cut to 100 us before the
    // idle check, but a HALT lost with its port keeps the deadline it was
    // sent with, so the check waits one fill retransmit time more. Contexts
    // stay on the port they migrated to, and one port carries 128-byte
    // requests at about 0.6 M/s, so a full store can take 3.5 ms to drain.
    task automatic restore_ports;
        integer port;
        begin
            for (port = 0; port < 4; port = port + 1)
                phy.ack_delay[port] = 0.0;
            for (port = 0; port < 4; port = port + 1)
                if (phy.link_mode[port] != 0)
                    phy.set_link_mode(port, 0);
            for (port = 0; port < 4; port = port + 1)
                wait_port_live(port, 400);
            drain(8000);
            configure(10, 100, 3);
            check_idle(FILL_RETRANSMIT + 460);
        end
    endtask

    // +loss_case: kinds (one loss of each kind), sequence (two ports, the
    // second 5 us after the first), all_ports (every port lost, port 0
    // back after 20 us) or snapshot (a loss 4 us into the snapshot).
    task run_link_loss_full;
        reg [8*16-1:0]  loss_case;
        reg [8*32-1:0]  file_name;
        reg [31:0]      read_cycle;
        realtime        loss_time;
        integer         run;
        integer         runs;
        integer         port;
        begin
            if (!$value$plusargs("loss_case=%s", loss_case))
                loss_case = "kinds";
            runs = loss_case == "kinds" ? 4 : 1;
            power_up;
            configure(10, FILL_RETRANSMIT, 3);
            add_targets(contexts + 44);
            load_host_memory(16384);

            for (run = 1; run <= runs; run = run + 1) begin
                loss_total = 0;
                fill_store(loss_time);
                if (loss_case != "snapshot") begin
                    arm_trace;
                    sleep_us(20);
                end
                while ($realtime < loss_time - 4000.0)
                    #100;
                check_full(read_cycle);
                if (loss_case == "snapshot") begin
                    arm_trace;
                    sleep_us(4);
                end

                if (loss_case == "kinds") begin
                    add_loss(run - 1, run);
                    sleep_us(110);
                end else if (loss_case == "sequence") begin
                    add_loss(1, 4);
                    sleep_us(5);
                    add_loss(3, 2);
                    sleep_us(110);
                end else if (loss_case == "all_ports") begin
                    for (port = 0; port < 4; port = port + 1)
                        add_loss(port, port + 1);
                    sleep_us(20);
                    phy.set_link_mode(0, 0);
                    wait_port_live(0, 400);
                    sleep_us(80);
                end else begin
                    add_loss(2, 3);
                    sleep_us(110);
                end

                if (loss_case == "kinds")
                    file_name = {"link_loss_full_", 8'h30 + run[7:0], ".txt"};
                else if (loss_case == "sequence")
                    file_name = "link_loss_sequence.txt";
                else if (loss_case == "all_ports")
                    file_name = "link_loss_all_ports.txt";
                else
                    file_name = "link_loss_snapshot.txt";
                read_trace(file_name, 0);
                report_trace_losses;
                account_losses(read_cycle, loss_case == "all_ports" ? 0 : -1, loss_case == "snapshot");
                restore_ports;
            end
        end
    endtask

    // ========================================================================
    // Cases at the full context count
    // ========================================================================

    // ------------------------------------------------------------------------
    // link_loss_worst
    // ------------------------------------------------------------------------
    // Ports 1 to 3 are down while the store fills, so every context binds on
    // port 0. The requests go to exactly as many keys as there are contexts,
    // in turn, so every descriptor sits in a context queue. Port 1 returns,
    // then port 0 is lost and every context and request moves to port 1.
    task automatic wait_live_ports(input [3:0] live, input integer limit_us);
        reg [31:0] value;
        integer    waited;
        begin
            waited = 0;
            read_register(STATUS, value);
            while (value[7:4] != live && waited < limit_us) begin
                sleep_us(5);
                waited = waited + 5;
                read_register(STATUS, value);
            end
            if (value[7:4] != live)
                fail("live ports differ from the expected set");
        end
    endtask

    task run_link_loss_worst;
        integer     port;
        integer     count;
        integer     tag;
        integer     offset;
        integer     record;
        integer     bound;
        reg [31:0]  read_cycle;
        reg [31:0]  credits;
        reg [31:0]  free;
        reg [107:0] value;
        realtime    started;
        realtime    loss_time;
        begin
            power_up;
            configure(10, FILL_RETRANSMIT, 3);
            add_targets(contexts);
            load_host_memory(16384);
            for (port = 1; port < 4; port = port + 1)
                phy.set_link_mode(port, 3);
            wait_live_ports(4'b0001, 100);

            // fill the store with every reply held back
            loss_total       = 0;
            fill_completions = completions;
            fill_data_frames = 0;
            for (port = 0; port < 4; port = port + 1) begin
                fill_data_frames    = fill_data_frames + phy.data_frames_in[port];
                phy.ack_delay[port] = FILL_REPLY_DELAY;
            end
            started = $realtime;
            for (count = 0; count < 2048; count = count + 1) begin
                random(1016, offset);
                post_to(count % contexts, 128, PAYLOAD_BASE + offset * 16, tag);
                if (count % 8 == 7)
                    doorbell;
            end
            credits = 32'd1;
            while (credits[11:0] != 12'd0 && $realtime - started < 600000.0) begin
                sleep_us(10);
                read_register(CREDITS, credits);
            end
            read_register(FREE_CONTEXTS, free);
            $display("store filled %0.1f us after the first post", ($realtime - started) / 1000.0);
            if (credits[11:0] != 12'd0 || free[9:0] != 10'd0)
                fail("store not full or pool not empty before the port returned");

            // port 1 back, then port 0 lost with its clock stopped
            loss_time = started + FILL_REPLY_DELAY + 60000.0;
            while ($realtime < loss_time - 100000.0)
                #100;
            phy.set_link_mode(1, 0);
            wait_live_ports(4'b0011, 60);
            arm_trace;
            sleep_us(20);
            while ($realtime < loss_time - 4000.0)
                #100;
            check_full(read_cycle);
            add_loss(0, 1);
            sleep_us(150);
            read_trace("link_loss_worst.txt", 0);
            report_trace_losses;

            // every context bound on port 0 at the snapshot
            bound = -1;
            for (record = 0; record < trace_count && record < 16384; record = record + 1) begin
                value = trace_records[record];
                if (value[107:103] == 5'h10)
                    bound = value[39:31];
            end
            $display("worst loss: %0d contexts bound on port 0 with %0d descriptors in use, %0d contexts free", bound,
                     2048 - credits[11:0], free[9:0]);
            if (bound != contexts)
                fail("not every context was bound on the lost port");
            account_losses(read_cycle, -1, 0);
            restore_ports;
        end
    endtask

    // ------------------------------------------------------------------------
    // Migration records in the trace
    // ------------------------------------------------------------------------
    // The MOVE records of one walk share the stamp of the MOVE command and are
    // presented one a cycle from two cycles after it, so record k of a walk
    // is presented at its stamp plus 2 + k.
    task automatic move_walk_step(input [31:0] stamp, input [8:0] old_context, inout [31:0] walk_stamp,
                                  inout [8:0] walk_context, inout integer walk_index);
        begin
            if (walk_index >= 0 && stamp == walk_stamp && old_context == walk_context)
                walk_index = walk_index + 1;
            else begin
                walk_stamp   = stamp;
                walk_context = old_context;
                walk_index   = 0;
            end
        end
    endtask

`ifndef NETLIST
    // Records that the trace unit drops, by group from the start of a
    // capture, and the cycle in which the queues present its last MOVE.
    integer    trace_lost_binding;
    integer    trace_lost_queue;
    integer    trace_lost_port;
    integer    trace_lost_snapshot;
    integer    trace_lost_migration;
    reg [31:0] trace_last_move;

    initial begin
        trace_lost_binding   = 0;
        trace_lost_queue     = 0;
        trace_lost_port      = 0;
        trace_lost_snapshot  = 0;
        trace_lost_migration = 0;
        trace_last_move      = 32'd0;
    end

    always @(posedge dut.core_clock) begin : trace_loss_probe
        integer   source;
        reg [4:0] kind;
        if (dut.engine.trace.start) begin
            trace_lost_binding   = 0;
            trace_lost_queue     = 0;
            trace_lost_port      = 0;
            trace_lost_snapshot  = 0;
            trace_lost_migration = 0;
            trace_last_move      = 32'd0;
        end
        for (source = 0; source < 7; source = source + 1)
            if (dut.engine.trace.lost_now[source]) begin
                kind = dut.engine.trace.source_kind[5 * source +: 5];
                if (kind >= 5'h01 && kind <= 5'h07 || kind == 5'h0F)
                    trace_lost_binding = trace_lost_binding + 1;
                else if (kind >= 5'h08 && kind <= 5'h0B)
                    trace_lost_queue = trace_lost_queue + 1;
                else if (kind >= 5'h0C && kind <= 5'h0E)
                    trace_lost_port = trace_lost_port + 1;
                else
                    trace_lost_snapshot = trace_lost_snapshot + 1;
                if (kind == 5'h07 || kind == 5'h09 || kind == 5'h0C
                    || kind == 5'h06 && source == 0 && dut.engine.binding_trace_record[61:60] == 2'd2)
                    trace_lost_migration = trace_lost_migration + 1;
            end
        if (dut.engine.trace.accepting && dut.engine.queue_trace_valid
            && dut.engine.queue_trace_record[107:103] == 5'h09)
            trace_last_move = dut.engine.cycle;
    end
`endif

    // A capture of a link loss fails when it lost a LINK, MIGRATE or MOVE
    // record, or a FREE of a context HALTING on a lost port.
    task automatic report_trace_losses;
        reg [31:0] lost;
        begin
            read_register(TRACE_LOST, lost);
`ifndef NETLIST
            $display("trace lost by group: binding %0d, queue %0d, port %0d, snapshot %0d; migration records lost %0d",
                     trace_lost_binding, trace_lost_queue, trace_lost_port, trace_lost_snapshot,
                     trace_lost_migration);
            if (trace_lost_binding + trace_lost_queue + trace_lost_port + trace_lost_snapshot != lost)
                fail("records lost by group differ from TRACE_LOST");
            if (trace_lost_migration != 0)
                fail("the capture lost a LINK, MIGRATE, MOVE or FREE record of a link loss");
`else
            $display("trace lost: %0d records, not split by group in the netlist", lost);
`endif
        end
    endtask

    task automatic check_move_presented(input [31:0] loss_cycle, input [31:0] stamp, input [31:0] presented);
        begin
            $display("last MOVE stamped %0.2f us after the first loss, presented %0.2f us after it",
                     (stamp - loss_cycle) * 0.02, (presented - loss_cycle) * 0.02);
`ifndef NETLIST
            if (presented != trace_last_move)
                $display("TEST FAILED: last MOVE derived at cycle %0d, presented at cycle %0d", presented,
                         trace_last_move);
            if (presented != trace_last_move)
                failures = failures + 1;
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // link_loss_worst_context
    // ------------------------------------------------------------------------
    // Ports 1 to 3 are down, so every context binds on port 0. Every key but
    // the last takes one request that completes at once, and its context
    // stays bound with an empty queue under a long idle time. The last key
    // then takes the whole store with every reply held, so one context holds
    // 2,048 requests and every other context none when port 1 returns and
    // port 0 is lost. Its queue is the last one walked.
    localparam WORST_CONTEXT_IDLE_US = 3000;

    task run_link_loss_worst_context;
        integer     port;
        integer     count;
        integer     tag;
        integer     offset;
        integer     record;
        integer     bound;
        integer     deep_context;
        integer     deep_count;
        integer     other_queues;
        reg [31:0]  read_cycle;
        reg [31:0]  credits;
        reg [31:0]  free;
        reg [107:0] value;
        realtime    started;
        realtime    loss_time;
        begin
            power_up;
            configure(WORST_CONTEXT_IDLE_US, FILL_RETRANSMIT, 3);
            add_targets(contexts);
            load_host_memory(16384);
            for (port = 1; port < 4; port = port + 1)
                phy.set_link_mode(port, 3);
            wait_live_ports(4'b0001, 100);

            // every context but one bound and empty
            for (count = 0; count < contexts - 1; count = count + 1) begin
                random(1016, offset);
                post_to(count, 128, PAYLOAD_BASE + offset * 16, tag);
                if (count % 8 == 7 || count == contexts - 2)
                    doorbell;
            end
            drain(3000);
            read_register(FREE_CONTEXTS, free);
            if (free[9:0] != 10'd1)
                fail("the other contexts are not all bound");

            // the whole store to the last key, every reply held back
            loss_total       = 0;
            fill_completions = completions;
            fill_data_frames = 0;
            for (port = 0; port < 4; port = port + 1) begin
                fill_data_frames    = fill_data_frames + phy.data_frames_in[port];
                phy.ack_delay[port] = FILL_REPLY_DELAY;
            end
            started = $realtime;
            for (count = 0; count < 2048; count = count + 1) begin
                random(1016, offset);
                post_to(contexts - 1, 128, PAYLOAD_BASE + offset * 16, tag);
                if (count % 8 == 7)
                    doorbell;
            end
            credits = 32'd1;
            while (credits[11:0] != 12'd0 && $realtime - started < 600000.0) begin
                sleep_us(10);
                read_register(CREDITS, credits);
            end
            read_register(FREE_CONTEXTS, free);
            $display("store filled %0.1f us after the first post", ($realtime - started) / 1000.0);
            if (credits[11:0] != 12'd0 || free[9:0] != 10'd0)
                fail("store not full or pool not empty before the port returned");

            // port 1 back, then port 0 lost with its clock stopped
            loss_time = started + FILL_REPLY_DELAY + 60000.0;
            while ($realtime < loss_time - 100000.0)
                #100;
            phy.set_link_mode(1, 0);
            wait_live_ports(4'b0011, 60);
            arm_trace;
            sleep_us(20);
            while ($realtime < loss_time - 4000.0)
                #100;
            check_full(read_cycle);
            add_loss(0, 1);
            sleep_us(150);
            read_trace("link_loss_worst_context.txt", 0);
            report_trace_losses;

            // the snapshot: every context on port 0, one queue holding the store
            bound        = -1;
            deep_context = -1;
            deep_count   = 0;
            other_queues = 0;
            for (record = 0; record < trace_count && record < 16384; record = record + 1) begin
                value = trace_records[record];
                if (value[107:103] == 5'h10)
                    bound = value[39:31];
                if (value[107:103] == 5'h14) begin
                    if (value[61:50] > deep_count) begin
                        other_queues = other_queues + deep_count;
                        deep_context = value[70:62];
                        deep_count   = value[61:50];
                    end else
                        other_queues = other_queues + value[61:50];
                end
            end
            $display("worst context: context %0d holds %0d requests, the other %0d contexts on port 0 hold %0d",
                     deep_context, deep_count, bound - 1, other_queues);
            if (bound != contexts)
                fail("not every context was bound on the lost port");
            if (deep_count != 2048 || other_queues != 0)
                fail("one context does not hold the whole store");
            account_losses(read_cycle, -1, 0);
            restore_ports;
        end
    endtask

    // ------------------------------------------------------------------------
    // halt_storm
    // ------------------------------------------------------------------------
    // One request to each of as many keys as there are contexts, so every
    // context binds. Each port sends its CONNECT and DATA frames one after
    // another, which spreads the completions over about 160 us, so the idle
    // time of 200 us lets all of them go idle within one idle time. Every
    // context must send HALT, be freed on its HALT_ACK, and the pool must
    // refill.
    localparam HALT_STORM_IDLE_US = 200;

    task run_halt_storm;
        integer     count;
        integer     tag;
        integer     port;
        integer     halts_before;
        integer     halts;
        integer     record;
        integer     binds;
        integer     releases;
        integer     aborts;
        integer     frees;
        reg [31:0]  free;
        reg [31:0]  first_release;
        reg [31:0]  last_release;
        reg [107:0] value;
        realtime    started;
        realtime    posted_time;
        begin
            power_up;
            configure(HALT_STORM_IDLE_US, 100, 3);
            add_targets(contexts);
            load_host_memory(8192);
            arm_trace;
            sleep_us(20);

            halts_before = 0;
            for (port = 0; port < 4; port = port + 1)
                halts_before = halts_before + phy.halts_in[port];
            started = $realtime;
            for (count = 0; count < contexts; count = count + 1) begin
                post_to(count, 128, PAYLOAD_BASE + (count % 64) * 128, tag);
                if (count % 8 == 7)
                    doorbell;
            end
            doorbell;

            // the pool empties before the first context can go idle
            free = 32'd1;
            while (free[9:0] != 10'd0 && $realtime - started < HALT_STORM_IDLE_US * 1000.0) begin
                sleep_us(1);
                read_register(FREE_CONTEXTS, free);
            end
            posted_time = $realtime;
            if (free[9:0] != 10'd0)
                fail("not every context was bound within one idle time");
            while (free[9:0] != contexts && $realtime - posted_time < 1000000.0) begin
                sleep_us(5);
                read_register(FREE_CONTEXTS, free);
            end
            read_trace("halt_storm.txt", 0);

            halts = -halts_before;
            for (port = 0; port < 4; port = port + 1)
                halts = halts + phy.halts_in[port];
            binds         = 0;
            releases      = 0;
            aborts        = 0;
            frees         = 0;
            first_release = 32'hFFFF_FFFF;
            last_release  = 32'd0;
            for (record = 0; record < trace_count && record < 16384; record = record + 1) begin
                value = trace_records[record];
                case (value[107:103])
                    5'h01: binds = binds + 1;
                    5'h04: begin
                        releases = releases + 1;
                        if (value[102:71] < first_release)
                            first_release = value[102:71];
                        if (value[102:71] > last_release)
                            last_release = value[102:71];
                    end
                    5'h05: aborts = aborts + 1;
                    5'h06: if (value[61:60] == 2'd0) frees = frees + 1;
                    default: ;
                endcase
            end
            $display("halt storm: %0d contexts bound, %0d HALT frames, %0d RELEASE and %0d FREE records, pool refilled %0.1f us after it emptied",
                     binds, halts, releases, frees, ($realtime - posted_time) / 1000.0);
            $display("halt storm: releases within %0.2f us of each other, idle time %0d us, %0d aborted",
                     (last_release - first_release) * 0.02, HALT_STORM_IDLE_US, aborts);
            if (binds != contexts || releases != contexts || frees != contexts)
                fail("not every context was bound, released and freed once");
            if (halts < contexts)
                fail("fewer HALT frames than contexts");
            if (last_release - first_release >= HALT_STORM_IDLE_US * 50)
                fail("the releases spread over more than one idle time");
            if (free[9:0] != contexts)
                fail("the pool did not refill");
            drain(1000);
            check_idle(100);
        end
    endtask

    // ------------------------------------------------------------------------
    // bridge_read_stall
    // ------------------------------------------------------------------------
    // Long host memory reads keep the upstream direction busy while the host
    // stream behind them fills the command path. Three streams are sent whole
    // with nothing awaited between their commands, and every command must be
    // answered.
    localparam [15:0] TRACE_TRIGGER_KIND = 16'h0011;
    localparam [31:0] STALL_SPARE        = PAYLOAD_BASE + 32'h0000_4000;

    task run_bridge_read_stall;
        integer read;
        integer write;
        integer tag;
        reg     answered;
        begin
            power_up;
            configure(10, 30, 4);
            add_targets(16);
            load_host_memory(16384);

            // two reads, a write and a register read
            memory_read(PAYLOAD_BASE, 1024);
            memory_read(PAYLOAD_BASE + 4096, 1024);
            memory_write_pattern(STALL_SPARE, 1024);
            expect_register_later(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
            watch_bridge("two reads, a write and a register read", 200, answered);
            if (answered) begin
                memory_read(STALL_SPARE, 1024);
                watch_bridge("read of the written range", 100, answered);
            end

            // two reads and 300 register writes
            memory_read(PAYLOAD_BASE + 8192, 1024);
            memory_read(PAYLOAD_BASE + 12288, 1024);
            for (write = 0; write < 300; write = write + 1)
                write_register(TRACE_TRIGGER_KIND, write % 32);
            expect_register_later(TRACE_TRIGGER_KIND, 32'h0000_001F, 299 % 32);
            watch_bridge("two reads and 300 register writes", 200, answered);

            // twelve reads of 256 words, a register read and 150 requests
            for (read = 0; read < 12; read = read + 1)
                memory_read(PAYLOAD_BASE + read * 1024, 256);
            expect_register_later(CREDITS, 32'h0000_0FFF, 32'd2048);
            for (tag = 0; tag < 150; tag = tag + 1)
                post_random(0, target_count, 64, 256);
            doorbell;
            watch_bridge("twelve reads and 150 requests", 200, answered);

            drain(1000);
            check_idle(0);
        end
    endtask

    // The host interface handles one command at a time and takes or sends
    // one word a core cycle, so each case above needs 62 to 76 us at 50 MHz
    // (2,052 to 3,086 words up), and its limit leaves room for bus turns and
    // memory latency. The bus can rest while the engine works through the
    // command path, at most 520 words in the crossing and skid (top-level
    // specification, 5.2) at two core cycles a word for short commands,
    // which the framer collects and then hands on.
    // That is 20.8 us, so a bus quiet for 50 us with a command unanswered has
    // stopped.
    task automatic watch_bridge(input [8*40-1:0] name, input integer limit_us, output reg answered);
        realtime started;
        realtime moved;
        integer  down;
        integer  up;
        integer  words;
        reg      quiet;
        begin
            started  = $realtime;
            moved    = started;
            down     = bridge.words_down;
            up       = bridge.words_up;
            words    = memory_words_received;
            answered = 1'b0;
            quiet    = 1'b0;
            while (!answered && !quiet && $realtime - started < limit_us * 1000.0) begin
                #100;
                answered = memory_reads_received >= memory_reads_sent && reads_received >= reads_sent &&
                           bridge.downstream_count(0) == 0;
                if (bridge.words_down != down || bridge.words_up != up) begin
                    down  = bridge.words_down;
                    up    = bridge.words_up;
                    moved = $realtime;
                end else if ($realtime - moved >= 50000.0)
                    quiet = 1'b1;
            end

            if (answered) begin
                $display("%0s: answered in %0.1f us", name, ($realtime - started) / 1000.0);
                if (later_count > 0)
                    check_later(name);
            end else if (!quiet) begin
                $display("TEST FAILED: %0s not answered within %0d us, %0d host words waiting in the chip at %t", name,
                         limit_us, bridge.downstream_count(0), $realtime);
                failures = failures + 1;
                restart_after_stall;
            end else begin
                $display("TEST FAILED: bridge stopped in %0s: no word moved for %0.1f us with %0d host words waiting in the chip (usb_rxf_n %b, usb_output_enable_n %b, usb_read_n %b, usb_write_n %b), %0d memory words received, %0d memory reads and %0d register reads unanswered at %t",
                         name, ($realtime - moved) / 1000.0, bridge.downstream_count(0), usb_rxf_n,
                         usb_output_enable_n, usb_read_n, usb_write_n, memory_words_received - words,
                         memory_reads_sent - memory_reads_received, reads_sent - reads_received, $realtime);
                failures = failures + 1;
                restart_after_stall;
            end
        end
    endtask

    // Only the reset pin clears a stopped bridge. The commands and requests
    // in flight are lost with the core reset, and the next case starts on a
    // new session.
    task automatic restart_after_stall;
        integer    falls;
        reg [31:0] value;
        begin
            falls = usb_reset_falls;
            usb_reset_allowed = 1'b1;
            reset_n = 1'b0;
            #200;
            phy.void_session;
            #800;
            reset_n = 1'b1;
            wait_chip_reset(falls, 2);
            usb_reset_allowed = 1'b0;

            // The first answer of the new session drops the cut group.
            reads_received = reads_sent;
            later_count    = 0;
            read_register(ID, value);
            memory_reads_received = memory_reads_sent;
            configure(configured_idle, configured_retransmit, configured_retry_limit);
            wait_ready;
        end
    endtask

    // ------------------------------------------------------------------------
    // bridge_trace_read
    // ------------------------------------------------------------------------
    // A trace read keeps the upstream direction busy while host memory writes
    // behind it fill the command path and requests on the four ports fetch
    // their payload. The group is 1,024 records (4,097 words) because the
    // host interface FIFO, the response crossing and the replay window hold
    // about 1,030 words, and a shorter group drains into them once the
    // command path is full. The capture runs through every round and is read
    // back whole. Odd rounds run the chip's outputs at 4.0 ns after CLK, even
    // rounds at the 7.0 ns of the budget.
    localparam [31:0] BRIDGE_SPARE   = PAYLOAD_BASE + 32'h0001_0000;
    localparam        BRIDGE_ROUNDS  = 4;
    localparam [12:0] BRIDGE_RECORDS = 13'd1024;

    task run_bridge_trace_read;
        integer        round;
        integer        write;
        integer        count;
        integer        groups;
        integer        waited;
        integer        file;
        integer        record;
        reg            answered;
        reg [31:0]     status;
        reg [31:0]     written;
        reg [31:0]     lost;
        reg [31:0]     spare;
        reg [8*40-1:0] name;
        begin
            power_up;
            configure(10, 100, 3);
            add_targets(32);
            load_host_memory(16384);
            arm_trace;
            trace_count = 0;

            for (round = 0; round < BRIDGE_ROUNDS; round = round + 1) begin
                bridge.output_valid = (round % 2 == 1) ? 4.0 : 7.0;
                spare = BRIDGE_SPARE + round * 16384;

                // requests on the ports until a whole group is unread
                status = 32'd0;
                waited = 0;
                while (status[12:0] < BRIDGE_RECORDS && waited < 1000) begin
                    for (count = 0; count < 32; count = count + 1)
                        post_random(0, target_count, 128, 1024);
                    doorbell;
                    sleep_us(10);
                    waited = waited + 10;
                    read_register(TRACE_STATUS, status);
                end
                if (status[12:0] < BRIDGE_RECORDS)
                    fail("too few trace records unread for a whole group");

                // trace read, then writes and requests behind it
                groups = trace_groups;
                send({4'h7, 15'd0, BRIDGE_RECORDS});
                for (write = 0; write < 4; write = write + 1)
                    memory_write_pattern(spare + write * 4096, 1024);
                for (count = 0; count < 32; count = count + 1)
                    post_random(0, target_count, 128, 1024);
                doorbell;
                expect_register_later(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
                $sformat(name, "round %0d, trace read and writes", round);
                $display("%0s: %0d records unread, outputs valid %0.1f ns after CLK", name, status[12:0],
                         bridge.output_valid);
                watch_bridge(name, 300, answered);
                if (answered && (trace_groups != groups + 1 || trace_last_group != BRIDGE_RECORDS))
                    fail("trace read ahead of the writes not answered whole");

                // written range
                if (answered) begin
                    for (write = 0; write < 4; write = write + 1)
                        memory_read(spare + write * 4096, 1024);
                    expect_register_later(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);
                    $sformat(name, "round %0d, read of the written range", round);
                    watch_bridge(name, 200, answered);
                end

                // a stop resets the core, which ends the capture
                if (!answered) begin
                    arm_trace;
                    trace_count = 0;
                end
            end
            bridge.output_valid = 7.0;

            drain(1000);
            write_register(TRACE_CONTROL, TRACE_MASK);
            sleep_us(2);
            read_register(TRACE_STATUS, status);
            read_register(TRACE_LOST, lost);
            read_register(TRACE_WRITTEN, written);
            trace_read_rest(trace_count);
            $display("trace: %0d records written, %0d read, %0d lost, status %h", written, trace_count, lost, status);
            if (lost != 0 || status[17])
                fail("trace capture lost records or filled");
            if (trace_count != written)
                fail("trace readback count differs from the records written");
            if (trace_count > TRACE_KEPT)
                fail("more trace records than the testbench keeps");
            file = $fopen(trace_file, "w");
            $fdisplay(file, "# configuration 0x%h", configuration);
            for (record = 0; record < trace_count && record < TRACE_KEPT; record = record + 1)
                $fdisplay(file, "%h", trace_records[record]);
            $fclose(file);

            check_idle(0);
            $display("host: %0d of %0d requests completed with status 0", completions_by_status[0], posted);
            if (completions_by_status[0] != posted)
                fail("not every request completed with status 0");
        end
    endtask

    // ------------------------------------------------------------------------
    // bridge_host_stall
    // ------------------------------------------------------------------------
    // The host stops taking upstream words for 20 to 150 us, 1 to 20 us
    // after a round of host memory reads and writes and requests has been
    // sent, so memory data fills the response path and the commands behind
    // it fill the command path. Each round reads back the range written by
    // the one before. Odd rounds run the chip's outputs at 4.0 ns after CLK.
    localparam HOST_STALL_ROUNDS = 6;

    task run_bridge_host_stall;
        integer        round;
        integer        count;
        integer        delay;
        integer        stall;
        reg            answered;
        reg [31:0]     read_base;
        reg [31:0]     spare;
        reg [8*40-1:0] name;
        begin
            power_up;
            configure(10, 100, 3);
            add_targets(32);
            load_host_memory(16384);

            read_base = PAYLOAD_BASE;
            for (round = 0; round < HOST_STALL_ROUNDS; round = round + 1) begin
                bridge.output_valid = (round % 2 == 1) ? 4.0 : 7.0;
                spare = BRIDGE_SPARE + round * 8192;

                // reads, writes and requests
                for (count = 0; count < 32; count = count + 1)
                    post_random(0, target_count, 256, 1024);
                doorbell;
                memory_read(read_base, 1024);
                memory_read(read_base + 4096, 1024);
                memory_write_pattern(spare, 1024);
                memory_write_pattern(spare + 4096, 1024);
                for (count = 0; count < 32; count = count + 1)
                    post_random(0, target_count, 256, 1024);
                doorbell;
                expect_register_later(ID, 32'hFFFF_FFFF, 32'h0DC1_0001);

                // host stall
                random(20, delay);
                random(131, stall);
                stall = stall + 20;
                sleep_us(1 + delay);
                bridge.host_paused = 1'b1;
                sleep_us(stall);
                bridge.host_paused = 1'b0;
                $sformat(name, "round %0d after a stall", round);
                $display("%0s of %0d us, %0d us after the round was sent, outputs valid %0.1f ns after CLK, %0d host words waiting in the chip",
                         name, stall, 1 + delay, bridge.output_valid, bridge.downstream_count(0));
                watch_bridge(name, 300, answered);
                read_base = answered ? spare : PAYLOAD_BASE;
            end
            bridge.output_valid = 7.0;

            memory_read(read_base, 1024);
            memory_read(read_base + 4096, 1024);
            watch_bridge("read of the last written range", 200, answered);
            drain(1000);
            check_idle(0);
            $display("host: %0d of %0d requests completed with status 0", completions_by_status[0], posted);
            if (completions_by_status[0] != posted)
                fail("not every request completed with status 0");
        end
    endtask

    // ------------------------------------------------------------------------
    // port_round_robin
    // ------------------------------------------------------------------------
    // Ports 1 to 3 are down, so key A (context 0) and key B (context 1) share
    // port 0. A keeps twelve 4 KB requests queued while B posts one of 64
    // bytes, which must not wait for A's queue to run dry.
    //
    // Bound on B's wait: a data pick needs a free DMA slot (packet pipeline
    // specification, sections 5.2 and 5.5), so when B's CONNECT_ACK arrives at
    // most two of A's jobs are committed, the one on the wire and one in the
    // other slot. The next pick goes to B, so at most one request of A starts
    // between the CONNECT_ACK and B's DATA, and B waits at most two 4 KB
    // requests of wire (2 x 35.0 us, section 5.10) plus 2 us for the receive
    // path, the pick and the fetch of 64 bytes.
    localparam real ROUND_ROBIN_WAIT_US = 72.0;
    localparam      ROUND_ROBIN_QUEUED  = 12;

    // Every frame of the four ports, as the PHY model sees it. A frame to the
    // target is logged when it ends, one to the FPGA when it begins, and the
    // model keeps its bytes until the next frame of the port, at least an
    // interframe gap of 96 ns later, so the wire is looked at every 40 ns.
    localparam WIRE_FRAMES = 4096;
    localparam WIRE_BYTES  = 2048;

    reg        wire_watching;
    integer    wire_frames;
    integer    wire_seen_in  [0:3];
    integer    wire_seen_out [0:3];
    reg        wire_outbound [0:WIRE_FRAMES-1];
    reg [1:0]  wire_port     [0:WIRE_FRAMES-1];
    reg [7:0]  wire_type     [0:WIRE_FRAMES-1];
    reg [7:0]  wire_flags    [0:WIRE_FRAMES-1];
    reg [8:0]  wire_context  [0:WIRE_FRAMES-1];
    reg [31:0] wire_key      [0:WIRE_FRAMES-1];
    realtime   wire_start    [0:WIRE_FRAMES-1];
    realtime   wire_end      [0:WIRE_FRAMES-1];

    initial begin
        wire_watching = 1'b0;
        wire_frames   = 0;
    end

    task run_port_round_robin;
        integer    port;
        integer    tag;
        integer    tag_b;
        integer    posts_a;
        integer    outstanding_a;
        integer    frame;
        integer    started_a;
        integer    context_a;
        integer    context_b;
        reg        posted_b;
        reg [31:0] key_a;
        reg [31:0] key_b;
        realtime   first_post;
        realtime   acked_b;
        realtime   sent_b;
        begin
            power_up;
            configure(10, 150, 2);
            add_targets(2);
            key_a = target_keys[0];
            key_b = target_keys[1];
            load_host_memory(16384);
            for (port = 1; port < 4; port = port + 1)
                phy.set_link_mode(port, 3);
            wait_live_ports(4'b0001, 100);
            for (port = 0; port < 4; port = port + 1)
                phy.ack_delay[port] = 1000.0;

            // A kept at twelve outstanding, B posted 60 us in
            wire_frames   = 0;
            wire_watching = 1'b1;
            posts_a       = 0;
            posted_b      = 1'b0;
            tag_b         = 0;
            fork
                watch_wire;
                begin
                    first_post = $realtime;
                    while (!(posted_b && phy.request_state[tag_b] != 2'd1) && $realtime - first_post < 310000.0) begin
                        if (!posted_b && $realtime - first_post >= 60000.0) begin
                            post_to(1, 64, PAYLOAD_BASE + 12288, tag_b);
                            doorbell;
                            posted_b = 1'b1;
                        end
                        outstanding_a = phy.requests_outstanding;
                        if (posted_b && phy.request_state[tag_b] == 2'd1)
                            outstanding_a = outstanding_a - 1;
                        if (outstanding_a < ROUND_ROBIN_QUEUED) begin
                            post_to(0, 4096, PAYLOAD_BASE + (posts_a % 3) * 4096, tag);
                            doorbell;
                            posts_a = posts_a + 1;
                        end else
                            #500;
                    end
                    drain(1000);
                    wire_watching = 1'b0;
                end
            join

            // B's CONNECT_ACK at the port and B's first DATA on the wire
            acked_b   = -1.0;
            sent_b    = -1.0;
            context_a = -1;
            context_b = -1;
            for (frame = 0; frame < wire_frames; frame = frame + 1) begin
                if (!wire_outbound[frame] && wire_type[frame] == 8'h81 && wire_key[frame] == key_b && acked_b < 0.0)
                    acked_b = wire_end[frame];
                if (wire_outbound[frame] && wire_type[frame] == 8'h02 && wire_key[frame] == key_b &&
                    (sent_b < 0.0 || wire_start[frame] < sent_b)) begin
                    sent_b    = wire_start[frame];
                    context_b = wire_context[frame];
                end
                if (wire_outbound[frame] && wire_key[frame] == key_a)
                    context_a = wire_context[frame];
            end
            started_a = 0;
            for (frame = 0; frame < wire_frames; frame = frame + 1)
                if (wire_outbound[frame] && wire_type[frame] == 8'h02 && wire_key[frame] == key_a &&
                    wire_flags[frame][0] && wire_start[frame] > acked_b && wire_start[frame] < sent_b)
                    started_a = started_a + 1;

            $display("round robin: %0d requests of key A on context %0d, one of key B on context %0d", posts_a,
                     context_a, context_b);
            if (acked_b < 0.0 || sent_b < 0.0)
                fail("no CONNECT_ACK or no DATA of key B on the wire");
            else begin
                $display("round robin: B's first DATA %0.2f us after its CONNECT_ACK reached port 0, %0d requests of A started between (bound %0.1f us and one request)",
                         (sent_b - acked_b) / 1000.0, started_a, ROUND_ROBIN_WAIT_US);
                if (sent_b - acked_b > ROUND_ROBIN_WAIT_US * 1000.0 || started_a > 1) begin
                    $display("TEST FAILED: port 0 served context %0d to the end of its queue: context %0d's first DATA came %0.2f us after its CONNECT_ACK, behind %0d requests of context %0d, not in round robin at %t",
                             context_a, context_b, (sent_b - acked_b) / 1000.0, started_a, context_a, $realtime);
                    failures = failures + 1;
                end
            end
            check_idle(0);
        end
    endtask

    task log_frame(input outbound, input integer port, input [7:0] frame_type, input [7:0] flags,
                   input [8:0] context_number, input [31:0] key, input realtime start, input realtime stop);
        begin
            if (wire_frames < WIRE_FRAMES) begin
                wire_outbound[wire_frames] = outbound;
                wire_port[wire_frames]     = port[1:0];
                wire_type[wire_frames]     = frame_type;
                wire_flags[wire_frames]    = flags;
                wire_context[wire_frames]  = context_number;
                wire_key[wire_frames]      = key;
                wire_start[wire_frames]    = start;
                wire_end[wire_frames]      = stop;
            end else if (wire_frames == WIRE_FRAMES)
                fail("more frames on the wire than the log holds");
            wire_frames = wire_frames + 1;
        end
    endtask

    task watch_wire;
        integer port;
        integer base;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                wire_seen_in[port]  = phy.frames_in[port];
                wire_seen_out[port] = phy.frames_out[port];
            end
            while (wire_watching) begin
                #40;
                for (port = 0; port < 4; port = port + 1) begin
                    if (phy.frames_in[port] != wire_seen_in[port]) begin
                        if (phy.frames_in[port] != wire_seen_in[port] + 1)
                            fail("frames to the target missed by the wire log");
                        wire_seen_in[port] = phy.frames_in[port];
                        base = port * WIRE_BYTES + 8;
                        log_frame(1'b1, port, phy.tx_bytes[base + 14], phy.tx_bytes[base + 15],
                                  {phy.tx_bytes[base + 16][0], phy.tx_bytes[base + 17]},
                                  {phy.tx_bytes[base + 22], phy.tx_bytes[base + 23], phy.tx_bytes[base + 24],
                                   phy.tx_bytes[base + 25]},
                                  phy.tx_start[port], phy.tx_start[port] + 8.0 * phy.tx_count[port]);
                    end
                    if (phy.frames_out[port] != wire_seen_out[port]) begin
                        if (phy.frames_out[port] != wire_seen_out[port] + 1)
                            fail("frames to the FPGA missed by the wire log");
                        wire_seen_out[port] = phy.frames_out[port];
                        base = port * WIRE_BYTES + 8;
                        log_frame(1'b0, port, phy.rx_wire[base + 14], phy.rx_wire[base + 15],
                                  {phy.rx_wire[base + 16][0], phy.rx_wire[base + 17]},
                                  {phy.rx_wire[base + 22], phy.rx_wire[base + 23], phy.rx_wire[base + 24],
                                   phy.rx_wire[base + 25]},
                                  phy.rx_frame_start[port], phy.rx_frame_start[port] + 8.0 * phy.rx_length[port]);
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // held_port_snapshot
    // ------------------------------------------------------------------------
    // The request mix runs at 1 M/s while a capture is armed again 2 to 20 us
    // after each snapshot ends. Every snapshot holds the ports off the
    // queues, and nothing is lost on the wire, so no received frame may be
    // dropped and every request must complete with status 0.
    //
    // A capture cycle takes about 12 us of snapshot, at most 20 us of pause
    // and six register reads, so 2.1 ms of traffic arms 50 or more. The
    // retransmit time covers the least of 109 us and an answer held for the
    // longest snapshot, 63.4 us. Resends are only reported, because the
    // target model leaves a HALT of an older binding unanswered.
    localparam HELD_CAPTURE_US   = 2100;
    localparam HELD_CAPTURES_MIN = 40;
    localparam HELD_RESEND_US    = 200;

    task run_held_port_snapshot;
        integer    count;
        integer    port;
        integer    pause;
        integer    captures;
        integer    captures_dropping;
        integer    dropped;
        integer    dropped_most;
        integer    failed_before;
        reg [31:0] value;
        reg [31:0] status;
        reg [31:0] dropped_before [0:3];
        reg [31:0] dropped_last   [0:3];
        reg        posting;
        realtime   started;
        realtime   waited;
        begin
            power_up;
            configure(10, HELD_RESEND_US, 2);
            add_targets(4096);
            load_host_memory(8192);
            phy.failures_allowed = 1'b1;
            failed_before = completions_by_status[2];
            for (port = 0; port < 4; port = port + 1) begin
                read_register(PORT_COUNTERS + 16 * port + 2, value);
                dropped_before[port] = value;
                dropped_last[port]   = value;
            end

            // the mix at 1 M/s over 4,096 keys, one request in 32 of 2,000 bytes
            posting           = 1'b1;
            captures          = 0;
            captures_dropping = 0;
            dropped_most      = 0;
            fork
                begin
                    for (count = 0; count < HELD_CAPTURE_US + 200; count = count + 1) begin
                        if (count % 32 == 31)
                            post_random(0, 4096, 2000, 2000);
                        else
                            post_random(0, 4096, 128, 128);
                        doorbell;
                        #1000;
                    end
                    posting = 1'b0;
                end
                begin
                    sleep_us(200);
                    started = $realtime;
                    while (posting) begin
                        arm_trace;
                        captures = captures + 1;

                        // snapshot over
                        status = 32'd0;
                        waited = $realtime;
                        while ((!status[16] || status[18]) && $realtime - waited < 200000.0)
                            read_register(TRACE_STATUS, status);
                        if (!status[16] || status[18])
                            fail("a snapshot did not end within 200 us");

                        // answers dropped since the previous snapshot ended
                        dropped = 0;
                        for (port = 0; port < 4; port = port + 1) begin
                            read_register(PORT_COUNTERS + 16 * port + 2, value);
                            dropped = dropped + (value - dropped_last[port]);
                            dropped_last[port] = value;
                        end
                        if (dropped > 0) begin
                            captures_dropping = captures_dropping + 1;
                            if (captures_dropping <= 8)
                                $display("capture %0d: FRAMES_DROPPED rose by %0d around its snapshot at %t",
                                         captures, dropped, $realtime);
                        end
                        if (dropped > dropped_most)
                            dropped_most = dropped;

                        random(19, pause);
                        sleep_us(2 + pause);
                    end
                    $display("%0d captures in %0.1f us, %0d with received frames dropped, at most %0d at once",
                             captures, ($realtime - started) / 1000.0, captures_dropping, dropped_most);
                end
            join
            write_register(TRACE_CONTROL, TRACE_MASK);
            drain(2000);

            // every answer taken and every request delivered
            for (port = 0; port < 4; port = port + 1) begin
                read_register(PORT_COUNTERS + 16 * port + 2, value);
                dropped = value - dropped_before[port];
                read_register(PORT_COUNTERS + 16 * port + 3, value);
                $display("port %0d: %0d received frames dropped, %0d frames resent, %0d answers sent by the targets",
                         port, dropped, value, phy.frames_out[port]);
                if (dropped != 0) begin
                    $display("TEST FAILED: port %0d dropped %0d answers that matched their binding while captures held the ports (FRAMES_DROPPED) at %t",
                             port, dropped, $realtime);
                    failures = failures + 1;
                end
            end
            if (completions_by_status[2] != failed_before) begin
                $display("TEST FAILED: %0d requests completed with status 2 although no frame was lost on the wire at %t",
                         completions_by_status[2] - failed_before, $realtime);
                failures = failures + 1;
            end
            if (captures < HELD_CAPTURES_MIN)
                fail("too few captures armed during the traffic");
            check_idle(0);
        end
    endtask

    // ------------------------------------------------------------------------
    // held_port_migration
    // ------------------------------------------------------------------------
    // Ports 1 to 3 are down, so every context binds on port 0 in post order
    // and stays bound under a long idle time. Context 13 then takes the whole
    // store behind a CONNECT that port 0's target never answers. Port 1
    // returns and port 0 falls, and the walk reaches context 13 fourteenth,
    // so its MOVE of 2,048 requests holds the queue unit while port 1
    // receives the CONNECT_ACKs of the contexts moved before it. The retry
    // limit of 0 makes a lost CONNECT_ACK fail the whole queue one
    // retransmit time later.
    localparam HELD_MIGRATION_IDLE_US = 20000;
    localparam HELD_RETRANSMIT_US     = 1000;
    localparam HELD_CONTEXT           = 13;

    task run_held_port_migration;
        integer     port;
        integer     count;
        integer     tag;
        integer     offset;
        integer     record;
        integer     walked;
        integer     position;
        integer     queued;
        integer     misbound;
        integer     dropped;
        integer     failed_before;
        integer     completed_before;
        reg [31:0]  value;
        reg [31:0]  credits;
        reg [31:0]  free;
        reg [31:0]  read_cycle;
        reg [31:0]  dropped_before [0:3];
        reg [31:0]  resent_before;
        reg [107:0] record_value;
        realtime    started;
        realtime    loss_time;
        begin
            power_up;
            configure(HELD_MIGRATION_IDLE_US, HELD_RETRANSMIT_US, 255);
            add_targets(contexts);
            load_host_memory(8192);
            for (port = 1; port < 4; port = port + 1)
                phy.set_link_mode(port, 3);
            wait_live_ports(4'b0001, 100);
            phy.failures_allowed = 1'b1;
            phy.drop_connects[phy.find_target(target_keys[HELD_CONTEXT])] = 1'b1;
            phy.ack_delay[1] = 1000.0;

            // one request per key, so key k binds context k
            completed_before = completions;
            for (count = 0; count < contexts; count = count + 1) begin
                random(512, offset);
                post_to(count, 16, PAYLOAD_BASE + offset * 16, tag);
                if (count % 8 == 7 || count == contexts - 1)
                    doorbell;
            end
            started = $realtime;
            while (completions - completed_before < contexts - 1 && $realtime - started < 2000000.0)
                sleep_us(10);
            read_register(FREE_CONTEXTS, free);
            misbound = 0;
            for (count = 0; count < contexts; count = count + 1)
                if (count != HELD_CONTEXT && phy.binding_context[phy.find_target(target_keys[count])] != count)
                    misbound = misbound + 1;
            $display("%0d keys bound on port 0 in %0.1f us, %0d contexts free, %0d keys on another context than their own",
                     completions - completed_before, ($realtime - started) / 1000.0, free[9:0], misbound);
            if (completions - completed_before != contexts - 1 || free[9:0] != 10'd0 || misbound != 0)
                fail("the keys did not bind every context in post order");

            // the rest of the store behind the unanswered CONNECT
            for (count = 1; count < 2048; count = count + 1) begin
                random(512, offset);
                post_to(HELD_CONTEXT, 16, PAYLOAD_BASE + offset * 16, tag);
                if (count % 8 == 7 || count == 2047)
                    doorbell;
            end
            started = $realtime;
            credits = 32'd1;
            while (credits[11:0] != 12'd0 && $realtime - started < 1000000.0) begin
                sleep_us(10);
                read_register(CREDITS, credits);
            end
            sleep_us(20);

            // port 1 back and a capture, then port 0 falls
            phy.set_link_mode(1, 0);
            wait_live_ports(4'b0011, 60);
            arm_trace;
            sleep_us(20);
            for (port = 0; port < 4; port = port + 1) begin
                read_register(PORT_COUNTERS + 16 * port + 2, value);
                dropped_before[port] = value;
            end
            read_register(PORT_COUNTERS + 16 + 3, resent_before);
            loss_total       = 0;
            fill_completions = completions;
            fill_data_frames = 0;
            for (port = 0; port < 4; port = port + 1)
                fill_data_frames = fill_data_frames + phy.data_frames_in[port];
            failed_before = completions_by_status[2];
            check_full(read_cycle);
            loss_time = $realtime;
            add_loss(0, 3);

            // Set after the loss, so that a resend of the unanswered CONNECT
            // on port 0 cannot count against it.
            write_register(RETRY_LIMIT, 0);
            sleep_us(150);
            read_trace("held_port_migration.txt", 0);
            report_trace_losses;
            account_losses(read_cycle, -1, 0);

            // order of the walk and the queue it met
            walked   = 0;
            position = 0;
            queued   = 0;
            for (record = 0; record < trace_count && record < 16384; record = record + 1) begin
                record_value = trace_records[record_order[record]];
                if (record_value[107:103] == 5'h14 && record_value[70:62] == HELD_CONTEXT)
                    queued = record_value[61:50];
                if (record_value[107:103] == 5'h07) begin
                    walked = walked + 1;
                    if (record_value[70:62] == HELD_CONTEXT)
                        position = walked;
                end
            end
            $display("walk: %0d contexts migrated, context %0d with %0d requests as number %0d", walked,
                     HELD_CONTEXT, queued, position);
            if (queued != 2048)
                fail("the snapshot does not show the whole store on one context");

            // every request delivered on port 1, every answer taken
            drain(4000);
            $display("%0d requests completed, the last %0.1f us after the loss", completions - fill_completions,
                     (last_completion_time - loss_time) / 1000.0);
            for (port = 0; port < 4; port = port + 1) begin
                read_register(PORT_COUNTERS + 16 * port + 2, value);
                dropped = value - dropped_before[port];
                if (dropped != 0) begin
                    $display("TEST FAILED: port %0d dropped %0d answers that matched their binding during the migration walk (FRAMES_DROPPED) at %t",
                             port, dropped, $realtime);
                    failures = failures + 1;
                end
            end
            read_register(PORT_COUNTERS + 16 + 3, value);
            $display("port 1: %0d frames resent, %0d answers sent by the targets", value - resent_before,
                     phy.frames_out[1]);
            if (value != resent_before)
                fail("port 1 resent frames although every frame was answered 1 us after it ended");
            if (completions_by_status[2] != failed_before) begin
                $display("TEST FAILED: %0d requests completed with status 2 although the targets answered every frame at %t",
                         completions_by_status[2] - failed_before, $realtime);
                failures = failures + 1;
            end

            configure(10, 100, 3);
            check_idle(0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Idle release at the engine
    // ------------------------------------------------------------------------
    // The wire view of the idle scenarios hides the receive path of the ACK
    // and the path of the HALT to the pins, up to about 1.24 us together, so
    // every RELEASE that the idle scan sends for an ACTIVE context is also
    // timed at the context pool from the retire that emptied its queue.
    // A binding that a walk moved with an empty queue never empties its new
    // context, which is then timed from the cycle it left the free list.
    // A FAILED context is released without regard to the times and is not
    // checked. Time is counted in core clock cycles (engine_cycle), 50 to a
    // microsecond of the time count, so the check runs on the engine's own
    // time base.
    localparam RELEASE_CYCLES_PER_US = 50;
    localparam RELEASE_CONTEXTS      = 512;

    reg        release_watching;
    integer    release_idle_us;
    integer    releases_checked;
    integer    releases_early;
    integer    releases_unemptied;
    integer    releases_from_bind;
    integer    release_least_margin;
    reg [31:0] emptied_cycle [0:RELEASE_CONTEXTS-1];
    reg        emptied_known [0:RELEASE_CONTEXTS-1];
    reg [31:0] bound_cycle   [0:RELEASE_CONTEXTS-1];
    reg        bound_known   [0:RELEASE_CONTEXTS-1];

    initial begin
        release_watching = 1'b0;
        release_idle_us  = 0;
    end

`ifndef NETLIST
    always @(posedge dut.core_clock) begin : release_watch
        integer context_number;
        integer elapsed;
        if (release_watching) begin
            if (dut.engine.queues.queue_emptied) begin
                context_number                = dut.engine.queues.queue_emptied_context;
                emptied_cycle[context_number] = engine_cycle;
                emptied_known[context_number] = 1'b1;
            end

            // BIND or MIGRATE taking the head of the free list
            if (dut.engine.binding.pool.free_pop) begin
                context_number              = dut.engine.binding.pool.free_head_context;
                bound_cycle[context_number] = engine_cycle;
                bound_known[context_number] = 1'b1;
            end

            // handshake out of the pool, state ACTIVE (2) in the released word
            if (dut.engine.binding.pool.release_request && dut.engine.binding.pool.release_taken &&
                dut.engine.binding.pool.release_request_word[2:0] == 3'd2) begin
                context_number = dut.engine.binding.pool.release_request_context;
                if (!emptied_known[context_number] && !bound_known[context_number]) begin
                    $display("TEST FAILED: RELEASE of context %0d at %t follows no emptied queue", context_number,
                             $realtime);
                    releases_unemptied = releases_unemptied + 1;
                end else begin
                    if (emptied_known[context_number] &&
                        (!bound_known[context_number] || emptied_cycle[context_number] >= bound_cycle[context_number]))
                        elapsed = engine_cycle - emptied_cycle[context_number];
                    else begin
                        elapsed            = engine_cycle - bound_cycle[context_number];
                        releases_from_bind = releases_from_bind + 1;
                    end
                    releases_checked = releases_checked + 1;
                    if (elapsed - release_idle_us * RELEASE_CYCLES_PER_US < release_least_margin)
                        release_least_margin = elapsed - release_idle_us * RELEASE_CYCLES_PER_US;
                    if (elapsed < release_idle_us * RELEASE_CYCLES_PER_US) begin
                        $display("TEST FAILED: RELEASE of context %0d sent %0.2f us (%0d core cycles) after its queue was last empty, before the idle time of %0d us, at %t",
                                 context_number, elapsed * 1.0 / RELEASE_CYCLES_PER_US, elapsed, release_idle_us,
                                 $realtime);
                        releases_early = releases_early + 1;
                    end
                end
            end
        end
    end
`endif

    task watch_releases(input integer idle_us);
        integer context_number;
        begin
            for (context_number = 0; context_number < RELEASE_CONTEXTS; context_number = context_number + 1) begin
                emptied_known[context_number] = 1'b0;
                bound_known[context_number]   = 1'b0;
            end
            release_idle_us      = idle_us;
            releases_checked     = 0;
            releases_early       = 0;
            releases_unemptied   = 0;
            releases_from_bind   = 0;
            release_least_margin = 32'h7FFF_FFFF;
            release_watching     = 1'b1;
        end
    endtask

    task check_releases(input [8*16-1:0] name);
        begin
            release_watching = 1'b0;
`ifndef NETLIST
            $display("engine releases of %0s: %0d checked against the idle time of %0d us (%0d timed from the bind of a context never filled), %0d early, least margin %0.2f us",
                     name, releases_checked, release_idle_us, releases_from_bind, releases_early,
                     release_least_margin * 1.0 / RELEASE_CYCLES_PER_US);
            failures = failures + releases_early + releases_unemptied;
            if (releases_checked == 0)
                fail("no RELEASE of an ACTIVE context was checked at the engine");
`else
            $display("engine releases of %0s: not checked in a netlist run", name);
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // idle_time_start
    // ------------------------------------------------------------------------
    // Twelve keys take one request of three DATA frames each, 3 to 40 us
    // apart, and every HALT is timed from the ACK that emptied its context's
    // queue, the last ACK of its key before the HALT.
    //
    // Bounds: the queue empties only once that ACK has reached the port, and
    // no release comes before the queue has been empty for the idle time
    // (specification, section 4.6). The release follows within the idle time
    // plus about 7 us, one microsecond of the time count and one scan round
    // of N cycles (binding core specification, section 7.1), and 2 us more
    // cover the receive path of the ACK and the path of the HALT to the pins.
    // A HALT queued behind other jobs of its port follows the frame ahead of
    // it within 1 us.
    localparam IDLE_START_US   = 50;
    localparam IDLE_START_KEYS = 12;
    localparam IDLE_LATE_US    = 9;

    task run_idle_time_start;
        integer    port;
        integer    count;
        integer    gap;
        integer    tag;
        integer    frame;
        integer    other;
        integer    halts;
        integer    early;
        reg [31:0] free;
        realtime   started;
        realtime   emptied;
        realtime   previous_end;
        realtime   latest;
        realtime   earliest_margin;
        begin
            power_up;
            configure(IDLE_START_US, 100, 3);
            add_targets(IDLE_START_KEYS);
            load_host_memory(32768);
            for (port = 0; port < 4; port = port + 1)
                phy.ack_delay[port] = 1000.0;

            // one request per key, then every context back in the pool
            wire_frames   = 0;
            wire_watching = 1'b1;
            watch_releases(IDLE_START_US);
            fork
                watch_wire;
                begin
                    for (count = 0; count < IDLE_START_KEYS; count = count + 1) begin
                        post_to(count, 2100, PAYLOAD_BASE + count * 2112, tag);
                        doorbell;
                        random(38, gap);
                        sleep_us(3 + gap);
                    end
                    drain(1000);
                    started = $realtime;
                    free    = 32'd0;
                    while (free[9:0] != contexts && $realtime - started < (IDLE_START_US + 100) * 1000.0) begin
                        sleep_us(2);
                        read_register(FREE_CONTEXTS, free);
                    end
                    wire_watching = 1'b0;
                end
            join
            check_releases("idle_time_start");

            // every HALT against the ACK that emptied its queue
            halts           = 0;
            early           = 0;
            earliest_margin = 1.0e9;
            for (frame = 0; frame < wire_frames; frame = frame + 1)
                if (wire_outbound[frame] && wire_type[frame] == 8'h03) begin
                    halts        = halts + 1;
                    emptied      = -1.0;
                    previous_end = -1.0;
                    for (other = 0; other < wire_frames; other = other + 1) begin
                        if (!wire_outbound[other] && wire_type[other] == 8'h82 && wire_key[other] == wire_key[frame] &&
                            wire_end[other] < wire_start[frame] && wire_end[other] > emptied)
                            emptied = wire_end[other];
                        if (wire_outbound[other] && other != frame && wire_port[other] == wire_port[frame] &&
                            wire_start[other] < wire_start[frame] && wire_end[other] > previous_end)
                            previous_end = wire_end[other];
                    end
                    latest = emptied + (IDLE_START_US + IDLE_LATE_US) * 1000.0;
                    if (previous_end + 1000.0 > latest)
                        latest = previous_end + 1000.0;
                    if (emptied < 0.0) begin
                        $display("TEST FAILED: HALT of key %h on port %0d at %t follows no ACK", wire_key[frame],
                                 wire_port[frame], wire_start[frame]);
                        failures = failures + 1;
                    end else begin
                        $display("idle time: HALT of context %0d on port %0d began %0.2f us after the ACK that emptied its queue and %0.2f us after the frame ahead of it",
                                 wire_context[frame], wire_port[frame], (wire_start[frame] - emptied) / 1000.0,
                                 (wire_start[frame] - previous_end) / 1000.0);
                        if (wire_start[frame] - emptied - IDLE_START_US * 1000.0 < earliest_margin)
                            earliest_margin = wire_start[frame] - emptied - IDLE_START_US * 1000.0;
                        if (wire_start[frame] - emptied < IDLE_START_US * 1000.0)
                            early = early + 1;
                        if (wire_start[frame] > latest) begin
                            $display("TEST FAILED: HALT of context %0d began %0.2f us after its queue emptied, later than the idle time of %0d us plus %0d us, at %t",
                                     wire_context[frame], (wire_start[frame] - emptied) / 1000.0, IDLE_START_US,
                                     IDLE_LATE_US, wire_start[frame]);
                            failures = failures + 1;
                        end
                    end
                end

            $display("idle time: %0d HALT frames, %0d before the idle time, least margin %0.2f us", halts, early,
                     earliest_margin / 1000.0);
            if (early > 0) begin
                $display("TEST FAILED: %0d of %0d contexts were released before their queue had been empty for the idle time of %0d us, the earliest HALT %0.2f us early",
                         early, halts, IDLE_START_US, -earliest_margin / 1000.0);
                failures = failures + 1;
            end
            if (halts != IDLE_START_KEYS)
                fail("not one HALT frame per key");
            if (free[9:0] != contexts)
                fail("the pool did not refill after the HALTs");
            check_idle(0);
        end
    endtask

    // ------------------------------------------------------------------------
    // idle_time_held
    // ------------------------------------------------------------------------
    // The HALT timing of idle_time_start, with the walker port of the context
    // pool held while the contexts age. In the first part twelve keys take
    // one request of 2,100 bytes each under an idle time of 50 us, while a
    // capture is armed again 0 to 4 us after each snapshot ends. In the
    // second part, under an idle time of 40 us, twelve keys bind on ports 0
    // and 1 while ports 2 and 3 are down, and each is kept busy by a request
    // of 64 bytes every 10 to 20 us. Ports 2 and 3 then lose in-band link and
    // return, each on its own, and two keys whose first CONNECT is never
    // answered bind on a port at each return, so every loss migrates
    // contexts. Each return also gives the next key its last request, of
    // 2,100 bytes, and the port falls again 12 to 56 us later, so the walk
    // of that loss lands before, at or after the ACK that empties the queue
    // of that key. A port returns only once a BMSR read that started after
    // its fall shows link up (shell specification, section 6.2), about
    // 100 us after the fall, so the returns pace the second part.
    //
    // Bounds: no HALT may start before the idle time after the ACK that
    // emptied its queue (specification, section 4.6). The release follows
    // within the idle time plus one microsecond of the time count and one
    // scan round of N cycles, plus the time the walker port is held by a walk
    // or a snapshot (binding core specification, section 7.1). A snapshot
    // holds it while it reads the free list, the generations, the entries and
    // the queues, about 1,110 cycles (22 us) here (binding core, section 9), and a
    // walk for one cycle per context and about three per migrated one, about
    // 6 us (binding core, section 7.2). The holds are taken from the pool
    // itself, so each HALT must start within the idle time plus the 9 us of
    // idle_time_start plus the time held after the idle time ran out, or
    // within 1 us of the frame ahead of it on its port. A retire waits for a
    // snapshot hold (specification, section 6.1), and a transport with a
    // full event queue waits for a walk, so a hold under way within 1 us of
    // the ACK moves the start of the idle time to the end of that hold. Every
    // key must meet a hold between the start of its last request and its
    // HALT.
    localparam HELD_SNAPSHOT_IDLE_US = 50;
    localparam HELD_WALK_IDLE_US     = 40;
    localparam HELD_IDLE_KEYS        = 12;
    localparam HELD_MOVERS           = 96;
    localparam HELD_IDLE_RESEND_US   = 200;
    localparam WALKER_HOLDS          = 4096;

    // walker port held by a snapshot (pause) or a walk
    reg      walker_watching;
    reg      walker_held;
    integer  walker_holds;
    realtime walker_hold_begin [0:WALKER_HOLDS-1];
    realtime walker_hold_end   [0:WALKER_HOLDS-1];

    initial begin
        walker_watching = 1'b0;
        walker_held     = 1'b0;
        walker_holds    = 0;
    end

`ifndef NETLIST
    always @(posedge dut.core_clock) begin : walker_watch
        reg held;
        held = walker_watching && (dut.engine.binding.pool.pause || dut.engine.binding.pool.walk_active);
        if (held && !walker_held && walker_holds < WALKER_HOLDS)
            walker_hold_begin[walker_holds] = $realtime;
        if (!held && walker_held) begin
            if (walker_holds < WALKER_HOLDS)
                walker_hold_end[walker_holds] = $realtime;
            walker_holds = walker_holds + 1;
        end
        walker_held = held;
    end
`endif

    // One port of the second part: back, two keys bound on it, down again
    integer held_losses;
    integer held_movers;
    integer held_returns;

    task automatic flap_port(input integer port);
        integer count;
        integer pause;
        integer tag;
        begin
            while (wire_watching && held_movers + 2 <= HELD_MOVERS) begin
                phy.set_link_mode(port, 0);
                wait_port_live(port, 200);
                for (count = 0; count < 2; count = count + 1) begin
                    phy.drop_connects[phy.find_target(target_keys[2 * HELD_IDLE_KEYS + held_movers])] = 1'b1;
                    post_to(2 * HELD_IDLE_KEYS + held_movers, 64, PAYLOAD_BASE, tag);
                    held_movers = held_movers + 1;
                end
                doorbell;
                held_returns = held_returns + 1;

                random(45, pause);
                sleep_us(12 + pause);
                if (wire_watching) begin
                    phy.set_link_mode(port, 3);
                    held_losses = held_losses + 1;
                    random(5, pause);
                    sleep_us(4 + pause);
                end
            end
            phy.set_link_mode(port, 0);
        end
    endtask

    function real time_overlap(input real first_begin, input real first_end, input real second_begin,
                               input real second_end);
        real overlap_begin;
        real overlap_end;
        begin
            overlap_begin = first_begin > second_begin ? first_begin : second_begin;
            overlap_end   = first_end < second_end ? first_end : second_end;
            time_overlap  = overlap_end > overlap_begin ? overlap_end - overlap_begin : 0.0;
        end
    endfunction

    function integer halts_seen(input integer first_target, input integer keys);
        integer frame;
        integer target;
        begin
            halts_seen = 0;
            for (frame = 0; frame < wire_frames && frame < WIRE_FRAMES; frame = frame + 1)
                if (wire_outbound[frame] && wire_type[frame] == 8'h03)
                    for (target = first_target; target < first_target + keys; target = target + 1)
                        if (wire_key[frame] == target_keys[target])
                            halts_seen = halts_seen + 1;
        end
    endfunction

    task check_held_halts(input integer idle_us, input integer first_target, input integer keys,
                          input [8*16-1:0] holder, input realtime watched);
        integer  frame;
        integer  other;
        integer  hold;
        integer  target;
        integer  halts;
        integer  early;
        integer  late;
        integer  unheld;
        integer  halts_of_key [0:HELD_IDLE_KEYS-1];
        realtime emptied;
        realtime request_start;
        realtime previous_end;
        realtime retired;
        realtime expiry;
        realtime held;
        realtime served_held;
        realtime latest;
        realtime earliest_margin;
        realtime held_total;
        realtime longest;
        begin
            // holds of the part
            held_total = 0.0;
            longest    = 0.0;
            for (hold = 0; hold < walker_holds && hold < WALKER_HOLDS; hold = hold + 1) begin
                held_total = held_total + walker_hold_end[hold] - walker_hold_begin[hold];
                if (walker_hold_end[hold] - walker_hold_begin[hold] > longest)
                    longest = walker_hold_end[hold] - walker_hold_begin[hold];
            end
            $display("idle time held by %0s: %0d holds of the walker port, %0.1f%% of %0.1f us, the longest %0.2f us",
                     holder, walker_holds, 100.0 * held_total / watched, watched / 1000.0, longest / 1000.0);
            if (walker_holds > WALKER_HOLDS)
                fail("more holds of the walker port than the log keeps");

            // every HALT against the ACK that emptied its queue
            for (target = 0; target < keys; target = target + 1)
                halts_of_key[target] = 0;
            halts           = 0;
            early           = 0;
            late            = 0;
            unheld          = 0;
            earliest_margin = 1.0e9;
            for (frame = 0; frame < wire_frames && frame < WIRE_FRAMES; frame = frame + 1) begin
                target = -1;
                if (wire_outbound[frame] && wire_type[frame] == 8'h03)
                    for (other = 0; other < keys; other = other + 1)
                        if (wire_key[frame] == target_keys[first_target + other])
                            target = other;
                if (target >= 0) begin
                    halts                = halts + 1;
                    halts_of_key[target] = halts_of_key[target] + 1;
                    emptied              = -1.0;
                    previous_end         = -1.0;
                    for (other = 0; other < wire_frames && other < WIRE_FRAMES; other = other + 1) begin
                        if (!wire_outbound[other] && wire_type[other] == 8'h82 && wire_key[other] == wire_key[frame] &&
                            wire_end[other] < wire_start[frame] && wire_end[other] > emptied)
                            emptied = wire_end[other];
                        if (wire_outbound[other] && other != frame && wire_port[other] == wire_port[frame] &&
                            wire_start[other] < wire_start[frame] && wire_end[other] > previous_end)
                            previous_end = wire_end[other];
                    end
                    if (emptied < 0.0) begin
                        $display("TEST FAILED: HALT of key %h on port %0d at %t follows no ACK", wire_key[frame],
                                 wire_port[frame], wire_start[frame]);
                        failures = failures + 1;
                    end else begin
                        request_start = emptied;
                        for (other = 0; other < wire_frames && other < WIRE_FRAMES; other = other + 1)
                            if (wire_outbound[other] && wire_type[other] == 8'h02 && wire_flags[other][0] &&
                                wire_key[other] == wire_key[frame] && wire_start[other] < emptied &&
                                (request_start == emptied || wire_start[other] > request_start))
                                request_start = wire_start[other];
                        retired = emptied;
                        for (hold = 0; hold < walker_holds && hold < WALKER_HOLDS; hold = hold + 1)
                            if (walker_hold_begin[hold] < emptied + 1000.0 && walker_hold_end[hold] > retired)
                                retired = walker_hold_end[hold];
                        expiry      = retired + idle_us * 1000.0;
                        held        = 0.0;
                        served_held = 0.0;
                        for (hold = 0; hold < walker_holds && hold < WALKER_HOLDS; hold = hold + 1) begin
                            held        = held + time_overlap(walker_hold_begin[hold], walker_hold_end[hold], expiry,
                                                              wire_start[frame]);
                            served_held = served_held + time_overlap(walker_hold_begin[hold], walker_hold_end[hold],
                                                                     request_start, wire_start[frame]);
                        end
                        latest = expiry + IDLE_LATE_US * 1000.0 + held;
                        if (previous_end + 1000.0 > latest)
                            latest = previous_end + 1000.0;

                        $display("idle time held by %0s: HALT of context %0d on port %0d began %0.2f us after the ACK that emptied its queue, the walker held %0.2f us since its last request began and %0.2f us after the idle time, bound %0.2f us",
                                 holder, wire_context[frame], wire_port[frame], (wire_start[frame] - emptied) / 1000.0,
                                 served_held / 1000.0, held / 1000.0, (latest - emptied) / 1000.0);
                        if (wire_start[frame] - emptied - idle_us * 1000.0 < earliest_margin)
                            earliest_margin = wire_start[frame] - emptied - idle_us * 1000.0;
                        if (wire_start[frame] - emptied < idle_us * 1000.0)
                            early = early + 1;
                        if (served_held == 0.0)
                            unheld = unheld + 1;
                        if (wire_start[frame] > latest) begin
                            late = late + 1;
                            $display("TEST FAILED: HALT of context %0d began %0.2f us after its queue emptied, later than the idle time of %0d us plus %0d us plus %0.2f us of holds, at %t",
                                     wire_context[frame], (wire_start[frame] - emptied) / 1000.0, idle_us,
                                     IDLE_LATE_US, (latest - expiry - IDLE_LATE_US * 1000.0) / 1000.0,
                                     wire_start[frame]);
                            failures = failures + 1;
                        end
                    end
                end
            end

            $display("idle time held by %0s: %0d HALT frames, %0d before the idle time, least margin %0.2f us, %0d past the bound, %0d without a hold",
                     holder, halts, early, earliest_margin / 1000.0, late, unheld);
            if (early > 0) begin
                $display("TEST FAILED: %0d of %0d contexts were released before their queue had been empty for the idle time of %0d us while %0s held the walker port, the earliest HALT %0.2f us early",
                         early, halts, idle_us, holder, -earliest_margin / 1000.0);
                failures = failures + 1;
            end
            if (unheld > 0)
                fail("a key's last request and its aging met no hold of the walker port");
            for (target = 0; target < keys; target = target + 1)
                if (halts_of_key[target] != 1) begin
                    $display("TEST FAILED: key %h sent %0d HALT frames, not one", target_keys[first_target + target],
                             halts_of_key[target]);
                    failures = failures + 1;
                end
        end
    endtask

    task run_idle_time_held;
        integer    port;
        integer    count;
        integer    key;
        integer    gap;
        integer    pause;
        integer    tag;
        integer    captures;
        integer    finished;
        integer    frame;
        integer    target;
        integer    migrated;
        integer    misplaced;
        integer    posted_before;
        integer    completed_before;
        integer    first_port [0:HELD_MOVERS-1];
        reg [31:0] free;
        reg [31:0] status;
        realtime   next_post  [0:HELD_IDLE_KEYS-1];
        realtime   started;
        realtime   waited;
        realtime   watched;
        begin
`ifndef NETLIST
            power_up;
            configure(HELD_SNAPSHOT_IDLE_US, HELD_IDLE_RESEND_US, 3);
            add_targets(2 * HELD_IDLE_KEYS + HELD_MOVERS);
            load_host_memory(32768);
            for (port = 0; port < 4; port = port + 1)
                phy.ack_delay[port] = 1000.0;
            posted_before    = posted;
            completed_before = completions_by_status[0];

            // captures back to back while twelve keys age
            wire_frames     = 0;
            wire_watching   = 1'b1;
            walker_holds    = 0;
            walker_watching = 1'b1;
            started         = $realtime;
            captures        = 0;
            watch_releases(HELD_SNAPSHOT_IDLE_US);
            fork
                watch_wire;
                begin
                    for (count = 0; count < HELD_IDLE_KEYS; count = count + 1) begin
                        post_to(count, 2100, PAYLOAD_BASE + count * 2112, tag);
                        doorbell;
                        random(38, gap);
                        sleep_us(3 + gap);
                    end
                    drain(1000);
                    waited = $realtime;
                    free   = 32'd0;
                    while (free[9:0] != contexts && $realtime - waited < 500000.0) begin
                        sleep_us(2);
                        read_register(FREE_CONTEXTS, free);
                    end
                    wire_watching = 1'b0;
                end
                while (wire_watching) begin
                    arm_trace;
                    captures = captures + 1;
                    wait_snapshot_end(status);
                    random(5, pause);
                    sleep_us(pause);
                end
            join
            walker_watching = 1'b0;
            watched         = $realtime - started;
            check_releases("snapshots");
            write_register(TRACE_CONTROL, TRACE_MASK);
            #100;
            $display("%0d captures armed while the keys aged", captures);
            check_held_halts(HELD_SNAPSHOT_IDLE_US, 0, HELD_IDLE_KEYS, "snapshots", watched);
            if (free[9:0] != contexts)
                fail("the pool did not refill after the HALTs");

            // walks of ports 2 and 3 while twelve keys on ports 0 and 1 age
            configure(HELD_WALK_IDLE_US, HELD_IDLE_RESEND_US, 8);
            phy.set_link_mode(2, 3);
            phy.set_link_mode(3, 3);
            wait_live_ports(4'b0011, 100);
            wire_frames     = 0;
            wire_watching   = 1'b1;
            walker_holds    = 0;
            walker_watching = 1'b1;
            started         = $realtime;
            held_losses     = 0;
            held_movers     = 0;
            held_returns    = 0;
            watch_releases(HELD_WALK_IDLE_US);
            fork
                watch_wire;
                begin
                    for (key = 0; key < HELD_IDLE_KEYS; key = key + 1) begin
                        post_to(HELD_IDLE_KEYS + key, 64, PAYLOAD_BASE + key * 2112, tag);
                        random(11, gap);
                        next_post[key] = $realtime + (10 + gap) * 1000.0;
                    end
                    doorbell;

                    // 64 bytes every 10 to 20 us, and the last request at a port's return
                    finished = 0;
                    while (finished < HELD_IDLE_KEYS) begin
                        #500;
                        if (held_returns > finished) begin
                            post_to(HELD_IDLE_KEYS + finished, 2100, PAYLOAD_BASE + finished * 2112, tag);
                            doorbell;
                            finished = finished + 1;
                        end
                        for (key = finished; key < HELD_IDLE_KEYS; key = key + 1)
                            if ($realtime >= next_post[key]) begin
                                post_to(HELD_IDLE_KEYS + key, 64, PAYLOAD_BASE + key * 2112, tag);
                                doorbell;
                                random(11, gap);
                                next_post[key] = $realtime + (10 + gap) * 1000.0;
                            end
                    end
                    waited = $realtime;
                    while (halts_seen(HELD_IDLE_KEYS, HELD_IDLE_KEYS) < HELD_IDLE_KEYS && $realtime - waited < 500000.0)
                        sleep_us(5);
                    wire_watching = 1'b0;
                end
                begin
                    // the keys bind before ports 2 and 3 return
                    sleep_us(10);
                    flap_port(2);
                end
                begin
                    sleep_us(10);
                    flap_port(3);
                end
            join
            walker_watching = 1'b0;
            watched         = $realtime - started;
            #100;
            wait_live_ports(4'b1111, 100);

            // bindings never migrated still wait for their first CONNECT_ACK
            for (count = 0; count < held_movers; count = count + 1)
                phy.drop_connects[phy.find_target(target_keys[2 * HELD_IDLE_KEYS + count])] = 1'b0;
            drain(1500);
            $display("%0d losses of ports 2 and 3, %0d keys bound on them", held_losses, held_movers);
            check_held_halts(HELD_WALK_IDLE_US, HELD_IDLE_KEYS, HELD_IDLE_KEYS, "walks", watched);

            // aging keys on ports 0 and 1 only, and bindings moved by the walks
            misplaced = 0;
            migrated  = 0;
            for (count = 0; count < HELD_MOVERS; count = count + 1)
                first_port[count] = -1;
            for (frame = 0; frame < wire_frames && frame < WIRE_FRAMES; frame = frame + 1)
                if (wire_outbound[frame]) begin
                    target = wire_key[frame][31:16] - 16'h0100;
                    if (target >= HELD_IDLE_KEYS && target < 2 * HELD_IDLE_KEYS && wire_port[frame] > 1)
                        misplaced = misplaced + 1;
                    if (target >= 2 * HELD_IDLE_KEYS && target < 2 * HELD_IDLE_KEYS + HELD_MOVERS &&
                        wire_type[frame] == 8'h01) begin
                        if (first_port[target - 2 * HELD_IDLE_KEYS] < 0)
                            first_port[target - 2 * HELD_IDLE_KEYS] = wire_port[frame];
                        else if (first_port[target - 2 * HELD_IDLE_KEYS] != wire_port[frame])
                            migrated = migrated + 1;
                    end
                end
            $display("%0d frames of the aging keys on ports 2 and 3, %0d CONNECT frames of migrated bindings on another port",
                     misplaced, migrated);
            if (misplaced > 0)
                fail("an aging key was bound on a port that falls");
            if (held_losses < 8 || migrated < held_losses)
                fail("too few losses or migrations while the keys aged");

            // every request with status 0, and the engine idle
            $display("%0d requests posted, %0d completed with status 0", posted - posted_before,
                     completions_by_status[0] - completed_before);
            if (completions_by_status[0] - completed_before != posted - posted_before)
                fail("not every request completed with status 0");

            // releases of the moved bindings too, before the idle time changes
            check_releases("walks");
            configure(10, 100, 3);
            check_idle(0);
`else
            fail("the idle time scenario with the walker held needs the RTL");
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // port_enable_flush
    // ------------------------------------------------------------------------
    // One 4 KB request is bound on port 0, and the port's enable bit is
    // cleared 0.5, 2, 4 and 6 us into its second DATA frame, a new key each
    // round. The fall has the effect of a link loss, so the frame on the wire
    // must end with TX_ER and no frame may start on port 0 until the bit is
    // set again, while the request completes on another port.
    //
    // The cut may come at most 1 us after the bridge chip hands over the data
    // word of the write: 3 to 4 core cycles through the command crossing
    // (shell, 3.2), two more until the new value is seen (register map,
    // 4.7), four transmit cycles for the far end of the flushed FIFO to close
    // (shell, 3.3) and two for the TX_ER byte to leave its output cell
    // (shell, 5.6) come to about 0.3 us.
    localparam real FLUSH_CUT_LIMIT = 1000.0;

    task run_port_enable_flush;
        integer    round;
        integer    port;
        integer    tag;
        integer    data_before;
        integer    aborted_before;
        integer    late_frames;
        realtime   offset;
        realtime   previous_start;
        realtime   frame_start;
        realtime   taken;
        realtime   frame_end;
        realtime   watched_start;
        realtime   first_late;
        realtime   started;
        begin
            power_up;
            configure(10, 100, 4);
            add_targets(4);
            load_host_memory(8192);
            for (port = 0; port < 4; port = port + 1)
                phy.ack_delay[port] = 1000.0;

            for (round = 0; round < 4; round = round + 1) begin
                offset         = round == 0 ? 500.0 : 2000.0 * round;
                data_before    = phy.data_frames_in[0];
                aborted_before = phy.frames_aborted[0];
                post_to(round, 4096, PAYLOAD_BASE, tag);
                doorbell;

                // end of the first DATA frame, then the start of the second
                started = $realtime;
                while (phy.data_frames_in[0] == data_before && $realtime - started < 200000.0)
                    #5;
                if (phy.data_frames_in[0] == data_before)
                    fail("no DATA frame on port 0 within 200 us of the post");
                previous_start = phy.tx_start[0];
                started        = $realtime;
                while (phy.tx_start[0] == previous_start && $realtime - started < 20000.0)
                    #5;
                if (phy.tx_start[0] == previous_start)
                    fail("no second DATA frame on port 0 within 20 us of the first");
                frame_start = phy.tx_start[0];

                // clear the enable bit inside the frame
                /* verilator lint_off ZERODLY */
                if (frame_start + offset > $realtime)
                    #(frame_start + offset - $realtime);
                /* verilator lint_on ZERODLY */
                write_register(CONTROL, 32'h0000_00E1);
                wait_commands_taken;
                taken = $realtime;
                if (!phy.tx_in_frame[0] || phy.tx_start[0] != frame_start)
                    fail("the write of CONTROL came after the second DATA frame had ended");

                while (phy.tx_in_frame[0] && phy.tx_start[0] == frame_start && $realtime - taken < 20000.0)
                    #2;
                frame_end = $realtime;
                $display("round %0d: enable bit of port 0 cleared %0.2f us into the second DATA frame, frame %0s %0.3f us later",
                         round, (taken - frame_start) / 1000.0,
                         phy.frames_aborted[0] != aborted_before ? "cut with TX_ER" : "ended whole",
                         (frame_end - taken) / 1000.0);
                if (phy.frames_aborted[0] == aborted_before) begin
                    $display("TEST FAILED: port 0: the frame on the wire ran to its end after the enable bit was cleared, no TX_ER (transmit flush) at %t",
                             $realtime);
                    failures = failures + 1;
                end else if (frame_end - taken > FLUSH_CUT_LIMIT)
                    fail("port 0: the frame on the wire was cut more than 1 us after the enable bit was cleared");

                // nothing more leaves port 0 while its enable bit is clear
                watched_start = phy.tx_start[0];
                late_frames   = 0;
                first_late    = 0.0;
                started       = $realtime;
                while (phy.request_state[tag] == 1 && $realtime - started < 500000.0) begin
                    #100;
                    if (phy.tx_start[0] != watched_start) begin
                        if (late_frames == 0)
                            first_late = phy.tx_start[0];
                        late_frames   = late_frames + 1;
                        watched_start = phy.tx_start[0];
                    end
                end
                sleep_us(10);
                if (phy.tx_start[0] != watched_start && late_frames == 0)
                    first_late = phy.tx_start[0];
                if (phy.tx_start[0] != watched_start)
                    late_frames = late_frames + 1;
                if (late_frames != 0) begin
                    $display("TEST FAILED: port 0: %0d frames started while its enable bit was clear, the first %0.2f us after the write (transmit flush) at %t",
                             late_frames, (first_late - taken) / 1000.0, $realtime);
                    failures = failures + 1;
                end
                expect_register(STATUS, 32'h0000_0010, 32'd0);
                if (phy.request_state[tag] == 1)
                    fail("the request of the disabled port did not complete within 500 us");

                write_register(CONTROL, 32'h0000_00F1);
                wait_port_live(0, 200);
            end

            drain(500);
            check_idle(0);
        end
    endtask

    // ------------------------------------------------------------------------
    // core_reset_counters
    // ------------------------------------------------------------------------
    // Every MAC counter must read zero after a core reset, whatever value the
    // transmit domain's frame toggle kept through it. The core bit resets the
    // core with ports 0 and 2 at an odd frame count since power-up, the reset
    // pin with every port odd. Before each reset every port has also taken a
    // frame with a bad FCS, so only the overflow drops are zero already.
    integer mac_sent_base     [0:3];
    integer mac_received_base [0:3];
    integer mac_corrupt_base  [0:3];
    integer mac_sent_mark     [0:3];
    integer mac_out_mark      [0:3];

    task run_core_reset_counters;
        begin
            power_up;
            configure(10, 30, 2);
            add_targets(4);
            load_host_memory(8192);
            mark_mac_base;

            counter_traffic(4'b1010);
            check_mac_counts;
            core_bit_reset;
            check_mac_cleared("the core bit");

            counter_traffic(4'b0101);
            check_mac_counts;
            core_reset;
            check_mac_cleared("the reset pin");
            check_idle(0);
        end
    endtask

    task mark_mac_base;
        integer port;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                mac_sent_base[port]     = phy.frames_in[port];
                mac_received_base[port] = phy.frames_out[port] - phy.frames_corrupted[port];
                mac_corrupt_base[port]  = phy.frames_corrupted[port];
            end
        end
    endtask

    // Target p takes one request, two where its bit is set, so port p sends
    // a CONNECT, one DATA frame a request and a HALT. Each port then gets an
    // unmatched ACK and a copy of it with a bad FCS.
    task counter_traffic(input [3:0] second);
        integer port;
        integer tag;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                post_to(port, 128, PAYLOAD_BASE + 256 * port, tag);
                if (second[port])
                    post_to(port, 128, PAYLOAD_BASE + 256 * port + 128, tag);
            end
            doorbell;
            drain(500);
            check_idle(0);

            for (port = 0; port < 4; port = port + 1) begin
                phy.inject_reply(port, 8'h82, 16'hFFFF, 8'd0, 24'd0, 32'hFFFF_FFFF, 32'd0);
                phy.fcs_percent[port] = 100;
                phy.queue_reply(port, 8'h82, 16'hFFFF, 8'd0, 24'd0, 32'hFFFF_FFFF, 32'd0,
                                phy.source_address + port);
                phy.fcs_percent[port] = 0;
            end
            sleep_us(5);
        end
    endtask

    // The MAC counters against the PHY model since the last core reset
    task automatic check_mac_counts;
        integer    port;
        integer    odd_ports;
        reg [31:0] sent;
        reg [31:0] received;
        reg [31:0] errors;
        reg [31:0] drops;
        begin
            odd_ports = 0;
            for (port = 0; port < 4; port = port + 1) begin
                read_register(MAC_COUNTERS + 4 * port, sent);
                read_register(MAC_COUNTERS + 4 * port + 1, received);
                read_register(MAC_COUNTERS + 4 * port + 2, errors);
                read_register(MAC_COUNTERS + 4 * port + 3, drops);
                $display("port %0d before the reset: MAC sent %0d, received %0d, FCS errors %0d, overflow drops %0d; %0d frames since power-up",
                         port, sent, received, errors, drops, phy.frames_in[port]);
                if (sent != phy.frames_in[port] - mac_sent_base[port] ||
                    received != phy.frames_out[port] - phy.frames_corrupted[port] - mac_received_base[port] ||
                    errors != phy.frames_corrupted[port] - mac_corrupt_base[port] || drops != 0) begin
                    $display("TEST FAILED: port %0d MAC counters differ from the PHY model: sent %0d of %0d, received %0d of %0d, FCS errors %0d of %0d at %t",
                             port, sent, phy.frames_in[port] - mac_sent_base[port], received,
                             phy.frames_out[port] - phy.frames_corrupted[port] - mac_received_base[port], errors,
                             phy.frames_corrupted[port] - mac_corrupt_base[port], $realtime);
                    failures = failures + 1;
                end
                if (phy.frames_in[port] % 2 == 1)
                    odd_ports = odd_ports + 1;
                mac_sent_mark[port] = phy.frames_in[port] + phy.frames_aborted[port];
                mac_out_mark[port]  = phy.frames_out[port];
            end
            if (odd_ports == 0)
                fail("no port has sent an odd number of frames, so the reset meets no set toggle");
        end
    endtask

    // Every MAC counter reads zero, and no frame has moved on any port since
    // the counts before the reset.
    task automatic check_mac_cleared(input [8*16-1:0] means);
        integer    port;
        integer    counter;
        reg [31:0] value;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                if (phy.frames_in[port] + phy.frames_aborted[port] != mac_sent_mark[port] ||
                    phy.frames_out[port] != mac_out_mark[port])
                    fail("a frame moved between the reset and the counter reads");
                for (counter = 0; counter < 4; counter = counter + 1) begin
                    read_register(MAC_COUNTERS + 4 * port + counter, value);
                    if (value != 32'd0) begin
                        $display("TEST FAILED: port %0d MAC %0s reads %0d after a core reset by %0s, expected 0 at %t",
                                 port, counter == 0 ? "FRAMES_SENT" : counter == 1 ? "FRAMES_RECEIVED" :
                                 counter == 2 ? "FCS_ERRORS" : "OVERFLOW_DROPS", value, means, $realtime);
                        failures = failures + 1;
                    end
                end
            end
            $display("MAC counters read after the core reset by %0s", means);
            mark_mac_base;
        end
    endtask

    // ------------------------------------------------------------------------
    // core_reset_mdc
    // ------------------------------------------------------------------------
    // MDC high and low times
    // Every MDC phase on both sides, in every scenario, must last at least
    // 160 ns (IEEE Std 802.3, 22.2.2.13, as cited by the I/O timing
    // specification). A phase is timed from one edge between known levels to
    // the next, so the level held from time zero is not judged.
    localparam real MDC_PHASE_MIN = 160.0;

    integer  mdc_phases;
    integer  mdc_short_phases;
    realtime mdc_shortest_high;
    realtime mdc_shortest_low;

    initial begin
        mdc_phases        = 0;
        mdc_short_phases  = 0;
        mdc_shortest_high = 1.0e9;
        mdc_shortest_low  = 1.0e9;
    end

    genvar mdc_side;
    generate
        for (mdc_side = 0; mdc_side < 2; mdc_side = mdc_side + 1) begin : mdc_timing
            reg      level;
            reg      level_known;
            realtime edge_time;

            initial begin
                level       = 1'b0;
                level_known = 1'b0;
                edge_time   = -1.0;
            end

            always @(mdio_clock[mdc_side])
                if (mdio_clock[mdc_side] === 1'b0 || mdio_clock[mdc_side] === 1'b1) begin
                    if (level_known && mdio_clock[mdc_side] !== level) begin
                        if (edge_time >= 0.0) begin
                            mdc_phases = mdc_phases + 1;
                            if (level && $realtime - edge_time < mdc_shortest_high)
                                mdc_shortest_high = $realtime - edge_time;
                            if (!level && $realtime - edge_time < mdc_shortest_low)
                                mdc_shortest_low = $realtime - edge_time;
                            if ($realtime - edge_time < MDC_PHASE_MIN) begin
                                mdc_short_phases = mdc_short_phases + 1;
                                failures         = failures + 1;
                                if (mdc_short_phases <= 4)
                                    $display("TEST FAILED: MDC %0s %0s phase of %0.1f ns, under 160 ns (IEEE Std 802.3, 22.2.2.13) at %t",
                                             mdc_side ? "right" : "left", level ? "high" : "low", $realtime - edge_time,
                                             $realtime);
                            end
                        end
                        edge_time = $realtime;
                    end
                    level       = mdio_clock[mdc_side];
                    level_known = 1'b1;
                end
        end
    endgenerate

    // MDC level at each core reset, left side
    // A reset that clears MDC does so in its own time step, so a fall in
    // that step counts as MDC high when the reset asserted.
`ifndef NETLIST
    reg      mdc_level_at_reset;
    realtime mdc_time_at_reset;
    realtime mdc_left_rise;
    realtime mdc_left_fall;
    integer  mdc_early_resets;

    initial begin
        mdc_level_at_reset = 1'b0;
        mdc_time_at_reset  = 0.0;
        mdc_left_rise      = 0.0;
        mdc_left_fall      = 0.0;
        mdc_early_resets   = 0;
    end

    always @(posedge mdio_clock[0]) mdc_left_rise = $realtime;
    always @(negedge mdio_clock[0]) mdc_left_fall = $realtime;

    always @(negedge dut.core_reset_n) begin
        mdc_level_at_reset = mdc_left_rise > mdc_left_fall || mdc_left_fall == $realtime;
        mdc_time_at_reset  = $realtime - (mdc_level_at_reset ? mdc_left_rise : mdc_left_fall);
        if (mdc_level_at_reset && mdc_time_at_reset < MDC_PHASE_MIN)
            mdc_early_resets = mdc_early_resets + 1;
    end
`endif

    // The core bit of DOMAIN_RESET is written twelve times, at moments spread
    // over one MDC period with a random offset each. About a third of the
    // resets assert in the first 160 ns of an MDC high phase, and the MDC
    // check above must see no short phase.
    localparam MDC_RESETS = 12;

    task run_core_reset_mdc;
        integer reset;
        integer offset;
        integer falls;
        begin
`ifndef NETLIST
            power_up;
            configure(10, 30, 4);
            mdc_early_resets = 0;
            for (reset = 0; reset < MDC_RESETS; reset = reset + 1) begin
                random(36, offset);
                offset = reset * 440 / MDC_RESETS + offset;
                @(posedge mdio_clock[0]);
                /* verilator lint_off ZERODLY */
                #(offset);
                /* verilator lint_on ZERODLY */
                falls = usb_reset_falls;
                usb_reset_allowed = 1'b1;
                mark_probe(CORE_DOMAIN);
                core_bit_write(20);
                wait_chip_reset(falls, 5);
                usb_reset_allowed = 1'b0;
                core_reads_after("after a core reset by DOMAIN_RESET");
                check_probe(CORE_DOMAIN, "core");
                $display("core reset %0d: MDC %0s for %0.0f ns when the core reset asserted", reset,
                         mdc_level_at_reset ? "high" : "low", mdc_time_at_reset);
            end
            configure(10, 30, 4);
            wait_ready;

            $display("MDC: %0d phases checked, shortest high %0.1f ns, shortest low %0.1f ns, %0d short; %0d of %0d core resets in the first 160 ns of a high phase",
                     mdc_phases, mdc_shortest_high, mdc_shortest_low, mdc_short_phases, mdc_early_resets, MDC_RESETS);
            if (mdc_early_resets < 3)
                fail("fewer than three core resets met the first 160 ns of an MDC high phase");
`else
            fail("the scenario watches signals inside the design");
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // rearm_snapshot
    // ------------------------------------------------------------------------
    // A capture is armed, cleared in its snapshot and armed again, three
    // times with the engine idle and its PHYs held in reset and three times
    // under traffic. Each capture armed again is checked and replayed.
    task run_rearm_snapshot;
        integer     trial;
        integer     first_record;
        integer     port;
        integer     waited;
        reg [31:0]  value;
        reg [255:0] file_name;
        reg         rearm_done;
        begin
            power_up;
            configure(10, 50, 2);
            add_targets(48);
            load_host_memory(16384);

            // idle engine, every PHY held in reset by PHY_CONTROL
            write_register(16'h0102, 32'h0000_130F);
            waited = 0;
            value  = 32'h0000_00FF;
            while (value[7:0] != 8'd0 && waited < 400) begin
                sleep_us(4);
                waited = waited + 4;
                read_register(STATUS, value);
            end
            if (value[7:0] != 8'd0)
                fail("ports still up 400 us after their PHYs were held in reset");
            first_record = 0;
            for (trial = 0; trial < 3; trial = trial + 1) begin
                file_name = {"rearm_snapshot_", 8'h31 + trial[7:0], ".txt"};
                rearm_in_snapshot(40 + 30 * trial, file_name, first_record);
                first_record = trace_count;
            end

            // loaded engine, replies held 20 us so contexts keep their queues
            write_register(16'h0102, 32'h0000_1300);
            wait_ready;
            for (port = 0; port < 4; port = port + 1)
                phy.ack_delay[port] = 20000.0;
            rearm_done = 1'b0;
            fork
                while (!rearm_done)
                    traffic(32, 0, target_count, 64, 512, 192);
                begin
                    sleep_us(60);
                    for (trial = 3; trial < 6; trial = trial + 1) begin
                        file_name = {"rearm_snapshot_", 8'h31 + trial[7:0], ".txt"};
                        rearm_in_snapshot(40 + 30 * (trial - 3), file_name, first_record);
                        first_record = trace_count;
                        sleep_us(20);
                    end
                    rearm_done = 1'b1;
                end
            join
            drain(2000);
            check_idle(0);
        end
    endtask

    // A capture is armed, cleared after the given number of no-operation
    // words, which lands in its snapshot, and armed again two words later.
    // Every word of that sequence is queued at once, so nothing else enters
    // the host stream between them. The host waits for TRACE_STATUS bit 18 to
    // fall, and the capture armed again must then begin with a whole snapshot
    // of its own (trace record format, trace capture 3.1).
    task automatic rearm_in_snapshot(input integer words, input [8*256-1:0] file_name, input integer first_record);
        integer    word;
        integer    waited;
        reg [31:0] status;
        begin
            arm_trace;
            for (word = 0; word < words; word = word + 1)
                send(32'd0);
            write_register(TRACE_CONTROL, TRACE_MASK);
            send(32'd0);
            send(32'd0);
            write_register(TRACE_CONTROL, TRACE_MASK | 32'd1);

            // triggered, and the snapshot written
            waited = 0;
            status = 32'd0;
            while ((!status[16] || status[18]) && waited < 200) begin
                sleep_us(2);
                waited = waited + 2;
                read_register(TRACE_STATUS, status);
            end
            if (!status[16] || status[18])
                fail("capture armed again not triggered, or its snapshot still running after 200 us");
            read_trace(file_name, first_record);
            check_rearmed_snapshot(words, first_record);
        end
    endtask

    // The capture must start with TRIGGER, its first snapshot record must be
    // SNAP_BEGIN, and the snapshot must hold exactly one SNAP_BEGIN and one
    // SNAP_END, the free contexts, bound entries and waiting buckets that
    // SNAP_BEGIN counts, and one generation for every context.
    task automatic check_rearmed_snapshot(input integer words, input integer first_record);
        integer     record;
        integer     slot;
        integer     begins;
        integer     ends;
        integer     begin_record;
        integer     end_record;
        integer     free_listed;
        integer     generations;
        integer     entries;
        integer     waits;
        integer     free_counted;
        integer     bound_counted;
        integer     waits_counted;
        reg [4:0]   first_kind;
        reg [4:0]   kind;
        reg [107:0] value;
        begin
            begins        = 0;
            ends          = 0;
            begin_record  = -1;
            end_record    = -1;
            free_listed   = 0;
            generations   = 0;
            entries       = 0;
            waits         = 0;
            free_counted  = -1;
            bound_counted = -1;
            waits_counted = -1;
            first_kind    = 5'd0;
            for (record = first_record; record < trace_count; record = record + 1) begin
                value = trace_records[record];
                kind  = value[107:103];
                if (kind >= 5'h10 && kind <= 5'h16 && first_kind == 5'd0)
                    first_kind = kind;
                case (kind)
                    5'h10: begin
                        begins        = begins + 1;
                        begin_record  = record;
                        free_counted  = value[30:22];
                        bound_counted = value[66:58] + value[57:49] + value[48:40] + value[39:31];
                        waits_counted = value[21:11];
                    end
                    5'h11:
                        for (slot = 0; slot < 7; slot = slot + 1)
                            if (value[69 - 10 * slot])
                                free_listed = free_listed + 1;
                    5'h12:
                        generations = generations + (contexts - value[70:62] < 7 ? contexts - value[70:62] : 7);
                    5'h13: entries = entries + 1;
                    5'h15: waits = waits + 1;
                    5'h16: begin
                        ends       = ends + 1;
                        end_record = record;
                    end
                    default: ;
                endcase
            end
            $display("capture armed again %0d words after the first: %0d records, first snapshot kind %h, %0d SNAP_BEGIN, %0d SNAP_END, %0d of %0d free contexts, %0d generations, %0d of %0d entries, %0d of %0d waiting buckets",
                     words, trace_count - first_record, first_kind, begins, ends, free_listed, free_counted,
                     generations, entries, bound_counted, waits, waits_counted);
            if (trace_count == first_record || trace_records[first_record][107:103] != 5'h1F)
                fail("capture armed again does not begin with TRIGGER");
            if (first_kind != 5'h10)
                $display("TEST FAILED: capture armed again in a snapshot has no snapshot of its own: its first snapshot record is kind %h, not SNAP_BEGIN, at %t",
                         first_kind, $realtime);
            if (first_kind != 5'h10)
                failures = failures + 1;
            else if (begins != 1 || ends != 1 || end_record < begin_record)
                fail("capture armed again does not hold one SNAP_BEGIN followed by one SNAP_END");
            else if (free_listed != free_counted || generations != contexts || entries != bound_counted ||
                     waits != waits_counted)
                fail("snapshot of the capture armed again is not whole");
        end
    endtask

    // ------------------------------------------------------------------------
    // rearm_trace_read
    // ------------------------------------------------------------------------
    // A capture is armed again while its records are unread, and a trace read
    // of 256 records is the very next host word. The read must return only
    // records of the new capture, none of kind 0, and a group count equal to
    // the records that it carries (register map, 4.5).
    task run_rearm_trace_read;
        reg [31:0] status;
        reg [31:0] written;
        reg [31:0] lost;
        reg [31:0] value;
        integer    snapshot;
        integer    first;
        integer    returned;
        integer    record;
        integer    empty;
        integer    file;
        begin
            power_up;

            // An idle engine's capture holds TRIGGER, SNAP_BEGIN, the free
            // FIFO and the generations at seven contexts a record, and SNAP_END
            // (interface specification, 6.1).
            snapshot = 3 + 2 * ((contexts + 6) / 7);

            // first capture, left unread
            arm_trace;
            wait_snapshot_end(status);
            $display("first capture: %0d records unread, %0d expected", status[12:0], snapshot);
            if (status[12:0] != snapshot)
                fail("first capture does not hold the snapshot of an idle engine");

            // armed again, trace read right behind the arm
            first = trace_count;
            arm_trace;
            read_trace_group(256, returned);
            read_register(ID, value);
            empty = 0;
            for (record = first; record < first + returned; record = record + 1)
                if (trace_records[record][107:103] == 5'h00)
                    empty = empty + 1;
            if (returned > 0)
                $display("trace read behind the arm: %0d records, %0d of kind 0, first of kind %h", returned, empty,
                         trace_records[first][107:103]);
            else
                $display("trace read behind the arm: no record");
            if (empty != 0)
                $display("TEST FAILED: trace read behind a re-arm returned %0d records of kind 0 in a group of %0d at %t",
                         empty, returned, $realtime);
            if (empty != 0)
                failures = failures + 1;
            if (returned > 0 && trace_records[first][107:103] != 5'h1F)
                fail("trace read behind a re-arm does not start at the TRIGGER of the new capture");
            if (returned > snapshot)
                fail("trace read behind a re-arm returned more records than the new capture holds");

            // the rest of the new capture
            wait_snapshot_end(status);
            write_register(TRACE_CONTROL, TRACE_MASK);
            sleep_us(2);
            read_register(TRACE_WRITTEN, written);
            read_register(TRACE_LOST, lost);
            trace_read_rest(first + returned);
            $display("second capture: %0d records written, %0d lost, %0d read", written, lost, trace_count - first);
            if (written != snapshot || lost != 0)
                fail("second capture does not hold the snapshot of an idle engine");
            if (trace_count - first != written)
                fail("records read since the re-arm differ from TRACE_WRITTEN");
            empty = 0;
            for (record = first + returned; record < trace_count; record = record + 1)
                if (trace_records[record][107:103] == 5'h00)
                    empty = empty + 1;
            if (empty != 0)
                fail("records of kind 0 after the first trace read of the second capture");

            file = $fopen(trace_file, "w");
            $fdisplay(file, "# configuration 0x%h", configuration);
            for (record = first; record < trace_count; record = record + 1)
                $fdisplay(file, "%h", trace_records[record]);
            $fclose(file);
        end
    endtask

    task automatic wait_snapshot_end(output [31:0] status);
        integer tries;
        begin
            tries  = 0;
            status = 32'd0;
            while ((!status[16] || status[18]) && tries < 100) begin
                sleep_us(1);
                read_register(TRACE_STATUS, status);
                tries = tries + 1;
            end
            if (!status[16] || status[18])
                fail("capture not triggered or snapshot not ended after 100 us");
        end
    endtask

    // ------------------------------------------------------------------------
    // sdram_reset_pins
    // ------------------------------------------------------------------------
`ifndef NETLIST
    // Last core edge at each fall of CKE, from the nearest SDRAM clock edge
    // at the pins, -5 to 5 ns. A clear launched at that edge meets the input
    // window of the device from -1.5 ns to 0.8 ns.
    realtime cke_core_edge;
    real     cke_offset;

    initial begin
        cke_core_edge = 0.0;
        cke_offset    = 10.0;
    end

    always @(posedge dut.core_clock)
        cke_core_edge = $realtime;

    always @(negedge sdram_a_clock_enable) begin : cke_fall
        realtime core_edge;
        core_edge = cke_core_edge;
        @(posedge sdram_a_clock);
        cke_offset = core_edge - $realtime;
        while (cke_offset < -5.0)
            cke_offset = cke_offset + 10.0;
    end
`endif

    // The SDRAM domain is reset by its DOMAIN_RESET bit 20 times while work
    // requests read payload from host memory and a memory write leads each
    // pulse. Before each pulse the SDRAM clock is moved against the core
    // clock, so the pulses meet it at phases spread over its period. Neither
    // SDRAM model may see the command, bank, address or mask pins change
    // inside the input setup and hold of 1.5 and 0.8 ns (I/O timing
    // specification, section 3.2). A clear launched at a core edge meets
    // that window when the edge lies between 1.5 ns before and 0.8 ns after
    // an SDRAM clock edge at the pins, and at least three pulses must. Host
    // memory must keep the whole pattern (memory specification, section 7.1).
    task run_sdram_reset_pins;
        integer step;
        integer chunk;
        integer errors_before;
        integer caught;
        integer in_window;
        real    phase;
        real    shift;
        reg     window;
        reg     pulses_done;
        begin
`ifndef NETLIST
            power_up;
            configure(10, 30, 8);
            add_targets(32);
            load_host_memory(PAYLOAD_BYTES);

            pulses_done = 1'b0;
            caught      = 0;
            in_window   = 0;
            fork
                while (!pulses_done)
                    traffic(16, 0, target_count, 1024, 4096, 32);
                begin
                    sleep_us(20);
                    for (step = 0; step < 20; step = step + 1) begin
                        sdram_phase(phase);
                        shift = 0.25 + 0.5 * step - phase;
                        if (shift < 0.0)
                            shift = shift + 10.0;
                        if (shift > 0.01)
                            shift_sdram_clock(shift);

                        errors_before = sdram_a.errors + sdram_b.errors;
                        sdram_pulse_behind_write(PAYLOAD_BASE + 1024 * step);
                        window = cke_offset > -1.5 && cke_offset < 0.8;
                        if (window)
                            in_window = in_window + 1;
                        $display("  SDRAM pulse %0d: core edge %0.2f ns from the SDRAM clock edge, %0s the input window, %0d SDRAM model errors",
                                 step, cke_offset, window ? "inside" : "outside", sdram_a.errors + sdram_b.errors - errors_before);
                        if (sdram_a.errors + sdram_b.errors != errors_before) begin
                            caught = caught + 1;
                            $display("TEST FAILED: DOMAIN_RESET pulse of the SDRAM domain changed the SDRAM pins asynchronously, inside the input window, core edge %0.2f ns from the SDRAM clock edge at %t",
                                     cke_offset, $realtime);
                            failures = failures + 1;
                        end
                    end
                    pulses_done = 1'b1;
                end
            join
            drain(2000);
            $display("%0d of 20 SDRAM pulses with a core edge inside the input window, %0d with a pin change inside it",
                     in_window, caught);
            if (in_window < 3)
                fail("fewer than three SDRAM pulses met a phase inside the input window");

            // the whole pattern
            for (chunk = 0; chunk < loaded_bytes / 1024; chunk = chunk + 1)
                memory_read(PAYLOAD_BASE + 1024 * chunk, 256);
            wait_memory_reads;
            check_idle(0);
`else
            fail("the SDRAM reset pins scenario needs the RTL");
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // disarm_snapshot
    // ------------------------------------------------------------------------
`ifndef NETLIST
    // Latest capture as the trace unit's ports show it: its arm and disarm
    // cycles, the records that trace capture 3.1 and 3.3 say it keeps, and
    // the SNAP_BEGIN and SNAP_END of the snapshot that it requested.
    integer    disarm_age;
    integer    disarm_kept;
    integer    disarm_snapshot_kept;
    reg [31:0] disarm_arm_cycle;
    reg [31:0] disarm_fall_cycle;
    reg [31:0] disarm_request_cycle;
    reg [31:0] disarm_begin_cycle;
    reg [31:0] disarm_end_cycle;
    reg        disarm_arm_previous;
    reg        disarm_window;
    reg        disarm_triggered;
    reg        disarm_fallen;
    reg        disarm_requested;
    reg        disarm_begun;
    reg        disarm_ended;
    reg        disarm_last_clear;
    integer    disarm_limit;

    initial begin
        disarm_age           = 0;
        disarm_kept          = 0;
        disarm_snapshot_kept = 0;
        disarm_arm_cycle     = 32'd0;
        disarm_fall_cycle    = 32'd0;
        disarm_request_cycle = 32'd0;
        disarm_begin_cycle   = 32'd0;
        disarm_end_cycle     = 32'd0;
        disarm_arm_previous  = 1'b0;
        disarm_window        = 1'b0;
        disarm_triggered     = 1'b0;
        disarm_fallen        = 1'b0;
        disarm_requested     = 1'b0;
        disarm_begun         = 1'b0;
        disarm_ended         = 1'b0;
        disarm_last_clear    = 1'b0;
        disarm_limit         = 16;
    end

    always @(posedge dut.core_clock) begin : disarm_probe
        integer    source;
        reg        armed;
        reg        valid;
        reg [4:0]  kind;
        reg [31:0] cycle;
        cycle = dut.engine.cycle;
        armed = dut.engine.capture_arm === 1'b1;

        // arm in cycle a, trigger on arm in cycle a + 2
        if (armed && !disarm_arm_previous) begin
            disarm_arm_cycle     = cycle;
            disarm_age           = 0;
            disarm_kept          = 0;
            disarm_snapshot_kept = 0;
            disarm_window        = 1'b0;
            disarm_triggered     = 1'b0;
            disarm_fallen        = 1'b0;
            disarm_requested     = 1'b0;
            disarm_begun         = 1'b0;
            disarm_ended         = 1'b0;
        end else
            disarm_age = disarm_age + 1;
        if (!armed && disarm_arm_previous) begin
            disarm_fallen     = 1'b1;
            disarm_fall_cycle = cycle;
        end
        if (armed && disarm_age == 2 && !disarm_fallen) begin
            disarm_triggered = 1'b1;
            disarm_window    = 1'b1;
            disarm_kept      = 1;
        end

        // own snapshot, from the first SNAP_BEGIN two cycles after the trigger
        if (dut.engine.snapshot_request === 1'b1) begin
            disarm_requested     = 1'b1;
            disarm_request_cycle = cycle;
            disarm_begun         = 1'b0;
            disarm_ended         = 1'b0;
        end
        kind = dut.engine.binding_trace_record[107:103];
        if (dut.engine.binding_trace_valid === 1'b1 && disarm_requested) begin
            if (!disarm_begun && kind == 5'h10 && cycle != disarm_request_cycle) begin
                disarm_begun       = 1'b1;
                disarm_begin_cycle = cycle;
            end else if (disarm_begun && !disarm_ended && kind == 5'h16) begin
                disarm_ended     = 1'b1;
                disarm_end_cycle = cycle;
            end
        end

        // records kept from the trigger up to the cycle the arm bit falls
        if (disarm_window) begin
            for (source = 0; source < 7; source = source + 1) begin
                case (source)
                    0: begin
                        valid = dut.engine.binding_trace_valid === 1'b1;
                        kind  = dut.engine.binding_trace_record[107:103];
                    end
                    1: begin
                        valid = dut.engine.queue_trace_valid === 1'b1;
                        kind  = dut.engine.queue_trace_record[107:103];
                    end
                    2: begin
                        valid = dut.engine.host_trace_valid === 1'b1;
                        kind  = dut.engine.host_trace_record[107:103];
                    end
                    default: begin
                        valid = dut.engine.port_trace_valid[source - 3] === 1'b1;
                        kind  = dut.engine.port_trace_record[108 * (source - 3) + 103 +: 5];
                    end
                endcase
                if (valid && kind >= 5'h10 && kind <= 5'h16) begin
                    if (disarm_begun) begin
                        disarm_kept          = disarm_kept + 1;
                        disarm_snapshot_kept = disarm_snapshot_kept + 1;
                    end
                end else if (valid && kind != 5'h0D && kind != 5'h0E)
                    disarm_kept = disarm_kept + 1;
            end
            if (disarm_fallen)
                disarm_window = 1'b0;
        end
        disarm_arm_previous = armed;
    end
`endif

    // A capture with trigger source 0 and classes 0x0F is cleared 0, 1 or 2
    // no-operation words after its arm, one command stream, so it is
    // disarmed before or just after the binding core begins the snapshot
    // that it requested. Bit 18 of TRACE_STATUS must have fallen 30 us later,
    // once that snapshot has presented its SNAP_END (trace capture 3.1). The
    // trials run light and heavy loads, a burst into a full bucket just ahead
    // of the arm, and a snapshot already under way, whose end the new request
    // must wait for. A normal capture afterwards must still snapshot and
    // replay.
    task run_disarm_snapshot;
        integer     trial;
        integer     port;
        integer     first;
        integer     record;
        integer     begins;
        integer     ends;
        integer     late;
        integer     cleared;
        reg [31:0]  status;
        reg         trials_done;
        begin
`ifndef NETLIST
            power_up;
            configure(10, 50, 2);
            add_targets(48);
            add_bucket_targets(8, 10'h2AA);
            load_host_memory(16384);

            // replies held 20 us so contexts keep their queues
            for (port = 0; port < 4; port = port + 1)
                phy.ack_delay[port] = 20000.0;
            late        = 0;
            cleared     = 0;
            trials_done = 1'b0;
            fork
                while (!trials_done)
                    traffic(8, 0, 48, 64, 512, disarm_limit);
                begin
                    sleep_us(40);
                    for (trial = 0; trial < 12; trial = trial + 1) begin
                        disarm_limit = trial < 3 ? 16 : 192;
                        if (trial == 3)
                            sleep_us(40);
                        disarm_trial(trial, trial % 3, trial >= 6 && trial < 9, trial >= 9);
                        if (disarm_begun && $signed(disarm_begin_cycle - disarm_fall_cycle) > 0)
                            late = late + 1;
                        if (disarm_last_clear)
                            cleared = cleared + 1;
                        sleep_us(10);
                    end
                    $display("disarmed captures: %0d of 12 with the requested snapshot begun after the disarm, bit 18 clear after the requested SNAP_END in %0d of 12",
                             late, cleared);
                    if (late == 0)
                        fail("no disarm landed before the requested snapshot began");

                    // normal capture under the same load
                    first = trace_count;
                    arm_trace;
                    wait_snapshot_end(status);
                    sleep_us(40);
                    read_trace(trace_file, first);
                    begins = 0;
                    ends   = 0;
                    for (record = first; record < trace_count; record = record + 1) begin
                        if (trace_records[record][107:103] == 5'h10)
                            begins = begins + 1;
                        if (trace_records[record][107:103] == 5'h16 && begins == 1)
                            ends = ends + 1;
                    end
                    $display("capture after the disarms: %0d records, %0d SNAP_BEGIN, %0d SNAP_END after it",
                             trace_count - first, begins, ends);
                    if (trace_count == first || trace_records[first][107:103] != 5'h1F)
                        fail("capture after the disarms does not begin with TRIGGER");
                    if (begins != 1 || ends != 1)
                        fail("capture after the disarms does not hold one SNAP_BEGIN followed by one SNAP_END");
                    trials_done = 1'b1;
                end
            join
            drain(2000);
            if (completions_by_status[1] + completions_by_status[2] != 0)
                fail("requests completed with a non-zero status");
            check_idle(0);
`else
            fail("the disarm snapshot scenario needs the RTL");
`endif
        end
    endtask

`ifndef NETLIST
    // With burst set, 16 requests to the keys of one full bucket lead the
    // arm in the same command stream. With under_way set, another capture is
    // armed 40 words ahead and cleared, so its snapshot is usually running
    // when the new capture requests one, and the requested snapshot can end
    // more than 30 us after the disarm. TRACE_STATUS is then read again 60 us
    // after the disarm.
    task automatic disarm_trial(input integer trial, input integer words, input burst, input under_way);
        integer    word;
        integer    late_read;
        integer    first;
        integer    record;
        integer    snapshot_records;
        reg [31:0] early;
        reg [31:0] status;
        reg [31:0] written;
        reg [31:0] lost;
        reg        ended_before;
        reg        ended_after;
        realtime   disarmed;
        begin
            if (burst) begin
                for (word = 0; word < 16; word = word + 1)
                    post_random(48, 8, 64, 256);
                doorbell;
            end
            if (under_way) begin
                write_register(TRACE_CONTROL, TRACE_MASK | 32'd1);
                for (word = 0; word < 40; word = word + 1)
                    send(32'd0);
                write_register(TRACE_CONTROL, TRACE_MASK);
            end
            write_register(TRACE_CONTROL, TRACE_MASK | 32'd1);
            for (word = 0; word < words; word = word + 1)
                send(32'd0);
            write_register(TRACE_CONTROL, TRACE_MASK);
            disarmed = $realtime;

            // A read whose answer arrives before SNAP_END was sampled inside
            // the snapshot, and one sent after SNAP_END was sampled after it.
            // A read that straddles SNAP_END is not judged.
            read_register(TRACE_STATUS, early);
            if (!disarm_ended && disarm_triggered && (!early[16] || !early[18]))
                fail("TRACE_STATUS bits 16 and 18 not both set before the requested SNAP_END");
            status       = early;
            ended_before = 1'b0;
            for (late_read = 1; late_read <= (under_way ? 2 : 1); late_read = late_read + 1) begin
                while ($realtime - disarmed < 30000.0 * late_read)
                    #100;
                ended_before = disarm_ended;
                read_register(TRACE_STATUS, status);
                ended_after = disarm_ended;
                $display("disarm trial %0d: TRACE_STATUS %h %0d us after the disarm, requested SNAP_END %0s",
                         trial, status, 30 * late_read, ended_before ? "presented" : ended_after ? "presented during the read" : "not yet presented");
                if (!ended_after && disarm_triggered && !status[18])
                    fail("TRACE_STATUS bit 18 clear before the requested SNAP_END");
                if (ended_before && status[18])
                    $display("TEST FAILED: TRACE_STATUS %h keeps bit 18 set %0d us after the disarm, %0d cycles after the SNAP_END of the requested snapshot, at %t",
                             status, 30 * late_read, dut.engine.cycle - disarm_end_cycle, $realtime);
                if (ended_before && status[18])
                    failures = failures + 1;
            end
            disarm_last_clear = ended_before && !status[18];
            read_register(TRACE_WRITTEN, written);
            read_register(TRACE_LOST, lost);
            first = trace_count;
            trace_read_rest(first);
            snapshot_records = 0;
            for (record = first; record < trace_count; record = record + 1)
                if (trace_records[record][107:103] >= 5'h10 && trace_records[record][107:103] <= 5'h16)
                    snapshot_records = snapshot_records + 1;

            $display("disarm trial %0d: %0d words, %0s%0sarm bit high for %0d cycles, SNAP_BEGIN %0d and SNAP_END %0d cycles after the disarm, status %h behind the disarm, %0d records (%0d snapshot) read against %0d (%0d) kept, %0d written, %0d lost",
                     trial, words, burst ? "bucket burst, " : "", under_way ? "snapshot under way, " : "",
                     disarm_fall_cycle - disarm_arm_cycle, $signed(disarm_begin_cycle - disarm_fall_cycle),
                     $signed(disarm_end_cycle - disarm_fall_cycle), early, trace_count - first, snapshot_records,
                     disarm_kept, disarm_snapshot_kept, written, lost);

            // snapshot of this capture seen at the binding core
            if (!disarm_triggered)
                fail("capture disarmed before its trigger on arm");
            if (!ended_before)
                fail("requested snapshot not ended before the last TRACE_STATUS read");

            // other TRACE_STATUS fields and the records
            if (status[16] != disarm_triggered || status[17])
                fail("TRACE_STATUS triggered or full bit wrong after the disarm");
            if (status[12:0] != disarm_kept || written != disarm_kept || lost != 0)
                fail("TRACE_STATUS, TRACE_WRITTEN or TRACE_LOST differ from the records the capture keeps");
            if (trace_count - first != disarm_kept || snapshot_records != disarm_snapshot_kept)
                fail("records read back differ from the records the capture keeps");
            if (trace_count == first || trace_records[first][107:103] != 5'h1F)
                fail("disarmed capture does not begin with TRIGGER");
        end
    endtask
`endif

`ifndef NETLIST
    // Time from a core clock edge to the next SDRAM clock edge at the pins,
    // 0 to 10 ns. The PLL models follow the oscillator only to their delay
    // resolution, so the phase drifts by some tens of picoseconds a
    // microsecond.
    task automatic sdram_phase(output real phase);
        realtime core_edge;
        begin
            @(posedge dut.core_clock);
            core_edge = $realtime;
            @(posedge sdram_a_clock);
            phase = $realtime - core_edge;
            if (phase > 9.999)
                phase = phase - 10.0;
        end
    endtask

    // The memory PLL loses lock across one fall of its clock, with that half
    // period stretched by the shift, which delays the SDRAM clock against the
    // core clock as another bitstream could place it. The loss starts 3.3 ns
    // after an SDRAM edge, 4.2 ns ahead of the next clock edge at the pins,
    // and the host waits for both controllers to restart.
    task automatic shift_sdram_clock(input real shift);
        reg [31:0] value;
        integer    waited;
        begin
            lose_lock(1'b0, 1.0 + shift / (dut.memory_pll.period / 8.0));
            #2.0;
            dut.memory_pll.unlock = 1'b0;
            waited = 0;
            value  = 32'd0;
            while (value[2:0] != 3'b011 && waited < 40) begin
                sleep_us(2);
                waited = waited + 2;
                read_register(16'h0140, value);
            end
            if (value[2:0] != 3'b011)
                fail("SDRAMs not initialized 40 us after a memory PLL loss");
            expect_register(CLOCK_EVENTS, 32'h0000_0002, 32'h0000_0002);
            write_register(CLOCK_EVENTS, 32'h0000_0002);
            expect_register(CLOCK_STATUS, 32'h0000_0002, 32'h0000_0002);
        end
    endtask
`endif

    // A pulse written right behind a 1 KB memory write of the pattern, so the
    // last beats of the write can still be on their way to the SDRAM when the
    // pulse asserts. A read of the range waits for the restart. Both CKE
    // fall, the core side counts one flush, and no port goes down.
    task automatic sdram_pulse_behind_write(input [31:0] address);
        reg [127:0] losses_before;
        reg [31:0]  resets_before;
        integer     falls_a;
        integer     falls_b;
        begin
            read_link_losses(losses_before);
            read_register(MEMORY_RESETS, resets_before);
            falls_a = cke_falls_a;
            falls_b = cke_falls_b;
            memory_write_pattern(address, 256);
            write_register(DOMAIN_RESET, 32'h2);
            memory_read(address, 256);
            wait_memory_reads;
            if (cke_falls_a == falls_a || cke_falls_b == falls_b)
                fail("CKE of an SDRAM did not fall in the SDRAM reset");
            expect_register(MEMORY_RESETS, 32'hFFFF_FFFF, resets_before + 1);
            expect_register(DOMAIN_RESET, 32'h0000_00F7, 32'd0);
            expect_register(RESET_STATUS, 32'h0000_00F7, 32'd0);
            check_link_losses(losses_before, 4'b0000, "over the SDRAM reset");
        end
    endtask

    // ------------------------------------------------------------------------
    // transmit_reset_fcs
    // ------------------------------------------------------------------------
    // Transmit reset pulses are placed against the end of a frame's FCS at
    // the pins, and the rise of every port's MAC FRAMES_SENT must equal the
    // frames that left its pins whole.

    // Pin monitor
    // TXD and TX_CTL are taken at both TXC edges, as the PHY takes them. A
    // frame is whole with a right preamble, SFD and FCS residue, no TX_ER,
    // and every nibble still on the pins 1.8 ns after its TXC edge, just
    // before the next transmit clock edge. The last rule catches a reset that
    // clears the last nibble after TXC has taken it but before it has left.
    reg [3:0]  pins_low          [0:3];
    reg        pins_enable       [0:3];
    reg        pins_in_frame     [0:3];
    reg        pins_bad          [0:3];
    reg        pins_torn         [0:3];
    reg [31:0] pins_crc          [0:3];
    reg [7:0]  pins_type         [0:3];
    reg [15:0] pins_fragment     [0:3];
    integer    pins_bytes        [0:3];
    integer    pins_expected     [0:3];
    realtime   pins_rise         [0:3];
    realtime   pins_start        [0:3];
    realtime   pins_fall         [0:3];
    integer    pins_whole        [0:3];
    integer    pins_cut          [0:3];
    integer    pins_cut_in_fcs   [0:3];
    integer    pins_torn_frames  [0:3];
    integer    pins_ended        [0:3];
    integer    pins_wire_bytes   [0:3];
    integer    pins_mispredicted [0:3];
    reg        pins_last_whole   [0:3];
    integer    pins_last_bytes   [0:3];

    initial begin : pins_clear
        integer port;
        for (port = 0; port < 4; port = port + 1) begin
            pins_low[port]          = 4'd0;
            pins_enable[port]       = 1'b0;
            pins_in_frame[port]     = 1'b0;
            pins_bad[port]          = 1'b0;
            pins_torn[port]         = 1'b0;
            pins_crc[port]          = 32'hFFFF_FFFF;
            pins_type[port]         = 8'd0;
            pins_fragment[port]     = 16'd0;
            pins_bytes[port]        = 0;
            pins_expected[port]     = 0;
            pins_rise[port]         = 0.0;
            pins_start[port]        = 0.0;
            pins_fall[port]         = 0.0;
            pins_whole[port]        = 0;
            pins_cut[port]          = 0;
            pins_cut_in_fcs[port]   = 0;
            pins_torn_frames[port]  = 0;
            pins_ended[port]        = 0;
            pins_wire_bytes[port]   = 0;
            pins_mispredicted[port] = 0;
            pins_last_whole[port]   = 1'b0;
            pins_last_bytes[port]   = 0;
        end
    end

    function [31:0] pins_crc_next(input [31:0] crc, input [7:0] value);
        integer    bit_index;
        reg [31:0] next;
        begin
            next = crc ^ {24'd0, value};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
            pins_crc_next = next;
        end
    endfunction

    // The length of a frame on the wire follows from the fragment length of
    // its transport header (wire bytes 36 and 37): preamble, 14 + 32 bytes of
    // headers and the payload padded to 60, and the FCS.
    task pins_take(input integer port, input enable, input control, input [7:0] value);
        reg whole;
        begin
            if (enable) begin
                if (!pins_in_frame[port]) begin
                    pins_in_frame[port] = 1'b1;
                    pins_start[port]    = pins_rise[port];
                    pins_bytes[port]    = 0;
                    pins_expected[port] = 0;
                    pins_bad[port]      = 1'b0;
                    pins_torn[port]     = 1'b0;
                    pins_crc[port]      = 32'hFFFF_FFFF;
                end
                if (!control)
                    pins_bad[port] = 1'b1;
                if ((pins_bytes[port] < 7 && value != 8'h55) || (pins_bytes[port] == 7 && value != 8'hD5))
                    pins_bad[port] = 1'b1;
                if (pins_bytes[port] >= 8)
                    pins_crc[port] = pins_crc_next(pins_crc[port], value);
                if (pins_bytes[port] == 22)
                    pins_type[port] = value;
                if (pins_bytes[port] == 36)
                    pins_fragment[port][15:8] = value;
                if (pins_bytes[port] == 37) begin
                    pins_fragment[port][7:0] = value;
                    pins_expected[port] = 8 + ((46 + pins_fragment[port] < 60) ? 60 : 46 + pins_fragment[port]) + 4;
                end
                pins_bytes[port] = pins_bytes[port] + 1;
            end else if (pins_in_frame[port]) begin
                pins_in_frame[port] = 1'b0;
                whole = !pins_bad[port] && !pins_torn[port] && pins_bytes[port] >= 72 &&
                        pins_crc[port] == 32'hDEBB_20E3;
                if (whole) begin
                    pins_whole[port] = pins_whole[port] + 1;
                    if ((pins_type[port] == 8'h02 && pins_bytes[port] != pins_expected[port]) ||
                        pins_fall[port] - pins_start[port] < 8.0 * pins_bytes[port] - 0.5 ||
                        pins_fall[port] - pins_start[port] > 8.0 * pins_bytes[port] + 0.5)
                        pins_mispredicted[port] = pins_mispredicted[port] + 1;
                end else begin
                    pins_cut[port] = pins_cut[port] + 1;
                    if (pins_expected[port] != 0 && pins_bytes[port] > pins_expected[port] - 4)
                        pins_cut_in_fcs[port] = pins_cut_in_fcs[port] + 1;
                    if (pins_torn[port])
                        pins_torn_frames[port] = pins_torn_frames[port] + 1;
                end
                pins_last_whole[port] = whole;
                pins_last_bytes[port] = pins_bytes[port];
                pins_ended[port]      = pins_ended[port] + 1;
                pins_wire_bytes[port] = pins_wire_bytes[port] + pins_bytes[port] + 12;
            end
        end
    endtask

    genvar pins_port;
    generate
        for (pins_port = 0; pins_port < 4; pins_port = pins_port + 1) begin : fcs_pins
            always @(posedge rgmii_tx_control[pins_port])
                if (!pins_in_frame[pins_port])
                    pins_rise[pins_port] = $realtime;

            always @(negedge rgmii_tx_control[pins_port])
                pins_fall[pins_port] = $realtime;

            always @(posedge rgmii_tx_clock[pins_port]) begin
                pins_low[pins_port]    = rgmii_tx_data[4*pins_port+3:4*pins_port];
                pins_enable[pins_port] = rgmii_tx_control[pins_port] === 1'b1;
            end

            always @(negedge rgmii_tx_clock[pins_port])
                pins_take(pins_port, pins_enable[pins_port], rgmii_tx_control[pins_port] === 1'b1,
                          {rgmii_tx_data[4*pins_port+3:4*pins_port], pins_low[pins_port]});

            always @(rgmii_tx_clock[pins_port]) begin : hold
                reg [4:0] taken;
                taken = {rgmii_tx_control[pins_port], rgmii_tx_data[4*pins_port+3:4*pins_port]};
                #1.8;
                if (taken[4] === 1'b1 && {rgmii_tx_control[pins_port], rgmii_tx_data[4*pins_port+3:4*pins_port]} !== taken)
                    pins_torn[pins_port] = 1'b1;
            end
        end
    endgenerate

`ifndef NETLIST
    // Transmit reset assertions, taken where the MACs see them
    realtime fcs_reset_time;
    integer  fcs_resets;

    initial begin
        fcs_reset_time = 0.0;
        fcs_resets     = 0;
    end

    always @(negedge dut.tx_reset_n) begin
        fcs_reset_time = $realtime;
        fcs_resets     = fcs_resets + 1;
    end

    localparam      FCS_SWEEPS      = 2;
    localparam      FCS_AIMS        = 11;
    localparam real FCS_AIM_FIRST   = -44.0;
    localparam real FCS_AIM_STEP    = 8.0;
    localparam real FCS_AFTER_LIMIT = 32.0;

    // Time from the bridge clock edge that carries the DOMAIN_RESET write to
    // the transmit reset, from the last pulse
    realtime fcs_latency;
    realtime fcs_latency_least;
    realtime fcs_latency_most;
    integer  fcs_cuts_in_fcs;
    integer  fcs_after_end;

    // One transmit reset pulse. A placed pulse picks a data frame on the
    // pins whose FCS ends late enough and sends the write so that the reset
    // lands aim ns from the end of that FCS. Posting is held, so the write
    // meets an idle command path.
    task automatic fcs_pulse(input integer number, input placed, input real aim, output realtime asserted);
        integer  port;
        integer  candidate;
        integer  serial;
        integer  frame_bytes;
        integer  resets_before;
        realtime fcs_end;
        realtime candidate_end;
        realtime send_time;
        realtime write_edge;
        realtime started;
        real     landed;
        begin
            traffic_hold = 1'b1;
            sleep_us(1);
            wait_commands_taken;

            // data frame to cut
            port        = -1;
            fcs_end     = 0.0;
            serial      = 0;
            frame_bytes = 0;
            started     = $realtime;
            while (placed && port < 0 && $realtime - started < 50000.0) begin
                #4;
                for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
                    candidate_end = pins_start[candidate] + 8.0 * pins_expected[candidate];
                    if (port < 0 && pins_in_frame[candidate] && pins_expected[candidate] != 0 &&
                        pins_type[candidate] == 8'h02 && candidate_end - $realtime > fcs_latency + 200.0) begin
                        port        = candidate;
                        fcs_end     = candidate_end;
                        serial      = pins_ended[candidate];
                        frame_bytes = pins_expected[candidate];
                    end
                end
            end
            if (placed && port < 0)
                fail("no data frame on the pins to place a transmit reset in");

            if (port >= 0) begin
                send_time = fcs_end + aim - fcs_latency - 5.0;
                /* verilator lint_off ZERODLY */
                #(send_time - $realtime);
                /* verilator lint_on ZERODLY */
            end
            @(posedge usb_clock);
            write_edge    = $realtime;
            resets_before = fcs_resets;
            phy.transmit_resetting = 1'b1;
            write_register(DOMAIN_RESET, 32'h1);
            while (fcs_resets == resets_before && $realtime - write_edge < 5000.0)
                #10;
            if (fcs_resets == resets_before) begin
                fail("DOMAIN_RESET write gave no transmit reset within 5 us");
                asserted = $realtime;
            end else begin
                asserted    = fcs_reset_time;
                fcs_latency = asserted - write_edge;
                if (number == 0 || fcs_latency < fcs_latency_least)
                    fcs_latency_least = fcs_latency;
                if (number == 0 || fcs_latency > fcs_latency_most)
                    fcs_latency_most = fcs_latency;
            end

            // outcome of the chosen frame at the pins
            if (port >= 0) begin
                started = $realtime;
                while (pins_ended[port] == serial && $realtime - started < 200.0)
                    #4;
                landed = asserted - fcs_end;
                if (pins_ended[port] != serial + 1)
                    $display("  pulse %0d, aim %0.0f ns: port %0d frame of %0d bytes not identified at the pins after the reset, %0.1f ns from its FCS end",
                             number, aim, port, frame_bytes, landed);
                else if (!pins_last_whole[port] && pins_last_bytes[port] > frame_bytes - 4) begin
                    fcs_cuts_in_fcs = fcs_cuts_in_fcs + 1;
                    $display("  pulse %0d, aim %0.0f ns: port %0d, %0.1f ns from the FCS end, pins cut the frame inside its FCS after %0d of %0d bytes",
                             number, aim, port, landed, pins_last_bytes[port], frame_bytes);
                end else if (pins_last_whole[port] && landed >= 0.0 && landed <= FCS_AFTER_LIMIT) begin
                    fcs_after_end = fcs_after_end + 1;
                    $display("  pulse %0d, aim %0.0f ns: port %0d, %0.1f ns from the FCS end, pins carried the frame whole, %0d bytes",
                             number, aim, port, landed, pins_last_bytes[port]);
                end else if (pins_last_whole[port])
                    $display("  pulse %0d, aim %0.0f ns: port %0d, %0.1f ns from the FCS end, pins carried the frame whole, %0d bytes, outside the %0.0f ns after it",
                             number, aim, port, landed, pins_last_bytes[port], FCS_AFTER_LIMIT);
                else
                    $display("  pulse %0d, aim %0.0f ns: port %0d, %0.1f ns from the FCS end, pins cut the frame before its FCS after %0d of %0d bytes",
                             number, aim, port, landed, pins_last_bytes[port], frame_bytes);
            end else
                $display("  pulse %0d, unplaced: write at %0.3f us, transmit reset %0.1f ns after its bridge edge",
                         number, write_edge / 1000.0, fcs_latency);

            sleep_us(3);
            phy.transmit_resetting = 1'b0;
            traffic_hold = 1'b0;
        end
    endtask
`endif

    task run_transmit_reset_fcs;
        integer    port;
        integer    pulse;
        integer    gap;
        integer    whole_before [0:3];
        integer    cut_before   [0:3];
        integer    phy_before   [0:3];
        integer    abort_before [0:3];
        integer    wire_before  [0:3];
        reg [31:0] sent_before  [0:3];
        reg [31:0] sent_after;
        realtime   asserted;
        realtime   previous;
        realtime   gap_least;
        realtime   gap_most;
        realtime   pulses_start;
        reg        pulses_done;
        begin
`ifndef NETLIST
            power_up;
            configure(10, 60, 8);
            add_targets(32);
            load_host_memory(PAYLOAD_BYTES);

            // counts before the traffic
            for (port = 0; port < 4; port = port + 1) begin
                read_register(MAC_COUNTERS + 4 * port, sent_before[port]);
                whole_before[port] = pins_whole[port];
                cut_before[port]   = pins_cut[port];
                phy_before[port]   = phy.frames_in[port];
                abort_before[port] = phy.frames_aborted[port];
            end

            fcs_latency       = 0.0;
            fcs_latency_least = 0.0;
            fcs_latency_most  = 0.0;
            fcs_cuts_in_fcs   = 0;
            fcs_after_end     = 0;
            gap_least         = 0.0;
            gap_most          = 0.0;
            previous          = 0.0;
            pulses_done       = 1'b0;
            fork
                while (!pulses_done) begin
                    traffic(4, 0, target_count, 4096, 4096, 48);
                    traffic(4, 0, target_count, 2000, 2000, 48);
                    traffic(4, 0, target_count, 300, 300, 48);
                end
                begin
                    sleep_us(40);
                    pulses_start = $realtime;
                    for (port = 0; port < 4; port = port + 1)
                        wire_before[port] = pins_wire_bytes[port];
                    for (pulse = 0; pulse <= FCS_SWEEPS * FCS_AIMS; pulse = pulse + 1) begin
                        if (pulse > 0) begin
                            random(40, gap);
                            sleep_us(18 + gap);
                        end
                        fcs_pulse(pulse, pulse > 0, FCS_AIM_FIRST + FCS_AIM_STEP * ((pulse + FCS_AIMS - 1) % FCS_AIMS),
                                  asserted);
                        if (pulse == 1 || (pulse > 1 && asserted - previous < gap_least))
                            gap_least = asserted - previous;
                        if (pulse > 0 && asserted - previous > gap_most)
                            gap_most = asserted - previous;
                        previous = asserted;
                    end
                    pulses_done = 1'b1;
                    $display("pins busy over the %0.0f us of pulses, ports 0 to 3: %0.1f%%, %0.1f%%, %0.1f%%, %0.1f%%",
                             ($realtime - pulses_start) / 1000.0,
                             800.0 * (pins_wire_bytes[0] - wire_before[0]) / ($realtime - pulses_start),
                             800.0 * (pins_wire_bytes[1] - wire_before[1]) / ($realtime - pulses_start),
                             800.0 * (pins_wire_bytes[2] - wire_before[2]) / ($realtime - pulses_start),
                             800.0 * (pins_wire_bytes[3] - wire_before[3]) / ($realtime - pulses_start));
                end
            join
            drain(3000);
            check_idle(0);

            $display("%0d transmit reset pulses %0.1f to %0.1f us apart, write to reset %0.1f to %0.1f ns, %0d cut a frame inside its FCS at the pins, %0d landed within %0.0f ns after an FCS end",
                     FCS_SWEEPS * FCS_AIMS + 1, gap_least / 1000.0, gap_most / 1000.0, fcs_latency_least,
                     fcs_latency_most, fcs_cuts_in_fcs, fcs_after_end, FCS_AFTER_LIMIT);
            for (port = 0; port < 4; port = port + 1) begin
                read_register(MAC_COUNTERS + 4 * port, sent_after);
                $display("port %0d: MAC FRAMES_SENT rose by %0d, pins %0d whole and %0d cut (%0d inside the FCS, %0d with a nibble cleared under TXC), PHY model %0d whole and %0d aborted",
                         port, sent_after - sent_before[port], pins_whole[port] - whole_before[port],
                         pins_cut[port] - cut_before[port], pins_cut_in_fcs[port], pins_torn_frames[port],
                         phy.frames_in[port] - phy_before[port], phy.frames_aborted[port] - abort_before[port]);
                if (sent_after - sent_before[port] != pins_whole[port] - whole_before[port])
                    fail("MAC FRAMES_SENT rise differs from the frames that left the pins whole");
                if (pins_mispredicted[port] != 0)
                    fail("a whole frame on the pins ended away from the length its header gives");
            end
            if (gap_least < 20000.0 || gap_most > 90000.0)
                fail("transmit reset pulses outside 20 to 90 us apart");
            if (fcs_cuts_in_fcs == 0)
                fail("no transmit reset cut a frame inside its FCS at the pins");
            if (fcs_after_end == 0)
                fail("no transmit reset landed just after a frame's FCS had left the pins");
`else
            fail("the transmit reset FCS scenario needs the RTL");
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // core_reset_mdio
    // ------------------------------------------------------------------------
`ifndef NETLIST
    // MDIO frames at the pins
    // Each side's frames are decoded as a PHY takes them. After 32 preamble
    // ones a start bit 0 opens a frame, and its 31 further bits are counted
    // on MDC whatever the station does meanwhile. A bit is read at the rising
    // edge of MDC with the level from before any change in that time step,
    // because such a change breaks the hold time and is reported apart.
    // Frames and station drive are judged only in the scenario below.
    localparam real MDIO_HOLD = 10.0;

    reg        mdio_watched;
    reg        mdio_write_expected;
    reg [4:0]  mdio_expected_phy;
    reg [4:0]  mdio_expected_register;
    reg [15:0] mdio_expected_data;
    reg [4:0]  mdio_host_register;
    integer    mdio_writes_taken;
    integer    mdio_bad_frames;
    integer    mdio_hold_faults;
    integer    mdio_release_faults;
    reg [4:0]  mdio_taken_phy;
    reg [4:0]  mdio_taken_register;
    reg [1:0]  mdio_taken_turnaround;
    reg [15:0] mdio_taken_data;

    initial begin
        mdio_watched           = 1'b0;
        mdio_write_expected    = 1'b0;
        mdio_expected_phy      = 5'd0;
        mdio_expected_register = 5'd0;
        mdio_expected_data     = 16'd0;
        mdio_host_register     = 5'd1;
        mdio_writes_taken      = 0;
        mdio_bad_frames        = 0;
        mdio_hold_faults       = 0;
        mdio_release_faults    = 0;
        mdio_taken_phy         = 5'd0;
        mdio_taken_register    = 5'd0;
        mdio_taken_turnaround  = 2'd0;
        mdio_taken_data        = 16'd0;
    end

    genvar mdio_side;
    generate
        for (mdio_side = 0; mdio_side < 2; mdio_side = mdio_side + 1) begin : mdio_watch
            reg             level;
            reg             level_before;
            realtime        level_time;
            realtime        rise_time;
            realtime        change_time;
            reg [1:0]       drive;
            integer         ones;
            integer         position;
            reg [30:0]      bits;
            integer         opcodes;
            integer         frames;
            reg [1:0]       opcode;
            reg [4:0]       phy_address;
            reg [4:0]       register_address;
            reg             open_next;
            reg             close_next;
            reg             releasing;
            integer         cut_position;
            realtime        cut_since_rise;
            reg [8*120-1:0] message;

            initial begin
                level            = 1'b1;
                level_before     = 1'b1;
                level_time       = -1.0;
                rise_time        = -1.0;
                change_time      = -1.0;
                drive            = 2'b00;
                ones             = 0;
                position         = -1;
                bits             = 31'd0;
                opcodes          = 0;
                frames           = 0;
                opcode           = 2'b00;
                phy_address      = 5'd0;
                register_address = 5'd0;
                open_next        = 1'b0;
                close_next       = 1'b0;
                releasing        = 1'b0;
                cut_position     = -1;
                cut_since_rise   = 0.0;
            end

            always @(mdio_data[mdio_side]) begin
                level_before = level;
                level        = mdio_data[mdio_side];
                level_time   = $realtime;
            end

            // frame bits
            always @(posedge mdio_clock[mdio_side]) begin : take_bit
                reg value;

                rise_time = $realtime;
                if (mdio_watched && change_time == $realtime) begin
                    mdio_hold_faults = mdio_hold_faults + 1;
                    $sformat(message, "%0s MDIO driven by the station changed at an MDC rise, frame bit %0d",
                             mdio_side ? "right" : "left", position);
                    fail(message);
                end

                value = level_time == $realtime ? level_before : level;
                if (position < 0) begin
                    if (value === 1'b1)
                        ones = ones + 1;
                    else begin
                        if (ones >= 32) begin
                            position = 32;
                            bits     = 31'd0;
                        end
                        ones = 0;
                    end
                end else begin
                    position = position + 1;
                    bits     = {bits[29:0], value === 1'b1};
                    if (position == 35) begin
                        opcode  = bits[1:0];
                        opcodes = opcodes + 1;
                        if (bits[2:0] != 3'b101 && bits[2:0] != 3'b110) begin
                            if (mdio_watched) begin
                                mdio_bad_frames = mdio_bad_frames + 1;
                                $sformat(message, "%0s MDIO frame with start and opcode 0%b",
                                         mdio_side ? "right" : "left", bits[2:0]);
                                fail(message);
                            end
                            position = -1;
                        end
                    end
                    if (position == 45) begin
                        phy_address      = bits[9:5];
                        register_address = bits[4:0];
                    end
                    if (position == 46 && opcode == 2'b10)
                        open_next = 1'b1;
                    if (position == 63) begin
                        frames   = frames + 1;
                        position = -1;
                        if (opcode == 2'b10)
                            close_next = 1'b1;
                        if (mdio_watched) begin
                            if (opcode == 2'b01) begin
                                if (mdio_side == 0) begin
                                    mdio_taken_phy        = bits[27:23];
                                    mdio_taken_register   = bits[22:18];
                                    mdio_taken_turnaround = bits[17:16];
                                    mdio_taken_data       = bits[15:0];
                                end
                                if (mdio_side == 0 && mdio_write_expected && bits[27:23] == mdio_expected_phy &&
                                    bits[22:18] == mdio_expected_register && bits[17:16] == 2'b10 &&
                                    bits[15:0] == mdio_expected_data)
                                    mdio_writes_taken = mdio_writes_taken + 1;
                                else begin
                                    mdio_bad_frames = mdio_bad_frames + 1;
                                    $sformat(message, "%0s PHY took a write of PHY %0d register %0d data %h turnaround %b",
                                             mdio_side ? "right" : "left", bits[27:23], bits[22:18], bits[15:0],
                                             bits[17:16]);
                                    fail(message);
                                end
                            end else if (bits[16]) begin
                                mdio_bad_frames = mdio_bad_frames + 1;
                                $sformat(message, "%0s read of PHY %0d register %0d not answered, turnaround %b data %h",
                                         mdio_side ? "right" : "left", bits[27:23], bits[22:18], bits[17:16], bits[15:0]);
                                fail(message);
                            end else if (bits[27:23] > 5'd1 ||
                                         (bits[22:18] != 5'd1 && bits[22:18] != 5'd19 &&
                                          (mdio_side != 0 || bits[22:18] != mdio_host_register))) begin
                                mdio_bad_frames = mdio_bad_frames + 1;
                                $sformat(message, "%0s PHY took a read of PHY %0d register %0d",
                                         mdio_side ? "right" : "left", bits[27:23], bits[22:18]);
                                fail(message);
                            end
                        end
                    end
                end
            end

            // The station leaves MDIO to the PHY from the second turnaround
            // bit of a read to the frame's end, from one MDC fall to another.
            always @(negedge mdio_clock[mdio_side]) begin
                #0.005;
                if (open_next)
                    releasing = 1'b1;
                else if (close_next)
                    releasing = 1'b0;
                open_next  = 1'b0;
                close_next = 1'b0;
            end

            always @(posedge dut.core_clock) begin
                #0.01;
                if (mdio_watched && releasing && dut.mdio_output_enable[mdio_side] === 1'b1) begin
                    mdio_release_faults = mdio_release_faults + 1;
                    if (mdio_release_faults <= 4) begin
                        $sformat(message, "%0s MDIO driven by the station in frame bit %0d of a read",
                                 mdio_side ? "right" : "left", position);
                        fail(message);
                    end else
                        failures = failures + 1;
                end
            end

            // station drive against the MDC rise
            always @(dut.mdio_output_enable[mdio_side] or dut.mdio_out[mdio_side]) begin : station_change
                reg [1:0] now_drive;

                now_drive = dut.mdio_output_enable[mdio_side] === 1'b1 ? {1'b1, dut.mdio_out[mdio_side]} : 2'b00;
                if (now_drive != drive && $realtime > 0.0) begin
                    change_time = $realtime;
                    if (mdio_watched && rise_time >= 0.0 && $realtime - rise_time < MDIO_HOLD) begin
                        mdio_hold_faults = mdio_hold_faults + 1;
                        $sformat(message, "%0s MDIO driven by the station changed %0.1f ns after an MDC rise, frame bit %0d",
                                 mdio_side ? "right" : "left", $realtime - rise_time, position);
                        fail(message);
                    end
                end
                drive = now_drive;
            end

            always @(negedge dut.core_reset_n) begin
                cut_position   = position;
                cut_since_rise = $realtime - rise_time;
            end
        end
    endgenerate

    // One core reset cut into a left side frame. The frame is a host write
    // (kind 0), a host read (kind 1) or a BMSR poll of the link monitor
    // (kind 2), and the core bit is written a number of 460 ns steps after
    // the rising MDC edge that took its opcode (write) or register (read).
    // A PHY ID register read by the host then shows the side serving again.
    localparam MDIO_LEFT = 16'h0104;

    integer mdio_rise_cycle_resets;
    integer mdio_first_write_bit;
    integer mdio_last_write_bit;

    task automatic mdio_cut(input integer kind, input integer trial, input integer steps, input integer phy,
                            input [4:0] register, input [15:0] data);
        integer         frames_mark;
        integer         taken_before;
        integer         bad_before;
        integer         hold_before;
        integer         release_before;
        integer         falls;
        integer         falls_a;
        integer         falls_b;
        integer         phy_changes;
        integer         rises;
        integer         cycle;
        integer         cut_bit;
        integer         recovery_phy;
        reg [4:0]       recovery_register;
        reg [15:0]      recovery_value;
        reg [31:0]      value;
        reg             found;
        realtime        reset_time;
        realtime        up_time;
        reg [8*120-1:0] message;
        begin
            expect_register(MDIO_LEFT, 32'h8000_0000, 32'd0);
            taken_before   = mdio_writes_taken;
            bad_before     = mdio_bad_frames;
            hold_before    = mdio_hold_faults;
            release_before = mdio_release_faults;
            mdio_host_register = register;

            // command and trigger
            if (kind == 0) begin
                mdio_expected_phy      = phy;
                mdio_expected_register = register;
                mdio_expected_data     = data;
                mdio_write_expected    = 1'b1;
                write_register(MDIO_LEFT, {1'b1, 5'd0, phy[4:0], register, data});
            end else if (kind == 1)
                write_register(MDIO_LEFT, {6'd0, phy[4:0], register, 16'd0});
            found = 1'b0;
            rises = 0;
            while (!found && rises < 400) begin
                @(posedge mdio_clock[0]);
                #0.02;
                rises = rises + 1;
                if (kind == 0)
                    found = mdio_watch[0].position == 35 && mdio_watch[0].opcode == 2'b01;
                else
                    found = mdio_watch[0].position == 45 && mdio_watch[0].opcode == 2'b10 &&
                            mdio_watch[0].phy_address == phy && mdio_watch[0].register_address == register;
            end
            if (!found)
                fail("the frame to cut never reached the left MDIO pins");
            frames_mark = mdio_watch[0].frames;
            /* verilator lint_off ZERODLY */
            #(steps * 460.0);
            /* verilator lint_on ZERODLY */

            // core reset with reads waiting in its first cycle
            falls       = usb_reset_falls;
            falls_a     = cke_falls_a;
            falls_b     = cke_falls_b;
            phy_changes = phy_reset_changes;
            usb_reset_allowed = 1'b1;
            mark_probe(CORE_DOMAIN);
            core_bit_write(20);
            reset_time = core_reset_fall;
            wait_chip_reset(falls, 5);
            usb_reset_allowed = 1'b0;
            core_reads_after("after a core reset in an MDIO frame");
            check_probe(CORE_DOMAIN, "core");
            if (cke_falls_a != falls_a || cke_falls_b != falls_b)
                fail("CKE fell in a core reset");
            if (phy_reset_changes != phy_changes)
                fail("a PHY reset pin changed in a core reset");
            cycle = $rtoi(mdio_watch[0].cut_since_rise / core_period + 0.5) % 22;
            if (cycle == 0)
                mdio_rise_cycle_resets = mdio_rise_cycle_resets + 1;
            cut_bit = mdio_watch[0].cut_position + 1;
            if (mdio_watch[0].cut_position < 0)
                fail("the core reset missed the MDIO frame to cut");
            else if (kind == 0) begin
                if (mdio_first_write_bit < 0 || cut_bit < mdio_first_write_bit)
                    mdio_first_write_bit = cut_bit;
                if (cut_bit > mdio_last_write_bit)
                    mdio_last_write_bit = cut_bit;
            end

            // end of the cut frame, its result never reported
            rises = 0;
            while (mdio_watch[0].frames == frames_mark && rises < 100) begin
                @(posedge mdio_clock[0]);
                rises = rises + 1;
            end
            if (mdio_watch[0].frames == frames_mark)
                fail("the cut MDIO frame never ended at the left pins");
            #1000;
            expect_register(MDIO_LEFT, 32'hC000_0000, 32'd0);

            // the side serves the host again
            recovery_phy      = (phy + 1) % 2;
            recovery_register = trial % 2 ? 5'd3 : 5'd2;
            recovery_value    = trial % 2 ? 16'h0CC2 : 16'h0141;
            mdio_host_register = recovery_register;
            write_register(MDIO_LEFT, {6'd0, recovery_phy[4:0], recovery_register, 16'd0});
            value = 32'd0;
            rises = 0;
            while (!value[30] && rises < 100) begin
                sleep_us(2);
                rises = rises + 1;
                read_register(MDIO_LEFT, value);
            end
            if (!value[30] || value[15:0] != recovery_value) begin
                $sformat(message, "host read of PHY %0d register %0d after the reset gave %h, done %b, expected %h",
                         recovery_phy, recovery_register, value[15:0], value[30], recovery_value);
                fail(message);
            end

            // every port up again
            value = 32'd0;
            while (value[3:0] != 4'hF && $realtime - reset_time < 300000.0) begin
                read_register(LINK_STATE, value);
                if (value[3:0] != 4'hF)
                    sleep_us(1);
            end
            up_time = $realtime;
            if (value[3:0] != 4'hF)
                fail("ports not up 300 us after a core reset in an MDIO frame");

            // what the PHY took
            if (kind == 0 && mdio_writes_taken - taken_before != 1) begin
                $sformat(message, "the PHY took %0d whole copies of the host write of PHY %0d register %0d data %h",
                         mdio_writes_taken - taken_before, phy, register, data);
                fail(message);
            end
            mdio_write_expected = 1'b0;
            if (kind == 0)
                $display("  write %2d: PHY %0d register %0d data %h, reset in bit %0d, %3.0f ns after MDC rose (cycle %2d); PHY took PHY %0d register %0d data %h turnaround %b, %0d copies; %0d other frames, %0d hold, %0d release faults; ports up %0.1f us after",
                         trial, phy, register, data, cut_bit, mdio_watch[0].cut_since_rise, cycle,
                         mdio_taken_phy, mdio_taken_register, mdio_taken_data, mdio_taken_turnaround,
                         mdio_writes_taken - taken_before, mdio_bad_frames - bad_before,
                         mdio_hold_faults - hold_before, mdio_release_faults - release_before,
                         (up_time - reset_time) / 1000.0);
            else
                $display("  read  %2d: %0s of PHY %0d register %0d, reset in bit %0d, %3.0f ns after MDC rose (cycle %2d); %0d bad frames, %0d hold, %0d release faults; ports up %0.1f us after",
                         trial, kind == 1 ? "host read" : "BMSR poll", phy, register, cut_bit,
                         mdio_watch[0].cut_since_rise, cycle, mdio_bad_frames - bad_before,
                         mdio_hold_faults - hold_before, mdio_release_faults - release_before,
                         (up_time - reset_time) / 1000.0);
        end
    endtask
`endif

    // A core reset walked through host MDIO writes, from the PHY address to
    // the last data bit and across the MDC period in 20 ns steps, then
    // through host reads and BMSR polls from the turnaround to the end.
    // The scenario takes no trace stamps, so it turns the engine cycle check
    // off, because MDC that runs on through a core reset cannot mark the
    // end of that reset.
    localparam MDIO_WRITE_CUTS = 26;

    task run_core_reset_mdio;
        integer    trial;
        reg [4:0]  register;
        reg [15:0] data;
        begin
`ifndef NETLIST
            mdio_watched           = 1'b1;
            mdio_rise_cycle_resets = 0;
            mdio_first_write_bit   = -1;
            mdio_last_write_bit    = -1;
            power_up;

            // writes
            for (trial = 0; trial < MDIO_WRITE_CUTS; trial = trial + 1) begin
                case (trial % 7)
                    0: register = 5'd16;
                    1: register = 5'd17;
                    2: register = 5'd18;
                    3: register = 5'd20;
                    4: register = 5'd21;
                    5: register = 5'd22;
                    default: register = 5'd23;
                endcase
                data = trial % 3 == 0 ? 16'h0000 : 16'hA500 | {trial[6:0], 1'b0};
                mdio_cut(0, trial, trial, trial % 2, register, data);
            end

            // reads, from the turnaround on
            mdio_cut(1, 0, 0, 0, 5'd2, 16'd0);
            mdio_cut(2, 1, 3, 1, 5'd1, 16'd0);
            mdio_cut(1, 2, 6, 1, 5'd3, 16'd0);
            mdio_cut(2, 3, 9, 0, 5'd1, 16'd0);
            mdio_cut(1, 4, 12, 0, 5'd3, 16'd0);
            mdio_cut(2, 5, 15, 1, 5'd1, 16'd0);

            $display("MDIO: %0d write cuts from frame bit %0d to %0d, %0d whole host writes taken, %0d other frames, %0d hold faults, %0d release faults, %0d resets in the core cycle of an MDC rise",
                     MDIO_WRITE_CUTS, mdio_first_write_bit, mdio_last_write_bit, mdio_writes_taken, mdio_bad_frames,
                     mdio_hold_faults, mdio_release_faults, mdio_rise_cycle_resets);
            if (mdio_rise_cycle_resets == 0)
                fail("no core reset met the core cycle of an MDC rise");
            if (mdio_first_write_bit < 0 || mdio_first_write_bit > 36 || mdio_last_write_bit < 63)
                fail("the write cuts did not cover the PHY address to the last data bit");
`else
            fail("the core reset MDIO scenario needs the RTL");
`endif
        end
    endtask

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "smoke";
        if (!$value$plusargs("trace=%s", trace_file))
            trace_file = "trace.txt";
        if ($value$plusargs("timeout_us=%d", timeout_us))
            ;
        #1;
        case (scenario)
            "smoke":           run_smoke;
            "domain_resets":   run_domain_resets;
            "domain_resets_mid_command": run_domain_resets_mid_command;
            "four_state":      run_four_state;
            "overfill":        run_overfill;
            "link_loss":       run_link_loss;
            "halt_unanswered": run_halt_unanswered;
            "slow_host":       run_slow_host;
            "connect_lost":    run_connect_lost;
            "link_flap":       run_link_flap;
            "port_flap":       run_port_flap;
            "line_rate":       run_line_rate;
            "request_rate":    run_request_rate;
            "sdram_efficiency": run_sdram_efficiency;
            "bucket_bursts":   run_bucket_bursts;
            "link_loss_full":  run_link_loss_full;
            "pll_lock_loss":   run_pll_lock_loss;
            "link_loss_worst": run_link_loss_worst;
            "link_loss_worst_context": run_link_loss_worst_context;
            "halt_storm":      run_halt_storm;
            "pll_lock_loss_together": run_pll_lock_loss_together;
            "domain_resets_cut_commands": run_domain_resets_cut_commands;
            "domain_resets_cut_reads": run_domain_resets_cut_reads;
            "bridge_read_stall": run_bridge_read_stall;
            "bridge_trace_read": run_bridge_trace_read;
            "bridge_host_stall": run_bridge_host_stall;
            "port_round_robin": run_port_round_robin;
            "held_port_snapshot": run_held_port_snapshot;
            "held_port_migration": run_held_port_migration;
            "idle_time_start": run_idle_time_start;
            "idle_time_held":  run_idle_time_held;
            "port_enable_flush": run_port_enable_flush;
            "core_reset_counters": run_core_reset_counters;
            "core_reset_mdc": run_core_reset_mdc;
            "rearm_snapshot": run_rearm_snapshot;
            "rearm_trace_read": run_rearm_trace_read;
            "sdram_reset_pins": run_sdram_reset_pins;
            "disarm_snapshot": run_disarm_snapshot;
            "transmit_reset_fcs": run_transmit_reset_fcs;
            "core_reset_mdio": run_core_reset_mdio;
            default:           fail("unknown scenario");
        endcase
        finish;
    end

    initial begin
        #1;
        /* verilator lint_off ZERODLY */
        #(timeout_us * 1000.0);
        /* verilator lint_on ZERODLY */
        $display("TEST FAILED: watchdog after %0d us in scenario %0s, %0d requests outstanding", timeout_us, scenario,
                 phy.requests_outstanding);
        phy.report;
        sdram_a.report;
        sdram_b.report;
        $finish;
    end

endmodule

// ============================================================================
// crossing_reset_check : transfers across a crossing with one end in reset
// ============================================================================
// A word taken at a write edge, or offered at a read edge, while the other
// end's reset has been asserted since before that edge fails the test,
// whether the reset was planned or not. The verdict waits 1 ps, so a reset
// that falls in the time step of the edge itself, which either order of
// evaluation may show, is not counted.
module crossing_reset_check #(
    parameter [8*24-1:0] NAME = "crossing"
) (
    input wire write_clock,
    input wire write_reset_n,
    input wire write_valid,
    input wire write_ready,
    input wire read_clock,
    input wire read_reset_n,
    input wire read_valid
);

    realtime write_reset_fall;
    realtime write_reset_rise;
    realtime read_reset_fall;
    realtime read_reset_rise;
    integer  errors;

    initial begin
        write_reset_fall = -1.0;
        write_reset_rise = 0.0;
        read_reset_fall  = -1.0;
        read_reset_rise  = 0.0;
        errors           = 0;
    end

    always @(negedge write_reset_n) write_reset_fall = $realtime;
    always @(negedge read_reset_n)  read_reset_fall  = $realtime;
    always @(posedge write_reset_n) write_reset_rise = $realtime;
    always @(posedge read_reset_n)  read_reset_rise  = $realtime;

    function held_at(input realtime fall, input realtime rise, input realtime moment);
        held_at = fall < moment && (rise < fall || rise >= moment);
    endfunction

    task report(input [8*48-1:0] message, input realtime moment, input realtime since);
        begin
            errors = errors + 1;
            tb_dci_top.failures = tb_dci_top.failures + 1;
            if (errors <= 4)
                $display("TEST FAILED: %0s crossing: %0s at %t, far reset asserted at %t", NAME, message, moment, since);
        end
    endtask

    always @(posedge write_clock) begin : write_side
        reg      taken;
        realtime moment;
        taken  = write_valid === 1'b1 && write_ready === 1'b1;
        moment = $realtime;
        #0.001;
        if (taken && held_at(read_reset_fall, read_reset_rise, moment))
            report("word written with the read end in reset", moment, read_reset_fall);
    end

    always @(posedge read_clock) begin : read_side
        reg      offered;
        realtime moment;
        offered = read_valid === 1'b1;
        moment  = $realtime;
        #0.001;
        if (offered && held_at(write_reset_fall, write_reset_rise, moment))
            report("word offered with the write end in reset", moment, write_reset_fall);
    end

endmodule

// ============================================================================
// first_access_probe : access waiting as a domain leaves reset
// ============================================================================
module first_access_probe (
    input wire clock,
    input wire reset_n,
    input wire access
);

    integer  releases;
    integer  waiting;
    reg      in_reset;
    realtime released;

    initial begin
        releases = 0;
        waiting  = 0;
        in_reset = 1'b1;
        released = 0.0;
    end

    // The edge that releases the reset still samples it low, so the next
    // edge closes the first cycle out of reset.
    always @(posedge clock) begin
        if (reset_n === 1'b1 && in_reset) begin
            releases = releases + 1;
            released = $realtime;
            if (access === 1'b1)
                waiting = waiting + 1;
        end
        in_reset = reset_n !== 1'b1;
    end

endmodule
