Partition mutants
=================

The partition's mutant check was run again on commit 0456846, whose RTL and
testbench are those of ba4c81f, with the sign-off command's lock, design,
bench and mutants checks. It took 268 s for the mutants. The bench passed at
both levels before it (17 of 17 items at the partition, 20 of 20 at the top,
line rate 100%).

=======  ==========  ========  ======  ===========
draw     caught      percent   bar     equivalent
=======  ==========  ========  ======  ===========
all      26 of 30    86.7%     85%     1 (11)
control  16 of 20    80%       70%     1 (90)
=======  ==========  ========  ======  ===========

The survivors are 0, 6, 15 and 20 in the whole draw and 91, 96, 97 and 101
in control. Mutants 15 and 91 are new since the run before. Both change a
register that no output reads in the cycles where it differs, so no test at
the partition's ports can see them, and we left the testbench as it was.

Survivor 15
-----------

``ig_pop_type_q`` loses its reset (``psw_port.sv``, core_clk input
registers). It then keeps the type it held when ``core_half_rst_n``
asserted, or samples ``ig_pop_type`` during the reset, until the first
core_clk edge after release. ``ig_pop_q`` is in the same process, is reset,
and loads on that same edge, so in every cycle where the two versions of
``ig_pop_type_q`` differ the pop is 0. Inside the ingress reader every use
of ``pop_type`` is qualified by ``pop``: the per-queue pop decode, the
stream start (``pop && !pop_drop``), the header port's busy term and the
read pointer update. The head fields indexed by ``pop_type`` are loaded
only at a stream start. Nothing else in the partition reads the register.
A pop in the first cycle after a reset is sampled by both registers
together, so it can't tell the versions apart either.

Survivor 91
-----------

The load condition of ``payload_last`` alone is inverted (``psw_ingress_write.sv``,
write stage). The mutant loads ``PAYLOAD_LAST[tlp_queue]`` in every cycle
except one that places a TLP's first doubleword, and holds it there.
``tlp_queue`` changes only on the edge into such a first-word cycle, so the
mutant's value equals the queue's own end address in every cycle except
the one right after a first word, where it still holds the previous TLP's
end. ``payload_last`` is read only to wrap ``payload_addr`` when a payload
doubleword is placed. The doubleword placed right after the first one is
always header word 1, because every header has three or four words and a
gap in the stream only delays the reload. The wrong value is therefore
never read, whatever the TLP shape or queue order.

Checks run
----------

Neither mutant was seen by the bench, as expected from the reasoning. To
back the reasoning we built, by hand and outside the project, a miter of
each changed module against the original (the ingress writer for 91, and
the ingress reader with its north-edge pop registers for 15), with every
input free, resets included, from a zero start, and ran ABC's pdr on it.
Neither proof finished within 800 s. No output differed within 80 cycles
for 91 and 21 cycles for 15, and a bounded check of 91 then reached 110
cycles in 240 s with none. That depth covers wraps of the 16-word
non-posted payload region but not of the posted or completion regions.
The same miters with a change that is visible (``payload_last`` never
loaded, and ``ig_pop_q`` never reset) failed in frames 8 and 4, so the
miters do compare the outputs.

=========  ==================  ============================  ==================
survivor   fate                reason                        evidence
=========  ==================  ============================  ==================
15         equivalent          type read only with pop       reasoning, bounded
                                                             proof to 21 cycles
91         equivalent          end read only on payload      reasoning, bounded
                               words, never header word 1    check to 110 cycles
=========  ==================  ============================  ==================

Not done: an unbounded proof of either mutant.
