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
# when a session ends without error, or when a session that the time limit
# stopped had already written OUT (OUT.closed): the antenna passes after
# the main route write it each time they close. Exit status 0 when the
# round closed; a line on stdout says how it ended.
set -u
mode=$1 in=$2 spef=$3 out=$4 log=$5 limit=$6
shift 6

rm -f "$out" "$out.closed" "$out.shift" "$out.shift.new" "$log"-*
session=1
current=$log
while :; do
    ECO_MODE=$mode ECO_IN=$in ECO_SPEF=$spef ECO_OUT=$out ECO_SHIFT=$out.shift \
        timeout "$limit" "$@" flow/eco.tcl > "$current" 2>&1 && {
        echo "closed in session $session"
        exit 0
    }
    [ -s "$out.shift.new" ] && [ $session -lt 3 ] || break
    cat "$out.shift.new" >> "$out.shift"
    rm "$out.shift.new"
    session=$((session + 1))
    current=$log-$session
done
if [ -f "$out.closed" ]; then
    echo "closed in session $session: stopped after it had written its database"
    exit 0
fi
echo "not closed: stopped after $limit s at the latest; last line of $(basename "$current"): $(tail -n 1 "$current")"
exit 1
