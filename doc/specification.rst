Guillemot-FHD specification
===========================

Guillemot-FHD is a frequency-hopping gateway demodulator in IHP SG13G2. It
receives two bands of 2 Msps complex samples from a dual-band radio front
end, finds packets whose header replicas hop over unknown bins, demodulates
and decodes them, and hands them to a host over SPI. The core runs at
118 MHz (8.474 ns). The chip is one flat level, ``guillemot``, with 64 pads,
thirteen SRAM macros and about 65,000 standard cells.

What is seen at the pins, the register map, the uplink format and the
arithmetic of each stage are given in the manual Guillemot-FHD interface.
This document covers the structure: units, memories,
clocks, resets, test modes and the floorplan.

Data flow
---------

Samples of each band enter on the west edge in their own forwarded-clock
domain. A receiver assembles each 32-bit sample and hands it to the core clock
with a held register and a toggle through a two-flop synchronizer. A sample
is held for 500 ns, about 59 core cycles.

Each band has a channelizer. At the end of every frame (256 samples, 128 us,
15,104 core cycles) it filters the last four frames through the 256-branch
polyphase filter and transforms the result with a 256-point radix-2 FFT in
place. The 256 bins then go to the energy stage at most one every two
cycles. The energy stage accumulates each bin's power over the frames of a
slot and at the slot end writes one 8-bit log energy per bin into the
history. It forwards every bin, with its power and its frame and slot
numbers, to the trackers as the live bin stream.

At each slot end the search tests every hop pattern and start bin of that
band against the last 24 slots of history. A hit arms one of eight trackers.
The tracker demodulates the second header replica from the live bin stream,
checks the header CRC, expands the fragment hop sequence from the seed and
stores the soft bits of each payload fragment. When the last fragment has
ended, the Viterbi decoder decodes the packet and writes it, with its time
stamp, to the packet FIFO, which the host drains over SPI.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
     - Clock
   * - ``u_rx_a``, ``u_rx_b``
     - ``radio_rx``
     - nibble capture, sample assembly, handover to core
     - none
     - ``rf_x_clk``, ``clk``
   * - ``u_chan_a``, ``u_chan_b``
     - ``channelizer``
     - polyphase filter, FFT, bin output
     - ``u_tap_x``, ``u_xform_x``, ``u_coef`` through ``u_coef_arb``
     - ``clk``
   * - ``u_coef_arb``
     - ``coef_arbiter``
     - coefficient port: band A on even cycles, band B on odd cycles, host
       writes in free cycles
     - ``u_coef``
     - ``clk``
   * - ``u_energy``
     - ``energy``
     - bin power, slot accumulation, log energy, history writes, live bin
       stream
     - ``u_acc``
     - ``clk``
   * - ``u_search``
     - ``search``
     - set queue, hop offsets, ``N_LANES`` lanes, bank crossbar, hit stage,
       slot masks
     - ``u_hist0`` to ``u_hist3``
     - ``clk``
   * - ``u_tracker``
     - ``tracker``
     - hit queue and allocator, eight contexts, header demodulator and CRC,
       fragment hop generator, soft bits
     - ``u_soft0``, ``u_soft1``
     - ``clk``
   * - ``u_viterbi``
     - ``viterbi``
     - rate-1/3 K = 7 decoder, 64 add-compare-select units, register exchange
     - none
     - ``clk``
   * - ``u_host``
     - ``host``
     - SPI slave, registers, packet FIFO control, interrupt, time stamps,
       front-end controls, coefficient writes
     - ``u_pkt_fifo``
     - ``spi_sck``, ``clk``
   * - ``u_mbist``, ``u_collar_*``
     - ``mbist``, ``mbist_collar``
     - March C- sequencer and one collar beside each macro
     - all thirteen, on their BIST ports
     - ``clk``
   * - ``u_clock_reset``
     - ``clock_reset``
     - test clock muxes, reset synchronizers, reset bypass in test mode
     - none
     - all

The lane count ``N_LANES`` is a package constant (``guillemot_pkg``), 8 to 16,
readable in ``ID``. It was to be set so that the synthesized instance count
came nearest the planned 32,000. The first synthesis gave 61,304 instances at
8 lanes and 63,554 at 16, so no setting comes within 10% of the plan.
``N_LANES`` is 8, and the planned size is corrected to about 65,000 instances,
the sign-off size check's count of the netlist at 8 lanes (64,996
``logic_cells``).

