#!/bin/sh
# usage: tools/bench_four_state.sh [all | xcheck | PLUSARGS]
# all: every run that the design file lists, then xcheck; xcheck: the short four-state run alone
# DESIGN names another design file, such as the 8K30 derivative's, whose bench defines are passed on
set -u

build=${SIM_BUILD:-build/sim}
design=${DESIGN:-design.json}
period=${PERIOD_NS:-0.909}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# sources: the design's files, the memory model, the kit's clock gate, the bench
files=$build/files.f
python3 - "$cells" "$design" > "$files" <<'EOF'
import json, sys
design = json.load(open(sys.argv[2]))
lines = [f"+define+{name}={value}" for name, value in (design["bench"].get("defines") or {}).items()]
lines += design["files"]
lines += [m["model"] for m in design["macros"] if "model" in m]
lines.append("-v " + sys.argv[1])
lines += design["bench"]["files"]
print("\n".join(lines))
EOF

runs=$build/runs.txt
case "${1:-all}" in
  all)
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$runs"
    echo "+test=xcheck" >> "$runs"
    ;;
  xcheck)
    echo "+test=xcheck" > "$runs"
    ;;
  *)
    echo "$*" > "$runs"
    ;;
esac

failed=0
while read -r args; do
  name=$(echo "$args" | sed -e 's/+//g' -e 's/[ =]/_/g')
  log=$build/$name.log
  start=$(date +%s.%N)
  poppy sim -f "$files" --top kimberley_hse_tb --timescale 1ns/1ps -nospecify --seed 1 \
    $args +period_ns="$period" > "$log" 2>&1
  code=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  if [ $code -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf '%s %-26s %6.1f s  %s\n' "$result" "$args" "$seconds" "$(grep -m 1 -E '^ERROR' "$log")"
done < "$runs"
exit $failed
