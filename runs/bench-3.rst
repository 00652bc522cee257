bench-3: the four survivors of bench-2, and history entries in every run
========================================================================

The bench of the commit that adds this record, on the RTL frozen at 55859f7.
Only ``tb/naryn_corr_tb.sv`` and ``tb/README.rst`` changed. No run was added,
since the design's bench already has the twelve runs that the sign-off
command allows, so the tests went into existing runs.

What each survivor changes
--------------------------

The mutant list and changes are in ``mutants/mutants.csv`` of the sign-off
output, and the changed logic in ``mutants/mutated.v``.

Mutant 30 (``cdc_sync.sv:15``, band 2's epoch-number synchronizer). The stuck
bit is the input of stage 1 bit 3 in both branches, not only its reset
value, so band 2 never sees bit 3 of the Gray-coded epoch number. That bit
first rises at epoch 8 (Gray 1100): band 2 would mark nothing at epoch 8, and
read number 6 with a skip at epoch 9. No run reached epoch 8.

Mutant 9 (``cfg_bridge.sv:228``, ``core_wdata[3]`` inverted). The register
holds through its own mutated output, so between two accesses bit 3 flips
every clk_core cycle and its readers see it inverted. Every reader captures
the write data exactly one cycle after the dispatch cycle: the table staging
registers on the one-cycle table strobe, and a band's command port because
``cmd_ready`` is always high when ``cmd_valid`` rises (one access at a time,
and both sides leave core reset through identical synchronizers). In that
cycle the bit has flipped once and is read inverted, which gives the written
value. No port can see it. A scratch probe over all twelve runs found no cycle
with ``cmd_valid`` high and ``cmd_ready`` low.

Mutant 29 (``fetch_port.sv:53``, band 1). ``done`` rises on the first of the
two fetch responses instead of the second, and falls on the second, so the
prefetch reports the channel ready one cycle early. The second word arrives
one cycle after the first (at most five with four other requesters on the
table, by the round robin), and the words are first used at the switch load:
at least 11 cycles after the second word when channel 0 is prepared after a
stall (the shortest case), about 114 in a slot (scratch probe). Dumps, state
and history cannot change. The one difference at the ports is that a block
that starts late after a stall on a memory code starts a cycle earlier:
band 1 ``PERF`` read 6,544 instead of 6,545 in a scratch run. The
specification only says that such a block starts late, so no test from it can
tell the two apart.

Mutant 16 (``fetch_arbiter.sv:93``, table 3's ``after_last[3]``). Band 3 is
searched first after a grant to band 3 or to the host, and after reset, and
last after a grant to bands 0 to 2. Only the order of grants on table 3
changes, which moves a fetch or a host table access by a few cycles, while
every fetch is used at least 11 cycles after it returns. As with mutant 29, at
most the late start of a block after a stall (``PERF``) or the response time
of a host table access can move, and the specification fixes neither to the
cycle. Which of a fetch and a host row write to the same row comes first is
not specified either.

Tests added
-----------

=============================================================  ===========
Test                                                           Survivor
=============================================================  ===========
dump_stall: epochs 1 to 6 while every ingress is in sample     30
reset (``EPOCH`` 6, ``EPOCH_VALID`` and ``LAST_EPOCH`` 0),
epochs 7 and 8 in blocks 2 and 4, both checked in every band
(band entry and 48 channel entries from the model's block
states), ``LAST_EPOCH`` 0x0808_0808
resets: channel entries of epochs 1 and 2 in every band from   (history)
the bench model
adc_stop: band entries of epochs 1 and 2 in bands 0, 1 and 3,  (history)
channel entries of those and of band 2's epoch 2 from the
bench model
=============================================================  ===========

The bench model now gives history entries: when an epoch's sample counter is
known, the model is brought to the start of that block of the band's stream
and the 48 entries are worked out in the layout of the case files' block
states; they are read back later, while the run waits anyway. With this every
run that has an epoch checks every entry the epoch writes (smoke, memcode,
lfsr_wrap, offsets, history and dump_stall from the model's cases; resets and
adc_stop from the bench model).

With mutant 30 on, dump_stall fails with
``band 2: LAST_EPOCH 7 valid 1, waiting for epoch 8``.

Run
---

::

  signoff run signoff/naryn_corr.toml --only bench,coverage,mutants -j 4 \
      --out build/bench-3

::

  PASS  bench        20 of 20 items passed, 99 s
  PASS  coverage     3 of 3 items passed, 101 s
  PASS  mutants      2 of 2 items passed, 995 s
  mutants: all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
           control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  30,all,caught,test=dump_stall
  9, 16, 29: survived (reasons above); control survivors 93, 106, 109 unchanged

The same draw as bench-2 (the RTL did not change).

The twelve runs now simulate 955 us instead of 877 us (dump_stall 147 us,
resets 129 us, adc_stop 86 us); ``--only bench`` alone passed 20 of 20 items
in 42 s with its build (rtl_simulation_s 22.3, 18.7 before).
