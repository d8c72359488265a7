.. ===========================================================================
.. plan.rst  Calpe-ADM design plan, floorplan and clocking
.. ===========================================================================

==========================
Calpe-ADM Design Plan
==========================

1. Design
=========

Calpe-ADM is the multicast admission and accounting unit of a 32-port
shared-buffer switch. It accepts one descriptor per core cycle, checks each
copy against the minimum guarantee, the static limit and a dynamic limit
scaled from the free shared pool, and returns a decision with the mask of
surviving copies. It keeps a counter word and a profile word for each of the
32 queues of every port, integrates the shared-pool usage and applies the
releases that the egress queue managers return. Software reaches the design
through a 32-bit AHB-Lite slave on the fabric clock.

The top level ``calpe_adm`` holds the descriptor path, the charge and pool
logic, the AHB-Lite slave, the configuration engine and the test clocking.
Eight identical hardened partitions ``adm_quad`` (``u_quad0`` to
``u_quad7``) serve one quad of four ports each. Every port has a 1R1W
counter macro (``fakeregfile_32x46``) and a single-port profile macro
(``fakeram_32x46``), so each partition holds eight macros.

What is seen at the ports and registers is given in the Calpe-ADM Interface
Specification. The units, the pipeline edges and the partition ports are
given in the Calpe-ADM Microarchitecture. The main figures of the design are
listed below.

============================ ===================================================
Item                         Value
============================ ===================================================
Kit and corner               ASAP7, SS, 0.63 V, 100 C
Core clock                   1.25 GHz (0.8 ns)
Fabric clock                 400 MHz (2.5 ns), asynchronous to the core
Admission rate               1 descriptor per cycle, 1.25 G/s
Decision latency             8 cycles (limit 12)
Queues                       32 ports of 32 queues
Instances as placed          26,900 per partition, 12,300 in the top (measured)
Macros                       64 (32 counter, 32 profile)
Release FIFO depth           ``REL_DEPTH`` = 4 per port (4 to 16 accepted)
============================ ===================================================

2. Pipeline
===========

The admission path has a fixed latency. A descriptor accepted at edge A
reaches the partitions through one repeater stage at A + 2, and its copies
read their counter and profile macros at slot T = A + 3. The survive bits
return through a second repeater stage, and the decision register at the
middle of the north strip is loaded at A + 8. The four cycles left of the
12-cycle limit would allow one more repeater stage in each direction if the
routed spine needed it, at the cost of a change to the interface. The
charge per copy is formed after the decision and written back at T + 10.
The table of every register edge is in the Calpe-ADM Microarchitecture,
section 2.1, and the shared-pool loop in section 2.2.

The one path that must close in a single cycle is the forwarded update of
the lane, where the check of slot T depends on the survive bit of slot
T - 1 on the same queue. Both outcomes are computed ahead and the older
survive bit selects late (Calpe-ADM Microarchitecture, section 2.3). This
path, not the spine, sets the SLVT share, which must stay within 28% of the
cells.

3. Sizes and margins
====================

3.1 Area per instance
---------------------

The instance estimates are turned into area with an average area per
instance, derived from ASAP7 cell sizes for the mix of cells expected in a
counter and comparison datapath. Flops are counted at the size of the scan
flop that replaces them before placement. The shares are an assumption of
this plan.

=================================== ============ ========== ========
Class                               Typical cell Area (um2) Share
=================================== ============ ========== ========
Scan flops                          SDFHx1       0.365      14%
Two-input gates                     NAND2x1      0.087      45%
AND-OR and OR-AND gates             AO22x1       0.131      20%
Adders, XOR and majority            XOR2x1       0.175      6%
Buffers and inverters               BUFx2        0.073      15%
=================================== ============ ========== ========

The weighted mean is 0.138 um2, and 0.14 um2 is used below. This figure is
an estimate and is replaced by the cell area measured at the first
placement.

3.2 Partition outline
---------------------

The partition area is the sum of its cells, the hold buffers added after the
clock tree and its macros, at 54% utilization.

=================================== ================================ ==========
Part                                Basis                            Area (um2)
=================================== ================================ ==========
Standard cells                      24,000 x 0.14 um2                3,360
Hold buffers after the clock tree   2,400 (10%) x 0.073 um2          175
Counter macros                      4 x 6.08 x 16.8 um               409
Profile macros                      4 x 6.08 x 11.2 um               272
Total                                                                4,216
Core at 54%                         4,216 / 0.54                     7,807
=================================== ================================ ==========

