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

<img src="runs/img/base-3_corr_band.png" width="240" alt="Routed corr_band">

*Routed `corr_band` of release 1.4 (run base-3): the channel-state and
accumulator macros on the west edge, the two sample banks on the south edge,
the lanes in the middle. The routed top is in runs/base-4.rst.*

## Release 1.4

**Release 1.4 is commit d1e1ec7: release 1.3's function laid out anew on
both levels, in release 1.2's outlines. Both levels give SIGNOFF PASS with
`--release` within one `SIGNOFF_RELEASE=1 make signoff` from a clean clone
with an empty HOME (runs/release-1.4.rst).** Both `record` checks compared
their 15 figures with the trial build's record (run base-4) and found each
equal, and both routed DEFs equal the trial's. That run passed all 19 steps in 9,161 s, and `make handoff`, started once
the top had signed off, read every view back with a pass; its manifest
names release 1.4.

Release 1.4 behaves as release 1.3 at every port and register: a write to a
band's PERF register clears both figures, and ID reads 32'h4E43_0002. That
function now stands in rtl/ and tb/, and every layer of both levels is new,
so every mask changes (doc/integration.rst, section "Release 1.4"). What
changed against release 1.3:

- The gated memories outside the skew groups are landed on their clock's
  balanced registers, each as a group of one, with the gate's extracted
  delay taken into the lift. On sign-off's extraction they land within
  6.6 ps of balanced, where release 1.3 had them 31 to 60 ps late
  (design review G2).
- The tree stage estimates wires with the extraction rules and trims each
  group with the buffer that lands it nearest its aim. A group with
  register pins uses SLVT buffers that keep its clock slew within 78 ps at
  SS. Every group lands within 7.1 ps of plan on extraction,
  `table_read` at -72.9 ps (release 1.3: 10.5 ps).
- The ECO margins that run eco-2 found short are set by the rule: the
  partition's memory inputs are repaired to 8 ps and the top's setup margin
  is 19 ps. The top's hold margin is 15 ps, after run eco-3 found a gap of
  13.2 ps on its partition pins.
- The bench's ADC models run a sample clock of their own (8.0 ns, with each
  source's offset and phase), whatever `+period_ns` gives clk_core. Every
  bound that assumed eight core cycles a sample is derived from both
  periods and is exactly as before at 1.0 ns (runs/bench-4.rst). Run
  `host_writes` has a directed case for the mutant at
  rtl/chan_datapath.sv line 404. `make bench-probe` runs the twelve runs at
  a clk_core period of 0.909 ns, and all 12 pass.
- eco/ keeps only the metal-only ECO stage that a later release reuses.

Releases 1.0 (commit c71d125), 1.1 (commit 5c91f0e), 1.2 (commit 1bf25f9)
and 1.3 (commit 3a866fe) are rebuilt from their commits: clone, `git
checkout` the commit, make `build/` a folder or a link to one, and run
`SIGNOFF_RELEASE=1 make signoff`, then `make handoff`. Release 1.3's
`make signoff` rebuilds release 1.2's base and then applies its patches and
ECO. runs/release-1.0.rst to runs/release-1.3.rst describe those releases'
runs. Each commit's configuration carries the limits locked at that
release, so `signoff lock` there compares with today's lock and is expected
to differ.

## Targets and results

"Sign-off" marks the sign-off command's figure, "flat" the project's flat
timing or clock script on both levels' sign-off netlists and parasitics, and
"own" one of the project's checks on a level's layout. Release 1.4's
figures are those of its trial build, run base-4 (commit 1421963), whose
partition is base-3's routed layout rebuilt byte for byte and signed off
again with the same figures. The release run gave the same figures.
Release 1.3's are from run
eco-metal-1.

