Verification plan
=================

The reference is a bit-exact C++ model of the media clock, the schedule and
the frames (``model/``). The top-level testbench (``tb/top/``) drives the
real top level through its pins in Verilator and hands every frame seen on
the RGMII pins to the model's scoreboard through DPI.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Model
     - Pins
     - Behaviour
   * - oscillator
     - ``CLK_25M``
     - 25 MHz
   * - RGMII PHY, two
     - ``RGMII*_TXC``, ``TXD``, ``TX_CTL``, ``RXC``, ``RXD``, ``RX_CTL``
     - decodes transmit bytes on both TXC edges and checks TXC against TXD (data stable a quarter period around each edge), preamble, SFD, FCS and gap. Drives RXC at 125 MHz with a set ppm offset (+50 on port 0, -50 on port 1) and in-band status (link up, 1000 Mb/s, full duplex) between frames. Records, in both directions, the rising clock edge of the first preamble byte and of the first byte after the SFD
   * - TDM codecs, 32 lanes
     - ``TDM_SDIN``, ``TDM_BCLK``, ``TDM_FS``
     - clocked by our BCLK and FS. A frame's media count is that of the reference edge nearest its start. Drives the pattern ``sample(c, m)`` of the specification's stated load section on the falling edge of BCLK
   * - jitter cleaner
     - ``REF_48K``, ``AUDIO_CLK``, ``JC_LOCK``
     - generates 24.576 MHz locked to the reference so that a frame starts about two audio cycles after its edge. Can hold the frame start at a set number of audio cycles after the edge, and can stop
   * - SPI host
     - ``SPI_*``
     - 8 MHz, samples MISO exactly at the SCLK rising edge. Configures ports and every flow over SPI with the words the model gives
   * - HyperRAM
     - ``HR_*``
     - ``tb/top/hyperram_model.sv`` (see Unit testbenches), with every protocol and timing check it has. The trace cases read its memory directly
   * - MDIO PHYs, two
     - ``PHY*_MDC``, ``PHY*_MDIO``
     - clause 22 register models at PHY addresses 1 and 3 behind a pull-up. They check MDC (period at least 400 ns, high and low at least 160 ns) and a driven MDIO bit 10 ns before and after its rising MDC edge, and drive each read bit 150 ns after the rising edge

The testbench reads two internal signals by hierarchical reference in
every case: the media count at each reference edge, and ``valid_from``
when ``audio_valid`` rises. The cases ``full_size_transit`` to
``jump_transit`` also sample, at every falling core clock edge, the gates'
``rd_start`` strobes, the host queues' ``rd_drop`` and head valid, the
scheduler's ``gate_hold`` and drops at dispatch, the egress discards, the
tick strobes and port 0's look-ahead figure of the next tick. Everything
else is seen at the pins.

Scoreboard interface
--------------------

All times are in picoseconds of simulation time.

