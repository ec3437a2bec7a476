# Redbud-PSW

Redbud-PSW is the data link and switching core of a four-port PCI Express
Gen2 x1 switch in IHP SG13G2 at 125 MHz. Four copies of the port partition
`psw_port` (the data link layer of one port, with its ingress queues and
replay buffer in three two-port SRAMs) sit in a row under the top
`redbud_psw`, which holds the routing, the egress arbiters, the TLP and
credit crossbars and the four type-1 configuration headers.

![Placed top level](runs/redbud_psw_place.png)

Both levels are signed off: the whole sign-off runs of `psw_port` and
`redbud_psw` ended SIGNOFF PASS (28 and 30 checks passed) on commit dd3c1bb,
on the outline fixed at RTL freeze. Short excerpts of both runs are in
[runs/signoff_psw_port.txt](runs/signoff_psw_port.txt) and
[runs/signoff_redbud_psw.txt](runs/signoff_redbud_psw.txt), and their main
figures in `runs/signoff.csv`, which the sign-off command writes with
`--record`. `signoff/pending` is empty.

## RTL freeze

The RTL was frozen at commit 91414cb. From then on it changes only for a
reason from a report, a review or a failing test, named in the commit. It
has changed once since: d74e09d (Ack scheduler), for the bench's Ack delay
check, which failed in 7 of 12 runs on the frozen RTL. The outline that follows from the frozen RTL is a
partition of 1,252.80 x 1,254.96 um (1,572,214 um2) and a die of
5,078.40 x 1,546.02 um (7,851,308 um2); the plan derives both (section
Partition outline).

## Targets and results

