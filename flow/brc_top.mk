#
# Top
#

TOP_DIR := $(BUILD)/brc_top$(GRADE_SUFFIX)
TOP_RTL_FILES := rtl/brc_pkg.sv rtl/brc_top.sv rtl/brc_cfg.sv rtl/brc_status.sv rtl/brc_coef_loader.sv \
  rtl/brc_coef_ram.sv rtl/brc_align.sv rtl/brc_skew_ram.sv rtl/brc_corr.sv rtl/brc_corr_ram.sv \
  rtl/brc_trim_loop.sv rtl/brc_clock_mux.sv rtl/brc_clock_gate.sv rtl/brc_reset_sync.sv rtl/brc_sincos.sv \
  rtl/brc_lane.sv
TOP_RTL := $(TOP_RTL_FILES)
TOP_SDC := $(GRADE_CONSTRAINTS)/brc_top.flow.sdc
TOP_SDC_FILES := $(wildcard $(GRADE_CONSTRAINTS)/brc_top*.sdc)
TOP_THREADS := 4

# Libraries, cells, layers and margins
TOP_SETUP := flow/brc_top/setup.tcl
TOP_VTS := $(call setup_value,$(TOP_SETUP),vts)
TOP_MACROS := $(call setup_value,$(TOP_SETUP),macros)
TOP_SYNTH_DONT_USE := $(call setup_value,$(TOP_SETUP),synth_dont_use)

# The lane enters as its placed views
TOP_LANE_LEF := $(LANE_DIR)/views/brc_lane.lef
TOP_LANE_LIB_slow := $(LANE_DIR)/views/brc_lane_slow.lib
TOP_LANE_LIB_typical := $(LANE_DIR)/views/brc_lane_typical.lib
TOP_LANE_LIB_fast := $(LANE_DIR)/views/brc_lane_fast.lib
TOP_LANE_GDS := $(LANE_DIR)/final/brc_lane.gds

TOP_ENV = DESIGN=brc_top EXTRA_LEF=$(TOP_LANE_LEF) SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS)$(GRADE_ENV)
TOP_SYNTH_ENV = $(TOP_ENV) VTS='$(TOP_VTS)' MACROS='$(TOP_MACROS)' DONT_USE='$(TOP_SYNTH_DONT_USE)'

# A faster grade starts from the standard grade's synthesis
TOP_NETLIST := $(BUILD)/brc_top/synth/brc_top.v
TOP_FINAL_DIR := $(TOP_DIR)/final
TOP_SKEW := $(GRADE_CONSTRAINTS)/brc_top.skew.tcl
TOP_GRADE_TCL := $(if $(GRADE),flow/brc_top/grade_$(GRADE).tcl)
TOP_STAGE_TCL := $(TOP_SETUP) flow/brc_top/corners.tcl flow/brc_top/clocks.tcl $(COMMON_TCL) $(TOP_GRADE_TCL)

# Stages from the clock tree on load the slow and the fast corner together
TOP_CORNER_ENV = $(TOP_ENV) LANE_LIBERTY_SLOW=$(TOP_LANE_LIB_slow) LANE_LIBERTY_FAST=$(TOP_LANE_LIB_fast) \
  SKEW_FILE=$(TOP_SKEW)

.PHONY: top top-synth top-floorplan top-place top-clock top-route top-offsets top-eco top-final top-gds top-lane-power top-ir top-ir-routed \
  top-image top-bumps-check top-selftest clean-top
top: top-final top-gds top-ir top-image top-bumps-check
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-clock: $(TOP_DIR)/clock.odb
top-route: $(TOP_DIR)/route.odb
top-offsets: $(TOP_DIR)/eco.list
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_FINAL_DIR)/brc_top.def
top-gds: $(TOP_FINAL_DIR)/brc_top.gds
top-lane-power: $(TOP_DIR)/lane_power.txt
top-ir: $(TOP_DIR)/ir.summary.txt
top-ir-routed: $(TOP_DIR)/ir_routed.summary.txt
top-image: $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png $(TOP_FINAL_DIR)/brc_top.png

# The top's layout runs take their own thread count, which its lane
# prerequisites do not inherit
$(TOP_DIR)/%: private THREADS := $(TOP_THREADS)

