# ============================================================================
# Makefile : build, test and implementation targets
# ============================================================================

PYTHON     ?= python3
BUILD      := build
SEED       ?= 1

CELLS_MODEL := $(sort $(wildcard rtl/cells/model/*.v))
CELLS_FPGA  := $(sort $(wildcard rtl/cells/fpga/*.v))
ENGINE      := $(sort $(wildcard rtl/engine/*.v))
SHELL_RTL   := $(sort $(wildcard rtl/shell/*.v))
PRIMITIVES  := $(sort $(wildcard rtl/shell/primitives/*.v))
SIM_MODELS  := $(sort $(wildcard tests/sim_models/*.v))
TOP_RTL     := rtl/top/dci_top.v
DESIGN      := $(CELLS_FPGA) $(ENGINE) $(SHELL_RTL) $(PRIMITIVES) $(TOP_RTL)

UNIT_TESTS  := $(sort $(wildcard tests/unit/*.f))

# context count of the image, and the smaller legal build kept linted
CONTEXTS       := $(shell sed -n 's/^ *parameter CONTEXTS *= *\([0-9][0-9]*\).*/\1/p' $(TOP_RTL))
LEGAL_CONTEXTS := 256
TOP_TESTS   := $(sort $(wildcard tests/top/*.f))
CELL_TESTS  := $(sort $(wildcard tests/netlist/*cell*.f))

.PHONY: ci ci-simulation ci-cosimulation ci-implementation constraints lint check-io check-hold check-crossing \
        test-model test-host test-responder test-shell test-unit test-top test-cells synth pack mutants model full \
        netlist-smoke coverage unit-sizes ooc-units responder responder-smoke responder-rate responder-veth cosim \
        test-cosim cosim-full check-responder check-core-reset clean FORCE

# ----------------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------------
# Three groups run side by side, each in its own order: the testbenches, the
# co-simulation, and synthesis followed by the planted faults.
ci:
	$(MAKE) constraints lint check-io responder-smoke test-responder
	$(MAKE) -j3 --output-sync=recurse ci-simulation ci-cosimulation ci-implementation

# The testbenches run in one pool of eight. One top-level test goes first to
# start the long build that the others share, the unit and cell tests run
# while it builds, and the other top-level tests follow.
ci-simulation:
	$(MAKE) test-model test-host test-shell
	TEST_JOBS=8 $(PYTHON) tests/run_tests.py $(firstword $(TOP_TESTS)) $(UNIT_TESTS) $(CELL_TESTS) \
	    $(wordlist 2,$(words $(TOP_TESTS)),$(TOP_TESTS))

ci-cosimulation:
	$(MAKE) test-cosim

ci-implementation:
	$(MAKE) synth pack check-hold
	$(MAKE) mutants

constraints:
	$(PYTHON) constraints/pin_plan.py --check

check-io:
	$(PYTHON) flow/check_io_timing.py
	PYTHON=$(PYTHON) sh flow/check_io_timing_cases.sh

check-hold:
	PYTHON=$(PYTHON) sh flow/check_hold_cases.sh

lint:
	@test -n "$(CONTEXTS)" || { echo "lint: no CONTEXTS parameter in $(TOP_RTL)"; exit 1; }
	for count in $(CONTEXTS) $(LEGAL_CONTEXTS); do \
	    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module dci_engine \
	        -GCONTEXTS=$$count $(CELLS_MODEL) $(ENGINE) || exit 1; \
	    verilator --lint-only -Wall -Wno-DECLFILENAME --top-module dci_top flow/lint.vlt \
	        -GCONTEXTS=$$count $(CELLS_MODEL) $(ENGINE) $(SHELL_RTL) $(SIM_MODELS) $(TOP_RTL) || exit 1; \
	done

test-model:
	PYTHONPATH=model $(PYTHON) -m pytest -q tests/model

test-host:
	PYTHONPATH=host:model $(PYTHON) -m pytest -q tests/host

# runs the binary of make responder, which it does not build, so CI calls it after responder-smoke
test-responder:
	DCI_RESPONDER=$(abspath $(BUILD))/responder/dci_responder $(PYTHON) -m pytest -q tests/responder

test-shell:
	sh tests/unit/run_shell_tests.sh

test-unit:
	$(PYTHON) tests/run_tests.py $(UNIT_TESTS)

test-top:
	$(PYTHON) tests/run_tests.py $(TOP_TESTS)

test-cells:
	$(PYTHON) tests/run_tests.py $(CELL_TESTS)

# ----------------------------------------------------------------------------
# implementation, redone only when the content of its inputs changes
# ----------------------------------------------------------------------------
$(BUILD)/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@cat $(DESIGN) flow/synth.tcl | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BUILD)/synth/dci_top.json: $(BUILD)/synth/inputs.sha
	SYNTH_OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/dci_top.json
	$(PYTHON) flow/check_synth.py $(BUILD)/synth

pack: $(BUILD)/synth/dci_top.json
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< \
	    --lpf constraints/dci_top.lpf --pack-only > $(BUILD)/pack/nextpnr.log 2>&1 \
	    || (tail -20 $(BUILD)/pack/nextpnr.log; exit 1)
	$(PYTHON) flow/check_pack.py $(BUILD)/pack/nextpnr.log

mutants:
	$(PYTHON) flow/mutants.py run

# single testbenches, the checks of planted faults
check-queues:
	$(PYTHON) tests/run_tests.py tests/unit/request_queues_smoke.f

check-trace:
	$(PYTHON) tests/run_tests.py tests/unit/trace_capture_smoke.f

check-host:
	$(PYTHON) tests/run_tests.py tests/unit/host_interface_smoke.f

check-responder:
	$(MAKE) responder test-responder

check-core-reset:
	$(PYTHON) tests/run_tests.py tests/top/top_domain_resets.f

check-crossing:
	sh tests/unit/run_shell_tests.sh quick

# ----------------------------------------------------------------------------
# target responder
# ----------------------------------------------------------------------------
CC             := gcc
RESPONDER_FLAGS := -std=c11 -O2 -Wall -Wextra -Werror -pthread
RESPONDER_CORE := responder/responder_core.c
RESPONDER_SRC  := $(RESPONDER_CORE) responder/responder_socket.c responder/responder_control.c \
                  responder/responder_cosim.c responder/responder_raw.c responder/dci_responder.c
RESPONDER_HDR  := $(wildcard responder/*.h)

$(BUILD)/responder/dci_responder: $(RESPONDER_SRC) $(RESPONDER_HDR)
	@mkdir -p $(@D)
	$(CC) $(RESPONDER_FLAGS) -o $@ $(RESPONDER_SRC)

$(BUILD)/responder/rate_core: responder/rate_core.c $(RESPONDER_CORE) $(RESPONDER_HDR)
	@mkdir -p $(@D)
	$(CC) $(RESPONDER_FLAGS) -o $@ responder/rate_core.c $(RESPONDER_CORE)

$(BUILD)/responder/veth_generator: responder/veth_generator.c
	@mkdir -p $(@D)
	$(CC) $(RESPONDER_FLAGS) -o $@ $<

responder: $(BUILD)/responder/dci_responder

responder-smoke: responder
	$(PYTHON) responder/smoke.py $(BUILD)/responder/dci_responder

responder-rate: $(BUILD)/responder/rate_core
	$(BUILD)/responder/rate_core

# ----------------------------------------------------------------------------
# co-simulation
# ----------------------------------------------------------------------------
COSIM_SOURCES := $(CELLS_MODEL) $(ENGINE) $(SHELL_RTL) $(SIM_MODELS) $(TOP_RTL) \
                 tests/top/sdram_model.v tests/top/phy_target_model.v \
                 cosim/bridge_chip.v cosim/dci_cosim.v cosim/dci_cosim.cpp

cosim:
	sh cosim/build.sh $(BUILD)/cosim $(COSIM_SOURCES)

# The scenarios run three at a time, each with its own harness and responder.
test-cosim: cosim responder
	$(PYTHON) tests/cosim/run_scenarios.py

# Full-length scenarios take 2 to 9 minutes each, too long for CI.
cosim-full: cosim responder
	$(PYTHON) tests/cosim/run_scenarios.py --full

# ----------------------------------------------------------------------------
# outside continuous integration
# ----------------------------------------------------------------------------
# needs root, creates and removes its own network namespace
VETH_THREADS ?= 4
responder-veth: responder $(BUILD)/responder/veth_generator
	sh responder/veth_rate.sh $(BUILD)/responder 3 $(VETH_THREADS)
model:
	sh model/run_models.sh

full:
	PYTHON=$(PYTHON) sh flow/full.sh

netlist-smoke:
	PYTHON=$(PYTHON) sh flow/netlist_smoke.sh

coverage:
	PYTHON=$(PYTHON) sh flow/coverage.sh

unit-sizes:
	$(PYTHON) flow/unit_sizes.py $(BUILD)/unit_sizes 256 280

# every unit alone, out of context, on three seeds at the image's count
ooc-units:
	sh flow/ooc/run_units.sh "1 2 3"
	$(PYTHON) flow/ooc/unit_table.py --seeds "1 2 3" | tee $(BUILD)/ooc/unit_table.md

clean:
	rm -rf $(BUILD)/*
