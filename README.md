# Redbud-PSW

Redbud-PSW is the data link and switching core of a four-port PCI Express
Gen2 x1 switch in IHP SG13G2 at 125 MHz. Four copies of the port partition
`psw_port` (the data link layer of one port, with its ingress queues and
replay buffer in three two-port SRAMs) sit in a row under the top
`redbud_psw`, which holds the routing, the egress arbiters, the TLP and
credit crossbars and the four type-1 configuration headers.

![Routed top level of release 2.1](runs/redbud_psw_route.png)

## Releases

Release 2.1 is commit 389d124. It closes the top's credit status paths in
the RTL instead of by useful skew, and closes release 2.0's open DRC marker
and its untested mutants where it could. On a clean clone of that commit,
`make signoff` rebuilt both levels from their RTL and both whole sign-off
runs ended SIGNOFF PASS under the release bars (30 checks for the
partition, 31 for the top), with the lock passing, the record
matching `runs/signoff.csv` and the power and setup goals met. Flat timing
in both modes at every corner, the hold-buffer split and the stricter
antenna deck passed after them, and `make handoff` wrote the views, whose
model check passed in both modes at every corner. The clean clone rebuilt
both levels to the same DEF files as the runs that wrote the record. The
commits after 389d124 change only documents, run records and CI's list of
checks.

Excerpts of both release runs are in
[runs/signoff_psw_port.txt](runs/signoff_psw_port.txt) and
[runs/signoff_redbud_psw.txt](runs/signoff_redbud_psw.txt), and the main
figures in `runs/signoff.csv`, which the sign-off command writes with
`--record`. Release 1.1's ECO run stays in
[runs/signoff_redbud_psw_eco1.txt](runs/signoff_redbud_psw_eco1.txt).

What 2.1 changes:

- The credit crossbar registers each arbiter's status in the arbiter's own
  slice (`u_credit_xbar.g_source[N].sent_q`) before the route units copy
  it, so the status logic ends next to where it is formed and the band is
  crossed from register to register. In release 2.0 the worst path of the
  top ran from port 0's commit register through 6.27 ns of status logic
  and 2.4 mm of wire into route unit 3's copy (+0.169 ns in flat timing).
  The copies are one cycle older, and credit return to them is 8 core_clk
  cycles instead of 7. The plan (section Credit status timing) reads the
  old path part by part, budgets the new one both ways along the band and
  shows why grants, ordering, reservations and progress hold with the
  older status. Its review added R48 to R53. `make credit_cosim` shows the
  copies exactly one cycle behind release 2.0's on random inputs, with
  every other RTL file unchanged.
- No register's clock is moved on purpose. The flow's lists of useful-skew
  and early-clock registers and the code that used them are gone, and both
  levels' trees are the tree builder's and the tap evening's alone. The
  arbiters' own pick and fit paths now bind. The second setup repair on the
  global routes stays, now toward 0.75 ns for them, and the ECO on the
  routed database repairs setup toward 0.45 ns on the extracted wires
  (`runs/credit_status.rst` gives each attempt).
- A setup goal of 0.4 ns at slow (5% of the period) stands in both sign-off
  configurations.
- Both levels route minimum-area patches for 0.21 um2 (0.2 on Metal4), the
  kit's 0.144 and one via enclosure, so no patch needs its vias to meet the
  rule. Release 2.0's M3.d marker came from the layout that the sign-off
  command hands to the extra rules' deck for a top with black-box
  partitions, which keeps only part of each copy's shapes
  (`runs/drc_extra.rst`, section Release 2.1, and
  `tests/cases/drc_min_area_patch.py`, the smallest case).
- A corner-case bench beside the locked one (`tb/redbud_psw_cases_tb.sv`,
  `make cases_bench` in CI, `make cases_mutants`) checks at the pins a
  link lost with a stream in flight (R21), malformed requests discarded
  while their destination has no credits or the completer is busy (R25),
  and the behaviour that mutants 97 (partition), 11 and 110 (top) showed
  untested. Mutants 15 and 94 are proved equal (`runs/mutants_partition.rst`,
  section Release 2.1).
- The partition's hold repair on the global routes keeps 0.13 ns, since
  routing with the wider patches took up to 60 ps more from its SRAM data
  pins. The top's shift ECO mends any driver within 5% of its load limit.
- The interface states how a route unit sees another port's DL_Up change
  (section Routing) and when a port's pclk domain leaves reset (section
  Resets).

