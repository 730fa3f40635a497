#
# Top
#

TOP_DIR := $(BUILD)/brc_top
TOP_RTL := rtl/brc_pkg.sv rtl/brc_top.sv rtl/brc_cfg.sv rtl/brc_status.sv rtl/brc_coef_loader.sv \
  rtl/brc_coef_ram.sv rtl/brc_align.sv rtl/brc_skew_ram.sv rtl/brc_corr.sv rtl/brc_corr_ram.sv \
  rtl/brc_trim_loop.sv rtl/brc_clock_mux.sv rtl/brc_clock_gate.sv rtl/brc_reset_sync.sv rtl/brc_sincos.sv \
  rtl/brc_lane.sv
TOP_SDC := constraints/brc_top.flow.sdc
TOP_SDC_FILES := $(wildcard constraints/brc_top*.sdc)
TOP_VTS := $(LANE_VTS)
TOP_MACROS := fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32
TOP_THREADS := 4

# The lane enters as its placed views
TOP_LANE_LEF := $(LANE_DIR)/views/brc_lane.lef
TOP_LANE_LIB_slow := $(LANE_DIR)/views/brc_lane_slow.lib
TOP_LANE_LIB_typical := $(LANE_DIR)/views/brc_lane_typical.lib

TOP_ENV = DESIGN=brc_top VTS='$(TOP_VTS)' MACROS='$(TOP_MACROS)' EXTRA_LEF=$(TOP_LANE_LEF) \
  SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS)

TOP_NETLIST := $(TOP_DIR)/synth/brc_top.v

.PHONY: top top-synth top-floorplan top-place top-lane-power top-ir top-image clean-top
top: top-place top-ir top-image
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-lane-power: $(TOP_DIR)/lane_power.txt
top-ir: $(TOP_DIR)/ir.summary.txt
top-image: $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png

# The top's layout runs take their own thread count, which its lane
# prerequisites do not inherit
$(TOP_DIR)/%: private THREADS := $(TOP_THREADS)

# Synthesis, the lane a black box with its slow view
$(TOP_DIR)/keys/synth: $(TOP_RTL) $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) tools/synth.tcl tools/synth.sh \
  flow/common/kit.tcl FORCE
	$(call stage_key,$(TOP_ENV) $(SYNTH_DONT_USE))

$(TOP_NETLIST) &: $(TOP_DIR)/keys/synth
	@rm -rf $(TOP_DIR)/synth
	$(call logged,$(TOP_DIR)/logs/synth.log,env $(TOP_ENV) EXTRA_LIBERTY=$(TOP_LANE_LIB_slow) \
	  RTL_FILES='$(TOP_RTL)' PARAMETERS= BLACKBOXES=brc_lane DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_DIR=$(TOP_DIR)/synth $(SYNTH_RUN))
	@grep -h '^cells\|^registers\|^area\|^worst slack' $(TOP_DIR)/synth/results.txt

# Floorplan with lanes, macros, pins, taps, grid, bumps and scan flops
TOP_FLOORPLAN_TCL := flow/brc_top/floorplan.tcl flow/brc_top/pdn.tcl flow/brc_top/bumps.tcl $(COMMON_TCL)

$(TOP_DIR)/keys/floorplan: $(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_LANE_LEF) $(TOP_LANE_LIB_slow) $(TOP_FLOORPLAN_TCL) FORCE
	$(call stage_key,$(TOP_ENV) $(LAYOUT_DONT_USE))

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def $(TOP_DIR)/bumps.txt $(TOP_DIR)/bumps.toml &: $(TOP_DIR)/keys/floorplan
	$(call logged,$(TOP_DIR)/logs/floorplan.log,env $(TOP_ENV) CORNER=slow EXTRA_LIBERTY=$(TOP_LANE_LIB_slow) \
	  INPUT_DB= NETLIST=$(TOP_NETLIST) DONT_USE='$(LAYOUT_DONT_USE)' STAGE_DIR=$(TOP_DIR) \
	  $(PNR_RUN) flow/brc_top/floorplan.tcl)
	@grep -h '^floorplan:\|^bumps:\|^scan swap:' $(TOP_DIR)/logs/floorplan.log

