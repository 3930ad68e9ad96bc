// Port-level stand-in for the two-port SRAM macro that counts enables seen during shift.
package scan_shift_pkg;
    int macros = 0;
    int enable_errors = 0;
endpackage

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [8:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [8:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    assign A_DOUT = '0;
    assign B_DOUT = '0;

    initial begin
        scan_shift_pkg::macros++;
    end

    // CHECK ENABLES
    // The testbench holds scan_en high from time zero, so an enable is an
    // error at any time. The check also runs every half period in case the
    // enable never changes and the macro clock is gated off.
    task automatic check_enables(string when);
        if (A_MEN !== 1'b0 || B_MEN !== 1'b0) begin
            if (scan_shift_pkg::enable_errors < 10) begin
                $display("ERROR %m enables A_MEN %b B_MEN %b at %0t (%s)", A_MEN, B_MEN, $time, when);
            end
            scan_shift_pkg::enable_errors++;
        end
    endtask

    always @(posedge A_CLK or posedge B_CLK) check_enables("clock");
    always @(A_MEN or B_MEN) check_enables("change");
    always #20 check_enables("time");

endmodule
