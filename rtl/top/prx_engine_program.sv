// Microprogram of the correction engine: one word per cycle, prologue reads and then one position per pass.
module prx_engine_program (
    input  logic [6:0] pc,
    input  logic       repeat_body,
    output logic [6:0] next_pc,
    output logic       last_step,
    output logic       mul_issue,
    output logic       mul_real,
    output logic       mul_seed,
    output logic       mul_inject,
    output logic [3:0] mul_signs,
    output logic       add_issue,
    output logic       add_subtract,
    output logic       emit_issue,
    output logic [4:0] p_sel,
    output logic [4:0] q_sel,
    output logic [3:0] dest,
    output logic       convert,
    output logic [2:0] convert_wave,
    output logic       read,
    output logic       read_dir
);

    localparam logic [6:0] BODY_START = 7'd10;
    localparam logic [6:0] BODY_END = 7'd78;

    // OPERATIONS
    localparam logic [2:0] OP_NONE = 3'd0;
    localparam logic [2:0] OP_MUL = 3'd1;
    localparam logic [2:0] OP_SCALED_CONJUGATE = 3'd2;
    localparam logic [2:0] OP_MAGNITUDE = 3'd3;
    localparam logic [2:0] OP_NEWTON = 3'd4;
    localparam logic [2:0] OP_ADD = 3'd5;
    localparam logic [2:0] OP_SUB = 3'd6;
    localparam logic [2:0] OP_EMIT = 3'd7;

    // SOURCES
    // Waves and temporaries are register file entries 0 to 14, terms are 16 to 27,
    // and 31 takes the value that the normalizer writes in the same cycle.
    localparam logic [4:0] A1F = 5'd0;
    localparam logic [4:0] B1F = 5'd1;
    localparam logic [4:0] B2F = 5'd2;
    localparam logic [4:0] A2R = 5'd3;
    localparam logic [4:0] B1R = 5'd4;
    localparam logic [4:0] B2R = 5'd5;
    localparam logic [4:0] T0 = 5'd6;
    localparam logic [4:0] T1 = 5'd7;
    localparam logic [4:0] T2 = 5'd8;
    localparam logic [4:0] T3 = 5'd9;
    localparam logic [4:0] T4 = 5'd10;
    localparam logic [4:0] T5 = 5'd11;
    localparam logic [4:0] T6 = 5'd12;
    localparam logic [4:0] T7 = 5'd13;
    localparam logic [4:0] T8 = 5'd14;
    localparam logic [4:0] EDF = 5'd16;
    localparam logic [4:0] ESF = 5'd17;
    localparam logic [4:0] IERF = 5'd18;
    localparam logic [4:0] EXF = 5'd19;
    localparam logic [4:0] ELF = 5'd20;
    localparam logic [4:0] IETF = 5'd21;
    localparam logic [4:0] EDR = 5'd22;
    localparam logic [4:0] ESR = 5'd23;
    localparam logic [4:0] IERR = 5'd24;
    localparam logic [4:0] EXR = 5'd25;
    localparam logic [4:0] ELR = 5'd26;
    localparam logic [4:0] IETR = 5'd27;
    localparam logic [4:0] BYPASS = 5'd31;

    localparam logic FORWARD = 1'b0;
    localparam logic REVERSE = 1'b1;

    // WORD FORMAT
    // op[22:20], p[19:15], q[14:10], dest[9:6], convert[5], wave[4:2], read[1], direction[0]
    function automatic logic [22:0] operation(input logic [2:0] op, input logic [4:0] p, input logic [4:0] q, input logic [3:0] target);
        return {op, p, q, target, 6'b0};
    endfunction

    function automatic logic [22:0] complex_mul(input logic [4:0] p, input logic [4:0] q, input logic [4:0] target);
        return operation(OP_MUL, p, q, target[3:0]);
    endfunction

    function automatic logic [22:0] scaled_conjugate(input logic [4:0] p, input logic [4:0] q, input logic [4:0] target);
        return operation(OP_SCALED_CONJUGATE, p, q, target[3:0]);
    endfunction

    function automatic logic [22:0] magnitude(input logic [4:0] p, input logic [4:0] target);
        return operation(OP_MAGNITUDE, p, p, target[3:0]);
    endfunction

    function automatic logic [22:0] newton_step(input logic [4:0] p, input logic [4:0] target);
        return operation(OP_NEWTON, p, p, target[3:0]);
    endfunction

    function automatic logic [22:0] complex_add(input logic [4:0] p, input logic [4:0] q, input logic [4:0] target);
        return operation(OP_ADD, p, q, target[3:0]);
    endfunction

    function automatic logic [22:0] complex_sub(input logic [4:0] p, input logic [4:0] q, input logic [4:0] target);
        return operation(OP_SUB, p, q, target[3:0]);
    endfunction

    function automatic logic [22:0] emit(input logic [4:0] p, input logic [1:0] parameter_index);
        return operation(OP_EMIT, p, 5'd0, {2'b0, parameter_index});
    endfunction

    function automatic logic [22:0] convert_op(input logic [4:0] wave);
        return {OP_NONE, 14'b0, 1'b1, wave[2:0], 2'b0};
    endfunction

    function automatic logic [22:0] read_op(input logic direction);
        return {OP_NONE, 18'b0, 1'b1, direction};
    endfunction

    logic [22:0] word;
    logic [2:0]  op;

    // PROGRAM
    // Prologue: read and convert position 0. Body: correct one position while the waves
    // of the next are read and converted into the wave entries after their last use.
    always_comb begin
        word = '0;
        case (pc)
            7'd0: word = read_op(FORWARD);
            7'd3: word = read_op(REVERSE);
            7'd4: word = convert_op(A1F);
            7'd5: word = convert_op(B1F);
            7'd6: word = convert_op(B2F);
            7'd7: word = convert_op(A2R);
            7'd8: word = convert_op(B1R);
            7'd9: word = convert_op(B2R);
            7'd10: word = complex_mul(A1F, EDF, T0) | read_op(FORWARD);
            7'd12: word = complex_mul(A2R, EDR, T0);
            7'd14: word = complex_mul(A1F, EXF, T0) | convert_op(B1F);
            7'd15: word = complex_sub(B1F, BYPASS, T0);
            7'd16: word = complex_mul(A2R, EXR, T0);
            7'd17: word = complex_sub(B2R, BYPASS, T0);
            7'd18: word = complex_mul(BYPASS, IERF, T0);
            7'd19: word = complex_sub(B2F, BYPASS, T0);
            7'd20: word = complex_mul(BYPASS, IERR, T1);
            7'd21: word = complex_sub(B1R, BYPASS, T1);
            7'd22: word = complex_mul(BYPASS, IETF, T2);
            7'd24: word = complex_mul(BYPASS, IETR, T3) | convert_op(B2F);
            7'd26: word = complex_mul(T0, ESF, T4);
            7'd27: word = read_op(REVERSE);
            7'd28: word = complex_mul(T1, ESR, T4);
            7'd30: word = complex_mul(T2, ELF, T5) | convert_op(A1F);
            7'd31: word = complex_add(A1F, BYPASS, T4);
            7'd32: word = complex_mul(T3, ELR, T7);
            7'd33: word = complex_add(A2R, BYPASS, T6);
            7'd34: word = complex_mul(T0, ELR, T8);
            7'd36: word = complex_mul(T4, BYPASS, T8) | convert_op(A2R);
            7'd38: word = complex_mul(T5, T7, T8) | convert_op(B1R);
            7'd39: word = complex_sub(T4, BYPASS, T5);
            7'd40: word = complex_mul(T1, ELF, T7);
            7'd42: word = complex_mul(T5, T3, T0) | convert_op(B2R);
            7'd43: word = complex_sub(T8, BYPASS, T7);
            7'd44: word = complex_mul(T2, T7, T1);
            7'd45: word = complex_sub(T6, BYPASS, T6);
            7'd46: word = magnitude(BYPASS, T4);
            7'd47: word = complex_mul(T0, T6, T0);
            7'd49: word = complex_mul(T1, T4, T0);
            7'd51: word = scaled_conjugate(T7, T4, T1);
            7'd52: word = complex_sub(BYPASS, T0, T0);
            7'd53: word = newton_step(T4, T2);
            7'd54: word = complex_mul(T2, T6, T2);
            7'd55: word = complex_sub(T0, T1, T1);
            7'd56: word = complex_mul(T3, T5, T3);
            7'd58: word = complex_mul(T1, T2, T0);
            7'd63: word = complex_mul(T0, BYPASS, T2);
            7'd65: word = complex_mul(T2, T0, T0);
            7'd67: word = complex_mul(T3, T0, T1);
            7'd69: word = complex_mul(T1, T0, T3);
            7'd75: word = emit(T2, 0);
            7'd76: word = emit(T0, 1);
            7'd77: word = emit(T1, 2);
            7'd78: word = emit(T3, 3);
            default: word = '0;
        endcase
    end

    // SEQUENCE
    assign last_step = pc == BODY_END;
    assign next_pc = (last_step && repeat_body) ? BODY_START : pc + 7'd1;

    // DECODE
    // Signs apply to the two products of the first and of the second multiplier slot.
    assign op = word[22:20];
    assign p_sel = word[19:15];
    assign q_sel = word[14:10];
    assign dest = word[9:6];
    assign convert = word[5];
    assign convert_wave = word[4:2];
    assign read = word[1];
    assign read_dir = word[0];

    assign mul_issue = op inside {OP_MUL, OP_SCALED_CONJUGATE, OP_MAGNITUDE, OP_NEWTON};
    assign mul_real = op inside {OP_MAGNITUDE, OP_NEWTON};
    assign mul_seed = op inside {OP_SCALED_CONJUGATE, OP_NEWTON};
    assign mul_inject = op == OP_NEWTON;
    assign add_issue = op inside {OP_ADD, OP_SUB};
    assign add_subtract = op == OP_SUB;
    assign emit_issue = op == OP_EMIT;

    always_comb begin
        case (op)
            OP_SCALED_CONJUGATE: mul_signs = 4'b1110;
            OP_MAGNITUDE: mul_signs = 4'b0000;
            OP_NEWTON: mul_signs = 4'b0011;
            default: mul_signs = 4'b0010;
        endcase
    end

endmodule
