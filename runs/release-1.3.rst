.. ===========================================================================
.. release-1.3.rst  Release 1.3 of Calpe-ADM: AHB slave at a reset
.. ===========================================================================

================================================
Release 1.3: the AHB slave at a reset
================================================

1. Summary
==========

Release 1.3 mends two faults of the AHB-Lite slave (``rtl/adm_ahb.sv``,
in the top level) at a reset, and corrects or completes ten statements of
the interface specification and the integration notes. The partition is
unchanged: its RTL, constraints and flow are release 1.2's, and the
release run rebuilt it equal to release 1.2 file for file. The top was
laid out again from synthesis with the release 1.2 flow.

Release 1.3 is commit a1d7395. Its release run, in a clean clone with an
empty build folder, rebuilt the partition equal to run Q26 and laid out
the top again (run T18), and both levels give SIGNOFF PASS (29 checks at
the partition, 30 at the top) with every own check and its planted fault
(section 6). The bench's new cases fail on release 1.2's RTL and pass on
release 1.3's, at RTL and in sign-off's gate-level runs (section 4).

2. The fabric reset
===================

2.1 Cause
---------

``u_fabric_reset`` left its asynchronous output open, so the slave's
state, request and holding registers were reset only by the synchronized
fabric reset, two fabric edges after ``fabric_rst_n`` fell, and not at all
when no fabric edge sampled the pulse. In those two edges the slave ran on:
``S_IDLE`` went to ``S_LAUNCH``, ``S_LAUNCH`` loaded ``req_wdata`` from an
``ahb_hwdata`` that the reset master no longer drove and raised ``req``,
and ``S_REQUEST`` ended the cut access's data phase after the reset. A
pulse between two fabric edges left the slave's state, request and read
holding register as they were, so the next access got the cut access's
data or response, and at power-up the slave could keep its power-up state
and leave the first access to the core unanswered.

2.2 Fix
-------

The synchronizer's asynchronous output (``fabric_rst_async``) joins the
slave's reset of its state, its request and both holding registers
(``stop = rst | rst_async``). That output is high from the assertion of
``fabric_rst_n`` until two fabric edges after its release, so every fabric
edge in that time resets them, and a pulse that no edge samples still
resets them at the two edges after it. The reset stays synchronous: the
output is taken at the flops' data inputs, so no new asynchronous clear
is added and no register can be reset in part by it. The crossing payload
stays unreset, as before. The address-phase record ``active`` keeps no
reset, so an address phase taken in the fabric cycles after the release
is still stretched and performed; a cut access is dropped from it because
``ahb_hready`` is high while ``fabric_rst_n`` is low, which the interface
specification now states (section 8.1).

