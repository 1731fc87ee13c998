#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_check_cases.sh
# Shows that each design check fails on its bad inputs
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

python=${PYTHON:-python3}
cases=build/checks/selftest
"$python" tests/cases/make_check_cases.py "$cases" || exit 1
"$python" tests/cases/flat_timing/make_flat_cases.py "$cases/flat_timing" || exit 1
"$python" tests/cases/metal_space/make_metal_cases.py "$cases/metal_space" || exit 1

missed=0
count=0

# expect: pass or fail; text: a line that the output must contain
check() {
  local expect=$1 text=$2 name=$3
  shift 3
  count=$((count + 1))
  local output status
  output=$(timeout 1200 "$@" 2>&1)
  status=$?
  echo "$output" > "$cases/$name.log"
  local verdict
  verdict=$(echo "$output" | grep -E "^(FOURSTATE|SCAN SHIFT|SLVT SHARE|FLAT TIMING|TOP IR|TOP IR SELF-TEST|METAL SPACE) (PASS|FAIL)" | tail -1)
  if [[ $expect == fail && $status -ne 0 && $status -ne 124 && "$output" == *"$text"* ]] ||
     [[ $expect == pass && $status -eq 0 && "$output" == *"$text"* ]]; then
    echo "as expected  $name: $verdict"
  else
    echo "MISSED       $name: exit $status, expected $expect with '$text' ($cases/$name.log)"
    echo "             ${verdict:-no verdict line}"
    missed=$((missed + 1))
  fi
}

# ==============================================================================
# Four-state simulation
# ==============================================================================
check fail "UNKNOWN m_axi_awvalid" fourstate_awvalid_no_reset \
  "$python" scripts/fourstate_sim.py --root "$cases/rtl_no_awvalid_reset" --build "$cases/fourstate_awvalid"
check fail "cannot read design description" fourstate_no_design \
  "$python" scripts/fourstate_sim.py --design "$cases/missing.json" --build "$cases/fourstate_missing"
check fail "is missing" fourstate_no_model \
  "$python" scripts/fourstate_sim.py --models "$cases/missing_model.v" --build "$cases/fourstate_missing"

# ==============================================================================
# Scan shift
# ==============================================================================
shift_args=(--top chain_block --chains 2)
check pass "SCAN SHIFT PASS" shift_good \
  "$python" scripts/scan_shift.py --netlist "$cases/chain_good.v" "${shift_args[@]}" --build "$cases/shift_good"
check fail "chain 1: ends after 3 flops" shift_chain_cut \
  "$python" scripts/scan_shift.py --netlist "$cases/chain_cut.v" "${shift_args[@]}" --build "$cases/shift_cut"
check fail "chain 0: length 6" shift_enable_low \
  "$python" scripts/scan_shift.py --netlist "$cases/chain_enable_low.v" "${shift_args[@]}" --build "$cases/shift_enable"
check fail "declaration not understood" shift_garbled \
  "$python" scripts/scan_shift.py --netlist "$cases/chain_garbled.v" "${shift_args[@]}" --build "$cases/shift_garbled"
check fail "is missing" shift_no_netlist \
  "$python" scripts/scan_shift.py --netlist "$cases/missing.v" "${shift_args[@]}" --build "$cases/shift_missing"
check fail "is missing" shift_no_database \
  "$python" scripts/scan_shift.py --odb "$cases/missing.odb" "${shift_args[@]}" --build "$cases/shift_missing"

# ==============================================================================
# SLVT share
# ==============================================================================
check pass "SLVT SHARE PASS" slvt_good \
  "$python" scripts/slvt_share.py --netlist "$cases/slvt_good.v" --top chain_block --build "$cases/slvt"
check fail "above 28%" slvt_high \
  "$python" scripts/slvt_share.py --netlist "$cases/slvt_high.v" --top chain_block --build "$cases/slvt"
check fail "has no module" slvt_wrong_top \
  "$python" scripts/slvt_share.py --netlist "$cases/slvt_good.v" --top fdp_port --build "$cases/slvt"
check fail "is missing" slvt_no_database \
  "$python" scripts/slvt_share.py --odb "$cases/missing.odb" --top chain_block --build "$cases/slvt"

# ==============================================================================
# Flat timing
# ==============================================================================
# A two-level netlist of a few cells stands in for the design, so that each
# case takes seconds.
flat=$cases/flat_timing
flat_design=(--top tiny_top --partition tiny_part --clock clk --clock-pin clk --jobs 2)
flat_args=("${flat_design[@]}" --mode "func=$flat/tiny.sdc")
check pass "FLAT TIMING PASS" flat_good \
  "$python" scripts/flat_timing.py --port-dir "$flat/good/port" --top-dir "$flat/good/top" "${flat_args[@]}" \
  --build "$cases/flat_good"
