.. ===========================================================================
.. design_review.rst  Calpe-ADM review findings and their fixes
.. ===========================================================================

================================
Calpe-ADM Design Review
================================

1. Findings
===========

The table gives each finding of the Calpe-ADM design review of the
architecture plan (rows A1 to A12, in its order), of the second review of
the later changes (rows B1 to B5), and of the release-ready change of
release 1.1 and its review (rows C1 to C9), of the clock gating of
release 1.2 and its review (rows D1 to D4), and of the gated forwarding
register and the release FIFO's assertion guard of release 1.2 and their
review (rows D5 to D8), with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A minimum raised or lowered on a non-empty queue leaves ``SHARED_USED``
       wrong once the queue drains
     - Serious
     - A profile write takes two slots, and the second reports the change of
       shared usage at the newest depth (Interface 4.7, 5.4)
     - ``test=minimum``, model ``test_shared_used_returns_to_zero``
   * - A2
     - A registered ``relQ_ready`` accepts releases into a full FIFO, and the
       lost charge stays in the depth
     - Serious
     - Ready only while every FIFO of the quad has two free entries, counting
       the release being written, and the blocking of the quad is stated
       (Interface 5.2). Release 1.0 kept three, which counted one release
       too many in flight (row C1)
     - ``test=release``, model ``test_random_releases_never_overflow`` and
       ``test_release_bound_one_entry_short_overflows``
   * - A3
     - A release after a core reset alone wraps the swept depth and empties the
       free pool
     - Serious
     - Release clamped at zero, pool change from the clamped depth, sticky
       ``UNDERFLOW`` (Interface 4.7, 6.1)
     - ``test=core_reset``, model ``test_release_after_core_reset_is_clamped``
   * - A4
     - ``desc_ready`` and ``relQ_ready`` still accept transfers for some edges
       after the reset asserts
     - Serious
     - Ready outputs gated late by the asynchronous reset output and by the
       partition ``rst``, each release port by a synchronizer beside it
       (Microarchitecture 4.2)
     - ``test=core_reset``
   * - A5
     - The kit's macro models OR each write into the old word and turn to X on
       an unknown write address
     - Serious
     - The wrappers carry the project's own models with a plain write and the
       old word on the write edge, and write enables are reset
     - Every testbench run on the RTL, and sign-off's gate-level runs from
       random and all-ones memory on the partition's netlists (run Q10)
   * - A6
     - One source point per bump gives about 3.4% of drop at the top alone,
       against 2.4% in all
     - Serious
     - Sources spread over each pad footprint, wide M8 and M9 under the bumps,
       1.8% top and 0.6% partition (Design Plan 6.2)
     - Early drop analysis of the placed top, run T1 (1.07% on VDD, 1.20% on
       VSS). Sign-off's ir on the routed top, run T8: 3.27% on VDD and 3.73%
       on VSS in functional mode, over the 1.8% top share and still open,
       and 0.59% in shift mode
   * - A7
     - A size target tuned at synthesis is overrun by 2,200 to 3,100 hold
       buffers after the clock tree
     - Serious
     - Count compared at placement, ``REL_DEPTH`` set then, outline from the
       routed area at RTL freeze (Design Plan 3.2, 8)
     - Counts of every placement in the run table, from run Q1 on
   * - A8
     - Partition and fabric flops on unbalanced trees give group offsets near
       1.70 to 1.80 ns
     - Serious
     - 40 ps insertion window per group, partition clock pins on the register
       tree, fabric shift path padded (Design Plan 5.2)
     - Shift-group offset script at both corners on the routed top (run
       T7): shares pass, the window and offsets miss (sinks -157 to +157 ps
       from the common insertion delay, offsets 1,163 to 2,018 ps)
   * - A9
     - A chain crossing to the next group without its lockup latch passes
       timing and loses a bit per shift
     - Serious
     - Crossing rule checked by simulation with the four phased clocks, and
       by the top's scan definitions writer
     - Scan shift simulation, which fails with one lockup latch removed, and
       ``write_top_scandef.py --plant``
   * - A10
     - Random profiles at power-up admit copies outside the shared pool
     - Minor
     - ``ADM_EN`` resets to 0 and clears every bitmap (Interface 4.2)
     - ``test=ahb`` (admission disabled), model
       ``test_admission_disabled_clears_bitmap``, and the partition's
       gate-level runs from random memory (run Q10)
   * - A11
     - A drop count wraps in 3.3 us, faster than software reads all counters
     - Minor
     - Both statistics saturate at 4,095 and clear on read (Interface 3.4)
     - ``test=ahb``, model ``test_statistics_saturate_and_clear_on_read``
   * - A12
     - Back-to-back polling under full multicast costs about 1.5% of
       throughput
     - Minor
     - Cost bounded at one admission cycle per slot, throughput specified with
       no access pending (Interface 5.6)
     - ``test=workload``, ``test=starve``
   * - B1
     - A counter read over AHB loses the statistics of copies still in the
       pipeline
     - Serious
     - The read returns the newest word at its write-back, where the
       statistics are cleared (Interface 5.4)
     - ``test=random`` (every copy in exactly one read), model
       ``test_counter_read_returns_copies_in_pipeline``
   * - B2
     - A ``scan_en`` change reaches the four shift groups in different shift
       cycles
     - Serious
     - ``scan_en`` retimed through one unscanned flop on the group 3 shift
       clock and gated by ``test_mode``, so every group sees the change
       between 4.8 and 6.4 ns (Interface 7). Shift mode times the retimed
       enable against every group clock
     - The scan shift simulation checks at gate level that the partitions'
       ``scan_en`` pins change exactly once, at the group 3 edge, and stay
       low in functional mode, and fails with the flop moved to group 1. The
       RTL testbench has no such check, because the enable shows at no port
   * - B3
     - The scan ports have no shift clock or phase at the boundary
     - Serious
     - Port ``shift_clk_out`` (Interface 2.1, 7)
     - Every run checks ``shift_clk_out`` low in functional mode, and
       ``test=shift`` checks its period and duty in test mode. ``test=shift``
       and ``test=core_reset`` release a core reset in test mode and check
       that each ``relQ_ready`` rises on its own group's edge, a quarter
       shift period per group after ``shift_clk_out``, so a stopped or
       misphased group divider fails
   * - B4
     - An AHB access just after a fabric reset is accepted and lost
     - Serious
     - The address phase is recorded and its data phase stretched until the
       internal reset ends (Interface 6.2)
     - ``test=fabric_reset`` (write in the first fabric cycle)
   * - B5
     - An asynchronous reset assertion can pass a corrupted configuration write
       to the running core
     - Serious
     - Logic flops are reset synchronously, and the crossing payload is
       unreset and held stable. The AHB slave's state, request and holding
       registers are reset at every fabric edge from the assertion of
       ``fabric_rst_n``, through the synchronizer's asynchronous output
       (Microarchitecture 4.2, 4.3)
     - ``test=fabric_reset`` (reset during a profile commit),
       ``test=reset_cut``, and sign-off's crossing check on the routed top
   * - C1
     - Release 1.0 keeps three entries free where two suffice. A port without
       free slots absorbs three releases, not four, and releases for one port
       offered at every edge with free slots are accepted at three edges in
       every five
     - Serious
     - Ready bound ``REL_DEPTH - 2`` by ECO in release 1.1, and the FIFO's
       assertion tightened to no write into a full FIFO (Interface 5.2)
     - ``test=release`` (a starved port takes exactly ``REL_DEPTH``),
       ``test=release_rate``, model
       ``test_blocked_port_absorbs_release_burst`` and
       ``test_release_rate_with_free_slots``
   * - C2
     - The ECO copies the new cone up to register outputs and ports, so its
       leaves add about 100 um of wire to ``rst_q``, ``sweeping`` or the
       ``rst`` pin. At 18 fF more, paths from ``rst_q`` fall from +25.6 to
       -93.9 ps (SS) all over the lanes, and the pin's capacitance in the
       partition's view rises from 0.6 to about 25 fF
     - Serious
     - Only gates whose value no release 1.0 net carries are copied (ten),
       and each leaf joins the buffered copy of its value that the old cone
       read, so ``rst`` is taken from the old cone's buffer ``place8192``
     - ECO stage report of the cones, partition ECO sign-off timing, flat
       timing, and the top's sign-off on the new views
   * - C3
     - The top re-signed on the release 1.0 design file simulates the 1.0
       partition RTL and bench, tests nothing of the change, and its levels
       check finds no partition run on the same RTL
     - Moderate
     - The top's ECO configuration reads its own design file with the
       patched RTL and bench, the ECO views and GDS, and the partition ECO
       run's report
     - Top ECO sign-off (bench, levels)
   * - C4
     - The plan signs off the ECO with the tool alone and leaves out flat
       timing, the scan shift simulations, the four-state run and the SLVT
       share, while the changed path starts at the partition's ``rst`` pin
     - Moderate
     - ``make signoff`` runs every own check on the ECO'd partition with the
       released top, each with its planted fault
     - Release 1.1 summary
   * - C5
     - A starved port that is offered a release at every second edge stops at
       three entries, so "a port at full load absorbs exactly ``REL_DEPTH``"
       holds only for back-to-back releases
     - Moderate
     - Interface 5.2 states ``REL_DEPTH`` for back-to-back releases and
       ``REL_DEPTH - 1`` with gaps. Counting the transfer of the current
       edge would reach ``REL_DEPTH`` with gaps, but brings the link's pins
       into the cone and is left out of this ECO
     - ``test=release`` (back-to-back and gapped bursts)
   * - C6
     - Release 1.0 loses rate with free slots only when successive releases
       are for one port. With the ports in turn it accepts one per edge
     - Minor
     - Interface 5.2 gives three in five for one port and full rate for the
       ports in turn
     - ``test=release_rate``
   * - C7
     - With every release for one port, each slot of that port taken by a
       copy costs the link two releases, so one taken slot in eight gives
       12,002 of 16,000
     - Minor
     - Stated in Interface 5.2. A bound on the next count would reach the
       slot limit, but brings the slot choice into the cone and is left out
     - ``test=release_rate``
   * - C8
     - After a shift the FIFO counts and ``relQ_ready`` hold scan data, and
       the interface did not require a core reset before functional traffic
     - Minor
     - Interface 7 requires a core reset applied with ``scan_en`` low
       before functional operation, which empties the FIFOs
     - ``test=shift`` (a starved port takes exactly ``REL_DEPTH`` after the
       return from shift)
   * - C9
     - A draft partition ECO configuration named release 1.0's synthesis
       and database, so equivalence would have compared the old netlist
     - Minor
     - The ECO configuration names the patched synthesis and the ECO's
       database, with a ``[frozen]`` table against release 1.0 and goals
     - Partition ECO sign-off (equiv, frozen, goals)
   * - D1
     - The new gates of the release data and the configuration request take
       their enables from input pins (``rel_valid``, ``cfg_valid``); a gate's
       latch closes at its own clock pin, which sees the clock ahead of the
       flops' leaf, so the enable path is shorter than the port's budget
     - Warning
     - The gates' enable paths are timed as clock-gating checks at every
       corner against the ports' budgets, as the partition's registers are
     - Partition sign-off (slack, gating checks; sdc port budgets)
   * - D2
     - At peak load a port whose FIFO is full keeps ``rel_valid`` high while
       ``rel_ready`` is low, so a release data register gated by
       ``rel_valid`` alone loads on every edge and saves nothing
     - Note
     - The gate's enable is ``rel_valid && rel_ready``, the edges at which a
       release is taken; ``rel_ready`` is a register
     - ``test=release``, ``test=release_rate``, ``test=workload``
   * - D3
     - Each slice of the gated register wrote part of one output variable
       from its own ``always_ff`` block, which lint reports as multiple
       drivers and some tools reject
     - Note
     - Each slice keeps its own register and drives its part of the output
       by a continuous assignment
     - Sign-off design check (portable forms) on both configurations
   * - D4
     - The profile-write bounds are packed as one word of three ``DEPTH_W``
       fields and a sign, so narrower minima would shift the fields
     - Note
     - None needed: both minima are declared ``DEPTH_W`` bits wide, and the
       packing is sized from ``DEPTH_W``
     - ``test=minimum``, ``test=random`` (profile writes)
   * - D5
     - The gates of ``forward_word`` took their enable from the hit itself,
       which comes through the slot choice (``rst_q``, ``slot_enable``,
       ``take_copy``, the ``slot_queue`` multiplexer and the compare); a
       gate's enable must arrive about 100 ps before the flops' data, so
       the enable path was expected to miss setup
     - Serious
     - The gates load on a superset of the hits that comes from registers
       alone: on a copy slot the compare with the copy's queue, on any other
       slot every write. ``forward_hit`` keeps the exact compare. Run Q24,
       with the first enable, met it by 7.5 ps after repair
     - Partition sign-off (slack, gating checks); the forwarding paths'
       report (``flow/common/forward_paths.tcl``) on runs Q23 to Q25
   * - D6
     - The saving rests on the workload's class order: the bench takes the
       class as the cycle count modulo four and a write lands ten slots
       after its read, so the write and the read meet on about 1.6% of the
       lanes' edges. With one class in use every edge would load, and the
       16 new gates would draw more than before
     - Warning
     - The record states that the figure holds for the workload's class
       order, not for every traffic at peak load; the comment in
       ``adm_lane.sv`` no longer gives a rate
     - ``test=workload`` (sign-off power)
   * - D7
     - Could ``forward_word`` be read on an edge at which it was not loaded
       (reset, the sweep, configuration and profile-write slots, the return
       from shift)?
     - Note
     - None needed: ``forward_hit`` is set only on an edge at which the
       gates also load, it is clear after reset, and both shift together
     - ``test=queue``, ``test=starve`` (copies read the forwarded word on
       40% of the edges), ``test=workload``, ``test=shift``,
       ``test=core_reset``
   * - D8
     - The release FIFO's guard of its assertions could hide a real
       overflow after reset, or reach synthesis
     - Note
     - None needed: the guard is set by the first edge with ``rst`` high
       and every later edge with ``rst`` low is judged; it sits under
       ``ifndef SYNTHESIS``, and the declared start of 0 holds in Verilator
       and Icarus
     - Top sign-off gate simulation; ``scripts/fifo_reset_trace.py``
       (check, and the planted overflow caught after reset)

"Interface", "Microarchitecture" and "Design Plan" give sections of the
Calpe-ADM Interface Specification, the Calpe-ADM Microarchitecture and the
Calpe-ADM Design Plan. Testbench runs are named by their plusargs, model
tests are those of the reference model under pytest, and "planned" marks a
run or fix that is not built yet.
