Partition route, first run
==========================

The placed partition was taken on through the clock tree, timing repair at
the slow and fast corners, hold repair in scan shift, global route, antenna
repair, detailed route, fill, GDS and the abstract and timing views. The
whole flow from the netlist to GDS runs in under a minute on 8 threads, and
the sign-off run took 16 minutes, most of it in DRC. Its verdict is
SIGNOFF OPEN, with the misses below on the pending list.

Timing, DRC, LVS, IR drop and power are sign-off's figures on the extracted
layout. The clock and hold-buffer figures come from the project's own
measuring scripts on the same layout.

===============================  =====================  ==================================
figure                           placement (before)     routed
===============================  =====================  ==================================
setup WNS, slow, func            +0.531 (ideal clocks)  +0.629
hold WNS, func, slow/typ/fast    not run                +0.224 / +0.151 / +0.061
hold WNS, shift, slow/typ/fast   not run                -1.108 / -1.127 / -1.138
pclk insertion / skew, slow      ideal                  1.34 / 0.10 ns
core_clk insertion / skew, slow  ideal                  0.82 / 0.04 ns
hold buffers                     none                   488 cells, 6,448 um2, 1.58 %
utilization                      49.1 %                 50.7 %
global route overflow            6 (trial)              3 gcell edges, free tracks left
router DRC / KLayout DRC         not run                0 / clean
antenna / LVS                    not run                0 / clean
static IR drop                   not run                0.08 % (limit 1.5 %)
power, workload                  not run                37.2 mW
===============================  =====================  ==================================

Insertion and skew are measured at the registers by ``flow/measure_clock_tree.tcl``.
The SRAM clock pins arrive 0.0 to 0.2 ns ahead of the registers' mean.
Sign-off's own clock_skew_ns of 0.75 ns is the spread of scan_clk in shift,
which spans both trees (registers from 0.77 ns, mean 1.23 ns at slow).

What was fixed
--------------

Metal5 core straps now stand in the grid. pdngen had failed with PDN-0179
because a Metal5 strap lying over a rail cut off that rail's stacked vias to
TopMetal1. With 1.6 um straps centred between two rails the vias pass
beside them, and the grid is Metal1 rails, Metal5 and TopMetal1.

The first clock tree used a 100 um buffer distance and came out 22 levels
deep, with pclk at 2.55 to 2.76 ns from the builder and 2.89 ns by the
timer at slow, over the 2.7 ns limit. With buf_8 and buf_16 at the
builder's own spacing the trees are 6 to 8 levels deep, so pclk reaches its
registers at about 1.34 ns. That is below the 2.2 to 2.5 ns the plan aimed
at, and the receive inputs need less delay. Hold repair after the tree
found 115 ends short of its 0.1 ns margin and added 145 cells.

The first quick sign-off listed 441 ports with no buffer. buffer_ports now
buffers every port, and ports that case analysis holds still in function
(scan_mode, scan_en, scan_out) get one by hand. It also found 51 paths
between the core_clk and pclk halves that missed hold in shift by up to
0.42 ns, since scan_clk reaches the two halves over different trees. A
stage of its own now repairs hold in shift. The scan_clk port buffer had
been sized down in function, where scan_clk is no clock, and its 1.2 mm
run to the pclk mux took 1.0 ns in shift with a 0.73 ns slew. A buf_16
held by dont_touch takes about 0.5 ns off.

What failed
-----------

Every output misses hold in shift. From the sign-off report at slow::

    ig_data[2]   data arrival 1.254   data required 2.362   slack -1.108
    launch   core_clk tree, 0.746 at the register, 0.508 to the pin
    capture  scan_clk pin, port buffer, pclk mux and tree, 1.312 at the reference register

The shift constraints hold every output 1.0 ns past the mean scan_clk
arrival, which lies on the pclk tree, while the core_clk outputs launch
from their own tree 0.57 ns ahead of it. Before the scan_clk buffer was
mended the miss was -1.615 ns. Three tries did not close it within the
hold-buffer budget. A delay cell ahead of the core_clk root brought the
two trees from 1.24 to 0.48 ns apart in shift, and a hold repair that took
in the outputs then met shift hold with 2,850 hold cells of 44,150 um2,
9.9 % of the cell area against the 8 % limit. A repair with the function
and shift modes loaded together left -1.2 ns at fast and broke function
hold at pclk. On the final flow the same repair added 2,845 cells, 10.6 %.
The delay cell was taken out again, the outputs are left out of the shift
repair, and the miss stands in signoff/pending until the shift output
budget is derived again.

