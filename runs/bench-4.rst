bench-4: sample clocks of their own, and the line 404 mutant
============================================================

The bench of the working tree on the RTL of fe5f2c7, which dde0bbc leaves as
it was. Only files in ``tb/`` changed (``naryn_corr_tb.sv``,
``smp_source.sv``, ``axi_host.sv``, ``README.rst`` and the new
``bench.mk``).

Each ADC model now runs its own sample clock: 8.0 ns nominal, or
``+smp_ns``, with its offset in ppm and its phase as before, whatever
``+period_ns`` gives clk_core. Before, the half period was
``4.0 * core_ns * (1 + ppm)``, so at a clk_core period of 0.909 ns the
samples came at 7.27 ns and every run kept 8 clk_core cycles a sample.
clk_cfg is still clk_core divided by two.

Bounds
------

Every place where the bench counted on 8 clk_core cycles a sample now
derives its bound from both periods. ``time_scale`` is the slower of the two
clocks against its nominal period, ``max(core_ns, smp_ns / 8.0)``. The AXI
host's time-out is counted in clk_cfg cycles, the earliest answers of the
writes after the marks of banks 2 and 3 (run ``host_writes``) in samples, and
the gaps between epochs (``dump_stall``, and ``adc_stop`` in the last row)
in clk_core cycles, unless given in ns.

==========================  =============================  =============================================  =============  =============  =============
Bound                       Old                            New                                            1.0 ns, old    1.0 ns, new    0.909 ns, new
==========================  =============================  =============================================  =============  =============  =============
Sample half period          ``4.0 * core_ns * (1 + ppm)``  ``smp_ns / 2.0 * (1 + ppm)``                   4.0 ns         4.0 ns         4.0 ns
Watchdog                    ``watchdog_us * 1000.0``       ``watchdog_us * 1000.0 * time_scale``          200-350 us     200-350 us     200-350 us
BLOCKS wait, time-out       ``20000.0 * (target + 2)``     ``20000.0 * time_scale * (target + 2)``        20 us a block  20 us a block  20 us a block
LAST_EPOCH wait, time-out   ``40000.0``                    ``40000.0 * time_scale``                       40 us          40 us          40 us
AXI host time-out           ``60000``                      ``ceil(60000.0 * time_scale / core_ns)``       60,000         60,000         66,007
Bank 2 write answered from  ``3 * 1024 + 790``             ``3 * 1024 + floor(6320 * core_ns / smp_ns)``  3,862          3,862          3,790
Bank 3 write answered from  ``4 * 1024 + 790``             ``4 * 1024 + floor(6320 * core_ns / smp_ns)``  4,886          4,886          4,814
Epochs 1 to 6 apart         ``16400``                      ``holdoff_gap(16400, 2050)``                   16,400         16,400         18,042
Epoch 7 after epoch 6       ``16400.0 * core_ns``          ``holdoff_gap(16400, 2050) * core_ns``         16,400 ns      16,400 ns      16,400 ns
Epochs 1 and 2 apart        ``17000``                      ``holdoff_gap(17000, 2125)``                   17,000         17,000         18,702
==========================  =============================  =============================================  =============  =============  =============

``holdoff_gap(c, s)`` is ``max(c, ceil(s * smp_ns / core_ns))``: a strobe
that must be taken waits out both the hold-off in clk_core cycles and the
same time in 8 ns samples, because the hold-off is 16,384 cycles and the
specification also calls it two blocks. The two agree only at 8 cycles a
sample.

At 1.0 ns and 8.0 ns each new bound is exactly the old one. ``time_scale``
is ``max(1.0, 8.0 / 8.0) = 1.0``, so the watchdog, the two waits and the AXI
time-out (``ceil(60000.0 * 1.0 / 1.0) = 60000``) are unchanged.
``floor(6320 * 1.0 / 8.0) = 790``, ``ceil(2050 * 8.0 / 1.0) = 16400`` and
``ceil(2125 * 8.0 / 1.0) = 17000``, each equal to the cycle count it is
compared with, and ``8.0 / 2.0`` equals ``4.0 * 1.0``. Every operand is a
small integer or a power of two, so the reals are exact. The twelve logs of
the new bench at 1.0 ns equal those of the old one line for line, except the
header line, which now gives clk_smp, and ``host_writes``, which has
channel 30's dump record (3 records where it had 2).

