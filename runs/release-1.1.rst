.. ===========================================================================
.. release-1.1.rst  Release 1.1 of Calpe-ADM
.. ===========================================================================

==================================
Release 1.1
==================================

1. Summary
==========

Release 1.1 is commit eb52160, the commit of its release run. The release
run rebuilt release 1.0 from a clean clone with an empty build folder,
applied the ECO of the release-ready bound (``make eco``), and signed off
both ECO configurations with every own check and its planted fault
(``make signoff``). Every step of its summary passes, and
``signoff run --release`` gives SIGNOFF PASS at both levels on its
databases. The rebuilt release 1.0 is equal, file for file, to two other
builds of the same flow made on this machine, and its manifest is
committed (``runs/manifests/release-1.0.manifest``), as is release 1.1's
(``runs/manifests/release-1.1.manifest``). Every figure of the README's
targets table is the same as on runs Q16 and T13. The hand-off views of
release 1.1 were built from the release run's build. Release 1.1 has no
listed miss. The ECO itself is recorded in ``runs/release-1.1-eco.rst``.

2. Release run
==============

2.1 What was run
----------------

The release run was made in a fresh clone of the repository at commit
eb52160, whose ``build`` was a link to a new, empty folder, and beside
which ``../shared`` gave sign-off its lock. Its command was ``make
signoff`` at the pinned thread counts (six threads for each back-end
stage, twelve for the top's detailed routing, eight jobs for each full
sign-off run and four for each shift variant), on a 15-core machine with
48 GiB.

=============================== ==========================================
Item                            Release run
=============================== ==========================================
Commit of the run               eb52160
Start                           2026-12-22 14:09 UTC
End                             2026-12-22 15:43 UTC
Time                            1 h 33 min 40 s (``/usr/bin/time``)
Partition, synthesis to GDS     19 min (14:09 to 14:28)
Partition views                 1 min
Top, synthesis to GDS and bumps 22 min (14:30 to 14:51)
ECO (``make eco``)              7 min (14:51 to 14:58)
Sign-off and own checks         45 min (14:58 to 15:43)
=============================== ==========================================

Two earlier attempts stopped in their checks and are not release runs:

* at commit 30825f3, on an earlier machine that was replaced before its
  summary was read. Its failed step is not known from its own logs;
* at commit c07e927 (2026-12-22, 11:26 to 12:59 UTC, 1 h 33 min), where
  every step passed but the top's shift variant, which failed in two
  minutes with ``error run: macro.report: there is no file
  build/signoff/adm_quad_eco/report.json`` for power and static drop. The
  shift variant reads the partition's sign-off report, and the partition's
  sign-off, running in the other stream, had emptied its folder when it
  started. Commit eb52160 lets the partition's sign-off end before either
  of the top's runs starts. The earlier attempt at commit 30825f3 stopped
  about half an hour into its checks, as the top's shift variant would
  have, so the same cause is likely but not shown.

2.2 Summary of the run
----------------------

``build/signoff/summary.txt`` of the release run reads:

.. code-block:: text

   OPEN   signoff-adm_quad_eco-shift    5 min  exit 0  SIGNOFF PARTIAL adm_quad_eco-shift (not signed off): 2 passed; not run: lock, design, bench, ... (every check but power and ir)
   PASS   signoff-adm_quad_eco        8 min  exit 0  SIGNOFF PASS adm_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OPEN   signoff-calpe_adm_eco-shift    8 min  exit 0  SIGNOFF PARTIAL calpe_adm_eco-shift (not signed off): 2 passed; not run: lock, design, bench, ... (every check but power and ir)
   PASS   bump-sources                0 min  exit 0  
   PASS   eco-census                  1 min  exit 0  
   PASS   flat-timing                 4 min  exit 0  
   PASS   shift-groups                1 min  exit 0  
   PASS   check-routed                1 min  exit 0  
   PASS   slvt-share                  1 min  exit 0  
   PASS   four-state                  1 min  exit 0  
   PASS   scan-sim-quad               1 min  exit 0  
   PASS   scan-sim-top                7 min  exit 0  
   PASS   top-scandef-rules           1 min  exit 0  
   PASS   eco-census-plant            1 min  exit 0  
   PASS   own-checks-selftest        12 min  exit 0  
   PASS   signoff-calpe_adm_eco      32 min  exit 0  SIGNOFF PASS calpe_adm_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS   scan-sim-plant              8 min  exit 0  
   PASS   four-state-plant            1 min  exit 0  
   PASS   top-scandef-plant           1 min  exit 0  
   PASS   slvt-share-plant            1 min  exit 0  

The lists of checks left out by the shift variants are shortened here. The
shift variants run only power and static drop (``--only power,ir``), so the
tool's verdict is SIGNOFF PARTIAL and the summary marks them OPEN. Both
checks pass in each: power and static drop at the partition (9.0 mW, 0.065% VDD, 0.057% VSS) and at the top (73.7 mW, 0.19% VDD, 0.37% VSS). The six steps named ``-plant`` or
``-selftest`` are the own checks' self-tests, each of which must fail on
its planted fault. The ``lock``
check compared the project's limits with the locked ones and passed at
both levels.

