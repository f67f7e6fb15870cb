#!/bin/sh
# Usage: check_reset_path.sh [RTL folder]
rtl=${1:-rtl}
cd "$(dirname "$0")/.." || exit 1
mkdir -p build/checks
files=$(ls "$rtl"/*.v | grep -v crx_sine_table | tr "\n" " ")
yosys -q -l build/checks/reset_path.log \
  -p "read_verilog -sv -I rtl -I $rtl $files rtl/crx_sine_table.v; read_verilog -lib rtl/models/*.v; read_verilog -lib -sv tb/models/ICGx1_ASAP7_75t_R.v; script scripts/check_reset_path.ys"
status=$?
if [ $status -eq 0 ]; then
  echo "reset path: PASS"
else
  echo "reset path: FAIL (see build/checks/reset_path.log)"
fi
exit $status