.. list-table:: Size by unit, first synthesis, all copies
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
   * - receivers
     - 600
     - 700
   * - channelizers
     - 10,000
     - 11,800
   * - energy
     - 2,000
     - 3,000
   * - search (8 lanes)
     - 8,000 (12 lanes)
     - 6,000
   * - trackers
     - 4,000
     - 21,400
   * - Viterbi decoder
     - 6,500
     - 25,700
   * - host
     - 1,500
     - 2,500
   * - MBIST
     - 2,000
     - 1,200

The decoder keeps a 32-bit register-exchange path for each of its 64 states,
and each tracker context keeps its hop sums, header bits and fragment state,
which the estimate did not allow for. Unit figures come from synthesis with
kept hierarchy and add up to slightly more than the flat count.

Unit interfaces
~~~~~~~~~~~~~~~

All unit signals are on ``clk`` and active high unless named otherwise.
Memory ports follow the wrapper convention below.

Memory wrapper port (``sram_512x64``, ``sram_512x32``, ``sram_256x32``):
``men``, ``wen``, ``ren``, ``addr``, ``din`` and ``dout``. A read issued in
cycle ``n`` has its data on ``dout`` in cycle ``n+2``, because the wrapper
registers the macro output. ``dout`` holds until the next read. The BIST side
is ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr`` and
``bist_din``. The wrapper ties ``A_DLY`` high and both bit masks to all ones.

.. list-table:: Unit connections
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``radio_rx``
     - ``channelizer``
     - ``sample_valid`` (one cycle), ``sample_data[31:0]``
   * - ``channelizer``
     - ``coef_arbiter``
     - ``coef_rd``, ``coef_addr[8:0]``; back ``coef_slot`` (this band owns
       the port in this cycle), ``coef_rvalid`` and ``coef_rdata[31:0]`` two
       cycles after a read
   * - ``host``
     - ``coef_arbiter``
     - ``coef_wr_req``, ``coef_wr_addr[8:0]``, ``coef_wr_data[31:0]``; back
       ``coef_wr_ack`` in the cycle of the write
   * - ``channelizer``
     - ``energy``
     - ``bin_valid``, ``bin_index[7:0]``, ``bin_re[15:0]``, ``bin_im[15:0]``;
       back ``bin_ready``. Bins of a frame come in order 0 to 255.
   * - ``energy``
     - ``search``
     - ``hw_req``, ``hw_bank[1:0]``, ``hw_addr[8:0]``, ``hw_data[63:0]``;
       back ``hw_ack``. Then ``slot_done``, ``slot_band``, ``slot_num[15:0]``
       once the band's 32 words are written.
   * - ``energy``
     - ``tracker``, ``host``
     - live bin stream: ``lb_valid``, ``lb_band``, ``lb_index[7:0]``,
       ``lb_re[15:0]``, ``lb_im[15:0]``, ``lb_power[31:0]``,
       ``lb_slot[15:0]``, ``lb_frame[7:0]`` (frame within the slot)
   * - ``energy``
     - ``host``
     - ``log_valid``, ``log_band``, ``log_index[7:0]``, ``log_value[7:0]``,
       ``log_slot[15:0]``
   * - ``search``
     - ``tracker``
     - ``hit_valid``, ``hit_band``, ``hit_pattern[10:0]``,
       ``hit_start[7:0]``, ``hit_slot[15:0]``, ``hit_sum[12:0]``, at most one
       a cycle, no back-pressure
   * - ``search``
     - ``host``
     - ``search_busy``, ``count_cycle``, ``count_set`` (adds 256 per pattern)
   * - ``tracker``
     - ``viterbi``
     - ``dec_valid``, ``dec_tracker[2:0]``, ``dec_band``,
       ``dec_pattern[10:0]``, ``dec_start[7:0]``, ``dec_len[3:0]``,
       ``dec_erased``, ``dec_stamp[31:0]``; back ``dec_ready``. Soft reads
       ``sr_req``, ``sr_word[4:0]``; back ``sr_valid``, ``sr_data[59:0]``.
       ``dec_done`` frees the tracker.
   * - ``viterbi``
     - ``host``
     - ``pkt_valid``, ``pkt_band``, ``pkt_pattern[10:0]``,
       ``pkt_start[7:0]``, ``pkt_len[3:0]``, ``pkt_erased``,
       ``pkt_tracker[2:0]``, ``pkt_stamp[31:0]``, ``pkt_data[95:0]``; back
       ``pkt_ready``
   * - ``mbist``
     - ``mbist_collar``
     - ``bist_en``, ``op_valid``, ``op_write``, ``op_addr[8:0]``,
       ``op_data`` (background bit), ``op_check``; back ``fail``

