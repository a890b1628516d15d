#!/usr/bin/env bash
# tests/checks/own/run.sh [FOLDER]: each own check on its good input and on spoiled ones
set -uo pipefail
cd "$(dirname "$0")/../../.."

folder=${1:-${BUILD:-build}/checks_own/tests}
build=${BUILD:-build}
results=$build/pnr/results/asap7/sangli_mma/base
python_exe=${PYTHON_EXE:-python3}
rm -rf "$folder"
mkdir -p "$folder"

passed=0
failed=0

# case_run LABEL STATUS PATTERN COMMAND...: the command must exit with STATUS
# (any but 0 for "nonzero") and print a line matching PATTERN
case_run() {
  local label=$1 status=$2 pattern=$3
  shift 3
  local log="$folder/$label.log" start seen took
  start=$(date +%s)
  "$@" > "$log" 2>&1
  seen=$?
  took=$(($(date +%s) - start))
  if { [ "$status" = nonzero ] && [ "$seen" -ne 0 ] || [ "$seen" = "$status" ]; } && grep -qE "$pattern" "$log"; then
    passed=$((passed + 1))
    printf 'ok   %-28s exit %d, %s (%d s)\n' "$label" "$seen" "$(grep -E "$pattern" "$log" | head -1 | cut -c1-100)" "$took"
  else
    failed=$((failed + 1))
    printf 'FAIL %-28s exit %d, expected %s and a line like /%s/ (%d s)\n' "$label" "$seen" "$status" "$pattern" "$took"
    tail -15 "$log" | sed 's/^/     /'
  fi
}
stop() {
  cat "$@"
  echo "checks: $passed passed, $((failed + 1)) failed"
  exit 1
}

# Inputs: the final layout, else the placed one, or those that CHECK_NETLIST,
# CHECK_DEF, CHECK_SPEF, CHECK_GDS and SCAN_DESCRIPTION name. They are copied
# so that a flow run meanwhile cannot change them.
mkdir -p "$folder/inputs"
netlist=${CHECK_NETLIST:-$results/6_final.v}
[ -f "$netlist" ] || netlist=$build/pnr/sangli_mma_placed.v
def=${CHECK_DEF:-$results/6_final.def}
[ -f "$def" ] || def=$results/3_place.def
spef=${CHECK_SPEF:-$results/6_final.spef}
gds=${CHECK_GDS:-$results/6_final.gds}
description=${SCAN_DESCRIPTION:-$build/handoff/sangli_mma.scan}
for file in "$netlist" "$def" "$spef" "$gds" "$description"; do
  if [ -f "$file" ]; then
    cp "$file" "$folder/inputs/"
    echo "input: $file"
  fi
done
netlist=$folder/inputs/$(basename "$netlist")
def=$folder/inputs/$(basename "$def")
spef=$folder/inputs/$(basename "$spef")
[ -f "$spef" ] || spef=
gds=$folder/inputs/$(basename "$gds")
description=$folder/inputs/$(basename "$description")

# Scan shift on the flow's chain description. Without one the chains are
# traced from the netlist, or stitched for the test where it has none.
chained=$netlist
if [ -f "$description" ]; then
  echo "scan shift: chains as the flow describes them"
elif python3 tests/checks/own/trace_chains.py "$netlist" "$folder/traced.scan" > "$folder/trace.log" 2>&1; then
  description=$folder/traced.scan
  echo "scan shift: no chain description, chains traced from the netlist ($(tail -1 "$folder/trace.log"))"
else
  chained=$folder/stitched.v
  description=$folder/stitched.scan
  python3 tests/checks/own/stitch_chains.py "$netlist" "$chained" "$description" > "$folder/stitch.log" 2>&1 ||
    stop "$folder/trace.log" "$folder/stitch.log"
  echo "scan shift: the netlist has no chains, stitched for the test ($(tail -1 "$folder/stitch.log"))"
fi
python3 tests/checks/own/spoil_chains.py "$chained" "$description" "$folder" > "$folder/spoil.log" 2>&1 ||
  stop "$folder/spoil.log"