check fail "limit missed: func slow derated_skew" flat_skew \
  "$python" scripts/flat_timing.py --port-dir "$flat/skew/port" --top-dir "$flat/skew/top" "${flat_args[@]}" \
  --corners slow --build "$cases/flat_skew"
check fail "limit missed: func slow setup_slack" flat_setup_limit \
  "$python" scripts/flat_timing.py --port-dir "$flat/good/port" --top-dir "$flat/good/top" "${flat_args[@]}" \
  --corners slow --limit setup_slack=2000 --build "$cases/flat_setup"
check fail "would loosen" flat_loose_limit \
  "$python" scripts/flat_timing.py --port-dir "$flat/good/port" --top-dir "$flat/good/top" "${flat_args[@]}" \
  --corners slow --limit derated_skew=200 --build "$cases/flat_loose"
check fail "drivers have no parasitics" flat_unannotated \
  "$python" scripts/flat_timing.py --port-dir "$flat/unannotated/port" --top-dir "$flat/unannotated/top" "${flat_args[@]}" \
  --corners slow --build "$cases/flat_unannotated"
check fail "SS.spef is missing" flat_no_spef \
  "$python" scripts/flat_timing.py --port-dir "$flat/no_spef/port" --top-dir "$flat/no_spef/top" "${flat_args[@]}" \
  --build "$cases/flat_no_spef"
check fail "final.v is missing" flat_no_netlist \
  "$python" scripts/flat_timing.py --port-dir "$flat/missing" --top-dir "$flat/good/top" "${flat_args[@]}" \
  --build "$cases/flat_no_netlist"
check fail "line not understood: constraints read" flat_unparsed_line \
  "$python" scripts/flat_timing.py --port-dir "$flat/good/port" --top-dir "$flat/good/top" "${flat_design[@]}" \
  --mode "func=$flat/chatty.sdc" --corners slow --build "$cases/flat_unparsed"
check fail "holds no instance of tiny_part" flat_unlinked \
  "$python" scripts/flat_timing.py --port-dir "$flat/unlinked/port" --top-dir "$flat/unlinked/top" "${flat_args[@]}" \
  --corners slow --build "$cases/flat_unlinked"
check pass "not sign-off figures" flat_development \
  "$python" scripts/flat_timing.py --port-dir "$flat/no_spef/port" --top-dir "$flat/no_spef/top" "${flat_args[@]}" \
  --corners slow --development-no-spef --build "$cases/flat_development"

# ==============================================================================
# Top IR drop
# ==============================================================================
check pass "TOP IR SELF-TEST PASS" top_ir_hand \
  "$python" scripts/top_ir.py --self-test --build "$cases/top_ir_hand"
check fail "limit missed: VDD drops 14.848 mV" top_ir_hot \
  "$python" scripts/top_ir.py --grid tests/cases/top_ir_hot/strap.grid --power tests/cases/top_ir_hot/instances.tsv \
  --partition strap_part --build "$cases/top_ir_hot"

# ==============================================================================
# Metal spacing
# ==============================================================================
metal=$cases/metal_space
check pass "METAL SPACE PASS" metal_good \
  "$python" scripts/metal_space.py --gds "$metal/good.gds" --threads 1 --build "$cases/metal_good"
check fail "M3.S.2  minimum 25 nm: 1 markers, 0 of the stock class, 1 fail" metal_tip_side \
  "$python" scripts/metal_space.py --gds "$metal/tip_side.gds" --threads 1 --build "$cases/metal_tip_side"
check pass "M3.S.2  minimum 25 nm: 1 markers, 1 of the stock class, 0 fail" metal_stock_via_pad \
  "$python" scripts/metal_space.py --gds "$metal/stock_via_pad.gds" --threads 1 --build "$cases/metal_stock_via_pad"
check fail "M3: 1 of these markers are gaps below 18 nm" metal_via_pad_17 \
  "$python" scripts/metal_space.py --gds "$metal/via_pad_17.gds" --threads 1 --build "$cases/metal_via_pad_17"
check fail "M3.S.2  minimum 25 nm: 1 markers, 0 of the stock class, 1 fail" metal_line_end_side \
  "$python" scripts/metal_space.py --gds "$metal/line_end_side.gds" --threads 1 --build "$cases/metal_line_end_side"
check fail "M2: 1 of these markers are gaps below 18 nm" metal_tip_tip_12 \
  "$python" scripts/metal_space.py --gds "$metal/tip_tip_12.gds" --threads 1 --build "$cases/metal_tip_tip_12"
check fail "M3 (30/0) is not in" metal_no_m3 \
  "$python" scripts/metal_space.py --gds "$metal/no_m3.gds" --threads 1 --build "$cases/metal_no_m3"
check fail "is missing" metal_no_layout \
  "$python" scripts/metal_space.py --gds "$metal/missing.gds" --threads 1 --build "$cases/metal_missing"

echo "$((count - missed)) of $count cases as expected"
[[ $missed -eq 0 ]]
