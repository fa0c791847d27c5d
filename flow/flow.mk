flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
flow_build := $(abspath $(flow_dir)/../build)

# The thread count is pinned so that placement repeats exactly. The platform sets DONT_USE_CELLS
# itself, so the list is given on the command line, with DFFHQx4 added because it has no scan twin.
FLOW_THREADS := 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_VARIANT=base

slice_orfs = $(orfs) DESIGN_CONFIG=$(flow_dir)/slice/config.mk WORK_HOME=$(flow_build)/slice
slice_eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_VARIANT=eco DESIGN_CONFIG=$(flow_dir)/slice/config.mk \
  WORK_HOME=$(flow_build)/slice
# The top's place and route time the slices with their budget views (flow/scripts/budget_view.tcl),
# and read their early views for hold, with 25 ps more hold at the top's own chain inputs
# (flow/scripts/early_views.tcl, constraints/sjf_top.func.sdc).
top_early = SLICE_EARLY_TIMING=$(slice_budget_views)/early SJF_INPUT_HOLD_MARGIN=25
top_orfs = $(orfs) DESIGN_CONFIG=$(flow_dir)/top/config.mk WORK_HOME=$(flow_build)/top \
  SLICE_VIEWS=$(slice_views) SLICE_TIMING=$(slice_budget_views) $(top_early)
top_variant_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_VARIANT=$(1) DESIGN_CONFIG=$(flow_dir)/top/config.mk \
  WORK_HOME=$(flow_build)/top SLICE_VIEWS=$(slice_views) SLICE_TIMING=$(slice_budget_views) $(top_early)
top_eco_orfs = $(call top_variant_orfs,eco)
# the metal-only rehearsal on the released top
top_rehearsal_orfs = $(call top_variant_orfs,rehearsal)
# the top's first ECO round, with buffering and the changed nets routed again
top_reroute_orfs = $(call top_variant_orfs,reroute)

# Kept wires are held as special wires while the changed nets are routed, because the router
# otherwise rips up kept nets around its violations, clock trunks among them (run rehearsal-1).
# Each pass routes the changed nets among the held wires, and a session of its own then checks
# them, since the router misses some spacing to held wires. The next pass keeps clear of what
# the check found, and routes again a held net that the router could not get round.
spare_route = for pass in 1 2 3; do \
	  $(1) run RUN_SCRIPT=$(flow_dir)/scripts/spare_route.tcl ECO_SOURCE=$(2) RUN_LOG_NAME_STEM=6_0_spare_route_$$pass && \
	  $(1) run RUN_SCRIPT=$(flow_dir)/scripts/spare_check.tcl RUN_LOG_NAME_STEM=6_0_spare_check_$$pass && break; \
	  test $$pass -lt 3 || exit 1; \
	done

# The layers that a metal-only fix may change: the signal routing layers and their vias, and M1
# for the landing pads of new V1 vias on cell pins (doc/plan.rst, Spare cells and late changes).
slice_metal := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6
top_metal := $(slice_metal),V6,M7
rehearsal_layers = $(or $(PYTHON_EXE),python3) scripts/gds_layers.py $(1)/6_final.gds $(2)/6_final.gds --allow $(3) \
	  --report $(4)/6_rehearsal_layers.txt

slice_rehearsal_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_VARIANT=rehearsal DESIGN_CONFIG=$(flow_dir)/slice/config.mk \
  WORK_HOME=$(flow_build)/slice

slice_results = $(flow_build)/slice/results/asap7/sjf_slice/base
# the routed slice after the ECO repair, from which its views and sign-off are taken
slice_final = $(flow_build)/slice/results/asap7/sjf_slice/eco
top_results = $(flow_build)/top/results/asap7/sjf_top/base
top_reroute = $(flow_build)/top/results/asap7/sjf_top/reroute
top_final = $(flow_build)/top/results/asap7/sjf_top/eco
slice_views = $(flow_build)/slice/views
# the slice's views with setup and hold raised to its port budgets, for the top's flow only
slice_budget_views = $(flow_build)/slice/budget_views
top_views = $(flow_build)/top/views

