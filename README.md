# csip: Doppler-domain Type II CSI predictor

csip turns each slot's channel snapshot from the NR handset modem's channel estimator into
predicted Type II CSI coefficients for the report encoder. A 16-point beam DFT and a 32-point
delay DFT with an eight-tap window give 512 coefficients a slot, a twelve-slot history keeps them,
and two order-8 complex NLMS predictor lanes emit each coefficient four slots ahead. The block is
one flat level on ASAP7 at 860.16 MHz with 24 fakeram_256x64 macros, built from the yield-approved
reduced cell list.

<img src="doc/layout_routed.png" alt="final layout, run f6" width="480">

The picture is the final layout of run f6 after its ECO (`flow/final.tcl` writes it as
`build/csip/layout_final.png`; it was copied here). The design is **signed off at release 1.3**
(commit ca3dc41, run f6): `make signoff THREADS=8 RUN_NAME=f6`, from an empty `build/` in a clean
clone with nothing stopped, ended `SIGNOFF PASS` with 28 checks passed in both modes (`func` and
`shift`) at SS, TT and FF and every one of the project's own checks passing, 4 h 28 min 38 s after
its start, and `signoff run signoff/csip.toml --release` then passed on the same build
(29 checks, the record check among them). Release 1.3 has the RTL, flow and constraints of
release 1.2; its bench's `test=apb` run also writes the W1C of STATUS.FRAME_ERR in the transfer
after the first read that shows it set, and passes on the RTL and on the final netlist. Since
release 1.2 the crossings take no word from before a reset of the receiving domain: each
receiving side holds its acknowledge high while its own domain is in reset. The record is
[runs/signoff-f6.rst](runs/signoff-f6.rst).

## Targets and results

