route-5: the partition with smaller tree buffers, measured repair margins, spare cells and a 54% outline
========================================================================================================

route-4 signed off with 232.5 um2 of hold buffers (5.2% of its cell area),
a tree of BUFx12 cells only, no spare cells and a core at 52.1%. route-5 is
the partition of release 1.1, built from the same frozen RTL and netlist.
Ten trial builds led to it, each judged at global route, after the ECO and
with the project's own checks, and three of them with sign-off's timing and
electrical checks (``--only slack,electrical``).

Clock tree
----------

The power breakdown of release 1.0 (power-1) put the tree's buffers at
2.6 mW of the partition's 24.3 mW, the largest line that the layout
controls. With BUFx12 as the only tree cell, each clock gate drove a BUFx12
for about nine registers. The tree builder now sizes from BUFx12, BUFx6f,
BUFx4f and BUFx2. At the tree stage, on placement estimates with every clock
toggling, the clock group's power fell from 4.95 to 4.02 mW; route-5's tree
has 604 BUFx2, 223 BUFx4f, 58 BUFx6f and 16 BUFx12. On sign-off's
parasitics clk_core's insertion went from 260.8 to 271.5 ps and its skew
from 28.9 to 42.6 ps, and all three groups land within 8 ps of plan. On the
workload the tree did not save power (power-2): its cost is in the trunk
above the clock gates, which the smaller cells did not shorten.

Hold
----

The ECO's margins now come from run eco-1 (6 ps on scan hops, 9 ps on
other paths, 6 ps at the memories, 5 ps of setup). Three more causes of hold
buffers came out on the way:

- The tree stage repaired hold on placement estimates at 0 ps, and put 975
  BUFx2 at 453 endpoints (trial 2) before the ECO added its own. It now
  repairs setup only, and hold is repaired once, on extraction.
- The router pads endpoints that meet their hold margin narrowly: 454 more
  cells in trial 3. The ECO now asks it to mend missed endpoints only.
- Scan stitching ordered flops by place alone, so ``code_window`` members,
  clocked about 50 ps early, alternated with balanced flops along the
  chains, and every hop out of the group needed buffers for the offset. The
  chains now hold each group's members in one run (trial 7).

Sign-off then ran on trial 5 and found hold at +2.2 ps, on the sample
banks' write address. The memory inputs' margin had been set from eco-1's
gap with the release's extra 4 ps already on them; without it the gap is
4.6 ps, and the memory margin is now 6 ps (+5.2 ps at sign-off in trial 7).

Trial 5 also failed sign-off's port check: setup repair at the tree stage
had moved the reset synchronizer's first flop onto ``rst_core_n`` itself.
Port nets are now held under dont_touch from the tree stage on.

Spare cells
-----------

The spare clusters go in after global placement, on a 20 um grid: 37
clusters of 22 cells, 814 cells and 86.85 um2 (2.0% of the cell area), the
farthest register 13.5 um from a cluster. Trial 1 took them through
sign-off's structure, equivalence, RTL and crossing checks, which passed
with no allowance. Two repairs still touched them: the tree stage's repair
swapped all 74 spare flops to RVT (trial 7), and legalization moved 42
spares by a few sites. From the tree stage on the spare flops are under
dont_touch and every spare is fixed in place. Fixing them before the tree
instead (trial 9) left eight gcell edges over capacity at global route, which
the stage's gate stopped.

Outline
-------

The outline is derived from the synthesized netlist with shares measured
on these trials: 7.4% for tree, taps and repair other than hold, 1.2% for
hold buffers (0.9% measured) and 2% of the final area for spares. Trial 2,
sized on a hold estimate of 2.5%, came out at 54.16% and failed the
utilization check; trial 5 onwards, at 53.8%. The die is 117.9 x 131.5 um
(15,500 um2) against route-4's 121.0 x 135.0 um (16,337 um2).

Trials
------

====  ============================================  ======  ==========  ============================
Run   Change                                        Util.   Hold um2    Verdict
====  ============================================  ======  ==========  ============================
r-4   release 1.0                                   52.14%  232.45      SIGNOFF PASS
1     smaller tree buffers, spare cells             52.27%  238.15      structure, equiv, rtl pass
2     eco-1 margins, outline at 54% (hold 2.5%)     54.16%  125.15      utilization over 54%
3     no hold repair at the tree stage              53.70%  89.58       own checks pass
4     missed endpoints only                         53.65%  36.26       own checks pass
5     outline from trial 4's shares                 53.85%  47.55       hold +2.2 ps, port check fails
6     port nets held                                53.86%  48.42       own checks pass
7     group runs in the chains, memory margin 6     53.87%  30.43       setup +36.6, hold +5.2 ps
8     spare flops held after the tree               53.78%  30.94       spares unchanged in size
9     spares fixed before the tree                  n/a     n/a         8 gcell edges over capacity
10    spares fixed after the tree                   53.76%  30.94       no spare moved after the tree
====  ============================================  ======  ==========  ============================

The trial figures are the project's utilization and hold-area checks on
each final layout; setup and hold are sign-off's. route-5 is trial 10's
settings built from a clean clone (release-1.1), whose DEF is byte-identical
to trial 10's.

=================================  ==============  ==============
Figure                             route-4         route-5
=================================  ==============  ==============
Setup slack SS (ps)                +47.6           +31.1
Hold slack FF (ps)                 +19.2           +5.2
Hold buffers                       3,494           486
Hold-buffer area (um2)             232.5 (5.2%)    30.9 (0.72%)
Spare cells                        none            814 (2.01%)
Utilization                        52.1%           53.8%
Die (um)                           121.0 x 135.0   117.9 x 131.5
SLVT share of cells                5.4%            6.2%
Power on the workload (mW)         24.33           24.40
``bank_read`` (plan +60)           +56.6           +52.3
``state_macro`` (plan -80)         -74.2           -75.7
``code_window`` (plan -50)         -42.8           -50.9
=================================  ==============  ==============

Setup and hold are sign-off's, the groups the project's clock check on the
sign-off parasitics.
