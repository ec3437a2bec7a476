# Redbud-PSW

Redbud-PSW is the data link and switching core of a four-port PCI Express
Gen2 x1 switch in IHP SG13G2 at 125 MHz. Four copies of the port partition
`psw_port` (the data link layer of one port, with its ingress queues and
replay buffer in three two-port SRAMs) sit in a row under the top
`redbud_psw`, which holds the routing, the egress arbiters, the TLP and
credit crossbars and the four type-1 configuration headers.

![Routed top level of release 1.1](runs/redbud_psw_eco1_route.png)

## Releases

Main is on its way to release 2.0, which gates the clocks of both levels
for power and carries release 1.1's function. Release 1.1's RTL change
now stands in `rtl/` and its bench in `tb/`, and `make signoff` on main
builds and signs off the two levels from them. Until release 2.0 is named
here, the figures below are release 1.1's. Releases 1.0 and 1.1 are built
from their own commits, ba4c81f and 6fe9b01, with `make signoff` there;
the bench that a lock beside such a checkout holds is release 2.0's, so
there the lock check reports `tb/` as changed.

Release 1.1 is commit 6fe9b01. Its top is release 1.0's routed top with
one ECO, `redbud_psw_eco1`, whose whole sign-off run ended SIGNOFF PASS
under the release bars (32 checks, both modes, every corner, `[frozen]`
judged and every goal of the ECO met). The partition is release 1.0's.
What 1.1 changes:

- A configuration request with a 4-DW header is discarded as a Malformed
  TLP, with its credits freed and no completion, on every port ahead of
  routing (interface, section Malformed configuration requests). Release
  1.0 answered it with UR. The RTL change and the bench's new cases are
  patches under `eco/`, which make applies to a copy of `rtl/` and `tb/`.
- The ECO takes the changed registers' input cones from a new synthesis of
  the patched top into the routed database, places only the new cells and
  routes their nets again. It also buffers 57 west-edge scan and link pins,
  so that the top's timing model holds their nets as the layout has them
  (plan, section Release 1.1 ECO; run record `runs/eco1.rst`).
- The top has timing models in scan shift too, one a corner beside the
  function ones, written from the netlists of the top and the four
  partitions, and `make handoff_check` holds both modes to flat timing.
- The bench checks the Ack timer, the replay start and the UpdateFC spacing
  as exactly as the interface now states them, and asserts the index
  ranges of every three-entry array in each partition (`make index_check`).
  These are changes to release 1.0's bench, which still passes with them.

Release 1.0 is commit ba4c81f and stays buildable as it was: `rtl/`, the
layout scripts and the partition are unchanged, and `make signoff` rebuilds
both of its levels to the same DEF files and runs their whole sign-off
before the ECO's. The ECO's run eco1_route_1 was recorded on commit
34efcfb; 6fe9b01 differs from it only in the hand-off scripts for the shift
models and in documents, and its `make signoff` rebuilt the same DEF files.
The commits after 6fe9b01 change only documents and run records.

Excerpts of the release runs are in
[runs/signoff_psw_port.txt](runs/signoff_psw_port.txt),
[runs/signoff_redbud_psw.txt](runs/signoff_redbud_psw.txt) and
[runs/signoff_redbud_psw_eco1.txt](runs/signoff_redbud_psw_eco1.txt), and
the main figures in `runs/signoff.csv`, which the sign-off command writes
with `--record`.

## RTL freeze

The RTL was frozen at commit 91414cb. From then on it changes only for a
reason from a report, a review or a failing test, named in the commit. It
changed twice before release 1.0: d74e09d (Ack scheduler), for the bench's
Ack delay check, which failed in 7 of 12 runs on the frozen RTL, and
b564b3d (egress arbiter), because the top met setup only through useful
skew on the arbiter's consumed-count registers. The arbiter's outputs are
the frozen arbiter's in every cycle (`make arbiter_check`). Release 1.1's
change stands in `eco/eco1_rtl.patch`, not in `rtl/`. The outline that
follows from the frozen RTL is a partition of 1,252.80 x 1,254.96 um
(1,572,214 um2) and a die of 5,078.40 x 1,546.02 um (7,851,308 um2); the
plan derives both (section Partition outline), and the flow and the ECO
keep them.