Soft bits of tracker ``n`` lie in ``u_soft0`` (trackers 0 to 3) or
``u_soft1`` (4 to 7), in words ``128 (n mod 4)`` onwards. Word ``w`` holds
trellis steps ``5w`` to ``5w+4``, step ``5w+j`` in bits ``12j+11`` to
``12j``, with symbol ``3i+g`` in bits ``12j+4g+3`` to ``12j+4g`` as a 4-bit
signed value.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Accesses per frame and band
   * - ``u_tap_a``, ``u_tap_b``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - last four frames, word ``{frame mod 4, b[7:1]}`` holds
       ``{x[b+1], x[b]}``
     - 128 writes, 512 reads
   * - ``u_xform_a``, ``u_xform_b``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - FFT in place, two halves used alternately by frame
     - about 4,600
   * - ``u_coef``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - word ``a`` holds ``{h[2a+1], h[2a]}``
     - 512 reads a band
   * - ``u_acc``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - accumulator, word ``{band, bin}``
     - 256 reads and 256 writes
   * - ``u_hist0`` to ``u_hist3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - log energies, bank ``(bin / 8) mod 4``, word ``{slot mod 32, band,
       bin[7:5]}``, byte ``bin mod 8``
     - a read every search cycle, 16 writes a slot
   * - ``u_soft0``, ``u_soft1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - soft bits, 128 words per tracker
     - low
   * - ``u_pkt_fifo``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - packet FIFO
     - low

Each macro is read through a register beside its pins with no logic in
between, because its clock-to-output is 6.48 ns of the 8.474 ns period at the
slow corner. At the fast corner the address and data inputs need 0.34 to
0.41 ns of hold, so every live input gets delay cells near the pins.

A search row of up to 16 consecutive bins of one band spans at most three
history words, which lie in three different banks because 32 words per band
is a multiple of four. Lanes therefore never conflict with each other, and
only the slot-end writes (16 a bank per slot and band) take cycles from the
search.

Throughput
~~~~~~~~~~

A set of the field profile is 2 bands x 256 start bins x 2,048 patterns
(2^20 hypotheses), which must finish within the slot's 3,776,000 cycles, that
is 278 hypotheses per 1,000 cycles of search time. With ``N_LANES`` lanes a
band and pattern takes ``ceil(256 / N_LANES) * 24`` cycles, which gives 485
hypotheses per 1,000 cycles at 12 lanes (22 groups, the last partly idle) and
333 at 8 lanes.

With the test profile (one frame a slot) a set of ``P`` patterns takes
``528 P`` cycles at 12 lanes. The sets of both bands must keep pace with the
slots, so ``1,056 P`` plus 64 write cycles must stay below the 15,104 cycles
of a frame, and ``P`` is at most 14. A hit then also comes before its second
replica, which starts two slots after the first ends: the FFT latency (about
6,000 cycles) and two sets take at most 20,800 of the 30,208 cycles of the
gap.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - ``clk``
     - 8.474 ns
     - func, bist
   * - ``scan_clk``
     - ``clk``
     - 40 ns
     - shift
   * - ``rf_a_clk``, ``rf_b_clk``
     - same pins
     - 62.5 ns
     - func, bist
   * - ``spi_sck``
     - ``spi_sck``
     - 50 ns
     - func, bist

The radio and SPI clocks are asynchronous to ``clk``. Samples cross with a
held 32-bit register and a toggle through a two-flop synchronizer. SPI
commands cross the same way in both directions: the command and write data
are held in the SCK domain and qualified by a synchronized toggle, and read
data is held in the core domain for at least 300 ns before the SCK domain
loads it at edge 15. The SCK domain has no synchronizer, because SCK runs only
during a frame.