# Synthesis, the lane a black box with its slow view, of the standard grade
# only
ifeq ($(GRADE),)
$(TOP_DIR)/keys/synth: $(TOP_RTL) $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) $(TOP_SETUP) tools/synth.tcl tools/synth.sh \
  flow/common/kit.tcl FORCE
	$(call stage_key,$(TOP_SYNTH_ENV))

$(TOP_NETLIST) &: $(TOP_DIR)/keys/synth
	@rm -rf $(TOP_DIR)/synth
	$(call logged,$(TOP_DIR)/logs/synth.log,env $(TOP_SYNTH_ENV) EXTRA_LIBERTY=$(TOP_LANE_LIB_slow) \
	  RTL_FILES='$(TOP_RTL)' PARAMETERS= BLACKBOXES=brc_lane \
	  SYNTH_DIR=$(TOP_DIR)/synth $(SYNTH_RUN))
	@grep -h '^cells\|^registers\|^area\|^worst slack' $(TOP_DIR)/synth/results.txt
endif

# Floorplan with lanes, macros, pins, taps, grid, bumps and scan flops
TOP_FLOORPLAN_TCL := flow/brc_top/floorplan.tcl flow/brc_top/pdn.tcl flow/brc_top/bumps.tcl $(TOP_SETUP) $(COMMON_TCL) \
  $(TOP_GRADE_TCL)

$(TOP_DIR)/keys/floorplan: $(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_LANE_LEF) $(TOP_LANE_LIB_slow) $(TOP_FLOORPLAN_TCL) FORCE
	$(call stage_key,$(TOP_ENV))

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def $(TOP_DIR)/bumps.txt $(TOP_DIR)/bumps.toml &: $(TOP_DIR)/keys/floorplan
	$(call logged,$(TOP_DIR)/logs/floorplan.log,env $(TOP_ENV) CORNER=slow EXTRA_LIBERTY=$(TOP_LANE_LIB_slow) \
	  INPUT_DB= NETLIST=$(TOP_NETLIST) STAGE_DIR=$(TOP_DIR) \
	  $(PNR_RUN) flow/brc_top/floorplan.tcl)
	@grep -h '^floorplan:\|^bumps:\|^scan swap:' $(TOP_DIR)/logs/floorplan.log

# Placement, repair, scan chains and timing at the slow corner
$(TOP_DIR)/keys/place: $(TOP_DIR)/floorplan.odb $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) flow/brc_top/place.tcl \
  $(TOP_SETUP) $(COMMON_TCL) $(TOP_GRADE_TCL) FORCE
	$(call stage_key,$(TOP_ENV))

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def $(TOP_DIR)/place.v &: $(TOP_DIR)/keys/place
	$(call logged,$(TOP_DIR)/logs/place.log,env $(TOP_ENV) CORNER=slow EXTRA_LIBERTY=$(TOP_LANE_LIB_slow) \
	  INPUT_DB=$(TOP_DIR)/floorplan.odb NETLIST= STAGE_DIR=$(TOP_DIR) \
	  $(PNR_RUN) flow/brc_top/place.tcl)
	@cat $(TOP_DIR)/place.summary.txt $(TOP_DIR)/place.cells.txt

# SLVT cells on the paths that need them, in a faster grade
ifneq ($(GRADE),)
$(TOP_DIR)/keys/slvt: $(TOP_DIR)/place.odb $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast) \
  flow/grades/slvt.tcl $(TOP_STAGE_TCL) FORCE
	$(call stage_key,$(TOP_CORNER_ENV))

$(TOP_DIR)/slvt.odb: $(TOP_DIR)/keys/slvt
	$(call logged,$(TOP_DIR)/logs/slvt.log,env $(TOP_CORNER_ENV) INPUT_DB=$(TOP_DIR)/place.odb \
	  LEVEL_SETUP=$(TOP_SETUP) LEVEL_CORNERS=flow/brc_top/corners.tcl STAGE_DIR=$(TOP_DIR) \
	  SLVT_WIRES=placement SLVT_NAME=slvt $(PNR_RUN) flow/grades/slvt.tcl)
	@cat $(TOP_DIR)/slvt.rounds.txt

$(TOP_DIR)/keys/slvt_routed: $(TOP_DIR)/eco.odb $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast) \
  flow/grades/slvt.tcl $(TOP_STAGE_TCL) FORCE
	$(call stage_key,$(TOP_CORNER_ENV))

