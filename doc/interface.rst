Guillemot-FHD interface
=======================

This manual describes what is seen at the pins of Guillemot-FHD: the radio
port, the SPI port and its registers, the packet FIFO, the front-end controls
and the test pins. It also fixes the uplink format that the chip receives and
the arithmetic of every stage whose result reaches a pin, so that a testbench
and a reference model can be written from it alone. All numbers are decimal
unless written with a ``0x`` prefix. A core cycle is one period of ``clk``
(8.474 ns).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - own
     - Core clock, 118 MHz. Scan shift clock (25 MHz) in test mode.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserts asynchronously in every domain and
       releases synchronously in each.
   * - ``rf_a_clk``, ``rf_b_clk``
     - in
     - own
     - Forwarded bit clock of band A or B, 16 MHz.
   * - ``rf_a_frame``, ``rf_b_frame``
     - in
     - ``rf_x_clk``
     - Sample strobe, high during the first of the eight bit clocks of a
       sample.
   * - ``rf_a_data[3:0]``, ``rf_b_data[3:0]``
     - in
     - ``rf_x_clk``
     - Sample nibbles, most significant nibble first.
   * - ``spi_sck``
     - in
     - own
     - SPI clock, at most 20 MHz, low while idle.
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in.
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out. Low outside the data field of a read.
   * - ``irq``
     - out
     - async
     - Interrupt, active high, level. Registered in the core.
   * - ``pps``
     - in
     - async
     - Pulse per second from the gateway's time reference. Rising edge is
       time-stamped.
   * - ``fe_en_a``, ``fe_en_b``
     - out
     - async
     - Front-end enable of band A or B, from ``FE_CTRL``.
   * - ``fe_gain_a[1:0]``, ``fe_gain_b[1:0]``
     - out
     - async
     - Front-end gain step of band A or B, from ``FE_CTRL``.
   * - ``test_mode``
     - in
     - static
     - Selects ``clk`` for every clock domain and bypasses the reset
       synchronizers. Held low in functional use.
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable. Held low in functional use.
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - Scan chain outputs. Low in functional mode.

The board load on every output is 10 pF.

Radio port
----------

Each band delivers complex baseband samples at 2 Msps on its own forwarded
clock. A sample is 32 bits, with the in-phase part ``I`` in bits 31 to 16 and
the quadrature part ``Q`` in bits 15 to 0, both signed two's complement. It
takes eight rising edges of ``rf_x_clk``. On the edge numbered ``t`` (0 to 7)
``rf_x_data`` carries sample bits ``31-4t`` down to ``28-4t``, and
``rf_x_frame`` is high on edge 0 only. Data and strobe are valid from 45% of
the clock period after a rising edge until the next rising edge, at which the
chip samples them.

A strobe that comes before eight nibbles have been taken restarts the sample,
and the partial sample is discarded. The receiver counts accepted samples from
the release of its band's reset. Samples ``256m`` to ``256m+255`` form frame
``m`` of that band.

Reset of a band
~~~~~~~~~~~~~~~

While a band's reset bit (``CTRL.BAND_RST_A`` or ``CTRL.BAND_RST_B``) is set,
or while ``CTRL.RUN`` is clear, the band's receiver accepts no sample. After
the bit clears, every sample whose strobe comes at least 500 ns after the
rising edge of ``spi_cs_n`` that ended the write is accepted. A sample within
those 500 ns may be accepted too. If ``rf_x_clk`` is stopped at that write, a
sample whose strobe comes on one of its first two rising edges is not
accepted. The first accepted sample is sample 0 of frame 0.

SPI port
--------

The SPI port is a slave in mode 0: ``spi_sck`` is low while idle, and both
sides sample on the rising edge. The host changes ``spi_mosi`` and
``spi_cs_n`` within 40% of the period after a rising edge. The chip launches
``spi_miso`` on the rising edge, and the host samples it on the next rising
edge, so the output has the full period less its 50% budget.

The rising edges of ``spi_sck`` within a frame are numbered from 0, starting
at the first edge after ``spi_cs_n`` falls. ``spi_cs_n`` must stay high for at
least 100 ns between frames.

