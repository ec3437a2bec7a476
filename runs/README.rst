Runs
====

Each row is a run that decided something. Figures are at the slow corner
(1.08 V, 125 C) in ``func`` mode with 5% OCV and 240 ps of setup
uncertainty. Placed runs have ideal clocks: WNS and TNS at placement use
the placer's wire estimate, and at global route the global router's
wires. Routed runs are sign-off's figures on the extracted layout, with
hold the worst over the three corners.

=========================  ===============  =======  ==============  ========  =========  ========  ===========  =====  ==================
run                        level            commit   stage reached   WNS (ns)  TNS (ns)   hold      overflow     DRC    cell area (um2)
=========================  ===============  =======  ==============  ========  =========  ========  ===========  =====  ==================
partition_place_1          psw_port         0c4f710  placement       +0.531    0          not run   6 (trial)    -      383,669, util 49.1%
top_place_1                redbud_psw       2de6630  global route    -2.722    -524.5     not run   13,852       -      627,071
top_place_2                redbud_psw       963ec32  global route    -0.845    -15.5      not run   64           -      not recorded
top_place_3                redbud_psw       207055e  global route    -0.828    -5.17      not run   60           -      not recorded
top_place_4                redbud_psw       4c3e2bb  global route    -0.521    -3.34      not run   63           -      not recorded
top_place_5                redbud_psw       051de89  global route    +0.050    0          not run   50           -      713,718
partition_route_1          psw_port         f02bc60  GDS, sign-off   +0.629    0          +0.061    3 edges      0      50.7% util
top_route_1                redbud_psw       0b0f456  GDS, sign-off   +0.478    0          +0.082    1 gcell      0      768,270
partition_route_2          psw_port         96552e0  GDS, sign-off   +0.655    0          +0.028    2 edges      0      406,500, util 51.7%
top_route_2                redbud_psw       6d45a41  GDS, sign-off   +0.098    0          +0.050    0            0      770,311
partition_route_3          psw_port         dd3c1bb  GDS, sign-off   +0.411    0          +0.066    9 edges      0      409,207, util 51.9%
top_route_3                redbud_psw       dd3c1bb  GDS, sign-off   +0.165    0          +0.052    0            0      781,199
partition_route_4          psw_port         ba4c81f  GDS, sign-off   +0.411    0          +0.066    9 edges      0      409,207, util 51.9%
top_route_4                redbud_psw       ba4c81f  GDS, sign-off   +0.612    0          +0.091    2 gcells     0      789,012
eco1_route_1               redbud_psw       34efcfb  ECO, sign-off   +0.561    0          +0.093    1 edge       0      792,265
partition_route_5          psw_port         0a0e1c5  GDS             not kept  not kept   not kept  not kept     -      util 50.4%
partition_route_6          psw_port         c959c13  GDS, sign-off   +0.693    0          +0.071    1 edge       0      386,914, util 51.8%
top_route_5                redbud_psw       eabbd41  GDS, sign-off   +0.425    0          +0.067    0            0      751,933
top_route_6                redbud_psw       8686e36  GDS, timing     +0.514    0          +0.108    2 gcells     0      not recorded
top_route_7                redbud_psw       8686e36  GDS, timing     +0.679    0          +0.099    not kept     0      not recorded
top_route_8                redbud_psw       8686e36  GDS, timing     +0.743    0          +0.094    not kept     0      not recorded
partition_route_7          psw_port         f3e5b77  GDS, sign-off   +0.688    0          +0.040    not kept     0      386,910, util 51.8%
partition_route_8          psw_port         f3e5b77  GDS             not run   not run    not run   not kept     -      390,998, util 52.04%
partition_route_9          psw_port         4eac11a  GDS, sign-off   +0.673    0          +0.085    1 edge       0      388,630, util 51.9%
top_route_9                redbud_psw       389d124  GDS, sign-off   +0.652    0          +0.104    1 gcell      0      756,287
eco2_route_1               redbud_psw       b48f1a3  ECO, sign-off   +0.711    0          +0.097    1 edge       0      762,618
deep_partition_route_1     psw_port_deep    -        GDS, timing     -0.185    not kept   +0.025    not kept     -      not recorded
deep_partition_route_2     psw_port_deep    -        GDS, timing     +0.356    0          +0.036    not kept     -      not recorded
deep_partition_route_3     psw_port_deep    -        GDS             not run   not run    not run   not kept     -      util 52.9%
deep_partition_route_4     psw_port_deep    -        GDS, timing     +0.371    0          +0.020    not kept     -      not recorded
deep_partition_route_5     psw_port_deep    -        GDS, timing     +0.397    0          +0.139    not kept     -      not recorded
deep_partition_route_6     psw_port_deep    -        GDS, timing     +0.528    0          +0.135    not kept     -      not recorded
deep_partition_route_7     psw_port_deep    -        GDS, timing     +0.561    0          +0.140    not kept     -      not recorded
deep_partition_route_8     psw_port_deep    -        GDS, timing     +0.365    0          +0.137    not kept     -      not recorded
deep_partition_route_9     psw_port_deep    f09d339  GDS, sign-off   +0.462    0          +0.140    not kept     0      394,840, util 51.3%
deep_top_route_1           redbud_psw_deep  -        global route    not run   not run    not run   10,589       -      not recorded
deep_top_route_2           redbud_psw_deep  -        global route    -0.874    not kept   not run   3 gcells     -      not recorded
deep_top_route_3           redbud_psw_deep  -        GDS, timing     +0.748    0          +0.099    not kept     -      not recorded
deep_top_route_4           redbud_psw_deep  -        global route    not run   not run    not run   1,869        -      not recorded
deep_top_route_5           redbud_psw_deep  -        global route    not run   not run    not run   10,000       -      not recorded
deep_top_route_6           redbud_psw_deep  -        GDS, timing     +0.748    0          +0.099    10 gcells    -      not recorded
deep_top_route_7           redbud_psw_deep  -        global route    not run   not run    not run   12 gcells    -      not recorded
deep_top_route_8           redbud_psw_deep  f09d339  GDS, sign-off   +0.748    0          +0.099    10 gcells    0      769,580
partition_route_10         psw_port         d6b07f0  GDS, sign-off   +0.420    0          +0.076    not kept     0      389,367, util 51.9%
top_route_10               redbud_psw       d6b07f0  GDS, sign-off   +0.685    0          +0.099    not kept     0      761,709
partition_route_11         psw_port         -        GDS             not run   not run    not run   not kept     -      391,582, util 52.1%
partition_route_12         psw_port         ca27eba  GDS, sign-off   +0.706    0          +0.090    not kept     0      388,300, util 51.9%
top_route_11               redbud_psw       ca27eba  GDS, sign-off   +0.604    0          +0.100    not kept     0      768,578
deep_partition_route_10    psw_port_deep    ca27eba  GDS, sign-off   +0.460    0          +0.106    not kept     0      397,210, util 51.3%
deep_top_route_9           redbud_psw_deep  ca27eba  GDS, sign-off   +0.886    0          +0.101    not kept     0      767,774
=========================  ===============  =======  ==============  ========  =========  ========  ===========  =====  ==================

