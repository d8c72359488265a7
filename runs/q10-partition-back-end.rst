.. ===========================================================================
.. q10-partition-back-end.rst  Partition scan, clock tree and routing, run Q10
.. ===========================================================================

=============================================
Partition Back End, Run Q10
=============================================

1. Summary
==========

Run Q10 took the placed partition ``adm_quad`` of run Q9 through scan
stitching, the clock tree, global and detailed routing and fill to
``6_final.odb`` and its GDS, and then through two full sign-off runs. Every
stage after placement was timed at SS and FF together, with 5% OCV derates,
10% on the two typical-only memories, 25 ps of setup and 8 ps of hold
uncertainty, and a hold margin of 15 ps in repair. The table gives the
figures of the final flow at each stage. Slack is in ps, and the last row
is read after extraction.

================= ======== ======== ======== ======== ======== ======= ======== ======== =====
Stage             WNS SS   TNS SS   Hold SS  WNS FF   Hold FF  Cells   Util (%) Overflow DRC
================= ======== ======== ======== ======== ======== ======= ======== ======== =====
Placement (Q9)    -2.9     -2.9     +11.4    n/a      n/a      26,575  53.3     n/a      n/a
Tree, no repair   -73.9    -1,607   -54.3    +49.1    -38.7    n/a     n/a      n/a      n/a
Tree, repaired    -4.6     -40      +24.8    +66.6    +7.7     29,819  57.0     n/a      n/a
Global route      -23.4    -2,080   +19.4    +67.4    +8.0     29,819  57.0     0        n/a
Route, repaired   -10.5    -325     +19.8    +69.7    +8.6     29,982  57.2     0        n/a
Final, extracted  -2.5     -14      +19.3    +72.9    +3.5     29,982  57.2     0        0
================= ======== ======== ======== ======== ======== ======= ======== ======== =====

Placement slack was read with ideal clocks and so has no FF figures.
Utilization after fill is left at the routed figure, since the census
counts the filler area. The routed wire length is 149,044 um with 277,139 vias, against 199,735 um in global routing. Cells rose by 3,407 (13%) from placement.
Of these, 1,159 are tree buffers and dummy loads and 1,984 are hold
buffers, and setup repair made up the rest.

2. Scan segments
================

The 5,332 SDFH flops form four segments of 1,333 flops. The flops are cut
into four strips of equal count from west to east. Each segment runs south
down the west half of its strip and back north up the east half, in bands
of eight rows walked alternately west and east, so both its ends lie on
the north edge beside the scan pins. Flop-to-flop wiring is about
1,980 um per segment, against 2,150 um for single-row bands and 2,270 um
for twelve-row bands. The tie that held ``scan_out`` low was removed, and
each scan port got a dont_touch buffer at its pin. A free driver beside
the last flop of each segment drives the long wire to the pin, so repair
can size it.

The first stitch ended segment 3 on the port register ``cfg_rdata[44]``.
Its SDFHx1 then drove the port and a 70 um scan wire at 196 ps of slew::

    cfg_rdata[44]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   138.6   384.6
    scan_out_buffer_3/Y (BUFx2_ASAP7_75t_L)          56.9   461.7
                                                    -37.9   slack (VIOLATED)

No segment now ends on a flop whose output reaches a port within three
buffers or inverters. The scan definitions (``adm_quad.scandef``) are
traced from the final database through any hold buffers, and the trace
fails unless all four segments run from ``scan_in[k]`` to ``scan_out[k]``,
hold every flop once and differ by at most one flop. The traced order of
the final database equals the stitched order.

3. Clock tree
=============

The builder put the release FIFOs' 16 clock gates on its macro tree,
beside the memories. Their 304 flops then arrived at 132 ps against 320 ps
on the register tree, a setup skew of 166 ps::

    316.3 source latency rel_data_q[0]$_DFF_P_/CLK ^
   -175.0 target latency ...g_entry[3].u_gate.u_icg/CLK ^
    166.3 setup skew

The memory clock pins and the clock gates are now taken off the clock net
before the tree is built and joined to the register tree after it. The
first sign-off run showed two faults of that scheme, both at TT against
the 60 ps clock slew limit of sign-off:

