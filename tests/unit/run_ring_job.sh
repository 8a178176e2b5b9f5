#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ring_sync/unit}
job_sync=$(realpath "${JOB_SYNC:-$root/rtl/job_sync.sv}")
mkdir -p "$out"

verilator --binary --timing -j 4 --timescale 1ps/1ps \
  --x-assign unique --x-initial unique \
  -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module ring_job_bench --Mdir "$out/obj" -o ring_job_bench \
  "$root/rtl/synchronizer.sv" "$root/rtl/ring.sv" "$job_sync" \
  "$root/tests/unit/ring_job_bench.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

status=0
for clocks in "941 10000 3217 1" "941 10000 7001 2" "2500 10000 1300 3" "941 4000 555 4" "400 10000 4321 5"; do
  set -- $clocks
  log="$out/run_${1}_${2}_${4}.log"
  if "$out/obj/ring_job_bench" +verilator+rand+reset+2 +verilator+seed+$4 \
      +core_period=$1 +ring_period=$2 +ring_offset=$3 +seed=$4 > "$log" 2>&1; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  echo "$result core $1 ps ring $2 ps offset $3 ps seed $4: $(grep -E '^[0-9]+ checks' "$log" || echo 'no summary')"
  grep '^FAIL' "$log" | head -5 || true
done
exit $status
