.. ===========================================================================
.. t9-t10-top-closure.rst  Top closure, runs T9 and T10
.. ===========================================================================

==============================
Top Closure, Runs T9 and T10
==============================

1. Summary
==========

Runs T9 and T10 took the top from synthesis to GDS with the changes below,
each made at the cause that run T8's sign-off and reports showed. Run T9
was built in a separate work tree with run Q12's partition views, to judge
the changes before the partition was rebuilt. Run T10 is the same flow with
run Q14's views. The table gives the flow's figures at SS with 5% OCV,
slack at global route on the global routes' parasitics and after the ECO
stages on extracted parasitics.

============================== ============ ============ ============
Figure                         T8           T9           T10
============================== ============ ============ ============
Commit                         91d3a5b      (work tree)  0586cf9
Partition views                Q12          Q12          Q14
Setup after the clock trees    +10.9 ps     +10.7 ps     +10.1 ps
Global-route overflow          0            0            0
Global-route wire              365 mm       n/a          360 mm
Setup at global route          -67.2 ps     +6.8 ps      +4.0 ps
Hold FF at global route        -2.4 ps      n/a          +18.0 ps
Shift hold FF, global route    n/a          -15.1 ps     +6.5 ps
Setup, extracted, routed       n/a          n/a          -38.9 ps
Threshold-voltage swaps        41           n/a          7
Setup before the routed ECO    n/a          -3.7 ps      +5.4 ps
Hold FF before the routed ECO  n/a          -35.4 ps     -22.3 ps
Routed ECO cells added         n/a          189          108
Setup, extracted, final        -83.6 ps     -1.4 ps      +0.5 ps
Hold SS, extracted, final      -22.0 ps     +39.7 ps     +40.2 ps
Hold FF, extracted, final      -33.0 ps     +10.0 ps     +10.2 ps
Standard cells, final          13,585       12,126       11,905
============================== ============ ============ ============

Run T9's figures after the ECO come from its second routed ECO, with the
shift groups padded on extraction (section 2); its first ECO, without that
step, had left -1.8 ps of hold at FF. Run T9 used the shift hold session
before the scan hops got buffers of their own.

2. Clock trees and shift groups
===============================

In run T8 the tree builder reached the partitions' clock pins through each
group's tree, behind trunks and delay chains of different lengths. The
groups balanced within 16 ps at the tree stage, but the partition pins of
the four groups spread over 87 ps once extracted (784, 806, 837 and 750 ps
from the clock root at SS), against 22 ps on the global routes' estimate.
The top's flops of each group spread 60 to 85 ps, the retiming flop of
``scan_en`` hung on a clone of a trunk buffer 155 ps ahead of its group, and
the release synchronizers in the south strip came 60 ps late. Shift-group
offsets ran from 1,214 to 2,000 ps with derates, and 1,292 to 1,911 ps
without.

