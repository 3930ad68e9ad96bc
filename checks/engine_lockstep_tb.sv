// Lockstep of two builds of the correction engine on one random stimulus, compared at every port on every cycle.
`timescale 1ns / 1ps

module engine_lockstep_tb;

    localparam logic signed [17:0] MOST_NEGATIVE = -18'sd131072;
    localparam int RESET_MIN = 14;      // the rst_n minimum in clk cycles
    localparam int RESET_MAX = 40;

    // PORTS
    typedef struct packed {
        logic        busy;
        logic        reading;
        logic [31:0] term_rdata;
        logic        rd_req;
        logic        rd_dir;
        logic [8:0]  rd_pos;
        logic        res_valid;
        logic [47:0] res_data;
        logic [31:0] cycles;
    } ports_t;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         start = 1'b0;
    logic [8:0]   positions_m1 = '0;
    logic         term_we = 1'b0;
    logic [4:0]   term_addr = '0;
    logic [31:0]  term_wdata = '0;
    logic         rd_valid = 1'b0;
    logic [127:0] rd_i = '0;
    logic [127:0] rd_q = '0;
    logic         res_ready = 1'b1;
    ports_t       reference_ports;
    ports_t       changed_ports;

    always #5 clk = ~clk;

    // ENGINES
    prx_engine_before u_reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .positions_m1 (positions_m1),
        .busy         (reference_ports.busy),
        .reading      (reference_ports.reading),
        .term_we      (term_we),
        .term_addr    (term_addr),
        .term_wdata   (term_wdata),
        .term_rdata   (reference_ports.term_rdata),
        .rd_req       (reference_ports.rd_req),
        .rd_dir       (reference_ports.rd_dir),
        .rd_pos       (reference_ports.rd_pos),
        .rd_valid     (rd_valid),
        .rd_i         (rd_i),
        .rd_q         (rd_q),
        .res_valid    (reference_ports.res_valid),
        .res_data     (reference_ports.res_data),
        .res_ready    (res_ready),
        .cycles       (reference_ports.cycles)
    );

    prx_engine u_changed (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .positions_m1 (positions_m1),
        .busy         (changed_ports.busy),
        .reading      (changed_ports.reading),
        .term_we      (term_we),
        .term_addr    (term_addr),
        .term_wdata   (term_wdata),
        .term_rdata   (changed_ports.term_rdata),
        .rd_req       (changed_ports.rd_req),
        .rd_dir       (changed_ports.rd_dir),
        .rd_pos       (changed_ports.rd_pos),
        .rd_valid     (rd_valid),
        .rd_i         (rd_i),
        .rd_q         (rd_q),
        .res_valid    (changed_ports.res_valid),
        .res_data     (changed_ports.res_data),
        .res_ready    (res_ready),
        .cycles       (changed_ports.cycles)
    );

    // OPERANDS
    // Extremes are drawn often: zero, full scale, and negative powers of two, which
    // normalize to a mantissa of -2^17.
    function automatic logic [31:0] wave_word();
        case ($urandom_range(7))
            0: return '0;
            1: return 32'h8000_0000;
            2: return 32'h7FFF_FFFF;
            3: return -(32'd1 << $urandom_range(31));
            4: return 32'd1 << $urandom_range(30);
            5: return 32'($urandom_range(2047)) - 32'd1024;
            default: return $urandom();
        endcase
    endfunction

    function automatic logic [31:0] term_word();
        logic [17:0] mantissa;
        logic [7:0]  exponent;
        case ($urandom_range(5))
            0: mantissa = 18'(MOST_NEGATIVE);
            1: mantissa = '0;
            2: mantissa = 18'h1FFFF;
            3: mantissa = 18'h10000 | 18'($urandom_range(18'hFFFF));
            default: mantissa = 18'($urandom());
        endcase
        exponent = ($urandom_range(3) == 0) ? 8'($urandom()) : 8'($urandom_range(8)) - 8'd4;
        return {exponent, 6'($urandom()), mantissa};
    endfunction

    function automatic logic [8:0] run_length();
        case ($urandom_range(19))
            0: return 9'($urandom());
            1, 2: return 9'($urandom_range(63));
            default: return 9'($urandom_range(7));
        endcase
    endfunction

    // COVERAGE
    // Internal cases are counted in the reference engine, whose names stay fixed.
    longint cycle = 0;
    longint runs = 0;
    longint runs_done = 0;
    longint results = 0;
    longint finite_results = 0;
    longint stalls = 0;
    longint resets_in_run = 0;
    longint conversions [6];
    longint extreme_multiplicands = 0;
    longint extreme_multipliers = 0;
    longint conjugate_slots = 0;
    longint injections = 0;
    longint far_alignments = 0;
    longint reverse_alignments = 0;

    initial begin
        foreach (conversions[wave]) begin
            conversions[wave] = 0;
        end
    end

    // STIMULUS AND COMPARE
    `define LOCKSTEP_COMPARE(field) \
        if (reference_ports.field !== changed_ports.field) begin \
            $display("LOCKSTEP MISMATCH cycle %0d %s before %h after %h", cycle, `"field`", reference_ports.field, changed_ports.field); \
        end

    // Ports are compared and inputs changed on the falling edge, half a cycle away from
    // every edge of clk and of the gated branches.
    initial begin
        longint limit;
        int     reset_left;
        int     idle_left;
        int     ready_percent;
        logic   was_busy;
        longint reset_cycle;
        logic   missed;
        logic [2:0] return_pipe;

        limit = 400000;
        void'($value$plusargs("cycles=%d", limit));
        reset_left = RESET_MIN;
        idle_left = 1;
        ready_percent = 100;
        was_busy = 1'b0;
        reset_cycle = 0;
        return_pipe = '0;

        while (cycle < limit) begin
            @(negedge clk);
            cycle++;

            if (cycle > 2 && reference_ports !== changed_ports) begin
                `LOCKSTEP_COMPARE(busy)
                `LOCKSTEP_COMPARE(reading)
                `LOCKSTEP_COMPARE(term_rdata)
                `LOCKSTEP_COMPARE(rd_req)
                `LOCKSTEP_COMPARE(rd_dir)
                `LOCKSTEP_COMPARE(rd_pos)
                `LOCKSTEP_COMPARE(res_valid)
                `LOCKSTEP_COMPARE(res_data)
                `LOCKSTEP_COMPARE(cycles)
                $display("LOCKSTEP FAIL at cycle %0d in run %0d (positions_m1 %0d, res_ready %0d%%), %0d cycles after the last reset",
                         cycle, runs, positions_m1, ready_percent, cycle - reset_cycle);
                $fatal(1, "ports differ");
            end

            // observed state
            if (rst_n) begin
                if (reference_ports.res_valid && res_ready) begin
                    results++;
                    if (!(reference_ports.res_data[43:36] inside {8'h7F, 8'h80})) begin
                        finite_results++;
                    end
                end
                if (u_reference.stall) begin
                    stalls++;
                end
                if (u_reference.convert_valid && u_reference.convert_wave < 3'd6) begin
                    conversions[u_reference.convert_wave]++;
                end
                if (u_reference.slot_valid && (u_reference.mul_a_re == MOST_NEGATIVE || u_reference.mul_a_im == MOST_NEGATIVE)) begin
                    extreme_multiplicands++;
                end
                if (u_reference.slot_valid && (u_reference.mul_b_re == MOST_NEGATIVE || u_reference.mul_b_im == MOST_NEGATIVE)) begin
                    extreme_multipliers++;
                end
                if (u_reference.slot_second && u_reference.mul_signs == 4'b1110) begin
                    conjugate_slots++;
                end
                if (u_reference.sum_inject) begin
                    injections++;
                end
                if (u_reference.add_valid && (u_reference.u_adder.difference > 31 || u_reference.u_adder.difference < -31)) begin
                    far_alignments++;
                end
                if (u_reference.add_valid && u_reference.u_adder.difference < 0) begin
                    reverse_alignments++;
                end
                if (was_busy && !reference_ports.busy) begin
                    runs_done++;
                end
            end
            was_busy = reference_ports.busy && rst_n;

            // reset, in runs more often than between them
            start = 1'b0;
            if (reset_left > 0) begin
                reset_left--;
                rst_n = (reset_left == 0);
                reset_cycle = cycle;
                idle_left = $urandom_range(20, 1);
            end else if ($urandom_range(reference_ports.busy ? 4999 : 19999) == 0) begin
                rst_n = 1'b0;
                reset_left = $urandom_range(RESET_MAX, RESET_MIN);
                if (reference_ports.busy) begin
                    resets_in_run++;
                end
            end

            // runs
            if (rst_n && !reference_ports.busy && !reference_ports.reading) begin
                if (idle_left > 0) begin
                    idle_left--;
                end else begin
                    start = 1'b1;
                    positions_m1 = run_length();
                    ready_percent = ($urandom_range(3) == 0) ? 100 : 10 * $urandom_range(9, 1);
                    idle_left = $urandom_range(20, 1);
                    runs++;
                end
            end
            res_ready = ($urandom_range(99) < ready_percent);

            // term writes and reads
            term_we = ($urandom_range(31) == 0);
            term_addr = 5'($urandom());
            term_wdata = term_word();

            // bank returns, three cycles after each request
            rd_valid = return_pipe[2] && rst_n;
            return_pipe = rst_n ? {return_pipe[1:0], reference_ports.rd_req} : 3'b000;
            for (int lane = 0; lane < 4; lane++) begin
                rd_i[32 * lane +: 32] = wave_word();
                rd_q[32 * lane +: 32] = wave_word();
            end
        end

        // SUMMARY
        $display("LOCKSTEP COVER runs %0d finished %0d results %0d finite %0d stalls %0d resets_in_run %0d", runs, runs_done,
                 results, finite_results, stalls, resets_in_run);
        $display("LOCKSTEP COVER conversions %0d %0d %0d %0d %0d %0d", conversions[0], conversions[1], conversions[2],
                 conversions[3], conversions[4], conversions[5]);
        $display("LOCKSTEP COVER extreme_multiplicands %0d extreme_multipliers %0d conjugate_slots %0d injections %0d",
                 extreme_multiplicands, extreme_multipliers, conjugate_slots, injections);
        $display("LOCKSTEP COVER far_alignments %0d reverse_alignments %0d", far_alignments, reverse_alignments);
        missed = runs_done == 0 || finite_results == 0 || stalls == 0 || resets_in_run == 0 || extreme_multiplicands == 0
            || extreme_multipliers == 0 || conjugate_slots == 0 || injections == 0 || far_alignments == 0 || reverse_alignments == 0;
        foreach (conversions[wave]) begin
            missed |= conversions[wave] == 0;
        end
        if (missed) begin
            $display("LOCKSTEP FAIL: the stimulus missed a case that it must cover");
            $fatal(1, "coverage");
        end
        $display("LOCKSTEP PASS %0d cycles, every port equal on every cycle", cycle);
        $finish;
    end

endmodule
