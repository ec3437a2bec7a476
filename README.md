# Redbud-PSW

Redbud-PSW is the data link and switching core of a four-port PCI Express
Gen2 x1 switch in IHP SG13G2 at 125 MHz: four copies of a port partition
(the data link layer of one port, with its ingress queues and replay
buffer in three two-port SRAMs) in a row under a top that holds the
routing, the egress arbiters, the TLP and credit crossbars and the four
type-1 configuration headers. One RTL builds two products:

- the **deep-buffer derivative** (release 3.0, levels `psw_port_deep` and
  `redbud_psw_deep`), with a 1024x32 ingress payload SRAM in every port,
  for links that add about 40 core_clk cycles of latency each way;
- the **base** (release 2.2, levels `psw_port` and `redbud_psw`), with a
  512x32 payload SRAM.

![Routed top level of release 3.0, the deep-buffer derivative](runs/redbud_psw_deep_route.png)

## State

Release 3.0 is commit 000217e. On a clean clone of it with an empty HOME,
`make signoff` (48 minutes) rebuilt both derivative levels from their RTL
to GDS, to the same DEF files as the runs that wrote the record, and both
whole sign-off runs ended SIGNOFF PASS under the release bars (30 checks
for `psw_port_deep`, 31 for `redbud_psw_deep`, with the lock passing, the
goals met and the record matching `runs/signoff.csv`). Flat timing in
both modes at every corner, the hold split and the stricter antenna deck
passed after them, and `make handoff handoff_check` passed in both modes
at every corner. The record came from `make signoff SIGNOFF_FLAGS=--record`
on 53d40d8 (rows in bd863de). Later commits change documents, records and
the base's flow settings; main rebuilds the derivative's DEF files bit for
bit. The figures below come from those runs (deep_partition_route_9 and
deep_top_route_8 in the [table of runs](runs/README.rst)), and
`signoff/pending` is empty. Excerpts are in
[runs/signoff_psw_port_deep.txt](runs/signoff_psw_port_deep.txt) and
[runs/signoff_redbud_psw_deep.txt](runs/signoff_redbud_psw_deep.txt),
the layout runs in [runs/deep_layout.rst](runs/deep_layout.rst), and the
long-link runs in [runs/longlink.rst](runs/longlink.rst).

| release | product | commit | built by |
|---|---|---|---|
| 3.0 | deep-buffer derivative | 000217e | `make signoff` there (and on main) |
| 2.2 | base | b48f1a3 | `make signoff` there |
| 2.1 | base | 389d124 | `make signoff` there |
| 2.0, 1.1, 1.0 | base | bab7406, 6fe9b01, ba4c81f | [doc/releases.rst](doc/releases.rst) |

Main also builds the base (`PRODUCT=base`, `signoff/psw_port.toml` and
`signoff/redbud_psw.toml`), proved equal to release 2.2's RTL. Built from
main (commit d6b07f0) its whole sign-off runs with `--record` passed
(SIGNOFF PASS), writing its rows anew: partition
setup +0.420 ns, hold +0.076 ns at fast, utilization 51.9%; top setup
+0.685 ns, hold +0.099 ns. It is not a release.

## What the derivative changes

Only the payload depth, set per product in `rtl/product/*/psw_product_pkg.sv`;
every size that follows is derived from it (plan, section Deep-buffer
derivative). The data credits become PD 128, NPD 8 and CPLD 120 (base 64,
4 and 60); header credits, clocks, modes, ports and pin order are the
base's. Release 2.2's function is in the RTL. The long-link bench
(posted writes alone, then completions alone, 256-byte payloads, every
port, both directions, 40 cycles each way) gives the base 96.8% (fails its
97% bar; design review R48 expected about 90%) and the derivative 100%.

## Targets and results

Release 3.0's figures come from deep_partition_route_9 and
deep_top_route_8 (the release run on 000217e), release 2.2's from
partition_route_9 and eco2_route_1 (commit b48f1a3). Sign-off is at its own
corners and extraction; flat timing reads both levels' sign-off netlists
and extraction.

