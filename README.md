# Sandhill-RPK

Sandhill-RPK is the four-band record packer of a GNSS RF recorder chip, in IHP SG13G2 at 140 MHz. Four
identical band channels mix two 10-bit IF samples per cycle to baseband, decimate by two and requantize to 2 or
4 bits under an AGC. A bit-packing crossbar interleaves the enabled bands into 64-word records with a
timestamped header, and the records are striped over sixteen 256x64 SRAM banks behind a one-write, one-read bank
crossbar until a storage DMA drains them through a 64-bit valid/ready port. Configuration is AXI4-Lite, and a
neighbour's 81-bit snapshot bus passes through in exactly two cycles. The channel is hardened once as the
partition `rpk_channel` and placed four times in the top level `rpk_top`.

| Routed (run R19) | Placed, cells by unit (run R19) |
|---|---|
| ![rpk_top routed: the four channel partitions in the west, the corridor, the sixteen SRAM strips of the memory field, and Metal5 routes across the partitions](doc/images/rpk_top_routed.png) | ![rpk_top placed, standard cells coloured by unit, with the partition and SRAM outlines](doc/images/rpk_top_units.png) |

**Version 1.1. Both levels pass the sign-off command; the block is not signed off as a whole.** One `make
signoff` from a clean checkout of commit 69d6391, with `build/` an empty folder under /var/cache (run R19,
5,689 s), gave SIGNOFF PASS for `rpk_channel` and `rpk_top`, and `signoff run --release` then passed on both
levels. One step of the project's own failed: `bench-boundary-return`, a testbench run that shows a fault of the
frozen RTL in the packer (see Open, and `signoff/pending`). The figures below come from run R19 at 69d6391
unless a row names another run. Release 1.1 is the commit that names this version here; the commits after
69d6391 change only documents and run records. An earlier build of this version (run R17, 73a7a6f) missed the
stricter antenna deck, one partition budget and the fanout limit; runs R18 and R19 close them. What changed
since release 1.0 (commit 4a67169, which still builds it) and what stays open is in `doc/release.rst`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample throughput | at least 4.48 Gb/s | 4.48004 Gb/s (`FIGURE sample_gbps`) | R19 (top sign-off bench) |
| Read latency, ready to data | at most 7 cycles | 1 cycle (`FIGURE read_latency`, prefetched word) | R19 |
| Fetch latency, any bank | at most 7 cycles | 5 cycles at every one of the 16 banks (`FIGURE fetch_latency`) | R19 |
| Band latency spread, ADC to bank write | 0 | 0, three and four bands | R19 |
| Snapshot bus latency | exactly 2 cycles | 2 (min and max) | R19 |
| Cells per channel (planned 16,000) | HB_COEFFS 7 to 11 | 16,838 synthesized, 17,347 placed (65 pin diodes among them), 17,930 final at HB_COEFFS 7 | R19 (`targets-channel`) |
| Cells at the top (planned 14,000) | | 11,374 synthesized, 14,782 placed, 17,001 final | R19 (`cell-kinds-top`) |
| Partition outline and utilization as placed | near-square, 58% | 677.76 x 680.40 um (461,148 um2), 58.27% placed (61.03% final, reported) | R19 (`targets-channel`) |
| Top outline and utilization as placed | 1.6:1, 52% | 3364.32 x 2101.68 um (7,070,724 um2, 1.601:1), 52.35% placed (52.89% final, reported) | R19 (`targets-top`) |
| Plain channels between partitions | at most 25 um | 20.64 and 21.00 um | R19 (`targets-top`) |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS (28 checks); `--release` PASS (29) | R19 |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS (30 checks); `--release` PASS (31) | R19 |
| Flat timing, both modes, slow and fast | met | PASS (`flat-timing`) | R19 |
| Setup, slow corner with 5% OCV | met | partition +0.371 ns; top +0.125 ns; flat +0.125 ns | R19 |
| Hold, slow and fast | met | partition +0.077 ns (fast), +0.250 ns (slow); top and flat +0.080 ns (fast), +0.297 ns (slow) | R19 |
| Port registers from the register mean | within 300 ps | 0.096 ns slow, 0.059 ns typical, 0.044 ns fast (sign-off's `port_skew`) | R19 |
| SRAM clock branch ahead of the register mean | at least 0.9 ns slow, 0.35 ns fast | 1.141 to 1.187 ns slow, 0.722 to 0.755 ns typical, 0.495 to 0.521 ns fast, inside the window | R19 (`sram-clock-offset`) |
| Clock slew | at most 150 ps | 51.5 ps at typical, met at every corner and mode (sign-off's `clocks`) | R19 |
| Static IR drop, 1.5% per level, 3% in all | per rail | partition 0.105% VDD, 0.116% VSS; top 0.120% VDD, 0.127% VSS; sums 0.224% and 0.244% | R19 (`targets-top`) |
| Global route overflow, router markers | 0 | 0 and 0 at both levels | R19 |
| DRC, LVS | clean | clean at both levels by the sign-off command; density rules not run | R19 |
| Antennas | clean | the sign-off command's check passes at both levels, the partition's pins judged at the top; the kit's deck with a diode counted only where it is joined at the layer in question, run by hand on the top's GDS, finds no gate over 200 | R19 |
| Partition budgets against what the top gives | no negative margin | every row positive, the smallest +0.003 ns (band outputs, maximum) | R19 (hand-off budget table) |
| Fanout after the repair stage | Liberty's limit of 8 | no net over it, diodes counted | R19 (repair stage report) |
| Macro abstracts | as named in the sign-off configuration | the kit's SRAM LEF and the partition's abstract with its antenna figures (sign-off's `macros`) | R19 |
| TopMetal2 spacing where wider than 5 um | 5 um | no TopMetal2 line wider than 5 um at either level | R19 (`targets-*`) |
| Scan chains | shift intact | 2 partition chains and 12 top chains pass | R19 (`scan-sim`, `scan-sim-top`) |
| Coverage and mutants | the sign-off's bars: 90% of lines and branches, 85% of mutants, 70% of control mutants | top: lines 100%, branches 98.97%, mutants 100%, control 95%; partition: lines 99.57%, branches 96.51%, mutants 96.7%, control 90%; survivors 6, 99 and 100 proved equivalent at the ports, 91 behind the packer fault | R19, R15 |

## RTL freeze

The RTL is frozen at commit 3155dd0: no file under `rtl/` has changed since. Run R15 found a fault in the packer
that needs an RTL change (see Open); the change waits for a revision of the RTL.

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
- RTL at full size, frozen at 3155dd0; self-checking testbench of 12 sign-off runs, the fetch latency of every
  bank among them, with coverage and mutants in CI.
- The partition from RTL to GDS, signed off, with a 1 um band along its edge kept for its pins, outputs sized
  for the top's loads, a diode fixed behind every input pin before placement, antenna figures for every pin in
  its abstract, and its timing views written one corner a session at the sign-off's RC corners.
- The partition's budgets taken from the top's timing (`make channel-budgets`, 0.15 ns of margin, 1 ns on the
  shift mode's maximum delays), one budget for each group of pins; the partition is rebuilt and signed off under
  them, and the top meets every one of them (smallest margin +0.003 ns, hand-off of run R19).
- The top from RTL to GDS on the true abstracts, with designed trees for the crossbar's buses, a buffer at each
  partition pin, tie cells shared along each SRAM strip, designed clock taps, and a post-route repair stage on
  the extracted wires, signed off. The repair stage mends slow drivers on near-critical paths, sizes up the
  drivers into partition inputs near their budgets, cuts nets that the antenna rounds cannot mend, takes spare
  diodes off nets over their fanout limit and splits a net that stays over it; it leaves no net over Liberty's
  fanout limit, diodes counted (run R19).
- Antennas: the sign-off command's check passes at both levels with the partition's pins judged at the top, and
  the kit's deck with a diode counted only where it is joined at the layer in question, run by hand on the top's
  GDS, finds no gate over the limit (run R19; release 1.0 had seven, up to 1000.6).
- Flat timing across both levels in both modes at slow and fast.
- Mutants 6, 99 and 100, which no test can kill, proved equal to the RTL at the level's ports under the
  specification's resets and stimulus (`make mutant-proofs`, run R15).
- The project's own checks, each seen to fail on a bad input (runs/R00, R14, R15 and the `-bad` targets): flat
  timing, the SRAM clock window, scan shift at both levels, the four-state reset simulation, the layout
  targets, the cell kinds, the fetch latency against a slower read pipeline, the mutant proofs and the abstract's
  antenna figures.
- Hand-off views by `make handoff`, read back by `make handoff-read`, and the integration notes.
- Releases 1.0 and 1.1 (`doc/release.rst`).

Open:

- A fault of the frozen RTL (`signoff/pending`). The packer lets a band into a record with samples that the
  channel marks invalid when software clears the band's enable bit inside a record and sets it again for the
  first cycle of the next record: `band_enable` falls for that one cycle. `make bench-boundary-return` fails on
  it (record 9, word 1), and the formal proof for mutant 91 finds the same case (`make mutant-proof-91`, run
  R15). The sign-off bench never reaches it, so mutant 91 survives. The correction needs a revision of the RTL.
- The repair stage judges the partition's inputs against their budgets, but not its outputs. The band outputs'
  maximum delay keeps +0.003 ns of margin at `u_channel2` (`band_valid`), where run R17's top left +0.196 ns
  (hand-off of run R19).
- Density rules were not run: the sign-off command leaves them out (its `drc` note says so), and the kit's
  density deck was not run on either GDS. The block carries no metal fill beyond its filler cells.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, rumur (Debian package, for `make model`), a C compiler, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

`build/` holds every result; it may be a link to a cache folder. Stages redo their work only when the content
of their inputs changes (`scripts/stage`).

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, testbench with coverage and mutants, four-state simulation, partition flow to scan stitching with the floorplan check, early sign-off of both levels, the top's synthesis first building the routed partition's views (the test command that CI runs; 8 of 8 steps passed, 11 min 45 s in all, on a clean clone of 3b7903c with an empty HOME) |
| `make signoff` | both levels from RTL to GDS, `signoff` on each, and the project's own checks below; the verdict lists every failed step (1 h 35 min from a clean checkout in run R19) |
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
| `make mutant-proofs`, `make mutant-proof-91` | SBY proofs that mutants 6, 99 and 100 change no port under the specification's stimulus, each with a run that must fail; the packer's proof for mutant 91, which fails on the packer fault |
| `make bench-boundary-return` | the testbench run that shows the packer fault; fails until the RTL is corrected |
| `make channel-budgets` | the partition's budgets from the top's timing in the hand-off (run after `make handoff-budgets`) |
| `make top-unit-image` | the placed picture of the top with its cells coloured by unit |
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
- `doc/release.rst`: the contents, verdicts, changes and open items of releases 1.1 and 1.0.
- `signoff/pending`: every check that is not met yet, with its figure and cause (one row at release 1.1).
- `doc/images/`: the placed and routed layouts of both levels, and the top's cells by unit
  (`rpk_top_units.png`).
