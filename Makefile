# Kendal-MCR implementation flow: mcr_slice first, then kendal_mcr with the slice as a hardened block.
# Each stage reruns when the content of its inputs changes: its stamp holds a hash of them.

NUM_THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
export PYTHON_EXE
YOSYS ?= yosys
OPENROAD ?= openroad
export TMPDIR := /tmp
export NUM_THREADS

BUILD := build
SLICE := $(BUILD)/mcr_slice
TOP := $(BUILD)/kendal_mcr

rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call rtl_files,designs/mcr_slice.json)
TOP_RTL := $(call rtl_files,design.json)

SLICE_SDC := constraints/mcr_slice.func.sdc
TOP_SDC := constraints/kendal_mcr.func.sdc

FLOW := flow/tech.tcl flow/config.tcl
STAGE := $(FLOW) flow/common.tcl
SLICE_FLOW := flow/mcr_slice/config.tcl
TOP_FLOW := flow/kendal_mcr/config.tcl

# Views of the slice that the top reads, from this stage of the slice
SLICE_VIEWS_FROM ?= final
SLICE_VIEWS := $(SLICE)/views/mcr_slice.lef $(foreach corner,SS TT FF,$(SLICE)/views/mcr_slice.$(corner).lib) \
	$(SLICE)/views/mcr_slice.v
SLICE_HANDOFF := $(SLICE_VIEWS) $(foreach corner,SS TT FF,$(SLICE)/views/mcr_slice.$(corner).spef) \
	$(SLICE)/views/mcr_slice.sdc

# ECO passes that run (0 to 3); a pass above the bound passes its source database on unchanged,
# and its stamp says so, so that it runs once the bound lets it.
# ECO_PASSES_<level> bounds one level: the slice's sign-off (run F1) came after two passes.
ECO_PASSES ?= 3
ECO_PASSES_mcr_slice ?= 2
# The top's builds of runs F6 and F7 had one ECO pass; the second (run E11) makes the edits
# that T6's paths asked for (flow/kendal_mcr/eco.tcl) and repairs with its margins.
ECO_PASSES_kendal_mcr ?= 2
eco_bound = $(or $(ECO_PASSES_$(1)),$(ECO_PASSES))
eco_skipped = $(shell [ $(2) -gt $(call eco_bound,$(1)) ] && echo skipped)
# A level whose detailed routing is bounded (ROUTE_END_ITER_<level>) is bounded so in its ECO passes too
# and on as many threads: the detailed routing is most of a pass, and from a routed database it
# routes the whole level again (E8: 30 minutes a pass on 8 threads, against about 11 in D16 on 14).
eco_iter = $(strip $(if $(ROUTE_END_ITER_$(1)),end_iter $(ROUTE_END_ITER_$(1))) \
	$(if $(ROUTE_THREADS_$(1)),route_threads $(ROUTE_THREADS_$(1))))
eco_iter_env = $(if $(ROUTE_END_ITER_$(1)),DETAIL_ROUTE_END_ITER=$(ROUTE_END_ITER_$(1)))
eco_threads = $(or $(ROUTE_THREADS_$(1)),$(NUM_THREADS))

# A stage that routes a routed database: level, script, target stage, settings, threads. Each
# attempt is a fresh process. One whose detailed routing stops on a pin without an access point
# (DRT-1231) names the pin's cell in reports/<target>.access_retry.txt and fails; the next
# attempt clears the wires of the nets of every cell named there before it routes
# (flow/access_retry.tcl). At most five attempts, and none after a cell is named twice.
define retry_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@rm -f $(BUILD)/$(1)/reports/$(3).access_retry.txt $(BUILD)/$(1)/logs/$(3).attempt*.log
	@for attempt in 1 2 3 4 5; do \
	  echo "$(3) of $(1), attempt $$attempt"; \
	  $(4) NUM_THREADS=$(5) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) \
	    SDC_FILE=$(if $(filter mcr_slice,$(1)),$(SLICE_SDC),$(TOP_SDC)) \
	    $(OPENROAD) -no_init -no_splash -threads $(5) -exit $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 && exit 0; \
	  tail -20 $(BUILD)/$(1)/logs/$(3).log; \
	  cp $(BUILD)/$(1)/logs/$(3).log $(BUILD)/$(1)/logs/$(3).attempt$$attempt.log; \
	  [ "$$(cat $(BUILD)/$(1)/reports/$(3).access_retry.txt 2>/dev/null | wc -l)" -eq $$attempt ] || exit 1; \
	done; echo "$(3) of $(1): no access point after five attempts"; exit 1
