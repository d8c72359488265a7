.. ===========================================================================
.. t12-top-closure.rst  Top closure run T12
.. ===========================================================================

==================================
Closure, Run T12
==================================

1. Summary
==========

The machine that held the build folder of runs Q15 and T11 was replaced,
so both levels were built again from the committed files. The partition,
whose scripts had not changed, was rebuilt as run Q15 and came out equal to
it. Run T12 rebuilt the top from synthesis for the two misses that flat
timing had found on run T11: the partitions' input pins, which the
partition's timing view left without a slew limit, and the hold of the
release inputs, which the view read better than flat timing. A third
cause, a clone of a clock trunk buffer that the tree builder leaves
unbuffered, was found on the way.

The table gives the flow's own figures on the final database (after the
second threshold-voltage ECO for run T12), setup at SS and hold at both
corners with 5% OCV, and the flat timing of both netlists.

=============================== ============== ==============
Figure                          T11            T12
=============================== ============== ==============
Commit                          2e80ead        c1b8fbf
Routed cells (top)              11,831         12,151
Setup WNS, extracted, SS        +1.6 ps        +6.1 ps
Hold, extracted, SS             +43.5 ps       +29.6 ps
Hold, extracted, FF             +10.4 ps       +10.1 ps
Router violations               0              0
Flat: pins over the slew limit  135 (SS)       0
Flat: func hold, FF             -1.4 ps        +10.8 ps
Flat: func setup, SS            +1.6 ps        +2.4 ps
=============================== ============== ==============

2. Partition, rebuilt
=====================

``make DESIGN=adm_quad backend`` on commit 32022d2 (the scripts of commit
a8a3066) took 41.5 minutes and gave the figures of run Q15 to the last
digit: 30,172 cells, extracted setup +2.3 ps (SS), hold +16.3 ps (SS) and
+5.6 ps (FF), one hold pad in the routed ECO. Its sign-off run gives
SIGNOFF PASS with 29 checks passed, record included, and its shift variant
passes power and static drop (9.0 mW; 0.065% on VDD and 0.057% on VSS against 0.6%).

3. Timing views: the derate
===========================

OpenSTA's ``write_timing_model`` moves the session's derates aside while
it times the block (in OpenSTA's source, ``saveSdc`` of its model maker moves the port delays,
the port loads and the derating factors out, and puts them back after).
An input's setup and hold constraint is the clock latency behind the pin
less the data delay, plus the register's own check, both without the 5%
of on-chip variation. Flat timing derates both: the capture clock late and
the data early in hold, and the other way round in setup. The view
therefore read the inputs' hold better than flat timing by 5% of the sum
of the two, which on the release inputs at FF was most of the 13.5 ps by
which run T11's view and flat timing disagreed on ``rel7_data[5]``.

The view sessions now measure, for each input pin, the worst setup and
hold slack from the pin with the derates and without them, from an input
delay of 0 on the clock as the model times it, and add the difference to
the pin's constraints (``flow/common/view_margins.tcl`` writes a table
beside each view, ``scripts/view_margins.py`` patches the view and fails on
a pin it cannot match; ``scripts/test_view_margins.py`` plants five bad
inputs). On the routed partition of run Q15::

    slow:    derate up to 22.9 ps setup and 18.7 ps hold
    typical: derate up to 17.8 ps setup and 13.7 ps hold
    fast:    derate up to 15.3 ps setup and 11.3 ps hold
    rel_data[5], fast: setup +9.11 ps, hold +9.44 ps

The top's own timing model for the chip gets the same treatment in
``make handoff``.

4. Timing views: slew limits on the pins
========================================

The same session gives each input pin a ``max_transition``: the cells'
limit of 320 ps less what the partition's own wire from the pin adds at
its first cells, measured from the view's driving cell. On the routed
partition that wire adds less than 0.05 ps on every pin, since each pin's
first cell stands beside it, so every pin carries 320 ps. The top's
placement repair now sees the partition pins' limit, and flat timing on the
routed top finds no pin over its limit (section 9).

