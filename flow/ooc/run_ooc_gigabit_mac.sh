#!/bin/sh
# ============================================================================
# run_ooc_gigabit_mac.sh : out-of-context timing of one gigabit MAC
# ============================================================================
# usage: flow/ooc/run_ooc_gigabit_mac.sh ["seeds"]
# A seed whose place and route runs past OOC_TIMEOUT seconds counts as failed.
set -eu

seeds=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/shell/ooc_gigabit_mac
mkdir -p "$out"
cd "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
shell=$root/rtl/shell
files="$shell/gigabit_mac.v $shell/rgmii_transmit.v $shell/rgmii_receive.v
       $shell/ethernet_crc.v $shell/crossing_fifo.v $shell/crossing_reset_handshake.v
       $shell/reset_synchronizer.v $shell/bit_synchronizer.v
       $root/flow/ooc/ddr_stand_in.v $root/rtl/cells/fpga/cell_sram_dc.v"

rm -f unit.json utilization.txt
yosys -q -l yosys.log \
    -p "read_verilog $(echo $files); synth_ecp5 -top gigabit_mac -nowidelut -json unit.json; tee -o utilization.txt stat"

# ----------------------------------------------------------------------------
# Place and route, one nextpnr per seed, side by side
# ----------------------------------------------------------------------------
pids=""
for seed in $seeds; do
    rm -f "report_seed$seed.json" "nextpnr_seed$seed.log"
    timeout "${OOC_TIMEOUT:-1800}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --json unit.json --pre-pack "$root/flow/ooc/gigabit_mac_clocks.py" \
        --placer static --threads 1 --seed "$seed" \
        --report "report_seed$seed.json" --log "nextpnr_seed$seed.log" \
        > /dev/null 2>&1 &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
{
    echo "unit gigabit_mac"
    grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|PDPW16KD|TRELLIS_DPR16X4)$' utilization.txt || true
    for seed in $seeds; do
        echo "seed $seed"
        grep -E 'TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:' "nextpnr_seed$seed.log" | tail -4 || true
        grep -E 'Max frequency for clock' "nextpnr_seed$seed.log" | tail -3 || echo "    no timing result"
        grep -E 'Max delay posedge' "nextpnr_seed$seed.log" | tail -4 || true
        sed -n '/Routing complete/,$p' "nextpnr_seed$seed.log" |
            sed -n "/Critical path report for clock 'transmit_clock'/,/ns routing/p" |
            grep -E 'clk-to-q|setup|ns routing' || echo "    no transmit critical path"
        grep -E 'ERROR' "nextpnr_seed$seed.log" | tail -3 || true
    done
} | tee summary.txt

exit $status
