Host interface
==============

The host reaches every register through one SPI port. Registers are 32
bits wide and have 16-bit word addresses. This document gives what is seen
at the pins and in the registers. Units not yet built are marked so, and
their addresses read as zero.

Pins
----

The timing reference is the clock that drives or samples the pin. The
ball and I/O standard of each pin are in the specification (Pins), and the
electrical budgets of RGMII, TDM and HyperRAM in their sections of the
specification.

.. list-table::
   :header-rows: 1

   * - Port of ``aoip_top``
     - Dir
     - Function
     - Timing reference
   * - ``clk_25m``
     - in
     - 25 MHz reference of both PLLs
     -
   * - ``reset_n``
     - in
     - chip reset, low active. It resets the SPI bridge and every register
     - asynchronous, released through a synchronizer with PLL lock
   * - ``rgmii<p>_txc``, ``rgmii<p>_txd[3:0]``, ``rgmii<p>_tx_ctl``
     - out
     - RGMII transmit of port ``p``
     - 125 MHz ``clk_tx``, DDR. TXC comes from ``clk_tx90``, so it changes
       2 ns after the data
   * - ``rgmii<p>_rxc``, ``rgmii<p>_rxd[3:0]``, ``rgmii<p>_rx_ctl``
     - in
     - RGMII receive of port ``p``
     - data taken on both edges of ``rgmii<p>_rxc`` behind an input delay
       (specification, Receive path)
   * - ``phy<p>_mdc``, ``phy<p>_mdio``
     - out, inout
     - clause 22 management of PHY ``p``
     - core clock. MDIO changes with the MDC fall and is read two core
       cycles before the MDC rise (specification, MDIO)
   * - ``phy<p>_reset_n``
     - out
     - PHY reset, low while the SPI bridge is in reset
     - core clock
   * - ``tdm_sdin[31:0]``
     - in
     - TDM8 data, lane ``l``
     - taken in the audio cycle in which ``tdm_bclk[l/8]`` falls
       (specification, TDM format)
   * - ``tdm_bclk[3:0]``, ``tdm_fs[3:0]``
     - out
     - BCLK (12.288 MHz) and FS of lanes ``8 g`` to ``8 g + 7``
     - ``audio_clk``
   * - ``audio_clk``
     - in
     - 24.576 MHz audio clock from the jitter cleaner
     -
   * - ``jc_lock``
     - in
     - jitter cleaner lock, shown in ``STATUS[8]``
     - asynchronous, two-flop synchronizer
   * - ``ref_48k``
     - out
     - NCO MSB, 48 kHz reference to the jitter cleaner
     - core clock. It rises one core cycle after the tick cycle
   * - ``hr_ck``, ``hr_ck_n``, ``hr_cs_n``, ``hr_reset_n``, ``hr_rwds``,
       ``hr_dq[7:0]``
     - out, inout
     - HyperRAM of the trace
     - 100 MHz ``clk_hram`` (specification, Pin timing)
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - SPI slave
     - asynchronous, oversampled by the core clock
   * - ``spi_miso``
     - out
     - SPI slave
     - core clock, see SPI timing
   * - ``irq_n``
     - out
     - interrupt, low active
     - core clock
   * - ``pps``
     - out
     - high for the first 10 ms of each wallclock second
     - core clock

SPI protocol
------------

SPI runs in mode 0 with SCLK up to 8 MHz. The chip oversamples SCLK, CS#
and MOSI with the 50 MHz core clock. Bytes are sent MSB first.

.. list-table:: Transaction
   :header-rows: 1

   * - Byte
     - Write (0x02)
     - Read (0x0B)
   * - 0
     - opcode 0x02
     - opcode 0x0B
   * - 1, 2
     - word address, big-endian
     - word address, big-endian
   * - 3
     - first data byte
     - dummy, MISO undefined
   * - then
     - 4 bytes per word, big-endian
     - 4 bytes per word, big-endian

The address increments after each whole word, so one transaction can write
or read a block. CS# going high ends the transaction. A write word cut
short by CS# is discarded. An unknown opcode is ignored until CS# rises.

MOSI is taken at the rising edge of SCLK. MISO changes after the chip has
seen a rising edge of SCLK, and the host takes it at the next rising edge.

.. list-table:: SPI timing
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - SCLK period
     - 125 ns
     -
   * - SCLK high, low
     - 50 ns
     -
   * - CS# low to first SCLK rise
     - 100 ns
     -
   * - last SCLK fall to CS# high
     - 100 ns
     -
   * - CS# high between transactions
     - 200 ns
     -
   * - MOSI setup and hold around SCLK rise
     - 20 ns
     -
   * - MISO valid after SCLK rise
     -
     - 87 ns

The 87 ns are two to three core cycles for the synchronizer, one for the
register and the output delay. At 125 ns this leaves 38 ns for the board
and the host's setup time. The host figures are assumed, not measured.

The bridge makes one register access at a time, and every unit answers
within 32 core cycles, while two accesses are at least 8 SCLK periods (50
core cycles at 8 MHz) apart. So no two host accesses ever overlap, and
they take effect in the order of the words on SPI. A write request
reaches the register bus three or four core cycles after the SCLK rise
that carries the word's last bit. A read of word ``k`` is made at the rise
that clocks in the last address bit (``k = 0``), the last dummy bit
(``k = 1``) or the last bit of word ``k - 2``, so the value sent is the
register as it stood 8 or 32 SCLK periods before its first bit. The
bridge therefore reads up to two words past the last word the host clocks
out. No register has a read side effect, so these extra reads change
nothing.

Interrupt
---------

``IRQ_N`` is low while ``IRQ_STATUS & IRQ_ENABLE`` is non-zero. It is
driven from a core-clock flop and follows the status by one cycle. Each
source is a one-cycle event in the core domain and sets its
``IRQ_STATUS`` bit from the next cycle on.

Register map
------------