.. list-table::
   :header-rows: 1

   * - DPI function
     - Called
   * - ``void aoip_setup(int variant, int trim_ppb)``
     - once. Variant 0 is the stated load, 1 the one-bank map, 2 two 48 × 8 flows at offset 0 on each port (flows 0, 1, 128 and 129) with every other flow disabled, 3 the tagged load: every flow of port 0 tagged with PCP 5 and VID 100, and port 1's flows by flow number modulo 3 tagged with PCP 5 and VID 101, priority-tagged with PCP 6 and VID 0, and untagged
   * - ``int aoip_flow_word(int flow, int word)``
     - shadow configuration word 0 to 10 of a flow, as written over SPI. Every case writes all 11 words of every flow, because the shadow RAM has no reset value and an unwritten ``FLOW_VLAN`` would give random tags
   * - ``void aoip_switch_reset()``, ``int aoip_switch_write(int address, int value)``
     - once after ``aoip_setup``, and at each SPI write of ``PCP_CLASS``, ``PORT_VLAN`` or ``VLAN_MEMBER``
   * - ``int aoip_switch_rule(int port, int tag_present, int tci, int forward)``
     - for each frame sent into the switch, with ``forward`` [0] and [1] the release 1.0 forwarding to the other port and to the host. Returns the copies that the VLAN rules allow, [0] other port and [1] host, [2] high class, [3] may be learned, [4] to [6] a count in ``VLAN_INGRESS_DROPS``, ``VLAN_PORT_DROPS`` or ``VLAN_HOST_DROPS``, [10:8] the PCP and [27:16] the frame VID
   * - ``int aoip_port_word(int port, int word)``
     - 0 ``PORT_MAC_HI``, 1 ``PORT_MAC_LO``, 2 ``PORT_IP``
   * - ``int aoip_sample(int channel, longint mc)``
     - the TDM pattern
   * - ``void aoip_commit(longint t)``
     - when the SPI write of ``FLOW_COMMIT`` ends (CS# rises)
   * - ``void aoip_tick(longint mc, longint t, int jump)``
     - at each rising edge of ``REF_48K``, ``t`` the edge time less two core periods (the timebase flop and the pin flop), so ``t`` is ``D`` for due tick ``mc``
   * - ``void aoip_audio(int valid, longint valid_from, longint t)``
     - when ``audio_valid`` changes
   * - ``void aoip_frame_begin(int port, longint t)``
     - at the SFD
   * - ``void aoip_frame_byte(int value, longint t)``
     - each byte after the SFD, FCS included, ``t`` when its last nibble is taken
   * - ``int aoip_frame_end(longint t)``
     - at the end of TX_EN. Returns the errors found in the frame
   * - ``int aoip_finish(longint t)``
     - at the end. Prints the summary and returns the total error count

A frame's calls carry no port after ``aoip_frame_begin``, so each PHY
model hands a frame over whole, with the times it recorded, when TX_EN
falls. A jump tick whose phase leaves ``REF_48K`` high has no edge. The
testbench then reports it from the media count itself.

Checks
------

For every frame the scoreboard finds the flow by its SSRC and checks:

* the FCS, and every byte against the model's frame for that flow,
  sequence number and first sample, with samples below ``valid_from``
  zero;
* the first frame of a flow after a commit: its first sample is the first
  boundary ``n0 ≥ t + 2`` for ``t`` the first tick after the commit (or
  the next tick, where that came within 1 µs of the commit), advanced by
  whole packet times until ``T ≥ valid_from + 2``, and its sequence number
  is ``initial_seq``;
* every later frame: first sample advanced by exactly ``P``, sequence by
  exactly one, except across an audio resume or a jump, where the first
  sample is the first boundary with ``T ≥ valid_from + 2`` and ``T ≥ t_jump
  + 2 + P``, and the sequence still advances by exactly one;
* per port, ``(T, wire bytes, flow)`` strictly increasing from frame to
  frame, where frames of a count before a jump come ahead of the later
  count's;
* the last payload byte (the byte before the FCS) leaves by ``D(T) + 25
  µs``.

A frame is matched to its packet by the 32 bits of its timestamp, so frames
of the count before a jump, which are legal after it, find their packets.
Some packets may be in an engine when audio is lost or the count jumps. Let
``c`` be the last tick reported before ``audio_valid`` fell, or before the
jump tick. A packet of that count with due tick ``T`` from ``c - 1`` to
``c + 1`` may carry a payload that matches the model up to some sample and
is zero in that sample and every later one, with the UDP checksum and FCS
of those bytes. Its sequence number must still follow the flow's previous
frame. Where a jump replaced the due tick, ``D(T)`` is the time of tick
``c`` plus ``T - c`` tick periods at the run's trim (20.833 µs at zero).

A packet that should have been sent and has not appeared by ``D(T) + 25
µs + 30 µs`` is reported missing. A frame that matches no flow, or repeats
a sequence number, is an error. ``aoip_finish`` reports, per port, the
frames checked and the smallest margin to ``D + 25 µs`` over every tick
with three plus three frames, and prints ``N passed, N failed`` counted
in frames.

Model tests and known-answer frames
-----------------------------------

The model builds a tagged flow frame with TPID 0x8100 and the TCI (PCP, a
zero DEI and the VID) after the source address, 58 + 3PC bytes before the
FCS and 82 + 3PC bytes on the wire. The heap order and the load figures use
the tagged length. ``aoip_flow_field`` takes the tag fields as fields 8
(tag present), 9 (PCP) and 10 (VID).

The switch rule (``model/switch_rule.cpp``) is the model's reading of the
VLAN rules of the specification's section Switch, and the top-level cases
judge every transit and host frame by it through ``aoip_switch_rule``. It
holds ``PCP_CLASS``, ``PORT_VLAN`` and the membership table as the host
writes them, and from a frame's port, tag and release 1.0 forwarding gives
its class, its copies, whether it may be learned and the drop counters it
moves. Its unit tests (``model/test/test_switch_rule.cpp``) check the
reset values, the class of every PCP, forwarding with filtering off,
membership of the ingress port, the other port and the host, the PVID
rule, and the encoding of the returned word. The rule does not cover
``TRANSIT_DOWN_DROPS``, ``STAMP_TIMEOUTS``, or a frame whose lookup meets
a membership write.

The known-answer frames in ``tests/cases/kat`` are written by
``gen_kat.py``, which shares no code with the model. It builds the headers
and checksums itself and takes the FCS from Python's ``zlib.crc32``. The
tagged frames are:

* ``tagged_6x8.hex``, PCP 5 and VID 100;
* ``tagged_48x4_vid0.hex``, priority-tagged (PCP 6, VID 0), with a
  timestamp past 2^32;
* ``tagged_48x8.hex``, PCP 7 and VID 4094, the largest flow frame;
* ``untagged_fields_ignored.hex``, PCP and VID set with the tag off, which
  must equal ``stated_6x8.hex``.

``make model-test`` writes the frames again into the build folder, and
``kat_files_current`` fails unless they equal the committed files.
``kat_frames`` compares the model's frame of each file's flow with it byte
for byte. The bad inputs are copies of ``tagged_6x8.hex`` edited in
``kat_detects_tag_changes``: the TPID, a TCI byte, and the file's PCP, VID
and tag fields, each of which the comparison must reject.
``tb_packet_engine`` reads the same files (see Unit testbenches).

Top-level cases
---------------

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
     - Short form (CI)
     - Long form
   * - ``stated``
     - the stated load on both ports, 256 flows, matches the model byte for byte, on time
     - 2 ms of traffic
     - 20 ms (``make sim-long``)
   * - ``one_bank``
     - every flow's channels in bank 0: the crossbar's per-port grant keeps both ports' worst ticks inside ``D + 25 µs``
     - 2 ms
     - 20 ms
   * - ``slip``
     - the jitter cleaner holds the TDM frame 8 audio cycles behind its tick, the slip limit, without a re-alignment
     - 2 ms
     - 20 ms
   * - ``two_large``
     - two 48 × 8 flows due at the same tick on each port and no other flow: both frames leave by ``D + 25 µs`` because all but the last sample are gathered before ``D``
     - 4 ms
     -
   * - ``second``
     - a time set to 3 ms before a second boundary with a trim: the tick of the boundary is issued once, no packet is lost or late across it
     - trims 0 and +25,000 ppb
     -
   * - ``audio_stop``
     - the audio clock stops for 5 ms in mid-traffic and returns at a new phase: every flow resumes within 2 ms of the return, a packet in flight at the loss ends in zeros, the first packet after the return holds zeros below ``valid_from``, and IRQ_N falls with audio lost, audio resumed and clock lost in ``IRQ_STATUS`` (review rows 4 and 8)
     - 5 ms stop, 3 ms after
     - 10 ms after, transit at line rate
   * - ``audio_flaps``
     - four stops of 60, 25, 150 and 400 µs with 250, 400 and 120 µs of clock between them: after the fourth return every flow resumes within 2 ms with zeros below the last ``valid_from``, and ``AUDIO_LOST_COUNT`` equals the falls of ``audio_valid`` (review row 8)
     - 3 ms after
     - 10 ms after
   * - ``audio_reset``
     - ``CONTROL`` holds the audio domain for 1 ms with its clock running: audio lost and audio resumed are raised and clock lost is not, and ``STATUS`` keeps the audio clock present (review rows 4 and 8)
     - 3 ms after
     - 10 ms after
   * - ``rxc_stop``
     - each PHY's RXC stops in turn and returns at a new phase: the other port meets every deadline, the stopped port's flows resume within 2 ms with unbroken sequence numbers, and link change and clock lost are raised
     - 300 µs stops
     - 5 ms stops
   * - ``link_loss``
     - port 0's in-band status goes down at the reference edge of a 3 + 3 due tick, when that batch is built, and comes back: port 1 meets every deadline, port 0 discards the batch (``FRAMES_DISCARDED``), resumes within 2 ms with unbroken sequence numbers and raises link change (review row 6)
     - 1 ms down
     - 100 ms down, transit at line rate
   * - ``reset_ports``
     - tx0, tx1, rx0, rx1 and hram held alone by ``CONTROL`` in mid-traffic. A tx reset may cut the frame on the wire, and the port resumes within 2 ms. At an rx reset a frame is arriving and counts in ``RX_CUT``, a frame that starts on the first RXC falling edge after the release is received or dropped uncounted, and one 5 µs later is received (``RX_GOOD``). The hram reset clears ``READY`` in ``TRACE_STATUS`` while held and the HyperRAM model sees the device initialised again, with ``READY`` back 500 µs after the release, while every other domain runs undisturbed (review row 5)
     - 200 µs holds
     - 1 ms holds
   * - ``reset_core``
     - ``CONTROL`` holds the core for 100 µs in mid-traffic, asserted halfway through the low half of the reference: the timebase and the flow table restart, the first access after the release reads no active flow in ``FLOW_STATUS``, the host writes every enabled flow's control word and commits, each flow starts again at ``initial_seq`` within the activation bound, and no slip is reported (review row 5)
     - 3.5 ms after
     - 10 ms after
   * - ``overload``
     - port 0's flows 0 to 19 are committed again as 48 × 8 at offset 0, 20 frames due at one tick: port 0 raises ``OVERLOAD`` and counts late frames, port 1 meets every deadline with ``FRAMES_LATE`` at zero and ``OVERLOAD`` clear (review rows 7 and 12)
     - 3 ms after
     - 20 ms after, transit at line rate
   * - ``recommit``
     - live flows are committed again: flow 0 from 6 × 8 to 48 × 8 while its next packet waits, flow 1 to 12 × 4, flow 20 from 48 × 4 to 6 × 8, flow 21 removed, header fields of flow 140, and ``P`` = 7 refused for flow 5 (``FLOW_ERROR``, commit refused). A second commit turns flows 0 and 140 back. Every frame matches the generation the model gives it (review row 13)
     - 2.5 ms after each
     - 5 ms after each
   * - ``spi_load``
     - SPI transactions back to back at 8 MHz during the stated load: ``STATUS``, ``IRQ_STATUS``, flow state and counter reads, ``TIME_TRIM`` writes of 0 and ±200 ppb, and a shadow write read back and committed in every round, with no frame late
     - 4 ms
     - 20 ms, transit at line rate
   * - ``host_frames``
     - under the stated load and transit, the host sends PTP frames (90 and 126 bytes, each with a timestamp request) and host frames (60 to 826 bytes) to both ports' queues through the staging window, and each leaves on its port byte for byte. The PHY models send frames that the switch traps for the host: PTP over Ethernet (event, general, tagged) and over UDP (ports 319 and 320), the port's own address (UDP, IPv4 and other), the other port's address, link-local, broadcast and a group set in ``MCAST_FILTER``, and one group outside it, which must only be forwarded. The host reads each through the window and checks every byte, ``HOST_RX_FRAME``, ``HOST_RX_TCI`` and the receive time. ``HOST_TX_QUEUED``, the gate's ``SENT`` counters, ``HOST_RX_FRAMES``, ``TO_HOST`` and the timestamp and frame interrupt bits must agree, and no frame is late
     - 4 + 4 sends and 8 trapped frames per port, transit at half line rate
     - 30 ms, transit at line rate
   * - ``host_aged``
     - review row 14: 24 flows of 6 × 8 and 96 of 48 × 4 per port, no transit. A full-size host frame on each port never starts and is dropped as unfit 25,000 cycles (0.5 ms) after it reached the head (``HOST_UNFIT`` 1, ``HOST_AGED`` 0, ``TS_DROPPED`` with its tag), the two host frames behind it leave after the drop, and PTP frames sent while it waits leave with their timestamps within 25 µs of their ``HOST_TX_SEND``. A host frame that never starts pushes no batch, so a PTP frame waits at most for the batch on the line and its window, about one tick period, to which we add the copy and the egress latency
     - 6 ms
     -
   * - ``mdio``
     - reads and writes of three registers and of the identifier on each port, read back from the PHY model's registers, a read from an absent PHY (``no response``), a command while busy (``refused``, the frame under way unchanged), a write without the start bit, and both ports at once. Busy lasts about 30.7 µs, and ``IRQ_STATUS`` shows both command ended bits
     - one pass
     -
   * - ``rx_errors``
     - transit at 60 % with every fifth frame bad (FCS, runt, oversize in turn), three frames with RX_ER (in the first data byte, the data and the FCS) on each port, a burst on port 0 that ends after 300 of its 604 bytes as the link goes down, and a frame on port 1 cut by its RXC stopping. Every receive MAC counter (0x0780) and switch counter (0x0640) must equal what was sent, ``FORWARDED`` the good transit frames, ``TO_HOST`` zero, and no bad frame is forwarded or trapped. The frame cut by the link loss counts as an FCS error, our reading of Frame reception (the body is every byte of the burst), and the one cut by the clock stop in ``RX_CUT``
     - 300 µs outages
     -
   * - ``trace``
     - a capture of port 1's egress for 1 ms under the stated load, line-rate transit and host frames. Every record in the HyperRAM model must equal the frames at the pins in order (class, port, length, record number, bytes and zero padding), with no gap record and ``TRACE_DROPPED`` zero, from the first frame more than 3 µs after ARM to the last frame more than 16 µs before STOP, and the wire start must be within -10.7 and +13.3 ns of the first preamble byte's TXC edge (the limit of the specification's Wire start time). Trace words from the middle of the capture (256 from ``TRACE_WRITE_POINTER`` / 2 rounded down to 16) and then words 0 to 39 are fetched and read through the window, and must equal the memory, with buffer words 40 to 255 keeping the first fetch's values
     - 1 ms
     - 10 ms of port 0
   * - ``full``
     - the stated load on both ports with line-rate transit, host frames both ways with timestamps, and a 50 ms trace of port 0 in the middle, compared as in ``trace``
     -
     - 200 ms
   * - ``full_size_transit``
     - the stated load on both ports under line-rate transit both ways of full-size frames, 1522 and 1518 bytes with the FCS in turn (``+transit_mix=full``). Once every flow has sent, the full-size frames forwarded to each port are counted over a window of ``W`` ticks. They must number from ``floor(0.25 W) - 3`` to ``ceil(0.269 W) + 3``: the rates of the specification's Windows section at the latest and the earliest hand-over, and three frames either side, because a window can cut the 12-tick pattern of three frames at each end. Every fourth frame is then a shorter one of 64 to 1200 bytes. No audio frame may be late or lost, every forwarded frame must equal its sent frame, in order, the good frames not forwarded must equal the transit queue's refusals and the gate's aged and discarded counts, ``TRANSIT_UNFIT`` must read zero and ``TRANSIT_SENT`` must equal the transit frames at the pins (review row 2)
     - 3 ms window, then 1 ms with shorter frames
     - 40 ms window, then 8 ms
   * - ``host_full_size``
     - review row 14 load as in ``host_aged``, each port in turn. A 1518-byte host frame never starts and is dropped into ``HOST_UNFIT`` 25,001 to 25,004 cycles after it became the head, the two host frames behind it leave after the drop, and PTP frames sent while it waits leave within 25 µs of their send (a tick period for the window after the batch on the line, with the copy and the egress latency). A 1120-byte host frame then waits behind a blocking frame, with the head and age limits off, while a PTP frame is staged. An age limit between the two frames' ages drops the blocker, and the PTP frame is sent as the gate chooses the 1120-byte frame. The 1120-byte frame must leave, and the PTP frame must leave within 47.1 µs of its send, the specification's 2,270 cycles from the head with the copy and 1 µs for the write. ``HOST_AGED`` must count the blockers alone, the other drop counters must read zero and the ``SENT`` counters must equal the frames at the pins (review rows 14, 45 and 49)
     - one round a port
     - four rounds a port
   * - ``link_down_worst``
     - the worst case of the drops at dispatch for a down port (review rows 39 and 48). At the stated load a port queue holds at most the six entries of one batch, because a packet is inserted a tick before it is due, so port 0's 128 flows are committed again at offset 0, the 48-sample flows first and the 6-sample ones 84 ticks later, and all 128 packets fall due at one tick ``T``, a 3 + 3 tick of port 1. Port 0's in-band status goes down 3.5 µs after the pulse of ``T - 1``, after the scan has inserted the 128 entries and before the first is dispatched. All 128 must be dropped at dispatch, ``FRAMES_DISCARDED`` must rise by those drops and the egress discards, and with the frames started they must account for the 128 entries. Port 0's look-ahead figure of ``T`` must be back at zero at its pulse, and ``OVERLOAD`` must name ``T``. The stated offsets are committed back while the link is down. Port 1 must meet every deadline, and every flow of port 0 must go on after the return with the next sequence number
     - 1.5 ms down
     - 20 ms down
   * - ``jump_transit``
     - the stated load under line-rate full-size transit both ways, and time sets that move the media count forward by 6 and by 20 ticks, 9 µs after a pulse, and in the long form also 2 and 15 µs after one (review row 42). No non-audio frame may be chosen in a cycle after one with ``gate_hold`` high, nor from a jump pulse to the second pulse after it. ``GATE_STATUS`` must show the hold just after each jump and not 1.5 ms later, and ``gate_hold`` must rise on both ports. Every frame of the batch on the line at the jump must leave, and so must every frame of the batch being built when the jump lands after the scan (within 296 cycles of the pulse), because none is old enough for the stale rule. ``FRAMES_STALE`` must read zero, and no audio frame of either count may be late. A jump inside the scan drops ``audio_valid``, and the flows scanned after it skip the batch being built
     - +6 and +20 ticks
     - both at three phases, 3 ms apart
   * - ``vlan_load``
     - the model's tagged load (``aoip_setup`` variant 3). Every frame matches the model byte for byte and none is late or missing, ``FLOW_VLAN`` reads back as written, ``FLOW_STATE`` bit 4 follows each sampled flow's tag, every audio frame of port 0 and some of port 1 carry a tag at the pins, and entry 0 of each port's look-ahead (``gate_wire_cycles[p][0]``) reaches zero in every tick period from the 13th cycle after its pulse (review row 10). The smallest margin of each port is reported
     - 2 ms
     - 20 ms
   * - ``vlan_one_bank``
     - the tags of ``vlan_load`` on the one-bank map, every channel in bank 0
     - 2 ms
     - 20 ms
   * - ``vlan_recommit``
     - under line-rate transit of both classes both ways, a commit adds tags (flows 130 and 146), changes them (128 to VID 0, 144 to VID 1) and removes them (0, 129 and 145), and VID 4095 with the tag on is refused for flow 5 (``FLOW_ERROR`` 80000005; the word is written to the chip alone and then restored in the shadow). A second commit tags flow 0 again, untags 130, changes the VID of 146 and makes flow 1 a tagged 12 × 4 flow. Every frame matches the generation the model gives it with unbroken sequence numbers, ``FLOW_STATE`` bit 4 follows, transit frames are forwarded both ways after each commit, and the look-ahead check of ``vlan_load`` holds throughout (review row 10)
     - 1.5 ms after each
     - 5 ms after each, full-size transit
   * - ``two_classes``
     - port 0 receives a 1522-byte frame with PCP 5 (high class) as every 800th frame, and 64-byte frames with PCP 1 or untagged (low class) between them, at line rate, with every flow of port 1 tagged. Every high-class frame is forwarded within the high-class wait limit, from the end of the frame at port 0's pins to its first preamble byte at port 1's. ``TRANSIT_HIGH_AGED``, ``TRANSIT_HIGH_DISCARDED`` and ``TRANSIT_HIGH_UNFIT`` read zero, ``TRANSIT_HIGH_SENT`` equals the high-class frames at the pins and ``FORWARDED_HIGH`` those sent. The low-class frames not forwarded must equal the queue refusals and the gate's aged, discarded and unfit counts of both classes. Transit order is checked within each class, and no audio frame is late (review row 11)
     - 5 ms
     - 50 ms
   * - ``two_classes_host``
     - the 64-byte low-class transit of ``two_classes`` on port 0, and full-size (1518-byte) host frames sent to port 1. Each host frame leaves byte for byte within the same limit, and ``HOST_AGED`` and ``HOST_UNFIT`` read zero (review row 11)
     - 2 frames
     - 12 frames
   * - ``membership``
     - transit both ways while the rules change. Each change is made with the PHY models' transit streams empty, while audio runs. In turn: filtering off with VID 20 frames from port 0 (forwarded); filtering on with port 0 no member of VID 20 (dropped, ``VLAN_INGRESS_DROPS``); a frame from a port 0 address entering port 1 in VID 40, of which port 1 is no member (dropped and not learned, and four frames from port 1 to that address, in the high class because port 1's low-class stream keeps port 0's low-class queue full, are still forwarded, review row 12); untagged and VID 0 frames with unequal PVIDs (withheld, ``VLAN_PORT_DROPS``) and with equal PVIDs (forwarded, review row 13); double-tagged frames with the outer VID a member and not; VID 4095 a member and then not; broadcasts in a VID without and with the host member bit (``VLAN_HOST_DROPS``, and the host copies read back through the window with their TCI); and filtering off again. ``PCP_CLASS``, ``PORT_VLAN`` and ``VLAN_MEMBER`` are read after reset and after each write. Every frame is judged by the model's switch rule, no withheld frame may be forwarded, and the three drop counters, ``TO_HOST`` and ``FORWARDED_HIGH`` must equal the rule's counts
     - 3.2 ms, transit at 40 %
     - 20 ms, transit at line rate
   * - ``vlan_ptp``
     - the host sends tagged (TCI E00A) and untagged PTP frames with timestamp requests to both ports, and the PHY models send tagged and untagged PTP event frames for the host. Every stamp is within the limits of the host cases, and in both directions the range of the tagged stamps lies within 4 ns of the untagged ones' at either end
     - 4 sends and 4 trapped frames a port
     - 24 of each
   * - ``vlan_full``
     - as ``full`` with the tagged load, full-size transit of both classes at line rate both ways (every seventh frame double-tagged), tagged PTP frames from the host, and a 50 ms trace of port 0
     -
     - 200 ms
   * - ``gate_order``
     - six flows a port (P = 6, C 1 to 4, offsets 0 to 5), so the look-ahead is never zero, and the gate's PTP and host age and head limits at 0. With ``EGRESS_RESERVE`` 5,000 holding every head, six 64-byte host frames are sent, host and PTP in turn, and two ticks later the reserve returns to 25: they must leave PTP, PTP, PTP, host, host, host. Then five frames of each class (60 to 180 bytes, transit received on the other port with PCP 5 and PCP 1) must leave as five PTP, five host, five high-class and five low-class frames. Both ports; the gate's sent counts must equal the frames at the pins, and transit frames leave byte for byte
     - both backlogs
     -
   * - ``rx_runts``
     - 120 bursts of 1 to 8 bytes after the SFD into port 0, each after 0 to 2 preamble bytes and before 1 to 4 idle bytes, then a good 64-byte frame. ``RX_OVERFLOW`` must be above zero, ``RX_RUNTS``, ``RX_OVERFLOW`` and ``RX_GOOD`` must add up to 120 or 121, and the switch ingress's ``RX_RUNTS``, ``RX_FCS_ERRORS`` and ``RX_GOOD`` must equal the MAC's, with its ``RX_CUT`` at most ``RX_OVERFLOW``
     - 121 frames
     -

Every robustness case waits 2 ms after the first frames, so every flow has
sent before its first event. The testbench tells the scoreboard what it does
to the chip, and the scoreboard decides from that which packets may be
missing:

* A port going down or coming up is reported with a settling time (2 to 60
  µs by cause). Packets not yet on the wire when the port goes down, and
  packets of the ticks inside the settling time, may be missing. Every
  other packet is required. A port coming back is reported 8 µs before its
  link or clock returns, so that a scan which sees it rise halfway finds
  its packets expected. After a link loss the settling time is 24 µs,
  because ``rgmii_rx`` reads the in-band link status only between frames,
  and the PHY model may start a transit frame of up to 1,600 bytes
  (12.9 µs) as the link returns.
* An audio loss is seen from ``audio_valid``, as before.
* Inside a tx or core reset a frame on the wire may be cut. A cut frame
  that reached its sequence field must carry the flow's next number. One
  cut before byte 46 lets that flow's next frame skip one number, because
  the cut frame used it. A damaged frame outside a reset is an error.
* A core reset restarts the model at the release with the shadow it
  holds, so each flow's first frame after the new commit must carry
  ``initial_seq``.
* The first frame of every flow after a return is timed to its last
  payload byte. The limit is 2 ms, and after a core reset, counted from the
  host's commit, the activation bound of 2 ``P`` + 3 ticks and 25 µs
  (2.09 ms for ``P`` = 48).

Commits during traffic are written so that CS# rises neither in the last
1.5 µs before a tick nor in the first 0.5 µs after one, so the model and
the chip take each commit at the same tick.

The host cases (``host_frames`` to ``full``) first set the wallclock 100 µs
before a second boundary, at zero trim. PPS rises one core cycle after the
cycle in which the seconds advance, so the PPS edge less 20 ns is the whole
second, and each later core edge adds exactly 20 ns. Every timestamp is
turned back into simulation time this way and compared with the PHY
model's pin time, the rising TXC or RXC edge that carries the low nibble
of the first byte after the SFD. Transmit stamps must lie within -5 and +4
ns of it. Receive stamps must too, widened by 100 ppm of the frame's length
plus 2 µs, because the receive clocks drift. At the pins, host frames are
told apart by their source address, transit frames, frames for the host
alone and frames sent with errors by their EtherType, and audio frames go
to the scoreboard as before.

``make sim-metastable`` builds the testbench with ``-DAOIP_METASTABLE`` in a
second object folder and runs the clock-stop, link and reset cases on two
seeds with a window of 30 % (``tests/cases/top/metastable``). It is not in
CI.

``make sim-bad`` runs the bad inputs in ``tests/cases/top/bad``, each of
which must fail with the message its ``# expect:`` line names. For the
robustness cases they are register checks that expect the opposite outcome
(``+expect_wrong``), a resume limit of 500 µs, cut frames not announced, no
lateness allowed under overload, a ``valid_from`` one sample off, a link
loss reported 500 µs late, and the named inputs of the sections below.
A bad input with several ``# expect:`` lines must give a line for each. It
is not in CI.

Bad inputs of the host cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most bad inputs of the host, MDIO, receive error and trace cases are named
in ``+bad=``. Each moves one expectation, or disturbs one thing that a
check sees, at its first use only, so that one check fails with its own
message while the design runs as before. The testbench prints a line for
each input it applies, and ``tb/top/run_bad.sh`` counts a case as caught
only when every input it names was applied and every expected line is in
the log.

The MDIO line faults are made at port 0's pins, each in one more frame
after the case's own checks. MDC is forced, and MDIO is driven beside the
station. Verilator resolves the two drivers as a wired OR, so a fault can
raise a bit that the station drives low or pull down a bit that nothing
drives, and the faults are chosen that way. The trace faults from
``TRACE_TYPE`` to ``TRACE_STOP_FRAME`` each compare the same capture once
more, with the change at the middle record where it applies, and cost no
simulated time.

Every check of these cases is listed below with the bad input that was
seen to make it fail, all in one run of ``make sim-bad`` (22 of 22 caught)
on the testbench that adds the named inputs, built over 207f048.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Case file
   * - ``HOST_TX_QUEUED`` equals the sends
     - one more send expected (``HOST_TX_QUEUED``)
     - ``host_checks``
   * - ``HOST_TX_ERROR``, ``HOST_TX_REFUSED`` and ``HOST_TX_DROPPED`` read zero
     - each expected to read 1 (``HOST_TX_ERROR``, ``HOST_TX_REFUSED``, ``HOST_TX_DROPPED``)
     - ``host_checks``
   * - the gate's ``SENT`` counts equal the host frames seen at the pins
     - one more frame seen (``GATE_SENT``)
     - ``host_checks``
   * - the gate's aged and discarded counts equal the queued frames never seen
     - one more frame not seen (``GATE_DROPPED``)
     - ``host_checks``
   * - ``PTP_AGED`` and ``HOST_AGED``
     - outcome inverted (``+expect_wrong``)
     - ``host_aged``
   * - no host frame is wrong at the pins
     - one more wrong frame counted (``HOST_WRONG``)
     - ``host_checks``
   * - each host frame at the pins equals its queued bytes
     - one expected byte changed (``+host_corrupt``)
     - ``host_frames``
   * - each host frame has its queued length
     - one byte added to an expected PTP frame (``HOST_LENGTH``)
     - ``host_checks``
   * - each host frame leaves on the port it names
     - a frame that names the other port (``HOST_PORT``)
     - ``host_checks``
   * - no host frame leaves unqueued or twice
     - a frame sent without its expectation (``HOST_UNEXPECTED``)
     - ``host_checks``
   * - no PTP frame waits more than 25 µs behind the full-size frame
     - a limit of 1 µs (``+ptp_wait_limit_us=1``)
     - ``host_aged``
   * - both host frames behind the full-size frame leave
     - three expected (``HOST_BEHIND``)
     - ``host_aged_checks``
   * - ``TS_DROPPED`` and ``TS_DROPPED_TAG`` name the aged frame
     - two expected, and the tag's bit 0 changed (``TS_DROPPED``, ``TS_DROPPED_TAG``)
     - ``host_aged_checks``
   * - PPS rises at the second boundary after the time set
     - the time set taken 1 ms later (``PPS``)
     - ``wallclock``
   * - transmit and receive timestamps against the pins
     - every timestamp expected 10 ns later (``+stamp_shift_ns=10``)
     - ``host_frames``
   * - ``TS_TAG`` of each timestamp
     - the tag's bit 0 changed (``TS_TAG``)
     - ``host_checks``
   * - every timestamp has a stamped frame, and every stamped frame a timestamp
     - one stamped frame forgotten (``STAMP_NO_FRAME``), one more expected (``STAMP_MISSING``)
     - ``host_checks``
   * - ``IRQ_STATUS`` has timestamp stored, and neither send refused nor receive queue drop
     - each expectation inverted (``IRQ_STAMP``, ``IRQ_REFUSED``)
     - ``host_checks``
   * - every frame in the receive window was sent for the host, and every such frame reaches it
     - one frame sent forgotten (``RX_NOT_SENT``), one more frame expected (``RX_NEVER_READ``)
     - ``host_checks``
   * - ``HOST_RX_FRAME`` length
     - one byte added to an expected frame (``RX_LENGTH``)
     - ``host_checks``
   * - ``HOST_RX_FRAME`` class and tag, ``HOST_RX_TCI``, and the bytes in the window
     - one class and one expected byte changed (``+host_corrupt``)
     - ``host_frames``
   * - window bytes beyond the length are zero
     - one such byte changed as read (``RX_PADDING``)
     - ``host_checks``
   * - the PHY model recorded the frame's pin time, and ``HOST_RX_SECONDS_HI``
     - the pin time taken as missing (``RX_PIN_TIME``), bit 0 changed (``RX_SECONDS_HI``)
     - ``host_checks``
   * - ``HOST_RX_OVERFLOW`` zero, ``HOST_RX_FRAMES`` and ``TO_HOST`` equal to the frames read and sent
     - one more expected in each (``HOST_RX_OVERFLOW``, ``HOST_RX_FRAMES``, ``TO_HOST``)
     - ``host_checks``
   * - ``IRQ_STATUS`` has received frame
     - expectation inverted (``IRQ_RX_READY``)
     - ``host_checks``
   * - MDIO reads of the identifier and of written registers, an absent PHY, a refused command
     - outcome inverted (``+expect_wrong``)
     - ``mdio``
   * - busy ends within 200 µs, and lasts 30 to 40 µs
     - a limit of 10 µs (``MDIO_BUSY_LIMIT``), at least 41 µs expected (``MDIO_BUSY_TIME``)
     - ``mdio_checks``
   * - ``MDIO_COMMAND`` during a write, and the value the PHY model holds after it
     - bit 0 changed in each (``MDIO_COMMAND``, ``MDIO_PHY_REGISTER``)
     - ``mdio_checks``
   * - register 9 after a refused write, register 4 after the write under way, and both ports at once
     - bit 0 changed in each (``MDIO_REFUSED_WRITE``, ``MDIO_WRITE_UNDER_WAY``, ``MDIO_BOTH_READ``, ``MDIO_BOTH_WRITE``)
     - ``mdio_checks``
   * - the PHY models' counts of reads, writes and frames for other addresses
     - one more read expected (``MDIO_COUNTS``)
     - ``mdio_checks``
   * - ``IRQ_STATUS`` has both command ended bits
     - port 1's bit expected clear (``MDIO_IRQ``)
     - ``mdio_checks``
   * - MDIO stable 10 ns before MDC rises
     - 300 ns required (``+mdio_setup_ps=300000``)
     - ``mdio``
   * - MDC period at least 400 ns, high and low at least 160 ns
     - a rise 370 ns after the last (``MDC_PERIOD``), MDC forced low 100 ns after a rise (``MDC_HIGH``), its fall held to 80 ns before the next rise (``MDC_LOW``)
     - ``mdio_checks``
   * - MDIO stable 10 ns after MDC rises
     - MDIO raised 5 ns after a rise (``MDIO_HOLD``)
     - ``mdio_checks``
   * - the PHY model's start, opcode and turnaround fields
     - the last preamble bit of a read raised, an opcode bit raised, the second turnaround bit of a write raised, the first of a read pulled low (``MDIO_START``, ``MDIO_OPCODE``, ``MDIO_WRITE_TURNAROUND``, ``MDIO_READ_TURNAROUND``)
     - ``mdio_checks``
   * - ``RX_FCS_ERRORS`` in both counter blocks
     - one more expected (``+expect_wrong``)
     - ``rx_errors``
   * - the other receive MAC counters, from ``RX_GOOD`` to ``RX_OVERFLOW``
     - one more expected in each (``MAC_RX_GOOD`` and so on)
     - ``rx_error_counters``
   * - the switch counters from ``RX_GOOD`` to ``RX_CUT``, ``FORWARDED``, and ``TO_HOST`` at zero
     - one more expected in each (``SWITCH_RX_GOOD`` and so on, ``SWITCH_FORWARDED``, ``SWITCH_TO_HOST``)
     - ``rx_error_counters``
   * - ``READY`` in ``TRACE_STATUS`` within 1 ms
     - ``READY`` expected clear (``TRACE_READY``)
     - ``trace_ready``
   * - ``TRACE_STATUS`` after ARM, STOP and FETCH, and no longer running 500 µs after STOP
     - each expectation changed (``TRACE_ARM``, ``TRACE_STOPPED``, ``TRACE_FETCH``, ``TRACE_RUNNING``)
     - ``trace_checks``
   * - ``TRACE_DROPPED`` zero
     - 1 expected (``TRACE_DROPPED``)
     - ``trace_checks``
   * - type, number and header of each record
     - the middle record taken as a gap record, its number expected one higher, its class changed (``TRACE_TYPE``, ``TRACE_NUMBER``, ``TRACE_HEADER``)
     - ``trace_checks``
   * - the bytes of each record
     - one wire byte changed (``+trace_corrupt``)
     - ``trace``
   * - the first record matches a frame after ARM, and no frame more than 3 µs after ARM is missing
     - the search skipped (``TRACE_FIRST``), a frame added to the pins' log 3 µs after ARM (``TRACE_ARM_FRAME``)
     - ``trace_checks``
   * - every record has its frame, and no frame more than 16 µs before STOP is missing
     - the pins' log cut after the third record (``TRACE_NO_FRAME``), STOP taken 50 µs later (``TRACE_STOP_FRAME``)
     - ``trace_checks``
   * - zero padding after the last record, ``TRACE_WRITE_POINTER`` a multiple of 64, ``TRACE_RECORDS`` equal to the records, at least one record
     - the first padding word read as 1 (``TRACE_PADDING``), the pointer one higher (``TRACE_POINTER``), one more record expected (``TRACE_RECORDS``), the capture read as empty (``TRACE_EMPTY``)
     - ``trace_checks``
   * - wire start within -10.7 and +13.3 ns, per record and in total
     - every wire start moved by 40 ns (``+trace_time_shift_ns=40``)
     - ``trace``, ``trace_checks``
   * - the read back equals the memory, and buffer words 40 to 255 keep the first fetch
     - compared one word off (``+readback_offset=1``), buffer word 200 changed in the expectation (``TRACE_KEPT``)
     - ``trace``, ``trace_checks``
   * - ``IRQ_STATUS`` after the capture and the fetches
     - expectation inverted (``TRACE_IRQ``)
     - ``trace_checks``

Every named input fails its own check alone, except three. ``HOST_PORT``
and ``HOST_UNEXPECTED`` also fail the ``SENT`` and wrong-frame checks of
port 1's host queue, because their frames leave without being counted as
seen, and ``HOST_LENGTH`` also fails the wrong-frame check of port 1's PTP
queue. The expected lines of ``GATE_SENT`` and ``HOST_WRONG`` name port 0,
so they still come from their own inputs. The guard of ``run_host_case``
for a case name that it does not know has no bad input, because the
testbench stops at the start on an unknown case.

Bad inputs of the testbench, the robustness cases and the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench and its board models share the names of ``+bad=``
(``transit_pkg``), under the rules of the host cases above. A check that
ends the run when it fails (the identifier, ``STATUS`` and ``FLOW_STATUS``
waits and the first frames) lets the run go on under its own bad input, so
that one run carries the inputs of every later check. The RGMII pin faults
change what port 0's PHY model sees at TXD and TX_CTL while the chip is
being configured and sends nothing, and every change they make lies
halfway between two TXC edges except the one under test. The frame faults
of the PHY model act on one frame as it is decoded, after 100 to 300 audio
frames.

The port queue's assertions are shown on copies of the queue with one
planted fault each (``make test-queue-bad``, ``mk/queue_bad.mk``), as
``make test-sched-bad`` does for four others. With inserts let in during a
drain, the bucket assertion fires only on some stimulus seeds, so that
copy runs on the default seed and on seeds 1 to 8. The scoreboard's checks
are shown in its unit tests (``make model-test``), which edit the frames of
an ideal egress before they are timed.

Every check below was seen to fail with the line shown (times left out,
long lines shortened at ``...``), in one run each of ``make sim-bad`` (29
of 29 caught), ``make test-queue-bad`` and ``make model-test`` (78
passed), on the testbench that adds these inputs, built over ddf93b8. A
case file or target is named at the first of its rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure line seen
   * - ``ID`` at bring-up
     - the inverse expected (``ID``, ``slip_checks``)
     - ``ID reads 414f4950 after 51 attempts``
   * - ``VERSION``
     - bit 0 changed (``VERSION``)
     - ``VERSION reads 00010000, expected 00010001``
   * - ``PORT_MAC_HI`` to ``PORT_IP`` read back
     - bit 0 of ``PORT_IP`` changed as read (``PORT_READBACK``)
     - ``port 0 MAC and IP read back '{'h200, 'h1, 'hc0a80a00}, written '{'h200, 'h1, 'hc0a80a01}``
   * - flow shadow read back
     - bit 0 of flow 0's ``FLOW_SSRC`` changed as read (``SHADOW_READBACK``)
     - ``flow 0 shadow reads back '{..., 'h4d410001}, written '{..., 'h4d410000}``
   * - ``STATUS`` all up before the commit
     - jitter cleaner lock expected clear (``STATUS_UP``)
     - ``STATUS reads 000001ff, expected 000000ff``
   * - ``PORT_STATUS`` before the commit
     - link expected down on port 0 (``PORT_STATUS_UP``)
     - ``PORT_STATUS 0 reads 0000000d, expected 0000000c``
   * - ``FLOW_STATUS`` after the commit
     - one active flow more expected (``FLOW_STATUS_COMMIT``)
     - ``FLOW_STATUS reads 0000ff00, expected 00010000``
   * - ``FLOW_ERROR`` after the commit
     - 1 expected (``FLOW_ERROR_COMMIT``)
     - ``FLOW_ERROR reads 00000000, expected 00000001``
   * - first frames on both ports within 3 ms of the commit
     - 1 µs allowed (``FIRST_FRAMES``, ``spi_load_checks``)
     - ``no frame within 1 us of the commit, 0 on port 0, 0 on port 1``
   * - a step of the media count is the one a time set asked for, and the time set loads it
     - the expected count one higher (``TIME_SET``, ``second_checks``)
     - ``media count stepped from 563 to 14660155055857`` and ``no tick loaded media count 14660155055858``
   * - the tick of the second boundary is reported once
     - twice expected (``BOUNDARY``)
     - ``the boundary tick 14660155056000 was reported 1 times``
   * - ``STATUS`` at the end
     - bit 0 expected clear (``STATUS_FINAL``, ``slip_checks``)
     - ``STATUS reads 000001ff, expected 000001fe``
   * - ``PORT_STATUS`` at the end
     - full duplex expected clear on port 1 (``PORT_STATUS_FINAL``)
     - ``PORT_STATUS 1 reads 0000000d, expected 00000005``
   * - ``FRAMES_LATE`` zero, or not zero where lateness is expected
     - the other outcome expected (``FRAMES_LATE``)
     - ``FRAMES_LATE 0 reads 0, some expected``
   * - ``FRAMES_DISCARDED`` and ``FRAMES_STALE`` zero
     - 1 expected in each (``FRAMES_DISCARDED``, ``FRAMES_STALE``)
     - ``FRAMES_DISCARDED 0 reads 00000000, expected 00000001``, and the same for ``FRAMES_STALE``
   * - ``OVERLOAD`` flag
     - the flag expected (``OVERLOAD``)
     - ``OVERLOAD 0 reads 00000000, flag 1 expected``
   * - ``FRAMES_SENT`` between the frames seen and the slack above them
     - 8 more frames taken as seen (``FRAMES_SENT``)
     - ``FRAMES_SENT 0 reads 436, 441 to 436 frames seen``
   * - ``FLOW_ERROR`` at the end
     - bit 31 expected (``FLOW_ERROR_FINAL``)
     - ``FLOW_ERROR reads 00000000, expected 80000000``
   * - ``SLIP_COUNT`` zero, ``AUDIO_LOST_COUNT`` equal to the falls of ``audio_valid``
     - one more expected in each (``SLIP_COUNT``, ``AUDIO_LOST_COUNT``)
     - ``SLIP_COUNT reads 00000000, expected 00000001``, ``AUDIO_LOST_COUNT reads 00000000, expected 00000001``
   * - the floor of frames per port
     - the floor put above the frames seen (``FRAMES_FLOOR``)
     - ``453 and 453 frames seen, at least 907 expected per port``
   * - TDM frames 7 to 9 audio cycles behind their tick in ``slip``
     - at least 8.5 required (``SLIP_LAG``)
     - ``frames started 7.62 to 8.01 audio cycles after their tick, not held at 8``
   * - the watchdog
     - 500 µs (``WATCHDOG``, ``watchdog``)
     - ``watchdog expired in stage configuration``
   * - an unknown case stops the run
     - ``+case=no_such_case`` (``unknown_case``)
     - ``tb_top: unknown case no_such_case``
   * - ``IRQ_N`` never falls while ``IRQ_ENABLE`` is zero
     - the set bits enabled again behind the testbench's record (``IRQ_ENABLE_ZERO``, ``resume_limit``)
     - ``IRQ_N asserted with IRQ_ENABLE at zero``
   * - ``IRQ_N`` fell after an event
     - ``IRQ_ENABLE`` left at zero (``IRQ_NEVER_FELL``)
     - ``audio clock stop: IRQ_N never fell, IRQ_STATUS 00000260``
   * - no forbidden bit in ``IRQ_STATUS``
     - the expected bits forbidden too (``IRQ_FORBIDDEN``)
     - ``audio clock stop: IRQ_STATUS 00000260 has bits 00000260 set``
   * - ``IRQ_N`` high after ``IRQ_STATUS`` is cleared
     - status and enable left as they are (``IRQ_CLEARED``, ``zero_fill``)
     - ``audio clock stop: IRQ_N low after IRQ_STATUS was cleared``
   * - ``STATUS`` audio clock present and ``audio_valid`` clear while the audio clock is stopped
     - each expected set (``STATUS_BIT2``, ``STATUS_BIT5``, ``resume_limit``)
     - ``audio clock stopped: STATUS 000000db, bit 2 should be 1``, and bit 5
   * - ``STATUS`` audio clock present set and ``audio_valid`` clear during an audio reset
     - each inverted (``STATUS_BIT2``, ``STATUS_BIT5``, ``irq_bits``)
     - ``audio reset: STATUS 000001df, bit 2 should be 0``, ``bit 5 should be 1``
   * - ``STATUS`` rx clock present and link clear while an RXC is stopped
     - each expected set (``STATUS_BIT3``, ``STATUS_BIT6``, ``STATUS_BIT4``, ``STATUS_BIT7``, ``rxc_stop_checks``)
     - ``rx0 clock stopped: STATUS 000001b7, bit 3 should be 1``, bit 6, and ``rx1 clock stopped: STATUS 0000016f, bit 4 should be 1``, bit 7
   * - ``PORT_STATUS`` link clear while the link is down
     - link expected up (``PORT_STATUS_DOWN``, ``outage_window``)
     - ``PORT_STATUS 0 reads 00000000 with the link down``
   * - ``RX_CUT`` counts the frame arriving at an rx reset
     - outcome inverted (``+expect_wrong``, ``rx_counters``)
     - ``rx0 reset: RX_CUT went from 0 to 1, one frame was arriving at the reset (outcome inverted by +expect_wrong)``
   * - ``READY`` clear while hram is held, and set 500 µs after the release
     - each inverted (``READY_HELD``, ``READY_AFTER``, ``cut_frame``)
     - ``TRACE_STATUS 00000000 with the hram domain held, READY expected clear``, ``TRACE_STATUS 00000010 500 us after the hram reset, READY expected``
   * - ``FLOW_STATUS`` zero while the core is held
     - 1 expected (``FLOW_STATUS_IN_RESET``, ``core_flow_status``)
     - ``FLOW_STATUS reads 00000000 while the core is in reset, zero expected``
   * - ``STATUS`` and a ``FLOW_RTP`` read back under SPI load
     - bit 0 of ``STATUS`` expected clear, bit 0 of the read back changed (``STATUS_SPI_LOAD``, ``FLOW_RTP``, ``spi_load_checks``)
     - ``STATUS reads 000001ff under SPI load``, ``flow 3 FLOW_RTP reads 00112e60 under SPI load, written 00112e61``
   * - good transit frames not forwarded equal the chip's drops
     - one more missing (``TRANSIT_GAP``, ``rx_error_counters``)
     - ``transit from port 0: 252 good frames missing, chip counts 191 queue drops, 60 aged, 0 discarded``
   * - switch ``RX_FCS_ERRORS``, ``RX_RUNTS`` and ``RX_OVERSIZE`` equal the bad transit frames sent
     - one more expected in each (``TRANSIT_FCS``, ``TRANSIT_RUNTS``, ``TRANSIT_OVERSIZE``)
     - ``RX_FCS_ERRORS 0 reads 31, 32 sent``, and the same for ``RX_RUNTS`` and ``RX_OVERSIZE``
   * - some transit frame forwarded
     - the forwarded count taken as zero (``TRANSIT_NONE``)
     - ``no transit frame from port 0 forwarded``
   * - no transit frame wrong, repeated or out of order
     - the four PHY model inputs below
     - ``2 transit frames from port 0 wrong, repeated or out of order``
   * - PHY model: TXD and TX_CTL hold 2 ns after each TXC edge
     - TXD seen moving 1 ns after a rising edge (``RGMII_HOLD``, ``second_checks``)
     - ``rgmii0: TXD/TX_CTL changed 1000 ps after TXC edge``
   * - PHY model: setup 2 ns before each TXC edge
     - TXD seen moving 1 ns before a falling edge (``RGMII_SETUP``)
     - ``rgmii0: TXC edge 1000 ps after TXD/TX_CTL change``
   * - PHY model: no TX_ER
     - TX_CTL seen high from a rising edge's half period to the falling edge's (``RGMII_TX_ER``)
     - ``rgmii0: TX_ER asserted``
   * - PHY model: a gap of 12 bytes
     - the gap before one frame taken as 11 bytes (``RGMII_GAP``)
     - ``rgmii0: inter-frame gap of 11 bytes``
   * - PHY model: seven 0x55 and the SFD
     - the third preamble byte changed as decoded (``RGMII_PREAMBLE``)
     - ``rgmii0: preamble byte 54 after 2 bytes of 0x55``
   * - PHY model: no frame under 64 bytes outside a reset
     - one frame cut to 50 bytes as decoded (``RGMII_RUNT``)
     - ``rgmii1: frame of 50 bytes``
   * - PHY model: the FCS of every frame
     - byte 60 of port 1's audio frame 150 flipped (``+corrupt_port=1 +corrupt_frame=150``)
     - ``rgmii1: frame 150 FCS 487d86dd, expected 271fdd13``
   * - PHY model: no frame of the error kind forwarded
     - one sent without RX_ER (``ERROR_FORWARDED``, ``rx_errors``)
     - ``rgmii1: frame received with an error forwarded, 104 bytes``
   * - PHY model: no probe frame forwarded
     - the second probe of the rx0 reset sent to an address nobody holds (``PROBE_FORWARDED``, ``rx_counters``)
     - ``rgmii1: frame for the host alone forwarded, 128 bytes``
   * - PHY model: transit frames in order and not repeated
     - one frame's expectation forgotten (``TRANSIT_ORDER``, ``rx_error_counters``)
     - ``rgmii0: transit frame 0 from port 1 out of order or repeated``
   * - PHY model: no bad transit frame forwarded
     - a good frame taken as bad (``TRANSIT_BAD``)
     - ``rgmii1: bad transit frame 0 from port 0 forwarded``
   * - PHY model: transit frame length and bytes
     - one byte more expected, byte 30 changed in the expectation (``TRANSIT_LENGTH``, ``TRANSIT_BYTES``)
     - ``rgmii0: transit frame 1 from port 1: 969 bytes, sent 970``, ``rgmii1: transit frame 1 from port 0 differs at byte 30``
   * - TDM model: the four lane groups in phase
     - group 3's BCLK seen low once, 5 ms into the run (``TDM_PHASE``, ``second_checks``)
     - ``tdm: groups out of phase, BCLK 0111 FS 0000``
   * - SPI host model: the MOSI change time keeps 10 ns of setup and hold
     - 5 ns after SCLK rises (``+spi_mosi_change=5000``, ``spi_mosi``)
     - ``spi_host_model: MOSI change at 5000 ps breaks the 10 ns setup or hold``
   * - scoreboard: runt, at the top level
     - ``RGMII_RUNT`` above
     - ``aoip_sb: port 1: runt frame of 50 bytes``
   * - scoreboard: runt, FCS, unknown flow, wrong port, bytes, order, late
     - one frame cut to 40 bytes, its last FCS byte flipped, an unknown SSRC, a flow of the other port, a payload byte changed, two frames swapped, a frame 3.1 µs late (``model-test``: ``scoreboard_runt``, ``scoreboard_bad_fcs``, ``scoreboard_unknown_frame``, ``scoreboard_wrong_port``, ``scoreboard_flipped_payload_byte``, ``scoreboard_out_of_order``, ``scoreboard_late_frame``)
     - the frame's errors hold ``runt``, ``fcs``, ``unknown flow``, ``wrong port``, ``bytes``, ``order``, ``late``
   * - scoreboard: first sample, sequence, duplicate, missing
     - a timestamp one sample on, a first sequence number one on, a number repeated, a frame left out in the middle and at the end, a commit taken a tick late (``scoreboard_wrong_timestamp``, ``scoreboard_first_frame_sequence``, ``scoreboard_duplicate_sequence``, ``scoreboard_missing_packet``, ``scoreboard_missing_at_end``, ``scoreboard_late_activation``)
     - ``first sample``, ``sequence``, ``duplicate``, and the missing count
   * - scoreboard: a frame before its due tick
     - a frame moved 5 µs early, and one whose last payload byte leaves three byte times before ``D`` (``scoreboard_before_due_tick``, ``scoreboard_before_known_due_tick``)
     - ``before due tick``, counted at the due tick or returned with the frame
   * - scoreboard: zeros after a loss or jump
     - zeros outside the window, and zeros with one sample left in them (``scoreboard_zero_tail_outside_window``, ``scoreboard_zero_tail_gap``)
     - ``bytes``
   * - scoreboard: a frame cut by a reset carries its flow's next sequence number
     - a cut frame numbered five on (``scoreboard_cut_sequence``)
     - the message ``cut frame carries sequence``
   * - scoreboard: every flow resumes within the limit
     - a flow that never sends after the return, and a limit of 1 µs (``scoreboard_resume_never``, ``scoreboard_resume_over_limit``)
     - one resume error in the total each (``over the limit`` is also the line of ``resume_limit``)
   * - scoreboard: calls in order and in range, nothing open at the end, some frame checked
     - a port out of range, a byte and an end outside a frame, two begins on one port, interleaved ports, a flow and a field out of range, a port state out of range, a frame left open, no frame at all (``scoreboard_interface_misuse`` and the two tests after it)
     - one interface error each, and a failing total for no frame checked
   * - port queue: a drain's bucket read against an insert's write
     - ``!draining`` left out of ``insert_ready`` (``test-queue-bad`` fault 1, seeds 4 and 8)
     - ``port_queue: bucket read and written together``
   * - port queue: the map word read and written in one cycle
     - the same fault, default seed
     - ``port_queue: map word read and written together``
   * - port queue: no pop without a settled head
     - ``head_settling`` taken from the pop instead of ``load_link`` (fault 2)
     - ``port_queue: pop without a settled head``
   * - port queue: one due tick per batch
     - ``inserting_previous`` stuck at 0, so no batch closes (fault 3)
     - ``port_queue: one batch with two due ticks``
   * - port queue: no index freed twice
     - ``list_head`` not advanced by a pop (fault 4)
     - ``port_queue: index 0 freed while not in use``
   * - port queue: no pop of an empty queue
     - inserts left out of ``count`` (fault 5)
     - ``port_queue: pop of an empty queue``
   * - port queue: an entry read and written in one cycle
     - the two inputs of the entry read address swapped (fault 6)
     - ``port_queue: entry read and written together``

