# csip: Doppler-domain Type II CSI predictor

csip turns each slot's channel snapshot from the NR handset modem's channel estimator into
predicted Type II CSI coefficients for the report encoder. A 16-point beam DFT and a 32-point
delay DFT with an eight-tap window give 512 coefficients a slot, a twelve-slot history keeps them,
and two order-8 complex NLMS predictor lanes emit each coefficient four slots ahead. The block is
one flat level on ASAP7 at 860.16 MHz with 24 fakeram_256x64 macros, built from the yield-approved
reduced cell list.

![routed layout, run r1](doc/layout_routed.png)

The picture is the routed layout of run r1 (tree and routing from commit 3287424 on the p1
placement). The design is **not signed off**. The first sign-off run on the routed database (run full1,
recorded in [runs/signoff-full1.rst](runs/signoff-full1.rst)) ended `SIGNOFF FAIL` with 23
checks passed, among them gatesim, equivalence, crossings, DRC, LVS, power and IR drop, and with
small setup, hold and slew misses, 53 unbuffered ports, 16 router markers, the RTL comparison's
register pairing and the missing record open. Each stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the runs named, recorded in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock | 860.16 MHz (1,162.57 ps) at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup WNS −11.3 ps at one endpoint, extracted | full1 | open |
| hold | 8 ps uncertainty, SS and FF | FF −2.7 ps at 3 SRAM data inputs, both modes | full1 | open |
| APB clock | 100 MHz, asynchronous | paths meet; crossings pass | full1 | met |
| throughput | 6,144 cycles a slot at four lanes, 12,288 at two (slot cycles x lanes at most 24,576) | 7,304 cycles at two lanes (14,608) | bench `test=workload` | met on RTL |
| function | bench, coverage, mutants | all nine runs pass; coverage of 90% lines and branches met; 29 of 30 and 20 of 20 mutants caught | `make bench` | met on RTL |
| placed instances | about 50,000 | 108,542 placed cells besides taps and fill | full1 | missed (see below) |
| outline | 1.4 : 1, 56% starting utilization | die 275.67 x 196.83 um (1.40 : 1); 56.0% at the start, 59.3% routed | p1, full1 | met |
| edges | snapshot west, coefficients east, APB, clocks and scan south | all ports on their edges | p1 floorplan check | met |
| layers | signals M1 to M7, power on M8 and M9 | signal wiring M2 to M7; M9 straps are the supply pins; grid passes | full1 | met |
| routing | no router marker; DRC and LVS clean | 16 M4 spacing markers at abutting macro edges (floorplan fixed since); DRC and LVS pass | full1 | open |
| Vt mix | SLVT at most 28% of instances | 0.7% (760 of 108,542 cells) | r1, own check | met |
| cell list | no instance outside the approved list | synthesized, placed and routed netlists pass | r1, own check | met |
| static IR drop | 3% per rail, SRAMs at 3 mW | 1.34% (9.4 mV) on the worst rail, with 150.5 mW on the workload | full1 | met |
| scan | full scan, 16 chains, clock gating throughout | 10,236 scan flops in 15 `clk` chains and one `pclk` chain | p1 | open (shift simulation) |

The plan assumed about 50,000 placed instances. Two lanes, the smallest allowed count, give
108,542 placed cells after routing, because the two DFTs alone synthesize to about 49,000 cells with their full-precision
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
each with its figure and reason, in `signoff/pending` and `tb/pending`.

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
