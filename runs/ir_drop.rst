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

Release 2.0
-----------

Both levels of release 2.0 passed the IR check of their whole sign-off
runs, partition_route_6 (layout unchanged since commit c959c13) and
top_route_5 (layout scripts of commit eabbd41). The analysis is the same
as before, static at the typical corner on the workload's power, with the
top fed only at the TopMetal2 strap ends on the west and east edges and
the partition where the top's straps cross its own. The power is lower,
24.19 mW in each partition and 137.27 mW in all, so the drop falls at both
levels::

  pass drop/VDD: 0.58992 % (at most 1), 7.08 mV at _32539_ (3039.5, 1299.96)
  pass drop/VSS: 0.57608 % (at most 1), 6.91 mV at clkbuf_1_2_0_clock_trunk_1_0_0_1_net (2618.84, 1327.08)

  pass drop/VDD: 0.066583 % (at most 1.5), 0.799 mV at _17069_ (471.666, 1110.93)
  pass drop/VSS: 0.0605 % (at most 1.5), 0.726 mV at clkbuf_4_2__f_core_clk (216.917, 1099.68)

The first pair is the top and the second the partition. The grid is the
one of release 1.1, with 12 um TopMetal2 straps at a 60 um pitch, laid on
the new outline. The die is now 5,013.12 by 1,519.56 um and the partition
core 1,229.76 by 1,232.28 um, so the feed points moved with the straps.
Commit c959c13 wrote the sources of both levels again with
``flow/power_sources.py`` from the new straps. The top's east ends moved
west with the die edge. The lower die has no room for the northmost VSS
strap, and the keep-out, which now reaches down to y = 1,369.56 um, takes
the east end of one more VDD strap, which leaves 49 points on VDD and 50 on
VSS. Three VDD and two VSS straps in the rows of the keep-out are fed from
the west alone. The partition lost its top row of VDD crossings with its
shorter core and has 320 points on VDD and 357 on VSS, still on the
crossings.

The worst drop is again half way along the north band. The worst VDD drop
in the band, by 1,000 um of x from the west edge, is 5.1, 6.5, 7.0, 7.1, 6.6
and 4.7 mV. The partitions' supply points in the top's analysis read at
most 3.18 mV on VDD (``u_port1``) and 2.85 mV on VSS, and the PIPE strip
1.69 mV. Adding the partition's own worst drop, a partition sees at most
about 4.0 mV (0.33%) on VDD, well inside the specification's 2.5%.

The largest current in one grid resistor of the top is 8.89 mA, on a
TopMetal2 strap next to an east feed point at y = 1,313.78 um, which is
0.74 mA/um on the 12 um strap.

=============================  ============================  ============================
figure                         release 1.1                   release 2.0
=============================  ============================  ============================
top run                        eco1_route_1                  top_route_5
partition run                  partition_route_4             partition_route_6
power at the workload, top     201.31 mW                     137.27 mW
power, one partition           35.90 mW                      24.19 mW
top, VDD / VSS                 0.748% / not recorded         0.590% / 0.576%
top, worst VDD                 not recorded                  7.08 mV
partition, VDD / VSS           0.081% / 0.096%               0.067% / 0.061%
partition, worst VDD / VSS     0.968 / 1.15 mV               0.799 / 0.726 mV
feed points, top, VDD / VSS    50 / 51                       49 / 50
feed points, partition         336 / 357                     320 / 357
=============================  ============================  ============================

Release 1.1's top figure is from its ECO record, and its partition figures
are partition_route_4's above, the partition that release 1.1 kept. Each
IR check took about 800 s.

Not checked on release 2.0: the current density was not checked against
the technology LEF's limits beyond the largest current above. The limits
of the analysis are unchanged, with ideal supplies at the feed points and
no pad ring, core ring or package.
