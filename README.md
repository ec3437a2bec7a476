# Redbud-PSW

Redbud-PSW is the data link and switching core of a four-port PCI Express
Gen2 x1 switch in IHP SG13G2 at 125 MHz. Four copies of the port partition
`psw_port` (the data link layer of one port, with its ingress queues and
replay buffer in three two-port SRAMs) sit in a row under the top
`redbud_psw`, which holds the routing, the egress arbiters, the TLP and
credit crossbars and the four type-1 configuration headers.

![Routed top level](runs/redbud_psw_route.png)

Release 1.0 is commit ba4c81f. Both levels are signed off there: the whole
sign-off runs of `psw_port` and `redbud_psw` ended SIGNOFF PASS under the
release bars (30 and 31 checks passed, both modes, every corner), on the
outline fixed at RTL freeze. Short excerpts are in
[runs/signoff_psw_port.txt](runs/signoff_psw_port.txt) and
[runs/signoff_redbud_psw.txt](runs/signoff_redbud_psw.txt), and the main
figures in `runs/signoff.csv`, which the sign-off command writes with
`--record`. `signoff/pending` is empty. The commits after it change only
documents, run records and comments.

## RTL freeze

The RTL was frozen at commit 91414cb. From then on it changes only for a
reason from a report, a review or a failing test, named in the commit. It
has changed twice since: d74e09d (Ack scheduler), for the bench's Ack delay
check, which failed in 7 of 12 runs on the frozen RTL, and b564b3d (egress
arbiter), because the top met setup only through useful skew on the
arbiter's consumed-count registers. The arbiter's outputs are the frozen
arbiter's in every cycle (`make arbiter_check`). The outline that follows
from the frozen RTL is a partition of 1,252.80 x 1,254.96 um
(1,572,214 um2) and a die of 5,078.40 x 1,546.02 um (7,851,308 um2); the
plan derives both (section Partition outline), and the flow keeps them.

## Targets and results

Figures come from the runs named, on commit ba4c81f unless the row names
another; the table of runs is in [runs/README.rst](runs/README.rst).
Sign-off figures are at its own corners and extraction (maximum RC at
slow, minimum at fast). Flat timing reads each level's sign-off netlist and
that corner's sign-off extraction.

