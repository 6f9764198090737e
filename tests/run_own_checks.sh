#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/own
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
layout=${OWN_LAYOUT:-}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

libs() {
    for vt in RVT LVT SLVT; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_$1_nldm_*.lib* | sort | head -n 1
        done
    done
}
slow_cells=$(libs SS | tr '\n' ' ')
slow_libs="$slow_cells $platform/lib/NLDM/fakeram_256x64.lib"

# a case's own copy of a file, or the base case's, or a path that does not exist where the case lists it as absent
pick() {
    local case=$1 base=$2 file=$3
    if [ -f "$case/absent" ] && grep -qx "$file" "$case/absent"; then
        echo "$case/$file"
    elif [ -f "$case/$file" ]; then
        echo "$case/$file"
    else
        echo "$base/$file"
    fi
}

# The case passes when the output holds the line of its expect file, and the exit status says the same.
verdict() {
    local case=$1 status=$2 log=$3
    local pattern wanted
    pattern=$(head -n 1 "$case/expect")
    wanted=fail
    [[ $pattern == "^PASS"* ]] && wanted=pass
    local exited=fail
    [ "$status" -eq 0 ] && exited=pass
    if grep -Eq -- "$pattern" "$log" && [ $wanted = $exited ]; then
        echo "PASS ${case#$cases/}: $(grep -Em1 -- "$pattern" "$log" | cut -c1-150)"
        passed=$((passed + 1))
    else
        echo "FAIL ${case#$cases/}: exit $status, expected $wanted with /$pattern/"
        tail -n 8 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# a session of the layout tool, stopped after the case's time limit
session() {
    local case=$1 script=$2 log=$3
    if [ -z "$layout" ]; then
        echo "no layout tool: run these cases through make own-cases" > "$log"
        return 1
    fi
    local seconds=120
    [ -f "$case/seconds" ] && seconds=$(cat "$case/seconds")
    timeout "$seconds" $layout "$script" > "$log" 2>&1
    local status=$?
    [ $status -eq 124 ] && echo "the session timed out after $seconds s" >> "$log"
    return $status
}

# scan shift
base=$cases/scan/good
for case in $base $(ls -d $cases/scan/*/ | grep -v /good/); do
    case=${case%/}
    log=$scratch/scan_$(basename "$case").log
    python3 scripts/own/scan_shift.py --name tiny --top chip \
        --netlist "$(pick "$case" $base chip.v)" --netlist "$(pick "$case" $base part.v)" \
        --chains "$(pick "$case" $base chip_chains.rpt)" --block part --block-chains "$(pick "$case" $base part_chains.rpt)" \
        $(for library in $slow_cells; do echo --liberty "$library"; done) \
        --work "$scratch/scan_$(basename "$case")" $(cat "$case/args" 2> /dev/null) > "$log" 2>&1
    verdict "$case" $? "$log"
done

# flat timing and clock tree of a top with one copy of a block
base=$cases/flat/good
flat_session() {
    local case=$1 script=$2 out=$3
    OWN_LIBS="$slow_libs" OWN_NETLISTS="$(pick "$case" $base part.v) $(pick "$case" $base chip.v)" \
        OWN_TOP=chip OWN_BLOCK=part OWN_BLOCK_CLOCKS=clk OWN_MEMORIES=fakeram_256x64 \
        OWN_TOP_SPEF="$(pick "$case" $base chip.spef)" OWN_BLOCK_SPEF="$(pick "$case" $base part.spef)" \
        OWN_SDC="$(pick "$case" $base chip.sdc)" OWN_MODE=func OWN_OUT=$out \
        session "$case" $script "$out.log"
}
for case in $base $(ls -d $cases/flat/*/ | grep -v /good/); do
    case=${case%/}
    out=$scratch/flat_$(basename "$case")
    flat_session "$case" scripts/own/flat_timing.tcl "$out"
    status=$?
    if [ $status -eq 0 ]; then
        python3 scripts/own/results.py flat --session func_SS="$out" >> "$out.log" 2>&1
        status=$?
    fi
    verdict "$case" $status "$out.log"
done
for case in $(ls -d $cases/clocks/*/); do
    case=${case%/}
    out=$scratch/clocks_$(basename "$case")
    flat_session "$case" scripts/own/clock_tree.tcl "$out"
    status=$?
    if [ $status -eq 0 ]; then
        python3 scripts/own/results.py clocks --top chip --block part --session SS="$out" >> "$out.log" 2>&1
        status=$?
    fi
    verdict "$case" $status "$out.log"
done

# IR drop, up to the grid analysis
base=$cases/ir/base
for case in $(ls -d $cases/ir/*/ | grep -v /base/); do
    case=${case%/}
    out=$scratch/ir_$(basename "$case")
    memory_power="*u_cdf.g_bank* 0.002 * 0.001"
    [ -f "$case/memory_power" ] && memory_power=$(cat "$case/memory_power")
    vcd_scope=bench/chip
    [ -f "$case/vcd_scope" ] && vcd_scope=$(cat "$case/vcd_scope")
    PLATFORM_DIR=$platform OWN_LEFS="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/fakeram_256x64.lef" \
        OWN_DEF="$(pick "$case" $base chip.def)" OWN_SPEF="$(pick "$case" $base chip.spef)" \
        OWN_LIBS="$(libs TT | tr '\n' ' ') $platform/lib/NLDM/fakeram_256x64.lib" OWN_RC=flow/scripts/wire_rc.tcl \
        OWN_SDC="$(pick "$case" $base chip.sdc)" OWN_MODE=func OWN_MEMORIES=fakeram_256x64 OWN_MEMORY_POWER="$memory_power" \
        OWN_BLOCK_POWER="" OWN_CELL_POWER="$(pick "$case" $base power.tsv)" \
        OWN_VCD="$(pick "$case" $base chip.vcd)" OWN_VCD_SCOPE="$vcd_scope" OWN_VCD_WINDOW="0 9090" \
        OWN_SUPPLIES="VDD 0.7 VSS 0" OWN_SOURCES="" OWN_OUT=$out \
        session "$case" scripts/own/ir_drop.tcl "$out.log"
    verdict "$case" $? "$out.log"
done

# the judgement of figures alone
for case in $(ls -d $cases/judge/*/); do
    case=${case%/}
    name=$(basename "$case")
    log=$scratch/judge_$name.log
    case $name in
        flat_*) python3 scripts/own/results.py flat --session func_SS="$case" > "$log" 2>&1 ;;
        clocks_*) python3 scripts/own/results.py clocks --top chip --block part --session SS="$case" > "$log" 2>&1 ;;
        ir_*) python3 scripts/own/results.py ir --name tiny --folder "$case" --limits signoff/hse_engine.limits.toml \
            $(cat "$case/args" 2> /dev/null) > "$log" 2>&1 ;;
        *) echo "no check for the case $name" > "$log"; false ;;
    esac
    verdict "$case" $? "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