Most inputs fail their own check alone. ``TIME_SET`` fails both checks of
its row. The four transit inputs of the PHY model are also what fails the
testbench's count of wrong transit frames, on each port. ``RGMII_PREAMBLE``
and ``RGMII_RUNT`` lose one audio frame, so the scoreboard also reports its
packet missing and the next frame of its flow out of sequence, and the
flipped byte of frame 150 also fails the scoreboard's FCS and byte checks.
``ERROR_FORWARDED`` also changes ``RX_GOOD``, ``FORWARDED`` and
``TO_HOST`` of port 0, whose lines ``rx_errors`` does not expect.

Some checks are not in ``make sim-bad``, or have no bad input:

* ``design probes absent`` needs a testbench built with
  ``-DAOIP_NO_PROBES``. It was seen failing once by hand on such a build
  with ``+bad=WATCHDOG``.
* ``bad input ... never applied``, made for every case in ``finish_run``,
  was seen failing once by hand with
  ``+bad=WATCHDOG,NO_SUCH_INPUT``. ``run_bad.sh`` counts such a case as
  missed by itself, so it cannot be a case file.
* ``run_bad.sh`` reported two earlier versions of these cases as missed
  (the first frames expected after a long ``FLOW_STATUS`` wait, and an
  error frame that a full transit queue dropped), and ``run_case.sh``
  reported ``unknown_case`` as failed when it was run as a normal case.
