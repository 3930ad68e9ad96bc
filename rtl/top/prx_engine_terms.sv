// Term load buffer and the active term set that the engine copies it to at each start.
module prx_engine_terms (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              start,
    input  logic              term_we,
    input  logic [4:0]        term_addr,
    input  logic [31:0]       term_wdata,
    output logic [31:0]       term_rdata,
    output logic [11:0][17:0] active_re,
    output logic [11:0][17:0] active_im,
    output logic [11:0][7:0]  active_exp
);

    logic [11:0][17:0] load_re;
    logic [11:0][17:0] load_im;
    logic [11:0][7:0]  load_exp;
    logic [23:0]       word_clk;
    logic              active_clk;

    // LOAD BUFFER
    // Every word has its own clock gate, so software can load it while the engine is stopped.
    // The gates are open in reset, so the words are cleared at a clock edge even when
    // rst_n never falls in a simulation that starts with it low.
    for (genvar word = 0; word < 24; word++) begin : g_word
        prx_clock_gate u_word_gate (
            .clk         (clk),
            .enable      ((term_we && term_addr == 5'(word)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (word_clk[word])
        );
    end

    for (genvar term = 0; term < 12; term++) begin : g_term
        logic [17:0] stored_re;
        logic [17:0] stored_im;
        logic [7:0]  stored_exp;

        always_ff @(posedge word_clk[2*term] or negedge rst_n) begin
            if (!rst_n) begin
                stored_re <= '0;
                stored_exp <= '0;
            end else begin
                stored_re <= term_wdata[17:0];
                stored_exp <= term_wdata[31:24];
            end
        end

        always_ff @(posedge word_clk[2*term+1] or negedge rst_n) begin
            if (!rst_n) begin
                stored_im <= '0;
            end else begin
                stored_im <= term_wdata[17:0];
            end
        end

        assign load_re[term] = stored_re;
        assign load_im[term] = stored_im;
        assign load_exp[term] = stored_exp;
    end

    // READBACK
    always_comb begin
        term_rdata = '0;
        if (term_addr < 5'd24) begin
            if (term_addr[0]) begin
                term_rdata[17:0] = load_im[term_addr[4:1]];
            end else begin
                term_rdata[17:0] = load_re[term_addr[4:1]];
                term_rdata[31:24] = load_exp[term_addr[4:1]];
            end
        end
    end

    // ACTIVE SET
    prx_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
        active_re <= load_re;
        active_im <= load_im;
        active_exp <= load_exp;
    end

endmodule
