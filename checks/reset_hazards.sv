// Reset hazard monitor around the top-level testbench, probing the design by hierarchical reference.
`timescale 1ns / 1ps

module reset_hazards;

    prx_tb tb ();

    localparam int REPORT_LIMIT = 20;

    // RESULTS
    int hazards = 0;
    int reset_falls = 0;
    int frontend_changes = 0;
    int macro_changes = 0;

    function automatic void hazard(realtime change_ns, string message);
        hazards++;
        if (hazards <= REPORT_LIMIT) $display("HAZARD at %0.3f ns: %s", change_ns, message);
    endfunction

    // The run stops a step after the first hazard is found, so that the
    // others found at the same edge are listed too.
    always @(posedge hazards or negedge hazards) begin
        if (hazards > 0) begin
            #0.001;
            $error("reset hazard, see the HAZARD lines above");
        end
    end

    always @(negedge tb.rst_n) reset_falls++;

    // REGISTER PORT PROBES
    // Only nets that every version of the front end has, so that an older one
    // builds and is judged too. The flops of the reg_clk side take their inputs
    // from these nets, reg_req and clk_reset_seen_n.
    logic reg_clk;
    logic reg_rst_n;
    logic reg_req;
    logic clk_reset_seen_n;
    logic request_level;
    logic reg_ack;
    logic ack_seen;
    logic take_request;
    logic take_ack;

    assign reg_clk = tb.dut.u_frontend.reg_clk;
    assign reg_rst_n = tb.dut.u_frontend.reg_rst_n;
    assign reg_req = tb.dut.u_frontend.reg_req;
    assign clk_reset_seen_n = tb.dut.u_frontend.clk_reset_seen_n;
    assign request_level = tb.dut.u_frontend.request_level;
    assign reg_ack = tb.dut.u_frontend.reg_ack;
    assign ack_seen = tb.dut.u_frontend.ack_seen;
    assign take_request = tb.dut.u_frontend.take_request;
    assign take_ack = tb.dut.u_frontend.take_ack;

    // REGISTER PORT
    // Every watcher is edge triggered, because a process on a plain change of
    // a net can be run as combinational logic, at other times. The simulator
    // may also see a change before the clock edge of the same step.
    // A change is therefore kept and judged at the next falling edge, against
    // the rising edge before it. reg_req has no capture flop, so take_request
    // may also change when the master moves it.
    localparam int REQUEST_LEVEL = 0;
    localparam int REG_ACK = 1;
    localparam int ACK_SEEN = 2;
    localparam int TAKE_REQUEST = 3;
    localparam int TAKE_ACK = 4;
    localparam int FRONTEND_NETS = 5;

    realtime reg_edge_ns = -1.0;
    realtime request_ns = -1.0;
    realtime reg_reset_ns = -1.0;
    realtime reset_fall_ns = -1.0;
    realtime frontend_pending [FRONTEND_NETS][$];

    always @(posedge reg_req or negedge reg_req) request_ns = $realtime;
    always @(negedge reg_rst_n) reg_reset_ns = $realtime;
    always @(negedge tb.rst_n) reset_fall_ns = $realtime;

    function automatic string frontend_name(int net);
        case (net)
            REQUEST_LEVEL: return "request_level";
            REG_ACK: return "reg_ack";
            ACK_SEEN: return "ack_seen";
            TAKE_REQUEST: return "take_request";
            default: return "take_ack";
        endcase
    endfunction

    // take_ack drives only reg_ack, which rst_n holds in reset while it is
    // low, so take_ack may follow rst_n then.
    function automatic void frontend_change(int net);
        if ($realtime == 0.0 || !reg_rst_n) return;
        if (net == TAKE_ACK && !clk_reset_seen_n && !reg_ack) return;
        frontend_changes++;
        frontend_pending[net].push_back($realtime);
    endfunction

    function automatic void judge_frontend();
        for (int net = 0; net < FRONTEND_NETS; net++) begin
            foreach (frontend_pending[net][k]) begin
                realtime change_ns;
                change_ns = frontend_pending[net][k];
                if (change_ns == reg_edge_ns || change_ns == reg_reset_ns) continue;
                if (net == TAKE_REQUEST && change_ns == request_ns) continue;
                hazard(change_ns, $sformatf("%s of the register front end changed between reg_clk edges (rst_n fell at %0.3f ns)",
                                            frontend_name(net), reset_fall_ns));
            end
            frontend_pending[net].delete();
        end
    endfunction

    always @(posedge reg_clk) reg_edge_ns = $realtime;
    always @(negedge reg_clk) judge_frontend();

    always @(posedge request_level or negedge request_level) frontend_change(REQUEST_LEVEL);
    always @(posedge reg_ack or negedge reg_ack) frontend_change(REG_ACK);
    always @(posedge ack_seen or negedge ack_seen) frontend_change(ACK_SEEN);
    always @(posedge take_request or negedge take_request) frontend_change(TAKE_REQUEST);
    always @(posedge take_ack or negedge take_ack) frontend_change(TAKE_ACK);

    // MACRO PROBES
    // Index 2 * bank is the I macro of a bank and 2 * bank + 1 its Q macro.
    logic [15:0] a_clk;
    logic [15:0] a_men;
    logic [15:0] a_ren;
    logic [15:0] read_access;
    logic [15:0] b_clk;
    logic [15:0] b_men;
    logic [15:0] b_wen;
    logic [15:0] write_access;

    for (genvar bank = 0; bank < 8; bank++) begin : g_probe
        assign a_clk[2 * bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.A_CLK;
        assign a_men[2 * bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.A_MEN;
        assign a_ren[2 * bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.A_REN;
        assign read_access[2 * bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.read_access;
        assign b_clk[2 * bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.B_CLK;
        assign b_men[2 * bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.B_MEN;
        assign b_wen[2 * bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.u_macro.B_WEN;
        assign write_access[2 * bank] = tb.dut.g_bank[bank].u_bank.u_ram_i.write_access;

        assign a_clk[2 * bank + 1] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.A_CLK;
        assign a_men[2 * bank + 1] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.A_MEN;
        assign a_ren[2 * bank + 1] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.A_REN;
        assign read_access[2 * bank + 1] = tb.dut.g_bank[bank].u_bank.u_ram_q.read_access;
        assign b_clk[2 * bank + 1] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.B_CLK;
        assign b_men[2 * bank + 1] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.B_MEN;
        assign b_wen[2 * bank + 1] = tb.dut.g_bank[bank].u_bank.u_ram_q.u_macro.B_WEN;
        assign write_access[2 * bank + 1] = tb.dut.g_bank[bank].u_bank.u_ram_q.write_access;
    end

    // MACRO ENABLES
    // Kept and judged in the same way, at the next falling edge of the port's
    // own clock. Pins 0 to 2 belong to port A and 3 to 5 to port B.
    realtime a_edge_ns [16];
    realtime b_edge_ns [16];
    realtime macro_pending [96][$];

    function automatic string pin_name(int pin);
        case (pin)
            0: return "A_MEN";
            1: return "A_REN";
            2: return "read_access";
            3: return "B_MEN";
            4: return "B_WEN";
            default: return "write_access";
        endcase
    endfunction

    function automatic void macro_change(int macro, int pin);
        if ($realtime == 0.0) return;
        macro_changes++;
        macro_pending[6 * macro + pin].push_back($realtime);
    endfunction

    function automatic void judge_macro(int macro, int first_pin);
        realtime edge_ns;
        edge_ns = first_pin == 0 ? a_edge_ns[macro] : b_edge_ns[macro];
        for (int pin = first_pin; pin < first_pin + 3; pin++) begin
            foreach (macro_pending[6 * macro + pin][k]) begin
                if (macro_pending[6 * macro + pin][k] == edge_ns) continue;
                hazard(macro_pending[6 * macro + pin][k],
                       $sformatf("%s of the bank %0d %s macro changed between edges of its clock (rst_n fell at %0.3f ns)",
                                 pin_name(pin), macro / 2, macro % 2 == 0 ? "I" : "Q", reset_fall_ns));
            end
            macro_pending[6 * macro + pin].delete();
        end
    endfunction

    for (genvar macro = 0; macro < 16; macro++) begin : g_macro
        always @(posedge a_clk[macro]) a_edge_ns[macro] = $realtime;
        always @(posedge b_clk[macro]) b_edge_ns[macro] = $realtime;
        always @(negedge a_clk[macro]) judge_macro(macro, 0);
        always @(negedge b_clk[macro]) judge_macro(macro, 3);

        always @(posedge a_men[macro] or negedge a_men[macro]) macro_change(macro, 0);
        always @(posedge a_ren[macro] or negedge a_ren[macro]) macro_change(macro, 1);
        always @(posedge read_access[macro] or negedge read_access[macro]) macro_change(macro, 2);
        always @(posedge b_men[macro] or negedge b_men[macro]) macro_change(macro, 3);
        always @(posedge b_wen[macro] or negedge b_wen[macro]) macro_change(macro, 4);
        always @(posedge write_access[macro] or negedge write_access[macro]) macro_change(macro, 5);
    end

    // REPORT
    // Changes still waiting at the end are judged against the last edge.
    final begin
        judge_frontend();
        for (int macro = 0; macro < 16; macro++) begin
            judge_macro(macro, 0);
            judge_macro(macro, 3);
        end
        $display("RESET HAZARDS rst_n falls %0d front end changes %0d macro enable changes %0d hazards %0d",
                 reset_falls, frontend_changes, macro_changes, hazards);
    end

endmodule
