Runs
====

One row per run that decided something. Slack is at the slow corner (SS)
with the functional clocks; hold, routing overflow and DRC count appear once
those stages exist. Area is standard-cell area without macros.

=======  =======  ==========  ================  =========  ===========  ======  ========  =====  ===================
Run      Commit   Level       Stage reached     WNS (ps)   TNS (ps)     Hold    Overflow  DRC    Area
=======  =======  ==========  ================  =========  ===========  ======  ========  =====  ===================
synth-1  6f6a044  corr_band   synthesis         n/a        n/a          n/a     n/a       n/a    23,017 cells, 3,448 um2
synth-1  6f6a044  naryn_corr  synthesis         n/a        n/a          n/a     n/a       n/a    23,892 cells (own)
place-1  6f6a044  corr_band   detailed place    -2.5       -2.5         n/a     n/a       n/a    24,723 cells, 53%
place-1  6f6a044  naryn_corr  detailed place    -341.7     -23,002.8    n/a     n/a       n/a    28,886 cells (own)
place-2  6521e2f  corr_band   detailed place    +51.9      0.0          n/a     n/a       n/a    25,151 cells, 52%
place-2  6521e2f  naryn_corr  detailed place    -19.9      -56.0        n/a     n/a       n/a    29,311 cells (own)
route-1  84888f9  corr_band   sign-off          +39.0      0.0          +11.3   7 edges   0      28,602 cells, 55.1%
route-2  b7305c9  corr_band   SIGNOFF PASS      +32.6      0.0          +21.5   0         0      32,113 cells, 55.5%
top-1    7ffcda5  naryn_corr  sign-off (FAIL)   +96.0      0.0          +14.8   0         0      45,353 cells, 74.4%
top-1    cf0bd87  naryn_corr  global route      -9.1       n/a          +20.0   62 edges  n/a    35,989 cells placed
top-2    6a34fdd  naryn_corr  sign-off (FAIL)   -86.4      -237.2       +2.7    0         0      49,104 cells, 75.1%
route-3  142c1aa  corr_band   SIGNOFF PASS      +43.7      0.0          +13.2   0         0      29,247 cells, 52.5%
top-3    9fc6873  naryn_corr  sign-off (OPEN)   -52.3      n/a          +24.1   2 edges*  n/a    57,240 cells, 8,265 um2
top-4    0927a8e  naryn_corr  SIGNOFF PASS      +89.5      0.0          +18.0   2 edges*  0      54,515 cells, 7,835 um2
route-4  c71d125  corr_band   SIGNOFF PASS      +47.6      0.0          +19.2   0         0      29,244 cells, 52.1%
top-5    c71d125  naryn_corr  SIGNOFF PASS      +79.2      0.0          +18.7   0         0      46,643 cells, 7,174 um2
route-5  5c91f0e  corr_band   SIGNOFF PASS      +31.1      0.0          +5.2    0         0      27,383 cells, 53.8%
top-6    5c91f0e  naryn_corr  SIGNOFF PASS      +68.4      0.0          +4.3    0         0      39,085 cells, 6,564 um2
route-6  1bf25f9  corr_band   SIGNOFF PASS      +20.3      0.0          +3.3    0         0      27,591 cells, 54.0%
top-7    1bf25f9  naryn_corr  SIGNOFF PASS      +44.3      0.0          +5.5    0         0      38,925 cells, 6,531 um2
merge-1  a835775  corr_band   sign-off (FAIL)   +38.7†     0.0          +6.1†   0         n/a    26,307 cells
merge-2  f90317d  corr_band   sign-off (FAIL)‡  +45.2      0.0          +4.2    0         0      26,189 cells, 52.5%
eco-m-1  3090622  corr_band   SIGNOFF PASS§     +20.2      0.0          +3.4    0         0      27,591 cells, 54.0%
eco-m-1  3090622  naryn_corr  SIGNOFF PASS§     +44.3      0.0          +5.5    0         0      38,925 cells, 6,531 um2
base-1   1c3686a  corr_band   sign-off (slack)  +44.5      n/a          +5.0    0         n/a    not kept
base-1   1c3686a  naryn_corr  sign-off (slack)  +67.9      n/a          +4.8    0         n/a    not kept
base-2   118c263  corr_band   sign-off (FAIL)   +37.8      0.0          +5.0    0         0      not kept
base-2   118c263  naryn_corr  sign-off (slack)  +110.2     n/a          +5.9    0         n/a    not kept
base-3   1e03d9f  corr_band   SIGNOFF PASS      +39.5      0.0          +4.9    0         0      27,368 cells, 53.8%
base-3   1e03d9f  naryn_corr  sign-off (FAIL)   +106.7     0.0          +4.8    0         0      38,902 cells, 6,539 um2
base-4   1421963  naryn_corr  SIGNOFF PASS      +112.8     0.0          +4.6    0         0      39,009 cells, 6,554 um2
fix-1    80c6e59  corr_band   SIGNOFF PASS      +43.0      0.0          +5.2    0         0      27,488 cells, 53.8%
fix-1    80c6e59  naryn_corr  sign-off (FAIL)¶  +33.3      0.0          +4.7    0         0      39,438 cells, 6,568 um2
fix-1    d6b7fb6  naryn_corr  SIGNOFF PASS      +55.2      0.0          +3.7    0         0      39,480 cells, 6,585 um2
=======  =======  ==========  ================  =========  ===========  ======  ========  =====  ===================