## Targets and results

Figures are release 1.1's and come from the runs named: the partition's
from partition_route_4 on commit ba4c81f (release 1.1 keeps that
layout), the top's from eco1_route_1 on commit 34efcfb, unless the row
names another. The table of runs is in [runs/README.rst](runs/README.rst).
Sign-off figures are at its own corners and extraction (maximum RC at
slow, minimum at fast). Flat timing reads each level's sign-off netlist and
that corner's sign-off extraction.

| target | limit | measured | run |
|---|---|---|---|
| setup, partition, slow | slack >= 0 | +0.411 ns (func), +15.67 ns (shift) | partition_route_4 |
| hold, partition, fast / typical / slow | slack >= 0 | +0.066 / +0.146 / +0.209 ns, func and shift alike | partition_route_4 |
| pclk insertion / skew, partition | 2.7 ns / 0.6 ns | 1.316 / 0.057 ns at slow | partition_route_4, make measure |
| core_clk insertion / skew, partition | share of 5.1 ns / 0.6 ns | 0.843 / 0.048 ns at slow | partition_route_4, make measure |
| hold buffers, partition | 8% of cell area | 1.63% (6,652 um2) | partition_route_4 |
| partition utilization | 52% | 51.9% | partition_route_4 |
| partition die area, goal at RTL freeze | 1,573,000 um2 | 1,572,214 um2 | partition_route_4 |
| static IR drop, partition | 1.5% | 0.10%, fed where the top's straps cross its own | partition_route_4 |
| DRC, LVS, antenna, partition | clean | clean (main and extra rules) | partition_route_4 |
| setup, top, routed, slow | slack >= 0 | +0.561 ns (func), +15.46 ns (shift) | eco1_route_1 |
| hold, top, fast / typical / slow | slack >= 0, and at fast at least release 1.0's +0.091 ns | +0.093 / +0.170 / +0.285 ns, func and shift alike | eco1_route_1 |
| flat setup, func, slow / typical / fast | slack >= 0 | +0.380 / +2.410 / +3.001 ns | eco1_route_1, make flat_timing |
| flat hold, func and shift, slow / typical / fast | no violation, and at fast at least release 1.0's +0.053 ns | +0.199 / +0.140 / +0.053 ns in both modes | eco1_route_1, make flat_timing |
| core_clk insertion / skew, flat | 5.1 ns / 0.6 ns | 3.13 / 0.43 ns at slow | eco1_route_1, make flat_timing |
| pclk insertion / skew, flat | 2.7 ns / 0.6 ns | 1.47 / 0.06 ns at slow | eco1_route_1, make flat_timing |
| hold buffers, top | 8% of cell area | 0.22% (1,718 um2) | eco1_route_1 |
| channels between partitions | 30 um | 20.16 um | eco1_route_1 |
| top die area, goal at RTL freeze | 7,852,000 um2 | 7,851,308 um2 | eco1_route_1 |
| static IR drop, top | 1.0% | 0.75%, fed only at the TopMetal2 strap ends on the west and east edges | eco1_route_1 |
| DRC and LVS of the top | clean | clean (the kit's main deck in sign-off) | eco1_route_1 |
| the kit's extra DRC rules, top's release GDS | no marker | no marker, 862 rules | eco1_route_1, make eco1_drc_extra |
| stricter antenna deck, both GDS | no ratio above 220 | no marker at either level | eco1_route_1, make antenna_strict |
| ECO: cells added / removed / resized / moved | 380 / 40 / 5 / 5 | 354 / 36 / 0 / 0 | eco1_route_1 |
| ECO: nets rerouted | 1,000 | 895 | eco1_route_1 |
| top's timing models against flat timing | at most 20 ps optimistic | within the limit in both modes at every corner (shift within 9 ps) | eco1_route_1, make handoff_check |
| scan chains | 1,000 flops, one domain | at most 871; shift simulation passes on all 40 chains of both levels | make scan_sim, in make signoff |
| partition size | nearest 16,000 cells | 16,265 logic cells, REPLAY_ENTRIES 24 | partition_route_4 |
| top size | 1.5 x 30,000 cells | 31,894 logic cells | eco1_route_1 |
| line rate | 97% or more | 100% on every port, both directions, on the RTL and the final netlists of both levels | sign-off of every run |
| credit return | 10 core_clk cycles | 6 to the limit register, 7 to the route units' copies, on the RTL only (release and patched) | make credit_return |
| line and branch coverage | 90% | 99.4% of lines, 98.4% of branches at the top on the patched RTL, no exclusion | eco1_route_1 |
| mutants, top | 26 of 30, 14 of 20 in control | 30 of 30 (100%), 18 of 20 (90%) in control, on the patched RTL | eco1_route_1 |
| mutants, partition | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%) in control | partition_route_4, commit a70d5aa |

