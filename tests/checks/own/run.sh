#!/usr/bin/env bash
# tests/checks/own/run.sh [FOLDER]: each own check on its good input and on spoiled ones
set -uo pipefail
cd "$(dirname "$0")/../../.."

folder=${1:-build/checks_own/tests}
results=build/pnr/results/asap7/sangli_mma/base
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
[ -f "$netlist" ] || netlist=build/pnr/sangli_mma_placed.v
def=${CHECK_DEF:-$results/6_final.def}
[ -f "$def" ] || def=$results/3_place.def
spef=${CHECK_SPEF:-$results/6_final.spef}
gds=${CHECK_GDS:-$results/6_final.gds}
description=${SCAN_DESCRIPTION:-build/handoff/sangli_mma.scan}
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
scan="python3 scripts/scan_shift.py --work $folder/scan"
case_run scan_shift_good 0 '^16 passed, 0 failed' $scan --netlist "$chained" --chains "$description"
case_run scan_shift_swapped_links 1 '^FAIL chain  1 ' $scan --netlist "$folder/swapped_links.v" --chains "$description"
case_run scan_shift_si_reconnected 1 '^FAIL chain  5 ' $scan --netlist "$folder/si_reconnected.v" --chains "$description"
case_run scan_shift_no_description 2 'cannot run' $scan --netlist "$chained" --chains "$folder/missing.scan"
python3 tests/checks/own/unbalance_chains.py "$description" "$folder/unbalanced.scan"
case_run scan_shift_unbalanced 1 '^FAIL description: chain lengths' $scan --netlist "$chained" --chains "$folder/unbalanced.scan"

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

# layers of the GDS
"$python_exe" tests/checks/own/make_gds.py "$folder/gds" > "$folder/make_gds.log" 2>&1 || stop "$folder/make_gds.log"
layers="timeout 600 $python_exe scripts/gds_layers.py"
case_run gds_layers_good 0 'gds layers: PASS' $layers "$folder/gds/good.gds"
if [ -f "$gds" ]; then
  case_run gds_layers_final 0 'gds layers: PASS' $layers "$gds"
fi
case_run gds_layers_m8_shape 1 '80/0 .*FAIL above M7' $layers "$folder/gds/m8_shape.gds"
case_run gds_layers_unreadable 2 'cannot be read' $layers "$folder/gds/not_a_layout.gds"
case_run gds_layers_no_map 2 'layer map .* is missing' $layers "$folder/gds/good.gds" --kit-map "$folder/missing.lyp"

# Skew at the port registers, and the same with 400 ps of latency on one of
# them. A routed layout without the flow's SPEF is extracted once.
skew="timeout 1800 openroad -exit -no_init scripts/port_skew.tcl"
case_run port_skew_good 0 'port skew: .*PASS' env DESIGN_DEF="$def" SPEF="$spef" WORK="$folder/skew" $skew
[ -n "$spef" ] || [ ! -f "$folder/skew/extracted.spef" ] || spef=$folder/skew/extracted.spef
case_run port_skew_latency 1 '^FAIL SS op ' env DESIGN_DEF="$def" SPEF="$spef" WORK="$folder/skew" \
  EXTRA_TCL=tests/checks/own/port_skew_latency.tcl $skew

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
