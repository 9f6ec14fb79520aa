Routed repair margins from endpoint gaps
========================================

The routed repair reads its own extraction, which gives vias and the
double-width clock trunks about a third of sign-off's resistance. We compared
the repair's slack with sign-off's endpoint by endpoint, on one layout, with
``scripts/margin_gaps.py``. The flow side is the pair of endpoint reports that
the ECO stage writes after its last repair (functional setup at the slow
corner, shift-mode hold at the fast corner, both under their own constraints
alone), and the sign-off side is the endpoint table of sign-off's timing run
for the same mode and corner. Setup takes every endpoint within 0.6 ns of
sign-off's worst, and hold every endpoint below +0.15 ns at sign-off, split by
whether a ring register launches the path into a core register.

Gaps (flow less sign-off, ns)
-----------------------------

Layout margin-1 (release 1.5 flow before this change, margins 0.50 and
0.12, the flow side from our own timing session on its final extraction):

=================================  =====  ======  ======  =====  =====  =====
Paths                              Count  Worst   Median  p90    p99    Max
=================================  =====  ======  ======  =====  =====  =====
setup, within 0.6 of worst         200    0.491   0.047   0.095  0.231  0.252
setup, flow within 0.2 of worst    23     0.491   0.076   0.100  0.125  0.125
hold, ring register into core      131    0.116   0.100   0.103  0.105  0.105
hold, other                        1614   0.074   0.002   0.013  0.043  0.057
=================================  =====  ======  ======  =====  =====  =====

Layout margin-2 (this change, flow side from the ECO stage's reports):

=================================  =====  ======  ======  =====  =====  =====
Paths                              Count  Worst   Median  p90    p99    Max
=================================  =====  ======  ======  =====  =====  =====
setup, within 0.6 of worst         126    0.563   -0.058  0.075  0.149  0.157
setup, flow within 0.2 of worst    15     0.563   0.017   0.054  0.067  0.067
hold, ring register into core      164    0.124   0.101   0.105  0.106  0.107
hold, other                        1727   0.091   0.002   0.008  0.026  0.035
=================================  =====  ======  ======  =====  =====  =====

Margins
-------

- Setup. The repair leaves only the endpoints near its aim at risk, so the
  margin covers the largest gap among those the flow reads within 0.2 ns of
  its worst: 0.125 ns on margin-1. With the 0.40 ns goal that gives
  ``ROUTED_SETUP_SLACK_MARGIN = 0.53``. The larger gaps of the wider set (up to
  0.252 ns) belong to long wires from one high-fanout register, which the
  flow read above 1.0 ns.
- Shift-mode hold. Every path from a ring register into a core register
  carries a gap of 0.07 to 0.105 ns, the other paths at most 0.057 ns. The
  ring crossings alone now get ``SHIFT_CROSSING_HOLD_MARGIN = 0.11`` (the
  largest gap, rounded up) as a ``set_min_delay`` on those paths in the
  shift-mode repair sessions. It replaces the hold uncertainty on the capture
  clock pins, which also widened the scan and core-to-core checks at those
  1,661 registers. A test session on margin-1 showed the slack of such a
  path falling by exactly the value, with its scan input unchanged.
- After the ECO stage, which routes every net again, shift-mode hold fell to
  +0.038 ns under these margins at 4 endpoints. The stage now checks shift
  mode and repairs it with the same margins (101 hold buffers), then writes the
  endpoint reports.

Results
-------

Build on main at 8f05b7f with this change, ``CTS_SPARE_RING_GROUPS=0`` and the
global-route overflow check skipped (1 track of overflow, also with the
spare ring_clk leaves off). Sign-off ``--only slack,electrical,power`` in
margin-2, clock tree from ``make clock-tree``:

=============================  ============  ============
Figure                         margin-1      margin-2
=============================  ============  ============
setup, slow (ns)               +0.491        +0.563
hold, func, fast (ns)          +0.068        +0.091
hold, shift, fast (ns)         +0.074        +0.091
power (mW)                     not run       29.424
core_clk mean insertion (ns)   not run       1.847
core_clk register spread (ns)  not run       0.242
cells named hold* in final     2,288         2,721
=============================  ============  ============

The two layouts come from different sources (margin-1 from the flow
before the channel-exit, BIST-chain and spare-leaf changes), so the hold
buffer counts can't be compared. On margin-2 the shift-mode repair of the
routing stage still inserted 1,675 buffers for 46 failing endpoints, the same
count as before the change. The margin on the crossings is therefore not what
costs the buffers, and the endpoints that need about 36 buffers each are not
yet identified. The build with the former margins on the same sources was
stopped by the overflow check and did not run.
