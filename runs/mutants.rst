Surviving mutants
=================

Sign-off's mutation check (release-6-record) caught 28 of 30 mutants and
all control mutants. We read both survivors against the specification and
the RTL, and ran each by hand against the bench and in a differential
simulation: a copy of the RTL with the mutation beside the real one, both
fed the same inputs, every output compared at every clock. Both are
equivalent at the ports in two-state simulation, which is what the
mutation check runs, so no bench phase can catch them; the bench is
unchanged.

Survivor 2: offset_q of slot 8 not reset
----------------------------------------

The mutant removes the reset of ``offset_q`` in
``g_lane[1].u_lane.u_handover.g_slot[0]`` (``rtl/sfu_lane_handover.sv``,
line 232). The offset reaches an output only through the handover product
``h1_offset * h1_weight``, and each weight travels with the offset of the
same slot. A core reset clears the weight, and a weight becomes non-zero
only on a handover start, whose write enable also loads the offset on the
same edge, or by counting down from a non-zero weight. So a weight that is
not 0 always sits beside an offset loaded after the last reset, equal in
both designs, and while the offsets differ the product is 0 in both.

The reset is there so that a four-state simulation never multiplies an
unknown offset. The unchanged bench in the four-state simulator
(``BENCH_SIM=four-state tb/run.sh handover drift``) does catch this mutant
(slot 8 position unknown in frame 0), and passes on the real RTL.

Survivor 11: f4_valid stuck at 1 in the state write of pair 0
-------------------------------------------------------------

The mutant writes the filter state of lane 0, pair 0
(``rtl/sfu_lane_filter.sv``, line 273) in cycles where F4 holds no valid
slot but its select registers still hold slot 1. Frames always run slots 0
to 7 on consecutive cycles, so that state arises only when a core reset
clears the valid bits between slot 1 and slot 2. The same reset clears
every history bit, so pair 0's next frame is a reseed: slot 0 is even and
its state result reaches no output, slot 1's reseed ignores the state it
reads, and slot 1's own write then sets the state equally in both designs.

Evidence
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Real RTL
     - Survivor 2
     - Survivor 11
   * - 12 bench runs
     - pass
     - pass
     - pass
   * - Differential run, zero, all-ones and random start
     -
     - 0 differences
     - 0 differences
   * - Four-state bench, handover and drift
     - pass
     - fails (slot 8 unknown)
     - pass

The differential runs covered all 12 bench tests and a stress sequence of
40 core resets swept over every phase of traffic with handover ramps
running. The mutations were active: the mutated registers differed from the
real ones in up to 94,514 cycles (survivor 2) and 933 cycles (survivor 11).
A third, non-equivalent mutant that blocks pair 0's state write was caught
at once, which shows the comparison works. The harness was a scratch build
and is not part of the project.

Release 1.2: survivor 107, show_live_q stuck at 1 in the BIST read-back
-----------------------------------------------------------------------

Sign-off's mutation check on the folded RTL with the BIST port's clock gate
(run fn-1.2, ``make function-signoff`` on the sources of commit 51ed6bf)
caught 28 of 30 mutants and 19 of 20 control mutants. Survivors 2 and 10
are the two above (the draw numbers the second one 10 now). Survivor 107
is new, because the gate changed the text of the read-back block and the
draw moved there.

The mutant loads ``u_bist.held_data_q`` on every edge of the port's gated
clock instead of only while ``show_live_q`` is 1
(``rtl/sfu_bist_port.sv``, the read-back register). bist_dout shows
``held_data_q`` only outside the live cycle, and ``live_data`` is the
selected SRAM's read data, which changes only when that SRAM is read. In
BIST mode no other read reaches the SRAM, so the held word equals the live
one, and once the gate closes the register stops in both designs. By
reading the RTL and the SRAM model, a difference needs a functional map
read of the selected SRAM while bist_en is 1 and BIST mode has not yet
started, or has just ended, with bist_dout checked in that window. The
locked testbench does not catch it. This was worked out by reading; no
differential run was made.

A test for the next function job: after a BIST read, keep bist_en at 1,
let frames read the maps before the unit is idle, and check that bist_dout
still shows the word of the BIST read.

Release 1.4: survivor 107 killed
--------------------------------

