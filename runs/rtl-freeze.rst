.. ===========================================================================
.. rtl-freeze.rst  RTL freeze and the outline from the measured area
.. ===========================================================================

==================================
RTL Freeze
==================================

1. Frozen RTL
=============

The RTL is frozen at commit 3ee3599, the last commit that changed
``rtl/``. It added the retiming flop of ``scan_en`` on the group 3 shift
clock. From here on, a change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit message and in the run
record that follows it. Run T4 gives such a reason in advance: the north
strip does not carry the top's east-west buses, and taking bits off them
is one of the remedies that its record names.

2. Measured cell area
=====================

The table gives the area of the standard cells (taps included, fill and
decap excluded) and memories, from the routed partition of run Q12 and
the top after its clock tree in run T4, as ``scripts/freeze_outline.py``
reads them.

============================= ==============
Part                          Area (um2)
============================= ==============
Partition cells and taps      4,546.9
Partition memories (8)        681.0
Top cells and taps            1,730.4
Whole design (8 partitions)   43,553.3
============================= ==============

3. Outline
==========

At 54% utilization the whole design needs 80,654 um2 of core, which in
the 6:1 ratio is 695.6 x 115.9 um. That figure holds only the cells. The
floorplan adds to it the seven 10.4 um channels between partitions, the
3 um south strip, the 15 um north strip for the top logic, the west pin
margin and the partitions' halos, and gives a die of 791.4 x 131.5 um
(6.02:1), against the first estimate of 720 x 120 um. The partitions
are 88.6 x 113.1 um each. Run T4 found the north strip too narrow for the
top's wiring, so the outline will grow with it.

The figures come from::

    openroad -python scripts/freeze_outline.py \
        --partition build/adm_quad/6_final.odb --top build/calpe_adm/4_cts.odb
