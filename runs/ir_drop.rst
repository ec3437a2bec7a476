Static IR drop of the top with the supply at the die edge
==========================================================

The top's sign-off now feeds VDD and VSS only where the TopMetal2 straps
end on the die edge, and the final run top_route_4 (commit ba4c81f) reads
0.746% on VDD and 0.630% on VSS against the top's 1.0%. Before, sign-off
fed the grid over its TopMetal2 pins, which are the straps themselves, so
every point of every strap was held at the supply. Run top_route_3 read
0.19% that way, which says little about the chip.

In the chip the supply comes from a core ring that the pad ring feeds, and
the ring meets the grid only where straps end on the die edge. The top's
TopMetal2 straps run east to west over the whole 5,071.68 um of the core,
so they end on the west and east edges. The two VDD and three VSS straps
in the rows of the northeast keep-out stop at its west side
(x = 4,776.4 um), where the ring can't follow because the keep-out holds
the monitor's analog routing, so they are fed from the west alone. We leave out the
ring's north and south sides. They run parallel to the straps and would
meet the grid only through the band's TopMetal1 straps, and the south side
faces the four PHYs.

``flow/power_sources.py`` reads the final DEF and prints every TopMetal2
strap end within 10 um of the die edge as ``power.sources`` (50 points on
VDD, 51 on VSS), which now stand in ``signoff/redbud_psw.toml``. With
``--block-lef`` and ``--instance`` it prints instead where the straps cross
a partition's supply pins, in the partition's own coordinates.

Drop with the edge feed
-----------------------

On the signed-off databases of commit dd3c1bb the top misses its 1.0%
share by far::

  fail drop/VDD: 1.6967 % (at most 1), 20.4 mV at clock_trunk_spine_4 (2533.2, 1413.21)
  fail drop/VSS: 1.3665 % (at most 1), 16.4 mV at clkbuf_leaf_34_clock_trunk_1_0_0_1_net (2818.52, 1304.4)

The drop is worst half way between the two edges, and in the north band
rather than over the partitions. Every ampere that crosses the die
laterally flows on TopMetal2, since TopMetal1 runs north to south and the
rails carry almost nothing that far. At 4 um every 60 um the VDD straps
give an effective sheet of 0.0145 x 60 / 4 = 0.22 ohm a square. The
partitions' 143.6 mW spreads over 21 straps of each net, but the top's own
cells, 56.7 mW with the clock trunk, sit mostly in the 272 um band and use
only its four or five. The worst VDD drop in mV by region, from
``ir/VDD.voltage.csv``:

=====================================  ======  ======  ======  ======  ======  ======
band, x from (um)                      0       1000    2000    3000    4000    5000
=====================================  ======  ======  ======  ======  ======  ======
4 um straps, top_route_3 (dd3c1bb)     13.7    19.1    20.4    19.9    15.2    3.8
12 um straps, top_route_4 (ba4c81f)    5.9     8.4     9.0     8.8     6.9     1.7
=====================================  ======  ======  ======  ======  ======  ======

On top_route_3 the worst pin over the partitions was at 10.3 mV, and in
the PIPE strip at 5.1 mV. On top_route_4 the worst partition pin is at
4.6 mV, and outside the band and the partitions at 1.8 mV.

Grid change
-----------

We kept the feed and widened the TopMetal2 straps from 4 to 12 um
(``tm2_width``), with the same 60 um pitch and 20 um offset. Their centre
lines stay where they were, so the feed points and the partitions'
crossings don't move, and the script gives the same lines for the new DEF.
The strips between VDD and VSS narrow from 26 to 18 um. TopMetal2 carries
no signals at the top. Its density rises from 13% to 40%, inside the
technology LEF's 25% to 70%.

The change was tested by running the top flow from the floorplan in a build
folder of its own, twice on the same netlist and partition views, once with
4 um and once with 12 um straps. The placement came out the same in
both, and the routing nearly so.

Results
-------

