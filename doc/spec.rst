Ellwangen-PRX specification
===========================

Ellwangen-PRX is the receiver core of a pulsed network analyzer. Four
identical receiver partitions (``prx_rx``, placed as ``u_rx_a1``,
``u_rx_b1``, ``u_rx_a2`` and ``u_rx_b2``) mix, decimate and gate-integrate
one converter lane each. The top (``prx_top``) accumulates their waves in
eight SRAM banks over up to 256 pulses per direction, and a correction
engine applies the twelve-term error model and streams corrected
S-parameters out. The process is IHP SG13G2. The main clock ``clk`` is the
115 MHz sample clock (8.70 ns) and the register clock ``reg_clk`` runs at
25 MHz, asynchronous to it.

Ports and registers are listed in ``doc/interface.rst``. This document
defines the function, the pipeline and the physical plan. Receivers are
numbered r = 0 (a1), 1 (b1), 2 (a2) and 3 (b2), and directions d = 0
(forward, port 1 driven) and 1 (reverse, port 2 driven).

Sample timing
-------------

We count time in ``clk`` cycles. Sample n is the value on a converter lane
in cycle n. The converter lanes go from the top's pins to the partitions'
``adc_data`` pins through buffers only, so a sample has the same index at
both levels.

A pulse whose ``sync_pulse`` is high at the top's pins in cycle c and is
accepted gives:

- ``rx_wake`` at all four partition pins in cycle w = c + 4, which makes
  sample w the wake sample;
- ``gate_start`` at all four partition pins in cycle g = w + K * R, where R
  is the active decimation rate and K the active gate delay in decimated
  samples (``GATE_DELAY``, at least 4);
- ``nco_reset`` at all four partition pins in cycle n + 4 for each cycle n in
  which ``sync_nco_reset`` is high at the top's pins, whether or not a pulse
  comes with it.

All three strobes pass through the same number of registers to every
partition, so they reach the four partitions on the same cycle.

Receiver partition
------------------

Settings
~~~~~~~~

Each partition holds two copies of its settings: a staging copy, written
over the configuration bus, and an active copy used by the data path.

.. list-table::
   :header-rows: 1

   * - setting
     - symbol
     - range
     - class
   * - NCO frequency word
     - FREQ
     - 32 bits
     - per receiver
   * - NCO offset word (hot-S22 probe tone)
     - OFFSET
     - 32 bits
     - per receiver
   * - delay-alignment delay
     - D
     - 0 to DELAY_DEPTH - 1
     - per receiver
   * - CIC decimation rate
     - R
     - 1 to 16
     - timing
   * - decimated samples per gate
     - S
     - 1 to 64
     - timing
   * - positions per pulse
     - P
     - 1 to 512
     - timing
   * - CIC output shift
     - SHIFT
     - 0 to 31
     - timing

Both copies and the phase accumulator reset to 0 with ``rst_n``. The
delay-alignment line has no reset, so its first DELAY_DEPTH samples after
power-up are undefined.

A write to ``COMMIT`` on the configuration bus arms the partition. At the
next wake sample the whole active copy is loaded from the staging copy and
the partition is disarmed. The loaded settings already apply to the wake
sample itself. The top writes ``COMMIT`` to all four partitions
in one cycle and only between frequency points, so every pulse of a point
is demodulated with the same settings in all four receivers, and a pulse
never starts with half-written words. Timing settings are written only by
broadcast, so the four partitions always hold equal timing settings.

Data path
~~~~~~~~~

The delay-alignment line and the NCO phase accumulator run on the ungated
clock. Everything from the sine and cosine stage onwards runs on a branch
behind the partition's root clock gate, which opens on ``rx_wake`` and
closes when the pulse's last wave has left the partition.

The delay line's 32 rows are written in turn, eight to a group. A clock
gate ahead of each group passes the clock only while one of its rows is
written, and the samples reach only that group's rows. The read pointer
moves only when the branch takes a sample in the next cycle, so the read
multiplexer holds while the branch is stopped. Both copies of the settings
and the arming flag sit behind one gate that opens on a configuration
write, on the load and in reset.

For sample n, with the settings active for sample n:

1. Delay: x(n) = adc(n - D), a 16-bit signed value.
2. Phase: phase(n) = 0 if ``nco_reset`` marks sample n, else
   phase(n - 1) + FREQ + OFFSET, modulo 2^32.
