.. ===========================================================================
.. microarchitecture.rst  Calpe-ADM pipeline and partition interface
.. ===========================================================================

=================================
Calpe-ADM Microarchitecture
=================================

1. Structure
============

The top level ``calpe_adm`` holds the descriptor path, the charge and
shared-pool logic, the AHB-Lite slave, the configuration engine and the test
clocking. Eight identical hardened partitions ``adm_quad`` (``u_quad0`` to
``u_quad7``) each serve one quad of four ports, so partition ``q`` serves
ports ``4q`` to ``4q+3``. Each partition holds four lanes ``adm_lane``, one
for each port.

The units are listed below.

===================== ========== ================================================
Unit                  Level      Function
===================== ========== ================================================
``adm_pkg``           both       Widths and the sizing parameter ``REL_DEPTH``
``adm_lane``          partition  Slot choice, counter and profile read,
                                 forwarding, in-flight sum, checks,
                                 write-back, pool delta
``adm_rel_fifo``      lane       Release FIFO of ``REL_DEPTH`` entries
``adm_counter_ram``   lane       Wrapper of ``fakeregfile_32x46`` (1R1W)
``adm_profile_ram``   lane       Wrapper of ``fakeram_32x46`` (single port)
``adm_quad``          partition  Port registers, configuration decode, survive
                                 and pool-delta outputs
``adm_spine``         top        Broadcast and return repeater stages
``adm_charge``        top        Survivor mask, survivor count, charge per copy,
                                 decision register
``adm_pool``          top        Shared-pool integration and free-pool broadcast
``adm_ahb``           top        AHB-Lite slave on the fabric clock, crossing
``adm_cfg``           top        Register file and configuration engine on the
                                 core clock
``adm_test_clock``    top        Shift clock dividers and group clock muxes
``adm_clock_gate``    both       Wrapper of the kit's integrated clock gate
``adm_clock_mux``     top        Wrapper of a clock multiplexer
``adm_sync``          top        Two-flop synchronizer
``adm_reset_sync``    top        Reset synchronizer
===================== ========== ================================================

2. Pipeline
===========

2.1 Admission edges
-------------------

Edges are counted from the edge A that accepts a descriptor. The slot of its
copies is ``T = A + 3``. The table fixes every register edge of the
admission path.

====== ========= ==================== ================================================
Edge   Slot      Place                Register
====== ========= ==================== ================================================
A      T - 3     top, north middle    Descriptor input register
A + 1  T - 2     top spine            Broadcast repeaters, bitmap already reduced
A + 2  T - 1     partition north edge Quad input register (``bc_``)
A + 3  T         lane                 Counter and profile macros sample the address
A + 4  T + 1     lane                 Read data with forwarding, in-flight sum
A + 5  T + 2     partition output     Survive bits (``srv_mask``)
A + 6  T + 3     top spine            Return repeaters
A + 7  T + 4     top middle           32-bit survivor mask
A + 8  T + 5     top middle           Decision register, survivor count as a reciprocal
A + 9  T + 6     top middle           Product of size and reciprocal, carry-save
A + 10 T + 7     top middle           Charge per copy
A + 11 T + 8     top spine            Charge repeaters
A + 12 T + 9     partition north edge Quad input register (``wb_charge``)
A + 13 T + 10    lane                 Counter write, pool delta register
====== ========= ==================== ================================================

The reduction of the bitmap (ingress copy, ``ADM_EN``, size 0) lies between
the descriptor input register and the broadcast repeaters.

2.2 Shared-pool loop
--------------------

A slot ``T`` writes back at ``W = T + 10``. Its pool delta then moves as
follows.

