#!/usr/bin/env python3
"""Write a copy of hb_agent.v with one planted fault, for checking the agent testbench."""

import sys

# name: list of (original text, faulty text)
FAULTS = {
    # the avail idx write of a batch goes out before the avail entries of its last chunk
    "avail_idx_before_entries": [(
        "ST_ENTRIES_RD: begin\n                        nx_step  = ST_ENTRIES_WR;",
        "ST_ENTRIES_RD: begin\n                        nx_step  = (done_next == ld_batch) ? ST_AVAIL_IDX : ST_ENTRIES_WR;")],
    "doorbell_rule_inverted": [(
        "wire        ring       = ring_gap < {9'd0, ld_batch};",
        "wire        ring       = ring_gap >= {9'd0, ld_batch};")],
    "avail_idx_one_ahead": [(
        "(w_step == ST_AVAIL_IDX) ? a_plus_batch : w_u;",
        "(w_step == ST_AVAIL_IDX) ? (a_plus_batch + 16'd1) : w_u;")],
    "no_used_idx_reread": [(
        "nx_event_ok = 1'b1;\n                        nx_step     = ST_USED_IDX;\n                        nx_issue    = 1'b1;",
        "nx_event_ok = 1'b1;\n                        nx_idle     = 1'b1;")],
    "chunk_crosses_block": [(
        "wire [6:0]  used_fit    = 7'd32 - {2'd0, p_used_slot};",
        "wire [6:0]  used_fit    = 7'd33 - {2'd0, p_used_slot};")],
    "id_high_half": [(
        "wire [15:0] lo_id    = rsp_first[0] ? hrsp_data[47:32]  : hrsp_data[15:0];",
        "wire [15:0] lo_id    = rsp_first[0] ? hrsp_data[63:48]  : hrsp_data[31:16];")],
    "error_clear_while_busy": [(
        "win_addr == 12'h00C && win_wdata[1] && !agent_busy)",
        "win_addr == 12'h00C && win_wdata[1])")],
    "error_does_not_stop": [(
        "wire [15:0] running = (ctrl_run && !err_flag) ? enable : 16'd0;",
        "wire [15:0] running = ctrl_run ? enable : 16'd0;")],
    # a start waits behind every response, so later decisions overtake its doorbell
    "start_behind_responses": [(
        "wire        start_first = |start_due;",
        "wire        start_first = 1'b0;")],
    # the pending flag survives the used idx read, so passes follow one another
    "flag_not_cleared": [(
        "pending <= running & ((pending & ~issued_used) | irq_match | {16{poll_fire}});",
        "pending <= running & (pending | irq_match | {16{poll_fire}});")],
    # the poll timer keeps firing after CTRL.POLL is cleared
    "poll_after_poll_off": [(
        "wire        poll_fire = ctrl_run && ctrl_poll && (poll_count == poll_period);",
        "wire        poll_fire = ctrl_run && (poll_count == poll_period);"), (
        "else if (!(ctrl_run && ctrl_poll) || poll_fire)",
        "else if (!ctrl_run || poll_fire)")],
    "irq_without_ctrl_irq": [(
        "irq_match[i] = irq_valid && irq_ready && ctrl_irq && running[i] &&",
        "irq_match[i] = irq_valid && irq_ready && running[i] &&")],
}


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        print("\n".join(FAULTS))
        return 0
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.stderr.write("usage: plant_fault.py NAME SOURCE OUTPUT | --list\n")
        return 2
    with open(sys.argv[2]) as handle:
        text = handle.read()
    for original, faulty in FAULTS[sys.argv[1]]:
        if text.count(original) != 1:
            sys.stderr.write("fault %s: target text found %d times\n" % (sys.argv[1], text.count(original)))
            return 1
        text = text.replace(original, faulty)
    with open(sys.argv[3], "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
