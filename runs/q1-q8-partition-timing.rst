.. ===========================================================================
.. q1-q8-partition-timing.rst  Partition placement runs Q1 to Q8
.. ===========================================================================

=============================================
Partition Placement, Runs Q1 to Q8
=============================================

1. Summary
==========

Runs Q1 to Q8 took the partition ``adm_quad`` from its first RTL to placed
functional timing within the target of the Calpe-ADM Design Plan (worst
setup slack no worse than -40 ps at SS). Each run was synthesis through
detailed placement with timing repair, read at SS with 5% OCV derates, 10%
on the two typical-only memories, 25 ps of setup uncertainty, ideal clocks
and placement parasitics. The table gives the figures before and after.

======= ======== ========== =========== ======== ======================================
Run     WNS (ps) TNS (ps)   Cells       Util (%) Worst path
======= ======== ========== =========== ======== ======================================
Q1      -136.0   -25,699    26,867      55.7     Stage queue compare into the precheck
Q2      -130.6   -30,123    26,923      54.3     Broadcast class fan-out into the sums
Q3      -152.2   -39,312    n/a         54.0     Counter read into a 25-bit ripple
Q4      -87.0    -13,718    27,646      54.3     Class compare through the carry-save tree
Q5      -84.0    -14,710    27,159      53.4     Charge register to the write-back add
Q6      -40.7    -61        27,250      53.4     ``rel_ready`` port
Q7      -43.7    -44        27,195      53.3     Reset port into ``rel_ready``
Q8      -1.1     -1         27,204      53.3     ``srv_mask`` ports
======= ======== ========== =========== ======== ======================================

Q3 counted no cells in its summary. Runs Q1 to Q4 overlapped with RTL
edits, so their commits in the run table are the nearest ones.

2. Lane check (Q1 to Q5)
========================

Q1 failed on the precheck cycle of the lane, between the slot edge and the
read edge. The same-queue compares of slots T-2 and T-1 fed three chained
12-bit adders ahead of the 25-bit excess. The four cell sums for each
outcome of slots T-2 and T-1 were moved one cycle earlier (Q2).

Q2 then failed between the quad's class register and those sums. The
report showed 230 ps of buffering to fan ``bc_class_q`` out across four
lanes, followed by five adder levels::

    bc_class_q[3]$_DFF_P_/QN   58.7
    place7887/Y               141.9
    ...
    cells_case[1][10]/D       877.8   slack -130.6

Each lane now loads its own copy of size and class for its own copies, and
the in-flight terms reduce through a carry-save tree.

Q3 and Q4 showed the same cause twice. ABC maps every adder as a ripple
where its own estimate fits the period, and it sees neither the 240 ps read
of the counter macro nor the wires, so the carry chain after the read failed
by 152 ps and then by 73 ps. A 600 ps ABC target made no difference. The
fix was structural: the cell sums stay carry-save until the macros read,
resolve during the read, and depth, limit and both sums are registered at
T+1. Each limit test in the check cycle is then two carry-save levels and
one sign bit.

Q5 failed on the write-back. The charge register sat at the north pins and
its value crossed the partition through eight buffers before the 22-bit add
(-84 ps). Each lane now loads its own charge for a surviving copy that
writes back next, and selects by its own copy of the survive bit, since
``srv_mask`` also sits at the pins.

3. Port budgets (Q6 to Q8)
==========================

From Q6 only port paths failed. The partition's ports first left a quarter
of the period to the partition. That is right for a port whose register
stands at the pin, but not for the broadcast and charge registers beside
each lane, nor for ``rel_ready``, which merges four lanes' FIFO state and is
gated by ``rst`` from the north edge. Those ports now leave half the period
to the partition. The top passes the release link over 3 um only, and its
placed spine met the shorter budget (run T2). ``repair_timing`` was also set
to work on every violating endpoint with a 10 ps margin.

4. Not checked
==============

No run had a clock tree, so clock skew and hold were read with ideal clocks
(+11.2 ps in Q8). No run reached global routing, so congestion was not
measured. Q1 to Q8 used ``REL_DEPTH`` = 8. Run Q9 sets it to 4 (see the run
table).
