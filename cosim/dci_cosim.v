// ============================================================================
// dci_cosim.v : board of the co-simulation harness
// ============================================================================
`timescale 1ns/1ps
module dci_cosim (
    input wire         reset_n,
    input wire [11:0]  link_mode,
    input wire [127:0] clock_offset
);

    // ========================================================================
    // Board
    // ========================================================================
    // The oscillator runs 40 ppm slow, as in the top-level testbench, and
    // the PHYs leave reset after the testbench's short time. The board
    // holds reset_n low for its first 2 us, and the reset pin of the
    // harness is ANDed with that.
    localparam real BOARD_HALF_PERIOD = 20.0008;
    localparam      PHY_RESET_US      = 20;

    reg clock_25;
    reg power_on_reset_n;

    initial begin
        clock_25         = 1'b0;
        power_on_reset_n = 1'b0;
        #2000;
        power_on_reset_n = 1'b1;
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

    dci_top #(
        .PHY_RESET_US (PHY_RESET_US)
    ) dut (
        .clock_25               (clock_25),
        .reset_n                (reset_n && power_on_reset_n),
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

    bridge_chip bridge (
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
        .fpga_driving        (|(~dut.usb_data_tristate))
    );

    sdram_model #(
        .NAME         (" SDRAM A"),
        .STORAGE_BITS (24)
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
        .STORAGE_BITS (24)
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
    // PHY controls
    // ========================================================================
    // The harness starts with the offsets of the testbench, so a change
    // seen here always comes from a PHY message.
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : controls
            always @(link_mode[3*port+2:3*port])
                phy.set_link_mode(port, link_mode[3*port+2:3*port]);

            always @(clock_offset[32*port+31:32*port])
                phy.ppm[port] = $signed(clock_offset[32*port+31:32*port]);
        end
    endgenerate

    // ========================================================================
    // Model errors
    // ========================================================================
    // Called by the harness at exit. The models print each error as it is
    // found and keep a count.
    export "DPI-C" function cosim_model_errors;

    function int cosim_model_errors();
        cosim_model_errors = phy.errors + sdram_a.errors + sdram_b.errors + bridge.errors;
    endfunction

endmodule
