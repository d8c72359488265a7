.. ===========================================================================
.. interface.rst  Calpe-ADM ports, registers and behaviour
.. ===========================================================================

==========================================
Calpe-ADM Interface Specification
==========================================

1. Overview
===========

Calpe-ADM admits multicast packet descriptors for a 32-port shared-buffer
switch and keeps the accounting of the shared buffer. Every core cycle it can
accept one descriptor, check each of its copies against the limits of the
destination queue, and return a decision with the mask of surviving copies.
It keeps a counter word and a profile word for each of the 32 queues of each
of the 32 ports, integrates the shared-pool usage, and applies releases that
the egress queue managers send back. Software reaches the counters, the
profiles and the top registers through a 32-bit AHB-Lite slave on the fabric
clock.

This document gives everything that is visible at the ports of ``calpe_adm``.
Its timing figures are exact and are meant to be checked by a testbench.
The internal pipeline that produces them is described in the
microarchitecture document.

1.1 Conventions
---------------

A cycle is one period of ``core_clk`` unless the fabric clock is named. An
edge is a rising edge of the clock concerned. A transfer on a valid/ready
link happens at an edge at which both signals are sampled high. Sizes are in
cells of 128 bytes. Depths and charges are in units of 1/64 cell, written
"units" below. Bit fields are given as ``[msb:lsb]``.

2. Ports
========

2.1 Port list
-------------

The ports of ``calpe_adm`` are listed below. Direction is seen from the
design. The edge column gives the side of the outline that carries the pin.

====================== ===== ===== ============ =========================================
Port                   Dir   Width Edge         Function
====================== ===== ===== ============ =========================================
``core_clk``           in    1     north middle Core clock, 1.25 GHz
``core_rst_n``         in    1     north middle Core reset, active low, asynchronous
``desc_valid``         in    1     north middle Descriptor valid
``desc_data``          in    64    north middle Descriptor word (section 3.1)
``desc_ready``         out   1     north middle Descriptor ready
``dec_valid``          out   1     north middle Decision valid
``dec_data``           out   48    north middle Decision word (section 3.2)
``relQ_valid``         in    1     south        Release valid of quad Q (Q = 0 to 7)
``relQ_data``          in    20    south        Release word of quad Q (section 3.3)
``relQ_ready``         out   1     south        Release ready of quad Q
``fabric_clk``         in    1     west         Fabric clock, 400 MHz, asynchronous to the core
``fabric_rst_n``       in    1     west         Fabric reset, active low, asynchronous
``ahb_hsel``           in    1     west         AHB-Lite slave select
``ahb_haddr``          in    16    west         AHB-Lite address
``ahb_htrans``         in    2     west         AHB-Lite transfer type
``ahb_hwrite``         in    1     west         AHB-Lite write
``ahb_hsize``          in    3     west         AHB-Lite transfer size
``ahb_hready``         in    1     west         AHB-Lite ready of the bus
``ahb_hwdata``         in    32    west         AHB-Lite write data
``ahb_hrdata``         out   32    west         AHB-Lite read data
``ahb_hreadyout``      out   1     west         AHB-Lite ready of this slave
``ahb_hresp``          out   1     west         AHB-Lite response, 1 for ERROR
``test_mode``          in    1     west         Test clocking select, 0 in functional operation
``scan_en``            in    1     west         Scan shift enable, 0 in functional operation
``scan_in``            in    16    west         Scan chain inputs
``scan_out``           out   16    west         Scan chain outputs
``shift_clk_out``      out   1     west         Group 0 shift clock, for the tester (section 7)
====================== ===== ===== ============ =========================================

The release ports of quad Q are named ``rel0_valid`` to ``rel7_valid``, and
likewise for ``_data`` and ``_ready``. Release quad Q serves ports ``4Q`` to
``4Q+3``.

2.2 Port timing
---------------

The port budgets below apply in functional mode, counted from the mean clock
arrival at the registers behind the ports. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

