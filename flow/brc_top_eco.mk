#
# Metal-only ECO of the routed top (release 1.2)
#

# The change's RTL and bench patch applies to a copy of rtl/ and tb/, so that
# the released sources still build the released top.
TOP_ECO_CHANGE := status_clear
TOP_ECO_DIR := $(BUILD)/brc_top_eco
TOP_ECO_PATCH := eco/brc_top/$(TOP_ECO_CHANGE).patch
TOP_ECO_SOURCES := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv))
TOP_ECO_COPY := $(addprefix $(TOP_ECO_DIR)/source/,$(TOP_ECO_SOURCES))
TOP_ECO_RTL := $(addprefix $(TOP_ECO_DIR)/source/,$(TOP_RTL_FILES))
TOP_ECO_NETLIST := $(TOP_ECO_DIR)/synth/brc_top.v

.PHONY: top-eco-source top-eco-synth top-eco-picture clean-top-eco
top-eco-source: $(TOP_ECO_COPY)
top-eco-synth: $(TOP_ECO_NETLIST)

$(TOP_ECO_DIR)/%: private THREADS := $(TOP_THREADS)

$(TOP_ECO_COPY) &: $(TOP_ECO_SOURCES) $(TOP_ECO_PATCH)
	@rm -rf $(TOP_ECO_DIR)/source
	@mkdir -p $(TOP_ECO_DIR)/source
	cp --parents $(TOP_ECO_SOURCES) $(TOP_ECO_DIR)/source
	patch -p1 --no-backup-if-mismatch -d $(TOP_ECO_DIR)/source < $(TOP_ECO_PATCH)

# Synthesis of the patched sources, for the equivalence check and sign-off
$(TOP_ECO_DIR)/keys/synth: $(TOP_ECO_RTL) $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) $(TOP_SETUP) tools/synth.tcl \
  tools/synth.sh flow/common/kit.tcl FORCE
	$(call stage_key,$(TOP_SYNTH_ENV))

$(TOP_ECO_NETLIST) &: $(TOP_ECO_DIR)/keys/synth
	@rm -rf $(TOP_ECO_DIR)/synth
	$(call logged,$(TOP_ECO_DIR)/logs/synth.log,env $(TOP_SYNTH_ENV) EXTRA_LIBERTY=$(TOP_LANE_LIB_slow) \
	  RTL_FILES='$(TOP_ECO_RTL)' PARAMETERS= BLACKBOXES=brc_lane \
	  SYNTH_DIR=$(TOP_ECO_DIR)/synth $(SYNTH_RUN))
	@grep -h '^cells\|^registers\|^area\|^worst slack' $(TOP_ECO_DIR)/synth/results.txt

# The change list on a copy of the released final database. Its cells are
# compared with the start's, and both modes are timed at both corners before
# and after.
TOP_ECO_STAGE_DIR := $(TOP_ECO_DIR)/$(TOP_ECO_CHANGE)
TOP_ECO_FINAL_DIR := $(TOP_ECO_STAGE_DIR)/final
TOP_ECO_CHANGE_LIST := eco/brc_top/$(TOP_ECO_CHANGE).eco

.PHONY: top-eco top-eco-stage top-eco-final top-eco-gds top-eco-lec
top-eco: top-eco-final top-eco-gds top-eco-lec
top-eco-stage: $(TOP_ECO_STAGE_DIR)/eco.odb
top-eco-final: $(TOP_ECO_FINAL_DIR)/brc_top.def
top-eco-gds: $(TOP_ECO_FINAL_DIR)/brc_top.gds
top-eco-lec: $(TOP_ECO_STAGE_DIR)/lec/pass

$(TOP_ECO_STAGE_DIR)/keys/eco: $(TOP_FINAL_DIR)/brc_top.odb $(TOP_ECO_CHANGE_LIST) $(TOP_SDC_FILES) \
  $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast) flow/brc_top/eco.tcl $(ECO_TCL) flow/eco/cells.tcl flow/eco/timing.tcl \
  flow/eco/compare_cells.py $(TOP_STAGE_TCL) FORCE
	$(call stage_key,$(TOP_CORNER_ENV))

$(TOP_ECO_STAGE_DIR)/eco.odb: $(TOP_ECO_STAGE_DIR)/keys/eco
	@mkdir -p $(TOP_ECO_STAGE_DIR)
	cp $(TOP_FINAL_DIR)/brc_top.odb $(TOP_ECO_STAGE_DIR)/start.odb
	$(call logged,$(TOP_ECO_STAGE_DIR)/logs/eco.log,env $(TOP_CORNER_ENV) CHANGE_LIST=$(TOP_ECO_CHANGE_LIST) \
	  INPUT_DB=$(TOP_ECO_STAGE_DIR)/start.odb STAGE_DIR=$(TOP_ECO_STAGE_DIR) $(PNR_RUN) flow/brc_top/eco.tcl)
	$(call eco_checks,$(TOP_ECO_STAGE_DIR),$(TOP_ECO_STAGE_DIR)/start.odb,brc_top,TOP_ECO_ENV)
	@cat $(TOP_ECO_STAGE_DIR)/eco.summary.txt

