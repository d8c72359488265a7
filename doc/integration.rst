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

The views described here are those of release 1.3: run Q26 of the
partition and run T18 of the top on Q26's views, both from the release run
of release 1.3 (section 9). Release 1.3 changes the top's AHB-Lite slave at
a reset and lays the top out again from synthesis, while the partition is
release 1.2's unchanged (section 8.5). Release 1.2 lowered the partition's
power at peak load with gated clocks on its registers that hold their
value, in a smaller partition and a narrower die (section 8.4). Both levels
are signed off (SIGNOFF PASS), and flat timing across both levels passes in
both modes at SS and FF. Section 9 lists the limits that the chip team must
know. The main figures are given below; the Run column names the run that
gave each figure.

============================= ================================================== ========
Item                          Value                                              Run
============================= ================================================== ========
Die                           813.456 x 135.54 um (6.00:1)                       T18
Partition outline             86.832 x 108.27 um                                 Q26
Channels between partitions   10.368 um                                          T18
Standard cells, placed        26,918 per partition, 12,264 in the top            Q26, T18
Macros                        32 ``fakeregfile_32x46`` and 32 ``fakeram_32x46``  Q26
Routing layers                M1 to M6 in a partition, M1 to M7 at the top,
                              M8 and M9 for power
Power, functional peak        509.2 mW (TT, workload run)                        T18
Power, shift                  69.2 mW (TT, shift run)                            T18
============================= ================================================== ========

2. Ports
========

2.1 Pins
--------

All signal pins are 0.024 um wide and 0.48 um deep, on M5 on the north and
south edges and on M4 on the west edge. The table gives each interface
with its place, counted from the die's lower left corner, the clock of the
registers behind it and its budget, on run T18. Release link Q is placed
beneath ``u_quadQ``, so its pins lie 97.2 um further east for each Q.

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
     - north, x 394.0 to 406.5
     - M5
     - ``core_clk``
     - 320 ps / 320 ps
   * - Decision
     - ``dec_valid``, ``dec_data[47:0]``
     - north, x 406.9 to 416.1
     - M5
     - ``core_clk``
     - / 360 ps
   * - Core clock and reset
     - ``core_clk`` (x 406.72), ``core_rst_n`` (x 393.85)
     - north
     - M5
     - 
     - reset 800 ps
   * - Release, quad Q
     - ``relQ_valid``, ``relQ_data[19:0]``, ``relQ_ready``
     - south, x 63.5 to 67.5 for Q = 0
     - M5
     - ``core_clk``
     - 280 ps / 280 ps
   * - AHB-Lite
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``
     - west, y 98.6 to 133.5
     - M4
     - ``fabric_clk``
     - 1.25 ns / 1.25 ns, reset 800 ps
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``shift_clk_out``
     - west, y 85.2 to 98.2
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
at the source, is given below for run T18 as sign-off's port-skew check
reports it, with the partitions as their models (section 8.3). The port
budgets of section 2.1 count from these arrivals.

=================== ============ ============
Clock               SS           FF
=================== ============ ============
``core_clk``        736.7 ps     453.9 ps
``fabric_clk``      498.2 ps     286.3 ps
``shift_clk0``      843.6 ps     497.8 ps
``shift_clk1``      829.7 ps     500.4 ps
``shift_clk2``      813.5 ps     495.4 ps
``shift_clk3``      812.4 ps     485.1 ps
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
       ``desc_ready`` is first sampled high at the 38th core edge after the
       first edge that samples ``core_rst_n`` high (the 39th when the
       synchronizer takes one more cycle), and every ``relQ_ready`` one
       edge earlier. Until then an AHB access to core state gets ERROR,
       and ``STATUS`` reads with ``SWEEP`` at 1. A ``STATUS`` read whose
       address phase comes up to two fabric cycles after the assertion can
       instead be performed after the sweep and read ``SWEEP`` at 0.
   * - ``fabric_rst_n``
     - Resets the AHB slave, its request to the core and its holding
       registers at every fabric edge from the assertion to the release,
       and at the first two edges after a pulse that no edge samples.
       There is no minimum length. Admission runs on. An access in the
       crossing is performed whole, before any later access, or not at
       all.
     - The AHB slave takes an address phase in the first fabric cycles
       after the release and stretches its data phase with
       ``ahb_hreadyout`` low until its internal reset ends. ``ahb_hready``
       must be high while ``fabric_rst_n`` is low and at the first fabric
       edge after its release.