$(TOP_DIR)/slvt_routed.odb: $(TOP_DIR)/keys/slvt_routed
	$(call logged,$(TOP_DIR)/logs/slvt_routed.log,env $(TOP_CORNER_ENV) INPUT_DB=$(TOP_DIR)/eco.odb \
	  LEVEL_SETUP=$(TOP_SETUP) LEVEL_CORNERS=flow/brc_top/corners.tcl STAGE_DIR=$(TOP_DIR) \
	  SLVT_WIRES=extracted SLVT_NAME=slvt_routed $(PNR_RUN) flow/grades/slvt.tcl)
	@cat $(TOP_DIR)/slvt_routed.rounds.txt
endif
TOP_PLACED := $(TOP_DIR)/$(if $(GRADE),slvt,place).odb
TOP_CLOSED := $(TOP_DIR)/$(if $(GRADE),slvt_routed,eco).odb

# Clock trees, trunk and offsets, with repair at the slow and the fast corner
$(TOP_DIR)/keys/clock: $(TOP_PLACED) $(TOP_SDC_FILES) $(TOP_SKEW) $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast) \
  flow/brc_top/clock.tcl $(TOP_STAGE_TCL) FORCE
	$(call stage_key,$(TOP_CORNER_ENV))

$(TOP_DIR)/clock.odb: $(TOP_DIR)/keys/clock
	$(call logged,$(TOP_DIR)/logs/clock.log,env $(TOP_CORNER_ENV) INPUT_DB=$(TOP_PLACED) \
	  STAGE_DIR=$(TOP_DIR) $(PNR_RUN) flow/brc_top/clock.tcl)
	@grep -v ' offset ' $(TOP_DIR)/clock.tree.txt
	@cat $(TOP_DIR)/clock.hold.txt $(TOP_DIR)/clock.summary.txt

# Global routes with repair, fill and detailed routes
$(TOP_DIR)/keys/route: $(TOP_DIR)/clock.odb $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast) \
  flow/brc_top/route.tcl $(TOP_STAGE_TCL) FORCE
	$(call stage_key,$(TOP_CORNER_ENV))

$(TOP_DIR)/route.odb: $(TOP_DIR)/keys/route
	$(call logged,$(TOP_DIR)/logs/route.log,env $(TOP_CORNER_ENV) INPUT_DB=$(TOP_DIR)/clock.odb \
	  STAGE_DIR=$(TOP_DIR) $(PNR_RUN) flow/brc_top/route.tcl)
	@cat $(TOP_DIR)/route.summary.txt

# Memory clock offsets on the routed wires, written as changes ahead of the
# top's change list for the ECO stage. The changes find their cells from the
# skew schedule's pins on this database.
TOP_CHANGE_LIST := eco/brc_top/closing$(GRADE_SUFFIX).eco
TOP_ECO_LIST := $(TOP_DIR)/eco.list

$(TOP_DIR)/keys/offsets: $(TOP_DIR)/route.odb $(TOP_SDC_FILES) $(TOP_SKEW) $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast) \
  $(TOP_CHANGE_LIST) flow/brc_top/offsets.tcl $(TOP_STAGE_TCL) FORCE
	$(call stage_key,$(TOP_CORNER_ENV))

$(TOP_ECO_LIST): $(TOP_DIR)/keys/offsets
	$(call logged,$(TOP_DIR)/logs/offsets.log,env $(TOP_CORNER_ENV) INPUT_DB=$(TOP_DIR)/route.odb \
	  STAGE_DIR=$(TOP_DIR) OFFSET_LIST=$@ CLOSING_LIST=$(TOP_CHANGE_LIST) $(PNR_RUN) flow/brc_top/offsets.tcl)
	@cat $(TOP_DIR)/offsets.txt

# ECO on the routed database by that list
TOP_ECO_ENV_slow = $(TOP_ENV) EXTRA_LIBERTY=$(TOP_LANE_LIB_slow)
TOP_ECO_ENV_fast = $(TOP_ENV) EXTRA_LIBERTY=$(TOP_LANE_LIB_fast)

