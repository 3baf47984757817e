SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD ?= build
DEVICE := --85k --package CABGA554 --speed 7

RTL    := rtl/tgen_pkg.sv $(filter-out rtl/tgen_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PRIMS  := sim/ecp5_prims.sv sim/dp16kd.sv sim/iologic.sv
LPF    := constraints/tgen.lpf
SEED   := $(shell cat scripts/pnr.seed)

# Vendor blackboxes go through read_slang too, because read_verilog -lib
# drops their parameters and the PLL settings would be lost. The block RAM
# and the I/O cell registers have no blackbox there, so their simulation
# models are read as ones.
CELLS  := $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v
BLACKBOXES := $(foreach cell,DP16KD IFS1P3BX IFS1P3DX OFS1P3BX OFS1P3DX,--blackboxed-module $(cell))
READ   := read_verilog -lib +/lattice/cells_io.vh; read_slang --top tgen_top $(BLACKBOXES) $(CELLS) sim/dp16kd.sv sim/iologic.sv $(RTL)

# Every stage writes into a folder named by a hash of its inputs and
# commands, so a stage reruns when a file's contents change and never
# because of a timestamp.
hash = $(shell cat $(1) | sha256sum | cut -c1-12)

.PHONY: all lint pincheck synth pack pnr bit ooc model model-test unit unit-bridge unit-engine unit-sched unit-txpath unit-timebase unit-rx unit-release cases cases-long top top-timebase top-phy cdc-test flow-test faults test simulation implementation seeds picture hold hold-test release clean
all: pack

$(BUILD):
	mkdir -p $(BUILD)

# LINT
lint: | $(BUILD)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module tgen_top scripts/lint.vlt $(RTL) $(PRIMS)
	yosys -q -l $(BUILD)/lint-yosys.log -p "$(READ); hierarchy -check -top tgen_top"
	@echo "lint: verilator and yosys read_slang clean on $(words $(RTL)) files"

pincheck:
	python3 scripts/pincheck.py $(LPF)

# SYNTHESIS
SYNTH_SCRIPT := $(READ); \
  synth_ecp5 -nowidelut -top tgen_top -json $(BUILD)/synth/$$hash/tgen_top.json.part; \
  tee -o $(BUILD)/synth/$$hash/stat.txt stat
SYNTH_HASH := $(call hash,$(RTL) sim/dp16kd.sv sim/iologic.sv <(echo '$(SYNTH_SCRIPT)'))
SYNTH_DIR  := $(BUILD)/synth/$(SYNTH_HASH)
SYNTH_JSON := $(SYNTH_DIR)/tgen_top.json

synth: $(SYNTH_JSON)
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|PDPW16KD|MULT18X18D|ALU54B|EHXPLLL|ODDRX1F|TRELLIS_IO)$$" $(SYNTH_DIR)/stat.txt
	@cat $(SYNTH_DIR)/seconds

$(SYNTH_JSON): | $(BUILD)
	mkdir -p $(SYNTH_DIR)
	start=$$(date +%s); hash=$(SYNTH_HASH); \
	yosys -q -l $(SYNTH_DIR)/synth.log -p "$(SYNTH_SCRIPT)"; \
	echo "synth: $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/seconds
	mv $@.part $@

# PACK
PACK_DIR := $(BUILD)/pack/$(SYNTH_HASH)-$(call hash,$(LPF))

pack: $(PACK_DIR)/pack.log
	@grep -E "Info: +(TRELLIS_COMB|TRELLIS_FF|TRELLIS_IO|DP16KD|MULT18X18D|EHXPLLL|DCCA|TRELLIS_RAMW):" $< || true

$(PACK_DIR)/pack.log: $(SYNTH_JSON) | pincheck
	mkdir -p $(PACK_DIR)
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(SYNTH_JSON) --pack-only -l $@.part
	mv $@.part $@

# PLACE AND ROUTE
# The quadrant floorplan is an option for the heap placer, because the static
# placer's strict legaliser searches every BEL of a region for each cell and
# does not finish. `make pnr PLACER=heap FLOORPLAN=scripts/floorplan.py`
PLACER    ?= static
FLOORPLAN ?=
PLACER_OPTIONS ?=
# Router2 lowered the overuse for ten iterations at 91% and then let it rise
# again on every run, so the image is routed with router1.
PNR_FLAGS := --placer $(PLACER) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) $(PLACER_OPTIONS) --router router1
PNR_HASH  := $(call hash,$(LPF) $(FLOORPLAN) <(echo '$(PNR_FLAGS)'))
PNR_DIR   := $(BUILD)/pnr/$(SYNTH_HASH)-$(PNR_HASH)-seed$(SEED)

