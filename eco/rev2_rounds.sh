#!/bin/bash
# extraction and repair of the patched database, called by make rev2-eco.
#
# The release's ECO rounds (flow/eco_rounds.sh) always repair once on
# global-route estimates, but the start database keeps the global routes of
# release 1.3 from before its own ECO resized cells, so that estimate stops
# on a route that misses a resized pin (RSZ-0074 on _17368_). Here the
# patched database is extracted and reported first, and it goes on as it is
# when the report shows no miss. Otherwise each round runs flow/eco.tcl with
# placement estimates, as the release's later rounds do.
#
# usage: eco/rev2_rounds.sh BUILD LOGS ROUNDS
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
result=$(state 5_3_report_route "$db" "$spef" | tail -1)
echo "eco route: $result"

round=0
while [ "$result" != clean ] && [ "$round" -lt "$rounds" ]; do
  round=$((round + 1))
  out=$build/5_3_eco_$round.odb
  step 5_3_eco_$round ECO_DB_IN="$db" ECO_SPEF="$spef" ECO_DB_OUT="$out" ECO_TAG=5_3_eco_$round ECO_ROUND=$((round + 1)) \
    $openroad flow/eco.tcl
  db=$out
  spef=$build/5_3_eco_$round.spef
  step 5_3_extract_eco_$round EXTRACT_DB="$db" EXTRACT_SPEF="$spef" $openroad flow/extract.tcl
  result=$(state 5_3_report_eco_$round "$db" "$spef" | tail -1)
  echo "eco round $round: $result"
done

cp "$spef" "$build/5_3_eco.spef"
cp "$db" "$build/5_3_eco.odb.part"
mv "$build/5_3_eco.odb.part" "$build/5_3_eco.odb"
echo "eco: $round repair round(s), last state: $result"