## State

Closed: the specification (doc/), the protocol models, the RTL of both
levels (frozen, two changes before release 1.0 and one ECO patch for 1.1,
each for a named reason), the testbench (twelve runs, among them scan
capture, passing at both levels and on the netlists of both levels), the
index assertions, constraints by mode, the flow to GDS at both levels with
ECO stages at the top, the release 1.1 ECO with its own sign-off, early
sign-off at both levels, equivalence of the partition's placed netlist with
its RTL, the scan shift simulation, the outline at freeze, the whole
sign-off of every level, flat timing in both modes at every corner on each
corner's extraction, the hold report with its split by cause, the stricter
antenna deck, the hand-off views with the check of the top's timing models
in both modes, and the integration notes.

Open: the items under Known weaknesses. None of them is a sign-off item,
and `signoff/pending` is empty.

## Known weaknesses

- The partition's timing model reads its clock to `scan_out[1]` in shift
  23 ps earlier than its netlist does at fast. The top's sign-off reads the
  partitions through these models, and so did the top's shift model, which
  is now written from the netlists instead (hand-off record, section
  Release 1.1). The pin has 19 ns of shift setup slack.
- Release 1.1 treats only configuration requests with a 4-DW header as
  malformed. An I/O request or a completion with a 4-DW header, a message
  with a 3-DW header and a reserved type keep release 1.0's outcome
  (interface, section Malformed configuration requests), although the
  Base Specification would treat them as malformed too. The block logs and
  signals no error.
- No bench case discards a malformed request while its port's destination
  has no credits or the completer is busy. The interface states that a
  discard waits for neither (design review R25).
- Surviving mutants, with which every level still meets the bars. At the
  top in control, on the patched RTL: 94 (a pulse rewritten while the
  domain is still in reset) and 110 (equivalent under the pop-spacing rule,
  by reasoning). At the partition: 0 (`tlp_blocks` never reset, written
  before any read, not fully traced), 20 (an inverted SRAM write clock,
  visible only in timing), and in control 111 (the credit ring entry
  captured one core_clk cycle late, so credit return takes 7 cycles, within
  the specification, seen only by the credit-return bench)
  (runs/mutants_partition.rst).
- The index assertions bind into RTL modules, which the sign-off bench may
  not do, so they run in their own RTL runs of the bench (`make
  index_check`, in CI) and not on the netlists.
- A stream granted into a port just before its link goes down is cut by
  the egress writer, which takes words only inside a TLP that began while
  the port was up (design review R21). This was reasoned from the RTL; no
  bench run drops a link with a stream known to be in flight.
- The partition pads the synchronizers' first-stage D pins in shift
  (147 hold cells, 0.56% of its area), although scan_en makes that check
  void there. Flat timing takes these pins out of shift hold by a written
  exception with its proof; the partition's own flow does not.
- The flat core_clk skew at slow is 0.43 ns against 0.6 ns.
- The kit's extra DRC rules are not part of the top's sign-off run at this
  size; they ran once on each release's top GDS. Density was not run at
  the top.
- Credit return is measured on the RTL only, since its bench reads
  registers by their RTL names.
- Gate-level runs of the top simulate the partitions as RTL. The top has
  about twice the planned 15,000 cells (31,894 logic cells), under the
  1.5 times bar of 30,000 (the synthesized netlist has 33,711 cells with
  buffers and ties).