=============================== ============== ================
Interface                       Clock          Input and output
=============================== ============== ================
Descriptor                      ``core_clk``   320 ps
Decision                        ``core_clk``   360 ps
Release                         ``core_clk``   280 ps
AHB-Lite                        ``fabric_clk`` 1.25 ns
Scan (shift mode)               group clock    1.6 ns
=============================== ============== ================

3. Data words
=============

3.1 Descriptor
--------------

The descriptor word on ``desc_data`` has the fields below.

========= ============ =========================================================
Bits      Field        Meaning
========= ============ =========================================================
[31:0]    ``bitmap``   Destination ports, bit p for port p
[38:32]   ``size``     Packet size in cells, 1 to 127
[43:39]   ``class``    Class, which is also the queue index at every port
[48:44]   ``ingress``  Ingress port
[63:49]   ``tag``      Tag, returned unchanged in the decision
========= ============ =========================================================

3.2 Decision
------------

The decision word on ``dec_data`` has the fields below.

========= ============ =========================================================
Bits      Field        Meaning
========= ============ =========================================================
[31:0]    ``mask``     Surviving copies, bit p for port p
[46:32]   ``tag``      Tag of the descriptor
[47]      ``split``    1 when the copies were charged the split charge
========= ============ =========================================================

3.3 Release
-----------

The release word on ``relQ_data`` has the fields below.

========= ============ =========================================================
Bits      Field        Meaning
========= ============ =========================================================
[1:0]     ``port``     Port within the quad, so the port is ``4Q + port``
[6:2]     ``queue``    Queue at that port
[19:7]    ``charge``   Charge to return, in units, as the decision set it
========= ============ =========================================================

3.4 Counter word
----------------

Each queue has a 46-bit counter word.

========= ============ =========================================================
Bits      Field        Meaning
========= ============ =========================================================
[21:0]    ``depth``    Queue depth in units (16 integer bits of cells)
[33:22]   ``admitted`` Admitted copies, saturating at 4,095
[45:34]   ``dropped``  Dropped copies, saturating at 4,095
========= ============ =========================================================

3.5 Profile word
----------------

Each queue has a 46-bit profile word. Profiles are not reset, so they hold
random contents after power-up until software writes them.

========= ============ =========================================================
Bits      Field        Meaning
========= ============ =========================================================
[15:0]    ``minimum``  Minimum guarantee in cells
[31:16]   ``limit``    Static limit in cells
[35:32]   ``alpha``    Dynamic-limit code, 0 to 15
[45:36]   ``spare``    Stored and read back, with no effect on admission
========= ============ =========================================================

4. Admission
============

4.1 Descriptor acceptance
-------------------------

``desc_ready`` is high in every cycle except those listed here.

* From the moment ``core_rst_n`` is asserted until the counter sweep after
  its release has ended (section 6.1). ``desc_ready`` falls without waiting
  for a clock edge.
* One cycle chosen by the top to give a waiting configuration access a free
  slot (section 5.6).

A descriptor is accepted at every edge at which ``desc_valid`` and
``desc_ready`` are both high. There is no other back pressure, so the unit
admits one descriptor per cycle at full load.

4.2 Copies
----------

Each bit set in ``bitmap`` requests a copy for that port, at the queue given
by ``class``. Before any check, the accepted bitmap is reduced as follows.

* The copy to the ingress port is removed, unless the ``HAIRPIN`` bit of that
  port is set.
* When ``ADM_EN`` is 0, every copy is removed.
* When ``size`` is 0, every copy is removed. ``STATUS.SIZE_ZERO`` is set
  by every accepted descriptor of size 0, whatever ``ADM_EN`` holds.

A removed copy is neither charged nor counted as a drop, and it uses no slot.
A descriptor whose copies are all removed still gets a decision, with an
empty mask. ``dec_data`` has a meaning only while ``dec_valid`` is high.

4.3 Check
---------

Each remaining copy is checked against the queue's profile. Let ``D`` be the
queue depth that the check sees (section 4.5), ``S = 64 * size`` the full
charge, ``N = D + S``, ``M = 64 * minimum`` and ``L = 64 * limit``. Let
``F`` be the free shared pool in units (section 4.6). The dynamic limit is

    ``G = floor(F * 2^alpha / 128)``

