#!/bin/sh
# The ECO stage's antenna rule (flow/eco_antenna_verdict.tcl) applied to two
# databases of an earlier run: a round's input and the database it left.
#   runs/r60-antenna-rule-replay.sh INPUT_ODB ROUND_ODB WORK
# OpenROAD's check_antennas runs on each database in a session of its own,
# as flow/eco.tcl runs it in a round, and the verdict is given on WORK/round
# as flow/eco_round.sh gives it. Kept beside run r60's record; no make
# target runs it.
set -eu
input=$1 round=$2 work=$3
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
out=$work/round
rm -f "$out".antenna "$out".antenna_input.rpt "$out".antenna_written.rpt
for kind in input written; do
    [ $kind = input ] && db=$input || db=$round
    cat > "$work/check_$kind.tcl" <<TCL
read_db $db
set nets [check_antennas -report_file $out.antenna_$kind.rpt]
set summary [open $out.antenna a]
puts \$summary "$kind \$nets"
close \$summary
TCL
    openroad -exit -no_init -threads 4 "$work/check_$kind.tcl" > "$work/check_$kind.log" 2>&1
done
cat "$out.antenna"
set +e
tclsh "$here/flow/eco_antenna_verdict.tcl" "$out"
echo "verdict exit status $?"