| Target | Limit | Release 1.4 | Release 1.3 |
|---|---|---|---|
| Setup at SS, corr_band, both modes | slack >= 0 | +39.5 ps func, +439.9 ps shift (sign-off) | +20.2, +351.4 ps |
| Hold at FF, corr_band, both modes | slack >= 0 | +4.9 ps (sign-off) | +3.4 ps |
| Setup at SS, naryn_corr, both modes | slack >= 0 | +112.8 ps func, +709.2 ps shift (sign-off) | +44.3, +504.7 ps |
| Hold at FF, naryn_corr, both modes | slack >= 0 | +4.6 ps (sign-off) | +5.5 ps |
| Flat timing across the levels | slack >= 0 | setup +39.5 ps func SS; hold +4.6 ps func FF, +6.0 ps shift FF (flat) | setup +20.1 ps; hold +3.4, +5.6 ps |
| Equivalence with the RTL | proved | both levels' netlists (sign-off `equiv`, `rtl`) | the same |
| Power, whole block, steady-state window, TT | at most 96.77 mW | 78.63 mW (sign-off goal) | 79.87 mW |
| Memory clock pins behind a gate of their own | all 32 | 32 of 32; worst enable +209.9 ps setup, +109.4 ps hold (own, flat) | 32 of 32 |
| Memory clock landing outside the groups | within 20 ps of balanced | within 6.6 ps: sample banks -2.5 to +0.1 ps, history banks +1.3 to +6.6 ps (own, flat) | 31 to 60 ps late |
| Block busy cycles | at most 6,528 | 6,528 (sign-off bench) | 6,528 |
| Switch cycles | at most 8 | 8 (sign-off bench) | 8 |
| Die area, corr_band / naryn_corr | at most 15,510 / 117,130 um2 | 15,500 / 117,122 um2 (sign-off) | the same |
| Partition utilization | 54%, within half a point | 53.76% (own) | 53.97% |
| SLVT share | at most 35% of cells | 5.89% corr_band, 5.23% naryn_corr (own) | 5.1%, 5.2% |
| Hold-buffer area | under 10% of cell area | 0.92% corr_band, 1.21% naryn_corr (own) | 0.75%, 1.12% |
| Spare cells | own check 1.5% to 3% of cell area, every register within 22 um | corr_band 2.01%, 13.6 um; naryn_corr 2.13%, 18.5 um (own) | 1.98%, 13.4 um; 2.14%, 18.3 um |
| clk_core insertion / skew | 600 ps / 100 ps outside groups | 489.3 / 56.8 ps (flat) | 483.4 / 49.7 ps |
| clk_smp insertion / skew | 600 ps / 100 ps | 166.3 / 9.1 ps (flat) | 168.2 / 16.6 ps |
| clk_cfg insertion / skew | 350 ps / 80 ps | 289.0 / 6.8 ps (flat) | 309.3 / 6.7 ps |
| Clock slew at TT | at most 60 ps | 50.1 ps corr_band, 47.1 ps naryn_corr (sign-off) | within the limit |
| Scheduled offsets, partition | within 150 ps, landing within 20 ps (aim 10) | bank_read +55.2 (+60), state_macro -75.3 (-80), code_window -49.1 (-50) in each of the four (flat) | +53.7 (+60), -79.9 (-80), -43.9 (-50) |
| Scheduled offsets, top | within 150 ps, landing within 20 ps (aim 10) | table_read -72.9 (-80), cfg_boundary -104.1 (-100) (flat) | -69.5 (-80), -94.2 (-100) |
| Static IR drop | 0.5% partition, 1.5% top | 0.27% partition, 0.33% top (sign-off) | 0.30%, 0.33% |
| DRC, LVS | no error beyond a stock block's | clean at both levels (sign-off) | clean |
| Coverage | 90% of lines and branches | 99.2% and 98.5% partition, 98.4% and 97.5% top (sign-off) | 99.2%, 98.5%; 98.4%, 97.5% |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30, 15 of 20; top 27 of 30, 17 of 20 (sign-off) | partition 27, 15 or 16; top 27, 17 |
| ECO margins against the rule (run eco-3, release layouts) | the worst gap of their classes, rounded up, plus 1 ps | partition: hold classes covered, setup 5 ps where the rule asks 6; top (base-4): registers, gates, ports, scan and memory inputs covered, partition pins 15 ps where it asks 17, setup 19 ps where it asks 26 | partition memory inputs 6 (rule 8), top setup 18 (rule 19) |

## What is closed and what is open

Closed: the specification with its block timing, field layouts, strobe
definition and reset rules; the design review (doc/design_review.rst); the
reference model and its generated cases; the RTL of both levels at
LANES = 8 with release 1.3's function; the top-level bench, whose twelve
runs pass at 1.0 ns with coverage and mutants above their bars and check
every history entry that a run writes; constraints for the `func` and
`shift` modes and the skew schedule with its reasons; both levels through
clock tree, routing, an ECO on the routed layout and GDS with SIGNOFF PASS;
the chip-integration notes; the project's own checks on the routed layouts
(flat timing, clocks on flat timing, memory clock gates and their landing,
scan shift through every chain, utilization, SLVT share, hold-buffer area,
spare cells, four-state reset check).

Closed in release 1.4 (runs bench-4, base-1 to base-4, eco-3, release-1.4):

- rtl/ and tb/ carry release 1.3's function, with ID 32'h4E43_0002. The
  formal proof of the PERF clear runs on rtl/band_regs.sv in `make signoff`
  and in CI. Release 1.3's patches, variant configurations and doctored-bench
  check are gone, and eco/ keeps the reusable ECO stage (eco/README.rst).
- The bench's sample clock is independent of the core clock, and runs/bench-4.rst
  lists every changed bound with its old and new form and shows each equal
  at 1.0 ns. No check was removed or loosened. The twelve runs pass at
  1.0 ns in sign-off, with coverage and mutants above their bars at both
  levels.
- `make bench-probe` runs the whole bench at 0.909 ns with 8.0 ns samples,
  outside sign-off and CI: 12 of 12 pass. Its first pass failed
  `host_writes` on a bound that assumed eight cycles a sample, which the
  derived bound fixed (runs/bench-4.rst).
- Memory clock landings (design review G2) and group landings, as in the
  table, on sign-off's extraction.
- The ECO margins of eco-2 set by the rule, and the gap measured again on
  the new layouts (runs/eco-3.rst).
- The clock slew of skew-group leaves (runs base-2 and base-3).
- SIGNOFF PASS with `--release` at both levels from one clean `make signoff`
  (run release-1.4).

