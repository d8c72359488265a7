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

Release 1.0 is commit e7d7141, and both levels are signed off there. The
release run rebuilt both levels with `make signoff` from a clean clone
with an empty build folder (commit d3de1fc, equal to e7d7141 in every file
that the flow reads) in 5 h 17 min, and came out equal to runs Q15 and T12
file for file. Every step of its summary passes: SIGNOFF PASS for the
partition `adm_quad` (29 checks) and for the top level `calpe_adm` (30
checks, the partition's levels check among them), the shift variants'
power and static drop (run alone, so the tool says SIGNOFF PARTIAL and the
summary OPEN, with both checks passing), and the project's own checks
(flat timing across the hierarchy in both modes at SS and FF with slew
limits, shift-group offsets and shares, SLVT share, routed floorplan,
four-state check, scan shift simulation of both netlists), each of which
fails on its planted fault. `signoff run --release` gives SIGNOFF PASS at
both levels. `signoff/pending` is empty, and release 1.0 has no listed
miss. Section Release 1.0 below and `runs/release-1.0.rst` give the
details.

The table gives each target of the specification against the release
run, whose databases equal those of runs Q15 (partition) and T12 (top);
`runs/runs.rst` lists the runs with their commits. Bench figures come from
the testbench at commit e7d7141. The memories have a typical timing view
only, derated by 10%, and a fixed power, so the figures marked (estimate)
rest on them: timing on paths through the memories, power and the static
drop that follows from it.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1000 descriptors per 1000 cycles | 1000 | bench `test=workload` | met |
| Decision latency | 12 cycles | 8 | bench `test=workload` | met |
| Setup and hold, `func` and `shift`, routed partition, all corners | no negative slack | setup +2.3 ps (SS), hold +5.8 ps (FF, `pool_free[12]`) (estimate on paths through the memories) | partition sign-off, release run | met |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass; SIGNOFF PASS with `--release` | partition sign-off, release run, figures in `runs/signoff.csv` | met |
| Partition utilization | 54% | 53.8% routed | `check_routed.py`, release run | met |
| Static IR drop, partition share | 0.6% | 0.51% VDD, 0.45% VSS (func); 0.065% VDD, 0.057% VSS (shift, 9.0 mW) (estimate) | partition sign-off, release run, func and shift | met |
| Partition layout rules | no violations | no marker in the 36 of 108 windows of the default draw; none in the draws of seeds 1 and 2 on the same GDS (run Q15) | partition sign-off, release run | met |
| Setup and hold, top, `func` and `shift`, all corners | no negative slack | func setup +6.1 ps (SS), hold +25.0 ps (SS) and +6.5 ps (FF); shift setup +413.3 ps, hold +43.6 ps (SS) and +10.9 ps (FF); every item passes (estimate, on the partition's timing views) | top sign-off, release run | met |
| Flat timing across the hierarchy | no negative slack, no pin over its slew limit | func setup +2.4 ps, hold +35.2 ps (SS) and +10.8 ps (FF); shift setup +413.3 ps, hold +35.2 ps (SS) and +10.9 ps (FF); no pin over its slew limit at either corner (estimate on paths through the memories) | `flat_timing.py`, release run (extracted) | met |
| Shift-group shares | 30% of scan flops | 25.0%, 24.8%, 25.7%, 24.5% | `shift_groups.py`, release run | met |
| Shift-group offsets at the flops | 1.6 ns within 100 ps, every consecutive pair, SS and FF | SS 1,535.0 to 1,673.5 ps; FF 1,556.2 to 1,650.0 ps | `shift_groups.py`, release run (extracted) | met |
| Static IR drop, top share | 1.8% | 1.45% VDD, 1.60% VSS (func, worst over `u_quad2` and `u_quad6`); 0.19% VDD, 0.37% VSS (shift) (estimate) | top sign-off, release run, func and shift | met |
| Top layout rules | no violations | no marker in the 255 of 1,275 windows of the default draw (19 rules that stock blocks also break are not judged) | top sign-off, release run | met |
| Top electrical and clock slews | Liberty's and the SDC's limits; clock pins 60 ps at TT | no pin over its limit; worst data slew 300.8 ps at SS on `u_quad7/cfg_queue[0]` (limit 320 ps); worst clock pin 43.7 ps at TT; port-register skew at most 21.7 ps (core_clk, limit 40 ps) | top sign-off, release run | met |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass (the partition's levels check among them); SIGNOFF PASS with `--release` | top sign-off, release run, figures in `runs/signoff.csv` | met |
| Top routing and GDS | no router violations | 0 violations after the routed ECO, no global-route overflow | release run | met |
| Power, functional peak | reported | 561.0 mW, of it 553.4 mW for the partitions at the 69.18 mW of their own run (estimate) | top sign-off, release run | reported |
| Power, shift | reported | 73.7 mW, of it 72.0 mW for the partitions (estimate) | top sign-off, release run, variant shift, partitions at the 9.0 mW of their own shift run | reported |
| SLVT share | at most 28% of cells | 10.2% partition, 3.3% top, 9.9% whole design | `slvt_share.py`, release run | met |
| Channels between partitions | 12 um | 10.368 um, every one of the seven | `check_routed.py`, release run | met |
| Outline | 6:1, at most 10,030 um2 (partition) and 118,400 um2 (top) | 88.56 x 113.13 um (10,019 um2); 842.83 x 140.4 um (118,334 um2), 6.00:1 | release run | met |
| Instances | 26,600 per partition, 8,300 top (corrected plan) | 26,676 and 8,400 placed | release run, placement | met |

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
  coverage and mutation checks pass at both levels: 29 of 30 mutants and
  17 of 20 in control logic caught at the top, 28 of 30 and 16 of 20 in
  the partition's own draw. The survivors are listed with what each
  changes in `runs/release-1.0.rst`. The runs take about 14 s in all.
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
- Release 1.0 (commit e7d7141): `make signoff` from a clean clone with an
  empty build folder, `signoff run --release` at both levels, and the
  release record (`runs/release-1.0.rst`).

Open:
- Nothing in the specification's targets. The survivors of the mutation
  check and the estimates are listed under Release 1.0, and are not open
  items.

## Release 1.0

Release 1.0 is commit e7d7141. The release run, a clean clone of commit
d3de1fc (equal to e7d7141 in every file that the flow reads) with an empty
build folder, ran `make signoff` in 5 h 17 min on this machine and rebuilt
both levels equal, file for file, to runs Q15 and T12. Its summary
(`build/signoff/summary.txt`, with the shift variants' lists of checks
left out shortened) reads:

```
PASS   signoff-adm_quad           21 min  exit 0  SIGNOFF PASS adm_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
OPEN   signoff-adm_quad-shift     13 min  exit 0  SIGNOFF PARTIAL adm_quad-shift (not signed off): 2 passed; not run: lock, design, bench, ... (every check but power and ir)
PASS   signoff-calpe_adm          74 min  exit 0  SIGNOFF PASS calpe_adm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
OPEN   signoff-calpe_adm-shift    15 min  exit 0  SIGNOFF PARTIAL calpe_adm-shift (not signed off): 2 passed; not run: lock, design, bench, ... (every check but power and ir)
PASS   bump-sources                0 min  exit 0  
PASS   flat-timing                10 min  exit 0  
PASS   shift-groups                1 min  exit 0  
PASS   check-routed                1 min  exit 0  
PASS   slvt-share                  1 min  exit 0  
PASS   four-state                  1 min  exit 0  
PASS   scan-sim-quad               2 min  exit 0  
PASS   scan-sim-top               10 min  exit 0  
PASS   top-scandef-rules           1 min  exit 0  
PASS   own-checks-selftest        19 min  exit 0  
PASS   scan-sim-plant             12 min  exit 0  
PASS   four-state-plant            1 min  exit 0  
PASS   top-scandef-plant           1 min  exit 0  
PASS   slvt-share-plant            1 min  exit 0  
```

`signoff run signoff/adm_quad.toml --release` and `signoff run
signoff/calpe_adm.toml --release`, run in a clone of commit e7d7141 on the
release run's databases, end with:

```
SIGNOFF PASS adm_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS calpe_adm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Release 1.0 has no listed miss. Mutants that survive the mutation check
(top 19, 91, 94, 107; partition 0, 17, 92, 102, 103, 107) change no top
port that the specification defines in any bench run; partition mutant 0
changes the partition's `cfg_done` while the partition is held in reset,
which sign-off's design check does not let the bench observe. The figures
that rest on the memories' typical-only timing views or their fixed power
are estimates (marked in the table). `runs/release-1.0.rst` holds the
record: what was run and what was not, the tool's lines, and the targets
against the release run.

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
