Top clock tree, routing and GDS
===============================

The top was taken from its global route through the clock tree, repair at
the slow and fast corners, hold in scan shift, global and detailed routing,
partition antenna protection, fill and GDS, on the routed partition's views
(``build/psw_port/views``, written from its final database) and merged with
the partition's own GDS. The top netlist was synthesized again first, since
the route unit and completer had changed after the last top synthesis.

Clock tree
----------

The stock tree builder, given the whole of core_clk, clocked the band's
registers up to 3.1 ns apart (CTS-0928), and one long net had 1.9 ns edges
(CTS-0915). Its leaf buffers landed in the PIPE strip, the only rows
outside the band's exclusive regions, and legalizing pulled them up to
1.3 mm. We now build an H-tree by hand along the middle of the band: a root
buffer at the clock mux, a spine to the centre and three levels of branches
to eight taps, each branch with the same buffers at the same spacing
(21 ``sg13g2_buf_16``). The builder then grows a tree under each tap, with
clusters of 8. It reads each partition's insertion from its view and hangs
the partition's core_clk pin about 0.7 ns ahead of the tap's registers, as
the views ask.

Routing
-------

With the band's horizontal layers cut by 0.3, the global route overflowed
76 gcells at the east end of slice 0. At 0.15 it left 3 and at 0.1 one. A
sparse strip (15 % density) over the lowest rows of the band did not move
the last gcell, above ``u_port1`` at x = 2304 um, whose capacity of 26 no
cut changes. The router reports free tracks there (GRT-9010), so the flow
lets one gcell one track over through, and detailed routing closed with no
violation. Note that the router writes its congestion report only when it
finds congestion, so the flow now removes the old one first; two of our
early readings came from a stale report.

The first diodes at the partitions' PIPE inputs were placed on the
partition's edge and taken into the band by their slice, 1.3 mm away; they
now go into the strip. Antenna repair added 6 diodes and 121 jumpers after
the 2,684 placed at the partitions' pins. Signals route from Metal2 up, while
the floorplan keeps Metal1 to TopMetal1 as the top's layers.

Timing
------

The first routed database met timing on the global routes (+0.24 ns) and
missed by 0.30 ns once extracted, on long wires between slices driven by
single-strength buffers::

  u_tlp_xbar.completer_valid_q  ->  u_tlp_xbar.g_output[3].data_q[19]
     0.925  load_slew1199/X (sg13g2_buf_1)
     1.206  load_slew2232/X (sg13g2_buf_1)
     1.404  load_slew2233/X (sg13g2_buf_1)      slack -0.302

A sign-off run on a database repaired with 0.6 ns in hand still missed by
0.11 ns at its maximum RC, and one buffer drove 312.6 fF against its
300 fF limit. Repair on the global routes now keeps 1 ns in hand, repairs
slew and load 20 % inside their limits, and reads the Metal3 and Metal5
wires a quarter heavier than the platform's values. With a 20 % margin
alone two drivers still ended at 301 and 302 fF, and 30 % left one at
322.6 fF and cost 0.19 ns; the heavier wires cleared both. A flow slew
limit of 0.6 ns was tried too: repair added 5,900 buffers, the band's rows
ran out and legalizing moved cells 4.4 mm, so it was dropped. A second
repair_design after the partition diodes added 552 buffers and left 10,719
gcells overflowed, and was dropped as well.

In scan shift every PIPE transmit output misses its 1 ns hold by about
2.8 ns, because the tester's edge counts from the core_clk tree and these
outputs launch from the pclk trees. A trial repair padded them with 1,349
cells, about 2.8 ns each, against 1.8 ns of functional setup slack on the
same outputs, so they are left out of the shift repair and stand on the
pending list.

Results
-------

Slow corner, func mode, extracted with the flow's nominal rules unless
noted.

