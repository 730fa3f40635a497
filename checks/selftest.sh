#!/usr/bin/env bash
# Each check on its good cases and on one bad input for each rule
set -euo pipefail

cd "$(dirname "$0")/.."
cases=tests/cases/checks
work=build/checks/selftest
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# A bad case is its good DEF with one patch applied
for change in "$cases"/*.patch; do
    name=$(basename "$change" .patch)
    patch --quiet --output=- "$cases/${name%%_*}_good.def" "$change" >"$work/$name.def"
done

# expect pass|fail|error TEXT NAME COMMAND...: exit 0, 1 (judged and failed) or 2 (could not read)
expect() {
    local want=$1 text=$2 name=$3
    shift 3
    local status=0
    "$@" >"$work/$name.log" 2>&1 || status=$?
    local verdict=error
    case $status in
        0) verdict=pass ;;
        1) verdict=fail ;;
    esac
    if [ "$verdict" = "$want" ] && grep -qF -- "$text" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok      $name"
    else
        failed=$((failed + 1))
        echo "WRONG   $name: wanted $want with '$text', got exit $status; see $work/$name.log"
    fi
}

floorplan() {
    openroad -python -exit -no_splash checks/floorplan.py "$@"
}

utilization() {
    openroad -python -exit -no_splash checks/utilization.py "$@"
}

lane_good=$cases/lane_good.def
top_good=$cases/top_good.def
lane=(--level lane --settings "$cases/lane_settings.tcl")
top=(--level top --lef "$cases/brc_lane_abstract.lef" --halo 2.16 --settings "$cases/top_settings.tcl")

# Utilization
expect pass "utilization: PASS" utilization_lane utilization --level lane --def "$lane_good"
expect fail "utilization: FAIL" utilization_lane_over \
    utilization --level lane --def "$work/lane_utilization_over.def"
# The placeable area of the good top, worked out by hand: rows of 175.986 by 175.77 um less the
# notch (87.966 by 88.02 um), the lane array with its halo (48.6 by 66.96 um) and the three macros
# with theirs (37.57 by 51.12, 12.68 by 46.32 and 12.68 by 32.32 um) leave 17018.30 um2.
expect pass "over placeable area 17018.3 um2" utilization_top \
    utilization --level top --def "$top_good" --lef "$cases/brc_lane_abstract.lef" --halo 2.16
expect fail "utilization: FAIL" utilization_top_over \
    utilization --level top --def "$work/top_utilization_over.def" \
    --lef "$cases/brc_lane_abstract.lef" --halo 2.16
expect error "cannot read" utilization_missing utilization --level lane --def "$work/missing.def"
expect error "the LEF and DEF readers reported" utilization_unreadable \
    utilization --level lane --def "$work/lane_unreadable.def"

# SLVT share
expect pass "4 of 37 logic cells" slvt_lane python3 checks/slvt_share.py "$lane_good"
expect pass "1 of 4 logic cells" slvt_top_netlist python3 checks/slvt_share.py "$cases/slvt_top.v"
expect fail "slvt share: FAIL" slvt_lane_over \
    python3 checks/slvt_share.py "$work/lane_slvt_over.def"
expect fail "3 of 7 logic cells" slvt_netlist_over python3 checks/slvt_share.py "$cases/slvt_over.v"
expect error "cannot read the instance of always" slvt_unreadable \
    python3 checks/slvt_share.py "$cases/slvt_unreadable.v"
expect error "cannot read" slvt_missing python3 checks/slvt_share.py "$work/missing.v"
# The same with the kit's Liberty for the area share and the units, and with the SLVT files left out
kit_lib=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM
without_slvt=("$kit_lib"/asap7sc7p5t_*_RVT_TT_nldm_2*.lib* "$kit_lib"/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*)
kit_liberty=("${without_slvt[@]}" "$kit_lib"/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)
expect pass "units: ports 3 (0.19 um2), brc_lane's own 1 (0.10 um2)" slvt_lane_units \
    python3 checks/slvt_share.py "$lane_good" --liberty "${kit_liberty[@]}"
expect pass "area: 0.3 of 9.9 um2 of logic cells = 2.9%" slvt_lane_area \
    python3 checks/slvt_share.py "$lane_good" --liberty "${kit_liberty[@]}"
expect fail "area: 4.7 of 9.9 um2 of logic cells = 47.0%" slvt_lane_over_area \
    python3 checks/slvt_share.py "$work/lane_slvt_over.def" --liberty "${kit_liberty[@]}"
expect error "no area of 3 cells in the Liberty files, such as BUFx2_ASAP7_75t_SL" slvt_liberty_short \
    python3 checks/slvt_share.py "$lane_good" --liberty "${without_slvt[@]}"

# Floorplan and scan, lane
expect pass "floorplan: PASS" floorplan_lane floorplan "${lane[@]}" --def "$lane_good"
expect fail "utilization: FAIL" floorplan_lane_utilization \
    floorplan "${lane[@]}" --def "$work/lane_utilization_over.def"
expect fail "61.91% is over 58% by more than 0.5 points" floorplan_lane_start \
    floorplan "${lane[@]}" --def "$lane_good" --start-def "$work/lane_utilization_over.def"
expect fail "smp_valid: on north, not east" floorplan_lane_pin_side \
    floorplan "${lane[@]}" --def "$work/lane_pin_side.def"
expect fail "flops on no chain: 1 of 25, such as spare_reg" floorplan_lane_unscanned_flop \
    floorplan "${lane[@]}" --def "$work/lane_unscanned_flop.def"
expect pass "and 1 spare flops off the chains" floorplan_lane_spare_flop \
    floorplan "${lane[@]}" --def "$work/lane_spare_flop.def" --start-def "$lane_good"
expect fail "flops on no chain: 1 of 25, such as spare_0_flop" floorplan_lane_spare_clocked \
    floorplan "${lane[@]}" --def "$work/lane_spare_clocked.def" --start-def "$lane_good"
expect fail "chain 3 mixes clocks adc_clk, core_clk" floorplan_lane_two_clocks \
    floorplan "${lane[@]}" --def "$work/lane_chain_two_clocks.def"
expect fail "chain 0 ends on chain0_reg2, a synchronizer's first stage" floorplan_lane_synchronizer \
    floorplan "${lane[@]}" --def "$work/lane_chain_ends_on_synchronizer.def"
expect fail "chain 4 starts at port scan_in[5]" floorplan_lane_broken \
    floorplan "${lane[@]}" --def "$work/lane_chain_broken.def"
expect fail "whose SE does not follow scan_en: 1, such as chain2_reg2" floorplan_lane_scan_enable \
    floorplan "${lane[@]}" --def "$work/lane_scan_enable.def"
expect fail "chain 0 holds 1001 flops, over 1000" floorplan_lane_long_chain \
    floorplan "${lane[@]}" --def "$cases/lane_long_chain.def"
expect fail "port scan_out[3] is on M6" floorplan_lane_pin_layer \
    floorplan "${lane[@]}" --def "$work/lane_pin_layer.def"
expect fail "net q3_0 is routed on M6" floorplan_lane_routed_m6 \
    floorplan "${lane[@]}" --def "$work/lane_routed_m6.def"
expect fail "set_routing_layers -signal M6" floorplan_lane_settings_m6 \
    floorplan --level lane --def "$lane_good" --settings "$cases/lane_settings_m6.tcl"
expect fail "give no top routing layer" floorplan_lane_settings_none \
    floorplan --level lane --def "$lane_good" --settings "$cases/lane_settings_none.tcl"
expect fail "can't be resolved" floorplan_lane_settings_unresolved \
    floorplan --level lane --def "$lane_good" --settings "$cases/lane_settings_unresolved.tcl"
expect fail "no flow settings were given" floorplan_lane_no_settings \
    floorplan --level lane --def "$lane_good"
expect error "the LEF and DEF readers reported" floorplan_lane_unreadable \
    floorplan "${lane[@]}" --def "$work/lane_unreadable.def"

# Floorplan and scan, top
expect pass "floorplan: PASS" floorplan_top floorplan "${top[@]}" --def "$top_good"
expect fail "utilization: FAIL" floorplan_top_utilization \
    floorplan "${top[@]}" --def "$work/top_utilization_over.def"
expect fail "no hard placement blockage holds the southeast corner" floorplan_top_no_notch \
    floorplan "${top[@]}" --def "$work/top_no_notch.def"
expect fail "no routing blockage covers the notch on M8" floorplan_top_notch_open \
    floorplan "${top[@]}" --def "$work/top_notch_open.def"
expect fail "u_coef0: rows reach into its west halo" floorplan_top_halo_missing \
    floorplan "${top[@]}" --def "$work/top_halo_missing.def"
expect fail "u_coef0: cells in its west halo: 1, such as coef_in0" floorplan_top_cell_in_halo \
    floorplan "${top[@]}" --def "$work/top_cell_in_halo.def"
expect fail "ADC ports of lane 2 are not all north of lane 3's" floorplan_top_adc_order \
    floorplan "${top[@]}" --def "$work/top_adc_order.def"
expect fail "out_valid3: on the notch's edge" floorplan_top_out_on_notch \
    floorplan "${top[@]}" --def "$work/top_out_on_notch.def"
expect fail "u_skew0 (fakeregfile_64x64, MY): only 0 of 5 nets" floorplan_top_macro_flipped \
    floorplan "${top[@]}" --def "$work/top_macro_flipped.def"
expect fail "chain 9: u_lane1/scan_in[1] is fed from scan_in[10]" floorplan_top_lane_chain \
    floorplan "${top[@]}" --def "$work/top_lane_chain_swapped.def"
expect fail "the channel between u_lane0 and u_lane1 is 12.82 um wide" floorplan_top_channel \
    floorplan "${top[@]}" --def "$work/top_channel_wide.def"
expect fail "u_lane0 (brc_lane, MY): 4 of 4 ADC pins are not on its west edge" floorplan_top_lane_flipped \
    floorplan "${top[@]}" --def "$work/top_lane_flipped.def"
expect fail "the top needs --halo" floorplan_top_no_halo \
    floorplan --level top --lef "$cases/brc_lane_abstract.lef" --settings "$cases/top_settings.tcl" \
    --def "$top_good"

# Checks of the routed design
# Their tool commands come from tools/checks.mk, which make exports.
for command in CHECK_PNR_RUN SCAN_SHIFT_SIM RESET_OUTPUTS_SIM MODEL_TEST_SIM BENCH_ASSERTIONS_SIM; do
    if [ -z "${!command:-}" ]; then
        failed=$((failed + 1))
        echo "WRONG   $command is not set: run the selftest through make check-selftest"
    fi
done
models=(--model macros/fakeram7_64x256.v --model macros/fakeregfile_64x64.v --model macros/fakeram7_256x32.v)

# A case of several files is copied, and each of its diffs applies to a copy of its own
case_copy() {
    local name=$1 prefix=$2
    mkdir -p "$work/$name"
    find "$cases" -maxdepth 1 -name "${prefix}_*" ! -name "*.diff" -exec cp {} "$work/$name/" \;
    if [ -f "$cases/$name.diff" ]; then
        patch --quiet -p1 -d "$work/$name" <"$cases/$name.diff"
    fi
}

# Hold buffers
hold_area() {
    openroad -python -exit -no_splash checks/hold_area.py "$@"
}

expect pass "0 hold buffers" hold_area_lane hold_area --level lane --def "$lane_good"
expect fail "8 hold buffers of 1.2 um2" hold_area_lane_over hold_area --level lane --def "$work/lane_hold_over.def"
expect error "cannot read" hold_area_missing hold_area --level lane --def "$work/missing.def"

# Flat timing and clock figures, on a top with two copies of a block
timing() {
    local check=$1 folder=$work/$2
    shift 2
    env VTS=R MODE=func CORNER=slow CLOCKS=propagated DESIGN=timing_top MACROS= \
        NETLISTS="$folder/timing_top.v $folder/timing_block.v" SPEF="$folder/timing_top.spef" \
        BLOCK_SPEFS="timing_block $folder/timing_block.spef" BLOCK_MODULE=timing_block \
        BLOCK_CONSTRAINTS="timing_block $folder/timing_block.sdc" SDC_FILE="$folder/timing_top.sdc" \
        SCHEDULES="timing_top $folder/timing_top.skew.tcl timing_block $folder/timing_block.skew.tcl" \
        PARASITICS_SOURCE="written for the case" WORK_DIR="$folder" "$@" ${CHECK_PNR_RUN:-} "checks/$check.tcl"
}

for name in timing_good timing_tight_clock timing_hold_bound_missing timing_exception_unmatched timing_net_renamed \
    timing_block_skew timing_offset_missed timing_offset_unmatched timing_insertion_over timing_derate_missing \
    timing_spare_flop timing_spare_data; do
    case_copy "$name" timing
done
expect pass "flat timing: PASS" flat_timing_slow timing flat_timing timing_good
expect pass "flat timing: PASS" flat_timing_fast timing flat_timing timing_good CORNER=fast
expect pass "crossing source* to stage*/D" flat_timing_crossing timing flat_timing timing_good
expect pass "2 spare flops without a clock left out" flat_timing_spare_flop timing flat_timing timing_spare_flop
expect fail "registers without a clock: 2, such as u_block0/spare_0_flop/CLK" flat_timing_spare_data \
    timing flat_timing timing_spare_data
