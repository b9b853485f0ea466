make model
==========

Run of ``make model`` on commit c085606 (the models as committed), Rumur
v2025.02.02-1, gcc 12.4.0 with ``-O2 -mcx16``, 15 threads, on a 15-core
machine shared with other builds. The limit is 300 s per run.

=========== ============ ============== ====== ===========
Model       States       Rules fired    Time   Verdict
=========== ============ ============== ====== ===========
vq_ring     46,818,543   204,685,218    109 s  no error
vq_qcm      12,482,192   33,008,240     24 s   no error
=========== ============ ============== ====== ===========

The same vq_ring took 67 s in an earlier run on a less loaded machine. Every
mutant run stopped on its expected error:

::

    CAUGHT ring_agent_ring_ack: 'slice read an avail entry before it was visible' after 14 steps
    CAUGHT ring_agent_reread: 'deadlock' after 103 steps
    CAUGHT ring_slice_reread: 'deadlock' after 58 steps
    CAUGHT ring_slice_order: 'completion out of sequence' after 23 steps
    CAUGHT ring_mover_ack: 'driver read payload before it was visible' after 32 steps
    CAUGHT ring_cpl_entry_ack: 'driver read a used entry before it was visible' after 29 steps
    CAUGHT ring_cpl_idx_ack: 'deadlock' after 46 steps
    CAUGHT ring_cpl_old_group: 'lost or spurious interrupt' after 166 steps
    CAUGHT ring_link_repend: 'deadlock' after 28 steps
    CAUGHT qcm_hazard_write: 'read of the address written in the same cycle' after 14 steps
    CAUGHT qcm_no_hazard: 'lost update|read of the address written in the same cycle' after 15 steps
    CAUGHT qcm_plain_rr: 'client starved' after 24 steps
    CAUGHT qcm_fixed_prio: 'client starved' after 27 steps
    CAUGHT qcm_init_gate: 'read of an entry before the sweep wrote it' after 3 steps
    CAUGHT qcm_wait_bound: 'client starved' after 47 steps
    model: all runs as expected

The whole target took 5 min 45 s. Which error a mutant run reports first can
change from run to run because the search is multi-threaded, so
``qcm_no_hazard`` accepts either of its two errors.

How the models got here
-----------------------

The first vq_ring let the link go down and come back without bound and
checked a liveness property (every buffer returns to the driver). The search
reached 32.6 million states in 61 s, but the liveness proof then ran at about
10,000 constraints a second against 60 million and was stopped at the 300 s
limit. Without link loss the same model passed with liveness in 256 s
(15,182,799 states), too close to the limit. We bounded the link to one loss
and return and dropped the liveness property, so that a state with nothing
left to do is a deadlock. The argument that no livelock is lost with it is in
the specification.

An early vq_ring stopped at 3,119 states on ``integer overflow in
subtraction``: Rumur picked an unsigned value type and the index arithmetic
went below zero. The subtractions now add the modulus first.

The mutant ``ring_cpl_entry_ack`` first stopped on "used ring out of avail
order" instead of the stale-entry error. The used ring started with position
0 in both slots, so a stale read of slot 0 at index 0 looked fresh. Ring slots
now start as if written one lap earlier.

The first vq_qcm (three clients each with four operations and arguments,
ECC faults, waits counted for every client) did not finish in 600 s at a wait
bound of 14 and reached 217 million states at a bound of 11. We cut it to one
field per client, data on queue 0 only and the wait of one client only, and
took the ECC faults out. With that, the search with the planned arbiter (round
robin from the last grant) stopped on "client starved" at every bound up to 18.
The trace is in ``tests/cases/model_qcm_starvation.txt``. With the sticky
pointer the smallest passing bound is 17 (16 fails), which is why
``WAIT_MAX`` is 17.

======================== ================= ==================
vq_qcm                   Plain round robin Sticky pointer
======================== ================= ==================
WAIT_MAX 14              client starved    client starved
WAIT_MAX 16              client starved    client starved
WAIT_MAX 17              client starved    no error, 12.5 M states
WAIT_MAX 18              client starved    not run
WAIT_MAX 20              not run           no error
======================== ================= ==================

Not checked
-----------

A run of ``make model`` was also made with rumur taken off the path (it
stops with "rumur not found") and with a 5 s limit (every full run reports
"past the 5 s limit"), so neither case passes silently. What each model
leaves out is listed in the specification.

FIFO reset handshake
--------------------

``model/fifo_reset.m`` was added later and run alone through the check and
mutant steps of ``scripts/run_model.sh`` (the same build flags, all threads
of the shared machine), not as the whole target. vq_ring and vq_qcm were
not run again with it.

============ ============ ============== ====== ===========================
Model        States       Rules fired    Time   Verdict
============ ============ ============== ====== ===========================
fifo_reset   630,969      6,415,276      20 s   no error, liveness proved
============ ============ ============== ====== ===========================

::

    CAUGHT fifo_ptr_stages: 'garbage pointer used' after 21 steps
    CAUGHT fifo_wait_done: 'opened before the peer cleared' after 10 steps
    CAUGHT fifo_sticky: 'garbage pointer used' after 19 steps
    CAUGHT fifo_chain_low: 'open while the peer clears a pointer' after 26 steps
    CAUGHT fifo_hold_pipe: 'garbage pointer used' after 27 steps

The first model checked an up and ack handshake (up set once the peer's ack
is seen, ack the inverse of the peer's up, a side open while up, not ack, the
peer's up and not the peer's ack). It failed after 159,381 states. A side
that is reset twice in quick succession loses its memory of the first
handshake, and the peer can still be answering it, so the reset side takes
an ack of its earlier incarnation, and then that ack's fall, as the answer to
its new one. It opens while the peer, which only now sees the reset, clears a
pointer that is not zero. Opening only after the peer has looked ready for
three clocks, and a probe that first makes a stale ack fall, failed the same
way. The handshake now in the RTL carries no such answer: the peer's reset
clears a flop of this side directly, and that flop is a synchronizer first
stage. Holding the peer's ``done`` once seen was added after the model showed
a side opening on a sample of ``done`` from before the peer's last reset,
which is safe, and then closing on the dip after it without clearing. A side
now closes only when it clears.