.. list-table:: Frame layout
   :header-rows: 1

   * - Edges
     - Write frame
     - Read frame
   * - 0
     - ``spi_mosi`` = 0 (write)
     - ``spi_mosi`` = 1 (read)
   * - 1 to 7
     - register address, bit 6 first
     - register address, bit 6 first
   * - 8 to 15
     - data bits 31 to 24
     - turnaround byte, ``spi_mosi`` ignored
   * - 16 to 39
     - data bits 23 to 0
     - ``spi_mosi`` ignored
   * - read data
     - none
     - data bit ``31-j`` launched on edge ``15+j`` and sampled by the host on
       edge ``16+j``, for ``j`` = 0 to 31

A write takes effect when edge 39 is sampled. A frame that ends earlier
writes nothing. Edges after 39 in a write frame and after 47 in a read frame
are ignored. A read is issued to the register when edge 7 is sampled, so a
read with a side effect (``FIFO_DATA``) takes effect even if the frame is cut
short afterwards. The read value is the register's content at that time. A
write becomes visible to a read whose edge 7 comes at least 100 ns after edge
39 of the write.

Reset of the SPI port
~~~~~~~~~~~~~~~~~~~~~

The port's shift register and bit counter are held in reset while
``spi_cs_n`` is high. A chip reset holds them until the core has seen
``spi_cs_n`` high after ``rst_n`` rose. A frame in progress when ``rst_n``
rises is therefore ignored as a whole, and so is a frame whose ``spi_cs_n``
falls less than 60 ns after ``rst_n`` rises. Every frame whose ``spi_cs_n``
falls 100 ns or more after ``rst_n`` rises is served normally. Between 60 and
100 ns the frame is either served or ignored as a whole, because the release
is sampled by the core clock. A read frame that is ignored returns all zeros
on ``spi_miso``.

Registers
---------

Registers are 32 bits wide at word addresses 0x00 to 0x7F. Unlisted addresses
and unlisted bits read as zero and ignore writes. RW fields read back what was
written. W1C bits clear where a one is written. The reset values apply after a
chip reset.

.. list-table:: Register map
   :header-rows: 1

   * - Addr
     - Name
     - Type
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x6F4D01xx
     - [31:16] device 0x6F4D, [15:8] revision 0x01, [7:0] ``N_LANES``
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``RUN``, [1] ``BAND_EN_A``, [2] ``BAND_EN_B``, [3] ``BAND_RST_A``,
       [4] ``BAND_RST_B``
   * - 0x02
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] FIFO empty, [1] search busy (set while a hypothesis set is
       searched or its hits are still being sent to the trackers), [2]
       coefficient fill busy, [3] MBIST done, [4] MBIST fail, [15:8] trackers
       in use as a bit mask
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - [0] packet written, [1] hit dropped, [2] packet dropped, [3] MBIST
       done, [4] header CRC error
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - [4:0] enable for each ``IRQ_STATUS`` bit
   * - 0x05
     - ``SLOT_FRAMES``
     - RW
     - 0x000000FA
     - [7:0] frames per slot, 1 to 255 (0 acts as 1)
   * - 0x06
     - ``PATTERNS``
     - RW
     - 0x00000800
     - [11:0] hop patterns searched, 1 to 2,048 (0 acts as 1, over 2,048 as
       2,048)
   * - 0x07
     - ``THRESHOLD``
     - RW
     - 0x00001000
     - [12:0] hit threshold on the sum of 24 log energies
   * - 0x08
     - ``SOFT_SHIFT``
     - RW
     - 0x00000010
     - [4:0] right shift of the differential product before soft-bit
       limiting
   * - 0x09
     - ``ERASE_THR``
     - RW
     - 0x00000000
     - [15:0] erasure threshold on a fragment's reference energy
   * - 0x0A
     - ``COEF_ADDR``
     - RW
     - 0x00000000
     - [8:0] coefficient word address for the next ``COEF_DATA`` write
   * - 0x0B
     - ``COEF_DATA``
     - WO
     - n/a
     - [31:16] coefficient ``2a+1``, [15:0] coefficient ``2a``, for
       ``a = COEF_ADDR``, which then increments (modulo 512)
   * - 0x0C
     - ``COEF_FILL``
     - WO
     - n/a
     - writes {[15:0], [15:0]} to all 512 coefficient words, ``COEF_ADDR``
       is unchanged
   * - 0x0D
     - ``FIFO_DATA``
     - RO
     - n/a
     - next packet FIFO word; a read removes it
   * - 0x0E
     - ``FIFO_LEVEL``
     - RO
     - 0x00000000
     - [8:0] words in the packet FIFO (0 to 256)
   * - 0x0F
     - ``PPS_STAMP``
     - RO
     - 0x00000000
     - ``CYCLE_COUNT`` when the stamp is loaded, two to three cycles after
       the last rising edge of ``pps``
   * - 0x10
     - ``CYCLE_COUNT``
     - RO
     - 0x00000000
     - core cycles since the chip reset, modulo 2^32
   * - 0x11
     - ``FE_CTRL``
     - RW
     - 0x00000000
     - [0] ``fe_en_a``, [1] ``fe_en_b``, [3:2] ``fe_gain_a``, [5:4]
       ``fe_gain_b``
   * - 0x12
     - ``MBIST_CTRL``
     - RW
     - 0x00000000
     - [0] ``START``
   * - 0x13
     - ``MBIST_STATUS``
     - RO
     - 0x00000000
     - [0] done, [1] fail, [28:16] fail flag of each macro in the order of the
       memory table
   * - 0x14
     - ``SEARCH_HYPS``
     - RO, write clears
     - 0x00000000
     - hypotheses evaluated
   * - 0x15
     - ``SEARCH_CYCLES``
     - RO, write clears
     - 0x00000000
     - core cycles within hypothesis sets
   * - 0x16
     - ``EVENTS``
     - RO, write clears
     - 0x00000000
     - [7:0] hits accepted (a queued hit counts as accepted when it takes a
       tracker), [15:8] hits dropped, [23:16] header CRC errors, [31:24]
       packets dropped, each saturating at 255
   * - 0x17
     - ``BIN_SELECT``
     - RW
     - 0x00000000
     - [8] band (1 = B), [7:0] bin
   * - 0x18
     - ``BIN_VALUE``
     - RO
     - 0x00000000
     - [31:16] ``Re X``, [15:0] ``Im X`` of the selected bin, captured as it
       passed in the latest frame of the selected band
   * - 0x19
     - ``LOG_VALUE``
     - RO
     - 0x00000000
     - [7:0] log energy of the selected bin, captured as it was written at
       the latest slot end of the selected band, [31:16] that slot's number
   * - 0x1A
     - ``SCRATCH``
     - RW
     - 0x00000000
     - no function