3. Sine and cosine: (c(n), s(n)) = SINCOS(phase(n)[31:14]), defined below.
4. Mixer: mi(n) = (x(n) * c(n)) >>> 15 and mq(n) = (x(n) * (-s(n))) >>> 15,
   17-bit signed, where >>> is an arithmetic shift (floor).
5. CIC: an order-4 integrator-comb decimator per component with 33-bit
   wrapping registers. All its registers are cleared at the wake sample w,
   so it behaves as if mi(n) = mq(n) = 0 for n < w, and its decimation
   phase restarts there. Decimated sample k (k >= 0) is taken after input
   sample w + k * R + R - 1. Without overflow its value is
   y(k) = sum over j of h(j) * m(w + k*R + R - 1 - j), where h is the
   impulse response of four cascaded R-sample moving sums (length
   4(R - 1) + 1, gain R^4).
6. Scaling: ys(k) = saturate18(y(k) >>> SHIFT), saturating to
   -131072 .. 131071.
7. Gate: the gate opens at the first decimated sample k0 whose last input
   sample is at or after the gate sample g. With g = w + K * R this is
   k0 = K. Position p (0 <= p < P) sums decimated samples
   k0 + p*S to k0 + p*S + S - 1. The 24-bit sum cannot overflow because
   |ys| <= 2^17 and S <= 64.
8. Output: the wave for position p leaves the partition with
   ``wave_valid`` high and ``wave_pos`` = p in cycle
   t(p) = w + (K + (p + 1) * S) * R - 1 + 36, that is 36 cycles after its
   last input sample is on the ``adc_data`` pins.

With K >= 4 the window of every summed decimated sample lies after the wake
sample, so no sample of an earlier pulse, or of the other direction, can
reach a wave. The top enforces K >= 4 (``GATE_DELAY`` values below 4 act as
4).

An ``rx_wake`` that arrives while the partition is still busy restarts the
pulse. Every wave that would leave in cycles w + 3 to w + 35 of the new wake
sample w is dropped. A wave of the interrupted pulse therefore leaves only
in its own cycle t(p), no later than w + 2, with its sum on that pulse's
settings. A ``gate_start`` while the partition is not awake is ignored. The
sequencer never sends either.

SINCOS
~~~~~~

The sine and cosine are computed by a 16-iteration CORDIC on an 18-bit
angle a (units of 2^-18 turn), in integers:

.. code-block:: text

   q = a >> 16                     (quadrant)
   x = 79590, y = 0, z = (a & 0xFFFF) << 2        (z in 2^-20 turn)
   for i in 0 .. 15:
       t = ATAN[i] = round(atan(2^-i) / (2 pi) * 2^20)
       if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - t
       else:      x, y, z = x + (y >>> i), y - (x >>> i), z + t
   c0 = clamp((x + 2) >>> 2, -32767, 32767)
   s0 = clamp((y + 2) >>> 2, -32767, 32767)
   quadrant 0: (c, s) = ( c0,  s0)      quadrant 1: (c, s) = (-s0,  c0)
   quadrant 2: (c, s) = (-c0, -s0)      quadrant 3: (c, s) = ( s0, -c0)

x and y are 20-bit signed, z is 22-bit signed, and all shifts are
arithmetic.

Top
---

Averaging banks
~~~~~~~~~~~~~~~

Eight banks each hold two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, one
for I and one for Q. Receiver r's wave for position p of direction d is
accumulated in bank 4d + ((r + p) mod 4) at address p. The four waves of
one position therefore always go to four different banks.

The first accepted pulse of a direction in a point writes the
sign-extended wave. Each later pulse of that direction adds it, modulo
2^32. The accumulate path is:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - W0
     - wave register at the partition's pins
   * - W1
     - crossbar output captured beside the bank, port A (read) address
       sampled
   * - W2
     - read data captured at the macro's pins
   * - W3
     - sum of the read data and the wave (the wave alone on a first pulse)
   * - W4
     - port B writes

The sum is in the bank 4 cycles after W0, against the limit of 6.

Pulse acceptance
~~~~~~~~~~~~~~~~

Outside reset, a ``sync_pulse`` high in cycle c is accepted when all of
these hold:

- ``CONTROL.ENABLE`` is 1;
- the previous accepted pulse's last update has been written, which is the
  case for c >= c_prev + (K + P*S) * R + 44;
