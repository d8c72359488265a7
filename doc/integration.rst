.. ===========================================================================
.. integration.rst  Calpe-ADM views and notes for chip integration
.. ===========================================================================

==================================
Calpe-ADM Integration Notes
==================================

1. Design
=========

Calpe-ADM is the multicast admission and accounting unit of a 32-port
shared-buffer switch, built in ASAP7 for 1.25 GHz at the SS corner (0.63 V,
100 C). It sits between the packet buffer to the north and the egress queue
managers to the south. The top level ``calpe_adm`` holds the descriptor
path, the charge and shared-pool logic, the AHB-Lite slave and the test
clocking in a strip along the north edge. Eight copies of the hardened
partition ``adm_quad`` (``u_quad0`` to ``u_quad7``) stand in one row below
it, each serving four ports with eight SRAM macros.

The views described here are those of release 1.1: run Q16 of the
partition, the ECO of the release-ready bound on the partition of run Q15,
and the top of run T12, unchanged and signed off again on the new
partition as run T13 (section 8.4). Both levels are signed off (SIGNOFF
PASS), and flat timing across both levels passes in both modes at SS and
FF. The main line of the repository now builds the implementation of
release 1.2, with a smaller partition and a lower partition power (record
of release 1.2); these notes are brought to it when that release is made,
and until then ``make DESIGN=calpe_adm handoff`` on the main line builds
views that differ from the figures below. Section 9 lists the
limits that the chip team must know. The main figures are given below.

============================= ================================================== ========
Item                          Value                                              Run
============================= ================================================== ========
Die                           842.832 x 140.4 um (6:1)                           T13
Partition outline             88.56 x 113.13 um                                  Q16
Channels between partitions   10.368 um                                          T13
Standard cells, routed        30,177 per partition, 12,151 in the top            Q16, T13
Macros                        32 ``fakeregfile_32x46`` and 32 ``fakeram_32x46``  Q16
Routing layers                M1 to M6 in a partition, M1 to M7 at the top,
                              M8 and M9 for power
Power, functional peak        561.0 mW (TT, workload run)                        T13
Power, shift                  73.7 mW (TT, shift run)                            T13
============================= ================================================== ========

2. Ports
========

2.1 Pins
--------

All signal pins are 0.024 um wide and 0.48 um deep, on M5 on the north and
south edges and on M4 on the west edge. The table gives each interface
with its place, counted from the die's lower left corner, the clock of the
registers behind it and its budget. Release link Q is placed beneath
``u_quadQ``, so its pins lie 98.928 um further east for each Q.

.. list-table::
   :header-rows: 1
   :widths: 16 30 20 6 12 16

   * - Interface
     - Ports
     - Place (um)
     - Layer
     - Clock
     - Budget in / out
   * - Descriptor
     - ``desc_valid``, ``desc_data[63:0]``, ``desc_ready``
     - north, x 408.7 to 421.2
     - M5
     - ``core_clk``
     - 320 ps / 320 ps
   * - Decision
     - ``dec_valid``, ``dec_data[47:0]``
     - north, x 421.6 to 430.8
     - M5
     - ``core_clk``
     - / 360 ps
   * - Core clock and reset
     - ``core_clk`` (x 421.40), ``core_rst_n`` (x 408.54)
     - north
     - M5
     - 
     - reset 800 ps
   * - Release, quad Q
     - ``relQ_valid``, ``relQ_data[19:0]``, ``relQ_ready``
     - south, x 71.4 to 75.5 for Q = 0
     - M5
     - ``core_clk``
     - 280 ps / 280 ps
   * - AHB-Lite
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``
     - west, y 103.5 to 138.4
     - M4
     - ``fabric_clk``
     - 1.25 ns / 1.25 ns, reset 800 ps
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``shift_clk_out``
     - west, y 90.0 to 103.1
     - M4
     - group clocks
     - 1.6 ns / 1.6 ns in shift mode (section 5.4)

An input budget is the time after the clock edge at the registers behind
the port by which the chip must present the input at the pin. An output
budget is the time that the chip needs after the pin before the edge that
captures the output. Minimum delays are 0 on every port, so an input need
not be held after the clock edge at the registers, and an output keeps its
value up to that edge. Budgets count from
the mean clock arrival at the block's registers (section 3.2), with a
``BUFx2_ASAP7_75t_R`` driver and 5 fF of load on every port. The resets are
bounded at 800 ps from the pin to their synchronizers, with no clock
relation.