| target | limit | release 3.0 (derivative) | release 2.2 (base) |
|---|---|---|---|
| setup, partition / top, slow | at least +0.4 ns (goal) | +0.462 / +0.748 ns | +0.673 / +0.711 ns |
| hold at fast, partition / top | at least +0.08 ns (goal) | +0.140 / +0.099 ns | +0.085 / +0.097 ns |
| flat setup, func, slow / typ / fast | at least +0.4 ns at slow | +0.453 / +2.087 / +2.768 ns | +0.456 / +2.153 / +2.813 ns |
| flat hold, both modes, slow / typ / fast | at least +0.05 ns | +0.316 / +0.166 / +0.073 ns | +0.290 / +0.165 / +0.066 ns |
| arbiter fit path, flat setup, slow | watched | +1.316 ns (arbiter 3) | +0.456 ns (arbiter 0) |
| core_clk insertion / skew, flat, slow | 5.1 / 0.6 ns | 3.73 / 0.28 ns (2.1: 0.27) | 3.50 / 0.49 ns |
| pclk insertion / skew, flat, slow | 2.7 / 0.6 ns | 1.70 / 0.15 ns | 1.75 / 0.16 ns |
| hold buffers, partition / top | 8% of cell area | 2.09% / 0.73% | 1.67% / 0.81% |
| partition utilization | 52% | 51.2% | 51.9% |
| die, partition / top | 1,790,000 / 8,760,000 um2 (goals) | 1,788,150 / 8,756,530 um2 | 1,533,037 / 7,617,737 um2 (own goals) |
| channels; keep-out and pin sides | 30 um; as required | 20.16 um; both checked at each level | 20.16 um; the same |
| static IR drop, partition / top | 1.5% / 1.0% | 0.10% / 0.60% | 0.07% / 0.60% |
| power on the workload, partition / top | 27.2 / 155.5 mW (goals from the plan) | 25.14 / 142.08 mW | 24.21 / 137.87 mW |
| DRC, LVS, antenna (main deck) | clean | clean at both levels | clean |
| kit's extra DRC rules, top GDS | counted | 0 markers in the nine raw reports (862 rules), `make drc_extra` | none in any raw report |
| stricter antenna deck, both GDS | no ratio above 220 | no marker at either level | no marker |
| timing models against flat timing | at most 20 ps optimistic | within, both levels, both modes, every corner (at most 3 ps) | within 5 ps |
| line rate, workload | 97% | 100% | 100% |
| long-link bench, 40 cycles each way | 97% for each type | 100% (`make longlink`) | 96.8% completions, 97.9% posted (`make longlink_base`, fails) |
| credit return | 10 core_clk cycles | 6 to the limit register, 8 to the copies | the same |
| line / branch coverage, top | 90% | 99.2% / 98.1% | 99.2% / 98.1% |
| mutants, top / partition | 26 of 30, 14 of 20 | 29 and 17 / 28 and 18 | 29 and 17 / 27 and 18 |
| netlists equal to the RTL | proved | sign-off's equivalence check, both levels | both levels |
| scan chains | 1,000 flops, one domain | shift simulation passes on all 40 chains of the top's netlist | the same |

The derivative's core_clk skew (0.28 ns) is near release 2.1's 0.27 ns:
its trees were built fresh, where 2.2's ECO chose leaves by distance. The arbiters' fit paths keep
more than 1.3 ns in flat timing on the derivative's new floorplan; its
worst flat path is the partition's payload read (+0.453 ns), whose
1024x32 macro takes 7.42 ns from clock to data at slow (`runs/deep_layout.rst`).

## Known weaknesses

- A non-posted head's wait has no bound in the switch while its own port's
  posted or completion traffic keeps fitting (design review R55), and a
  reservation holds a credit type, not replay space (R56).
- The base's long-link figure (96.8%) is well above R48's estimate of
  about 90%; the plan's model gives 84.5%, and the difference between the
  model and the bench has not been traced.
- A port loaded in both directions keeps line rate up to about 90 cycles
  each way with a partner at the Base Specification's Ack latency (bench
  99.3% at 90); this, not the credits, is the derivative's limit.
- The payload SRAM is clocked ahead of its capture registers by a buffer
  beside the clock port, and its capture flops are plain (not scan) flops,
  so those 32 bits per port have no scan capture.
- The base built from main holds +0.076 ns of hold at fast in the
  partition and +0.420 ns of setup (release 2.1's: +0.085 and +0.673); the
  difference from 2.1's layout was not traced.
- The top's global route leaves 10 gcells a track over, which the detailed
  router cleared.
- Sign-off times cells with the platform's Liberty 0.1.3, 2 to 5% faster
  than the kit's 0.1.4, which the flow and flat timing read.
- 122 cells pad PIPE transmit and scan outputs that are late in shift.
- Release 2.2 missed its ECO goal of rerouted nets (6,343 against 6,000
  derived before the run); the 7,000 in its configuration was set after it.
- The index assertions, co-simulations and credit-return benches run on
  the RTL only, the index checks on the base only.
- Mutant survivors: partition 16, 20, 93, 97; top 11, 94, 106, 112
  (listed in the excerpts).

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
holds the release bars. It took 48 minutes on a clean clone of 000217e.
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
