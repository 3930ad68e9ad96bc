// Lockstep of two builds of the receiver partition on one random stimulus, compared at every port on every cycle.
`timescale 1ns / 1ps

module rx_lockstep_tb #(
    parameter int DELAY_DEPTH = 32
);

    localparam int RESET_MIN = 16;      // the rst_n minimum in clk cycles
    localparam int RESET_MAX = 40;
    localparam logic [5:0] COMMIT = 6'h3F;

    // PORTS
    typedef struct packed {
        logic        wave_valid;
        logic [8:0]  wave_pos;
        logic [23:0] wave_i;
        logic [23:0] wave_q;
        logic [7:0]  cfg_rdata;
        logic [3:0]  scan_out;
    } ports_t;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [15:0] adc_data = '0;
    logic        rx_wake = 1'b0;
    logic        gate_start = 1'b0;
    logic        nco_reset = 1'b0;
    logic        cfg_we = 1'b0;
    logic [5:0]  cfg_addr = '0;
    logic [7:0]  cfg_wdata = '0;
    logic        test_mode = 1'b0;
    logic [3:0]  scan_in = '0;
    ports_t      reference_ports;
    ports_t      changed_ports;

    always #5 clk = ~clk;

    // PARTITIONS
    prx_rx_before #(
        .DELAY_DEPTH (DELAY_DEPTH)
    ) u_reference (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc_data   (adc_data),
        .rx_wake    (rx_wake),
        .gate_start (gate_start),
        .nco_reset  (nco_reset),
        .wave_valid (reference_ports.wave_valid),
        .wave_pos   (reference_ports.wave_pos),
        .wave_i     (reference_ports.wave_i),
        .wave_q     (reference_ports.wave_q),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (reference_ports.cfg_rdata),
        .scan_en    (1'b0),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (reference_ports.scan_out)
    );

    prx_rx #(
        .DELAY_DEPTH (DELAY_DEPTH)
    ) u_changed (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc_data   (adc_data),
        .rx_wake    (rx_wake),
        .gate_start (gate_start),
        .nco_reset  (nco_reset),
        .wave_valid (changed_ports.wave_valid),
        .wave_pos   (changed_ports.wave_pos),
        .wave_i     (changed_ports.wave_i),
        .wave_q     (changed_ports.wave_q),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (changed_ports.cfg_rdata),
        .scan_en    (1'b0),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (changed_ports.scan_out)
    );

    // SETTINGS
    // Gate lengths and position counts are mostly small, so that pulses end and
    // many of them fit in a run. The register ranges are drawn in full now and then.
    function automatic logic [5:0] setting_address();
        case ($urandom_range(15))
            0: return 6'($urandom());
            1, 2: return 6'h08;
            3: return 6'h10;
            4: return 6'h11;
            5: return 6'h12;
            6: return 6'h13;
            7: return 6'h14;
            default: return 6'($urandom_range(7));
        endcase
    endfunction

    function automatic logic [7:0] setting_data(logic [5:0] address);
        logic full;
        full = $urandom_range(15) == 0;
        case (address)
            6'h08: return full ? 8'($urandom()) : 8'($urandom_range(DELAY_DEPTH - 1));
            6'h11: return full ? 8'($urandom()) : 8'($urandom_range(3));
            6'h12: return full ? 8'($urandom()) : 8'($urandom_range(7));
            6'h13: return ($urandom_range(7) == 0) ? 8'($urandom()) : 8'($urandom_range(254) << 1);
            6'h14: return full ? 8'($urandom()) : 8'($urandom_range(16));
            default: return 8'($urandom());
        endcase
    endfunction

    function automatic logic [15:0] sample();
        case ($urandom_range(15))
            0: return 16'h7FFF;
            1: return 16'h8000;
            2: return 16'($urandom_range(63)) - 16'd32;
            default: return 16'($urandom());
        endcase
    endfunction

    // COVERAGE
    // Cases are counted in the reference partition, whose names stay fixed.
    longint cycle = 0;
    longint waves = 0;
    longint unsaturated_waves = 0;
    longint loads = 0;
    longint commits_at_wake = 0;
    longint commits_at_load = 0;
    longint commits_before_wake = 0;
    longint writes_at_load = 0;
    longint active_reads_at_load = 0;
    longint reads_at_write = 0;
    longint delay_changes = 0;
    longint back_to_back_wakes = 0;
    longint restarts = 0;
    longint early_gates = 0;
    longint ignored_gates = 0;
    longint long_stops = 0;
    longint resets_in_pulse = 0;
    longint first_cycle_accesses = 0;

    // STIMULUS AND COMPARE
    `define LOCKSTEP_COMPARE(field) \
        if (reference_ports.field !== changed_ports.field) begin \
            $display("LOCKSTEP MISMATCH cycle %0d %s before %h after %h", cycle, `"field`", reference_ports.field, changed_ports.field); \
        end

    // Ports are compared and inputs changed on the falling edge, half a cycle away from
    // every edge of clk and of the gated clocks. The power-up reset falls at the first of
    // them, because Verilator clears a flop with an asynchronous reset only on that edge or
    // on its own clock. With +level_reset it is low from time zero instead, as after a
    // random start of the top's reset synchronizer.
    initial begin
        longint limit;
        int     reset_left;
        int     style;
        int     style_left;
        int     wake_chance;
        int     gate_chance;
        int     write_chance;
        int     idle_left;
        int     gate_left;
        int     since_wake;
        int     stopped;
        int     rate;
        logic   waves_defined;
        logic   commit_before;
        logic   released;
        logic   missed;
        longint reset_cycle;
        ports_t reference_seen;
        ports_t changed_seen;

        if (!$test$plusargs("level_reset")) begin
            rst_n = 1'b1;
        end
        limit = 400000;
        void'($value$plusargs("cycles=%d", limit));
        reset_left = RESET_MIN;
        style = 0;
        style_left = 0;
        wake_chance = 0;
        gate_chance = 0;
        write_chance = 0;
        idle_left = 2 * DELAY_DEPTH;
        gate_left = 0;
        since_wake = 1000;
        stopped = 0;
        waves_defined = 1'b0;
        commit_before = 1'b0;
        released = 1'b0;
        reset_cycle = 0;

        while (cycle < limit) begin
            @(negedge clk);
            cycle++;

            // compare
            // The wave words have no reset and hold random bits from power-up
            // until the first wave, so they are compared from there on.
            if (reference_ports.wave_valid) begin
                waves_defined = 1'b1;
            end
            reference_seen = reference_ports;
            changed_seen = changed_ports;
            if (!waves_defined) begin
                reference_seen.wave_i = '0;
                reference_seen.wave_q = '0;
                changed_seen.wave_i = '0;
                changed_seen.wave_q = '0;
            end
            if (cycle > 2 && reference_seen !== changed_seen) begin
                `LOCKSTEP_COMPARE(wave_valid)
                `LOCKSTEP_COMPARE(wave_pos)
                `LOCKSTEP_COMPARE(wave_i)
                `LOCKSTEP_COMPARE(wave_q)
                `LOCKSTEP_COMPARE(cfg_rdata)
                `LOCKSTEP_COMPARE(scan_out)
                $display("LOCKSTEP FAIL at cycle %0d in style %0d, %0d cycles after the last reset, %0d after the last wake",
                         cycle, style, cycle - reset_cycle, since_wake);
                $fatal(1, "ports differ");
            end

            // observed state
            if (rst_n) begin
                if (reference_ports.wave_valid) begin
                    waves++;
                    if (reference_ports.wave_i[16:0] != '0 && reference_ports.wave_q[16:0] != '0) begin
                        unsaturated_waves++;
                    end
                end
                if (u_reference.u_config.load) begin
                    loads++;
                    if (u_reference.u_config.stage_delay != u_reference.u_config.active_delay) begin
                        delay_changes++;
                    end
                    if (u_reference.cfg_addr_in[5]) begin
                        active_reads_at_load++;
                    end
                end
                if (u_reference.cfg_we_in && u_reference.cfg_addr_in == COMMIT && u_reference.wake_in) begin
                    if (u_reference.u_config.armed) begin
                        commits_at_load++;
                    end else begin
                        commits_at_wake++;
                    end
                end
                if (u_reference.wake_in && commit_before) begin
                    commits_before_wake++;
                end
                commit_before = u_reference.cfg_we_in && u_reference.cfg_addr_in == COMMIT;
                if (u_reference.u_config.load && u_reference.cfg_we_in && u_reference.cfg_addr_in < 6'h15) begin
                    writes_at_load++;
                end
                if (u_reference.cfg_we_in && u_reference.cfg_addr_in < 6'h15) begin
                    reads_at_write++;
                end
                if (u_reference.wake_in && u_reference.wake_delayed) begin
                    back_to_back_wakes++;
                end
                if (u_reference.wake_in && u_reference.gate_busy) begin
                    restarts++;
                end
                if (u_reference.gate_in && !u_reference.gate_busy && u_reference.wake_hold == '0 && !u_reference.wake_in) begin
                    ignored_gates++;
                end
                if (u_reference.wake_in && stopped > 4 * DELAY_DEPTH) begin
                    long_stops++;
                end
                stopped = u_reference.root_enable ? 0 : stopped + 1;
            end

            // reset, in pulses more often than between them
            released = 1'b0;
            if (reset_left > 0) begin
                reset_left--;
                rst_n = (reset_left == 0);
                released = rst_n;
                reset_cycle = cycle;
            end else if ($urandom_range(u_reference.root_enable ? 4999 : 19999) == 0) begin
                rst_n = 1'b0;
                reset_left = $urandom_range(RESET_MAX, RESET_MIN);
                if (u_reference.gate_busy) begin
                    resets_in_pulse++;
                end
            end

            // style of the next stretch
            // 0: as the sequencer drives it, wakes after the branch has stopped, commits between pulses
            // 1: strobes and writes at random spacing, down to every cycle
            // 2: long stops with writes, commits and readback
            if (style_left == 0) begin
                style = $urandom_range(5) < 3 ? 0 : $urandom_range(2, 1);
                style_left = $urandom_range(20000, 500);
                case ($urandom_range(3))
                    0: wake_chance = 2;
                    1: wake_chance = 8;
                    2: wake_chance = 64;
                    default: wake_chance = 512;
                endcase
                gate_chance = 1 << $urandom_range(9, 1);
                write_chance = 1 << $urandom_range(6);
            end
            style_left--;

            // strobes
            rx_wake = 1'b0;
            gate_start = 1'b0;
            nco_reset = ($urandom_range(255) == 0);
            since_wake++;
            if (idle_left > 0) begin
                idle_left--;
            end
            if (gate_left > 0) begin
                gate_left--;
                gate_start = (gate_left == 0);
            end
            case (style)
                0: begin
                    if (idle_left == 0 && !u_reference.root_enable && rst_n) begin
                        rx_wake = 1'b1;
                    end
                end
                1: begin
                    rx_wake = ($urandom_range(wake_chance - 1) == 0);
                    gate_start |= ($urandom_range(gate_chance - 1) == 0);
                    nco_reset |= ($urandom_range(wake_chance - 1) == 0);
                end
                default: begin
                    rx_wake = idle_left == 0 && ($urandom_range(4095) == 0);
                end
            endcase

            // Settings drawn in full can keep the branch busy for half a million cycles,
            // so the sequencer's next wake comes after 20,000 cycles at the latest.
            if (style == 0 && u_reference.root_enable && since_wake > 20000) begin
                rx_wake = 1'b1;
            end

            // The first samples after power-up are undefined in the delay line, so the
            // first wake waits until every row has been written.
            if (cycle < RESET_MIN + 2 * DELAY_DEPTH) begin
                rx_wake = 1'b0;
            end
            if (rx_wake) begin
                rate = 1 + (u_reference.u_config.armed ? u_reference.u_config.stage_rate : u_reference.rate_minus_one);
                gate_left = ($urandom_range(7) == 0) ? $urandom_range(4 * rate) : $urandom_range(12, 4) * rate;
                if (gate_left == 0) begin
                    gate_start = 1'b1;
                end
                nco_reset |= $urandom_range(1);
                since_wake = 0;
                case ($urandom_range(3))
                    0: idle_left = $urandom_range(8);
                    1: idle_left = $urandom_range(100);
                    2: idle_left = $urandom_range(600);
                    default: idle_left = $urandom_range(5000);
                endcase
            end
            if (gate_start && since_wake < 4) begin
                early_gates++;
            end

            // configuration bus
            // Writes land anywhere, in the cycle of a wake and beside it as well.
            cfg_we = 1'b0;
            cfg_addr = 6'($urandom());
            cfg_wdata = 8'($urandom());
            case (style)
                0: begin
                    if (!u_reference.root_enable && !rx_wake && $urandom_range(write_chance) == 0) begin
                        cfg_we = 1'b1;
                        cfg_addr = ($urandom_range(9) == 0) ? COMMIT : setting_address();
                    end
                end
                default: begin
                    if ($urandom_range(write_chance) == 0) begin
                        cfg_we = 1'b1;
                        cfg_addr = ($urandom_range(4) == 0) ? COMMIT : setting_address();
                    end
                end
            endcase
            if (rx_wake && $urandom_range(3) == 0) begin
                cfg_we = 1'b1;
                cfg_addr = ($urandom_range(1) == 0) ? COMMIT : setting_address();
            end
            if (!rx_wake && idle_left == 1 && style == 0 && $urandom_range(3) == 0) begin
                cfg_we = 1'b1;
                cfg_addr = COMMIT;
            end
            if (cfg_we) begin
                cfg_wdata = setting_data(cfg_addr);
            end
            if (released && (cfg_we || rx_wake)) begin
                first_cycle_accesses++;
            end

            adc_data = sample();
            scan_in = 4'($urandom());
            test_mode = ($urandom_range(1023) == 0);
        end

        // SUMMARY
        $display("LOCKSTEP COVER waves %0d unsaturated %0d loads %0d delay_changes %0d writes_at_load %0d", waves,
                 unsaturated_waves, loads, delay_changes, writes_at_load);
        $display("LOCKSTEP COVER active_reads_at_load %0d reads_at_write %0d", active_reads_at_load, reads_at_write);
        $display("LOCKSTEP COVER commits_at_wake %0d commits_at_load %0d commits_before_wake %0d",
                 commits_at_wake, commits_at_load, commits_before_wake);
        $display("LOCKSTEP COVER back_to_back_wakes %0d restarts %0d early_gates %0d ignored_gates %0d long_stops %0d",
                 back_to_back_wakes, restarts, early_gates, ignored_gates, long_stops);
        $display("LOCKSTEP COVER resets_in_pulse %0d first_cycle_accesses %0d", resets_in_pulse, first_cycle_accesses);
        missed = waves == 0 || unsaturated_waves == 0 || loads == 0 || delay_changes == 0 || writes_at_load == 0 || active_reads_at_load == 0
            || reads_at_write == 0 || commits_at_wake == 0 || commits_at_load == 0 || commits_before_wake == 0
            || back_to_back_wakes == 0 || restarts == 0 || early_gates == 0 || ignored_gates == 0 || long_stops == 0
            || resets_in_pulse == 0 || first_cycle_accesses == 0;
        if (missed) begin
            $display("LOCKSTEP FAIL: the stimulus missed a case that it must cover");
            $fatal(1, "coverage");
        end
        $display("LOCKSTEP PASS %0d cycles, every port equal on every cycle", cycle);
        $finish;
    end

endmodule