.. list-table:: Address ranges
   :header-rows: 1

   * - Words
     - Contents
   * - 0x0000–0x00FF
     - global
   * - 0x0100–0x01FF
     - timebase
   * - 0x0200–0x02FF
     - audio input
   * - 0x0300–0x03FF, 0x0400–0x04FF
     - port 0, port 1
   * - 0x0500–0x05FF
     - flow table control
   * - 0x0600–0x06FF
     - switch: learning table, priority and VLAN settings, multicast filters, ingress counters
   * - 0x0700–0x077F
     - egress gates
   * - 0x0780–0x07FF
     - receive MACs
   * - 0x0800–0x08FF
     - host frames
   * - 0x0900–0x09FF
     - MDIO
   * - 0x0A00–0x0AFF
     - trace capture
   * - 0x0C00–0x0DFF
     - host transmit staging window
   * - 0x0E00–0x0FFF
     - host receive window
   * - 0x1000–0x1FFF
     - flow shadow configuration, 16 words per flow
   * - 0x2000–0x2FFF
     - flow state, 16 words per flow
   * - 0x3000–0x3FFF
     - VLAN membership, one word per VID

Addresses outside these ranges read as zero and ignore writes. The units
from 0x0500 up are reset by a core reset, which leaves the flow shadow as
it is (specification, Storage). While the reset lasts, their accesses are
answered as given under Concurrent requests.

Global
~~~~~~

The registers of 0x0000–0x04FF are answered by the host bridge one cycle
after the request, and a write takes effect in the request cycle. They are
reset by the reset pin and PLL lock alone, never by ``CONTROL``, and every
RW register among them resets to zero unless its row gives another value.
Unused bits and unlisted addresses of these ranges read as zero, and
writes to them and to RO registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x414F_4950
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x0001_0000
   * - 0x0002
     - ``CONTROL``
     - RW
     - host reset per domain, 1 holds: [0] audio, [1] tx0, [2] tx1, [3] rx0, [4] rx1, [5] hram, [6] core (all of the core but this register file and the SPI bridge). Reset value 0
   * - 0x0003
     - ``STATUS``
     - RO
     - [0] core PLL lock, [1] HyperRAM PLL lock, [2] audio clock present, [3] rx0 clock present, [4] rx1 clock present, [5] ``audio_valid``, [6] link 0, [7] link 1, [8] jitter cleaner lock pin
   * - 0x0004
     - ``IRQ_STATUS``
     - RW1C
     - [27:0], write 1 to clear. [0] overload port 0, [1] overload port 1, [2] late frame port 0, [3] late frame port 1, [4] audio slip, [5] audio lost, [6] audio resumed, [7] link change port 0, [8] link change port 1, [9] clock lost, [10] stale packet dropped, [11] flow commit refused, [12] MDIO command ended port 0, [13] port 1, [14] learn refused, [15] received frame ready in the window, [16] host receive queue drop, [17] transmit timestamp stored, [18] host send refused, [19] gate drop port 0, [20] port 1, [21] trace capture ended, [22] trace fetch ended, [23] first trace drop, [27:24] zero
   * - 0x0005
     - ``IRQ_ENABLE``
     - RW
     - [27:0] as ``IRQ_STATUS``
   * - 0x0006
     - ``SCRATCH``
     - RW
     - 32 bits, no effect

Timebase
~~~~~~~~

A core reset (``CONTROL[6]``) restarts the wallclock at 0 s 0 ns and the
media count at 0 with the NCO phase at zero, so the host sets the time
again. ``TIME_TRIM`` and the captured ``TIME_*`` registers keep their values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0100
     - ``TIME_TRIM``
     - RW
     - [23:0] signed trim in ppb, in use within 64 cycles of the write
   * - 0x0101
     - ``TIME_SET_SEC_HI``
     - RW
     - [15:0] seconds 47:32
   * - 0x0102
     - ``TIME_SET_SEC_LO``
     - RW
     - seconds 31:0
   * - 0x0103
     - ``TIME_SET_NS``
     - RW
     - [29:0] nanoseconds, below 1e9
   * - 0x0104
     - ``TIME_SET_CTRL``
     - WO
     - write 1 to bit 0: the wallclock holds the three registers above from the second cycle after the request, and the media count follows 40 to 1,082 cycles later (specification, Timebase). Reads as zero
   * - 0x0105
     - ``TIME_CAPTURE``
     - WO
     - write 1 to bit 0: copy wallclock and media count into the five registers below in the request cycle. Reads as zero
   * - 0x0108
     - ``TIME_SEC_HI``
     - RO
     - [15:0]
   * - 0x0109
     - ``TIME_SEC_LO``
     - RO
     -
   * - 0x010A
     - ``TIME_NS``
     - RO
     - [29:0]
   * - 0x010B
     - ``MEDIA_COUNT_HI``
     - RO
     - media count 63:32
   * - 0x010C
     - ``MEDIA_COUNT_LO``
     - RO
     - media count 31:0

Audio input
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0200
     - ``AUDIO_STATUS``
     - RO
     - [0] aligned, [1] ``audio_valid``
   * - 0x0201
     - ``VALID_FROM``
     - RO
     - media count of the first valid sample since the last resume
   * - 0x0202
     - ``WRITTEN_MC``
     - RO
     - media count of the last complete frame
   * - 0x0203
     - ``SLIP_COUNT``
     - RO
     - re-alignments after a slip, 32 bits, saturating
   * - 0x0204
     - ``AUDIO_LOST_COUNT``
     - RO
     - drops of ``audio_valid``, 32 bits, saturating

Ports
~~~~~

Port ``p`` at ``0x0300 + 0x100 p``. Counters are 32 bits and wrap, and
like the other registers of this range only the reset pin clears them. An audio frame carries ``PORT_MAC`` and
``PORT_IP`` as they stand when its job is dispatched (specification, Packet
engines), so a frame dispatched between two of these writes carries the old
value of one register and the new value of the other.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``PORT_MAC_HI``
     - RW
     - [15:0] MAC bytes 0, 1
   * - 0x01
     - ``PORT_MAC_LO``
     - RW
     - MAC bytes 2 to 5
   * - 0x02
     - ``PORT_IP``
     - RW
     - source IPv4 address
   * - 0x03
     - ``PORT_STATUS``
     - RO
     - [0] link up, [2:1] speed (2 = 1000 Mb/s), [3] full duplex
   * - 0x04
     - ``FRAMES_SENT``
     - RO
     - audio frames started
   * - 0x05
     - ``FRAMES_LATE``
     - RO
     - audio frames counted late by the egress
   * - 0x06
     - ``FRAMES_DISCARDED``
     - RO
     - audio frames lost to a down port (link down or tx in reset): built frames the egress discards and queue entries dropped at dispatch
   * - 0x07
     - ``FRAMES_STALE``
     - RO
     - packets dropped at dispatch as too old
   * - 0x08
     - ``OVERLOAD``
     - RW1C
     - [0] a tick's due wire time, with the carry of the ticks before it, exceeded ``OVERLOAD_LIMIT`` (specification, Wire-time sums and look-ahead), [31:16] low bits of the first such tick since the last clear. Writing 1 to [0] clears both
   * - 0x09
     - ``OVERLOAD_LIMIT``
     - RW
     - [15:0] core cycles, reset value 1145
   * - 0x0A
     - ``EGRESS_RESERVE``
     - RW
     - [15:0] core cycles, reset value 25

