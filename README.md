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

Figures come from run r08: the database and GDS that commit 8cc01a4 builds,
and the whole sign-off run on them with that commit's configuration; the
picture is that database. Later commits add configuration entries and
scripts that this run did not use (runs/r08). The design is **not signed
off**: checks fail, and every miss stands in `signoff/pending`. The run
ended with `SIGNOFF FAIL guillemot (not signed off): 22 passed; failed: rtl,
crossings, antenna, drc, slack, clocks, electrical, record`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 8.474 ns (118 MHz) at the slow corner with 5% OCV, hold at every corner | setup -0.382 ns (66 endpoints, func and bist, slow); hold -0.331 / -0.224 / -0.170 ns at slow / typical / fast (19 to 85 endpoints, memory data inputs) | runs/r08 |
| Size | about 32,000 instances planned; 64,000 ceiling (1.5 times in synthesis) | 64,996 logic cells at 8 lanes, size check passes; planned size corrected | signoff size, runs/r01 |
| Search throughput | at least 278 hypotheses per 1,000 cycles | 332.3 | bench `workload`, RTL |
| Utilization | 53% of the free core area, routed cells | 57.4% (1.408 of 2.455 mm2, antenna diodes counted) | `make check-layout`, runs/r08 |
| Pads | 64, 16 a side, 6 VDD and 6 VSS core pads | as specified | `make check-layout` |
| Scan | eight balanced chains, shift at 25 MHz | 1,262 to 1,263 flops, 3 lockup latches; shift simulation passes on the final netlist | `make check-scan` |
| Four-state reset | no control output unknown after reset | 16 outputs known from the first cycle after reset | `make check-four-state` |
| Spare cells | about 2% of instances, every row within 200 um | 1,652 cells in 118 groups (1.83%), farthest row point 176 um | `make check-layout` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, 5.19 m of wire, no router violation | signoff routing |
| Static IR drop | 1.6% at the workload power | passes | signoff ir |
| Grid current density | 70% of the DC limits | 25% at most (VSS Metal1 rails) | `make check-current` |
| Antenna | clean | 23 nets over the ratio (up to 400 for 200) | signoff antenna |
| Slew, capacitance | Liberty's and the SDC's limits | 1,441 pins over slew at slow (memory BIST nets that synthesis merged across all 13 memories), 25 memory outputs over capacitance | signoff electrical |
| DRC, LVS, fill, seal ring | clean | LVS passes; DRC 254: 192 TopVia2 at three grid joints and 62 density windows after fill | signoff drc, lvs |
| Bench, gate-level simulation, equivalence | every run passes | pass on RTL, the synthesized and the final netlist; final netlist proved equal to the synthesized one | signoff bench, gatesim, equiv |
| Coverage | 90% of lines and branches | 97.8% and 96.3% | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | pass; seven survivors listed | signoff mutants, runs/m01 |
| Metal-only ECO | XOR on metal only | not built | open |

Closed: specification and review table, reference model, RTL (frozen, see
below), testbench and coverage, constraints by mode, the flow from synthesis
to a filled GDS with seal ring, spare cells, scan chains with their shift
simulation, the four-state reset simulation, grid current density, IR drop,
LVS and routing. Open: setup and hold misses, slew and capacitance after
routing, 23 antenna nets, DRC (grid vias at three joints, fill density),
utilization over its target, the closing round on
the routed database (it stops on DRT-1010, runs/r08), the metal-only ECO,
and seven mutant survivors.

The RTL is frozen as it stands in the commit of this page. Later changes to the logic are made
as ECOs on the routed database, with the RTL change as a patch.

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
| `make final` | clock tree, global and detailed routing, `build/guillemot/6_final.odb` and the hand-off views |
| `make gds` | `build/guillemot/6_final.gds` with seal ring and fill |
| `make signoff` | the whole `signoff run` and every own check with its bad input (hours) |
| `make picture` | `build/guillemot/guillemot.png` of the final database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, `signoff run --early` and the floorplan check |

`python3 model/make_cases.py` regenerates the bench cases, and
`python3 model/self_check.py` checks the model.
