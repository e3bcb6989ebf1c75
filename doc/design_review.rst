Design review
=============

The plan was reviewed against the requirements before design work began, and
again later from the requirements and the plan alone. Each finding below was
shown with a concrete failing case. The fix is in the specification, the RTL
or the locked limits, and the last column names the bench run, check or flow
run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``rst_n`` rises while SCK is idle. A synchronizer on the SCK domain
       releases only on SCK edges, so the first two edges of the next frame
       are lost and the command lands on the wrong address.
     - serious
     - No synchronizer on the SCK domain. Its shift register and bit counter
       are held in reset while ``spi_cs_n`` is high, and a chip reset holds
       them until the core has seen ``spi_cs_n`` high.
     - bench ``reset`` (release with the bus idle and in mid-frame, then a
       write and read-back in the first frame); recovery and removal of
       ``spi_cs_n`` against ``spi_sck`` in sign-off timing
   * - R2
     - MBIST started while the search reads the history every cycle breaks
       the macro rule on accesses around a change of ``A_BIST_EN``, and after
       the march the FIFO pointers, coefficients and soft bits no longer
       match the memories.
     - serious
     - ``START`` clears ``RUN`` and holds the datapath in reset with every
       functional enable low, the sequencer keeps both enables low around each
       ``A_BIST_EN`` edge, the FIFO is emptied, and the host reloads the
       coefficients before setting ``RUN``.
     - bench ``workload`` (MBIST started during a search set, then a
       coefficient reload and eight packets); assertion on the enable rule in
       every SRAM wrapper
   * - R3
     - The locked ``cells`` of 64,000 lets synthesis hold three times the
       estimate.
     - serious
     - Not changed. The figure is a ceiling. The size is held by choosing
       ``N_LANES`` so that ``logic_cells`` comes nearest 32,000.
     - first-synthesis record in runs/
   * - R4
     - A tone midway between two bins gives two start bins nearly equal sums,
       arming two trackers and writing the packet twice.
     - serious
     - Hits are local maxima over adjacent start bins, across lane-group edges
       too, and the allocator drops a hit that matches a queued hit or a busy
       tracker within one start bin.
     - bench ``workload`` (packets centred on a bin, midway inside a lane
       group and midway across a group edge, one record each)
   * - R5
     - The history is all ones after power-up (and stale after a reset), so
       every hypothesis hits.
     - serious
     - A per-band mask of slots written since the band's reset; unwritten
       slots read as zero. The first frame of a slot writes the accumulator.
       Taps of frames before the band's reset count as zero.
     - gate simulation from all ones and random starts; bench ``workload``
       (band reset, then a packet with no false hit)
   * - R6
     - With MISO launched on the falling edge, or with no gap after the
       address, a register read has no time to fetch its data.
     - serious
     - MISO launches on the rising edge and a read frame carries a
       turnaround byte (400 ns) between address and data.
     - bench ``spi``; ``spi_miso`` timing in func and bist at both corners
   * - R7
     - Averaged over whole slots the search gives 277.7 hypotheses per
       1,000 cycles, under the goal of 278.
     - serious
     - The figure is counted over the search time of each set (first read to
       last sum) and the power window lies inside that time.
     - bench ``workload`` prints the figure and the window
   * - R8
     - A setup uncertainty of 0.254 ns is under 3% of 8.474 ns.
     - minor
     - The limit is 0.255 ns. Crossing entries are the project's own, each
       with its reason.
     - sign-off ``sdc``; ``crossings``
   * - R9
     - A bin at -6 dBFS adds 2^29 a frame and wraps the accumulator within
       250 frames.
     - minor
     - The power is shifted right by 8 before it is added, so 255 frames of a
       full-scale bin fit in 32 bits.
     - bench ``fullscale``
   * - R10
     - With the coefficient port granted to one band for a whole pass, the
       other band's oldest taps are overwritten before they are read.
     - minor
     - The filter reads the oldest word first in ascending branch order,
       starts within 59 cycles of the frame end, and the coefficient port
       alternates between the bands every cycle.
     - bench ``frames`` (both frames ending together, full prototype)
   * - R11
     - The unit estimates add up to 34,800 at 12 lanes.
     - minor
     - The table gives totals for all copies as a starting point. The lane
       count follows the first synthesis.
     - as R3
   * - R12
     - SRAM input hold and tree growth are missing from the area.
     - minor
     - Bit masks tied high, utilization defined on the routed standard cells,
       core sized from the grown area.
     - hold at the fast corner in every mode; utilization check on the
       routed database
   * - R13
     - With ``u_tap_a`` first in row L0 its passage lands 206 um off centre,
       and row L1 needs a core of at least 1,848 um.
     - minor
     - Row L0 is ordered ``u_xform_a``, ``u_tap_a``. L0 and L5 stand on the
       core edges, back-to-back rows are 30 um apart, and the rows need at
       least 1,850 um.
     - floorplan check in CI; placed picture in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With one hop per replica, only the bin offset between two replicas
       tells patterns apart, so about eight of the 2,048 patterns read the
       same energies, all cross the threshold, and one packet arms several
       trackers.
     - serious
     - A replica hops 24 times, one hop per slot, and the search window is
       one replica, so patterns differ in the slots that are searched. The
       tracker demodulates the second replica.
     - bench ``workload`` (eight packets, eight trackers, no duplicate
       records)
   * - S2
     - A packet that starts in mid-slot gives equal sums in the windows of
       two successive slots, and the two hits arm two trackers.
     - serious
     - The allocator also drops a hit whose slot lies within 53 slots of a
       queued hit or busy tracker with the same band and pattern and a start
       bin within one.
     - bench ``workload`` (records and ``EVENTS`` against the model);
       bench ``slots`` (three frames a slot, a packet starting one frame
       into its slot hits in two successive slots and arms one tracker)
   * - S3
     - A band reset stops the band's bin stream, so its trackers never
       finish and band B gets no tracker.
     - serious
     - A band reset, or clearing the band's enable, frees its trackers and
       queued hits. The first frame after release starts a slot and writes
       the accumulator.
     - bench ``workload`` (band reset with a tracker busy, tracker mask
       before and after)
   * - S4
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) is timed in no mode, so
       hold between the clock trees of the radio, SPI and core domains is
       unchecked.
     - serious
     - The ``shift`` constraints leave ``scan_en`` free, so shift and capture
       paths are both timed on ``scan_clk``.
     - sign-off ``slack`` in mode ``shift`` at the fast corner
   * - S5
     - After MBIST the units stay in reset until the coefficients are
       reloaded, but the reload path is held by that same reset.
     - serious
     - The registers and the coefficient write path are never held by the
       datapath reset. ``START`` clears ``RUN``, coefficient writes are
       accepted once ``START`` is clear, and ``RUN`` releases the datapath
       after the load.
     - bench ``workload``
