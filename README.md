# Redbud-PSW

Redbud-PSW is the data link and switching core of a four-port PCI Express
Gen2 x1 switch in IHP SG13G2 at 125 MHz. Four copies of the port partition
`psw_port` (the data link layer of one port, with its ingress queues and
replay buffer in three two-port SRAMs) sit in a row under the top
`redbud_psw`, which holds the routing, the egress arbiters, the TLP and
credit crossbars and the four type-1 configuration headers.

![Placed top level](runs/redbud_psw_place.png)

The design is not signed off. Both levels are placed at 125 MHz; clock
trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures come from the runs named, on the commits named; the table of runs
is in [runs/README.rst](runs/README.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, partition, placed, slow | WNS no worse than -0.40 ns | +0.531 ns (ideal clocks) | partition_place_1, 0c4f710 |
| setup, top, placed, slow | WNS no worse than -0.40 ns | +0.050 ns at global route, -0.567 ns at the placement estimate | top_place_5, 051de89 |
| partition size | nearest 16,000 cells | 16,184 logic cells, REPLAY_ENTRIES 24 | trial synthesis, 17b1889 |
| top size | 1.5 x 30,000 cells | 31,059 logic cells | trial synthesis, 051de89 |
| partition utilization | 52% | 49.1% placed, 51.9% expected after tree and repair | partition_place_1, 0c4f710 |
| global-route overflow at the top | none | 50 tracks | top_place_5, 051de89 |
| line rate | 97% or more | see bench runs below | not yet from a passing bench |
| credit return | 10 core_clk cycles | not measured yet | |
| hold, insertion delay, skew, hold-buffer area, IR drop, DRC, LVS | see the requirements | not run yet | |

## State

Closed: the specification (doc/), the protocol models, the RTL of both
levels, constraints by mode, the flow through placement at both levels,
early sign-off (`sdc`, `constrained`, `exceptions`) at both levels, and the
equivalence of the partition's placed netlist with its RTL.

Open: the testbench's failing runs (listed in `tb/pending`), mutants and
coverage, clock trees, routing, GDS, and every sign-off check after
placement. `signoff/pending` lists the open sign-off items.

## Use

`signoff` (the sign-off command installed on the machine) is a tool this
project needs; only its SIGNOFF PASS signs the design off. The synthesis,
layout, simulation and equivalence tools are named only in
[tools/](tools/README.rst), which says which tool runs each step.

The test command, which CI runs, is

    make ci

It synthesizes both levels, takes the partition through placement with its
floorplan and scan checks, proves the placed partition equal to its RTL,
runs the early sign-off of both levels and the bench at both levels.

Other targets: `make synth LEVEL=psw_port` (or `redbud_psw`), `make place`
(the partition), `make top_global_route` (the top, after `make top_views`),
`make equiv`, `make check_floorplan`, and `make model` (the Murphi models,
outside CI).

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking and
  the derivation of sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, protocol and registers of
  both levels
- [doc/design_review.rst](doc/design_review.rst): the review table
- [model/README.rst](model/README.rst): the protocol models
