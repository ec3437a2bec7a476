Scan shift and reset simulations on the final netlists
======================================================

Every chain of the partition and of the top was flushed in shift mode on the
final netlists, with the four partitions' netlists inside the top. Every
chain came out with the length that the stitching reported, every bit came
out exactly that many scan_clk cycles after it went in, and no flop saw its
reset during shift. A short four-state run of each level from an unknown
start then showed every control output known once reset had acted.

How the runs work
-----------------

``make scan_sim`` holds scan_mode, scan_en and every reset pin high, keeps
the functional clocks low so that the clock muxes pass scan_clk, and shifts
2,200 bits into every chain at once. At the partition level its core_clk pin
carries scan_clk, because core_clk's mux sits at the top's root. The stream
is 0011 repeated with one marker (11111010) that the pattern never contains.
A chain's length is where the marker comes out, and from there every bit is
compared, so each flop carries both values and the marker. The sum of the
lengths must equal the number of scan flops in the netlist, and no chain may
exceed 1,000 flops. Our scan flop model counts every clock edge or reset edge
during shift at which its reset pin is not high, which is the R4 fault of the
design review.

Each level runs twice: in the two-state simulator with cells written from the
kit's typical Liberty, and in the four-state simulator with the kit's Verilog
cells without timing, starting from X. Both use the same scan flop model, and
both give the same lengths. The kit's other flops, latches and clock gates are
taken out of both cell sets, so a netlist that uses one of them fails to
build. ``make reset_x_sim`` runs the four-state simulator alone.

Chain lengths
-------------

=========================  ========  ========  ==========================
chains                     domain    length    bits compared per chain
=========================  ========  ========  ==========================
partition 0 to 2           pclk      632       1,568
partition 3                pclk      630       1,570
partition 4 to 7           core_clk  303       1,897
top 0 to 7                 core_clk  857       1,343
top 8+8N to 10+8N          pclk      632       1,568
top 11+8N                  pclk      630       1,570
top 12+8N to 15+8N         core_clk  303       1,897
=========================  ========  ========  ==========================

N is the partition (0 to 3). The partition has 3,738 scan flops on its eight
chains and the top has 21,808 on forty (6,856 of its own and four
partitions). The lengths agree with the stitching logs, and no chain has a
lockup latch, since every chain stays in one domain.

Results
-------

=========================================  =============================================
run                                        result
=========================================  =============================================
partition shift, two states                SCAN PASS, 3738 flops, 0 resets during shift
partition shift, four states               SCAN PASS, 3738 flops, 0 resets during shift
top shift, two states                      SCAN PASS, 21808 flops, 0 resets during shift
top shift, four states                     SCAN PASS, 21808 flops, 0 resets during shift
partition reset, four states               RESET X PASS, no unknown control output
top reset, four states                     RESET X PASS, no unknown control output
=========================================  =============================================

The reset runs start every flop and SRAM at X, assert every reset pin
together for 32 core_clk cycles and release them, raise link_up 16 cycles
later, and run 600 more cycles with the receive side idle (rx_valid high,
zero data) and tx_ready high. From the eighth cycle of reset on, every
core_clk cycle checks these outputs:

* at both levels, dl_up, link_disable and retrain_req of each port, tx_datak
  and scan_out
* at the partition edge, in the partition run and through the top's four
  instances: ig_valid, ig_sop, ig_eop, ig_head_valid, ig_head_older,
  fc_dl_up, fc_link_training, the six credit limits, fc_infinite,
  eg_entry_limit and eg_space_limit

The run also requires K symbols on tx_datak after the link comes up (470 to
472 cycles), so a run whose clocks never reach the logic can't pass.

Faulty inputs
-------------

``tests/cases/scan_bad_netlist.tcl`` writes faulty copies of the partition
netlist, and ``make scan_sim_bad`` and ``make reset_x_sim_bad`` expect each
to fail with the bench's own FAIL line:

=======================================  =========================================================
input                                    what the runs report
=======================================  =========================================================
scan input of the middle flop tied low   ``ERROR chain 3 (pclk): marker seen 0 times at scan_out``
                                         and 3108 flops on chains against 3738, in both simulators
