leucite-SFU integration notes
=============================

leucite-SFU is delivered as a hard block with its own supply pins, to be
placed flat in the wafer-stage controller ASIC between the sensor-interface
block (south) and the servo controller (north). These notes list what the
chip needs to know beyond the interface document.

Views
-----

``make views`` writes the hand-off views into ``build/views``:

* GDS of the block, with the kit's cells and SRAMs merged in;
* the routed netlist, without and with supply pins, and the extracted
  parasitics (SPEF) at the slow and fast corners;
* the LEF abstract;
* Liberty views at the slow and fast corners, each written in a session of
  its own from constraints without the driving-cell lines, so the fast view
  carries the fast clock-to-output;
* the constraints of both modes as the layout resolved them, with each port
  budget counted from a named register clock pin;
* the north and south pins as placed, west to east, with layer and position
  (``pin_order.csv``).

The LEF abstract, both Liberty views and the pin list are committed in
``views/`` and renewed with ``make views-commit`` after each layout.

The Liberty views model the functional mode. The scan ports are left out of
them: ``scan_out`` is held low in that mode and has no arc, and ``scan_in``
carries only its functional-mode budget. Scan shift is timed on the block's
netlist with the shift constraints, at 20 MHz.

The views carry the block's clock tree in their arcs. Their delay arcs carry
no derate, so the chip's derates apply to them, while their setup and hold
constraints already hold the block's own. ``make check-liberty`` times each
view in a one-cell wrapper, with the port budgets moved from the reference
register to the clock pin, and holds the worst slack of every interface to
within 20 ps of the block's own timing. The block's sign-off figures for
outputs are better than the views' by a pessimism credit: the reference
register shares the block's clock tree with the port registers, which the
chip's registers do not. Its reports give both figures.

Placement and pins
------------------

* The die is 1.6 times as wide as it is high, long edges north and south.
  The outline is fixed at RTL freeze; its figures are in the README.
* South edge: ``sns_data`` in channel order, west to east, centred, with
  ``sns_strobe`` at the centre. The sensor-interface block should drive the
  bus from registers: the block leaves 4.42 ns inside for the input delay of
  3.83 ns.
* North edge: ``fus_*`` in the gap between the two SRAM pairs.
* West edge: ``act_in`` at mid-height, the clocks near mid-height, the ring
  port, the BIST port, the resets and the scan port. East edge: ``act_out``
  at mid-height, opposite ``act_in``.
* Pins are on Metal2 to Metal5. Signals inside the block route on Metal2 to
  Metal5.

Power
-----

The block's supply pins are its TopMetal1 straps. The chip connects them
from TopMetal2, which the block leaves empty. The static IR-drop limit of 3%
per rail is shared between the chip grid and the block grid, because the two
drops add; the block's own share is reported by sign-off with the straps fed
at their ends.

Clocks and resets
-----------------

* core_clk (117.5 MHz) and ring_clk (20 MHz) are asynchronous. In scan mode
  core_clk clocks both domains.
* Both resets are asynchronous, active low, and synchronized inside. Each
  must be held for at least two cycles of its own clock.
* The port budgets count from the mean clock arrival at the block's
  registers, so the chip clock tree should deliver core_clk to the block's
  clock pin with that insertion in mind.

Test
----

Eight scan chains, balanced within 10%, shift on core_clk at 20 MHz with
``scan_mode`` and ``scan_en`` high. ``scan_in[i]`` and ``scan_out[i]`` are
chain i. The SRAMs are tested through the BIST port by the chip's BIST
controller, only while the unit is idle.
