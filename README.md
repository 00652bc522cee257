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

<img src="runs/img/route-6_corr_band.png" width="240" alt="Routed corr_band">

*Routed `corr_band` (run route-6): the channel-state and accumulator macros on
the west edge, the two sample banks on the south edge, the lanes in the
middle. The routed top is in runs/top-7.rst.*

## Release 1.2

**Release 1.2 is commit 1bf25f9. Both levels give SIGNOFF PASS with
`--release` within one `SIGNOFF_RELEASE=1 make signoff` from a clean clone
with an empty HOME (runs/release-1.2.rst).** That run, on a fresh
machine, passed all 18 steps of `make signoff` in 6,961 s; both `record`
checks compared 17 figures with the trial build's record and passed, and
`make handoff` then read every view back with a pass.

Release 1.2 gates the clock of every memory with that memory's own enable.
The 24 memories have 32 clock pins, and each is now behind a kit clock gate
of its own (14 gates in the RTL, `rtl/clock_gate.sv`), which the tree stage
sizes, places beside the memory and lands with the skew schedule. On the
workload's steady state the whole block draws 79.86 mW against release
1.1's 138.25 mW (-42.2%, the goal is -30%), and a partition 16.66 mW against
25.84 mW. Sign-off now counts power over that window, from the first
block's start to the last block's end, because half of the whole workload
run is host setup (runs power-3 and power-4). The bench is unchanged and
passes. The synthesized netlists of both levels are proved equivalent to
release 1.1's RTL with each memory recording its enabled edges, so every
memory reads and writes on exactly the cycles it did before
(tools/README.rst, "Equivalence"). The stand-alone hand-off SDC is now one
file per mode and corner and agrees with sign-off's setup and hold at every
corner to 0.01 ps.

Releases 1.0 (commit c71d125) and 1.1 (commit 5c91f0e) are rebuilt from
their commits the same way: clone, `git checkout` the commit, make `build/`
a folder or a link to one, and run `SIGNOFF_RELEASE=1 make signoff`, then
`make handoff`. runs/release-1.0.rst and runs/release-1.1.rst describe
those releases' runs. Each commit's configuration carries the limits locked
at that release, so `signoff lock` there compares with today's lock and is
expected to differ; inside a clean clone the lock check is not applicable.

## Targets and results

"Sign-off" marks the sign-off command's figure, "flat" the project's flat
timing or clock script on both levels' sign-off netlists and parasitics, and
"own" one of the project's checks on a level's layout. Release 1.2 is runs
route-6 and top-7 (the trial build of commit 1bf25f9, whose figures the
release run reproduced), release 1.1 runs route-5 and top-6 (commit
5c91f0e).

| Target | Limit | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Setup at SS, corr_band, both modes | slack >= 0 | +20.3 ps func, +351.4 ps shift (sign-off) | +31.1, +361.3 ps |
| Hold at FF, corr_band, both modes | slack >= 0 | +3.3 ps (sign-off) | +5.2 ps |
| Setup at SS, naryn_corr, both modes | slack >= 0 | +44.3 ps func, +504.7 ps shift (sign-off) | +68.4, +701.2 ps |
| Hold at FF, naryn_corr, both modes | slack >= 0 | +5.5 ps (sign-off) | +4.3 ps |
| Flat timing across the levels | slack >= 0 | setup +20.2 ps func SS; hold +3.2 ps func FF, +5.6 ps shift FF (flat) | +31.1; +4.3, +5.2 ps |
| Power, whole block, steady-state window, TT | at least 30% below release 1.1 (96.77 mW) | 79.86 mW, -42.2% (sign-off goal) | 138.25 mW (run power-3) |
| Power, corr_band, same window | none | 16.66 mW (sign-off); whole run 13.85 mW (run power-4) | 25.84 mW; whole run 24.40 mW |
| Power, whole block, whole workload run | none | 68.67 mW (run power-4) | 132.52 mW (run power-2) |
| Memory clock pins behind a gate of their own | all 32 | 32 of 32; worst enable +188.7 ps setup, +63.0 ps hold (own, flat) | none |
| Block busy cycles | at most 6,528 | 6,528 (sign-off bench) | 6,528 |
| Switch cycles | at most 8 | 8 (sign-off bench) | 8 |
| Die area, corr_band | at most 15,510 um2 | 15,500 um2, 117.9 x 131.5 um (sign-off) | 15,500 um2 |
| Die area, naryn_corr | at most 117,130 um2 | 117,122 um2, 781.6 x 149.9 um (sign-off) | 117,122 um2 |
| Cells, corr_band | 48,000 planned (72,000 synthesized) | 23,426 synthesized, 27,591 routed | 23,467, 27,383 |
| Cells, naryn_corr own logic | 28,000 planned (42,000 synthesized) | 29,453 synthesized, 38,925 routed | 29,431, 39,085 |
| Partition utilization | 54%, within half a point | 53.97% (own) | 53.76% |
| SLVT share | at most 35% of cells | 5.1% corr_band, 5.2% naryn_corr (own) | 6.2%, 5.2% |
| Hold-buffer area | under 10% of cell area | 0.75% corr_band (32.7 um2), 1.12% naryn_corr (73.3 um2) (own) | 0.72%, 1.54% |
| Spare cells | own check 1.5% to 3% of cell area, every register within 22 um | 2.00% corr_band, 13.4 um; 2.14% naryn_corr, 18.3 um (own) | 2.01%, 13.5 um; 2.13%, 18.6 um |
| clk_core insertion / skew | 600 ps / 100 ps outside groups | 483.4 ps / 49.7 ps (flat) | 468.4 / 56.2 ps |
| clk_smp insertion / skew | 600 ps / 100 ps | 168.2 ps / 16.6 ps (flat) | 192.9 / 22.3 ps |
| clk_cfg insertion / skew | 350 ps / 80 ps | 309.2 ps / 6.7 ps (flat) | 300.1 / 3.9 ps |
| Scheduled offsets, partition | within 150 ps, landing within 20 ps | bank_read +53.7 (+60), state_macro -79.8 (-80), code_window -43.8 (-50) in each of the four (flat) | +52.3, -75.7, -50.9 |
| Scheduled offsets, top | within 150 ps, landing within 20 ps | table_read -69.5 (-80), cfg_boundary -94.2 (-100) (flat) | -77.3, -98.9 |
| Static IR drop | 0.5% partition, 1.5% top | 0.30% partition, 0.33% top (sign-off) | 0.25%, 0.48% |
| DRC, LVS | no error beyond a stock block's | clean at both levels (sign-off) | clean |
| Coverage | 90% of lines and branches | 98.4% and 97.5% (top bench, sign-off) | the same |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30, 17 of 20; partition 27 of 30, 16 of 20 in route-6's recording run and 15 of 20 in the release run (sign-off) | top the same; partition 27, 15 |