``STATUS`` bit 0 is the only one set after reset. The write-only registers
read as zero. ``BIN_VALUE`` and ``LOG_VALUE`` are capture registers: after
``BIN_SELECT`` is written they keep their old content until the selected bin
next passes, at the next frame end or slot end of the selected band. ``irq`` is high while any
bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

Run control, coefficients and memory BIST
-----------------------------------------

The datapath (receivers, channelizers, energy stage, search, trackers and
decoder) runs while ``CTRL.RUN`` is set and ``MBIST_CTRL.START`` is clear.
Otherwise it is held in reset, with every functional memory enable low. The
registers, the SPI port, the packet FIFO and the coefficient write path are
never held by ``RUN``. After a chip reset ``RUN`` is clear, so the host loads
the coefficients first and then sets ``RUN``.

A ``COEF_DATA`` or ``COEF_FILL`` write is accepted at any time except while
``START`` is set, when it is ignored. A write goes to the coefficient memory
in a cycle in which neither channelizer reads it, so it can wait up to 2
cycles. A fill takes 512 cycles, or up to about 1,024 while both
channelizers filter, during which ``STATUS`` bit 2 is set and further
coefficient writes are ignored. A channelizer that filters a frame
while coefficients change uses, for each coefficient word, either the old or
the new value. The order is free, and the frame is not discarded.

Setting ``START`` clears ``RUN``, resets the packet FIFO to empty, holds the
datapath in reset and starts a March C- test of all thirteen macros. When the
test ends, ``MBIST_STATUS`` shows the result and ``IRQ_STATUS`` bit 3 is set.
The test destroys the contents of every macro, the coefficients included. The
host then clears ``START``, reloads the coefficients and sets ``RUN``. Writing
``START`` to 1 while it is already set does not restart the test. Clearing it
during a test stops the test, leaves ``MBIST_STATUS`` at zero and keeps the
datapath in reset until ``RUN`` is set. Clearing ``START`` clears
``MBIST_STATUS`` and ``STATUS`` bits 3 and 4, so the host reads the result
first.