- the engine is not reading the banks;
- the point is open: fewer than N pulses of direction ``sync_dir`` have
  been accepted in it, where N is the average count;
- no raw readback is in progress.

Every other ``sync_pulse`` outside reset is refused, one with ENABLE at 0
included. A refused pulse increments ``REFUSED`` and sets
``STATUS.REFUSED``. The bound above follows from t(P - 1) + 4, the cycle in
which the last update is written, with w = c + 4. Because an accepted pulse
writes its first update no earlier than w + 4R + 37 cycles after
acceptance, the same bank and address never return within the 4-cycle
accumulate path, and no forwarding is needed.

Point sequence
~~~~~~~~~~~~~~

A point collects N pulses in each direction, in any order. When both
directions are complete, and ``CONTROL.CORRECT`` is 1, the engine starts the
point as soon as a term commit is pending (``TERM_COMMIT`` written since
the last start). The engine first copies the term load buffer to its active
set, then reads the banks. When it has read the last position, both pulse
counts clear and the point is open again. With ``CONTROL.CORRECT`` at 0 the
complete point stays closed, for raw readback, until software writes
``CONTROL.CLEAR_POINT``.

``RX_COMMIT`` is held pending until the point is empty (both counts zero,
no pulse in flight and the engine not reading). The top then writes
``COMMIT`` to all four partitions in one cycle and loads its own copies of
R, S, P, K and N, so a new setting always applies from the first pulse of a
point.

Raw readback
~~~~~~~~~~~~

A read of the raw accumulator window returns a bank word through port A
and the read crossbar. It is allowed when no pulse is in flight and the
engine is not reading. A raw read outside that window is acknowledged at
once with data 0 and sets ``STATUS.READBACK_REFUSED``, without a bank
access. Every register access is therefore bounded in time.

Correction engine
~~~~~~~~~~~~~~~~~

For each position p the engine reads the eight waves of p (two reads, one
per direction, through the 8x4 read crossbar; each read returns from four
banks in 3 cycles, against the limit of 7) and forms, with a1 = r0, b1 = r1,
a2 = r2 and b2 = r3:

- forward: a1f, b1f, b2f; reverse: a2r, b1r, b2r.

The terms are the twelve-term model's, loaded in a prepared form: EDF,
ESF, 1/ERF, EXF, ELF, 1/ETF, EDR, ESR, 1/ERR, EXR, ELR and 1/ETR. In product
form, with every ratio's denominator multiplied out:

.. code-block:: text

   N11 = (b1f - EDF a1f) / ERF        N21 = (b2f - EXF a1f) / ETF
   N22 = (b2r - EDR a2r) / ERR        N12 = (b1r - EXR a2r) / ETR
   U1  = a1f + ESF N11                U2  = a2r + ESR N22
   X   = N21 N12
   DA  = U1 U2 - ELF ELR X
   S11 = (N11 U2 - ELF X) / DA
   S21 = N21 (a2r + (ESR - ELF) N22) / DA
   S12 = N12 (a1f + (ESF - ELR) N11) / DA
   S22 = (N22 U1 - ELR X) / DA

The division is a multiplication by conj(DA) and by one real reciprocal of
|DA|^2, found by one Newton-Raphson step from a 128-entry seed table. This
equals the twelve-term correction exactly. Two rearrangements save
multiplies: ELF X is formed as (ELF N21) N12, and the S21 and S12 factors as
U2 - ELF N22 and U1 - ELR N11.

The engine is micro-sequenced around two 18x18 signed multipliers (radix-4
Booth, two stages each, the first ending in carry-save form), an aligning
complex adder, a two-stage normalizer and a register file of waves and
temporaries. A value is a complex pair of 18-bit mantissas with a shared
12-bit exponent, (re + j im) * 2^(e - 17), normalized after every operation
in two's complement so that the larger part lies in [2^16, 2^17) or
[-2^17, -2^16], and rounded to nearest. Waves are converted exactly from
their 32-bit accumulators. A complex product takes two multiplier slots and
a real one takes one slot. The program reads and converts the waves of
position p + 1 while it corrects position p, so a position takes 69 cycles
with ``res_ready`` high and a point takes 13 + 69 P cycles, against the
limit of 96 P.