## What is closed and what is open

Closed: the specification with its block timing, field layouts, strobe
definition and reset rules; the design review (doc/design_review.rst); the
reference model and its generated cases; the RTL of both levels at
LANES = 8, frozen since release 1.0 apart from release 1.2's memory clock
gates; the top-level bench, whose twelve runs pass with coverage
and mutants above their bars and check every history entry that a run
writes; constraints for the `func` and `shift` modes and the skew schedule
with its reasons; both levels through clock tree, routing, an ECO on the
routed layout and GDS with SIGNOFF PASS; the chip-integration notes; the
project's own checks on the routed layouts (flat timing, clocks on flat
timing, scan shift through every chain, utilization, SLVT share,
hold-buffer area, spare cells, memory clock gates, four-state reset check).

Closed in release 1.2 (runs power-3, route-6, top-7, eco-2, power-4,
release-1.2):

- Sign-off's power is counted on the workload's steady state in both
  configurations (`tools/power_window.sh` finds the bounds and fails when a
  configuration differs), and release 1.1 is measured again on it line by
  line (runs/power-3.rst).
- Every memory clock pin behind a kit clock gate of its own, in the RTL,
  with its test enable on `scan_en`. The specification gives the gates,
  their enable timing, the skew groups with a gate in their path and what
  the saving rests on; the design review gained rows G1 to G9.
- Proof before layout: the bench passes unchanged, both levels' netlists
  are proved equal to release 1.1's RTL with each memory recording its
  enabled edges (`make equiv-release-LEVEL`, seen to fail when two gates'
  enables are swapped), and sign-off's equivalence passes at both levels.
- `scripts/check_memory_gates.tcl` finds all 32 memory clock pins behind a
  gate of their own and times each enable (it fails on release 1.1). It
  runs in `make signoff`.
- The power goal (`power_mw` at most 96.77 mW on the window) stands in the
  top's sign-off configuration and is met with 79.86 mW.
- Release 1.2's power broken down line by line on the window against
  release 1.1, with the whole-run figures of releases 1.0 to 1.2 (the block
  falls from 132.52 to 68.67 mW over the whole run), each memory clock pin
  with its gate and feed, the tree split at the gates, and one attempt at
  gating nearer the root, recorded with its figures (runs/power-4.rst).
- The hand-off SDC is one file per mode and corner. On route-6 and top-7
  each file gives sign-off's setup and hold of its mode and corner to
  0.0005 ps (tolerance 0.01 ps); the read-back fails on a slack of the
  other sign and on release 1.1's files. Every view of the hand-off was
  read back with a pass (runs/release-1.2.rst).
- The ECO's gap to sign-off measured again on the new layouts
  (runs/eco-2.rst).
- The locked die-area goals are release 1.1's outlines, and `signoff lock`
  passes.

