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

Release 1.2
-----------

Before layout we reviewed the new clock plan (section Clock tree of the
plan), the clock gate on the BIST port's boundary and read-back registers
(``sfu_bist_port``, ``leucite_sfu``) and the fold of the release 1.1 patch
into the sources. We read the plan against the kit's slow and fast Liberty,
the constraints of both modes, the current clock-tree and scan-stitch
scripts and release 1.0's layout logs. The BIST port was proved equivalent to
release 1.1's, register by register, with the equivalence checker, and the
release 1.1 and 1.2 tops were simulated side by side on the same inputs.
The testbench's bist, reset and maps runs and the four-state reset check
pass on the new RTL. Every folded file was compared with the patched copy
of the release 1.1 run.
We also worked four cases without finding a fault. A scan_mode change
glitches the ring clock mux no differently than before and stays covered by
the rule in the integration notes. Capture needs no mode of its own, because
the shift timing already checks hold on the functional paths between the
domains (release 1.0's shift report holds such a path, from a ring lane flop
into a lane 0 flop). Hold into the SRAMs only gains from their early clock,
and the gated boundary registers launch later still.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ring clock mux is counted as a tree level, but it is a
       sg13g2_mux2_1 by the pins driving about 1,300 um of wire to the ring
       root at the centre of the ring taps (about 0.27 pF). The slow Liberty
       gives 1.36 ns and 1.71 ns of slew there, against 0.23 ns and 0.13 ns
       for the sg13g2_buf_16 that it stands in for. The fast Liberty gives
       0.57 ns against 0.12 ns. In shift and capture the ring registers are
       therefore clocked about 1.3 ns (slow) and 0.5 ns (fast) after the
       core registers, although both paths have five cells. Shift timing
       checks hold on the D pins as well as the scan inputs, so the chain's
       step from core to ring flops and every functional path from a core
       flop into a ring flop then need about 0.5 ns of added delay at the
       fast corner. The mux net also breaks the 0.12 ns slew target in func.
     - high
     - A sg13g2_buf_16 beside the mux drives the wire to the ring root, and
       the mux takes core_clk from the pin's net, so both domains pass four
       cells to their taps. After the builder's run the ring root is padded
       until the ring registers' mean arrival is within 0.08 ns of
       core_clk's. No lockup latch is added: with the trees balanced, hold
       repair in shift mode covers the chain's step between the domains.
     - make clock-tree in shift at the slow and fast corners (ring mean
       against core mean), sign-off's shift-mode hold at the fast corner,
       scan shift on the final netlist
   * - C2
     - The plan hangs each SRAM tap on the tree net whose arrival fits, as in
       release 1.0, but no net of the upper tree fits any more. The upper
       tree ends at the distributors (about 1.1 ns in the plan), so A_CLK on
       any of them arrives at about 1.4 ns with the tap buffer (0.28 ns at
       100 fF), 0.6 to 0.8 ns ahead of the planned mean of 2.0 to 2.2 ns and
       outside the 0.5 ns window. Only nets inside the free branches' local
       trees, one or two levels above the registers, land in the window.
       Release 1.0's rule (a buf_4, buf_8 or buf_16 driver on the ungated
       tree) rejects them, because they hang below the free-branch
       sg13g2_buf_1, and the step then stops with "no tap on the tree
       clocks". Taking a gate's output instead would clock an SRAM behind a
       gate, as happened once with the ring map's gate.
     - medium
     - The plan states that a tap may hang on any buffer of the ungated
       core_clk tree, the free branches' local trees included, after the
       padding, but never behind a gate or the ring clock mux. A free branch
       of its own for an SRAM is not built; if no net fits, the step stops.
     - the SRAM lines of the clock-tree step (0.05 to 0.5 ns early at the
       slow corner), make clock-tree at the fast corner, sign-off's setup on
       the SRAM read path at the slow corner
   * - C3
     - Gate copies at one tap differ widely in size. A copy of a 16-register
       weight gate (u_weight_gate) that holds at most 8 registers drives
       them directly, while u_address.u_config_gate (376 registers) or
       g_stage[17] (328) in one tap needs three buffer levels below the gate
       (0.6 to 0.75 ns). One sg13g2_buf_1 ahead of the small copy adds only
       0.13 ns at the slow corner when it drives one gate clock pin. About
       0.4 to 0.55 ns of spread stays, against the 0.35 ns target and close
       to sign-off's limit of 500 ps from the mean for port registers.
     - medium
     - A gate copy or free branch takes at most 64 registers, so no local
       tree has more than two levels; larger sets at a tap are split by
       place into several copies. Up to three rounds of padding then put an
       sg13g2_buf_1 ahead of every branch still early by more than 0.08 ns.
     - make clock-tree at the slow and fast corners (spread per tap, free
       and gated), sign-off's clocks check at every corner, hold in func and
       shift at the fast corner
   * - C4
     - The plan takes one sg13g2_buf_16 over the 1,347 um from the pin to
       the root at under 0.15 ns of slew, from the delay slope. The slow
       Liberty gives 0.13 ns of slew at the driver for 290 fF, and the wire
       (431 Ohm, 270 fF) adds about 0.1 ns, so the root sees about 0.17 ns,
       above the 0.12 ns build target. A repair buffer on this net alone
       would add a cell to the core path only.
     - low
     - The plan now takes the slew from the transition table and the wire,
       about 0.17 ns at the root's input at the slow corner. That node drives
       the root alone, so the span stays one buffer; a buffer halfway would
       add a level to core_clk only.
     - slew report of the clock-tree step at the slow corner, sign-off's
       clock-pin slew at the typical corner
   * - C5
     - None found for the gate enables. bist_en now reaches the enable of
       u_boundary_gate, whose clock pin is 0.8 to 0.9 ns ahead of the mean
       because 216 registers hang below it, so that path has about 3.1 ns
       instead of the 4.0 ns that the budget table gives the bist inputs.
       The pin (west edge, y = 792 um) is about 750 um from the BIST tap,
       which fits. A copy of any other gate far from its enable logic still
       has about 7 ns.
     - low
     - The budget table names the gate's enable as an end of the bist_en
       path with about 3 ns.
     - sign-off's gating check at the slow corner in func
   * - C6
     - None found for the BIST gate. The enable covers every cycle that can
       load a gated register, and the gate adds nothing at the ports. The
       equivalence checker proved release 1.1's port against release 1.2's
       register by register (scan_en held at 0, the gate read as an enable,
       pulse rule off). With scan_en at 1 the gate is open. Dropping
       bist_en, macro_men, read_stage2_q or show_live_q from the enable is
       refuted. Dropping read_stage1_q is not, because that flag implies a
       macro_men bit, so the term is redundant. Side by side, the two tops
       agreed at 84,490 compares over five seeds, with 627 bist_en falls in
       an access cycle, 707 with a read in flight, 348 single-cycle pulses,
       230 core resets during an access and 197 resets through the scan_mode
       bypass. The same run fails on the gate without show_live_q.
     - low
     - none
     - the proof and simulation above, +test=bist, +test=reset_core,
       +test=reset_min (two- and four-state), make reset-x, equivalence of
       the final netlist with cloned gates
   * - C7
     - None found for the fold. Each folded file of rtl/, tb/, model/ and
       the interface document equals the release 1.1 patched copy. The
       file list and design.json differ only by the copy's folder prefix,
       and the patch applied to 9eca7d3 gives the same files. The model's
       self-test passes, and each of the five fault edits matches exactly
       one line of the folded RTL.
     - low
     - none
     - the file comparison, the model self-test and the five faults of
       sign-off's bench

