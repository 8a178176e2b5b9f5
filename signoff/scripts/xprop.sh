#!/bin/sh
label=${1:?label}
source=${2:?RTL folder or netlist}
work=${3:-build/own_checks}/xprop_$label
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL xprop $label: $1"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# SRAM MODEL
# Icarus cannot parse the model's specify block, which only holds zero delays.
tests/models/make_sram_model.sh "$work/fakeram_full.v" || fail "no SRAM model"
sed '/^ *specify/,/^ *endspecify/d' "$work/fakeram_full.v" > "$work/fakeram_256x128.v"

# SOURCES
if [ -d "$source" ]; then
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/|$source/|g")
  files="$files tests/models/icg_cell.sv"
elif [ -f "$source" ]; then
  python3 signoff/scripts/cell_models.py --output "$work/cells.v" --skip fakeram_256x128 \
    --liberty "$lib_dir"/asap7sc7p5t_*_LVT_SS_nldm_*.lib* "$lib_dir"/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* -- "$source" \
    > "$work/cells.log" 2>&1 || fail "no cell models: $(tail -n 1 "$work/cells.log")"
  files="$source $work/cells.v"
else
  fail "$source not found"
fi

# RUN
iverilog -g2012 -s xprop_bench -o "$work/bench.vvp" tests/gate/xprop_bench.sv $files "$work/fakeram_256x128.v" \
  > "$work/compile.log" 2>&1 || fail "compilation failed, see $work/compile.log"
vvp -n "$work/bench.vvp" +label="$label" > "$work/run.log" 2>&1
grep -v "^warning: ce_in" "$work/run.log" | grep "^unknown output" | head -n 5
result=$(grep -E "^(PASS|FAIL) xprop" "$work/run.log")
[ -n "$result" ] || fail "the bench gave no verdict, see $work/run.log"
echo "$result"
case $result in PASS*) exit 0 ;; *) exit 1 ;; esac
