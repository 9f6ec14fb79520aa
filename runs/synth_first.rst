First synthesis of the full RTL
===============================

This is the first synthesis of leucite_sfu from the complete RTL (27 files
in ``rtl/files.f``, about 3,450 lines) with the functional constraints, at
the slow corner (1.08 V, 125 C) and 8.51 ns. We ran ``make synth`` and
``make equivalence`` and checked both constraint files with an early sign-off
run on the netlist.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, all
     - 78,306
   * - Cells without buffers and ties (planned size then 64,000, limit 96,000; since corrected to 82,000)
     - 74,235
   * - Flip-flops
     - 12,757
   * - Clock gates (``sg13g2_slgcp_1``, placed in the RTL)
     - 218
   * - SRAM macros
     - 4
   * - Buffers and ties
     - 4,071
   * - Area, standard cells
     - 1,255,657 um2
   * - Area, SRAM macros
     - 459,645 um2
   * - Area, total
     - 1,715,301 um2
   * - Setup slack by the synthesis estimate of the layout
     - +0.009 ns
   * - Equivalence with the RTL
     - proved (the equivalence checker's exit 0)

Flip-flops take 625,003 um2, which is half of the standard-cell area. All of
them are ``sg13g2_dfrbpq_1`` or ``_2``, including those without a reset,
since the kit has no plain D flip-flop.

Cells by unit
-------------

Cells are counted from the netlist by the instance path in their names. The
logic column holds every cell that is not a buffer, tie, flip-flop, clock
gate or macro, so inverters are counted there.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic
     - Buffers
     - Flops
     - Gates
     - Macros
     - Area (um2)
   * - g_lane[0].u_lane
     - 24,217
     - 793
     - 4,206
     - 66
     - 0
     - 447,269
   * - g_lane[1].u_lane
     - 24,315
     - 740
     - 4,206
     - 66
     - 0
     - 448,012
   * - u_benes
     - 9,083
     - 1,803
     - 0
     - 0
     - 0
     - 103,955
   * - g_ring_lane[0].u_ring_lane
     - 538
     - 180
     - 634
     - 24
     - 0
     - 39,062
   * - g_ring_lane[1].u_ring_lane
     - 559
     - 179
     - 634
     - 24
     - 0
     - 39,243
   * - u_slots
     - 0
     - 4
     - 832
     - 16
     - 0
     - 41,285
   * - u_capture
     - 0
     - 1
     - 768
     - 16
     - 0
     - 38,126
   * - u_bist
     - 306
     - 44
     - 223
     - 0
     - 0
     - 14,244
   * - u_ring_map
     - 383
     - 54
     - 202
     - 3
     - 0
     - 14,115
   * - u_act
     - 0
     - 0
     - 192
     - 0
     - 0
     - 9,406
   * - u_ring_route
     - 146
     - 16
     - 106
     - 2
     - 0
     - 6,740
   * - u_ring_ctrl
     - 164
     - 12
     - 64
     - 0
     - 0
     - 4,675
   * - u_frame
     - 67
     - 0
     - 82
     - 1
     - 0
     - 4,703
   * - g_lane[0].u_grating
     - 169
     - 33
     - 144
     - 0
     - 1
     - 159,037
   * - g_lane[1].u_grating
     - 169
     - 27
     - 144
     - 0
     - 1
     - 158,940
   * - g_lane[0].u_mirror
     - 101
     - 15
     - 80
     - 0
     - 1
     - 84,712
   * - g_lane[1].u_mirror
     - 101
     - 14
     - 80
     - 0
     - 1
     - 84,767
   * - g_lane[0].u_map
     - 209
     - 19
     - 77
     - 0
     - 0
     - 5,814
   * - g_lane[1].u_map
     - 202
     - 17
     - 77
     - 0
     - 0
     - 5,768
   * - u_core_reset, u_ring_reset
     - 0
     - 0
     - 6
     - 0
     - 0
     - 294
   * - u_ring_clock_mux
     - 1
     - 0
     - 0
     - 0
     - 0
     - 18
   * - top level
     - 526
     - 120
     - 0
     - 0
     - 0
     - 5,117

Inside a lane (lane 0, lane 1 within 1%):

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic
     - Buffers
     - Flops
     - Area (um2)
   * - u_filter
     - 10,447
     - 356
     - 988
     - 151,307
   * - u_handover
     - 4,997
     - 252
     - 1,224
     - 111,112
   * - u_delay
     - 3,396
     - 120
     - 729
     - 69,694
   * - u_interp
     - 3,579
     - 4
     - 634
     - 66,187
   * - u_address
     - 1,678
     - 49
     - 487
     - 40,077

sfu_lane's own logic is small (120 logic cells, 144 flops and its 20 stage
clock gates). ``build/synth/cells_by_unit.rpt`` has the cells of every module by
type.

