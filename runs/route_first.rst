First routes of the full netlist
================================

``make gds`` took the netlist of place-3 through the clock tree, repair at
both corners, global route, detailed route, fill and extraction in about
five minutes on 8 threads.

The flow stops before detailed routing when the global route has any
overflow. gds-1, with layer adjustments of 0.4 on Metal2, 0.3 on Metal3 and
0.05 above, stopped with 2 tracks of overflow::

    Metal2   654381   141480   21.62%   0 / 1 / 1
    Metal3   867635   266488   30.71%   1 / 0 / 1
    Tightest area (604.8, 1123.2) (633.6, 1152.0) um: 118%

With Metal2 at 0.3 and Metal3 at 0.2 one track was left, at (490, 1166) um.
Both spots are at the lower east corner of the lane 0 mirror SRAM, where
horizontal routes between the map channel and the lane logic turn round the
macro, while total use was only 24 to 26% of the tracks. We therefore gave
the global router more horizontal capacity (Metal3 at 0.1) rather than
moving the macro. gds-3 then had no overflow, and the detailed route no
violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments Metal2 / Metal3 / Metal4 / Metal5
     - Overflow
     - Setup slow (ns)
     - Hold fast (ns)
   * - gds-1
     - 0.4 / 0.3 / 0.05 / 0.05
     - 2
     - +0.008 (global route)
     - -0.038 (global route)
   * - gds-2
     - 0.3 / 0.2 / 0.05 / 0.05
     - 1
     - +0.049 (global route)
     - -0.038 (global route)
   * - gds-3
     - 0.3 / 0.1 / 0.05 / 0.05
     - 0
     - +0.008 (extracted)
     - +0.031 (extracted)

The figures of gds-3 come from the flow's own extraction at nominal RC.
Sign-off reads the slow corner with 12% more capacitance, and its first
run found the setup miss that ``signoff_first.rst`` records.
