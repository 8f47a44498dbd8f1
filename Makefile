SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/fellfield_ecc.toml
RESULTS = build/flow/results/asap7/fellfield_ecc/$(FLOW_VARIANT)
GLOBAL_ODB = $(RESULTS)/3_3_place_gp.odb
LEGAL_ODB = $(RESULTS)/3_3_place_gp_legal.odb
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final.spef

include flow/flow.mk

.PHONY: all ci flow-checks model-test swap-check-test function open-runs open-runs-bad tag-write-check tag-write-check-bad four-state scan-shift early \
  floorplan-check floorplan-check-bad model signoff clean \
  layout-checks clock-report cell-mix skew-schedule views rates rates-bad rates-bad-interleave

all: finish

# checks run on every landing; the sign-off checks of the sources run beside the flow
ci: model-test swap-check-test four-state function open-runs open-runs-bad tag-write-check tag-write-check-bad rates rates-bad rates-bad-interleave flow-checks

flow-checks: early floorplan-check floorplan-check-bad

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

four-state:
	scripts/four_state_sim.sh

# the check of the eco stage's threshold-voltage swaps, on cells built from the platform's LEFs
swap-check-test:
	PLATFORM_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef openroad -no_splash -exit -no_init tests/cases/swap_check_test.tcl

scan-shift: finish
	python3 scripts/scan_shift_sim.py --variant $(FLOW_VARIANT)

# revision testbench runs that fail on this RTL, each judged against its row in signoff/pending
open-runs:
	python3 scripts/open_runs.py

# without signoff/pending every listed run must fail the check
open-runs-bad: open-runs
	status=0; output=$$(python3 scripts/open_runs.py --pending /dev/null 2>&1) || status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "open-runs-bad: the check gave exit $$status, expected 1"; exit 1; fi; \
	for run in read_stream stream_grant; do if ! grep -q "^FAIL test=$$run$$" <<< "$$output"; then \
	  echo "open-runs-bad: the check did not fail on $$run without its pending row"; exit 1; fi; done; \
	echo "open-runs-bad: the check failed without the pending row, as it must"

# the tag macro's write data, chosen ahead of the cache controller's decision, against the decision
tag-write-check:
	python3 scripts/tag_write_check.py

# the same check must fail on a copy of the RTL whose own write-backs take the wrong row
tag-write-check-bad:
	python3 scripts/tag_write_check.py --bad --build build/tag_write_check_bad

# write rates at the pins, from a fresh build at 16 and 32 pending entries
RATES_DIR := build/rates

rates:
	rm -rf $(RATES_DIR)
	python3 scripts/rate_check.py --build $(RATES_DIR)

# the rate check must fail on a figures file whose one bad figure is a read latency of 12 cycles
rates-bad:
	status=0; output=$$(python3 scripts/rate_check.py --figures tests/cases/rate_figures_bad.txt 2>&1) || status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "rates-bad: the rate check gave exit $$status, expected 1"; exit 1; fi; \
	if ! grep -q '^read_latency_cycles .* FAIL$$' <<< "$$output"; then echo "rates-bad: the bad read latency did not fail"; exit 1; fi; \
	echo "rates-bad: the rate check failed on the bad figure, as it must"

# The interleaved, strided and burst rates of this file lie just outside their tolerances, and each must fail
# at both sizes. The file is judged without signoff/pending, so that a row listed there cannot hide a miss.
rates-bad-interleave:
	status=0; output=$$(python3 scripts/rate_check.py --figures tests/cases/rate_figures_bad_interleave.txt --pending /dev/null 2>&1) || status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "rates-bad-interleave: the rate check gave exit $$status, expected 1"; exit 1; fi; \
	for figure in interleave_gbps stride_gbps partial_full_gbps; do for entries in 16 32; do \
	  if ! grep -q "^$$figure  *$$entries .* FAIL$$" <<< "$$output"; then \
	    echo "rates-bad-interleave: $$figure at $$entries entries did not fail"; exit 1; fi; \
	done; done; \
	echo "rates-bad-interleave: the rate check failed on each bad figure, as it must"

early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_ODB) -j 4 --out build/signoff/early

floorplan-check: global-place
	PLACED_DB=$(LEGAL_ODB) FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl

# The scan chain check must fail on the floorplan, where every scan input is still tied to its
# flop's own output, and on a copy of the legal placement in which one flop of chain 3 is tied
# back that way (tests/cases/scan_chain_break.tcl).
BAD_DIR := build/floorplan_bad

