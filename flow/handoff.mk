#
# Hand-off to chip integration
#

# Everything goes to build/handoff with a manifest of checksums. The text
# views that the sign-off compares under [[rebuilt]] are committed in
# handoff/, and make handoff-views refreshes them from build/handoff.

HANDOFF_WORK := $(BUILD)/handoff.work
HANDOFF_VIEWS := handoff
HANDOFF_LEVELS := brc_lane brc_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_TABLES = python3 flow/handoff/tables.py

# Each timing and extraction session on at most four threads
$(HANDOFF)/%: private THREADS := 4
$(HANDOFF_WORK)/%: private THREADS := 4

# Inputs of each level
brc_lane_DB := $(LANE_FINAL_DIR)/brc_lane.odb
brc_lane_ENV := DESIGN=brc_lane VTS='$(LANE_VTS)' MACROS=
brc_lane_LIBERTY :=
brc_lane_SDC_FILES := $(LANE_SDC_FILES)
brc_lane_SKEW := $(LANE_SKEW)
brc_lane_OFFSETS_BUILT := $(LANE_FINAL_DIR)/brc_lane.offsets.txt

# The top handed off is release 1.2, the released layout after its
# metal-only ECO
brc_top_DB := $(TOP_ECO_FINAL_DIR)/brc_top.odb
brc_top_ENV := DESIGN=brc_top VTS='$(TOP_VTS)' MACROS='$(TOP_MACROS)'
brc_top_LIBERTY = $(LANE_DIR)/views/brc_lane_$(1).lib
brc_top_SDC_FILES := $(TOP_SDC_FILES)
brc_top_SKEW := $(TOP_SKEW)
brc_top_OFFSETS_BUILT := $(TOP_ECO_FINAL_DIR)/brc_top.tree.txt

# Slack that each scheduled offset buys, from the offset check of the routed
# lane and the ECO'd top
HANDOFF_OFFSET_SLACK = $(BUILD)/checks/eco/offsets/$(1).offsets.csv

# Layout, GDS and netlists of each level: the flow's copies, and the netlist
# with supply pins
define handoff_level
$(HANDOFF)/odb/$(1).odb: $($(1)_DB)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/def/$(1).def: $(basename $($(1)_DB)).def
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/gds/$(1).gds: $(basename $($(1)_DB)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/spares/$(1).spares.txt: $(basename $($(1)_DB)).def flow/handoff/tables.py
	$(HANDOFF_TABLES) spares --definition $$< --output $$@

$(HANDOFF)/netlist/$(1).v: $(basename $($(1)_DB)).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/netlist/$(1).pg.v: $($(1)_DB) flow/handoff/export.tcl flow/common/kit.tcl
	$$(call logged,$(HANDOFF_WORK)/logs/$(1).pg.log,env $($(1)_ENV) EXPORT=supply_netlist \
	  INPUT_DB=$($(1)_DB) OUTPUT=$$@ $$(PNR_RUN) flow/handoff/export.tcl)

$(HANDOFF)/timing/$(1).timing.txt: $(call HANDOFF_TIMING_ROWS,$(1)) flow/handoff/tables.py
	$(HANDOFF_TABLES) timing --origin "$($(1)_DB) and its SPEF of each corner" \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --output $$@ $(call HANDOFF_TIMING_ROWS,$(1))

$(HANDOFF)/offsets/$(1).offsets.txt: $(HANDOFF_WORK)/$(1).schedule.tsv $($(1)_OFFSETS_BUILT) \
  $(wildcard $(call HANDOFF_OFFSET_SLACK,$(1))) flow/handoff/tables.py
	$(HANDOFF_TABLES) offsets --schedule $$< --source $($(1)_SKEW) --built $($(1)_OFFSETS_BUILT) \
	  --slack $(call HANDOFF_OFFSET_SLACK,$(1)) --output $$@
endef

HANDOFF_TIMING_ROWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/timing/$(1).$(mode).$(corner).tsv))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Parasitics of each corner, one session each
define handoff_spef
$(HANDOFF)/spef/$(1).$(2).spef: $($(1)_DB) flow/handoff/export.tcl flow/common/kit.tcl
	$$(call logged,$(HANDOFF_WORK)/logs/$(1).$(2).spef.log,env $($(1)_ENV) EXPORT=spef CORNER=$(2) \
	  INPUT_DB=$($(1)_DB) OUTPUT=$$@ $$(PNR_RUN) flow/handoff/export.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_spef,$(level),$(corner)))))

# Port budgets that the sign-off configuration names, by mode
$(HANDOFF_WORK)/%.ports.tsv: signoff/%.toml signoff/%.limits.toml flow/handoff/tables.py
	@mkdir -p $(@D)
	$(HANDOFF_TABLES) ports --config $< --output $@