* The ``no events for case`` guards of ``run_robust_case`` and
  ``run_host_case`` cannot be reached, because an unknown case stops the
  testbench at the start.
* The scoreboard's error names ``cut outside a reset`` and ``no resume
  within 2 ms`` are never set. A damaged frame outside a reset is an FCS or
  runt error, and resumes are judged at the end. Its notes on a tick
  without the jump flag, an unknown variant and a missing setup fail
  nothing.
* The jitter cleaner model has no check. The HyperRAM model's 20 checks
  each meet a bad transaction in ``tb_hyperram_model`` (49 passed), and
  with each check turned off in turn, as in ``make test-hram-bad``, the
  bench reports ``check ... did not fire on its bad input`` (20 of 20).
  The MDIO PHY model's checks are in the table of the host cases.
* The port queue's link, free index, bucket tail and in-use assertions are
  shown by ``make test-sched-bad``, which passed again on the same build.

Full-size, link and jump cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases ``full_size_transit``, ``host_full_size``, ``link_down_worst``
and ``jump_transit`` (``tb/top/full_size_cases.svh``) were run on a15e7c2
with the scheduler, engine and gate changes of the full-size windows on
top of it. Both forms of each case ran on one build, four at a time on
the 15-core machine at a load of 15 to 21. The short forms took 101 to
149 s (163 to 192 µs simulated a second) and the long forms 304 to 504 s.
An earlier build on b8d9acc gave the same figures.

.. list-table::
   :header-rows: 1

   * - Case
     - Short form
     - Long form
   * - ``full_size_transit``
     - pass. 37 full-size frames a port in 144 ticks (0.257 a tick, 33 to 42 allowed), smallest audio margin 1.134 µs on each port, 2,017 audio frames a port checked
     - pass. 492 a port in 1,920 ticks (0.256 a tick, 477 to 520 allowed), forwarded 327 and 329 frames of 1518 bytes, 308 and 302 of 1514 and 96 and 107 shorter, smallest margin 1.134 µs, 12,577 audio frames a port
   * - ``host_full_size``
     - pass. Full-size frames dropped 25,002 cycles after becoming the head on both ports, PTP waits at most 13.0 µs behind them and 38.1 µs when sent 7.3 µs after the gate chose the 1120-byte frame, smallest audio margin 1.286 µs
     - pass. Four rounds a port, every drop at 25,002 cycles, the same waits
   * - ``link_down_worst``
     - pass. 128 entries dropped at dispatch, no built frame discarded, ``FRAMES_DISCARDED`` 0 to 128, ``FRAMES_SENT`` unchanged. The figure of tick 816 reached 30,768 cycles and read 0 at its pulse. Port 1's smallest margin 3.710 µs, every flow of port 0 resumed within 1,495 µs of the return with the next sequence number
     - pass. The same counts, and the resumes within 1,023 µs
   * - ``jump_transit``
     - pass. Jumps of +6 and +20 ticks 9.0 µs after a pulse, 223 non-audio decisions a port and none under a hold, ``gate_hold`` high for 1,450 and 757 cycles, smallest margin 1.134 µs
     - fail. Six jumps at 9, 2 and 15 µs, no decision under a hold, smallest margin 1.131 µs, but ``SLIP_COUNT`` reads 1 after the jump to 1473, which landed 14.98 µs after a pulse

We note three things these runs show.

* ``gate_hold`` fell before the gate's own hold ended after every jump,
  at most 1,829 cycles after the jump pulse against about 2,083 to the
  second pulse after it. At the stated load the earlier count's frames
  have left by then, so these cases cannot tell a gate that honours
  ``gate_hold`` from one that does not. ``tb_egress_gate`` drives
  ``gate_hold`` alone.
* A jump landing in the second half of a tick makes the reference rise at
  the jump. When that edge reaches the audio domain before the re-align
  request, the front end counts a slip. One of the two such jumps of the
  long form did. The specification says a jump forces a re-alignment and
  does not say whether a slip may be counted with it.
* A jump 2 µs after a pulse lands inside the scan, and port 1's flows, which
  the scan takes after port 0's, skipped the batch being built (0 of 6 and
  0 of 4 frames), while port 0 sent all of its own. ``FRAMES_STALE`` and
  ``FRAMES_DISCARDED`` stayed zero, so nothing inserted was lost. The
  check of that batch accepts a partial batch only for a jump inside the
  scan.

Each check these cases add has a named input under the rules of the host
cases. Every line below was seen in one run of the five case files
``full_size_transit_checks``, ``host_full_size_checks``,
``link_down_worst_checks``, ``jump_transit_checks`` and
``jump_transit_holds`` (5 of 5 caught) on the build above. Each input
fails its own check alone, except ``JUMP_LOAD``, which also fails the
testbench's check of every step of the media count. ``FULL_SIZE_RATE``
moves the bounds of both ports. ``GATE_HOLD_START`` and
``JUMP_HOLD_START`` fail on the same decision, each through its own
lengthened hold.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure line seen
   * - full-size frames in the rate window between the rates of Windows
     - rates of 0.30 and 0.32 (``FULL_SIZE_RATE``)
     - ``port 0: 37 full-size transit frames in 144.0 ticks, 40 to 50 expected``
   * - no shorter frame in the rate window, some shorter frame forwarded in the mix
     - one counted, none counted (``WINDOW_SHORTER``, ``MIX_NONE``)
     - ``port 0: 1 shorter transit frames inside the rate window``, ``port 0: no shorter transit frame forwarded in the mix``
   * - ``TRANSIT_SENT`` equals the transit frames at the pins, ``TRANSIT_UNFIT`` zero
     - one more frame seen, 1 expected (``TRANSIT_SENT``, ``TRANSIT_UNFIT``)
     - ``port 0: TRANSIT_SENT reads 132, 133 transit frames seen at the pins``, ``port 0: TRANSIT_UNFIT reads 0, 1 expected``
   * - ``HOST_TX_REFUSED`` zero
     - 1 expected (``HOST_REFUSED_ZERO``)
     - ``HOST_TX_REFUSED reads 00000000, expected 00000001``
   * - no full-size or blocking host frame at the pins
     - the first of each taken as seen (``FULL_SIZE_LEFT``, ``BLOCKER_LEFT``)
     - ``port 0: full-size host frame 1 left at the pins``, ``port 0: blocking host frame 8 left at the pins``
   * - ``HOST_UNFIT`` counts the full-size frames, two host queue drops a round
     - one more expected in each (``HOST_UNFIT``, ``HOST_DROPS``)
     - ``port 0: HOST_UNFIT reads 1, 2 expected``, ``port 0: 2 host queue drops seen at the gate, 3 expected``
   * - the unfit drop 25,001 to 25,004 cycles after the head began
     - from 25,011 (``UNFIT_TIME``)
     - ``port 0: host head dropped 25002 cycles after it became the head, 25011 to 25004 expected``
   * - both frames behind the full-size frame leave, after its drop
     - the first taken as never seen, the drop taken 1 ms later for the second (``BEHIND_LEFT``, ``BEHIND_EARLY``)
     - ``port 0: host frame 2 behind the full-size frame never left``, ``port 0: host frame 3 left before the full-size frame ahead of it was dropped``
   * - the 1120-byte frame leaves
     - taken as never seen (``FIT_LEFT``)
     - ``port 0: 1120-byte host frame 9 never left``
   * - PTP waits within 25 µs behind a full-size frame and 47.1 µs after a 1120-byte frame
     - 1 µs allowed (``PTP_WAIT_UNPUSHED``, ``PTP_WAIT_PUSHED``)
     - ``port 0: a PTP frame waited 11830 ns behind a full-size host frame, 1000 ns allowed``, ``port 0: a PTP frame waited 38094 ns after a 1120-byte host frame, 1000 ns allowed``
   * - ``PTP_SENT`` and ``HOST_SENT`` equal the frames at the pins, none wrong
     - one more seen, one wrong (``PTP_SENT``, ``HOST_SENT``, ``PTP_FRAMES_WRONG``, ``HOST_FRAMES_WRONG``)
     - ``port 0: PTP_SENT reads 5, 6 frames seen at the pins``, ``port 0: 1 PTP frames wrong at the pins``, and the same for the host queue
   * - ``HOST_AGED`` counts the blockers, ``PTP_AGED``, both ``DISCARDED`` and ``PTP_UNFIT`` zero
     - one more expected in each (``HOST_AGED``, ``PTP_AGED``, ``PTP_DISCARDED``, ``HOST_DISCARDED``, ``PTP_UNFIT_ZERO``)
     - ``port 0: HOST_AGED reads 1, 2 expected``, ``port 0: PTP_AGED reads 0, 1 expected``, ``port 0: PTP_DISCARDED reads 0``
   * - every entry of the down port dropped at dispatch
     - 129 expected (``WORST_DROPS``)
     - ``port 0: 128 entries dropped at dispatch, all 129 of tick 816 expected``
   * - ``FRAMES_DISCARDED`` rises by the drops and discards, which with the starts account for every entry
     - one more in each (``DISCARD_SUM``, ``BATCH_SUM``)
     - ``port 0: FRAMES_DISCARDED went up by 128, 128 dropped at dispatch and 0 discarded``, ``port 0: 0 started, 128 dropped and 0 discarded of the 129 entries of tick 816``
   * - the look-ahead figure of the dropped tick zero at its pulse, ``OVERLOAD`` names that tick
     - 1 expected, bit 0 of the tick changed (``FIGURE_ZERO``, ``OVERLOAD_TICK``)
     - ``port 0: look-ahead figure of tick 816 reads 0 at its pulse, 1 expected``, ``port 0: OVERLOAD reads 03300001, tick 0330 expected``
   * - every flow of the down port goes on with the next sequence number
     - flow 0 taken as broken, one flow taken as missing (``SEQUENCE_STEP``, ``SEQUENCE_MISSING``)
     - ``port 0 flow 0: sequence 43 before the outage, 44 after it``, ``port 0: 1 flows without a frame before or after the outage``
   * - the commits land at their ticks and the outage outlasts them
     - each limit moved (``COMMIT_LATE``, ``COMMIT_BACK_LATE``, ``OUTAGE_SHORT``)
     - ``commit for tick 720 comes at tick 686, after tick -281``, ``offsets of port 0 committed back at tick 854, after tick 761``, ``outage of 1500 us too short for the commits of port 0``
   * - no non-audio decision after a cycle with ``gate_hold`` high
     - ``gate_hold`` taken as high 10,000 cycles past its first fall (``GATE_HOLD_START``, ``jump_transit_holds``)
     - ``port 0: non-audio decision (starts 100) in a cycle with gate_hold high``
   * - none from a jump pulse to the second pulse after it
     - the hold taken to the tenth pulse (``JUMP_HOLD_START``)
     - ``port 0: non-audio decision (starts 100) before the second pulse after a jump``
   * - ``GATE_STATUS`` shows the hold just after a jump and not 1.5 ms later, ``gate_hold`` rises
     - each inverted (``GATE_STATUS_HOLD``, ``GATE_STATUS_FREE``, ``HOLD_SEEN``, ``jump_transit_checks``)
     - ``port 0: GATE_STATUS 0000000b just after a jump, hold expected``, ``port 0: GATE_STATUS 0000000d 1500 us after a jump, no hold expected``, ``port 0: gate_hold never rose after the jump of 6 ticks``
   * - every frame of the batches around the jump leaves
     - one more expected (``OLD_FRAMES``)
     - ``port 0: 4 frames due at tick 650 before the jump to 656, 5 expected``
   * - each time set lands as planned
     - a second boundary, the write late, the count one higher, one pulse more (``SECOND_BOUNDARY``, ``TIME_SET_LATE``, ``JUMP_LOAD``, ``JUMP_PULSES``)
     - ``jump to 656 lands on a second boundary``, ``time set for a jump to 656 written too late``, ``no tick loaded media count 656, at 657``, ``2 jump pulses seen, 2 jumps made``

VLAN cases
~~~~~~~~~~

The cases from ``vlan_load`` to ``vlan_full`` are in
``tb/top/vlan_cases.svh``. The short forms were run on the working tree of
the VLAN change, one build, with the results below. No long form has been
run.

.. list-table::
   :header-rows: 1

   * - Case
     - Short form
     - Long form
   * - ``vlan_load``, ``vlan_one_bank``
     - pass, 14,812 µs simulated in 98 and 100 s
     - not run
   * - ``vlan_recommit``
     - pass, 21,159 µs simulated in 124 s
     - not run
   * - ``two_classes``
     - pass, 20,395 µs simulated in 131 s
     - not run
   * - ``two_classes_host``
     - pass, 23,557 µs simulated in 147 s
     - not run
   * - ``membership``
     - pass, 19,478 µs simulated in 128 s
     - not run
   * - ``vlan_ptp``
     - pass, 17,568 µs simulated in 114 s
     - not run
   * - ``vlan_full``
     -
     - see ``runs/``

