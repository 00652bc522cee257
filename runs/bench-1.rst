bench-1: first bench and mutant runs
====================================

The top-level bench runs twelve times in the sign-off command's bench check
(Verilator). On commit 49e2710 every run passed in 34 s, and the workload run
printed:

::

  FIGURE block_busy_cycles 6528
  FIGURE switch_cycles 8
  figures: bench_block_busy_cycles=6528 bench_switch_cycles=8

All four bands measured 6,528 and 8, exactly the specification's goals.

Mutants
-------

The first mutant run failed before drawing any mutant: with no mutant on, the
workload run lost a dump record on the design as Yosys reads it, although the
same bench passed on the RTL. The flattened netlist was simulated with the
bench and showed host reads returning zeros. Writes at a variable index (the
ingress sample word, the epoch marks by bank, the signal-type registers, the
table staging row and the host merge of a 32-bit word into a 256-bit entry)
had become bit-masked shifts whose part-selects start at negative positions,
and the simulator read those as zero. Rewriting each as a loop over constant
indices made the flattened netlist pass all twelve runs. The same run showed a
race in the bench's cfg-reset check, which sampled the AXI outputs on the
edge at which the synchronized reset cleared them; it now samples at the
falling edge after.

The second run, on commit 2da8e6c with the top's timing changes, drew 30
mutants over all modules and 20 in control logic:

====================  =======  ========  =====
Draw                  Caught   Needed    Proved equivalent or set aside
====================  =======  ========  =====
All modules           22 / 30  26        3 proved, 1 set aside
Control logic         17 / 20  14
====================  =======  ========  =====

Survivors over all modules:

::

  9   cfg_bridge.sv:228   u_bridge.core_wdata[3] inverted
  16  fetch_arbiter.sv:93 g_table[3].u_arbiter.after_last[3] inverted (grant order only)
  18  fetch_queue.sv:68   band 0 fetch queue head_addr[1] inverted with two requests queued
  19  dump_fifo.sv:37     'push & valid[i]' stuck at 0 in the output FIFO
  20  band_regs.sv:119    band 1 FLAGS.stall not cleared by writing 1
  29  fetch_port.sv:53    band 1 done flag after the second fetch response inverted
  30  cdc_sync.sv:15      reset value bit of band 2's epoch synchronizer (likely equivalent)
  31  epoch_dist.sv:20    EPOCH_DROPS bit 0 inverted

The bench gets tests for these: exact EPOCH_DROPS, the write-one-to-clear
flags of every band, memory-code channels in every band, fetch contention,
and a stalled stream that fills the output FIFO. The mutant check stays in
the open list until it passes.
