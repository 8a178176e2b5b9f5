#!/bin/sh
# Writes a run-time copy of the kit's fakeram model with plain (not ORed) writes.
set -e
out=${1:?output file}
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$out"
grep -q 'mem\[addr_in\] <= wd_in;' "$out"
