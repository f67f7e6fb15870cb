#!/bin/sh
cd "$(dirname "$0")/.." || exit 1
out=build/fourstate
mkdir -p "$out"

iverilog -g2012 -I rtl -s crx_fourstate_tb -o "$out/crx_fourstate.vvp" \
  tb/crx_fourstate_tb.v rtl/*.v rtl/models/*.v tb/models/ICGx1_ASAP7_75t_R.v || exit 1

vvp -n "$out/crx_fourstate.vvp" > "$out/fourstate.log" 2>&1
status=$?
cat "$out/fourstate.log"
[ $status -eq 0 ] || exit 1
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