\* One track over the adjusted capacity each, with free tracks; detailed
routing closed with no violation. top-3's sign-off run was stopped in its DRC
step, and its hold figure is the flow's.
† The flow's report; the sign-off run failed ``clocks`` and was stopped.
‡ Every check passed but ``record``, which compares with release 1.2's figures.
¶ Every check passed but ``goals``: the die was 117,155 um2, over 117,130.
§ eco-m-1 is eco-metal-1: release 1.3's metal-only ECO on release 1.2's
routed layouts, signed off with ``-D variant=eco --record``; 8 spares used
and 26 nets routed again in the partition, 4 nets at the top.
"sign-off (slack)" is a sign-off run of ``--only slack``. The cell counts and
areas of base-1 and base-2 were not written down before their layouts were
replaced.

Records:

- synth-1.rst: first synthesis at full size, and the choice of LANES.
- place-1.rst: first placement of both levels.
- place-2.rst: placement after the loop and discriminator changes.
- bench-1.rst: the bench under sign-off and the first mutant runs.
- route-1.rst: the partition to GDS and its first whole sign-off run.
- bench-2.rst: better tests for the surviving mutants.
- route-2.rst: the partition signed off, with its two missed own targets.
- top-1.rst: the top to GDS, its first whole sign-off run and the rebuild.
- top-2.rst: the top routed from the frozen RTL, and its sign-off run.
- route-3.rst: the partition rebuilt at a 20 ps hold margin, utilization and hold area met.
- top-3.rst: the top on route-3, scan ports below their pins, groups aimed through a trial route.
- top-4.rst: port buffers at their ports and HB hold buffers; the top signed off.
- bench-3.rst: mutant 30 caught, the reasons why 9, 16 and 29 cannot be seen at the ports, and history entries checked in every run.
- route-4.rst: the partition's hold repaired on the routed layout, its groups landed on repeated trial routes.
- top-5.rst: the top's hold buffers, and its hub balanced to the partitions' latency from their clock pin.
- release-1.0.rst: one ``make signoff`` from a clean clone with ``--release`` at each level, and the hand-off.
- power-1.rst: release 1.0's workload power by line, clock gating and memory enables.
- eco-1.rst: the ECO's timing against sign-off's by class of path, and the repair margins set from it.
- route-5.rst: the partition with smaller tree buffers, measured margins, spare cells and a 54% outline.
- top-6.rst: the top on route-5, with measured margins and spare cells.
- power-2.rst: release 1.1's workload power by line against release 1.0.
- release-1.1.rst: the clean build of release 1.1, its sign-off runs with ``--record`` and the hand-off.
- power-3.rst: release 1.1's power on the steady-state window of the workload, line by line against the whole run.
- eco-2.rst: the ECO's timing against sign-off's on release 1.2's layouts, with the memory gates' enables as a class.
- route-6.rst: the partition with its memory clocks gated.
- top-7.rst: the top with its memory clocks gated, on route-6, with flat timing and clocks.
- release-1.2.rst: the clean build of release 1.2 with ``--release`` at each level, the equivalence with release 1.1 and the hand-off.
- power-4.rst: release 1.2's power by line against release 1.1, the whole-run figures of three releases, and register gates merged by enable (merge-1, merge-2).
- eco-metal-1.rst: release 1.3's patches and metal-only ECO on release 1.2's layouts, trial build and record, and the trace of release 1.2's mutant 109.
- release-1.3.rst: the clean build of release 1.3: release 1.2's base rebuilt and checked, the ECO, both patched levels signed off with ``--release``, and the hand-off.
- bench-4.rst: the bench's own sample clock, its derived bounds, the line 404 mutant and the probe at 0.909 ns.
- base-1.rst: release 1.3's function laid out anew, the memories landed, and why the top's groups came out late.
- base-2.rst: estimates from the extraction rules and nearest trims; the partition's clock slew failure.
- eco-3.rst: the ECO's gap to sign-off on base-2's and on the release layouts, and the margins by the rule.
- base-3.rst: the first trial build of release 1.4; the partition signed off, the top's clock slew failure.
- base-4.rst: the top built again with the slew rule for trim cells, and the record.
- release-1.4.rst: one ``make signoff`` from a clean clone with ``--release`` at each level, and the hand-off.
- fix-1.rst: three defects at the ports mended, their tests, the skew schedule's stale reference, the top's die area, and both levels signed off again.
