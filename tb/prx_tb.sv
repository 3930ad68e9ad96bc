// Self-checking top-level testbench of prx_top.
`timescale 1ns / 1ps

module prx_tb;

    // TIMING
    localparam real CLK_START_NS = 3.0;
    localparam real CLK_DRIVE_NS = 1.0;
    localparam real REG_PERIOD_NS = 40.0;
    localparam real REG_START_NS = 17.317;  // keeps reg_clk edges off the clk drive points
    localparam real REG_DRIVE_NS = 2.0;
    localparam int RST_MIN_CLK_CYCLES = 16;
    localparam int RST_MIN_REG_CYCLES = 3;
    localparam int REG_TIMEOUT = 400;       // reg_clk cycles
    localparam int ACK_RISE_CYCLES = 6;     // 7 where a synchronizer resolves late
    localparam int ACK_FALL_CYCLES = 3;     // 4 where a synchronizer resolves late

    // REGISTER MAP
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL = 16'h0001;
    localparam logic [15:0] ADDR_STATUS = 16'h0002;
    localparam logic [15:0] ADDR_AVG_COUNT = 16'h0003;
    localparam logic [15:0] ADDR_GATE_DELAY = 16'h0004;
    localparam logic [15:0] ADDR_REFUSED = 16'h0005;
    localparam logic [15:0] ADDR_PULSE_COUNT = 16'h0006;
    localparam logic [15:0] ADDR_TERM_COMMIT = 16'h0007;
    localparam logic [15:0] ADDR_RX_COMMIT = 16'h0008;
    localparam logic [15:0] ADDR_UPDATES = 16'h0009;
    localparam logic [15:0] ADDR_UPDATE_CYCLES = 16'h000A;
    localparam logic [15:0] ADDR_ENGINE_CYCLES = 16'h000B;
    localparam logic [15:0] ADDR_TERM = 16'h0020;
    localparam logic [15:0] ADDR_RX = 16'h0100;
    localparam logic [15:0] ADDR_BROADCAST = 16'h0200;
    localparam logic [15:0] ADDR_RAW = 16'h8000;

    localparam logic [31:0] ID_VALUE = 32'h5052_5801;

    localparam int CONTROL_ENABLE = 1;
    localparam int CONTROL_CORRECT = 2;
    localparam int CONTROL_CLEAR_POINT = 4;

    localparam int STATUS_PULSE_BUSY = 1 << 0;
    localparam int STATUS_ENGINE_BUSY = 1 << 1;
    localparam int STATUS_POINT_CLOSED = 1 << 2;
    localparam int STATUS_RX_COMMIT_PENDING = 1 << 3;
    localparam int STATUS_TERM_COMMIT_PENDING = 1 << 4;
    localparam int STATUS_REFUSED = 1 << 8;
    localparam int STATUS_READBACK_REFUSED = 1 << 9;
    localparam int STATUS_POINT_DONE = 1 << 10;

    localparam int RX_FREQ = 'h00;
    localparam int RX_OFFSET = 'h04;
    localparam int RX_DELAY = 'h08;
    localparam int RX_RATE = 'h10;
    localparam int RX_GATE_LEN = 'h11;
    localparam int RX_POSITIONS_LO = 'h12;
    localparam int RX_POSITIONS_HI = 'h13;
    localparam int RX_SHIFT = 'h14;
    localparam int RX_ACTIVE = 'h20;
    localparam int RX_COMMIT = 'h3F;

    localparam int OP_END = 0;
    localparam int OP_WRITE = 1;
    localparam int OP_READ = 2;

    localparam int TRANSFER_DONE = 0;
    localparam int TRANSFER_ABORTED = 1;
    localparam int TRANSFER_TIMEOUT = 2;

    // PINS
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b1;
    logic reg_rst_n = 1'b1;
    logic [15:0] adc_a1 = '0;
    logic [15:0] adc_b1 = '0;
    logic [15:0] adc_a2 = '0;
    logic [15:0] adc_b2 = '0;
    logic sync_pulse = 1'b0;
    logic sync_dir = 1'b0;
    logic sync_nco_reset = 1'b0;
    logic [47:0] res_data;
    logic res_valid;
    logic res_ready = 1'b0;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [23:0] scan_in = '0;
    logic [23:0] scan_out;

    prx_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .adc_a1         (adc_a1),
        .adc_b1         (adc_b1),
        .adc_a2         (adc_a2),
        .adc_b2         (adc_b2),
        .sync_pulse     (sync_pulse),
        .sync_dir       (sync_dir),
        .sync_nco_reset (sync_nco_reset),
        .res_data       (res_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // RUN STATE
    string test_name = "workload";
    string case_root = "tests/cases";
    real clk_period_ns = 8.7;
    int ready_random = 0;
    int errors = 0;
    int run_over = 0;
    longint clk_cycle = 0;
    longint cycle_limit = 4000000;
    int clk_reset_acted = 0;
    int reg_reset_acted = 0;

    // CASE FILES
    localparam int STIM_DEPTH = 1 << 21;
    localparam int LIST_DEPTH = 1 << 15;
    localparam int RESULT_DEPTH = 1 << 16;

    logic [67:0] stim_mem [STIM_DEPTH];
    logic [51:0] setup_mem [LIST_DEPTH];
    logic [51:0] check_mem [LIST_DEPTH];
    logic [79:0] mid_mem [LIST_DEPTH];
    logic [87:0] result_mem [RESULT_DEPTH];

    int stim_count = 0;
    int stim_armed = 0;
    int stim_index = 0;
    int stim_finished = 0;
    longint stim_first_cycle = 0;
    real stim_start_ns = 0.0;

    // RESULT STREAM STATE
    int expect_beats = 0;
    int beat_count = 0;
    int beat_in_point = 0;
    int last_point_beats = 0;
    real largest_error = 0.0;               // relative to the beat's limit
    logic held_valid = 1'b0;
    logic [47:0] held_data = '0;

    // REGISTER PORT STATE
    real ack_rise_ns = -1.0;
    int last_latency = 0;
    int reset_falls = 0;
    real reset_fall_ns = -1.0;
    real reset_assert_ns = -1.0;

    // REPORTING
    function automatic void finish_run();
        if (run_over) return;
        run_over = 1;
        $display("FIGURE cycles %0d", clk_cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    endfunction

    // $finish lets the current time step run on, so later errors are dropped
    // to keep the verdict on the last line
    function automatic void fail(string message);
        if (run_over) return;
        errors++;
        $display("ERROR at %0.1f ns (clk cycle %0d): %s", $realtime, clk_cycle, message);
        if (errors >= 30) finish_run();
    endfunction

    function automatic void note(string message);
        $display("NOTE at %0.1f ns: %s", $realtime, message);
    endfunction

    // CLOCKS AND CYCLE DRIVER
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.7;
        #(CLK_START_NS);
        forever begin
            clk_cycle++;
            clk = 1'b1;
            #(CLK_DRIVE_NS);
            drive_cycle();
            #(clk_period_ns / 2.0 - CLK_DRIVE_NS);
            sample_cycle();
            clk = 1'b0;
            #(clk_period_ns / 2.0);
        end
    end

    initial begin
        #(REG_START_NS);
        forever begin
            reg_clk = 1'b1;
            #(REG_PERIOD_NS / 2.0);
            reg_clk = 1'b0;
            #(REG_PERIOD_NS / 2.0);
        end
    end

    function automatic void drive_cycle();
        logic [67:0] line;
        if (clk_cycle > cycle_limit) begin
            fail($sformatf("watchdog: run exceeded %0d clk cycles", cycle_limit));
            finish_run();
        end
        if (!rst_n) clk_reset_acted = 1;
        if (ready_random != 0) res_ready = ($urandom_range(0, 2) != 0);

        if (stim_armed != 0 && stim_finished == 0) begin
            if (stim_index == 0) begin
                stim_first_cycle = clk_cycle;
                stim_start_ns = $realtime - CLK_DRIVE_NS;
            end
            if (stim_index < stim_count) begin
                line = stim_mem[stim_index + 1];
                sync_pulse = line[66];
                sync_dir = line[65];
                sync_nco_reset = line[64];
                adc_a1 = line[63:48];
                adc_b1 = line[47:32];
                adc_a2 = line[31:16];
                adc_b2 = line[15:0];
                stim_index++;
            end else begin
                sync_pulse = 1'b0;
                sync_dir = 1'b0;
                sync_nco_reset = 1'b0;
                adc_a1 = '0;
                adc_b1 = '0;
                adc_a2 = '0;
                adc_b2 = '0;
                stim_finished = 1;
            end
        end
    endfunction

    // Outputs are sampled half a cycle after the drive point, so a beat seen
    // here is the one taken at the next rising edge.
    function automatic void sample_cycle();
        if (clk_reset_acted == 0) return;

        if (!rst_n && res_valid) fail("res_valid high while rst_n is asserted");

        if (rst_n && held_valid) begin
            if (!res_valid) fail("res_valid fell before its beat was taken");
            else if (res_data != held_data) fail($sformatf("res_data changed from %h to %h before its beat was taken", held_data, res_data));
        end

        if (rst_n && res_valid && res_ready) take_beat(res_data);

        held_valid = rst_n && res_valid && !res_ready;
        held_data = res_data;
    endfunction

    // RESULT CHECK
    function automatic void take_beat(logic [47:0] beat);
        logic [1:0] param;
        logic last;
        logic signed [7:0] exponent;
        logic signed [17:0] mant_re;
        logic signed [17:0] mant_im;
        logic [87:0] entry;
        int exponent_value;
        real scale;
        real got_re;
        real got_im;
        real want_re;
        real want_im;
        real error_mag;
        real want_mag;
        real limit;

        param = beat[47:46];
        last = beat[45];
        exponent = beat[43:36];
        mant_re = beat[35:18];
        mant_im = beat[17:0];
        // an int exponent avoids an unsigned power of the 8-bit field
        exponent_value = int'(exponent) - 17;
        scale = $pow(2.0, $itor(exponent_value));
        got_re = $itor(mant_re) * scale;
        got_im = $itor(mant_im) * scale;

        if (beat[44]) fail($sformatf("beat %0d has bit 44 set", beat_count));
        if (beat_count >= expect_beats) begin
            fail($sformatf("unexpected result beat %0d: %h", beat_count, beat));
            beat_count++;
            return;
        end

        entry = result_mem[beat_count];
        if (param != entry[81:80] || param != beat_in_point[1:0])
            fail($sformatf("beat %0d: parameter %0d, expected %0d", beat_count, param, entry[81:80]));
        if (last != entry[82])
            fail($sformatf("beat %0d: last %0d, expected %0d", beat_count, last, entry[82]));
        if (entry[79:64] != 16'(beat_in_point / 4))
            fail($sformatf("beat %0d: expected file gives position %0d where the count is %0d", beat_count, entry[79:64], beat_in_point / 4));

        want_re = $itor($signed(entry[63:32])) / 16777216.0;
        want_im = $itor($signed(entry[31:0])) / 16777216.0;
        error_mag = $sqrt((got_re - want_re) ** 2 + (got_im - want_im) ** 2);
        want_mag = $sqrt(want_re ** 2 + want_im ** 2);
        limit = (want_mag > 1.0 ? want_mag : 1.0) / 1024.0;
        if (error_mag / limit > largest_error) largest_error = error_mag / limit;
        if (error_mag > limit)
            fail($sformatf("beat %0d (position %0d, parameter %0d): got (%0.6f, %0.6f), expected (%0.6f, %0.6f)",
                           beat_count, beat_in_point / 4, param, got_re, got_im, want_re, want_im));

        beat_count++;
        beat_in_point++;
        if (last) begin
            last_point_beats = beat_in_point;
            beat_in_point = 0;
        end
    endfunction

    function automatic void clear_results();
        for (int i = 0; i < RESULT_DEPTH; i++) result_mem[i] = '1;
        expect_beats = 0;
        beat_count = 0;
        beat_in_point = 0;
    endfunction

    // REGISTER PORT MONITOR
    // A reset that falls at the reg_clk edge at which reg_ack rises may be
    // taken after that edge, so only a rise after the fall is an error.
    always @(posedge reg_ack) begin
        ack_rise_ns = $realtime;
        if (clk_reset_acted != 0 && reg_reset_acted != 0) begin
            if ((!rst_n || !reg_rst_n) && reset_fall_ns != $realtime) fail("reg_ack rose while a reset is asserted");
            if (!reg_req) fail("reg_ack rose without a request");
        end
    end

    initial begin
        forever begin
            @(posedge reg_clk);
            if (!reg_rst_n) reg_reset_acted = 1;
        end
    end

    always @(negedge rst_n or negedge reg_rst_n) begin
        reset_falls++;
        reset_fall_ns = $realtime;
    end

    // REGISTER MASTER
    task automatic reg_cycle();
        @(posedge reg_clk);
        #(REG_DRIVE_NS);
    endtask

    task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output int status);
        int waited;
        int falls_at_request;
        logic out_of_reset;
        read_data = '0;
        reg_cycle();
        if (!reg_rst_n) begin
            status = TRANSFER_ABORTED;
            return;
        end
        reg_we = write;
        reg_addr = address;
        reg_wdata = write ? data : $urandom();
        ack_rise_ns = -1.0;
        falls_at_request = reset_falls;
        out_of_reset = rst_n;
        reg_req = 1'b1;

        waited = 0;
        forever begin
            reg_cycle();
            waited++;
            if (!reg_rst_n) begin
                reg_req = 1'b0;
                status = TRANSFER_ABORTED;
                return;
            end
            if (reg_ack) break;
            if (waited > REG_TIMEOUT) begin
                fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
                reg_req = 1'b0;
                status = TRANSFER_TIMEOUT;
                return;
            end
        end
        last_latency = waited;
        read_data = reg_rdata;
        reg_req = 1'b0;

        waited = 0;
        forever begin
            reg_cycle();
            waited++;
            if (!reg_rst_n || !reg_ack) break;
            if (waited > REG_TIMEOUT) begin
                fail($sformatf("reg_ack stuck high after access to %h", address));
                break;
            end
        end
        status = TRANSFER_DONE;

        // handshake times
        if (out_of_reset && reset_falls == falls_at_request) begin
            if (last_latency > ACK_RISE_CYCLES)
                fail($sformatf("reg_ack rose %0d reg_clk cycles after reg_req (access to %h, limit %0d)",
                               last_latency, address, ACK_RISE_CYCLES));
            if (waited > ACK_FALL_CYCLES)
                fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req (access to %h, limit %0d)",
                               waited, address, ACK_FALL_CYCLES));
        end
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        int status;
        reg_transfer(1'b1, address, data, unused, status);
        if (status == TRANSFER_ABORTED) fail($sformatf("write of %h aborted", address));
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        int status;
        reg_transfer(1'b0, address, '0, data, status);
        if (status == TRANSFER_ABORTED) fail($sformatf("read of %h aborted", address));
    endtask

    task automatic expect_reg(input logic [15:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== value) fail($sformatf("%s: read %h gave %h, expected %h", what, address, data, value));
    endtask

    task automatic expect_bits(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== value) fail($sformatf("%s: read %h gave %h, expected %h under mask %h", what, address, data, value, mask));
    endtask

    // CLOCK DOMAIN HELPERS
    task automatic clk_wait(input int cycles);
        repeat (cycles) @(posedge clk);
        #(CLK_DRIVE_NS);
    endtask

    task automatic clk_wait_until(input longint cycle);
        while (clk_cycle < cycle) @(posedge clk);
        #(CLK_DRIVE_NS);
    endtask

    task automatic wait_status_clear(input int mask, input int limit_cycles, input string what);
        logic [31:0] status;
        longint give_up;
        give_up = clk_cycle + limit_cycles;
        forever begin
            reg_read(ADDR_STATUS, status);
            if ((status & mask) == 0) break;
            if (clk_cycle > give_up) begin
                fail($sformatf("%s: STATUS still %h", what, status));
                break;
            end
        end
    endtask

    // RESETS
    task automatic power_up();
        #0.5;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        fork
            #(RST_MIN_REG_CYCLES * REG_PERIOD_NS) reg_rst_n = 1'b1;
            #(reset_length_ns()) rst_n = 1'b1;
        join
        clk_wait(1);
    endtask

    function automatic real reset_length_ns();
        real by_clk;
        by_clk = RST_MIN_CLK_CYCLES * clk_period_ns;
        return by_clk > RST_MIN_REG_CYCLES * REG_PERIOD_NS ? by_clk : RST_MIN_REG_CYCLES * REG_PERIOD_NS;
    endfunction

    // which: 1 = rst_n, 2 = reg_rst_n, 3 = both, each held for its minimum
    task automatic pulse_reset(input int which);
        reset_assert_ns = $realtime;
        if (which & 1) rst_n = 1'b0;
        if (which & 2) reg_rst_n = 1'b0;
        fork
            if (which & 2) #(RST_MIN_REG_CYCLES * REG_PERIOD_NS) reg_rst_n = 1'b1;
            if (which & 1) #(reset_length_ns()) rst_n = 1'b1;
        join
    endtask

    // REFERENCE ARITHMETIC
    typedef struct {
        real re;
        real im;
    } complex_t;

    function automatic complex_t cx(real re, real im);
        complex_t value;
        value.re = re;
        value.im = im;
        return value;
    endfunction

    function automatic complex_t cx_add(complex_t a, complex_t b);
        return cx(a.re + b.re, a.im + b.im);
    endfunction

    function automatic complex_t cx_sub(complex_t a, complex_t b);
        return cx(a.re - b.re, a.im - b.im);
    endfunction

    function automatic complex_t cx_mul(complex_t a, complex_t b);
        return cx(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
    endfunction

    function automatic complex_t cx_div(complex_t a, complex_t b);
        real norm;
        norm = b.re * b.re + b.im * b.im;
        return cx((a.re * b.re + a.im * b.im) / norm, (a.im * b.re - a.re * b.im) / norm);
    endfunction

    // SINCOS as the specification defines it, for a constant phase.
    function automatic void sincos(input int angle, output int cosine, output int sine);
        int quadrant;
        int x;
        int y;
        int z;
        int step;
        int x_shift;
        int y_shift;
        int c0;
        int s0;
        quadrant = (angle >> 16) & 3;
        x = 79590;
        y = 0;
        z = (angle & 'hFFFF) << 2;
        for (int i = 0; i < 16; i++) begin
            step = $rtoi($atan($pow(2.0, -$itor(i))) / (2.0 * 3.14159265358979323846) * 1048576.0 + 0.5);
            x_shift = x >>> i;
            y_shift = y >>> i;
            if (z >= 0) begin
                x = x - y_shift;
                y = y + x_shift;
                z = z - step;
            end else begin
                x = x + y_shift;
                y = y - x_shift;
                z = z + step;
            end
        end
        c0 = (x + 2) >>> 2;
        s0 = (y + 2) >>> 2;
        c0 = c0 > 32767 ? 32767 : (c0 < -32767 ? -32767 : c0);
        s0 = s0 > 32767 ? 32767 : (s0 < -32767 ? -32767 : s0);
        case (quadrant)
            0: begin cosine = c0; sine = s0; end
            1: begin cosine = -s0; sine = c0; end
            2: begin cosine = -c0; sine = -s0; end
            default: begin cosine = s0; sine = -c0; end
        endcase
    endfunction

    function automatic longint sat18(longint value);
        if (value > 131071) return 131071;
        if (value < -131072) return -131072;
        return value;
    endfunction

    // Wave of one position for a constant lane value at phase 0. Every
    // summed decimated sample then sees a full CIC history, so y = R^4 m.
    function automatic void dc_wave(input int sample, input int rate, input int gate_len, input int shift,
                                    output longint wave_i, output longint wave_q);
        int cosine;
        int sine;
        longint mixed_i;
        longint mixed_q;
        longint gain;
        longint cic_i;
        longint cic_q;
        sincos(0, cosine, sine);
        mixed_i = (longint'(sample) * cosine) >>> 15;
        mixed_q = (longint'(sample) * -sine) >>> 15;
        gain = longint'(rate) * rate * rate * rate;
        cic_i = ((gain * mixed_i) <<< 31) >>> 31;
        cic_q = ((gain * mixed_q) <<< 31) >>> 31;
        wave_i = gate_len * sat18(cic_i >>> shift);
        wave_q = gate_len * sat18(cic_q >>> shift);
    endfunction

    // CASE REPLAY
    int setup_shadow_valid = 0;
    int shadow_enable = 0;
    int shadow_rate = 1;
    int shadow_gate_len = 1;
    int shadow_positions = 1;
    int shadow_gate_delay = 4;
    int shadow_avg = 1;
    int staged_rate = 1;
    int staged_gate_len = 1;
    int staged_positions_lo = 0;
    int staged_positions_hi = 0;
    int staged_gate_delay = 4;
    int staged_avg = 1;

    function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
        case (address)
            ADDR_CONTROL: shadow_enable = data[0];
            ADDR_AVG_COUNT: staged_avg = data[7:0] + 1;
            ADDR_GATE_DELAY: staged_gate_delay = data[9:0] < 4 ? 4 : data[9:0];
            ADDR_BROADCAST + RX_RATE: staged_rate = data[3:0] + 1;
            ADDR_BROADCAST + RX_GATE_LEN: staged_gate_len = data[5:0] + 1;
            ADDR_BROADCAST + RX_POSITIONS_LO: staged_positions_lo = data[7:0];
            ADDR_BROADCAST + RX_POSITIONS_HI: staged_positions_hi = data[0];
            ADDR_RX_COMMIT: begin
                shadow_rate = staged_rate;
                shadow_gate_len = staged_gate_len;
                shadow_positions = staged_positions_hi * 256 + staged_positions_lo + 1;
                shadow_gate_delay = staged_gate_delay;
                shadow_avg = staged_avg;
                setup_shadow_valid = 1;
            end
            default: ;
        endcase
    endfunction

    task automatic run_list(input int from_setup);
        logic [51:0] entry;
        logic [31:0] data;
        int op;
        for (int i = 0; i < LIST_DEPTH; i++) begin
            entry = from_setup != 0 ? setup_mem[i] : check_mem[i];
            op = entry[51:48];
            if (op == OP_END) break;
            if (op == OP_WRITE) begin
                reg_write(entry[47:32], entry[31:0]);
                if (from_setup != 0) shadow_write(entry[47:32], entry[31:0]);
            end else if (op == OP_READ) begin
                reg_read(entry[47:32], data);
                if (data !== entry[31:0])
                    fail($sformatf("%s line %0d: read %h gave %h, expected %h",
                                   from_setup != 0 ? "setup" : "check", i + 1, entry[47:32], data, entry[31:0]));
            end else begin
                fail($sformatf("%s line %0d: unknown operation %0d", from_setup != 0 ? "setup" : "check", i + 1, op));
                break;
            end
        end
    endtask

    task automatic run_mid_writes();
        logic [79:0] entry;
        for (int i = 0; i < LIST_DEPTH; i++) begin
            entry = mid_mem[i];
            if (entry[79:48] == 32'hFFFF_FFFF) break;
            while (stim_index == 0 || clk_cycle - stim_first_cycle < longint'(entry[79:48])) @(posedge clk);
            reg_write(entry[47:32], entry[31:0]);
        end
    endtask

    function automatic int file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) return 0;
        $fclose(handle);
        return 1;
    endfunction

    function automatic void load_case(string folder);
        for (int i = 0; i < LIST_DEPTH; i++) begin
            setup_mem[i] = '0;
            check_mem[i] = '0;
            mid_mem[i] = '1;
        end
        clear_results();
        stim_mem[0] = '0;

        if (file_exists({folder, "/setup.hex"}) == 0 || file_exists({folder, "/stim.hex"}) == 0
            || file_exists({folder, "/check.hex"}) == 0 || file_exists({folder, "/results.hex"}) == 0) begin
            fail($sformatf("case %s is incomplete or missing", folder));
            finish_run();
        end
        $readmemh({folder, "/setup.hex"}, setup_mem);
        $readmemh({folder, "/stim.hex"}, stim_mem);
        $readmemh({folder, "/check.hex"}, check_mem);
        $readmemh({folder, "/results.hex"}, result_mem);
        if (file_exists({folder, "/mid.hex"}) != 0) $readmemh({folder, "/mid.hex"}, mid_mem);

        stim_count = int'(stim_mem[0][31:0]);
        if (stim_count <= 0 || stim_count >= STIM_DEPTH) begin
            fail($sformatf("stim.hex gives %0d cycles", stim_count));
            finish_run();
        end
        while (expect_beats < RESULT_DEPTH && result_mem[expect_beats] != '1) expect_beats++;
    endfunction

    // Pulse acceptance from the setup writes alone. Only the pulses of the
    // first point are predicted, because the engine's start time decides
    // when the next point opens.
    int predicted_accepted = 0;
    int predicted_refused = 0;
    int pulses_after_point = 0;
    longint first_update_cycle = -1;
    longint last_update_cycle = -1;
    longint idle_first_cycle = -1;
    longint idle_last_cycle = -1;

    function automatic void predict_pulses();
        int count [2];
        longint previous;
        longint spacing;
        longint wake;
        longint last_wave;
        longint previous_end;
        longint gap_start;
        int point_full;
        logic [67:0] line;

        count[0] = 0;
        count[1] = 0;
        previous = -1;
        previous_end = -1;
        point_full = 0;
        spacing = longint'(shadow_gate_delay + shadow_positions * shadow_gate_len) * shadow_rate + 44;
        for (int c = 0; c < stim_count; c++) begin
            line = stim_mem[c + 1];
            if (!line[66]) continue;
            if (point_full != 0) begin
                pulses_after_point++;
                continue;
            end
            if (shadow_enable == 0 || (previous >= 0 && c < previous + spacing) || count[line[65]] >= shadow_avg) begin
                predicted_refused++;
                continue;
            end
            predicted_accepted++;
            count[line[65]]++;
            wake = c + 4;
            last_wave = wake + longint'(shadow_gate_delay + shadow_positions * shadow_gate_len) * shadow_rate - 1 + 36;
            if (first_update_cycle < 0)
                first_update_cycle = wake + longint'(shadow_gate_delay + shadow_gate_len) * shadow_rate - 1 + 36;
            // the full-load window is the first pulse's run of updates alone
            if (predicted_accepted == 1) last_update_cycle = last_wave + 4;

            // an idle stretch ends at the next pulse pin, and starts once the
            // last update is written and the gates have had time to close
            if (previous_end >= 0) begin
                gap_start = previous_end + 16;
                if (c - gap_start > idle_last_cycle - idle_first_cycle) begin
                    idle_first_cycle = gap_start;
                    idle_last_cycle = c;
                end
            end
            previous = c;
            previous_end = last_wave + 4;
            if (count[0] >= shadow_avg && count[1] >= shadow_avg) point_full = 1;
        end
    endfunction

    function automatic real cycle_ns(longint cycle);
        return stim_start_ns + cycle * clk_period_ns;
    endfunction

    task automatic run_case(string name);
        string folder;
        logic [31:0] status;
        logic [31:0] updates;
        logic [31:0] update_cycles;
        logic [31:0] engine_cycles;
        logic [31:0] refused;
        longint give_up;
        longint min_start;
        longint drain_limit;

        folder = {case_root, "/", name};
        load_case(folder);
        drain_limit = 4000 + longint'(expect_beats) * 96;
        cycle_limit = 40000 + longint'(stim_count) + 2 * drain_limit;
        note($sformatf("case %s: %0d stimulus cycles, %0d result beats", name, stim_count, expect_beats));

        power_up();
        min_start = clk_cycle + 300;
        run_list(1);
        clk_wait_until(min_start);

        @(posedge clk);
        stim_armed = 1;
        run_mid_writes();
        while (stim_finished == 0) @(posedge clk);

        // drain
        give_up = clk_cycle + drain_limit;
        while (beat_count < expect_beats && clk_cycle < give_up) @(posedge clk);
        if (beat_count < expect_beats) fail($sformatf("only %0d of %0d result beats arrived", beat_count, expect_beats));
        wait_status_clear(STATUS_PULSE_BUSY | STATUS_ENGINE_BUSY, 4000, "core not idle after the stimulus");

        if (name == "workload") hold_idle_fallback();

        run_list(0);
        clk_wait(200);
        if (beat_count != expect_beats) fail($sformatf("%0d result beats in total, expected %0d", beat_count, expect_beats));
        if (expect_beats > 0) note($sformatf("largest result error %0.3f of its limit", largest_error));

        if (name == "workload") begin
            reg_read(ADDR_UPDATES, updates);
            reg_read(ADDR_UPDATE_CYCLES, update_cycles);
            reg_read(ADDR_ENGINE_CYCLES, engine_cycles);
            reg_read(ADDR_REFUSED, refused);
            if (update_cycles == 0) fail("UPDATE_CYCLES is 0");
            else $display("FIGURE updates_per_cycle %0.4f", $itor(updates) / $itor(update_cycles));
            if (last_point_beats < 4) fail("no complete point was corrected");
            else $display("FIGURE correction_cycles_per_position %0.2f", $itor(engine_cycles) / (last_point_beats / 4));
            report_windows(refused);
        end
    endtask

    // The idle window falls back to a quiet stretch after the engine has
    // finished when the stimulus has no long gap between pulses.
    real quiet_start_ns = -1.0;
    real quiet_end_ns = -1.0;

    task automatic hold_idle_fallback();
        predict_pulses();
        if (idle_last_cycle - idle_first_cycle >= 64) return;
        clk_wait(16);
        quiet_start_ns = $realtime;
        clk_wait(2000);
        quiet_end_ns = $realtime;
    endtask

    task automatic report_windows(input logic [31:0] refused);
        if (setup_shadow_valid == 0) begin
            fail("setup.hex has no RX_COMMIT, so the pulse windows are unknown");
            return;
        end
        if (first_update_cycle < 0) begin
            fail("no accepted pulse in the stimulus");
            return;
        end
        if (pulses_after_point == 0 && refused != predicted_refused)
            fail($sformatf("REFUSED is %0d where the pulse windows assume %0d", refused, predicted_refused));
        $display("FIGURE full_start_ns %0.1f", cycle_ns(first_update_cycle));
        $display("FIGURE full_end_ns %0.1f", cycle_ns(last_update_cycle + 1));
        if (quiet_start_ns < 0.0) begin
            $display("FIGURE idle_start_ns %0.1f", cycle_ns(idle_first_cycle));
            $display("FIGURE idle_end_ns %0.1f", cycle_ns(idle_last_cycle));
        end else begin
            note("no gap between pulses; the idle window follows the correction");
            $display("FIGURE idle_start_ns %0.1f", quiet_start_ns);
            $display("FIGURE idle_end_ns %0.1f", quiet_end_ns);
        end
    endtask

    // DIRECTED STIMULUS
    int lane_value [4] = '{3000, 1500, -2400, 1200};
    int cfg_rate = 1;
    int cfg_gate_len = 1;
    int cfg_positions = 1;
    int cfg_shift = 0;
    int cfg_gate_delay = 4;
    int cfg_avg = 1;
    longint wave_i [4];
    longint wave_q [4];

    task automatic drive_lanes();
        adc_a1 = 16'(lane_value[0]);
        adc_b1 = 16'(lane_value[1]);
        adc_a2 = 16'(lane_value[2]);
        adc_b2 = 16'(lane_value[3]);
    endtask

    // Timing settings by broadcast, then RX_COMMIT. FREQ and OFFSET are set to
    // cancel, so the phase stays at 0 and the constant lanes give DC waves.
    task automatic configure(input int rate, input int gate_len, input int positions, input int shift,
                             input int gate_delay, input int avg);
        logic [31:0] freq;
        cfg_rate = rate;
        cfg_gate_len = gate_len;
        cfg_positions = positions;
        cfg_shift = shift;
        cfg_gate_delay = gate_delay;
        cfg_avg = avg;
        for (int r = 0; r < 4; r++) begin
            freq = 32'h1234_5678 + 32'h0101_0101 * r;
            for (int b = 0; b < 4; b++) begin
                reg_write(ADDR_RX + 16'h40 * r + RX_FREQ + b, 32'(freq[8*b +: 8]));
                reg_write(ADDR_RX + 16'h40 * r + RX_OFFSET + b, 32'((-freq) >> (8 * b) & 32'hFF));
            end
            reg_write(ADDR_RX + 16'h40 * r + RX_DELAY, 32'(5 + 7 * r));
            dc_wave(lane_value[r], rate, gate_len, shift, wave_i[r], wave_q[r]);
        end
        reg_write(ADDR_BROADCAST + RX_RATE, 32'(rate - 1));
        reg_write(ADDR_BROADCAST + RX_GATE_LEN, 32'(gate_len - 1));
        reg_write(ADDR_BROADCAST + RX_POSITIONS_LO, 32'((positions - 1) & 'hFF));
        reg_write(ADDR_BROADCAST + RX_POSITIONS_HI, 32'((positions - 1) >> 8));
        reg_write(ADDR_BROADCAST + RX_SHIFT, 32'(shift));

        // The top keeps its own copy of the timing settings. Writes to them
        // through a receiver window, or to the same offset in the local
        // window, must reach neither that copy nor the partitions.
        for (int a = RX_RATE; a <= RX_SHIFT; a++) reg_write(ADDR_RX + 16'h40 * 16'(a & 3) + 16'(a), 32'hFF);
        reg_write(16'(RX_GATE_LEN), 32'hFF);

        reg_write(ADDR_GATE_DELAY, 32'(gate_delay));
        reg_write(ADDR_AVG_COUNT, 32'(avg - 1));
        reg_write(ADDR_RX_COMMIT, 32'h1);
    endtask

    function automatic longint pulse_cycles();
        return longint'(cfg_gate_delay + cfg_positions * cfg_gate_len) * cfg_rate + 44;
    endfunction

    function automatic longint wave_cycle(longint pulse_cycle, int position);
        return pulse_cycle + 4 + longint'(cfg_gate_delay + (position + 1) * cfg_gate_len) * cfg_rate - 1 + 36;
    endfunction

    // res_ready changes only at a drive point, so the beat monitor sees it settled
    task automatic set_ready(input logic ready);
        @(posedge clk);
        #(CLK_DRIVE_NS);
        res_ready = ready;
    endtask

    // one-cycle sync_pulse at the next drive point; returns its cycle
    task automatic send_pulse(input logic direction, output longint pulse_cycle);
        @(posedge clk);
        #(CLK_DRIVE_NS);
        sync_pulse = 1'b1;
        sync_dir = direction;
        pulse_cycle = clk_cycle;
        @(posedge clk);
        #(CLK_DRIVE_NS);
        sync_pulse = 1'b0;
        sync_dir = 1'b0;
    endtask

    function automatic logic [15:0] raw_address(int direction, int receiver, int component, int position);
        return ADDR_RAW + 16'(direction * 'h1000 + receiver * 'h400 + component * 'h200 + position);
    endfunction

    task automatic expect_raw(input int direction, input int pulses, input int position, input string what);
        for (int r = 0; r < 4; r++) begin
            expect_reg(raw_address(direction, r, 0, position), 32'(wave_i[r] * pulses), $sformatf("%s, receiver %0d I", what, r));
            expect_reg(raw_address(direction, r, 1, position), 32'(wave_q[r] * pulses), $sformatf("%s, receiver %0d Q", what, r));
        end
    endtask

    // TERMS
    real term_re [12];
    real term_im [12];

    // Terms near 1 take exponent 1 and the others 0. The expected results
    // use the rounded mantissas.
    task automatic load_terms();
        real wanted_re [12] = '{0.05, 0.10, 1.20, 0.001, 0.08, 0.90, 0.04, -0.07, 1.10, 0.0, 0.06, 0.95};
        real wanted_im [12] = '{0.02, -0.05, 0.10, 0.0, 0.01, -0.20, -0.03, 0.02, 0.0, 0.002, 0.0, 0.05};
        int exponent;
        int mant_re;
        int mant_im;
        real scale;
        for (int k = 0; k < 12; k++) begin
            exponent = (wanted_re[k] > 0.99 || wanted_re[k] < -0.99) ? 1 : 0;
            scale = $pow(2.0, $itor(17 - exponent));
            mant_re = $rtoi(wanted_re[k] * scale + (wanted_re[k] >= 0.0 ? 0.5 : -0.5));
            mant_im = $rtoi(wanted_im[k] * scale + (wanted_im[k] >= 0.0 ? 0.5 : -0.5));
            term_re[k] = mant_re / scale;
            term_im[k] = mant_im / scale;
            reg_write(ADDR_TERM + 16'(2 * k), {8'(exponent), 6'b0, 18'(mant_re)});
            reg_write(ADDR_TERM + 16'(2 * k + 1), {14'b0, 18'(mant_im)});
        end
    endtask

    function automatic complex_t term(int k);
        return cx(term_re[k], term_im[k]);
    endfunction

    // Expected beats of a DC point: every position is the same.
    function automatic void expect_dc_point(int forward_pulses, int reverse_pulses);
        complex_t a1f;
        complex_t b1f;
        complex_t b2f;
        complex_t a2r;
        complex_t b1r;
        complex_t b2r;
        complex_t n11;
        complex_t n21;
        complex_t n22;
        complex_t n12;
        complex_t u1;
        complex_t u2;
        complex_t x;
        complex_t da;
        complex_t s [4];
        logic [31:0] fixed_re;
        logic [31:0] fixed_im;

        a1f = cx(wave_i[0] * forward_pulses, wave_q[0] * forward_pulses);
        b1f = cx(wave_i[1] * forward_pulses, wave_q[1] * forward_pulses);
        b2f = cx(wave_i[3] * forward_pulses, wave_q[3] * forward_pulses);
        a2r = cx(wave_i[2] * reverse_pulses, wave_q[2] * reverse_pulses);
        b1r = cx(wave_i[1] * reverse_pulses, wave_q[1] * reverse_pulses);
        b2r = cx(wave_i[3] * reverse_pulses, wave_q[3] * reverse_pulses);

        n11 = cx_mul(cx_sub(b1f, cx_mul(term(0), a1f)), term(2));
        n21 = cx_mul(cx_sub(b2f, cx_mul(term(3), a1f)), term(5));
        n22 = cx_mul(cx_sub(b2r, cx_mul(term(6), a2r)), term(8));
        n12 = cx_mul(cx_sub(b1r, cx_mul(term(9), a2r)), term(11));
        u1 = cx_add(a1f, cx_mul(term(1), n11));
        u2 = cx_add(a2r, cx_mul(term(7), n22));
        x = cx_mul(n21, n12);
        da = cx_sub(cx_mul(u1, u2), cx_mul(cx_mul(term(4), term(10)), x));
        s[0] = cx_div(cx_sub(cx_mul(n11, u2), cx_mul(term(4), x)), da);
        s[1] = cx_div(cx_mul(n21, cx_add(a2r, cx_mul(cx_sub(term(7), term(4)), n22))), da);
        s[2] = cx_div(cx_mul(n12, cx_add(a1f, cx_mul(cx_sub(term(1), term(10)), n11))), da);
        s[3] = cx_div(cx_sub(cx_mul(n22, u1), cx_mul(term(10), x)), da);

        for (int p = 0; p < cfg_positions; p++) begin
            for (int k = 0; k < 4; k++) begin
                fixed_re = 32'($rtoi(s[k].re * 16777216.0));
                fixed_im = 32'($rtoi(s[k].im * 16777216.0));
                result_mem[expect_beats] = {5'b0, 1'(p == cfg_positions - 1 && k == 3), 2'(k), 16'(p), fixed_re, fixed_im};
                expect_beats++;
            end
        end
    endfunction

    // REGS RUN
    task automatic check_reset_values(input string what);
        expect_reg(ADDR_ID, ID_VALUE, what);
        expect_reg(ADDR_CONTROL, 32'h0, what);
        expect_reg(ADDR_STATUS, 32'h0, what);
        expect_reg(ADDR_AVG_COUNT, 32'h0, what);
        expect_reg(ADDR_GATE_DELAY, 32'h4, what);
        expect_reg(ADDR_REFUSED, 32'h0, what);
        expect_reg(ADDR_PULSE_COUNT, 32'h0, what);
        expect_reg(ADDR_UPDATES, 32'h0, what);
        expect_reg(ADDR_UPDATE_CYCLES, 32'h0, what);
        expect_reg(ADDR_ENGINE_CYCLES, 32'h0, what);
        expect_reg(ADDR_TERM, 32'h0, what);
        expect_reg(ADDR_TERM + 16'd23, 32'h0, what);
        for (int r = 0; r < 4; r++) begin
            expect_reg(ADDR_RX + 16'h40 * r + RX_FREQ + 16'(r), 32'h0, what);
            expect_reg(ADDR_RX + 16'h40 * r + RX_DELAY, 32'h0, what);
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_OFFSET + 16'(r), 32'h0, what);
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_GATE_LEN, 32'h0, what);
        end
        expect_reg(ADDR_BROADCAST + RX_RATE, 32'h0, what);
        expect_reg(ADDR_BROADCAST + RX_POSITIONS_LO, 32'h0, what);
    endtask

    task automatic run_regs();
        logic [31:0] data;
        logic [31:0] freq;
        int normal_latency;
        int status;
        longint pulse_cycle;
        longint pulse_end;

        power_up();
        clear_results();

        // reset values and plain registers
        reg_read(ADDR_ID, data);
        normal_latency = last_latency;
        if (data !== ID_VALUE) fail($sformatf("ID read %h", data));
        check_reset_values("reset value");
        for (int k = 0; k < 24; k++) expect_reg(ADDR_TERM + 16'(k), 32'h0, "term reset value");

        reg_write(ADDR_AVG_COUNT, 32'hA5);
        expect_reg(ADDR_AVG_COUNT, 32'hA5, "AVG_COUNT");
        reg_write(ADDR_GATE_DELAY, 32'h2C7);
        expect_reg(ADDR_GATE_DELAY, 32'h2C7, "GATE_DELAY");
        reg_write(ADDR_CONTROL, 32'h3);
        expect_reg(ADDR_CONTROL, 32'h3, "CONTROL");
        reg_write(ADDR_CONTROL, 32'h6);
        expect_reg(ADDR_CONTROL, 32'h2, "CONTROL with CLEAR_POINT");
        reg_write(ADDR_CONTROL, 32'h0);
        for (int k = 0; k < 12; k++) begin
            reg_write(ADDR_TERM + 16'(2 * k), {8'(k * 17 + 3), 6'b0, 18'(32'h2A5A5 + k * 4099)});
            reg_write(ADDR_TERM + 16'(2 * k + 1), {14'b0, 18'(32'h15A5A + k * 257)});
        end
        for (int k = 0; k < 12; k++) begin
            expect_reg(ADDR_TERM + 16'(2 * k), {8'(k * 17 + 3), 6'b0, 18'(32'h2A5A5 + k * 4099)}, "term word 0");
            expect_reg(ADDR_TERM + 16'(2 * k + 1), {14'b0, 18'(32'h15A5A + k * 257)}, "term word 1");
        end

        // read-only and unlisted addresses
        reg_write(ADDR_ID, 32'h0);
        reg_write(ADDR_PULSE_COUNT, 32'hFFFF_FFFF);
        reg_write(ADDR_ENGINE_CYCLES, 32'hFFFF_FFFF);
        reg_write(16'h000C, 32'hFFFF_FFFF);
        reg_write(16'h0038, 32'hFFFF_FFFF);
        reg_write(16'h0300, 32'hFFFF_FFFF);
        expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
        expect_reg(ADDR_PULSE_COUNT, 32'h0, "PULSE_COUNT after a write");
        expect_reg(ADDR_ENGINE_CYCLES, 32'h0, "ENGINE_CYCLES after a write");
        expect_reg(16'h000C, 32'h0, "unlisted address");
        expect_reg(16'h0038, 32'h0, "unlisted address");
        expect_reg(16'h0300, 32'h0, "unlisted address");
        expect_reg(16'h7FFF, 32'h0, "unlisted address");
        expect_reg(ADDR_AVG_COUNT, 32'hA5, "AVG_COUNT after unlisted writes");
        expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after unlisted writes");

        // receiver windows
        for (int r = 0; r < 4; r++) begin
            for (int a = 0; a < 8; a++) reg_write(ADDR_RX + 16'h40 * r + 16'(a), 32'(8'h11 * (a + 1) + 8'(r)));
            reg_write(ADDR_RX + 16'h40 * r + RX_DELAY, 32'(7'h55 + r));
            reg_write(ADDR_RX + 16'h40 * r + RX_RATE, 32'h9);
            reg_write(ADDR_RX + 16'h40 * r + RX_COMMIT, 32'h1);
        end
        for (int r = 0; r < 4; r++) begin
            for (int a = 0; a < 8; a++) expect_reg(ADDR_RX + 16'h40 * r + 16'(a), 32'(8'h11 * (a + 1) + 8'(r)), "receiver NCO word byte");
            expect_reg(ADDR_RX + 16'h40 * r + RX_DELAY, 32'(7'h55 + r), "receiver DELAY");
            expect_reg(ADDR_RX + 16'h40 * r + RX_RATE, 32'h0, "RATE after a write through the receiver window");
            expect_reg(ADDR_RX + 16'h40 * r + 16'h09, 32'h0, "unlisted receiver register");
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_DELAY, 32'h0, "active DELAY before any commit");
            for (int a = 0; a < 8; a++) expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + 16'(a), 32'h0, "active NCO word byte before any commit");
        end

        // broadcast window
        reg_write(ADDR_BROADCAST + RX_DELAY, 32'h33);
        reg_write(ADDR_BROADCAST + RX_RATE, 32'h3);
        reg_write(ADDR_BROADCAST + RX_GATE_LEN, 32'h2A);
        reg_write(ADDR_BROADCAST + RX_POSITIONS_LO, 32'hC3);
        reg_write(ADDR_BROADCAST + RX_POSITIONS_HI, 32'h1);
        reg_write(ADDR_BROADCAST + RX_SHIFT, 32'h13);
        for (int r = 0; r < 4; r++) begin
            expect_reg(ADDR_RX + 16'h40 * r + RX_DELAY, 32'h33, "broadcast DELAY");
            expect_reg(ADDR_RX + 16'h40 * r + RX_RATE, 32'h3, "broadcast RATE");
            expect_reg(ADDR_RX + 16'h40 * r + RX_GATE_LEN, 32'h2A, "broadcast GATE_LEN");
            expect_reg(ADDR_RX + 16'h40 * r + RX_POSITIONS_LO, 32'hC3, "broadcast POSITIONS_LO");
            expect_reg(ADDR_RX + 16'h40 * r + RX_POSITIONS_HI, 32'h1, "broadcast POSITIONS_HI");
            expect_reg(ADDR_RX + 16'h40 * r + RX_SHIFT, 32'h13, "broadcast SHIFT");
        end
        expect_reg(ADDR_BROADCAST + RX_GATE_LEN, 32'h2A, "broadcast window read");
        expect_reg(ADDR_BROADCAST + RX_FREQ + 1, 32'h22, "broadcast window reads receiver a1");

        // refusal flags and W1C
        send_pulse(1'b0, pulse_cycle);
        clk_wait(20);
        expect_reg(ADDR_REFUSED, 32'h1, "pulse with ENABLE clear");
        expect_reg(ADDR_STATUS, STATUS_REFUSED, "STATUS after a refused pulse");
        reg_write(ADDR_STATUS, 32'h0);
        expect_reg(ADDR_STATUS, STATUS_REFUSED, "STATUS after writing 0");
        reg_write(ADDR_STATUS, STATUS_REFUSED);
        expect_reg(ADDR_STATUS, 32'h0, "STATUS after W1C");
        reg_write(ADDR_REFUSED, 32'h0);
        expect_reg(ADDR_REFUSED, 32'h0, "REFUSED after a write");

        // DC point of R 4, S 8, P 16, shift 8, K 6 and N 2
        drive_lanes();
        configure(4, 8, 16, 8, 6, 2);
        load_terms();
        wait_status_clear(STATUS_RX_COMMIT_PENDING, 2000, "RX_COMMIT on an empty point");
        expect_reg(ADDR_RX + 16'h40 + RX_ACTIVE + RX_DELAY, 32'h0, "active copy before the wake");
        clk_wait(300);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_CORRECT);

        // readback refused while the first pulse is in flight
        send_pulse(1'b0, pulse_cycle);
        pulse_end = pulse_cycle + pulse_cycles();
        reg_transfer(1'b0, raw_address(0, 0, 0, 0), '0, data, status);
        if (data !== 32'h0) fail($sformatf("raw read during a pulse returned %h", data));
        if (last_latency > normal_latency + 1)
            fail($sformatf("refused raw read took %0d reg_clk cycles, a plain read %0d", last_latency, normal_latency));
        expect_bits(ADDR_STATUS, STATUS_READBACK_REFUSED | STATUS_PULSE_BUSY,
                    STATUS_READBACK_REFUSED | STATUS_PULSE_BUSY, "STATUS during a pulse");
        send_pulse(1'b1, pulse_cycle);
        expect_reg(ADDR_REFUSED, 32'h1, "pulse inside the spacing");
        reg_write(ADDR_STATUS, STATUS_READBACK_REFUSED);
        expect_bits(ADDR_STATUS, STATUS_REFUSED | STATUS_READBACK_REFUSED, STATUS_REFUSED, "STATUS after clearing READBACK_REFUSED");
        reg_write(ADDR_STATUS, STATUS_REFUSED);

        // active copy loaded at the wake
        for (int r = 0; r < 4; r++) begin
            freq = 32'h1234_5678 + 32'h0101_0101 * r;
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_FREQ + 3, 32'(freq[31:24]), "active FREQ after the wake");
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_OFFSET, 32'((-freq) & 32'hFF), "active OFFSET after the wake");
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_DELAY, 32'(5 + 7 * r), "active DELAY after the wake");
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_RATE, 32'h3, "active RATE after the wake");
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_GATE_LEN, 32'h7, "active GATE_LEN after the wake");
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_POSITIONS_LO, 32'hF, "active POSITIONS_LO after the wake");
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_POSITIONS_HI, 32'h0, "active POSITIONS_HI after the wake");
            expect_reg(ADDR_RX + 16'h40 * r + RX_ACTIVE + RX_SHIFT, 32'h8, "active SHIFT after the wake");
        end
        expect_reg(ADDR_BROADCAST + RX_ACTIVE + RX_FREQ, 32'h78, "active FREQ through the broadcast window");

        // readback on an average stopped part way
        clk_wait_until(pulse_end);
        wait_status_clear(STATUS_PULSE_BUSY, 2000, "pulse end");
        expect_reg(ADDR_PULSE_COUNT, 32'h1, "PULSE_COUNT after one forward pulse");
        expect_reg(ADDR_UPDATES, 32'd64, "UPDATES after one pulse");
        expect_reg(ADDR_UPDATE_CYCLES, 32'd16, "UPDATE_CYCLES after one pulse");
        expect_raw(0, 1, 0, "partial average, position 0");
        expect_raw(0, 1, 15, "partial average, position 15");
        expect_bits(ADDR_STATUS, STATUS_READBACK_REFUSED, 32'h0, "readback on a stopped average");

        // complete point waits for TERM_COMMIT
        reg_write(ADDR_REFUSED, 32'h0);
        send_pulse(1'b1, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        send_pulse(1'b1, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        send_pulse(1'b0, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        expect_reg(ADDR_PULSE_COUNT, 32'h0002_0002, "PULSE_COUNT of the complete point");
        expect_bits(ADDR_STATUS, STATUS_ENGINE_BUSY | STATUS_POINT_CLOSED | STATUS_PULSE_BUSY,
                    STATUS_POINT_CLOSED, "complete point without a term commit");
        send_pulse(1'b0, pulse_cycle);
        clk_wait(8);
        expect_reg(ADDR_REFUSED, 32'h1, "pulse on a closed point");

        // engine held by the result sink: pulses and readback refused
        expect_dc_point(2, 2);
        set_ready(1'b0);
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        expect_bits(ADDR_STATUS, STATUS_ENGINE_BUSY | STATUS_TERM_COMMIT_PENDING, STATUS_ENGINE_BUSY, "engine start");
        send_pulse(1'b0, pulse_cycle);
        send_pulse(1'b1, pulse_cycle);
        clk_wait(8);
        expect_reg(ADDR_REFUSED, 32'h3, "pulses while the engine reads");
        reg_transfer(1'b0, raw_address(1, 2, 0, 3), '0, data, status);
        if (data !== 32'h0) fail($sformatf("raw read while the engine reads returned %h", data));
        expect_bits(ADDR_STATUS, STATUS_READBACK_REFUSED, STATUS_READBACK_REFUSED, "raw read while the engine reads");
        set_ready(1'b1);
        wait_status_clear(STATUS_ENGINE_BUSY, 20000, "engine end");
        clk_wait(20);
        if (beat_count != expect_beats) fail($sformatf("%0d result beats, expected %0d", beat_count, expect_beats));
        expect_bits(ADDR_STATUS, STATUS_POINT_DONE | STATUS_POINT_CLOSED | STATUS_PULSE_BUSY, STATUS_POINT_DONE, "point done");
        expect_reg(ADDR_PULSE_COUNT, 32'h0, "PULSE_COUNT after the engine");
        reg_read(ADDR_ENGINE_CYCLES, data);
        if (data == 0) fail("ENGINE_CYCLES is 0 after a point");
        expect_reg(ADDR_UPDATES, 32'd256, "UPDATES after the point");
        expect_raw(1, 2, 9, "reverse sums after the engine");
        expect_raw(0, 2, 4, "forward sums after the engine");
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
        expect_reg(ADDR_STATUS, 32'h0, "STATUS after clearing every flag");

        // closed point without correction, CLEAR_POINT and a held RX_COMMIT
        configure(4, 8, 16, 8, 6, 1);
        wait_status_clear(STATUS_RX_COMMIT_PENDING, 2000, "RX_COMMIT after the engine");
        reg_write(ADDR_CONTROL, CONTROL_ENABLE);
        reg_write(ADDR_REFUSED, 32'h0);
        send_pulse(1'b0, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        send_pulse(1'b1, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        expect_bits(ADDR_STATUS, STATUS_POINT_CLOSED | STATUS_ENGINE_BUSY, STATUS_POINT_CLOSED, "closed point without CORRECT");
        expect_raw(0, 1, 3, "forward sums of the closed point");
        expect_raw(1, 1, 3, "reverse sums of the closed point");
        send_pulse(1'b0, pulse_cycle);
        clk_wait(8);
        expect_reg(ADDR_REFUSED, 32'h1, "pulse on a point closed without CORRECT");
        reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR_POINT);
        expect_reg(ADDR_PULSE_COUNT, 32'h0, "PULSE_COUNT after CLEAR_POINT");
        expect_bits(ADDR_STATUS, STATUS_POINT_CLOSED, 32'h0, "STATUS after CLEAR_POINT");
        send_pulse(1'b0, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        expect_raw(0, 1, 3, "first pulse of a new point replaces the sums");
        send_pulse(1'b1, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());

        configure(1, 1, 4, 0, 4, 256);
        expect_bits(ADDR_STATUS, STATUS_RX_COMMIT_PENDING, STATUS_RX_COMMIT_PENDING, "RX_COMMIT on a closed point");
        reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR_POINT);
        wait_status_clear(STATUS_RX_COMMIT_PENDING, 2000, "RX_COMMIT after CLEAR_POINT");
        expect_reg(ADDR_RX + RX_ACTIVE + RX_RATE, 32'h3, "active RATE before the next wake");
        clk_wait(300);

        // pulse against a raw read in progress
        race_sweep();
        if (beat_count != expect_beats) fail($sformatf("%0d result beats, expected %0d", beat_count, expect_beats));
    endtask

    // Each trial raises a pulse at a later cycle of one raw read. A trial may
    // refuse the read (pulse first) or the pulse (read first), never both,
    // and the pulse may also land after the read has finished.
    task automatic race_sweep();
        logic [31:0] data;
        logic [31:0] refused;
        logic [31:0] status;
        longint pulse_cycle;
        int transfer_status;
        int forward;
        int pulse_refused;
        int read_refused;
        int pulses_refused_by_read;
        int reads_refused_by_pulse;

        forward = 0;
        pulses_refused_by_read = 0;
        reads_refused_by_pulse = 0;
        reg_write(ADDR_REFUSED, 32'h0);
        for (int offset = 0; offset < 48; offset++) begin
            reg_write(ADDR_STATUS, STATUS_READBACK_REFUSED);
            pulse_cycle = 0;
            fork
                reg_transfer(1'b0, raw_address(0, 1, 0, 2), '0, data, transfer_status);
                begin
                    wait (reg_req == 1'b1);
                    clk_wait(offset);
                    send_pulse(1'b0, pulse_cycle);
                end
            join
            clk_wait_until(pulse_cycle + pulse_cycles());
            reg_read(ADDR_REFUSED, refused);
            reg_read(ADDR_STATUS, status);
            pulse_refused = refused != 0;
            read_refused = (status & STATUS_READBACK_REFUSED) != 0;
            if (pulse_refused && read_refused)
                fail($sformatf("offset %0d: both the raw read and the pulse were refused", offset));
            if (read_refused && data !== 32'h0)
                fail($sformatf("offset %0d: refused raw read returned %h", offset, data));
            if (!read_refused && data !== 32'(wave_i[1] * forward))
                fail($sformatf("offset %0d: raw read returned %h, expected %h", offset, data, 32'(wave_i[1] * forward)));
            if (!pulse_refused) forward++;
            if (pulse_refused) pulses_refused_by_read++;
            if (read_refused) reads_refused_by_pulse++;
            reg_write(ADDR_REFUSED, 32'h0);
        end
        note($sformatf("race sweep: %0d pulses refused by a read, %0d reads refused by a pulse", pulses_refused_by_read, reads_refused_by_pulse));
        if (pulses_refused_by_read == 0) fail("no pulse met a raw read in progress");
        expect_reg(ADDR_PULSE_COUNT, 32'(forward), "forward pulses after the race sweep");
        expect_raw(0, forward, 2, "sums after the race sweep");
    endtask

    // RESETS RUN
    localparam logic [15:0] RESET_TARGET = ADDR_TERM;
    localparam logic [15:0] RESET_SENTINEL = ADDR_TERM + 16'd3;

    task automatic run_resets();
        logic [31:0] data;
        real started_ns;
        int duration;

        // from the random start: pulses requested through the first reset,
        // then an access in the first reg_clk cycle after it
        sync_pulse = 1'b1;
        power_up();
        sync_pulse = 1'b0;
        reg_read(ADDR_ID, data);
        if (data !== ID_VALUE) fail($sformatf("first access after power-up read ID %h", data));
        check_reset_values("after power-up");

        started_ns = $realtime;
        reg_write(RESET_TARGET, 32'h1);
        duration = $rtoi(($realtime - started_ns) / clk_period_ns) + 4;
        note($sformatf("one write takes %0d clk cycles; sweeping resets over each", duration));

        for (int which = 1; which <= 3; which++) begin
            for (int offset = 0; offset <= duration; offset++) reset_trial(which, 1, offset);
            for (int offset = 0; offset <= duration; offset += 2) reset_trial(which, 0, offset);
        end

        // an access in the first cycle after a reset with no access in flight
        for (int which = 1; which <= 3; which++) begin
            clk_wait(3);
            pulse_reset(which);
            reg_read(ADDR_ID, data);
            if (data !== ID_VALUE) fail($sformatf("first access after reset %0d read ID %h", which, data));
        end
    endtask

    // which: 1 = rst_n, 2 = reg_rst_n, 3 = both
    task automatic reset_trial(input int which, input int write, input int offset);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] after;
        logic [31:0] sentinel;
        int status;
        int acked_first;
        string what;

        old_value = 32'h0A00_1234 + offset;
        new_value = 32'h0502_ABCD + offset * 32'h10;
        what = $sformatf("%s %s, reset %0d cycles after the request", which == 1 ? "rst_n" : (which == 2 ? "reg_rst_n" : "both resets"),
                         write != 0 ? "write" : "read", offset);
        reg_write(RESET_TARGET, old_value);
        reg_write(RESET_SENTINEL, 32'h2_4680);
        reg_write(ADDR_AVG_COUNT, 32'h5A);

        fork
            reg_transfer(write != 0, RESET_TARGET, new_value, data, status);
            begin
                wait (reg_req == 1'b1);
                clk_wait(offset);
                pulse_reset(which);
            end
        join
        acked_first = ack_rise_ns >= 0.0 && ack_rise_ns < reset_assert_ns;

        if (which == 1 && status != TRANSFER_DONE) fail({what, ": access not completed after rst_n"});
        if (status == TRANSFER_DONE && which != 1 && !acked_first) fail({what, ": acknowledged after reg_rst_n"});

        // first access after the reset, then the outcome of the one in flight
        reg_read(RESET_TARGET, after);
        if (write != 0) begin
            case (which)
                1: if (after !== (acked_first ? 32'h0 : new_value))
                       fail($sformatf("%s: target %h, expected %h", what, after, acked_first ? 32'h0 : new_value));
                2: begin
                    if (acked_first && after !== new_value) fail($sformatf("%s: target %h after an acknowledged write", what, after));
                    if (!acked_first && after !== new_value && after !== old_value)
                        fail($sformatf("%s: target %h is neither the old nor the new value", what, after));
                end
                default: if (after !== 32'h0) fail($sformatf("%s: target %h, expected the reset value", what, after));
            endcase
        end else begin
            if (status == TRANSFER_DONE && data !== ((which == 1 && !acked_first) ? 32'h0 : old_value))
                fail($sformatf("%s: read returned %h", what, data));
            if (after !== (which == 2 ? old_value : 32'h0))
                fail($sformatf("%s: target %h after the read", what, after));
        end

        reg_read(RESET_SENTINEL, sentinel);
        if (sentinel !== (which == 2 ? 32'h2_4680 : 32'h0)) fail($sformatf("%s: neighbouring term %h", what, sentinel));
        reg_read(ADDR_AVG_COUNT, sentinel);
        if (sentinel !== (which == 2 ? 32'h5A : 32'h0)) fail($sformatf("%s: AVG_COUNT %h", what, sentinel));

        // the master issues an unacknowledged access again
        if (status == TRANSFER_ABORTED && write != 0) begin
            reg_write(RESET_TARGET, new_value);
            expect_reg(RESET_TARGET, new_value, {what, ", issued again"});
        end
    endtask

    // RESETS IN TRAFFIC RUN
    task automatic expect_prefix(input int direction, input int newer, input int older, input string what);
        logic [31:0] data;
        int seen_older;
        seen_older = 0;
        for (int p = 0; p < cfg_positions; p++) begin
            reg_read(raw_address(direction, 0, 0, p), data);
            if (data === 32'(wave_i[0] * older)) seen_older = 1;
            else if (data !== 32'(wave_i[0] * newer) || seen_older != 0)
                fail($sformatf("%s: position %0d holds %h, expected %0d or %0d waves in position order", what, p, data, newer, older));
        end
    endtask

    task automatic run_reset_traffic();
        logic [31:0] data;
        int status;
        longint pulse_cycle;

        power_up();
        clear_results();
        drive_lanes();
        configure(4, 8, 16, 8, 6, 4);
        wait_status_clear(STATUS_RX_COMMIT_PENDING, 2000, "RX_COMMIT");
        reg_write(ADDR_CONTROL, CONTROL_ENABLE);
        clk_wait(300);

        send_pulse(1'b0, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        expect_raw(0, 1, 0, "first pulse");

        // reg_rst_n alone during a pulse and a register read
        note("reg_rst_n alone during a pulse and a register read");
        send_pulse(1'b0, pulse_cycle);
        fork
            begin
                clk_wait_until(wave_cycle(pulse_cycle, 5) - 8);
                reg_transfer(1'b0, ADDR_CONTROL, '0, data, status);
            end
            begin
                clk_wait_until(wave_cycle(pulse_cycle, 5));
                note("reg_rst_n asserted");
                pulse_reset(2);
            end
        join
        if (status == TRANSFER_DONE && data !== CONTROL_ENABLE) fail($sformatf("CONTROL read across reg_rst_n gave %h", data));
        clk_wait_until(pulse_cycle + pulse_cycles());
        expect_reg(ADDR_CONTROL, CONTROL_ENABLE, "CONTROL after reg_rst_n");
        expect_reg(ADDR_PULSE_COUNT, 32'h2, "pulse across reg_rst_n");
        expect_raw(0, 2, 0, "pulse across reg_rst_n, position 0");
        expect_raw(0, 2, 15, "pulse across reg_rst_n, position 15");

        // rst_n alone during the updates of a pulse, with sync_pulse held and a read pending
        note("rst_n alone during the updates of a pulse");
        send_pulse(1'b0, pulse_cycle);
        fork
            begin
                clk_wait_until(wave_cycle(pulse_cycle, 7) - 8);
                reg_transfer(1'b0, ADDR_GATE_DELAY, '0, data, status);
            end
            begin
                clk_wait_until(wave_cycle(pulse_cycle, 7) + 2);
                sync_pulse = 1'b1;
                note("rst_n asserted");
                pulse_reset(1);
                sync_pulse = 1'b0;
            end
        join
        if (data !== (ack_rise_ns >= 0.0 && ack_rise_ns < reset_assert_ns ? 32'd6 : 32'd4))
            fail($sformatf("GATE_DELAY read across rst_n gave %h", data));
        check_reset_values("after rst_n in traffic");
        expect_prefix(0, 3, 2, "pulse cut by rst_n");

        // rst_n while the engine streams
        note("rst_n while the engine streams");
        drive_lanes();
        configure(4, 8, 16, 8, 6, 1);
        load_terms();
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_CORRECT);
        clear_results();
        expect_dc_point(1, 1);
        send_pulse(1'b0, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        send_pulse(1'b1, pulse_cycle);
        while (beat_count < 12) @(posedge clk);
        #(CLK_DRIVE_NS);
        note("rst_n asserted");
        pulse_reset(1);
        expect_beats = beat_count;
        clk_wait(2000);
        check_reset_values("after rst_n during the engine");
        expect_raw(1, 1, 6, "sums after rst_n during the engine");

        // reg_rst_n while the engine streams: every beat arrives
        note("reg_rst_n while the engine streams");
        configure(4, 8, 16, 8, 6, 1);
        load_terms();
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_CORRECT);
        clear_results();
        expect_dc_point(1, 1);
        send_pulse(1'b1, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        send_pulse(1'b0, pulse_cycle);
        while (beat_count < 12) @(posedge clk);
        #(CLK_DRIVE_NS);
        note("reg_rst_n asserted");
        pulse_reset(2);
        wait_status_clear(STATUS_ENGINE_BUSY, 20000, "engine across reg_rst_n");
        clk_wait(20);
        if (beat_count != expect_beats) fail($sformatf("%0d result beats across reg_rst_n, expected %0d", beat_count, expect_beats));

        // both resets during a pulse and a write
        note("both resets during a pulse and a write");
        configure(4, 8, 16, 8, 6, 2);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE);
        clk_wait(20);
        send_pulse(1'b0, pulse_cycle);
        fork
            begin
                clk_wait_until(wave_cycle(pulse_cycle, 3) - 20);
                reg_transfer(1'b1, RESET_TARGET, 32'h0123_4567, data, status);
            end
            begin
                clk_wait_until(wave_cycle(pulse_cycle, 3));
                note("both resets asserted");
                pulse_reset(3);
            end
        join
        check_reset_values("after both resets in traffic");
        configure(4, 8, 16, 8, 6, 2);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE);
        clk_wait(20);
        send_pulse(1'b0, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        expect_reg(ADDR_PULSE_COUNT, 32'h1, "first pulse after both resets");
        expect_raw(0, 1, 0, "first pulse after both resets, position 0");
        expect_raw(0, 1, 15, "first pulse after both resets, position 15");

        // rst_n just after the gate strobe, then a pulse as soon as the
        // settings are written again
        for (int offset = 3; offset <= 9; offset += 2) reset_after_gate(offset);

        // rst_n in the cycles around an engine start, each followed by a point
        // that must be corrected as usual
        note("rst_n around an engine start");
        pulse_reset(1);
        for (int offset = -2; offset <= 2; offset++) reset_at_start(offset);
        corrected_point("first point after the start sweep");
    endtask

    // offset counts from the gate sample g = w + K * R at the partition pins
    task automatic reset_after_gate(input int offset);
        longint pulse_cycle;
        string what;
        what = $sformatf("pulse after rst_n %0d cycles past the gate sample", offset);
        note($sformatf("rst_n %0d cycles past the gate sample", offset));
        send_pulse(1'b0, pulse_cycle);
        clk_wait_until(pulse_cycle + 4 + longint'(cfg_gate_delay * cfg_rate) + offset);
        pulse_reset(1);

        configure(4, 8, 16, 8, 6, 2);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE);
        wait_status_clear(STATUS_RX_COMMIT_PENDING, 2000, "RX_COMMIT after rst_n");
        send_pulse(1'b0, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
        expect_reg(ADDR_PULSE_COUNT, 32'h1, what);
        expect_reg(ADDR_REFUSED, 32'h0, what);
        expect_raw(0, 1, 0, {what, ", position 0"});
        expect_raw(0, 1, 15, {what, ", position 15"});
    endtask

    // short corrected point, R 1, S 1, P 4, K 4 and N 1
    task automatic corrected_point(input string what);
        configure(1, 1, 4, 0, 4, 1);
        load_terms();
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_CORRECT);
        wait_status_clear(STATUS_RX_COMMIT_PENDING, 2000, {what, ", RX_COMMIT"});
        clear_results();
        expect_dc_point(1, 1);
        send_point();
        wait_beats(what);
    endtask

    // Offset 0 is the cycle in which the start is registered but not yet taken
    // by the engine, the second after the closing pulse's timer ends. Only a
    // reset that falls in that cycle meets the start itself.
    task automatic reset_at_start(input int offset);
        longint pulse_cycle;
        string what;
        what = $sformatf("rst_n %0d cycles from the engine start", offset);
        note(what);
        corrected_point({what, ", point before"});

        // a closed point with a term commit pending, cut by rst_n
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        clear_results();
        wait_pulse(1'b0);
        send_pulse(1'b1, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles() + 2 + offset);
        pulse_reset(1);

        // The point and its start are lost. A start held through the reset
        // would stream a point after the release, so beats are looked for
        // well past it.
        expect_bits(ADDR_STATUS, STATUS_ENGINE_BUSY | STATUS_POINT_CLOSED | STATUS_TERM_COMMIT_PENDING, 32'h0,
                    {what, ", STATUS after the reset"});
        clk_wait(400);
        if (beat_count != 0) fail($sformatf("%s: %0d result beats after the reset, expected none", what, beat_count));
        expect_bits(ADDR_STATUS, STATUS_ENGINE_BUSY, 32'h0, {what, ", ENGINE_BUSY after the reset"});
    endtask

    // CONFLICTS RUN
    // Sweeps place a register access and a pin event on exact relative
    // cycles. The request is taken at a chosen reg_clk edge, so the access
    // lands a fixed number of clk cycles after the first clk edge that follows
    // it, and the pin event is counted from that clk edge.
    localparam real STAGGER_NS = 50.0;
    localparam int SWEEP_CLASSES = 3;

    int conflict_control = CONTROL_ENABLE | CONTROL_CORRECT;
    int start_offset = 0;                   // offset at which CLEAR_POINT lands in the start cycle
    int active_set = 0;
    int set_gate_len [2] = '{8, 6};
    int set_positions [2] = '{4, 3};

    function automatic longint clk_cycle_after(real time_ns);
        return longint'($floor((time_ns - CLK_START_NS) / clk_period_ns)) + 2;
    endfunction

    function automatic void plan_take(input int lead, output real take_ns, output longint take_cycle);
        real earliest;
        longint edge_index;
        earliest = $realtime + lead * clk_period_ns + 2.0 * REG_PERIOD_NS;
        edge_index = longint'($ceil((earliest - REG_START_NS) / REG_PERIOD_NS));
        take_ns = REG_START_NS + edge_index * REG_PERIOD_NS;
        take_cycle = clk_cycle_after(take_ns);
    endfunction

    // The request rises just after the reg_clk edge before take_ns.
    task automatic transfer_at(input real take_ns, input logic write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
        int status;
        read_data = '0;
        if ($realtime > take_ns - 1.5 * REG_PERIOD_NS) begin
            fail($sformatf("access to %h planned for %0.1f ns at %0.1f ns", address, take_ns, $realtime));
            return;
        end
        #(take_ns - 1.5 * REG_PERIOD_NS - $realtime);
        reg_transfer(write, address, data, read_data, status);
        if (status != TRANSFER_DONE) fail($sformatf("timed access to %h not completed", address));
    endtask

    task automatic read_timed(input logic [15:0] address, output logic [31:0] data, output longint take_cycle);
        real take_ns;
        plan_take(0, take_ns, take_cycle);
        transfer_at(take_ns, 1'b0, address, '0, data);
    endtask

    task automatic pulse_at(input longint cycle, input logic direction);
        if (clk_cycle >= cycle) begin
            fail($sformatf("pulse planned for cycle %0d at cycle %0d", cycle, clk_cycle));
            return;
        end
        clk_wait_until(cycle);
        sync_pulse = 1'b1;
        sync_dir = direction;
        clk_wait(1);
        sync_pulse = 1'b0;
        sync_dir = 1'b0;
    endtask

    task automatic wait_pulse(input logic direction);
        longint pulse_cycle;
        send_pulse(direction, pulse_cycle);
        clk_wait_until(pulse_cycle + pulse_cycles());
    endtask

    task automatic send_point();
        wait_pulse(1'b0);
        wait_pulse(1'b1);
    endtask

    task automatic clear_point();
        reg_write(ADDR_CONTROL, 32'(conflict_control | CONTROL_CLEAR_POINT));
    endtask

    // res_ready falls at the drive point after the given total of beats is taken
    task automatic hold_ready_after(input int beats);
        if (beat_count >= beats) fail($sformatf("beat %0d already taken before res_ready fell", beats));
        while (beat_count < beats) @(posedge clk);
        #(CLK_DRIVE_NS);
        res_ready = 1'b0;
    endtask

    task automatic wait_beats(input string what);
        wait_status_clear(STATUS_ENGINE_BUSY, 4000, what);
        clk_wait(8);
        if (beat_count != expect_beats) fail($sformatf("%s: %0d result beats, expected %0d", what, beat_count, expect_beats));
    endtask

    // I words of all four receivers at one position
    task automatic expect_sums(input int direction, input int pulses, input int position, input string what);
        for (int r = 0; r < 4; r++)
            expect_reg(raw_address(direction, r, 0, position), 32'(wave_i[r] * pulses), $sformatf("%s, receiver %0d", what, r));
    endtask

    function automatic void expect_set(int index);
        cfg_gate_len = set_gate_len[index];
        cfg_positions = set_positions[index];
        for (int r = 0; r < 4; r++) dc_wave(lane_value[r], cfg_rate, cfg_gate_len, cfg_shift, wave_i[r], wave_q[r]);
    endfunction

    function automatic longint set_wave(int index);
        longint wave_real;
        longint wave_imag;
        dc_wave(lane_value[0], cfg_rate, set_gate_len[index], cfg_shift, wave_real, wave_imag);
        return wave_real;
    endfunction

    task automatic stage_set(input int index);
        reg_write(ADDR_BROADCAST + RX_GATE_LEN, 32'(set_gate_len[index] - 1));
        reg_write(ADDR_BROADCAST + RX_POSITIONS_LO, 32'(set_positions[index] - 1));
    endtask

    task automatic commit_average(input int avg);
        reg_write(ADDR_AVG_COUNT, 32'(avg - 1));
        reg_write(ADDR_RX_COMMIT, 32'h1);
        wait_status_clear(STATUS_RX_COMMIT_PENDING, 2000, "RX_COMMIT of a new average count");
        cfg_avg = avg;
    endtask

    // A sweep's classes must rise with the offset, never fall back, and
    // every class from 0 to last must occur.
    function automatic void check_sweep(input string what, input int outcome [$], input int last);
        int count [SWEEP_CLASSES];
        string pattern;
        pattern = "";
        for (int k = 0; k < SWEEP_CLASSES; k++) count[k] = 0;
        foreach (outcome[i]) begin
            pattern = {pattern, $sformatf("%0d", outcome[i])};
            if (outcome[i] >= 0 && outcome[i] < SWEEP_CLASSES) count[outcome[i]]++;
            if (i > 0 && outcome[i] < outcome[i - 1]) fail($sformatf("%s: outcome returns to an earlier class (%s)", what, pattern));
        end
        for (int k = 0; k <= last; k++)
            if (count[k] == 0) fail($sformatf("%s: outcome %0d never seen (%s)", what, k, pattern));
        note($sformatf("%s: outcomes by offset %s", what, pattern));
    endfunction

    // stream_tail: results still stream after the last bank read
    task automatic conflict_stream_tail();
        logic [31:0] data;
        int first;

        note("conflicts stream_tail");
        first = beat_count;
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        expect_dc_point(1, 1);
        send_point();
        hold_ready_after(first + 4 * cfg_positions - 3);
        clk_wait(100);
        expect_bits(ADDR_STATUS, STATUS_PULSE_BUSY | STATUS_ENGINE_BUSY | STATUS_POINT_CLOSED | STATUS_POINT_DONE,
                    STATUS_ENGINE_BUSY, "stream_tail: last beat held in the engine");
        expect_reg(ADDR_PULSE_COUNT, 32'h0, "stream_tail: point open after the last bank read");

        reg_read(raw_address(0, 1, 0, cfg_positions - 1), data);
        if (data !== 32'(wave_i[1])) fail($sformatf("stream_tail: raw read while results stream returned %h, expected %h", data, 32'(wave_i[1])));
        expect_bits(ADDR_STATUS, STATUS_READBACK_REFUSED, 32'h0, "stream_tail: raw read while results stream");

        reg_write(ADDR_REFUSED, 32'h0);
        send_point();
        expect_reg(ADDR_REFUSED, 32'h0, "stream_tail: pulses while results stream");
        expect_reg(ADDR_PULSE_COUNT, 32'h0001_0001, "stream_tail: next point");
        expect_sums(1, 1, 0, "stream_tail: next point's sums");
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        clk_wait(50);
        expect_bits(ADDR_STATUS, STATUS_ENGINE_BUSY | STATUS_POINT_CLOSED | STATUS_TERM_COMMIT_PENDING,
                    STATUS_ENGINE_BUSY | STATUS_POINT_CLOSED | STATUS_TERM_COMMIT_PENDING, "stream_tail: start waits for the last beat");
        if (beat_count != first + 4 * cfg_positions - 3) fail($sformatf("stream_tail: %0d beats taken with res_ready low", beat_count - first));

        // two beats wait at the pins after ENGINE_BUSY falls
        expect_dc_point(1, 1);
        set_ready(1'b1);
        while (beat_count < first + 4 * cfg_positions) @(posedge clk);
        reg_write(ADDR_STATUS, STATUS_POINT_DONE);
        hold_ready_after(first + 8 * cfg_positions - 2);
        wait_status_clear(STATUS_ENGINE_BUSY, 4000, "stream_tail: second point");
        if (!res_valid) fail("stream_tail: no beat waits at the pins after ENGINE_BUSY fell");
        expect_bits(ADDR_STATUS, STATUS_POINT_DONE | STATUS_TERM_COMMIT_PENDING, 32'h0, "stream_tail: beats still at the pins");
        if (beat_count != first + 8 * cfg_positions - 2) fail($sformatf("stream_tail: %0d beats of the second point taken", beat_count - first - 4 * cfg_positions));
        set_ready(1'b1);
        clk_wait(8);
        if (beat_count != expect_beats) fail($sformatf("stream_tail: %0d result beats, expected %0d", beat_count, expect_beats));
        expect_bits(ADDR_STATUS, STATUS_POINT_DONE, STATUS_POINT_DONE, "stream_tail: last beat taken");
        reg_write(ADDR_STATUS, STATUS_POINT_DONE);
    endtask

    // correct_cleared: CORRECT cleared while the engine runs
    task automatic conflict_correct_cleared();
        note("conflicts correct_cleared");
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        expect_dc_point(1, 1);
        set_ready(1'b0);
        send_point();
        expect_bits(ADDR_STATUS, STATUS_ENGINE_BUSY, STATUS_ENGINE_BUSY, "correct_cleared: engine started");
        reg_write(ADDR_CONTROL, CONTROL_ENABLE);
        set_ready(1'b1);
        wait_beats("correct_cleared");
        expect_reg(ADDR_PULSE_COUNT, 32'h0, "correct_cleared: counts after the point");
        expect_bits(ADDR_STATUS, STATUS_POINT_DONE | STATUS_POINT_CLOSED, STATUS_POINT_DONE, "correct_cleared: point done");
        reg_write(ADDR_CONTROL, 32'(conflict_control));
        reg_write(ADDR_STATUS, STATUS_POINT_DONE);
    endtask

    // term_commit_twice: two commits before one start count once
    task automatic conflict_term_commit_twice();
        note("conflicts term_commit_twice");
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        expect_dc_point(1, 1);
        send_point();
        wait_beats("term_commit_twice: first point");
        expect_bits(ADDR_STATUS, STATUS_TERM_COMMIT_PENDING, 32'h0, "term_commit_twice: two commits before one start");
        send_point();
        clk_wait(50);
        expect_bits(ADDR_STATUS, STATUS_POINT_CLOSED | STATUS_ENGINE_BUSY | STATUS_TERM_COMMIT_PENDING, STATUS_POINT_CLOSED,
                    "term_commit_twice: second point waits for its own commit");
        if (beat_count != expect_beats) fail("term_commit_twice: beats without a commit");
        expect_dc_point(1, 1);
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        wait_beats("term_commit_twice: second point");
    endtask

    // clear_in_engine: CLEAR_POINT while the engine reads, and swept over the start cycle
    task automatic conflict_clear_in_engine();
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] counts;
        real take_ns;
        longint take_cycle;
        int outcome [$];
        int start_cases;

        note("conflicts clear_in_engine");
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        expect_dc_point(1, 1);
        set_ready(1'b0);
        send_point();
        clear_point();
        expect_reg(ADDR_PULSE_COUNT, 32'h0001_0001, "clear_in_engine: CLEAR_POINT while the engine reads");
        set_ready(1'b1);
        wait_beats("clear_in_engine: point after an ignored CLEAR_POINT");
        expect_reg(ADDR_PULSE_COUNT, 32'h0, "clear_in_engine: counts after the point");

        // classes: 0 CLEAR_POINT after the start, 1 in the start cycle, 2 before it
        start_cases = 0;
        for (int offset = -4; offset <= 8; offset++) begin
            reg_write(ADDR_TERM_COMMIT, 32'h1);
            wait_pulse(1'b0);
            set_ready(1'b0);
            plan_take(pulse_cycles() + 20, take_ns, take_cycle);
            fork
                transfer_at(take_ns, 1'b1, ADDR_CONTROL, 32'(conflict_control | CONTROL_CLEAR_POINT), data);
                pulse_at(take_cycle - pulse_cycles() + offset, 1'b1);
            join
            clk_wait(20);
            reg_read(ADDR_STATUS, status);
            reg_read(ADDR_PULSE_COUNT, counts);
            if ((status & STATUS_ENGINE_BUSY) == 0 && counts == 0 && (status & STATUS_TERM_COMMIT_PENDING) != 0) begin
                outcome.push_back(2);
            end else if ((status & STATUS_ENGINE_BUSY) != 0 && (status & STATUS_TERM_COMMIT_PENDING) == 0 && counts == 0) begin
                outcome.push_back(1);
                start_offset = offset;
                start_cases++;
            end else if ((status & STATUS_ENGINE_BUSY) != 0 && (status & STATUS_TERM_COMMIT_PENDING) == 0 && counts == 32'h0001_0001) begin
                outcome.push_back(0);
            end else begin
                outcome.push_back(-1);
                fail($sformatf("clear_in_engine offset %0d: STATUS %h, PULSE_COUNT %h", offset, status, counts));
            end
            if ((status & STATUS_ENGINE_BUSY) != 0) expect_dc_point(1, 1);
            set_ready(1'b1);
            wait_beats($sformatf("clear_in_engine offset %0d", offset));
            expect_reg(ADDR_PULSE_COUNT, 32'h0, $sformatf("clear_in_engine offset %0d: counts after the trial", offset));
        end
        check_sweep("clear_in_engine", outcome, 2);
        if (start_cases != 1) fail($sformatf("clear_in_engine: %0d offsets land in the start cycle, expected 1", start_cases));
    endtask

    // term_commit_start: a commit in the start cycle stays pending. CONTROL
    // and TERM_COMMIT are both local writes and land in the same cycle for
    // one take edge, so the start cycle is the one found by clear_in_engine.
    task automatic conflict_term_commit_start();
        logic [31:0] data;
        logic [31:0] status;
        real take_ns;
        longint take_cycle;
        int pending;

        note("conflicts term_commit_start");
        for (int offset = start_offset - 2; offset <= start_offset + 2; offset++) begin
            reg_write(ADDR_TERM_COMMIT, 32'h1);
            expect_dc_point(1, 1);
            wait_pulse(1'b0);
            plan_take(pulse_cycles() + 20, take_ns, take_cycle);
            fork
                transfer_at(take_ns, 1'b1, ADDR_TERM_COMMIT, 32'h1, data);
                pulse_at(take_cycle - pulse_cycles() + offset, 1'b1);
            join
            wait_beats($sformatf("term_commit_start offset %0d", offset));
            reg_read(ADDR_STATUS, status);
            pending = (status & STATUS_TERM_COMMIT_PENDING) != 0;
            if (pending != (offset <= start_offset))
                fail($sformatf("term_commit_start offset %0d (start cycle at %0d): TERM_COMMIT_PENDING %0d after the start",
                               offset, start_offset, pending));
        end
    endtask

    // term_write_armed: a term write between TERM_COMMIT and its start
    task automatic conflict_term_write_armed();
        logic [31:0] data;
        real take_ns;
        longint take_cycle;
        real buffered;
        real written;
        int mantissa;
        int offsets [4];

        note("conflicts term_write_armed");
        offsets = '{start_offset + 30, start_offset, start_offset - 1, start_offset - 2};
        buffered = term_re[0];
        foreach (offsets[i]) begin
            written = buffered > 0.2 ? 0.05 : 0.30;
            mantissa = $rtoi(written * 131072.0 + 0.5);
            written = mantissa / 131072.0;

            // the buffer is copied in the cycle after the start cycle, so a
            // write landing in the start cycle is still taken
            term_re[0] = offsets[i] >= start_offset ? written : buffered;
            reg_write(ADDR_TERM_COMMIT, 32'h1);
            expect_dc_point(1, 1);
            wait_pulse(1'b0);
            plan_take(pulse_cycles() + 20, take_ns, take_cycle);
            fork
                transfer_at(take_ns, 1'b1, ADDR_TERM, {8'd0, 6'd0, 18'(mantissa)}, data);
                pulse_at(take_cycle - pulse_cycles() + offsets[i], 1'b1);
            join
            wait_beats($sformatf("term_write_armed offset %0d", offsets[i]));
            buffered = written;
        end

        // the last write stayed in the buffer for the next start
        term_re[0] = buffered;
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        expect_dc_point(1, 1);
        send_point();
        wait_beats("term_write_armed: next start");
    endtask

    // start_during_read: the engine start falls due while a raw read runs
    task automatic conflict_start_during_read();
        logic [31:0] data;
        logic [31:0] status;
        real take_ns;
        longint take_cycle;
        longint pulse_cycle;
        longint beat_cycle;
        int taken_before;
        int delay [$];
        int performed [$];
        int normal_delay;

        note("conflicts start_during_read");
        for (int offset = start_offset - 3; offset <= start_offset + 3; offset++) begin
            reg_write(ADDR_TERM_COMMIT, 32'h1);
            reg_write(ADDR_STATUS, STATUS_READBACK_REFUSED);
            expect_dc_point(1, 1);
            wait_pulse(1'b0);
            plan_take(pulse_cycles() + 20, take_ns, take_cycle);
            pulse_cycle = take_cycle - pulse_cycles() + offset;
            taken_before = beat_count;
            fork
                transfer_at(take_ns, 1'b0, raw_address(1, 3, 1, 1), '0, data);
                pulse_at(pulse_cycle, 1'b1);
                begin
                    wait (beat_count > taken_before);
                    beat_cycle = clk_cycle;
                end
            join
            wait_beats($sformatf("start_during_read offset %0d", offset));
            reg_read(ADDR_STATUS, status);
            delay.push_back(int'(beat_cycle - pulse_cycle));
            if ((status & STATUS_READBACK_REFUSED) != 0) begin
                performed.push_back(0);
                if (data !== 32'h0) fail($sformatf("start_during_read offset %0d: refused raw read returned %h", offset, data));
            end else begin
                performed.push_back(1);
                if (data !== 32'(wave_q[3]))
                    fail($sformatf("start_during_read offset %0d: raw read returned %h, expected %h", offset, data, 32'(wave_q[3])));
            end
        end

        normal_delay = -1;
        foreach (performed[i]) if (performed[i] == 0) normal_delay = delay[i];
        foreach (performed[i]) begin
            if (performed[i] == 0 && delay[i] != normal_delay)
                fail($sformatf("start_during_read: first beat %0d cycles after the pulse, %0d in another trial with a refused read", delay[i], normal_delay));
            if (performed[i] != 0 && (delay[i] <= normal_delay || delay[i] > normal_delay + 5))
                fail($sformatf("start_during_read: start moved by %0d cycles behind a raw read", delay[i] - normal_delay));
            if (performed[i] != 0) note($sformatf("start_during_read: start moved by %0d cycles behind a raw read", delay[i] - normal_delay));
        end
        normal_delay = 0;
        foreach (performed[i]) normal_delay += performed[i];
        if (normal_delay == 0) fail("start_during_read: no raw read met the start");
    endtask

    // engine_cycles_read: ENGINE_CYCLES read while the engine runs
    task automatic conflict_engine_cycles_read();
        logic [31:0] value [4];
        logic [31:0] final_value;
        longint take [4];

        note("conflicts engine_cycles_read");
        reg_write(ADDR_TERM_COMMIT, 32'h1);
        expect_dc_point(1, 1);
        wait_pulse(1'b0);
        set_ready(1'b0);
        wait_pulse(1'b1);
        for (int i = 0; i < 4; i++) read_timed(ADDR_ENGINE_CYCLES, value[i], take[i]);
        set_ready(1'b1);
        wait_beats("engine_cycles_read");
        reg_read(ADDR_ENGINE_CYCLES, final_value);
        if (value[0] == 0) fail("engine_cycles_read: ENGINE_CYCLES read 0 during a run");
        for (int i = 1; i < 4; i++)
            if (longint'(value[i] - value[i - 1]) != take[i] - take[i - 1])
                fail($sformatf("engine_cycles_read: ENGINE_CYCLES rose by %0d over %0d cycles", value[i] - value[i - 1], take[i] - take[i - 1]));
        if (final_value <= value[3]) fail($sformatf("engine_cycles_read: final %0d after %0d during the run", final_value, value[3]));
    endtask

    // commit_start: RX_COMMIT swept over the engine start
    task automatic conflict_commit_start();
        logic [31:0] data;
        real take_ns;
        longint take_cycle;
        int next_set;

        note("conflicts commit_start");
        for (int offset = start_offset - 1; offset <= start_offset + 2; offset++) begin
            next_set = 1 - active_set;
            reg_write(ADDR_TERM_COMMIT, 32'h1);
            expect_dc_point(1, 1);
            wait_pulse(1'b0);
            stage_set(next_set);
            plan_take(pulse_cycles() + 20, take_ns, take_cycle);
            fork
                transfer_at(take_ns, 1'b1, ADDR_RX_COMMIT, 32'h1, data);
                pulse_at(take_cycle - pulse_cycles() + offset, 1'b1);
            join
            expect_bits(ADDR_STATUS, STATUS_RX_COMMIT_PENDING | STATUS_ENGINE_BUSY, STATUS_RX_COMMIT_PENDING | STATUS_ENGINE_BUSY,
                        $sformatf("commit_start offset %0d: commit held while the engine reads", offset));
            wait_beats($sformatf("commit_start offset %0d", offset));
            expect_bits(ADDR_STATUS, STATUS_RX_COMMIT_PENDING, 32'h0, $sformatf("commit_start offset %0d: commit after the engine", offset));
            active_set = next_set;
            expect_set(active_set);
        end
    endtask

    // enable_in_flight: ENABLE cleared while a pulse is in flight
    task automatic conflict_enable_in_flight();
        logic [31:0] data;
        real take_ns;
        longint take_cycle;
        longint pulse_cycle;

        note("conflicts enable_in_flight");
        reg_write(ADDR_UPDATES, 32'h0);
        plan_take(20, take_ns, take_cycle);
        pulse_cycle = take_cycle - 10;
        fork
            pulse_at(pulse_cycle, 1'b0);
            transfer_at(take_ns, 1'b1, ADDR_CONTROL, CONTROL_CORRECT, data);
        join
        expect_bits(ADDR_STATUS, STATUS_PULSE_BUSY, STATUS_PULSE_BUSY, "enable_in_flight: pulse in flight after ENABLE cleared");
        clk_wait_until(pulse_cycle + pulse_cycles());
        expect_reg(ADDR_UPDATES, 32'(4 * cfg_positions), "enable_in_flight: updates of the pulse");
        expect_reg(ADDR_PULSE_COUNT, 32'h1, "enable_in_flight: pulse counted");
        expect_sums(0, 1, cfg_positions - 1, "enable_in_flight: last position");
        reg_write(ADDR_REFUSED, 32'h0);
        wait_pulse(1'b0);
        expect_reg(ADDR_REFUSED, 32'h1, "enable_in_flight: pulse after ENABLE cleared");
        reg_write(ADDR_CONTROL, 32'(conflict_control));
        reg_write(ADDR_REFUSED, 32'h0);
        reg_write(ADDR_STATUS, STATUS_REFUSED);
        clear_point();
    endtask

    // clear_in_flight: CLEAR_POINT with a pulse in flight, and on a filling point
    task automatic conflict_clear_in_flight();
        logic [31:0] data;
        real take_ns;
        longint take_cycle;

        note("conflicts clear_in_flight");
        wait_pulse(1'b1);
        wait_pulse(1'b0);
        plan_take(20, take_ns, take_cycle);
        fork
            pulse_at(take_cycle - 10, 1'b0);
            transfer_at(take_ns, 1'b1, ADDR_CONTROL, 32'(conflict_control | CONTROL_CLEAR_POINT), data);
        join
        clk_wait_until(take_cycle - 10 + pulse_cycles());
        expect_reg(ADDR_PULSE_COUNT, 32'h0, "clear_in_flight: counts cleared under a pulse");
        expect_sums(0, 2, 0, "clear_in_flight: pulse in flight still adds, position 0");
        expect_sums(0, 2, cfg_positions - 1, "clear_in_flight: pulse in flight still adds, last position");
        wait_pulse(1'b0);
        expect_reg(ADDR_PULSE_COUNT, 32'h1, "clear_in_flight: next pulse");
        expect_sums(0, 1, 0, "clear_in_flight: next pulse overwrites");

        wait_pulse(1'b1);
        clear_point();
        expect_reg(ADDR_PULSE_COUNT, 32'h0, "clear_in_flight: filling point cleared");
        wait_pulse(1'b1);
        expect_reg(ADDR_PULSE_COUNT, 32'h0001_0000, "clear_in_flight: first pulse of the new point");
        expect_sums(1, 1, 0, "clear_in_flight: first pulse after CLEAR_POINT writes");
        clear_point();
    endtask

    // clear_in_decision: CLEAR_POINT swept over a pulse's decision cycle
    task automatic conflict_clear_in_decision();
        logic [31:0] data;
        logic [31:0] counts;
        logic [31:0] sum;
        real take_ns;
        longint take_cycle;
        int outcome [$];

        note("conflicts clear_in_decision");
        wait_pulse(1'b0);

        // classes: 0 pulse decided first (it adds, then the counts clear), 1 new point
        for (int offset = -2; offset <= 6; offset++) begin
            plan_take(20, take_ns, take_cycle);
            fork
                transfer_at(take_ns, 1'b1, ADDR_CONTROL, 32'(conflict_control | CONTROL_CLEAR_POINT), data);
                pulse_at(take_cycle + offset, 1'b0);
            join
            clk_wait_until(take_cycle + offset + pulse_cycles());
            reg_read(ADDR_PULSE_COUNT, counts);
            reg_read(raw_address(0, 0, 0, 0), sum);
            if (counts == 32'h1 && sum === 32'(wave_i[0])) outcome.push_back(1);
            else if (counts == 32'h0 && sum === 32'(2 * wave_i[0])) outcome.push_back(0);
            else begin
                outcome.push_back(-1);
                fail($sformatf("clear_in_decision offset %0d: PULSE_COUNT %h, sum %h (one wave %h)", offset, counts, sum, 32'(wave_i[0])));
            end
            if (counts == 32'h0) wait_pulse(1'b0);
        end
        check_sweep("clear_in_decision", outcome, 1);
    endtask

    // commit_access: RX_COMMIT falls due as a partition read claims the bus
    task automatic conflict_commit_access();
        logic [31:0] data;
        logic [31:0] delay;
        real take_ns;
        longint take_cycle;
        longint pulse_cycle;

        note("conflicts commit_access");
        wait_pulse(1'b0);
        for (int offset = -3; offset <= 5; offset++) begin
            delay = 32'(9 + offset + 3);
            reg_write(ADDR_RX + 16'h80 + RX_DELAY, delay);
            reg_write(ADDR_RX_COMMIT, 32'h1);

            // CLEAR_POINT empties the point under the pulse, so the commit
            // falls due as the pulse's last update is written
            plan_take(pulse_cycles() + 100, take_ns, take_cycle);
            pulse_cycle = take_cycle - pulse_cycles() + offset;
            fork
                begin
                    transfer_at(take_ns - 16 * REG_PERIOD_NS, 1'b1, ADDR_CONTROL, 32'(conflict_control | CONTROL_CLEAR_POINT), data);
                    transfer_at(take_ns, 1'b0, ADDR_RX + 16'h80 + RX_DELAY, '0, data);
                end
                pulse_at(pulse_cycle, 1'b0);
            join
            if (data !== delay) fail($sformatf("commit_access offset %0d: staged DELAY read %h, expected %h", offset, data, delay));
            clk_wait_until(pulse_cycle + pulse_cycles());
            expect_bits(ADDR_STATUS, STATUS_RX_COMMIT_PENDING, 32'h0, $sformatf("commit_access offset %0d: commit carried out", offset));
            wait_pulse(1'b0);
            expect_reg(ADDR_RX + 16'h80 + RX_ACTIVE + RX_DELAY, delay, $sformatf("commit_access offset %0d: DELAY loaded by the commit", offset));
        end
        clear_point();
    endtask

    // commit_decision: RX_COMMIT swept over a pulse's decision cycle
    task automatic conflict_commit_decision();
        logic [31:0] data;
        logic [31:0] updates;
        logic [31:0] status;
        logic [31:0] sum;
        logic [31:0] gate_len;
        real take_ns;
        longint take_cycle;
        int next_set;
        int outcome [$];
        int found;

        note("conflicts commit_decision");

        // classes: 0 pulse on the old settings with the commit held, 1 pulse on the new settings
        for (int offset = -3; offset <= 6; offset++) begin
            next_set = 1 - active_set;
            stage_set(next_set);
            reg_write(ADDR_UPDATES, 32'h0);
            plan_take(20, take_ns, take_cycle);
            fork
                transfer_at(take_ns, 1'b1, ADDR_RX_COMMIT, 32'h1, data);
                pulse_at(take_cycle + offset, 1'b0);
            join
            wait_status_clear(STATUS_PULSE_BUSY, 2000, "commit_decision pulse");
            reg_read(ADDR_UPDATES, updates);
            reg_read(ADDR_STATUS, status);
            reg_read(raw_address(0, 0, 0, 0), sum);
            reg_read(ADDR_RX + RX_ACTIVE + RX_GATE_LEN, gate_len);
            found = -1;
            for (int k = 0; k < 2; k++) begin
                if (updates == 32'(4 * set_positions[k]) && sum === 32'(set_wave(k)) && gate_len == 32'(set_gate_len[k] - 1)
                    && ((status & STATUS_RX_COMMIT_PENDING) != 0) == (k == active_set))
                    found = k == next_set ? 1 : 0;
            end
            outcome.push_back(found);
            if (found < 0)
                fail($sformatf("commit_decision offset %0d: UPDATES %0d, sum %h, active GATE_LEN %0d, STATUS %h", offset, updates, sum, gate_len, status));

            // a held commit is carried out on the empty point and loads at the next wake
            clear_point();
            if (found == 0) begin
                expect_bits(ADDR_STATUS, STATUS_RX_COMMIT_PENDING, 32'h0, "commit_decision: held commit after CLEAR_POINT");
                wait_pulse(1'b0);
                clear_point();
            end
            active_set = next_set;
            expect_set(active_set);
        end
        check_sweep("commit_decision", outcome, 1);
    endtask

    // load_write: staging writes after RX_COMMIT (against the master's rules)
    task automatic conflict_load_write();
        logic [31:0] data;
        logic [31:0] active;
        logic [31:0] staged;
        logic [31:0] old_delay;
        logic [31:0] new_delay;
        real take_ns;
        longint take_cycle;
        int outcome [$];

        note("conflicts load_write");

        // classes: 0 the wake loads first (or in the same cycle), 1 the write reaches the partition first
        for (int offset = -4; offset <= 5; offset++) begin
            old_delay = 32'(6 + offset + 4);
            new_delay = old_delay + 32'd12;
            reg_write(ADDR_RX + 16'hC0 + RX_DELAY, old_delay);
            reg_write(ADDR_RX_COMMIT, 32'h1);
            plan_take(20, take_ns, take_cycle);
            fork
                transfer_at(take_ns, 1'b1, ADDR_RX + 16'hC0 + RX_DELAY, new_delay, data);
                pulse_at(take_cycle + offset, 1'b0);
            join
            wait_status_clear(STATUS_PULSE_BUSY, 2000, "load_write pulse");
            reg_read(ADDR_RX + 16'hC0 + RX_ACTIVE + RX_DELAY, active);
            reg_read(ADDR_RX + 16'hC0 + RX_DELAY, staged);
            if (staged !== new_delay) begin
                outcome.push_back(-1);
                fail($sformatf("load_write offset %0d: staged DELAY %h, expected %h", offset, staged, new_delay));
            end else if (active === new_delay) outcome.push_back(1);
            else if (active === old_delay) outcome.push_back(0);
            else begin
                outcome.push_back(-1);
                fail($sformatf("load_write offset %0d: active DELAY %h, neither %h nor %h", offset, active, old_delay, new_delay));
            end
            clear_point();
        end
        check_sweep("load_write", outcome, 1);

        // the top's AVG_COUNT takes a write only before the commit is carried out
        reg_write(ADDR_CONTROL, CONTROL_ENABLE);
        reg_write(ADDR_AVG_COUNT, 32'h0);
        reg_write(ADDR_RX_COMMIT, 32'h1);
        reg_write(ADDR_AVG_COUNT, 32'h3);
        expect_reg(ADDR_AVG_COUNT, 32'h3, "load_write: AVG_COUNT reads the written value");
        send_point();
        expect_bits(ADDR_STATUS, STATUS_POINT_CLOSED, STATUS_POINT_CLOSED, "load_write: AVG_COUNT written after the commit is not taken");
        reg_write(ADDR_RX_COMMIT, 32'h1);
        reg_write(ADDR_AVG_COUNT, 32'h1);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR_POINT);
        expect_bits(ADDR_STATUS, STATUS_RX_COMMIT_PENDING | STATUS_POINT_CLOSED, 32'h0, "load_write: commit carried out on the cleared point");
        send_point();
        expect_bits(ADDR_STATUS, STATUS_POINT_CLOSED, 32'h0, "load_write: AVG_COUNT written before the commit is carried out");
        send_point();
        expect_bits(ADDR_STATUS, STATUS_POINT_CLOSED, STATUS_POINT_CLOSED, "load_write: point of two pulses per direction");
        reg_write(ADDR_CONTROL, 32'(conflict_control | CONTROL_CLEAR_POINT));
        commit_average(4);
    endtask

    // status_clear and refused_clear: W1C and a clearing write against a refused pulse
    task automatic conflict_refused_clears();
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] refused;
        real take_ns;
        longint take_cycle;
        int flag_outcome [$];
        int count_outcome [$];

        note("conflicts status_clear, refused_clear");
        reg_write(ADDR_CONTROL, CONTROL_CORRECT);
        reg_write(ADDR_REFUSED, 32'h0);
        for (int offset = -4; offset <= 4; offset++) begin
            reg_write(ADDR_STATUS, STATUS_REFUSED);
            plan_take(20, take_ns, take_cycle);
            fork
                transfer_at(take_ns, 1'b1, ADDR_STATUS, STATUS_REFUSED, data);
                pulse_at(take_cycle + offset, 1'b0);
            join
            clk_wait(4);
            reg_read(ADDR_STATUS, status);
            flag_outcome.push_back((status & STATUS_REFUSED) != 0);
        end
        check_sweep("status_clear", flag_outcome, 1);
        expect_reg(ADDR_REFUSED, 32'd9, "status_clear: every refused pulse counted");

        for (int offset = -4; offset <= 4; offset++) begin
            plan_take(20, take_ns, take_cycle);
            fork
                transfer_at(take_ns, 1'b1, ADDR_REFUSED, 32'h0, data);
                pulse_at(take_cycle + offset, 1'b0);
            join
            clk_wait(4);
            reg_read(ADDR_REFUSED, refused);
            if (refused > 1) fail($sformatf("refused_clear offset %0d: REFUSED %0d after the clearing write", offset, refused));
            count_outcome.push_back(int'(refused));
            wait_pulse(1'b0);
        end
        check_sweep("refused_clear", count_outcome, 1);
        reg_write(ADDR_CONTROL, 32'(conflict_control));
        reg_write(ADDR_REFUSED, 32'h0);
        reg_write(ADDR_STATUS, STATUS_REFUSED);
    endtask

    // update_reads and update_clear: UPDATES and UPDATE_CYCLES during a run
    // of updates, one cycle of four per clk cycle at R 1, S 1, P 512
    task automatic conflict_update_counters();
        logic [31:0] data;
        logic [31:0] updates [$];
        logic [31:0] cycles [$];
        logic [31:0] value;
        logic [31:0] cleared [2][2];
        logic [31:0] earlier;
        logic [31:0] later;
        longint pulse_cycle;
        real take_ns;
        longint take_cycle;
        int inside_run;

        note("conflicts update_reads");
        clear_point();
        reg_write(ADDR_UPDATES, 32'h0);
        reg_write(ADDR_UPDATE_CYCLES, 32'h0);
        send_pulse(1'b0, pulse_cycle);
        while (clk_cycle < pulse_cycle + pulse_cycles()) begin
            reg_read(ADDR_UPDATES, value);
            updates.push_back(value);
            reg_read(ADDR_UPDATE_CYCLES, value);
            cycles.push_back(value);
        end
        reg_read(ADDR_UPDATES, value);
        updates.push_back(value);
        inside_run = 0;
        foreach (cycles[i]) begin
            if (updates[i] % 4 != 0) fail($sformatf("update_reads: UPDATES %0d is no multiple of 4", updates[i]));
            if (updates[i] / 4 > cycles[i] || cycles[i] > updates[i + 1] / 4)
                fail($sformatf("update_reads: UPDATES %0d, UPDATE_CYCLES %0d, UPDATES %0d in that order", updates[i], cycles[i], updates[i + 1]));
            if (cycles[i] > 0 && cycles[i] < 512) inside_run++;
        end
        if (inside_run < 2) fail($sformatf("update_reads: %0d reads during the updates", inside_run));
        if (updates[updates.size() - 1] != 32'd2048) fail($sformatf("update_reads: UPDATES %0d after the pulse", updates[updates.size() - 1]));

        note("conflicts update_clear");
        for (int counter = 0; counter < 2; counter++) begin
            for (int offset = 0; offset < 2; offset++) begin
                clear_point();
                reg_write(ADDR_UPDATES, 32'h0);
                reg_write(ADDR_UPDATE_CYCLES, 32'h0);
                plan_take(300, take_ns, take_cycle);
                pulse_cycle = take_cycle - 250 + offset;
                fork
                    transfer_at(take_ns, 1'b1, counter == 0 ? ADDR_UPDATES : ADDR_UPDATE_CYCLES, 32'h0, data);
                    pulse_at(pulse_cycle, 1'b0);
                join
                clk_wait_until(pulse_cycle + pulse_cycles());
                reg_read(ADDR_UPDATES, cleared[counter][0]);
                reg_read(ADDR_UPDATE_CYCLES, cleared[counter][1]);
                if (counter == 0 && (cleared[0][1] != 32'd512 || cleared[0][0] % 4 != 0 || cleared[0][0] == 0 || cleared[0][0] >= 32'd2048))
                    fail($sformatf("update_clear offset %0d: UPDATES %0d, UPDATE_CYCLES %0d after clearing UPDATES", offset, cleared[0][0], cleared[0][1]));
                if (counter == 1 && (cleared[1][0] != 32'd2048 || cleared[1][1] == 0 || cleared[1][1] >= 32'd512))
                    fail($sformatf("update_clear offset %0d: UPDATES %0d, UPDATE_CYCLES %0d after clearing UPDATE_CYCLES", offset, cleared[1][0], cleared[1][1]));
                // a pulse one cycle later leaves one more cycle of updates after the clear
                later = counter == 0 ? cleared[0][0] : cleared[1][1];
                if (offset == 1 && later != earlier + (counter == 0 ? 32'd4 : 32'd1))
                    fail($sformatf("update_clear: counter %0d read %0d after the clear, then %0d with the pulse one cycle later",
                                   counter, earlier, later));
                earlier = later;
            end
        end
    endtask

    // word_across_load: active FREQ bytes read while a wake loads a new word
    task automatic conflict_word_across_load();
        logic [31:0] word [2];
        logic [31:0] data;
        logic [7:0] bytes [4];
        real take_ns;
        longint take_cycle;
        int current;
        int shifts [5];
        int switched;
        int mixed;

        note("conflicts word_across_load");
        word = '{32'h1234_5678, 32'h9ABC_DEF1};
        shifts = '{-30, 20, 66, 112, 200};
        current = 0;
        mixed = 0;
        foreach (shifts[trial]) begin
            clear_point();
            for (int b = 0; b < 4; b++) begin
                reg_write(ADDR_RX + RX_FREQ + 16'(b), 32'(word[1 - current][8*b +: 8]));
                reg_write(ADDR_RX + RX_OFFSET + 16'(b), 32'((-word[1 - current]) >> (8 * b) & 32'hFF));
            end
            reg_write(ADDR_RX_COMMIT, 32'h1);
            plan_take(40, take_ns, take_cycle);
            fork
                begin
                    transfer_at(take_ns, 1'b0, ADDR_RX + RX_ACTIVE + RX_FREQ, '0, data);
                    bytes[0] = data[7:0];
                    for (int b = 1; b < 4; b++) begin
                        reg_read(ADDR_RX + RX_ACTIVE + RX_FREQ + 16'(b), data);
                        bytes[b] = data[7:0];
                    end
                end
                pulse_at(take_cycle + shifts[trial], 1'b0);
            join
            // bytes are read in order, so once one is new the later ones are too
            switched = 0;
            for (int b = 0; b < 4; b++) begin
                if (bytes[b] === word[1 - current][8*b +: 8]) switched = 1;
                else if (bytes[b] !== word[current][8*b +: 8] || switched != 0)
                    fail($sformatf("word_across_load trial %0d: byte %0d read %h (old word %h, new word %h)", trial, b, bytes[b], word[current], word[1 - current]));
            end
            if (bytes[0] === word[current][7:0] && bytes[3] === word[1 - current][31:24]) mixed++;
            if (trial == 0 && bytes[0] !== word[1 - current][7:0]) fail("word_across_load: old byte read after the wake");
            if (trial == 4 && bytes[3] !== word[current][31:24]) fail("word_across_load: new byte read before the wake");
            wait_status_clear(STATUS_PULSE_BUSY, 2000, "word_across_load pulse");
            current = 1 - current;
        end
        if (mixed < 2) fail($sformatf("word_across_load: %0d words mixed old and new bytes", mixed));
    endtask

    // staggered_resets: one reset asserted while the other is already low
    task automatic conflict_staggered_resets();
        logic [31:0] data;
        logic [31:0] after;
        int status;
        int completed;
        string what;

        note("conflicts staggered_resets");
        completed = 0;
        for (int order = 0; order < 2; order++) begin
            for (int offset = 0; offset <= 24; offset += 3) begin
                if (order == 0) what = "rst_n";
                else what = "reg_rst_n";
                what = $sformatf("staggered_resets, %s first, %0d cycles into a write", what, offset);
                fork
                    reg_transfer(1'b1, RESET_TARGET, 32'h0302_4000 + offset, data, status);
                    begin
                        wait (reg_req == 1'b1);
                        clk_wait(offset);
                        reset_assert_ns = $realtime;
                        if (order == 0) rst_n = 1'b0;
                        else reg_rst_n = 1'b0;
                        #(STAGGER_NS);
                        if (order == 0) reg_rst_n = 1'b0;
                        else rst_n = 1'b0;
                        // each held for its minimum from its own assertion
                        fork
                            #(order == 0 ? reset_length_ns() - STAGGER_NS : reset_length_ns()) rst_n = 1'b1;
                            #(order == 0 ? RST_MIN_REG_CYCLES * REG_PERIOD_NS : RST_MIN_REG_CYCLES * REG_PERIOD_NS - STAGGER_NS) reg_rst_n = 1'b1;
                        join
                    end
                join
                if (ack_rise_ns >= 0.0 && ack_rise_ns < reset_assert_ns) completed++;
                else if (status == TRANSFER_DONE) fail({what, ": acknowledged"});

                // a stale acknowledge would answer this first read
                reg_read(ADDR_ID, after);
                if (after !== ID_VALUE) fail($sformatf("%s: first read after the resets gave %h", what, after));
                reg_read(RESET_TARGET, after);
                if (after !== 32'h0) fail($sformatf("%s: target %h after both resets", what, after));
            end
        end
        if (completed > 4) fail($sformatf("staggered_resets: %0d writes finished before the first reset", completed));
    endtask

    // release_order: both resets, then each one released first
    task automatic conflict_release_order();
        logic [31:0] data;
        int status;
        real released_ns;
        string what;

        note("conflicts release_order");
        for (int delay = 0; delay <= 2; delay += 2) begin
            what = $sformatf("release_order, reg_rst_n first, request %0d reg_clk cycles after it", delay);
            clk_wait(3);
            reset_assert_ns = $realtime;
            rst_n = 1'b0;
            reg_rst_n = 1'b0;
            #(RST_MIN_REG_CYCLES * REG_PERIOD_NS) reg_rst_n = 1'b1;
            released_ns = -1.0;
            fork
                begin
                    repeat (delay) reg_cycle();
                    reg_transfer(1'b1, RESET_TARGET, 32'h0701_4300 + delay, data, status);
                end
                begin
                    #(6 * REG_PERIOD_NS);
                    rst_n = 1'b1;
                    released_ns = $realtime;
                end
            join
            if (status != TRANSFER_DONE) fail({what, ": not completed"});
            if (ack_rise_ns < released_ns) fail({what, ": acknowledged before rst_n ended"});
            expect_reg(RESET_TARGET, 32'h0701_4300 + delay, what);
        end

        for (int offset = 0; offset <= 18; offset += 9) begin
            what = $sformatf("release_order, rst_n first, %0d cycles into a write", offset);
            reg_write(RESET_TARGET, 32'h0A00_1234);
            fork
                reg_transfer(1'b1, RESET_TARGET, 32'h0601_7900 + offset, data, status);
                begin
                    wait (reg_req == 1'b1);
                    clk_wait(offset);
                    reset_assert_ns = $realtime;
                    rst_n = 1'b0;
                    reg_rst_n = 1'b0;
                    #(reset_length_ns()) rst_n = 1'b1;
                    #(4 * REG_PERIOD_NS) reg_rst_n = 1'b1;
                end
            join
            if (ack_rise_ns >= reset_assert_ns) fail({what, ": acknowledged"});
            expect_reg(ADDR_ID, ID_VALUE, {what, ", first read after reg_rst_n"});
            expect_reg(RESET_TARGET, 32'h0, what);
        end
    endtask

    task automatic run_conflicts();
        power_up();
        clear_results();
        drive_lanes();
        configure(2, 8, 4, 0, 4, 1);
        load_terms();
        wait_status_clear(STATUS_RX_COMMIT_PENDING, 2000, "RX_COMMIT");
        reg_write(ADDR_CONTROL, 32'(conflict_control));

        // engine cases at N 1
        conflict_stream_tail();
        conflict_correct_cleared();
        conflict_term_commit_twice();
        conflict_clear_in_engine();
        conflict_term_commit_start();
        conflict_term_write_armed();
        conflict_start_during_read();
        conflict_engine_cycles_read();
        conflict_commit_start();

        // pulse and commit cases at N 4, no point closes
        commit_average(4);
        conflict_enable_in_flight();
        conflict_clear_in_flight();
        conflict_clear_in_decision();
        conflict_commit_access();
        conflict_commit_decision();
        conflict_load_write();
        conflict_refused_clears();

        // counters and words at R 1, S 1, P 512
        reg_write(ADDR_BROADCAST + RX_RATE, 32'h0);
        reg_write(ADDR_BROADCAST + RX_GATE_LEN, 32'h0);
        reg_write(ADDR_BROADCAST + RX_POSITIONS_LO, 32'hFF);
        reg_write(ADDR_BROADCAST + RX_POSITIONS_HI, 32'h1);
        reg_write(ADDR_RX_COMMIT, 32'h1);
        cfg_rate = 1;
        cfg_gate_len = 1;
        cfg_positions = 512;
        conflict_update_counters();
        conflict_word_across_load();

        conflict_staggered_resets();
        conflict_release_order();
        if (beat_count != expect_beats) fail($sformatf("%0d result beats, expected %0d", beat_count, expect_beats));
    endtask

    // RESET AT THE ACKNOWLEDGE RUN
    // Both clocks return to the same phase every few reg_clk cycles (87 at
    // 8.7 ns). Every trial starts its write at the phase of the calibration
    // write, so its acknowledge falls due on the same edge.
    localparam real RESET_ACK_HOLD_NS = 200.0;
    localparam real RESET_ACK_STEP_NS = 0.1;
    localparam int RESET_ACK_STEPS_BEFORE = 800;        // two reg_clk cycles
    localparam int RESET_ACK_STEPS_AFTER = 20;          // until the master sees reg_ack
    localparam int REG_ACK_LIMIT = 7;                   // reg_clk cycles from reg_req
    localparam logic [31:0] RESET_ACK_DATA = 32'h123;

    int ack_rises = 0;

    always @(posedge reg_ack) ack_rises++;

    function automatic longint reg_edge_index(real time_ns);
        return longint'($floor((time_ns - REG_START_NS) / REG_PERIOD_NS + 0.5));
    endfunction

    function automatic int phase_cycles();
        real clk_cycles;
        real remainder;
        for (int cycles = 1; cycles <= 1000; cycles++) begin
            clk_cycles = cycles * REG_PERIOD_NS / clk_period_ns;
            remainder = clk_cycles - $floor(clk_cycles + 0.5);
            if (remainder < 1.0e-6 && remainder > -1.0e-6) return cycles;
        end
        return 0;
    endfunction

    // Returns where reg_transfer starts, one reg_clk cycle before the edge
    // of the given phase at which it raises reg_req.
    task automatic wait_reg_phase(input int phase, input int cycles);
        reg_cycle();
        while ((reg_edge_index($realtime) + 1) % cycles != phase) reg_cycle();
    endtask

    function automatic real request_edge_ns();
        return REG_START_NS + (reg_edge_index($realtime) + 1) * REG_PERIOD_NS;
    endfunction

    task automatic run_reset_ack();
        logic [31:0] data;
        int status;
        int cycles;
        int phase;
        int trials;
        int acked;
        real request_ns;
        real ack_delay_ns;

        power_up();
        cycles = phase_cycles();
        if (cycles == 0) begin
            fail($sformatf("reg_clk and a clk period of %0.3f ns never return to the same phase", clk_period_ns));
            return;
        end
        phase = int'((reg_edge_index($realtime) + 2) % cycles);

        // calibration
        wait_reg_phase(phase, cycles);
        request_ns = request_edge_ns();
        reg_transfer(1'b1, ADDR_GATE_DELAY, RESET_ACK_DATA, data, status);
        if (status != TRANSFER_DONE) begin
            fail("calibration write not completed");
            return;
        end
        ack_delay_ns = ack_rise_ns - request_ns;
        expect_reg(ADDR_GATE_DELAY, RESET_ACK_DATA, "calibration write");
        note($sformatf("reg_ack rises %0.1f ns after the reg_req edge, at phase %0d of %0d reg_clk cycles",
                       ack_delay_ns, phase, cycles));

        trials = 0;
        acked = 0;
        for (int step = -RESET_ACK_STEPS_BEFORE; step < RESET_ACK_STEPS_AFTER; step++) begin
            reset_ack_trial(phase, cycles, ack_delay_ns, step * RESET_ACK_STEP_NS, acked);
            trials++;
        end
        note($sformatf("%0d trials, %0d with the write acknowledged before rst_n", trials, acked));
        if (acked == 0 || acked == trials) fail("the rst_n sweep did not cross the acknowledge edge");
    endtask

    task automatic reset_ack_trial(input int phase, input int cycles, input real ack_delay_ns, input real offset_ns,
                                   inout int acked);
        logic [31:0] data;
        int status;
        int rises;
        int acked_first;
        real ack_ns;
        real fall_ns;
        real release_ns;
        real early_ns;
        string what;

        what = $sformatf("rst_n %0.1f ns from the acknowledge edge", offset_ns);
        wait_reg_phase(phase, cycles);
        ack_ns = request_edge_ns() + ack_delay_ns;
        fall_ns = ack_ns + offset_ns;
        rises = ack_rises;
        release_ns = -1.0;

        fork
            reg_transfer(1'b1, ADDR_GATE_DELAY, RESET_ACK_DATA, data, status);
            begin
                #(fall_ns - $realtime);
                reset_assert_ns = $realtime;
                rst_n = 1'b0;
                #(RESET_ACK_HOLD_NS);
                rst_n = 1'b1;
                release_ns = $realtime;
            end
        join

        // rst_n falling at the acknowledge edge may go either way
        acked_first = ack_rise_ns >= 0.0 && ack_rise_ns <= reset_assert_ns;
        if (acked_first != 0) acked++;

        // the write in flight
        early_ns = ack_rise_ns - ack_ns;
        if (status != TRANSFER_DONE) fail({what, ": write not completed"});
        if (acked_first != 0 && (early_ns > 0.0005 || early_ns < -0.0005))
            fail($sformatf("%s: acknowledged at %0.3f ns, the calibration gives %0.3f ns", what, ack_rise_ns, ack_ns));
        if (acked_first != 0 && $realtime > release_ns) fail({what, ": write still in flight when rst_n ended"});
        if (acked_first == 0 && offset_ns > 0.0) fail({what, ": not acknowledged on the calibrated edge"});
        if (acked_first == 0 && ack_rise_ns <= release_ns) fail({what, ": write acknowledged before rst_n ended"});
        if (acked_first == 0 && ack_rise_ns > release_ns + REG_ACK_LIMIT * REG_PERIOD_NS)
            fail($sformatf("%s: write acknowledged %0.1f ns after rst_n ended", what, ack_rise_ns - release_ns));

        // A read in the first reg_clk cycle after the release, or after the
        // write when that is performed after the reset.
        reg_transfer(1'b0, ADDR_GATE_DELAY, '0, data, status);
        if (status != TRANSFER_DONE) fail({what, ": read not completed"});
        else if (data !== (acked_first != 0 ? 32'h4 : RESET_ACK_DATA))
            fail($sformatf("%s: GATE_DELAY %h, expected %h", what, data, acked_first != 0 ? 32'h4 : RESET_ACK_DATA));
        if (last_latency > REG_ACK_LIMIT) fail($sformatf("%s: read acknowledged after %0d reg_clk cycles", what, last_latency));
        if (ack_rises - rises != 2) fail($sformatf("%s: %0d acknowledges for one write and one read", what, ack_rises - rises));
    endtask

    // RESET DURING BANK WRITES RUN
    // R 1 and S 1 give one wave per receiver and cycle, so all four banks of
    // the direction write in every cycle of the update phase.
    localparam int WRITES_POSITIONS = 16;
    localparam int WRITES_PHASES = 8;

    task automatic run_reset_writes();
        power_up();
        drive_lanes();
        for (int phase = 0; phase < WRITES_PHASES; phase++) reset_writes_trial(phase % 2, phase);
    endtask

    task automatic reset_writes_trial(input int direction, input int phase);
        longint pulse_cycle;
        longint cut_cycle;
        real fall_ns;
        string what;

        what = $sformatf("rst_n at phase %0d of %0d of a write cycle, direction %0d", phase, WRITES_PHASES, direction);
        note(what);
        configure(1, 1, WRITES_POSITIONS, 0, 4, 4);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE);
        wait_status_clear(STATUS_RX_COMMIT_PENDING, 2000, {what, ", RX_COMMIT"});

        // The first pulse after a reset writes its sums, and the second adds.
        wait_pulse(1'(direction));
        expect_raw(direction, 1, 0, {what, ", first pulse"});
        expect_raw(direction, 1, WRITES_POSITIONS - 1, {what, ", first pulse"});

        // Position 8 leaves the partitions in the middle of the update phase,
        // and every bank writes within 6 cycles of its wave.
        send_pulse(1'(direction), pulse_cycle);
        cut_cycle = wave_cycle(pulse_cycle, WRITES_POSITIONS / 2) + 2;
        clk_wait_until(cut_cycle - 1);
        fall_ns = clk_period_ns - CLK_DRIVE_NS + (phase + 0.5) * clk_period_ns / WRITES_PHASES;
        #(fall_ns);
        pulse_reset(1);
        expect_cut(direction, what);
    endtask

    // Each word holds one or two waves, and no word holds two waves at a
    // later position than a word that holds one.
    task automatic expect_cut(input int direction, input string what);
        logic [31:0] data;
        logic [31:0] old_sum;
        logic [31:0] new_sum;
        int first_old;
        int last_new;

        first_old = WRITES_POSITIONS;
        last_new = -1;
        for (int p = 0; p < WRITES_POSITIONS; p++) begin
            for (int r = 0; r < 4; r++) begin
                for (int c = 0; c < 2; c++) begin
                    old_sum = 32'(c == 0 ? wave_i[r] : wave_q[r]);
                    new_sum = 32'(2 * (c == 0 ? wave_i[r] : wave_q[r]));
                    reg_read(raw_address(direction, r, c, p), data);
                    if (data !== old_sum && data !== new_sum)
                        fail($sformatf("%s: receiver %0d %s position %0d holds %h, expected %h or %h",
                                       what, r, c == 0 ? "I" : "Q", p, data, old_sum, new_sum));
                    else if (old_sum == new_sum)
                        continue;
                    else if (data === new_sum)
                        last_new = p;
                    else if (p < first_old)
                        first_old = p;
                end
            end
        end
        note($sformatf("%s: two waves up to position %0d, one wave from position %0d", what, last_new, first_old));
        if (last_new > first_old) fail({what, ": the new sums are not a prefix in position order"});
        if (last_new < 0 || first_old == WRITES_POSITIONS) fail({what, ": the reset did not cut the updates"});
    endtask

    // MAIN
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_root));
        if ($test$plusargs("ready=random")) ready_random = 1;
        res_ready = 1'b1;

        case (test_name)
            "regs": begin
                cycle_limit = 400000;
                run_regs();
            end
            "resets": begin
                cycle_limit = 300000;
                run_resets();
            end
            "reset_traffic": begin
                cycle_limit = 300000;
                run_reset_traffic();
            end
            "conflicts": begin
                cycle_limit = 400000;
                run_conflicts();
            end
            "reset_ack": begin
                cycle_limit = 500000;
                run_reset_ack();
            end
            "reset_writes": begin
                cycle_limit = 200000;
                run_reset_writes();
            end
            default: run_case(test_name);
        endcase

        finish_run();
    end

endmodule