Flow table control
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0500
     - ``FLOW_COMMIT``
     - WO
     - write 1 to bit 0: every flow with shadow writes since its last commit gets a commit request. Requests are taken at the first tick pulse after the cycle of the commit (specification, Commit stamps). Reads as zero
   * - 0x0501
     - ``FLOW_STATUS``
     - RO
     - [0] commit requests outstanding, [15:8] active flows less one, [16] no active flow
   * - 0x0502
     - ``FLOW_ERROR``
     - RW1C
     - [31] a commit was refused, write 1 to clear, [7:0] the last refused flow. A core reset clears both

Egress gate
~~~~~~~~~~~

Port ``p`` at ``0x0700 + 0x40 p``. Counters are 32 bits and wrap, and a
core reset clears them. Addresses of the range not listed read as zero and
ignore writes. Every access is answered in the cycle after the request, and
a read returns the register as it stood in the request cycle. A new age or
head limit is used by the decisions and drops from the second cycle after
the write on.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``GATE_AGE_PTP``
     - RW
     - [23:0] age limit of the PTP queue in core cycles, reset value 50,000 (1 ms). A head older than the limit is dropped as aged. 0 turns the rule off
   * - 0x01
     - ``GATE_AGE_HOST``
     - RW
     - [23:0] age limit of the host queue, reset value 100,000 (2 ms), 0 off
   * - 0x02
     - ``GATE_AGE_TRANSIT``
     - RW
     - [23:0] age limit of the low-class transit queue, reset value 100,000 (2 ms), 0 off
   * - 0x03
     - ``GATE_STATUS``
     - RO
     - [0] ``port_up`` and ``tx_up``, [1] hold: after reset, after a jump, or ``gate_hold`` from the scheduler, [2] line limit active (``w[1]``, ``w[2]`` or ``w[3]`` not zero), [3] a frame in progress, [5:4] class of the frame in progress or of the last one (3 for either transit class), [6] a head of the PTP, host or high-class transit queue blocks the later classes, [7] the frame in progress or the last one came from the high-class transit queue
   * - 0x04
     - ``GATE_HEAD_PTP``
     - RW
     - [23:0] head limit of the PTP queue in core cycles, reset value 25,000 (0.5 ms). A head that has waited longer at the head without ever meeting the start rule is dropped as unfit. 0 turns the rule off
   * - 0x05
     - ``GATE_HEAD_HOST``
     - RW
     - [23:0] head limit of the host queue, reset value 25,000
   * - 0x06
     - ``GATE_HEAD_TRANSIT``
     - RW
     - [23:0] head limit of the low-class transit queue, reset value 25,000
   * - 0x07
     - ``GATE_AGE_TRANSIT_HIGH``
     - RW
     - [23:0] age limit of the high-class transit queue, reset value 100,000 (2 ms), 0 off
   * - 0x08
     - ``PTP_SENT``
     - RO
     - PTP frames whose first word the bridge took
   * - 0x09
     - ``PTP_AGED``
     - RO
     - PTP frames dropped over their age limit
   * - 0x0A
     - ``PTP_DISCARDED``
     - RO
     - PTP frames dropped while ``port_up`` was low, and PTP frames chosen but given up because ``port_up`` or ``tx_up`` fell before their first word was taken
   * - 0x0B
     - ``PTP_UNFIT``
     - RO
     - PTP frames dropped at their head limit, never having met the start rule
   * - 0x0C, 0x0D, 0x0E, 0x0F
     - ``HOST_SENT``, ``HOST_AGED``, ``HOST_DISCARDED``, ``HOST_UNFIT``
     - RO
     - as above, host queue
   * - 0x10, 0x11, 0x12, 0x13
     - ``TRANSIT_SENT``, ``TRANSIT_AGED``, ``TRANSIT_DISCARDED``, ``TRANSIT_UNFIT``
     - RO
     - as above, low-class transit queue
   * - 0x14, 0x15, 0x16, 0x17
     - ``TRANSIT_HIGH_SENT``, ``TRANSIT_HIGH_AGED``, ``TRANSIT_HIGH_DISCARDED``, ``TRANSIT_HIGH_UNFIT``
     - RO
     - as above, high-class transit queue
   * - 0x18
     - ``GATE_HEAD_TRANSIT_HIGH``
     - RW
     - [23:0] head limit of the high-class transit queue, reset value 25,000
   * - 0x19
     - ``GATE_BLOCKS``
     - RO
     - heads of the PTP, host and high-class transit queues that began to block the later classes (specification, Egress gate and queues)

The transit registers at 0x02, 0x06 and 0x10 to 0x13 belong to the
low-class transit queue, and the high-class queue has its own set. A head
counts in ``GATE_BLOCKS`` once, in the cycle after it begins to block, so
two heads that begin in one cycle count 2. ``GATE_STATUS[7]`` and [5:4]
are cleared by an audio frame. Each drop, in any of the four queues, also
gives one interrupt event for the port (``gate_drop[p]``).

Receive MAC
~~~~~~~~~~~

