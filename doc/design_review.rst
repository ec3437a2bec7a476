Redbud-PSW design review
========================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it and reported only faults that they could show. A second
reading of the plan found R12 to R17. Every finding changed the plan, and
each has a test or run that covers it. Bench runs are named by their
``+test=`` argument.

======  ===============================================================  ========  ==============================================================  ====================================
id      failing case                                                     severity  fix                                                             covered by
======  ===============================================================  ========  ==============================================================  ====================================
R1      Two UpdateFC of one type arrive two pclk cycles apart. A single  serious   A ring of four limit entries per credit type with a Gray-coded  bench ``fc`` (back-to-back UpdateFC
        held limit register is rewritten while the core side captures              write index, captured into a core_clk register in the           on every port, the partner checks
        it, so 0x0FF to 0x100 can be taken as 0x1FF and the arbiter                partition. Credit return becomes 7 cycles to arbiter X and 8    every TLP against its credits);
        grants credits the partner doesn't have.                                   to the other route units.                                       credit-return bench
R2      A port reset clears the pclk half of every crossing while the    serious   The port reset stops the core half, which is reset only after   bench ``reset_port``
        core half samples it. A Gray count can be captured mid-clear,              its current stream ends, and the pclk half leaves DL_Inactive
        and a stale write goes out with a good LCRC.                               only after the core side confirms it has emptied the queues.
R3      The data link layer had no control path to the MAC. A reset      serious   Sideband outputs ``pN_link_disable`` and ``pN_retrain_req``     bench ``reset_port``, ``errors_tx``
        with the link up leaves the partner in DL_Active and us in                 and input ``pN_link_training``. A reset of the data link
        DL_Init for good, and REPLAY_NUM rollover can't retrain.                   layer takes the link down.
R4      Every IHP scan flop has an asynchronous reset, and the reset     serious   The reset synchronizer passes its raw pin in scan mode. No      ``make scan_sim``: every chain
        synchronizers' last stages are on the chains, so shifting a 0              chain ends on a synchronizer's first stage.                     of both levels' final netlists
        resets a domain mid-load.
R5      UpdateFC was sent only as space frees. One lost UpdateFC leaves  serious   UpdateFC for every type at least every 30 us.                   bench ``fc_refresh``
        the partner at zero credits with an empty queue that never
        frees again.
R6      Requests that the switch consumes had no path to the             serious   A fifth, local crossbar output to the configuration space       bench ``enum``
        configuration space or completers. Enumeration hangs on the                and the UR completer.
        first CfgWr.
R7      A request routed to a port whose link never came up is never     serious   DL_Up crosses into core_clk on ``fc_dl_up``. Port-down          bench ``empty_slot``
        completed, and port 0's non-posted queue blocks.                           handling applies whenever it is low.
R8      Two arbiters could grant one source in one cycle, and one        serious   Each port offers one head at a time and nothing while it        bench ``order``
        SRAM stream went to two outputs.                                           streams, except its next head near the end.
R9      Four-word header slots left no room for the digest. Five         serious   Five-word header slots: 20 posted, 12 non-posted, 19            bench ``fc`` (full fill with 4-DW
        4-DW-header 256-byte writes with TD need 325 payload words.                completion.                                                     headers and digests)
R10     44 completion data credits cover only 2.8 of the 3.8             serious   Payload split 256, 16 and 240 words (PD 64, NPD 4, CplD 60).    bench ``workload``
        completions in flight, so completions run at about 66%.
R11     The window broadcast and the band's other wiring need 920 to     serious   Each route unit keeps its own window copy, written over a       top global route (first full pass);
        1,060 wires across a slice boundary against about 720 tracks.              configuration write bus. A write's completion leaves only       bench ``enum`` (route right after a
                                                                                   after every copy is updated.                                    window write)
R12     A completion routed to a port that is down blocks its queue      serious   Completions to a port that is down, or to none, are popped      bench ``empty_slot``
        head for good, and later completions to other ports wait                   without streaming and their credits freed.
        behind it.
