# Redbud-PSW

Redbud-PSW is the data link and switching core of a four-port PCI Express
Gen2 x1 switch in IHP SG13G2 at 125 MHz. Four copies of the port partition
`psw_port` (the data link layer of one port, with its ingress queues and
replay buffer in three two-port SRAMs) sit in a row under the top
`redbud_psw`, which holds the routing, the egress arbiters, the TLP and
credit crossbars and the four type-1 configuration headers.

![Routed top level of release 2.0](runs/redbud_psw_route.png)

## Releases

Release 2.0 is commit bab7406. It gates the clocks of both levels for
power and keeps release 1.1's function. On a clean clone of that commit,
`make signoff` rebuilt both levels from their RTL and both whole sign-off
runs ended SIGNOFF PASS under the release bars (30 checks for the
partition, 31 for the top), with the lock passing, the record matching
`runs/signoff.csv` and both power goals met. Flat timing in both modes at every corner, the hold-buffer split and
the stricter antenna deck passed after them, and `make handoff` wrote the
views, whose model check passed in both modes at every corner, for the top
and for the partition. The commits after bab7406 change only documents and
run records.

Excerpts of both release runs are in
[runs/signoff_psw_port.txt](runs/signoff_psw_port.txt) and
[runs/signoff_redbud_psw.txt](runs/signoff_redbud_psw.txt), and the main
figures in `runs/signoff.csv`, which the sign-off command writes with
`--record`. Release 1.1's ECO run stays in
[runs/signoff_redbud_psw_eco1.txt](runs/signoff_redbud_psw_eco1.txt).

What 2.0 changes:

- Clock gates in the RTL of both levels, each a `psw_clock_gate` (the
  kit's latch-based gate with a test enable, and a model for simulation):
  103 in each partition on 1,712 register bits and 110 at the top on 2,780
  (107 in the synthesized top, which drops the own-port window gates of
  route units 1 to 3).
  The plan (section Clock gating) measured every bank's enable duty on the
  workload run and chooses which banks get a gate and why the others keep a
  free-running clock. In scan shift `scan_en` opens every gate. Register
  names are unchanged.
- Power on the unchanged workload falls by 32.6% in the partition (35.90
  to 24.19 mW) and by 31.8% at the top (201.31 to 137.27 mW). The power
  record (`runs/power.rst`) gives power by class before and after, the
  gated bits and the enable duties.
- The SRAMs' read and write enables are high only in cycles that access
  them, as the plan measured them on release 1.1's RTL, so they did not
  change. The speculative reads, about 1% of the accesses, are kept (plan,
  section SRAM enables).
- The top's clock tree takes a copy of each gate for every leaf cluster of
  eight of its registers and evens out its taps. Port 0's credit status
  paths to the far route units close through three stages of useful skew,
  an earlier clock at port 0's commit registers and a second setup repair
  on the global routes (`runs/top_route.rst`, section Release 2.0: the
  gated top).
- The partition's own shift constraints take its synchronizers'
  first-stage `D` pins out of hold, with the proof that flat timing uses,
  so the 147 shift-only hold pads of release 1.1 are gone.
- The outline was derived again for 52% utilization: a partition of
  1,236.48 x 1,239.84 um and a die of 5,013.12 x 1,519.56 um. Pins, grid,
  supply feed and IR drop follow from it (plan, section Clock gating).
- The partition's own timing views are now held to its netlist in both
  modes by the model check (`make handoff_check`), and release 1.1's
  23 ps error at `scan_out[1]` is gone.
- `make cosim` runs every gated module beside its release 1.1 form on
  random inputs and compares every output and register after each clock
  edge (no mismatch in 1,000,000 cycles at each of three seeds).

What 2.0 keeps: the function, ports, registers and interface of release
1.1, the locked testbench (release 1.1's bench, which `tb/` equals), the
workload run and its place in `designs/`, the scan architecture (40 chains
at the top, 8 in each partition), the floorplan's structure and the flow.

Releases 1.0 and 1.1 are built from their own commits, ba4c81f and 6fe9b01,
with `make signoff` there. The lock that stands beside such a checkout now
holds release 2.0's bench, so there the lock check reports `tb/` as changed.
The rest of the runs are as those releases' READMEs describe.

## RTL changes since freeze

The RTL was frozen at commit 91414cb. It changed twice before release 1.0:
d74e09d (Ack scheduler), for the bench's Ack delay check, and b564b3d
(egress arbiter), because the top met setup only through useful skew on
the arbiter's consumed-count registers. Release 1.1's change stood in a
patch, and release 2.0 starts from it (e150a50). Release 2.0's RTL changes
are the clock gate wrapper (7cbe1e8) and the gates in the partition
(20f1619) and at the top (51c1a63). Each names its reason: the
requirements put clock gates behind wrappers in the RTL, and sign-off's
power on the workload showed that the clock tree and the flops' clock pins
drew 84% of the partition's power.

## Targets and results

Release 2.0's figures come from the runs partition_route_6 (its layout
unchanged since commit c959c13) and top_route_5 (commit eabbd41), which
`make signoff` on a clean clone of bab7406 rebuilt to the same figures.
Release 1.1's come from partition_route_4 (commit ba4c81f) and
eco1_route_1 (commit 34efcfb). The table of runs is in
[runs/README.rst](runs/README.rst). Sign-off figures are at its own
corners and extraction (maximum RC at slow, minimum at fast). Flat timing
reads each level's sign-off netlist and that corner's sign-off extraction.

| target | limit | release 2.0 | run | release 1.1 |
|---|---|---|---|---|
| power, partition, workload | 25.8 mW (the plan's estimate and 5%), under 26.9 mW | 24.19 mW | partition_route_6 | 35.90 mW |
| power, top, workload | 144.6 mW (the plan's estimate and 5%), under 151.0 mW | 137.27 mW | top_route_5 | 201.31 mW |
| setup, partition, slow | slack >= 0 | +0.693 ns (func), +19.23 ns (shift) | partition_route_6 | +0.411 ns, +15.67 ns |
| hold, partition, fast / typical / slow | at fast at least +0.05 ns | +0.071 / +0.127 / +0.224 ns, func and shift alike | partition_route_6 | +0.066 / +0.146 / +0.209 ns |
| pclk insertion / skew, partition | 2.7 ns / 0.6 ns | 1.578 / 0.156 ns at slow | partition_route_6, make measure | 1.316 / 0.057 ns |
| core_clk insertion / skew, partition | share of 5.1 ns / 0.6 ns | 1.085 / 0.124 ns at slow | partition_route_6, make measure | 0.843 / 0.048 ns |
| hold buffers, partition | 8% of cell area | 1.22% (4,712 um2) | partition_route_6 | 1.63% (6,652 um2) |
| partition utilization | 52% | 51.8% | partition_route_6 | 51.9% |
| partition die area, goal at RTL freeze | 1,573,000 um2 | 1,533,037 um2 | partition_route_6 | 1,572,214 um2 |
| static IR drop, partition | 1.5% | 0.07% | partition_route_6 | 0.10% |
| DRC, LVS, antenna, partition | clean | clean (the kit's main deck in sign-off, and all 862 rules with the extra ones in a drc run of its own) | partition_route_6 | clean (main and extra rules) |
| setup, top, slow | slack >= 0 | +0.425 ns (func), +16.30 ns (shift) | top_route_5 | +0.561 ns, +15.46 ns |
| hold, top, fast / typical / slow | at fast at least +0.05 ns | +0.067 / +0.145 / +0.264 ns, func and shift alike | top_route_5 | +0.093 / +0.170 / +0.285 ns |
| flat setup, func, slow / typical / fast | slack >= 0 | +0.169 / +2.166 / +2.820 ns | top_route_5, make flat_timing | +0.380 / +2.410 / +3.001 ns |
| flat hold, func and shift, slow / typical / fast | at fast at least +0.05 ns | +0.214 / +0.118 / +0.054 ns in both modes | top_route_5, make flat_timing | +0.199 / +0.140 / +0.053 ns |
| core_clk insertion / skew, flat | 5.1 ns / 0.6 ns | 3.70 / 0.47 ns at slow | top_route_5, make flat_timing | 3.13 / 0.43 ns |
| pclk insertion / skew, flat | 2.7 ns / 0.6 ns | 1.77 / 0.19 ns at slow | top_route_5, make flat_timing | 1.47 / 0.06 ns |
| clock gates, setup and hold | every mode and corner | met: each gate's enable setup and hold (the cell's own Liberty checks) are among the setup and hold checks of sign-off at both levels and of flat timing, which all pass | both runs | no gates |
| hold buffers, top | 8% of cell area | 0.57% (4,275 um2) | top_route_5 | 0.22% (1,718 um2) |
| channels between partitions | 30 um | 20.16 um | top_route_5 | 20.16 um |
| top die area, goal at RTL freeze | 7,852,000 um2 | 7,617,737 um2 | top_route_5 | 7,851,308 um2 |
| static IR drop, top | 1.0% | 0.59%, fed at the TopMetal2 strap ends | top_route_5 | 0.75% |
| DRC and LVS of the top | clean | clean (the kit's main deck in sign-off) | top_route_5 | clean |
| the kit's extra DRC rules, top GDS | no marker | none counted (862 rules); one M3.d marker inside `u_port1` left to the partition, whose own GDS has none | top_route_5, make drc_extra | no marker |
| stricter antenna deck, both GDS | no ratio above 220 | no marker at either level | top_route_5, make antenna_strict | no marker |
| timing models against flat timing | at most 20 ps optimistic | within the limit in both modes at every corner, at the top and for the partition | top_route_5, make handoff_check | top within; partition's shift model 23 ps early at scan_out[1] |
| scan chains | 1,000 flops, one domain | at most 871; shift simulation passes on all 40 chains of the top and 8 of the partition | make scan_sim | at most 871 |
| partition size | about 16,000 cells | 13,063 logic cells | partition_route_6 | 16,265 |
| top size | 1.5 x 30,000 cells | 26,277 logic cells | top_route_5 | 31,894 |
| line rate | 97% or more | 100% on every port, both directions, on the RTL and the final netlists of both levels | both runs | 100% |
| credit return | 10 core_clk cycles | 6 to the limit register, 7 to the route units' copies, on the RTL only | make credit_return | 6 / 7 |
| line and branch coverage | 90% | 99.5% of lines, 99.0% of branches at the top, no exclusion | top_route_5 | 99.4% / 98.4% |
| mutants, top | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 18 of 20 (90%) in control | top_route_5 | 30 of 30, 18 of 20 |
| mutants, partition | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 18 of 20 (90%) in control | partition_route_6 | 28 of 30, 19 of 20 |
| gated netlists equal to the RTL | proved | sign-off's equivalence check at both levels, and the partition's own (`make equiv`) | both runs, CI | ungated |

## State

Closed: the specification (doc/), the protocol models, the RTL of both
levels with their clock gates, the locked testbench passing at both levels
on the RTL and on the netlists, the co-simulation of the gated modules, the
index assertions, constraints by mode, the flow to GDS at both levels,
early sign-off, equivalence of the partition's placed netlist with its RTL,
the scan shift simulation, the four-state reset run, the whole sign-off of
both levels, flat timing in both modes at every corner, the hold report
with its split by cause, the stricter antenna deck, the kit's extra DRC
rules on the top's GDS, the hand-off views with the check of both levels'
timing models in both modes, and the integration notes.

Open: the items under Known weaknesses. None of them is a sign-off item,
and `signoff/pending` is empty.

## Known weaknesses

- Sign-off times the standard cells with the Liberty of the layout
  platform (revision 0.1.3), while the kit installed beside it carries
  revision 0.1.4, which is 2 to 5% slower per cell. The project's flow and
  flat timing read the kit's. Sign-off met setup at the top with 0.43 ns
  to spare and flat timing with 0.17 ns, on the same path.
- The top's credit status paths from port 0's arbiter to the route units
  of ports 2 and 3 carry about 7.5 ns of logic and wire. They close only
  with useful skew and an earlier commit clock, and their timing moved by
  up to 0.2 ns between builds that differed in a few cells
  (`runs/top_route.rst`, section Release 2.0: the gated top).
- In shift, the 144 PIPE transmit outputs need a delay cell each ahead of
  their port buffers to meet the tester's hold (153 cells with the scan
  outputs' pads, 2,498 um2).
- Surviving mutants, with which every level still meets the bars
  (`runs/mutants_partition.rst`, section Release 2.0). At the top: 11 (a
  bit of port 3's replay table end stuck at 1), 94 (`tlp_accept` never
  reset) and 110 (the reset synchronizer's scan bypass stuck on, for one
  synchronizer). In the partition: 15 (`ig_pop_type_q` never reset), 17
  and 21 (a clock inverted, seen only by timing), 93 and 97 (a gate opened
  in cycles where it should stay closed). No new bench file was written for
  them in this release.
- Release 2.0 keeps the SRAMs' speculative reads, about 1% of their
  accesses.
- Some banks keep a free-running clock: the synchronizers, banks that load
  in nearly every cycle, banks of fewer than four bits, and at the top the
  route units' offer registers and the egress arbiters' counts (plan,
  section Clock gating).
- The co-simulation runs in two states with `scan_en` low on random
  inputs that are not legal traffic, with the modules' own assertions off.
  The four-state netlist runs cover reset and scan shift.
- Release 1.1 treats only configuration requests with a 4-DW header as
  malformed (interface, section Malformed configuration requests). An I/O
  request or a completion with a 4-DW header, a message with a 3-DW header
  and a reserved type keep release 1.0's outcome.
- No bench case discards a malformed request while its port's destination
  has no credits or the completer is busy (design review R25).
- The index assertions bind into RTL modules, so they run in their own RTL
  runs of the bench (`make index_check`, in CI) and not on the netlists.
- A stream granted into a port just before its link goes down is cut by
  the egress writer (design review R21). This was reasoned from the RTL;
  no bench run drops a link with a stream known to be in flight.
- The kit's extra DRC rules are not part of either level's sign-off run at
  this size. They ran once on the top's GDS, where the partitions are black
  boxes, and once on the partition's GDS, by hand with `signoff run
  signoff/psw_port.toml --only drc`. In the top's run one M3.d marker (a
  0.104 um2 Metal3 patch at the via stack under `u_port1`'s output pin
  `ig_head_dw0[29]`) stands in the raw report, uncounted, seen without the
  Metal3 of its two vias and in one of the four identical copies only. The
  partition's own run of all 862 rules has no marker. We did not find the
  cause (`runs/drc_extra.rst`, section Release 2.0). Density was not run.
- Credit return is measured on the RTL only, since its bench reads
  registers by their RTL names.
- Gate-level runs of the top simulate the partitions as RTL.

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
its frozen form and the index assertions. `make mutants` runs the mutants,
which take about 15 minutes a level and so stay outside CI.

`make signoff` rebuilds both levels from their netlists to GDS and runs
both whole sign-off runs under the release bars (`--release`), with the
scan simulations and the four-state reset run on the top's netlist between
them, and then flat timing in both modes at every corner, the hold-buffer
split by cause and the stricter antenna deck. `make handoff` then writes
the views for chip integration into `build/handoff/`, and `make
handoff_check` holds the top's and the partition's timing models to flat
timing in both modes. `make drc_extra` runs the kit's extra DRC rules on
the top's GDS.

On a clean clone of bab7406, `make signoff` took 64 minutes and rebuilt
both levels to the same DEF files as the runs in the table, and `make
handoff handoff_check` took 2 minutes more. CI passed on a clean clone of
the same commit with an empty HOME in about 16 minutes.

| target | what it does |
|---|---|
| `make synth LEVEL=psw_port` (or `redbud_psw`) | synthesis of one level |
| `make place`, `make layout` | the partition to placement, and to GDS with its views |
| `make top_gds` | the top to GDS on the partition's views |
| `make measure`, `make top_measure` | utilization, clock trees, clock gates, hold buffers and channels |
| `make flat_timing` | flat timing, both modes, slow, typical and fast |
| `make hold_causes` | hold-buffer area by cause at both levels |
| `make antenna_strict` | the stricter antenna deck on both GDS files |
| `make drc_extra` | the kit's extra DRC rules on the top's GDS |
| `make gating_duty` | register banks, gates and enable duties from an RTL run of the workload |
| `make cosim` | the gated modules against their release 1.1 form |
| `make arbiter_check` | the egress arbiter against its frozen form |
| `make index_check` | the index assertions in every partition, on the RTL runs of the bench |
| `make handoff`, `make handoff_check` | the views, and both levels' timing models against flat timing |
| `make scan_sim`, `make reset_x_sim` | scan shift through every chain, and the four-state reset run |
| `make equiv`, `make check_floorplan`, `make credit_return` | checks that CI runs |
| `make model` | the Murphi models, outside CI |

Each check of the project's own has a `_bad` target that shows it failing
on a bad input. `make cosim` takes the release 1.1 modules from this
repository's history (commit e150a50), so it needs a full clone, and it
stays outside CI with `make gating_duty`.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking, the
  clock gating and the derivation of sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, protocol and registers of
  both levels
- [doc/integration.rst](doc/integration.rst): integration notes for the
  chip team
- [doc/hold_report.rst](doc/hold_report.rst): the hold report of the
  hand-over
- [doc/design_review.rst](doc/design_review.rst): the review table
- [model/README.rst](model/README.rst): the protocol models
- [runs/power.rst](runs/power.rst): power by class before and after the
  clock gates
