Hand-off views and the top's timing model
=========================================

``make handoff`` writes the views of both levels into ``build/handoff``, and
``make handoff_check`` times the top's own Liberty model against flat timing
of the netlists at every corner. The final run used the signed-off layouts of
commit ba4c81f (top_route_4 and partition_route_4) with the netlists and
extraction of their whole sign-off runs. The hand-off holds 22 files and
``MANIFEST.txt``, and the model check passes at all three corners, with every
pin check within 20 ps of flat timing or pessimistic and no arc on the 65
pins that must have none.

How the model is checked
------------------------

The top's model is written one corner a session from its final database,
with the partitions' views and the top's sign-off extraction of that corner,
and from the functional constraints with ``sdc_for_views`` set. The check
times the model inside a shell with the top's ports, and the top's netlist
with the four partitions' netlists, each level with its own sign-off
extraction. Both sides read the functional constraints as sign-off does. For
every pin it takes the worst setup and hold slack against each clock, and
fails when the model reads a pin more than 20 ps better than flat timing, or
lacks a check that flat timing has.

The resets, ``link_up``, ``link_training``, ``scan_in`` and the sideband
outputs are bounded with ``set_max_delay -ignore_clock_latency``. A Liberty
model can't hold such a bound, so the constraints give these pins no arc when
``sdc_for_views`` is set, and their bound stays in the mode's constraints. The
check lists their flat slack and fails if the model has any arc or check at
one of them. The model writer leaves out false paths given with ``-to``, so
the sideband outputs lose their arcs by disabling the buffers that drive them
in the views session.

Results
-------

Slack in ns, the worst over the group's pins, and the spread of model minus
flat over its pins. A positive difference means that the model is
optimistic. The PHY clocks stand together as pclk, each pin against its own
port's clock. "Before" is the first run, on the databases of dd3c1bb, whose
partition views came from the flow's lighter extraction while the flat side
had sign-off's.

Slow corner (1.08 V, 125 C):

==============  ====  =====  =====  ===============  ==============
group, check    pins  model  flat   model - flat     before
==============  ====  =====  =====  ===============  ==============
receive setup   156   1.052  1.092  -0.040..+0.015   -0.069..+0.033
receive hold    156   0.638  0.652  -0.026..-0.007   +0.018..+0.069
transmit setup  144   1.717  1.741  -0.028..-0.017   +0.066..+0.099
transmit hold   144   1.474  1.466  +0.004..+0.013   -0.095..-0.068
==============  ====  =====  =====  ===============  ==============

Typical corner (1.20 V, 25 C):

==============  ====  =====  =====  ===============  ==============
group, check    pins  model  flat   model - flat     before
==============  ====  =====  =====  ===============  ==============
receive setup   156   2.445  2.464  -0.020..+0.008   -0.061..-0.029
receive hold    156   0.568  0.581  -0.015..-0.004   +0.028..+0.050
transmit setup  144   2.631  2.645  -0.016..-0.010   +0.043..+0.049
transmit hold   144   0.806  0.801  +0.002..+0.007   -0.048..-0.042
==============  ====  =====  =====  ===============  ==============

Fast corner (1.32 V, -40 C):

==============  ====  =====  =====  ===============  ==============
group, check    pins  model  flat   model - flat     before
==============  ====  =====  =====  ===============  ==============
receive setup   156   3.227  3.240  -0.013..+0.005   -0.096..-0.031
receive hold    156   0.538  0.545  -0.008..-0.002   +0.032..+0.049
transmit setup  144   3.142  3.150  -0.010..-0.006   +0.023..+0.035
transmit hold   144   0.429  0.427  +0.001..+0.004   -0.032..-0.023
==============  ====  =====  =====  ===============  ==============

The most optimistic pins are ``pN_rx_data[6]`` at receive setup (+15 ps at
slow) and ``pN_tx_data[9]`` at transmit hold (+13 ps at slow). Pins without an
arc, with the worst flat slack against their bound:

============  ====  =====  =====  =====  =================
group         pins  slow   typ    fast   arcs in the model
============  ====  =====  =====  =====  =================
sideband_in   13    2.442  4.726  6.008  none
sideband_out  12    2.808  4.927  6.133  none
scan_in       40    1.336  4.077  5.592  none
============  ====  =====  =====  =====  =================

