Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV for setup and at the fast corner for hold,
unless the row says otherwise. Each record below the table has the paths
or report lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 9 9 9 8 7 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth-1
     - 6074fa3
     - synthesis
     - +0.009 (estimate)
     - 0
     - not judged
     -
     -
     - 1,255,657 um2 of cells, 78,306 cells
   * - place-1
     - 6074fa3
     - detailed placement, ideal clocks
     - -1.328
     - -266.4
     - not judged
     -
     -
     - die 2,623 um wide
   * - place-2
     - cba6edf
     - detailed placement, ideal clocks
     - +0.060
     - 0
     - not judged
     -
     -
     - 82,086 cells, die 2,623 um wide
   * - place-3
     - 8054a12
     - detailed placement, ideal clocks
     - +0.144
     - 0
     - not judged
     -
     -
     - die 2,693.76 x 1,682.10 um, 46.21%
   * - gds-1
     - 8054a12
     - global route
     - +0.008
     - 0
     - -0.040
     - 2
     -
     - stopped before detailed routing
   * - gds-3
     - c3080b4
     - GDS
     - +0.008
     - 0
     - +0.031
     - 0
     - 0 (router)
     - flow's own extraction
   * - signoff-1
     - c3080b4
     - sign-off of gds-3
     - -0.354
     - -3.379
     - -0.075 (shift)
     - 0
     - see record
     - see record

   * - release-5
     - 578c80b
     - sign-off from a clean checkout
     - +0.176
     - 0
     - +0.042
     - 0
     - 0
     - die 4.531 mm2, 51.27% final

Records: ``synth_first.rst`` (synth-1), ``place_first.rst`` (place-1 to
place-3), ``route_first.rst`` (gds-1 to gds-3), ``signoff_first.rst``
(signoff-1), ``signoff_release.rst`` (release-2 to release-5 and the LVS
run with the stack limit lifted).
