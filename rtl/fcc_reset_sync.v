module fcc_reset_sync (
    input  wire clk,
    input  wire raw_reset_n,
    input  wire test_mode,
    output wire reset_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= raw_reset_n;
        second_stage <= first_stage;
    end

    // held released in test so that scan shift and capture see no reset
    assign reset_n = second_stage | test_mode;

endmodule
