#!/bin/sh
# ============================================================================
# run_ooc.sh : out-of-context synthesis and timing of one unit
# ============================================================================
# usage: flow/ooc/run_ooc.sh UNIT_TOP "file list" ["seeds"] ["parameters"]
# A seed whose place and route runs past OOC_TIMEOUT seconds counts as failed.
# OOC_PLACER chooses the nextpnr placer, static unless set.
# Parameters are NAME=VALUE pairs set on the unit top, and name the build folder.
set -eu

if [ $# -lt 2 ]; then
    echo "usage: $0 UNIT_TOP \"file list\" [\"seeds\"]" >&2
    exit 2
fi
top=$1
seeds=${3:-1}
parameters=${4:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ooc/$top
chparam=""
for pair in $parameters; do
    chparam="$chparam -chparam ${pair%%=*} ${pair#*=}"
    out="${out}_${pair%%=*}_${pair#*=}"
done
mkdir -p "$out"

# sources, relative to the repository root, then the FPGA cell wrappers
files=""
for file in $2; do
    case $file in
        /*) files="$files $file" ;;
        *)  files="$files $root/$file" ;;
    esac
done
for file in "$root"/rtl/cells/fpga/*.v; do
    files="$files $file"
done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
cd "$out"
rm -f unit.json utilization.txt
yosys -q -l yosys.log \
    -p "read_verilog $files; hierarchy -top $top$chparam; script $root/flow/ooc/synth_ooc.ys"

# ----------------------------------------------------------------------------
# Place and route, one nextpnr per seed, side by side
# ----------------------------------------------------------------------------
pids=""
for seed in $seeds; do
    timeout "${OOC_TIMEOUT:-5400}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --json unit.json --freq 67 --placer "${OOC_PLACER:-static}" --threads 1 --seed "$seed" \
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
    echo "unit $top $parameters"
    grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4|MULT18X18D)$' utilization.txt || true
    for seed in $seeds; do
        echo "seed $seed"
        grep -E 'TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:' "nextpnr_seed$seed.log" | tail -4 || true
        grep -E "Max frequency for clock" "nextpnr_seed$seed.log" | tail -1 || echo "    no timing result"
    done
} | tee summary.txt

exit $status
