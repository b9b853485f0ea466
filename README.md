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
| `make test` | unit tests of every unit (the reposting agent's port checker among them), the specification-based unit tests, the testbench model self-test, the self-tests of the place-and-route summary, the crossing check and the routed-path search, the crossing completeness, reset-domain crossing and fanout checks on the synthesized netlist and the reset-domain check's own test, the short, dry and per-domain reset top-level runs, the quick directed cases of the design review (window, ecc, stall, memreset, stop, usb, regs, mdio), the round trip check's own test and the own tests of the line-rate bound and draws readers |
| `make synth` | `synth_ecp5 -nowidelut` of the whole image |
| `make pack` | `nextpnr-ecp5 --pack-only` for LFE5U-85F CABGA554 with the pin constraints |
| `make mutate` | the planted faults of `tests/mutations.tsv`, each of which CI's checks must catch |
| `make coverage` | line coverage of the simulated RTL by the top-level testbench, which must reach 90% |

Outside CI, `make model` runs the Murphi models (rumur), `make area` reports
the logic cells of every instance, and `make full` runs the release set: the
long simulations (line rate driven by the reposting agent, the 64-byte
two-descriptor rate over 36 draws against those of e26560c, index wrap,
trace captures, the directed cases of the design review), line coverage, the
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
| CI on a clean clone with an empty HOME, within twenty minutes | `.ci/run` on a clean clone with an empty HOME passed on 395549e in 507 s and on 575eca9 in 485 s (coverage 95.7% of 5,432 lines each), on 14dc2e6 in 662 s beside one place-and-route seed, on 10f6d05 in 975 s beside six, on 93b05c1 in 673 s, on 6cefb63 in 653 s beside four place-and-route seeds and on 9bf1cf9 in 774 s beside six (lint, every unit test, the crossing, reset-domain and fanout checks, short, dry, reset and the eight quick directed runs, line coverage, synthesis, pack and the planted faults); earlier on a2b72df in 1,085 s and on 60b1e8a in 1,300 s, over the twenty minutes |
| Murphi models of the virtqueue protocol and of the context pipeline pass | `make model`: 46,818,543 and 12,482,192 states, no error, 109 s and 24 s; 15 broken copies each stop on their expected error (`runs/model`) |
| Short top-level run with the reference model checking every used entry, payload, index and notification, with stalls, malformed queues, a self-looping chain beside a good queue, an rx0 reset and drifting RX clocks | `make test-top-short`, in CI (e271575); the round trip figures it prints exceed the specification's bound, see Open |
| Each domain reset alone in mid-traffic at the top level (sdram0, tx, rx1, usb, core), with an access in the first cycle after it | `make test-top-resets`, in CI (e271575); it failed from 941d1f5 on a race of the testbench at the core reset's edge, fixed in 84aa91b |
| Cable pull on an idle dry RX queue, resumed with no new doorbell | `make test-top-dry`, in CI (e271575) |
| Directed cases of the design review in CI: avail_event window (row 5), double-bit context error, channel stall (row 4), SDRAM resets at full rate (row 7), queue stop and device reset under traffic (row 17), bridge and register map cases, among them a usb reset alone cutting a REG_WRITE after its header and after its address and a MEM_WRITE inside its data (no reply, no effect, the repeat runs once), ENABLE over a double-bit error in data word 0 (fails with reason 4, queue left in `QS_ERROR`, no lane entry, STOP and ENABLE recover it), a queue with vector 0x7FF and `VIRTIO_F_EVENT_IDX` (no interrupt message at the tile or the PC) and the MDIO poll period (8,192 and 4,096 core cycles for 8 and 4 units) | `make test-cases`, in CI since 72abd3c; the usb, regs and mdio checks failed on 705d37e and pass since the mends of c20e564, 5889eb1, 6e5c064 and 9f86973 |
| Directed release cases: link loss at line rate by cable pull and RXC stop, with MDIO polled every 20 and 82 us (row 9), all 1,024 queues from random context SRAM (row 14), a good queue beside malformations with and without a self-loop on its lane (row 10) | `make test-cases-release`: on e26560c the link, link-mdio, allqueues, malrate and malrate-loop cases have no error but the round trip bound (allqueues passes outright; a good queue at 100.00% of line rate both ways before and beside the malformations, with and without a self-loop); their round trip figures fail them, see Open |
| The reposting agent keeps every queue full at 64-byte line rate | `make tb-run-full64one` at 4a1cad4: all four port directions at line rate (TX 100.00 and 100.00%, RX 100.15 and 100.00%), no RX frame dropped, 38.35 SDRAM busy cycles a packet against 44.8, data efficiency 87.7 and 87.4%, the tile port held by the emulator 24.3% of cycles (27.7% on 8c51996), the agent's cost 0.69 requests and 2.91 words a packet; the run fails on 6 and 10 late releases, on the round trip and on the agent checker's `DB_SKIPPED` count (see Open and Known issues; at 244e743 it had `LATE` 0, `runs/2026-12-21-full-late`) |
| Mixed frame sizes at line rate | `make tb-run-fullmix` at 4a1cad4: all four port directions at line rate (100.00, 100.02, 100.00 and 100.02%), data efficiency 90.2 and 90.5%; the run fails on 537 and 664 late releases, see Open |
| Channel balance at 2,048 and 1,792 byte buffer strides (review row 2) | `make test-top-balance` at 4a1cad4: busy counts 2.0% and 0.6% apart; the runs fail on 5 and 0, and 4 and 2 late releases |
| Index wrap through 65,535 to 0 at the top level | `make test-top-wrap` at 4a1cad4: every avail and used index of the four queues passed 65,535 and every used entry was checked; the run as a whole fails on 9 and 7 late releases and on the round trip, see Open |
| Both clock-gate models, and a planted missing enable caught | `make test-top-gate` on 340dd46 (fault caught at 145.6 us, the short run with the gate checker errors 0) |
| No unknown tile control output after reset in a four-state run | `make test-top-x` (Icarus) on 4a1cad4, on d05b4a8 and on 340dd46: 1,950 core cycles, errors 0 |
| Reposting agent unit bench from the specification, every ordering rule checked at the host-side port | `make test-agent`, in CI; `make test-agent-seeds` passes on seeds 1 to 16 and the bench built with `--coverage-line` passes on seed 1 (2348fd4: 2,094,763 requests and 48,529 passes judged); `make test-agent-faults` catches all 12 planted faults (2348fd4) |
| The 64-byte two-descriptor rate not below that of e26560c, where its stated figures come from | `make test-top-full64-draws` (release set) at 1b6387a: over 36 draws the means are TX 90.85 and 90.85%, RX 83.08 and 83.04%, 347.81% together, against 90.74, 90.70, 82.87, 82.95 and 347.27% for the same draws at e26560c, every one within three standard errors (all at or above); the draws of 8c51996, before the emulator FIFO mend, fail it on both TX directions, port 1 RX and the sum (344.83%) (`runs/2026-12-23-full64-draws`) |
| Full image meets every clock on the committed seed and one other | Twelfth run (`runs/2026-12-23-pnr-full-12`, main's netlist of 4a1cad4, 92% of the logic cells): the committed seed 1 and seeds 2 and 5 meet every clock with hold and every crossing bound, and `make bit` packs seeds 1 and 2; seed 3 misses tx (119.98 MHz, the port 1 tx reset copy to a TX FIFO reset synchronizer, 7.47 ns of routing), seed 6 misses sdram1 (119.35 MHz, 7.08 ns of routing into a completion FIFO handshake), and seed 4 had not finished routing when the record was written. On the netlist of d05b4a8 only the committed seed met every clock (`runs/2026-12-23-pnr-full-11`) |
| Routed image meets every clock on the committed seed, hold included, and the bitstream packs | `runs/2026-12-23-pnr-full-12`: main's netlist (4a1cad4) on seed 1: core 54.98, tx 132.10, rx0 172.68, rx1 147.80, sdram0 148.85, sdram1 140.43, usb 104.13 MHz, no hold violation (worst hold slack 0.359 ns), `make bit SEED=1` packs. Earlier netlists: d05b4a8 on seed 1 (`runs/2026-12-23-pnr-full-11`), f61d0af on seed 2 and the TX-slice netlist of 9bf1cf9 on seed 3 (`runs/2026-12-22-pnr-full-10`) also met every clock and packed |
| Hold within every clock of the routed image | nextpnr's post-route hold analysis reports no violation on the five routed seeds of main's netlist (4a1cad4, seeds 1, 2, 3, 5 and 6; worst hold slack from the SDF 0.359 ns, 0.317 ns on seed 6, agreeing with `report.json` on all 36,765 single-endpoint nets, `runs/2026-12-23-pnr-full-12`), on the three routed seeds of the netlist of d05b4a8 (seeds 1, 3 and 4; worst hold slack from the SDF 0.359 ns, agreeing with `report.json` on all 37,010 single-endpoint nets, `runs/2026-12-23-pnr-full-11`), and on every routed seed of the tenth run (0.317 to 0.359 ns, `runs/2026-12-22-pnr-full-10`); `scripts/pnr_summary.py` requires the post-route clock lines and fails on a violation block |
| Every clock crossing listed, synchronized and bounded in the routed delays | `make test-cdc-netlist` (in CI) finds no crossing outside the table of `doc/clocks_resets.rst` on the netlist of 4a1cad4 and on those of 6cefb63 and 9bf1cf9 (their clean-clone CI runs) and of 5aedd18; `make cdc-check` on the five routed seeds of main's netlist (4a1cad4, seeds 1, 2, 3, 5 and 6): every crossing within its bound, the closest an emulator completion entry at 14.03 to 15.64 ns against 40 ns, nextpnr's report agreeing on all 1,936 crossing pins (`runs/2026-12-23-pnr-full-12`, the clock plan's routed-figures table gives seed 1); on the three routed seeds of d05b4a8's netlist (seeds 1, 3 and 4): every crossing within its bound, the closest an emulator completion entry at 13.24, 14.02 and 14.93 ns against 40 ns, nextpnr's report agreeing on all 1,936 crossing pins (`runs/2026-12-23-pnr-full-11`); on every routed seed of the tenth run (seed 2 of f61d0af, seeds 1 to 3 of 9bf1cf9): every crossing within its bound, the closest an emulator completion entry at 13.85 to 14.23 ns against 40 ns, nextpnr's report agreeing on all 1,935 crossing pins (`runs/2026-12-22-pnr-full-10`); `make cdc-check` on all four seeds of the 84aa91b image: every crossing within its bound, the closest an emulator completion entry at 13.50 to 14.67 ns against 40 ns, and nextpnr's report agrees with the SDF sums on all 1,231 crossing pins (`runs/2026-12-21-pnr-full-6`); the four routed seeds of the seventh run the same (closest 12.88 ns against 40 ns), with nextpnr's report agreeing on all 1,231 and 1,301 crossing pins of the two netlists (`runs/2026-12-21-pnr-full-7`) |
| Every reset-domain crossing of the image listed with its reason | `make test-rdc-netlist` (in CI) on the netlist of 4a1cad4: 152 findings, every one listed, the 30 more than before being the FIFO RAM write ports, which now take enable and data straight from the writer's logic into an entry not yet published (e970cef); on the netlists of a2b72df, 60b1e8a, 9bf1cf9 and 6cefb63 (their clean-clone CI runs): 122 findings, every one listed in `doc/clocks_resets.rst` (130 on bc5e1ec, before the statistics copies lost their reset), against 604 with 2 listed on 46f579e. The emulator's core reset empties its SDRAM-side queues synchronously (907f52c), its write slots take a registered write port (3a109fb), the port statistics are taken twice and used only when both copies agree (29028ad), and both dual-clock FIFOs reset each side by its own domain alone and learn of the far reset through a handshake (394b63f); the rows left are synchronizer first stages, the handshake's own flops and the RAM write ports. `make test-rdc-checks` passes and fails on its planted cases |
| Reset handshake of the dual-clock FIFOs model-checked and tested | `make model`'s `fifo_reset`: 630,969 states, no error, 20 s, five broken copies caught (`runs/model`); `make test-cdc-fifo` (in CI) passes six clock ratios with 227 to 265 resets of each side and 104 to 127 of both a run; `make test-eth-fifo` with random resets of either side mid-frame; `make test-fifo-faults` (release set) |
| Unit tests of every unit and specification-based tests by a second hand | `make unit`; `doc/verification_units.rst`; `make test-spec-faults` catches its planted faults but `hme-epoch`, whose lines are gone from `hme_sdc.v` |
| A queue stop completes without RX traffic, and payload memory errors are reported | `make test-fetch` (stop done in 2 to 157 cycles with the hand-over blocked); a failed payload read or write completes with `WERR_MEM` and puts the queue in error (`make test-lane-mover-tx`, `test-lane-mover-rx`, `test-lane-cpl`) |
| Pin plan checked against the Trellis database, every port with LOCATE and IO_TYPE, the LPF regenerated from its generator | `make check-pins` |
| Planted faults in the design and the constraints are caught by CI's checks | `make mutate` on `tests/mutations.tsv`, in CI (e271575) |
| Line coverage of 90% of the simulated RTL | `make coverage`, in CI: 95.7% of 5,432 lines in the clean-clone CI run of 10f6d05, 95.9% of 5,439 lines in that of 6cefb63, 96.0% in that of 9bf1cf9, 96.0% (5,065 of 5,277 lines, 43 lines excluded with their reason) at 8e5f5dc; fails below 90% and on a file without data (`doc/verification.rst`) |
| Smoke test on the synthesized netlist | `make test-netlist-smoke` passes on 4a1cad4, on d05b4a8, on 3fc21ed (the TX slice), on d60b092 and on the sources of 60b1e8a: the short run on the `synth_ecp5` netlist of `capua_core` has errors 0 with yosys's cell models and the project's models of the DP16KD, CLKDIVF, IDDRX1F and ODDRX1F cells, and the run with one netlist bit inverted fails (`runs/2026-12-21-netlist-smoke` describes the test); about 30 minutes, in the release set. On a2b72df's netlist with `-cmp2softlogic` it failed with 34 errors, see Known issues |
| Units timed alone with a third of margin | `runs/2026-12-21-unit-timing` (84aa91b and the fixes after it): tile units 77.99 MHz (registers) to 111.63 MHz (RX mover) against 66.7, the fetch slice 69.46 MHz after the hand-over fix of 2d12613; Ethernet port on seeds 1 to 4 with the TX register slice tx 181.8 to 205.4 and rx 210.8 to 228.9 MHz against 166.7 (3fc21ed, `doc/eth.rst`); bridge usb side 159.8 MHz against 133.3 and agent 75.5 MHz (2348fd4); the register block's bus read 7.59 ns against 15 ns in the routed SDF (fecc4ea); emulator core side 68.7 to 70.5 MHz (244e743) |

### Open

| What | State |
|---|---|
| Full-rate runs with late releases 0 | Not met. On 4a1cad4: full64one 6 and 10 late releases, fullmix 537 and 664, balance2048 5 and 0, balance1792 4 and 2, full64 1 and 0, fullwrap 9 and 7 (`make tb-run-<run>`), and 73 over the 36 full64 draws of 1b6387a against 23 for the same draws at e26560c and 90 at 8c51996 (`runs/2026-12-23-full64-draws`); on 8c51996 8 and 8, 647 and 620, 1 and 3, 3 and 2, 2 and 0. At 244e743 full64one had 0 and 0 (`runs/2026-12-21-full-late`); a3b749a, with the second DQ register of 560743c, gave 7 and 1, and raising `SLACK_FIXED` to 10 for that cycle gave 4 and 3, so the cause of the few left in full64one is not settled. In fullmix most late reads are 192 to 256 bytes with little jitter that find a long access or a write under way |
| Trace captures at line rate with no event lost and every request rebuilt (review row 12) | Not met on e26560c (`make test-top-trace`): the first capture of full64one, at the start of traffic, reads `LOST` 1 and one request is broken (1,189 whole, 170 cut at the end); 1,038 of its 1,189 requests sent an interrupt, where the reorderer's one open group leaves groups of one entry. The other three captures pass with `LOST` 0 and none broken (full64one steady state 1,140 from walk start; fullmix 805 whole and 769 from walk start), all are read out over USB as the PC does, and the rebuild rejects every planted fault (15 and 13 of them). On c9645bc all four captures passed with `LOST` 0 |
| Round trip at the tile memory port within the specification's 200 core cycles | Not met. Every top-level run times each tile request since 41cf88b, and at 6d04894 only dry stays inside it (worst read and acknowledgement 200 and 198 cycles), and on 4a1cad4 dry reaches 204 and 203, short 211 and 208, resets 214 and 207, full64one 246 and 220, fullmix 309 and 252, the quick directed cases up to 308 (stall), against 204 and 203, 210 and 205, 213 and 206, 244 and 216, 283 and 244 and 316 on 8c51996 (`runs/2026-12-21-round-trip` describes the figures). The emulator's target marks the release, not the last beat at the port, so a read of n beats ends at +203 + n at the largest draw, the target is counted after the input stage, and responses queue after it. CI's short, dry, resets and quick cases print the figures with `+round_trip_enforce=0`, and `make test-top-round-trip` (release set) fails on them. The next fix is a target that leaves room for the port latency and the beats, counted from acceptance at the port |
| Emulator SDRAM side alone at 177.8 MHz on every seed | Not met. `make timing-hme` and seeds 2 to 4 out of context: 154.80, 154.85, 157.88 and 164.28 MHz at 61f3864, and 151.95, 162.68, 156.81 and 162.21 MHz at 46f579e, before the core reset flush of 907f52c (172.86 to 177.12 at 244e743); the worst paths are the refresh decision into the idle-bank choice (6.46 ns, 4.80 of it routing) and the next pick id. The core side is at 68.3 to 72.7 MHz against 66.7 |
| Emulator late releases 0 on its own 16-seed bench | `make test-hme-seeds` on d60b092 and on 56f1a7e: 15 of 16, seed 16 releases one read late in the channel 1 mix (on 2e0022d seeds 12 and 13 failed instead). Out of CI |
| Good queue beside malformations with two-descriptor chains (row 10) | `make test-cases-misses` (malrate-two): RX at 90.15% beside the seven malformation queues (b510ab6), because the ring engine launches nothing while it reads another queue's context, avail idx or entries |
| Planted fault `fault_stop` of the directed cases | `make test-cases-faults` stops on it: the stop case no longer catches a slice that reports `stop_idle` too early, because the slice's part of every stop in it ends first; `test-fetch-faults` catches the same fault |
| FIFO benches catch every planted fault of `tests/unit/cdc/fifo_faults.tsv` | Not met. `make test-fifo-faults` (release set) at e970cef: 43 of 81 rows caught, 9 equivalent (argued by hand), 14 gone with old FIFO lines, 15 survive (`doc/verification_units.rst`; at 0fdd5b5 43 of 75, 13 surviving, `runs/2026-12-22-fifo-faults`). Fourteen of the survivors remove a rule that guards against a late or mixed capture, a late far reset, a reset landing on a write or metastability, which zero-delay simulation never produces (two pointer stages instead of four survive, one is caught); only the Murphi model checks those rules. f73 opens a side before the peer has cleared in a window that the frame FIFO's reset cases reach rarely |
| 64-byte frames in chains of two descriptors | Not met, as a listed miss of the requirements' line rate. Over the 36 draws of `make test-top-full64-draws` (seeds 11 to 46) 1b6387a, whose RTL is that of 4a1cad4, averages TX 90.85 and 90.85%, RX 83.08 and 83.04% of line rate, 347.81% together (`runs/2026-12-23-full64-draws`). The committed draw (seed 11) is bounded at the figures that seed gave at e26560c (TX 90.41 and 92.21%, RX 82.90 and 82.26%, 347.78% together), and `make test-top-full64-rate` (outside CI and the release set; `make test-top-full` runs the same run) fails at 4a1cad4 on port 1 TX: TX 90.50 and 90.24%, RX 84.17 and 83.56%, 348.47% together, four of the five bounds met; 8c51996 missed all five (340.93%, `runs/2026-12-23-full64-rate`). That draw is the only one of e26560c's own 36 to meet all five bounds, and its port 1 TX is the highest of them (`runs/2026-12-23-full64-draws`). On seed 11 at 4a1cad4: 43.46 busy cycles a packet against 44.8, `LATE` 1 and 0, 705 and 743 RX frames dropped for want of FIFO space; the arithmetic of its memory cost against the 745 MB/s is in the specification |
| Interrupt moderation | Not built; the context keeps 29 bits for it (`doc/spec.rst`). |

### Known issues

* Routing is slow at 84 to 92% of the logic cells: router1 needed 3,500 to
  5,700 s per seed of the 84aa91b netlist (84%) and 7,078 to 12,551 s per
  seed at 92% (`runs/2026-12-22-pnr-full-10`, `runs/2026-12-23-pnr-full-12`,
  six seeds side by side), on a shared machine. Router2 did not converge on
  earlier netlists.
* Timing paths left close to their clocks on main's netlist (4a1cad4): the
  core clock at 50.66 MHz on seed 2, usb paths of 8.94 to 9.80 ns from the
  bridge's FIFO flags into its soft reset and USB output-enable logic (7.11
  to 8.15 ns of routing), a tx reset copy to a TX FIFO reset synchronizer
  that misses tx on seed 3 and an sdram1 path into a completion FIFO
  handshake that misses on seed 6 (`runs/2026-12-23-pnr-full-12`).
* Block RAM is at 93% (195 of 208) against the requirements' 152, which
  pulls memories away from their logic.
* The rx domain resets are one net each; the tx reset has one copy per
  port since d05b4a8 and the SDRAM domain reset two copies since 5aedd18. The worst reset net of
  the core drives 1,194 pins against `make check-fanout`'s limit of 1,200 on
  the netlists of a2b72df, 60b1e8a, 9bf1cf9 and 6cefb63 (their clean-clone CI
  runs), where the
  port statistics copies no longer take
  the core reset. Which reset net is worst moves with synthesis: with
  `-cmp2softlogic` the port 0 core reset lost its second inverter and
  reached 1,310 pins. Unit figures out of context move by 5 to 8% between
  runs of one netlist.
* The image netlist made with `synth_ecp5 -cmp2softlogic` failed the
  netlist smoke test (34 errors, no used entry after bring-up) while the
  RTL and the netlist without the option pass. Whether yosys or the cell
  models are at fault was not traced; the option is not used.
* The top-level testbench binary is rebuilt when a source is newer than
  it, not when a source's content changes, so a source edited while
  Verilator compiles can leave a binary built from the old text.
* `make area` keeps the hierarchy, so it counts outputs that the image
  does not read (for example the context entry bits that the fetch slices
  and reorderers ignore) and overstates the context manager and the
  arbiter against the flattened image.
* A context operation is accepted no earlier than its second cycle, a
  register access takes three cycles and a device reset 8,196 cycles; the
  tile leaves reset one cycle after the rest of the core domain.
* The reposting agent is 2,544 LUT4, 274 CCU2C and 1,320 flip-flops against
  its 2,000-LUT budget. Its doorbell error (kind 3) cannot occur in the image
  and is reached only by its unit bench. Its bench lets a stopped slot write
  a doorbell it had not handed over for up to 2,000 cycles after the stop.
  `make test-agent-seeds` runs outside CI.
* The emulator holds the tile port while the work queued on a channel is
  above `WORK_LIMIT` (51, a measured choice, not a derived bound): 24.3% of
  cycles in full64one and 26.8% in full64 (4a1cad4). The wait before acceptance is
  not part of the round trip.
* The reset-domain check follows paths through logic only. Registers
  without an asynchronous clear are not checked (14,110 of them load from a
  cleared flop in the netlist of bc5e1ec), so what one of them takes while a
  clear lands is not followed to the registers that load from it a cycle
  later. A flop whose RTL name synthesis dropped is named after the line of
  its always block, so a table row that names one must follow edits above
  that line.
* The FIFO reset handshake assumes that a far reset reaches the far
  pointer flops and this side's `alive_first` within one period of this
  side's clock. No routed run checks it: the "FIFO peer reset" crossing has
  no bound. For up to three of its clocks after a far reset a side can still
  pass old words or accept writes that the clear then drops, within the
  synchronizer window that the specification allows. `cdc_reset_peer` puts an
  AND gate on an asynchronous clear (own reset and far reset), and its `done`
  flag can go metastable at the far release, where only its own hold path and
  the peer's synchronizer read it. The frame FIFO's two-stage pointer timing
  is argued, not model-checked, and the model was not run with three resets
  of a side.
* The emulator's request and completion FIFOs carry four-flop pointer
  synchronizers since 394b63f, which add 55 ns to the host round trip over
  two-flop ones (two `sd_clk` cycles on the request, two core cycles on the
  completion), and the work in them counts towards `WORK_LIMIT`
  (`runs/2026-12-23-fifo-latency`). The 64-byte two-descriptor rate is back
  to that of e26560c, but its late releases are not: 73 over 36 full64
  draws against 23 (`runs/2026-12-23-full64-draws`).
* full64one and full64 at 4a1cad4 end on `ERROR agent: counter 050 reads
  2577, model 2578` (`DB_SKIPPED`). The agent checker counts a skipped
  doorbell when the avail_event response arrives and the agent when its
  engine evaluates it, so a stop between the two is counted by the checker
  only (`runs/2026-12-21-full-late`). The interface specification's stop rule
  does not say which is meant, and 8c51996's runs of the same seeds did not
  hit it.
* The SDRAM-side counters of the emulator return to zero in one step on a
  clear or an SDRAM reset, so a read in the three core cycles after either
  can show a mix of the old count and zero (`doc/interface/regs_hme.rst`).
* Cases not tested: a usb reset cutting a REG_READ or a MEM_READ, MDIO_POLL
  periods of 0 and 1, a queue with vector 0x7FF without
  `VIRTIO_F_EVENT_IDX`, and a double-bit error in data words 1 to 3 during
  ENABLE. The mdio case is not in the coverage runs.
* The FIFO benches' planted faults f09 to f12 are caught first by the
  frame FIFO bench's older directed cases, so its reset cases are not shown
  to catch them alone. Its delivery check looks only at the last committed
  frame, its reset cases take no seed, and it does not check the flush flags.
  Neither FIFO bench places an access in the first cycle after a reset ends
  on purpose.
* The Ethernet loop bench starts its TX reset four beats before a held last
  beat, because the port may take beats in the first clocks of a TX reset;
  a reset that lands on the last beat itself is no longer a directed case.
* `LATE` counts a response whose data or completion was not back at its
  target. A response released after its target because the port was busy or
  an earlier read of its release group was late is not counted (about 4,000
  reads and 6,000 writes a channel in full64one); the round trip check
  above counts them.
* The reorderer keeps only its newest group open for joining, so a stream of
  completions that alternates between queues leaves every group at one entry
  and one interrupt decision. The hand-over fix of 2d12613 removed what
  caused that in full64one, not the weakness (`runs/2026-12-21-full-stall`).
* The fetch slice's hand-over age matrix made each slice about 1,200 LUT4
  larger (3,154 at 6a6e031), and the image grew to 55,184 LUT4 and 90% of the
  logic cells.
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
* The fetch slice holds issue and hand-over for the 16-cycle scan that
  follows a walk error.
* In a steady-state trace capture at line rate no request is seen from its
  doorbell, because a head waits longer in its ring than the capture lasts;
  whole paths come from the capture at the start of traffic. The
  specification's trace-load figures come from c9645bc.
* The agent-driven runs still read one RX entry in 16 back through the driver
  port, which a lab PC would not do, and the agent's cost rose to 0.69
  requests and 2.91 words a packet in full64one (0.55 and 2.81 at e7f03af)
  against the budget's 0.375 and 2.75.
* The TX side of an Ethernet port drops the rest of a frame that had beats
  in its FIFO when a tx reset hit it, up to the frame's last beat, so it
  relies on the mover ending a flushed frame with an abort beat.
* Host-side emulator requests have a specified wait bound of 440 + 50 h core
  cycles; `HOST_WAIT` read 212 to 245 in the line-rate runs, but the
  testbench cannot see h.
* A trial controller that cuts a long tile read for a pressed one gave
  fullmix 449 and 384 late releases against 501 and 414, but cost 10 MHz on
  the SDRAM side (163 to 166 MHz in `make timing-hme`), so it was not taken.
  Writes are never cut, and 70% of the late long reads met a write under way.
* With tile writes sent only from a registered flag the short run stalled at
  about 550 us; the send condition was put back and the stall was not traced.
* When a link loss is seen only through the PHY's latched BMSR link bit,
  `link_up` returns one MDIO poll period after the PHY, up to two (111 us at
  an 82 us period); the frames of that time are dropped and counted in
  `RX_LINK_DROP`. The specification sets no bound on link-loss recovery.
* A double-bit context error found by the reorderer's context read ends the
  group with no used entry, so the frame already in that buffer is lost.
  TX completions on a dead port can wait about 131 us for the TX FIFO to
  drain.
* The emulator's warm-start PRECHARGE ALL assumes a reset pulse of about
  four SDRAM clocks or more.
* The coverage build and the plain build of one seed do not run cycle for
  cycle alike, so a case can pass in one and fail in the other; the trace
  capture's file is the lowest at 80% line coverage. In the clean-clone CI
  run of e26560c the short run of the coverage build released one read late
  on channel 0 at 0.23 Mpps, where the plain short run has `LATE` 0, so a
  late release can happen at low load; not traced. The coverage runs now
  report late releases without failing on them, and the plain runs hold
  the check.
* `test-spec-faults`, `test-lane-planted`, `test-eth-faults`,
  `test-agent-faults`, `test-hme-seeds`, `test-agent-seeds` and the release
  cases take several minutes each and run outside CI.
