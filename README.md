# Guillemot-FHD

Guillemot-FHD is a frequency-hopping gateway demodulator in IHP SG13G2. It takes
two bands of 2 Msps complex samples from a dual-band radio front end, splits each
band into 256 bins with a polyphase filter bank and FFT, searches the log-energy
history for hop patterns with `N_LANES` parallel lanes, demodulates and decodes
up to eight packets at a time (rate-1/3, K = 7 Viterbi decoder with erasures) and
hands time-stamped packets to a host over SPI. The core runs at 118 MHz. The chip
is one flat level, `guillemot`: 64 pads, thirteen SRAM macros and about 65,000
standard cells.

![Routed layout](runs/routed.png)

## Status

Figures come from two runs. Run r09 is `make signoff` from a clean checkout
of commit b81a39e: the flow from RTL to the filled GDS and the whole
sign-off run, which ended with `SIGNOFF FAIL guillemot (not signed off): 23
passed; failed: rtl; open: antenna, drc, slack, clocks, electrical`
(runs/r09). Run r10 is the flow of commit 7023d3a (RC calibrated to the
technology LEF and the interconnect corners, memory hold margin, mended
grid vias, a core sized for the routed area) through detailed routing,
with sign-off's placement, antenna, parasitics, slack, clocks, electrical,
corners, grid, macros, routing, power, ir, lvs, gatesim and equiv checks
and the own layout and simulation checks, on a final database and GDS
written from the routed one (runs/r10). Its closing round had not
finished when this page was written, and r10 has no DRC figure. The picture is the
r10 layout. The design is **not signed off**; every miss stands in
`signoff/pending`.

| Target | Specification | r09 (b81a39e, whole run) | r10 (7023d3a, routed, partial) |
|---|---|---|---|
| Core clock | 8.474 ns (118 MHz) at the slow corner with 5% OCV, hold at every corner | setup -0.390 ns (77 endpoints, func and bist); hold -0.333 / -0.225 / -0.171 ns at slow / typical / fast on memory inputs | setup -0.0008 ns (1 endpoint); hold -0.005 ns at fast in func and bist, -0.037 ns at fast in shift (8 endpoints) |
| Size | about 32,000 instances planned; 64,000 ceiling | 64,996 logic cells at 8 lanes, size check passes; planned size corrected (runs/r01) | same netlist |
| Search throughput | at least 278 hypotheses per 1,000 cycles | 332.3 (bench `workload`) | same RTL |
| Utilization | 53% of the free core area, routed cells | 57.4% (1.408 of 2.455 mm2), fails | 53.0% (1.441 of 2.722 mm2) |
| Outline | frozen with the RTL | die 2,934 um square | die 2,994 um, core 2,207.52 um square |
| Pads | 64, 16 a side, 6 VDD and 6 VSS core pads | as specified | as specified |
| Scan | eight balanced chains, shift at 25 MHz | 1,262 to 1,263 flops, 3 lockup latches; shift simulation passes | the same |
| Four-state reset | no control output unknown after reset | 16 outputs known from the first cycle | the same |
| Spare cells | about 2% of instances, every row within 200 um | 1,652 cells in 118 groups (1.83%), 176 um at most | 1,862 cells in 133 groups (2.02%), 165.7 um at most |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, 5.19 m of wire, no router violation | Metal2 to Metal5, 5.19 m of wire, 612,145 vias, no router violation |
| Static IR drop | 1.6% at the workload power | 0.49% (5.9 mV); 93.0 mW at the typical corner | 0.58% (6.9 mV); 93.5 mW |
| Grid current density | 70% of the DC limits | 25.4% at most (VSS Metal1 rails) | not run |
| Antenna | clean | 25 nets over the ratio | clean |
| Slew, capacitance | Liberty's and the SDC's limits | 1,370 pins over slew at slow, 28 over capacitance | 910 over slew (memory BIST nets, 2.99 ns), 31 over capacitance |
| Clock slew | 150 ps at typical | 205 ps on 2 pins | 288 ps on 3 pins |
| DRC, LVS, fill, seal ring | clean | LVS passes; DRC 192, all TopVia2 at grid joints; fill density passes | LVS passes (25 of 25); DRC not run |
| Bench, gate-level simulation, equivalence | every run passes | pass on RTL, the synthesized and the final netlist; final netlist equal to the synthesized one; rtl check errs on 8 registers | gate-level runs and equivalence pass; rtl not run |
| Coverage | 90% of lines and branches | 97.8% and 96.3% | 98.4% and 97.0% with the extra bench (CI run of aac7866) |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 17 of 20 | 26 of 30, 18 of 20 (CI run of aac7866); survivors listed in runs/m01 |
| Metal-only ECO | XOR on metal only | not built | not built |