Drop at the typical corner on the workload's power (200 mW at dd3c1bb,
201.2 mW at ba4c81f).

=====================================  ======  ============  ============  ===============================================
database                               straps  feed          VDD, VSS (%)  worst VDD
=====================================  ======  ============  ============  ===============================================
top_route_3 (dd3c1bb)                  4 um    all straps    0.19, 0.09    2.23 mV at _32383_ (16.47, 1406.41)
top_route_3 (dd3c1bb)                  4 um    strap ends    1.70, 1.37    20.4 mV at clock_trunk_spine_4
top_route_4 (ba4c81f)                  12 um   strap ends    0.75, 0.63    8.95 mV at clkbuf_leaf_33_clock_trunk_1_0_0_1_net
                                                                           (2755.64, 1338.57)
=====================================  ======  ============  ============  ===============================================

The last row is the IR check of the whole sign-off run of top_route_4,
which passed with 50 feed points on VDD and 51 on VSS::

  pass drop/VDD: 0.74558 % (at most 1), 8.95 mV at clkbuf_leaf_33_clock_trunk_1_0_0_1_net (2755.64, 1338.57)
  pass drop/VSS: 0.62967 % (at most 1), 7.56 mV at clock_trunk_1_0_1 (3170.16, 1417.11)

The 12 um trial on a later netlist had read 0.75% and 0.63%, the same as
the final run. The top's die stayed 5,078.40 x 1,546.02 um, because the
band keeps its height at RTL freeze (272.16 um) and the wider straps need
no room of their own.

The drops of the two levels add inside a partition. The top's worst pin
over a partition is at 4.6 mV (0.38%), and the partition's own drop is
0.081% on VDD and 0.096% on VSS, so a partition sees below 0.5%. The
band, with the top's worst drop of 0.75%, sits over no partition. Both
are far inside the 2.5% of the requirements.

Current density
---------------

Nothing came near the technology LEF's limits. The figures below come from
the 12 um trial. The final run's largest current in one grid resistor is
the same 10.6 mA. The worst TopMetal2 segment carries 10.6 mA next to a
west feed point (0.89 mA/um of 16), and the worst TopMetal1 segment 5.9 mA
on a partition strap at x = 58.1 um (2.7 mA/um of 15). The band's Metal1
rails come closest. With 4 um straps they reached 0.82 mA/um of 1.0 on
top_route_3, at (402.2, 1292.8), against 0.35 with 12 um.

Partition sources
-----------------

The partition takes its supply where the top's TopMetal2 straps cross its
TopMetal1 straps. The top places the partitions at y = 15.12 um and its
straps' centres at 23.78 (VSS) and 53.78 um (VDD) plus multiples of 60,
so the crossings are at y = 38.66 + 60k (VDD) and 8.66 + 60k (VSS) in the
partition. Its sources in ``signoff/psw_port.toml`` had the right x and
the right count (336 VDD and 357 VSS) but lay 18.66 um south of the
crossings, at 20 + 60k and 50 + 60k. They now stand on the crossings.

===================================  ============  =======  =======
run                                  sources       VDD (%)  VSS (%)
===================================  ============  =======  =======
partition_route_3 (dd3c1bb)          18.66 um off  0.081    0.096
partition_route_4 (ba4c81f)          crossings     0.081    0.096
===================================  ============  =======  =======

The partition's layout is the same in both runs, and moving the sources
left its figures unchanged at this precision. The final run's worst
points are 0.968 mV on VDD and 1.15 mV on VSS, both at the partition's
own clock buffers, against its limit of 1.5%.

Not checked
-----------

The analysis is static, on the workload's average power, with ideal
supplies at the feed points. The pad ring, the core ring's own
resistance and the package are not modelled, nor are the ring's north and
south sides. Decap cells were not tried.

Commands, from the project's root. The figures above came from copies of
the configuration whose ``[files]`` named the databases in question::

  python3 flow/power_sources.py --def build/redbud_psw/final.def
  signoff run signoff/redbud_psw.toml --only ir
