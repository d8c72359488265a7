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

![Routed top level of release 1.1: eight partitions with their macro columns, the north strip and the channels](doc/images/calpe_adm_layout.png)

The picture is the floorplan of the routed top level of release 1.1 (runs
Q16 and T13), drawn from the routed databases of both levels by `make
floorplan-picture`. It shows the eight partitions with their counter and
profile macros, the density of the top's own cells, most of them in the
north strip, and the 10.368 um channels. Wires are not drawn. The ECO's
ten cells leave it equal to release 1.0's picture.

## Status

Release 1.1 (commit eb52160) is the current release: release 1.0 with the
bound of the release ready corrected by a functional ECO, so that a port's
release FIFO fills to its four entries and a quad takes a release at every
edge while its ports' slots are free (Interface Specification, section
5.2). The released RTL, bench, constraints and flow stay as they were, and
`eco/` holds the RTL and bench patches that make applies to a copy. The
ECO is a scripted stage on release 1.0's routed partition (run Q16), and
the top keeps its netlist and layout and is signed off again on the new
partition (run T13). Its release run (`make signoff` in a clean clone of
commit eb52160 with an empty build folder) passed every step, and `signoff
run --release` on that run's databases gives SIGNOFF PASS on both ECO
configurations (section Release 1.1 below). `signoff/pending` is empty.
`runs/release-1.1.rst` is the record of the release and
`runs/release-1.1-eco.rst` that of the ECO.