============================  ============================  =====================================
figure                        before (global route)         after (routed)
============================  ============================  =====================================
stage reached                 global route                  GDS, merged with the partitions
setup WNS / TNS               +0.050 / 0 ns (ideal clocks)  +0.641 / 0 ns, +0.478 at sign-off
hold WNS slow / typ / fast    not run                       +0.320 / +0.169 / +0.082 ns
flat setup slow / typ / fast  not run                       +0.622 / +2.595 / +3.072 ns
flat hold slow / typ / fast   not run                       +0.177 / +0.137 / +0.074 ns
core_clk insertion, flat      not built                     2.83 ns slow (limit 5.1)
core_clk skew, flat           not built                     0.34 ns slow, 0.21 typ, 0.15 fast
pclk insertion / skew, flat   not built                     1.47 / 0.10 ns slow (limit 2.7 / 0.6)
hold buffers                  none                          80 cells, 706 um2, 0.09 % (limit 8 %)
channels                      20.16 um                      20.16 um (limit 30)
overflow                      50 gcells                     1 after repair, 0 after the diodes
router violations             not routed                    0, antenna 0
die                           5,136 x 1,557 um              5,136 x 1,557 um
standard-cell area            713,718 um2                   768,270 um2 with 2,690 diodes
============================  ============================  =====================================

Each stage takes 1 to 25 s with 4 threads, and the whole flow from the
floorplan to GDS about 4 minutes (106 s in the stages, the rest in loading
and the GDS merge).

Not run or not checked
----------------------