so alpha 7 gives the free pool itself, alpha 0 gives 1/128 of it and alpha 15
gives 256 times it. The copy survives when either condition holds.

* ``N <= M``, within the minimum guarantee.
* ``N <= L`` and ``N - M <= G``, within the static and the dynamic limits.

A copy that fails both is dropped.

4.4 Decision and charge
-----------------------

The decision for a descriptor accepted at edge A is presented with
``dec_valid`` high in the cycle that starts at edge A + 8, so the decision
latency is 8 cycles. ``dec_valid`` is high for exactly one cycle for every
accepted descriptor and low otherwise. Decisions leave in acceptance order.

Let ``n`` be the number of bits set in ``mask``. The class uses split
charging when its bit in ``SPLIT`` is set. Each surviving copy is charged

* ``ceil(S / n)`` units when the class uses split charging and ``n`` is at
  least 1, and ``split`` is then 1,
* ``S`` units otherwise, and ``split`` is then 0.

The split charge is rounded up, so the copies together are never charged less
than the packet. The egress side returns exactly the charge of each copy in
its release.

4.5 Depth seen by the check
---------------------------

Each port serves one slot in every cycle, numbered by the edge at which the
port reads its counter. The copies of a descriptor accepted at edge A take
slot A + 3 of their ports. Slots of a port are applied to its counters
strictly in slot order, each one as a read-modify-write of the newest value,
so the counters are exact.

The check of a copy in slot T of queue q sees

    ``D = d + P``

where ``d`` is the depth of q after every slot of that port up to and
including slot T - 10, and ``P`` is the sum of the full charges ``S`` of the
copies to q at that port in slots T - 9 to T - 1 that survived. Releases in
slots T - 9 to T - 1 are not yet subtracted. The check therefore never
admits more than the exact depth would allow, and may drop a copy that a
slower arrival would have admitted.

4.6 Free shared pool
--------------------

The shared usage of a queue is ``max(0, depth - M)``. ``SHARED_USED`` holds
the sum of the shared usage of every queue, in units, updated by the change
that every slot makes to it. The free pool is

    ``F = max(0, 64 * POOL_SIZE - SHARED_USED)``

The check of a copy in slot T uses the free pool that includes the changes of
every slot up to and including slot T - 17, of every port, and of no later
slot. ``SHARED_USED`` is therefore exact, while the dynamic limit lags the
charges by 17 cycles.

4.7 Counter update
------------------

At its write-back, each slot updates the newest counter word of its queue.

============================ =================================================
Slot                         Update
============================ =================================================
Surviving copy               ``depth`` plus the copy's charge, ``admitted`` plus 1
Dropped copy                 ``dropped`` plus 1
Release                      ``depth`` minus the charge, clamped at 0
Counter read                 Statistics cleared, after the word is captured
Profile write, second slot   None, but the shared usage is corrected
============================ =================================================

Both statistics saturate at 4,095. A release whose charge exceeds the newest
depth sets the depth to 0 and sets ``STATUS.UNDERFLOW``. The change in
shared usage is always computed from the clamped depth.

When a profile write changes the minimum of a queue, its second slot reports
``max(0, d - new minimum) - max(0, d - old minimum)`` for the newest depth
``d``, so ``SHARED_USED`` stays exact when a minimum changes under traffic.

5. Releases and configuration slots
===================================

5.1 Slot order
--------------

A slot of a port serves, in this order of priority, a copy of the descriptor
accepted three edges before (section 4.5), a waiting configuration access, and the head of the
port's release FIFO. A slot that serves none of them is idle.

5.2 Release acceptance
----------------------

Each port has a release FIFO of ``REL_DEPTH`` entries (4 in this design). A
release holds an entry of its port's FIFO from the edge that accepts it until
the edge of its slot (section 5.3).

``relQ_ready`` is a registered output. Outside the core reset and the sweep,
its value sampled at edge e is high exactly when each of the four FIFOs of
the quad had at least two free entries after edge e - 2, with a release
accepted at edge e - 2 counted as an entry. It is low from the moment
``core_rst_n`` is asserted until the sweep has ended. A release is accepted
at every edge at which ``relQ_valid`` and ``relQ_ready`` are both high.

