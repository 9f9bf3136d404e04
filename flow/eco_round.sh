#!/bin/sh
# One ECO round (flow/eco.tcl) in up to three sessions, called by flow.mk
#   flow/eco_round.sh MODE IN SPEF OUT LOG LIMIT OPENROAD...
# MODE is repeaters or timing, IN the database, SPEF the prefix of its
# extraction, OUT the database to write, LOG the first session's log
# (later sessions write LOG-2, LOG-3), LIMIT the seconds a session may take.
#
# A session whose detailed route stops on pins without an access point
# (DRT-1231) lists their cells in OUT.shift.new; the round then runs again
# in a new session with those cells moved (flow/eco.tcl). A round closes
# only when a session ends without error, its antenna passes run to their
# end, and the antenna check of the database that it leaves finds no net
# that the check of its input passed (flow/eco_antenna_verdict.tcl). A
# session that the time limit stops does not close its round, whatever it
# wrote before: flow.mk then keeps the round's input. A database that is
# not taken is renamed OUT.not-taken. Exit status 0 when the round closed;
# a line on stdout says how it ended.
set -u
mode=$1 in=$2 spef=$3 out=$4 log=$5 limit=$6
shift 6

rm -f "$out" "$out".antenna "$out".antenna_*.rpt "$out.not-taken" "$out.closed" \
    "$out.shift" "$out.shift.new" "$log"-*
session=1
current=$log
while :; do
    ECO_MODE=$mode ECO_IN=$in ECO_SPEF=$spef ECO_OUT=$out ECO_SHIFT=$out.shift \
        timeout "$limit" "$@" flow/eco.tcl > "$current" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        verdict=$(tclsh flow/eco_antenna_verdict.tcl "$out")
        if [ $? -eq 0 ]; then
            echo "closed in session $session; $verdict"
            exit 0
        fi
        mv "$out" "$out.not-taken" 2>/dev/null
        echo "not closed: session $session ended, but $verdict"
        exit 1
    fi
    [ $status -ne 124 ] && [ -s "$out.shift.new" ] && [ $session -lt 3 ] || break
    cat "$out.shift.new" >> "$out.shift"
    rm "$out.shift.new"
    session=$((session + 1))
    current=$log-$session
done
[ -f "$out" ] && mv "$out" "$out.not-taken"
if [ $status -eq 124 ]; then
    echo "not closed: session $session stopped by the $limit s limit; last line of $(basename "$current"): $(tail -n 1 "$current")"
else
    echo "not closed: session $session ended with status $status; last line of $(basename "$current"): $(tail -n 1 "$current")"
fi
exit 1