expect fail "setup fails at" flat_timing_tight_clock timing flat_timing timing_tight_clock
expect fail "hold fails at" flat_timing_hold_bound_missing timing flat_timing timing_hold_bound_missing
expect error "timing_block.sdc at u_block0" flat_timing_exception_unmatched \
    timing flat_timing timing_exception_unmatched
expect error "problems reading" flat_timing_net_renamed timing flat_timing timing_net_renamed
expect error "cannot read" flat_timing_missing_parasitics timing flat_timing timing_good SPEF="$work/missing.spef"
expect pass "clock figures: PASS" clock_figures_slow timing clock_figures timing_good
expect pass "clock figures: PASS" clock_figures_fast timing clock_figures timing_good CORNER=fast
expect pass "scheduled registers: 1 sinks, latest" clock_figures_kinds timing clock_figures timing_good
expect fail "registers in timing_block copies reach 2679.6 ps from core_clk at u_block0/stage\$_DFF_P_/CLK, over 600 ps" \
    clock_figures_insertion_over timing clock_figures timing_insertion_over
expect error "no late derate" clock_figures_derate_missing timing clock_figures timing_derate_missing
expect pass "clock figures: PASS" clock_figures_spare_flop timing clock_figures timing_spare_flop
expect error "spare_0_flop/CLK has 0 clocks in this mode" clock_figures_spare_data \
    timing clock_figures timing_spare_data
