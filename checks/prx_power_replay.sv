// Replays a recorded run of the top's pins on the prx_top netlist and dumps its activity in one window.
`timescale 1ns / 1ps

module prx_power_replay;

    localparam int MAX_EVENTS = 65536;

    // PINS
    reg         clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         reg_rst_n = 1'b1;
    reg  [15:0] adc_a1 = 16'd0;
    reg  [15:0] adc_b1 = 16'd0;
    reg  [15:0] adc_a2 = 16'd0;
    reg  [15:0] adc_b2 = 16'd0;
    reg         sync_pulse = 1'b0;
    reg         sync_dir = 1'b0;
    reg         sync_nco_reset = 1'b0;
    wire [47:0] res_data;
    wire        res_valid;
    reg         res_ready = 1'b0;
    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    reg  [23:0] scan_in = 24'd0;
    wire [23:0] scan_out;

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

    // OBSERVED OUTPUTS
    reg [47:0] seen_beat [MAX_EVENTS];
    reg [31:0] seen_ack [MAX_EVENTS];
    integer    seen_beats = 0;
    integer    seen_acks = 0;

    always @(posedge clk) begin
        if (rst_n && res_valid === 1'b1 && res_ready && seen_beats < MAX_EVENTS) begin
            seen_beat[seen_beats] = res_data;
            seen_beats = seen_beats + 1;
        end
    end

    // Only a clean rise counts, not the unknown reg_ack before reset, and the
    // read data is taken 1 ns later, as in the recorded run.
    reg ack_before = 1'bx;

    always @(reg_ack) begin
        if (ack_before === 1'b0 && reg_ack === 1'b1) begin
            #1.0;
            if (seen_acks < MAX_EVENTS) seen_ack[seen_acks] = reg_rdata;
            seen_acks = seen_acks + 1;
        end
        ack_before = reg_ack;
    end

    // REPLAY
    // Input changes are applied at their recorded times. Beats and
    // acknowledges recorded up to the end of the window must come out of the
    // netlist in the same order and with the same data.
    reg [47:0]    want_beat [MAX_EVENTS];
    reg [32:0]    want_ack [MAX_EVENTS];
    integer       want_beats = 0;
    integer       want_acks = 0;
    reg [147:0]   pins;
    reg [47:0]    value;
    reg [8*8-1:0] kind;
    reg [8*256-1:0] trace_name;
    reg [8*256-1:0] vcd_name;
    real          from_ns;
    real          to_ns;
    real          event_ns;
    longint       event_ps;
    integer       trace_file;
    integer       fields;
    integer       errors = 0;

    initial begin
        if (!$value$plusargs("pin_trace=%s", trace_name)
            || !$value$plusargs("vcd=%s", vcd_name)
            || !$value$plusargs("from_ns=%f", from_ns)
            || !$value$plusargs("to_ns=%f", to_ns)) begin
            $display("REPLAY ERROR: needs +pin_trace, +vcd, +from_ns and +to_ns");
            $finish;
        end
        trace_file = $fopen(trace_name, "r");
        if (trace_file == 0) begin
            $display("REPLAY ERROR: cannot read %0s", trace_name);
            $finish;
        end

        forever begin
            fields = $fscanf(trace_file, "%s %d %h\n", kind, event_ps, pins);
            if (fields != 3) break;
            event_ns = event_ps / 1000.0;
            if (event_ns > to_ns) break;
            if (kind == "P") begin
                if (event_ns > $realtime) #(event_ns - $realtime);
                {clk, reg_clk, rst_n, reg_rst_n, adc_a1, adc_b1, adc_a2, adc_b2,
                 sync_pulse, sync_dir, sync_nco_reset, res_ready, reg_req, reg_we,
                 reg_addr, reg_wdata, scan_en, test_mode, scan_in} = pins;
            end else if (kind == "B") begin
                if (want_beats < MAX_EVENTS) want_beat[want_beats] = pins[47:0];
                want_beats = want_beats + 1;
            end else if (kind == "A") begin
                if (want_acks < MAX_EVENTS) want_ack[want_acks] = pins[32:0];
                want_acks = want_acks + 1;
            end else begin
                $display("REPLAY ERROR: unknown trace line kind %0s", kind);
                errors = errors + 1;
            end
        end
        $fclose(trace_file);
        if (event_ns < to_ns) begin
            $display("REPLAY ERROR: the trace ends at %0.1f ns, before the window ends at %0.1f ns", event_ns, to_ns);
            errors = errors + 1;
        end
        if (to_ns > $realtime) #(to_ns - $realtime);
        $dumpflush;
        finish_replay();
    end

    // Every cell's pins are dumped, because activity is annotated by pin.
    initial begin
        #(from_ns);
        $dumpfile(vcd_name);
        $dumpvars(0, dut);
    end

    task finish_replay;
        integer k;
        begin
            if (seen_beats != want_beats) begin
                $display("REPLAY ERROR: %0d result beats from the netlist, %0d in the recorded run", seen_beats, want_beats);
                errors = errors + 1;
            end
            if (seen_acks != want_acks) begin
                $display("REPLAY ERROR: %0d acknowledges from the netlist, %0d in the recorded run", seen_acks, want_acks);
                errors = errors + 1;
            end
            for (k = 0; k < seen_beats && k < want_beats && k < MAX_EVENTS; k = k + 1) begin
                if (seen_beat[k] !== want_beat[k]) begin
                    if (errors < 10) $display("REPLAY ERROR: beat %0d is %h, recorded %h", k, seen_beat[k], want_beat[k]);
                    errors = errors + 1;
                end
            end
            for (k = 0; k < seen_acks && k < want_acks && k < MAX_EVENTS; k = k + 1) begin
                if (!want_ack[k][32] && seen_ack[k] !== want_ack[k][31:0]) begin
                    if (errors < 10) $display("REPLAY ERROR: read data %0d is %h, recorded %h", k, seen_ack[k], want_ack[k][31:0]);
                    errors = errors + 1;
                end
            end
            $display("REPLAY %0d beats and %0d acknowledges compared up to %0.1f ns", seen_beats, seen_acks, to_ns);
            if (errors == 0) $display("REPLAY PASS");
            else $display("REPLAY FAIL with %0d errors", errors);
            $finish;
        end
    endtask

endmodule
