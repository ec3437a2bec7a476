The kit's extra DRC rules on the release GDS
============================================

The top's sign-off runs leave the kit's extra DRC rules out, as a release
of over 10,000 cells does. We ran them once, with ``make drc_extra``, on the
top's GDS of commit ba4c81f: the sign-off command's drc check alone, on a
copy of the top's configuration with ``extra_rules = true``. The GDS is the
one of top_route_4; a KLayout comparison found it identical to the GDS that
``make signoff`` built on a clean clone of that commit.

=========================  =============================================
figure                     result
=========================  =============================================
rules run                  862 (the main deck and the extra rules)
markers                    0 in every part of the deck
GDS against the database   no shape missing, no cell different
run time                   5,135 s on a shared machine
verdict of the check       PASS
=========================  =============================================

From the run::

    PASS  drc          3 of 3 items passed, 5135 s
            note: black boxes, not checked inside: psw_port (passed in build/signoff_psw_port/report.json)
            note: density was not checked

Not checked: the partition's inside is taken from its own sign-off run,
whose DRC includes the extra rules and passed. Density was not run at the
top. An earlier start of the same run on the GDS of dd3c1bb was stopped
after an hour, once the new layout was ready; its finished parts had no
marker.

Release 1.1
-----------

``make eco1_drc_extra`` ran the same rules on release 1.1's top GDS
(eco1_route_1, commit 34efcfb; md5 74bdac5a, the GDS that the ECO's whole
sign-off read), with the partition taken from its own sign-off run as
before:

=========================  =============================================
figure                     result
=========================  =============================================
rules run                  862 (the main deck and the extra rules)
markers                    0 in every part of the deck
GDS against the database   no shape missing, no cell different
run time                   3,649 s on a shared machine
verdict of the check       PASS
=========================  =============================================

Density was not run.

Release 2.0
-----------

``make drc_extra`` ran the same rules on release 2.0's top GDS, that of
top_route_5 (layout scripts of commit eabbd41), the same file that the
top's whole sign-off run read. The partition is partition_route_6's GDS
(layout unchanged since commit c959c13), taken as a black box. The check
passed, with no marker counted::

    PASS  drc          3 of 3 items passed, 5793 s
            note: black boxes, not checked inside: psw_port (passed in build/signoff_psw_port/report.json)
            note: density was not checked

The command's verdict for the run is ``SIGNOFF PARTIAL``, since ``--only drc``
leaves every other check unrun. It ran 862 rules, and the GDS matched the
database with no shape missing and no cell different.

One of the six parts of the extra rules did find a marker in the merged
layout, which the check did not count because it lies inside a
partition::

    Rule M3.d: 1 error(s)
    Number of DRC errors for maximum rule set: 1

M3.d is the kit's minimum Metal3 area of 0.144 um2. The marker is a 0.52 by
0.2 um rectangle (0.104 um2) at (1433.805, 1254.02) to (1434.325, 1254.22),
inside ``u_port1`` and 0.74 um below its north edge. It is exactly the
Metal3 patch that the partition's router drew at the via stack under its
output pin ``ig_head_dw0[29]`` (Metal4), as the partition's DEF gives it.
The marker holds the patch alone, without the Metal3 of the two vias on
it (``Via2_YX`` and ``Via3_XY``). Taken with those vias as the technology
LEF draws them, the Metal3 there comes to 0.1449 um2 by the partition's DEF,
just above the limit, so the router seems to have sized the patch for it.
The same patch stands in all four copies, but only ``u_port1``'s was
marked. Why the check saw it without its vias, and in one copy only, we
have not found.

The note above says that the partition's inside passed in its own sign-off
run, but that run (partition_route_6 under ``--release``) left out the
kit's extra rules, as for a release of over 10,000 cells. So we ran the
partition's drc check alone without the release bars, which runs every
rule, on the same GDS (partition_route_6, rebuilt to the same DEF)::

    signoff run signoff/psw_port.toml --only drc --out build/signoff_port_drc_full
    PASS  drc          3 of 3 items passed, 1078 s

