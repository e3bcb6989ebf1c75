e01: metal-only ECO, band B gain step in Gray code
===================================================

The late change gives band B's front end its gain step as a two-bit Gray
code: ``fe_gain_b[1]`` is ``FE_CTRL[5]`` and ``fe_gain_b[0]`` is
``FE_CTRL[5]`` xor ``FE_CTRL[4]``, while the register keeps and reads back
its binary value. The ECO was tried on the final database of run r10 (the
routed database before its closing round, commit 7023d3a). The run used a
checkout of commit 6da660c, whose RTL and bench equal those of 7023d3a,
with the ECO files added and the base files of r10 in ``build/guillemot``
marked as up to date (``make -o``). It ran on four threads pinned to four
cores, with these commands (make with the main Makefile and
``eco/eco.mk``)::

   make eco-synth                  # patched copy, flow/synth.tcl: 101 s
   make build/guillemot_eco/6_final.odb    # eco/eco.tcl: 70 min
   make build/guillemot_eco/6_final.gds    # flow/gds.py: 11 min
   make check-spares check-spares-bad check-eco-xor check-eco-xor-bad
   signoff run signoff/guillemot_eco.toml --only bench
   signoff run signoff/guillemot_eco.toml --only frozen,equiv,gatesim,routing,antenna -j 4
   signoff run signoff/guillemot_eco.toml --only lvs -j 2

Spares and routing
------------------

The XOR is built from an XNOR2 and an inverter of one group. The script
walks back from the ``fe_gain_b0`` pad through the two repair buffers to the
register, and picks the group with the least summed distance to the
outputs of ``FE_CTRL[5]`` and ``FE_CTRL[4]`` and to the first buffer of the
pad path (``load_slew17470``)::

   candidate g065: 109.5 um to the three pins
   candidate g066: 362.9 um to the three pins
   spares used: spare_g065_xnor2_0 spare_g065_inv_0 (group g065)
   nets routed again: spare_g065_lo_1, core_fe_gain_b\[0\], eco_fe_gain_b0_n, eco_fe_gain_b0, core_fe_gain_b\[1\]

The new logic sits beside the register, and the existing buffers still
drive the long wire to the pad. The detailed router kept every routed net
in its first three passes, but it reported violations on wires read back
from the base database, none on the ECO's nets, and repaired them in its
fourth pass by routing their nets again:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed
   * - pin access
     -
     - 16 min
   * - 0 (incremental)
     - 194 (155 Metal1 spacing)
     - 23 min
   * - 1 (incremental)
     - 175
     - 25 min
   * - 2 (incremental)
     - 174
     - 1 min
   * - 3
     - 0
     - 1 min