The path from ``fabric_rst_n`` through the synchronizer's clear to the
slave's flops is timed by the existing bound of one core period from the
reset pins (``set_max_delay 800`` in both modes), and the path from the
synchronizer's flop to them as a path of the fabric clock. The SDC's
comment ("Both resets assert asynchronously through the clear of their
synchronizer") and the reason of the reset crossing entry of the top's
sign-off configuration ("asynchronous assertion, synchronized release")
stand as written and are true of the new slave, so neither file changed.

3. ``STATUS`` just after the assertion of ``core_rst_n``
=========================================================

A ``STATUS`` read decoded in ``S_IDLE`` while the synchronized ``down``
was still low went to ``S_LAUNCH``, and ``S_LAUNCH`` turned every access
into ERROR once ``down`` was seen, ``STATUS`` reads included. ``S_LAUNCH``
now answers a ``STATUS`` read there as ``S_IDLE`` does, with ``SWEEP`` at
1 and no request. A read that has already raised its request waits in the
crossing through the reset and the sweep and then reads ``SWEEP`` at 0,
which the interface specification states (section 6.1). In the bench's
sweep this happens for address phases up to 2.4 ns after the fall; from
2.85 ns on the read returns 1.

4. Tests
========

The bench gets the cases below (``test_reset_cut``). The master and the
interconnect are reset with ``fabric_rst_n``: the master drives IDLE and
inverted write data from the assertion, and ``ahb_hready`` is high.

* A ``PROF_HI``, a ``HAIRPIN`` and a ``SPLIT`` write cut 154 ps into their
  data phase, before the master drives the data, by a reset held over two
  and over three fabric edges. Each word reads back old or wholly new, and
  a later ``PROF_HI`` write commits a cleared low word.
* A ``PROF_LO`` read and a ``SPLIT`` write cut at eight points from 0.4 to
  9.4 ns by pulses over none, one and two fabric edges, each followed zero
  to two fabric cycles after the release by a ``HAIRPIN`` read (its own
  data) or a ``PROF_HI`` read (0). The next access must end OKAY with its
  own data within 48 core cycles.
* A ``STATUS`` read swept from -3.0 to +7.8 ns around the fall of
  ``core_rst_n`` in 0.45 ns steps, one core reset of six cycles a step. No
  read may end in ERROR, a 1 must come after the fall, and a 0 only from a
  read that completes outside the reset and the sweep.
* At power-up, a fabric reset pulse that no fabric edge samples, then a
  ``PROF_HI`` write as the first access to the core, a ``CTRL`` read and a
  ``PROF_HI`` read of the cleared read holding register.

Sign-off allows twelve runs a bench. The partition's bench had eleven and
gets ``test=reset_cut``, which starts from the power-up pulse. The top's
bench has twelve, so its ``fabric_reset`` run goes on with the cut and
``STATUS`` cases after its own checks, which stay as they were; the
power-up case runs in the partition's bench only, where the slave is RTL
in both the RTL and the gate-level runs.

On the RTL of release 1.2 (commit b2294c8) with the new bench, the top's
``fabric_reset`` run and the partition's ``reset_cut`` run fail with 38
errors each, every other run passing:

.. code-block:: text

   profile after a fabric reset over 2 edges cut its PROF_HI write is 2a8d003c0007, neither old 006503840066 nor new 1572003c0007
   HAIRPIN after a fabric reset over 2 edges cut its write reads c3c3fefe, neither old 0f0f5a5a nor new 3c3c0101
   HAIRPIN read 0 fabric cycles after a pulse over 0 edges cut a PROF_LO read at 0.4 ns returned 1234abcd, expected 5a0fc3a5
   PROF_HI read 0 fabric cycles after a pulse over 0 edges cut a SPLIT write at 6.8 ns returned 0400c35a, expected 00000000
   STATUS read with its address phase 3.30 ns after the core reset fell got ERROR

The power-up case passes on the old RTL from the all-zero start of the
RTL runs and from one random start tried, and hangs from an all-ones start
(``AHB transfer to 124c not completed after 401 wait states``); the
new RTL passes from both. On commit c391ac6 every run of both benches
passes, 33.7 s of simulation for the top's twelve runs.

The reference model gets ``cut_by_fabric_reset`` (an access cut by a fabric
reset is performed whole or not at all, and both holding registers
reset), with a test for a cut profile commit and register write and one
for a cut counter read.

The top's mutants on the new bench (``signoff run signoff/calpe_adm.toml
--only lock,design,bench,coverage,mutants``, commit cff1f56): 28 of 30
caught over all modules and 16 of 20 in control logic, above the bars of
26 and 14. The new reset path is drawn as mutant 7
(``u_fabric_reset.release_done`` stuck at 1 in ``u_ahb.rst_async``) and
caught by ``test=fabric_reset``. The survivors are 10 and 25 (all) and 91,
95, 97 and 109 (control), the gating logic's and other survivors of
release 1.2 under new numbers; none lies in the slave.

5. Documents
============

The interface specification and the integration notes state the new
reset behaviour: the slave stops at the assertion of ``fabric_rst_n``,
which has no minimum length, ``ahb_hready`` is high while it is low, a cut
access is performed whole, before any later access, or not at all, and a
cut read loads no holding register (Interface 6.2, 8.1, 8.3, integration
4). Microarchitecture 4.2 and review row B5 name the asynchronous output's
new use. Ten other statements were corrected or completed without a
change of the design: the slot of a copy (Interface 5.1), ``STATUS`` in
the first cycles of a core reset and the releases of copies admitted
before one (6.1, integration 4), the edges at which the ready outputs rise
after a core reset (6.1, integration 4), the second slot of a profile
write (5.4), writes not posted (8.1), when a register write takes effect
(8.2), top register accesses at a core reset (6.3, integration 4), a cut
access (6.2, 8.3), and leaving scan test with both resets and a core reset
of at least eight shift periods in test mode (7, integration 5.1). The
bound of two fabric cycles for a ``STATUS`` read performed after the sweep
follows from the synchronizer delays: ``down`` rises three to four core
cycles after the assertion (two synchronizer stages, the group reset
register and ``down`` itself), at most 3.2 ns, and a read raises its
request two fabric edges after its address phase only while the
synchronized ``down`` is still low. The bench's sweep saw it up to
2.4 ns.