2.2 Meaning
-----------

The words on these ports and the AHB-Lite address map are specified in the
Calpe-ADM Interface Specification, sections 2 to 8. The decision for a
descriptor accepted at edge A leaves at edge A + 8, and ``desc_ready`` is
low only during reset, the sweep after it, and one cycle for each
configuration access that has waited 32 cycles.

3. Clocks
=========

3.1 Clocks and uncertainties
----------------------------

The block has two clock inputs and makes its own shift clocks. The clocks
and their uncertainties are listed below.

================== ============================== ========= ======= ======= ============
Clock              Source                         Period    Setup   Hold    Mode
================== ============================== ========= ======= ======= ============
``core_clk``       port ``core_clk``              800 ps    25 ps   8 ps    func, shift
``fabric_clk``     port ``fabric_clk``            2.5 ns    60 ps   8 ps    func
``shift_clk0..3``  ``core_clk`` divided by 8,     6.4 ns    25 ps   8 ps    shift
                   group g lagging by g x 1.6 ns
``shift_clk_out``  port, group 0 clock            6.4 ns                    shift
================== ============================== ========= ======= ======= ============

``core_clk`` and ``fabric_clk`` are asynchronous. The configuration
handshake between them passes two-flop synchronizers, and its payload is
bounded at 800 ps each way. Timing uses 5% OCV derates on cells and nets,
and 10% on the memories, which have a typical view only.

3.2 Insertion delay
-------------------

The mean arrival of each clock at the top's port registers, from its edge
at the source, is given below for runs T12 and T13 as sign-off's port-skew check
reports it, with the partitions as their models (section 8.3). The port
budgets of section 2.1 count from these arrivals.

=================== ============ ============
Clock               SS           FF
=================== ============ ============
``core_clk``        736.2 ps     456.8 ps
``fabric_clk``      478.8 ps     275.7 ps
``shift_clk0``      838.9 ps     497.1 ps
``shift_clk1``      819.9 ps     497.4 ps
``shift_clk2``      813.2 ps     500.1 ps
``shift_clk3``      817.5 ps     489.6 ps
=================== ============ ============

4. Resets
=========

Both resets are active low, assert asynchronously and release through
synchronizers. ``core_rst_n`` must stay low for at least four cycles of
``core_clk``. The table gives what each reset does when asserted alone and
when each port accepts again.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Effect
     - Ports after the reset
   * - ``core_rst_n``
     - Clears the admission pipeline, the release FIFOs, ``SHARED_USED`` and
       the top registers, then a sweep of 32 cycles writes zero to every
       counter word. Profiles keep their contents. ``ADM_EN`` is 0 after
       the reset, so no copy is admitted until software sets it.
     - ``desc_ready`` falls without a clock edge and every ``relQ_ready``
       is low from the assertion, and ``dec_valid`` stays low.
       ``desc_ready`` rises 36 cycles after the release of the core reset
       synchronizer, which follows ``core_rst_n`` by two or three cycles.
       Each ``relQ_ready`` rises once the sweep has ended, no earlier than
       32 cycles after ``core_rst_n`` rises. Until then an AHB access to
       core state gets ERROR, and ``STATUS`` reads with ``SWEEP`` at 1.
   * - ``fabric_rst_n``
     - Resets the AHB slave and its holding registers. Admission runs on.
       An access in the crossing is performed whole or not at all.
     - The AHB slave takes an address phase in the first fabric cycles
       after the release and stretches its data phase with
       ``ahb_hreadyout`` low until its internal reset ends. ``ahb_hready``
       must be high while the reset is asserted and no data phase of the
       slave is in progress.

Releases of copies admitted before a core reset find zero depths. They are
clamped at zero and set ``STATUS.UNDERFLOW``. A configuration access in the
crossing when ``core_rst_n`` falls is performed after the sweep.

5. Test
=======

5.1 Test mode and shift groups
------------------------------

``test_mode`` and ``scan_en`` are 0 in functional operation. With
``test_mode`` at 1 the flops run on four shift clocks, each ``core_clk``
divided by 8 (156.25 MHz), whose rising edges lag group 0 by g x 1.6 ns to
spread the shift current. Each group holds two partitions and the top flops
above them. The fabric flops shift with group 0 through their own clock
mux. The groups of run T12 are given below.

