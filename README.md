# Sandhill-RPK

Sandhill-RPK is the four-band record packer of a GNSS RF recorder chip, in IHP SG13G2 at 140 MHz. Four
identical band channels mix two 10-bit IF samples per cycle to baseband, decimate by two and requantize to 2 or
4 bits under an AGC. A bit-packing crossbar interleaves the enabled bands into 64-word records with a
timestamped header, and the records are striped over sixteen 256x64 SRAM banks behind a one-write, one-read bank
crossbar until a storage DMA drains them through a 64-bit valid/ready port. Configuration is AXI4-Lite, and a
neighbour's 81-bit snapshot bus passes through in exactly two cycles. The channel is hardened once as the
partition `rpk_channel` and placed four times in the top level `rpk_top`.

| Routed (run R25) | Placed, cells by unit (run R25) |
|---|---|
| ![rpk_top routed: the four channel partitions in the west, the corridor, the sixteen SRAM strips of the memory field, and Metal5 routes across the partitions](doc/images/rpk_top_routed.png) | ![rpk_top placed, standard cells coloured by unit, with the partition and SRAM outlines](doc/images/rpk_top_units.png) |

**Version 1.3. Both levels pass the sign-off command and its release runs, and flat timing passes, but the block
is not signed off: the top misses the partition's new budget for its register inputs by 0.244 ns on one pin,
`reg_wdata[0]` of `u_channel2` (hand-off budget table of run R25), which stands in `signoff/pending`.** Release
1.3 cuts the power on the sign-off workload from 176.47 to 142.58 mW at the top (19.2%, against the 10% asked)
with clock gates at the top and smaller clock trees at both levels, and derives the partition's budgets again,
counted from its reference register as the top's tree clocks it. Its figures come from run R25: one `make
signoff` started from a clean clone of 227738f with `build/` an empty folder under /var/cache. During the top's
detailed routing the clone was moved on to 16666b9, which changes only the top's repair stage and the hand-off's
run label, before those stages ran, so every stage ran once from the files of 16666b9. `signoff run --release`
then passed on both levels. Of the run's 20 steps 18 passed. `cell-kinds-top` failed on the repair stage's three
new buffers, whose kind commit 988f0a8 adds, and it then passes on the same database. `handoff` failed on the
budget miss. Run R26, a clean `make signoff` of 1a4bc76 on a new machine, gave every sign-off figure of R25
again and the same budget miss, and the integration notes take their hand-off figures (clock margins and the
`cfg_clk` alignment bound, pins, budgets, flat timing) from it. The commits after 988f0a8 change documents, run
records and the hand-off read-back's report only. Release 1.2 is commit eafaa5a,
release 1.1 commit 3c7e26e and release 1.0 commit 4a67169, each built by `make signoff` at its own commit; none
was rebuilt for this release. What changed and what stays open is in `doc/release.rst`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample throughput | at least 4.48 Gb/s | 4.48004 Gb/s (`FIGURE sample_gbps`) | R25 (top sign-off bench) |
| Read latency, ready to data | at most 7 cycles | 1 cycle (`FIGURE read_latency`, prefetched word) | R25 |
| Fetch latency, any bank | at most 7 cycles | 5 cycles at every one of the 16 banks (`FIGURE fetch_latency`) | R25 |
| Band latency spread, ADC to bank write | 0 | 0, three and four bands | R25 |
| Snapshot bus latency | exactly 2 cycles | 2 (min and max) | R25 |
| Power on the sign-off workload (typical corner, `func`) | release 1.3: at most 158.8 mW, 10% below release 1.2 | 142.58 mW at the top (release 1.2: 176.47 mW), of which 27.44 mW in each partition (31.25 mW) | R25 (sign-off `power`) |
| Cells per channel (planned 16,000) | HB_COEFFS 7 to 11 | 16,838 synthesized, 17,351 placed (65 pin diodes among them), 17,795 final at HB_COEFFS 7 | R25 (`targets-channel`) |
| Cells at the top (planned 14,000) | | 10,310 synthesized, 13,714 placed, 16,308 final | R25 (`cell-kinds-top`) |
| Partition outline and utilization as placed | near-square, 58% | 677.76 x 680.40 um (461,148 um2), 58.27% placed (59.46% final, reported) | R25 (`targets-channel`) |
| Top outline and utilization as placed | 1.6:1, 52% | 3360.96 x 2101.68 um (7,063,662 um2, 1.599:1), 52.29% placed (52.83% final, reported) | R25 (`targets-top`) |
| Plain channels between partitions | at most 25 um | 20.64 and 21.00 um | R25 (`targets-top`) |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS (28 checks); `--release` PASS (29) | R25 |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS (30 checks); `--release` PASS (31) | R25 |
| Flat timing, both modes, slow and fast | met | PASS (`flat-timing`) | R25 |
| Setup, slow corner with 5% OCV | met | partition +0.404 ns; top +0.128 ns; flat +0.128 ns (release 1.2: +0.371, +0.141, +0.141) | R25 |
| Hold, slow and fast | met | partition +0.056 ns (fast, shift), +0.108 ns (fast, func), +0.308 ns (slow); top and flat +0.082 ns (fast), +0.231 ns (slow) | R25 |
| Port registers from the register mean | within 300 ps | 0.166 ns slow, 0.105 ns typical, 0.082 ns fast (sign-off's `port_skew`) | R25 |
| SRAM clock branch ahead of the register mean | at least 0.9 ns slow, 0.35 ns fast | 1.109 to 1.209 ns slow, 0.697 to 0.760 ns typical, 0.473 to 0.520 ns fast, inside the window | R25 (`sram-clock-offset`) |
| Clock slew | at most 150 ps | 103.5 ps at typical at the top, 96.1 ps in the partition, met at every corner and mode (sign-off's `clocks`) | R25 |
| Static IR drop, 1.5% per level, 3% in all | per rail | partition 0.100% VDD, 0.094% VSS; top 0.096% VDD, 0.080% VSS; sums 0.196% and 0.174% | R25 (`targets-top`) |
| Global route overflow, router markers | 0 | 0 and 0 at both levels | R25 |
| DRC, LVS | clean | clean at both levels by the sign-off command; density rules not run | R25 |
| Antennas | clean | the sign-off command's check passes at both levels, the partition's pins judged at the top; the kit's deck with a diode counted only where it is joined at the layer in question, run by hand on the top's GDS, finds one gate at a cumulative ratio of 200.2 against 200 (24 markers, its six gate shapes in four layer categories), within the 220 that may stand | R25 |
| Partition budgets against what the top gives | no negative margin | every row positive but one: the register inputs' maximum delay, -0.244 ns on `reg_wdata[0]` of `u_channel2` (open, see below); the smallest positive margin +0.062 ns (`rst_n`, minimum, fast) | R25 (hand-off budget table) |
| Fanout after the repair stage | Liberty's limit of 8 | no net over it, diodes counted | R25 (repair stage report) |
| Macro abstracts | as named in the sign-off configuration | the kit's SRAM LEF and the partition's abstract with its antenna figures (sign-off's `macros`) | R25 |
| TopMetal2 spacing where wider than 5 um | 5 um | no TopMetal2 line wider than 5 um at either level | R25 (`targets-*`) |
| Scan chains | shift intact | 2 partition chains and 12 top chains pass | R25 (`scan-sim`, `scan-sim-top`) |
| Coverage and mutants | the sign-off's bars: 90% of lines and branches, 85% of mutants, 70% of control mutants | top: lines 100%, branches 98.97%, mutants 96.7%, control 95%; partition: lines 99.57%, branches 96.51%, mutants 96.7%, control 90%; the survivors are those of release 1.2 (9 and 99 at the top, 6, 91 and 100 in the partition), each proved to change no port of the top; at the partition's own pins 91 changes only codes that `band_valid` marks invalid, and 100 holds `band_valid` for the first cycle of a reset | R25, `mutant-proofs` |

## RTL freeze

The RTL was frozen at commit 3155dd0. The first revision after freeze, at commit 4961a05, is in the packer only. Run
R15 had found that the packer let `band_enable` fall for one cycle at a record boundary when a band was set
again for the next record's first instant, so that the band was recorded with samples that the channel marks
invalid (the bench run `bench-boundary-return` and the packer's proof for mutant 91 both failed on it). The
revision holds `band_enable` across the boundary and admits a band only when its `band_enable` was high in the
evaluation cycle and the one before.

The second revision after freeze, at commit 4809432, adds clock gates at the top for power. Run R22 found that
the bank units' registers drew 9.2 mW and the read engine's 3.5 mW of the top's own 51.5 mW at the sign-off's
typical corner, although most of them hold their value: data-in and the byte masks followed the write bus and
capture loaded zero in every cycle, and the output queue's entries load only when their word arrives, while a
flip-flop clocked without a change costs about 5.4 uW. The revision puts data-in and the byte masks and each
queue entry behind a gate (`rpk_bank.sv`, `rpk_read_engine.sv`), with the data-in gate's enable from a register
that the crossbar loads a cycle ahead (`rpk_bank_xbar.sv`), and wires the test enable (`rpk_top.sv`). The
gated registers load at the same edges as before wherever their value is used, so no port changes. A gate on
the capture register was tried and taken out again at commit dc89c19, since with a random power-up state it
kept a stale word in simulation (run R24). The partition's RTL is unchanged since 3155dd0.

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
- RTL at full size, frozen at 3155dd0 and revised once in the packer (4961a05); self-checking testbench of 12
  sign-off runs, the fetch latency of every bank and a band set again at every offset from -4 to +4 cycles
  around a record boundary among them, with coverage and mutants in CI.
- The packer's band enables proved on the packer alone (`make packer-proof`): `band_enable` is high whenever an
  open or opening record holds the band, and no record word depends on a code that the channel marks invalid;
  both properties fail with the correction undone.
- The partition from RTL to GDS, signed off, with a 1 um band along its edge kept for its pins, outputs sized
  for the top's loads, a diode fixed behind every input pin before placement, antenna figures for every pin in
  its abstract, and its timing views written one corner a session at the sign-off's RC corners.
- The partition's budgets taken from the top's timing (`make channel-budgets`, 0.15 ns of margin, 1 ns on the
  shift mode's maximum delays), one budget for each group of pins, counted from the partition's reference
  register as the top's tree clocks it; the partition is rebuilt and signed off under them, and `make handoff`
  fails on a negative margin.
- The top from RTL to GDS on the true abstracts, with designed trees for the crossbar's buses, a buffer at each
  partition pin, tie cells shared along each SRAM strip, designed clock taps, and a post-route repair stage on
  the extracted wires, signed off. The repair stage mends slow drivers on near-critical paths, sizes up the
  drivers on paths through partition pins near their budgets, inputs and outputs, cuts nets that the antenna
  rounds cannot mend, takes spare diodes off nets over their fanout limit and splits a net that stays over it;
  it leaves no net over Liberty's fanout limit, diodes counted, and buffers the clock pin of any register with a
  slow edge (run R25).
- Antennas: the sign-off command's check passes at both levels with the partition's pins judged at the top, and
  the kit's deck with a diode counted only where it is joined at the layer in question, run by hand on the top's
  GDS, finds one gate at a cumulative ratio of 200.2 against 200, within the 220 that may stand (run R25; release
  1.0 had seven, up to 1000.6).
- Flat timing across both levels in both modes at slow and fast.
- Every survivor of the sign-off's mutant check proved to change no port of the top under the specification's
  resets and stimulus (`make mutant-proofs`, runs R15, R21 and R25): 6, 99 and 100 as before, 91 by a proof on the
  channel (codes equal wherever `band_valid` is 1) with the packer's, and 9, the packer's `band_enable` without
  reset.
- The partition's own bench (`tb/rpk_channel_tb.sv`), which the partition's coverage and mutant checks run, CI
  among them. It steps gains 964, 963, 1000 and 1023 up through one AGC window each at the partition's pins and
  reads `AGC_GAIN` 1023 after every step. `make bench-gain-ceiling-bad` runs it on a copy whose clamp gives 1022,
  which must fail.
- The project's own checks, each seen to fail on a bad input (runs/R00, R14, R15 and the `-bad` targets): flat
  timing, the SRAM clock window, scan shift at both levels, the four-state reset simulation, the layout
  targets, the cell kinds, the fetch latency against a slower read pipeline, the mutant proofs, the packer proof,
  the boundary bench run, the budget table and the abstract's antenna figures.
- Power on the sign-off workload cut from 176.47 to 142.58 mW at the top (run R25): clock gates on the bank
  units' data-in and byte masks and on the read engine's queue entries, reviewed before the build and with the
  data-in gate's enable proved (`make gate-proof`), and smaller clock trees at both levels. Runs R22 and R25
  break the power down by kind and by unit, and the integration notes give the block's power, supply current
  and IR drop.
- Hand-off views by `make handoff`, read back by `make handoff-read`, and the integration notes.
- Releases 1.0, 1.1, 1.2 and 1.3 (`doc/release.rst`).

Open:

- The top misses the partition's budget for its register inputs (`reg_addr`, `reg_wdata`, `reg_write`,
  `reg_read`) by 0.244 ns on `reg_wdata[0]` of `u_channel2`, the maximum delay at slow (hand-off budget table of
  run R25), and `make handoff` fails on it. The budgets were derived from the top of run R21 with 0.15 ns of
  margin. In the builds of this release the worst register input came 0.1 to 0.4 ns later than in run R21, and
  the repair stage moved the miss from bit to bit over its three passes (runs R24 and R25). The next step is to
  derive the budgets again from run R25's top with a margin that covers that spread, rebuild the partition under
  them, and rebuild the top on it.
- Mutant 100 holds the partition's `band_valid` pin at its old value for the first cycle of a reset. No port of
  the top shows it, and the top's testbench, which is the partition's too, cannot see the partition's pins.
- The testbench's AXI4-Lite master keeps one write in flight at a time, so no committed run offers a second
  write while a read waits behind the first. The order of such writes and the read, as the interface
  description states it, was seen only in a separate simulation that the repository does not keep.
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
| `make ci` | the landing checks: lock, testbench with coverage and mutants, the partition's testbench runs and coverage check, which runs its own bench too, four-state simulation, partition flow to scan stitching with the floorplan check, early sign-off of both levels, the top's synthesis first building the routed partition's views (the test command that CI runs; 8 of 8 steps passed on clean clones of 3d89c8f and bbdb499 with an empty HOME, in 14 min 11 s and, with the partition's own bench, 15 min 6 s) |
| `make signoff` | both levels from RTL to GDS, `signoff` on each, and the project's own checks below; the verdict lists every failed step (2 h 27 min (8,803 s) in run R25, 2 h 55 min in run R26 beside other work) |
| `make bench` | the testbench at both levels through `signoff`, and the partition's own bench in its coverage check |
| `make model` | the Murphi models (outside CI) |
| `make model-check` | RTL against the reference model, cycle by cycle |
| `make channel-route` | the partition through routing, GDS and its timing views (one session a corner) |
| `make top-route` | the top through global and detailed routing, the repair stage on extracted wires (`top-repair`), fill, GDS and the routed picture |
| `make flat-timing` | flat timing of both final netlists with each level's SPEF, `func` and `shift`, slow and fast |
| `make sram-clock-offset` | the SRAM clock branch against its window at slow, typical and fast |
| `make targets-channel`, `make targets-top` | utilization, outline, channels, pin sides, snapshot order, supply layers, TopMetal2 spacing, IR-drop sum |
| `make xstate`, `make scan-sim`, `make scan-sim-top` | four-state reset simulation; scan shift through the partition's and the top's chains |
| `make cell-kinds-top` | the top's cells by kind, as placed and final |
| `make mutant-proofs`, `make mutant-proof-9-whole` | SBY proofs that the survivors of the mutant check (6, 9, 91, 99 and 100) change no port under the specification's stimulus, each with a run that must fail; mutant 9 once more on the whole unit of packer and channels (17 min) |
| `make gate-proof` | SBY proof on the packer, record buffer and crossbar with free inputs that each bank unit's data-in gate is open in every cycle that writes the pair, with a run on a copy without the window term that must fail |
| `make packer-proof` | SBY proof on the packer alone that `band_enable` covers every record that holds the band and that no invalid code is recorded, with runs on a copy with the correction undone that must fail |
| `make bench-boundary-return`, `make bench-boundary-return-bad` | the testbench's `band_enable` run, with the band set again at every offset around a boundary; and the same run on a copy with the packer's correction undone, which must fail |
| `make bench-gain-ceiling-bad` | the partition's own bench on the RTL, which must pass, and on a copy whose AGC clamps a step up past 1023 to 1022, which must fail |
| `make channel-budgets` | the partition's budgets from the top's timing in the hand-off (run after `make handoff-budgets`) |
| `make top-unit-image` | the placed picture of the top with its cells coloured by unit |
| `make handoff`, `make handoff-read` | the hand-off views in `build/handoff/`, and each view read back once, with the worst paths between `clk` and `cfg_clk` named |
| `make flat-timing-bad`, `make sram-clock-offset-bad`, `make targets-bad`, `make scan-sim-top-bad`, `make fetch-latency-bad`, `make handoff-read-bad`, `make handoff-budgets-bad` | each own check on spoiled inputs, which must fail |

## Documents

- `doc/spec.rst`: the specification, with clocking, arithmetic, records, buffer and verification plan.
- `doc/interface.rst`: ports, registers and the outcome of requests that meet.
- `doc/design_review.rst`: review findings with fix and covering test.
- `doc/models.rst`: what the protocol models check and leave out.
- `doc/partition.rst`, `doc/floorplan.rst`: the two floorplans, budgets, power grids and clock trees.
- `doc/integration.rst`: what the parent must provide: clock alignment, resets, budgets, pin order, scan.
- `doc/flat_timing.rst`, `doc/targets.rst`, `doc/scan.rst`: the project's own checks beside `signoff`.
- `runs/`: the table of runs and a record of each run that decided something.
- `doc/release.rst`: the contents, verdicts, changes and open items of releases 1.3, 1.2, 1.1 and 1.0.
- `signoff/pending`: every check that is not met yet, with its figure and cause (one row at release 1.3, the register-input budget).
- `doc/images/`: the placed and routed layouts of both levels, and the top's cells by unit
  (`rpk_top_units.png`).
