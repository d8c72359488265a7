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

The picture is the placed top level of run T3, drawn by
`scripts/draw_layout.py` (`make DESIGN=calpe_adm top-picture`).

## Status

The design is **not signed off**. The partition `adm_quad` is stitched,
clock-tree built, routed and streamed to GDS, and its full `signoff` run in
`func` and `shift` modes gives **SIGNOFF PASS** (28 checks, run Q11). Its
routed utilization of 57.0% is still above the 54% target. The top level
is synthesized and placed with scan flops at 1.25 GHz. Its scan chains,
clock tree, routing and full `signoff` run are open, so the design as a
whole is not signed off.

The table gives each target of the specification against the measured
result. Figures come from the runs named in each row, listed with their commits in
`runs/runs.rst`, and from the testbench at the same commit.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1000 descriptors per 1000 cycles | 1000 | bench `test=workload` | met |
| Decision latency | 12 cycles | 8 | bench `test=workload` | met |
| Setup, `func`, placed partition (SS, 5% OCV) | no worse than -40 ps at placement | WNS -2.9 ps | run Q9 | met at placement |
| Setup, `func`, placed top (SS, 5% OCV) | no worse than -40 ps at placement | WNS +0.1 ps | run T3 | met at placement |
| Setup and hold, `func` and `shift`, routed partition, all corners | no negative slack | setup +2.7 ps (func, SS), hold +2.7 ps (FF) | sign-off run of Q11 | met |
| Setup and hold, routed top | no negative slack | not run | | open |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off run of Q11 | met |
| SLVT share | 28% of cells | 9.6% partition, 6.5% top (placed) | runs Q9, T3 | met at placement |
| Partition utilization | 54% | 53.3% placed, 57.0% routed | runs Q9, Q11 | open after routing |
| Channels between partitions | 12 um | 10.368 um | run T3 | met |
| Static IR drop, top share | 1.8% | 1.05% VDD, 1.20% VSS (early estimate, estimated power) | run T3 | estimate |
| Static IR drop, partition share | 0.6% | 0.53% | sign-off run of Q11 | met |
| Shift groups | 30% of scan flops, offsets 1.6 ns within 100 ps | not run | | open |
| Instances as placed | 26,600 per partition, 8,300 top (corrected plan) | 26,575 and 8,288 | runs Q9, T3 | met |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/microarchitecture.rst`,
  `doc/plan.rst`) and the review table (`doc/design_review.rst`).
- Reference model (`model/`) with its tests, including the charge function
  over every size and survivor count.
- RTL of every unit, at full size with 64 macros (`rtl/`).
- Self-checking testbench (`tb/`) with ten runs; sign-off's design, bench,
  coverage and mutation checks pass at both levels.
- Constraints for `func` and `shift` at both levels (`constraints/`), and
  sign-off's early checks pass on the placed partition and the synthesized
  top.
- Synthesis, floorplan, power grid, scan flop insertion and placement of
  both levels, with placed functional timing within the target.
- The four-state reset check and the SLVT share script, each shown failing
  on a bad input.
- The partition's scan segments, clock tree, routing, GDS and scan
  definitions, and its full `signoff` run with SIGNOFF PASS (records of
  runs Q10 and Q11, figures in `runs/signoff.csv`).

Open:
- Partition: routed utilization 57.0% against 54%, since the clock tree
  and hold buffers added 12% of cells after the core was sized at
  placement.
- Top scan chains, lockup latches, the `scan_en` retiming flop and the scan
  shift simulation.
- The top's clock tree, routing and GDS, and partition timing views from
  extracted parasitics.
- The full `signoff` run of the top, the project's flat timing and
  shift-group scripts, and `make signoff`.
- RTL freeze.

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
