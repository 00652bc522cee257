synth-1: first synthesis at full size
=====================================

The full RTL of commit 6f6a044 was synthesized at the slow corner (SS) with
LANES = 8 and 48 channels a band, macros as black boxes, registers kept, and
LVT, RVT and SLVT cells allowed.

==========  ======  =========  ===========  ===================
Level       Cells   Registers  Clock gates  Cell area (um2)
==========  ======  =========  ===========  ===================
corr_band   23,017  5,598      619          3,448 (7,122 with macros)
naryn_corr  23,892  7,513      1,141        own logic, partitions as black boxes
==========  ======  =========  ===========  ===================

The partition comes to 23,017 cells against the plan's 24,000 at W = 8, so
LANES stays at 8 and each band keeps 48 channels. The datapath is about
16,500 of those cells, the sequencer, ingress and ports about 5,100.

The top's own logic is 23,892 cells against the plan's 14,000. The largest
register groups are the 16-beat dump output FIFO (2,064 flops), the four
code-table staging registers (1,064), the per-band dump buffers (960) and the
history writers (800). The locked size limit of the top is 28,000 planned
cells, so synthesis may hold up to 42,000; the top is within it.

The cells after scan already exceed the plan's 3,700 um2 for the finished
partition, so the partition is sized from synthesis and comes out at
117.5 x 131 um instead of 111 x 124 um (specification, section
"Floorplan").
