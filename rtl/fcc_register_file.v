module fcc_register_file #(
    parameter ROW_TAPS = 9
) (
    input  wire        ctrl_clk,
    input  wire        ctrl_reset_n,
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        scan_en,

    input  wire [11:0] axi_awaddr,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    output wire [1:0]  axi_bresp,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    input  wire [11:0] axi_araddr,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        axi_rvalid,
    input  wire        axi_rready,

    output wire        stripe_start,
    output wire        stripe_busy,
    output wire [7:0]  stripe_height,
    output wire [4*((ROW_TAPS+1)/2)*12-1:0] row_coefficients,
    output wire [4*5*12-1:0] column_coefficients,
    output wire [23:0] origin_x,
    output wire [23:0] origin_y,
    output wire [3:0]  x_shift,
    output wire [3:0]  y_shift,

    input  wire        framing_error,
    input  wire        order_error,
    input  wire        field_done,
    input  wire        shots_idle,

    output wire        window_valid,
    output wire        window_write,
    output wire        window_bank,
    output wire [7:0]  window_tile,
    output wire [59:0] window_write_data,
    input  wire        window_done,
    input  wire [59:0] window_read_data
);
endmodule
