#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}/tests/sram
files="tests/sram_tb.sv rtl/hse_sram_256x64.sv sim/fakeram_256x64.sv"
mkdir -p "$build"

verilator --binary --timing -Wall -Wno-DECLFILENAME --top-module sram_tb -Mdir "$build/obj" $files > "$build/build.log" 2>&1 || tail -20 "$build/build.log"
"$build/obj/Vsram_tb" +verilator+quiet | tee "$build/two_state.log"
tools/sim_four_state.sh sram_tb 1 $files | tee "$build/four_state.log"

# both runs must report, and report no failure
awk '/^[0-9]+ passed, [0-9]+ failed$/ { p += $1; f += $3; n++ } END { if (n != 2) f++; printf "%d passed, %d failed\n", p, f; exit f != 0 }' "$build/two_state.log" "$build/four_state.log"