reset of that flop taken from its own    ``ERROR 1653 flop resets seen during shift``, in both
scan input                               simulators
link controller's 14 flops without       ``ERROR dl_up unknown at 64.0 ns``, with link_disable and
reset                                    retrain_req, in the partition and on all four ports of
                                         the top
netlist missing                          ``netlist .../missing.v is missing``, for both targets
=======================================  =========================================================

What was not checked
--------------------

The simulations have no delays, so they prove the chains' connections and
the reset bypass but not shift timing. The shift hold misses on the pending
list stand as they were. Capture cycles, ATPG patterns and fault coverage
were not run. The reset runs cover all reset pins together, with no traffic
and no link partner, and each reset alone stays with the testbench.
A four-state run of the kit's own flop model (instead of ours) was tried
once on the partition's shift and passed, but it has no reset monitor, so
the targets use our model.

Release 2.0
-----------

``make scan_sim reset_x_sim`` ran on release 2.0's final netlists, the
partition's of partition_route_6 (layout unchanged since commit c959c13)
and the top's of top_route_5 (layout scripts of commit eabbd41), with the
four partitions inside the top. Every run passed, the shift runs in both
simulators and the reset runs in the four-state one::

    chains 8  flops on chains 3733  netlist flops 3733  resets during shift 0
    SCAN PASS
    chains 40  flops on chains 21899  netlist flops 21899  resets during shift 0
    SCAN PASS
    checked 640 core_clk cycles from 8 into reset, cycles with K symbols 472, errors 0
    RESET X PASS
    checked 640 core_clk cycles from 8 into reset, cycles with K symbols 470, errors 0
    RESET X PASS

The first pair of lines is the partition, the second the top, and the
reset lines are the partition's and then the top's.

The clock gates of release 2.0 sit in the chains' clock paths, 103 gate
cells in the partition and 356 at the top, where each gate is copied for
every leaf cluster of its registers. Every gate takes ``scan_en`` as its
test enable, so in shift it passes scan_clk whatever its enable does. The
Liberty reader leaves clock gates out, since it can't read their function,
and the kit's Verilog gate needs a latch primitive that the simulators
don't build. Both simulators therefore take our own model of the kit's gate
(``tests/models/sg13g2_slgcp_1.sv``), a latch on the enable or the test
enable that is open while the clock is low. The kit's other flops, latches
and clock gates are still taken out of both cell sets. The reset runs hold
``scan_en`` low, so there the gates follow their own enables.

=========================  ========  ========  ==========================
chains                     domain    length    bits compared per chain
=========================  ========  ========  ==========================
partition 0 to 2           pclk      631       1,569
partition 3                pclk      628       1,572
partition 4 to 7           core_clk  303       1,897
top 0                      core_clk  870       1,330
top 1 to 7                 core_clk  871       1,329
top 8+8N to 10+8N          pclk      631       1,569
top 11+8N                  pclk      628       1,572
top 12+8N to 15+8N         core_clk  303       1,897
=========================  ========  ========  ==========================

The top has 6,967 scan flops of its own. The lengths agree with the
stitching logs of both levels, and no chain has a lockup latch.

======================================  ============================  ============================
figure                                  release 1.1                   release 2.0
======================================  ============================  ============================
partition netlist                       partition_route_4             partition_route_6
top netlist                             eco1_route_1                  top_route_5
partition scan flops                    3,738                         3,733
top scan flops, partitions included     not recorded                  21,899
longest chain, partition / top          632 / 871                     631 / 871
clock gates in the netlists             none                          103 / 356
shift, both levels, both simulators     pass                          pass
reset runs, both levels                 pass                          pass
======================================  ============================  ============================

Release 1.1's figures come from the integration notes (section Scan) for
the partition, which release 1.1 kept, and from the README for the top.
Its shift and reset runs were part of ``make signoff`` on commit 6fe9b01.

Not checked on release 2.0: the bad cases (``make scan_sim_bad`` and
``make reset_x_sim_bad``) were not run again. The gate's model is ours and
not the kit's, so these runs show that the gates pass the scan clock with
``scan_en`` high, as wired in the netlist, but say nothing of the cell's own
timing or of glitches on its enable. Shift timing through the gates is
left to sign-off and flat timing. As before, these runs hold no capture
cycle.