expect fail "over 80 ps" clock_figures_block_skew timing clock_figures timing_block_skew
expect fail "not within 20 ps of 40 ps" clock_figures_offset_missed timing clock_figures timing_offset_missed
expect fail "captured: matches no sink" clock_figures_offset_unmatched timing clock_figures timing_offset_unmatched
expect error "no tree to measure" clock_figures_ideal timing clock_figures timing_good CLOCKS=ideal

# Slack around the scheduled offsets, and their joined table
expect pass "offset slack: PASS" offset_slack_slow timing offset_slack timing_good
expect pass "offset slack: PASS" offset_slack_fast timing offset_slack timing_good CORNER=fast
expect pass "capture: 1 sinks on core_clk at 57.2 to 57.2 ps, scheduled 55 ps, setup_in 335.1 (285.2 balanced)" \
    offset_slack_balanced timing offset_slack timing_good
expect fail "u_block0: stage: 108.5 to 108.5 ps, not within 20 ps of 40 ps" offset_slack_missed \
    timing offset_slack timing_offset_missed
expect error "no offset is built" offset_slack_ideal timing offset_slack timing_good CLOCKS=ideal
expect pass "offset table: timing_block, 1 offsets from 2 runs" offset_table \
    python3 checks/offset_table.py --module timing_block --output "$work/timing_block.offsets.csv" \
    "$work/timing_good/func.slow.csv" "$work/timing_good/func.fast.csv"
