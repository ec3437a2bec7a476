Redbud-PSW integration notes
============================

Redbud-PSW comes to the chip as one hard block, ``redbud_psw``. Its four
port partitions (``psw_port``, instances ``u_port0`` to ``u_port3``) are
placed, routed and merged into its GDS, so the chip places a single
rectangle. Its south edge faces the four PHYs and its west edge faces the
chip's core clock, reset, scan and sideband sources.

Figures come from commit ba4c81f, runs top_route_4 and partition_route_4,
whose whole sign-off runs both ended SIGNOFF PASS (30 checks each). Rows
marked "flat" were measured by us on those runs' netlists with each level's
own sign-off extraction, and the pin and strap figures were read from the
top's final DEF (section Measuring scripts).

Release 1.1 (commit 6fe9b01, run eco1_route_1) is the same block with one
ECO on the top. A configuration request with a 4-DW header is now
discarded as malformed (interface, section Malformed configuration
requests), and 57 west-edge scan and link pins have a buffer beside them.
Outline, pins, supply, clock tree and partitions are release 1.0's, and
the ECO's sign-off holds them so (``[frozen]``). Its own figures that
differ from release 1.0's are in the README's table and in the ECO's run
record: setup at slow +0.561 ns, hold at fast +0.093 ns, IR drop 0.75%,
flat timing unchanged. The hand-off views of ``make handoff`` are release
1.1's.

Outline
-------

The block is 5,078.40 by 1,546.02 um (7,851,308 um2), with its origin at
the south-west corner and the partitions in orientation R0. The core is
inset by 3.36 um in x and 3.78 um in y. The four partitions sit in a row
15.12 um above the south edge with channels of 20.16 um, the PIPE port
buffers fill the strip below them, and the top's own logic fills the
north band.

==========  ==========================  ==========================
object      x (um)                      y (um)
==========  ==========================  ==========================
die         0 to 5,078.40               0 to 1,546.02
core        3.36 to 5,075.04            3.78 to 1,542.24
u_port0     3.36 to 1,256.16            15.12 to 1,270.08
u_port1     1,276.32 to 2,529.12        15.12 to 1,270.08
u_port2     2,549.28 to 3,802.08        15.12 to 1,270.08
u_port3     3,822.24 to 5,075.04        15.12 to 1,270.08
north band  3.36 to 5,075.04            1,270.08 to 1,542.24
keep-out    4,778.40 to 5,078.40        1,396.02 to 1,546.02
==========  ==========================  ==========================

Signals route on Metal2 to TopMetal1, and TopMetal2 carries only the
supply straps. Inside a partition signals stay on Metal2 to Metal5, and
its own grid is on Metal5 and TopMetal1. Every signal pin sits on the
block's track grid, which is 0.48 um in x on Metal2 and Metal4 and 0.42 um
in y on Metal3 and Metal5, each offset by one pitch, and 2.28 um from
1.46 um on TopMetal1.

Pins
----

Signal pins lie on the west and south edges only, with their outer side
on the die boundary.

======  =====  ==============  ===========  ======================  ===========================
edge    pins   inputs/outputs  size (um)    span (um)               spacing (um)
======  =====  ==============  ===========  ======================  ===========================
west    109    57 / 52         1.00 x 0.20  y 1,294.02 to 1,525.86  2.10 to 2.52
south   312    168 / 144       0.20 x 1.00  x 23.52 to 5,054.88     15.36 within a port
======  =====  ==============  ===========  ======================  ===========================

The west pins are on Metal3 at the height of the north band. From the
north they are ``core_clk`` (y 1,525.86 um), ``scan_clk``, ``core_rst_n``,
``scan_mode`` and ``scan_en``, then one group a port starting at 1,515.36,
1,502.34, 1,489.32 and 1,476.72 um for ports 0 to 3, each in the order
``pN_rst_n``, ``pN_link_up``, ``pN_link_training``, ``pN_dl_up``,
``pN_link_disable`` and ``pN_retrain_req``. Below them ``scan_in[0]`` to
``scan_in[39]`` run from 1,463.70 to 1,379.70 um and ``scan_out[0]`` to
``scan_out[39]`` from 1,377.60 to 1,294.02 um.

