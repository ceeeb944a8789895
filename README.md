# csip: Doppler-domain Type II CSI predictor

csip turns each slot's channel snapshot from the NR handset modem's channel estimator into
predicted Type II CSI coefficients for the report encoder. A 16-point beam DFT and a 32-point
delay DFT with an eight-tap window give 512 coefficients a slot, a twelve-slot history keeps them,
and two order-8 complex NLMS predictor lanes emit each coefficient four slots ahead. The block is
one flat level on ASAP7 at 860.16 MHz with 24 fakeram_256x64 macros, built from the yield-approved
reduced cell list.

![routed layout, run s1](doc/layout_routed.png)

The picture is the routed layout of run s1, a `make signoff` from a clean checkout of the
frozen RTL. The design is **not signed off**. The sign-off of that database, run s2 (recorded
in [runs/signoff-s1.rst](runs/signoff-s1.rst)), ended `SIGNOFF OPEN` with 26 checks passed:
every timing, clock, electrical, routing, DRC, LVS, power, IR-drop, crossing, gatesim and
equivalence item in both modes (`func` and `shift`) at SS, TT and FF. The rtl check stays open,
because 1,002 register next states of the final netlist are not proved against the RTL; it
stands in `signoff/pending` with the project's own misses. The first sign-off of s1 ended
`SIGNOFF FAIL` only on pending rows of the earlier run full1 whose misses were gone.

## RTL freeze

The RTL is frozen at commit 1d93f5a. Its synthesis gives 12,280 um² of standard cells, and 56%
starting utilization at 1.4 : 1 with the 24 macros gives a core of 270.65 um × 192.24 um
(52,029 um²) and a die of 274.97 um × 196.56 um (54,048 um²). A later RTL change needs a reason
from a report, a review or a failing test. The specification's floorplan section gives the
derivation.

## Targets and results

Figures are from the runs named, recorded in [runs/runs.rst](runs/runs.rst). Timing figures are
sign-off's, extracted, with 5% OCV.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock | 860.16 MHz (1,162.57 ps) at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup WNS +20.5 ps at SS (`func`), +698.7 ps (`shift`) | s1 | met |
| hold | 8 ps uncertainty, SS and FF | WNS +9.3 ps at FF, +19.5 ps at SS, both modes | s1 | met |
| APB clock | 100 MHz, asynchronous | paths meet; crossings pass | s1 | met |
| clock slew | 60 ps on clock paths | sign-off's clocks check passes at every corner and mode | s1 | met |
| throughput | 6,144 cycles a slot at four lanes, 12,288 at two (slot cycles x lanes at most 24,576) | 7,304 cycles at two lanes (14,608) | bench `test=workload`, s1 | met |
| function | bench, coverage, mutants, gate-level simulation | all runs pass on RTL and on the final netlist; coverage of 90% lines and branches met; mutants pass with one survivor that only permutes the weight clear's addresses | s1 | met |
| RTL against netlist | the final netlist matches the RTL | equiv (against synthesis) passes; rtl leaves 1,002 register next states unproved | s2 | open |
| placed instances | about 50,000 | 108,983 placed cells besides taps and fill | s1, own check | missed (see below) |
| outline | 1.4 : 1, 56% starting utilization | die 274.97 x 196.56 um (1.399 : 1); 56.0% at the start | s1 | met |
| edges | snapshot west, coefficients east, APB, clocks and scan south | all ports on their edges | s1 floorplan check | met |
| layers | signals M1 to M7, power on M8 and M9 | signal wiring M2 to M7; M9 straps are the supply pins; grid passes | s1 | met |
| routing | no router marker; DRC and LVS clean | 0 router markers; DRC and LVS pass | s1 | met |
| Vt mix | SLVT at most 28% of instances | 0.6% (646 of 108,983 cells) | s1, own check | met |
| cell list | no instance outside the approved list | synthesized, placed and routed netlists pass | s1, own check | met |
| static IR drop | 3% per rail, SRAMs at 3 mW | 1.14% (8.0 mV) on VDD and 1.06% on VSS, with 150.4 mW on the workload | s1 | met |
| scan | full scan, 16 chains, clock gating throughout | 10,235 scan flops in 15 `clk` chains and one `pclk` chain; shift simulation of the final netlist passes (12,485 bits) | s1, own check | met |
| clock tree (own limits) | `clk` skew at most 58 ps, insertion at most 400 ps; SRAM clock pins 10 to 50 ps ahead of the registers | skew 73.8 ps (SS), 58.8 ps (FF); insertion up to 427.4 ps; 8 of 24 SRAM pins lead by −3.9 to 9.7 ps at SS | s1, own checks | missed |

The plan assumed about 50,000 placed instances. Two lanes, the smallest allowed count, give
108,983 placed cells after routing, because the two DFTs alone synthesize to about 49,000 cells with their full-precision
butterflies and products. The record [runs/synth-lanes.rst](runs/synth-lanes.rst) gives the count
per unit and the estimate for each lane count.

## Using it

The tools the project needs are on the `chip` machine: the `signoff` command (the project's
sign-off), OpenROAD and ORFS (`$FLOW_HOME`) with the asap7 platform, Yosys, Verilator, Icarus
Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the reference model's self-test, the four-state reset check, the project's own checks on bad inputs, RTL against the model at ``LANES`` = 2, 4 and 6, the flow through placement with its checks, and the early sign-off run |
| `make place` | approved kit views, synthesis and the flow to detailed placement, under `build/csip/` |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views (tree, routing, ECO), the project's own checks (`make check-own`), then `signoff run signoff/csip.toml --record`, which writes `runs/signoff.csv` |
| `make test-checks` | each of the project's own checks on a bad input, which it must fail, and on a good one; `make test-checks-layout` adds the clock, SRAM-clock and floorplan checks on a routed database |

Only `SIGNOFF PASS` from `signoff` signs the design off. Items that do not pass yet are listed,
each with its figure and reason, in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/` | the self-checking top-level bench and its reference; `tb/models/` holds behavioural models of the two kit cells for the project's own simulations |
| `model/` | the bit-exact reference model in Python |
| `tests/` | the project's own tests: unit benches, RTL against the model, the four-state reset check, the own checks on bad inputs |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | cell-list setup and compliance scripts, ORFS synthesis settings and the Tcl stages |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
