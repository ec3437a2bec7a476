Hold report
===========

Hold is the hardest timing target of Redbud-PSW. Three things in the
design start short of it by construction: the PIPE receive inputs, which
may change 0.6 ns after pclk while the capture flops sit behind the pclk
tree, the SRAM address, data and enable pins, whose own hold reaches
1.03 ns at slow, and scan shift, where scan_clk reaches the core_clk and
pclk registers over different trees. Hold repair pads these paths with
buffers and delay cells, and the requirements let these take at most 8% of
the standard-cell area at each level (the requirements, section Targets).

This report gives, for the partition ``psw_port`` and the top
``redbud_psw``, the hold-buffer area split by cause, the worst hold slack
of every mode and corner at sign-off, flat hold across the hierarchy, and
the margin that each repair stage aims at. Every figure stands once, in a
table that names its run and commit. The figures below are those of the
signed-off state of release 1.0, runs partition_route_4 and top_route_4
on commit ba4c81f. The partition's layout in partition_route_4 is that of
partition_route_3, so its figures did not change.

Release 1.1 keeps the partition and changes the top by one ECO (run
eco1_route_1, commit 34efcfb). Its hold at the top:

======================================  ========================================
figure                                  release 1.1 top
======================================  ========================================
hold buffers                            147 cells, 1,718.2 um2, 0.22 %
hold buffers added by the ECO           one delay cell on a scan path into a
                                        new register (scan chain within one tree)
worst hold at sign-off, func and shift  +0.285 / +0.170 / +0.093 ns at slow /
                                        typical / fast
flat hold, func and shift               +0.199 / +0.140 / +0.053 ns at slow /
                                        typical / fast, as in release 1.0
======================================  ========================================

The ECO stage padded every pin that it gave a new path to 0.15 ns before
routing and read at least 0.118 ns there after routing (plan, section
Release 1.1 ECO). ``make eco1_hold_causes`` gives its split by cause, which
differs from release 1.0's below only by that one cell. The tables below
are release 1.0's.

Hold-buffer area by cause
-------------------------

A hold buffer is a cell that hold repair named ``hold*``, or any delay cell
(``sg13g2_dlygate*``), as the project's hold-buffer measures
(``flow/measure_hold_buffers.tcl`` and ``flow/measure_top_hold_buffers.tcl``)
count them. Fill cells and macros count in neither the hold-buffer area nor
the standard-cell area, while antenna diodes count in the latter. Shares
are of the level's standard-cell area.

========================================  =======  ============  =======  =======  ============  =======
cause                                     psw_port (partition_route_4)    redbud_psw (top_route_4)
----------------------------------------  ------------------------------  ------------------------------
\                                         cells    area (um2)    share    cells    area (um2)    share
========================================  =======  ============  =======  =======  ============  =======
PIPE receive inputs                       142      1,990.4       0.49 %   32       263.1         0.03 %
SRAM address, data and enable pins        172      2,322.4       0.57 %   0        0             0
scan chains crossing clock trees          0        0             0        0        0             0
partition and top interfaces              3        21.8          0.01 %   5        72.6          0.01 %
the rest                                  148      2,317.0       0.57 %   109      1,366.2       0.17 %
of it: clock-domain crossings in shift    147      2,309.7       0.56 %   0        0             0
of it: scan chains within one tree        0        0             0        48       479.0         0.06 %
of it: scan ports in shift                0        0             0        33       520.7         0.07 %
of it: scan_clk trunk delay               0        0             0        3        49.0          0.01 %
of it: ECO useful skew on clock leaves    0        0             0        0        0             0
of it: ECO pads before late scan outputs  0        0             0        15       244.9         0.03 %
of it: other logic                        1        7.3           0.00 %   10       72.6          0.01 %
total                                     465      6,651.6       1.63 %   146      1,701.9       0.22 %
limit                                                            8 %                             8 %
standard-cell area                                 409,207.1                       789,011.8
commit                                    ba4c81f                         ba4c81f
========================================  =======  ============  =======  =======  ============  =======

The split comes from ``make hold_causes``, which runs
``flow/measure_hold_causes.tcl`` on each level's final database (the
partition's ``16_final.odb``, the top's ``18_final.odb``) and writes the
table with one line per hold buffer to ``build/hold_report/LEVEL_causes.txt``.
It first runs the level's hold-buffer measure on the same layout's DEF and
fails unless its own count, hold-buffer area and standard-cell area equal
that measure's.