In top_place_5 the placement estimate gave -0.567 ns (arbiter pick into
the consumed counts), and the global route +0.050 ns.

Release 1.1 is commit 6fe9b01. On a clean clone of it, ``make signoff``
(66 minutes) rebuilt partition_route_4, top_route_4 and eco1_route_1 to
the same DEF files as these runs, and the three whole sign-off runs ended
SIGNOFF PASS under the release bars (30, 31 and 32 checks, the lock
passing and the figures matching ``signoff.csv``). Flat timing in both
modes at every corner, the hold-buffer split and the stricter antenna deck
then passed on the ECO's database. ``make handoff`` wrote 25 files there,
``make handoff_check`` passed in both modes at every corner, and
``make handoff_check_bad`` failed all six bad models, as it must. The same
``make signoff`` on a clean clone of 34efcfb, before the shift models were
written from the netlists, had passed too (62 minutes), with the model
check failing at one shift pin (hand-off record, section Release 1.1).
``signoff_redbud_psw_eco1.txt`` is an excerpt of the ECO's run on that
clone.

Release 2.0 is the gated RTL of both levels, laid out and signed off anew.
partition_route_5 ran that RTL before it was committed (the partition's RTL
commit is 20f1619), with the scripts of 0a0e1c5, on release 1.1's outline;
only its utilization was kept, and it led to the new outline
(``partition_route.rst``). partition_route_6 is the partition on that
outline, and top_route_5 the top on the new die with the flow's fixes for
port 0's credit status paths (``top_route.rst``). Their whole sign-off runs
wrote their rows of ``signoff.csv`` with ``--record``. The partition's run
passed again under ``--release`` on commit e34a8b2, with the record
matching. ``power.rst`` holds both releases' power by class, the gated bits
and the enable duties. The top's global route left no gcell over capacity
after its repair, and detailed routing ended with no violation.

