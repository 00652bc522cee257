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

## Release 1.3

**Release 1.3 is commit 3a866fe, a metal-only functional ECO of release
1.2. Both patched levels give SIGNOFF PASS with `--release` within one
`SIGNOFF_RELEASE=1 make signoff` from a clean clone with an empty HOME,
which first rebuilt release 1.2's base from the tree, byte-identical to
release 1.2's routed DEFs (runs/release-1.3.rst).** That run passed all 27
steps in 7,090 s, both `record` checks compared 17 figures with the trial
build's record and passed, and `make handoff` then read every view back.

Release 1.3 changes what the host sees in two places. A write to a band's
PERF register now completes with OKAY and clears both figures (release 1.2
refused it with SLVERR), and ID reads 32'h4E43_0002. Release 1.2's RTL,
bench, constraints and flow are unchanged, so `make` still rebuilds release
1.2's layouts, byte for byte, and the change stands in eco/: a patch of the
RTL and one of the bench, applied to a copy in build/eco, and a scripted ECO
on each level's routed database (eco/README.rst). The partition takes eight
spare cells and reroutes 26 nets; the top swaps the data inputs of two gates
and reroutes 4 nets. No cell is added, removed, moved or resized: sign-off's
`frozen` check holds base layers, pins, outline, ports and clock tree, and
a GDS XOR against release 1.2 finds only M2 to M7 and V1 to V6 changed
(runs/eco-metal-1.rst). The change list for the mask shop is in
doc/integration.rst, section "Release 1.3".

In the trial build (run eco-metal-1, code of commit 3090622 on release
1.2's routed databases) and again in the release run, both patched levels
gave SIGNOFF PASS with every check of release 1.2 and the frozen goals:
cells changed 0 at both levels, nets re-routed 26 and 4. `equiv` proved the patched netlists equal to the
synthesis of the patched RTL. The patched bench passes on the patched RTL and
fails exactly its new checks on release 1.2's RTL; the bench as locked still
passes on rtl/. Setup, hold, clocks, power and the bench figures are within
0.2 ps, 0.01 mW and 0 cycles of release 1.2's (table below).

Releases 1.0 (commit c71d125), 1.1 (commit 5c91f0e) and 1.2 (commit
1bf25f9) are rebuilt from their commits: clone, `git checkout` the commit,
make `build/` a folder or a link to one, and run `SIGNOFF_RELEASE=1 make
signoff`, then `make handoff`. runs/release-1.0.rst to runs/release-1.2.rst
describe those releases' runs. Each commit's configuration carries the
limits locked at that release, so `signoff lock` there compares with today's
lock and is expected to differ; inside a clean clone the lock check is not
applicable. At this commit, `make signoff` builds release 1.2's base and
checks its routed DEFs against release 1.2's SHA-256 before the ECO.

## Targets and results

"Sign-off" marks the sign-off command's figure, "flat" the project's flat
timing or clock script on both levels' sign-off netlists and parasitics, and
"own" one of the project's checks on a level's layout. Release 1.3 is run
eco-metal-1 (the trial build of the code of commit 3090622 on release 1.2's
routed databases, recorded at commit 3a866fe); release 1.2 is runs route-6
and top-7 (commit 1bf25f9).

| Target | Limit | Release 1.3 | Release 1.2 |
|---|---|---|---|
| Setup at SS, corr_band, both modes | slack >= 0 | +20.2 ps func, +351.4 ps shift (sign-off) | +20.3, +351.4 ps |
| Hold at FF, corr_band, both modes | slack >= 0 | +3.4 ps (sign-off) | +3.3 ps |
| Setup at SS, naryn_corr, both modes | slack >= 0 | +44.3 ps func, +504.7 ps shift (sign-off) | +44.3, +504.7 ps |
| Hold at FF, naryn_corr, both modes | slack >= 0 | +5.5 ps (sign-off) | +5.5 ps |
| Flat timing across the levels | slack >= 0 | setup +20.1 ps func SS; hold +3.4 ps func FF, +5.6 ps shift FF (flat) | +20.2; +3.2, +5.6 ps |
| New paths of the ECO | slack >= 0 | gate enables +307.6 ps setup, +88.9 ps hold; worst through a changed net +144.3 / +28.1 ps partition, +1,176.5 / +16.3 ps top (own, sign-off netlists) | none |
| Cells added, removed, moved, resized | 0 (ECO goal) | 0 at both levels (sign-off `frozen`) | n/a |
| Nets re-routed | at most the nets the edits change | 26 corr_band, 4 naryn_corr (sign-off `frozen`) | n/a |
| GDS layers changed | metal and via only | M2 to M6, V1 to V5 partition; M2 to M7, V1 to V6 top (own XOR) | n/a |
| Equivalence with the RTL | proved | patched netlists against the patched RTL's synthesis (sign-off `equiv`) | release 1.2's |
| Power, whole block, steady-state window, TT | at most 96.77 mW (30% below release 1.1) | 79.87 mW (sign-off goal) | 79.86 mW |
| Memory clock pins behind a gate of their own | all 32 | 32 of 32; worst enable +186.6 ps setup, +63.0 ps hold (own, flat) | 32 of 32 |
| Block busy cycles | at most 6,528 | 6,528 (sign-off bench) | 6,528 |
| Switch cycles | at most 8 | 8 (sign-off bench) | 8 |
| Die area, corr_band / naryn_corr | at most 15,510 / 117,130 um2 | 15,500 / 117,122 um2 (sign-off) | the same |
| Partition utilization | 54%, within half a point | 53.97% (own) | 53.97% |
| SLVT share | at most 35% of cells | 5.1% corr_band, 5.2% naryn_corr (own) | the same |
| Hold-buffer area | under 10% of cell area | 0.75% corr_band, 1.12% naryn_corr (own) | the same |
| Spare cells | own check 1.5% to 3% of cell area, every register within 22 um | 8 used in corr_band; remaining 1.98%, 13.4 um; naryn_corr 2.14%, 18.3 um (own) | 2.00%, 13.4 um; 2.14%, 18.3 um |
| clk_core insertion / skew | 600 ps / 100 ps outside groups | 483.4 ps / 49.7 ps (flat) | the same |
| clk_smp insertion / skew | 600 ps / 100 ps | 168.2 ps / 16.6 ps (flat) | the same |
| clk_cfg insertion / skew | 350 ps / 80 ps | 309.3 ps / 6.7 ps (flat) | 309.2 / 6.7 ps |
| Scheduled offsets, partition | within 150 ps, landing within 20 ps | bank_read +53.7 (+60), state_macro -79.9 (-80), code_window -43.9 (-50) in each of the four (flat) | +53.7, -79.8, -43.8 |
| Scheduled offsets, top | within 150 ps, landing within 20 ps | table_read -69.5 (-80), cfg_boundary -94.2 (-100) (flat) | the same |
| Static IR drop | 0.5% partition, 1.5% top | 0.30% partition, 0.33% top (sign-off) | the same |
| DRC, LVS | no error beyond a stock block's | clean at both levels (sign-off) | clean |
| Coverage | 90% of lines and branches | 98.4% and 97.5% top, 99.2% and 98.5% partition, patched bench (sign-off) | 98.4% and 97.5% (top) |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30, 17 of 20; partition 27 of 30, 16 of 20 in the trial's draw and 15 of 20 in the release run's, on the patched RTL (sign-off) | top 27, 17; partition 27, 15 or 16 |

## What is closed and what is open

Closed: the specification with its block timing, field layouts, strobe
definition and reset rules; the design review (doc/design_review.rst); the
reference model and its generated cases; the RTL of both levels at
LANES = 8, frozen since release 1.0 apart from release 1.2's memory clock
gates and release 1.3's patch in eco/; the top-level bench, whose twelve runs pass with coverage
and mutants above their bars and check every history entry that a run
writes; constraints for the `func` and `shift` modes and the skew schedule
with its reasons; both levels through clock tree, routing, an ECO on the
routed layout and GDS with SIGNOFF PASS; the chip-integration notes; the
project's own checks on the routed layouts (flat timing, clocks on flat
timing, scan shift through every chain, utilization, SLVT share,
hold-buffer area, spare cells, memory clock gates, four-state reset check).

