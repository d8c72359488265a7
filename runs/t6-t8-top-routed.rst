.. ===========================================================================
.. t6-t8-top-routed.rst  Routed top, runs T6 to T8
.. ===========================================================================

==============================
Routed Top, Runs T6 to T8
==============================

1. Summary
==========

Runs T6 to T8 took the top level with the 24 um north strip of run T5
through detailed routing, a threshold-voltage ECO, fill and GDS. All three
routed with no violations in five to seven iterations of the detailed
router, where run T5 still had 7,302 after six. The changes that made the
difference came from the record of run T5 and from the timing reports of
each run, as given below. The table gives the figures of each stage at SS
with 5% OCV unless stated. Slack at global route is read on the global
routes' parasitics, and slack after the ECO on extracted parasitics.

============================== ============ ============ ============
Figure                         T6           T7           T8
============================== ============ ============ ============
Commit                         6cacdec      f55f1c0      91d3a5b
Setup after the clock trees    +6.7 ps      +10.9 ps     +10.9 ps
Hold FF after the clock trees  -1.9 ps      +14.9 ps     +14.9 ps
Global-route overflow          0            0            0
Global-route wire              358 mm       359 mm       365 mm
Setup at global route          -108.6 ps    -76.2 ps     -67.2 ps
Hold FF at global route        -3.6 ps      -5.4 ps      -2.4 ps
Router violations, first pass  3,990        4,575        4,637
Router iterations to zero      5            7            7
Threshold-voltage swaps        30           82           41
Setup, extracted, after ECO    -92.9 ps     -40.7 ps     -83.6 ps
Hold SS, extracted             -4.6 ps      -47.2 ps     -22.0 ps
Hold FF, extracted             -28.9 ps     -53.2 ps     -33.0 ps
============================== ============ ============ ============

2. Placement (T6)
=================

The regions of the AHB slave and the spines now hold only their registers,
in a first global placement pass. The registers are then fixed, the
regions removed, and a second pass places the other cells. The ports now
count in both passes (run T5 used -skip_io, so the AHB slave's logic
followed the middle). The 20 um bins of the strip then hold at most 28% of
their area in cells.

3. Clock trees (T6, T7)
=======================

The group muxes and their divider flops stand at the middle of each
group's two partitions. A symmetric tree of repeaters (one stage to the
middle of the die, three to each half's branch point and two to each
leaf) carries ``core_clk`` to them, so every group has the same cells and
wire ahead of its mux. After the tree builder and the balancing chains,
the four groups' mean arrivals lay within 25 ps of each other at SS. In
run T6 a group's own flops still spread over 110 ps, and level balancing
in the tree builder took group 2's to 57 ps in run T7. The enable's
buffer tree replaced repair's chain of 40 buffers.

4. Misses after routing (T6, T7)
================================

Run T6 missed setup by 109 ps at global route, from the merged release
synchronizer of group 2 to ``dec_valid``. The placer had put it 250 um west
of its ports. Run T7 places it in the clock region at the middle. Its
worst setup paths then ran from the descriptor registers to the east
spine, with a final segment of 448 ps slew that no repair had buffered.

Hold came out much worse on extracted parasitics than at global route.
In run T7 the FF hold fell from -5.4 to -53.2 ps, and SS hold from +18.0
to -47.2 ps. Most of the difference lies in the clock trees' long wires,
for example the root buffer of group 2's partition branch::

    clkbuf_0_shift_group_clk_2/Y    72.5 ps at FF (extracted)

Sign-off of run T7 (section 6) also found hold misses that only shift mode
times: the phase counter at the middle into the divider flops at the
leaves (-126 ps at SS), and the chains between the fabric flops and
group 0 (-52 ps). The functional session of the flow cannot see them,
since ``test_mode`` is 0 by case analysis there.

A hold ECO on the routed database of run T6 was tried and dropped. It put
333 buffers in with a 10 ps margin, took the wires off their 666 nets and
started the detailed router in the same session, whose first iteration
was at 229,854 violations after 30% of the die. The run was stopped.

5. Run T8
=========

Run T8 starts from the clock trees of run T7, which it reproduces exactly,
and changes the global-route stage only:

