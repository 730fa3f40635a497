#
# The project's own checks of the routed design, beside the sign-off command
#

include tools/checks.mk

# The selftest runs the checks with the same commands
export CHECK_PNR_RUN SCAN_SHIFT_SIM RESET_OUTPUTS_SIM MODEL_TEST_SIM BENCH_ASSERTIONS_SIM TIMING_VIEW_NOTES
export LAYOUT_PYTHON PLATFORM_DIR

.PHONY: check-routed check-parasitics check-flat-timing check-clock-figures check-offsets check-scan-shift \
  check-reset-outputs check-hold-area check-model check-bench check-shift-exceptions check-power-groups \
  check-eco-paths check-gds-layers check-bench-grade check-floorplan check-slvt-share check-ir-routed

# The stage checked is final by default, or place for the placed databases,
# whose clocks are ideal and whose parasitics are estimated here
CHECK_STAGE ?= final
CHECK_MACROS := $(TOP_MACROS)
CHECK_MODELS := $(foreach macro,$(CHECK_MACROS),macros/$(macro).v)
LANE_SIGNOFF_DIR := $(LANE_SIGNOFF)

# A faster grade's results go to folders named after the grade
CHECK_TOP_LAYOUT := $(TOP_DIR)
TOP_SIGNOFF_DIR := $(TOP_SIGNOFF)
CHECK_DIR := $(BUILD)/checks2$(if $(GRADE),/$(GRADE))/$(CHECK_STAGE)
OFFSETS_DIR := $(BUILD)/checks$(if $(GRADE),/$(GRADE))/offsets

# Netlist, layout and parasitics of each level at each corner. A sign-off
# run of the same layout gives its netlist and extraction, and the flow's
# final stage stands in until then, or while the run has no extraction of
# both corners, as a run of some checks alone may not.
ifeq ($(CHECK_STAGE),place)
CHECK_CLOCKS := ideal
define level_inputs
$(1)_CHECK_DEF := $(2)/place.def
$(1)_CHECK_DB := $(2)/place.odb
$(1)_CHECK_NETLIST := $(2)/place.v
$(1)_CHECK_SPEF_slow := $(CHECK_DIR)/parasitics/$(3).spef
$(1)_CHECK_SPEF_fast := $(CHECK_DIR)/parasitics/$(3).spef
$(1)_CHECK_PARASITICS := $(3) estimated from placement
endef
else
CHECK_CLOCKS := propagated
define level_inputs
$(1)_CHECK_DEF := $(2)/final/$(3).def
ifneq ($(shell cmp -s $(4)/layout/final.def $(2)/final/$(3).def && test -f $(4)/layout/final.v \
  && test -f $(4)/parasitics/SS.spef && test -f $(4)/parasitics/FF.spef && echo current),)
$(1)_CHECK_NETLIST := $(4)/layout/final.v
$(1)_CHECK_SPEF_slow := $(4)/parasitics/SS.spef
$(1)_CHECK_SPEF_fast := $(4)/parasitics/FF.spef
$(1)_CHECK_PARASITICS := $(3) extracted by the sign-off run in $(4)
else
$(1)_CHECK_NETLIST := $(2)/final/$(3).v
$(1)_CHECK_SPEF_slow := $(2)/final/$(3).spef
$(1)_CHECK_SPEF_fast := $(2)/final/$(3).spef
$(1)_CHECK_PARASITICS := $(3) extracted by the final stage
endif
endef
endif
$(eval $(call level_inputs,LANE,$(LANE_DIR),brc_lane,$(LANE_SIGNOFF_DIR)))
$(eval $(call level_inputs,TOP,$(CHECK_TOP_LAYOUT),brc_top,$(TOP_SIGNOFF_DIR)))

