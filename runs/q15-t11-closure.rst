.. ===========================================================================
.. q15-t11-closure.rst  Closure runs Q15 and T11
.. ===========================================================================

==================================
Closure, Runs Q15 and T11
==================================

1. Summary
==========

Run Q15 rebuilt the partition ``adm_quad`` from its power grid on, for the
two misses that runs Q14 and T10 had left in it: the setup and hold window
of ``pool_free[12]`` and rule M4.S.2 at the top beside the macro columns.
Run T11 rebuilt the top from synthesis with the views of run Q15, for its
clock slews, its data slews and one shift-group pair. The table gives the
flow's own figures after the routed ECO's extraction, setup at SS and hold
at FF, with 5% OCV.

============================= ============== ==============
Figure                        Q14            Q15
============================= ============== ==============
Commit                        0586cf9        a8a3066
Routed cells                  30,170         30,172
Setup WNS, extracted          -6.6 ps        +2.3 ps
Hold SS, extracted            +15.3 ps       +16.3 ps
Hold FF, extracted            +6.0 ps        +5.6 ps
Cells added by the routed ECO 3              1
Router violations             0              0
============================= ============== ==============

2. Partition: the free pool's input
===================================

The 26 ``pool_free_q`` registers stand 67 to 106 um south of their pins,
beside the pool arithmetic that they feed, and that arithmetic takes the
whole period (795.6 ps of 800 from ``pool_free_q[4]`` in the placement
report of the try below). With three quarters of the period given to the
top, the input path across the partition kept only a few ps, and with the
hold pad of run Q14's routed ECO ``pool_free[12]`` missed setup by 7.8 ps.

A first try moved the 28 registers that take an input straight from their
port buffer to within 20 um of the pin, before repair at placement. The
long wire then sat on the arithmetic's path instead, and placement setup
fell from -0.6 ps to -48.5 ps. The run was stopped at the tree, and the
change is not kept.

The registers therefore keep their place, and ``pool_free`` now leaves
half the period to the partition, as the broadcast, the charge write-back
and the configuration request already do for the same reason
(``constraints/adm_quad_ports.sdc``, and the port table of
``signoff/adm_quad.toml``). The top's side of these ports runs from the
pool logic in the middle of the north strip, and its own timing and flat
timing judge the crossing with the partition's timing view. In run Q15 the
input needed no hold pad after routing, and sign-off reads
``pool_free[12]`` at +236.1 ps setup (SS) and +5.8 ps hold (FF).

3. Partition: macro strap vias
==============================

Run Q14's M4 covers ran along each macro supply bar from its west end.
The top reads the partition's GDS without the memories' LEF bars, and
there the covers' west ends stood 36 nm from the router's wires into the
macros' west-edge pins, which end at the pins' centres (182 markers of
M4.S.2, run T10). The covers are gone. Each strap via between M4 and M5
over a macro now has an M4 patch of 72 nm instead of the bar's 96 nm
(``flow/common/pdn.tcl``)::

    Via VIA45_1_5_58_58: M4 patch 96 to 72 dbu high
    Macro strap vias with odd M4 patches: 980

The patch is an odd multiple of the M4 width, so rule M4.W.3 holds at the
top, and it lies inside the bar, so the drawn bar hides it at the
partition and no step arises there (M4.AUX.3).

4. Routed ECO: slews
====================

The routed ECO (``flow/common/route_eco.tcl``) now sizes up the drivers of
pins over 90% of the library's slew limit on the extracted parasitics, a
drive strength a round and up to three rounds, before it repairs hold. The
partition had no such pin but the pins of one tie cell. On run T10's
routed top database the step sized up 145 drivers (287 steps) and left 53
pins over 288 ps, among them partition outputs and scan lockup latches,
which have no stronger cell.

5. Top: clock slews
===================

Run T10 left ten register clock pins over the 60 ps limit at TT. Three
came from the tree builder's clusters, which had taken single flops far
from the rest into a leaf (``clknet_leaf_55`` drove ``pipe_valid[2]`` 105 um
from its buffer, 173 ps). Six were the release synchronizers in the south
strip, whose branch buffer stood at the foot of the north strip and drove
them over 103 to 123 um of wire across the partitions' row (76 to 122 ps).

The top's tree stage (``flow/calpe_adm/cts.tcl``) now moves every sink that
stands more than 40 um (``LEAF_REACH``) from its leaf buffer to the nearest
leaf of the same tree, which stands at the same level. Run T11 moved 15
sinks, the farthest 91.0 um from its leaf::

    leaf reach: u_charge.mask_q\[25\]$_DFF_P_/CLK from clkbuf_leaf_43_shift_group_clk_2 (91.0 um) to clkbuf_leaf_44_shift_group_clk_2 (3.0 um)
    Sinks moved to a nearer leaf: 15

Each south branch gets a third buffer beside its two synchronizers, so
the wire across the row ends at a buffer input.

6. Top: the lone early sinks
============================

The pair of groups 3 and 0 had missed its window at SS by 15.7 ps in run
T10 through the retiming flop of ``scan_en``, the earliest sink of group 3
and 46 ps ahead of its set. The routed ECO's group padding
(``flow/calpe_adm/eco_groups.tcl``) now gives every single sink that is
more than one step (25 ps) ahead of its set's mean a delay buffer of its
own at its clock pin. Run T11 trimmed three::

    group 2 top sink u_charge.mask_q\[26\]$_DFF_P_: 26.1 ps early, 1 delay buffers at CLK
    group 3 top sink group_rst\[3\]$_DFF_P_: 33.2 ps early, 1 delay buffers at CLK
    group 3 top sink scan_en_retime$_DFF_P_: 32.5 ps early, 1 delay buffers at CLK