Reviewed and left as they were: the waits in clk_core cycles for a busy part
to end (``wait_core(7000)``, ``wait_core(9000)``), the 3,000-cycle windows
for the stall flag (its timer counts 2,048 clk_core cycles), the dropped
strobes of ``history`` (5,000 cycles, and 1,574 samples, which is 12,592
cycles at 1.0 ns and 13,853 at 0.909 ns, below the hold-off and below two
blocks in both), the sample windows of the band entries, and the sample
positions chosen in an idle part, which only gain margin when the busy part
takes fewer samples.

Mutant 109 (chan_datapath line 404)
-----------------------------------

With the capture condition ``valid_pipe[1] & last_pipe[1]`` inverted, the
``final_*`` registers follow the code and carrier loops in every cycle but
the capture cycle. The written-back state then differs only if the loops
move between the cycle after a slot's last run (L + 1, the capture) and the
write-back (L + 6, ``done``). The loops move only on ``ld`` or on ``run``
with the channel enabled. The sequencer raises ``ld`` at switch count 8,
which is L + 8 at the earliest, and a slot runs only after that. No input
can shorten it: a stall at switch count 6 lengthens the switch, and after
slot 47, a sample reset or a stall the sequencer goes through IDLE, PREP
and WAIT first, which it cannot leave while the write-back is pending. A
host command needs the macros free and does not touch the loops.

We checked this two ways:

- A k-induction proof on ``chan_sequencer`` with free inputs, after a
  reset, that ``ld`` and ``run`` stay low for the 7 cycles after every last
  run, and that every slot starts the cycle after an ``ld`` with
  ``run_index`` 0, so the datapath's run count and the sequencer's stay in
  step: PASS (``tests/formal/seq_window.sh``, which CI runs among the own
  checks' tests). On a copy with ``ld`` at switch count 4 a bounded run of
  the same properties fails at step 139.
- A scratch copy of ``chan_datapath`` that compares, at every ``done``, the
  ``final_*`` registers with the live loops: over the twelve runs at 1.0 ns,
  7,374 write-backs and no difference, no ``ld`` and no advance in the
  window.

So no run can catch the mutant at the ports. What it can change is the
state macro's write data while its write enable is low, which no bench sees.
The sign-off run's proof (``mutants/proofs/spread109.log``) reports an output
differing in frame 165.

The directed case went into ``host_writes``: channel 30 is enabled, and it
is written back in the switch of block 5 in which channel 31 takes its rate
offsets and is loaded, so the offset, the next load and the write-back meet
in one switch. Its eight state words are read back after block 5 and
compared with the bench model. The runs with the copies:

::

  cp -r rtl build/bench4/mutant404/rtl      # line 404: if (!(valid_pipe[1] & last_pipe[1]))
  cp -r rtl build/bench4/doctored404/rtl    # line 404: if (run & (cycle == '1)), one run early
  verilator --binary --timing -Wno-fatal -j 4 --top-module naryn_corr_tb --Mdir DIR/obj \
      $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      COPY/*.sv macros/*.sv tb/*.sv
  DIR/obj/Vnaryn_corr_tb +test=host_writes +period_ns=1.0

==========================  ========================================================
RTL                         host_writes
==========================  ========================================================
``rtl/``                    BENCH PASS
mutant 109 copy             BENCH PASS; all twelve runs pass as well
capture one run early       BENCH FAIL, first failure: ``channel 30, written back as
                            channel 31 takes its offsets: band 0 channel 30 state
                            word 0: expected 749e6253, received 65ac0b63``
==========================  ========================================================

The case does not catch mutant 109, and by the proof above no case can. It
is shown to fail on the copy whose capture comes one run early. The mutant
stays a survivor.

Sign-off at 1.0 ns
------------------

Both runs on 2026-12-21, one after the other::

  signoff run signoff/corr_band.toml --only lock,design,bench,coverage,mutants -j 4 \
      --out build/bench4/so_corr_band
  signoff run signoff/naryn_corr.toml --only lock,design,bench,coverage,mutants -j 4 \
      --out build/bench4/so_naryn_corr

::

  PASS  bench        16 of 16 items passed, 68 s
  PASS  coverage     3 of 3 items passed, 69 s
  PASS  mutants      2 of 2 items passed, 294 s
  mutants: all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           control 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)
  SIGNOFF PARTIAL corr_band (not signed off): 5 passed

  PASS  bench        20 of 20 items passed, 68 s
  PASS  coverage     3 of 3 items passed, 68 s
  PASS  mutants      2 of 2 items passed, 778 s
  mutants: all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)
           control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  SIGNOFF PARTIAL naryn_corr (not signed off): 5 passed

==========================  ==========================  ==========================
Figure                      corr_band                   naryn_corr
==========================  ==========================  ==========================
Runs passed                 12 of 12                    12 of 12
Lines covered               99.2 % (906 of 913)         98.4 % (1,747 of 1,776)
Branches covered            98.5 % (402 of 408)         97.5 % (774 of 794)
Mutants caught, all         27 of 30                    27 of 30
Mutants caught, control     16 of 20                    17 of 20
Proved equivalent           3 (control)                 2 (all), 1 (control)
Set aside                   none                        2 (all)
block_busy_cycles           6,528                       6,528
switch_cycles               8                           8
==========================  ==========================  ==========================

Survivors, by number in each draw:

- corr_band, all: 6 (``carrier_nco.sv:58``), 15 (``fetch_port.sv:47``),
  19 (``corr_band.sv:109``).
- corr_band, control: 90 (``chan_sequencer.sv:232``), 94
  (``cdc_sync.sv:14``), 105 (``chan_sequencer.sv:242``), 109
  (``chan_datapath.sv:404``, the line 404 mutant above).
- naryn_corr, all: 9 (``cfg_bridge.sv:228``), 16 (``fetch_arbiter.sv:93``),
  29 (``fetch_port.sv:53``), the three that bench-3 explains.
- naryn_corr, control: 93 (``axi_regfile.sv:87``), 106
  (``chan_prefetch.sv:82``), 109 (``chan_datapath.sv:149``, the load
  condition of the staged strobe width).

The partition's draw holds the line 404 mutant this time, as number 109 of
the control mutants, and it survives as the proof above says it must. Every
bar holds at both levels. The bench inputs that both reports hash are the
files of this change.

Probe at 0.909 ns
-----------------

``make bench-probe`` ran the twelve runs at a clk_core period of 0.909 ns
with 8.0 ns samples (``build/bench4/probe/clk_core_0.909ns/summary.txt``),
and with ``PROBE_PERIOD_NS`` at 0.95 and 1.0: 12 of 12 passed at each. With a run name
the bench does not know and a 1 s time-out, the target reported FAIL and
NO_VERDICT and exited non-zero (``build/bench4/probe_negative_summary.txt``).

A first Verilator pass of the twelve runs at 0.909 ns, with only the sample
clock changed and every bound as before, failed one run:

=============  ================================================================
Run            Failure and cause
=============  ================================================================
host_writes    ``write after the mark of bank 2 answered at sample 3817, before
               block 2 ended``. The bound ``3 * 1024 + 790`` took block 2's
               busy part as 790 samples, 6,320 clk_core cycles at 8 a sample.
               At 0.909 ns the busy part takes about 743 samples, so block 2
               had ended at about sample 3,815 and the write was right. Fixed
               by the derived bound (table above).
=============  ================================================================

The hold-off does not show in the probe. At 0.909 ns its 16,384 clk_core
cycles last 14.9 us, 1.82 blocks, where the specification and ``EPOCH_DROPS``
say two blocks, so a strobe 1.82 to 2 blocks after an epoch is taken by the
RTL and dropped by the specification's wording. No run puts a strobe there:
the dropped strobes come at most 1,574 samples (1.54 blocks) after an epoch,
and the strobes that must be taken wait out both readings. The RTL is not
changed, and the specification's "two blocks" holds only at 1 GHz.

Not run
-------

Gate-level simulation, the other sign-off groups and the simulator were not
run. The claim that release 1.2's RTL fails release 1.3's checks was not
run again here; the check that showed it went with release 1.3's patches.
