Top placement and global route
==============================

The top was placed with the partition's views written from its placed
database (estimates until the partition is routed), and global-routed to
check timing and the slice boundaries of the north band.

First run (top_place_1)
-----------------------

WNS was -2.72 ns at global route (-6.13 ns at placement) with 433 failing
endpoints, and 13,852 tracks overflowed on Metal3 and Metal5. Almost every
failing endpoint was an offer from a route unit entering a far arbiter
(``u_route0`` to ``u_arbiter3``: 105 endpoints), and the worst path ran
from ``u_completer.offer_words`` to ``u_arbiter3.granted_words_q``, about 35
cells across 4.5 mm. The offer, its credit check and the grant all lived
in one cycle, so every arbiter pulled its sources' logic across the band.

Fixes
-----

=============  ============================================================  ==============
commit         change                                                        WNS at GR (ns)
=============  ============================================================  ==============
963ec32        offers registered in the destination slice, fits one cycle    -0.845
               ahead, one routing engine shared by the three heads
207055e        routing engine split into compare and decode stages           -0.828
4c3e2bb        selected head's fields registered before the compares         -0.521
051de89        44-bit window compares split into halves across two stages    +0.050
=============  ============================================================  ==============

After 963ec32 the worst paths stayed inside one route unit: synthesis
built each 44-bit window compare as a chain of about 40 cells. The last
run's global route leaves 50 overflowed tracks. Nets across the slice
boundaries: 459, 538, 492 and 411, against about 420 planned and 1,070
tracks.

The placement estimate of the last run is still -0.567 ns, on
``u_arbiter3.reserved_for_q`` into ``header_consumed_q``, the one-cycle
pick. The global route, whose wires are real, reads +0.050 ns.

Not run: clock tree, hold, detailed routing, IR drop.
