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

<img src="runs/img/route-5_corr_band.png" width="240" alt="Routed corr_band">

*Routed `corr_band` (run route-5): the channel-state and accumulator macros on
the west edge, the two sample banks on the south edge, the lanes in the
middle. The routed top is in runs/top-6.rst.*

**Status: Release 1.1, from commit 5c91f0e. Both levels give SIGNOFF PASS
with `--release`.** Release 1.1 recovers power and area on
release 1.0 (commit c71d125) from the same frozen RTL: hold buffers repaired
to margins measured against sign-off, smaller clock-tree buffers, spare
cells at both levels and a partition outline at the specification's 54%.
One `make signoff` from a clean clone of commit 5c91f0e, with an empty HOME,
rebuilt both levels from the RTL to GDS, ECOs included (runs route-5 and
top-6). Its sign-off steps stopped at once, because a run cannot both write
and compare the record, so the sign-off command then ran at each level with
`--record` in runs of their own, and the project's checks that need those
runs were repeated by hand. A `--release` run at each level on the same
build then compared its figures with that record and passed. Every step
passed (runs/release-1.1.rst). Every
figure below comes from that build unless the table names another. The
open-item list `tb/pending` is empty. The RTL is frozen from commit 55859f7,
and the bench is held equal to its locked copy.

## Targets and results

"Sign-off" marks the sign-off command's figure, "flat" the project's flat
timing or clock script on both levels' sign-off netlists and parasitics, and
"own" one of the project's checks on a level's layout. Release 1.0 is runs
route-4 and top-5 (commit c71d125).

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Setup at SS, corr_band, both modes | slack >= 0 | +31.1 ps func, +361.3 ps shift (sign-off) | +47.6, +376.3 ps |
| Hold at FF, corr_band, both modes | slack >= 0 | +5.2 ps (sign-off) | +19.2 ps |
| Setup at SS, naryn_corr, both modes | slack >= 0 | +68.4 ps func, +701.2 ps shift (sign-off) | +79.2, +631.2 ps |
| Hold at FF, naryn_corr, both modes | slack >= 0 | +4.3 ps (sign-off) | +18.7 ps |
| Flat timing across the levels | slack >= 0 | setup +31.1 ps func SS; hold +4.3 ps func FF, +5.2 ps shift FF (flat) | +47.6; +18.7, +19.2 ps |
| Block busy cycles | at most 6,528 | 6,528 (sign-off bench) | 6,528 |
| Switch cycles | at most 8 | 8 (sign-off bench) | 8 |
| Die area, corr_band | at most 16,340 um2 | 15,500 um2, 117.9 x 131.5 um (sign-off) | 16,337 um2 |
| Die area, naryn_corr | at most 121,800 um2 | 117,122 um2, 781.6 x 149.9 um (sign-off) | 121,787 um2 |
| Cells, corr_band | 48,000 planned (72,000 synthesized) | 23,467 synthesized, 27,383 routed | 23,467, 29,244 |
| Cells, naryn_corr own logic | 28,000 planned (42,000 synthesized) | 29,431 synthesized, 39,085 routed | 29,431, 46,643 |
| Partition utilization | 54% | 53.8% (own) | 52.1% |
| SLVT share | at most 35% of cells | 6.2% corr_band, 5.2% naryn_corr (own) | 5.4%, 4.1% |
| Hold-buffer area | under 10% of cell area | 0.72% corr_band (30.9 um2), 1.54% naryn_corr (101.1 um2) (own) | 5.2% (232.5 um2), 8.8% (634.5 um2) |
| Spare cells | none in the specification; own check 1.5% to 3% of cell area, every register within 22 um | 2.01% corr_band, 13.5 um; 2.13% naryn_corr, 18.6 um (own) | none |
| Workload power, TT | none | 24.40 mW corr_band, 132.52 mW naryn_corr (sign-off) | 24.33, 132.61 mW |
| clk_core insertion / skew | 600 ps / 100 ps outside groups | 468.4 ps / 56.2 ps (flat) | 449.1 / 51.3 ps |
| clk_smp insertion / skew | 600 ps / 100 ps | 192.9 ps / 22.3 ps (flat) | 177.6 / 20.8 ps |
| clk_cfg insertion / skew | 350 ps / 80 ps | 300.1 ps / 3.9 ps (flat) | 286.7 / 5.4 ps |
| Scheduled offsets, partition | within 150 ps, landing within 20 ps | bank_read +52.3 (+60), state_macro -75.7 (-80), code_window -50.9 (-50) in each of the four (flat) | +56.6, -74.1, -42.8 |
| Scheduled offsets, top | within 150 ps, landing within 20 ps | table_read -77.3 (-80), cfg_boundary -98.9 (-100) (flat) | -65.8, -101.1 |
| Static IR drop | 0.5% partition, 1.5% top | 0.25% partition, 0.48% top (sign-off) | 0.29%, 0.57% |
| DRC, LVS | no error beyond a stock block's | clean at both levels (sign-off) | clean |
| Coverage | 90% of lines and branches | 98.4% and 97.5% (top bench, sign-off) | the same |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 (sign-off) | the same |

