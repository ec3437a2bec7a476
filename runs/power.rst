Power record, release 2.0
=========================

Release 2.0 puts 213 clock gates into the RTL (103 in each partition, 110 at
the top) and leaves the function of release 1.1 as it was. Sign-off's power
check measures both releases on the same workload run of the bench
(``test=workload``, 22.7 us, 2,838 cycles of each clock, line rate on every
port in both directions) at the typical corner, 1.20 V and 25 C. The
activity comes from a simulation without cell delays, so glitch power is
left out in both releases.

Release 1.1's figures are from its runs partition_route_4 (commit ba4c81f)
and eco1_route_1 (commit 34efcfb). Release 2.0's are from the whole sign-off
runs partition_route_6 and top_route_5 on commit eabbd41. The partition's
layout has not changed since commit c959c13.

By class
--------

All figures in mW.

==========  =============  ======  ==========  ==========  =============  ==============  =======  ======
level       release        total   clock tree  sequential  combinational  macros          leakage  change
==========  =============  ======  ==========  ==========  =============  ==============  =======  ======
psw_port    1.1            35.90   10.38       19.55       1.33           4.64 (SRAMs)    0.01
psw_port    2.0            24.19   7.09        11.15       1.31           4.64 (SRAMs)    0.01     -32.6%
redbud_psw  1.1            201.31  19.63       36.79       1.27           143.61 (ports)  0.01
redbud_psw  2.0            137.27  16.20       23.13       1.16           96.78 (ports)   0.01     -31.8%
==========  =============  ======  ==========  ==========  =============  ==============  =======  ======

The sequential class holds the flops and, in release 2.0, the gates. The
top's macros are its four partitions, each counted with the 24.19 mW of the
partition's own run. The top's own cells fall from 57.70 to 40.49 mW.

Both levels meet their goals, which the plan (section Clock gating) set
from its estimate plus 5% and which stand as ``power_mw`` goals in the
sign-off configurations:

==========  ========  ===========  ==========  =====================  ========
level       1.1 (mW)  estimate     goal (mW)   25% below 1.1 (mW)     2.0 (mW)
==========  ========  ===========  ==========  =====================  ========
psw_port    35.90     24.57        25.8        26.9                   24.19
redbud_psw  201.31    137.68       144.6       151.0                  137.27
==========  ========  ===========  ==========  =====================  ========

The estimate was within 2% of the measurement at both levels. The clock
tree fell less than the flops did because its upper levels still run in
every cycle and the top's flow adds a gate copy and a leaf buffer for every
cluster of eight gated registers (plan, section Clock trees through the
gates).

Gated bits
----------

``make gating_duty`` counted the register bits and their enables on an RTL
run of the workload, once on release 1.1's RTL (commit e150a50) and once on
release 2.0's (commit 51c1a63). The records are in ``runs/gating/``, with
one row for each bank, gate and SRAM.

==========  =====  =====  ==========  ====================  ====================
level       bits   gates  bits gated  clocked bits, 1.1     clocked bits, 2.0
==========  =====  =====  ==========  ====================  ====================
psw_port    3,752  103    1,712       3,757                 2,076
redbud_psw  7,404  110    2,780       7,404                 4,760
==========  =====  =====  ==========  ====================  ====================

A clocked bit is a bit weighted by the share of its clock's edges that
reach it, so a free-running bit counts as one. The partition's figures are
the mean of the four ports. Over the whole design the gates clock 9,628
bits, and a gated bit sees 1.6% (partition) and 4.9% (top) of its clock's
edges on average.

The enables that decide most of the saving, with their duty on the
workload (share of cycles in which the gate is open), at port 0:

=================================  ====  =====  ======
bank                               bits  gates  duty
=================================  ====  =====  ======
ingress read, queue head words     384   12     3.55%
credit crossing, credit ring       264   12     2.71%
replay engine, table end           264   24     0.89%
ingress write, completion stamps   114   19     1.85%
ingress write, non-posted stamps   72    12     1.90%
credit crossing, captures          66    3      7.43%
=================================  ====  =====  ======

At the top the configuration registers (649 bits), the route units' copies
and routing state (about 470 bits in each unit) and the completer (240
bits) are gated, with enables open in 0.7% to 2.1% of core_clk cycles
(``runs/gating/release_2_0_gates.csv``).

SRAM enables
------------

Each SRAM's enables are high only in cycles that access it. The reads
whose data is not used are speculative reads issued before the length that
rules them out is known (plan, section SRAM enables). Release 2.0 keeps
them, since they are about 1% of the accesses.

================================  ============  ===========  ===================
SRAM, port 0                      write enable  read enable  reads not needed
================================  ============  ===========  ===================
header                            4.25%         5.66%        1.41% of cycles
payload                           46.00%        45.99%       none
replay buffer                     49.52%        50.25%       0.71% of cycles
================================  ============  ===========  ===================

The SRAMs draw 4.64 mW in each partition in both releases.

Not measured
------------

- Power at the slow and fast corners, and glitch power.
- Power in scan shift, where every gate is open.
- Other workloads. The workload holds line rate on every port, so idle
  links would gain more from the gates than this run shows.
