// Staging and active copies of the receiver settings, loaded at the wake sample after a COMMIT.
module prx_rx_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [5:0]  address,
    input  logic [7:0]  write_data,
    input  logic        wake,
    output logic [7:0]  read_data,
    output logic [6:0]  sample_delay,           // delay of the sample beside wake
    output logic [31:0] phase_step,
    output logic [3:0]  rate_minus_one,
    output logic [5:0]  gate_length_minus_one,
    output logic [8:0]  positions_minus_one,
    output logic [4:0]  shift
);

    localparam logic [5:0] COMMIT = 6'h3F;

    logic [31:0] stage_frequency;
    logic [31:0] stage_offset;
    logic [6:0]  stage_delay;
    logic [3:0]  stage_rate;
    logic [5:0]  stage_gate_length;
    logic [8:0]  stage_positions;
    logic [4:0]  stage_shift;

    logic [31:0] active_frequency;
    logic [31:0] active_offset;
    logic [6:0]  active_delay;
    logic [3:0]  active_rate;
    logic [5:0]  active_gate_length;
    logic [8:0]  active_positions;
    logic [4:0]  active_shift;
    logic [31:0] active_step;                   // active_frequency + active_offset

    logic armed;
    logic load;
    logic config_clk;

    // CLOCK GATE
    // Every setting and the armed flag change only on a write or a load. The
    // gate also stays open through reset, so that a simulation in which
    // rst_n never falls still clears the settings, as the root gate does.
    logic reset_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_open <= 1'b1;
        end else begin
            reset_open <= 1'b0;
        end
    end

    prx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_enable || load || reset_open),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    // STAGING COPY
    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_frequency <= '0;
            stage_offset <= '0;
            stage_delay <= '0;
            stage_rate <= '0;
            stage_gate_length <= '0;
            stage_positions <= '0;
            stage_shift <= '0;
        end else if (write_enable) begin
            case (address)
                6'h00: stage_frequency[7:0] <= write_data;
                6'h01: stage_frequency[15:8] <= write_data;
                6'h02: stage_frequency[23:16] <= write_data;
                6'h03: stage_frequency[31:24] <= write_data;
                6'h04: stage_offset[7:0] <= write_data;
                6'h05: stage_offset[15:8] <= write_data;
                6'h06: stage_offset[23:16] <= write_data;
                6'h07: stage_offset[31:24] <= write_data;
                6'h08: stage_delay <= write_data[6:0];
                6'h10: stage_rate <= write_data[3:0];
                6'h11: stage_gate_length <= write_data[5:0];
                6'h12: stage_positions[7:0] <= write_data;
                6'h13: stage_positions[8] <= write_data[0];
                6'h14: stage_shift <= write_data[4:0];
                default: ;
            endcase
        end
    end

    // COMMIT AND LOAD
    assign load = wake && armed;

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else begin
            armed <= (write_enable && address == COMMIT) || (armed && !wake);
        end
    end

    // ACTIVE COPY
    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_frequency <= '0;
            active_offset <= '0;
            active_delay <= '0;
            active_rate <= '0;
            active_gate_length <= '0;
            active_positions <= '0;
            active_shift <= '0;
            active_step <= '0;
        end else if (load) begin
            active_frequency <= stage_frequency;
            active_offset <= stage_offset;
            active_delay <= stage_delay;
            active_rate <= stage_rate;
            active_gate_length <= stage_gate_length;
            active_positions <= stage_positions;
            active_shift <= stage_shift;
            active_step <= stage_frequency + stage_offset;
        end
    end

    // The delay line computes the wake sample's read row in the cycle of the
    // load, so it takes the staged delay before the active copy has it.
    assign sample_delay = load ? stage_delay : active_delay;

    assign phase_step = active_step;
    assign rate_minus_one = active_rate;
    assign gate_length_minus_one = active_gate_length;
    assign positions_minus_one = active_positions;
    assign shift = active_shift;

    // READBACK
    logic        read_active;
    logic [31:0] view_frequency;
    logic [31:0] view_offset;
    logic [6:0]  view_delay;
    logic [3:0]  view_rate;
    logic [5:0]  view_gate_length;
    logic [8:0]  view_positions;
    logic [4:0]  view_shift;

    assign read_active = address[5];
    assign view_frequency = read_active ? active_frequency : stage_frequency;
    assign view_offset = read_active ? active_offset : stage_offset;
    assign view_delay = read_active ? active_delay : stage_delay;
    assign view_rate = read_active ? active_rate : stage_rate;
    assign view_gate_length = read_active ? active_gate_length : stage_gate_length;
    assign view_positions = read_active ? active_positions : stage_positions;
    assign view_shift = read_active ? active_shift : stage_shift;

    always_comb begin
        case (address[4:0])
            5'h00: read_data = view_frequency[7:0];
            5'h01: read_data = view_frequency[15:8];
            5'h02: read_data = view_frequency[23:16];
            5'h03: read_data = view_frequency[31:24];
            5'h04: read_data = view_offset[7:0];
            5'h05: read_data = view_offset[15:8];
            5'h06: read_data = view_offset[23:16];
            5'h07: read_data = view_offset[31:24];
            5'h08: read_data = {1'b0, view_delay};
            5'h10: read_data = {4'b0, view_rate};
            5'h11: read_data = {2'b0, view_gate_length};
            5'h12: read_data = view_positions[7:0];
            5'h13: read_data = {7'b0, view_positions[8]};
            5'h14: read_data = {3'b0, view_shift};
            default: read_data = 8'h00;
        endcase
    end

endmodule