# The spares used, their wires and the slack through each, by mode and corner
TOP_ECO_SPARES := $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_ECO_STAGE_DIR)/spares.$(mode).$(corner).txt))

.PHONY: top-eco-spares
top-eco-spares: $(TOP_ECO_SPARES)

$(TOP_ECO_STAGE_DIR)/spares.%.txt: $(TOP_ECO_FINAL_DIR)/brc_top.odb $(TOP_ECO_STAGE_DIR)/eco.odb flow/brc_top/eco_spares.tcl \
  $(TOP_SDC_FILES) $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast)
	$(call logged,$(TOP_ECO_STAGE_DIR)/logs/spares.$*.log,env $(TOP_ECO_ENV_$(call second_field,$*)) \
	  CORNER=$(call second_field,$*) MODE=$(call first_field,$*) SDC_FILE=constraints/brc_top.$(call first_field,$*).sdc \
	  INPUT_DB=$(TOP_ECO_FINAL_DIR)/brc_top.odb DONT_USE='$(LAYOUT_DONT_USE)' ECO_NETS=$(TOP_ECO_STAGE_DIR)/eco.nets.txt \
	  SPARES_FILE=$@ $(PNR_RUN) flow/brc_top/eco_spares.tcl)
	@grep '^eco spares:' $(TOP_ECO_STAGE_DIR)/logs/spares.$*.log

# Final layout, netlist, parasitics and reports, as for the released top
TOP_ECO_FINAL := $(foreach suffix,odb def v,$(TOP_ECO_FINAL_DIR)/brc_top.$(suffix))

$(TOP_ECO_STAGE_DIR)/keys/final: $(TOP_ECO_STAGE_DIR)/eco.odb $(TOP_SDC_FILES) $(TOP_SKEW) $(TOP_LANE_LIB_slow) \
  $(TOP_LANE_LIB_fast) flow/brc_top/final.tcl $(TOP_STAGE_TCL) FORCE
	$(call stage_key,$(TOP_CORNER_ENV))

$(TOP_ECO_FINAL) &: $(TOP_ECO_STAGE_DIR)/keys/final
	$(call logged,$(TOP_ECO_STAGE_DIR)/logs/final.log,env $(TOP_CORNER_ENV) INPUT_DB=$(TOP_ECO_STAGE_DIR)/eco.odb \
	  FINAL_DIR=$(TOP_ECO_FINAL_DIR) $(PNR_RUN) flow/brc_top/final.tcl)
	@cat $(TOP_ECO_FINAL_DIR)/brc_top.summary.txt

$(TOP_ECO_STAGE_DIR)/keys/gds: $(TOP_ECO_FINAL_DIR)/brc_top.def $(TOP_LANE_GDS) $(TOP_LANE_LEF) $(TOP_SETUP) \
  flow/brc_top/gds.py FORCE
	$(call stage_key,$(TOP_VTS) $(TOP_MACROS))

$(TOP_ECO_FINAL_DIR)/brc_top.gds: $(TOP_ECO_STAGE_DIR)/keys/gds
	$(call logged,$(TOP_ECO_STAGE_DIR)/logs/gds.log,$(LAYOUT_PYTHON) flow/brc_top/gds.py --platform $(PLATFORM_DIR) \
	  --vts $(TOP_VTS) --def $(TOP_ECO_FINAL_DIR)/brc_top.def --top brc_top --block brc_lane=$(TOP_LANE_GDS) \
	  --block-lef $(TOP_LANE_LEF) --empty $(TOP_MACROS) --output $@)
	@grep '^gds:' $(TOP_ECO_STAGE_DIR)/logs/gds.log

# Equivalence of the ECO'd netlist with the patched sources, with the
# settings of the lane's proof. The lanes and memories are compared at their
# pins, by their slow views.
TOP_ECO_LEC_RTL := $(filter-out %/brc_lane.sv,$(TOP_ECO_RTL))
TOP_ECO_LEC_LIBERTY = $$(cat $(TOP_ECO_STAGE_DIR)/lec/netlist/liberty.txt) $(abspath $(TOP_LANE_LIB_slow)) \
  $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TOP_ECO_LEC_CLOCKS := core_clk scan_clk $(foreach lane,0 1 2 3 4 5 6 7,adc_clk$(lane))