endef
eco_stage = $(call retry_stage,$(1),flow/eco.tcl,$(3),ECO_PASS=$(2) $(call eco_iter_env,$(1)),$(call eco_threads,$(1)))

# ECO pass passed on unchanged: level, source stage, target stage
define eco_copy
	cp $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(3).odb
	cp $(BUILD)/$(1)/$(2).spef $(BUILD)/$(1)/$(3).spef
	{ echo "ECO pass not run (ECO passes for $(1): $(call eco_bound,$(1))): $(3) is $(2) unchanged"; cat $(BUILD)/$(1)/reports/$(2).summary.txt; } \
	  > $(BUILD)/$(1)/reports/$(3).summary.txt
endef

# A level's detailed routing can stop after its first passes (ROUTE_END_ITER_<level>=N, the
# last pass, counted from 0) and still write its database, and can run on more threads than
# the other stages (ROUTE_THREADS_<level>=N); the stamp records both.
# The top routes in detail on 14 threads, pinned, so that every build of it routes alike.
ROUTE_THREADS_kendal_mcr ?= 14
# and stops after its fourth pass. In runs D12 and D14 the router's first guides-tiles iteration
# came on the pass after its markers fell below a hundred (pass 5 in D12, after 69; pass 4 in D14,
# after 67), grew to 41 to 49 GB within seconds at 14 threads and was killed for memory on this
# 48 GB machine.
ROUTE_END_ITER_kendal_mcr ?= 3
# The passes after those run as the routing tail, on six threads (flow/route_tail.tcl).
TAIL_THREADS_kendal_mcr ?= 6

# Stamp: the hash of the named files and settings, rewritten only when it changes
define stamp
	@mkdir -p $(@D)
	@{ echo "threads $(NUM_THREADS) $(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# OpenROAD stage: level, script, log name, more settings, threads if not NUM_THREADS
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs
	$(4) NUM_THREADS=$(or $(5),$(NUM_THREADS)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) \
	  SDC_FILE=$(if $(filter mcr_slice,$(1)),$(SLICE_SDC),$(TOP_SDC)) \
	  $(OPENROAD) -no_init -no_splash -threads $(or $(5),$(NUM_THREADS)) -exit $(2) \
	  > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

.PHONY: all ci-flow slice-synth slice-floorplan slice-pdn slice-place slice-views slice-ci slice-congestion \
	top-synth top-floorplan top-pdn top-place top-congestion clean-slice clean-top FORCE \
	slice-cts slice-global slice-route slice-eco slice-final slice-gds \
	top-cts top-global top-route top-eco top-final top-gds top-picture
FORCE:

all: top-place

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-place: $(SLICE)/4_place.odb
slice-cts: $(SLICE)/5_cts.odb
slice-global: $(SLICE)/6_1_global.odb
slice-route: $(SLICE)/6_route.odb
slice-eco: $(SLICE)/7_eco.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE_HANDOFF)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-global: $(TOP)/6_1_global.odb
top-route: $(TOP)/6_route.odb
top-eco: $(TOP)/7_eco.odb
top-final: $(TOP)/final.odb
top-picture: $(TOP)/kendal_mcr.7_eco.png
top-gds: $(TOP)/final.gds

# Slice synthesis
$(SLICE)/.stamps/1_synth: FORCE
	$(call stamp,$(SLICE_RTL) $(FLOW) $(SLICE_FLOW) flow/synth.tcl flow/abc_delay.script)

$(SLICE)/1_synth.v: $(SLICE)/.stamps/1_synth
	@mkdir -p $(SLICE)/logs
	LEVEL=mcr_slice OUT_DIR=$(SLICE) RTL_FILES="$(SLICE_RTL)" $(YOSYS) -q -l $(SLICE)/logs/1_synth.log -c flow/synth.tcl
	@grep -E " cells$$|Chip area" $(SLICE)/reports/synth_stat.txt | tail -2

# Slice floorplan, macros, pins, taps and scan swap
$(SLICE)/.stamps/2_floorplan: FORCE $(SLICE)/1_synth.v
	$(call stamp,$(SLICE)/1_synth.v $(SLICE_SDC) $(STAGE) $(SLICE_FLOW) flow/floorplan.tcl \
	  flow/mcr_slice/floorplan.tcl flow/mcr_slice/pins.tcl scripts/scan_swap.tcl)

$(SLICE)/2_floorplan.odb: $(SLICE)/.stamps/2_floorplan
	$(call openroad_stage,mcr_slice,flow/floorplan.tcl,2_floorplan)