Port ``p`` at ``0x0780 + 0x10 p``. Counters are 32 bits and wrap. They
count when the reader takes a frame's status word, at ``out_abort`` for
``RX_CUT``, two cycles after ``rx_up`` falls for ``RX_RESET_DROPS``, and
within ten core cycles of the dropped frame's SFD for ``RX_DOWN_DROPS`` (or
of the core seeing the rx side out of reset again, when it was in reset).
A core reset clears them. The other addresses of 0x0780–0x07FF
read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0
     - ``RX_GOOD``
     - RO
     - frames with status bits 31 to 27 clear
   * - 0x1
     - ``RX_FCS_ERRORS``
     - RO
     - status bit 31 set and bit 27 clear
   * - 0x2
     - ``RX_RUNTS``
     - RO
     - status bit 30 set, body under 64 bytes
   * - 0x3
     - ``RX_OVERSIZE``
     - RO
     - status bit 29 set, body over 1522 bytes
   * - 0x4
     - ``RX_ER_FRAMES``
     - RO
     - status bit 28 set
   * - 0x5
     - ``RX_CUT``
     - RO
     - frames aborted in the bridge by an rx reset or clock loss
   * - 0x6
     - ``RX_OVERFLOW``
     - RO
     - frames cut by a full bridge or lost whole: status bit 27 plus bits 26:24
   * - 0x7
     - ``RX_BRIDGE``
     - RO
     - [0] ``rx_up``
   * - 0x8
     - ``RX_TS_OFFSET``
     - RW
     - [15:0] signed nanoseconds subtracted from received timestamps, reset value 52
   * - 0x9
     - ``TX_TS_OFFSET``
     - RW
     - [15:0] signed nanoseconds subtracted from transmit timestamps, reset value 18
   * - 0xA
     - ``RX_RESET_DROPS``
     - RO
     - frames left in the bridge, not open at the reader, when an rx reset or clock loss stopped it
   * - 0xB
     - ``RX_DOWN_DROPS``
     - RO
     - frames dropped by the MAC because the bridge was down, with the core out of reset

One frame may count in several of ``RX_FCS_ERRORS``, ``RX_RUNTS``,
``RX_OVERSIZE`` and ``RX_ER_FRAMES``. An overflowed frame counts only in
``RX_OVERFLOW``. Apart from that, a frame counts in at most one of
``RX_GOOD``, the error counters, ``RX_CUT``, ``RX_OVERFLOW``,
``RX_RESET_DROPS`` and ``RX_DOWN_DROPS``. A read returns the counter as it
stood in the first cycle of the request, so a count made in that cycle
shows in the next read. A new offset is used by every conversion requested
from the cycle after the write.

Host frames
~~~~~~~~~~~

Registers at 0x0800–0x08FF, the staging window at 0x0C00–0x0DFF (write
only, reads zero) and the receive window at 0x0E00–0x0FFF (read only,
writes ignored). Counters are 32 bits and wrap, and a core reset clears
them. Addresses not listed read as zero and ignore writes. Register
accesses are answered in the cycle after the request, receive window reads
two cycles after it. Timestamp port ``p`` is at ``0x0820 + 0x10 p``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0800
     - ``HOST_TX_SEND``
     - WO
     - [10:0] length in bytes without FCS, 60 to 1518, [12] port, [13] queue (0 PTP, 1 host), [14] timestamp request, [23:16] tag
   * - 0x0801
     - ``HOST_TX_STATUS``
     - RO
     - [0] copy busy
   * - 0x0802
     - ``HOST_TX_ERROR``
     - RW1C
     - [0] length out of range, [1] too few free words in the queue, [2] send during a copy, [3] staging write dropped during a copy, [4] no free descriptor in the queue
   * - 0x0803
     - ``HOST_TX_QUEUED``
     - RO
     - accepted sends
   * - 0x0804
     - ``HOST_TX_REFUSED``
     - RO
     - refused sends
   * - 0x0805
     - ``HOST_TX_DROPPED``
     - RO
     - frames dropped by a transmit queue at their commit (``frames_dropped_full`` or ``frames_dropped_bad``); the send checks leave none in normal operation
   * - 0x0808, 0x0809
     - ``HOST_TX_FREE_0``, ``HOST_TX_FREE_1``
     - RO
     - per port, [13:0] free words of the host queue, [29:16] free words of the PTP queue
   * - 0x0810
     - ``HOST_RX_STATUS``
     - RO
     - [0] a frame stands in the window, [1] a copy into the window is running, [2] port 0 and [3] port 1 have a frame at the head of their receive queue
   * - 0x0811
     - ``HOST_RX_FRAME``
     - RO
     - [10:0] length in bytes, [16] port, [19:17] class, [20] tagged
   * - 0x0812
     - ``HOST_RX_TCI``
     - RO
     - [15:0] the tag control information, zero untagged
   * - 0x0813
     - ``HOST_RX_SECONDS_HI``
     - RO
     - [15:0] receive time, seconds 47:32
   * - 0x0814
     - ``HOST_RX_SECONDS_LO``
     - RO
     - seconds 31:0
   * - 0x0815
     - ``HOST_RX_NANOSECONDS``
     - RO
     - [29:0]
   * - 0x0816
     - ``HOST_RX_POP``
     - WO
     - write 1 to bit 0: release the frame in the window
   * - 0x0818, 0x0819
     - ``HOST_RX_FRAMES_0``, ``HOST_RX_FRAMES_1``
     - RO
     - frames copied into the window, per port
   * - 0x081A, 0x081B
     - ``HOST_RX_OVERFLOW_0``, ``HOST_RX_OVERFLOW_1``
     - RO
     - frames for the host refused by the full receive queue, per port
   * - ``0x0820 + 0x10 p``
     - ``TS_STATUS``
     - RO
     - [4:0] entries in the timestamp FIFO, [11:8] entries in flight
   * - ``+ 0x1``
     - ``TS_TAG``
     - RO
     - head entry: [7:0] tag, [8] valid
   * - ``+ 0x2``
     - ``TS_SECONDS``
     - RO
     - head entry: seconds 31:0 of the SFD time
   * - ``+ 0x3``
     - ``TS_NANOSECONDS``
     - RO
     - head entry: [29:0]
   * - ``+ 0x4``
     - ``TS_POP``
     - WO
     - write 1 to bit 0: remove the head entry
   * - ``+ 0x5``
     - ``TS_OVERFLOW``
     - RO
     - timestamps lost to a full FIFO
   * - ``+ 0x6``
     - ``TS_DROPPED``
     - RO
     - frames with a timestamp request dropped by the gate or lost with the bridge
   * - ``+ 0x7``
     - ``TS_DROPPED_TAG``
     - RO
     - [7:0] tag of the last such frame
   * - ``+ 0x8``
     - ``TS_UNMATCHED``
     - RO
     - stamps with no frame in flight

