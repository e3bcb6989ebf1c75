Integration notes
=================

Guillemot-FHD is delivered as a complete pad-ringed die, ``guillemot``, in
IHP SG13G2. This note covers what a board or package designer, the test
floor and the host software need beyond the interface manual.

Die and pads
------------

The die is 2,994 um square. Its core is 2,207.52 um square, with the lower-left
corner at (393.12, 393.12) um from the die origin. Each side carries 16 pads,
each with a 70 um bond pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. The order below is the order in which the pads stand,
south to north on the west and east sides and west to east on the north and
south sides.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
   * - west
     - ``rf_a_frame``, ``rf_a_data[3]``, ``rf_a_data[2]``, ``rf_a_clk``,
       ``rf_a_data[1]``, ``rf_a_data[0]``, VDD, VSS, ``rf_b_frame``,
       ``rf_b_data[3]``, ``rf_b_data[2]``, ``rf_b_clk``, ``rf_b_data[1]``,
       ``rf_b_data[0]``, IOVDD, IOVSS
   * - north
     - VDD, VSS, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, IOVDD,
       VDD, ``clk``, VSS, IOVSS, ``rst_n``, ``pps``, ``irq``, VDD, VSS
   * - south
     - ``fe_en_a``, ``fe_gain_a[1]``, ``fe_gain_a[0]``, ``fe_en_b``,
       ``fe_gain_b[1]``, ``fe_gain_b[0]``, IOVDD, IOVSS, ``test_mode``,
       ``scan_en``, VDD, VSS, ``scan_in[0]`` to ``scan_in[3]``
   * - east
     - ``scan_in[4]`` to ``scan_in[7]``, VDD, VSS, ``scan_out[0]`` to
       ``scan_out[3]``, IOVDD, IOVSS, ``scan_out[4]`` to ``scan_out[7]``

The 300 um square at the lower-left core corner, from (393.12, 393.12) to
(693.12, 693.12) um, is kept for the product line's process monitor and fuse
bank, where the test floor expects them on every die. It holds no standard
cells, macros or signal wires: a placement blockage and routing blockages on
Metal1 to Metal5 cover it, and only the core grid on TopMetal1 and TopMetal2
crosses it. Whatever is placed there must keep clear of those straps.

Supplies
--------

The core runs from VDD at 1.2 V nominal (1.08 V to 1.32 V) and the pad ring
from IOVDD at 3.3 V. Six VDD and six VSS pads feed the core grid, three pairs
of them on the north side behind the clock root and the search array. The
ring has one IOVDD and one IOVSS pad on each side. Every supply pad must be
bonded. The static drop budget (2% at 1.25 times the sustained-workload
power) belongs to the die alone, because the die is one flat level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Requirement
   * - ``clk``
     - 118 MHz
     - free-running whenever ``rst_n`` is high; 25 MHz for scan shift
   * - ``rf_a_clk``, ``rf_b_clk``
     - 16 MHz
     - forwarded with each band's data; data valid 45% of the period after
       the rising edge
   * - ``spi_sck``
     - up to 20 MHz
     - runs only while ``spi_cs_n`` is low

The three clock groups are asynchronous to each other. The radio clocks may
stop while a band is unused.

Asynchronous pins
-----------------

Some pins belong to no board clock. In modes func and bist the die times
them against ``clk`` with the bounds below, which stand with their reasons in
the constraints. None of them has a hold check.

.. list-table::
   :header-rows: 1

   * - Pin
     - Bound in the die
     - What the board must allow for
   * - ``rst_n``, ``pps``
     - 8.474 ns from the pad to every register that it reaches
     - any timing; ``pps`` levels last at least three core cycles each
   * - ``spi_cs_n``
     - 28.474 ns from the pad to the core's synchronizer, besides its SPI
       input budget
     - SPI timing only
   * - ``irq``, ``fe_en_a``, ``fe_en_b``, ``fe_gain_a[1:0]``,
       ``fe_gain_b[1:0]``
     - 8.474 ns from the core clock to the pad
     - each output comes from a core register and may change at any time
       relative to a board clock, so a receiver that samples it on its own
       clock must synchronize it

The radio and SPI budgets are the interface manual's. Inside the die, the
paths between the radio or SPI clocks and ``clk`` are bounded to one core
period instead of timed, because every such crossing is a held register
qualified by a synchronized toggle.

Start-up
--------

1. Hold ``rst_n`` low for at least four ``clk`` cycles with ``clk``
   running, and hold ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n`` and wait at least 100 ns before the first SPI frame.
