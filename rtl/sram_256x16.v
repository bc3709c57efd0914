// SRAM 256x16 wrapper

module sram_256x16 (
    input  wire        clock,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [15:0] write_data,
    output wire [15:0] read_data
);

    // A_DLY is tied high as the macro's datasheet asks; BIST port held inactive
    RM_IHPSG13_1P_256x16_c2_bm_bist u_sram (
        .A_CLK       (clock),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({16{1'b0}}),
        .A_BIST_BM   ({16{1'b0}})
    );

endmodule
