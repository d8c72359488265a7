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

![Routed top level of release 1.3 (runs Q26 and T18): eight partitions with their macro columns, the north strip and the channels](doc/images/calpe_adm_layout.png)

The picture is the floorplan of the routed top level of release 1.3 (runs
Q26 and T18 of its release run), drawn from the routed databases of both
levels by `make floorplan-picture`. It shows the eight partitions with
their counter and profile macros, the density of the top's own cells, most
of them in the north strip, and the 10.368 um channels. Wires are not
drawn.

## Status

Release 1.3 (commit a1d7395) is the current release. It mends the AHB-Lite
slave at a reset (`runs/release-1.3.rst`): the slave stops at the
assertion of `fabric_rst_n`, however short the pulse, and a `STATUS` read
that meets the assertion of `core_rst_n` is answered with `SWEEP` at 1
instead of ERROR. The fabric reset synchronizer's asynchronous output,
open until release 1.2, now joins the synchronous reset of the slave's
state, request and holding registers. The bench has the cases that failed
(the partition's run `test=reset_cut`, and the top's `test=fabric_reset`,
which goes on with them after its own checks since the top's bench has the
twelve runs that sign-off allows), and the interface specification and
integration notes state the reset behaviour and ten corrected or completed
statements. The partition is release 1.2's.

Since release 1.3, main changes only the documents: the interface
specification (sections 6.2 and 8.1) and the integration notes (section 4)
ask for `ahb_hready` high at the first fabric edge after the release of
`fabric_rst_n` as well as while it is low. The slave's record of a pending
data phase has no reset and is cleared only at an edge with `ahb_hready`
high, so after a pulse that no fabric edge samples that edge is the one
that drops the cut access; with `ahb_hready` low there, the slave performs
the cut transfer again once its internal reset ends. The interface
specification (section 6.3) and the integration notes (section 4) also
state both outcomes of a configuration access in the crossing when
`core_rst_n` falls: the configuration engine sees the reset only through
the core reset synchronizer and the group reset register, so an access
that it performs before then completes with that result, even while the
core is in reset, and any other is performed after the sweep. No RTL,
bench or layout changed, so release 1.3's figures below stand.

The release run of release 1.3 was made in a clean clone with an empty
build folder (2026-12-24, 06:01 to 11:16 UTC), with the checkout moved
forward between stages. The partition's back end ran first, at commit
b2294c8, whose partition sources equal release 1.3's, and rebuilt run Q26
file for file. The top (run T18) was built from synthesis at commit
cff1f56, and its main figures were recorded at commit c16bcb3. The first
pass of the checks gave SIGNOFF PASS at both levels but failed the
four-state check, whose simulator rejected an enumerated assignment
without a cast. Commit a1d7395 adds the cast, and the top's synthesized
netlist stays byte for byte the same, so `make signoff-build` at that
commit rebuilt nothing but the synthesis itself, and `make signoff-checks`
then ran every check again. Both levels give SIGNOFF PASS (29 checks at
the partition, 30 at the top), every own check passes with its planted
fault, and `signoff run --release` gives SIGNOFF PASS at both levels
(`runs/release-1.3.rst`, section 6). The hand-off views and the manifest
of release 1.3 (`runs/manifests/release-1.3.manifest`) come from that
build.