With a height-to-width ratio of 1.275 the core is 78.3 x 99.8 um, and a
margin of four rows (1.08 um) on each side gives a partition outline of
about 80 x 102 um.
Each of the four lanes is then about 20 um wide, which leaves about 13 um
beside its 6.08 um macro column for the halo and the lane logic.

3.3 Measured size and release FIFO depth
----------------------------------------

The cells were counted at the first synthesis and at every placement
(run table). With ``REL_DEPTH`` at 8 the placed partition held 27,204
cells (run Q8), and with 4 it holds 26,575 (run Q9), so the depth moves
the count by about 160 cells per entry. The accepted range cannot reach
24,000, so ``REL_DEPTH`` is set to 4, the value nearest the plan, and the
planned size of a partition is corrected to 26,600 placed cells. The
estimate of the plan left out the lane's carry-save sums for both outcomes
of the two older slots and its lane-local copies of the broadcast, charge
and survive registers, which the 0.8 ns check cycle needs. The top's own
logic places at 8,285 cells (run T3), below its estimate of 12,000, and its
planned size is corrected to 8,300. The whole design is then about 221,000
cells as placed, against 204,000 in the plan.

Release 1.3 places 26,918 cells in the partition and 12,264 in the top
in its release run (runs Q26 and T18), the partition with its clock
gates, RVT flops and hold buffers, the top with a count that since
release 1.0 includes its port buffers, scan lockups, clock trunks and
repair; the planned sizes are corrected to 26,900 and 12,300. The whole
design is then about 227,500 cells as placed.

With four entries and two kept free for the releases in flight, a port
that gets no free slots absorbs four releases before it closes the release
link of its quad, four fewer than with eight. Admission is not affected.
Release 1.0 kept three entries free, so such a port closed the link after
three (Interface Specification, section 5.2).

3.4 Die outline and north strip
-------------------------------

The partitions stand in one row with 10 um channels (limit 12 um) and 5 um
at the west and east ends. The die width is therefore
8 x 80 + 7 x 10 + 2 x 5 = 720 um. The height is the partition height plus
3 um to the south edge and the north strip, 102 + 3 + 15 = 120 um, so the
outline is 720 x 120 um and exactly 6:1. The ratio of 1.275 in section 3.2
is the one that makes both conditions hold for the partition area.

The strip height is set by routing, since the partitions own M1 to M6 and
M7 is vertical, so every east-west top wire runs in the strip. The busiest
cut is at the middle, where the wires to and from the four partitions of one
half pass. The count below assumes that ``cfg_rdata`` of the partitions is
combined by OR in the return repeaters, which is safe because it is zero in
cycles without ``cfg_done``.

=================================== ================================ =====
Group                               Ports                            Wires
=================================== ================================ =====
Shared broadcast                    ``bc_size``, ``bc_class``,       108
                                    ``pool_free``, ``wb_charge``,
                                    ``cfg_op``, ``cfg_port``,
                                    ``cfg_queue``, ``cfg_wdata``,
                                    ``rst``, ``scan_en``
Combined read data                  ``cfg_rdata``                    46
Own wires of four partitions        ``bc_bitmap``, ``cfg_valid``,    176
                                    ``srv_mask``, ``pool_delta``,
                                    ``pool_underflow``,
                                    ``cfg_done``, scan segments
Total                                                                330
=================================== ================================ =====

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 horizontal tracks per um of
strip height, and M2 is left to the cells. A 15 um strip offers 547 tracks,
of which the 330 wires use 60%. The top's own cells (12,000 x 0.14 um2 at
54%, or 3,110 um2) need only 4.3 um of the strip height when spread along
its length, so routing sets the height.

Global routing replaced this estimate. The placed top crowds its cells and
the bus repeaters into the west half of the strip and around the spines,
where the wires of the cut pass between rows already full of pins, and
the 15 um strip kept 34,325 overflows (run T4). An 18 um strip still
overflowed. A 24 um strip routes globally with no overflow (run T5). The
west and east margins grow with it to 30.5 and 31 um, which keeps the die
at 842.8 x 140.4 um and 6:1.

3.5 Partition pins
------------------