A release of a copy admitted before a core reset is applied like any other.
It is clamped at zero, setting ``STATUS.UNDERFLOW``, while its queue holds
no newer copy, and otherwise lowers the newer copies' depth. The egress side
is therefore reset with the core, or ``ADM_EN`` is set again only once every
such release has been returned. A configuration access in the crossing when
``core_rst_n`` falls is performed either before the reset reaches the core,
completing with that result, or after the sweep, top register accesses too.
An access that has not entered the crossing when the slave sees the
reset is answered as one during the reset.

5. Test
=======

5.1 Test mode and shift groups
------------------------------

``test_mode`` and ``scan_en`` are 0 in functional operation. With
``test_mode`` at 1 the flops run on four shift clocks, each ``core_clk``
divided by 8 (156.25 MHz), whose rising edges lag group 0 by g x 1.6 ns to
spread the shift current. Each group holds two partitions and the top flops
above them. The fabric flops shift with group 0 through their own clock
mux. The groups of run T18 are given below (``make DESIGN=calpe_adm
shift-groups``).

====== ======================== ============= ============ ============
Group  Partitions               Rising edge   Scan flops   Share
====== ======================== ============= ============ ============
0      ``u_quad0``, ``u_quad1`` 0             11,006       25.0%
1      ``u_quad2``, ``u_quad3`` 1.6 ns        10,923       24.8%
2      ``u_quad4``, ``u_quad5`` 3.2 ns        11,341       25.7%
3      ``u_quad6``, ``u_quad7`` 4.8 ns        10,826       24.6%
====== ======================== ============= ============ ============

``scan_en`` is retimed by one unscanned flop on the group 3 clock, so a
change at the pin takes effect from the next group 0 edge after the group 3
edge that samples it. ``test_mode`` at 0 holds the retimed enable low.

Functional operation after a shift must start with both resets, applied
while ``scan_en`` is low: ``fabric_rst_n``, because the fabric-domain flops
shift too, and ``core_rst_n``, which empties the release FIFOs. While
``test_mode`` is 1, ``core_rst_n`` must stay low for at least eight shift
periods.

5.2 Scan chains
---------------

The block has 16 chains from ``scan_in[c]`` to ``scan_out[c]``. Chain
c = 4g + j starts with top flops of group g, passes segment j of one
partition of group g and segment j of one partition of the paired group,
and ends with top flops of the paired group. A chain that moves to the next
later group passes a negative-level lockup latch (``DLLx1_ASAP7_75t_R``).
The chains of run T18 are listed below, read from its scan definitions;
a partition segment holds 1,335 or 1,336 bits. The order of every chain is in the
scan definitions file of each level (section 8).

========= ================= ================= ============ ================
Chains    First segment     Second segment    Groups       Length (bits)
========= ================= ================= ============ ================
0 to 3    ``u_quad0``       ``u_quad2``       0, then 1    2,740 to 2,743,
                                                           one latch
4 to 7    ``u_quad3``       ``u_quad1``       1, then 0    2,739 to 2,743
8 to 11   ``u_quad4``       ``u_quad6``       2, then 3    2,769 to 2,772,
                                                           one latch
12 to 15  ``u_quad7``       ``u_quad5``       3, then 2    2,769 to 2,773
========= ================= ================= ============ ================

A full load therefore takes 2,773 shift cycles, or 17.7 us.

5.3 Shift clock output
----------------------

``shift_clk_out`` carries the group 0 shift clock to the tester while
``test_mode`` is 1, from at most two shift periods after ``test_mode``
rises. It is held low while ``test_mode`` is 0. On run T18 its rising
edge leaves the pin 771.9 to 874.2 ps (SS) and 486.3 to 549.5 ps (FF)
after the ``core_clk`` edge at the pin, early and late with OCV, as the
shift sessions of ``make DESIGN=calpe_adm handoff-timing`` read it. The
group 0 port registers see the same edge at 843.6 ps (SS) and 497.8 ps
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
of the group edges at the registers, which runs Q26 and T18 keep between
1,536.4 and 1,669.5 ps apart at SS and between 1,546.4 and 1,643.4 ps at
FF for every pair of consecutive groups.

6. Power grid
=============

6.1 Pins and bumps
------------------