Both levels are far inside the budget. The plan expected 13,000 to
22,000 um2 in the partition, about 1,800 um2 of it at the receive inputs
and 5,200 um2 at the SRAM pins (plan, section Hold buffers and IR drop).
The pclk tree came out at 1.27 ns at slow rather than the 2.2 to 2.7 ns
planned, so each receive bit needs less delay, but 44 cells pad paths from
``tx_ready`` that the plan did not count, and the receive inputs still
came close to their share. The SRAM pins took less than half of theirs.
The plan counted little for scan shift, but the crossings between the
partition's two halves took 147 cells in shift (see below).

How a cause is assigned
~~~~~~~~~~~~~~~~~~~~~~~

The script follows each hold buffer up through every buffer and delay
cell to the first other driver (its source), and down through them to the
pins and ports that it feeds (its loads). Where the source or a load is a
logic gate, it follows the logic on to the registers, ports and macro pins
behind it. Antenna diodes are no loads. The first rule that fits gives the
cause:

==  ======================================  ===============================================================
#   cause                                   rule
==  ======================================  ===============================================================
1   scan_clk trunk delay                    a cell named ``scan_delay_*`` on the net from the scan_clk port to the partitions' scan_clk pins
1   ECO useful skew on clock leaves         a cell named ``eco_skew_*`` that feeds clock pins only
1   ECO pads before late scan outputs       a cell named ``eco_shift_pad_*`` that feeds scan_out ports only
2   SRAM address, data and enable pins      a load is a pin of an SRAM macro
3   PIPE receive inputs                     a source is a PIPE receive port (``rx_*``, ``tx_ready``, at the top ``pN_rx_*``, ``pN_tx_ready``)
4   scan chains crossing clock trees        a load is a scan data pin (``SCD``, or a partition's ``scan_in``) on another clock tree than a source
5   scan ports in shift                     a source or load is a scan_in or scan_out port
6   partition and top interfaces            at the top a source or load is a partition pin, in the partition an ``ig_*``, ``eg_*``, ``fc_*`` or ``cfg_*`` port
7   clock-domain crossings in shift         a load register is on another clock tree than a source register
8   scan chains within one tree             a load is a scan data pin
9   other logic                             anything else that could be traced
==  ======================================  ===============================================================

The clock tree of a register is the first driver above its clock pin that
is not a buffer (at the top the core_clk mux, in the partition the
core_clk port or the pclk mux). At the top every partition counts as a
tree of its own. The cells of rule 1 are inserted by the flow for a
purpose of its own and carry its names. The script takes them by name and
checks that they sit where that purpose puts them. The top's ECO no longer
places ``eco_skew_*`` cells, so that rule finds none since top_route_4.
Rule 1 and rules 5 and 7 to 9 make up the rest, split so that nothing
hides in it.

A hold buffer that can't be traced (no driver, or nothing that it feeds)
has no cause, and the script fails on it. It also fails on a missing
database and on totals that differ from the hold-buffer measure's.
``make hold_causes_bad`` shows each of these failures on both levels: a
database that does not exist, a final database with a delay cell that
drives nothing (``tests/cases/hold_causes_untraced.tcl``), and one with a
delay cell added ahead of a register, which the measure of the unchanged
layout does not count (``tests/cases/hold_causes_total.tcl``).

What the groups hold
~~~~~~~~~~~~~~~~~~~~

In the partition 98 of the 142 receive cells sit between the receive pins
and their input registers, two to four a bit. The other 44 sit in the
transmit framer, behind logic that ``tx_ready`` feeds.

No hold buffer pads a scan chain that crosses trees, because every chain
keeps to one clock domain (plan, section Scan). The largest group of the
partition's rest is instead the functional crossings between its pclk and
core_clk halves: Gray counts and other synchronizer inputs. Their hold is
cut in function, but in shift both halves run on scan_clk over different
trees, and the kit's scan flop checks hold at ``D`` whatever ``SCE`` is
(its Liberty puts no condition on that check). The partition's shift
repair therefore pads these ``D`` pins even though the flop captures
``SCD`` in shift.

These 147 cells are not needed. Every one of them feeds one of 53
synchronizer first-stage ``D`` pins, and all 53 are among the 106 pins
in each partition for which flat timing sets a written hold exception in
shift, after proving that each pin's ``SCE`` is tied to ``scan_en`` and
at 1 (``runs/flat_timing.rst``, section Hold in shift). The partition's
own flow has no such exception and still pads them. We keep this as a
known cost of 2,309.7 um2, 0.56% of the partition's standard-cell area,
rather than change the partition's constraints after sign-off.

At the top, 18 of the 146 cells are not hold buffers by purpose: the three
delay cells of the scan_clk trunk (plan, section Scan) and 15 pads ahead
of late scan_out port buffers, on 13 outputs. They are counted all the
same, as the measure counts every delay cell. The 27 useful-skew cells
that top_route_3 had on clock leaves are gone with the arbiter's commit
register. The scan ports group holds the shift outputs of the top's
chains and of the partitions' chains, whose tester edge lies on the
core_clk trunk. The top's other logic is the offers from the route units
into the arbiters' offer registers (``u_routeN.offer_*_q`` to
``u_arbiterM.offer_*_q``).

