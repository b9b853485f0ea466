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
| `make test` | unit tests of every unit, the specification-based unit tests, the testbench model self-test and the short top-level run |
| `make synth` | `synth_ecp5 -nowidelut` of the whole image |
| `make pack` | `nextpnr-ecp5 --pack-only` for LFE5U-85F CABGA554 with the pin constraints |
| `make mutate` | the planted faults of `tests/mutations.tsv`, each of which CI's checks must catch |

Outside CI, `make model` runs the Murphi models (rumur), and `make full` runs
the release set: the long simulations, the models, place and route on four
seeds with their summary, and the bitstream. Build outputs go to `build/`.

## Status

Figures name the commit and the run or record they come from. Runs outside
CI are recorded under `runs/`.

### Met

| What | Evidence |
|---|---|
| CI on a clean clone with an empty HOME | `.ci/run` passed at commit 9442fec in 1,075 s, with other jobs sharing the machine |
| Murphi models of the virtqueue protocol and of the context pipeline pass | `make model`: 46,818,543 and 12,482,192 states, no error, 109 s and 24 s; 15 broken copies each stop on their expected error (`runs/model`) |
| Short top-level run with the reference model checking every used entry, payload, index and notification, at the 4 us jittered round trip, with stalls, malformed queues, an rx0 reset and drifting RX clocks | `make test-top-short`: 435 used entries checked, 58 interrupts required and received, 55 suppressed, late releases 0, commit 53e8d31 (`runs/tb_top`) |
| Cable pull on an idle dry RX queue, resumed with no new doorbell | `make test-top-dry`, commit 53e8d31 |
| Both clock-gate models, and a planted missing enable caught | `make test-top-gate`, commit 53e8d31 |
| No unknown tile control output after reset in a four-state run | `make test-top-x` (Icarus), commit 53e8d31 |
| Unit tests of every unit and specification-based tests by a second hand (field map at maximum widths, random-initial-memory set-up of all 1,024 queues, one outstanding request per tag, SDRAM reset replay, core reset epoch) | `make unit`; `doc/verification_units.rst` |
| Pin plan checked against the Trellis database, every port with LOCATE and IO_TYPE, the LPF regenerated from its generator | `make check-pins` |
| Planted faults in the design and the constraints are caught by CI's checks | `make mutate` on `tests/mutations.tsv` |
| Emulator late releases 0 at 1 us base plus up to 3 us jitter over 16 seeds | `make test-hme-seeds`, commit 5054376 (`doc/hme.rst`) |
| Tile units and the emulator's core side timed alone at 66.7 MHz or better (the 50 MHz tile clock plus a third) | `runs/2026-12-20-ooc` |

### Open

| What | State |
|---|---|
| Full image fits and routes | Not met. The image needs 97% to 98% of the logic cells (81,499 and 82,464 of 83,640, commits 56d015f and 0169a2b) against a plan of 64%, and routing converged on no seed with either router (`runs/2026-12-20-pnr-full`, `runs/2026-12-20-pnr-full-2`). No clock has a routed figure, hold is unchecked and no bitstream exists. |
| Full-rate runs at line rate (64-byte and mixed sizes, both ports, both directions) | `make test-top-full` has not been run. The testbench driver posts one acknowledged write at a time, which limits RX to about 0.2 to 0.35 Mpps per port. |
| Index wrap through 65,535 to 0 at the top level | Covered in the reorderer's unit test only. Set-up always starts a queue at index 0, so the short run cannot reach the wrap. |
| Each domain reset alone in mid-traffic at the top level, with an access in the first cycle after it | `make test-top-resets` (sdram0, tx, rx1, usb and core) fails on the sdram0 case: after a channel reset the controller waits its 100 us power-up time before closing the rows left open, so they stay open past the SDRAM's 100 us tRAS maximum. Every other check of the five cases passed (commit 9b30786, `doc/verification.rst`). Not in CI for that reason. sdram1 alone and a TX frame in the first cycle after a tx reset are not covered. |
| Trace rebuild from a real top-level capture | The rebuild script is tested on its own cases only. |
| Prototype clocks timed alone with a third of margin | SDRAM controller 134 to 142 MHz against 177, Ethernet RX 144.6 MHz against 167 (`runs/2026-12-20-ooc`). |
| Line coverage of 90% and the netlist smoke test | Not built. |
| Reposting agent | Not built; the driver host port is tied idle in `capua_top` and driven by the reference model in the testbench. |
| Interrupt moderation | Not built; the context keeps 29 bits for it (`doc/spec.rst`). |

### Known issues

* The image does not fit: see above. The context manager (8,796 LUT4 against
  3,500), the emulator channels (6,324 against 2,800 each), trace capture
  (4,311 against 2,000) and the unplanned arbiter and register block carry
  most of the excess.
* A self-loop or other long malformed chain holds its own lane for up to the
  chain limit times the round trip (256 us), so a good queue on the same lane
  loses rate meanwhile.
* A queue stopped while its walk waits behind a held RX walk of another queue
  completes its stop only when a frame arrives or that queue is stopped too.
* The emulator's worst-case round trip grows by the time a tile request waits
  in its input stage when the channel is full; how often that happens at
  line rate is not measured. Under overload the spec test sees late releases
  (it sets no limit there).
* The emulator's SDRAM clock closes alone at 134 to 142 MHz, with little
  margin for the full image.
* The RX mover closes alone at 69.4 MHz, 4% over its target.
* nextpnr-ecp5 0.11.1 reports no hold analysis, so hold is unchecked.
* A reset of an SDRAM domain alone leaves open rows open through the
  controller's 100 us power-up wait, past the SDRAM's tRAS maximum. The
  controller should close the rows first when the part is already powered.
* A memory error seen by the mover completes the buffer with length 0 and is
  not reported.
* Trace events of the reorderer are sent after its context read, before the
  used entries are written.
* `test-spec-faults`, `test-lane-planted` and `test-eth-faults` take several
  minutes each and run outside CI.
