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
TOP_ECO_RTL := $(addprefix $(TOP_ECO_DIR)/source/,$(TOP_RTL))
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