# Runs a command for each name of a list, with its log NAME.log in a folder,
# prints each log from its verdict on, and fails if any run failed
define each_run
	@mkdir -p $(1)
	@failed=0; \
	$(foreach name,$(2),$(call $(3),$(name)) > $(1)/$(name).log 2>&1 || failed=1; \
	  awk '/^(flat timing|clock figures|offset slack|scan shift|reset outputs|hold area|parasitics|power groups|floorplan|slvt share)[ :]/ { shown = 1 } \
	    shown && !/^wrote / { print } END { if (!shown) exit 1 }' $(1)/$(name).log || tail -5 $(1)/$(name).log;) \
	test $$failed -eq 0
endef

# The first and the second field of a run's name, such as func.slow
first_field = $(word 1,$(subst ., ,$(1)))
second_field = $(word 2,$(subst ., ,$(1)))

# Parasitics of the placed levels
parasitics_run = env VTS='$(LANE_VTS)' MACROS='$(if $(filter TOP,$(1)),$(CHECK_MACROS))' \
  EXTRA_LIBERTY='$(if $(filter TOP,$(1)),$(LANE_DIR)/views/brc_lane_slow.lib)' \
  INPUT_DB=$($(1)_CHECK_DB) OUTPUT_SPEF=$($(1)_CHECK_SPEF_slow) $(CHECK_PNR_RUN) checks/parasitics.tcl

check-parasitics:
ifeq ($(CHECK_STAGE),place)
	$(call each_run,$(CHECK_DIR)/parasitics,LANE TOP,parasitics_run)
endif

# Timing of a mode and corner with the lanes flat
CHECK_TIMING_ENV = VTS='$(LANE_VTS)' CLOCKS=$(CHECK_CLOCKS) MODE=$(1) CORNER=$(2)

TOP_TIMING_ENV = $(CHECK_TIMING_ENV) DESIGN=brc_top MACROS='$(CHECK_MACROS)' \
  NETLISTS='$(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)' SPEF=$(TOP_CHECK_SPEF_$(2)) \
  BLOCK_SPEFS='brc_lane $(LANE_CHECK_SPEF_$(2))' BLOCK_MODULE=brc_lane \
  BLOCK_CONSTRAINTS='brc_lane $(GRADE_CONSTRAINTS)/brc_lane.common.sdc' SDC_FILE=$(GRADE_CONSTRAINTS)/brc_top.$(1).sdc \
  PARASITICS_SOURCE='$(TOP_CHECK_PARASITICS); $(LANE_CHECK_PARASITICS)'

LANE_TIMING_ENV = $(CHECK_TIMING_ENV) DESIGN=brc_lane MACROS= NETLISTS=$(LANE_CHECK_NETLIST) \
  SPEF=$(LANE_CHECK_SPEF_$(2)) BLOCK_SPEFS= BLOCK_MODULE=brc_lane BLOCK_CONSTRAINTS= \
  SDC_FILE=$(GRADE_CONSTRAINTS)/brc_lane.$(1).sdc PARASITICS_SOURCE='$(LANE_CHECK_PARASITICS)'

# Setup and hold of the whole block in both modes at both corners
flat_timing_run = env $(call TOP_TIMING_ENV,$(call first_field,$(1)),$(call second_field,$(1))) \
  WORK_DIR=$(CHECK_DIR)/flat_timing $(CHECK_PNR_RUN) checks/flat_timing.tcl

check-flat-timing: check-parasitics
	$(call each_run,$(CHECK_DIR)/flat_timing,func.slow func.fast shift.slow shift.fast,flat_timing_run)

# Insertion, skew and scheduled offsets of the lane alone and of the whole
# block, in functional mode
clock_figures_run = env $(call $(call first_field,$(1))_TIMING_ENV,func,$(call second_field,$(1))) \
  SCHEDULES='$(if $(filter TOP,$(call first_field,$(1))),brc_top $(TOP_SKEW)) brc_lane $(LANE_SKEW)' \
  WORK_DIR=$(CHECK_DIR)/clock_figures $(CHECK_PNR_RUN) checks/clock_figures.tcl

