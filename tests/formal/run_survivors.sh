#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${OUT:-$root/build/formal/survivors}
rm -rf "$out"
mkdir -p "$out/edited"
out=$(cd "$out" && pwd)

tasks=${TASKS:-"read_limit points_pending read_limit_bad points_pending_bad read_limit_reach points_pending_reach"}

# EDITED COPIES OF THE RTL
# Each task reads a copy of rtl/ in which one line of one module is changed.
# The edit must change exactly that line, or the run stops here.
edit() {
  task=$1
  file=$2
  expression=$3
  mkdir -p "$out/edited/$task"
  cp "$root"/rtl/*.sv "$out/edited/$task/"
  sed -e "$expression" "$root/rtl/$file" > "$out/edited/$task/$file"
  changed=$(diff "$root/rtl/$file" "$out/edited/$task/$file" | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "FAIL $task: the edit of $file changed $changed lines, expected 1"
    exit 1
  fi
  diff "$root/rtl/$file" "$out/edited/$task/$file" | sed -n 's/^> *//p' | sed "s/^/  $task: $file: /"
}

# Mutant 3 of the all draw and mutant 102 of the control draw.
edit read_limit row_prefetch.sv "s/^      read_limit <= 18'(segment_beats) + 18'd2;\$/      read_limit <= read_limit;/"
edit points_pending position.sv "s/^      points_pending <= 1'b0;\$/      points_pending <= 1'b1;/"

# Mutants 95 and 93, which the bench catches. The same checks must fail on them.
edit read_limit_bad row_prefetch.sv "s/^  assign room = \(.*\);\$/  assign room = ~(\1);/"
edit points_pending_bad position.sv "s/^  assign last_issue = .*;\$/  assign last_issue = 1'b1;/"

for task in $tasks; do
  mkdir -p "$out/$task"
  sed -e "s#@EDITED@#$out/edited#" \
      -e "s#^\(cut_boxes.sv\|survivors_check.sv\)\$#\1 $here/\1#" \
      -e "s#^icg_cell.sv \.\./models/#icg_cell.sv $root/tests/models/#" \
      -e "s#^rtl \.\./\.\./rtl\$#rtl $root/rtl#" \
      "$here/survivors.sby" > "$out/$task/survivors.sby"
done

# A proof task must pass. A task on a caught mutant must fail with a trace,
# and so must a reach task, which claims that the mutant never parts from the
# frozen RTL.
# At most four solvers at a time.
running=0
for task in $tasks; do
  (cd "$out/$task" && sby -f survivors.sby "$task" > "../$task.log" 2>&1) &
  running=$((running + 1))
  if [ $running -eq 4 ]; then
    wait
    running=0
  fi
done
wait

status=0
for task in $tasks; do
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -1)
  case $task in
    *_bad | *_reach) expected=FAIL ;;
    *) expected=PASS ;;
  esac
  if [ "$verdict" = "$expected" ]; then
    echo "PASS $task: sby $verdict as expected"
  else
    echo "FAIL $task: sby ${verdict:-no verdict}, expected $expected"
    status=1
  fi
  grep -E 'summary: +(failed assertion|Elapsed clock|engine_0 .* returned)' "$out/$task.log" | sed 's/.*summary: */  /' || true
done
exit $status
