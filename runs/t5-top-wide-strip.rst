.. ===========================================================================
.. t5-top-wide-strip.rst  Top with a 24 um north strip, run T5
.. ===========================================================================

==================================
Top with a Wide North Strip, Run T5
==================================

1. Summary
==========

Run T5 repeated run T4 with the north strip 24 um tall in place of 15 um.
The west and east margins grew to 30.5 and 31 um to keep the die at 6:1
(842.8 x 140.4 um), and the global router keeps 85% of each layer's
tracks in place of 75%, since the strip's rows are far below the
partitions' density. Global routing ended with no overflow. The table
compares the two runs, at SS with 5% OCV unless stated.

============================== ============== ==============
Figure                         T4 (15 um)     T5 (24 um)
============================== ============== ==============
Die                            791.4 x 131.5  842.8 x 140.4
Placed WNS                     +1.8 ps        +0.1 ps
WNS after the clock trees      -8.7 ps        -57.2 ps
Hold FF after the clock trees  +13.6 ps       -7.4 ps
Global-route overflow          34,325         0
Extra iterations               10, stopped    7
WNS at global route, repaired  n/a            -115.6 ps
Hold FF at global route        n/a            -33.9 ps
============================== ============== ==============

2. Misses at global route
=========================

Both kinds of miss cross between groups in functional mode, where every
group runs on ``core_clk`` through its own mux, trunk and tree. Setup
misses from the partitions of group 2 into the east spine of group 3::

    Startpoint: u_quad4
    Endpoint:   u_spine_east.pool_sum[11]$_DFF_P_      -115.6 ps

Hold misses from the charge registers of group 2 into the east spine at
FF, where the group 2 clock passes six delay buffers and its trunk before
its tree, and group 3 fewer::

    Startpoint: u_charge.wb_charge[6]$_DFF_P_
    Endpoint:   u_spine_east.wb_charge[6]$_DFF_P_     -33.9 ps (FF)

The groups were balanced on their mean arrival at SS. The delay chains
and trunks scale differently from the trees between SS and FF, so the
balance does not hold at FF, and the wider strip moved the spines away
from their partitions.

3. Detailed routing
===================

Detailed routing started with these misses, to give the first full pass
of the top. Its first iteration left 15,144 violations.
