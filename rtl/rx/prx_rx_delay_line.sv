// Delay-alignment line: a circular buffer of converter samples with one clock gate per row.
module prx_rx_delay_line #(
    parameter int DELAY_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [15:0] write_data,
    input  logic [6:0]  delay,
    output logic [15:0] read_data
);

    localparam int ROW_BITS = $clog2(DELAY_DEPTH);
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

    // ROWS
    for (genvar row = 0; row < DELAY_DEPTH; row++) begin : g_row
        logic        row_clk;
        logic [15:0] row_data;

        prx_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (8'(write_row) == 8'(row)),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= write_data;
        end

        assign rows[row] = row_data;
    end

    // READ POINTER
    logic [7:0] delay_limited;
    logic [7:0] back_row;

    assign delay_limited = {1'b0, delay} > LAST_ROW ? LAST_ROW : {1'b0, delay};
    assign back_row = 8'(write_row) - delay_limited;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_row <= '0;
        end else if (back_row[7]) begin
            read_row <= ROW_BITS'(back_row + DEPTH);
        end else begin
            read_row <= ROW_BITS'(back_row);
        end
    end

    assign read_data = rows[read_row];

endmodule