Every partition port is registered inside the partition and placed on M5 on
the north or south edge. The counts come from the port list in the
Calpe-ADM Microarchitecture, section 3.1.

=========== ====== ======= ===== ============= ===============================
Edge        Inputs Outputs Total Edge length   Use of M5 tracks (48 nm)
=========== ====== ======= ===== ============= ===============================
North       118    81      199   80 um         1,666 tracks, 38 um at one pin
                                               per fourth track
South       21     1       22    80 um         4 um at one pin per fourth track
=========== ====== ======= ===== ============= ===============================

The north pins fit in half of the edge at a spacing of 0.192 um, which
leaves room for the M5 power straps and lets the pins of each lane's ports
sit above that lane.

The top-level pins are grouped as below.

======================= ===== ==================================================
Group                   Pins  Place
======================= ===== ==================================================
Descriptor and decision 115   North edge, middle
Core clock and reset    2     North edge, middle
Release links           22    South edge, beneath each partition
AHB-Lite                92    West edge, within the strip height
Test                    35    West edge, within the strip height
======================= ===== ==================================================

The 127 west pins fit in the 15 um of the strip on M4 and M6 at every
second track (273 places), so their wires never leave the strip.

3.6 Spine stages
----------------

The descriptor and decision registers sit at the middle of the strip
(x = 360 um) and the repeater stages at a quarter and three quarters of the
width (x = 180 and 540 um). Partition k has the middle of its north edge at
x = 45 + 90k um. The longest wire of each stage and its distributed RC
delay (0.5 RC, without driver) from the kit's layer resistance and
capacitance per um are given below.

================================ ======== ============ ============
Stage                            Length   Delay on M4  Delay on M6
================================ ======== ============ ============
Middle to repeater               180 um   62 ps        34 ps
Repeater to partition 0, 3, 4, 7 135 um   35 ps        19 ps
Middle to partition 0 unrepeated 315 um   190 ps       104 ps
================================ ======== ============ ============

The wire stays under 10% of the 0.8 ns period in every stage, so the cycle
is left to the driver, the flop and the clock uncertainty of 25 ps. Wire
delay grows with the square of the length, and a single stage across half
the outline would cost three times as much. The delays are estimates and are
replaced by the extracted parasitics of the routed top.

4. Floorplan
============

The outline is 720 x 120 um between the packet buffer to the north and the
egress queue managers to the south. The eight partitions stand west to east
in index order, 3 um above the south edge, so that each release link drops
straight from its south pins into its partition. The north strip carries all
top logic. The descriptor and decision registers, the charge and pool units
and the clock root sit at its middle, the repeater stages at x = 180 and
540 um, and the AHB-Lite slave, its crossing and the configuration engine at
the west end beside their pins.

Inside a partition the four lanes stand side by side from west to east.
Each lane's counter macro and profile macro form one column at the east side
of the lane, counter macro to the north, with their M4 pins facing the lane
logic. A macro keeps a halo wide enough for the hold buffers on its inputs.
The quad's input and output registers line the north edge, and the release
FIFOs sit near the south edge.

The layers are assigned as follows.

=================== =================================================
Level               Layers
=================== =================================================
Partition signals   M1 to M6
Top signals         M1 to M7, with only M7 over a partition
Power               M1 and M2 rails, M5 and M6 straps in partitions,
                    M7 straps at the top, M8 and M9 under the bumps
=================== =================================================

5. Clocking
===========

5.1 Clocks
----------

The clocks and their uncertainties are listed below. Hold uncertainty is
8 ps on every clock.

================== ============================== ========= ===============
Clock              Source                         Period    Setup uncert.
================== ============================== ========= ===============
``core_clk``       Top port, north middle         0.8 ns    25 ps
``fabric_clk``     Top port, west                 2.5 ns    60 ps
``shift_clk0..3``  ``core_clk`` divided by 8      6.4 ns    25 ps
================== ============================== ========= ===============

Two modes are signed off. In functional mode ``test_mode`` and ``scan_en``
are 0 and every core flop runs on ``core_clk``. In shift mode both are 1
and group g runs on ``shift_clk{g}``, whose rising edge lags group 0 by
g x 1.6 ns. Group g holds ``u_quad{2g}``, ``u_quad{2g+1}`` and the top flops
above them, and the fabric-domain flops join group 0 through their own mux.
``shift_clk_out`` carries the group 0 clock to the west test pins, and the
scan ports are timed against it with 1.6 ns (25% of the shift period) each
way.

