# Calpe-ADM

Calpe-ADM is the multicast admission and accounting unit of a 32-port
shared-buffer switch, implemented in ASAP7 for 1.25 GHz at the SS corner
(0.63 V, 100 C). It admits one packet descriptor per cycle, checks each of
its copies against the minimum guarantee, static limit and dynamic limit of
its destination queue, returns the mask of surviving copies, and keeps the
queue counters and shared-pool accounting, with releases from the egress
side and an AHB-Lite slave for software. The top level `calpe_adm` holds
the descriptor path, charge and pool logic, AHB slave and test clocking,
and eight hardened partitions `adm_quad` each serve four ports with eight
SRAM macros.

![Placed top level: eight partitions under the north strip](doc/images/calpe_adm_placed.png)

The picture is the top level of run T4 after its clock trees, drawn by
`scripts/draw_layout.py` from `build/calpe_adm/4_cts.odb`. The top cells crowd the west half of the north strip, where global routing overflows.

## Status

The design is **not signed off**. The partition `adm_quad` is routed,
streamed to GDS and signed off at its own level: its full `signoff` run in
`func` and `shift` modes gives **SIGNOFF PASS** (27 checks, run Q12). The
top level is placed, its sixteen scan chains are stitched and its clock
trees are built. With the 15 um north strip of the plan, global routing
left 34,325 overflows (run T4). With a 24 um strip it routes globally with
no overflow (run T5), but misses setup by 116 ps and hold at FF by 34 ps
between shift groups, and its detailed routing had not converged when
this README was written. The top therefore has no routed database, no GDS
and no full sign-off. Its sign-off run (on run T4) fails every check that
needs the final database, and each such check stands in
`signoff/pending`.

