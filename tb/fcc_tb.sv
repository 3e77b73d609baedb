`timescale 1ns/1ps

module fcc_tb;

    localparam int POOL_MAX = 512;
    localparam int DENSITY_MAX = 44 * 128;
    localparam int NODES_MAX = 14 * 128;
    localparam int TILE_WORDS_MAX = 96;
    localparam int ROUNDING_PER_ROW = 9;

    localparam logic [11:0] REG_CONTROL = 12'h000;
    localparam logic [11:0] REG_STATUS = 12'h004;
    localparam logic [11:0] REG_ORDER_COUNT = 12'h008;
    localparam logic [11:0] REG_STRIPE_HEIGHT = 12'h00C;
    localparam logic [11:0] REG_ORIGIN_X = 12'h010;
    localparam logic [11:0] REG_ORIGIN_Y = 12'h014;
    localparam logic [11:0] REG_PITCH = 12'h018;
    localparam logic [11:0] REG_WIN_ADDR = 12'h020;
    localparam logic [11:0] REG_WIN_WDATA_LO = 12'h024;
    localparam logic [11:0] REG_WIN_WDATA_HI = 12'h028;
    localparam logic [11:0] REG_WIN_RDATA_LO = 12'h02C;
    localparam logic [11:0] REG_WIN_RDATA_HI = 12'h030;
    localparam logic [11:0] REG_ROW_COEF = 12'h100;
    localparam int ROW_COEFS = 4;
    localparam logic [11:0] REG_COL_COEF = 12'h200;

    localparam int STATUS_BUSY = 0;
    localparam int STATUS_CORE_RESET = 1;
    localparam int STATUS_ORDER_ERROR = 8;
    localparam int STATUS_FRAMING_ERROR = 9;
    localparam int STATUS_START_ERROR = 10;
    localparam int STATUS_OVERFLOW = 11;
    localparam logic [31:0] STATUS_FLAGS = 32'h0000_0700;

    // revision under test
`ifdef FCC_ECO
    localparam bit ECO = 1'b1;
