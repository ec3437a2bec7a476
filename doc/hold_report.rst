Hold report
===========

Hold is the hardest timing target of Redbud-PSW. Three things in the
design start short of it by construction: the PIPE receive inputs, which
may change 0.6 ns after pclk while the capture flops sit behind the pclk
tree, the SRAM address, data and enable pins, whose own hold reaches
1.03 ns at slow, and scan shift, where scan_clk reaches the core_clk and
pclk registers over different trees. Hold repair pads these paths with
buffers and delay cells, and the specification allows them at most 8% of
the standard-cell area at each level.

This report covers release 2.0, which puts clock gates into the RTL of
both levels and keeps release 1.1's function. Its figures come from runs
partition_route_6 and top_route_5 on commit eabbd41. The partition's
layout is that of commit c959c13, which the later commits left unchanged.
Where a table has room, release 1.1 stands beside release 2.0. Release
1.1 is partition_route_4 (commit ba4c81f) for the partition and the ECO
run eco1_route_1 (commit 34efcfb) for the top. Every figure names its
run, and slacks are in ns.

Hold-buffer area by cause
-------------------------

A hold buffer is a cell that hold repair named ``hold*``, or any delay cell
(``sg13g2_dlygate*``), as the project's hold-buffer measures
(``flow/measure_hold_buffers.tcl`` and ``flow/measure_top_hold_buffers.tcl``)
count them. Fill cells and macros count in neither the hold-buffer area nor
the standard-cell area, while antenna diodes count in the latter. Shares
are of the level's standard-cell area. Causes with no cell in either
release are left out of the tables.

The partition:

========================================  ======  ===========  ======  ======  ===========  ======
cause                                     1.1, partition_route_4       2.0, partition_route_6
----------------------------------------  ---------------------------  ---------------------------
\                                         cells   area (um2)   share   cells   area (um2)   share
========================================  ======  ===========  ======  ======  ===========  ======
PIPE receive inputs                       142     1,990.4      0.49 %  109     1,738.2      0.45 %
SRAM address, data and enable pins        172     2,322.4      0.57 %  180     2,471.2      0.64 %
scan chains crossing clock trees          0       0            0       39      299.4        0.08 %
partition and top interfaces              3       21.8         0.01 %  13      94.3         0.02 %
the rest                                  148     2,317.0      0.57 %  15      108.9        0.03 %
of it: clock-domain crossings in shift    147     2,309.7      0.56 %  2       14.5         0.00 %
of it: scan chains within one tree        0       0            0       10      72.6         0.02 %
of it: other logic                        1       7.3          0.00 %  3       21.8         0.01 %
total                                     465     6,651.6      1.63 %  356     4,712.0      1.22 %
standard-cell area                                409,207.1                    386,913.5
commit                                            ba4c81f                      eabbd41
========================================  ======  ===========  ======  ======  ===========  ======

The top:

============================================  ======  ===========  ======  ======  ===========  ======
cause                                         1.1, eco1_route_1            2.0, top_route_5
--------------------------------------------  ---------------------------  ---------------------------
\                                             cells   area (um2)   share   cells   area (um2)   share
============================================  ======  ===========  ======  ======  ===========  ======
PIPE receive inputs                           32      263.1        0.03 %  4       29.0         0.00 %
SRAM address, data and enable pins            0       0            0       0       0            0
scan chains crossing clock trees              0       0            0       4       29.0         0.00 %
partition and top interfaces                  5       72.6         0.01 %  125     918.1        0.12 %
the rest                                      110     1,382.5      0.17 %  217     3,298.6      0.44 %
of it: clock-domain crossings in shift        0       0            0       1       7.3          0.00 %
of it: scan chains within one tree            49      495.3        0.06 %  25      196.0        0.03 %
of it: scan ports in shift                    33      520.7        0.07 %  35      547.9        0.07 %
of it: scan_clk trunk delay                   3       49.0         0.01 %  3       49.0         0.01 %
of it: ECO pads before outputs late in shift  15      244.9        0.03 %  153     2,498.4      0.33 %
of it: other logic                            10      72.6         0.01 %  0       0            0
total                                         147     1,718.2      0.22 %  350     4,274.7      0.57 %
standard-cell area                                    792,265                      751,932.7
commit                                                34efcfb                      eabbd41
============================================  ======  ===========  ======  ======  ===========  ======