Hold slack at sign-off
----------------------

Worst hold slack over every register and macro pin, and output hold at
the ports, on sign-off's own extraction: maximum RC at slow, nominal at
typical and minimum RC at fast, with the 50 ps hold uncertainty and 5% OCV
of the constraints.

==========  =====  ===========  ======  ======  ======  =========================
level       mode   check        slow    typ     fast    run, commit
==========  =====  ===========  ======  ======  ======  =========================
psw_port    func   hold         +0.209  +0.146  +0.066  partition_route_4, ba4c81f
psw_port    func   output hold  +0.424  +0.248  +0.145  partition_route_4, ba4c81f
psw_port    shift  hold         +0.209  +0.146  +0.066  partition_route_4, ba4c81f
psw_port    shift  output hold  +0.507  +0.519  +0.525  partition_route_4, ba4c81f
redbud_psw  func   hold         +0.300  +0.179  +0.091  top_route_4, ba4c81f
redbud_psw  func   output hold  +1.483  +0.812  +0.433  top_route_4, ba4c81f
redbud_psw  shift  hold         +0.300  +0.179  +0.091  top_route_4, ba4c81f
redbud_psw  shift  output hold  +1.965  +0.816  +0.178  top_route_4, ba4c81f
==========  =====  ===========  ======  ======  ======  =========================

Slacks are in ns. The hold rows are the ``hold_slack_MODE_CORNER_ns``
figures of each level's ``report.json``, and the output rows come from the
same runs' timing tables. In shift the worst register paths of both levels
are the same ones as in function, as each lies within one clock tree. On
top_route_3 (commit dd3c1bb) the top's worst hold was +0.240, +0.122 and
+0.052 ns at slow, typical and fast.

Worst paths and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off hold reports at fast of the same runs:

==========  ===========  ======  ==============================================================  ==========================================
level       mode         slack   path                                                            cause
==========  ===========  ======  ==============================================================  ==========================================
psw_port    func, shift  +0.066  ``u_tx_path.u_egress_writer.write_data[29]`` to the replay       SRAM data pin, core_clk write port
                                 buffer's ``A_DIN[29]``
psw_port    func, shift  +0.079  ``u_ingress_write.header_write_data[0]`` to the header SRAM's    SRAM data pin, pclk write port
                                 ``A_DIN[0]``
psw_port    func, shift  +0.095  ``u_tx_path.u_tx_framer.read_addr[2]`` to the replay buffer's   SRAM address pin, pclk read port
                                 ``B_ADDR``
redbud_psw  func, shift  +0.091  ``u_route3.write_value_q[29]`` to                               scan chain within one tree, capture leaf
                                 ``u_route3.secondary_bus[9]/SCD``                               on a deeper branch of the core_clk tree
redbud_psw  func, shift  +0.096  ``u_route2.prefetch_base_upper[95]`` to                         functional path through one gate, capture
                                 ``u_route2.decode_base_upper_less_q[3]/D``                      leaf on a deeper branch
redbud_psw  func, shift  +0.096  ``u_route3.write_value_q[25]`` to                               scan chain within one tree, as the first
                                 ``u_route3.route_address_high[17]/SCD``
