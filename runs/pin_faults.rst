Faults that only the corner-case bench shows at the pins
========================================================

Two one-line faults of the RTL passed every run of CI on e9ab064, the
locked bench, release 2.2's bench and the corner-case bench
(``tb/redbud_psw_cases_tb.sv``) alike. No RTL was changed for them. Three
runs were added to the corner-case bench, written from the interface
specification, and ``make cases_faults`` (in CI) puts each fault on a copy
of the RTL and requires its run to fail. The figures below come from
``make cases_bench``, ``make deep_cases_bench`` and ``make cases_faults``
on commit 5ef041e.

The faults
----------

==========================  ==========================================================================
fault (tests/cases/)        change
==========================  ==========================================================================
fault_framer_issue_load     ``psw_tx_framer.sv`` line 256: ``(advance && !link_inactive && (plan_state
                            == PLAN_DLLP))`` becomes ``(advance || !link_inactive && (plan_state ==
                            PLAN_DLLP))``
fault_replay_not_after      ``psw_replay_engine.sv`` line 208: ``seq_not_after`` returns ``(lead ==
                            12'd0) && lead[11]`` where it returned ``||``, so it is always false
fault_replay_release_hold   ``psw_replay_engine.sv`` line 394: ``reading_released`` is ``1'b0``
==========================  ==========================================================================

The first two faults are the ones that passed CI. The third holds off only
the second use of ``seq_not_after`` (below) and was written to show that
replay_release_stall sees that use alone.

What each fault does at the pins:

- fault_framer_issue_load. The framer's slot register then also loads in
  every cycle in which the MAC takes a word, and in a cycle with
  ``tx_ready`` low while the planner holds a DLLP's second slot. Only the
  second matters: a stall in the cycle after a DLLP is picked writes the
  second slot's bytes (CRC and byte 3) over the first slot's before the
  first word has moved on, and the DLLP goes out with a bad CRC. No bench
  held ``tx_ready`` low while a link was up, so no run could see it.
- fault_replay_not_after. ``seq_not_after`` has two uses. With the first,
  an Ack that releases TLPs ahead of a running replay no longer moves the
  cursor past them, and they are sent again after the Ack. The interface
  specification (section Transmit and replay) says that a replay skips
  TLPs released while it runs. The partner takes them as duplicates, so no
  data is lost, and no run checked the rule. With the second, the words
  and tracking entry of a released TLP that the framer is still reading
  return to the egress writer at once, where the specification returns
  them only after its last word has been read. During a long ``tx_ready``
  stall the writer can then overwrite words still to be sent.

The runs
--------

=====================  ============================================================  ====================================
run                    what it does                                                  base, this commit
=====================  ============================================================  ====================================
tx_ready_gaps          every partner holds ``tx_ready`` low in 30% of the cycles,    pass: 229 DLLPs, 190 of them within
                       at random, for 16 us of traffic every way (posted writes      five cycles of a stall; 145 TLPs;
                       and completions), with TLPs of bad LCRC into port 1, a TLP    one replay each at ports 2 and 3
                       of port 2 discarded by its partner and port 3's Acks held
                       for 800 cycles
replay_skip_released   20 rounds: port 3's partner holds its Acks while six writes   pass: 20 replays, 20 Acks released
                       leave port 3, REPLAY_TIMER replays them, and the partner      TLPs ahead of the TLP being sent;
                       lets its Ack of the sixth go 0 to 95 cycles (5 per round)     4 released TLPs started, the
                       after the STP of the replay's first TLP                       latest 7 cycles after the Ack's END
replay_release_stall   6 rounds: the same six writes of 67 words, with               pass: 6 replays, 6 Acks released
                       ``tx_ready`` held low from 0 to 20 cycles after the           TLPs ahead of the TLP being sent
                       replay's first STP for 6 us, while the Ack releases all
                       six and four more writes of 67 words wait
=====================  ============================================================  ====================================

On the derivative the three runs pass as well (tx_ready_gaps: 255 DLLPs,
205 after a stall, 167 TLPs; the two replay runs give the same figures as
the base). The eleven earlier runs pass on both products.

The checks that judge them are the partners' (DLLP CRC, TLP LCRC, numbers,
replayed bytes, credits), the scoreboard's (every TLP delivered with its
bytes) and a new watch on released TLPs: with ``watch_release`` set for a
port, a TLP whose STP the MAC takes 21 or more cycles with ``tx_ready``
high after the END of an Ack or Nak that covers it is an error. The bound
is the specification's: an Ack or Nak takes effect within 16 cycles of its
END on ``rx_data``, and the framer picks a packet when the MAC takes the
fourth word before its first word. A TLP picked before the Ack took effect
goes out whole, which the 20 cycles allow.