The block is supplied only through its M9 pins. VDD and VSS alternate in
vertical M9 straps of 2.0 um at a pitch of 3 um (6 um between straps of one
net) over the full height of the die. M8 carries the same mesh
horizontally. Pairs of M7 straps of 0.544 um, one of each net, stand every
2.7 um, 1/36 of the partition pitch of 97.2 um, so that one pair straddles the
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
VDD    32     19.228 + 50 i, i = 0 to 15             30.27 and 80.27
VSS    32     44.228 + 50 i, i = 0 to 15             55.27 and 105.27
====== ====== ====================================== =================

Sign-off feeds each bump at points 2 um apart on every M9 strap of its net
under the pad: 24 points a bump, 768 a rail, listed in
``signoff/calpe_adm.sources.toml`` (``make DESIGN=calpe_adm top-bumps``).

6.2 Current and drop
--------------------

The static drop limit is 3% per rail at 1.25 times peak power, which is
2.4% at the measured workload power. The drops of the two levels add, so the
limit is shared between them. The table gives the current per bump, taken
as the power of run T18 over 0.63 V and shared evenly by the 32 bumps of a
rail, and the drop measured by sign-off.

=================== ================ ================ ==========================
Figure              Functional       Shift            Run
=================== ================ ================ ==========================
Power               509.2 mW         69.2 mW          T18
Current per bump    25.3 mA          3.4 mA           T18
At 1.25 times       31.6 mA          4.3 mA           T18
Top share           1.8%             1.8%             specification
Top drop            1.46% VDD,       0.20% VDD,       T18
                    1.53% VSS        0.36% VSS
Partition share     0.6%             0.6%             specification
Partition drop      0.548% VDD,      0.069% VDD,      Q26
                    0.469% VSS       0.060% VSS
=================== ================ ================ ==========================

The worst functional drop lies over ``u_quad6`` on VDD and ``u_quad2`` on
VSS. In shift mode the worst VSS point is the top's ``core_clk`` root
buffer on the north edge. Inside the partition the worst points are a
counter macro of lane 3 on VDD and a leaf clock buffer on VSS.

6.3 Estimates
-------------

The top's power takes each partition at the 62.68 mW of the partition's
own sign-off run (Q26), which counts 1.6 mW for each counter macro and
1.0 mW for each profile macro, and in shift mode at the 8.44 mW of the
partition's own shift run (0.1 mW for each macro). Every figure that rests on the memories'
abstract views is an estimate.

7. Partition abstract
=====================

The partition is delivered as an abstract, a timing model at three corners,
its netlist and its GDS. Its abstract (run Q26) is described below.

==================== ========================================================
Item                 Value
==================== ========================================================
Size                 86.832 x 108.27 um, class BLOCK
Signal pins          199 on the north edge, 22 on the south edge, all M5,
                     0.024 x 0.48 um
Supply pins          VDD and VSS, 20 horizontal M6 straps each, 0.288 um
                     wide at a 5.4 um pitch, from x 1.08 to 85.752 um
Obstructions         M1 to M6 and the threshold-voltage layers over x 1.08
                     to 85.752 um, full height
==================== ========================================================

The top places the eight copies in orientation R0 at y = 2.97 um and
x = 23.328 + 97.2 k um for ``u_quadk``. Top signals reach the north pins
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
``build/adm_quad`` and ``build/calpe_adm`` (``HANDOFF_QUAD``,
``HANDOFF_TOP``), the final databases of ``make signoff``'s build, the
flat timing from ``build/own_checks/flat`` (``HANDOFF_FLAT``) and the
constraints from ``constraints`` (``HANDOFF_SDC``). Releases 1.0 to 1.2
are built from their own commits, whose notes describe their views. Each
level has a folder of its own.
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
On the partition of run Q26 that adds up to 20.3 ps of setup and 17.4 ps of
hold at SS, 15.1 and 13.3 ps at TT, and 12.3 and 10.9 ps at FF. The same
session gives each input pin a ``max_transition``: the cells' limit of
320 ps less what the block's own wire from the pin adds at its first cells,
which is under 0.05 ps on every pin of the routed partition, so every pin
carries 320 ps but ``rst``. The reset pin carries 60 ps
(``VIEW_PIN_SLEW``), since its own paths inside the partition are long:
with 147 ps of slew at that pin, flat timing missed setup by 7.6 ps on a
path that the views timed as met (run T15). The chip must drive each
partition's ``rst`` within 60 ps, as the top does. ``make handoff``
checks that the delivered abstract and timing views of the partition
equal those that the top was built and signed off on. The margins of each corner are written beside its view as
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