expect error "no func.fast table" offset_table_missing \
    python3 checks/offset_table.py --module timing_block --output "$work/timing_block.offsets.csv" \
    "$work/timing_good/func.slow.csv"
# The case's one mode stands for shift too, since the hold cost needs both modes at the fast corner.
# It has no SRAM, so the cost table is empty.
expect pass "offset slack: PASS" offset_slack_shift timing offset_slack timing_good CORNER=fast MODE=shift
expect pass "no early SRAM offset" offset_table_hold_cost \
    python3 checks/offset_table.py --module timing_top --output "$work/timing_top.offsets.csv" \
    --hold-cost "$work/timing_top.hold_cost.txt" "$work/timing_good/func.slow.csv" "$work/timing_good/func.fast.csv" \
    "$work/timing_good/shift.fast.csv"
expect error "no shift.fast table among the inputs, which the hold cost needs" offset_table_hold_cost_no_shift \
    python3 checks/offset_table.py --module timing_top --output "$work/timing_top.offsets.csv" \
    --hold-cost "$work/timing_top.hold_cost.txt" "$work/timing_good/func.slow.csv" "$work/timing_good/func.fast.csv"

# Worst paths by class at a tight period, and their summary
grade_paths() {
    local folder=$1 classes=$2 level=$3
    shift 3
    mkdir -p "$work/$folder/$level"
    timing grade_paths "$folder" PATH_CLASSES="$classes" WORK_DIR="$work/$folder/$level" RUN_NAME="$level.func.slow" "$@"
}

sed '/port out_b/d' "$cases/timing_classes.tcl" >"$work/timing_classes_no_output.tcl"
expect pass "every endpoint down to 200 ps in a class" grade_paths_good \
    grade_paths timing_tight_clock "$cases/timing_classes.tcl" flat VTS="R SL"
expect pass "-42.9 ps, top reg capture/QN to top port out_b" grade_paths_selection \
    grade_paths timing_tight_clock "$cases/timing_classes.tcl" flat VTS="R SL"
expect fail "endpoints in no class, such as top reg capture/QN to top port out_b" grade_paths_unclassified \
    grade_paths timing_tight_clock "$work/timing_classes_no_output.tcl" unclassified
expect error "cannot read" grade_paths_no_classes grade_paths timing_tight_clock "$work/missing.tcl" missing
expect error "cannot read" grade_paths_no_view \
    grade_paths timing_tight_clock "$cases/timing_classes.tcl" view BLOCK_VIEWS="timing_block $work/missing.lib"
# The summary joins the offset table of the good case to the selections of the tight one
expect pass "+335.1  +257.1  +592.2" grade_summary \
    python3 checks/grade_summary.py --work "$work/timing_tight_clock" --offsets "$work/timing_good/func.slow.csv" \
    --offset "capture=capture" --port-class output --output "$work/grade_summary.txt" flat.func.slow
expect error "cannot read" grade_summary_missing \
    python3 checks/grade_summary.py --work "$work/missing" --offsets "$work/timing_good/func.slow.csv" \
    --offset "capture=capture" --output "$work/grade_summary.txt" flat.func.slow

# Scan shift
scan_shift() {
    local name=$1
    shift
    python3 checks/scan_shift.py --simulator "${SCAN_SHIFT_SIM:-}" --top scan_top --chains 2 --scan-clock scan_clk \
        --other-clock clk --hold scan_mode=1 --hold scan_en=1 --work "$work/$name" "$@"
}

for change in "$cases"/scan_*.diff; do
    name=$(basename "$change" .diff)
    patch --quiet --output=- "$cases/scan_good.v" "$change" >"$work/$name.v"
done
expect pass "2 chains shift by their flop count" scan_shift_good scan_shift scan_good --netlist "$cases/scan_good.v"
expect pass "1 spare flops off them" scan_shift_spare_flop \
    scan_shift scan_spare_flop --netlist "$work/scan_spare_flop.v"