3. Release bars
===============

``signoff run signoff/NAME.toml --release`` ran at both levels in the
release run's clone of commit eb52160 on its databases, each with its own
output folder, side by side at eight jobs each. Their last lines are:

.. code-block:: text

   SIGNOFF PASS adm_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS calpe_adm_eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 16:47 to 16:57 UTC and the top's 16:47 to 17:19 UTC.
Both were made by ``signoff 1.6d``. Each ran every check with the release
bars, the record check among them, which compared its figures with
``runs/signoff.csv`` and passed.

4. Release 1.0 rebuilt
======================

The release run rebuilds release 1.0 before the ECO. The development
build of release 1.0, and release 1.0's own release run, were on a
machine that has since been replaced, so the rebuild could not be compared
with them. It was compared instead with two other builds of the same
release 1.0 flow, made from clean clones on this machine: the attempt at
commit c07e927 (section 2.1), whose files that the release 1.0 flow reads
equal those of commit eb52160, and a separate build of the partition alone
at commit c07e927, from synthesis to its ECO views.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Files
     - Compared with
     - Result
   * - Release 1.0, both levels: the 16 files of its manifest
     - the attempt at c07e927
     - equal, 16 of 16
   * - Release 1.0's partition: netlists, DEF, SPEF, GDS, scan definitions
     - the partition build at c07e927
     - equal, 6 of 6
   * - Release 1.1's partition: netlists, DEF, SPEF, GDS, scan definitions,
       abstract and timing views
     - the attempt at c07e927 and the partition build
     - equal, 10 of 10

The netlists, DEF, scan definitions, abstract and Liberty files are
compared by SHA-256, the SPEF without its ``*DATE`` line, and each GDS by a
digest of its records with the library's and structures' dates set to
zero (``scripts/release_manifest.py``). The same rebuild, with the same
thread counts, had given release 1.0 again file for file at its own
release (``runs/release-1.0.rst``, section 2.1).

5. Manifests
============

``scripts/release_manifest.py write`` lists a release's files with their
digests, and ``check`` compares a build with a committed manifest and
fails on any file missing, different or unparsed; with ``--plant`` it also
changes one byte of a copy of each kind of file (a netlist, a SPEF past
its date line, a GDS past its header) and fails unless every planted
change is found. ``make release-manifest-1.0`` and
``make release-manifest-1.1`` write them, ``make
release-manifest-check-1.0`` and ``make release-manifest-check-1.1`` check
a build, and ``make signoff`` after the release checks its rebuilt
release 1.0 against the committed manifest as a step of its own.

* ``runs/manifests/release-1.0.manifest``: 16 files of both levels, written
  from the release run's build of commit eb52160 after the comparisons of
  section 4.
* ``runs/manifests/release-1.1.manifest``: 42 files, the ECO's partition
  with its views, the top's synthesis and its ECO copy, and the hand-off
  views of section 7, written from the release run's build.

Checks run on them: ``make release-manifest-check-1.0`` and
``make release-manifest-check-1.1`` on the release run's build (16 of 16
and 42 of 42 files equal, every planted change caught, the SPEF's date
line ignored), and ``scripts/release_manifest.py check`` of the attempt at
commit c07e927 against the committed release 1.0 manifest (16 of 16
equal). The script's own tests (``scripts/test_release_manifest.py``, 13
tests, run by ``make check``) include a manifest that must fail on a
missing file, a changed file and an unparsed line.

6. Targets against the release run
==================================

Each figure of the README's targets table was read again from the release
run's reports and compared with the figure that the table gave for runs
Q16 and T13. None moved, so the record check of both sign-off runs passes
with the committed ``runs/signoff.csv``.

