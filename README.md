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

The picture is the base layout of run r25.

## Status: release 1.1 in preparation

Release 1.0 is commit 26520de (release run r20). Main carries release 1.1,
which is not released: no `--release` run has been made on its databases.

Release 1.1 changes the RTL once after the freeze, for a hypothesis set that
outlives eight slots: the sequencer read the history by ring place alone, so
such a set summed later slots in its last patterns. A set of slot `t` now
ends with the pattern in progress when its band's slot `t + 8` ends (the
interface manual, section Search). Run r25 rebuilt both databases from
synthesis with that fix, from an empty build folder at `THREADS=8`, on the
flow of commit b2cccd2; the views under `views/` are r25's (commit c48364a).
Sign-off now judges power, IR drop and current density in the bench's
sustained-workload window, inside a search set with eight trackers in use.

The base's whole sign-off on r25's databases ran on commit c48364a:
`SIGNOFF OPEN guillemot (not signed off): 29 passed; open: electrical`,
the verdict of release 1.0, with electrical open on the 16 bond-pad pins
alone. DRC (fill, seal ring and the kit's extra rules) and LVS pass, every
register of the final netlist is proved equal to the RTL, setup is met by
+0.044 ns at slow and hold by +0.027 ns at fast, and every own check passes
and fails on its bad input. The mutant check left one new survivor in the
control set, mutant 109 (the search sequencer counting band A's slot ends
for a band B set); the bench case `long_set_b`, added after that run,
catches it, and the base's mutant check has not yet been run again with it.

The metal-only ECO on r25's base (band B's gain step in Gray code, on
spares `spare_g068_xnor2_0` and `spare_g068_inv_0`) was signed off whole
on commit d92e07d (r25's views, and the bench with `long_set_b`): `SIGNOFF OPEN
guillemot_eco (not signed off): 30 passed; open: electrical`, open on the
same bond-pad pins alone, with setup +0.044 ns, hold +0.026 ns, DRC and
LVS passing and 100% of the control mutants caught by the main bench. Its
spare, XOR and current-density checks pass.

Closed for release 1.1 on r25's base and ECO: timing at every corner in
every mode, DRC and LVS, every sign-off check but electrical, the committed
views and every own check with its bad input. Open: the bond-pad slew rows
(a sign-off limitation, see Sign-off), mutant 4 (caught only by the extra
bench), the base's mutant check with `long_set_b` (run in the ECO's, where
the control set is caught whole), one rtl compare point of the ECO on
random cycles, the utilization of 54.2% against 53%, and the release run
itself. The table below gives r25's figures of the base unless it names
another run; the run's record is `runs/r25_search_window.rst`.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 8.474 ns (118 MHz) at the slow corner with 5% OCV, hold at every corner | met in func, shift and bist at every corner on sign-off's extraction: setup +0.044 ns at slow, hold +0.027 ns at fast (shift mode) and +0.048 ns in func (r25) |
| Size | about 32,000 instances planned; 64,000 ceiling | 65,169 cells after synthesis at 8 lanes, size check passes (r25); planned size corrected in run r01 |
| Search throughput | at least 278 hypotheses per 1,000 cycles | 332.3 (bench `workload`, r25) |
| Utilization | 53% of the free core area, routed cells | 54.2% (1.475 of 2.722 mm2, r25's layout check); the next core step gives 51.6% and a die over the area bound (release notes) |
| Outline | die area at most 8,964,036 um2 | die 2,994 um square, core 2,207.52 um square; goals check passes (r25) |
| Pads | 64, 16 a side, 6 VDD and 6 VSS core pads | as specified (layout check, r25) |
| Scan | eight balanced chains, shift at 25 MHz | shift simulation passes on the final netlist (r25: 1,290 or 1,291 flops a chain, 5 lockup latches); chain heads 318 to 2,083 um and tails 115 to 2,108 um from their scan pads (`make scan-ends`, r25); `scan_clk` skew at its port 0.936 ns against 1.2 ns |
| Four-state reset | no control output unknown after reset | passes on the final netlist (r25) |
| Spare cells | about 2% of instances, every row within 200 um | 1,862 cells in 133 groups (1.98%), 165.3 um at most, no group over 50 um (layout check, r25) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | capacitance and fanout pass; slew over the limit only on the 16 bond-pad pins of the outputs, 2.81 ns at slow, a sign-off limitation (r25) |
| Clock slew | 150 ps at typical | 135.9 ps, clocks check passes (r25) |
| rtl, equivalence, crossings | every register proved | equiv, crossings and rtl pass (r25): 10,421 of 10,421 registers and 8 of 8 outputs proved |
| Antenna, routing | clean, Metal2 to Metal5 | antenna and routing pass (r25), 0 router violations |
| DRC, LVS, fill, seal ring | clean | DRC passes with fill, seal ring and the kit's extra rules, no waiver (r25, 3 of 3, 5,446 s); LVS passes (r25, 25 of 25) |
| Bench, coverage | every run passes on RTL and netlists; 90% of lines and branches | bench 13 of 13 and gatesim 14 of 14 (RTL, synthesized and final netlists) pass (r25); 98.5% of lines and 97.3% of branches (r25) |
| Mutants | 85% of the draw, 70% of the control set | 90.0% and 95.0% by the main bench alone (r25); survivors 9 and 15 of the draw and 109 of the control set, which the later case `long_set_b` catches (a single-mutant run) |
| Power | sustained workload, both bands, all lanes, eight packets | 107.3 mW in the bench's window inside a search set with eight trackers in use (39.3 us, r25, base and ECO); the whole workload run gave 95.7 mW on r23's database (r24) |
| Power grid | IR drop within 1.6% and current density within 70% of the DC limits, at the sustained workload | IR drop 0.52% on VDD and 0.55% on VSS; current density 26.3% of the DC limit at worst, VDD Metal1 (r25, base and ECO) |
| Closing round | well under an hour, no router violation or antenna fault | 30.8 minutes, one router call, no violation or antenna fault (r25) |
| Own checks | each passes, and fails on its bad input | layout, scan shift, four-state, current density, spare cells and ECO XOR pass, and each and the GDS check fail on their bad inputs (r25) |
| Metal-only ECO | XOR on metal only, spare-cell check | 2 spares of group g068 used, 1,860 left (r25); spare and XOR checks pass and fail on their bad inputs (r25) |
| Hand-off views | GDS, netlists, SPEF, SDC, LEF, Liberty, spare map, for base and ECO | text views and checksums of r25's databases committed under `views/` (commit c48364a), rebuilt check 9 of 9 in each configuration (r25) |

The RTL was frozen at release 1.0, and a logic change after it is made as a
metal-only ECO with the RTL change as a patch, as the band B gain change
is. The search window fix of release 1.1 is the one exception: a metal-only
change of the sequencer and set queue was not attempted, and the layout was
run again from synthesis on the frozen outline, with the gain change again
applied as the metal-only ECO on top. The outline is frozen: a core of
2,207.52 um square in a die of 2,994 um square (8.96 mm2), sized for 53%
utilization at a routed cell area of 1.45 times the synthesized one (the
growth of run r08). The notes of `runs/` keep the status history and the
logic changes made after the freeze.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (the plan, floorplan and clocking), interface manual, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `guillemot` is the pad top |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated bench stimulus and expected results, and the bad inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`), arranged by clock and interface |
| `flow/` | Tcl flow: synthesis, floorplan, pads, macros, power grid, scan, placement, spare cells, clock tree, routing, closing round, limits stage, GDS |
| `checks/` | the project's own checks: layout, current density, scan shift and four-state simulations, the ECO's XOR and spare cells, runs on the final netlist |
| `eco/` | the metal-only ECO: RTL and bench patches, the ECO stage and its make rules |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | the hand-off text views of the base and the ECO with the checksums of every view, generated by `make views-commit` |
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
| `make final` | clock tree, global and detailed routing, the closing round, the limits stage, `build/guillemot/6_final.odb` and the hand-off views |
| `make gds` | `build/guillemot/6_final.gds` with seal ring and fill |
| `make signoff` | the hand-off views, the whole `signoff run` and every own check with its bad input (in run r19, 1 h 38 min of flow to both GDS and 2 h 45 min of sign-off and own checks at 8 threads; in run r24, on a slower machine, the base sign-off alone took 2 h 53 min; in run r25, 3 h 31 min of flow from an empty folder to both GDS, a limits stage run twice included, 1 h 32 min of base sign-off and 1 h 19 min of the ECO's; sign-off's DRC is its longest check), then the metal-only ECO, its sign-off and its XOR and spare-cell checks; the two sign-off runs go one after the other, since side by side they outgrew 48 GB (run r16); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco` | the metal-only ECO (band B's gain step in Gray code) on the final database, `build/guillemot_eco/6_final.gds` |
| `make views` | the hand-off views in `build/guillemot/views/` (`make views-eco` for the ECO), listed in the integration notes; `make signoff` writes both first |
| `make views-commit` | copies the text views and checksums of both into `views/`, whose files sign-off's rebuilt check compares with the views just built |
| `make scan-ends` | a report of each scan chain's distance from its ends to its scan pads |
| `make netlist-runs` | the main bench and the memory BIST runs on the final netlist (about two hours on 3 threads in run n02, builds included) |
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
