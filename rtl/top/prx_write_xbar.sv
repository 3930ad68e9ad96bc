// Write crossbar from the four receivers to the eight averaging banks.
module prx_write_xbar (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  wave_valid,
    input  logic [35:0] wave_pos,      // receiver r at 9r+8:9r
    input  logic [95:0] wave_i,        // receiver r at 24r+23:24r
    input  logic [95:0] wave_q,
    input  logic        pulse_dir,
    input  logic        pulse_first,

    output logic [7:0]   update_valid,
    output logic [7:0]   update_first,
    output logic [71:0]  update_addr,  // bank j at 9j+8:9j
    output logic [191:0] update_i,     // bank j at 24j+23:24j
    output logic [191:0] update_q
);

    // Bank j = 4d + ((r + p) mod 4) takes receiver r's wave at address p. Each
    // receiver's own position selects its bank, so the four waves of one
    // position meet four different banks.
    logic [3:0] hit [8];

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            for (int rx = 0; rx < 4; rx++) begin
                hit[bank][rx] = wave_valid[rx]
                              && (pulse_dir == bank[2])
                              && (2'(rx + wave_pos[9 * rx +: 2]) == bank[1:0]);
            end
        end
    end

    // AND-OR SELECT
    always_comb begin
        update_addr = '0;
        update_i = '0;
        update_q = '0;
        for (int bank = 0; bank < 8; bank++) begin
            update_valid[bank] = |hit[bank];
            update_first[bank] = pulse_first;
            for (int rx = 0; rx < 4; rx++) begin
                update_addr[9 * bank +: 9] |= wave_pos[9 * rx +: 9] & {9{hit[bank][rx]}};
                update_i[24 * bank +: 24] |= wave_i[24 * rx +: 24] & {24{hit[bank][rx]}};
                update_q[24 * bank +: 24] |= wave_q[24 * rx +: 24] & {24{hit[bank][rx]}};
            end
        end
    end

    // ASSERTIONS
    for (genvar bank = 0; bank < 8; bank++) begin : g_check
        one_update_per_bank : assert property (
            @(posedge clk) disable iff (!rst_n)
            $onehot0(hit[bank])
        );
    end

endmodule