``HOST_RX_FRAME`` to ``HOST_RX_NANOSECONDS`` read as zero unless a frame
stands in the window, and ``TS_TAG``, ``TS_SECONDS`` and
``TS_NANOSECONDS`` read as zero while the timestamp FIFO is empty. A read
returns the register as it stood in the request cycle. The outcome of
requests that meet on a queue, the window or a FIFO is given under
Concurrent requests.

MDIO
~~~~

Port ``p`` at ``0x0900 + 0x10 p``, driving the MDC and MDIO pins of PHY
``p``. The other addresses of 0x0900–0x09FF read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0
     - ``MDIO_COMMAND``
     - RW
     - write: [31] start, [30] 1 write, 0 read, [25:21] PHY address, [20:16] register address, [15:0] write data. Read: [31] busy, [30:0] the last accepted command with bits 29:26 zero. Reset value 0
   * - 0x1
     - ``MDIO_STATUS``
     - RO
     - [31] busy, [17] refused, [16] no response, [15:0] read data

A write with bit 31 set while the port is idle is accepted. Busy is read
as 1 from the next access on, and the frame takes 1,536 core cycles
(30.72 µs). A write with bit 31 clear changes nothing. A write with bit 31
set while busy is refused: the frame in progress goes on unchanged and
``refused`` is set. ``refused`` and ``no response`` are cleared by the next
accepted command. ``no response`` is set at the MDC rise of a read's
second turnaround bit when the pin was 1, so it can be read while busy is
still 1. The read data are those of the last read command and are loaded
when it ends. A write command leaves them unchanged. The end of every
command gives one interrupt event for the port (``done[p]`` of
``mdio_master``).

Trace capture
~~~~~~~~~~~~~

The trace records one port's transmitted frames in the HyperRAM. The
record format and the timing are in the specification (Trace capture and
HyperRAM). Writes to read-only registers are ignored. Every access is
answered within three core cycles, and no read has a side effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0A00
     - ``TRACE_CONTROL``
     - WO
     - write 1 to [0] ARM, [1] STOP, [2] FETCH. Reads as zero. FETCH takes ``TRACE_READ_ADDR`` and ``TRACE_READ_COUNT`` as they stand in its request cycle
   * - 0x0A01
     - ``TRACE_PORT``
     - RW
     - [0] port to capture, taken at ARM. Reset value 0
   * - 0x0A02
     - ``TRACE_STATUS``
     - RO
     - [0] ``ARMED``, [1] ``RUNNING``, [2] ``FULL``, [3] ``OVERFLOW``, [4] ``READY``, [5] ``LOST``, [8] ``FETCH_BUSY``, [9] ``FETCH_ERROR``
   * - 0x0A03
     - ``TRACE_WRITE_POINTER``
     - RO
     - [21:0] trace words of this capture in the HyperRAM, a multiple of 64, at most 2,097,152
   * - 0x0A04
     - ``TRACE_DROPPED``
     - RO
     - frames dropped since ARM, saturating
   * - 0x0A05
     - ``TRACE_RECORDS``
     - RO
     - records of this capture so far, gap records included
   * - 0x0A06
     - ``TRACE_READ_ADDR``
     - RW
     - [20:4] trace word address of the next fetch. Bits 3:0 read as zero
   * - 0x0A07
     - ``TRACE_READ_COUNT``
     - RW
     - [8:0] words to fetch. 0 and values above 256 fetch 256. Reset value 256
   * - 0x0A08
     - ``TRACE_WINDOW_PAGE``
     - RW
     - [0] half of the fetch buffer seen in the window
   * - 0x0A80–0x0AFF
     - ``TRACE_WINDOW``
     - RO
     - word ``128 × TRACE_WINDOW_PAGE + k`` of the fetch buffer at ``0x0A80 + k``

.. list-table:: ``TRACE_STATUS``
   :header-rows: 1

   * - Bit
     - Set
     - Cleared
   * - ``ARMED``
     - ARM while ``READY`` and not ``RUNNING``
     - STOP, ``FULL``, ``LOST``
   * - ``RUNNING``
     - with ``ARMED``
     - when the capture has ended and the HyperRAM holds all of it
   * - ``FULL``
     - a record would pass the end of the memory
     - ARM
   * - ``OVERFLOW``
     - a frame was dropped
     - ARM
   * - ``READY``
     - the HyperRAM is initialised and the crossings are up
     - hram or core reset
   * - ``LOST``
     - a capture ended because the hram domain went down
     - ARM
   * - ``FETCH_BUSY``
     - FETCH while ``READY``
     - all words are in the buffer, or the fetch failed
   * - ``FETCH_ERROR``
     - FETCH while neither ``READY`` nor ``FETCH_BUSY``, or the hram domain went down during a fetch
     - a FETCH that starts a fetch

ARM is ignored while ``RUNNING`` or without ``READY``. It clears
``TRACE_DROPPED``, ``TRACE_RECORDS``, ``TRACE_WRITE_POINTER`` and the
record numbers. FETCH is ignored while ``FETCH_BUSY``. A FETCH may run
during a capture. A write with several bits of ``TRACE_CONTROL`` set acts
in the order STOP, ARM, FETCH.

To read a trace back, the host waits for ``RUNNING`` to fall (or reads
only below ``TRACE_WRITE_POINTER``), then for each block of 256 words
writes ``TRACE_READ_ADDR`` and ``TRACE_READ_COUNT``, writes FETCH, polls
``TRACE_STATUS`` until ``FETCH_BUSY`` is clear, checks ``FETCH_ERROR``, and
reads the window with ``TRACE_WINDOW_PAGE`` at 0 and at 1. Words of the
buffer beyond the count keep their old values.

The unit gives three interrupt events, in this order: capture ended
(``RUNNING`` fell), fetch ended (``FETCH_BUSY`` fell), first drop since
ARM. Their bits in ``IRQ_STATUS`` are listed with the global registers.

Flow shadow configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

