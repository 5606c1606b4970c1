#!/bin/bash
# ECO rounds on the routed database, called by make eco.
#
# Each round repairs slew, capacitance, setup and hold on the extraction of
# the routes before it (flow/eco.tcl), and its own routes are extracted and
# reported in sessions of their own (flow/extract.tcl, flow/eco_report.tcl).
# The repair estimates the nets it changes from the global route, and the
# detailed route of a new buffer can come out longer than that estimate
# (a buffer that legalization moves off a macro drives a long wire), so
# a round whose report still shows a miss is followed by another, up to
# ECO_ROUNDS. The last round's database and extraction become 5_3_eco.
#
# usage: flow/eco_rounds.sh BUILD LOGS ROUNDS
set -euo pipefail
build=$1
logs=$2
rounds=$3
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

state() {
  local file=$build/reports/$1.state
  rm -f "$file"
  step "$1" REPORT_DB="$2" REPORT_SPEF="$3" REPORT_STATE="$file" $openroad flow/eco_report.tcl
  [ -s "$file" ] || { echo "eco: $1 wrote no state" >&2; exit 1; }
  cat "$file"
}

db=$build/5_2_route.odb
spef=$build/5_2_route.spef
step 5_3_extract_route EXTRACT_DB="$db" EXTRACT_SPEF="$spef" $openroad flow/extract.tcl
state 5_3_report_route "$db" "$spef"

round=1
while :; do
  out=$build/5_3_eco_$round.odb
  step 5_3_eco_$round ECO_DB_IN="$db" ECO_SPEF="$spef" ECO_DB_OUT="$out" ECO_TAG=5_3_eco_$round ECO_ROUND=$round \
    $openroad flow/eco.tcl
  db=$out
  spef=$build/5_3_eco_$round.spef
  step 5_3_extract_eco_$round EXTRACT_DB="$db" EXTRACT_SPEF="$spef" $openroad flow/extract.tcl
  result=$(state 5_3_report_eco_$round "$db" "$spef" | tail -1)
  echo "eco round $round: $result"
  if [ "$result" = clean ] || [ "$round" -ge "$rounds" ]; then
    break
  fi
  round=$((round + 1))
done

cp "$spef" "$build/5_3_eco.spef"
cp "$db" "$build/5_3_eco.odb.part"
mv "$build/5_3_eco.odb.part" "$build/5_3_eco.odb"
echo "eco: $round round(s), last state: $result"