5.2 Shift groups
----------------

No group may hold more than 30% of the scan flops. With two partitions of
equal size in each group and the top flops shared by location, each group
holds close to 25%.

Every pair of flops in consecutive groups must be offset by 1.6 ns within
100 ps at the flops, at the slow and the fast corner. The offset is the
difference of the two flops' clock arrival at that corner, which is when the
edges reach them and the shift current flows. The on-chip variation derates
are a margin of timing analysis and are covered by the setup and hold checks
of shift mode, so they are not charged to the offset. Each group's sinks must
lie in a window about one common insertion delay, and the group means may
differ by a small amount, so that two windows and the difference of their
means stay within 100 ps. The budget is split between the levels as follows.

================================ ========= =================================
Part                             Budget    Held by
================================ ========= =================================
Partition flops about their      +/-25 ps  Partition clock tree (measured
mean                                       +/-22 ps at SS and +/-13 ps at
                                           FF in run Q12)
Partition pins of all groups     +/-5 ps   One branch of alike repeaters
                                           for every partition pin
Top flops about the partitions'  +/-40 ps  Level-balanced trees, padded to
flops                                      the partitions' mean in 25 ps
                                           steps
Group window                     80 ps     The wider of the two above
Group means                      20 ps     Delay padding and the alike
                                           branches
Total                            100 ps    40 + 40 + 20
================================ ========= =================================

The partitions hold 96% of the flops, so the top gives every partition clock
pin the same path from its group mux: a buffer beside the mux and one arm of
repeaters to each pin, with the same cells and wire for all eight pins. The
pins then track across corners by construction. The top's own flops in the
north strip, the release synchronizers in the south strip and the fabric
flops each get a set of their own, whose mean is padded with delay buffers
to the partitions' flops at the slow corner. A chain of delay buffers tracks
the tree's buffers across corners when both are of one threshold voltage, so
the delay buffers are LVT like the trees.

A chain crosses only to the next later group, through a negative-level
lockup latch on the launching clock, or to an earlier group without a latch.
Timing analysis sees a missing latch as a valid path, so only the scan shift
simulation with the four phased clocks can find one.

The core clock reaches the groups through a symmetric tree of repeaters. A
root buffer at the ``core_clk`` pin drives the phase counter and one stage
to the middle of the die, and from there three stages run to the branch
point of each half and two to each leaf, at the middle of each group's two
partitions. Each leaf drives its group's divider flop and clock mux, so
every group has the same cells and wire ahead of its mux in both modes.
Each mux drives three buffers beside it, one for each set of sinks: the
partition branch, a trunk of repeaters to the middle of the group's north
strip flops, where the tree builder starts a level-balanced tree, and a
wire down the channel between the group's partitions to its release
synchronizers. Delay buffers go in after those first buffers, so every
mux keeps the same load. Once balanced, the clock buffers are set
dont_touch, so that no later repair sizes, clones or buffers them.

5.3 Scan chains
---------------

Each partition has four segments of 1,333 flops. Chain c = 4g + j starts
with top flops of group g, passes segment j of one partition of group g and
segment j of one partition of the paired group, and ends with top flops of
that group. Groups 0 and 1 are paired over ``u_quad0`` to ``u_quad3``, and
groups 2 and 3 over ``u_quad4`` to ``u_quad7``, so that no hop between
partitions spans more than two partitions. The table gives the partitions
of each kind of chain.

============ ================ ================ ===================
Chains       First segment    Second segment   Crossing
============ ================ ================ ===================
0 to 3       ``u_quad0``      ``u_quad2``      0 to 1, lockup latch
4 to 7       ``u_quad3``      ``u_quad1``      1 to 0, none
8 to 11      ``u_quad4``      ``u_quad6``      2 to 3, lockup latch
12 to 15     ``u_quad7``      ``u_quad5``      3 to 2, none
============ ================ ================ ===================

Half of each group's top flops, the western half, start the chains of that
group, and the other half end the chains that end there. Chains of one pair
are then equal within a flop. The pairs differ by the difference in their
top flops, which is 1.3% of a chain on the placed top. A first pairing of
group 3 with group 0 put a 500 um hop on four chains, which missed the
functional timing of the partitions' scan inputs at 800 ps by 247 ps.

