Partition mutants
=================

The partition's mutants were drawn again on the RTL of ba4c81f after four
checks were added to the bench, with the sign-off command's lock, design,
bench and mutants checks. The mutants took 215 s. The bench passed at both
levels before the draw (17 of 17 items at the partition, 20 of 20 at the
top, line rate 100%, 12.9 s of simulation at the partition), and line and
branch coverage at the top stayed at 99.4% and 98.4%.

=======  ==========================  ==========================  ======
draw     before                      after                       bar
=======  ==========================  ==========================  ======
all      26 of 30 (86.7%)            28 of 30 (93.3%)            85%
control  16 of 20 (80%)              19 of 20 (95%)              70%
=======  ==========================  ==========================  ======

Before, the survivors were 0, 6, 15 and 20 in the whole draw and 91, 96, 97
and 101 in control. Now only 0 and 20 survive in the whole draw and 111 in
control. Mutant 15 was set aside by the command's rule for reads that no
output uses, and 91 was proved equivalent this time, so both were redrawn
(31 and 111).

Checks added
------------

Four survivors were changes that the specification allowed or did not
state, so we first wrote the rule down in the interface (sections Receive,
Transmit and replay, Advertised credits and the ingress stream rules) from
what the RTL does, then checked exactly that. Each check was seen to fail on
its mutant:

============  ==================================  =================================================
mutant        change                              check that now catches it
============  ==================================  =================================================
6             the Ack timer counts by two         the Ack's END leaves 27 to 98 cycles after the
                                                  END of the TLP that started the timer. The mutant
                                                  gave 19 (workload)
96            the completion head's DW0 bit 7     every header bit passes unchanged, reserved ones
              takes the last header word's bit 7  too. Half of the bench's completions now carry the
                                                  reserved bit 7 of DW2, and the mutant lengthened a
                                                  268-byte TLP to 780 (workload)
97            every Ack during a replay moves     a replay starts only on a Nak or REPLAY_TIMER, and
              the cursor back                     errors_tx now holds a Nak back so that a long
                                                  replay is overtaken by Acks. The mutant sent TLP 70
                                                  after 71 with no Nak (errors_tx)
101           any UpdateFC restarts the spacing   the spacing is counted for each type alone. A read
              of every type                       and a completion freed together gave UpdateFCs 6
                                                  cycles apart, and 35 with the mutant (fc_refresh)
============  ==================================  =================================================

The record before this one called 96 an extra duplicate replay. The draw
shows that it is the head-word write of the completion queue, which only a
completion with its reserved bit set can show.

Survivors
---------

============  ==========================================  ================================================
mutant        change                                      fate
============  ==========================================  ================================================
0             ``tlp_blocks`` never reset                  survives. It is written at every first
                                                          doubleword before any read, not fully traced
20            inverted SRAM write clock                   survives. It is visible only in timing
111           the credit ring entry is captured one       survives, within the specification (below)
              core_clk cycle late
============  ==========================================  ================================================

Mutant 111 inverts the capture condition of ``captured`` alone in the credit
crossing. The limit register then holds for the one cycle in which the
synchronized index moves, and loads the new entry in the cycle after, and
from then on it reloads the same entry every cycle. That entry stays still
for at least six pclk cycles after its write, so the reloads change nothing.
Credit return to the ``fc_`` limit registers then takes one cycle more. The
credit-return bench measured at most 6 core_clk cycles over every phase,
so the mutant gives 7, which is the specification's limit. Only that bench
sees the registers, and it is not part of the mutant runs. We left the
limit at 7 cycles, since the plan's budget and the top's route units rest
on it.

Survivors 15 and 91 of the draw before
--------------------------------------

``ig_pop_type_q`` losing its reset (15) keeps the type it held when
``core_half_rst_n`` asserted, or samples ``ig_pop_type`` during the reset,
until the first core_clk edge after release. ``ig_pop_q`` is in the same
process, is reset, and loads on that same edge, so in every cycle where the
two versions differ the pop is 0. Inside the ingress reader every use of
``pop_type`` is qualified by ``pop``.

Inverting the load condition of ``payload_last`` alone (91) loads
``PAYLOAD_LAST[tlp_queue]`` in every cycle except one that places a TLP's
first doubleword. The wrong value is read only to wrap ``payload_addr`` on a
payload doubleword, and the doubleword after a first one is always header
word 1, so it is never read. The command now proves this.

Before this draw, a miter of each changed module against the original, run
by hand outside the project with ABC's pdr, showed no difference within 21
cycles for 15 and 110 cycles for 91, and neither proof finished within
800 s. The same miters with a visible change failed in frames 8 and 4.

Gate-level runs and what was not done
-------------------------------------

The changed bench also passed the gate-level runs at both levels (24 of 24
items each, on the synthesized and final netlists of the release), and all
twelve runs passed on the RTL and bench of ECO 1 with its patches applied.
The top's draw was repeated too and did not change: 30 of 30 and 17 of 20
in control, with 94, 110 and 112 surviving as before. The survivors 0 and
20 have no unbounded proof.