The south pins are on Metal4. Each of the 78 pins of port N sits right
under the partition pin it feeds or is fed by, west to east in the order
``pN_tx_data[0:31]``, ``pN_tx_datak``, ``pN_tx_ready``, ``pclkN``,
``pN_rx_valid``, ``pN_rx_status``, ``pN_rx_datak`` and ``pN_rx_data[0:31]``.
Every one of them goes through its own ``sg13g2_buf_4`` in the strip, so
pclk and the PIPE bits see the same buffer. The pins of port N span
x = 23.52 to 1,236.00 um plus 1,272.96 um times N, with ``pclkN`` at
606.24 um plus the same step (606.24, 1,879.20, 3,152.16 and 4,425.12 um).

Northeast keep-out
------------------

The 300 by 150 um corner at x 4,778.40 to 5,078.40 um and y 1,396.02 to
1,546.02 um is kept free for the chip's process and temperature monitor
and its analog routing. The block draws no cell, wire, pin or strap there.
Its database carries routing blockages over the whole corner on every
layer from Metal1 to TopMetal2, plus a placement blockage. The north
band's rows stop at its west edge, and the five TopMetal2 straps that run
toward it end at x 4,776.40 um. The top's abstract leaves the corner out
of its obstruction on every layer, so a chip flow that reads only the
abstract sees it free.

Supply
------

VDD and VSS each form one net over the whole block. The top's grid and
each partition's grid are joined where they cross, so the chip only has
to feed the top's TopMetal2 straps.

=========  =======  =========  ==========  ==============================================================
layer      net      direction  width (um)  place
=========  =======  =========  ==========  ==============================================================
TopMetal2  VSS      H          12.0        centres every 60 um from y 23.78 um, 23 full length, 3 ending at the keep-out
TopMetal2  VDD      H          12.0        centres every 60 um from y 53.78 um, 23 full length, 2 ending at the keep-out
TopMetal2  VDD/VSS  H          2.0         one each at y 6.00 and 10.00 um, full length
TopMetal1  both     V          2.2         pitch 75.6 um in the band and strip, a pair in each channel
Metal1     both     H          0.44        rails on every row
=========  =======  =========  ==========  ==============================================================

The straps are 12 um wide because the supply crosses the whole block on
TopMetal2 from its ends. A partition brings its supply up to TopMetal1
straps of 2.2 um at a pitch of 75.6 um, with Metal5 straps below them and
over its SRAMs. The top's TopMetal2 straps join them where they cross, at
336 VDD and 357 VSS points in each partition.

The supply enters the block only at the ends of the TopMetal2 straps, on
the west and east edges, from a core ring that the chip feeds from its
pad ring. Every strap starts at x 3.36 um and the full-length ones end at
5,075.04 um, so their ends lie 3.36 um inside the outline, and the ring
must reach across that margin on TopMetal2. The straps that stop at the
keep-out can be fed from the west only. That gives 50 VDD ends and 51 VSS ends in all, and the
abstract leaves the obstruction open from each end to the outline.

Current
~~~~~~~

Sign-off puts the block at 201.15 mW in the workload run (line rate on
every port, both directions) at the typical corner, 1.20 V and 25 C. That
is 167.6 mA into VDD and out of VSS. The partitions draw most of it, in
the south part of the block.

=========================  ==========  ============
part                       power (mW)  current (mA)
=========================  ==========  ============
each partition             35.90       29.9
four partitions            143.61      119.7
top's own cells            57.54       48.0
block                      201.15      167.6
=========================  ==========  ============

The activity comes from a simulation without cell delays, so glitch power
is left out, and no figure was taken at the slow or fast corner.

IR drop
~~~~~~~

The block may drop 2.5% of 1.20 V (30 mV) on each rail. The drops of the
two levels add, so the budget is split into 1.5% (18 mV) inside a
partition, counted from the points where the top's straps cross its
TopMetal1 straps, and 1.0% (12 mV) in the top, counted from the strap
ends. Static drop was computed with ideal sources at those points, so
the chip's ring, pads and package come on top of the 2.5%.

=========================================  ======  ==================================  =================
level, feed                                limit   VDD / VSS drop                      run
=========================================  ======  ==================================  =================
partition, 336 / 357 crossings             1.5%    0.081% / 0.096% (0.97 / 1.15 mV)    partition_route_4
top, 50 / 51 strap ends                    1.0%    0.746% / 0.630% (8.95 / 7.56 mV)    top_route_4
=========================================  ======  ==================================  =================