7. Top: data slews and the routed ECO
=====================================

Run T10 left eight pins over 320 ps at SS, behind BUFx2 and BUFx3 buffers
that placement repair had left on long nets. The routed ECO's new slew
step (section 4) sized up 7 drivers on run T11 and left no cell pin over
288 ps.

The first ECO of run T11 also counted the partitions' input pins, which
have no limit in the partitions' timing views. It sized up 274 drivers
and rerouted 521 nets in the north strip, and the router then stopped at
DRT-1231 on ``u_charge.mask_q[25]/SI`` and, after the stage's retry, at 151
violations after 64 iterations. That database is kept as
``5_4_route_eco_failed.odb`` in the build folder only. With the partitions'
pins left out, the stage rerouted 273 nets with no violation:

=============================== ============== ==============
Figure (extracted)              T10            T11
=============================== ============== ==============
Setup WNS before the ECO, SS    +5.4 ps        -14.7 ps
Hold before the ECO, FF         -22.3 ps       -26.5 ps
Setup WNS after the ECO, SS     +0.5 ps        +1.6 ps
Hold after the ECO, SS          +33.2 ps       +43.5 ps
Hold after the ECO, FF          +4.3 ps        +10.4 ps
Cells added, resized            108, 2         129, 10
Router violations               0              0
=============================== ============== ==============

8. Partition pin slews, flat
============================

The slews that the first ECO had found at the partitions' pins are real.
A flat session over both netlists and their SPEF at SS found 135 pins
over the 320 ps limit, every one of them on a partition's first cells
behind its pins (hold buffers, port buffers and the ``scan_en`` tree),
worst ``u_quad0/hold9528/A`` at 485.5 ps, and none on the top's own cells.
Neither level's sign-off sees them, because the partition's timing view
gives its pins no slew limit and the partition's own run drives them from
a BUFx2 through no wire. ``scripts/flat_timing.tcl`` now records every
pin over its limit in each flat session, and ``flat_timing.py`` fails on
any. The fix belongs to the views and the top's repair: the partition's
view must carry the limit of the cells behind each pin, so that the top's
repair buffers those nets at placement. It needs a top run and is open.

9. Sign-off and own checks
==========================

The partition's ``signoff run signoff/adm_quad.toml`` on run Q15 gives
SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and
faults do not apply to it). Its first run on this database failed only
the sdc check, which compared ``pool_free``'s new budget with the three
quarters that the configuration gave every unnamed port, and, once that
entry was added, only because the pending row of run Q14 no longer had a
failing item under it. The drc check passed in the default draw of 36
windows and in the draws of seeds 1 and 2 (``--only drc --seed N``).

The top's first sign-off run on run T11 passed every check but record,
where one figure had moved by more than the check allows (excepted
endpoints 1,696 against 1,699 recorded for run T10). The run with
``--record`` that renews ``runs/signoff.csv``, and the top's shift variant,
were stopped with the machine before they ended; the build folder was lost
with it, and the next top run is signed off from a fresh build. The
partition's shift variant passes power and static drop.

=============================== ================================ ================================
Check                           Q15                              T11
=============================== ================================ ================================
slack                           pass; setup +2.3 ps SS, hold     pass; setup +1.6 ps SS, hold
                                +5.8 ps FF (``pool_free[12]``)   +10.4 ps FF
drc                             pass (36 windows, seeds 1, 2)    pass (255 of 1,275 windows)
electrical                      pass, worst 295.7 ps             pass, worst 287.1 ps
clocks                          pass                             pass, worst clock pin 37.0 ps TT
ir, functional                  0.51% VDD, 0.45% VSS (0.6%)      1.45% VDD, 1.60% VSS (1.8%)
ir, shift variant               0.065% VDD, 0.057% VSS, 9.0 mW   not run to its end
levels                          n/a                              pass (partition PASS)
=============================== ================================ ================================

The project's own checks on runs Q15 and T11:

=============================== ==============================================
Check                           Result
=============================== ==============================================
Flat timing                     fails: 135 pins over the slew limit at SS and
                                25 at FF (section 8), func hold -1.4 ps at FF
                                on ``rel7_data[5]`` into
                                ``u_quad7/rel_data_q[5]``; setup +1.6 ps (func
                                SS), +401.1 ps (shift SS)
Shift groups                    pass; SS 1,549.6 to 1,651.3 ps, FF 1,556.1 to
                                1,641.9 ps; shares 25.0, 24.8, 25.7, 24.5%
Routed floorplan                pass; 53.79% utilization, channels 10.368 um
SLVT share                      pass; 10.2%, 3.6%, 9.9% of the whole design
Four-state check                pass
=============================== ==============================================

The flat hold miss is on an input of the release link. The top's input
delay counts from the mean clock arrival (its reference pin sits in
``u_quad4`` at 423.6 ps at FF), and the capture flop in ``u_quad7`` is
clocked at 495.1 ps, 71.5 ps later, which the partition's model and the
top's ECO margin of 10 ps did not cover. It needs a hold pad on the top's
side of that input and a check of the release inputs' skew in the next
top run.
