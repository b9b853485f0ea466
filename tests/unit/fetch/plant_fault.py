#!/usr/bin/env python3
"""Write a copy of vq_fetch.v with one planted fault, for checking the smoke testbench."""

import sys

# name: (lane to run on, original text, faulty text)
FAULTS = {
    "tx_bytes_unchecked": (0, "wire         ds_tx_over = IS_TX && ds_txsum > TX_LIMIT;",
                           "wire         ds_tx_over = IS_TX && ds_txsum > TX_LIMIT && 1'b0;"),
    "chain_limit_off_by_one": (1, "wire         ds_at_limit = ds_count >= DESC_LIMIT;",
                               "wire         ds_at_limit = ds_count > DESC_LIMIT;"),
    "no_reread_after_avail_event": (1, "after_evt <= 1'b1;\n                            rs_state <= S_IDX;",
                                    "after_evt <= 1'b1;\n                            rs_state <= S_IDLE;"),
    "rx_handover_not_withdrawn": (1, "ho_cancel = !IS_TX && !link_q &&",
                                  "ho_cancel = !IS_TX && 1'b0 &&"),
    "sequence_not_advanced": (2, "seq_r <= seq_r + 8'd1;", "seq_r <= seq_r;"),
    "busy_misses_walks": (3, "rs_state != S_IDLE || |active ||", "rs_state != S_IDLE ||"),
    "rollback_one_late": (3, "rb_pos <= pos_mem[rb_c];", "rb_pos <= pos_mem[rb_c] + 16'd1;"),
    "later_walks_not_poisoned": (0, "if (!scan_drop && older[{scan_j, scan_bad}])",
                                 "if (!scan_drop && older[{scan_j, scan_bad}] && 1'b0)"),
    "walk_passes_own_queue": (1, "active & done & ~err_pend & (leader | ho_next_mask) &",
                              "active & done & ~err_pend &"),
    "successor_left_out_of_pick": (0, "active & done & ~err_pend & (leader | ho_next_mask) &",
                                   "active & done & ~err_pend & leader &"),
    "stop_walks_kept": (1, "if (stop_valid && active[k] && stop_match[k] &&",
                        "if (1'b0 && stop_valid && active[k] && stop_match[k] &&"),
    "stop_walk_not_withdrawn": (2, "stop_cancel = ho_busy && !ho_taken && !wk_fire && stop_match[ho_ctx];",
                                "stop_cancel = 1'b0;"),
    "stop_idle_early": (2, "stop_queue == stop_q_prev && !stop_hold;", "stop_queue == stop_q_prev;"),
}


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        for name, (lane, _, _) in FAULTS.items():
            print(name, lane)
        return 0
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.stderr.write("usage: plant_fault.py NAME SOURCE OUTPUT | --list\n")
        return 2
    _, original, faulty = FAULTS[sys.argv[1]]
    with open(sys.argv[2]) as handle:
        text = handle.read()
    if text.count(original) != 1:
        sys.stderr.write("fault %s: target text found %d times\n" % (sys.argv[1], text.count(original)))
        return 1
    with open(sys.argv[3], "w") as handle:
        handle.write(text.replace(original, faulty))
    return 0


if __name__ == "__main__":
    sys.exit(main())