The whole sign-off run was stopped in drc, after 27 minutes in the kit's
extra rules with the main deck still to come, so drc, levels and record
were not judged; every other check passed or stands on the pending list
(shift output hold, partition scan outputs in shift, gate-level runs, the
partition's GDS in lvs, mutants). The stricter antenna deck of the kit was
not run on the top GDS. Sign-off's IR drop (0.14 % on VDD, 0.11 % on VSS)
feeds the grid over all its TopMetal2 straps, so it is optimistic. Flat
timing uses one nominal parasitics file per level at every corner.

A make of the top GDS, whose rule then named the partition's GDS as a
prerequisite, ran the partition's flow again after a change to its shift
constraints. So the partition's database and GDS in the build are newer
than the views the top was timed with and than the partition's own
sign-off run, which is why lvs can't take the partition as clean. The top's
GDS rule now only reads that file. The partition's views and whole run must
be made again, and the top run on them.

Second run, at the outline of RTL freeze
----------------------------------------

Run top_route_2 (commits 7c35d96 to 6d45a41) rebuilt the top on the rebuilt
partition's views (run partition_route_2), with three changes: scan_clk
reaches the partitions over a trunk of its own behind three delay cells, the
partitions' views hold function and shift at once, and two ECO stages on the
routed database mend the last setup, slew and shift hold misses. The die
follows the partition's outline at freeze: 5,078.40 by 1,546.02 um with
20.16 um channels. The whole sign-off run, with the kit's main DRC deck and
without its extra rules, took 14 minutes and passed 27 checks. Open are
mutants (24 of 30), levels (the partition's own run is open on its mutants)
and record.

Shift hold at the PIPE outputs was the first run's main miss. With scan_clk
taken straight to the partitions, their pclk trees ran about 1.5 ns ahead of
the top's registers. With one delay cell in the new trunk the outputs missed by
0.26 ns at fast, and padding them cost their functional setup (a pad of three
0.65 ns delay cells took p0_tx_data to -0.20 ns). Three delay cells keep them
out of the tester's window with no pad.

The global routes read the arbiter's consumed-count path 0.1 ns better than
extraction, and the clock tree put its capture register 0.35 ns ahead of its
launch register, so it missed by 0.199 ns after routing. Sizing gained little;
two delay cells on the clock leaves of twelve capture registers, whose own
paths keep 1.6 ns, closed it::

    before the ECO  u_arbiter0.data_consumed_q[28]/D   -0.199 ns
    after           worst path of the level            +0.098 ns at sign-off
                    u_port3 -> u_credit_xbar.g_route[0].g_egress[3].g_copy.status_q[11]

============================  ===========================  ===========================
figure                        top_route_1                  top_route_2
============================  ===========================  ===========================
die                           5,136 x 1,557 um             5,078.40 x 1,546.02 um
setup WNS, slow, func         +0.478 ns at sign-off        +0.098 ns at sign-off
hold WNS, fast, func          +0.082 ns                    +0.054 ns
hold WNS, shift               -2.04 ns (PIPE outputs)      +0.050 ns at fast
flat setup slow / typ / fast  +0.622 / +2.595 / +3.072     +0.142 / +2.268 / +2.957 ns
flat hold slow / typ / fast   +0.177 / +0.137 / +0.074     +0.062 / +0.046 / +0.031 ns
core_clk insertion / skew     2.83 / 0.34 ns flat, slow    2.86 / 0.35 ns flat, slow
pclk insertion / skew         1.47 / 0.10 ns flat, slow    1.41 / 0.06 ns flat, slow
hold buffers                  0.09 %                       0.27 % (2,096 um2)
channels                      20.16 um                     20.16 um
overflow after routing        1 gcell                      0
router / kit DRC              0 / not finished             0 / clean (main deck)
LVS                           10 of 11                     10 of 10
static IR drop                0.14 %                       0.28 %
power, workload               200.7 mW                     199.8 mW
standard-cell area            768,270 um2                  770,311 um2
============================  ===========================  ===========================

The scan shift simulation through all 40 chains (21,808 flops) and the
four-state reset run pass on the rebuilt netlists of both levels.

Not run or not checked: the kit's extra DRC rules and density at the top, the
stricter antenna deck, and a top with real bump positions for IR drop. Flat
timing uses one nominal parasitics file a level at every corner.

Third run, after the Ack scheduler fix
--------------------------------------

Run top_route_3 (commit dd3c1bb) took the top through the flow again on the
views of partition_route_3. The top's own netlist did not change. The whole
sign-off run ended SIGNOFF PASS with 30 checks passed, mutants 30 of 30
(17 of 20 in control) and levels passed on the partition's own run, and
recorded its figures in ``signoff.csv``.

The ECO put 27 delay cells on clock leaves for the arbiter's consumed-count
registers. They raise the flat core_clk skew at slow from 0.35 to 0.57 ns,
under the 0.6 ns limit but near it.

============================  ===========================  ===========================
figure                        top_route_2                  top_route_3
============================  ===========================  ===========================
setup WNS, slow, func         +0.098 ns at sign-off        +0.165 ns at sign-off
hold WNS fast / typ / slow    +0.054 / +0.127 / +0.255     +0.052 / +0.122 / +0.240 ns
hold WNS, shift               +0.050 ns at fast            +0.052 ns at fast
flat setup slow / typ / fast  +0.142 / +2.268 / +2.957     +0.130 / +2.403 / +2.964 ns
flat hold slow / typ / fast   +0.062 / +0.046 / +0.031     +0.182 / +0.108 / +0.047 ns
core_clk insertion / skew     2.86 / 0.35 ns flat, slow    3.06 / 0.57 ns flat, slow
pclk insertion / skew         1.41 / 0.06 ns flat, slow    1.40 / 0.06 ns flat, slow
hold buffers                  0.27 % (2,096 um2)           0.22 % (1,696 um2)
static IR drop                0.28 %                       0.19 %
power, workload               199.8 mW                     200.3 mW
standard-cell area            770,311 um2                  781,199 um2
sign-off verdict              PASS on 07aed88              PASS
============================  ===========================  ===========================

Worst setup path at slow, from the sign-off report::

    Startpoint: u_arbiter0.reserved_for_q[9]$_DFFE_PP0P_
    Endpoint: u_arbiter0.data_consumed_q[26]$_DFFE_PP0P_
                                        0.1646   slack (MET)

Fourth run: the arbiter's commit register, sign-off extraction in the flow
--------------------------------------------------------------------------

Run top_route_4 (commit ba4c81f) removed the useful skew of top_route_3.
The arbiter's consumed counts were written in the grant cycle, behind the
whole pick (25 levels of logic from ``reserved_for_q``), and met setup only
with 27 delay cells on their clock leaves. The grant cycle now loads the
picked offer's counts into a commit register, and the counts take it at
the next edge, while every reader sees the counts with the pending commit
applied. A first build put that selection in front of the credit status,
which crosses the band to the other ports' copies, and missed by -0.377 ns
there (``u_arbiter0.commit_type_q[0]`` to
``u_credit_xbar.g_route[3].g_egress[0].g_copy.status_q[2]``). The status
with the commit is now formed beside the registered one and picked last.
``make arbiter_check`` holds the arbiter's outputs to the frozen arbiter's
in every cycle (4 x 10^6 random cycles and a bounded proof over 8 cycles,
and it catches a status without the pending commit).

The flow's extraction gave the cuts the platform's wire values, a tenth of
the kit's resistance, so the partition's views and the top's own final
timing read the wires lighter than sign-off. Both now extract like
sign-off, and each partition view reads its own corner's extraction. With
the heavier vias one buffer of the top read 307 fF against its 300 fF at
sign-off, so the ECO upsizes drivers past the capacitance limit as it does
for slew.

The commit registers took the band's derivation one row taller, which
would have grown the die to 5,078.40 x 1,549.80 um. The band now keeps its
height at RTL freeze, 272.16 um, so the die stays 5,078.40 x 1,546.02 um.
TopMetal2 straps went from 4 to 12 um for IR drop fed at the strap ends
(``ir_drop.rst``).

============================  ===========================  ===========================
figure                        top_route_3                  top_route_4
============================  ===========================  ===========================
setup WNS, slow, func         +0.165 ns at sign-off        +0.612 ns at sign-off
hold WNS fast / typ / slow    +0.052 / +0.122 / +0.240     +0.091 / +0.179 / +0.300 ns
hold WNS, shift, fast         +0.052 ns                    +0.091 ns
flat setup slow/typ/fast      +0.130 / +2.403 / +2.964     +0.380 / +2.410 / +3.001 ns (each corner's extraction)
flat hold slow/typ/fast       +0.182 / +0.108 / +0.047     +0.199 / +0.140 / +0.053 ns (func and shift alike)
core_clk insertion / skew     3.06 / 0.57 ns flat, slow    3.10 / 0.41 ns flat, slow (0.39 at the top's registers)
pclk insertion / skew         1.40 / 0.06 ns flat, slow    1.47 / 0.06 ns flat, slow
hold buffers                  0.22 % (1,696 um2)           0.22 % (1,702 um2)
static IR drop                0.19 % (every strap fed)     0.75 % (strap ends only)
power, workload               200.3 mW                     201.2 mW
standard-cell area            781,199 um2                  789,012 um2
top's logic cells             31,212                       31,641
mutants (control)             30 of 30 (17 of 20)          100 % (85 % in control)
sign-off verdict              PASS                         PASS, 30 checks
============================  ===========================  ===========================

The flat core_clk skew at slow came back from 0.57 to 0.41 ns; it was
0.35 ns in top_route_2 on the flow's lighter extraction, and the flat
figures of top_route_4 are on sign-off's. The kit's extra DRC rules ran on
its GDS separately and found nothing (``drc_extra.rst``).

Release 2.0: the gated top
--------------------------

Run top_route_5 lays out the gated top on the new die of 5,013.12 by
1,519.56 um, on partition_route_6's views. Each of the 110 gates is copied
for every leaf cluster of eight of its registers (356 gate cells in all,
the farthest 12.5 um outside its registers' box), and the taps are then
evened out with buffers of the trunk's kind (plan, section Clock trees
through the gates).

The first build on commit c959c13 passed its whole sign-off run (setup
+0.092 ns at slow), but flat timing missed at slow, in both modes::

    FAIL flat timing in func at slow: setup -0.165 ns (TNS -0.217)
    u_arbiter0.commit_q -> u_credit_xbar.g_route[3].g_egress[0].g_copy.status_q[17]

Port 0's commit register reaches the copies of its credit status in route
units 2 and 3, 3 to 4 mm east, through about 7.5 ns of logic and wire at
slow. That logic went back and forth across the boundary of slices 0 and 1
three times on single-drive gates (a nand4 took 1.07 ns to drive 69 fF).
Flat timing reads the kit's standard-cell Liberty (revision 0.1.4), which
is 2 to 5% slower per cell than the revision 0.1.3 that sign-off reads.

We tried these changes, judged on the flow's own final timing at slow:

=============================================================  ===========  ==============================================
change                                                         flow final   outcome
=============================================================  ===========  ==============================================
none (first build)                                             -0.248 ns    flat -0.165 ns
three buf_2 stages of useful skew on the copies' 26 leaf nets  -0.055 ns
five stages                                                    +0.142 ns    flat core_clk skew 0.693 ns, over 0.6 ns
three stages, function ECO upsizing loads within 5% of 300 fF  -0.159 ns    101 cells upsized
the same within 2%, after the ECO's setup repair               -0.051 ns
and port 0's four commit registers one leaf buffer early       +0.090 ns    one clock net at fanout 9, over 8
status logic of every port kept in its own slice               not routed   216 gcells over on global routing
the same for port 0 alone                                      not routed   -0.51 ns on global routes, 3 gcells over
three commit registers early, no load margin                   -0.124 ns
and a second setup repair on the global routes toward 0.5 ns   +0.075 ns    kept: flat +0.169 ns
=============================================================  ===========  ==============================================

The load margin went again because, set on the whole design, it held
every driver to 300 fF, buffers whose own limit is 600 fF among them.

The global-route repair aims 1 ns past the clock, since the long wires
between slices read lighter there than once extracted. It stopped 0.8 ns
short of that, at +0.21 ns, and the repair does not go far for a miss over
4% of the period. The second pass aims at a margin that it can reach. The
results moved by up to 0.2 ns between builds that differed only in a few
cells, so each row was judged on its routed timing and not on the global
routes alone.

Two load faults that sign-off found on the way are fixed in the shift ECO.
One of its pads kept the slice group that it inherited from the chain's
driver and was legalized 1.4 mm from its port buffer, where it drove
307.8 fF. A scan output's multiplexer in the band drove 301.6 fF to its
west pin, a net that the function ECO does not check, since scan_mode holds it
constant in function. The pads now join their
port buffer's group, and the shift ECO upsizes drivers over their load in
shift.

In shift, the 144 PIPE transmit outputs now come within the shift ECO's
0.1 ns port margin of the tester's hold at fast, or miss it by up to
0.047 ns (``p3_tx_data[12]``), so the ECO pads them with the scan
outputs (153 delay cells, hold report, section Hold-buffer area by cause).

============================  =============================  =============================
figure                        eco1_route_1 (release 1.1)     top_route_5 (release 2.0)
============================  =============================  =============================
setup WNS, slow, func         +0.561 ns                      +0.425 ns
hold WNS fast / typ / slow    +0.093 / +0.170 / +0.285 ns    +0.067 / +0.145 / +0.264 ns
hold WNS, shift, fast         +0.093 ns                      +0.067 ns
flat setup slow/typ/fast      +0.380 / +2.410 / +3.001 ns    +0.169 / +2.166 / +2.820 ns
flat hold slow/typ/fast       +0.199 / +0.140 / +0.053 ns    +0.214 / +0.118 / +0.054 ns
core_clk insertion / skew     3.13 / 0.43 ns flat, slow      3.70 / 0.47 ns flat, slow
pclk insertion / skew         1.47 / 0.06 ns flat, slow      1.77 / 0.19 ns flat, slow
hold buffers                  0.22 % (1,718 um2)             0.57 % (4,275 um2)
static IR drop                0.75 %                         0.59 %
power, workload               201.31 mW                      137.27 mW
standard-cell area            792,265 um2                    751,933 um2
top's logic cells             31,894                         26,273
mutants, all / control        30 of 30, 18 of 20             29 of 30, 18 of 20
sign-off verdict              PASS, 32 checks                PASS, 30 checks
============================  =============================  =============================

The flat figures come from ``make flat_timing`` on each run's sign-off
extraction, with both modes alike in hold. The whole sign-off run of
top_route_5 wrote its rows of ``signoff.csv`` with ``--record``. Its worst
setup path is the one above, now with 0.43 ns to spare at sign-off::

    setup/func/slow_1p08V_125C  0.42502 ns (at least 0),
      u_arbiter0.commit_q$_DFF_PP0_/Q to u_credit_xbar.g_route[3]...

Release 2.1: no useful skew
---------------------------

Runs top_route_6 to top_route_9 lay out release 2.1's top, whose credit
crossbar registers each arbiter's status in the arbiter's slice. The flow
lost the useful skew on the copies and the early clock on port 0's commit
registers, and the sent registers join their arbiter's slice by the same
name patterns as the rest of the crossbar. The credit status record
(``credit_status.rst``) gives each run, the arbiters' pick and fit paths
that bind now, the repair margins that closed them, and the shift load
fault of top_route_6. top_route_9's global route left one gcell a track
over its adjusted capacity (the flow allows two), and detailed routing,
the two ECOs and fill ended with no violation. Its sign-off run passed
with setup +0.652 ns and hold +0.104 ns.