The table gives each target of the specification against the measured
result. Figures come from the runs named in each row, listed with their
commits in `runs/runs.rst`, and from the testbench at the same commit
(run Q12 at commit cf62371, run T4 at commit a76f358 and run T5 at
commit 8e93d3c).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1000 descriptors per 1000 cycles | 1000 | bench `test=workload` | met |
| Decision latency | 12 cycles | 8 | bench `test=workload` | met |
| Setup and hold, `func` and `shift`, routed partition, all corners | no negative slack | setup +1.5 ps (func, SS), hold +7.0 ps (FF) | sign-off of run Q12 | met |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off of run Q12 | met |
| Partition utilization | 54% | 50.8% placed, 54.5% routed | run Q12 | met |
| Static IR drop, partition share | 0.6% | passes sign-off's bar | sign-off of run Q12 | met |
| Setup and hold, top | no negative slack | setup -115.6 ps (SS), hold -33.9 ps (FF) on the global routes' parasitics | run T5 | open |
| Top routing, GDS and sign-off | SIGNOFF PASS | global route overflow 0 (T5, 24 um strip; 34,325 in T4); detailed routing not finished; sign-off fails every check that needs the final database | runs T4, T5 | open |
| Shift-group shares | 30% of scan flops | 25.0%, 24.7%, 25.6%, 24.7% | `shift_groups.py` on run T4's clock trees (estimated parasitics) | met on an estimate |
| Shift-group window and offsets | every sink within 40 ps of one insertion delay; consecutive groups 1.6 ns apart within 100 ps | sinks within +/-90.9 ps (SS) and +/-68.5 ps (FF); offsets 1,318 to 1,873 ps | `shift_groups.py` on run T4's clock trees (estimated parasitics) | open |
| Flat timing across the hierarchy | no negative slack | func setup -15.6 ps (SS); shift setup -2,024 ps (retimed `scan_en` to `u_quad0`), shift hold -97 ps (FF) | `flat_timing.py` on run T4's clock trees (estimated parasitics) | open |
| SLVT share | 28% of cells | 10.8% partition, 6.5% top | runs Q12, T4 | met at both levels |
| Channels between partitions | 12 um | 10.368 um | runs T4, T5 | met |
| Outline | 6:1 | 842.8 x 140.4 um (6.00:1) with the 24 um strip | run T5 | met |
| Static IR drop, top share | 1.8% | not run on a routed top | | open |
| Instances | 26,600 per partition, 8,300 top (corrected plan) | 26,749 and 8,409 placed | runs Q12, T4 | met |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/microarchitecture.rst`,
  `doc/plan.rst`) and the review table (`doc/design_review.rst`).
- Reference model (`model/`) with its tests.
- RTL of every unit, at full size with 64 macros (`rtl/`), frozen at commit
  3ee3599 with the outline derived from the measured area
  (`runs/rtl-freeze.rst`).
- Self-checking testbench (`tb/`) with ten runs; sign-off's design, bench,
  coverage and mutation checks pass at both levels.
- Constraints for `func` and `shift` at both levels (`constraints/`).
- The partition from synthesis to GDS with scan segments, clock tree,
  routing, a threshold-voltage ECO stage and scan definitions, and its full
  `signoff` run with SIGNOFF PASS (runs Q10 to Q12, figures in
  `runs/signoff.csv`).
- Top scan insertion: the `scan_en` retiming flop, sixteen balanced chains
  with lockup latches and the top's scan definitions, checked by the
  project's scan shift simulation with the four phased clocks, which fails
  with one lockup latch removed.
- The top's clock trees: trunks from the group muxes, one tree a group and
  delay chains that bring the group means within 25 ps of each other.
- `make signoff`, which builds both levels and runs sign-off and the
  project's own checks, each with its planted fault.

Open:
- Top routing: at 15 um the north strip does not carry the top's
  east-west buses (run T4). At 24 um it does (run T5), and the setup and
  hold misses between shift groups at global route (-116 ps, -34 ps at FF)
  must be closed before detailed routing converges: the groups are
  balanced at SS only, and the spines stand further from their partitions.
- The top's GDS, full `signoff` run, static IR drop and the shift-mode
  power and IR variant (0.1 mW per macro), which also needs a shift
  workload in the testbench.
- Shift groups: the spread inside groups 0, 1 and 3 (75 to 166 ps) is above
  the 80 ps window, so the shift-group script will fail once it can run on a
  routed top.
- Flat timing across the hierarchy and the routed checks of the top, which
  need the routed top.
- A complete `make signoff` run, recorded in `runs/`. It stops where the top
  fails to route; its steps have so far been run one by one (partition
  sign-off, scan simulation of the partition, four-state check).

## Building and testing

The test command is `make check` (run by `.ci/run`). It runs the model's
tests, the four-state check with its planted fault,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow from synthesis to placement with its floorplan and
constraint checks, and `signoff run --early` on the placed partition and the
synthesized top. From an empty build folder it took 20 minutes on this
machine (15 cores).

| Command | Result |
|---|---|
| `make check` | Landing checks |
| `make DESIGN=adm_quad summary` | Partition synthesis to placement, `build/adm_quad/` |
| `make DESIGN=adm_quad backend` | Partition scan stitching, clock tree, routing, GDS and scan definitions |
| `make DESIGN=calpe_adm quad-views` | Partition abstract and timing views |
| `make DESIGN=calpe_adm top-place` | Top synthesis to placement, `build/calpe_adm/` |
| `make DESIGN=calpe_adm backend` | Top scan chains, clock trees, routing, GDS and scan definitions |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff` on each level, the project's own checks and their planted faults, with a summary in `build/signoff/summary.txt` |
| `make scan-sim-quad`, `make scan-sim-top` | Scan shift simulation of the routed netlists |
| `make DESIGN=calpe_adm flat-timing shift-groups check-routed` | Flat timing, shift-group offsets and routed floorplan checks |
| `make DESIGN=calpe_adm top-ir` | Early static IR analysis of the placed top |
| `python3 -m pytest model` | Reference model tests |
| `python3 scripts/four_state_check.py` | Four-state check of control outputs after reset (Icarus) |
| `make slvt-share` | SLVT share of both levels and the whole design |

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout's Python module, Python 3 with pytest, and the ASAP7
platform of the OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`, from
which run-time copies are made under `build/`. Build results go to
`build/`, which may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, plan, microarchitecture, review table |
| `rtl/` | SystemVerilog RTL, one module per file, and the project's memory models |
| `tb/` | Self-checking testbench |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD and Yosys stage scripts and settings by level |
| `scripts/` | Python on OpenDB for floorplan, macros, pins, scan flops and checks |
| `signoff/` | Sign-off configurations and the specification's limits |
| `runs/` | Table of runs and records of the runs that decided something |
