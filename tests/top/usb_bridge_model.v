// ============================================================================
// usb_bridge_model.v : USB FIFO bridge chip, 245 synchronous mode
// ============================================================================
`timescale 1ns/1ps
module usb_bridge_model #(
    parameter real PERIOD        = 10.0015,
    parameter real OUTPUT_HOLD   = 3.5,
    parameter real OUTPUT_VALID  = 7.0,
    parameter real RELEASE_DELAY = 8.0,
    parameter      QUEUE_BITS    = 18,
    parameter      SEED          = 11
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

    localparam DEPTH = 1 << QUEUE_BITS;

    // ========================================================================
    // Queues and knobs
    // ========================================================================
    reg [31:0] downstream [0:DEPTH-1];
    reg [31:0] upstream   [0:DEPTH-1];
    integer    upstream_session [0:DEPTH-1];
    integer    downstream_head;
    integer    downstream_tail;
    integer    upstream_head;
    integer    upstream_tail;

    reg        running;
    integer    session;
    integer    read_stall_percent;
    integer    write_stall_percent;
    reg        host_paused;
    reg        checks_on;

    // valid time, which a scenario can move between OUTPUT_HOLD and 7.0 ns
    real       output_valid;

    // Upstream cut point
    // Once a word equal to cut_header is taken while cut_armed is set, the
    // chip takes cut_words words in all, header included, and then holds
    // TXE# high as a full FIFO would. A chip reset disarms it.
    reg        cut_armed;
    reg [31:0] cut_header;
    integer    cut_words;
    integer    cut_taken;

    integer    words_down;
    integer    words_up;
    integer    errors;
    integer    read_edges;
    integer    refused_edges;
    reg [31:0] random_state;

    reg        chip_driving;
    reg [31:0] data_out;
    reg [3:0]  byte_enable_out;
    reg        chip_in_reset;
    integer    txe_high_edges;
    integer    read_stall_left;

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
        downstream_head      = 0;
        downstream_tail      = 0;
        upstream_head        = 0;
        upstream_tail        = 0;
        running              = 1'b1;
        session              = 0;
        read_stall_percent   = 0;
        write_stall_percent  = 0;
        host_paused          = 1'b0;
        checks_on            = 1'b1;
        output_valid         = OUTPUT_VALID;
        cut_armed            = 1'b0;
        cut_header           = 32'd0;
        cut_words            = 0;
        cut_taken            = 0;
        words_down           = 0;
        words_up             = 0;
        errors               = 0;
        read_edges           = 0;
        refused_edges        = 0;
        random_state         = SEED;
        chip_in_reset        = 1'b1;
        txe_high_edges       = 2;
        read_stall_left      = 0;
        output_enable_seen_1 = 1'b0;
        output_enable_seen_2 = 1'b0;
        write_seen_1         = 1'b0;
    end

    function [31:0] next_random(input [31:0] state);
        reg [31:0] value;
        begin
            value = state ^ (state << 13);
            value = value ^ (value >> 17);
            next_random = value ^ (value << 5);
        end
    endfunction

    task automatic roll(input integer percent, output reg hit);
        begin
            random_state = next_random(random_state);
            hit = (random_state % 100) < percent;
        end
    endtask

    task automatic protocol_error(input [8*64-1:0] message);
        begin
            errors = errors + 1;
            if (checks_on)
                $display("TEST FAILED: bridge model: %0s at %t", message, $realtime);
        end
    endtask

    // ========================================================================
    // Clock
    // ========================================================================
    // A stopped clock rests low, as the chip leaves it when it suspends.
    always begin
        #(PERIOD / 2.0);
        if (running)
            usb_clock = !usb_clock;
        else
            usb_clock = 1'b0;
    end

    // ========================================================================
    // Chip reset
    // ========================================================================
    // The reset empties both FIFOs and starts a new session. A host cannot
    // write to a chip in reset, so a word sent then is an error of the host.
    always @(usb_reset_n) begin
        if (usb_reset_n !== 1'b1 && !chip_in_reset) begin
            downstream_head = downstream_tail;
            upstream_tail   = upstream_head;
            session         = session + 1;
            cut_armed       = 1'b0;
        end
        chip_in_reset = usb_reset_n !== 1'b1;
    end

    // ========================================================================
    // Bus transfers
    // ========================================================================
    reg stall;

    always @(posedge usb_clock) begin
        // host word taken
        if (!chip_in_reset && !usb_read_n && !usb_output_enable_n && !usb_rxf_n) begin
            if (downstream_head == downstream_tail)
                protocol_error("read with an empty queue");
            else begin
                downstream_head = downstream_head + 1;
                words_down      = words_down + 1;
            end
        end

        // upstream word taken
        if (!chip_in_reset && !usb_write_n && !usb_txe_n) begin
            if (usb_byte_enable !== 4'hF)
                protocol_error("upstream word without all byte enables");
`ifndef VERILATOR
            if (^usb_data === 1'bx)
                protocol_error("upstream word with unknown bits");
`endif
            if (upstream_tail - upstream_head >= DEPTH)
                protocol_error("upstream sink overflow");
            upstream[upstream_tail % DEPTH]         = usb_data;
            upstream_session[upstream_tail % DEPTH] = session;
            upstream_tail = upstream_tail + 1;
            words_up      = words_up + 1;
            if (cut_armed && (cut_taken > 0 || usb_data == cut_header))
                cut_taken = cut_taken + 1;
        end

        if (!usb_read_n && !usb_output_enable_n)
            read_edges = read_edges + 1;
        if (!usb_write_n && usb_txe_n)
            refused_edges = refused_edges + 1;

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
`ifndef VERILATOR
            if ((^{usb_read_n, usb_write_n, usb_output_enable_n}) === 1'bx)
                protocol_error("unknown strobe");
`endif
        end
        output_enable_seen_2 = output_enable_seen_1;
        output_enable_seen_1 = !usb_output_enable_n;
        write_seen_1         = !usb_write_n;

        // receive flag
        if (read_stall_left > 0)
            read_stall_left = read_stall_left - 1;
        else begin
            roll(read_stall_percent, stall);
            if (stall) begin
                random_state    = next_random(random_state);
                read_stall_left = 1 + random_state % 8;
            end
        end
        usb_rxf_n <= #(output_valid) chip_in_reset || downstream_head == downstream_tail || read_stall_left > 0;

        // transmit flag, held high for at least two edges once risen
        roll(write_stall_percent, stall);
        stall = stall || host_paused || chip_in_reset || upstream_tail - upstream_head >= DEPTH - 16 ||
                (cut_armed && cut_taken >= cut_words);
        if (txe_high_edges > 0 && txe_high_edges < 2) begin
            txe_high_edges = txe_high_edges + 1;
            usb_txe_n <= #(output_valid) 1'b1;
        end else if (stall) begin
            txe_high_edges = usb_txe_n ? txe_high_edges + 1 : 1;
            usb_txe_n <= #(output_valid) 1'b1;
        end else begin
            txe_high_edges = 0;
            usb_txe_n <= #(output_valid) 1'b0;
        end

        // data bus, uncertain between hold and valid
        if (!usb_output_enable_n && !chip_in_reset)
            chip_driving <= #(OUTPUT_HOLD) 1'b1;
        data_out <= #(OUTPUT_HOLD) 32'hxxxxxxxx;
        data_out <= #(output_valid) downstream[downstream_head % DEPTH];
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

`ifndef VERILATOR
    always @(usb_data)
        if (chip_driving && usb_data !== data_out && ^data_out !== 1'bx)
            protocol_error("bus contention on data");
`endif

    // ========================================================================
    // Testbench tasks
    // ========================================================================
    task send_word(input [31:0] word);
        begin
            if (usb_reset_n !== 1'b1)
                protocol_error("host word sent while the chip is in reset");
            else begin
                if (downstream_tail - downstream_head >= DEPTH)
                    protocol_error("downstream queue overflow");
                downstream[downstream_tail % DEPTH] = word;
                downstream_tail = downstream_tail + 1;
            end
        end
    endtask

    function integer downstream_count(input integer unused);
        downstream_count = downstream_tail - downstream_head;
    endfunction

    function integer upstream_count(input integer unused);
        upstream_count = upstream_tail - upstream_head;
    endfunction

    task receive_word(output [31:0] word, output integer word_session);
        begin
            word         = upstream[upstream_head % DEPTH];
            word_session = upstream_session[upstream_head % DEPTH];
            upstream_head = upstream_head + 1;
        end
    endtask

    // The bridge domain of the FPGA resets on a stopped clock. Words
    // taken after the restart belong to a new session.
    task stop_clock;
        begin
            running = 1'b0;
            session = session + 1;
        end
    endtask

    task start_clock;
        running = 1'b1;
    endtask

endmodule