``pps`` is synchronized by two flops. ``irq`` and the ``fe_*`` outputs come
from core registers and are asynchronous to any outside clock.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Holds
   * - chip
     - ``rst_n``, synchronized to each clock
     - everything
   * - datapath
     - ``RUN`` clear or ``START`` set
     - receivers, channelizers, energy, search, trackers, decoder
   * - band A, band B
     - ``BAND_RST_x`` set, or the datapath reset
     - the band's receiver and channelizer, its slot numbers and masks, its
       trackers and queued hits
   * - SPI
     - ``spi_cs_n`` high, or a chip reset until ``spi_cs_n`` is seen high
     - SPI shift register and bit counter

Every reset asserts asynchronously and releases synchronously in its own
domain. The receivers' resets pass a synchronizer on their forwarded clock.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - func
     - 0
     - 0
     - all functional clocks and port budgets
   * - shift
     - 1
     - 1
     - every flop on ``scan_clk``, eight chains, through the test clock muxes
   * - bist
     - 0
     - 0
     - functional clocks with the MBIST sequencer at 118 MHz

In test mode the radio and SPI domains are clocked from the ``clk`` pad through
the clock muxes, and every reset synchronizer is bypassed. The eight chains
are balanced to within one flop, ordered by location and domain, with a
lockup latch where a chain changes clock tree. No chain ends on the first
stage of a synchronizer.

Pads
----

.. list-table::
   :header-rows: 1

   * - Side
     - Pads (16 a side)
   * - west
     - ``rf_a_clk``, ``rf_a_frame``, ``rf_a_data[3:0]``, ``rf_b_clk``,
       ``rf_b_frame``, ``rf_b_data[3:0]``, VDD, VSS, IOVDD, IOVSS
   * - north
     - ``clk``, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``irq``, ``pps``, three VDD, three VSS, IOVDD, IOVSS
   * - south
     - ``fe_en_a``, ``fe_en_b``, ``fe_gain_a[1:0]``, ``fe_gain_b[1:0]``,
       ``test_mode``, ``scan_en``, ``scan_in[3:0]``, VDD, VSS, IOVDD, IOVSS
   * - east
     - ``scan_in[7:4]``, ``scan_out[7:0]``, VDD, VSS, IOVDD, IOVSS

Each forwarded clock pad sits between its band's data pads. The front-end
controls take the west end of the south side. The north side carries three of
the six core supply pairs, because the clock root and the search array lie
behind it.

Floorplan
---------

The core is square. Its side follows from 53% utilization of the area that
macros, halos and the corner keep-out leave::

   side = sqrt(macro + halo + corner + cell / 0.53)

Utilization counts the standard cells of the routed design (logic, scan,
clock tree, repair buffers and spares, but not fill, decap or tap cells).
The routed cell area is taken as the synthesized area times 1.45, the growth
that the first routed run measured (1.408 mm2 from 0.975 mm2, a factor of
1.444).

.. list-table:: Core size at 8 lanes
   :header-rows: 1

   * - Term
     - Area (mm2)
   * - synthesized cells, 0.975, times 1.45
     - 1.414
   * - divided by 0.53
     - 2.668
   * - macros
     - 1.569
   * - halos inside the core
     - 0.490
   * - corner keep-out
     - 0.090
   * - total, side 2,195 um
     - 4.817

The side is rounded up to the row and track grid, 2,207.52 um (73 steps of
30.24 um), which leaves a free core area of 2.722 mm2. The pad ring adds
393.12 um on each side, so the die is 2,994 um square.

Macros stand in six rows in R0 (pins down) or MX (pins up), facing three logic
channels.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - Macros, west to east
     - Faces
   * - L0
     - MX
     - ``u_xform_a``, ``u_tap_a`` (east of the keep-out)
     - Ch1
   * - L1
     - R0
     - ``u_tap_b``, ``u_xform_b``, ``u_coef``
     - Ch1
   * - L2
     - MX
     - ``u_acc``, ``u_soft0``
     - Ch2
   * - L3
     - R0
     - ``u_pkt_fifo``, ``u_soft1``
     - Ch2
   * - L4
     - MX
     - ``u_hist2``, ``u_hist3``
     - Ch3
   * - L5
     - R0
     - ``u_hist0``, ``u_hist1``
     - Ch3