The routed ECO (``flow/common/route_eco.tcl``) judges the partitions'
pins at their own limit, and the top's cells at 90% of theirs, as before.
On run T12 the step sized up 4 drivers and left no pin over its limit::

    slew: 4 drivers sized up, 0 pins still over their limit (cells at 288 ps)

5. Clock: the tree builder's clone
==================================

The first try of run T12 showed at global route a slew of 385.6 ps on
``clone_1_clktrunk_3_3/A``, a clock pin. The tree builder, before it builds
a tree from a root net, clones the net's driver for each cluster of sinks
that lies farther from the rest than its longest wire, places the clone
among them and connects the clone's input to the driver's own input net
(``cloneClockGaters`` in TritonCTS). It did so for the retiming flop of
``scan_en``, which stands at x 399 um for the ``scan_en`` tree while the
other 255 sinks of group 3 stand east of x 520 um: the clone of
``clktrunk_3_3`` stood beside the flop with its input on
``clktrunk_3_2_net``, 257 um from ``clktrunk_3_2``, unbuffered. The same
clone may be why the flop came out 32 to 46 ps early in runs T10 and T11;
their databases were lost with the machine, so that was not checked.

A second try held the trunks' last buffers FIRM while the tree was built,
since the tree builder never clones a fixed driver. The flop then joined
the tree of group 3 at 637.6 ps against the tree's mean of 561.5 ps (SS),
80 ps late, which the group padding cannot take back, and the run was
stopped at the tree. The third try, which stands, lets the clone be and
gives its input wire repeaters every ``CTS_TRUNK_STEP`` (80 um), as the
trunks have (``flow/calpe_adm/cts.tcl``)::

    tree builder clone clone_1_clktrunk_3_3 of clktrunk_3_3: 263.3 um from its feed, 3 repeaters
    3            top           256     552.1     561.5     582.2  u_spine_east.cfg_rdata\[45\]$_DFF_P_ scan_en_retime$_DFF_P_

The clone and its repeaters are held with the rest of the tree.

6. Clock: a tie cell left behind
================================

The same try showed 343.6 ps on ``u_test_clock.u_shift_out_mux.u_mux/A1``,
the shift clock output's mux. The tree stage moves each clock mux with its
select inverters and its divider chain to its place beside the tree, and
left behind the ``TIELOx1`` on the mux's A1, which then drove it over
280 um. The mux cluster now takes the tie cells that drive its inputs alone
(``mux_cluster`` in ``flow/calpe_adm/cts.tcl``), and global route of the
standing try reports no slew, capacitance or fanout violation.

7. Routed ECO: the port budgets' reference
==========================================

The first sign-off run on the routed top failed hold on
``desc_data[46]`` into ``u_charge.desc_q[46]``: -7.3 ps at SS, -13.7 ps at
FF on 8 endpoints, where the routed ECO's own extraction had read +9.2 ps
at FF. A port budget counts from the register nearest the mean clock
arrival (``at_mean_arrival``), which the SDC picks when it is read. The
routed ECO read it at its start, before its parasitics and before its
clock-group padding, which delays whole groups by 16 to 85 ps (SS), and so
kept the reference ``scan_en_retime``. Sign-off, reading the finished
tree, took ``u_pool.delta_q[4]``, clocked 428.4 ps after the edge at FF
against the capture flop's 486.6 ps.

The routed ECO now reads the SDC again once its clock adjustment is done.
OpenSTA can neither replace nor unset a port delay that has a reference
pin, so the delays of both readings stand and the repair meets the worse
of the two::

    port budget reference after the clock adjustment: core_clk,scan_en_retime$_DFF_P_/CLK
    port budget reference after the clock adjustment: core_clk,u_charge.pipe_valid[1]$_DFF_P_/CLK
    [INFO RSZ-0046] Found 59 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 74 hold buffers.

The SDC sets variables of its own at the global level, and its ``cells``
overwrote the session's table of routed cells on the first try, which
then counted all 15,042 cells as new and stopped. The table has its own
name now.

8. Threshold-voltage ECO after the routed ECO
=============================================

