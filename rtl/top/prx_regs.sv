// Top register block on clk, with partition, term and raw readback access.
module prx_regs (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         access_start,
    input  logic         access_we,
    input  logic [15:0]  access_addr,
    input  logic [31:0]  access_wdata,
    output logic         access_done,
    output logic [31:0]  access_rdata,

    output logic [3:0]   cfg_we,
    output logic [5:0]   cfg_addr,
    output logic [7:0]   cfg_wdata,
    input  logic [31:0]  cfg_rdata,          // partition k at 8k+7:8k
    output logic         cfg_busy,
    input  logic         commit_issue,

    output logic         control_enable,
    output logic         control_correct,
    output logic         clear_point,
    output logic         rx_commit_write,
    output logic         term_commit_write,
    output logic [3:0]   staged_rate_m1,
    output logic [5:0]   staged_gate_len_m1,
    output logic [8:0]   staged_positions_m1,
    output logic [9:0]   staged_gate_delay,
    output logic [7:0]   staged_avg_m1,

    input  logic         pulse_busy,
    input  logic         engine_active,
    input  logic         engine_busy,
    input  logic         engine_reading,
    input  logic         point_closed,
    input  logic         rx_commit_pending,
    input  logic         term_commit_pending,
    input  logic         refused,
    input  logic [8:0]   forward_count,
    input  logic [8:0]   reverse_count,
    input  logic         point_done,
    input  logic [31:0]  engine_cycles,

    output logic         term_we,
    output logic [4:0]   term_addr,
    output logic [31:0]  term_wdata,
    input  logic [31:0]  term_rdata,

    output logic         readback_hold,
    output logic         readback_request,
    output logic         readback_dir,
    output logic [8:0]   readback_pos,
    input  logic         readback_valid,
    input  logic [127:0] lane_i,
    input  logic [127:0] lane_q,

    input  logic [7:0]   bank_writes
);

    localparam logic [31:0] ID_VALUE = 32'h5052_5801;

    // ADDRESS DECODE
    logic       local_area;
    logic       receiver_area;
    logic       broadcast_area;
    logic       raw_area;
    logic       term_area;
    logic [5:0] cfg_index;
    logic       cfg_write_allowed;

    assign local_area = (access_addr[15:8] == 8'h00);
    assign receiver_area = (access_addr[15:8] == 8'h01);
    assign broadcast_area = (access_addr[15:6] == 10'h008);
    assign raw_area = (access_addr[15:13] == 3'b100);
    assign term_area = local_area && (access_addr[7:5] == 3'b001) && (access_addr[4:3] != 2'b11);
    assign cfg_index = access_addr[5:0];
    assign cfg_write_allowed = access_we
                             && (receiver_area ? (cfg_index < 6'h10) : (cfg_index < 6'h15));

    // ACCESS SEQUENCE
    typedef enum logic [3:0] {
        IDLE,
        LOCAL,
        PART_CLAIM,
        PART_WAIT,
        PART_HOLD,
        PART_READ,
        RAW_CHECK,
        RAW_WAIT
    } state_t;

    state_t state;
    logic   local_write;
    logic   cfg_issue;
    logic   raw_refuse;

    assign local_write = (state == IDLE) && access_start && access_we && local_area;
    assign cfg_issue = (state == PART_CLAIM) && !commit_issue;
    assign raw_refuse = pulse_busy || engine_active || engine_reading;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            cfg_busy <= 1'b0;
            readback_hold <= 1'b0;
            readback_request <= 1'b0;
            access_done <= 1'b0;
        end else begin
            access_done <= 1'b0;
            readback_request <= 1'b0;
            case (state)
                IDLE: begin
                    if (access_start) begin
                        if (receiver_area || broadcast_area) begin
                            state <= PART_CLAIM;
                            cfg_busy <= 1'b1;
                        end else if (raw_area && !access_we) begin
                            state <= RAW_CHECK;
                            readback_hold <= 1'b1;
                        end else begin
                            state <= LOCAL;
                        end
                    end
                end
                LOCAL: begin
                    state <= IDLE;
                    access_done <= 1'b1;
                end
                PART_CLAIM: begin
                    if (cfg_issue) begin
                        if (access_we) begin
                            state <= IDLE;
                            cfg_busy <= 1'b0;
                            access_done <= 1'b1;
                        end else begin
                            state <= PART_WAIT;
                        end
                    end
                end
                PART_WAIT: begin
                    state <= PART_HOLD;
                end
                PART_HOLD: begin
                    state <= PART_READ;
                end
                PART_READ: begin
                    state <= IDLE;
                    cfg_busy <= 1'b0;
                    access_done <= 1'b1;
                end
                RAW_CHECK: begin
                    if (raw_refuse) begin
                        state <= IDLE;
                        readback_hold <= 1'b0;
                        access_done <= 1'b1;
                    end else begin
                        state <= RAW_WAIT;
                        readback_request <= 1'b1;
                    end
                end
                RAW_WAIT: begin
                    if (readback_valid) begin
                        state <= IDLE;
                        readback_hold <= 1'b0;
                        access_done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // READBACK ADDRESS
    logic [1:0] readback_lane;
    logic       readback_q;

    always_ff @(posedge clk) begin
        if (state == RAW_CHECK) begin
            readback_dir <= access_addr[12];
            readback_lane <= access_addr[11:10];
            readback_q <= access_addr[9];
            readback_pos <= access_addr[8:0];
        end
    end

    // PARTITION BUS
    // A read holds cfg_addr for three cycles before cfg_rdata is taken, which
    // covers a partition that registers both the address and the read data.
    // The COMMIT broadcast from the sequencer takes the bus first, and a
    // claimed access waits for it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_we <= '0;
            cfg_addr <= '0;
            cfg_wdata <= '0;
        end else begin
            cfg_we <= '0;
            if (commit_issue) begin
                cfg_we <= 4'hF;
                cfg_addr <= 6'h3F;
            end else if (cfg_issue) begin
                cfg_addr <= cfg_index;
                cfg_wdata <= access_wdata[7:0];
                if (cfg_write_allowed) begin
                    cfg_we <= broadcast_area ? 4'hF : (4'b0001 << access_addr[7:6]);
                end
            end
        end
    end

    // STAGED TIMING SETTINGS
    // Shadows of the broadcast timing registers, loaded by RX_COMMIT together
    // with the partitions' own copies.
    logic timing_write;

    assign timing_write = cfg_issue && cfg_write_allowed && broadcast_area;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_rate_m1 <= '0;
            staged_gate_len_m1 <= '0;
            staged_positions_m1 <= '0;
        end else if (timing_write) begin
            case (cfg_index)
                6'h10: staged_rate_m1 <= access_wdata[3:0];
                6'h11: staged_gate_len_m1 <= access_wdata[5:0];
                6'h12: staged_positions_m1[7:0] <= access_wdata[7:0];
                6'h13: staged_positions_m1[8] <= access_wdata[0];
                default: ;
            endcase
        end
    end

    // LOCAL REGISTERS
    logic        status_refused;
    logic        status_readback_refused;
    logic        status_point_done;
    logic [15:0] refused_count;
    logic [31:0] update_count;
    logic [31:0] update_cycle_count;
    logic [7:0]  bank_writes_q;
    logic [3:0]  writes_in_cycle;
    logic [3:0]  writes_counted;
    logic        write_to [12];

    always_comb begin
        for (int index = 0; index < 12; index++) begin
            write_to[index] = local_write && (access_addr[7:0] == 8'(index));
        end
    end

    always_comb begin
        writes_in_cycle = '0;
        for (int bank = 0; bank < 8; bank++) begin
            writes_in_cycle += {3'd0, bank_writes_q[bank]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_enable <= 1'b0;
            control_correct <= 1'b0;
            clear_point <= 1'b0;
            rx_commit_write <= 1'b0;
            term_commit_write <= 1'b0;
            staged_avg_m1 <= '0;
            staged_gate_delay <= 10'd4;
            status_refused <= 1'b0;
            status_readback_refused <= 1'b0;
            status_point_done <= 1'b0;
            refused_count <= '0;
            update_count <= '0;
            update_cycle_count <= '0;
            bank_writes_q <= '0;
            writes_counted <= '0;
        end else begin
            clear_point <= write_to[1] && access_wdata[2];
            term_commit_write <= write_to[7];
            rx_commit_write <= write_to[8];
            bank_writes_q <= bank_writes;
            writes_counted <= writes_in_cycle;

            if (write_to[1]) begin
                control_enable <= access_wdata[0];
                control_correct <= access_wdata[1];
            end
            if (write_to[3]) begin
                staged_avg_m1 <= access_wdata[7:0];
            end
            if (write_to[4]) begin
                staged_gate_delay <= access_wdata[9:0];
            end

            // sticky status, a new event wins over W1C
            if (refused) begin
                status_refused <= 1'b1;
            end else if (write_to[2] && access_wdata[8]) begin
                status_refused <= 1'b0;
            end
            if ((state == RAW_CHECK) && raw_refuse) begin
                status_readback_refused <= 1'b1;
            end else if (write_to[2] && access_wdata[9]) begin
                status_readback_refused <= 1'b0;
            end
            if (point_done) begin
                status_point_done <= 1'b1;
            end else if (write_to[2] && access_wdata[10]) begin
                status_point_done <= 1'b0;
            end

            // counters, an event in the clearing cycle is kept
            if (write_to[5]) begin
                refused_count <= {15'd0, refused};
            end else if (refused && (refused_count != 16'hFFFF)) begin
                refused_count <= refused_count + 16'd1;
            end
            update_count <= (write_to[9] ? 32'd0 : update_count) + {28'd0, writes_counted};
            update_cycle_count <= (write_to[10] ? 32'd0 : update_cycle_count) + {31'd0, writes_counted != 4'd0};
        end
    end

    // TERM PORT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_we <= 1'b0;
        end else begin
            term_we <= (state == IDLE) && access_start && access_we && term_area;
        end
    end

    always_ff @(posedge clk) begin
        if ((state == IDLE) && access_start) begin
            term_addr <= access_addr[4:0];
            term_wdata <= access_wdata;
        end
    end

    // READ DATA
    logic [31:0] local_data;
    logic [31:0] status_word;
    logic [7:0]  cfg_byte;
    logic [31:0] lane_word;

    assign status_word = {21'd0,
                          status_point_done,
                          status_readback_refused,
                          status_refused,
                          3'd0,
                          term_commit_pending,
                          rx_commit_pending,
                          point_closed,
                          engine_busy,
                          pulse_busy};

    always_comb begin
        local_data = 32'd0;
        if (term_area) begin
            local_data = term_rdata;
        end else if (local_area) begin
            case (access_addr[7:0])
                8'h00: local_data = ID_VALUE;
                8'h01: local_data = {30'd0, control_correct, control_enable};
                8'h02: local_data = status_word;
                8'h03: local_data = {24'd0, staged_avg_m1};
                8'h04: local_data = {22'd0, staged_gate_delay};
                8'h05: local_data = {16'd0, refused_count};
                8'h06: local_data = {7'd0, reverse_count, 7'd0, forward_count};
                8'h09: local_data = update_count;
                8'h0A: local_data = update_cycle_count;
                8'h0B: local_data = engine_cycles;
                default: local_data = 32'd0;
            endcase
        end
    end

    // Broadcast reads return receiver a1's register.
    assign cfg_byte = broadcast_area ? cfg_rdata[7:0] : cfg_rdata[8 * access_addr[7:6] +: 8];
    assign lane_word = readback_q ? lane_q[32 * readback_lane +: 32] : lane_i[32 * readback_lane +: 32];

    always_ff @(posedge clk) begin
        case (state)
            LOCAL: access_rdata <= access_we ? 32'd0 : local_data;
            PART_READ: access_rdata <= {24'd0, cfg_byte};
            RAW_CHECK: access_rdata <= 32'd0;
            RAW_WAIT: access_rdata <= lane_word;
            default: ;
        endcase
    end

endmodule