The error of a result grows with the conditioning of the denominator, as
about 2^-14.5 max(1, |S|) |U1 U2| / |DA|. The engine is specified to stay
within 2^-10 max(1, |S|) of the exact value for waves of at least 2^12 in
magnitude and |DA| of at least 2^-4 |U1 U2|. Usual error terms give
|DA| close to |U1 U2|. A result whose exponent would exceed 127 is given
exponent 127, with each non-zero mantissa at 131071 or -131072 by its sign
and a zero part kept at 0. One below -128 is flushed to zero. Every zero
result, flushed or exact, has exponent -128. DA = 0 gives finite but
undefined values.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. The front end captures address, write flag and data when it
sees ``reg_req`` rise, and passes the access to the clk domain by a level
handshake through two-flop synchronizers. The clk-domain register block
performs the access and raises its acknowledge level. At the next
``reg_clk`` edge the front end loads the read data, raises ``reg_ack`` and
drops its request level. It waits for ``reg_req`` to fall, and drops
``reg_ack`` once the clk side has dropped its level.

Only the request and acknowledge levels and their synchronizers are reset.
The held address, data, write flag and read data have no reset, so a reset
of one side never hands the other side cleared bits. On the reg_clk side
``rst_n`` only blocks the acknowledge, and it holds ``reg_ack`` in reset
while ``reg_ack`` is low, so ``reg_ack`` alone decides whether an access
was acknowledged before a clk-domain reset. The request level falls at the
read-data edge either way. If ``rst_n`` kept ``reg_ack`` low there, the
master still holds ``reg_req``, and the front end takes it as a new request
once its acknowledge synchronizer has cleared, so the access is performed
after the reset and then acknowledged. The acknowledge synchronizer is
reset by ``reg_rst_n`` alone.

Resets
------

``rst_n`` resets the clk domain: sequencer, counts, top and partition
settings, engine and the clk side of the register port. Bank contents are
kept. ``reg_rst_n`` resets the reg_clk side of the register port. Both are
asserted asynchronously and released through two-flop synchronizers in the
top. ``test_mode`` bypasses the synchronizers.

- No ``reg_req`` is acknowledged while either domain is in reset.
  ``sync_pulse`` is ignored, and not counted in ``REFUSED``, and
  ``res_valid`` is low while the clk domain is in reset.
- An access in flight when ``reg_rst_n`` asserts is performed by the clk
  domain at most once and is not acknowledged. The master issues it again.
- An access whose ``reg_ack`` has not risen when ``rst_n`` asserts is
  performed after the clk domain leaves reset, because the front end keeps
  its request. A write performed before the reset is cleared by it.

The longest access is a raw readback or a partition register read, under
12 clk cycles, since an access outside its window is refused at once.
``rst_n`` must be held for at least 16 clk cycles and 3 reg_clk cycles
(139.2 ns), so that the synchronized reset, the bank pipelines, the
four-stage strobe pipelines and the clk-side acknowledge level have cleared
and the front end has seen that level fall. ``reg_rst_n`` must be held for
at least 3 reg_clk cycles, which covers its two-flop synchronizer and one
cycle of the front end.

Port budgets
------------

One set of port budgets serves all four placements of the partition. The
inner-edge pins are centred on the edge, so the mirrored copies see the
same distances. The budgets are the input and output delays of
``constraints/prx_rx.sdc``, and each counts from the mean clock arrival at
the partition's registers, midway between early and late.

A path across the boundary gets one period of 8.70 ns less 0.25 ns of setup
uncertainty, so the two levels share 8.45 ns. The partition's side is
short, because every input is captured and every output launched by a flop
at its pin. It needs about 1 ns for an input buffer and a setup time, or
for a clock-to-output and an output buffer, with its own skew about the
mean. The budget gives the top what its route needs, and we estimate that
from the floorplan with:

- 0.45 ns clock-to-output of a top flop and 0.35 ns setup of a scan flop,
  both at the slow corner;
- 0.5 ns/mm of repeated wire at the slow corner, along the routes that the
  floorplan leaves (side gap, then pair channel or engine band);
- 5% OCV on the delay from launch to capture;
- the whole 0.8 ns of clock skew allowed through both levels, because the
  top's register may sit anywhere in its tree relative to the partition's
  mean.

Routes are measured from a1's inner pins (x 811.68, y about 2,060), the
worst of the four placements. The sequencer drives the strobes from the
centre of the engine band, 1.3 mm away. The register block and the reset
synchronizer may lie anywhere in the band, at most 2.3 mm away. A wave runs
down the side gap to P3's channel and along it to the far side of the bank
column, 1.61 + 1.54 = 3.15 mm.

