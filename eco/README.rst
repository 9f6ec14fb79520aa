Release 1.1 functional ECO: output saturation flag
===================================================

Release 1.1 adds a sticky SATURATED bit to STATUS (bit 7) and a new ID
(0x5F10 + LANES). The change goes in as a functional ECO on the routed
database of release 1.0, whose pins, outline and placement chip integration
already holds. The release 1.0 sources, constraints and flow scripts stay as
they are, and ``make signoff`` still builds release 1.0.

Function
--------

The interface document's sections on Handover, Registers, STATUS bits,
Commit, Resets and Where requests meet carry the change (in the patch).

* Each lane flags a clipped output at stage O, where ``sum_fits`` is false
  for the value that fus_pos presents in the next cycle
  (``out_clip = o_valid & ~sum_fits``).
* ``u_frame.saturated`` is set at the edge at which fus_valid rises for such
  an output. A commit with overrun_clear loads ``u_frame.saturated_clear_q``
  as the token enters, and the clear acts when the token reaches stage O
  (lane ``token_q[20]``). From then on the flag reflects the token's frame
  and later ones, which is what the frame-level model computes. Core reset
  clears both flops.
* The flag joins the core's status synchronizer into the ring domain, which
  grows from three bits to four (``u_ring_ctrl.u_status_sync``, bit 3).
* STATUS reads 8 bits, and ID reads 0x5F10 + LANES.

Registers that change
---------------------

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - Register
     - Clock
     - Change
   * - u_frame.saturated
     - core_clk
     - new, async reset
   * - u_frame.saturated_clear_q
     - core_clk
     - new, async reset
   * - u_ring_ctrl.u_status_sync.stage1_q[3], stage2_q[3]
     - ring_clk
     - new synchronizer bit, async reset
   * - u_ring_ctrl.ring_data_out[7]
     - ring_clk
     - read mux takes SATURATED
   * - u_ring_ctrl.ring_data_out[4]
     - ring_clk
     - ID constant bit 4 is now 1

Every other register keeps its next-state function. The equivalence check
of the ECO's netlist against the synthesis of the patched RTL proves that,
register by register.

ECO steps
---------

``make eco-signoff`` runs them from a clean checkout:

#. Build release 1.0 to its final database (``make synth gds``).
#. Copy the sources, apply ``eco/saturated.patch`` to the copy, and
   synthesize it with the release's synthesis settings.
#. ``eco/cones.py`` compares the two synthesized netlists register by
   register and writes the fan-in cone of every new or changed register, up
   to registers and ports, as a Tcl list.
#. ``eco/eco.tcl`` on release 1.0's ``6_final.odb``:

   * remove the filler cells;
   * create the cone's cells and nets, join them to the existing register
     outputs and port buffers by name, and move the changed registers' D
     pins onto the new cones;
   * sweep gates that drive nothing any more;
   * swap new flops to their scan twins, insert each into the chain of its
     nearest flop of the same clock domain (never at a chain end), and hang
     its clock pin on the nearest leaf net of its own ungated clock tree;
   * place new cells in free sites near their pins, with every start cell
     locked;
   * repair setup, hold and slew on what the change touched;
   * destroy the wires of every touched net and route incrementally;
   * fill, and write the final database, DEF, netlist and parasitics.

#. GDS, views and the project's own checks (scan shift through every chain,
   four-state reset), then the sign-off command on
   ``signoff/leucite_sfu_eco.toml``.

Targets
-------

The goals in ``signoff/leucite_sfu_eco.toml`` are derived from the patch
before the first layout run (see Runs below for the figures).

* cells_moved: 0. No start cell may move.
* cells_added and nets_rerouted: from the size of the copied cones.
* Global-route overflow after the incremental route: 0.