$(TOP_DIR)/keys/eco: $(TOP_DIR)/route.odb $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast) \
  $(TOP_ECO_LIST) flow/brc_top/eco.tcl $(ECO_TCL) flow/eco/cells.tcl flow/eco/timing.tcl flow/eco/compare_cells.py \
  $(TOP_STAGE_TCL) FORCE
	$(call stage_key,$(TOP_CORNER_ENV))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/keys/eco
	$(call logged,$(TOP_DIR)/logs/eco.log,env $(TOP_CORNER_ENV) CHANGE_LIST=$(TOP_ECO_LIST) \
	  INPUT_DB=$(TOP_DIR)/route.odb STAGE_DIR=$(TOP_DIR) $(PNR_RUN) flow/brc_top/eco.tcl)
	$(call eco_checks,$(TOP_DIR),$(TOP_DIR)/route.odb,brc_top,TOP_ECO_ENV)
	@cat $(TOP_DIR)/eco.summary.txt

# Final layout, netlist and timing on extracted wires
$(TOP_DIR)/keys/final: $(TOP_CLOSED) $(TOP_SDC_FILES) $(TOP_SKEW) $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast) \
  flow/brc_top/final.tcl $(TOP_STAGE_TCL) FORCE
	$(call stage_key,$(TOP_CORNER_ENV))

TOP_FINAL := $(foreach suffix,odb def v,$(TOP_FINAL_DIR)/brc_top.$(suffix))

$(TOP_FINAL) &: $(TOP_DIR)/keys/final
	$(call logged,$(TOP_DIR)/logs/final.log,env $(TOP_CORNER_ENV) INPUT_DB=$(TOP_CLOSED) \
	  FINAL_DIR=$(TOP_FINAL_DIR) $(PNR_RUN) flow/brc_top/final.tcl)
	@grep -v ' offset ' $(TOP_FINAL_DIR)/brc_top.tree.txt
	@cat $(TOP_FINAL_DIR)/brc_top.summary.txt

# GDS of the top with the routed lane's GDS as the lane cell. The memories
# have no layout and stay empty cells.
$(TOP_DIR)/keys/gds: $(TOP_FINAL_DIR)/brc_top.def $(TOP_LANE_GDS) $(TOP_LANE_LEF) $(TOP_SETUP) flow/brc_top/gds.py FORCE
	$(call stage_key,$(TOP_VTS) $(TOP_MACROS))

$(TOP_FINAL_DIR)/brc_top.gds: $(TOP_DIR)/keys/gds
	$(call logged,$(TOP_DIR)/logs/gds.log,$(LAYOUT_PYTHON) flow/brc_top/gds.py --platform $(PLATFORM_DIR) \
	  --vts $(TOP_VTS) --def $(TOP_FINAL_DIR)/brc_top.def --top brc_top --block brc_lane=$(TOP_LANE_GDS) \
	  --block-lef $(TOP_LANE_LEF) --empty $(TOP_MACROS) --output $@)
	@grep '^gds:' $(TOP_DIR)/logs/gds.log

# The sign-off's supply feed points, committed in its configuration, against
# the bumps of the floorplan, and the same comparison seen to fail with one
# point moved
BUMPS_CHECK = python3 flow/brc_top/bumps_check.py --config signoff/brc_top.shared.toml --bumps

top-bumps-check: $(TOP_DIR)/bumps.toml flow/brc_top/bumps_check.py
	$(BUMPS_CHECK) $(TOP_DIR)/bumps.toml
	@sed '0,/\["M9", [0-9.]*, /s//["M9", 0.000, /' $(TOP_DIR)/bumps.toml > $(TOP_DIR)/bumps.moved.toml
	@if $(BUMPS_CHECK) $(TOP_DIR)/bumps.moved.toml > /dev/null 2>&1; then \
	  echo "bumps: the comparison passed a moved feed point"; exit 1; \
	else \
	  echo "bumps: the comparison fails as it should on a moved feed point"; \
	fi

