#!/usr/bin/env bash
# Plant one fault at a time in a copy of a lane unit and require its smoke test to fail.
set -u
build=${1:-build/lane}/planted
mkdir -p "$build"
tb=tests/unit/lane
sram=rtl/wrap/model/vq_sram_1r1w.v
missed=0

plant() {
    local name=$1 file=$2 from=$3 to=$4 test=$5
    local dir=$build/$name
    rm -rf "$dir" && mkdir -p "$dir"
    cp rtl/tile/vq_memarb.v rtl/tile/vq_mover.v rtl/tile/vq_mover_tx.v rtl/tile/vq_mover_rx.v rtl/tile/vq_cpl.v "$dir/"
    if ! grep -qF -- "$from" "$dir/$file"; then
        echo "planted $name: line not found in $file"
        missed=$((missed + 1))
        return
    fi
    python3 - "$dir/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
    case $test in
        memarb) srcs="$tb/tb_memarb.sv $dir/vq_memarb.v" ;;
        tx)     srcs="$tb/tb_mover_tx.sv $tb/lane_mem.sv $dir/vq_mover.v $dir/vq_mover_tx.v $dir/vq_mover_rx.v $sram" ;;
        rx)     srcs="$tb/tb_mover_rx.sv $tb/lane_mem.sv $dir/vq_mover.v $dir/vq_mover_tx.v $dir/vq_mover_rx.v $sram" ;;
        cpl)    srcs="$tb/tb_cpl.sv $tb/lane_mem.sv $dir/vq_cpl.v $sram" ;;
    esac
    iverilog -g2012 -Irtl/include -o "$dir/sim" $srcs || { echo "planted $name: does not build"; missed=$((missed + 1)); return; }
    timeout 600 vvp -n "$dir/sim" > "$dir/out" 2>&1
    if grep -q '^PASS' "$dir/out" && ! grep -q 'ERROR' "$dir/out"; then
        echo "planted $name: NOT caught"
        missed=$((missed + 1))
    else
        echo "planted $name: caught ($(grep -m1 'ERROR' "$dir/out" | cut -c1-100))"
    fi
}

plant arb-no-tag-hold vq_memarb.v \
    "eligible = rq_valid & ~tag_busy & ~(serve" "eligible = rq_valid & ~(serve" memarb
plant arb-no-write-lock vq_memarb.v \
    "hold_grant = serve ? (beat_write && !beat_last) : grant_valid" "hold_grant = serve ? 1'b0 : grant_valid" memarb
plant tx-short-header vq_mover_tx.v \
    'hdr_left    <= `HDR_BYTES;' "hdr_left    <= 4'd8;" tx
plant tx-last-bytes vq_mover_tx.v \
    "tx_bytes      <= word_n[1:0] - 2'd1;" "tx_bytes      <= word_n[1:0];" tx
plant rx-early-completion vq_mover_rx.v \
    "ws_closed[head_slot] && ws_pend[head_slot] == 5'd0 &&" "ws_closed[head_slot] &&" rx
plant rx-header vq_mover_rx.v \
    "32'h0001_0000" "32'h0000_0000" rx
plant cpl-idx-before-acks vq_cpl.v \
    "if (ph[k] == P_WR_WAIT && g_acks[k] == 3'd0)" "if (ph[k] == P_WR_WAIT)" cpl
plant cpl-event-compare vq_cpl.v \
    "(ev_ahead < ev_span)" "(ev_ahead <= ev_span)" cpl
plant cpl-overlap-groups vq_cpl.v \
    "g_dep[free_slot]    <= same_live && !done_now[same_slot];" "g_dep[free_slot]    <= 1'b0;" cpl

echo "planted faults missed: $missed"
[ "$missed" -eq 0 ]