``check_antennas`` found no violation, so no jumper round ran. Sign-off
counts 48 nets rerouted. A comparison of the two DEF files finds 47
existing nets with other wires and the two new ones. Of the 47, three are
the touched nets, 34 are clock nets with non-default rules (the trunks of
``core_clk``, ``rf_a_clk``, ``rf_b_clk`` and ``spi_sck``) and 10 are other
signal nets. The flow's extraction of the ECO
database gives setup WNS -0.001 ns and hold WNS -0.005 ns, as on the base.
The changed output path has 1.849 ns of slack against its 8.474 ns
maximum delay at the slow corner (6.625 ns arrival).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-spares``
     - ``spares: 2 used, 1860 of 1862 left``, ``spares: PASS``. Group g065
       keeps 12 of 14, every other group 14 of 14. Load moved:
       ``load_slew17470/A to spare_g065_inv_0/Y``.
   * - ``check-spares-bad`` (``spare_g000_nand2_0`` input A floating)
     - ``unused spare spare_g000_nand2_0 has input A on 'open', not on a
       sg13g2_tielo``, ``spares: FAIL 1 problems``
   * - ``check-eco-xor``
     - 13 layers differ, all wiring, via or metal fill, ``eco xor: PASS``.
       Activ and GatPoly fill (1/22, 5/22) are identical, 64,339 shapes
       each.
   * - ``check-eco-xor-bad`` (one ``sg13g2_nand2_1`` moved 0.48 um)
     - ``eco xor: FAIL differences off the wiring layers: Activ.drawing
       1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, Metal1.pin 8/2,
       pSD.drawing 14/0, NWell.drawing 31/0``
   * - sign-off bench (patched RTL and bench)
     - ``PASS bench 11 of 11 items passed``
   * - same bench on the unpatched RTL
     - ``FAIL bench 10 of 11``: ``front-end pins 111111, expected 101111
       from FE_CTRL`` (run ``spi``)
   * - sign-off equiv (ECO netlist against the patched RTL's synthesis)
     - ``PASS equiv 6 of 6 items passed``
   * - sign-off frozen
     - ``PASS frozen 10 of 10 items passed``: placement, base layers,
       clock tree, ports, pins, outline and the four grid layers, 0 changes
       each; cells added, removed, resized and moved 0
   * - sign-off antenna
     - ``PASS antenna 1 of 1 items passed``
   * - sign-off routing
     - ``PASS routing 6 of 6 items passed``: 0 of 90,218 signal nets open,
       0 violations, 0 shorts, 5.1858 m of wire
   * - sign-off gatesim (patched bench on the ECO's synthesized and final
       netlists)
     - ``PASS gatesim 10 of 10 items passed``: the five main runs from
       three random starts and all ones on each netlist
   * - sign-off lvs (ECO GDS against the ECO netlist)
     - ``PASS lvs 25 of 25 items passed``

.. list-table:: XOR of the ECO GDS against the base GDS
   :header-rows: 1

   * - Layer
     - Polygons
     - Area (um2)
   * - Metal1
     - 114
     - 6.8
   * - Via1, Via2, Via3, Via4
     - 114, 154, 35, 4
     - 4.0, 5.6, 1.3, 0.1
   * - Metal2, Metal3, Metal4, Metal5
     - 146, 100, 19, 2
     - 281.0, 185.1, 241.4, 105.5
   * - Metal2, Metal3, Metal4, Metal5 fill
     - 486, 299, 5,840, 49
     - 1,441.9, 722.3, 131,791.7, 191.5

The front-end fill needs no step of its own: the stream places it on a
fixed grid from the die corner, kept off cells, pads, pad openings and the
placement blockage, none of which the ECO moves, so the unchanged script
gives the same shapes. Metal fill follows the wires, and on Metal4 it was
placed again over a wide area.

Open and not run
----------------

The frozen run that passed 10 items had the grid layers in its table
under a scratch name. The run of equiv, gatesim, routing and antenna had
no ``layers`` entry, and its frozen check passed the other 6 items. The
run took 62 minutes on four cores.

The first LVS run was ended by the machine's out-of-memory killer after 33
minutes (``Command terminated by signal 9``, its Python at 8.3 GB), with
other jobs holding most of the memory. The second run passed, ``PASS lvs
25 of 25 items passed`` in 51 minutes, with the kit's memories, pads and
pad fillers as black boxes.

DRC, timing (slack, clocks, electrical), power, IR drop, the project's
layout check, the scan shift and four-state simulations, the extra bench
runs (``fifo`` and ``slots``) on the netlists, coverage and mutants were not
run on the ECO. Note that the layout check counts a spare in use as a
fault, so it needs an exception for the ECO database before it can pass
there. Sign-off's routing check notes that it holds nets with a
non-default rule to the LEF's spacing, not to their rule's, and the
rerouted clock trunks are such nets.

Weaknesses: the router moved 44 nets that the ECO did not touch, clock
trunks among them, which is metal only but not planned. Holding them, as
special nets spliced back into a DEF, was not tried. The spare check takes
a changed input of another cell as a moved load only when a used spare now
drives it. ``ID`` reads the same revision in both variants. The RTL has
changed since 6da660c (``mbist_collar`` and ``search_hit_stage``), so this
trial holds for the r10 layout only, and the ECO must run again on a base
rebuilt from the current RTL. Both patches apply to it unchanged.
