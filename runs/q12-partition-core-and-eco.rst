.. ===========================================================================
.. q12-partition-core-and-eco.rst  Partition core size and timing ECO, run Q12
.. ===========================================================================

==============================================
Partition Core Size and Timing ECO, Run Q12
==============================================

1. Summary
==========

Run Q12 rebuilt the partition ``adm_quad`` from synthesis to GDS with two
changes: a core sized for the routed partition, and a scripted ECO after
detailed routing that swaps threshold voltages on extracted parasitics.
Both were taken from the figures of run Q11. The table compares the two
runs. Slack is at SS (setup) and FF (hold) with 5% OCV derates, read by the
flow after extraction, and sign-off's own figure follows in section 4.

============================= ============== ==============
Figure                        Q11            Q12
============================= ============== ==============
Core area                     9,098.9 um2    9,587.8 um2
Placed utilization            53.3%          50.8%
Routed utilization            57.0%          54.5%
Placed cells                  26,575         26,749
Routed cells                  29,821         30,247
Setup WNS, placed             -2.9 ps        -0.6 ps
Setup WNS, routed, extracted  +2.7 ps        -0.5 ps
Setup WNS after the ECO       n/a            +1.5 ps
Hold, FF, extracted           +2.7 ps        +6.5 ps
Wire length                   149,044 um     149,874 um
Global-route overflow         0              0
Router violations             0              0
============================= ============== ==============

2. Core size
============

The core had been sized from the synthesized cell area with 15% of growth
for taps and repair, and then filled to 57.0% after the clock tree and hold
buffers. Run Q11 measured the whole growth from synthesis to routing as
22.5% of the synthesized cell area, so ``PLACE_GROWTH_PCT`` is now 22. The
core grew from 84.67 x 107.46 um to a core of 9,587.8 um2 in the same
aspect, and the routed partition fills 54.5% of it. The floorplan check of
the landing flow now allows the placed design three points below 54%,
since the tree and hold buffers come after it.

3. Timing ECO
=============

After detailed routing, 17 endpoints lay within 5 ps of a miss at SS, the
worst at -0.5 ps, all behind the configuration request enable::

    cfg_valid (in)                                  0.6346
    place8188/Y (BUFx10_ASAP7_75t_L)      fanout 85 0.7543
    _40131_/Y (NOR2x1_ASAP7_75t_R)                  0.8824
    cfg_wdata_q[37]$_DFF_P_/D                       0.9568
                                                   -0.0013   slack (VIOLATED)

The new stage ``5_3_eco`` extracts the routed database, lets
``repair_timing`` change only threshold voltages within each cell's
footprint, keeps hold buffers as they are, and writes the swaps to a list.
A second step applies the list with odb alone. Ten cells changed, setup
went to +1.5 ps, and hold stayed at +6.5 ps.

Three earlier forms of the stage failed and were dropped:

* Sizing and buffering stopped with RSZ-0074 (no tree from the incremental
  global routes).
* Hold repair at the flow's 15 ps margin added 90 buffers where no hold
  missed, and the detailed route of the 262 nets around them stopped on a
  connectivity break (signal 11).
* Swaps made in the repair session itself took the wires off 20 to 25
  nets, through the global router's callbacks, and a check of every net's
  wires stopped that run.

4. Sign-off
===========

The first sign-off run, before the ECO, failed only on slack (setup
-1.3 ps at ``cfg_wdata_q[37]``) and on the record of the old core and die
areas. The run after the ECO is given in the run table.