* Each ICGx1 drove its 19 flops with no tree below it, at 157 ps.
* The two clock pins of a register file, hung on a leaf, took that leaf's
  flops past 60 ps (11 pins in the sign-off run, 27 in the flow's own
  estimate).

Each gate is now an ICGx4 that joins the net two buffers above its
nearest leaf, so its flops arrive at 280 ps with the latest others at
283 ps. Each memory gets a leaf buffer of its own, fed from the same net
as the leaf nearest to it. The tree uses BUFx4 to BUFx12 with the clock
wire taken from M5, and is built without non-default rules.

The functional SDC is read again after the tree with ``clock_tree_built``
set, so port budgets count from the propagated mean arrival. The SI checks
of the SDFH cells stay timed with ``scan_en`` held at 0, so hold repair in
functional mode also covers the shift paths. Sign-off read the same hold
slack in both modes.

4. Routing
==========

Global routing uses M2 to M6 for signals and M4 to M6 for the tree, at a
capacity adjustment of 0.25. It had no overflow before or after repair,
with M3 the fullest layer at 42%. The kit has no antenna rules, and
``check_antennas`` found nothing. Detailed routing on six threads took about 11 minutes and left no
violation after five passes (6,532, 582, 294, 10, then 0).

Two faults of the tools were met. ``repair_timing -hold`` stopped with
RSZ-3009 where an input's only load is its dont_touch port buffer, so the
port buffers are free during hold repair. Incremental global routing
stopped during setup repair with GRT-0228 (edge usage 65535 against a
limit of 3300), so the repaired placement is routed again from scratch.

5. Sign-off
===========

The first full run was made on the flow before the clock fixes of
section 3, and the second on the final flow. The table compares their
failing checks. Sign-off times each mode at SS, TT and FF from its own
extraction.

========================= ================================ ============================
Check                     First run                        Final run
========================= ================================ ============================
Setup, func, SS           -11.5 ps, 44 endpoints           -6.9 ps, 31 endpoints
Output setup, func, SS    -1.6 ps (``srv_mask[1]``)        pass
Worst hold                +3.1 ps (FF)                     +5.5 ps (FF)
Clock slew, TT            156.6 ps, 315 of 5,332 pins      pass
IR drop                   1.17% (VSS)                      1.17% (VSS)
Record                    error                            error
Verdict                   FAIL, 24 checks passed           FAIL, 25 checks passed
========================= ================================ ============================

Every other check passed in the final run, DRC, LVS, routing,
equivalence, gate simulation and mutants among them. Sign-off read
149,045 um of wire, 57.2% utilization, 69.1 mW, 206 ps of mean clock
latency and 36 ps of skew at the port registers.

Every setup miss starts at ``cfg_valid``. It is the load enable of about
55 capture registers and reaches them through three buffers (88 ps), while
those registers are clocked 32 ps before the mean arrival that its 600 ps
input budget counts from::

    0.8210 ^ input external delay
    0.9127 ^ place8027/Y (BUFx6f_ASAP7_75t_SL)
    0.9519 v cfg_wdata_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -0.0069   slack (VIOLATED)

The fix lies in the RTL or the budget: a registered ``cfg_valid`` ahead
of the enables, or half the period for the ``cfg_`` inputs as the
broadcast already has. The IR drop peaks at the counter macros' supply
pins (7.93 mV on VDD, 8.17 mV on VSS), and the cells beside them read up to
3.8 mV. The loss therefore lies in the macro grid between the M6 straps
and the macros' M4 bars, which this run did not change. The record check
needs a row in runs/signoff.csv, which is written with ``--record`` once
a run is to be kept. Each miss stands in signoff/pending.

6. Not checked
==============

The partition's LEF abstract and Liberty views were written from
``6_final.odb`` in one session a corner, but that script estimates
parasitics from placement rather than reading the extracted SPEF, so their
arcs are estimates. No scan shift simulation was run on the stitched
netlist. The memories have no GDS and stand as empty cells in
``6_final.gds``. The clock gates' own clock inputs read about 72 ps of
slew at TT, which sign-off does not judge.
