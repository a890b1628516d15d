#!/usr/bin/env bash
# Sign-off's drc check on a level's build with seeds FIRST to LAST, DRAWS draws side by side
# (each with 4 jobs), each into BUILD/signoff/drc_seedN, then the windows of every draw by
# scripts/drc_windows.py: with NOTCH_X and NOTCH_Y set, the windows that hold layout and
# were left unchecked fail it.
# usage: scripts/drc_draws.sh VARIANT BUILD FIRST LAST [DRAWS] [COLUMNS ROWS] [EARLIER_DRC_FOLDER ...]
set -uo pipefail
variant=$1 build=$2 first=$3 last=$4 draws=${5:-3} columns=${6:-17} rows=${7:-12}
shift $(( $# < 7 ? $# : 7 ))
earlier=("$@")
status=0
draw() {
  local seed=$1 out=$build/signoff/drc_seed$1
  if signoff run signoff/sangli_mma.toml ${variant:+-D variant=$variant} -D build=$build --only drc \
      --seed "$seed" -j 4 --out "$out" > "$build/signoff/drc_seed$seed.log" 2>&1; then
    echo "drc draws: seed $seed $(tail -n 1 "$build/signoff/drc_seed$seed.log")"
  else
    echo "drc draws: seed $seed FAILED: $(tail -n 1 "$build/signoff/drc_seed$seed.log")"
    return 1
  fi
}
export -f draw
export variant build
mkdir -p "$build/signoff"
seq "$first" "$last" | xargs -P "$draws" -I{} bash -c 'draw {}' || status=1
folders=("${earlier[@]}")
for seed in $(seq 1 "$last"); do
  [ -d "$build/signoff/drc_seed$seed/drc" ] && folders+=("$build/signoff/drc_seed$seed/drc")
done
python3 scripts/drc_windows.py ${NOTCH_X:+--notch "$NOTCH_X" "$NOTCH_Y"} "$columns" "$rows" "${folders[@]}" || status=1
exit $status
