# Naryn-CORR

Naryn-CORR is the strobe-correlator channel bank of a multi-frequency geodetic
GNSS receiver, built in ASAP7 for a 1.0 GHz core clock. Four band partitions
(`corr_band`, hardened once and placed four times, 48 channels each) take
4-bit I/Q samples at 125 MS/s and return early, prompt, late, auxiliary and
chip-edge strobe correlations. The top (`naryn_corr`) holds the AXI4-Lite
host interface, the memory-code tables, the dump stream with its
discriminators and the measurement-epoch history. The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst, and what
chip integration must provide and may rely on in doc/integration.rst.

<img src="runs/img/route-4_corr_band.png" width="240" alt="Routed corr_band">

*Routed `corr_band` (run route-4): the channel-state and accumulator macros on
the west edge, the two sample banks on the south edge, the lanes in the
middle. The routed top is in runs/top-5.rst.*

**Status: Release 1.0, from commit c71d125. Both levels give SIGNOFF PASS
with `--release`.** One `make signoff` from a clean clone of that commit,
with an empty HOME, rebuilt both levels from the RTL to GDS, ECOs included,
ran the sign-off command at each level with `--release`, and ran the
project's own checks, all of which passed (run release-1.0, recorded in
runs/release-1.0.rst). `make handoff` in the same clone then built every
hand-off view, and each read-back passed. The partition is run route-4 and
the top run top-5;
every figure below comes from that run unless the table names another.
The open-item list `tb/pending` is empty. The RTL is frozen from commit 55859f7,
and the bench is held equal to its locked copy.

## Targets and results

"Sign-off" marks the sign-off command's figure, "flat" the project's flat
timing or clock script on both levels' sign-off netlists and parasitics, and
"own" one of the project's checks on a level's layout. The earlier figures
are those of runs route-3 and top-4 (commits 142c1aa and 0927a8e).

| Target | Limit | Release 1.0 | Earlier |
|---|---|---|---|
| Setup at SS, corr_band, both modes | slack >= 0 | +47.6 ps func, +376.3 ps shift (sign-off) | +43.7, +354.3 ps |
| Hold at FF, corr_band, both modes | slack >= 0 | +19.2 ps (sign-off) | +13.2 ps |
| Setup at SS, naryn_corr, both modes | slack >= 0 | +79.2 ps func, +631.2 ps shift (sign-off) | +89.5, +520.5 ps |
| Hold at FF, naryn_corr, both modes | slack >= 0 | +18.7 ps (sign-off) | +18.0 ps |
| Flat timing across the levels | slack >= 0 | setup +47.6 ps func SS; hold +18.7 ps func FF, +19.2 ps shift FF (flat) | +43.7; +15.1, +18.5 ps |
| Block busy cycles | at most 6,528 | 6,528 (sign-off bench) | 6,528 |
| Switch cycles | at most 8 | 8 (sign-off bench) | 8 |
| Die area, corr_band | at most 16,340 um2 | 16,337 um2, 121.0 x 135.0 um (sign-off) | the same |
| Die area, naryn_corr | at most 121,800 um2 | 121,787 um2, 794.1 x 153.4 um (sign-off) | the same |
| Cells, corr_band | 48,000 planned (72,000 synthesized) | 23,467 synthesized, 29,244 routed | 23,467, 29,247 |
| Cells, naryn_corr own logic | 28,000 planned (42,000 synthesized) | 29,431 synthesized, 46,643 routed | 29,431, 54,515 |
| Partition utilization | 54% | 52.1% (own) | 52.5% |
| SLVT share | at most 35% of cells | 5.4% corr_band, 4.1% naryn_corr (own) | 6.0%, 8.3% |
| Hold-buffer area | under 10% of cell area | 5.2% corr_band, 8.8% naryn_corr (own) | 6.0%, 9.3% |
| clk_core insertion / skew | 600 ps / 100 ps outside groups | 449.1 ps / 51.3 ps (flat) | 458.6 / 75.2 ps |
| clk_smp insertion / skew | 600 ps / 100 ps | 177.6 ps / 20.8 ps (flat) | 176.7 / 19.9 ps |
| clk_cfg insertion / skew | 350 ps / 80 ps | 286.7 ps / 5.4 ps (flat) | 315.4 / 3.0 ps |
| Scheduled offsets, partition | within 150 ps, landing within 20 ps | bank_read +56.6 (+60), state_macro -74.1 (-80), code_window -42.8 (-50) in each of the four (flat) | +43.8, -95.7, -42.6 |
| Scheduled offsets, top | within 150 ps, landing within 20 ps | table_read -65.8 (-80), cfg_boundary -101.1 (-100) (flat) | -72.2, -91.2 |
| Static IR drop | 0.5% partition, 1.5% top | 0.29% partition, 0.57% top (sign-off) | 0.31%, 0.47% |
| DRC, LVS | no error beyond a stock block's | clean at both levels (sign-off) | clean |
| Coverage | 90% of lines and branches | 98.4% and 97.5% (top bench, sign-off) | 98.2%, 97.3% |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 (sign-off) | 26 of 30, 17 of 20 |

