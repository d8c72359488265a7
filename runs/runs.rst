.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

=======================
Calpe-ADM Run Table
=======================

1. Runs
=======

The table lists every run that decided something, in order. Each run is
named by level and number, and the commit column gives the RTL and scripts
that it used. Stage is the last stage reached. Slack figures are setup
(WNS, TNS) and hold at the SS corner with 5% OCV derates, 10% on the
typical-only macros and 25 ps of setup uncertainty, from ideal clocks and
placement parasitics. Cells are standard cells without taps, fill and decap.
Routed runs give slack after extraction at SS and FF together, and hold is
the worse of the two corners. Global-route overflow and the router's DRC
count were 0 in runs Q10 to Q12 and T6 to T8, and earlier partition runs
stopped at placement. Run T4 stopped at global route with 34,325
overflows, and the slack of runs T4 and T5 is read on the global routes'
parasitics. Routed top runs give the slack of their own extracted
reports after the threshold-voltage ECO. For the top, cells
are its own standard cells and utilization is not given, since the
partitions fill most of the core.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 9 10 8 9 10 26

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Util. (%)
     - Decided
   * - Q1
     - eb2168f
     - placement
     - -136.0
     - -25,699
     - n/a
     - 26,867
     - 55.7
     - Precheck of the lane too deep, see the record of runs Q1 to Q8
   * - Q2
     - 1de0164
     - placement
     - -130.6
     - -30,123
     - n/a
     - 26,923
     - 54.3
     - Broadcast class fan-out and five adder levels
   * - Q3
     - 3a4b15b
     - placement
     - -152.2
     - -39,312
     - n/a
     - n/a
     - 54.0
     - Ripple carry after the counter read
   * - Q4
     - cd0ffad
     - placement
     - -87.0
     - -13,718
     - +11.3
     - 27,646
     - 54.3
     - Carry-save tree still ahead of one ripple; port wires
   * - Q5
     - 7b8a387
     - placement
     - -84.0
     - -14,710
     - n/a
     - 27,159
     - 53.4
     - Charge register 200 ps from the write-back add
   * - Q6
     - 7f37803
     - placement
     - -40.7
     - -61.2
     - n/a
     - 27,250
     - 53.4
     - Only port paths left
   * - Q7
     - fe80f77
     - placement
     - -43.7
     - -43.7
     - +11.2
     - 27,195
     - 53.3
     - Release link with half the period, reset still a quarter
   * - Q8
     - fe80f77
     - placement
     - -1.1
     - -1.1
     - +11.2
     - 27,204
     - 53.3
     - Placed timing within target with ``REL_DEPTH`` = 8
   * - Q9
     - 3303e8b
     - placement
     - -2.9
     - -2.9
     - +11.4
     - 26,575
     - 53.3
     - ``REL_DEPTH`` = 4, nearest the planned size
   * - Q10
     - efe86e7
     - routed, GDS
     - -2.5
     - -14
     - +3.5
     - 29,982
     - 57.2
     - First full sign-off: 25 checks pass, setup, IR and record fail, see
       the record of run Q10
   * - Q11
     - ffec191
     - routed, GDS
     - +2.7
     - 0
     - +2.7
     - 29,821
     - 57.0
     - Configuration request budget and macro straps; sign-off passes every
       check of the design, see the record of run Q11
   * - Q12
     - cf62371
     - routed, GDS
     - +1.5
     - 0
     - +7.0
     - 30,247
     - 54.5
     - Core sized for the routed partition and a threshold-voltage ECO;
       sign-off passes every check, see the record of run Q12
   * - Q13
     - 6e00388
     - GDS, timing
     - +1.3
     - 0
     - -6.0
     - 30,167
     - 53.8
     - Scan enable as a buffer tree, M4 covers over the macro bars, shift
       power variant; one input missed hold by 7.6 ps in sign-off, and the
       covers' inset made M4.AUX.3 steps, see the record of runs Q13 and
       Q14
   * - Q14
     - 0586cf9
     - GDS, sign-off
     - -6.6
     - -7
     - +6.0
     - 30,170
     - 53.8
     - Full-length covers and the routed ECO; sign-off passes every check
       but setup on pool_free[12] (-7.8 ps)
   * - Q15
     - a8a3066
     - GDS, sign-off
     - +2.3
     - 0
     - +5.6
     - 30,172
     - 53.8
     - Odd-height M4 patches on the macro strap vias, pool_free at half the
       period; SIGNOFF PASS
   * - T1
     - 309ef4e
     - placement
     - -34.8
     - -34.8
     - +39.5
     - 6,662 (synthesis)
     - n/a
     - ``relQ_ready`` gated from the middle of the die
   * - T2
     - (scan before placement)
     - placement
     - -162.8
     - -2,948
     - +41.3
     - 8,285
     - n/a
     - Scan enable drew the charge logic apart
   * - T3
     - 3303e8b
     - placement
     - +0.1
     - 0
     - +41.1
     - 8,288
     - n/a
     - Scan flops swapped after global placement
   * - T4
     - a76f358
     - global route
     - -443.3
     - -12,909
     - -104.1
     - 10,892
     - n/a
     - Scan chains, clock trees and group balance; global route kept 34,325
       overflows in the north strip and was stopped, see the record of run T4
   * - T5
     - 8e93d3c
     - detailed route (unfinished)
     - -115.6
     - -3,736
     - -33.9
     - n/a
     - n/a
     - 24 um north strip: global route with no overflow; setup and FF hold
       misses between shift groups; routing violations packed at the
       regions' edges, see the record of run T5
   * - T6
     - 6cacdec
     - GDS
     - -92.9
     - -314
     - -28.9
     - 11,471
     - n/a
     - Symmetric core clock tree, regions for the first placement pass
       only; routed with no violations, see the record of runs T6 to T8
   * - T7
     - f55f1c0
     - GDS, sign-off
     - -40.7
     - -84
     - -53.2
     - 11,525
     - n/a
     - Level-balanced group trees; extracted hold 48 ps under the global
       routes' estimate
   * - T8
     - 91d3a5b
     - GDS, sign-off
     - -83.6
     - -436
     - -33.0
     - 13,585
     - n/a
     - Shift-mode hold session and slews repaired with the test ports free;
       crossing paths lengthened by the shift hold buffers
   * - T9
     - work tree
     - GDS, own checks
     - -1.4
     - -1
     - +10.0
     - 12,126
     - n/a
     - Q12 views; alike clock branches, groups padded on global routes and
       on extraction, one-corner shift hold, routed ECO; offsets within
       100 ps at both corners, see the record of runs T9 and T10
   * - T10
     - 0586cf9
     - GDS, sign-off
     - +0.5
     - 0
     - +10.2
     - 11,905
     - n/a
     - Q14 views and the new grid; sign-off passes slack and ir, flat
       timing passes; drc (M4.S.2 at the partitions' covers), two slew
       items and one shift-group pair at SS open
   * - T11
     - 2e80ead
     - GDS, sign-off
     - +1.6
     - 0
     - +10.4
     - 11,831
     - n/a
     - Q15 views; far leaf sinks moved, south branches ended at their sinks,
       lone early sinks trimmed, slew step in the routed ECO; every sign-off
       check passes but record (one recorded figure moved); flat timing finds 135 pins over the slew limit at the
       partitions' pins and -1.4 ps of hold at FF
   * - T12
     - c1b8fbf
     - GDS, sign-off
     - +6.1
     - 0
     - +10.1
     - 12,151
     - n/a
     - Q15 views with derates and pin slew limits; trunk clone fed through
       repeaters, tie cells moved with their muxes, SDC read again after the
       routed ECO's clock padding, second threshold-voltage ECO; flat timing
       passes with no pin over its slew limit; SIGNOFF PASS, see the record
       of run T12
   * - Q15, 1.0
     - d3de1fc
     - GDS, sign-off
     - +2.3
     - 0
     - +5.6
     - 30,172
     - 53.8
     - Release run from a clean clone with an empty build folder; equal to
       run Q15 file for file; SIGNOFF PASS, and with ``--release`` at commit
       e7d7141, see the record of release 1.0
   * - T12, 1.0
     - d3de1fc
     - GDS, sign-off
     - +6.1
     - 0
     - +10.1
     - 12,151
     - n/a
     - Release run, after Q15, 1.0; equal to run T12 file for file; SIGNOFF
       PASS, and with ``--release`` at commit e7d7141, see the record of
       release 1.0
   * - Q16
     - 3937db4
     - ECO, GDS, sign-off
     - +2.3
     - 0
     - +5.6
     - 30,177
     - 53.8
     - Release 1.1: functional ECO of the release-ready bound on run Q15,
       10 cells added and 5 removed, frozen placement; SIGNOFF PASS on the
       ECO configuration, see the record of release 1.1
   * - T13
     - 3937db4
     - ECO (copy, GDS), sign-off
     - +6.1
     - 0
     - +10.1
     - 12,151
     - n/a
     - Release 1.1: database of run T12 copied unchanged (slack of its
       reports), signed off again on the partition of run Q16; SIGNOFF PASS
       on the ECO configuration
   * - Q16, 1.1
     - eb52160
     - ECO, GDS, sign-off
     - +2.3
     - 0
     - +5.6
     - 30,177
     - 53.8
     - Release run of release 1.1 from a clean clone with an empty build
       folder, release 1.0 rebuilt and the ECO applied; equal figures to run
       Q16; SIGNOFF PASS, and with ``--release``, see the record of release
       1.1
   * - T13, 1.1
     - eb52160
     - ECO (copy, GDS), sign-off
     - +6.1
     - 0
     - +10.1
     - 12,151
     - n/a
     - Release run of release 1.1, after Q16, 1.1; equal figures to run
       T13; SIGNOFF PASS, and with ``--release``, see the record of
       release 1.1
   * - Q17
     - 9caa5d4
     - GDS
     - -25.4
     - -361.0
     - +9.6
     - 29,896
     - 53.7
     - Release 1.2 baseline: release 1.1's sources folded, release 1.1's
       flow with the SDC read after the parasitics (commit 9c50d06's stage
       scripts); sign-off's power 69.181 mW, as run Q16; setup missed on
       the counter words' write-back (ripple of MAJ cells)
   * - Q18
     - 9caa5d4
     - GDS
     - -39.0
     - -890.3
     - +6.9
     - 28,942
     - 51.9
     - Q17 with leaf clusters of 30 sinks within 80 um, no dummy loads and
       HB1xp67 for hold (commit 9c50d06's settings): clock group 7.9 to
       3.5 mW, partition 64.79 mW; static drop 0.70% on VDD at a memory's
       clock buffer, over 0.6%
   * - Q19
     - 9caa5d4
     - GDS
     - -25.4
     - -1,027.2
     - +5.1
     - 29,333
     - 52.1
     - Q18 with the first clock gates (slices of 24 flops, release data
       gated by ``rel_valid``); power not run
   * - Q20
     - 9c50d06
     - GDS
     - -5.8
     - -13.2
     - +5.6
     - 27,793
     - 50.9
     - Q19 with ABC mapped against 600 ps and the release data gated by
       ``rel_valid && rel_ready``: partition 63.19 mW, standard cells
       11.38 mW; sign-off failed setup by 5.7 ps (``scan_in[1]``), clock
       slew 85 ps at TT behind gates of 23 flops, static drop 0.68% on VSS
       at a memory's clock buffer, and utilization 50.9%
   * - Q21
     - 2c01c18, in part
     - CTS (stopped)
     - -33.6
     - -133.1
     - -7.4
     - n/a
     - 53.8
     - Outline derived again at 54% (PLACE_GROWTH_PCT 14), gates of 12
       flops (ICGx5) and memory buffers under the straps; the 83 gates on
       the four nets two levels above the leaves gave 125 ps of slew there;
       the scripts of commit 2c01c18 without its gate buffers
   * - Q22
     - 2c01c18, in part
     - CTS (stopped)
     - -15.2
     - n/a
     - -6.4
     - n/a
     - 53.3
     - Q21 with the gates one level above the leaves: one such net took 34
       pins (99 ps of slew), and the gated flops at the north pins were
       clocked 48 ps after the leaves' flops (``scan_out`` -15.2 ps); the
       scripts of commit 2c01c18 without its gate buffers
   * - Q23
     - 2c01c18
     - GDS, sign-off
     - +6.8
     - 0
     - +6.3
     - 26,559
     - 53.1
     - Release 1.2's partition: gates of 12 flops fed in groups of six by
       their own buffers, memory clock buffers under the straps, outline at
       54% (86.832 x 108.27 um); SIGNOFF OPEN, every check passing but the
       power goal: 63.305 mW against 63.3 (``tb/pending``); shift 8.48 mW
   * - T14
     - 2ad8bbf
     - GDS
     - -2.5
     - -2.5
     - +9.3
     - 12,089
     - n/a
     - Top on the views of run Q23, die 813.456 x 135.54 um (6.00:1);
       sign-off stopped unfinished: setup -3.4 ps and 331 ps of slew on
       ``rel0_data[1]`` (its port buffer placed 165 um away), gate
       simulation tripping the release FIFO's assertion before reset from
       two random starts; its databases then partly overwritten by a
       make that inherited the partition's settings
   * - Q24
     - d4d7950
     - GDS
     - -18.5
     - -229.6
     - +10.4
     - 27,348
     - 53.8
     - ``forward_word`` gated by the hit itself, 4,928 flops in RVT by the
       routed ECO: 62.713 mW at sign-off (power only), but setup missed on
       lane 0's counter write-back (-8.8 ps routed, -18.5 ps after the
       routed ECO's pin swaps were routed again)
   * - Q25
     - d2a4c79
     - GDS, sign-off
     - +4.3
     - 0
     - +6.4
     - 26,876
     - 53.4
     - The gates' enable from registers, ABC at 560 ps, no pin swaps in
       the routed ECO, 4,846 flops in RVT: SIGNOFF OPEN, every check
       passing but the static drop, 0.707% on VSS at a memory's clock
       buffer beside two tree buffers (``tb/pending``); 62.68 mW at peak
       load, 8.44 mW in shift
   * - T15
     - 2a3fdc1
     - GDS, sign-off
     - +12.0
     - 0
     - +9.9
     - 12,285
     - n/a
     - Top on run Q23's views with its port buffers beside their ports
       (release input slew 52 ps in place of 331): SIGNOFF FAIL on
       ``levels`` (the partition's RTL changed since run Q23's sign-off)
       and ``record`` alone; gate simulation from every random start
       passes with the FIFO's guard; flat timing missed setup by 7.6 ps on
       the partitions' reset pin, whose view assumes a sharp edge
   * - T16
     - e269d1b
     - GDS, sign-off
     - +16.1
     - 0
     - +10.6
     - 12,175
     - n/a
     - Top on run Q25's views, the partitions' ``rst`` held to 60 ps:
       SIGNOFF FAIL, 28 checks passing, ``clocks`` failed on one flop
       left 132 um from its leaf (105 ps of clock slew at TT), ``levels``
       open on the partition's drop; every own check passes, flat timing
       at +3.3 ps; 509.085 mW at peak load
   * - Q26
     - 705c564
     - GDS, sign-off
     - +1.7
     - 0
     - +8.7
     - 26,918
     - 53.4
     - Run Q25 with each memory clock buffer placed by the clock-tree
       stage under a strap 4.4 to 5.1 um clear of every other clock cell,
       before legalization and repair: SIGNOFF PASS (29 checks), static
       drop 0.469% on VSS and 0.548% on VDD; 62.68 mW at peak load,
       8.44 mW in shift
   * - T17
     - b77fdf5
     - GDS, sign-off
     - +9.4
     - 0
     - +9.9
     - 12,073
     - n/a
     - Top on run Q26's views, a far sink given a leaf of its own by the
       clock-tree stage (worst clock slew at TT 36.7 ps): 29 checks
       passing, ``clocks`` and ``levels`` among them, ``record`` failed on
       one moved figure (1,707 excepted endpoints against 1,713), and with
       the figures written again SIGNOFF PASS (30 checks); every own
       check passes, flat timing at +1.7 ps;
       509.094 mW at peak load, 69.18 mW in shift
   * - Q26, 1.2
     - c21881d
     - GDS, sign-off
     - +1.7
     - 0
     - +8.7
     - 26,918
     - 53.4
     - Release run of release 1.2 from a clean clone with an empty build
       folder; equal to run Q26 file for file and in every sign-off
       figure; SIGNOFF PASS, and with ``--release``, see the record of
       release 1.2, section 6
   * - T17, 1.2
     - c21881d
     - GDS, sign-off
     - +9.4
     - 0
     - +9.9
     - 12,073
     - n/a
     - Release run of release 1.2, after Q26, 1.2; equal to run T17 file
       for file and in every sign-off and own-check figure; SIGNOFF PASS,
       and with ``--release``, see the record of release 1.2, section 6
   * - Q26, 1.3
     - cff1f56
     - GDS, sign-off
     - +1.7
     - 0
     - +8.7
     - 26,918
     - 53.4
     - Release run of release 1.3: the partition, whose sources are
       release 1.2's, rebuilt equal to run Q26 file for file; SIGNOFF
       PASS, and with ``--release``, see the record of release 1.3
   * - T18, 1.3
     - cff1f56
     - GDS, sign-off
     - +7.6
     - 0
     - +9.9
     - 12,264
     - n/a
     - Release run of release 1.3: the top with the AHB slave reset at
       the assertion of ``fabric_rst_n`` and ``STATUS`` answered in
       ``S_LAUNCH``, on run Q26's views, from synthesis; see the record of
       release 1.3
