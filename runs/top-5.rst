top-5: the top's hold repaired on the routed layout, the hub balanced to the partitions
=======================================================================================

top-4 signed off with hold buffers on 9.3% of the top's cell area, and in
flat timing its hub registers were clocked about 30 ps after the
partitions' (75.2 ps of the 100 ps skew budget outside groups). top-5 is the
top that the release run built from a clean clone of commit c71d125, on the
views of route-4 (6 threads for the flow, 8 jobs for the sign-off command).

Hold buffers
------------

top-4 repaired hold to 30 ps at the tree and again after global routing, and
freed the HB hold buffers for every repair, so that repair also took 1,145
of them as slew and 1,119 as rebuffer cells. A probe of a trial layout
traced 905 scan hops: 625 had both flops within 2.5 ps of the same clock
latency and one hold buffer, and 214 had none. The hops need their buffers
because of the margin, not because the chain crosses the tree's leaves, so
restitching after the tree would save few of them. The repair margin itself
was the lever:

- The tree stage repairs hold only where it fails on the placement estimate,
  global routing does no repair, and the ECO on the routed layout repairs
  hold to 19 ps on extracted parasitics, with 4 ps more at the memories'
  clock pins and a second round where a corner stays under 18 ps.
- HB cells are barred from every repair but hold repair.

=============================================  ===========  ===========  ===========
Top (trial builds and top-5)                   Hold FF      Hold area    Setup SS
=============================================  ===========  ===========  ===========
top-4: 30 ps at the tree and global route      +18.0        9.3%         +89.5
tree 10 ps, ECO 21 ps (trial, flow's figure)   +19.4        9.3%         +30.2
tree 0 ps, ECO 19 ps (trial, flow's figure)    +19.2        7.9%         +52.1
tree 0, ECO 19 ps on route-4's trial views     +15.7        7.4%         +105.2
top-5: as above, 4 ps more at the memories     +18.7        8.8%         +79.2
=============================================  ===========  ===========  ===========

The fourth row missed top-4's +18.0 ps at a history bank's data input,
which sign-off judged 3 ps worse than the ECO's extraction. The memories'
extra margin brought hold back to +18.7 ps. It also triggered a second ECO
round, which found 9 endpoints under the margin and inserted 892 hold
buffers (about 55 um2, 0.8 points of the share). The trial
rows ran on earlier partition views, and each top was placed again, so their
areas vary by a point or so between builds. The share is well under 10%,
though not by as much as the trials suggested.

The ECO's hold buffers also sit on functional paths whose setup slack is
small, which cost setup in the first trial (from +83 ps before the ECO to
+30 ps). The ECO now repairs setup to 40 ps after hold.

Hub against the partitions
--------------------------

The hub was balanced against the trunk latency to each partition pin plus
the partition's balanced latency from its own report. That report drives
``clk_core`` with a ``BUFx4`` input driver, which added about 20 ps that the
real trunk does not have. The partition's balanced latency is now measured
from its clock pin in the session that writes its timing views, without a
driver (160.6 ps at SS for route-4), and the top reads it from the views'
folder.

==============================================  ==============  ==============
Flat timing, SS                                 top-4, route-3  top-5, route-4
==============================================  ==============  ==============
Hub's balanced clk_core                         395.4 ps        356.7 ps
Partitions' balanced clk_core                   363.7 to 366.0  352.8 to 358.3
clk_core skew outside groups                    75.2 ps         51.3 ps
clk_core insertion                              458.6 ps        449.1 ps
``table_read`` (plan -80)                       -72.2           -65.8
``cfg_boundary`` (plan -100)                    -91.2           -101.1
==============================================  ==============  ==============

``table_read`` lands 14 ps short of plan, within the specification's 20 ps
but not within 10. Its trial route measured -112.0 ps against -91.2 ps on
the placement estimate and aimed it at -59 ps, but once landed there the
drift did not come back. The partition's tree now repeats its trial route
for the same reason; the top's runs one trial, and the repeat is the next
step for ``table_read``.

Results
-------

=================================  ==============  ==============
Figure                             top-4           top-5
=================================  ==============  ==============
Setup slack SS (ps)                +89.5           +79.2
Hold slack FF (ps)                 +18.0           +18.7
Hold buffers (share of cell area)  10,898 (9.3%)   10,289 (8.8%)
Repair buffers                     12,119          4,887
Cells of the top's own             54,515          46,643
SLVT share of cells                8.3%            4.1%
=================================  ==============  ==============

The release run's sign-off lines and the own checks are in
runs/release-1.0.rst.

.. image:: img/top-5_naryn_corr.png
