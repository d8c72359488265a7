.. ===========================================================================
.. q13-q14-partition-closure.rst  Partition closure, runs Q13 and Q14
.. ===========================================================================

==========================================
Partition Closure, Runs Q13 and Q14
==========================================

1. Summary
==========

Runs Q13 and Q14 rebuilt the partition ``adm_quad`` for four misses that the
top's sign-off of run T8 had found in it: the scan enable's chain of
buffers, a layout rule beside the macro columns, the shift power that the
top had to estimate, and the port hold margin. Run Q13 took the first three
changes from the floorplan on. Run Q14 took the cover fix of section 3 from
the floorplan on and added the routed ECO stage of section 5. Up to that
stage run Q14 repeated run Q13's figures exactly, so the longer covers
changed no route. The table
gives the flow's own figures after extraction, setup at SS and hold at FF,
with 5% OCV.

============================= ============== ============== ==============
Figure                        Q12            Q13            Q14
============================= ============== ============== ==============
Commit                        cf62371        6e00388 (1)    0586cf9
Routed cells                  30,247         30,167         30,170
Routed utilization            54.5%          53.8%          53.8%
Depth of the scan_en buffers  39             3              3
Setup WNS, extracted          +1.5 ps        +1.3 ps        -6.6 ps
Hold SS, extracted            +15.2 ps       -9.1 ps        +15.3 ps
Hold FF, extracted            +6.5 ps        -6.0 ps        +6.0 ps
Router violations             0              0              0
============================= ============== ============== ==============

(1) Run Q13 used the scripts of commit 6e00388 with the covers' inset of
0.384 um and no routed ECO.

2. Scan enable
==============

The retimed ``scan_en`` crossed each partition through a chain of about 40
buffers that repair had strung over its 5,300 loads, and flat shift setup
missed by 586 ps on 3,364 endpoints in run T8. The partition now builds the
enable as a tree before repair (``flow/common/fanout_tree.tcl``): groups of
up to 16 neighbouring loads in columns by x and runs by y, one buffer for
each, and the same again one level up. Run Q13 logged::

    scan_en: level 0, 336 buffers in 16 columns
    scan_en: level 1, 24 buffers in 4 columns
    scan_en: level 2, 2 buffers in 1 columns

The partition's shift constraints now leave ``scan_en`` free and give it
87.5% of the shift period as input delay, as the plan derives (5.3), so the
enable tree is timed at the partition in shift mode. Sign-off's timing
checks of run Q13 passed this in shift mode at every corner.

3. Layout rule M4.W.3
=====================

The macros have no layout, so each strap via that joins the macro grid's M5
straps to a macro's M4 supply bar left an M4 patch of the bar's height,
96 nm, in the GDS. Rule M4.W.3 forbids a vertical M4 width at an even
multiple of 24 nm, and the top's sign-off of run T8 found 1,977 such
markers beside the macro columns. The power grid script now draws a 120 nm
M4 cover, a width of the layer's width table, along each bar, which takes
in the patches.

Run Q13's covers began 0.384 um in from the bar's west end, clear of the
signal pins. At the partition's own level sign-off draws the black boxes'
LEF pins in, and there the bar and the cover made a step, which the deck
reads as a bend (M4.AUX.3). Two sampled draws of the drc check on run Q13
(seeds 1 and 2, 36 of 108 windows each, several over the macro columns)
found no M4.W.3 marker and 2 items of M4.AUX.3 each::

    fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (59.18, 75.55) in adm_quad,
        (59.13, 48.05) in adm_quad; stock blocks have none

The covers now run the whole bar, so bar and cover merge into one
rectangle. Run Q14 was built with them, and its drc results follow in
section 6.

4. Shift power
==============

The partition's sign-off has a shift variant (``-D variant=shift``) on the
testbench's shift run, with 0.1 mW for each macro. Run Q13 gave 9.0 mW, and
its static drop passed. The top's shift variant now takes this figure in
place of the 11.0 mW that it had estimated.

5. Hold
=======

Sign-off's timing of run Q13 missed hold on one endpoint, the input
``pool_free[12]`` into ``pool_free_q[12]``, by 7.6 ps at SS and 5.3 ps at FF.
Its flop sits 50 ps late on the clock tree, and the input's hold is counted
from the mean arrival. Global route had read +7.1 ps there. A first
attempt with a 25 ps hold margin at global route found 4,478 endpoints
inside the margin and was stopped, because it would have added buffers
across the partition. Run Q14 repairs hold at global route as run Q13 did and mends
the last misses after routing with the routed ECO stage
(``flow/common/route_eco.tcl``), which the top uses too.

The routed ECO found three endpoints inside its 5 ps margin, and repair
mended none of them, since each input's only driver is its dont_touch port
buffer. The stage then gave each a buffer of its own at the net's driver::

    hold pad: pool_free_q[12]$_DFF_P_/D at -9.1 ps, 1 buffers
    hold pad: pool_free_q[0]$_DFF_P_/D at 2.2 ps, 1 buffers
    hold pad: cfg_wdata_q[40]$_DFF_P_/SI at 4.3 ps, 1 buffers
    ECO nets: 6 to route again, 0 of them lost their wire in the edits

Hold then passed at both corners (+15.3 ps at SS, +6.0 ps at FF), but the
setup of the same input, ``pool_free[12]``, fell to -6.6 ps. Its flop
stands far from its pin, so the wire is long (16.6 fF). With the port
buffer driving it, hold missed by 9.1 ps, and with the RVT pad driving it
(60.6 ps and a 141 ps slew), setup misses by 6.6 ps. The two checks leave
a window of a few picoseconds on this input. Two earlier tries of the
stage are not kept: the first swapped pins for a 5 ps setup margin that was
already met and left -5.5 ps, and the second placed two pads at the pin,
where they took the wire's slow slew and left -35.2 ps. The input's flop
belongs next to its pin, which is a change of placement for the next run.

6. Sign-off
===========

The full sign-off of run Q14 passed 27 checks and failed slack on the one
endpoint of section 5. The pending row of that miss was written after the
run, so the run itself ended with SIGNOFF FAIL. Its figures are in
``runs/signoff.csv``, and the main items are given below.

=============================== ==========================================
Check                           Result
=============================== ==========================================
slack                           35 of 36 items, setup -7.8 ps (SS) on
                                ``pool_free[12]``, hold +6.9 ps
drc                             pass, 36 of 108 windows, no M4.W.3 or
                                M4.AUX.3
ir, functional                  0.46% VDD, 0.41% VSS (limit 0.6%)
ir, shift variant               0.058% VDD, 0.052% VSS at 9.0 mW
electrical, clocks, sdc,        pass
constrained, exceptions
equiv, rtl, gatesim, mutants    pass
goals (outline)                 pass, 10,019 um2 against 10,030 um2
=============================== ==========================================

The two draws of section 3 that had found the covers' steps over the macro
columns in run Q13 (``signoff run signoff/adm_quad.toml --only drc --seed
1`` and ``--seed 2``) both pass on run Q14's GDS, with no marker of M4.W.3
or M4.AUX.3. The shift variant gives 9.0 mW and passes its static drop.