The limit is 8% at each level, so both levels stay far inside it in both
releases. Release 1.1's top column is release 1.0's split (top_route_4)
with the ECO's one delay cell added to the scan chains within one tree,
which is what the ECO's own split found. Its shares are of eco1_route_1's
standard-cell area.

The split comes from ``make hold_causes``, which runs
``flow/measure_hold_causes.tcl`` on each level's final database (the
partition's ``16_final.odb``, the top's ``18_final.odb``) and writes the
table with one line per hold buffer to ``build/hold_report/LEVEL_causes.txt``.
It first runs the level's hold-buffer measure on the same layout's DEF and
fails unless its own count, hold-buffer area and standard-cell area equal
that measure's. On release 2.0 both levels passed that comparison:

::

   ok   hold causes: 356 hold buffers of 4712 um2 (1.22 %), every one with a cause, as the hold-buffer measure counts them
   ok   hold causes: 350 hold buffers of 4275 um2 (0.57 %), every one with a cause, as the hold-buffer measure counts them

The plan expected 13,000 to 22,000 um2 in the partition, about 1,800 um2
of it at the receive inputs and 5,200 um2 at the SRAM pins (plan, section
Hold buffers and IR drop). The receive inputs came close to their share
and the SRAM pins took less than half of theirs. The pclk tree came out at
1.58 ns at slow rather than the 2.2 to 2.7 ns planned, so each receive bit
needs less delay than the plan counted.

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
1   ECO pads before outputs late in shift   a cell named ``eco_shift_pad_*`` that feeds scan_out or PIPE transmit output ports only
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
checks that they sit where that purpose puts them. The top's shift ECO now
pads the PIPE transmit outputs as well as scan outputs, so its rule takes
both and its cause was renamed from "ECO pads before late scan outputs".
No ``eco_skew_*`` cell has been placed since top_route_4.

Release 2.0 brings one side effect to rules 4 and 7. A clock gate is not a
buffer, so every gate, and at the top every copy of a gate, is the root of
a tree of its own. Scan and data paths between a gated branch and the
free-running part of the same clock therefore land in these two rules,
although they cross no clock domain. We traced both ends of every such
cell of release 2.0 (41 in the partition, 5 at the top) back through the
gates, and each pair ends at the same clock pin or mux.

The useful-skew buffers of the top's clock tree (78 ``sg13g2_buf_2`` cells,
three on each of 26 leaf nets) and the buffers that even out its taps are
on clock nets and named otherwise, so the measure does not count them as
hold buffers.

A hold buffer that can't be traced (no driver, or nothing that it feeds)
has no cause, and the script fails on it. It also fails on a missing
database and on totals that differ from the hold-buffer measure's.
``make hold_causes_bad`` shows each of these failures on both levels: a
database that does not exist, a final database with a delay cell that
drives nothing (``tests/cases/hold_causes_untraced.tcl``), and one with a
delay cell added ahead of a register, which the measure of the unchanged
layout does not count (``tests/cases/hold_causes_total.tcl``). It last ran
on partition_route_6 and on the top build before top_route_5, which had
394 hold buffers, and failed as it must on every case.

What the groups hold
~~~~~~~~~~~~~~~~~~~~

In the partition 107 of the 109 receive cells sit between the receive pins
and their input registers, two or three a bit on 38 of the 40 receive
bits. The other two sit behind ``tx_ready``, one ahead of the transmit
framer's ``advanced_last`` register and one ahead of the enable pins of
three flow-control gates (``u_fc_sched.g_sent[*].u_gate_sent_credits``).
In release 1.1, 44 cells padded paths from ``tx_ready`` into the framer.
The 13 interface cells pad the output hold of ``ig_dest`` and of the
credit limits on ``fc_*``.