.. list-table::
   :header-rows: 1

   * - ports
     - top's share (estimate)
     - budget
     - left to the partition
   * - ``adc_data`` in
     - 3.9 at the top's pins, 0.21 for the port buffer and 32 um of wire,
       0.05 of tree alignment: 4.16 ns
     - 4.3 ns
     - 4.15 ns
   * - ``rx_wake``, ``gate_start``, ``nco_reset`` in
     - 1.05 x (0.45 + 0.65) + 0.8 = 1.96 ns
     - 2.5 ns
     - 5.95 ns
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``rst_n`` in
     - 1.05 x (0.45 + 1.15) + 0.8 = 2.48 ns
     - 3.5 ns
     - 4.95 ns
   * - ``cfg_rdata`` out
     - 1.05 x (1.15 + 0.5 read mux) + 0.35 + 0.8 = 2.88 ns
     - 3.5 ns
     - 4.95 ns
   * - ``wave_*`` out
     - 1.05 x (1.58 + 0.6 crossbar) + 0.35 + 0.8 = 3.44 ns
     - 4.0 ns
     - 4.45 ns
   * - ``scan_*``, ``test_mode``
     - 4.35 ns at the top's test ports, 1.2 ns for the port buffer and wire
     - 5.55 ns
     - 2.90 ns
   * - ``adc_data``, ``scan_*`` in shift mode
     - 20 ns at the top's pins, 1.2 ns for the port buffer and wire
     - 21.2 ns
     - 18.55 ns
   * - other ports in shift mode
     - as at the top's ports
     - 20 ns (50% of 40 ns)
     - 19.75 ns

Every minimum delay is 0 ns except the lane's (below). The top's data at
an input may change no earlier than the partition's mean clock arrival,
and the top must not need an output held past it.

Two budgets were moved once the first routed top was measured:

- The wave budget was 3.0 ns, 0.44 ns under the estimate. The partition
  uses about 1 ns of its side, so the budget moved 1 ns towards the top.
- Ports fed straight from the top's pins had the same 50% as those pins
  (the scan chains through the partition in both modes, and the lane in
  shift mode), which left the top's port buffer and wire no room. They now
  keep the top's pin budget plus 1.2 ns.

The routed top (R47s) then measured the top's share in every placement
(``make check-budgets``, B3), and the lane, wave and scan budgets were
derived again from it, each as the worst share of the four placements
and both corners plus a margin of about 0.25 ns:

.. list-table::
   :header-rows: 1

   * - ports
     - worst share (B3)
     - budget before
     - budget now
   * - ``adc_data`` in, maximum
     - 5.026 ns (b1, slow)
     - 4.30 ns
     - 5.30 ns
   * - ``adc_data`` in, minimum
     - -0.098 ns (a2, slow)
     - 0 ns
     - -0.15 ns
   * - ``wave_*`` out
     - 6.427 ns (a2, slow)
     - 4.00 ns
     - 6.70 ns
   * - ``scan_in``, ``scan_en``, ``test_mode`` in (func)
     - 5.775 ns (b1, slow)
     - 5.55 ns
     - 6.05 ns
   * - ``scan_out`` out (func)
     - 6.296 ns (b2, slow)
     - 5.55 ns
     - 6.55 ns
   * - ``scan_in`` in, ``scan_out`` out (shift)
     - 21.425 and 21.946 ns
     - 21.2 ns
     - 21.7 and 22.2 ns

The routes behind these shares are longer than the estimate: the wave
crosses the side gap and the pair channel on repeated Metal5 trunks, the
lane passes the top's port buffer and its hold cells, and the scan
chains pass the engine band. The partition had the room: with the old
budgets its own worst slack on these ports was 2.79 ns (lane), 3.02 ns
(wave), 1.57 ns (scan in) and 1.91 ns (scan out) at the slow corner, and
0.047 ns of hold on the lane at the fast corner (S15's layout, read from
the hand-off H2). The new lane minimum makes the partition's hold repair
keep 0.15 ns more on the lane. Rebuilt under the new budgets from its
synthesis (B4), the partition passed every sign-off check (setup
+0.664 ns, hold +0.040 ns), and R47s's top with that partition met every
budget in every placement, corner and mode, with flat timing still met
(X10: setup +0.001 ns, hold +0.073 ns). No top has yet been routed
against the rebuilt partition.

