// Read crossbar from the eight averaging banks to the engine and raw readback.
module prx_read_xbar (
    input  logic         clk,
    input  logic         rst_n,

    // R0 REQUESTS
    input  logic         engine_request,
    input  logic         engine_dir,
    input  logic [8:0]   engine_pos,
    input  logic         readback_request,
    input  logic         readback_dir,
    input  logic [8:0]   readback_pos,

    // BANK PORT A
    output logic [7:0]   bank_request,
    output logic [8:0]   bank_addr,
    input  logic [255:0] bank_data_i,   // bank j at 32j+31:32j
    input  logic [255:0] bank_data_q,

    // R3 DATA
    output logic         engine_valid,
    output logic         readback_valid,
    output logic [127:0] lane_i,        // receiver r at 32r+31:32r
    output logic [127:0] lane_q
);

    // REQUEST SELECT
    logic       request;
    logic       request_dir;
    logic [8:0] request_pos;

    assign request = engine_request | readback_request;
    assign request_dir = readback_request ? readback_dir : engine_dir;
    assign request_pos = readback_request ? readback_pos : engine_pos;

    for (genvar bank = 0; bank < 8; bank++) begin : g_request
        assign bank_request[bank] = request && (request_dir == bank[2]);
    end

    assign bank_addr = request_pos;

    // R1 TO R3 TRACKING
    // Each lane's bank number is registered at R2, so the select of the wide
    // data multiplexers comes straight from a flop.
    logic [3:1] stage_valid;
    logic [3:1] stage_readback;
    logic [2:1] stage_dir;
    logic [1:0] stage_rotate [1:2];
    logic [2:0] source [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_readback <= '0;
        end else begin
            stage_valid <= {stage_valid[2:1], request};
            stage_readback <= {stage_readback[2:1], readback_request};
        end
    end

    always_ff @(posedge clk) begin
        stage_dir <= {stage_dir[1], request_dir};
        stage_rotate[1] <= request_pos[1:0];
        stage_rotate[2] <= stage_rotate[1];
        for (int rx = 0; rx < 4; rx++) begin
            source[rx] <= {stage_dir[2], 2'(rx + stage_rotate[2])};
        end
    end

    assign engine_valid = stage_valid[3] & ~stage_readback[3];
    assign readback_valid = stage_valid[3] & stage_readback[3];

    // LANE SELECT
    // The bank flops are captured at R2, so the lanes are valid in R3 and the
    // engine registers them in its own band.
    always_comb begin
        for (int rx = 0; rx < 4; rx++) begin
            lane_i[32 * rx +: 32] = bank_data_i[32 * source[rx] +: 32];
            lane_q[32 * rx +: 32] = bank_data_q[32 * source[rx] +: 32];
        end
    end

    // ASSERTIONS
    single_requester : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(engine_request && readback_request)
    );

    engine_read_latency : assert property (
        @(posedge clk) disable iff (!rst_n)
        $past(engine_request, 3) |-> engine_valid
    );

endmodule