Closed: specification and review table, reference model, RTL (frozen, see
below), testbench and coverage, constraints by mode, the flow from
synthesis to a filled GDS with seal ring, run by one `make signoff`, spare
cells, scan chains with their shift simulation, the four-state reset
simulation, grid current density, IR drop, LVS, routing, fill density, and
in r10 utilization and antennas. Open: the closing round's result (slew
and load, the last setup and hold misses), clock slew on three pins, DRC
on the r10 layout (the grid-via fix is unchecked by the DRC deck),
the rtl check's 8 registers (an RTL change), the metal-only ECO, and six
mutant survivors.

The RTL is frozen as it stands in the commit of this page. Later changes to
the logic need a reason from a report, a review or a failing test, and are
made as ECOs on the routed database with the RTL change as a patch. The
outline is frozen with it: a core of 2,207.52 um square in a die of 2,994 um
square (8.96 mm2), which gives 53% utilization of the free core area for a
routed cell area of 1.45 times the synthesized one (the growth measured in
run r08). Sign-off holds the die area to it as a goal.

Two logic changes came after the freeze, each with a sign-off report as its
reason, and both rebuild the design from synthesis. The search hit stage
holds only the group number of a pending start, because the rtl check of
run r09 found eight `hit_start` registers whose netlist differs from the RTL
from a random start. Every memory collar keeps its own BIST operation and
check registers, because synthesis had merged them into one set whose nets
ran to all 13 macros and broke the BIST pins' slew limit (910 pins in run
r10). The floorplan keeps the frozen core side and reports the side that
the new netlist would ask for.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (the plan, floorplan and clocking), interface manual, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `guillemot` is the pad top |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated bench stimulus and expected results, and the bad inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`), arranged by clock and interface |
| `flow/` | Tcl flow: synthesis, floorplan, pads, macros, power grid, scan, placement, spare cells, clock tree, routing, closing round, GDS |
| `checks/` | the project's own checks: layout, current density, scan shift and four-state simulations |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and a record of each run that decided something |

## Building

Tools: `signoff` (the project's sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog 13, KLayout with the kit's PCell library,
ImageMagick for the picture, and Python 3 with NumPy, and the IHP SG13G2 kit
under `$PDK_ROOT`. Stages are redone when the content of their inputs
changes; `THREADS` (8) is part of the settings, so runs repeat exactly only at
the same count.

| Command | Result |
|---|---|
| `make synth` | `build/guillemot/1_synth.v` |
| `make place` | floorplan, power grid, scan and placement, `build/guillemot/4_place.odb` and timing report |
| `make final` | clock tree, global and detailed routing, the closing round, `build/guillemot/6_final.odb` and the hand-off views |
| `make gds` | `build/guillemot/6_final.gds` with seal ring and fill |
| `make signoff` | the whole `signoff run` and every own check with its bad input (about four hours from a clean checkout, run r09); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make picture` | `build/guillemot/guillemot.png` of the final database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, `signoff run --early` and the floorplan check |

`python3 model/make_cases.py` regenerates the bench cases, and
`python3 model/self_check.py` checks the model.
