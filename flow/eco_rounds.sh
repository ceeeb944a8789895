#!/usr/bin/env bash
# ECO rounds on the routed database, each on the extraction of the round
# before, until one finds nothing to repair; then fill and the final views
# usage: eco_rounds.sh BUILD REPORTS ROUNDS OPENROAD_COMMAND...
set -euo pipefail

build=$1
reports=$2
rounds=$3
shift 3
openroad_run=("$@")
db=$build/routed/6_final.odb
spef=$build/routed/6_final.spef
mkdir -p "$build/eco"
rm -f "$reports"/eco_*.txt

for round in $(seq 1 "$rounds"); do
    out=$build/eco/6_eco_$round.odb
    repaired=$build/eco/6_eco_${round}_repair.odb
    CSIP_DB_IN=$db CSIP_SPEF=$spef CSIP_DB_OUT=$repaired CSIP_ECO_ROUND=$round "${openroad_run[@]}" flow/eco.tcl
    if grep -q '^eco: nothing to repair' "$reports/eco_$round.txt"; then
        db=$repaired
        break
    fi

    CSIP_ECO_ROUND=$round CSIP_DB_IN=$repaired CSIP_DB_OUT=$out "${openroad_run[@]}" flow/eco_route.tcl

    CSIP_DB_OUT=$out CSIP_CHECK_NAME=eco_$round CSIP_SPEF_OUT=$build/eco/6_eco_$round.spef \
        "${openroad_run[@]}" flow/route_check.tcl
    db=$out
    spef=$build/eco/6_eco_$round.spef
done

CSIP_DB_IN=$db CSIP_OUT=$build "${openroad_run[@]}" flow/final.tcl
cat "$reports"/eco_*.txt "$reports/final.txt"