# Slice power grid
$(SLICE)/.stamps/3_pdn: FORCE $(SLICE)/2_floorplan.odb
	$(call stamp,$(SLICE)/2_floorplan.odb $(SLICE_SDC) $(STAGE) $(SLICE_FLOW) flow/pdn.tcl flow/mcr_slice/pdn.tcl)

$(SLICE)/3_pdn.odb: $(SLICE)/.stamps/3_pdn
	$(call openroad_stage,mcr_slice,flow/pdn.tcl,3_pdn)

# Slice placement and scan stitching
$(SLICE)/.stamps/4_place: FORCE $(SLICE)/3_pdn.odb
	$(call stamp,$(SLICE)/3_pdn.odb $(SLICE_SDC) $(STAGE) $(SLICE_FLOW) flow/place.tcl \
	  scripts/scan_stitch.tcl flow/shapes.tcl flow/image.py)

$(SLICE)/4_place.odb: $(SLICE)/.stamps/4_place
	$(call openroad_stage,mcr_slice,flow/place.tcl,4_place)
	@cat $(SLICE)/reports/4_place.summary.txt

# Slice views for the top, from the final slice: abstract LEF and netlist, and for each corner
# a timing model and parasitics in a session of its own
$(SLICE)/.stamps/views: FORCE $(SLICE)/$(SLICE_VIEWS_FROM).odb
	$(call stamp,$(SLICE)/$(SLICE_VIEWS_FROM).odb $(SLICE_SDC) $(STAGE) $(SLICE_FLOW) flow/views.tcl,$(SLICE_VIEWS_FROM))

$(SLICE)/views/mcr_slice.lef $(SLICE)/views/mcr_slice.v &: $(SLICE)/.stamps/views
	$(call openroad_stage,mcr_slice,flow/views.tcl,views_abstract,STAGE_DB=$(SLICE_VIEWS_FROM) VIEW=abstract)

$(SLICE)/views/mcr_slice.%.lib $(SLICE)/views/mcr_slice.%.spef &: $(SLICE)/.stamps/views
	$(call openroad_stage,mcr_slice,flow/views.tcl,views_$*,STAGE_DB=$(SLICE_VIEWS_FROM) VIEW=$*)

$(SLICE)/views/mcr_slice.sdc: $(SLICE_SDC) $(SLICE)/.stamps/views
	cp $(SLICE_SDC) $@

# Back end of one level: clock tree, global route, detailed route, ECO, finish and stream-out.
# Arguments: level, SDC, and other inputs whose change reruns the clock tree.
define back_end
$(BUILD)/$(1)/.stamps/5_cts: FORCE $(BUILD)/$(1)/4_place.odb
	$$(call stamp,$(BUILD)/$(1)/4_place.odb $(2) $(3) $$(STAGE) flow/$(1)/config.tcl flow/cts.tcl \
	  $$(wildcard flow/$(1)/cts.tcl))

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/.stamps/5_cts
	$$(call openroad_stage,$(1),flow/cts.tcl,5_cts)
	@cat $(BUILD)/$(1)/reports/5_cts.summary.txt

$(BUILD)/$(1)/.stamps/6_1_global: FORCE $(BUILD)/$(1)/5_cts.odb
	$$(call stamp,$(BUILD)/$(1)/5_cts.odb $(2) $$(STAGE) flow/$(1)/config.tcl flow/route.tcl \
	  $$(wildcard flow/$(1)/route.tcl flow/$(1)/crossings.tcl))

$(BUILD)/$(1)/6_1_global.odb: $(BUILD)/$(1)/.stamps/6_1_global
	$$(call openroad_stage,$(1),flow/route.tcl,6_1_global,ROUTE_STEP=global)
	@grep -A12 "Final congestion report" $(BUILD)/$(1)/logs/6_1_global.log | tail -13
	@cat $(BUILD)/$(1)/reports/6_1_global.summary.txt

$(BUILD)/$(1)/.stamps/6_route: FORCE $(BUILD)/$(1)/6_1_global.odb
	$$(call stamp,$(BUILD)/$(1)/6_1_global.odb $(2) $$(STAGE) flow/$(1)/config.tcl flow/route.tcl \
	  flow/shapes.tcl flow/image.py $$(wildcard flow/$(1)/route.tcl flow/$(1)/crossings.tcl),$$(strip $$(if $$(ROUTE_END_ITER_$(1)),end_iter \
	  $$(ROUTE_END_ITER_$(1))) $$(if $$(ROUTE_THREADS_$(1)),route_threads $$(ROUTE_THREADS_$(1)))))

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/.stamps/6_route
	$$(call openroad_stage,$(1),flow/route.tcl,6_route,ROUTE_STEP=detail \
	  $$(if $$(ROUTE_END_ITER_$(1)),DETAIL_ROUTE_END_ITER=$$(ROUTE_END_ITER_$(1))),$$(ROUTE_THREADS_$(1)))
	@grep "Total number of violations" $(BUILD)/$(1)/logs/6_route.log | tail -1
	@cat $(BUILD)/$(1)/reports/6_route.summary.txt