Closed in release 1.3 (runs eco-metal-1, release-1.3):

- The specification, the interface specification and the integration notes
  state both changes and the release that has them; release 1.2's behaviour
  is what the RTL in rtl/ gives, and eco/rtl.patch gives 1.3's. The design
  review gained rows E1 to E9, each with the test or run that answers it.
- The bench patch (eco/tb.patch, 57 lines added and 2 removed, written from
  the specification's change by someone other than the RTL patch's author)
  adds the PERF checks to run `host_writes` and the new ID value. On the
  simulator: the patched bench passes every run on the patched RTL; on
  release 1.2's RTL it fails exactly the ID checks and the four PERF checks;
  the bench as locked passes on rtl/. The workload run's FIGURE lines are
  unchanged. A formal proof (tests/formal) holds the clear, its win over a
  figure in the same cycle, the error term of every word and the figures'
  loading on the patched band registers, and fails on release 1.2's.
- The ECO at both levels, from committed files in eco/, in flow variant
  `eco`: the edits with one comment each, routing of the changed nets alone
  with every other net held, and the flow's final report and GDS merge.
- Both patched levels signed off with their own configurations
  (`-D variant=eco`), which include the locked limits, prove the patched
  netlists against the patched RTL's synthesis, freeze base layers, pins,
  outline, ports and clock tree, and bound cells changed at 0 and nets
  re-routed at the count that the edits change.
- Own checks: the base's routed DEFs against release 1.2's SHA-256
  (`scripts/check_base.sh`), the GDS XOR layer by layer
  (`scripts/gds_xor.py`, which fails on any front-end layer and was seen to
  fail on a moved cell), sign-off's slack through every changed net
  (`scripts/eco_paths.tcl`), and the spare check with used spares listed
  and the share and reach of what remains. Flat timing, flat clocks, memory
  gates and scan shift run on the patched layouts.