expect fail "flops on no chain: 1 of 5, such as u_block/spare_0_flop" scan_shift_spare_clocked \
    scan_shift scan_spare_clocked --netlist "$work/scan_spare_clocked.v"
expect fail "chain 0: its output follows no delayed copy" scan_shift_enable_tied \
    scan_shift scan_enable_tied --netlist "$work/scan_enable_tied.v"
expect fail "chain 0: its output follows no delayed copy" scan_shift_gate_closed \
    scan_shift scan_gate_closed --netlist "$work/scan_gate_closed.v"
expect fail "chain 1: its output is still unknown" scan_shift_mux_swapped \
    scan_shift scan_mux_swapped --netlist "$work/scan_mux_swapped.v"
expect fail "passes through a0_buffer (AND2x2_ASAP7_75t_R)" scan_shift_chain_through_gate \
    scan_shift scan_chain_through_gate --netlist "$work/scan_chain_through_gate.v"
expect error "expected ';'" scan_shift_unreadable scan_shift scan_unreadable --netlist "$work/scan_unreadable.v"

# Control outputs from reset
reset_outputs() {
    local name=$1
    shift
    python3 checks/reset_outputs.py "${models[@]}" --log "$work/$name.simulation.log" "$@"
}

patch --quiet --output=- rtl/brc_cfg.sv "$cases/rtl_cfg_valid_unreset.diff" >"$work/brc_cfg.sv"
expect pass "ID 42524303, 2 dropped headers cleared by a write of STATUS" reset_outputs \
    reset_outputs reset_outputs --simulator "${RESET_OUTPUTS_SIM:-}" --revision 3
expect fail "cfg_out_valid is x" reset_outputs_unreset \
    reset_outputs reset_outputs_unreset --simulator "${RESET_OUTPUTS_SIM:-}" --revision 3 \
    --replace "rtl/brc_cfg.sv=$work/brc_cfg.sv"
expect error "cannot run" reset_outputs_no_simulator \
    reset_outputs reset_outputs_no_simulator --simulator no_such_simulator --revision 3

# A copy of the sources whose ID reads revision 0x02, as in releases 1.2 and 1.3, passes at revision 2
# and fails at revision 3
sed "s/BLOCK_ID = 32'h4252_4303;/BLOCK_ID = 32'h4252_4302;/" rtl/brc_cfg.sv >"$work/brc_cfg_revision_2.sv"
if cmp --quiet rtl/brc_cfg.sv "$work/brc_cfg_revision_2.sv"; then
    echo "selftest: FAIL, no BLOCK_ID of revision 0x03 in rtl/brc_cfg.sv to turn back to 0x02"
    exit 1
fi
expect pass "ID 42524302, 2 dropped headers cleared by a write of STATUS" reset_outputs_revision_2 \
    reset_outputs reset_outputs_revision_2 --simulator "${RESET_OUTPUTS_SIM:-}" --revision 2 \
    --replace "rtl/brc_cfg.sv=$work/brc_cfg_revision_2.sv"
expect fail "the read of ID returned 42524302, not 42524303" reset_outputs_revision_2_as_3 \
    reset_outputs reset_outputs_revision_2_as_3 --simulator "${RESET_OUTPUTS_SIM:-}" --revision 3 \
    --replace "rtl/brc_cfg.sv=$work/brc_cfg_revision_2.sv"

# Release 1.1's configuration block, the status clear taken out of the copy of revision 0x02, against
# revision 2
sed '/^--- a\/tb\//,$d' eco/brc_top/status_clear.patch >"$work/status_clear_rtl.patch"
patch --quiet -R --output=- "$work/brc_cfg_revision_2.sv" "$work/status_clear_rtl.patch" >"$work/brc_cfg_1_1.sv"
expect pass "reset outputs: PASS" reset_outputs_release_1_1 \
    reset_outputs reset_outputs_release_1_1 --simulator "${RESET_OUTPUTS_SIM:-}" --revision 1 \
    --replace "rtl/brc_cfg.sv=$work/brc_cfg_1_1.sv"
expect fail "the read of ID returned 42524301, not 42524302" reset_outputs_release_1_1_as_1_2 \
    reset_outputs reset_outputs_release_1_1_as_1_2 --simulator "${RESET_OUTPUTS_SIM:-}" --revision 2 \
    --replace "rtl/brc_cfg.sv=$work/brc_cfg_1_1.sv"
expect fail "STATUS counted 00 dropped headers after a write of 1, not 2 at revision 1" reset_outputs_revision_3_as_1 \
    reset_outputs reset_outputs_revision_3_as_1 --simulator "${RESET_OUTPUTS_SIM:-}" --revision 1

# Gate netlists: a netlist whose cfg_out_valid no reset reaches, and one without the top
expect fail "cfg_out_valid is x" reset_outputs_netlist_unreset \
    reset_outputs reset_outputs_netlist_unreset --simulator "${RESET_OUTPUTS_SIM:-}" --revision 3 \
    --netlist "$cases/reset_stub.v"
