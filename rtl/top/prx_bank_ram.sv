// One 512x32 two-port accumulator macro, port A reading and port B writing.
module prx_bank_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data
);

    // Hold both ports idle during scan shift, because the pipeline flops
    // feeding them carry shift data.
    logic read_access;
    logic write_access;

    assign read_access = read_enable & ~scan_en;
    assign write_access = write_enable & ~scan_en;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        // PORT A READ
        .A_CLK       (clk),
        .A_MEN       (read_access),
        .A_WEN       (1'b0),
        .A_REN       (read_access),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),

        // PORT B WRITE
        .B_CLK       (clk),
        .B_MEN       (write_access),
        .B_WEN       (write_access),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
