# Redbud-PSW

Redbud-PSW is the data link and switching core of a four-port PCI Express
Gen2 x1 switch in IHP SG13G2 at 125 MHz. Four copies of the port partition
`psw_port` (the data link layer of one port, with its ingress queues and
replay buffer in three two-port SRAMs) sit in a row under the top
`redbud_psw`, which holds the routing, the egress arbiters, the TLP and
credit crossbars and the four type-1 configuration headers.

![Placed top level](runs/redbud_psw_place.png)

The design is not signed off. Both levels have reached GDS and a sign-off
run: the partition's ended SIGNOFF OPEN, and the top's was stopped in the
kit's DRC deck with every other check passed or listed in
`signoff/pending`.

## Targets and results

Figures come from the runs named, on the commits named; the table of runs
is in [runs/README.rst](runs/README.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, partition, slow, func | slack >= 0 | +0.629 ns, routed and extracted | partition_route_1, f02bc60 |
| hold, partition, fast / typical / slow, func | slack >= 0 | +0.061 / +0.151 / +0.224 ns | partition_route_1, f02bc60 |
| hold, partition, shift | slack >= 0 | passes at every corner after the shift output budget was derived | sign-off --only sdc,slack, f9eee38 |
| pclk insertion / skew, partition | 2.7 ns / 0.6 ns | 1.34 / 0.10 ns | partition_route_1, f02bc60 |
| core_clk insertion / skew, partition | share of 5.1 ns / 0.6 ns | 0.82 / 0.04 ns | partition_route_1, f02bc60 |
| hold buffers, partition | 8% of cell area | 1.58% (6,448 um2) | partition_route_1, f02bc60 |
| partition utilization | 52% | 50.7% | partition_route_1, f02bc60 |
| static IR drop, partition | 1.5% | 0.08% | partition_route_1, f02bc60 |
| DRC, LVS, antenna, partition | clean | clean | partition_route_1, f02bc60 |
| setup, top, placed, slow | WNS no worse than -0.40 ns | +0.050 ns at global route, -0.567 ns at the placement estimate | top_place_5, 051de89 |
| setup, top, routed, slow | slack >= 0 | +0.478 ns at sign-off's maximum RC | top_route_1, 0b0f456 |
| hold, top, fast / typical / slow, func | slack >= 0 | +0.082 / +0.169 / +0.320 ns | top_route_1, 0b0f456 |
| flat timing across the hierarchy, setup / hold | slack >= 0 at slow, typical, fast | setup +0.622 / +2.595 / +3.072, hold +0.177 / +0.137 / +0.074 ns (nominal parasitics) | top_route_1, 0b0f456 |
| core_clk insertion / skew, flat | 5.1 ns / 0.6 ns | 2.83 / 0.34 ns at slow | top_route_1, 0b0f456 |
| pclk insertion / skew, flat | 2.7 ns / 0.6 ns | 1.47 / 0.10 ns at slow | top_route_1, 0b0f456 |
| hold buffers, top | 8% of cell area | 0.09% (706 um2) | top_route_1, 0b0f456 |
| channels between partitions | 30 um | 20.16 um | top_route_1, 0b0f456 |
| static IR drop, top | 1.0% | 0.14% VDD, 0.11% VSS (fed over every TopMetal2 strap, so optimistic) | top_route_1, 0b0f456 |
| hold, top, shift | slack >= 0 | -2.04 ns on the PIPE transmit outputs (open) | top_route_1, 0b0f456 |
| scan chains | 1,000 flops, one domain | at most 857; shift simulation passes on both levels | make scan_sim, 5305f24 |
| partition size | nearest 16,000 cells | 16,184 logic cells, REPLAY_ENTRIES 24 | trial synthesis, 17b1889 |
| top size | 1.5 x 30,000 cells | 31,059 logic cells | trial synthesis, 051de89 |
| line rate | 97% or more | 100% on every port, both directions | bench workload, abe8755 |
| credit return | 10 core_clk cycles | 6 to the limit register, 7 to the route units' copies | make credit_return, f66677e |
| line and branch coverage | 90% | 99.2% of lines, 97.4% of branches, no exclusion | sign-off coverage, 0f1b6cc |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, 15 of 20 | make mutants, 409d8bf |
| DRC and LVS of the top | clean | router DRC 0, LVS 10 of 11 (the partition's GDS unproven), the kit's deck not finished | top_route_1, 0b0f456 |

## State

Closed: the specification (doc/), the protocol models, the RTL of both
levels, the testbench (eleven runs pass, coverage 99% of lines), constraints
by mode, the flow to GDS at both levels with the project's own measuring
scripts, early sign-off at both levels, equivalence of the partition's
placed netlist with its RTL, and the scan shift simulation.

Open, with figures in `signoff/pending`: mutants at both levels, gate-level
runs at the top, hold in scan shift at the top's PIPE outputs, the
partitions' chains untimed in the top's shift mode, the kit's DRC at the
top, and a new partition run with views for the top to use. The RTL is not
frozen yet.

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
