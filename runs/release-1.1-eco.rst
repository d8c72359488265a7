.. ===========================================================================
.. release-1.1-eco.rst  Release 1.1, functional ECO of the release ready
.. ===========================================================================

==================================================
Release 1.1: ECO of the Release Ready Bound
==================================================

1. Summary
==========

Release 1.1 changes one rule of release 1.0 by a functional ECO on the
released databases: the registered ``relQ_ready`` of a quad now allows a
port's release FIFO to fill to ``REL_DEPTH`` (section 5.2 of the
Calpe-ADM Interface Specification). The released RTL, bench, constraints
and flow stay as they are, so ``make`` still rebuilds release 1.0. The RTL
and bench changes are the patches ``eco/rtl.patch`` and
``eco/bench.patch``. The ECO is a scripted stage on the partition's routed
database of release 1.0 (run Q16). The top keeps its netlist and layout
and is signed off again on the partition's new views and GDS (run T13).

Release 1.0 holds no spare cells, so this is an all-layer ECO with frozen
placement: ten new cells stand in free sites, five old cells are removed,
and no start cell moves. Run Q16 gives SIGNOFF PASS on the partition's ECO
configuration (29 checks) and run T13 on the top's (30 checks), and every
own check passes with its planted fault. These runs were made on the
development build of commit 3937db4. Release 1.1's release run from a
clean clone, at commit eb52160, gave them again; ``runs/release-1.1.rst``
is its record.

2. The defect on release 1.0
============================

The bound in ``adm_lane`` compared ``count + push`` with
``REL_DEPTH - 3``, where ``push`` is the release in the quad's input
register. When the ready is last computed high, two releases are not yet
in that count, the one in the input register and the one accepted at the
next edge, so a FIFO peaked at the bound plus two, three of its four
entries. With every slot free the bound counted the push and not the pop,
and a quad took three releases in every five cycles for one port.

Both cases were confirmed at the ports on the release 1.0 RTL with the
ECO's bench (sign-off's bench check, and the same binaries again with a
higher error limit to read the figures). The figures are the bench's own
FIGURE lines, equal on all eight quads.

======================================== ================= ============ ============
Figure                                   Run               Release 1.0  Release 1.1
======================================== ================= ============ ============
``release_fill_entries``                 ``release``       3 (fails)    4
``release_fill_gapped_entries``          ``release``       2 (fails)    3
``release_rate_per_100_cycles``          ``release_rate``  60 (fails)   100
``release_rate_in_turn_per_100_cycles``  ``release_rate``  100          100
``release_rate_taken_per_800_cycles``    ``release_rate``  450 (fails)  600
``core_reset_fill_entries``              ``core_reset``    3 (fails)    4
``shift_fill_entries``                   ``shift``         3 (fails)    4
======================================== ================= ============ ============

The fill figures count the releases that a starved port takes before
``relQ_ready`` falls, back to back, with an idle edge between offers
(gapped), after a core reset in mid-burst and after the return from shift.
The rate figures count the releases a quad takes with free slots, for one
port, for the ports in turn, and with one slot in eight of the port taken
by a copy.

On release 1.0 the first edges of a burst read ``Edges of a burst at
which quad 0 took a release: 1 2 3 6 7 8`` and ``starved port 0 took 3
releases before rel0_ready fell, expected 4``. The reference model
(``model/``) gives the same figures for both rules.

3. The change
=============

``eco/rtl.patch`` changes the bound to ``REL_DEPTH - 2`` and tightens the
FIFO's overflow assertion from a push without a pop into a full FIFO to
any push into a full FIFO. The bench patch tightens the per-port bound on
releases accepted and not yet given a slot from ``REL_DEPTH + 1`` to
``REL_DEPTH``, models the ready exactly, and adds the runs of the table
above. Sign-off allows twelve bench runs and the top has twelve, so only
``test=release_rate`` is new, and ``test=release``, ``test=core_reset``
and ``test=shift`` are extended. The bench checks at the ports only.

In shift mode the entry clock gates are enabled by ``scan_en``, so
shifting overwrites every entry, and the core reset that ends test mode
empties the FIFOs. The bench tests the return from shift as it is, a
starved port taking exactly four releases after the reset, and no push
during shift.

4. The partition ECO (run Q16)
==============================

4.1 Method
----------

``make eco`` synthesises the patched RTL with the flow's own script
(24,143 cells, against 24,201 for release 1.0) and runs
``scripts/eco_cones.py`` on release 1.0's routed database. The script
simulates both synthesised netlists on 4,096 random patterns, with
registers, macros, clock gates and ports matched by name, and compares the
next state of every endpoint. Synthesis restructures logic all over the
design, but only one endpoint changes value:

.. code-block:: text

   endpoints compared           6086
   endpoints in one netlist        0
   endpoints changed               1
   changed endpoint         rel_ready$_DFF_P_/D

From the new netlist's cone of that pin, the script copies only the gates
whose value no release 1.0 net carries (nine nets of the new cone are
taken from existing nets). Each leaf joins the buffered copy of its value
that the old cone read, so the reset comes from the old cone's buffer
``place8192`` and no wire is added to a register output or to the ``rst``
pin. The old gates left without loads are removed.

.. code-block:: text

   leaf                     rst as net8192
   reused nets                     9
   cells in the new cones         10
   cells removed                   5

``flow/eco/route.tcl`` then takes the fill out, locks every start cell,
legalises the new cells, holds every other cell and net while repair may
size or buffer the new cone, and routes the 32 nets whose pins changed
incrementally. Slack through the new cells, on the released parasitics
with placement estimates for the changed nets, read:

.. code-block:: text

   new cells slow max                87.2 ps
   new cells slow min               120.5 ps
   new cells fast max               239.9 ps
   new cells fast min                50.2 ps

Repair found three endpoints outside the cone within its 5 ps setup
margin and, with them held, changed nothing, and found no hold miss. The
detailed router needed three passes (64, 3 and 0 violations). Fill, GDS,
scan definitions and the partition's views follow with the release flow's
own rules.

Run again from the committed scripts in another folder, the stage gave
the same DEF, netlist, scan definitions and extracted parasitics, and a GDS
whose layout KLayout finds equal (only the stream's dates differ).

A first trial of the stage copied the whole cone up to register outputs
and ports (31 cells) and, after reuse of existing nets, still tied the
reset leaf to the net of the ``rst`` pin itself, which would have loaded
the pin. Both were changed before run Q16, whose new NOR gate takes the
reset from ``place8192`` beside the pin, as the old cone did. In that trial the
incremental global route gave no guide to two short nets between new
cells, which the detailed router then left unrouted. Every changed net
without a guide now gets one over its pins' box on M1 to M3.

4.2 Cells and nets
------------------

The goals of the ECO configuration follow from the change: ten new gates,
five old ones without loads, no size or place of a start cell changed, and
the 32 nets whose pins change, ten new and 22 old, with at most one
neighbouring net for each new cell that the router may move.

============================= ============ ======== ==========================
Figure                        Goal (max)   Run Q16  Source
============================= ============ ======== ==========================
Cells added                   10           10       sign-off, frozen
Cells removed                 5            5        sign-off, frozen
Cells resized                 0            0        sign-off, frozen
Cells moved                   0            0        sign-off, frozen
Nets rerouted                 42           37       sign-off, frozen
Fill cells added, removed     n/a          30, 50   ``eco_census.py``
============================= ============ ======== ==========================

The five nets rerouted beyond the 32 are neighbours whose wires the router
moved. The removed cells are listed under ``except`` of the ``[frozen]``
table with their reason, and the placement, clock tree, ports, pins, pin
order and outline of release 1.0 are unchanged (frozen, 7 of 7 items).

Equivalence is proved against the patched RTL's synthesis (equiv, 6 of 6
items). ``scripts/eco_census.py`` shows that the ECO'd netlist differs
from release 1.0's only in the changed cone: every added cell lies in the
fan-in of ``rel_ready`` after the ECO, every removed cell in its fan-in in
release 1.0, and no other pin changed its net. It fails on a copy with two
pins of a NAND gate outside the cone swapped.

4.3 Slack, drop and views before and after
------------------------------------------

============================================ ============= =============
Figure                                       Release 1.0   Run Q16
============================================ ============= =============
Setup slack, SS                              +2.3 ps       +2.3 ps
Hold slack, FF                               +5.8 ps       +5.8 ps
``rel_ready`` setup, SS (from ``rst``)       +53.7 ps      +39.8 ps
``rel_ready`` hold, FF                       +50.8 ps      +58.0 ps
Static drop, func                            0.51% VDD     0.51% VDD
Power, func                                  69.18 mW      69.18 mW
Utilization, routed                          53.79%        53.79%
Mutants, all and control                     28/30, 16/20  28/30, 17/20
============================================ ============= =============

The ``rel_ready`` figures were read in a session of the flow with both
corners and the level's own SPEF, the others are sign-off's. The worst
paths of the partition do not pass through the changed cone.

The abstract (LEF) and the scan definitions of the partition are equal,
byte for byte, to those of release 1.0. The timing views differ by less
than 0.3 ps in every arc but one: the setup of ``rst`` against ``clk``,
whose rising arc grows from 60.3 to 145.3 ps at SS (falling 135.8 to
149.7 ps), because the reset now reaches ``rel_ready`` through the new
NOR gate. The pin capacitances change by less than 0.001 fF. The figures
come from a comparison of every number of the views of both releases.

