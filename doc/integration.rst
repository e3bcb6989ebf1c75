Integration notes
=================

Guillemot-FHD is delivered as a complete pad-ringed die, ``guillemot``, in
IHP SG13G2. This note covers what a board or package designer and the host
software need beyond the interface manual.

Supplies
--------

The core runs from VDD at 1.2 V nominal (1.08 V to 1.32 V) and the pad ring
from IOVDD at 3.3 V. Six VDD and six VSS pads feed the core grid, three pairs
of them on the north side behind the clock root and the search array. Every
supply pad must be bonded. The static drop budget (2% at 1.25 times the
sustained-workload power) belongs to the die alone, because the die is one
flat level.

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

Hand-off views
--------------

``make gds`` builds every stage to the finished layout. The views lie in
``build/guillemot/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS with seal ring and fill
     - ``6_final.gds``
   * - routed database and DEF
     - ``6_final.odb``, ``6_final.def``
   * - LEF abstract
     - ``guillemot.lef``
   * - gate-level netlist, with and without supply pins
     - ``6_final.v``, ``6_final_pg.v``
   * - parasitics, nominal and at the slow and fast corners (capacitance
       1.12 and 0.88 times nominal)
     - ``6_final.spef``, ``6_final_slow.spef``, ``6_final_fast.spef``
   * - constraints as the flow last read them
     - ``6_final.sdc``, and ``constraints/`` by mode
   * - scan chain map
     - ``scan_chains.tsv``
   * - spare-cell map
     - ``spare_cells.tsv``

The slow and fast files differ from the nominal one only in their
capacitance unit. Liberty views of the die are not built, because the die
is the whole chip with its pad ring. The sign-off run extracts each corner
itself and leaves its SPEF files in ``build/signoff/guillemot/parasitics/``.
