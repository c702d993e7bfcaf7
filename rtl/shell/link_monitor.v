// ============================================================================
// link_monitor.v : port link state, watchdogs, MDIO and shell registers
// ============================================================================
module link_monitor #(
    parameter CORE_MHZ         = 50,
    parameter PHY_RESET_US     = 11000,
    parameter MDIO_HALF_PERIOD = 11,
    parameter RELEASE_CYCLES   = 16
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         control_reset_n,

    // Watched clocks
    input  wire [3:0]   receive_clock,
    input  wire         bridge_clock,
    output wire         bridge_clock_good,
    output reg  [3:0]   receive_reset_n,

    // Link inputs
    input  wire [3:0]   inband_link_up,
    input  wire [3:0]   phy_interrupt_n,
    output reg  [3:0]   phy_reset_n,

    // MDIO, index 0 left side, 1 right side
    output wire [1:0]   mdio_clock,
    output wire [1:0]   mdio_out,
    output wire [1:0]   mdio_output_enable,
    input  wire [1:0]   mdio_in,

    // Engine
    output reg  [3:0]   port_up,
    output reg  [11:0]  port_cause,

    // MAC counters, port p at [32p+31:32p]
    input  wire [127:0] frames_sent,
    input  wire [127:0] frames_received,
    input  wire [127:0] fcs_errors,
    input  wire [127:0] overflow_drops,

    // Shell register slice
    input  wire         register_write,
    input  wire         register_read,
    input  wire [7:0]   register_address,
    input  wire [31:0]  register_write_data,
    output reg  [31:0]  register_read_data
);

    localparam [2:0] CAUSE_CLOCK     = 3'd0;
    localparam [2:0] CAUSE_INBAND    = 3'd1;
    localparam [2:0] CAUSE_INTERRUPT = 3'd2;
    localparam [2:0] CAUSE_MDIO      = 3'd3;
    localparam [2:0] CAUSE_RESTORED  = 3'd4;

    localparam [4:0] BMSR            = 5'd1;

    // ------------------------------------------------------------------------
    // Microsecond tick
    // ------------------------------------------------------------------------
    // The tick, watchdogs, receive releases and PHY power-on timer are reset
    // only by the loss of core PLL lock, so a core reset leaves every other
    // domain's reset as it was.
    reg [7:0] tick_count;
    reg       tick;

    always @(posedge clock or negedge control_reset_n) begin
        if (!control_reset_n) begin
            tick_count <= 8'd0;
            tick       <= 1'b0;
        end else begin
            tick       <= (tick_count == CORE_MHZ - 1);
            tick_count <= (tick_count == CORE_MHZ - 1) ? 8'd0 : tick_count + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Clock watchdogs
    // ------------------------------------------------------------------------
    wire [3:0] clock_good;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : receive_watch
            clock_watchdog #(.EXPECTED(125), .TOLERANCE(10)) watchdog (
                .clock         (clock),
                .reset_n       (control_reset_n),
                .window_tick   (tick),
                .watched_clock (receive_clock[index]),
                .clock_good    (clock_good[index])
            );
        end
    endgenerate

    clock_watchdog #(.EXPECTED(100), .TOLERANCE(10)) bridge_watch (
        .clock         (clock),
        .reset_n       (control_reset_n),
        .window_tick   (tick),
        .watched_clock (bridge_clock),
        .clock_good    (bridge_clock_good)
    );

    // ------------------------------------------------------------------------
    // Receive resets
    // ------------------------------------------------------------------------
    // Held while the clock is bad and released RELEASE_CYCLES core cycles
    // after it is good again. The MAC synchronizes the release to RXC.
    reg [4:0] release_count [0:3];

    always @(posedge clock or negedge control_reset_n) begin : receive_release
        integer port;

        if (!control_reset_n) begin
            receive_reset_n <= 4'b0000;
            for (port = 0; port < 4; port = port + 1)
                release_count[port] <= 5'd0;
        end else begin
            for (port = 0; port < 4; port = port + 1) begin
                if (!clock_good[port]) begin
                    receive_reset_n[port] <= 1'b0;
                    release_count[port]   <= 5'd0;
                end else if (release_count[port] != RELEASE_CYCLES) begin
                    release_count[port] <= release_count[port] + 1'b1;
                end else
                    receive_reset_n[port] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // PHY interrupts and resets
    // ------------------------------------------------------------------------
    wire [3:0] interrupt_active;
    reg  [3:0] reset_force;
    reg  [4:0] interrupt_register;
    reg  [19:0] phy_address_map;
    reg  [13:0] power_on_count;

    bit_synchronizer #(.WIDTH(4)) interrupt_sync (
        .clock    (clock),
        .data_in  (~phy_interrupt_n),
        .data_out (interrupt_active)
    );

    wire power_on_hold = (power_on_count != PHY_RESET_US);

    // The reset force register clears on a core reset, which can only end a
    // forced PHY reset, so its asynchronous fall is safe to sample here.
    always @(posedge clock or negedge control_reset_n) begin
        if (!control_reset_n) begin
            power_on_count <= 14'd0;
            phy_reset_n    <= 4'b0000;
        end else begin
            if (power_on_hold && tick)
                power_on_count <= power_on_count + 1'b1;
            phy_reset_n <= power_on_hold ? 4'b0000 : ~reset_force;
        end
    end

    // ------------------------------------------------------------------------
    // MDIO sides
    // ------------------------------------------------------------------------
    // Each side polls its two PHYs in turn. In a port's turn the PHY's
    // interrupt status is read if its interrupt is active and was not read
    // in the previous turn, otherwise BMSR is read. A host command goes first.
    reg  [1:0]  host_pending;
    reg  [1:0]  host_write;
    reg  [4:0]  host_phy        [0:1];
    reg  [4:0]  host_register   [0:1];
    reg  [15:0] host_data       [0:1];
    reg  [1:0]  host_done;
    reg  [15:0] host_result     [0:1];
    wire [1:0]  host_accept;

    wire [1:0]  side_busy;
    wire [1:0]  side_done;
    wire [15:0] side_read_data  [0:1];
    reg  [1:0]  side_start;
    reg  [1:0]  side_write;
    reg  [4:0]  side_phy        [0:1];
    reg  [4:0]  side_register   [0:1];
    reg  [15:0] side_data       [0:1];

    reg  [1:0]  active;
    reg  [1:0]  active_host;
    reg  [1:0]  active_port     [0:1];
    reg  [1:0]  turn;
    reg  [3:0]  interrupt_read;

    // BMSR results per port. A read counts only if it started after the
    // last fall of its port.
    reg  [3:0]  bmsr_pending;
    reg  [3:0]  bmsr_link;
    reg  [3:0]  bmsr_seen_down;
    reg  [3:0]  port_fall;

    generate
        for (index = 0; index < 2; index = index + 1) begin : side
            mdio_master #(.HALF_PERIOD(MDIO_HALF_PERIOD)) master (
                .clock              (clock),
                .control_reset_n    (control_reset_n),
                .reset_n            (reset_n),
                .start              (side_start[index]),
                .write              (side_write[index]),
                .phy_address        (side_phy[index]),
                .register_address   (side_register[index]),
                .write_data         (side_data[index]),
                .busy               (side_busy[index]),
                .done               (side_done[index]),
                .read_data          (side_read_data[index]),
                .mdio_clock         (mdio_clock[index]),
                .mdio_out           (mdio_out[index]),
                .mdio_output_enable (mdio_output_enable[index]),
                .mdio_in            (mdio_in[index])
            );
        end
    endgenerate

    // Next transaction of each side
    reg [1:0]  next_port     [0:1];
    reg [4:0]  next_phy      [0:1];
    reg [4:0]  next_register [0:1];
    reg [1:0]  next_interrupt;
    reg [1:0]  next_write;

    always @(*) begin : next_transaction
        integer side_index;

        for (side_index = 0; side_index < 2; side_index = side_index + 1) begin
            if (host_pending[side_index]) begin
                next_phy[side_index]       = host_phy[side_index];
                next_register[side_index]  = host_register[side_index];
                next_write[side_index]     = host_write[side_index];
                next_interrupt[side_index] = 1'b0;
                next_port[side_index]      = {side_index[0],
                                              host_phy[side_index] == phy_address_map[10 * side_index + 5 +: 5]};
            end else begin
                next_port[side_index]      = {side_index[0], turn[side_index]};
                next_phy[side_index]       = phy_address_map[5 * next_port[side_index] +: 5];
                next_write[side_index]     = 1'b0;
                next_interrupt[side_index] = interrupt_active[next_port[side_index]] &&
                                             !interrupt_read[next_port[side_index]];
                next_register[side_index]  = next_interrupt[side_index] ? interrupt_register : BMSR;
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin : side_control
        integer side_index;
        integer port;

        if (!reset_n) begin
            side_start     <= 2'b00;
            side_write     <= 2'b00;
            active         <= 2'b00;
            active_host    <= 2'b00;
            turn           <= 2'b00;
            interrupt_read <= 4'b0000;
            host_done      <= 2'b00;
            bmsr_pending   <= 4'b0000;
            bmsr_link      <= 4'b0000;
            bmsr_seen_down <= 4'b0000;
            for (side_index = 0; side_index < 2; side_index = side_index + 1) begin
                side_phy[side_index]      <= 5'd0;
                side_register[side_index] <= 5'd0;
                side_data[side_index]     <= 16'd0;
                active_port[side_index]   <= 2'd0;
                host_result[side_index]   <= 16'd0;
            end
        end else begin
            side_start     <= 2'b00;
            bmsr_seen_down <= 4'b0000;

            for (side_index = 0; side_index < 2; side_index = side_index + 1) begin
                // Start
                if (!active[side_index] && !side_busy[side_index]) begin
                    side_start[side_index]    <= 1'b1;
                    active[side_index]        <= 1'b1;
                    active_host[side_index]   <= host_pending[side_index];
                    active_port[side_index]   <= next_port[side_index];
                    side_write[side_index]    <= next_write[side_index];
                    side_phy[side_index]      <= next_phy[side_index];
                    side_register[side_index] <= next_register[side_index];
                    side_data[side_index]     <= host_data[side_index];
                    if (!host_pending[side_index]) begin
                        turn[side_index] <= ~turn[side_index];
                        interrupt_read[next_port[side_index]] <= next_interrupt[side_index];
                    end
                    if (!next_write[side_index] && next_register[side_index] == BMSR)
                        bmsr_pending[next_port[side_index]] <= 1'b1;
                end

                // Completion
                if (side_done[side_index]) begin
                    active[side_index] <= 1'b0;
                    if (active_host[side_index]) begin
                        host_done[side_index]   <= 1'b1;
                        host_result[side_index] <= side_read_data[side_index];
                    end
                    if (!side_write[side_index] && side_register[side_index] == BMSR &&
                        bmsr_pending[active_port[side_index]]) begin
                        bmsr_link[active_port[side_index]]      <= side_read_data[side_index][2];
                        bmsr_seen_down[active_port[side_index]] <= !side_read_data[side_index][2];
                        bmsr_pending[active_port[side_index]]   <= 1'b0;
                    end
                end

                if (host_accept[side_index])
                    host_done[side_index] <= 1'b0;
            end

            // A fall forgets every BMSR result taken before it
            for (port = 0; port < 4; port = port + 1)
                if (port_fall[port]) begin
                    bmsr_pending[port] <= 1'b0;
                    bmsr_link[port]    <= 1'b0;
                end
        end
    end

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------
    reg [15:0] down_events [0:3];
    reg [15:0] up_events   [0:3];

    always @(*) begin : fall_check
        integer port;

        for (port = 0; port < 4; port = port + 1)
            port_fall[port] = port_up[port] &&
                              (!clock_good[port] || !inband_link_up[port] || interrupt_active[port] ||
                               bmsr_seen_down[port] || !phy_reset_n[port]);
    end

    always @(posedge clock or negedge reset_n) begin : port_state
        integer port;

        if (!reset_n) begin
            port_up    <= 4'b0000;
            port_cause <= 12'd0;
            for (port = 0; port < 4; port = port + 1) begin
                down_events[port] <= 16'd0;
                up_events[port]   <= 16'd0;
            end
        end else begin
            for (port = 0; port < 4; port = port + 1) begin
                if (port_fall[port]) begin
                    port_up[port] <= 1'b0;
                    down_events[port] <= down_events[port] + 1'b1;
                    if (!clock_good[port])
                        port_cause[3 * port +: 3] <= CAUSE_CLOCK;
                    else if (!inband_link_up[port])
                        port_cause[3 * port +: 3] <= CAUSE_INBAND;
                    else if (interrupt_active[port])
                        port_cause[3 * port +: 3] <= CAUSE_INTERRUPT;
                    else
                        port_cause[3 * port +: 3] <= CAUSE_MDIO;
                end else if (!port_up[port] && clock_good[port] && inband_link_up[port] &&
                             !interrupt_active[port] && phy_reset_n[port] && bmsr_link[port] &&
                             !bmsr_seen_down[port]) begin
                    port_up[port] <= 1'b1;
                    up_events[port] <= up_events[port] + 1'b1;
                    port_cause[3 * port +: 3] <= CAUSE_RESTORED;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Watchdog trips
    // ------------------------------------------------------------------------
    wire [4:0] good_now = {bridge_clock_good, clock_good};
    reg  [4:0] good_last;
    reg [15:0] trips [0:4];

    always @(posedge clock or negedge reset_n) begin : trip_count
        integer port;

        if (!reset_n) begin
            good_last <= 5'd0;
            for (port = 0; port < 5; port = port + 1)
                trips[port] <= 16'd0;
        end else begin
            good_last <= good_now;
            for (port = 0; port < 5; port = port + 1)
                if (good_last[port] && !good_now[port])
                    trips[port] <= trips[port] + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    always @(posedge clock or negedge reset_n) begin : register_file
        integer side_index;

        if (!reset_n) begin
            reset_force        <= 4'b0000;
            interrupt_register <= 5'h13;
            phy_address_map    <= {5'd1, 5'd0, 5'd1, 5'd0};
            host_pending       <= 2'b00;
            host_write         <= 2'b00;
            for (side_index = 0; side_index < 2; side_index = side_index + 1) begin
                host_phy[side_index]      <= 5'd0;
                host_register[side_index] <= 5'd0;
                host_data[side_index]     <= 16'd0;
            end
        end else begin
            for (side_index = 0; side_index < 2; side_index = side_index + 1) begin
                if (side_start[side_index] && active_host[side_index])
                    host_pending[side_index] <= 1'b0;
                if (host_accept[side_index]) begin
                    host_pending[side_index]  <= 1'b1;
                    host_write[side_index]    <= register_write_data[31];
                    host_phy[side_index]      <= register_write_data[25:21];
                    host_register[side_index] <= register_write_data[20:16];
                    host_data[side_index]     <= register_write_data[15:0];
                end
            end

            if (register_write) begin
                case (register_address)
                    8'h02: begin
                        reset_force        <= register_write_data[3:0];
                        interrupt_register <= register_write_data[12:8];
                    end
                    8'h03: phy_address_map <= {register_write_data[28:24], register_write_data[20:16],
                                               register_write_data[12:8], register_write_data[4:0]};
                    default: ;
                endcase
            end
        end
    end

    // A command written while the side still runs the previous host
    // command is ignored.
    wire [1:0] host_busy = host_pending | (active & active_host);

    assign host_accept[0] = register_write && register_address == 8'h04 && !host_busy[0];
    assign host_accept[1] = register_write && register_address == 8'h05 && !host_busy[1];

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (register_address[7:4])
            4'h0: begin
                case (register_address[3:0])
                    4'h0: read_value = {4'd0, ~phy_reset_n, bmsr_link, interrupt_active, inband_link_up,
                                        3'd0, bridge_clock_good, clock_good, port_up};
                    4'h1: read_value = {20'd0, port_cause};
                    4'h2: read_value = {19'd0, interrupt_register, 4'd0, reset_force};
                    4'h3: read_value = {3'd0, phy_address_map[19:15], 3'd0, phy_address_map[14:10],
                                        3'd0, phy_address_map[9:5], 3'd0, phy_address_map[4:0]};
                    4'h4, 4'h5: read_value = {host_busy[register_address[0]], host_done[register_address[0]],
                                              14'd0, host_result[register_address[0]]};
                    4'h8, 4'h9, 4'hA, 4'hB: read_value = {up_events[register_address[1:0]],
                                                          down_events[register_address[1:0]]};
                    4'hC, 4'hD, 4'hE, 4'hF: read_value = {16'd0, trips[{1'b0, register_address[1:0]}]};
                    default: ;
                endcase
            end
            4'h1: if (register_address[3:0] == 4'h0) read_value = {16'd0, trips[4]};
            4'h2: begin
                case (register_address[1:0])
                    2'd0: read_value = frames_sent[32 * register_address[3:2] +: 32];
                    2'd1: read_value = frames_received[32 * register_address[3:2] +: 32];
                    2'd2: read_value = fcs_errors[32 * register_address[3:2] +: 32];
                    default: read_value = overflow_drops[32 * register_address[3:2] +: 32];
                endcase
            end
            default: ;
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            register_read_data <= 32'd0;
        else
            register_read_data <= register_read ? read_value : 32'd0;
    end

endmodule
