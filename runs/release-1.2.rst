.. ===========================================================================
.. release-1.2.rst  Release 1.2 of Calpe-ADM: power recovery of the partition
.. ===========================================================================

================================================
Release 1.2: power recovery of the partition
================================================

1. Summary
==========

Release 1.2 recovers power in the partition ``adm_quad`` at peak load
(minimum-size multicast to all ports, the bench's ``test=workload``
window), where each milliwatt counts eight times at the top. The goal is
sign-off's ``power_mw`` of the partition at most 63.3 mW on the same
activity as release 1.1, with shift power not above release 1.1's 9.0 mW,
and every target of the specification held at both levels.

Main builds and signs off release 1.1's sources: release 1.1's RTL and
bench patches are folded into ``rtl/`` and ``tb/``, the folded bench equals
the locked one, and the flow implements both levels from synthesis
(``make signoff`` on ``signoff/adm_quad.toml`` and
``signoff/calpe_adm.toml``). Releases 1.0 and 1.1 are rebuilt from their own
commits and checked against their manifests (README, section Releases).

@@STATE@@

2. Breakdown of release 1.1's power
===================================

2.1 The partition rebuilt from the folded sources (run Q17)
-----------------------------------------------------------

Run Q17 is the partition from the folded sources with release 1.1's flow,
with two changes that do not touch power: the stages that read extracted
parasitics read the SDC after them (section 5.1), and the first timing ECO
sets back a resize that would change a cell's footprint, where it stopped
with an error. ``signoff run signoff/adm_quad.toml --only power,ir`` on it
gave 69.181 mW, the figure of release 1.1's run Q16 to the microwatt.

Sign-off's groups (mW):

=============== ======== ========= ======= ======
Group           Internal Switching Leakage Total
=============== ======== ========= ======= ======
Clock                                      7.903
Sequential                                 8.341
Combinational                              1.121
Macro                                      51.816
All             53.828   3.841     1.112   69.181
=============== ======== ========= ======= ======

@@Q17TABLES@@

2.2 What the table shows
------------------------

The macro group is 51.8 mW, not 10.4 mW. The partition's configuration
adds the specification's 10.4 mW for the eight memories
(``power.macro_mw``, Calpe-ADM Requirements, Floorplan and power) to what
their Liberty views give, and those views draw 1.345 pJ on each edge of
each memory clock pin: 41.4 mW at 1.25 GHz. The standard cells draw
17.4 mW, not the 58.8 mW that 69.18 - 10.4 gives. The goal of 63.3 mW
therefore asks the standard cells for 6.0 mW, 34% of their power, not for
10% of 58.8 mW. The memories' Liberty views and the 10.4 mW stay as they
were in release 1.1, so the figures compare on the same terms, and the
goal stands as written.

Of the 17.4 mW, the clock tree draws 7.9 mW and the flip-flops 8.3 mW,
most of it their clock pins: 5,332 flops at about 1.25 pJ a cycle. Logic,
hold and repair buffers together draw 1.1 mW, since sign-off counts no
glitches. So the power is in the clock network and the clocked flops.

2.3 Plan
--------

=================================================== ============ ==============
Change                                              Group cut    Expected
=================================================== ============ ==============
Leaf clusters of up to 30 sinks within 80 um, no    Clock        about 4 mW
dummy loads (668 buffers and 476 dummy loads of
release 1.1)
Clock gates on the registers that hold at peak      Sequential,  about 1 mW
load: the lanes' kept profile, profile-write bounds Clock
and response, the partition's request, release
data and response (757 flops, 1.07 mW in Q17)
Hold repair with HB1xp67                            Combinational under 0.05 mW
=================================================== ============ ==============

Each change was judged on the clock tree's database with
``make power-estimate`` (OpenSTA at the typical corner, placement
parasitics) before routing, and then by sign-off's power on the routed
partition. Flip-flops of RVT in place of LVT were weighed and left, since
their clock pins draw 3% less (0.511 against 0.525 pJ), which does not pay
for their slower clock-to-output.

3. Attempts
===========

@@ATTEMPTS@@

4. Implementation
=================

@@IMPL@@

5. Items left open in release 1.1
=================================

5.1 Where the stages read the SDC
---------------------------------

Each port budget counts from the register nearest the mean clock arrival,
which the SDC picks when it is read. The threshold-voltage ECOs, the
routed ECO and the final stage read the SDC before their extracted
parasitics, so they counted port budgets from another register than
sign-off did. They now set ``sdc_after_parasitics``, read the SPEF first
and then the SDC (``read_constraints`` in ``flow/common/corners.tcl``),
and print the registers that they picked (``port budget reference`` in
their logs).

@@SDC@@

5.2 Proof of the scan selects
-----------------------------

``make scan-select-proof`` (``scripts/scan_select_proof.py``) proves on
the final netlists that with ``scan_en`` at 0 every scan mux select of the
partition is constant (the SE pins of the scan flops and of the clock
gates), and that with ``test_mode`` at 0 the top's SE pins, the eight
partitions' ``scan_en`` pins and the test clock muxes' selects are
constant. Registers, latches, clock gates and black boxes are cut, so
their outputs are free and the proof needs no reset. ``make
scan-select-proof-plant`` moves one scan flop's SE onto another flop's
output in the partition, and feeds one partition's ``scan_en`` from the
``scan_en`` port past the retiming flop and the ``test_mode`` gate at the
top; each proof must fail at its planted pin. Both run in ``make
signoff``.

@@PROOF@@

6. Open
=======

@@OPEN@@