Partition mutant 92 (a release FIFO entry that loads whenever the write
pointer stands on it) is caught now by ``test=release``; the other
survivors of release 1.0 (0, 17, 102, 103, 107) survive as described in
the record of release 1.0.

5. Own checks on the ECO
========================

The project's own checks ran on the ECO's partition and the top's copy of
its database, each with its planted fault, in the steps that ``make
signoff`` runs.

================================= ============================================
Check                             Result
================================= ============================================
Flat timing, func                 setup +2.4 ps (SS), hold +35.0 ps (SS) and
                                  +10.5 ps (FF), no pin over its slew limit
Flat timing, shift                setup +413.3 ps (SS), hold +35.0 ps (SS)
                                  and +10.9 ps (FF)
ECO census                        every change in the changed cone
Shift groups, routed floorplan,   pass
SLVT share, four-state
Scan shift simulation, partition  pass, and the top's scan definitions equal
and top                           release 1.0's
Planted faults                    each check fails on its fault, the census
                                  on a pin swap outside the cone
================================= ============================================

The planted fault of the top's scan definition check crashed in release
1.0's runs (``ODB-0372``, a held clock net refused the lockup latch's
removal), and the step counted the crash as the fault found. The plant
now lifts the hold first, the check reports ``chain 2: u_quad0 (group 0)
feeds u_quad2 (group 1) without a lockup latch``, and the ECO's step
requires that message. The other planted faults of release 1.0 failed for
their own reasons, as their logs show.

6. The top (run T13)
====================

The top keeps release 1.0's netlist and layout. Its ECO stage checks that
the partition's abstract is unchanged, copies the released database, and
streams the GDS with the new partition; its scan definitions, written from
the copy with the partition's new scan definitions, equal release 1.0's.
Its ECO configuration reads the patched RTL and bench, the partition's new
views and GDS, and the partition's ECO run as its level report. Sign-off
refuses a ``[frozen]`` start that is the final layout itself, and the copy
is one, so the start is the DEF that release 1.0 wrote from the same
database.

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS calpe_adm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check passes 25 of 25 items (ports, netlist, clock tree,
placement, pins, pin order, outline and every layer's wires), and the
goals hold no cell or net changed. Every timing, drop, power and
electrical figure of the top equals release 1.0's (func setup +6.1 ps at
SS, hold +25.0 ps at SS and +6.5 ps at FF; drop 1.45% VDD and 1.60% VSS;
561.0 mW; shift variant 73.7 mW, 0.19% VDD and 0.37% VSS), since the
partition's model moved only in the reset's setup arc. The worst reset
path into a partition keeps +87.0 ps at SS on the new model. Top mutant 94
(a release FIFO entry that loads whenever the write pointer stands on it)
is caught now; the mutation check reads 29 of 30 and 18 of 20 (survivors
19, 91, 107). The record check compared nothing, since this run wrote the
configuration's first figures into ``runs/signoff.csv``.

7. What was run and what was not
================================

Run, on the development build of this session, whose release 1.0
databases are those of the release run's commit (runs Q15 and T12):

* the ECO stages (``make eco``) and the ECO's sign-off at both levels,
  each a whole run, the partition's twice with equal figures, and the
  shift variants' power and static drop;
* every own check of ``make signoff`` on the ECO, with its planted fault;
* the ECO's bench on release 1.0's RTL, to show the defect, and on the
  patched RTL, with coverage and mutants at both levels;
* the partition's ECO stage a second time in another folder from the
  committed scripts, which gave the same DEF, netlist and GDS (section
  4.1);
* the landing checks (``.ci/run``) in a clean clone with an empty home
  folder;
* ``signoff run --release`` on both ECO configurations on the development
  build, each with its own output folder, as a trial of the release bars:

  .. code-block:: text

     SIGNOFF PASS adm_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     SIGNOFF PASS calpe_adm_eco: 31 passed; not applicable: antenna, rebuilt, faults

  Their record checks compared the figures of runs Q16 and T13 with
  ``runs/signoff.csv`` and passed.

Not run:

* release 1.1's release run and ``make handoff`` from its build, recorded
  in ``runs/release-1.1.rst`` and not in this record;
* a proof of the false paths to the scan inputs, as for release 1.0.

The choice of the changed cone rests on random-pattern simulation, which
can only suggest which endpoints changed. Equivalence with the patched
synthesis (sign-off's equiv check) and the census (section 4.2) together
show that the ECO'd netlist is the patched design and differs from release
1.0 only in that cone.