scan="python3 scripts/scan_shift.py --work $folder/scan --platform $build/platform/asap7_m7"
case_run scan_shift_good 0 '^16 passed, 0 failed' $scan --netlist "$chained" --chains "$description"
case_run scan_shift_swapped_links 1 '^FAIL chain  1 ' $scan --netlist "$folder/swapped_links.v" --chains "$description"
case_run scan_shift_si_reconnected 1 '^FAIL chain  5 ' $scan --netlist "$folder/si_reconnected.v" --chains "$description"
case_run scan_shift_no_description 2 'cannot run' $scan --netlist "$chained" --chains "$folder/missing.scan"
python3 tests/checks/own/spoil_description.py "$description" "$folder" > "$folder/spoil_description.log" 2>&1 ||
  stop "$folder/spoil_description.log"
case_run scan_shift_unbalanced 1 '^FAIL description: chain lengths' $scan --netlist "$chained" --chains "$folder/unbalanced.scan"
case_run scan_shift_swapped_cells 1 '^FAIL chain  4 order: 2 of' $scan --netlist "$chained" --chains "$folder/swapped_cells.scan"
case_run scan_shift_cell_polarity 1 '^FAIL chain  7 polarity: 1 of' $scan --netlist "$chained" \
  --chains "$folder/cell_polarity.scan"
case_run scan_shift_chain_inversion 1 '^FAIL chain  9  scan_in' $scan --netlist "$chained" \
  --chains "$folder/chain_inversion.scan"
case_run scan_shift_no_shift_enable 2 'cannot run: .*load_unload does not set scan_en' $scan --netlist "$chained" \
  --chains "$folder/no_shift_enable.scan"
case_run scan_shift_shift_enable_low 1 '^0 passed' $scan --netlist "$chained" --chains "$folder/shift_enable_low.scan"

# four-state reset: the RTL, the netlist, and the RTL with the ring segment's reset taken out
mkdir -p "$folder/rtl_no_reset"
cp -r rtl "$folder/rtl_no_reset/"
patch -s -d "$folder/rtl_no_reset" -p1 < tests/checks/own/fourstate_ring_no_reset.patch || stop /dev/null
fourstate="make --no-print-directory -f tools/checks.mk CHECKS_OWN=$folder/fourstate"
case_run fourstate_rtl 0 '^fourstate: PASS' $fourstate fourstate-rtl
case_run fourstate_netlist 0 '^fourstate: PASS' $fourstate fourstate-netlist FOURSTATE_NETLIST="$netlist"
case_run fourstate_rtl_no_reset nonzero 'ring_out unknown' $fourstate fourstate-rtl FOURSTATE_RTL="$folder/rtl_no_reset/rtl"

# SLVT share
python3 tests/checks/own/slvt_netlist.py "$netlist" "$folder/slvt_33.v" 33 > "$folder/slvt_netlist.log" 2>&1 ||
  stop "$folder/slvt_netlist.log"
case_run slvt_share_good 0 'slvt share: .*PASS' python3 scripts/slvt_share.py "$netlist"
case_run slvt_share_33_percent 1 'slvt share: .*FAIL' python3 scripts/slvt_share.py "$folder/slvt_33.v"

# equivalence with the RTL: the netlist, and a copy with one gate of another function
python3 tests/checks/own/spoil_gate.py "$netlist" "$folder/gate_changed.v" u_write_path.wr_ready \
  > "$folder/spoil_gate.log" 2>&1 || stop "$folder/spoil_gate.log"
equivalence="make --no-print-directory -f tools/checks.mk EQ_DIR=$folder/equivalence equivalence-netlist"
case_run equivalence_good 0 '^equivalence: PASS' $equivalence EQ_CHECK_NETLIST="$netlist"
case_run equivalence_gate_changed nonzero '^equivalence: FAIL \(exit 1\)' $equivalence \
  EQ_CHECK_NETLIST="$folder/gate_changed.v" EQ_CHECK_JOB=gate_changed

# layers of the GDS
"$python_exe" tests/checks/own/make_gds.py "$folder/gds" > "$folder/make_gds.log" 2>&1 || stop "$folder/make_gds.log"
layers="timeout 600 $python_exe scripts/gds_layers.py --platform-map $build/platform/asap7_m7/KLayout/asap7.lyp"
case_run gds_layers_good 0 'gds layers: PASS' $layers "$folder/gds/good.gds"
if [ -f "$gds" ]; then
  case_run gds_layers_final 0 'gds layers: PASS' $layers "$gds" --outline "$def"
fi
case_run gds_layers_m8_shape 1 '80/0 .*FAIL above M7' $layers "$folder/gds/m8_shape.gds"
case_run gds_layers_outline_good 0 'gds layers: PASS' $layers "$folder/gds/good.gds" --outline "$folder/gds/outline.def"
case_run gds_layers_beyond_outline 1 'FAIL top cell sangli_mma spans' $layers "$folder/gds/outside.gds" \
  --outline "$folder/gds/outline.def"