$(BUILD)/$(1)/.stamps/7_1_eco: FORCE $(BUILD)/$(1)/6_route.odb
	$$(call stamp,$(BUILD)/$(1)/6_route.odb $(2) $$(STAGE) flow/$(1)/config.tcl flow/eco.tcl \
	  $$(wildcard flow/$(1)/eco.tcl flow/$(1)/crossings.tcl),$$(strip $$(call eco_skipped,$(1),1) $$(call eco_iter,$(1))))

$(BUILD)/$(1)/7_1_eco.odb: $(BUILD)/$(1)/.stamps/7_1_eco
	$$(if $$(call eco_skipped,$(1),1),$$(call eco_copy,$(1),6_route,7_1_eco),$$(call eco_stage,$(1),1,7_1_eco))
	@cat $(BUILD)/$(1)/reports/7_1_eco.summary.txt

$(BUILD)/$(1)/.stamps/7_2_eco: FORCE $(BUILD)/$(1)/7_1_eco.odb
	$$(call stamp,$(BUILD)/$(1)/7_1_eco.odb $(2) $$(STAGE) flow/$(1)/config.tcl flow/eco.tcl \
	  $$(wildcard flow/$(1)/eco.tcl flow/$(1)/crossings.tcl),$$(strip $$(call eco_skipped,$(1),2) $$(call eco_iter,$(1))))

$(BUILD)/$(1)/7_2_eco.odb: $(BUILD)/$(1)/.stamps/7_2_eco
	$$(if $$(call eco_skipped,$(1),2),$$(call eco_copy,$(1),7_1_eco,7_2_eco),$$(call eco_stage,$(1),2,7_2_eco))
	@cat $(BUILD)/$(1)/reports/7_2_eco.summary.txt

# A level with TAIL_THREADS_<level> set (one whose detailed routing is bounded) takes the third
# slot for its routing tail (flow/route_tail.tcl) on that many threads; set it empty to leave
# the tail out.
$(BUILD)/$(1)/.stamps/7_eco: FORCE $(BUILD)/$(1)/7_2_eco.odb
	$$(if $$(TAIL_THREADS_$(1)),$$(call stamp,$(BUILD)/$(1)/7_2_eco.odb $(2) $$(STAGE) flow/$(1)/config.tcl \
	  flow/route_tail.tcl flow/report_stage.tcl $$(wildcard flow/$(1)/route_tail.tcl flow/$(1)/crossings.tcl),tail $$(TAIL_THREADS_$(1))), \
	  $$(call stamp,$(BUILD)/$(1)/7_2_eco.odb $(2) $$(STAGE) flow/$(1)/config.tcl flow/eco.tcl \
	  $$(wildcard flow/$(1)/eco.tcl flow/$(1)/crossings.tcl),$$(strip $$(call eco_skipped,$(1),3) $$(call eco_iter,$(1)))))

$(BUILD)/$(1)/7_eco.odb: $(BUILD)/$(1)/.stamps/7_eco
	$$(if $$(TAIL_THREADS_$(1)),$$(call retry_stage,$(1),flow/route_tail.tcl,7_eco,,$$(TAIL_THREADS_$(1))),$$(if \
	  $$(call eco_skipped,$(1),3),$$(call eco_copy,$(1),7_2_eco,7_eco),$$(call eco_stage,$(1),3,7_eco)))
	$$(if $$(TAIL_THREADS_$(1)),@grep "routing tail:" $(BUILD)/$(1)/logs/7_eco.log | tail -1)
	@cat $(BUILD)/$(1)/reports/7_eco.summary.txt

$(BUILD)/$(1)/.stamps/final: FORCE $(BUILD)/$(1)/7_eco.odb
	$$(call stamp,$(BUILD)/$(1)/7_eco.odb $(2) $$(STAGE) flow/$(1)/config.tcl flow/finish.tcl \
	  $$(wildcard flow/$(1)/finish.tcl))

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/.stamps/final
	$$(call openroad_stage,$(1),flow/finish.tcl,8_final,FINISH_STEP=database)
	@cat $(BUILD)/$(1)/reports/final.summary.txt

