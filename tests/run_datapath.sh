#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}/tests/datapath
files="tests/datapath_tb.sv rtl/hse_cdf.sv rtl/hse_rc.sv rtl/hse_obuf.sv rtl/hse_sram_256x64.sv sim/fakeram_256x64.sv"
mkdir -p "$build"

# the committed cases must still be what the reference model gives
python3 tests/gen_datapath.py --out "$build/cases" > "$build/cases.log"
diff -r -q tests/cases/datapath "$build/cases" > "$build/cases.diff" || echo "cases differ from the model; rerun tests/gen_datapath.py"

verilator --binary --timing -Wall -Wno-DECLFILENAME --top-module datapath_tb --build-jobs 4 -CFLAGS -O1 -Mdir "$build/obj" $files > "$build/build.log" 2>&1 || tail -20 "$build/build.log"
"$build/obj/Vdatapath_tb" +verilator+quiet +cases=tests/cases/datapath | tee "$build/two_state.log"
tools/sim_four_state.sh datapath_tb 1 $files +cases=tests/cases/datapath > "$build/four_state.log" 2>&1
tail -1 "$build/four_state.log"

awk '/^[0-9]+ passed, [0-9]+ failed$/ { p += $1; f += $3; n++ } END { if (n != 2) f++; if (stale) f++; printf "%d passed, %d failed\n", p, f; exit f != 0 }' stale="$(cat "$build/cases.diff")" "$build/two_state.log" "$build/four_state.log"
