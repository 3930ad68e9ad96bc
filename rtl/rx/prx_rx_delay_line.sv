// Delay-alignment line: a circular buffer of converter samples with a clock gate per group of rows and per row.
module prx_rx_delay_line #(
    parameter int DELAY_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [15:0] write_data,
    input  logic [6:0]  delay,
    input  logic        read_enable,            // the branch takes read_data in the next cycle
    output logic [15:0] read_data
);

    localparam int ROW_BITS = $clog2(DELAY_DEPTH);
    localparam int GROUP_ROWS = 8;
    localparam int GROUPS = (DELAY_DEPTH + GROUP_ROWS - 1) / GROUP_ROWS;
    localparam logic [7:0] DEPTH = 8'(DELAY_DEPTH);
    localparam logic [7:0] LAST_ROW = 8'(DELAY_DEPTH - 1);

    logic [ROW_BITS-1:0]          write_row;
    logic [ROW_BITS-1:0]          read_row;
    logic [DELAY_DEPTH-1:0][15:0] rows;

    // WRITE POINTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_row <= '0;
        end else if (8'(write_row) == LAST_ROW) begin
            write_row <= '0;
        end else begin
            write_row <= write_row + 1'b1;
        end
    end

    // ROW GROUPS
    // Only the group being written sees the clock and the samples, so the
    // row gates and the row flops' inputs of the other groups stay still.
    logic [GROUPS-1:0]       group_clk;
    logic [GROUPS-1:0][15:0] group_data;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic active;

        assign active = 8'(write_row) / 8'(GROUP_ROWS) == 8'(group);
        assign group_data[group] = active ? write_data : 16'h0000;

        prx_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (active),
            .test_enable (scan_en),
            .gated_clk   (group_clk[group])
        );
    end

    // ROWS
    for (genvar row = 0; row < DELAY_DEPTH; row++) begin : g_row
        logic        row_clk;
        logic [15:0] row_data;

        prx_clock_gate u_clock_gate (
            .clk         (group_clk[row / GROUP_ROWS]),
            .enable      (8'(write_row) == 8'(row)),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= group_data[row / GROUP_ROWS];
        end

        assign rows[row] = row_data;
    end

    // READ POINTER
    // The pointer holds while the branch is stopped, so the read multiplexer
    // only switches when its row is written.
    logic [7:0] delay_limited;
    logic [7:0] back_row;

    assign delay_limited = {1'b0, delay} > LAST_ROW ? LAST_ROW : {1'b0, delay};
    assign back_row = 8'(write_row) - delay_limited;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_row <= '0;
        end else if (read_enable) begin
            read_row <= back_row[7] ? ROW_BITS'(back_row + DEPTH) : ROW_BITS'(back_row);
        end
    end

    assign read_data = rows[read_row];

endmodule
