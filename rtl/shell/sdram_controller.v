// ============================================================================
// sdram_controller.v : controller of one x32 SDR SDRAM
// ============================================================================
// Kept as its own module through synthesis, so that no LUT serves both this
// controller and the dispatch across the die.
(* keep_hierarchy *)
module sdram_controller #(
    parameter POWER_UP_CYCLES  = 20000,
    parameter REFRESH_INTERVAL = 760,
    parameter INIT_REFRESHES   = 8,
    parameter CAS_LATENCY      = 3,
    parameter CAPTURE_DELAY    = 4,
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RAS            = 5,
    parameter T_RC             = 7,
    parameter T_RRD            = 2,
    parameter T_WR             = 2,
    parameter T_RFC            = 7,
    parameter T_MRD            = 2
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         flush,
    input  wire         park,

    input  wire         request_valid,
    output wire         request_ready,
    input  wire         request_write,
    input  wire [21:0]  request_address,
    input  wire [2:0]   request_beats,

    input  wire         write_valid,
    output wire         write_ready,
    input  wire [127:0] write_data,
    input  wire [15:0]  write_mask,

    output wire         read_valid,
    input  wire         read_ready,
    output wire [127:0] read_data,
    output wire         read_last,

    output reg          init_done,
    output wire         event_read,
    output wire         event_write,
    output wire         event_busy,
    output wire         event_burst,
    output wire         event_refresh,

    output wire         clock_enable,
    output wire         chip_select_n,
    output wire         ras_n,
    output wire         cas_n,
    output wire         write_enable_n,
    output wire [1:0]   bank,
    output wire [12:0]  address,
    output wire [3:0]   mask,
    output wire [31:0]  data_out,
    output wire [31:0]  data_output_enable_n,
    input  wire [31:0]  data_in
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam BURST = 4;

    // mode register: burst length 4, sequential, CAS latency, burst writes
    localparam [12:0] MODE_VALUE = {6'b000000, CAS_LATENCY[2:0], 1'b0, 3'b010};

    // cycles, minus one, from a command to the first cycle the next may go
    localparam [3:0] WAIT_RCD        = T_RCD - 1;
    localparam [3:0] WAIT_RP         = T_RP - 1;
    localparam [3:0] WAIT_RAS        = T_RAS - 1;
    localparam [3:0] WAIT_RC         = T_RC - 1;
    localparam [3:0] WAIT_RRD        = T_RRD - 1;
    localparam [3:0] WAIT_RFC        = T_RFC - 1;
    localparam [3:0] WAIT_MRD        = T_MRD - 1;
    localparam [3:0] WAIT_COLUMN     = BURST - 1;
    localparam [3:0] WAIT_READ_PRE   = BURST - 1;
    localparam [3:0] WAIT_WRITE_PRE  = BURST + T_WR - 2;
    localparam [3:0] WAIT_READ_WRITE = CAS_LATENCY + BURST;    // one idle cycle on DQ

    // DESELECT cycles after CKE rises on a restart, for power-down exit
    localparam [14:0] WAKE_CYCLES = 15'd4;

    // read token from issue to the fabric capture register: pin stage, pin
    // register, capture delay, capture register
    localparam TOKEN_LENGTH = CAPTURE_DELAY + 3;

    // command pins {chip_select_n, ras_n, cas_n, write_enable_n}
    localparam [3:0] COMMAND_DESELECT  = 4'b1111;
    localparam [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam [3:0] COMMAND_READ      = 4'b0101;
    localparam [3:0] COMMAND_WRITE     = 4'b0100;
    localparam [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam [3:0] COMMAND_MODE      = 4'b0000;

    localparam [2:0] STATE_POWER_UP  = 3'd0;
    localparam [2:0] STATE_PRECHARGE = 3'd1;
    localparam [2:0] STATE_REFRESH   = 3'd2;
    localparam [2:0] STATE_MODE      = 3'd3;
    localparam [2:0] STATE_SETTLE    = 3'd4;
    localparam [2:0] STATE_RUN       = 3'd5;

    // ------------------------------------------------------------------------
    // Bank state and timers
    // ------------------------------------------------------------------------
    // A timer holds the cycles left before its command may go. A value of
    // one or less lets the command be chosen now and issued next cycle.
    reg [3:0]  bank_open;
    reg [51:0] bank_row;
    reg [15:0] activate_wait;
    reg [15:0] column_wait;
    reg [15:0] precharge_wait;
    reg [3:0]  row_to_row_wait;
    reg [3:0]  burst_wait;
    reg [3:0]  turnaround_wait;

    function [3:0] count_down;
        input [3:0] value;
        count_down = (value == 4'd0) ? 4'd0 : value - 4'd1;
    endfunction

    function [3:0] at_least;
        input [3:0] value;
        input [3:0] floor;
        at_least = (count_down(value) > floor) ? count_down(value) : floor;
    endfunction

    function soon;
        input [3:0] value;
        soon = (value <= 4'd1);
    endfunction

    wire [3:0] activate_soon;
    wire [3:0] column_soon;
    wire [3:0] precharge_soon;

    genvar bank_index;
    generate
        for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : bank_timer
            assign activate_soon[bank_index]  = soon(activate_wait[bank_index*4 +: 4]);
            assign column_soon[bank_index]    = soon(column_wait[bank_index*4 +: 4]);
            assign precharge_soon[bank_index] = soon(precharge_wait[bank_index*4 +: 4]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Request slots
    // ------------------------------------------------------------------------
    // The next slot is prepared in another bank while the current slot
    // transfers. Row hits are registered and lag the bank state by a cycle,
    // and the cycle after a slot loads is marked fresh so that no hit of the
    // old contents is used. A stale hit is never acted on: after ACTIVE the
    // tRAS timer outlasts the lag, and the other choices read the open state
    // directly. This needs tRAS of at least three cycles.
    reg        current_valid;
    reg        current_fresh;
    reg        current_write;
    reg [1:0]  current_bank;
    reg [12:0] current_row;
    reg [3:0]  current_block;
    reg [2:0]  current_beat;
    reg [2:0]  current_last;
    reg        current_hit;

    reg        next_valid;
    reg        next_fresh;
    reg        next_write;
    reg [1:0]  next_bank;
    reg [12:0] next_row;
    reg [3:0]  next_block;
    reg [2:0]  next_beat;
    reg [2:0]  next_last;
    reg        next_hit;

    reg         write_buffer_valid;
    reg [127:0] write_buffer_data;
    reg [15:0]  write_buffer_mask;

    reg [4:0]  return_reserved;

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------
    reg [2:0]  state;
    reg [14:0] power_up_count;

    // Only the first start after configuration needs the power-up wait. The
    // flag has no reset, so a later SDRAM domain reset closes the rows left
    // open and refreshes within a few cycles instead of 200 us later.
    reg        powered_up;

    initial powered_up = 1'b0;

    wire [14:0] wait_end = powered_up ? WAKE_CYCLES - 15'd1 : POWER_UP_CYCLES[14:0] - 15'd1;
    reg [3:0]  init_refresh_count;
    reg [9:0]  refresh_timer;
    reg        refresh_pending;

    wire maintenance = (state != STATE_RUN) || refresh_pending;

    // ------------------------------------------------------------------------
    // Choice, one cycle ahead of issue
    // ------------------------------------------------------------------------
    wire current_open = bank_open[current_bank];
    wire next_open    = bank_open[next_bank];

    wire current_go = current_valid && !current_fresh && !maintenance && !flush;
    wire next_go    = next_valid && !next_fresh && current_valid && (next_bank != current_bank) &&
                      !maintenance && !flush;

    // The write ready is left out of this term, which choose_column already
    // gates with the flush. Sharing it with the dispatch's take drew one LUT
    // of the dispatch across the die into this controller.
    wire write_data_soon = write_buffer_valid || write_valid;
    wire data_soon       = current_write ? (write_data_soon && soon(turnaround_wait))
                                         : (return_reserved != 5'd16);

    wire choose_column      = current_go && current_hit && current_open && column_soon[current_bank] &&
                              soon(burst_wait) && data_soon;
    wire choose_current_pre = current_go && !current_hit && current_open && precharge_soon[current_bank];
    wire choose_current_act = current_go && !current_open && activate_soon[current_bank] &&
                              soon(row_to_row_wait);
    wire current_wants      = choose_column || choose_current_pre || choose_current_act;
    wire choose_next_pre    = next_go && !current_wants && !next_hit && next_open && precharge_soon[next_bank];
    wire choose_next_act    = next_go && !current_wants && !next_open && activate_soon[next_bank] &&
                              soon(row_to_row_wait);

    wire all_activate_soon  = (activate_soon == 4'hF);
    wire all_precharge_soon = (precharge_soon == 4'hF);
    wire any_open           = (bank_open != 4'd0);
    wire choose_all_pre     = ((state == STATE_PRECHARGE) ||
                               (state == STATE_RUN && refresh_pending && any_open)) && all_precharge_soon;
    wire choose_refresh     = ((state == STATE_REFRESH) ||
                               (state == STATE_RUN && refresh_pending && !any_open)) && all_activate_soon;
    wire choose_mode        = (state == STATE_MODE) && all_activate_soon;

    reg chosen_column;
    reg chosen_current_pre;
    reg chosen_current_act;
    reg chosen_next_pre;
    reg chosen_next_act;
    reg chosen_all_pre;
    reg chosen_refresh;
    reg chosen_mode;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            chosen_column      <= 1'b0;
            chosen_current_pre <= 1'b0;
            chosen_current_act <= 1'b0;
            chosen_next_pre    <= 1'b0;
            chosen_next_act    <= 1'b0;
            chosen_all_pre     <= 1'b0;
            chosen_refresh     <= 1'b0;
            chosen_mode        <= 1'b0;
        end else begin
            chosen_column      <= choose_column;
            chosen_current_pre <= choose_current_pre;
            chosen_current_act <= choose_current_act;
            chosen_next_pre    <= choose_next_pre;
            chosen_next_act    <= choose_next_act;
            chosen_all_pre     <= choose_all_pre;
            chosen_refresh     <= choose_refresh;
            chosen_mode        <= choose_mode;
        end
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------
    // A choice was made on the state before the last command. After a column
    // command nothing may follow at once, and after any other command only a
    // column command, which depends on no state that command changed.
    reg issued_column;
    reg issued_any;

    wire issue_column      = chosen_column && !issued_column;
    wire issue_current_pre = chosen_current_pre && !issued_any;
    wire issue_current_act = chosen_current_act && !issued_any;
    wire issue_next_pre    = chosen_next_pre && !issued_any;
    wire issue_next_act    = chosen_next_act && !issued_any;
    wire issue_all_pre     = chosen_all_pre && !issued_any;
    wire issue_refresh     = chosen_refresh && !issued_any;
    wire issue_mode        = chosen_mode && !issued_any;

    wire issue_read      = issue_column && !current_write;
    wire issue_write     = issue_column && current_write;
    wire current_done    = issue_column && (current_beat == current_last);
    wire issue_precharge = issue_current_pre || issue_next_pre;
    wire issue_activate  = issue_current_act || issue_next_act;
    wire issue_any       = issue_column || issue_precharge || issue_activate ||
                           issue_all_pre || issue_refresh || issue_mode;

    wire [1:0]  target_bank = (chosen_next_pre || chosen_next_act) ? next_bank : current_bank;
    wire [12:0] target_row  = chosen_next_act ? next_row : current_row;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            issued_column <= 1'b0;
            issued_any    <= 1'b0;
        end else begin
            issued_column <= issue_column;
            issued_any    <= issue_any;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state              <= STATE_POWER_UP;
            power_up_count     <= 15'd0;
            init_refresh_count <= 4'd0;
            refresh_timer      <= 10'd0;
            refresh_pending    <= 1'b0;
            init_done          <= 1'b0;
        end else begin
            case (state)
                STATE_POWER_UP: begin
                    power_up_count <= power_up_count + 15'd1;
                    if (power_up_count == wait_end)
                        state <= STATE_PRECHARGE;
                end
                STATE_PRECHARGE:
                    if (issue_all_pre)
                        state <= STATE_REFRESH;
                STATE_REFRESH:
                    if (issue_refresh) begin
                        init_refresh_count <= init_refresh_count + 4'd1;
                        if (init_refresh_count == INIT_REFRESHES[3:0] - 4'd1)
                            state <= STATE_MODE;
                    end
                STATE_MODE:
                    if (issue_mode)
                        state <= STATE_SETTLE;
                STATE_SETTLE:
                    if (activate_wait == 16'd0) begin
                        state     <= STATE_RUN;
                        init_done <= 1'b1;
                    end
                default: begin
                    if (refresh_timer == REFRESH_INTERVAL[9:0] - 10'd1) begin
                        refresh_timer   <= 10'd0;
                        refresh_pending <= 1'b1;
                    end else begin
                        refresh_timer <= refresh_timer + 10'd1;
                        if (issue_refresh)
                            refresh_pending <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clock)
        if (state == STATE_POWER_UP && power_up_count == wait_end)
            powered_up <= 1'b1;

    // ------------------------------------------------------------------------
    // Bank state and timers
    // ------------------------------------------------------------------------
    integer index;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_open       <= 4'd0;
            bank_row        <= 52'd0;
            activate_wait   <= 16'd0;
            column_wait     <= 16'd0;
            precharge_wait  <= 16'd0;
            row_to_row_wait <= 4'd0;
            burst_wait      <= 4'd0;
            turnaround_wait <= 4'd0;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                activate_wait[index*4 +: 4]  <= count_down(activate_wait[index*4 +: 4]);
                column_wait[index*4 +: 4]    <= count_down(column_wait[index*4 +: 4]);
                precharge_wait[index*4 +: 4] <= count_down(precharge_wait[index*4 +: 4]);

                if (issue_activate && target_bank == index[1:0]) begin
                    bank_open[index]             <= 1'b1;
                    bank_row[index*13 +: 13]     <= target_row;
                    activate_wait[index*4 +: 4]  <= WAIT_RC;
                    column_wait[index*4 +: 4]    <= WAIT_RCD;
                    precharge_wait[index*4 +: 4] <= WAIT_RAS;
                end

                if ((issue_precharge && target_bank == index[1:0]) || issue_all_pre) begin
                    bank_open[index]            <= 1'b0;
                    activate_wait[index*4 +: 4] <= at_least(activate_wait[index*4 +: 4], WAIT_RP);
                end

                if (issue_read && current_bank == index[1:0])
                    precharge_wait[index*4 +: 4] <= at_least(precharge_wait[index*4 +: 4], WAIT_READ_PRE);
                if (issue_write && current_bank == index[1:0])
                    precharge_wait[index*4 +: 4] <= at_least(precharge_wait[index*4 +: 4], WAIT_WRITE_PRE);

                if (issue_refresh)
                    activate_wait[index*4 +: 4] <= WAIT_RFC;
                if (issue_mode)
                    activate_wait[index*4 +: 4] <= WAIT_MRD;
            end

            row_to_row_wait <= issue_activate ? WAIT_RRD : count_down(row_to_row_wait);
            burst_wait      <= issue_column ? WAIT_COLUMN : count_down(burst_wait);
            turnaround_wait <= issue_read ? WAIT_READ_WRITE : count_down(turnaround_wait);
        end
    end

    // ------------------------------------------------------------------------
    // Request slots
    // ------------------------------------------------------------------------
    wire accept       = request_valid && request_ready;
    wire current_load = !current_valid || current_done;

    assign request_ready = !next_valid && !flush;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            current_valid <= 1'b0;
            current_fresh <= 1'b0;
            current_write <= 1'b0;
            current_bank  <= 2'd0;
            current_row   <= 13'd0;
            current_block <= 4'd0;
            current_beat  <= 3'd0;
            current_last  <= 3'd0;
            current_hit   <= 1'b0;
            next_valid    <= 1'b0;
            next_fresh    <= 1'b0;
            next_write    <= 1'b0;
            next_bank     <= 2'd0;
            next_row      <= 13'd0;
            next_block    <= 4'd0;
            next_beat     <= 3'd0;
            next_last     <= 3'd0;
            next_hit      <= 1'b0;
        end else begin
            current_hit <= current_open && (bank_row[current_bank*13 +: 13] == current_row);
            next_hit    <= next_open && (bank_row[next_bank*13 +: 13] == next_row);

            // current slot
            current_fresh <= 1'b0;
            if (flush)
                current_valid <= 1'b0;
            else if (current_load) begin
                current_valid <= next_valid;
                current_fresh <= next_valid;
                current_write <= next_write;
                current_bank  <= next_bank;
                current_row   <= next_row;
                current_block <= next_block;
                current_beat  <= next_beat;
                current_last  <= next_last;
            end else if (issue_column)
                current_beat <= current_beat + 3'd1;

            // next slot, address {row, bank, block, beat}
            next_fresh <= 1'b0;
            if (flush)
                next_valid <= 1'b0;
            else if (accept) begin
                next_valid <= 1'b1;
                next_fresh <= 1'b1;
                next_write <= request_write;
                next_row   <= request_address[21:9];
                next_bank  <= request_address[8:7];
                next_block <= request_address[6:3];
                next_beat  <= request_address[2:0];
                next_last  <= request_address[2:0] + request_beats;
            end else if (current_load)
                next_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Write beat buffer
    // ------------------------------------------------------------------------
    // The flush is left out of the ready, because the dispatch holds every
    // write beat off during a flush itself. A ready that read the dispatch's
    // flush ran a path from the dispatch to this controller and back.
    assign write_ready = !write_buffer_valid;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_buffer_valid <= 1'b0;
            write_buffer_data  <= 128'd0;
            write_buffer_mask  <= 16'd0;
        end else if (flush)
            write_buffer_valid <= 1'b0;
        else if (write_valid && write_ready) begin
            write_buffer_valid <= 1'b1;
            write_buffer_data  <= write_data;
            write_buffer_mask  <= write_mask;
        end else if (issue_write)
            write_buffer_valid <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Command and write words
    // ------------------------------------------------------------------------
    reg [3:0]  command;
    reg [1:0]  command_bank;
    reg [12:0] command_address;

    always @(*) begin
        command         = COMMAND_DESELECT;
        command_bank    = target_bank;
        command_address = target_row;
        if (issue_mode) begin
            command         = COMMAND_MODE;
            command_bank    = 2'd0;
            command_address = MODE_VALUE;
        end else if (issue_refresh)
            command = COMMAND_REFRESH;
        else if (issue_all_pre) begin
            command         = COMMAND_PRECHARGE;
            command_address = 13'h0400;
        end else if (issue_column) begin
            command         = current_write ? COMMAND_WRITE : COMMAND_READ;
            command_bank    = current_bank;
            command_address = {4'd0, current_block, current_beat, 2'b00};
        end else if (issue_activate)
            command = COMMAND_ACTIVE;
        else if (issue_precharge) begin
            command         = COMMAND_PRECHARGE;
            command_address = 13'h0000;
        end
    end

    // write words leave in address order, byte 0 of the beat on DQ[31:24]
    reg [95:0] write_words;
    reg [11:0] write_masks;
    reg [1:0]  words_left;

    wire        word_drive = issue_write || (words_left != 2'd0);
    wire [31:0] word_data  = issue_write ? write_buffer_data[127:96] : write_words[95:64];
    wire [3:0]  word_mask  = issue_write ? ~write_buffer_mask[15:12] :
                             (words_left != 2'd0) ? ~write_masks[11:8] :
                             (init_done ? 4'h0 : 4'hF);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_words <= 96'd0;
            write_masks <= 12'd0;
            words_left  <= 2'd0;
        end else if (issue_write) begin
            write_words <= write_buffer_data[95:0];
            write_masks <= write_buffer_mask[11:0];
            words_left  <= 2'd3;
        end else if (words_left != 2'd0) begin
            write_words <= {write_words[63:0], 32'd0};
            write_masks <= {write_masks[7:0], 4'd0};
            words_left  <= words_left - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pin stage
    // ------------------------------------------------------------------------
    // One fabric register ahead of the pin registers, because the pads sit at
    // the die edge, a long route from the controller. Every pin has the
    // same stage, so the command and data timing at the pins is unchanged.
    reg [3:0]  stage_command;
    reg [1:0]  stage_bank;
    reg [12:0] stage_address;
    reg [3:0]  stage_mask;
    reg [31:0] stage_data;
    reg        stage_drive;
    reg        stage_park;

    // A parked stage holds the reset value of every pin, so the pins reach
    // it at an edge and the reset that follows changes none of them.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_command <= COMMAND_DESELECT;
            stage_bank    <= 2'd0;
            stage_address <= 13'd0;
            stage_mask    <= 4'hF;
            stage_data    <= 32'd0;
            stage_drive   <= 1'b0;
            stage_park    <= 1'b0;
        end else begin
            stage_command <= park ? COMMAND_DESELECT : command;
            stage_bank    <= park ? 2'd0 : command_bank;
            stage_address <= park ? 13'd0 : command_address;
            stage_mask    <= park ? 4'hF : word_mask;
            stage_data    <= park ? 32'd0 : word_data;
            stage_drive   <= word_drive && !park;
            stage_park    <= park;
        end
    end

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    // syn_useioff places each of these in its pin's I/O cell. The registers
    // of one DQ pin share reset and clock and have no clock enable, as the
    // I/O cell requires.
    (* syn_useioff = 1 *) reg        clock_enable_register;
    (* syn_useioff = 1 *) reg [3:0]  command_register;
    (* syn_useioff = 1 *) reg [1:0]  bank_register;
    (* syn_useioff = 1 *) reg [12:0] address_register;
    (* syn_useioff = 1 *) reg [3:0]  mask_register;
    (* syn_useioff = 1 *) reg [31:0] data_out_register;
    (* syn_useioff = 1 *) reg [31:0] data_in_register;

    // Kept apart, or the equal registers of the two controllers merge.
    (* keep *)
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            clock_enable_register <= 1'b0;
        else
            clock_enable_register <= !stage_park;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            command_register  <= COMMAND_DESELECT;
            bank_register     <= 2'd0;
            address_register  <= 13'd0;
            mask_register     <= 4'hF;
            data_out_register <= 32'd0;
            data_in_register  <= 32'd0;
        end else begin
            command_register  <= stage_command;
            bank_register     <= stage_bank;
            address_register  <= stage_address;
            mask_register     <= stage_mask;
            data_out_register <= stage_data;
            data_in_register  <= data_in;
        end
    end

    assign clock_enable   = clock_enable_register;
    assign chip_select_n  = command_register[3];
    assign ras_n          = command_register[2];
    assign cas_n          = command_register[1];
    assign write_enable_n = command_register[0];
    assign bank           = bank_register;
    assign address        = address_register;
    assign mask           = mask_register;
    assign data_out       = data_out_register;

    // One enable register per pin, each in its own I/O cell. Without keep,
    // synthesis merges the 32 equal registers into one.
    genvar pin;
    generate
        for (pin = 0; pin < 32; pin = pin + 1) begin : output_enable
            (* syn_useioff = 1 *) reg disable_register;

            (* keep *)
            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    disable_register <= 1'b1;
                else
                    disable_register <= !stage_drive;

            assign data_output_enable_n[pin] = disable_register;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------
    reg  [31:0]             capture_word;
    reg  [TOKEN_LENGTH-1:0] read_token;
    reg  [TOKEN_LENGTH-1:0] read_token_last;
    reg                     capture_active;
    reg  [1:0]              capture_index;
    reg                     capture_last;
    reg  [95:0]             capture_beat;

    wire token_arrived = read_token[TOKEN_LENGTH-1];
    wire beat_complete = capture_active && (capture_index == 2'd3);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            capture_word    <= 32'd0;
            read_token      <= {TOKEN_LENGTH{1'b0}};
            read_token_last <= {TOKEN_LENGTH{1'b0}};
            capture_active  <= 1'b0;
            capture_index   <= 2'd0;
            capture_last    <= 1'b0;
            capture_beat    <= 96'd0;
        end else begin
            capture_word    <= data_in_register;
            read_token_last <= {read_token_last[TOKEN_LENGTH-2:0], current_done};

            if (flush) begin
                read_token     <= {TOKEN_LENGTH{1'b0}};
                capture_active <= 1'b0;
            end else begin
                read_token <= {read_token[TOKEN_LENGTH-2:0], issue_read};
                if (token_arrived) begin
                    capture_active <= 1'b1;
                    capture_index  <= 2'd1;
                    capture_last   <= read_token_last[TOKEN_LENGTH-1];
                end else if (capture_active) begin
                    capture_index <= capture_index + 2'd1;
                    if (capture_index == 2'd3)
                        capture_active <= 1'b0;
                end
            end

            if (token_arrived || (capture_active && capture_index != 2'd3))
                capture_beat <= {capture_beat[63:0], capture_word};
        end
    end

    // ------------------------------------------------------------------------
    // Return queue
    // ------------------------------------------------------------------------
    // A read is issued only with a free entry reserved, so the queue never
    // overflows and the pins are never held off.
    wire return_pop = read_valid && read_ready;

    memory_fifo #(
        .WIDTH         (129),
        .ADDRESS_WIDTH (4)
    ) return_queue (
        .clock       (clock),
        .reset_n     (reset_n),
        .clear       (flush),
        .write_valid (beat_complete && !flush),
        /* verilator lint_off PINCONNECTEMPTY */
        .write_ready (),
        /* verilator lint_on PINCONNECTEMPTY */
        .write_data  ({capture_last, capture_beat, capture_word}),
        .read_valid  (read_valid),
        .read_ready  (read_ready),
        .read_data   ({read_last, read_data})
    );

    // The pop is counted a cycle late, which only holds an entry reserved
    // one cycle longer, to keep the merge logic out of this adder.
    reg return_popped;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            return_popped   <= 1'b0;
            return_reserved <= 5'd0;
        end else if (flush) begin
            return_popped   <= 1'b0;
            return_reserved <= 5'd0;
        end else begin
            return_popped   <= return_pop;
            return_reserved <= return_reserved + {4'd0, issue_read} - {4'd0, return_popped};
        end
    end

    // ------------------------------------------------------------------------
    // Events for the counters
    // ------------------------------------------------------------------------
    // A cycle is busy while a request waits in the current slot. A burst
    // carries four data cycles.
    assign event_read    = accept && !request_write;
    assign event_write   = accept && request_write;
    assign event_busy    = init_done && current_valid;
    assign event_burst   = issue_column;
    assign event_refresh = issue_refresh && (state == STATE_RUN);

endmodule