Open, with nothing listed in tb/pending:

- Run eco-2 finds two ECO margins short of their rule: the partition's
  memory inputs are repaired to 6 ps against a gap of 6.4 ps (the rule asks
  8), and the top's setup margin of 18 ps covers a gap of 17.7 ps (the rule
  asks 19). Sign-off has +3.3 ps on the partition's worst memory input and
  +44.3 ps of setup at the top. The proposed settings
  (`ECO_MEMORY_HOLD_EXTRA` -1 in the partition, `ECO_SETUP_MARGIN` 19 at the
  top) need another trial build and are not in release 1.2.
- The memories outside the skew groups are lifted on the placement
  estimate, but on extracted parasitics the gate's delay is about 25 ps
  longer. The sample banks' read clocks then land 42 to 57 ps after
  balanced, about as late as `bank_read`, the history banks 31 to 33 ps
  and the write clocks about 60 ps on clk_smp. Timing is met, but
  `bank_read` buys nothing on the bank's read path (design review G2).
- `table_read` lands at -69.5 ps, 10.5 ps from plan: inside the 20 ps limit,
  just outside the 10 ps that the tree stage aims for.
- The tree above the clock gates still takes 90.2% of the partition's tree
  power on the window (run power-4). Merging the register gates that share
  an enable, except those in front of a skew group (626 into 102,
  `BAND_MERGE_GATES = 1`, run merge-2), cuts a partition from 16.66 to
  15.44 mW and its tree above the gates from 2.39 to 1.52 mW. Its whole
  sign-off run passed every check but `record`, which found five of its
  figures (cell area, power, setup slack, timed endpoints, wire length)
  outside release 1.2's record, as a different layout must. It is not in release 1.2: its utilization
  falls to 52.5% against the 54% the outline is sized for, `state_macro`
  lands 17.1 ps from plan (own clock check), and no top was built on it.
- Hold at FF is +3.3 ps in the partition and +5.5 ps at the top, by design:
  the repair keeps only the measured gap to sign-off.
- The saving rests on the memories' views, which charge clock-pin power on
  every edge. A compiled memory that gates its clock inside saves less.
  Figures on paths into the memories and their power rest on typical-only
  views and are estimates. The proof of equal enabled edges rests on the
  memory models, which act only when enabled.
- Mutants 9, 16 and 29 of the top's draw survive; runs/bench-3.rst gives
  for each why no test at the ports can see it. The partition's own draw
  leaves 6, 15 and 19 of 30 (27 caught) and four of 20 in control logic
  (16 caught), above both bars. In the release run control mutant 109 of
  the partition's draw also survived (15 of 20), on the same netlist and
  bench; why the two runs differ was not traced.
- Inside the clean clone there is no lock to compare, so the lock check is
  not applicable there; `signoff lock` passes in the working copy.
- Test patterns are not delivered; scan is checked by shifting through every
  chain.

CI (`.ci/run`) passed 14 of 14 steps in 981 s on a clean clone of commit
617d13e with an empty HOME; the later commits change documents and records
only. Commit 617d13e differs from the release commit 1bf25f9 in records,
documents, the power breakdown scripts and the partition's opt-in
`BAND_MERGE_GATES` (off unless set on the command line). Built at 617d13e
with the option off, both levels' routed DEFs are byte-identical to the
release run's (runs/release-1.2.rst).

## Building

| Command | Result |
|---|---|
| `make model` | reference model self-checks and regenerated test cases |
| `make synth-LEVEL`, `make place-LEVEL` | netlist and placed database, LEVEL = corr_band or naryn_corr |
| `make cts-LEVEL grt-LEVEL route-LEVEL` | clock tree, global and detailed routing, ECO, GDS |
| `make eco-LEVEL` | the ECO on the routed database and what follows it |
| `make views-corr_band`, `make views-naryn_corr` | the LEF and Liberty views of a routed level |
| `make equiv-corr_band` | equivalence of the placed partition with the RTL |
| `make equiv-release-LEVEL` | equivalence of a level's synthesized netlist with an earlier release's RTL (`EQUIV_RELEASE_COMMIT`, 5c91f0e by default), each memory compared at its enabled edges |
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
| SDC for `func` and `shift` at SS, TT and FF, stand-alone with every exception's reason | yes | yes |
| LEF | yes | yes |
| Liberty at SS, TT and FF, without input drivers | yes | yes, `func` mode |
| Skew schedule (constraints/skew_schedule.tcl) and hold-buffer area | yes | yes |
| Spare-cell listing (`spares.tsv`) | yes | yes |

The read-backs compare the LEF's outline and pins with the GDS, the
Liberty's port timing with the routed netlist and SPEF (10 ps), and each
SDC's worst setup and hold slack with sign-off's at its corner (0.01 ps, and
never of the other sign). The skew schedule, the hold-buffer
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
