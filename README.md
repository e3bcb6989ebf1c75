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

The picture is the base layout of run r23 (release 1.1's scan order and
limits stage; not yet signed off).

## Status: release 1.0

Release 1.0 is commit 26520de: the base design and its metal-only ECO as
run r19 built them (both databases from an empty build folder, the base
equal to r15's byte for byte), with the hand-off views committed under
`views/`. Its release run, r20, ran `make THREADS=8 signoff
SIGNOFF_FLAGS=--record` and `signoff run --release` for both configurations
on that commit, and reused every stage of r19. Each figure below names the
run that measured it; the release notes are a section of the integration
notes.

The design is **not signed off**. Both configurations end `SIGNOFF OPEN`
(`SIGNOFF OPEN guillemot (not signed off): 29 passed; open: electrical` and
`SIGNOFF OPEN guillemot_eco (not signed off): 30 passed; open: electrical`),
and `--release` fails on the same one bar in each (`SIGNOFF FAIL guillemot
(not signed off): 30 passed; failed: electrical`, and 31 passed for the
ECO), for one reason alone: the slew at the 16 bond-pad pins of the output
nets, 2.81 ns at the slow corner into the board's 10 pF against the
constraints' 1.0 ns. That row is a sign-off limitation, not a design miss.
No output pad of the kit reaches 1.0 ns into 10 pF (the strongest,
`sg13g2_IOPadOut30mA`, rises in 1.74 ns into 6 pF at slow); sign-off holds a
pad's outside pin, listed under `[[timing.macro_pin]]`, to the pad's own
tables, but refuses the bond-pad pin of the same net there and has no entry
for a port. The row stays in `signoff/pending` with a reason that starts
with `tool:`, and the layout check's board-side item stands in for it (see
Sign-off).

Closed in release 1.0: timing at every corner in every mode, DRC with fill
and seal ring and LVS on both GDS, every other sign-off check in both
configurations, the committed views (rebuilt check 9 of 9 in each), and
every own check with its bad input. Open, each a known limitation in the
release notes: mutant 4 (a Viterbi path register bit), which the main bench
alone misses and the extra bench catches; the bond-pad slew rows above; the
scan chain heads, 1.2 to 3.7 mm from their scan-in pads (release 1.1 orders
the chains from their pads); one rtl compare point that rests on 20,000
random cycles and not on a proof; utilization 54.2% against 53%, the nearest
step of the core grid.

