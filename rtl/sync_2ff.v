// Two-flop synchronizer

module sync_2ff #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clock,
    input  wire reset_n,
    input  wire data_in,
    output wire data_out
);

    reg stage1;
    reg stage2;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= data_in;
            stage2 <= stage1;
        end
    end

    assign data_out = stage2;

endmodule
