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
     - decodes transmit bytes on both TXC edges and checks TXC against TXD (data stable a quarter period around each edge), preamble, SFD, FCS and gap. Drives RXC at 125 MHz with a set ppm offset and in-band status (link up, 1000 Mb/s, full duplex) between frames
   * - TDM codecs, 32 lanes
     - ``TDM_SDIN``, ``TDM_BCLK``, ``TDM_FS``
     - clocked by our BCLK and FS. A frame's media count is that of the reference edge nearest its start. Drives the pattern ``sample(c, m)`` of the specification's stated load section on the falling edge of BCLK
   * - jitter cleaner
     - ``REF_48K``, ``AUDIO_CLK``, ``JC_LOCK``
     - generates 24.576 MHz locked to the reference so that a frame starts about two audio cycles after its edge. Can hold the frame start at a set number of audio cycles after the edge, and can stop
   * - SPI host
     - ``SPI_*``
     - 8 MHz, samples MISO exactly at the SCLK rising edge. Configures ports and every flow over SPI with the words the model gives
   * - HyperRAM, MDIO
     -
     - not built

The testbench reads two internal signals by hierarchical reference, and
nothing else inside the design: the media count at each reference edge,
and ``valid_from`` when ``audio_valid`` rises. Everything else is seen at
the pins.

Scoreboard interface
--------------------

All times are in picoseconds of simulation time.

.. list-table::
   :header-rows: 1

   * - DPI function
     - Called
   * - ``void aoip_setup(int variant, int trim_ppb)``
     - once. Variant 0 is the stated load, 1 the one-bank map, 2 two 48 × 8 flows at offset 0 on each port (flows 0, 1, 128 and 129) with every other flow disabled
   * - ``int aoip_flow_word(int flow, int word)``
     - shadow configuration word 0 to 9 of a flow, as written over SPI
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

Unit testbenches
----------------

Each unit has its own testbench under ``tb/unit/``, written with the unit.
They are development checks. The top-level cases are the acceptance tests.

Cases not yet built
-------------------

These cases need parts that are not built yet, or top-level stimulus the
testbench does not have yet. Each is specified here so the test can be
written from this list.

* Transit traffic at line rate on both ports under the stated load, with
  mixed lengths: the smallest margin of every 3 + 3 batch and the transit
  frames forwarded by length (review row 2).
* Host frames: a port with 24 flows of 6 × 8 and 96 flows of 48 × 4 spread
  evenly, one full-size host frame queued, and PTP frames behind it. The
  host frame is dropped at its age limit and counted, and every PTP frame
  leaves within its own age limit (review row 14).
* Audio clock stop and return in mid-traffic: flows resume within 2 ms of
  the return with unbroken sequence numbers, samples below ``valid_from``
  zero, and the resume flag raised. Four jitter-cleaner flaps in a row, and
  an audio reset of 1 ms with the clock running (review rows 4 and 8).
* Each PHY clock stop and return, and port 0 link down at a 3 + 3 tick and
  back 100 ms later: port 1 meets every deadline, port 0 resumes with
  unbroken sequence numbers (review row 6).
* Each domain reset alone in mid-traffic, and a register access or frame
  in the first cycle after each reset ends (review row 5).
* An overcommitted table on port 0 with the stated load on port 1 (review
  rows 7 and 12), and a commit of a live flow from 6 × 8 to 48 × 8 while a
  packet waits (review row 13), at the top level.
