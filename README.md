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

![Routed top level: eight partitions under the north strip, M2 to M6](doc/images/calpe_adm_routed.png)

The picture is the routed top level of run T8, drawn by
`scripts/render_gds.py` from `build/calpe_adm/6_final.gds` with M2 to M6
and their vias shown. The east-west buses of the top run in the north
strip, above the partitions' own routing.

## Status

The design is **not signed off**. The partition `adm_quad` is routed,
streamed to GDS and signed off at its own level: its full `signoff` run in
`func` and `shift` modes gives **SIGNOFF PASS** (27 checks, run Q12). The
top level is placed, scan-stitched, clock-tree synthesized, detail-routed
with no router violations, given a threshold-voltage ECO and streamed to
GDS (run T8). Its full `signoff` run gives **SIGNOFF OPEN**: 21 checks
pass, and the eight that do not (equiv, rtl, ir, drc, slack, clocks,
electrical and constrained) stand in `signoff/pending` and in the table
below. The largest misses are the static IR drop of the top grid, a layout
rule broken inside the partitions, the bounded crossings from the AHB
slave, and the shift-group window.

The table gives each target of the specification against the measured
result. Figures come from the runs named in each row, listed with their
commits in `runs/runs.rst`, and from the testbench at the same commit
(run Q12 at commit cf62371, run T8 at commit 91d3a5b).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1000 descriptors per 1000 cycles | 1000 | bench `test=workload` | met |
| Decision latency | 12 cycles | 8 | bench `test=workload` | met |
| Setup and hold, `func` and `shift`, routed partition, all corners | no negative slack | setup +1.5 ps (func, SS), hold +7.0 ps (FF) | sign-off of run Q12 | met |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off of run Q12 | met |
| Partition utilization | 54% | 50.8% placed, 54.5% routed | run Q12 | met |
| Static IR drop, partition share | 0.6% | passes sign-off's bar | sign-off of run Q12 | met |
| Setup, top, clock domains | no negative slack | core_clk +5.4 ps (SS), fabric_clk +658 ps | sign-off of run T8 | met |
| Setup, top, bounded crossings | no negative slack | -83.6 ps on 9 endpoints (AHB slave to configuration engine) | sign-off of run T8 | open |
| Hold, top | no negative slack | func -5.9 ps (SS, 1 endpoint), -23.8 ps (FF, 37); shift -3.3 ps (FF, 3) | sign-off of run T8 | open |
| Top routing and GDS | no router violations | 0 violations, 365 mm global route, no overflow | run T8 | met |
| Top layout rules | no violations | 1,977 markers of rule M4.W.3 in the 255 windows checked, all inside the partitions beside their macro columns; 188,090 markers of 19 rules that stock blocks also break are not judged | sign-off of run T8 | open |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF OPEN, 21 checks pass, 8 open | sign-off of run T8, figures in `runs/signoff.csv` | open |
| Shift-group shares | 30% of scan flops | 25.0%, 24.8%, 25.7%, 24.5% | `shift_groups.py` on run T8 (extracted) | met |
| Shift-group window and offsets | every sink within 40 ps of one insertion delay; consecutive groups 1.6 ns apart within 100 ps | sinks from -155.4 to +155.4 ps (SS); offsets 1,214 to 2,000 ps | `shift_groups.py` on run T8 (extracted) | open |
| Flat timing across the hierarchy | no negative slack | func setup -83.6 ps, hold -5.9 ps (SS) and -28.2 ps (FF); shift setup -586.2 ps (retimed `scan_en` through each partition's enable chain), shift hold -3.3 ps (FF) | `flat_timing.py` on run T8 (extracted) | open |
| Static IR drop, top share | 1.8% | 3.27% VDD, 3.73% VSS (func); 0.59% (shift) | sign-off of run T8 | open |
| Power, functional peak | reported | 560.9 mW, of it 553.2 mW for the partitions at the 69.15 mW of their own run | sign-off of run T8 | reported |
| Power, shift | reported | 89.8 mW, of it 88.0 mW for the partitions at an estimated 11.0 mW each | sign-off of run T8, variant shift | estimate |
| SLVT share | 28% of cells | 10.8% partition, 3.7% top | runs Q12, T8 | met at both levels |
| Channels between partitions | 12 um | 10.368 um | `check_routed.py` on run T8 | met |
| Outline | 6:1 | 842.8 x 140.4 um (6.00:1) with the 24 um strip | run T8 | met |
| Instances | 26,600 per partition, 8,300 top (corrected plan) | 26,749 and 8,409 placed | runs Q12, T4 | met |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/microarchitecture.rst`,
  `doc/plan.rst`) and the review table (`doc/design_review.rst`).
- Reference model (`model/`) with its tests.
- RTL of every unit, at full size with 64 macros (`rtl/`), frozen at commit
  3ee3599 with the outline derived from the measured area
  (`runs/rtl-freeze.rst`).
- Self-checking testbench (`tb/`) with eleven runs, among them a shift-mode
  run that gives the activity of the shift power variant; sign-off's
  design, bench, coverage and mutation checks pass at both levels, and
  gate-level simulation passes on the routed top.
- Constraints for `func` and `shift` at both levels (`constraints/`).
- The partition from synthesis to GDS with scan segments, clock tree,
  routing, a threshold-voltage ECO stage and scan definitions, and its full
  `signoff` run with SIGNOFF PASS (runs Q10 to Q12, figures in
  `runs/signoff.csv`).
- Top scan insertion: the `scan_en` retiming flop and its buffer tree,
  sixteen balanced chains with lockup latches and the top's scan
  definitions. The project's scan shift simulation with the four phased
  clocks passes all sixteen chains of the routed top netlist (run T8) and
  fails with one lockup latch removed.
- The top from synthesis to GDS (run T8): a symmetric core clock tree to
  the group muxes, level-balanced group trees, global routing with no
  overflow, detailed routing with no violations, a threshold-voltage ECO,
  fill and GDS. The routed-floorplan check passes.
- Clock-domain crossings of the top, which sign-off's crossing check
  passes.

Open:
- The top's sign-off misses listed in `signoff/pending` and the table above:
  layout rules, static IR drop, the bounded crossings' setup, the
  remaining hold endpoints, slews on the reset nets into the south strip,
  one port register's skew and one clock pin's slew, and the scan ports'
  functional-mode budgets.
- `rtl` and `equiv` stay open on a limit of the sign-off command
  (`[[inserted]]` takes top-level ports only), so the partitions' scan
  inputs, which the chains rewire, show as differences. The top's scan
  definitions writer and the scan shift simulation stand in.
- The shift-group window and offsets. The partitions' own trees spread
  their flops over about 110 ps, and the retiming flop of `scan_en` is a
  lone group 3 sink at the middle.
- Shift-mode setup of the retimed `scan_en` across the hierarchy (-586 ps):
  each partition distributes its enable through a chain of about 40
  buffers, which needs a tree and a new partition run.
- The partitions' shift-mode power (11.0 mW each) is an estimate from their
  functional run, since the partition has no shift power run of its own.
- The false paths to scan inputs in functional mode rest on the case
  analysis of `test_mode`, and on the scan simulation's check that the
  partitions' `scan_en` stays low in functional mode. They have no formal
  proof.
- A complete `make signoff` run, recorded in `runs/`. Its steps have so far
  been run one by one.

## Building and testing

The test command is `make check` (run by `.ci/run`). It runs the model's
tests, the four-state check with its planted fault,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow from synthesis to placement with its floorplan and
constraint checks, and `signoff run --early` on the placed partition and the
synthesized top. From an empty build folder it took 33 minutes on this
machine (15 cores), with the top's sign-off run beside it.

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
| `signoff run signoff/calpe_adm.toml -D variant=shift --only power,ir` | Shift-mode power and static drop of the routed top |
| `$PYTHON_EXE scripts/render_gds.py build/calpe_adm/6_final.gds doc/images/calpe_adm_routed.png 1800 330` | Layout picture of the routed top |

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
