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

The design is **not signed off**. Every miss stands in `signoff/pending`
with its cause.

The figures come from run r11 (runs/r11_closure): the flow of commit
3a76287 from synthesis to the filled GDS at `THREADS=8`, with its closing
round, and sign-off run in parts on its final database (every check but
drc, lvs, bench, coverage and mutants; lvs and drc were still running when
this page was written). r11 is not a `make signoff` from a clean checkout.
The bench, coverage and mutant figures come from the sign-off run m02 on
the same RTL and bench, the DRC figure from the filled GDS of run r10
(runs/r10_drc), whose grid, pads and fill scripts r11 shares. The last
whole run, `make signoff` from a clean checkout of b81a39e, is r09
(runs/r09), whose figures `runs/signoff.csv` holds. The picture is the
r11 layout. The flow of this commit also holds four fixes made after r11
and tried only through global routing (runs/r11_closure).

| Target | Specification | r11 (3a76287, final database) |
|---|---|---|
| Core clock | 8.474 ns (118 MHz) at the slow corner with 5% OCV, hold at every corner | setup met in func and bist (+0.006 ns on the flow's extraction); hold met in func and bist; shift hold -0.031 ns at fast on 1 endpoint (band B radio toggle synchronizer) |
| Size | about 32,000 instances planned; 64,000 ceiling | 64,995 logic cells at 8 lanes, size check passes; planned size corrected (runs/r01) |
| Search throughput | at least 278 hypotheses per 1,000 cycles | 332.3 (bench `workload`, m02) |
| Utilization | 53% of the free core area, routed cells | 54.4% (1.481 of 2.722 mm2), within the own check's band |
| Outline | frozen with the RTL, die area at most 8,964,036 um2 | die 2,994 um square, core 2,207.52 um square; goal passes |
| Pads | 64, 16 a side, 6 VDD and 6 VSS core pads | as specified |
| Scan | eight balanced chains, shift at 25 MHz | shift simulation passes on the final netlist |
| Four-state reset | no control output unknown after reset | passes on the final netlist |
| Spare cells | about 2% of instances, every row within 200 um | 1,862 cells in 133 groups (1.98%), 165.3 um at most; one group spread over 57 um, which fails the own layout check |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5; routing check passes |
| Antenna | clean | clean after the closing round |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 169 pins over slew at slow (32 of them board-side), 3 over capacitance (memory `A_DOUT`, 66.9 fF against 64), 1 clock buffer at fanout 9 |
| Clock slew | 150 ps at typical | passes |
| rtl, equivalence, crossings | every register proved | rtl passes on the routed database; equiv, structure and crossings pass on the final one |
| DRC, LVS, fill, seal ring | clean | DRC clean with fill and seal ring on r10's GDS (no TopVia2 marker left); r11's LVS and DRC not finished |
| Bench, coverage | every run passes on RTL and netlists; 90% of lines and branches | RTL bench passes; on both netlists the fullscale and frames runs fail in the checks added for the mutants (hits in the first slots), the other runs pass; 98.4% of lines and 97.1% of branches by the main bench alone (m02) |
| Mutants | 85% of the draw, 70% of the control set, by the main bench | 86.7% and 95.0% (m02); survivors 3, 9, 15 and 102 listed |
| Metal-only ECO | XOR on metal only, spare-cell check | built and checked on r10's layout (runs/e01): 2 spares, XOR on metal only, bench, equiv, frozen, routing, antenna and LVS pass; not yet run on r11 |

Closed: the rtl check's registers, clock slew, setup at the slow corner,
hold in func and bist, antennas after the closing round, DRC with fill and
seal ring on the mended grid (r10), the mutant limits by the main bench,
and the closing round as an incremental ECO on the routed database (401
nets routed again in 77.5 minutes). Open: the gate-level failures of the
new bench checks, shift-mode hold on one synchronizer path, slew on the board-side pins and the memory BIST data
nets, three memory outputs over capacitance, one clock buffer over fanout,
the spare group that the layout check fails, the ECO and the hand-off views
on the r11 database, and one whole `make signoff` from a clean checkout.

The RTL is frozen as it stands in the commit of this page. Later changes to
the logic need a reason from a report, a review or a failing test, and are
made as ECOs on the routed database with the RTL change as a patch. The
outline is frozen with it: a core of 2,207.52 um square in a die of 2,994 um
square (8.96 mm2), which gives 53% utilization of the free core area for a
routed cell area of 1.45 times the synthesized one (the growth measured in
run r08). Sign-off holds the die area to it as a goal.

Three logic changes came after the freeze, each with a report or a failing
test as its reason, and each rebuilds the design from synthesis. The search hit stage
holds only the group number of a pending start, because the rtl check of
run r09 found eight `hit_start` registers whose netlist differs from the RTL
from a random start. Every memory collar keeps its own BIST operation and
check registers, because synthesis had merged them into one set whose nets
ran to all 13 macros and broke the BIST pins' slew limit (910 pins in run
r10). A tracker is released by its band's reset or enable only while it is
busy, because the gate-level bench of run r11 showed that a free tracker
whose last packet was in a band that is now off dropped the next hit
allocated to it (runs/g01). The floorplan keeps the frozen core side and
reports the side that the new netlist would ask for.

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
| `checks/` | the project's own checks: layout, current density, scan shift and four-state simulations, the ECO's XOR and spare cells, runs on the final netlist |
| `eco/` | the metal-only ECO: RTL and bench patches, the ECO stage and its make rules |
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
| `make signoff` | the whole `signoff run` and every own check with its bad input (about four hours from a clean checkout, run r09), then the metal-only ECO, its sign-off and its XOR and spare-cell checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco` | the metal-only ECO (band B's gain step in Gray code) on the final database, `build/guillemot_eco/6_final.gds` |
| `make views` | the hand-off views in `build/guillemot/views/` (`make views-eco` for the ECO), listed in the integration notes |
| `make netlist-runs` | the main bench and the memory BIST runs on the final netlist (about 45 minutes on 4 threads) |
| `make picture` | `build/guillemot/guillemot.png` of the final database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, `signoff run --early` and the floorplan check |

`python3 model/make_cases.py` regenerates the bench cases, and
`python3 model/self_check.py` checks the model.

## Sign-off

`make signoff` runs `signoff run signoff/guillemot.toml` on the final
database and GDS, then each of the project's own checks on the design and on
its bad input, then the metal-only ECO with its own sign-off configuration
(`signoff/guillemot_eco.toml`) and its XOR and spare-cell checks. Only
`SIGNOFF PASS` counts as signed off. Every item that is not met stands in
`signoff/pending` with its cause and the run that measured it, and sign-off
still runs and prints it. The own checks and their bad inputs are listed in
`checks/README.rst`.

The output pads drive the board's 10 pF on every output, and none of the
kit's output pads reaches the constraints' 1.0 ns slew into that load (the
16 mA pad gives about 2.8 ns at the bond pad). Sign-off lets a pad's
outside pin, listed under `[[timing.macro_pin]]`, stand against the pad's
own tables, but it refuses the bond-pad pin on the same net there and has
no entry for a port, so it holds those two pins of each output net to the
1.0 ns limit. That item stays open in `signoff/pending` with a reason that
starts with `tool:`. The layout check's board-side item stands in for it:
every output port's net holds only its pad's outside pin and one bond pad,
so the slew at the port is the one that sign-off judges at the pad pin.

The memory BIST fail path is checked with the project's memory models
(`tb/sram_models.sv`), which wrap the kit's functional SRAM model and can
hold one read bit of a named macro at 1 (`+stuck_memory`, `+stuck_bit`).
Without those arguments they pass the kit's read data through unchanged.
