module fcc_column_accumulator (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        stripe_start,
    input  wire [7:0]  stripe_height,
    input  wire [4*5*12-1:0] column_coefficients,

    input  wire        row_node_valid,
    output wire        row_node_ready,
    input  wire [79:0] row_node_values,
    input  wire [7:0]  row_node_row,
    input  wire [6:0]  row_node_column,
    input  wire        density_done,

    output wire        coarse_valid,
    input  wire        coarse_ready,
    output wire [6:0]  coarse_row,
    output wire [6:0]  coarse_column,
    output wire [95:0] coarse_sums
);
endmodule
