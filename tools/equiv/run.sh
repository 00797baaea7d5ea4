#!/usr/bin/env bash
# Run one equivalence job
set -euo pipefail

folder=$1
netlist=$2

# Lay out the job folder
# eqcheck refuses inputs in its working folder and paths through symbolic links, so the inputs are copied
# one folder below it.
echo "equiv: preparing $folder for $netlist"
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$EQUIV_REF" "$EQUIV_REF.boxes" "$folder/in/"
cp -r "$EQUIV_HINTS" "$folder/in/stages"
# Drop the ports that the reference lacks, scan_out unless EQUIV_DROP_PORTS names others or none
drop_ports=${EQUIV_DROP_PORTS-scan_out}
if [ -n "$drop_ports" ]; then
  python3 scripts/drop_ports.py "$netlist" "$folder/in/netlist.v" $(printf -- '--port %s ' $drop_ports)
else
  cp "$netlist" "$folder/in/netlist.v"
fi

# Write the job file from the template
liberty_files=""
for lib in $EQUIV_LIBS; do
  liberty_files+="${liberty_files:+, }'$lib'"
done
sed -e "s|@LIBERTY_FILES@|$liberty_files|" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET_S@|$EQUIV_BUDGET_S|" \
  "${EQUIV_JOB:-tools/equiv/job.yaml}" > "$folder/job.yaml"

# Run the proof. Only exit status 0 is a proof, and 2 means no answer.
echo "equiv: running ${EQCHECK:-eqcheck} --config job.yaml in $folder"
status=0
(cd "$folder" && "${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1) || status=$?
grep -h -E "Verdict|Found difference" "$folder/run.log" || tail -n 20 "$folder/run.log"
echo "equiv: $folder: eqcheck exit status $status"
exit "$status"
