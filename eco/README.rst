Metal-only ECO stage
====================

A metal-only release keeps the routed layers below metal of its base and
changes only wiring and the use of spare cells. Release 1.3 was one: its
function now stands in ``rtl/`` and ``tb/``, and its edits, patches and
sign-off configuration are in its own commit (see the README, "Releases").
This folder keeps the stage that such a release runs on a routed base, so
that the next one starts from it.

=====================  ==============================================================
File                   Content
=====================  ==============================================================
eco_edit.tcl           Edits on the base's routed database, then the changed nets'
                       list and a DEF without their wires
eco_route.tcl          Routing of the changed nets alone, every other net held
splice_def.py          The changed nets' wiring spliced into the edited DEF
eco_load.tcl           The patched DEF as the input of the flow's final report and
                       GDS merge
eco.mk                 The make targets
=====================  ==============================================================

Use
---

The edits of each level stand in one script, ``corr_band_edits.tcl`` or
``naryn_corr_edits.tcl``, in a folder that ``ECO_EDITS`` names. They use the
procedures of ``eco_edit.tcl``: ``expect_driver`` and ``expect_pin`` check
every net that an edit taps against the register or gate at its end, so an
edit stops on any other base, and ``eco_connect`` reconnects a spare or an
existing pin. ``make metal-eco-corr_band ECO_EDITS=DIR``, then
``metal-eco-views-corr_band`` and ``metal-eco-naryn_corr``, run the stage
on the routed databases in ``build/LEVEL`` and copy the results to
``build/eco/LEVEL``. The top's ECO reads the patched partition's views and
GDS.

The patched levels need a sign-off configuration of their own that includes
the locked limits and has a ``[frozen]`` table against the base, goals of 0
cells changed and of the nets that the edits change, and the patched RTL's
synthesis as the reference of ``equiv``. ``scripts/gds_xor.py`` compares the
patched GDS with the base's layer by layer, ``scripts/eco_paths.tcl`` gives
sign-off's slack through every changed net, ``scripts/list_spares.tcl``
(``CHECK_USED``) lists the spares used, and ``scripts/eco_change_list.py``
writes the change list for the hand-off.

The stage
---------

Each level's ECO is three steps on its base's ``6_final.odb``:

1. The edits reconnect spare cells and existing pins. Each net that a pin
   joins or leaves is a changed net and loses its wires.
2. In a scratch session from the edited DEF every other signal net is made
   special, with its wires as special shapes. Global and detailed routing
   then see them as obstructions and route the changed nets alone. Without
   this, the router also moves neighbouring wires and the clock trunks,
   whatever their wire type or dont_touch.
3. The changed nets' wiring is spliced into the edited DEF, which becomes
   ``6_1_fill.odb`` of the flow variant ``eco``. The flow's final report
   writes ``6_final`` and its parasitics, and the GDS merge takes the
   spliced DEF, so fill cells and every other net's wiring are as in the
   base.

No cell is added, removed, moved or resized.