The memory table order for ``MBIST_STATUS`` bits 16 to 28 is ``u_tap_a``,
``u_tap_b``, ``u_xform_a``, ``u_xform_b``, ``u_coef``, ``u_acc``,
``u_hist0`` to ``u_hist3``, ``u_soft0``, ``u_soft1``, ``u_pkt_fifo``.

Packet FIFO
-----------

Each decoded packet is written to the FIFO as one record of ``2 + ceil(LEN/4)``
words, where ``LEN`` is the payload length in bytes.

.. list-table:: Packet record
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [31:28]
     - 0xA, record marker
   * -
     - [27]
     - band (1 = B)
   * -
     - [26:16]
     - hop pattern
   * -
     - [15:8]
     - start bin
   * -
     - [7:4]
     - ``LEN``
   * -
     - [3]
     - 1 if any fragment was erased
   * -
     - [2:0]
     - tracker that received the packet
   * - 1
     - [31:0]
     - time stamp: ``CYCLE_COUNT`` when the first bin of the second header
       replica reached the tracker
   * - 2 onwards
     - [31:0]
     - payload bytes, byte ``4w + i`` in bits ``8i + 7`` to ``8i`` of word
       ``2 + w``, unused bytes zero

A record is written whole or not at all. When the FIFO lacks room for a whole
record, the record is dropped, ``EVENTS`` bits 31 to 24 count it and
``IRQ_STATUS`` bit 2 is set. Reading ``FIFO_DATA`` while the FIFO is empty
returns zero and changes nothing. A read and a record write in the same cycle
both take effect. ``IRQ_STATUS`` bit 0 is set when a record has been written.

Time stamps
-----------

``CYCLE_COUNT`` counts core cycles from the release of the chip reset.
``pps`` passes a two-stage synchronizer. ``PPS_STAMP`` holds ``CYCLE_COUNT``
when the stamp is loaded, two to three cycles after the rising edge of
``pps``. A pulse must be high and low for at least three core cycles each.

Uplink format
-------------

A packet is sent on one band as a continuous-phase signal on the band's bin
raster. Bin ``k`` (0 to 255) is centred at ``k`` times 2 MHz / 256 =
7.8125 kHz. A transmitter's symbol and hop boundaries coincide with the
receiver's frame boundaries. Time is counted in slots of ``SLOT_FRAMES``
frames of that band. A packet contains two header replicas and a payload.

.. list-table:: Packet timing, for a packet whose first replica starts in
   slot ``t0``
   :header-rows: 1

   * - Part
     - Slots or frames
     - Content
   * - replica 1
     - slots ``t0`` to ``t0+23``
     - hop ``r`` in slot ``t0+r``
   * - gap
     - slots ``t0+24`` and ``t0+25``
     - nothing
   * - replica 2
     - slots ``t0+26`` to ``t0+49``
     - hop ``r`` in slot ``t0+26+r``, on the same bins as replica 1
   * - gap
     - slot ``t0+50``
     - nothing
   * - payload
     - from the first frame of slot ``t0+51``
     - fragment ``k`` in the two frames that start ``2k`` frames later, for
       ``k`` = 0 to ``LEN``

Hop patterns
~~~~~~~~~~~~

A packet has a hop pattern ``p`` (0 to 2,047) and a start bin ``s`` (0 to
255). Hop ``r`` (0 to 23) of a replica is a single tone at bin
``(s + off(p, r)) mod 256``, where ``off(p, 0) = 0``. For ``r`` of 1 to 23,
``off(p, r)`` is the low byte of a 16-bit hash of ``x = 24p + r``, with every
product taken modulo 65,536::

   x = x ^ (x >> 8)
   x = x * 0x6B43
   x = x ^ (x >> 7)
   x = x * 0x9E37
   x = x ^ (x >> 8)
   off(p, r) = x & 0xFF

A plain product of ``x`` and a constant would make patterns ``p`` and
``p + 32`` copies of each other shifted by a fixed bin offset. With the hash,
two different hypotheses share at most six of the 24 (slot, bin) pairs of a
replica, and at most five when the window is one slot early or late, so a
packet lifts no other hypothesis above a quarter of its own sum.

Header
~~~~~~

