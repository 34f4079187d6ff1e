#!/bin/sh
# Rounds of the last incremental ECO pass
# A round that reroutes nets can carry others over a limit: in the run of commit f563cae the last pass left three
# nets at a histogram memory's pins three to four times longer than before (103 fF on a delay cell's output). Each
# further round reads the previous round's own extraction, buffers what is near a limit and repairs by sizing.

set -u
input=gme_fix1
for round in 1 2 3; do
    echo "eco_fix_rounds: round $round from $input"
    env FIX_INPUT=$input FIX_OUTPUT=gme_fix FIX_LAST=1 openroad -exit flow/eco_fix.tcl
    status=$?
    case $status in
        0)
            echo "eco_fix_rounds: PASS after round $round"
            exit 0 ;;
        2)
            [ $round -eq 3 ] && { echo "eco_fix_rounds: FAIL pins still over a slew or capacitance limit after round 3"; exit 1; } ;;
        3)
            [ $round -eq 3 ] && { echo "eco_fix_rounds: setup or hold still missed after round 3, left to sign-off"; exit 0; } ;;
        *)
            echo "eco_fix_rounds: FAIL round $round stopped with exit code $status"
            exit 1 ;;
    esac
    input=gme_fix
done