expect error "no module brc_top in the netlists" reset_outputs_netlist_no_top \
    reset_outputs reset_outputs_netlist_no_top --simulator "${RESET_OUTPUTS_SIM:-}" --revision 3 \
    --netlist "$cases/scan_good.v"

# Crossing exceptions in shift mode
shift_exceptions() {
    python3 checks/shift_exceptions.py --sdc "$cases/shift_exceptions.sdc" --top brc_lane "$@"
}

sed 's/.SE(enable_restored)/.SE(enable_inverted)/' "$cases/shift_good.v" >"$work/shift_inverted.v"
sed 's/^  SDFHx1_ASAP7_75t_R \\u_fifo.u_write_pointer_sync.stage/  DFFHQNx1_ASAP7_75t_R \\u_fifo.u_write_pointer_sync.stage/' \
    "$cases/shift_good.v" >"$work/shift_not_scan.v"
expect pass "shift exceptions: PASS, 1 endpoints" shift_exceptions_good shift_exceptions --netlist "$cases/shift_good.v"
expect fail "does not follow scan_en: 1 inversions" shift_exceptions_inverted \
    shift_exceptions --netlist "$work/shift_inverted.v"
expect fail "is a DFFHQNx1_ASAP7_75t_R, not a scan flop" shift_exceptions_not_scan \
    shift_exceptions --netlist "$work/shift_not_scan.v"
expect error "cannot read" shift_exceptions_missing shift_exceptions --netlist "$work/missing.v"

# IR limit of the routed top's own run
ir_limit() {
    python3 checks/ir_limit.py --limit 2.5 "$@"
}

expect pass "ir limit: PASS" ir_limit_good ir_limit "$cases/ir_good.txt"
expect fail "VDD 2.600% (18.20 mV) OVER 2.5%" ir_limit_over ir_limit "$cases/ir_over.txt"
expect error "no drop of VSS" ir_limit_no_vss ir_limit "$cases/ir_no_vss.txt"
ir_lanes() {
    python3 checks/ir_limit.py --limit 2.5 --lane-limit 3.0 --lane-report "$cases/lane_report.json" "$@"
}
expect pass "ir limit: PASS" ir_lanes_good ir_lanes "$cases/ir_lanes_good.txt"
expect fail "VDD at the lanes' pins 2.900% (worst u_lane0) + the lane's own 0.170% = 3.070% OVER 3.0%" ir_lanes_over ir_lanes "$cases/ir_lanes_over.txt"
expect error "7 lanes' pin drops on VDD, not 8" ir_lanes_missing ir_lanes "$cases/ir_lanes_missing.txt"
grade_macros=(--macro-mw=fakeram7_64x256=5.88 --macro-mw=fakeregfile_64x64=3.53 --macro-mw=fakeram7_256x32=2.35)
expect pass "fakeregfile_64x64 loaded with 3.53 mW" ir_grade_good ir_lanes "${grade_macros[@]}" "$cases/ir_grade_good.txt"
expect error "the run loaded fakeram7_64x256 with no figure, not 5.88 mW" ir_grade_standard_run \
    ir_lanes "${grade_macros[@]}" "$cases/ir_lanes_good.txt"
expect error "the run loaded fakeram7_256x32 with 2.35 mW, not 2.5 mW" ir_grade_other_figure \
    ir_lanes --macro-mw=fakeram7_256x32=2.5 "$cases/ir_grade_good.txt"

# Reference model self-test
model_test() {
    local name=$1
    shift
    python3 checks/model_test.py --log "$work/$name.simulation.log" "$@"
}

patch --quiet --output=- tb/brc_model_pkg.sv "$cases/model_rnd_truncates.diff" >"$work/brc_model_pkg.sv"
expect pass "model test: PASS" model_test model_test model_test --simulator "${MODEL_TEST_SIM:-}" \
    tb/brc_model_pkg.sv tb/brc_model_test.sv
expect fail "MODEL FAIL rnd rounds half up" model_test_truncates \
    model_test model_test_truncates --simulator "${MODEL_TEST_SIM:-}" "$work/brc_model_pkg.sv" tb/brc_model_test.sv
expect error "did not run" model_test_no_simulator \
    model_test model_test_no_simulator --simulator no_such_simulator tb/brc_model_pkg.sv tb/brc_model_test.sv

# Bench with the internal assertions
bench_assertions() {
    local name=$1
    shift
    python3 checks/bench_assertions.py "${models[@]}" --work "$work/$name" "$@"
}

for change in fifo_reads_early:rtl/brc_adc_fifo.sv lane_valid_early:rtl/brc_lane.sv cfg_loop_wins:rtl/brc_cfg.sv \
    corr_sweep_short:tb/brc_tb.sv align_word_flipped:rtl/brc_align.sv corr_tone4_inverted:rtl/brc_corr.sv \
    skew_read_gate_open:rtl/brc_skew_ram.sv coef_gate_test_low:rtl/brc_coef_ram.sv; do
    patch --quiet --output=- "${change#*:}" "$cases/bench_${change%%:*}.diff" >"$work/bench_${change%%:*}.sv"
done
expect pass "bench assertions: PASS, 1 runs" bench_assertions \
    bench_assertions bench_assertions --simulator "${BENCH_ASSERTIONS_SIM:-}" --test spectral
