Line-rate runs driven by the reposting agent
============================================

These runs replaced the testbench's line-rate driver by the reposting agent
(89b72d4) in ``make test-top-full`` and added ``make test-top-balance``. They
were made on the build of e7f03af in the working tree, each with its target's
binary and arguments, two or three simulations at a time on the shared
machine. The testbench sets the queues up, writes the chains and a first
avail ring once, and from then on the agent alone keeps every queue full.

First runs
----------

The first short run stopped at 437 us with ``queue 0: used idx 32 published
before the entry at 31 was written`` on every queue. The used ring sits on a
256-byte boundary and starts 4 bytes into it, so entry 31 straddles two
reorderer writes, and the model only took whole entries from one write. It
now keeps the used rings' bytes by address.

The next full runs, with that fix in the working tree, failed with ``head 62 reposted with no used
entry to repost`` and then heads out of used order. The emulator makes a tile
write visible up to ``LEAD`` (160 cycles) before it acknowledges it, and the
agent read the new used idx, read the entries and published them before the
model had seen the acknowledgement of the used idx write. The model now takes
a group's entries when the reorderer issues its used idx write. In the same
round (3626399) full64 ran into its 8,000 us time-out, because frames dropped for want
of FIFO space never arrive and the scenario waited for them. RX is now done
once every frame arrived or none has been taken for 50 us.

Results at e7f03af
------------------

::

    full64one  port 0 TX: frames 676 to 6091 of 6768, 857.4 to 4496.3 us: 1.4881 Mpps, line rate 1.4881 Mpps, 100.00%
    full64one  port 0 RX: frames 600 to 5399 of 6000, 816.0 to 4017.9 us: 1.4988 Mpps, line rate 1.4881 Mpps, 100.72%
    full64one  both channels: 39.23 busy cycles and 33.00 data beats per packet, against 44.8 channel cycles per packet at 64-byte line rate
    full64one  agent cost per packet: 2.81 words in 0.545 requests, budget 2.75 words in 0.375 requests
    full64     port 0 RX: frames 525 to 4724 of 5250, 800.8 to 4182.8 us: 1.2416 Mpps, line rate 1.4881 Mpps, 83.43%
    full64     ERROR ref: port 0 dropped 750 good RX frames for want of FIFO space
    balance2048 channel balance: 1.8% between the busy counts
    full64one  ERROR agent: slot 6: W 1c01204 2 in step 1 (used idx read), expected R 1c01302 2; the slot is not followed until it starts again

============ ============================= ============================= ==========================
Run          testbench driver, b80cb1c     reposting agent, e7f03af      Still failing on
============ ============================= ============================= ==========================
full64one    TX 98.6 / 99.9%, RX 84.5 /    every direction at line rate, LATE 1,757 / 1,370, agent
             83.0%, 44.0 busy cycles a     39.2 busy cycles a packet,
             frame, 693 / 765 RX drops     no RX drop
full64       TX 80.7 / 82.1%, RX 74.0 /    TX 92.2 / 91.2%, RX 83.4 /    LATE, 750 / 761 RX drops,
             73.1%, 51.1 busy cycles       83.3%, 44.0 busy cycles       agent
fullmix      at line rate, LATE 710 / 736  at line rate, LATE 542 / 565  LATE, agent
balance2048  not run                       1.8% between the channels     LATE 280 / 130, agent
balance1792  not run                       0.7% between the channels     LATE 124 / 96, agent
============ ============================= ============================= ==========================

The agent spends 0.55 requests a packet at 64 bytes where the driver spent
1.0 to 1.1, mostly on its own TX key rewrite, and that brought full64one to
line rate with the channels busy 39.2 of the 44.8 cycles a packet. Two
descriptors a chain still need 44.0, so full64 stays short of line rate. The
agent checker fails each run eight times on one fault of the agent, which
writes used_event and reads used idx again in every pass that finds nothing
new (the agent's unit bench finds the same, see the unit test notes).
``LATE`` is the emulator's, under work elsewhere.

What was not checked: one seed each, no capture armed, no stop of the agent
in mid-traffic. Each new check of the model failed once on a planted fault
(``make test-top-agent-faults``, seven of seven caught on e7f03af), and the
balance check failed with its bound at 1%.
