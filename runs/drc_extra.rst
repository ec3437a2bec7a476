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
