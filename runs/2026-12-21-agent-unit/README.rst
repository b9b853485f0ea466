Reposting agent unit bench
==========================

``make test-agent`` was written from the agent's specification while the RTL
was being written, and first run on the agent of 89b72d4. The runs below were
made in the working tree, the last one on the bench as committed with this
record (``make test-agent``, seed 1, 31 ms simulated in 18 s after a build of
about 80 s).

The bench fails on the agent of 89b72d4 with 57 errors of two causes:

::

    450000 ERROR check: register 000 acknowledged 12 cycles after the request
    13731830000 ERROR check: slot 7: pass started (W 17483a 2) with no interrupt, poll or start since the last one
    13731830000 ERROR check: slot 7: W 17483a 2 in step 1 (used idx read), expected R 17490e 2; the slot is not followed until it starts again

The first is the access 5 cycles after the core reset. The agent clears its
slot memories one address a cycle after a reset and holds window accesses
until that is done, 16 cycles, where the specification acknowledges every
access within four cycles. The bus times an access out only after 64
cycles, so no access is lost.

The second is a pass that finds nothing new. The agent clears its
used_event-current flag (``event_ok``) at the start of every pass, where the
specification forgets it only when the slot starts to run, so every pass
whose used idx read finds nothing new writes used_event again and reads used
idx once more instead of going idle. The poll-only phase shows it on every
slot, and the line-rate runs on every slot too. It costs two host-side
requests a pass, and the doorbells and interrupts stay correct. A copy of the
agent in which only the start clears the flag (``if (nx_start && s_start)``
at the flag update, not committed) passed every phase of the bench but the
first access after reset, with 128,559 requests checked.

Before that, the bench itself needed these changes, each found by a failing
run on the agent as it was being written:

============================================= ===========================================
Failure                                       Cause and change
============================================= ===========================================
``counter 040 reads 11863, model 11867`` and  The agent takes a response into a queue
``slot 3 AVAIL_IDX reads c97f, model c982``   before it acts on it, so counters and
                                              published indices trail the port. Register
                                              reads may now show any value the model held
                                              in the 256 cycles before.
``slot 15: no request for 4001 cycles in      Sixteen slots share the agent's two chunk
step 2``                                      stores, and with host round trips of up to
                                              240 cycles a slot can wait that long. The
                                              bench's stall limit is 20,000 cycles.
``slot 5: request W 2380b8 2 while the slot   An error stops the slots only once the agent
is not running``, then a wrong ``STATUS``     has taken in the responses ahead of it, so a
                                              slot may still issue the request it was
                                              preparing, and an acknowledged avail idx
                                              write then still publishes. The checker
                                              allows that one request (16 cycles after a
                                              register stop, 1,024 after an error) and
                                              follows it.
the bench never settled in the poll phase     A poll keeps starting passes. The bench
                                              turns the poll timer off before it waits
                                              for the agent to go quiet.
============================================= ===========================================

Planted faults (``make test-agent-faults``), each in a copy of the agent of
89b72d4, with the first error the unchanged agent does not show:

::

    note: the unchanged agent fails the bench with 3 kinds of error
    planted avail_idx_before_entries: caught (18950000 ERROR check: slot 0: W 10002 2 in step 3 (avail entries write), expected W 10004 28; the slot is not followed until it starts again)
    planted doorbell_rule_inverted: caught (85610000 ERROR check: counter 050 reads 1, model 0)
    planted avail_idx_one_ahead: caught (19490000 ERROR check: slot 0: avail idx write at 0000000000010002 byte 0 is 0f, expected 0e)
    planted no_used_idx_reread: caught (72690000 ERROR tb: the example's requests differ from the specification)
    planted chunk_crosses_block: caught (102030000 ERROR check: slot 12: R 15f1dc 44 in step 2 (used entries read), expected R 15f1dc 36; the slot is not followed until it starts again)
    planted id_high_half: caught (14630000 ERROR check: slot 0: avail entries write at 00000000000101f8 byte 0 is ef, expected 96)
    planted error_clear_while_busy: caught (28364630000 ERROR check: STATUS reads 00000111, model 00000112 (bit 0 not compared))
    planted error_does_not_stop: caught (28364590000 ERROR check: slot 1: request W 23401a 2 while the slot is not running)
    planted irq_without_ctrl_irq: caught (13819870000 ERROR check: slot 2: pass started (R 16f126 2) with no interrupt, poll or start since the last one)
    planted faults missed: 0

What was not run: other seeds, the bridge and agent sharing the register bus
(``hb_regbus_arb``) and the three-way host merge alone. Both run under load in
the line-rate runs.