$(BUILD)/$(1)/.stamps/gds: FORCE $(BUILD)/$(1)/final.def
	$$(call stamp,$(BUILD)/$(1)/final.def $$(FLOW) flow/finish.tcl flow/stream.py)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/.stamps/gds
	$$(call openroad_stage,$(1),flow/finish.tcl,8_gds,FINISH_STEP=stream)
	@tail -1 $(BUILD)/$(1)/logs/8_gds.log
endef

$(eval $(call back_end,mcr_slice,$(SLICE_SDC)))
$(eval $(call back_end,kendal_mcr,$(TOP_SDC),$(SLICE_VIEWS) flow/kendal_mcr/clock_taps.tcl))

# Picture of the top's routed database, from which the final stage writes its own
$(TOP)/kendal_mcr.7_eco.png: $(TOP)/7_eco.odb flow/picture.tcl flow/shapes.tcl flow/image.py
	$(call openroad_stage,kendal_mcr,flow/picture.tcl,picture,PICTURE_DB=7_eco)

# CI: the slice through placement with its gate, and the top's synthesis
ci-flow: slice-ci top-synth

# Gate on the placed slice: fails on constraint, macro or supply faults
slice-ci: $(SLICE)/4_place.odb
	$(call openroad_stage,mcr_slice,flow/check_place.tcl,check_place)
	@cat $(SLICE)/reports/check_place.txt

# Global-route estimate of the placed slice
slice-congestion: $(SLICE)/4_place.odb
	$(call openroad_stage,mcr_slice,flow/congestion.tcl,congestion)
	@grep -A12 "Final congestion report" $(SLICE)/logs/congestion.log

# Top synthesis, with the slice as a black box
$(TOP)/.stamps/1_synth: FORCE
	$(call stamp,$(TOP_RTL) $(FLOW) $(TOP_FLOW) flow/synth.tcl flow/abc_delay.script)

$(TOP)/1_synth.v: $(TOP)/.stamps/1_synth
	@mkdir -p $(TOP)/logs
	LEVEL=kendal_mcr OUT_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/synth.tcl
	@grep -E " cells$$|Chip area" $(TOP)/reports/synth_stat.txt | tail -2

# Top floorplan: slice rows, spine, strips, pins, taps and scan swap
$(TOP)/.stamps/2_floorplan: FORCE $(TOP)/1_synth.v $(SLICE_VIEWS)
	$(call stamp,$(TOP)/1_synth.v $(SLICE_VIEWS) $(TOP_SDC) $(STAGE) $(TOP_FLOW) flow/floorplan.tcl \
	  flow/kendal_mcr/floorplan.tcl flow/kendal_mcr/pins.tcl scripts/scan_swap.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/.stamps/2_floorplan
	$(call openroad_stage,kendal_mcr,flow/floorplan.tcl,2_floorplan)

# Top power mesh
$(TOP)/.stamps/3_pdn: FORCE $(TOP)/2_floorplan.odb
	$(call stamp,$(TOP)/2_floorplan.odb $(TOP_SDC) $(STAGE) $(TOP_FLOW) flow/pdn.tcl flow/kendal_mcr/pdn.tcl)

$(TOP)/3_pdn.odb: $(TOP)/.stamps/3_pdn
	$(call openroad_stage,kendal_mcr,flow/pdn.tcl,3_pdn)

# Top placement and scan stitching
$(TOP)/.stamps/4_place: FORCE $(TOP)/3_pdn.odb
	$(call stamp,$(TOP)/3_pdn.odb $(SLICE_VIEWS) $(TOP_SDC) $(STAGE) $(TOP_FLOW) flow/place.tcl \
	  flow/kendal_mcr/place.tcl scripts/scan_stitch.tcl flow/shapes.tcl flow/image.py)

$(TOP)/4_place.odb: $(TOP)/.stamps/4_place
	$(call openroad_stage,kendal_mcr,flow/place.tcl,4_place)
	@cat $(TOP)/reports/4_place.summary.txt

# Global-route estimate of the placed top
top-congestion: $(TOP)/4_place.odb
	$(call openroad_stage,kendal_mcr,flow/congestion.tcl,congestion)
	@grep -A12 "Final congestion report" $(TOP)/logs/congestion.log

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

include flow/handoff.mk

# Continuous integration: the sign-off command on the RTL and bench, the slice through placement,
# early sign-off of both levels and the project's own checks
.PHONY: ci check-bad-inputs
ci:
	bash scripts/ci.sh

# Each project check on its bad input, which it must fail
check-bad-inputs:
	bash scripts/ci.sh bad_inputs

# Release: both levels from a clean checkout to GDS, the sign-off command on each and the project's
# checks; the summary is build/signoff/summary.txt
.PHONY: signoff
signoff:
	bash scripts/ci.sh release
