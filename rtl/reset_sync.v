// Reset synchronizer

module reset_sync (
    input  wire clock,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg stage1;
    reg stage2;

    // Assert asynchronously, release after two clock edges
    always @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Pass the reset port straight through in test mode so that scan controls it
    assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
