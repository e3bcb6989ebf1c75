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

The design is **not signed off**. The last whole base sign-off run, r18,
ends `SIGNOFF OPEN guillemot (not signed off): 28 passed; open:
electrical`. The one open item is a sign-off limitation on the board-side
pins of the output pads, listed in `signoff/pending` for the base and for
the ECO (see Sign-off). Of the ECO's sign-off, DRC has not run to its
end (run e04 was lost with its machine); every other ECO check has passed
or stands open on the same pending row.

The flow of this commit is that of run r15 (runs/r14_closing_round), and
the figures below come from these runs on its database:

- r18 (commit 7fe0e22, runs/r18_signoff): `make signoff THREADS=8
  SIGNOFF_FLAGS=--record` in a clean clone on r15's build folder, so that
  make redid no stage. The base sign-off ran whole, in 2 h 48 min: 28
  checks pass, DRC (with fill and seal ring, no waiver) and LVS on r15's GDS
  among them, and electrical is open on its pending row alone.
  `runs/signoff.csv` holds its figures. Every own check passed, and each
  failed on its bad input. The ECO's whole sign-off, which make starts
  next, was stopped at its start, because the ECO's DRC was running in a
  run of its own (e04) and the two would not have fitted in memory.
- e03 and e04 (runs/e03_eco_signoff, runs/e04_eco_signoff): the ECO's
  sign-off in parts on r15's ECO database: e03 ran every check but drc,
  mutants and rtl, and all pass but electrical (the same pending row as the
  base), LVS 25 of 25 included; e04 ran the ECO's rtl and mutants, which
  pass (90.0% and 100%), and its DRC, which had not ended when the
  machine was shut down and replaced, with its output and the build folder.
- r17 (commit 132972e, runs/r17_closing_time): the closing round run
  again on an idle machine, 44.2 minutes, with a database equal to r15's.
- n02 (runs/n02_netlist_runs): the hand-off views of the base and the ECO,
  and the bench and memory BIST runs on both final netlists: every run
  passes (12 bench runs each, the memory BIST clean and with a stuck bit).

