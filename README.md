# Redbud-PSW

Redbud-PSW is the data link and switching core of a four-port PCI Express
Gen2 x1 switch in IHP SG13G2 at 125 MHz: four copies of a port partition
(the data link layer of one port, with its ingress queues and replay
buffer in three two-port SRAMs) in a row under a top that holds the
routing, the egress arbiters, the TLP and credit crossbars and the four
type-1 configuration headers. One RTL builds two products:

- the **deep-buffer derivative** (release 3.1, levels `psw_port_deep` and
  `redbud_psw_deep`), with a 1024x32 ingress payload SRAM in every port,
  for links that add about 40 core_clk cycles of latency each way;
- the **base** (release 2.3, levels `psw_port` and `redbud_psw`), with a
  512x32 payload SRAM.

![Routed top level of release 3.1, the deep-buffer derivative](runs/redbud_psw_deep_route.png)

## State

Releases 3.1 and 2.3 are one commit, 270902f. They repair five faults of
the data link layer at the PIPE pins, and both products were laid out
again from their RTL. On clean clones of 270902f with an empty HOME,
`make signoff` and `make PRODUCT=base signoff` rebuilt all four levels
from their RTL to GDS, to the same DEF files as the runs that wrote the
record, and all four whole sign-off runs ended SIGNOFF PASS under the
release bars (30 checks for each partition, 31 for each top), with the lock passing, the goals met and the
record matching `runs/signoff.csv`. Flat timing in both modes at every
corner, the hold split and the stricter antenna deck passed after them on
both products. On the recording builds, `make handoff handoff_check`
passed in both modes at every corner for both levels of both products,
and `make drc_extra` passed on the derivative's top GDS. The record came from `make signoff
SIGNOFF_FLAGS=--record` on ca27eba (rows in 270902f). Later commits change
documents, run records and pictures, and add three runs to the corner-case
bench with `make cases_faults`, which shows that they catch three one-line
faults at the pins ([runs/pin_faults.rst](runs/pin_faults.rst)); none
changes the RTL, the constraints or the flow. The figures below come from
those runs (deep_partition_route_10, deep_top_route_9, partition_route_12
and top_route_11 in the [table of runs](runs/README.rst)), and
`signoff/pending` is empty. Excerpts of the release runs are in
`runs/signoff_*.txt`, and the repairs with their bench runs in
[runs/link_layer_repair.rst](runs/link_layer_repair.rst).

| release | product | commit | built by |
|---|---|---|---|
| 3.1 | deep-buffer derivative | 270902f | `make signoff` there |
| 2.3 | base | 270902f | `make PRODUCT=base signoff` there |
| 3.0 | deep-buffer derivative | 000217e | `make signoff` there |
| 2.2 | base | b48f1a3 | `make signoff` there (an ECO on 2.1) |
| 2.1 | base | 389d124 | `make signoff` there |
| 2.0, 1.1, 1.0 | base | bab7406, 6fe9b01, ba4c81f | [doc/releases.rst](doc/releases.rst) |

Releases 1.1 and 2.2 were ECOs on a routed top. Their scripts stand in
[eco/](eco/README.rst), outside the build and CI, and run at their own
commits.

## What releases 3.1 and 2.3 change

Both products take the same RTL change, and the interface specification
states the behaviour after it (sections PIPE receive, Sideband, Link
states, Advertised credits):

- every UpdateFC goes out once, where each went out twice, two cycles
  apart; picks of one type are 35 cycles apart and carry the credits of
  the cycle of the pick (plan, section Outside latency and line rate);
- the receive aligner frames every symbol of a word in turn, so a packet
  cut by a K symbol in the word where it started gets its Nak, and a
  packet that starts after such a cut is received;
- in DL_Inactive the receive path drops the packet in progress, so nothing
  of one link acts on the next;
- DL_Init keeps an InitFC2 that arrives while the port still sends
  InitFC1, so a partner that sends a single InitFC2 set brings the port to
  DL_Active;
- the Retrain Link toggle takes the port reset, as its pclk side does, so
  a port reset no longer raises `retrain_req`.

Six runs of the corner-case bench fail on the RTL before the change and
pass after it. The ports, pins, outlines, clocks, modes and advertised
credits are unchanged.

## What the derivative changes

Only the payload depth, set per product in `rtl/product/*/psw_product_pkg.sv`;
every size that follows is derived from it (plan, section Deep-buffer
derivative). The data credits become PD 128, NPD 8 and CPLD 120 (base 64,
4 and 60); header credits, clocks, modes, ports and pin order are the
base's. The long-link bench (posted writes alone, then completions alone,
256-byte payloads, every port, both directions, 40 cycles each way) gives
the base 96.9% (fails its 97% bar; design review R48 expected about 90%)
and the derivative 100%.

## Targets and results

The figures come from the recording runs on ca27eba: release 3.1 from
deep_partition_route_10 and deep_top_route_9, release 2.3 from
partition_route_12 and top_route_11. Sign-off is at its own corners and
extraction; flat timing reads both levels' sign-off netlists and
extraction.

| target | limit | release 3.1 (derivative) | release 2.3 (base) |
|---|---|---|---|
| setup, partition / top, slow | at least +0.4 ns (goal) | +0.460 / +0.886 ns | +0.706 / +0.604 ns |
| hold at fast, partition / top | at least +0.08 ns (the derivative's goal) | +0.106 / +0.101 ns | +0.090 / +0.100 ns (no goal) |
| flat setup, func, slow / typ / fast | at least +0.4 ns at slow | +0.449 / +2.109 / +2.789 ns | +0.655 / +2.045 / +2.737 ns |
| flat hold, both modes, slow / typ / fast | at least +0.05 ns | +0.305 / +0.163 / +0.079 ns | +0.230 / +0.144 / +0.073 ns |
| arbiter fit path, flat setup, slow | watched | +1.482 ns (arbiter 3) | +0.820 ns (arbiter 0) |
| core_clk insertion / skew, flat, slow | 5.1 / 0.6 ns | 3.78 / 0.36 ns | 3.60 / 0.38 ns |
| pclk insertion / skew, flat, slow | 2.7 / 0.6 ns | 1.69 / 0.15 ns | 1.72 / 0.13 ns |
| hold buffers, partition / top | 8% of cell area | 2.33% / 0.60% | 1.73% / 1.37% |
| partition utilization | 52% | 51.3% | 51.9% |
| die, partition / top | goals of the level | 1,788,150 / 8,756,530 um2 (goals 1,790,000 / 8,760,000) | 1,533,037 / 7,617,737 um2 (goals 1,573,000 / 7,852,000) |
| channels; keep-out and pin sides | 30 um; as required | 20.16 um; both checked at each level | 20.16 um; the same |
| static IR drop, partition / top | 1.5% / 1.0% | 0.08% / 0.59% | 0.08% / 0.60% |
| power on the workload, partition / top | goals of the level | 25.12 / 142.07 mW (goals 27.2 / 155.5) | 24.36 / 138.98 mW (goals 25.8 / 144.6) |
| DRC, LVS, antenna (main deck) | clean | clean at both levels | clean at both levels |
| kit's extra DRC rules, top GDS | counted | sign-off's DRC with the kit's 862 extra rules passed (`make drc_extra`, 3,761 s) | not run |
| stricter antenna deck, both GDS | no ratio above 220 | no marker at either level | no marker at either level |
| timing models against flat timing | at most 20 ps optimistic | within, both levels, both modes, every corner (at most 3 ps) | within (at most 10 ps, the partition's core_clk pins) |
| line rate, workload | 97% | 100% | 100% |
| long-link bench, 40 cycles each way | 97% for each type | 100% (`make longlink`) | 96.9% completions, 98.2% posted (`make longlink_base`, fails) |
| credit return | 10 core_clk cycles | 6 to the limit register, 8 to the copies | the same |
| line / branch coverage, top | 90% | 99.1% / 97.9% | 99.1% / 97.9% |
| mutants caught, top / partition (all, control) | 85% and 70% | 27 of 30 and 18 of 20 / 27 of 30 and 16 of 20 | the same |
| netlists equal to the RTL | proved | sign-off's equivalence check, both levels | both levels |
| scan chains | 1,000 flops, one domain | shift simulation passes on all 40 chains of the top's netlist | the same |

The derivative's partition keeps +0.460 ns of setup, where its worst path
is the payload read, whose 1024x32 macro takes 7.42 ns from clock to data
at slow (`runs/deep_layout.rst`).

## Known weaknesses

- A non-posted head's wait has no bound in the switch while its own port's
  posted or completion traffic keeps fitting (design review R55), and a
  reservation holds a credit type, not replay space (R56).
- The base's completions at 40 cycles depend on the UpdateFC spacing:
  trial copies with 34 cycles between picks gave 87.0%, with 35 96.9% and
  with 36 95.4%. The plan's model gives 84.5% and R48 expected about 90%.
- A port loaded in both directions keeps line rate up to about 90 cycles
  each way with a partner at the Base Specification's Ack latency (bench
  99.3% at 90); this, not the credits, is the derivative's limit.
- The payload SRAM is clocked ahead of its capture registers by a buffer
  beside the clock port, and its capture flops are plain (not scan) flops,
  so those 32 bits per port have no scan capture.
- Sign-off times cells with the platform's Liberty 0.1.3, 2 to 5% faster
  than the kit's 0.1.4, which the flow and flat timing read.
- 156 cells in the derivative's top and 139 in the base's pad PIPE
  transmit and scan outputs that are late in shift (hold report, section
  Releases 3.1 and 2.3).
- The index assertions, co-simulations and credit-return benches run on
  the RTL only, the index checks on the base only.
- The corner-case runs leave out two cuts in one word, cuts by STP, SDP or
  a misplaced END, cuts in a word with `rx_valid` low or an `rx_status`
  error, cuts in DL_Init, a TLP cut by a link loss in its first word, an
  UpdateFC or TLP that reaches the port in FC_INIT1, and a Retrain Link
  written during a port reset (`runs/link_layer_repair.rst`).
- No run checks the port's Ack delay or its replay starts while `tx_ready`
  stalls: the locked partner counts those bounds over the wrong cycles
  under stalls, and tx_ready_gaps turns its checks of them off. The replay
  runs drive port 3 only, and no Ack in them releases part of a running
  replay (`runs/pin_faults.rst`).
- Mutant survivors of sign-off's locked bench: partition 6, 16, 20 (all)
  and 92, 94, 95, 99 (control); top 9, 10, 11 (all) and 95, 108 (control),
  listed in the excerpts. Top 9 (the pick mask of every type, not only the
  one picked) delays another type's choice by a cycle in which the framer
  cannot pick anyway, and no run tells it apart. With the corner-case bench beside the locked
  one (`make cases_mutants`, base, outside a release) the partition keeps
  16, 21, 94 and 95 and the top 9, 10, 95 and 108, the same with the
  three runs added after the releases (drawn again on 5ef041e). Partition 94 (the
  aligner's clear in DL_Inactive stuck off) is not caught by
  link_loss_receive, and its cause was not traced.

## Use

`signoff` (the sign-off command installed on the machine) is a tool this
project needs, and only its SIGNOFF PASS signs the design off. The
synthesis, layout, simulation and equivalence tools are named only in
[tools/](tools/README.rst). `make model` needs rumur
(`apt-get install rumur`).

`make ci` is what CI runs, in about 20 minutes: synthesis of all four
levels, both partitions through placement with their checks and
equivalence, early sign-off of every level, the benches with coverage, and
the checks marked below.
`make signoff` rebuilds the derivative from its RTL: the partition to GDS
with its views and measures and its whole sign-off run, the top on those
views with its measures, scan and reset simulations and its whole run, and
then flat timing, the hold split and the stricter antenna deck. Every run
holds the release bars. On clean clones of 270902f, `make signoff` and
`make PRODUCT=base signoff` ran side by side in about 100 minutes.
`PRODUCT=base` selects the base in every target.

| target | what it does |
|---|---|
| `make synth LEVEL=psw_port` (or `redbud_psw`) | synthesis of one level |
| `make place`, `make layout`, `make top_gds` | the partition to placement and to GDS, and the top on its views |
| `make measure`, `make top_measure` | utilization, clock trees, gates, hold buffers and channels |
| `make flat_timing`, `make credit_status_timing` | flat timing in both modes at every corner, and the credit status paths |
| `make hold_causes`, `make antenna_strict`, `make drc_extra` | hold buffers by cause, the stricter antenna deck, the kit's extra DRC rules |
| `make handoff`, `make handoff_check` | the views for integration, and both levels' timing models against flat timing |
| `make scan_sim`, `make reset_x_sim` | scan shift through every chain, and the four-state reset run |
| `make longlink`, `make longlink_base`, `make longlink_max`, `make longlink_sweep` | the long-link bench on the derivative (CI), on the base (CI, must fail), at 90 cycles with the specification's Ack latency, and the latency sweep |
| `make deep_bench`, `make deep_eco2_cases`, `make deep_cases_bench`, `make deep_credit_return` | the locked bench with the derivative's figures (a patch on a copy), release 2.2's bench and the corner-case bench on the derivative, credit return (CI) |
| `make mutants`, `make cases_bench`, `make eco2_cases` | mutants (outside CI), the corner-case bench and release 2.2's bench on the base (CI) |
| `make cases_faults` | the corner-case bench on copies of the RTL with one-line faults from `tests/cases/`, each of which its run must catch (base, CI) |
| `make arbiter_check`, `make index_check`, `make equiv`, `make check_floorplan`, `make credit_return` | checks that CI runs |
| `make cosim`, `make credit_cosim`, `make gating_duty` | against earlier forms (a full clone) |
| `make model` | the Murphi models, outside CI |

Each check of the project's own has a `_bad` target that shows it failing
on a bad input.

## Documents

The plan ([doc/plan.rst](doc/plan.rst)) holds the floorplan, clocking,
forward progress, the ECOs, the deep-buffer derivative and the derivation
of sizes and budgets. Beside it are the [interface](doc/interface.rst), the
[integration notes](doc/integration.rst), the
[hold report](doc/hold_report.rst), the
[review table](doc/design_review.rst), the [releases](doc/releases.rst),
the [protocol models](model/README.rst) and the
[table of runs](runs/README.rst) with their records.