Ch1 holds the receivers at its west end and both channelizers. Ch2 holds the
energy stage, the trackers, the decoder, the registers, the FIFO control and
the MBIST sequencer. Ch3 holds the search array between the four history
banks, and the SPI slave near the north centre. Every row leaves a passage
near the vertical centre line for the clock trunk and the buses between
channels. Macros keep a corridor of about 50 um from the west core edge for
the radio nets. The 300 um square at the lower-left core corner holds the
product line's process monitor and fuse bank. It has no rows, cells, macros or
signal routing, and only the TopMetal1 and TopMetal2 grid crosses it.

Signals route on Metal1 to Metal5. The grid is a core ring and straps on
TopMetal1 (vertical) and TopMetal2 (horizontal), fed only from the twelve core
supply pads, with Metal1 follow-pin rails and Metal5 straps over every macro
tied to TopMetal1.

Clock trees
-----------

Each clock has one tree from its pad, or from its test clock mux for
``rf_a_clk``, ``rf_b_clk`` and ``spi_sck``. The ``clk`` pad stands at the north
end of the spine, so the trunk enters the core there. Leaf buffers drive at
most eight sinks, because the library's fanout limit of 8 binds clock nets
too. The memories' clock pins are taken off the net before the tree is
built and hung on it afterwards, each memory on a buffer of its own beside
its clock pin. That buffer is first driven from the net that feeds the
nearest leaf buffer, at the registers' depth of the tree (the tree builder
would have given the memories a shorter tree of their own), and then moves
up its branch, one level at a time, to the deepest net from which the
memory's clock is estimated to arrive 0.5 ns before the mean clock of the
registers that capture its read data. A memory's read takes 6.5 to 6.8 ns
from its clock at the slow corner, so its read path gets the time that its
address and data inputs, with several nanoseconds to spare, give up. The
tree stage's report lists each memory's clock arrival before and after.

After the tree the constraints are read again with propagated clocks, setup
and hold are repaired at the slow and fast corners with the flow
constraints, and hold is repaired once more in mode shift at the fast
corner. In that mode every domain runs from the ``clk`` pad, so paths between
domains get hold checks that the functional view leaves out. The macro data
inputs need the most hold delay (design review R12).

Spare cells
-----------

Groups of spare cells are placed after global placement for the metal-only
ECO. A group holds two NAND2, a NAND3, two NOR2, two inverters, an XNOR2, a
MUX2, an A21OI, an O21AI, a BUF2 and two ``sg13g2_dfrbpq_1`` flops, enough for
an address compare, a select between an old and a new field value and a new
or retimed register bit. Every input is tied (flop resets high, all else low),
so a spare flop has no clock and stays off the tree. Groups stand on a grid
of about 143 um over the rows, with extra groups where a row would otherwise
be more than 200 um from one, and make about 2% of the instances. The map of
spare cells (``spare_cells.tsv``) is written with the final database.

Routing and finishing
---------------------

Signals and clocks route on Metal2 to Metal5, with Metal1 used inside the
cells only. Global routing runs with the capacity of Metal2 reduced by 65%,
Metal3 by 50% and Metal4 and Metal5 by 15%, and must end without overflow
before detailed routing starts. The memories' LEF views carry no antenna
figures, so every memory input gets an antenna diode beside its pin, and
every gate that a memory output drives gets one beside it. Antenna repair
after global routing and, with diodes, after detailed routing covers the
rest. Decap cells fill the free rows before detailed routing, which keeps
Metal1 clear of them, and plain fill takes the gaps narrower than a decap
cell. A closing round on the routed database repairs slew, load, setup and
hold on the extracted wires of each corner, keeps every unchanged cell in
place, removes the wires of the nets whose pins, cells or places changed
(and of any net that then loses its pin access), and routes them again
incrementally; the other wires stay. The round judges the nets that it
changes by their old extraction, so a limits stage follows: it extracts the
closed layout, repairs the nets within 10% of a slew or capacitance limit
in the same way, extracts again and stops the flow on any core pin still
over a limit.

Every estimate and extraction of the flow takes the via resistance of the
technology LEF (20 ohm a cut on Via1 to Via4) and the capacitance of the
interconnect corners: 1.12 times nominal at the slow corner and 0.88 times
at the fast one. The clock tree stage repairs hold with 0.5 ns of hold
uncertainty at the memories' clock pins, whose routed clock arrives later
than the placement estimate shows. The GDS adds the seal ring and metal and active fill to
the density rules in the top cell.