- The ECO needed 354 new cells where a change mapped by hand onto spare
  cells would need about six a route unit, because the release holds no
  spares. The plan recommends spares for the next release, subject to the
  customer's agreement (plan, section Spare cells).

## Use

`signoff` (the sign-off command installed on the machine) is a tool this
project needs; only its SIGNOFF PASS signs the design off. The synthesis,
layout, simulation and equivalence tools are named only in
[tools/](tools/README.rst), which says which tool runs each step.

The test command, which CI runs, is

    make ci

It synthesizes both levels, takes the partition through placement with its
floorplan and scan checks, proves the placed partition equal to its RTL,
runs the early sign-off of both levels, the bench at both levels with
coverage at the top, the credit-return bench, the arbiter's check against
its frozen form, the index assertions, and release 1.1's bench on the
patched RTL. `make mutants` runs the mutants, which take about 15 minutes
a level and so stay outside CI.

`make signoff` rebuilds release 1.0's two levels from their netlists to
GDS and runs both whole sign-off runs under the release bars
(`--release`), then applies the ECO of release 1.1, runs the scan
simulations on its netlist and its whole sign-off run, and then flat
timing in both modes at every corner, the hold-buffer split by cause and
the stricter antenna deck on the ECO's database. `make handoff` then
writes release 1.1's views for chip integration into `build/handoff/` and
`make handoff_check` holds the top's timing models to flat timing in both
modes. `make eco1_drc_extra` runs the kit's extra DRC rules on the ECO's
GDS, and `make drc_extra` on release 1.0's.

On a clean clone of commit 6fe9b01, `make signoff` (66 minutes) rebuilt
release 1.0's two levels and the ECO to the same DEF files as the runs in
the table, and the three whole sign-off runs ended SIGNOFF PASS under the
release bars (30, 31 and 32 checks), with the lock passing and their
figures matching `runs/signoff.csv`. Flat timing, the hold-buffer split and
the stricter antenna deck passed after them on the ECO's database.
`make handoff` then wrote release 1.1's views there, `make handoff_check`
passed in both modes at every corner, and `make handoff_check_bad` failed
all six bad models, as it must. CI passed on a clean clone of the same
commit with an empty HOME in about 9 minutes.

| target | what it does |
|---|---|
| `make synth LEVEL=psw_port` (or `redbud_psw`) | synthesis of one level |
| `make place`, `make layout` | the partition to placement, and to GDS with its views |
| `make top_gds` | the top to GDS on the partition's views |
| `make measure`, `make top_measure` | utilization, clock trees, hold buffers and channels |
| `make flat_timing` | flat timing, both modes, slow, typical and fast |
| `make hold_causes` | hold-buffer area by cause at both levels |
| `make antenna_strict` | the stricter antenna deck on both GDS files |
| `make arbiter_check` | the egress arbiter against its frozen form |
| `make index_check` | the index assertions in every partition, on the RTL runs of the bench |
| `make eco1_sources`, `make eco1_synth` | the patched copies of the RTL and bench, and their synthesis |
| `make eco1_layout`, `make eco1_gds` | the ECO on release 1.0's routed top, to GDS |
| `make eco1_signoff` | the ECO's whole sign-off and the project's checks on its database |
| `make handoff`, `make handoff_check` | release 1.1's views, and the top's models against flat timing |
| `make scan_sim`, `make reset_x_sim` | scan shift through every chain, and the four-state reset run |
| `make equiv`, `make check_floorplan`, `make credit_return` | checks that CI runs |
| `make model` | the Murphi models, outside CI |

Each check of the project's own has a `_bad` target that shows it failing
on a bad input.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking and
  the derivation of sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, protocol and registers of
  both levels
- [doc/integration.rst](doc/integration.rst): integration notes for the
  chip team
- [doc/hold_report.rst](doc/hold_report.rst): the hold report of the
  hand-over
- [doc/design_review.rst](doc/design_review.rst): the review table
- [model/README.rst](model/README.rst): the protocol models