The 39 cells of the scan chains crossing trees and the 2 of the crossings
in shift are the gate branches described above. The first pad scan data
between registers behind different gates of one clock, or between a gated
and a free-running register (``u_ingress_write.payload_last`` to
``payload_write_addr``, for example). The two others pad
``ig_pop_dest_q`` into ``u_ingress_read.stream_dest``, which sits behind the
stream gate on core_clk. No hold buffer of release 2.0 feeds a
synchronizer's first-stage ``D`` pin (section Synchronizer first stages in
shift).

At the top, the four receive cells each sit on a ``pN_tx_ready`` pin ahead
of its partition. The 153 ECO pads are one on each of the 144 PIPE transmit
outputs and 9 on 8 scan outputs (two on ``scan_out[31]``). Of the 125
interface cells, 76 pad the partitions' queue heads and stream into the
route units' head registers and the TLP crossbar's source registers (63 of
them on ``ig_head_dw2``), 47 sit between the partitions' ``tx_data`` and
``tx_datak`` pins and the PIPE output ports, and 2 sit on ``p0_rst_n`` and
``p0_link_up``. Release 1.1 had 5 interface cells. We did not trace why
the head paths came short in release 2.0. The scan ports group holds the
shift outputs of the top's chains and of the partitions' chains, whose
tester edge lies on the core_clk trunk. The route units' offers into the
arbiters, release 1.1's other logic, need no cells now.

Synchronizer first stages in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's partition carried 147 hold buffers in shift alone. Each fed
one of 53 synchronizer first-stage ``D`` pins. Their hold is cut in
function, but in shift both halves of the partition run on scan_clk over
different trees, and the kit's scan flop checks hold at ``D`` whatever
``SCE`` is (its Liberty puts no condition on that check). The flop captures
``SCD`` in shift, so these cells did nothing useful. Flat timing already
set a written hold exception on these pins after proving that each pin's
``SCE`` comes from ``scan_en`` and is held at 1 (flat timing record,
section Hold in shift), but the partition's own flow had none.

Release 2.0 moves that proof into the partition's shift constraints
(``constraints/psw_port_shift.sdc``, with the proof in
``constraints/sync_first_stages.tcl``). The constraints stop with an error
when a first stage is not proved or none is found. They except 103 of the
106 first-stage ``D`` pins from hold in shift. The three fed straight from
a pin (``link_up``, ``link_training``) keep their check, so that every input
timed for setup is also timed for hold, and the tester's 2.0 ns hold meets
it.

=================================================  =============================  =============================
figure                                             1.1, partition_route_4         2.0, partition_route_6
=================================================  =============================  =============================
first-stage ``D`` pins without hold in shift       0                              103
hold buffers on first-stage ``D`` pins             147 cells, 2,309.7 um2, 0.56%  none
partition hold buffers in all                      465 cells, 6,651.6 um2, 1.63%  356 cells, 4,712.0 um2, 1.22%
worst shift hold at fast, sign-off                 +0.066                         +0.071
worst flat hold in shift at fast                   +0.053                         +0.054
=================================================  =============================  =============================

The partition's hold-buffer area fell by 1,939.6 um2. The 147 cells alone
were 2,309.7 um2. The receive inputs need 252.2 um2 less than before,
while the gate branches, the SRAM pins, the interfaces and the scan chains
within one tree need about 620 um2 more. The worst shift paths are still
the SRAM pins, as in function, so the exception moved no worst figure.

Hold slack at sign-off
----------------------

Worst hold slack over every register and macro pin, and output hold at
the ports, on sign-off's own extraction: maximum RC at slow, nominal at
typical and minimum RC at fast, with the 50 ps hold uncertainty and 5% OCV
of the constraints. The top reads its partitions through their timing
models. Both whole sign-off runs ended SIGNOFF PASS with 30 checks, the
partition's under ``--release``.

