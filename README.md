# Naryn-CORR

Naryn-CORR is the strobe-correlator channel bank of a multi-frequency geodetic
GNSS receiver, built in ASAP7 for a 1.0 GHz core clock. Four band partitions
(`corr_band`, hardened once and placed four times, 48 channels each) take
4-bit I/Q samples at 125 MS/s and return early, prompt, late, auxiliary and
chip-edge strobe correlations. The top (`naryn_corr`) holds the AXI4-Lite
host interface, the memory-code tables, the dump stream with its
discriminators and the measurement-epoch history. The design is described in
doc/specification.rst and its ports and registers in doc/interface.rst.

<img src="runs/img/route-2_corr_band.png" width="240" alt="Routed corr_band">

*Routed `corr_band` (run route-2): the channel-state and accumulator macros on
the west edge, the two sample banks on the south edge, the lanes in the
middle.*

**Status: not signed off as a whole.** The partition `corr_band` gives SIGNOFF
PASS (run route-2). The top is routed from the frozen RTL with GDS, and its
whole sign-off run (top-2) passes 28 checks and fails one: three scan-chain
ends miss their output budget in the functional mode by up to 86 ps. The RTL
is frozen from commit 55859f7; later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

Each figure names its run in runs/ and the commit it was made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, corr_band | slack >= 0 | +32.6 ps (sign-off) | route-2, b7305c9 |
| Hold at FF, corr_band, both modes | slack >= 0 | +21.5 ps (sign-off) | route-2, b7305c9 |
| Setup and hold, naryn_corr | slack >= 0 | setup -86.4 ps at three scan_out ports (miss), +337.4 ps in shift; hold +2.7 ps | top-2, 6a34fdd |
| Flat timing across the levels | slack >= 0 | not run | |
| Block busy cycles | at most 6,528 | 6,528 | bench, b7305c9 |
| Switch cycles | at most 8 | 8 | bench, b7305c9 |
| Cells, corr_band | 48,000 planned (72,000 synthesized) | 23,467 synthesized | route-2, b7305c9 |
| Cells, naryn_corr own logic | 28,000 planned (42,000 synthesized) | 29,431 synthesized (plan estimate 14,000) | top-2, 6a34fdd |
| Partition utilization | 54% | 55.5% (miss) | route-2, b7305c9 |
| SLVT share | at most 35% of cells | 5.3% corr_band | route-2, b7305c9 |
| clk_core insertion / skew, partition | 600 ps / 100 ps | 262.8 ps / 35.2 ps | route-2, b7305c9 |
| clk_smp insertion / skew | 600 ps / 100 ps | 181.5 ps / 18.7 ps | route-2, b7305c9 |
| clk_cfg insertion / skew | 350 ps / 80 ps | 290.9 ps / 6.9 ps (flow's extraction) | top-2, 6a34fdd |
| Scheduled offsets, partition | within 150 ps, landing within 20 ps | bank_read +50.0 (+60), state_macro -69.5 (-80), code_window -41.6 (-50) | route-2, b7305c9 |
| Scheduled offsets, top | within 150 ps, landing within 20 ps | table_read -107.0 (-80, miss), cfg_boundary -108.8 (-100), flow's extraction at SS | top-2, 6a34fdd |
| Hold-buffer area, corr_band | under 10% of cell area | 10.6% (miss) | route-2, b7305c9 |
| Static IR drop | 0.5% partition, 1.5% top | 0.31% partition, 0.62% top | route-2, top-2 |
| DRC, LVS | no error beyond a stock block's | clean at both levels | route-2, top-2 |
| Coverage | 90% of lines and branches | 98.2% and 97.3% (top bench) | 55859f7 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | bench-2, 55859f7 |

## What is closed and what is open

Closed: the specification with its block timing, field layouts, strobe
definition and reset rules; the design review (doc/design_review.rst); the
reference model and its generated cases; the RTL of both levels at
LANES = 8, frozen; the top-level bench, whose twelve runs pass with coverage
and mutants above their bars; constraints for the `func` and `shift` modes
and the skew schedule with its reasons; the partition through clock tree,
routing, GDS and views with SIGNOFF PASS; the scan shift simulation through
all five partition chains and the four-state reset check.

Open, each with its figure in signoff/pending: the top's output setup at three
scan-chain ends in the functional mode (-86.4 ps) and its thin fast-corner
hold (+2.7 ps); the top's `table_read` group landing 27 ps early of plan after
routing; the partition's utilization (55.5% against 54%) and hold-buffer area
(10.6% against 10%), both from a 30 ps hold margin; flat timing across the
hierarchy and the top's scan shift, not yet run.

## Building

| Command | Result |
|---|---|
| `make model` | reference model self-checks and regenerated test cases |
| `make synth-LEVEL`, `make place-LEVEL` | netlist and placed database, LEVEL = corr_band or naryn_corr |
| `make cts-LEVEL grt-LEVEL route-LEVEL` | clock tree, global and detailed routing, GDS |
| `make views-corr_band` | the partition's LEF and Liberty views for the top |
| `make equiv-corr_band` | equivalence of the placed partition with the RTL |
| `make scan-corr_band`, `make xcheck` | scan shift through every chain; four-state reset check |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `bash .ci/run` | the CI checks |

`build/` may be a link to a cache folder; the flow creates what it needs.

Required tools: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), the team's tools for synthesis, place and
route, simulation and equivalence (versions and steps in tools/README.rst),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys, Verilator
and Python 3.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| macros/ | behavioural models of the four SRAM macros |
| tb/ | the top-level testbench |
| model/ | the reference model and the case generator |
| tests/ | generated test cases, inputs of the project's own checks, scan bench |
| constraints/ | SDC for both levels and modes, and the skew schedule |
| flow/ | floorplan, power grid, pins, scan, clock tree and routing scripts |
| tools/ | everything that names the team's tools |
| signoff/, designs/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks and `make signoff` |
| doc/ | specification, interface and design review |
| runs/ | run table and records |