$(TOP_ECO_STAGE_DIR)/keys/lec: $(TOP_ECO_FINAL_DIR)/brc_top.odb $(TOP_ECO_NETLIST) $(TOP_ECO_RTL) $(TOP_LANE_LIB_slow) \
  flow/common/lec_netlist.tcl tools/lec.sh FORCE
	$(call stage_key,$(TOP_VTS) $(TOP_MACROS))

$(TOP_ECO_STAGE_DIR)/lec/pass: $(TOP_ECO_STAGE_DIR)/keys/lec
	@rm -f $@
	$(call logged,$(TOP_ECO_STAGE_DIR)/logs/lec_netlist.log,env VTS='$(TOP_VTS)' \
	  INPUT_DB=$(TOP_ECO_FINAL_DIR)/brc_top.odb SCAN_OUT_PORT=scan_out \
	  OUTPUT_NETLIST=$(TOP_ECO_STAGE_DIR)/lec/netlist/brc_top.v $(PNR_RUN) flow/common/lec_netlist.tcl)
	$(call logged,$(TOP_ECO_STAGE_DIR)/logs/lec.log,$(LEC_RUN) $(TOP_ECO_DIR) $(TOP_ECO_CHANGE)/lec brc_top \
	  $(TOP_ECO_CHANGE)/lec/netlist/brc_top.v synth/stages $(TOP_THREADS) '$(TOP_ECO_LEC_CLOCKS)' \
	  'scan_en=0 scan_mode=0' 'scan_out' "$(TOP_ECO_LEC_LIBERTY)" $(TOP_ECO_LEC_RTL))
	@cat $(TOP_ECO_STAGE_DIR)/logs/lec.log
	@touch $@

# The stage and the proof seen to fail: the change list on the ECO'd
# database, whose pins it finds rewired already, and the released netlist
# against the patched sources
TOP_ECO_REJECTED := $(TOP_ECO_DIR)/rejected

.PHONY: top-eco-rejected
top-eco-rejected: $(TOP_ECO_REJECTED)/pass

$(TOP_ECO_REJECTED)/pass: $(TOP_ECO_STAGE_DIR)/eco.odb $(TOP_ECO_STAGE_DIR)/lec/pass $(TOP_FINAL_DIR)/brc_top.odb \
  $(TOP_ECO_CHANGE_LIST) flow/brc_top/eco.tcl $(ECO_TCL) flow/common/lec_netlist.tcl tools/lec.sh
	@rm -rf $(TOP_ECO_REJECTED)
	@mkdir -p $(TOP_ECO_REJECTED)/stage
	@if env $(TOP_CORNER_ENV) CHANGE_LIST=$(TOP_ECO_CHANGE_LIST) INPUT_DB=$(TOP_ECO_STAGE_DIR)/eco.odb \
	    STAGE_DIR=$(TOP_ECO_REJECTED)/stage $(PNR_RUN) flow/brc_top/eco.tcl > $(TOP_ECO_REJECTED)/stage.log 2>&1; then \
	  echo "eco: the stage took $(TOP_ECO_CHANGE_LIST) on the database that it made"; exit 1; \
	fi
	@test ! -e $(TOP_ECO_REJECTED)/stage/eco.odb
	@echo "eco: the stage refuses the list on the ECO'd database as it should: \
	  $$(grep -o 'change list: .*' $(TOP_ECO_REJECTED)/stage.log | head -1)"
	$(call logged,$(TOP_ECO_REJECTED)/logs/lec_netlist.log,env VTS='$(TOP_VTS)' \
	  INPUT_DB=$(TOP_FINAL_DIR)/brc_top.odb SCAN_OUT_PORT=scan_out \
	  OUTPUT_NETLIST=$(TOP_ECO_DIR)/rejected/lec/netlist/brc_top.v $(PNR_RUN) flow/common/lec_netlist.tcl)
	@if $(LEC_RUN) $(TOP_ECO_DIR) rejected/lec brc_top rejected/lec/netlist/brc_top.v synth/stages $(TOP_THREADS) \
	    '$(TOP_ECO_LEC_CLOCKS)' 'scan_en=0 scan_mode=0' 'scan_out' "$(TOP_ECO_LEC_LIBERTY)" $(TOP_ECO_LEC_RTL) \
	    > $(TOP_ECO_REJECTED)/lec.log 2>&1; then \
	  echo "eco: equivalence passed the released top against the patched sources"; exit 1; \
	else \
	  echo "eco: equivalence fails as it should: $$(grep -o 'Verdict: [^(]*' $(TOP_ECO_REJECTED)/lec.log)"; \
	fi
	@touch $@