case_run gds_layers_unreadable 2 'cannot be read' $layers "$folder/gds/not_a_layout.gds"
case_run gds_layers_no_map 2 'layer map .* is missing' $layers "$folder/gds/good.gds" --kit-map "$folder/missing.lyp"

# LEF view against the layout's DEF, and spoiled copies of the view
lef=${LEF_VIEW:-$build/handoff/sangli_mma.lef}
[ -f "$lef" ] && cp "$lef" "$folder/inputs/" && lef=$folder/inputs/$(basename "$lef")
python3 tests/checks/own/spoil_lef.py "$lef" "$folder/lef" > "$folder/spoil_lef.log" 2>&1 || stop "$folder/spoil_lef.log"
lef_check() {
  LEF_VIEW=$1 DESIGN_DEF=$def TECH_LEF=${LEF_TECH:-} WORK=$folder/lef/work \
    timeout 600 openroad -exit -no_init scripts/check_lef.tcl
}
case_run lef_good 0 '^lef view: PASS' lef_check "$lef"
case_run lef_obstruction_in_notch 1 '^FAIL .*obstructions off M1 to M7 or outside the L' \
  lef_check "$folder/lef/obstruction_in_notch.lef"
case_run lef_notch_pins_swapped 1 '^FAIL write pins out of order: wr_data\[4\]' lef_check "$folder/lef/notch_pins_swapped.lef"
case_run lef_m8_obstruction 1 '^FAIL shapes on .*M8' lef_check "$folder/lef/m8_obstruction.lef"
case_run lef_no_obstructions 1 '^FAIL obstructions do not cover the L: M1 has no obstruction' \
  lef_check "$folder/lef/no_obstructions.lef"
case_run lef_no_view 2 'cannot run: no file' lef_check "$folder/missing.lef"

# LEF view against the level's committed abstract (LEF_REFERENCE, the 800 MHz grade's by
# default), and with one pin moved
compare="python3 scripts/lef_compare.py"
reference=${LEF_REFERENCE:-doc/lef_abstract.txt}
sed '0,/^ *RECT /s/^\( *RECT *[0-9.]* \)\([0-9.]*\)/\1999.9/' "$lef" > "$folder/lef/pin_moved.lef"
case_run lef_compare_good 0 '^lef compare: PASS' $compare "$lef" "$reference"
case_run lef_compare_pin_moved 1 '^FAIL pins that differ: clk' $compare "$folder/lef/pin_moved.lef" "$reference"
case_run lef_compare_no_view 2 'cannot read' $compare "$folder/missing.lef" "$reference"

# stack set-up against the kit, and spoiled copies of the technology LEF
platform=${PLATFORM_DERIVED:-$build/platform/asap7_m7}
python3 tests/checks/own/spoil_platform.py "$platform" "$folder/platform" > "$folder/spoil_platform.log" 2>&1 ||
  stop "$folder/spoil_platform.log"
stack="python3 scripts/check_platform.py ${PLATFORM_KIT:+--kit $PLATFORM_KIT} --derived"
case_run platform_good 0 '^platform: PASS' $stack "$platform"
case_run platform_spacing_changed 1 "^FAIL lef/.*'SPACING 0.019 ; .*' where the kit has 'SPACING 0.018" \
  $stack "$folder/platform/spacing_changed"
case_run platform_m6_removed 1 '^FAIL lef/.* names no removed layer: LAYER M6' $stack "$folder/platform/m6_removed"
case_run platform_missing 2 'cannot run: .* is missing' $stack "$folder/missing_platform"

# The level's insertion reference is taken here, and the variables are cleared so that
# the cases below set them only where they mean to.
insertion_reference=${INSERTION_REFERENCE:-doc/port_insertion.csv}
unset INSERTION_REFERENCE INSERTION_GRADE

# Skew at the port registers, and the same with 400 ps of latency on one of
# them. A routed layout without the flow's SPEF is extracted once.
skew="timeout 1800 openroad -exit -no_init scripts/port_skew.tcl"
case_run port_skew_good 0 'port skew: .*PASS' env DESIGN_DEF="$def" SPEF="$spef" PLATFORM_DIR="$platform" WORK="$folder/skew" $skew
[ -n "$spef" ] || [ ! -f "$folder/skew/extracted.spef" ] || spef=$folder/skew/extracted.spef
case_run port_skew_latency 1 '^FAIL SS op ' env DESIGN_DEF="$def" SPEF="$spef" PLATFORM_DIR="$platform" WORK="$folder/skew" \
  EXTRA_TCL=tests/checks/own/port_skew_latency.tcl $skew