check-clock-figures: check-parasitics
	$(call each_run,$(CHECK_DIR)/clock_figures,LANE.slow LANE.fast TOP.slow TOP.fast,clock_figures_run)

# Slack in and out of each scheduled offset, as built and with its sinks
# balanced, in both modes at both corners, and one table a level. The tables
# go to the hand-off.
OFFSET_RUNS := func.slow func.fast shift.slow shift.fast
# The run that the comment tables name, such as OFFSET_RUN="run 13"
OFFSET_RUN ?=

offset_slack_run = env $(call TOP_TIMING_ENV,$(call first_field,$(1)),$(call second_field,$(1))) \
  SCHEDULES='brc_top $(TOP_SKEW) brc_lane $(LANE_SKEW)' WORK_DIR=$(OFFSETS_DIR) $(CHECK_PNR_RUN) \
  checks/offset_slack.tcl

# A faster grade's tables also give what each early SRAM offset costs in hold
# at the fast corner, on the write paths and in shift. They are written even
# where an offset misses its schedule, since the cost is of most use then.
OFFSET_HOLD_COST := $(if $(GRADE), --hold-cost $(OFFSETS_DIR)/$$module.hold_cost.txt)
OFFSET_TABLES = for module in brc_top brc_lane; do \
	  python3 checks/offset_table.py --module $$module --output $(OFFSETS_DIR)/$$module.offsets.csv \
	    --comment $(OFFSETS_DIR)/$$module.comment.txt --source '$(if $(OFFSET_RUN), in $(OFFSET_RUN))' $(foreach run,$(OFFSET_RUNS),$(OFFSETS_DIR)/$(run).csv)$(OFFSET_HOLD_COST) || exit 1; \
	done