The routed ECO's hold buffers, hold pads and clock-group padding cost the
worst setup path 7.9 ps once extracted: the threshold-voltage ECO had left
+6.3 ps at SS, and the routed ECO's extraction read -1.6 ps, on
``u_pool.delta_q``. The top's threshold-voltage ECO
(``flow/calpe_adm/eco.tcl``) now runs once more on the routed ECO's
database, as stage ``5_5_vt_eco``, with its own extraction, and the final
stage starts from it (``FINISH_DB``)::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.560 | ... | u_pool.delta_q\[7\]$_DFF_P_/D
    final |    0 |       2 |        0 |      0 |     0 |    +0.0% |    6.097 | ... | u_pool.delta_q\[4\]$_DFF_P_/D
    ECO: 2 cells to swap to another threshold voltage

9. Sign-off and own checks
==========================

The top's first full ``signoff run signoff/calpe_adm.toml --record`` on
the routed database gave SIGNOFF FAIL with 29 checks passed. Its one
failing item was in the record check: ``signoff/pending`` still held run
T11's row ``calpe_adm:record``, which the run read at its start, and
"nothing fails under the pending row calpe_adm:record: remove the row".
The row is removed, and the same run again on the same database, with
``--record``, gives SIGNOFF PASS with 29 checks passed (frozen, antenna,
rebuilt and faults do not apply, and record does not judge a run that
records); it wrote the same figures to ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 3628 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS calpe_adm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record The run before it, on the
database of the first routed ECO, had failed slack (section 7) and
crossings: the chain's hop from ``u_ahb.req_addr[2]`` into
``u_quad0.scan_in[1]`` fell to the payload's entry, which stood before the
scan path's entry in ``signoff/calpe_adm.toml``; the scan path's entry now
stands first.

=============================== ==============================================
Check                           T12, full runs
=============================== ==============================================
slack                           pass; func setup +6.1 ps (SS), hold +25.0 ps
                                (SS), +17.1 ps (TT), +6.5 ps (FF); shift
                                setup +413.3 ps, hold +10.9 ps (FF)
drc                             pass, 255 of 1,275 windows
electrical                      pass; worst slew 300.8 ps at SS on
                                ``u_quad7/cfg_queue[0]`` (limit 320 ps)
clocks                          pass; worst clock pin 43.7 ps at TT, port
                                skew at most 21.7 ps (``core_clk``)
crossings, equiv, rtl, lvs      pass
ir, functional                  1.45% VDD, 1.60% VSS (limit 1.8%)
ir, shift variant               0.19% VDD, 0.37% VSS, 73.7 mW
power                           561.0 mW (TT, workload)
levels                          pass (partition SIGNOFF PASS)
record                          first run: fail on the stale pending row
                                alone; second run: SIGNOFF PASS
=============================== ==============================================

The project's own checks on runs Q15 and T12:

=============================== ==============================================
Check                           Result
=============================== ==============================================
Flat timing                     pass; func setup +2.4 ps, hold +35.2 ps (SS),
                                +10.8 ps (FF); shift setup +413.3 ps, hold
                                +35.2 ps (SS), +10.9 ps (FF); no pin over its
                                slew limit
Shift groups                    pass; SS 1,535.0 to 1,673.5 ps, FF 1,556.2 to
                                1,650.0 ps; shares 25.0, 24.8, 25.7, 24.5%
Routed floorplan                pass; 53.79% utilization, channels 10.368 um
SLVT share                      pass; 10.2%, 3.3%, 9.9% of the whole design
Four-state check                pass
Scan shift simulation           pass, 16 of 16 chains at the top, and the
                                partition's
Timing model against flat       see section 8.3 of the integration notes
=============================== ==============================================

The partition's database was built with ``flow/common/route_eco.tcl`` of
commit 70384d8. The later changes to that script (the SDC read again after
a level's clock adjustment, and the renamed cell table) do nothing without
``ECO_CLOCK_TCL``, which the partition does not set, so the partition was
not built again; ``make`` would build its routed ECO again, from the
script's new content. The hand-off views were therefore made with
``make DESIGN=calpe_adm handoff``, which reads the partition's databases as
they are.