==========  =====  ===========  ======  ======  ======  ==========================
level       mode   check        slow    typ     fast    run, commit
==========  =====  ===========  ======  ======  ======  ==========================
psw_port    func   hold         +0.224  +0.127  +0.071  partition_route_6, eabbd41
psw_port    func   output hold  +0.439  +0.252  +0.148  partition_route_6, eabbd41
psw_port    shift  hold         +0.224  +0.127  +0.071  partition_route_6, eabbd41
psw_port    shift  output hold  +0.548  +0.550  +0.558  partition_route_6, eabbd41
redbud_psw  func   hold         +0.264  +0.145  +0.067  top_route_5, eabbd41
redbud_psw  func   output hold  +2.278  +1.308  +0.763  top_route_5, eabbd41
redbud_psw  shift  hold         +0.265  +0.145  +0.067  top_route_5, eabbd41
redbud_psw  shift  output hold  +2.125  +0.921  +0.205  top_route_5, eabbd41
==========  =====  ===========  ======  ======  ======  ==========================

The hold rows are the ``hold_slack_MODE_CORNER_ns`` figures of each level's
``report.json``, and the output rows are the ``output_hold`` items of the
same runs. In shift the worst register paths of both levels are the same
ones as in function, as each lies within one clock tree. The top's output
hold in function is that of the PIPE transmit outputs, and in shift that of
the scan outputs.

Release 1.1 had +0.209, +0.146 and +0.066 in the partition
(partition_route_4) and +0.285, +0.170 and +0.093 at the top (eco1_route_1)
at slow, typical and fast, in both modes.

Worst paths and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off hold reports at fast of the same runs:

==========  ===========  ======  ==============================================================  ==========================================
level       mode         slack   path                                                            cause
==========  ===========  ======  ==============================================================  ==========================================
psw_port    func, shift  +0.071  ``u_ingress_write.payload_write_data[0]`` to the payload        SRAM data pin, pclk write port
                                 SRAM's ``A_DIN[0]``
psw_port    func, shift  +0.073  ``u_ingress_write.payload_write_addr[3]`` to the payload        SRAM address pin, pclk write port
                                 SRAM's ``A_ADDR[3]``
psw_port    func, shift  +0.075  ``u_tx_path.u_egress_writer.write_data[26]`` to the replay      SRAM data pin, core_clk write port
                                 buffer's ``A_DIN[26]``
redbud_psw  func, shift  +0.067  ``u_credit_xbar.g_route[3].g_egress[1].g_copy.status_q[18]``    scan chain within one tree, capture
                                 to ``g_route[3].g_egress[0].g_copy.status_q[3]/SCD``            register behind the useful skew
redbud_psw  func, shift  +0.070  ``g_route[3].g_egress[1].g_copy.status_q[22]`` to               as the first
                                 ``g_route[3].g_egress[0].g_copy.status_q[4]/SCD``
redbud_psw  func, shift  +0.071  ``g_route[2].g_egress[3].g_copy.status_q[8]`` to                as the first, through one hold buffer
                                 ``g_route[2].g_egress[0].g_copy.status_q[21]/SCD``              (``hold7071``)
redbud_psw  shift        +0.205  ``u_port0/scan_out[4]`` to ``scan_out[12]``                     scan port in shift
==========  ===========  ======  ==============================================================  ==========================================

Every one of the partition's worst paths ends at an SRAM pin, where the
macro's hold (0.38 ns at fast on ``A_DIN``) takes most of the launch
flop's clock to output. The write-data path above runs through a buffer
and one hold buffer (``rebuffer1007``, ``hold4647``).

At the top the worst paths now end at the far copies of port 0's credit
status in route units 2 and 3 (``g_egress[0]``), whose clocks come three
``sg13g2_buf_2`` stages late on purpose to close their setup from port 0's
commit register. The scan data comes from a copy for another port on the
same leaf buffer, which has no such stages. At fast the capture clock of
``status_q[3]`` arrives 0.29 ns after the launch clock, or 0.15 ns after
pessimism removal, and the first path has no hold buffer at all. The
repair at 0.05 ns read +0.063 ns on it and added nothing. This spread is
within the top's core_clk skew of 0.38 ns at sign-off. The ``scan_out[12]``
path carries two delay cells from the shift hold stage (``hold7157``,
``hold7158``). After the shift ECO the PIPE transmit outputs hold in shift
with +0.382 ns at fast (``p3_tx_data[12]``).

Flat hold across the hierarchy
------------------------------

