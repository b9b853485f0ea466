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
| `make test` | unit tests of every unit, the specification-based unit tests, the testbench model self-test and the short, dry and per-domain reset top-level runs |
| `make synth` | `synth_ecp5 -nowidelut` of the whole image |
| `make pack` | `nextpnr-ecp5 --pack-only` for LFE5U-85F CABGA554 with the pin constraints |
| `make mutate` | the planted faults of `tests/mutations.tsv`, each of which CI's checks must catch |

Outside CI, `make model` runs the Murphi models (rumur), `make area` reports
the logic cells of every instance, and `make full` runs the release set: the
long simulations (line rate and index wrap), the models, place and route on
four seeds with their summary, and the bitstream. `make pnr SEED=n` places and
routes one seed (`ROUTER=router2` for the other router). Build outputs go to
`build/`.

## Status

Figures name the commit and the run or record they come from. Runs outside
CI are recorded under `runs/`.

### Met

| What | Evidence |
|---|---|
| CI on a clean clone with an empty HOME | `.ci/run` passed at commit dd066bd in 1,010 s with place-and-route jobs beside it; the run at 3e1a0c6 had failed only on a testbench fault of the usb reset case (`runs/2026-12-21-ci`) |
| Murphi models of the virtqueue protocol and of the context pipeline pass | `make model`: 46,818,543 and 12,482,192 states, no error, 109 s and 24 s; 15 broken copies each stop on their expected error (`runs/model`) |
| Short top-level run with the reference model checking every used entry, payload, index and notification, at the 4 us jittered round trip, with stalls, malformed queues, an rx0 reset and drifting RX clocks | `make test-top-short` passes on the area-reduced design (clean-clone CI at dd066bd, 0 errors, late releases 0); on 517f8c0 it passed on all 16 Verilator seeds, where 4 of 16 had failed on late releases before the emulator fix (`doc/hme.rst`) |
| Each domain reset alone in mid-traffic at the top level (sdram0, tx, rx1, usb, core), with an access in the first cycle after it | `make test-top-resets`, clean-clone CI at dd066bd, 0 errors; now in CI |
| Cable pull on an idle dry RX queue, resumed with no new doorbell | `make test-top-dry`, clean-clone CI at dd066bd |
| Index wrap through 65,535 to 0 at the top level | `make test-top-wrap` (fullwrap, one queue per lane): every avail and used index of the four queues passed 65,535, and all 263,200 used entries were checked without a reference-model error, commit 1e353c3; the run as a whole fails on late releases, see Open |
| Both clock-gate models, and a planted missing enable caught | `make test-top-gate`, commit dd71a1e (fault caught at 145 us) |
| No unknown tile control output after reset in a four-state run | `make test-top-x` (Icarus), commit dd71a1e |
| Unit tests of every unit and specification-based tests by a second hand (field map at maximum widths, random-initial-memory set-up of all 1,024 queues, one outstanding request per tag, SDRAM reset replay, core reset epoch) | `make unit`; `doc/verification_units.rst`; `make test-spec-faults` catches all 13 planted faults, commit 8d71398 |
| Pin plan checked against the Trellis database, every port with LOCATE and IO_TYPE, the LPF regenerated from its generator | `make check-pins` |
| Planted faults in the design and the constraints are caught by CI's checks | `make mutate` on `tests/mutations.tsv`: all 4 live faults caught at dd066bd (m002 dropped when its line was rewritten, m005 drawn in its place) |
| Emulator late releases 0 at 1 us base plus up to 3 us jitter over 16 seeds | `make test-hme-seeds`, commit 517f8c0 (`doc/hme.rst`) |
| Tile units and the emulator's core side timed alone at 66.7 MHz or better (the 50 MHz tile clock plus a third) | fetch 93.3 MHz (58d3b65), context manager 78.9 and registers 80.2 MHz (b923e73), arbiter 79.7, mover TX 91.0 and RX 73.0 MHz (7244335), reorderer 79.7 MHz (5332224), emulator core 71.9 MHz (517f8c0), trace 96.8 MHz (3785eb5); unit records and `runs/2026-12-20-ooc` |
| Image reduced to 75% of the logic cells | `make pack` at 8d71398: 63,486 of 83,640 TRELLIS_COMB, 195 of 208 DP16KD (82,464 before); per-instance figures in `runs/2026-12-20-area` |
| Full image placed and routed with the pin constraints and no allow-fail option | `make pnr SEED=3` at 8d71398 routed in 2,875 s after a 24-minute placement (`runs/2026-12-21-pnr-full-3`, with picture and report excerpts); router2 on seeds 1 and 2 did not converge |

