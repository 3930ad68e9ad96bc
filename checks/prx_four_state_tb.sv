// Four-state reset check of the prx_top netlists: no control output is unknown once reset has acted.
`timescale 1ns / 1ps

module prx_four_state_tb;

    localparam real CLK_PERIOD_NS = 8.7;
    localparam real REG_PERIOD_NS = 40.0;
    localparam real REG_START_NS = 17.317;  // keeps reg_clk edges off the clk edges
    localparam int RST_MIN_CLK_CYCLES = 16;
    localparam int RST_MIN_REG_CYCLES = 3;
    localparam int RUN_CLK_CYCLES = 4000;
    localparam int REG_TIMEOUT = 200;       // reg_clk cycles

    // PINS
    reg         clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         reg_rst_n = 1'b0;
    reg  [15:0] adc_a1 = 16'd0;
    reg  [15:0] adc_b1 = 16'd0;
    reg  [15:0] adc_a2 = 16'd0;
    reg  [15:0] adc_b2 = 16'd0;
    reg         sync_pulse = 1'b0;
    reg         sync_dir = 1'b0;
    reg         sync_nco_reset = 1'b0;
    wire [47:0] res_data;
    wire        res_valid;
    reg         res_ready = 1'b1;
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

    // CLOCKS
    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #(REG_START_NS);
        forever begin
            reg_clk = 1'b1;
            #(REG_PERIOD_NS / 2.0);
            reg_clk = 1'b0;
            #(REG_PERIOD_NS / 2.0);
        end
    end

    // CONTROL OUTPUTS
    // Partition pins are read through the instances of the top netlist.
    wire [3:0] wave_valid = {dut.u_rx_b2.wave_valid, dut.u_rx_a2.wave_valid, dut.u_rx_b1.wave_valid, dut.u_rx_a1.wave_valid};
    wire [3:0] rx_wake = {dut.u_rx_b2.rx_wake, dut.u_rx_a2.rx_wake, dut.u_rx_b1.rx_wake, dut.u_rx_a1.rx_wake};
    wire [3:0] gate_start = {dut.u_rx_b2.gate_start, dut.u_rx_a2.gate_start, dut.u_rx_b1.gate_start, dut.u_rx_a1.gate_start};
    wire [3:0] nco_reset = {dut.u_rx_b2.nco_reset, dut.u_rx_a2.nco_reset, dut.u_rx_b1.nco_reset, dut.u_rx_a1.nco_reset};
    wire [3:0] cfg_we = {dut.u_rx_b2.cfg_we, dut.u_rx_a2.cfg_we, dut.u_rx_b1.cfg_we, dut.u_rx_a1.cfg_we};

    localparam int SIGNALS = 8;
    reg [8*12-1:0] signal_name [SIGNALS];
    reg [23:0]     signal_value [SIGNALS];
    reg [23:0]     signal_mask [SIGNALS];
    integer        signal_unknown [SIGNALS];
    integer        signal_rises [SIGNALS];
    reg [23:0]     signal_last [SIGNALS];

    initial begin
        signal_name[0] = "res_valid";
        signal_name[1] = "reg_ack";
        signal_name[2] = "scan_out";
        signal_name[3] = "wave_valid";
        signal_name[4] = "rx_wake";
        signal_name[5] = "gate_start";
        signal_name[6] = "nco_reset";
        signal_name[7] = "cfg_we";
        signal_mask[0] = 24'h1;
        signal_mask[1] = 24'h1;
        signal_mask[2] = 24'hFFFFFF;
        for (int k = 3; k < SIGNALS; k++) signal_mask[k] = 24'hF;
        for (int k = 0; k < SIGNALS; k++) begin
            signal_unknown[k] = 0;
            signal_rises[k] = 0;
            signal_last[k] = 24'd0;
        end
    end

    always @(*) begin
        signal_value[0] = {23'd0, res_valid};
        signal_value[1] = {23'd0, reg_ack};
        signal_value[2] = scan_out;
        signal_value[3] = {20'd0, wave_valid};
        signal_value[4] = {20'd0, rx_wake};
        signal_value[5] = {20'd0, gate_start};
        signal_value[6] = {20'd0, nco_reset};
        signal_value[7] = {20'd0, cfg_we};
    end

    // CHECK
    // Every control output is sampled on both edges of both clocks from the
    // first edge after both resets have been held for their minimum length.
    reg     armed = 1'b0;
    integer samples = 0;
    integer errors = 0;

    task automatic sample_outputs(input [8*8-1:0] edge_name);
        reg [23:0] value;
        for (int k = 0; k < SIGNALS; k++) begin
            value = signal_value[k] & signal_mask[k];
            if (^value === 1'bx) begin
                signal_unknown[k] = signal_unknown[k] + 1;
                errors = errors + 1;
                if (errors <= 20)
                    $display("FOUR-STATE ERROR at %0.1f ns (%0s edge): %0s is %b", $realtime, edge_name, signal_name[k], value);
            end else begin
                if ((value & ~signal_last[k]) != 24'd0) signal_rises[k] = signal_rises[k] + 1;
                signal_last[k] = value;
            end
        end
        samples = samples + 1;
    endtask

    always @(clk) if (armed) sample_outputs("clk");
    always @(reg_clk) if (armed) sample_outputs("reg_clk");

    // RESETS
    // Both resets are low from time 0, with every flop and macro word unknown,
    // and each is held for exactly its minimum length.
    localparam real REG_RESET_NS = RST_MIN_REG_CYCLES * REG_PERIOD_NS;
    localparam real CLK_RESET_NS = RST_MIN_CLK_CYCLES * CLK_PERIOD_NS > REG_RESET_NS
                                 ? RST_MIN_CLK_CYCLES * CLK_PERIOD_NS : REG_RESET_NS;

    integer clk_edges_in_reset = 0;
    integer reg_edges_in_reset = 0;

    always @(posedge clk) if (!rst_n) clk_edges_in_reset = clk_edges_in_reset + 1;
    always @(posedge reg_clk) if (!reg_rst_n) reg_edges_in_reset = reg_edges_in_reset + 1;

    initial begin
        #(REG_RESET_NS) reg_rst_n = 1'b1;
    end

    initial begin
        #(CLK_RESET_NS);
        armed = 1'b1;
        rst_n = 1'b1;
        $display("FOUR-STATE armed at %0.1f ns, rst_n held over %0d clk edges, reg_rst_n over %0d reg_clk edges",
                 $realtime, clk_edges_in_reset, reg_edges_in_reset);
    end

    // REGISTER MASTER
    integer accesses = 0;

    task automatic reg_access(input we, input [15:0] address, input [31:0] data, output [31:0] read_data);
        integer waited;
        @(posedge reg_clk);
        #2.0;
        reg_we = we;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
            @(posedge reg_clk);
            waited = waited + 1;
        end
        if (reg_ack !== 1'b1) begin
            errors = errors + 1;
            $display("FOUR-STATE ERROR: no acknowledge for address %h", address);
        end
        read_data = reg_rdata;
        #2.0;
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
            @(posedge reg_clk);
            waited = waited + 1;
        end
        accesses = accesses + 1;
    endtask

    task automatic reg_write(input [15:0] address, input [31:0] data);
        reg [31:0] ignored;
        reg_access(1'b1, address, data, ignored);
    endtask

    // STIMULUS
    integer    beats = 0;
    integer    waves = 0;
    reg [31:0] id_value;

    always @(posedge clk) begin
        if (armed && res_valid === 1'b1 && res_ready) beats = beats + 1;
        if (armed && dut.u_rx_a1.wave_valid === 1'b1) waves = waves + 1;
    end

    task automatic send_pulse(input direction);
        @(posedge clk);
        #1.0;
        sync_pulse = 1'b1;
        sync_dir = direction;
        sync_nco_reset = 1'b1;
        @(posedge clk);
        #1.0;
        sync_pulse = 1'b0;
        sync_dir = 1'b0;
        sync_nco_reset = 1'b0;
    endtask

    initial begin
        wait (armed);
        #200.0;
        reg_access(1'b0, 16'h0000, 32'd0, id_value);
        if (id_value !== 32'h5052_5801) begin
            errors = errors + 1;
            $display("FOUR-STATE ERROR: ID reads %h", id_value);
        end

        // R = 1, S = 2, P = 4, N = 1, engine on with a term commit
        reg_write(16'h0210, 32'd0);
        reg_write(16'h0211, 32'd1);
        reg_write(16'h0212, 32'd3);
        reg_write(16'h0214, 32'd0);
        reg_write(16'h0003, 32'd0);
        reg_write(16'h0008, 32'd0);
        reg_write(16'h0007, 32'd0);
        reg_write(16'h0001, 32'd3);

        adc_a1 = 16'd3000;
        adc_b1 = 16'd1500;
        adc_a2 = -16'sd2400;
        adc_b2 = 16'd1200;
        send_pulse(1'b0);
        repeat (200) @(posedge clk);
        send_pulse(1'b1);
    end

    // END
    initial begin
        wait (armed);
        repeat (RUN_CLK_CYCLES) @(posedge clk);
        for (int k = 0; k < SIGNALS; k++)
            $display("FOUR-STATE %-10s unknown samples %0d rising edges %0d", signal_name[k], signal_unknown[k], signal_rises[k]);
        $display("FOUR-STATE covered %0d clk cycles, %0d samples, %0d register accesses, %0d waves at a1, %0d result beats",
                 RUN_CLK_CYCLES, samples, accesses, waves, beats);
        if (accesses < 1) begin
            errors = errors + 1;
            $display("FOUR-STATE ERROR: no register access completed");
        end
        if (waves < 1) begin
            errors = errors + 1;
            $display("FOUR-STATE ERROR: no pulse reached the partitions");
        end
        if (errors == 0) $display("FOUR-STATE PASS");
        else $display("FOUR-STATE FAIL with %0d errors", errors);
        $finish;
    end

endmodule
