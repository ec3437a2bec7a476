Hand-off views and the top's timing model
=========================================

``make handoff`` writes the views of both levels into ``build/handoff``, and
``make handoff_check`` times the top's own Liberty model against flat timing
of the netlists at every corner. The last run used the layouts rebuilt with
the kit's via resistances (the partition of 01:20 and the top of 01:39),
copied aside together with the netlists and extraction of their sign-off
runs, which the make variables ``BLOCK_LAYOUT_DIR``, ``TOP_LAYOUT_DIR``,
``BLOCK_SIGNOFF_DIR`` and ``TOP_SIGNOFF_DIR`` pointed at. The hand-off holds
22 files and ``MANIFEST.txt``, and the model check passes at all three
corners, with every PIPE pin at most 15 ps optimistic against flat timing.

Before the sign-off runs had finished, the check also ran on the flow's own
extraction of each corner (``final_CORNER.spef``, now made like sign-off's),
which ``HANDOFF_PARASITICS=flow`` selects, on the top built at 01:26.

How the model is checked
------------------------

The top's model is written one corner a session from its final database,
with the partitions' views and the top's extraction of that corner, and from
the functional constraints with ``sdc_for_views`` set. The check times the
model inside a shell with the top's ports, and the top's netlist with the
four partitions' netlists, each level with its own extraction. Both sides read
the functional constraints as sign-off does. For every pin it takes the worst
setup and hold slack against each clock, and fails when the model reads a
pin more than 20 ps better than flat timing, or lacks a check that flat
timing has.

The resets, ``link_up``, ``link_training``, ``scan_in`` and the sideband
outputs are bounded with ``set_max_delay -ignore_clock_latency``. A Liberty
model can't hold such a bound, so the constraints give these pins no arc when
``sdc_for_views`` is set, and their bound stays in the mode's constraints. The
check lists their flat slack and fails if the model has any arc or check at
one of them. Note that the model writer leaves out false paths given with
``-to`` (it warns about it), so the sideband outputs lose their arcs by
disabling the buffers that drive them in the views session.

Results
-------

Slack in ns, the worst over the group's pins, and the spread of model minus
flat over its pins. A positive difference means that the model is
optimistic. The PHY clocks stand together as pclk, each pin against its own
port's clock. Model, flat and the first difference come from sign-off's
extraction, the column "flow" from the flow's. "Before" is the first run, on
the databases of dd3c1bb, whose partition views came from the flow's lighter
extraction while the flat side had sign-off's.

Slow corner (1.08 V, 125 C):

==============  ====  =====  =====  ===============  ==============  ==============
group, check    pins  model  flat   model - flat     flow            before
==============  ====  =====  =====  ===============  ==============  ==============
receive setup   156   0.948  0.988  -0.040..+0.015   +0.001          -0.069..+0.033
receive hold    156   0.689  0.705  -0.026..-0.005   -0.012..-0.011  +0.018..+0.069
transmit setup  144   1.716  1.740  -0.028..-0.017   -0.013..-0.012  +0.066..+0.099
transmit hold   144   1.474  1.465  +0.004..+0.013   0.000           -0.095..-0.068
==============  ====  =====  =====  ===============  ==============  ==============

Typical corner (1.20 V, 25 C):

==============  ====  =====  =====  ===============  ==============  ==============
group, check    pins  model  flat   model - flat     flow            before
==============  ====  =====  =====  ===============  ==============  ==============
receive setup   156   2.379  2.398  -0.020..+0.008   0.000..+0.001   -0.061..-0.029
receive hold    156   0.598  0.605  -0.015..-0.004   -0.007..-0.006  +0.028..+0.050
transmit setup  144   2.631  2.645  -0.016..-0.010   -0.007          +0.043..+0.049
transmit hold   144   0.806  0.801  +0.002..+0.007   -0.001..0.000   -0.048..-0.042
==============  ====  =====  =====  ===============  ==============  ==============

Fast corner (1.32 V, -40 C):

==============  ====  =====  =====  ===============  ==============  ==============
group, check    pins  model  flat   model - flat     flow            before
==============  ====  =====  =====  ===============  ==============  ==============
receive setup   156   3.181  3.194  -0.013..+0.005   0.000           -0.096..-0.031
receive hold    156   0.548  0.552  -0.008..-0.002   -0.004..-0.003  +0.032..+0.049
transmit setup  144   3.142  3.150  -0.010..-0.006   -0.004          +0.023..+0.035
transmit hold   144   0.429  0.427  +0.001..+0.004   -0.001          -0.032..-0.023
==============  ====  =====  =====  ===============  ==============  ==============

Pins without an arc, with the worst flat slack against their bound:

============  ====  =====  =====  =====  =================
group         pins  slow   typ    fast   arcs in the model
============  ====  =====  =====  =====  =================
sideband_in   13    2.045  4.479  5.844  none
sideband_out  12    2.689  4.905  6.175  none
scan_in       40    2.085  4.491  5.861  none
============  ====  =====  =====  =====  =================

Before, these pins failed the check by 1.15 to 2.72 ns at slow, because the
model turned each bound into a setup arc that already subtracts the capture
clock's insertion. The first run failed 357, 361 and 361 pin checks at slow,
typical and fast, and this one fails none::

    ok   model at slow within 0.020 ns of flat timing or pessimistic on every pin check, and no arc on 65 pins without a clock
    ok   model at typ within 0.020 ns of flat timing or pessimistic on every pin check, and no arc on 65 pins without a clock
    ok   model at fast within 0.020 ns of flat timing or pessimistic on every pin check, and no arc on 65 pins without a clock

The PIPE pins now agree because the partition's views are written from the
extraction of their own corner with the kit's via resistances. Before, the
views came from an extraction with a tenth of the via resistance and no
capacitance scale, so paths from the partition's pclk pin read 23 to 99 ps
shorter in the views than in the layout. The spread that is left with
sign-off's extraction (up to 40 ps pessimistic and 15 ps optimistic, both
at receive setup) is the difference between sign-off's extraction of the
partition and the flow's, from which its views are written.

