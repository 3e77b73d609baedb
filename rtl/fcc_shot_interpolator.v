module fcc_shot_interpolator (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        stripe_start,
    input  wire [7:0]  stripe_height,
    input  wire [23:0] origin_x,
    input  wire [23:0] origin_y,
    input  wire [3:0]  x_shift,
    input  wire [3:0]  y_shift,

    input  wire [63:0] shot_in_data,
    input  wire        shot_in_valid,
    output wire        shot_in_ready,
    output wire [6:0]  shot_in_row_limit,
    output wire        shot_in_row_limit_valid,
    input  wire [6:0]  shot_in_row_floor,

    output wire [63:0] shot_out_data,
    output wire        shot_out_valid,
    input  wire        shot_out_ready,

    input  wire        field_write_valid,
    output wire        field_write_ready,
    input  wire [6:0]  field_write_row,
    input  wire [6:0]  field_write_column,
    input  wire [47:0] field_write_data,

    output wire [6:0]  row_floor,
    output wire        order_error,
    output wire        shots_idle
);
endmodule