redbud_psw  shift        +0.178  ``u_port0/scan_out[7]`` to ``scan_out[15]``                     scan port in shift
==========  ===========  ======  ==============================================================  ==========================================

Every one of the partition's worst paths ends at an SRAM pin, where the
macro's hold (0.35 ns at fast on ``A_DIN``) takes most of the launch
flop's clock to output. The write-data path above runs through an
inverter pair and two hold buffers (``hold4799``, ``hold5266``).

At the top the worst paths now lie in the route units' configuration
registers, within one core_clk tree. The launch and capture leaves hang
from different branches of the trunk, and the capture branch has three
more levels of the clock tree builder. At fast the capture clock of
``secondary_bus[9]`` arrives 0.26 ns after the launch clock, or 0.17 ns
after pessimism removal, and the scan data comes from the next flop of the
chain through one hold buffer (``hold9364``). This spread is within the
top's clock skew of 0.39 ns at sign-off. The arbiter's consumed-count
paths, the worst on top_route_3, now start at +0.142 ns (39th at fast).
The ``scan_out[15]`` path carries four delay cells (``hold9422`` to
``hold9425``).

Flat hold across the hierarchy
------------------------------

Sign-off times each level on its own, the top on the partition's timing
views. The flat run times the top's netlist with the four partitions'
netlists in place of their views, each level with its own parasitics, so
paths between the top and the partitions' registers are timed on real
wires at both ends. The requirements ask for flat hold at the typical
corner as well as at slow and fast, since the sign-off corners don't
cover it across the hierarchy.

Each row is one session of ``make flat_timing`` on the sign-off run
folders of top_route_4 and partition_route_4 (commit ba4c81f). Every
session reads both levels' final netlists and the extraction that each
level's own sign-off run wrote for that corner. Slacks are in ns, and each
worst path is the same in all four partitions.

======  ======  ===========  ======  ==============================================  ================================
mode    corner  extraction   worst   path                                            runs, commit
                             hold
======  ======  ===========  ======  ==============================================  ================================
func    slow    maximum RC   +0.199  ``u_ingress_write.header_write_data[0]``        top_route_4, partition_route_4,
                                     to the header SRAM's ``A_DIN[0]``               ba4c81f
func    typ     nominal      +0.140  ``u_ingress_write.payload_write_data[7]``       top_route_4, partition_route_4,
                                     to the payload SRAM's ``A_DIN[7]``              ba4c81f
func    fast    minimum RC   +0.053  ``u_tx_path.u_egress_writer.write_data[29]``    top_route_4, partition_route_4,
                                     to the replay buffer's ``A_DIN[29]``            ba4c81f
shift   slow    maximum RC   +0.199  as in func                                      top_route_4, partition_route_4,
                                                                                     ba4c81f
shift   typ     nominal      +0.140  as in func                                      top_route_4, partition_route_4,
                                                                                     ba4c81f
shift   fast    minimum RC   +0.053  as in func                                      top_route_4, partition_route_4,
                                                                                     ba4c81f
======  ======  ===========  ======  ==============================================  ================================

The worst flat paths are the partition's own SRAM write data, the same
paths that are worst at its own sign-off, and no path between the levels
is among the reported worst. The worst hold of the top's registers in flat timing is
+0.271 ns at slow, +0.155 ns at typical and +0.075 ns at fast, the last
into ``u_route2.decode_base_upper_less_q[3]``, the second worst path at
sign-off. Flat timing reads both levels' worst paths at fast lower than
their own sign-off runs: 13 ps on the partition's ``A_DIN[29]`` path,
where the capture clock comes 9 ps later against the launch clock after
pessimism removal and the data path is 5 ps faster, and 15 to 21 ps on the
top's two worst paths, whose cause we did not trace.

In shift the 106 synchronizer ``D`` pins of each partition and the top's
reset synchronizer carry a hold exception, which the same session proves
before it sets it (``runs/flat_timing.rst``, section Hold in shift).
Without it, 212 of these pins missed hold on dd3c1bb, by up to 1.237 ns
at slow.

On the signed-off state of commit dd3c1bb the same six sessions gave
+0.199, +0.108 and +0.042 ns in func, and +0.199, +0.108 and +0.001 ns in
shift, at slow, typical and fast. The +0.001 ns was the shift output
``scan_out[14]`` at fast.