The header has 23 bits ``h[0]`` to ``h[22]``: ``h[0..10]`` is the seed, least
significant bit first, ``h[11..14]`` is ``LEN`` (1 to 12), least significant
bit first, and ``h[15+j]`` is bit ``7-j`` of the CRC. The CRC is CRC-8 with
polynomial 0x07 and initial value 0, taken over ``h[0]`` to ``h[14]`` in that
order: for each bit ``b``, ``f = b ^ crc[7]``, ``crc = (crc << 1) & 0xFF``, and
``crc ^= 0x07`` if ``f`` is 1.

All frames of a hop have the same phase. Hop 0 is the phase reference. Hop
``r`` (1 to 23) has the phase of hop ``r-1`` plus ``pi * h[r-1]``.

Payload
~~~~~~~

The payload is ``LEN`` bytes ``u[0..8LEN-1]`` (byte ``j`` bit ``m`` is
``u[8j+m]``), followed by six zero tail bits, coded by the rate-1/3, K = 7
convolutional code with generators 133, 171 and 165 (octal). The encoder
starts in state zero. For input bit ``u[i]``, with the register holding
``u[i]`` in bit 6 and ``u[i-6]`` in bit 0, coded symbol ``c[3i+g]`` is the
parity of the register ANDed with generator ``g``. There are
``24 LEN + 18`` coded symbols, and six zero symbols pad them to
``24 (LEN + 1)``.

Fragment ``k`` is sent on the thirteen bins ``(c_k + q) mod 256``, ``q`` = 0
to 12, in two frames. Bin ``c_k`` is the reference. In frame ``f`` (0 or 1)
of the fragment, bin ``c_k + q`` for ``q`` of 1 to 12 has the phase of bin
``c_k + q - 1`` in the same frame plus ``pi`` times coded symbol
``24k + 12f + q - 1``.