# Static IR drop of the ECO'd top, as for the released top
$(TOP_ECO_STAGE_DIR)/keys/ir_routed: $(TOP_ECO_FINAL_DIR)/brc_top.odb $(LANE_SIGNOFF)/report.json \
  signoff/brc_top.shared.toml $(TOP_SDC_FILES) $(TOP_LANE_LIB_typical) flow/brc_top/ir.tcl $(TOP_SETUP) $(COMMON_TCL) FORCE
	$(call stage_key,$(TOP_ENV))

.PHONY: top-eco-ir-routed
top-eco-ir-routed: $(TOP_ECO_STAGE_DIR)/ir_routed.summary.txt

$(TOP_ECO_STAGE_DIR)/ir_routed.summary.txt: $(TOP_ECO_STAGE_DIR)/keys/ir_routed
	$(call logged,$(TOP_ECO_STAGE_DIR)/logs/ir_routed.log,env $(TOP_ENV) CORNER=typical \
	  EXTRA_LIBERTY=$(TOP_LANE_LIB_typical) INPUT_DB=$(TOP_ECO_FINAL_DIR)/brc_top.odb NETLIST= \
	  STAGE_DIR=$(TOP_ECO_STAGE_DIR) IR_PREFIX=ir_routed MACRO_LOADS=added LANE_POWER_FILE=$(LANE_SIGNOFF)/report.json \
	  BUMPS=signoff/brc_top.shared.toml $(PNR_RUN) flow/brc_top/ir.tcl)
	@cat $@
	python3 checks/ir_limit.py --limit 2.5 --lane-limit 3.0 --lane-report $(LANE_SIGNOFF)/report.json $@

# Sign-off of the ECO'd top, its configuration holding the top's limits and
# the change's frozen table
TOP_ECO_SIGNOFF := $(BUILD)/top_eco_signoff/full

.PHONY: signoff-top-eco
signoff-top-eco: top-eco top-eco-spares top-eco-rejected top-eco-picture top-eco-source
	signoff run signoff/brc_top_eco.toml -j $(SIGNOFF_JOBS) --out $(TOP_ECO_SIGNOFF)

# Picture of the nets that the change rewired, from the list that the ECO
# stage writes
TOP_ECO_PICTURE := $(TOP_ECO_DIR)/$(TOP_ECO_CHANGE)/final/brc_top.eco.png
top-eco-picture: $(TOP_ECO_PICTURE)

$(TOP_ECO_PICTURE): $(TOP_ECO_DIR)/$(TOP_ECO_CHANGE)/final/brc_top.def $(TOP_ECO_DIR)/$(TOP_ECO_CHANGE)/eco.nets.txt \
  $(TOP_LANE_LEF) flow/brc_top/eco_picture.tcl flow/common/kit.tcl
	$(call logged,$(TOP_ECO_DIR)/$(TOP_ECO_CHANGE)/logs/eco_picture.log,env QT_QPA_PLATFORM=offscreen \
	  VTS='$(TOP_VTS)' MACROS='$(TOP_MACROS)' EXTRA_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$< PICTURE_NETS=$(word 2,$^) \
	  PICTURE=$(abspath $@) PICTURE_WIDTH=1200 $(OPENROAD) -gui -exit -no_init -no_splash flow/brc_top/eco_picture.tcl)
	@grep '^eco picture:' $(TOP_ECO_DIR)/$(TOP_ECO_CHANGE)/logs/eco_picture.log

clean-top-eco:
	rm -rf $(TOP_ECO_DIR)

#
# Sources of the 1.25 GHz grade
#

# Release 1.2's patched copy with the grade's own patches, for the grade's
# builds, which read it and make none of it. The top's synthesis stays
# release 1.2's, so the patches may touch only the lane's files; the lane
# itself enters the top's synthesis as a black box.
GRADE_SOURCE_DIR := $(BUILD)/source_1g25
GRADE_PATCHES := $(sort $(wildcard grades/1g25/*.patch))
GRADE_SOURCE_COPY := $(addprefix $(GRADE_SOURCE_DIR)/,$(TOP_ECO_SOURCES))

.PHONY: grade-source
grade-source: $(GRADE_SOURCE_COPY)

$(GRADE_SOURCE_COPY) &: $(TOP_ECO_COPY) $(GRADE_PATCHES)
	@rm -rf $(GRADE_SOURCE_DIR)
	@mkdir -p $(GRADE_SOURCE_DIR)
	cd $(TOP_ECO_DIR)/source && cp --parents $(TOP_ECO_SOURCES) $(abspath $(GRADE_SOURCE_DIR))
	for patch in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCE_DIR) < $$patch || exit 1; done
	@for file in $(TOP_RTL_FILES); do \
	  if [ "$$file" != rtl/brc_lane.sv ] && ! cmp -s $(TOP_ECO_DIR)/source/$$file $(GRADE_SOURCE_DIR)/$$file; then \
	    echo "grade-source: the grade's patches change the top's own $$file"; exit 1; \
	  fi; \
	done
