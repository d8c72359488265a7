.. ===========================================================================
.. q11-partition-signoff.rst  Partition sign-off fixes, run Q11
.. ===========================================================================

=============================================
Partition Sign-off Fixes, Run Q11
=============================================

1. Summary
==========

Run Q11 repeated the partition flow of run Q10 from the power grid onwards
with two fixes for the two real misses of Q10's sign-off run, and ran
sign-off again on the routed result. Both misses are closed. The table
compares the figures of the two sign-off runs.

============================= ============== ==============
Figure                        Q10            Q11
============================= ============== ==============
Setup, func, SS               -6.9 ps        +2.7 ps
Setup, shift, SS              met            +1,405 ps
Hold, worst (FF)              +5.5 ps        +2.7 ps
IR drop, worst rail           1.17%          0.53%
Limit of IR drop              0.6%           0.6%
Placed cells                  29,982         29,821
Utilization                   57.2%          57.0%
Router violations             0              0
Failed checks                 slack, ir,     none of the
                              record         design (sec. 4)
============================= ============== ==============

2. Configuration request budget
===============================

Every setup miss of Q10 started at ``cfg_valid``, the load enable of about
55 request registers spread over the four lanes. Its port kept a quarter
of the period for the partition, which suits a port whose register stands
at the pin, and the enable needed three buffers (88 ps) to reach them. The
configuration request ports now leave half the period to the partition, as
the broadcast, charge and release ports do. The top's configuration bus
passes through spine registers and keeps 400 ps, far more than its wire
needs.

3. Macro power straps
=====================

Q10 lost 1.13% of VDD and 1.17% of VSS, with the worst point at the counter
macros' supply pins and at most 3.8 mV in the cells beside them, so the
loss lay between the M6 straps and the macros' M4 bars. The macro grid
straps on M5 were 0.120 um wide at a 2.4 um pitch. They are now 0.312 um
at a 1.2 um pitch. The drop fell to 3.72 mV (0.53%), within the
partition's share of 0.6%. Detailed routing still ended with no violation,
after 3,191 markers in its first pass against 1,880 before.

4. Sign-off
===========

The first sign-off run of Q11 passed every check of the design and failed
only on the two pending rows of Q10 that nothing failed under any more.
Those rows were removed, and the run was repeated with ``--record`` to
write the partition's figures to ``runs/signoff.csv``. The result of that
run is given in the run table.