====== ======================== ============= ============ ============
Group  Partitions               Rising edge   Scan flops   Share
====== ======================== ============= ============ ============
0      ``u_quad0``, ``u_quad1`` 0             10,991       25.0%
1      ``u_quad2``, ``u_quad3`` 1.6 ns        10,902       24.8%
2      ``u_quad4``, ``u_quad5`` 3.2 ns        11,324       25.7%
3      ``u_quad6``, ``u_quad7`` 4.8 ns        10,775       24.5%
====== ======================== ============= ============ ============

``scan_en`` is retimed by one unscanned flop on the group 3 clock, so a
change at the pin takes effect from the next group 0 edge after the group 3
edge that samples it. ``test_mode`` at 0 holds the retimed enable low.

5.2 Scan chains
---------------

The block has 16 chains from ``scan_in[c]`` to ``scan_out[c]``. Chain
c = 4g + j starts with top flops of group g, passes segment j of one
partition of group g and segment j of one partition of the paired group,
and ends with top flops of the paired group. A chain that moves to the next
later group passes a negative-level lockup latch (``DLLx1_ASAP7_75t_R``).
The chains of run T8 are listed below, and runs T11 and T12 have the same
longest chain of 2,763 bits. The order of every chain is in the
scan definitions file of each level (section 8).

========= ================= ================= ============ ================
Chains    First segment     Second segment    Groups       Length (bits)
========= ================= ================= ============ ================
0 to 3    ``u_quad0``       ``u_quad2``       0, then 1    2,736 to 2,737,
                                                           one latch
4 to 7    ``u_quad3``       ``u_quad1``       1, then 0    2,736 to 2,737
8 to 11   ``u_quad4``       ``u_quad6``       2, then 3    2,762 to 2,763,
                                                           one latch
12 to 15  ``u_quad7``       ``u_quad5``       3, then 2    2,761 to 2,763
========= ================= ================= ============ ================

A full load therefore takes 2,763 shift cycles, or 17.7 us.

5.3 Shift clock output
----------------------

``shift_clk_out`` carries the group 0 shift clock to the tester while
``test_mode`` is 1, from at most two shift periods after ``test_mode``
rises. It is held low while ``test_mode`` is 0. In the release run its
rising edge leaves the pin 804.0 to 909.7 ps (SS) and 512.0 to 578.0 ps
(FF) after the ``core_clk`` edge at the pin, early and late with OCV. The
group 0 port registers see the same edge at 838.9 ps (SS) and 497.1 ps
(FF) on average (section 3.2).

5.4 Tester timing
-----------------

Every scan port is timed against the shift clock of the registers behind
it, with 1.6 ns (a quarter of the shift period) each way. Group g's edge
comes g x 1.6 ns after the rising edge of ``shift_clk_out``, so the tester
drives and strobes the scan ports in the windows below, counted from a
rising edge of ``shift_clk_out``.

=================== ========= =========================================
Ports               Clock     Window from a ``shift_clk_out`` rising edge
=================== ========= =========================================
``scan_in[3:0]``    group 0   may change from 0 to 1.6 ns
``scan_in[7:4]``    group 1   may change from 1.6 to 3.2 ns
``scan_in[11:8]``   group 2   may change from 3.2 to 4.8 ns
``scan_in[15:12]``  group 3   may change from 4.8 to 6.4 ns
``scan_en``         group 3   may change from 4.8 to 6.4 ns
``scan_out[3:0]``   group 1   valid from 0 to 1.6 ns
``scan_out[7:4]``   group 0   valid from 4.8 to 6.4 ns
``scan_out[11:8]``  group 3   valid from 3.2 to 4.8 ns
``scan_out[15:12]`` group 2   valid from 1.6 to 3.2 ns
=================== ========= =========================================

An input must be stable outside its window, and an output is valid for the
1.6 ns before the edge of its group. The windows hold to within the spread
of the group edges at the registers, which runs Q16 and T13 keep between
1,535.1 and 1,673.5 ps apart at SS and between 1,556.2 and 1,650.0 ps at FF for
every pair of consecutive groups.

6. Power grid
=============

6.1 Pins and bumps
------------------