Before, these pins failed the check by 1.15 to 2.72 ns at slow, because the
model turned each bound into a setup arc that already subtracts the capture
clock's insertion. The first run failed 357, 361 and 361 pin checks at slow,
typical and fast, and the final run fails none::

    ok   model at slow within 0.020 ns of flat timing or pessimistic on every pin check, and no arc on 65 pins without a clock
    ok   model at typ within 0.020 ns of flat timing or pessimistic on every pin check, and no arc on 65 pins without a clock
    ok   model at fast within 0.020 ns of flat timing or pessimistic on every pin check, and no arc on 65 pins without a clock

The PIPE pins agree because the partition's views are now written from the
extraction of their own corner, made like sign-off's with the kit's cut
resistances and its capacitance scale. Before, the views came from an
extraction with a tenth of the via resistance and no capacitance scale, so
paths from the partition's pclk pin read 23 to 99 ps shorter in the views than
in the layout. The spread that is left (up to 40 ps pessimistic and 15 ps
optimistic, both at receive setup) is the difference between sign-off's
extraction of the partition and the flow's, from which its views are written.

The bad models
--------------

``make handoff_check_bad`` writes two copies of the slow model, one with the
receive check that the good model reads closest to the limit made 50 ps
better, and one with a setup arc on ``p0_link_up``. It also runs the model
side on a missing model. All three failed, as they must, on the models of the
last layout before the final one::

    the model check failed on the optimistic model, as it must:
      p0_rx_data[6] setup against pclk0: model 3.832, flat 3.767 ns, +0.065 ns optimistic
    the model check failed on the unclocked_arc model, as it must:
      p0_link_up: an arc in the model, which must hold none
      p0_link_up setup against pclk0: a check in the model, which must hold none
    the model check failed on a missing model, as it must: FAIL missing input build/handoff_check/bad/missing.lib

Constraints
-----------

The hand-off constraints of each level and mode are written with
``write_sdc`` from a session that read the mode's constraints on the level's
final database, with all three corners and their extraction loaded and the
clocks propagated. They are plain SDC and source nothing. Their first line
names the script and the constraints file. A port budget that follows the
clock tree names its reference register (``-reference_pin``), the one nearest
the clock's mean arrival at every corner, since a single number would hold at
one corner only.

=========================  ======  ======================================================
file                       lines   reference register
=========================  ======  ======================================================
``redbud_psw_func.sdc``    1,249   none
``redbud_psw_shift.sdc``   1,318   ``u_config_space.memory_limit[1]`` (832 budgets)
``psw_port_func.sdc``      1,728   ``u_ingress_read.head_words[374]`` (928 budgets)
``psw_port_shift.sdc``     1,729   the replay buffer's ``B_CLK`` (1,134 budgets)
=========================  ======  ======================================================

Abstract
--------

The top's abstract is cut after ``write_abstract_lef``, so that every layer's
obstruction leaves out the 300 by 150 um northeast keep-out and every pin
shape, a pin that ends within 5 um of the outline being opened out to it. The
TopMetal2 straps of VDD and VSS are pins that the chip can reach across the
3.36 um margin. The final run gave::

    ok   build/handoff/redbud_psw/redbud_psw.lef: 603 obstruction rectangles on 7 layers
    VDD: 26 pin shapes on TopMetal2
    VSS: 27 pin shapes on TopMetal2
    ok   abstract build/handoff/redbud_psw/redbud_psw.lef: no OBS in the keep-out 4778.400 1396.020 5078.400 1546.020, VDD and VSS are pins clear of OBS to the outline

The check fails on an obstruction or a pin in the keep-out, on VDD or VSS
without pin shapes, and on a supply shape under an obstruction.
``make handoff_abstract_bad`` saw it fail on the abstract as the layout tool
writes it and on a copy without VSS shapes and with one obstruction in the
corner, on the last layout before the final one::

    OBS on Metal5 at 5066.400 1537.800 5068.400 1539.800 overlaps the keep-out 4778.400 1399.800 5078.400 1549.800
    VSS has no PIN shapes

Shift mode
----------

The top's timing models cover function mode only, and ``MANIFEST.txt`` says
so. Shift is timed on the netlist and extraction with the shift constraints.
The partition's views hold both modes.

What was not checked
--------------------

The bad models and the bad abstracts were not made again from the final
views. The model keeps the partitions' scan_clk arcs, which function doesn't
use (306 checks that flat timing lacks, all of them extra pessimism). The
partition's abstract is copied as the flow wrote it and still obstructs its
whole outline, pins included. ``make handoff`` ran on the build folder and
not from a clean checkout, so the flow targets that it starts where a
database is missing were not exercised.