The scan enable is retimed on the group 3 clock, so a change reaches every
flop before the next group 0 edge, one group offset (1.6 ns, a quarter of
the shift period) later. The top keeps half of that for its retiming flop,
its buffer tree along the strip and the wire to each partition's pin, and
the partition the other half for its own tree. The partition's shift-mode
constraints therefore give ``scan_en`` an input delay of 87.5% of the
period. Both levels build the enable as a tree of buffers, each driving up
to 16 neighbouring loads, because repair left to itself strung the
partition's 5,300 loads on a chain of about 40 buffers.

6. Power grid
=============

6.1 Structure
-------------

The partition grid uses M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The M5 straps also reach the macros' M4 supply pins. The
top adds M7 straps that join the partitions' M6 pins and leave tracks for
top signals, and wide M8 and M9 straps under every bump. The VDD and VSS
bumps each lie on their own 50 um grid, offset from each other by 25 um,
which gives about 35 bumps per rail over the die. Sign-off feeds the top at
points spread over each bump's pad footprint on M9.

6.2 IR-drop budget
------------------

Static drop scales with current, so the limit of 3% at 1.25 times peak
power equals 2.4% at peak power. The workload run of the testbench is the
peak case (minimum-size multicast to all ports in every cycle), so 2.4% is
checked at the measured workload power. The drops of the two levels add,
and the limit is shared between them.

=============================== ======= =========================
Level                           Share   At 0.63 V
=============================== ======= =========================
Top (bumps to partition pins)   1.8%    11.3 mV
Partition (pins to cells)       0.6%    3.8 mV
Total                           2.4%    15.1 mV
=============================== ======= =========================

The top gets the larger share because it carries the whole die current from
bumps 50 um apart on the thin M8 and M9, while a partition spreads its own
current over M5 and M6 straps a few microns apart. The same shares apply in
shift mode at 1.25 times shift power.

The peak power is estimated from the macro figures and a first cell
estimate.

=============================== ========== ==========================
Part                            Power      Basis
=============================== ========== ==========================
Counter macros                  51.2 mW    32 x 1.6 mW
Profile macros                  32.0 mW    32 x 1.0 mW
Standard cells                  90 mW      estimate
Total                           173 mW     2.0 W/mm2 over the die
Current at 1.25 times peak      344 mA     about 10 mA per VDD bump
=============================== ========== ==========================

In shift mode the macros draw 0.1 mW each (6.4 mW in all), and the
staggered group edges keep the flop current of one edge to about a quarter
of the design.

6.3 Top grid sizing
-------------------

Sign-off judges the drop at the typical corner, so the top's 1.8% share is
12.6 mV of the 0.7 V supply. The routed top draws 560.9 mW in the workload
run, of it 69.15 mW in each partition and 7.8 mW in the top cells. Each rail
therefore carries 0.80 A through its 34 bumps, 23.6 mA a bump, and each
partition takes 98.8 mA.

The drop analysis reads a partition as its abstract. It draws the whole
current of a partition at the middle of each of its M6 supply pins, about
4.7 mA at each of the 21 pins of a rail. That current must flow sideways on
M8 from the bump columns to the middle line of the partition, down the M7
straps nearest that line, and along the last stretch of the 0.288 um M6 pin
at 1.32 ohm/um. The nearest bump column of a rail lies 8.5 to 16.5 um from
the middle of a partition, since the bump pitch of 50 um drifts by 1.07 um a
partition against half the partition pitch. It is farthest for VDD at
``u_quad0`` to ``u_quad2`` and for VSS at ``u_quad5`` to ``u_quad7``. The M7
straps at 5.4 um did not line up with the middles either, since the
partition pitch of 98.928 um is 18.32 strap pitches. The nearest VSS straps
of ``u_quad6`` lay 2.6 and 2.8 um from its middle, and the nearest VDD strap
of ``u_quad2`` lay 1.4 um east with the next one 4.0 um west, so these two
partitions were the worst. The split of their drop along the path is given
below, from a solution of the analysis's own resistor network, with the new
grid alongside.

================================= ============ ============ ============
Part of the path                  u_quad2 VDD  u_quad6 VSS  u_quad6 VSS
                                  5.4 um M7    5.4 um M7    new grid
