Releases
========

Every release is built from its own commit with ``make signoff`` there,
which rebuilds both levels from their RTL and runs their whole sign-off
under the release bars. The lock that stands beside such a checkout holds
the bench of release 1.1, which releases 2.0 to 3.0 keep. Release 2.2's
``make signoff`` rebuilds release 2.1 before its ECO. Release 3.0 is a
second product, the deep-buffer derivative, whose ``make signoff`` builds
the derivative's levels. Releases 3.1 and 2.3 are one commit, which builds
the derivative with ``make signoff`` and the base with ``make PRODUCT=base
signoff``. The builds of releases 1.0 to 3.0 were not repeated for
releases 3.1 and 2.3, and their commits are unchanged. The scripts of the
ECOs of releases 1.1 and 2.2 stand in ``eco/``, outside the build. The
table of runs is in ``runs/README.rst``.

Releases 3.1 and 2.3
--------------------

Releases 3.1 (the derivative) and 2.3 (the base) are commit 270902f. They
repair five faults of the data link layer that a testbench driving the
pins against the interface specification found on both products:

- every UpdateFC went out twice, two cycles apart. Each now goes out once,
  picks of one type are 35 cycles apart, and each carries the credits of
  the cycle of its pick;
- a K symbol in the word where a packet started was missed, so a TLP cut
  there drew no Nak and a packet that started after such a cut was lost;
- a TLP cut by a link loss was closed on the next link, in DL_Init, and a
  Nak went out among the InitFC1 DLLPs with NAK_SCHEDULED left set;
- a partner that sent one InitFC2 set while the port still sent InitFC1,
  and nothing after it, left the port in FC_INIT2 for ever;
- after an odd number of Retrain Link writes, every port reset raised
  ``retrain_req``.

Six runs of the corner-case bench, written from the specification, fail on
the RTL before the change and pass after it, and the locked bench, release
2.2's bench, the credit-return benches, the index checks and the models pass
on both products. The long-link figures that the README and the
integration notes give hold (``runs/link_layer_repair.rst``). The interface
specification states the repaired behaviour and closes eighteen gaps that a
testbench had to guess at, and its Ack latency figure is now 26 cycles.
Three runs added to the corner-case bench after these releases (stalls of
``tx_ready``, and replays that meet a release) pass on their RTL, which
later commits leave unchanged (``runs/pin_faults.rst``).

All four levels were laid out again from the RTL with the scripts of main
(deep_partition_route_10, deep_top_route_9, partition_route_12 and
top_route_11). The outlines, pins, straps and die areas are those of
releases 3.0 and 2.2. ``make signoff SIGNOFF_FLAGS=--record`` on ca27eba
wrote the rows of ``runs/signoff.csv`` (commit 270902f), with every whole
run ending SIGNOFF PASS:

===============  =========  =========  =========  ===============  ======
level            setup      hold       power      cells (um2)      checks
===============  =========  =========  =========  ===============  ======
psw_port_deep    +0.460 ns  +0.106 ns  25.12 mW   397,210 (51.3%)  29
redbud_psw_deep  +0.886 ns  +0.101 ns  142.07 mW  767,774          30
psw_port         +0.706 ns  +0.090 ns  24.36 mW   388,300 (51.9%)  29
redbud_psw       +0.604 ns  +0.100 ns  138.98 mW  768,578          30
===============  =========  =========  =========  ===============  ======

On clean clones of 270902f with an empty HOME, ``make signoff`` and
``make PRODUCT=base signoff`` (side by side, about 100 minutes) rebuilt all
four levels from their RTL to the same DEF files as the recording runs, and
all four whole runs ended SIGNOFF PASS under the release bars (30 checks
for each partition and 31 for each top), with the lock passing, the goals
met and the record matching. Flat timing in both modes at every corner
gave the same summaries as the recording runs, and the hold split and the
stricter antenna deck passed on both products. On the recording builds
``make handoff handoff_check`` passed for both products, and ``make
drc_extra`` passed on the derivative's top GDS. The base's extra DRC rules
were not run.

Release 3.0
-----------

