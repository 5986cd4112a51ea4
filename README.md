# Sandhill-RPK

Sandhill-RPK is the four-band record packer of a GNSS RF recorder chip, in IHP SG13G2 at 140 MHz. Four
identical band channels mix two 10-bit IF samples per cycle to baseband, decimate by two and requantize to 2 or
4 bits under an AGC. A bit-packing crossbar interleaves the enabled bands into 64-word records with a
timestamped header, and the records are striped over sixteen 256x64 SRAM banks behind a one-write, one-read bank
crossbar until a storage DMA drains them through a 64-bit valid/ready port. Configuration is AXI4-Lite, and a
neighbour's 81-bit snapshot bus passes through in exactly two cycles. The channel is hardened once as the
partition `rpk_channel` and placed four times in the top level `rpk_top`.

![rpk_top routed (run R09): the four channel partitions in the west, the corridor, the sixteen SRAM strips of the memory field, and Metal5 routes across the partitions](doc/images/rpk_top_routed.png)

Both levels pass the sign-off command on the build of run R09: SIGNOFF PASS for `rpk_channel` (28 checks) and
for `rpk_top` (30 checks). The project's own checks pass except flat timing, which misses setup by 0.198 ns at
the slow corner on three ADC inputs of `u_channel1` (`signoff/pending`). The specification's sign-off is one
`make signoff` from a clean checkout, and that run has not been completed: one was started this session and
stopped after its first stage when the partition's output load changed. **The block is therefore not signed
off.** The layouts come from commit 43888b3, and the figures below from run R09 and the runs named in each
row.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample throughput | at least 4.48 Gb/s | 4.48004 Gb/s (`FIGURE sample_gbps`) | sign-off bench of the top, R09 |
| Read latency, ready to data | at most 7 cycles | 1 cycle (`FIGURE read_latency`, prefetched word) | R09 |
| Fetch latency, any bank | at most 7 cycles | 5 cycles at every one of the 16 banks (`FIGURE fetch_latency`) | R09 |
| Band latency spread, ADC to bank write | 0 | 0, three and four bands | R09 |
| Snapshot bus latency | exactly 2 cycles | 2 (min and max) | R09 |
| Cells per channel (planned 16,000) | HB_COEFFS 7 to 11 | 16,838 synthesized, 17,282 placed, 17,806 final at HB_COEFFS 7 | R09 |
| Cells at the top (planned 14,000) | | 11,374 synthesized, 14,820 placed, 17,456 final | R09 (`cell-kinds-top`) |
| Partition outline and utilization as placed | near-square, 58% | 677.76 x 680.40 um (461,148 um2), 58.19% placed (60.76% final, reported) | R09 (`targets-channel`) |
| Top outline and utilization as placed | 1.6:1, 52% | 3364.32 x 2101.68 um (7,070,724 um2, 1.601:1), 52.36% placed (52.96% final, reported) | R09 (`targets-top`) |
| Plain channels between partitions | at most 25 um | 20.64 and 21.00 um | R09 (`targets-top`) |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R09 |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 30 checks | R09 |
| Setup, slow corner with 5% OCV | met | partition +0.455 ns; top +0.033 ns; flat **-0.198 ns** (3 endpoints) | R09 |
| Hold, slow and fast | met | partition +0.104 ns (fast); top +0.080 ns (fast), +0.274 ns (slow); flat +0.080 and +0.273 ns | R09 |
| Port registers from the register mean | within 300 ps | 0.137 ns slow, 0.114 ns typical, 0.084 ns fast (sign-off's `port_skew`) | R09 |
| SRAM clock branch ahead of the register mean | at least 0.9 ns slow, 0.35 ns fast | 1.252 to 1.323 ns slow, 0.805 to 0.856 ns typical, 0.559 to 0.599 ns fast, inside the window | R09 (`sram-clock-offset`) |
| Clock slew | at most 150 ps | met at every corner and mode (sign-off's `clocks`) | R09 |
| Static IR drop, 1.5% per level, 3% in all | per rail | partition 0.113% VDD, 0.122% VSS; top 0.160% VDD, 0.170% VSS; sums 0.273% and 0.292% | R09 |
| Global route overflow, router markers | 0 | 0 and 0 at both levels | R09 |
| DRC, LVS, antennas | clean | clean at both levels; density rules not run | R09 |
| Macro abstracts | as named in the sign-off configuration | the kit's SRAM LEF and the partition's abstract, as they are (sign-off's `macros`) | R09 |
| TopMetal2 spacing where wider than 5 um | 5 um | no TopMetal2 line wider than 5 um at either level | R09 (`targets-*`) |
| Scan chains | shift intact | 2 partition chains and 12 top chains pass | R09 (`scan-sim`, `scan-sim-top`) |
| Coverage and mutants (top bench) | at least 90% | lines 100%, branches 98.97%; mutants 100%, control logic 95% | R09 |

## RTL freeze

The RTL is frozen at commit 3155dd0: no file under `rtl/` has changed since, and runs R05 to R09 needed no RTL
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
  database keeps), with designed trees for the crossbar's buses, buffers at the partition pins, shared tie
  cells, designed clock taps read again after legalization, a post-route repair stage on the extracted wires,
  signed off by the sign-off command (run R09).
- The project's own checks, each seen to fail on a bad input (runs/R00 and the `-bad` targets): flat timing,
  the SRAM clock window, scan shift at both levels, the four-state reset simulation, the layout targets
  (utilization as placed, outline, channels, pin sides, snapshot order, supply layers, TopMetal2 spacing,
  IR-drop sum), the cell kinds, and the fetch latency against a slower read pipeline.
- Hand-off views by `make handoff` (GDS, LEF, Liberty per corner, netlists, SPEF per RC corner, standalone SDC,
  partition budgets, pin orders, flat timing), read back by `make handoff-read`.

Open:

- Flat timing: setup -0.198 ns at slow on three ADC inputs of `u_channel1`, whose nets cross the west copy and
  whose pin buffers cannot stand beside the pins in the plain channel (`signoff/pending`).
- `make signoff` from a clean checkout has not run to its end, so the block is not signed off. Every stage is
  resumable from its saved database (`scripts/stage`). The stage times of runs R08 and R09 add up to about
  two and a half hours: partition 10 minutes, top 45 to 60, sign-off 10 and 40, own checks and hand-off 20.
- Density rules were not run: the sign-off command leaves them out (its `drc` note says so), and the kit's
  density deck was not run on either GDS.
- The partition's budgets against the top's demand, listed in the integration notes, do not all agree.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, rumur (Debian package, for `make model`), a C compiler, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

`build/` holds every result; it may be a link to a cache folder. Stages redo their work only when the content
of their inputs changes (`scripts/stage`).

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, testbench with coverage and mutants, four-state simulation, partition flow to scan stitching with the floorplan check, early sign-off of both levels, the top's synthesis first building the routed partition's views (the test command that CI runs; 8 of 8 steps passed in 742 s of steps on a clean clone of 18fdd9e with an empty HOME) |
| `make signoff` | both levels from RTL to GDS, `signoff` on each, and the project's own checks below; the verdict lists every failed step |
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
- `signoff/pending`: every check that is not met yet, with its figure and cause.
- `doc/images/`: the placed and routed layouts of both levels (`rpk_top_routed.png`, `rpk_channel_routed.png`).