### Open

| What | State |
|---|---|
| Full image meets every clock | Not met. The routed image (`runs/2026-12-21-pnr-full-3`, 8d71398, seed 3) closes usb (131.2 MHz) and rx0 (141.3 MHz) and misses core (49.94 against 50 MHz), tx (110.2 against 125), rx1 (118.4 against 125), sdram0 (132.2 against 133.3) and sdram1 (122.7 against 133.3); the critical path of each is in the record. Hold is unchecked and no bitstream was made. The clock-gate enable was changed afterwards (dd71a1e) to use the lanes' own request valids instead of the arbiters' grants; that netlist has not been routed yet. |
| Full-rate runs at line rate (64-byte and mixed sizes, both ports, both directions) | `make test-top-full` fails, on the RTL before the area work (b80cb1c): 64-byte frames in two-descriptor chains reach 73% to 82% of line rate, in one descriptor 98.6% to 99.9% TX and 83% to 84.5% RX, with RX frames dropped for want of FIFO space; the two SDRAM channels need 51.1 and 44.0 busy cycles per frame against 44.8 available. Mixed sizes reach line rate but report late releases. Cause and figures in `doc/verification.rst`. |
| Late releases under load | fullmix and fullwrap count late releases with the channels about 60% busy; not traced. |
| Trace rebuild from a real top-level capture | The rebuild script is tested on its own cases only. |
| Prototype clocks timed alone with a third of margin | SDRAM controller 138 to 142 MHz against 177 (517f8c0), Ethernet RX 144.6 MHz against 167 (`runs/2026-12-20-ooc`). |
| Line coverage of 90% and the netlist smoke test | Not built. |
| Reposting agent | Not built; the driver host port is tied idle in `capua_top` and driven by the reference model in the testbench. |
| Interrupt moderation | Not built; the context keeps 29 bits for it (`doc/spec.rst`). |

### Known issues

* Routing is slow at 75%: router1 needed 48 minutes and router2 did not
  converge. The congestion report of router2 names high-fanout nets first:
  a reset in the bridge, the memory arbiter's beat select, the context
  manager's client queue inputs and its initialisation flag. The arbiter's
  twelve 211-bit inputs and the context manager's nine clients meet in one
  place each.
* Post-placement timing estimates are far below the routed figures (core
  35 to 39 MHz estimated, 49.94 MHz routed), so they are no guide.
* Block RAM is at 93% after the area work, which pulls memories away from
  their logic.
* At 64-byte line rate the SDRAM channels are short of time, and the
  specification's cost per packet assumes one descriptor per chain.
* Host-side emulator requests are held at a fixed slack of 24 units, so a
  sustained tile load can hold them off; the worst host round trip in the
  short run grew from 108 to 226 core cycles. A host request waiting for a
  free entry also holds the tile input stage while the host has the turn.
* The emulator's warm-start PRECHARGE ALL assumes a reset pulse of about
  four SDRAM clocks or more.
* A tile read with an out-of-range address can be released and freed while
  the SDRAM domain is down and its read-queue entry still waits; after the
  replay that entry is sent to the SDRAM as a real read (found by reading
  hme_front, not run).
* A self-loop or other long malformed chain holds its own lane for up to the
  chain limit times the round trip (256 us), so a good queue on the same lane
  loses rate meanwhile.
* A queue stopped while its walk waits behind a held RX walk of another queue
  completes its stop only when a frame arrives or that queue is stopped too.
* The fetch slice holds issue and hand-over for the 16-cycle scan that
  follows a walk error; the trace-loss path of the slice and the reorderer's
  memory-error and double-bit endings are exercised by no test.
* The register block's bus read data now passes through a 32-bit adder from
  a block RAM output; it was timed only through a registering wrapper.
* The ``check`` tasks of tb_regs and tb_qcm pass when a condition is unknown;
  the counter checks that came with the block RAM counters use ``===``.
* The short top-level run's pass was sensitive to one-cycle shifts in other
  units before the emulator fix, through late releases; it passed on 16
  seeds afterwards.
* The reorderer's trace events are sent after its context read, before the
  used entries are written. A memory error seen by the mover completes the
  buffer with length 0 and is not reported.
* nextpnr-ecp5 0.11.1 reports no hold analysis, so hold is unchecked.
* `test-spec-faults`, `test-lane-planted` and `test-eth-faults` take several
  minutes each and run outside CI.
