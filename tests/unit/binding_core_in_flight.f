// simulator: verilator
// top: binding_tb
// timeout: 300
// arguments: +scenario=in_flight +seed=18
// check: env PYTHONPATH=model python3 -m dci_model.replay {out}/trace.txt --from-reset --complete
rtl/cells/model/cell_sram_tp.v
rtl/engine/sram_fifo.v
rtl/engine/request_queues.v
rtl/engine/binding_fifo.v
rtl/engine/hash_pipeline.v
rtl/engine/context_pool.v
rtl/engine/binding_snapshot.v
rtl/engine/binding_core.v
tests/unit/binding_port_model.v
tests/unit/binding_tb.v
