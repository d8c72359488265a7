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
partition of run Q25 meets the power goal at 62.68 mW and passes every
sign-off check but the static drop, 0.707% on VSS against 0.6%
(``tb/pending``, section 3.1). The 63.3 mW goal stands as written,
although its first derivation took the macro group for the standard
cells' share, because run Q23 came within 5 uW of it and run Q25 meets it.
The top on its views (run T16) passes 28 checks and every own check,
with flat timing met; its sign-off fails on one flop's clock slew (105 ps
at TT against 60), a sink that the clock-tree stage left 132 um from its
leaf (section 4.4). Release 1.1 stays the current release.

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
Q25   Q24 with the gates' enable from registers, ABC at    62.680     3.247      10.868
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

The 0.35 mW come from the forwarded word, before the ECO's RVT flops,
and from run Q25's own synthesis at 560 ps, which the estimate does not
separate. The figure holds for the workload's class order: the bench
takes the class as the cycle count modulo four and a write lands ten
slots after its read, so with the exact hit as enable a lane loaded the
word on about 1.6% of its edges (a probe in the review, row D6). Run Q25's
enable also loads on every write of a slot that is not a copy, which is
rare at peak load. With a single class in use it would load on every
edge.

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

The forwarded update still lands in one cycle: every path into the hit
flag and the kept word, and from the word on, meets setup at SS in all
three runs.

``signoff run signoff/adm_quad.toml`` on run Q25 passed every check but
``ir``: power 62.68 mW (goal 63.3; clock 3.247, sequential 6.689,
combinational 0.933, macro 51.812), setup +4.3 ps, hold +6.4 ps, the
record within 2% of its figures in ``runs/signoff.csv``, and the shift
variant at 8.44 mW with 0.09% of drop. ``scripts/check_routed.py`` gives
53.36% utilization in run Q23's core. The static drop on VSS reached
0.707% against the partition's 0.6%:

::

   FAIL  ir           1 of 2 items passed, 985 s
           fail drop/VSS: 0.70714 % (at most 0.6), 4.95 mV at clkbuf_memory_4 (59.454, 73.98)

Run Q23's worst point was 3.36 mV, at a leaf buffer. In run Q25 the
clock-tree stage put ``clkbuf_memory_4`` (36 uW) under its M5 strap as
intended, but in the first row above the counter memory's halo, with the
leaf buffer ``clkbuf_leaf_83`` (18 uW) 0.3 um away and the BUFx12
``clkbuf_4_12_0`` (15 uW) 1.5 um away in the same row: 90 uW within 5 um.
A routed ECO that moved every memory clock buffer to the nearest strap
position 4 um clear of any other clock cell (commit edb1070) moved all
eight by 4 to 13 um and rerouted 14 nets, but it ran after the hold
repair, and the later memory clocks left hold at -0.7 ps at FF. It was
taken out of the flow again (commit e269d1b), so main builds run Q25 as
signed off, and the drop stands in ``tb/pending``. Run again with that
row, the partition's sign-off gave SIGNOFF OPEN, 28 checks passing and
``ir`` open. Its shift variant then fails: the row's key ``adm_quad``
covers every variant, the shift run's drop passes, and sign-off asks for
a row under which nothing fails to be removed. A row keyed
``adm_quad-func`` matched no run in a trial with ``--only size``, so no
key holds the row to the functional run alone. ``signoff run
--only ir`` on the trial's database read at most 0.548% on either rail
(3.83 mV, at a counter memory on VDD, as before the move), within the
share, so the buffers' crowding is the cause.
The next partition run has to place the memories' clock buffers clear of
the tree before the hold repair, in the clock-tree stage itself.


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

4.3 The top on run Q23's views, run T15
---------------------------------------

Run T15 is the top of commit 2a3fdc1 on run Q23's views. Its placement
takes every port buffer back beside its port before legalization (389
buffers), by the pin's middle and lower edge held inside the core, as the
partition's placement does, and reports the data ports' worst setup and
slew after global placement (``3_port_paths.txt``; ideal clocks,
placement parasitics):