3. Read ``ID`` and check the device code and the lane count.
4. Load the polyphase prototype: ``COEF_FILL`` with zero if most taps are
   zero, then ``COEF_ADDR`` and ``COEF_DATA`` for the rest.
5. Set ``SLOT_FRAMES``, ``PATTERNS``, ``THRESHOLD``, ``SOFT_SHIFT`` and
   ``ERASE_THR``, and the front-end controls.
6. Set ``CTRL.RUN`` with the band enables.
7. Drain the packet FIFO on ``irq`` (``IRQ_STATUS`` bit 0) or by polling
   ``FIFO_LEVEL``.

Memory BIST destroys every memory, the coefficients included, so after a test
the host repeats steps 4 to 6.

Test and memory BIST modes
--------------------------

In test mode (``test_mode`` high) every clock domain takes ``clk`` and the
reset synchronizers are bypassed. Eight scan chains run from ``scan_in[k]``
to ``scan_out[k]``, with 1,289 or 1,290 flops each (runs r13 and r15) and three lockup latches
where a chain changes clock tree. The tester shifts at up to 25 MHz with
``scan_en`` high, changes the inputs between 20% and 40% of the period after
a rising edge of ``clk``, and strobes the outputs 40% of the period before the
next one. ``rst_n`` and ``spi_cs_n`` stay high during shift and capture. The
chain map gives every flop's chain, position and clock. ``scan_out`` is held
low while ``test_mode`` is low.

Because the synchronizers pass ``rst_n`` straight through in test mode, the
datapath reset no longer follows ``CTRL.RUN`` or ``MBIST_CTRL.START`` there:
with ``test_mode`` high the datapath leaves reset with ``rst_n`` and runs
even while ``START`` is set. The register behaviour of the interface manual,
memory BIST included, holds only with ``test_mode`` low.

Memory BIST runs in the functional pin setting (``test_mode`` and ``scan_en``
low). The host starts it with ``MBIST_CTRL.START``, and a March C- test runs
on all thirteen macros at once at 118 MHz. The march takes 5,120 core
cycles (43.4 us) besides a few to enter and leave it. The end sets
``IRQ_STATUS`` bit 3 and leaves the result in ``MBIST_STATUS``, with one fail
flag per macro. The sign-off mode ``bist`` times this setting.

Hand-off views
--------------