The picture is the r15 layout.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 8.474 ns (118 MHz) at the slow corner with 5% OCV, hold at every corner | met in func, shift and bist at every corner on sign-off's extraction (r18: slack check 63 of 63; setup +0.058 ns at slow, hold +0.050 ns at fast; the ECO the same in e03) |
| Size | about 32,000 instances planned; 64,000 ceiling | 65,314 cells after synthesis at 8 lanes, size check passes (r18); planned size corrected (runs/r01) |
| Search throughput | at least 278 hypotheses per 1,000 cycles | 332.3 (bench `workload`, r18; also on the final netlists of base and ECO in n02) |
| Utilization | 53% of the free core area, routed cells | 54.2% (1.475 of 2.722 mm2, r18's layout check on r15), within the own check's band |
| Outline | frozen with the RTL, die area at most 8,964,036 um2 | die 2,994 um square, core 2,207.52 um square; goals check passes (r18) |
| Pads | 64, 16 a side, 6 VDD and 6 VSS core pads | as specified (layout check, r18) |
| Scan | eight balanced chains, shift at 25 MHz | shift simulation passes on r15's final netlist (r18: 1,289 or 1,290 flops a chain, 3 lockup latches) |
| Four-state reset | no control output unknown after reset | passes on r15's final netlist (r18) |
| Spare cells | about 2% of instances, every row within 200 um | 1,862 cells in 133 groups (1.98%), 165.3 um at most, no group over 50 um; layout check passes (r18) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | capacitance and fanout pass; slew over the limit only on the 16 bond-pad pins of the outputs (2.81 ns at slow into the board's 10 pF, see Sign-off), base (r18) and ECO (e03) |
| Clock slew | 150 ps at typical | clocks check passes (r18, e03) |
| rtl, equivalence, crossings | every register proved | equiv and crossings pass (r18, e03); rtl passes (r18, and the ECO in e04); one compare point of 34,261 (34,258 in the ECO), a multiplier bit, rests on 20,000 random cycles, not on a proof |
| Antenna, routing | clean, Metal2 to Metal5 | antenna and routing pass (r18, 6 of 6 routing items); the ECO's pass (e03) |
| DRC, LVS, fill, seal ring | clean | DRC passes with fill and seal ring, no waiver, on r15's GDS (r18, 3 of 3; 810 markers inside the pads' black boxes not counted); on the ECO's GDS not run to its end (e04, stopped by the loss of its machine); LVS passes on r15's GDS (r18, 25 of 25) and on the ECO's (e03, 25 of 25) |
| Bench, coverage | every run passes on RTL and netlists; 90% of lines and branches | bench and gatesim pass (r18; e03 with the patched bench); 98.5% of lines and 97.2% of branches by the main bench alone (r18); every main-bench run passes on both final netlists (n02, 12 of 12 each) |
| Mutants | 85% of the draw, 70% of the control set, by the main bench | 90.0% and 100% (r18, and the ECO's draw in e04); survivors 9 and 15, whose reasons runs/m04 gives |
| Power grid | IR drop and current density within limits | ir passes (r18: 0.47% on VDD, 0.55% on VSS against 1.6%; e03); current density 36.4% of the DC limit at worst (r18) |
| Closing round | well under an hour, no router violation or antenna fault | r17: 44.2 minutes on an idle machine, one router call, no violation or antenna fault, the database equal to r15's byte for byte (r15: 60.5 minutes under load 16 to 18; r13: 89.9); pin access and the router's first two passes over the whole die take 36 of the 44 |
| Own checks | each passes, and fails on its bad input | r18: layout, scan shift, four-state, current density, spare cells and ECO XOR pass, and each and the GDS check fail on their bad inputs |
| Metal-only ECO | XOR on metal only, spare-cell check | on r15's database (runs/e02, e03, e04): 2 spares of group g044 used, 1,860 left; spare and XOR checks pass and fail on their bad inputs (r18); ECO sign-off in parts: every check passes but electrical (the 16 bond-pad pins, pending as on the base); its DRC has not run to its end (e04) |
| Hand-off views | GDS, netlists, SPEF, SDC, LEF, Liberty, spare map, for base and ECO | built and checked for both (n02); the bench and memory BIST (clean, and with a stuck bit that sets exactly its macro's flag) pass on both final netlists (n02) |

Closed since the last page: DRC on r15's GDS and one whole base sign-off
run with its record (r18), and the ECO's rtl and mutants checks (e04).
Open: the board-side slew rows (a sign-off limitation, see Sign-off);
DRC of the ECO's GDS (e04 did not end; the build folder must be rebuilt
first, about four hours of flow in r13, before about 2 h 40 min of DRC);
the ECO's sign-off as one whole run (it ran in parts, e03 and e04); the closing round at 44.2 minutes (r17), under an hour but not well
under; the scan chain heads, which stand 2.3 mm from their scan-in pads,
because each band's chain order starts at the band's west end wherever the
pad is (`flow/scan_stitch.tcl`; a fix reruns the flow from global
placement); release 1.0, which needs one `make signoff` from a clean
checkout with `signoff/pending` empty.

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
| `make signoff` | the whole `signoff run` and every own check with its bad input (the flow alone took about four hours to the GDS in run r13, and sign-off's DRC is its longest check), then the metal-only ECO, its sign-off and its XOR and spare-cell checks; the two sign-off runs go one after the other, since side by side they outgrew 48 GB (run r16); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco` | the metal-only ECO (band B's gain step in Gray code) on the final database, `build/guillemot_eco/6_final.gds` |
| `make views` | the hand-off views in `build/guillemot/views/` (`make views-eco` for the ECO), listed in the integration notes |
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