==================== ================= ============================== ========== =========================
Ports                Worst setup (ps)  At                             Slew (ps)  At
==================== ================= ============================== ========== =========================
Release inputs       +229.4            ``u_quad0/rel_valid``          52.4       ``u_quad0/rel_data[0]``
Release ready        -213.0            ``rel7_ready``                 251.8      ``output380/A``
Descriptor inputs    +257.1            ``u_charge.desc_q[15]/D``      253.0      ``u_charge.desc_q[15]/D``
Descriptor ready     +226.1            ``desc_ready``                 90.3       ``output374/A``
Decision outputs     +156.8            ``dec_valid``                  57.3       ``output351/A``
==================== ================= ============================== ========== =========================

The worst is ``rel7_ready``, whose path from the partition's register to
its output buffer was unrepaired at that point; after repair and
legalization it read +12.3 ps, with 211.5 ps of slew. The release input
of run T14 now has 52 ps of slew in place of 331. The flow's final stage
read +12.0 ps of setup and +9.9 ps of hold.

The gate simulation's failure of run T14 was shown by a run before the
fix. ``scripts/fifo_reset_trace.py trace`` rebuilds sign-off's gate
simulation of run T14's top (its ``build.log.cmd`` and ``flat.sv``) with a
traced copy of the release FIFO from commit 1a2386a, and runs
``test=release`` from random start 1, once as sign-off does and once with
the assertions off to see past the first:

::

   TRACE 0.000 ns start in calpe_tb.dut.u_u_quad1.g_lane[2].u_lane.u_rel_fifo: rst=0 count=4
   [1000] %Error: adm_rel_fifo.sv:77: Assertion failed in calpe_tb.dut.u_u_quad1.g_lane[2].u_lane.u_rel_fifo
   TRACE 0.500 ns condition holds at a clock edge in ...u_rel_fifo: rst=0 push=1 pop=0 count=4 reset_seen=0
   TRACE ...u_rel_fifo: rst first high at 0.500 ns

At the first clock edge, 0.5 ns (Verilator prints the failure's time
rounded to whole nanoseconds), the FIFO's ``rst`` is still the random 0 of
its registered reset and the count a random 4, so the overflow assertion
judges a push into a full FIFO; ``rst`` first rises on that same edge.
The assertions now sit in ``ifndef SYNTHESIS`` code that holds them off
until the first edge with ``rst`` high and judges every edge after it.
``scripts/fifo_reset_trace.py check`` on the same netlist, with the
guarded FIFO, ends BENCH PASS from random start 1; ``plant`` gives a full
FIFO a push of its own on every edge in the traced copy alone, and its
overflow assertion fails at 3,033 ns in ``u_u_quad0`` lane 0, after that
FIFO's reset rose at 0.5 ns (``FIFO PLANT CAUGHT after reset``). A first
plant, a count that never falls, was caught by nothing: the ready logic
then stops every push, so no overflow happens, and it was replaced by
the push into a full FIFO.

``make signoff-checks-top`` on run T15, in this session:

* ``signoff run signoff/calpe_adm.toml``: SIGNOFF FAIL, 28 checks
  passing, among them slack (36 items), electrical, the gate simulation
  (24 items, every random start and all ones), mutants and DRC (70
  minutes). ``levels`` failed because the partition's sign-off of run
  Q23 predates this session's ``adm_lane.sv`` and ``adm_rel_fifo.sv``,
  and ``record`` because the top's figures were last recorded in release
  1.1 (the bench's new figures, and the die of 110,256 um2 against
  118,330).
* The flat timing's sub-make (``make DESIGN=calpe_adm flat-timing``,
  started by a make that had read the partition's settings) ran its four
  sta sessions and nothing else: its log holds no synthesis or stage
  command, so the Makefile's fix of commit 14c8b0b holds.
* Flat timing failed at SS in ``func`` by 7.6 ps on one endpoint,
  ``group_rst[3]`` to ``u_quad7/rel_ready``, where sign-off on the views
  passed. An INVx1 with seven loads on the reset's way to the partitions
  brought ``u_quad7/rst`` 147.5 ps of slew, while the view's setup
  constraint on ``rst`` is a scalar taken with its BUFx2 driver at the
  pin, so the partition's own input buffer took 48.6 ps where the view
  allowed for a sharp edge. The views now give ``rst`` a slew limit of
  60 ps (``VIEW_PIN_SLEW``), which the top's repair meets and its sign-off
  judges.