Before that, the lane had no room on its hold side. A lane bit may change at the top's
mean clock arrival plus its port buffer, and the partition must have
sampled it by then. The tree stage aligns the middle of the partition's
earliest and latest register arrivals with the top's mean, but the
partition's mean lies 0.12 ns after that middle (2.33 ns against the
views' 1.94 and 2.47 ns at the slow corner, R9), and the port buffer
gives only 0.05 to 0.1 ns at the fast corner. Hold repair then puts
delay cells on the lane, and a delay cell of 0.3 ns at the fast corner
costs 0.7 ns at the slow corner, against a setup margin of 0.14 ns.
Aligning the partition's mean instead of the middle removes the
offset.

``make check-budgets`` holds the final top to these budgets in each
placement, at the slow and fast corners, in both modes. It reads sign-off's
netlists and parasitics of both levels, as flat timing does, and the
resolved SDCs of the hand-off, and takes each placement's own mean clock
arrival as the origin. The top's share is:

- at an input, the latest and the earliest arrival at the partition's first
  cell after the pin, which must not exceed the maximum delay and not fall
  below the minimum delay;
- at an output, the period plus the mean less the setup uncertainty less
  the required time at the partition's last cell before the pin, against
  the maximum delay, and the mean plus the hold uncertainty less the hold
  required time there, against the minimum delay.

Both count the partition's short stub of wire to its pin as the top's.
Required times come from the worst path through the pin at each
transition. A loaded pin without a timed path fails its group, and a pin
on a constant (``rst_n`` and ``scan_en`` in shift mode) is listed. The
variable ``BUDGET_SCALE`` scales every maximum delay, so that a tightened
set can be tried.

On the routed top of R16 every placement misses its lane, strobe, wave
and scan budgets at the slow corner, a1 also its configuration inputs and
b1 its read data. The worst wave share is 10.39 ns against 3.0 ns (a2),
from the detours round the short circuits over bank 3. The lane of a1
passes five delay cells of the top's hold repair, about 3.4 ns at the slow
corner, and its share is 7.97 ns against 4.3 ns. On the hold side only the
scan inputs of b1 (-0.16 ns at the fast corner) and a2, and the lane of
b2, fall short. The reset is within budget in every placement.

Size
----

The requirements plan about 16,000 cells for the partition and about
17,000 of the top's own, and the locked limits set ceilings at twice these
(32,000 and 34,000). The planned counts were estimates made before the RTL,
and we correct them as follows.

- The partition synthesizes to 19,475 logic cells at DELAY_DEPTH 32, the
  smallest depth the requirements allow (R2), and to 18,890 once synthesis
  infers clock gates (R5). The CIC, CORDIC and sample alignment take about
  as much as planned. The delay line still costs about 480 cells for every
  16 rows, and its 32-row minimum is what puts the partition near 19,000.
- The top's own logic is 31,569 cells (R3) and 31,632 once placed (R16).
  The correction engine is about 11,800 of them, its double-buffered
  correction terms alone 1,056 flops. The rest (crossbars, bank logic,
  register block, sequencer, result stage) is close to the plan's 17,000.

We plan with about 19,000 cells for the partition and about 31,600 for the
top's own logic. No function was cut, and both lie below the ceilings.

Floorplan
---------

The floorplan is computed by ``flow/scripts/top_floorplan.tcl`` from the
macro and partition sizes. The figures below are those of run R35 unless
another run is named.

- The partition is square, sized for 60% utilization of its synthesized
  cells with flops counted as scan flops: 782.88 um at DELAY_DEPTH 32 in
  R3, and 779.52 um once synthesis infers clock gates (R5). The
  converter lane sits on its west edge and every other pin is centred on
  its east edge, on Metal3. Signals route on Metal2 to Metal4, and the
  supply pins are Metal5 straps.
- The top die is 3,298.36 um square. Cells, SRAMs and partitions
  (672,355 um2 and 4,841,008 um2) need a 3,256 um core at 52%, which binds,
  because the geometry alone needs 3,254 x 3,133 um.
- The SRAM column is 1,490.98 um wide (x 903.84 to 2,394.82), two
  685.92 um macros in each bank, I on the west, with a 120 um centre gap
  between them that holds no rows beside the macros. From north to
  south it holds P0 (banks 0 and 1), P1 (2, 3), the engine band, P2 (4, 5)
  and P3 (6, 7). The upper bank of a pair is R0 and the lower one MX, so
  their pins face a 145 um channel. Back-to-back pairs are 10 um apart,
  under a placement blockage.
