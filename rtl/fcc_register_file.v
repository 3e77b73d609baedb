module fcc_register_file #(
    parameter ROW_TAPS = 7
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
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]  axi_wstrb,
    // verilator lint_on UNUSEDSIGNAL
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

    localparam ROW_COEFS = (ROW_TAPS + 1) / 2;
    localparam ROW_COUNT = 4 * ROW_COEFS;
    localparam COLUMN_COUNT = 4 * 5;

    localparam [5:0] INDEX_CONTROL = 6'h00;
    localparam [5:0] INDEX_STATUS = 6'h01;
    localparam [5:0] INDEX_ORDER_COUNT = 6'h02;
    localparam [5:0] INDEX_STRIPE_HEIGHT = 6'h03;
    localparam [5:0] INDEX_ORIGIN_X = 6'h04;
    localparam [5:0] INDEX_ORIGIN_Y = 6'h05;
    localparam [5:0] INDEX_PITCH = 6'h06;
    localparam [5:0] INDEX_WIN_ADDR = 6'h08;
    localparam [5:0] INDEX_WIN_WDATA_LO = 6'h09;
    localparam [5:0] INDEX_WIN_WDATA_HI = 6'h0a;
    localparam [5:0] INDEX_WIN_RDATA_LO = 6'h0b;
    localparam [5:0] INDEX_WIN_RDATA_HI = 6'h0c;
    localparam [3:0] PAGE_ROW = 4'h1;
    localparam [3:0] PAGE_COLUMN = 4'h2;

    // ctrl domain state
    reg         write_ready;
    reg         read_ready;
    reg         core_wait;
    reg         window_read;
    reg         write_response;
    reg         read_response;
    reg         write_error_flag;
    reg         read_error_flag;
    reg  [31:0] read_data;
    reg         command_toggle;
    reg         command_start;
    reg  [2:0]  command_clear;
    reg         command_window;
    reg         command_window_write;
    reg         response_seen;
    reg         ctrl_in_reset;

    reg  [7:0]  height_register;
    reg  [23:0] origin_x_register;
    reg  [23:0] origin_y_register;
    reg  [3:0]  x_shift_register;
    reg  [3:0]  y_shift_register;
    reg  [8:0]  window_address;
    reg  [31:0] window_data_low;
    reg  [27:0] window_data_high;
    reg  [27:0] window_read_high;
    wire [ROW_COUNT*12-1:0]    row_registers;
    wire [COLUMN_COUNT*12-1:0] column_registers;

    // core domain state
    reg         command_seen;
    reg         core_in_reset;
    reg         core_reset_held;
    reg         core_reset_settled;
    reg         start_pulse;
    reg         busy;
    reg         field_finished;
    reg         order_flag;
    reg         framing_flag;
    reg         start_flag;
    reg  [15:0] order_count;
    reg         window_request;
    reg         window_request_write;
    reg         response_toggle;

    reg  [7:0]  height_shadow;
    reg  [23:0] origin_x_shadow;
    reg  [23:0] origin_y_shadow;
    reg  [3:0]  x_shift_shadow;
    reg  [3:0]  y_shift_shadow;
    reg  [ROW_COUNT*12-1:0]    row_shadow;
    reg  [COLUMN_COUNT*12-1:0] column_shadow;

    reg  [31:0] read_value;
    reg         read_hit;
    integer     b;
    integer     k;

    function low_register;
        input [11:0] address;
        input [5:0]  index;
        begin
            low_register = (address[11:8] == 4'h0) && (address[7:2] == index) && (address[1:0] == 2'b00);
        end
    endfunction

    // the basis bits are decoded per register
    // verilator lint_off UNUSEDSIGNAL
    function coefficient_page;
        input [11:0]  address;
        input [3:0]   page;
        input integer count;
        begin
            coefficient_page = (address[11:8] == page) && !address[7] && ({29'd0, address[4:2]} < count) && (address[1:0] == 2'b00);
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    // write address decode
    wire write_control = low_register(axi_awaddr, INDEX_CONTROL);
    wire write_status = low_register(axi_awaddr, INDEX_STATUS);
    wire write_order_count = low_register(axi_awaddr, INDEX_ORDER_COUNT);
    wire write_height = low_register(axi_awaddr, INDEX_STRIPE_HEIGHT);
    wire write_origin_x = low_register(axi_awaddr, INDEX_ORIGIN_X);
    wire write_origin_y = low_register(axi_awaddr, INDEX_ORIGIN_Y);
    wire write_pitch = low_register(axi_awaddr, INDEX_PITCH);
    wire write_window_address = low_register(axi_awaddr, INDEX_WIN_ADDR);
    wire write_window_low = low_register(axi_awaddr, INDEX_WIN_WDATA_LO);
    wire write_window_high = low_register(axi_awaddr, INDEX_WIN_WDATA_HI);
    wire write_read_low = low_register(axi_awaddr, INDEX_WIN_RDATA_LO);
    wire write_read_high = low_register(axi_awaddr, INDEX_WIN_RDATA_HI);
    wire write_row_page = coefficient_page(axi_awaddr, PAGE_ROW, ROW_COEFS);
    wire write_column_page = coefficient_page(axi_awaddr, PAGE_COLUMN, 5);

    wire write_mapped = write_control | write_status | write_order_count | write_height | write_origin_x
                      | write_origin_y | write_pitch | write_window_address | write_window_low
                      | write_window_high | write_read_low | write_read_high | write_row_page | write_column_page;

    // read address decode
    wire read_control = low_register(axi_araddr, INDEX_CONTROL);
    wire read_status = low_register(axi_araddr, INDEX_STATUS);
    wire read_order_count = low_register(axi_araddr, INDEX_ORDER_COUNT);
    wire read_height = low_register(axi_araddr, INDEX_STRIPE_HEIGHT);
    wire read_origin_x = low_register(axi_araddr, INDEX_ORIGIN_X);
    wire read_origin_y = low_register(axi_araddr, INDEX_ORIGIN_Y);
    wire read_pitch = low_register(axi_araddr, INDEX_PITCH);
    wire read_window_address = low_register(axi_araddr, INDEX_WIN_ADDR);
    wire read_window_low = low_register(axi_araddr, INDEX_WIN_WDATA_LO);
    wire read_window_high = low_register(axi_araddr, INDEX_WIN_WDATA_HI);
    wire read_read_low = low_register(axi_araddr, INDEX_WIN_RDATA_LO);
    wire read_read_high = low_register(axi_araddr, INDEX_WIN_RDATA_HI);
    wire read_row_page = coefficient_page(axi_araddr, PAGE_ROW, ROW_COEFS);
    wire read_column_page = coefficient_page(axi_araddr, PAGE_COLUMN, 5);

    wire read_mapped = read_control | read_status | read_order_count | read_height | read_origin_x
                     | read_origin_y | read_pitch | read_window_address | read_window_low
                     | read_window_high | read_read_low | read_read_high | read_row_page | read_column_page;

    // transaction control
    wire write_taken = write_ready & axi_awvalid & axi_wvalid;
    wire read_taken = read_ready & axi_arvalid;
    wire idle = ~(write_ready | read_ready | core_wait | write_response | read_response);
    wire window_refused = busy | core_in_reset;
    wire start_write = write_control & axi_wdata[0];
    wire window_write_start = write_taken & write_window_high & ~window_refused;
    wire window_read_start = read_taken & read_read_low & ~window_refused;
    wire window_start = window_write_start | window_read_start;
    wire start_command = write_taken & start_write & ~core_in_reset;
    wire clear_command = write_taken & write_status & (|axi_wdata[10:8]);
    wire command_issue = start_command | clear_command | window_start;
    wire write_wait_start = start_command | window_write_start;
    wire write_error = ~write_mapped | (write_window_high & window_refused) | (start_write & core_in_reset);
    wire read_error = ~read_mapped | (read_read_low & window_refused);

    // A START or window access waits until the core answers. The answer is the response event,
    // which the core gives only for a start it has acted on or a bank access it has made, so a
    // request that a core reset swallowed ends once that reset has lasted long enough for any
    // answer to have arrived, and is refused.
    wire response_event = response_toggle ^ response_seen;
    wire core_end = core_wait & (core_reset_settled | response_event);
    wire core_error = ~response_event;
    wire window_read_end = core_end & window_read;
    wire fetch_end = window_read_end & response_event;

    always @(posedge ctrl_clk) begin
        if (!ctrl_reset_n) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            core_wait <= 1'b0;
            write_response <= 1'b0;
            read_response <= 1'b0;
            write_error_flag <= 1'b0;
            read_error_flag <= 1'b0;
            command_toggle <= 1'b0;
        end else begin
            write_ready <= idle & axi_awvalid & axi_wvalid;
            read_ready <= idle & ~(axi_awvalid & axi_wvalid) & axi_arvalid;
            core_wait <= write_wait_start | window_read_start | (core_wait & ~core_end);
            command_toggle <= command_toggle ^ command_issue;

            if ((write_taken & ~write_wait_start) | (core_end & ~window_read)) begin
                write_response <= 1'b1;
            end else if (axi_bready) begin
                write_response <= 1'b0;
            end

            if ((read_taken & ~window_read_start) | window_read_end) begin
                read_response <= 1'b1;
            end else if (axi_rready) begin
                read_response <= 1'b0;
            end

            if (write_taken) begin
                write_error_flag <= write_error;
            end else if (core_end & ~window_read) begin
                write_error_flag <= core_error;
            end

            if (read_taken) begin
                read_error_flag <= read_error;
            end else if (window_read_end) begin
                read_error_flag <= core_error;
            end
        end
    end

    always @(posedge ctrl_clk) begin
        if (write_taken | read_taken) begin
            window_read <= read_taken;
        end
    end

    // command to the core domain
    always @(posedge ctrl_clk) begin
        if (command_issue) begin
            command_start <= start_command;
            command_clear <= {3{clear_command}} & axi_wdata[10:8];
            command_window <= window_start;
            command_window_write <= window_write_start;
        end
    end

    always @(posedge ctrl_clk) begin
        response_seen <= response_toggle;
        ctrl_in_reset <= ~ctrl_reset_n;
    end

    assign axi_awready = write_ready & ctrl_reset_n;
    assign axi_wready = write_ready & ctrl_reset_n;
    assign axi_bvalid = write_response & ctrl_reset_n;
    assign axi_bresp = {write_error_flag, 1'b0};
    assign axi_arready = read_ready & ctrl_reset_n;
    assign axi_rvalid = read_response & ctrl_reset_n;
    assign axi_rresp = {read_error_flag, 1'b0};
    assign axi_rdata = read_data;

    // control registers
    wire [31:0] write_value = axi_wdata & {32{ctrl_reset_n}};
    wire        write_accept = write_taken & ~write_error;

    wire height_clock;
    wire origin_x_clock;
    wire origin_y_clock;
    wire pitch_clock;
    wire window_address_clock;
    wire window_low_clock;
    wire window_high_clock;
    wire read_high_clock;
    wire read_data_clock;

    fcc_clock_gate u_height_gate (
        .clk(ctrl_clk),
        .enable((write_accept & write_height) | ~ctrl_reset_n),
        .test_enable(scan_en),
        .gated_clk(height_clock)
    );

    fcc_clock_gate u_origin_x_gate (
        .clk(ctrl_clk),
        .enable((write_accept & write_origin_x) | ~ctrl_reset_n),
        .test_enable(scan_en),
        .gated_clk(origin_x_clock)
    );

    fcc_clock_gate u_origin_y_gate (
        .clk(ctrl_clk),
        .enable((write_accept & write_origin_y) | ~ctrl_reset_n),
        .test_enable(scan_en),
        .gated_clk(origin_y_clock)
    );

    fcc_clock_gate u_pitch_gate (
        .clk(ctrl_clk),
        .enable((write_accept & write_pitch) | ~ctrl_reset_n),
        .test_enable(scan_en),
        .gated_clk(pitch_clock)
    );

    fcc_clock_gate u_window_address_gate (
        .clk(ctrl_clk),
        .enable((write_accept & write_window_address) | ~ctrl_reset_n),
        .test_enable(scan_en),
        .gated_clk(window_address_clock)
    );

    fcc_clock_gate u_window_low_gate (
        .clk(ctrl_clk),
        .enable((write_accept & write_window_low) | ~ctrl_reset_n),
        .test_enable(scan_en),
        .gated_clk(window_low_clock)
    );

    fcc_clock_gate u_window_high_gate (
        .clk(ctrl_clk),
        .enable((write_accept & write_window_high) | ~ctrl_reset_n),
        .test_enable(scan_en),
        .gated_clk(window_high_clock)
    );

    fcc_clock_gate u_read_high_gate (
        .clk(ctrl_clk),
        .enable(fetch_end | ~ctrl_reset_n),
        .test_enable(scan_en),
        .gated_clk(read_high_clock)
    );

    fcc_clock_gate u_read_data_gate (
        .clk(ctrl_clk),
        .enable(read_taken | window_read_end | ~ctrl_reset_n),
        .test_enable(scan_en),
        .gated_clk(read_data_clock)
    );

    always @(posedge height_clock) begin
        height_register <= write_value[7:0];
    end

    always @(posedge origin_x_clock) begin
        origin_x_register <= write_value[23:0];
    end

    always @(posedge origin_y_clock) begin
        origin_y_register <= write_value[23:0];
    end

    always @(posedge pitch_clock) begin
        x_shift_register <= write_value[3:0];
        y_shift_register <= write_value[11:8];
    end

    always @(posedge window_address_clock) begin
        window_address <= write_value[8:0];
    end

    always @(posedge window_low_clock) begin
        window_data_low <= write_value;
    end

    always @(posedge window_high_clock) begin
        window_data_high <= write_value[27:0];
    end

    always @(posedge read_high_clock) begin
        window_read_high <= window_read_data[59:32] & {28{ctrl_reset_n}};
    end

    // coefficients, basis b and tap k at index b * taps + k
    genvar basis;
    genvar tap;

    generate
        for (basis = 0; basis < 4; basis = basis + 1) begin : row_basis
            for (tap = 0; tap < ROW_COEFS; tap = tap + 1) begin : row_tap
                reg  [11:0] value;
                wire        value_clock;
                wire        hit = write_accept & write_row_page & (axi_awaddr[6:5] == basis) & (axi_awaddr[4:2] == tap);

                fcc_clock_gate u_gate (
                    .clk(ctrl_clk),
                    .enable(hit | ~ctrl_reset_n),
                    .test_enable(scan_en),
                    .gated_clk(value_clock)
                );

                always @(posedge value_clock) begin
                    value <= write_value[11:0];
                end

                assign row_registers[12 * (basis * ROW_COEFS + tap) +: 12] = value;
            end
        end

        for (basis = 0; basis < 4; basis = basis + 1) begin : column_basis
            for (tap = 0; tap < 5; tap = tap + 1) begin : column_tap
                reg  [11:0] value;
                wire        value_clock;
                wire        hit = write_accept & write_column_page & (axi_awaddr[6:5] == basis) & (axi_awaddr[4:2] == tap);

                fcc_clock_gate u_gate (
                    .clk(ctrl_clk),
                    .enable(hit | ~ctrl_reset_n),
                    .test_enable(scan_en),
                    .gated_clk(value_clock)
                );

                always @(posedge value_clock) begin
                    value <= write_value[11:0];
                end

                assign column_registers[12 * (basis * 5 + tap) +: 12] = value;
            end
        end
    endgenerate

    // read data
    always @(*) begin
        read_value = 32'd0;
        read_value = read_value | ({32{read_status}} & {21'd0, start_flag, framing_flag, order_flag, 6'd0, core_in_reset, busy});
        read_value = read_value | ({32{read_order_count}} & {16'd0, order_count});
        read_value = read_value | ({32{read_height}} & {24'd0, height_register});
        read_value = read_value | ({32{read_origin_x}} & {8'd0, origin_x_register});
        read_value = read_value | ({32{read_origin_y}} & {8'd0, origin_y_register});
        read_value = read_value | ({32{read_pitch}} & {20'd0, y_shift_register, 4'd0, x_shift_register});
        read_value = read_value | ({32{read_window_address}} & {23'd0, window_address});
        read_value = read_value | ({32{read_window_low}} & window_data_low);
        read_value = read_value | ({32{read_window_high}} & {4'd0, window_data_high});
        read_value = read_value | ({32{read_read_high}} & {4'd0, window_read_high});
        for (b = 0; b < 4; b = b + 1) begin
            for (k = 0; k < ROW_COEFS; k = k + 1) begin
                read_hit = read_row_page && (axi_araddr[6:5] == b[1:0]) && (axi_araddr[4:2] == k[2:0]);
                read_value[11:0] = read_value[11:0] | ({12{read_hit}} & row_registers[12 * (b * ROW_COEFS + k) +: 12]);
            end
            for (k = 0; k < 5; k = k + 1) begin
                read_hit = read_column_page && (axi_araddr[6:5] == b[1:0]) && (axi_araddr[4:2] == k[2:0]);
                read_value[11:0] = read_value[11:0] | ({12{read_hit}} & column_registers[12 * (b * 5 + k) +: 12]);
            end
        end
    end

    always @(posedge read_data_clock) begin
        if (!ctrl_reset_n) begin
            read_data <= 32'd0;
        end else if (read_taken) begin
            read_data <= read_value;
        end else if (fetch_end) begin
            read_data <= window_read_data[31:0];
        end else begin
            read_data <= 32'd0;
        end
    end

    // core side of the crossing
    wire command_event = (command_toggle ^ command_seen) & ~ctrl_in_reset;
    wire height_in_range = (height_register[7:1] != 7'd0) & (~height_register[7] | (height_register[6:0] == 7'd0));
    wire start_request = command_event & command_start;
    wire start_accept = start_request & ~busy & height_in_range;
    wire start_refuse = start_request & ~start_accept;
    wire [2:0] clear = {3{command_event}} & command_clear;
    wire window_command = command_event & command_window;

    // Both copies follow their sources in every cycle. An event is the one cycle in which a copy
    // differs, and the copy is ignored while the source domain is in reset, so a toggle cleared
    // by that reset is never taken as an event.
    always @(posedge core_clk) begin
        command_seen <= command_toggle;
        core_in_reset <= ~core_reset_n;
        core_reset_held <= core_in_reset;
        core_reset_settled <= core_reset_held;
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            start_pulse <= 1'b0;
            busy <= 1'b0;
            field_finished <= 1'b0;
            order_flag <= 1'b0;
            framing_flag <= 1'b0;
            start_flag <= 1'b0;
            order_count <= 16'd0;
            window_request <= 1'b0;
        end else begin
            start_pulse <= start_accept;
            busy <= start_accept | (busy & ~(field_finished & shots_idle));
            field_finished <= ~start_accept & (field_finished | field_done);
            order_flag <= order_error | (order_flag & ~clear[0]);
            framing_flag <= framing_error | (framing_flag & ~clear[1]);
            start_flag <= start_refuse | (start_flag & ~clear[2]);
            window_request <= window_command | (window_request & ~window_done);

            if (start_accept) begin
                order_count <= 16'd0;
            end else if (order_error & ~&order_count) begin
                order_count <= order_count + 16'd1;
            end
        end
    end

    // The answer toggle is cleared by the control reset alone, so that a bank access finished
    // inside a core reset is still reported. A window access that reaches the bank finishes two
    // edges after it, even in reset, and a start is answered only when the core acts on it.
    always @(posedge core_clk) begin
        if (!ctrl_reset_n) begin
            response_toggle <= 1'b0;
        end else begin
            response_toggle <= response_toggle ^ (window_done | (start_request & core_reset_n));
        end
    end

    always @(posedge core_clk) begin
        if (window_command) begin
            window_request_write <= command_window_write;
        end
    end

    // The window word and address stay in the control registers. The combiner takes them at
    // the core edge that follows the command, which is at or before the next ctrl edge, so a
    // control reset can only change them after the bank access.
    assign window_valid = window_request;
    assign window_write = window_request_write;
    assign window_bank = window_address[8];
    assign window_tile = window_address[7:0];
    assign window_write_data = {window_data_high, window_data_low};

    // shadow registers
    wire shadow_enable = start_pulse | ~core_reset_n;
    wire geometry_clock;
    wire row_clock;
    wire column_clock;

    fcc_clock_gate u_geometry_gate (
        .clk(core_clk),
        .enable(shadow_enable),
        .test_enable(scan_en),
        .gated_clk(geometry_clock)
    );

    fcc_clock_gate u_row_gate (
        .clk(core_clk),
        .enable(shadow_enable),
        .test_enable(scan_en),
        .gated_clk(row_clock)
    );

    fcc_clock_gate u_column_gate (
        .clk(core_clk),
        .enable(shadow_enable),
        .test_enable(scan_en),
        .gated_clk(column_clock)
    );

    always @(posedge geometry_clock) begin
        height_shadow <= height_register & {8{core_reset_n}};
        origin_x_shadow <= origin_x_register & {24{core_reset_n}};
        origin_y_shadow <= origin_y_register & {24{core_reset_n}};
        x_shift_shadow <= x_shift_register & {4{core_reset_n}};
        y_shift_shadow <= y_shift_register & {4{core_reset_n}};
    end

    always @(posedge row_clock) begin
        row_shadow <= row_registers & {(ROW_COUNT * 12){core_reset_n}};
    end

    always @(posedge column_clock) begin
        column_shadow <= column_registers & {(COLUMN_COUNT * 12){core_reset_n}};
    end

    assign stripe_start = start_pulse;
    assign stripe_busy = busy;
    assign stripe_height = height_shadow;
    assign origin_x = origin_x_shadow;
    assign origin_y = origin_y_shadow;
    assign x_shift = x_shift_shadow;
    assign y_shift = y_shift_shadow;
    assign row_coefficients = row_shadow;
    assign column_coefficients = column_shadow;

endmodule
