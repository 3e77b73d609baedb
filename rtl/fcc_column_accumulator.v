module fcc_column_accumulator (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        stripe_start,
    input  wire [7:0]  stripe_height,
    input  wire [4*5*12-1:0] column_coefficients,

    input  wire        row_node_valid,
    output wire        row_node_ready,
    input  wire [79:0] row_node_values,
    input  wire [7:0]  row_node_row,
    input  wire [6:0]  row_node_column,
    input  wire        density_done,

    output wire        coarse_valid,
    input  wire        coarse_ready,
    output wire [6:0]  coarse_row,
    output wire [6:0]  coarse_column,
    output wire [95:0] coarse_sums
);

    reg        starting;
    reg        active;
    reg [2:0]  phase;
    reg        flushing;
    reg        flush_last_row;
    reg [6:0]  flush_column;
    reg        coarse_valid_register;

    // node registers, loaded when a node is taken
    reg [79:0] node_values;
    reg [7:0]  node_half_row;
    reg        node_odd;
    reg        node_first_row;
    reg        node_final;
    reg [6:0]  node_column;

    // loop registers, loaded when the loop starts
    reg [6:0]  loop_column;
    reg [1:0]  loop_slot;
    reg [3:0]  loop_read;
    reg [3:0]  loop_write;
    reg        loop_emit;
    reg [6:0]  loop_emit_row;
    reg        loop_odd;
    reg        loop_first_row;

    reg [6:0]  coarse_row_register;
    reg [6:0]  coarse_column_register;

    wire node_clock;
    wire loop_clock;
    wire coarse_clock;

    // taking a node
    // A node is taken only if its emitted row, if any, has a free output
    // register, so a taken node always completes.
    wire slot_free = !starting & (!active | (phase[2] & phase[1]));
    wire coarse_free = !coarse_valid_register | coarse_ready;
    wire incoming_emits = !row_node_row[0] & (row_node_row[7:2] != 6'd0);

    assign row_node_ready = slot_free & !flushing & (coarse_free | !incoming_emits);

    wire take_row_node = row_node_valid & row_node_ready;
    wire take_flush_node = flushing & slot_free & coarse_free;
    wire take_node = take_row_node | take_flush_node;

    fcc_clock_gate u_node_clock_gate (
        .clk(clk),
        .enable(take_node),
        .test_enable(scan_en),
        .gated_clk(node_clock)
    );

    // Flush nodes act as the zero density rows 2H and 2H+2, whose
    // operation 0 reads and emits coarse rows H-2 and H-1.
    always @(posedge node_clock) begin
        node_values <= row_node_values;
        node_half_row <= flushing ? stripe_height + {7'd0, flush_last_row} : {1'b0, row_node_row[7:1]};
        node_odd <= !flushing & row_node_row[0];
        node_first_row <= !flushing & (row_node_row == 8'd0);
        node_final <= flushing;
        node_column <= flushing ? flush_column : row_node_column;
    end

    // operation rows against the stripe
    wire [8:0] rows_left = {1'b0, stripe_height} - {1'b0, node_half_row};
    wire       rows_left_negative = rows_left[8];
    wire       row_minus_two_in = node_half_row[7:1] != 7'd0;
    wire       row_minus_one_in = (node_half_row != 8'd0) & !rows_left_negative;
    wire       row_in = !rows_left_negative & (rows_left[7:0] != 8'd0);
    wire       row_plus_one_in = !rows_left_negative & (rows_left[7:1] != 7'd0);
    wire       row_plus_two_in = !rows_left_negative & (rows_left[7:0] > 8'd2);

    wire [3:0] even_read;
    wire [3:0] even_write;
    wire [3:0] odd_access;

    assign even_read[0] = row_minus_two_in;
    assign even_read[1] = row_minus_one_in & !node_final;
    assign even_read[2] = row_in & !node_first_row;
    assign even_read[3] = row_plus_one_in & !node_first_row;

    assign even_write[0] = row_plus_two_in;
    assign even_write[1] = row_minus_one_in & !node_final;
    assign even_write[2] = row_in;
    assign even_write[3] = row_plus_one_in;

    assign odd_access[0] = row_minus_one_in;
    assign odd_access[1] = row_in;
    assign odd_access[2] = row_plus_one_in;
    assign odd_access[3] = row_plus_two_in;

    fcc_clock_gate u_loop_clock_gate (
        .clk(clk),
        .enable(starting),
        .test_enable(scan_en),
        .gated_clk(loop_clock)
    );

    always @(posedge loop_clock) begin
        loop_column <= node_column;
        loop_slot <= node_half_row[1:0] + {1'b1, node_odd};
        loop_read <= node_odd ? odd_access : even_read;
        loop_write <= node_odd ? odd_access : even_write;
        loop_emit <= !node_odd & row_minus_two_in;
        loop_emit_row <= node_half_row[6:0] - 7'd2;
        loop_odd <= node_odd;
        loop_first_row <= node_first_row;
    end

    // phase sequence
    // The loop of a node runs eight phases from the cycle after it is taken.
    // Operation n (n = 0..3, increasing coarse row) reads in phase 0, 1, 4
    // or 5 and writes two phases later.
    always @(posedge clk) begin
        if (!reset_n)
            starting <= 1'b0;
        else
            starting <= take_node;
    end

    always @(posedge clk) begin
        if (!reset_n)
            active <= 1'b0;
        else if (starting)
            active <= 1'b1;
        else if (phase == 3'd7)
            active <= 1'b0;
    end

    always @(posedge clk) begin
        if (starting)
            phase <= 3'd0;
        else if (active)
            phase <= phase + 3'd1;
    end

    // end of stripe flush
    always @(posedge clk) begin
        if (!reset_n)
            flushing <= 1'b0;
        else if (stripe_start)
            flushing <= 1'b0;
        else if (density_done)
            flushing <= 1'b1;
        else if (take_flush_node & flush_last_row & (flush_column == 7'd127))
            flushing <= 1'b0;
    end

    always @(posedge clk) begin
        if (density_done) begin
            flush_last_row <= 1'b0;
            flush_column <= 7'd0;
        end else if (take_flush_node) begin
            flush_column <= flush_column + 7'd1;
            if (flush_column == 7'd127)
                flush_last_row <= 1'b1;
        end
    end

    // term schedule
    // Each multiplier serves two banks, one product per cycle: the outer
    // terms while the loop starts and in phase 0, the inner terms in phases
    // 1 and 2, and the centre terms of an even row in phases 3 and 4. The
    // coefficient and the value are registered a cycle ahead, so the
    // multiplier has the whole cycle.
    wire next_outer = take_node | starting;
    wire next_inner = !take_node & !starting & active & !phase[2] & !phase[1];
    wire next_center = !take_node & !starting & active & !phase[2] & phase[1];
    wire next_second = !take_node & (starting | (active & !phase[2] & phase[0]));
    wire next_odd = take_node ? !flushing & row_node_row[0] : node_odd;
    wire next_final = take_node ? flushing : node_final;

    wire select_h0 = !next_final & !next_odd & next_center;
    wire select_h1 = !next_final & next_odd & next_inner;
    wire select_h2 = !next_final & !next_odd & next_inner;
    wire select_h3 = !next_final & next_odd & next_outer;
    wire select_h4 = !next_final & !next_odd & next_outer;

    wire [79:0] next_node_values = take_node ? row_node_values : node_values;

    wire load_first_outer = starting | (active & (phase == 3'd3) & !node_odd);
    wire load_first_inner = active & (phase == 3'd1);
    wire load_second_outer = active & ((phase == 3'd0) | ((phase == 3'd4) & !node_odd));
    wire load_second_inner = active & (phase == 3'd2);

    wire [47:0] pair_terms;

    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : multiplier
            wire [59:0] first_coefficients = column_coefficients[120*pair +: 60];
            wire [59:0] second_coefficients = column_coefficients[120*pair+60 +: 60];
            wire [59:0] coefficients = next_second ? second_coefficients : first_coefficients;
            wire [11:0] next_coefficient = ({12{select_h0}} & coefficients[0 +: 12]) | ({12{select_h1}} & coefficients[12 +: 12]) | ({12{select_h2}} & coefficients[24 +: 12]) | ({12{select_h3}} & coefficients[36 +: 12]) | ({12{select_h4}} & coefficients[48 +: 12]);

            reg  [11:0] coefficient;
            reg  [19:0] value;

            always @(posedge clk) begin
                coefficient <= next_coefficient;
                value <= next_second ? next_node_values[40*pair+20 +: 20] : next_node_values[40*pair +: 20];
            end

            wire [31:0] product = value * coefficient;

            assign pair_terms[24*pair +: 24] = product[31:8];

            wire unused_bits = &{1'b0, product[7:0]};
        end
    endgenerate

    // bank schedule
    wire [1:0] operation = {phase[2], phase[0]};
    wire       read_now = active & !phase[1] & loop_read[operation];
    wire       write_now = active & phase[1] & loop_write[operation];
    wire [1:0] slot = loop_slot + operation;
    wire [8:0] address = {slot, loop_column};
    wire       emit_now = active & (phase == 3'd2) & loop_emit;

    // loop selects, registered a phase ahead
    // Operations 2 and 3 take the centre and inner terms of an even row, or
    // the inner and outer terms of an odd row. A first term is written in
    // place of the sum: operation 0 of an even row starts coarse row j+4,
    // and density row 0 starts rows 0 and 1.
    wire [1:0] next_operation = starting ? 2'd0 : {phase[2] ^ (phase[1] & phase[0]), !phase[0]};
    wire       next_loop_odd = starting ? node_odd : loop_odd;
    wire       next_first_row = starting ? node_first_row : loop_first_row;
    wire       next_use_inner = next_operation[0] ^ (next_operation[1] & next_loop_odd);
    wire       next_first_term = !next_loop_odd & ((next_operation == 2'd0) | (next_first_row & next_operation[1]));

    reg        use_inner;
    reg        first_term;

    always @(posedge clk) begin
        use_inner <= next_use_inner;
        first_term <= next_first_term;
    end

    // emitted node
    fcc_clock_gate u_coarse_clock_gate (
        .clk(clk),
        .enable(emit_now),
        .test_enable(scan_en),
        .gated_clk(coarse_clock)
    );

    always @(posedge coarse_clock) begin
        coarse_row_register <= loop_emit_row;
        coarse_column_register <= loop_column;
    end

    always @(posedge clk) begin
        if (!reset_n)
            coarse_valid_register <= 1'b0;
        else if (emit_now)
            coarse_valid_register <= 1'b1;
        else if (coarse_ready)
            coarse_valid_register <= 1'b0;
    end

    assign coarse_valid = coarse_valid_register;
    assign coarse_row = coarse_row_register;
    assign coarse_column = coarse_column_register;

    // one loop per basis
    genvar basis;
    generate
        for (basis = 0; basis < 4; basis = basis + 1) begin : bank
            localparam SECOND = (basis % 2) == 1;
            wire [23:0] product_term = pair_terms[24*(basis/2) +: 24];
            wire        outer_clock;
            wire        inner_clock;

            reg  [23:0] outer_term;
            reg  [23:0] inner_term;
            reg  [23:0] read_register;
            reg  [23:0] coarse_sum;
            wire [31:0] read_data;

            fcc_clock_gate u_outer_clock_gate (
                .clk(clk),
                .enable(SECOND ? load_second_outer : load_first_outer),
                .test_enable(scan_en),
                .gated_clk(outer_clock)
            );

            fcc_clock_gate u_inner_clock_gate (
                .clk(clk),
                .enable(SECOND ? load_second_inner : load_first_inner),
                .test_enable(scan_en),
                .gated_clk(inner_clock)
            );

            // the outer term register takes the centre term of an even row
            always @(posedge outer_clock) begin
                outer_term <= product_term;
            end

            always @(posedge inner_clock) begin
                inner_term <= product_term;
            end

            // The read register has no enable and no logic at its input,
            // because the bank's read access leaves little of the cycle.
            // The bank holds its output between reads.
            always @(posedge clk) begin
                read_register <= read_data[23:0];
            end

            wire [23:0] term = use_inner ? inner_term : outer_term;
            wire [23:0] sum = read_register + term;
            wire [23:0] write_value = first_term ? term : sum;

            fcc_sram_512x32 u_bank (
                .clk(clk),
                .read_enable(read_now),
                .write_enable(write_now),
                .address(address),
                .write_data({8'd0, write_value}),
                .read_data(read_data)
            );

            always @(posedge coarse_clock) begin
                coarse_sum <= sum;
            end

            assign coarse_sums[24*basis +: 24] = coarse_sum;

            wire unused_bits = &{1'b0, read_data[31:24]};
        end
    endgenerate

    // read after pending write
    reg       pending_write;
    reg [8:0] pending_address;

    always @(posedge clk) begin
        pending_write <= active & !phase[1] & loop_write[operation];
        pending_address <= address;
        if (reset_n & read_now & pending_write)
            assert (address != pending_address);
    end

endmodule