# A missed clock fails the pnr and bit targets. A run that only explores
# records it and goes on: `make pnr EXPLORE=1`
STATUS_FLAGS := $(if $(EXPLORE),--explore)

pnr: $(PNR_DIR)/tgen.config
	python3 scripts/pnr_status.py $$(cat $(PNR_DIR)/exit) $(PNR_DIR)/pnr.log $(PNR_DIR)/status $(STATUS_FLAGS)

# nextpnr exits with 1 when a clock misses. Such a route is kept, so that the
# verdict is read again without a rerun, and every other error fails here.
$(PNR_DIR)/tgen.config: $(SYNTH_JSON) | pincheck
	mkdir -p $(PNR_DIR)
	code=0; nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(SYNTH_JSON) $(PNR_FLAGS) --seed $(SEED) \
	  --report $(PNR_DIR)/report.json --detailed-timing-report --write $(PNR_DIR)/routed.json \
	  --sdf $(PNR_DIR)/tgen.sdf --textcfg $@.part -l $(PNR_DIR)/pnr.log > /dev/null 2>&1 || code=$$?; \
	echo $$code > $(PNR_DIR)/exit; \
	python3 scripts/pnr_status.py $$code $(PNR_DIR)/pnr.log $(PNR_DIR)/status --explore
	mv $@.part $@

# The three further seeds run side by side, each on its own core. Only one of
# them has to meet, so every seed's timing and hold verdicts are recorded for
# the release gate, and only a run that cannot be judged fails here.
FURTHER   := $(wordlist 1,3,$(filter-out $(SEED),2 3 4 5))
SEED_DIRS := $(foreach seed,$(SEED) $(FURTHER),$(BUILD)/pnr/$(SYNTH_HASH)-$(PNR_HASH)-seed$(seed))

seeds: $(PNR_DIR)/tgen.config | pincheck
	for seed in $(FURTHER); do \
	  dir=$(BUILD)/pnr/$(SYNTH_HASH)-$(PNR_HASH)-seed$$seed; mkdir -p $$dir; \
	  ( code=0; nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(SYNTH_JSON) $(PNR_FLAGS) --seed $$seed \
	      --report $$dir/report.json --detailed-timing-report --sdf $$dir/tgen.sdf --textcfg $$dir/tgen.config \
	      -l $$dir/pnr.log > /dev/null 2>&1 || code=$$?; \
	    echo $$code > $$dir/exit ) & \
	done; wait
	failed=0; for dir in $(SEED_DIRS); do \
	  echo "$$dir:"; \
	  python3 scripts/pnr_status.py $$(cat $$dir/exit) $$dir/pnr.log $$dir/status --explore || failed=1; \
	  python3 scripts/hold_check.py $$dir/tgen.sdf --report $$dir/hold.txt $(HOLD_FLAGS) || [ $$? -eq 1 ] || failed=1; \
	done; exit $$failed

# HOLD
# nextpnr times setup only, so hold is checked on the SDF of the routed image.
# clk_tx and clk_core come from one PLL with aligned rising edges.
HOLD_FLAGS := --related clk_tx,clk_core --require clk_tx --require clk_core --require usb_clk

hold: $(PNR_DIR)/tgen.config
	python3 scripts/hold_check.py $(PNR_DIR)/tgen.sdf --report $(PNR_DIR)/hold.txt $(HOLD_FLAGS)

hold-test:
	scripts/hold_check_test.sh

# The crossing check on its planted cases, each of which must pass or fail as its case.txt says.
cdc-test: | $(BUILD)
	python3 scripts/cdc_check.py --self-test tests/cases/cdc_* --work $(abspath $(BUILD))/cdc-test

# The release gate on recorded seed folders, in the same way.
flow-test: | $(BUILD)
	python3 scripts/release_gate.py --self-test tests/cases/flow_* --work $(abspath $(BUILD))/flow-test

picture: $(PNR_DIR)/tgen.config
	python3 scripts/placement_picture.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png

bit: $(PNR_DIR)/tgen.bit

$(PNR_DIR)/tgen.bit: $(PNR_DIR)/tgen.config | pnr
	ecppack --compress $< $@.part
	mv $@.part $@

# OUT-OF-CONTEXT UNITS
# Clock-domain units are timed a third above their clock: 83 MHz for
# clk_core, 167 MHz for clk_tx. Units that hold vendor primitives read the
# blackboxes first.
OOC_UNITS := bus_fabric:83 global_regs:83 phy_management:83 stream_scheduler:83 modifier_engine:83 \
  frame_stage:83 rgmii_tx_mac:167 time_base:167 rx_checker:83 rx_counters:83

