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

The design is **not signed off**. One `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on this commit's flow, run r19, rebuilt both
databases from an empty build folder and ran both sign-off configurations
whole: `SIGNOFF OPEN guillemot (not signed off): 28 passed; open:
electrical` and `SIGNOFF OPEN guillemot_eco (not signed off): 29 passed;
open: electrical`. The one open item in each is a sign-off limitation on
the board-side pins of the output pads, listed in `signoff/pending` (see
Sign-off); while it stands, neither configuration can pass and release 1.0
cannot be made.

The figures below come from these runs:

- r19 (checkout of commit 1362209, whose flow, constraints and checks are
  this commit's, runs/r19_rebuild_signoff): `make` rebuilt both databases
  from an empty build folder at 8 threads in 1 h 38 min, with a final
  database equal to r15's byte for byte, then `make signoff` ran the base
  sign-off, every own check with its bad input, the ECO's sign-off and the
  ECO's own checks in 2 h 45 min. DRC (with fill and seal ring, no waiver)
  and LVS pass on both GDS; every own check passed and failed on its bad
  input. `runs/signoff.csv` holds the figures of both configurations from
  this one run.
- r17 (commit 132972e, runs/r17_closing_time): the closing round on the
  machine of runs r13 to r18, 44.2 minutes on an idle machine.
- n02 (runs/n02_netlist_runs): the hand-off views of the base and the ECO,
  and the bench and memory BIST runs on the final netlists of r15 (whose base
  database r19 rebuilt byte for byte): every run passes (12 bench runs each, the memory BIST clean
  and with a stuck bit).

The picture is the r15 layout, which r19 rebuilt unchanged.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 8.474 ns (118 MHz) at the slow corner with 5% OCV, hold at every corner | met in func, shift and bist at every corner on sign-off's extraction (r19: slack check 63 of 63 in both configurations; setup +0.058 ns at slow, hold +0.050 ns at fast) |
| Size | about 32,000 instances planned; 64,000 ceiling | 65,314 cells after synthesis at 8 lanes, size check passes (r19); planned size corrected (runs/r01) |
| Search throughput | at least 278 hypotheses per 1,000 cycles | 332.3 (bench `workload`, r19; also on the final netlists of base and ECO in n02) |
| Utilization | 53% of the free core area, routed cells | 54.2% (1.475 of 2.722 mm2, r19's layout check), within the own check's band |
| Outline | frozen with the RTL, die area at most 8,964,036 um2 | die 2,994 um square, core 2,207.52 um square; goals check passes (r19, both configurations) |
| Pads | 64, 16 a side, 6 VDD and 6 VSS core pads | as specified (layout check, r19) |
| Scan | eight balanced chains, shift at 25 MHz | shift simulation passes on the final netlist (r19: 1,289 or 1,290 flops a chain, 3 lockup latches) |
| Four-state reset | no control output unknown after reset | passes on the final netlist (r19) |
| Spare cells | about 2% of instances, every row within 200 um | 1,862 cells in 133 groups (1.98%), 165.3 um at most, no group over 50 um; layout check passes (r19) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | capacitance and fanout pass; slew over the limit only on the 16 bond-pad pins of the outputs (2.81 ns at slow into the board's 10 pF, see Sign-off), base and ECO (r19) |
| Clock slew | 150 ps at typical | clocks check passes (r19, both configurations) |
| rtl, equivalence, crossings | every register proved | equiv, crossings and rtl pass in both configurations (r19); one compare point of 34,261 (34,258 in the ECO), a multiplier bit, rests on 20,000 random cycles, not on a proof |
| Antenna, routing | clean, Metal2 to Metal5 | antenna and routing pass in both configurations (r19, 6 of 6 routing items each) |
| DRC, LVS, fill, seal ring | clean | DRC passes with fill and seal ring, no waiver, on the base's and the ECO's GDS (r19, 3 of 3 each; 810 markers inside the pads' black boxes not counted); LVS passes on both (r19, 25 of 25 each) |
| Bench, coverage | every run passes on RTL and netlists; 90% of lines and branches | bench and gatesim pass in both configurations (r19, the ECO with the patched bench); 98.5% of lines and 97.2% of branches by the main bench alone (r19); every main-bench run passes on both final netlists (n02, 12 of 12 each) |
| Mutants | 85% of the draw, 70% of the control set, by the main bench | 90.0% and 100% in both configurations (r19); survivors 9 and 15, whose reasons runs/m04 gives |
| Power grid | IR drop and current density within limits | ir passes in both configurations (r19: 0.47% on VDD, 0.55% on VSS against 1.6%); current density 36.4% of the DC limit at worst (r19) |
| Closing round | well under an hour, no router violation or antenna fault | r19: 16.4 minutes, one router call, no violation or antenna fault, the database equal to r15's byte for byte, on a machine whose cores are about three times as fast as those of r13 to r18; there, r17: 44.2 minutes on an idle machine (r15: 60.5 under load; r13: 89.9), of which pin access and the router's first two passes over the whole die took 36 |
| Own checks | each passes, and fails on its bad input | r19: layout, scan shift, four-state, current density, spare cells and ECO XOR pass, and each and the GDS check fail on their bad inputs |
| Metal-only ECO | XOR on metal only, spare-cell check | 2 spares of group g044 used, 1,860 left; spare and XOR checks pass and fail on their bad inputs; the ECO's whole sign-off: 29 checks pass, DRC and LVS among them, and electrical is open on its pending row alone (r19) |
| Hand-off views | GDS, netlists, SPEF, SDC, LEF, Liberty, spare map, for base and ECO | built and checked for both (n02); the bench and memory BIST (clean, and with a stuck bit that sets exactly its macro's flag) pass on both final netlists (n02) |

Closed since the last page: DRC of the ECO's GDS, the ECO's sign-off as
one whole run, and both databases rebuilt by `make` from an empty build
folder, equal to r15's (r19). Open: the board-side slew rows (a sign-off
limitation, see Sign-off), and with them SIGNOFF PASS and release 1.0,
which needs `signoff/pending` empty; the scan chain heads, which stand
2.3 mm from their scan-in pads, because each band's chain order starts at
the band's west end wherever the pad is (`flow/scan_stitch.tcl`; a fix
reruns the flow from global placement, and was not made). The closing
round's time depends on the machine: 16.4 minutes in r19, 44.2 on the
slower machine of r17.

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
| `make signoff` | the whole `signoff run` and every own check with its bad input (in run r19, 1 h 38 min of flow to both GDS and 2 h 45 min of sign-off and own checks at 8 threads; sign-off's DRC is its longest check), then the metal-only ECO, its sign-off and its XOR and spare-cell checks; the two sign-off runs go one after the other, since side by side they outgrew 48 GB (run r16); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
