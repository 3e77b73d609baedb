`timescale 1ns/1ps
`include "chain_sizes.vh"

module scan_shift_tb;

    // Shifts are counted in rising clock edges. The pattern is compared at the
    // scan outputs over the last WINDOW shifts and in every flop over the last
    // FLOP_WINDOW shifts.
    localparam WINDOW = 256;
    localparam FLOP_WINDOW = 24;
    localparam SHIFTS = `SCAN_LONGEST + WINDOW;
    localparam REPORT_LIMIT = 10;

    reg core_clk = 1'b0;
    reg ctrl_clk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    integer chain_length [0:`SCAN_CHAINS-1];
    reg out_inverted [0:`SCAN_CHAINS-1];
    reg [0:SHIFTS-1] pattern [0:`SCAN_CHAINS-1];
    reg [0:SHIFTS-1] observed [0:`SCAN_CHAINS-1];
    reg [30:0] lfsr [0:`SCAN_CHAINS-1];
    integer flop_errors [0:`SCAN_CHAINS-1];
    integer chain;
    integer shift;
    integer seed_chain;
    integer bit_index;
    integer delay;
    integer found;
    integer broken;
    integer matches;
    integer unknown;
    integer first_error;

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

    // Both resets are held asserted, because test_mode alone must keep the
    // synchronised resets released while the chains shift.
    fcc dut (
        .core_clk(core_clk),
        .ctrl_clk(ctrl_clk),
        .core_rst_n(1'b0),
        .ctrl_rst_n(1'b0),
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
        .shot_out_ready(1'b0),
        .defl_in_data(128'd0),
        .defl_in_valid(1'b0),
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
        .axi_bready(1'b0),
        .axi_araddr(12'd0),
        .axi_arvalid(1'b0),
        .axi_arready(axi_arready),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .axi_rvalid(axi_rvalid),
        .axi_rready(1'b0),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    `include "chain_tasks.vh"

    // A flop at position p (0 next to scan_in) holds the bit that entered p + 1
    // shifts ago.
    task check_flop;
        input integer flop_chain;
        input integer position;
        input inverted;
        input integer shifts;
        input value;
        reg expected;
        begin
            if (shifts - 1 - position >= 0) begin
                expected = pattern[flop_chain][shifts - 1 - position] ^ inverted;
                if (value !== expected) begin
                    if (flop_errors[flop_chain] < REPORT_LIMIT)
                        $display("scan_shift: chain %0d flop %0d holds %b after %0d shifts, expected %b",
                                 flop_chain, position, value, shifts, expected);
                    flop_errors[flop_chain] = flop_errors[flop_chain] + 1;
                end
            end
        end
    endtask

    // pattern
    initial begin
        load_chains;
        for (seed_chain = 0; seed_chain < `SCAN_CHAINS; seed_chain = seed_chain + 1) begin
            lfsr[seed_chain] = 31'h2545f491 ^ (31'h0b1c5e37 * (seed_chain + 1));
            flop_errors[seed_chain] = 0;
            for (bit_index = 0; bit_index < SHIFTS; bit_index = bit_index + 1) begin
                pattern[seed_chain][bit_index] = lfsr[seed_chain][30];
                lfsr[seed_chain] = {lfsr[seed_chain][29:0], lfsr[seed_chain][30] ^ lfsr[seed_chain][27]};
            end
        end
    end

    // shift
    // Both clocks run at 40 ns with aligned rising edges at 20 ns + 40 ns * n.
    // scan_in changes 5 ns after each falling edge and scan_out is sampled 5 ns
    // before each rising edge.
    initial begin
        #1;
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
            #4;
            for (chain = 0; chain < `SCAN_CHAINS; chain = chain + 1)
                scan_in[chain] = pattern[chain][shift];
            #10;
            for (chain = 0; chain < `SCAN_CHAINS; chain = chain + 1)
                observed[chain][shift] = scan_out[chain];
            if (shift >= SHIFTS - FLOP_WINDOW)
                check_flops(shift);
            #5;
            core_clk = 1'b1;
            ctrl_clk = 1'b1;
            #20;
            core_clk = 1'b0;
            ctrl_clk = 1'b0;
        end

        // result
        // The sample before rising edge t holds the bit that entered at edge
        // t - L. For a chain that misses, the delay that does return the
        // pattern is searched over the whole run.
        broken = 0;
        for (chain = 0; chain < `SCAN_CHAINS; chain = chain + 1) begin
            matches = 1;
            unknown = 0;
            first_error = -1;
            for (shift = chain_length[chain]; shift < SHIFTS; shift = shift + 1) begin
                if (observed[chain][shift] !== (pattern[chain][shift - chain_length[chain]] ^ out_inverted[chain])) begin
                    matches = 0;
                    if (first_error < 0)
                        first_error = shift;
                end
                if (observed[chain][shift] === 1'bx || observed[chain][shift] === 1'bz)
                    unknown = unknown + 1;
            end
            if (matches && flop_errors[chain] == 0) begin
                $display("scan_shift: chain %0d returns the pattern after %0d shifts, as its %0d flops require",
                         chain, chain_length[chain], chain_length[chain]);
            end else if (matches) begin
                $display("scan_shift: chain %0d returns the pattern after %0d shifts, but %0d flop samples are wrong",
                         chain, chain_length[chain], flop_errors[chain]);
                broken = broken + 1;
            end else begin
                found = -1;
                for (delay = 0; delay < SHIFTS - WINDOW / 2 && found < 0; delay = delay + 1) begin
                    matches = 1;
                    for (shift = SHIFTS - WINDOW / 2; shift < SHIFTS; shift = shift + 1)
                        if (observed[chain][shift] !== (pattern[chain][shift - delay] ^ out_inverted[chain]))
                            matches = 0;
                    if (matches)
                        found = delay;
                end
                if (found >= 0)
                    $display("scan_shift: chain %0d returns the pattern after %0d shifts, but has %0d flops in the database",
                             chain, found, chain_length[chain]);
                else if (unknown)
                    $display("scan_shift: chain %0d does not return the pattern, scan_out[%0d] is unknown in %0d of %0d samples from shift %0d",
                             chain, chain, unknown, SHIFTS - chain_length[chain], chain_length[chain]);
                else
                    $display("scan_shift: chain %0d does not return the pattern, first wrong sample at shift %0d",
                             chain, first_error);
                broken = broken + 1;
            end
        end

        if (broken)
            $display("SCAN_SHIFT FAIL: %0d of %0d chains broken", broken, `SCAN_CHAINS);
        else
            $display("SCAN_SHIFT PASS: %0d chains, %0d shifts", `SCAN_CHAINS, SHIFTS);
        $finish;
    end

endmodule