The specification does not yet derive the worst wait of a high-class frame
(Egress gate and queues, Blocking heads, defers it to Windows), so
``two_classes`` and ``two_classes_host`` judge it against a testbench
parameter, ``+high_wait_limit_us``, of 375 µs. That is 18 tick periods: six
pulses for the head to block and one 12-tick pattern of windows. It must be
replaced by the derived figure once that is written.

Each check these cases add has a named input under the rules of the host
cases. Every line below was seen in one run of the six case files
``vlan_load_checks``, ``vlan_recommit_checks``, ``two_classes_checks``,
``two_classes_host_checks``, ``membership_checks`` and ``vlan_ptp_checks``
(6 of 6 caught) on the same build. The
lines of ``VID_REFUSED``, ``MEMBER_READBACK`` and ``PORT_VLAN_READBACK``
print the unchanged expectation, although the check compares with the
changed one, so written and read values look equal in them.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure line seen
   * - ``FLOW_VLAN`` read back
     - the tag bit of flow 0's word changed as read (``VLAN_READBACK``, ``vlan_load_checks``)
     - ``flow 0 shadow reads back '{..., 'ha064}, written '{..., 'h1a064}``
   * - ``FLOW_STATE`` bit 4 follows the tag
     - the bit expected clear (``FLOW_STATE_TAG``)
     - ``flow 0: FLOW_STATE 00000013 under the tagged load, tag bit 0 expected``
   * - look-ahead entry 0 reaches zero in every tick period
     - one stuck period expected (``FIGURE_STUCK``)
     - ``port 0: look-ahead entry 0 stayed above zero in 1 tick periods, at least 0 cycles``
   * - every audio frame of port 0 tagged, a mix of tags on port 1
     - each expectation changed (``TAGGED_COUNT``, ``TAGGED_MIX``)
     - ``port 0: 435 of 435 audio frames tagged, all expected``, ``port 1: 296 of 435 audio frames tagged, a mix expected``
   * - VID 4095 with the tag on refused
     - bit 0 of the expected ``FLOW_ERROR`` changed (``VID_REFUSED``, ``vlan_recommit_checks``)
     - ``FLOW_ERROR reads 80000005 after a commit of VID 4095 for flow 5, 80000005 expected``
   * - transit forwarded after a tag re-commit
     - the forwarded count taken as zero (``TRANSIT_AFTER``)
     - ``no transit frame from port 0 forwarded after the first tag re-commit``
   * - high-class wait limit
     - 1 µs allowed (``HIGH_WAIT``, ``two_classes_checks``)
     - ``rgmii1: high-class transit frame 800 from port 0 waited 5879 ns, 1000 ns allowed``
   * - ``TRANSIT_HIGH_SENT`` equals the high-class frames at the pins
     - one more expected (``HIGH_SENT``)
     - ``port 1: TRANSIT_HIGH_SENT reads 11, 10 high-class frames seen at the pins``
   * - ``TRANSIT_HIGH_AGED``, ``TRANSIT_HIGH_DISCARDED`` and ``TRANSIT_HIGH_UNFIT`` zero
     - one expected (``HIGH_AGED``)
     - ``port 1: TRANSIT_HIGH_AGED 0, DISCARDED 0, UNFIT 0, none expected``
   * - every high-class frame forwarded
     - one more missing frame expected (``HIGH_GAP``)
     - ``port 0: 1 high-class frames not forwarded``
   * - ``FORWARDED_HIGH`` equals the high-class frames sent
     - one more sent (``FORWARDED_HIGH``)
     - ``FORWARDED_HIGH 0 reads 10, 11 high-class frames sent``
   * - good transit frames not forwarded equal the drop counters of both classes
     - one more missing (``TRANSIT_GAP``)
     - ``transit from port 0: 5340 good frames missing, chip counts 5339 queue drops, 0 aged, 0 discarded or unfit, both classes``
   * - full-size host frames within the wait limit, every one left
     - 1 µs allowed, one taken as never seen (``HOST_BIG_WAIT``, ``HOST_BIG_LEFT``, ``two_classes_host_checks``)
     - ``port 1: a full-size host frame waited 166734 ns behind short transit, 1000 ns allowed``, ``port 1: 2 of 2 full-size host frames left``
   * - ``PCP_CLASS`` after reset
     - bit 0 expected set (``PCP_CLASS``, ``membership_checks``)
     - ``PCP_CLASS reads 000000f0, expected 000000f1``
   * - ``VLAN_MEMBER`` and ``PORT_VLAN`` read back
     - bit 0 of the expected value changed (``MEMBER_READBACK``, ``PORT_VLAN_READBACK``)
     - ``VLAN_MEMBER 4095 reads 00000003, 3 written``, ``PORT_VLAN 1 reads 0001000a, 0001000a written``
   * - no withheld frame forwarded
     - a frame taken as withheld (``WITHHELD_FORWARDED``)
     - ``rgmii1: transit frame 20 from port 0 withheld by VLAN membership and forwarded``
   * - a frame dropped by membership is not learned
     - one more frame from port 1 required to be forwarded (``LEARNED``)
     - ``port 1: 1 transit frames that had to be forwarded never were``
   * - ``VLAN_INGRESS_DROPS``, ``VLAN_PORT_DROPS``, ``VLAN_HOST_DROPS`` and ``TO_HOST`` equal the switch rule's counts
     - one more expected in each (``VLAN_INGRESS``, ``VLAN_PORT``, ``VLAN_HOST``, ``HOST_COPIES``)
     - ``VLAN_INGRESS_DROPS 0 reads 37, 38 expected``, and the same for ``VLAN_PORT_DROPS`` and ``VLAN_HOST_DROPS``, ``TO_HOST 0 reads 3, 4 host copies expected``
   * - tagged stamps against untagged ones
     - the tagged stamps expected 10 ns later (``TAGGED_STAMP``, ``vlan_ptp_checks``)
     - ``transmit stamps of tagged PTP frames off by 13000 ps on average, untagged by 1000 ps``

These cases leave gaps, which are listed under Cases not yet built.

Unit testbenches
----------------

Each unit has its own testbench under ``tb/unit/``, written with the unit.
They are development checks. The top-level cases are the acceptance tests.

Verilator 5.046 runs a nonblocking assignment in an ``initial`` block, or in
a task called from one, as a blocking assignment (its ``INITIALDLY`` warning
says so). Such a process, woken by ``@(posedge clk)`` or by a delay that
ends on the edge, can then run before the design's ``always_ff`` blocks, so
an input it changes there reaches the design at that same edge, a cycle
earlier than the code reads. Whether it does depends on how the testbench is
built: it did with the clocks of ``tb_mac_regs`` and ``tb_sample_store``,
and not with those of ``tb_trace_unit``, which come from ``initial`` blocks.
``always`` blocks are not affected. The unit testbenches therefore change
design inputs from such code at a falling edge or 1 ns after the rising edge
(``#1``), never with ``x <= #1 v``, which in such code blocks the process
for the delay. We read every unit testbench for the pattern and moved each
case off the edge. Two show what the race did. In ``tb_mac_regs`` the
counters counted an event held across the reset release edge, so the access
meant for the first cycle after reset reached the registers in the second.
In ``tb_sample_store`` the store saw 19,892 requests withdrawn or changed
before it took them, and none after the change. Left at the edge are raw
resets into a synchronizer, SPI pins and clock-run flags, for which either
edge is legal, and in ``tb_egress_gate`` the writes of ``reset_bench``,
which the gate sees while it is held in reset, and the port changes of the
``link`` case, which the testbench's own model samples at the same edge as
the gate.

* ``tb_audio`` sets the time 24 times about 15 µs into a tick, so that the
  reference edge moves far outside the window together with the jump tick.
  The re-align request follows the moved edge by 0, 1 and 2 core cycles,
  eight times each, with the edge placed once in every eighth of the audio
  period. No ``slip_event`` may be counted, ``audio_valid`` must return with
  ``valid_from`` at the new count, and the frames must then start in the
  aligned window. A time set whose request comes 24 core cycles after the
  edge, after the hold has ended, must count exactly one ``slip_event``, and
  so must the same edge move with no jump. The slips at 9 cycles behind and
  ahead of the tick are kept. ``make test-audio-bad`` builds ``tb_audio``
  against copies of ``tdm_frontend`` edited by the files in
  ``tb/unit/audio/faults/``, and each run must fail on the checks its file
  names and on no other. Without the hold (``slip_unheld``) 12 of the 24
  time sets count a slip: every one with the request 2 cycles late, those
  1 cycle late with the edge 0.56 to 0.94 audio cycles after an audio rise,
  and none at 0 cycles, so the 0-cycle cases cannot tell the two apart.
  With a 32-cycle hold (``slip_held_long``) the late time set counts none.
  The 0- and 2-cycle lags are made by moving the stand-in timebase's jump
  tick or phase restart by one core cycle. At 86897a8 ``test-audio`` gave
  13,220 passed, 0 failed, and the fault runs 12 and 1 failures, each only
  on its own check.
* ``tb_tx_bridge`` resets each side in mid-traffic, short and long, with a
  word offered in every core cycle, and 40 times each way with the far
  reset asserted 0.05 ns to one period before the next near edge. A side
  may still take a transfer at the first two near edges after the far
  reset asserts, three with ``-DAOIP_METASTABLE``, and at none later until
  the crossing is up again. Words read in those edges must follow the
  words before them, and frames written in them count in
  ``dropped_frames``. ``+inject=window`` allows one edge less and must
  fail.
* ``tb_cdc_handshake`` (``tb/unit/common/``) runs the held register and
  toggle crossing with the clock pairs hram to core, core to audio, audio
  to core and core to hram. Every record taken must be delivered once, in
  order, within four destination periods (five with late resolution),
  unless a reset of either side asserts while it crosses. A record taken
  at the first source edges after a destination reset asserts is never
  delivered, and after a source reset asserts only records taken before it
  arrive, at the first two destination edges (three with late
  resolution). In each clock pair each side is reset 10 times at random,
  40 times at phases across the other clock's period and 12 times within
  five periods of a transfer.
* ``tb_tx_bridge``, ``tb_rx_bridge`` and ``tb_cdc_handshake`` give every
  ready-type output of their crossing (``in_ready``, ``tx_up``,
  ``out_valid`` and ``out_start``; ``in_ready``, ``in_up``, ``out_valid``
  and ``rx_up``; ``src_ready``, ``dst_ready`` and ``dst_valid``) to two
  consumers of its own clock (``tb/unit/common/ready_probe.sv``), one
  clocked 0.5 ns early. The two must agree at every edge, and the output
  may change only in the time step of an own edge or at the own reset.
  ``make test-mac-inject`` and ``make test-rx-bad`` build copies of
  ``cdc_fifo`` and ``cdc_handshake`` whose ``wr_up``, ``rd_up``,
  ``src_ready`` and ``dst_ready`` follow the far reset at once, and both
  checks must fail on them. Built on the crossings as committed at dc6dda6,
  before the alive flags were synchronized, ``tb_tx_bridge`` saw 3, 3, 2
  and 0 disagreements and 106, 110, 34 and 6 changes between edges on its
  four outputs, and ``tb_cdc_handshake`` 9, 8 and 0 and 248, 248 and 31.
* ``tb_wire_start`` runs ``tx_bridge``, ``mac_tx`` and ``trace_capture``
  with the core and tx clocks at their exact ratio, sixteen tx phases 0.5
  ns apart, and compares the wire start of every one of 4,640 records with
  the first preamble byte at the pins (specification, Wire start time). It
  fails if any of its nine length and spacing groups has fewer than 20
  frames, and ``+inject=early`` must make it fail.
* ``port_queue_tb`` was written from the specification's Port queue
  structure before its writer read the RTL. A reference in batch, wire
  length and flow order checks every head, and the bench checks the drain
  bound, the head's timing after pops, settling, ``count`` and insert
  readiness through batches of 0 to 256 entries, leftovers of earlier
  batches, a full queue, pops across drains (the last entry popped in the
  cycle a bucket is linked), resets in mid-drain and a 220,000-cycle random
  run. ``+bad_model`` orders one wire length by descending flow and must
  fail the order checks. ``make test-sched-bad`` plants four faults in
  copies of the queue that its assertions must report, and ``make
  test-queue-bad`` six more (see the bad inputs of the testbench above).
* ``scheduler_tb`` has a stale run: 250 flows of 48 × 8 at one offset on
  port 0 fill its queue with heads that go stale, while 6 flows of 16 × 8
  on port 1 must leave by ``D + 25 µs``. It fails on a dispatcher without
  the rule that the other port goes first after a stale drop. Its stale
  phases hold port 0's egress until a few queued packets pass the stale
  limit and release it at eight distances from a tick pulse, with and
  without a jump. Each runs 60 ticks past the drop tick, so that every
  dropped flow (P = 48) sends again, and then checks ``FLOW_SEQ_STATE`` of
  the dropped flows and that every flow's jobs number on by one, with every
  dropped flow sent again. ``make test-sched-bad`` plants 22 scheduler
  faults from ``tb/unit/sched/faults/``, each of which must fail the checks
  its file names. ``stale_seq`` (a drop that requests a number) leaves its
  flow in flight and fails the ``FLOW_SEQ_STATE`` check, but its later jobs
  were numbered on by one in every phase, so the numbering check is shown
  failing by ``seq_skip`` (546 gaps at ccf8b3f).
* The ``tags`` case of ``scheduler_tb`` runs the tagged load of
  ``aoip_setup`` variant 3 and commits again while the flows are in the
  calendar: a tag added (flow 130), changed (3), removed (128 and 20) and
  changed to VID 0 (131), and VID 4095 refused for flow 5. It checks every
  queue entry's wire bytes against its job (78 + 3PC, and 4 more when
  tagged), the look-ahead figure of the current tick against the wire
  cycles of its entries not yet started and at zero once all have started,
  the figure of the next tick against what was inserted for it,
  ``FLOW_STATE`` bit 4, a tag that changes once at a packet boundary with
  consecutive sequence numbers, the heap order with tagged lengths, and
  that no frame is late (review row 10). The four faults ``tag_*.sed``
  give the queue entry's wire bytes and the wire function no tag, leave out
  the VID 4095 check, and hold ``FLOW_STATE`` bit 4 at 0, and each must
  fail ``tags``. On the working tree of the VLAN change ``make
  test-sched`` gave 432 passed, 0 failed. Several older cases are tuned
  to untagged lengths and miss their premise when their flows are tagged:
  ``alternation`` needs equal latest starts for flows 10 and 138,
  ``stalephase +2`` stale drops in the phase pulse, and ``linkdown 2`` the
  backlog that its fixed observation time was set for.
* ``make test-engine`` runs ``tb_packet_engine`` on the four packet
  engines and both audio egresses, written from the specification's
  sections Packet engines, Frame buffers and Audio egress, and
  ``tb_engine_reset``, a four-state run in Icarus in which no control
  output of an engine or an egress may be unknown after reset. A crossbar
  stand-in refuses reads at random, and every frame is compared byte for
  byte with one built from the Frame format table. ``job_ready`` is compared
  in every cycle with the rule of Frame buffers. It must be high exactly
  while the job's buffer is free and fewer than two jobs are in progress,
  and low in reset and in the first cycle after it. A buffer counts as held
  up to its ``buffer_release`` cycle, and a job as in progress up to its
  ``frame_ready`` cycle. Each engine in turn takes jobs into all four
  buffers while the line is held. The third job must be taken in the cycle
  after the first ``frame_ready`` and the fourth in the cycle after the
  next one, the four built frames then wait together, and a job for a
  buffer whose frame waits for the line is refused until the egress
  releases that buffer and taken in the cycle after the release. A
  random case spreads frames over all 16 buffers with at most
  ``PORT_QUOTA`` held by a port. The late estimate is checked for every
  frame against the rule of Audio egress, with a random ``line_delay``
  below 512 in every cycle, and at set points one unit of 4 ns either side
  of its limit. Every third flow number is tagged in every case, VID 0 and
  4094 among them, and the ``tagged`` case builds 6 × 8, 48 × 4 with VID
  0, 48 × 8 with VID 4094, 6 × 1 and an untagged frame whose PCP and VID
  are set. The late points are also taken for a tagged 48 × 8 frame. The
  golden builder is itself compared with three of the known-answer files
  (``golden frame equals known-answer ...``).
* The build-time case of ``tb_packet_engine`` is the record of the bound
  in the specification's Scheduler budget. A 48 × 4 job whose samples are
  all written is handed over after its due tick to an engine that holds an
  older 48 × 4 job which can read, once at each of the 200 cycles of the
  older job's gather. The cycles from the hand-over to ``frame_ready`` must
  be at most ``N + 11`` for the older job, which has the engine to itself,
  and ``N_o + N + 11`` for the younger one, with one cycle more for every
  read the crossbar refuses. ``N_o`` counts the older job's reads taken
  after the hand-over and up to the younger job's last read, which are all
  its reads left when it can read throughout. The case also runs 48 × 8
  behind 48 × 8, 48 × 4 behind 6 × 8 and the reverse, an older job that
  waits for its last sample or receives it during the younger job's
  gather, and a crossbar that refuses 30 % of the reads. On 280140f with
  the four-buffer engine applied (``make test-engine``, seed 1):

  .. list-table::
     :header-rows: 1

     * - Job
       - Points
       - Longest build, cycles
       - Its bound
     * - 48 × 4 alone
       - 216
       - 203
       - 203
     * - 48 × 4 behind 48 × 4 that can read
       - 200
       - 394 (``N_o`` = 192)
       - 395
     * - 48 × 4 behind 48 × 4 waiting for its last sample
       - 14
       - 390 (``N_o`` = 188)
       - 391
     * - 48 × 4 behind 48 × 4 whose last sample is written meanwhile
       - 26
       - 394 (``N_o`` = 192)
       - 395
     * - 48 × 4 behind 48 × 4, 30 % of reads refused
       - 8
       - 575 (181 refused)
       - 576
     * - 48 × 8 alone
       - 15
       - 395
       - 395
     * - 48 × 8 behind 48 × 8
       - 15
       - 778 (``N_o`` = 384)
       - 779

  A job alone is built exactly at its bound. Behind an older job it is one
  or two cycles under it, because its first read waits two cycles after the
  hand-over whether or not the older job is still reading. The first word
  of a frame enters an idle bridge 4 cycles after ``frame_ready``, so
  ``N + 15`` cycles after the hand-over.