Flow ``f`` at ``0x1000 + 16 f``. A write to offsets 0 to 10 marks the flow
pending. Reads return the shadow. Offsets 11 to 15 read as zero and ignore
writes. A write that arrives after ``FLOW_COMMIT`` and before the commit
is taken belongs to the next commit, because the commit works on a staged
copy of the shadow.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields
   * - 0
     - ``FLOW_CONTROL``
     - [0] enable, [1] port, [13:8] packet time ``P``, [19:16] channels ``C``, [29:24] offset
   * - 1
     - ``FLOW_RTP``
     - [6:0] payload type, [13:8] DSCP, [23:16] TTL
   * - 2
     - ``FLOW_SEQ``
     - [15:0] initial sequence number
   * - 3
     - ``FLOW_MAP_LO``
     - channel map positions 0 to 3 in bytes [7:0] to [31:24]
   * - 4
     - ``FLOW_MAP_HI``
     - positions 4 to 7
   * - 5
     - ``FLOW_DST_MAC_HI``
     - [15:0] destination MAC bytes 0, 1
   * - 6
     - ``FLOW_DST_MAC_LO``
     - bytes 2 to 5
   * - 7
     - ``FLOW_DST_IP``
     -
   * - 8
     - ``FLOW_UDP``
     - [31:16] source port, [15:0] destination port
   * - 9
     - ``FLOW_SSRC``
     -
   * - 10
     - ``FLOW_VLAN``
     - [11:0] VID, [12] DEI, stored but always sent as 0, [15:13] PCP, [16] tag enable. Bits 31:17 read as zero

A commit with ``FLOW_VLAN[16]`` set and VID 4095 is refused for that flow
like an out-of-range ``P`` or ``C``, and VID 0 sends a priority tag. The
VID is not checked while bit 16 is clear. The shadow has no reset value,
so the host writes offset 10 (zero for an untagged flow) with the other
words of a flow.

Flow state
~~~~~~~~~~

Flow ``f`` at ``0x2000 + 16 f``, read only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields
   * - 0
     - ``FLOW_STATE``
     - [0] active, [1] current generation, [2] commit requested, [3] skip bit of the wheel entry, [4] tag enable of the current generation
   * - 1
     - ``FLOW_SEQ_STATE``
     - [15:0] ``seq_sent``, [18:16] ``in_flight``, read saturated at 7 (it can reach 8 after a port change)
   * - 2
     - ``FLOW_NEXT_DUE``
     - low 32 bits of the due tick of the wheel entry

Switch
~~~~~~

Learning table and priority registers at 0x0600, port ``p``'s registers
at ``0x0640 + 0x20 p``, and the membership window at 0x3000–0x3FFF.
Counters are 32 bits and wrap. Addresses of the range not listed read as
zero and ignore writes. Every access outside the membership window is
answered in the cycle after the request, and a write is used from the
cycle after its request.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0600
     - ``LEARN_CONTROL``
     - RW
     - [0] learning enable, reset value 1. Writing 1 to [8] flushes the table (reads 0)
   * - 0x0601
     - ``LEARN_AGEING``
     - RW
     - [23:0] sweep period in ms, reset value 300,000. 0 stops ageing. A write restarts the period
   * - 0x0602
     - ``LEARN_STATUS``
     - RO
     - [10:0] valid entries, [16] clear in progress, [17] sweep in progress
   * - 0x0603
     - ``LEARN_QUERY_MAC_HI``
     - RW
     - [15:0] address bytes 0, 1
   * - 0x0604
     - ``LEARN_QUERY_MAC_LO``
     - RW
     - address bytes 2 to 5
   * - 0x0605
     - ``LEARN_QUERY``
     - RW
     - write 1 to [0]: look up the query address. Read: [0] hit, [1] port, [31] lookup pending. A write while pending is ignored
   * - 0x0606
     - ``LEARN_REFUSED``
     - RO
     - learns refused because both ways of the set were valid and seen
   * - 0x0607
     - ``LEARN_MOVES``
     - RO
     - learns that changed an entry's port
   * - 0x0608
     - ``LEARN_AGED``
     - RO
     - entries removed by ageing sweeps
   * - 0x0609
     - ``PCP_CLASS``
     - RW
     - [7:0] bit ``k`` set makes PCP ``k`` high class, reset value 0xF0

.. list-table:: Port ``p``, offsets from ``0x0640 + 0x20 p``
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``MCAST_FILTER_LO``
     - RW
     - multicast hash filter bits 31:0, reset value 0
   * - 0x01
     - ``MCAST_FILTER_HI``
     - RW
     - bits 63:32, reset value 0
   * - 0x02
     - ``RX_GOOD``
     - RO
     - frames received without error
   * - 0x03
     - ``RX_FCS_ERRORS``
     - RO
     - status FCS error, bit 27 clear
   * - 0x04
     - ``RX_RUNTS``
     - RO
     - status runt, bit 27 clear
   * - 0x05
     - ``RX_OVERSIZE``
     - RO
     - status oversize, bit 27 clear
   * - 0x06
     - ``RX_ERRORS``
     - RO
     - status RX_ER, bit 27 clear
   * - 0x07
     - ``RX_CUT``
     - RO
     - frames cut by the bridge or malformed, an overflowed frame (status bit 27) among them and in no other counter
   * - 0x08
     - ``FORWARDED``
     - RO
     - frames committed to either transit queue of the other port
   * - 0x09
     - ``FILTERED``
     - RO
     - unicast frames whose destination was learned on this port, not counting those dropped by membership
   * - 0x0A
     - ``TRANSIT_DROPS``
     - RO
     - forwarded frames refused by either transit queue
   * - 0x0B
     - ``HOST_DROPS``
     - RO
     - frames for the host refused by this port's host receive queue
   * - 0x0C
     - ``TO_HOST``
     - RO
     - frames committed to this port's host receive queue
   * - 0x0D
     - ``PORT_VLAN``
     - RW
     - [11:0] PVID, reset value 1, [15:13] default PCP of untagged frames, reset value 0, [16] membership filtering enable, reset value 0. Bit 12 reads as zero
   * - 0x0E
     - ``VLAN_INGRESS_DROPS``
     - RO
     - good frames dropped because this port is not a member of their VID
   * - 0x0F
     - ``VLAN_PORT_DROPS``
     - RO
     - good frames whose copy for the other port was withheld by its member bit or the PVID rule
   * - 0x10
     - ``VLAN_HOST_DROPS``
     - RO
     - good frames whose host copy was withheld by the host member bit
   * - 0x11
     - ``FORWARDED_HIGH``
     - RO
     - frames committed to the other port's high-class transit queue
   * - 0x12
     - ``STAMP_TIMEOUTS``
     - RO
     - host copies aborted because ``port_time`` did not answer within 32 cycles, or three requests were owed
   * - 0x13
     - ``TRANSIT_DOWN_DROPS``
     - RO
     - good frames not committed to the transit queues because the other port's ``port_up`` was low

