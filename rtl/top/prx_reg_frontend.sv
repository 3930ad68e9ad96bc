// Register port front end: four-phase handshake between reg_clk and clk.
module prx_reg_frontend (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        clk_reset_seen_n,   // rst_n released on reg_clk

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        clk,
    input  logic        rst_n,
    output logic        access_start,
    output logic        access_we,
    output logic [15:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    logic request_level;
    logic request_seen;
    logic ack_level;
    logic ack_seen;
    logic pending;

    // REG_CLK SIDE
    logic ack_sync_rst_n;
    logic take_request;
    logic take_ack;

    // Clear the acknowledge synchronizer while either domain is in reset, so
    // that an access finished just before rst_n is never acknowledged.
    assign ack_sync_rst_n = reg_rst_n & clk_reset_seen_n;

    assign take_request = reg_req && !request_level && !reg_ack && !ack_seen;
    assign take_ack = request_level && ack_seen;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_level <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (take_request) begin
                request_level <= 1'b1;
            end else if (take_ack) begin
                request_level <= 1'b0;
            end
            if (take_ack) begin
                reg_ack <= 1'b1;
            end else if (!reg_req && !ack_seen) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // The held access and read data have no reset, so a reset of one side
    // never hands cleared bits to the other.
    always_ff @(posedge reg_clk) begin
        if (take_request) begin
            access_we <= reg_we;
            access_addr <= reg_addr;
            access_wdata <= reg_wdata;
        end
        if (take_ack) begin
            reg_rdata <= access_rdata;
        end
    end

    prx_sync2 u_ack_sync (
        .clk   (reg_clk),
        .rst_n (ack_sync_rst_n),
        .d     (ack_level),
        .q     (ack_seen)
    );

    // CLK SIDE
    prx_sync2 u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_level),
        .q     (request_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_start <= 1'b0;
            pending <= 1'b0;
            ack_level <= 1'b0;
        end else begin
            access_start <= request_seen && !pending && !ack_level;
            if (request_seen && !pending && !ack_level) begin
                pending <= 1'b1;
            end else if (access_done) begin
                pending <= 1'b0;
            end
            if (access_done) begin
                ack_level <= 1'b1;
            end else if (!request_seen) begin
                ack_level <= 1'b0;
            end
        end
    end

endmodule