expect fail "fifo_never_empty_mid_word: the reader found the FIFO empty" bench_fifo_reads_early \
    bench_assertions bench_fifo_reads_early --simulator "${BENCH_ASSERTIONS_SIM:-}" --test regs \
    --replace "rtl/brc_adc_fifo.sv=$work/bench_fifo_reads_early.sv"
expect fail "valid_from_pair_48: smp_valid on pair 9" bench_lane_valid_early \
    bench_assertions bench_lane_valid_early --simulator "${BENCH_ASSERTIONS_SIM:-}" --test spectral \
    --replace "rtl/brc_lane.sv=$work/bench_lane_valid_early.sv"
expect fail "host_value_kept: LN_CORR of lane 0" bench_cfg_loop_wins \
    bench_assertions bench_cfg_loop_wins --simulator "${BENCH_ASSERTIONS_SIM:-}" --test loops \
    --replace "rtl/brc_cfg.sv=$work/bench_cfg_loop_wins.sv"
expect fail "no host write of LN_CORR met a gain loop update" bench_corr_sweep_short \
    bench_assertions bench_corr_sweep_short --simulator "${BENCH_ASSERTIONS_SIM:-}" --test loops \
    --replace "tb/brc_tb.sv=$work/bench_corr_sweep_short.sv"
expect fail "skew_word_holds_both_pairs: a skew buffer word was written" bench_align_word_flipped \
    bench_assertions bench_align_word_flipped --simulator "${BENCH_ASSERTIONS_SIM:-}" --test spectral \
    --replace "rtl/brc_align.sv=$work/bench_align_word_flipped.sv"
expect fail "the correlator completed 0 sets" bench_corr_tone4_inverted \
    bench_assertions bench_corr_tone4_inverted --simulator "${BENCH_ASSERTIONS_SIM:-}" --test corr \
    --replace "rtl/brc_corr.sv=$work/bench_corr_tone4_inverted.sv"
expect fail "gated_clock_follows_enable: the SRAM clock rose in a functional cycle" bench_skew_read_gate_open \
    bench_assertions bench_skew_read_gate_open --simulator "${BENCH_ASSERTIONS_SIM:-}" --test regs \
    --replace "rtl/brc_skew_ram.sv=$work/bench_skew_read_gate_open.sv"
expect fail "gated_clock_open_in_scan: no SRAM clock edge in a cycle with scan_en at 1" bench_coef_gate_test_low \
    bench_assertions bench_coef_gate_test_low --simulator "${BENCH_ASSERTIONS_SIM:-}" --test scan_gates \
    --replace "rtl/brc_coef_ram.sv=$work/bench_coef_gate_test_low.sv"
expect error "cannot run no_such_simulator" bench_no_simulator \
    bench_assertions bench_no_simulator --simulator no_such_simulator --test spectral

# Power by group, on a small sign-off folder of each level and on copies with one file changed
power_groups() {
    local top=$1
    python3 checks/power_groups.py --run "$top" --level top --lane-run "$cases/power_lane" \
        --limits "$cases/power_limits.toml"
}

power_case() {
    rm -rf "$work/$1"
    cp -r "$cases/power_top" "$work/$1"
}

power_case power_row_removed
sed -i '/^clkbuf_0_core_clk\t/d' "$work/power_row_removed/power/instances.tsv"
power_case power_row_short
sed -i 's/^\(hold1\t[^\t]*\)\t[^\t]*/\1/' "$work/power_row_short/power/instances.tsv"
power_case power_activity_unreadable
sed -i '3i set ::so::scale 2' "$work/power_activity_unreadable/activity/activity.tcl"
expect pass "power groups: PASS, the groups add up to 18.580 mW" power_groups_top power_groups "$cases/power_top"
expect pass "power groups: PASS, the groups add up to 1.000 mW" power_groups_lane \
    python3 checks/power_groups.py --run "$cases/power_lane" --level lane
expect pass "projected top: 12.796 mW" power_groups_projection power_groups "$cases/power_top"
expect fail "add up to 18.479 mW, not the sign-off's 18.580 mW" power_groups_row_removed \
    power_groups "$work/power_row_removed"
expect error "line 5: 5 fields, not 6" power_groups_row_short power_groups "$work/power_row_short"
expect error "line 3: cannot read this line" power_groups_activity_unreadable \
    power_groups "$work/power_activity_unreadable"
expect error "no power figure" power_groups_missing power_groups "$work/missing"
expect pass "brc_lane draws 1.000 mW on the workload, within its limit of 1 mW" power_groups_lane_limit \
    python3 checks/power_groups.py --run "$cases/power_lane" --level lane --limit-mw 1.0
expect fail "over the limit of 0.95 mW" power_groups_lane_over \
    python3 checks/power_groups.py --run "$cases/power_lane" --level lane --limit-mw 0.95

# GDS layers, on GDS of the small lane and its changed copies
layout_python=${LAYOUT_PYTHON:-python3}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

