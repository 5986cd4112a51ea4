# Sandhill-RPK

Sandhill-RPK is the four-band record packer of a GNSS RF recorder chip, in IHP SG13G2 at 140 MHz. Four
identical band channels mix two 10-bit IF samples per cycle to baseband, decimate by two and requantize to 2 or
4 bits under an AGC. A bit-packing crossbar interleaves the enabled bands into 64-word records with a
timestamped header, and the records are striped over sixteen 256x64 SRAM banks behind a one-write, one-read bank
crossbar until a storage DMA drains them through a 64-bit valid/ready port. Configuration is AXI4-Lite, and a
neighbour's 81-bit snapshot bus passes through in exactly two cycles. The channel is hardened once as the
partition `rpk_channel` and placed four times in the top level `rpk_top`.

| Routed (run R17) | Placed, cells by unit (run R17) |
|---|---|
| ![rpk_top routed: the four channel partitions in the west, the corridor, the sixteen SRAM strips of the memory field, and Metal5 routes across the partitions](doc/images/rpk_top_routed.png) | ![rpk_top placed, standard cells coloured by unit, with the partition and SRAM outlines](doc/images/rpk_top_units.png) |

**Version 1.1. Both levels pass the sign-off command; the block is not signed off as a whole.** One `make
signoff` from a clean checkout of commit 73a7a6f, with `build/` an empty folder under /var/cache (run R17,
6,647 s), gave SIGNOFF PASS for `rpk_channel` and `rpk_top`, and `signoff run --release` then passed on both
levels. Two steps of the project's own failed: `bench-boundary-return`, a testbench run that shows a fault of the
frozen RTL in the packer (see Open, and `signoff/pending`), and `cell-kinds-top`, whose classification did not
yet know the repair stage's new buffers; with that fixed (1724dee) it passed on the same build. The figures below
come from run R17 at 73a7a6f unless a row names another run. Release 1.1 is the commit that names this version
here; the commits after 73a7a6f change only documents, run records and the cell-kinds classification. What
changed since release 1.0 (commit 4a67169, which still builds it) and what stays open is in `doc/release.rst`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample throughput | at least 4.48 Gb/s | 4.48004 Gb/s (`FIGURE sample_gbps`) | R17 (top sign-off bench) |
| Read latency, ready to data | at most 7 cycles | 1 cycle (`FIGURE read_latency`, prefetched word) | R17 |
| Fetch latency, any bank | at most 7 cycles | 5 cycles at every one of the 16 banks (`FIGURE fetch_latency`) | R17 |
| Band latency spread, ADC to bank write | 0 | 0, three and four bands | R17 |
| Snapshot bus latency | exactly 2 cycles | 2 (min and max) | R17 |
| Cells per channel (planned 16,000) | HB_COEFFS 7 to 11 | 16,838 synthesized, 17,282 placed, 17,950 final at HB_COEFFS 7 | R17 (`targets-channel`) |
| Cells at the top (planned 14,000) | | 11,374 synthesized, 14,782 placed, 17,011 final | R17 (`cell-kinds-top`) |
| Partition outline and utilization as placed | near-square, 58% | 677.76 x 680.40 um (461,148 um2), 58.19% placed (61.07% final, reported) | R17 (`targets-channel`) |
| Top outline and utilization as placed | 1.6:1, 52% | 3364.32 x 2101.68 um (7,070,724 um2, 1.601:1), 52.35% placed (52.89% final, reported) | R17 (`targets-top`) |
| Plain channels between partitions | at most 25 um | 20.64 and 21.00 um | R17 (`targets-top`) |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS (28 checks); `--release` PASS (29) | R17 |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS (30 checks); `--release` PASS (31) | R17 |
| Flat timing, both modes, slow and fast | met | PASS (`flat-timing`) | R17 |
| Setup, slow corner with 5% OCV | met | partition +0.400 ns; top +0.035 ns; flat +0.035 ns | R17 |
| Hold, slow and fast | met | partition +0.085 ns (fast), +0.291 ns (slow); top and flat +0.083 ns (fast), +0.257 ns (slow) | R17 |
| Port registers from the register mean | within 300 ps | 0.134 ns slow, 0.079 ns typical, 0.056 ns fast (sign-off's `port_skew`) | R17 |
| SRAM clock branch ahead of the register mean | at least 0.9 ns slow, 0.35 ns fast | 1.088 to 1.178 ns slow, 0.687 to 0.750 ns typical, 0.471 to 0.519 ns fast, inside the window | R17 (`sram-clock-offset`) |
| Clock slew | at most 150 ps | 49 ps at typical, met at every corner and mode (sign-off's `clocks`) | R17 |
| Static IR drop, 1.5% per level, 3% in all | per rail | partition 0.116% VDD, 0.102% VSS; top 0.111% VDD, 0.133% VSS; sums 0.227% and 0.234% | R17 (`targets-top`) |
| Global route overflow, router markers | 0 | 0 and 0 at both levels | R17 |
| DRC, LVS | clean | clean at both levels by the sign-off command; density rules not run | R17 |
| Antennas | clean | the sign-off command's check passes at both levels, the partition's pins judged at the top; the kit's deck with a diode counted per layer finds two partition gates over 200 (see Open) | R17 |
| Macro abstracts | as named in the sign-off configuration | the kit's SRAM LEF and the partition's abstract with its antenna figures (sign-off's `macros`) | R17 |
| TopMetal2 spacing where wider than 5 um | 5 um | no TopMetal2 line wider than 5 um at either level | R17 (`targets-*`) |
| Scan chains | shift intact | 2 partition chains and 12 top chains pass | R17 (`scan-sim`, `scan-sim-top`) |
| Coverage and mutants | the sign-off's bars: 90% of lines and branches, 85% of mutants, 70% of control mutants | top: lines 100%, branches 98.97%, mutants 100%, control 95%; partition: lines 99.57%, branches 96.51%, mutants 96.7%, control 90%; survivors 6, 99 and 100 proved equivalent at the ports, 91 behind the packer fault | R17, R15 |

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
  for the top's loads, a diode behind every input pin, antenna figures for every pin in its abstract, and its
  timing views written one corner a session at the sign-off's RC corners.
- The partition's budgets taken from the top's timing (`make channel-budgets`, 0.15 ns of margin, 1 ns on the
  shift mode's maximum delays), one budget for each group of pins; the partition is rebuilt and signed off under
  them (one miss at the top, see Open).
- The top from RTL to GDS on the true abstracts, with designed trees for the crossbar's buses, a buffer at each
  partition pin, tie cells shared along each SRAM strip, designed clock taps, and a post-route repair stage on
  the extracted wires that also mends slow drivers on near-critical paths and takes spare diodes off nets over
  their fanout limit, signed off. The sign-off command's antenna check now judges the partition's pins.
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
- Antennas by the kit's deck with a diode counted only where it is joined at the layer in question, run by hand
  on the top's GDS (R17): two partition gates over the limit of 200, the hold buffer behind the `reg_write` pin
  of `u_channel3` at 314.5 and of `u_channel1` at 202.7 (release 1.0: seven gates, up to 1000.6). The pin's
  diode was legalized 37 um from the pin, since the hold buffer stood in its place, and is joined above Metal3.
  59 of the 65 pin diodes stand more than 15 um from their pin, and the deck flags only `reg_write`. Next step:
  keep each diode's place behind its pin free, or fix the diode there, before the cells around it are
  legalized.
- The partition budget of `band_enable` (func, maximum): the top gives 3.724 ns at `u_channel3` against the
  partition's 3.490 ns, -0.233 ns (hand-off table of R17; every other row is positive, the smallest +0.099 ns).
  The packer's `band_enable[3]` register (`sdfrbpq_1`) drives 0.189 pF at 1.19 ns of slew, and the repair
  stage's slow-driver rule passes it over because the top's own path, timed against the partition's view, has
  more than 0.5 ns of slack. Flat timing passes. Next step: judge the drivers of partition pins against the
  partition's budgets in the repair stage.
- One net over Liberty's fanout limit after the repair stage: `u_bank_xbar/slow_edge_buffer7097/X` drives eight
  gates and an antenna diode, which the sign-off's electrical check leaves out of the fanout. The diode went back
  in after the net was routed again without it (run R16's antenna miss).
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
| `make ci` | the landing checks: lock, testbench with coverage and mutants, four-state simulation, partition flow to scan stitching with the floorplan check, early sign-off of both levels, the top's synthesis first building the routed partition's views (the test command that CI runs; 8 of 8 steps passed, 16 min 11 s in all, on a clean clone of 73a7a6f with an empty HOME) |
| `make signoff` | both levels from RTL to GDS, `signoff` on each, and the project's own checks below; the verdict lists every failed step (1 h 51 min from a clean checkout in run R17) |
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
