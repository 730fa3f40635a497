#
# Hand-off to chip integration
#

# Everything goes to build/handoff with a manifest of checksums. The text
# views that the sign-off compares under [[rebuilt]] are committed in
# handoff/, and make handoff-views refreshes them from build/handoff. A
# faster grade has the same files in a folder of its own on both sides, such
# as build/handoff/1g25 and handoff/1g25, with a manifest of its own.

HANDOFF_WORK := $(BUILD)/handoff.work
HANDOFF_VIEWS := handoff
HANDOFF_LEVELS := brc_lane brc_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_TABLES = python3 flow/handoff/tables.py

# Faster grades that make handoff carries beside the standard grade, each
# from its layout as make GRADE=... left it, which make handoff does not
# rebuild. With GRADE set, make handoff carries that grade alone.
HANDOFF_GRADES ?= 1g25
HANDOFF_GRADES_DONE := $(if $(GRADE),$(GRADE),$(HANDOFF_GRADES))

# The port budgets count from the register that the reference file names for
# each clock, mode and corner, which may lie this far from the mean clock
# arrival (flow/handoff/timing.tcl)
HANDOFF_REFERENCE_GAP_PS := 0.5

# Each timing and extraction session on at most four threads
$(HANDOFF)/%: private THREADS := 4
$(HANDOFF_WORK)/%: private THREADS := 4

# Inputs of each level of the standard grade
ifeq ($(GRADE),)
brc_lane_DB := $(LANE_FINAL_DIR)/brc_lane.odb
brc_lane_ENV := DESIGN=brc_lane VTS='$(LANE_VTS)' MACROS=
brc_lane_LIBERTY :=
brc_lane_SDC_FILES := $(LANE_SDC_FILES)
brc_lane_SKEW := $(LANE_SKEW)
brc_lane_OFFSETS_BUILT := $(LANE_FINAL_DIR)/brc_lane.offsets.txt

brc_top_DB := $(TOP_FINAL_DIR)/brc_top.odb
brc_top_ENV := DESIGN=brc_top VTS='$(TOP_VTS)' MACROS='$(TOP_MACROS)'
brc_top_LIBERTY = $(LANE_DIR)/views/brc_lane_$(1).lib
brc_top_SDC_FILES := $(TOP_SDC_FILES)
brc_top_SKEW := $(TOP_SKEW)
brc_top_OFFSETS_BUILT := $(TOP_FINAL_DIR)/brc_top.tree.txt

# Slack that each scheduled offset buys, from the offset check of the routed
# lane and top
HANDOFF_OFFSET_SLACK = $(BUILD)/checks/offsets/$(1).offsets.csv

# Where each level's files go, and what its sessions read
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_LEVEL := $(level)))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_OUT := $(HANDOFF)))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_WORK := $(HANDOFF_WORK)))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_CONSTRAINTS := constraints))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_REFERENCES := flow/handoff/references.tsv))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_OFFSET_SLACK := $(call HANDOFF_OFFSET_SLACK,$(level))))
brc_lane_CONFIG := signoff/brc_lane.toml signoff/brc_lane.limits.toml
brc_top_CONFIG := signoff/brc_top.toml signoff/brc_top.limits.toml
endif

# A value of a level's setup file in a faster grade
grade_setup_value = $(shell env GRADE=$(1) tclsh flow/common/setup_value.tcl $(2) $(3))$(if \
  $(filter-out 0,$(.SHELLSTATUS)),$(error $(2) gives no $(3) in grade $(1)))

# Inputs of each level of a faster grade, from the grade's own folders,
# constraints, settings and sign-off configurations. The slack that each
# scheduled offset buys comes from the offset check of the grade's routed
# lane and top, by default as build/checks/GRADE/offsets/LEVEL.offsets.csv.
# Another folder is given as, for example,
# HANDOFF_OFFSETS_1g25=build/checks2/1g25/offsets.
define handoff_grade
HANDOFF_OFFSETS_$(1) ?= $(BUILD)/checks/$(1)/offsets

