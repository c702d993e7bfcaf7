// ============================================================================
// bridge_chip.v : USB FIFO bridge chip fed from the harness socket
// ============================================================================
// The bus timing and the strobe checks are those of the testbench's
// usb_bridge_model. The two FIFOs are held by the harness.
`timescale 1ns/1ps
module bridge_chip #(
    parameter real PERIOD        = 10.0015,
    parameter real OUTPUT_HOLD   = 3.5,
    parameter real OUTPUT_VALID  = 7.0,
    parameter real RELEASE_DELAY = 8.0
) (
    output reg         usb_clock,
    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_byte_enable,
    output reg         usb_rxf_n,
    output reg         usb_txe_n,
    input  wire        usb_read_n,
    input  wire        usb_write_n,
    input  wire        usb_output_enable_n,
    input  wire        usb_siwu_n,
    input  wire        usb_reset_n,
    input  wire        fpga_driving
);

    import "DPI-C" function int  cosim_downstream_count();
    import "DPI-C" function int  cosim_downstream_word();
    import "DPI-C" function void cosim_downstream_take();
    import "DPI-C" function int  cosim_upstream_room();
    import "DPI-C" function void cosim_upstream_put(input int word);
    import "DPI-C" function void cosim_chip_reset(input int released);

    // ========================================================================
    // State
    // ========================================================================
    integer    words_down;
    integer    words_up;
    integer    errors;

    reg        chip_driving;
    reg [31:0] data_out;
    reg [3:0]  byte_enable_out;
    reg        chip_in_reset;
    integer    txe_high_edges;

    reg        output_enable_seen_1;
    reg        output_enable_seen_2;
    reg        write_seen_1;

    assign usb_data        = chip_driving ? data_out : 32'bz;
    assign usb_byte_enable = chip_driving ? byte_enable_out : 4'bz;

    initial begin
        usb_clock            = 1'b0;
        usb_rxf_n            = 1'b1;
        usb_txe_n            = 1'b1;
        chip_driving         = 1'b0;
        data_out             = 32'd0;
        byte_enable_out      = 4'hF;
        words_down           = 0;
        words_up             = 0;
        errors               = 0;
        chip_in_reset        = 1'b1;
        txe_high_edges       = 2;
        output_enable_seen_1 = 1'b0;
        output_enable_seen_2 = 1'b0;
        write_seen_1         = 1'b0;
    end

    task automatic protocol_error(input [8*64-1:0] message);
        begin
            errors = errors + 1;
            $display("TEST FAILED: bridge chip: %0s at %t", message, $realtime);
        end
    endtask

    // ========================================================================
    // Clock and reset
    // ========================================================================
    always #(PERIOD / 2.0) usb_clock = !usb_clock;

    // The harness empties both FIFOs on a fall and counts the sessions.
    always @(usb_reset_n) begin
        cosim_chip_reset(usb_reset_n === 1'b1 ? 1 : 0);
        chip_in_reset = usb_reset_n !== 1'b1;
    end

    // ========================================================================
    // Bus transfers
    // ========================================================================
    always @(posedge usb_clock) begin
        // host word taken
        if (!chip_in_reset && !usb_read_n && !usb_output_enable_n && !usb_rxf_n) begin
            if (cosim_downstream_count() == 0)
                protocol_error("read with an empty FIFO");
            else begin
                cosim_downstream_take();
                words_down = words_down + 1;
            end
        end

        // upstream word taken
        if (!chip_in_reset && !usb_write_n && !usb_txe_n) begin
            if (usb_byte_enable !== 4'hF)
                protocol_error("upstream word without all byte enables");
            if (cosim_upstream_room() == 0)
                protocol_error("upstream word with the transmit FIFO full");
            else
                cosim_upstream_put(usb_data);
            words_up = words_up + 1;
        end

        // strobe order
        if (!chip_in_reset) begin
            if (!usb_write_n && (!usb_output_enable_n || output_enable_seen_1 || output_enable_seen_2))
                protocol_error("write strobe within two edges of output enable");
            if (!usb_read_n && (usb_output_enable_n || !output_enable_seen_1))
                protocol_error("read strobe without output enable one edge earlier");
            if (!usb_output_enable_n && (!usb_write_n || write_seen_1))
                protocol_error("output enable within one edge of a write strobe");
            if (usb_siwu_n !== 1'b1)
                protocol_error("send immediate not held high");
        end
        output_enable_seen_2 = output_enable_seen_1;
        output_enable_seen_1 = !usb_output_enable_n;
        write_seen_1         = !usb_write_n;

        // flags, TXE# held high for at least two edges once risen
        usb_rxf_n <= #(OUTPUT_VALID) chip_in_reset || cosim_downstream_count() == 0;
        if (txe_high_edges > 0 && txe_high_edges < 2) begin
            txe_high_edges = txe_high_edges + 1;
            usb_txe_n <= #(OUTPUT_VALID) 1'b1;
        end else if (chip_in_reset || cosim_upstream_room() == 0) begin
            txe_high_edges = usb_txe_n ? txe_high_edges + 1 : 1;
            usb_txe_n <= #(OUTPUT_VALID) 1'b1;
        end else begin
            txe_high_edges = 0;
            usb_txe_n <= #(OUTPUT_VALID) 1'b0;
        end

        // data bus, uncertain between hold and valid
        if (!usb_output_enable_n && !chip_in_reset)
            chip_driving <= #(OUTPUT_HOLD) 1'b1;
        data_out <= #(OUTPUT_HOLD) 32'hxxxxxxxx;
        data_out <= #(OUTPUT_VALID) cosim_downstream_word();
    end

    always @(posedge usb_output_enable_n)
        chip_driving <= #(RELEASE_DELAY) 1'b0;

    always @(posedge chip_in_reset)
        chip_driving = 1'b0;

    // ========================================================================
    // Bus contention
    // ========================================================================
    always @(fpga_driving or chip_driving)
        if (fpga_driving === 1'b1 && chip_driving)
            protocol_error("FPGA drives the bus while the chip drives it");

endmodule
