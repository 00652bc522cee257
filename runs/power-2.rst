power-2: release 1.1's workload power, line by line against release 1.0
=======================================================================

The same scripts as power-1 (``scripts/power_breakdown.tcl`` and
``power_breakdown.py``) broke down the workload power of sign-off run
release-1.1 (route-5 and top-6), with the TT parasitics and the workload's
activity on every pin. At both levels the lines add up to the sign-off figure
exactly. Lines marked (est.) rest on the memories' typical-only views or on
the memory power that the sign-off configuration adds.

Partition
---------

=========================================  ===========  ===========  ========
Line (mW, TT, workload)                    1.0 (r-4)    1.1 (r-5)    Change
=========================================  ===========  ===========  ========
Clock tree buffers and inverters           2.575        2.665        +0.090
Clock gates                                0.262        0.244        -0.018
Register clock pins                        2.498        2.499        +0.002
Memory clock pins (est.)                   11.382       11.382       0.000
Registers, data pins                       0.313        0.320        +0.008
Logic                                      0.647        0.641        -0.006
Hold buffers                               0.026        0.005        -0.021
Other repair buffers                       0.104        0.117        +0.012
Spare cells (leakage only)                              0.001        +0.001
Memories, data pins and leakage (est.)     0.524        0.525        +0.001
Memory power added by the configuration    6.000        6.000        0.000
Total, equal to sign-off's power_mw        24.330       24.398       +0.068
=========================================  ===========  ===========  ========

Leakage fell from 0.573 to 0.543 mW, all of it in the SLVT cells (0.052 to
0.022 mW), most of which were the tree's BUFx12 buffers.

Top
---

=========================================  ===========  ===========  ========
Line (mW, TT, workload)                    1.0 (top-5)  1.1 (top-6)  Change
=========================================  ===========  ===========  ========
Clock tree buffers and inverters           4.551        4.210        -0.341
Clock gates                                0.588        0.567        -0.021
Register clock pins                        1.482        1.483        +0.001
Memory clock pins (est.)                   21.520       21.520       0.000
Registers, data pins                       0.028        0.028        0.000
Logic                                      0.027        0.026        -0.001
Hold buffers                               0.005        0.001        -0.004
Other repair buffers                       0.054        0.054        0.000
Spare cells (leakage only)                              0.001        +0.001
Memories, data pins and leakage (est.)     1.033        1.033        0.000
Memory power added by the configuration    6.000        6.000        0.000
Four partitions (est.)                     97.320       97.593       +0.273
Total, equal to sign-off's power_mw        132.609      132.515      -0.094
=========================================  ===========  ===========  ========

The top's own power fell from 35.29 to 34.92 mW. Its leakage fell from
1.154 to 1.071 mW.

What each change did
--------------------

Smaller tree buffers (line "clock tree"). At the top they saved 0.34 mW,
most of it internal power of the buffers themselves (1.69 to 1.41 mW), since
89% of the top's registers sit behind gates and the trunk mostly drives
gates. In the partition they did not save power on the workload: its tree
rose by 0.09 mW, 0.36 mW over the four copies, so the whole block gained
nothing from this line. A trace from the clock gates
down shows why. Of route-5's 931 tree buffers, the 602 below a clock gate
take 0.09 mW, because the gates are enabled in about 4% of cycles; the 329
above the gates take 2.58 mW, because they drive every ungated register,
every gate and the memories on every cycle. The smaller cells sit mostly
below the gates, where little toggles, while the trunk that does toggle got
more buffers and more wire. The estimate at the tree stage, which had every
clock toggling, saved 0.9 mW and was the wrong guide. The trunk's wire and
load are the lever, not the cell size: clock gates placed nearer the tree's
root would move wire from the always-on trunk into the gated branches. That
is not tried in release 1.1.

Measured repair margins and hold in the ECO alone (lines "hold buffers",
"logic", "other repair"). Hold buffers fell from 3,494 to 486 cells in the
partition, their power from 0.026 to 0.005 mW, and their area from 232.5 to
30.9 um2. Their switching was small before, since they sit on paths that
seldom toggle, so the gain is mostly area and leakage. The setup margin fell
from 40 to 5 ps, and setup slack from +47.6 to +31.1 ps; upsizing bought for
the old margin is gone, and the logic line is 0.006 mW lower.

Spare cells (new line). 814 tied-off cells leak 0.7 uW.

Outline at 54% (wire). The partition's wire length rose from 218,318 to
223,050 um, since the same cells now fit in a core 5% smaller; the switching
of registers and repair buffers rose by about 0.02 mW.

Memories
--------

The memories' views charge about 2.7 mW for each clock edge whether the
memory is enabled or not, and that line is unchanged (11.4 mW a partition,
21.5 mW at the top). The enable duties are those of power-1. Gating each
memory's clock with its enable remains the largest saving in reach, about
63 mW of the whole block's (estimate), and it needs an RTL change.