The table gives each target of the specification against runs Q16 and
T13, made from commit 3937db4, and the own checks on them; the release run
of commit eb52160 gave every figure again (`runs/release-1.1.rst`,
section 6);
`runs/runs.rst` lists the runs with their commits. Bench figures come from
the ECO's testbench. The memories have a typical timing view only,
derated by 10%, and a fixed power, so the figures marked (estimate) rest
on them: timing on paths through the memories, power and the static drop
that follows from it.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1000 descriptors per 1000 cycles | 1000 | bench `test=workload` | met |
| Decision latency | 12 cycles | 8 | bench `test=workload` | met |
| Release acceptance | a starved port takes `REL_DEPTH` releases; one release per cycle with free slots | 4 of 4 (3 with an idle edge between offers); 100 per 100 cycles | bench `test=release`, `test=release_rate` | met |
| Setup and hold, `func` and `shift`, routed partition, all corners | no negative slack | setup +2.3 ps (SS), hold +5.8 ps (FF, `pool_free[12]`) (estimate on paths through the memories) | partition sign-off, run Q16 | met |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | partition ECO sign-off, run Q16, figures in `runs/signoff.csv` | met |
| ECO of the partition | start cells, clock tree, ports and pins of release 1.0 kept; cells and nets within the derived goals | frozen 7 of 7; 10 cells added, 5 removed, 0 resized, 0 moved, 37 nets rerouted (goals 10, 5, 0, 0, 42); every change in the changed cone | partition ECO sign-off, `eco_census.py`, run Q16 | met |
| Partition utilization | 54% | 53.8% routed | `check_routed.py`, run Q16 | met |
| Static IR drop, partition share | 0.6% | 0.51% VDD, 0.45% VSS (func); 0.065% VDD (shift, 9.0 mW) (estimate) | partition sign-off, run Q16, func and shift | met |
| Partition layout rules | no violations | no marker in the default draw of the deck | partition sign-off, run Q16 | met |
| Setup and hold, top, `func` and `shift`, all corners | no negative slack | func setup +6.1 ps (SS), hold +25.0 ps (SS) and +6.5 ps (FF); shift setup +413.3 ps, hold +43.6 ps (SS) and +10.9 ps (FF); every item passes, the reset into each partition +87.0 ps or more at SS (estimate, on the partition's timing views) | top sign-off, run T13 | met |
| Flat timing across the hierarchy | no negative slack, no pin over its slew limit | func setup +2.4 ps, hold +35.0 ps (SS) and +10.5 ps (FF); shift setup +413.3 ps, hold +35.0 ps (SS) and +10.9 ps (FF); no pin over its slew limit at either corner (estimate on paths through the memories) | `flat_timing.py`, runs Q16 and T13 (extracted) | met |
| Shift-group shares and offsets | 30% of scan flops; 1.6 ns within 100 ps | shares 25.0%, 24.8%, 25.7%, 24.5%; offsets SS 1,535.1 to 1,673.5 ps, FF 1,556.2 to 1,650.0 ps | `shift_groups.py`, runs Q16 and T13 | met |
| Static IR drop, top share | 1.8% | 1.45% VDD, 1.60% VSS (func, worst over `u_quad2` and `u_quad6`); 0.19% VDD, 0.37% VSS (shift) (estimate) | top sign-off, run T13, func and shift | met |
| Top layout rules | no violations | no marker in the 255 of 1,275 windows of the default draw (19 rules that stock blocks also break are not judged) | top sign-off, run T13 | met |
| Top electrical and clock slews | Liberty's and the SDC's limits; clock pins 60 ps at TT | no pin over its limit; worst data slew 300.8 ps at SS on `u_quad7/cfg_queue[0]` (limit 320 ps); worst clock pin 43.7 ps at TT; port-register skew at most 21.7 ps (core_clk, limit 40 ps) | top sign-off, run T13 | met |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass (the partition's levels check among them) | top ECO sign-off, run T13, figures in `runs/signoff.csv` | met |
| Power, functional peak | reported | 561.0 mW, of it 553.4 mW for the partitions at the 69.18 mW of their own run (estimate) | top sign-off, run T13 | reported |
| Power, shift | reported | 73.7 mW, the partitions at the 9.0 mW of their own shift run (estimate) | top sign-off, run T13, variant shift | reported |
| SLVT share of cells | at most 28% of cells at each level and in the whole design | 10.2% partition, 3.3% top, 9.9% whole design | `slvt_share.py`, runs Q16 and T13 | met |
| Channels between partitions | 12 um | 10.368 um, every one of the seven | `check_routed.py`, run T13 | met |
| Outline | 6:1, at most 10,030 um2 (partition) and 118,400 um2 (top) | 88.56 x 113.13 um (10,019 um2); 842.83 x 140.4 um (118,334 um2), 6.00:1 | runs Q16 and T13 | met |
| Instances | 26,600 per partition, 8,300 top (corrected plan) | 26,676 and 8,400 placed (release 1.0; the ECO adds 5 cells net to a partition) | release 1.0, placement | met |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/microarchitecture.rst`,
  `doc/plan.rst`) and the review table (`doc/design_review.rst`), both
  describing release 1.1, with the change's own review (rows C1 to C9).
- Reference model (`model/`) with its tests, for both ready rules.
- RTL of every unit, at full size with 64 macros (`rtl/`), frozen at commit
  3ee3599 with the outline derived from the measured area
  (`runs/rtl-freeze.rst`), and release 1.1's patch (`eco/rtl.patch`).
- Self-checking testbench (`tb/`, with `eco/bench.patch` for release 1.1)
  with twelve runs. Sign-off's design, bench, coverage and mutation checks
  pass at both levels on release 1.1: 29 of 30 mutants and 18 of 20 in
  control logic caught at the top, 28 of 30 and 17 of 20 in the
  partition's own draw. Top mutant 94 and partition mutant 92 of release
  1.0, which the defect hid, are caught now.
- Constraints for `func` and `shift` at both levels (`constraints/`).
- Both levels from synthesis to GDS (runs Q15 and T12, release 1.0), and
  the partition's ECO stage with the top's new GDS (runs Q16 and T13),
  signed off with SIGNOFF PASS at both levels.
- Timing views, flat timing, hand-off views under `make DESIGN=calpe_adm
  handoff` (release 1.1 by default) and the integration notes
  (`doc/integration.rst`, section 8.4 for what release 1.1 changes).
- Release 1.0 (commit e7d7141): release run, `--release` at both levels,
  and its record (`runs/release-1.0.rst`).
- Release 1.1 (commit eb52160): release run, `--release` at both levels,
  hand-off views from the release run's build, manifests of releases 1.0
  and 1.1 (`runs/manifests/`), and its record (`runs/release-1.1.rst`).

Open:
- Nothing in the specification's targets is open. Not done: a formal
  proof of the functional false paths to the scan inputs (they rest on
  case analysis and the scan simulation), layout rules outside sign-off's
  default draw of windows, and LVS, for which the kit has no deck.

## Release 1.1

Release 1.1 is commit eb52160. Its release run, a clean clone of that
commit with an empty build folder, ran `make signoff` in 1 h 33 min 40 s
on 15 cores (2026-12-22, 14:09 to 15:43 UTC): release 1.0 rebuilt, `make
eco`, the partition's sign-off with its shift variant, then the top's
sign-off beside its shift variant and every own check with its planted
fault. Every step of its summary passes: SIGNOFF PASS for the partition
(30 checks) and the top (31 checks), power and static drop passing in
both shift variants, and all 16 own steps, six of them self-tests on
planted faults. `signoff run --release` in the
same clone on its databases gave:

```
SIGNOFF PASS adm_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS calpe_adm_eco: 31 passed; not applicable: antenna, rebuilt, faults
```

The rebuilt release 1.0 is equal, file for file, to two other builds of
it on this machine; release 1.0's own build is gone with the machine that
made it. `runs/manifests/release-1.0.manifest` and
`runs/manifests/release-1.1.manifest` list both releases' files with
their digests, written from the release run; `make
release-manifest-check-1.0` (or `-1.1`) checks a build against them with
a planted change of each kind. Since the release, `make signoff` also
checks its rebuilt release 1.0 that way, as a step that has not yet run
within a whole `make signoff`. The hand-off views (`make DESIGN=calpe_adm
handoff`) were built from the release run's build. Release 1.1 has no
listed miss. Two earlier attempts stopped in their checks, the second
because the top's shift variant read the partition's report while the
partition's sign-off had emptied its folder; commit eb52160 orders the two
(`runs/release-1.1.rst`, section 2.1).

## Release 1.0

Release 1.0 is commit e7d7141: its release run rebuilt runs Q15 and T12
file for file in 5 h 17 min, and `signoff run --release` gave SIGNOFF
PASS at both levels. `make signoff-1.0` runs its build and sign-off alone.
`runs/release-1.0.rst` is its record.

## Building and testing

The test command is `make check` (run by `.ci/run`). It runs the model's
tests and those of the timing views' margin script, the release manifests
and the power breakdown (`scripts/test_*.py`), the four-state check with
its planted fault, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow
from synthesis to placement with its floorplan and constraint checks, and
`signoff run --early` on the placed partition and the synthesized top.

| Command | Result |
|---|---|
| `make check` | Landing checks |
| `make DESIGN=adm_quad summary` | Partition synthesis to placement, `build/adm_quad/` |
| `make DESIGN=adm_quad backend` | Partition scan stitching, clock tree, routing, routed ECO, GDS and scan definitions |
| `make DESIGN=adm_quad power-estimate POWER_DB=build/adm_quad/4_cts.odb` | Power estimate of a stage database at the typical corner, for judging a change before routing (not sign-off's figure) |
| `python3 scripts/power_breakdown.py --instances build/signoff/adm_quad/power/instances.tsv --netlist build/adm_quad/6_final.v --run NAME` | Sign-off's power of the partition by kind of cell and by unit |
| `signoff run signoff/adm_quad.toml -D variant=shift --only placement,power,ir,goals` | Shift-mode power and static drop of the routed partition, with its goals |
| `make DESIGN=calpe_adm quad-views` | Partition abstract and timing views, one session a corner |
| `make DESIGN=calpe_adm top-place` | Top synthesis to placement, `build/calpe_adm/` |
| `make DESIGN=calpe_adm backend` | Top scan chains, clock trees, routing, routed ECO, GDS and scan definitions |
| `make DESIGN=calpe_adm handoff` | Hand-off views in `build/handoff/`: merged GDS, netlists with scan definitions, abstracts, Liberty and SPEF at three corners, SDC by mode |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff` at both levels with their shift variants, the project's own checks and their planted faults, with a summary in `build/signoff/summary.txt` |
| `make scan-select-proof`, `make scan-select-proof-plant` | Proof on the final netlists that every scan select is constant in functional mode, and its planted faults |
| `make scan-sim-quad`, `make scan-sim-top` | Scan shift simulation of the routed netlists |
| `make DESIGN=calpe_adm flat-timing shift-groups check-routed` | Flat timing, shift-group offsets and routed floorplan checks |
| `make DESIGN=calpe_adm top-ir` | Early static IR analysis of the placed top |
| `make release-manifest-check-1.2` (or `-1.0`, `-1.1`, with `MANIFEST_ROOT=` a clone) | A build's files against a release's committed manifest in `runs/manifests/`, with a planted change of each kind that must be found |
| `make release-manifest-1.2 MANIFEST_SOURCE=...` | Writes a release's manifest from a release run's build, naming that run |
| `python3 -m pytest model` | Reference model tests |
| `python3 scripts/four_state_check.py` | Four-state check of control outputs after reset (Icarus) |
| `make slvt-share` | SLVT share of cells at each level and in the whole design, from the placed databases, against the 28% limit |
| `signoff run signoff/calpe_adm.toml -D variant=shift --only placement,power,ir,goals` | Shift-mode power and static drop of the routed top |
| `make floorplan-picture` | Floorplan picture of the routed top, `doc/images/calpe_adm_layout.png` |

Releases 1.0 and 1.1 are built from their own commits: clone the
repository, check out e7d7141 (release 1.0) or eb52160 (release 1.1), run
`make signoff` there (release 1.1 also `make DESIGN=calpe_adm handoff`),
and check that build from main with `make release-manifest-check-1.0
MANIFEST_ROOT=CLONE` (or `-1.1`). Their own sign-off compares today's
lock, whose bench is release 1.1's, so its lock item fails in such a
clone; the manifest is what shows the rebuild equal.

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
| `tb/` | Self-checking testbench, and `tb/pending`, the list of open items that sign-off reads |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD and Yosys stage scripts and settings by level |
| `scripts/` | Python on OpenDB for floorplan, macros, pins, scan flops and checks |
| `signoff/` | Sign-off configurations and the specification's limits |
| `designs/` | The partition's design description for sign-off |
| `runs/` | Table of runs, records of the runs that decided something, sign-off figures and the releases' manifests (`runs/manifests/`) |
