Design review
=============

The plan was reviewed twice before the RTL was written, each time by reading
the requirements and the plan and working concrete cases through it. The
table keeps every finding that held, with its fix and the bench run or
flow run that covers it. Bench runs are named by their ``+test`` argument.
The second round's cases (R1 to R5) were checked against this
specification, which already contains their fixes. Row E1 reviews in the
same way the retiming of the engine that was made after RTL freeze to close
setup. The retimed engine must match the engine of commit ``f5e575a`` at
every port on every cycle. Row P1 reviews the receiver partition's clock
gating for idle power in the same way, against the partition of release 1.0
(commit ``4d07b02``). Row S1 reviews the per-partition strobe registers
that followed the budget misses of B6.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A root gate that stopped the NCO between pulses turned each wave by
       about 94 degrees against the last (pulse every 1,000 cycles, gate
       open for 100), so 256 pulses summed to less than one, and an
       ``nco_reset`` between pulses was lost.
     - high
     - The phase accumulator and its reset run on the ungated clock. Only
       the sine and cosine stage onwards is gated.
     - ``nco_phase`` (non-zero IF, pulse period no multiple of the IF
       period, ``nco_reset`` between pulses, per-receiver hot-S22 offsets)
   * - 2
     - A gated CIC started each pulse with 4(R - 1) samples of the previous
       pulse, possibly of the other direction, in its history.
     - medium
     - The CIC is cleared at the wake sample and the gate opens K >= 4
       decimated samples later, so every summed sample's window lies in
       the current pulse.
     - ``rate16`` (R = 16, alternating directions, first positions checked)
   * - 3
     - Port A reads at W1 and port B writes at W4, so an update of the same
       address 1 to 3 cycles later missed the earlier sum, and at 3 cycles
       read and write met on one edge. Engine reads had the same hazard.
     - high
     - A pulse that arrives before the previous pulse's last update is
       written is refused and counted. Engine and raw reads start only
       after the last write. Bank assertions check both rules.
     - ``spacing`` (minimum spacing, one cycle early, engine at the
       earliest cycle); assertions in every run
   * - 4
     - Timing settings written one partition at a time let a1 run at rate 2
       and b1 at rate 1 in one pulse, so two updates met in bank 2.
     - medium
     - Timing settings are written only by broadcast and become active at
       the first pulse of a point.
     - ``settings``; assertion of one update per bank per cycle
   * - 5
     - ``reg_rst_n`` alone during a write cleared the held address and
       data while the clk side still saw the request. ``rst_n`` alone
       during a read let the register side acknowledge cleared data.
     - medium
     - Only request, acknowledge and their synchronizers are reset. An
       access in flight completes once or not at all. Minimum reset
       lengths are stated.
     - ``resets``
   * - 6
     - During scan shift every macro was clocked with random enables and
       addresses.
     - low
     - The SRAM wrapper holds ``A_MEN`` and ``B_MEN`` low while ``scan_en``
       is high.
     - scan shift simulation
   * - 7
     - Partitions in the four corners left plain channels of about
       1,580 um between a1 and b1, against 40 um.
     - high
     - Partitions stack at mid-height on the side edges, at most 40 um
       apart.
     - floorplan check in CI
   * - 8
     - The narrow gaps beside corner partitions carried about 96% of
       their tracks.
     - medium
     - Engine band in the middle of the column, I and Q read halves split
       between the two gaps, 8-bit configuration bus.
     - top global route (side-gap overflow)
   * - 9
     - The engine read path measured 3.5 mm once routed around the macros,
       not 2.3 mm.
     - low
     - Path lengths come from routes; the engine band sits in the middle
       (about 1.9 mm worst).
     - placed top timing of the engine read paths from P0 and P3
   * - R1
     - Restarting the decimation phase at ``gate_start`` with a lead that
       is no multiple of R spaced the comb's values unevenly, so the first
       four outputs of each pulse kept integrator state.
     - high
     - The CIC is cleared and its phase restarted at the wake sample, and
       the gate delay is counted in decimated samples (K * R cycles).
     - ``rate16``, ``nco_phase`` (R = 3)
   * - R2
     - NCO words and delay loaded at ``gate_start``, after the CIC had
       filled with samples mixed at the old words, so pulses of one
       average could cancel after a retune.
     - high
     - All settings load at the wake sample, on the same cycle as an
       ``nco_reset`` that comes with the pulse.
     - ``settings``
   * - R3
     - The engine could start a point with half-loaded or stale terms, or
       swap back an old buffer when a point was repeated.
     - high
     - ``TERM_COMMIT``: the engine starts only with a commit pending and
       copies the load buffer, which keeps its contents.
     - ``terms``
   * - R4
     - ``gate_start`` could load a partly written 32-bit NCO word from the
       8-bit bus, or new words in only some receivers.
     - high
     - ``RX_COMMIT`` is broadcast to all four partitions in one cycle,
       only at an empty point, and the words load at the next wake sample.
     - ``settings``
   * - R5
     - A raw readback during an average could wait without bound, block
       the register port, survive ``reg_rst_n`` and take a later write's
       acknowledge.
     - medium
     - A raw read outside its window is acknowledged at once with data 0
       and ``STATUS.READBACK_REFUSED``. Every access is bounded, and the
       reset lengths are derived from the longest one.
     - ``regs``, ``resets``
   * - E1
     - Sign-off S13 missed setup by 0.398 ns in the engine, so four of its
       paths were retimed. The raw slot of a wave conversion is decoded a
       cycle early into a one-hot register. The multiplier operand
       registers keep both exponents, and their sum moves into the next
       stage. The adder registers its own operands together with the low
       five bits of both exponent differences, and forms the full
       differences for its compare one cycle later. It subtracts by adding
       the inverted operand and a carry in, in carry-select form. Each multiplier's first
       stage ends in a sum and a carry word from five levels of 3:2
       compressors, and the product register adds the four words and the
       Newton constant modulo 2^37. No case was found that changes a port.
       We tried carry-save words that wrap (largest products under both
       signs, with the constant 2^34 added), real products with a zero
       imaginary part, negated zero digits, operands of -2^17, exponent
       differences of 31, 32, 4095 and their negatives under add and
       subtract, stalls, resets within a run and the operand, raw and
       engine clock gates. Scan shift was worked by reading only. Every
       multiplier input stays on the clock it had before. Each multiplier's
       words sum to its exact product modulo 2^37, and the total of both
       products and the constant never exceeds 2^35 + 2^34 in magnitude, so
       the product register is unchanged. We also simulated every
       multiplier value against 89 multiplicands (the extremes, every power
       of two and 40 random values) and the reverse, under both signs, and
       the Yosys netlist of the multiplier on 200,000 pairs. Wave 6 read a
       slot that does not exist and now reads zero, but the program
       converts only waves 0 to 5.

       The ECO round E17 on R43 then found the normalizer's input path
       worst, at -0.373 ns through the slot select's fanout and the source
       mux, and two more changes followed. The converted word is registered in
       the micro-op's cycle from the slot that the micro-op names, and a
       return on that edge is taken from the read data as the raw buffer
       takes it. Each normalizer source counts its own leading sign bits,
       and the count is selected with the source. We worked returns in the
       micro-op's cycle, one cycle before and one after, in both directions
       through slot 0, during stalls, in reset and with the raw gate
       closed, and waves 6 and 7, zero values and the exponent less the
       shift. No case changes a port in functional mode. With ``scan_en``
       high and ``rd_valid`` low in the micro-op's cycle, the raw gate
       opens on its test enable, so the frozen engine converts the word on
       ``rd_i`` while the bypass keeps the stored one. A zero's count of 39
       never reaches a port, because the normalizer forces a zero's
       mantissas and exponent. Waves 6 and 7 still give zero and slot 0. A
       copy of the lockstep with returns at random cycles and in reset
       matched, and differed only once ``scan_en`` was pulsed. The count
       and the new normalizer were also proven equal to the frozen
       normalizer for every input (Yosys, induction).

       The ECO round E18 on R44's routing then found the Q port's exponent
       path worst, at -0.387 ns through the select's fanout buffers and
       decoder ahead of the term and entry mux. The port selects are now
       decoded at fetch into one-hot registers for the bypass, the 15
       entries and the 12 terms, loaded under the same enable, and each
       port ORs the sources whose bit is set. The program gives P the
       entries 0 to 14 and the bypass, and Q the entries 0 and 6 to 13, the
       terms 16 to 27 and the bypass. We worked each of these codes, the
       bypass on both ports in the magnitude step, P codes 16 to 30 (still
       entries 0 to 14), stalls at every emit, reset, the reciprocal seed
       taken from Q and the emits, which read P. No case changes a port.
       The bypass, entry and term decodes exclude each other, so at most
       one bit of a port is set after a load. Like the binary selects, the
       one-hot registers have no reset. They reload on every clock in
       reset, because the engine gate is open and no emit can stall there.
       If a reset passes without a clock, a stale select reaches only the
       adder's operand registers on the first clock of the next run, where
       no add is issued. P code 15 and Q codes 15 and 28 to 30 name a
       source that does not exist and read X. They now read zero, and the
       program never gives them. Scan was worked by reading only. A scan
       load can leave several bits of a port set, so the port reads an OR
       of sources until the next clock without a stall. In the top's
       synthesis of ``f7ad2f8`` all 44 registers sit behind the micro-op
       clock gate with ``uop_mul_real``, on which the ECO's early clock is
       now keyed.
     - none
     - No change. An earlier form that let the cross products swap
       multiplicands was taken back out, so each multiplier sees the
       operands and signs of the frozen engine in both slots.

       No change for the ``scan_en`` case either, because every netlist
       flop shifts while ``scan_en`` is high and sign-off's equivalence
       holds it low. A bypass selected by ``rd_valid`` or ``scan_en``
       would remove it, and a copy with that select matched the frozen
       engine with ``scan_en`` pulsed. The bypass and the slot select now
       end the engine read path (``rd_i`` to ``convert_i``), which this
       review did not time.

       No change for the one-hot selects. Each entry, term and bypass bit
       now drives the 48 operand bits of its port, a fanout that this
       review did not time.
     - ``make check-engine-lockstep`` against ``f5e575a`` (its four seeds
       of 1,000,000 cycles, and 36 more seeds of 5,000,000 cycles on the
       same build); ``check-adder-equiv``; ``check-multiplier``; the top's
       bench, coverage and mutants in ``signoff`` on the changed RTL. The
       lockstep fails on altered copies of the engine, among them a
       compressor that drops an operand, four-bit shift counts, a far test
       at 32 instead of 31, 36-bit product words and a subtract flag taken
       a cycle early.

       For the converted word and the per-source count, the lockstep's
       four seeds and 100 more of 5,000,000 cycles. It fails on copies
       without the bypass on slot 1, without it on slot 0's Q word, with
       slot 0's bypass always forward, with the aligned sum taking the
       product's count, with the wave counted from its real part only and
       with the exponent less five bits of the shift. Returns come exactly
       three cycles after their requests, so it cannot tell a slot 0
       bypass that reads the direction a cycle early. The copy with free
       returns can.

       For the one-hot selects, the lockstep's four seeds on ``f7ad2f8`` and
       100 more of 5,000,000 cycles on the same build (717,881 runs, 31.8
       million stalled cycles, 97,090 resets within a run). A Yosys SAT
       proof over every pair of P and Q codes, with the frozen mux and the
       new decode copied from their sources and every source value free,
       shows both ports equal for every code in range and zero for the
       others. The lockstep fails on copies whose selects also load during
       a stall, whose term exponent is zero-extended, whose Q entry decode
       ignores bit 4 and whose Q bypass follows the P code. A copy that no
       longer aliases P codes 16 to 30 passes it, since the program never
       gives them, but fails the proof. A copy that resets the one-hot
       registers to zero passes as well. The top's bench in ``signoff`` was
       not rerun on this change.
   * - P1
     - For idle power the delay line gained a clock gate per group of eight
       rows ahead of the row gates, and its read pointer now moves only
       with ``branch_next``, the root enable's next value. ``cfg_wdata`` was
       taken only with ``cfg_we`` (later dropped, see below), and one gate
       with the enable
       ``write_enable || load`` clocks the staging copy, the active copy and
       ``armed``. With ``scan_en`` low every port must match release 1.0 on
       every cycle. We worked reset and the first cycles after it, a wake in
       the cycle of a COMMIT and one cycle after it, back-to-back wakes, a
       wake while busy, a delay change while the branch is stopped, a
       staging write in the cycle of a load, readback in the cycle of a
       write, a gate start within four decimated samples of the wake,
       glitches on the gated clocks and scan shift. The branch takes a
       sample one cycle after ``branch_next`` is high, which is exactly when
       the pointer has moved, so no case changes a port once reset has
       acted.

       Reset does not act in every simulation. The configuration gate is
       closed while ``rst_n`` is low, so its flops clear only on a falling
       edge of ``rst_n``. From a random start the top's reset synchronizer
       can hold the partition's ``rst_n`` low from the first cycle, and the
       settings then keep random bits. The bench from random starts
       (Verilator, ``+verilator+rand+reset+2``, seeds 1 to 6) fails
       ``regs``, ``resets``, ``reset_traffic`` and ``conflicts`` in five of
       the six seeds and ``workload`` in three, for example ``after
       power-up: read 01c3 gave 00000027, expected 00000000``. Release 1.0
       passes every one of these runs. Silicon is not affected, because the
       clear acts on the level. But the configuration gate does not follow
       the rule that the specification gives the root gates (open in reset,
       so that the flops behind them clear from any power-up state), and
       gatesim starts from random states.

       A DELAY_DEPTH that is no multiple of 8 leaves its last rows behind a
       group gate that does not exist, and they are never written. Depth 36
       fails the lockstep, and 40, 64 and 96 pass. The partition is built at
       32.
     - medium
     - Fixed. The configuration gate's enable also takes ``reset_open``, a
       flop on the free-running clock that is set in reset and clears on the
       first clock after it. The group count is rounded up, so a last group
       may hold fewer than eight rows.
     - ``make check-rx-lockstep`` against ``4d07b02`` (8 seeds of 5,000,000
       cycles, every port on every cycle, random writes at every address,
       COMMITs in and beside wake cycles, resets within pulses) passes, and
       so do 32 more seeds of 5,000,000 cycles on the same build (2,170,122
       waves, 11,518 resets within a pulse). It
       fails on copies whose read enable comes from ``root_enable``, from
       ``wake_in`` alone or without ``gate_busy``, whose group enable is off
       by one group, whose rows take the next group's clock, whose
       configuration gate lacks ``load`` or opens for a COMMIT write alone,
       and which take ``cfg_wdata`` a cycle late. A configuration gate on
       ``write_enable || wake`` passes, as it must. With
       ``LOCKSTEP_RESET=level`` the lockstep fails in three of eight seeds
       of 1,000,000 cycles. The bench in ``signoff`` (design and bench
       only) passes on the changed RTL, from its zero start.

       With the fix, the lockstep passes with the power-up reset on the
       edge and on the level (8 seeds of 5,000,000 cycles each) and with
       DELAY_DEPTH at 36, and the bench from random starts
       (``+verilator+rand+reset+2``, seeds 1 to 6, runs ``workload``,
       ``regs``, ``resets``, ``reset_traffic``, ``conflicts`` and
       ``settings``) passes all 36 runs.

       The enable on ``cfg_wdata`` was then dropped again, because its
       inferred gate gave eight flops a branch of their own that came out
       0.13 ns late after routing (R49), and the lockstep and the bench pass
       on the RTL without it.

       Not checked: synthesis, equivalence, gatesim, timing, power and
       layout. The hold of the row gates' enables, whose clock now comes one
       gate later, and of the configuration inputs into the gated copies is
       left to sign-off's timing. Scan shift was worked by reading only, and
       a copy of the lockstep with ``scan_en`` pulsed at random also matched.
   * - S1
     - The last strobe register moved from a four-bit register in
       ``u_sequencer`` into ``prx_strobe_stage``, one instance per
       partition, because synthesis merged the four equal bits into one
       flop and the west partitions' strobes missed their budget (B6).
       Every strobe must still pass four registers from the top's pins,
       with the same asynchronous reset to 0, and reach the four
       partitions on the same cycle. We worked the register count, reset
       and its release, the ``strobes_aligned`` assertion, names that the
       checks, constraints, flow and sign-off configurations use, and scan.
       The partition's bench list ``designs/prx_rx.json`` lacked the new
       file, so the partition's bench would not build.
     - high (bench list), low (scan)
     - The file is listed in ``designs/prx_rx.json`` and ``design.json``.
       The top gains nine scan flops (twelve in place of three), so its
       chains grow (chains 16 to 22 to 847 flops on R52's placement), and
       in capture the four copies may differ. Functional mode is unchanged.
     - ``make check-latency`` on the changed RTL: LATENCY PASS (accumulate
       at most 4 cycles, engine read at most 3; 304 ``rx_wake``, 304
       ``gate_start`` and 70 ``nco_reset`` at all four partitions together,
       on the expected cycle); the four-state check on R52's synthesized top
       with W6's partition netlist: FOUR-STATE PASS; sign-off's lock,
       design, bench, coverage and mutants of the top and lock, design and
       bench of the partition pass. Synthesis keeps four separate flops
       per strobe (R52).

       Not checked: sign-off, flat timing, the budget check, scan shift
       and the netlist latency check, since no whole run has built it. On
       R52's placement the floorplan's fence for ``u_sequencer`` keeps the
       new flops in the engine band, 334 to 433 um from their partition
       pins, against about 1.4 mm before.