The fragment bins follow from the seed. The hop register is a 16-bit Galois LFSR that starts at
``{5'b10110, seed[10:0]}``. For each fragment ``k`` it first takes eight
steps, each ``lsb = state & 1``, ``state = state >> 1``, and
``state ^= 0xB400`` if ``lsb`` is 1. Then ``c_k = (s + (state & 0xFF)) mod
256``.

Receiver arithmetic
-------------------

Filter bank
~~~~~~~~~~~

Frame ``m`` of a band gives 256 filtered samples, separately for ``I`` and
``Q``::

   acc  = sum over k = 0..3 of h[256k + b] * x[256(m-k) + b]
   v[b] = sat16((acc + 2^14) >> 15)

``h`` is the 16-bit signed coefficient table (``COEF_DATA``), ``x`` is a
sample part, ``>>`` is an arithmetic shift and ``sat16`` limits to -32,768 to
32,767. Samples of frames before the band's reset was released count as zero.

Transform
~~~~~~~~~

The 256-point transform is a radix-2 decimation-in-time FFT on 16-bit complex
values. Input ``v[b]`` enters at position ``bitrev8(b)``. Stage ``n`` (0 to 7)
has span ``2^n`` and pairs positions ``i`` and ``i + 2^n`` for every ``i`` whose
bit ``n`` is 0, with twiddle index ``t = (i mod 2^n) * 2^(7-n)``. The twiddle
is ``W[t] = (round(32767 cos(2 pi t / 256)), -round(32767 sin(2 pi t / 256)))``
with rounding half away from zero. A butterfly on ``a`` (position ``i``) and
``b`` (position ``i + 2^n``)::

   pr = (Wr*br - Wi*bi + 2^14) >> 15
   pi = (Wr*bi + Wi*br + 2^14) >> 15
   a' = (sat16((ar + pr) >> 1), sat16((ai + pi) >> 1))
   b' = (sat16((ar - pr) >> 1), sat16((ai - pi) >> 1))

``pr`` and ``pi`` are kept at full precision before the sums. After stage 7,
position ``k`` holds bin ``X[k]``. ``BIN_VALUE`` reads ``X[k]``.

Energy and log energy
~~~~~~~~~~~~~~~~~~~~~

The power of a bin is ``P = Xr^2 + Xi^2`` (32 bits unsigned). For each band
and bin the accumulator holds ``A``: the first frame of a slot sets
``A = P >> 8`` and every later frame of the slot adds ``P >> 8``, modulo
2^32, which cannot wrap within 255 frames. The first frame after a band's
reset, or after ``RUN`` is set, starts a slot. A frame ends the slot when its
number within the slot (from 0) is at least ``SLOT_FRAMES - 1`` at the
frame's first bin, with a ``SLOT_FRAMES`` of 0 acting as 1. At the end of
that frame the log energy ``L(A)`` is written to the history. ``L(0) = 0``,
and otherwise ``L(A) = 8e + m``, where ``e`` is the position of the leading
one of ``A`` and ``m`` is the three bits below it (zeros below bit 0).

Slots are numbered per band from 0 after the band's reset. The history keeps
the last 32 slots of each band. A slot that has not been written since the
band's reset, or since ``RUN`` was set, reads as zero.

Search
~~~~~~

At the end of each slot ``t`` of a band whose ``BAND_EN`` bit is set, a
hypothesis set is searched for that band: every pattern ``p`` below
``PATTERNS`` and every start bin ``s``, with the sum::

   E(p, s) = sum over r = 0..23 of L_hist(t - 23 + r, (s + off(p, r)) mod 256)

A set for one band waits while another set is searched. A queue holds at most
one waiting set per band. A slot end that finds its band's set still queued
replaces it, and the older set is never searched. A slot end of a band whose
``BAND_EN`` bit is clear removes that band's queued set.

Slot ``t + 9`` of a band is written where slot ``t - 23`` was, so a set of slot
``t`` ends with the pattern that is being searched when the band's slot ``t +
8`` ends, and the patterns after it are not searched: they give no hit and no
count in ``EVENTS``. With one frame a slot, eight slots hold about 157 patterns
at 8 lanes and 314 at 16.

A hypothesis is a hit when ``E(p, s) >= THRESHOLD``, ``E(p, s) > E(p, s-1)``
and ``E(p, s) >= E(p, s+1)``, where ``E(p, -1)`` and ``E(p, 256)`` count as
zero. Hits go to the tracker allocator in the order ``p``, then ``s``.

The search evaluates ``N_LANES`` consecutive start bins in 24 cycles, so a set
of ``P`` patterns takes ``P * ceil(256 / N_LANES) * 24`` cycles of reads, plus
one cycle for each history write that falls inside it. The last sum of a set
leaves the lanes at most seven cycles after its last read. ``SEARCH_CYCLES``
counts every cycle from a set's first read to its last sum, inclusive.
``SEARCH_HYPS`` adds 256 for each pattern searched.

Trackers
~~~~~~~~

Eight trackers each follow one packet. A hit is dropped, and counted in
``EVENTS`` bits 15 to 8, when it matches a queued hit or a busy tracker: the
same band and pattern, start bins that differ by at most one (as numbers, so
255 and 0 differ by 255), and slots that differ by at most 53. It is also
dropped when the hit queue (four hits) is full. A hit, queued or not, is
dropped and counted when its second replica has started before it takes a
tracker. A queued hit of slot ``t`` is discarded as soon as its second
replica starts (the first bins of slot ``t+3`` reach the trackers). A hit
takes the lowest free tracker. Hits that arrive after the band's ``BAND_EN``
has been cleared are discarded without a count.

A tracker sums each hop of the second replica over its frames, ``S_r = sum of
X`` at the hop's bin, and decides ``h[r-1] = 1`` when
``Re(S_r * conj(S_(r-1))) < 0``, at full precision. When the CRC fails or
``LEN`` is 0 or above 12, the tracker is freed, ``EVENTS`` bits 23 to 16 count
the error and ``IRQ_STATUS`` bit 4 is set. The free comes when the tracker's
last header job ends, at most 540 cycles after the last bin of the header's
last frame reaches the trackers. The second replica's own hit (same band,
pattern and start bin, slot 26 later) finds the tracker either still busy,
and is dropped as a duplicate, or free, and then takes a new tracker. The
order of this free and the second replica's hit is free.

For each payload fragment the tracker forms, for ``q`` of 1 to 12 in each of
the two frames::

   d = Xr(c+q) * Xr(c+q-1) + Xi(c+q) * Xi(c+q-1)
   soft = max(-7, min(7, d >> SOFT_SHIFT))

A positive soft value means symbol 0. A fragment is erased, and all its soft
values are zero, when ``(P(c) in frame 0 + P(c) in frame 1) >> 16`` is below
``ERASE_THR``.

A band's reset, or the clearing of its ``BAND_EN`` bit, frees that band's
trackers and removes its queued hits.