The top's worst VDD point lies half-way along the north band, at a leaf
of its clock trunk (x 2,755.64 um, y 1,338.57 um). Added to the
partition's worst, the block drops at most about 0.84%.

Clocks
------

All five functional clocks run at 8 ns and are asynchronous to each
other: core_clk from the upstream PHY's core clock output (west pin),
pclkN from the PHY of port N (south pin under ``u_portN``), and scan_clk
at 40 ns from the tester through a pad (west pin). Every crossing lies
inside a partition, so the top is a single core_clk domain. scan_clk
drives every tree in scan shift, through a clock mux at the root of
core_clk and one in each partition for its pclk.

The chip needs no insertion delay of its own on any clock pin. The
block's trees take each clock from its pin to the registers, and every
budget below is at the block's pins. The one condition is on the PIPE
side. The windows are given against pclkN at the block's pin, so the chip
must bring pclkN and port N's PIPE bits from the PHY with matched delay,
or else work out the windows again from the PHY's own timing. core_clk
has no synchronous pin on the block's edge, so its delay in the chip is
free.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Flat figures, from each clock pin to the registers of its domain, with
5% OCV. Insertion is the latest late arrival and skew the spread of late
arrivals. SRAM clock pins are left out, since their trees clock them
early on purpose. The four pclks agree within 2 ps.

=============================  =====  =====  =======  =====
figure                         limit  slow   typical  fast
=============================  =====  =====  =======  =====
core_clk insertion (ns)        5.1    3.100  1.995    1.375
core_clk skew (ns)             0.6    0.412  0.260    0.183
core_clk earliest (ns)                2.381  1.528    1.042
pclkN insertion (ns)           2.7    1.472  0.940    0.650
pclkN skew (ns)                0.6    0.060  0.039    0.041
pclkN earliest (ns)                   1.238  0.786    0.528
=============================  =====  =====  =======  =====

Sign-off itself sees the partitions only through their models and gives
0.39 ns of core_clk skew at slow. In shift, scan_clk reaches the
registers of the core_clk trees 2.73 to 3.14, 1.76 to 2.02 and 1.21 to
1.39 ns after its pin at slow, typical and fast, and those of the pclk
trees 5.71 to 5.80, 3.65 to 3.70 and 2.49 to 2.54 ns after it, through
its own trunk and delay cells.

Flat timing
~~~~~~~~~~~

Flat timing links the top's netlist with four copies of the partition's,
each with its own level's sign-off extraction, in both modes. Worst slack
in ns:

==============  =======  =======  =======
mode, check     slow     typical  fast
==============  =======  =======  =======
func, setup     +0.380   +2.410   +3.001
func, hold      +0.199   +0.140   +0.053
shift, setup    +12.171  +16.663  +19.190
shift, hold     +0.199   +0.140   +0.053
==============  =======  =======  =======

Sign-off of the top, which reads the partitions through their models,
gives +0.612 ns of setup at slow and +0.091 ns of hold at fast.

PIPE timing at the block's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Receive inputs (``pN_rx_data``, ``pN_rx_datak``, ``pN_rx_valid``,
``pN_rx_status`` and ``pN_tx_ready``) may change from 0.6 to 3.2 ns after
the rising edge of pclkN at the block's pin. Transmit outputs
(``pN_tx_data`` and ``pN_tx_datak``) are stable from 3.6 ns before to
0.3 ns after the PHY's next rising edge, again taken at the block's pin.
The constraints add 240 ps of setup and 50 ps of hold uncertainty,
drive every input from an ``sg13g2_buf_4`` and load every output with
20 fF. Flat figures, worst of the four ports:

==========================================  =====  =======  =====
figure (ns)                                 slow   typical  fast
==========================================  =====  =======  =====
receive setup slack                         1.092  2.464    3.240
receive hold slack                          0.652  0.581    0.545
transmit, pclkN pin to output, latest       2.419  1.515    1.010
transmit, pclkN pin to output, earliest     1.815  1.151    0.777
transmit setup slack                        1.741  2.645    3.150
transmit hold slack                         1.465  0.801    0.427
==========================================  =====  =======  =====