The two free entries cover the releases that can be accepted at edges
e - 1 and e before the ready sees them. A FIFO therefore never holds more
than ``REL_DEPTH`` releases, no release is written into a full FIFO, and no
accepted release is ever lost. The rule has these consequences at the
ports.

* With empty FIFOs and every slot of one port taken, a release for that
  port offered at every edge is accepted exactly ``REL_DEPTH`` times, and
  ``relQ_ready`` falls at the edge that accepts the last of them. Offered
  with an idle edge between releases, it is accepted ``REL_DEPTH - 1``
  times, because the last entry is written only by two releases accepted at
  consecutive edges.
* While the slots of its ports are free, the quad accepts a release at every
  edge, whether the releases are for one port or for several. Each slot of
  a port that a copy or a configuration access takes costs the link up to
  two releases for that port.
* A FIFO of one port that fills lowers ``relQ_ready`` for all four ports of
  its quad, so a port that gets no free slots blocks the releases of its
  neighbours.

Release 1.0 of the design required three free entries instead of two, so a
FIFO held at most three releases and a port without free slots absorbed
three releases, not four. With free slots, releases for one port offered at
every edge were accepted at three edges in every five, while releases for
the ports in turn were accepted at every edge. The two releases differ only
in this rule.

5.3 Release timing
------------------

A release accepted at edge r enters its port's FIFO, and its slot is the
first idle slot of that port numbered r + 2 or later that no configuration
access takes. Releases of one port are applied in acceptance order.

5.4 Configuration accesses
--------------------------

The AHB slave reaches the counter and profile macros of a port through the
configuration engine, which takes free slots of that port.

============================ ======= ==========================================
Access                       Slots   Effect
============================ ======= ==========================================
Counter read                 1       Returns the newest word at its write-back
                                     and clears its statistics there
Profile read                 1       Returns the profile word at its slot
Profile write                2       The first slot reads the old profile. The
                                     second, the next slot of the port that no
                                     copy takes, writes the new one and corrects
                                     the shared usage
============================ ======= ==========================================

A counter read returns the newest counter word, which includes every slot of
the port before its own, and clears the statistics in the same write. Every
admitted or dropped copy therefore appears in exactly one counter read, until
its count saturates.

A profile write takes effect for every slot of the port after its second
slot. A copy whose slot comes before it is checked against the old profile.

5.5 Ordering between requests
-----------------------------

The cases below have a defined outcome.

* A copy and a release of one queue in flight together are applied in slot
  order, each to the newest value.
* A profile write against a descriptor's profile read: the copy uses the old
  profile if its slot comes before the second slot of the write, and the new
  profile otherwise.
* A counter read against write-backs: the read returns the word after every
  slot before it, and clears statistics only in its own write.
* Configuration accesses are performed one at a time, in the order in which
  the AHB slave accepts them.
* The order between a configuration access and a release that wait for the
  same port is free, apart from the priority of section 5.1.

5.6 Configuration starvation
----------------------------

While a configuration access is outstanding, the top counts core cycles
from its request. After 32 cycles without a response, it holds
``desc_ready`` low for one cycle, which gives every port a free slot, and
counts again. A configuration access therefore
costs at most one admission cycle for each slot that it needs. Throughput is
specified with no configuration access pending.

6. Resets
=========

6.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released through a
synchronizer. It must stay asserted for at least four cycles of
``core_clk``. A core reset clears the admission pipeline, the release FIFOs,
``SHARED_USED`` and the top registers, and leaves the profiles unchanged.
After its release, a sweep of 32 cycles writes zero to every counter word.

From the assertion of ``core_rst_n`` until the sweep has ended,
``desc_ready`` and every ``relQ_ready`` are low, ``dec_valid`` is low, and
no transfer is accepted on these links. ``desc_ready`` is first sampled high
at the 38th core edge after the first edge that samples ``core_rst_n`` high
(the 39th when the synchronizer takes one more cycle), and every
``relQ_ready`` one edge earlier. An AHB access to core state during this
time completes with an ERROR response. ``STATUS`` alone is answered by the
slave itself during this time, with ``SWEEP`` at 1 and its other bits at 0,
so software can poll for the end of the sweep. A ``STATUS`` read whose
address phase comes up to two fabric cycles after the assertion can instead
be performed after the sweep (section 6.3), and then reads ``SWEEP`` at 0.
After a core reset ``ADM_EN`` is 0, so no copy is admitted until software
sets it.