After release 1.0, main carries the changes of release 1.1, which is not
yet signed off or released. Each scan chain runs out and back through its
band from the east side, where the scan pads stand (run r21): the chain
heads come from 22.9 to 9.4 mm (in sum) from their scan-in pads and the
closing round buffers no scan net. Sign-off run r22 on r21's databases
ended in the base as release 1.0 did (29 passed, open: electrical) but
listed five core pins on one net at 1.02 ns against the 1.0 ns slew limit
besides the bond-pad pins: the closing round had judged that net by its
old wire. A limits stage after the closing round now repairs such nets on
a fresh extraction and stops the flow on any core pin left over a limit.
Run r23 rebuilt both databases with it from an empty build folder: no core
pin over a limit, setup +0.078 ns and hold +0.052 ns at sign-off's
extraction. The views under `views/` are r23's. Run r24 (commit 3d959f7,
with its figures in `runs/signoff.csv` from commit 7a82e8b) ran the whole
base sign-off of r23's databases within `make signoff`: `SIGNOFF OPEN
guillemot (not signed off): 29 passed; open: electrical`, the verdict of
release 1.0, with electrical open on the 16 bond-pad pins alone, DRC with
fill, seal ring and the kit's extra rules and LVS passing, setup +0.078 ns
at slow and hold +0.052 ns at fast; every own check passed and failed on its
bad input, the ECO's spare and XOR checks among them. Its `--release` run
ended as release 1.0's did, `SIGNOFF FAIL guillemot (not signed off): 30
passed; failed: electrical`, on the bond-pad slew items alone.
The ECO's whole sign-off and its release run have not been run on release
1.1's databases, so release 1.1 is not released: the table below and the
status above stay release 1.0's, from commit 26520de.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 8.474 ns (118 MHz) at the slow corner with 5% OCV, hold at every corner | met in func, shift and bist at every corner on sign-off's extraction, both configurations: setup +0.058 ns at slow, hold +0.050 ns at fast (r20) |
| Size | about 32,000 instances planned; 64,000 ceiling | 65,314 cells after synthesis at 8 lanes, size check passes (r20); planned size corrected in run r01 |
| Search throughput | at least 278 hypotheses per 1,000 cycles | 332.3 (bench `workload`, r20; also on the final netlists of base and ECO, n02) |
| Utilization | 53% of the free core area, routed cells | 54.2% (1.475 of 2.722 mm2, r20's layout check); the next core step gives 51.6% and a die over the area bound (release notes) |
| Outline | die area at most 8,964,036 um2 | die 2,994 um square, core 2,207.52 um square; goals check passes (r20, both configurations) |
| Pads | 64, 16 a side, 6 VDD and 6 VSS core pads | as specified (layout check, r20) |
| Scan | eight balanced chains, shift at 25 MHz | shift simulation passes on the final netlist (r20: 1,289 or 1,290 flops a chain, 3 lockup latches); chain heads 1.2 to 3.7 mm from their scan-in pads, where the nearest flop stands within 0.33 mm (r19's database, `make scan-ends`) |
| Four-state reset | no control output unknown after reset | passes on the final netlist (r20) |
| Spare cells | about 2% of instances, every row within 200 um | 1,862 cells in 133 groups (1.98%), 165.3 um at most, no group over 50 um (layout check, r20) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | capacitance and fanout pass; slew over the limit only on the 16 bond-pad pins of the outputs, 2.81 ns at slow, a sign-off limitation (r20, base and ECO) |
| Clock slew | 150 ps at typical | clocks check passes (r20, both configurations) |
| rtl, equivalence, crossings | every register proved | equiv, crossings and rtl pass in both configurations (r20); one compare point of 34,261 (34,258 in the ECO), a multiplier bit, rests on 20,000 random cycles |
| Antenna, routing | clean, Metal2 to Metal5 | antenna and routing pass in both configurations (r20) |
| DRC, LVS, fill, seal ring | clean | DRC passes with fill and seal ring, no waiver, on both GDS (r20, 3 of 3 each); LVS passes on both (r20, 25 of 25 each) |
| Bench, coverage | every run passes on RTL and netlists; 90% of lines and branches | bench and gatesim pass in both configurations (r20); 98.5% of lines and 97.2% of branches by the main bench (r20); every main-bench run passes on both final netlists (n02, 12 of 12 each) |
| Mutants | 85% of the draw, 70% of the control set | 90.0% and 100% by the main bench alone in both configurations (r20); survivors 4, 9 and 15 of 30, of which the extra bench's `slots` run catches 4 |
| Power grid | IR drop and current density within limits | IR drop 0.47% on VDD, 0.55% on VSS against 1.6% (r20); current density 36.4% of the DC limit at worst (r20) |
| Closing round | well under an hour, no router violation or antenna fault | 16.4 minutes, one router call, no violation or antenna fault (r19; 44.2 minutes on the slower machine of r17) |
| Own checks | each passes, and fails on its bad input | layout, scan shift, four-state, current density, spare cells and ECO XOR pass, and each and the GDS check fail on their bad inputs (r20) |
| Metal-only ECO | XOR on metal only, spare-cell check | 2 spares of group g044 used, 1,860 left (r19); spare and XOR checks pass and fail on their bad inputs (r20) |
| Hand-off views | GDS, netlists, SPEF, SDC, LEF, Liberty, spare map, for base and ECO | text views and checksums committed under `views/`, rebuilt check 9 of 9 in each configuration (r20); bench and memory BIST pass on both final netlists (n02) |

The RTL is frozen as it stands, and later logic changes are metal-only ECOs
with the RTL change as a patch. The outline is frozen with it: a core of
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
| `make signoff` | the hand-off views, the whole `signoff run` and every own check with its bad input (in run r19, 1 h 38 min of flow to both GDS and 2 h 45 min of sign-off and own checks at 8 threads; in run r24, on a slower machine, the base sign-off alone took 2 h 53 min; sign-off's DRC is its longest check), then the metal-only ECO, its sign-off and its XOR and spare-cell checks; the two sign-off runs go one after the other, since side by side they outgrew 48 GB (run r16); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