The table gives each target of the specification on the release run of
release 1.3, and the own checks on it; `runs/runs.rst` lists the runs with
their commits. The memories have a typical timing view only, derated by
10%, and a fixed power, so the figures marked (estimate) rest on them:
timing on paths through the memories, power and the static drop that
follows from it. Release 1.2's figures are in `runs/release-1.2.rst`,
section 6, and release 1.1's in `runs/release-1.1.rst`, section 6.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1000 descriptors per 1000 cycles | 1000 | bench `test=workload`, release run | met |
| Decision latency | 12 cycles | 8 | bench `test=workload`, release run | met |
| Release acceptance | a starved port takes `REL_DEPTH` releases; one release per cycle with free slots | 4 of 4 (3 with an idle edge between offers); 100 per 100 cycles | bench `test=release`, `test=release_rate`, release run | met |
| Partition power at peak load (release 1.2 goal) | at most 63.3 mW | 62.68 mW: clock 3.25, flops 6.69, logic 0.93, the memories 51.81 mW (41.41 mW of their Liberty views and the 10.4 mW of the specification) (estimate) | partition sign-off, release run | met |
| Partition shift power (release 1.2 goal) | at most 9.0 mW | 8.44 mW (estimate) | partition sign-off, shift variant, release run | met |
| Setup and hold, `func` and `shift`, routed partition, all corners | no negative slack | setup +1.7 ps, hold +8.8 ps (estimate on paths through the memories) | partition sign-off, release run | met |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks; shift variant 4 of 4; `--release` SIGNOFF PASS | partition sign-off, release run | met |
| Partition utilization | 54% | 53.38% routed (`scripts/check_routed.py`) | release run | met |
| Static IR drop, partition share | 0.6% | 0.469% VSS, 0.548% VDD (func); 0.060% VSS, 0.069% VDD (shift) (estimate) | partition sign-off, release run, func and shift | met |
| Setup and hold, top, `func` and `shift`, all corners | no negative slack | setup +7.6 ps, hold +9.6 ps (estimate, on the partition's timing views) | top sign-off, release run | met |
| Top clock slew | 60 ps at TT at every clock pin | 32.6 ps at worst, 0 of 1,604 pins over | top sign-off, release run | met |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS | top sign-off, release run | met |
| Static IR drop, top share | 1.8% | 1.53% VSS, 1.46% VDD (func); 0.36% VSS, 0.20% VDD (shift) (estimate) | top sign-off, release run, func and shift | met |
| Power, functional peak | reported | 509.164 mW: partitions 501.45 mW (8 x 62.68), top cells 7.71 mW (release 1.2: 509.094 mW) (estimate) | top sign-off, release run | reported |
| Power, shift | reported | 69.20 mW, the partitions at 8.44 mW each (release 1.2: 69.18 mW) (estimate) | top sign-off, shift variant, release run | reported |
| Flat timing across the hierarchy | no negative slack | setup +1.7 ps (func, SS), hold +9.9 ps (FF), shift met | `make flat-timing`, release run | met |
| Shift groups, channels, SLVT share, scan simulation and proof, four-state | as in release 1.1 | all pass, with their planted faults: channels 10.368 um, SLVT 12.1% of the design (12.6% partition, 3.1% top), 5,441 and 1,380 scan selects held | own checks, release run | met |
| Outline | 6:1, at most 10,030 um2 (partition) and 118,400 um2 (top) | 86.832 x 108.27 um (9,401 um2); 813.456 x 135.54 um (110,256 um2), 6.00:1 | release run | met |
| Instances | 26,900 per partition, 12,300 top (plan corrected to the release run) | 26,918 placed in the partition, 12,264 in the top | sign-off's placement, release run | reported |

Power by sign-off group at the typical corner on the workload (mW; the
memories' figure holds the 10.4 mW a partition that the specification
gives them). The whole design counts eight partitions and the top's own
cells. Release 1.1's figures were read from its rebuild (commit eb52160,
which equals its manifest) with `signoff run --only power` at both levels;
release 1.2's and 1.3's from their release runs. Release 1.3's partition
is release 1.2's.

| Group | Partition, 1.1 | Partition, 1.2 and 1.3 | Top's own cells, 1.1 | Top's own cells, 1.2 | Top's own cells, 1.3 | Whole design, 1.1 | Whole design, 1.3 | Change from 1.1 |
|---|---|---|---|---|---|---|---|---|
| Clock | 7.917 | 3.252 | 3.367 | 3.460 | 3.487 | 66.705 | 29.504 | -55.8% |
| Flops | 8.342 | 6.687 | 2.583 | 2.585 | 2.581 | 69.322 | 56.076 | -19.1% |
| Logic | 1.107 | 0.931 | 1.605 | 1.594 | 1.641 | 10.460 | 9.090 | -13.1% |
| Memories | 51.814 | 51.812 | 0 | 0 | 0 | 414.512 | 414.494 | 0.0% |
| All | 69.181 | 62.682 | 7.555 | 7.639 | 7.709 | 561.000 | 509.164 | -9.2% |

