#!/bin/sh
# ============================================================================
# build.sh : Verilator build of the co-simulation harness
# ============================================================================
# usage: build.sh OUTPUT_FOLDER SOURCE...
# The model is kept under a digest of the Verilog sources and options, so
# an unchanged design is not verilated again and a change to the C++ main
# recompiles that file alone.
set -eu

out=$1
shift

# -O2 runs the model about a quarter faster than Verilator's default of -Os.
options="--cc --exe --build --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
         -DDCI_COSIM --top-module dci_cosim -o dci_cosim
         -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2 -MAKEFLAGS OPT_SLOW=-O1"

digest=$( { verilator --version; echo "$options"
            for source in "$@"; do
                case $source in *.v) echo "$source"; cat "$source" ;; esac
            done; } | sha256sum | cut -c1-16)
objects=$out/objects/$digest

if [ -f "$objects/Vdci_cosim.mk" ]; then
    make -s -C "$objects" -f Vdci_cosim.mk -j 4 dci_cosim > "$objects/make.log" 2>&1 || {
        tail -30 "$objects/make.log"
        echo "cosim: build failed, see $objects/make.log"
        exit 1
    }
else
    rm -rf "$out/objects"
    mkdir -p "$objects"
    echo "cosim: building $objects"
    # shellcheck disable=SC2086
    verilator $options -Mdir "$objects" "$@" > "$objects/build.log" 2>&1 || {
        tail -30 "$objects/build.log"
        echo "cosim: build failed, see $objects/build.log"
        rm -f "$objects/Vdci_cosim.mk"
        exit 1
    }
fi

ln -sfn "objects/$digest/dci_cosim" "$out/dci_cosim"
echo "cosim: $out/dci_cosim ($digest)"
