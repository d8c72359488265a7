.. ===========================================================================
.. t4-top-scan-clock-route.rst  Top scan, clock trees and global route, run T4
.. ===========================================================================

==================================================
Top Scan, Clock Trees and Global Route, Run T4
==================================================

1. Summary
==========

Run T4 took the top level from synthesis through placement, scan
stitching and the clock trees to global routing, on views of the routed
partition of run Q12 (one session a corner, from its extracted
parasitics, without a driving cell on the clock port). It stopped at
global routing, which left 34,325 overflows in the north strip. The top is
therefore neither detail-routed nor signed off. The table gives the
figures at each stage, at SS with 5% OCV unless stated.

==================== ========== ========== ========== ========== =========
Stage                WNS (ps)   TNS (ps)   Hold SS    Hold FF    Cells
==================== ========== ========== ========== ========== =========
Placement            +1.8       0          +39.2      n/a        8,409
Clock trees, repair  -8.7       -29.4      +15.7      +13.6      10,892
Global route         -443.3     -12,909    -13.0      -104.1     10,892
==================== ========== ========== ========== ========== =========

2. Placement fixes
==================

Three misses of the first placements were traced to their cause and fixed
in the floorplan script and the placement stage.

* The decision output registers followed the charge logic 350 um east of
  their pins, and ``dec_data[28]`` missed its budget by 103 ps. They now
  stand in the middle region beside the decision pins.
* The release synchronizer of ``u_quad7`` stood at the reset pin in the
  middle, 370 um from ``rel7_ready``, which missed by 77 ps. Each group's
  release synchronizers now stand in the south strip under their
  partitions. Synthesis merges the core's own synchronizer with the pair of
  group 2, which therefore stays free. Held south, it had put
  ``dec_valid`` 41 ps short.
* The retimed scan enable is constant under the functional case, so
  repair left its 1,575 loads on one net. A second repair with test mode on
  now buffers it (132 buffers).

3. Scan chains
==============

Sixteen chains of 2,745 to 2,782 bits were stitched by location, eight of
them through a lockup latch. The scan definitions are traced from the
database by ``write_top_scandef.py``, which also checks the crossing rule.
A first pairing of group 3 with group 0 put a 500 um hop between
partitions on four chains, and the partition scan inputs missed the
functional budget by 247 ps::

    final | ... | -67.186 | ... | u_quad6/scan_in[2]

Groups are now paired 0 with 1 and 2 with 3. Setup into scan inputs is
false in functional mode, where ``test_mode`` holds the retimed enable low
through its gate, and hold stays checked.

4. Clock trees
==============

The tree builder, left to itself, hung every group's tree on its mux at
the middle. The mux drove the wire to a root buffer 350 um away with
450 ps of delay and 200 ps of slew, and its latency balancer added 787
delay buffers for 3.4 ns of insertion. The stage now places a trunk of
repeaters from each mux to the middle of its sinks, builds one tree a
group there, and balances with delay chains: the register tree of a
group against its partitions' insertion delay (183.6 ps, the middle of the
view's 158 and 209 ps), and the groups against each other, all measured
from the mux outputs. The table gives the arrival at the sinks from the
mux output after balancing, at SS, with the partitions' insertion delay
added.

======== ============ ============ ============ ============ ==========
Group    Top least    Top mean     Top most     Partitions   Spread
======== ============ ============ ============ ============ ==========
0        525.0        582.0        625.3        593.7-649.5  124.5
1        512.8        565.0        587.7        569.3-585.5  74.9
2        572.9        583.7        601.1        559.5-560.1  41.6
3        522.4        575.9        688.8        576.3-577.0  166.4
fabric   581.9        583.9        587.1        n/a          5.2
======== ============ ============ ============ ============ ==========

The group means lie within 25 ps of each other, but the spread inside
groups 0, 1 and 3 is far above the 80 ps window that the plan allows
(every sink within 40 ps of one common insertion delay). The partitions
add their own 51 ps. The shift-group target is therefore missed by this
tree, and stands in the pending list.

5. Global route
===============

Global routing kept 34,325 overflows after ten extra iterations, 30,826
of them horizontal. They lie in the north strip and at the pins on the
partitions' north edges, over the spines and between them (x from 100 to
300 um and from 450 to 550 um). A trial with the strip 18 um tall in
place of 15 um, the die widened to keep 6:1 and a global-route adjustment
of 0.15 in place of 0.25 still needed extra iterations, and its clock
tree came out 200 ps short, so it was stopped. The layers of this run's
global route were::

    M2   770591   222832   28.92%   13 / 1 / 16458
    M4   678419   215702   31.79%   12 / 0 /  9276
    M6   409363   116425   28.44%    9 / 0 /  4662

The detours of the overflowing routes put setup at -443 ps on the global
routes' parasitics (``u_pool.delta_q[4]``) and fast hold at -104 ps, so
the run was stopped before repair and detailed routing, which start only
with no overflow and timing nearly met. The plan puts every east-west bus
of the top in the strip on M2 to M6, since M7 is vertical and the
partitions own M1 to M6. At 15 um the strip does not carry them. Run T5 repeats this run with a
24 um strip, which routes globally with no overflow.
