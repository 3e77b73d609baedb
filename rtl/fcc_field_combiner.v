module fcc_field_combiner (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // verilator lint_off UNUSEDSIGNAL
    input  wire        stripe_start,
    // verilator lint_on UNUSEDSIGNAL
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

    // step[k] is high in the k-th cycle after a node was taken
    reg  [11:0]         step;
    reg                 ready;
    reg  [95:0]         sums;
    reg  [6:0]          input_row;
    reg  [6:0]          input_column;
    reg  [119:0]        weights;
    reg                 weights_bank;
    reg  [6:0]          middle_row;
    reg  [6:0]          middle_column;
    reg  [6:0]          late_row;
    reg  [6:0]          late_column;
    reg  [9:0]          operand_weight_even;
    reg  [9:0]          operand_weight_odd;
    reg  [23:0]         operand_sum_even;
    reg  [23:0]         operand_sum_odd;
    reg  signed [33:0]  product_even;
    reg  signed [33:0]  product_odd;
    reg  signed [34:0]  pair_sum;
    reg  signed [35:0]  accumulator;
    reg  [15:0]         stage_low;
    reg  [15:0]         stage_high;
    reg                 output_present;
    reg                 ring_open;
    reg  [6:0]          output_row;
    reg  [6:0]          output_column;
    reg  [47:0]         output_data;
    reg                 done_pulse;
    reg                 window_access;
    reg                 window_finish;

    reg  [9:0]          weight_even;
    reg  [9:0]          weight_odd;
    integer             m;

    wire                take;
    wire                handshake;
    wire                freeze;
    wire                load_output;
    wire [11:0]         step_next;
    wire                window_start;
    wire [7:0]          weight_address;
    wire [63:0]         weight_write_data;
    // bits 63..60 of a weight word are never read
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0]         bank0_read_data;
    wire [63:0]         bank1_read_data;
    // verilator lint_on UNUSEDSIGNAL
    wire                second_pair;
    wire [23:0]         sum_even;
    wire [23:0]         sum_odd;
    wire signed [33:0]  multiply_even;
    wire signed [33:0]  multiply_odd;
    wire                pair_enable;
    wire                accumulate_first;
    wire                accumulate_enable;
    wire signed [35:0]  accumulator_base;
    wire [19:0]         scaled;
    wire                overflow;
    wire [15:0]         saturated;
    wire [6:0]          next_output_row;
    wire [7:0]          ring_limit;
    wire                last_node;

    wire                sums_clock;
    wire                weights_clock;
    wire                operand_clock;
    wire                pair_clock;
    wire                accumulator_clock;
    wire                stage_clock;
    wire                output_clock;

    // node sequencing
    assign take = coarse_valid & ready;
    assign handshake = field_write_valid & field_write_ready;

    // A finished node whose offer is still pending holds every step, so the node behind it
    // waits in step 3 or earlier and no pair, accumulator or stage register is touched
    // meanwhile.
    assign freeze = step[11] & output_present & ~handshake;
    assign load_output = step[11] & ~freeze;
    assign step_next = freeze ? {step[11:1], step[0] | take} : {step[10:0], take};

    always @(posedge clk) begin
        if (!reset_n) begin
            step <= 12'd0;
            ready <= 1'b0;
        end else begin
            step <= step_next;
            ready <= ~|step_next[6:0];
        end
    end

    assign coarse_ready = ready;

    // node capture
    fcc_clock_gate u_sums_gate (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(sums_clock)
    );

    always @(posedge sums_clock) begin
        sums <= coarse_sums;
        input_row <= coarse_row;
        input_column <= coarse_column;
    end

    // weight banks
    assign window_start = window_valid & ~window_access & ~window_finish;
    assign weight_address = window_valid ? window_tile : {input_row[6:3], input_column[6:3]};
    assign weight_write_data = {4'b0000, window_write_data};

    fcc_sram_256x64 u_bank0 (
        .clk(clk),
        .read_enable(step[0] | (window_start & ~window_write & ~window_bank)),
        .write_enable(window_start & window_write & ~window_bank),
        .address(weight_address),
        .write_data(weight_write_data),
        .read_data(bank0_read_data)
    );

    fcc_sram_256x64 u_bank1 (
        .clk(clk),
        .read_enable(step[0] | (window_start & ~window_write & window_bank)),
        .write_enable(window_start & window_write & window_bank),
        .address(weight_address),
        .write_data(weight_write_data),
        .read_data(bank1_read_data)
    );

    // weights in order dose 0..3, x 0..3, y 0..3
    fcc_clock_gate u_weights_gate (
        .clk(clk),
        .enable((step[1] & ~freeze) | window_access),
        .test_enable(scan_en),
        .gated_clk(weights_clock)
    );

    always @(posedge weights_clock) begin
        weights <= {bank1_read_data[59:0], bank0_read_data[59:0]};
        weights_bank <= window_bank;
        middle_row <= input_row;
        middle_column <= input_column;
    end

    // operands selected in steps 2 to 7, two products per cycle in steps 3 to 8
    assign second_pair = step[3] | step[5] | step[7];
    assign sum_even = second_pair ? sums[71:48] : sums[23:0];
    assign sum_odd = second_pair ? sums[95:72] : sums[47:24];

    always @(*) begin
        weight_even = 10'd0;
        weight_odd = 10'd0;
        for (m = 0; m < 6; m = m + 1) begin
            weight_even = weight_even | ({10{step[m + 2]}} & weights[20 * m +: 10]);
            weight_odd = weight_odd | ({10{step[m + 2]}} & weights[20 * m + 10 +: 10]);
        end
    end

    // The operand select is registered ahead of the multipliers because the step decode
    // fans out to 68 select inputs, which left no room for the multiply after placement.
    // Operands and products hold while the combiner is frozen, because the node behind the
    // frozen one can wait in step 3 and still needs the products of its step-2 operands.
    fcc_clock_gate u_operand_gate (
        .clk(clk),
        .enable(~freeze),
        .test_enable(scan_en),
        .gated_clk(operand_clock)
    );

    always @(posedge operand_clock) begin
        operand_weight_even <= weight_even;
        operand_weight_odd <= weight_odd;
        operand_sum_even <= sum_even;
        operand_sum_odd <= sum_odd;
    end

    assign multiply_even = $signed(operand_weight_even) * $signed({1'b0, operand_sum_even});
    assign multiply_odd = $signed(operand_weight_odd) * $signed({1'b0, operand_sum_odd});

    always @(posedge operand_clock) begin
        product_even <= multiply_even;
        product_odd <= multiply_odd;
    end

    // pair sums in steps 5 to 10
    assign pair_enable = |step[9:4];

    fcc_clock_gate u_pair_gate (
        .clk(clk),
        .enable(pair_enable),
        .test_enable(scan_en),
        .gated_clk(pair_clock)
    );

    always @(posedge pair_clock) begin
        pair_sum <= {product_even[33], product_even} + {product_odd[33], product_odd};
    end

    // weighted sums, one quantity every two cycles
    assign accumulate_first = step[5] | step[7] | step[9];
    assign accumulate_enable = |step[10:5];
    assign accumulator_base = accumulate_first ? 36'sd0 : accumulator;

    fcc_clock_gate u_accumulator_gate (
        .clk(clk),
        .enable(accumulate_enable),
        .test_enable(scan_en),
        .gated_clk(accumulator_clock)
    );

    always @(posedge accumulator_clock) begin
        accumulator <= accumulator_base + {pair_sum[34], pair_sum};
    end

    // scale by 2^-16 and limit to 16 bits
    assign scaled = accumulator[35:16];
    assign overflow = (scaled[19:15] != {5{scaled[19]}});
    assign saturated = overflow ? {scaled[19], {15{~scaled[19]}}} : scaled[15:0];

    // dose in stage_high, x in stage_low
    fcc_clock_gate u_stage_gate (
        .clk(clk),
        .enable(step[7] | step[9]),
        .test_enable(scan_en),
        .gated_clk(stage_clock)
    );

    always @(posedge stage_clock) begin
        stage_low <= saturated;
        stage_high <= stage_low;
        late_row <= middle_row;
        late_column <= middle_column;
    end

    // field write offer
    fcc_clock_gate u_output_gate (
        .clk(clk),
        .enable(load_output),
        .test_enable(scan_en),
        .gated_clk(output_clock)
    );

    // adding 32768 to the limited dose term flips its sign bit
    always @(posedge output_clock) begin
        output_row <= late_row;
        output_column <= late_column;
        output_data <= {saturated, stage_low, ~stage_high[15], stage_high[14:0]};
    end

    // The ring check uses the floor of the previous cycle, which is never higher than the
    // current one within a stripe, so the offer can only be late, never early.
    assign next_output_row = load_output ? late_row : output_row;
    assign ring_limit = {1'b0, row_floor} + 8'd7;
    assign last_node = ({1'b0, output_row} + 8'd1 == stripe_height) & (&output_column);

    always @(posedge clk) begin
        ring_open <= ({1'b0, next_output_row} <= ring_limit);
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            output_present <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            output_present <= load_output | (output_present & ~handshake);
            done_pulse <= handshake & last_node;
        end
    end

    assign field_write_valid = output_present & ring_open;
    assign field_write_row = output_row;
    assign field_write_column = output_column;
    assign field_write_data = output_data;
    assign field_done = done_pulse;

    // weight window
    // A bank access is finished and reported even when a core reset starts at its edge, so
    // that the register file answers OKAY exactly when the bank was written. The reset clears
    // the request, and both registers are low two edges into any reset.
    always @(posedge clk) begin
        window_access <= window_start;
        window_finish <= window_access;
    end

    assign window_done = window_finish;
    assign window_read_data = weights_bank ? weights[119:60] : weights[59:0];

endmodule
