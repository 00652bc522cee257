route-2: partition signed off
=============================

route-1 left three items open. The partition was rebuilt from synthesis with
four changes and run whole through the sign-off command twice: once with
``--record`` to write runs/signoff.csv, and once more after the open rows were
cleared (commit b7305c9, 6 jobs).

::

  SIGNOFF PASS corr_band: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults

.. image:: img/route-2_corr_band.png

=================================  ==============  ==============
Figure                             route-1         route-2
=================================  ==============  ==============
Setup slack SS (ps)                +39.0           +32.6
Hold slack FF (ps)                 +11.3           +21.5
Port skew, clk_core at SS (ps)     57.6 (fail)     13.9
Global-route edges over capacity   7               0
Static IR drop                     0.48%           0.31%
Die (um)                           117.8 x 131.5   119.3 x 133.1
Utilization                        55.1%           55.5%
Hold buffers (share of cell area)  4.9%            10.6%
=================================  ==============  ==============

The changes:

- Scan chains no longer start or end on a member of a skew group, found by
  the schedule's own queries. The three chains that had started on
  ``bank_read`` registers now start elsewhere, and each chain ends on its
  lowest allowed flop, near the south-edge scan ports.
- The overflow sat in front of the state macros' pin edge, where both macros'
  read and write buses run north-south to the load logic. A 4 um soft channel
  along that edge and half density in front of the join between the macros
  brought it to zero. The gate on overflow is back at zero. The earlier count
  of 7 came from a congestion report left over from an older run; the flow
  now clears old reports first.
- The two macro nudges moved from the tree hook into the floorplan, derived
  from the M5 pitch and the macros' supply-bar period.
- The M5 strap pitch went from 5.4 to 3.24 um.

The project's own checks on this layout:

::

  check_clocks     clk_core insertion 262.8 ps, skew 35.2 ps; clk_smp 181.5 / 18.7 ps
                   bank_read +50.0 (plan +60), state_macro -69.5 (-80),
                   code_window -41.6 (-50)                                 PASS
  check_vt_share   SLVT 5.27% of 32,113 cells                              PASS
  scan shift       5 chains (1338, 1338, 1338, 1336, 246 stages)           SCAN PASS
  check_utilization  55.51% against 54%                                    FAIL
  check_hold_area    10.62% of cell area against under 10%                 FAIL

Two of the specification's targets are missed. The hold margin was raised
from 20 to 30 ps after one trial ended at +7.2 ps of fast-corner hold, and
that margin more than doubled the hold buffers (6,283), which also pushed
utilization past 54%. The next rebuild should hold the margin near 20 ps,
with the few ps that flat timing costs checked by the flat-timing script,
and size the core for the hold buffers.