Release 1.1's top sign-off gave 560.958 mW in its release run; the sum
above reads 0.042 mW more, all of it in the top's own cells (7.555 mW
here against the 7.513 mW that 560.958 mW leaves after eight partitions
at 69.181 mW). The rebuilt top's power run counted the
partitions at zero, since it had only a partial partition report to read,
and the cause of the difference was not traced further.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/microarchitecture.rst`,
  `doc/plan.rst`) and the review table (`doc/design_review.rst`), with
  release 1.1's change (rows C1 to C9), release 1.2's clock gates (rows
  D1 to D4) and the gated forwarding register and FIFO guard (rows D5 to
  D8), and release 1.3's reset behaviour of the AHB slave (row B5,
  Interface 6.1, 6.2, 8.1 and 8.3).
- Reference model (`model/`) with its tests.
- RTL of every unit, at full size with 64 macros (`rtl/`).
- Self-checking testbench (`tb/`) with twelve runs at each level, the
  partition's `test=reset_cut` among them. Sign-off's design, bench,
  coverage and mutation checks pass at both levels on main (landing
  checks of commit 2c9c2e8, run in a clean clone with an empty HOME in
  28 minutes). Survivors are listed under Open.
- Constraints for `func` and `shift` at both levels (`constraints/`).
- Release 1.3 (commit a1d7395): the partition rebuilt equal to run Q26
  and the top of run T18, both SIGNOFF PASS in the release run and with
  `--release`, every own check with its planted fault, the manifest of
  release 1.3 with its planted changes caught, `--release` passing at
  both levels, and the hand-off views and
  integration notes (`doc/integration.rst`) on it (`runs/release-1.3.rst`,
  section 6).
- Formal proof that every scan select is constant in functional mode, on
  the final netlists, with its planted faults (`make scan-select-proof`).
- Releases 1.0 (commit e7d7141), 1.1 (commit eb52160) and 1.2 (commit
  43322c6): release runs, `--release` at both levels, manifests
  (`runs/manifests/`), records (`runs/release-1.0.rst`,
  `runs/release-1.1.rst`, `runs/release-1.2.rst`).

Open:
- The mutants that survive sign-off's draw at the top (10 and 25 over all
  modules, 91, 95, 97 and 109 in control logic, in the draw of commit
  cff1f56) and at the partition (0 and 18 over all modules, 100, 106 and
  107 in control logic, as in release 1.2). None lies in the AHB slave.
  Each was read against the RTL after release 1.3 (reasoning, not a
  proof; sign-off's own proof left them undecided):

  | Mutant | Finding |
  |---|---|
  | Top 10 | A case (not on main) catches it: it raises the class 20 minimum from 100 to 255 cells over queues of 254 cells and reads `SHARED` (bit 7 of the new minimum is lost) |
  | Top 95 | A case (not on main) catches it: it fills a release FIFO with its head in the last entry and a burst whose first and last charges differ, then reads `STATUS.UNDERFLOW` |
  | Top 25 | No output changes: both operands are multiples of 64, so `new > old + 4` equals `new > old` |
  | Top 91 | Changes `desc_ready` only after a core reset of one or two cycles, shorter than Interface 6.1 allows (seen in a scratch simulation) |
  | Top 97, partition 100 | The bounds register loads again, or not, only where its value is not read before the next load |
  | Top 109 | A slot has nothing to serve during the sweep |
  | Partition 0 | Changes `cfg_done` only while the partition is in reset, where the configuration engine does not read it, so only the partition's own pins show it |
  | Partition 18, 106, 107 | Extra counter-macro reads in slots that use no read data |

  With the two cases added, sign-off's bench, coverage and mutants checks
  passed at both levels in a scratch clone (29 of 30 and 17 of 20 caught
  at the top, the top's runs about 1 s longer, every FIGURE line
  unchanged), but its lock check failed, because the testbench file is
  locked. The cases are therefore not on main.
- The power-up case of the fabric reset (a pulse that no fabric edge
  samples, then the first access to the core) runs in the partition's
  bench only, with the AHB slave as RTL in its RTL and gate-level runs.
  The top's bench has the twelve runs that sign-off allows, so the top's
  netlists run the cut and `STATUS` cases in `test=fabric_reset` but not
  that start.
- The top's bench takes about 34 s of the 40 s that the design description
  allows for its runs together.
- The stages of the flow read the SDC after their final parasitics, but
  with both corners loaded, so the register that a port budget counts from
  can differ from the one that sign-off picks at each corner alone
  (`runs/release-1.2.rst`, section 5.1).
- Layout rules outside sign-off's default draw of windows, and LVS, for
  which the kit has no deck.
- The AHB slave relies on the interconnect for `ahb_hready` high at the
  first fabric edge after the release of `fabric_rst_n` (Interface 8.1):
  the slave does not drop a transfer cut by a pulse that no fabric edge
  samples by itself. The bench's interconnect drives `ahb_hready` high from
  the assertion until the next access, so it meets the rule; no case
  drives it low there. The comment on that record in `rtl/adm_ahb.sv`
  still names only the reset's low time.
- Of the two outcomes of a configuration access in the crossing when
  `core_rst_n` falls (Interface 6.3), the bench checks only the one after
  the sweep: its core-reset cases assert the reset about three fabric
  cycles after a counter read starts and require the swept word.
  No case completes an access that the configuration engine performed
  before the reset reached it.

## Release 1.3

Release 1.3 is commit a1d7395, the current release. Its release run
(`runs/release-1.3.rst`, section 6) rebuilt the partition at commit
b2294c8, equal to run Q26 and release 1.2 file for file, built the top
(run T18) from synthesis at commit cff1f56, recorded the top's moved
figures at commit c16bcb3, and ran `make signoff-build` and `make
signoff-checks` at commit a1d7395, after a first pass of the checks at
c16bcb3 had failed only the four-state check on a missing cast. Every
step of its summary passes: SIGNOFF PASS for the partition (29 checks)
and the top (30 checks), power, static drop and the goals passing in the
shift variants, and all own steps, six of them self-tests on planted
faults. `signoff run --release` on its databases gave:

```
SIGNOFF PASS adm_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS calpe_adm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