- The partition's control mutant 109 of release 1.2's release run was
  traced: the release run and the trial drew different control mutants
  from the same RTL, netlist and bench, so "109" was not the same mutant in
  both (runs/release-1.2.rst). The survivor at rtl/chan_datapath.sv line
  404 is real and is listed below.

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

Open, with nothing listed in tb/pending or signoff/pending. The items
below change the base layers, so a metal-only release cannot close them;
they stay as release 1.2 left them:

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
  the repair keeps only the measured gap to sign-off. The ECO's new paths
  hold at least +28.1 ps at FF in the partition and +16.3 ps at the top
  (`scripts/eco_paths.tcl`, run eco-metal-1).
- The saving rests on the memories' views, which charge clock-pin power on
  every edge. A compiled memory that gates its clock inside saves less.
  Figures on paths into the memories and their power rest on typical-only
  views and are estimates. The proof of equal enabled edges rests on the
  memory models, which act only when enabled.
- Mutants 9, 16 and 29 of the top's draw survive; runs/bench-3.rst gives
  for each why no test at the ports can see it. On the patched RTL the
  partition's draw leaves 6, 15 and 19 of 30 (27 caught) and 90, 94, 98 and
  105 in control logic (16 of 20 caught, 2 proved equivalent) in the trial,
  and also 109 in the release run (15 of 20, 1 proved equivalent), above
  both bars.
- The partition's mutant at rtl/chan_datapath.sv line 404 (the `final_*`
  capture condition inverted) survives every run that draws it: the
  release runs of releases 1.2 and 1.3 drew it as number 109, while the
  trials of both releases and run merge-2 drew another mutant under that
  number. The
  draws differ on identical RTL, netlist, bench and configuration, and seven
  own re-draws at `-j` 1 to 4 gave the release run's draw each time; what
  moved the draw lies outside the project's files and was not found. The
  survivor is a gap of the locked bench, which is left unchanged
  (runs/eco-metal-1.rst, section "Mutant 109 of release 1.2", gives the
  case that would catch it).
- Inside the clean clone there is no lock to compare, so the lock check is
  not applicable there; `signoff lock` passes in the working copy.
- Test patterns are not delivered; scan is checked by shifting through every
  chain.

CI (`.ci/run`) passed 18 of 18 steps in 865 s on a clean clone of commit
5a27fbb with an empty HOME (and in 1,056 s at 784330b): the patched bench
with coverage and mutants at both levels, the bench as locked on rtl/, the
patched bench failing exactly its new checks on rtl/, the partition through
placement with its early sign-off, and the own checks' tests. Commit
5a27fbb differs from the release commit 3a866fe in CI, documents, records,
the hand-off's manifest and the check of the patched bench on rtl/; the
commit after it changes this paragraph only.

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
| `make eco-sources`, `make eco-synth-LEVEL` | release 1.3's patched RTL and bench in build/eco/src, and the synthesis of the patched RTL |
| `make eco-corr_band eco-views-corr_band eco-naryn_corr` | release 1.3's metal-only ECO on each routed base, in flow variant `eco`, results in build/eco/LEVEL |
| `make eco-bench-release-1.2-doctored` | the patched bench on release 1.2's RTL fails exactly its new checks, and the check fails on the patched RTL |
| `make signoff` | release 1.2's base of both levels rebuilt to GDS and checked against release 1.2's routed DEFs, release 1.3's patches and ECO, the sign-off command on both patched levels, and the project's own checks (`SIGNOFF_RELEASE=1` adds `--release`, `SIGNOFF_RECORD=1` writes runs/signoff.csv instead) |
| `make handoff` | release 1.3's hand-off in build/handoff, each view read back, with the change list (see below) |
| `bash .ci/run` | the CI checks |

`build/` may be a link to a cache folder; the flow creates what it needs.

## Hand-off

`make handoff` (after `make signoff`) writes release 1.3's hand-off, taken
from the patched layouts and their sign-off runs, in build/handoff with a
manifest (`MANIFEST.rst`) that names the release and each file's level,
mode or corner, source, run and commit, and the verdict of its read-back:

| View | corr_band | naryn_corr |
|---|---|---|
| GDS | own cells | with the four partitions merged in |
| Netlist of the routed layout | yes | yes |
| SPEF at SS and FF (sign-off's extraction) | yes | yes |
| SDC for `func` and `shift` at SS, TT and FF, stand-alone with every exception's reason | yes | yes |
| LEF | yes | yes |
| Liberty at SS, TT and FF, without input drivers | yes | yes, `func` mode |
| Skew schedule (constraints/skew_schedule.tcl) and hold-buffer area | yes | yes |
| Spare-cell listing (`spares.tsv`), with the used spares and their nets (`spares_used.tsv`) | yes | yes |
| Change list of the ECO (`change_list.rst`): spares used, nets routed again, GDS layers changed | both levels, one file | |

The read-backs compare the LEF's outline and pins with the GDS, the
Liberty's port timing with the routed netlist and SPEF (10 ps), and each
SDC's worst setup and hold slack with sign-off's at its corner (0.01 ps, and
never of the other sign). The skew schedule, the hold-buffer
figures, the spare listings and the change list have no reader and are
listed as such.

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