Also failing, and not caused by the layout: gatesim of test=link_control
from random starts, on the synthesized netlist as on the final one, and
mutants (21 of 30 caught).

Not checked
-----------

The typical corner is timed but not repaired. The flow extracts with the
nominal rules, where sign-off takes 1.12 and 0.88 times the capacitance.
The views are written from that nominal extraction. The abstract carries
no antenna figures, so the top must protect the partition's inputs itself.
Density was not checked by the DRC deck.

Second whole run
----------------

After the shift output budget was derived from the top's clock
distribution (plan, section Scan), the bench's link_control run was made
to count retrain requests only after reset, and the views were written
again from the final database, the whole run on commit 0b0f456 gave 26
checks passed and SIGNOFF FAIL only on a pending row with nothing left
under it (gatesim now passes all 23 items), which was then removed. What
remains open is mutants (21 of 30 at the partition, not rerun with the
better tests) and record.

=====================  =====================
figure                 second run
=====================  =====================
setup WNS, slow        +0.629 ns
hold WNS, fast         +0.061 ns
hold, shift            met at every corner
power, workload        36.0 mW
cell area              409,140 um2
=====================  =====================

Run at the outline of RTL freeze
--------------------------------

Run partition_route_2 (commit 96552e0) rebuilt the partition on the outline
derived at RTL freeze (plan, section Partition outline): a core of 1,246.08
by 1,247.40 um in place of 1,260.48 by 1,262.52 um. The whole flow from the
netlist to GDS, the views and the measures took 49 s on 8 threads, and the
whole sign-off run 15.6 minutes. Its verdict is SIGNOFF OPEN with 27 checks
passed: mutants (23 of 30, 77 %) and record stay open. The timing views are
now written with function and shift in one view a corner (plan, section
Scan).

===============================  ======================  ======================
figure                           partition_route_1       partition_route_2
===============================  ======================  ======================
core                             1,260.48 x 1,262.52 um  1,246.08 x 1,247.40 um
utilization                      50.7 %                  51.7 %
cell area                        409,140 um2             406,500 um2
setup WNS, slow, func            +0.629 ns               +0.655 ns
hold WNS, fast, func             +0.061 ns               +0.028 ns
hold WNS, shift                  met                     +0.028 ns at fast
pclk insertion / skew, slow      1.34 / 0.10 ns          1.28 / 0.06 ns
core_clk insertion / skew, slow  0.82 / 0.04 ns          0.86 / 0.05 ns
hold buffers                     1.58 %                  1.41 % (5,743 um2)
static IR drop                   0.08 %                  0.10 %
power, workload                  36.0 mW                 35.8 mW
DRC, LVS, antenna                clean                   clean
===============================  ======================  ======================

Worst setup path at slow, from the sign-off report: the payload SRAM's read
into the core_clk capture registers, as planned (plan, section SRAM paths)::

    Startpoint: u_payload_sram.u_macro
    Endpoint: u_ingress_read.payload_capture[6]$_DFF_PP0_
                                        0.6547   slack (MET)

The hold figure at fast is the sign-off's worst over both modes; the flow
repairs hold with a 0.05 ns margin on its own nominal extraction, and the
minimum RC of sign-off takes about 0.02 ns of it.

Run after the Ack scheduler fix
-------------------------------

Run partition_route_3 (commit dd3c1bb) rebuilt the partition after the one
change to the RTL since freeze (commit d74e09d, which the bench's new Ack
delay check called for), on the core fixed at freeze. The whole sign-off run
ended SIGNOFF PASS with 28 checks passed, mutants 27 of 30 (16 of 20 in
control), and recorded its figures in ``signoff.csv``.

===============================  ======================  ======================
figure                           partition_route_2       partition_route_3
===============================  ======================  ======================
setup WNS, slow, func            +0.655 ns               +0.411 ns
hold WNS, fast / typ / slow      +0.028 ns at fast       +0.066 / +0.146 / +0.209 ns
hold WNS, shift                  +0.028 ns at fast       +0.066 ns at fast
pclk insertion / skew, slow      1.28 / 0.06 ns          1.27 / 0.06 ns
core_clk insertion / skew, slow  0.86 / 0.05 ns          0.82 / 0.06 ns
hold buffers                     1.41 %                  1.63 % (6,652 um2)
utilization                      51.7 %                  51.9 %
static IR drop                   0.10 %                  0.10 %
power, workload                  35.8 mW                 35.9 mW
sign-off verdict                 OPEN (mutants, record)  PASS
===============================  ======================  ======================

Worst setup path at slow, from the sign-off report: the header SRAM's read
into its core_clk capture register::

    Startpoint: u_header_sram.u_macro
    Endpoint: u_ingress_read.header_capture[0]$_DFF_PP0_
                                        0.4113   slack (MET)

