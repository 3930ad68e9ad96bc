Ellwangen-PRX interface
=======================

All ports are synchronous to ``clk`` unless the table says otherwise. Every
input is captured by a flip-flop at its pin and every output leaves from a
flip-flop at its pin, except the converter lanes of the top, which pass
straight to the partitions.

Top ports (``prx_top``)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - sample clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reg_clk-domain reset, active low
   * - ``adc_a1``, ``adc_b1``, ``adc_a2``, ``adc_b2``
     - in
     - 16 each
     - clk
     - converter lanes, two's complement
   * - ``sync_pulse``
     - in
     - 1
     - clk
     - pulse request, one per cycle in which it is high
   * - ``sync_dir``
     - in
     - 1
     - clk
     - direction of the pulse (0 forward, 1 reverse), sampled with
       ``sync_pulse``
   * - ``sync_nco_reset``
     - in
     - 1
     - clk
     - NCO phase reset, forwarded to all receivers
   * - ``res_data``
     - out
     - 48
     - clk
     - result beat, see below
   * - ``res_valid``
     - out
     - 1
     - clk
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - result sink ready
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register request level
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - write (1) or read (0), stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 24
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     -
     - scan chain outputs (low in the RTL)

The result stream follows the usual valid/ready rule: a beat is taken in a
cycle in which ``res_valid`` and ``res_ready`` are both high, and
``res_valid`` and ``res_data`` hold until then. ``res_valid`` never depends
on ``res_ready`` in the same cycle.

The register port is a four-phase handshake. The master drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``; the core
raises ``reg_ack``, with ``reg_rdata`` valid for a read; the master drops
``reg_req``; the core drops ``reg_ack``. The master raises ``reg_req``
again only after ``reg_ack`` has fallen. Accesses are performed in the
order issued.

Partition ports (``prx_rx``)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``adc_data``
     - in
     - 16
     - outer
     - converter lane
   * - ``rx_wake``
     - in
     - 1
     - inner
     - opens the gated branch; marks the wake sample
   * - ``gate_start``
     - in
     - 1
     - inner
     - marks the gate sample
   * - ``nco_reset``
     - in
     - 1
     - inner
     - marks a sample whose phase is zero
   * - ``wave_valid``
     - out
     - 1
     - inner
     - one cycle per position
   * - ``wave_pos``
     - out
     - 9
     - inner
     - position of the wave
   * - ``wave_i``, ``wave_q``
     - out
     - 24 each
     - inner
     - gate sum, two's complement
   * - ``cfg_we``
     - in
     - 1
     - inner
     - configuration write strobe
   * - ``cfg_addr``
     - in
     - 6
     - inner
     - configuration address
   * - ``cfg_wdata``
     - in
     - 8
     - inner
     - configuration write data
   * - ``cfg_rdata``
     - out
     - 8
     - inner
     - register at the ``cfg_addr`` of two cycles earlier
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - inner
     - clock, synchronized reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - inner
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - inner
     - scan chains (``scan_out`` low in the RTL)

Partition configuration registers
---------------------------------

Bytes, little-endian within a word. Addresses 0x00 to 0x14 read and write
the staging copy. Adding 0x20 reads the active copy. Unlisted addresses
read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00 to 0x03
     - FREQ
     - 32
     - 0
     - NCO frequency word, turns * 2^32 per sample
   * - 0x04 to 0x07
     - OFFSET
     - 32
     - 0
     - NCO offset word, added to FREQ
   * - 0x08
     - DELAY
     - 7
     - 0
     - delay in samples; values above DELAY_DEPTH - 1 act as DELAY_DEPTH - 1
   * - 0x10
     - RATE
     - 4
     - 0
     - R - 1
   * - 0x11
     - GATE_LEN
     - 6
     - 0
     - S - 1
   * - 0x12
     - POSITIONS_LO
     - 8
     - 0
     - (P - 1) bits 7:0
   * - 0x13
     - POSITIONS_HI
     - 1
     - 0
     - (P - 1) bit 8
   * - 0x14
     - SHIFT
     - 5
     - 0
     - CIC output shift
   * - 0x3F
     - COMMIT
     - write
     -
     - arms loading of the active copy at the next wake sample

Top registers
-------------

