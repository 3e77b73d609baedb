module fcc_deflection_pipe (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [127:0] defl_in_data,
    input  wire         defl_in_valid,
    output wire [127:0] defl_out_data,
    output wire         defl_out_valid
);
endmodule