| target | limit | measured | run |
|---|---|---|---|
| setup, partition, slow | slack >= 0 | +0.411 ns (func), +15.67 ns (shift) | partition_route_4 |
| hold, partition, fast / typical / slow | slack >= 0 | +0.066 / +0.146 / +0.209 ns, func and shift alike | partition_route_4 |
| pclk insertion / skew, partition | 2.7 ns / 0.6 ns | 1.27 / 0.06 ns at slow | partition_route_3 (same layout) |
| core_clk insertion / skew, partition | share of 5.1 ns / 0.6 ns | 0.82 / 0.06 ns at slow | partition_route_3 (same layout) |
| hold buffers, partition | 8% of cell area | 1.63% (6,652 um2) | partition_route_4 |
| partition utilization | 52% | 51.9% | partition_route_4 |
| partition die area, goal at RTL freeze | 1,573,000 um2 | 1,572,214 um2 | partition_route_4 |
| static IR drop, partition | 1.5% | 0.10%, fed where the top's straps cross its own | partition_route_4 |
| DRC, LVS, antenna, partition | clean | clean (main and extra rules) | partition_route_4 |
| setup, top, routed, slow | slack >= 0 | +0.612 ns (func), +15.61 ns (shift) | top_route_4 |
| hold, top, fast / typical / slow | slack >= 0 | +0.091 / +0.179 / +0.300 ns, func and shift alike | top_route_4 |
| flat setup, func, slow / typical / fast | slack >= 0 | +0.380 / +2.410 / +3.001 ns | top_route_4, make flat_timing |
| flat hold, func and shift, slow / typical / fast | no violation | +0.199 / +0.140 / +0.053 ns in both modes | top_route_4, make flat_timing |
| core_clk insertion / skew, flat | 5.1 ns / 0.6 ns | 3.10 / 0.41 ns at slow | top_route_4, make flat_timing |
| pclk insertion / skew, flat | 2.7 ns / 0.6 ns | 1.47 / 0.06 ns at slow | top_route_4, make flat_timing |
| hold buffers, top | 8% of cell area | 0.22% (1,702 um2) | top_route_4 |
| channels between partitions | 30 um | 20.16 um | top_route_4 |
| top die area, goal at RTL freeze | 7,852,000 um2 | 7,851,308 um2 | top_route_4 |
| static IR drop, top | 1.0% | 0.75%, fed only at the TopMetal2 strap ends on the west and east edges | top_route_4 |
| DRC and LVS of the top | clean | clean (the kit's main deck in sign-off) | top_route_4 |
| the kit's extra DRC rules, top's release GDS | no marker | no marker, 862 rules | top_route_4, make drc_extra |
| stricter antenna deck, both GDS | no ratio above 220 | no marker at either level | top_route_4, make antenna_strict |
| top's timing model against flat timing | at most 20 ps optimistic | at most 15 ps optimistic at slow, typical and fast; pins without a clock carry no arc | make handoff_check |
| scan chains | 1,000 flops, one domain | at most 871; shift simulation passes on all 40 chains of both levels | make scan_sim, in make signoff |
| partition size | nearest 16,000 cells | 16,265 logic cells, REPLAY_ENTRIES 24 | partition_route_4 |
| top size | 1.5 x 30,000 cells | 31,641 logic cells | top_route_4 |
| line rate | 97% or more | 100% on every port, both directions, on the RTL and the final netlists of both levels | sign-off of both runs |
| credit return | 10 core_clk cycles | 6 to the limit register, 7 to the route units' copies, on the RTL only | make credit_return |
| line and branch coverage | 90% | 99.4% of lines, 98.4% of branches at the top, no exclusion | top_route_4 |
| mutants, top | 26 of 30, 14 of 20 in control | 30 of 30 (100%), 17 of 20 (85%) in control | top_route_4 |
| mutants, partition | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 16 of 20 (80%) in control | partition_route_4 |

## State

Closed: the specification (doc/), the protocol models, the RTL of both
levels (frozen, two changes since, each for a named reason), the testbench
(twelve runs, among them scan capture, passing at both levels and on the
netlists of both levels), constraints by mode, the flow to GDS at both
levels with ECO stages at the top, early sign-off at both levels,
equivalence of the partition's placed netlist with its RTL, the scan shift
simulation, the outline at freeze, the whole sign-off of both levels, flat
timing in both modes at every corner on each corner's extraction, the
hold report with its split by cause, the stricter antenna deck, the
hand-off views with the check of the top's timing model, and the
integration notes.

Open: the items under Known weaknesses. None of them is a sign-off item,
and `signoff/pending` is empty.

## Known weaknesses

- A configuration request with a 4-DW header gets UR, as the interface
  states. The PCI Express Base Specification would treat it as malformed.
- Surviving mutants, with which both levels still meet the bars. At the top
  in control: 94 (a pulse rewritten while the domain is still in reset),
  110 (equivalent under the pop-spacing rule, by reasoning) and 112 (the
  non-posted queue never holds a message). At the partition: 0
  (`tlp_blocks` never reset, written before any read, not fully traced),
  6 (the Ack timer counting by two, 8 cycles early, which the 16-cycle
  floor can't separate), 15 (`ig_pop_type_q` never reset, read only with a
  pop, which is reset), 20 (an inverted SRAM write clock, visible only in
  timing), and in control 91 (the payload end mark's load condition
  inverted, wrong only in a cycle that places a header word), 96, 97 (extra
  duplicate replays, which the link allows) and 101 (UpdateFC spacing, a
  performance effect). 15 and 91 first survived in partition_route_4; both
  are equivalent by reasoning and showed no difference in bounded checks of
  21 and 110 cycles, with no unbounded proof (runs/mutants_partition.rst).
- A stream granted into a port just before its link goes down is cut by
  the egress writer, which takes words only inside a TLP that began while
  the port was up (design review R21). This was reasoned from the RTL; no
  bench run drops a link with a stream known to be in flight.
- The partition pads the synchronizers' first-stage D pins in shift
  (147 hold cells, 0.56% of its area), although scan_en makes that check
  void there. Flat timing takes these pins out of shift hold by a written
  exception with its proof; the partition's own flow does not.
- The flat core_clk skew at slow is 0.41 ns against 0.6 ns (0.39 ns at the
  top's own registers in sign-off).
- The kit's extra DRC rules are not part of the top's sign-off run at this
  size; they ran once on the release GDS, with no marker
  (runs/drc_extra.rst). Density was not run at the top.
- Credit return is measured on the RTL only, since its bench reads
  registers by their RTL names.
- Gate-level runs of the top simulate the partitions as RTL. The top has
  about twice the planned 15,000 cells (31,641 logic cells), under the
  1.5 times bar of 30,000.
- The top's timing models hold function mode only. Shift is timed on the
  netlist with the shift constraints (integration notes, section Timing
  models).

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
coverage at the top, the credit-return bench, and the arbiter's check
against its frozen form. `make mutants` runs the mutants, which take about
15 minutes a level and so stay outside CI.

`make signoff` rebuilds both levels from their netlists to GDS and runs
both whole sign-off runs under the release bars (`--release`), then flat
timing in both modes at every corner, the hold-buffer split by cause and
the stricter antenna deck on both GDS files. `make handoff` then writes
the views for chip integration into `build/handoff/` and
`make handoff_check` holds the top's timing model to flat timing.
`make drc_extra` runs the kit's extra DRC rules on the top's GDS.

On a clean clone of commit ba4c81f, `make signoff` (63 minutes) rebuilt
both levels to the same DEF files as the runs in the table, and both whole sign-off runs
ended SIGNOFF PASS under the release bars, with the lock passing and their
figures matching `runs/signoff.csv`. Flat timing, the hold-buffer split and
the stricter antenna deck passed after them, and `make handoff` and
`make handoff_check` then passed on that clone. CI passed on a clean clone
of the same commit with an empty HOME in about 14 minutes.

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