- The engine band is 574.56 um high. It holds the engine, the read
  crossbar, the register block and its front end, the sequencer, the
  result stage and the reset synchronizers at 45%, so that none of their
  buses needs a side gap (R14). At 55% the timing-driven placement spread
  the engine into the pair channels (R10).
- a1 and b1 sit at x 32.16 in R0, a2 and b2 at x 2,486.40 in MY, a1 and a2
  at y 1,669.18 and b1 and b2 at y 849.66. The channel between a1 and b1
  (and a2 and b2) is 40 um.
- The side gaps between partitions and column are 92.16 um. Beside the
  partitions (and 50 um beyond) they hold no rows but a 30 um strip at the
  column's edge at the heights of the channels and the engine band.
- Inside the column a vertical route can cross a bank row only in the
  centre gap, and beside it only in a side gap, because the SRAMs block
  Metal1 to Metal4 and Metal5 runs horizontally over them. Every signal
  net between two areas of the column (the bands and the pair channels)
  therefore gets a buffer in a gap at each end (``top_crossings.tcl``):
  the driver's buffer in its own area, a load buffer in each other area
  with loads, and between them a trunk whose pins all stand in gaps, so
  that its vertical segments can lie nowhere else. Buses to a partition
  use the side gap of that partition, the others the centre gap. A trunk
  with more than 8 loads, or more than 4 over more than 1,500 um, gets a
  second head for its southern half. R37 has 963 such nets with 2,563
  buffers (6 trunks split); after placement 29 nets are left without a
  route inside their bounding box; global routing ends with an overflow of
  66 (R37), and detailed routing without a violation. Global routing keeps
  70% of Metal2 and 90% of Metal4 for the whole die (R34).
- Rows whose NWell half would face an SRAM edge within 3 um are cut over
  the SRAM's width and 3 um beyond it, so that the deck's NWell spacing
  holds at the SRAM edges (R37, S12).
- Lane pins sit level with their partition's lane pins. The result stream
  leaves on the west half of the south edge and the register port (with
  ``reg_clk`` and ``reg_rst_n``) enters on its east half, both clear of the
  bank column, and their buses climb beside the column to the engine band.
  ``clk`` and ``rst_n`` are at the middle of the south edge. Pulse sync,
  scan and test ports are on the north edge.
- The SRAM's LEF obstructs Metal1 and Metal3 in full but Metal2 and
  Metal4 only in stripes, between its Metal4 supply pins. The floorplan
  blocks Metal2 and Metal4 over every SRAM (Metal2 only from 1 um above
  its pin edge), so that global routing sees the capacity that detailed
  routing can use. It also blocks Metal1 to Metal5 over the 10 um margins
  of each partition that its abstract leaves open.
- The top's supply is TopMetal1 (4 um at 75.6 um pitch) and TopMetal2
  (8 um) straps with rings, a Metal5 macro grid over the SRAMs' Metal4
  supply pins, and TopMetal1 over each partition's Metal5 straps. A macro
  draws about 1.8 mA (34.4 mW for the sixteen macros in S1). The macro
  grid has one 2 um VDD and one VSS strap every 50 um, four pairs over each
  macro. Each strap segment between TopMetal1 feeds carries a few tens of
  uA, so the grid's share of the drop stays under 1 mV, well inside the
  top's 2% (24 mV), and Metal5 keeps about nine tenths of its tracks over
  the column.

Clocking
--------

``clk`` enters at the south edge. Insertion delay may be at most 5.1 ns
and skew at most 0.8 ns through both levels.

- The partition builds its own tree first (``flow/scripts/rx_cts.tcl``).
  The root gate and its enable flop sit beside the clock pin, and the
  free-running registers hang from a subtree of their own. Every net of
  the tree has at most 8 loads, early branches are padded high in the
  tree until every register lies within 0.08 ns of the latest, and each
  buffer is then cut to the smallest size that drives its net. The tree
  stage gives 1.427 to 1.559 ns at the slow corner and 0.648 to 0.797 ns
  at the fast corner, and sign-off reads a mean of 1.444 ns and a skew of
  0.247 ns at the slow corner (W5, ``00a0bae``).
