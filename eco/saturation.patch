--- a/rtl/fcc.v
+++ b/rtl/fcc.v
@@ -71,6 +71,8 @@
     wire        order_error;
     wire        field_done;
     wire        shots_idle;
+    wire        overflow_flag;
+    wire        overflow_clear;
 
     wire        window_valid;
     wire        window_write;
@@ -154,6 +156,8 @@
         .order_error(order_error),
         .field_done(field_done),
         .shots_idle(shots_idle),
+        .overflow_flag(overflow_flag),
+        .overflow_clear(overflow_clear),
         .window_valid(window_valid),
         .window_write(window_write),
         .window_bank(window_bank),
@@ -204,7 +208,9 @@
         .coarse_ready(coarse_ready),
         .coarse_row(coarse_row),
         .coarse_column(coarse_column),
-        .coarse_sums(coarse_sums)
+        .coarse_sums(coarse_sums),
+        .overflow_flag(overflow_flag),
+        .overflow_clear(overflow_clear)
     );
 
     fcc_field_combiner u_field_combiner (
--- a/rtl/fcc_column_accumulator.v
+++ b/rtl/fcc_column_accumulator.v
@@ -18,7 +18,10 @@
     input  wire        coarse_ready,
     output wire [6:0]  coarse_row,
     output wire [6:0]  coarse_column,
-    output wire [95:0] coarse_sums
+    output wire [95:0] coarse_sums,
+
+    output wire        overflow_flag,
+    input  wire        overflow_clear
 );
 
     reg        starting;
@@ -286,6 +289,18 @@
     assign coarse_row = coarse_row_register;
     assign coarse_column = coarse_column_register;
 
+    // The overflow flag is set from the coarse mark of an emitted sum, in the
+    // cycle after its emission. A partial sum at the limit stays there until
+    // it is emitted, and every partial sum of a stripe is emitted, so a stripe
+    // sets the flag exactly when one of its adds exceeds 2^24 - 1; the carry
+    // itself then feeds only the bank and the coarse mark.
+    reg        emitted;
+    wire [3:0] bank_overflow;
+
+    always @(posedge clk) begin
+        emitted <= emit_now;
+    end
+
     // one loop per basis
     genvar basis;
     generate
@@ -298,7 +313,10 @@
             reg  [23:0] outer_term;
             reg  [23:0] inner_term;
             reg  [23:0] read_register;
+            reg         read_mark;
             reg  [23:0] coarse_sum;
