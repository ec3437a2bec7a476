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