====== ==================== ===============================================
Edge   Place                Register
====== ==================== ===============================================
W      lane                 Pool delta of the slot
W + 1  partition output     Sum of the four lanes (``pool_delta``)
W + 2  top spine            Four deltas of each half as a carry-save pair
W + 3  top middle           Eight deltas reduced to one carry-save pair
W + 4  top middle           Resolved sum of the eight deltas
W + 5  top middle           ``SHARED_USED``
W + 6  top middle           Free pool
W + 7  top spine            Broadcast repeaters
W + 8  partition north edge Quad input register (``pool_free``)
====== ==================== ===============================================

The check of slot ``T'`` runs between edges ``T' + 1`` and ``T' + 2`` and
uses the free pool registered at ``T' + 1``. It therefore includes the
deltas of slots ``T <= T' - 17``, which is the lag that the interface
specification states.

2.3 Lane hazards
----------------

Three hazards set the design of the lane.

1. The check reads a counter that up to nine younger slots have not yet
   written. The lane adds the full charge of each surviving copy of the same
   queue in slots ``T - 9`` to ``T - 1``. The write of slot ``T - 10`` lands
   on edge ``T``, the edge at which slot ``T`` reads, and the macro then
   returns the old word, so that write is taken from the forwarding path.
   The forwarded word is held on a gated clock. Its gates load on every
   write of a slot that is not a copy, and on a copy slot only when the
   write's queue is the copy's, so their enable comes from registers.
2. The write-back of slot ``T`` at ``T + 10`` must start from the newest value
   of the queue, not from the value read at ``T``. Each stage of the lane's
   slot pipeline takes the word being written whenever its queue matches, so
   the last stage always holds the newest word without a priority mux.
3. The check of slot ``T`` depends on the survive bit of slot ``T - 1`` when
   both are copies to one queue. Both outcomes are computed ahead, and the
   survive bit of ``T - 1`` selects between them in the last gates before the
   survive register.

The first and third hazards are on the path that must meet 0.8 ns within the
SLVT limit, so the in-flight sum of slots ``T - 9`` to ``T - 2`` is formed
in the cycle before the check.

2.4 Configuration slots
-----------------------

A configuration request enters the partition's ``cfg_`` input register at
edge c and waits in its lane. It takes the first slot ``T >= c + 1`` that
carries no copy, ahead of the release FIFO. Every configuration response
is taken at the write-back ``T + 10`` of its last slot and leaves through the
partition output register at ``T + 11``. A profile write answers with
``cfg_rdata`` at zero. The partition holds one request at a time, so the top
waits for ``cfg_done`` before it sends the next. A profile write uses two slots: the
first reads the old profile, the second writes the new profile at its own
edge, reads the counter, and reports the correction of the shared usage at
its write-back.

The configuration bus passes through the spine, with one register stage
for quads 0 to 3 and two for quads 4 to 7. While a request is outstanding,
the top counts core cycles from its issue to its response. When the count
reaches 32, the top holds ``desc_ready`` low for one cycle and restarts the
count, so a profile write under saturated traffic costs at most two cycles.

2.5 Sweep
---------

The partition's ``rst`` input is registered inside the partition. While it
is high the lane pipeline, the FIFOs and every write enable are cleared.
After it falls, each lane writes zero to queues 0 to 31 in 32 consecutive
cycles. ``rel_ready`` stays low while ``rst`` is high and during the sweep.
The top keeps ``desc_ready`` low for 36 cycles after the release of its
core reset synchronizer, which covers the two register stages of ``rst`` and
the sweep.

3. Partition interface
======================

3.1 Ports
---------

Every input and output of ``adm_quad`` is registered inside the partition.
Ports are listed below with the side of the partition that carries them.

