// ============================================================================
// dci_top.v : FPGA top level of the initiator prototype
// ============================================================================
`timescale 1ns/1ps
module dci_top #(
    parameter CONTEXTS        = 280,
    parameter SDRAM_OUT_PHASE = 270,
    parameter PHY_RESET_US    = 11000
) (
    // board
    input  wire        clock_25,
    input  wire        reset_n,
    output wire [3:0]  led,

    // USB FIFO bridge
    input  wire        usb_clock,
    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_byte_enable,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_read_n,
    output wire        usb_write_n,
    output wire        usb_output_enable_n,
    output wire        usb_siwu_n,
    output wire        usb_reset_n,

    // SDRAM A
    output wire        sdram_a_clock,
    output wire        sdram_a_clock_enable,
    output wire        sdram_a_chip_select_n,
    output wire        sdram_a_ras_n,
    output wire        sdram_a_cas_n,
    output wire        sdram_a_write_enable_n,
    output wire [1:0]  sdram_a_bank,
    output wire [12:0] sdram_a_address,
    output wire [3:0]  sdram_a_mask,
    inout  wire [31:0] sdram_a_data,

    // SDRAM B
    output wire        sdram_b_clock,
    output wire        sdram_b_clock_enable,
    output wire        sdram_b_chip_select_n,
    output wire        sdram_b_ras_n,
    output wire        sdram_b_cas_n,
    output wire        sdram_b_write_enable_n,
    output wire [1:0]  sdram_b_bank,
    output wire [12:0] sdram_b_address,
    output wire [3:0]  sdram_b_mask,
    inout  wire [31:0] sdram_b_data,

    // RGMII ports
    output wire [3:0]  rgmii_tx_clock,
    output wire [3:0]  rgmii_tx_control,
    output wire [15:0] rgmii_tx_data,
    input  wire [3:0]  rgmii_rx_clock,
    input  wire [3:0]  rgmii_rx_control,
    input  wire [15:0] rgmii_rx_data,

    // PHY management
    output wire [1:0]  mdio_clock,
    inout  wire [1:0]  mdio_data,
    output wire [3:0]  phy_reset_n,
    input  wire [3:0]  phy_interrupt_n
);

    // ========================================================================
    // Clocks
    // ========================================================================
    wire core_clock;
    wire tx_clock;
    wire tx90_clock;
    wire core_pll_locked;
    wire sdram_clock;
    wire sdram_out_clock;
    wire memory_pll_locked;
    wire bridge_clock;
    wire bridge_pll_locked;

    pll_core core_pll (
        .clock_in   (clock_25),
        .core_clock (core_clock),
        .tx_clock   (tx_clock),
        .tx90_clock (tx90_clock),
        .locked     (core_pll_locked)
    );

    pll_memory #(
        .OUT_PHASE       (SDRAM_OUT_PHASE)
    ) memory_pll (
        .clock_in        (clock_25),
        .sdram_clock     (sdram_clock),
        .sdram_out_clock (sdram_out_clock),
        .locked          (memory_pll_locked)
    );

    // The bridge I/O registers run on a copy of the chip clock a fixed phase
    // behind it, so their timing at the chip pins does not rest on an
    // uncompensated delay line.
    pll_bridge bridge_pll (
        .clock_in     (usb_clock),
        .bridge_clock (bridge_clock),
        .locked       (bridge_pll_locked)
    );

    // ========================================================================
    // Resets
    // ========================================================================
    wire core_reset_n;
    wire tx_reset_n;
    wire sdram_reset_n;
    wire sdram_crossing_reset_n;
    wire bridge_reset_n;
    wire bridge_clock_good;
    wire [3:0] receive_release_n;
    wire [6:0] pulse_active;

    // ------------------------------------------------------------------------
    // Reset control
    // ------------------------------------------------------------------------
    // This block runs on the core clock and is reset only while the core PLL
    // is unlocked. Every domain's reset is planned here, so the core ends of
    // the domain's crossings close first and the reset asserts two cycles
    // later. The reset pin and the core bit of DOMAIN_RESET close every
    // crossing and reset the core eight cycles later, by which time the far
    // ends have closed too.
    wire control_reset_n;

    reset_synchronizer control_reset (
        .clock         (core_clock),
        .async_reset_n (core_pll_locked),
        .reset_n       (control_reset_n)
    );

    localparam       CORE_LEAD       = 8;
    localparam [5:0] CORE_PULSE_LAST = 6'd63;

    reg  [2:0]           pin_sync;
    reg  [5:0]           core_pulse_count;
    reg  [1:0]           core_pulse;
    reg  [CORE_LEAD-1:0] core_delay;
    reg  [6:0]           domain_request;
    reg  [6:0]           domain_delay;
    reg  [6:0]           domain_assert;
    reg                  usb_release;
    reg                  bridge_good_last;
    reg                  bridge_seen_good;
    reg                  memory_guard;
    reg                  lock_request;
    reg                  lock_delay;
    reg                  lock_assert;

    // The core bit of DOMAIN_RESET runs its pulse here and not with the
    // other pulses, because the core reset that it starts clears those. The
    // two stages match the last two of the pin synchronizer, so both causes
    // close the crossings one cycle before the core delay starts.
    wire core_pulse_start;
    wire core_request = !pin_sync[2] || core_pulse[1];

    // A loss of memory PLL lock is planned for the SDRAM ends of the memory
    // crossings like any other SDRAM reset while this block runs, so the core
    // ends close before those ends are reset.
    wire memory_locked_core;

    reset_synchronizer memory_lock_sync (
        .clock         (core_clock),
        .async_reset_n (memory_pll_locked),
        .reset_n       (memory_locked_core)
    );

    // The bridge clock counts as good only while its PLL is locked as well.
    wire bridge_locked_core;

    reset_synchronizer bridge_lock_sync (
        .clock         (core_clock),
        .async_reset_n (bridge_pll_locked),
        .reset_n       (bridge_locked_core)
    );

    wire bridge_good = bridge_clock_good && bridge_locked_core;

    // A bridge clock that turns good starts a bridge pulse one cycle later,
    // so the cycle in which it turns good requests the reset too, and the
    // bridge reset is held through without a release between the two.
    wire bridge_returned = bridge_good && !bridge_good_last && bridge_seen_good;

    // transmit, SDRAM, bridge, receive 0 to 3
    wire [6:0] domain_cause = pulse_active |
                              {~receive_release_n, !bridge_good || bridge_returned, !memory_locked_core, 1'b0};

    // A loss of core PLL lock resets every domain on its clocks and the bridge
    // and receive domains, whose watchdogs time against it, but not the SDRAM.
    always @(posedge core_clock or negedge control_reset_n) begin
        if (!control_reset_n) begin
            pin_sync         <= 3'b000;
            core_pulse_count <= 6'd0;
            core_pulse       <= 2'b00;
            core_delay       <= {CORE_LEAD{1'b1}};
            domain_request   <= 7'h7D;
            domain_delay     <= 7'h7D;
            domain_assert    <= 7'h7D;
            usb_release      <= 1'b0;
            bridge_good_last <= 1'b0;
            bridge_seen_good <= 1'b0;
            memory_guard     <= 1'b0;
            lock_request     <= 1'b0;
            lock_delay       <= 1'b0;
            lock_assert      <= 1'b0;
        end else begin
            pin_sync         <= {pin_sync[1:0], reset_n};
            core_delay       <= {core_delay[CORE_LEAD-2:0], core_request};
            core_pulse[1]    <= core_pulse[0];
            if (core_pulse_start) begin
                core_pulse[0]    <= 1'b1;
                core_pulse_count <= 6'd0;
            end else if (core_pulse[0]) begin
                core_pulse_count <= core_pulse_count + 1'b1;
                if (core_pulse_count == CORE_PULSE_LAST)
                    core_pulse[0] <= 1'b0;
            end
            domain_request   <= domain_cause;
            domain_delay     <= domain_request;
            domain_assert    <= domain_delay & domain_request;
            usb_release      <= !core_request && !pulse_active[2];
            bridge_good_last <= bridge_good;
            bridge_seen_good <= bridge_seen_good || bridge_good;
            memory_guard     <= domain_assert[1] || memory_locked_core;
            lock_request     <= !memory_locked_core;
            lock_delay       <= lock_request;
            lock_assert      <= lock_delay && lock_request;
        end
    end

    // Closes
    // Each user takes its own register copy of its close, equal in every
    // cycle to the domain request or the core request, so the close fans out
    // from beside the user and not from the pin synchronizer.
    // The pin synchronizer has a third stage, so the closes are loaded from
    // its second stage and never from the first, which may be metastable.
    wire       core_request_next = !pin_sync[1] || core_pulse[0];
    wire [6:0] close_next        = domain_cause | {7{core_request_next}};
    reg        bridge_close;
    reg        memory_close;
    reg  [3:0] transmit_close;
    reg  [3:0] receive_close;

    (* keep *)
    always @(posedge core_clock or negedge control_reset_n)
        if (!control_reset_n)
            bridge_close <= 1'b1;
        else
            bridge_close <= close_next[2];

    (* keep *)
    always @(posedge core_clock or negedge control_reset_n)
        if (!control_reset_n)
            memory_close <= 1'b1;
        else
            memory_close <= close_next[1];

    genvar close_port;
    generate
        for (close_port = 0; close_port < 4; close_port = close_port + 1) begin : closes
            (* keep *)
            always @(posedge core_clock or negedge control_reset_n)
                if (!control_reset_n)
                    transmit_close[close_port] <= 1'b1;
                else
                    transmit_close[close_port] <= close_next[0];

            (* keep *)
            always @(posedge core_clock or negedge control_reset_n)
                if (!control_reset_n)
                    receive_close[close_port] <= 1'b1;
                else
                    receive_close[close_port] <= close_next[3 + close_port];
        end
    endgenerate

    // every reset input below is a flop output or a PLL lock
    reset_synchronizer core_reset (
        .clock         (core_clock),
        .async_reset_n (core_pll_locked && !core_delay[CORE_LEAD-1]),
        .reset_n       (core_reset_n)
    );

    reset_synchronizer tx_reset (
        .clock         (tx_clock),
        .async_reset_n (core_pll_locked && !domain_assert[0]),
        .reset_n       (tx_reset_n)
    );

    // A planned SDRAM reset parks the pins before it clears them. The
    // request passes two SDRAM flip-flops and a copy beside each controller,
    // the pins take their reset values two edges after that copy, and the
    // reset is asserted from an SDRAM flip-flop one edge later still, so its
    // asynchronous clear finds every pin at its reset value. The SDRAM ends
    // of the crossings are reset at the same edge. A loss of memory PLL lock
    // resets the SDRAM logic at once, so it runs no cycle on the unlocked
    // clock, and the SDRAM ends of the crossings follow the reset that this
    // block plans for the loss (lock_assert), after the core ends have
    // closed. They take the lock at once only while this block is in reset or
    // before that reset has taken over.
    reg [5:0] sdram_stop;
    initial sdram_stop = 6'd0;

    always @(posedge sdram_clock)
        sdram_stop <= {sdram_stop[4:0], domain_assert[1]};

    wire sdram_park = sdram_stop[1];

    reset_synchronizer sdram_reset (
        .clock         (sdram_clock),
        .async_reset_n (memory_pll_locked && !sdram_stop[5]),
        .reset_n       (sdram_reset_n)
    );

    reset_synchronizer sdram_crossing_reset (
        .clock         (sdram_clock),
        .async_reset_n ((memory_pll_locked || memory_guard) && !lock_assert && !sdram_stop[5]),
        .reset_n       (sdram_crossing_reset_n)
    );

    reset_synchronizer bridge_reset (
        .clock         (bridge_clock),
        .async_reset_n (!domain_assert[2]),
        .reset_n       (bridge_reset_n)
    );

    // the MAC synchronizes the receive reset to RXC
    wire [3:0] receive_reset_n = ~domain_assert[6:3];

    // ========================================================================
    // USB FIFO bridge
    // ========================================================================
    wire [31:0] usb_data_in;
    wire [31:0] usb_data_out;
    wire [31:0] usb_data_tristate;
    wire [3:0]  usb_byte_enable_in;
    wire [3:0]  usb_byte_enable_out;
    wire [3:0]  usb_byte_enable_tristate;
    wire        command_valid;
    wire        command_ready;
    wire [31:0] command_data;
    wire        upstream_valid;
    wire        upstream_ready;
    wire [31:0] upstream_data;
    wire        bridge_resetting;

    host_bridge bridge (
        .bridge_clock             (bridge_clock),
        .bridge_reset_n           (bridge_reset_n),
        .usb_data_in              (usb_data_in),
        .usb_data_out             (usb_data_out),
        .usb_data_tristate        (usb_data_tristate),
        .usb_byte_enable_in       (usb_byte_enable_in),
        .usb_byte_enable_out      (usb_byte_enable_out),
        .usb_byte_enable_tristate (usb_byte_enable_tristate),
        .usb_rxf_n                (usb_rxf_n),
        .usb_txe_n                (usb_txe_n),
        .usb_read_n               (usb_read_n),
        .usb_write_n              (usb_write_n),
        .usb_output_enable_n      (usb_output_enable_n),
        .clock                    (core_clock),
        .reset_n                  (core_reset_n),
        .close                    (bridge_close),
        .command_valid            (command_valid),
        .command_ready            (command_ready),
        .command_data             (command_data),
        .upstream_valid           (upstream_valid),
        .upstream_ready           (upstream_ready),
        .upstream_data            (upstream_data),
        .bridge_resetting         (bridge_resetting)
    );

    // The bridge chip is reset with the core and with every DOMAIN_RESET pulse
    // of the bridge or the core, so both streams restart at a boundary. Its
    // send-immediate input is not used and stays high. The reset output is
    // static, so it stays in the fabric.
    assign usb_reset_n = usb_release;
    assign usb_siwu_n  = 1'b1;

    // ========================================================================
    // Engine
    // ========================================================================
    wire         memory_request_valid;
    wire         memory_request_ready;
    wire         memory_request_write;
    wire [22:0]  memory_request_address;
    wire [2:0]   memory_request_beats;
    wire [2:0]   memory_request_source;
    wire         memory_write_valid;
    wire         memory_write_ready;
    wire [127:0] memory_write_data;
    wire [15:0]  memory_write_mask;
    wire         memory_read_valid;
    wire         memory_read_ready;
    wire [127:0] memory_read_data;
    wire [2:0]   memory_read_source;
    wire         memory_read_last;
    wire         memory_read_error;
    wire [3:0]   transmit_valid;
    wire [3:0]   transmit_ready;
    wire [127:0] transmit_data;
    wire [3:0]   transmit_last;
    wire [7:0]   transmit_bytes;
    wire [3:0]   transmit_error;
    wire [3:0]   receive_valid;
    wire [127:0] receive_data;
    wire [3:0]   receive_last;
    wire [7:0]   receive_bytes;
    wire [3:0]   receive_error;
    wire [3:0]   port_up;
    wire [3:0]   port_live;
    wire [11:0]  port_cause;
    wire         shell_register_write;
    wire         shell_register_read;
    wire [7:0]   shell_register_address;
    wire [31:0]  shell_register_write_data;
    wire [31:0]  shell_register_read_data;

    // The board has no trigger pin, so the external trace trigger is tied low.
    dci_engine #(
        .CONTEXTS                  (CONTEXTS)
    ) engine (
        .clock                     (core_clock),
        .reset_n                   (core_reset_n),
        .command_valid             (command_valid),
        .command_ready             (command_ready),
        .command_data              (command_data),
        .upstream_valid            (upstream_valid),
        .upstream_ready            (upstream_ready),
        .upstream_data             (upstream_data),
        .memory_request_valid      (memory_request_valid),
        .memory_request_ready      (memory_request_ready),
        .memory_request_write      (memory_request_write),
        .memory_request_address    (memory_request_address),
        .memory_request_beats      (memory_request_beats),
        .memory_request_source     (memory_request_source),
        .memory_write_valid        (memory_write_valid),
        .memory_write_ready        (memory_write_ready),
        .memory_write_data         (memory_write_data),
        .memory_write_mask         (memory_write_mask),
        .memory_read_valid         (memory_read_valid),
        .memory_read_ready         (memory_read_ready),
        .memory_read_data          (memory_read_data),
        .memory_read_source        (memory_read_source),
        .memory_read_last          (memory_read_last),
        .memory_read_error         (memory_read_error),
        .transmit_valid            (transmit_valid),
        .transmit_ready            (transmit_ready),
        .transmit_data             (transmit_data),
        .transmit_last             (transmit_last),
        .transmit_bytes            (transmit_bytes),
        .transmit_error            (transmit_error),
        .receive_valid             (receive_valid),
        .receive_data              (receive_data),
        .receive_last              (receive_last),
        .receive_bytes             (receive_bytes),
        .receive_error             (receive_error),
        .port_up                   (port_up),
        .port_cause                (port_cause),
        .port_live                 (port_live),
        .shell_register_write      (shell_register_write),
        .shell_register_read       (shell_register_read),
        .shell_register_address    (shell_register_address),
        .shell_register_write_data (shell_register_write_data),
        .shell_register_read_data  (shell_register_read_data),
        .trigger_in                (1'b0)
    );

    // ========================================================================
    // Host memory
    // ========================================================================
    wire [31:0] memory_register_data;
    wire        memory_select = shell_register_address[7:5] == 3'b010;

    memory_subsystem memory (
        .core_clock             (core_clock),
        .core_reset_n           (core_reset_n),
        .core_close             (memory_close),
        .sdram_clock            (sdram_clock),
        .sdram_clock_out        (sdram_out_clock),
        .sdram_reset_n          (sdram_reset_n),
        .sdram_crossing_reset_n (sdram_crossing_reset_n),
        .sdram_park             (sdram_park),
        .memory_request_valid   (memory_request_valid),
        .memory_request_ready   (memory_request_ready),
        .memory_request_write   (memory_request_write),
        .memory_request_address (memory_request_address),
        .memory_request_beats   (memory_request_beats),
        .memory_request_source  (memory_request_source),
        .memory_write_valid     (memory_write_valid),
        .memory_write_ready     (memory_write_ready),
        .memory_write_data      (memory_write_data),
        .memory_write_mask      (memory_write_mask),
        .memory_read_valid      (memory_read_valid),
        .memory_read_ready      (memory_read_ready),
        .memory_read_data       (memory_read_data),
        .memory_read_source     (memory_read_source),
        .memory_read_last       (memory_read_last),
        .memory_read_error      (memory_read_error),
        .register_write         (shell_register_write && memory_select),
        .register_read          (shell_register_read && memory_select),
        .register_address       (shell_register_address),
        .register_write_data    (shell_register_write_data),
        .register_read_data     (memory_register_data),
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
        .sdram_b_data           (sdram_b_data)
    );

    // ========================================================================
    // Gigabit ports
    // ========================================================================
    wire [3:0]   inband_link_up;
    wire [127:0] frames_sent;
    wire [127:0] frames_received;
    wire [127:0] fcs_errors;
    wire [127:0] overflow_drops;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : ports
            // every port runs at a gigabit, so the in-band speed is not used
            /* verilator lint_off UNUSEDSIGNAL */
            wire [1:0] inband_speed;
            /* verilator lint_on UNUSEDSIGNAL */

            gigabit_mac mac (
                .clock                 (core_clock),
                .reset_n               (core_reset_n),
                .transmit_valid        (transmit_valid[port]),
                .transmit_ready        (transmit_ready[port]),
                .transmit_data         (transmit_data[32*port+31:32*port]),
                .transmit_last         (transmit_last[port]),
                .transmit_bytes        (transmit_bytes[2*port+1:2*port]),
                .transmit_error        (transmit_error[port]),
                .transmit_flush        (!port_live[port]),
                .transmit_close        (transmit_close[port]),
                .receive_close         (receive_close[port]),
                .receive_valid         (receive_valid[port]),
                .receive_data          (receive_data[32*port+31:32*port]),
                .receive_last          (receive_last[port]),
                .receive_bytes         (receive_bytes[2*port+1:2*port]),
                .receive_error         (receive_error[port]),
                .inband_link_up        (inband_link_up[port]),
                .inband_speed          (inband_speed),
                .frames_sent           (frames_sent[32*port+31:32*port]),
                .frames_received       (frames_received[32*port+31:32*port]),
                .fcs_errors            (fcs_errors[32*port+31:32*port]),
                .overflow_drops        (overflow_drops[32*port+31:32*port]),
                .transmit_clock        (tx_clock),
                .transmit_clock_90     (tx90_clock),
                .transmit_reset_n      (tx_reset_n),
                .receive_clock         (rgmii_rx_clock[port]),
                .receive_async_reset_n (receive_reset_n[port]),
                .rgmii_tx_clock        (rgmii_tx_clock[port]),
                .rgmii_tx_control      (rgmii_tx_control[port]),
                .rgmii_tx_data         (rgmii_tx_data[4*port+3:4*port]),
                .rgmii_rx_control      (rgmii_rx_control[port]),
                .rgmii_rx_data         (rgmii_rx_data[4*port+3:4*port])
            );
        end
    endgenerate

    // ========================================================================
    // Link monitor
    // ========================================================================
    wire [1:0]  mdio_out;
    wire [1:0]  mdio_output_enable;
    wire [1:0]  mdio_in;
    wire [31:0] link_register_data;
    wire        link_select = shell_register_address[7:6] == 2'b00;

    link_monitor #(
        .PHY_RESET_US        (PHY_RESET_US)
    ) monitor (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .control_reset_n     (control_reset_n),
        .receive_clock       (rgmii_rx_clock),
        .bridge_clock        (bridge_clock),
        .bridge_clock_good   (bridge_clock_good),
        .receive_reset_n     (receive_release_n),
        .inband_link_up      (inband_link_up),
        .phy_interrupt_n     (phy_interrupt_n),
        .phy_reset_n         (phy_reset_n),
        .mdio_clock          (mdio_clock),
        .mdio_out            (mdio_out),
        .mdio_output_enable  (mdio_output_enable),
        .mdio_in             (mdio_in),
        .port_up             (port_up),
        .port_cause          (port_cause),
        .frames_sent         (frames_sent),
        .frames_received     (frames_received),
        .fcs_errors          (fcs_errors),
        .overflow_drops      (overflow_drops),
        .register_write      (shell_register_write && link_select),
        .register_read       (shell_register_read && link_select),
        .register_address    (shell_register_address),
        .register_write_data (shell_register_write_data),
        .register_read_data  (link_register_data)
    );

    // ========================================================================
    // Bidirectional pads
    // ========================================================================
    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : usb_data_pad
`ifdef SYNTHESIS
            BB pad (.I(usb_data_out[index]), .T(usb_data_tristate[index]), .O(usb_data_in[index]),
                    .B(usb_data[index]));
