#!/bin/sh
# Electrical touch-up of the ECO stage (flow/eco_electrical.tcl), run by the stage's recipe after its route
# Usage: BUILD_DIR=... flow/eco_electrical.sh OPENROAD_COMMAND...
# Each pass moves the stage's database aside as 13_eco_electrical_in.odb. Round 0 checks it: with no pin over a limit
# the database goes back unchanged and the script ends. Otherwise round 0 repairs and routes the changed nets, and
# each later round (up to 3) routes again with the held nets that the round before met. Nets that extraction then
# finds open get up to three rerouting rounds (flow/eco_reroute.tcl), as in the stage itself. A second pass checks
# the result and repairs once more if a pin is still over a limit; what is left after it is left to sign-off.
set -u
build=$BUILD_DIR
logs=$build/logs
for pass in 1 2; do
    mv "$build/13_eco.odb" "$build/13_eco_electrical_in.odb" || exit 1
    rm -f "$build/13_eco_open.txt" "$build"/13_eco_electrical_round*.odb
    round=0
    while :; do
        ELECTRICAL_ROUND=$round "$@" -log "$logs/16_eco_electrical_${pass}_$round.log" flow/eco_electrical.tcl \
            > /dev/null || { echo "eco electrical: pass $pass, round $round failed" >&2; exit 1; }
        if [ $round -eq 0 ] && [ -f "$build/reports/eco_electrical_clean.txt" ]; then
            mv "$build/13_eco_electrical_in.odb" "$build/13_eco.odb"
            echo "eco electrical: pass $pass finds no pin over a limit"
            exit 0
        fi
        [ -f "$build/13_eco_electrical_round$round.odb" ] || break
        round=$((round + 1))
    done
    for reround in 1 2 3; do
        [ -f "$build/13_eco.odb" ] && break
        [ -f "$build/13_eco_open.txt" ] || { echo "eco electrical: no database and no list of open nets" >&2; exit 1; }
        ECO_ROUND=$reround "$@" -log "$logs/16_eco_electrical_${pass}_reroute_$reround.log" flow/eco_reroute.tcl \
            > /dev/null || exit 1
    done
    [ -f "$build/13_eco.odb" ] || { echo "eco electrical: nets still open, listed in $build/13_eco_open.txt" >&2; exit 1; }
done
