#!/usr/bin/env bash
# Plant each fault of plant_fault.py in a copy of the agent and require the
# testbench to report an error that the unchanged agent does not. Error
# lines are compared with their numbers blanked, so that a bench which
# already fails on the unchanged agent still has to see each fault.
set -u
build=${1:-build/agent/planted}
make=${MAKE:-make}
mkdir -p "$build"
faults=$(python3 tests/unit/hb/plant_fault.py --list)

run() {
    local name=$1 source=$2
    local dir=$build/$name
    $make --no-print-directory AGENT_BUILD="$dir" AGENT_RTL="$source" AGENT_JOBS=1 "$dir/obj/tb_agent" > "$dir.build" 2>&1 \
        || { echo "$name: does not build"; return 1; }
    timeout 900 "$dir/obj/tb_agent" +verilator+seed+1 +error_limit=1000 > "$dir.log" 2>&1
    grep '^[0-9]* ERROR' "$dir.log" | sed -e 's/^[0-9]* //' -e 's/[0-9a-f]*[0-9][0-9a-f]*/N/g' | sort -u > "$dir.errors"
    return 0
}

run base rtl/proto/hb/hb_agent.v || exit 1
grep -q '^PASS' "$build/base.log" || echo "note: the unchanged agent fails the bench with $(wc -l < "$build/base.errors") kinds of error"

pids=()
for fault in $faults; do
    python3 tests/unit/hb/plant_fault.py "$fault" rtl/proto/hb/hb_agent.v "$build/$fault.v" || exit 1
    run "$fault" "$build/$fault.v" &
    pids+=($!)
    if [ ${#pids[@]} -ge 3 ]; then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
done
wait

missed=0
for fault in $faults; do
    # the first error, in time, that the unchanged agent does not show
    first=$(python3 - "$build/$fault.log" "$build/base.errors" <<'PY'
import re, sys
known = set(line.rstrip("\n") for line in open(sys.argv[2]))
for line in open(sys.argv[1]):
    if re.match(r"^\d+ ERROR", line):
        text = re.sub(r"[0-9a-f]*[0-9][0-9a-f]*", "N", line.split(" ", 1)[1].rstrip("\n"))
        if text not in known:
            print(line.rstrip("\n")[:160])
            break
PY
)
    if [ -z "$first" ] || grep -q '^PASS' "$build/$fault.log"; then
        echo "planted $fault: NOT caught"
        missed=$((missed + 1))
    else
        echo "planted $fault: caught ($first)"
    fi
done
echo "planted faults missed: $missed"
[ "$missed" -eq 0 ]
