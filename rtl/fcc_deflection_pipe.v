module fcc_deflection_pipe (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [127:0] defl_in_data,
    input  wire         defl_in_valid,
    output wire [127:0] defl_out_data,
    output wire         defl_out_valid
);

    // no reset, so the bus keeps flowing while the engine is reset
    reg         first_valid;
    reg         second_valid;
    reg [127:0] first_data;
    reg [127:0] second_data;

    wire        first_clock;
    wire        second_clock;

    always @(posedge clk) begin
        first_valid <= defl_in_valid;
        second_valid <= first_valid;
    end

    // data loads only with its valid
    fcc_clock_gate u_first_gate (
        .clk(clk),
        .enable(defl_in_valid),
        .test_enable(scan_en),
        .gated_clk(first_clock)
    );

    fcc_clock_gate u_second_gate (
        .clk(clk),
        .enable(first_valid),
        .test_enable(scan_en),
        .gated_clk(second_clock)
    );

    always @(posedge first_clock) begin
        first_data <= defl_in_data;
    end

    always @(posedge second_clock) begin
        second_data <= first_data;
    end

    assign defl_out_data = second_data;
    assign defl_out_valid = second_valid;

endmodule