brc_lane_$(1)_DB := $(BUILD)/brc_lane_$(1)/final/brc_lane.odb
brc_lane_$(1)_ENV := DESIGN=brc_lane VTS='$(call grade_setup_value,$(1),$(LANE_SETUP),vts)' MACROS=
brc_lane_$(1)_LIBERTY :=
brc_lane_$(1)_SDC_FILES := $(wildcard constraints/$(1)/brc_lane*.sdc)
brc_lane_$(1)_SKEW := constraints/$(1)/brc_lane.skew.tcl
brc_lane_$(1)_OFFSETS_BUILT := $(BUILD)/brc_lane_$(1)/final/brc_lane.offsets.txt
brc_lane_$(1)_CONFIG := signoff/brc_lane_$(1).toml signoff/brc_lane.limits.toml

brc_top_$(1)_DB := $(BUILD)/brc_top_$(1)/final/brc_top.odb
brc_top_$(1)_ENV := DESIGN=brc_top VTS='$(call grade_setup_value,$(1),$(TOP_SETUP),vts)' \
  MACROS='$(call grade_setup_value,$(1),$(TOP_SETUP),macros)'
brc_top_$(1)_LIBERTY = $(BUILD)/brc_lane_$(1)/views/brc_lane_$$(1).lib
brc_top_$(1)_SDC_FILES := $(wildcard constraints/$(1)/brc_top*.sdc)
brc_top_$(1)_SKEW := constraints/$(1)/brc_top.skew.tcl
brc_top_$(1)_OFFSETS_BUILT := $(BUILD)/brc_top_$(1)/final/brc_top.tree.txt
brc_top_$(1)_CONFIG := signoff/brc_top_$(1).toml signoff/brc_top.limits.toml signoff/brc_top.shared.toml

$(foreach level,$(HANDOFF_LEVELS),
$(level)_$(1)_LEVEL := $(level)
$(level)_$(1)_OUT := $(HANDOFF)/$(1)
$(level)_$(1)_WORK := $(HANDOFF_WORK)/$(1)
$(level)_$(1)_CONSTRAINTS := constraints/$(1)
$(level)_$(1)_REFERENCES := flow/handoff/references_$(1).tsv
$(level)_$(1)_OFFSET_SLACK := $$(HANDOFF_OFFSETS_$(1))/$(level).offsets.csv
)
endef
$(foreach grade,$(HANDOFF_GRADES_DONE),$(eval $(call handoff_grade,$(grade))))

# The levels handed off, each by the name of its inputs
HANDOFF_UNITS := $(if $(GRADE),,$(HANDOFF_LEVELS)) \
  $(foreach grade,$(HANDOFF_GRADES_DONE),$(addsuffix _$(grade),$(HANDOFF_LEVELS)))

# Layout, GDS and netlists of each level: the flow's copies, and the netlist
# with supply pins
define handoff_level
$($(1)_OUT)/odb/$($(1)_LEVEL).odb: $($(1)_DB)
	@mkdir -p $$(@D)
	cp $$< $$@

$($(1)_OUT)/def/$($(1)_LEVEL).def: $(basename $($(1)_DB)).def
	@mkdir -p $$(@D)
	cp $$< $$@

$($(1)_OUT)/gds/$($(1)_LEVEL).gds: $(basename $($(1)_DB)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$($(1)_OUT)/spares/$($(1)_LEVEL).spares.txt: $(basename $($(1)_DB)).def flow/handoff/tables.py
	$(HANDOFF_TABLES) spares --definition $$< --output $$@

$($(1)_OUT)/netlist/$($(1)_LEVEL).v: $(basename $($(1)_DB)).v
	@mkdir -p $$(@D)
	cp $$< $$@

$($(1)_OUT)/netlist/$($(1)_LEVEL).pg.v: $($(1)_DB) flow/handoff/export.tcl flow/common/kit.tcl
	$$(call logged,$($(1)_WORK)/logs/$($(1)_LEVEL).pg.log,env $($(1)_ENV) EXPORT=supply_netlist \
	  INPUT_DB=$($(1)_DB) OUTPUT=$$@ $$(PNR_RUN) flow/handoff/export.tcl)

$($(1)_OUT)/timing/$($(1)_LEVEL).timing.txt: $(call HANDOFF_TIMING_ROWS,$(1)) flow/handoff/tables.py
	$(HANDOFF_TABLES) timing --origin "$($(1)_DB) and its SPEF of each corner" \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --output $$@ $(call HANDOFF_TIMING_ROWS,$(1))

$($(1)_OUT)/offsets/$($(1)_LEVEL).offsets.txt: $($(1)_WORK)/$($(1)_LEVEL).schedule.tsv $($(1)_OFFSETS_BUILT) \
  $(wildcard $($(1)_OFFSET_SLACK)) flow/handoff/tables.py
	$(HANDOFF_TABLES) offsets --schedule $$< --source $($(1)_SKEW) --built $($(1)_OFFSETS_BUILT) \
	  --slack $($(1)_OFFSET_SLACK) --output $$@
endef

HANDOFF_TIMING_ROWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $($(1)_WORK)/timing/$($(1)_LEVEL).$(mode).$(corner).tsv))

