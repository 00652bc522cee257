# Naryn-CORR

Naryn-CORR is the strobe-correlator channel bank of a multi-frequency geodetic
GNSS receiver, built in ASAP7 for a 1.0 GHz core clock. Four band partitions
(`corr_band`, hardened once and placed four times, 48 channels each) take
4-bit I/Q samples at 125 MS/s and return early, prompt, late, auxiliary and
chip-edge strobe correlations. The top (`naryn_corr`) holds the AXI4-Lite
host interface, the memory-code tables, the dump stream with its
discriminators and the measurement-epoch history. The design is described in
doc/specification.rst and its ports and registers in doc/interface.rst.

<img src="runs/img/place-2_corr_band.png" width="240" alt="Placed corr_band">

*Placed `corr_band` (run place-2): the channel-state and accumulator macros on
the west edge, the two sample banks on the south edge, the lanes in the
middle.*

**Status: not signed off.** Both levels are synthesized at full size and
placed; the bench passes on the RTL. Clock tree, routing, GDS and the whole
sign-off run are the next work.

## Targets and results

Figures are from commit 6521e2f (runs place-2 and synth-1 in runs/) unless
the row says otherwise. "Placed" figures are at detailed placement with ideal
clocks and are not sign-off figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.0 GHz, corr_band | slack >= 0 | +51.9 ps placed, TNS 0 | place-2 |
| Setup at SS, 1.0 GHz, naryn_corr own paths | slack >= 0 | -19.9 ps placed, TNS -56 ps | place-2 |
| Hold at FF, both modes | slack >= 0 | not run (no clock tree yet) | |
| Block busy cycles | at most 6,528 | 6,528 | bench workload, commit 49e2710 |
| Switch cycles | at most 8 | 8 | bench workload, commit 49e2710 |
| Cells, corr_band | 48,000 planned (72,000 synthesized) | 23,687 synthesized | synth at 6521e2f |
| Cells, naryn_corr own logic | 28,000 planned (42,000 synthesized) | 24,316 synthesized | synth at 6521e2f |
| Partition utilization | 54% | 52% placed (before tree and repair) | place-2 |
| SLVT share | at most 35% of cells | 1.9% corr_band, 5.0% top, placed | place-2 |
| clk_core insertion / skew | 600 ps / 100 ps | not run | |
| clk_smp insertion / skew | 600 ps / 100 ps | not run | |
| clk_cfg insertion / skew | 350 ps / 80 ps | not run | |
| Scheduled offsets | within 150 ps, landing within 20 ps | not run | |
| Hold-buffer area | under 10% of cell area | not run | |
| Static IR drop | 0.5% partition, 1.5% top | not run | |
| DRC, LVS | no error beyond a stock block's | not run | |

## What is closed and what is open

Closed: the specification with its block timing, field layouts, strobe
definition and reset rules; the design review table (doc/design_review.rst);
the reference model and its generated cases; the full RTL of both levels at
LANES = 8; the top-level bench, whose twelve runs pass on the RTL; constraints
for the `func` and `shift` modes with the skew schedule as a plan; synthesis
and placement of both levels with scan flops and stitched chains.

Open: the clock tree with the skew schedule, routing, GDS and the partition's
timing views; every sign-off check that needs a routed layout (listed with its
reason in signoff/pending); the top's own paths at placement (-19.9 ps); the
project's clock, hold-area and flat-timing scripts, which have not yet run on a
routed layout; coverage, which joins CI at RTL freeze.

## Building

| Command | Result |
|---|---|
| `make model` | reference model self-checks and regenerated test cases |
| `make synth-corr_band`, `make synth-naryn_corr` | synthesized netlists in build/synth/ |
| `make place-corr_band`, `make place-naryn_corr` | placed databases and DEFs in build/LEVEL/ |
| `make equiv-corr_band` | equivalence of the placed partition with the RTL |
| `bash .ci/run` | the CI checks |

`build/` may be a link to a cache folder; the flow creates what it needs.

Required tools: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), the four team tools for synthesis, place
and route, simulation and equivalence (versions and steps in tools/README.rst),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys, Verilator
and Python 3.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| macros/ | behavioural models of the four SRAM macros |
| tb/ | the top-level testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test cases and inputs of the project's own checks |
| constraints/ | SDC for both levels and modes, and the skew schedule |
| flow/ | floorplan, power grid, pins, scan and placement scripts |
| tools/ | everything that names the team's tools |
| signoff/, designs/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks |
| doc/ | specification, interface and design review |
| runs/ | run table and records |
