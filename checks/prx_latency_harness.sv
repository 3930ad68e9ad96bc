// Latency monitor around the top-level testbench, probing the design by hierarchical reference.
`timescale 1ns / 1ps

module prx_latency_harness;

    prx_tb tb ();

    localparam int ACCUMULATE_LIMIT = 6;
    localparam int READ_LIMIT = 7;
    localparam int GIVE_UP = 32;        // cycles before a missing write or read is reported
    localparam int RESET_WRITE_EDGES = 3;   // clk edges after rst_n falls at which bank writes may complete

    typedef struct {
        longint      cycle;
        logic [8:0]  addr;
        logic [31:0] wave_i;
        logic [31:0] wave_q;
    } update_t;

    typedef struct {
        longint     cycle;
        logic       dir;
        logic [8:0] pos;
    } read_t;

    // CYCLE COUNT
    // Counted on the falling edge, so every block triggered by a rising edge
    // of clk or of a gated branch reads the same number.
    longint cycle = 0;

    always @(negedge tb.clk) cycle <= cycle + 1;

    // RESULTS
    int errors = 0;
    int accumulate_count = 0;
    int accumulate_max = -1;
    int accumulate_checked = 0;
    int accumulate_dropped = 0;
    int accumulate_in_reset = 0;
    int read_count = 0;
    int read_max = -1;
    int read_checked = 0;
    int read_dropped = 0;

    function automatic void monitor_error(string message);
        errors++;
        if (errors <= 20) $display("LATENCY ERROR at cycle %0d: %s", cycle, message);
    endfunction

    // PROBES
    logic       rst_sync_n;
    logic       sync_pulse;
    logic       sync_dir;
    logic [3:0] rx_wake;
    logic [3:0] wave_valid;
    logic [8:0] wave_pos [4];
    logic [23:0] wave_i [4];
    logic [23:0] wave_q [4];

    // SEQUENCER, ENGINE AND MACRO PROBES
    // The flat top netlist has no u_engine or u_sequencer, so there these
    // signals are taken from the register outputs, nets and macro pins that
    // checks/latency_probes.py finds by their RTL names.
    logic [9:0]   gate_delay;
    logic [3:0]   rate_m1;
    logic         rd_req;
    logic         rd_dir;
    logic [8:0]   rd_pos;
    logic         rd_valid;
    logic [127:0] rd_i;
    logic [127:0] rd_q;
    logic [7:0]   port_b_clk;           // I macro of each bank
    logic [7:0]   port_b_men_i;
    logic [7:0]   port_b_wen_i;
    logic [7:0]   port_b_men_q;
    logic [7:0]   port_b_wen_q;
    logic [8:0]   port_b_addr_i [8];
    logic [8:0]   port_b_addr_q [8];
    logic [31:0]  port_b_din_i [8];
    logic [31:0]  port_b_din_q [8];

`ifdef NETLIST
    `include "latency_probes.svh"
`else
    assign rst_sync_n = tb.dut.rst_sync_n;
    assign gate_delay = tb.dut.u_sequencer.gate_delay;
    assign rate_m1 = tb.dut.u_sequencer.rate_m1;
    assign rd_req = tb.dut.u_engine.rd_req;
    assign rd_dir = tb.dut.u_engine.rd_dir;
    assign rd_pos = tb.dut.u_engine.rd_pos;
    assign rd_valid = tb.dut.u_engine.rd_valid;
    assign rd_i = tb.dut.u_engine.rd_i;
    assign rd_q = tb.dut.u_engine.rd_q;

    for (genvar bank = 0; bank < 8; bank++) begin : g_port_b
        assign port_b_clk[bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.B_CLK;
        assign port_b_men_i[bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.B_MEN;
        assign port_b_wen_i[bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.B_WEN;
        assign port_b_men_q[bank] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.B_MEN;
        assign port_b_wen_q[bank] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.B_WEN;
        assign port_b_addr_i[bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.B_ADDR;
        assign port_b_addr_q[bank] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.B_ADDR;
        assign port_b_din_i[bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.B_DIN;
        assign port_b_din_q[bank] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.B_DIN;
    end
`endif

    assign sync_pulse = tb.sync_pulse;
    assign sync_dir = tb.sync_dir;
    assign rx_wake = {tb.dut.u_rx_b2.rx_wake, tb.dut.u_rx_a2.rx_wake, tb.dut.u_rx_b1.rx_wake, tb.dut.u_rx_a1.rx_wake};
    assign wave_valid = {tb.dut.u_rx_b2.wave_valid, tb.dut.u_rx_a2.wave_valid, tb.dut.u_rx_b1.wave_valid, tb.dut.u_rx_a1.wave_valid};
    assign wave_pos = '{tb.dut.u_rx_a1.wave_pos, tb.dut.u_rx_b1.wave_pos, tb.dut.u_rx_a2.wave_pos, tb.dut.u_rx_b2.wave_pos};
    assign wave_i = '{tb.dut.u_rx_a1.wave_i, tb.dut.u_rx_b1.wave_i, tb.dut.u_rx_a2.wave_i, tb.dut.u_rx_b2.wave_i};
    assign wave_q = '{tb.dut.u_rx_a1.wave_q, tb.dut.u_rx_b1.wave_q, tb.dut.u_rx_a2.wave_q, tb.dut.u_rx_b2.wave_q};

    // BANK SHADOW
    // Holds every word written at port B, so that the data of a later update
    // or engine read can be checked. Bank contents survive a reset.
    logic [31:0] shadow_i [8][512];
    logic [31:0] shadow_q [8][512];
    logic        shadow_valid [8][512];

    initial begin
        for (int bank = 0; bank < 8; bank++) begin
            for (int addr = 0; addr < 512; addr++) shadow_valid[bank][addr] = 1'b0;
        end
    end

    // PULSE DIRECTION
    // A pulse accepted with sync_pulse in cycle c wakes the partitions in
    // cycle c + 4, so the direction is taken from the pins four cycles back.
    logic [4:1] pulse_history;
    logic [4:1] dir_history;
    logic       pulse_dir = 1'b0;

    always @(posedge tb.clk) begin
        if (rx_wake != 4'b0000) begin
            if (rx_wake != 4'b1111) monitor_error($sformatf("rx_wake %b does not reach all partitions together", rx_wake));
            if (!pulse_history[4]) monitor_error("rx_wake without sync_pulse four cycles earlier");
            pulse_dir <= dir_history[4];
        end
        pulse_history <= {pulse_history[3:1], sync_pulse};
        dir_history <= {dir_history[3:1], sync_dir};
    end

    // STROBES
    // Each strobe is high at all four partition pins or at none. nco_reset
    // follows sync_nco_reset by four cycles, and gate_start follows rx_wake
    // by the active gate delay times the rate. A reset empties the pipeline.
    logic [3:0] gate_start;
    logic [3:0] nco_reset;
    logic [4:1] nco_history = '0;
    longint     gate_due = -1;
    int         wake_count = 0;
    int         gate_count = 0;
    int         nco_count = 0;

    assign gate_start = {tb.dut.u_rx_b2.gate_start, tb.dut.u_rx_a2.gate_start, tb.dut.u_rx_b1.gate_start, tb.dut.u_rx_a1.gate_start};
    assign nco_reset = {tb.dut.u_rx_b2.nco_reset, tb.dut.u_rx_a2.nco_reset, tb.dut.u_rx_b1.nco_reset, tb.dut.u_rx_a1.nco_reset};

    always @(posedge tb.clk) begin
        if (!rst_sync_n) begin
            nco_history <= '0;
            gate_due <= -1;
        end else begin
            if (gate_start != 4'b0000 && gate_start != 4'b1111)
                monitor_error($sformatf("gate_start %b does not reach all partitions together", gate_start));
            if (nco_reset != 4'b0000 && nco_reset != 4'b1111)
                monitor_error($sformatf("nco_reset %b does not reach all partitions together", nco_reset));

            if (nco_reset == 4'b1111) nco_count++;
            if ((nco_reset == 4'b1111) != nco_history[4])
                monitor_error($sformatf("nco_reset %b, but sync_nco_reset was %b four cycles earlier", nco_reset, nco_history[4]));
            nco_history <= {nco_history[3:1], tb.sync_nco_reset};

            if (gate_start == 4'b1111) begin
                gate_count++;
                if (gate_due < 0)
                    monitor_error("gate_start without rx_wake");
                else if (cycle != gate_due)
                    monitor_error($sformatf("gate_start in cycle %0d, expected in cycle %0d", cycle, gate_due));
                gate_due <= -1;
            end else if (gate_due >= 0 && cycle > gate_due) begin
                monitor_error($sformatf("no gate_start in cycle %0d", gate_due));
                gate_due <= -1;
            end
            if (rx_wake == 4'b1111) begin
                wake_count++;
                gate_due <= cycle + longint'(gate_delay) * (longint'(rate_m1) + 1);
            end
        end
    end

    // RESET EDGES
    // The bank valid flops take rst_n two clk edges behind its synchronizer,
    // so waves already in the bank pipelines can still be written at the
    // first three clk edges after rst_n falls. The edge is worked out from the
    // cycle count because the bank clocks and clk rise in the same time step,
    // in either order.
    longint reset_first_cycle = 0;      // cycle of the first clk edge after rst_n fell

    always @(negedge rst_sync_n) reset_first_cycle = tb.clk ? cycle + 1 : cycle;

    function automatic longint reset_edge();
        return rst_sync_n ? 0 : cycle - reset_first_cycle + 1;
    endfunction

    // ACCUMULATE LATENCY
    update_t pending_update [8][$];

    always @(posedge tb.clk) begin
        if (!rst_sync_n) begin
            if (reset_edge() > RESET_WRITE_EDGES) begin
                for (int bank = 0; bank < 8; bank++) begin
                    accumulate_dropped += pending_update[bank].size();
                    pending_update[bank].delete();
                end
            end
        end else begin
            for (int rx = 0; rx < 4; rx++) begin
                if (wave_valid[rx]) begin
                    int bank;
                    update_t update;
                    bank = 4 * int'(pulse_dir) + ((rx + int'(wave_pos[rx])) % 4);
                    update.cycle = cycle;
                    update.addr = wave_pos[rx];
                    update.wave_i = {{8{wave_i[rx][23]}}, wave_i[rx]};
                    update.wave_q = {{8{wave_q[rx][23]}}, wave_q[rx]};
                    pending_update[bank].push_back(update);
                end
            end
            for (int bank = 0; bank < 8; bank++) begin
                if (pending_update[bank].size() > 0 && cycle - pending_update[bank][0].cycle > GIVE_UP) begin
                    monitor_error($sformatf("bank %0d never wrote address %0d of the wave from cycle %0d",
                                            bank, pending_update[bank][0].addr, pending_update[bank][0].cycle));
                    void'(pending_update[bank].pop_front());
                end
            end
        end
    end

    task automatic bank_write(int bank, logic [8:0] addr, logic [31:0] data_i, logic [31:0] data_q);
        int index;
        int latency;
        update_t update;
        index = -1;
        for (int k = 0; k < pending_update[bank].size(); k++) begin
            if (index < 0 && pending_update[bank][k].addr == addr) index = k;
        end
        if (reset_edge() > RESET_WRITE_EDGES) begin
            monitor_error($sformatf("bank %0d wrote address %0d at clk edge %0d after rst_n fell", bank, addr, reset_edge()));
        end else if (index < 0) begin
            monitor_error($sformatf("bank %0d wrote address %0d with no wave pending", bank, addr));
        end else begin
            update = pending_update[bank][index];
            pending_update[bank].delete(index);
            latency = int'(cycle - update.cycle);
            accumulate_count++;
            if (reset_edge() > 0) accumulate_in_reset++;
            if (latency > accumulate_max) accumulate_max = latency;
            if (latency > ACCUMULATE_LIMIT)
                monitor_error($sformatf("bank %0d address %0d written %0d cycles after W0", bank, addr, latency));

            // The word is either the wave (first pulse) or the old word plus the wave.
            if (shadow_valid[bank][addr]) begin
                accumulate_checked++;
                if (!((data_i == update.wave_i && data_q == update.wave_q)
                      || (data_i == shadow_i[bank][addr] + update.wave_i && data_q == shadow_q[bank][addr] + update.wave_q)))
                    monitor_error($sformatf("bank %0d address %0d written with %h %h, which is neither the wave nor the sum",
                                            bank, addr, data_i, data_q));
            end
        end
        shadow_i[bank][addr] = data_i;
        shadow_q[bank][addr] = data_q;
        shadow_valid[bank][addr] = 1'b1;
    endtask

    // Port B is watched on the macro's own clock, so a write lost to a closed
    // clock gate is not counted.
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        always @(posedge port_b_clk[bank]) begin
            if (port_b_men_i[bank] && port_b_wen_i[bank]) begin
                if (!(port_b_men_q[bank] && port_b_wen_q[bank]) || port_b_addr_q[bank] != port_b_addr_i[bank])
                    monitor_error($sformatf("bank %0d I and Q macros disagree on a write", bank));
                bank_write(bank, port_b_addr_i[bank], port_b_din_i[bank], port_b_din_q[bank]);
            end
        end
    end

    // ENGINE READ LATENCY
    read_t pending_read [$];

    always @(posedge tb.clk) begin
        if (!rst_sync_n) begin
            read_dropped += pending_read.size();
            pending_read.delete();
        end else begin
            if (rd_valid) begin
                if (pending_read.size() == 0) begin
                    monitor_error("read data arrived at the engine with no read pending");
                end else begin
                    read_t request;
                    int latency;
                    request = pending_read.pop_front();
                    latency = int'(cycle - request.cycle);
                    read_count++;
                    if (latency > read_max) read_max = latency;
                    if (latency > READ_LIMIT)
                        monitor_error($sformatf("read of position %0d arrived %0d cycles after rd_req", request.pos, latency));
                    for (int rx = 0; rx < 4; rx++) begin
                        int bank;
                        bank = 4 * int'(request.dir) + ((rx + int'(request.pos)) % 4);
                        if (shadow_valid[bank][request.pos]) begin
                            read_checked++;
                            if (rd_i[32 * rx +: 32] != shadow_i[bank][request.pos]
                                || rd_q[32 * rx +: 32] != shadow_q[bank][request.pos])
                                monitor_error($sformatf("engine lane %0d got %h %h for position %0d, bank %0d holds %h %h",
                                                        rx, rd_i[32 * rx +: 32], rd_q[32 * rx +: 32],
                                                        request.pos, bank, shadow_i[bank][request.pos], shadow_q[bank][request.pos]));
                        end
                    end
                end
            end
            if (pending_read.size() > 0 && cycle - pending_read[0].cycle > GIVE_UP) begin
                monitor_error($sformatf("read of position %0d from cycle %0d never arrived", pending_read[0].pos, pending_read[0].cycle));
                void'(pending_read.pop_front());
            end
            if (rd_req) begin
                read_t request;
                request.cycle = cycle;
                request.dir = rd_dir;
                request.pos = rd_pos;
                pending_read.push_back(request);
            end
        end
    end

    // PIN TRACE
    // With +pin_trace=FILE every change of the top's inputs is written with
    // its time in ps, and every result beat and register acknowledge with its
    // write flag and read data, so that a netlist can replay the run and be compared with it.
    integer trace_file = 0;
    string  trace_name;
    logic [147:0] input_pins;

    assign input_pins = {tb.clk, tb.reg_clk, tb.rst_n, tb.reg_rst_n, tb.adc_a1, tb.adc_b1, tb.adc_a2, tb.adc_b2,
                         tb.sync_pulse, tb.sync_dir, tb.sync_nco_reset, tb.res_ready, tb.reg_req, tb.reg_we,
                         tb.reg_addr, tb.reg_wdata, tb.scan_en, tb.test_mode, tb.scan_in};

    initial begin
        if ($value$plusargs("pin_trace=%s", trace_name)) begin
            trace_file = $fopen(trace_name, "w");
            if (trace_file == 0) $fatal(1, "cannot write %s", trace_name);
        end
    end

    always @(input_pins) begin
        if (trace_file != 0) $fwrite(trace_file, "P %0d %h\n", longint'($realtime * 1000.0), input_pins);
    end

    always @(posedge tb.clk) begin
        if (trace_file != 0 && tb.rst_n && tb.res_valid && tb.res_ready)
            $fwrite(trace_file, "B %0d %h\n", longint'($realtime * 1000.0), tb.res_data);
    end

    // The read data is taken 1 ns after the rise, clear of the flops that
    // update on the same reg_clk edge.
    always @(posedge tb.reg_ack) begin
        #1.0;
        if (trace_file != 0) $fwrite(trace_file, "A %0d %h\n", longint'($realtime * 1000.0), {tb.reg_we, tb.reg_rdata});
    end

    // REPORT
    final begin
        if (trace_file != 0) $fclose(trace_file);
        for (int bank = 0; bank < 8; bank++) begin
            if (pending_update[bank].size() > 0)
                monitor_error($sformatf("bank %0d has %0d waves never written", bank, pending_update[bank].size()));
        end
        if (pending_read.size() > 0) monitor_error($sformatf("%0d engine reads never arrived", pending_read.size()));

        $display("LATENCY accumulate count %0d max %0d limit %0d data checked %0d dropped by reset %0d written in reset %0d",
                 accumulate_count, accumulate_max, ACCUMULATE_LIMIT, accumulate_checked, accumulate_dropped,
                 accumulate_in_reset);
        $display("LATENCY read count %0d max %0d limit %0d lanes checked %0d dropped by reset %0d",
                 read_count, read_max, READ_LIMIT, read_checked, read_dropped);
        $display("LATENCY strobes rx_wake %0d gate_start %0d nco_reset %0d", wake_count, gate_count, nco_count);
        if (errors == 0) $display("LATENCY PASS");
        else $display("LATENCY FAIL with %0d errors", errors);
    end

endmodule