# The scan enable's check seen to fail on a copy of the final layout whose
# scan flops hang on the port, and the GDS merge on a memory that it is not
# told to leave empty
top-selftest: $(TOP_FINAL_DIR)/brc_top.odb $(TOP_FINAL_DIR)/brc_top.def $(TOP_LANE_GDS) flow/brc_top/selftest.tcl \
  flow/brc_top/clocks.tcl flow/brc_top/gds.py
	@mkdir -p $(TOP_DIR)/selftest
	$(call logged,$(TOP_DIR)/logs/selftest.log,env INPUT_DB=$(TOP_FINAL_DIR)/brc_top.odb \
	  SELFTEST_DIR=$(TOP_DIR)/selftest $(PNR_RUN) flow/brc_top/selftest.tcl)
	@grep '^selftest:' $(TOP_DIR)/logs/selftest.log
	@if $(LAYOUT_PYTHON) flow/brc_top/gds.py --platform $(PLATFORM_DIR) --vts $(TOP_VTS) \
	    --def $(TOP_FINAL_DIR)/brc_top.def --top brc_top --block brc_lane=$(TOP_LANE_GDS) \
	    --block-lef $(TOP_LANE_LEF) --block-lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    --empty fakeram7_64x256 fakeram7_256x32 --output $(TOP_DIR)/selftest/brc_top.gds \
	    > $(TOP_DIR)/logs/selftest_gds.log 2>&1; then \
	  echo "selftest: the GDS merge passed a memory without a layout"; exit 1; \
	else \
	  echo "selftest: the GDS merge fails as it should: $$(grep '^gds:' $(TOP_DIR)/logs/selftest_gds.log)"; \
	fi