The worst receive setup path is ``pN_tx_ready`` into the transmit CRC,
and the worst receive hold path is a receive bit into its input register.
Each receive bit gets delay cells inside the partition, so at fast the
inputs could change up to 0.54 ns earlier than 0.6 ns and still be
captured.

Resets
------

Every reset pin is active low. It asserts at once, with no clock, and is
released through a synchronizer in each domain it reaches, so the chip
may drive it with no relation to any clock. A release needs the domain's
clock to run, so a port whose PHY gives no pclk stays in reset and the
top treats it as down, as it does an empty slot. ``core_rst_n`` resets
every domain and every configuration register, and every link goes down.
``pN_rst_n`` resets port N's data link layer and queues only. Its core
half first takes the port down and lets the TLP in flight finish (at
least 16 core_clk cycles), and the port then stays down and empty for at
least 128 core_clk cycles before its data link layer may leave
DL_Inactive (interface specification, section Resets).

``pN_link_disable`` stays high while port N is in reset and after a port
reset until ``pN_link_up`` has been seen low, so the MAC must take the
link down whenever it is high (interface specification, section
Sideband). While ``scan_mode`` is 1 every synchronizer passes its raw
reset pin, so the tester must hold every reset pin high during shift.

Scan
----

Every flop is a scan flop on one of 40 chains, and each chain stays in
one clock domain, so none has a lockup latch. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and ``scan_out`` is held low while
``scan_mode`` is 0. The block has 21,916 scan flops, and a full load
takes 871 scan_clk cycles (34.8 us at 40 ns).

==================  ============================  ==========  ======
chains              domain in function            flops each  number
==================  ============================  ==========  ======
0                   top, core_clk                 867         1
1 to 7              top, core_clk                 871         7
8+8N to 10+8N       partition N, pclkN            632         12
11+8N               partition N, pclkN            630         4
12+8N to 15+8N      partition N, core_clk         303         16
==================  ============================  ==========  ======

In shift ``scan_mode`` is 1 throughout and selects scan_clk at every
clock mux. ``scan_en`` is 1 while shifting and reaches every scan flop
through a buffer tree, and our shift simulations hold core_clk and pclk0
to pclk3 low. The clock muxes are plain combinational muxes (``psw_clock_mux``),
so ``scan_mode`` should change only while the clocks at both inputs of
every mux are low, to avoid a short pulse on the trees.

Tester timing in shift
~~~~~~~~~~~~~~~~~~~~~~

The shift constraints time every pin against scan_clk as it arrives at a
top register clocked at the mean arrival (2.76, 1.78 and 1.22 ns after
the scan_clk pin at slow, typical and fast). That edge is the reference
below. The chip's own delays on scan_clk and on the scan, reset and PIPE
pins come on top.

======================  =======================================================  =====================================
pins                    rule against the reference edge                          sign-off worst slack
======================  =======================================================  =====================================
every input but clocks  changes no earlier than 2.0 ns after it and is settled   setup 15.61 ns at slow (scan_in[35])
                        16.0 ns after it
every output            holds until 1.0 ns after it and is valid by 16.0 ns      hold 0.178 ns at fast (scan_out[15]),
                        before the next one                                      setup 15.70 ns at slow (scan_out[35])
======================  =======================================================  =====================================

The hand-off's shift constraints name that register as ``-reference_pin``
(section Views). Capture has no constraints of its own.

Sideband pins without a clock
-----------------------------

Three outputs per port come from registers in partition N's pclkN
domain, through buffers only, so they never glitch. They change at most
once every few microseconds, and the MAC must sample them through its
own synchronizers. The constraints bound each one at 8.0 ns from its
register to the pin (``set_max_delay -ignore_clock_latency``) and check
no hold.

===================  ====================================  ===========================
output               high while                            register to pin, flat (ns)
===================  ====================================  ===========================
pN_dl_up             port N is in DL_Active                5.19, 3.07, 1.87
pN_link_disable      port N's link must go down            4.61, 2.70, 1.59
pN_retrain_req       port N asks the MAC to retrain        4.20, 2.56, 1.64
===================  ====================================  ===========================