check-offsets: check-parasitics
	@rm -f $(OFFSETS_DIR)/*.csv
	$(call each_run,$(OFFSETS_DIR),$(OFFSET_RUNS),offset_slack_run)$(if $(GRADE), || { $(OFFSET_TABLES); exit 1; })
	@$(OFFSET_TABLES)

# Every scan chain shifted through, the lane alone and the whole block
TOP_FUNCTIONAL_CLOCKS := core_clk $(foreach lane,0 1 2 3 4 5 6 7,adc_clk$(lane))
SCAN_SHIFT_ARGUMENTS_lane := --netlist $(LANE_CHECK_NETLIST) --top brc_lane --chains 8 \
  --scan-clock core_clk --scan-clock adc_clk --hold adc_rst_n=0
SCAN_SHIFT_ARGUMENTS_top := --netlist $(TOP_CHECK_NETLIST) --netlist $(LANE_CHECK_NETLIST) \
  $(foreach model,$(CHECK_MODELS),--model $(model)) --top brc_top --chains 72 --scan-clock scan_clk \
  $(foreach clock,$(TOP_FUNCTIONAL_CLOCKS),--other-clock $(clock)) \
  $(foreach lane,0 1 2 3 4 5 6 7,--hold adc_rst_n$(lane)=0)

scan_shift_run = python3 checks/scan_shift.py --simulator '$(SCAN_SHIFT_SIM)' $(SCAN_SHIFT_ARGUMENTS_$(1)) \
  --hold scan_mode=1 --hold scan_en=1 --hold core_rst_n=0 --work $(CHECK_DIR)/scan_shift/$(1)

check-scan-shift:
	$(call each_run,$(CHECK_DIR)/scan_shift,lane top,scan_shift_run)

# Self-test of the reference model that the bench's expected data come from
check-model:
	@mkdir -p $(BUILD)/checks2/model
	python3 checks/model_test.py --simulator '$(MODEL_TEST_SIM)' --log $(BUILD)/checks2/model/simulation.log \
	  tb/brc_model_pkg.sv tb/brc_model_test.sv

# Every run of the bench with the internal assertions bound into the RTL
check-bench:
	python3 checks/bench_assertions.py --simulator '$(BENCH_ASSERTIONS_SIM)' \
	  $(foreach model,$(CHECK_MODELS),--model $(model)) --work $(BUILD)/checks2/bench

# The same runs at the 1.25 GHz grade's clock
check-bench-grade:
	python3 checks/bench_assertions.py --simulator '$(BENCH_ASSERTIONS_SIM)' --design designs/brc_top_1g25.json \
	  $(foreach model,$(CHECK_MODELS),--model $(model)) --work $(BUILD)/checks2/1g25/bench

# Control outputs from reset, in four states, of the RTL and of the gate
# netlists. ID reads revision 3, and a STATUS write clears the dropped
# headers.
RESET_OUTPUTS_DIR := $(CHECK_DIR)/reset_outputs
RESET_OUTPUTS_RUNS := rtl netlist
RESET_OUTPUTS_DESIGN := $(if $(GRADE),designs/brc_top_$(GRADE).json)
RESET_OUTPUTS_REVISION := 3

reset_outputs_run = python3 checks/reset_outputs.py --simulator '$(RESET_OUTPUTS_SIM)' --revision $(RESET_OUTPUTS_REVISION) \
  $(if $(filter netlist,$(1)),--netlist $(TOP_CHECK_NETLIST) --netlist $(LANE_CHECK_NETLIST) ,$(if \
  $(RESET_OUTPUTS_DESIGN),--design $(RESET_OUTPUTS_DESIGN) ))$(foreach model,$(CHECK_MODELS),--model $(model)) \
  --log $(RESET_OUTPUTS_DIR)/$(if $(filter netlist,$(1)),netlist/)simulation.log

check-reset-outputs:
	$(call each_run,$(RESET_OUTPUTS_DIR),$(RESET_OUTPUTS_RUNS),reset_outputs_run)

# Hold buffers' share of each level's cell area
hold_area_run = $(OPENROAD) -python -exit -no_splash checks/hold_area.py --level $(1) \
  --def $($(if $(filter top,$(1)),TOP,LANE)_CHECK_DEF) $(if $(filter top,$(1)),--lef $(LANE_DIR)/views/brc_lane.lef)

check-hold-area:
	$(call each_run,$(CHECK_DIR)/hold_area,lane top,hold_area_run)

# Power of each level by group, from a sign-off's own power check, with the
# top's SRAM ports. Another sign-off is given as, for example,
# POWER_TOP_RUN=/path/top_signoff/full POWER_LANE_RUN=/path/lane_signoff/full.
# A faster grade's power on the workload has a limit at each level.
POWER_TOP_RUN ?= $(TOP_SIGNOFF_DIR)
POWER_LANE_RUN ?= $(LANE_SIGNOFF_DIR)
POWER_LIMIT_MW_1g25_lane := 13.5
POWER_LIMIT_MW_1g25_top := 212
power_groups_run = python3 checks/power_groups.py --level $(1) \
  $(if $(filter top,$(1)),--run $(POWER_TOP_RUN) --lane-run $(POWER_LANE_RUN) --limits signoff/brc_top.limits.toml,--run $(POWER_LANE_RUN))$(if \
  $(GRADE), --limit-mw $(POWER_LIMIT_MW_$(GRADE)_$(1)))

check-power-groups:
	$(call each_run,$(BUILD)/checks2$(if $(GRADE),/$(GRADE))/power_groups,lane top,power_groups_run)

# The lane's crossing exceptions in shift mode, where both ends run on the
# scan clock: each endpoint a scan flop whose SE follows scan_en
check-shift-exceptions:
	python3 checks/shift_exceptions.py --sdc $(GRADE_CONSTRAINTS)/brc_lane.common.sdc --top brc_lane \
	  --netlist $(LANE_CHECK_NETLIST)

# Layers of two GDS of the top before and after a metal-only ECO, given as
# GDS_LAYERS_BEFORE and GDS_LAYERS_AFTER, where no layer but a metal or via
# layer may differ
check-gds-layers:
	@test -n "$(GDS_LAYERS_BEFORE)" -a -n "$(GDS_LAYERS_AFTER)" || \
	  { echo "check-gds-layers: give GDS_LAYERS_BEFORE and GDS_LAYERS_AFTER"; exit 2; }
	@mkdir -p $(BUILD)/checks2/gds_layers
	$(LAYOUT_PYTHON) checks/gds_layers.py --platform $(PLATFORM_DIR) --top brc_top $(GDS_LAYERS_BEFORE) \
	  $(GDS_LAYERS_AFTER) | tee $(BUILD)/checks2/gds_layers/brc_top.log

# The worst flat paths of each mode and corner that pass through a net that
# an ECO touched, as its stage's ECO_NETS list names them
check-eco-paths:
	@test -n "$(ECO_NETS)" || { echo "check-eco-paths: give ECO_NETS, an ECO stage's eco.nets.txt"; exit 2; }
	python3 checks/eco_paths.py --nets $(ECO_NETS) \
	  $(foreach run,func.slow func.fast shift.slow shift.fast,$(CHECK_DIR)/flat_timing/$(run).paths.txt) \
	  | tee $(CHECK_DIR)/eco_paths.txt

# A faster grade's call also makes the checks that the standard grade has in
# CI and in the flow: the floorplan and utilization of both levels, from the
# start DEF and the placed one, the share of SLVT cells of both routed levels
# with the units that they went to, the power by group and the routed top's
# own IR run with its limits. None of them builds or lays out anything.
ifneq ($(GRADE),)
CHECK_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
# The top's halo round the lanes and the memories, as its floorplan sets it
TOP_HALO_UM := 2.16

floorplan_run = $(FLOORPLAN_CHECK) --level $(1) --def $($(1)_LEVEL_DIR)/place.def \
  --start-def $($(1)_LEVEL_DIR)/floorplan.def --settings $(wildcard flow/brc_$(1)/*.tcl flow/common/*.tcl) \
  $(if $(filter top,$(1)),--lef $(LANE_DIR)/views/brc_lane.lef --halo $(TOP_HALO_UM))
lane_LEVEL_DIR := $(LANE_DIR)
top_LEVEL_DIR := $(TOP_DIR)

check-floorplan:
	$(call each_run,$(CHECK_DIR)/floorplan,lane top,floorplan_run)

slvt_share_run = python3 checks/slvt_share.py $(if $(filter top,$(1)),$(TOP_CHECK_DEF),$(LANE_CHECK_DEF)) \
  --liberty $(CHECK_LIBERTY)

check-slvt-share:
	$(call each_run,$(CHECK_DIR)/slvt_share,lane top,slvt_share_run)

check-ir-routed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	  $(addprefix -o ,$(TOP_FINAL_DIR)/brc_top.odb $(TOP_LANE_LIB_typical)) top-ir-routed
endif

# Picture of the routed top with the nets of its worst paths in flat timing,
# those under 15 ps of slack in func at the slow corner and in both modes at
# the fast corner
WORST_PATHS_PICTURE := $(CHECK_DIR)/worst_paths.png
WORST_PATHS_REPORTS := $(foreach run,func.slow func.fast shift.fast,$(CHECK_DIR)/flat_timing/$(run).paths.txt)

.PHONY: check-worst-paths-picture
check-worst-paths-picture: $(WORST_PATHS_PICTURE)

$(WORST_PATHS_PICTURE): $(WORST_PATHS_REPORTS) $(TOP_CHECK_DEF) checks/path_nets.py flow/brc_top/eco_picture.tcl
	python3 checks/path_nets.py $(WORST_PATHS_REPORTS) --below 15 --output $(CHECK_DIR)/worst_paths.nets.txt
	$(call logged,$(CHECK_DIR)/logs/worst_paths_picture.log,env QT_QPA_PLATFORM=offscreen \
	  VTS='$(TOP_VTS)' MACROS='$(TOP_MACROS)' EXTRA_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$(TOP_CHECK_DEF) \
	  PICTURE_NETS=$(CHECK_DIR)/worst_paths.nets.txt PICTURE=$(abspath $@) PICTURE_WIDTH=1200 \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/brc_top/eco_picture.tcl)

# Every check above, each run to its end
CHECK_ROUTED_STEPS := check-flat-timing check-clock-figures check-offsets check-scan-shift check-reset-outputs check-hold-area \
  check-shift-exceptions$(if $(GRADE), check-floorplan check-slvt-share \
  check-power-groups check-ir-routed)

check-routed:
	@passed=0; failed=0; \
	for step in $(CHECK_ROUTED_STEPS); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check-routed: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

#
# The standard grade at a faster grade's period
#

# The standard grade's routed lane and top, each with its sign-off run's
# netlist and parasitics, timed with the grade's constraints: the lane alone, the top with the lanes as
# their views, and the two flat. The grade's placed databases are timed
# too, with ideal clocks and parasitics estimated from placement. Every
# endpoint's worst path goes into a class of checks/path_classes.tcl.
GRADE_PATHS_DIR := $(BUILD)/grade_paths
GRADE_RELEASED_LANE := $(BUILD)/lane_signoff/full
GRADE_RELEASED_TOP := $(BUILD)/top_signoff/full
GRADE_RELEASED_LANE_DEF := $(BUILD)/brc_lane/final/brc_lane.def
GRADE_RELEASED_TOP_DEF := $(BUILD)/brc_top/final/brc_top.def
GRADE_RELEASED_VIEWS := $(BUILD)/brc_lane/views
GRADE_PATHS_RUNS := $(foreach level,lane top flat,$(foreach mode,func shift,$(level).$(mode).slow $(level).$(mode).fast)) \
  $(foreach level,placed_lane placed_top placed_flat,$(level).func.slow $(level).shift.slow)

# Each run is LEVEL.MODE.CORNER
grade_run_level = $(word 1,$(subst ., ,$(1)))
grade_run_mode = $(word 2,$(subst ., ,$(1)))
grade_run_corner = $(word 3,$(subst ., ,$(1)))
grade_spef_tag = $(if $(filter fast,$(1)),FF,SS)

GRADE_LANE_SIGNOFF_NETLIST := $(GRADE_RELEASED_LANE)/layout/final.v
GRADE_TOP_SIGNOFF_NETLIST := $(GRADE_RELEASED_TOP)/layout/final.v
GRADE_PLACED_SPEF := $(GRADE_PATHS_DIR)/parasitics

grade_env_lane = DESIGN=brc_lane MACROS= NETLISTS=$(GRADE_LANE_SIGNOFF_NETLIST) \
  SPEF=$(GRADE_RELEASED_LANE)/parasitics/$(call grade_spef_tag,$(2)).spef BLOCK_SPEFS= BLOCK_VIEWS= BLOCK_CONSTRAINTS= \
  SDC_FILE=$(GRADE_CONSTRAINTS)/brc_lane.$(1).sdc CLOCKS=propagated \
  PARASITICS_SOURCE='brc_lane extracted by the sign-off run in $(GRADE_RELEASED_LANE)'
grade_env_top = DESIGN=brc_top MACROS='$(TOP_MACROS)' NETLISTS=$(GRADE_TOP_SIGNOFF_NETLIST) \
  SPEF=$(GRADE_RELEASED_TOP)/parasitics/$(call grade_spef_tag,$(2)).spef BLOCK_SPEFS= \
  BLOCK_VIEWS='brc_lane $(GRADE_RELEASED_VIEWS)/brc_lane_$(2).lib' BLOCK_CONSTRAINTS= \
  SDC_FILE=$(GRADE_CONSTRAINTS)/brc_top.$(1).sdc CLOCKS=propagated \
  PARASITICS_SOURCE='brc_top extracted by the sign-off run in $(GRADE_RELEASED_TOP), lanes by their views'
grade_env_flat = DESIGN=brc_top MACROS='$(TOP_MACROS)' NETLISTS='$(GRADE_TOP_SIGNOFF_NETLIST) $(GRADE_LANE_SIGNOFF_NETLIST)' \
  SPEF=$(GRADE_RELEASED_TOP)/parasitics/$(call grade_spef_tag,$(2)).spef \
  BLOCK_SPEFS='brc_lane $(GRADE_RELEASED_LANE)/parasitics/$(call grade_spef_tag,$(2)).spef' BLOCK_VIEWS= \
  BLOCK_CONSTRAINTS='brc_lane $(GRADE_CONSTRAINTS)/brc_lane.common.sdc' SDC_FILE=$(GRADE_CONSTRAINTS)/brc_top.$(1).sdc \
  CLOCKS=propagated PARASITICS_SOURCE='both levels extracted by their sign-off runs'
grade_env_placed_lane = DESIGN=brc_lane MACROS= NETLISTS=$(LANE_DIR)/place.v SPEF=$(GRADE_PLACED_SPEF)/brc_lane.spef \
  BLOCK_SPEFS= BLOCK_VIEWS= BLOCK_CONSTRAINTS= SDC_FILE=$(GRADE_CONSTRAINTS)/brc_lane.$(1).sdc CLOCKS=ideal \
  PARASITICS_SOURCE='$(LANE_DIR)/place.odb estimated from placement'
grade_env_placed_top = DESIGN=brc_top MACROS='$(TOP_MACROS)' NETLISTS=$(TOP_DIR)/place.v \
  SPEF=$(GRADE_PLACED_SPEF)/brc_top.spef BLOCK_SPEFS= BLOCK_VIEWS='brc_lane $(TOP_LANE_LIB_slow)' BLOCK_CONSTRAINTS= \
  SDC_FILE=$(GRADE_CONSTRAINTS)/brc_top.$(1).sdc CLOCKS=ideal \
  PARASITICS_SOURCE='$(TOP_DIR)/place.odb estimated from placement, lanes by their views'
grade_env_placed_flat = DESIGN=brc_top MACROS='$(TOP_MACROS)' NETLISTS='$(TOP_DIR)/place.v $(LANE_DIR)/place.v' \
  SPEF=$(GRADE_PLACED_SPEF)/brc_top.spef BLOCK_SPEFS='brc_lane $(GRADE_PLACED_SPEF)/brc_lane.spef' BLOCK_VIEWS= \
  BLOCK_CONSTRAINTS='brc_lane $(GRADE_CONSTRAINTS)/brc_lane.common.sdc' SDC_FILE=$(GRADE_CONSTRAINTS)/brc_top.$(1).sdc \
  CLOCKS=ideal PARASITICS_SOURCE='both placed levels estimated from placement'

grade_paths_run = env VTS='$(LANE_VTS)' MODE=$(call grade_run_mode,$(1)) CORNER=$(call grade_run_corner,$(1)) \
  $(call grade_env_$(call grade_run_level,$(1)),$(call grade_run_mode,$(1)),$(call grade_run_corner,$(1))) \
  BLOCK_MODULE=brc_lane PATH_CLASSES=checks/path_classes.tcl RUN_NAME=$(1) \
  WORK_DIR=$(GRADE_PATHS_DIR)/$(call grade_run_level,$(1)) \
  $(GRADE_PATHS_PNR_RUN) checks/grade_paths.tcl

# Slack into and out of each scheduled offset of the standard grade's layout with
# the grade's period, for the budgets of the offsets
grade_offsets_run = env VTS='$(LANE_VTS)' MODE=func CORNER=slow $(call grade_env_flat,func,slow) BLOCK_MODULE=brc_lane \
  SCHEDULES='brc_top $(TOP_SKEW) brc_lane $(LANE_SKEW)' WORK_DIR=$(GRADE_PATHS_DIR)/offsets \
  $(GRADE_PATHS_PNR_RUN) checks/offset_slack.tcl

# The summary's tables: the offsets whose paths in and out a selection of
# checks/path_classes.tcl names, and the classes of port paths
GRADE_SUMMARY_TABLES := --offset "u_align*.u_skew_ram_*.u_macro/rclk=skew-buffer read" \
  --offset "u_mixer.accumulator=NCO accumulator" --offset "u_trim_loop.partial=trim loop partial sums" \
  --port-class "configuration inputs" --port-class "configuration outputs" --port-class "channel outputs" \
  --port-class "ADC inputs"

.PHONY: grade-paths
grade-paths:
	@test -n "$(GRADE)" || { echo "grade-paths: name a grade, as in make GRADE=1g25 grade-paths"; exit 2; }
	@cmp -s $(GRADE_RELEASED_LANE)/layout/final.def $(GRADE_RELEASED_LANE_DEF) || \
	  { echo "grade-paths: $(GRADE_RELEASED_LANE) is not the sign-off of $(GRADE_RELEASED_LANE_DEF)"; exit 2; }
	@cmp -s $(GRADE_RELEASED_TOP)/layout/final.def $(GRADE_RELEASED_TOP_DEF) || \
	  { echo "grade-paths: $(GRADE_RELEASED_TOP) is not the sign-off of $(GRADE_RELEASED_TOP_DEF)"; exit 2; }
	@rm -rf $(GRADE_PATHS_DIR)
	@mkdir -p $(GRADE_PATHS_DIR)/logs $(GRADE_PATHS_DIR)/offsets \
	  $(addprefix $(GRADE_PATHS_DIR)/,$(sort $(foreach run,$(GRADE_PATHS_RUNS),$(call grade_run_level,$(run)))))
	$(call logged,$(GRADE_PATHS_DIR)/logs/parasitics_lane.log,env VTS='$(LANE_VTS)' MACROS= EXTRA_LIBERTY= \
	  INPUT_DB=$(LANE_DIR)/place.odb OUTPUT_SPEF=$(GRADE_PLACED_SPEF)/brc_lane.spef $(GRADE_PATHS_PNR_RUN) checks/parasitics.tcl)
	$(call logged,$(GRADE_PATHS_DIR)/logs/parasitics_top.log,env VTS='$(LANE_VTS)' MACROS='$(TOP_MACROS)' \
	  EXTRA_LIBERTY=$(TOP_LANE_LIB_slow) INPUT_DB=$(TOP_DIR)/place.odb OUTPUT_SPEF=$(GRADE_PLACED_SPEF)/brc_top.spef \
	  $(GRADE_PATHS_PNR_RUN) checks/parasitics.tcl)
	@failed=0; \
	$(foreach run,$(GRADE_PATHS_RUNS),echo "[grade paths] $(run)"; \
	  $(call grade_paths_run,$(run)) > $(GRADE_PATHS_DIR)/logs/$(run).log 2>&1 || failed=1; \
	  sed -n '/^grade paths /,$$p' $(GRADE_PATHS_DIR)/logs/$(run).log | grep -v '^wrote ' || tail -5 $(GRADE_PATHS_DIR)/logs/$(run).log;) \
	echo "[offset slack] func.slow"; \
	$(grade_offsets_run) > $(GRADE_PATHS_DIR)/logs/offsets.func.slow.log 2>&1 || failed=1; \
	sed -n '/^offset slack /,$$p' $(GRADE_PATHS_DIR)/logs/offsets.func.slow.log | grep -v '^wrote ' || \
	  tail -5 $(GRADE_PATHS_DIR)/logs/offsets.func.slow.log; \
	test $$failed -eq 0
	python3 checks/grade_summary.py --work $(GRADE_PATHS_DIR) --offsets $(GRADE_PATHS_DIR)/offsets/func.slow.csv \
	  $(GRADE_SUMMARY_TABLES) --output $(GRADE_PATHS_DIR)/summary.txt $(GRADE_PATHS_RUNS)