R13     Secondary Bus Reset in port 0's header drove                     serious   Port 0's Secondary Bus Reset disables ports 1 to 3 only. A      bench ``link_control``
        ``p0_link_disable``, so the host lost the switch. A hot reset              loss of port 0's link resets the headers and disables ports
        from the host reset nothing below the switch.                              1 to 3.
R14     A link that drops without a pin reset came back with old         serious   Every loss of DL_Up empties the port's queues and replay        bench ``reset_port``, ``link_control``
        queues and credit counts, so the partner could overflow the                buffer and clears its limits, and the top clears its counts.
        queue and the arbiter never granted again.                                 DL_Init waits for the core side's confirmation.
R15     A port reset cleared the core half in mid-transfer. The top's    serious   The reset's assertion is synchronized into core_clk, offers     bench ``reset_port``
        flops saw an asynchronous change, the destination got half a               stop, the current stream finishes, and only then is the core
        TLP, and its credits were lost for good.                                   half reset.
R16     A short port reset released ``link_disable`` before the MAC      serious   ``pN_link_disable`` is held after a port reset until            bench ``reset_port`` (short reset
        took the link down, so the partner stayed in DL_Active and                 ``pN_link_up`` has been seen low.                               with a slow MAC)
        we stayed in DL_Init.
R17     Small TLPs could take every returned credit, so a 256-byte       moderate  The arbiter reserves a credit type for the head whose           bench ``order`` (fairness case)
        write from another port never fitted.                                      round-robin turn it is until it fits.
======  ===============================================================  ========  ==============================================================  ====================================

Checked and found sound: SRAM sizes and Liberty figures, the partition
square of about 1,207 um at 52%, the partition stack and die arithmetic,
the PIPE transmit path (0.4 to 0.6 ns of slack at slow), PIPE receive hold
(about 2.1 ns, three delay cells a bit), partition hold buffers of 13,000
to 22,000 um2 against 28,800, the replay buffer against the Ack round
trip, the one-cycle arbiter across the band, the IR-drop split and the
ordering rules.

Review of the later changes
---------------------------

The arbiter's commit register, the supply entry at the strap ends and the
hold margins by stage were reviewed the same way, from the requirements
and the plan alone.

======  ==============================================================  ========  ==============================================================  ====================================
id      failing case                                                    severity  fix                                                             covered by
======  ==============================================================  ========  ==============================================================  ====================================
R18     DL_Up falls while a commit is pending. If the counts took the   serious   The clear of the counts also drops the pending commit and       ``make arbiter_check`` (links drop
        commit after the clear, the port would come back with part of             wins over it, and no grant is made while DL_Up is low (the      with commits pending, outputs equal
        its credits used for good.                                                RTL did so already; the plan now says it).                      to the frozen arbiter's); bench
                                                                                                                                                  ``link_control``
R19     The plan's one-cycle check, grant and steer rests on the        moderate  The plan states that the outputs equal those with the counts    ``make arbiter_check``: 4 x 10^6
        commit register giving the same outputs as counts written in              written in the grant cycle, and why.                            random cycles and a bounded proof
        the grant cycle, which it didn't argue.                                                                                                   over 8 cycles
R20     The rows that end at the keep-out are fed from the west only,   moderate  The plan gives the 4.8 mm and the measured drop.                sign-off ``ir`` with the strap-end
        4.8 mm from the feed, which the plan's 2.5 mm left out.                                                                                   feed points (0.75%)
R21     A stream granted just before a link loss may still be on its    moderate  None needed. The egress writer takes a word only inside a       reasoned from the RTL; bench
        way into the port while it empties its replay buffer.                     TLP whose first word came while the port was up, so the         ``link_control`` drops a link with
                                                                                  tail of a cut stream is dropped, and the port stays down        traffic queued; from release 2.1
                                                                                  far longer than the 6 cycles from grant to first word.          the corner-case bench ``link_cut``
                                                                                                                                                  drops it at 33 points of a
                                                                                                                                                  stream's window
R22     The plan didn't say at which corners hold is repaired, nor      minor     The plan names slow and fast for repair, typical for flat       flat timing at slow, typical, fast
        that the margin comes on top of the 5% derate.                            timing, and the derate in the flow's constraints.
======  ==============================================================  ========  ==============================================================  ====================================

Review of release 1.1
---------------------

The malformed-request rule of release 1.1 and the plan of its ECO, with
the spare cells proposed for the next release, were reviewed from the
requirements, the plan and the interface alone.

======  ==============================================================  ========  ==============================================================  ====================================
id      failing case                                                    severity  fix                                                             covered by
======  ==============================================================  ========  ==============================================================  ====================================
R23     The interface cited the rule that any undefined format and      moderate  Release 1.1 limited the rule to configuration requests and      release 2.2: ECO bench
        type is malformed, but an I/O request or a completion with a              listed the other undefined combinations with their outcome.     ``malformed_upstream`` and
        4-DW header, a message with a 3-DW header and a reserved type             Release 2.2 widens it to every pair that the Base               ``malformed_downstream`` (every
        keep release 1.0's outcome.                                               Specification leaves undefined (interface, section Malformed    undefined pair on both kinds of
                                                                                  TLPs).                                                          port)