Each group mux now drives three buffers beside it. One is a branch of alike
repeaters to the group's two partition pins, the same cells and wire for
all eight pins. One is a trunk to a level-balanced tree for the group's
north strip flops, and one a wire down the channel between the group's
partitions to its release synchronizers. Each set is padded with LVT delay
buffers to the partitions' flops, first on placement estimates and again on
a global route of its own, and the finished tree is set dont_touch. Run T9
reported on its final global routes (ps from the clock root, SS, partition
pins with the partition's own insertion delay)::

    Group  Sinks      Count   Least    Mean  Greatest
    0      partition      2   714.7   715.9   717.0
    0      south          2   706.7   706.7   706.7
    0      top          224   695.1   708.8   724.7
    1      partition      2   713.1   713.5   713.8
    2      partition      2   703.5   704.3   705.0
    2      top          677   691.2   710.9   742.8
    3      partition      2   707.9   708.7   709.4
    3      top          256   720.7   727.1   743.2
    fabric top          173   695.4   700.2   706.7

Run T9 still read the partition pins 38 ps apart once extracted, since
the global routes' estimate of the core tree and the arms erred by up to
30 ps a group, and group 3's top flops by 65 ps. The routed ECO therefore
pads every set once more on the routed database's own extraction before it
repairs hold (``flow/calpe_adm/eco_groups.tcl``). On run T9 that took 22
delay buffers, and the shift-group offsets then passed at both corners.
Run T10's ECO read (ps, SS)::

    Group  Sinks      Count   Least    Mean  Greatest
    0      partition      2   722.7   725.6   728.5
    1      partition      2   739.4   740.8   742.3
    2      partition      2   709.4   710.2   711.0
    2      top          677   692.0   716.5   754.3
    3      partition      2   701.5   702.5   703.4
    3      south          2   660.6   660.6   660.6
    3      top          256   635.4   681.3   695.8
    Delay buffers added: 13

On run T10, with the partitions of run Q14, ``scripts/shift_groups.py`` on
the extracted flat netlist gave every pair of consecutive groups within
1.6 ns +/- 100 ps at FF and all but one at SS::

    Pair       Least     Most      (SS, ps)
    0-1       1526.6   1631.1
    1-2       1544.3   1646.5
    2-3       1511.2   1664.3
    3-0       1560.3   1715.7
    FAIL  slow: groups 3 to 0 are offset by 1560.3 to 1715.7 ps at the flops,
          limit 1500 to 1700 ps (scan_en_retime$_DFF_P_/CLK to u_quad1/...)

The one miss is the retiming flop of ``scan_en``, a lone sink of group 3
that the set's padding by its mean leaves early, against the latest flop of
``u_quad1``. Trimming such single sinks on extraction is the next step.
In run T8 the offsets had run from 1,292 to 1,911 ps without derates.

3. Hold and the bounded crossings
=================================

The shift-mode hold session of run T8 loaded both corners. The group clocks
are generated clocks, and with two corners loaded their latency mixed the
corners, with the launching clock at the fast corner's latency and the
capturing one at the slow corner's. The session therefore saw misses of up
to 280 ps that sign-off, one corner at a time, does not, and its 1,384
buffers lengthened the bounded crossings from the AHB slave into the
configuration engine to -83.6 ps. The session now runs once for each
corner, holds the crossing's nets from repair, gives each scan hop out of
a fabric flop a buffer of its own, and repairs the real misses before the
margin. In run T9 shift hold at FF went from -93.7 to +10.6 ps on the
global routes.

Global route reads RC values fitted to run T8's extraction
(``flow/calpe_adm/grt_rc.tcl``). The fit brought the estimate's hold at SS
within 27 ps of extraction on average (71 ps before), but could not take
out the opposite errors of two groups' clock paths, which the alike
branches now remove.

After routing, the routed ECO stage (``flow/common/route_eco.tcl``) repairs
the last hold misses on the extracted database and reroutes only the nets
of new, resized and moved cells. Run T6's ECO had extracted in the same
session before its edits, and extraction rewrites every wire in memory, so
the router saw every net as changed and reached 229,854 violations in its
first pass. Tried on run T8's database, the stage added 292 buffers, routed
them with no violations in 29 minutes on 4 threads, and took hold from
-22.0 to +23.6 ps at SS and from -30.2 to +3.0 ps at FF.

On run T10 the threshold-voltage swaps took setup from -38.9 to +5.4 ps,
and the routed ECO added 108 cells (13 clock delay buffers among them),
resized 2 and rerouted 214 nets with no violations left, ending at +0.5 ps
setup, +40.2 ps hold at SS and +10.2 ps at FF on the flow's extraction.

Two make processes of the same commit ran on run T10's build folder at
once, by mistake. The routed database comes from
one of them, from detailed routing to the scan definitions in one line of
stages, and the other was stopped in its own detailed route. Both ran the
same scripts on the same inputs.

4. Power grid
=============

The grid of the plan (6.3) was judged by sign-off on run T10 with the feed
points regenerated for the new M9 straps: 1.45% on VDD and 1.60% on
VSS in functional mode, at 560.9 mW with each partition at the 69.18 mW of
run Q14, against the top's 1.8% (run T8: 3.27% and 3.73%). The shift variant gives 0.19% on VDD and 0.38% on VSS at 73.7 mW, with each partition at the 9.0 mW of its own shift run.

5. Electrical and constraints
=============================

Synthesis leaves one tie cell of each kind, and in run T8 a single TIEHI
held the set pins of every release synchronizer, from the middle to both
ends of the south strip, with 1.44 ns of slew. Ties are now repaired to one
per load at placement. Extraction also read up to 40% more slew than the
global routes' estimate on the strip's long nets into the partitions, so
repair at global route keeps a 30% slew margin.

The scan ports have functional input and output delays on the clock of the
register behind them, the scan data's setup is cut within each clock, and
the chain hops between the fabric and core clocks fall under the
crossing's bound. On run T8's database this passed constrained, sdc and
exceptions, and equivalence passed once the partitions' rewired scan
inputs were held low.

6. Sign-off
===========

The full sign-off of run T10 (``--record``) ran with the top's pending rows
taken out beforehand, since most of them were expected to pass, and ended
with SIGNOFF FAIL: 25 checks passed, and drc, clocks, electrical and levels failed. Slack passed every item, setup and hold in both modes at
every corner, and so did equiv, rtl, gatesim, crossings, lvs, ir, grid
(after the supply fix below), sdc, constrained and exceptions. These stayed
open and are now in ``signoff/pending``::

    fail slew/func/SS: 8 pins over; worst _06213_/A 0.3822 ns (at most 0.32)
    fail slew/func/TT: 173.04 ps (at most 60), u_charge.pipe_valid[2]$_DFF_P_/CLK;
        10 of 1602 pins over
    fail rule/M4.S.2: 182 of 'Min. horizontal spacing between M4 : 40nm'
        at (110.98, 61.83) in calpe_adm, ... ; stock blocks have none
    fail levels: adm_quad: build/signoff/adm_quad/report.json says FAIL

The M4.S.2 markers stand in pairs 36 nm apart at the west end of the
partitions' macro supply bars, one every bar (0.768 um). The full-length M4
covers of run Q14 start where the bar starts, and the router's wires into
the macros' west-edge signal pins end 36 nm west of them. At the
partition's own level sign-off draws the LEF bar there too and the draws
passed, but at the top the partition is read from its GDS alone. Rule
M4.W.3, the cause of run T8's 1,977 markers, no longer shows. A via whose
M4 patch is 72 nm tall, inside the bar, would serve both levels without a
cover, and is the next partition run's change.

A first sign-off of run T10 found 910 supply pins on no net, all on the
held clock buffers: ``global_connect`` leaves dont_touch cells alone. The
fill stage now lifts the hold around it, and the run above is from the
database that it wrote. The slews come from two BUFx2 cells that placement
repair left on long nets into OR5 inputs, and from a clock leaf whose BUFx8
drives seven flops spread over 130 um of the strip. Both belong to the
next run's repair and clustering settings.
