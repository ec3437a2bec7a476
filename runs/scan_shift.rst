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