Repair margins
--------------

Every repair stage aims hold at a margin above zero slack, on top of the
50 ps hold uncertainty that the constraints already put into every check.
Stages before routing see the placement estimate, so their margin covers
the gap to sign-off's extraction of the routed wires. The top's ECO stages
now extract as sign-off does (the kit's cut resistances, and the
capacitance scaled by 1.12 at slow and 0.88 at fast), so at those stages
the margin no longer covers an extraction gap. It covers what changes
after the repair: the ECO routes again the nets that it touched, and the
shift ECO and fill follow it. Every repair runs at the slow and fast
corners and may add at most 20% of the instance count, far above what
these runs added. The 8% area limit is checked by the measures after
routing.

==========  ===========================  =====  =====================  =======  ==================================================================
level       stage                        mode   parasitics             margin   reason
==========  ===========================  =====  =====================  =======  ==================================================================
psw_port    ``10_repair``                func   placement estimate     0.10 ns  SRAM pins have long hold and short paths to them, and the estimate
                                                                                reads these short wires lighter than sign-off's minimum RC
psw_port    ``11_shift_hold``            shift  placement estimate     0.10 ns  as in function, outputs left out (see below)
redbud_psw  ``10_repair``                func   placement estimate     0.05 ns  no SRAM pins, and register-to-register paths in one domain
redbud_psw  ``11_shift_hold``            shift  placement estimate     0.05 ns  as in function, outputs included
redbud_psw  ``15_eco``                   func   routed, as sign-off    0.05 ns  the nets that the ECO routes again and the stages after it
redbud_psw  ``16_shift_eco``             shift  routed, as sign-off    0.03 ns  only where a path misses, since the repair adds buffers even
                                                                                where nothing misses
redbud_psw  ``16_shift_eco``, outputs    shift  routed, as sign-off    0.10 ns  set when the flow's extraction read the long scan_out nets
                                                                                0.06 ns slower than sign-off, now more than the reroute needs
==========  ===========================  =====  =====================  =======  ==================================================================

The top's ``15_eco`` no longer places useful skew. It first upsizes the
drivers that read past the library's slew or capacitance limit on the
extracted wires, then repairs setup, and only then repairs hold at 0.05
ns. In top_route_4 it upsized 2 drivers. The worst core_clk hold before it
was already +0.067 ns at fast, so hold repair added no buffer and only
resized 18 cells on the narrowest paths, which gave +0.073 ns. Sign-off
read +0.091 ns on the same path (``u_route3.secondary_bus[9]``), so the
flow now reads it 18 ps lower than sign-off does, which is the safe side
for hold. ``16_shift_eco`` found 5 scan outputs below zero at fast, the
worst ``scan_out[30]`` at -0.220 ns, and padded 13 outputs with 15 delay
cells. The worst output ended at +0.178 ns (``scan_out[15]``, whose four
delay cells come from an earlier repair stage).

The partition's margin was set by its SRAM pins, which hold all of its
worst paths. Its repair aimed at 0.10 ns and the worst path ended at
+0.066 ns at sign-off, so about a third of the margin went to the gap
between the placement estimate and the routed wires.

The partition's shift stage leaves its outputs out of repair. The shift
constraints ask every output to hold 1 ns past the mean scan_clk arrival,
and padding them took 2,850 hold cells, 9.9% of the cell area, in run
partition_route_1 (commit f02bc60). Instead the shift budget at the
partition's outputs was derived from the top's clock distribution (plan,
section Scan), and the top repairs the shift outputs where they leave the
chip. Its last ECO pads a late scan_out with a delay cell ahead of its
port buffer, up to 0.10 ns of slack.

What was not checked
--------------------

The split by cause ran on the final databases of the two builds behind
partition_route_4 and top_route_4 (the partition's ``16_final.odb``, the
top's ``18_final.odb``), and its totals equal the hold-buffer measure's
on the same layouts. The partition's shift-crossing cells were not taken
out, so no run shows the partition without them. Flat hold covers the
three corners in both modes, and the hand-off model of the top was held
within 20 ps of flat timing, or pessimistic, at every corner. Neither
level was timed at other voltages or temperatures than the three
corners, and hold was not checked with on-chip variation beyond the 5%
derate of the constraints.