Release 2.0 is commit bab7406. On a clean clone of it, ``make signoff`` (64
minutes) rebuilt partition_route_6 and top_route_5 to the same DEF files,
and both whole sign-off runs ended SIGNOFF PASS under the release bars (30
and 31 checks, the lock passing and the figures matching ``signoff.csv``).
Flat timing in both modes at every corner, the hold-buffer split and the
stricter antenna deck passed after them, and ``make handoff handoff_check``
passed in both modes at every corner. ``signoff_psw_port.txt`` and
``signoff_redbud_psw.txt`` are now excerpts of those two runs.

Release 2.1 registers the credit status beside each arbiter. top_route_6
to top_route_8 lay out that RTL on partition_route_6's views, with the
flow's useful skew gone, each with a change of the flow that the credit
status record (``credit_status.rst``) gives; their figures come from
sign-off's timing checks alone, run with ``--only timing``, and their
commit is that of the RTL, with the flow as the record describes it.
partition_route_7 routes wider minimum-area patches (``drc_extra.rst``,
section Release 2.1) and lost 0.03 ns of hold at an SRAM data pin.
partition_route_8 kept 0.15 ns on the global routes and went past 52%
utilization, so it was not signed off, and partition_route_9 keeps 0.13
ns. top_route_9 is the top of release 2.1 on partition_route_9's views.
Both whole runs wrote their rows of ``signoff.csv`` with ``--record``.
Release 2.1 is commit 389d124. On a clean clone of it, ``make signoff``
rebuilt partition_route_9 and top_route_9 to the same DEF files, and both
whole sign-off runs ended SIGNOFF PASS under the release bars (30 and 31
checks, the lock passing and the figures matching ``signoff.csv``). Flat
timing in both modes at every corner, the hold split and the stricter
antenna deck passed after them. ``signoff_psw_port.txt`` and
``signoff_redbud_psw.txt`` are excerpts of those two runs.

eco1_route_1 is release 1.1's ECO on top_route_4's routed database. Its
incremental global route left one gcell edge a track over its adjusted
capacity, with free tracks reported there, and detailed routing ended with
no violation. Its record is ``eco1.rst``, and its whole sign-off run on
commit 34efcfb wrote its rows of ``signoff.csv`` with ``--record``.

eco2_route_1 is release 2.2's ECO on top_route_9's routed database,
built by the flow of commit 128e46b, whose layout the release commit
b48f1a3 keeps. Eight layouts led to it, with the flow's own timing only,
and the ECO record (``eco2.rst``) gives each. A second layout from the same
inputs wrote the same DEF file. Its whole sign-off run wrote its rows of
``signoff.csv`` with ``--record``, with every check passing but one goal,
the rerouted nets, which the plan then derived again. Release 2.2 is commit b48f1a3. On a clean clone of it, ``make signoff``
(100 minutes) rebuilt partition_route_9, top_route_9 and eco2_route_1 to
the same DEF files, and the three whole sign-off runs ended SIGNOFF PASS
under the release bars (30, 31 and 32 checks, the lock passing and the
figures matching ``signoff.csv``). Flat timing in both modes at every
corner, the hold split and the stricter antenna deck then passed on the
ECO's database. ``signoff_redbud_psw_eco2.txt`` is an excerpt of the ECO's
run on that clone.

deep_partition_route_9 and deep_top_route_8 are release 3.0, the
deep-buffer derivative, built from the netlists by the scripts of f09d339,
which later commits up to the release keep for the layout. The runs before
them used sign-off's slack, clock and electrical checks alone
(``deep_layout.rst``). The partition's whole run wrote its rows of
``signoff.csv`` with ``--record`` on f09d339, and ``make signoff
SIGNOFF_FLAGS=--record`` on 53d40d8 wrote the top's (commit bd863de) and
gave the partition's figures again. Release 3.0 is commit 000217e. On a
clean clone of it, ``make signoff`` (48 minutes) rebuilt both levels to
the same DEF files, and both whole runs ended SIGNOFF PASS under the
release bars (30 and 31 checks, the lock passing and the figures matching
``signoff.csv``). Flat timing, the hold split, the stricter antenna deck
and ``make handoff handoff_check`` passed after them.
``signoff_psw_port_deep.txt`` and ``signoff_redbud_psw_deep.txt`` are
excerpts of those two runs.

