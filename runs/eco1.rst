Release 1.1 ECO on the routed top
=================================

Release 1.1 discards a configuration request with a 4-DW header as a
Malformed TLP, where release 1.0 answered it with UR. The change is one
term in the route unit's decode stage, applied by ``eco/eco1_rtl.patch`` to
a copy of the RTL, with the bench's new cases in ``eco/eco1_bench.patch``.
We made it as an ECO on release 1.0's routed top (top_route_4), which make
rebuilds first where it is missing, and left the partition as released.
The run is eco1_route_1 on commit 34efcfb. The plan (section Release 1.1
ECO) derives the ECO's goals, which the sign-off configuration
``signoff/redbud_psw_eco1.toml`` holds beside a ``[frozen]`` table that
keeps ports, pins, pin order, outline, placement and clock tree.

Cones
-----

The patched top was synthesized again with the release's script. Every
register of the release kept its name, and three were new: the decode
stage's ``decode_four_dw_q`` of route units 1 to 3, which synthesis had
dropped in release 1.0 because nothing there read it. ``flow/eco_cone.py``
traced the input cones of the 12 ``routed_drop_q`` registers and the 3 new
ones in the new netlist back to registers, partition pins and ports::

    ok 15 changed registers (3 added), 284 cells in their cones, 181 nets into the cones

The ECO stage then let go of the changed registers' D inputs in the
routed database and removed every cell that drove nothing afterwards (36,
nine a route unit), and copied the 284 cells in. The new registers are
scan flops, each stitched into its chain ahead of the register beside it
in the RTL and clocked from the nearest leaf of the same module with room
under the fanout limit of 8. Six nets that the cones joined passed that
limit, so the cones' pins moved behind a buffer each. One new scan path
read -0.010 ns of hold before routing and got a delay cell.

Pin buffers
-----------

The shift timing model of the top, new in 1.1, read hold at ``scan_in``
and the link inputs up to 49 ps better than flat timing on release 1.0,
from long unbuffered pin nets (hand-off record, section Shift models). The
second stage of the ECO puts a ``sg13g2_buf_4`` beside each of the 57
west-edge scan and link pins whose net reached more than 200 um. A first
try sent three output nets driven by hold delay cells at the southwest
corner the whole way to their new pin buffers, and sign-off read one of
them at 351 fF against the delay cell's 300 fF limit::

    fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst hold9417/X 351.5 fF (at most 300), hold9416/X 349.3 fF (at most 300)

The flow's own extraction had read the same net at 160 fF. The wire runs
1.3 mm on Metal4 along the west edge of the die beside the other rerouted
scan nets, and sign-off's extraction counts much more coupling there. Each
of the three delay cells now gets a buffer beside it that takes the wire.

Result
------

The whole sign-off run passed (31 checks, ``--record``), and so did every
goal of the ECO:

==================  ======  ========
figure              goal    measured
==================  ======  ========
cells added         380     354
cells removed       40      36
cells resized       5       0
cells moved         5       0
nets rerouted       1,000   895
hold at fast (ns)   0.091   0.093
==================  ======  ========

The 354 added cells are the 284 cone cells, 3 registers, 6 fanout
buffers, 1 hold delay cell, 57 pin buffers and 3 buffers after delay
cells. The ``[frozen]`` check allows the 36 removed cells and the 3 new
registers on the clock tree by name, each group with its reason.

=======================================  ==================  ==================
figure                                   release 1.0         release 1.1
=======================================  ==================  ==================
setup at slow, func / shift (ns)         +0.612 / +15.61     +0.561 / +15.46
hold at fast, func / shift (ns)          +0.091 / +0.091     +0.093 / +0.093
hold at typical / slow (ns)              +0.179 / +0.300     +0.170 / +0.285
static IR drop                           0.746%              0.748%
hold buffers                             146, 1,702 um2,     147, 1,718 um2,
                                         0.22%               0.22%
standard-cell area (um2)                 789,012             792,265
logic cells                              31,641              31,894
power at the workload (mW)               201.15              201.31
mutants, all / control                   100% / 85%          100% / 90%
flat setup at slow (ns)                  +0.380              +0.380
flat hold, slow / typical / fast (ns)    +0.199 / +0.140 /   +0.199 / +0.140 /
                                         +0.053              +0.053
flat core_clk insertion / skew (ns)      3.10 / 0.41         3.13 / 0.43
=======================================  ==================  ==================

Release 1.0's figures are top_route_4's sign-off and ``make flat_timing``
on commit ba4c81f, release 1.1's are eco1_route_1's sign-off and
``make flat_timing`` on its sign-off extraction. The worst setup path at
slow is still the configuration write from the completer into the
prefetchable window registers. It lost 51 ps because one of its nets, an
``sg13g2_o21ai_1`` output that the ECO didn't touch, was routed again as a
neighbour and now loads 106 fF. Setup stays positive, so we left it. The
flat hold figures did not move. After routing, the ECO stage read at least
0.118 ns of hold at every pin that it gave a new path, and sign-off's worst
hold paths at fast are release paths inside the route units.

Also run on the patched database: ``make flat_timing`` (both modes, every
corner, all within their limits), the hold split (every one of the 147
buffers with a cause), the stricter antenna deck (no marker at either
level), the kit's extra DRC rules (862 rules, no marker, run record of the
extra DRC rules), and ``make handoff_check`` in both modes (hand-off
record, section Release 1.1).

Not done: a gate-level run of the ECO's netlist beyond sign-off's own
gate simulation, and a check of the copied cones other than sign-off's
equivalence with the resynthesized netlist and with the patched RTL.
