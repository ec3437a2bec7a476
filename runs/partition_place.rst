Partition placement, first run
==============================

The synthesized partition (16,910 cells, 308,626 um2) was taken through
floorplan, scan swap, SRAM and pin placement, the power grid, global
placement, scan stitching and detailed placement (commit 0c4f710).

The scan swap added 54,258 um2. With a 1.18 growth factor for the tree and
repair on top, the cells come to about 428,000 um2, so a 52% core is
1,260 um square, not the 1,200 um of the plan, which assumed 360,000 um2.
The die is 1,267.2 by 1,270.1 um.

=====================  ==============================
figure                 value
=====================  ==============================
placed cells           19,816, 383,669 um2
utilization            49.1% (51.9% expected after tree and repair)
WNS core_clk / pclk    +0.531 / +0.534 ns
crossings (4 ns)       +1.75 ns
chains                 4 on pclk (630 to 632 flops), 4 on core_clk (303)
trial global route     6 overflowed tracks, WNS +0.532 ns
=====================  ==============================

The worst logic path is the receive LCRC (``u_align.tlp_seq`` to
``u_tlp_check.crc_state``, 23 XOR levels). The SRAM reads into their
capture registers keep 0.67 ns before the clock tree.

pdngen could not place Metal5 straps over the whole core (PDN-0179), so
Metal5 crosses only the SRAMs and the core grid is Metal1 rails with
TopMetal1 straps. This is listed as open against the plan's grid.

Not run: clock tree, hold, routing, IR drop.
