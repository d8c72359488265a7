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
commits and checked against their manifests (README, section Building and testing).

State at this record's last commit: release 1.2 is not made. The
partition of run Q23 passes every sign-off check but its power goal,
63.305 mW against 63.3 (``tb/pending``), and meets its shift goal at
8.48 mW. The top on its views (run T14) misses setup by 3.4 ps and the
slew limit on one release input, and its gate simulation trips an
assertion before reset from two random starts (section 4.2). Release 1.1
stays the current release.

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

=============== ======
Group           mW
=============== ======
Clock           7.903
Sequential      8.341
Combinational   1.121
Macro           51.816
All             69.181
=============== ======

Of the whole, 53.828 mW is internal, 3.841 mW switching and 1.112 mW
leakage.

``scripts/power_breakdown.py`` on the run's instance table and final netlist
(the instance table holds the memories' Liberty power, not the 10.4 mW that
the configuration adds):

Kind of cell, run Q17, mW:

============================ ========= ========= ========= ========= =========
Kind                             Cells  Internal Switching   Leakage     Total
============================ ========= ========= ========= ========= =========
flip-flops                        5332     8.188     0.138     0.014     8.341
clock buffers and gates           1177     4.764     3.136     0.003     7.903
hold buffers                      1973     0.058     0.025     0.000     0.083
repair buffers                    4144     0.141     0.263     0.021     0.425
logic                            17270     0.322     0.247     0.044     0.613
macros                               8    40.355     0.031     1.031    41.416
physical                        148631     0.000     0.000     0.000     0.000
all instances                   178535    53.828     3.841     1.112    58.781
============================ ========= ========= ========= ========= =========

Unit of cell, run Q17, mW:

============================ ========= ========= ========= ========= =========
Unit                             Cells  Internal Switching   Leakage     Total
============================ ========= ========= ========= ========= =========
lane stages                      19220     7.041     0.445     0.057     7.544
release FIFO                       809     0.135     0.038     0.001     0.174
configuration                     3078     1.062     0.003     0.003     1.067
partition ports and pool          5344     0.471     0.168     0.016     0.655
clock tree                        1161     4.757     3.136     0.003     7.895
macros                             292    40.363     0.052     1.032    41.447
physical                        148631     0.000     0.000     0.000     0.000
all instances                   178535    53.828     3.841     1.112    58.781
============================ ========= ========= ========= ========= =========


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

* Leaf clusters of up to 30 sinks within 80 um and no dummy loads, in
  place of release 1.1's 668 buffers and 476 dummy loads: cuts the clock
  group, about 4 mW expected.
* Clock gates on the registers that hold their value at peak load (the
  lanes' kept profile, profile-write bounds and response, the partition's
  request, release data and response; 757 flops, 1.07 mW in run Q17):
  cuts the sequential and clock groups, about 1 mW expected.
* Hold repair with HB1xp67: cuts the combinational group, under 0.05 mW
  expected.