The top's own stream holds the kit cells that both levels use twice over,
because the flow streams it with the partition's GDS added to the kit's.
The merge replaces those cells and the partition with the partition's
copies, and the merged top passes the check (196 cells under
``calpe_adm`` on run T18, 159 under ``adm_quad`` on run Q26), while the
top's own stream of run T18 fails it with 143 findings, one for each kit
cell that differs from the kit's copy.

8.3 Timing model against flat timing
------------------------------------

The top was timed on the partition's models of run Q26 in the four
sessions of the flat timing (``make DESIGN=calpe_adm handoff-timing``) and
compared with the flat timing of both netlists with their SPEF (runs Q26
and T18). The totals are given below.

============ ====== ========== ============ ===== ========= ========= =====
Session      Timing Setup WNS  Setup TNS    Ends  Hold WNS  Hold TNS  Ends
============ ====== ========== ============ ===== ========= ========= =====
func, SS     flat   1.7        0            0     22.6      0         0
func, SS     model  7.6        0            0     21.8      0         0
func, FF     flat   237.4      0            0     9.9       0         0
func, FF     model  242.7      0            0     9.9       0         0
shift, SS    flat   402.4      0            0     27.2      0         0
shift, SS    model  402.4      0            0     36.1      0         0
shift, FF    flat   612.5      0            0     9.6       0         0
shift, FF    model  612.5      0            0     9.6       0         0
============ ====== ========== ============ ===== ========= ========= =====

Slack is in ps, and Ends counts the failing endpoints. The worst setup
paths of the flat session at SS lie inside the partitions (the counter
macros' inputs), and so do nine of its ten worst hold paths (a profile
register and a configuration request register). The model does not time
them, and the partition's own sign-off covers them. The worst hold path of
that session runs in the top, from ``scan_in[3]`` to the AHB slave's write
holding register, at 22.6 ps both flat and on the model. The model's own
worst hold at SS, 21.8 ps from ``scan_in[6]`` to
``u_spine_west.cfg_rdata[12]``, is not among the ten worst flat endpoints.

Among the ten worst endpoints of each flat session, every endpoint in the
top reads the same on the model to 0.1 ps but the descriptor inputs at FF,
which the model reads 5.2 to 5.3 ps better than flat timing. Their budget
counts from the register nearest the mean clock arrival, which is a top
register when the partitions are models and a partition register in flat
timing (for ``desc_data[47]``, the clock reaches ``u_charge.product_q[41]``
at 481.7 ps and the flat reference in ``u_quad2`` at 486.9 ps). None of
these endpoints is a path from the top into a partition, which the model
checks at the partition's pins, so this comparison does not test the model
there. Only these ten endpoints of each session were compared.

In shift mode the model has no arcs through ``scan_en``, so the retimed
enable's paths inside the partitions are seen only flat, where they pass.
The chip should time the boundary flat, with both netlists and their
SPEF, and treat the models as estimates for paths into a partition.

8.4 Changes in release 1.2
--------------------------

Release 1.2 lowers the partition's power at peak load (Calpe-ADM Design
Review, rows D1 to D8). The partition's
registers that hold their value at peak load, and the lanes' forwarded
word, run on gated clocks with a test enable. The changes that the chip
sees are these:

* The partition's outline shrinks from 88.56 x 113.13 um to 86.832 x
  108.27 um and the die from 842.832 x 140.4 um to 813.456 x 135.54 um;
  the partition pitch falls from 98.928 um to 97.2 um, and every pin of the
  top moves with it (section 2.1). The partition keeps its 221 signal pins
  with their names and edges; its supply pins are 20 M6 straps a net in
  place of 21 (section 7).
* Each rail has 32 bumps in place of 34 on the narrower die (section 6.1).
* Power at peak load falls from 561.0 mW to 509.1 mW, with the partition
  at 62.68 mW in place of 69.18 mW, and shift power from 73.7 mW to
  69.2 mW (section 6.3).
* The partition's timing views are written anew from run Q26, one session
  a corner, with the same pins and kinds of arc.
* The scan chains hold 2,737 to 2,773 bits in place of 2,736 to 2,763,
  and the port budgets and constraints are unchanged.

8.5 Changes in release 1.3
--------------------------