$(foreach unit,$(HANDOFF_UNITS),$(eval $(call handoff_level,$(unit))))

# Parasitics of each corner, one session each
define handoff_spef
$($(1)_OUT)/spef/$($(1)_LEVEL).$(2).spef: $($(1)_DB) flow/handoff/export.tcl flow/common/kit.tcl
	$$(call logged,$($(1)_WORK)/logs/$($(1)_LEVEL).$(2).spef.log,env $($(1)_ENV) EXPORT=spef CORNER=$(2) \
	  INPUT_DB=$($(1)_DB) OUTPUT=$$@ $$(PNR_RUN) flow/handoff/export.tcl)
endef
$(foreach unit,$(HANDOFF_UNITS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_spef,$(unit),$(corner)))))

# Port budgets that the sign-off configuration names, by mode
define handoff_ports
$($(1)_WORK)/$($(1)_LEVEL).ports.tsv: $($(1)_CONFIG) flow/handoff/tables.py
	@mkdir -p $$(@D)
	$(HANDOFF_TABLES) ports --config $(firstword $($(1)_CONFIG)) --output $$@
endef
$(foreach unit,$(HANDOFF_UNITS),$(eval $(call handoff_ports,$(unit))))

# Timing of each mode and corner, one session each, with the constraints as
# the session read them and the reference registers that it took
define handoff_timing
$($(1)_WORK)/timing/$($(1)_LEVEL).$(2).$(3).tsv $($(1)_WORK)/sdc/$($(1)_LEVEL).$(2).$(3).sdc &: $($(1)_DB) \
  $($(1)_OUT)/spef/$($(1)_LEVEL).$(3).spef $($(1)_SDC_FILES) $($(1)_WORK)/$($(1)_LEVEL).ports.tsv \
  $(call $(1)_LIBERTY,$(3)) $($(1)_REFERENCES) flow/handoff/timing.tcl flow/handoff/references.tcl \
  flow/common/kit.tcl flow/common/checks.tcl
	@mkdir -p $($(1)_WORK)/timing $($(1)_WORK)/sdc
	$$(call logged,$($(1)_WORK)/logs/$($(1)_LEVEL).$(2).$(3).timing.log,env $($(1)_ENV) \
	  EXTRA_LIBERTY='$(call $(1)_LIBERTY,$(3))' CORNER=$(3) MODE=$(2) INPUT_DB=$($(1)_DB) \
	  SPEF_FILE=$($(1)_OUT)/spef/$($(1)_LEVEL).$(3).spef SDC_FILE=$($(1)_CONSTRAINTS)/$($(1)_LEVEL).$(2).sdc \
	  PORT_GROUPS=$($(1)_WORK)/$($(1)_LEVEL).ports.tsv TABLE=$($(1)_WORK)/timing/$($(1)_LEVEL).$(2).$(3).tsv \
	  SDC_OUTPUT=$($(1)_WORK)/sdc/$($(1)_LEVEL).$(2).$(3).sdc REFERENCE_FILE=$($(1)_REFERENCES) \
	  REFERENCE_GAP_PS=$(HANDOFF_REFERENCE_GAP_PS) \
	  REFERENCE_OUTPUT=$($(1)_WORK)/references/$($(1)_LEVEL).$(2).$(3).tsv $$(PNR_RUN) flow/handoff/timing.tcl)

