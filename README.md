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
with its cause; two rows are left, one for the base and one for the ECO,
both a sign-off limitation on the board-side pins of the output pads (see
Sign-off).

The flow of this commit is that of run r15 (runs/r14_closing_round), and
the figures below come from two runs on r13's routed database, each
redoing only the closing round, the final stage and the GDS with
`THREADS=8` in a clean clone:

- r14 (commit 0e09e6e): the whole `signoff run --record`, on a closing
  round that left 13 core pins over their slew limit: `SIGNOFF FAIL
  guillemot (not signed off): 28 passed; failed: electrical` (the 16
  bond-pad pins, the 13 core pins and a capacitance row with nothing left
  under it); `runs/signoff.csv` holds its figures.
- r15 (commit 4c627e5, this flow): the closing round that repairs them,
  with every sign-off check that reads the layout or the netlist (DRC,
  LVS, bench, coverage and mutants not re-run: the RTL and bench equal
  r14's, and r15 changes only some hundreds of nets against r14's GDS;
  its routing check was stopped unfinished), and the own checks on its
  final database.

Earlier stages are r13's (runs/r13_memory_clock_lead). The picture is the
r15 layout.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 8.474 ns (118 MHz) at the slow corner with 5% OCV, hold at every corner | met in func, shift and bist at every corner on sign-off's extraction in r14 and r15 (slack check passes, 63 of 63 items); flow's extraction of r15: setup +0.058 ns, hold +0.050 ns |
| Size | about 32,000 instances planned; 64,000 ceiling | 65,347 cells after synthesis at 8 lanes, size check passes; planned size corrected (runs/r01) |
| Search throughput | at least 278 hypotheses per 1,000 cycles | 332.3 (bench `workload`) |
| Utilization | 53% of the free core area, routed cells | 54.2% (1.475 of 2.722 mm2, r15), within the own check's band |
| Outline | frozen with the RTL, die area at most 8,964,036 um2 | die 2,994 um square, core 2,207.52 um square |
| Pads | 64, 16 a side, 6 VDD and 6 VSS core pads | as specified |
| Scan | eight balanced chains, shift at 25 MHz | shift simulation passes on r15's final netlist (1,289 or 1,290 flops a chain, 3 lockup latches) |
| Four-state reset | no control output unknown after reset | passes on r15's final netlist |
| Spare cells | about 2% of instances, every row within 200 um | 1,862 cells in 133 groups (1.98%), 165.3 um at most, no group over 50 um; layout check passes (r15) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | r15: capacitance and fanout pass; slew over the limit only on the 16 bond-pad pins of the outputs (2.81 ns at slow into the board's 10 pF, see Sign-off); r14: 13 core pins too |
| Clock slew | 150 ps at typical | clocks check passes (r14, r15) |
| rtl, equivalence, crossings | every register proved | pass in r14 and r15; one of rtl's 34,261 compare points (a multiplier bit) rests on 20,000 random cycles, not on a proof |
| Antenna, routing | clean, Metal2 to Metal5 | antenna passes (r14, r15); routing passes (r14; r15's was stopped unfinished) |
| DRC, LVS, fill, seal ring | clean | DRC passes with fill and seal ring, no waiver (r14, 3 of 3 items, 13,463 s; 810 recommended-rule markers inside the pads' black boxes not counted); LVS passes (r14, 25 of 25); neither re-run on r15's GDS |
| Bench, coverage | every run passes on RTL and netlists; 90% of lines and branches | bench and gatesim pass (r14; gatesim also r15); 98.5% of lines and 97.2% of branches by the main bench alone (r14) |
| Mutants | 85% of the draw, 70% of the control set, by the main bench | 90.0% and 100% (r14); survivors 9 and 15, whose reasons runs/m04 gives |
| Power grid | IR drop and current density within limits | ir passes (r14, r15); current density 36.4% of the DC limit at worst (r15) |
| Closing round | well under an hour, no router violation or antenna fault | r15: 60.5 minutes with one router call and no antenna round, beside r14's sign-off run (load 16 to 18); r13 took 89.9 |
| Own checks | each passes, and fails on its bad input | on r15: layout, scan shift, four-state and current density pass, and they and the GDS check fail on their bad inputs |
| Metal-only ECO | XOR on metal only, spare-cell check | on r15's database (runs/e02): 2 spares of group g044 used, spare and XOR checks pass and fail on their bad inputs; ECO sign-off checks lock, design, equiv, placement, bench, antenna, frozen and slack pass, electrical shows only the 16 bond-pad pins (pending, as on the base); gatesim, routing, DRC and LVS of the ECO not run to the end |

Closed since r13: slew and capacitance on every core pin (r15), the
closing round's second router call (r15 routes once, with the antenna
diodes placed on the global routes before it), DRC and LVS (r14), a whole
sign-off run with its record (r14). Open: the board-side slew rows (a sign-off
limitation, see Sign-off); DRC and LVS on r15's GDS; the closing round at 60.5 minutes
on a loaded machine against well under an hour; the hand-off views, not built on r15,
and the runs on the final netlist, started on r15 and stopped before their
end; release 1.0, which needs one
`make signoff` from a clean checkout with `signoff/pending` empty.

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
| `make signoff` | the whole `signoff run` and every own check with its bad input (the flow alone took about four hours to the GDS in run r13, and sign-off's DRC is its longest check), then the metal-only ECO, its sign-off and its XOR and spare-cell checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