## What is closed and what is open

Closed: the specification with its block timing, field layouts, strobe
definition and reset rules; the design review (doc/design_review.rst); the
reference model and its generated cases; the RTL of both levels at
LANES = 8, frozen; the top-level bench, whose twelve runs pass with coverage
and mutants above their bars and check every history entry that a run
writes; constraints for the `func` and `shift` modes and the skew schedule
with its reasons; both levels through clock tree, routing, an ECO on the
routed layout and GDS with SIGNOFF PASS under the release bars; the
hand-off views of both levels, each read back by its consumer (`make
handoff`); the chip-integration notes; the project's own checks on the
routed layouts (flat timing, clocks on flat timing, scan shift through every
chain, utilization, SLVT share, hold-buffer area, four-state reset check).

Open, with nothing listed in tb/pending:

- Mutants 9, 16 and 29 of the top's draw survive. runs/bench-3.rst gives for
  each why no test at the ports can see it; none is proved equivalent. The
  partition's own draw leaves 6, 15 and 19 of 30 (27 caught, above the bar).
- `table_read` lands at -65.8 ps against -80 (flat), within the
  specification's 20 ps but not within 10 ps. The partition's groups land
  within 8 ps.
- The top's hold-buffer area is 8.8%. The buffers sit on scan hops between
  flops of equal clock latency, and the 18 ps of fast-corner hold that the
  top keeps sets their number (runs/top-5.rst).
- Figures on paths into the memories rest on their typical-only views and
  are estimates.
- Test patterns are not delivered; scan is checked by shifting through every
  chain.

CI (`.ci/run`) passed 14 of 14 steps in 1,043 s on a clean clone of commit
c9e7466 with an empty HOME, beside the hand-off run; the later commits
change documents and records only.

## Building

| Command | Result |
|---|---|
| `make model` | reference model self-checks and regenerated test cases |
| `make synth-LEVEL`, `make place-LEVEL` | netlist and placed database, LEVEL = corr_band or naryn_corr |
| `make cts-LEVEL grt-LEVEL route-LEVEL` | clock tree, global and detailed routing, ECO, GDS |
| `make eco-LEVEL` | the ECO on the routed database and what follows it |
| `make views-corr_band`, `make views-naryn_corr` | the LEF and Liberty views of a routed level |
| `make equiv-corr_band` | equivalence of the placed partition with the RTL |
| `make scan-corr_band`, `make scan-naryn_corr`, `make xcheck` | scan shift through every chain of the partition or of the top; four-state reset check |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks (`SIGNOFF_RELEASE=1` adds `--release`) |
| `make handoff` | the hand-off in build/handoff, each view read back (see below) |
| `bash .ci/run` | the CI checks |

`build/` may be a link to a cache folder; the flow creates what it needs.

## Hand-off

`make handoff` (after `make signoff`) writes build/handoff with a manifest
(`MANIFEST.rst`) that names each file's level, mode or corner, source, run
and commit, and the verdict of its read-back:

| View | corr_band | naryn_corr |
|---|---|---|
| GDS | own cells | with the four partitions merged in |
| Netlist of the routed layout | yes | yes |
| SPEF at SS and FF (sign-off's extraction) | yes | yes |
| SDC for `func` and `shift`, stand-alone with every exception's reason | yes | yes |
| LEF | yes | yes |
| Liberty at SS, TT and FF, without input drivers | yes | yes, `func` mode |
| Skew schedule (constraints/skew_schedule.tcl) and hold-buffer area | yes | yes |

The read-backs compare the LEF's outline and pins with the GDS, the
Liberty's port timing with the routed netlist and SPEF (10 ps), and the SDC's
worst slack with sign-off's (5 ps). The skew schedule and the hold-buffer
figures have no reader and are listed as such.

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
| flow/ | floorplan, power grid, pins, scan, clock tree, routing, ECO and view scripts |
| tools/ | everything that names the team's tools |
| signoff/, designs/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks and `make signoff` |
| doc/ | specification, interface, chip-integration notes and design review |
| runs/ | run table and records |