Sign-off times each level on its own, the top on the partition's timing
models. The flat run times the top's netlist with the four partitions'
netlists in place of their models, each level with its own parasitics, so
paths between the top and the partitions' registers are timed on real
wires at both ends. The specification asks for flat hold at the typical
corner as well as at slow and fast, since the sign-off corners don't cover
it across the hierarchy.

Each row is one session of ``make flat_timing`` on the sign-off run
folders of top_route_5 and partition_route_6. Every session reads both
levels' final netlists and the extraction that each level's own sign-off
run wrote for that corner. Each worst path is the same in all four
partitions.

======  ======  ===========  ======  ================================================  ==================================
mode    corner  extraction   worst   path                                              runs, commit
                             hold
======  ======  ===========  ======  ================================================  ==================================
func    slow    maximum RC   +0.214  ``u_ingress_write.payload_write_data[0]``         top_route_5, partition_route_6,
                                     to the payload SRAM's ``A_DIN[0]``                eabbd41
func    typ     nominal      +0.118  as at slow                                        top_route_5, partition_route_6,
                                                                                       eabbd41
func    fast    minimum RC   +0.054  ``u_ingress_write.payload_write_addr[3]``         top_route_5, partition_route_6,
                                     to the payload SRAM's ``A_ADDR[3]``               eabbd41
shift   slow    maximum RC   +0.214  as in func                                        top_route_5, partition_route_6,
                                                                                       eabbd41
shift   typ     nominal      +0.118  as in func                                        top_route_5, partition_route_6,
                                                                                       eabbd41
shift   fast    minimum RC   +0.054  as in func                                        top_route_5, partition_route_6,
                                                                                       eabbd41
======  ======  ===========  ======  ================================================  ==================================

No path between the levels is among the reported worst. The worst hold of
the top's own registers in flat timing is +0.251, +0.138 and +0.063 ns at
slow, typical and fast in both modes, on the scan paths into the credit
status copies of the table above. Every session passed its own check of
setup, hold, insertion and skew.

Flat timing reads every worst path 4 to 19 ps lower at fast than sign-off
does: 8 ps on the partition's ``A_DIN[0]`` path, 19 ps on ``A_ADDR[3]`` and
4 ps on the top's ``status_q[3]`` path. Note that flat timing reads the
kit's own standard-cell Liberty (revision 0.1.4), while sign-off reads the
platform's copy of revision 0.1.3. We did not split the difference further.

In shift the 106 synchronizer ``D`` pins of each partition and the top's
reset synchronizer carry a hold exception, which the same session proves
before it sets it (flat timing record, section Hold in shift).

Release 1.1 (eco1_route_1 and partition_route_4) gave +0.199, +0.140 and
+0.053 ns at slow, typical and fast in both modes, the same as release 1.0.

Repair margins
--------------

Every repair stage aims hold at a margin above zero slack, on top of the
50 ps hold uncertainty that the constraints already put into every check.
Stages before routing see the placement or global-route estimate, so their
margin covers the gap to sign-off's extraction of the routed wires. The
top's ECO stages extract as sign-off does (the kit's cut resistances, and
the capacitance scaled by 1.12 at slow and 0.88 at fast), so there the
margin covers what changes after the repair: the ECO routes again the nets
that it touched, and the shift ECO and fill follow it. Every repair runs
at the slow and fast corners and may add at most 20% of the instance
count, far above what these runs added. The 8% area limit is checked by
the measures after routing.

The margins come from ``hold_margin``, ``shift_eco_hold_margin`` and
``shift_port_margin`` in ``flow/psw_port.cfg.tcl`` and
``flow/redbud_psw.cfg.tcl``. No hold margin changed for release 2.0.
Release 2.1 routes wider minimum-area patches, and in the partition the
routed wires then took up to 60 ps from the SRAM data pins after the
repair on the global routes (0.100 ns there, 0.040 ns at sign-off at
``u_payload_sram`` ``A_DIN[0]``), so that repair keeps 0.13 ns
(``route_hold_margin``).

==========  ===========================  =====  =====================  =======  ==================================================================
level       stage                        mode   parasitics             margin   reason
==========  ===========================  =====  =====================  =======  ==================================================================
psw_port    ``10_repair``                func   placement estimate     0.10 ns  SRAM pins have long hold and short paths to them, and the estimate
                                                                                reads these short wires lighter than sign-off's minimum RC
