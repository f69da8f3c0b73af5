#!/bin/sh
# Electrical touch-up of the ECO stage (flow/eco_electrical.tcl), run by the stage's recipe after its route
# Usage: BUILD_DIR=... [TOUCHUP=setup] [TOUCHUP_PASSES="1 2"] flow/eco_electrical.sh OPENROAD_COMMAND...
# TOUCHUP=setup runs the functional ECO's setup touch-up (flow/eco_setup.tcl) in the same way: its round 0 checks
# setup at the slow corner instead of the electrical limits. TOUCHUP_PASSES names the passes, which name the logs.
# Each pass moves the stage's database aside as 13_eco_electrical_in.odb. Round 0 checks it: with no pin over a limit
# the database goes back unchanged and the script ends. Otherwise round 0 repairs and routes the changed nets, and
# each later round (up to 3) routes again with the held nets that the round before met. Nets that extraction then
# finds open get up to three rerouting rounds (flow/eco_reroute.tcl), as in the stage itself. A second pass checks
# the result and repairs once more if a pin is still over a limit; what is left after it is left to sign-off.
#
# A pass that fails (a session that stops, or nets still open) puts its input back with its parasitics, and the stage
# goes on with that database: the pins over a limit are then left to sign-off, and the script says so.
set -u
build=$BUILD_DIR
logs=$build/logs
kind=${TOUCHUP:-electrical}
give_up() {
    echo "eco $kind: pass $pass failed ($1); the stage keeps the database of the pass before, and what it did not repair is left to sign-off" >&2
    for suffix in "" _slow _fast; do
        cp "$build/13_eco_electrical_in$suffix.spef" "$build/13_eco$suffix.spef" || exit 1
    done
    mv "$build/13_eco_electrical_in.odb" "$build/13_eco.odb" || exit 1
    exit 0
}
for pass in ${TOUCHUP_PASSES:-1 2}; do
    mv "$build/13_eco.odb" "$build/13_eco_electrical_in.odb" || exit 1
    for suffix in "" _slow _fast; do
        cp "$build/13_eco$suffix.spef" "$build/13_eco_electrical_in$suffix.spef" || exit 1
    done
    rm -f "$build/13_eco_open.txt" "$build"/13_eco_electrical_round*.odb
    round=0
    while :; do
        ELECTRICAL_ROUND=$round "$@" -log "$logs/16_eco_${kind}_${pass}_$round.log" flow/eco_electrical.tcl \
            > /dev/null || give_up "round $round stopped"
        if [ $round -eq 0 ] && [ -f "$build/reports/eco_${kind}_clean.txt" ]; then
            mv "$build/13_eco_electrical_in.odb" "$build/13_eco.odb"
            echo "eco $kind: pass $pass finds nothing to repair"
            exit 0
        fi
        [ -f "$build/13_eco_electrical_round$round.odb" ] || break
        round=$((round + 1))
    done
    for reround in 1 2 3; do
        [ -f "$build/13_eco.odb" ] && break
        [ -f "$build/13_eco_open.txt" ] || give_up "no database and no list of open nets"
        ECO_ROUND=$reround "$@" -log "$logs/16_eco_${kind}_${pass}_reroute_$reround.log" flow/eco_reroute.tcl \
            > /dev/null || give_up "rerouting round $reround stopped"
    done
    [ -f "$build/13_eco.odb" ] || give_up "nets still open, listed in $build/13_eco_open.txt"
done