The block is supplied only through its M9 pins. VDD and VSS alternate in
vertical M9 straps of 2.0 um at a pitch of 3 um (6 um between straps of one
net) over the full height of the die. M8 carries the same mesh
horizontally. Pairs of M7 straps of 0.544 um, one of each net, stand every
2.748 um, 1/36 of the partition pitch, so that one pair straddles the
middle of every partition, and join the partitions' M6 pins through arrays
of 28 cuts. The partitions' own grids run on M1, M2, M5 and M6.

Each rail's bumps lie on a 50 um grid, and the VSS grid is offset from the
VDD grid by 25 um in x and y. The pad is taken as 16 um square until the
package drawing gives it, so each pad covers two or three M9 straps of its
own net.
The bump centres are listed below.

====== ====== ====================================== =================
Rail   Bumps  x (um)                                 y (um)
====== ====== ====================================== =================
VDD    34     8.916 + 50 i, i = 0 to 16              32.7 and 82.7
VSS    34     33.916 + 50 i, i = 0 to 16             57.7 and 107.7
====== ====== ====================================== =================

Sign-off feeds each bump at points 2 um apart on every M9 strap of its net
under the pad.

6.2 Current and drop
--------------------

The static drop limit is 3% per rail at 1.25 times peak power, which is
2.4% at the measured workload power. The drops of the two levels add, so the
limit is shared between them. The table gives the current per bump, taken
as the power of run T13 over 0.63 V and shared evenly by the 34 bumps of a
rail, and the drop measured by sign-off.

=================== ================ ================ ==========================
Figure              Functional       Shift            Run
=================== ================ ================ ==========================
Power               561.0 mW         73.7 mW          T13
Current per bump    26.2 mA          3.4 mA           T13
At 1.25 times       32.7 mA          4.3 mA           T13
Top share           1.8%             1.8%             specification
Top drop            1.45% VDD,       0.19% VDD,       T13
                    1.60% VSS        0.37% VSS
Partition share     0.6%             0.6%             specification
Partition drop      0.51% VDD,       0.065% VDD,      Q16
                    0.45% VSS        0.057% VSS
=================== ================ ================ ==========================

The worst functional drop lies over ``u_quad2`` on VDD and ``u_quad6`` on
VSS.

6.3 Estimates
-------------

The top's power takes each partition at the 69.18 mW of the partition's
own sign-off run, which counts 1.6 mW for each counter macro and 1.0 mW for
each profile macro, and in shift mode at the 9.0 mW of the partition's own
shift run (0.1 mW for each macro). Every figure that rests on the memories'
abstract views is an estimate.

7. Partition abstract
=====================

The partition is delivered as an abstract, a timing model at three corners,
its netlist and its GDS. Its abstract is described below.

==================== ========================================================
Item                 Value
==================== ========================================================
Size                 88.56 x 113.13 um, class BLOCK
Signal pins          199 on the north edge, 22 on the south edge, all M5,
                     0.024 x 0.48 um
Supply pins          VDD and VSS, 21 horizontal M6 straps each, 0.288 um
                     wide at a 5.4 um pitch, from x 1.08 to 87.48 um
Obstructions         M1 to M6 and the threshold-voltage layers over x 1.08
                     to 87.48 um, full height
==================== ========================================================

The top places the eight copies in orientation R0 at y = 2.97 um and
x = 30.672 + 98.928 k um for ``u_quadk``. Top signals reach the north pins
from the strip and the south pins from the die edge, and cross a partition
only on M7, which is vertical. The top's M7 straps join the partition's M6
supply pins. The top's own flow and sign-off time the partition with its
timing model, the slow view for setup and the fast view for hold. The
partition's clock pin ``clk`` is on its group's register tree, and the
model's arcs count from that pin.

8. Views
========

8.1 Files
---------

