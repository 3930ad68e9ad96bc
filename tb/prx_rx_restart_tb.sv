// Restarted pulses of the receiver partition, checked against pulses that the same partition runs from idle.
`timescale 1ns / 1ps

module prx_rx_restart_tb;

    localparam int DELAY_DEPTH = 96;
    localparam real HALF_PERIOD_NS = 4.35;
    localparam int RESET_CYCLES = 16;
    localparam int LATENCY = 36;                // last input sample on adc_data to its wave
    localparam int QUIET_CYCLES = 64;           // after the last wave that a pulse can give
    localparam longint CYCLE_LIMIT = 1000000;
    localparam int ERROR_LIMIT = 40;

    // REGISTER MAP
    localparam logic [5:0] ADDR_FREQ = 6'h00;
    localparam logic [5:0] ADDR_OFFSET = 6'h04;
    localparam logic [5:0] ADDR_DELAY = 6'h08;
    localparam logic [5:0] ADDR_RATE = 6'h10;
    localparam logic [5:0] ADDR_GATE_LEN = 6'h11;
    localparam logic [5:0] ADDR_POSITIONS_LO = 6'h12;
    localparam logic [5:0] ADDR_POSITIONS_HI = 6'h13;
    localparam logic [5:0] ADDR_SHIFT = 6'h14;
    localparam logic [5:0] ADDR_ACTIVE = 6'h20;
    localparam logic [5:0] ADDR_COMMIT = 6'h3F;

    // Every wake also resets the phase, so the mixer output stays a fixed
    // function of the cycle after the wake while Q is not zero.
    localparam logic [31:0] FREQUENCY = 32'h0391_2A5C;
    localparam logic [31:0] OFFSET = 32'h0010_0000;

    // SETTINGS
    typedef struct packed {
        logic [3:0] rate;                       // R - 1
        logic [5:0] gate_length;                // S - 1
        logic [8:0] positions;                  // P - 1
        logic [4:0] shift;
    } timing_t;

    typedef struct packed {
        logic [31:0] frequency;
        logic [31:0] offset;
        logic [6:0]  delay;
        timing_t     timing;
    } settings_t;

    typedef struct {
        longint      cycle;
        logic [8:0]  position;
        logic [23:0] wave_i;
        logic [23:0] wave_q;
    } wave_t;

    typedef struct packed {
        logic       write;
        logic [5:0] address;
        logic [7:0] data;
    } access_t;

    localparam int SETS = 10;
    localparam int SET_A = 0;
    localparam int SET_B = 1;
    localparam int SET_C = 2;
    localparam int SET_D = 3;
    localparam int SET_E = 4;
    localparam int SET_F = 5;
    localparam int SET_G = 6;
    localparam int SET_H = 7;
    localparam int SET_I = 8;
    localparam int SET_J = 9;

    // B, H, I and J differ from A in one setting each, and G from C in the
    // rate and the shift, so that a few cycles between wakes are enough to
    // stage them.
    timing_t sets[SETS] = '{
        '{4'd3, 6'd1, 9'd29, 5'd3},
        '{4'd3, 6'd1, 9'd29, 5'd6},
        '{4'd1, 6'd3, 9'd11, 5'd5},
        '{4'd0, 6'd0, 9'd47, 5'd0},
        '{4'd15, 6'd2, 9'd4, 5'd13},
        '{4'd1, 6'd0, 9'd259, 5'd2},
        '{4'd2, 6'd3, 9'd11, 5'd6},
        '{4'd2, 6'd1, 9'd29, 5'd3},
        '{4'd3, 6'd4, 9'd29, 5'd3},
        '{4'd3, 6'd1, 9'd9, 5'd3}
    };
    string set_names = "ABCDEFGHIJ";

    // PINS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [15:0] adc_data = '0;
    logic        rx_wake = 1'b0;
    logic        gate_start = 1'b0;
    logic        nco_reset = 1'b0;
    logic        cfg_we = 1'b0;
    logic [5:0]  cfg_addr = '0;
    logic [7:0]  cfg_wdata = '0;
    logic [7:0]  cfg_rdata;
    logic        wave_valid;
    logic [8:0]  wave_pos;
    logic [23:0] wave_i;
    logic [23:0] wave_q;
    logic [3:0]  scan_out;

    always #(HALF_PERIOD_NS) clk = ~clk;

    prx_rx #(
        .DELAY_DEPTH (DELAY_DEPTH)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc_data   (adc_data),
        .rx_wake    (rx_wake),
        .gate_start (gate_start),
        .nco_reset  (nco_reset),
        .wave_valid (wave_valid),
        .wave_pos   (wave_pos),
        .wave_i     (wave_i),
        .wave_q     (wave_q),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (4'b0000),
        .scan_out   (scan_out)
    );

    // RUN STATE
    longint     cycle = 0;                      // falling clock edges so far
    int         errors = 0;
    bit         run_over = 1'b0;
    string      plan_name = "reset";
    longint     plan_base = 0;

    settings_t  staged = '0;                    // as the partition holds them
    settings_t  active = '0;
    logic       armed = 1'b0;

    wave_t      observed[$];
    logic [13:0] read_expected[longint];        // address and data
    wave_t      references[logic [39:0]][$];    // timing and gate offset

    int         plans = 0;
    int         restarts = 0;
    int         loading_restarts = 0;
    int         waves_checked = 0;
    int         reads_checked = 0;
    int         kept_before_wake = 0;
    int         kept_after_wake = 0;
    int         dropped = 0;

    // REPORTING
    function automatic void finish_run();
        if (run_over) return;
        run_over = 1'b1;
        $display("BENCH plans %0d, restarts %0d (%0d loading), waves checked %0d, reads checked %0d",
                 plans, restarts, loading_restarts, waves_checked, reads_checked);
        $display("BENCH interrupted waves: %0d left before the wake, %0d after it, %0d dropped",
                 kept_before_wake, kept_after_wake, dropped);
        $display("BENCH cycles %0d", cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void fail(string message);
        if (run_over) return;
        errors++;
        $display("ERROR %s: %s", plan_name, message);
        if (errors >= ERROR_LIMIT) finish_run();
    endfunction

    function automatic string describe(timing_t timing);
        return $sformatf("R %0d, S %0d, P %0d, SHIFT %0d", timing.rate + 1, timing.gate_length + 1,
                         timing.positions + 1, timing.shift);
    endfunction

    function automatic string set_name(int index);
        return set_names.substr(index, index);
    endfunction

    function automatic bit same_wave(wave_t one, wave_t other);
        return one.cycle == other.cycle && one.position == other.position && one.wave_i == other.wave_i
               && one.wave_q == other.wave_q;
    endfunction

    function automatic string describe_wave(wave_t wave);
        return $sformatf("position %0d I %0d Q %0d", wave.position, signed'(wave.wave_i), signed'(wave.wave_q));
    endfunction

    // WATCHDOG
    initial begin
        #(2.0 * HALF_PERIOD_NS * CYCLE_LIMIT);
        fail($sformatf("watchdog: no verdict after %0d cycles", CYCLE_LIMIT));
        finish_run();
    end

    // STIMULUS FUNCTIONS
    // The samples after a wake are a fixed function of the cycle since it.
    function automatic logic [15:0] sample_at(longint offset);
        logic [31:0] hash;
        hash = (32'(offset) + 32'd1) * 32'h9E37_79B1;
        hash = hash ^ (hash >> 15);
        return {{2{hash[31]}}, hash[31:18]};
    endfunction

    function automatic int rate_of(timing_t timing);
        return int'(timing.rate) + 1;
    endfunction

    // first decimated sample whose last input sample is at or after the gate sample
    function automatic int first_gated(timing_t timing, int gate_offset);
        int first;
        first = 0;
        while (first * rate_of(timing) + rate_of(timing) - 1 < gate_offset) first++;
        return first;
    endfunction

    function automatic int wave_offset(timing_t timing, int gate_offset, int position);
        return (first_gated(timing, gate_offset) + (position + 1) * (int'(timing.gate_length) + 1))
               * rate_of(timing) - 1 + LATENCY;
    endfunction

    // With the gate in the wake's own cycle and R = S = 1, the first wave
    // leaves 36 cycles after the wake, as the interrupted pulse's last one may.
    function automatic int sweep_gate_offset(timing_t timing, int choice);
        case (choice % 3)
            0: return 4 * rate_of(timing);
            1: return 0;
            default: return 2;
        endcase
    endfunction

    function automatic logic [39:0] key_of(timing_t timing, int gate_offset);
        return {timing, 16'(gate_offset)};
    endfunction

    // CONFIGURATION MODEL
    function automatic void write_staging(inout settings_t copy, input logic [5:0] address, input logic [7:0] data);
        case (address)
            6'h00: copy.frequency[7:0] = data;
            6'h01: copy.frequency[15:8] = data;
            6'h02: copy.frequency[23:16] = data;
            6'h03: copy.frequency[31:24] = data;
            6'h04: copy.offset[7:0] = data;
            6'h05: copy.offset[15:8] = data;
            6'h06: copy.offset[23:16] = data;
            6'h07: copy.offset[31:24] = data;
            6'h08: copy.delay = data[6:0];
            6'h10: copy.timing.rate = data[3:0];
            6'h11: copy.timing.gate_length = data[5:0];
            6'h12: copy.timing.positions[7:0] = data;
            6'h13: copy.timing.positions[8] = data[0];
            6'h14: copy.timing.shift = data[4:0];
            default: ;
        endcase
    endfunction

    function automatic logic [7:0] register_value(logic [5:0] address);
        settings_t view;
        view = address[5] ? active : staged;
        case (address[4:0])
            5'h00: return view.frequency[7:0];
            5'h01: return view.frequency[15:8];
            5'h02: return view.frequency[23:16];
            5'h03: return view.frequency[31:24];
            5'h04: return view.offset[7:0];
            5'h05: return view.offset[15:8];
            5'h06: return view.offset[23:16];
            5'h07: return view.offset[31:24];
            5'h08: return {1'b0, view.delay};
            5'h10: return {4'b0, view.timing.rate};
            5'h11: return {2'b0, view.timing.gate_length};
            5'h12: return view.timing.positions[7:0];
            5'h13: return {7'b0, view.timing.positions[8]};
            5'h14: return {3'b0, view.timing.shift};
            default: return 8'h00;
        endcase
    endfunction

    // PLANS
    // A plan lists strobes and bus accesses by cycle from its start.
    int        plan_wake[int];                  // gate offset of each wake
    int        plan_gate[int];                  // wake that each gate belongs to
    access_t   plan_bus[int];
    settings_t plan_staged;
    int        plan_last;

    longint    pulse_wake[$];
    logic [39:0] pulse_key[$];

    function automatic void plan_start(string name);
        plan_name = name;
        plan_wake.delete();
        plan_gate.delete();
        plan_bus.delete();
        plan_staged = staged;
        plan_last = 0;
    endfunction

    function automatic void plan_access(int at, access_t access);
        if (plan_bus.exists(at)) fail($sformatf("testbench: two accesses planned in cycle %0d", at));
        plan_bus[at] = access;
        if (at > plan_last) plan_last = at;
    endfunction

    function automatic void plan_write(int at, logic [5:0] address, logic [7:0] data);
        plan_access(at, '{1'b1, address, data});
        write_staging(plan_staged, address, data);
    endfunction

    function automatic void plan_read(int at, logic [5:0] address);
        plan_access(at, '{1'b0, address, 8'($urandom())});
    endfunction

    function automatic void plan_commit(int at);
        plan_access(at, '{1'b1, ADDR_COMMIT, 8'($urandom())});
    endfunction

    // Writes the settings that differ from the staging copy, one per cycle,
    // with junk in the unused bits, and returns the next free cycle.
    function automatic int plan_stage(int at, timing_t timing);
        int next;
        next = at;
        if (timing.rate != plan_staged.timing.rate) begin
            plan_write(next, ADDR_RATE, {4'hA, timing.rate});
            next++;
        end
        if (timing.gate_length != plan_staged.timing.gate_length) begin
            plan_write(next, ADDR_GATE_LEN, {2'b10, timing.gate_length});
            next++;
        end
        if (timing.positions[7:0] != plan_staged.timing.positions[7:0]) begin
            plan_write(next, ADDR_POSITIONS_LO, timing.positions[7:0]);
            next++;
        end
        if (timing.positions[8] != plan_staged.timing.positions[8]) begin
            plan_write(next, ADDR_POSITIONS_HI, {7'b1010101, timing.positions[8]});
            next++;
        end
        if (timing.shift != plan_staged.timing.shift) begin
            plan_write(next, ADDR_SHIFT, {3'b101, timing.shift});
            next++;
        end
        return next;
    endfunction

    function automatic void plan_wake_at(int at, int gate_offset);
        plan_wake[at] = gate_offset;
        if (!plan_gate.exists(at + gate_offset) || plan_gate[at + gate_offset] < at) begin
            plan_gate[at + gate_offset] = at;
        end
        if (at + gate_offset > plan_last) plan_last = at + gate_offset;
    endfunction

    // CYCLE
    // Outputs are sampled and inputs changed on the falling edge, half a
    // cycle away from every edge of clk and of the gated clocks.
    task automatic step();
        logic [13:0] expected;
        @(negedge clk);
        cycle++;
        if (wave_valid) begin
            observed.push_back('{cycle, wave_pos, wave_i, wave_q});
        end
        if (read_expected.exists(cycle)) begin
            expected = read_expected[cycle];
            read_expected.delete(cycle);
            reads_checked++;
            if (cfg_rdata != expected[7:0]) begin
                fail($sformatf("cycle %0d: address 0x%02h reads 0x%02h, 0x%02h expected", cycle - 2 - plan_base,
                               expected[13:8], cfg_rdata, expected[7:0]));
            end
        end
    endtask

    // Runs the plan, then reads back the timing registers of both copies.
    // The run lasts until every pulse that it started has had time to end.
    task automatic run_plan();
        int      relative;
        int      stop;
        int      gate_offset;
        bit      tail;
        longint  last_wake;
        access_t access;
        logic    commit;

        plans++;
        pulse_wake.delete();
        pulse_key.delete();
        plan_base = cycle + 1;
        last_wake = -1;
        relative = -1;
        stop = plan_last;
        tail = 1'b0;
        while (relative < stop) begin
            step();
            relative++;

            // strobes and samples
            rx_wake = plan_wake.exists(relative);
            if (rx_wake) last_wake = cycle;
            gate_start = plan_gate.exists(relative) && plan_base + plan_gate[relative] == last_wake;
            nco_reset = rx_wake;
            adc_data = last_wake >= 0 ? sample_at(cycle - last_wake) : 16'($urandom());

            // configuration bus
            cfg_we = 1'b0;
            cfg_addr = 6'($urandom());
            cfg_wdata = 8'($urandom());
            if (plan_bus.exists(relative)) begin
                access = plan_bus[relative];
                cfg_we = access.write;
                cfg_addr = access.address;
                cfg_wdata = access.data;
                if (!access.write) begin
                    read_expected[cycle + 2] = {access.address, register_value(access.address)};
                end
            end

            // A load takes the staging copy of the cycle before, so a write
            // beside it stays staged.
            if (rx_wake) begin
                if (armed) begin
                    active = staged;
                    if (pulse_wake.size() > 0) loading_restarts++;
                end
                if (pulse_wake.size() > 0) restarts++;
                if (active.frequency != FREQUENCY || active.offset != OFFSET || active.delay != 0) begin
                    fail("testbench: a wake runs without the bench's NCO words and delay");
                end
                gate_offset = plan_wake[relative];
                pulse_wake.push_back(cycle);
                pulse_key.push_back(key_of(active.timing, gate_offset));
                if (relative + wave_offset(active.timing, gate_offset, active.timing.positions) + QUIET_CYCLES > stop) begin
                    stop = relative + wave_offset(active.timing, gate_offset, active.timing.positions) + QUIET_CYCLES;
                end
            end
            commit = cfg_we && cfg_addr == ADDR_COMMIT;
            if (cfg_we) write_staging(staged, cfg_addr, cfg_wdata);
            armed = commit || (armed && !rx_wake);

            if (relative == stop && !tail) begin
                for (int n = 0; n < 5; n++) begin
                    plan_read(stop + 1 + n, ADDR_RATE + 6'(n));
                    plan_read(stop + 6 + n, ADDR_ACTIVE + ADDR_RATE + 6'(n));
                end
                stop += 12;
                tail = 1'b1;
            end
        end
    endtask

    // CHECKS
    // A wave belongs to the last wake at or before its last input sample.
    // Waves of an interrupted pulse may be dropped unless they left by the
    // cycle of the next wake, and the last pulse must be complete.
    task automatic check_plan();
        bit     seen[int][int];
        int     pulse;
        int     found;
        int     kept;
        int     lost;
        longint last_sample;
        longint next_wake;
        longint leaves;
        wave_t  wave;
        wave_t  reference[$];
        string  wakes;

        foreach (observed[n]) begin
            wave = observed[n];
            waves_checked++;
            last_sample = wave.cycle - LATENCY;
            pulse = -1;
            foreach (pulse_wake[i]) begin
                if (pulse_wake[i] <= last_sample) pulse = i;
            end
            if (pulse < 0) begin
                fail($sformatf("cycle %0d: wave of no pulse, %s", wave.cycle - plan_base, describe_wave(wave)));
                continue;
            end
            if (!references.exists(pulse_key[pulse])) begin
                fail("testbench: no reference for a pulse");
                continue;
            end
            reference = references[pulse_key[pulse]];
            found = -1;
            wave.cycle -= pulse_wake[pulse];
            foreach (reference[e]) begin
                if (reference[e].cycle == wave.cycle) found = e;
            end
            if (found < 0) begin
                fail($sformatf("cycle %0d: unexpected wave, %s, %0d cycles after wake %0d", observed[n].cycle - plan_base,
                               describe_wave(wave), wave.cycle, pulse_wake[pulse] - plan_base));
            end else if (!same_wave(reference[found], wave)) begin
                fail($sformatf("cycle %0d: %s, reference %s, %0d cycles after wake %0d", observed[n].cycle - plan_base,
                               describe_wave(wave), describe_wave(reference[found]), reference[found].cycle,
                               pulse_wake[pulse] - plan_base));
            end else begin
                seen[pulse][found] = 1'b1;
            end
        end
        observed.delete();

        kept = 0;
        lost = 0;
        wakes = "";
        foreach (pulse_wake[i]) begin
            wakes = {wakes, $sformatf(" %0d", pulse_wake[i] - plan_base)};
            if (!references.exists(pulse_key[i])) continue;
            reference = references[pulse_key[i]];
            next_wake = i + 1 < pulse_wake.size() ? pulse_wake[i + 1] : -1;
            foreach (reference[e]) begin
                leaves = pulse_wake[i] + reference[e].cycle;
                if (seen.exists(i) && seen[i].exists(e)) begin
                    if (next_wake >= 0) begin
                        kept++;
                        if (leaves <= next_wake) kept_before_wake++;
                        else kept_after_wake++;
                    end
                end else if (next_wake < 0) begin
                    fail($sformatf("cycle %0d: missing wave, reference %s", leaves - plan_base,
                                   describe_wave(reference[e])));
                end else if (leaves - LATENCY < next_wake) begin
                    if (leaves <= next_wake) begin
                        fail($sformatf("cycle %0d: missing wave of a position that ended before the wake in %0d, reference %s",
                                       leaves - plan_base, next_wake - plan_base, describe_wave(reference[e])));
                    end else begin
                        lost++;
                        dropped++;
                    end
                end
            end
        end
        $display("RUN %s: wakes at%s, interrupted waves %0d left, %0d dropped", plan_name, wakes, kept, lost);
    endtask

    // REFERENCES
    // Each reference pulse runs twice from idle, first from a wake that loads
    // its settings and then from one that loads nothing.
    task automatic record_reference(int index, int gate_offset);
        timing_t     timing;
        wave_t       first[$];
        int          next;
        int          smallest;
        int          largest;
        wave_t       wave;

        timing = sets[index];
        for (int round = 0; round < 2; round++) begin
            plan_start($sformatf("reference %s gate +%0d, round %0d", set_name(index), gate_offset, round + 1));
            next = 4;
            if (round == 0) begin
                next = plan_stage(next, timing);
                plan_commit(next);
            end
            plan_wake_at(next + 4, gate_offset);
            for (int n = 0; n < 5; n++) begin
                plan_read(next + 5 + n, ADDR_ACTIVE + ADDR_RATE + 6'(n));
            end
            run_plan();

            if (pulse_wake.size() != 1 || pulse_key[0] != key_of(timing, gate_offset)) begin
                fail("testbench: the reference pulse runs with other settings");
            end
            if (observed.size() != int'(timing.positions) + 1) begin
                fail($sformatf("%0d waves, %0d positions", observed.size(), timing.positions + 1));
            end
            foreach (observed[n]) begin
                wave = observed[n];
                wave.cycle -= pulse_wake[0];
                if (wave.position != 9'(n) || wave.cycle != wave_offset(timing, gate_offset, n)) begin
                    fail($sformatf("wave %0d: position %0d %0d cycles after the wake, position %0d in %0d expected",
                                   n, wave.position, wave.cycle, n, wave_offset(timing, gate_offset, n)));
                end
                if (round == 0) begin
                    first.push_back(wave);
                end else if (n >= first.size() || !same_wave(first[n], wave)) begin
                    fail($sformatf("%0d cycles after the wake: %s, first round %s", wave.cycle, describe_wave(wave),
                                   n < first.size() ? describe_wave(first[n]) : "none"));
                end
            end
            observed.delete();
        end

        smallest = 0;
        largest = 0;
        foreach (first[n]) begin
            if (signed'(first[n].wave_i) < smallest) smallest = signed'(first[n].wave_i);
            if (signed'(first[n].wave_q) < smallest) smallest = signed'(first[n].wave_q);
            if (signed'(first[n].wave_i) > largest) largest = signed'(first[n].wave_i);
            if (signed'(first[n].wave_q) > largest) largest = signed'(first[n].wave_q);
        end
        $display("REFERENCE %s gate +%0d: %0d waves from %0d to %0d cycles, sums %0d to %0d", set_name(index),
                 gate_offset, first.size(), first.size() > 0 ? first[0].cycle : 0,
                 first.size() > 0 ? first[$].cycle : 0, smallest, largest);
        references[key_of(timing, gate_offset)] = first;
    endtask

    function automatic void expect_pulses(int indices[$]);
        string loaded;
        bit    differ;
        differ = pulse_wake.size() != indices.size();
        loaded = "";
        foreach (pulse_key[i]) begin
            loaded = {loaded, " ", describe(timing_t'(pulse_key[i][39:16]))};
            if (i < indices.size() && pulse_key[i][39:16] != sets[indices[i]]) differ = 1'b1;
        end
        if (differ) fail({"testbench: the wakes ran with", loaded});
    endfunction

    // A pulse from idle that loads the set, checked like any other plan.
    task automatic settle(int index);
        int next;
        plan_start($sformatf("pulse of %s from idle", set_name(index)));
        next = plan_stage(4, sets[index]);
        plan_commit(next);
        plan_wake_at(next + 4, 4 * rate_of(sets[index]));
        run_plan();
        expect_pulses('{index});
        check_plan();
    endtask

    // SEQUENCE
    initial begin
        int     next;
        int     last;
        int     distances[$];
        int     spacings[$];
        int     chain[$];
        int     from;
        int     to;

        // Reset, then every row of the delay line is written once. The wave
        // port holds random bits until the reset edge.
        step();
        rst_n = 1'b0;
        repeat (RESET_CYCLES) step();
        rst_n = 1'b1;
        observed.delete();
        repeat (2 * DELAY_DEPTH) step();

        // register map: reset values, every bit of the staging copy, then the bench's settings
        plan_start("register map");
        for (int n = 0; n < 64; n++) plan_read(n, 6'(n));
        next = 70;
        for (int n = 0; n < 8; n++) begin
            plan_write(next, ADDR_FREQ + 6'(n), 8'hF0 - 8'(n * 'h0F));
            next++;
        end
        for (int n = 0; n < 5; n++) begin
            plan_write(next, ADDR_RATE + 6'(n), 8'hFF - 8'(n));
            next++;
        end
        plan_write(next, ADDR_DELAY, 8'hFF);
        for (int n = 0; n < 64; n++) plan_read(100 + n, 6'(n));
        next = 170;
        for (int n = 0; n < 4; n++) begin
            plan_write(next, ADDR_FREQ + 6'(n), FREQUENCY[8 * n +: 8]);
            plan_write(next + 4, ADDR_OFFSET + 6'(n), OFFSET[8 * n +: 8]);
            next++;
        end
        plan_write(next + 4, ADDR_DELAY, 8'h00);
        void'(plan_stage(next + 5, sets[SET_A]));
        run_plan();
        check_plan();

        // references
        for (int index = 0; index < SETS; index++) begin
            $display("SET %s: %s", set_name(index), describe(sets[index]));
        end
        for (int index = 0; index < SETS; index++) begin
            record_reference(index, 0);
            record_reference(index, 1);
            record_reference(index, 2);
            record_reference(index, 4 * rate_of(sets[index]));
        end

        // The wake in 215 restarts a pulse whose position 4 leaves in 225
        // unless it is dropped, with SHIFT 6 loaded by then.
        plan_start("restart example");
        void'(plan_stage(130, sets[SET_A]));
        plan_commit(146);
        plan_wake_at(150, 1);
        void'(plan_stage(170, sets[SET_B]));
        plan_commit(181);
        plan_wake_at(215, 2);
        run_plan();
        expect_pulses('{SET_A, SET_B});
        check_plan();

        // loading wakes close together
        plan_start("loads 28 and 5 cycles apart");
        next = plan_stage(4, sets[SET_A]);
        plan_commit(next);
        plan_wake_at(20, 1);
        void'(plan_stage(21, sets[SET_C]));
        plan_commit(40);
        plan_wake_at(48, 2);
        next = plan_stage(49, sets[SET_G]);
        plan_commit(next);
        plan_wake_at(53, 4 * rate_of(sets[SET_G]));
        run_plan();
        expect_pulses('{SET_A, SET_C, SET_G});
        check_plan();

        plan_start("loads 5 and 28 cycles apart");
        next = plan_stage(4, sets[SET_A]);
        plan_commit(next);
        plan_wake_at(20, 16);
        void'(plan_stage(21, sets[SET_B]));
        plan_commit(22);
        plan_wake_at(25, 1);
        void'(plan_stage(26, sets[SET_H]));
        plan_commit(40);
        plan_wake_at(53, 4 * rate_of(sets[SET_H]));
        run_plan();
        expect_pulses('{SET_A, SET_B, SET_H});
        check_plan();

        plan_start("loads 4 and 3 cycles apart");
        next = plan_stage(4, sets[SET_A]);
        plan_commit(next);
        plan_wake_at(20, 16);
        void'(plan_stage(21, sets[SET_B]));
        plan_commit(22);
        plan_wake_at(24, 2);
        void'(plan_stage(25, sets[SET_A]));
        plan_commit(26);
        plan_wake_at(27, 16);
        run_plan();
        expect_pulses('{SET_A, SET_B, SET_A});
        check_plan();

        // wakes that load nothing
        plan_start("back-to-back wakes");
        next = plan_stage(4, sets[SET_D]);
        plan_commit(next);
        plan_wake_at(20, 4);
        plan_wake_at(21, 4);
        plan_wake_at(22, 1);
        run_plan();
        expect_pulses('{SET_D, SET_D, SET_D});
        check_plan();

        plan_start("restart of D without a load");
        plan_wake_at(10, 4);
        plan_wake_at(70, 4);
        run_plan();
        expect_pulses('{SET_D, SET_D});
        check_plan();

        plan_start("restart of A without a load");
        next = plan_stage(4, sets[SET_A]);
        plan_commit(next);
        plan_wake_at(20, 1);
        plan_wake_at(120, 16);
        run_plan();
        expect_pulses('{SET_A, SET_A});
        check_plan();

        // restarts around the last wave of A
        last = int'(references[key_of(sets[SET_A], 16)][$].cycle);
        distances = '{-8, -1, 0, 1, 2, 3, 36, 37};
        foreach (distances[d]) begin
            plan_start($sformatf("restart %0d cycles after the last wave", distances[d]));
            next = plan_stage(4, sets[SET_A]);
            plan_commit(next);
            plan_wake_at(20, 16);
            void'(plan_stage(21, sets[SET_C]));
            plan_commit(60);
            plan_wake_at(20 + last + distances[d], 4 * rate_of(sets[SET_C]));
            run_plan();
            expect_pulses('{SET_A, SET_C});
            check_plan();
        end

        // Spacing sweep along a chain of sets. The next set is staged before
        // the first wake, which loads nothing, so that it can load at any
        // spacing from 2 cycles on.
        spacings = '{2, 3, 4, 5, 7, 10, 16, 24, 33, 35, 36, 37, 40, 50, 64, 90, 130, 200};
        chain = '{SET_A, SET_B, SET_A, SET_H, SET_A, SET_I, SET_A, SET_J, SET_A, SET_C, SET_D, SET_E, SET_F,
                  SET_G, SET_C, SET_A};
        settle(SET_A);
        foreach (spacings[s]) begin
            for (int k = 0; k + 1 < chain.size(); k++) begin
                from = chain[k];
                to = chain[k + 1];
                plan_start($sformatf("spacing %0d, %s to %s", spacings[s], set_name(from), set_name(to)));
                void'(plan_stage(2, sets[to]));
                plan_wake_at(10, sweep_gate_offset(sets[from], k + s));
                plan_commit(11);
                plan_wake_at(10 + spacings[s], sweep_gate_offset(sets[to], s));
                run_plan();
                expect_pulses('{from, to});
                check_plan();
            end
        end

        finish_run();
    end
endmodule
