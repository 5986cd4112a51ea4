# Sandhill-RPK

Sandhill-RPK is the four-band record packer of a GNSS RF recorder chip, in IHP SG13G2 at 140 MHz. Four
identical band channels mix two 10-bit IF samples per cycle to baseband, decimate by two and requantize to 2 or
4 bits under an AGC. A bit-packing crossbar interleaves the enabled bands into 64-word records with a
timestamped header, and the records are striped over sixteen 256x64 SRAM banks behind a one-write, one-read bank
crossbar until a storage DMA drains them through a 64-bit valid/ready port. Configuration is AXI4-Lite, and a
neighbour's 81-bit snapshot bus passes through in exactly two cycles. The channel is hardened once as the
partition `rpk_channel` and placed four times in the top level `rpk_top`.

![rpk_top routed (run R12): the four channel partitions in the west, the corridor, the sixteen SRAM strips of the memory field, and Metal5 routes across the partitions](doc/images/rpk_top_routed.png)

**Version 1.0. The block is signed off.** One `make signoff` from a clean checkout of commit 844e0e2, with
`build/` an empty folder under /var/cache (run R12, 1 h 30 min), gave SIGNOFF PASS for `rpk_channel` and
`rpk_top`, and every check of the project's own passed, flat timing across both levels among them. `signoff run
--release` then passed on both levels. The figures below come from run R12 at 844e0e2 unless a row names
another run. What the release contains and leaves open is in `doc/release.rst`. The release is commit 4a67169;
the commits after it add run records and one bench case (run R13), and change no RTL, constraint or flow
script.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample throughput | at least 4.48 Gb/s | 4.48004 Gb/s (`FIGURE sample_gbps`) | R12, 844e0e2 (top sign-off bench) |
| Read latency, ready to data | at most 7 cycles | 1 cycle (`FIGURE read_latency`, prefetched word) | R12, 844e0e2 |
| Fetch latency, any bank | at most 7 cycles | 5 cycles at every one of the 16 banks (`FIGURE fetch_latency`) | R12, 844e0e2 |
| Band latency spread, ADC to bank write | 0 | 0, three and four bands | R12, 844e0e2 |
| Snapshot bus latency | exactly 2 cycles | 2 (min and max) | R12, 844e0e2 |
| Cells per channel (planned 16,000) | HB_COEFFS 7 to 11 | 16,838 synthesized, 17,282 placed, 17,806 final at HB_COEFFS 7 | R12, 844e0e2 |
| Cells at the top (planned 14,000) | | 11,374 synthesized, 14,782 placed, 17,281 final | R12, 844e0e2 (`cell-kinds-top`) |
| Partition outline and utilization as placed | near-square, 58% | 677.76 x 680.40 um (461,148 um2), 58.19% placed (60.76% final, reported) | R12, 844e0e2 (`targets-channel`) |
| Top outline and utilization as placed | 1.6:1, 52% | 3364.32 x 2101.68 um (7,070,724 um2, 1.601:1), 52.35% placed (52.90% final, reported) | R12, 844e0e2 (`targets-top`) |
| Plain channels between partitions | at most 25 um | 20.64 and 21.00 um | R12, 844e0e2 (`targets-top`) |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS; `--release` PASS | R12, 844e0e2 |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS; `--release` PASS | R12, 844e0e2 |
| Flat timing, both modes, slow and fast | met | PASS (`flat-timing`) | R12, 844e0e2 |
| Setup, slow corner with 5% OCV | met | partition +0.455 ns; top +0.135 ns; flat +0.135 ns | R12, 844e0e2 |
| Hold, slow and fast | met | partition +0.104 ns (fast); top and flat +0.081 ns (fast), +0.210 ns (slow) | R12, 844e0e2 |
| Port registers from the register mean | within 300 ps | 0.095 ns slow, 0.064 ns typical, 0.045 ns fast (sign-off's `port_skew`) | R12, 844e0e2 |
| SRAM clock branch ahead of the register mean | at least 0.9 ns slow, 0.35 ns fast | 1.048 to 1.119 ns slow, 0.665 to 0.714 ns typical, 0.459 to 0.497 ns fast, inside the window | R12, 844e0e2 (`sram-clock-offset`) |
| Clock slew | at most 150 ps | met at every corner and mode (sign-off's `clocks`) | R12, 844e0e2 |
| Static IR drop, 1.5% per level, 3% in all | per rail | partition 0.113% VDD, 0.122% VSS; top 0.106% VDD, 0.127% VSS; sums 0.219% and 0.250% | R12, 844e0e2 (`targets-top`) |
| Global route overflow, router markers | 0 | 0 and 0 at both levels | R12, 844e0e2 |
| DRC, LVS, antennas | clean | clean at both levels by the sign-off command; density rules not run; see the antenna note below | R12, 844e0e2 |
| Macro abstracts | as named in the sign-off configuration | the kit's SRAM LEF and the partition's abstract, as they are (sign-off's `macros`) | R12, 844e0e2 |
| TopMetal2 spacing where wider than 5 um | 5 um | no TopMetal2 line wider than 5 um at either level | R12, 844e0e2 (`targets-*`) |
| Scan chains | shift intact | 2 partition chains and 12 top chains pass | R12, 844e0e2 (`scan-sim`, `scan-sim-top`) |
| Coverage and mutants | the sign-off's bars: 90% of lines and branches, 85% of mutants, 70% of control mutants | top: lines 100%, branches 98.97%, mutants 100%, control 95%; partition: lines 99.57%, branches 96.51%, mutants 93.3%, control 85% | R12, 844e0e2 |

## RTL freeze

The RTL is frozen at commit 3155dd0: no file under `rtl/` has changed since, and runs R05 to R12 needed no RTL
change. Later RTL changes need a reason from a report, a review or a failing test.

Outlines measured at freeze (`make targets-channel`, `make targets-top`):

| Level | Die width (um) | Die height (um) | Die area (um2) |
|---|---|---|---|
| `rpk_channel` | 677.76 | 680.40 | 461,148 |
| `rpk_top` | 3364.32 | 2101.68 | 7,070,724 |

## Closed and open

Closed:

- Specification, interface description, design review table and Murphi models of the record buffer, bank
  crossbar and read engine (`make model`), with the protocol decisions they forced.
- Bit-exact reference model agreeing with the RTL cycle by cycle (`make model-check`).
- RTL at full size, frozen at 3155dd0; self-checking testbench of 12 runs, the fetch latency of every bank
  among them, with coverage and mutants in CI.
- The partition from RTL to GDS, signed off, with a 1 um band along its edge kept for its pins, outputs sized
  for the top's loads, and its timing views written one corner a session at the sign-off's RC corners.
- The top from RTL to GDS on the true abstracts (global routing on working copies, whose guides the true
  database keeps), with designed trees for the crossbar's buses, a buffer at each partition pin (beyond the
  neighbouring partition where the pin faces a plain channel), shared tie cells, designed clock taps read again
  after legalization, and a post-route repair stage on the extracted wires, signed off.
- Flat timing across both levels in both modes at slow and fast (run R10 closed the last miss, 0.198 ns on
  three ADC inputs of `u_channel1`).
- The project's own checks, each seen to fail on a bad input (runs/R00 and the `-bad` targets): flat timing,
  the SRAM clock window, scan shift at both levels, the four-state reset simulation, the layout targets
  (utilization as placed, outline, channels, pin sides, snapshot order, supply layers, TopMetal2 spacing,
  IR-drop sum), the cell kinds, and the fetch latency against a slower read pipeline.
- Hand-off views by `make handoff` (GDS, LEF, Liberty per corner, netlists, SPEF per RC corner, standalone SDC,
  partition budgets, pin orders, flat timing), read back by `make handoff-read`, and the integration notes.
- Release 1.0 (`doc/release.rst`).

Open:

- Antennas behind the partition pins. The sign-off command cannot see the partition's input gates, since its
  abstract carries no antenna figures. The kit's antenna deck, changed so that a diode counts only where it is
  joined at the layer in question and run by hand on the top's GDS, finds seven input gates on pins that face
  the plain channel inside the cluster over the limit of 200 at the Metal4 step (ratios 399 to 1001, runs R10
  and R12). The deck as shipped passes them. A first fix, with these diodes beside the net's driver, cleared them
  but left a net over the fanout limit after repair, and was reverted (run R11).
- Density rules were not run: the sign-off command leaves them out (its `drc` note says so), and the kit's
  density deck was not run on either GDS. The block carries no metal fill beyond its filler cells.
- The partition's own budgets disagree with what the top asks of it on the band outputs, the register port and
  the minimum `adc_data` delays. The partition meets timing under the top's budgets (`make handoff-read`), and
  flat timing passes; the figures are in the integration notes.
- Surviving mutants: one at the top (`window_last` never reset) and three in the partition. A bench case added
  after the release killed two of the partition's five (run R13, partition mutants 96.7%, control 90%); the four
  left cannot be seen at the top's ports under the specification's stimulus, for the reasons in runs/R13.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, rumur (Debian package, for `make model`), a C compiler, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

`build/` holds every result; it may be a link to a cache folder. Stages redo their work only when the content
of their inputs changes (`scripts/stage`).

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, testbench with coverage and mutants, four-state simulation, partition flow to scan stitching with the floorplan check, early sign-off of both levels, the top's synthesis first building the routed partition's views (the test command that CI runs; 8 of 8 steps passed, 12 min 36 s in all, on a clean clone of 844e0e2 with an empty HOME) |
| `make signoff` | both levels from RTL to GDS, `signoff` on each, and the project's own checks below; the verdict lists every failed step (1 h 30 min from a clean checkout in run R12) |
| `make bench` | the testbench at both levels through `signoff` |
| `make model` | the Murphi models (outside CI) |
| `make model-check` | RTL against the reference model, cycle by cycle |
| `make channel-route` | the partition through routing, GDS and its timing views (one session a corner) |
| `make top-route` | the top through global and detailed routing, the repair stage on extracted wires (`top-repair`), fill, GDS and the routed picture |
| `make flat-timing` | flat timing of both final netlists with each level's SPEF, `func` and `shift`, slow and fast |
| `make sram-clock-offset` | the SRAM clock branch against its window at slow, typical and fast |
| `make targets-channel`, `make targets-top` | utilization, outline, channels, pin sides, snapshot order, supply layers, TopMetal2 spacing, IR-drop sum |
| `make xstate`, `make scan-sim`, `make scan-sim-top` | four-state reset simulation; scan shift through the partition's and the top's chains |
| `make cell-kinds-top` | the top's cells by kind, as placed and final |
| `make handoff`, `make handoff-read` | the hand-off views in `build/handoff/`, and each view read back once |
| `make flat-timing-bad`, `make sram-clock-offset-bad`, `make targets-bad`, `make scan-sim-top-bad`, `make fetch-latency-bad`, `make handoff-read-bad` | each own check on spoiled inputs, which must fail |

## Documents

- `doc/spec.rst`: the specification, with clocking, arithmetic, records, buffer and verification plan.
- `doc/interface.rst`: ports, registers and the outcome of requests that meet.
- `doc/design_review.rst`: review findings with fix and covering test.
- `doc/models.rst`: what the protocol models check and leave out.
- `doc/partition.rst`, `doc/floorplan.rst`: the two floorplans, budgets, power grids and clock trees.
- `doc/integration.rst`: what the parent must provide: clock alignment, resets, budgets, pin order, scan.
- `doc/flat_timing.rst`, `doc/targets.rst`, `doc/scan.rst`: the project's own checks beside `signoff`.
- `runs/`: the table of runs and a record of each run that decided something.
- `doc/release.rst`: the contents, verdicts and open items of release 1.0.
- `signoff/pending`: every check that is not met yet, with its figure and cause (empty at release 1.0).
- `doc/images/`: the placed and routed layouts of both levels (`rpk_top_routed.png`, `rpk_channel_routed.png`).
