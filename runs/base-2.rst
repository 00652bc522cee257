base-2: extraction-rule estimates and nearest trims in the tree stage
=====================================================================

Run base-1 found that the trial routes price the top's long hub tree about
18 ps slower than extraction, so the groups that they aim come out late.
This run is the first layout of both levels with the three changes of the
tree stage that base-1 proposed (commit 118c263): the router's estimates
follow the extraction rules, each trimming step takes the cell of ten that
lands its group nearest the aim, and a late group drops its own trimming
buffers before it is moved up the tree. The ECO margins were those of
a425a51 (top hold 12 ps, top setup 19 ps, partition memory inputs 8 ps).

Landings
--------

With estimates that follow extraction, every group and every gated memory
landed where the trial route put it. Flat, on sign-off's netlists and
parasitics:

================================  ===============  ===============  ==========
Clock pins                        Plan or aim      base-2           base-1
================================  ===============  ===============  ==========
``bank_read`` (each partition)    +60 ps           within 5 ps      +53.9
``state_macro``                   -80 ps           within 5 ps      -80.0
``code_window``                   -50 ps           within 5 ps      -50.0
``table_read`` (top)              -80 ps           within 5 ps      -65.3
``cfg_boundary`` (top)            -100 ps          within 5 ps      -87.1
Gated memories outside groups     balanced         within 5.9 ps    within 14
================================  ===============  ===============  ==========

``clk_core`` had 494.2 ps of insertion and 58.6 ps of skew outside the
groups, flat.

The partition's clock slew
--------------------------

The partition's whole sign-off run failed one check, ``clocks``, on the clock
slew at TT: 65.9 ps against the limit of 60 ps, on 23 of 5,598 clock pins.
All 23 sat on leaf nets of ``bank_read`` and ``code_window`` whose trim
buffer the nearest-cell search had taken from the weaker cells (BUFx2 in LVT
and RVT). Those cells land a memory pin well, since its load is one pin, but
a leaf net of registers drives too slowly with them. From commit 5d6c7c8 a
group with register pins chooses among the SLVT buffers alone, and the
memory groups keep all ten cells.

Figures
-------

=====================================  ==============  ==============
Figure (sign-off, ``--only slack``)    corr_band       naryn_corr
=====================================  ==============  ==============
Setup at SS, func                      +37.8 ps        +110.2 ps
Hold at FF                             +5.0 ps         +5.9 ps
=====================================  ==============  ==============

Run eco-3 measured the ECO's gap to sign-off on these layouts. It found the
top's partition pins 13.2 ps apart, against a hold margin of 12 ps, so the
top's ``ECO_HOLD_MARGIN`` is 15 ps from commit 1e03d9f (runs/eco-3.rst).

The layouts of this run:

.. image:: img/base-2_corr_band.png
   :width: 240

.. image:: img/base-2_naryn_corr.png
   :width: 720

Not run: the top's whole sign-off run (it left no report; its timing tables
equalled the slack-only run's), and the own checks other than the clock and
memory-gate checks. Run base-3 is the trial build with both fixes.