Figures come from the runs named, on the commits named; the table of runs
is in [runs/README.rst](runs/README.rst). Sign-off figures are at its own
corners and extraction (maximum RC at slow, minimum at fast).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, partition, slow, func | slack >= 0 | +0.411 ns | partition_route_3, dd3c1bb |
| hold, partition, fast / typical / slow, func | slack >= 0 | +0.066 / +0.146 / +0.209 ns | partition_route_3, dd3c1bb |
| hold, partition, shift | slack >= 0 | +0.066 ns at fast | partition_route_3, dd3c1bb |
| pclk insertion / skew, partition | 2.7 ns / 0.6 ns | 1.27 / 0.06 ns at slow | partition_route_3, dd3c1bb |
| core_clk insertion / skew, partition | share of 5.1 ns / 0.6 ns | 0.82 / 0.06 ns at slow | partition_route_3, dd3c1bb |
| hold buffers, partition | 8% of cell area | 1.63% (6,652 um2) | partition_route_3, dd3c1bb |
| partition utilization | 52% | 51.9% | partition_route_3, dd3c1bb |
| static IR drop, partition | 1.5% | 0.10% | partition_route_3, dd3c1bb |
| DRC, LVS, antenna, partition | clean | clean (main and extra rules) | partition_route_3, dd3c1bb |
| setup, top, placed, slow | WNS no worse than -0.40 ns | +0.050 ns at global route, -0.567 ns at the placement estimate | top_place_5, 051de89 |
| setup, top, routed, slow | slack >= 0 | +0.165 ns | top_route_3, dd3c1bb |
| hold, top, fast / typical / slow, func | slack >= 0 | +0.052 / +0.122 / +0.240 ns | top_route_3, dd3c1bb |
| hold, top, shift | slack >= 0 | +0.052 ns at fast | top_route_3, dd3c1bb |
| flat timing across the hierarchy, setup / hold | slack >= 0 at slow, typical, fast | setup +0.130 / +2.403 / +2.964, hold +0.182 / +0.108 / +0.047 ns (nominal parasitics) | top_route_3, dd3c1bb |
| core_clk insertion / skew, flat | 5.1 ns / 0.6 ns | 3.06 / 0.57 ns at slow (0.35 ns before the ECO's useful skew) | top_route_3, dd3c1bb |
| pclk insertion / skew, flat | 2.7 ns / 0.6 ns | 1.40 / 0.06 ns at slow | top_route_3, dd3c1bb |
| hold buffers, top | 8% of cell area | 0.22% (1,696 um2) | top_route_3, dd3c1bb |
| channels between partitions | 30 um | 20.16 um | top_route_3, dd3c1bb |
| static IR drop, top | 1.0% | 0.19% (fed over every TopMetal2 strap, so optimistic) | top_route_3, dd3c1bb |
| DRC and LVS of the top | clean | clean (the kit's main deck; extra rules left out) | top_route_3, dd3c1bb |
| scan chains | 1,000 flops, one domain | at most 857; shift simulation passes on all 40 chains of both levels | make scan_sim, dd3c1bb |
| partition size | nearest 16,000 cells | 16,265 logic cells, REPLAY_ENTRIES 24 | partition_route_3, dd3c1bb |
| top size | 1.5 x 30,000 cells | 31,212 logic cells | top_route_3, dd3c1bb |
| line rate | 97% or more | 100% on every port, both directions, on the RTL and on the final netlists of both levels (gate-level workload runs of sign-off) | sign-off of top_route_3 and partition_route_3, dd3c1bb |
| credit return | 10 core_clk cycles | 6 to the limit register, 7 to the route units' copies, on the RTL only (the bench reads registers by their RTL names) | make credit_return, c7352dd |
| line and branch coverage | 90% | 99.3% of lines, 98.2% of branches at the top, no exclusion | sign-off of top_route_3, dd3c1bb |
| mutants, top | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | sign-off of top_route_3, dd3c1bb |
| mutants, partition | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | sign-off of partition_route_3, dd3c1bb |

## State

Closed: the specification (doc/), the protocol models, the RTL of both
levels (frozen), the testbench (twelve runs, among them scan capture, pass
at both levels and on the netlists of both levels; coverage 99% of lines),
constraints by mode, the flow to GDS at both levels with ECO stages at the
top and the project's own measuring scripts, early sign-off at both levels,
equivalence of the partition's placed netlist with its RTL, the scan shift
simulation, the outline at freeze, and the whole sign-off of both levels.

Every figure of the layouts and of sign-off in the table comes from
commit dd3c1bb unless the table names another.

## Known weaknesses

- A configuration request with a 4-DW header gets UR, as the interface now
  states. The PCI Express Base Specification would treat it as malformed.
- Surviving mutants, with which both levels still meet the bars:
  at the top in control 94 (a pulse rewritten while the domain is still in
  reset), 110 (equivalent under the pop-spacing rule, by reasoning) and 112
  (the non-posted queue never holds a message); at the partition 0
  (`tlp_blocks` never reset, written before any read, not fully traced),
  6 (the Ack timer counting by two, 8 cycles early, which the 16-cycle
  floor can't separate), 20 (an inverted SRAM write clock, visible only in
  timing), and in control 96, 97 (extra duplicate replays, which the link
  allows), 101 (UpdateFC spacing, a performance effect) and 111 (the limit
  captured a cycle later, within the credit-return budget).
- The top's ECO delays the clocks of 27 arbiter registers for setup, which
  raises the flat core_clk skew at slow to 0.57 ns against the 0.6 ns limit.
- The top's DRC ran the kit's main deck only; its extra rules and density
  were not run there. The stricter antenna deck was not run. IR drop is fed
  over every TopMetal2 strap, not from real bumps.
- Gate-level runs of the top simulate the partitions as RTL. The top has
  about twice the planned 15,000 cells (31,212 logic cells), under the
  1.5 times bar of 30,000.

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
coverage at the top, and the credit-return bench. `make mutants` runs the mutants, which take about 40
minutes and so stay outside CI.

`make signoff` rebuilds both levels from their netlists to GDS, runs the
partition's whole sign-off run, then the top's measures, flat timing, the scan
simulations and the top's whole sign-off run. On a clean clone of commit
370d7d5 it took 32 minutes and both runs ended SIGNOFF PASS, their figures
within the recorded ones (the lock check needs the locked limits beside the
checkout and was not applicable there).

Other targets: `make synth LEVEL=psw_port` (or `redbud_psw`), `make place`
and `make layout` (the partition to placement, and to GDS and its views),
`make measure` (the partition's own measurements), `make top_global_route`,
`make equiv`, `make check_floorplan`, and `make model` (the Murphi models,
outside CI).

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking and
  the derivation of sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, protocol and registers of
  both levels
- [doc/design_review.rst](doc/design_review.rst): the review table
- [model/README.rst](model/README.rst): the protocol models
