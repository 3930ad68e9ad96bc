// Correction engine that applies the twelve-term error model to the averaged waves of each position.
module prx_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [8:0]   positions_m1,
    output logic         busy,
    output logic         reading,
    input  logic         term_we,
    input  logic [4:0]   term_addr,
    input  logic [31:0]  term_wdata,
    output logic [31:0]  term_rdata,
    output logic         rd_req,
    output logic         rd_dir,
    output logic [8:0]   rd_pos,
    input  logic         rd_valid,
    input  logic [127:0] rd_i,
    input  logic [127:0] rd_q,
    output logic         res_valid,
    output logic [47:0]  res_data,
    input  logic         res_ready,
    output logic [31:0]  cycles
);

    localparam int ENTRIES = 15;
    localparam int SEED_ENTRIES = 128;
    localparam logic [4:0] BYPASS = 5'd31;

    // ENGINE CLOCK
    // The root gate opens one cycle after start, so start itself is kept in start_q,
    // and busy is the gate enable as well as the port. The gate is also held open in
    // reset, so the engine flops are cleared at a clock edge even when rst_n is
    // already low at power-up and a simulation never sees it fall.
    logic start_q;
    logic engine_clk;
    logic engine_enable;
    logic last_accept;
    logic last_return;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            busy <= 1'b0;
            reading <= 1'b0;
        end else begin
            start_q <= start;
            busy <= start || (busy && !last_accept);
            reading <= start || (reading && !last_return);
        end
    end

    assign engine_enable = busy || !rst_n;

    prx_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // TERMS
    logic [11:0][17:0] term_re;
    logic [11:0][17:0] term_im;
    logic [11:0][7:0]  term_exp;

    prx_engine_terms u_terms (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (start),
        .term_we    (term_we),
        .term_addr  (term_addr),
        .term_wdata (term_wdata),
        .term_rdata (term_rdata),
        .active_re  (term_re),
        .active_im  (term_im),
        .active_exp (term_exp)
    );

    // PROGRAM SEQUENCER
    logic [6:0] pc;
    logic       fetching;
    logic [8:0] fetch_pos;
    logic [8:0] last_pos;
    logic [6:0] next_pc;
    logic       last_step;
    logic       stall;

    logic       program_mul_issue;
    logic       program_mul_real;
    logic       program_mul_seed;
    logic       program_mul_inject;
    logic [3:0] program_mul_signs;
    logic       program_add_issue;
    logic       program_add_subtract;
    logic       program_emit_issue;
    logic [4:0] program_p_sel;
    logic [4:0] program_q_sel;
    logic [3:0] program_dest;
    logic       program_convert;
    logic [2:0] program_convert_wave;
    logic       program_read;
    logic       program_read_dir;

    logic       uop_mul_issue;
    logic       uop_mul_real;
    logic       uop_mul_seed;
    logic       uop_mul_inject;
    logic [3:0] uop_mul_signs;
    logic       uop_add_issue;
    logic       uop_add_subtract;
    logic       uop_emit_issue;
    logic               uop_p_bypass;   // port selects, one-hot
    logic [ENTRIES-1:0] uop_p_entry;
    logic               uop_q_bypass;
    logic [ENTRIES-1:0] uop_q_entry;
    logic [11:0]        uop_q_term;
    logic [3:0] uop_dest;
    logic       uop_convert;
    logic [2:0] uop_convert_wave;
    logic       uop_read;
    logic       uop_read_dir;
    logic       uop_final;

    prx_engine_program u_program (
        .pc           (pc),
        .repeat_body  (fetch_pos != last_pos),
        .next_pc      (next_pc),
        .last_step    (last_step),
        .mul_issue    (program_mul_issue),
        .mul_real     (program_mul_real),
        .mul_seed     (program_mul_seed),
        .mul_inject   (program_mul_inject),
        .mul_signs    (program_mul_signs),
        .add_issue    (program_add_issue),
        .add_subtract (program_add_subtract),
        .emit_issue   (program_emit_issue),
        .p_sel        (program_p_sel),
        .q_sel        (program_q_sel),
        .dest         (program_dest),
        .convert      (program_convert),
        .convert_wave (program_convert_wave),
        .read         (program_read),
        .read_dir     (program_read_dir)
    );

    // Only an emit waits for the result port. Every other step of the body has
    // finished before the first emit, so holding the program there is safe.
    assign stall = uop_emit_issue && res_valid && !res_ready;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            pc <= '0;
            fetching <= 1'b0;
            fetch_pos <= '0;
            last_pos <= '0;
            uop_mul_issue <= 1'b0;
            uop_add_issue <= 1'b0;
            uop_emit_issue <= 1'b0;
            uop_convert <= 1'b0;
            uop_read <= 1'b0;
            uop_final <= 1'b0;
        end else if (start_q) begin
            pc <= '0;
            fetching <= 1'b1;
            fetch_pos <= '0;
            last_pos <= positions_m1;
            uop_mul_issue <= 1'b0;
            uop_add_issue <= 1'b0;
            uop_emit_issue <= 1'b0;
            uop_convert <= 1'b0;
            uop_read <= 1'b0;
            uop_final <= 1'b0;
        end else if (!stall) begin
            uop_mul_issue <= fetching && program_mul_issue;
            uop_add_issue <= fetching && program_add_issue;
            uop_emit_issue <= fetching && program_emit_issue;
            uop_convert <= fetching && program_convert;
            uop_read <= fetching && program_read;
            uop_final <= fetch_pos == last_pos;
            if (fetching) begin
                pc <= next_pc;
                if (last_step) begin
                    if (fetch_pos == last_pos) begin
                        fetching <= 1'b0;
                    end else begin
                        fetch_pos <= fetch_pos + 9'd1;
                    end
                end
            end
        end
    end

    always_ff @(posedge engine_clk) begin
        if (!stall) begin
            uop_mul_real <= program_mul_real;
            uop_mul_seed <= program_mul_seed;
            uop_mul_inject <= program_mul_inject;
            uop_mul_signs <= program_mul_signs;
            uop_add_subtract <= program_add_subtract;
            // The port selects are decoded at fetch, so that each select register drives one source's
            // bits and no decoder lies on the operand paths.
            uop_p_bypass <= program_p_sel == BYPASS;
            uop_q_bypass <= program_q_sel == BYPASS;
            for (int index = 0; index < ENTRIES; index++) begin
                uop_p_entry[index] <= program_p_sel != BYPASS && program_p_sel[3:0] == 4'(index);
                uop_q_entry[index] <= !program_q_sel[4] && program_q_sel[3:0] == 4'(index);
            end
            for (int index = 0; index < 12; index++) begin
                uop_q_term[index] <= program_q_sel != BYPASS && program_q_sel[4] && program_q_sel[3:0] == 4'(index);
            end
            uop_dest <= program_dest;
            uop_convert_wave <= program_convert_wave;
            uop_read_dir <= program_read_dir;
        end
    end

    // BANK READS
    // Reads of one position follow each other by at least four cycles, so one raw buffer
    // holds a read until the program has converted its three lanes.
    logic [8:0]  read_pos;
    logic        reads_done;
    logic        read_fire;
    logic        rd_final;
    logic [2:0]  request_pipe;
    logic [2:0]  direction_pipe;
    logic [2:0]  final_pipe;
    logic        raw_clk;
    logic [2:0][31:0] raw_i;
    logic [2:0][31:0] raw_q;

    assign read_fire = uop_read && !reads_done && !stall;
    assign last_return = rd_valid && final_pipe[2];

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req <= 1'b0;
            rd_dir <= 1'b0;
            rd_pos <= '0;
            rd_final <= 1'b0;
            read_pos <= '0;
            reads_done <= 1'b0;
            request_pipe <= '0;
            direction_pipe <= '0;
            final_pipe <= '0;
        end else begin
            rd_req <= read_fire;
            rd_final <= read_fire && uop_read_dir && read_pos == last_pos;
            if (read_fire) begin
                rd_dir <= uop_read_dir;
                rd_pos <= read_pos;
            end
            if (start_q) begin
                read_pos <= '0;
                reads_done <= 1'b0;
            end else if (read_fire && uop_read_dir) begin
                if (read_pos == last_pos) begin
                    reads_done <= 1'b1;
                end else begin
                    read_pos <= read_pos + 9'd1;
                end
            end
            request_pipe <= {request_pipe[1:0], rd_req};
            direction_pipe <= {direction_pipe[1:0], rd_dir};
            final_pipe <= {final_pipe[1:0], rd_final};
        end
    end

    prx_clock_gate u_raw_gate (
        .clk         (engine_clk),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .gated_clk   (raw_clk)
    );

    // lane 0 a1 and lane 2 a2 share the first slot, since each direction uses one of them
    always_ff @(posedge raw_clk) begin
        raw_i[0] <= direction_pipe[2] ? rd_i[95:64] : rd_i[31:0];
        raw_q[0] <= direction_pipe[2] ? rd_q[95:64] : rd_q[31:0];
        raw_i[1] <= rd_i[63:32];
        raw_q[1] <= rd_q[63:32];
        raw_i[2] <= rd_i[127:96];
        raw_q[2] <= rd_q[127:96];
    end

    // REGISTER FILE
    logic               write_valid;
    logic [3:0]         write_dest;
    logic signed [17:0] write_re;
    logic signed [17:0] write_im;
    logic signed [11:0] write_exp;
    logic signed [17:0] entry_re  [ENTRIES];
    logic signed [17:0] entry_im  [ENTRIES];
    logic signed [11:0] entry_exp [ENTRIES];
    logic [ENTRIES-1:0] entry_clk;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        prx_clock_gate u_entry_gate (
            .clk         (engine_clk),
            .enable      (write_valid && write_dest == 4'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[entry])
        );

        logic signed [17:0] stored_re;
        logic signed [17:0] stored_im;
        logic signed [11:0] stored_exp;

        always_ff @(posedge entry_clk[entry]) begin
            stored_re <= write_re;
            stored_im <= write_im;
            stored_exp <= write_exp;
        end

        assign entry_re[entry] = stored_re;
        assign entry_im[entry] = stored_im;
        assign entry_exp[entry] = stored_exp;
    end

    // OPERAND PORTS
    // Port P reads waves and temporaries, port Q temporaries and terms. Both can take the
    // normalizer output of the same cycle. Q can replace a real value d by the reciprocal
    // seed, whose exponent 1 - e(d) puts the product d * seed near one.
    function automatic logic [SEED_ENTRIES*17-1:0] seed_table();
        logic [SEED_ENTRIES*17-1:0] table_bits;
        for (int index = 0; index < SEED_ENTRIES; index++) begin
            longint divisor;
            divisor = 65536 + index * 512 + 256;
            table_bits[index*17 +: 17] = 17'(((64'sd1 <<< 33) + divisor / 2) / divisor);
        end
        return table_bits;
    endfunction

    localparam logic [SEED_ENTRIES*17-1:0] SEED_TABLE = seed_table();

    logic signed [17:0] p_re;
    logic signed [17:0] p_im;
    logic signed [11:0] p_exp;
    logic signed [17:0] q_raw_re;
    logic signed [17:0] q_raw_im;
    logic signed [11:0] q_raw_exp;
    logic signed [17:0] q_re;
    logic signed [17:0] q_im;
    logic signed [11:0] q_exp;
    logic signed [12:0] seed_exp;

    always_comb begin
        p_re = uop_p_bypass ? write_re : '0;
        p_im = uop_p_bypass ? write_im : '0;
        p_exp = uop_p_bypass ? write_exp : '0;
        q_raw_re = uop_q_bypass ? write_re : '0;
        q_raw_im = uop_q_bypass ? write_im : '0;
        q_raw_exp = uop_q_bypass ? write_exp : '0;
        for (int index = 0; index < ENTRIES; index++) begin
            p_re |= uop_p_entry[index] ? entry_re[index] : '0;
            p_im |= uop_p_entry[index] ? entry_im[index] : '0;
            p_exp |= uop_p_entry[index] ? entry_exp[index] : '0;
            q_raw_re |= uop_q_entry[index] ? entry_re[index] : '0;
            q_raw_im |= uop_q_entry[index] ? entry_im[index] : '0;
            q_raw_exp |= uop_q_entry[index] ? entry_exp[index] : '0;
        end
        for (int index = 0; index < 12; index++) begin
            q_raw_re |= uop_q_term[index] ? term_re[index] : '0;
            q_raw_im |= uop_q_term[index] ? term_im[index] : '0;
            q_raw_exp |= uop_q_term[index] ? 12'(signed'(term_exp[index])) : '0;
        end

        seed_exp = 13'sd1 - 13'(q_raw_exp);
        if (uop_mul_seed) begin
            q_re = {1'b0, SEED_TABLE[q_raw_re[15:9]*17 +: 17]};
            q_im = '0;
            q_exp = (seed_exp > 13'sd2047) ? 12'sd2047 : 12'(seed_exp);
        end else begin
            q_re = q_raw_re;
            q_im = q_raw_im;
            q_exp = q_raw_exp;
        end
    end

    // MULTIPLIERS
    // A complex product takes two slots: real parts of both products first, then the cross
    // products. A real product takes one slot and leaves the imaginary part zero.
    logic               operand_clk;
    logic signed [17:0] mul_a_re;
    logic signed [17:0] mul_a_im;
    logic signed [17:0] mul_b_re;
    logic signed [17:0] mul_b_im;
    logic signed [11:0] mul_p_exp;
    logic signed [11:0] mul_q_exp;
    logic               mul_real;
    logic               mul_inject;
    logic [3:0]         mul_signs;
    logic [3:0]         mul_dest;

    logic               slot_valid;
    logic               slot_second;
    logic        [36:0] partial_sum_0;
    logic        [36:0] partial_carry_0;
    logic        [36:0] partial_sum_1;
    logic        [36:0] partial_carry_1;

    logic               sum_valid;
    logic               sum_inject;
    logic               sum_real;
    logic [3:0]         sum_dest;
    logic signed [13:0] sum_exp;

    logic signed [36:0] product;
    logic signed [36:0] product_prev;
    logic               product_valid;
    logic               product_real;
    logic [3:0]         product_dest;
    logic signed [13:0] product_exp;

    prx_clock_gate u_operand_gate (
        .clk         (engine_clk),
        .enable      (uop_mul_issue),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        mul_a_re <= p_re;
        mul_a_im <= p_im;
        mul_b_re <= q_re;
        mul_b_im <= q_im;
        mul_p_exp <= p_exp;
        mul_q_exp <= q_exp;
        mul_real <= uop_mul_real;
        mul_inject <= uop_mul_inject;
        mul_signs <= uop_mul_signs;
        mul_dest <= uop_dest;
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot_second <= 1'b0;
        end else if (uop_mul_issue) begin
            slot_valid <= 1'b1;
            slot_second <= 1'b0;
        end else if (slot_valid && !slot_second && !mul_real) begin
            slot_second <= 1'b1;
        end else begin
            slot_valid <= 1'b0;
            slot_second <= 1'b0;
        end
    end

    prx_engine_multiplier u_multiplier_0 (
        .clk           (engine_clk),
        .multiplicand  (mul_a_re),
        .multiplier    (slot_second ? mul_b_im : mul_b_re),
        .negate        (slot_second ? mul_signs[2] : mul_signs[0]),
        .partial_sum   (partial_sum_0),
        .partial_carry (partial_carry_0)
    );

    prx_engine_multiplier u_multiplier_1 (
        .clk           (engine_clk),
        .multiplicand  (mul_a_im),
        .multiplier    (slot_second ? mul_b_re : mul_b_im),
        .negate        (slot_second ? mul_signs[3] : mul_signs[1]),
        .partial_sum   (partial_sum_1),
        .partial_carry (partial_carry_1)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            sum_valid <= slot_valid && (slot_second || mul_real);
            product_valid <= sum_valid;
        end
    end

    // The Newton step adds 2 in units of the product, which sit at 2^-33 because the
    // seed exponent makes the exponent sum exactly 1.
    always_ff @(posedge engine_clk) begin
        sum_inject <= mul_inject && !slot_second;
        sum_real <= mul_real;
        sum_dest <= mul_dest;
        sum_exp <= 14'(mul_p_exp) + 14'(mul_q_exp);
        product <= partial_sum_0 + partial_carry_0 + partial_sum_1 + partial_carry_1
            + (sum_inject ? 37'sd17179869184 : 37'sd0);
        product_prev <= product;
        product_real <= sum_real;
        product_dest <= sum_dest;
        product_exp <= sum_exp;
    end

    // ADDER
    // The adder takes its operands straight from the ports and registers them itself.
    logic               add_valid;
    logic [3:0]         add_dest;
    logic               aligned_valid;
    logic [3:0]         aligned_dest;
    logic signed [22:0] aligned_re;
    logic signed [22:0] aligned_im;
    logic signed [11:0] aligned_exp;

    always_ff @(posedge engine_clk) begin
        add_dest <= uop_dest;
        aligned_dest <= add_dest;
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            aligned_valid <= 1'b0;
        end else begin
            add_valid <= uop_add_issue;
            aligned_valid <= add_valid;
        end
    end

    prx_engine_adder u_adder (
        .clk      (engine_clk),
        .a_re     (p_re),
        .a_im     (p_im),
        .a_exp    (p_exp),
        .b_re     (q_re),
        .b_im     (q_im),
        .b_exp    (q_exp),
        .subtract (uop_add_subtract),
        .sum_re   (aligned_re),
        .sum_im   (aligned_im),
        .sum_exp  (aligned_exp)
    );

    // WAVE CONVERSION
    logic               convert_valid;
    logic [2:0]         convert_wave;
    logic [2:0][31:0]   raw_next_i;
    logic [2:0][31:0]   raw_next_q;
    logic [31:0]        convert_next_i;
    logic [31:0]        convert_next_q;
    logic signed [31:0] convert_i;
    logic signed [31:0] convert_q;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            convert_valid <= 1'b0;
        end else begin
            convert_valid <= uop_convert && !stall;
        end
    end

    // The converted word is taken a cycle early, from the micro-op's wave, so that no slot select
    // lies on the normalizer's input path. A forward wave w and its reverse wave w + 3 share raw
    // slot w. A return that lands on the same edge is taken from the read data, as the raw buffer
    // takes it.
    always_comb begin
        raw_next_i[0] = rd_valid ? (direction_pipe[2] ? rd_i[95:64] : rd_i[31:0]) : raw_i[0];
        raw_next_q[0] = rd_valid ? (direction_pipe[2] ? rd_q[95:64] : rd_q[31:0]) : raw_q[0];
        raw_next_i[1] = rd_valid ? rd_i[63:32] : raw_i[1];
        raw_next_q[1] = rd_valid ? rd_q[63:32] : raw_q[1];
        raw_next_i[2] = rd_valid ? rd_i[127:96] : raw_i[2];
        raw_next_q[2] = rd_valid ? rd_q[127:96] : raw_q[2];
        case (uop_convert_wave)
            3'd0, 3'd3, 3'd7: begin
                convert_next_i = raw_next_i[0];
                convert_next_q = raw_next_q[0];
            end
            3'd1, 3'd4: begin
                convert_next_i = raw_next_i[1];
                convert_next_q = raw_next_q[1];
            end
            3'd2, 3'd5: begin
                convert_next_i = raw_next_i[2];
                convert_next_q = raw_next_q[2];
            end
            default: begin
                convert_next_i = '0;
                convert_next_q = '0;
            end
        endcase
    end

    always_ff @(posedge engine_clk) begin
        convert_wave <= uop_convert_wave;
        convert_i <= convert_next_i;
        convert_q <= convert_next_q;
    end

    // NORMALIZER
    // The program gives every cycle at most one source, so the order below never decides. Each
    // source's leading-sign count is formed on its own, from its registers, and selected with it.
    function automatic logic [6:0] sign_count(input logic signed [39:0] value_re, input logic signed [39:0] value_im);
        logic [38:0] change;
        logic [5:0]  count;
        change = (value_re[38:0] ^ {39{value_re[39]}}) | (value_im[38:0] ^ {39{value_im[39]}});
        count = 6'd39;
        for (int bit_index = 0; bit_index < 39; bit_index++) begin
            if (change[bit_index]) begin
                count = 6'(38 - bit_index);
            end
        end
        return {change == '0, count};
    endfunction

    logic signed [39:0] product_re;
    logic signed [39:0] product_im;
    logic signed [39:0] aligned_wide_re;
    logic signed [39:0] aligned_wide_im;
    logic signed [39:0] convert_re;
    logic signed [39:0] convert_im;
    logic [6:0]         product_count;
    logic [6:0]         aligned_count;
    logic [6:0]         convert_count;

    logic               norm_valid;
    logic [3:0]         norm_dest;
    logic signed [39:0] norm_re;
    logic signed [39:0] norm_im;
    logic signed [13:0] norm_exp;
    logic [6:0]         norm_count;

    always_comb begin
        product_re = {(product_real ? product : product_prev), 3'b0};
        product_im = product_real ? 40'sd0 : {product, 3'b0};
        aligned_wide_re = {aligned_re, 17'b0};
        aligned_wide_im = {aligned_im, 17'b0};
        convert_re = 40'(convert_i) <<< 7;
        convert_im = 40'(convert_q) <<< 7;
        product_count = sign_count(product_re, product_im);
        aligned_count = sign_count(aligned_wide_re, aligned_wide_im);
        convert_count = sign_count(convert_re, convert_im);

        norm_valid = 1'b1;
        if (product_valid) begin
            norm_dest = product_dest;
            norm_re = product_re;
            norm_im = product_im;
            norm_exp = product_exp + 14'sd2;
            norm_count = product_count;
        end else if (aligned_valid) begin
            norm_dest = aligned_dest;
            norm_re = aligned_wide_re;
            norm_im = aligned_wide_im;
            norm_exp = 14'(aligned_exp) + 14'sd1;
            norm_count = aligned_count;
        end else begin
            norm_valid = convert_valid;
            norm_dest = {1'b0, convert_wave};
            norm_re = convert_re;
            norm_im = convert_im;
            norm_exp = 14'sd32;
            norm_count = convert_count;
        end
    end

    prx_engine_normalizer u_normalizer (
        .clk       (engine_clk),
        .rst_n     (rst_n),
        .in_valid  (norm_valid),
        .in_dest   (norm_dest),
        .in_re     (norm_re),
        .in_im     (norm_im),
        .in_exp    (norm_exp),
        .in_zero   (norm_count[6]),
        .in_shift  (norm_count[5:0]),
        .out_valid (write_valid),
        .out_dest  (write_dest),
        .out_re    (write_re),
        .out_im    (write_im),
        .out_exp   (write_exp)
    );

    // RESULTS
    // Exponents above 127 saturate the mantissas at full scale, and those below -128
    // flush the result to zero.
    logic               emit_fire;
    logic               result_enable;
    logic               result_clk;
    logic signed [17:0] result_re;
    logic signed [17:0] result_im;
    logic signed [7:0]  result_exp;

    assign emit_fire = uop_emit_issue && !stall;
    assign last_accept = res_valid && res_ready && res_data[45];

    function automatic logic signed [17:0] saturate(input logic signed [17:0] value);
        if (value > 0) begin
            return 18'sd131071;
        end
        if (value < 0) begin
            return -18'sd131072;
        end
        return '0;
    endfunction

    always_comb begin
        if ((p_re == 0 && p_im == 0) || p_exp < -12'sd128) begin
            result_re = '0;
            result_im = '0;
            result_exp = -8'sd128;
        end else if (p_exp > 12'sd127) begin
            result_re = saturate(p_re);
            result_im = saturate(p_im);
            result_exp = 8'sd127;
        end else begin
            result_re = p_re;
            result_im = p_im;
            result_exp = 8'(p_exp);
        end
    end

    // open in reset, as the root gate is
    assign result_enable = emit_fire || !rst_n;

    prx_clock_gate u_result_gate (
        .clk         (engine_clk),
        .enable      (result_enable),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_data <= '0;
        end else begin
            res_data <= {uop_dest[1:0], uop_final && uop_dest[1:0] == 2'd3, 1'b0, result_exp, result_re, result_im};
        end
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            cycles <= '0;
        end else begin
            if (emit_fire) begin
                res_valid <= 1'b1;
            end else if (res_ready) begin
                res_valid <= 1'b0;
            end
            cycles <= start_q ? 32'd1 : cycles + 32'd1;
        end
    end

    // ASSERTIONS
    // The program places the conversions for a return exactly three cycles after its
    // request, which also keeps every return within the seven-cycle bound.
    assert property (@(posedge engine_clk) disable iff (!rst_n) rd_valid == request_pipe[2]);
    assert property (@(posedge engine_clk) disable iff (!rst_n) 32'(product_valid) + 32'(aligned_valid) + 32'(convert_valid) <= 1);

endmodule
