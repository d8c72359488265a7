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

![Routed top level of run T12: eight partitions with their macro columns, the north strip and the channels](doc/images/calpe_adm_layout.png)

The picture is the floorplan of the routed top level of run T12, drawn
from the routed databases of both levels by `scripts/floorplan_shapes.py`
and `scripts/render_floorplan.py`. It shows the eight partitions with
their counter and profile macros, the density of the top's own cells,
most of them in the north strip, and the 10.368 um channels. Wires are
not drawn.

## Status

Both levels are signed off. The partition `adm_quad` (run Q15, rebuilt on
this machine with equal figures) gives SIGNOFF PASS, and the top level
`calpe_adm` (run T12, commit c1b8fbf, with the partition's views of run
Q15) gives SIGNOFF PASS with 29 checks passed, in the run with `--record`
whose figures stand in `runs/signoff.csv`. The shift variants of both
levels pass power and static drop. The project's own checks pass on the
final databases: flat timing across the hierarchy in both modes at SS and
FF, with no pin over its slew limit; the shift-group offsets and shares;
the SLVT share; the routed floorplan; the four-state check; and the scan
shift simulation of both netlists. `signoff/pending` is empty.

Run T12 closed the two misses that flat timing had found on run T11: the
partition's timing view now carries the partition's derates in its input
constraints and a slew limit on each input pin, so the top's repair sees
both (`runs/t12-top-closure.rst`).

Release 1.0 is not made yet: it needs `make signoff` from a clean checkout
of the release commit with an empty build folder (about four hours on this
machine) and `signoff run --release` at both levels, which are still to
run.

The table gives each target of the specification against the measured
result. Figures come from the runs named in each row, listed with their
commits in `runs/runs.rst`, and from the testbench at the same commit (run
Q15 at commit a8a3066, rebuilt at 32022d2 with equal figures; run T12 at
commit c1b8fbf).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1000 descriptors per 1000 cycles | 1000 | bench `test=workload` | met |
| Decision latency | 12 cycles | 8 | bench `test=workload` | met |
| Setup and hold, `func` and `shift`, routed partition, all corners | no negative slack | setup +2.3 ps (SS), hold +5.8 ps (FF, `pool_free[12]`) | sign-off of run Q15 | met |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | sign-off of run Q15, figures in `runs/signoff.csv` | met |
| Partition utilization | 54% | 53.8% routed | `check_routed.py` on run Q15 | met |
| Static IR drop, partition share | 0.6% | 0.51% VDD, 0.45% VSS (func); 0.065% VDD, 0.057% VSS (shift, 9.0 mW) | sign-off of run Q15, func and shift | met |
| Partition layout rules | no violations | no marker in the default draw and in the draws of seeds 1 and 2 | sign-off of run Q15 | met |
| Setup and hold, top, `func` and `shift`, all corners | no negative slack | func setup +6.1 ps (SS), hold +25.0 ps (SS) and +6.5 ps (FF); shift setup +413.3 ps, hold +43.6 ps (SS) and +10.9 ps (FF); every item passes | sign-off of run T12 | met |
| Flat timing across the hierarchy | no negative slack, no pin over its slew limit | func setup +2.4 ps, hold +35.2 ps (SS) and +10.8 ps (FF); shift setup +413.3 ps, hold +35.2 ps (SS) and +10.9 ps (FF); no pin over its slew limit at either corner | `flat_timing.py` on runs Q15 and T12 (extracted) | met |
| Shift-group shares | 30% of scan flops | 25.0%, 24.8%, 25.7%, 24.5% | `shift_groups.py` on run T12 | met |
| Shift-group offsets at the flops | 1.6 ns within 100 ps, every consecutive pair, SS and FF | SS 1,535.0 to 1,673.5 ps; FF 1,556.2 to 1,650.0 ps | `shift_groups.py` on run T12 (extracted) | met |
| Static IR drop, top share | 1.8% | 1.45% VDD, 1.60% VSS (func, worst over `u_quad2` and `u_quad6`); 0.19% VDD, 0.37% VSS (shift) | sign-off of run T12, func and shift | met |
| Top layout rules | no violations | no marker in the 255 of 1,275 windows checked | sign-off of run T12 | met |
| Top electrical and clock slews | Liberty's and the SDC's limits; clock pins 60 ps at TT | no pin over its limit; worst data slew 300.8 ps at SS on `u_quad7/cfg_queue[0]` (limit 320 ps); worst clock pin 43.7 ps at TT; port-register skew at most 21.7 ps (core_clk, limit 40 ps) | sign-off of run T12 | met |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (the first full run had failed only a stale pending row, since removed) | sign-off of run T12, figures in `runs/signoff.csv` | met |
| Top routing and GDS | no router violations | 0 violations after the routed ECO, no global-route overflow | run T12 | met |
| Power, functional peak | reported | 561.0 mW, of it 553.4 mW for the partitions at the 69.18 mW of their own run | sign-off of run T12 | reported |
| Power, shift | reported | 73.7 mW, of it 72.0 mW for the partitions | sign-off of run T12, variant shift, partitions at the 9.0 mW of their own shift run | reported |
| SLVT share | 28% of cells | 10.2% partition, 3.3% top, 9.9% whole design | `slvt_share.py` on runs Q15 and T12 | met |
| Channels between partitions | 12 um | 10.368 um, every one of the seven | `check_routed.py` on run T12 | met |
| Outline | 6:1, at most 10,030 um2 (partition) and 118,400 um2 (top) | 88.56 x 113.13 um (10,019 um2); 842.8 x 140.4 um (118,329 um2), 6.00:1 | runs Q15, T12 | met |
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
  run that gives the activity of the shift power variant and checks each
  group's shift edge at the release ports. Sign-off's design, bench,
  coverage and mutation checks pass at both levels (29 of 30 mutants and 17
  of 20 in control logic caught at the top). The runs take about 13 s in
  all.
