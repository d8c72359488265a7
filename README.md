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

![Routed top level of run T11: eight partitions under the north strip, M2 to M6](doc/images/calpe_adm_routed.png)

The picture is the routed top level of run T11, drawn by
`scripts/render_gds.py` from `build/calpe_adm/6_final.gds` with M2 to M6
and their vias shown. The east-west buses of the top run in the north
strip, above the partitions' own routing.

## Status

The partition `adm_quad` (run Q15) is signed off: its `signoff` run gives
SIGNOFF PASS, and its shift variant passes power and static drop. The top
level (run T11, built with the partition's views of run Q15) passes every
check of its `signoff` run. That run ended SIGNOFF FAIL on the record
check alone, because one recorded figure (the excepted endpoints, 1,696
against 1,699 of run T10) had moved. The run with `--record` that renews
the recorded figures was stopped with the machine before it ended, so the
top's verdict stays open (`signoff/pending`). The shift-group
offsets, the SLVT share, the utilization and channels, and the four-state
check pass.

Flat timing across the hierarchy, which now also checks slew limits, does
not pass. Top wires leave 135 pins on the partitions' first cells over the
320 ps limit at SS (worst 485.5 ps), which neither level's sign-off sees
because the partition's timing view gives its pins no limit, and one
release-link input misses hold by 1.4 ps at FF. Both are listed in
`signoff/pending` and wait for a top run. Release 1.0 waits for them.

The table gives each target of the specification against the measured
result. Figures come from the runs named in each row, listed with their
commits in `runs/runs.rst`, and from the testbench at the same commit (run
Q15 at commit a8a3066, run T11 at commit 2e80ead).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1000 descriptors per 1000 cycles | 1000 | bench `test=workload` | met |
| Decision latency | 12 cycles | 8 | bench `test=workload` | met |
| Setup and hold, `func` and `shift`, routed partition, all corners | no negative slack | setup +2.3 ps (SS), hold +5.8 ps (FF, `pool_free[12]`) | sign-off of run Q15 | met |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | sign-off of run Q15, figures in `runs/signoff.csv` | met |
| Partition utilization | 54% | 53.8% routed | `check_routed.py` on run Q15 | met |
| Static IR drop, partition share | 0.6% | 0.51% VDD, 0.45% VSS (func); 0.065% VDD, 0.057% VSS (shift, 9.0 mW) | sign-off of run Q15, func and shift | met |
| Partition layout rules | no violations | no marker in the default draw and in the draws of seeds 1 and 2 | sign-off of run Q15 | met |
| Setup and hold, top, `func` and `shift`, all corners | no negative slack | setup +1.6 ps (SS), hold +10.4 ps (FF) in func; every item passes | sign-off of run T11 | met |
| Flat timing across the hierarchy | no negative slack, no pin over its slew limit | func setup +1.6 ps, hold +31.7 ps (SS) and -1.4 ps (FF, one endpoint); shift setup +401.1 ps, hold +35.2 ps (SS) and +12.3 ps (FF); 135 pins over the slew limit at SS, 25 at FF | `flat_timing.py` on runs Q15 and T11 (extracted) | open |
| Shift-group shares | 30% of scan flops | 25.0%, 24.8%, 25.7%, 24.5% | `shift_groups.py` on run T11 | met |
| Shift-group offsets at the flops | 1.6 ns within 100 ps, every consecutive pair, SS and FF | SS 1,549.6 to 1,651.3 ps; FF 1,556.1 to 1,641.9 ps | `shift_groups.py` on run T11 (extracted) | met |
| Static IR drop, top share | 1.8% | 1.45% VDD, 1.60% VSS (func) | sign-off of run T11 | met |
| Top layout rules | no violations | no marker in the 255 windows checked | sign-off of run T11 | met |
| Top electrical and clock slews | Liberty's and the SDC's limits; clock pins 60 ps at TT | worst data slew 287 ps at SS; worst clock pin 37.0 ps at TT | sign-off of run T11 | met at the top's cells; see flat timing for the partitions' pins |
| Top sign-off, every check | SIGNOFF PASS | every check passes; SIGNOFF FAIL as run on the record check (one figure moved); the run with `--record` was stopped before it ended | sign-off of run T11 | open |
| Top routing and GDS | no router violations | 0 violations after the routed ECO, 363 mm global route, no overflow | run T11 | met |
| Power, functional peak | reported | 560.9 mW, the partitions at the 69.18 mW of their own run | sign-off of run T11 | reported |
| SLVT share | 28% of cells | 10.2% partition, 3.6% top, 9.9% whole design | `slvt_share.py` on runs Q15 and T11 | met |
| Outline | 6:1, at most 10,030 um2 (partition) and 118,400 um2 (top) | 88.56 x 113.13 um (10,019 um2); 842.8 x 140.4 um (118,329 um2), 6.00:1 | runs Q15, T11 | met |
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
- The top from synthesis to GDS (run T11): alike clock branches to the
  partitions, every shift group padded on placement, global-route and
  extracted parasitics and its single early sinks trimmed, far leaf sinks
  moved to nearer leaves, one-corner shift hold sessions, a routed ECO
  stage with a slew step, and a power grid sized from the drop analysis.
  Every check of its sign-off run passes.
- Hand-off views under `make handoff` and the integration notes
  (`doc/integration.rst`), built from runs Q15 and T11.

Open:
- Flat timing: 135 pins on the partitions' first cells over the slew
  limit at SS (worst 485.5 ps on `u_quad0/hold9528/A`), which the
  partition's timing view does not limit, and hold -1.4 ps at FF on
  `rel7_data[5]` into `u_quad7` (`signoff/pending`, section 8 of
  `runs/q15-t11-closure.rst`). The partition's view must carry the limit
  of the cells behind its pins, so that the top's repair buffers those
  nets. It needs a top run.
- A complete `make signoff` from a clean checkout, and release 1.0.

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
