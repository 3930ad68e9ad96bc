Ellwangen-PRX interface
=======================

The top ``prx_top`` takes four converter lanes and a pulse sync input,
streams corrected results out, and is configured over a register port on
its own clock. All ports are synchronous to ``clk`` unless the table says
otherwise. Every output leaves from a flip-flop at its pin. Every functional
input is captured by a flip-flop at its pin, with three exceptions. The
converter lanes pass straight to the partitions, ``res_ready`` drives the
output stage's hold logic, and ``reg_req`` drives the front end's request
logic.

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

The result stream follows the usual valid/ready rule. A beat is taken in a
cycle in which ``res_valid`` and ``res_ready`` are both high, and
``res_valid`` and ``res_data`` hold until then. ``res_valid`` never depends
on ``res_ready`` in the same cycle. The engine has no time-out, so a sink
that holds ``res_ready`` low stops the correction for as long as it does.

The register port is a four-phase handshake:

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``.
2. The core takes the request at the first ``reg_clk`` edge at which
   ``reg_req`` is high, ``reg_ack`` is low and its own acknowledge of the
   previous access has cleared. ``reg_we``, ``reg_addr`` and ``reg_wdata``
   are sampled at that edge and must be stable from the rise of
   ``reg_req`` until ``reg_ack`` rises.
3. The core raises ``reg_ack``, with ``reg_rdata`` valid for a read.
4. The master drops ``reg_req``, and the core drops ``reg_ack`` once its
   clk side has dropped its own level.

The master raises ``reg_req`` again only after ``reg_ack`` has fallen, so
accesses are performed one at a time, in the order issued. With neither
domain in reset, ``reg_ack`` rises at most 7 ``reg_clk`` cycles after
``reg_req`` and falls at most 4 cycles after ``reg_req`` falls. The
simulation gives 6 and 3, because its synchronizers never resolve late.
``reg_rdata`` has no reset and is defined only while ``reg_ack`` is high
after a read.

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
read 0. Bits above a register's width are ignored on writes and read 0.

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
     - arms loading of the active copy at the next wake sample (any data)

Top registers
-------------

Word addresses on the register port. Reads of unlisted addresses return 0
and writes to them are ignored. Bits outside a register's fields are ignored
on writes and read 0. W1C bits clear where a 1 is written.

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
       counts, ignored while the engine reads (reads 0)
   * - 0x0002
     - STATUS
     - R, W1C
     - 0
     - live bits 0 to 4 and sticky W1C bits 8 to 10, see the STATUS table
   * - 0x0003
     - AVG_COUNT
     - RW
     - 0
     - N - 1 in bits 7:0, pulses per direction (N = 1 to 256), loaded at
       RX_COMMIT. Reads return the written value
   * - 0x0004
     - GATE_DELAY
     - RW
     - 4
     - K in bits 9:0, decimated samples from wake to gate (values below 4
       act as 4), loaded at RX_COMMIT. Reads return the written value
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
     - arms the next engine start, which copies the term load buffer (any
       data; reads return 0)
   * - 0x0008
     - RX_COMMIT
     - W
     -
     - commits the staged receiver and sequencer settings at the next empty
       point (any data; reads return 0)
   * - 0x0009
     - UPDATES
     - R, write clears
     - 0
     - bank updates written (32 bits). One update is one wave written into
       one bank, so a position gives four
   * - 0x000A
     - UPDATE_CYCLES
     - R, write clears
     - 0
     - cycles in which at least one bank update was written (32 bits)
   * - 0x000B
     - ENGINE_CYCLES
     - R
     - 0
     - cycles from the last engine start until its last result beat left
       the engine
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
     - RW
     -
     - 0x0200 to 0x023F. Partition configuration register a, data in bits
       7:0, written to all four receivers in one cycle for a < 0x15 and
       ignored above. Reads of any a return receiver a1's ``cfg_rdata``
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
8 1/ERR, 9 EXR, 10 ELR, 11 1/ETR. The term registers are the load buffer.
The engine copies the whole buffer to its active set in the cycle in which
it starts a point, and it starts only with a ``TERM_COMMIT`` written since
its previous start.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - high
   * - 0
     - PULSE_BUSY
     - from the cycle after a pulse is accepted until its last bank update
       has been written
   * - 1
     - ENGINE_BUSY
     - from the engine start until the last beat of the point has left the
       engine, which can be two beats before it is taken at the pins
   * - 2
     - POINT_CLOSED
     - both pulse counts have reached N
   * - 3
     - RX_COMMIT_PENDING
     - ``RX_COMMIT`` written and not yet carried out
   * - 4
     - TERM_COMMIT_PENDING
     - ``TERM_COMMIT`` written since the last engine start
   * - 8
     - REFUSED
     - sticky, a pulse was refused
   * - 9
     - READBACK_REFUSED
     - sticky, a raw read was refused
   * - 10
     - POINT_DONE
     - sticky, the last beat of a point was taken at the pins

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

