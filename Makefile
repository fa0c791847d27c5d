SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include tests/gate/bist.mk

SIGNOFF_OUT := build/signoff-runs

.PHONY: help check model model-faults bench model-test early-slice early-slice-ci early-top signoff-ci \
  signoff handoff views-check view-derates

help:
	@echo "make check         the continuous-integration checks"
	@echo "make model         the Murphi protocol models (outside CI)"
	@echo "make bench         the testbench runs on the RTL, without sign-off"
	@echo "make slice-place   the slice through placement; see flow/flow.mk for every stage"
	@echo "make handoff       both levels to GDS, with their views in build/*/views"
	@echo "make signoff       both levels to GDS, sign-off with the release bars and the project's own checks"
	@echo "make targets       the project's own target checks on the final databases"

check:
	scripts/check.sh

# Both levels to GDS with the hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and
# the constraints of both modes.
handoff: top-views slice-images top-images spares-images

# the hand-off views of both levels read back: outline, pins, Liberty with the netlist, SPEF,
# constraints and chain list
views-check:
	scripts/views_check.sh slice
	scripts/views_check.sh top

# a small block's views against the block timed flat in its parent, setup and hold at SS and FF
view-derates:
	tests/views/view_derates.sh

# Builds the hand-off itself (scripts/signoff.sh), with the slice's sign-off beside the top's flow.
signoff:
	scripts/signoff.sh

# the integration notes' build figures against the reports of the last build
.PHONY: doc-figures
doc-figures:
	python3 scripts/doc_figures.py

# scan shift through every chain, and no unknown control output after reset
.PHONY: gate gate-scan-slice gate-scan-top gate-four-state-slice gate-four-state-top

gate-scan-slice:
	tests/gate/scan_shift.sh slice $(slice_final)

gate-scan-top:
	SLICE_LEF=$(slice_views)/sjf_slice.lef tests/gate/scan_shift.sh top $(top_final) $(slice_final)

gate-four-state-slice:
	tests/gate/four_state.sh slice $(slice_final)/6_final.v

gate-four-state-top:
	tests/gate/four_state.sh top $(top_final)/6_final.v $(slice_final)/6_final.v

gate: gate-scan-slice gate-scan-top gate-four-state-slice gate-four-state-top gate-bist

# the targets that sign-off doesn't measure, on the final databases and the sign-off reports;
# flat timing runs as one of them
.PHONY: targets flat-timing

targets:
	scripts/targets/run.sh

flat-timing:
	scripts/flat_timing.sh slow fast

# the core clock's arrival at SS by group over both levels, from flat timing and the top's groups
.PHONY: clock-picture
clock_picture_out := $(flow_build)/clock_picture
clock-picture:
	mkdir -p $(clock_picture_out)
	$(top_eco_orfs) run RUN_SCRIPT=$(CURDIR)/scripts/clock_groups.tcl CORNERS=slow \
	  SLICE_TIMING=$(slice_views) SLICE_EARLY_TIMING= GROUPS_ODB=$(top_final)/6_final.odb \
	  GROUPS_EST=$(top_final)/6_final.spef GROUPS_OUT=$(clock_picture_out)/groups_slow.txt \
	  RUN_LOG_NAME_STEM=clock_groups
	python3 scripts/clock_picture.py --latency build/flat_timing/slow/latency.txt \
	  --groups $(clock_picture_out)/groups_slow.txt --out $(clock_picture_out)/clock_arrival_slow.png \
	  --title "Core clock at SS by group over both levels, commit $$(git rev-parse --short HEAD)"

model:
	model/murphi/run.sh

model-faults:
	model/murphi/run.sh faults

# the top's reject-latency trace reads the slices' RTL
bench:
	BENCH_DEFINES=-DSJF_SLICE_RTL tb/run.sh

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

signoff-ci:
	signoff run signoff/sjf_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top-ci
	signoff run signoff/sjf_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/slice-ci

early-slice:
	signoff run signoff/sjf_slice.toml --early $(slice_results)/3_place.odb -j 4 --out $(SIGNOFF_OUT)/slice-early

early-slice-ci:
	signoff run signoff/sjf_slice.toml --early $(slice_results)/3_3_place_gp.odb -j 4 --out $(SIGNOFF_OUT)/slice-early

early-top:
	signoff run signoff/sjf_top.toml --early $(top_results)/1_2_yosys.v -j 4 --out $(SIGNOFF_OUT)/top-early
