// Carry-save adder tree

module dsrc_csa_tree #(
    parameter integer COUNT = 3,
    parameter integer WIDTH = 8,
    parameter integer CONSTANT = 0
) (
    input  wire [COUNT*WIDTH-1:0] operands,
    output wire [WIDTH-1:0]       sum,
    output wire [WIDTH-1:0]       carry
);

    // Operands left after a number of 3:2 levels
    function integer remaining;
        input integer start;
        input integer level;
        integer index;
        begin
            remaining = start;
            for (index = 0; index < level; index = index + 1) begin
                remaining = remaining - remaining / 3;
            end
        end
    endfunction

    function integer depth;
        input integer start;
        begin
            depth = 0;
            while (remaining(start, depth) > 2) begin
                depth = depth + 1;
            end
        end
    endfunction

    function integer offset;
        input integer start;
        input integer level;
        integer index;
        begin
            offset = 0;
            for (index = 0; index < level; index = index + 1) begin
                offset = offset + remaining(start, index) * WIDTH;
            end
        end
    endfunction

    function [63:0] widen;
        input integer value;
        begin
            widen = {{32{value[31]}}, value};
        end
    endfunction

    localparam [63:0] CONSTANT_BITS = widen(CONSTANT);

    // The constant joins as the last operand and is folded away by synthesis
    localparam integer TOTAL = COUNT + 1;
    localparam integer LEVELS = depth(TOTAL);

    wire [offset(TOTAL, LEVELS + 1)-1:0] stage;

    assign stage[TOTAL*WIDTH-1:0] = {CONSTANT_BITS[WIDTH-1:0], operands};

    genvar level;
    genvar group;
    genvar rest;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : tier
            localparam integer INPUTS = remaining(TOTAL, level);
            localparam integer GROUPS = INPUTS / 3;
            localparam integer LEFT = INPUTS - 3 * GROUPS;
            localparam integer BASE_IN = offset(TOTAL, level);
            localparam integer BASE_OUT = offset(TOTAL, level + 1);

            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] a;
                wire [WIDTH-1:0] b;
                wire [WIDTH-1:0] c;
                wire [WIDTH-2:0] majority;

                assign a = stage[BASE_IN + (3 * group) * WIDTH +: WIDTH];
                assign b = stage[BASE_IN + (3 * group + 1) * WIDTH +: WIDTH];
                assign c = stage[BASE_IN + (3 * group + 2) * WIDTH +: WIDTH];
                assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                assign stage[BASE_OUT + (2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
                assign stage[BASE_OUT + (2 * group + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
            end

            for (rest = 0; rest < LEFT; rest = rest + 1) begin : pass
                assign stage[BASE_OUT + (2 * GROUPS + rest) * WIDTH +: WIDTH] = stage[BASE_IN + (3 * GROUPS + rest) * WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign sum = stage[offset(TOTAL, LEVELS) +: WIDTH];
    assign carry = stage[offset(TOTAL, LEVELS) + WIDTH +: WIDTH];

endmodule