$($(1)_OUT)/sdc/$($(1)_LEVEL).$(2).$(3).sdc: $($(1)_WORK)/sdc/$($(1)_LEVEL).$(2).$(3).sdc flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $$< --comment '#' --output $$@ \
	  --origin "$($(1)_CONSTRAINTS)/$($(1)_LEVEL).$(2).sdc, as the timing session of the $(3) corner read it"

# The same session with no reference file, which takes the register nearest
# the mean arrival, for make handoff-references
$($(1)_WORK)/nearest/$($(1)_LEVEL).$(2).$(3).tsv: $($(1)_DB) $($(1)_OUT)/spef/$($(1)_LEVEL).$(3).spef \
  $($(1)_SDC_FILES) $(call $(1)_LIBERTY,$(3)) flow/handoff/timing.tcl flow/handoff/references.tcl \
  flow/common/kit.tcl flow/common/checks.tcl
	$$(call logged,$($(1)_WORK)/logs/$($(1)_LEVEL).$(2).$(3).nearest.log,env $($(1)_ENV) \
	  EXTRA_LIBERTY='$(call $(1)_LIBERTY,$(3))' CORNER=$(3) MODE=$(2) INPUT_DB=$($(1)_DB) \
	  SPEF_FILE=$($(1)_OUT)/spef/$($(1)_LEVEL).$(3).spef SDC_FILE=$($(1)_CONSTRAINTS)/$($(1)_LEVEL).$(2).sdc \
	  PORT_GROUPS= TABLE= SDC_OUTPUT= REFERENCE_FILE= REFERENCE_GAP_PS=$(HANDOFF_REFERENCE_GAP_PS) \
	  REFERENCE_OUTPUT=$$@ $$(PNR_RUN) flow/handoff/timing.tcl)
endef
$(foreach unit,$(HANDOFF_UNITS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,$(unit),$(mode),$(corner))))))

# Skew schedules, and each offset as built with the slack that it buys. A
# grade's schedule rows come from constraints/GRADE/ by the same pattern.
$(HANDOFF_WORK)/%.schedule.tsv: constraints/%.skew.tcl flow/handoff/schedule.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff/schedule.tcl $< > $@

# The standard grade's lane views, schedules, supply and the sign-off's
# prerequisites
ifeq ($(GRADE),)
# The lane's abstract as the top used it
$(HANDOFF)/lef/brc_lane.lef: $(LANE_DIR)/views/brc_lane.lef flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $< --comment '#' --output $@

$(HANDOFF)/lib/brc_lane_%.lib: $(LANE_DIR)/views/brc_lane_%.lib flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $< --comment '/*' --output $@

$(HANDOFF)/schedule/%.skew.tcl: constraints/%.skew.tcl flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $< --comment '#' --output $@

# Supply: IR drop by rail in both sign-offs, loads, bumps and feed points
$(HANDOFF)/power/brc_top.power.txt: $(TOP_SIGNOFF)/report.json $(TOP_SIGNOFF)/power/instances.tsv \
  $(LANE_SIGNOFF)/report.json $(TOP_DIR)/bumps.txt signoff/brc_top.shared.toml signoff/brc_top.limits.toml flow/handoff/tables.py
	$(HANDOFF_TABLES) power --top-report $(TOP_SIGNOFF)/report.json --lane-report $(LANE_SIGNOFF)/report.json \
	  --top-power $(TOP_SIGNOFF)/power/instances.tsv --limits signoff/brc_top.limits.toml \
	  --config signoff/brc_top.shared.toml --bumps $(TOP_DIR)/bumps.txt --supply 0.7 --output $@

$(HANDOFF)/power/bumps.toml: $(TOP_DIR)/bumps.toml
	@mkdir -p $(@D)
	cp $< $@
endif