# Power of one placed lane at the typical corner, drawn by each lane in the
# top's IR run
$(TOP_DIR)/keys/lane_power: $(LANE_DIR)/place.odb $(LANE_SDC_FILES) flow/brc_top/lane_power.tcl \
  $(LANE_STAGE_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

$(TOP_DIR)/lane_power.txt: $(TOP_DIR)/keys/lane_power
	$(call logged,$(TOP_DIR)/logs/lane_power.log,env $(LANE_ENV) CORNER=typical \
	  INPUT_DB=$(LANE_DIR)/place.odb NETLIST= \
	  POWER_REPORT=$(TOP_DIR)/lane_power.report.txt POWER_FILE=$@ $(PNR_RUN) flow/brc_top/lane_power.tcl)
	@cat $@

# Static IR drop of the placed top at the typical corner, fed at the bumps.
# Each SRAM draws the specification's figure on top of its own model's power,
# as in the sign-off. In a faster grade the figures scale with the clock,
# by 1.25 / 1.0625 in the 1.25 GHz grade, and the grade's script loads them.
TOP_MACRO_MW_1g25 := fakeram7_64x256=5.88 fakeregfile_64x64=3.53 fakeram7_256x32=2.35
TOP_IR_TCL := flow/brc_top/ir.tcl $(if $(GRADE),flow/grades/ir.tcl)
TOP_IR_ENV := $(if $(GRADE), GRADE_MACRO_MW='$(subst =, ,$(TOP_MACRO_MW_$(GRADE)))')
TOP_IR_MACROS := $(if $(GRADE), $(addprefix --macro-mw=,$(TOP_MACRO_MW_$(GRADE))))

$(TOP_DIR)/keys/ir: $(TOP_DIR)/place.odb $(TOP_DIR)/bumps.txt $(TOP_DIR)/lane_power.txt $(TOP_SDC_FILES) \
  $(TOP_LANE_LIB_typical) $(TOP_IR_TCL) $(TOP_SETUP) $(COMMON_TCL) FORCE
	$(call stage_key,$(TOP_ENV)$(TOP_IR_ENV))

$(TOP_DIR)/ir.summary.txt: $(TOP_DIR)/keys/ir
	$(call logged,$(TOP_DIR)/logs/ir.log,env $(TOP_ENV) CORNER=typical EXTRA_LIBERTY=$(TOP_LANE_LIB_typical) \
	  INPUT_DB=$(TOP_DIR)/place.odb NETLIST= STAGE_DIR=$(TOP_DIR) IR_PREFIX=ir MACRO_LOADS=added \
	  LANE_POWER_FILE=$(TOP_DIR)/lane_power.txt BUMPS=$(TOP_DIR)/bumps.toml$(TOP_IR_ENV) $(PNR_RUN) \
	  $(lastword $(TOP_IR_TCL)))
	@cat $@

# Static IR drop of the routed top, each lane at the power of its own sign-off
# run and each SRAM at the specification's figure on top of its own model's
# power, fed at the sign-off's points. It also gives the drop at each lane's
# supply pins, which with the lane's own drop must stay within the rail's 3%.
$(TOP_DIR)/keys/ir_routed: $(TOP_FINAL_DIR)/brc_top.odb $(LANE_SIGNOFF)/report.json signoff/brc_top.shared.toml \
  $(TOP_SDC_FILES) $(TOP_LANE_LIB_typical) $(TOP_IR_TCL) $(TOP_SETUP) $(COMMON_TCL) FORCE
	$(call stage_key,$(TOP_ENV)$(TOP_IR_ENV))

$(TOP_DIR)/ir_routed.summary.txt: $(TOP_DIR)/keys/ir_routed
	$(call logged,$(TOP_DIR)/logs/ir_routed.log,env $(TOP_ENV) CORNER=typical EXTRA_LIBERTY=$(TOP_LANE_LIB_typical) \
	  INPUT_DB=$(TOP_FINAL_DIR)/brc_top.odb NETLIST= STAGE_DIR=$(TOP_DIR) \
	  IR_PREFIX=ir_routed MACRO_LOADS=added LANE_POWER_FILE=$(LANE_SIGNOFF)/report.json BUMPS=signoff/brc_top.shared.toml \
	 $(TOP_IR_ENV) $(PNR_RUN) $(lastword $(TOP_IR_TCL)))
	@cat $@
	python3 checks/ir_limit.py --limit 2.5 --lane-limit 3.0 --lane-report $(LANE_SIGNOFF)/report.json $@$(TOP_IR_MACROS)

# Maps of the top's sign-off IR run, the worst drop at the pins in each
# square micron, red at the limit
.PHONY: top-ir-map
top-ir-map: $(TOP_DIR)/ir_map.VDD.png $(TOP_DIR)/ir_map.VSS.png

$(TOP_DIR)/ir_map.%.png: $(TOP_SIGNOFF)/report.json flow/brc_top/ir_map.py
	python3 flow/brc_top/ir_map.py $(TOP_SIGNOFF)/ir/$*.voltage.csv --net $* --supply 0.7 --limit 2.5 \
	  --width 327.024 --height 291.6 --output $@

# Pictures of the floorplan with its grid and of the placed top
$(TOP_DIR)/floorplan.png: $(TOP_DIR)/floorplan.def $(TOP_LANE_LEF) flow/brc_top/picture.tcl flow/common/kit.tcl
	$(call logged,$(TOP_DIR)/logs/floorplan_image.log,env QT_QPA_PLATFORM=offscreen VTS='$(TOP_VTS)' \
	  MACROS='$(TOP_MACROS)' EXTRA_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$< PICTURE=$(abspath $@) PICTURE_GRID=1 \
	  PICTURE_WIDTH=2000 $(OPENROAD) -exit -no_init -no_splash flow/brc_top/picture.tcl)

$(TOP_DIR)/place.png: $(TOP_DIR)/place.def $(TOP_LANE_LEF) flow/brc_top/picture.tcl flow/common/kit.tcl
	$(call logged,$(TOP_DIR)/logs/place_image.log,env QT_QPA_PLATFORM=offscreen VTS='$(TOP_VTS)' \
	  MACROS='$(TOP_MACROS)' EXTRA_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$< PICTURE=$(abspath $@) PICTURE_GRID=0 \
	  PICTURE_WIDTH=2000 $(OPENROAD) -exit -no_init -no_splash flow/brc_top/picture.tcl)

$(TOP_FINAL_DIR)/brc_top.png: $(TOP_FINAL_DIR)/brc_top.def $(TOP_LANE_LEF) flow/brc_top/picture.tcl flow/common/kit.tcl
	$(call logged,$(TOP_DIR)/logs/final_image.log,env QT_QPA_PLATFORM=offscreen VTS='$(TOP_VTS)' \
	  MACROS='$(TOP_MACROS)' EXTRA_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$< PICTURE=$(abspath $@) PICTURE_GRID=0 \
	  PICTURE_WIDTH=800 $(OPENROAD) -exit -no_init -no_splash flow/brc_top/picture.tcl)

clean-top:
	rm -rf $(TOP_DIR)/synth $(TOP_DIR)/keys $(TOP_DIR)/logs $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.v \
	  $(TOP_DIR)/*.txt $(TOP_DIR)/*.toml $(TOP_DIR)/*.vsrc $(TOP_DIR)/*.csv $(TOP_DIR)/*.png $(TOP_DIR)/selftest \
	  $(TOP_FINAL_DIR)