Each change was judged on the clock tree's database with
``make power-estimate`` (OpenSTA at the typical corner, placement
parasitics) before routing, and then by sign-off's power on the routed
partition. Flip-flops of RVT in place of LVT were weighed and left, since
their clock pins draw 3% less (0.511 against 0.525 in the first entry of
the clock pin's energy table), which does not pay
for their slower clock-to-output.

3. Attempts
===========

Each attempt is a routed partition; ``runs/runs.rst`` gives its commit,
slack, cells and utilization. Power is sign-off's ``power_mw`` with
``--only power,ir`` on the run's databases, on the workload of release
1.1.

===== ================================================== ========== ========== ==========
Run   Change                                             Partition  Clock      Cells
                                                         (mW)       group      (mW)
                                                                    (mW)
===== ================================================== ========== ========== ==========
Q17   Release 1.1's flow on the folded sources           69.181     7.903      17.365
Q18   Leaf clusters of 30 within 80 um, no dummy loads,  64.791     3.472      12.974
      HB1xp67 for hold
Q20   Q18 with the clock gates and ABC at 600 ps         63.190     3.151      11.376
Q23   Q20 with gates of 12 flops (ICGx5) fed in groups   63.305     3.305      11.494
      of six by their own buffers, memory clock buffers
      under the straps, outline at 54%
Q24   Q23 with ``forward_word`` gated by the hit, flops    62.713     3.238      10.900
      in RVT where the slack allows (setup -18.5 ps)
Q25   Q24 with the gates' enable from registers, ABC at    Q25_P      Q25_C      Q25_S
      560 ps, no pin swaps in the routed ECO
===== ================================================== ========== ========== ==========

Run Q19, the first clock gates on Q18 (slices of 24 flops, the release
data gated by ``rel_valid``), routed with -25.4 ps of setup; its power was
not run, and the review of the change then gated the release data by
``rel_valid && rel_ready`` (finding D2). ABC mapped the logic against the
whole period until run Q19, and the write-back of the counter words became
a ripple of MAJ cells; against 600 ps the partition of run Q20 routed with
-5.8 ps in the flow's own reading.

Run Q18 showed the clock tree's share: 668 buffers and 476 dummy loads
became 190 buffers, and the clock group fell by 4.4 mW. Its static drop
rose to 0.70% on VDD, at a memory's clock buffer that stood at the end of
a row beside a macro's halo (section 4). Kind of cell in run Q18:

Kind of cell, run Q18, mW:

============================ ========= ========= ========= ========= =========
Kind                             Cells  Internal Switching   Leakage     Total
============================ ========= ========= ========= ========= =========
flip-flops                        5332     8.255     0.136     0.014     8.404
clock buffers and gates            214     0.997     2.475     0.000     3.472
hold buffers                      1936     0.025     0.020     0.000     0.045
repair buffers                    4193     0.147     0.265     0.022     0.434
logic                            17267     0.325     0.249     0.046     0.619
macros                               8    40.355     0.031     1.031    41.417
physical                        154295     0.000     0.000     0.000     0.000
all instances                   183245    50.102     3.175     1.114    54.391
============================ ========= ========= ========= ========= =========

Unit of cell, run Q18, mW:

============================ ========= ========= ========= ========= =========
Unit                             Cells  Internal Switching   Leakage     Total
============================ ========= ========= ========= ========= =========
lane stages                      19176     7.076     0.442     0.059     7.578
release FIFO                       816     0.135     0.038     0.001     0.174
configuration                     3074     1.070     0.003     0.003     1.076
partition ports and pool          5420     0.468     0.168     0.017     0.654
clock tree                         198     0.989     2.474     0.000     3.464
macros                             266    40.364     0.050     1.033    41.446
physical                        154295     0.000     0.000     0.000     0.000
all instances                   183245    50.102     3.175     1.114    54.391
============================ ========= ========= ========= ========= =========

Run Q20 put the configuration unit's registers behind clock gates: that
unit fell from 1.067 to 0.068 mW. Sign-off of run Q20 failed its setup by
5.7 ps (``scan_in[1]`` to ``pool_delta[3]/SI``, behind a reference
register clocked late by its gate), its clock slew with 85 ps at TT on 133
flops behind gates of 23 flops, and its static drop with 0.68% on VSS, and
its routed utilization was 50.9%, outside 53 to 55%. By kind and unit:

Kind of cell, run Q20, mW:

============================ ========= ========= ========= ========= =========
Kind                             Cells  Internal Switching   Leakage     Total
============================ ========= ========= ========= ========= =========
flip-flops                        5342     7.122     0.139     0.014     7.275
clock buffers and gates            225     0.909     2.242     0.000     3.151
hold buffers                      2855     0.025     0.024     0.000     0.049
repair buffers                    2555     0.079     0.194     0.011     0.284
logic                            16816     0.318     0.258     0.040     0.617
macros                               8    40.355     0.028     1.031    41.414
physical                        157189     0.000     0.000     0.000     0.000
all instances                   184990    48.808     2.885     1.097    52.790
============================ ========= ========= ========= ========= =========

Unit of cell, run Q20, mW:

============================ ========= ========= ========= ========= =========
Unit                             Cells  Internal Switching   Leakage     Total
============================ ========= ========= ========= ========= =========
lane stages                      18626     7.034     0.437     0.047     7.518
release FIFO                       937     0.056     0.004     0.001     0.061
configuration                     2892     0.062     0.002     0.004     0.068
partition ports and pool          4868     0.409     0.155     0.013     0.577
clock tree                         175     0.885     2.240     0.000     3.125
macros                             303    40.361     0.048     1.032    41.441
physical                        157189     0.000     0.000     0.000     0.000
all instances                   184990    48.808     2.885     1.097    52.790
============================ ========= ========= ========= ========= =========

Runs Q21 and Q22 stopped at the clock tree: gates of 12 flops hung on the
nets two levels above the leaves loaded one net with 36 pins (125 ps of
slew), and hung one level above, one net with 34 pins (99 ps), which
clocked the gated flops at the north pins 48 ps after the leaves' flops.
Run Q23 feeds each group of up to six gates by a buffer of its own.


3.1 The last cut (runs Q24 and Q25)
-----------------------------------

Run Q23 left the goal 5 uW away, and a figure that close rests on noise,
so the last attempt aims at 63.1 mW and takes every cut that the tables
justify in one run. Each was judged before routing.

* RVT clock-tree buffers, with the gates' buffers at BUFx4 RVT, rebuilt
  from run Q23's placement to the clock tree. The estimate on default
  activity (the clock network's share is exact there) gave 3.590 mW for
  the clock group against 3.702, but 17.595 mW for the flops against
  17.559, since their clock pins see slower edges, and 25.309 mW for the
  logic against 25.178, since repair had more to mend: 87.970 mW in all
  against 87.916. The insertion delay rose from 245.5 to 302.0 ps, setup
  after the tree from -2.2 to -8.6 ps and hold from +7.9 to -14.0 ps at
  FF. The tree stays LVT and the gates' buffers BUFx8. The trial's
  database was overwritten before the workload's activity existed, so it
  was not estimated again on it.
* Flip-flops into RVT in the routed ECO, where every path into and out of
  a flop keeps 25 ps at both corners (``FLOP_RVT_MARGIN``). On run Q23's
  routed database 4,874 of 5,342 flops stayed in RVT after the set-backs,
  with setup at +5.1 ps and hold unchanged, and the estimate on the
  extracted parasitics fell from 87.825 to 86.958 mW, 0.78 mW of it in the
  flops (default activity).
* ``forward_word`` on gated clocks (the RTL change of rows D5 to D8 in the
  review table).

``make power-vcd`` gives the estimate the workload's activity: the bench's
workload with ``u_quad0`` as the partition's synthesized netlist, dumped
over the power window. On the clock-tree databases it annotates 77,037 of
96,493 pins in run Q25 (the rest are the back end's own cells, whose
activity is propagated). Estimate at the typical corner, mW:

========== ============ ============ ============ ============
Run        Sequential   Logic        Clock        All
========== ============ ============ ============ ============
Q23        8.617        2.909        3.395        56.301
Q25        8.280        2.921        3.369        55.950
========== ============ ============ ============ ============

The 0.35 mW come from the forwarded word before the ECO's RVT flops. The
figure holds for the workload's class order: the bench takes the class as
the cycle count modulo four and a write lands ten slots after its read, so
a lane loads the word on about 1.6% of its edges. With a single class in
use it would load on every edge.

Run Q24 (commit d4d7950) took the first form of the gating, whose enable
was the hit itself, through the slot choice. It routed at 53.83%
utilization (``scripts/check_routed.py``) and sign-off's power gave
62.713 mW (clock 3.238, sequential 6.688, combinational 0.974, macro
51.813), but its setup failed: -8.8 ps after routing and -18.5 ps at the
end, on lane 0's counter write-back, eleven MAJ cells whose launch clock
came 25.6 ps after their capture clock:

::

   Startpoint: g_lane[0].u_lane.stage_word[0][414]$_DFF_P_
   Endpoint: g_lane[0].u_lane.stage_word[0][66]$_DFF_P_
   ...
                             976.9   data arrival time
                             958.5   data required time
                             -18.5   slack (VIOLATED)

The routed ECO swapped the pins of 24 cells for -5.5 ps on its own
estimate; the 121 nets that it routed again left -18.5 ps. Its first RVT
set-back also let paths between the worst slack and the ECO margin get
worse (TNS -46 to -428 ps), which commit 2f5ab7e corrected, and its scan
definition counted only the LVT scan flops (commit d4d7950). The gates'
enables met setup by 7.5 ps after repair.

Run Q25 (commit d2a4c79) takes the review's fix of row D5, ABC mapping
against 560 ps and no pin swaps in the routed ECO. Its synthesized cell
area is 3,659.9 um2 (3,654.8 in run Q23), held in run Q23's core of
84.672 x 106.11 um. Setup read +4.3 ps after the tree, -11.1 ps at global
route on the same write-back, +6.4 ps once routed and extracted, and +4.3
ps at the end, with 4,846 flops in RVT. The forwarding paths' setup at SS
(``flow/common/forward_paths.tcl`` on the final databases):

============================ ========== ========== ==========
Worst setup slack (ps)       Q23        Q24        Q25
============================ ========== ========== ==========
Into ``forward_hit``         +28.3      +81.2      +22.1
Into ``forward_word``        +20.3      +7.5       +20.6
From ``forward_word``        +448.2     +416.3     +405.5
============================ ========== ========== ==========


4. Implementation
=================

4.1 The partition, run Q23
--------------------------

Run Q23 is commit 2c01c18. Its outline, derived again at 54% from the
growth that run Q20 measured (14.1% of the synthesized cell area in place
of the 22% planned), is 86.832 x 108.27 um (9,401 um2), and it routes at
53.1% utilization. The flow's final stage reads +6.8 ps of setup at SS and
+6.3 ps of hold at FF, and ``signoff run signoff/adm_quad.toml`` passes
every check but ``goals`` (power 63.305 mW against 63.3) and ``record``
(the figures moved; run again with ``--record``): setup +6.8 ps, hold
+6.3 ps, every clock pin within 60 ps at TT, the static drop within the
partition's share, and the shift variant at 8.48 mW (goal 9.0 mW). The
tree has 167 buffers, 15 buffers for the 83 gates, and 8 for the
memories; the memories' clock buffers stand under the nearest M5 strap,
and the worst drop is back at the memories.

Sign-off's groups in run Q23: clock 3.305, sequential 7.276, combinational
0.913, macro 51.812, all 63.305 mW. By kind and unit:

Kind of cell, run Q23, mW:

============================ ========= ========= ========= ========= =========
Kind                             Cells  Internal Switching   Leakage     Total
============================ ========= ========= ========= ========= =========
flip-flops                        5342     7.124     0.138     0.014     7.276
clock buffers and gates            273     0.984     2.320     0.001     3.305
hold buffers                      1990     0.020     0.018     0.000     0.038
repair buffers                    2225     0.066     0.186     0.008     0.260
logic                            16729     0.314     0.263     0.038     0.615
macros                               8    40.355     0.026     1.031    41.412
physical                        141386     0.000     0.000     0.000     0.000
all instances                   167953    48.863     2.951     1.091    52.905
============================ ========= ========= ========= ========= =========

Unit of cell, run Q23, mW:

============================ ========= ========= ========= ========= =========
Unit                             Cells  Internal Switching   Leakage     Total
============================ ========= ========= ========= ========= =========
lane stages                      17807     7.017     0.428     0.042     7.487
release FIFO                       806     0.055     0.004     0.001     0.060
configuration                     2799     0.076     0.002     0.003     0.082
partition ports and pool          4707     0.405     0.151     0.013     0.569
clock tree                         190     0.948     2.318     0.000     3.266
macros                             258    40.362     0.048     1.032    41.441
physical                        141386     0.000     0.000     0.000     0.000
all instances                   167953    48.863     2.951     1.091    52.905
============================ ========= ========= ========= ========= =========

4.2 The top, run T14
--------------------

Run T14 is the top on run Q23's views, from commit 2ad8bbf's flow: die
813.456 x 135.54 um (110,256 um2, 6.00:1), with the west and east margins
narrowed to hold 6:1 around the smaller partitions and the M7 strap pitch
set to 1/36 of the new partition pitch (2.7 um of 97.2 um). Its first
attempt stopped in the grid stage, whose own check found the M7 pairs
1.02 um off the partitions' middles at the old pitch. The flow's final
stage reads -2.5 ps of setup at SS.

``make signoff-checks-top`` on it, in this session, gave:

* ``signoff run signoff/calpe_adm.toml`` did not finish (see below).
  Of its checks, lock, size, structure, design, equiv, placement,
  parasitics, corners, grid, crossings, rtl, macros, bench, power, clocks,
  constrained, exceptions, sdc, coverage, routing, lvs, ir and mutants
  passed; slack, electrical and gatesim failed; drc, levels, goals and
  record had not ended. Setup fails by
  3.4 ps on ``rel0_data[1]`` to ``u_quad0/rel_data[1]``, and that pin's
  slew is 331 ps at SS against 320 (electrical). Global placement put the
  port's buffer ``input134`` 165 um east of its port, under ``u_quad2``:
  only one row of the south strip runs under the partitions, the others
  are cut by the partitions' blockage down to 0.81 um, and the placer
  spread the south strip's buffers along it. The top's placement needs to
  take its port buffers back to their ports, as the partition's does.
* ``gatesim`` fails on the synthesized top from random starts 1 and 2 (all
  ones and start 3 pass), in every run, at 1 ns: the release FIFO's
  overflow assertion in ``u_quad1``, lane 2. The assertion is guarded by
  the lane's reset, which is the partition's registered reset and is
  itself random before the first edge, so the likely cause is that it
  judges random state before the reset reaches the FIFO; the FIFO and its
  assertion are release 1.1's, which passed this check, and the new
  registers change the random draw. This diagnosis is from the log and
  the code, not from a run that shows it; a guard that holds until reset
  has been seen is the likely fix.
* The shift variant: power 69.48 mW and static drop 0.35% pass; its goals
  item erred, since the flow then ran the top's shift variant with
  ``goals``, and the top's locked goals of throughput and latency need the
  bench. The step now runs ``--only power,ir``, as before.

The second stream's flat timing then started a make of the top whose
environment carried the partition's settings (ABC at 600 ps and the rest),
exported by the make that had read the partition's settings file, so it
began to build the top again from synthesis under the running sign-off.
The run was stopped; the own checks after ``bump-sources`` (which passed)
did not run, and the top's databases of run T14 are partly overwritten.
The Makefile now gives every setting that only some levels set its
default before it reads the level's file (commit of this record), so a
sub-make for one level no longer inherits the other's. The top's sign-off
and own checks are to be run again on a top built anew.

4.3 Mutants
-----------

The landing checks of commit 2c01c18 caught 28 of 30 mutants and 16 of
20 in control logic at the top, and 28 of 30 and 17 of 20 in the
partition's draw, above the bars of 85% and 70%. Of the survivors, these
stand in the new logic:

* top 9: one bit of a profile-write bound's register stuck at 0
  (``u_minimum_bounds``); top 27: a constant bit of the bounds' compare.
  The bench's profile writes do not reach the values that these bits
  decide.
* top 96: ``config_load`` stuck at 0 in the bounds' enable, and partition
  100: ``cfg_load_q`` stuck at 1. Every profile write loads the kept
  profile after its request arrives, which reloads the bounds too, so the
  enable from the request is covered by the other one in every sequence
  that the interface allows; and an enable stuck at 1 only clocks the
  register on every edge, as before the gates. Neither is seen at the
  ports.

They stand as the bench's known weaknesses; the bench is locked for this
release, and their better tests follow it.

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

In run Q23 the threshold-voltage ECO, the routed ECO and the final stage
all picked ``g_lane[1].u_lane.stage_kind[3][1]``. Sign-off, which loads
one corner at a time, picked ``g_lane[0].u_lane.cells_carry[1][11]`` at
SS and ``g_lane[3].u_lane.stage_word[0][163]`` at FF. A flow session
loads both corners, and one port delay serves both, so the register that
it picks is the one nearest the mean at both corners together; the two
readings still differ by the spread of those registers' arrivals, a few
ps. This part stays open: a session for each corner, as sign-off runs,
would be needed to read the budgets exactly as it does.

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

On the partition of run Q23: 5,425 select pins (5,342 scan flops' SE and
83 clock gates' SE) on 351 nets held with ``scan_en`` at 0, in 19 s; the
planted copy fails at ``bc_bitmap_q[0]$_DFF_P_/SE`` alone. The top's proof did not run on run T14's
netlist, since the own checks were stopped (section 4.2).

6. Open
=======

* The partition's power goal: 0.005 mW over. The clock tree's buffers
  are LVT (the first Vt of the flow), and RVT buffers draw about 10% less
  internal energy (0.350 against 0.394 in the first entry of BUFx4's
  table); with the gate buffers
  at BUFx4, the estimate is about 0.1 mW less. Gating ``forward_word``
  (184 flops, loaded on every edge but read only after a write to the same
  queue) would save about 0.2 mW more, as an RTL change with its review.
* The top's release input buffers: the top's placement should take each
  port buffer back to its port before legalization, as the partition's
  does, since only one row of the south strip runs under the partitions.
* The release FIFO's assertions need a guard that holds until the FIFO's
  reset has been seen; before it, they judge random state in the gate
  simulation's random starts.
* The stages read the SDC with both corners loaded (section 5.1).
* The release run, ``--release`` at both levels, the manifest of release
  1.2, its hand-off views and the integration notes on release 1.2.
