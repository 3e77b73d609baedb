module fcc_density_ingest #(
    parameter ROW_TAPS = 7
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

    localparam SIDE_TAPS = (ROW_TAPS - 1) / 2;
    localparam COEFFICIENTS = SIDE_TAPS + 1;
    localparam [6:0] SIDE_COLUMNS = SIDE_TAPS[6:0];

    reg        ready_register;
    reg        accepting;
    reg        flushing;
    reg        flush_request;
    reg [2:0]  step;
    reg [7:0]  expected_row;
    reg [6:0]  expected_column;
    reg        framing_error_register;
    reg        density_done_register;
    reg        output_valid;

    // node registers, loaded when a node starts
    reg [16*ROW_TAPS-1:0] window;
    reg [7:0]  node_row;
    reg [6:0]  node_column;
    reg        node_output;
    reg        node_last;

    reg  [15:0] center;
    wire [17*COEFFICIENTS-1:0] pre_sums;
    wire [29*COEFFICIENTS-1:0] products;

    wire node_clock;
    wire pre_sum_clock;
    wire product_clock;

    assign dens_tready = ready_register & reset_n;

    // node pacing
    // A node starts at most every eight cycles, and only once the previous
    // output has left, because the results overwrite the output register.
    wire accept = dens_tvalid & dens_tready;
    wire node_start = accept | flush_request;
    wire output_free = !output_valid | row_node_ready;
    wire slot_free = step[2] & step[1] & output_free;

    wire [8:0] last_row = {stripe_height, 1'b0} - 9'd1;
    wire       last_column = expected_column == 7'd127;
    wire       last_beat = last_column & ({1'b0, expected_row} == last_row);
    wire       final_flush = expected_column == SIDE_COLUMNS - 7'd1;
    wire       row_start = expected_column < SIDE_COLUMNS;

    always @(posedge clk) begin
        if (!reset_n)
            step <= 3'd7;
        else if (stripe_start)
            step <= 3'd7;
        else if (node_start)
            step <= 3'd0;
        else if (step != 3'd7)
            step <= step + 3'd1;
    end

    always @(posedge clk) begin
        if (!reset_n)
            accepting <= 1'b0;
        else if (stripe_start)
            accepting <= 1'b1;
        else if (accept & last_beat)
            accepting <= 1'b0;
    end

    always @(posedge clk) begin
        if (!reset_n)
            ready_register <= 1'b0;
        else
            ready_register <= accepting & slot_free & !accept & !stripe_start;
    end

    // The last row's final outputs need columns past 127, so internal
    // nodes follow the last beat at the beat rate.
    always @(posedge clk) begin
        if (!reset_n)
            flushing <= 1'b0;
        else if (stripe_start)
            flushing <= 1'b0;
        else if (accept & last_beat)
            flushing <= 1'b1;
        else if (flush_request & final_flush)
            flushing <= 1'b0;
    end

    always @(posedge clk) begin
        if (!reset_n)
            flush_request <= 1'b0;
        else
            flush_request <= flushing & slot_free & !flush_request;
    end

    // expected node
    always @(posedge clk) begin
        if (stripe_start) begin
            expected_row <= 8'd0;
            expected_column <= 7'd0;
        end else if (node_start) begin
            expected_column <= expected_column + 7'd1;
            if (last_column)
                expected_row <= expected_row + 8'd1;
        end
    end

    // framing check
    wire first_node = (expected_row == 8'd0) & (expected_column == 7'd0);
    wire reserved_fault = dens_tdata[31:23] != 9'd0;
    wire column_fault = dens_tdata[22:16] != expected_column;
    wire last_fault = dens_tlast != last_column;
    wire first_fault = dens_tuser != first_node;

    always @(posedge clk) begin
        if (!reset_n)
            framing_error_register <= 1'b0;
        else
            framing_error_register <= accept & (reserved_fault | column_fault | last_fault | first_fault);
    end

    assign framing_error = framing_error_register;

    // window shift
    // The output node lags the newest node by SIDE_TAPS columns. At the
    // start of a row it belongs to the row before, and the first row has
    // none.
    fcc_clock_gate u_node_clock_gate (
        .clk(clk),
        .enable(node_start),
        .test_enable(scan_en),
        .gated_clk(node_clock)
    );

    always @(posedge node_clock) begin
        window <= {window[16*(ROW_TAPS-1)-1:0], dens_tdata[15:0]};
        node_row <= row_start ? expected_row - 8'd1 : expected_row;
        node_column <= expected_column - SIDE_COLUMNS;
        node_output <= flushing | !(row_start & (expected_row == 8'd0));
        node_last <= flushing & final_flush;
    end

    // symmetric pre-add
    // Neighbours beyond column 0 or 127 are zero, which also hides the
    // other row and the flush nodes.
    fcc_clock_gate u_pre_sum_clock_gate (
        .clk(clk),
        .enable(step == 3'd0),
        .test_enable(scan_en),
        .gated_clk(pre_sum_clock)
    );

    always @(posedge pre_sum_clock) begin
        center <= window[16*SIDE_TAPS +: 16];
    end

    assign pre_sums[16:0] = {1'b0, center};

    genvar tap;
    generate
        for (tap = 1; tap <= SIDE_TAPS; tap = tap + 1) begin : pre_add
            localparam [6:0] DISTANCE = tap;

            reg  [16:0] pair_sum;
            wire        left_in = node_column >= DISTANCE;
            wire        right_in = node_column <= 7'd127 - DISTANCE;
            wire [15:0] left = left_in ? window[16*(SIDE_TAPS+tap) +: 16] : 16'd0;
            wire [15:0] right = right_in ? window[16*(SIDE_TAPS-tap) +: 16] : 16'd0;

            always @(posedge pre_sum_clock) begin
                pair_sum <= {1'b0, left} + {1'b0, right};
            end

            assign pre_sums[17*tap +: 17] = pair_sum;
        end
    endgenerate

    // shared multipliers, one basis per step 1 to 4
    // The coefficients are registered a step ahead, so the multipliers
    // have the whole cycle.
    wire coefficient_clock;

    fcc_clock_gate u_coefficient_clock_gate (
        .clk(clk),
        .enable(!step[2]),
        .test_enable(scan_en),
        .gated_clk(coefficient_clock)
    );

    fcc_clock_gate u_product_clock_gate (
        .clk(clk),
        .enable((step != 3'd0) & (step <= 3'd4)),
        .test_enable(scan_en),
        .gated_clk(product_clock)
    );

    generate
        for (tap = 0; tap <= SIDE_TAPS; tap = tap + 1) begin : multiplier
            reg  [11:0] coefficient;
            reg  [28:0] product;

            always @(posedge coefficient_clock) begin
                coefficient <= row_coefficients[12*(COEFFICIENTS*step[1:0]+tap) +: 12];
            end

            always @(posedge product_clock) begin
                product <= pre_sums[17*tap +: 17] * coefficient;
            end

            assign products[29*tap +: 29] = product;
        end
    endgenerate

    // product sum, one basis per step 2 to 5
    reg [31:0] product_sum;
    integer term;

    always @(*) begin
        product_sum = 32'd0;
        for (term = 0; term <= SIDE_TAPS; term = term + 1)
            product_sum = product_sum + {3'd0, products[29*term +: 29]};
    end

    genvar result;
    generate
        for (result = 0; result < 4; result = result + 1) begin : result_register
            localparam [2:0] LOAD_STEP = result + 2;

            reg  [19:0] value;
            wire        result_clock;

            fcc_clock_gate u_result_clock_gate (
                .clk(clk),
                .enable(step == LOAD_STEP),
                .test_enable(scan_en),
                .gated_clk(result_clock)
            );

            always @(posedge result_clock) begin
                value <= product_sum[31:12];
            end

            assign row_node_values[20*result +: 20] = value;
        end
    endgenerate

    // output
    always @(posedge clk) begin
        if (!reset_n)
            output_valid <= 1'b0;
        else if (stripe_start)
            output_valid <= 1'b0;
        else if ((step == 3'd5) & node_output)
            output_valid <= 1'b1;
        else if (row_node_ready)
            output_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!reset_n)
            density_done_register <= 1'b0;
        else
            density_done_register <= output_valid & row_node_ready & node_last;
    end

    assign row_node_valid = output_valid;
    assign row_node_row = node_row;
    assign row_node_column = node_column;
    assign density_done = density_done_register;

endmodule
