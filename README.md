# Sandhill-RPK

Sandhill-RPK is the four-band record packer of a GNSS RF recorder chip, in IHP SG13G2 at 140 MHz. Four
identical band channels mix two 10-bit IF samples per cycle to baseband, decimate by two and requantize to 2 or
4 bits under an AGC. A bit-packing crossbar interleaves the enabled bands into 64-word records with a
timestamped header, and the records are striped over sixteen 256x64 SRAM banks behind a one-write, one-read bank
crossbar until a storage DMA drains them through a 64-bit valid/ready port. Configuration is AXI4-Lite, and a
neighbour's 81-bit snapshot bus passes through in exactly two cycles. The channel is hardened once as the
partition `rpk_channel` and placed four times in the top level `rpk_top`.

![rpk_top as placed: partition cluster in the west, corridor, memory field, read engine in the east](doc/images/rpk_top_placed.png)

The block is **not signed off**. The partition passes its own sign-off; the top has been taken through
placement, scan stitching and its clock tree, judged at global route. Each figure below names the commit or run record it comes from.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample throughput | at least 4.48 Gb/s | 4.48004 Gb/s (`FIGURE sample_gbps`) | testbench `workload`, 30f68c7 |
| Read latency, ready to data | at most 7 cycles | 1 cycle (`FIGURE read_latency`); fetch pipeline 5 cycles by design | testbench `read_latency`, 30f68c7 |
| Band latency spread, ADC to bank write | 0 | 0 (`FIGURE band_latency_spread`), three and four bands | testbench `band_latency`, 30f68c7 |
| Snapshot bus latency | exactly 2 cycles | 2 (min and max) | testbench `snapshot`, `resets`, 30f68c7 |
| Cells per channel (planned 16,000) | HB_COEFFS 7 to 11 | 16,074 synthesized, 17,142 placed at HB_COEFFS 7 | runs/R01 |
| Cells at the top (planned 14,000) | | 11,382 synthesized, 17,837 placed | runs/R02 |
| Partition outline | near-square, 58% | 677.76 x 680.40 um die, 57.9% | runs/R01 |
| Top outline | 1.6:1, 52% | 3364.32 x 2101.68 um (1.601:1), 52.5% | runs/R02 |
| Plain channels between partitions | at most 25 um | 20.64 and 21.00 um | runs/R02 |
| Setup, slow corner with OCV, placed | within 5% of the period (-0.36 ns) | channel +0.314 ns, top -0.14 ns (TNS -0.37 ns) with the placed partition's views | runs/R01, R02 |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed: setup +0.389 ns (slow), hold +0.108 ns (fast), DRC 0, LVS 0, antenna 0 | runs/R03, commit 4177a16 |
| Static IR drop, partition share | at most 1.5% per rail | 0.125% VDD, 0.108% VSS | runs/R03, commit 4177a16 |
| Top setup and hold after the clock tree, placement parasitics | met | setup -0.457 ns (TNS -2.44 ns) at slow, hold -0.139 ns at fast | runs/R04, commit 4bfaf46 |
| SRAM clock branch ahead of the register mean | at least 0.9 ns slow, 0.35 ns fast | 1.064 to 1.083 ns slow, 0.631 to 0.649 ns fast | runs/R04 |
| Port registers from the register mean | within 300 ps | record port 0.72 ns | runs/R04 |
| Top global route | no overflow | 1,010 (estimate after the tree) | runs/R04 |
| Top: routing, DRC, LVS, IR drop, flat timing | clean, 1.5% share | not yet run | |

## Closed and open

Closed:

- Specification, interface description and design review table (`doc/`), with the protocol decisions forced
  by the Murphi models.
- Murphi models of the record buffer, bank crossbar and read engine (`make model`, both clean; 11 of 11
  mutated models caught).
- Bit-exact reference model (`model/`) agreeing with the RTL cycle by cycle (`make model-check`).
- Full RTL at full size: four channels, sixteen SRAMs, every unit.
- Self-checking testbench, 12 runs, passing `signoff run --only lock,design,bench` at both levels; mutants
  30 of 30 and 19 of 20 in control logic, line coverage 100% and branch coverage 99.0% of the RTL (bench of commit 3155dd0;
  both run in CI).
- Four-state reset simulation (`make xstate`) and scan shift simulation of the partition (`make scan-sim`).
- Constraints for both modes and levels, partition budgets, floorplans, power grids, scan replacement and
  placement at both levels.
- The partition from RTL to GDS: two scan chains, clock tree with its clock gates, routing on Metal1 to
  Metal4, fill, GDS, per-corner views, and a full `signoff` run that passes.

Open:

- Top: global route overflow of 1,010 after the clock tree, mostly write-data and bank-address nets that
  repair buffers across the west SRAM column; setup -0.457 ns on the read engine's `rec_data`; hold -0.139 ns
  on `snap_in`; the record-port registers 0.72 ns from the register mean; a designed reset tree; routing.
- The project's own sign-off scripts still to write: flat timing across both levels, the SRAM clock offset
  bounds on the routed top, TopMetal2 spacing, IR-drop shares and the other targets that `signoff` does not
  measure, and `make signoff`.
- Hold at the top, which waits for its clock tree.
- Full sign-off runs, flat timing across both levels, coverage and RTL freeze.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, rumur (Debian package, for `make model`), a C compiler, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

`build/` holds every result; it may be a link to a cache folder. Stages redo their work only when the content
of their inputs changes (`scripts/stage`).

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, testbench with coverage and mutants, four-state simulation, partition flow to scan stitching with the floorplan check, early sign-off of both levels, the top's synthesis first building the routed partition's views (the test command that CI runs; 13 min 48 s on a clean clone of 4bfaf46) |
| `make bench` | the testbench at both levels through `signoff` |
| `make model` | the Murphi models (outside CI) |
| `make model-check` | RTL against the reference model, cycle by cycle |
| `make channel-place`, `make channel-views` | the partition through placement, and its timing views |
| `make channel-route` | the partition through routing, GDS and views from the routed database |
| `make top-place` | the top through placement |
| `make xstate`, `make scan-sim` | the four-state and scan shift simulations |

## Documents

- `doc/spec.rst`: the specification, with clocking, arithmetic, records, buffer and verification plan.
- `doc/interface.rst`: ports, registers and the outcome of requests that meet.
- `doc/design_review.rst`: review findings with fix and covering test.
- `doc/models.rst`: what the protocol models check and leave out.
- `doc/partition.rst`, `doc/floorplan.rst`: the two floorplans, budgets and power grids.
- `doc/integration.rst`: what the parent must provide: clock alignment, resets, budgets, pin order, scan.
- `runs/`: the table of runs and a record of each run that decided something.
