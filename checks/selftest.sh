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
expect fail "the top needs --halo" floorplan_top_no_halo \
    floorplan --level top --lef "$cases/brc_lane_abstract.lef" --settings "$cases/top_settings.tcl" \
    --def "$top_good"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
