#!/bin/bash
# routing of the changed nets with every other net held, called by make
# 4lane-m2-route from the sources' copy (derivative/m2/layout.mk).
#
# usage: route.sh BUILD LOGS BASE_DEF ROUNDS
set -euo pipefail
build=$1
logs=$2
base_def=$3
rounds=$4
here=$(dirname "$(readlink -f "$0")")
openroad="openroad -no_init -no_splash -exit"
mkdir -p "$logs" "$build/reports"

step() {
  local name=$1
  shift
  echo "$name: $*"
  local start
  start=$(date +%s)
  env "$@" 2>&1 | tee "$logs/$name.log"
  echo "$name $(( $(date +%s) - start )) s" | tee "$logs/$name.time"
}

export BUILD_DIR=$build
step 5_2_open $openroad "$here/route_open.tcl"

# a held net whose wires deny a changed net its pin is released and routed
# again with the changed nets, on Metal1 to Metal4 as they are
released=$build/released_nets.txt
: > "$released"
round=1
while true; do
  step 5_2_hold_$round python3 "$here/wires.py" hold --base "$base_def" --open "$build/5_2_open.def" \
    --changed "$build/changed_nets.txt" --release "$released" --out "$build/5_2_held.def"
  step 5_2_held_route_$round $openroad "$here/route.tcl"
  violations=$(sed -n 's/^routing violations: \([0-9]*\),.*/\1/p' "$logs/5_2_held_route_$round.log")
  [ -n "$violations" ] || { echo "route: round $round reported no violation count" >&2; exit 1; }
  [ "$violations" -eq 0 ] && break
  blocking=$build/reports/5_2_held_blocking.txt
  if [ "$round" -ge "$rounds" ] || [ ! -s "$blocking" ]; then
    echo "route: $violations violations after round $round, none that releasing a held net can clear" >&2
    exit 1
  fi
  sort -u "$released" "$blocking" -o "$released"
  echo "route: round $round left $violations violations, releasing $(wc -l < "$blocking") held nets"
  round=$((round + 1))
done

step 5_2_splice $openroad "$here/splice.tcl"
step 5_2_hold_check python3 "$here/wires.py" compare --base "$base_def" --new "$build/5_2_route.def" \
  --changed "$build/changed_nets.txt" --release "$released"
echo "route: clean after $round round(s), $(wc -l < "$released") held nets released"