# Mean insertion of each port group against the committed figures of the level
# (INSERTION_REFERENCE and GRADE, release 1.2's of the 800 MHz grade by default), then
# against a copy with one figure changed by 40 ps and a copy with an unparsed figure.
grade=${GRADE:-800}
reference=$insertion_reference
awk -F, -v grade="$grade" '$1 == grade && $2 == "SS" && $3 == "wr" { $4 += 40 } { print }' OFS=, "$reference" \
  > "$folder/insertion_changed.csv"
sed "s/^$grade,FF,op,.*/$grade,FF,op,one hundred/" "$reference" > "$folder/insertion_unparsed.csv"
case_run port_insertion_good 0 '^PASS SS wr .*insertion mean' env DESIGN_DEF="$def" SPEF="$spef" PLATFORM_DIR="$platform" \
  WORK="$folder/skew" INSERTION_REFERENCE="$reference" INSERTION_GRADE="$grade" $skew
case_run port_insertion_changed 1 '^FAIL SS wr .*insertion mean .*: -[0-9.]+ ps, window 10.0 ps' env DESIGN_DEF="$def" SPEF="$spef" \
  PLATFORM_DIR="$platform" WORK="$folder/skew" INSERTION_REFERENCE="$folder/insertion_changed.csv" INSERTION_GRADE="$grade" $skew
case_run port_insertion_unparsed 2 'cannot run: .*unparsed line' env DESIGN_DEF="$def" SPEF="$spef" PLATFORM_DIR="$platform" \
  WORK="$folder/skew" INSERTION_REFERENCE="$folder/insertion_unparsed.csv" INSERTION_GRADE="$grade" $skew

# Timing model of func at SS against the block, timed once, and five spoiled
# views: a setup constraint doubled, an output 100 ps late, a hold constraint
# 50 ps short, a hold arc left out, and the shift view's library name.
timing_view=${TIMING_VIEW:-$build/handoff/sangli_mma_ss.lib}
timing_spef=${TIMING_SPEF:-$build/handoff/sangli_mma_ss.spef}
cp "$timing_view" "$timing_spef" "$folder/inputs/" || stop /dev/null
timing_view=$folder/inputs/$(basename "$timing_view")
timing_spef=$folder/inputs/$(basename "$timing_spef")
python3 tests/checks/own/spoil_timing_model.py "$timing_view" "$folder/timing" > "$folder/spoil_timing.log" 2>&1 ||
  stop "$folder/spoil_timing.log"
timing="MODEL_CORNER=ss MODEL_SDC=constraints/sangli_mma.func.sdc MODEL_PLATFORM=$platform"
case_run timing_model_block 0 'block timed' env $timing MODEL_ROLE=block MODEL_NETLIST="$netlist" \
  MODEL_SPEF="$timing_spef" MODEL_OUT="$folder/timing/block.slack" \
  timeout 1800 openroad -exit -no_init scripts/check_timing_model.tcl
model() {
  env $timing MODEL_ROLE=model MODEL_LIB="$1" MODEL_BLOCK="${2:-$folder/timing/block.slack}" \
    MODEL_WORK="$folder/timing/top" timeout 600 sta -no_splash -no_init -exit scripts/check_timing_model.tcl
}
case_run timing_model_good 0 '^timing model: func SS PASS' model "$timing_view"
case_run timing_model_setup_doubled 1 '^  op_data\[5\]: setup' model "$folder/timing/setup_doubled.lib"
case_run timing_model_output_late 1 '^  rd_data\[3\]: setup' model "$folder/timing/output_late.lib"
case_run timing_model_hold_relaxed 1 '^  wr_data\[7\]: hold' model "$folder/timing/hold_relaxed.lib"
case_run timing_model_hold_dropped 1 '^  op_valid: hold only in the block' model "$folder/timing/hold_dropped.lib"
case_run timing_model_renamed 2 'cannot run: .* holds library .sangli_mma_shift_ss.' model "$folder/timing/renamed.lib"
case_run timing_model_no_block 2 'cannot run: no file' model "$timing_view" "$folder/timing/missing.slack"

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