The delays are the worst of the four ports at slow, typical and fast, and
the longest path runs from port 3 to the west edge. Sign-off times these
outputs through the partition's model, whose arcs count the partition's
clock tree, and gives 1.27 ns of slack on ``p3_dl_up`` at slow. The
asynchronous inputs (``core_rst_n``, ``pN_rst_n``, ``pN_link_up`` and
``pN_link_training``) are bounded the same way, 8.0 ns from the pin to
their synchronizers.

Timing models
-------------

The top has one timing model a mode and corner, and the partition one a
corner that holds both modes. Each is written one corner a session, with no
driving cell on the clock ports, so each corner's clock to output stays its
own.

=======================  =========================  ==================================  ==================================
model                    modes                      extraction                          notes
=======================  =========================  ==================================  ==================================
redbud_psw_CORNER        func, scan_mode and        the top's sign-off extraction of    each partition is read through its
                         scan_en held at 0          that corner                         own model below
redbud_psw_shift_CORNER  shift, scan_mode and       the top's and the partitions'       scan_clk at 40 ns, no arc on the
                         scan_en held at 1          sign-off extraction of that         resets; the partitions read as
                                                    corner                              netlists, not through their model
psw_port_CORNER          func and shift at once,    the partition's extraction of that  core_clk and pclk at 8 ns, scan_clk
                         scan_mode and scan_en      corner, made like sign-off's        at 40 ns, reset bypass arcs left
                         free                                                           out
=======================  =========================  ==================================  ==================================

CORNER is ``slow`` (1.08 V, 125 C, maximum RC), ``typ`` (1.20 V, 25 C)
or ``fast`` (1.32 V, -40 C, minimum RC). The SRAMs have no -40 C view, so
the fast corner reads them at -55 C. The partition's extraction takes the
kit's cut resistances and scales capacitance by 1.12 at slow and 0.88 at
fast, as sign-off does.

Both of the top's models name the cell ``redbud_psw``, so the chip links
the function library in its function runs and the shift library in its
shift runs. We split them by mode because the chip's case analysis on
``scan_mode`` and ``scan_en`` stops at a model's pins. A single model with
both free would give ``scan_in``, the resets and the link inputs setup and
hold arcs against core_clk and the PHY clocks in function too, where their
only bound is a maximum delay without clock latency. The partition's views
can hold both modes because our own top reads them, and its constraints
bound the extra arcs in each mode.

The shift model is written with the shift constraints, so every pin but
the clocks, ``scan_mode`` and ``scan_en`` is timed against scan_clk. The
reset pins carry no arc there, since the tester holds them high while it
shifts, and the partition's views leave out the reset bypass that would
reach their registers. Their bound stays in the shift constraints. Those
constraints give the tester's budgets against a register near scan_clk's
mean arrival (section Tester timing in shift), which a flow that reads the
model can't name. With the model, the reference edge is the scan_clk pin
plus that mean arrival. The shift model also keeps the partitions' pclk
arcs, which shift doesn't use, as the function model keeps their scan_clk
arcs.

In function the pins bounded by ``set_max_delay -ignore_clock_latency``
(the resets, ``pN_link_up``, ``pN_link_training``, ``scan_in`` and the
sideband outputs, 65 pins) have no arc, and neither have ``scan_mode`` and
``scan_en``. In shift the five resets, ``scan_mode`` and ``scan_en`` have
none. ``make handoff_check`` times each model and the flat netlists in the
model's mode at each corner, and fails where the model reads a pin's slack
more than 20 ps better than flat timing, lacks a check that flat timing has
or has an arc on one of those pins, or where a model is missing.

On release 1.0's top the shift model read ``scan_in`` and the link inputs
up to 49 ps better than flat timing, because each of those pins reached its
first cell over a long net, which a Liberty pin holds as one lumped load.
Release 1.1 puts a buffer beside each of the 57 west-edge scan and link pins
whose net reached more than 200 um, as the PIPE pins have. One pin was left,
``scan_out[25]``, whose setup the model read 21 ps better than flat timing
at fast. The top's netlist timed through the partition's model reads the
same, so that came from the partition's model of its chain output
``scan_out[1]``. The shift model is therefore written from the netlists of
the top and the four partitions, each with its own sign-off extraction,
while the function model keeps reading the partitions through their
models, as sign-off does. On release 1.1 (run eco1_route_1) both models are
within 20 ps of flat timing at every pin and corner, the shift model within
9 ps (run record of the hand-off, section Release 1.1).

