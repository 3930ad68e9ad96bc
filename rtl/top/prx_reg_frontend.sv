// Register port front end: four-phase handshake between reg_clk and clk.
module prx_reg_frontend (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        clk_reset_seen_n,   // rst_n, released on reg_clk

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
    logic take_request;
    logic take_ack;
    logic rdata_load;
    logic request_next;
    logic ack_next;
    logic ack_clear_n;

    assign take_request = reg_req && !request_level && !reg_ack && !ack_seen;
    assign rdata_load = request_level && ack_seen && !reg_ack;

    // rst_n reaches the reg_clk side only here. It blocks the acknowledge
    // asynchronously and holds reg_ack in reset while reg_ack is low, so that
    // reg_ack is the one flop that decides whether an access was acknowledged
    // before the reset. The request level falls at the edge that loads the
    // read data, whichever way reg_ack resolves there: if reg_ack stays low,
    // the master still holds reg_req, and the access is taken again as a new
    // request once ack_seen has fallen, and performed after the reset.
    assign take_ack = rdata_load && clk_reset_seen_n;
    assign ack_clear_n = reg_rst_n && (clk_reset_seen_n || reg_ack);

    assign request_next = take_request || (request_level && !rdata_load);
    assign ack_next = take_ack || (reg_ack && (reg_req || ack_seen));

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_level <= 1'b0;
        end else begin
            request_level <= request_next;
        end
    end

    always_ff @(posedge reg_clk or negedge ack_clear_n) begin
        if (!ack_clear_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= ack_next;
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
        if (rdata_load) begin
            reg_rdata <= access_rdata;
        end
    end

    prx_sync2 u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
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