Open, with nothing listed in tb/pending or signoff/pending:

- The mutant at rtl/chan_datapath.sv line 404 survives, and no test at the
  ports can catch it. A k-induction proof (tests/formal/seq_window.sh, run
  in CI) shows that the loops never move between a slot's capture and its
  write-back, so the inverted capture writes back the same state. The
  directed case in `host_writes` meets the offset, the next load and the
  write-back in one switch and catches a capture one run early, but not
  this mutant (runs/bench-4.rst).
- At a clk_core period of 0.909 ns the epoch hold-off of 16,384 cycles
  lasts 14.9 us, 1.82 blocks, where the specification and EPOCH_DROPS say
  two blocks (design review S2). No run of the probe places a strobe
  between 1.82 and 2 blocks after an epoch, so the probe does not show it.
  The RTL keeps 16,384 cycles in this release.
- On the release layouts three ECO margins fall short of the rule, each on
  endpoints with slack to spare (runs/eco-3.rst, sections "The release
  layouts" and "The top of base-4"): the top's partition pins (hold gap
  15.8 ps, margin 15 ps, every such endpoint at least 71.3 ps at sign-off),
  the top's setup margin (gap 24.3 ps at an endpoint with 137.0 ps, margin
  19 ps, worst setup 112.8 ps) and the partition's setup margin (gap 4.4 ps
  at an endpoint with 739 ps, margin 5 ps). The partition-pin gaps move
  between layouts of the same netlist (13.2, 19.2 and 15.8 ps in base-2,
  base-3 and base-4), on the long nets between the hub and the partitions;
  a margin of its own for those pins is the proposed fix.
- In base-4 the first sign-off run of the top failed `levels`, because the
  partition's run on disk had judged base-3's GDS, and so recorded 13.23 mW
  for the whole block. The partition was signed off again on the rebuilt
  GDS and the top's run repeated on the same layout (runs/base-4.rst).
- The tree above the clock gates still takes most of a partition's tree
  power. Merging register gates that share an enable (run merge-2 on
  release 1.2) is left to a power job.
- Hold at FF is +4.9 ps in the partition and +4.6 ps at the top,
  by design: the repair keeps only the measured gap to sign-off.
- Figures on paths into the memories and their power rest on typical-only
  views and are estimates. A compiled memory that gates its clock inside
  saves less than the views charge.
- Mutant survivors. In base-3's draw the partition leaves 3 of 30 and 5 of
  20 control mutants (1 proved equivalent); the top leaves 9, 16 and 29 of 30 and 93, 106 and 109 (rtl/chan_datapath.sv line 149) of the control draw. bench-3.rst
  gives for the top's 9, 16 and 29 why no test at the ports can see them.
- Inside the clean clone there is no lock to compare, so the lock check is
  not applicable there; `signoff lock` passes in the working copy.
- Test patterns are not delivered; scan is checked by shifting through every
  chain.

CI (`.ci/run`) passed 15 of 15 steps in 1,491 s on a clean clone of commit
b70efa6 with an empty HOME, at low priority beside the release run: the
bench with coverage and mutants at both levels, the partition through
placement with its early sign-off, and the own checks' tests (56 cases, the
line 404 proof among them). It had passed in the same way at 924fc33. Later
commits change the documents and runs/ only.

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
| `make bench-probe` | the twelve bench runs in the simulator at a clk_core period of 0.909 ns (`PROBE_PERIOD_NS`) with 8.0 ns samples, outside sign-off and CI |
| `make metal-eco-LEVEL ECO_EDITS=DIR` | a metal-only ECO on a routed level, from the edits in DIR (eco/README.rst) |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks (`SIGNOFF_RELEASE=1` adds `--release`, `SIGNOFF_RECORD=1` writes runs/signoff.csv instead) |
| `make handoff` | the hand-off in build/handoff, each view read back (see below) |
| `bash .ci/run` | the CI checks |

`build/` may be a link to a cache folder; the flow creates what it needs.

## Hand-off

`make handoff` (after `make signoff`) writes release 1.4's hand-off, taken
from the routed layouts and their sign-off runs, in build/handoff with a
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
| Spare-cell listing (`spares.tsv`) | yes | yes |

The read-backs compare the LEF's outline and pins with the GDS, the
Liberty's port timing with the routed netlist and SPEF (10 ps), and each
SDC's worst setup and hold slack with sign-off's at its corner (0.01 ps, and
never of the other sign). The skew schedule, the hold-buffer figures and
the spare listings have no reader and are listed as such.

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
| tb/ | the top-level testbench and its probe at another clock |
| model/ | the reference model and the case generator |
| tests/ | generated test cases, inputs of the project's own checks, scan bench, formal proofs |
| constraints/ | SDC for both levels and modes, and the skew schedule |
| flow/ | floorplan, power grid, pins, scan, clock tree, routing, ECO and view scripts |
| eco/ | the metal-only ECO stage for a later release |
| tools/ | everything that names the team's tools |
| signoff/, designs/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks and `make signoff` |
| doc/ | specification, interface, chip-integration notes and design review |
| runs/ | run table and records |