================================== ============================== ============================== =====
Figure                             Runs Q16 and T13               Release run                    Moved
================================== ============================== ============================== =====
Partition setup, SS                +2.3 ps                        +2.3 ps                        no
Partition hold, FF                 +5.8 ps                        +5.8 ps                        no
Partition utilization              53.79%                         53.79%                         no
Partition drop, func               0.51% VDD, 0.45% VSS           0.51% VDD, 0.45% VSS           no
Partition drop, shift              0.065% VDD, 0.057% VSS         0.065% VDD, 0.057% VSS         no
Partition power, func and shift    69.18 mW, 9.0 mW               69.18 mW, 9.0 mW               no
Partition routed cells             30,177                         30,177                         no
ECO census                         10, 5, 0, 0, 37                10, 5, 0, 0, 37                no
Partition mutants                  28 of 30, 17 of 20             28 of 30, 17 of 20             no
Top func setup, SS                 +6.1 ps                        +6.1 ps                        no
Top func hold, SS and FF           +25.0 ps, +6.5 ps              +25.0 ps, +6.5 ps              no
Top shift setup, SS                +413.3 ps                      +413.3 ps                      no
Top shift hold, SS and FF          +43.6 ps, +10.9 ps             +43.6 ps, +10.9 ps             no
Flat func setup, SS                +2.4 ps                        +2.4 ps                        no
Flat func hold, SS and FF          +35.0 ps, +10.5 ps             +35.0 ps, +10.5 ps             no
Flat shift hold, SS and FF         +35.0 ps, +10.9 ps             +35.0 ps, +10.9 ps             no
Flat pins over the slew limit      0                              0                              no
Shift-group shares                 25.0, 24.8, 25.7, 24.5%        25.0, 24.8, 25.7, 24.5%        no
Shift-group offsets, SS            1,535.1 to 1,673.5 ps          1,535.1 to 1,673.5 ps          no
Shift-group offsets, FF            1,556.2 to 1,650.0 ps          1,556.2 to 1,650.0 ps          no
Top drop, func                     1.45% VDD, 1.60% VSS           1.45% VDD, 1.60% VSS           no
Top drop, shift                    0.19% VDD, 0.37% VSS           0.19% VDD, 0.37% VSS           no
Top worst data slew, SS            300.8 ps                       300.8 ps                       no
Top worst clock pin, TT            43.7 ps                        43.7 ps                        no
Top port-register skew             21.7 ps                        21.7 ps                        no
Top power, func and shift          561.0 mW, 73.7 mW              561.0 mW, 73.7 mW              no
Top routed cells                   12,151                         12,151                         no
Top mutants                        29 of 30, 18 of 20             29 of 30, 18 of 20             no
Router violations                  0, 0                           0, 0                           no
SLVT share                         10.2%, 3.3%, 9.9%              10.2%, 3.3%, 9.9%              no
Channels                           10.368 um                      10.368 um                      no
Outline                            10,019 um2, 118,334 um2        10,019 um2, 118,334 um2        no
================================== ============================== ============================== =====

The ECO census gives cells added, removed, resized and moved and nets
rerouted. The shift-group offsets and the flat hold come from the project's
own checks, the rest from the sign-off reports of the release run
(``build/signoff/*/report.json``) and ``slvt_share.py``. The placed cell
counts of the targets table (26,676 and 8,400) are release 1.0's and were
not read again here.

7. Hand-off of release 1.1
==========================

``make -j2 DESIGN=calpe_adm handoff handoff-timing`` ran in the release
run's clone on its build (16:47 to 16:52 UTC), beside the two ``--release``
runs. The merged GDS of both levels passed its check (204 cells under
``calpe_adm``, 164 under ``adm_quad``, the memories empty as the kit has
no layout for them), and the planted fault, the partition cell emptied in
a copy, was caught (``check: planted fault caught (3 findings on cell
adm_quad)``). The views were checked against section 8 of the integration
notes:

* the partition's abstract, its three timing views and its scan
  definitions are equal, byte for byte, to the views that the release run
  made for the top's sign-off (``build/adm_quad_eco/views``); the
  abstract and the scan definitions equal release 1.0's, and so do the
  top's netlist and scan definitions (section 8.4);
* in the partition's timing views every arc but the setup of ``rst``
  moves by less than 0.3 ps against release 1.0's views as the release
  run rebuilt them (``build/adm_quad/views``), and every pin
  capacitance by less than 0.001 fF. The setup of ``rst`` reads 60.3 and
  135.8 ps (rise, fall) in release 1.0 and 145.3 and 149.7 ps in release
  1.1 at SS, 30.6 and 89.9 against 81.6 and 87.4 ps at TT, 16.2 and 68.0
  against 49.2 and 51.9 ps at FF, as section 8.4 gives them. The
  comparison was made with a Liberty reader written for the purpose and
  not committed;
* the totals of ``handoff-timing`` (the top on the partition's models
  against flat timing) are those of section 8.3, session for session.

The hand-off views are in release 1.1's manifest (section 5).

8. Not run
==========

The release run, the two ``--release`` runs and the hand-off left these
out:

* Layout rules were checked in sign-off's default draw of windows only (36
  of 108 at the partition, 255 of 1,275 at the top). Other windows were
  not checked.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
* The memories have a typical timing view only, derated by 10%, and a fixed
  power. Timing on paths through them, power and static drop are
  estimates. The top is timed on the partition's timing views by sign-off,
  and flat across both netlists only by the project's own check.
* The functional false paths to the scan inputs have no formal proof, as
  in release 1.0.
* Release 1.0's sign-off configurations (``make signoff-1.0``) were not
  run again; release 1.0's databases were compared as files (section 4).
* ``make signoff`` with its ``manifest-1.0`` step, added after the
  release, has not run end to end; the step's command was run alone on
  the release run's build (section 5).
* The release run was not repeated on another machine, and the rebuild
  was not compared with release 1.0's own build, which is gone.
