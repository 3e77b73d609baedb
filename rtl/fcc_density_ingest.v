module fcc_density_ingest #(
    parameter ROW_TAPS = 9
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        stripe_start,
    input  wire [7:0]  stripe_height,
    input  wire [4*((ROW_TAPS+1)/2)*12-1:0] row_coefficients,

    input  wire [31:0] dens_tdata,
    input  wire        dens_tvalid,
    output wire        dens_tready,
    input  wire        dens_tlast,
    input  wire        dens_tuser,
    output wire        framing_error,

    output wire        row_node_valid,
    input  wire        row_node_ready,
    output wire [79:0] row_node_values,
    output wire [7:0]  row_node_row,
    output wire [6:0]  row_node_column,
    output wire        density_done
);
endmodule