================================= ============ ============ ============
Bumps to M8 at the middle line    12.5 mV      13.9 mV      8.1 mV
M7 and V7                         1.9 mV       1.1 mV       0.9 mV
V6 and M6 pin to its middle       8.7 mV       11.4 mV      2.3 mV
Total                             23.1 mV      26.4 mV      11.3 mV
================================= ============ ============ ============

The grid is sized from these parts as follows.

1. A VSS and a VDD strap of M7, 0.544 um wide and 0.072 um apart, straddle
   the middle of every partition, each 0.308 um from it. The pair pitch is
   2.748 um, 1/36 of the partition pitch, so one offset serves all eight
   partitions. V6 arrays at a cut pitch of 0.078 um hold 4 x 7 cuts
   (0.29 ohm) where the earlier pitch of 0.34 x 0.08 um held 6 (1.37 ohm).
   An M6 pin then sees 0.46 ohm to its straps in place of 2.2 ohm, which is
   2.2 mV at 4.7 mA.
2. M8 and M9 straps are 2.0 um wide, the deck's largest, at a pitch of
   6.0 um for each rail. The deck asks 1 um between long wide straps, so
   each rail gets a third of each layer, against a fifth with 1.6 um straps
   at 8 um. The sideways drop falls in the same ratio, from 13.9 to about
   8.3 mV.
3. V7 arrays keep the cut pitch of 0.114 um, 18 x 5 cuts (0.09 ohm) where
   an M7 strap crosses M8. V8 arrays keep 0.114 um, which the GDS needs,
   with 17 x 18 cuts (0.02 ohm) at each crossing.

The sum is 11.3 mV (1.61%) for the worst partition. Top signals keep room
on M7, as the table below shows against the routed top, whose signals used
16 M7 tracks (32.6 um of wire), all in the north strip.

================ ============================ ============================
Region           Free M7 tracks, 5.4 um pitch Free M7 tracks, new grid
================ ============================ ============================
North strip      9,665 of 13,170 (73%)        6,789 of 13,170 (52%)
Channels         829 of 1,133 (73%)           618 of 1,133 (55%)
Over partitions  8,121 of 11,072 (73%)        5,653 of 11,072 (51%)
================ ============================ ============================

The same pitch is used over the strip and the channels. A denser pattern
over the partitions alone, as a grid of the partition, takes the top's M5 to
M7 out of the 3 um south strip, whose cells then lose their supply.

The drop of the new grid, built on the routed database of run T8 and
judged by sign-off with the bumps' feed points on the new M9 straps, is
given below.

============ ================ ================ =========
Mode         VDD              VSS              Limit
============ ================ ================ =========
Functional   1.45% (10.1 mV)  1.60% (11.2 mV)  1.8%
Shift        0.23% (1.6 mV)   0.37% (2.6 mV)   1.8%
============ ================ ================ =========

The worst points are ``u_quad2`` on VDD and ``u_quad6`` on VSS in
functional mode. In shift mode the worst VSS point is the clock root in
the north strip.

7. Test plan
============

7.1 Reference model and testbench
---------------------------------

The Python reference model follows the Calpe-ADM Interface Specification.
It can be run one transaction at a time, or cycle by cycle on descriptors
and releases at given edges, and then gives the exact decisions and counter
words with the slot timing of sections 4.5, 4.6 and 5.3. Its own tests
(``python3 -m pytest model``) take a few seconds.

The self-checking testbench ``calpe_tb`` is written from the specification
by an author other than the RTL's. It holds its own slot-accurate model of
the specification and checks every output in every cycle. Decisions are
checked exactly, except where a configuration access takes slots whose
timing crosses the asynchronous fabric clock. There the model checks that a
copy survives if it would survive at the highest possible depth and lowest
free pool, and is dropped if it would be dropped at the lowest depth and
highest free pool. The runs are listed below, named by their plusargs, with
the sections of the Calpe-ADM Interface Specification that they cover.

========================== ======================================== ============
Run                        Stimulus and checks                      Sections
========================== ======================================== ============
``test=workload``          Minimum-size multicast to all ports in   4.1, 4.4,
                           every cycle, with releases. Prints        4.5, 5.3
                           ``descriptors_per_kcycle`` and
                           ``decision_latency_cycles`` and gives
                           the activity for power
``test=random +seed=N``    Mixed traffic on two classes with        4.2 to 4.7,
                           releases, counter and profile reads,     5.4, 5.5
                           profile writes and register reads, two
                           seeds. Every copy appears in exactly one
                           counter read, while ``scan_en`` and
                           ``scan_in`` toggle in functional mode