- Constraints for `func` and `shift` at both levels (`constraints/`), with
  the scan ports constrained in functional mode. Sign-off's equivalence and
  RTL checks pass at the top with the partitions' rewired scan inputs held
  low.
- The partition from synthesis to GDS (run Q15), signed off with SIGNOFF
  PASS: its scan enable built as a tree, macro strap vias with odd-height M4
  patches, a routed ECO stage, and its shift power variant (9.0 mW).
- Top scan insertion, sixteen balanced chains with lockup latches and the
  top's scan definitions.
- The top from synthesis to GDS (run T12), signed off: alike clock
  branches to the partitions, every shift group padded on placement,
  global-route and extracted parasitics, far leaf sinks moved to nearer
  leaves, the tree builder's clone of a trunk buffer fed through
  repeaters, one-corner shift hold sessions, a routed ECO stage with a
  slew step and the SDC read again on the padded tree, a second
  threshold-voltage ECO after it, and a power grid sized from the drop
  analysis.
- Timing views of both levels with the block's derates in their input
  constraints and a slew limit on each input pin.
- Flat timing across both levels, with slew limits.
- Hand-off views under `make DESIGN=calpe_adm handoff` and the integration
  notes (`doc/integration.rst`), built from runs Q15 and T12.

Open:
- Release 1.0: a complete `make signoff` from a clean checkout of the
  release commit with an empty build folder, its record in `runs/`, and
  `signoff run --release` at both levels.

## Building and testing

The test command is `make check` (run by `.ci/run`). It runs the model's
tests and those of the timing views' margin script
(`scripts/test_view_margins.py`), the four-state check with its planted
fault,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow from synthesis to placement with its floorplan and
constraint checks, and `signoff run --early` on the placed partition and the
synthesized top. From an empty build folder it took 33 minutes on this
machine (15 cores), with the top's sign-off run beside it.

| Command | Result |
|---|---|
| `make check` | Landing checks |
| `make DESIGN=adm_quad summary` | Partition synthesis to placement, `build/adm_quad/` |
| `make DESIGN=adm_quad backend` | Partition scan stitching, clock tree, routing, routed ECO, GDS and scan definitions |
| `signoff run signoff/adm_quad.toml -D variant=shift --only power,ir` | Shift-mode power and static drop of the routed partition |
| `make DESIGN=calpe_adm quad-views` | Partition abstract and timing views |
| `make DESIGN=calpe_adm top-place` | Top synthesis to placement, `build/calpe_adm/` |
| `make DESIGN=calpe_adm backend` | Top scan chains, clock trees, routing, routed ECO, GDS and scan definitions |
| `make DESIGN=calpe_adm handoff` | Hand-off views of both levels in `build/handoff/`: merged GDS, netlists with scan definitions, abstracts, Liberty and SPEF at three corners, SDC by mode |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff` on each level, the project's own checks and their planted faults, with a summary in `build/signoff/summary.txt` |
| `make scan-sim-quad`, `make scan-sim-top` | Scan shift simulation of the routed netlists |
| `make DESIGN=calpe_adm flat-timing shift-groups check-routed` | Flat timing, shift-group offsets and routed floorplan checks |
| `make DESIGN=calpe_adm top-ir` | Early static IR analysis of the placed top |
| `python3 -m pytest model` | Reference model tests |
| `python3 scripts/four_state_check.py` | Four-state check of control outputs after reset (Icarus) |
| `make slvt-share` | SLVT share of both levels and the whole design |
| `signoff run signoff/calpe_adm.toml -D variant=shift --only power,ir` | Shift-mode power and static drop of the routed top |
| `openroad -no_splash -exit -python scripts/floorplan_shapes.py --partition build/adm_quad/6_final.odb --top build/calpe_adm/6_final.odb --out build/calpe_adm/floorplan.json`, then `$PYTHON_EXE scripts/render_floorplan.py build/calpe_adm/floorplan.json doc/images/calpe_adm_layout.png` | Floorplan picture of the routed top |
| `$PYTHON_EXE scripts/render_gds.py build/calpe_adm/6_final.gds doc/images/calpe_adm_routed.png 1800 330` | Picture of the routed top's wires, M2 to M6 |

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
