#!/bin/sh
# ============================================================================
# host_bridge_ooc.sh : out-of-context timing of the host bridge
# ============================================================================
# usage: flow/ooc/host_bridge_ooc.sh ["seeds"]
set -eu

seeds=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ooc/host_bridge
mkdir -p "$out"
cd "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The unit has no pads out of context, so its pin registers stay in the fabric.
shell=$root/rtl/shell
files="$shell/host_bridge.v $shell/crossing_fifo.v $shell/crossing_reset_handshake.v
       $root/rtl/cells/fpga/cell_sram_dc.v"
rm -f unit.json utilization.txt report_seed*.json
yosys -q -l yosys.log \
    -p "read_verilog $(echo $files); hierarchy -top host_bridge; attrmap -remove syn_useioff;
        synth_ecp5 -nowidelut -json unit.json; tee -o utilization.txt stat"

# ----------------------------------------------------------------------------
# Place and route, one nextpnr per seed, side by side
# ----------------------------------------------------------------------------
pids=""
for seed in $seeds; do
    timeout "${OOC_TIMEOUT:-5400}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --json unit.json --pre-pack "$root/flow/ooc/host_bridge_clocks.py" \
        --placer static --threads 1 --seed "$seed" \
        --report "report_seed$seed.json" --log "nextpnr_seed$seed.log" \
        > /dev/null 2>&1 &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done

{
    echo "unit host_bridge"
    grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4)$' utilization.txt || true
    for seed in $seeds; do
        echo "seed $seed"
        grep -E 'Max frequency for clock' "nextpnr_seed$seed.log" | tail -2 || echo "    no timing result"
    done
} | tee summary.txt

exit $status
