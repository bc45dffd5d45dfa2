# Hand-off of both levels to chip integration, in $(BUILD)/handoff/<level>/

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift

# The hand-off takes each level's final files and the slice's views as they stand, and builds
# only those that are missing. Named as prerequisites, they would make make rerun the whole back
# end of a build folder that holds the final files without the stages before them, so the
# stamps hash their content instead.
missing_files = $(filter-out $(wildcard $(1)),$(1))

# Slice: the final database and GDS, and the views that the top was built on
slice_handoff_sources := $(SLICE)/final.odb $(SLICE)/final.gds $(filter-out %.sdc,$(SLICE_HANDOFF))
slice_handoff_sdc := $(foreach mode,$(HANDOFF_MODES),constraints/mcr_slice.$(mode).sdc)
SLICE_HANDOFF_FILES := $(addprefix $(HANDOFF)/mcr_slice/,$(notdir $(slice_handoff_sources) $(slice_handoff_sdc)))

$(HANDOFF)/.stamps/mcr_slice: FORCE $(call missing_files,$(slice_handoff_sources))
	$(call stamp,$(slice_handoff_sources) $(slice_handoff_sdc),$(SLICE_VIEWS_FROM))

$(SLICE_HANDOFF_FILES) &: $(HANDOFF)/.stamps/mcr_slice
	@test "$(SLICE_VIEWS_FROM)" = final || { echo "the hand-off takes slice views of the final database only"; exit 1; }
	@mkdir -p $(HANDOFF)/mcr_slice
	cp $(slice_handoff_sources) $(slice_handoff_sdc) $(HANDOFF)/mcr_slice/

# Top abstract and netlist
$(TOP)/.stamps/views_abstract: FORCE $(call missing_files,$(TOP)/final.odb)
	$(call stamp,$(TOP)/final.odb $(STAGE) $(TOP_FLOW) flow/handoff.tcl)

$(TOP)/views/kendal_mcr.lef $(TOP)/views/kendal_mcr.v &: $(TOP)/.stamps/views_abstract
	$(call openroad_stage,kendal_mcr,flow/handoff.tcl,views_abstract,SLICE_BUILD=$(SLICE))
	@tail -1 $(TOP)/logs/views_abstract.log

# Top timing views and parasitics, one corner a session, with the slice's timing views
$(TOP)/.stamps/views_timing: FORCE $(call missing_files,$(TOP)/final.odb $(SLICE_VIEWS))
	$(call stamp,$(TOP)/final.odb $(SLICE_VIEWS) $(TOP_SDC) $(STAGE) $(TOP_FLOW) flow/views.tcl flow/handoff.mk)

# The top's SDC drives every input through a buffer, which the timing model would count into
# every arc. Unlike the slice's, it has no switch for views, so the model reads a copy without
# that command. The views session drives the inputs by that cell only for the model's input
# checks (INPUT_DRIVER, the one cell that the SDC names), and writes a second model for early
# paths (MIN_VIEW: kendal_mcr.CORNER.min.lib), as flow/views.tcl says.
TOP_INPUT_DRIVER = $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*/\1/p' $(TOP_SDC) | sort -u)

$(TOP)/views/kendal_mcr.model.sdc: $(TOP)/.stamps/views_timing
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $(TOP_SDC) > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(TOP)/views/kendal_mcr.%.lib $(TOP)/views/kendal_mcr.%.min.lib $(TOP)/views/kendal_mcr.%.spef &: \
    $(TOP)/.stamps/views_timing $(TOP)/views/kendal_mcr.model.sdc
	@mkdir -p $(TOP)/logs
	@test $(words $(TOP_INPUT_DRIVER)) -eq 1 || { echo "$(TOP_SDC) names no single driving cell: '$(TOP_INPUT_DRIVER)'"; exit 1; }
	SLICE_BUILD=$(SLICE) STAGE_DB=final VIEW=$* NUM_THREADS=$(NUM_THREADS) LEVEL=kendal_mcr OUT_DIR=$(TOP) \
	  SDC_FILE=$(TOP)/views/kendal_mcr.model.sdc INPUT_DRIVER=$(TOP_INPUT_DRIVER) MIN_VIEW=1 \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/views.tcl \
	  > $(TOP)/logs/views_$*.log 2>&1 || { tail -20 $(TOP)/logs/views_$*.log; exit 1; }

# Top: the final database and GDS with the views above
top_handoff_views := $(TOP)/views/kendal_mcr.lef $(TOP)/views/kendal_mcr.v \
	$(foreach corner,SS TT FF,$(TOP)/views/kendal_mcr.$(corner).lib $(TOP)/views/kendal_mcr.$(corner).min.lib \
	  $(TOP)/views/kendal_mcr.$(corner).spef)
top_handoff_sources := $(TOP)/final.odb $(TOP)/final.gds $(top_handoff_views)
top_handoff_sdc := $(foreach mode,$(HANDOFF_MODES),constraints/kendal_mcr.$(mode).sdc)
TOP_HANDOFF_FILES := $(addprefix $(HANDOFF)/kendal_mcr/,$(notdir $(top_handoff_sources) $(top_handoff_sdc)))

$(HANDOFF)/.stamps/kendal_mcr: FORCE $(call missing_files,$(TOP)/final.odb $(TOP)/final.gds) $(top_handoff_views)
	$(call stamp,$(top_handoff_sources) $(top_handoff_sdc))

$(TOP_HANDOFF_FILES) &: $(HANDOFF)/.stamps/kendal_mcr
	@mkdir -p $(HANDOFF)/kendal_mcr
	cp $(top_handoff_sources) $(top_handoff_sdc) $(HANDOFF)/kendal_mcr/

.PHONY: handoff
handoff: $(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	@ls -l $(HANDOFF)/mcr_slice $(HANDOFF)/kendal_mcr
