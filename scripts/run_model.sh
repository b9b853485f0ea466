#!/usr/bin/env bash
# Murphi models: the two full runs, then one run per rule that was taken out.
# Every full run must end with no error inside its time limit, and every
# mutant run must stop on the error named for it.
set -euo pipefail

OUT=${1:-build/spec}
LIMIT=${MODEL_TIME_LIMIT:-300}
CAPACITY=${MODEL_SET_CAPACITY:-3000000000}
mkdir -p "$OUT"

for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null || { echo "model: $tool not found" >&2; exit 1; }
done

summary="$OUT/model_summary.txt"
: > "$summary"
failed=0

# build NAME SOURCE
build() {
    rumur --set-capacity "$CAPACITY" --pack-state off --output "$OUT/$1.c" "$2"
    cc -O2 -mcx16 -o "$OUT/$1" "$OUT/$1.c" -lpthread
}

# check NAME SOURCE: no error, inside the limit
check() {
    local name=$1 src=$2 rc=0 start end
    build "$name" "$src"
    start=$(date +%s)
    timeout "$LIMIT" "$OUT/$name" > "$OUT/$name.log" 2>&1 || rc=$?
    end=$(date +%s)
    local figures
    figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$OUT/$name.log" | tr -s ' \t' ' ' || true)
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$OUT/$name.log" && [ -n "$figures" ]; then
        echo "PASS $name:$figures wall $((end - start)) s" | tee -a "$summary"
    else
        [ "$rc" -eq 124 ] && echo "FAIL $name: past the $LIMIT s limit" | tee -a "$summary"
        echo "FAIL $name: rc $rc, see $OUT/$name.log" | tee -a "$summary"
        failed=1
    fi
}

# mutant NAME SOURCE SED EXPECTED: the changed model must stop on EXPECTED
mutant() {
    local name=$1 src=$2 expr=$3 expected=$4 rc=0
    sed -e "$expr" "$src" > "$OUT/$name.m"
    if cmp -s "$OUT/$name.m" "$src"; then
        echo "FAIL $name: edit did not apply" | tee -a "$summary"
        failed=1
        return
    fi
    build "$name" "$OUT/$name.m"
    timeout "$LIMIT" "$OUT/$name" > "$OUT/$name.log" 2>&1 || rc=$?
    local steps
    steps=$(grep -c 'fired\.$' "$OUT/$name.log" || true)
    if [ "$rc" -ne 0 ] && [ "$rc" -ne 124 ] && grep -Eq "$expected" "$OUT/$name.log"; then
        echo "CAUGHT $name: '$expected' after $steps steps" | tee -a "$summary"
    else
        echo "FAIL $name: rc $rc, expected '$expected'" | tee -a "$summary"
        failed=1
    fi
}

RING=model/vq_ring.m
QCM=model/vq_qcm.m
FIFO_RESET=model/fifo_reset.m

check vq_ring "$RING"
check vq_qcm "$QCM"
check fifo_reset "$FIFO_RESET"

# ring rules, each run without link loss unless the rule is about it
noloss='s/LINK_LOSSES    : 1/LINK_LOSSES    : 0/'
mutant ring_agent_ring_ack "$RING" "s/AGENT_RING_ACK : true/AGENT_RING_ACK : false/;$noloss" 'slice read an avail entry before it was visible'
mutant ring_agent_reread   "$RING" "s/AGENT_REREAD   : true/AGENT_REREAD   : false/;$noloss" 'deadlock'
mutant ring_slice_reread   "$RING" "s/SLICE_REREAD   : true/SLICE_REREAD   : false/;$noloss" 'deadlock'
mutant ring_slice_order    "$RING" "s/SLICE_ORDER    : true/SLICE_ORDER    : false/;$noloss" 'completion out of sequence'
mutant ring_mover_ack      "$RING" "s/MOVER_ACK      : true/MOVER_ACK      : false/;$noloss" 'driver read payload before it was visible'
mutant ring_cpl_entry_ack  "$RING" "s/CPL_ENTRY_ACK  : true/CPL_ENTRY_ACK  : false/;$noloss" 'driver read a used entry before it was visible'
mutant ring_cpl_idx_ack    "$RING" "s/CPL_IDX_ACK    : true/CPL_IDX_ACK    : false/;$noloss" 'deadlock'
mutant ring_cpl_old_group  "$RING" "s/CPL_OLD_GROUP  : true/CPL_OLD_GROUP  : false/;$noloss" 'lost or spurious interrupt'
mutant ring_link_repend    "$RING" 's/LINK_REPEND    : true/LINK_REPEND    : false/' 'deadlock'

# pipeline rules
mutant qcm_hazard_write "$QCM" 's/HAZARD_WRITE : true/HAZARD_WRITE : false/' 'read of the address written in the same cycle'
mutant qcm_no_hazard    "$QCM" 's/HAZARD       : true/HAZARD       : false/' 'lost update|read of the address written in the same cycle'
mutant qcm_plain_rr     "$QCM" 's/ARBITER      : 2/ARBITER      : 1/' 'client starved'
mutant qcm_fixed_prio   "$QCM" 's/ARBITER      : 2/ARBITER      : 0/' 'client starved'
mutant qcm_init_gate    "$QCM" 's/INIT_GATE    : true/INIT_GATE    : false/' 'read of an entry before the sweep wrote it'
mutant qcm_wait_bound   "$QCM" 's/WAIT_MAX : 17;/WAIT_MAX : 16;/' 'client starved'

# FIFO reset handshake rules
mutant fifo_ptr_stages "$FIFO_RESET" 's/PTR_STAGES  : 4;/PTR_STAGES  : 3;/' 'garbage pointer used'
mutant fifo_wait_done  "$FIFO_RESET" 's/WAIT_DONE   : true;/WAIT_DONE   : false;/' 'opened before the peer cleared'
mutant fifo_sticky     "$FIFO_RESET" 's/(s\[i\]\.alive\[0\] | (second_low \& !top_alive))/true/' 'garbage pointer used'
mutant fifo_chain_low  "$FIFO_RESET" 's/!peer_held \& chain_low then/!peer_held then/' 'open while the peer clears a pointer'
mutant fifo_hold_pipe  "$FIFO_RESET" 's/^      if closed then$/      if false then/' 'garbage pointer used'

if [ "$failed" -ne 0 ]; then
    echo "model: FAILED" | tee -a "$summary"
    exit 1
fi
echo "model: all runs as expected" | tee -a "$summary"
