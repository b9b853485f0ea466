#!/usr/bin/env python3
"""Copy the RTL with the planted faults of the directed cases, each switched on by a plusarg."""

import os
import sys

# switch: (source, original text, faulty text); a switch with more than one
# change repeats its name with trailing spaces
FAULTS = {
    "fault_window": ("rtl/tile/vq_fetch.v",
                     "after_evt <= 1'b1;\n                            rs_state <= S_IDX;",
                     "after_evt <= 1'b1;\n                            rs_state <= fault_window ? S_IDLE : S_IDX;"),
    "fault_rollback": ("rtl/tile/vq_fetch.v",
                       "rb_pos <= pos_mem[rb_c];",
                       "rb_pos <= pos_mem[rb_c] + {15'd0, fault_rollback};"),
    "fault_link_take": ("rtl/tile/vq_fetch.v",
                        "pd_ready_w = ready_on && rs_state == S_IDLE && link_q;",
                        "pd_ready_w = ready_on && rs_state == S_IDLE && (link_q || fault_link_take);"),
    "fault_link_take ": ("rtl/tile/vq_fetch.v",
                         "wire abort_now = ab_link || ab_stop || ab_err || !link_q ||",
                         "wire abort_now = (ab_link || !link_q) && !fault_link_take || ab_stop || ab_err ||"),
    "fault_stop": ("rtl/tile/vq_fetch.v",
                   "stop_queue == stop_q_prev && !stop_hold;",
                   "stop_queue == stop_q_prev && (!stop_hold || fault_stop);"),
    "fault_link_drop": ("rtl/proto/eth/eth_port.v",
                        "mgmt_down  <= ctrl_poll_en & mdio_link_known & ~mdio_link;",
                        "mgmt_down  <= ctrl_poll_en & mdio_link_known & ~mdio_link & ~fault_link_drop;"),
    "fault_sweep": ("rtl/tile/vq_qcm.v",
                    "if (sweep_addr == 9'd511)",
                    "if (sweep_addr == 9'd511 || fault_sweep)"),
    "fault_dbe": ("rtl/tile/vq_qcm.v",
                  "st3_dbe   <= |word_dbe;",
                  "st3_dbe   <= |word_dbe && !fault_dbe;"),
    "fault_stop_mover": ("rtl/tile/vq_mover_rx.v",
                         "assign stop_idle = !stop_busy;",
                         "assign stop_idle = !stop_busy || fault_stop_mover;"),
    "fault_stop_cpl": ("rtl/tile/vq_cpl.v",
                       "assign stop_idle = !stop_busy;",
                       "assign stop_idle = !stop_busy || fault_stop_cpl;"),
    "fault_mover_ack": ("rtl/tile/vq_mover_rx.v",
                        "wire cpl_go = ws_used[head_slot] && ws_closed[head_slot] && ws_pend[head_slot] == 5'd0 &&",
                        "wire cpl_go = ws_used[head_slot] && ws_closed[head_slot] &&\n"
                        "                  (ws_pend[head_slot] == 5'd0 || fault_mover_ack) &&"),
    "fault_ready": ("rtl/proto/hme/hme_front.v",
                    "assign treq_ready = link_ok & ~replaying & ~skid_valid & ~work_full;",
                    "assign treq_ready = (link_ok & ~replaying | fault_ready) & ~skid_valid & ~work_full;"),
    "fault_usb_pad": ("rtl/proto/hb/hb_cmd.v",
                      "(index == 9'd0 && b < arg0[1:0]) ||",
                      "(index == 9'd0 && b < arg0[1:0] && !fault_usb_pad) ||"),
    "fault_regs_align": ("rtl/tile/vq_regs.v",
                         "avail_addr[0] || (used_addr[1:0] != 2'd0);",
                         "avail_addr[0] || (used_addr[1:0] != 2'd0 && !fault_regs_align);"),
    "fault_replay": ("rtl/proto/hme/hme_front.v",
                     "replaying  <= 1'b1;\n                replay_ptr <= ring_head;",
                     "replaying  <= 1'b1;\n                replay_ptr <= fault_replay ? ring_tail : ring_head;"),
}


def main():
    if len(sys.argv) != 2:
        sys.stderr.write("usage: case_faults.py OUTPUT_DIR\n")
        return 2
    out_dir = sys.argv[1]
    by_file = {}
    for key, (source, original, faulty) in FAULTS.items():
        by_file.setdefault(source, []).append((key.strip(), original, faulty))
    for source, faults in by_file.items():
        with open(source) as handle:
            text = handle.read()
        # the switches are declared after the port list, read from plusargs
        header_end = text.index("\n);\n") + 4
        names = sorted(set(s for s, _, _ in faults))
        switches = "".join("    reg %s;\n    initial %s = $test$plusargs(\"%s\");\n" % (s, s, s)
                           for s in names)
        text = text[:header_end] + switches + text[header_end:]
        for switch, original, faulty in faults:
            if text.count(original) != 1:
                sys.stderr.write("%s: target text found %d times in %s\n" % (switch, text.count(original), source))
                return 1
            text = text.replace(original, faulty)
        target = os.path.join(out_dir, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        print(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