``make views`` writes the views of the final database into
``build/guillemot/views/``, and ``make views-eco`` those of the metal-only
ECO into ``build/guillemot_eco/views/``; ``make signoff`` writes both before
it runs sign-off. The text views (LEF abstract, timing models, constraints,
scan chain and spare-cell maps) and the checksums of every view are
committed under ``views/guillemot/`` and ``views/guillemot_eco/``, copied
there by ``make views-commit``; they are generated files and are not edited
by hand. Sign-off's ``rebuilt`` check compares each committed text view with
the one just built, in both configurations. The GDS, netlists and parasitics
stay build outputs because of their size, and ``SHA256SUMS`` in each folder
gives their checksums. The views of release 1.0 come from the databases of
run r19, and those committed now from the databases of run r25. Both sets
carry the same file names.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
     - Compared by ``rebuilt``
   * - GDS with seal ring and fill
     - ``guillemot.gds``
     - checksum
     - no
   * - synthesized netlist (the ECO's from the patched RTL)
     - ``guillemot_synth.v``
     - checksum
     - no
   * - final netlist, without and with supply pins
     - ``guillemot.v``, ``guillemot_pg.v``
     - checksum
     - no
   * - parasitics at the three sign-off corners
     - ``guillemot_slow_1p08V_125C.spef``, ``guillemot_typ_1p20V_25C.spef``,
       ``guillemot_fast_1p32V_m40C.spef``
     - checksum
     - no
   * - constraints by mode
     - ``guillemot_func.sdc``, ``guillemot_shift.sdc``,
       ``guillemot_bist.sdc``
     - file
     - yes
   * - LEF abstract
     - ``guillemot.lef``
     - file
     - yes
   * - timing models, mode ``func``
     - ``guillemot_slow_1p08V_125C.lib``, ``guillemot_typ_1p20V_25C.lib``,
       ``guillemot_fast_1p32V_m40C.lib``
     - file
     - yes, figures within 1%
   * - scan chain map (the ECO keeps the base chains)
     - ``scan_chains.tsv``
     - file
     - yes
   * - spare-cell map (the ECO's shows its two spares as ``used``)
     - ``spare_cells.tsv``
     - file
     - yes

``SHA256SUMS`` holds a checksum of every view, and ``origin.txt`` names the
database with its checksum, the checkout that wrote the views and the
checksum of ``SHA256SUMS``. The GDS and SPEF headers carry the time they
were written, so a GDS or SPEF written again from the same database has
another checksum; the netlists and the text views are written the same byte
for byte.

The parasitics come from one extraction with the kit's rules. The typical
file is the nominal extraction, and the slow and fast files differ from it
only in their capacitance unit (1.12 and 0.88 pF), which is how sign-off
scales its interconnect corners. Each constraints file is the mode file that
sign-off reads, with every file that it sources written in place, so it
stands alone and keeps the reason given for each exception.

Each timing model is written by OpenROAD in a session that loads only its
own corner, because a fast model written with the slow corner loaded too
came out close to the slow corner's delays. The session drops the board's
driving cell from the constraints, so the input arcs carry no driver delay
and the integrator's own input drive applies. The models give the clock
insertion delays, setup and hold at the radio and SPI inputs, and
clock-to-output delays of ``spi_miso``, ``irq`` and the front-end controls for
loads of 1 to 15 pF. The four supply ports appear in them as inputs without timing. The
LEF abstract shows every bond pad as a 70 um pin (signals on Metal5, supplies
on TopMetal2, as the flow placed the ports) and obstructs Metal1 to TopMetal2
from 70 um inside the die edge.

In the spare-cell map every spare is ``free`` or ``used`` (its output drives
a net), and the tie cells of a group are listed as ``tie``. Positions are in
um from the die origin.

Runs on the final netlist
-------------------------

``make netlist-runs`` simulates the final netlist in Verilator with cell
models built from the kit's Liberty and the bench's memory models on the
kit's functional core. It runs every run of the main testbench, and the memory BIST
through the SPI port once as it is and once with read-data bit 17 of
``u_hist2`` held at 0, when exactly the ``u_hist2`` flag must be set. Each
run starts once from all ones and once from random values.
``make netlist-runs-bad`` requires the memory test to fail when that flag is
expected and missing, and when it is set and not expected. Run n02 records
these runs on the final netlists of run r15 and of its ECO, where every run
passed; run n01 recorded them on the r10 netlist.

Release notes
-------------

Release 1.1 (in preparation)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Not released: no release run has been made on its databases. The databases
are run r25's, rebuilt from synthesis with the search window fix below.
The base's whole sign-off (run r25) ends as release 1.0's did, ``SIGNOFF
OPEN``, open on the bond-pad slew rows alone, and every own check passes
and fails on its bad input. The ECO's whole sign-off (r25) ends the same
way, ``SIGNOFF OPEN`` on the bond-pad slew rows alone.

Changes against release 1.0:

- Search window (RTL). A hypothesis set of slot ``t`` ends with the pattern
  in progress when its band's slot ``t + 8`` ends, since slot ``t + 9`` is
  written where slot ``t - 23`` was, and a slot end of a band whose
  ``BAND_EN`` bit is clear removes that band's queued set. Release 1.0 read
  the history by ring place alone, so a set longer than eight slots (above
  about 157 patterns at 8 lanes with one frame a slot) summed later slots in
  its last patterns. The interface manual, section Search, gives the rules
  and the counts of a cut set; the bench case ``long_set`` (run ``sets``)
  covers them. The layout was run again from synthesis (run r25).
- Interface manual. Fifteen statements corrected or added: the hop-pattern
  overlap (at most six shared pairs), a band reset with a stopped radio
  clock, when a hit is dropped or counted as accepted, a slot's end when
  ``SLOT_FRAMES`` changes, the order of the two bands' sets, ``MBIST_STATUS``
  after ``START`` is cleared, the payload byte order, ``PPS_STAMP``,
  ``COEF_FILL``, ``STATUS`` bit 1, the free of a tracker after a header
  error, and a new section on latency bounds.
- Power at the sustained workload. Sign-off's power, IR drop and the
  current-density check now take the bench's window inside a search set
  with eight trackers in use, in place of the whole workload run.
- Scan chain order. Each chain runs out and back through its band from the
  east side, where all 16 scan pads stand, and each band goes to the chain
  whose pads its ends reach with the least wire. Chain heads stand 318 to
  2,083 um from their scan-in pads (sum 9.6 mm; release 1.0: 1,197 to
  3,669 um, sum 22.9 mm) and tails 115 to 2,108 um from their scan-out pads
  (r25's database, ``make scan-ends``). Five lockup latches, one at each
  change of clock inside a chain (release 1.0: three).
- Limits stage. After the closing round the flow extracts the closed layout,
  gives the driver of each net over a slew or capacitance limit one buffer
  beside its pin, repairs the nets within 10% of a limit, routes the changed
  nets, extracts again and stops on any core pin over a limit. In r25 two
  nets that the router had detoured (0.17 and 0.23 pF of wire, 1.10 ns at
  slow) were buffered.
- Views: LEF and SDC as in release 1.0; Liberty at three corners, the scan
  chain map and the spare-cell map are r25's.

Known limitations: those of release 1.0, with the scan chain ends of
limitation 2 as above, and these:

- The limits stage buffered each of its two nets twice, two
  ``sg13g2_buf_4`` in series beside the driver, because it keyed the nets
  it had done by name and the driver's net is renamed by the first buffer.
  The worst paths through the two drivers had 2.0 and 2.8 ns of setup slack
  before the buffers (r25's closed layout).
- The tail of chain 3 stands 2,108 um from its scan-out pad (r23's layout:
  at most 1,162 um).

Release 1.0
~~~~~~~~~~~

Commit 26520de, release run r20. Not signed off: sign-off ends
``SIGNOFF OPEN`` in both configurations, and ``signoff run --release``
fails, on the board-side slew rows alone (limitation 1).

Contents:

- The base design ``guillemot`` and its metal-only ECO ``guillemot_eco``
  (band B's gain step in Gray code, on spare cells ``spare_g044_xnor2_0``
  and ``spare_g044_inv_0``), both built by run r19 from an empty build
  folder; the base database equals that of run r15 byte for byte. Both GDS
  carry seal ring and fill.
- The hand-off views of both under ``views/``, and the checksums of every
  view in ``SHA256SUMS``, the GDS, netlists and parasitics included, which
  stay build outputs (GDS SHA-256 ``c6d9b73c...`` for the base and
  ``357ad0d5...`` for the ECO, as written in run r19).
- Runs on the final netlists (run n02, on the netlists of r15, which r19
  rebuilt byte for byte): every run of the main testbench (12 of 12) and the
  memory BIST, clean and with one read bit of ``u_hist2`` held, pass on the
  base and on the ECO.

Known limitations:

1. Board-side slew. The 16 bond-pad pins of the output nets are held to the
   constraints' 1.0 ns slew into the board's 10 pF: 2.81 ns at slow,
   1.83 ns at typical and 1.30 ns at fast (run r20, both configurations).
   No output pad of the kit reaches 1.0 ns into that load. This is a
   sign-off limitation and not a design miss: sign-off holds each pad's
   outside pin, listed under ``[[timing.macro_pin]]``, to the pad's own
   tables, but refuses the bond-pad pin of the same net (signoff 1.6d:
   "matches no macro or pad pin") and has no entry for a port. The layout
   check's board-side item stands in: each output net holds only its pad's
   outside pin and one bond pad. The board designer times the outputs from
   the pad's Liberty at the board's load.
2. Scan chain ends. Each band's chain is ordered from the band's west end
   wherever its pads stand, so the chain heads stand 1,197 to 3,669 um
   (Manhattan) from the core-side pins of their scan-in pads, where the
   nearest flop stands 165 to 329 um away, and the tails 386 to 736 um from
   their scan-out pads, nearest flop 104 to 311 um (r19's database, ``make
   scan-ends``); the closing round had to buffer ``scan_in4``, ``scan_in5``
   and ``scan_in7`` (run r14). Shift at 25 MHz passes in every corner and
   the scan shift simulation passes on the final netlist (r20).
3. One rtl compare point. Of 34,261 compare points (34,258 in the ECO), one
   multiplier bit of ``u_chan_a`` rests on 20,000 random cycles of the RTL
   against the final netlist, not on a proof (r20).
4. One mutant missed by the main bench alone. Of 30 mutants drawn, the main
   bench catches 27 (90.0%, run r20, both configurations). Mutant 4, bit 8
   of a path register of Viterbi state 13 inverted, is caught only by the
   ``slots`` run of the extra bench; mutants 9 and 15 survive every bench,
   for the reasons that run m04 records.
5. Utilization 54.2% against 53% (r20's layout check: 1.475 mm2 of cells
   over 2.722 mm2 of free core). The core side is a whole number of
   30.24 um steps, and the sizing asks for 2,202.65 um, which rounds up to
   73 steps (2,207.52 um). At 74 steps (2,237.76 um) the free core grows by
   about 0.134 mm2, to about 51.6% utilization, 1.4 points under the target
   against 1.2 over, and the die grows to 3,024 um square (9.14 mm2), over
   the die-area bound of 8,964,036 um2.