* ``make test-engine`` also runs its earlier bad inputs: a corrupted
  sample on the crossbar, engines that never see ``audio_valid`` fall,
  egresses that never see a jump, and an unknown job record in the
  four-state run. ``make test-engine-bad`` builds thirteen copies of the
  engine and the egress with one planted fault each, and each must fail
  the checks named for it. ``job_ready`` that ignores the held buffer fails
  the per-cycle rule and the refusal of a buffer whose frame waits, and
  ``job_ready`` that ignores the two contexts fails the rule and the cycles
  of the third and fourth jobs. ``job_ready`` high in reset fails the reset
  checks, a buffer freed at ``frame_ready`` fails the rule and the reuse
  in the cycle after the release, and the buffer number cut to one bit
  fails the four built frames. Context 1 writing nothing fails the byte
  comparison, and context 1 never reporting ``frame_ready`` fails the
  drain. The younger job reading first fails the build time of a job
  alone, one read every other cycle fails the build time of every case,
  an egress that drops ``line_delay`` fails the late points, and an egress
  that cuts the buffer number to three bits fails the byte comparison.
  PCP and VID swapped in the TCI (fault 12) fails the byte comparison of
  the tagged 6 × 8 frame, and ``frame_length`` without the tag (fault 13)
  fails the length check (``frame_length 198, expected 202``). The target
  also runs the testbench against a copy of the known-answer files with one
  TCI bit of ``tagged_6x8.hex`` flipped, and the golden builder's check
  against that file must fail. The copy whose ``job_ready`` ignores the held buffer also runs with
  ``+late_withdraw``, which leaves a job presented for one more cycle, and
  the engine's second hand-over of it must be reported. ``+tight_bound``
  checks every build time one cycle under its bound and must fail for a
  job alone and behind an older one. The thirteen builds take most of the
  target's time, so it is not part of CI.
* ``make test-metastable`` runs the crossing testbenches (``tb_tx_bridge``,
  ``tb_cdc_handshake``, ``tb_rx_bridge``, ``tb_wire_start``,
  ``tb_clock_reset``, ``tb_clock_monitor``, ``tb_audio``,
  ``tb_tx_stamp_up``) built with
  ``-DAOIP_METASTABLE`` on three seeds. With that define every
  ``sync_bit`` and ``reset_sync`` takes a change that comes within a tenth
  of a clock period before an edge one edge late at random
  (``+metastable_seed=N``, ``+metastable_window=N`` in percent,
  ``+metastable_report`` for the counts). Synthesis never sees the define.
* ``make test-host-metastable`` builds ``tb_host`` with the same define.
  MOSI is taken on the falling core edge, within 10 ns of the SCLK rise, so
  SCRATCH writes and reads made with 21 ns of MOSI setup, and again with
  21 ns of hold, must pass whichever edge the SCLK stage resolves on. With
  MOSI taken one core cycle before SCLK is seen high (8d5e295) five of the
  setup reads failed (297 passed, 5 failed with this testbench), and with
  MOSI taken in the cycle that sees SCLK high the hold reads fail. The build
  allows MISO four core edges (80 ns) after the SCLK rise. The target is
  outside CI and runs in ``make results``.
* ``make test-wrap`` drives the ECP5 and generic bodies of ``ram_tdp_2kx9``
  and ``ram_sdp_512x36`` with the same random reads and writes in Icarus
  and compares them every cycle, including a read on the port that
  writes, a read of the word written in the cycle before, and a read of
  the word the other port writes. Yosys installs ``DP16KD`` (in
  ``ecp5/cells_sim.v``) and ``PDPW16KD`` (in ``ecp5/cells_bb.v``) as black
  boxes with ports and parameters but no behaviour, so the ECP5 bodies run
  against a behavioural model in ``tb/unit/wrap/`` that is only as good as
  our reading of the Yosys ECP5 block RAM library and the nextpnr ECP5
  packer. It takes a read of a word that the other port writes in the same
  cycle as undefined, where the generic body returns the old word, and it
  refuses output registers, which the wrappers do not use. The installed
  cells are compiled where they lie, and the target fails if either is
  missing. The model must have their ports in order and their parameter
  defaults (``compare_cells.py``), both bodies must elaborate against them,
  and the installed cells must still drive no output, so that a release of
  Yosys with a real model is noticed. A model copy with one changed default
  and the model put in place of the installed cells must fail these checks,
  and two planted mismatches (write-through on port A, the 36-bit halves
  left unswapped) must fail the comparison.
* ``make test-hram`` runs the trace unit against ``tb/top/hyperram_model.sv``,
  a model of the 64 Mbit HyperRAM written from the HyperBus Specification
  (section 3, HyperBus Protocol) and the S27KL0641/S27KS0641 HyperRAM
  Self-Refresh DRAM datasheet. The model decodes the command and address,
  takes the latency from CR0 and doubles it when it drives RWDS high in the
  command (always with fixed latency, at random with ``+hram_collision=N``
  percent under variable latency), and drives read data and RWDS between
  the smallest and largest tCKD after each CK edge. It counts every
  protocol error, among them CS# low beyond tCSM, CK moving with CS# high,
  tRWR, tVCS and tRP, the setup and hold of DQ and RWDS, CK faster than the
  latency allows, and a write that ends in its latency or after half a
  word. ``tb_hyperram_model`` drives the model with good transactions and
  then with one bad input for each of these checks. ``tb_trace_unit`` feeds
  frames of every class and length as the gate and the transmit bridge hand
  them over, while the core and hram clocks drift against each other, and
  compares the whole memory byte for byte with records built from the tap,
  wire start times included. It also checks the bursts at the pins, ARM and
  STOP with frames under way, overflow and its gap records, the registers
  and the read window, and an hram reset and a core reset alone in
  mid-capture with an access in the first core cycle after each.
  ``make test-hram-full`` fills the whole memory and is not part of CI.
  ``make test-hram-bad`` plants faults in the testbench's reference and in
  the model, and each must fail in the check it names.
* ``make test-rx`` runs seven testbenches in ``tb/unit/rx/``, written from
  the specification's sections Receive path and timestamps and MDIO and
  connected to the RTL by port lists only. ``tb_mac_rx`` sends every body
  length from 0 to 80 bytes with every preamble length, bodies around 1518
  and 1522 bytes, bad FCS in every lane, RX_ER in the preamble, SFD, data
  and FCS, bursts without an SFD and 400 random frames at a one-cycle gap.
  It checks every word and its cycle (``RX_FIRST`` ten cycles after the
  SFD, ``RX_LAST`` and the status in ``G + 2`` and ``G + 3``), a refused
  data word, a held status word, the lost count up to its saturation, the
  crossing going down and an rx reset in mid-frame. It checks ``dropped``
  in every cycle against the SFDs sent while ``out_up`` is low, with stops
  of five frames, of the SFD cycle alone, up to it and just after it. A
  frame of 8 bytes or less that ends while the tail before it is offered
  must be held and offered in the second cycle after the earlier status
  word is taken, over every body of 0 to 8 bytes behind the tails of long
  and short frames whose status words are refused 0 to 9 times. In 200
  runs of two to four short frames behind a refused status word, each one
  that ends while another waits is lost and counted in the waiting frame's
  lost field. ``tb_rx_bridge`` sweeps the rx clock from -100 to +100 ppm,
  fills the bridge with reader stalls, and resets the rx side, the core
  side and both in mid-traffic 80 times with a word offered in every
  cycle, and each side 40 times at phases across the other clock's period.
  It checks the word order, with words read at the first two core edges
  after an rx reset following the words before them, ``out_abort`` in
  exactly the first cycle with ``rx_up`` low when a frame is open,
  ``event_reset_drops`` in the next cycle against the ``RX_FIRST`` words
  taken and not read (exact for those taken 60 ns before the reset),
  ``frames_cut``, the counter events, ``frames_overflow`` and ``stamp_now``
  against the rx count 40 ns earlier. It pulses ``in_dropped`` at random
  and at the highest rate, so the 4-bit drop count wraps, and checks the
  sum of ``event_down_drops`` since each core reset against the pulses
  that count, and those that may count, under the specification's rule,
  each counting pulse ten core cycles after it or after the core side
  sees the rx side again. ``tb_rx_losses`` chains ``mac_rx``,
  ``rx_bridge`` and ``mac_regs`` as ``rx_path`` does and reads every
  receive counter of both ports after each case: frames left in the
  bridge at an rx reset, with one held open and one being written,
  frames whose SFD meets the crossing down after an rx or a core release
  and during a core reset, short frames held behind a tail, and a short
  frame lost behind a held one, where every frame sent must be read whole
  or counted in ``RX_OVERFLOW``. Its last case sends 120 runts of 1 to 8
  bytes, 1 to 4 idle cycles apart, and a good 64-byte frame while the
  reader takes one word every 60 ns, and again with the reader taking
  words in short spells, then one more good frame once the reader runs.
  The bridge stays full, so most runts are cut or lost, and
  ``RX_GOOD``, ``RX_RUNTS`` and ``RX_OVERFLOW`` must rise by exactly 122.
  A lost field at its saturation value 7 fails the run as a placement
  fault of the testbench. ``tb_rx_stamp``
  chains ``mac_rx``, ``rx_bridge``, ``tx_stamp`` and two ``port_time``
  under a drifting rx clock and resets of each domain, and compares every
  converted stamp with the pin time of its frame (within -5 and +4 ns,
  widened by 100 ppm of the age). ``tb_port_time`` checks the conversion
  arithmetic bit for bit, with borrows and carries, and its two-cycle
  latency. ``tb_mdio`` runs reads and writes of every register on both
  ports against two clause 22 PHY models that answer up to 300 ns after
  the rising edge, and checks MDC, ``mdio_oe``, every driven bit, the
  turnaround, busy, refused and no-response, and a core reset in
  mid-frame. ``tb_mac_regs`` checks reset values, counters under random
  events with back-to-back reads, ``RX_RESET_DROPS`` and ``RX_DOWN_DROPS``
  with events of every size, offsets and unlisted addresses. ``make
  test-rx-wrap`` drives both drop counts at their largest for 286 million
  cycles, so that both counters pass 2^32, and reads every counter after
  the wrap. It takes about four minutes and is not in CI.
* ``make test-switch`` runs ``tb_frame_queue`` with one block and 4
  descriptors and with the transit queue's 8 blocks and 64 descriptors,
  and ``tb_switch`` on ``switch_core``, written from the specification's
  section Switch. The queue testbench holds a reference model of the ring
  and the descriptors and writes 8,000 frames with aborts, frames without
  ``eop`` or with a word after it, restarted frames, frames over 2047 bytes
  and stray inputs, under a reader that stalls long enough to run out of
  words and descriptors. Every stored frame must read back whole, with its
  length, meta and time, every commit must give the drop pulse the model
  allows, and the head, start, drop, peek and stream timing and
  ``wr_free_words`` are checked as stated. ``tb_switch`` drives both
  ingresses with stations in distinct sets of the table and random frames
  of every class (tagged, double-tagged, IPv4 with options, fragments and
  short headers, UDP 319 and 320, PTP over Ethernet), broadcast,
  multicast against random host filters, link-local, port and unknown
  addresses, status errors and every kind of cut. A model of the
  forwarding rules gives each frame's queues and meta, and the counters
  are compared at quiet points. Separate cases cover a frame in the first
  cycle after reset, the ingress hold time of 64-byte frames, a full host
  receive queue, a full set, both ports learning one address in one
  cycle, a station moving to the other port, disabled learning, a flush,
  and ageing with a 1 ms period (the sweep flag, way replacement after a
  sweep, removal between one and two periods, a period of zero).
* ``make test-switch`` also runs ``tb_switch_vlan`` on ``switch_core``,
  written from the specification's section Switch and the VLAN register
  rows of the interface document. It sends one frame at a time and checks
  which of the three queues of each port holds it, its bytes, its transit
  meta (high, tagged, class) or host meta, and the port counters after each
  group. It covers the reset values (``PCP_CLASS`` 0xF0, PVID 1 in
  ``PORT_VLAN``, the new counters zero), the 2048-cycle clear of the
  membership table (reads 0, writes dropped) and its clear again at a core
  reset, neighbouring VIDs of one word, VID 4095 and the register widths.
  Priority is checked for every PCP with the reset map and with 0x0F, for
  untagged frames with default PCP 0, 2 and 5, and for a priority tag, with
  ``FORWARDED_HIGH`` and ``FORWARDED``. With filtering off a VID without
  members still forwards. With filtering on it checks the ingress drop and
  that the source is not learned (the entry of ``aa`` stays on port 0 in
  ``LEARN_QUERY``, ``LEARN_MOVES`` does not change, and unicast traffic to
  ``aa`` still flows), the member bits of the other port and the host, the
  PVID rule for untagged and VID 0 frames with equal and unequal PVIDs and
  with filtering off, double tags (the outer tag gives VID and PCP, class
  other), VID 4095, looked up at ``VLAN_MEMBER[4095]`` like any other, and
  a membership write made while the source is held after word 2 (seen) or
  after word 12 (not seen). Tagged PTP frames of all four classes go to the
  host with the untagged class. A frame for a port whose ``port_up`` is low
  is not committed and counts in ``TRANSIT_DOWN_DROPS``. The receive time
  wait is checked with an answer 28 cycles late (kept), with no answer
  (``out_ready`` must rise 32 to 36 cycles after ``stamp_valid``, the host
  copy is dropped and ``STAMP_TIMEOUTS`` counts), and with the late answer
  given before and after the next frame's request (the next frame keeps its
  own time). Every withheld answer is given in the end, as ``port_time``
  answers every request. The testbench takes three readings that the
  specification should state: ``VLAN_PORT_DROPS`` and ``VLAN_HOST_DROPS``
  count a frame only where it would otherwise have had that copy, a frame
  not committed because the other port is down does not count in
  ``FORWARDED``, and the time-out is checked only to lie 32 to 36 cycles
  after ``stamp_valid``, not to the cycle.
* ``make test-switch-rtl-bad`` builds ``tb_switch_vlan`` on ten copies of
  the switch RTL, each edited by ``sed`` in one line, and fails unless each
  copy differs from the RTL in that line alone and fails its named check
  more often than the unchanged RTL. The faults are the ingress port's
  member bit ignored, frames dropped by membership still learned, the PVID
  rule off, the host member bit ignored, the frame's PCP ignored for the
  class, the other port's link state ignored, a time-out of 40 cycles, a
  ``PCP_CLASS`` reset value of 0x0F, the other port's member bit ignored,
  and any answer taken while an abandoned request is still owed. On the
  working tree of the VLAN change all ten were caught, by 1 to 14 failing
  checks each against none without the fault.
* ``make test-rx-bad`` and ``make test-switch-bad`` plant 30 and 8 faults
  in the checkers and reference models of these testbenches (``+inject``).
  A fault is caught when its run fails more checks than the run without
  it, so the targets still work while a testbench has a known failure.
  ``make test-rx-bad`` also runs ``tb_rx_bridge`` on the ``cdc_fifo`` copy
  with asynchronous ready outputs described above, and ``tb_tx_stamp_up``
  on a copy of ``tx_stamp`` whose synchronizer takes ``wr_up`` itself, as
  release 1.0 did. That copy must fail, and was caught with 1097 passed,
  115 failed on the working tree of the VLAN change. It also runs
  ``tb_rx_losses`` on a copy of ``rx_bridge`` whose runt, oversize and
  ``RX_ER`` events ignore bit 27, so an overflowed runt counts twice: at
  80ecbe0 it failed the sum of the runts case (71 runts, 92 overflows and
  one good frame against 29, 92 and one). ``make test-switch-bad`` runs
  ``tb_switch`` on a copy of ``switch_ingress`` whose status error counters
  count a frame with bit 27 beside ``RX_CUT``; at 80ecbe0 it failed the
  counter check after the errors and cuts on both ports (``RX_RUNTS`` of
  port 0 read 28 against 17, ``RX_CUT`` 46 against 57).
* ``make test-rx`` also runs ``tb_tx_stamp_up``, which resets the tx side, the core side
  or both 4,000 times at random phases, each reset at least 3 core or 3 tx
  edges long, many of them while the stamp crossing is still starting. A
  LUT glitch cannot be simulated, so the testbench reports every instant
  at which two of ``write_alive``, ``write_peer`` and ``write_echo`` move in
  opposite directions while each of the three is high before or after it,
  and fails there if the synchronizer's input follows ``wr_up`` in the same
  time step. It also fails on a fall of ``tx_stamp_up`` that no reset in
  the 80 ns before its rise explains. On the working tree of the VLAN
  change, built with ``-DAOIP_METASTABLE`` on seeds 1 to 3, the release 1.0
  ``tx_stamp`` failed 113, 139 and 122 times, each failure a move from 110
  to 001 at a tx reset during start-up, and the new one passed 1187, 1212
  and 1230 checks with 0 failed. Without late resolution (seed 1) the old
  ``tx_stamp`` failed 111 times and the new one passed 1180 with 0 failed,
  so the hazard check does not depend on late resolution. The pulse check
  did not fail on the old RTL either, because the glitch it would show is
  not in the simulation, and it has no bad input. ``make test-metastable``
  runs it too (80ea6f0: 1,168, 1,158 and 1,159 passed, 0 failed on seeds 1
  to 3, about 7,400 changes taken late each).