.. list-table:: Membership window
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x3000 + v``
     - ``VLAN_MEMBER``
     - RW
     - members of VID ``v``: [0] port 0, [1] port 1, [2] host. Bits 31:3 read as zero

A read of ``VLAN_MEMBER`` is answered in the second cycle after the
request and a write in the third, because the table sits behind one RAM
port. A write reads the word holding two VIDs, replaces its own entry and
writes the word back. Ingress lookups are served before the host, and each
cycle in which one is granted delays the waiting read or write half by one
cycle. Each port asks once per frame, and its lookups are at least five
cycles apart, so a read is answered by the fourth cycle after the request
and a write by the fifth, well inside the register bus limit of 32 cycles.

A core reset clears the table to no member, one word per cycle for 2048
cycles after the reset ends. During the clear a read returns 0 and a write
is dropped without any error, also when only its read half fell in the
clear. No register shows the clear, so the host waits at least 42 µs
(2048 cycles and the reset synchronizer) after a core reset before it
writes the table. ``PORT_VLAN`` resets with filtering off, so frames are
not dropped by the clear unless the host turns filtering on during it.

A learn refused for a full set raises the switch's interrupt event. The
rules behind these registers (forwarding, learning, ageing, clearing and
the outcome of requests that meet) are in the specification, section
Switch.

Concurrent requests
-------------------

Host accesses never overlap (see SPI protocol), so requests meet only
between one host access and the hardware. Every write acts in one cycle,
and every read returns its register as it stood in one cycle, so a read of
one register is never torn. A value spread over several registers is
coherent only where a row says so: the wallclock and media count through
``TIME_CAPTURE``, a received frame while it stands in the window, and the
head timestamp until it is popped. A commit applies a flow's shadow in one
pipeline step, so it never sees half of a multi-word update written before
it.

