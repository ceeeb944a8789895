# csip: Doppler-domain Type II CSI predictor

csip turns each slot's channel snapshot from the NR handset modem's channel estimator into
predicted Type II CSI coefficients for the report encoder. A 16-point beam DFT and a 32-point
delay DFT with an eight-tap window give 512 coefficients a slot, a twelve-slot history keeps them,
and two order-8 complex NLMS predictor lanes emit each coefficient four slots ahead. The block is
one flat level on ASAP7 at 860.16 MHz with 24 fakeram_256x64 macros, built from the yield-approved
reduced cell list.

<img src="doc/layout_routed.png" alt="routed layout, run f4" width="480">

The picture is the routed layout of run f4 after its ECO (`flow/final.tcl` writes it as
`build/csip/layout_final.png`; it was copied here). The design is **signed off at release 1.1**:
run f4, `make signoff THREADS=8 RUN_NAME=f4` in a clean clone of commit 7dae817 with the locked
limits beside it and nothing stopped, ended `SIGNOFF PASS` with 28 checks passed in both modes
(`func` and `shift`) at SS, TT and FF, and every one of the project's own checks passed, so the
command exited 0. `signoff run signoff/csip.toml --release` then passed on the same build (29 checks, the record check among them). Its record is [runs/signoff-f4.rst](runs/signoff-f4.rst).
Release 1.0 (run f1) stays signed off on its own database; a later rebuild of it ended
`SIGNOFF FAIL` on one routing marker (see Releases).

**The RTL after release 1.1 is not signed off.** Both crossings of release 1.1 could take a word
from before a reset of the receiving domain in the first cycle after that reset (the configuration
from before a main reset, the status from before an APB reset). Commit a642c95 mends them: each
receiving side holds its acknowledge high while its own domain is in reset, and the bench run
`test=reset_cross` fails on the old RTL and passes on the new. Run f5, a clean-clone
`make signoff` of the mended RTL, passed every stage through routing but stopped in the ECO's
detailed route (three stops on pins without access, DRT-1231), so it has no final database and no
sign-off ([runs/signoff-f5.rst](runs/signoff-f5.rst)). Release 1.1's database carries the old
crossings.

## Targets and results