``test=queue``             Back-to-back copies to one queue under   4.3, 4.5,
                           static and dynamic limits, split         4.6
                           charges
``test=release``           A release burst into a quad whose ports  5.2, 5.3
                           get no free slots. Every release is
                           applied. Then each lane of each quad,
                           from each FIFO entry, is starved and
                           offered a release at every edge: it
                           takes exactly ``REL_DEPTH`` before
                           ``relQ_ready`` falls, and exactly
                           ``REL_DEPTH - 1`` with an idle edge
                           between offers
``test=release_rate``      Every slot free: a quad takes a release  5.2
                           at every edge for one port and for the
                           ports in turn (100 in 100 cycles), and
                           600 of 800 when one slot in eight of
                           the port is taken by a copy
``test=starve``            Saturated multicast with configuration   5.6
                           accesses. Each completes, and each
                           bubble costs one cycle
``test=minimum``           Minima moved up and down on busy         4.7, 5.4
                           queues. ``SHARED`` returns to 0 when
                           every queue drains
``test=core_reset``        Core reset alone in mid-traffic, no      6.1, 6.3, 7
                           transfer until the sweep ends, registers
                           at zero, clamped releases, a counter
                           read caught in the crossing; then a
                           core reset released in test mode, with
                           each ``relQ_ready`` rising on its own
                           group's edge. A core reset in mid-burst
                           of releases, after which each starved
                           port takes exactly ``REL_DEPTH`` again
``test=fabric_reset``      Fabric reset alone in mid-traffic, a     6.2
                           write in the first fabric cycle after
                           it, a reset during a profile commit
``test=ahb``               ERROR cases, holding registers, unused   3.4, 4.2,
                           bits, admission disabled, hairpin, size  8.1 to 8.3
                           0, split, ``PEAK``, saturation and
                           clear-on-read
``test=shift``             Test mode with ``scan_en`` high under    6.1, 7
                           the core reset, a random stream on
                           ``scan_in`` for 3,300 shift periods,
                           the shift clock's period and duty, and
                           outputs held low; then the reset
                           released on the group clocks, each
                           ``relQ_ready`` rising 32 to 48 shift
                           periods later on its group's edge, a
                           short checked workload, and each
                           starved port taking exactly
                           ``REL_DEPTH`` releases
========================== ======================================== ============

The shift run gives the activity for the shift-mode power variant. It
checks no ``scan_out`` value, since the chains exist only in the final
netlist, where the project's scan shift simulation checks them.
``shift_clk_out`` is checked low in every functional cycle.

Sign-off repeats every run on the synthesized and final netlists from
random and all-ones memory contents, which covers the random profiles at
power-up.

7.2 Own checks
--------------

The project's own scripts cover the checks below, and ``make signoff``
runs each of them with its planted fault after both levels are built.

=============================== ===============================================
Check                           What it shows
=============================== ===============================================
Scan shift simulation           Every chain shifts a pattern through with the
                                four phased clocks, so a missing lockup latch
                                fails. A change of ``scan_en`` between load
                                and capture reaches every group in the same
                                shift cycle
Four-state reset simulation     No control output is unknown after reset
                                (Icarus)
Flat timing                     Setup and hold across the partition boundary
Shift-group offsets             Group shares and every offset of consecutive
                                groups at both corners
Floorplan and scan targets      Utilization, channels, pin sides, macro
                                orientation, chains and routing layers
SLVT share                      28% of cells at each level and in the whole
                                design
=============================== ===============================================

8. Estimates
============

The figures below are estimates and are replaced by measured ones when the
stated run exists.

=============================== ============== ===============================
Figure                          Estimate       Replaced by
=============================== ============== ===============================
Instances per partition         24,000         Count at the first placement
Area per instance               0.14 um2       Cell area at the first placement
Partition outline               80 x 102 um    Routed area at RTL freeze
Die outline                     720 x 120 um   Routed area at RTL freeze
Wires at the middle cut         330            Top global routing
Spine stage delays              62 ps, 35 ps   Extracted parasitics of the top
Cell power at peak              90 mW          Sign-off power of the workload
Peak power density              2.0 W/mm2      Sign-off power of the workload
=============================== ============== ===============================

Macro power and every figure that rests on the abstract macro views are
estimates until a characterised model is available.
