# Wetaskiwin-BRC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build

# Speed grade: empty for the standard grade, or the name of a faster one
# (1g25, the 1.25 GHz grade). A grade builds in folders of its own, from
# constraints of its own in constraints/GRADE/, and each level's settings
# read the grade's own file after their own. Every grade has the same
# sources and is synthesized with the standard grade's settings and
# constraints.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_CONSTRAINTS := constraints$(if $(GRADE),/$(GRADE))
GRADE_ENV := $(if $(GRADE), GRADE=$(GRADE))

# Each level's whole sign-off run
LANE_SIGNOFF := $(BUILD)/lane_signoff$(GRADE_SUFFIX)/full
TOP_SIGNOFF := $(BUILD)/top_signoff$(GRADE_SUFFIX)/full
OPENROAD := openroad
HASH := sha256sum

# Flow scripts that every level shares
COMMON_TCL := $(wildcard flow/common/*.tcl)

# A value of a level's setup file, which the level's layout stages source
# themselves. Synthesis and the checks take it from make.
setup_value = $(shell env GRADE=$(GRADE) tclsh flow/common/setup_value.tcl $(1) $(2))$(if $(filter-out 0,$(.SHELLSTATUS)),\
  $(error $(1) gives no $(2)))
# The standard grade's value, which synthesis takes in every grade
standard_value = $(shell env GRADE= tclsh flow/common/setup_value.tcl $(1) $(2))$(if $(filter-out 0,$(.SHELLSTATUS)),\
  $(error $(1) gives no $(2)))

.PHONY: all lane lane-synth lane-floorplan lane-place lane-clock lane-route lane-final lane-gds lane-lec \
  lane-views lane-image lane-selftest lane-final-selftest ci-lane clean-lane FORCE
all: lane

# Stage keys
# A key holds the checksums of a stage's inputs and its settings. It is
# rewritten only when these change, so a stage is redone when the content of
# its inputs changes, not their dates.
define stage_key
	@mkdir -p $(@D)
	@{ $(HASH) $(filter-out FORCE,$^); printf '%s\n' '$(TOOL_VERSIONS)' '$(subst ','\'',$(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A tool run with its log; the end of the log shows on failure
define logged
	@mkdir -p $(dir $(1))
	@echo "[$(notdir $(basename $(1)))] $(1)"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }
endef

#
# Lane
#

LANE_DIR := $(BUILD)/brc_lane$(GRADE_SUFFIX)
LANE_RTL_FILES := rtl/brc_pkg.sv rtl/brc_lane.sv rtl/brc_adc_fifo.sv rtl/brc_halfband.sv rtl/brc_nco_mixer.sv \
  rtl/brc_xover_fir.sv rtl/brc_trim.sv rtl/brc_sincos.sv rtl/brc_clock_gate.sv rtl/brc_sync.sv \
  rtl/brc_reset_sync.sv
LANE_RTL := $(LANE_RTL_FILES)
LANE_SDC := $(GRADE_CONSTRAINTS)/brc_lane.flow.sdc
LANE_SDC_FILES := $(wildcard $(GRADE_CONSTRAINTS)/brc_lane*.sdc)
LANE_PARAMETERS :=

# Libraries, cells, layers and margins
LANE_SETUP := flow/brc_lane/setup.tcl
LANE_VTS := $(call setup_value,$(LANE_SETUP),vts)
LANE_MACROS := $(call setup_value,$(LANE_SETUP),macros)
LANE_SYNTH_VTS := $(call standard_value,$(LANE_SETUP),vts)
LANE_SYNTH_DONT_USE := $(call standard_value,$(LANE_SETUP),synth_dont_use)
LANE_STAGE_TCL := $(LANE_SETUP) $(COMMON_TCL) $(if $(GRADE),flow/brc_lane/grade_$(GRADE).tcl)

LANE_ENV := DESIGN=brc_lane EXTRA_LIBERTY= EXTRA_LEF= SDC_FILE=$(LANE_SDC) THREADS=$(THREADS)$(GRADE_ENV)
LANE_SYNTH_SDC := constraints/brc_lane.flow.sdc
LANE_SYNTH_SDC_FILES := $(wildcard constraints/brc_lane*.sdc)
LANE_SYNTH_ENV := DESIGN=brc_lane EXTRA_LIBERTY= EXTRA_LEF= SDC_FILE=$(LANE_SYNTH_SDC) THREADS=$(THREADS) \
  VTS='$(LANE_SYNTH_VTS)' MACROS='$(LANE_MACROS)' DONT_USE='$(LANE_SYNTH_DONT_USE)'

LANE_NETLIST := $(LANE_DIR)/synth/brc_lane.v
LANE_CORNERS := slow typical fast
LANE_SKEW := $(GRADE_CONSTRAINTS)/brc_lane.skew.tcl
LANE_FINAL_DIR := $(LANE_DIR)/final

# The kit's platform folder and a Python with KLayout's module, for the GDS
PLATFORM_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

lane: lane-final lane-gds lane-lec lane-views lane-image
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_DIR)/floorplan.odb
lane-place: $(LANE_DIR)/place.odb
lane-clock: $(LANE_DIR)/clock.odb
lane-route: $(LANE_DIR)/route.odb
lane-final: $(LANE_FINAL_DIR)/brc_lane.def
lane-gds: $(LANE_FINAL_DIR)/brc_lane.gds
lane-lec: $(LANE_DIR)/lec/pass
lane-views: $(LANE_DIR)/views/brc_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/views/brc_lane_$(corner).lib)
lane-image: $(LANE_DIR)/place.png $(LANE_FINAL_DIR)/brc_lane.png

# Synthesis, with the standard grade's settings and constraints in every
# grade
$(LANE_DIR)/keys/synth: $(LANE_RTL) $(LANE_SYNTH_SDC_FILES) $(LANE_SETUP) tools/synth.tcl tools/synth.sh flow/common/kit.tcl \
  FORCE
	$(call stage_key,$(LANE_SYNTH_ENV) $(LANE_PARAMETERS))

$(LANE_NETLIST) &: $(LANE_DIR)/keys/synth
	@rm -rf $(LANE_DIR)/synth
	$(call logged,$(LANE_DIR)/logs/synth.log,env $(LANE_SYNTH_ENV) RTL_FILES='$(LANE_RTL)' \
	  PARAMETERS='$(LANE_PARAMETERS)' BLACKBOXES= \
	  SYNTH_DIR=$(LANE_DIR)/synth $(SYNTH_RUN))
	@grep -h '^cells\|^registers\|^worst slack' $(LANE_DIR)/synth/results.txt

# Floorplan
$(LANE_DIR)/keys/floorplan: $(LANE_NETLIST) $(LANE_SDC_FILES) flow/brc_lane/floorplan.tcl $(LANE_STAGE_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

$(LANE_DIR)/floorplan.odb $(LANE_DIR)/floorplan.def &: $(LANE_DIR)/keys/floorplan
	$(call logged,$(LANE_DIR)/logs/floorplan.log,env $(LANE_ENV) CORNER=slow INPUT_DB= \
	  NETLIST=$(LANE_NETLIST) STAGE_DIR=$(LANE_DIR) \
	  $(PNR_RUN) flow/brc_lane/floorplan.tcl)
	@grep -h '^floorplan:\|^scan swap:' $(LANE_DIR)/logs/floorplan.log

# Placement
$(LANE_DIR)/keys/place: $(LANE_DIR)/floorplan.odb $(LANE_SDC_FILES) flow/brc_lane/place.tcl $(LANE_STAGE_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

$(LANE_DIR)/place.odb $(LANE_DIR)/place.def $(LANE_DIR)/place.v &: $(LANE_DIR)/keys/place
	$(call logged,$(LANE_DIR)/logs/place.log,env $(LANE_ENV) CORNER=slow \
	  INPUT_DB=$(LANE_DIR)/floorplan.odb NETLIST= STAGE_DIR=$(LANE_DIR) $(PNR_RUN) flow/brc_lane/place.tcl)
	@cat $(LANE_DIR)/place.summary.txt $(LANE_DIR)/place.cells.txt

# SLVT cells on the paths that need them, in a faster grade
ifneq ($(GRADE),)
$(LANE_DIR)/keys/slvt: $(LANE_DIR)/place.odb $(LANE_SDC_FILES) flow/grades/slvt.tcl $(LANE_STAGE_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

$(LANE_DIR)/slvt.odb: $(LANE_DIR)/keys/slvt
	$(call logged,$(LANE_DIR)/logs/slvt.log,env $(LANE_ENV) INPUT_DB=$(LANE_DIR)/place.odb \
	  LEVEL_SETUP=$(LANE_SETUP) LEVEL_CORNERS=flow/common/corners.tcl STAGE_DIR=$(LANE_DIR) \
	  SLVT_WIRES=placement SLVT_NAME=slvt $(PNR_RUN) flow/grades/slvt.tcl)
	@cat $(LANE_DIR)/slvt.rounds.txt

$(LANE_DIR)/keys/slvt_routed: $(LANE_DIR)/route.odb $(LANE_SDC_FILES) flow/grades/slvt.tcl $(LANE_STAGE_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

$(LANE_DIR)/slvt_routed.odb: $(LANE_DIR)/keys/slvt_routed
	$(call logged,$(LANE_DIR)/logs/slvt_routed.log,env $(LANE_ENV) INPUT_DB=$(LANE_DIR)/route.odb \
	  LEVEL_SETUP=$(LANE_SETUP) LEVEL_CORNERS=flow/common/corners.tcl STAGE_DIR=$(LANE_DIR) \
	  SLVT_WIRES=extracted SLVT_NAME=slvt_routed $(PNR_RUN) flow/grades/slvt.tcl)
	@cat $(LANE_DIR)/slvt_routed.rounds.txt
endif
LANE_PLACED := $(LANE_DIR)/$(if $(GRADE),slvt,place).odb
LANE_ROUTED := $(LANE_DIR)/$(if $(GRADE),slvt_routed,route).odb

# Clock trees, with repair at the slow and the fast corner
$(LANE_DIR)/keys/clock: $(LANE_PLACED) $(LANE_SDC_FILES) $(LANE_SKEW) flow/brc_lane/clock.tcl $(LANE_STAGE_TCL) \
  FORCE
	$(call stage_key,$(LANE_ENV))

$(LANE_DIR)/clock.odb: $(LANE_DIR)/keys/clock
	$(call logged,$(LANE_DIR)/logs/clock.log,env $(LANE_ENV) INPUT_DB=$(LANE_PLACED) \
	  SKEW_SCHEDULE=$(LANE_SKEW) STAGE_DIR=$(LANE_DIR) $(PNR_RUN) flow/brc_lane/clock.tcl)
	@cat $(LANE_DIR)/clock.trees.txt $(LANE_DIR)/clock.offsets.txt $(LANE_DIR)/clock.corners.txt \
	  $(LANE_DIR)/clock.hold_buffers.txt

# Global routes with repair, fill and detailed routes
$(LANE_DIR)/keys/route: $(LANE_DIR)/clock.odb $(LANE_SDC_FILES) flow/brc_lane/route.tcl $(LANE_STAGE_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

$(LANE_DIR)/route.odb: $(LANE_DIR)/keys/route
	$(call logged,$(LANE_DIR)/logs/route.log,env $(LANE_ENV) INPUT_DB=$(LANE_DIR)/clock.odb \
	  STAGE_DIR=$(LANE_DIR) $(PNR_RUN) flow/brc_lane/route.tcl)
	@cat $(LANE_DIR)/route.corners.txt $(LANE_DIR)/route.summary.txt

# Final layout, netlist and parasitics, and timing on extracted wires
$(LANE_DIR)/keys/final: $(LANE_ROUTED) $(LANE_SDC_FILES) $(LANE_SKEW) flow/brc_lane/final.tcl \
  $(LANE_STAGE_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

LANE_FINAL := $(foreach suffix,odb def v spef,$(LANE_FINAL_DIR)/brc_lane.$(suffix))

$(LANE_FINAL) &: $(LANE_DIR)/keys/final
	$(call logged,$(LANE_DIR)/logs/final.log,env $(LANE_ENV) INPUT_DB=$(LANE_ROUTED) \
	  SKEW_SCHEDULE=$(LANE_SKEW) FINAL_DIR=$(LANE_FINAL_DIR) \
	  $(PNR_RUN) flow/brc_lane/final.tcl)
	@cat $(LANE_FINAL_DIR)/brc_lane.trees.txt $(LANE_FINAL_DIR)/brc_lane.offsets.txt \
	  $(LANE_FINAL_DIR)/brc_lane.corners.txt $(LANE_FINAL_DIR)/brc_lane.hold_buffers.txt \
	  $(LANE_FINAL_DIR)/brc_lane.cells.txt
	@python3 checks/slvt_share.py $(LANE_FINAL_DIR)/brc_lane.def

# GDS of the routed lane, the kit's cells kept as instances
$(LANE_DIR)/keys/gds: $(LANE_FINAL_DIR)/brc_lane.def $(LANE_SETUP) flow/common/gds.py FORCE
	$(call stage_key,$(LANE_VTS) $(PLATFORM_DIR))

$(LANE_FINAL_DIR)/brc_lane.gds: $(LANE_DIR)/keys/gds
	$(call logged,$(LANE_DIR)/logs/gds.log,$(LAYOUT_PYTHON) flow/common/gds.py --platform $(PLATFORM_DIR) \
	  --vts $(LANE_VTS) --def $(LANE_FINAL_DIR)/brc_lane.def --top brc_lane --output $@)
	@grep '^gds:' $(LANE_DIR)/logs/gds.log

# Equivalence of the placed netlist, scan enable held at 0, scan outputs off
$(LANE_DIR)/keys/lec: $(LANE_DIR)/place.odb $(LANE_RTL) $(LANE_STAGE_TCL) tools/lec.sh FORCE
	$(call stage_key,$(LANE_VTS))

$(LANE_DIR)/lec/pass: $(LANE_DIR)/keys/lec
	@rm -f $@
	$(call logged,$(LANE_DIR)/logs/lec_netlist.log,env VTS='$(LANE_VTS)' \
	  INPUT_DB=$(LANE_DIR)/place.odb SCAN_OUT_PORT=scan_out OUTPUT_NETLIST=$(LANE_DIR)/lec/netlist/brc_lane.v \
	  $(PNR_RUN) flow/common/lec_netlist.tcl)
	$(call logged,$(LANE_DIR)/logs/lec.log,$(call LANE_LEC,lec,lec/netlist/brc_lane.v))
	@cat $(LANE_DIR)/logs/lec.log
	@touch $@

LANE_LEC = $(LEC_RUN) $(LANE_DIR) $(1) brc_lane $(2) synth/stages $(THREADS) 'core_clk adc_clk' \
  'scan_en=0' 'scan_out' "$$(cat $(LANE_DIR)/lec/netlist/liberty.txt)" $(LANE_RTL)

# Views of the routed lane: LEF abstract and one timing model a corner, each
# corner in a session of its own
$(LANE_DIR)/keys/views: $(LANE_FINAL_DIR)/brc_lane.odb $(LANE_FINAL_DIR)/brc_lane.spef $(LANE_SDC_FILES) \
  flow/brc_lane/views.tcl $(LANE_STAGE_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

LANE_VIEW_ENV = $(LANE_ENV) INPUT_DB=$(LANE_FINAL_DIR)/brc_lane.odb NETLIST= \
  SPEF_FILE=$(LANE_FINAL_DIR)/brc_lane.spef VIEW_DIR=$(LANE_DIR)/views

$(LANE_DIR)/views/brc_lane_%.lib: $(LANE_DIR)/keys/views
	$(call logged,$(LANE_DIR)/logs/views_$*.log,env $(LANE_VIEW_ENV) CORNER=$* VIEW=lib \
	  $(PNR_RUN) flow/brc_lane/views.tcl)

$(LANE_DIR)/views/brc_lane.lef: $(LANE_DIR)/keys/views
	$(call logged,$(LANE_DIR)/logs/views_lef.log,env $(LANE_VIEW_ENV) CORNER=slow VIEW=lef \
	  $(PNR_RUN) flow/brc_lane/views.tcl)

# Pictures of the placed and the routed lane
$(LANE_DIR)/place.png: $(LANE_DIR)/place.def flow/common/image.tcl flow/common/kit.tcl
	$(call logged,$(LANE_DIR)/logs/image.log,env QT_QPA_PLATFORM=offscreen VTS='$(LANE_VTS)' \
	  DEF_FILE=$< IMAGE_FILE=$(abspath $@) $(OPENROAD) -exit -no_init -no_splash flow/common/image.tcl)

$(LANE_FINAL_DIR)/brc_lane.png: $(LANE_FINAL_DIR)/brc_lane.def flow/common/picture.tcl flow/common/kit.tcl
	$(call logged,$(LANE_DIR)/logs/final_image.log,env QT_QPA_PLATFORM=offscreen VTS='$(LANE_VTS)' \
	  PICTURE_DEF=$< PICTURE_WIDTH=800 PICTURE=$(abspath $@) $(OPENROAD) -exit -no_init -no_splash \
	  flow/common/picture.tcl)

# Each stage check seen to fail on a bad copy of the placed lane, and the
# equivalence check on a netlist with one AND gate turned into an OR
lane-selftest: $(LANE_DIR)/selftest/pass

$(LANE_DIR)/keys/selftest: $(LANE_DIR)/place.odb $(LANE_DIR)/lec/pass flow/brc_lane/selftest.tcl $(LANE_STAGE_TCL) \
  tools/lec.sh FORCE
	$(call stage_key,$(LANE_ENV))

$(LANE_DIR)/selftest/pass: $(LANE_DIR)/keys/selftest
	@rm -f $@
	$(call logged,$(LANE_DIR)/logs/selftest.log,env $(LANE_ENV) CORNER=slow \
	  INPUT_DB=$(LANE_DIR)/place.odb NETLIST= STAGE_DIR=$(LANE_DIR)/selftest \
	  $(PNR_RUN) flow/brc_lane/selftest.tcl)
	@grep '^selftest:' $(LANE_DIR)/logs/selftest.log
	@mkdir -p $(LANE_DIR)/selftest/netlist
	@sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(LANE_DIR)/lec/netlist/brc_lane.v \
	  > $(LANE_DIR)/selftest/netlist/brc_lane.v
	@if $(call LANE_LEC,selftest/lec,selftest/netlist/brc_lane.v) > $(LANE_DIR)/logs/selftest_lec.log 2>&1; then \
	  echo "selftest: equivalence passed a changed netlist"; exit 1; \
	else \
	  echo "selftest: equivalence fails as it should: $$(grep -o 'Verdict: [^(]*' $(LANE_DIR)/logs/selftest_lec.log)"; \
	fi
	@touch $@

# Each check after placement seen to fail on a bad copy of the routed lane,
# and the GDS on a kit that lacks the lane's LVT cells
lane-final-selftest: $(LANE_DIR)/final_selftest/pass

$(LANE_DIR)/keys/final_selftest: $(LANE_FINAL) $(LANE_SKEW) flow/brc_lane/final_selftest.tcl flow/common/gds.py \
  $(LANE_STAGE_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

$(LANE_DIR)/final_selftest/pass: $(LANE_DIR)/keys/final_selftest
	@rm -f $@
	$(call logged,$(LANE_DIR)/logs/final_selftest.log,env $(LANE_ENV) INPUT_DB=$(LANE_FINAL_DIR)/brc_lane.odb \
	  SPEF_FILE=$(LANE_FINAL_DIR)/brc_lane.spef SKEW_SCHEDULE=$(LANE_SKEW) \
	  STAGE_DIR=$(LANE_DIR)/final_selftest $(PNR_RUN) flow/brc_lane/final_selftest.tcl)
	@grep '^selftest:' $(LANE_DIR)/logs/final_selftest.log
	@if $(LAYOUT_PYTHON) flow/common/gds.py --platform $(PLATFORM_DIR) --vts R --def $(LANE_FINAL_DIR)/brc_lane.def \
	  --top brc_lane --output $(LANE_DIR)/final_selftest/brc_lane.gds > $(LANE_DIR)/logs/final_selftest_gds.log 2>&1; then \
	  echo "selftest: gds passed a lane whose LVT cells have no layout"; exit 1; \
	else \
	  echo "selftest: gds fails as it should: $$(grep '^gds:' $(LANE_DIR)/logs/final_selftest_gds.log)"; \
	fi
	@touch $@

# Continuous integration from synthesis to the GDS, the equivalence check and
# the checks' own tests
ci-lane: lane-place lane-lec lane-selftest lane-final lane-gds lane-final-selftest
	python3 checks/shift_exceptions.py --sdc constraints/brc_lane.common.sdc --top brc_lane \
	  --netlist $(LANE_FINAL_DIR)/brc_lane.v
	@echo "ci-lane: placed, routed, proved equivalent, and every check failed on its bad input"

clean-lane:
	rm -rf $(LANE_DIR)

#
# ECO stage
#

ECO_TCL := flow/eco/change_list.tcl flow/eco/stage.tcl
ECO_MODES := func shift
ECO_CORNERS := slow fast

# Cells and timing of a routed database before and after its ECO: the cells
# of each database compared, and each mode at each corner timed on extracted
# wires in a session of its own. The arguments are the stage folder, the
# database before, the design and the name of the level's environment.
eco_cells_run = env INPUT_DB=$(2) CELL_FILE=$(1)/eco.cells_$(3).txt $(PNR_RUN) flow/eco/cells.tcl \
  > $(1)/logs/eco_cells_$(3).log 2>&1 || { tail -20 $(1)/logs/eco_cells_$(3).log; exit 1; };

eco_timing_run = echo "[eco timing] $(3) $(6) $(7)"; \
  env $($(5)_$(6)) CORNER=$(6) MODE=$(7) SDC_FILE=$(GRADE_CONSTRAINTS)/$(4).$(7).sdc INPUT_DB=$(2) \
  DONT_USE='$(LAYOUT_DONT_USE)' TIMING_LABEL=$(3) TIMING_FILE=$(1)/eco_timing/$(3).$(7).$(6).txt \
  $(PNR_RUN) flow/eco/timing.tcl > $(1)/logs/eco_timing_$(3).$(7).$(6).log 2>&1 \
  || { tail -20 $(1)/logs/eco_timing_$(3).$(7).$(6).log; exit 1; };

define eco_checks
	@mkdir -p $(1)/logs $(1)/eco_timing
	@$(call eco_cells_run,$(1),$(2),before) $(call eco_cells_run,$(1),$(1)/eco.odb,after)
	python3 flow/eco/compare_cells.py --before $(1)/eco.cells_before.txt --after $(1)/eco.cells_after.txt \
	  --kind $$(awk '$$1 == "kind" { print $$2 }' $(1)/eco.summary.txt) | tee -a $(1)/eco.summary.txt
	@$(foreach state,before after,$(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),\
	  $(call eco_timing_run,$(1),$(if $(filter before,$(state)),$(2),$(1)/eco.odb),$(state),$(3),$(4),$(corner),$(mode)))))
	@cat $(foreach state,before after,$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
	  $(1)/eco_timing/$(state).$(mode).$(corner).txt))) >> $(1)/eco.summary.txt
endef

#
# ECO demonstration on a copy of the routed lane
#

# The change asked for: sts_running low while the lane runs. The RTL's patch
# applies to a copy of the lane's sources, and the patched copy is
# synthesized for the equivalence check and the sign-off. The change lists
# start from the released lane's routed database, which they leave as it is.
LANE_ECO_DIR := $(BUILD)/brc_lane_eco
LANE_ECO_PATCH := eco/brc_lane/running_low.patch
LANE_ECO_RTL := $(addprefix $(LANE_ECO_DIR)/source/,$(LANE_RTL_FILES))
LANE_ECO_NETLIST := $(LANE_ECO_DIR)/synth/brc_lane.v
LANE_ECO_LISTS := running_low running_low_metal
LANE_ECO_REJECTED := metal_new_cell stale_names
LANE_ECO_THREADS := 4

LANE_ECO_ENV_slow = $(LANE_ENV)
LANE_ECO_ENV_fast = $(LANE_ENV)

.PHONY: lane-eco-demo lane-eco-source lane-eco-synth lane-eco-rejected clean-lane-eco

lane-eco-demo: $(foreach list,$(LANE_ECO_LISTS),$(addprefix $(LANE_ECO_DIR)/$(list)/,final/brc_lane.gds lec/pass)) \
  lane-eco-rejected
lane-eco-source: $(LANE_ECO_RTL)
lane-eco-synth: $(LANE_ECO_NETLIST)
lane-eco-rejected: $(LANE_ECO_DIR)/rejected/pass

$(LANE_ECO_DIR)/%: private THREADS := $(LANE_ECO_THREADS)

# Patched sources
$(LANE_ECO_RTL) &: $(LANE_RTL_FILES) $(LANE_ECO_PATCH)
	@rm -rf $(LANE_ECO_DIR)/source
	@mkdir -p $(LANE_ECO_DIR)/source
	cp --parents $(LANE_RTL_FILES) $(LANE_ECO_DIR)/source
	patch -p1 -d $(LANE_ECO_DIR)/source < $(LANE_ECO_PATCH)

# Synthesis of the patched sources
$(LANE_ECO_DIR)/keys/synth: $(LANE_ECO_RTL) $(LANE_SDC_FILES) $(LANE_SETUP) tools/synth.tcl tools/synth.sh \
  flow/common/kit.tcl FORCE
	$(call stage_key,$(LANE_SYNTH_ENV) $(LANE_PARAMETERS))

$(LANE_ECO_NETLIST) &: $(LANE_ECO_DIR)/keys/synth
	@rm -rf $(LANE_ECO_DIR)/synth
	$(call logged,$(LANE_ECO_DIR)/logs/synth.log,env $(LANE_SYNTH_ENV) RTL_FILES='$(LANE_ECO_RTL)' \
	  PARAMETERS='$(LANE_PARAMETERS)' BLACKBOXES= \
	  SYNTH_DIR=$(LANE_ECO_DIR)/synth $(SYNTH_RUN))
	@grep -h '^cells\|^registers\|^worst slack' $(LANE_ECO_DIR)/synth/results.txt

# One change list on a copy of the routed lane: the ECO stage with its
# checks, the final layout, its GDS, and the equivalence of its netlist with
# the patched sources
define lane_eco_list
$(LANE_ECO_DIR)/$(1)/keys/eco: $(LANE_DIR)/route.odb eco/brc_lane/$(1).eco $(LANE_SDC_FILES) flow/brc_lane/eco.tcl \
  $(ECO_TCL) flow/eco/cells.tcl flow/eco/timing.tcl flow/eco/compare_cells.py $(COMMON_TCL) FORCE
	$$(call stage_key,$$(LANE_ENV) $$(LAYOUT_DONT_USE))

$(LANE_ECO_DIR)/$(1)/eco.odb: $(LANE_ECO_DIR)/$(1)/keys/eco
	@mkdir -p $(LANE_ECO_DIR)/$(1)
	cp $(LANE_DIR)/route.odb $(LANE_ECO_DIR)/$(1)/route.odb
	$$(call logged,$(LANE_ECO_DIR)/$(1)/logs/eco.log,env $$(LANE_ENV) CHANGE_LIST=eco/brc_lane/$(1).eco \
	  INPUT_DB=$(LANE_ECO_DIR)/$(1)/route.odb DONT_USE='$$(LAYOUT_DONT_USE)' STAGE_DIR=$(LANE_ECO_DIR)/$(1) \
	  $$(PNR_RUN) flow/brc_lane/eco.tcl)
	$$(call eco_checks,$(LANE_ECO_DIR)/$(1),$(LANE_ECO_DIR)/$(1)/route.odb,brc_lane,LANE_ECO_ENV)
	@cat $(LANE_ECO_DIR)/$(1)/eco.summary.txt

$(foreach suffix,odb def v spef,$(LANE_ECO_DIR)/$(1)/final/brc_lane.$(suffix)) &: $(LANE_ECO_DIR)/$(1)/eco.odb \
  $(LANE_SKEW) flow/brc_lane/final.tcl
	$$(call logged,$(LANE_ECO_DIR)/$(1)/logs/final.log,env $$(LANE_ENV) INPUT_DB=$(LANE_ECO_DIR)/$(1)/eco.odb \
	  DONT_USE='$$(LAYOUT_DONT_USE)' SKEW_SCHEDULE=$(LANE_SKEW) FINAL_DIR=$(LANE_ECO_DIR)/$(1)/final \
	  $$(PNR_RUN) flow/brc_lane/final.tcl)
	@cat $(LANE_ECO_DIR)/$(1)/final/brc_lane.corners.txt

$(LANE_ECO_DIR)/$(1)/final/brc_lane.gds: $(LANE_ECO_DIR)/$(1)/final/brc_lane.def flow/common/gds.py
	$$(call logged,$(LANE_ECO_DIR)/$(1)/logs/gds.log,$$(LAYOUT_PYTHON) flow/common/gds.py --platform $$(PLATFORM_DIR) \
	  --vts $$(LANE_VTS) --def $$< --top brc_lane --output $$@)
	@grep '^gds:' $(LANE_ECO_DIR)/$(1)/logs/gds.log

$(LANE_ECO_DIR)/$(1)/lec/pass: $(LANE_ECO_DIR)/$(1)/final/brc_lane.def $(LANE_ECO_NETLIST) tools/lec.sh
	@rm -f $$@
	$$(call logged,$(LANE_ECO_DIR)/$(1)/logs/lec_netlist.log,env VTS='$$(LANE_VTS)' \
	  INPUT_DB=$(LANE_ECO_DIR)/$(1)/final/brc_lane.odb SCAN_OUT_PORT=scan_out \
	  OUTPUT_NETLIST=$(LANE_ECO_DIR)/$(1)/lec/netlist/brc_lane.v $$(PNR_RUN) flow/common/lec_netlist.tcl)
	$$(call logged,$(LANE_ECO_DIR)/$(1)/logs/lec.log,$$(call LANE_ECO_LEC,$(1)))
	@cat $(LANE_ECO_DIR)/$(1)/logs/lec.log
	@touch $$@
endef
$(foreach list,$(LANE_ECO_LISTS),$(eval $(call lane_eco_list,$(list))))

LANE_ECO_LEC = $(LEC_RUN) $(LANE_ECO_DIR) $(1)/lec brc_lane $(1)/lec/netlist/brc_lane.v synth/stages $(THREADS) \
  'core_clk adc_clk' 'scan_en=0' 'scan_out' "$$(cat $(LANE_ECO_DIR)/$(1)/lec/netlist/liberty.txt)" $(LANE_ECO_RTL)

# The stage seen to refuse a metal-only list that asks for a new cell and a
# list whose names do not fit the database, the comparison of cells seen to
# fail on the functional change taken for a metal-only one, and the
# equivalence check on the released lane's netlist against the patched
# sources
eco_refused = mkdir -p $(LANE_ECO_DIR)/rejected/$(1); \
  if env $(LANE_ENV) CHANGE_LIST=eco/brc_lane/$(1).eco INPUT_DB=$(LANE_DIR)/route.odb DONT_USE='$(LAYOUT_DONT_USE)' \
      STAGE_DIR=$(LANE_ECO_DIR)/rejected/$(1) $(PNR_RUN) flow/brc_lane/eco.tcl > $(LANE_ECO_DIR)/rejected/$(1).log 2>&1; then \
    echo "eco: the stage took eco/brc_lane/$(1).eco"; exit 1; \
  fi; \
  grep -q '$(2)' $(LANE_ECO_DIR)/rejected/$(1).log || \
    { tail -5 $(LANE_ECO_DIR)/rejected/$(1).log; echo "eco: the stage failed on eco/brc_lane/$(1).eco for another reason"; exit 1; }; \
  test ! -e $(LANE_ECO_DIR)/rejected/$(1)/eco.odb; \
  echo "eco: the stage refuses eco/brc_lane/$(1).eco as it should: $$(grep -o 'change list: .*' $(LANE_ECO_DIR)/rejected/$(1).log | head -1)"

$(LANE_ECO_DIR)/rejected/pass: $(LANE_DIR)/route.odb $(foreach list,$(LANE_ECO_REJECTED),eco/brc_lane/$(list).eco) \
  $(LANE_ECO_DIR)/running_low/eco.odb $(LANE_DIR)/lec/pass $(LANE_ECO_NETLIST) flow/brc_lane/eco.tcl $(ECO_TCL) \
  flow/eco/compare_cells.py tools/lec.sh
	@rm -rf $(LANE_ECO_DIR)/rejected
	@$(call eco_refused,metal_new_cell,a metal-only change list moves and adds no cell)
	@$(call eco_refused,stale_names,does not fit this database)
	@if python3 flow/eco/compare_cells.py --before $(LANE_ECO_DIR)/running_low/eco.cells_before.txt \
	    --after $(LANE_ECO_DIR)/running_low/eco.cells_after.txt --kind metal > $(LANE_ECO_DIR)/rejected/cells.log 2>&1; then \
	  echo "eco: the comparison of cells passed a new cell as metal-only"; exit 1; \
	fi
	@echo "eco: the comparison of cells fails as it should: $$(grep -m1 'eco cells:' $(LANE_ECO_DIR)/rejected/cells.log)"
	@mkdir -p $(LANE_ECO_DIR)/rejected/lec/netlist
	@cp $(LANE_DIR)/lec/netlist/brc_lane.v $(LANE_DIR)/lec/netlist/liberty.txt $(LANE_ECO_DIR)/rejected/lec/netlist/
	@if $(call LANE_ECO_LEC,rejected) > $(LANE_ECO_DIR)/rejected/lec.log 2>&1; then \
	  echo "eco: equivalence passed the released lane against the patched sources"; exit 1; \
	else \
	  echo "eco: equivalence fails as it should: $$(grep -o 'Verdict: [^(]*' $(LANE_ECO_DIR)/rejected/lec.log)"; \
	fi
	@touch $@

clean-lane-eco:
	rm -rf $(LANE_ECO_DIR)

FORCE:

-include flow/brc_top.mk

#
# Checks of the placed design and continuous integration
#

FLOORPLAN_CHECK = $(OPENROAD) -python -exit -no_splash checks/floorplan.py

.PHONY: check-lane check-selftest ci ci-lane-bench ci-top-bench ci-lane-early ci-top-early

check-lane: $(LANE_DIR)/place.def $(LANE_DIR)/floorplan.def
	$(FLOORPLAN_CHECK) --level lane --def $(LANE_DIR)/place.def --start-def $(LANE_DIR)/floorplan.def \
	  --settings $(wildcard flow/brc_lane/*.tcl flow/common/*.tcl)
	python3 checks/slvt_share.py $(LANE_DIR)/place.def

check-selftest:
	bash checks/selftest.sh

# Each sign-off run has its own folder, since a run empties it first. CI
# has the machine to itself, so the mutant runs take most of its cores.
CI_JOBS ?= 12

ci-lane-bench:
	signoff run signoff/brc_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/ci/brc_lane.bench

ci-top-bench:
	signoff run signoff/brc_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/ci/brc_top.bench

ci-lane-early: $(LANE_DIR)/place.def
	signoff run signoff/brc_lane$(GRADE_SUFFIX).toml --early $(LANE_DIR)/place.def \
	  --out $(BUILD)/ci/brc_lane$(GRADE_SUFFIX).early

ci-top-early: $(TOP_NETLIST) lane-views
	signoff run signoff/brc_top$(GRADE_SUFFIX).toml --early $(TOP_NETLIST) --out $(BUILD)/ci/brc_top$(GRADE_SUFFIX).early

# The 1.25 GHz grade's lock and bench at its clock, and its constraints
# before routing. Its sources are the standard grade's, whose coverage and
# mutants ci-lane-bench and ci-top-bench run.
.PHONY: ci-grade-bench ci-grade-early
ci-grade-bench:
	signoff run signoff/brc_lane_1g25.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/ci/brc_lane_1g25.bench
	signoff run signoff/brc_top_1g25.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/ci/brc_top_1g25.bench

ci-grade-early: top-synth
	$(MAKE) --no-print-directory GRADE=1g25 ci-lane-early ci-top-early

CI_STEPS := check-model check-bench check-bench-grade ci-lane-bench ci-top-bench ci-grade-bench ci-lane \
  ci-lane-early ci-top-early ci-grade-early check-lane check-selftest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The project's own checks of the routed design
include checks/checks.mk

#
# Sign-off and hand-off
#

HANDOFF := $(BUILD)/handoff
# Cores for each sign-off run
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-lane signoff-top

# The top's levels check reads the lane's own run on the same GDS, so the
# lane is signed off first. The project's checks and the routed top's own IR
# run follow.
SIGNOFF_STEPS := signoff-lane signoff-top check-routed top-ir-routed

# The 1.25 GHz grade's steps, run with GRADE=1g25: its lane and top signed off,
# then the project's checks with the grade's own IR run
GRADE_SIGNOFF_STEPS := signoff-lane signoff-top check-routed

# Both grades run side by side, each step after the one before it, once the
# standard grade's top synthesis that the faster grade starts from is built.
# Every step runs, each grade's output goes to a log of its own, and a
# failure shows at the end.
signoff_steps = failed=""; \
  for step in $(1); do \
    $(MAKE) --no-print-directory $(2) $$step || failed="$$failed $$step"; \
  done; \
  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

signoff: top-synth
	@mkdir -p $(BUILD)/logs
	@echo "signoff: the standard grade in $(BUILD)/logs/signoff.log, the 1.25 GHz grade in $(BUILD)/logs/signoff_1g25.log"
	@( $(call signoff_steps,$(SIGNOFF_STEPS),) ) > $(BUILD)/logs/signoff.log 2>&1 & standard=$$!; \
	( $(call signoff_steps,$(GRADE_SIGNOFF_STEPS),GRADE=1g25) ) > $(BUILD)/logs/signoff_1g25.log 2>&1 & grade=$$!; \
	status=0; \
	wait $$standard || status=1; \
	wait $$grade || status=1; \
	grep -h '^SIGNOFF\|^signoff: failed' $(BUILD)/logs/signoff.log $(BUILD)/logs/signoff_1g25.log; \
	exit $$status

signoff-lane: lane
	signoff run signoff/brc_lane$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) --out $(LANE_SIGNOFF)

signoff-top: top
	signoff run signoff/brc_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF)

include flow/handoff.mk