``make handoff`` builds every view from the final databases of both levels
into ``build/handoff`` (``HANDOFF_DIR``). The databases are read from
``build/adm_quad_eco`` and ``build/calpe_adm_eco`` (``HANDOFF_QUAD``,
``HANDOFF_TOP``), which ``make eco`` makes from release 1.0's databases,
and the constraints from ``constraints`` (``HANDOFF_SDC``). Release 1.0's
views take ``HANDOFF_QUAD=build/adm_quad``, ``HANDOFF_TOP=build/calpe_adm``
and ``HANDOFF_FLAT=build/own_checks/flat``. Each level has a folder of its own.
The views and the commands that make them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - File
     - Corner
     - Made by
   * - ``adm_quad.gds``
     - all
     - copy of the partition's stream, checked (section 8.2)
   * - ``calpe_adm.gds``
     - all
     - top stream with ``adm_quad.gds`` merged in by KLayout, checked
   * - ``adm_quad.v``, ``calpe_adm.v``
     - all
     - final netlist of each level (``write_verilog`` after fill)
   * - ``adm_quad.scandef``, ``calpe_adm.scandef``
     - all
     - scan definitions from each routed database
   * - ``adm_quad.lef``
     - all
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow session
   * - ``calpe_adm.lef``
     - all
     - the same for the top, blocking M1 to M9 over the die
   * - ``adm_quad_slow.lib``, ``_typical``, ``_fast``
     - SS, TT, FF
     - ``write_timing_model``, one session a corner, from the routed
       database, its SPEF and the functional SDC
   * - ``calpe_adm_slow.lib``, ``_typical``, ``_fast``
     - SS, TT, FF
     - the same for the top, with the partition's model of that corner
   * - ``*_slow.spef``, ``_typical``, ``_fast``
     - SS, TT, FF
     - the flow's extraction after fill (``extract_parasitics``)
   * - ``sdc/*.sdc``
     - all
     - copies of the constraints of each level, ``func`` and ``shift``
       with the files that they source

The timing models are written with no driving cell on the clock ports,
because ``write_timing_model`` would count it into every arc.
``write_timing_model`` also sets the derates aside while it times the
block, so its setup and hold constraints on an input hold the clock latency
and data delay behind the pin without the 5% on-chip variation. The view
session therefore measures each input's worst setup and hold slack from the
pin with and without the derates and adds the difference to the pin's
constraints (``flow/common/view_margins.tcl``, ``scripts/view_margins.py``).
On the partition of run Q15 that adds up to 22.9 ps of setup and 18.7 ps of
hold at SS, 17.8 and 13.7 ps at TT, and 15.3 and 11.3 ps at FF. The same
session gives each input pin a ``max_transition``: the cells' limit of
320 ps less what the block's own wire from the pin adds at its first cells,
which is under 0.05 ps on every pin of the routed partition, so every pin
carries 320 ps. The margins of each corner are written beside its view as
``*_margins.tsv``. They describe
functional mode only (``scan_en`` and ``test_mode`` at 0). ``scan_en``,
``test_mode`` and ``shift_clk_out`` therefore have no arcs, and the scan
inputs have hold arcs only, since their setup is false in that mode. At the
top, ``core_rst_n`` and ``fabric_rst_n`` carry a setup arc that stands for
their 800 ps bound. Both models also list ``VDD`` and ``VSS`` as input pins
without arcs.

The kit has one set of extraction rules, so the three SPEF files of a level
are one file under three names. The top's SPEF covers the top's nets only.
A flat analysis reads each partition's SPEF once for every copy.

The SDC files source ``sdc.tcl`` of the sign-off installation
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which takes the register
nearest the mean clock arrival as the reference of each port budget. That
file is not part of the views.

8.2 GDS check
-------------

The kit has no layout for ``fakeram_32x46`` and ``fakeregfile_32x46``, so
both stay empty cells in every GDS. Each GDS is checked before it is
delivered: every master of its level's DEF must be in it, every cell below
the top must have layout except exactly these two memories, every cell that
the kit's GDS also holds must equal the kit's copy, and the merged top must
hold the partition's layout unchanged, eight times. With the partition cell
emptied in a copy of the merged top, the check reports the partition cell
as empty and different from the partition's GDS, and fails.

The top's own stream (checked on run T8, and built the same way since)
holds every shape of the 153 kit cells that both levels use exactly twice, because the flow streams it with the
partition's GDS added to the kit's. The merge replaces those cells and the
partition with the partition's copies, and the merged top passes the check,
while the top's own stream fails it on those 153 cells.

8.3 Timing model against flat timing
------------------------------------

The top was timed on the partition's models of run Q16 in the four
sessions of the flat timing (``make DESIGN=calpe_adm handoff-timing``) and
compared with the flat timing of both netlists with their SPEF (runs Q16
and T13). The totals are given below. The model's totals equal those of
release 1.0, and the flat ones moved by at most 0.4 ps.

============ ====== ========== ============ ===== ========= ========= =====
Session      Timing Setup WNS  Setup TNS    Ends  Hold WNS  Hold TNS  Ends
============ ====== ========== ============ ===== ========= ========= =====
func, SS     flat   2.4        0            0     35.0      0         0
func, SS     model  6.1        0            0     24.2      0         0
func, FF     flat   239.8      0            0     10.5      0         0
func, FF     model  245.5      0            0     6.4       0         0
shift, SS    flat   413.3      0            0     35.0      0         0
shift, SS    model  413.3      0            0     43.6      0         0
shift, FF    flat   612.4      0            0     10.9      0         0
shift, FF    model  612.4      0            0     10.9      0         0
============ ====== ========== ============ ===== ========= ========= =====

Slack is in ps, and Ends counts the failing endpoints. The worst setup path
of the flat session at SS lies inside the partitions, which the model does
not time; the partition's own sign-off covers it. Paths into a partition
are checked at its pins by the model. Since the views carry the
partition's derates in their input constraints (section 8.1), the model
reads hold on the release inputs 2.3 to 3.4 ps worse than flat timing at
FF (``rel7_data[5]`` into ``u_quad7``: 9.0 ps against 11.3 ps), where the
views of run Q12 had read it up to 14 ps better. Setup into a partition
still reads up to 20.7 ps better in the model at FF (``rel0_data[4]``,
282.4 ps against 261.8 ps), far from the limit. Paths from the top's
ports move by 5.3 ps, because the mean clock arrival that their budgets
count from takes in only the top's registers when the partitions are
models.

In shift mode the model has no arcs through ``scan_en``, so the retimed
enable's paths inside the partitions are seen only flat, where they pass.
The chip should still time the boundary flat, with both netlists and their
SPEF, and treat the models as estimates for paths into a partition.

8.4 Changes in release 1.1
--------------------------

Release 1.1 changes the partition's release-ready bound by an ECO on
its routed database (Interface Specification, section 5.2). Nothing
changes at the partition's pins: its abstract and its scan definitions are
equal, byte for byte, to those of release 1.0, and so are the top's
netlist, layout and scan definitions. The partition's GDS and netlist
differ in ten new cells, five removed ones and the wires of 37 nets, all in
the lane logic near the south edge.

In the partition's timing model every arc but one moves by less than
0.3 ps, and every pin capacitance by less than 0.001 fF. The exception is
the setup of ``rst`` against ``clk``, since the reset now reaches the
``rel_ready`` register through a new gate. The table gives it by corner.

=========== ========================= =========================
Corner      Release 1.0 (ps)          Release 1.1 (ps)
=========== ========================= =========================
SS          60.3 rise, 135.8 fall     145.3 rise, 149.7 fall
TT          30.6 rise, 89.9 fall      81.6 rise, 87.4 fall
FF          16.2 rise, 68.0 fall      49.2 rise, 51.9 fall
=========== ========================= =========================

On the top, the reset's worst path into a partition (``u_quad5/rst``)
keeps +87.0 ps of setup at SS on the new model (section 8.3).

9. Limits and open items
========================

Both levels are signed off, the partition on runs Q15 and Q16 (release
1.1's ECO) and the top on runs T12 and T13, and the project's own checks
pass on them. The limits below stand.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - State in runs Q16 and T13
   * - Memories
     - No layout in the kit, and a typical timing view only, derated by
       10%. Timing and power that rest on them are estimates.
   * - Timing models
     - Functional mode only, with the block's derates added to their input
       constraints by the view session (section 8.1). Estimates for paths
       into a partition (section 8.3).
   * - Port budgets
     - Each port's budget counts from the register nearest the mean clock
       arrival, which the SDC picks when it is read. A session that reads
       the SDC before the final tree or parasitics picks another register
       and reads port paths differently by a few ps (section 8.3).
   * - False paths
     - The functional false paths to the scan inputs rest on the case
       analysis of ``test_mode``, and on the scan simulation's check that
       the partitions' ``scan_en`` stays low. They have no formal proof.
   * - Release
     - Release 1.1 is commit eb52160. Its release run, ``make signoff`` in a
       clean clone, rebuilt release 1.0 equal to two other builds of it,
       applied the ECO and gave runs Q16 and T13 again, with every own
       check passing, and ``signoff run --release`` gives SIGNOFF PASS on
       both ECO configurations. The views of section 8 were built from that
       run's build. Release 1.0 is commit e7d7141.