Each run also checks that it reached its case: tx_ready_gaps needs at
least 100 DLLPs that left within five cycles of a stall and a replay at
ports 2 and 3; the replay runs need a replay in every round and an Ack
that released TLPs ahead of the TLP being sent in every round.

The faults and the runs
-----------------------

``make cases_faults`` on commit 5ef041e, about 3 minutes:

===========================  =====================  =================================================================
fault                        run                    first message with the cause
===========================  =====================  =================================================================
fault_framer_issue_load      tx_ready_gaps          partner 3 at 8,034 ns: DLLP 00 b3 62 00 with bad CRC
fault_replay_not_after       replay_skip_released   port 3: the STP of TLP 1 left tx_data 65 cycles with tx_ready
                                                    high after the END of the Ack or Nak 5 that released it
fault_replay_not_after       replay_release_stall   partner 3 at 19,362 ns: TLP 0 was sent again with different bytes
fault_replay_release_hold    replay_release_stall   partner 3 at 19,362 ns: TLP 0 was sent again with different bytes
===========================  =====================  =================================================================

The target then runs replay_skip_released on fault_framer_issue_load,
where it passes, and requires its own check to report that pair as not
caught, which it did. fault_framer_issue_load passes replay_skip_released
and replay_release_stall, and fault_replay_release_hold was not run on the
other two runs.

Sign-off's mutants with the corner-case bench
---------------------------------------------

``make cases_mutants`` (base, outside a release) drew both levels' mutants
again on commit 5ef041e with all fourteen runs beside the locked bench, in
14 minutes. The survivors are those of the draw before the three runs:
partition 16 and 21 (all) and 94 and 95 (control), top 9 and 10 (all) and
95 and 108 (control). Neither of the two faults above is among sign-off's
mutants; partition mutant 98 changes the same line of
``psw_replay_engine.sv`` (``lead == 12'd0`` stuck at 1), and the locked
bench's errors_tx catches it.

Probes
------

On the base, tx_ready_gaps passed with seeds 1 to 60 (``+seed=N``), and
replay_skip_released and replay_release_stall with seeds 1 to 12. Earlier
forms of tx_ready_gaps failed on the RTL, with the default seed on the
partners' check of replay starts and with seed 5 on the Ack-delay check.
Both causes lie in the partner, in counting cycles with ``tx_ready`` low:

- Its check of replay starts counts REPLAY_TIMER over cycles with
  ``tx_ready`` high only, while the port's REPLAY_TIMER counts every pclk
  cycle (section Transmit and replay), so a timer replay under stalls
  looked too early. Partner 3's check of replay starts is off in
  tx_ready_gaps, and port 2's partner discards one TLP, not two, so that
  port 2 replays on a Nak only.
- Its Ack-delay check takes a TLP as covered by an Ack whose END comes 10
  cycles after the TLP's, counting stalled cycles, where the specification
  counts only cycles with ``tx_ready`` high (section Sideband). With seed
  5, TLP 14 ended on port 3's ``rx_data`` 14 cycles before the END of Ack
  13, 8 of them with ``tx_ready`` high, so Ack 13 could leave it out; the
  partner then timed Ack 15, whose timer TLP 14 had started, from TLP 15
  and found it one cycle early. Every partner's ``check_ack_delay`` is off
  in tx_ready_gaps; ``check_ack_latency``, the partner's own replay timer,
  stays on.

The partner is part of the locked bench and was not changed.

Left out
--------

- No run checks the port's Ack delay (26 cycles at least, 98 with
  ``tx_ready`` high at most) or its replay starts under ``tx_ready``
  stalls, for the reasons above.
- The watch counts the 16 cycles of a release over cycles with
  ``tx_ready`` high only, so in a run with stalls it can let a late STP
  pass, never fail a timely one.
- The replay runs drive port 3 only, and every Ack in them releases every
  TLP outstanding; no run has an Ack that releases part of a running
  replay.
- tx_ready_gaps has one stall rate (30%) and 16 us of traffic; nothing at
  the pins shows that a stall met the cycle right after a DLLP pick, and
  the run rests on the count of DLLPs that left within five cycles of a
  stall.
- replay_release_stall rests on the partner's comparison of replayed
  bytes: nothing at the pins shows the writes held back during the stall.
