# Naryn-CORR

Naryn-CORR is the strobe-correlator channel bank of a multi-frequency geodetic
GNSS receiver, built in ASAP7 for a 1.0 GHz core clock. Four band partitions
(`corr_band`, hardened once and placed four times, 48 channels each) take
4-bit I/Q samples at 125 MS/s and return early, prompt, late, auxiliary and
chip-edge strobe correlations. The top (`naryn_corr`) holds the AXI4-Lite
host interface, the memory-code tables, the dump stream with its
discriminators and the measurement-epoch history. The design is described in
doc/specification.rst and its ports and registers in doc/interface.rst.

<img src="runs/img/route-3_corr_band.png" width="240" alt="Routed corr_band">

*Routed `corr_band` (run route-3): the channel-state and accumulator macros on
the west edge, the two sample banks on the south edge, the lanes in the
middle. The routed top is in runs/top-4.rst.*

**Status: both levels give SIGNOFF PASS.** The partition `corr_band` passed in
run route-3 (layout of commit 142c1aa) and the top `naryn_corr` in run top-4
(layout of commit 0927a8e), each in one whole sign-off run in both modes at
SS and FF. The project's own checks pass on those layouts: flat timing across
the hierarchy, clocks and skew groups on flat timing, scan shift through all
23 chains, utilization, SLVT share and hold-buffer area. `signoff/pending` is
empty. The RTL is frozen from commit 55859f7; later RTL changes need a reason
from a report, a review or a failing test. Figures below are from those runs;
the README text is from commit 8a6182f and later.

## Targets and results

Each figure names its run in runs/ and the commit its layout was built from.
"Sign-off" marks the sign-off command's figure, "flat" the project's flat
timing or clock script on both levels' sign-off netlists and parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, corr_band, both modes | slack >= 0 | +43.7 ps func, +354.3 ps shift (sign-off) | route-3, 142c1aa |
| Hold at FF, corr_band, both modes | slack >= 0 | +13.2 ps (sign-off) | route-3, 142c1aa |
| Setup at SS, naryn_corr, both modes | slack >= 0 | +89.5 ps func, +520.5 ps shift (sign-off) | top-4, 0927a8e |
| Hold at FF, naryn_corr, both modes | slack >= 0 | +18.0 ps (sign-off) | top-4, 0927a8e |
| Flat timing across the levels | slack >= 0 | setup +43.7 ps func SS; hold +15.1 ps func FF, +18.5 ps shift FF (flat) | top-4 with route-3 |
| Block busy cycles | at most 6,528 | 6,528 | bench in top-4's sign-off |
| Switch cycles | at most 8 | 8 | bench in top-4's sign-off |
| Cells, corr_band | 48,000 planned (72,000 synthesized) | 23,467 synthesized | route-3, 142c1aa |
| Cells, naryn_corr own logic | 28,000 planned (42,000 synthesized) | 29,431 synthesized (plan estimate 14,000) | top-4, 0927a8e |
| Partition utilization | 54% | 52.5% | route-3, 142c1aa |
| SLVT share | at most 35% of cells | 6.0% corr_band, 8.3% naryn_corr | route-3, top-4 |
| clk_core insertion / skew | 600 ps / 100 ps outside groups | 458.6 ps / 75.2 ps (flat) | top-4 with route-3 |
| clk_smp insertion / skew | 600 ps / 100 ps | 176.7 ps / 19.9 ps (flat) | top-4 with route-3 |
| clk_cfg insertion / skew | 350 ps / 80 ps | 315.4 ps / 3.0 ps (flat) | top-4 with route-3 |
| Scheduled offsets, partition | within 150 ps, landing within 20 ps | bank_read +43.8 (+60), state_macro -95.7 (-80), code_window -42.6 (-50) in each of the four (flat) | top-4 with route-3 |
| Scheduled offsets, top | within 150 ps, landing within 20 ps | table_read -72.2 (-80), cfg_boundary -91.2 (-100) (flat) | top-4 with route-3 |
| Hold-buffer area | under 10% of cell area | 6.0% corr_band, 9.3% naryn_corr | route-3, top-4 |
| Static IR drop | 0.5% partition, 1.5% top | 0.31% partition, 0.47% top (sign-off) | route-3, top-4 |
| DRC, LVS | no error beyond a stock block's | clean at both levels (sign-off) | route-3, top-4 |
| Coverage | 90% of lines and branches | 98.2% and 97.3% (top bench, sign-off) | top-4, 0927a8e |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (sign-off) | top-4, 0927a8e |

Die outline: the partition is 121.0 x 135.0 um and the top 794.1 x 153.4 um
(121,787 um2, 5.2:1), derived in the specification's floorplan section.

## What is closed and what is open

Closed: the specification with its block timing, field layouts, strobe
definition and reset rules; the design review (doc/design_review.rst); the
reference model and its generated cases; the RTL of both levels at
LANES = 8, frozen; the top-level bench, whose twelve runs pass with coverage
and mutants above their bars; constraints for the `func` and `shift` modes
and the skew schedule with its reasons; both levels through clock tree,
routing and GDS with SIGNOFF PASS; the partition's views; the project's own
checks on the routed layouts (flat timing, clocks on flat timing, scan shift
through every chain, utilization, SLVT share, hold-buffer area, four-state
reset check); `make handoff` for the hand-off views.

Open: nothing is listed in signoff/pending. Some margins are thin and are
stated in runs/route-3.rst and runs/top-4.rst: the partition's fast-corner
hold (+13.2 ps), the top's hold-buffer area (9.3% against under 10%), two
partition groups landing 16 ps from plan, and the hub's registers clocked
about 30 ps after the partitions' in flat timing (75 ps of the 100 ps skew
budget). Mutants 9, 16, 29 and 30 survive (runs/bench-2.rst).

`make signoff` was run once from a clean clone of commit 8a6182f with an
empty HOME. It rebuilt both layouts byte-identical to runs route-3 and top-4
(same DEF files), and both sign-off runs gave SIGNOFF PASS. Flat timing, the
scan shift of both levels, the four-state check and the partition's own
checks passed. The top's SLVT and hold-area checks failed there because the
script did not give them the partition's LEF; with it (fixed since) they pass
on the same layout. The flat clock check was added to `make signoff`
afterwards and passed by hand on that clone's results. The whole run took
2 h 23 min here, beside a CI run.

## Building

| Command | Result |
|---|---|
| `make model` | reference model self-checks and regenerated test cases |
| `make synth-LEVEL`, `make place-LEVEL` | netlist and placed database, LEVEL = corr_band or naryn_corr |
| `make cts-LEVEL grt-LEVEL route-LEVEL` | clock tree, global and detailed routing, GDS |
| `make views-corr_band` | the partition's LEF and Liberty views for the top |
| `make equiv-corr_band` | equivalence of the placed partition with the RTL |
| `make scan-corr_band`, `make scan-naryn_corr`, `make xcheck` | scan shift through every chain of the partition or of the top; four-state reset check |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | GDS, netlist, SPEF and SDC by mode for both levels, the partition's LEF and Liberty, the skew schedule and hold-buffer area, in build/handoff |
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