# The same of a faster grade, from its lane's views, its own schedules and
# its own sign-off runs
define handoff_grade_views
$(HANDOFF)/$(1)/lef/brc_lane.lef: $(BUILD)/brc_lane_$(1)/views/brc_lane.lef flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $$< --comment '#' --output $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/lib/brc_lane_$(corner).lib: $(BUILD)/brc_lane_$(1)/views/brc_lane_$(corner).lib flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $$< --comment '/*' --output $$@
)
$(foreach level,$(HANDOFF_LEVELS),
$(HANDOFF)/$(1)/schedule/$(level).skew.tcl: constraints/$(1)/$(level).skew.tcl flow/handoff/tables.py
	$(HANDOFF_TABLES) stamp --source $$< --comment '#' --output $$@
)

$(HANDOFF)/$(1)/power/brc_top.power.txt: $(BUILD)/top_signoff_$(1)/full/report.json \
  $(BUILD)/top_signoff_$(1)/full/power/instances.tsv $(BUILD)/lane_signoff_$(1)/full/report.json \
  $(BUILD)/brc_top_$(1)/bumps.txt signoff/brc_top.shared.toml signoff/brc_top.limits.toml flow/handoff/tables.py
	$(HANDOFF_TABLES) power --top-report $(BUILD)/top_signoff_$(1)/full/report.json \
	  --lane-report $(BUILD)/lane_signoff_$(1)/full/report.json \
	  --top-power $(BUILD)/top_signoff_$(1)/full/power/instances.tsv --limits signoff/brc_top.limits.toml \
	  --config signoff/brc_top.shared.toml --bumps $(BUILD)/brc_top_$(1)/bumps.txt --supply 0.7 --output $$@

$(HANDOFF)/$(1)/power/bumps.toml: $(BUILD)/brc_top_$(1)/bumps.toml
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach grade,$(HANDOFF_GRADES_DONE),$(eval $(call handoff_grade_views,$(grade))))

# Text views committed in handoff/, by level, and every file of a grade's
# hand-off, each named from the grade's folder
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

# The folders handed off, the standard grade's and each grade's
HANDOFF_FOLDERS := $(if $(GRADE),,$(HANDOFF)) $(addprefix $(HANDOFF)/,$(HANDOFF_GRADES_DONE))

# The sign-off compares the committed text views with these
ifeq ($(GRADE),)
signoff-lane: $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT_brc_lane))
signoff-top: $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT_brc_top))
else
signoff-lane: $(addprefix $(HANDOFF)/$(GRADE)/,$(HANDOFF_TEXT_brc_lane))
signoff-top: $(addprefix $(HANDOFF)/$(GRADE)/,$(HANDOFF_TEXT_brc_top))
endif

.PHONY: handoff handoff-text handoff-views handoff-references handoff-selftest

handoff: $(addsuffix /MANIFEST.sha256,$(HANDOFF_FOLDERS))
	@cat $^

handoff-text: $(foreach folder,$(HANDOFF_FOLDERS),$(addprefix $(folder)/,$(HANDOFF_TEXT)))

define handoff_manifest
$(1)/MANIFEST.sha256: $(addprefix $(1)/,$(HANDOFF_FILES))
	cd $(1) && sha256sum $(HANDOFF_FILES) > MANIFEST.sha256.new && mv MANIFEST.sha256.new MANIFEST.sha256
endef
$(foreach folder,$(HANDOFF_FOLDERS),$(eval $(call handoff_manifest,$(folder))))

# Refresh the committed views from the built ones
handoff-views: handoff-text
	@for folder in $(HANDOFF_FOLDERS); do \
	  views=$(HANDOFF_VIEWS)$${folder#$(HANDOFF)}; \
	  for file in $(HANDOFF_TEXT); do \
	    mkdir -p $$views/$$(dirname $$file); \
	    cp $$folder/$$file $$views/$$file; \
	  done; \
	  echo "handoff-views: $(words $(HANDOFF_TEXT)) views copied into $$views/"; \
	done

# The reference registers taken afresh, each the register nearest the mean
# arrival in its session, for a new layout
HANDOFF_REFERENCE_FILES := $(sort $(foreach unit,$(HANDOFF_UNITS),$($(unit)_REFERENCES)))
handoff_nearest = $(foreach unit,$(HANDOFF_UNITS),$(if $(filter $(1),$($(unit)_REFERENCES)),\
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $($(unit)_WORK)/nearest/$($(unit)_LEVEL).$(mode).$(corner).tsv))))
handoff_layouts = $(foreach unit,$(HANDOFF_UNITS),$(if $(filter $(1),$($(unit)_REFERENCES)),$($(unit)_DB)))

