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

<img src="runs/img/fix-1_corr_band.png" width="240" alt="Routed corr_band">

*Routed `corr_band` of run fix-1: the channel-state and accumulator macros
on the west edge, the two sample banks on the south edge, the lanes in the
middle. The routed top is in runs/fix-1.rst.*

## This build: release 1.4 with three defects mended (run fix-1)

**The figures in this README are those of run fix-1, on commit d6b7fb6:
release 1.4 with three defects at the ports mended, both levels laid out
again from the mended RTL, and SIGNOFF PASS at both levels (with `--record`,
which wrote runs/signoff.csv). The project's own checks passed on the same
layouts (runs/fix-1.rst).** The steps of `make signoff` were run one by
one in one build folder, with the top laid out twice, and not as one
`make signoff` from a clean clone. This build is not a release. It had no
`--release` run from a clean clone, no hand-off was built from it, and ID
still reads 32'h4E43_0002.

What changed against release 1.4:

- The history keeps the last five epochs across the wrap of the 8-bit
  epoch number. Each epoch taken goes to the next slot in turn (the c-th
  epoch since the core reset to slot c mod 5), where the slot used to be the
  number modulo 5 and epochs 255 and 0 shared slot 0.
- An epoch pin that is already high when a core reset ends is not taken as
  a rising edge, so no phantom epoch drops the host's first strobe.
- A sample reset leaves the toggles between the ingress and the core side
  as they are, so it no longer raises `FLAGS.epoch_skip` or `FLAGS.overrun`
  after a clear, and no false bank-ready rests on the margin of two
  synchronizers.
- The bench has a case for each defect in its existing runs (`axi`,
  `dump_stall`, `adc_stop`), and a unit testbench takes the epoch input and
  a history writer through 262 epochs (`make epoch-history`, in CI and
  `make signoff`). Each fails on release 1.4's RTL and passes now.
- The skew schedule measures the balanced registers again for each group
  and after each move, after a stale reference stopped the top's clock-tree
  stage, and the top's two code-table channels are 0.1 um narrower so that
  the die stays within 117,130 um2 with the partition one site column wider.
