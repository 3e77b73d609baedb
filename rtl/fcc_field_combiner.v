module fcc_field_combiner (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        stripe_start,
    input  wire [7:0]  stripe_height,

    input  wire        coarse_valid,
    output wire        coarse_ready,
    input  wire [6:0]  coarse_row,
    input  wire [6:0]  coarse_column,
    input  wire [95:0] coarse_sums,
    input  wire [6:0]  row_floor,

    input  wire        window_valid,
    input  wire        window_write,
    input  wire        window_bank,
    input  wire [7:0]  window_tile,
    input  wire [59:0] window_write_data,
    output wire        window_done,
    output wire [59:0] window_read_data,

    output wire        field_write_valid,
    input  wire        field_write_ready,
    output wire [6:0]  field_write_row,
    output wire [6:0]  field_write_column,
    output wire [47:0] field_write_data,
    output wire        field_done
);
endmodule
