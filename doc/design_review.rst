leucite-SFU design review
=========================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and kept only faults they could show. A second pass added R15 to R18. Each
row gives the failing case, its severity, the fix now in the plan or the
interface document, and the test or run that covers it. Runs named
``+test=...`` are testbench runs; the others are flow runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A commit at a frame boundary changed settings for slots of the frame
       already in flight, so one frame mixed two configurations.
     - high
     - The routing table loads with the accepted strobe and a commit token
       travels with the first slot, each stage loading its settings as the
       token passes.
     - +test=commit, +test=workload (commit under full-rate traffic)
   * - R2
     - After reset the delay step used prev = 0, giving a huge first sample;
       after a source change prev came from another sensor.
     - high
     - Per-slot history bit; prev = cur while it is clear or the tag changed.
     - +test=reset_core, +test=handover
   * - R3
     - With run on and strobes stopped a commit never landed, and shadow
       writes during a commit had no defined outcome.
     - medium
     - Empty frame after one frame period; one outstanding request; refused
       writes set REFUSED.
     - +test=commit (strobes stopped), +test=ring
   * - R4
     - A filter state without fraction bits had a dead band of about 128 nm
       at small alpha.
     - medium
     - 18 fraction bits in the state, rounded once at the output and ratio.
     - +test=drift, model self-test
   * - R5
     - A lane-local cross coordinate could not serve a 4-lane build.
     - medium
     - The cross coordinate comes from any of the 16 slots.
     - +test=cross (cross slots in the other lane; the 4-lane build is not
       simulated)
   * - R6
     - A source change on one slot of a pair moved the other slot's output
       without a flag.
     - high
     - A change on either slot starts a handover on both and reseeds the
       pair's filter.
     - +test=handover
   * - R7
     - Handshake data was cleared by a reset of one side while the other
       still used it.
     - high
     - Refusal while outstanding, held data without reset, read data taken
       only after the acknowledge rises, ring waits for the core after its
       reset.
     - +test=reset_core, +test=reset_ring
   * - R8
     - The ramp used the live k, so a k change mid-ramp made the weight
       negative; 2^k needed k+1 bits.
     - medium
     - k latched with the offset; weight counts from 2^k in k+1 bits.
     - +test=handover (k changed mid-ramp, k = 0, k = 15)
   * - R9
     - Resets and BIST switching could move SRAM pins inside the macro's
       timing window.
     - medium
     - Edge-aligned resets; bist_en in two stages; no access in the cycle
       before or after A_BIST_EN changes; BIST only while idle.
     - +test=bist, +test=reset_core, wrapper assertion
   * - R10
     - Logic was sized at half of what the widths need.
     - high
     - Size redone from the first synthesis; LANES stays at 2.
     - first synthesis, runs/
   * - R11
     - The north centre gap could not hold both lanes' late stages.
     - high
     - Each lane's late stages stay in its own half; regions at 65% density
       or less.
     - density map of the first placement, runs/
   * - R12
     - The SRAM address path had about 1 ns to spare, not 5 ns.
     - medium
     - Address registered beside the pins; concatenated address.
     - placed timing at the slow corner, runs/
   * - R13
     - The outline arithmetic missed both 1.6:1 and 46%.
     - medium
     - Die at 1.6:1 with the core inside; utilization measured at the first
       placement with scan flops.
     - floorplan check in CI
   * - R14
     - Chains stitched by location hopped between the ring and core trees.
     - low
     - Each domain's flops in contiguous segments.
     - chain report of the stitch step, shift-mode hold
   * - R15
     - The drift correction round(xc * r) changes sign with the position, so
       at negative positions the loop is positive feedback and runs away.
     - high
     - The correction uses the magnitude of xc; gain <= 0 is stable at both
       signs.
     - +test=drift (both signs, closed loop), model self-test
   * - R16
     - The handover offset was taken against the raw position but added to
       the corrected one, so the first output jumped by the corrections.
     - high
     - The offset is last output minus this frame's corrected value, so the
       first output equals the last.
     - +test=handover, model self-test
   * - R17
     - An asynchronous core reset could change the map address in front of
       the SRAM-driving flops while their write enable was still set.
     - high
     - Every core flop takes a reset asserted and released on a clock edge.
     - +test=reset_core (core reset in each cycle of a map write, maps
       read back); the hazard itself lies between clock edges, which
       zero-delay simulation cannot show
   * - R18
     - An empty commit frame could be taken as a real frame and make the
       next real strobe an overrun.
     - medium
     - The empty frame carries only the token and never starts the overrun
       interval; a strobe in its cycle carries the token.
     - +test=commit (gaps of up to 24 cycles across commits; strobes
       exactly 12 cycles apart across an empty frame, no overrun, in the
       phase empty_frame_between_strobes)

Release 1.1
-----------

The saturation flag and the new ID (the release 1.1 ECO, see the release 1.1
ECO notes) were reviewed in the same way before any layout work, from the
patched interface document, the patched model and RTL, and the ECO plan.
The review ran a harness of its own on the patched RTL (cases P1 to P6)
and worked the rest by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release testbench, unchanged, fails four runs on the patched
       RTL (STATUS bit 7 unlisted, ID 0x5F12), and its own model has no
       saturation flag, so nothing checks the flag cycle by cycle.
     - high
     - The patched testbench models the flag (set by clipped outputs,
       cleared by core reset and by the token of a commit with
       overrun_clear at stage O) and has a directed case for each line of
       the function.
     - the patched testbench's twelve runs, in the ECO's bench, gatesim
       and mutants checks
   * - E2
     - The crossing list names u_frame.overrun but not the new flag, so the
       new synchronizer input would be an unlisted crossing.
     - medium
     - u_frame.saturated joins the synchronizer entry of the ECO's
       sign-off configuration.
     - crossings in the ECO's sign-off
   * - E3
     - Every ungated core_clk leaf near u_frame already drives 8 sinks, the
       library's fanout limit, so the nearest leaf cannot take a new flop.
     - medium
     - A new flop takes the nearest leaf of its own clock with fewer than 8
       sinks; reset and scan enable are chosen the same way.
     - electrical and clocks in the ECO's sign-off, the ECO log
   * - E4
     - Four more scan flops (14,057) cannot fit eight chains of at most
       1,757, so the longest chain and the shift time of the test program
       grow.
     - medium
     - The chain lengths of release 1.1 are traced from its netlist and
       stated in the integration notes.
     - scan shift on the ECO's netlist
   * - E5
     - The new row of the request table said that a clip of a frame ahead
       of the token leaves SATURATED set; the token clears it at stage O,
       and the model agrees with the RTL.
     - low
     - The row now says the flag is set until the token reaches stage O.
     - the directed case of a clip ahead of the token
   * - E6
     - After a ring reset alone, STATUS reads at the fourth and fifth ring
       edges show SATURATED and OVERRUN as 0 while the core flags are 1
       (as in release 1.0 for OVERRUN); the document gave no edge.
     - low
     - The document states that reads from the sixth edge show the flags.
     - +test=reset_ring
   * - E7
     - The handover text said STATUS is set in the cycle of the clipped
       output; only the core flag is, and STATUS follows 2 to 3 ring
       cycles later.
     - low
     - The text names the core flag and the synchronizer lag.
     - the directed case of the synchronizer lag