All 862 rules ran and none has a marker, ``Rule M3.d: 0 error(s)`` among
them. The patch and its vias are the same cell in all four copies, so the
marker at ``u_port1`` is not in the partition's shapes as drawn, and the
top adds no shape that could shrink it. We did not find why the merged
check saw the patch without its vias. The marker stays listed as a known
weakness.

=========================  ============================  ============================
figure                     release 1.1 (eco1_route_1)    release 2.0 (top_route_5)
=========================  ============================  ============================
rules run                  862                           862
markers counted            0                             0
markers in the raw report  0                             1 (M3.d, inside ``u_port1``)
GDS against the database   no shape missing, no cell     no shape missing, no cell
                           different                     different
run time                   3,649 s                       5,793 s
verdict of the check       PASS                          PASS
=========================  ============================  ============================

The release 2.0 run ran beside the stricter antenna deck, the hand-off and
other runs on the same machine. The longest of the six parts took 5,373 s
on its own.

Not checked: density, at either level. The partition's check above was
run by hand with the command shown, and is not a make target.

Release 2.1: the M3.d marker
----------------------------

The marker is not in our layout. The sign-off command checks the top with
the partition as a black box, and the GDS that its deck reads
(``drc/checked.gds`` of the run) is not the merged GDS. It is flat, holds no
``psw_port`` cell and no via cell, and keeps only part of the partition's
shapes in each copy (201, 488, 1,093 and 892 Metal3 shapes in ``u_port0`` to
``u_port3``, against 721,625 in the partition). At the via stack under
``ig_head_dw0[29]`` it kept:

=========  =========================================  ====================
copy       partition Metal3 kept                      Metal3 the deck saw
=========  =========================================  ====================
u_port0    none                                       none
u_port1    the patch                                  0.104 um2, marked
u_port2    the patch and the Metal3 of ``Via3_XY``    0.1449 um2
u_port3    the patch and the Metal3 of both vias      0.1449 um2
=========  =========================================  ====================

The command does not count markers inside a black box, so the check passed
as it should. The merge is sound. The merged GDS places one ``psw_port``
cell four times, its 342 cells match the partition's GDS shape for shape,
both GDS files draw ``VIA_Via2_YX`` and ``VIA_Via3_XY`` alike, and Metal2 to
Metal5 of the cell XOR to nothing against the partition's GDS. The part of
the deck that holds M3.d ran flat on one thread, without tiles. Flat clips of
a 10 um square at the stack, run with the same deck command line, gave no
M3.d marker from the merged GDS in any copy, and from ``checked.gds`` exactly
the reported marker in ``u_port1`` and none in the other copies.

The smallest case is ``tests/cases/drc_min_area_patch.py``, which writes the
stack alone in five variants. Run through the same deck command line:

=====================================  ==================  =====
case                                   Metal3 (um2)        M3.d
=====================================  ==================  =====
patch and both vias, as drawn          0.1449              0
patch and ``Via3_XY``                  0.1449              0
patch and ``Via2_YX``                  0.1420              1
patch alone, as ``u_port1`` kept it    0.1040              1
the patch as release 2.1 routes it     0.1700              0
=====================================  ==================  =====

So the fault lies in the layout that the sign-off command hands to the
deck, and the README lists it. The layout still takes a margin of its own.
The router had sized the patch so that patch and vias together just met
the rule. The detailed routing stages of both levels now give the router
0.21 um2 on Metal2, Metal3 and Metal5 and 0.2 um2 on Metal4, the kit's 0.144
and one via enclosure (0.29 by 0.21 um). Metal4 stays at the 0.2 um2 of a
pin, since the unread ``rx_status[0]`` and ``rx_status[1]`` pins join
nothing. The patch at ``ig_head_dw0[29]`` is now 0.85 by 0.2 um (0.17 um2)
on its own. Figures of the partition, routed again from release 2.0's
antenna stage with 4 threads:

=====================================================  =====================  =====================
figure                                                 before                 after
=====================================================  =====================  =====================
router violations, first pass to end                   167 to 0               268 to 0
detailed route wall time                               7.6 to 10.7 s          8.5 to 10.5 s
patches on Metal2, Metal3, Metal4                      16,185, 3,332, 1,052   21,622, 4,168, 1,438
smallest polygon with vias, Metal2 to Metal5 (um2)     0.1441 to 0.154        0.200 to 0.210
smallest Metal3 patched polygon without vias (um2)     0.104                  0.170
patched polygons under 0.144 um2 without vias          19,449                 37 (Metal2)
drc, all 862 rules, the partition's GDS                PASS, no marker        PASS, no marker
=====================================================  =====================  =====================

In the 37 Metal2 pieces left (22 polygons, all at least 27 um inside the
outline) the router drew a patch in two halves on either side of a via
stack, or leans on two crossed via enclosures. A Metal2 figure of 0.31 um2
made such halves far more common, so it stays at 0.21. The wider patches
also took up to 60 ps of hold from the partition's SRAM data pins, so the
partition's hold repair on the global routes now keeps 0.13 ns
(hold report).

The extra rules then ran once on release 2.1's top GDS (top_route_9 with
partition_route_9 inside, commit 389d124), with ``make drc_extra``::

    PASS  drc          3 of 3 items passed, 6522 s
            note: black boxes, not checked inside: psw_port (passed in build/signoff_psw_port/report.json)
            note: density was not checked

All 862 rules ran, and the raw reports of all nine parts (the main deck's
front, back and wells parts and the six extra parts) hold no marker, M3.d
among them. The longest part took 6,132 s on one thread, beside a clean
clone's ``make signoff`` on the same machine.

=========================  ============================  ============================
figure                     release 2.0 (top_route_5)     release 2.1 (top_route_9)
=========================  ============================  ============================
rules run                  862                           862
markers counted            0                             0
markers in the raw report  1 (M3.d, inside ``u_port1``)  0
run time                   5,793 s                       6,522 s
verdict of the check       PASS                          PASS
=========================  ============================  ============================

Not checked: density, at either level, and the layout that the command
hands to the deck still keeps only part of the partitions' shapes, so a
marker of the same kind elsewhere could still be an artefact of it.

Release 2.2
-----------

``make eco2_drc_extra`` ran the kit's extra rules once on release 2.2's
top GDS (eco2_route_1 with the partition's GDS of partition_route_9), as
``make drc_extra`` does on the release's:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 6756 s
    deck pass ran 862 KLayout rules; markers in build/signoff_drc_extra_redbud_psw_eco2/drc

None of the nine raw reports (``front``, ``back``, ``wells`` and
``extra0`` to ``extra5``) holds a marker, so no marker inside a partition
was left uncounted either. The partial partition layout that the command
checks at the top (section Release 2.1) is unchanged, and density was not
checked.

Release 3.0
-----------

``make drc_extra`` ran the kit's extra rules once on the derivative's top
GDS (deep_top_route_8 with the partition's GDS of deep_partition_route_9),
built by ``make signoff SIGNOFF_FLAGS=--record`` on the scripts of commit
53d40d8:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3373 s
    deck ran 862 KLayout rules; markers in build/signoff_drc_extra_redbud_psw_deep/drc

Raw count: none of the nine raw reports (``front``, ``back``, ``wells``
and ``extra0`` to ``extra5``) holds a marker, 0 in all. The partition's
own recording run ran the same 862 rules on its GDS with no marker. As in
earlier releases, the layout that the command checks at the top keeps
only part of each partition's shapes (section Release 2.1), and density
was not checked at either level.