psw_port    ``11_shift_hold``            shift  placement estimate     0.10 ns  as in function, outputs left out (see below)
psw_port    ``12_groute``                func   global routes          0.13 ns  as in ``10_repair``, and routing took up to 60 ps more from 2.1
redbud_psw  ``10_repair``                func   placement estimate     0.05 ns  no SRAM pins, and register-to-register paths in one domain
redbud_psw  ``11_shift_hold``            shift  placement estimate     0.05 ns  as in function, outputs included
redbud_psw  ``12_groute``                func   global routes          0.05 ns  as in ``10_repair``
redbud_psw  ``13_antenna``               func   global routes          0.05 ns  as in ``10_repair``, after the antenna diodes
redbud_psw  ``15_eco``                   func   routed, as sign-off    0.05 ns  the nets that the ECO routes again and the stages after it
redbud_psw  ``16_shift_eco``             shift  routed, as sign-off    0.03 ns  only where a path misses, since the repair adds buffers even
                                                                                where nothing misses
redbud_psw  ``16_shift_eco``, outputs    shift  routed, as sign-off    0.10 ns  set when the flow's extraction read the long scan_out nets
                                                                                0.06 ns slower than sign-off, now more than the reroute needs
==========  ===========================  =====  =====================  =======  ==================================================================

In top_route_5 the top's stages added 11, 80, 72 and 27 hold buffers in
``10_repair``, ``11_shift_hold``, ``12_groute`` and ``13_antenna``.
``15_eco`` first upsized 4 drivers that read past the library's slew or
capacitance limit on the extracted wires, then repaired setup, and found
no hold violation. Its hold repair only resized 2 cells and ended at
+0.063 ns at fast on ``status_q[3]/SCD``. Sign-off read +0.067 ns on the
same path, so the flow reads it 4 ps lower than sign-off does, which is the
safe side for hold.

Before ``16_shift_eco`` scan outputs and PIPE transmit outputs missed the
tester's hold at fast, the worst ``scan_out[31]`` at -0.386 ns and, among
the transmit outputs, ``p3_tx_data[12]`` at -0.047 ns. The transmit
outputs had not needed pads before. Release 2.0's deeper core_clk tree
puts the tester's reference edge later than release 1.1's (1.44 against
1.22 ns after the scan_clk pin at fast). The ECO padded every output below 0.10 ns with a delay
cell beside its port buffer, 153 cells in all, and its hold repair then had
nothing left to do. The worst output ended at +0.205 ns (``scan_out[12]``,
whose two delay cells come from ``11_shift_hold``). Each pad now stays in
its port buffer's group, since one that took the group of the chain's
driver was legalized 1.4 mm away on an earlier build.

The partition's margin is set by its SRAM pins, which hold all of its
worst paths. Its repair aimed at 0.10 ns and the worst path ended at
+0.071 ns at sign-off, so about 30 ps of the margin went to the gap
between the estimate and the routed wires.

The partition's shift stage leaves its outputs out of repair. Asking every
output to hold 1 ns past the mean scan_clk arrival took 2,850 hold cells,
9.9% of the cell area, in run partition_route_1 (commit f02bc60). Instead
the shift budget at the partition's outputs was derived from the top's
clock distribution (plan, section Scan), and the top repairs the shift
outputs where they leave the chip, in ``11_shift_hold`` and with the shift
ECO's pads.

What was not checked
--------------------

The split by cause ran on the final databases of partition_route_6 and
top_route_5, and its totals equal the hold-buffer measure's on the same
layouts. Its bad cases were last seen failing on partition_route_6 and on
the top build before top_route_5, not on top_route_5 itself. Flat hold
covers the three corners in both modes. The hand-off model check held
the top's models to flat timing within -8 to +1 ps and the partition's
models to its netlist within -9 to +5 ps, in both modes at every corner
(hand-off record, section Release 2.0). Neither level was timed at other voltages or
temperatures than the three corners, and hold was not checked with
on-chip variation beyond the 5% derate of the constraints. The difference
between flat timing and sign-off at fast was not split between the two
Liberty revisions and the extraction.