`runs/manifests/release-1.3.manifest` lists its 42 files with their
digests, written from the release run's build after the hand-off (`make
DESIGN=calpe_adm handoff handoff-timing` at a1d7395); `make
release-manifest-check-1.3` checks a build against it with a planted
change of each kind. Its partition files have release 1.2's digests.
Release 1.3 has no listed miss; the open items above stand.

## Release 1.2

Release 1.2 is commit 43322c6. Its release run, a
clean clone of commit c21881d with an empty build folder, ran `make
signoff` in 3 h 59 min 26 s on 15 cores (2026-12-23, 15:29 to 19:29 UTC),
beside the rebuild of release 1.1 and the two `--release` runs: both
levels from synthesis to GDS, the partition's
sign-off with its shift variant, then the top's sign-off beside its shift
variant and every own check with its planted fault. Every step of its
summary passes: SIGNOFF PASS for the partition (29 checks) and the top
(30 checks), power, static drop and the goals passing in the shift
variants, and all own steps, six of them self-tests on planted faults.
`signoff run --release` on its databases gave:

```
SIGNOFF PASS adm_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS calpe_adm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

The release run's netlists, DEF, scan definitions, the partition's views
and the top's bump sources equal those of runs Q26 and T17 byte for
byte, and every figure of its sign-off reports and own checks equals
theirs but the bench's simulation time, a wall-clock figure
(`runs/release-1.2.rst`, section 6). `runs/manifests/release-1.2.manifest`
lists its files with their digests, written from the release run's
build; `make release-manifest-check-1.2` checks a build against it with a
planted change of each kind. The hand-off views (`make DESIGN=calpe_adm
handoff handoff-timing`) were built on the release run's build at commit
43322c6, which differs from c21881d only in `flow/handoff.mk`: the
partition's timing views now carry the reset pin's 60 ps slew limit, as
those that the top was signed off on do, and `make handoff` checks that
they are equal (it failed on the first hand-off's three Liberty files,
and the manifest check fails on them too).
Release 1.2 has no listed miss; the mutants that survive sign-off's draw,
above its bars, stand as open items.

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
a planted change of each kind. The hand-off views (`make DESIGN=calpe_adm
handoff`) were built from the release run's build. Release 1.1 has no
listed miss. Two earlier attempts stopped in their checks, the second
because the top's shift variant read the partition's report while the
partition's sign-off had emptied its folder; commit eb52160 orders the two
(`runs/release-1.1.rst`, section 2.1).

