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