Views
~~~~~

``make handoff`` writes the views of both levels to
``build/handoff/redbud_psw/`` and ``build/handoff/psw_port/``, 14 files for
the top and 11 for the partition, with a ``MANIFEST.txt`` that lists the
commit and every file's size and md5 sum. LEVEL stands for ``redbud_psw`` or
``psw_port``.

=============  ====================================  =====================================================
view           file                                  written by
=============  ====================================  =====================================================
layout         LEVEL.gds                             ``flow/redbud_psw/gds.py`` (the top merged with the
                                                     partitions), ``flow/psw_port/gds.py``
abstract       LEVEL.lef                             ``flow/handoff/views.tcl`` with
                                                     ``flow/handoff/abstract.tcl``, ``flow/psw_port/views.tcl``
timing models  LEVEL_{slow,typ,fast}.lib             ``flow/handoff/views.tcl``, ``flow/psw_port/views.tcl``
               redbud_psw_shift_{slow,typ,fast}.lib  ``flow/handoff/views.tcl``
netlist        LEVEL.v                               ``flow/redbud_psw/18_final.tcl``,
                                                     ``flow/psw_port/16_final.tcl``
parasitics     LEVEL_{slow,typ,fast}.spef            the sign-off run of each level (``make signoff``)
constraints    LEVEL_{func,shift}.sdc                ``flow/handoff/write_sdc.tcl``
=============  ====================================  =====================================================

The partition's views are the ones the top was built and signed off
with. Each mode's constraints are written as plain SDC from a session
that read them on the level's final database with all three corners and
their extraction loaded, so they source nothing. A port budget that
follows the clock tree names its reference register with
``-reference_pin``, the one nearest the clock's mean arrival at every
corner. In the top's shift constraints that is
``u_config_space.memory_limit[1]``, and the top's functional constraints
need none.

The top's abstract holds 603 obstruction rectangles on 7 layers, Metal1
to TopMetal2. Every layer's obstruction leaves out the keep-out and every
pin shape, and a pin shape that ends within 5 um of the outline is opened
out to it, so the 26 VDD and 27 VSS shapes on TopMetal2 can be reached
from the edge. The partition's abstract is copied as the flow wrote it
and obstructs its whole outline.

Measuring scripts
-----------------

Two read-only scripts gave the figures of this page that sign-off does
not report. ``tclsh flow/integration_def.tcl DEF`` lists the die, the
tracks, the signal pins by edge and the supply straps of a DEF, and fails
when the northeast keep-out holds a cell, a wire or a pin, or lacks a
blockage. On top_route_4's final DEF it found the keep-out clear, and it
was seen to fail on a copy with one cell moved into the keep-out and on a
missing DEF. ``flow/integration_timing.tcl`` runs in the layout tool, one
corner a session (``CORNER``, with ``TOP_DIR`` and ``BLOCK_DIR`` naming
the two sign-off runs' folders and ``VIEWS_DIR`` as for the flow). It
links both levels' final netlists with their own sign-off extraction and
reports the PIPE slacks, the sideband delays and the insertion of every
clock. It fails on a missing input, an unknown corner or a clock that
reaches no register.

What was not checked
--------------------

- Current density at the strap ends and in the ring's joints on
  top_route_4, dynamic drop, and the current at the slow and fast
  corners. On a trial database with the same 12 um straps the worst
  TopMetal2 segment carried 10.6 mA next to a west feed point (run record
  of the IR drop).
- Whether the chip's flow reaches the strap ends across the 3.36 um
  margin. The abstract obstructs every layer over the block outside the
  keep-out and the pins, so the chip may route nothing over it.
- Density on the top's GDS. The kit's extra DRC rules ran once on the
  release GDS of the top and found nothing (run record of the extra DRC
  rules); the top's sign-off runs the main deck only.
- Capture timing, ATPG patterns and fault coverage do not exist yet. The
  scan shift simulation passes on every chain of the netlists of ba4c81f.
- No bench run drops a link with a TLP known to be in flight into the
  port. The egress writer drops the rest of such a TLP (design review,
  row R21).
- Clock jitter and duty cycle at the pins, and a minimum reset pulse
  width, which the requirements don't specify.
