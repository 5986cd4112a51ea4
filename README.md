# Sandhill-RPK

Sandhill-RPK is the four-band record packer of a GNSS RF recorder chip, in IHP SG13G2 at 140 MHz. Four
identical band channels mix two 10-bit IF samples per cycle to baseband, decimate by two and requantize to 2 or
4 bits under an AGC. A bit-packing crossbar interleaves the enabled bands into 64-word records with a
timestamped header, and the records are striped over sixteen 256x64 SRAM banks behind a one-write, one-read bank
crossbar until a storage DMA drains them through a 64-bit valid/ready port. Configuration is AXI4-Lite, and a
neighbour's 81-bit snapshot bus passes through in exactly two cycles. The channel is hardened once as the
partition `rpk_channel` and placed four times in the top level `rpk_top`.

![rpk_top as placed (run R05): partition cluster in the west, corridor, memory field, read engine fenced north of the field](doc/images/rpk_top_placed.png)

The block is **not signed off**. The partition `rpk_channel` passes its own sign-off. The top `rpk_top` has
been taken through every stage to GDS and through a full sign-off run for the first time (run R06), which
fails on timing, electrical limits, one clock slew, the macro abstracts and LVS at the partition edges; every
miss stands in `signoff/pending` with its figure and cause. The figures below come from commit 2c5e9ac and the
runs named in each row.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample throughput | at least 4.48 Gb/s | 4.48004 Gb/s (`FIGURE sample_gbps`) | sign-off bench of the top, R06 |
| Read latency, ready to data | at most 7 cycles | 1 cycle (`FIGURE read_latency`); fetch pipeline 5 cycles by design | R06 |
| Band latency spread, ADC to bank write | 0 | 0, three and four bands | R06 |
| Snapshot bus latency | exactly 2 cycles | 2 (min and max) | R06 |
| Cells per channel (planned 16,000) | HB_COEFFS 7 to 11 | 16,074 synthesized, 17,142 placed, 17,815 final at HB_COEFFS 7 | R01, R03 |
| Cells at the top (planned 14,000) | | 11,374 synthesized, 17,853 placed, 20,337 final | R05, R06 |
| Partition outline | near-square, 58% | 677.76 x 680.40 um, 57.9% placed, **60.74% final** | R01, R06 (`targets-channel`) |
| Top outline | 1.6:1, 52% | 3364.32 x 2101.68 um (1.601:1), 52.5% placed, 53.07% final | R05, R06 (`targets-top`) |
| Plain channels between partitions | at most 25 um | 20.64 and 21.00 um | R06 (`targets-top`) |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +0.389 ns (slow), hold +0.108 ns (fast) | R03, rerun in R06 |
| Top sign-off, both modes, every corner | SIGNOFF PASS | **SIGNOFF FAIL: 24 checks passed; macros, drc, lvs, slack, clocks and electrical failed** | R06 |
| Setup, slow corner with OCV | met | partition +0.389 ns; top **-2.556 ns** (204 endpoints); flat **-2.556 ns** | R06 |
| Hold, slow and fast | met | partition +0.108 ns; top **-0.146 ns** at fast, -0.025 ns at slow; flat the same | R06 |
| Port registers from the register mean | within 300 ps | **0.365 ns** on the routed top (sign-off's bar with macros, 500 ps, passes); 0.078 ns slow and 0.223 ns fast after the clock tree | R06 |
| SRAM clock branch ahead of the register mean | at least 0.9 ns slow, 0.35 ns fast | 1.082 to 1.174 ns slow, 0.696 to 0.753 ns typical, 0.487 to 0.527 ns fast, inside the window | R06 (`sram-clock-offset`) |
| Static IR drop, 1.5% per level, 3% in all | per rail | partition 0.125% VDD, 0.108% VSS; top 0.126% VDD, 0.122% VSS; sums 0.251% and 0.229% | R06 |
| Global route overflow, router markers | 0 | 0 and 0 at both levels (after the ECO at the top) | R03, R06 |
| DRC, LVS, antennas | clean | partition clean; top **3 DRC errors** (M3.b at a partition edge), **23 LVS faults** at the partition edges, antennas clean | R06 |
| TopMetal2 spacing where wider than 5 um | 5 um | no TopMetal2 line wider than 5 um at either level (the top's straps are 4 um, 6 um apart) | R06 (`targets-*`) |
| Scan chains | shift intact | 2 partition chains (921, 922) and 12 top chains pass | R06 (`scan-sim`, `scan-sim-top`) |
| Coverage and mutants (top bench) | at least 90% | lines 100%, branches 98.97%; mutants 100%, control logic 95% | R06 |

## RTL freeze

The RTL is frozen at commit 3155dd0: no file under `rtl/` has changed since, and the full pass of runs R05 and
R06 needed no RTL change. Later RTL changes need a reason from a report, a review or a failing test.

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
- RTL at full size, frozen at 3155dd0; self-checking testbench of 12 runs with coverage and mutants in CI.
- The partition from RTL to GDS, signed off (SIGNOFF PASS), with its timing views written one corner a session
  at the sign-off's RC corners.
- The top from RTL to GDS: fences for the read engine, packer and register bridge, designed clock structure
  (SRAM branch, twelve register taps, partition taps, `cfg_clk` matched to the `clk` mean), designed reset
  trees, scan chains, diodes at the partition edges, routing on Metal2 to Metal5 with no overflow and no
  router marker, fill and GDS.
- The project's own checks, each seen to fail on a bad input (runs/R00): flat timing with both levels' SPEF,
  the SRAM clock window, scan shift at both levels, the four-state reset simulation, and the layout targets
  (utilization, outline, channels, pin sides, snapshot order, supply layers, TopMetal2 spacing, IR-drop sum);
  `make signoff` runs them all after both levels' sign-off.

Open (each with its figure in `signoff/pending`):

- Top setup at slow (-2.556 ns, 204 endpoints) and hold (-0.146 ns at fast on `s_axi_rready`, -0.025 ns at
  slow on a scan path): routed write-bus and register-port nets run far longer than their global routes, and
  a repair on the extracted wires stopped on `DRT-1010` in detailed routing.
- Top electrical limits: 159 slew and 63 capacitance misses on those nets, and two clock root buffers with a
  fanout of 16.
- Clock slew of 414 ps at typical on `u_cfg_reset_sync`.
- Four top scan ports (`scan_in[8]`, `scan_in[11]`, `scan_out[10]`, `scan_out[11]`) reach their flops with no
  port buffer, since the chains are stitched after the port buffers are placed.
- The macro abstracts: the top's database uses the SRAM and partition abstracts without obstructions (their
  shapes are top-level obstructions), which the macros check rejects.
- LVS at the partition edges: 23 top wires touch the partition's inner Metal3 in the 1 um band that the top's
  obstructions leave open for pin access.
- Partition utilization on the final layout (60.74% against 58%).
- The top's own LEF abstract and Liberty views for the hand-off are not written yet.
- DRC: 3 Metal3 spacing errors at the east edge of `u_channel0`, in the same 1 um band as the LVS faults.
- Density rules were not run.
- `make signoff` has not yet run from a clean checkout in one go: in run R06 its steps ran one at a time on
  this build.
- Port registers 0.365 ns from the register mean on the routed top, against the 300 ps of the plan.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, rumur (Debian package, for `make model`), a C compiler, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

`build/` holds every result; it may be a link to a cache folder. Stages redo their work only when the content
of their inputs changes (`scripts/stage`).

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, testbench with coverage and mutants, four-state simulation, partition flow to scan stitching with the floorplan check, early sign-off of both levels, the top's synthesis first building the routed partition's views (the test command that CI runs; about 12 minutes of steps on a clean clone of 2c5e9ac, all 8 passed) |
| `make signoff` | both levels from RTL to GDS, `signoff` on each, and the project's own checks below; the verdict lists every failed step |
| `make bench` | the testbench at both levels through `signoff` |
| `make model` | the Murphi models (outside CI) |
| `make model-check` | RTL against the reference model, cycle by cycle |
| `make channel-route` | the partition through routing, GDS and its timing views (one session a corner) |
| `make top-route` | the top through global and detailed routing, fill, GDS and the routed picture |
| `make flat-timing` | flat timing of both final netlists with each level's SPEF, `func` and `shift`, slow and fast |
| `make sram-clock-offset` | the SRAM clock branch against its window at slow, typical and fast |
| `make targets-channel`, `make targets-top` | utilization, outline, channels, pin sides, snapshot order, supply layers, TopMetal2 spacing, IR-drop sum |
| `make xstate`, `make scan-sim`, `make scan-sim-top` | four-state reset simulation; scan shift through the partition's and the top's chains |
| `make flat-timing-bad`, `make sram-clock-offset-bad`, `make targets-bad`, `make scan-sim-top-bad` | each own check on spoiled inputs, which must fail |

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