Figures are from the runs named, recorded in [runs/runs.rst](runs/runs.rst). They are release
1.1's, built from the RTL before the mend of the crossings; the mended RTL has no sign-off figures
yet. Timing figures are sign-off's, extracted, with 5% OCV. Run f4 is `make signoff THREADS=8 RUN_NAME=f4` in a clean clone
of commit 7dae817; its stages are listed in [runs/signoff-f4.rst](runs/signoff-f4.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock | 860.16 MHz (1,162.57 ps) at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup WNS +31.8 ps at SS (`func`), +719.3 ps (`shift`) | f4 | met |
| hold | 8 ps uncertainty, SS and FF | WNS +11.0 ps at FF, +29.3 ps at SS, both modes | f4 | met |
| APB clock | 100 MHz, asynchronous | paths meet; crossings pass | f4 | met |
| clock slew | 60 ps on clock paths | every clock-network pin at most 49.0 ps (SS), 42.9 ps (TT), 41.7 ps (FF), both modes (own check); 32.3 ps at the clock pins (sign-off's clocks check) | f4 | met |
| data slew | 160 ps on data paths (specification, section Transition limits) | worst data pin 151.4 ps at SS, 131.8 ps at FF, none over (sign-off's electrical check) | f4 | met |
| throughput | 6,144 cycles a slot at four lanes (slot cycles × lanes at most 24,576) | 7,304 cycles at two lanes (14,608) | f4, bench `test=workload` | met |
| function | bench, coverage, mutants, gate-level simulation | every run passes on RTL and on the final netlist; coverage met; mutants 29 of 30 caught, the survivor an equivalent mutant | f4 | met |
| RTL against netlist | the final netlist matches the RTL | equiv and rtl pass; 9 of 32,624 rtl compare points rest on random runs | f4 | met |
| placed instances | about 50,000, corrected in the specification to 109,000 within 10% | 113,145 placed cells besides taps and fill | f4, own check | met |
| outline | 1.4 : 1, 56% starting utilization, die at most 54,050 um² | die 274.97 × 196.56 um (54,047.7 um²); 55.9% at the start | f4 | met |
| edges | snapshot west, coefficients east, APB, clocks and scan south | all ports on their edges | f4 floorplan check | met |
| layers | signals M1 to M7, power on M8 and M9 | signal wiring up to M7; M9 straps are the supply pins | f4 | met |
| routing | no router marker; DRC and LVS clean | 0 markers in sign-off's routing check; DRC and LVS pass | f4 | met |
| Vt mix | SLVT at most 28% of instances | 1.4% (1,575 of 113,145 cells) | f4, own check | met |
| cell list | no instance outside the approved list | synthesized, placed, tree, routed and final netlists pass | f4, own check | met |
| static IR drop | 3% per rail, SRAMs at 3 mW | 1.14% (7.99 mV) on VDD, 1.06% on VSS; 152.6 mW on the workload | f4 | met |
| scan | full scan, 16 chains, clock gating throughout | 10,235 scan flops in 15 `clk` chains and one `pclk` chain; shift simulation passes (12,485 bits) | f4, own check | met |
| clock tree (specification's own limits) | `clk` skew at most 58 ps, insertion at most 400 ps; SRAM clock pins 10 to 50 ps ahead of the registers | skew 36.2 ps (SS), 31.3 ps (FF); insertion up to 388.8 ps; SRAM pins 17.6 to 49.1 ps ahead at SS, 26.9 to 44.9 ps at FF | f4, own checks | met |

The requirement called about 50,000 placed instances an estimate. Two lanes, the smallest
allowed count, place 113,145 cells (run f4), because the DFTs and the lanes synthesize two to three times
larger than the plan's estimate per unit. The specification's section Planned size gives the
count per unit and the corrected plan that the placed-size check holds.

## Closed and open

Closed for release 1.0: the rtl check (no two RTL registers hold one value any more,
[runs/rtl-p4.rst](runs/rtl-p4.rst)), the clock tree (regional clock gates, an SLVT tree and a leaf
balance, [runs/cts-c4.rst](runs/cts-c4.rst)), the SRAM clock leads, the own checks' weaknesses and
the outline, now fixed in the flow settings.

Closed for release 1.1 (run f4): transition limits in both mode constraints (specification,
section Transition limits) and on the hand-off Liberty views' inputs, met on every clock-network pin
(worst 49.0 ps at SS against 60 ps) and every data pin (worst 151.4 ps against 160 ps); clock
repeaters in the tree stage ([runs/cts-w2.rst](runs/cts-w2.rst)); the router's own check of every
routed database, which reroutes the nets of a marker off its tile edges and fails the stage on one
left (shown failing on two shorted nets); ECO rounds that make clock delay stages first and repair
timing on their extraction, with the SRAM chains' SLVT swaps made in place, so that hold at FF
stays at +11.0 ps at sign-off (release 1.0: +3.8 ps); tied outputs left out of the ECO's count of
unbuffered ports; the back-end procedures in one file; a name of its own for every run. The release
commit's `signoff/pending` still held the project row for the clock-path slew, which run f4 met;
the row was then removed, and no item is pending.

Work toward release 1.2 (after 7d7e28b, not yet released or signed off; its targets wait behind
the crossing defect): run f4's 5,512 hold
buffers were counted by endpoint and stage and traced to their causes
([runs/hold-f4.rst](runs/hold-f4.rst)); the tree stage stitches the scan chains again in the order
of the tree, the routing stage repairs hold to 15 ps on global routes with 8 ps more at the SRAM
clock pins, and the ECO repairs hold only at registers under its 10 ps floor, judges the inputs
against sign-off's port reference, routes in a session of its own and, after a pin without access,
starts again from the database written before that route in a new session. Its first round trims
every SRAM clock lead into 18 to 42 ps at SS and FF. The hand-off has a scan chain view
(`csip.scandef`, `csip_scan_chains.tsv`), and `make check-hold-buffers` holds the count to 2,750
and 400 on scan paths. The trials are in [runs/hold-h2.rst](runs/hold-h2.rst).

Open or thin, and written down:

- The mended crossings (a642c95) are not signed off, and nothing after 7d7e28b has been. Run f5
  built them through routing: 742 hold buffers at the tree stage and 868 on global routes (1,610 in
  the routed netlist, 206 on scan paths, counted by hand with `flow/checks/hold_buffers.py`; f4 had
  2,794 there), routed SS setup +24.5 ps and FF hold +5.8 ps on the flow's extraction. Its ECO
  round repaired 7 endpoints with 6 hold buffers and 4 slew buffers, 169 nets to reroute, but the
  router's whole-block pass stopped on a pin without access in each of three attempts, every time
  on a new pin (the second and third in its third iteration, after 52 and 58 minutes). The next
  step is an ECO route that the clear step does not have to chase pin by pin; it is not written.
  Gate-level simulation and the equivalence checks have not run on a netlist of the mended RTL.
- The APB side's kept error bit (a status word whose request rises while the APB domain is in
  reset) is not reached by any bench run. With it removed from a copy of the RTL, the run
  `test=reset_cross` still passed, with case D's framing errors 4.5 ns to 503 ns into the reset and,
  in a trial version of the run, 32 more from 2.5 ns to 10.9 ns after its start. It serves only a word launched in
  about the first two `clk` cycles of the APB domain reset, before the main domain sees the held
  acknowledge, and the bench has no way to place an error there.
- Release 1.2 has not been built. Trial h3 ran the
  new tree stage, a routing stage at 13 ps and the ECO's first round on run f4's placement. A
  sign-off rehearsal (`signoff run`, not recorded) on its routed database, before the ECO, failed
  equivalence, rtl and gate-level simulation at 28 registers, because h3's restitch had moved
  logic with a scan output buffer, and power and IR could not run, since the workload failed on that
  netlist. The restitch is fixed and the tree stage now checks that every functional input keeps
  its source (shown failing on the old restitch), but no routed database has been built with the
  fix. The electrical check found the three data pins over 160 ps that the ECO's first round
  repairs, and the other 22 checks passed (slack with FF hold +1.2 ps, DRC, LVS, routing, mutants
  among them). The own checks passed except the SRAM leads, which only the ECO trims. The routing
  stage's 15 ps margin with the SRAM clock pins' extra 8 ps was judged on global routes only (trial
  h3b, 789 hold buffers there).
- The ECO's detailed route is a pass of the router over the whole block, whatever the number of
  changed nets. In trial h3 it had run about 54 minutes for 2,030 changed nets, in its third
  iteration, when it stopped on a pin without access (DRT-1231); the retry started from the repair
  database in a new session as intended and was stopped by hand in its second iteration to free
  the machine, so h3 has no figures after its ECO. So any timing round costs an hour or more, and
  the routing stage's margins are set to leave the routed database without one. A round may still
  come, and a stop on a pin without access doubles it; the 60-minute ECO target of release 1.2
  rests on that.

- The SRAM clock pin of `g_lane[1].u_lane.g_wbank[1].u_bank.u_ram` stood 49.1 ps ahead of the
  register mean at SS in run f4, 0.9 ps inside the specification's 10 to 50 ps window; routing had
  moved it 16 ps from where the tree stage set it. The ECO now trims every lead into 18 to 42 ps at
  SS and FF (trial e1: three pins outside, five swaps), not yet in a release.
- Hold at FF is +11.0 ps at sign-off in run f4, 2.1 ps under the flow's own final extraction
  (+13.1 ps). The two read the same parasitics; the difference is the port reference register that
  the constraints' `at_mean_arrival` picks for the corners a session has loaded, which moved the
  worst path (`scan_in[8]`) by 3.35 ps. The ECO now judges the inputs with that offset, not yet in
  a release.
- In run f4 the ECO's retry after the router stopped on a pin without an access point (DRT-1231)
  ran the router again in the same session, counted 1,964 markers that did not fall and took about
  68 minutes, while the router's check in a session of its own and sign-off's routing check found
  none. The retry now starts from the database written before that route, in a new session; only
  its clearing step has been run (on trial e1's database with f4's pin), since no route since has
  stopped on a pin.
- In run f4 the placement picture stage wrote `doc/layout_placed.png`, a committed file, so the
  hand-off manifest named its commit "+modified" (`7dae817...+modified`). The stage now leaves the
  picture in `build/csip/` only (after 7dae817); `doc/layout_placed.png` is f4's, copied by hand.
- The SRAM branches' trunk net is the worst clock-network pin (49.0 ps at SS on f4's final
  layout, 60.9 ps on the routing stage's global routes). Two trunk buffers took it under 38 ps on
  global routes (trial w3a, [runs/cts-w3.rst](runs/cts-w3.rst)); not in the flow, since the routed
  net meets the limit.
- In release 1.0, hold at FF has +3.8 ps, the thinnest slack of run f1.
- In release 1.0, the `clk` insertion of 396.9 ps leaves 3.1 ps of the specification's 400 ps.
- Run f1 was built before the SDCs set transition limits (60 ps on clock paths, 160 ps on data).
  Measured against them on its final layout at SS, 25 clock-network pins were over 60 ps (worst
  109.9 ps) and 21,509 data input pins over 160 ps (worst 298.6 ps). Sign-off's clocks check read
  34.1 ps at the clock pins.
- Builds do not repeat exactly. A rebuild of release 1.0 at the same thread count failed
  sign-off's routing check on one marker (see Releases), and our own second build (run rb1) was
  one mirrored cell apart after the tree stage ([runs/repeat-rb1.rst](runs/repeat-rb1.rst)).
- The router's own check leaves out markers on its tile edges (995 in runs f2 and f3, 955 in f4, all false on
  f1's clean database); a real error exactly on such an edge is left to sign-off's routing check.
- Figures that touch the SRAMs rest on their typical-only timing and power views, with the 10%
  derate, so they are estimates.
- The lock check was not applicable in the clean clone of f1, since no locked folder stood beside
  it; it passes in the project checkout.
- The LEF abstract's obstructions stop about 1.4 um under the top edge, where the block has no
  shapes (integration notes).

## Building

The tools the project needs are on the `chip` machine: the `signoff` command (the project's
sign-off), OpenROAD and ORFS (`$FLOW_HOME`) with the asap7 platform, Yosys, Verilator, Icarus
Verilog, ImageMagick's `convert` for the layout pictures, and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the reference model's self-test, the four-state reset check, the project's own checks on bad inputs, RTL against the model at `LANES` = 2, 4 and 6, the flow through placement with its checks, and the early sign-off run |
| `make place` | approved kit views, synthesis and the flow to detailed placement, under `build/csip/` |
| `make signoff` | everything from a clean checkout to GDS (tree, routing, ECO) and the hand-off views, then the project's own checks (`make check-own`) and `signoff run signoff/csip.toml --record`, which writes `runs/signoff.csv`; it fails when either fails |
| `make handoff` | the hand-off views of the final database (below) |
| `make test-checks` | each of the project's own checks on a bad input, which it must fail, and on a good one; `make test-checks-layout` adds the cases that need a routed database |

Each stage reruns only when the content of its inputs or its command changed, so `THREADS`
must stay the same between runs of one build (every recorded run used 8). The same thread count
does not make two builds alike, though. Run rb1, a second build of release 1.0, wrote a clock-tree
database that differs from f1's by one mirrored cell yet matched f1's figures through the repair on
global routes, and in the full rebuild of release 1.0 the figures first parted at the detailed
route. Only `SIGNOFF PASS` from
`signoff` signs the design off. Items that do not pass stand in `signoff/pending`, each with
its figure and reason.

## Hand-off folder

`make handoff` writes `build/csip/handoff/`; none of it is committed.

| file | content |
|---|---|
| `csip.gds`, `csip.odb`, `csip.def` | the routed block after the ECO (the kit has no layout for fakeram_256x64, so its cells are empty in the GDS) |
| `csip.v`, `csip_physical.v` | the final netlist without and with the physical-only cells |
| `csip_ss.spef`, `csip_tt.spef`, `csip_ff.spef` | parasitics for each sign-off corner; the kit has one RC rule set, so the three are one extraction |
| `csip.lef` | abstract: outline, pins by edge and layer, M9 supply straps, obstructions |
| `csip_ss.lib`, `csip_tt.lib`, `csip_ff.lib` | functional-mode timing models, one corner a session |
| `csip_func.sdc`, `csip_shift.sdc` | the mode constraints as the timing tool writes them, every budget a number |
| `csip.scandef`, `csip_scan_chains.tsv` | the scan chains in shift order as traced in the final database, as a SCANDEF and as a table with each flop's clock and shift-data parity, for pattern generation |
| `approved_cells.tcl`, `cells_compliance.txt` | the cell-list setup script and the compliance report of every netlist of the run |
| `MANIFEST.tsv` | every file with its size, checksum, run and commit |

The integration notes (`doc/integration.rst`) tell the chip team how to place and connect the
block.

## Releases

| release | commit | run | verdict | rebuild's verdict |
|---|---|---|---|---|
| 1.0 | 8c7ff7a | f1 | `SIGNOFF PASS` | `SIGNOFF FAIL` (routing, one Corner_Spacing marker on M3) |
| 1.1 | 9c1f491 | f2 | none: the run was killed for memory in the ECO | not built |
| 1.1 | 10c10b6 | f3 | none: stopped by hand in its third ECO round, which only the tied outputs had started | not built |
| 1.1 | 7dae817 | f4 | `SIGNOFF PASS`, every own check passing; `--release` then `SIGNOFF PASS` on the same build | not built |
| none | a642c95 | f5 | none: the ECO's detailed route stopped on pins without access three times; no final database | not built |

Release 1.0 is the database of run f1. `make signoff` from a clean checkout gave `SIGNOFF PASS`
with every own check passing, `signoff run signoff/csip.toml --release` then passed on the same
build (28 checks, the record check among them), and `make handoff` wrote every hand-off view.
The stages that built it ran at commits fbc624e (tree and routing) and 4f9ef84 (ECO and hand-off),
its own checks and sign-off at 9adc7ed. The record is [runs/release-1.0.rst](runs/release-1.0.rst).

A later rebuild of 8c7ff7a, `make signoff THREADS=8` in a clean clone with nothing stopped (4 h
14 min), ended `SIGNOFF FAIL`. It passed 27 checks and failed the routing check on one marker, a
Corner_Spacing on M3 between `_003097_` and `net4277` at (144.171, 100.377) um. The rebuild gave
f1's figures through the repair on global routes (though our own second build, run rb1, was one
mirrored cell apart from f1 after the tree), and from the detailed route on it differed (setup at
SS after routing +31.0 against +35.7 ps, 22 against 47 clock delay buffers in the ECO, final hold
at FF +4.1 against +3.8 ps). Release 1.0 stays f1's database, which sign-off passed.

Release 1.1 is commit 7dae817, signed off by run f4 ([runs/signoff-f4.rst](runs/signoff-f4.rst)):
`make signoff THREADS=8 RUN_NAME=f4` in a clean clone with an empty `build/` and the locked
limits beside it, nothing pulled in and nothing stopped, 13:14:12 to 19:30:13 UTC on 2026-12-26 (6 h
16 min, of which the ECO took 3 h 46 min in two rounds and a third that found nothing). It ended
`SIGNOFF PASS` with 28 checks passed and every own check passing, and wrote `runs/signoff.csv`.
`signoff run signoff/csip.toml --release -j 8` then ran on the same build, 19:35:44 to 19:59:18, and ended `SIGNOFF PASS` with 29 checks passed, the record check's 18 figures among them. `make handoff` in the same run wrote the 20 hand-off files. Against release 1.0:
setup at SS +31.8 ps (f1: +39.9), hold at FF +11.0 ps (+3.8), `clk` skew 36.2 ps (50.0), insertion
388.8 ps (396.9), worst clock-network pin 49.0 ps against the 60 ps limit (f1, measured after it
against the limit set since: 109.9 ps), 113,145 placed cells (109,738).

Run f5 is `make signoff THREADS=8 RUN_NAME=f5` in a clean clone of a642c95, the mended crossings,
from 08:08:39 UTC on 2026-12-27. The clone was fast-forwarded during the routing stage to commits
that change only the bench, its list in `design.json` and documents. The ECO's fourth and last
route attempt was still running when the session's records were written. The ECO is a stage of the
flow and runs on every build, so no script or patch of an earlier ECO or metal change stands
outside it.

Two earlier runs of release 1.1 did not finish. Run f2 (9c1f491) was killed for memory in its
second ECO round while other jobs ran beside it ([runs/signoff-f2.rst](runs/signoff-f2.rst)). Run
f3 (10c10b6) was stopped by hand in a third ECO round that only the ECO's count of 14 outputs tied
to a constant had started, which no round could change ([runs/signoff-f3.rst](runs/signoff-f3.rst));
a sign-off run by hand on its second round's database failed only the record check, and its tree,
built before the clock repeaters, missed the 60 ps clock-path limit (46 pins, worst 125.4 ps).
Both faults are fixed in 7dae817 (commits 51df61d and 3659ab9).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/` | the self-checking top-level bench and its reference; `tb/models/` holds behavioural models of two kit cells for the project's own simulations |
| `model/` | the bit-exact reference model in Python |
| `tests/` | the project's own tests: unit benches, RTL against the model, the four-state reset check, the own checks on bad inputs |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | cell-list setup and compliance scripts, ORFS synthesis settings, the Tcl stages and the hand-off |
| `signoff/` | the sign-off configuration, the locked limits and, while an item is open, the pending list |
| `doc/` | the specification, the interface specification, integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