floorplan-check-bad: global-place
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	BREAK_SOURCE=$(LEGAL_ODB) BREAK_RESULT=$(BAD_DIR)/3_3_place_gp_broken.odb \
	  openroad -exit -no_init tests/cases/scan_chain_break.tcl
	for placed in $(RESULTS)/2_floorplan.odb $(BAD_DIR)/3_3_place_gp_broken.odb; do \
	  status=0; output=$$(PLACED_DB=$$placed FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb \
	    openroad -exit -no_init scripts/check_floorplan.tcl 2>&1) || status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne 1 ]; then echo "floorplan-check-bad: the check gave exit $$status on $$placed, expected 1"; exit 1; fi; \
	  for label in scan_chains scan_chain_members scan_self_shift; do \
	    if ! grep -q "^FAIL $$label:" <<< "$$output"; then echo "floorplan-check-bad: $$label did not fail on $$placed"; exit 1; fi; \
	  done; \
	done; \
	echo "floorplan-check-bad: the scan chain check failed on both bad databases, as it must"

# protocol models, outside CI
model:
	model/murphi/run.sh build/model

# targets that signoff does not measure, on the final layout
layout-checks: clock-report cell-mix

# every mode and corner is read even after one fails
clock-report: finish
	failed=""; \
	for sdc in func shift; do for corner in ss tt ff; do \
	  CLOCK_DB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_CORNER=$$corner CLOCK_SDC=constraints/$$sdc.sdc \
	    openroad -exit -no_init -threads 4 scripts/clock_report.tcl || failed="$$failed $$sdc/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "clock report failed:$$failed"; exit 1; fi

cell-mix: finish
	CELL_DB=$(FINAL_ODB) openroad -exit -no_init scripts/check_cell_mix.tcl

# regenerates doc/skew_schedule.rst from the final layout
skew-schedule: finish
	SCHEDULE_DB=$(FINAL_ODB) SCHEDULE_SPEF=$(FINAL_SPEF) openroad -exit -no_init scripts/skew_schedule.tcl

# hand-off views of the final layout, each read back once as the top level reads it
# Every openroad and sta session writes its log to build/views/logs, and the first one that
# fails stops the target with the end of its log.
VIEWS_DIR := build/views
VIEWS_GDS = $(RESULTS)/6_final.gds
VIEWS_CORNERS := ss ff
VIEWS_MODES := func shift

views: skew-schedule
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(VIEWS_GDS) $(VIEWS_DIR)/fellfield_ecc.gds
	session() { log=$(VIEWS_DIR)/logs/$$1.log; shift; start=$$(date +%s); \
	  if ! "$$@" > $$log 2>&1; then tail -n 20 $$log; echo "views: $$log failed"; return 1; fi; \
	  grep -h '^views:\|^READBACK' $$log || true; echo "$$(basename $$log .log): $$(( $$(date +%s) - start )) s"; }; \
	export VIEWS_DB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR); \
	session layout openroad -exit -no_init -threads 4 scripts/views_layout.tcl; \
	session parasitics openroad -exit -no_init -threads 4 scripts/views_parasitics.tcl; \
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SPEF=$(VIEWS_DIR)/fellfield_ecc_$$corner.spef \
	    session timing_$${corner}_$$mode openroad -exit -no_init -threads 4 scripts/views_timing.tcl; \
	done; done; \
	for read in abstract netlist physical; do \
	  VIEWS_READ=$$read session readback_$$read openroad -exit -no_init -threads 4 scripts/views_readback.tcl; \
	done; \
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  VIEWS_CORNER=$$corner VIEWS_MODE=$$mode session readback_$${corner}_$$mode sta -no_splash -exit scripts/views_readback_timing.tcl; \
	done; done
	ls -l $(VIEWS_DIR)

# whole sign-off from a clean checkout
# The project's own steps run one after another beside the signoff run. Every check runs even
# when one before it fails, and the target fails if any did.
SIGNOFF_STEPS := four-state scan-shift clock-report cell-mix

signoff: finish
	mkdir -p build/signoff
	rm -f build/signoff/steps.failed
	( for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || echo $$step >> build/signoff/steps.failed; done ) \
	  > build/signoff/steps.log 2>&1 & steps=$$!; \
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j 8 --record --out build/signoff/whole || failed=" signoff"; \
	wait $$steps || true; \
	cat build/signoff/steps.log; \
	if [ -f build/signoff/steps.failed ]; then failed="$$failed $$(tr '\n' ' ' < build/signoff/steps.failed)"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

clean:
	rm -rf build/flow build/signoff build/model
