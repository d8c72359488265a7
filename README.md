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

![Routed top level of run T10: eight partitions under the north strip, M2 to M6](doc/images/calpe_adm_routed.png)

The picture is the routed top level of run T10, drawn by
`scripts/render_gds.py` from `build/calpe_adm/6_final.gds` with M2 to M6
and their vias shown. The east-west buses of the top run in the north
strip, above the partitions' own routing.

## Status

The design is **not signed off**. The partition `adm_quad` (run Q14) passes
every check of its own `signoff` run but one: setup misses by 7.8 ps on the
input `pool_free[12]`, whose hold pad now drives a long wire to a distant
flop. That check is its one open item, listed in `signoff/pending`.
The top level (run T10) is built from synthesis to GDS with the partition's
views of run Q14. Its full `signoff` run passes setup and hold in both
modes at every corner, static IR drop, LVS, equivalence and the rest. It
leaves open the slews of eight pins and of one clock leaf, a spacing rule
at the west ends of the partitions' M4 covers, which the next partition run
must fix, and the partition's own verdict (levels). Flat timing
across the hierarchy passes in every mode and corner, and the shift-group
offsets pass at FF and at SS but for one pair (15.7 ps over, from the lone
`scan_en` retiming flop).

The table gives each target of the specification against the measured
result. Figures come from the runs named in each row, listed with their
commits in `runs/runs.rst`, and from the testbench at the same commit (runs
Q14 and T10 at commit 0586cf9).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1000 descriptors per 1000 cycles | 1000 | bench `test=workload` | met |
| Decision latency | 12 cycles | 8 | bench `test=workload` | met |
| Setup and hold, `func` and `shift`, routed partition, all corners | no negative slack | setup -7.8 ps on 1 endpoint (`pool_free[12]`, SS), every other endpoint met; hold met | sign-off of run Q14 | open |
| Partition sign-off, every check | SIGNOFF PASS | 27 checks pass, slack open (the run ended SIGNOFF FAIL, its pending row being written after it) | sign-off of run Q14, figures in `runs/signoff.csv` | open |
| Partition utilization | 54% | 53.8% routed | `check_routed.py` on run Q14 | met |
| Static IR drop, partition share | 0.6% | 0.46% VDD, 0.41% VSS (func); 0.058% VDD, 0.052% VSS (shift, 9.0 mW) | sign-off of run Q14, func and shift | met |
| Partition layout rules | no violations | no marker in the default draw and in the two draws (seeds 1 and 2) that had found the covers' steps over the macro columns in run Q13 | sign-off of run Q14 | met |
| Setup and hold, top, `func` and `shift`, all corners | no negative slack | every item of sign-off's slack check passes | sign-off of run T10 | met |
| Flat timing across the hierarchy | no negative slack | func setup +0.5 ps, hold +35.4 ps (SS) and +3.9 ps (FF); shift setup +412.5 ps, hold +35.4 ps (SS) and +6.5 ps (FF) | `flat_timing.py` on run T10 (extracted) | met |
| Shift-group shares | 30% of scan flops | 25.0%, 24.8%, 25.7%, 24.5% | `shift_groups.py` on run T10 | met |
| Shift-group offsets at the flops | 1.6 ns within 100 ps, every consecutive pair, SS and FF | FF 1,542.7 to 1,653.8 ps; SS 1,511.2 to 1,715.7 ps (3 to 0 over by 15.7 ps) | `shift_groups.py` on run T10 (extracted) | open |
| Static IR drop, top share | 1.8% | 1.45% VDD, 1.60% VSS (func); 0.19% VDD, 0.38% VSS (shift) | sign-off of run T10 | met |
| Top layout rules | no violations | 182 markers of rule M4.S.2 at the west ends of the partitions' M4 covers over the macro supply bars, in the 255 windows checked; M4.W.3 is gone | sign-off of run T10 | open |
| Top electrical and clock slews | Liberty's and the SDC's limits; clock pins 60 ps at TT | 8 pins over 320 ps (worst 382 ps); clock slew 173 ps on 10 pins of one leaf | sign-off of run T10 | open |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF FAIL as run (its pending rows were written after it): 25 checks pass, drc, clocks, electrical and levels open | sign-off of run T10, figures in `runs/signoff.csv` | open |
| Top routing and GDS | no router violations | 0 violations after the routed ECO, 360 mm global route, no overflow | run T10 | met |
| Power, functional peak | reported | 560.9 mW, of it 553.4 mW for the partitions at the 69.18 mW of their own run | sign-off of run T10 | reported |
| Power, shift | reported | 73.7 mW, of it 72.0 mW for the partitions | sign-off of run T10, variant shift, partitions at the 9.0 mW of their own shift run (Q13) | reported |
| SLVT share | 28% of cells | 10.2% partition, 3.2% top, 9.9% whole design | `slvt_share.py` on runs Q14 and T10 | met |
| Outline | 6:1, at most 10,030 um2 (partition) and 118,400 um2 (top) | 88.56 x 113.13 um (10,019 um2); 842.8 x 140.4 um (118,329 um2), 6.00:1 | runs Q14, T10 | met |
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
- The partition from synthesis to GDS with its scan enable built as a tree,
  M4 covers over the macros' supply bars and a routed ECO stage, and its
  shift power variant (9.0 mW, run Q13).
- Top scan insertion, sixteen balanced chains with lockup latches and the
  top's scan definitions.
- The top from synthesis to GDS (run T10): alike clock branches to the
  partitions, every shift group padded on placement, global-route and
  extracted parasitics, one-corner shift hold sessions, a routed ECO stage
  and a power grid sized from the drop analysis.
- Hand-off views under `make handoff` and the integration notes
  (`doc/integration.rst`), built and checked on runs Q12 and T8.

Open:
- The partition's setup on `pool_free[12]` (section 5 of
  `runs/q13-q14-partition-closure.rst`).
- The top's slews on eight data pins and one clock leaf, rule M4.S.2 at
  the west ends of the partitions' M4 covers (182 markers), and the
  partition's verdict (`signoff/pending`).
- One shift-group pair at SS, from the lone `scan_en` retiming flop.
- Release 1.0 waits for sign-off at both levels. The integration notes
  still give the figures of runs Q12 and T8.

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
| `make DESIGN=adm_quad backend` | Partition scan stitching, clock tree, routing, routed ECO, GDS and scan definitions |
| `signoff run signoff/adm_quad.toml -D variant=shift --only power,ir` | Shift-mode power and static drop of the routed partition |
| `make DESIGN=calpe_adm quad-views` | Partition abstract and timing views |
| `make DESIGN=calpe_adm top-place` | Top synthesis to placement, `build/calpe_adm/` |
| `make DESIGN=calpe_adm backend` | Top scan chains, clock trees, routing, routed ECO, GDS and scan definitions |
| `make handoff` | Hand-off views of both levels in `build/handoff/`: merged GDS, netlists with scan definitions, abstracts, Liberty and SPEF at three corners, SDC by mode |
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
