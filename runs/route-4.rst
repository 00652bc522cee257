route-4: partition hold repaired on the routed layout, groups landed on trial routes
====================================================================================

route-3 signed off with thin margins: +13.2 ps of fast-corner hold, and two
of the three scheduled groups 16 ps from plan (``bank_read`` +43.8 ps
against +60, ``state_macro`` -95.7 against -80). route-4 is the partition
that the release run built from a clean clone of commit c71d125 (8 threads
for the flow, 8 jobs for the sign-off command); its placement is route-3's.

Hold
----

route-3 repaired hold to 20 ps at the tree and again after global routing,
on estimates. Between global and detailed routing fast-corner hold moved by
several picoseconds, so the margin had to cover that on every path, and what
was left at sign-off still depended on it. Hold is now repaired where it
fails at the tree (margin 0), not at all after global routing, and to 19 ps
by the new ECO stage on the routed layout's own extraction, read at SS and
FF. The ECO uses the platform's HB hold buffers, which every other repair
leaves alone.

The first trial of the ECO read the SDC before any parasitics. Its port
budgets take the register nearest the mean clock arrival as reference, and
that choice, made without wires, left the port paths 15 ps better in the ECO
than at sign-off: the flow reported +21.6 ps and sign-off +6.1 ps, on
``scan_in[0]`` into a lane register's ``SI``. The ECO now reads the SDC again
on each extraction. The memories' clock pins also get 4 ps more hold
uncertainty in the ECO, because sign-off judged a memory input about 3 ps
worse than the ECO's extraction did on a trial top.

Groups
------

Each landing was off for a different reason:

- ``bank_read`` stopped at the edge of the schedule's 15 ps tolerance
  (+43.3 ps at the tree). One more BUFx12f moves it by about 20 ps, so its
  tolerance is now 8 ps.
- ``state_macro`` sat at -81 ps on the placement estimate and -98 ps on
  global routing. A trial global route now measures every group, the
  schedule lands it again with its aim moved by the difference, and the
  trial is repeated until every group lies within 8 ps of plan on it, three
  times at most. On route-4's tree the first trial re-aimed ``state_macro``
  to -63 ps; once landed there it drifted by +2 ps instead of -17, and the
  third trial had every group within 4.8 ps.
- ``code_window`` sits behind clock gates, which the schedule never passes.
  Its gates are moved up the tree again while it stays more than 8 ps late;
  on route-4's tree one level was enough (-47.8 ps at the tree).

Without repair after global routing, one trial build left four gcell edges
one track over the adjusted capacity, each with free tracks, at the lane
fan-out. The global-route gate now accepts up to four such edges, as the
top's does, and detailed routing finished that trial with no violation.
route-4 itself had no edge over capacity.

Results
-------

=================================  ==============  ==============
Figure                             route-3         route-4
=================================  ==============  ==============
Setup slack SS (ps)                +43.7           +47.6
Hold slack FF (ps)                 +13.2           +19.2
Hold buffers (share of cell area)  3,357 (6.0%)    3,494 (5.2%)
Hold-buffer area (um2)             273.4           232.5
Utilization                        52.5%           52.1%
SLVT share of cells                6.0%            5.4%
``bank_read`` (plan +60)           +43.8           +56.6
``state_macro`` (plan -80)         -95.7           -74.2
``code_window`` (plan -50)         -42.6           -42.8
=================================  ==============  ==============

Groups are from the project's clock check on the sign-off parasitics, the
partition alone (route-3 from flat timing). The release run's sign-off lines
and the own checks are in runs/release-1.0.rst.

Trials
------

Three trial builds on the way decided the settings. Their placement
database differed from the clean build's, because the stock flow redid the
placement stages after ``config.mk`` changed, so their figures are not
route-4's:

================================  =====================  ==============
Trial                             Hold FF, sign-off      Hold area
================================  =====================  ==============
20 ps at the tree, ECO at 21 ps   +6.1 ps (SDC read      7.2%
                                  before parasitics)
0 ps at the tree, ECO at 19 ps,   +19.4 ps               4.8%
SDC read on the extraction
================================  =====================  ==============

A tolerance of 8 ps on every group made ``state_macro`` and ``code_window``
oscillate around their aim, and the schedule failed with every cell.