6. Release run
==============

6.1 What was run
----------------

The release run was made in a fresh clone of the repository whose
``build`` was a link to a new, empty folder, at the pinned thread counts
(six threads for each back-end stage, twelve for the top's detailed
routing, eight jobs for each full sign-off run and four for each shift
variant), on a 15-core machine with 47 GiB. The checkout was moved forward
between stages, and the content stamps of the flow decided what each
stage had to redo.

=================================== ============ ====================== ==========
Step                                Commit       Time (UTC)             Length
=================================== ============ ====================== ==========
Partition, synthesis to GDS, views  b2294c8      06:01 to 06:55         54 min
Partition synthesis again           cff1f56      07:01 to 07:02         1 min
Top, synthesis to GDS and bumps     cff1f56      07:02 to 08:05         63 min
Partition sign-off, shift variant   cff1f56      07:02 to 07:27         25 min
Top figures recorded                cff1f56      08:14 to 08:23         9 min
Top sign-off and own checks         c16bcb3      08:23 to 09:31         68 min
``make signoff-build``              a1d7395      09:32 to 09:33         1 min
``make signoff-checks``             a1d7395      09:34 to 11:16         102 min
Hand-off views                      a1d7395      09:34 to 09:52         18 min
=================================== ============ ====================== ==========

The partition's sources at b2294c8 equal release 1.3's, and its
synthesis at cff1f56, rerun because a comment of ``adm_reset_sync.sv``
changed, gave the same netlist, so no later stage of the partition ran
again. The top's recorded figures (``signoff run --only
bench,size,placement,exceptions,constrained,power,routing --record``) moved
as below, and commit c16bcb3 holds them; ``runs/signoff.csv`` is read by
no stage of the flow.

======================= ========= =========
Figure                  Run T17   Run T18
======================= ========= =========
Synthesized cells       6,641     6,655
Timed endpoints         8,292     8,343
Excepted endpoints      1,707     1,741
Cell area (um2)         1,540.97  1,553.06
Wire length (um)        328,812   328,921
Power (mW)              509.094   509.164
======================= ========= =========

The 34 new excepted endpoints are the slave's state, request and holding
registers, whose reset now starts at ``fabric_rst_n`` through the
synchronizer's clear and so falls under the reset pins' bound of one core
period.

6.2 The first pass of the checks
--------------------------------

At commit c16bcb3 the partition's sign-off gave SIGNOFF PASS (29 checks)
and the top's SIGNOFF PASS (30 checks), with every own check passing but
the four-state check, which stopped in compilation:

.. code-block:: text

   rtl/adm_ahb.sv:185: error: This assignment requires an explicit cast.

Icarus rejects the conditional between two values of the state type in
``S_LAUNCH`` without a cast, which Verilator and Yosys accept. Commit
a1d7395 adds the cast (``state_t'(...)``). The top's synthesized netlist
with it is byte for byte that of cff1f56 (an ``if``-``else`` form gave
another netlist, 6,641 cells against 6,655, and was not used), so ``make
signoff-build`` at a1d7395 reran only the top's synthesis, and ``make
signoff-checks`` then ran every sign-off run and own check again. The
remaining self-tests of the first pass were stopped when it was seen.

6.3 Summary of the run
----------------------

``build/signoff/summary.txt`` of ``make signoff-checks`` at a1d7395 reads:

.. code-block:: text

   OPEN   signoff-adm_quad-shift     17 min  exit 0  SIGNOFF PARTIAL adm_quad-shift (not signed off): 4 passed; not run: lock, design, bench, ...
   PASS   signoff-adm_quad           26 min  exit 0  SIGNOFF PASS adm_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN   signoff-calpe_adm-shift    18 min  exit 0  SIGNOFF PARTIAL calpe_adm-shift (not signed off): 2 passed; not run: lock, design, bench, ...
   PASS   bump-sources                0 min  exit 0
   PASS   flat-timing                 1 min  exit 0
   PASS   shift-groups                1 min  exit 0
   PASS   check-routed                1 min  exit 0
   PASS   slvt-share                  1 min  exit 0
   PASS   four-state                  1 min  exit 0
   PASS   scan-select-proof           1 min  exit 0
   PASS   scan-sim-quad               2 min  exit 0
   PASS   scan-sim-top               16 min  exit 0
   PASS   top-scandef-rules           1 min  exit 0
   PASS   own-checks-selftest        22 min  exit 0
   PASS   scan-select-plant           2 min  exit 0
   PASS   signoff-calpe_adm          71 min  exit 0  SIGNOFF PASS calpe_adm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS   scan-sim-plant             16 min  exit 0
   PASS   four-state-plant            1 min  exit 0
   PASS   top-scandef-plant           1 min  exit 0
   PASS   slvt-share-plant            1 min  exit 0

The shift variants run only placement, power, static drop and the goals
at the partition and power and static drop at the top, so the tool's
verdict is SIGNOFF PARTIAL and the summary marks them OPEN; every check
that they run passes. The steps named ``-plant`` or ``-selftest`` are the
own checks' self-tests, each of which must fail on its planted fault.
Flat timing took one minute in this pass because its make target found
its sessions' results up to date on the unchanged netlists; the first
pass ran them in 8 minutes with the same figures.

6.4 Figures
-----------

The partition's figures equal run Q26's and release 1.2's (setup +1.7 ps,
hold +8.8 ps, 62.682 mW, 8.440 mW in shift, 0.548% VDD and 0.469% VSS,
53.38%, 26,918 cells, mutants 28 of 30 and 17 of 20). The top's, against
run T17:

