#!/usr/bin/env bash
# Sign-off's drc check on a level's build, one draw a seed ('default' for the draw without
# --seed), DRC_DRAWS draws side by side (default 3) of DRC_JOBS jobs each (default 4), each
# into BUILD/signoff/drc_SEED with its log beside it. Each finished draw gets a record
# RECORDS/SEED.txt, written by scripts/drc_windows.py record: only a draw that passed with
# the level's full count of clips gets one. DRC_AGAIN gives the reason when seeds that were
# drawn before are drawn again; a seed whose record exists is not drawn without it. Then the
# coverage of every record in RECORDS (scripts/drc_windows.py coverage), held to the GDS hash
# that runs/release-builds.csv records for the level's release build where it has one. Exit 1 if a draw got no record or coverage fails.
# usage: scripts/drc_draws.sh LEVEL BUILD RECORDS SEED [SEED ...]
set -uo pipefail
if [ $# -lt 4 ]; then
  sed -n '2,10p' "$0" >&2
  exit 2
fi
level=$1 build=$2 records=$3
shift 3
case $level in
  sangli_mma|sangli_mma-937) grid="21 14" count=59 notch="123.984 75.600" ;;
  sangli_mma-compact|sangli_mma-937-compact) grid="17 12" count=41 notch="100.224 61.020" ;;
  *) echo "drc draws: no window grid for level '$level'" >&2; exit 2 ;;
esac
variant=${level#sangli_mma}
gds=$build/pnr/results/asap7/sangli_mma/base/6_final.gds
[ -f "$gds" ] || { echo "drc draws: no $gds" >&2; exit 2; }
mkdir -p "$build/signoff" "$records"
for seed in "$@"; do
  if [ -e "$records/$seed.txt" ] && [ -z "${DRC_AGAIN:-}" ]; then
    echo "drc draws: $records/$seed.txt exists; set DRC_AGAIN to draw seed $seed again" >&2
    exit 2
  fi
done
draw() {
  local seed=$1 out=$build/signoff/drc_$1 log=$build/signoff/drc_$1.log start end
  local seeding=()
  [ "$seed" = default ] || seeding=(--seed "$seed")
  start=$(date +%s)
  signoff run signoff/sangli_mma.toml ${variant:+-D variant=$variant} -D build="$build" --only drc \
    "${seeding[@]}" -j "${DRC_JOBS:-4}" --out "$out" > "$log" 2>&1
  local status=$?
  end=$(date +%s)
  echo "drc draws: $level draw $seed ended with exit $status after $((end - start)) s: $(tail -n 1 "$log")"
  DRC_WINDOWS_JOBS=${DRC_JOBS:-4} python3 scripts/drc_windows.py record --level "$level" --seed "$seed" --count "$count" \
    --jobs "${DRC_JOBS:-4}" --seconds $((end - start)) ${DRC_AGAIN:+--again "$DRC_AGAIN"} \
    --notch $notch $grid "$gds" "$out" "$records/$seed.txt"
}
export -f draw
export level build records gds count notch grid variant
status=0
printf '%s\n' "$@" | xargs -P "${DRC_DRAWS:-3}" -I{} bash -c 'draw {}' || status=1
recorded=()
grep -q "^$level,6_final.gds," runs/release-builds.csv && recorded=(--recorded runs/release-builds.csv)
python3 scripts/drc_windows.py coverage --count "$count" "${recorded[@]}" \
  --notch $notch $grid "$records"/*.txt || status=1
exit $status