Release 3.0 is commit 000217e, the deep-buffer derivative: each
port's ingress payload SRAM is RM_IHPSG13_2P_1024x32_c2_bm_bist, laid out
from scratch at both levels, ``psw_port_deep`` (deep_partition_route_9)
and ``redbud_psw_deep`` (deep_top_route_8). Its specification is the
plan's section Deep-buffer derivative and the interface's figures for it,
with review rows R61 to R70.

- One RTL serves both products. The payload depth is set by
  ``rtl/product/deep/psw_product_pkg.sv`` (1024 words) or
  ``rtl/product/base/psw_product_pkg.sv`` (512), and the queue split, the
  advertised data credits (PD 128, NPD 8, CPLD 120 against the base's 64,
  4 and 60), the address and the counter widths are derived from it.
  Release 2.2's RTL change is folded into ``rtl/``. The base configuration
  was proved equal to release 2.2's patched RTL, and its top netlist is
  byte-identical to 2.2's.
- The long-link bench (``tests/longlink``) runs posted writes alone and
  then completions alone, with 256-byte payloads, on every port in both
  directions, with the partners adding 40 core_clk cycles each way. The
  base gives 97.9% for posted writes and 96.8% for completions and fails
  its 97% bar (``make longlink_base``); the derivative gives 100%
  (``make longlink``), and 99.3% at 90 cycles with the partner's Ack at the
  Base Specification's 117-cycle latency (``make longlink_max``).
- The derivative's bench is the locked bench patched with the figures that
  its specification changes (``make deep_bench``), and release 2.2's bench,
  the corner-case bench and the credit-return bench run on it (record
  ``runs/longlink.rst``).
- The flow builds both products from the same scripts. The payload
  macro's read clock comes from a buffer beside its clock port, the tree
  behind one more, and its capture registers are plain flops
  (``runs/deep_layout.rst``).

``make signoff SIGNOFF_FLAGS=--record`` on 53d40d8's scripts rebuilt both
levels from their netlists, and both whole runs ended SIGNOFF PASS (29 and
30 checks), with the goals met in their own configurations: setup +0.462
and +0.748 ns at slow, hold +0.140 and +0.099 ns at fast, 25.14 and 142.08
mW against goals of 27.2 and 155.5 mW, die areas 1,788,150 and 8,756,530
um2 against 1,790,000 and 8,760,000. The top's rows went into
``runs/signoff.csv`` (commit bd863de); the partition's figures equalled
those recorded on f09d339. Flat timing in both modes at every corner
passed (setup +0.453 ns at slow, hold +0.073 ns at fast, core_clk skew
0.28 ns), and so did the hold split, the stricter antenna deck and the
hand-off check.

On a clean clone of 000217e with an empty HOME, ``make signoff`` (48
minutes) rebuilt both levels from their RTL to the same DEF files, and
both whole runs ended SIGNOFF PASS under the release bars (30 and 31
checks), with the lock passing, the goals met and the record matching
``runs/signoff.csv``. Flat timing in both modes at every corner, the
hold-buffer split and the stricter antenna deck passed after them, and
``make handoff handoff_check`` wrote the derivative's views, whose model
check passed in both modes at every corner for both levels (at most 3 ps
optimistic). ``make drc_extra`` found no marker in any raw report of the
kit's extra rules on the top's GDS (862 rules). 000217e differs from
53d40d8 in the record rows and in a flat timing report of each top unit's
worst setup path. The commits after 000217e change documents, run records
and the base's flow settings, with which main rebuilds the derivative's
DEF files bit for bit. The base built from main (partition_route_10 and
top_route_10, commit d6b07f0) passed both whole runs with
``--record`` (SIGNOFF PASS, 29 and 30 checks), which wrote its rows of
``runs/signoff.csv`` from that build, and is not a release.

Release 2.2
-----------

Release 2.2 is commit b48f1a3, an ECO on release 2.1's routed top
(top_route_9) that changes two rules of the route units and keeps the
partition. Its run is eco2_route_1.

