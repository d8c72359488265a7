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
of the top. Its first iteration left 15,144 violations, mostly shorts and
end-of-line keep-outs on M2 to M4, and the sixth 7,302, at 15 to 20
minutes an iteration on six threads. The run was stopped there.

4. Cause of the routing violations
==================================

A separate detailed route of the same global routes, stopped after its
second iteration, wrote its violations with their places. Nearly all lie
in three bands along the strip, which are also where the global router
had its hot spots with M2 reserved more strongly. The table gives the
count by position.

================ ================ ==========================================
x (um)           Violations       What lies there
================ ================ ==========================================
120 to 180       4,760            East edge of the AHB region
240 to 300       1,812            East edge of the west spine region
560 to 600       4,066            West edge of the east spine region
elsewhere        323
================ ================ ==========================================

The scan flop swap after global placement creates each scan flop anew, and
the new flop is in no placement group. Legalization then treats each unit
region as a fence for cells outside its group, so the spines' and the AHB
slave's registers and gates were pushed out of their regions and packed
along the regions' edges. In a placement made the same way, the 20 um
bins beside the regions held 15 to 43% of their area in cells, against
under 10% elsewhere in the strip, and the regions themselves almost
nothing. The global placer had already kept the
gates out of the regions, since it also treats a region as a fence for
cells outside its group, and had been run with -skip_io, so the ports did
not pull on their logic.

Run T6 places the unit registers in their regions in a first pass, holds
them there, removes the regions and places everything else in a second
pass with the ports counted.
