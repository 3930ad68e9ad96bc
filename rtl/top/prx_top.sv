// Ellwangen-PRX receiver core: four receivers, averaging banks and correction.
module prx_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    input  logic [15:0] adc_a1,
    input  logic [15:0] adc_b1,
    input  logic [15:0] adc_a2,
    input  logic [15:0] adc_b2,

    input  logic        sync_pulse,
    input  logic        sync_dir,
    input  logic        sync_nco_reset,

    output logic [47:0] res_data,
    output logic        res_valid,
    input  logic        res_ready,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out
);

    // RESETS
    logic rst_sync_n;
    logic reg_rst_sync_n;
    logic clk_reset_seen_n;

    prx_reset_sync u_rst_sync (
        .clk         (clk),
        .rst_async_n (rst_n),
        .test_mode   (test_mode),
        .rst_sync_n  (rst_sync_n)
    );

    prx_reset_sync u_reg_rst_sync (
        .clk         (reg_clk),
        .rst_async_n (reg_rst_n),
        .test_mode   (test_mode),
        .rst_sync_n  (reg_rst_sync_n)
    );

    // Tells the register front end that the clk domain is in reset.
    prx_reset_sync u_clk_reset_seen_sync (
        .clk         (reg_clk),
        .rst_async_n (rst_n),
        .test_mode   (test_mode),
        .rst_sync_n  (clk_reset_seen_n)
    );

    // REGISTER PORT
    logic        access_start;
    logic        access_we;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;

    prx_reg_frontend u_frontend (
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_sync_n),
        .clk_reset_seen_n (clk_reset_seen_n),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .access_start     (access_start),
        .access_we        (access_we),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_rdata     (access_rdata)
    );

    // REGISTER BLOCK
    logic [3:0]   cfg_we;
    logic [5:0]   cfg_addr;
    logic [7:0]   cfg_wdata;
    logic [31:0]  cfg_rdata;
    logic         cfg_busy;
    logic         commit_issue;
    logic         control_enable;
    logic         control_correct;
    logic         clear_point;
    logic         rx_commit_write;
    logic         term_commit_write;
    logic [3:0]   staged_rate_m1;
    logic [5:0]   staged_gate_len_m1;
    logic [8:0]   staged_positions_m1;
    logic [9:0]   staged_gate_delay;
    logic [7:0]   staged_avg_m1;
    logic         pulse_busy;
    logic         pulse_dir;
    logic         pulse_first;
    logic         engine_active;
    logic         point_closed;
    logic         rx_commit_pending;
    logic         term_commit_pending;
    logic         refused;
    logic [8:0]   forward_count;
    logic [8:0]   reverse_count;
    logic         point_done;
    logic         term_we;
    logic [4:0]   term_addr;
    logic [31:0]  term_wdata;
    logic [31:0]  term_rdata;
    logic         readback_hold;
    logic         readback_request;
    logic         readback_dir;
    logic [8:0]   readback_pos;
    logic         readback_valid;
    logic [127:0] lane_i;
    logic [127:0] lane_q;
    logic [7:0]   bank_writes;
    logic         engine_busy;
    logic         engine_reading;
    logic [31:0]  engine_cycles;

    prx_regs u_regs (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .access_start        (access_start),
        .access_we           (access_we),
        .access_addr         (access_addr),
        .access_wdata        (access_wdata),
        .access_done         (access_done),
        .access_rdata        (access_rdata),
        .cfg_we              (cfg_we),
        .cfg_addr            (cfg_addr),
        .cfg_wdata           (cfg_wdata),
        .cfg_rdata           (cfg_rdata),
        .cfg_busy            (cfg_busy),
        .commit_issue        (commit_issue),
        .control_enable      (control_enable),
        .control_correct     (control_correct),
        .clear_point         (clear_point),
        .rx_commit_write     (rx_commit_write),
        .term_commit_write   (term_commit_write),
        .staged_rate_m1      (staged_rate_m1),
        .staged_gate_len_m1  (staged_gate_len_m1),
        .staged_positions_m1 (staged_positions_m1),
        .staged_gate_delay   (staged_gate_delay),
        .staged_avg_m1       (staged_avg_m1),
        .pulse_busy          (pulse_busy),
        .engine_active       (engine_active),
        .engine_busy         (engine_busy),
        .engine_reading      (engine_reading),
        .point_closed        (point_closed),
        .rx_commit_pending   (rx_commit_pending),
        .term_commit_pending (term_commit_pending),
        .refused             (refused),
        .forward_count       (forward_count),
        .reverse_count       (reverse_count),
        .point_done          (point_done),
        .engine_cycles       (engine_cycles),
        .term_we             (term_we),
        .term_addr           (term_addr),
        .term_wdata          (term_wdata),
        .term_rdata          (term_rdata),
        .readback_hold       (readback_hold),
        .readback_request    (readback_request),
        .readback_dir        (readback_dir),
        .readback_pos        (readback_pos),
        .readback_valid      (readback_valid),
        .lane_i              (lane_i),
        .lane_q              (lane_q),
        .bank_writes         (bank_writes)
    );

    // SEQUENCER
    logic [3:0] rx_wake;
    logic [3:0] gate_start;
    logic [3:0] nco_reset;
    logic       engine_start;
    logic [8:0] positions_m1;

    prx_sequencer u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .sync_pulse          (sync_pulse),
        .sync_dir            (sync_dir),
        .sync_nco_reset      (sync_nco_reset),
        .rx_wake             (rx_wake),
        .gate_start          (gate_start),
        .nco_reset           (nco_reset),
        .enable              (control_enable),
        .correct             (control_correct),
        .clear_point         (clear_point),
        .rx_commit_write     (rx_commit_write),
        .term_commit_write   (term_commit_write),
        .staged_rate_m1      (staged_rate_m1),
        .staged_gate_len_m1  (staged_gate_len_m1),
        .staged_positions_m1 (staged_positions_m1),
        .staged_gate_delay   (staged_gate_delay),
        .staged_avg_m1       (staged_avg_m1),
        .cfg_busy            (cfg_busy),
        .readback_hold       (readback_hold),
        .commit_issue        (commit_issue),
        .engine_start        (engine_start),
        .positions_m1        (positions_m1),
        .engine_busy         (engine_busy),
        .engine_reading      (engine_reading),
        .pulse_busy          (pulse_busy),
        .pulse_dir           (pulse_dir),
        .pulse_first         (pulse_first),
        .engine_active       (engine_active),
        .point_closed        (point_closed),
        .rx_commit_pending   (rx_commit_pending),
        .term_commit_pending (term_commit_pending),
        .refused             (refused),
        .forward_count       (forward_count),
        .reverse_count       (reverse_count)
    );

    // RECEIVER PARTITIONS
    logic [3:0]  wave_valid;
    logic [35:0] wave_pos;
    logic [95:0] wave_i;
    logic [95:0] wave_q;

    prx_rx u_rx_a1 (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .adc_data   (adc_a1),
        .rx_wake    (rx_wake[0]),
        .gate_start (gate_start[0]),
        .nco_reset  (nco_reset[0]),
        .wave_valid (wave_valid[0]),
        .wave_pos   (wave_pos[8:0]),
        .wave_i     (wave_i[23:0]),
        .wave_q     (wave_q[23:0]),
        .cfg_we     (cfg_we[0]),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[7:0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    prx_rx u_rx_b1 (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .adc_data   (adc_b1),
        .rx_wake    (rx_wake[1]),
        .gate_start (gate_start[1]),
        .nco_reset  (nco_reset[1]),
        .wave_valid (wave_valid[1]),
        .wave_pos   (wave_pos[17:9]),
        .wave_i     (wave_i[47:24]),
        .wave_q     (wave_q[47:24]),
        .cfg_we     (cfg_we[1]),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[15:8]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    prx_rx u_rx_a2 (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .adc_data   (adc_a2),
        .rx_wake    (rx_wake[2]),
        .gate_start (gate_start[2]),
        .nco_reset  (nco_reset[2]),
        .wave_valid (wave_valid[2]),
        .wave_pos   (wave_pos[26:18]),
        .wave_i     (wave_i[71:48]),
        .wave_q     (wave_q[71:48]),
        .cfg_we     (cfg_we[2]),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[23:16]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    prx_rx u_rx_b2 (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .adc_data   (adc_b2),
        .rx_wake    (rx_wake[3]),
        .gate_start (gate_start[3]),
        .nco_reset  (nco_reset[3]),
        .wave_valid (wave_valid[3]),
        .wave_pos   (wave_pos[35:27]),
        .wave_i     (wave_i[95:72]),
        .wave_q     (wave_q[95:72]),
        .cfg_we     (cfg_we[3]),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[31:24]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    // The top's own chains are stitched by the flow.
    assign scan_out[23:16] = '0;

    // WRITE CROSSBAR
    logic [7:0]   update_valid;
    logic [7:0]   update_first;
    logic [71:0]  update_addr;
    logic [191:0] update_i;
    logic [191:0] update_q;

    prx_write_xbar u_write_xbar (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .wave_valid   (wave_valid),
        .wave_pos     (wave_pos),
        .wave_i       (wave_i),
        .wave_q       (wave_q),
        .pulse_dir    (pulse_dir),
        .pulse_first  (pulse_first),
        .update_valid (update_valid),
        .update_first (update_first),
        .update_addr  (update_addr),
        .update_i     (update_i),
        .update_q     (update_q)
    );

    // READ CROSSBAR
    logic         engine_rd_req;
    logic         engine_rd_dir;
    logic [8:0]   engine_rd_pos;
    logic         engine_rd_valid;
    logic [7:0]   bank_request;
    logic [8:0]   bank_read_addr;
    logic [255:0] bank_data_i;
    logic [255:0] bank_data_q;

    prx_read_xbar u_read_xbar (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .engine_request   (engine_rd_req),
        .engine_dir       (engine_rd_dir),
        .engine_pos       (engine_rd_pos),
        .readback_request (readback_request),
        .readback_dir     (readback_dir),
        .readback_pos     (readback_pos),
        .bank_request     (bank_request),
        .bank_addr        (bank_read_addr),
        .bank_data_i      (bank_data_i),
        .bank_data_q      (bank_data_q),
        .engine_valid     (engine_rd_valid),
        .readback_valid   (readback_valid),
        .lane_i           (lane_i),
        .lane_q           (lane_q)
    );

    // BANK PAIRS
    // Each pair runs behind its own root gate. The enable flop sits beside the
    // gate and is set one cycle before the pair's first edge is needed, because
    // the gate sees the clock well before the leaf flops that would drive it.
    // Reset sets the enable, so the bank pipelines are cleared at a clock edge
    // even when rst_n is already low at power-up and never falls.
    logic       read_activity;
    logic [7:0] bank_active;
    logic [3:0] pair_enable;
    logic [3:0] pair_clk;

    assign read_activity = engine_active | engine_reading | engine_rd_req | readback_hold;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic enable_next;

        assign enable_next = (pulse_busy && (pulse_dir == pair[1]))
                           || read_activity
                           || bank_active[2 * pair]
                           || bank_active[2 * pair + 1];

        always_ff @(posedge clk or negedge rst_sync_n) begin
            if (!rst_sync_n) begin
                pair_enable[pair] <= 1'b1;
            end else begin
                pair_enable[pair] <= enable_next;
            end
        end

        prx_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (pair_enable[pair]),
            .test_enable (scan_en),
            .gated_clk   (pair_clk[pair])
        );
    end

    // BANKS
    // The banks take the reset two clk edges late, so that it reaches their
    // macro enables at an edge and every bank stops at the same one.
    logic [1:0] bank_reset_stages;
    logic       bank_rst_n;

    always_ff @(posedge clk) begin
        bank_reset_stages <= {bank_reset_stages[0], rst_sync_n};
    end

    assign bank_rst_n = bank_reset_stages[1];

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        prx_bank u_bank (
            .clk          (pair_clk[bank / 2]),
            .rst_n        (bank_rst_n),
            .scan_en      (scan_en),
            .update_valid (update_valid[bank]),
            .update_first (update_first[bank]),
            .update_addr  (update_addr[9 * bank +: 9]),
            .update_i     (update_i[24 * bank +: 24]),
            .update_q     (update_q[24 * bank +: 24]),
            .read_request (bank_request[bank]),
            .read_addr    (bank_read_addr),
            .read_data_i  (bank_data_i[32 * bank +: 32]),
            .read_data_q  (bank_data_q[32 * bank +: 32]),
            .write_strobe (bank_writes[bank]),
            .active       (bank_active[bank])
        );

        // Checked on the free-running clock, because the pair clock stops
        // while the pair is idle and its history would span the pause.
        accumulate_latency : assert property (
            @(posedge clk) disable iff (!rst_sync_n)
            $past(update_valid[bank], 4) |-> bank_writes[bank]
        );
    end

    // CORRECTION ENGINE
    logic        engine_res_valid;
    logic [47:0] engine_res_data;
    logic        engine_res_ready;

    prx_engine u_engine (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .start        (engine_start),
        .positions_m1 (positions_m1),
        .busy         (engine_busy),
        .reading      (engine_reading),
        .term_we      (term_we),
        .term_addr    (term_addr),
        .term_wdata   (term_wdata),
        .term_rdata   (term_rdata),
        .rd_req       (engine_rd_req),
        .rd_dir       (engine_rd_dir),
        .rd_pos       (engine_rd_pos),
        .rd_valid     (engine_rd_valid),
        .rd_i         (lane_i),
        .rd_q         (lane_q),
        .res_valid    (engine_res_valid),
        .res_data     (engine_res_data),
        .res_ready    (engine_res_ready),
        .cycles       (engine_cycles)
    );

    // RESULT STREAM
    prx_result_stage u_result_stage (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .in_valid  (engine_res_valid),
        .in_data   (engine_res_data),
        .in_ready  (engine_res_ready),
        .out_valid (res_valid),
        .out_data  (res_data),
        .out_ready (res_ready)
    );

    assign point_done = res_valid & res_ready & res_data[45];

endmodule
