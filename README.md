# capua-vq

capua-vq is the FPGA prototype of a DPU tile that emulates the host side of
virtio split virtqueues. The tile (`rtl/tile`) is written as it will tape out:
doorbells into per-lane pending sets, a context manager with 1,024 queues in
SECDED-protected SRAM, four fetch slices that walk descriptor chains and
indirect tables out of order, four payload movers and four completion
reorderers that write used entries before they raise interrupts. Around the
tile sit the prototype's own parts (`rtl/proto`): a host-memory emulator in
two SDR SDRAM channels that stands in for PCIe with tagged, out-of-order,
jittered returns, two gigabit Ethernet ports over RGMII with 16 KB frame
FIFOs, a USB FIFO bridge to the lab PC and trace capture. Everything runs on
one LFE5U-85F, speed grade 8, CABGA554, with the tile at 50 MHz.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | tile specification: operation, the 4 us worst-case host round trip, derived sizes and margins, field map, walk errors, ECC, domain resets, link loss, model results |
| `doc/interface.rst` | every port, stream, register map and the USB command protocol |
| `doc/clocks_resets.rst` | clocks, resets and every clock-domain crossing |
| `doc/pins.rst` | pin and bank plan, PLL settings, external timing budgets |
| `doc/design_review.rst` | review findings, their fixes and the test or run that covers each |
| `doc/hme.rst`, `doc/eth.rst` | design notes of the emulator and the Ethernet ports |
| `doc/verification.rst`, `doc/verification_units.rst` | test plan, scenarios and results |
| `runs/` | records of the runs that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs, in parallel:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of all RTL, the core with behavioural models and the top level with the ECP5 models |
| `make test` | unit tests of every unit (the reposting agent's port checker among them), the specification-based unit tests, the testbench model self-test, the self-tests of the place-and-route summary, the crossing check and the routed-path search, the crossing completeness and fanout checks on the synthesized netlist, and the short, dry and per-domain reset top-level runs with the round trip check's own test |
| `make synth` | `synth_ecp5 -nowidelut` of the whole image |
| `make pack` | `nextpnr-ecp5 --pack-only` for LFE5U-85F CABGA554 with the pin constraints |
| `make mutate` | the planted faults of `tests/mutations.tsv`, each of which CI's checks must catch |
| `make coverage` | line coverage of the simulated RTL by the top-level testbench, which must reach 90% |

Outside CI, `make model` runs the Murphi models (rumur), `make area` reports
the logic cells of every instance, and `make full` runs the release set: the
long simulations (line rate driven by the reposting agent, index wrap, trace
captures, the directed cases of the design review), line coverage, the
short run on the synthesized core netlist (`make test-netlist-smoke`), the
models, place and route on four seeds with their summary of clocks, hold and
routed crossing delays, and the bitstream. `make pnr SEED=n` places and routes one seed
(`ROUTER=router2` for the other router), and `make cdc-check SEED=n` reports
its clocks, hold and crossings. Each unit has a timing target that places it
alone (`lane-timing`, `timing-ctx`, `timing-fetch`, `timing-hme`,
`eth-timing`, `hb-timing`). Build outputs go to `build/`.

## Status

Figures name the commit and the run or record they come from. Runs outside
CI are recorded under `runs/`.

### Met

| What | Evidence |
|---|---|
| CI on a clean clone with an empty HOME | `.ci/run` passed at 3da034d in 1,812 s (lint, every unit test, the agent's bench, the place-and-route and crossing self-tests, the crossing completeness and fanout checks, short, dry and reset runs with 0 errors, synthesis, pack, and all 4 planted faults caught); later commits change documents and, in 1b35c26, move the shared pin-map loop of the two netlist-check scripts into one function, checked with `test-ctx-ports`, `test-lane-ports` and identical script output on three netlists but not through a clean-clone run |
| Murphi models of the virtqueue protocol and of the context pipeline pass | `make model`: 46,818,543 and 12,482,192 states, no error, 109 s and 24 s; 15 broken copies each stop on their expected error (`runs/model`) |
| Short top-level run with the reference model checking every used entry, payload, index and notification, at the 4 us jittered round trip, with stalls, malformed queues, a self-looping chain beside a good queue, an rx0 reset and drifting RX clocks | `make test-top-short`, in CI (3da034d) |
| Each domain reset alone in mid-traffic at the top level (sdram0, tx, rx1, usb, core), with an access in the first cycle after it | `make test-top-resets`, in CI (3da034d) |
| Cable pull on an idle dry RX queue, resumed with no new doorbell | `make test-top-dry`, in CI (3da034d) |
| Index wrap through 65,535 to 0 at the top level | `make test-top-wrap` (fullwrap, one queue per lane): every avail and used index of the four queues passed 65,535, and all 263,200 used entries were checked without a reference-model error, commit 1e353c3; the run as a whole fails on late releases, see Open |
| Both clock-gate models, and a planted missing enable caught | `make test-top-gate`, commit dd71a1e (fault caught at 145 us); 6fc4ae1 also passes |
| No unknown tile control output after reset in a four-state run | `make test-top-x` (Icarus), commit 6fc4ae1 |
| Triggered trace captures at line rate read out over USB as the PC does, no event lost, every request rebuilt | `make test-top-trace` (c9645bc): four captures in the 64-byte and mixed line-rate runs, LOST 0; 1,157 and 826 requests whole from doorbell to interrupt decision at the start of traffic, 1,112 and 774 rebuilt from their walk start in steady state; the rebuild fails on a capture with one event removed (`make test-trace-rebuild`, 23 bad captures rejected); with the fetch slice's new hand-over order the rebuild of 05e8e85 passes the three captures that 340dd46 reads out (1,159 and 768 whole, 728 from walk start in steady state, none broken) and rejects every planted fault, 26 bad captures rejected, but the 64-byte run times out, see Open |
| The reposting agent keeps every queue full at 64-byte line rate, with no late release | `make tb-run-full64one` at 244e743: all four port directions at line rate (TX 100.0%, RX 100.1 and 100.2%), no RX frame dropped, `LATE` 0 on both channels, 38.3 SDRAM busy cycles a packet against 44.8, data efficiency 88.1 and 87.5%, the tile port held by the emulator 24.3% of cycles, errors 0 (`runs/2026-12-21-full-late`); the agent's own cost was measured at e7f03af, 0.55 requests and 2.81 words a packet (`runs/2026-12-21-full-agent`) |
| Channel balance at 2,048 and 1,792 byte buffer strides (review row 2) | `make test-top-balance` at 244e743: busy counts 1.9% and 0.5% apart; both runs still fail on 3 late releases each, see Open |
| Reposting agent unit bench from the specification, every ordering rule checked at the host-side port | `make test-agent`, in CI; `make test-agent-seeds` passes on seeds 1 to 16 and the bench built with `--coverage-line` passes on seed 1 (2348fd4: 2,094,763 requests and 48,529 passes judged over the 16 seeds); `make test-agent-faults` catches all 12 faults planted in copies of the agent (2348fd4) |
| Hold within every clock of the routed image | nextpnr's post-route hold analysis reports no violation on the 2847196 image, seed 3, and the faba989 image, seeds 1 and 3 (worst hold slack derived from the SDF 0.358, 0.359 and 0.317 ns); `scripts/pnr_summary.py` requires the post-route clock lines and fails on a violation block (`runs/2026-12-21-pnr-full-4`, `runs/2026-12-21-pnr-full-5`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | `make test-cdc-netlist` (in CI) finds no crossing outside the table of `doc/clocks_resets.rst`; `make cdc-check` on the routed 2847196 image, seed 3: every crossing within its bound, the closest 13.70 ns against 40 ns (`runs/2026-12-21-pnr-full-4`); the same on the faba989 image, seeds 1 and 3, the closest 14.61 ns against 40 ns (`runs/2026-12-21-pnr-full-5`) |
| Unit tests of every unit and specification-based tests by a second hand (field map at maximum widths, random-initial-memory set-up of all 1,024 queues, one outstanding request per tag, SDRAM reset replay, core reset epoch) | `make unit`; `doc/verification_units.rst`; `make test-spec-faults` catches all 13 planted faults (6fc4ae1) |
| A queue stop completes without RX traffic, and payload memory errors are reported | the fetch slice discards a stopped queue's walks where they stand (`make test-fetch`, stop done in 2 to 157 cycles with the hand-over blocked, 6fc4ae1); a failed payload read or write completes with `WERR_MEM` and puts the queue in error (`make test-lane-mover-tx`, `test-lane-mover-rx`, `test-lane-cpl`) |
| Pin plan checked against the Trellis database, every port with LOCATE and IO_TYPE, the LPF regenerated from its generator | `make check-pins` |
| Planted faults in the design and the constraints are caught by CI's checks | `make mutate` on `tests/mutations.tsv`, in CI (3da034d) |
| Emulator late releases 0 at 1 us base plus up to 3 us jitter over 16 seeds of the emulator's own bench | `make test-hme-seeds`, commit 517f8c0 (`doc/hme.rst`) |
| Line coverage of 90% of the simulated RTL | `make coverage` at 8e5f5dc: 96.0% (5,065 of 5,277 lines, 43 lines excluded with their reason), over the CI runs, the CI group of directed cases (with the new `usb` and `regs` cases) and a low-rate agent run; fails below 90% and on a file without data (`doc/verification.rst`); in CI |
| Smoke test on the synthesized netlist | `make test-netlist-smoke` at d8ef86f: the short run passes on the `synth_ecp5` netlist of `capua_core` (errors 0, 894 us simulated in 121 s) with yosys's cell models and the project's models of the DP16KD, CLKDIVF, IDDRX1F and ODDRX1F cells, which yosys's `cells_sim.v` does not model, and fails with one netlist bit inverted (`runs/2026-12-21-netlist-smoke`); about 30 minutes, in the release set |
| Units timed alone with a third of margin | every unit target on 84aa91b and again after the fixes (`runs/2026-12-21-unit-timing`): tile units at 66.7 MHz from 77.99 MHz (registers) to 111.63 MHz (RX mover); Ethernet port on seeds 1 to 4 tx 201.7 to 239.7 and rx 171.0 to 197.8 MHz against 166.7, core side 173.9 to 182.2 MHz (`make eth-timing ETH_SEED=n`, d7baa03, tx was 159.9 MHz on seed 1 before it); bridge usb side 159.8 MHz against 133.3, agent 77.1 MHz (`make hb-timing`, 0e73d64); the register block's bus read from the counter RAM through the read adder 7.59 ns against 15 ns, measured in the routed SDF (`make timing-ctx`, fecc4ea); emulator core side 75.3 MHz |

### Open

| What | State |
|---|---|
| Full image meets every clock on the committed seed and one other | Not met. The four-seed run on faba989 (`runs/2026-12-21-pnr-full-5`) routed seeds 1 and 3: core (51.01, 54.06), rx0, rx1, sdram0 and usb pass on both; tx (106.41, 115.14 MHz: port 1's TX FIFO read-side reset flop across the die) and sdram1 (133.16, 125.94 MHz: DQ input flop straight into a far read-slot block RAM) miss on both; seeds 2 and 4 were stopped unrouted after 100 minutes, so no bitstream was packed. Main has three RTL changes made after that netlist (agent, emulator front, TX FIFO reset tail). |
| Full-rate runs at line rate with late releases 0 | Met for full64one only. At 244e743 (`runs/2026-12-21-full-late`): fullmix at line rate with 406 and 415 late releases (608 and 644 on 84aa91b), mostly 256-byte reads with little jitter that find a long access under way; balance2048 3 and 0, balance1792 0 and 3 (755 / 466 and 309 / 369 before); full64 (two descriptors a chain) at TX 89.7 and 89.9%, RX 83.3 and 84.5%, 1 and 1 late, 779 and 677 RX frames dropped, the tile port held 27.6% of cycles (TX 93.5% and 14,943 / 9,653 late before). |
| Round trip at the tile memory port within the specification's 200 core cycles | Not met. Every top-level run times each tile request since 41cf88b, and at 6d04894 only dry stays inside it (worst read and acknowledgement 200 and 198 cycles); short reaches 217 and 207, resets 208 and 205, full64one 237 and 212, fullmix 276 and 257, the quick directed cases up to 316 (stall) (`runs/2026-12-21-round-trip`). The emulator's target marks the release, not the last beat at the port, so a read of n beats ends at +203 + n at the largest draw, the target is counted after the input stage, and responses queue after it. CI's short, resets and quick cases report the figures with `+round_trip_enforce=0`, and `make test-top-round-trip` (release set) fails on them |
| Agent-driven 64-byte runs complete | Not met on 340dd46: full64one, full64, balance2048 and balance1792 end in their time-out with every RX frame taken, full64one with 2,882 and 3,087 of 6,000 TX frames a port; an unmodified export of 4b6349d gives the same full64one log. Not traced |
| Agent-driven 64-byte run in one descriptor (`make tb-run-full64one`) on main | Fails at f5ba1a1: time-out at 8,000 us with the TX queues at 1,431 to 1,549 used entries (TX good 2,882 and 3,087 frames at the PHYs); 2348fd4 gives a log identical line for line. On clean exports, 919e009 completes at 4,998 us (LATE 5,527 and 3,055, before the late-release work), a3b749a completes at 4,993 us with LATE 7 and 1, and f278a86 and 247df37 time out as f5ba1a1 does, so the time-out comes with the fetch-slice and Ethernet-port changes merged in f278a86 (47dd82e, 88aad2a, 12fe95e, 6a6e031). Not traced further. |
| Emulator SDRAM side alone at 177.8 MHz on every seed | Not met. 181.5 MHz on the default seed of `make timing-hme` at 6fe44d4 but 168.6 and 164.9 MHz on seeds 1 and 2; the host-wait work after it costs 3 to 5% (173 to 177 MHz on three seeds of a later version), limited by block RAM clock to output and the pick logic. At 244e743 172.86, 177.12 and 176.27 MHz on the default seed and seeds 2 and 3 (176.24, 167.98 and 169.92 at 84aa91b), the worst path the pick into the due read queue. The channel is about 8,400 cells against the plan's 2,800, the host-wait rules about 765 of them |
| Directed top-level cases of review rows 4, 5, 7, 9, 10, 14 and 17 | Built, in the release set and not in CI. On b510ab6 (working tree, `runs/2026-12-21-directed-misses`): `make test-cases-release` passes (link loss by cable pull and RXC stop at line rate with MDIO polled every 20 and 82 us, all 1,024 queues from random context SRAM, a good queue beside malformations with and without a self-loop on its lane); `make test-cases` passes the window, ECC, stall and queue stop cases and fails the SDRAM reset case (the SDRAM model counts 9 refreshes owed after a channel's re-initialisation, since the merged design of 84aa91b), so it stays out of CI; `test-cases-misses` fails as listed on RX with two-descriptor chains beside malformations (90.15%, the ring engine launches nothing during other queues' visits); `test-cases-faults` fails on its `fault_stop` row, which the stop case no longer catches, and the other twelve planted faults are caught. |
| Emulator late releases 0 on its own 16-seed bench | `make test-hme-seeds` at 244e743: the 64-byte mix has no late release on any of the 16 seeds, but the tile overload case added in 244e743 releases one read late on seed 13 (15 of 16 pass); the target left CI as a listed miss in c91f0ae |
| CI within twenty minutes | Not met: the clean-clone run at 3da034d took 1,812 s, of which 1,706 s compiling the top-level testbench (its largest generated C++ file is 6.3 MB); each planted fault builds its own copy, so `make mutate` allows 2,700 s a fault. `make coverage`, in CI since 80fc504 and not yet run in a clean-clone CI run, builds one more, instrumented copy (134 to 231 s on the shared machine) and runs for about a minute |
| `make test-top-trace` on 340dd46 | Fails: full64one_trace times out at 12,000 us with 2,977 of 6,000 TX frames sent on port 0, so its second capture is never read out. Run to its end (`+timeout_us=40000`), TX reaches 17.39% and 17.69% of line rate with the TX lanes' completions held by the reorderer 98.1% and 96.9% of cycles; its second capture passes the rebuild (49 whole, 1,038 from walk start, none broken, 13 of 13 faults caught). Not traced (verification notes, listed misses) |
| Directed case `test-case-memreset` in the plain build | Fails on 2ca94ed and on a clean export of 84aa91b alike: `sdram1: refresh rate: 9 refreshes owed` 97 us after the sdram1 reset with 41 requests outstanding; passes in the coverage build, whose random draws differ. Not traced. |
| Directed case `test-case-stop` | Fails on 2ca94ed and on a clean export of 84aa91b: after the STOP of queue 0, queue 4 on the same lane returns used ids out of avail order (`queue 4: used id 15, expected head 112`, 63 errors). Not traced; the case is left out of the coverage runs. |
| Interrupt moderation | Not built; the context keeps 29 bits for it (`doc/spec.rst`). |

### Known issues

* Routing is slow at 75 to 80% of the logic cells: router1 needs 60 to 95
  minutes per seed on a shared machine, and seed 1 of the 2847196 netlist
  still had 87,484 arcs left after 75 minutes. Router2 did not converge on
  earlier netlists.
* Block RAM is at 93% (195 of 208), which pulls memories away from their
  logic.
* The nets that router2 named (the core reset, the arbiter's beat select,
  the sweep flag, the register block's queue) are now replicated and `make
  check-fanout` guards them, but the SDRAM and Ethernet domain resets are
  still one net each (about 1,040 and 650 to 700 flops). The next core limit
  is the context manager's client handshake (round robin into `qc_ready`).
  Unit figures out of context move by 5 to 8% between runs of one netlist.
* A context operation is accepted no earlier than its second cycle, a
  register access takes three cycles and a device reset 8,196 cycles; the
  tile leaves reset one cycle after the rest of the core domain.
* The reposting agent is 2,544 LUT4, 274 CCU2C and 93 distributed-RAM cells
  against its 2,000-LUT budget (2348fd4; the start ordering added 165 LUT4).
  Alone it makes 75.48 MHz against 66.7 (77.08 before that change). Its doorbell error (kind 3) cannot occur in
  the image and is reached only by its unit bench.
* The emulator's state synchronizers of both channels take `core_ok &
  init_done` through a gate in front of their first flop, so a glitch can be
  captured and let the core side issue a request (reported as a note by
  `cdc_check.py`); the bridge's busy synchronizer has the same shape for a
  status bit only.
* The Ethernet frame FIFOs instantiate DP16KD with its output register.
  Simulation uses a model of that cell, whose behaviour with the read enable
  low was assumed, not checked against a vendor document; `make
  eth-netlist` checks the wiring.
* nextpnr's delay model gives global clock nets no delay, so clock skew is
  in none of the setup, hold or crossing figures, and its flop model puts 0
  setup and about 0.2 ns hold on the data input.
* A queue stop completes within 560 us (200 us on an RX lane), derived in the
  specification and not measured at the top level; only the fetch slice's
  part is tested. Walks discarded by a stop leave an `EV_WALK_START` without
  `EV_WALK_END`, which the trace rebuild does not yet recognise.
* After a payload memory error, walks of the queue already in the mover still
  move their payload; the reorderer's own used-ring write errors are reported
  but do not put the queue in `QS_ERROR`.
* A self-looping or other long malformed chain holds its own context and
  queue for up to the chain limit times the round trip (256 us); finished
  walks of the lane's other queues pass it. The short run's watchdog still
  allows 356 us while such a chain is open.
* The ring engine of a fetch slice launches nothing while it reads a
  context, avail idx or a batch of entries, so each visit of another queue
  stops a lane's launches for two to four round trips, and a queue with
  two-descriptor chains beside busy queues of its lane falls short of line
  rate (`test-case-malrate-two`, 90.15%). The hand-over's age matrix made
  each fetch slice about 1,200 LUT4 larger (3,189 at 12fe95e).
* The fetch slice holds issue and hand-over for the 16-cycle scan that
  follows a walk error.
* In a steady-state trace capture at line rate no request is seen from its
  doorbell, because a head waits longer in its ring than the capture lasts;
  whole paths come from the capture at the start of traffic.
* The agent-driven runs still read one RX entry in 16 back through the driver
  port (0.03 requests a packet), which a lab PC would not do.
* The TX side of an Ethernet port drops the rest of a frame that had beats
  in its FIFO when a tx reset hit it, up to the frame's last beat, so it
  relies on the mover ending a flushed frame with an abort beat; the mover
  does not itself drop a frame whose last beat still waits when `tx_flush`
  arrives.
* Host-side emulator requests have a specified wait bound of 440 + 50 h
  core cycles (h due requests held), read in `HOST_WAIT` and checked in
  `make test-hme`, but not printed or checked in the line-rate runs. Under
  64-byte overload the bound raises the tile's late releases.
* With tile writes sent only from a registered flag the short run stalled at
  about 550 us; the send condition was put back and the stall was not traced.
* When a link loss is seen only through the PHY's latched BMSR link bit,
  `link_up` returns one MDIO poll period after the PHY, up to two (111 us at
  an 82 us period); the frames of that time are dropped and counted in
  `RX_LINK_DROP`. The specification sets no bound on link-loss recovery.
* Since 84aa91b `test-case-memreset` fails on the SDRAM model's refresh
  count after a channel's re-initialisation (9 owed against the 8 it
  allows), so the quick group of directed cases stays out of CI.
* The stop case no longer catches a fetch slice that reports `stop_idle`
  too early (planted fault `fault_stop`), because the slice's part of every
  stop in it ends first; `test-fetch-faults` catches that fault.
* A double-bit context error found by the reorderer's context read ends the
  group with no used entry, so the frame already in that buffer is lost.
  TX completions on a dead port can wait about 131 us for the TX FIFO to
  drain.
* The emulator's warm-start PRECHARGE ALL assumes a reset pulse of about
  four SDRAM clocks or more.
* `test-spec-faults`, `test-lane-planted`, `test-eth-faults`,
  `test-agent-faults` and the directed cases take several minutes each and
  run outside CI.