A release of a copy admitted before a core reset is applied like any other
(section 4.7). It is clamped at zero while its queue holds no newer copy,
and otherwise lowers the newer copies' depth. The egress side is therefore
reset with the core, or ``ADM_EN`` is set again only once every such
release has been returned.

6.2 Fabric reset
----------------

``fabric_rst_n`` is asserted asynchronously and released through a
synchronizer. A fabric reset alone resets the AHB slave and leaves admission
running. The crossing recovers from a reset of either side without a hung
handshake. ``fabric_rst_n`` has no minimum length.

The slave stops at the assertion. Every fabric edge from the assertion of
``fabric_rst_n`` until the release of its synchronizer resets the slave's
state, its request to the core and both holding registers, so no request is
launched and no access goes on after the assertion. A pulse that no fabric
edge samples resets them at the first two edges after it. ``ahb_hready``
must be high while ``fabric_rst_n`` is low and at the first fabric edge
after its release (section 8.1).

An address phase that the slave receives while its internal reset is still
held, in the fabric cycles just after ``fabric_rst_n`` rises, is recorded.
Its data phase is stretched with ``ahb_hreadyout`` low until the internal
reset ends, and the transfer is then performed normally.

A configuration access that is in the crossing when ``fabric_rst_n`` is
asserted is either performed whole, before any later access, with the data
that the slave had accepted, or not at all. No partially reset request
reaches the core.

6.3 Reset of the core alone during an access
--------------------------------------------

A configuration access that is in the crossing when ``core_rst_n`` is
asserted is either performed before the reset reaches the configuration
engine, and its data phase then completes with that result, even while the
core is in reset, or performed after the sweep, with its data phase
completing then. The same holds for the top registers. An access that has
not entered the crossing when the slave sees the reset is answered as one
during the reset (section 8.1).

7. Test
=======

``test_mode`` and ``scan_en`` are 0 in functional operation. With
``test_mode`` at 1 the core flops run on four shift clocks, each
``core_clk`` divided by 8, whose rising edges lag group 0 by 1.6 ns, 3.2 ns
and 4.8 ns. ``shift_clk_out`` carries the group 0 shift clock while
``test_mode`` is 1, from at most two shift periods after ``test_mode``
rises, and is held low while it is 0. Scan inputs and outputs
are timed against the shift clock of the group of the flop that they reach.
The scan chains, their order and their groups are given in the scan
definitions file delivered with each netlist.

``scan_en`` must reach every scan flop in the same shift cycle, between the
group 3 edge and the next group 0 edge. It is therefore retimed by one
unscanned flop on the group 3 shift clock before it is distributed, so a
change of ``scan_en`` at the port takes effect from the next group 0 edge
after the group 3 edge that samples it. The retiming flop is not on a
chain, and ``test_mode`` at 0 holds its output low.

Shifting changes the state of every scan flop. The clock gates of the
release FIFO entries are enabled by ``scan_en``, so shifting also overwrites
every entry. Functional operation after a shift must therefore start with
both resets, applied while ``scan_en`` is low: ``fabric_rst_n``, because the
fabric-domain flops shift too, and ``core_rst_n``, which empties the release
FIFOs (section 6.1). While ``test_mode`` is 1, ``core_rst_n`` must stay low
for at least eight shift periods.

8. AHB-Lite slave
=================

8.1 Transfers
-------------

The slave supports single 32-bit transfers. ``ahb_htrans`` NONSEQ and SEQ
start a transfer, IDLE and BUSY get a zero-wait OKAY response. Wait states
are inserted with ``ahb_hreadyout`` low until an access to core state has
been performed, in all its slots, so a completed write is in effect. An
ERROR response takes two cycles, as AHB-Lite requires.