Release 1.3 changes only the top's AHB-Lite slave, in its behaviour at a
reset. The slave's state, its request to the core and both holding
registers are now reset at every fabric edge from the assertion of
``fabric_rst_n``, through the asynchronous output of the fabric reset
synchronizer. In release 1.2 they were reset only from two fabric edges
after the assertion, and not at all by a pulse that no fabric edge
sampled, so an access cut by the reset could still launch its request or
leave its data to the next access. An access cut by a fabric reset is now
performed whole, before any later access, or not at all (Calpe-ADM
Interface Specification, section 6.2). A ``STATUS`` read that meets a core
reset after the slave has decoded it, but before it has raised its
request to the core, is answered by the slave with ``SWEEP`` at 1, where
release 1.2 answered it with ERROR (Calpe-ADM Interface Specification,
section 6.1, and section 4 above).

The partition is release 1.2's. The release run rebuilt run Q26 file for
file, so the partition's netlist, DEF, scan definitions, abstract, three
timing views and constraints are delivered unchanged, as are the top's
abstract and constraints. The top was laid out again from synthesis as
run T18, with the same die, pins, partition places and bumps, and its
netlist, scan definitions and timing views are new. Its clocks reach the
port registers 12 to 44 ps later than on run T17 (section 3.2), and
``shift_clk_out`` leaves 15 to 20 ps later (section 5.3). The other main
figures that moved are given below, and section 8.3 gives the timing on
the partition's models.

=================================== ======================= ======================= =======
Figure                              Run T17                 Run T18                 Section
=================================== ======================= ======================= =======
Standard cells placed in the top    12,073                  12,264                  1
Endpoints excepted at the top       1,707                   1,741
Scan flops in all groups            44,077                  44,096                  5.1
Chain lengths                       2,737 to 2,773 bits     2,739 to 2,773 bits     5.2
Group offsets, SS                   1,525.3 to 1,674.9 ps   1,536.4 to 1,669.5 ps   5.4
Group offsets, FF                   1,546.3 to 1,660.2 ps   1,546.4 to 1,643.4 ps   5.4
Power, functional peak              509.094 mW              509.164 mW              6.2
Power, shift                        69.185 mW               69.198 mW               6.2
Top drop in shift mode, VSS         0.34%                   0.36%                   6.2
Cells under the merged top          202                     196                     8.2
Flat hold, ``func`` at SS           27.2 ps                 22.6 ps                 8.3
Flat setup, ``func`` at FF          200.8 ps                237.4 ps                8.3
Flat setup, ``shift`` at SS and FF  332.2 and 476.1 ps      402.4 and 612.5 ps      8.3
Flat hold at FF, both modes         9.0 and 6.6 ps          9.9 and 9.6 ps          8.3
=================================== ======================= ======================= =======

The worst flat hold at SS in functional mode is now a path in the top, a
scan input to the slave's write holding register (section 8.3). The port
budgets, the time of a full scan load and the drop limits are unchanged.

9. Limits and open items
========================

Both levels are signed off, the partition on run Q26 and the top on run
T18. The project's own checks pass on them, each with its planted fault. The limits below stand.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - State in runs Q26 and T18
   * - Memories
     - No layout in the kit, and a typical timing view only, derated by
       10%. Timing and power that rest on them are estimates.
   * - Timing models
     - Functional mode only, with the block's derates added to their input
       constraints by the view session (section 8.1). Estimates for paths
       into a partition, which the comparison with the flat timing of run
       T18 does not reach (section 8.3).
   * - Port budgets
     - Each port's budget counts from the register nearest the mean clock
       arrival, which the SDC picks when it is read. A session that reads
       the SDC before the final tree or parasitics picks another register
       and reads port paths differently by a few ps. A session on the
       partitions' models picks a top register where flat timing picks a
       partition register, and on run T18 reads the descriptor inputs up
       to 5.3 ps better at FF (section 8.3).
   * - False paths
     - The functional false paths to the scan inputs rest on the case
       analysis of ``test_mode``; the scan selects' constancy in
       functional mode is proved on the final netlists (``make
       scan-select-proof``).
   * - Release
     - The release run of release 1.3 rebuilt run Q26 file for file and
       laid the top out from synthesis as run T18, and sign-off gives
       SIGNOFF PASS at both levels on its databases. The views of section 8
       were built from that run's build. Release 1.3 is commit a1d7395, release 1.2 is commit 43322c6,
       release 1.1 is commit eb52160 and release 1.0 is commit e7d7141.
