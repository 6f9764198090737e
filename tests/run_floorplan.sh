#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/floorplan
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

pick() {
    local case=$1 file=$2
    if [ -f "$case/absent" ] && grep -qx "$file" "$case/absent"; then
        echo "$case/$file"
    elif [ -f "$case/$file" ]; then
        echo "$case/$file"
    else
        echo "$cases/good/$file"
    fi
}

# each case must fail exactly the checks that its expect file lists
for case in "$cases"/good $(ls -d "$cases"/*/ | grep -v /good/); do
    case=${case%/}
    name=$(basename "$case")
    python3 scripts/check_floorplan.py \
        --engine-def "$(pick "$case" engine.def)" --top-def "$(pick "$case" top.def)" \
        --engine-config "$(pick "$case" engine.mk)" --top-config "$(pick "$case" top.mk)" \
        --lef "$platform/asap7_tech_1x_201209.lef" \
        --lef "$platform/asap7sc7p5t_28_R_1x_220121a.lef" \
        --lef "$platform/asap7sc7p5t_28_SL_1x_220121a.lef" \
        --lef "$platform/fakeram_256x64.lef" \
        --lef "$(pick "$case" hse_engine.lef)" > "$scratch/$name.log" 2>&1
    status=$?
    sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$scratch/$name.log" | sort > "$scratch/$name.failed"
    if [ -f "$case/expect" ]; then
        sort "$case/expect" > "$scratch/$name.expected"
    else
        : > "$scratch/$name.expected"
    fi
    wanted_status=$([ -s "$scratch/$name.expected" ] && echo 1 || echo 0)
    if cmp -s "$scratch/$name.failed" "$scratch/$name.expected" && [ "$status" -eq "$wanted_status" ]; then
        echo "PASS $name: fails $(tr '\n' ' ' < "$scratch/$name.failed")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, failed [$(tr '\n' ' ' < "$scratch/$name.failed")], expected [$(tr '\n' ' ' < "$scratch/$name.expected")]"
        sed 's/^/    /' "$scratch/$name.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