# a file target whose recipe fails is removed, so that the next make runs it again
.DELETE_ON_ERROR:

check_floorplan = run RUN_SCRIPT=$(flow_dir)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-check slice-cts \
  slice-route slice-final slice-eco slice-rehearsal slice-views slice-interface top-synth-ci top-place-ci slice-clean slice-images top-synth top-floorplan \
  top-global-place top-place top-cts top-route top-final top-eco top-rehearsal top-views top-check top-clean top-images spares-images \
  flow-global-place flow-place

# slice
slice-synth:
	$(slice_orfs) synth

slice-floorplan: slice-synth
	$(slice_orfs) floorplan

slice-global-place: slice-floorplan
	$(slice_orfs) $(slice_results)/3_3_place_gp.odb

# The placed slice is held to its floorplan and scan rules here, so that a failure stops the build.
slice-place: slice-floorplan
	$(slice_orfs) place
	$(slice_orfs) $(check_floorplan) FLOW_DB=$(slice_results)/3_place.odb

slice-check:
	$(slice_orfs) $(check_floorplan) \
	  FLOW_DB=$(firstword $(wildcard $(slice_results)/3_place.odb $(slice_results)/3_3_place_gp.odb) missing.odb)

slice-cts: slice-place
	$(slice_orfs) cts

slice-route: slice-cts
	$(slice_orfs) route

slice-final: slice-route
	$(slice_orfs) finish

# The last setup and hold misses are repaired on the routed database, with only the changed nets
# routed again, into the ECO variant, which then takes the flow's final report and GDS steps.
# It runs again only after a new route, like the flow's own stages.
slice-eco: slice-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(slice_final)/6_final.gds

$(slice_final)/6_final.gds: $(slice_results)/6_final.odb
	$(slice_eco_orfs) run RUN_SCRIPT=$(flow_dir)/scripts/eco_repair.tcl ECO_SOURCE=$(slice_results) \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(slice_eco_orfs) do-6_final.sdc do-6_report do-gds

# A metal-only fix rehearsed on the released slice: spares reconnected by the patch in eco/, only
# the changed nets routed again, then the flow's final report and GDS. It works on the database
# as built and builds nothing before it, so it is no part of the hand-off or sign-off.
slice-rehearsal:
	$(slice_rehearsal_orfs) run RUN_SCRIPT=$(flow_dir)/scripts/spare_eco.tcl ECO_SOURCE=$(slice_final) \
	  SPARE_PATCH=$(flow_dir)/../eco/rehearsal_slice.tcl SPARE_GROUPS=$(slice_results)/spare_groups.txt \
	  RUN_LOG_NAME_STEM=6_0_spare_eco
	$(call spare_route,$(slice_rehearsal_orfs),$(slice_final))
	$(slice_rehearsal_orfs) do-6_final.sdc do-6_report do-gds
	$(call rehearsal_layers,$(slice_final),$(flow_build)/slice/results/asap7/sjf_slice/rehearsal,$(slice_metal),$(flow_build)/slice/reports/asap7/sjf_slice/rehearsal)

# Each corner's timing view is written in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output. The same session writes the budget view,
# which takes the top's clock uncertainties from the top's constraints.
top_sdc := $(flow_dir)/../constraints/sjf_top.func.sdc
top_setup_uncertainty := $(shell sed -n 's/^set_clock_uncertainty -setup \([0-9.]*\) .*/\1/p' $(top_sdc))
top_hold_uncertainty := $(shell sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) .*/\1/p' $(top_sdc))
# and the top's early and late cell derates, which the top applies to the slices' arcs too
top_early_derate := $(shell sed -n 's/^set_timing_derate -early \([0-9.]*\) -cell_delay$$/\1/p' $(top_sdc))
top_late_derate := $(shell sed -n 's/^set_timing_derate -late \([0-9.]*\) -cell_delay$$/\1/p' $(top_sdc))