* ``make test-gate`` runs ``tb_egress_gate`` and ``tb_host_frames`` in
  ``tb/unit/gate/``, written from the specification's sections Egress gate
  and queues, Windows and Host frames and connected by port lists only.
  ``tb_egress_gate`` drives the gate with three real ``frame_queue``
  instances, a model of ``audio_egress`` that offers each batch a set
  number of cycles after the pulse of its due tick and leaves 3 idle cycles
  between frames, a look-ahead model that sees each start 4 cycles after
  its first word and drives ``gate_hold``, and a transmit bridge of 32
  words from which the MAC takes a word when the line estimate begins its
  first byte. Tick pulses fall at the NCO's carries, so the 1041 and
  1042-cycle periods come as in ``doc/windows.py``. The rules fix a
  decision only up to the age of the values it uses: the limit from the
  look-ahead and the reserve 0 to 6 cycles old, entry 0 and the late
  remainder each seen up to 2 cycles late, and the remainder worn down up
  to 2 cycles after the bridge takes an audio word. The reference model
  runs all 189 such pipelines, each with its own met flags, and the gate
  must start exactly what one of them starts, in the same cycle, over a
  whole run. Every start is also held against the loosest and the strictest
  view the rules allow: the start rule with the deadline terms ``d[1]`` to
  ``d[3]`` and the horizon ``b[4]`` of 4176 cycles, the class order, the
  age and head limits and the holds (entry 0 or the late remainder not
  zero, a frame in progress, an audio first word offered, the 12 cycles
  after a pulse, the two pulses after reset or a jump, ``gate_hold``, the
  port down). A head that meets the rule in 8 unchanged decision cycles
  must have started. Audio must pass in the same cycle with no register,
  and ``out_frame_start``, ``out_line_delay`` (against the testbench's own
  line estimate, and below 512), ``drop_valid``, ``GATE_STATUS`` and the
  counters must match. A head over its age limit, unfit, or at the head
  while the port is down must be dropped within 3 cycles, every drop must
  have one of these reasons, and it is counted in the order the rules give.
  A head's time and met flag restart in the cycle after ``rd_start`` or
  ``rd_drop`` and when ``queue_head_valid`` rises. The rules leave open
  whether a head that was valid while the port was down may still start
  when the port returns before its drop; the exact pipelines drop it, the
  loose view allows either.

  The gate now has four queue ports (PTP, host, high-class transit,
  low-class transit). ``tb_egress_gate`` still drives three real queues,
  with its transit queue on the gate's low-class port 3, and ties off the
  high-class port 2 (head valid, bytes, meta, time and ``rd_valid`` at
  zero, outputs not observed). Its reference model follows the six-tick
  rule of review row 11: each head counts the pulses from the cycle it
  became the head, a head that was valid in the cycle before with 6
  pulses and no strobe blocks, every pipeline then chooses no later class,
  and the 8-decision-cycle check skips a head held back by a blocking one.
  Without this change of the model ``stated_mixed`` failed 3,192 checks
  (``decision`` and ``live``) on the working tree of the VLAN change,
  because a 1,510-byte PTP head that had waited 6,588 cycles held back an
  861-byte host head that the old model started. The model also takes a
  void head sample as the gate does: in cycle ``c`` a class whose frame was
  in progress in ``c - 1``, or whose start or drop strobe came in ``c - 1``
  or ``c``, holds back the later classes, and a drop strobe in ``c`` ends
  every pipeline's choice of a later class in ``c - 1``. Under that rule
  ``stated_mixed`` feeds PTP and host frames faster than the line takes
  them, so few transit frames start, and after 90,000 cycles it feeds
  transit frames alone until ``GATE_STATUS`` has been read during one. The
  probes of unlisted
  offsets moved from 0x07 and 0x14 to 0x1A and 0x3F. Nothing in
  ``tb_egress_gate`` reads the new registers.

  The cases are no audio (``basic``); random look-ahead sequences with
  zeros, saturated figures and falls timed while heads wait, random audio
  frames, ``gate_hold`` pulses and reserves up to 1,300 cycles
  (``lookahead``, two seeds); random flows with the look-ahead following
  their frames, arbitrary figures in the three cycles after a pulse and a
  random hand-over (``audio_random``, two seeds); batches released late in
  their tick (``late``); the stated load with 1518 or 1514-byte frames at
  line rate at the latest hand-over and 1518-byte frames at the earliest
  (``full_1518``, ``full_1514``, ``full_early``); window probes at pulse
  phases 0 and 1/3 (``windows_0``, ``windows_1``); the flows of review row
  14 at both hand-overs (``row14``, ``row14_early``) and with a PTP frame
  reaching its head after every 1120-byte host decision (``row14_ptp``);
  head limits (``head``); a port loss after a decision (``loss``); six
  jumps of the media count, 56 ticks apart, with a backlog of 1 to 6
  batches of the earlier count and full-size transit at line rate, at each
  pulse phase and with another seed each (``jump``, ``jump_1``,
  ``jump_2``); mixed lengths in every class at the stated load
  and a reserve of 121 cycles, then transit alone (``stated_mixed``); low age limits
  (``age``); link loss and bridge resets in mid-frame (``link``); core
  resets with an access in the first cycle after each (``reset``); and the
  cycle count wrapping (``wrap``). In the stated, row 14 and jump cases
  every audio frame's last payload byte, of the new count after a jump,
  must leave at least the reserve and 6.4 cycles before its deadline. The
  results are run on b8d9acc with ``egress_gate.sv`` as rewritten for
  review rows 42 to 56, and every case passes:

  .. list-table::
     :header-rows: 1

     * - Case
       - Result
     * - ``full_1518``
       - 27 frames in ticks 56 to 163 (0.250 a tick), on the line from 849.8, 883.2 and 916.6 cycles after the tick nine times each, smallest audio margin 55.0 cycles, as in the full-size windows table
     * - ``full_1514``, ``full_early``
       - 27 frames (0.250 a tick) from 849.8, 881.6 and 913.4 cycles, margin 59.8; at the earliest hand-over 29 frames (0.269) from 816.8, 850.2, 883.6 and 917.0 cycles, margin 54.6. Both inside the rate table's ranges
     * - ``windows_0``, ``windows_1``
       - the longest frame a window holds starts one cycle after the batch's last word, one byte more never starts and is dropped as unfit: after a 3 + 2 batch 1734 and 1736 bytes, after a 2 + 2 batch 1131; at the earliest hand-over 993 after 3 + 3, 1816 and 1819 after 3 + 2, 1214 after 2 + 2. At the latest hand-over a 60-byte frame waits past the 3 + 3 batch for the window after the next one
     * - ``row14``, ``row14_early``
       - the 1518-byte host frame and one of 1121 (latest) or 1203 bytes (earliest) never start and leave ``HOST_UNFIT`` 25,001 to 25,004 cycles after they became the head; 1120 and 1202 bytes start and the frames behind go. Longest PTP wait 2,190.8 cycles, smallest margin 33.0 and 33.2
     * - ``row14_ptp``
       - 99 PTP frames, longest wait 2,268.8 cycles from the cycle after the host decision, as in the PTP table; smallest margin 33.0
     * - ``head``
       - a head limit expiring 0 to 3 cycles before the first decision cycle of a window: never started, dropped as unfit 1 cycle after the head became unfit, each class; expiring 1 cycle after it: started in that cycle. Full-size heads behind a short frame are dropped 2,001 to 2,004 cycles after they became the head, the second one beginning in the cycle after the first one's drop. Limits of 0 drop nothing in 9,000 cycles
     * - ``loss``
       - ``port_up`` or ``tx_up`` falling 1, 2 or 3 cycles after a decision: the frame is given up in that cycle, read out and counted in ``DISCARDED``, three times each; 4 cycles after: it was sent
     * - ``jump``, ``jump_1``, ``jump_2``
       - the count moving 3 to 41 ahead or 30 back with 1 to 6 batches of the earlier count left: ``gate_hold`` high 844 to 4,928 cycles a jump, no start while it is high, smallest margin of the new count 58.6 cycles
     * - ``lookahead``, ``late``
       - the only pipelines left have the limit 6 cycles old and entry 0 2 cycles late (``lookahead``), and the remainder 1 cycle late and worn down 1 cycle after the word (``late``); every other case leaves more than one
     * - ``make test-gate-bad``
       - each of 57 faults planted in this testbench's checks and model, and 33 in ``tb_host_frames``, fails the check it names

  ``tb_host_frames``
  drives the register bus and two real host receive queues, and models
  both gates and the converted
  SFD times, which follow each frame start by 45 to 70 cycles. It checks
  sends of every length class to each queue of each port, the copy time,
  each refusal, staging writes during a copy, running out of words and of
  descriptors, the receive copy time, descriptor and window, pops around
  the end of a copy, alternation of the ports, overflow counts, the
  timestamp FIFOs with frames of every class, a full FIFO, unmatched
  stamps, gate drops, the bridge and the stamp crossing going down, a pop
  in the cycles around a store, and core resets with an access in the
  first cycle after each. ``make test-gate-bad`` plants 90 faults in the
  checkers and reference models, and each must fail the check it names
  more often than the same case without the fault, so a case with a known
  failure still shows its faults.
* ``make test-gate`` also runs ``tb_gate_classes`` on ``egress_gate`` with
  four queue models, a bridge that the line drains at 5 units a cycle,
  tick pulses every 1042 cycles and no audio. It checks the reset value of
  every limit (``GATE_AGE_TRANSIT_HIGH`` 100,000, ``GATE_HEAD_TRANSIT_HIGH``
  25,000), that the high-class limits are written apart from the low-class
  ones, the order PTP, host, high, low with four waiting heads, and that a
  high head arriving behind a waiting low head goes first. For the six-tick
  rule ``w[1]`` is held at 1816 cycles, so every window holds 60-byte
  frames and none holds a 1514-byte one. A full-size high head, and in a
  second case a full-size host head ahead of both transit classes, must let
  the later classes start between its 5th and 6th pulse and stop them from
  its 6th pulse until it leaves, with ``GATE_STATUS`` [6] clear after 5
  pulses and set after 6, ``GATE_BLOCKS`` up by one, and a PTP frame still
  started while a transit head blocks. The head leaves once when the window
  opens and once at a head limit of 8000 cycles (``TRANSIT_HIGH_UNFIT``).
  The testbench also checks ``GATE_STATUS`` [5:4] and [7] after a low and a
  high frame, ``TRANSIT_HIGH_DISCARDED`` at a link loss and
  ``TRANSIT_HIGH_AGED`` with an age limit of 3000 cycles. Two cases check
  the strict class order under a backlog. In ``backlog`` five frames of
  each class, 60 to 180 bytes, are queued in the order low, high, host,
  PTP while a reserve of 5,000 cycles holds every head, and once the
  reserve is 25 they must leave as five PTP, five host, five high and
  five low frames. In ``after_drop`` a 1514-byte PTP head that no window
  holds is dropped at its age limit about 100 cycles after a pulse, with a
  short PTP frame behind it and a short host frame whose head is first
  seen from 8 cycles before to 8 cycles after the drop, one step each. A
  host frame may pass the head before the drop, but never the PTP frame
  behind it.
* ``make test-gate-rtl-bad`` builds ``tb_gate_classes`` on six copies of
  ``egress_gate.sv`` edited by ``sed``, under the rules of
  ``test-switch-rtl-bad``: no head ever blocks, a head blocks only after 7
  pulses, the low class tried before the high one (two lines),
  ``GATE_HEAD_TRANSIT_HIGH`` written into the low-class limit, a blocking
  head stopping PTP too, and ``TRANSIT_HIGH_SENT`` reading the low-class
  count. On the working tree of the VLAN change all six were caught, by 2
  to 6 failing checks each against none without the fault. Two more
  copies undo each half of the void-sample rule: a void sample taken for
  an empty queue (``void_passed``), and a head being dropped that does not
  hold back the later classes (``drop_passed``). At 80ecbe0 they were
  caught by ``backlog`` (8 failures) and ``after_drop`` (1), and the
  egress gate of 5614f5a, before the rule, failed ``backlog`` 8 times and
  ``after_drop`` 3 times.

Some checks of ``tb_switch_vlan`` and ``tb_gate_classes`` have no planted
fault and have not been seen failing:

* ``tb_switch_vlan``: the membership clear (``clear``), the
  ``VLAN_MEMBER`` read back and widths (``member_reg``), ``PCP_CLASS`` and
  ``PORT_VLAN`` widths (``reg``), the register answer times
  (``reg_timing``), filtering off (``filter_off``), double tags
  (``double_tag``), VID 4095 (``vid4095``), tagged PTP (``ptp``), the
  membership write during a frame (``member_write``), the counters of the
  member bit cases (``member_counters``), and the queue, bytes and meta of
  every frame (``data``, ``meta``);
* ``tb_gate_classes``: the reset values of the limits (``reset``),
  ``GATE_STATUS`` [6] and [5:4], [7] (``status_block``, ``status_class``),
  ``GATE_BLOCKS`` (``blocks``), the unfit drop at the head limit
  (``unfit``), the high-class discard and age drop (``discard``,
  ``aged``), and the class and meta of each started frame
  (``out_frame``).

The checks of the crossings' far reset window and of the receive losses
were each seen to fail with the line shown, in one run each of ``make
test-rx-bad`` and ``make test-mac-inject`` on the tree over 280140f that
adds them. The ready probes fail on the planted copies as listed above.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure line seen
   * - ``tb_mac_rx``: ``dropped`` in every cycle
     - the third SFD with ``out_up`` low left out of the reference (``dropped``)
     - ``cycle 371197: dropped 1, SFD with out_up low in the cycle before 0``
   * - ``tb_mac_rx``: a held short frame's ``RX_FIRST`` two cycles after the earlier status word is taken
     - one cycle (``held``)
     - ``cycle 372240 frame 567: kind 1 offered, due in cycle 372239 (G + 2 is 372239, last transfer 372238)``
   * - ``tb_mac_rx``: a short frame lost behind a held one counted in the held frame's status
     - the loss left out of the reference (``lost_held``)
     - ``... word kind 3 lane 0 data c105fbe4, expected kind 3 lane 0 data c005fbe4``
   * - ``tb_rx_bridge``: ``event_reset_drops`` at an rx reset
     - one more frame counted in the lower bound (``drops``)
     - ``event_reset_drops 8 at an rx reset, 8 to 8 frames left in the bridge``
   * - ``tb_rx_bridge``: ``out_abort`` in the first cycle with ``rx_up`` low
     - the second cycle (``abort``)
     - ``out_abort 1, frame open 1, rx_up 0 after 1``
   * - ``tb_rx_bridge``: the sum of ``event_down_drops`` against the ``in_dropped`` pulses
     - the 100th pulse taken as never counted (``down``)
     - ``event_down_drops add up to 101 since the core reset, 99 to 100 pulses``
   * - ``tb_rx_bridge``, ``tb_tx_bridge``, ``tb_cdc_handshake``: no transfer after the first two far reset edges
     - one edge (``window``)
     - ``out_valid or rx_up at core edge 2 after the rx reset asserted``, ``word taken at core edge 2 after a tx reset asserted``, ``dst_ready or dst_valid at destination edge 2 after the source reset asserted``
   * - ``tb_mac_regs``: ``RX_RESET_DROPS`` and ``RX_DOWN_DROPS``
     - one count left out of the model (``drops``)
     - ``port 1 counter 7 reads 7591, expected 7590``
   * - ``tb_rx_losses``: ``RX_RESET_DROPS``, ``RX_DOWN_DROPS`` and ``RX_RUNTS`` as read
     - one more, one fewer and one fewer expected (``reset_drops``, ``down_drops``, ``held``)
     - ``rx reset with 1 frames in the bridge: RX_RESET_DROPS reads 1, expected 2``, ``SFDs with the crossing down after an rx release: RX_DOWN_DROPS reads 3, expected 2``, ``short frame held: RX_RUNTS reads 3, expected 2``
   * - ``tb_rx_losses``: every frame read whole or counted in ``RX_OVERFLOW``
     - 13 frames taken as sent (``conserve``)
     - ``12 frames read whole and 2 counted in RX_OVERFLOW, 14 sent``
   * - ``tb_cdc_handshake``: order, latency, and delivery of every record not excused by a reset
     - a record delivered again (``order``), one period less (``latency``), no record excused (``excuse``)
     - ``record 503 delivered, never taken``, ``record 1 delivered 65.2 ns after it was taken``, ``record 389 taken 823.2 ns ago never delivered, ...``

Four-state run
--------------

``make four-state`` runs the top level in Icarus with four-state values and
fails if a control output is unknown once every domain has left reset.
Icarus 13 does not take the RTL's SystemVerilog (packed array parameters,
``inside``), so ``read_slang --no-proc`` elaborates the RTL and
``write_verilog`` writes it out as one flat module in the build folder. The
processes keep their ``if`` and ``case`` statements, so an unknown condition
takes the branch it takes in the RTL. The wrappers are black boxes in that
step, and their generic bodies are compiled as they are. ``FOUR_STATE_WRAP``
can name other bodies.

Icarus takes neither the DPI scoreboard of ``tb_top.sv`` nor the unpacked
structs, queues and automatic variables of its PHY, codec, SPI, MDIO and
jitter cleaner models, so ``tb/top/tb_four_state.sv`` replaces them. It keeps the
HyperRAM model and has small models of its own:

* two RGMII PHYs at +50 and -50 ppm with in-band status. Each sends six
  transit frames of 64 to 304 bytes, and port 0's PHY one frame to the
  port's own address. On the transmit side they check preamble, SFD and FCS
  and count audio, transit and host frames;
* codecs that drive pseudo-random bits on every falling BCLK edge;
* a free-running 24.576 MHz audio clock, with ``JC_LOCK`` high after 50 µs;
* an 8 MHz SPI host.

The host writes four flows (6 × 8 at offset 0 and 6 × 2 at offset 3 on each
port), commits them and writes both ports' addresses. It then sends a
60-byte host frame with a timestamp request on port 1, reads register 2 of
an absent PHY on port 0 and expects ``no response``, takes the frame for
the host out of the receive window and checks its length and first word,
and reads and clears ``IRQ_STATUS``. The run ends when each port has sent
two audio frames and a transit frame and port 1 the host frame, about 450
µs after reset, and fails at 600 µs.

Checking starts in the first core cycle in which all eight domain resets
are released, 25.86 µs after the reset pin rises. The pins are sampled 1 ns
after every edge of ``clk_tx`` and ``clk_hram``, when the DDR outputs and
their clocks are stable.

.. list-table::
   :header-rows: 1

   * - Pins
     - Must be 0 or 1
   * - ``RGMII*_TXC``, ``RGMII*_TX_CTL``, ``PHY*_MDC``, ``PHY*_RESET_N``, ``TDM_BCLK``, ``TDM_FS``, ``REF_48K``, ``HR_CK``, ``HR_CK_N``, ``HR_CS_N``, ``HR_RESET_N``, ``SPI_MISO``, ``IRQ_N``, ``PPS``
     - always
   * - ``PHY*_MDIO``
     - always, as the level on the wire with the board's pull-up
   * - ``RGMII*_TXD``
     - while ``TX_CTL`` is high, because RGMII gives TXD no meaning otherwise
   * - ``HR_DQ``, ``HR_RWDS``
     - while the chip drives them. The HyperRAM drives them in reads and nothing drives them between transactions. The chip's two output enables are checked always