- Forward progress (design review R49). Each route unit counts the pops
  of its other heads while its posted or completion head is eligible, and
  at 4 that head insists: it is offered whether or not the copies show its
  credits, and the offer is held until it is granted, so its destination's
  arbiter reserves for it. A non-posted head never insists. The interface
  (section Forward progress) states the bound, and the plan (section
  Forward progress) the ordering, deadlock and model arguments. The review
  of that section added R54 to R60, of which R55 (a non-posted head's wait)
  and R56 (replay space) stay open.
- Malformed TLPs. Every Fmt and Type pair that the Base Specification
  leaves undefined is discarded and acknowledged on every port, with its
  credits freed and no completion returned (interface, section Malformed
  TLPs). Release 1.1 to 2.1 did this for 4-DW configuration requests only.
- The RTL change is ``eco/eco2_rtl.patch``, applied by make to a copy of
  ``rtl/``. ``rtl/`` and the locked bench stay release 2.1's. The new bench
  ``eco/redbud_psw_eco2_tb.sv`` has the R49 case, the insisting cases and
  all 90 undefined pairs on the upstream and a downstream port, and
  ``make eco2_cases_release`` shows its runs failing on release 2.1. The
  Murphi model ``model/offer_rule.m`` checks the rule's ordering, deadlock
  and bound, and its release 2.1 variant stops on the R49 case.
- The ECO (``make eco2_layout``) traces the input cones of 220 changed and
  28 new route unit registers in the patched top's netlist and copies them
  into top_route_9, places the new cells alone in their slices, and
  repairs them before and after an incremental route. Its own sign-off
  configuration holds a ``[frozen]`` table and the plan's goals. The run
  record gives each attempt (section Release 2.2 ECO of the plan, and the
  ECO's run record).
- Also from reading release 2.1: the README keeps the state and targets,
  and this page the history. The credit status figures come from a make
  target (``make credit_status_timing``), and partition mutants 17, 21 and
  93 are listed as unkilled and unproved.

On a clean clone of b48f1a3, ``make signoff`` (100 minutes) rebuilt
partition_route_9 and top_route_9 to the same DEF files, and both their
whole runs ended SIGNOFF PASS under the release bars (30 and 31 checks).
It then rebuilt eco2_route_1 to the same DEF file, and the ECO's whole run
ended SIGNOFF PASS under the release bars (32 checks, with ``[frozen]``
judged, the ECO's goals met and the record matching ``runs/signoff.csv``).
Flat timing in both modes at every corner, the hold-buffer split and the
stricter antenna deck passed on the ECO's database. ``make handoff``
wrote the 2.2 views, whose model check passed in both modes at every
corner, and the kit's extra DRC rules found no marker in the 2.2 top GDS.

Release 2.1
-----------

Release 2.1 is commit 389d124. It closes the top's credit status paths in
the RTL instead of by useful skew, and closes release 2.0's open DRC marker
and its untested mutants where it could. Its runs are partition_route_9
and top_route_9.

On a clean clone of 389d124, ``make signoff`` rebuilt both levels to the
same DEF files as the runs that wrote the record, and both whole sign-off
runs ended SIGNOFF PASS under the release bars (30 checks for the
partition, 31 for the top), with the lock passing, the record matching
``runs/signoff.csv`` and the power and setup goals met. Flat timing in both
modes at every corner, the hold-buffer split and the stricter antenna deck
passed after them, and ``make handoff`` wrote the views, whose model check
passed in both modes at every corner. ``make signoff`` took 78 minutes,
beside the extra DRC rules and another run on the same machine, and
``make handoff handoff_check`` 3 minutes more. CI passed on a clean clone
of the same commit with an empty HOME in about 20 minutes. The commits
after 389d124 change documents, run records and CI's list of checks, and
add checks that read its build.

Changes
~~~~~~~

- The credit crossbar registers each arbiter's status in the arbiter's own
  slice (``u_credit_xbar.g_source[N].sent_q``) before the route units copy
  it, so the status logic ends next to where it is formed and the band is
  crossed from register to register. In release 2.0 the worst path of the
  top ran from port 0's commit register through 6.27 ns of status logic
  and 2.4 mm of wire into route unit 3's copy (+0.169 ns in flat timing).
  The copies are one cycle older, and credit return to them is 8 core_clk
  cycles instead of 7. The plan (section Credit status timing) reads the
  old path part by part, budgets the new one both ways along the band and
  shows why grants, ordering, reservations and progress hold with the
  older status. Its review added R48 to R53. ``make credit_cosim`` shows
  the copies exactly one cycle behind release 2.0's on random inputs, with
  every other RTL file unchanged.
- No register's clock is moved on purpose. The flow's lists of useful-skew
  and early-clock registers and the code that used them are gone, and both
  levels' trees are the tree builder's and the tap evening's alone. The
  arbiters' own pick and fit paths now bind. The second setup repair on
  the global routes stays, now toward 0.75 ns for them, and the ECO on the
  routed database repairs setup toward 0.45 ns on the extracted wires
  (``runs/credit_status.rst`` gives each attempt).
- A setup goal of 0.4 ns at slow (5% of the period) stands in both
  sign-off configurations.
- Both levels route minimum-area patches for 0.21 um2 (0.2 on Metal4), the
  kit's 0.144 and one via enclosure, so no patch needs its vias to meet the
  rule. Release 2.0's M3.d marker came from the layout that the sign-off
  command hands to the extra rules' deck for a top with black-box
  partitions, which keeps only part of each copy's shapes
  (``runs/drc_extra.rst``, section Release 2.1, and
  ``tests/cases/drc_min_area_patch.py``, the smallest case).
- A corner-case bench beside the locked one (``tb/redbud_psw_cases_tb.sv``,
  ``make cases_bench`` in CI, ``make cases_mutants``) checks at the pins a
  link lost with a stream in flight (R21), malformed requests discarded
  while their destination has no credits or the completer is busy (R25),
  and the behaviour that mutants 97 (partition), 11 and 110 (top) showed
  untested. Mutants 15 and 94 are proved equal
  (``runs/mutants_partition.rst``, section Release 2.1).
- The partition's hold repair on the global routes keeps 0.13 ns, since
  routing with the wider patches took up to 60 ps more from its SRAM data
  pins. The top's shift ECO mends any driver within 5% of its load limit.
- The interface states how a route unit sees another port's DL_Up change
  (section Routing) and when a port's pclk domain leaves reset (section
  Resets).

At release 2.1 these are closed: the specification, the protocol models,
the RTL of both levels with their clock gates and the registered credit
status, the locked testbench passing at both levels on the RTL and on the
netlists, the corner-case bench, the co-simulations of the gated modules
and of the credit crossbar, the index assertions, constraints by mode, the
flow to GDS at both levels without useful skew, early sign-off, equivalence
of the partition's placed netlist with its RTL, the scan shift simulation,
the four-state reset run, the whole sign-off of both levels, flat timing in
both modes at every corner, the hold report with its split by cause, the
stricter antenna deck, the kit's extra DRC rules on the top's GDS, the
hand-off views with the check of both levels' timing models in both modes,
and the integration notes.

Release 2.1 keeps the ports, registers and interface of release 2.0, the
locked testbench, whose files under ``tb/`` are unchanged, the workload
run, the outline, the clock gates, the scan architecture and the flow's
structure.

Its one RTL change is the credit crossbar's register beside each arbiter
(8686e36). The reason is the flat timing report of top_route_5 and the
credit status record (``runs/credit_status.rst``).

Release 2.0
-----------

Release 2.0 is commit bab7406. It gates the clocks of both levels for
power and keeps release 1.1's function. Its runs are partition_route_6 (its
layout unchanged since commit c959c13) and top_route_5 (commit eabbd41).
On a clean clone of bab7406, ``make signoff`` took 64 minutes, rebuilt both
levels to the same DEF files, and both whole sign-off runs ended SIGNOFF
PASS under the release bars (30 and 31 checks), with the lock passing, the
record matching ``runs/signoff.csv`` and both power goals met. Flat timing
in both modes at every corner, the hold-buffer split and the stricter
antenna deck passed after them, and ``make handoff handoff_check`` (2
minutes more) passed in both modes at every corner, for the top and for the
partition. CI passed on a clean clone of the same commit with an empty HOME
in about 16 minutes.

Changes
~~~~~~~

- Clock gates in the RTL of both levels, each a ``psw_clock_gate`` (the
  kit's latch-based gate with a test enable, and a model for simulation):
  103 in each partition on 1,712 register bits and 110 at the top on 2,780
  (107 in the synthesized top, which drops the own-port window gates of
  route units 1 to 3). The plan (section Clock gating) measured every
  bank's enable duty on the workload run and chooses which banks get a gate.
  In scan shift ``scan_en`` opens every gate. Register names are unchanged.
- Power on the unchanged workload falls by 32.6% in the partition (35.90
  to 24.19 mW) and by 31.8% at the top (201.31 to 137.27 mW), as the power
  record (``runs/power.rst``) gives by class.
- The SRAMs' read and write enables are high only in cycles that access
  them, as the plan measured them on release 1.1's RTL, so they did not
  change. The speculative reads, about 1% of the accesses, are kept (plan,
  section SRAM enables).
- The top's clock tree takes a copy of each gate for every leaf cluster of
  eight of its registers and evens out its taps. Port 0's credit status
  paths to the far route units closed through three stages of useful skew,
  an earlier clock at port 0's commit registers and a second setup repair
  on the global routes (``runs/top_route.rst``, section Release 2.0: the
  gated top). Release 2.1 removed the skew and the early clock.
- The partition's own shift constraints take its synchronizers' first-stage
  ``D`` pins out of hold, with the proof that flat timing uses, so the 147
  shift-only hold pads of release 1.1 are gone.
- The outline was derived again for 52% utilization, a partition of
  1,236.48 x 1,239.84 um and a die of 5,013.12 x 1,519.56 um. Pins, grid,
  supply feed and IR drop follow from it (plan, section Clock gating).
- The partition's own timing views are held to its netlist in both modes
  by the model check (``make handoff_check``), and release 1.1's 23 ps
  error at ``scan_out[1]`` is gone.
- ``make cosim`` runs every gated module beside its release 1.1 form on
  random inputs and compares every output and register after each clock
  edge.

Release 2.0 starts from release 1.1's RTL change (e150a50), and its own RTL
changes are the clock gate wrapper (7cbe1e8) and the gates in the partition
(20f1619) and at the top (51c1a63). The requirements put clock gates behind
wrappers in the RTL, and sign-off's power on the workload showed that the
clock tree and the flops' clock pins drew 84% of the partition's power.

Figures
~~~~~~~

The figures of release 2.0 come from partition_route_6 and top_route_5,
with sign-off at its own corners and extraction and flat timing on the
sign-off netlists.

=================================================  ==========================================  ==============================
target                                             release 2.0                                 run
=================================================  ==========================================  ==============================
setup, partition, slow                             +0.693 ns (func), +19.23 ns (shift)         partition_route_6
hold, partition, fast / typical / slow             +0.071 / +0.127 / +0.224 ns                 partition_route_6
hold buffers, partition                            1.22% (4,712 um2)                           partition_route_6
pclk insertion / skew, partition                   1.578 / 0.156 ns at slow                    partition_route_6, make measure
core_clk insertion / skew, partition               1.085 / 0.124 ns at slow                    partition_route_6, make measure
partition utilization                              51.8%                                       partition_route_6
partition die area                                 1,533,037 um2                               partition_route_6
static IR drop, partition                          0.07%                                       partition_route_6
power, partition, workload                         24.19 mW                                    partition_route_6
setup, top, slow                                   +0.425 ns with useful skew, +16.30 ns       top_route_5
                                                   (shift)
hold, top, fast / typical / slow                   +0.067 / +0.145 / +0.264 ns                 top_route_5
flat setup, func, slow / typical / fast            +0.169 / +2.166 / +2.820 ns                 top_route_5, make flat_timing
flat hold, func and shift, slow / typical / fast   +0.214 / +0.118 / +0.054 ns                 top_route_5, make flat_timing
core_clk insertion / skew, flat                    3.70 / 0.47 ns                              top_route_5, make flat_timing
pclk insertion / skew, flat                        1.77 / 0.19 ns                              top_route_5, make flat_timing
hold buffers, top                                  0.57% (4,275 um2)                           top_route_5
power, top, workload                               137.27 mW                                   top_route_5
channels between partitions                        20.16 um                                    top_route_5
top die area                                       7,617,737 um2                               top_route_5
static IR drop, top                                0.59%                                       top_route_5
the kit's extra DRC rules, top GDS                 none counted, one M3.d marker uncounted     top_route_5, make drc_extra
stricter antenna deck, both GDS                    no marker                                   top_route_5, make antenna_strict
timing models against flat timing                  within, both levels                         top_route_5, make handoff_check
scan chains                                        at most 871 flops                           make scan_sim
partition size                                     13,063 logic cells                          partition_route_6
top size                                           26,277 logic cells                          top_route_5
line rate                                          100%                                        both runs
credit return                                      6 to the limit register, 7 to the copies    make credit_return
line and branch coverage                           99.5% / 99.0%                               top_route_5
mutants, top                                       29 of 30, 18 of 20 in control               top_route_5
mutants, partition                                 27 of 30, 18 of 20 in control               partition_route_6
=================================================  ==========================================  ==============================

Clock gates met their setup and hold checks in every mode and corner, DRC,
LVS and antenna were clean at both levels, and sign-off's equivalence check
proved the gated netlists of both levels equal to the RTL.

Release 1.1
-----------

Release 1.1 is commit 6fe9b01. Its top is release 1.0's routed top with one
ECO, ``redbud_psw_eco1``, whose whole sign-off run ended SIGNOFF PASS under
the release bars (32 checks, both modes, every corner, ``[frozen]`` judged
and every goal of the ECO met). The partition is release 1.0's. The ECO's
run eco1_route_1 was recorded on commit 34efcfb, and 6fe9b01 differs from it
only in the hand-off scripts for the shift models and in documents. Its
clean-clone build is described in ``runs/README.rst``, and an excerpt of
the ECO's run is in ``runs/signoff_redbud_psw_eco1.txt``.

- A configuration request with a 4-DW header is discarded as a Malformed
  TLP, with its credits freed and no completion, on every port ahead of
  routing (interface, section Malformed TLPs, then named Malformed
  configuration requests). Release 1.0 answered it with UR. The RTL change and the bench's new cases stood
  as patches under ``eco/``, which make applied to a copy of ``rtl/`` and
  ``tb/``.
- The ECO took the changed registers' input cones from a new synthesis of
  the patched top into the routed database, placed only the new cells and
  routed their nets again. It also buffered 57 west-edge scan and link
  pins, so that the top's timing model holds their nets as the layout has
  them (``runs/eco1.rst``).
- The top has timing models in scan shift too, one a corner beside the
  function ones, written from the netlists of the top and the four
  partitions, and ``make handoff_check`` holds both modes to flat timing.
- The bench checks the Ack timer, the replay start and the UpdateFC spacing
  as exactly as the interface states them, and asserts the index ranges of
  every three-entry array in each partition (``make index_check``).

Release 1.0
-----------

Release 1.0 is commit ba4c81f. The whole sign-off runs of ``psw_port`` and
``redbud_psw`` (partition_route_4 and top_route_4) ended SIGNOFF PASS under
the release bars (30 and 31 checks, both modes, every corner), on the
outline fixed at RTL freeze.

The RTL was frozen at commit 91414cb. It changed twice before release 1.0.
The Ack scheduler changed in d74e09d for the bench's Ack delay check, which
failed in 7 of 12 runs on the frozen RTL. The egress arbiter changed in
b564b3d, because the top met setup only through useful skew on the
arbiter's consumed-count registers, and ``make arbiter_check`` shows its
outputs equal to the frozen arbiter's in every cycle. The outline that
follows from the frozen RTL is a partition of 1,252.80 x 1,254.96 um
(1,572,214 um2) and a die of 5,078.40 x 1,546.02 um (7,851,308 um2).