- The specification and interface correct four statements and close
  fourteen gaps (hold-off and stall boundaries, accesses the tables left
  out, resets, the partition's record buffers), and state the history slots
  as above.

The mends went into a new layout of both levels. No ECO or metal-change
script was written for them. The metal-only ECO stage in eco/ stays outside
the build and CI; it last ran at release 1.3 (commit 3a866fe), on release
1.2's routed layouts.

Release 1.4 is commit d1e1ec7: release 1.3's function laid out anew on both
levels, signed off with `--release` at both levels from one
`SIGNOFF_RELEASE=1 make signoff` on a clean clone, with the hand-off built
and read back (runs/release-1.4.rst). Releases 1.0 (commit c71d125), 1.1
(commit 5c91f0e), 1.2 (commit 1bf25f9), 1.3 (commit 3a866fe) and 1.4 are
rebuilt from their commits: clone, `git checkout` the commit, make `build/`
a folder or a link to one, and run `SIGNOFF_RELEASE=1 make signoff`, then
`make handoff`. Release 1.3's `make signoff` rebuilds release 1.2's base and
then applies its patches and ECO. runs/release-1.0.rst to
runs/release-1.4.rst describe those runs. Each commit's configuration
carries the limits locked at that release, so `signoff lock` there
compares with today's lock and is expected to differ.

## Targets and results

"Sign-off" marks the sign-off command's figure, "flat" the project's flat
timing or clock script on both levels' sign-off netlists and parasitics, and
"own" one of the project's checks on a level's layout. The fix-1 column is
this build (commit d6b7fb6), release 1.4's is its trial build, run base-4
(commit 1421963), whose figures the release run repeated.

| Target | Limit | fix-1 | Release 1.4 |
|---|---|---|---|
| Setup at SS, corr_band, both modes | slack >= 0 | +43.0 ps func, +357.1 ps shift (sign-off) | +39.5, +439.9 ps |
| Hold at FF, corr_band, both modes | slack >= 0 | +5.2 ps (sign-off) | +4.9 ps |
| Setup at SS, naryn_corr, both modes | slack >= 0 | +55.2 ps func, +705.2 ps shift (sign-off) | +112.8, +709.2 ps |
| Hold at FF, naryn_corr, both modes | slack >= 0 | +3.7 ps (sign-off) | +4.6 ps |
| Flat timing across the levels | slack >= 0 | setup +44.4 ps func SS; hold +3.7 ps func FF, +5.7 ps shift FF (flat) | setup +39.5 ps; hold +4.6, +6.0 ps |
| Equivalence with the RTL | proved | both levels' netlists (sign-off `equiv`, `rtl`) | the same |
| Power, whole block, steady-state window, TT | at most 96.77 mW | 79.47 mW (sign-off goal) | 78.63 mW |
| Memory clock pins behind a gate of their own | all 32 | 32 of 32; worst enable +249.4 ps setup, +94.0 ps hold (own, flat) | 32 of 32; +209.9 / +109.4 ps |
| Memory clock landing outside the groups | within 20 ps of balanced | within 8.7 ps: sample banks -3.2 to +2.3 ps, history banks +3.3 to +8.7 ps (own, flat) | within 6.6 ps |
| Block busy cycles | at most 6,528 | 6,528 (sign-off bench) | 6,528 |
| Switch cycles | at most 8 | 8 (sign-off bench) | 8 |
| Die area, corr_band / naryn_corr | at most 15,510 / 117,130 um2 | 15,507 / 117,122 um2 (sign-off) | 15,500 / 117,122 um2 |
| Partition utilization | 54%, within half a point | 53.78% (own) | 53.76% |
| SLVT share | at most 35% of cells | 6.42% corr_band, 6.29% naryn_corr (own) | 5.89%, 5.23% |
| Hold-buffer area | under 10% of cell area | 0.97% corr_band, 1.30% naryn_corr (own) | 0.92%, 1.21% |
| Spare cells | own check 1.5% to 3% of cell area, every register within 22 um | corr_band 2.01%, 13.6 um; naryn_corr 2.12%, 18.4 um (own) | 2.01%, 13.6 um; 2.13%, 18.5 um |
| clk_core insertion / skew | 600 ps / 100 ps outside groups | 496.5 / 74.7 ps (flat) | 489.3 / 56.8 ps |
| clk_smp insertion / skew | 600 ps / 100 ps | 167.9 / 6.4 ps (flat) | 166.3 / 9.1 ps |
| clk_cfg insertion / skew | 350 ps / 80 ps | 302.9 / 4.9 ps (flat) | 289.0 / 6.8 ps |
| Clock slew at TT | at most 60 ps | 35.5 ps corr_band, 41.9 ps naryn_corr (sign-off) | 50.1, 47.1 ps |
| Scheduled offsets, partition | within 150 ps, landing within 20 ps (aim 10) | bank_read +60.6 (+60), state_macro -77.3 (-80), code_window -53.5 (-50) in each of the four (flat) | +55.2 (+60), -75.3 (-80), -49.1 (-50) |
| Scheduled offsets, top | within 150 ps, landing within 20 ps (aim 10) | table_read -76.8 (-80), cfg_boundary -95.0 (-100) (flat) | -72.9 (-80), -104.1 (-100) |
| Static IR drop | 0.5% partition, 1.5% top | 0.22% partition, 0.59% top (sign-off) | 0.27%, 0.33% |
| DRC, LVS | no error beyond a stock block's | clean at both levels (sign-off) | clean |
| Coverage | 90% of lines and branches | 99.2% and 98.6% partition, 98.4% and 97.5% top (sign-off) | 99.2%, 98.5%; 98.4%, 97.5% |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30, 15 of 20; top 27 of 30, 17 of 20 (sign-off) | partition 27, 15; top 27, 17 |
| ECO margins against the rule | the worst gap of their classes, rounded up, plus 1 ps | not measured on fix-1's layouts | partition setup 5 ps where the rule asks 6; top partition pins 15 (17), setup 19 (26) (run eco-3) |

## What is closed and what is open

Closed: the specification with its block timing, field layouts, strobe
definition and reset rules; the design review (doc/design_review.rst); the
reference model and its generated cases; the RTL of both levels at
LANES = 8 with release 1.3's function and the three mends below; the
top-level bench, whose twelve runs pass at 1.0 ns with coverage and mutants
above their bars and check every history entry that a run writes;
constraints for the `func` and `shift` modes and the skew schedule with its
reasons; both levels through clock tree, routing, an ECO on the routed
layout and GDS with SIGNOFF PASS; the chip-integration notes; the project's
own checks on the routed layouts (flat timing, clocks on flat timing, memory
clock gates and their landing, scan shift through every chain, utilization,
SLVT share, hold-buffer area, spare cells, four-state reset check, the
epoch and history unit testbench). Release 1.4 closed the memory clock
landings, the sample clock of the bench and its probe at 0.909 ns, and the
clock slew of the skew-group leaves (runs bench-4, base-1 to base-4,
release-1.4).

Closed in this build (run fix-1):

- History slots across the wrap of the epoch number, the epoch taken
  without a rising edge after a core reset, and the band flags raised by a
  sample reset, each mended at its cause. The released toggle from the core
  to the ingress had the mirror of the last cause and is mended with it.
- A case for each in the bench or the unit testbench, each seen to fail on
  release 1.4's RTL with the lines in runs/fix-1.rst.
- The specification's and interface's corrections and gaps listed above.
- SIGNOFF PASS at both levels on the new layouts, with the own checks and
  the flat checks passing.

Open, with nothing listed in tb/pending or signoff/pending:

- The defects' tests leave out the overrun form of the sample-reset defect
  (the top bench cannot hold a bank back long enough in its time), the sweep
  of reset moments at the partition, and the second reset of `adc_stop`,
  which only guards the mended RTL. The bench's error for an epoch number
  that was never taken is reached by no run.
- The build is not a release: no `--release` run from a clean clone and no
  hand-off were made of it, and ID is release 1.4's.
- The ECO margins were not measured again on fix-1's layouts. On release
  1.4's layouts three fell short of the rule, each on endpoints with slack
  to spare (runs/eco-3.rst): the top's partition pins (hold gap 15.8 ps,
  margin 15 ps), the top's setup margin (gap 24.3 ps, margin 19 ps) and the
  partition's setup margin (gap 4.4 ps, margin 5 ps). A margin of its own
  for the partition pins is the proposed fix.