================================== ============================== ==============================
Figure                             Run T17                        Run T18
================================== ============================== ==============================
Top func setup, SS                 +9.4 ps                        +7.6 ps
Top hold, worst corner             +6.6 ps                        +9.6 ps (shift, FF)
Top shift setup, SS                +332.2 ps                      +402.4 ps
Flat func setup, SS                +1.7 ps                        +1.7 ps
Flat func hold, SS and FF          +27.2 ps, +9.0 ps              +22.6 ps, +9.9 ps
Flat shift hold, SS and FF         +27.2 ps, +6.6 ps              +27.2 ps, +9.6 ps
Top drop, func                     1.456% VDD, 1.532% VSS         1.456% VDD, 1.532% VSS
Top drop, shift                    0.196% VDD, 0.340% VSS         0.196% VDD, 0.360% VSS
Top worst clock pin, TT            36.7 ps                        32.6 ps
Top power, func and shift          509.094 mW, 69.185 mW          509.164 mW, 69.198 mW
Top placed cells                   12,073                         12,264
Top mutants                        not recorded                   28 of 30, 16 of 20
Scan selects held, top             1,361                          1,380
================================== ============================== ==============================

6.5 ``--release``, manifest and hand-off
----------------------------------------

``signoff run --release`` at commit a1d7395, each run with its own
``--out``, gave for the partition (22 min, beside the top's checks):

.. code-block:: text

   SIGNOFF PASS adm_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's, started at 10:20 beside the top's checks at four jobs, gave:

.. code-block:: text

   SIGNOFF PASS calpe_adm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first ``--release`` run of
each level at commit c16bcb3 gave SIGNOFF PASS for the partition and was
stopped for the top when the four-state failure was found.

``runs/manifests/release-1.3.manifest`` lists the release's 42 files with
their digests, written from the release run's build after the hand-off,
and ``make release-manifest-check-1.3`` passes on it, 42 of 42, with each
planted change caught. Its 23 partition files, the hand-off's among them,
and the top's abstract and three SDC files have the digests of release
1.2's manifest; the other 15 top files differ. The hand-off (``make
DESIGN=calpe_adm handoff handoff-timing``, 17 min 47 s) found the
delivered abstract and timing views of the partition equal to those that
the top was built and signed off on, and its GDS check caught its planted
empty cell.

7. Open
=======

* The power-up case of the fabric reset runs in the partition's bench
  only (section 4). The top's netlists run the cut and ``STATUS`` cases.
* The top's twelve runs take about 34 s of simulation of the 40 s that
  the design description allows, in which the bench's 48-core-cycle bound
  on the access after a cut is the bench's own choice, and a cut counter
  read that is performed clears statistics that software never receives,
  which the bench does not exercise.
* The mutant survivors of section 4 and of the partition (0, 18, 100, 106
  and 107) need better tests.
* The stages read the SDC with both corners loaded (release 1.2, section
  5.1).
