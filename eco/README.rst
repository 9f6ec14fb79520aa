ECO flow
========

A change after a release goes into the release's routed database, with the
function change as a patch in this folder applied to a copy of the sources
(``build/eco/src``). The release's own sources stay as they were, so the
start is rebuilt by the release's targets.

Since release 1.5 the settings of a change (``ECO_PATCH``,
``ECO_CHANGE``, ``ECO_MAPPING``, ``ECO_SIGNOFF_CONFIG`` and
``ECO_COMMITTED_VIEWS``) are empty by default and given on the command
line, and the start must match ``views/1.5/manifest.txt``. The mapping
moves an ID bit by swapping the nets of the tie and its partner, so that
both keep a connection.

Release 1.4: saturated_clear on the spares
------------------------------------------

Release 1.4 is a metal-only change on release 1.3 (``ECO_METHOD=spares``,
the default), built and signed off at its release commit, 2271be8, by::

    make eco-signoff SIGNOFF_ARGS=--release

Its RTL is folded into the sources since, so its patch no longer applies
at later commits.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Use
   * - ``saturated_clear.patch``
     - the interface document, model, cases, RTL and testbench of release
       1.4, applied to the copy
   * - ``saturated_clear.change``
     - the change on the start's nets: new cells with their kinds and
       inputs, gate inputs that move, ID bits that move
   * - ``spare_map.py``
     - maps the change onto the spares of the start's DEF and writes the
       connection list and its table
   * - ``saturated_clear.connections``
     - the committed connection list, written by ``spare_map.py``; the
       release writes it again and stops if it differs
   * - ``spare_eco.tcl``
     - the metal edit: connects the list's pins, routes the changed nets
       incrementally on Metal1 to Metal5, adds and moves no cell, no
       repair
   * - ``relocate.py``
     - points the copy's design.json, file list and bench cases at the copy

``make eco-signoff`` builds release 1.3 (``make synth gds views``), checks
its final layout against ``views/1.3/manifest.txt``, synthesizes the
patched copy and copies its changed cones into release 1.3's synthesis
(``make eco-cones``, the netlist that sign-off's equiv reads), maps and
applies the change, runs the final stage, GDS and views on
``build/eco/layout``, the project's checks (``ECO_OWN_CHECKS`` and
``ECO_OWN_TARGETS`` in ``eco.mk``), the sign-off command on
``signoff/leucite_sfu_eco.toml`` and the power report. The plan's section
Release 1.4 on the spares derives the change and its mapping, and
``runs/saturated_clear.rst`` records the runs.

Release 1.1: output saturation flag
-----------------------------------

Function
~~~~~~~~

The interface document's sections on Handover, Settings, Commit, Registers,
STATUS bits, Resets and Where requests meet carry the change, in the patch.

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
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - Register
     - Clock
     - Change
   * - u_frame.saturated
     - core_clk
     - new, asynchronous reset
   * - u_frame.saturated_clear_q
     - core_clk
     - new, asynchronous reset
   * - u_ring_ctrl.u_status_sync.stage1_q[3], stage2_q[3]
     - ring_clk
     - new synchronizer bit, asynchronous reset
   * - u_ring_ctrl.ring_data_out[7]
     - ring_clk
     - read mux takes SATURATED
   * - u_ring_ctrl.ring_data_out[4]
     - ring_clk
     - ID constant bit 4 is now 1

Every other register keeps its next-state function. The equivalence check
of the ECO's netlist against the synthesis of the patched RTL proves that,
register by register.

Files
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Use
   * - ``saturated.patch``
     - the change to the interface document, model, RTL and testbench,
       applied to a copy of the sources in ``build/eco/src``
   * - ``relocate.py``
     - points the copy's design.json and file list at the copy
   * - ``cones.py``
     - finds the new and changed registers and writes their cones
   * - ``eco.tcl``
     - the ECO on release 1.0's final database
   * - ``eco.mk``
     - the make targets, included by the Makefile

Steps
~~~~~

``make eco-signoff`` runs every step from a clean checkout:

#. Release 1.0 is built to its final database and views, and its own
   checks run, as in ``make signoff``.
#. The patch goes into a copy of the sources, which is synthesized with the
   release's synthesis settings (``make eco-synth``).
#. ``make eco-cones`` compares the two synthesized netlists. Flops that only
   the new one has are new registers; random simulation of both netlists
   from the same register and port values finds registers whose next state
   changed. The cones of those registers, up to registers and ports, are
   copied into the release netlist. The equivalence checker then compares
   that netlist with the new synthesis register by register, and any
   register it refutes joins the changed list for another round. For
   release 1.1 the simulation found no changed register (the read-data
   bits change only for one ring address), the checker refuted
   ``ring_data_out[4]`` and ``[7]`` in round one and proved round two.
#. ``eco/eco.tcl`` on release 1.0's ``6_final.odb``:

   * creates the new flops as their scan twins and the cone gates, joins
     them to the existing register outputs by name and to the input ports
     behind their port buffers, and moves the changed registers' D pins to
     the new cones;
   * removes the gates that drive nothing any more, back from the old D
     nets;
   * puts each new flop into a chain straight after the nearest flop of the
     same clock whose clock leaf has fewer than 8 sinks, on that flop's
     leaf, and joins reset and scan enable to the nearest net with room;
   * starts each new cell at the mean of its placed neighbours, snapped to
     the nearest neighbour, and moves it to the nearest run of fillers that
     is long enough, within 60 um; only the fillers under new cells go, and
     every start cell is locked while the legalizer checks the new ones;
   * removes the wires of every net that gained or lost a pin and routes
     them with the incremental global and detailed router;
   * extracts both corners and repairs, through the tool's hooks, only where
     the ECO left a setup, hold or limit violation in either mode;
   * fills the gaps and saves the database under the fill stage's name.

#. The release's final stage, GDS merge and views run on the ECO's folder
   (``make eco-views``); ``make eco-views-commit`` copies the views to
   ``views/1.1``.
#. ``make eco-checks`` runs the project's checks on the ECO: TopMetal2
   empty, scan shift through every chain, four-state reset on the patched
   RTL and the ECO netlist, the LEF and Liberty views, and the pin order
   against release 1.0's committed list.
#. ``signoff run signoff/leucite_sfu_eco.toml``.

Targets
~~~~~~~

The goals in the ECO's sign-off configuration were derived from the patch
before the first layout run. The patch's synthesis gives 4 flops and 56
cone gates. Nets rerouted are the 60 new nets, the 56 existing nets that
the cones read, the clock, reset and scan enable of each new flop, two
chain links each, and the changed registers' old D nets with the inputs of
swept gates, about 140 in all.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derived
     - Goal
   * - cells_added
     - 60
     - at most 90
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 140
     - at most 210
   * - Global-route overflow after the ECO
     - 0
     - 0
