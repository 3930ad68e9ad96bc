// Averaging bank: I and Q macros with their read-add-write pipeline.
module prx_bank (
    input  logic        clk,
    input  logic        rst_n,              // synchronous, asserted at a clk edge
    input  logic        scan_en,

    input  logic        update_valid,
    input  logic        update_first,
    input  logic [8:0]  update_addr,
    input  logic [23:0] update_i,
    input  logic [23:0] update_q,

    input  logic        read_request,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data_i,
    output logic [31:0] read_data_q,

    output logic        write_strobe,
    output logic        active
);

    // The valid flops take their reset at a clk edge, because they drive the
    // macro enables, which must not change between edges when rst_n falls.

    // W1 CROSSBAR CAPTURE
    logic        w1_valid;
    logic        w1_first;
    logic [8:0]  w1_addr;
    logic [23:0] w1_i;
    logic [23:0] w1_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w1_valid <= 1'b0;
        end else begin
            w1_valid <= update_valid;
        end
    end

    always_ff @(posedge clk) begin
        w1_first <= update_first;
        w1_addr <= update_addr;
        w1_i <= update_i;
        w1_q <= update_q;
    end

    // R1 READ ADDRESS
    logic       r1_valid;
    logic [8:0] r1_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= read_request;
        end
    end

    always_ff @(posedge clk) begin
        r1_addr <= read_addr;
    end

    // PORT A
    logic        port_a_enable;
    logic [8:0]  port_a_addr;
    logic [31:0] macro_i;
    logic [31:0] macro_q;

    assign port_a_enable = w1_valid | r1_valid;
    assign port_a_addr = w1_valid ? w1_addr : r1_addr;

    // W2 AND W3 UPDATE STAGES
    logic        w2_valid;
    logic        w2_first;
    logic [8:0]  w2_addr;
    logic [23:0] w2_i;
    logic [23:0] w2_q;
    logic        w3_valid;
    logic        w3_first;
    logic [8:0]  w3_addr;
    logic [23:0] w3_i;
    logic [23:0] w3_q;
    logic        r2_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w2_valid <= 1'b0;
            w3_valid <= 1'b0;
            r2_valid <= 1'b0;
        end else begin
            w2_valid <= w1_valid;
            w3_valid <= w2_valid;
            r2_valid <= r1_valid;
        end
    end

    always_ff @(posedge clk) begin
        w2_first <= w1_first;
        w2_addr <= w1_addr;
        w2_i <= w1_i;
        w2_q <= w1_q;
        w3_first <= w2_first;
        w3_addr <= w2_addr;
        w3_i <= w2_i;
        w3_q <= w2_q;
    end

    // Capture the macro outputs with no logic in front of the flops, because
    // the read data arrives late in the cycle.
    always_ff @(posedge clk) begin
        read_data_i <= macro_i;
        read_data_q <= macro_q;
    end

    // W3 SUM
    logic [31:0] wave_i;
    logic [31:0] wave_q;
    logic [31:0] sum_i;
    logic [31:0] sum_q;

    assign wave_i = {{8{w3_i[23]}}, w3_i};
    assign wave_q = {{8{w3_q[23]}}, w3_q};
    assign sum_i = w3_first ? wave_i : read_data_i + wave_i;
    assign sum_q = w3_first ? wave_q : read_data_q + wave_q;

    // W4 WRITE STAGE
    logic        w4_valid;
    logic [8:0]  w4_addr;
    logic [31:0] w4_i;
    logic [31:0] w4_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w4_valid <= 1'b0;
        end else begin
            w4_valid <= w3_valid;
        end
    end

    always_ff @(posedge clk) begin
        w4_addr <= w3_addr;
        w4_i <= sum_i;
        w4_q <= sum_q;
    end

    assign write_strobe = w4_valid;
    assign active = w1_valid | w2_valid | w3_valid | w4_valid | r1_valid | r2_valid;

    // MACROS
    prx_bank_ram u_ram_i (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (port_a_enable),
        .read_addr    (port_a_addr),
        .read_data    (macro_i),
        .write_enable (w4_valid),
        .write_addr   (w4_addr),
        .write_data   (w4_i)
    );

    prx_bank_ram u_ram_q (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (port_a_enable),
        .read_addr    (port_a_addr),
        .read_data    (macro_q),
        .write_enable (w4_valid),
        .write_addr   (w4_addr),
        .write_data   (w4_q)
    );

    // ASSERTIONS
    // Disabled by the top's asynchronous reset, because the valid flops here
    // start from any value and clear only on the edges after it.
    port_a_single_owner : assert property (
        @(posedge clk) disable iff (!prx_top.rst_sync_n)
        !(w1_valid && r1_valid)
    );

    no_read_of_pending_update : assert property (
        @(posedge clk) disable iff (!prx_top.rst_sync_n)
        port_a_enable |-> !(w2_valid && w2_addr == port_a_addr)
                       && !(w3_valid && w3_addr == port_a_addr)
                       && !(w4_valid && w4_addr == port_a_addr)
    );

endmodule