partition_route_10 and top_route_10 are the base built from main with
the scripts of d6b07f0, which build both products. The first such build
reached 52.2% utilization in the partition: the hold ECO on the routed
database, added for the derivative, put 438 hold buffers in for 8
endpoints, and the base's GDS read the 1024x32's layout, whose cell names
the other SRAMs share, so sign-off's LVS and DRC failed inside the macros.
The base now keeps release 2.1's setup margin, passes through the ECO, and
reads only its own SRAM layouts. Its whole runs then passed every check but
the record, whose rows were release 2.1's (partition setup +0.420 against
+0.673), and the levels check at the top that follows from it. Runs with
``--record`` wrote the base's rows of ``signoff.csv`` again from this
build. The difference from partition_route_9 was not traced.

partition_route_11, partition_route_12, top_route_11, deep_partition_route_10
and deep_top_route_9 lay out the RTL that repairs the data link layer
(``link_layer_repair.rst``) with the scripts of main, unchanged from
d6b07f0. partition_route_11 had the repair's first form of the
flow-control scheduler, which kept a 32-bit request register, and reached
52.1% utilization. The register became a one-bit flag, and
partition_route_12 came to 51.9%. ``make signoff SIGNOFF_FLAGS=--record``
on ca27eba (the base in a clone of its own) wrote the rows of all four
levels (commit 270902f). Releases 3.1 and 2.3 are commit 270902f. On clean
clones of it, ``make signoff`` and ``make PRODUCT=base signoff`` rebuilt
the four levels to the same DEF files, and the four whole runs ended
SIGNOFF PASS under the release bars (30 and 31 checks, the lock passing and
the figures matching ``signoff.csv``). Flat timing, the hold split and the
stricter antenna deck passed after them. ``signoff_psw_port.txt``,
``signoff_redbud_psw.txt``, ``signoff_psw_port_deep.txt`` and
``signoff_redbud_psw_deep.txt`` are excerpts of those four runs.

Records: ``trial_synthesis.rst`` (cell counts and the choice of
``REPLAY_ENTRIES``), ``partition_place.rst``, ``top_place.rst``,
``partition_route.rst``, ``top_route.rst``, ``scan_shift.rst``,
``flat_timing.rst``, ``ir_drop.rst``, ``antenna_strict.rst``,
``handoff.rst``, ``mutants_partition.rst``, ``drc_extra.rst``,
``credit_status.rst``, ``eco1.rst``, ``eco2.rst``, ``eco2_cases.rst``,
``link_layer_repair.rst`` and ``pin_faults.rst``. The whole sign-off runs of partition_route_4 and top_route_4 on commit
ba4c81f, both SIGNOFF PASS, wrote ``signoff.csv`` with ``--record``. The
same commit, rebuilt by ``make signoff`` on a clean clone to the same DEF
files, passed both runs under the release bars with the record matching.
partition_route_4 is partition_route_3's layout (the same
DEF) with its views written again from each corner's own extraction. The runs of
partition_route_2 and top_route_2 on commit 07aed88 had passed too, before
the Ack scheduler fix.
Pictures: ``psw_port_place.png``, ``psw_port_route.png``,
``redbud_psw_place.png`` and ``redbud_psw_route.png`` (partition_route_12
and top_route_11), and the same four of ``psw_port_deep`` and
``redbud_psw_deep`` (deep_partition_route_10 and deep_top_route_9).

In top_route_1 the DRC column is the router's count; the kit's DRC deck was
stopped unfinished after 27 minutes. Its overflow is one gcell one track
over after repair, with free tracks reported there, and none after the
diodes.

In top_route_2 and top_route_3 the DRC column is the kit's main deck, which found nothing;
its extra rules were left out, as at a release of over 10,000 cells. The
partition's DRC includes them. The overflow column of the partition counts
gcell edges over the adjusted capacity that still have free tracks.

In top_route_4 the overflow column counts gcells one track over their
adjusted capacity after repair, with free tracks reported there; the
detailed router left no violation.