R24     The partition's drop of a non-posted head (header, payload,     moderate  None in the design: the partition frees header and payload      ECO bench: 4-DW writes with and
        digest slot) was never used in release 1.0.                               slots of a dropped TLP of any queue. The bench drops reads,     without digest, reads, back-to-back
                                                                                  writes and writes with a digest from the non-posted queue       pairs, with NPH and NPD checked at
                                                                                  and checks the credits after each.                              the partner
R25     Whether a discard waits for a destination's credits or the      moderate  The interface states that a discard needs no credits, replay    stated; from release 2.1 the
        completer was not stated.                                                 space or completer and leaves as soon as its head is            corner-case bench
                                                                                  eligible (the route unit's fit is always true for a drop).      ``malformed_held`` discards with the
                                                                                                                                                  destination out of credits and with
                                                                                                                                                  the completer busy
R26     The rule can only change the non-posted head's drop flag, yet   minor     None. The three heads share one routing engine, whose drop      equivalence of the ECO's netlist
        the ECO copies the cones of all three heads' drop registers.              output feeds all three registers, so the patched netlist's      with the patched RTL (sign-off)
                                                                                  cones of all three change.
R27     The hold rule left out the new registers' own D inputs, the     moderate  The plan names them. The stage already read them (their D       ECO stage's hold report after
        ECO's only path across a level.                                           inputs are among the changed registers).                        routing; sign-off hold
R28     The fanout rule named register outputs only, while partition    moderate  The plan says any net that the cones join. The stage            sign-off ``electrical`` (fanout)
        pins also feed the cones.                                                 already buffered every such net.
R29     The goal of 15 hold delay cells did not follow from the 21      minor     One cell a pin: cells added 380.                                sign-off goals
        pins that the hold rule reads.
R30     The reason for the buffers after three delay cells did not      minor     The plan gives sign-off's 351 fF on the rerouted wire           sign-off ``electrical``
        follow, since release 1.0's wire had passed.                              against 300 fF.                                                 (capacitance)
R31     No step read hold at the sinks of clock leaves that gained a    minor     Sign-off reads hold on every path in both modes, and the        sign-off ``slack``; flat timing
        flop, nor on the pin-buffered scan paths.                                 stage's whole-design worst hold is printed after routing.
R32     A spare group had no delay cell and one buffer, short of what   moderate  Two delay cells and two buffers a group.                        plan, section Spare cells
        this ECO needed at its new pins.
R33     Spares serve no function, against the requirements.             minor     They go into the next release only with the customer's          plan, section Spare cells
                                                                                  agreement.
======  ==============================================================  ========  ==============================================================  ====================================

Review of release 2.0
---------------------

The plan's section Clock gating was reviewed from the requirements and the
plan alone, before the gated layouts were signed off. Each row gives what
was done about it and the run that covers it.

======  ==============================================================  ========  ==============================================================  ====================================
id      failing case                                                    severity  fix                                                             covered by
======  ==============================================================  ========  ==============================================================  ====================================
R34     The plan said that release 2.0 keeps release 1.1's function,    serious   The gated RTL is release 1.1's RTL with gates added (the plan   make cosim and make cosim_bad;
        but equivalence of the gated netlist with its own RTL can't               says so). Each gated module runs beside its release-1.1 form    sign-off bench on the locked bench
        show it, and the plan didn't say that the gated RTL starts                on random inputs with resets, and every output and shared       of 1.1
        from release 1.1's.                                                       register is compared at every edge.
R35     Banks cleared by events (hot reset, link loss, a port reset)    serious   Every gate's enable includes its bank's clear. The              bench reset_core, reset_port,
        keep stale state behind a closed gate if the enable leaves out            co-simulation asserts resets at random mid-run.                 link_control; make cosim; make
        the clear.                                                                                                                                reset_x_sim
R36     The gates' test enables (scan_en) were not said to be           moderate  The function constraints hold scan_en at 0 and the shift        sign-off constrained and slack, both
        constrained.                                                              constraints at 1 by case analysis, so the test-enable pins are  modes
                                                                                  static and the gating checks sit on the enables alone.
R37     How the tree builder treats the gates, and the skew and         serious   In the partition the builder balances the branches behind the   make measure, make top_measure, flat
        insertion they add, were not set.                                         gates itself. At the top each gate is copied for every leaf     timing (insertion and skew),
                                                                                  cluster of its registers and drives it through one leaf         sign-off clocks
                                                                                  buffer, and the taps are evened out afterwards (plan, section
                                                                                  Clock gating).
R38     A gate level in the pclk trees could eat the PIPE transmit      serious   The partition's port budgets are met at every corner with the   sign-off slack and clocks of the
        margin and lengthen the receive hold shortfall.                           gated trees.                                                    partition (port paths), flat timing
R39     The scan_clk trunk's delay cells were chosen on trees without   moderate  The trunk is kept; shift is signed off on the gated layout.     sign-off slack in shift at the top;
        gates, so the shift arrivals move.                                                                                                        flat timing in shift
R40     Hold at the gates' enables, such as those from tx_ready, and    moderate  Sign-off times the gating checks for hold too. The hold         sign-off slack; make measure and
        the hold-buffer budget were not estimated.                                buffers are measured at each level.                             make top_measure (hold buffers)
R41     A gate model that drives its clock by a nonblocking assignment  moderate  The RTL instantiates the kit's gate, and the project's          sign-off bench and gatesim; make
        or a delay would let gated registers sample late.                         two-state model drives the gated clock by a continuous          cosim
                                                                                  assignment from a latch that is open while the clock is low.
R42     An enable stuck open or too wide passes wherever D equals Q,    moderate  The co-simulation compares every held register in every cycle,  sign-off mutants at both levels;
        and one stuck closed passes where the held value is never                 gates closed included. Mutants are drawn on the gated RTL at    make cosim; make credit_return
        read.                                                                     both levels. The locked bench has no per-gate coverage bins.
R43     The power estimate and its 5% margin rested on a model, and     moderate  Behind every gate the tree's buffers lie behind the gate, so    sign-off power and goals at both
        the goals could have come from a built tree.                              they go quiet with it, as the model assumes. Two layouts of     levels
                                                                                  the gated partition measured 24.4 and 24.2 mW against the
                                                                                  estimate of 24.6 mW before the goals were set.
R44     Duties and power come from the whole workload run, idle time    minor     The workload run is the one on which the release's power is     sign-off power (annotated pins)
        included, and gated nets need their own activity.                         measured. Sign-off annotates every pin from the netlist's own
                                                                                  simulation.
R45     The new outline's die, band and pins were not carried through.  moderate  The plan gives the die and the band, and the flow derives       make check_floorplan, make
                                                                                  pins, grid and supply feed from the outline.                    top_measure (channels), sign-off ir
                                                                                                                                                  and placement
R46     The wrapper list left out psw_clock_gate, and the tools'        minor     The plan lists the wrapper. Synthesis keeps every gate it is    gate counts in the synthesis
        treatment of gates was not stated.                                        given (103 in the partition, 107 of 110 at the top, where       reports; sign-off equiv, rtl and
                                                                                  three drive only unread flops).                                 crossings
R47     Some figures did not recompute (83% not 84%, about 1% of SRAM   minor     Corrected in the plan.                                          plan, section Clock gating
        accesses, the partition's area).
======  ==============================================================  ========  ==============================================================  ====================================

Review of release 2.1
---------------------

The plan's section Credit status timing, which registers each arbiter's
credit status before it crosses the band, was reviewed from the
requirements and the plan alone. The reviewer recomputed the budgets and
worked the older status through grants, reservations, DL_Up changes and
resets. R48 and R49 hold for release 2.0 as well, and neither depends on
the change.

======  ==============================================================  ========  ==============================================================  ====================================
id      failing case                                                    severity  fix                                                             covered by
======  ==============================================================  ========  ==============================================================  ====================================
R48     A partner starts a 256-byte TLP only when its 16 data credits   serious   The credits are fixed by the payload SRAM, which can't give     none: the workload mixes completions
        are all free. With 40 cycles of outside latency each way the              both types the 65 credits that 40 cycles need. The plan gives   with posted writes and its partners
        last block returns about 280 cycles after the start, so a                 the loop by the whole-TLP rule and the outside latency that     answer sooner. README, Known
        stream of completions alone into one port runs at about 90%               keeps line rate (about 27 cycles each way for completions       weaknesses
        with 60 CplD, and posted writes alone at about 98% with 64 PD.            alone, 38 for posted writes alone), and the integration notes
        The plan said 260 cycles and 3.7 TLPs.                                    carry it.
R49     A route unit offers an eligible head that fits before one that  moderate  None in release 2.1. Release 2.2 counts the pops that pass      release 2.2: ECO bench
        doesn't, so a 256-byte completion that never fits when the                over a posted or completion head, and at 4 the head is offered  ``forward_progress``; make model
        choice is made is never offered, and the arbiter's reservation            and held until granted (plan, section Forward progress; review  (its release 2.1 variant stops on
        never protects it, while the same port's posted writes keep               R54 to R60).                                                    the case)
        fitting and small completions from another port take each
        returned credit.
R50     The budget of the status logic ending at the sent register      moderate  The plan gives the measured arrivals of the release layout,     flat timing at slow in func (make
        rested on 0.1 ns of skew between the two registers and had no             derate included, and the setup goal of 0.4 ns stands in both    flat_timing); sign-off slack and
        row for the 5% derate. At the 0.6 ns skew limit it comes to               sign-off configurations.                                        goals
        8.09 ns.
R51     The plan said that the copies of cycle g+2 hold the route       minor     The plan states that the arbiter loads its grant and commit     make arbiter_check (status against
        unit's own grant of cycle g. If the commit register took the              registers at the same edge, so its status in the grant cycle    the frozen arbiter); make
        grant a cycle after the grant register, they would hold it                holds the commit.                                               credit_cosim (copies exactly one
        only in g+3.                                                                                                                              cycle behind release 2.0's)
R52     The 1.5 ns said to be left on the limit paths did not follow.   minor     The plan gives the measured slack of the limit paths.           flat timing at slow in func
        They share the subtraction and clamp with the commit path,
        which leaves about 0.7 ns.
R53     The argument that the status settles without grants left out    minor     The plan argues from monotonic change: limits and replay space  plan, section Credit status timing
        replay space, which rises for hundreds of cycles after an Ack.            only rise, and DL_Up low clears the counts.
======  ==============================================================  ========  ==============================================================  ====================================

Review of release 2.2
---------------------

The plan's section Forward progress, which bounds how often a route unit
passes over a head that lacks credits, was reviewed from the requirements
and the plan alone. The reviewer worked the bound, the ordering rules,
deadlock, line rate and credit return through concrete cases. R55 and R56
are open: each needs a change of the arbiter, which release 2.2 leaves as
it is.

======  ==============================================================  ========  ==============================================================  ====================================
id      failing case                                                    severity  fix                                                             covered by
======  ==============================================================  ========  ==============================================================  ====================================
R54     The route unit's bound of 6 pops was argued from two extras     minor     The plan and the interface state the count stopping at 4,       make model (bound invariant at the
        that can't both happen, and the saturation of the count and               clearing winning, and the bound as 4 pops, one decided before   route unit); ECO bench
        whether clearing or counting wins in one cycle were unstated.             the count takes effect, and one if the other head insists       ``forward_progress`` and
        A count that wrapped would end the insisting. With discards               first. A head that insists while it fits loses nothing.         ``posted_insists``
        counting, a fitting head can reach 4 while its port discards
        heads.
R55     A non-posted head's wait has no bound. Another port's non-      serious   None in release 2.2. A non-posted head can't insist, since      none. README, Known weaknesses
        posted requests take each returned credit at its destination              posted requests and completions must be able to pass it. A
        while its own port's posted writes keep fitting elsewhere, so             bound needs a reservation request from the route unit beside
        it is offered only when the copies already show the credits               its offer, which changes the arbiter. The plan and the
        gone, and the offer is withdrawn as soon as another head fits.            interface state the wait as unbounded in the switch.
R56     The reservation holds a credit type and not replay space. A     serious   None in release 2.2. A bound needs the arbiter to hold replay   none. README, Known weaknesses
        posted head that insists while its destination's replay buffer            space for the holder of a reservation. The plan and the
        stays nearly full behind a stream of small completions from               interface state the case.
        another port fails on space at every turn, the completions
        keep fitting into the space that Acks free, and its port
        offers nothing else meanwhile.
R57     The plan said an insisting head waits for at most three grants  moderate  The plan and the interface state the wait as the holders of     plan, section Forward progress. The
        at its destination. While another slot holds the type's                   its type ahead of it (at most one a slot), its own credits,     model's arbiter has two slots and
        reservation, the head can't reserve, heads of other types are             and at most three grants of other types after them.             does not reach it
        granted without count, and up to three holders of its type go
        first, each waiting for its own credits.
R58     The model has one arbiter with two slots and no replay space,   moderate  The plan says what the model leaves out and no longer cites it  make model
        so it can't reach R56 or R57, or a wait across destinations,              for waits across destinations.
        though the plan cited it for deadlock.
R59     The offer is held until granted, with routing again as the      minor     The plan and the interface add the head leaving its queue to    ECO bench ``insist_link_down`` (the
        only stated exception. The withdrawal when the head's own port            the withdrawals, and the count clears with it.                  destination goes down while the head
        goes down or is reset, and the counts clearing then, were                                                                                 insists). A source port going down
        unstated.                                                                                                                                 while its head insists: none
R60     The plan said an insisting posted head may hold back the        minor     Text corrected: the posted head passes older heads, which the   plan, section Forward progress
        port's non-posted and completion heads because neither may                rules allow.
        pass a posted request. They are older than it, so it is the
        posted head that passes them.
======  ==============================================================  ========  ==============================================================  ====================================

Review of release 3.0
---------------------

The plan's section Deep-buffer derivative was reviewed by one reviewer
given only the requirements and the plan, who redid its arithmetic and
worked the credit loop, the Ack loop and the budgets through concrete
cases. Every finding changed the plan's text or figures, and the
derivative's layout confirmed R63.

======  ==============================================================  ========  ==============================================================  ====================================
id      failing case                                                    severity  fix                                                             covered by
======  ==============================================================  ========  ==============================================================  ====================================
R61     An UpdateFC held by its type's 32-cycle spacing lets a          moderate  None in the RTL. The plan states the worst wait as 31 + 68 =    plan, section Outside latency and
        256-byte TLP start a cycle before the spacing ends, and then              99 cycles, as the flow-control scheduler and the framer give    line rate (arithmetic); make
        waits for that TLP, 99 cycles in all. The plan said the two               it, and the largest latencies at that wait as 137 and 119       longlink at 40 cycles
        waits never add, took 68 cycles as the worst and gave 159 and             cycles.
        141 cycles as the largest latencies.
R62     The deeper pclk tree was checked only against the 2.7 ns        minor     The plan states 4.16 ns as the requirement with the insertion   sign-off's port budgets in the slack
        insertion limit. Read as a path, the plan's 4.16 ns transmit              in the path, and gives the derivative's worst output: launched  run of psw_port_deep
        figure left no slack, so one more tree level of 0.15 ns would             at 1.51 ns, at the pin at 2.43 ns, 1.33 ns inside the
        fail the PIPE transmit budget.                                            partition's 3.76 ns. pclk in the partition is 1.53 ns at slow.
R63     The 1024x32's read and hold timing was not derived. Its clock   serious   The payload SRAM's read clock leaves the tree for the core_clk  sign-off's slack run of
        to DOUT is 7.42 ns at slow against 6.56 ns for the 512x32, and            port net, about 0.8 ns ahead of the capture registers, which    psw_port_deep
        with the macro on the tree the payload read missed setup by               stay plain flops off the scan chains. Setup +0.462 ns at slow.
        0.185 ns.                                                                 A hold ECO stage repairs the header SRAM's address pins.
R64     A write with a 4-DW header takes 70 cycles on the link, not     minor     Text corrected, derived from the 70-cycle link time.            plan, section Replay buffer and the
        69, so its replay buffer limit is 89 cycles each way (87 with                                                                             Ack loop (arithmetic)
        a digest), not 86.
R65     The loop allowed 8 cycles from routing to the first stream      minor     The step is counted from the RTL's registers as 21 cycles. The  make longlink_base; make
        word, where the plan's own pipeline gives 9 from the offer                model's limits become 169 and 151 cycles (the bench's 172 and   longlink_sweep
        alone, before the route stages and the header words.                      150 to 159), and the base's 31 and 21.
R66     The plan said pclk stays inside the 2.2 to 2.5 ns aimed at,     minor     The plan gives the measured 1.53 ns in the partition, below     the flow's clock tree check of
        while its own estimate was 1.9 ns.                                        the limit and below the range that the receive hold budget      psw_port_deep
                                                                                  assumed.
R67     The plan said the goal's margin does not cover the true access  minor     Text corrected. The plan states the rule (reads and writes      sign-off goals power_mw of both
        energy, but 25.95 + 0.89 = 26.84 mW is under 27.2 mW. The                 both at 0.458 x 0.458, which gives 2.11 mW for the 512x32) and  levels
        stated rule, writes at 0.458 x 0.458 and reads at 0.458 of                the run that gives the duty.
        cycles, gives 3.17 mW for the 512x32, not 2.12 mW.
R68     The derivative scaled a top drop of 0.60% while section Power   minor     The plan names the runs: 0.75% at release 1.1's 201 mW          sign-off's IR check of
        gave 0.75%, and neither named its run. From 0.75% the                     (top_route_4) and 0.60% from release 2.2's sign-off             redbud_psw_deep
        derivative would reach 0.87%.                                             (eco2_route_1).
R69     The derivative gave the east column as 507 um, section          minor     Section Partition derives 507 um from release 2.0's core.       plan, section Partition (arithmetic)
        Partition as about 480 um.
R70     The base section took the partner's Ack after 64 cycles and     minor     The base section uses 117 cycles and gives 346 held words       make longlink (egress cases at 40
        said the buffer covers the round trip twice over. With the                against 445.                                                    cycles); make longlink_max
        Base Specification's 117 cycles the loop at 40 cycles is 358
        cycles, against 483 cycles of link that the buffer holds.
======  ==============================================================  ========  ==============================================================  ====================================
