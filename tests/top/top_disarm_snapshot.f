// simulator: verilator
// top: tb_dci_top
// timeout: 120
// arguments: +scenario=disarm_snapshot +timeout_us=3000
// check: env PYTHONPATH=model python3 -m dci_model.replay {out}/trace.txt
rtl/cells/model/cell_clock_gate.v
rtl/cells/model/cell_sram_dc.v
rtl/cells/model/cell_sram_sp.v
rtl/cells/model/cell_sram_tp.v
rtl/cells/model/cell_timer_divider.v
rtl/engine/binding_core.v
rtl/engine/binding_fifo.v
rtl/engine/binding_snapshot.v
rtl/engine/context_pool.v
rtl/engine/dci_engine.v
rtl/engine/frame_receiver.v
rtl/engine/frame_transmitter.v
rtl/engine/hash_pipeline.v
rtl/engine/host_interface.v
rtl/engine/memory_port.v
rtl/engine/packet_fifo.v
rtl/engine/packet_pipeline.v
rtl/engine/payload_dma.v
rtl/engine/request_queues.v
rtl/engine/sram_fifo.v
rtl/engine/trace_capture.v
rtl/engine/transport_engine.v
rtl/shell/bit_synchronizer.v
rtl/shell/clock_watchdog.v
rtl/shell/crossing_fifo.v
rtl/shell/crossing_reset_handshake.v
rtl/shell/ethernet_crc.v
rtl/shell/gigabit_mac.v
rtl/shell/host_bridge.v
rtl/shell/link_monitor.v
rtl/shell/mdio_master.v
rtl/shell/memory_counters.v
rtl/shell/memory_fifo.v
rtl/shell/memory_subsystem.v
rtl/shell/reset_synchronizer.v
rtl/shell/rgmii_receive.v
rtl/shell/rgmii_transmit.v
rtl/shell/sdram_controller.v
rtl/shell/sdram_pins.v
rtl/top/dci_top.v
tests/sim_models/ddr_input.v
tests/sim_models/ddr_output.v
tests/sim_models/pll_core.v
tests/sim_models/pll_bridge.v
tests/sim_models/pll_memory.v
tests/top/usb_bridge_model.v
tests/top/sdram_model.v
tests/top/phy_target_model.v
tests/top/tb_dci_top.v