- The mutant at rtl/chan_datapath.sv line 404 survives, and no test at the
  ports can catch it. A k-induction proof (tests/formal/seq_window.sh, run
  in CI) shows that the loops never move between a slot's capture and its
  write-back, so the inverted capture writes back the same state. The
  directed case in `host_writes` catches a capture one run early, but not
  this mutant (runs/bench-4.rst).
- At a clk_core period of 0.909 ns the epoch hold-off of 16,384 cycles
  lasts 14.9 us, 1.82 blocks, where the specification and EPOCH_DROPS say
  two blocks (design review S2). No run of the probe places a strobe
  between 1.82 and 2 blocks after an epoch. The RTL keeps 16,384 cycles.
- A change to a level's flow configuration reruns its place target, but
  the stock stages keep their floorplan unless `FLOW_FROM=2_1_floorplan` is
  given, as the top's channel change needed (runs/fix-1.rst).
- A rebuilt partition GDS differs in its bytes from an earlier one of the
  same layout, so the top's `levels` check needs the partition signed off on
  the GDS that the top reads (runs/base-4.rst).
- The tree above the clock gates still takes most of a partition's tree
  power. Merging register gates that share an enable (run merge-2 on
  release 1.2) is left to a power job.
- Hold at FF is +5.2 ps in the partition and +3.7 ps at the top, by design:
  the repair keeps only the measured gap to sign-off.
- Figures on paths into the memories and their power rest on typical-only
  views and are estimates. A compiled memory that gates its clock inside
  saves less than the views charge.
- Mutant survivors. In fix-1's draw the partition leaves 3 of 30 and 5 of
  20 control mutants (1 proved equivalent), among them line 404 and the
  inverted first stage of the released toggle's synchronizer, which shows
  only in the cycle after a core reset; the top leaves 9, 16 and 29 of 30 and 93, 106 and 109 (rtl/chan_datapath.sv line 149) of the control draw, as in release 1.4.
  bench-3.rst gives for the top's 9, 16 and 29 why no test at the ports can
  see them.
- Inside the clean clone there is no lock to compare, so the lock check is
  not applicable there; `signoff lock` passes in the working copy.
- Test patterns are not delivered; scan is checked by shifting through every
  chain.

CI (`.ci/run`) passed 16 of 16 steps in 1,566 s on a clean clone of commit
d6b7fb6 with an empty HOME, at low priority beside the top's sign-off run:
the bench with coverage and mutants at both levels, the epoch and history
unit testbench, the partition through placement with its early sign-off,
and the own checks' tests (56 cases, the line 404 proof among them). Later
commits change the documents, runs/ and runs/signoff.csv only.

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
| `make epoch-history` | the epoch input and a history writer through the wrap of the epoch number (unit testbench) |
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

No hand-off was built from this build (run fix-1). The manifest takes its
release name from `HANDOFF_RELEASE`, 1.4 by default, so a hand-off of this
commit must give it another name.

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