The bad models
--------------

``make handoff_check_bad`` writes two copies of the slow model, one with the
receive check that the good model reads closest to the limit made 50 ps
better, and one with a setup arc on ``p0_link_up``. It also runs the model
side on a missing model. All three fail, as they must::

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
clocks propagated. They are plain SDC and need nothing else. Their first line
names the script and the constraints file. A port budget that follows the
clock tree names its reference register (``-reference_pin``), the one nearest
the clock's mean arrival at every corner, since a single number would hold at
one corner only.

The views-only branch leaves the other readers of the functional constraints
unchanged. On the top built at 01:26, its functional constraints written from
the committed file and from the changed one are identical after the first
line (1,249 lines), and flat timing of the slow corner with the written
constraints gives the same 718 pin checks as with the source. Flat timing with the written shift
constraints reads a constant 0.16 to 0.17 ns apart from the source, because a
flat session takes the partitions' registers into scan_clk's mean arrival and
so picks another reference register.

Abstract
--------

The top's abstract is cut after ``write_abstract_lef``, so that every layer's
obstruction leaves out the 300 by 150 um northeast keep-out and every pin
shape, a pin that ends within 5 um of the outline being taken out to it.
The TopMetal2 straps of VDD (26 shapes) and VSS (27) are pins that the chip
can reach across the 3.36 um margin, and the abstract holds 603 obstruction
rectangles on 7 layers. The check fails on an obstruction or a pin in the
keep-out, on VDD or VSS without pin shapes, and on a supply shape under an
obstruction. ``make handoff_abstract_bad`` sees it fail on the abstract as
written and on a copy without VSS shapes and with one obstruction in the
corner::

    OBS on Metal1 at 0.000 0.000 5078.400 1549.800 overlaps the keep-out 4778.400 1399.800 5078.400 1549.800
    VSS: 27 of 27 pin shapes lie under OBS or behind it from the outline
    OBS on Metal5 at 5066.400 1537.800 5068.400 1539.800 overlaps the keep-out 4778.400 1399.800 5078.400 1549.800
    VSS has no PIN shapes

Shift mode
----------

The top's timing models cover function mode only, and ``MANIFEST.txt`` says
so. Shift is timed on the netlist and extraction with the shift constraints.
The partition's views hold both modes.

What was not checked
--------------------

The top's sign-off run was still going when its extraction and netlist were
copied, so its verdict on the 01:39 layout was not seen here. The model keeps
the partitions' scan_clk arcs, which function doesn't use (308 checks that
flat timing lacks, all of them extra pessimism). The partition's abstract is
copied as the flow wrote it and still obstructs its whole outline, pins
included. ``make handoff`` ran on copies of the databases and not from a clean
checkout, so the flow targets that it starts where a database is missing were
not exercised.