From its hit on, a tracker follows the slots of its band. The second replica
starts three slots after the slot of the hit, hop ``r`` ends with the last
frame of slot ``3 + r`` after it, and the payload starts 28 slots after it. A
tracker that receives the bins of a later slot while it still waits for one
of these events is freed, with no record, no count in ``EVENTS`` and no
interrupt. This is how a tracker ends that misses the last frame of a hop,
which can happen when ``SLOT_FRAMES`` changes during a slot. The energy stage
ends the slot as given under energy and log energy, while the tracker takes
as the hop's last frame the one whose number within the slot equals
``SLOT_FRAMES - 1`` as its bins arrive, again with 0 acting as 1. In the
payload the tracker no longer checks the slots.

Decoder
~~~~~~~

The Viterbi decoder takes the trackers' packets in the order in which their
last fragment ended, one at a time. It keeps a 10-bit path metric for each of
the 64 states. State ``n`` holds the last six input bits with the newest in
bit 5. Metrics start at 0 for state 0 and 768 for the others. For each step
``i`` the branch metric of a transition with coded symbols ``e[g]`` is the sum
over ``g`` of ``soft[3i+g]`` where ``e[g]`` is 0, minus ``soft[3i+g]`` where
``e[g]`` is 1. The new metric of a state is the larger of its two candidates,
compared modulo 1,024: ``a`` is larger than ``b`` when ``(a - b) mod 1024`` is
between 1 and 511. On a tie the candidate from the predecessor whose oldest bit
is 0 wins. Each state keeps a 32-bit path register of decisions. From step 32
on, each step outputs the oldest bit of state 0's path. After the last step
(``8 LEN + 6``), the rest of state 0's path is output. The last six decoded
bits are the tail and are dropped.

Latency
-------

A frame ends at the pins on the rising edge of ``rf_x_clk`` that takes the
last nibble of its last sample. The bounds below let a host tell a late result
from a lost one. The record bound includes the decoder's wait for up to seven
earlier packets, since it decodes one packet at a time.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles, at most
   * - End of a frame at the pins
     - First bin of the frame at ``BIN_VALUE`` and at the trackers
     - 6,186
   * - End of a frame at the pins
     - Last bin of the frame at ``BIN_VALUE`` and at the trackers
     - 7,214
   * - Last bin of a packet's last fragment at the trackers
     - The packet's record in the FIFO
     - 1,690

Outcome where requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host register write while the channelizers filter
     - Takes effect within 100 ns of edge 39. A configuration field that a
       stage reads once per frame or slot (``SLOT_FRAMES``, ``PATTERNS``) is
       taken at the next frame or set.
   * - Coefficient load while bands run
     - See run control above: each word old or new, order free.
   * - Read of ``FIFO_DATA`` when empty
     - Returns zero, no change.
   * - Record write when the FIFO lacks room
     - Whole record dropped and counted.
   * - FIFO read and record write in one cycle
     - Both take effect.
   * - Hit while all trackers are busy
     - Queued (four deep) or dropped and counted.
   * - Slot ends of both bands close together
     - Sets are queued in the order in which the slot ends reach the search,
       and a set that replaces a queued one keeps that one's place. The order
       is free when the frames that end the slots end at the pins within 12
       cycles of each other. Otherwise the set of the band whose frame ended
       first is queued first.
   * - History write during a search
     - The write takes one cycle from the search.
   * - ``START`` during traffic
     - Datapath reset at once, contents lost, FIFO emptied.
   * - Chip reset in a frame
     - Frame ignored, see SPI reset.
   * - ``SLOT_FRAMES`` lowered during a slot
     - A tracker that misses the last frame of a hop is freed at the next
       slot, see trackers above.
   * - Band reset in traffic
     - Band's receiver, channelizer, slots, trackers and queued hits
       cleared. The other band is not disturbed.

Revision with Gray-coded band B gain
------------------------------------

In the revision made by the metal-only ECO, band B's front end takes its gain
step as a two-bit Gray code. ``FE_CTRL`` bits 5 and 4 (``fe_gain_b``) keep
their binary value and read back as written, while the pins carry the code
in the row below. Band A and every other field and pin are unchanged. ``ID``
reads the same revision (0x01) in both variants.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``fe_gain_b[1:0]``
     - out
     - async
     - Front-end gain step of band B in Gray code: ``fe_gain_b[1]`` is
       ``FE_CTRL[5]`` and ``fe_gain_b[0]`` is ``FE_CTRL[5]`` xor
       ``FE_CTRL[4]``.