## What is closed and what is open

Closed: the specification with its block timing, field layouts, strobe
definition and reset rules; the design review (doc/design_review.rst); the
reference model and its generated cases; the RTL of both levels at
LANES = 8, frozen; the top-level bench, whose twelve runs pass with coverage
and mutants above their bars and check every history entry that a run
writes; constraints for the `func` and `shift` modes and the skew schedule
with its reasons; both levels through clock tree, routing, an ECO on the
routed layout and GDS with SIGNOFF PASS; the chip-integration notes; the
project's own checks on the routed layouts (flat timing, clocks on flat
timing, scan shift through every chain, utilization, SLVT share,
hold-buffer area, spare cells, four-state reset check).

Closed in release 1.1 (runs power-1, eco-1, route-5, top-6, power-2,
release-1.1):

- The workload power of release 1.0 broken down by line at both levels,
  with clock gating and memory enables (runs/power-1.rst), and release 1.1
  against it (runs/power-2.rst).
- The ECO's repair margins set per class of path from the measured gap
  between its timing and sign-off's (runs/eco-1.rst), hold repaired in the
  ECO alone, scan chains that keep each skew group in one run. Hold-buffer
  area fell from 232.5 to 30.9 um2 in the partition and from 634.5 to
  101.1 um2 at the top.
- Spare-cell clusters at both levels, tied, held and listed
  (`build/spares/LEVEL.tsv`, in the hand-off too), accepted by sign-off with
  no allowance.
- The partition outline re-derived at 54% (53.8% measured), and the top
  strip with it.
- The hand-off of release 1.1 (`make handoff` in the release clone), with
  every view read back by its consumer; the skew schedule, the hold-buffer
  figures and the spare listings have no reader.

Open, with nothing listed in tb/pending:

- Release 1.1's `--release` runs passed at both levels against the figures
  recorded in runs/signoff.csv, but on the clean build after the recording
  runs, not within one `make signoff`.
- The smaller clock-tree buffers did not cut the partition's clock power on
  the workload (+0.09 mW; the top's tree fell by 0.34 mW). The tree's power
  is in the trunk above the clock gates, which toggles every cycle, and
  placing the gates nearer the root is the next step (runs/power-2.rst).
- The memories' clock pins are the largest line of the power (about 2.7 mW
  for each of the 24 memories, on typical-only views). Gating each memory's
  clock with its enable would save about 63 mW and needs an RTL change.
- Hold at FF is now +5.2 ps in the partition and +4.3 ps at the top, by
  design: the repair keeps only the measured gap to sign-off, and a new
  layout may need that gap measured again.
- Read alone with the netlist and FF parasitics, the top's stand-alone
  hand-off SDC gives -0.5 ps of hold on the port paths from `scan_in[10]`
  and `scan_in[5]`, where sign-off gives +4.4 ps. The SDC keeps the slow
  corner's reference registers for the port budgets at every corner
  (doc/integration.rst); its read-back allows 5 ps and passes.
- Mutants 9, 16 and 29 of the top's draw survive. runs/bench-3.rst gives for
  each why no test at the ports can see it; none is proved equivalent. The
  partition's own draw leaves 6, 15 and 19 of 30 (27 caught, above the bar).
- Inside the clean clone there is no lock to compare, so the lock check is
  not applicable there; `signoff lock` passes in the working copy and in CI.
- Figures on paths into the memories rest on their typical-only views and
  are estimates.
- Test patterns are not delivered; scan is checked by shifting through every
  chain.

CI (`.ci/run`) passed 14 of 14 steps in 1,095 s on a clean clone of commit
16b3bf5 with an empty HOME, beside the top's `--release` run; the later
commits change records only.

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
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks (`SIGNOFF_RELEASE=1` adds `--release`, `SIGNOFF_RECORD=1` writes runs/signoff.csv instead) |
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
| Spare-cell listing (`spares.tsv`) | yes | yes |

The read-backs compare the LEF's outline and pins with the GDS, the
Liberty's port timing with the routed netlist and SPEF (10 ps), and the SDC's
worst slack with sign-off's (5 ps). The skew schedule, the hold-buffer
figures and the spare listing have no reader and are listed as such.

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
