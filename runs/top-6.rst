top-6: the top on route-5, with measured repair margins and spare cells
=======================================================================

top-5 signed off with 634.5 um2 of hold buffers, 8.8% of the top's cell
area, most of them on scan hops between flops of equal clock latency. top-6
is the top of release 1.1, built on route-5's views from the same frozen RTL
and netlist, with the changes of route-5 applied at the top as well: smaller
tree buffers, hold repaired in the ECO alone to the margins of run eco-1
(8 ps on scan hops, 12 ps on other paths, set by the ports' 10.1 ps gap,
8 ps at the memories, 18 ps of setup), scan chains that keep the
``cfg_boundary`` members together, port nets and spares held from the tree
stage on, and 68 spare clusters on a 28 um grid. The strip follows the
smaller partition: 781.6 x 149.9 um (117,122 um2) against 794.1 x 153.4 um.

Hold
----

The ECO found 988 endpoints under the scan margin and 34 more under the
other paths' margin on the routed layout, and added 1,246 HB cells; no second
round was needed (7.9 ps on the scan hops,
11.1 ps on the others, in the ECO's own timing). The tree stage's setup
repair fixed 5 endpoints on the way with 9 buffers.

============================  ===============  ===============
Figure                        top-5            top-6
============================  ===============  ===============
Hold buffers                  10,289           1,255
Hold-buffer area (um2)        634.49 (8.84%)   101.08 (1.54%)
SLVT share of cells           4.15%            5.20%
Clock-tree buffers            1,684            1,933
Spare cells                   none             1,224 (2.13%)
``table_read`` (plan -80)     -65.8            -77.3
``cfg_boundary`` (plan -100)  -101.1           -98.9
============================  ===============  ===============

Sign-off
--------

The sign-off run on top-6 (release-1.1) passed: setup +68.4 ps in func
and +701.2 ps in shift at SS, hold +4.3 ps at FF in both modes, IR drop
0.48%, no DRC violation, 132.52 mW on the workload. In flat timing of both
levels, setup is +31.1 ps (the partition's own paths) and hold +4.3 ps in
func and +5.2 ps in shift. The groups above are from the flat clock check.

The tree is 1,565 BUFx2, 140 BUFx4f, 139 BUFx6f and 61 BUFx12 below the 28
BUFx16f of the trunk. Its flat insertion is 468.4 ps with 56.2 ps of skew
outside groups (449.1 and 51.3 ps in top-5), and the hub's balanced latency
is 371.1 ps against the partitions' 369.1 to 375.1 ps. The top's own clock
tree takes 4.21 mW on the workload against 4.55 mW (runs/power-2.rst).

Not run or not changed
----------------------

The top still runs a single trial global route for its groups;
``table_read`` landed 2.7 ps from plan this time without a repeated trial.
The ECO's margins at the top were measured on top-5 and not measured again
on top-6.