Timing
------

The synthesis estimate, which includes wires, the clock tree and port
buffers, meets 8.51 ns with 9 ps to spare. The worst paths all end in the
filter of a lane, starting at the slot index register::

    Path from g_lane[0].u_lane/index_q[10][2]$_DFF_P_/Q to
      g_lane[0].u_lane/u_filter/r1_product_high[38]$_DFF_P_/D:
      starts at 0.000, arrives at 8.017, is needed at 8.027, slack 0.009

The plain timing of the netlist in ``timing.rpt`` (ideal clocks, wires by
fan-out, no repair) shows -1.48 ns on the same filter products. Either way
these paths have no margin for layout, and the filter's product stages are
where pipelining would help first.

The SRAM read path is not the worst at synthesis. With ideal clocks the
macro output reaches the read-data register in 6.74 ns (grating map, 6.70
for the mirror map) against 8.05 required, so 1.31 ns are left for the
difference in clock arrival between macro and register after the tree.

``bist_dout`` is the tightest output. Its path from ``u_bist/select_live_q``
through the output mux meets the 4.26 ns budget by 31 ps in the estimate.

Choices
-------

Registers keep their RTL names and polarity, and equal or constant ones are
not merged. Units keep their borders during the build so that cells can be
counted per unit, with logic optimised across them. ``sfu_benes`` keeps a
hard border, because without it its network was counted in ``u_slots``. We
measured the cost of each choice in separate runs from the same RTL:

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Flops
     - Area (um2)
     - Estimated slack (ns)
   * - Registers free, units kept
     - 78,099
     - 12,639
     - 1,706,387
     - +0.005
   * - Registers kept, flat
     - 78,170
     - 12,757
     - 1,712,048
     - +0.003
   * - Registers kept, units kept
     - 78,317
     - 12,757
     - 1,715,198
     - +0.011
   * - Registers kept, units kept, hard border on sfu_benes (this run)
     - 78,306
     - 12,757
     - 1,715,301
     - +0.009

Keeping the registers costs 118 flops and 0.5% of area. The border
settings move area by less than 0.2% and slack by a few picoseconds, which
is within the noise of the estimate.

Checks
------

* ``make equivalence`` proved the netlist equal to the RTL with both clocks
  and ``scan_en`` held at 0. The netlist had to agree for every value that
  an x of the RTL can take (``golden_x: free``).
* An early sign-off run on this netlist, in a copy of the project, passed
  ``sdc`` (23 of 23), ``constrained`` (19 of 19) and ``exceptions`` (3 of 3)
  in both modes. ``lock`` and ``placement`` had nothing to judge there.
* The reference lists one x finding (``Const in leucite_sfu``). The check
  passed without letting it take any value, so it needs no setting, but its
  source in the top module was not found.

Not checked
-----------

* Slack after placement and the clock tree, and the constraints after the
  tree (the reference pins of ``at_mean_arrival``) on a real layout.
* Hold, which synthesis does not time. A timing of this netlist with ideal
  clocks shows that the SRAM inputs need 1.04 ns of hold at the slow corner,
  while the pin registers reach ``A_DIN`` after 0.24 ns, so the layout has
  to add about 0.8 ns of delay on every macro input.
* The equivalence of a netlist with stitched scan chains. The
  ``--stitched`` path of the job was only run on a stand-in design.