Release 1.4's bench, in ``eco/saturated_clear.patch``, keeps checking
bist_dout after a BIST read while bist_en stays at 1 and frames read the
maps before BIST mode starts. Applied by hand to a scratch copy of
``rtl/sfu_bist_port.sv`` (``if (1'b1)`` in the ``held_data_q`` block), the
mutant fails the ``bist`` run (``bist_dout 00000000facb00cc, expected
00000000fc12fe33``); release 1.3's bench passes it, and the new bench
passes the unmutated RTL.

Sign-off's mutation check on the patched copy (run fn-1.4, ``make
eco-function-signoff`` on commit 1437155's patch) caught 28 of 30 mutants
(93.3 %) and 20 of 20 control mutants (2 more proved equivalent, 3 set
aside by rule). Mutant 107 was drawn again and caught by ``+test=bist``.
Survivors 2 and 10 are the two explained above.

Release 1.5, second draw: survivors 2, 99 and 106
-------------------------------------------------

Sign-off's mutation check with the alternative draw (run mut-1.5-s2,
``--seed 2``) on release 1.5's RTL left three survivors. The default draw
(run fn-1.5) leaves only survivors 2 and 10 above. Two of the new ones
change the ports under legal stimulus and now have tests. The third cannot
be seen at the ports.

Survivor 2 of this draw inverts bit 7 of slot 8's select in
``cross_selected_new`` of lane 0 (``rtl/sfu_lane_delay.sv``, line 160).
That word gives the cross coordinate only to the slot that carries a
commit token, and it holds the cross slot from the shadow copy. The cross
case uses coordinate shifts of 9 to 11, so bit 7 never reached a map
index or fraction. The new case ``cross_token`` has 32 commits carried by
frames. Each one moves every slot's cross slot and sets the mirror shift to
0 to 15, so coordinate bits 0 to 26 land in the mirror fraction or index.
The mirror words have p0 positive and p1 negative, so every fraction step
changes the output. The case is played in the ``cross`` run after the
``cross`` case.

Survivor 106 writes slot 6's weight in lane 1
(``rtl/sfu_lane_handover.sv``, line 223) whenever ``h1_select`` still
points at the slot, with or without a valid slot in H1. Between frames
``h1_select`` rests on slot 7, so the extra writes only matter after a core
reset that lands while slot 6 is in H1. The weight is then loaded again
after the reset from the F5 registers, which have no reset, and the first
frames after the unit is brought up show a handover flag that the reset
should have cleared. The ``reset_core`` run now resets the core with every
ramp running (k = 5, all sources changed), at eight consecutive phases, so
that each slot index is in H1 at the reset edge once.

Survivor 99 loads ``u_bist.macro_ren`` from bist_ren at every edge of the
port's gated clock, not only in an access cycle
(``rtl/sfu_bist_port.sv``, line 125). ``macro_ren`` drives only A_BIST_REN
of the four macros. The macro model reads A_BIST_REN only while A_BIST_EN
and A_BIST_MEN are 1, and A_BIST_MEN is ``macro_men`` gated by the
wrapper's guard. ``macro_men`` is 1 only after an edge with an access, and
that edge loads ``macro_ren`` equally in both designs. The gate cannot stop
while ``macro_men`` is non-zero. The mutant therefore changes the read
enable only while the macro is not enabled, which is the RAM's idle pins,
but the check did not set it aside. We leave the bench as it is for this
one.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run
     - Survivor 2
     - Survivor 99
     - Survivor 106
   * - mut-1.5-s2 (earlier bench)
     - survived
     - survived
     - survived
   * - Scratch mutant, new bench
     - ``cross`` fails (lane 0 slot 0 in the first token frame of
       ``cross_token``)
     - 12 runs pass
     - ``reset_core`` fails (``fus_handover 4000, expected 0000``)
   * - mut-1.5-s2b (new bench)
     - caught by ``test=cross``
     - survived
     - caught by ``test=reset_core``
   * - Differential run, zero and all-ones start, seeds 1 to 3
     -
     - 0 differences
     -

The differential run placed the mutant beside the real RTL (both whole
designs), drove random BIST traffic with bist_en toggled and 60 core
resets, and compared every output at every core_clk cycle. Each seed ran
about 295,000 cycles with about 18,000 BIST reads, and ``macro_ren``
differed in 102,000 to 118,000 cycles. A control mutant that clears the
read enable of every access differed on bist_dout at once. The ring and
frames stayed idle there, because with A_BIST_EN at 0 the macro does not
read the BIST pins. The harness was a scratch build and is not part of the
project.

The mutation check with the new bench caught 30 of 30 mutants (100 %) and
19 of 20 control mutants (95 %) in mut-1.5-s2b, with survivor 99 left. The
default draw (fn-1.5b) caught 28 of 30 (93.3 %) and 20 of 20, leaving
survivors 2 and 10 explained above. The 12 runs took 12.0 s together.