Resets
------

``rst_n`` resets the clk domain and ``reg_rst_n`` the reg_clk side of the
register port. Both assert asynchronously and are released through two-flop
synchronizers in the top, so a domain leaves reset on the second edge of its
own clock after its pin rises. The first ``sync_pulse`` to be decided is one
that is high at the pins in the cycle that begins at that edge of ``clk``.
One high in the cycle before is ignored and not counted. ``test_mode``
bypasses the synchronizers and must be 0 in function mode. A register reads
its reset value from the tables above after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``reg_clk`` cycles (139.2 ns)
     - sequencer, pulse counts, flags and counters, top and partition
       settings (both copies), term registers, engine, output stage, the clk
       side of the register port. A low ``reg_ack`` is held low
     - bank contents, the held access and request level of the front end, a
       high ``reg_ack`` and ``reg_rdata``
   * - ``reg_rst_n``
     - 3 ``reg_clk`` cycles (120 ns)
     - the front end's request and acknowledge levels, ``reg_ack``
     - the clk domain, the held access, ``reg_rdata``

Conflicts
---------

This section gives the outcome wherever two requests can meet on one
address or resource. "Order free" means that either outcome can occur and
both are correct, because the two requests come from different clocks, or
because the master cannot choose the clk cycle in which a register access
lands. A ``sync_pulse`` high at the pins in cycle c is decided in cycle
c + 1. The last column names the testbench run (``doc/verification.rst``)
or the RTL assertion that exercises the case, and for the ``conflicts`` run
its sub-test. The assertions
``port_a_single_owner``, ``no_read_of_pending_update``,
``one_update_per_bank``, ``accumulate_latency``, ``single_requester``,
``engine_read_latency`` and ``strobes_aligned`` are active in every run.

The ``conflicts`` sub-tests sweep a pin event one clk cycle at a time
against a register access. The cycle in which a write lands is not visible
at the ports, so where the same-cycle outcome equals that of one order, the
sweep shows that every cycle gives one of the two outcomes and that they
change over once, but not which cycle holds the change. CLEAR_POINT in the
start cycle has an outcome of its own, and the sweeps of ``TERM_COMMIT`` and
of a term write take the start cycle from it.

Banks, pulses and the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - covered by
   * - pulse updates against engine and raw reads on bank port A
     - Never meet. The engine starts, and a raw read goes ahead, only once
       the last update of the last pulse is written (PULSE_BUSY low), and a
       pulse is refused while either of them reads.
     - ``port_a_single_owner`` and ``no_read_of_pending_update`` in
       ``workload``, which starts the engine on the first allowed cycle
   * - two pulses on the same bank words
     - A pulse is accepted when its pin cycle is at least (K + P S) R + 44
       after that of the previous accepted pulse, and refused and counted
       one cycle earlier.
     - ``spacing``
   * - ``sync_pulse`` into a complete direction or a closed point
     - Refused and counted.
     - ``spacing``, ``regs``
   * - ``sync_pulse`` against a raw read
     - Decided in one cycle. A pulse decided before the cycle in which the
       read checks its window is accepted, and the read is refused at once
       with data 0 and READBACK_REFUSED. A pulse decided from that cycle
       until the read has returned (5 cycles) is refused and counted. With
       no other reason to refuse, exactly one of the two goes ahead.
     - ``regs`` (pulse swept over 48 cycles of a read)
   * - ``sync_pulse`` while the engine reads (from the cycle after its start
       until its last bank read has returned)
     - Refused and counted.
     - ``regs``, ``spacing``
   * - ``sync_pulse`` after the engine's last bank read, while results still
       stream
     - Accepted into the next point. The engine starts that point only after
       the last beat of the previous one has left it.
     - ``conflicts`` stream_tail
   * - raw read while the engine reads
     - Refused at once with data 0 and READBACK_REFUSED.
     - ``regs``
   * - engine start falling due during a raw read
     - The start waits until the read has returned, at most 5 cycles.
     - ``conflicts`` start_during_read
   * - raw read after the engine's last bank read, while results still
       stream
     - Performed.
     - ``conflicts`` stream_tail