+            reg         coarse_mark;
+            reg         overflow_register;
             wire [31:0] read_data;
 
             fcc_clock_gate u_outer_clock_gate (
@@ -326,34 +344,63 @@
 
             // The read register has no enable and no logic at its input,
             // because the bank's read access leaves little of the cycle.
-            // The bank holds its output between reads.
+            // The bank holds its output between reads. Bit 24 of a bank word
+            // is the limit mark: the partial sum has reached 2^24 - 1, and its
+            // low 24 bits are then not read.
             always @(posedge clk) begin
                 read_register <= read_data[23:0];
+                read_mark <= read_data[24];
             end
 
+            // A partial sum at the limit stays there. The limit is kept as the
+            // mark beside the wrapped sum, in the bank and in the coarse-sum
+            // register, and applied where the coarse sum leaves the loop, so
+            // that the carry of the add drives the mark alone and not every
+            // sum bit.
             wire [23:0] term = use_inner ? inner_term : outer_term;
-            wire [23:0] sum = read_register + term;
-            wire [23:0] write_value = first_term ? term : sum;
+            wire [24:0] sum = {1'b0, read_register} + {1'b0, term};
+            wire        at_limit = read_mark | sum[24];
+            wire [24:0] write_value = first_term ? {1'b0, term} : {at_limit, sum[23:0]};
 
             fcc_sram_512x32 u_bank (
                 .clk(clk),
                 .read_enable(read_now),
                 .write_enable(write_now),
                 .address(address),
-                .write_data({8'd0, write_value}),
+                .write_data({7'd0, write_value}),
                 .read_data(read_data)
             );
 
             always @(posedge coarse_clock) begin
-                coarse_sum <= sum;
+                coarse_sum <= sum[23:0];
             end
 
-            assign coarse_sums[24*basis +: 24] = coarse_sum;
+            // the coarse sum's mark, on the loop's clock with the emit as its enable
+            always @(posedge clk) begin
+                if (emit_now)
+                    coarse_mark <= at_limit;
+            end
 
-            wire unused_bits = &{1'b0, read_data[31:24]};
+            assign coarse_sums[24*basis +: 24] = coarse_sum | {24{coarse_mark}};
+
+            // Each loop keeps its own sticky flag beside it, set by each
+            // emitted sum at the limit.
+            always @(posedge clk) begin
+                if (!reset_n)
+                    overflow_register <= 1'b0;
+                else
+                    overflow_register <= (emitted & coarse_mark) | (overflow_register & !overflow_clear);
+            end
+
+            assign bank_overflow[basis] = overflow_register;
+
+            wire unused_bits = &{1'b0, read_data[31:25]};
         end
     endgenerate
 
+    // sticky overflow flag
+    assign overflow_flag = |bank_overflow;
+
     // read after pending write
     reg       pending_write;
     reg [8:0] pending_address;
--- a/rtl/fcc_register_file.v
+++ b/rtl/fcc_register_file.v
@@ -41,6 +41,8 @@
     input  wire        order_error,
     input  wire        field_done,
     input  wire        shots_idle,
+    input  wire        overflow_flag,
+    output wire        overflow_clear,
 
     output wire        window_valid,
     output wire        window_write,
@@ -82,7 +84,7 @@
     reg  [31:0] read_data;
     reg         command_toggle;
     reg         command_start;
-    reg  [2:0]  command_clear;
+    reg  [3:0]  command_clear;
     reg         command_window;
     reg         command_window_write;
     reg         response_seen;
@@ -199,7 +201,7 @@
     wire window_read_start = read_taken & read_read_low & ~window_refused;
     wire window_start = window_write_start | window_read_start;
     wire start_command = write_taken & start_write & ~core_in_reset;
-    wire clear_command = write_taken & write_status & (|axi_wdata[10:8]);
+    wire clear_command = write_taken & write_status & (|axi_wdata[11:8]);
     wire command_issue = start_command | clear_command | window_start;
     wire write_wait_start = start_command | window_write_start;
     wire write_error = ~write_mapped | (write_window_high & window_refused) | (start_write & core_in_reset);
@@ -267,7 +269,7 @@
     always @(posedge ctrl_clk) begin
         if (command_issue) begin
             command_start <= start_command;
-            command_clear <= {3{clear_command}} & axi_wdata[10:8];
+            command_clear <= {4{clear_command}} & axi_wdata[11:8];
             command_window <= window_start;
             command_window_write <= window_write_start;
         end
@@ -448,7 +450,7 @@
     // read data
     always @(*) begin
         read_value = 32'd0;
-        read_value = read_value | ({32{read_status}} & {21'd0, start_flag, framing_flag, order_flag, 6'd0, core_in_reset, busy});
+        read_value = read_value | ({32{read_status}} & {20'd0, overflow_flag, start_flag, framing_flag, order_flag, 6'd0, core_in_reset, busy});
         read_value = read_value | ({32{read_order_count}} & {16'd0, order_count});
         read_value = read_value | ({32{read_height}} & {24'd0, height_register});
         read_value = read_value | ({32{read_origin_x}} & {8'd0, origin_x_register});
@@ -488,7 +490,7 @@
     wire start_request = command_event & command_start;
     wire start_accept = start_request & ~busy & height_in_range;
     wire start_refuse = start_request & ~start_accept;
-    wire [2:0] clear = {3{command_event}} & command_clear;
+    wire [3:0] clear = {4{command_event}} & command_clear;
     wire window_command = command_event & command_window;
 
     // Both copies follow their sources in every cycle. An event is the one cycle in which a copy
@@ -539,6 +541,9 @@
         end
     end
 
+    // The overflow flag itself is kept in the column accumulator, beside the loops that set it.
+    assign overflow_clear = clear[3];
+
     always @(posedge core_clk) begin
         if (window_command) begin
             window_request_write <= command_window_write;