Every net of ``aoip_core`` whose name ends in ``_valid``, ``_ready``,
``_start``, ``_drop``, ``_dropped``, ``_release``, ``_abort``, ``_event``,
``_events``, ``_up``, ``_late``, ``_oe``, ``_done`` or ``_jump``, and
``tick``, ``host_reset`` and ``clock_status``, is sampled in the low half
of every core cycle as well. The build takes this list from the converted
design (79 nets at 280140f). The run also fails on a wrong register value,
a frame with a bad preamble or FCS, and a HyperRAM model error after reset.

It leaves out the scoreboard, so no frame is compared with the model or
timed against ``D + 25 µs``. It also leaves out 252 of the 256 flows, the
stated TDM pattern, the jitter cleaner's loop, the PHYs' pin timing checks,
errored frames, every robustness case, trace capture beyond the HyperRAM's
configuration write, and an MDIO PHY that answers. The RTL's assertions
reach Icarus as immediate assertions without their messages. Two
workarounds concern the HyperRAM model. It keeps the last CK level unknown
until CK changes between two known levels, which never happens when CK
starts unknown, so the testbench gives it CK's first known level. Its CK#
check fires on the unknown levels before reset, so its errors count from
the end of reset.

Each check of the run has a bad input, and ``make four-state-bad`` runs
all of them. Four cases change one line in a copy of an RTL file in the
build folder, and ``sed`` must have changed exactly that line. The HyperRAM
case runs the unchanged design with a plusarg of the testbench, which
holds ``RESET#`` low at the HyperRAM model for 100 ns, 2 µs after checking
starts. The chip's own ``HR_RESET_N`` is not touched. The HyperRAM sees
only one transaction in this run (the CR0 write at 155.52 µs), so the
pulse is placed before it.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Check
     - Required message
   * - ``mdc``
     - the reset of ``mdc[p]`` removed from ``mdio_master.sv``
     - unknown pin
     - ``phy0_mdc is X after reset``
   * - ``queued``
     - ``tx_queued`` of ``host_frames.sv`` resets to 2
     - register value
     - ``HOST_TX_QUEUED reads 3, 1 expected``
   * - ``preamble``
     - ``mac_tx.sv`` sends 57 for every preamble byte
     - frame preamble
     - ``preamble byte 0 is 57`` from either PHY
   * - ``fcs``
     - ``mac_tx.sv`` sends the last FCS byte without its inversion
     - frame FCS
     - ``FCS ..., expected ...`` from either PHY
   * - ``hram``
     - ``+four_state_hram_reset_glitch``
     - HyperRAM model
     - ``ERROR trp: RESET# low for 100`` from the model

The unchanged design runs in the same target, and six simulations run
three at a time. The target fails unless the unchanged design passes and
every case ends with a failing exit status (not the time-out), its own
message and its own summary line of testbench, PHY and HyperRAM error
counts and final stage. Every case except ``mdc`` must also leave every
watched pin and net known, so none of them fails on the unknown-value
check. The ``mdc`` case must show no testbench, PHY or HyperRAM error, so
it fails on the unknown pins alone.

A frame case spoils every frame of both ports, so the ``traffic`` stage
never ends and the run also stops at the 600 µs limit. Its summary line
must therefore read ``1 testbench`` error and stage ``traffic``, with at
least one PHY error.

Both targets last ran in ``make results`` on c23d34a
(``runs/release_c23d34a.md``): 106 passed, 0 failed over 448 µs, and all
five bad cases detected.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make four-state``
     - pass, 106 passed, 0 failed, 448 µs simulated
     - 169 s in ``vvp``
   * - ``make four-state-bad``, unchanged design
     - pass, 106 passed, 0 failed
     - six runs in 405 s, 8 min 22 s for the target with its builds
   * - ``mdc``
     - fails as required, 104 passed, 2 failed. ``PHY0_MDC`` and ``PHY1_MDC`` are unknown from 25.861 µs. No other error, stage ``done``
     -
   * - ``queued``
     - fails as required, 105 passed, 1 failed. ``HOST_TX_QUEUED reads 3, 1 expected`` at 400.76 µs, stage ``done``
     -
   * - ``preamble``
     - fails as required, 105 passed, 1 failed. 17 PHY errors (``preamble byte 0 is 57`` from 49.02 µs on) and the run limit in stage ``traffic``
     -
   * - ``fcs``
     - fails as required, 105 passed, 1 failed. 17 PHY errors (the first is ``FCS 916cc4e2, expected 6e6cc4e2, in a frame of 160 bytes``) and the run limit in stage ``traffic``
     -
   * - ``hram``
     - fails as required, 105 passed, 1 failed. 2 HyperRAM errors: ``trp`` at 27.96 µs and ``tvcs`` at 155.52 µs (``CS# low 127560.0 ns after RESET# release``), stage ``done``
     -

Some parts of the checks still have no bad input. The register case
fails only the ``HOST_TX_QUEUED`` compare. The ``wait_register`` checks
(``ID``, ``FLOW_STATUS``, ``STATUS``, ``HOST_RX_STATUS``, ``MDIO_STATUS``)
and the ``HOST_RX_FRAME``, receive window and ``IRQ_STATUS`` compares go
through the same ``fail`` task but have not been seen failing on their
own. A ``wait_register`` bad input would also need a shorter retry count,
because 40 or 50 reads of about 13 µs each can run past the 600 µs limit. The
PHY decoder's frame length, SFD and unknown-kind messages are not
exercised. Of the HyperRAM model's checks, only ``trp`` and ``tvcs`` are
seen failing in this run.

Before 9ef3d34 the run failed (102 passed, 4 failed at 280140f, recorded
in ``runs/netlist_fourstate_280140f.md``). ``RGMII0_TX_CTL``,
``RGMII1_TX_CTL`` and ``HR_DQ`` were unknown after reset, because the
generic ``ddr_out`` body then took its output as the XOR of two flops,
which never became known again once an unknown value had been clocked
in. 9ef3d34 rewrote the body as one register written on both edges, so an
unknown input leaves the output at the next known edge. The run passes
there with 106 passed, 0 failed, and at c23d34a as above.

Netlist smoke test
------------------

``make netlist-smoke`` runs ``tests/cases/top/short/host_frames.args`` on
the synthesized netlist with ``tb_top.sv`` and the scoreboard: the stated
load on both ports, transit at half line rate, and host frames both ways.
``flow/synth.sh`` writes the netlist into the build folder as the flow does,
and Yosys writes the JSON out as Verilog under the name
``aoip_top_netlist``. ``tb/gate/netlist_top.sv`` gives it the top level's
name and the nets that the testbench probes. ``valid_from`` keeps no name
through synthesis, so the sample writer's ``tag`` stands in for it.
``valid_from`` is loaded from ``tag`` in the cycle ``audio_valid`` rises,
and ``tag`` holds for at least a slot after that, so the two are equal when
the testbench reads them.

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - Yosys's installed ``ecp5/cells_sim.v``, read as a library
   * - ``$_TBUF_`` (the tri-state pins)
     - Yosys's installed ``simcells.v``, read as a library
   * - ``DP16KD``, ``PDPW16KD``
     - ``tb/unit/wrap/ecp5_ebr_model.sv``, which takes the place of the black box ``DP16KD`` in ``cells_sim.v``. ``tb/gate/netlist_ram_params.py`` first drops the parameters the model does not declare (pin multiplexers, ``INITVAL_*``, ``INIT_DATA``, ``WID``) and fails unless each holds its default
   * - ``EHXPLLL``
     - ``tb/gate/ecp5_clock_io_models.sv``. The outputs follow the divider and phase parameters and the measured ``CLKI`` period from the third ``CLKI`` edge on, and lock rises 5.12 µs later
   * - ``DCCA``, ``DELAYG``
     - the same file, passing the signal through as the generic bodies do
   * - ``IDDRX1F``, ``ODDRX1F``
     - the same file, with the timing of the generic ``ddr_in`` and ``ddr_out`` bodies

The simulation has no delays, so it checks the logic that synthesis made and
nothing of its timing. The DDR cells, the PLL and the delay line are our
models, the PLL never loses lock, and the block RAMs are only as good as the
RAM model.

The netlist of the run below is that of release 1.0, c23d34a, from
``make results`` (``runs/release_c23d34a.md``).

.. list-table::
   :header-rows: 1

   * - Result
     - Time
   * - pass. 1,925 frames a port checked, none late, missing or mismatched, smallest margin to ``D + 25 µs`` 1.114 µs on port 0 and 1.130 µs on port 1, every host and PTP frame byte for byte, 403 and 373 transit frames forwarded, 11 transmit and 14 receive timestamps within their limits
     - run 2,365 s for 20,179 µs (8.6 µs/s) on one thread, beside the other steps of ``make results``

Every line the case prints equals that of the RTL run of the same case in
``make test`` at a9cda10, whose RTL c23d34a keeps (compared with ``diff``),
except the TDM frame starts after their tick
(2.73 to 3.70 audio cycles against 2.47 to 3.43), as at 280140f. The PLL
model starts its outputs on the third reference edge and the generic body
on the first, so the clocks stand at another phase against the testbench.
We have not checked that this is the whole cause.

Cases not yet built
-------------------

* The smallest margin of every 3 + 3 batch and the transit frames
  forwarded by length, reported from a 200 ms run with mixed-length
  transit (review row 2). The ``transit`` and ``full`` cases check every
  frame but do not report by length.
* The one-bank channel map beneath line-rate transit.
* An access at the exact first cycle after the release of a tx, core or
  audio reset at the top level. The unit testbenches make these accesses;
  the top-level cases make them exactly for the receive ports only.
* A top-level case for a down port with the VLAN change (``TRANSIT_DOWN_DROPS``
  and the gate's discard of frames already queued for it) and for the
  ingress stamp time-out (``STAMP_TIMEOUTS``). Both are checked in
  ``tb_switch_vlan`` only.
* The look-ahead figures of later ticks at the top level. ``vlan_load``
  and ``vlan_recommit`` check only entry 0 of each port's look-ahead, and
  ``scheduler_tb`` checks the rest.
* A frame that meets a membership write at the top level. In
  ``membership`` every change of ``PORT_VLAN`` or ``VLAN_MEMBER`` is written
  while the transit streams are paused, so the outcome of a host write
  during a frame's lookup is checked in ``tb_switch_vlan`` only, and the
  model's switch rule does not cover it.
* A scoreboard test that commits a flow's tag again through
  ``aoip_flow_field``. The calendar's tag re-commits are tested in the
  model's schedule tests and in ``scheduler_tb``.
* The high-class worst wait as a figure of the specification. ``two_classes``
  and ``two_classes_host`` use the testbench's 375 µs (see VLAN cases).
* The long forms of the VLAN cases, which have not been run, and the final
  result of ``vlan_full``.

Planted faults
--------------

CI plants faults in copies of the tree and fails unless the project's own
checks catch every one. ``tests/faults/plant.py`` draws the faults and runs
them, and ``tests/cases/faults/table.csv`` lists them. Each fault is one
edit of one line, made by one of these operators:

.. list-table::
   :header-rows: 1

   * - Operator
     - Edit
   * - ``inverted-condition``
     - an ``if`` or ``while`` condition negated, or ``==`` and ``!=`` exchanged
   * - ``off-by-one``
     - a number or sized literal moved up or down by one, within its width
   * - ``swapped-operands``
     - the operands of ``-``, ``<<``, ``>>``, ``<``, ``>`` or ``>=`` exchanged, or the branches of ``? :``, or the two parts of a concatenation
   * - ``stuck-enable``
     - the value given to an enable, valid, ready, request, start or similar signal, or to an input port of that kind, replaced by ``'0`` or ``'1``
   * - ``wrong-frequency``
     - a clock's frequency in the LPF, in ``flow/make_lpf.py`` or in the flow's clock targets (``FLOW_CLOCKS``, ``FLOW_UNTIMED``) replaced by another of the design's clock frequencies, or its name by another clock's
   * - ``dropped-option``
     - one option and its value removed from a tool command in ``flow/synth.sh``, ``flow/pnr.sh``, ``flow/ooc.sh`` or a flow recipe of ``mk/flow.mk``

Drawing
~~~~~~~

Design faults are drawn from every ``.sv`` file under ``rtl/``, and flow
faults from ``constraints/aoip.lpf``, ``flow/make_lpf.py``, ``mk/flow.mk``
(every recipe but the ``lpf-check`` and ``test-flow`` checks),
``flow/synth.sh``, ``flow/pnr.sh`` and ``flow/ooc.sh``, as committed at the
commit named in the row. Comments are never drawn. Draw ``n`` seeds
Python's ``random.Random`` with the string ``"seed:n"``, picks one line
uniformly among the lines that have at least one site, then an operator
among those that apply to the line, then one site of it, then one
replacement. ``plant.py verify`` repeats every draw from its seed, number
and commit and compares it with the row, so the site rules in ``plant.py``
must not change once rows have been drawn with them. It needs the history
of the drawn commit and is not run in CI.

The table follows these rules:

* It is committed before its first run. Later draws only add rows
  (``plant.py draw --design 1`` or ``--flow 1``), which continue the draw
  numbers with the table's seed.
* A fault that no check catches keeps its row as active, and CI fails until
  a check catches it.
* A fault shown to be equivalent keeps its row with status ``equivalent``
  and the reason, and another fault of its kind is drawn.
* A row is marked ``removed``, with the reason, only when the faulted design
  does not build or the logic of its line was deleted.

The first draw, seed 1 at commit 9865531, gave one flow fault and three
design faults.

Each row keeps its line's text (blanks collapsed), its module (or make
target or section), the ``always`` block or function it sits in, and the
fragment to replace with its rank in the line, so the fault follows its
line when the line moves, or when the module moves to another file. At a
run the harness takes the identical line in the module, told apart by
block and then by rank. If there is none, it takes the most similar line of
the module that still holds the fragment, provided the similarity is at
least 0.6 and 0.05 above the next line's. For an inverted condition the
rewritten line needs only the same ``if`` or ``while``, and for a stuck
enable only the same signal, and the fault is made anew on that line's
condition or value. When no line is found the run fails. The row is then marked ``removed`` if its logic was deleted, and
otherwise its line, block and rank are moved to the rewritten line with a
note, keeping the operator and both fragments.

Checks and harness
~~~~~~~~~~~~~~~~~~

Each row names its checks in order, and the first check that fails decides:

.. list-table::
   :header-rows: 1

   * - Faulted file
     - Checks
   * - ``rtl/wrap/ecp5/``
     - ``lint``, ``pack``
   * - other RTL
     - ``lint``, the ``test-<unit>`` testbench of every unit whose make file names the file, ``sim-short``
   * - constraints and flow
     - ``lpf-check``, ``test-flow``, ``pack``

``make test-faults`` copies the checkout's tracked and new files (``git
ls-files``, never ``build/``) once into ``build/faults/run/base/src``, and
once more with the fault into ``build/faults/run/<id>/src``. Every check
runs as ``make -C <copy> BUILD=<its own folder> <check>``. A fault is
caught only when a check fails on the faulted copy and the same check
passes on the unfaulted copy. A fault that stops compilation counts as
caught because every compile in these checks is one that CI runs, and the
harness marks it "does not build" so that its row can be removed and
replaced under the rules above. Checks are limited to 300 s for ``lint``
and ``test-flow``, 120 s for ``lpf-check``, 420 s for a unit testbench
and 1800 s for ``sim-short`` and ``pack``.

The harness prints one line per fault, with the check that caught it and
that check's first failing line, or the checks it passed. It exits with 0
when every active fault is caught, 1 when one is not, and 2 when it cannot
decide: a missing table, an unparsed row, an anchor that is not found, a
make target that does not exist, a check that fails on the unfaulted copy
too, a time-out, or fewer than three active faults with at least one in
the constraints or flow settings.

``make test-faults-bad`` shows that the harness fails. It runs the bad
tables in ``tests/cases/faults``: a wrong audio clock frequency in the LPF,
checked only by ``test-flow``, which never reads the LPF, must be reported
as not caught with status 1, and a missing table, an unparsed row, an
anchor that is not in its file, an unknown check, a time-out and too few
active faults must each end with status 2. CI runs both targets in its
``faults`` stage, and ``make lpf-check test-flow`` in its ``flow-check``
stage.

The pack report compares the flow's clock targets with the frequencies
that nextpnr derives while packing, and the LUT4 and EBR counts of the
device with those of the LFE5U-85F, and it fails a design that does not
fit. Without the last two checks nextpnr packed for the LFE5U-45F when
``--85k`` was dropped (44,003 LUT4 of 43,848) and ``make pack`` passed.
``test-flow`` gives the report a good pack log and three bad ones.

Last run
~~~~~~~~

``bash tests/run_ci.sh`` on commit 9865531 with the planted-fault files
added, on the 15-core machine while other builds kept its load average
between 25 and 42. The ``faults`` stage took 293 s and the whole run 443 s
(``synth-pack`` was the longest stage). ``sim-short`` failed at that
commit on a ``tx_bridge`` assertion, which no fault needed.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Caught by
     - First failing line
   * - F01
     - ``--85k`` dropped from the pack command in ``mk/flow.mk``
     - ``pack``, 254 s
     - 44003 LUT4 used of 43848, the design does not fit
   * - F02
     - ``frame_started_valid <= 1'b0`` stuck at ``'1`` in ``audio_egress``
     - ``test-engine``, 49 s
     - FAIL cycle 5: port 0 frame_started flow 0 out of place
   * - F03
     - ``sched_reg_addr`` of ``host_regs`` declared ``[15:1]``
     - ``lint``, 3 s
     - ``%Warning-WIDTHTRUNC`` at ``host_regs.sv:109``
   * - F04
     - buffer release condition of the ``dispatcher`` inverted
     - ``test-sched``, 63 s
     - FAIL stated load: every packet dispatched exactly once

In the first run of the table, before the pack report checked the device,
F01 passed ``lpf-check``, ``test-flow`` and ``pack`` and the stage failed.