- slews and loads are repaired with ``test_mode`` and ``scan_en`` free of
  their case analysis, since the muxes at the leaves kept slews of up to
  4.1 ns at sign-off,
- functional hold is repaired with a 50 ps margin,
- a second session on the shift-mode constraints repairs the hold paths
  that only shift mode times.

It reproduced the clock trees of run T7 exactly. The functional session
added 1,493 hold buffers and the shift session 1,384, against 846 in all
at the same stage of run T7. Extracted hold improved to -22.0 ps at SS and
-33.0 ps at FF. Setup in both clock domains is met after the ECO
(+5.4 ps on core_clk), but the bounded crossings from the AHB slave into
the configuration engine, which the shift session times as group 0 paths
for hold, came out 83.6 ps over their bound::

    Startpoint: u_ahb.req_addr[8]$_DFF_P_
    Endpoint:   u_cfg.cfg_valid[6]$_DFF_P_               -83.6 ps

The shift session must therefore keep the functional bounds of those
crossings, which it cannot see with the shift constraints alone. That is
left for the next run.

6. Sign-off of run T7
=====================

Sign-off of run T7 (all checks, before the configuration changes of the
same commit as this record) gave the following misses, besides the rows
of checks that needed a routed top and now passed:

- ``slack``: setup -40.7 ps at SS (9 endpoints). Hold -47.2 ps at SS,
  -33.0 ps at FF in functional mode (44 and 224 endpoints). Hold -126 ps
  at SS in shift mode (64 endpoints).
- ``electrical``: 115 pins over the 320 ps slew limit at SS, worst on the
  nets that ``test_mode`` drives (4.1 ns), and one pin over its load limit
  in shift mode.
- ``crossings``: no ``[[crossing]]`` entries yet.
- ``equiv`` and ``rtl``: the partitions' scan inputs differ from the RTL,
  which ties them low. ``[[inserted]]`` takes only top-level ports.

7. Sign-off of run T8
=====================

The full sign-off of run T8 ran on the configuration of commit 46201b7.
Seven checks passed outright, and fifteen more failed only on rows of
``signoff/pending`` that the routed top had cleared. With those rows
removed, a second run gave SIGNOFF OPEN with 21 checks passed, and wrote
its figures to ``runs/signoff.csv``. The table gives what stays open.

=============== ============================================================
Check           Result
=============== ============================================================
slack           Setup -83.6 ps at SS on 9 bounded crossings (AHB slave to
                configuration engine). Clock domains met (core_clk
                +5.4 ps). Hold -5.9 ps at SS (1 endpoint), -23.8 ps at FF
                (37), shift hold -3.3 ps at FF (3)
ir              3.27% on VDD and 3.73% on VSS, against the 1.8% top share,
                with each partition at 69.15 mW
drc             Rule M4.W.3, 1,977 markers in the 255 of 1,275 windows
                checked, all inside the partitions beside their macro
                columns
electrical      70 pins over the 320 ps slew limit at SS, worst 1.44 ns on
                ``core_rst_n`` into a release synchronizer
clocks          Port skew 64 ps against 40 ps at one release synchronizer,
                clock slew 162 ps against 60 ps at one flop (TT)
constrained     No functional-mode budgets on the scan ports, and no bound on
                the chains' paths between the clock domains
rtl, equiv      The 32 partition scan inputs that the chains rewire. rtl also
                leaves two registers of ``u_charge.half_count_q`` undecided
=============== ============================================================

The shift variant (``-D variant=shift``) gave 89.8 mW, of it 88.0 mW for
the partitions at their estimated 11.0 mW, and a drop of 0.59%. Functional
power is 560.9 mW, of it 553.2 mW in the partitions. The project's own
checks on the extracted netlists of run T8 gave these results:

- flat timing: shift setup -586.2 ps on 3,364 endpoints, the retimed
  ``scan_en`` through each partition's enable chain,
- shift groups: sinks from -155.4 to +155.4 ps of the common insertion
  delay at SS, and offsets of 1,214 to 2,000 ps,
- routed checks and the scan shift simulation of all sixteen chains: pass.