* Shift groups, SLVT share, four-state, both scan-select proofs, both scan
  simulations and their planted faults passed. ``check-routed``,
  ``top-scandef-rules``, the own checks' self-test and the planted SLVT
  and scan definition faults did not run: a commit to the top's placement
  script landed in the checkout while they waited, their make set out to
  place the top again, and that stopped at once on the commit's
  ``set_max_transition`` on pins, which OpenSTA does not accept (the
  commit was replaced by the view's slew limit before run T16). The shift
  groups' make likewise routed the top's ECO again under the later script
  before it ran; the final database was not touched.
* The shift variant: 69.47 mW and 0.34% of static drop.

4.4 The top on run Q25's views, run T16
-----------------------------------------

Run T16 is the top of commit e269d1b on run Q25's views, whose ``rst``
pin carries a slew limit of 60 ps. The views written again before its
sign-off equal those that it was built on, byte for byte. After global
placement, with the port buffers beside their ports
(``3_port_paths.txt``):

==================== ================= ============================== ========== =========================
Ports                Worst setup (ps)  At                             Slew (ps)  At
==================== ================= ============================== ========== =========================
Release inputs       +244.8            ``u_quad0/rel_valid``          52.4       ``u_quad0/rel_data[0]``
Release ready        -54.5             ``rel7_ready``                 208.5      ``output381/A``
Descriptor inputs    +248.4            ``u_charge.desc_taken/D``      252.7      ``u_charge.desc_q[5]/D``
Descriptor ready     +176.8            ``desc_ready``                 116.9      ``_10231_/C``
Decision outputs     +132.9            ``dec_valid``                  59.5       ``output354/A``
==================== ================= ============================== ========== =========================

``rel7_ready`` read +16.4 ps after repair and legalization. The flow's
final stage read +16.1 ps of setup and +10.6 ps of hold, with 12,175
cells.

``make signoff-checks-top`` on runs Q25 and T16, in this session:

* ``signoff run signoff/calpe_adm.toml``: SIGNOFF FAIL, 28 checks
  passing (slack at +16.1 ps setup and +10.6 ps hold, electrical, gate
  simulation from every random start, mutants, DRC in 59 minutes, static
  drop 1.53% against the top's 1.8%, power 509.085 mW against release
  1.1's 560.958), ``levels`` open on the partition's open drop, and
  ``clocks`` failed on one clock pin:

  ::

     fail slew/func/TT: 105.2 ps (at most 60), u_cfg.admit_hold$_DFF_P_/CLK; 1 of 1602 pins over

  The top's clock-tree stage hung ``u_cfg.admit_hold`` on the leaf
  ``clkbuf_leaf_11_shift_group_clk_0`` at x = 229 um, while the flop
  stands at x = 361 um. Its reach step moves a sink farther than 40 um to
  the nearest leaf of the same tree, but that tree had no leaf nearer
  than this one, so the sink stayed. In run T15 the same flop stood on a
  nearer leaf. The stage needs a leaf buffer of its own for such a sink.
* The record of the top's figures, last written in release 1.1, was
  renewed from run T16 (``--only bench,size,placement,exceptions,
  constrained,power,routing --record``), and the whole run's ``record``
  then passed.
* Own checks: flat timing passed at both corners in both modes (``func``
  at SS +3.3 ps setup, +28.4 ps hold; FF hold +6.4 ps), so the reset
  pins' slew limit closed run T15's miss; shift groups, ``check_routed.py``
  (53.36% in the partition, channels of 10.368 um), SLVT share (12.5% in
  the partition, 3.2% in the top, 12.0% overall), four-state, both
  scan-select proofs, both scan simulations, the top's scan definition
  and the own checks' self-test passed, and each planted fault (scan
  selects, scan simulation, four-state, scan definition, SLVT share) made
  its check fail as it must.
* The shift variant: 69.50 mW and 0.34% of drop. It counts each
  partition at 8.48 mW, run Q23's shift figure in
  ``signoff/calpe_adm.power-shift.toml``; run Q25's is 8.44 mW.

4.5 Mutants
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

4.6 Power and drop before and after
-----------------------------------

Sign-off's figures of release 1.1 (runs Q16 and T13) and of this
session's runs Q25 and T16:

================================== ============================== ==============================
Figure                             Runs Q16 and T13               Runs Q25 and T16
================================== ============================== ==============================
Partition power, func and shift    69.18 mW, 9.0 mW               62.68 mW, 8.44 mW
Partition drop, func               0.51% VDD, 0.45% VSS           0.55% VDD, 0.71% VSS
Partition drop, shift              0.065% VDD, 0.057% VSS         0.069% VDD, 0.090% VSS
Top power, func                    560.958 mW                     509.085 mW
Top power, shift                   73.7 mW                        69.50 mW
Top drop, func                     1.45% VDD, 1.60% VSS           1.46% VDD, 1.53% VSS
Top drop, shift                    0.19% VDD, 0.37% VSS           0.20% VDD, 0.34% VSS
================================== ============================== ==============================

4.7 The partition with its memory clock buffers clear, run Q26
--------------------------------------------------------------

Run Q25's static drop stood at ``clkbuf_memory_4``, a memory's clock
buffer, which the clock-tree stage had put at the M5 strap nearest its
leaf buffer, 0.3 um from ``clkbuf_leaf_83_clk`` and 1.5 um from a BUFx12
of the tree. A routed ECO that moved the buffers afterwards passed the
drop but cost hold, since it ran after hold repair (section 3.1). Run Q26
(commit 705c564) moves them in the clock-tree stage itself
(``flow/common/cts.tcl``), after the tree is built and the memory
buffers are made, before anything is legalized or repaired. Each memory
clock buffer, found by its name as the stage makes it, goes to the
nearest position under an M5 strap, outside the macros' halos and clear
of fixed cells, whose centre stands at least
``MEMORY_BUFFER_CLEARANCE`` = 4.5 um from the centre of every other clock
cell (a cell that drives a clock net, or a clock gate, the other memory
buffers included). It is held FIRM through the stage's legalizations, so
the cells around it make way, and repair and hold repair see its final
position; at the end of the stage it is PLACED again. The half micron
over the trial's 4 um allows for the legalization of the tree's buffers.
Everything else is run Q25's: RTL, ABC at 560 ps, outline, pins and the
rest of the flow, so the synthesis, floorplan and placement databases
were reused unchanged and the run started at the clock tree (45 minutes
to GDS).

The stage moved the buffers 4.4 to 22.9 um (``4_cts.log``), and after
its legalization the nearest other clock cell stood 4.36 to 5.14 um away
(``4_cts_memory_buffers.txt``). ``make memory-buffer-spacing``
(``flow/common/memory_buffer_spacing.tcl``) reads each buffer's nearest
other clock cell, centre to centre, and the typical-corner power of the
clock cells whose centres lie within 5 um, the buffer itself included,
on the final database and its SPEF:

================= ============================ ======== ======== ============================ ======== ========
Buffer            Run Q25: nearest clock cell  um       uW       Run Q26: nearest clock cell  um       uW
================= ============================ ======== ======== ============================ ======== ========
clkbuf_memory_0   clkbuf_4_8_0_clk             1.16     108.30   clkbuf_leaf_31_clk           4.36     71.96
clkbuf_memory_1   clkbuf_leaf_24_clk           1.40     40.03    clkbuf_leaf_27_clk           4.50     56.03
clkbuf_memory_2   clkbuf_leaf_50_clk           0.56     69.15    clkbuf_leaf_50_clk           4.88     52.47
clkbuf_memory_3   clkbuf_leaf_19_clk           0.65     86.33    a forwarded word's gate      4.98     26.76
clkbuf_memory_4   clkbuf_leaf_83_clk           0.28     86.27    clkbuf_leaf_57_clk           4.60     69.65
clkbuf_memory_5   clkbuf_memory_7              0.54     65.33    a configuration gate         5.14     22.72
clkbuf_memory_6   clkbuf_leaf_78_clk           1.57     67.20    a forwarded word's gate      4.70     42.32
clkbuf_memory_7   clkbuf_memory_5              0.54     65.33    clkbuf_leaf_88_clk           4.52     55.53
================= ============================ ======== ======== ============================ ======== ========

The gates are ``g_lane[1].u_lane.u_forward_word.g_slice[2].u_gate.u_icg``
(buffer 3), ``g_lane[3].u_lane.u_config_rdata.g_slice[3].u_gate.u_icg``
(buffer 5) and ``g_lane[3].u_lane.u_forward_word.g_slice[1].u_gate.u_icg``
(buffer 6). Run Q25 had buffers 5 and 7 side by side. Each buffer
itself draws 20.6 to 36.6 uW. Buffer 1 now has three clock cells within
5 um against two, the one row whose figure rose.

The drop's worst point on each rail, from sign-off's ``ir`` items and
the analysis logs (``ir/VSS.log``, ``ir/VDD.log``):

::

   Run Q25  drop/VSS fail 0.70714 % (at most 0.6), 4.95 mV at clkbuf_memory_4 (59.454, 73.98)
            drop/VDD pass 0.54757 % (at most 0.6), 3.83 mV at g_lane[3].u_lane.u_counter_ram.u_macro (81.61, 65.184)
            VSS.log: Worstcase IR drop: 4.95e-03 V, Percentage drop  : 0.71 %
   Run Q26  drop/VSS pass 0.469 % (at most 0.6), 3.28 mV at clkbuf_leaf_83_clk (59.508, 73.98)
            drop/VDD pass 0.54757 % (at most 0.6), 3.83 mV at g_lane[3].u_lane.u_counter_ram.u_macro (81.61, 65.184)
            VSS.log: Worstcase IR drop: 3.28e-03 V, Percentage drop  : 0.47 %

The worst point on VSS is now the leaf buffer that stood beside
``clkbuf_memory_4``, at the same place, with 1.67 mV less; VDD's worst
point, at a counter memory's pin, did not move. In the shift variant the
drop is 0.060% on VSS and 0.069% on VDD.

The flow's final stage read +1.7 ps of setup at SS and +8.7 ps of hold
at FF, against +4.3 and +6.4 ps in run Q25; the routed ECO added one
cell. ``make signoff-checks-partition`` on run Q26, in this session:

* The first run, with the drop's row still in ``tb/pending``, failed
  only on that row (``nothing fails under the pending row
  adm_quad:ir:drop/VSS: remove the row``); every other check passed. The
  row was removed (commit d221d88) and both runs made again:
* ``signoff run signoff/adm_quad.toml``: ``SIGNOFF PASS adm_quad: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults``, in
  22 minutes, ``record`` among them (24 of 24 items). Power 62.682 mW
  (clock 3.252, sequential 6.687, logic 0.931, memories 51.812, leakage
  1.088), setup +1.69 ps at SS, hold +8.8 ps at FF, clock slew 48.9 ps,
  utilization 53.38%, 26,918 cells placed.
* The shift variant (``-D variant=shift --only placement,power,ir,goals``):
  ``SIGNOFF PARTIAL``, 4 of 4 passed, shift power 8.4396 mW.

@@T17@@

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

On runs Q25 and T16: 5,441 select pins of the partition (5,342 scan
flops' SE and 99 clock gates' SE) held with ``scan_en`` at 0, in 24 s,
and 1,364 of the top (1,344 scan flops' SE, the eight partitions'
``scan_en`` and 12 clock multiplexer selects) held with ``test_mode`` at
0, in 19 s.

6. Open
=======

* The partition's static drop, 0.707% on VSS in run Q25 (section 3.1).
  The clock-tree stage must keep the memories' clock buffers clear of the
  tree's buffers before the hold repair; the routed ECO that moved them
  afterwards cost 0.7 ps of hold.
* The top's clock-tree stage must give a sink with no leaf of its tree
  within reach a leaf buffer of its own (``u_cfg.admit_hold`` in run T16,
  105 ps of clock slew at TT).
* The top's shift variant counts each partition at run Q23's 8.48 mW;
  the next partition's shift figure goes into
  ``signoff/calpe_adm.power-shift.toml`` with ``signoff/calpe_adm.sources.toml``.
* The stages read the SDC with both corners loaded (section 5.1).
* The mutants that survive in the gating logic (section 4.5) need better
  tests once the bench is unlocked.
* The release run, ``--release`` at both levels, the manifest of release
  1.2, its hand-off views and the integration notes on release 1.2.
  ``make release-manifest-check-1.1`` against a clone of eb52160 was not
  run in this session.
