.. ===========================================================================
.. t1-t3-top-placement.rst  Top placement runs T1 to T3
.. ===========================================================================

=========================================
Top Placement, Runs T1 to T3
=========================================

1. Summary
==========

Runs T1 to T3 placed the top level around the eight partitions, read as the
abstract and slow timing view of the placed partition. The die is
777.6 x 128.0 um (6.1 to 1), with 10.368 um channels and the north strip at
112.9 um and above. Timing is read at SS with 5% OCV derates and 25 ps of
setup uncertainty, from ideal clocks and placement parasitics.

======= ========= ========= ======== ========================================
Run     WNS (ps)  TNS (ps)  Hold     Worst path
======= ========= ========= ======== ========================================
T1      -34.8     -34.8     +39.5    ``rel7_ready`` output
T2      -162.8    -2,948    +41.3    Survivor mask to the reciprocal register
T3      +0.1      0         +41.1    ``rel7_ready`` output
======= ========= ========= ======== ========================================

2. Release ready (T1)
=====================

``relQ_ready`` was gated after the partition by the core reset
synchronizer at the middle of the strip, so the gate of ``rel7_ready`` sat
half the die from its south pin (-367 ps before repair, -34.8 ps after).
Each release port now has a synchronizer of its own beside it, whose
asynchronous output closes the port at once. The partition holds its own
ready low from its ``rst`` to the end of the sweep, so the local
synchronizer covers only the assertion.

3. Scan flops (T2, T3)
======================

T2 swapped every flop for its SDFH scan twin before placement, as the
partition flow does. The scan enable then joins all 1,573 top flops in one
net, and in the thin north strip it pulled the charge logic apart. The
survivor mask crossed two wires of 280 ps and 172 ps on its way to the
reciprocal register::

    u_charge.mask_q[15]$_DFF_P_/QN   76.2
    wire1618/Y                       403.6
    wire561/Y                        679.8
    u_charge.scale_q[3]$_DFF_P_/D    909.1   slack -162.8

T3 swaps the flops after global placement, keeping each one's place, and
connects their enables to the net behind the ``scan_en`` port buffer.
Twelve synchronizer stages stay plain flops. Placed slack is then +0.1 ps.

4. Early power analysis (T1, T3)
================================

The early static IR analysis of the placed top gave 1.07% on VDD and 1.20%
on VSS in T1, and 1.05% and 1.20% in T3, against the top's share of 1.8%. It fed 30 bumps of each rail at
a 50 um pitch, VSS offset by 25 um, through 544 and 528 points on the M9
straps under an assumed 16 um pad, and loaded each partition with 21.0 mW
(8 macros at 1.6 and 1.0 mW and 10.6 mW of cells) and the top cells with
5.3 mW spread by area. The cell powers are estimates, not from the workload.

5. Not checked
==============

No clock tree was built at either level, so clock latency between the top
and the partitions, shift-group offsets and hold with real clocks are not
known. The partition views came from its placed database, not a routed
one.