Commits, staging and terms
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - covered by
   * - ``RX_COMMIT`` while the point holds pulses, a pulse is in flight or
       the engine reads
     - Pending (RX_COMMIT_PENDING) until both counts are zero, no pulse is in
       flight and the engine has finished reading. A point closed with
       CORRECT at 0 stays closed until CLEAR_POINT, and the commit waits for
       it.
     - ``settings``, ``regs``
   * - ``RX_COMMIT`` falling due in the decision cycle of a pulse
     - The pulse is accepted with the old settings, and the commit waits
       until that point is empty again. A pulse decided one cycle after the
       commit is the first with the new settings.
     - ``conflicts`` commit_decision
   * - ``RX_COMMIT`` against an engine start
     - Cannot meet, because a commit needs both counts at zero and a start
       needs a closed point.
     - ``conflicts`` commit_start
   * - ``RX_COMMIT`` against a partition register access
     - The COMMIT write takes the partition bus first, and an access that
       claims the bus in the same cycle follows one cycle later.
     - ``conflicts`` commit_access
   * - staging write (receiver or broadcast window, AVG_COUNT, GATE_DELAY)
       with no ``RX_COMMIT`` since the last accepted pulse
     - Changes only the staging copy. Pulses in flight and later pulses keep
       the active settings until the next ``RX_COMMIT``.
     - ``settings``
   * - staging write after ``RX_COMMIT`` and before the first pulse accepted
       after it
     - Not allowed. The top's copies of R, S, P, K and N take such a write
       only if it lands before the commit is carried out, but the partitions
       load every staging write that reaches them before the wake of that
       pulse. Per-receiver words then apply without a further
       ``RX_COMMIT``, and timing words can leave the partitions and the top
       with different R, S or P, which corrupts the point.
     - ``conflicts`` load_write (per-receiver word and AVG_COUNT, not the
       corrupted point)
   * - ``TERM_COMMIT`` while the point fills or the engine runs
     - Pending (TERM_COMMIT_PENDING) for the next start. A closed point with
       CORRECT at 1 starts as soon as the commit arrives.
     - ``terms``, ``regs``
   * - ``TERM_COMMIT`` landing in the cycle of an engine start, or twice
       before one start
     - The commit in the start cycle stays pending for the following point.
       Two commits before one start count once.
     - ``conflicts`` term_commit_start, term_commit_twice
   * - term write while the engine runs
     - Reaches only the load buffer and applies from the next start.
     - ``terms``
   * - term write after ``TERM_COMMIT`` and before the start it arms
     - Not allowed. The start copies the buffer in the cycle after the start
       cycle, so a write that lands in the start cycle or earlier is taken by
       that start, and a later one applies from the next start.
     - ``conflicts`` term_write_armed
   * - CORRECT cleared while the engine runs
     - The point completes. CORRECT decides only whether a closed point
       starts.
     - ``conflicts`` correct_cleared

Register writes against pulses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - covered by
   * - ENABLE written
     - Applies to pulses decided after the write lands, order free at the
       landing cycle. A pulse in flight completes after ENABLE clears.
     - ``spacing``, ``regs`` (away from the landing cycle), ``conflicts``
       enable_in_flight
   * - CLEAR_POINT on a point closed with CORRECT at 0
     - Both counts clear, and the next pulse of each direction writes its
       sums instead of adding.
     - ``regs``
   * - CLEAR_POINT while a pulse is in flight or the point still fills
     - Both counts clear. A pulse in flight still writes its updates, and the
       next pulse of its direction overwrites them.
     - ``conflicts`` clear_in_flight
   * - CLEAR_POINT in the decision cycle of an accepted pulse
     - The pulse is the first of the new point (count 1, its updates write).
     - ``conflicts`` clear_in_decision
   * - CLEAR_POINT while the engine reads, or in the cycle of an engine
       start
     - Ignored while the engine reads. In the start cycle the counts clear
       and the engine still corrects the point.
     - ``conflicts`` clear_in_engine
   * - ``sync_nco_reset`` with or without a pulse
     - Forwarded outside reset, whatever ENABLE, the point and the sequencer
       are doing.
     - ``nco_phase``

Reads and clears during updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - covered by
   * - read of a top register while its value changes
     - The word is taken in one clk cycle, so its bits never come from two
       cycles (PULSE_COUNT holds both directions in one word). Events within
       a few cycles of the sample are order free.
     - ``regs`` (STATUS and REFUSED during a pulse), ``conflicts``
       update_reads
   * - W1C write to STATUS in the cycle of a new event
     - The flag stays set.
     - ``conflicts`` status_clear (the REFUSED flag)
   * - clearing write to REFUSED, UPDATES or UPDATE_CYCLES in a cycle with a
       new event
     - The event is counted in the new value.
     - ``conflicts`` refused_clear, update_clear
   * - multi-byte partition word (FREQ, OFFSET, POSITIONS) read around the
       wake that loads the active copy
     - Each byte read is one access, so the bytes can come from the old and
       the new active copy.
     - ``conflicts`` word_across_load
   * - ENGINE_CYCLES read during a run
     - Returns the cycles counted so far.
     - ``conflicts`` engine_cycles_read