gds() {
    local name=$1 def=$2
    "$layout_python" flow/common/gds.py --platform "$platform" --vts R SL --def "$def" --top brc_lane \
        --output "$work/gds/$name.gds" >"$work/gds_$name.log" 2>&1 || echo "gds of $name failed; see $work/gds_$name.log"
}

# A copy of a GDS with one box added on a layer of one cell (box:LAYER/DATATYPE) or one instance
# of another cell placed in it (instance:NAME)
gds_changed() {
    "$layout_python" - "$@" <<'EOF' || echo "the changed copy $2 was not written"
import sys

import klayout.db as db

source, target, cell, change = sys.argv[1:]
layout = db.Layout()
layout.read(source)
kind, _, what = change.partition(":")
if kind == "box":
    layer, datatype = what.split("/")
    layout.cell(cell).shapes(layout.layer(int(layer), int(datatype))).insert(db.Box(0, 0, 400, 400))
else:
    layout.cell(cell).insert(db.CellInstArray(layout.cell(what).cell_index(), db.Trans()))
layout.write(target)
EOF
}

gds_layers() {
    "$layout_python" checks/gds_layers.py --platform "$platform" --top brc_lane "$@"
}

mkdir -p "$work/gds"
gds good "$lane_good"
gds routed_m6 "$work/lane_routed_m6.def"
gds hold_over "$work/lane_hold_over.def"
gds cell_moved "$work/lane_cell_moved.def"
gds_changed "$work/gds/good.gds" "$work/gds/active_added.gds" brc_lane box:11/0
gds_changed "$work/gds/good.gds" "$work/gds/flop_gate_added.gds" SDFHx1_ASAP7_75t_R box:7/0
gds_changed "$work/gds/good.gds" "$work/gds/flop_buffer_added.gds" SDFHx1_ASAP7_75t_R instance:BUFx2_ASAP7_75t_R
echo "not a layout" >"$work/gds/unreadable.gds"
expect pass "gds layers: PASS, no layer differs" gds_layers_equal \
    gds_layers "$work/gds/good.gds" "$work/gds/good.gds"
expect pass "only metal and via layers differ: 60/0 (M6) 1;" gds_layers_metal \
    gds_layers "$work/gds/good.gds" "$work/gds/routed_m6.gds"
expect fail "differ on layers other than metal and via: 1/0 (well drawing) 9" gds_layers_cells_added \
    gds_layers "$work/gds/good.gds" "$work/gds/hold_over.gds"
expect fail "differ on layers other than metal and via: 1/0 (well drawing) 2," gds_layers_cell_moved \
    gds_layers "$work/gds/good.gds" "$work/gds/cell_moved.gds"
expect fail "differ on layers other than metal and via: 11/0 (Active drawing) 1;" gds_layers_active_added \
    gds_layers "$work/gds/good.gds" "$work/gds/active_added.gds"
expect fail "differ on layers other than metal and via: 7/0 (GATE) 24;" gds_layers_flop_gate_added \
    gds_layers "$work/gds/good.gds" "$work/gds/flop_gate_added.gds"
expect fail "differ on layers other than metal and via: 1/0 (well drawing) 24," gds_layers_flop_buffer_added \
    gds_layers "$work/gds/good.gds" "$work/gds/flop_buffer_added.gds"
expect error "holds no cell brc_top" gds_layers_no_top \
    gds_layers --top brc_top "$work/gds/good.gds" "$work/gds/good.gds"
expect error "cannot read" gds_layers_missing gds_layers "$work/gds/good.gds" "$work/gds/missing.gds"
expect error "cannot read" gds_layers_unreadable gds_layers "$work/gds/good.gds" "$work/gds/unreadable.gds"
expect error "no technology file" gds_layers_no_platform \
    gds_layers --platform "$work/missing" "$work/gds/good.gds" "$work/gds/good.gds"

# Worst paths through the nets that an ECO touched
eco_paths=(python3 checks/eco_paths.py --nets "$cases/eco_nets.txt")
expect pass "1 of 2 reported paths through a touched net" eco_paths_touched \
    "${eco_paths[@]}" "$cases/eco_paths_good.txt"
expect pass "through _10486_, eco_headers_keep" eco_paths_nets "${eco_paths[@]}" "$cases/eco_paths_good.txt"
expect error "holds no path with its nets and slack" eco_paths_cut "${eco_paths[@]}" "$cases/eco_paths_cut.txt"
expect error "holds no path with its nets and slack" eco_paths_empty "${eco_paths[@]}" "$cases/eco_nets.txt"

# Nets of the worst paths, for the picture
path_nets=(python3 checks/path_nets.py --output "$work/path_nets.txt")
expect pass "1 paths, 5 nets" path_nets_worst "${path_nets[@]}" --below 15 "$cases/paths_worst.txt"
expect error "no path below -100.0 ps" path_nets_none "${path_nets[@]}" --below -100 "$cases/paths_worst.txt"
expect error "has no slack line" path_nets_no_slack "${path_nets[@]}" --below 15 "$cases/paths_no_slack.txt"
expect error "No such file" path_nets_missing "${path_nets[@]}" --below 15 "$work/missing.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
