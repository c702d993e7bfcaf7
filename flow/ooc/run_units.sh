#!/bin/sh
# ============================================================================
# run_units.sh : out-of-context timing of every unit at the image's count
# ============================================================================
# usage: flow/ooc/run_units.sh ["seeds"] ["units"]
# Each unit runs its seeds side by side, one unit after another. The table
# of every unit is written by flow/ooc/unit_table.py afterwards.
set -eu

seeds=${1:-"1 2 3"}
root=$(cd "$(dirname "$0")/../.." && pwd)
contexts=$(sed -n 's/^ *parameter CONTEXTS *= *\([0-9][0-9]*\).*/\1/p' "$root/rtl/top/dci_top.v")
test -n "$contexts" || { echo "run_units: no CONTEXTS parameter in rtl/top/dci_top.v" >&2; exit 1; }
units=${2:-"binding_core request_queues packet_pipeline payload_dma memory_port host_interface trace_capture host_bridge gigabit_mac memory"}
engine=rtl/engine
shell=rtl/shell
status=0

for unit in $units; do
    echo "run_units: $unit"
    case $unit in
        binding_core)
            flow_files="$engine/binding_core.v $engine/hash_pipeline.v $engine/context_pool.v
                        $engine/binding_snapshot.v $engine/binding_fifo.v"
            sh "$root/flow/ooc/run_ooc.sh" binding_core "$flow_files" "$seeds" "CONTEXTS=$contexts" || status=1 ;;
        request_queues)
            sh "$root/flow/ooc/run_ooc.sh" request_queues "$engine/request_queues.v $engine/sram_fifo.v" \
                "$seeds" "CONTEXTS=$contexts" || status=1 ;;
        packet_pipeline)
            flow_files="$engine/packet_pipeline.v $engine/transport_engine.v $engine/frame_transmitter.v
                        $engine/frame_receiver.v $engine/packet_fifo.v $engine/payload_dma.v"
            sh "$root/flow/ooc/run_ooc.sh" packet_pipeline "$flow_files" "$seeds" "CONTEXTS=$contexts" || status=1 ;;
        payload_dma)
            sh "$root/flow/ooc/run_ooc.sh" payload_dma "$engine/payload_dma.v" "$seeds" || status=1 ;;
        memory_port)
            sh "$root/flow/ooc/run_ooc.sh" memory_port "$engine/memory_port.v" "$seeds" || status=1 ;;
        host_interface)
            sh "$root/flow/ooc/run_ooc.sh" host_interface "$engine/host_interface.v" \
                "$seeds" "CONTEXTS=$contexts" || status=1 ;;
        trace_capture)
            # The static placer did not finish this unit within 90 minutes,
            # on the RTL of release 1.1 or on the trace ring, so it takes heap.
            OOC_PLACER=heap sh "$root/flow/ooc/run_ooc.sh" trace_capture "$engine/sram_fifo.v $engine/trace_capture.v" \
                "$seeds" || status=1 ;;
        host_bridge)
            sh "$root/flow/ooc/host_bridge_ooc.sh" "$seeds" || status=1 ;;
        gigabit_mac)
            sh "$root/flow/ooc/run_ooc_gigabit_mac.sh" "$seeds" || status=1 ;;
        memory)
            sh "$root/flow/ooc/memory_ooc.sh" "$seeds" || status=1 ;;
        *)
            echo "run_units: unknown unit $unit" >&2
            exit 2 ;;
    esac
done

exit $status
