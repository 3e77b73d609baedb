module fcc #(
    parameter ROW_TAPS = 7
) (
    input  wire         core_clk,
    input  wire         ctrl_clk,
    input  wire         core_rst_n,
    input  wire         ctrl_rst_n,

    input  wire [31:0]  dens_tdata,
    input  wire         dens_tvalid,
    output wire         dens_tready,
    input  wire         dens_tlast,
    input  wire         dens_tuser,

    input  wire [63:0]  shot_in_data,
    input  wire         shot_in_valid,
    output wire         shot_in_ready,
    output wire [6:0]   shot_in_row_limit,
    output wire         shot_in_row_limit_valid,
    input  wire [6:0]   shot_in_row_floor,

    output wire [63:0]  shot_out_data,
    output wire         shot_out_valid,
    input  wire         shot_out_ready,

    input  wire [127:0] defl_in_data,
    input  wire         defl_in_valid,
    output wire [127:0] defl_out_data,
    output wire         defl_out_valid,

    input  wire [11:0]  axi_awaddr,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [11:0]  axi_araddr,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam ROW_COEFS = (ROW_TAPS + 1) / 2;

    wire core_reset_n;
    wire ctrl_reset_n;

    wire                      stripe_start;
    wire                      stripe_busy;
    wire [7:0]                stripe_height;
    wire [4*ROW_COEFS*12-1:0] row_coefficients;
    wire [4*5*12-1:0]         column_coefficients;
    wire [23:0]               origin_x;
    wire [23:0]               origin_y;
    wire [3:0]                x_shift;
    wire [3:0]                y_shift;

    wire        framing_error;
    wire        order_error;
    wire        field_done;
    wire        shots_idle;

    wire        window_valid;
    wire        window_write;
    wire        window_bank;
    wire [7:0]  window_tile;
    wire [59:0] window_write_data;
    wire        window_done;
    wire [59:0] window_read_data;

    wire        row_node_valid;
    wire        row_node_ready;
    wire [79:0] row_node_values;
    wire [7:0]  row_node_row;
    wire [6:0]  row_node_column;
    wire        density_done;

    wire        coarse_valid;
    wire        coarse_ready;
    wire [6:0]  coarse_row;
    wire [6:0]  coarse_column;
    wire [95:0] coarse_sums;

    wire        field_write_valid;
    wire        field_write_ready;
    wire [6:0]  field_write_row;
    wire [6:0]  field_write_column;
    wire [47:0] field_write_data;
    wire [6:0]  row_floor;

    // resets
    fcc_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .raw_reset_n(core_rst_n),
        .test_mode(test_mode),
        .reset_n(core_reset_n)
    );

    fcc_reset_sync u_ctrl_reset_sync (
        .clk(ctrl_clk),
        .raw_reset_n(ctrl_rst_n),
        .test_mode(test_mode),
        .reset_n(ctrl_reset_n)
    );

    // control and status
    fcc_register_file #(
        .ROW_TAPS(ROW_TAPS)
    ) u_register_file (
        .ctrl_clk(ctrl_clk),
        .ctrl_reset_n(ctrl_reset_n),
        .core_clk(core_clk),
        .core_reset_n(core_reset_n),
        .scan_en(scan_en),
        .axi_awaddr(axi_awaddr),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_wdata(axi_wdata),
        .axi_wstrb(axi_wstrb),
        .axi_wvalid(axi_wvalid),
        .axi_wready(axi_wready),
        .axi_bresp(axi_bresp),
        .axi_bvalid(axi_bvalid),
        .axi_bready(axi_bready),
        .axi_araddr(axi_araddr),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .stripe_start(stripe_start),
        .stripe_busy(stripe_busy),
        .stripe_height(stripe_height),
        .row_coefficients(row_coefficients),
        .column_coefficients(column_coefficients),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .x_shift(x_shift),
        .y_shift(y_shift),
        .framing_error(framing_error),
        .order_error(order_error),
        .field_done(field_done),
        .shots_idle(shots_idle),
        .window_valid(window_valid),
        .window_write(window_write),
        .window_bank(window_bank),
        .window_tile(window_tile),
        .window_write_data(window_write_data),
        .window_done(window_done),
        .window_read_data(window_read_data)
    );

    // density path
    fcc_density_ingest #(
        .ROW_TAPS(ROW_TAPS)
    ) u_density_ingest (
        .clk(core_clk),
        .reset_n(core_reset_n),
        .scan_en(scan_en),
        .stripe_start(stripe_start),
        .stripe_height(stripe_height),
        .row_coefficients(row_coefficients),
        .dens_tdata(dens_tdata),
        .dens_tvalid(dens_tvalid),
        .dens_tready(dens_tready),
        .dens_tlast(dens_tlast),
        .dens_tuser(dens_tuser),
        .framing_error(framing_error),
        .row_node_valid(row_node_valid),
        .row_node_ready(row_node_ready),
        .row_node_values(row_node_values),
        .row_node_row(row_node_row),
        .row_node_column(row_node_column),
        .density_done(density_done)
    );

    fcc_column_accumulator u_column_accumulator (
        .clk(core_clk),
        .reset_n(core_reset_n),
        .scan_en(scan_en),
        .stripe_start(stripe_start),
        .stripe_height(stripe_height),
        .column_coefficients(column_coefficients),
        .row_node_valid(row_node_valid),
        .row_node_ready(row_node_ready),
        .row_node_values(row_node_values),
        .row_node_row(row_node_row),
        .row_node_column(row_node_column),
        .density_done(density_done),
        .coarse_valid(coarse_valid),
        .coarse_ready(coarse_ready),
        .coarse_row(coarse_row),
        .coarse_column(coarse_column),
        .coarse_sums(coarse_sums)
    );

    fcc_field_combiner u_field_combiner (
        .clk(core_clk),
        .reset_n(core_reset_n),
        .scan_en(scan_en),
        .stripe_start(stripe_start),
        .stripe_height(stripe_height),
        .coarse_valid(coarse_valid),
        .coarse_ready(coarse_ready),
        .coarse_row(coarse_row),
        .coarse_column(coarse_column),
        .coarse_sums(coarse_sums),
        .row_floor(row_floor),
        .window_valid(window_valid),
        .window_write(window_write),
        .window_bank(window_bank),
        .window_tile(window_tile),
        .window_write_data(window_write_data),
        .window_done(window_done),
        .window_read_data(window_read_data),
        .field_write_valid(field_write_valid),
        .field_write_ready(field_write_ready),
        .field_write_row(field_write_row),
        .field_write_column(field_write_column),
        .field_write_data(field_write_data),
        .field_done(field_done)
    );

    // shot path
    fcc_shot_interpolator u_shot_interpolator (
        .clk(core_clk),
        .reset_n(core_reset_n),
        .scan_en(scan_en),
        .stripe_start(stripe_start),
        .stripe_height(stripe_height),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .x_shift(x_shift),
        .y_shift(y_shift),
        .shot_in_data(shot_in_data),
        .shot_in_valid(shot_in_valid),
        .shot_in_ready(shot_in_ready),
        .shot_in_row_limit(shot_in_row_limit),
        .shot_in_row_limit_valid(shot_in_row_limit_valid),
        .shot_in_row_floor(shot_in_row_floor),
        .shot_out_data(shot_out_data),
        .shot_out_valid(shot_out_valid),
        .shot_out_ready(shot_out_ready),
        .field_write_valid(field_write_valid),
        .field_write_ready(field_write_ready),
        .field_write_row(field_write_row),
        .field_write_column(field_write_column),
        .field_write_data(field_write_data),
        .row_floor(row_floor),
        .order_error(order_error),
        .shots_idle(shots_idle)
    );

    // stage-metrology bus
    fcc_deflection_pipe u_deflection_pipe (
        .clk(core_clk),
        .scan_en(scan_en),
        .defl_in_data(defl_in_data),
        .defl_in_valid(defl_in_valid),
        .defl_out_data(defl_out_data),
        .defl_out_valid(defl_out_valid)
    );

    // chains are stitched after placement
    assign scan_out = 8'b0;

endmodule