Word addresses on the register port. Reads of unlisted addresses return 0
and writes to them are ignored. W1C bits clear where a 1 is written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ID
     - R
     - 0x50525801
     - identification
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - bit 0 ENABLE: accept pulses. Bit 1 CORRECT: run the engine on each
       complete point. Bit 2 CLEAR_POINT: write 1 to clear both pulse
       counts of a closed point (reads 0)
   * - 0x0002
     - STATUS
     - R, W1C
     - 0
     - bit 0 PULSE_BUSY (a pulse in flight), bit 1 ENGINE_BUSY, bit 2
       POINT_CLOSED (both directions complete), bit 3 RX_COMMIT_PENDING, bit
       4 TERM_COMMIT_PENDING; sticky, W1C: bit 8 REFUSED, bit 9
       READBACK_REFUSED, bit 10 POINT_DONE (engine finished a point)
   * - 0x0003
     - AVG_COUNT
     - RW
     - 0
     - N - 1, pulses per direction (N = 1 to 256), loaded at RX_COMMIT
   * - 0x0004
     - GATE_DELAY
     - RW
     - 4
     - K, decimated samples from wake to gate (10 bits, values below 4 act
       as 4), loaded at RX_COMMIT
   * - 0x0005
     - REFUSED
     - R, write clears
     - 0
     - refused pulses (16 bits, saturating)
   * - 0x0006
     - PULSE_COUNT
     - R
     - 0
     - bits 8:0 forward pulses accepted in the point, bits 24:16 reverse
   * - 0x0007
     - TERM_COMMIT
     - W
     -
     - marks the term load buffer complete for the next point
   * - 0x0008
     - RX_COMMIT
     - W
     -
     - commits the staged receiver and sequencer settings at the next empty
       point
   * - 0x0009
     - UPDATES
     - R, write clears
     - 0
     - bank updates written (32 bits)
   * - 0x000A
     - UPDATE_CYCLES
     - R, write clears
     - 0
     - cycles in which at least one bank update was written (32 bits)
   * - 0x000B
     - ENGINE_CYCLES
     - R
     - 0
     - cycles from the last engine start to its last result beat
   * - 0x0020 + 2k
     - TERM k, word 0
     - RW
     - 0
     - term k (k = 0 to 11): bits 17:0 real mantissa, bits 31:24 exponent
   * - 0x0021 + 2k
     - TERM k, word 1
     - RW
     - 0
     - term k: bits 17:0 imaginary mantissa
   * - 0x0100 + 0x40 r + a
     - receiver r, register a
     - RW
     -
     - partition configuration register a of receiver r, data in bits
       7:0. Writes reach only the per-receiver registers (a < 0x10) and are
       ignored elsewhere. Reads of any a return the partition's
       ``cfg_rdata``
   * - 0x0200 + a
     - broadcast, register a
     - W
     -
     - partition configuration register a (a < 0x15) written to all four
       receivers in one cycle; reads return receiver a1's
   * - 0x8000 + 0x1000 d + 0x400 r + 0x200 c + p
     - raw accumulator
     - R
     -
     - direction d, receiver r, component c (0 = I, 1 = Q), position p; see
       the readback window in the specification

Term format
~~~~~~~~~~~

A term's value is (re + j im) * 2^(e - 17), where re and im are 18-bit two's
complement mantissas and e the 8-bit two's complement exponent. The terms
are, by k: 0 EDF, 1 ESF, 2 1/ERF, 3 EXF, 4 ELF, 5 1/ETF, 6 EDR, 7 ESR,
8 1/ERR, 9 EXR, 10 ELR, 11 1/ETR. The term registers are the load buffer;
the engine copies them to its active set when it starts a point with a
term commit pending.

Result format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of ``res_data``
     - field
   * - 47:46
     - parameter: 0 S11, 1 S21, 2 S12, 3 S22
   * - 45
     - last beat of the point
   * - 44
     - 0
   * - 43:36
     - exponent e, two's complement
   * - 35:18
     - real mantissa
   * - 17:0
     - imaginary mantissa

The value is (re + j im) * 2^(e - 17). Beats come in position order, four per
position.

Ordering rules
--------------

Requests that can meet on one resource are resolved as follows.

- Bank port A is shared by the accumulate path, the engine and raw
  readback. The engine and raw readback use it only when no pulse is in
  flight, and raw readback only when the engine is idle, so they never
  meet. A raw read outside that window is refused at once.
- A pulse and a raw readback: a pulse is refused while a raw read is in
  progress.
- A pulse and the engine: a pulse is refused while the engine reads.
- Register writes to staging copies take effect only through
  ``RX_COMMIT`` and ``TERM_COMMIT``, so the order of a write against a
  pulse in flight is free.
- ``RX_COMMIT`` against pulses: the commit waits for an empty point.
- ``TERM_COMMIT`` written while the engine runs applies to the next point.
- Two register accesses never overlap, because the handshake is four-phase.
