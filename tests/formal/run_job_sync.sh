#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${OUT:-$root/build/ring_sync/formal}
job_sync=$(realpath "${JOB_SYNC:-$root/rtl/job_sync.sv}")
mkdir -p "$out"

sed -e "s#^metastable_synchronizer.sv#$here/metastable_synchronizer.sv#" \
    -e "s#^../../rtl/job_sync.sv#$job_sync#" \
    -e "s#^job_sync_check.sv#$here/job_sync_check.sv#" \
    "$here/job_sync.sby" > "$out/job_sync.sby"

# The proof and the bounded check must pass. A reachability run claims that
# its event never happens, so it must fail with a trace.
status=0
tasks=${TASKS:-"prove bmc reach_start reach_lost reach_restart reach_withdraw reach_late_start"}
for task in $tasks; do
  (cd "$out" && sby -f job_sync.sby "$task" > "$task.log" 2>&1) || true
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -1)
  case $task in
    reach_*) expected=FAIL ;;
    *) expected=PASS ;;
  esac
  if [ "$verdict" = "$expected" ]; then
    echo "PASS $task: sby $verdict as expected"
  else
    echo "FAIL $task: sby ${verdict:-no verdict}, expected $expected"
    status=1
  fi
  grep -E 'summary: +(failed assertion|Elapsed clock)' "$out/$task.log" | sed 's/.*summary: */  /' || true
done
exit $status