Result stream
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - covered by
   * - ``res_ready`` low while the engine still has reads to do
     - The output stage holds two beats and the engine a third, then the
       engine stops at its next result and stops reading. Until
       ``res_ready`` returns, pulses and raw reads are refused,
       ``RX_COMMIT`` waits and CLEAR_POINT is ignored. No beat is lost or
       changed.
     - ``regs``, ``workload +ready=random``
   * - ``res_ready`` low after the engine's last bank read
     - The point opens and pulses are accepted. The next start waits until
       the last beat has left the engine.
     - ``conflicts`` stream_tail
   * - ENGINE_BUSY against the pins
     - ENGINE_BUSY falls when the last beat leaves the engine, while up to
       two beats can still wait at the pins. POINT_DONE is set when the last
       beat is taken.
     - ``regs`` (POINT_DONE after a point), ``conflicts`` stream_tail (the
       two-beat gap)

Register port and resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - covered by
   * - two register accesses
     - Never overlap, because the handshake is four-phase and the core takes
       no request before its previous acknowledge has cleared.
     - every run
   * - ``rst_n`` asserted before ``reg_ack`` rises
     - The access is performed after the clk domain leaves reset, on the
       reset values, and is then acknowledged. Any effect of it before the
       reset is cleared by the reset.
     - ``resets`` (every clk cycle of a write, every second cycle of a read)
   * - ``rst_n`` asserted after ``reg_ack`` has risen
     - The access is not repeated, and its effect is cleared by the reset.
     - ``resets``
   * - ``reg_rst_n`` alone while an access is in flight
     - ``reg_ack`` falls at once. The clk domain performs the access at most
       once, with the address and data as issued, and never acknowledges it.
       The master issues it again.
     - ``resets``
   * - both resets asserted together
     - The access in flight is not performed or is cleared by ``rst_n``, and
       is not acknowledged.
     - ``resets``, ``reset_traffic``
   * - request in the first ``reg_clk`` cycle after a reset ends
     - Served normally once both domains are out of reset.
     - ``resets``
   * - one reset asserted while the other is already low, in either order
     - The access in flight has no effect and is not acknowledged.
     - ``conflicts`` staggered_resets
   * - both resets asserted, ``reg_rst_n`` released first, request raised
       before ``rst_n`` is released
     - The request waits, and is performed and acknowledged after the clk
       domain leaves reset.
     - ``conflicts`` release_order
   * - both resets asserted, ``rst_n`` released first
     - The clk domain starts with no access in flight, and the first request
       after ``reg_rst_n`` ends is served normally.
     - ``conflicts`` release_order
   * - ``reg_ack`` during a reset
     - Never rises while either domain is in reset.
     - ``resets``, ``reset_traffic`` (testbench monitor)
   * - ``rst_n`` during the updates of a pulse
     - The updates stop. Writes already in the bank pipelines can still
       complete at the first three ``clk`` edges after ``rst_n`` falls, at
       the same edges in all eight banks. Every bank word holds either its
       old or its new sum,
       and the new sums form a prefix in position order. The next pulse of
       each direction writes instead of adding.
     - ``reset_traffic``
   * - ``rst_n`` while the engine streams results
     - ``res_valid`` falls at once and the rest of the point is lost. Bank
       contents are kept.
     - ``reset_traffic``
   * - ``reg_rst_n`` during a pulse or a result stream
     - No effect on pulses, sums or beats.
     - ``reset_traffic``
   * - ``sync_pulse`` while the clk domain is in reset, its synchronizer
       included
     - Ignored, and not counted in REFUSED.
     - ``resets`` (held through power-up), ``reset_traffic``

Partition ports
~~~~~~~~~~~~~~~

The top never drives the first, third or fourth case below.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - covered by
   * - COMMIT on ``cfg_*`` in the cycle in which ``rx_wake`` reaches the
       configuration flops
     - That wake loads nothing, and the partition stays armed for the next
       wake.
     - not covered
   * - staging write in the cycle of a load
     - The active copy takes the old value, and the new one stays staged.
     - ``conflicts`` load_write, driven through the receiver window
   * - ``rx_wake`` while the partition is busy
     - Restarts the pulse. A position of the interrupted pulse whose last
       input sample precedes the new wake sample either leaves in its own
       cycle, with its sum on the interrupted pulse's settings, or is
       dropped (the specification's data path gives the cycles). No other
       wave of the interrupted pulse leaves.
     - ``make check-rx-restart`` (partition bench ``tb/prx_rx_restart_tb.sv``)
   * - ``gate_start`` while the partition is not awake
     - Ignored.
     - not covered

Rules for the master
~~~~~~~~~~~~~~~~~~~~

- Hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` from the rise of
  ``reg_req`` until ``reg_ack`` rises.
- Hold each reset for at least its minimum low time.
- Write no staging register between ``RX_COMMIT`` and the first pulse
  accepted after it.
- Write no term register while TERM_COMMIT_PENDING is high.
