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

    reg  [3:0]   shots_inside;
    reg          ready_register;
    reg          write_pending;
    reg          write_cycle;
    reg  [8:0]   stage_valid;
    reg  [6:0]   floor_register;
    reg  [6:0]   floor_previous;
    reg          shots_closed;
    reg  [6:0]   limit;
    reg          limit_valid;

    reg          output_valid;
    reg  [63:0]  output_data;
    reg  [3:0]   queue_count;
    reg  [3:0]   queue_read_pointer;
    reg  [3:0]   queue_write_pointer;
    reg  [63:0]  queue_head;
    wire [639:0] queue_data;
    wire [63:0]  result;

    // handshakes
    wire shot_accept = shot_in_valid & shot_in_ready;
    wire shot_deliver = shot_out_valid & shot_out_ready;
    wire write_request = field_write_valid & ~write_pending & ~write_cycle;
    wire field_transfer = field_write_valid & field_write_ready;
    wire [3:0] shots_inside_next = shots_inside + {3'd0, shot_accept} - {3'd0, shot_deliver};

    assign shot_in_ready = ready_register & reset_n;
    assign shot_out_valid = output_valid & reset_n;
    assign shot_out_data = output_data;
    assign field_write_ready = write_cycle & reset_n;
    assign shots_idle = (shots_inside == 4'd0);

    // credits and field-write slots
    // A field node seen at edge k blocks the shot that edge k + 1 would take,
    // so the node is taken and written into its bank at edge k + 2.
    always @(posedge clk) begin
        if (!reset_n) begin
            shots_inside <= 4'd0;
            ready_register <= 1'b0;
            write_pending <= 1'b0;
            write_cycle <= 1'b0;
            stage_valid <= 9'd0;
        end else begin
            shots_inside <= shots_inside_next;
            ready_register <= (shots_inside_next <= 4'd10) & ~write_request;
            write_pending <= write_request;
            write_cycle <= write_pending;
            stage_valid <= {stage_valid[7:0], shot_accept};
        end
    end

    wire [1:0] write_bank = {field_write_row[0], field_write_column[0]};
    wire [7:0] write_address = {field_write_row[2:1], field_write_column[6:1]};

    // row floor and row limit
    wire [7:0] last_row = stripe_height - 8'd1;
    wire row_complete = field_transfer & (field_write_column == 7'd127) & (field_write_row != 7'd0);

    always @(posedge clk) begin
        floor_register <= shot_in_row_floor;
        floor_previous <= floor_register;
    end

    // A floor of 127 says that the stripe's shots have all been taken. The limit then stays
    // closed until the next stripe start, because the source presents that stripe's first floor
    // before the start while the rows in the ring still belong to the stripe that ended.
    wire floor_closed = (floor_register == 7'd127);
    wire floor_lowered = (floor_register < floor_previous);
    wire limit_open = limit_valid & ~shots_closed;

    always @(posedge clk) begin
        if (!reset_n || stripe_start) begin
            limit <= 7'd0;
            limit_valid <= 1'b0;
        end else if (row_complete) begin
            limit <= ({1'b0, field_write_row} == last_row) ? field_write_row : field_write_row - 7'd1;
            limit_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            shots_closed <= 1'b0;
        end else begin
            shots_closed <= floor_closed | (shots_closed & ~stripe_start);
        end
    end

    assign row_floor = floor_register;
    assign shot_in_row_limit = limit;
    assign shot_in_row_limit_valid = limit_open & reset_n;

    // stage 0: input register
    wire        stage0_clock;
    reg  [63:0] stage0_shot;
    reg  [6:0]  stage0_limit;
    reg         stage0_limit_valid;

    fcc_clock_gate u_stage0_gate (
        .clk(clk),
        .enable(shot_accept),
        .test_enable(scan_en),
        .gated_clk(stage0_clock)
    );

    always @(posedge stage0_clock) begin
        stage0_shot <= shot_in_data;
        stage0_limit <= limit;
        stage0_limit_valid <= limit_open;
    end

    // cell and fractions
    wire [23:0] offset_x = stage0_shot[23:0] - origin_x;
    wire [23:0] offset_y = stage0_shot[47:24] - origin_y;
    wire [23:0] scaled_x = offset_x >> x_shift;
    wire [23:0] scaled_y = offset_y >> y_shift;
    wire        column_clamped = |scaled_x[23:15];
    wire        column_last = column_clamped | (&scaled_x[14:8]);
    wire        row_last = (scaled_y[23:8] >= {8'd0, last_row});
    wire        column_odd = column_clamped | scaled_x[8];
    wire        row_odd = row_last ? last_row[0] : scaled_y[8];
    wire        next_column_odd = column_last | ~scaled_x[8];
    wire        next_row_odd = row_last ? last_row[0] : ~scaled_y[8];

    // order check
    // The compares run beside the row clamp, off the path to the bank pins.
    wire row_above_floor = row_last ? ({1'b0, floor_register} <= last_row) : (scaled_y[14:8] >= floor_register);
    wire row_below_limit = row_last ? ({1'b0, stage0_limit} >= last_row) : (scaled_y[14:8] <= stage0_limit);
    wire in_order = stage0_limit_valid & row_above_floor & row_below_limit & ~floor_closed & ~floor_lowered;

    // bank addresses
    // Where the next column or row is clamped, the bank of the other parity
    // is read at a don't-care address and its data is never selected.
    wire [1:0] row_address_odd = row_last ? last_row[2:1] : scaled_y[10:9];
    wire [1:0] row_address_even = row_last ? last_row[2:1] : scaled_y[10:9] + {1'b0, scaled_y[8]};
    wire [5:0] column_address_odd = column_clamped ? 6'd63 : scaled_x[14:9];
    wire [5:0] column_address_even = scaled_x[14:9] + {5'd0, scaled_x[8]};

    // stage 1: bank read
    wire        stage1_clock;
    reg  [63:0] stage1_shot;
    reg  [7:0]  stage1_fraction_x;
    reg  [7:0]  stage1_fraction_y;
    reg  [3:0]  stage1_select;
    reg         stage1_in_order;

    fcc_clock_gate u_stage1_gate (
        .clk(clk),
        .enable(stage_valid[0]),
        .test_enable(scan_en),
        .gated_clk(stage1_clock)
    );

    always @(posedge stage1_clock) begin
        stage1_shot <= stage0_shot;
        stage1_fraction_x <= scaled_x[7:0];
        stage1_fraction_y <= scaled_y[7:0];
        stage1_select <= {next_row_odd, row_odd, next_column_odd, column_odd};
        stage1_in_order <= in_order;
    end

    assign order_error = stage_valid[1] & ~stage1_in_order;

    // field banks, read data captured beside each bank
    wire [191:0] bank_data;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : field_bank
            wire [1:0]  row_address = (bank >= 2) ? row_address_odd : row_address_even;
            wire [5:0]  column_address = (bank % 2 == 1) ? column_address_odd : column_address_even;
            wire [7:0]  address = write_cycle ? write_address : {row_address, column_address};
            wire        write_enable = field_transfer & (write_bank == bank);
            wire [47:0] read_data;
            wire        capture_clock;
            reg  [47:0] captured;

            fcc_sram_256x48 u_sram (
                .clk(clk),
                .read_enable(stage_valid[0]),
                .write_enable(write_enable),
                .address(address),
                .write_data(field_write_data),
                .read_data(read_data)
            );

            fcc_clock_gate u_capture_gate (
                .clk(clk),
                .enable(stage_valid[1]),
                .test_enable(scan_en),
                .gated_clk(capture_clock)
            );

            always @(posedge capture_clock) begin
                captured <= read_data;
            end

            assign bank_data[48*bank +: 48] = captured;
        end
    endgenerate

    // stage 2: shot beside the capture registers
    wire        stage2_clock;
    reg  [63:0] stage2_shot;
    reg  [7:0]  stage2_fraction_x;
    reg  [7:0]  stage2_fraction_y;
    reg  [3:0]  stage2_select;
    reg         stage2_in_order;

    fcc_clock_gate u_stage2_gate (
        .clk(clk),
        .enable(stage_valid[1]),
        .test_enable(scan_en),
        .gated_clk(stage2_clock)
    );

    always @(posedge stage2_clock) begin
        stage2_shot <= stage1_shot;
        stage2_fraction_x <= stage1_fraction_x;
        stage2_fraction_y <= stage1_fraction_y;
        stage2_select <= stage1_select;
        stage2_in_order <= stage1_in_order;
    end

    // corner selection
    wire [47:0] even_row_this_column = stage2_select[0] ? bank_data[95:48] : bank_data[47:0];
    wire [47:0] even_row_next_column = stage2_select[1] ? bank_data[95:48] : bank_data[47:0];
    wire [47:0] odd_row_this_column = stage2_select[0] ? bank_data[191:144] : bank_data[143:96];
    wire [47:0] odd_row_next_column = stage2_select[1] ? bank_data[191:144] : bank_data[143:96];

    // stage 3: transport
    wire        stage3_clock;
    reg  [47:0] stage3_corner00;
    reg  [47:0] stage3_corner01;
    reg  [47:0] stage3_corner10;
    reg  [47:0] stage3_corner11;
    reg  [63:0] stage3_shot;
    reg  [7:0]  stage3_fraction_x;
    reg  [7:0]  stage3_fraction_y;
    reg         stage3_in_order;

    fcc_clock_gate u_stage3_gate (
        .clk(clk),
        .enable(stage_valid[2]),
        .test_enable(scan_en),
        .gated_clk(stage3_clock)
    );

    always @(posedge stage3_clock) begin
        stage3_corner00 <= stage2_select[2] ? odd_row_this_column : even_row_this_column;
        stage3_corner01 <= stage2_select[2] ? odd_row_next_column : even_row_next_column;
        stage3_corner10 <= stage2_select[3] ? odd_row_this_column : even_row_this_column;
        stage3_corner11 <= stage2_select[3] ? odd_row_next_column : even_row_next_column;
        stage3_shot <= stage2_shot;
        stage3_fraction_x <= stage2_fraction_x;
        stage3_fraction_y <= stage2_fraction_y;
        stage3_in_order <= stage2_in_order;
    end

    // stages 4 to 7: interpolation
    wire stage4_clock;
    wire stage5_clock;
    wire stage6_clock;
    wire stage7_clock;

    fcc_clock_gate u_stage4_gate (
        .clk(clk),
        .enable(stage_valid[3]),
        .test_enable(scan_en),
        .gated_clk(stage4_clock)
    );

    fcc_clock_gate u_stage5_gate (
        .clk(clk),
        .enable(stage_valid[4]),
        .test_enable(scan_en),
        .gated_clk(stage5_clock)
    );

    fcc_clock_gate u_stage6_gate (
        .clk(clk),
        .enable(stage_valid[5]),
        .test_enable(scan_en),
        .gated_clk(stage6_clock)
    );

    fcc_clock_gate u_stage7_gate (
        .clk(clk),
        .enable(stage_valid[6]),
        .test_enable(scan_en),
        .gated_clk(stage7_clock)
    );

    reg  [63:0] stage4_shot;
    reg  [7:0]  stage4_fraction_y;
    reg         stage4_in_order;
    reg  [63:0] stage5_shot;
    reg  [7:0]  stage5_fraction_y;
    reg         stage5_in_order;
    reg  [63:0] stage6_shot;
    reg  [7:0]  stage6_fraction_y;
    reg  [63:0] stage7_shot;
    wire [47:0] stage7_field;

    always @(posedge stage4_clock) begin
        stage4_shot <= stage3_shot;
        stage4_fraction_y <= stage3_fraction_y;
        stage4_in_order <= stage3_in_order;
    end

    always @(posedge stage5_clock) begin
        stage5_shot <= stage4_shot;
        stage5_fraction_y <= stage4_fraction_y;
        stage5_in_order <= stage4_in_order;
    end

    always @(posedge stage6_clock) begin
        stage6_shot <= stage5_shot;
        stage6_fraction_y <= stage5_fraction_y;
    end

    always @(posedge stage7_clock) begin
        stage7_shot <= stage6_shot;
    end

    // dose factor (unsigned), x offset and y offset (signed)
    genvar quantity;
    generate
        for (quantity = 0; quantity < 3; quantity = quantity + 1) begin : field_quantity
            wire [15:0] corner00 = stage3_corner00[16*quantity +: 16];
            wire [15:0] corner01 = stage3_corner01[16*quantity +: 16];
            wire [15:0] corner10 = stage3_corner10[16*quantity +: 16];
            wire [15:0] corner11 = stage3_corner11[16*quantity +: 16];
            wire        sign00 = (quantity != 0) & corner00[15];
            wire        sign01 = (quantity != 0) & corner01[15];
            wire        sign10 = (quantity != 0) & corner10[15];
            wire        sign11 = (quantity != 0) & corner11[15];
            wire [15:0] unity = (quantity == 0) ? 16'h8000 : 16'h0000;

            // Each quantity has its own copy of the x fraction, so that one
            // register drives only its own pair of multiply-adds.
            reg  [7:0]  stage4_fraction_x;
            reg  [16:0] stage4_upper_difference;
            reg  [16:0] stage4_lower_difference;
            reg  [15:0] stage4_upper_start;
            reg  [15:0] stage4_lower_start;
            reg  [15:0] stage5_upper;
            reg  [15:0] stage5_lower;
            reg  [16:0] stage6_difference;
            reg  [15:0] stage6_start;
            reg  [15:0] stage7_value;

            // x, first stage
            // The copies are kept apart, since synthesis merges equal registers.
            (* keep *)
            always @(posedge stage4_clock) begin
                stage4_fraction_x <= stage3_fraction_x;
            end

            always @(posedge stage4_clock) begin
                stage4_upper_difference <= {sign01, corner01} - {sign00, corner00};
                stage4_lower_difference <= {sign11, corner11} - {sign10, corner10};
                stage4_upper_start <= corner00;
                stage4_lower_start <= corner10;
            end

            // x, second stage
            // The start value joins the product's adder tree at bit 8, so that
            // bits 23..8 of the sum equal start + ((difference * fraction) >> 8).
            wire signed [24:0] upper_sum = $signed(stage4_upper_difference) * $signed({1'b0, stage4_fraction_x}) + $signed({1'b0, stage4_upper_start, 8'd0});
            wire signed [24:0] lower_sum = $signed(stage4_lower_difference) * $signed({1'b0, stage4_fraction_x}) + $signed({1'b0, stage4_lower_start, 8'd0});

            always @(posedge stage5_clock) begin
                stage5_upper <= upper_sum[23:8];
                stage5_lower <= lower_sum[23:8];
            end

            // y, first stage; a shot out of order gets the unity field
            wire sign_upper = (quantity != 0) & stage5_upper[15];
            wire sign_lower = (quantity != 0) & stage5_lower[15];

            always @(posedge stage6_clock) begin
                stage6_difference <= stage5_in_order ? {sign_lower, stage5_lower} - {sign_upper, stage5_upper} : 17'd0;
                stage6_start <= stage5_in_order ? stage5_upper : unity;
            end

            // y, second stage
            wire signed [24:0] sum = $signed(stage6_difference) * $signed({1'b0, stage6_fraction_y}) + $signed({1'b0, stage6_start, 8'd0});

            always @(posedge stage7_clock) begin
                stage7_value <= sum[23:8];
            end

            assign stage7_field[16*quantity +: 16] = stage7_value;
        end
    endgenerate

    // stage 8: dose products and position offsets
    wire        stage8_clock;
    reg  [23:0] stage8_dose_high;
    reg  [15:0] stage8_dose_low;
    reg  [23:0] stage8_x;
    reg  [23:0] stage8_y;

    wire [15:0] dose = stage7_shot[63:48];
    wire [15:0] dose_factor = stage7_field[15:0];
    wire [15:0] offset_field_x = stage7_field[31:16];
    wire [15:0] offset_field_y = stage7_field[47:32];
    wire [23:0] dose_high_product = {8'd0, dose} * {16'd0, dose_factor[15:8]};
    wire [23:0] dose_low_product = {8'd0, dose} * {16'd0, dose_factor[7:0]};

    fcc_clock_gate u_stage8_gate (
        .clk(clk),
        .enable(stage_valid[7]),
        .test_enable(scan_en),
        .gated_clk(stage8_clock)
    );

    always @(posedge stage8_clock) begin
        stage8_dose_high <= dose_high_product;
        stage8_dose_low <= dose_low_product[23:8];
        stage8_x <= stage7_shot[23:0] + {{8{offset_field_x[15]}}, offset_field_x};
        stage8_y <= stage7_shot[47:24] + {{8{offset_field_y[15]}}, offset_field_y};
    end

    // dose scaling, bits 31..8 of the product
    wire [23:0] dose_sum = stage8_dose_high + {8'd0, stage8_dose_low};
    wire [15:0] dose_out = dose_sum[23] ? 16'hffff : dose_sum[22:7];

    assign result = {dose_out, stage8_y, stage8_x};

    // output buffer: the output register and a queue of ten entries
    wire output_free = ~output_valid | shot_deliver;
    wire queue_empty = (queue_count == 4'd0);
    wire output_load = output_free & (~queue_empty | stage_valid[8]);
    wire queue_read = output_free & ~queue_empty;
    wire queue_write = stage_valid[8] & ~(output_free & queue_empty);
    wire [3:0] queue_read_next = (queue_read_pointer == 4'd9) ? 4'd0 : queue_read_pointer + 4'd1;
    wire [3:0] queue_write_next = (queue_write_pointer == 4'd9) ? 4'd0 : queue_write_pointer + 4'd1;

    always @(posedge clk) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
            queue_count <= 4'd0;
            queue_read_pointer <= 4'd0;
            queue_write_pointer <= 4'd0;
        end else begin
            output_valid <= output_load | (output_valid & ~shot_deliver);
            queue_count <= queue_count + {3'd0, queue_write} - {3'd0, queue_read};
            if (queue_read) begin
                queue_read_pointer <= queue_read_next;
            end
            if (queue_write) begin
                queue_write_pointer <= queue_write_next;
            end
        end
    end

    // Every result is also written into the entry at the write pointer, which is free
    // whenever a result arrives, so the entry gates never wait for shot_out_ready.
    genvar entry;
    generate
        for (entry = 0; entry < 10; entry = entry + 1) begin : queue_entry
            wire        entry_clock;
            reg  [63:0] entry_data;

            fcc_clock_gate u_entry_gate (
                .clk(clk),
                .enable(stage_valid[8] & (queue_write_pointer == entry)),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_data <= result;
            end

            assign queue_data[64*entry +: 64] = entry_data;
        end
    endgenerate

    always @(*) begin
        case (queue_read_pointer)
            4'd0: queue_head = queue_data[63:0];
            4'd1: queue_head = queue_data[127:64];
            4'd2: queue_head = queue_data[191:128];
            4'd3: queue_head = queue_data[255:192];
            4'd4: queue_head = queue_data[319:256];
            4'd5: queue_head = queue_data[383:320];
            4'd6: queue_head = queue_data[447:384];
            4'd7: queue_head = queue_data[511:448];
            4'd8: queue_head = queue_data[575:512];
            default: queue_head = queue_data[639:576];
        endcase
    end

    // The output register loads through its D input, because its load follows
    // shot_out_ready, which arrives too late for a clock-gate enable.
    always @(posedge clk) begin
        if (output_load) begin
            output_data <= queue_empty ? result : queue_head;
        end
    end

endmodule