## Release 1.0

Release 1.0 is commit e7d7141: its release run rebuilt runs Q15 and T12
file for file in 5 h 17 min, and `signoff run --release` gave SIGNOFF
PASS at both levels. `runs/release-1.0.rst` is its record.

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
| `make DESIGN=adm_quad power-vcd` | Workload activity of the partition: the bench's workload with `u_quad0` as the synthesized netlist, dumped over the power window to `build/adm_quad/workload.vcd` |
| `make DESIGN=adm_quad power-estimate POWER_DB=build/adm_quad/4_cts.odb` | Power estimate of a stage database at the typical corner on that activity (where the VCD exists), for judging a change before routing (not sign-off's figure) |
| `python3 scripts/fifo_reset_trace.py trace\|check\|plant --gatesim DIR` | The release FIFO's assertions in sign-off's gate simulation of the top: the time at which each FIFO's reset first rises against its assertions, the guarded FIFO, and a planted overflow that must fail after reset |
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
| `make DESIGN=adm_quad memory-buffer-spacing` | Each memory clock buffer's nearest other clock cell and the typical-corner power of the clock cells within 5 um, on the final partition (a reading, not a check) |
| `make DESIGN=calpe_adm tree-reach` | Each top clock tree's worst clock slew at TT and its sink farthest from its driver, on the routed top (a reading, not a check) |
| `make release-manifest-check-1.3` (or `-1.0`, `-1.1`, `-1.2`, with `MANIFEST_ROOT=` a clone) | A build's files against a release's committed manifest in `runs/manifests/`, with a planted change of each kind that must be found |
| `make release-manifest-1.3 MANIFEST_SOURCE=...` | Writes a release's manifest from a release run's build, naming that run |
| `python3 -m pytest model` | Reference model tests |
| `python3 scripts/four_state_check.py` | Four-state check of control outputs after reset (Icarus) |
| `make slvt-share` | SLVT share of cells at each level and in the whole design, from the placed databases, against the 28% limit |
| `signoff run signoff/calpe_adm.toml -D variant=shift --only power,ir` | Shift-mode power and static drop of the routed top |
| `make floorplan-picture` | Floorplan picture of the routed top, `doc/images/calpe_adm_layout.png` |

Release 1.3 is built by `make signoff` and `make DESIGN=calpe_adm
handoff handoff-timing` at commit a1d7395, and checked with `make
release-manifest-check-1.3`. Release 1.2 is built likewise at commit
43322c6 and checked with `make release-manifest-check-1.2` (with
`MANIFEST_ROOT=` that clone). Releases 1.0 and 1.1 are built from their
own commits: clone the repository, check out e7d7141 (release 1.0) or
eb52160 (release 1.1), run `make signoff` there (release 1.1 also `make
DESIGN=calpe_adm handoff`; its files are all made by `make
signoff-build` and the hand-off, without the checks), and check that
build from main with `make release-manifest-check-1.0 MANIFEST_ROOT=CLONE`
(or `-1.1`). Release 1.1 was so rebuilt beside release 1.2's release run
(`make signoff-build` and `make DESIGN=calpe_adm handoff`, 2 h 14 min)
and passed its check, 42 of 42 files equal. Their own sign-off compares today's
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
