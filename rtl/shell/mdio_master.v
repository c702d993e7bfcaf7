// ============================================================================
// mdio_master.v : clause 22 MDIO transaction engine
// ============================================================================
module mdio_master #(
    parameter HALF_PERIOD = 11
) (
    input  wire        clock,
    input  wire        control_reset_n,
    input  wire        reset_n,

    input  wire        start,
    input  wire        write,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output wire        busy,
    output reg         done,
    output reg  [15:0] read_data,

    output reg         mdio_clock,
    output reg         mdio_out,
    output reg         mdio_output_enable,
    input  wire        mdio_in
);

    // ------------------------------------------------------------------------
    // MDC
    // ------------------------------------------------------------------------
    // MDC runs all the time. Output bits change with its falling edge and
    // input bits are taken at its rising edge, 440 ns after the PHY launched
    // them against a 300 ns worst case.
    // MDC takes no asynchronous clear, which would cut a high phase below
    // its 160 ns least. A core reset ends the high phase in progress after
    // its full HALF_PERIOD cycles and holds MDC low, and the phase restarts
    // with the reset, so MDC first rises HALF_PERIOD cycles after it.
    reg [4:0] phase;
    reg [4:0] high_count;
    initial mdio_clock = 1'b0;
    initial high_count = 5'd0;

    wire falling = (phase == HALF_PERIOD * 2 - 1);
    wire rising  = (phase == HALF_PERIOD - 1);

    // every fall of MDC, the reset's too
    wire mdc_fall = mdio_clock && (reset_n ? falling : high_count >= HALF_PERIOD - 1);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            phase <= 5'd0;
        else
            phase <= falling ? 5'd0 : phase + 1'b1;
    end

    always @(posedge clock) begin
        high_count <= mdio_clock ? high_count + 1'b1 : 5'd0;
        if (!reset_n)
            mdio_clock <= mdio_clock && high_count < HALF_PERIOD - 1;
        else if (falling)
            mdio_clock <= 1'b0;
        else if (rising)
            mdio_clock <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Input synchronizer
    // ------------------------------------------------------------------------
    reg [1:0] input_sync;

    always @(posedge clock or negedge control_reset_n) begin
        if (!control_reset_n)
            input_sync <= 2'b11;
        else
            input_sync <= {input_sync[0], mdio_in};
    end

    // ------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------
    // 32 preamble bits, start 01, opcode, PHY and register address,
    // turnaround and 16 data bits. A read releases the line after bit 45.
    // A PHY cannot be told to drop a frame, so a frame steps on every fall
    // of MDC, pauses with MDC through a core reset and runs on to its end
    // after it. Only a loss of core PLL lock, which also resets the PHYs,
    // clears it.
    reg        active;
    reg        queued;
    reg        reading;
    reg [6:0]  bit_count;
    reg [63:0] shift;

    assign busy = queued || active;

    always @(posedge clock or negedge control_reset_n) begin
        if (!control_reset_n) begin
            queued             <= 1'b0;
            active             <= 1'b0;
            reading            <= 1'b0;
            bit_count          <= 7'd0;
            shift              <= 64'd0;
            read_data          <= 16'd0;
            mdio_out           <= 1'b1;
            mdio_output_enable <= 1'b0;
        end else begin
            if (start && !busy) begin
                queued  <= 1'b1;
                reading <= !write;
                shift   <= {32'hFFFFFFFF, 2'b01, write ? 2'b01 : 2'b10,
                            phy_address, register_address,
                            write ? 2'b10 : 2'b11, write ? write_data : 16'hFFFF};
            end

            if (mdc_fall) begin
                if (queued) begin
                    queued    <= 1'b0;
                    active    <= 1'b1;
                    bit_count <= 7'd0;
                end
                if (queued || active) begin
                    mdio_out           <= shift[63];
                    mdio_output_enable <= !reading || queued || (bit_count < 7'd45);
                    shift              <= {shift[62:0], 1'b1};
                    if (active)
                        bit_count <= bit_count + 1'b1;
                end
                if (active && bit_count == 7'd63) begin
                    active             <= 1'b0;
                    mdio_output_enable <= 1'b0;
                    mdio_out           <= 1'b1;
                end
            end

            if (rising && active && reading && bit_count >= 7'd48)
                read_data <= {read_data[14:0], input_sync[1]};
        end
    end

    // Done
    // A frame that a core reset met ends without done, so the side's
    // control, itself reset, never takes its result.
    reg stale;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stale <= 1'b1;
            done  <= 1'b0;
        end else begin
            if (start && !busy)
                stale <= 1'b0;
            done <= mdc_fall && active && bit_count == 7'd63 && !stale;
        end
    end

endmodule