No register is cleared by a read, so a counter has no read that can meet
its increment. Counters are RO and ignore writes, so a write cannot meet a
wrap either. A read in the cycle of an increment returns the old value,
and a saturating counter stays at 0xFFFF_FFFF. For the RW1C bits
(``IRQ_STATUS``, ``OVERLOAD``, ``FLOW_ERROR``, ``HOST_TX_ERROR``) an
event in the cycle of the clearing write wins, so no event is lost.

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
     - Decided in
   * - clearing write and source event in one cycle
     - ``IRQ_STATUS`` bit
     - the bit stays set, and ``IRQ_N`` stays low if it is enabled
     - ``host_regs``, ``irq_status``
   * - clearing write and a new overload in one cycle
     - ``OVERLOAD``
     - the flag stays set and bits 31:16 take the new tick
     - ``host_regs``, ``overload_flag``
   * - clearing write and a refused commit in one cycle
     - ``FLOW_ERROR``
     - bit 31 stays set and bits 7:0 take the refused flow
     - ``scheduler``, ``error_flag``
   * - clearing write and a refusal in one cycle
     - ``HOST_TX_ERROR``
     - the new bits are set
     - ``host_frames``, ``tx_error``
   * - shadow write to flow ``f`` while the scan runs
     - flow pipeline, flow ``f``
     - The two never share the pipeline, and either may go first with the
       same result. A request committed before the scan's tick pulse is
       applied from the shadow as it stood at that commit (a write after it
       first copies the shadow to the staged copy), and the write belongs
       to the next commit
     - ``calendar``, ``host_go``, ``scan_blocked``, ``snapshot_write``
   * - ``FLOW_COMMIT`` and a tick pulse in one cycle
     - commit count
     - the pulse takes the count before the commit, so the commit is taken
       at the next pulse
     - ``calendar``, ``pulse_commits``, ``pending_commits``
   * - ``FLOW_COMMIT`` after a tick pulse, before its scan reaches a flow
     - commit count
     - the scan compares stamps with the count of its own pulse, so no flow
       takes the commit before the next pulse, and every flow takes it then
     - ``calendar``, ``scan_commits``, ``late``
   * - commit request for an inactive flow with ``enable = 1``
     - wheel entry
     - active from the next tick pulse ``t``, first packet due at
       ``n0 + P`` (specification, Calendar)
     - ``calendar``, stage 5
   * - shadow or state read of a flow while the scan runs
     - flow pipeline
     - served between scan steps, within 31 cycles. Reads never write the
       flow state
     - ``calendar``, ``host_go``
   * - register access while a trace fetch runs
     - trace registers
     - answered in the next cycle as usual. ``TRACE_READ_ADDR`` and
       ``TRACE_READ_COUNT`` written now apply to the next FETCH
     - ``trace_regs``, ``request_data``, ``fetch_target``
   * - FETCH while ``FETCH_BUSY``
     - fetch buffer
     - ignored. The running fetch and ``FETCH_ERROR`` are unchanged
     - ``trace_regs``, ``request_valid``
   * - window read while a fetch writes the buffer
     - fetch buffer
     - a word already fetched reads new, one not yet fetched reads old, and
       the word written in the cycle of the read is undefined. Read the
       window only while ``FETCH_BUSY`` is clear
     - ``trace_regs``, ``u_buffer``
   * - ARM and STOP in one write
     - capture
     - STOP acts first. ARM then starts a new capture only if ``RUNNING``
       is clear and ``READY`` set
     - ``trace_capture``, ``arm_accept``
   * - ``MDIO_COMMAND`` start while busy, including the cycle in which the
       frame ends
     - MDIO master of the port
     - refused. The frame goes on or ends unchanged, and ``refused`` is set
     - ``mdio_master``, ``start``
   * - ``HOST_TX_SEND`` while a copy runs
     - staging buffer
     - refused with ``HOST_TX_ERROR[2]``, counted in ``HOST_TX_REFUSED``,
       interrupt event. The copy goes on unchanged. ``HOST_TX_STATUS[0]``
       is 1 from the access after an accepted send
     - ``host_frames``, ``send_refuse``
   * - ``HOST_TX_SEND`` after the copy ended, while earlier frames wait or
       are on the wire
     - transmit queue
     - accepted if the queue has the words and a descriptor, and queued
       behind them. A full queue refuses the send (``HOST_TX_ERROR[1]`` or
       ``[4]``)
     - ``host_frames``, ``room_short``, ``descriptors_short``
   * - staging write while a copy runs
     - staging buffer
     - taken if the copy has read that word, otherwise dropped with
       ``HOST_TX_ERROR[3]``, without a count or interrupt
     - ``host_frames``, ``staging_refused``
   * - a frame reaches a receive queue head while a frame stands in the
       window
     - receive window
     - it waits in its queue, and the window is unchanged until
       ``HOST_RX_POP``
     - ``host_frames``, ``window``
   * - window read during a copy into the window
     - receive window
     - reads as zero, like an empty window
     - ``host_frames``, ``read_ready``
   * - ``HOST_RX_POP`` during a copy, in the cycle it completes, or with
       the window empty
     - receive window
     - ignored
     - ``host_frames``, ``window``
   * - a second ``HOST_RX_POP``
     - receive window
     - releases whatever frame stands in the window by then, which can be
       the next frame. Pop once per ``HOST_RX_STATUS[0]``
     - ``host_frames``, ``window``
   * - ``TS_POP`` and a stored stamp in one cycle
     - timestamp FIFO
     - both act. The pop removes the old head, and the stamp joins the tail
     - ``host_frames``, ``store``, ``remove``
   * - ``TS_POP`` with the FIFO empty
     - timestamp FIFO
     - ignored. A stamp stored in the same cycle is kept
     - ``host_frames``, ``remove``
   * - stamp with the FIFO full (16), also in the cycle of a ``TS_POP``
     - timestamp FIFO
     - the stamp is lost and counted in ``TS_OVERFLOW``
     - ``host_frames``, ``lost``
   * - frame handed to the bridge with 8 entries in flight
     - in-flight FIFO
     - no entry is made. A frame that asked for a timestamp counts in
       ``TS_DROPPED``
     - ``host_frames``, ``push``, ``dropped_now``
   * - frame for the host with its receive queue full
     - host receive queue
     - refused, counted in ``HOST_RX_OVERFLOW`` of its port, interrupt
       event
     - ``switch_core``, ``host_rx_dropped``
   * - frame to record with no room in the trace buffer
     - trace capture
     - dropped, counted in ``TRACE_DROPPED``, ``OVERFLOW`` set and a gap
       record written (specification, Trace capture and HyperRAM)
     - ``trace_capture``, ``drops``
   * - stamp with no entry in flight
     - in-flight FIFO
     - discarded and counted in ``TS_UNMATCHED``
     - ``host_frames``, ``pop``
   * - ``TIME_SET_CTRL`` while an earlier time set waits for its media
       count load
     - timebase
     - the new set restarts the sequence. The wallclock takes the new
       value and the earlier load never happens
     - ``timebase``, ``load_pending``, ``load_countdown``
   * - a wallclock second in the cycle the time set acts, or after it and
       before the media count load
     - timebase
     - the set wins the cycle. A later second before the load cancels the
       load, and that second re-aligns the count
     - ``timebase``, ``advance``, ``media_load``
   * - ``TIME_TRIM`` while a new trim is being applied
     - trim multipliers
     - the pass restarts with the new value, and the earlier value is never
       used
     - ``timebase``, ``trim_applied``
   * - ``LEARN_QUERY`` while a lookup is pending
     - learning table
     - ignored
     - ``switch_regs``, ``query_pending``
   * - ``VLAN_MEMBER`` write while a frame of that VID is received
     - membership table
     - the frame uses the entry as read by its one lookup. With the frame's
       fourth word (or the status word of a shorter frame) taken from the
       receive bridge in cycle ``t``, the lookup reads the table in ``t +
       3``, or ``t + 4`` when the other port's lookup has that cycle
       (later only while a cut frame's lookup is unanswered). It
       sees the write exactly when the write half of the host access came
       in an earlier cycle, and a later write changes nothing for the
       frame, also when it lands before the status word
     - ``vlan_table``, ``lookup_grant``, ``host_write_grant``;
       ``switch_ingress``, ``member``
   * - ``PCP_CLASS`` or ``PORT_VLAN`` write while a frame is received
     - ingress settings
     - ``PCP_CLASS``, the default PCP and the filtering enable of the
       ingress port are read in the decision cycle ``d`` (specification,
       Settling a frame). The PVIDs of both ports are read once, in the
       cycle in which the lookup is asked (``t + 2`` with ``t`` as above).
       A write is used when its request cycle comes before the reading
       cycle, so one ``PORT_VLAN`` write between ``t + 2`` and ``d`` gives
       the frame the old PVID and the new default PCP and filtering enable
     - ``switch_ingress``, ``member_vid``, ``vid_matches_other``,
       ``high_class``, ``vlan_drop``
   * - commit of a changed ``FLOW_VLAN`` while the flow is in the calendar
     - flow configuration
     - applied at a packet boundary with the rest of the configuration
       (specification, Calendar), never half. The new generation and the
       tag bit of the flow state (``FLOW_STATE[4]``) change in one
       pipeline step. A packet already queued keeps its old length and tag
     - ``calendar``, stage 5, ``copies``, ``write_word.vlan``
   * - ``VLAN_MEMBER`` read or write, or an ingress lookup, during the
       clear after a core reset
     - membership table
     - a read returns 0 and a write is dropped, also when only its read
       half fell in the clear. A lookup reads no member
     - ``vlan_table``, ``clearing``, ``host_cleared``,
       ``answer_cleared``
   * - ``VLAN_MEMBER`` write and an ingress lookup waiting in one cycle
     - membership RAM port
     - the lookup goes first and delays the waiting read or write half by
       one cycle. A lookup granted between the two halves reads the old
       word. The write puts back the word of its read half with only its
       own entry replaced, and the host is the only writer after the
       clear, so the neighbouring VID of the word is never lost
     - ``vlan_table``, ``host_read_grant``, ``host_write_grant``,
       ``host_word``
   * - access to 0x0500–0x3FFF or a unit range while the core is in reset
     - register bus
     - answered by the host bridge in the next cycle, reads as zero, writes
       dropped. An access cut by the reset ends the same way
     - ``host_regs``, ``forward``
