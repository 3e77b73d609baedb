`timescale 1ns/1ps

module fcc_xcheck_tb;

    reg core_clk = 1'b0;
    reg ctrl_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg ctrl_rst_n = 1'b0;
    reg defl_in_valid = 1'b0;
    integer cycle;
    integer unknown;

    wire dens_tready;
    wire shot_in_ready;
    wire [6:0] shot_in_row_limit;
    wire shot_in_row_limit_valid;
    wire [63:0] shot_out_data;
    wire shot_out_valid;
    wire [127:0] defl_out_data;
    wire defl_out_valid;
    wire axi_awready;
    wire axi_wready;
    wire [1:0] axi_bresp;
    wire axi_bvalid;
    wire axi_arready;
    wire [31:0] axi_rdata;
    wire [1:0] axi_rresp;
    wire axi_rvalid;
    wire [7:0] scan_out;

    fcc dut (
        .core_clk(core_clk),
        .ctrl_clk(ctrl_clk),
        .core_rst_n(core_rst_n),
        .ctrl_rst_n(ctrl_rst_n),
        .dens_tdata(32'd0),
        .dens_tvalid(1'b0),
        .dens_tready(dens_tready),
        .dens_tlast(1'b0),
        .dens_tuser(1'b0),
        .shot_in_data(64'd0),
        .shot_in_valid(1'b0),
        .shot_in_ready(shot_in_ready),
        .shot_in_row_limit(shot_in_row_limit),
        .shot_in_row_limit_valid(shot_in_row_limit_valid),
        .shot_in_row_floor(7'd0),
        .shot_out_data(shot_out_data),
        .shot_out_valid(shot_out_valid),
        .shot_out_ready(1'b1),
        .defl_in_data(128'd0),
        .defl_in_valid(defl_in_valid),
        .defl_out_data(defl_out_data),
        .defl_out_valid(defl_out_valid),
        .axi_awaddr(12'd0),
        .axi_awvalid(1'b0),
        .axi_awready(axi_awready),
        .axi_wdata(32'd0),
        .axi_wstrb(4'd0),
        .axi_wvalid(1'b0),
        .axi_wready(axi_wready),
        .axi_bresp(axi_bresp),
        .axi_bvalid(axi_bvalid),
        .axi_bready(1'b1),
        .axi_araddr(12'd0),
        .axi_arvalid(1'b0),
        .axi_arready(axi_arready),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .axi_rvalid(axi_rvalid),
        .axi_rready(1'b1),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // core 8.70 ns, control divided by two with aligned rising edges
    always #4.35 core_clk = ~core_clk;

    always @(posedge core_clk) ctrl_clk <= ~ctrl_clk;

    wire [13:0] control_outputs = {
        dens_tready, shot_in_ready, shot_in_row_limit_valid, shot_out_valid,
        defl_out_valid, axi_awready, axi_wready, axi_bvalid, axi_arready,
        axi_rvalid, axi_bresp, axi_rresp
    };

    initial begin
        unknown = 0;

        // a bad input that must be caught: the deflection valid left unknown
        if ($test$plusargs("bad_input")) defl_in_valid = 1'bx;

        repeat (10) @(posedge ctrl_clk);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;

        // control outputs after both resets have acted
        repeat (6) @(posedge ctrl_clk);
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (^control_outputs === 1'bx || ^shot_in_row_limit === 1'bx) begin
                if (unknown < 10) $display("unknown control output at cycle %0d: %b", cycle, control_outputs);
                unknown = unknown + 1;
            end
        end

        if (unknown == 0) $display("XCHECK PASS: no control output unknown in 200 cycles after reset");
        else $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
        $finish;
    end

endmodule