`else
    localparam bit ECO = 1'b0;
`endif
    localparam logic [31:0] OVERFLOW = ECO ? 32'h0000_0800 : 32'h0;

    localparam logic [2:0] RESP_OKAY = 3'd0;
    localparam logic [2:0] RESP_SLVERR = 3'd2;
    localparam logic [2:0] RESP_ABANDONED = 3'd4;

    localparam logic [1:0] ENTRY_SHOT = 2'd0;
    localparam logic [1:0] ENTRY_FLOOR = 2'd1;
    localparam logic [1:0] WAIT_NONE = 2'd0;
    localparam logic [1:0] WAIT_LIMIT = 2'd1;
    localparam logic [2:0] EXPECT_ANY = 3'd0;
    localparam logic [2:0] EXPECT_IN_ORDER = 3'd1;
    localparam logic [2:0] EXPECT_OUT_OF_ORDER = 3'd2;
    localparam logic [2:0] EXPECT_AT_LIMIT = 3'd3;

    localparam int RESET_CORE = 1;
    localparam int RESET_CTRL = 2;
    localparam int RESET_BOTH = 3;

    localparam int FAULT_RESERVED = 1;
    localparam int FAULT_RESERVED_TOP = 2;
    localparam int FAULT_COLUMN = 4;
    localparam int FAULT_LAST = 8;
    localparam int FAULT_USER = 16;

    typedef struct packed {
        logic [1:0]  kind;
        logic [1:0]  wait_mode;
        logic [2:0]  expect_mode;
        logic        differs;
        logic        lowers;
        logic [7:0]  tag;
        logic [7:0]  row;
        logic [7:0]  floor;
        logic [63:0] shot;
        logic [63:0] corrected;
    } entry_t;

    typedef struct packed {
        logic [63:0] shot;
        logic [63:0] input_shot;
        logic [63:0] accepted;
        logic        in_order;
        logic        differs;
    } expected_t;

    typedef struct packed {
        logic [11:0] address;
        logic [31:0] data;
        logic        keep;
    } axi_request_t;

    typedef struct packed {
        logic [2:0]  response;
        logic [31:0] data;
        logic [63:0] handshake;
        logic [63:0] completed;
    } axi_result_t;

    // clocks and resets
    real period_ns = 8.70;
    logic core_clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ctrl_rst_n = 1'b0;

    logic [31:0]  dens_tdata = 32'b0;
    logic         dens_tvalid = 1'b0;
    wire          dens_tready;
    logic         dens_tlast = 1'b0;
    logic         dens_tuser = 1'b0;
    logic [63:0]  shot_in_data = 64'b0;
    logic         shot_in_valid = 1'b0;
    wire          shot_in_ready;
    wire  [6:0]   shot_in_row_limit;
    wire          shot_in_row_limit_valid;
    logic [6:0]   shot_in_row_floor = 7'd0;
    wire  [63:0]  shot_out_data;
    wire          shot_out_valid;
    logic         shot_out_ready = 1'b0;
    logic [127:0] defl_in_data = 128'b0;
    logic         defl_in_valid = 1'b0;
    wire  [127:0] defl_out_data;
    wire          defl_out_valid;
    logic [11:0]  axi_awaddr = 12'b0;
    logic         axi_awvalid = 1'b0;
    wire          axi_awready;
    logic [31:0]  axi_wdata = 32'b0;
    logic [3:0]   axi_wstrb = 4'hF;
    logic         axi_wvalid = 1'b0;
    wire          axi_wready;
    wire  [1:0]   axi_bresp;
    wire          axi_bvalid;
    logic         axi_bready = 1'b0;
    logic [11:0]  axi_araddr = 12'b0;
    logic         axi_arvalid = 1'b0;
    wire          axi_arready;
    wire  [31:0]  axi_rdata;
    wire  [1:0]   axi_rresp;
    wire          axi_rvalid;
    logic         axi_rready = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = 8'b0;
    wire  [7:0]   scan_out;

    fcc dut (
        .core_clk(core_clk),
        .ctrl_clk(ctrl_clk),
        .core_rst_n(core_rst_n),
        .ctrl_rst_n(ctrl_rst_n),
        .dens_tdata(dens_tdata),
        .dens_tvalid(dens_tvalid),
        .dens_tready(dens_tready),
        .dens_tlast(dens_tlast),
        .dens_tuser(dens_tuser),
        .shot_in_data(shot_in_data),
        .shot_in_valid(shot_in_valid),
        .shot_in_ready(shot_in_ready),
        .shot_in_row_limit(shot_in_row_limit),
        .shot_in_row_limit_valid(shot_in_row_limit_valid),
        .shot_in_row_floor(shot_in_row_floor),
        .shot_out_data(shot_out_data),
        .shot_out_valid(shot_out_valid),
        .shot_out_ready(shot_out_ready),
        .defl_in_data(defl_in_data),
        .defl_in_valid(defl_in_valid),
        .defl_out_data(defl_out_data),
        .defl_out_valid(defl_out_valid),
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
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // ctrl_clk toggles in the same step as each core rising edge, so both domains see aligned edges
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.70;
        end
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            ctrl_clk = ~ctrl_clk;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    // Every input of the block is driven from a posedge process with a nonblocking assignment.
    // The test sequence writes shared state only after a falling edge, because Verilator
    // commits the updates of a process resumed at a rising edge before the clocked logic runs.

    longint cycle = 0;
    int error_count = 0;
    string test_name = "";
    string step = "start";
    int seed = 1;
    bit monitors_armed = 1'b0;
    longint watchdog_limit = 64'd3_000_000;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    function automatic void fail(string message);
        error_count++;
        $display("ERROR cycle %0d, %s, %s: %s", cycle, test_name, step, message);
        if (error_count >= 10) begin
            $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
            $finish;
        end
    endfunction

    always @(posedge core_clk) begin
        if (cycle == watchdog_limit) begin
            $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
            $display("BENCH FAIL: watchdog");
            $finish;
        end
    end

    // random streams
    logic [31:0] random_state [0:7];

    function automatic logic [31:0] random_word(int stream);
        logic [31:0] value;
        value = random_state[stream];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state[stream] = value;
        return value;
    endfunction

    function automatic int random_range(int stream, int low, int high);
        return low + int'(random_word(stream) % (high - low + 1));
    endfunction

    function automatic bit random_percent(int stream, int percent);
        return (random_word(stream) % 100) < percent;
    endfunction

    localparam int STREAM_TEST = 0;
    localparam int STREAM_DENSITY = 1;
    localparam int STREAM_SOURCE = 2;
    localparam int STREAM_SINK = 3;
    localparam int STREAM_AXI = 4;
    localparam int STREAM_DEFLECTION = 5;

    // case data from model/gen_cases.py
    logic [31:0]  config_mem [0:63];
    logic [59:0]  weight_mem [0:TILE_WORDS_MAX-1];
    logic [15:0]  density_mem [0:DENSITY_MAX-1];
    logic [127:0] pool_mem [0:POOL_MAX-1];
    logic [127:0] nodes_mem [0:NODES_MAX-1];
    logic [127:0] pool_other_mem [0:POOL_MAX-1];
    logic [127:0] nodes_other_mem [0:NODES_MAX-1];
    logic [127:0] rounding_mem [0:POOL_MAX-1];
    bit scenario_overflows = 1'b0;
    string scenario_name = "";
    int scenario_height = 2;
    int scenario_tiles = 16;
    int scenario_first_tile = 0;
    int density_first_row = 0;
    int pool_per_row = 16;

    // core reset window
    logic [2:0] core_low_history = 3'b000;
    wire core_quiet = core_low_history[1] | core_low_history[2];

    always @(posedge core_clk) begin
        core_low_history <= {core_low_history[1:0], ~core_rst_n};
        if (core_quiet) begin
            if (dens_tready !== 1'b0) fail("dens_tready high while the core domain is in reset");
            if (shot_in_ready !== 1'b0) fail("shot_in_ready high while the core domain is in reset");
            if (shot_out_valid !== 1'b0) fail("shot_out_valid high while the core domain is in reset");
            if (shot_in_row_limit_valid !== 1'b0) fail("shot_in_row_limit_valid high while the core domain is in reset");
        end
    end

    // deflection pipe, checked in every run and through every reset

    logic [127:0] deflection_launch_data [0:7];
    logic         deflection_launch_valid [0:7];
    int deflection_latency_seen = -1;
    longint deflection_checks = 0;

    initial begin
        for (int i = 0; i < 8; i++) begin
            deflection_launch_data[i] = 128'b0;
            deflection_launch_valid[i] = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        logic [127:0] data;
        logic valid;
        int measured;

        // a word launched after edge e is taken at e+1 and leaves after edge e+2
        if (cycle >= 8) begin
            if (defl_out_valid !== deflection_launch_valid[(cycle - 3) % 8]) begin
                fail($sformatf("defl_out_valid %b, expected %b", defl_out_valid, deflection_launch_valid[(cycle - 3) % 8]));
            end else if (defl_out_valid && defl_out_data !== deflection_launch_data[(cycle - 3) % 8]) begin
                fail("defl_out_data differs from defl_in_data two cycles earlier");
            end
            if (defl_out_valid) begin
                measured = -1;
                for (int d = 5; d >= 0; d--) begin
                    if (deflection_launch_valid[(cycle - 1 - d) % 8] && deflection_launch_data[(cycle - 1 - d) % 8] == defl_out_data) begin
                        measured = d;
                    end
                end
                if (measured >= 0) begin
                    deflection_latency_seen = measured;
                end
                deflection_checks++;
            end
        end

        data = {random_word(STREAM_DEFLECTION), random_word(STREAM_DEFLECTION), random_word(STREAM_DEFLECTION), random_word(STREAM_DEFLECTION)};
        valid = random_percent(STREAM_DEFLECTION, 75);
        defl_in_data <= data;
        defl_in_valid <= valid;
        deflection_launch_data[cycle % 8] <= data;
        deflection_launch_valid[cycle % 8] <= valid;
    end

    // density source and row limit monitor
    int density_beats = 0;
    int density_index = 0;
    int density_taken = 0;
    bit density_enabled = 1'b0;
    bit density_needs_start = 1'b0;
    int density_start_count = 0;
    bit density_extra = 1'b0;
    bit density_offering_extra = 1'b0;
    int density_gap_percent = 0;
    int density_idle = 0;
    int density_fault [int];
    longint density_last_take = -1;
    longint density_first_take = -1;
    int density_max_gap = 0;
    bit density_continuous = 1'b0;
    bit density_stall_check = 1'b0;
    int density_flush_count = 0;
    int density_flush_done = 0;

    bit limit_epoch_active = 1'b0;
    bit limit_must_be_low = 1'b0;
    int limit_height = 2;
    bit limit_previous_valid = 1'b0;
    int limit_previous = 0;
    int limit_floor = 0;
    bit limit_closed = 1'b0;
    longint limit_closed_edge = 0;
    bit limit_closed_reported = 1'b0;
    bit limit_held = 1'b0;

    int start_handshakes = 0;
    longint core_reset_edge = -1;
    int core_reset_read_first = -100;
    int core_reset_read_last = -100;

    function automatic logic [33:0] density_beat(int index);
        logic [31:0] data;
        logic last;
        logic user;
        int column;
        column = index % 128;
        data = {9'b0, 7'(column), (index < density_first_row * 128) ? 16'h0 : density_mem[index - density_first_row * 128]};
        last = (column == 127);
        user = (index == 0);
        if (density_fault.exists(index)) begin
            if (density_fault[index] & FAULT_RESERVED) data[23] = 1'b1;
            if (density_fault[index] & FAULT_RESERVED_TOP) data[31] = 1'b1;
            if (density_fault[index] & FAULT_COLUMN) data[22:16] = data[22:16] ^ 7'h15;
            if (density_fault[index] & FAULT_LAST) last = ~last;
            if (density_fault[index] & FAULT_USER) user = ~user;
        end
        return {user, last, data};
    endfunction

    always @(posedge core_clk) begin
        logic [33:0] beat;
        bit taken;
        bit holding;
        int need_rows;
        int need_beats;
        longint gap;

        // limit against the density taken so far and against the highest floor of the stripe
        if (shot_in_row_floor > limit_floor) limit_floor = shot_in_row_floor;

        // floor 127 sampled at edge k: the valid is low from just after edge k+1 until the next start,
        // and the limit still follows the rows written. A core reset leaves the limit undefined.
        if (core_quiet) limit_closed = 1'b0;
        if (limit_epoch_active && !limit_closed && shot_in_row_floor == 7'd127 && !core_quiet) begin
            limit_closed = 1'b1;
            limit_closed_edge = cycle;
            limit_closed_reported = 1'b0;
        end
        limit_held = limit_epoch_active && limit_closed && cycle >= limit_closed_edge + 2 && !core_quiet;
        if (limit_held && shot_in_row_limit_valid !== 1'b0 && !limit_closed_reported) begin
            fail($sformatf("shot_in_row_limit_valid high %0d cycles after the floor of 127 at edge %0d (floor now %0d)",
                           cycle - limit_closed_edge, limit_closed_edge, shot_in_row_floor));
            limit_closed_reported = 1'b1;
        end

        // a held limit of 0 may be the one that the start left, before rows 0 and 1 exist
        if (limit_epoch_active && (shot_in_row_limit_valid === 1'b1 || (limit_held && shot_in_row_limit != 7'd0))) begin
            if (shot_in_row_limit > limit_height - 1) begin
                fail($sformatf("shot_in_row_limit %0d beyond the stripe height %0d", shot_in_row_limit, limit_height));
            end
            need_rows = (shot_in_row_limit + 1 < limit_height - 1) ? shot_in_row_limit + 1 : limit_height - 1;
            if (need_rows > limit_floor + 7) begin
                fail($sformatf("shot_in_row_limit %0d needs coarse row %0d, which floor %0d does not allow", shot_in_row_limit, need_rows, limit_floor));
            end
            need_beats = ((2 * need_rows + 4 < 2 * limit_height - 1) ? 2 * need_rows + 4 : 2 * limit_height - 1) * 128 + 128;
            if (density_taken < need_beats) begin
                fail($sformatf("shot_in_row_limit %0d before density beat %0d was taken (%0d taken)", shot_in_row_limit, need_beats - 1, density_taken));
            end
            if (!limit_held && limit_previous_valid && shot_in_row_limit < limit_previous) begin
                fail($sformatf("shot_in_row_limit fell from %0d to %0d", limit_previous, shot_in_row_limit));
            end
        end

        if (limit_held) begin
            if (limit_previous_valid && shot_in_row_limit < limit_previous) begin
                fail($sformatf("shot_in_row_limit fell from %0d to %0d while its valid is held low", limit_previous, shot_in_row_limit));
            end
        end else if (limit_epoch_active && limit_previous_valid && shot_in_row_limit_valid !== 1'b1 && !core_quiet) begin
            fail("shot_in_row_limit_valid fell within a stripe");
        end
        if (monitors_armed && limit_must_be_low && shot_in_row_limit_valid !== 1'b0) begin
            fail("shot_in_row_limit_valid high with no stripe started since a core reset");
        end
        limit_previous_valid = limit_epoch_active && (shot_in_row_limit_valid === 1'b1 || limit_held);
        limit_previous = shot_in_row_limit;

        if (density_flush_done != density_flush_count) begin
            density_flush_done = density_flush_count;
            density_enabled = 1'b0;
            density_offering_extra = 1'b0;
            density_idle = 0;
            dens_tvalid <= 1'b0;
        end

        // take
        taken = dens_tvalid && dens_tready === 1'b1;
        if (taken) begin
            if (density_offering_extra) begin
                fail("density beat taken after the last beat of the stripe");
            end else if (density_needs_start && start_handshakes == density_start_count) begin
                fail("density beat taken before the stripe start");
            end
            if (density_last_take >= 0) begin
                gap = cycle - density_last_take;
                if (density_continuous && gap > density_max_gap) density_max_gap = int'(gap);
                if (density_stall_check && density_continuous && gap > 8) begin
                    fail($sformatf("density stalled for %0d cycles at beat %0d", gap, density_index));
                end
            end else begin
                density_first_take = cycle;
            end
            density_last_take = cycle;
            density_continuous = 1'b1;
            if (!density_offering_extra) begin
                density_taken++;
                density_index++;
            end
            if (density_gap_percent > 0 && random_percent(STREAM_DENSITY, density_gap_percent)) begin
                density_idle = random_range(STREAM_DENSITY, 1, 24);
            end
        end else if (!dens_tvalid) begin
            density_continuous = 1'b0;
        end

        // the next beat cannot be taken before e+8
        if (density_last_take >= 0 && cycle > density_last_take && cycle <= density_last_take + 7 && dens_tready === 1'b1) begin
            fail($sformatf("dens_tready high %0d cycles after a beat was taken", cycle - density_last_take));
        end

        // offer
        holding = dens_tvalid && !taken && density_flush_done == density_flush_count
                  && !(density_offering_extra && (!density_extra || density_index < density_beats));
        if (!holding) begin
            density_offering_extra = 1'b0;
            if (density_idle > 0) begin
                density_idle--;
                dens_tvalid <= 1'b0;
            end else if (density_enabled && density_index < density_beats) begin
                beat = density_beat(density_index);
                dens_tdata <= beat[31:0];
                dens_tlast <= beat[32];
                dens_tuser <= beat[33];
                dens_tvalid <= 1'b1;
            end else if (density_enabled && density_extra) begin
                dens_tdata <= 32'h0000_5A5A;
                dens_tlast <= 1'b0;
                dens_tuser <= 1'b1;
                dens_tvalid <= 1'b1;
                density_offering_extra = 1'b1;
            end else begin
                dens_tvalid <= 1'b0;
            end
        end
    end

    // shot source, sink and checker
    entry_t shot_program [$];
    expected_t shot_expected [$];
    bit source_has_offer = 1'b0;
    entry_t source_offer;
    int source_gap_percent = 0;
    int source_pace = 0;
    int source_idle = 0;
    bit pool_mode = 1'b0;
    bit pool_stop = 1'b0;
    int random_shots_remaining = 0;
    int source_flush_count = 0;
    int source_flush_done = 0;
    int sink_mode = 0;
    int sink_low_run = 0;

    longint shots_accepted = 0;
    longint shots_delivered = 0;
    longint shots_in_order = 0;
    longint order_errors_seen = 0;
    longint revision_shots_seen = 0;
    int max_in_flight = 0;
    int max_latency = 0;
    longint latency_samples = 0;
    longint previous_delivery = -100;
    longint head_first_seen = -1;
    bit out_waiting = 1'b0;
    logic [63:0] out_waiting_data = 64'b0;
    longint limit_seen_cycle [0:127];
    longint limit_seen_accepts [0:127];
    bit limit_track_valid = 1'b0;
    int limit_track_value = 0;
    longint tag_accept_cycle [0:255];
    bit field_count_active = 1'b0;
    int field_writes = 0;
    bit field_writes_barred = 1'b0;
    int barred_start_count = 0;
    logic [6:0] floor_sampled_previous = 7'd0;

    initial begin
        source_offer = '0;
        for (int i = 0; i < 128; i++) begin
            limit_seen_cycle[i] = -1;
            limit_seen_accepts[i] = 0;
        end
        for (int i = 0; i < 256; i++) begin
            tag_accept_cycle[i] = -1;
        end
    end

    always @(posedge core_clk) begin
        bit in_order;
        bit ready_next;
        int low;
        int row;
        int index;
        entry_t entry;
        expected_t expected;
        expected_t head;
        longint latency;
        bit offer_now;
        logic [6:0] floor_next;
        int need_writes;

        floor_next = shot_in_row_floor;

        // Field writes are counted as the low cycles of shot_in_ready. This holds only while few
        // shots are inside, so that no credit is short, and the ring test paces its shots for it.
        if (field_count_active && !core_quiet) begin
            if (shot_in_ready !== 1'b1) begin
                if (shot_expected.size() > 6) fail($sformatf("shot_in_ready low with %0d shots inside, field writes not countable", shot_expected.size()));
                if (field_writes / 128 > shot_in_row_floor + 7) begin
                    fail($sformatf("field node (%0d, %0d) written while the floor is %0d", field_writes / 128, field_writes % 128, shot_in_row_floor));
                end
                field_writes++;
            end
            if (limit_epoch_active && shot_in_row_limit_valid === 1'b1) begin
                need_writes = 128 * (((shot_in_row_limit + 1 < limit_height - 1) ? shot_in_row_limit + 1 : limit_height - 1) + 1);
                if (field_writes < need_writes) begin
                    fail($sformatf("shot_in_row_limit %0d with %0d field nodes written, expected at least %0d", shot_in_row_limit, field_writes, need_writes));
                end
            end
        end

        // A core reset ends the stripe and empties the density path, so no field node is written
        // and shot_in_ready stays high until a start is taken after the reset.
        if (core_quiet) begin
            field_writes_barred = 1'b1;
            barred_start_count = start_handshakes;
        end else if (start_handshakes != barred_start_count) begin
            field_writes_barred = 1'b0;
        end
        if (monitors_armed && field_writes_barred && !core_quiet && shot_in_ready !== 1'b1 && shot_expected.size() <= 6) begin
            fail("shot_in_ready low after a core reset, with no start taken since");
        end

        // limit changes, for the throughput window
        if (shot_in_row_limit_valid === 1'b1 && (!limit_track_valid || shot_in_row_limit != limit_track_value)) begin
            if (limit_seen_cycle[shot_in_row_limit] < 0) begin
                limit_seen_cycle[shot_in_row_limit] = cycle;
                limit_seen_accepts[shot_in_row_limit] = shots_accepted;
            end
        end
        limit_track_valid = shot_in_row_limit_valid === 1'b1;
        limit_track_value = shot_in_row_limit;

        // acceptance, with a floor of 127 or a floor lowered at this edge never in order
        if (shot_in_valid && shot_in_ready === 1'b1) begin
            in_order = shot_in_row_limit_valid === 1'b1 && shot_in_row_floor <= source_offer.row && source_offer.row <= shot_in_row_limit
                       && shot_in_row_floor != 7'd127 && shot_in_row_floor >= floor_sampled_previous;
            if (source_offer.lowers && shot_in_row_floor >= floor_sampled_previous) begin
                fail($sformatf("shot in row %0d taken after the edge that lowered the floor to %0d", source_offer.row, shot_in_row_floor));
            end
            case (source_offer.expect_mode)
                EXPECT_IN_ORDER: if (!in_order) fail($sformatf("shot in row %0d not in order (floor %0d, before %0d, limit %0d valid %b)", source_offer.row, shot_in_row_floor, floor_sampled_previous, shot_in_row_limit, shot_in_row_limit_valid));
                EXPECT_OUT_OF_ORDER: if (in_order) fail($sformatf("shot in row %0d meant to be out of order was in order (floor %0d, before %0d, limit %0d)", source_offer.row, shot_in_row_floor, floor_sampled_previous, shot_in_row_limit));
                EXPECT_AT_LIMIT: if (!in_order || shot_in_row_limit != source_offer.row) fail($sformatf("shot in row %0d not taken exactly at the limit (limit %0d valid %b)", source_offer.row, shot_in_row_limit, shot_in_row_limit_valid));
                default: ;
            endcase
            expected.shot = in_order ? source_offer.corrected : source_offer.shot;
            expected.input_shot = source_offer.shot;
            expected.accepted = cycle;
            expected.in_order = in_order;
            expected.differs = in_order && source_offer.differs;
            shot_expected.push_back(expected);
            if (source_offer.tag != 0) tag_accept_cycle[source_offer.tag] = cycle;
            shots_accepted++;
            if (in_order) shots_in_order++;
            else order_errors_seen++;
            source_has_offer = 1'b0;
            source_idle = source_pace;
            if (source_gap_percent > 0 && random_percent(STREAM_SOURCE, source_gap_percent)) begin
                source_idle = random_range(STREAM_SOURCE, 1, 12);
            end
        end

        // delivery
        if (core_quiet) begin
            // shots inside are lost and an offered word is withdrawn
            shot_expected.delete();
            head_first_seen = -1;
            previous_delivery = cycle;
            out_waiting = 1'b0;
        end else begin
            if (monitors_armed && out_waiting && (shot_out_valid !== 1'b1 || shot_out_data !== out_waiting_data)) begin
                fail("shot_out_data withdrawn or changed before it was taken");
            end
            if (shot_out_valid === 1'b1) begin
                if (shot_expected.size() == 0) begin
                    if (monitors_armed) fail($sformatf("unexpected shot %h on shot_out_data", shot_out_data));
                end else begin
                    head = shot_expected[0];
                    if (head_first_seen < 0) begin
                        head_first_seen = cycle;
                        latency = cycle - 1 - longint'(head.accepted);
                        if (previous_delivery <= longint'(head.accepted) + 9) begin
                            if (latency != 9) fail($sformatf("shot latency %0d cycles with no shot waiting ahead, expected 9", latency));
                            if (latency > max_latency) max_latency = int'(latency);
                            latency_samples++;
                        end else if (latency < 9) begin
                            fail($sformatf("shot left %0d cycles after it was taken", latency));
                        end
                    end
                    if (shot_out_ready) begin
                        if (shot_out_data !== head.shot) begin
                            fail($sformatf("shot %h taken at cycle %0d (%s): output %h, expected %h", head.input_shot, head.accepted,
                                           head.in_order ? "in order" : "not in order", shot_out_data, head.shot));
                        end else if (head.differs) begin
                            revision_shots_seen++;
                        end
                        void'(shot_expected.pop_front());
                        shots_delivered++;
                        previous_delivery = cycle;
                        head_first_seen = -1;
                    end
                end
            end
            out_waiting = shot_out_valid === 1'b1 && !shot_out_ready;
            out_waiting_data = shot_out_data;
        end
        if (shot_expected.size() > max_in_flight) max_in_flight = shot_expected.size();
        if (shot_expected.size() > 11) fail($sformatf("%0d shots inside the block", shot_expected.size()));

        // sink
        case (sink_mode)
            0: ready_next = 1'b1;
            1: begin
                if (sink_low_run > 0) begin
                    sink_low_run--;
                    ready_next = 1'b0;
                end else if (random_percent(STREAM_SINK, 4)) begin
                    sink_low_run = random_range(STREAM_SINK, 1, 40);
                    ready_next = 1'b0;
                end else begin
                    ready_next = random_percent(STREAM_SINK, 75);
                end
            end
            default: ready_next = 1'b0;
        endcase
        shot_out_ready <= ready_next;

        // source
        if (source_flush_done != source_flush_count) begin
            source_flush_done = source_flush_count;
            shot_program.delete();
            source_has_offer = 1'b0;
            pool_mode = 1'b0;
            pool_stop = 1'b0;
            random_shots_remaining = 0;
            source_idle = 0;
        end
        offer_now = 1'b0;
        if (!source_has_offer) begin
            if (source_idle > 0) begin
                source_idle--;
            end else if (shot_program.size() > 0) begin
                entry = shot_program[0];
                if (entry.kind == ENTRY_FLOOR) begin
                    floor_next = entry.floor[6:0];
                    void'(shot_program.pop_front());
                end else begin
                    if (entry.lowers || entry.floor[6:0] > floor_next) floor_next = entry.floor[6:0];
                    if (entry.wait_mode == WAIT_NONE || (shot_in_row_limit_valid === 1'b1 && shot_in_row_limit >= entry.row)) begin
                        source_offer = entry;
                        offer_now = 1'b1;
                        void'(shot_program.pop_front());
                    end
                end
            end else if (random_shots_remaining > 0) begin
                entry = '0;
                entry.kind = ENTRY_SHOT;
                entry.expect_mode = EXPECT_OUT_OF_ORDER;
                entry.shot = {random_word(STREAM_SOURCE), random_word(STREAM_SOURCE)};
                entry.corrected = entry.shot;
                source_offer = entry;
                offer_now = 1'b1;
                random_shots_remaining--;
            end else if (pool_mode && pool_stop) begin
                floor_next = 7'd127;
                pool_mode = 1'b0;
                pool_stop = 1'b0;
            end else if (pool_mode && shot_in_row_limit_valid === 1'b1) begin
                // rows up to two below the limit, floor raised to the lowest row that can still come
                // and kept below 127, which tells the block that the stripe has no shots left
                low = shot_in_row_limit - 2;
                if (low < floor_next) low = floor_next;
                if (low > shot_in_row_limit) low = shot_in_row_limit;
                if (low > 126) low = 126;
                row = random_range(STREAM_SOURCE, low, shot_in_row_limit);
                index = row * pool_per_row + random_range(STREAM_SOURCE, 0, pool_per_row - 1);
                entry = '0;
                entry.kind = ENTRY_SHOT;
                entry.wait_mode = WAIT_LIMIT;
                entry.expect_mode = EXPECT_IN_ORDER;
                entry.row = 8'(row);
                entry.floor = 8'(low);
                entry.shot = pool_mem[index][127:64];
                entry.corrected = pool_mem[index][63:0];
                floor_next = 7'(low);
                source_offer = entry;
                offer_now = 1'b1;
            end
        end
        if (offer_now) begin
            source_has_offer = 1'b1;
            shot_in_data <= source_offer.shot;
            shot_in_valid <= 1'b1;
        end else if (!source_has_offer) begin
            shot_in_valid <= 1'b0;
        end
        floor_sampled_previous = shot_in_row_floor;
        shot_in_row_floor <= floor_next;
    end

    // AXI master and monitors
    axi_request_t write_requests [$];
    axi_result_t write_results [$];
    axi_request_t read_requests [$];
    axi_result_t read_results [$];
    bit axi_gaps = 1'b0;
    int axi_response_delay = 0;
    int write_response_age = 0;
    int read_response_age = 0;
    logic [2:0] ctrl_low_history = 3'b000;
    wire ctrl_quiet = ctrl_low_history[1] | ctrl_low_history[2];

    int write_state = 0;
    axi_request_t write_current = '0;
    int aw_delay = 0;
    int w_delay = 0;
    logic [63:0] write_handshake = 64'b0;
    int read_state = 0;
    axi_request_t read_current = '0;
    int ar_delay = 0;
    logic [63:0] read_handshake = 64'b0;
    bit b_waiting = 1'b0;
    logic [1:0] b_waiting_response = 2'b0;
    bit r_waiting = 1'b0;
    logic [33:0] r_waiting_value = 34'b0;

    // A master in its own reset may drop its valids at the edge after which the slave raises
    // ready. The withdrawal tests set the offer edge at which that happens.
    int write_withdraw_at = 0;
    int write_offers = 0;
    int write_offers_taken = 0;
    bit write_withdrawn = 1'b0;
    bit write_withdraw_watch = 1'b0;
    bit write_withdrawn_ready = 1'b0;
    int read_withdraw_at = 0;
    int read_offers = 0;
    int read_offers_taken = 0;
    bit read_withdrawn = 1'b0;
    bit read_withdraw_watch = 1'b0;
    bit read_withdrawn_ready = 1'b0;

    always @(posedge ctrl_clk) begin
        bit reset_started;
        axi_result_t result;
        bit aw_taken;
        bit w_taken;

        ctrl_low_history <= {ctrl_low_history[1:0], ~ctrl_rst_n};
        reset_started = !ctrl_rst_n && !ctrl_low_history[0];

        if (ctrl_quiet) begin
            if (axi_awready !== 1'b0) fail("axi_awready high while the control domain is in reset");
            if (axi_wready !== 1'b0) fail("axi_wready high while the control domain is in reset");
            if (axi_arready !== 1'b0) fail("axi_arready high while the control domain is in reset");
            if (axi_bvalid !== 1'b0) fail("axi_bvalid high while the control domain is in reset");
            if (axi_rvalid !== 1'b0) fail("axi_rvalid high while the control domain is in reset");
        end

        if (monitors_armed && !ctrl_quiet) begin
            if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");
            if (axi_arvalid && axi_arready === 1'b1 && write_state == 2 && !(axi_bvalid === 1'b1 && axi_bready)) fail("read taken while a write response is outstanding");
            if (axi_awvalid && axi_awready === 1'b1 && read_state == 2 && !(axi_rvalid === 1'b1 && axi_rready)) fail("write taken while read data is outstanding");
            if (axi_bvalid === 1'b1 && write_state != 2 && ctrl_rst_n && !ctrl_low_history[0]) fail("axi_bvalid with no write outstanding");
            if (axi_rvalid === 1'b1 && read_state != 2 && ctrl_rst_n && !ctrl_low_history[0]) fail("axi_rvalid with no read outstanding");
            if (b_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== b_waiting_response)) fail("write response withdrawn or changed before it was taken");
            if (r_waiting && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_waiting_value)) fail("read data withdrawn or changed before it was taken");
        end
        b_waiting = axi_bvalid === 1'b1 && !axi_bready && !ctrl_quiet;
        b_waiting_response = axi_bresp;
        r_waiting = axi_rvalid === 1'b1 && !axi_rready && !ctrl_quiet;
        r_waiting_value = {axi_rresp, axi_rdata};

        // write channel
        if (write_withdraw_watch) begin
            write_withdrawn_ready = axi_awready === 1'b1 && axi_wready === 1'b1;
            write_withdraw_watch = 1'b0;
        end
        if (write_state == 1 && axi_awvalid && axi_wvalid) write_offers++;
        aw_taken = axi_awvalid && axi_awready === 1'b1;
        w_taken = axi_wvalid && axi_wready === 1'b1;
        if (write_state == 1 && aw_taken != w_taken) fail("write address and data not taken together");
        if (write_state == 1 && aw_taken && w_taken) begin
            write_handshake = cycle;
            write_offers_taken = write_offers;
            if (write_current.address == REG_CONTROL && write_current.data[0]) start_handshakes <= start_handshakes + 1;
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
                write_response_age = 0;
                write_state = 2;
        end else if (write_state == 1 && write_withdraw_at > 0 && write_offers == write_withdraw_at) begin
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
            result.response = RESP_ABANDONED;
            result.data = 32'b0;
            result.handshake = '1;
            result.completed = '1;
            write_results.push_back(result);
            write_state = 0;
            write_withdrawn = 1'b1;
            write_withdraw_watch = 1'b1;
        end else if (write_state == 2 && axi_bvalid === 1'b1 && axi_bready) begin
            result.response = {1'b0, axi_bresp};
            result.data = 32'b0;
            result.handshake = write_handshake;
            result.completed = cycle;
            write_results.push_back(result);
            axi_bready <= 1'b0;
            write_state = 0;
        end
        if (reset_started) begin
            if (write_state != 0 && !write_current.keep) begin
                result.response = RESP_ABANDONED;
                result.data = 32'b0;
                result.handshake = (write_state == 2) ? write_handshake : '1;
                result.completed = '1;
                write_results.push_back(result);
                axi_awvalid <= 1'b0;
                axi_wvalid <= 1'b0;
                axi_bready <= 1'b0;
                write_state = 0;
            end
            while (write_requests.size() > 0 && !write_requests[0].keep) begin
                void'(write_requests.pop_front());
                result.response = RESP_ABANDONED;
                result.data = 32'b0;
                result.handshake = '1;
                result.completed = '1;
                write_results.push_back(result);
            end
        end
        if (write_state == 0 && write_requests.size() > 0) begin
            write_current = write_requests.pop_front();
            write_offers = 0;
            aw_delay = axi_gaps ? random_range(STREAM_AXI, 0, 3) : 0;
            w_delay = axi_gaps ? random_range(STREAM_AXI, 0, 3) : 0;
            axi_awaddr <= write_current.address;
            axi_wdata <= write_current.data;
            axi_wstrb <= axi_gaps ? 4'(random_word(STREAM_AXI)) : 4'hF;
            write_state = 1;
        end
        if (write_state == 1) begin
            if (aw_delay == 0) axi_awvalid <= 1'b1;
            else aw_delay--;
            if (w_delay == 0) axi_wvalid <= 1'b1;
            else w_delay--;
        end
        if (write_state == 2) begin
                if (axi_bvalid === 1'b1) write_response_age++;
                axi_bready <= write_response_age >= axi_response_delay && (axi_gaps ? random_percent(STREAM_AXI, 60) : 1'b1);
            end

        // read channel
        if (read_withdraw_watch) begin
            read_withdrawn_ready = axi_arready === 1'b1;
            read_withdraw_watch = 1'b0;
        end
        if (read_state == 1 && axi_arvalid) read_offers++;
        if (read_state == 1 && axi_arvalid && axi_arready === 1'b1) begin
            read_handshake = cycle;
            read_offers_taken = read_offers;
            axi_arvalid <= 1'b0;
                read_response_age = 0;
                read_state = 2;
        end else if (read_state == 1 && read_withdraw_at > 0 && read_offers == read_withdraw_at) begin
            axi_arvalid <= 1'b0;
            result.response = RESP_ABANDONED;
            result.data = 32'b0;
            result.handshake = '1;
            result.completed = '1;
            read_results.push_back(result);
            read_state = 0;
            read_withdrawn = 1'b1;
            read_withdraw_watch = 1'b1;
        end else if (read_state == 2 && axi_rvalid === 1'b1 && axi_rready) begin
            result.response = {1'b0, axi_rresp};
            result.data = axi_rdata;
            result.handshake = read_handshake;
            result.completed = cycle;
            read_results.push_back(result);
            axi_rready <= 1'b0;
            read_state = 0;
        end
        if (reset_started) begin
            if (read_state != 0 && !read_current.keep) begin
                result.response = RESP_ABANDONED;
                result.data = 32'b0;
                result.handshake = (read_state == 2) ? read_handshake : '1;
                result.completed = '1;
                read_results.push_back(result);
                axi_arvalid <= 1'b0;
                axi_rready <= 1'b0;
                read_state = 0;
            end
            while (read_requests.size() > 0 && !read_requests[0].keep) begin
                void'(read_requests.pop_front());
                result.response = RESP_ABANDONED;
                result.data = 32'b0;
                result.handshake = '1;
                result.completed = '1;
                read_results.push_back(result);
            end
        end
        if (read_state == 0 && read_requests.size() > 0) begin
            read_current = read_requests.pop_front();
            read_offers = 0;
            ar_delay = axi_gaps ? random_range(STREAM_AXI, 0, 3) : 0;
            axi_araddr <= read_current.address;
            read_state = 1;
        end
        if (read_state == 1) begin
            if (ar_delay == 0) axi_arvalid <= 1'b1;
            else ar_delay--;
        end
        if (read_state == 2) begin
                if (axi_rvalid === 1'b1) read_response_age++;
                axi_rready <= read_response_age >= axi_response_delay && (axi_gaps ? random_percent(STREAM_AXI, 60) : 1'b1);
            end
    end

    // Test sequence tasks are class methods, so that Verilator compiles each one once instead of
    // inlining it at every call into one very large process.
    class stimulus;


        static task automatic finish_fail(string message);
            fail(message);
            $display("BENCH FAIL: %s", message);
            $finish;
        endtask

        static task automatic wait_cycles(int count);
            repeat (count) @(negedge core_clk);
        endtask

        static task automatic axi_write_post(logic [11:0] address, logic [31:0] data, bit keep = 1'b0);
            axi_request_t request;
            @(negedge core_clk);
            request.address = address;
            request.data = data;
            request.keep = keep;
            write_requests.push_back(request);
        endtask

        static task automatic axi_write_result(output axi_result_t result);
            longint deadline;
            deadline = cycle + 4000;
            while (write_results.size() == 0) begin
                @(negedge core_clk);
                if (cycle > deadline) finish_fail("AXI write got no response");
            end
            result = write_results.pop_front();
        endtask

        static task automatic axi_write_wait(output logic [2:0] response, output longint handshake);
            axi_result_t result;
            axi_write_result(result);
            response = result.response;
            handshake = longint'(result.handshake);
        endtask

        static task automatic axi_read_post(logic [11:0] address, bit keep = 1'b0);
            axi_request_t request;
            @(negedge core_clk);
            request.address = address;
            request.data = 32'b0;
            request.keep = keep;
            read_requests.push_back(request);
        endtask

        static task automatic axi_read_result(output axi_result_t result);
            longint deadline;
            deadline = cycle + 4000;
            while (read_results.size() == 0) begin
                @(negedge core_clk);
                if (cycle > deadline) finish_fail("AXI read got no data");
            end
            result = read_results.pop_front();
        endtask

        static task automatic axi_read_wait(output logic [2:0] response, output logic [31:0] data);
            axi_result_t result;
            axi_read_result(result);
            response = result.response;
            data = result.data;
        endtask

        // B taken this many core cycles after the write, with bready high from the edge that takes it
        static task automatic write_timed(logic [11:0] address, logic [31:0] data, logic [2:0] expected, int cycles);
            axi_result_t result;
            axi_write_post(address, data);
            axi_write_result(result);
            if (result.response != expected) fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, result.response, expected));
            if (!axi_gaps && axi_response_delay == 0 && result.completed - result.handshake != 64'(cycles)) begin
                fail($sformatf("write of %h to %h: response taken %0d cycles after the write, expected %0d", data, address,
                               result.completed - result.handshake, cycles));
            end
        endtask

        static task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [2:0] response);
            longint handshake;
            axi_write_post(address, data);
            axi_write_wait(response, handshake);
        endtask

        static task automatic axi_read(logic [11:0] address, output logic [2:0] response, output logic [31:0] data);
            axi_read_post(address);
            axi_read_wait(response, data);
        endtask

        static task automatic write_ok(logic [11:0] address, logic [31:0] data);
            logic [2:0] response;
            axi_write(address, data, response);
            if (response != RESP_OKAY) fail($sformatf("write of %h to %h: response %0d, expected OKAY", data, address, response));
        endtask

        static task automatic read_ok(logic [11:0] address, output logic [31:0] data);
            logic [2:0] response;
            axi_read(address, response, data);
            if (response != RESP_OKAY) fail($sformatf("read of %h: response %0d, expected OKAY", address, response));
            if (!ECO && address == REG_STATUS && data[STATUS_OVERFLOW] !== 1'b0) fail($sformatf("STATUS %h: bit 11 is reserved in the base revision", data));
        endtask

        static task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
            logic [31:0] data;
            read_ok(address, data);
            if ((data & mask) !== (expected & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
        endtask

        static task automatic read_status(output logic [31:0] status);
            read_ok(REG_STATUS, status);
        endtask

        static task automatic write_slverr(logic [11:0] address, logic [31:0] data);
            logic [2:0] response;
            axi_write(address, data, response);
            if (response != RESP_SLVERR) fail($sformatf("write to %h: response %0d, expected SLVERR", address, response));
        endtask

        static task automatic read_slverr(logic [11:0] address);
            logic [2:0] response;
            logic [31:0] data;
            axi_read(address, response, data);
            if (response != RESP_SLVERR) fail($sformatf("read of %h: response %0d, expected SLVERR", address, response));
            if (data !== 32'b0) fail($sformatf("read of %h with SLVERR returned %h, expected zero", address, data));
        endtask

        // scenarios

        static task automatic load_scenario(string name);
            string path;
            @(negedge core_clk);
            path = {"tests/cases/", name, "_"};
            $readmemh({path, "config.hex"}, config_mem);
            $readmemh({path, "weights.hex"}, weight_mem);
            $readmemh({path, "density.hex"}, density_mem);
            scenario_overflows = config_mem[48] != 0;
            // a stripe that overflows a partial sum has expected data for each revision
            if (scenario_overflows) begin
                $readmemh({path, ECO ? "pool_eco.hex" : "pool.hex"}, pool_mem);
                $readmemh({path, ECO ? "pool.hex" : "pool_eco.hex"}, pool_other_mem);
                $readmemh({path, ECO ? "nodes_eco.hex" : "nodes.hex"}, nodes_mem);
                $readmemh({path, ECO ? "nodes.hex" : "nodes_eco.hex"}, nodes_other_mem);
            end else begin
                $readmemh({path, "pool.hex"}, pool_mem);
                if (name == "sa" || name == "sb" || name == "probe" || name == "ring") begin
                    $readmemh({path, "nodes.hex"}, nodes_mem);
                end
                if (name == "sa") begin
                    $readmemh({path, "rounding.hex"}, rounding_mem);
                end
            end
            scenario_name = name;
            scenario_height = int'(config_mem[0]);
            scenario_tiles = int'(config_mem[44]);
                pool_per_row = int'(config_mem[45]);
                density_first_row = int'(config_mem[46]);
                scenario_first_tile = int'(config_mem[47]);
                if (scenario_height < 2 || scenario_height > 128 || pool_per_row < 1 || scenario_height * pool_per_row > POOL_MAX
                    || 2 * scenario_height - density_first_row > 44 || scenario_tiles > TILE_WORDS_MAX / 2) begin
                finish_fail($sformatf("case files of scenario %s unreadable", name));
            end
        endtask

        static task automatic program_config();
            write_ok(REG_STRIPE_HEIGHT, config_mem[0]);
            write_ok(REG_ORIGIN_X, config_mem[1]);
            write_ok(REG_ORIGIN_Y, config_mem[2]);
            write_ok(REG_PITCH, config_mem[3]);
            for (int b = 0; b < 4; b++) begin
                for (int k = 0; k < 5; k++) begin
                    if (k < ROW_COEFS) write_ok(REG_ROW_COEF + 12'(32 * b + 4 * k), config_mem[4 + 5 * b + k]);
                    write_ok(REG_COL_COEF + 12'(32 * b + 4 * k), config_mem[24 + 5 * b + k]);
                end
            end
        endtask

        static task automatic check_config_registers();
            read_expect(REG_STRIPE_HEIGHT, config_mem[0]);
            read_expect(REG_ORIGIN_X, config_mem[1]);
            read_expect(REG_ORIGIN_Y, config_mem[2]);
            read_expect(REG_PITCH, config_mem[3]);
            for (int b = 0; b < 4; b++) begin
                for (int k = 0; k < 5; k++) begin
                    if (k < ROW_COEFS) read_expect(REG_ROW_COEF + 12'(32 * b + 4 * k), config_mem[4 + 5 * b + k]);
                    read_expect(REG_COL_COEF + 12'(32 * b + 4 * k), config_mem[24 + 5 * b + k]);
                end
            end
        endtask

        static task automatic window_write(int bank, int tile, logic [59:0] word);
            write_ok(REG_WIN_ADDR, {23'b0, 1'(bank), 8'(tile)});
            write_ok(REG_WIN_WDATA_LO, word[31:0]);
            write_ok(REG_WIN_WDATA_HI, {4'b0, word[59:32]});
        endtask

        static task automatic window_read(int bank, int tile, output logic [59:0] word);
            logic [31:0] low;
            logic [31:0] high;
            write_ok(REG_WIN_ADDR, {23'b0, 1'(bank), 8'(tile)});
            read_ok(REG_WIN_RDATA_LO, low);
            read_ok(REG_WIN_RDATA_HI, high);
            if (high[31:28] !== 4'b0) fail($sformatf("WIN_RDATA_HI reserved bits read %h", high));
            word = {high[27:0], low};
        endtask

        static task automatic program_weights();
            for (int tile = 0; tile < scenario_tiles; tile++) begin
                    window_write(0, scenario_first_tile + tile, weight_mem[2 * tile]);
                    window_write(1, scenario_first_tile + tile, weight_mem[2 * tile + 1]);
                end
        endtask

        static task automatic check_weights(int tiles);
            logic [59:0] word;
            for (int tile = 0; tile < tiles; tile++) begin
                for (int bank = 0; bank < 2; bank++) begin
                    window_read(bank, tile, word);
                    if (word !== weight_mem[2 * tile + bank]) fail($sformatf("weight tile %0d bank %0d reads %h, expected %h", tile, bank, word, weight_mem[2 * tile + bank]));
                end
            end
        endtask

        // sources

        static function automatic entry_t shot_entry(logic [1:0] wait_mode, logic [2:0] expect_mode, int row, int floor, logic [127:0] pair, int tag = 0);
            entry_t entry;
            entry = '0;
            entry.kind = ENTRY_SHOT;
            entry.wait_mode = wait_mode;
            entry.expect_mode = expect_mode;
            entry.tag = 8'(tag);
            entry.row = 8'(row);
            entry.floor = 8'(floor);
            entry.shot = pair[127:64];
            entry.corrected = pair[63:0];
            return entry;
        endfunction

        static function automatic entry_t floor_entry(int floor);
            entry_t entry;
            entry = '0;
            entry.kind = ENTRY_FLOOR;
            entry.floor = 8'(floor);
            return entry;
        endfunction

        static function automatic logic [127:0] pool_pair(int row, int index);
            return pool_mem[row * pool_per_row + index];
        endfunction

        static task automatic push_entry(entry_t entry);
            @(negedge core_clk);
            shot_program.push_back(entry);
        endtask

        static task automatic set_floor(int floor);
            longint deadline;
            push_entry(floor_entry(floor));
            deadline = cycle + 20000;
            while (shot_program.size() > 0 || shot_in_row_floor != 7'(floor)) begin
                @(negedge core_clk);
                if (cycle > deadline) finish_fail("floor not applied");
            end
        endtask

        static task automatic queue_stripe_shots(bit nodes, int pool_rounds, bit rounding = 1'b0);
            entry_t entry;
            int index;
            @(negedge core_clk);
            for (int row = 0; row < scenario_height; row++) begin
                if (nodes) begin
                    for (int column = 0; column < 128; column++) begin
                        index = row * 128 + column;
                        entry = shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, row, (row < 127) ? row : 126, nodes_mem[index]);
                        entry.differs = scenario_overflows && nodes_mem[index] !== nodes_other_mem[index];
                        shot_program.push_back(entry);
                    end
                end
                for (int round = 0; round < pool_rounds; round++) begin
                    for (int k = 0; k < pool_per_row; k++) begin
                        index = row * pool_per_row + k;
                        entry = shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, row, (row < 127) ? row : 126, pool_mem[index]);
                        entry.differs = scenario_overflows && pool_mem[index] !== pool_other_mem[index];
                        shot_program.push_back(entry);
                    end
                end
                if (rounding && row < scenario_height - 1) begin
                    for (int k = 0; k < ROUNDING_PER_ROW; k++) begin
                        shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, row, row, rounding_mem[row * ROUNDING_PER_ROW + k]));
                    end
                end
            end
            shot_program.push_back(floor_entry(127));
        endtask

        static task automatic density_load(int height, bit needs_start);
            @(negedge core_clk);
            density_beats = 2 * height * 128;
            density_index = 0;
            density_taken = 0;
            density_last_take = -1;
            density_first_take = -1;
            density_max_gap = 0;
            density_continuous = 1'b0;
            density_needs_start = needs_start;
            density_start_count = start_handshakes;
            density_enabled = 1'b1;
        endtask

        static task automatic flush_sources();
            @(negedge core_clk);
            source_flush_count++;
            density_flush_count++;
            limit_epoch_active = 1'b0;
            limit_must_be_low = 1'b1;
        endtask

        static task automatic wait_shots_idle(int timeout = 200000);
            longint deadline;
            deadline = cycle + timeout;
            while (shot_program.size() > 0 || source_has_offer || shot_expected.size() > 0 || random_shots_remaining > 0 || pool_mode || source_flush_done != source_flush_count) begin
                @(negedge core_clk);
                if (cycle > deadline) finish_fail($sformatf("shots did not drain: %0d queued, %0d inside, limit %0d valid %b",
                                                             shot_program.size(), shot_expected.size(), shot_in_row_limit, shot_in_row_limit_valid));
            end
        endtask

        static task automatic wait_density_done(int timeout = 400000);
            longint deadline;
            deadline = cycle + timeout;
            while (density_taken < density_beats) begin
                @(negedge core_clk);
                if (cycle > deadline) finish_fail($sformatf("density stopped at beat %0d of %0d", density_taken, density_beats));
            end
        endtask

        static task automatic wait_limit(int row, int timeout = 400000);
            longint deadline;
            deadline = cycle + timeout;
            while (!(shot_in_row_limit_valid === 1'b1 && shot_in_row_limit >= row)) begin
                @(negedge core_clk);
                if (cycle > deadline) finish_fail($sformatf("shot_in_row_limit did not reach %0d", row));
            end
        endtask

        static task automatic wait_core_out_of_reset();
            logic [31:0] status;
            longint deadline;
            deadline = cycle + 4000;
            status = 32'h2;
            while (status[STATUS_CORE_RESET]) begin
                read_status(status);
                if (cycle > deadline) finish_fail("STATUS.CORE_RESET stays set");
            end
        endtask

        static task automatic wait_busy_low(int timeout = 400000);
            logic [31:0] status;
            longint deadline;
            longint issued;
            deadline = cycle + timeout;
            status = 32'h1;
            while (status[STATUS_BUSY]) begin
                issued = cycle;
                read_status(status);
                if (status[STATUS_BUSY]) begin
                    wait_cycles(32);
                end else if (shot_expected.size() > 0 && longint'(shot_expected[0].accepted) < issued) begin
                    fail("BUSY low with a shot inside the block");
                end else if (density_taken < density_beats) begin
                    fail("BUSY low before the last density beat");
                end
                if (cycle > deadline) finish_fail($sformatf("BUSY stays high (density %0d of %0d, limit %0d valid %b)",
                                                             density_taken, density_beats, shot_in_row_limit, shot_in_row_limit_valid));
            end
        endtask

        // start with the stripe's density offered from before the start write (mode 1),
        // already offered (mode 2) or not yet offered (mode 0)
        static task automatic start_stripe(int density_mode, bit expect_start_error = 1'b0);
            logic [31:0] status;
            @(negedge core_clk);
            limit_epoch_active = 1'b0;
            limit_must_be_low = 1'b0;
            for (int i = 0; i < 128; i++) begin
                limit_seen_cycle[i] = -1;
            end
            if (density_mode == 1) density_load(scenario_height, 1'b1);
            write_timed(REG_CONTROL, 32'h1, RESP_OKAY, 4);
            wait_cycles(2);
            if (shot_in_row_limit_valid !== 1'b0 || shot_in_row_limit !== 7'd0) begin
                fail($sformatf("limit %0d valid %b after a start, expected both zero", shot_in_row_limit, shot_in_row_limit_valid));
            end
            limit_height = scenario_height;
            limit_previous_valid = 1'b0;
            limit_floor = shot_in_row_floor;
            limit_closed = 1'b0;
            limit_epoch_active = 1'b1;
            read_status(status);
            if (!status[STATUS_BUSY]) fail("BUSY low after a start");
            if (status[STATUS_START_ERROR] != expect_start_error) fail($sformatf("START_ERROR %b after a start", status[STATUS_START_ERROR]));
        endtask

        // the valid is held low once the floor of 127 has been sampled
        static task automatic finish_stripe();
            wait_density_done();
            wait_shots_idle();
            wait_busy_low();
            wait_cycles(4);
            if (limit_closed) begin
                wait_cycles(2);
                if (shot_in_row_limit_valid !== 1'b0 || shot_in_row_limit != 7'(limit_height - 1)) begin
                    fail($sformatf("limit %0d valid %b at the end of a stripe of %0d rows with the floor at 127, expected %0d valid 0",
                                   shot_in_row_limit, shot_in_row_limit_valid, limit_height, limit_height - 1));
                end
            end else if (shot_in_row_limit_valid !== 1'b1 || shot_in_row_limit != 7'(limit_height - 1)) begin
                fail($sformatf("limit %0d valid %b at the end of a stripe of %0d rows", shot_in_row_limit, shot_in_row_limit_valid, limit_height));
            end
        endtask

        static task automatic clear_flags();
            write_ok(REG_STATUS, STATUS_FLAGS);
        endtask

        // traffic on the register port while waiting
        static task automatic register_traffic(int cycles, bit busy_expected);
            longint stop;
            logic [31:0] status;
            bit outstanding;
            stop = cycle + cycles;
            while (cycle < stop) begin
                case (random_range(STREAM_TEST, 0, 3))
                    0: begin
                        outstanding = density_taken < density_beats;
                        read_status(status);
                        if (busy_expected && outstanding && !status[STATUS_BUSY]) fail("BUSY low before the last density beat");
                    end
                    1: read_ok(REG_ORDER_COUNT, status);
                    2: read_ok(REG_PITCH, status);
                    default: wait_cycles(random_range(STREAM_TEST, 1, 40));
                endcase
            end
        endtask

        // resets

        static task automatic reset_pulse(int kind, bit flush, int core_length = 4);
            fork
                begin
                    if (kind == RESET_CORE || kind == RESET_BOTH) begin
                        @(negedge core_clk);
                        core_rst_n = 1'b0;
                        core_reset_edge = cycle;
                        repeat (core_length) @(posedge core_clk);
                        @(negedge core_clk);
                        core_rst_n = 1'b1;
                    end
                end
                begin
                    if (kind == RESET_CTRL || kind == RESET_BOTH) begin
                        @(negedge core_clk);
                        if (ctrl_clk) @(negedge core_clk);
                        ctrl_rst_n = 1'b0;
                        repeat (4) @(posedge ctrl_clk);
                        @(negedge core_clk);
                        if (axi_rdata !== 32'h0 || axi_rresp !== 2'b00) fail($sformatf("read data %h, response %0d in control reset", axi_rdata, axi_rresp));
                        ctrl_rst_n = 1'b1;
                    end
                end
                begin
                    if (flush && (kind == RESET_CORE || kind == RESET_BOTH)) begin
                        @(negedge core_clk);
                        repeat (2) @(posedge core_clk);
                        source_flush_count++;
                        density_flush_count++;
                        limit_epoch_active = 1'b0;
                    end
                end
            join
            if (kind == RESET_CORE || kind == RESET_BOTH) begin
                @(negedge core_clk);
                limit_must_be_low = 1'b1;
            end
        endtask

        // sources flushed, settings back to their defaults, both domains reset
        static task automatic between_tests();
            @(negedge core_clk);
            source_flush_count++;
            density_flush_count++;
            limit_epoch_active = 1'b0;
            limit_closed = 1'b0;
            density_fault.delete();
            density_extra = 1'b0;
            density_gap_percent = 0;
            density_stall_check = 1'b0;
            source_gap_percent = 0;
            source_pace = 0;
            sink_mode = 0;
            axi_gaps = 1'b0;
            axi_response_delay = 0;
            field_count_active = 1'b0;
            step = "reset between tests";
            initial_reset();
            write_results.delete();
            read_results.delete();
        endtask

        static task automatic initial_reset();
            core_rst_n = 1'b0;
            ctrl_rst_n = 1'b0;
            wait_cycles(12);
            while (ctrl_clk) @(negedge core_clk);
            core_rst_n = 1'b1;
            ctrl_rst_n = 1'b1;
            wait_cycles(8);
            monitors_armed = 1'b1;
            limit_must_be_low = 1'b1;
            wait_core_out_of_reset();
        endtask

        // sweeps of a reset over every cycle of a transfer between the domains

        static task automatic sweep_window_write(int kind);
            logic [59:0] known [0:1];
            logic [59:0] word;
            logic [59:0] fresh;
            logic [2:0] response;
            axi_result_t result;
            longint handshake;
            longint posted;
            int span;
            int bank;
            int kept;
            int written;


            kept = 0;
            written = 0;
            for (bank = 0; bank < 2; bank++) begin
                known[bank] = {random_word(STREAM_TEST), random_word(STREAM_TEST)};
                window_write(bank, 200, known[bank]);
            end
            write_ok(REG_WIN_ADDR, 32'd200);
            write_ok(REG_WIN_WDATA_LO, known[0][31:0]);
            posted = cycle;
            axi_write_post(REG_WIN_WDATA_HI, {4'b0, known[0][59:32]});
            axi_write_wait(response, handshake);
            span = int'(cycle - posted);

            for (int offset = 0; offset <= span + 2; offset += (kind == RESET_CTRL) ? 2 : 1) begin
                step = $sformatf("window write with reset kind %0d at offset %0d", kind, offset);
                bank = offset % 2;
                fresh = ~known[bank] ^ {28'(random_word(STREAM_TEST)) & 28'h0F0F0F0, 32'(random_word(STREAM_TEST)) & 32'h0F0F0F0F};
                write_ok(REG_WIN_ADDR, {23'b0, 1'(bank), 8'd200});
                write_ok(REG_WIN_WDATA_LO, fresh[31:0]);
                axi_write_post(REG_WIN_WDATA_HI, {4'b0, fresh[59:32]});
                wait_cycles(offset);
                reset_pulse(kind, 1'b0);
                axi_write_result(result);
                response = result.response;
                if (kind == RESET_CORE && response != RESP_OKAY && response != RESP_SLVERR) begin
                    fail($sformatf("window write with a core reset at offset %0d: response %0d", offset, response));
                end
                if (response != RESP_ABANDONED && !axi_gaps && result.completed - result.handshake > 8) begin
                    fail($sformatf("window write with a reset at offset %0d answered %0d cycles after it was taken", offset, result.completed - result.handshake));
                end
                if (kind != RESET_CTRL) wait_core_out_of_reset();
                window_read(bank, 200, word);
                if (word !== known[bank] && word !== fresh) begin
                    fail($sformatf("window word after a reset at offset %0d reads %h, old %h, new %h", offset, word, known[bank], fresh));
                end

                // OKAY only for a word written, and nothing written by a write that was never taken
                if (response == RESP_OKAY && word !== fresh) fail($sformatf("window write OKAY with a reset at offset %0d, but the word is old", offset));
                if (response == RESP_SLVERR && word !== known[bank]) fail($sformatf("window write SLVERR with a reset at offset %0d, but the word is new", offset));
                if (response == RESP_ABANDONED && result.handshake == '1 && word !== known[bank]) begin
                    fail($sformatf("window write abandoned before it was taken, reset at offset %0d, wrote the word", offset));
                end
                if (word === fresh) written++;
                else kept++;
                known[bank] = word;
                window_read(0, 0, word);
                if (word !== weight_mem[0]) fail($sformatf("weight tile 0 changed by a reset at offset %0d during a window write", offset));
                window_read(1 - bank, 200, word);
                if (word !== known[1 - bank]) fail($sformatf("the other weight bank changed by a reset at offset %0d", offset));
            end
            $display("window write sweep, reset kind %0d: offsets 0 to %0d, %0d words written, %0d kept", kind, span + 2, written, kept);
        endtask

        static task automatic sweep_window_read(int kind);
            logic [2:0] response;
            logic [31:0] data;
            logic [59:0] other;
            axi_result_t result;
            longint posted;
            int span;

            window_write(1, 201, 60'h0AB_CDEF_0123_4567);
            window_write(1, 202, 60'h054_3210_89AB_CDEF);
            write_ok(REG_WIN_ADDR, 32'h1C9);
            posted = cycle;
            axi_read_post(REG_WIN_RDATA_LO);
            axi_read_wait(response, data);
            span = int'(cycle - posted);
            for (int offset = 0; offset <= span + 2; offset++) begin
                step = $sformatf("window read with reset kind %0d at offset %0d", kind, offset);

                // WIN_RDATA_HI shows whether the bank was read
                window_read(1, 202, other);
                write_ok(REG_WIN_ADDR, 32'h1C9);
                axi_read_post(REG_WIN_RDATA_LO);
                wait_cycles(offset);
                reset_pulse(kind, 1'b0);
                axi_read_result(result);
                response = result.response;
                data = result.data;
                if (response == RESP_OKAY && data !== 32'h0123_4567) fail($sformatf("window read with a core reset at offset %0d returned %h with OKAY", offset, data));
                if (response == RESP_SLVERR && data !== 32'h0) fail($sformatf("window read with a core reset at offset %0d returned %h with SLVERR", offset, data));
                if (response != RESP_OKAY && response != RESP_SLVERR) fail($sformatf("window read with a core reset at offset %0d: response %0d", offset, response));
                if (result.completed - result.handshake > 8) fail($sformatf("window read with a core reset at offset %0d answered %0d cycles after it was taken", offset, result.completed - result.handshake));
                wait_core_out_of_reset();
                read_expect(REG_WIN_RDATA_HI, (response == RESP_OKAY) ? 32'h0AB_CDEF : 32'h054_3210);
            end
            read_expect(REG_WIN_RDATA_LO, 32'h0123_4567);
            read_expect(REG_WIN_RDATA_HI, 32'h0AB_CDEF);
        endtask

        static task automatic probe_stripe_after_start();
            // the start has been taken: the stripe must run with the configuration from before any reset
            @(negedge core_clk);
            limit_height = scenario_height;
            limit_previous_valid = 1'b0;
            limit_floor = shot_in_row_floor;
            limit_closed = 1'b0;
            limit_epoch_active = 1'b1;
            limit_must_be_low = 1'b0;
            density_load(scenario_height, 1'b0);
            queue_stripe_shots(1'b0, 1);
            finish_stripe();
        endtask

        static task automatic sweep_start(int kind);
            logic [2:0] response;
            logic [31:0] status;
            axi_result_t result;
            longint posted;
            int span;
            bit config_lost;
            int started;
            bit taken;
            bit refused;
            int edge_offset;


            load_scenario("probe");
            program_config();
            program_weights();
            set_floor(0);
            posted = cycle;
            start_stripe(1);
            span = int'(cycle - posted);
            queue_stripe_shots(1'b0, 1);
            finish_stripe();

            config_lost = 1'b0;
            started = 0;
            for (int offset = 0; offset <= span + 3; offset += (kind == RESET_CTRL) ? 2 : 1) begin
                step = $sformatf("start with reset kind %0d at offset %0d", kind, offset);
                if (config_lost) program_config();
                clear_flags();
                set_floor(0);
                @(negedge core_clk);
                limit_epoch_active = 1'b0;
                axi_write_post(REG_CONTROL, 32'h1);
                wait_cycles(offset);
                reset_pulse(kind, 1'b1);
                axi_write_result(result);
                response = result.response;

                // with the core reset low at edges n to n+3, a start taken at n+1 to n+4 is refused,
                // one taken at n or earlier starts and is ended by the reset
                taken = result.handshake != '1;
                edge_offset = taken ? int'(longint'(result.handshake) - core_reset_edge) : 0;
                refused = kind != RESET_CTRL && taken && edge_offset >= 1 && edge_offset <= 4;
                if (kind == RESET_CORE && response != (refused ? RESP_SLVERR : RESP_OKAY)) begin
                    fail($sformatf("start taken %0d edges after the core reset began: response %0d, expected %0d", edge_offset, response, refused ? RESP_SLVERR : RESP_OKAY));
                end
                if (kind == RESET_BOTH && response != RESP_ABANDONED && response != (refused ? RESP_SLVERR : RESP_OKAY)) begin
                    fail($sformatf("start taken %0d edges after both resets began: response %0d", edge_offset, response));
                end
                if (response != RESP_ABANDONED && result.completed - result.handshake > 8) begin
                    fail($sformatf("start with a reset at offset %0d answered %0d cycles after it was taken", offset, result.completed - result.handshake));
                end
                wait_cycles(20);
                if (kind != RESET_CTRL) wait_core_out_of_reset();
                read_status(status);
                if (status[STATUS_START_ERROR]) fail($sformatf("START_ERROR after a reset at offset %0d of a start", offset));
                if (status[STATUS_BUSY]) begin
                    if (!taken) fail($sformatf("a start that was never taken, reset at offset %0d, started a stripe", offset));
                    else if (kind != RESET_CTRL && edge_offset <= 4) fail($sformatf("stripe running after a start taken %0d edges after the core reset began", edge_offset));
                    started++;
                    probe_stripe_after_start();
                end else if (response == RESP_OKAY && kind == RESET_CTRL) begin
                    fail($sformatf("start with a control reset at offset %0d answered OKAY with no effect", offset));
                end
                config_lost = kind != RESET_CORE;
            end
            if (config_lost) program_config();
            $display("start sweep, reset kind %0d: offsets 0 to %0d, %0d starts taken and run", kind, span + 3, started);
        endtask

        // tests

        static task automatic test_workload();
            logic [31:0] status;
            longint window_cycles;
            longint window_shots;
            int rate;
            int last_row;

            step = "workload stripe";
            load_scenario("wl");
            program_config();
            program_weights();
            set_floor(0);
            @(negedge core_clk);
            density_stall_check = 1'b1;
            start_stripe(1);
            @(negedge core_clk);
            pool_mode = 1'b1;
            while (!(shot_in_row_limit_valid === 1'b1 && shot_in_row_limit == 7'(scenario_height - 1))) begin
                wait_cycles(200);
                read_status(status);
                if (!status[STATUS_BUSY]) fail("BUSY low during the workload stripe");
                if (cycle > 200000) finish_fail("workload stripe does not complete");
            end
            wait_cycles(300);
            @(negedge core_clk);
            pool_stop = 1'b1;
            finish_stripe();

            last_row = scenario_height - 4;
            if (limit_seen_cycle[0] < 0 || limit_seen_cycle[last_row] < 0) begin
                fail("the throughput window was not seen");
                rate = 0;
            end else begin
                window_cycles = limit_seen_cycle[last_row] - limit_seen_cycle[0];
                window_shots = limit_seen_accepts[last_row] - limit_seen_accepts[0];
                rate = int'((window_shots * 1000) / window_cycles);
                $display("throughput window: %0d shots in %0d cycles, rows 1 to %0d", window_shots, window_cycles, last_row);
            end
            $display("FIGURE shots_per_kcycle %0d", rate);
            $display("FIGURE shot_latency_cycles %0d", max_latency);
            $display("FIGURE density_cycles_per_node %0d", density_max_gap);
            $display("FIGURE deflection_latency_cycles %0d", deflection_latency_seen);
            $display("workload: %0d shots, %0d latency samples, %0d deflection words checked", shots_accepted, latency_samples, deflection_checks);
            if (rate < 937) fail($sformatf("%0d shots per 1000 cycles, expected at least 937", rate));
            if (latency_samples == 0) fail("no shot latency measured");
            if (density_max_gap != 8) fail($sformatf("density at %0d cycles per node, expected 8", density_max_gap));
            if (deflection_latency_seen != 2) fail($sformatf("deflection latency %0d, expected 2", deflection_latency_seen));
            read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
            read_expect(REG_ORDER_COUNT, 32'h0);
        endtask

        static task automatic test_tall();
            logic [31:0] status;

            step = "stripe of 128 rows, the largest height, shots at full rate up to row 127";
            load_scenario("tall");
            program_config();
            program_weights();
            set_floor(0);
            @(negedge core_clk);
            density_stall_check = 1'b1;
            start_stripe(1);
            @(negedge core_clk);
            pool_mode = 1'b1;
            while (!(shot_in_row_limit_valid === 1'b1 && shot_in_row_limit == 7'(scenario_height - 1))) begin
                wait_cycles(1000);
                read_status(status);
                if (!status[STATUS_BUSY]) fail("BUSY low during the stripe");
                if (cycle > 400000) finish_fail("the stripe of 128 rows does not complete");
            end
            wait_cycles(100);
            @(negedge core_clk);
            pool_stop = 1'b1;
            finish_stripe();
            read_expect(REG_STATUS, 32'h0);
            read_expect(REG_ORDER_COUNT, 32'h0);
            $display("tall: %0d shots, %0d beats, %0d cycles per node at most", shots_delivered, density_taken, density_max_gap);
        endtask

        static task automatic test_stripes();
            step = "two back-to-back stripes with nonzero data, every field node read through a node shot";
            // the pools add shots in the last column and row, past both and below the origin; the two
            // stripes differ in pitch shifts (1, 2 and 0, 1) and both have a nonzero origin
            load_scenario("sa");
            program_config();
            program_weights();
            set_floor(0);
            @(negedge core_clk);
            density_extra = 1'b1;
            start_stripe(1);
            // rounding shots put the product of each interpolation step one below a multiple of 256
            queue_stripe_shots(1'b1, 1, 1'b1);
            wait_density_done();

            step = "the second stripe's registers are written while the first one runs";
            load_scenario("sb");
            program_config();
            @(negedge core_clk);
            limit_height = 4;
            finish_stripe();
            program_weights();
            set_floor(0);
            start_stripe(1);
            queue_stripe_shots(1'b1, 2);
            finish_stripe();
            read_expect(REG_STATUS, 32'h0);
            $display("stripes: %0d shots checked", shots_delivered);
        endtask

        static task automatic test_edges();
            logic [31:0] status;

            step = "first shot of a stripe in row 20, with the floor six rows below it from the start";
            load_scenario("deep");
            program_config();
            program_weights();
            set_floor(14);
            @(negedge core_clk);
            density_extra = 1'b1;
            density_stall_check = 1'b1;
            start_stripe(1);
            @(negedge core_clk);
            shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, 20, 14, pool_pair(20, 0), 1));
            for (int index = 1; index < pool_per_row; index++) begin
                shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, 20, 20, pool_pair(20, index)));
            end
            for (int index = 0; index < pool_per_row; index++) begin
                shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, 21, 21, pool_pair(21, index)));
            end
            shot_program.push_back(floor_entry(127));
            finish_stripe();
            for (int row = 21; row >= 20; row--) begin
                if (limit_seen_cycle[row] >= 0 && tag_accept_cycle[1] > limit_seen_cycle[row] + 4) begin
                    fail($sformatf("first shot in row 20 taken %0d cycles after the limit allowed it", tag_accept_cycle[1] - limit_seen_cycle[row]));
                end
            end

            step = "a stripe with no shots, floor at 127 from its start";
            load_scenario("wl");
            program_config();
            program_weights();
            set_floor(127);
            start_stripe(1);
            finish_stripe();

            step = "a stripe whose last shot is early";
            set_floor(0);
            start_stripe(1);
            @(negedge core_clk);
            for (int row = 0; row <= 2; row++) begin
                for (int index = 0; index < 4; index++) begin
                    shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, row, row, pool_pair(row, index)));
                end
            end
            shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 1, 2, pool_pair(1, 9)));
            shot_program.push_back(floor_entry(127));
            finish_stripe();
            read_expect(REG_ORDER_COUNT, 32'd1);
            read_expect(REG_STATUS, 32'h100);
        endtask

        // field ring full: the floor is held while density keeps arriving

        static task automatic queue_node_row(int row, int floor);
            @(negedge core_clk);
            for (int column = 0; column < 128; column++) begin
                shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, row, floor, nodes_mem[row * 128 + column]));
            end
        endtask

        static task automatic wait_density_still(int quiet, int timeout);
            longint deadline;
            longint since;
            int taken;
            deadline = cycle + timeout;
            since = cycle;
            taken = density_taken;
            while (cycle - since < quiet) begin
                @(negedge core_clk);
                if (density_taken != taken) begin
                    taken = density_taken;
                    since = cycle;
                end
                if (cycle > deadline) finish_fail($sformatf("density does not stop with the floor at %0d (%0d beats taken)", shot_in_row_floor, density_taken));
            end
        endtask

        // With the floor at f, rows 0 to f+7 are written, row f+8 waits and the limit is f+6.
        // The waiting row's first node completes at density row 2f+20, so the stream stops in that row.
        static task automatic hold_frozen(int floor, int node_row, int timeout);
            int taken;
            int writes;
            longint stop;
            longint deadline;
            logic [31:0] status;

            wait_density_still(400, timeout);
            taken = density_taken;
            writes = field_writes;
            $display("ring: floor %0d, combiner waits at row %0d after %0d field nodes, density stopped at beat %0d of %0d",
                     floor, floor + 8, writes, taken, density_beats);
            if (writes != 128 * (floor + 8)) fail($sformatf("%0d field nodes written with the floor at %0d, expected %0d", writes, floor, 128 * (floor + 8)));
            if (2 * floor + 20 < 2 * scenario_height) begin
                if (taken < 128 * (2 * floor + 19) || taken >= 128 * (2 * floor + 21)) begin
                    fail($sformatf("density stopped at beat %0d, expected within density row %0d", taken, 2 * floor + 20));
                end
            end else if (taken != density_beats) begin
                fail($sformatf("density stopped at beat %0d of %0d, although the waiting row is emitted after the last beat", taken, density_beats));
            end
            if (shot_in_row_limit_valid !== 1'b1 || shot_in_row_limit != 7'(floor + 6)) begin
                fail($sformatf("limit %0d valid %b while the combiner waits with the floor at %0d, expected %0d", shot_in_row_limit, shot_in_row_limit_valid, floor, floor + 6));
            end
            read_status(status);
            if (!status[STATUS_BUSY]) fail("BUSY low while the combiner waits for the floor");

            // the oldest row in the ring, then the row at the limit, read while the next row waits
            queue_node_row(floor, floor);
            if (node_row >= 0) queue_node_row(node_row, floor);
            for (int index = 0; index < 4; index++) begin
                shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_AT_LIMIT, floor + 6, floor, pool_pair(floor + 6, index)));
            end
            if (floor == 0) shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 7, 0, pool_pair(7, 1)));

            stop = cycle + 600;
            deadline = cycle + 4000;
            while (cycle < stop || shot_program.size() > 0 || source_has_offer || shot_expected.size() > 0) begin
                @(negedge core_clk);
                if (density_taken != taken) fail($sformatf("density beat taken while the combiner waits with the floor at %0d", floor));
                if (dens_tvalid !== 1'b1) fail("no density beat offered while the combiner waits");
                if (field_writes != writes) fail($sformatf("field node written while the floor stays at %0d", floor));
                if (shot_in_row_limit_valid !== 1'b1 || shot_in_row_limit != 7'(floor + 6)) begin
                    fail($sformatf("limit changed to %0d valid %b while the floor stays at %0d", shot_in_row_limit, shot_in_row_limit_valid, floor));
                end
                if (cycle > deadline) finish_fail("shots did not drain while the combiner waits");
            end
        endtask

        static task automatic test_ring_freeze();
            int taken;
            int expected;
            longint raised;

            step = "floor held at 0 while the density of a 14-row stripe keeps arriving";
            clear_flags();
            load_scenario("ring");
            program_config();
            program_weights();
            set_floor(0);
            @(negedge core_clk);
            density_stall_check = 1'b0;
            source_pace = 2;
            limit_epoch_active = 1'b0;
            field_writes = 0;
            field_count_active = 1'b1;
            start_stripe(1);
            hold_frozen(0, 6, 40000);

            // each step frees one coarse row, which takes two density rows
            for (int floor = 1; floor <= 4; floor++) begin
                step = $sformatf("floor raised to %0d, coarse row %0d may be written", floor, floor + 7);
                taken = density_taken;
                set_floor(floor);
                raised = cycle;
                while (density_taken == taken) begin
                    @(negedge core_clk);
                    if (cycle > raised + 64) finish_fail($sformatf("density does not resume after the floor rose to %0d", floor));
                end
                @(negedge core_clk);
                density_max_gap = 0;
                $display("ring: floor %0d, density resumed %0d cycles after the floor rose", floor, cycle - 1 - raised);
                hold_frozen(floor, floor + 6, 4000);
                expected = (density_beats - taken < 256) ? density_beats - taken : 256;
                if (density_taken - taken != expected) fail($sformatf("%0d beats taken after the floor rose to %0d, expected %0d", density_taken - taken, floor, expected));
                if (density_max_gap != 8) fail($sformatf("density at up to %0d cycles per node after the floor rose to %0d, expected 8", density_max_gap, floor));
            end

            step = "floor follows the shots again, the last rows are written";
            queue_node_row(5, 5);
            for (int row = 11; row < scenario_height; row++) queue_node_row(row, row);
            push_entry(floor_entry(127));
            finish_stripe();
            if (field_writes != 128 * scenario_height) fail($sformatf("%0d field nodes written in a stripe of %0d rows", field_writes, scenario_height));
            @(negedge core_clk);
            field_count_active = 1'b0;
            source_pace = 0;
            read_expect(REG_ORDER_COUNT, 32'd1);
            read_expect(REG_STATUS, 32'h100);
            clear_flags();
            $display("ring: %0d field nodes written, %0d shots checked", field_writes, shots_delivered);
        endtask

        static task automatic test_order();
            logic [31:0] status;

            load_scenario("jump");
            program_config();
            program_weights();
            set_floor(0);
            @(negedge core_clk);
            density_stall_check = 1'b1;
            start_stripe(1);

            step = "limit_valid low before rows 0 and 1 are written: shots then are not in order";
            @(negedge core_clk);
            for (int index = 0; index < 3; index++) begin
                shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 0, 0, pool_pair(0, index)));
            end
            wait_shots_idle();
            if (density_taken >= 7 * 128) fail("order test too slow: rows 0 and 1 may be written already");
            read_expect(REG_ORDER_COUNT, 32'd3);
            read_expect(REG_STATUS, 32'h101);
            write_ok(REG_STATUS, 32'h100);
            read_expect(REG_STATUS, 32'h001);
            read_expect(REG_ORDER_COUNT, 32'd3);

            step = "exactly at the limit, one row past it, one row below the floor and at the floor";
            @(negedge core_clk);
            shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_AT_LIMIT, 0, 0, pool_pair(0, 3)));
            shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 1, 0, pool_pair(1, 0)));
            shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_AT_LIMIT, 1, 1, pool_pair(1, 1)));
            shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 0, 1, pool_pair(0, 4)));
            shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, 1, 1, pool_pair(1, 2)));

            step = "row jump of 10 mid-stripe, floor six rows below the next shot";
            shot_program.push_back(floor_entry(5));
            shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 11, 5, pool_pair(11, 0)));
            shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_AT_LIMIT, 11, 5, pool_pair(11, 1), 2));
            for (int row = 11; row <= 13; row++) begin
                for (int index = (row == 11) ? 2 : 0; index < pool_per_row; index++) begin
                    shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, row, row, pool_pair(row, index)));
                end
            end
            shot_program.push_back(floor_entry(127));
            finish_stripe();
            if (tag_accept_cycle[2] > limit_seen_cycle[11] + 4) begin
                fail($sformatf("shot after the row jump taken %0d cycles after the limit allowed it", tag_accept_cycle[2] - limit_seen_cycle[11]));
            end
            read_expect(REG_ORDER_COUNT, 32'd6);
            read_expect(REG_STATUS, 32'h100);

            step = "a start clears ORDER_COUNT and keeps the flags, and the counter saturates";
            load_scenario("probe");
            program_config();
            program_weights();
            set_floor(0);
            start_stripe(0);
            read_expect(REG_ORDER_COUNT, 32'd0);
            read_expect(REG_STATUS, 32'h101);
            @(negedge core_clk);
            random_shots_remaining = 1000;
            wait_shots_idle();
            read_expect(REG_ORDER_COUNT, 32'd1000);
            @(negedge core_clk);
            random_shots_remaining = 64540;
            wait_shots_idle();
            read_expect(REG_ORDER_COUNT, 32'd65535);
            density_load(scenario_height, 1'b0);
            queue_stripe_shots(1'b1, 0);
            finish_stripe();
            read_expect(REG_ORDER_COUNT, 32'd65535);
            $display("order: %0d shots, %0d not in order", shots_accepted, order_errors_seen);
        endtask

        static task automatic test_backpressure();
            logic [31:0] status;

            step = "random shot_out_ready stalls and gaps on density, shots and AXI, no shot lost";

            load_scenario("sa");
            program_config();
            program_weights();
            set_floor(0);
            @(negedge core_clk);
            density_gap_percent = 25;
            source_gap_percent = 10;
            sink_mode = 1;
            axi_gaps = 1'b1;
            start_stripe(1);
            @(negedge core_clk);
            for (int row = 0; row < scenario_height; row++) begin
                for (int column = 0; column < 128; column++) begin
                    shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, row, row, nodes_mem[row * 128 + column]));
                end
                for (int index = 0; index < pool_per_row; index++) begin
                    shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, row, row, pool_pair(row, index)));
                end
            end
            while (density_taken < density_beats) begin
                register_traffic(400, 1'b1);
                write_ok(REG_ORIGIN_X, random_word(STREAM_TEST));
                if (cycle > 300000) finish_fail("backpressure stripe does not progress");
            end

            // the last two rows are still to be written, so the shots held here are inside when the field completes
            step = "shots held inside by shot_out_ready keep BUSY high";
            @(negedge core_clk);
            sink_mode = 2;
            wait_limit(scenario_height - 1);
            wait_cycles(50);
            if (shot_expected.size() == 0) fail("no shot held inside the block");
            read_status(status);
            if (!status[STATUS_BUSY]) fail("BUSY low while shots are inside the block");
            @(negedge core_clk);
            sink_mode = 1;
            for (int index = 0; index < pool_per_row; index++) begin
                shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, scenario_height - 1, scenario_height - 1, pool_pair(scenario_height - 1, index)));
            end
            shot_program.push_back(floor_entry(127));
            finish_stripe();
            read_expect(REG_STATUS, 32'h0);
            $display("backpressure: %0d shots checked, at most %0d inside", shots_delivered, max_in_flight);
        endtask

        static task automatic test_registers();
            logic [11:0] addresses [$];
            logic [31:0] masks [$];
            logic [31:0] value;
            logic [31:0] status;
            logic [59:0] word;
            logic [59:0] words [0:3];
            logic [2:0] response;

            step = "reset values";
            read_expect(REG_WIN_RDATA_HI, 32'h0);
            addresses = '{REG_CONTROL, REG_STATUS, REG_ORDER_COUNT, REG_STRIPE_HEIGHT, REG_ORIGIN_X, REG_ORIGIN_Y, REG_PITCH,
                          REG_WIN_ADDR, REG_WIN_WDATA_LO, REG_WIN_WDATA_HI};
            foreach (addresses[i]) read_expect(addresses[i], 32'h0);
            for (int b = 0; b < 4; b++) begin
                for (int k = 0; k < 5; k++) begin
                    if (k < ROW_COEFS) read_expect(REG_ROW_COEF + 12'(32 * b + 4 * k), 32'h0);
                    read_expect(REG_COL_COEF + 12'(32 * b + 4 * k), 32'h0);
                end
            end

            step = "read-back with reserved bits, every strobe pattern ignored";
            @(negedge core_clk);
            axi_gaps = 1'b1;
            addresses = '{REG_STRIPE_HEIGHT, REG_ORIGIN_X, REG_ORIGIN_Y, REG_PITCH, REG_WIN_ADDR, REG_WIN_WDATA_LO, REG_WIN_WDATA_HI};
            masks = '{32'hFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hF0F, 32'h1FF, 32'hFFFF_FFFF, 32'h0FFF_FFFF};
            for (int b = 0; b < 4; b++) begin
                for (int k = 0; k < 5; k++) begin
                    if (k < ROW_COEFS) begin
                        addresses.push_back(REG_ROW_COEF + 12'(32 * b + 4 * k));
                        masks.push_back(32'hFFF);
                    end
                    addresses.push_back(REG_COL_COEF + 12'(32 * b + 4 * k));
                    masks.push_back(32'hFFF);
                end
            end
            foreach (addresses[i]) begin
                write_ok(addresses[i], 32'hFFFF_FFFF);
                read_expect(addresses[i], masks[i]);
                value = random_word(STREAM_TEST);
                write_ok(addresses[i], value);
                read_expect(addresses[i], value & masks[i]);
            end
            write_ok(REG_CONTROL, 32'hFFFF_FFFE);
            read_expect(REG_CONTROL, 32'h0);
            read_expect(REG_STATUS, 32'h0);

            step = "read-only registers keep their value";
            axi_write(REG_ORDER_COUNT, 32'hFFFF_FFFF, response);
            read_expect(REG_ORDER_COUNT, 32'h0);
            window_write(1, 77, 60'h123_4567_89AB_CDEF);
            window_read(1, 77, word);
            if (word !== 60'h123_4567_89AB_CDEF) fail($sformatf("window word reads %h", word));
            axi_write(REG_WIN_RDATA_HI, 32'hFFFF_FFFF, response);
            axi_write(REG_WIN_RDATA_LO, 32'hFFFF_FFFF, response);
            read_expect(REG_WIN_RDATA_HI, 32'h123_4567);

            step = "unmapped and unaligned addresses";
            addresses = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h110, 12'h130, 12'h170, 12'h114, 12'h118, 12'h11C, 12'h134, 12'h174,
                          12'h180, 12'h1FC, 12'h214, 12'h27C, 12'h280, 12'h2FC, 12'h300, 12'h400, 12'h7FC, 12'h800, 12'hFFC,
                          12'h001, 12'h002, 12'h003, 12'h006, 12'h00D, 12'h011, 12'h029, 12'h02E, 12'h102, 12'h203};
            write_ok(REG_STRIPE_HEIGHT, 32'h21);
            write_ok(REG_ROW_COEF, 32'h345);
            foreach (addresses[i]) begin
                read_slverr(addresses[i]);
                write_slverr(addresses[i], 32'hFFFF_FFFF);
            end
            read_status(status);
            if (status !== 32'h0) fail($sformatf("STATUS %h after writes to unmapped addresses", status));
            read_expect(REG_STRIPE_HEIGHT, 32'h21);
            read_expect(REG_ROW_COEF, 32'h345);
            window_read(1, 77, word);
            if (word !== 60'h123_4567_89AB_CDEF) fail("a write to an unaligned address changed a weight word");

            step = "weight window";
            load_scenario("probe");
            program_weights();
            check_weights(scenario_tiles);
            for (int i = 0; i < 4; i++) begin
                words[i] = {random_word(STREAM_TEST), random_word(STREAM_TEST)};
                window_write(i % 2, 252 + i, words[i]);
            end
            for (int i = 3; i >= 0; i--) begin
                window_read(i % 2, 252 + i, word);
                if (word !== words[i]) fail($sformatf("weight tile %0d reads %h, expected %h", 252 + i, word, words[i]));
            end
            write_ok(REG_WIN_WDATA_HI, 32'hF000_0000 | {4'b0, words[3][59:32]});
            read_expect(REG_WIN_WDATA_HI, {4'b0, words[3][59:32]});

            window_read(0, 5, word);

            step = "illegal heights, and a start while busy";
            addresses = '{12'd0, 12'd1, 12'd129, 12'd255};
            foreach (addresses[i]) begin
                write_ok(REG_STRIPE_HEIGHT, {20'b0, addresses[i]});
                write_ok(REG_CONTROL, 32'h1);
                read_expect(REG_STATUS, 32'h400);
                clear_flags();
                read_expect(REG_STATUS, 32'h0);
            end
            write_ok(REG_STRIPE_HEIGHT, 32'd128);
            write_ok(REG_CONTROL, 32'h1);
            read_expect(REG_STATUS, 32'h001);
            write_ok(REG_CONTROL, 32'h1);
            read_expect(REG_STATUS, 32'h401);
            write_slverr(12'h005, 32'h400);
            read_expect(REG_STATUS, 32'h401);

            step = "a long core reset ends the stripe; the window refuses access meanwhile";
            @(negedge core_clk);
            core_rst_n = 1'b0;
            source_flush_count++;
            density_flush_count++;
            limit_epoch_active = 1'b0;
            wait_cycles(12);
            read_expect(REG_STATUS, 32'h002, 32'h002);
            write_slverr(REG_WIN_WDATA_HI, 32'h0AAA_AAAA);
            read_expect(REG_WIN_WDATA_HI, {4'b0, words[3][59:32]});
            read_slverr(REG_WIN_RDATA_LO);
            read_expect(REG_WIN_RDATA_HI, {4'b0, word[59:32]});
            write_slverr(REG_CONTROL, 32'h1);
            read_expect(REG_STATUS, 32'h002);
            @(negedge core_clk);
            core_rst_n = 1'b1;
            limit_must_be_low = 1'b1;
            wait_core_out_of_reset();
            read_expect(REG_STATUS, 32'h0);
            read_expect(REG_STRIPE_HEIGHT, 32'd128);
            window_read(0, 5, word);
            if (word !== weight_mem[10]) fail("weight word changed by a core reset");

            step = "probe stripe: start while busy, later register writes and window accesses change nothing";
            @(negedge core_clk);
            axi_gaps = 1'b0;
            program_config();
            set_floor(0);
            start_stripe(0);
            write_ok(REG_CONTROL, 32'h1);
            read_expect(REG_STATUS, 32'h401);
            @(negedge core_clk);
            shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 0, 0, pool_pair(0, 2)));
            wait_shots_idle();
            write_ok(REG_STRIPE_HEIGHT, 32'd7);
            write_ok(REG_ORIGIN_X, 32'h00_1000);
            write_ok(REG_ORIGIN_Y, 32'h00_2000);
            write_ok(REG_PITCH, 32'h0000);
            for (int b = 0; b < 4; b++) begin
                for (int k = 0; k < 5; k++) begin
                    if (k < ROW_COEFS) write_ok(REG_ROW_COEF + 12'(32 * b + 4 * k), random_word(STREAM_TEST));
                    write_ok(REG_COL_COEF + 12'(32 * b + 4 * k), random_word(STREAM_TEST));
                end
            end
            write_ok(REG_WIN_ADDR, 32'd3);
            write_slverr(REG_WIN_WDATA_HI, 32'h0555_5555);
            read_expect(REG_WIN_WDATA_HI, {4'b0, words[3][59:32]});
            read_slverr(REG_WIN_RDATA_LO);
            read_expect(REG_WIN_RDATA_HI, {4'b0, word[59:32]});
            density_load(scenario_height, 1'b0);
            queue_stripe_shots(1'b1, 1);
            finish_stripe();
            check_weights(2);

            step = "write one to clear, per flag";
            read_expect(REG_STATUS, 32'h500);
            read_expect(REG_ORDER_COUNT, 32'd1);
            write_ok(REG_STATUS, 32'h0000_0003);
            read_expect(REG_STATUS, 32'h500);
            write_ok(REG_STATUS, 32'h0000_0100);
            read_expect(REG_STATUS, 32'h400);
            write_ok(REG_STATUS, 32'hFFFF_FBFF);
            read_expect(REG_STATUS, 32'h400);
            write_ok(REG_STATUS, 32'h0000_0400);
            read_expect(REG_STATUS, 32'h0);

            step = "a write and a read offered together: the write goes first";
            value = random_word(STREAM_TEST) & 32'hFF_FFFF;
            @(negedge core_clk);
            axi_response_delay = 8;
            fork
                axi_write_post(REG_ORIGIN_Y, value);
                axi_read_post(REG_ORIGIN_Y);
            join
            begin
                longint handshake;
                axi_write_wait(response, handshake);
                axi_read_wait(response, status);
                if (status !== value) fail($sformatf("read offered with a write returned %h, expected the new value %h", status, value));
            end
            @(negedge core_clk);
            axi_response_delay = 0;
        endtask

        static task automatic test_framing();
            int faults [$];
            int codes [$];
            logic [31:0] status;

            load_scenario("probe");
            program_config();
            program_weights();
            set_floor(0);
            step = "framing faults: reserved bits, column, tlast and tuser, each beat still used as its node";
            faults = '{0, 37, 70, 100, 127, 150, 256, 300, 383, 511};
            codes = '{FAULT_USER, FAULT_RESERVED, FAULT_RESERVED_TOP, FAULT_COLUMN, FAULT_LAST, FAULT_LAST, FAULT_USER,
                      FAULT_COLUMN | FAULT_LAST, FAULT_RESERVED | FAULT_USER, FAULT_LAST};
            @(negedge core_clk);
            density_extra = 1'b1;
            start_stripe(0);
            density_load(scenario_height, 1'b0);
            foreach (faults[i]) density_fault[faults[i]] = codes[i];
            queue_stripe_shots(1'b1, 0);
            foreach (faults[i]) begin
                while (density_taken <= faults[i]) begin
                    @(negedge core_clk);
                    if (cycle > 200000) finish_fail("density stopped during the framing test");
                end
                wait_cycles(12);
                read_status(status);
                if (!status[STATUS_FRAMING_ERROR]) fail($sformatf("FRAMING_ERROR not set by the fault %0d at beat %0d", codes[i], faults[i]));
                write_ok(REG_STATUS, 32'h200);
                read_status(status);
                if (status[STATUS_FRAMING_ERROR]) fail("FRAMING_ERROR not cleared");
                if (i + 1 < faults.size() && density_taken < faults[i + 1] - 1) begin
                    while (density_taken < faults[i + 1] - 1) @(negedge core_clk);
                    read_status(status);
                    if (status[STATUS_FRAMING_ERROR]) fail($sformatf("FRAMING_ERROR set by a correct beat before beat %0d", faults[i + 1]));
                end
            end
            finish_stripe();
            read_expect(REG_STATUS, 32'h0);
            $display("framing: %0d faults, %0d shots checked", faults.size(), shots_delivered);
        endtask

        static task automatic mid_traffic_reset(int kind, output logic [31:0] expected_origin_y);
            logic [2:0] response;
            logic [31:0] data;
            longint handshake;
            int delay;
            int flushes;

            delay = random_range(STREAM_TEST, 300, 6000);
            $display("reset after %0d cycles of traffic", delay);
            register_traffic(delay, 1'b1);

            // a write and a read in flight when the reset starts, then both offered continuously from inside the reset
            axi_write_post(REG_ORIGIN_X, config_mem[1]);
            axi_read_post(REG_STATUS);
            expected_origin_y = random_word(STREAM_TEST) & 32'hFF_FFFF;
            flushes = source_flush_count;
            fork
                reset_pulse(kind, 1'b1);
                begin
                    if (kind != RESET_CORE) begin
                        wait_cycles(3);
                        fork
                            axi_write_post(REG_ORIGIN_Y, expected_origin_y, 1'b1);
                            axi_read_post(REG_ORIGIN_Y, 1'b1);
                        join
                    end
                end
                begin
                    if (kind != RESET_CTRL) begin
                        wait (source_flush_count > flushes && source_flush_done == source_flush_count);
                        wait_cycles(2);
                        shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 0, 0, {64'h1234_5678_9ABC_DEF0, 64'h0}));
                        density_load(scenario_height, 1'b1);
                    end
                end
            join
            axi_write_wait(response, handshake);
            axi_read_wait(response, data);
            if (kind != RESET_CORE) begin
                axi_write_wait(response, handshake);
                if (response != RESP_OKAY) fail($sformatf("first write after the reset: response %0d", response));
                axi_read_wait(response, data);
                if (response != RESP_OKAY || data !== expected_origin_y) fail($sformatf("first read after the reset returned %h, expected %h", data, expected_origin_y));
            end
        endtask

        static task automatic test_core_reset();
            logic [31:0] origin;

            load_scenario("sa");
            program_config();
            program_weights();
            set_floor(0);
            start_stripe(0);
            density_load(scenario_height, 1'b0);
            @(negedge core_clk);
            density_fault[5] = FAULT_COLUMN;
            shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 2, 0, pool_pair(2, 0)));
            queue_stripe_shots(1'b1, 1);
            write_ok(REG_CONTROL, 32'h1);
            while (density_taken <= 5) @(negedge core_clk);
            wait_cycles(12);
            read_expect(REG_STATUS, 32'h701);

            mid_traffic_reset(RESET_CORE, origin);

            step = "the first shot after the reset is taken and passes unchanged";
            wait_shots_idle();
            read_expect(REG_STATUS, 32'h100);
            read_expect(REG_ORDER_COUNT, 32'd1);
            check_config_registers();
            check_weights(2);

            // the kept registers and weights run the stripe again; its first beat was offered since the reset
            @(negedge core_clk);
            density_fault.delete();
            set_floor(0);
            start_stripe(2);
            queue_stripe_shots(1'b1, 1);
            finish_stripe();

            load_scenario("probe");
            program_weights();
            sweep_window_write(RESET_CORE);
            sweep_window_read(RESET_CORE);
            sweep_start(RESET_CORE);

            // lengths 4 to 11 end the reset at every cycle of an eight-cycle node interval
            step = "core resets of 4 to 11 cycles after a finished stripe";
            clear_flags();
            set_floor(0);
            start_stripe(1);
            queue_stripe_shots(1'b0, 1);
            finish_stripe();
            set_floor(0);
            for (int length = 4; length <= 11; length++) begin
                step = $sformatf("core reset of %0d cycles after a finished stripe, a shot offered in the first cycle after it", length);
                reset_pulse(RESET_CORE, 1'b1, length);
                push_entry(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 0, 0, pool_pair(0, length), 3));
                wait_shots_idle();
                if (tag_accept_cycle[3] != core_reset_edge + length + 3) begin
                    fail($sformatf("shot offered in the first cycle after a core reset of %0d cycles taken %0d edges after the reset began, expected %0d",
                                   length, tag_accept_cycle[3] - core_reset_edge, length + 3));
                end
                wait_cycles(40);
            end
            read_expect(REG_ORDER_COUNT, 32'd1);
            read_expect(REG_STATUS, 32'h100);
        endtask

        static task automatic test_ctrl_reset();
            logic [31:0] origin;
            logic [11:0] addresses [$];

            load_scenario("sa");
            program_config();
            program_weights();
            set_floor(0);
            @(negedge core_clk);
            axi_gaps = 1'b1;
            start_stripe(1);
            @(negedge core_clk);
            shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 2, 0, pool_pair(2, 0)));
            queue_stripe_shots(1'b1, 1);

            mid_traffic_reset(RESET_CTRL, origin);

            step = "control registers are back to zero, the stripe goes on with its shadow registers";
            addresses = '{REG_CONTROL, REG_STRIPE_HEIGHT, REG_ORIGIN_X, REG_PITCH, REG_WIN_ADDR, REG_WIN_WDATA_LO, REG_WIN_WDATA_HI};
            foreach (addresses[i]) read_expect(addresses[i], 32'h0);
            for (int b = 0; b < 4; b++) begin
                for (int k = 0; k < 5; k++) begin
                    if (k < ROW_COEFS) read_expect(REG_ROW_COEF + 12'(32 * b + 4 * k), 32'h0);
                    read_expect(REG_COL_COEF + 12'(32 * b + 4 * k), 32'h0);
                end
            end
            read_expect(REG_ORIGIN_Y, origin);
            finish_stripe();
            read_expect(REG_STATUS, 32'h100);
            read_expect(REG_ORDER_COUNT, 32'd1);

            @(negedge core_clk);
            axi_gaps = 1'b0;
            load_scenario("probe");
            program_weights();
            sweep_window_write(RESET_CTRL);
            sweep_start(RESET_CTRL);
        endtask

        static task automatic test_both_resets();
            logic [31:0] origin;

            load_scenario("sa");
            program_config();
            program_weights();
            set_floor(0);
            start_stripe(1);
            @(negedge core_clk);
            shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 2, 0, pool_pair(2, 0)));
            queue_stripe_shots(1'b1, 1);

            mid_traffic_reset(RESET_BOTH, origin);

            wait_shots_idle();
            read_expect(REG_STATUS, 32'h100);
            read_expect(REG_ORDER_COUNT, 32'd1);
            read_expect(REG_STRIPE_HEIGHT, 32'h0);
            read_expect(REG_ORIGIN_Y, origin);
            check_weights(2);

            program_config();
            set_floor(0);
            start_stripe(2);
            queue_stripe_shots(1'b1, 1);
            finish_stripe();

            load_scenario("probe");
            program_weights();
            sweep_window_write(RESET_BOTH);
            sweep_start(RESET_BOTH);
        endtask

        // shots between stripes

        static task automatic test_stripe_gap();
            logic [31:0] status;

            step = "stripe A ends with its floor at 127";
            load_scenario("probe");
            program_config();
            program_weights();
            set_floor(0);
            start_stripe(1);
            queue_stripe_shots(1'b0, 1);
            finish_stripe();
            read_expect(REG_STATUS, 32'h0);
            read_expect(REG_ORDER_COUNT, 32'd0);

            // the monitor holds the valid low and the limit at row H-1 from two edges after the floor of 127
            step = "next stripe's first floor presented with no start: the valid stays low, a shot offered anyway is not in order";
            set_floor(0);
            wait_cycles(20);
            if (shot_in_row_limit_valid !== 1'b0) fail($sformatf("limit %0d valid %b between stripes after the floor fell to 0", shot_in_row_limit, shot_in_row_limit_valid));
            push_entry(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 0, 0, pool_pair(0, 0)));
            wait_shots_idle();
            read_expect(REG_ORDER_COUNT, 32'd1);
            read_expect(REG_STATUS, 32'h100);
            write_ok(REG_STATUS, 32'h100);

            step = "stripe B from the floor of 0, in order once its rows are written";
            start_stripe(1);
            read_expect(REG_ORDER_COUNT, 32'd0);
            @(negedge core_clk);
            for (int index = 0; index < 4; index++) begin
                shot_program.push_back(shot_entry(WAIT_LIMIT, EXPECT_IN_ORDER, 0, 0, pool_pair(0, index)));
            end
            wait_density_done();
            wait_limit(scenario_height - 1);
            wait_shots_idle();

            // with every row written no field write lowers shot_in_ready, so the shot is taken at the
            // edge that first samples the lowered floor
            step = "a shot taken at the edge that lowers the floor is not in order, the next one at that floor is";
            set_floor(1);
            begin
                entry_t entry;
                entry = shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 1, 0, pool_pair(1, 0));
                entry.lowers = 1'b1;
                push_entry(entry);
            end
            push_entry(shot_entry(WAIT_NONE, EXPECT_IN_ORDER, 1, 0, pool_pair(1, 1)));
            wait_shots_idle();

            step = "a shot taken with the floor at 127 is not in order";
            push_entry(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 1, 127, pool_pair(1, 2)));
            finish_stripe();
            read_expect(REG_ORDER_COUNT, 32'd2);
            read_expect(REG_STATUS, 32'h100);
            clear_flags();

            step = "a stripe started with the floor still at 127 has no valid limit";
            start_stripe(1);
            wait_density_done();
            push_entry(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 0, 127, pool_pair(0, 3)));
            finish_stripe();
            read_expect(REG_ORDER_COUNT, 32'd1);
            read_expect(REG_STATUS, 32'h100);
            clear_flags();
            $display("stripe gap: %0d shots, %0d not in order", shots_accepted, order_errors_seen);
        endtask

        // A write posted at negedge post_at, with core_rst_n low for length cycles from negedge reset_at
        // (no reset when negative). Both count from a negedge that a control edge follows.
        static task automatic write_across_core_reset(logic [11:0] address, logic [31:0] data, int post_at, int reset_at, int length, bit read = 1'b0);
            axi_request_t request;
            int last;
            @(negedge core_clk);
            if (ctrl_clk) @(negedge core_clk);
            last = (reset_at >= 0 && reset_at + length > post_at) ? reset_at + length : post_at;
            for (int t = 0; t <= last; t++) begin
                if (t == post_at) begin
                    request.address = address;
                    request.data = data;
                    request.keep = 1'b0;
                    if (read) read_requests.push_back(request);
                    else write_requests.push_back(request);
                end
                if (t == reset_at) begin
                    core_rst_n = 1'b0;
                    core_reset_edge = cycle;
                    limit_epoch_active = 1'b0;
                end
                if (reset_at >= 0 && t == reset_at + length) begin
                    core_rst_n = 1'b1;
                    limit_must_be_low = 1'b1;
                end
                if (t < last) @(negedge core_clk);
            end
        endtask

        // A write taken target edges after the reset begins is posted this late, in whole control
        // cycles so that its lead stays the same.
        static function automatic int post_delay(int lead, int target);
            return (target > lead) ? ((target - lead + 1) / 2) * 2 : 0;
        endfunction

        // cycles from the post to the edge that takes an aligned write, with no reset
        static task automatic write_lead(logic [11:0] address, logic [31:0] data, int cycles, output int lead, input bit read = 1'b0);
            axi_result_t result;
            longint posted;
            @(negedge core_clk);
            if (!ctrl_clk) @(negedge core_clk);
            posted = cycle + 1;
            write_across_core_reset(address, data, 0, -1, 0, read);
            if (read) axi_read_result(result);
            else axi_write_result(result);
            if (result.response != RESP_OKAY) fail($sformatf("write of %h to %h: response %0d", data, address, result.response));
            if (result.completed - result.handshake != 64'(cycles)) begin
                fail($sformatf("write of %h to %h answered %0d cycles after it was taken, expected %0d", data, address, result.completed - result.handshake, cycles));
            end
            lead = int'(longint'(result.handshake) - posted);
        endtask

        // START around a core reset

        // edges, counted from the first one with core_rst_n low, at which a read sees STATUS.CORE_RESET
        static task automatic core_reset_reads(int length, int lead);
            axi_result_t result;
            int edge_offset;
            core_reset_read_first = -100;
            core_reset_read_last = -100;
            for (int target = -2; target <= length + 6; target++) begin
                step = $sformatf("STATUS read %0d edges after a core reset of %0d cycles began", target, length);
                write_across_core_reset(REG_STATUS, 32'h0, post_delay(lead, target), post_delay(lead, target) + lead - target, length, 1'b1);
                axi_read_result(result);
                edge_offset = int'(longint'(result.handshake) - core_reset_edge);
                if (edge_offset != target) fail($sformatf("read taken %0d edges after the reset began, meant %0d", edge_offset, target));
                if (result.response != RESP_OKAY || (result.data !== 32'h0 && result.data !== 32'h2)) begin
                    fail($sformatf("STATUS read %0d edges after a core reset began: response %0d, data %h", edge_offset, result.response, result.data));
                end
                if (result.data[STATUS_CORE_RESET]) begin
                    if (core_reset_read_first < -2) core_reset_read_first = edge_offset;
                    else if (core_reset_read_last != edge_offset - 1) fail("STATUS.CORE_RESET rose twice in one core reset");
                    core_reset_read_last = edge_offset;
                end
                wait_core_out_of_reset();
            end
        endtask

        static task automatic start_across_reset(int length, int lead, int target, int status_first, int status_last, ref int refused, ref int started, ref int ended);
            axi_result_t result;
            logic [31:0] status;
            int edge_offset;
            int taken_before;
            longint released;

            step = $sformatf("start %0d edges after a core reset of %0d cycles began", target, length);
            density_load(scenario_height, 1'b1);
            write_across_core_reset(REG_CONTROL, 32'h1, post_delay(lead, target), post_delay(lead, target) + lead - target, length);
            axi_write_result(result);
            edge_offset = int'(longint'(result.handshake) - core_reset_edge);
            if (edge_offset != target) fail($sformatf("start taken %0d edges after the reset began, meant %0d", edge_offset, target));
            if (result.completed - result.handshake > 8) fail($sformatf("start answered %0d cycles after it was taken", result.completed - result.handshake));
            while (core_rst_n !== 1'b1) @(negedge core_clk);
            released = cycle;
            wait_core_out_of_reset();
            taken_before = density_taken;
            while (cycle < released + 64) @(negedge core_clk);
            read_status(status);

            // a start whose command reaches the core in its reset, or taken while CORE_RESET reads 1, is refused
            if ((edge_offset >= 1 && edge_offset <= length) || (edge_offset >= status_first && edge_offset <= status_last)) begin
                if (result.response != RESP_SLVERR) fail($sformatf("start taken %0d edges into a core reset of %0d cycles: response %0d, expected SLVERR", edge_offset, length, result.response));
                if (status !== 32'h0) fail($sformatf("STATUS %h after a start refused in a core reset", status));
                if (density_taken != 0) fail($sformatf("%0d density beats taken after a start refused in a core reset", density_taken));
                refused++;
            end else if (edge_offset > length) begin
                if (result.response != RESP_OKAY) fail($sformatf("start taken %0d edges after a core reset of %0d cycles began: response %0d, expected OKAY", edge_offset, length, result.response));
                if (status !== 32'h1) fail($sformatf("STATUS %h after a start taken %0d edges after the core reset began, expected 0x1", status, edge_offset));
                if (density_taken == 0) fail("no density beat taken by the stripe started after the reset");
                if (edge_offset > length + 2 && result.completed - result.handshake != 4) begin
                    fail($sformatf("start after the reset answered %0d cycles after it was taken, expected 4", result.completed - result.handshake));
                end
                started++;
            end else begin
                // taken before the reset reached the core: started, then ended by the reset
                if (result.response != RESP_OKAY) fail($sformatf("start taken %0d edges before a core reset: response %0d, expected OKAY", -edge_offset, result.response));
                if (status !== 32'h0) fail($sformatf("STATUS %h after a start ended by a core reset", status));
                if (density_taken != taken_before) fail("density beat taken after the core reset that ended the stripe");
                ended++;
            end

            @(negedge core_clk);
            density_flush_count++;
            if (status[STATUS_BUSY]) begin
                reset_pulse(RESET_CORE, 1'b1);
                wait_core_out_of_reset();
            end
            clear_flags();
            read_expect(REG_STATUS, 32'h0);
        endtask

        static task automatic test_start_in_reset();
            int lead;
            int read_lead;
            int status_first;
            int status_last;
            int refused;
            int started;
            int ended;
            int lengths [2];

            step = "start with no reset: answered one control cycle after it is taken, BUSY reads 1";
            load_scenario("probe");
            program_config();
            set_floor(127);
            write_lead(REG_CONTROL, 32'h0, 2, lead);
            write_lead(REG_STATUS, 32'h0, 2, read_lead, 1'b1);
            read_expect(REG_STATUS, 32'h0);
            write_timed(REG_CONTROL, 32'h1, RESP_OKAY, 4);
            read_expect(REG_STATUS, 32'h1);
            write_timed(REG_CONTROL, 32'h1, RESP_OKAY, 4);
            read_expect(REG_STATUS, 32'h401);
            reset_pulse(RESET_CORE, 1'b1);
            wait_core_out_of_reset();
            read_expect(REG_STATUS, 32'h0);

            lengths = '{12, 4};
            foreach (lengths[i]) begin
                core_reset_reads(lengths[i], read_lead);
                status_first = core_reset_read_first;
                status_last = core_reset_read_last;
                if (status_first < -2) fail($sformatf("STATUS.CORE_RESET never read 1 in a core reset of %0d cycles", lengths[i]));
                refused = 0;
                started = 0;
                ended = 0;
                for (int target = -4; target <= lengths[i] + 5; target++) begin
                    start_across_reset(lengths[i], lead, target, status_first, status_last, refused, started, ended);
                end
                $display("start across a core reset of %0d cycles: CORE_RESET read 1 %0d to %0d edges after it began; %0d started and ended by it, %0d refused, %0d started after it",
                         lengths[i], status_first, status_last, ended, refused, started);
                if (started == 0) fail("no start taken after the core reset");
            end
        endtask

        // AXI writes and reads withdrawn at a control reset

        static task automatic control_reset_after(ref bit withdrawn);
            longint deadline;
            deadline = cycle + 200;
            while (!withdrawn) begin
                @(negedge core_clk);
                if (cycle > deadline) finish_fail("the transfer was not withdrawn");
            end
            ctrl_rst_n = 1'b0;
            repeat (4) @(posedge ctrl_clk);
            @(negedge core_clk);
            ctrl_rst_n = 1'b1;
            wait_cycles(4);
        endtask

        static task automatic withdrawn_write(logic [11:0] address, logic [31:0] data, int offers);
            axi_result_t result;
            @(negedge core_clk);
            write_withdrawn = 1'b0;
            write_withdraw_at = offers - 1;
            axi_write_post(address, data);
            control_reset_after(write_withdrawn);
            write_withdraw_at = 0;
            axi_write_result(result);
            if (result.response != RESP_ABANDONED || result.handshake != '1) fail($sformatf("withdrawn write of %h to %h was taken", data, address));
            if (!write_withdrawn_ready) fail("axi_awready and axi_wready not high at the edge after the valids were withdrawn");
        endtask

        static task automatic test_withdrawn_write();
            axi_result_t result;
            logic [31:0] data;
            logic [59:0] word;
            logic [59:0] fresh;
            logic [59:0] other;
            int offers;

            step = "edges from offer to handshake";
            load_scenario("probe");
            program_config();
            set_floor(127);
            @(negedge core_clk);
            axi_gaps = 1'b0;
            write_ok(REG_ORIGIN_X, config_mem[1]);
            offers = write_offers_taken;
            read_ok(REG_STATUS, data);
            if (offers < 2 || read_offers_taken < 2) finish_fail($sformatf("write taken at offer edge %0d, read at %0d, no edge to withdraw at", offers, read_offers_taken));

            step = "START withdrawn at a control reset";
            density_load(scenario_height, 1'b0);
            withdrawn_write(REG_CONTROL, 32'h1, offers);
            wait_cycles(40);
            read_ok(REG_STATUS, data);
            if (data !== 32'h0 || density_taken != 0) fail($sformatf("STATUS %h and %0d density beats taken after a withdrawn start", data, density_taken));
            @(negedge core_clk);
            density_flush_count++;
            if (data[STATUS_BUSY]) begin
                reset_pulse(RESET_CORE, 1'b1);
                wait_core_out_of_reset();
            end
            read_expect(REG_STRIPE_HEIGHT, 32'h0);

            step = "STATUS clear of START_ERROR withdrawn at a control reset";
            write_ok(REG_CONTROL, 32'h1);
            read_expect(REG_STATUS, 32'h400);
            withdrawn_write(REG_STATUS, 32'h400, offers);
            read_expect(REG_STATUS, 32'h400);
            clear_flags();
            read_expect(REG_STATUS, 32'h0);

            step = "WIN_WDATA_HI write withdrawn at a control reset";
            word = {random_word(STREAM_TEST), random_word(STREAM_TEST)};
            fresh = ~word;
            window_write(0, 210, word);
            write_ok(REG_WIN_WDATA_LO, fresh[31:0]);
            withdrawn_write(REG_WIN_WDATA_HI, {4'b0, fresh[59:32]}, offers);
            read_expect(REG_WIN_WDATA_HI, 32'h0);
            read_expect(REG_WIN_WDATA_LO, 32'h0);
            window_read(0, 210, other);
            if (other !== word) fail($sformatf("weight word reads %h after a withdrawn write, expected the old %h", other, word));

            // WIN_RDATA_HI keeps the word fetched before, or is cleared by the reset
            step = "WIN_RDATA_LO read withdrawn at a control reset";
            window_write(1, 211, 60'h0FE_DCBA_7654_3210);
            window_read(0, 210, other);
            write_ok(REG_WIN_ADDR, 32'h1D3);
            @(negedge core_clk);
            read_withdrawn = 1'b0;
            read_withdraw_at = read_offers_taken - 1;
            axi_read_post(REG_WIN_RDATA_LO);
            control_reset_after(read_withdrawn);
            read_withdraw_at = 0;
            axi_read_result(result);
            if (result.response != RESP_ABANDONED || result.handshake != '1) fail("withdrawn read of WIN_RDATA_LO was taken");
            if (!read_withdrawn_ready) fail("axi_arready not high at the edge after the valid was withdrawn");
            read_ok(REG_WIN_RDATA_HI, data);
            if (data !== 32'h0 && data !== {4'b0, word[59:32]}) fail($sformatf("WIN_RDATA_HI reads %h after a withdrawn read", data));
            window_read(1, 211, other);
            if (other !== 60'h0FE_DCBA_7654_3210) fail($sformatf("weight word reads %h after a withdrawn read", other));
            window_write(0, 210, fresh);
            window_read(0, 210, other);
            if (other !== fresh) fail($sformatf("weight word reads %h, expected %h", other, fresh));
        endtask

        // window write cut by a core reset

        static task automatic test_window_in_reset();
            axi_result_t result;
            logic [59:0] known [0:1];
            logic [59:0] fresh;
            logic [59:0] word;
            int lead;
            int bank;
            int edge_offset;
            int written;
            int refused;

            step = "window write with no reset: answered three control cycles after it is taken";
            for (bank = 0; bank < 2; bank++) begin
                known[bank] = {random_word(STREAM_TEST), random_word(STREAM_TEST)};
                window_write(bank, 230, known[bank]);
            end
            write_ok(REG_WIN_ADDR, 32'd230);
            write_ok(REG_WIN_WDATA_LO, known[0][31:0]);
            write_lead(REG_WIN_WDATA_HI, {4'b0, known[0][59:32]}, 8, lead);

            written = 0;
            refused = 0;
            for (int target = -10; target <= 8; target++) begin
                step = $sformatf("window write taken %0d edges after a core reset of 4 cycles began", target);
                bank = target & 1;
                fresh = ~known[bank] ^ {28'(random_word(STREAM_TEST)) & 28'h0F0F0F0, 32'(random_word(STREAM_TEST)) & 32'h0F0F0F0F};
                write_ok(REG_WIN_ADDR, {23'b0, 1'(bank), 8'd230});
                write_ok(REG_WIN_WDATA_LO, fresh[31:0]);
                write_across_core_reset(REG_WIN_WDATA_HI, {4'b0, fresh[59:32]}, post_delay(lead, target), post_delay(lead, target) + lead - target, 4);
                axi_write_result(result);
                edge_offset = int'(longint'(result.handshake) - core_reset_edge);
                if (edge_offset != target) fail($sformatf("window write taken %0d edges after the reset began, meant %0d", edge_offset, target));
                if (result.completed - result.handshake > 8) fail($sformatf("window write answered %0d cycles after it was taken", result.completed - result.handshake));
                wait_core_out_of_reset();
                window_read(bank, 230, word);
                if (result.response == RESP_OKAY && word !== fresh) begin
                    fail($sformatf("window write taken %0d edges after the core reset began: OKAY, word %h, expected the new %h", edge_offset, word, fresh));
                end else if (result.response == RESP_SLVERR && word !== known[bank]) begin
                    fail($sformatf("window write taken %0d edges after the core reset began: SLVERR, word %h, expected the old %h", edge_offset, word, known[bank]));
                end else if (result.response != RESP_OKAY && result.response != RESP_SLVERR) begin
                    fail($sformatf("window write taken %0d edges after the core reset began: response %0d", edge_offset, result.response));
                end
                if (result.response == RESP_OKAY) written++;
                else refused++;
                known[bank] = word;
                window_read(1 - bank, 230, word);
                if (word !== known[1 - bank]) fail($sformatf("the other bank's word changed to %h", word));
            end
            if (written == 0 || refused == 0) fail($sformatf("%0d writes done and %0d refused: the sweep missed the reset", written, refused));
            $display("window write across a core reset of 4 cycles: edges -10 to 8, %0d written with OKAY, %0d refused with SLVERR", written, refused);
        endtask

        // partial sums above 2^24 - 1

        static task automatic checked_stripe(string name);
            load_scenario(name);
            program_config();
            program_weights();
            set_floor(0);
            start_stripe(1);
            queue_stripe_shots(1'b1, 1);
            finish_stripe();
        endtask

        // OVERFLOW may still be clear while BUSY is high, but once it reads 1 it must stay set
        static task automatic watch_overflow();
            logic [31:0] status;
            bit seen;
            seen = 1'b0;
            status = 32'h1;
            while (status[STATUS_BUSY]) begin
                wait_cycles(random_range(STREAM_TEST, 40, 160));
                read_status(status);
                if (seen && !status[STATUS_OVERFLOW]) fail("OVERFLOW fell during the stripe that set it");
                seen = seen | status[STATUS_OVERFLOW];
                if (cycle > 200000) finish_fail("the overflowing stripe does not complete");
            end
        endtask

        static task automatic core_reset_long();
            @(negedge core_clk);
            core_rst_n = 1'b0;
            source_flush_count++;
            density_flush_count++;
            limit_epoch_active = 1'b0;
            wait_cycles(12);
            read_expect(REG_STATUS, 32'h2);
            @(negedge core_clk);
            core_rst_n = 1'b1;
            limit_must_be_low = 1'b1;
            wait_core_out_of_reset();
        endtask

        // One stripe of the full-scale scenario with a clear of OVERFLOW taken about offset cycles
        // after the last density beat. The clear's handshake lands on a control edge, so the parity
        // of the first density beat decides which offsets can be reached.
        static task automatic clear_trial(int offset, int parity, inout int lead, output int actual, output bit flag);
            logic [31:0] status;
            logic [2:0] response;
            longint handshake;
            longint posted;
            longint target;

            start_stripe(0);
            while (cycle % 2 != parity) @(negedge core_clk);
            density_load(scenario_height, 1'b0);
            while (density_taken < density_beats - 1) @(negedge core_clk);
            target = density_last_take + 8 + offset - lead;
            while (cycle < target) @(negedge core_clk);
            posted = cycle;
            axi_write_post(REG_STATUS, 32'h800);
            axi_write_wait(response, handshake);
            if (response != RESP_OKAY) fail($sformatf("clear of OVERFLOW: response %0d", response));
            lead = int'(handshake - posted);
            finish_stripe();
            actual = int'(handshake - density_last_take);
            read_status(status);
            flag = status[STATUS_OVERFLOW];
            if ((status & ~32'h800) != 32'h0) fail($sformatf("STATUS %h after a stripe of the clear sweep", status));
        endtask

        // The last saturating write-back of the stripe follows the last density beat by a latency
        // that the ports do not show, so the sweep finds the latest clear that still leaves the flag
        // set. A clear at that write-back's own edge is among the trials, but cannot be told apart.
        static task automatic sweep_overflow_clear();
            localparam int NONE = 100000;
            int lead;
            int actual;
            int low;
            int high;
            int offset;
            int trials;
            bit flag;

            lead = 4;
            low = -NONE;
            high = NONE;
            trials = 0;
            while (trials < 24 && high - low > 1) begin
                if (trials == 0) offset = -4;
                else if (high == NONE) offset = (low < 8) ? 8 : 2 * low;
                else offset = (low + high) / 2;
                step = $sformatf("clear of OVERFLOW about %0d cycles after the last density beat", offset);
                clear_trial(offset, trials % 2, lead, actual, flag);
                trials++;
                if (trials == 1 && !flag) fail("a clear taken before the last density beat lost the overflow of the last rows");
                if (flag && actual >= high) fail($sformatf("OVERFLOW set after a clear %0d cycles after the last beat, cleared by one at %0d", actual, high));
                if (!flag && actual <= low) fail($sformatf("OVERFLOW cleared by a clear %0d cycles after the last beat, set after one at %0d", actual, low));
                if (flag && actual > low) low = actual;
                if (!flag && actual < high) high = actual;
                if (high == NONE && low > 4000) finish_fail("OVERFLOW still set after clears long after the last density beat");
            end
            if (high - low != 1) fail($sformatf("clear sweep ends between %0d and %0d cycles", low, high));
            $display("clear sweep: %0d stripes, a clear taken %0d cycles after the last density beat leaves OVERFLOW set, one at %0d clears it",
                     trials, low, high);
        endtask

        static task automatic test_overflow();
            step = "unnormalised kernels: partial sums wrap in the base revision and saturate in the ECO revision";
            load_scenario("over");
            program_config();
            program_weights();
            set_floor(0);
            @(negedge core_clk);
            density_fault[300] = FAULT_RESERVED;
            start_stripe(1);
            @(negedge core_clk);
            shot_program.push_back(shot_entry(WAIT_NONE, EXPECT_OUT_OF_ORDER, 2, 0, pool_pair(2, 0)));
            queue_stripe_shots(1'b1, 1);
            write_ok(REG_CONTROL, 32'h1);
            watch_overflow();
            finish_stripe();
            density_fault.delete();
            read_expect(REG_STATUS, 32'h700 | OVERFLOW);
            read_expect(REG_ORDER_COUNT, 32'd1);

            step = "bits 8 to 11 clear independently";
            write_ok(REG_STATUS, 32'h800);
            read_expect(REG_STATUS, 32'h700);
            write_ok(REG_STATUS, 32'h700);
            read_expect(REG_STATUS, 32'h0);
            write_ok(REG_STATUS, 32'hFFFF_FFFF);
            read_expect(REG_STATUS, 32'h0);

            // the read registers still hold limited sums, to which the first density row adds
            step = "a stripe without overflow after one with: the flag stays clear";
            checked_stripe("probe");
            read_expect(REG_STATUS, 32'h0);

            step = "overflow only in the emitted adds";
            checked_stripe("late");
            read_expect(REG_STATUS, OVERFLOW);
            write_ok(REG_STATUS, 32'h700);
            read_expect(REG_STATUS, OVERFLOW);

            step = "a start keeps the flag, and overflow only in written-back adds sets it after its clear";
            load_scenario("full");
            program_config();
            program_weights();
            set_floor(0);
            start_stripe(0);
            read_expect(REG_STATUS, 32'h1 | OVERFLOW);
            write_ok(REG_STATUS, 32'h800);
            read_expect(REG_STATUS, 32'h1);
            density_load(scenario_height, 1'b0);
            queue_stripe_shots(1'b1, 1);
            finish_stripe();
            read_expect(REG_STATUS, OVERFLOW);

            step = "core reset alone clears the flag, STATUS reads 0x2 meanwhile";
            core_reset_long();
            read_expect(REG_STATUS, 32'h0);
            set_floor(127);
            start_stripe(1);
            finish_stripe();
            read_expect(REG_STATUS, OVERFLOW);
            reset_pulse(RESET_CORE, 1'b0);
            wait_core_out_of_reset();
            read_expect(REG_STATUS, 32'h0);

            step = "control reset alone keeps the flag";
            start_stripe(1);
            finish_stripe();
            read_expect(REG_STATUS, OVERFLOW);
            reset_pulse(RESET_CTRL, 1'b0);
            read_expect(REG_STATUS, OVERFLOW);
            read_expect(REG_STRIPE_HEIGHT, 32'h0);

            step = "an overflow during a control reset sets the flag";
            program_config();
            write_ok(REG_STATUS, 32'h800);
            read_expect(REG_STATUS, 32'h0);
            start_stripe(0);
            @(negedge core_clk);
            if (ctrl_clk) @(negedge core_clk);
            ctrl_rst_n = 1'b0;
            density_load(scenario_height, 1'b0);

            // the floor of 127 keeps the limit invalid, so the reset is held for the last two rows' 256 nodes
            wait_density_done();
            wait_cycles(2 * 128 * 8 + 64);
            @(negedge core_clk);
            ctrl_rst_n = 1'b1;
            wait_busy_low();
            read_expect(REG_STATUS, OVERFLOW);

            step = "both resets together clear the flag";
            reset_pulse(RESET_BOTH, 1'b0);
            wait_core_out_of_reset();
            read_expect(REG_STATUS, 32'h0);
            program_config();

            if (ECO) begin
                sweep_overflow_clear();
                write_ok(REG_STATUS, 32'h800);
                read_expect(REG_STATUS, 32'h0);
                $display("FIGURE saturated_shots %0d", revision_shots_seen);
            end else begin
                $display("FIGURE wrapped_shots %0d", revision_shots_seen);
            end
            if (revision_shots_seen == 0) fail("no shot showed a partial sum over the limit");
        endtask

    endclass

    function automatic longint test_watchdog(string name);
        case (name)
            "workload": return 100000;
            "stripes": return 100000;
            "edges": return 300000;
            "order": return 250000;
            "backpressure": return 150000;
            "registers": return 100000;
            "core_reset", "ctrl_reset", "both_resets": return 300000;
            "framing": return 60000;
            "tall": return 400000;
            "overflow": return 400000;
            "stripe_gap": return 60000;
            "start_in_reset", "withdrawn_write", "window_in_reset": return 40000;
            default: return 0;
        endcase
    endfunction

    // +test takes one name or several separated by commas, run in turn after a reset of both domains
    initial begin
        string tests;
        string names [$];
        int from;
        if (!$value$plusargs("test=%s", tests)) tests = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (int i = 0; i < 8; i++) begin
            random_state[i] = 32'h9E37_79B9 * (32'(seed) * 8 + 32'(i) + 1) | 32'h1;
        end
        from = 0;
        for (int i = 0; i <= tests.len(); i++) begin
            if (i == tests.len() || tests[i] == ",") begin
                names.push_back(tests.substr(from, i - 1));
                from = i + 1;
            end
        end
        watchdog_limit = 0;
        foreach (names[i]) begin
            if (test_watchdog(names[i]) == 0) begin
                $display("BENCH FAIL: unknown test %s", names[i]);
                $finish;
            end
            watchdog_limit += test_watchdog(names[i]) + 100;
        end

        foreach (names[i]) begin
            test_name = names[i];
            if (i == 0) stimulus::initial_reset();
            else stimulus::between_tests();
            case (test_name)
                "workload": stimulus::test_workload();
                "stripes": stimulus::test_stripes();
                "edges": begin
                    stimulus::test_edges();
                    stimulus::test_ring_freeze();
                end
                "order": stimulus::test_order();
                "backpressure": stimulus::test_backpressure();
                "registers": stimulus::test_registers();
                "core_reset": stimulus::test_core_reset();
                "ctrl_reset": stimulus::test_ctrl_reset();
                "both_resets": stimulus::test_both_resets();
                "framing": stimulus::test_framing();
                "tall": stimulus::test_tall();
                "overflow": stimulus::test_overflow();
                "stripe_gap": stimulus::test_stripe_gap();
                "start_in_reset": stimulus::test_start_in_reset();
                "withdrawn_write": stimulus::test_withdrawn_write();
                "window_in_reset": stimulus::test_window_in_reset();
                default: ;
            endcase
        end
        stimulus::wait_cycles(20);
        if (deflection_checks == 0) fail("no deflection word checked");
        $display("test %s: %0d cycles, %0d shots, %0d beats, %0d errors", tests, cycle, shots_delivered, density_taken, error_count);
        if (error_count > 0) $display("BENCH FAIL: %0d errors", error_count);
        else $display("BENCH PASS");
        $finish;
    end

endmodule