Figures are from the runs named, recorded in [runs/runs.rst](runs/runs.rst). Timing figures are
sign-off's, extracted, with 5% OCV.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock | 860.16 MHz (1,162.57 ps) at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup WNS +34.1 ps at SS (`func`), +740.3 ps (`shift`) | f6 | met |
| hold | 8 ps uncertainty, SS and FF | WNS +10.7 ps at FF, +17.5 ps at TT, +29.3 ps at SS, both modes | f6 | met |
| APB clock | 100 MHz, asynchronous | paths meet; crossings pass | f6 | met |
| clock slew | 60 ps on clock paths | every clock-network pin at most 53.7 ps (SS), 47.7 ps (TT), 47.9 ps (FF), both modes (own check); 47.3 ps at the clock pins (sign-off's clocks check) | f6 | met |
| data slew | 160 ps on data paths (specification, section Transition limits) | worst data pin 149.1 ps at SS, 91.3 ps at FF, none over (sign-off's electrical check) | f6 | met |
| throughput | 6,144 cycles a slot at four lanes (slot cycles × lanes at most 24,576) | 7,304 cycles at two lanes (14,608) | f6, bench `test=workload` | met |
| function | bench, coverage, mutants, gate-level simulation | all ten bench runs pass on RTL and on the synthesized and final netlists; lines 93.8%, branches 95.5%; mutants 29 of 30 caught, the survivor an equivalent mutant | f6 | met |
| RTL against netlist | the final netlist matches the RTL | equiv and rtl pass; 9 of 32,630 rtl compare points rest on random runs | f6 | met |
| placed instances | about 50,000, corrected in the specification to 109,000 within 10% | 108,891 placed cells besides taps and fill | f6, own check | met |
| outline | 1.4 : 1, 56% starting utilization, die at most 54,050 um² | die 274.97 × 196.56 um (54,047.7 um²); 55.9% at the start | f6 | met |
| edges | snapshot west, coefficients east, APB, clocks and scan south | all ports on their edges | f6 pin and abstract checks | met |
| layers | signals M1 to M7, power on M8 and M9 | signal wiring up to M7; M9 straps are the supply pins | f6 | met |
| routing | no router marker; DRC and LVS clean | 0 markers in sign-off's routing check; DRC and LVS pass | f6 | met |
| Vt mix | SLVT at most 28% of instances | 1.6% (1,700 of 108,891 cells) | f6, own check | met |
| cell list | no instance outside the approved list | synthesized, placed, tree, routed and final netlists pass | f6, own check | met |
| static IR drop | 3% per rail, SRAMs at 3 mW | 1.14% (7.99 mV) on VDD, 1.06% on VSS; 152.2 mW on the workload | f6 | met |
| scan | full scan, 16 chains, clock gating throughout | 10,237 scan flops in 15 `clk` chains and one `pclk` chain; shift simulation passes (12,483 bits) | f6, own check | met |
| clock tree (specification's own limits) | `clk` skew at most 58 ps, insertion at most 400 ps; SRAM clock pins 10 to 50 ps ahead of the registers | skew 40.1 ps (SS), 28.1 ps (FF); insertion up to 373.0 ps; SRAM pins 16.2 to 38.2 ps ahead at SS, 25.8 to 41.7 ps at FF | f6, own checks | met |

The requirement called about 50,000 placed instances an estimate. Two lanes, the smallest
allowed count, place 108,891 cells (run f6), because the DFTs and the lanes synthesize two to
three times larger than the plan's estimate per unit. The specification's section Planned size
gives the count per unit and the corrected plan that the placed-size check holds.

## How the layout closes

- Clock tree: regional clock gates, an SLVT tree with repeaters and a leaf balance
  ([runs/cts-c4.rst](runs/cts-c4.rst), [runs/cts-w2.rst](runs/cts-w2.rst)); the scan chains are
  stitched after global placement and again in the order of the tree, and the tree stage checks
  that every functional input keeps its source.
- Hold: the routing stage repairs hold to 15 ps on global routes, with 8 ps more at the SRAM clock
  pins ([runs/hold-f4.rst](runs/hold-f4.rst), [runs/hold-h2.rst](runs/hold-h2.rst)).
  `make check-hold-buffers` holds the count to 2,750 and 400 on scan paths (run f6: 1,605 and 210).
- ECO, the scripted last stage: on the routed extraction it trims every SRAM clock lead into 18 to
  42 ps at SS and FF by threshold swaps in place, repairs slew and capacitance misses and hold only
  at registers under its 10 ps floor (inputs judged against sign-off's port reference), then routes
  every signal net again from its guides in a session of its own and checks and extracts the
  result; a round that finds nothing ends it.
- The router's own check of every routed database reroutes the nets of a marker off its tile
  edges and fails the stage on one left.

## Open items

- The APB side's kept error bit (a status word whose request rises while the APB domain is in
  reset) is not reached by any bench run. With it removed from a copy of the RTL, the run
  `test=reset_cross` still passed, with case D's framing errors 4.5 ns to 503 ns into the reset and,
  in a trial version of the run, 32 more from 2.5 ns to 10.9 ns after its start. It serves only a
  word launched in about the first two `clk` cycles of the APB domain reset, before the main domain
  sees the held acknowledge, and the bench has no way to place an error there.
- Every ECO round costs a full detailed route (51.6 minutes of the router in run f6, 44.0 in
  f5), however small the round. Started on the routed wires instead, the router met markers that
  no fresh check found and stopped on untouched pins without access (DRT-1231), also on the routing
  stage's own database with no change at all (probe after run f5, in its record); why was not
  found. The ECO stage took 70.0 minutes with one timing round in run f6, 10.0 minutes over the 60
  minutes set for release 1.2 (f5: 60.4 minutes).
- Hold at FF (+10.7 ps) is the thinnest slack, 0.7 ps over the ECO's floor. The worst
  clock-network pin is on the SRAM branches' trunk net (`sram_clk_5_stage_1/A`, 53.7 ps at SS
  against 60 ps). Two trunk buffers took that net under 38 ps on global routes (trial w3a,
  [runs/cts-w3.rst](runs/cts-w3.rst)); they are not in the flow.
- One SRAM clock pin (`u_history.g_bank[5]`, 16.2 ps ahead at SS in run f6) stays under the
  ECO's own window of 18 to 42 ps, which its second round did not change; it is inside the
  specification's 10 to 50 ps.
- Builds do not repeat exactly. A rebuild of release 1.0 at the same thread count failed
  sign-off's routing check on one marker (see Releases), and our own second build (run rb1) was
  one mirrored cell apart after the tree stage ([runs/repeat-rb1.rst](runs/repeat-rb1.rst)). Runs
  f5 and f6 built the same RTL, flow and constraints and part in the routing stage: setup at SS
  after the ECO +26.2 against +34.1 ps.
- The router's own check leaves out markers on its tile edges (992 after f6's ECO, all false on
  f1's clean database); a real error exactly on such an edge is left to sign-off's routing check.
- Figures that touch the SRAMs rest on their typical-only timing and power views, with the 10%
  derate, so they are estimates.
- The LEF abstract's obstructions stop 1.561 um under the top edge, where the block has no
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
| 1.1 | 7dae817 | f4 | `SIGNOFF PASS`, every own check passing; `--release` then `SIGNOFF PASS` on the same build | not built |
| 1.2 | 3dcf640 | f5 | `SIGNOFF PASS`, every own check passing; `--release` then `SIGNOFF PASS` on the same build | its RTL, flow and constraints built again in f6 (release 1.3): `SIGNOFF PASS` |
| 1.3 | ca3dc41 | f6 | `SIGNOFF PASS`, every own check passing; `--release` then `SIGNOFF PASS` on the same build | not built |

Release 1.3 is commit ca3dc41, signed off by run f6 ([runs/signoff-f6.rst](runs/signoff-f6.rst)):
`make signoff THREADS=8 RUN_NAME=f6` in a clean clone with an empty `build/` and the locked limits
beside it, nothing stopped, from 03:12:53 to 07:41:31 UTC on 2026-12-28 (4 h 28 min 38 s; the ECO
70.0 minutes, one timing round and a second that found nothing). `signoff run signoff/csip.toml
--release -j 8` then ran on the same build, 07:41:31 to 08:17:36, and ended `SIGNOFF PASS` with
29 checks passed. Release 1.3 has the RTL, flow and constraints of release 1.2; its bench's
`test=apb` run also writes the W1C of FRAME_ERR in the transfer after the first read that shows it
set, and the 20 reads after it must show FRAME_ERR = 0 (test plan, Mutants). Against release 1.2:
setup at SS +34.1 ps (f5: +26.2), hold at FF +10.7 ps (+10.3), `clk` skew 40.1 ps (40.3),
insertion 373.0 ps (371.3), 1,605 hold buffers (1,616), 108,891 placed cells (108,911), 152.2 mW
(152.2).

Release 1.2 is commit 3dcf640, signed off by run f5 ([runs/signoff-f5.rst](runs/signoff-f5.rst)).
The run is `make signoff THREADS=8 RUN_NAME=f5` in a clean clone with the locked limits beside it,
in two parts: the stages through the routed views ran from 08:08:39 to 10:47:11 UTC on 2026-12-27
at commit a642c95, whose inputs to those stages are the same as 3dcf640's; the ECO route of that flow
stopped on pins without access, and after the clone was fast-forwarded to 3dcf640, `make` found
those stages unchanged and ran the ECO (60.4 minutes, one timing round), the hand-off views, the
own checks and sign-off from 15:03:36 to 16:44:42. `signoff run signoff/csip.toml --release -j 8`
then ran on the same build, 16:48:25 to 17:14:17, and ended `SIGNOFF PASS` with 29 checks
passed, the record check's 18 figures among them. Against release 1.1: setup at SS +26.2 ps (f4: +31.8),
hold at FF +10.3 ps (+11.0), `clk` skew 40.3 ps (36.2), insertion 371.3 ps (388.8), 1,616 hold
buffers (about 5,500), 108,911 placed cells (113,145), 152.2 mW (152.6).

Releases 1.0 and 1.1 carry the crossings before the mend: after a reset of one domain alone, the
receiving side could take a word from before that reset in its first cycle (the configuration
from before a main reset, the status from before an APB reset).

Release 1.1 is commit 7dae817, signed off by run f4 ([runs/signoff-f4.rst](runs/signoff-f4.rst)):
`make signoff THREADS=8 RUN_NAME=f4` in a clean clone with an empty `build/`, nothing stopped, 6 h
16 min, of which the ECO took 3 h 46 min in two rounds and a third that found nothing; `--release`
passed on the same build (29 checks). No ECO script or metal patch of any release stands outside
the flow, so none is kept beside it: the ECO of release 1.1 is the flow's ECO stage at 7dae817
(`flow/eco.tcl` there, which routed in its own session and, after a pin without access, cleared
that cell's and its neighbours' nets and ran the router again), and that of release 1.0 is the
stage at 4f9ef84. Two earlier builds of release 1.1 did not finish: run f2 (9c1f491) was killed
for memory in its second ECO round ([runs/signoff-f2.rst](runs/signoff-f2.rst)), and run f3
(10c10b6) was stopped by hand in a third ECO round that only the ECO's count of 14 outputs tied to
a constant had started ([runs/signoff-f3.rst](runs/signoff-f3.rst)).

Release 1.0 is the database of run f1 ([runs/release-1.0.rst](runs/release-1.0.rst)):
`make signoff` from a clean checkout gave `SIGNOFF PASS` with every own check passing and
`--release` passed on the same build (28 checks). Its stages ran at commits fbc624e (tree and
routing) and 4f9ef84 (ECO and hand-off), its own checks and sign-off at 9adc7ed. It was built
before the SDCs set transition limits: measured against them on its final layout at SS, 25
clock-network pins were over 60 ps (worst 109.9 ps) and 21,509 data input pins over 160 ps (worst
298.6 ps). Its hold at FF is +3.8 ps and its `clk` insertion 396.9 ps, 3.1 ps inside 400 ps. The
lock check was not applicable in its clean clone, since no locked folder stood beside it. A later
rebuild of 8c7ff7a, `make signoff THREADS=8` in a clean clone with nothing stopped (4 h 14 min),
ended `SIGNOFF FAIL`: it passed 27 checks and failed the routing check on one marker, a
Corner_Spacing on M3 between `_003097_` and `net4277` at (144.171, 100.377) um. It gave f1's
figures through the repair on global routes and differed from the detailed route on (setup at SS
after routing +31.0 against +35.7 ps, final hold at FF +4.1 against +3.8 ps). Release 1.0 stays
f1's database, which sign-off passed.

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