Release 1.3
-----------

Before the release layout we reviewed the spare-cell groups and the ID word
built from tie cells (section Spare cells and ID of the plan, read with its
sections Floorplan, Clock tree and Scan). We read the RTL change of 3bede9e,
the spare stage and the ID steps of the layout flow, the synthesis script,
the spare and scan-chain checks, the sign-off configuration and the logs of
run spare-1. Everything we ran used a clean checkout of a19bf3e with its own
build folder and copies of spare-1's final DEF, GDS and netlist, and
synthesis there gave spare-1's netlist byte for byte. On spare-1 we ran
sign-off's structure, equiv, rtl, crossings, constrained, gatesim and lvs
checks, its coverage and faults checks on the sources, the scan shift and
four-state reset checks, ``check_spares.py``, both of the project's
equivalence runs and measurements of our own on the final DEF. The timing,
electrical, clocks, power, IR, placement, routing and DRC checks were not
run. Commits 6e47320 to 8374cf3 (run spare-5) came in during the review.
Of them we read only the spare group of the power report and the plan's new
leaf figures, which still count any leaf with a free load (row D7).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Test or run
   * - D1
     - None found for the ID word's RTL. Apart from ``rtl/files.f`` and
       ``rtl/sfu_ring_ctrl.sv``, every file of release 1.2's ``rtl/`` is
       byte-identical in a19bf3e, and ``rtl/sfu_id_tie.sv`` is new, so
       ``sfu_ring_ctrl`` was compared alone. The equivalence checker proved
       the reference of each release's module, written from its RTL, equal
       to a synthesis of that module with every register kept and the ties
       dont_touch (mode replace, exit 0). It then proved the two syntheses
       equal register by register (66 registers and 53 outputs, exit 0).
       Release 1.2's RTL against release 1.3's netlist, and the other way
       round, also end with exit 0. The release 1.0 ID edit applied to
       release 1.3 is refuted at ``ring_data_out[4]`` (exit 1). Each job
       took under a second.
     - low
     - none
     - the proof above, sign-off's faults check (the release 1.0 ID edit
       reads 0x5F02 in +test=ring)
   * - D2
     - None found for the ties. On spare-1 every input of the 2,910 spare
       cells is on a tie of its own group, no tie drives more than 8 pins,
       no tie net reaches a cell outside its group, and all 1,164 tie nets
       are routed (23 um each on average). Every spare stands where stage
       2_4_spares put it. Each of the 16 ID ties drives one gate of the
       read mux directly, on the net that synthesis gave it. A copy of the
       DEF with pin B of ``spare_00_00_1`` left open fails both
       ``check_spares.py`` (floating) and sign-off's structure check
       (undriven).
     - low
     - none
     - make check-spares, sign-off's structure check on spare-1 and on the
       damaged copy, our comparison of the spare places between stages
   * - D3
     - None found for the spare registers in scan and reset. The stitch and
       the chain trace leave them out by name, and the scan shift passes on
       spare-1 (8 chains of 1,757 or 1,758, 14,057 flops). The reset check
       passes on the RTL and the final netlist, but it reads the ports
       only. A testbench of one group's cells on the kit models shows the
       register's Q at 0 from the first picosecond with all inputs tied
       low, and at X throughout with RESET_B tied high.
     - low
     - none
     - make scan-shift, make reset-x, the group testbench in four states
   * - D4
     - None found in sign-off's handling of open outputs and tied inputs.
       Its equiv and rtl checks count 14,057 registers on spare-1, and the
       project's register-by-register equivalence run passes with the 291
       spare registers unpaired, since nothing reads them. A spare wired
       wrongly inside its group is therefore seen only by the structure
       check (an open input, shown in D2) and by ``check_spares.py``. On
       spare-1 structure, equiv, rtl, crossings and constrained pass, the
       tied register clock pins counting as neither unclocked nor switching.
       Gatesim passes all 24 runs on the synthesis and final netlists from
       three random starts and from all ones. LVS compares all 279,493
       instances with no open, short or port fault.
     - low
     - Keep ``check-spares`` and ``test-check-spares`` among the own checks
       of ``make signoff``, as they are now.
     - sign-off's structure, equiv, rtl, crossings, constrained, gatesim
       and lvs checks on spare-1, the paired equivalence run of the final
       netlist against the synthesis
   * - D5
     - The project's RTL equivalence run in mode replace (``make
       equivalence`` with ``EQUIVALENCE_STITCHED=1``) gives no answer on
       spare-1's final netlist (exit 2, no relation found between the
       registers). It ends the same way on that netlist with all 4,090
       spare cells and ties taken out, so the spares do not cause it. The
       paired run of the same netlist against the synthesis passes.
     - low
     - The equivalence notes (section Equivalence of the tools' README) now
       say that netlists after the clock tree are proved with the paired run
       against the synthesis, and that the RTL run serves the synthesis and
       the placed netlists.
     - both runs on the final netlist, with and without the spares
   * - D6
     - None found for the reach. The farthest cell of spare-1 is 129.1 um
       from a complete group (``g_lane[0].u_grating._389_``). The SRAMs
       block Metal1 to Metal4 by their LEF, and Metal5 over them belongs to
       their grid, so we also measured the path around them on a 1 um grid.
       It is 129 um at worst, and none of the 97,239 cells lies beyond
       150 um, the map channels and their mouths included.
     - low
     - none
     - make check-spares, our path measurement on the final DEF
   * - D7
     - A changed register is to hang on any leaf with a free load within
       150 um, and nothing asks for a leaf of its own clock. In spare-1,
       1,817 of the 2,036 core_clk leaves with a free load stand behind a
       clock gate, and a register there is clocked only while another
       unit's enable is high. Only 173 of the 291 groups have a free load
       on an ungated core_clk leaf within 150 um (median 126 um, worst
       708 um), and only 73 on an ungated ring_clk leaf (median 318 um).
       Counted on any leaf, as the plan does, we find 271 groups within
       150 um and a median of 26 um.
     - medium
     - The plan now states that a new register takes a free leaf of its own
       domain, behind its own unit's gate or ungated with its enable built
       from the group's mux2 as a hold mux, and limits register changes to
       the groups with such a leaf within 150 um. The tree is left as it
       is. ``make spare-leaves`` counts the groups for each kind of leaf
       (spare-5: 154 of 286 for ungated core_clk, 66 for ring_clk).
     - our leaf count on spare-1's final DEF, ``make spare-leaves`` by
       domain and gate
   * - D8
     - None found for the network region. Its 18 groups have tie nets like
       all the others (23 um, mostly Metal3). In the 30 um square around
       each the routed wire fills at most 69% of Metal3, 74% of Metal4 and 81% of
       Metal5. Over the network the global route uses 49.5% of Metal3 and
       52.0% of Metal5, against 48.0% and 50.1% in release 1.2, with no
       overflow and no router violation.
     - low
     - none
     - the track-use report, our wire density around each group on the
       final DEF
   * - D9
     - None found for the ID ties in synthesis and layout. Synthesis keeps
       all 16 on nets of their own, no buffer or second load joins them,
       and each pair stands 1.92 um apart, unchanged from detailed
       placement to the end through the tie moves that repair reports in
       placement, clock tree and routing. We moved all 16 read nets to
       their partners in the final netlist, and the equivalence checker
       proved that netlist equal to a synthesis of the RTL with ID 0xA0ED,
       while it refuted the unchanged one. Note that every read net lands
       on its tie from Metal2 through Via1, so a bit changes in Via1 and
       Metal2, not in Metal1 and Via1 as the plan says.
     - low
     - The plan now names Via1 and Metal2 for the change of a bit.
     - the emulated change with the paired equivalence run, our comparison
       of places and nets across the stages
   * - D10
     - After a metal change of the ID, ``check_spares.py`` still decodes
       each bit from the master of ``u_id.g_bit[N]``. On a copy of spare-1
       with bit 0 moved to ``spare_id_0`` (ID 0x5F13) it fails the
       connection check (the partner drives a net), fails the id check
       (the tie drives no load) and prints 0x5F12. The RTL also names the
       cell ``g_high`` or ``g_low`` by its value, so the changed RTL names
       a cell of the other kind.
     - medium
     - ``check_spares.py`` now decodes each bit from whichever tie of its
       pair drives the read net, requires exactly one of the two to drive a
       load, and lets a partner drive that net alone. The expected value
       stays an option of the make target. The cases ``good_moved_id`` (bit
       0 moved, 0x5F13, passes) and ``bad_id_both`` (both ties of bit 5 on
       the read net, fails) join ``tests/cases/spares``.
     - test-check-spares with the new case
   * - D11
     - ``scripts/scan_chains.py`` leaves every ``spare_*`` flop out of its
       count. A change that stitches a spare register then stops the trace
       with "0 scan flops are on no chain", and a used register left off
       the chains goes unnoticed.
     - low
     - ``scan_chains.py`` now leaves out only the spare registers whose SCE
       and CLK are driven by a tie, and counts all others. On spare-5's
       final netlist the trace is unchanged; a copy with one spare register
       clocked from a leaf and on no chain fails, naming it.
     - test-scan-shift with a netlist copy that stitches one spare register
   * - D12
     - ``make power-report``, which ``make signoff`` runs, cannot pass on
       spare-1 at a19bf3e. The outputs of the 2,910 spare cells and the 16 ID
       partners have no net, and the timer's parasitic annotation report
       on spare-1, with sign-off's typical SPEF, finds exactly these 2,926
       unannotated drivers. That is 2.8% of the 103,057 output pins, and
       ``flow/report_power.tcl`` allows 1%. At a19bf3e the grouping also
       had no spare group, which 6e47320 adds. The spares leak 2.0 nW a
       group by the typical Liberty, 0.6 uW in all, and switch nothing.
     - medium
     - ``flow/report_power.tcl`` now leaves the open outputs out of its
       annotation count (commit 83842fb), and ``make power-report`` then
       passed on spare-1 with sign-off's list, spare cells as a group of
       their own (0.001 mW). Sign-off lists activity for every net, so the
       activity count needs no change.
     - our annotation count on spare-1, then make power-report and
       test-power-report on the release layout

Release 1.4
-----------

Before the release's metal edit we reviewed the change separately from
its making: the specification change, the RTL patch, the change as written
for the mapping script (``eco/saturated_clear.change``), the mapping table
and the connection list, the cones of the registers involved in release
1.3's final netlist and in the new synthesis, the edit script and the
draft sign-off configuration. The findings were then tested on trial
meco-2 (a copy of release 1.3's final database with the change applied):
``eco/spare_map.py`` on release 1.3's final DEF, a netlist comparison of
the two layouts, ``scan_chains.py trace``, the spare-leaf and synchronizer
scripts, ``mask_diff.py``, the four-state reset bench, release 1.4's bench
(six runs) on both netlists, and sign-off's frozen check. Sign-off's
equiv, rtl, structure and crossings on meco-2 were read, not run. Sign-off's
slack, clocks, electrical, gatesim, bench, faults, DRC and LVS were not run
in the review; the release run covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Test or run
   * - E1
     - The new register, clocked from a leaf but left off the chains, fails
       the scan trace ("1 scan flops are on no chain, e.g.
       spare_09_07_0"). Its state is unknown to a full-scan pattern set in
       capture.
     - high
     - Left off the chains, with the reason in the plan (section Release
       1.4 on the spares: a new shift link across ring_clk's leaf with no
       cell to mend hold; about 20 stuck-at faults of about 720,000).
       ``scan_chains.py --off-chain`` names it, and fails if it is on a
       chain or its SCE is not tied. The chip's patterns must model it as a
       non-scan cell (integration notes).
     - scan-shift on release-1.4's netlist with ``SCAN_OFF_CHAIN``;
       test-scan-shift fails the trace with a chained flop named off
   * - E2
     - Sign-off's equiv against a fresh synthesis of the patched RTL leaves
       50 registers of lane 0's filter (``f5_gain_high``, ``f5_gain_low``)
       undecided, far from the change. The new synthesis maps the lanes
       anew (12,791 a22oi_1 against 13,191).
     - high
     - ``files.synth`` is release 1.3's synthesis with the new synthesis's
       changed cones copied in (``make eco-cones``, release 1.1's method),
       which the equivalence checker proves equal to the fresh synthesis
       register by register; ``make eco-equivalence`` also proves the
       final netlist equal to the fresh synthesis, and rtl compares with
       the patched RTL.
     - meco-logic-1 (50 undecided); equiv on meco-2 with the cone netlist,
       6 of 6 items; eco-equivalence on meco-2, exit 0; release-1.4
   * - E3
     - The committed connection list's first line was edited by hand, so
       the release's comparison with ``spare_map.py``'s output stops.
     - medium
     - The committed file is written by the script unchanged.
     - release-1.4's mapping step (``diff`` empty)
   * - E4
     - Sign-off counts cells_added 2 and cells_removed 2 for the ID bits'
       move to their partner ties, against goals of 0. base_layers and
       placement report no change.
     - medium
     - First kept at 0, with two 'tool:' rows in signoff/pending; run
       release-1.4 (commit fb30405) then failed goals on these two items
       alone. The goal of 0 was mis-stated: the count reads a netlist that
       holds no cell without a connection, so the partner ties (placed with
       open outputs in release 1.3 for this use) come into it and the
       former ID ties leave it, which is the designed swap. The goals now
       state exactly that swap (cells_added and cells_removed at least 2
       and at most 2, with the four cells named in the configuration), and
       the 'tool:' rows are gone. The requirement that no base-layer cell
       is added, removed, resized or moved is carried by the frozen
       check's base_layers and placement items; the netlist item, with its
       13 exceptions, fails any other cell that comes or goes, and
       ``make eco-cells`` and ``make eco-masks`` agree.
     - goals and frozen on release-1.4; the release run of the restated
       goals (run record, section Release run)
   * - E5
     - The first patch held the RTL alone, so the ECO's copy kept release
       1.3's bench, cases, model and interface.
     - medium
     - The patch carries the whole function change. ``eco/relocate.py``
       points the copy's bench at the copy's cases (``+cases=``).
     - fn-1.4: bench, coverage and mutants on the copy; a copy with one
       byte of a new case changed fails the bench
   * - E6
     - The frozen netlist item names ``u_ring_ctrl._246_`` and ``_275_``,
       the readers of ID bits 4 and 5, whose driver changes.
     - low
     - Both join ``except``, with the spares, the two gates that take new
       terms and the four ID ties (13 names).
     - frozen on release-1.4
   * - E7
     - ``eco_register.paths`` was appended on every run, so a reader saw
       paths of an earlier mapping.
     - low
     - ``eco/spare_eco.tcl`` deletes it first.
     - meco-3
   * - E8
     - No fault covers a CONTROL bit 2 write taken while a request is
       outstanding.
     - low
     - Fault ``saturated_clear_write_not_refused`` loads the bit under
       ``write & control_hit`` alone.
     - faults on release-1.4
   * - E9
     - Release 1.3 software that writes CONTROL bit 2 as 1, which had no
       effect then, now clears SATURATED at every commit (reasoning only).
     - low
     - The integration notes and release notes say that bit 2 must be
       written 0 unless SATURATED is to be cleared.
     - none; a documentation item
   * - E10
     - The configuration cited a plan section that did not exist.
     - low
     - The citation names the plan's section Release 1.4 on the spares.
     - read
   * - E11
     - ``clock_leaf_679_2`` reaches its fanout limit of 8, and the new sink
       hangs 103 um away (0.19 ns clock slew at the slow corner in the
       trial, reasoning gives about 0.12 ns at the typical corner against
       150 ps).
     - low
     - None needed if sign-off's clocks and electrical checks pass.
     - clocks and electrical on release-1.4
   * - E12 to E19
     - None found for hold on the new register (0.31 ns at the fast corner
       in the trial), crossings (the new bit is qualified by token_enter,
       as overrun_clear), the clear against the token (the overrun cone is
       unchanged), the nets picked and rewired, reset and clocking in both
       modes, the ID bits (no merge, one driver each, 0x5F22), the
       four-state reset (2,340 checks, every control output known) and the
       masks (only Metal2 to Metal5 and Via1 to Via4 changed).
     - none
     - None needed.
     - the trial's reports, the bench on both netlists, reset-x, mask
       comparison; release-1.4 repeats them

Release 1.5
-----------

Before the first full layout of release 1.5 we reviewed the plan's section
Release 1.5 and the commits since 2271be8, separately from their making.
The code of every changed flow script, script and configuration was read
in full; the one run made in the review was a synthesis of the new RTL in
a scratch clone, to find the reader of ID bit 4. Every row says whether it
rests on the code or on the plan's text alone. The resolutions were then
made and tested on main.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Finding
     - Severity
     - Resolution
     - Test or run
   * - F1
     - A later ID change made by the ECO scripts still removes a cell:
       ``eco/spare_map.py`` disconnected the former tie and
       ``eco/spare_eco.tcl`` deleted the partner's own net once it had no
       pin left, so sign-off would count the former tie as removed. Only
       the rehearsal's own script swapped the nets. (Code.)
     - high
     - The mapping now connects the former tie to its partner's own net,
       and the metal edit keeps a tie's net with one pin (a62c17b). The
       rehearsal still uses its own script, which makes the same swap;
       it does not run the mapping and edit scripts.
     - rehearsal-1.5; the ECO scripts' swap is not exercised by a run
   * - F2
     - The spare check expected release 1.3's ID (0x5F12), and the
       rehearsal's one exception named release 1.3's reader of bit 4, so
       neither could pass on release 1.5. The rehearsal had run on a layout
       of release 1.3's RTL only. (Code, and a synthesis of the new RTL.)
     - high
     - The spare check expects 0x5F32. The rehearsal writes the gates that
       read the moved bit into its configuration's exceptions (8487e28).
       It is run on release 1.5's final layout.
     - check-spares and rehearsal-1.5 on the release layout
   * - F3
     - The rehearsal checked less than it claimed: no goal on rerouted
       nets, the antenna report written and never read, one bit moved in
       one direction only, and no mask comparison, DRC, LVS or
       equivalence on the copy. (Code.)
     - medium
     - nets_rerouted at most 2 is a goal, and the rehearsal stops on an
       antenna violation; a tielo bit (bit 0) was rehearsed as well. Not
       done: a mask comparison, DRC, LVS and equivalence of the copy
       against RTL with the bit flipped; they stay open.
     - rehearsal-1.5 (bit 4), rehearsal-1.5b (bit 0)
   * - F4
     - The partner ties' single-pin nets had not been through sign-off's
       structure, equiv, rtl, routing, LVS or antenna checks, and no spare
       case covered a partner with a net of its own. (Code.)
     - medium
     - The case generator gives every partner its own net, and a new bad
       case with a partner's output open must fail (16056d7). The
       release run's structure, equiv, rtl, routing, LVS and antenna
       checks read the final netlist with the 16 nets.
     - test-check-spares; the release run
   * - F5
     - Hold uncertainty on the capture clock pins of 1,661 core registers
       widened every hold check at those registers, scan links and
       core-to-core paths included, and the ECO stage's full reroute was
       followed by no shift-mode hold repair. (Code.)
     - medium
     - The margin now applies to the ring-to-core paths alone, as a
       minimum delay in the repair session only (flow/ring_crossings.tcl),
       and the ECO stage checks and repairs shift-mode hold after its
       reroute (58719bb). The clock trees' balance against sign-off's
       extraction is not changed.
     - runs/margins.rst; sign-off hold in both modes in the release run
   * - F6
     - The 0.50 ns setup margin rested on one path. (Code.)
     - medium
     - Flow and sign-off slack were compared endpoint by endpoint
       (scripts/margin_gaps.py): the largest gap among the endpoints that
       the repair leaves near its target was 0.125 ns, so setup after
       routing is repaired to 0.53 ns; ring-to-core hold gaps reach
       0.105 ns, so their margin is 0.11 ns (runs/margins.rst).
     - runs margin-1 and margin-2 in runs/margins.rst; the
       release run
   * - F7
     - Running the power report in sign-off's own timer on sign-off's
       activity and parasitics copied sign-off's power check and agreed by
       construction; the place-and-route tool had not failed, it read the
       library's default power group in the usual way. (Code, library.)
     - medium
     - Reverted (31ad213). The report stays in the place-and-route tool,
       with sign-off's per-instance figures beside it, and the 10 %
       agreement target is open with its cause (plan, section Release 1.5,
       Power report).
     - make power-report on the release layout
   * - F8
     - Power headroom against 30.0 mW was not measured with every change
       in place. (Plan and records.)
     - medium
     - Sign-off's power on the release layout, with the leaves' cost from
       the spare-leaf runs.
     - the release run's power check
   * - F9
     - Spare ring leaves: groups chosen by distance alone, no threshold in
       make spare-leaves, no span limit on a spare set's local buffer.
       (Code.)
     - medium
     - One leaf serves up to four groups within 120 um, eight leaves share
       a local buffer within 500 um, groups in the map channels are left
       out (ab05a2b). Not done: a --min-groups threshold in
       spare_clock_leaves.py; the count is reported.
     - make spare-leaves on the release layout
   * - F10
     - The spare registers now clocked but held in reset had not been
       through equiv, rtl, crossings, structure or gatesim, and no scan
       case covered the new rule for an unused spare. (Code.)
     - medium
     - The release run's equiv, rtl, crossings, structure and gatesim read
       them. The spare check's cases cover a clocked spare (good and bad).
       Not done: a scan-trace case of its own.
     - the release run; test-check-spares
   * - F11
     - The exit windows removed every via in the window, whichever strap,
       with no count checked. (Code.)
     - low
     - The power grid stage stops unless every removed stack lies on the
       one strap of the window and their count equals its rails there
       (bc68915); make test-exit-vias shows it failing on a widened
       window. Current density is not checked by the project.
     - test-exit-vias; DRC and IR in the release run
   * - F12
     - All 139 far BIST buffers were placed at one point, and are
       dont_touch. (Code.)
     - low
     - The far point moved midway between the lanes, which cleared the
       strap column beside lane 0's SRAMs (ce45c5e). A row of far buffers
       (run excol-1) moved the overflow elsewhere and was withdrawn;
       releasing dont_touch after the first repair let it remove 61 near
       and 45 far buffers (run exf12-1), so they stay dont_touch.
     - runs/channel_exit.rst; seeds-1.5
   * - F13
     - The rebuilt entries still named views/1.3. (Code.)
     - medium
     - They name views/1.5, written by make views-commit from the release
       layout.
     - rebuilt in the release run
   * - F14
     - The exit runs named commits of a branch not on main, and the exit
       table skipped its cross-check when the router's congestion report
       was missing. (Code.)
     - low
     - The records name main's commits, and the table fails without the
       router's log or, where it reports overflow, without its congestion
       report (make test-exit-edges).
     - test-exit-edges; seeds-1.5

Speed grade (release 1.6)
-------------------------

Before the release layout we reviewed the plan's section Speed grade, the
changed RTL as it then stood (the interpolation rebalance and the route
copies), the constraints with the grade table and the flow changes (reset
tree, SRAM clock taps, ring tree offset), separately from their making.
The review read the code and the runs g1 and cand, proved the
interpolation's split and rounding with a SAT check for all sum and carry
pairs, compared the old and new lerp on 60 million random vectors and the
old and new pipeline for 30 million cycles with random stage gating, and
compared the Benes network with four route copies against one on 200,000
vectors. Each of these checks was seen to fail on a damaged copy. A formal
proof of the multiplier-level identity did not finish in 25 minutes. The
resolutions were then made on main.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Finding
     - Severity
     - Resolution
     - Test or run
   * - S1
     - The repairs undid the reset tree. On g1 the path from
       ``u_core_reset.stage3_q`` to ``u_bist.macro_din[48]`` ran through 23
       cells, 19 of them repair buffers; the root had been sized down to a
       buf_2 and 498 of 512 leaves to buf_1, with seven buffers between the
       mux and the root.
     - medium
     - The tree's buffers are dont_touch from the moment they are built, so
       the repairs can buffer its long nets but neither resize nor remove
       its cells.
     - full-1.6 and the release run: recovery slack at both grades
   * - S2
     - The SRAM clock window is judged at the clock-tree stage against the
       mean of all registers, and is not held after routing: on g1 lane 0's
       mirror SRAM was 0.566 ns early at the tree stage, 0.360 ns at
       sign-off, and 0.261 ns ahead of its own read register. Across three
       layouts sign-off's read slack was the tree stage's lead less 0.31 to
       0.37 ns, so a tap at the 0.50 ns floor signs off at +0.13 to +0.19
       ns, within the 0.10 ns goal but below the 0.23 ns aim, and repair
       cannot help a path with no logic. The first tap inside the window is
       taken, not the nearest to the aim.
     - medium
     - Not changed for release 1.6: the read path is judged by sign-off at
       both grades against the 0.10 ns goal. Measuring the lead against
       each SRAM's own read registers and taking the nearest tap is left
       open.
     - the release run's setup at 140 MHz; open
   * - S3
     - The interpolation rebalance is bit-exact and keeps latency, but it
       is not shown to close timing: the synthesis estimate's worst path
       is still the B1 to B2 stage, 0.02 ns better than before.
     - medium
     - The rebalance was not kept (runs/speed_grade.rst); release 1.6 has
       release 1.5's RTL.
     - cand, rtl-a
   * - S4
     - One SRAM's feed can hang on another SRAM's feed net, since the feed
       is now a buf_16 and buf_16 drivers are tap candidates; that SRAM's
       lead is not timed again after the second load. The feed nets carry
       no double-width rule, though they reach 2.5 mm.
     - low
     - Not changed for release 1.6 (a load of about 5 ps); the feed nets'
       rule is left open.
     - sign-off's clock slew and timing at both grades
   * - S5
     - The ring tree's offset loop can end short without an error: the
       last pad is added after the last measurement.
     - low
     - The ring tree's mean is measured again after the loop, and the clock
       tree stage fails if it is short.
     - full-1.6's clock tree log
   * - S6
     - The plan's figures: the SRAM BIST inputs have 2.79 ns of setup slack
       at 7.14 ns (not 4.1), release 1.5 clocked the SRAMs 0.395 to 0.440 ns
       early, 30 mW times 140/117.5 is 35.745 mW and above the 35.7 mW goal
       so the scaling argument alone does not bound the 140 MHz power, the
       minimum delay of scan_in in functional mode is 0.2 % of the period,
       so that one hold check does depend on the grade, and the block's
       internal budgets are rounded.
     - low
     - The plan's section Speed grade is corrected; the power of each grade
       is measured by sign-off against its own goal.
     - plan, section Speed grade

Four-lane derivative
--------------------

Before the derivative's RTL we reviewed the plan's section Four-lane
derivative against the requirements and the released two-lane RTL, by
reading (rows X1 to X4). Writing the plan's loop table from the lane RTL
found X5. A second review, by a reviewer who had no part in the plan, read
the section with the requirements and the changed interface document,
recomputed its budgets and simulated the frame control alone at four lanes
for X7 (rows X6 to X9). The resolutions were then made on main.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Finding
     - Severity
     - Resolution
     - Test or run
   * - X1
     - The drift ratio is a frame too old at 4-cycle frames. The even slot
       reads its pair's ratio in C2 and the odd slot writes it in H1, 8
       cycles later, so frame n's read meets frame n-2's write in the same
       cycle and the read mux returns q(n-3) where the model uses q(n-2).
       Strobes 5 to 7 cycles apart also return q(n-3), and a reseed in frame
       n-1 is missed in frame n.
     - high
     - At four lanes a per-pair count of frames read in C2 and not yet
       written picks the second-last register, the last register or the
       value being written, and the previous frame's reseed flag forces 0.
       The two-lane netlist is unchanged.
     - +test=drift at four lanes: strobes 4 to 9 cycles apart, each after a
       reseed in the frame before, then mixed spacings; model tests with a
       stale-ratio unit
   * - X2
     - ``bist_sel`` and its select registers were 2 bits whatever LANES is,
       so at four lanes macros 4 to 7 were never enabled.
     - high
     - ``bist_sel`` is clog2(2 x LANES) bits, 3 at four lanes, and the BIST
       port has 209 pins.
     - +test=bist at four lanes: a write through each select 0 to 7, read
       back through every select
   * - X3
     - ``bist_dout`` is selected combinationally from read registers at
       the macros, about 4,300 um from the west pins at four lanes, and
       cannot meet its 4.26 ns budget.
     - high
     - At four lanes ``bist_dout`` comes from the held register at the west
       edge, 4 cycles after the access cycle instead of 3.
     - +test=bist at the new latency; sign-off's port items on the
       derivative's first full pass
   * - X4
     - The 125,000-cell estimate left out each lane's SRAM wrappers, map
       access and ring node and the lane pipelining added after the
       two-lane block's first synthesis.
     - low
     - The plan's estimate is about 140,000 cells, a die near 3,560 x 2,225
       um.
     - the derivative's first synthesis by unit (``runs/x4_first_pass.rst``)
   * - X5
     - The last fused output does not close at 4-cycle frames. A handover
       takes its offset against the slot's last output, read in F4, and
       the output is written in O, 5 cycles later. With frames 4 or 5
       cycles apart, frame n reads the output of frame n-2.
     - high
     - At four lanes the read moves to H1, where the offset is captured. F5
       keeps the negated fused value and H1 adds the last output, so no
       stage is added. The two-lane netlist is unchanged.
     - +test=handover at both lane counts: bumpless transfer checked at
       the ports under unbroken traffic, 80 handover starts at spacing 4
       and 80 at 5 at four lanes, each failing with the F4 read restored;
       +test=commit: route changes under full-rate traffic at every phase
       of the frame
   * - X6
     - The power budget took 5.98 mW of release 1.6 as static and scaled it
       by cell count, where sign-off's per-instance list holds 0.023 mW of
       leakage. Scaled whole, the groups give 50.9 mW against the planned
       48.8 mW.
     - medium
     - Each group is scaled whole by its switching, with the ring units at
       1.0.
     - sign-off power on the derivative's first full pass
   * - X7
     - The interface's commit timing ("a strobe 6 or more cycles after the
       COMMIT edge carries the token if it is the first") is wrong at
       FRAME = 4. The token enters alone in cycle 6, so a first strobe in
       cycle 8 after a commit that turns run off is dropped where the
       interface has it carry the token.
     - medium
     - The interface gives the window in FRAME: the first strobe accepted
       6 to FRAME + 2 cycles after the edge carries the token, cycle
       FRAME + 3 is free, and from FRAME + 4 the token has gone alone.
     - +test=commit at four lanes: carriers in cycle 6 after the COMMIT
       edge, and strobes in the free cycles of the window, where the
       outputs may show the frame with or without the token. The sweep of
       the window places one strobe in each cycle from -1 to FRAME + 4
       after the COMMIT edge, with the edge at six phases of core_clk
   * - X8
     - The clock group was scaled by the register count (1.44), although
       the cells below the gates, 4.33 of its 7.65 mW, switch with the
       registers clocked in a cycle (1.95). With X6 the derivative comes to
       about 53.1 mW.
     - medium
     - The clock group splits at the gates. The budget is 53.1 mW, held by
       the derivative's sign-off configuration.
     - sign-off power on the derivative's first full pass
   * - X9
     - The release flow assumed two lanes, north-facing SRAM pairs and
       names at the top level: the macro placement stopped on lane 2, the
       BIST branches found no driver under the ``u_sfu.`` prefix, and five
       scripts looped over lanes 0 and 1 with a channel box upside down for
       the south pairs. The BIST inputs now reach three remote pairs.
     - medium
     - The flow loops over LANES, takes channel and exit boxes from each
       pair's pin edge, queries names under the instance prefix and builds
       a kept BIST branch to each east lane.
     - the derivative's floorplan check of four lanes and its first full
       pass

Closure of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Reading x4-pass-1's reports, pictures and configuration against the plan
gave rows D1 to D9. Each was fixed on main or stays listed, and the
derivative's release run rel-x4-1 covers each row that has a figure
(``runs/x4_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Finding
     - Severity
     - Resolution
     - Test or run
   * - D1
     - The lanes are not in their quadrants. Each lane's cells spread over
       two quadrants, lane 0's drift-ratio product spans 1,686 um of wire
       against 817 to 993 um in the others, and the committed seed places
       at -1.343 ns against a target of about -0.43 ns.
     - high
     - Each lane with its wrappers, map access and ring lane node is fenced
       into its pair's quadrant for the global placement, sized at 58 % of
       the free sites, and the fences are lifted before legalization. The
       delay stages stay out of the fences and stand by the slot register,
       whose words they read. The BIST port, frame control and output
       registers get small fences beside their pins.
     - x4-place-2: placed -0.158, -0.137 and -0.019 ns on seeds 1 to 3;
       doc/x4_placement.png
   * - D2
     - The routing reserve on Metal4 and Metal5 was given away. With the
       two-lane reserve the first fenced placement overflowed by a track
       in 4 to 14 gcells, on the TopMetal1 strap columns where the rail via
       stacks take vertical tracks.
     - medium
     - The two-lane reserve is restored. The rail via stacks have two cut
       columns in place of five, and a box between the slot register and
       the actuator channel has none.
     - x4-place-2: overflow 0 with the reserve on seeds 1 to 3; track use
       over the network 46 to 65 %
   * - D3
     - Clock slew of 221.11 ps at lane 2's mirror read registers, whose
       leaf stood 230 um away, and no own measurement of the derivative's
       insertion and register spread.
     - high
     - The leaf had been legalized away by a hold buffer placed on its
       site, and another local buffer by the channel's partial blockage.
       The repair after the tree now holds the tree's cells, and the tree
       is legalized without the channels' partial blockages. ``make
       clock-tree`` measures slew at three corners in both modes, insertion
       and the spread among registers apart from the SRAM taps.
     - make SFU_LANES=4 clock-tree and test-clock-tree in make x4-signoff;
       rel-x4-1: 124.26 ps at sign-off, insertion 2.185 ns, spread
       0.274 ns
   * - D4
     - The SRAM clock lead is not held after routing, and the SRAM feed
       nets have no double-width rule (release 1.6, rows S2 and S4), now on
       eight macros.
     - medium
     - The derivative's feed nets take the upper tree's double-width rule
       and layers. ``make clock-tree`` fails where a macro's routed lead
       over its own read registers leaves the window of 0.20 to 1.40 ns at
       the slow corner. A feed hung on another SRAM's feed net (the rest of
       S4) is not seen in the derivative's layouts and is not changed.
     - make SFU_LANES=4 clock-tree, per macro; rel-x4-1: 0.410 to
       0.769 ns
   * - D5
     - Power (35.27 mW) is averaged over a run that is 98 % set-up, and the
       groups were not measured, so the budget of 53.1 mW explains nothing.
     - medium
     - The testbench marks its sustained traffic, and the derivative's
       power is judged over it. The budget is derived from release 1.6's
       groups over the same window (255.3 mW). The two-lane block reads
       131.94 and 157.17 mW over the window, far over its goals of 30.0
       and 35.7 mW, which its configurations then judged over the whole
       run (row M3).
     - pw-x2w, pw-x4w at 1ae900b; rel-x4-1: 250.62 mW
   * - D6
     - Survivors 101 (IDLE while the core is held in reset, unspecified)
       and 2 (the token entering only at the end of the commit window)
       have no test.
     - low
     - The interface says that IDLE reads 0 while the core is held in
       reset, and the reset run checks it. The commit run sweeps the window
       over six phases of the COMMIT edge. At four lanes the one cycle that
       must carry the token is the window's last, so mutant 2 stays.
     - fn-x4b and fn-x4b-s2: 101 killed; 2, 22, 92, 99, 104 and 107 listed
   * - D7
     - The derivative's configuration had no margin goals, and x4-pass-1's
       setup was 0.01 ns above the 117.5 MHz grade's goal.
     - medium
     - The derivative carries the grade's goals (setup at least +0.40 ns,
       hold at least +0.05 ns). Routed setup aims for +0.53 ns and hold
       for +0.08 ns, for the flow's extraction reading better than
       sign-off's.
     - sign-off's goals check; rel-x4-1: +0.419 and +0.104 ns
   * - D8
     - The project's own checks never ran on the derivative.
     - high
     - ``make x4-signoff`` builds the views and runs the scan-shift,
       reset, clock-tree, floorplan, spare, spare-site, synchronizer, LEF,
       Liberty and pin-order checks and the ID rehearsal, each with its
       test on a bad input, and fails where one fails. The spare stage
       gives the mouths, which the routed repair fills, groups of their own.
     - own-x4-1; rel-x4-1, where every own check passed
   * - D9
     - Placement seeds other than the committed one were not routed.
     - low
     - Seeds 2 and 3 of the final settings are routed globally with the
       reserve.
     - x4-place-2: overflow 0 on both; setup +0.754 and +0.611 ns at
       global route

Release 1.7 and release x4-1.1
------------------------------

Four findings came from reading the handshakes, the sign-off
configurations and signoff/pending after release x4-1.0. Rows M1 and M3
change both blocks, so each is laid out again once, with the RTL change
and the configurations together.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - M1
     - A core reset 3 to 13 core_clk cycles after the core declined a map
       access cleared MAP_REFUSED while the ring still saw the decline's
       acknowledge through its synchronizer. A declined read then returned
       the lane's earlier read data, and a declined write was lost with no
       flag.
     - high
     - The refused flag has no reset, as the held read data, so the core
       holds it while the ring can still see the acknowledge.
     - +test=map_reset (fails on the earlier RTL at both lane counts and
       grades)
   * - M2
     - A core reset of 2 core_clk cycles, the documented minimum, about
       when the core acknowledged a commit ended before the ring had seen
       the acknowledge, so COMMIT_PENDING rose again and the commit was
       repeated.
     - medium
     - The minimum core reset is 4 ring_clk cycles (200 ns), and the ring
       reset's 2 ring_clk cycles (100 ns), in the interface document and
       the integration notes.
     - +test=reset_min at the minimum lengths
   * - M3
     - The two-lane block's power and static IR drop were judged at the
       whole-run average, mostly set-up, a fifth of the sustained current.
     - medium
     - Both grades judge power and IR drop over the sustained window, as
       the derivative does. The power goals are carried over to the window
       at release 1.6's ratio (plan, section Speed grade, Power).
     - sign-off's power, ir and goals checks at both grades
   * - M4
     - The derivative's pending parasitics row covered every net of the
       check, and the stand-in read only nets that the extraction wrote.
     - medium
     - The new layout extracts every net, so the row is removed. The
       stand-in also fails on a net of two pins or more that has no
       parasitics.
     - sign-off's parasitics check; make SFU_LANES=4 check-split-nets and
       its test