==================== ===== ===== ====== ==================================================
Port                 Dir   Width Edge   Function
==================== ===== ===== ====== ==================================================
``clk``              in    1     north  Core clock of the partition's shift group
``rst``              in    1     north  Synchronous reset, active high
``scan_en``          in    1     north  Scan enable, also the clock gates' test enable
``scan_in``          in    4     north  Scan segment inputs
``scan_out``         out   4     north  Scan segment outputs
``bc_bitmap``        in    4     north  The quad's four bits of the reduced bitmap
``bc_size``          in    7     north  Packet size in cells
``bc_class``         in    5     north  Queue index
``pool_free``        in    26    north  Free shared pool in units
``pool_delta``       out   25    north  Change of the quad's shared usage, two's complement
``pool_underflow``   out   1     north  A release was clamped at zero depth
``wb_charge``        in    13    north  Charge per surviving copy, in units
``cfg_valid``        in    1     north  Configuration request for this quad
``cfg_op``           in    2     north  0 counter read, 1 profile read, 2 profile write
``cfg_port``         in    2     north  Port within the quad
``cfg_queue``        in    5     north  Queue
``cfg_wdata``        in    46    north  Profile word to write
``cfg_done``         out   1     north  Response valid, one cycle
``cfg_rdata``        out   46    north  Counter or profile word
``srv_mask``         out   4     north  Survive bits of the four ports
``rel_valid``        in    1     south  Release valid
``rel_data``         in    20    south  Release word
``rel_ready``        out   1     south  Release ready
==================== ===== ===== ====== ==================================================

``pool_free``, ``bc_*`` and ``wb_charge`` are shared by all eight
partitions. ``cfg_valid`` is driven for one partition at a time, and
``cfg_op``, ``cfg_port``, ``cfg_queue`` and ``cfg_wdata`` are shared.
``cfg_rdata`` is zero in cycles without ``cfg_done``.

3.2 Port timing inside the partition
------------------------------------

With every port registered inside the partition, each partition port has
one register and a short wire between the pin and the register, and the top
sees full cycles between its own registers and the partition's pins.

4. Clocks and resets
====================

4.1 Clock groups
----------------

``adm_test_clock`` divides ``core_clk`` by 8 into four shift clocks, whose
rising edges lag group 0 by 2, 4 and 6 core cycles. A clock mux for each
group selects ``core_clk`` while ``test_mode`` is 0 and the group's shift
clock while it is 1. Group g clocks ``u_quad{2g}``, ``u_quad{2g+1}`` and
its share of the top flops. The top's flops are given to the groups by
location, west to east, following the partitions beneath them. The
fabric-domain flops use ``fabric_clk`` in functional mode and the group 0
shift clock in test mode, through their own mux.

4.2 Resets
----------

Each reset input has a synchronizer with two outputs.

========================= ================================ ===========================
Output                    Assertion                        Use
========================= ================================ ===========================
Asynchronous reset        Asynchronous, released after two Late gating of ready outputs,
                          clock edges                      reset of the AHB slave
Synchronous reset         Two clock edges after the input, Reset of every other flop
                          released likewise
========================= ================================ ===========================

Ready outputs are gated by both outputs, so they stay low until the logic
behind them has left reset. The AHB slave's state, request and both holding
registers are reset by both outputs of the fabric reset synchronizer. Every
fabric edge from the assertion of ``fabric_rst_n`` therefore finds the slave
in reset, and a pulse that no edge samples still holds the asynchronous
output until two edges after it. No logic flop is reset asynchronously, so
a reset never lands on some flops of a register and misses others.

4.3 Crossing
------------

The AHB slave and the configuration engine exchange requests by a
four-phase handshake. The fabric side loads the request payload (operation,
port, queue and profile word) into registers without reset, raises
``req``, and changes the payload only while ``req`` and the synchronized
``ack`` are both low. The core side captures the payload when the
synchronized ``req`` rises, performs the access, returns the response in
registers without reset, and raises ``ack``. ``ack`` falls after ``req``
falls. The core side also sends a ``busy`` level, high from the capture until
``ack`` falls, and a ``down`` level, high during core reset and sweep. The
fabric side raises a new ``req`` only while the synchronized ``ack`` and
``busy`` are both low, and gives an ERROR response to any access to core
state while the synchronized ``down`` is high.