A transfer gets an ERROR response in the cases below, and has no effect.

* ``ahb_hsize`` other than word, or an address that is not word aligned.
* An address outside the map of section 8.2.
* A write to a read-only word.
* An access to core state while the core is in reset or in its sweep,
  apart from a read of ``STATUS`` (section 6.1).

``ahb_hready`` must be high while ``fabric_rst_n`` is low and at the first
fabric edge after its release, as an AHB-Lite interconnect that is reset
with the master drives it. The slave's record of a pending data phase
relies on this to leave its power-up state and to drop an access that the
reset cut. The record has no reset and is cleared only at a fabric edge at
which ``ahb_hready`` is high: a pulse of ``fabric_rst_n`` that no fabric
edge samples leaves it set, and the first edge after the release is then
the one that drops the cut access. With ``ahb_hready`` low there, the slave
decodes the cut transfer again once its internal reset ends and performs
it, a write with the data then on ``ahb_hwdata``.

Local accesses that do not reach the core (``CNT_HI`` and
``PROF_HI`` reads, ``PROF_LO`` writes) take one wait state.

8.2 Address map
---------------

The map has one window for each port and queue, followed by the top
registers. In a queue window, the address is
``{2'b00, port[4:0], queue[4:0], word[1:0], 2'b00}``.

=============== ============= ====== ==================================================
Address         Name          Access Contents
=============== ============= ====== ==================================================
base + 0x0      ``CNT_LO``    RO     Counter word bits [31:0], and captures bits [45:32]
base + 0x4      ``CNT_HI``    RO     Bits [45:32] captured by the last low-word read
base + 0x8      ``PROF_LO``   RW     Profile word bits [31:0]
base + 0xC      ``PROF_HI``   RW     Profile word bits [45:32]
0x4000          ``CTRL``      RW     Bit 0 ``ADM_EN``
0x4004          ``POOL_SIZE`` RW     Bits [19:0], shared pool in cells
0x4008          ``SPLIT``     RW     Bit c set for split charging of class c
0x400C          ``HAIRPIN``   RW     Bit p set to keep the copy to ingress port p
0x4010          ``SHARED``    RO     ``SHARED_USED`` in units
0x4014          ``PEAK``      RW     Peak of ``SHARED_USED``, a write sets it to the current value
0x4018          ``STATUS``    RW     Bit 0 ``SWEEP`` (RO), bit 1 ``UNDERFLOW``, bit 2 ``SIZE_ZERO``
=============== ============= ====== ==================================================

The base of the window of port p and queue q is ``p * 512 + q * 16``.
``UNDERFLOW`` and ``SIZE_ZERO`` are sticky and are cleared by writing 1.
Unused register bits read 0 and ignore writes. All top registers reset to 0
on a core reset, apart from ``STATUS.SWEEP``.

A read of ``SHARED`` or ``PEAK`` returns the value when the read reaches the
core clock domain, so the slots that it includes are free while traffic
runs. A write to ``CTRL``, ``POOL_SIZE``, ``SPLIT`` or ``HAIRPIN`` applies to
every descriptor accepted after its data phase ends, and may apply to
descriptors accepted from its address phase on. Software that needs an
exact outcome changes these registers while the traffic that they affect is
idle.

8.3 Two-word accesses
---------------------

A read of ``CNT_LO`` or ``PROF_LO`` reads the whole 46-bit word from the
core, returns bits [31:0] and keeps bits [45:32] in a read holding register.
A read of ``CNT_HI`` or ``PROF_HI`` returns that register in bits [13:0]
without reaching the core, whichever queue and word it came from. Software
reads the low word first.

Writes leave the read holding register unchanged. A write of ``PROF_LO``
is kept in a write holding register and reaches no macro. A write of ``PROF_HI`` commits bits [13:0] of its data with the held
low word as one 46-bit profile, and the held low word stays for later
commits. A write to ``CNT_LO`` or ``CNT_HI`` gets an ERROR response. Both
holding registers reset to 0 on a fabric reset. A read cut by a fabric reset
loads no holding register, and a cut counter read that is performed clears
the statistics that it read.