# Placement, repair, scan chains and timing at the slow corner
$(TOP_DIR)/keys/place: $(TOP_DIR)/floorplan.odb $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) flow/brc_top/place.tcl \
  $(COMMON_TCL) FORCE
	$(call stage_key,$(TOP_ENV) $(LAYOUT_DONT_USE))

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def $(TOP_DIR)/place.v &: $(TOP_DIR)/keys/place
	$(call logged,$(TOP_DIR)/logs/place.log,env $(TOP_ENV) CORNER=slow EXTRA_LIBERTY=$(TOP_LANE_LIB_slow) \
	  INPUT_DB=$(TOP_DIR)/floorplan.odb NETLIST= DONT_USE='$(LAYOUT_DONT_USE)' STAGE_DIR=$(TOP_DIR) \
	  $(PNR_RUN) flow/brc_top/place.tcl)
	@cat $(TOP_DIR)/place.summary.txt $(TOP_DIR)/place.cells.txt

# Power of one placed lane at the typical corner, drawn by each lane in the
# top's IR run
$(TOP_DIR)/keys/lane_power: $(LANE_DIR)/place.odb $(LANE_SDC_FILES) flow/brc_top/lane_power.tcl \
  $(COMMON_TCL) FORCE
	$(call stage_key,$(LANE_ENV))

$(TOP_DIR)/lane_power.txt: $(TOP_DIR)/keys/lane_power
	$(call logged,$(TOP_DIR)/logs/lane_power.log,env $(LANE_ENV) CORNER=typical \
	  INPUT_DB=$(LANE_DIR)/place.odb NETLIST= DONT_USE='$(LAYOUT_DONT_USE)' \
	  POWER_REPORT=$(TOP_DIR)/lane_power.report.txt POWER_FILE=$@ $(PNR_RUN) flow/brc_top/lane_power.tcl)
	@cat $@

# Static IR drop of the placed top at the typical corner, fed at the bumps
$(TOP_DIR)/keys/ir: $(TOP_DIR)/place.odb $(TOP_DIR)/bumps.txt $(TOP_DIR)/lane_power.txt $(TOP_SDC_FILES) \
  $(TOP_LANE_LIB_typical) flow/brc_top/ir.tcl $(COMMON_TCL) FORCE
	$(call stage_key,$(TOP_ENV))

$(TOP_DIR)/ir.summary.txt: $(TOP_DIR)/keys/ir
	$(call logged,$(TOP_DIR)/logs/ir.log,env $(TOP_ENV) CORNER=typical EXTRA_LIBERTY=$(TOP_LANE_LIB_typical) \
	  INPUT_DB=$(TOP_DIR)/place.odb NETLIST= DONT_USE='$(LAYOUT_DONT_USE)' STAGE_DIR=$(TOP_DIR) \
	  LANE_POWER_FILE=$(TOP_DIR)/lane_power.txt BUMPS=$(TOP_DIR)/bumps.txt $(PNR_RUN) flow/brc_top/ir.tcl)
	@cat $@

# Pictures of the floorplan with its grid and of the placed top
$(TOP_DIR)/floorplan.png: $(TOP_DIR)/floorplan.def $(TOP_LANE_LEF) flow/brc_top/picture.tcl flow/common/kit.tcl
	$(call logged,$(TOP_DIR)/logs/floorplan_image.log,env QT_QPA_PLATFORM=offscreen VTS='$(TOP_VTS)' \
	  MACROS='$(TOP_MACROS)' EXTRA_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$< PICTURE=$(abspath $@) PICTURE_GRID=1 \
	  $(OPENROAD) -exit -no_init -no_splash flow/brc_top/picture.tcl)

$(TOP_DIR)/place.png: $(TOP_DIR)/place.def $(TOP_LANE_LEF) flow/brc_top/picture.tcl flow/common/kit.tcl
	$(call logged,$(TOP_DIR)/logs/place_image.log,env QT_QPA_PLATFORM=offscreen VTS='$(TOP_VTS)' \
	  MACROS='$(TOP_MACROS)' EXTRA_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$< PICTURE=$(abspath $@) PICTURE_GRID=0 \
	  $(OPENROAD) -exit -no_init -no_splash flow/brc_top/picture.tcl)

clean-top:
	rm -rf $(TOP_DIR)/synth $(TOP_DIR)/keys $(TOP_DIR)/logs $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.v \
	  $(TOP_DIR)/*.txt $(TOP_DIR)/*.toml $(TOP_DIR)/*.vsrc $(TOP_DIR)/*.csv $(TOP_DIR)/*.png