`else
            assign usb_data[index]    = usb_data_tristate[index] ? 1'bz : usb_data_out[index];
            assign usb_data_in[index] = usb_data[index];
`endif
        end

        for (index = 0; index < 4; index = index + 1) begin : usb_byte_enable_pad
`ifdef SYNTHESIS
            BB pad (.I(usb_byte_enable_out[index]), .T(usb_byte_enable_tristate[index]),
                    .O(usb_byte_enable_in[index]), .B(usb_byte_enable[index]));
`else
            assign usb_byte_enable[index]    = usb_byte_enable_tristate[index] ? 1'bz : usb_byte_enable_out[index];
            assign usb_byte_enable_in[index] = usb_byte_enable[index];
`endif
        end

        for (index = 0; index < 2; index = index + 1) begin : mdio_pad
`ifdef SYNTHESIS
            BB pad (.I(mdio_out[index]), .T(!mdio_output_enable[index]), .O(mdio_in[index]),
                    .B(mdio_data[index]));
`else
            assign mdio_data[index] = mdio_output_enable[index] ? mdio_out[index] : 1'bz;
            assign mdio_in[index]   = mdio_data[index];
`endif
        end
    endgenerate

    // ========================================================================
    // Clock and reset status, shell registers 0x80 to 0x8F
    // ========================================================================
    wire [1:0] pll_locked_sync;
    wire [1:0] reset_sync_n;

    bit_synchronizer #(
        .WIDTH    (2)
    ) pll_lock_sync (
        .clock    (core_clock),
        .data_in  ({memory_pll_locked, core_pll_locked}),
        .data_out (pll_locked_sync)
    );

    bit_synchronizer #(
        .WIDTH    (2)
    ) domain_reset_sync (
        .clock    (core_clock),
        .data_in  ({sdram_reset_n, tx_reset_n}),
        .data_out (reset_sync_n)
    );

    wire [7:0] clock_status = {receive_release_n, 1'b0, bridge_clock_good, pll_locked_sync};
    wire [7:0] reset_status = {domain_assert[6:3], 1'b0, bridge_resetting, ~reset_sync_n};
    reg  [7:0] clock_status_last;
    reg  [7:0] clock_events;

    wire       status_select = shell_register_address[7:4] == 4'h8;
    wire       events_clear = shell_register_write && status_select && shell_register_address[3:0] == 4'h2;
    // a core PLL fall resets this block, and bit 3 is unused, so neither has an event
    wire [7:0] clock_falls = clock_status_last & ~clock_status & 8'hF6;

    // a fall in the cycle of a clear wins
    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            clock_status_last <= 8'h00;
            clock_events      <= 8'h00;
        end else begin
            clock_status_last <= clock_status;
            clock_events      <= (clock_events & ~(events_clear ? shell_register_write_data[7:0] : 8'h00)) |
                                 clock_falls;
        end
    end

    // ========================================================================
    // Domain reset pulses, shell register 0x83
    // ========================================================================
    // A write of 1 starts or restarts a 64-cycle pulse on that domain. The
    // core reset clears the pulses. A bridge clock that turns good again after
    // a loss also starts a bridge pulse, which resets the bridge chip with its
    // clock running. The core bit starts the pulse of the reset control block.
    localparam [5:0] PULSE_LAST = 6'd63;

    reg  [5:0] pulse_count [0:6];
    reg  [6:0] pulse_flag;
    wire       pulse_write = shell_register_write && status_select && shell_register_address[3:0] == 4'h3;
    wire [6:0] pulse_start = (pulse_write ? {shell_register_write_data[7:4], shell_register_write_data[2:0]} : 7'd0) |
                             {4'd0, bridge_returned, 2'd0};

    assign core_pulse_start = pulse_write && shell_register_write_data[3];

    always @(posedge core_clock or negedge core_reset_n) begin : pulse_timers
        integer domain;

        if (!core_reset_n) begin
            pulse_flag <= 7'd0;
            for (domain = 0; domain < 7; domain = domain + 1)
                pulse_count[domain] <= 6'd0;
        end else begin
            for (domain = 0; domain < 7; domain = domain + 1) begin
                if (pulse_start[domain]) begin
                    pulse_flag[domain]  <= 1'b1;
                    pulse_count[domain] <= 6'd0;
                end else if (pulse_flag[domain]) begin
                    pulse_count[domain] <= pulse_count[domain] + 1'b1;
                    if (pulse_count[domain] == PULSE_LAST)
                        pulse_flag[domain] <= 1'b0;
                end
            end
        end
    end

    assign pulse_active = pulse_flag;

    reg [31:0] status_register_data;

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n)
            status_register_data <= 32'd0;
        else if (shell_register_read && status_select)
            case (shell_register_address[3:0])
                4'h0:    status_register_data <= {24'd0, clock_status};
                4'h1:    status_register_data <= {24'd0, reset_status};
                4'h2:    status_register_data <= {24'd0, clock_events};
                4'h3:    status_register_data <= {24'd0, pulse_active[6:3], 1'b0, pulse_active[2:0]};
                default: status_register_data <= 32'd0;
            endcase
        else
            status_register_data <= 32'd0;
    end

    // ========================================================================
    // Shell register read data
    // ========================================================================
    reg link_read;
    reg memory_read;

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            link_read   <= 1'b0;
            memory_read <= 1'b0;
        end else begin
            link_read   <= shell_register_read && link_select;
            memory_read <= shell_register_read && memory_select;
        end
    end

    assign shell_register_read_data = (link_read ? link_register_data : 32'd0) |
                                      (memory_read ? memory_register_data : 32'd0) |
                                      status_register_data;

    // ========================================================================
    // LEDs
    // ========================================================================
    reg [3:0] led_register;

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n)
            led_register <= 4'h0;
        else
            led_register <= {&port_up, |port_up, reset_sync_n[1], &pll_locked_sync};
    end

    assign led = led_register;

endmodule