- The top's tree (``flow/scripts/top_cts.tcl``) starts with a trunk from
  the pin along the south band, splits on the centre line and climbs both
  side gaps to the corners of the engine band, with a buffer every 350 um
  at most and never over an SRAM. From there it feeds each side's
  partitions, the arms to the pair gates and that side's half of the band.
  Every clock gate drives one ``sg13g2_buf_8`` beside it, and the tree
  builder makes only the leaf trees below the taps.
- A partition counts as its pin's arrival plus the middle of its view's
  clock tree paths. Each group of sinks is brought to the latest group's
  mean arrival at the slow corner, with delay added nearest the root.
- The SRAM clock pins are fed 0.2 ns early, which widens the read window
  and helps the macros' address hold.
- No clock-tree pin may exceed 150 ps of slew at the typical corner; the
  stage splits or repeats any clock net over 0.13 ns at the slow corner.

Clock gates are ``sg13g2_slgcp_1`` behind ``prx_clock_gate``, with the test
enable on ``scan_en``. The partition's root gate stops the sine and cosine
stage and everything after it between pulses, and the top has a root gate
for each bank pair, for the engine and for the result register. Each root
gate's enable is a flop placed beside the gate and computed one cycle early,
because the gate sees the clock about 3 ns before the flops behind it.
Every root gate is open while its domain is in reset, so that flops behind
it clear from any power-up state. Synthesis adds fine-grained gates in both
levels.

``reg_clk`` is asynchronous to ``clk``. The only crossings are the register
port's request and acknowledge levels through ``prx_sync2``, the held
address, data and read data that those levels qualify, and the reset
synchronizers. In shift mode both clocks run at 40 ns.

RTL freeze
----------

The RTL is frozen at commit ``04052d1`` and the testbench at ``eab82d8``.
The first full pass (partition sign-off R9, routed top R16 with sign-off S1
to S3 and the project's checks) called for no change to the RTL: the top's
congestion was met by the floorplan, and its remaining misses lie in
routing, timing closure and the clock tree. The idle power estimate (16.0%
against 15%, run P3) is still open. A later RTL change needs a reason from
a report, a review or a failing test, and is recorded with it.

The only such change so far is the engine's retiming after sign-off S13,
whose setup misses (-0.398 ns) all lay in the engine's arithmetic. With
``scan_en`` low, every engine port behaves as before on every cycle:

- the converted word is registered a cycle early, from the micro-op's
  slot, and a return that lands on that edge is taken from the read data;
- each normalizer source counts its own leading sign bits, and the count
  is selected with the source;
- the operand port selects are decoded at fetch into one-hot registers;
- the multiplier's exponent sum moves from the operand registers to the
  next stage;
- the adder registers its own operands together with the low five bits of
  both exponent differences, and adds with an inverted operand and a carry
  in, in carry-select form;
- the first multiplier stage ends in a carry-save sum and carry word,
  which the product register adds modulo 2^37, where the exact total fits.

It is covered by design review E1, the bench, the engine lockstep against
commit ``f5e575a`` (``make check-engine-lockstep``), a formal equivalence
of the adder (``make check-adder-equiv``) and an exact-product check of the
multiplier (``make check-multiplier``). Its record is
``runs/prx_top_engine_retiming.rst``.

The second is the receiver partition's clock gating after release 1.0,
whose idle power missed the 15% of full load in ``u_rx_a2`` (P11). The
power report put the partition's idle power in the tree ahead of its
gates, the delay line's row flops and its read multiplexer. With
``scan_en`` low, every partition port behaves as in release 1.0 on every
cycle:

- a clock gate ahead of each group of eight delay-line rows, and the
  samples passed only to the group being written;
- the read pointer held while the branch is stopped;
- the settings and the arming flag behind one gate opened by a write, the
  load and reset.

It is covered by design review P1, the bench and the partition lockstep
against commit ``4d07b02`` (``make check-rx-lockstep``). Its record is
``runs/prx_rx_idle_power.rst``.

The third gives each partition its own last strobe register, after the
budget check found the strobes to the west partitions late (B6). The top
is synthesized with its hierarchy kept, and inside the sequencer the four
equal bits of each strobe register had become one flop on the east side.
Each partition's copy is now an instance of ``prx_strobe_stage``, so every
strobe still passes four registers and arrives on the same cycle. It is
covered by design review S1, the bench and the latency and strobe monitor.
Its record is ``runs/prx_top_budget_causes.rst``, and no whole run has
built it yet.
