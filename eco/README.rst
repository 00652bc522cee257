Release 1.3 ECO
===============

Release 1.3 is a metal-only functional change of release 1.2. Release 1.2's
RTL, bench, constraints and flow stay as they are, so ``make`` still builds
its layouts, and everything that release 1.3 changes stands in this folder.

=====================  ==============================================================
File                   Content
=====================  ==============================================================
rtl.patch              The RTL change: a write to PERF clears both figures and
                       completes with OKAY (``band_regs.sv``), and ID reads
                       32'h4E43_0002 (``axi_regfile.sv``). 16 lines added, 8 removed.
tb.patch               The bench's new checks, in run ``host_writes``, and the new
                       ID value in the two existing ID checks. 57 lines added, 2
                       removed.
release-1.2.sha256     SHA-256 of release 1.2's routed DEFs, which the base rebuilt
                       from the tree must match (``scripts/check_base.sh``)
corr_band_edits.tcl    The partition's edits, one comment per edit
naryn_corr_edits.tcl   The top's edits
eco_edit.tcl           Edits on the base's routed database, then the changed nets'
                       list and a DEF without their wires
eco_route.tcl          Routing of the changed nets alone, every other net held
splice_def.py          The changed nets' wiring spliced into the edited DEF
eco_load.tcl           The patched DEF as the input of the flow's final report and
                       GDS merge
eco.mk                 The make targets
=====================  ==============================================================

The model has no patch: it takes a PERF write as a no-op, and no case file
writes PERF.

Targets
-------

``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and
applies both patches. ``make eco-synth-corr_band eco-synth-naryn_corr``
synthesize the patched RTL into ``build/eco/synth``; sign-off's equivalence
compares the patched layouts with these netlists. ``make eco-corr_band``,
``eco-views-corr_band`` and ``eco-naryn_corr`` run the ECO on the base's
routed databases, in the flow variant ``eco``, and copy the results to
``build/eco/<level>``. The top's ECO reads the patched partition's views and
GDS.

The ECO stage
-------------

Each level's ECO is three steps on its base's ``6_final.odb``:

1. The edits reconnect spare cells and existing pins. Each net that a pin
   joins or leaves is a changed net and loses its wires. The script checks
   every net that it taps against the register or gate that drives it, so it
   stops on any other base.
2. In a scratch session from the edited DEF every other signal net is made
   special, with its wires as special shapes. Global and detailed routing
   then see them as obstructions and route the changed nets alone. Without
   this, the router also moves neighbouring wires and the clock trunks,
   whatever their wire type or dont_touch.
3. The changed nets' wiring is spliced into the edited DEF, which becomes
   ``6_1_fill.odb`` of the variant. The flow's final report writes
   ``6_final`` and its parasitics, and the GDS merge takes the spliced DEF,
   so fill cells and every other net's wiring are as in the base.

No cell is added, removed, moved or resized. Sign-off's ``frozen`` check
holds the base layers, pins, outline, ports and clock tree to the base, and
its goals bound the cells changed at 0 and the nets re-routed at the count
that the edits change.