What 2.1 keeps: the ports, registers and interface of release 2.0, the
locked testbench, whose files under `tb/` are unchanged, the workload run, the outline, the
clock gates, the scan architecture and the flow's structure.

Releases 1.0, 1.1 and 2.0 are built from their own commits, ba4c81f,
6fe9b01 and bab7406, with `make signoff` there. The lock that stands beside
such a checkout holds the bench of release 1.1, which 2.0 and 2.1 keep.
Those builds were not repeated for release 2.1; nothing that they read
has changed.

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
Release 2.1's one RTL change is the credit crossbar's register beside each
arbiter (8686e36). Its reason is the flat timing report of top_route_5 and
the credit status record (`runs/credit_status.rst`).

## Targets and results

Release 2.1's figures come from the runs partition_route_9 and top_route_9
(both on commit 389d124, whose `make signoff` on a clean clone rebuilt them
to the same DEF files and passed both runs under the release bars).
Release 2.0's come from partition_route_6 and top_route_5 (commit bab7406).
The table of runs is in [runs/README.rst](runs/README.rst). Sign-off
figures are at its own corners and extraction (maximum RC at slow, minimum
at fast). Flat timing reads each level's sign-off netlist and that
corner's sign-off extraction.

| target | limit | release 2.1 | run | release 2.0 |
|---|---|---|---|---|
| setup, partition, slow | at least +0.4 ns (goal) | +0.673 ns (func), +17.39 ns (shift) | partition_route_9 | +0.693 ns, +19.23 ns |
| hold, partition, fast / typical / slow | at fast at least +0.05 ns | +0.085 / +0.204 / +0.299 ns (func); shift +0.085 / +0.204 / +0.342 ns | partition_route_9 | +0.071 / +0.127 / +0.224 ns |
| hold buffers, partition | 8% of cell area | 1.67% (6,497 um2) | partition_route_9 | 1.22% (4,712 um2) |
| pclk insertion / skew, partition | 2.7 ns / 0.6 ns | 1.573 / 0.146 ns at slow | partition_route_9, make measure | 1.578 / 0.156 ns |
| core_clk insertion / skew, partition | share of 5.1 ns / 0.6 ns | 1.088 / 0.127 ns at slow | partition_route_9, make measure | 1.085 / 0.124 ns |
| partition utilization | 52% | 51.9% | partition_route_9 | 51.8% |
| partition die area, goal at RTL freeze | 1,573,000 um2 | 1,533,037 um2 | partition_route_9 | 1,533,037 um2 |
| static IR drop, partition | 1.5% | 0.07% | partition_route_9 | 0.07% |
| power, partition, workload | 25.8 mW | 24.21 mW | partition_route_9 | 24.19 mW |
| DRC, LVS, antenna, partition | clean | clean (the kit's main deck in sign-off) | partition_route_9 | clean |
| setup, top, slow | at least +0.4 ns (goal) | +0.652 ns (func), +15.06 ns (shift), no useful skew | top_route_9 | +0.425 ns with useful skew, +16.30 ns |
| hold, top, fast / typical / slow | at fast at least +0.05 ns | +0.104 / +0.191 / +0.299 ns (func); shift +0.104 / +0.191 / +0.322 ns | top_route_9 | +0.067 / +0.145 / +0.264 ns |
| flat setup, func, slow / typical / fast | at least +0.4 ns at slow | +0.428 / +2.153 / +2.813 ns | top_route_9, make flat_timing | +0.169 / +2.166 / +2.820 ns |
| flat hold, func and shift, slow / typical / fast | at fast at least +0.05 ns | +0.287 / +0.163 / +0.066 ns in both modes | top_route_9, make flat_timing | +0.214 / +0.118 / +0.054 ns |
| core_clk insertion / skew, flat | 5.1 ns / 0.6 ns | 3.47 / 0.27 ns at slow, no register moved on purpose | top_route_9, make flat_timing | 3.70 / 0.47 ns |
| pclk insertion / skew, flat | 2.7 ns / 0.6 ns | 1.75 / 0.16 ns at slow | top_route_9, make flat_timing | 1.77 / 0.19 ns |
| clock gates, setup and hold | every mode and corner | met: each gate's enable checks are among the setup and hold checks of sign-off at both levels and of flat timing, which all pass | both runs | met |
| hold buffers, top | 8% of cell area | 0.80% (6,049 um2) | top_route_9 | 0.57% (4,275 um2) |
| power, top, workload | 144.6 mW | 137.60 mW | top_route_9 | 137.27 mW |
| channels between partitions | 30 um | 20.16 um | top_route_9 | 20.16 um |
| top die area, goal at RTL freeze | 7,852,000 um2 | 7,617,737 um2 | top_route_9 | 7,617,737 um2 |
| static IR drop, top | 1.0% | 0.59%, fed at the TopMetal2 strap ends | top_route_9 | 0.59% |
| DRC and LVS of the top | clean | clean (the kit's main deck in sign-off) | top_route_9 | clean |
| the kit's extra DRC rules, top GDS | no marker | no marker in the raw report of any part (862 rules, none counted) | top_route_9, make drc_extra | none counted, one M3.d marker uncounted |
| stricter antenna deck, both GDS | no ratio above 220 | no marker at either level | top_route_9, make antenna_strict | no marker |
| timing models against flat timing | at most 20 ps optimistic | within the limit in both modes at every corner, at the top and for the partition (at most 5 ps optimistic) | top_route_9, make handoff_check | within, both levels |
| scan chains | 1,000 flops, one domain | at most 885; shift simulation passes on all 40 chains of the top and 8 of the partition | make scan_sim | at most 871 |
| partition size | about 16,000 cells | 13,060 logic cells | partition_route_9 | 13,063 |
| top size | 1.5 x 30,000 cells | 26,256 logic cells | top_route_9 | 26,277 |
| line rate | 97% or more | 100% on every port, both directions, on the RTL and the final netlists of both levels | both runs | 100% |
| credit return | 10 core_clk cycles | 6 to the limit register, 8 to the route units' copies, on the RTL only | make credit_return | 6 / 7 |
| line and branch coverage | 90% | 99.5% of lines, 99.0% of branches at the top, no exclusion | top_route_9 | 99.5% / 99.0% |
| mutants, top | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 by the locked bench; 30 of 30, 19 of 20 with the corner-case bench | top_route_9, make cases_mutants | 29 of 30, 18 of 20 |
| mutants, partition | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 by the locked bench; 28 of 30, 19 of 20 with the corner-case bench | partition_route_9, make cases_mutants | 27 of 30, 18 of 20 |
| gated netlists equal to the RTL | proved | sign-off's equivalence check at both levels, and the partition's own (`make equiv`) | both runs, CI | the same |

## State

Closed: the specification (doc/), the protocol models, the RTL of both
levels with their clock gates and the registered credit status, the locked
testbench passing at both levels on the RTL and on the netlists, the
corner-case bench, the co-simulations of the gated modules and of the
credit crossbar, the index assertions, constraints by mode, the flow to
GDS at both levels without useful skew, early sign-off, equivalence of the
partition's placed netlist with its RTL, the scan shift simulation, the
four-state reset run, the whole sign-off of both levels, flat timing in
both modes at every corner, the hold report with its split by cause, the
stricter antenna deck, the kit's extra DRC rules on the top's GDS, the
hand-off views with the check of both levels' timing models in both modes,
and the integration notes.

Open: the items under Known weaknesses. None of them is a sign-off item,
and `signoff/pending` is empty.

## Known weaknesses

- Sign-off times the standard cells with the Liberty of the layout
  platform (revision 0.1.3), while the kit installed beside it carries
  revision 0.1.4, which is 2 to 5% slower per cell. The project's flow and
  flat timing read the kit's. Sign-off met setup at the top with 0.65 ns
  to spare and flat timing with 0.43 ns.
- The worst setup paths of the top are now inside the egress arbiters:
  the round-robin pick with its reservations into `turn_q` and `hold_q`,
  and each offer's fit check into `fits_q`, about 7 ns of logic in one
  slice. They meet the 0.4 ns goal in flat timing by 0.03 ns, through a
  second setup repair on the global routes and the setup repair of the ECO
  on the routed database (`runs/credit_status.rst`).
- The layout that the sign-off command hands to the kit's extra DRC rules
  for the top keeps only part of each black-box partition's shapes, a
  different part in each copy. Release 2.0's uncounted M3.d marker in
  `u_port1` was a Metal3 patch whose two vias that layout had dropped
  (`runs/drc_extra.rst`, section Release 2.1;
  `tests/cases/drc_min_area_patch.py` writes the smallest case). The
  command does not count markers inside a black box, so nothing fails, and
  no pending row is kept for it. Both levels' patches now meet the rule
  without their vias, except 37 Metal2 pieces in 22 polygons of the
  partition that lean on a via's enclosure. Density was not run.
- Three partition mutants survive with an argument and no test or complete
  proof: 17 and 21 invert a clock edge, which a zero-delay bench can't see,
  and 93 keeps a credit capture's gate open in cycles where its entry can't
  change (`runs/mutants_partition.rst`, section Release 2.1). The release
  runs count the locked bench only, so they report the survivors that the
  corner-case bench catches too.
- With 40 cycles of link latency outside the block each way, a stream of
  256-byte completions alone into one port would run at about 90% of line
  rate, and posted writes alone at about 98%, since the partner starts a
  TLP only when all its data credits are free (design review R48). The
  workload mixes the two and its partners answer sooner, so no run shows
  it. The integration notes give the latency that keeps line rate.
- A route unit offers an eligible head that fits before one that doesn't,
  so a large completion that never fits when the choice is made can wait
  as long as the same port's posted writes keep fitting and another port's
  small completions take the returned credits (design review R49). No
  bench run covers it, and release 2.1 does not change it.
- In shift, the 144 PIPE transmit outputs need a delay cell each ahead of
  their port buffers to meet the tester's hold.
- Release 2.0 keeps the SRAMs' speculative reads, about 1% of their
  accesses, and release 2.1 keeps them too.
- Some banks keep a free-running clock: the synchronizers, banks that load
  in nearly every cycle, banks of fewer than four bits, and at the top the
  route units' offer registers, the egress arbiters' counts and the credit
  crossbar (plan, section Clock gating).
- The co-simulations run in two states with `scan_en` low on random inputs
  that are not legal traffic, with the modules' own assertions off. The
  four-state netlist runs cover reset and scan shift.
- Release 1.1 treats only configuration requests with a 4-DW header as
  malformed (interface, section Malformed configuration requests). An I/O
  request or a completion with a 4-DW header, a message with a 3-DW header
  and a reserved type keep release 1.0's outcome.
- The index assertions bind into RTL modules, so they run in their own RTL
  runs of the bench (`make index_check`, in CI) and not on the netlists.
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
its frozen form, the index assertions and the five runs of the corner-case
bench. `make mutants` runs the mutants, which take about 15 minutes a
level and so stay outside CI, and `make cases_mutants` draws both levels'
mutants again with the corner-case bench as an extra bench.

`make signoff` rebuilds both levels from their netlists to GDS and runs
both whole sign-off runs under the release bars (`--release`), with the
scan simulations and the four-state reset run on the top's netlist between
them, and then flat timing in both modes at every corner, the hold-buffer
split by cause and the stricter antenna deck. `make handoff` then writes
the views for chip integration into `build/handoff/`, and `make
handoff_check` holds the top's and the partition's timing models to flat
timing in both modes. `make drc_extra` runs the kit's extra DRC rules on
the top's GDS.

On a clean clone of 389d124, `make signoff` took 78 minutes, beside the
extra DRC rules and another run on the same machine, and rebuilt both
levels to the same DEF files as the runs in the table; `make handoff
handoff_check` took 3 minutes more. CI passed on a clean clone of the same
commit with an empty HOME in about 20 minutes.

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
| `make credit_cosim` | the credit crossbar against its release 2.0 form, copies one cycle later |
| `make cases_bench`, `make cases_mutants` | the corner-case bench, and both levels' mutants with it |
| `make index_check` | the index assertions in every partition, on the RTL runs of the bench |
| `make handoff`, `make handoff_check` | the views, and both levels' timing models against flat timing |
| `make scan_sim`, `make reset_x_sim` | scan shift through every chain, and the four-state reset run |
| `make equiv`, `make check_floorplan`, `make credit_return` | checks that CI runs |
| `make model` | the Murphi models, outside CI |

Each check of the project's own has a `_bad` target that shows it failing
on a bad input. `make cosim` and `make credit_cosim` take the released
modules from this repository's history (commits e150a50 and bab7406), so
they need a full clone, and they stay outside CI with `make gating_duty`.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking, the
  clock gating, the credit status timing and the derivation of sizes and
  budgets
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
- [runs/credit_status.rst](runs/credit_status.rst): the credit status
  paths before and after release 2.1, with each attempt