# nextpnr places no I/O cells out of context, so the bridge is timed with its
# I/O cell registers as blackboxes and the receive MAC with fabric flops in
# place of its input cells.
ooc: | $(BUILD)
	for unit in $(OOC_UNITS); do \
	  scripts/ooc.sh $${unit%%:*} $${unit##*:} $(BUILD)/ooc/$${unit%%:*} $(SEED) \
	    --blackboxed-module DP16KD sim/dp16kd.sv $(RTL) || exit 1; \
	done
	scripts/ooc.sh rx_mac 167 $(BUILD)/ooc/rx_mac $(SEED) -G INPUT_CELLS=0 \
	  --blackboxed-module DP16KD sim/dp16kd.sv $(RTL)
	scripts/ooc.sh host_bridge 83 $(BUILD)/ooc/host_bridge $(SEED) -G IO_CELLS=0 \
	  --blackboxed-module DP16KD sim/dp16kd.sv $(RTL)

# MODEL AND TESTS
model: | $(BUILD)
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-test: | $(BUILD)
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model test

# The long steering runs of the time base (lock and pps) are left to the release.
UNIT_BUILD = $(abspath $(BUILD))/unit
# Each unit testbench builds into a folder of its own, so they can run side by side.
unit: unit-bridge unit-engine unit-sched unit-txpath unit-timebase unit-rx

unit-bridge: | $(BUILD)
	UNIT_BUILD=$(UNIT_BUILD)/bridge tb/unit/bridge/run.sh

unit-engine: | $(BUILD)
	BUILD=$(UNIT_BUILD)/engine tb/unit/engine/run.sh

unit-sched: | $(BUILD)
	tb/unit/sched/run.sh $(UNIT_BUILD)/sched

unit-txpath: | $(BUILD)
	BUILD=$(UNIT_BUILD)/txpath tb/unit/txpath/run.sh

unit-timebase: | $(BUILD)
	tb/unit/timebase/run.sh $(UNIT_BUILD)/timebase basic

unit-rx: | $(BUILD)
	tb/unit/rx/run.sh $(UNIT_BUILD)/rx all

unit-release: | $(BUILD)
	tb/unit/timebase/run.sh $(UNIT_BUILD)/timebase all

# The top-level cases run eight at a time, beside the other two groups of make
# test. tb/run_cases.sh builds the model into its own folder.
cases: | $(BUILD)
	TB_JOBS=$${TB_JOBS:-8} tb/run_cases.sh

# The reference loop and PHY management have top-level benches of their own.
TOP_BUILD = $(abspath $(BUILD))/top
top: top-timebase top-phy

top-timebase: | $(BUILD)
	tb/top/run_top.sh timebase $(TOP_BUILD)/timebase

top-phy: | $(BUILD)
	tb/top/run_top.sh phy $(TOP_BUILD)/phy

# Long top-level runs stay out of CI: line rate on every receiver, the reference
# loop with C preset near bit 48, and its retake one second after the 10 MHz
# returns (over three hours of wall-clock time).
cases-long: model
	tb/run_cases.sh tb_long_rx_line_rate
	tb/top/run_top.sh timebase_preset $(TOP_BUILD)/timebase_preset
	tb/top/run_top.sh timebase_long $(TOP_BUILD)/timebase_long

faults:
	python3 scripts/faults/run.py

# The simulations, the implementation and the planted faults are
# independent, so `make -j3 test` runs the three groups side by side.
test: simulation implementation faults

# Within the simulations every check, unit testbench, the cases and the two
# top-level benches use folders of their own, so they run side by side too,
# the cases first, since they take longest. Each target's output is printed
# whole when it ends.
simulation:
	$(MAKE) -j10 --output-sync=target cases top-timebase top-phy lint pincheck hold-test cdc-test flow-test \
	  model-test unit

implementation:
	$(MAKE) pack

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/ooc

# RELEASE
# Full-size runs outside CI: every result below is rebuilt from committed files.
# The committed seed is routed in explore mode, so that all four seeds are
# reported before the gate judges them and the bitstream is packed. The
# crossing check runs on every seed and leaves its verdict in the seed's
# cdc.txt, where the gate reads it.
release:
	$(MAKE) test
	$(MAKE) unit-release
	$(MAKE) cases-long
	$(MAKE) pnr picture EXPLORE=1
	$(MAKE) seeds
	for dir in $(SEED_DIRS); do \
	  python3 scripts/cdc_check.py --netlist $(SYNTH_JSON) --routed $$dir/report.json > $$dir/cdc.txt 2>&1 || true; \
	  echo "$$dir: $$(tail -n 1 $$dir/cdc.txt)"; \
	done
	python3 scripts/release_gate.py $(SEED_DIRS)
	$(MAKE) bit
	$(MAKE) ooc
	python3 scripts/pinplan.py --check
