bench-2: better tests for the surviving mutants
===============================================

bench-1 left eight of thirty mutants over all modules alive. The bench gained
tests written from the specification for the behaviour that those mutants
changed, and the sign-off command's mutant check was run again in a clean
clone of commit 61fc43c by the CI script.

====================================================  ==================================
Test added                                            Survivor it now catches
====================================================  ==================================
EPOCH_DROPS exactly 0 after reset, 1 and 2 after two   31 (EPOCH_DROPS bit 0 inverted)
dropped strobes on opposite clk_core phases
Every band's FLAGS.stall set and cleared by writing    20 (band 1 stall not cleared)
1, left by writing 0 or 5
Random ``dump_ready`` in the model runs                19 (output FIFO push while full)
Memory-code channels in every band, host table         18 (band 0 fetch queue head)
traffic beside the fetches
====================================================  ==================================

::

  PASS  bench        20 of 20 items passed, 39 s
  mutants: all 26 of 30 caught, control 17 of 20 caught (both at or above the bar)

Four survive. Mutant 30 was read here as a change of a reset value that is
already 0; bench-3 shows that it sticks bit 3 of band 2's epoch number, and
catches it. Mutant 16 changes only
the order in which table 3 grants fetches; no output shows the order while
every fetch still returns before its slot. Mutant 9 inverts one bit of the
bridge's write-data register that only table 3's staging register uses, and
walking-ones writes to every table still read back correctly, so the bit may
be unobservable; nothing proves it. Mutant 29 inverts the done flag of band 1's
second fetch response, and band 1 now tracks memory codes on all 48 channels
with correct dumps and history. These four stay listed here as weaknesses of
the bench.
