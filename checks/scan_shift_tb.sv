// Scan shift testbench: flushes known patterns through every chain of a netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real PERIOD = 40.0;

    function automatic int longest();
        int result = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            result = LENGTH[chain] > result ? LENGTH[chain] : result;
        end
        return result;
    endfunction

    localparam int SPAN = longest();
    localparam int CYCLES = 4 * SPAN;

    // PATTERN
    // Per chain: alternating bits, a walking one, pseudo-random bits and a
    // zero flush, each one chain span long. The position of the one and the
    // random bits depend on the chain, so swapped chains do not match.
    function automatic logic pattern(int chain, int cycle);
        int step;
        logic [31:0] hash;
        if (cycle < 0) begin
            return 1'bx;
        end
        if (cycle < SPAN) begin
            return logic'((cycle + chain) % 2);
        end
        step = cycle - SPAN;
        if (step < SPAN) begin
            return logic'(step == 1 + chain);
        end
        step = step - SPAN;
        if (step < SPAN) begin
            hash = 32'(step) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2c1b3c6d;
            return hash[16];
        end
        return 1'b0;
    endfunction

    // DESIGN
    logic        clock;
    logic        scan_en;
    logic        test_mode;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
    prx_top dut (
        .clk            (clock),
        .rst_n          (1'b1),
        .reg_clk        (clock),
        .reg_rst_n      (1'b1),
        .adc_a1         (16'd0),
        .adc_b1         (16'd0),
        .adc_a2         (16'd0),
        .adc_b2         (16'd0),
        .sync_pulse     (1'b0),
        .sync_dir       (1'b0),
        .sync_nco_reset (1'b0),
        .res_data       (),
        .res_valid      (),
        .res_ready      (1'b0),
        .reg_req        (1'b0),
        .reg_we         (1'b0),
        .reg_addr       (16'd0),
        .reg_wdata      (32'd0),
        .reg_ack        (),
        .reg_rdata      (),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    prx_rx dut (
        .clk        (clock),
        .rst_n      (1'b1),
        .adc_data   (16'd0),
        .rx_wake    (1'b0),
        .gate_start (1'b0),
        .nco_reset  (1'b0),
        .wave_valid (),
        .wave_pos   (),
        .wave_i     (),
        .wave_q     (),
        .cfg_we     (1'b0),
        .cfg_addr   (6'd0),
        .cfg_wdata  (8'd0),
        .cfg_rdata  (),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // SHIFT
    // scan_in changes with the clock low and scan_out is sampled 1 ns before
    // the rising edge, so a chain of L flops gives out[t] = in[t - L].
    logic captured [CHAINS][CYCLES];
    int failures;

    initial begin
        clock = 1'b0;
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_in = '0;
        failures = 0;
        #1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern(chain, cycle);
            end
            #(PERIOD / 2 - 1.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                captured[chain][cycle] = scan_out[chain];
            end
            #1.0 clock = 1'b1;
            #(PERIOD / 2) clock = 1'b0;
        end

        // COMPARE
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            int errors;
            int first_error;
            int measured;
            length = LENGTH[chain];
            errors = 0;
            first_error = -1;
            for (int cycle = length; cycle < CYCLES; cycle++) begin
                if (captured[chain][cycle] !== pattern(chain, cycle - length)) begin
                    if (first_error < 0) begin
                        first_error = cycle;
                    end
                    errors++;
                end
            end

            // The shift at which scan_out matches the pattern is searched
            // independently of the traced length, over at least a span of bits.
            measured = -1;
            for (int shift = 0; shift <= CYCLES - SPAN && measured < 0; shift++) begin
                bit match;
                match = 1'b1;
                for (int cycle = shift; cycle < CYCLES && match; cycle++) begin
                    match = captured[chain][cycle] === pattern(chain, cycle - shift);
                end
                if (match) begin
                    measured = shift;
                end
            end

            if (length == 0 || errors > 0 || measured != length) begin
                failures++;
                $display("chain %0d length %0d measured %0d compared %0d mismatches %0d first at cycle %0d FAIL",
                         chain, length, measured, CYCLES - length, errors, first_error);
            end else begin
                $display("chain %0d length %0d measured %0d compared %0d mismatches 0 ok",
                         chain, length, measured, CYCLES - length);
            end
        end

        // MACRO ENABLES
        if (scan_shift_pkg::macros != MACROS || scan_shift_pkg::enable_errors != 0) begin
            failures++;
            $display("macros %0d of %0d, enable errors %0d FAIL",
                     scan_shift_pkg::macros, MACROS, scan_shift_pkg::enable_errors);
        end else begin
            $display("macros %0d of %0d, enables low throughout ok", scan_shift_pkg::macros, MACROS);
        end

        if (failures > 0) begin
            $fatal(1, "scan shift failed: %0d errors over %0d cycles", failures, CYCLES);
        end
        $display("scan shift passed: %0d chains, %0d cycles of %0.0f ns", CHAINS, CYCLES, PERIOD);
        $finish;
    end

endmodule