The global route left 9 gcell edges over the adjusted capacity, each with
free tracks, and detailed routing closed with no violation.

Fourth run: views from each corner's own extraction
---------------------------------------------------

Run partition_route_4 (commit ba4c81f) is the layout of partition_route_3,
rebuilt to the same DEF. Its extraction now gives each cut the kit's
resistance and writes one SPEF a corner with sign-off's capacitance scale,
and each timing view reads its own corner's. The views written before read
the platform's wire values, with a tenth of the cuts' resistance, so the
top's model of a partition read PIPE receive hold and transmit setup 20 to
100 ps better than flat timing on sign-off's extraction (``handoff.rst``).
The partition's own sign-off figures did not move: setup +0.411 ns, hold
+0.066 ns at fast, hold buffers 1.63 %, and its whole run passed with 30
checks. Its IR-drop feed points now lie exactly on the crossings with the
top's straps, 18.66 um north of where they were, which moved the drop by
less than 0.02 %.

Mutants: 26 of 30 (27 before) and 16 of 20 in control, as before.
Survivors 15 (``ig_pop_type_q`` never reset) and 91 (the payload end
mark's condition inverted) are new, and 111 is now caught. The partition's
RTL and bench did not change; the top's arbiter did, and the partition is
tested where it stands, in the top's bench.

Release 2.0: the gated partition
--------------------------------

Release 2.0 puts 103 clock gates into the partition's RTL and takes its
synchronizers' first-stage D pins out of shift hold in its own constraints,
with the proof that flat timing used. The enable multiplexers go, so the
synthesized netlist falls from 16,913 to 13,464 cells.

Run partition_route_5 laid the gated partition out on release 1.1's
outline. It routed and met timing, but its utilization was 50.4%, more
than one point under the 52% target, so the plan derived the outline again
(plan, section Clock gating). Only its utilization was recorded.

Run partition_route_6 is the layout on the new outline, a core of 1,229.76
by 1,232.28 um. Its whole sign-off run ended SIGNOFF PASS with 29 checks
under ``--record``, which wrote its rows of ``signoff.csv``. The same layout,
rebuilt to the same DEF on commit e34a8b2, then passed under ``--release``
with 30 checks, the lock and the record passing.

===============================  =====================  ======================
figure                           partition_route_4      partition_route_6
===============================  =====================  ======================
synthesized cells                16,913                 13,464
setup WNS, slow, func            +0.411 ns              +0.693 ns
hold WNS, fast, func / shift     +0.066 / +0.066 ns     +0.071 / +0.071 ns
pclk insertion / skew, slow      1.32 / 0.06 ns         1.58 / 0.16 ns
core_clk insertion / skew, slow  0.84 / 0.05 ns         1.09 / 0.12 ns
hold buffers                     1.63 % (6,652 um2)     1.22 % (356, 4,712 um2)
standard-cell area               409,207 um2            386,914 um2
utilization                      51.9 %                 51.8 %
die area                         1,572,214 um2          1,533,037 um2
static IR drop                   0.10 %                 0.07 %
power, workload                  35.90 mW               24.19 mW
mutants, all / control           26 of 30, 16 of 20     27 of 30, 18 of 20
sign-off verdict                 PASS, 30 checks        PASS, 30 checks
===============================  =====================  ======================

Worst setup path at slow, from the sign-off report: the replay buffer's
read into the framer's capture register::

    setup/func/slow_1p08V_125C  0.69258 ns (at least 0),
      u_tx_path.u_replay_buffer.u_macro/B_DOUT[15] to
      u_tx_path.u_tx_framer.read_capture[15]$_DFF_PP0_/D

The clock trees are deeper by one gate and its leaf level, which adds
about 0.25 ns to both insertion delays and spreads the registers more
(``make measure``; 103 gates, the farthest 8.6 um outside its registers'
box). The hold buffers fall by 1,940 um2, most of it the 147 cells that
padded the synchronizers in shift alone (hold report, section Hold-buffer area by cause).

Mutants: 27 of 30 and 18 of 20 in control. Survivors 15
(``ig_pop_type_q`` never reset), 17 (a gate's clock inverted at a head-word
gate), 21 (the header SRAM's write clock inverted), 93 (``!core_up`` stuck
at 1 in a credit capture's load) and 97 (a completion stamp's load with
its queue condition stuck at 1). 17 and 21 change only timing, which the
bench does not see. 93 and 97 open a gate in cycles in which it should
stay closed. The bench saw no difference, and neither was traced further.