define handoff_join_references
	$(HANDOFF_TABLES) references --origin $(call handoff_layouts,$(1)) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --output $(1) $(call handoff_nearest,$(1))

endef

handoff-references: $(foreach file,$(HANDOFF_REFERENCE_FILES),$(call handoff_nearest,$(file)))
	$(foreach file,$(HANDOFF_REFERENCE_FILES),$(call handoff_join_references,$(file)))

# The timing session seen to stop on a reference register far from the mean,
# a trim loop register that the schedule clocks late, and on a file that names
# no register for the session, and the offsets table on a missing offset
# check. They run on the standard grade's top at the fast corner.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

handoff_refused = if env $(brc_top_ENV) EXTRA_LIBERTY='$(call brc_top_LIBERTY,fast)' CORNER=fast MODE=func \
    INPUT_DB=$(brc_top_DB) SPEF_FILE=$(HANDOFF)/spef/brc_top.fast.spef SDC_FILE=constraints/brc_top.func.sdc \
    PORT_GROUPS= TABLE= SDC_OUTPUT= REFERENCE_FILE=$(HANDOFF_SELFTEST)/$(1).tsv \
    REFERENCE_GAP_PS=$(HANDOFF_REFERENCE_GAP_PS) REFERENCE_OUTPUT=$(HANDOFF_SELFTEST)/$(1).taken.tsv \
    $(PNR_RUN) flow/handoff/timing.tcl > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
    echo "handoff selftest: the timing session took $(1).tsv"; exit 1; \
  fi; \
  grep -q '$(2)' $(HANDOFF_SELFTEST)/$(1).log || \
    { tail -5 $(HANDOFF_SELFTEST)/$(1).log; echo "handoff selftest: the session failed on $(1).tsv for another reason"; exit 1; }; \
  echo "handoff selftest: the timing session refuses $(1).tsv as it should: $$(grep -o 'references: .*' $(HANDOFF_SELFTEST)/$(1).log | head -1)"

ifeq ($(GRADE),)
handoff-selftest: private THREADS := 4
handoff-selftest: $(brc_top_DB) $(HANDOFF)/spef/brc_top.fast.spef $(brc_top_SDC_FILES) $(call brc_top_LIBERTY,fast) \
  $(HANDOFF_WORK)/brc_top.schedule.tsv flow/handoff/timing.tcl flow/handoff/references.tcl flow/handoff/tables.py
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	@printf 'brc_top\tfunc\tcore_clk\tfast\tu_trim_loop.partial[0]$$_DFF_P_/CLK\n' > $(HANDOFF_SELFTEST)/far.tsv
	@printf 'brc_top\tfunc\tcore_clk\tslow\tu_align3.delay[2]$$_DFF_P_/CLK\n' > $(HANDOFF_SELFTEST)/other_corner.tsv
	@$(call handoff_refused,far,from the mean arrival of core_clk at the fast corner)
	@$(call handoff_refused,other_corner,names no register for core_clk)
	@if $(HANDOFF_TABLES) offsets --schedule $(HANDOFF_WORK)/brc_top.schedule.tsv --source $(brc_top_SKEW) \
	    --built $(brc_top_OFFSETS_BUILT) --slack $(HANDOFF_SELFTEST)/missing.offsets.csv \
	    --output $(HANDOFF_SELFTEST)/brc_top.offsets.txt > $(HANDOFF_SELFTEST)/offsets.log 2>&1; then \
	  echo "handoff selftest: the offsets table was written without the offset check"; exit 1; \
	fi
	@grep -q 'missing file' $(HANDOFF_SELFTEST)/offsets.log
	@echo "handoff selftest: the offsets table fails as it should: $$(cat $(HANDOFF_SELFTEST)/offsets.log)"
else
handoff-selftest:
	@echo "handoff-selftest: it runs on the standard grade's top, without GRADE"; exit 1
endif