# Timing of each mode and corner, one session each, with the constraints as
# the session read them
define handoff_timing
$(HANDOFF_WORK)/timing/$(1).$(2).$(3).tsv $(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc &: $($(1)_DB) \
  $(HANDOFF)/spef/$(1).$(3).spef $($(1)_SDC_FILES) $(HANDOFF_WORK)/$(1).ports.tsv $(call $(1)_LIBERTY,$(3)) \
  flow/handoff/timing.tcl flow/common/kit.tcl flow/common/checks.tcl
	@mkdir -p $(HANDOFF_WORK)/timing $(HANDOFF_WORK)/sdc
	$$(call logged,$(HANDOFF_WORK)/logs/$(1).$(2).$(3).timing.log,env $($(1)_ENV) \
	  EXTRA_LIBERTY='$(call $(1)_LIBERTY,$(3))' CORNER=$(3) MODE=$(2) INPUT_DB=$($(1)_DB) \
	  SPEF_FILE=$(HANDOFF)/spef/$(1).$(3).spef SDC_FILE=constraints/$(1).$(2).sdc \
	  PORT_GROUPS=$(HANDOFF_WORK)/$(1).ports.tsv TABLE=$(HANDOFF_WORK)/timing/$(1).$(2).$(3).tsv \
	  SDC_OUTPUT=$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc $$(PNR_RUN) flow/handoff/timing.tcl)

$(HANDOFF)/sdc/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $$< --comment '#' --output $$@ \
	  --origin "constraints/$(1).$(2).sdc, as the timing session of the $(3) corner read it"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# The lane's abstract as the top used it
$(HANDOFF)/lef/brc_lane.lef: $(LANE_DIR)/views/brc_lane.lef flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $< --comment '#' --output $@

$(HANDOFF)/lib/brc_lane_%.lib: $(LANE_DIR)/views/brc_lane_%.lib flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $< --comment '/*' --output $@

# Skew schedules, and each offset as built with the slack that it buys
$(HANDOFF)/schedule/%.skew.tcl: constraints/%.skew.tcl flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $< --comment '#' --output $@

$(HANDOFF_WORK)/%.schedule.tsv: constraints/%.skew.tcl flow/handoff/schedule.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff/schedule.tcl $< > $@

# Supply: IR drop by rail in both sign-offs, loads, bumps and feed points
$(HANDOFF)/power/brc_top.power.txt: $(TOP_ECO_SIGNOFF)/report.json $(TOP_ECO_SIGNOFF)/power/instances.tsv \
  $(LANE_SIGNOFF)/report.json $(TOP_DIR)/bumps.txt signoff/brc_top.shared.toml signoff/brc_top.limits.toml flow/handoff/tables.py
	$(HANDOFF_TABLES) power --top-report $(TOP_ECO_SIGNOFF)/report.json --lane-report $(LANE_SIGNOFF)/report.json \
	  --top-power $(TOP_ECO_SIGNOFF)/power/instances.tsv --limits signoff/brc_top.limits.toml \
	  --config signoff/brc_top.shared.toml --bumps $(TOP_DIR)/bumps.txt --supply 0.7 --output $@

$(HANDOFF)/power/bumps.toml: $(TOP_DIR)/bumps.toml
	@mkdir -p $(@D)
	cp $< $@

# Text views committed in handoff/, by level
HANDOFF_TEXT_brc_lane := lef/brc_lane.lef $(foreach corner,$(HANDOFF_CORNERS),lib/brc_lane_$(corner).lib) \
  schedule/brc_lane.skew.tcl timing/brc_lane.timing.txt spares/brc_lane.spares.txt
HANDOFF_TEXT_brc_top := schedule/brc_top.skew.tcl timing/brc_top.timing.txt spares/brc_top.spares.txt
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_TEXT_$(level) += \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/$(level).$(mode).$(corner).sdc))))
HANDOFF_TEXT := $(HANDOFF_TEXT_brc_lane) $(HANDOFF_TEXT_brc_top)

HANDOFF_FILES := $(HANDOFF_TEXT) \
  $(foreach level,$(HANDOFF_LEVELS),odb/$(level).odb def/$(level).def gds/$(level).gds netlist/$(level).v \
    netlist/$(level).pg.v $(foreach corner,$(HANDOFF_CORNERS),spef/$(level).$(corner).spef) \
    offsets/$(level).offsets.txt) \
  power/brc_top.power.txt power/bumps.toml

# The sign-off compares the committed text views with these
signoff-lane: $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT_brc_lane))
signoff-top-eco: $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT_brc_top))

.PHONY: handoff handoff-text handoff-views

handoff: $(HANDOFF)/MANIFEST.sha256
	@cat $(HANDOFF)/MANIFEST.sha256

handoff-text: $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT))

$(HANDOFF)/MANIFEST.sha256: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > MANIFEST.sha256.new && mv MANIFEST.sha256.new MANIFEST.sha256

# Refresh the committed views from the built ones
handoff-views: handoff-text
	@for file in $(HANDOFF_TEXT); do \
	  mkdir -p $(HANDOFF_VIEWS)/$$(dirname $$file); \
	  cp $(HANDOFF)/$$file $(HANDOFF_VIEWS)/$$file; \
	done
	@echo "handoff-views: $(words $(HANDOFF_TEXT)) views copied into $(HANDOFF_VIEWS)/"