slice-views: slice-eco
	$(if $(and $(top_setup_uncertainty),$(top_hold_uncertainty)),,$(error no clock uncertainty found in $(top_sdc)))
	$(if $(and $(top_early_derate),$(top_late_derate)),,$(error no early or late cell derate found in $(top_sdc)))
	$(foreach corner,slow fast typ,$(slice_eco_orfs) $(view_run) CORNERS=$(corner) VIEWS_DIR=$(slice_views) \
	  BUDGET_VIEWS_DIR=$(slice_budget_views) BUDGET_SETUP_UNCERTAINTY=$(top_setup_uncertainty) \
	  BUDGET_HOLD_UNCERTAINTY=$(top_hold_uncertainty) BUDGET_EARLY_DERATE=$(top_early_derate) BUDGET_LATE_DERATE=$(top_late_derate) \
	  RUN_LOG_NAME_STEM=view_$(corner) && ) true
	$(slice_eco_orfs) run RUN_SCRIPT=$(flow_dir)/scripts/abstract_view.tcl VIEWS_DIR=$(slice_views) \
	  RUN_LOG_NAME_STEM=view_abstract
	cp constraints/sjf_slice.func.sdc constraints/sjf_slice.shift.sdc $(slice_views)/

view_run = run RUN_SCRIPT=$(flow_dir)/scripts/timing_view.tcl

# The top's synthesis in the continuous-integration checks reads the placed slice's interface,
# because the routed slice's views take the whole slice flow.
# It is written again only after a new placement, so that the top's synthesis stays up to date.
slice_interface = $(flow_build)/slice/interface

slice-interface: slice-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(slice_interface)/scan_chains.txt

$(slice_interface)/scan_chains.txt: $(slice_results)/3_place.odb
	$(foreach corner,slow fast,$(slice_orfs) run RUN_SCRIPT=$(flow_dir)/scripts/interface_view.tcl \
	  CORNERS=$(corner) VIEWS_DIR=$(slice_interface) RUN_LOG_NAME_STEM=interface_$(corner) && ) true
	cp $(slice_results)/scan_chains.txt $@

top_ci_orfs = $(orfs) DESIGN_CONFIG=$(flow_dir)/top/config.mk WORK_HOME=$(flow_build)/top \
	  SLICE_VIEWS=$(slice_interface)

top-synth-ci: slice-interface
	$(top_ci_orfs) synth

# The top placed on the same interface, with its chains stitched and its spares placed, and
# held to its floorplan and scan rules. Keep-outs and rails are judged on legal placement only.
top-place-ci: top-synth-ci
	$(top_ci_orfs) place
	$(top_ci_orfs) $(check_floorplan) FLOW_DB=$(top_results)/3_place.odb

# top
# SLICE_BUILT=1 takes the slice's views as built, so that a caller that has just built them
# (scripts/signoff.sh) can read them in parallel without their being written again.
top-synth: $(if $(SLICE_BUILT),,slice-views)
	$(top_orfs) synth

top-floorplan: top-synth
	$(top_orfs) floorplan

top-global-place: top-floorplan
	$(top_orfs) $(top_results)/3_3_place_gp.odb

# The placed top is held to its floorplan and scan rules here, so that a failure stops the build.
top-place: top-floorplan
	$(top_orfs) place
	$(top_orfs) $(check_floorplan) FLOW_DB=$(top_results)/3_place.odb

top-cts: top-place
	$(top_orfs) cts

top-route: top-cts
	$(top_orfs) route

top-final: top-route
	$(top_orfs) finish

# The top's ECO takes two rounds. The first buffers and resizes on the routed database and routes
# again only the nets whose pins changed or moved, keeping every other wire (run eco-2).
# ECO_ROUTE_ALL=1 on make's command line routes every net again instead (run eco-1). The second
# round, on the new extraction, swaps thresholds only and keeps every wire.
top-eco: top-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(top_final)/6_final.gds

$(top_final)/6_final.gds: $(top_results)/6_final.odb
	$(top_reroute_orfs) run RUN_SCRIPT=$(flow_dir)/scripts/eco_repair.tcl ECO_SOURCE=$(top_results) \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(top_reroute_orfs) do-6_final.sdc do-6_report
	$(top_eco_orfs) run RUN_SCRIPT=$(flow_dir)/scripts/eco_repair.tcl ECO_SOURCE=$(top_reroute) \
	  ECO_BUFFERING=0 RUN_LOG_NAME_STEM=6_0_eco
	$(top_eco_orfs) do-6_final.sdc do-6_report do-gds
	$(top_eco_orfs) run RUN_SCRIPT=$(flow_dir)/scripts/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing

# the same rehearsal on the released top
top-rehearsal:
	$(top_rehearsal_orfs) run RUN_SCRIPT=$(flow_dir)/scripts/spare_eco.tcl ECO_SOURCE=$(top_final) \
	  SPARE_PATCH=$(flow_dir)/../eco/rehearsal_top.tcl SPARE_GROUPS=$(top_results)/spare_groups.txt \
	  RUN_LOG_NAME_STEM=6_0_spare_eco
	$(call spare_route,$(top_rehearsal_orfs),$(top_final))
	$(top_rehearsal_orfs) do-6_final.sdc do-6_report do-gds
	$(call rehearsal_layers,$(top_final),$(flow_build)/top/results/asap7/sjf_top/rehearsal,$(top_metal),$(flow_build)/top/reports/asap7/sjf_top/rehearsal)

# hand-off views of the top, each corner in a session of its own, with the slices' real views
top-views: top-eco
	$(foreach corner,slow fast typ,$(top_eco_orfs) $(view_run) CORNERS=$(corner) VIEWS_DIR=$(top_views) \
	  SLICE_TIMING=$(slice_views) SLICE_EARLY_TIMING= RUN_LOG_NAME_STEM=view_$(corner) && ) true
	$(top_eco_orfs) run RUN_SCRIPT=$(flow_dir)/scripts/abstract_view.tcl VIEWS_DIR=$(top_views) \
	  RUN_LOG_NAME_STEM=view_abstract
	cp constraints/sjf_top.func.sdc constraints/sjf_top.shift.sdc $(top_views)/

top-check:
	$(top_orfs) $(check_floorplan) \
	  FLOW_DB=$(firstword $(wildcard $(top_results)/3_place.odb $(top_results)/3_3_place_gp.odb) missing.odb)

# Layout pictures of the floorplan and the placed design, drawn offscreen.
layout_image = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -exit $(flow_dir)/scripts/layout_image.tcl

slice-images:
	mkdir -p $(flow_build)/slice/images
	$(foreach stage,2_floorplan 3_place,FLOW_DB=$(slice_results)/$(stage).odb \
	  FLOW_IMAGE=$(flow_build)/slice/images/$(stage).png $(layout_image) && ) true
	$(foreach stage,6_final,FLOW_DB=$(slice_final)/$(stage).odb \
	  FLOW_IMAGE=$(flow_build)/slice/images/$(stage).png $(layout_image) && ) true

top-images:
	mkdir -p $(flow_build)/top/images
	$(foreach stage,2_floorplan 3_place,FLOW_DB=$(top_results)/$(stage).odb \
	  FLOW_IMAGE=$(flow_build)/top/images/$(stage).png $(layout_image) && ) true
	$(foreach stage,6_final,FLOW_DB=$(top_final)/$(stage).odb \
	  FLOW_IMAGE=$(flow_build)/top/images/$(stage).png $(layout_image) && ) true

# the final layouts with their spare groups marked, the top's as its spine alone
spares_image = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -exit $(flow_dir)/scripts/spares_image.tcl

spares-images:
	mkdir -p $(flow_build)/slice/images $(flow_build)/top/images
	FLOW_DB=$(slice_final)/6_final.odb FLOW_IMAGE=$(flow_build)/slice/images/spares.png $(spares_image)
	FLOW_DB=$(top_final)/6_final.odb FLOW_IMAGE_SPARE_COLUMNS=1 FLOW_IMAGE=$(flow_build)/top/images/spares.png $(spares_image)

# The flow doesn't see edits to the hook scripts, so a changed script needs a clean level.
slice-clean:
	rm -rf $(flow_build)/slice

top-clean:
	rm -rf $(flow_build)/top

flow-global-place: top-global-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) slice-check top-check

flow-place: top-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) slice-check top-check
