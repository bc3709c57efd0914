// Shifted and optionally negated operand

module dsrc_scale #(
    parameter integer SOURCE_WIDTH = 24,
    parameter integer WIDTH = 24,
    parameter integer SHIFT = 0,
    parameter integer NEGATE = 0
) (
    input  wire [SOURCE_WIDTH-1:0] source,
    output wire [WIDTH-1:0]        operand
);

    // Source bit for an operand bit, or -1 below a left shift
    function integer pick;
        input integer position;
        begin
            pick = position - SHIFT;
            if (pick > SOURCE_WIDTH - 1) begin
                pick = SOURCE_WIDTH - 1;
            end
        end
    endfunction

    // Negation is the inverse here, and the caller adds the one
    genvar position;

    generate
        for (position = 0; position < WIDTH; position = position + 1) begin : bits
            if (pick(position) < 0) begin : low
                assign operand[position] = (NEGATE != 0);
            end else begin : taken
                assign operand[position] = source[pick(position)] ^ (NEGATE != 0);
            end
        end
    endgenerate

endmodule
