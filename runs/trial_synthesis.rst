Trial synthesis and the replay table size
=========================================

The first synthesis of each level, at the slow corner with every register
kept by name, gave these counts. ``logic_cells`` leaves out buffers and tie
cells, as the size limit counts them.

==========  ==============  ======  ===========  ============================  =======
level       logic_cells     cells   registers    cell area (um2)               commit
==========  ==============  ======  ===========  ============================  =======
psw_port    16,184          16,910  3,738        308,532 (706,099 with SRAMs)  17b1889
redbud_psw  32,879          34,095  5,077        510,573                       c32007b
redbud_psw  31,059          32,782  not listed   not listed                    051de89
==========  ==============  ======  ===========  ============================  =======

The top is nearly twice the plan's 17,500. The route units hold their own
window copies and three stages of routing, and the arbiters a pipeline of
offers and fits. It stays under the size check's bar of 1.5 times the
specification's 30,000.

``REPLAY_ENTRIES`` was synthesized at three values, with the rest of the
RTL at commit 051de89:

==============  ===========  ==================
REPLAY_ENTRIES  logic_cells  distance to 16,000
==============  ===========  ==================
16              15,816       184
24              16,184       184
32              16,576       576
==============  ===========  ==================

16 and 24 are equally near. We keep 24, the planned value, which leaves
more room for short TLPs in flight. The tracking table stores only the end
of each TLP (the start is the previous end, and the sequence number
follows from the position), so each entry costs about 48 cells and the
parameter moves the size by under 800 cells over its range.
