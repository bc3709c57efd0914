// Noise shaper with one-bit quantizer and overload clamp

module dsrc_shaper #(
    parameter integer SHAPER_ORDER = 7
) (
    input  wire        clock,
    input  wire        scan_en,
    input  wire        ctl_start,
    input  wire [23:0] u,
    input  wire        load,
    input  wire [2:0]  load_chan,
    input  wire        step,
    input  wire        writeback,
    input  wire [2:0]  writeback_chan,
    output wire        bit_out,
    output wire        clamp
);

    localparam integer L = SHAPER_ORDER;

    // Term signs and operands, U being the CIC output
    localparam integer PLUS = 1;
    localparam integer MINUS = -1;
    localparam integer U = 0;
    localparam integer X1 = 1;
    localparam integer X2 = 2;
    localparam integer X3 = 3;
    localparam integer X4 = 4;
    localparam integer X5 = 5;
    localparam integer X6 = 6;
    localparam integer X7 = 7;
    localparam integer X8 = 8;

    // A term adds sign * (operand >>> -shift), packed into one integer, zero when absent
    function integer pack;
        input integer sign;
        input integer source;
        input integer shift;
        begin
            pack = sign * (1 + source * 64 + shift + 32);
        end
    endfunction

    // Coefficient tables, from Filter and shaper coefficients, section Noise shaper
    function integer state_bits;
        input integer order;
        begin
            case (order)
                5: state_bits = 27;
                6: state_bits = 27;
                7: state_bits = 27;
                8: state_bits = 27;
                default: state_bits = 0;
            endcase
        end
    endfunction

    function integer sum_bits;
        input integer order;
        begin
            case (order)
                5: sum_bits = 27;
                6: sum_bits = 28;
                7: sum_bits = 28;
                8: sum_bits = 29;
                default: sum_bits = 0;
            endcase
        end
    endfunction

    function integer sum_feedback;
        input integer order;
        begin
            case (order)
                5: sum_feedback = 4063232;
                6: sum_feedback = 4718592;
                7: sum_feedback = 3932160;
                8: sum_feedback = 3932160;
                default: sum_feedback = 0;
            endcase
        end
    endfunction

    function integer state_limit;
        input integer order;
        input integer k;
        begin
            case (order * 16 + k)
                5 * 16 + 1: state_limit = 25165824;
                5 * 16 + 2: state_limit = 16777216;
                5 * 16 + 3: state_limit = 20971520;
                5 * 16 + 4: state_limit = 25165824;
                5 * 16 + 5: state_limit = 20971520;
                6 * 16 + 1: state_limit = 37748736;
                6 * 16 + 2: state_limit = 20971520;
                6 * 16 + 3: state_limit = 14680064;
                6 * 16 + 4: state_limit = 16777216;
                6 * 16 + 5: state_limit = 16777216;
                6 * 16 + 6: state_limit = 25165824;
                7 * 16 + 1: state_limit = 27262976;
                7 * 16 + 2: state_limit = 25165824;
                7 * 16 + 3: state_limit = 25165824;
                7 * 16 + 4: state_limit = 16777216;
                7 * 16 + 5: state_limit = 20971520;
                7 * 16 + 6: state_limit = 16777216;
                7 * 16 + 7: state_limit = 14680064;
                8 * 16 + 1: state_limit = 25165824;
                8 * 16 + 2: state_limit = 14680064;
                8 * 16 + 3: state_limit = 16777216;
                8 * 16 + 4: state_limit = 23068672;
                8 * 16 + 5: state_limit = 18874368;
                8 * 16 + 6: state_limit = 14680064;
                8 * 16 + 7: state_limit = 16777216;
                8 * 16 + 8: state_limit = 20971520;
                default: state_limit = 0;
            endcase
        end
    endfunction

    function integer state_feedback;
        input integer order;
        input integer k;
        begin
            case (order * 16 + k)
                5 * 16 + 1: state_feedback = 8388608;
                5 * 16 + 2: state_feedback = 1048576;
                5 * 16 + 3: state_feedback = 262144;
                5 * 16 + 4: state_feedback = 270336;
                5 * 16 + 5: state_feedback = 65536;
                6 * 16 + 1: state_feedback = 8388608;
                6 * 16 + 2: state_feedback = 3670016;
                6 * 16 + 3: state_feedback = 31744;
                6 * 16 + 4: state_feedback = 131072;
                6 * 16 + 5: state_feedback = -393216;
                6 * 16 + 6: state_feedback = -57344;
                7 * 16 + 1: state_feedback = 8388608;
                7 * 16 + 2: state_feedback = 983040;
                7 * 16 + 3: state_feedback = 81920;
                7 * 16 + 4: state_feedback = 98304;
                7 * 16 + 5: state_feedback = 65536;
                7 * 16 + 6: state_feedback = -24576;
                7 * 16 + 7: state_feedback = 16896;
                8 * 16 + 1: state_feedback = 8388608;
                8 * 16 + 2: state_feedback = 20480;
                8 * 16 + 3: state_feedback = 65536;
                8 * 16 + 4: state_feedback = 135168;
                8 * 16 + 5: state_feedback = 16384;
                8 * 16 + 6: state_feedback = 131072;
                8 * 16 + 7: state_feedback = 131072;
                8 * 16 + 8: state_feedback = 65536;
                default: state_feedback = 0;
            endcase
        end
    endfunction

    function integer sum_term;
        input integer order;
        input integer index;
        begin
            case (order * 32 + index)
                5 * 32 + 0: sum_term = pack(PLUS, X1, -1);
                5 * 32 + 1: sum_term = pack(PLUS, X1, -5);
                5 * 32 + 2: sum_term = pack(PLUS, X2, -1);
                5 * 32 + 3: sum_term = pack(MINUS, X2, -8);
                5 * 32 + 4: sum_term = pack(PLUS, X3, -2);
                5 * 32 + 5: sum_term = pack(PLUS, X3, -5);
                5 * 32 + 6: sum_term = pack(PLUS, X4, -3);
                5 * 32 + 7: sum_term = pack(PLUS, X4, -4);
                5 * 32 + 8: sum_term = pack(PLUS, X5, -3);
                5 * 32 + 9: sum_term = pack(MINUS, X5, -9);
                5 * 32 + 10: sum_term = pack(PLUS, U, -1);
                5 * 32 + 11: sum_term = pack(MINUS, U, -6);
                6 * 32 + 0: sum_term = pack(PLUS, X1, -1);
                6 * 32 + 1: sum_term = pack(MINUS, X1, -5);
                6 * 32 + 2: sum_term = pack(PLUS, X2, -1);
                6 * 32 + 3: sum_term = pack(PLUS, X2, -4);
                6 * 32 + 4: sum_term = pack(PLUS, X3, -1);
                6 * 32 + 5: sum_term = pack(PLUS, X3, -2);
                6 * 32 + 6: sum_term = pack(PLUS, X4, -1);
                6 * 32 + 7: sum_term = pack(PLUS, X4, -2);
                6 * 32 + 8: sum_term = pack(PLUS, X5, -2);
                6 * 32 + 9: sum_term = pack(PLUS, X5, -3);
                6 * 32 + 10: sum_term = pack(PLUS, X6, -3);
                6 * 32 + 11: sum_term = pack(MINUS, X6, -8);
                6 * 32 + 12: sum_term = pack(PLUS, U, -1);
                6 * 32 + 13: sum_term = pack(PLUS, U, -4);
                7 * 32 + 0: sum_term = pack(PLUS, X1, -1);
                7 * 32 + 1: sum_term = pack(PLUS, X1, -5);
                7 * 32 + 2: sum_term = pack(PLUS, X2, -1);
                7 * 32 + 3: sum_term = pack(MINUS, X2, -8);
                7 * 32 + 4: sum_term = pack(PLUS, X3, -1);
                7 * 32 + 5: sum_term = pack(PLUS, X3, -3);
                7 * 32 + 6: sum_term = pack(PLUS, X4, 0);
                7 * 32 + 7: sum_term = pack(MINUS, X4, -5);
                7 * 32 + 8: sum_term = pack(PLUS, X5, -1);
                7 * 32 + 9: sum_term = pack(PLUS, X5, -4);
                7 * 32 + 10: sum_term = pack(PLUS, X6, -2);
                7 * 32 + 11: sum_term = pack(PLUS, X6, -3);
                7 * 32 + 12: sum_term = pack(PLUS, X7, -3);
                7 * 32 + 13: sum_term = pack(MINUS, X7, -10);
                7 * 32 + 14: sum_term = pack(PLUS, U, -1);
                7 * 32 + 15: sum_term = pack(MINUS, U, -5);
                8 * 32 + 0: sum_term = pack(PLUS, X1, -1);
                8 * 32 + 1: sum_term = pack(PLUS, X1, -5);
                8 * 32 + 2: sum_term = pack(PLUS, X2, 0);
                8 * 32 + 3: sum_term = pack(MINUS, X2, -5);
                8 * 32 + 4: sum_term = pack(PLUS, X3, 0);
                8 * 32 + 5: sum_term = pack(PLUS, X3, -3);
                8 * 32 + 6: sum_term = pack(PLUS, X4, 0);
                8 * 32 + 7: sum_term = pack(MINUS, X4, -3);
                8 * 32 + 8: sum_term = pack(PLUS, X5, 0);
                8 * 32 + 9: sum_term = pack(PLUS, X5, -5);
                8 * 32 + 10: sum_term = pack(PLUS, X6, -1);
                8 * 32 + 11: sum_term = pack(PLUS, X6, -2);
                8 * 32 + 12: sum_term = pack(PLUS, X7, -1);
                8 * 32 + 13: sum_term = pack(MINUS, X7, -4);
                8 * 32 + 14: sum_term = pack(PLUS, X8, -3);
                8 * 32 + 15: sum_term = pack(PLUS, X8, -4);
                8 * 32 + 16: sum_term = pack(PLUS, U, -1);
                8 * 32 + 17: sum_term = pack(MINUS, U, -5);
                default: sum_term = 0;
            endcase
        end
    endfunction

    function integer state_term;
        input integer order;
        input integer k;
        input integer index;
        begin
            case ((order * 16 + k) * 4 + index)
                (5 * 16 + 1) * 4 + 0: state_term = pack(PLUS, U, 0);
                (5 * 16 + 2) * 4 + 0: state_term = pack(PLUS, X1, -2);
                (5 * 16 + 2) * 4 + 1: state_term = pack(MINUS, X3, -13);
                (5 * 16 + 2) * 4 + 2: state_term = pack(MINUS, X3, -16);
                (5 * 16 + 3) * 4 + 0: state_term = pack(PLUS, X2, -2);
                (5 * 16 + 4) * 4 + 0: state_term = pack(PLUS, X3, -3);
                (5 * 16 + 4) * 4 + 1: state_term = pack(MINUS, X5, -9);
                (5 * 16 + 4) * 4 + 2: state_term = pack(PLUS, X5, -12);
                (5 * 16 + 5) * 4 + 0: state_term = pack(PLUS, X4, -4);
                (6 * 16 + 1) * 4 + 0: state_term = pack(PLUS, U, 0);
                (6 * 16 + 1) * 4 + 1: state_term = pack(MINUS, X2, -15);
                (6 * 16 + 1) * 4 + 2: state_term = pack(PLUS, X2, -19);
                (6 * 16 + 2) * 4 + 0: state_term = pack(PLUS, X1, -2);
                (6 * 16 + 3) * 4 + 0: state_term = pack(PLUS, X2, -3);
                (6 * 16 + 3) * 4 + 1: state_term = pack(MINUS, X4, -11);
                (6 * 16 + 3) * 4 + 2: state_term = pack(PLUS, X4, -14);
                (6 * 16 + 4) * 4 + 0: state_term = pack(PLUS, X3, -3);
                (6 * 16 + 5) * 4 + 0: state_term = pack(PLUS, X4, -3);
                (6 * 16 + 5) * 4 + 1: state_term = pack(MINUS, X6, -10);
                (6 * 16 + 5) * 4 + 2: state_term = pack(PLUS, X6, -13);
                (6 * 16 + 6) * 4 + 0: state_term = pack(PLUS, X5, -3);
                (7 * 16 + 1) * 4 + 0: state_term = pack(PLUS, U, 0);
                (7 * 16 + 2) * 4 + 0: state_term = pack(PLUS, X1, -2);
                (7 * 16 + 2) * 4 + 1: state_term = pack(MINUS, X3, -13);
                (7 * 16 + 2) * 4 + 2: state_term = pack(MINUS, X3, -15);
                (7 * 16 + 3) * 4 + 0: state_term = pack(PLUS, X2, -3);
                (7 * 16 + 4) * 4 + 0: state_term = pack(PLUS, X3, -4);
                (7 * 16 + 4) * 4 + 1: state_term = pack(MINUS, X5, -11);
                (7 * 16 + 4) * 4 + 2: state_term = pack(MINUS, X5, -14);
                (7 * 16 + 5) * 4 + 0: state_term = pack(PLUS, X4, -3);
                (7 * 16 + 6) * 4 + 0: state_term = pack(PLUS, X5, -4);
                (7 * 16 + 6) * 4 + 1: state_term = pack(MINUS, X7, -9);
                (7 * 16 + 6) * 4 + 2: state_term = pack(PLUS, X7, -13);
                (7 * 16 + 7) * 4 + 0: state_term = pack(PLUS, X6, -4);
                (8 * 16 + 1) * 4 + 0: state_term = pack(PLUS, U, 0);
                (8 * 16 + 1) * 4 + 1: state_term = pack(MINUS, X2, -15);
                (8 * 16 + 1) * 4 + 2: state_term = pack(MINUS, X2, -19);
                (8 * 16 + 2) * 4 + 0: state_term = pack(PLUS, X1, -3);
                (8 * 16 + 3) * 4 + 0: state_term = pack(PLUS, X2, -3);
                (8 * 16 + 3) * 4 + 1: state_term = pack(MINUS, X4, -12);
                (8 * 16 + 3) * 4 + 2: state_term = pack(MINUS, X4, -15);
                (8 * 16 + 4) * 4 + 0: state_term = pack(PLUS, X3, -3);
                (8 * 16 + 5) * 4 + 0: state_term = pack(PLUS, X4, -4);
                (8 * 16 + 5) * 4 + 1: state_term = pack(MINUS, X6, -10);
                (8 * 16 + 5) * 4 + 2: state_term = pack(MINUS, X6, -12);
                (8 * 16 + 6) * 4 + 0: state_term = pack(PLUS, X5, -4);
                (8 * 16 + 7) * 4 + 0: state_term = pack(PLUS, X6, -4);
                (8 * 16 + 7) * 4 + 1: state_term = pack(MINUS, X8, -8);
                (8 * 16 + 7) * 4 + 2: state_term = pack(PLUS, X8, -12);
                (8 * 16 + 8) * 4 + 0: state_term = pack(PLUS, X7, -5);
                default: state_term = 0;
            endcase
        end
    endfunction

    // Term fields
    function integer term_source;
        input integer code;
        begin
            term_source = (((code < 0) ? -code : code) - 1) / 64;
        end
    endfunction

    function integer term_shift;
        input integer code;
        begin
            term_shift = (((code < 0) ? -code : code) - 1) % 64 - 32;
        end
    endfunction

    function integer term_negative;
        input integer code;
        begin
            term_negative = (code < 0) ? 1 : 0;
        end
    endfunction

    // Term counts and the ones that negation adds
    function integer sum_count;
        input integer order;
        integer index;
        begin
            sum_count = 0;
            for (index = 0; index < 32; index = index + 1) begin
                if (sum_term(order, index) != 0) begin
                    sum_count = sum_count + 1;
                end
            end
        end
    endfunction

    function integer sum_ones;
        input integer order;
        integer index;
        begin
            sum_ones = 0;
            for (index = 0; index < 32; index = index + 1) begin
                sum_ones = sum_ones + term_negative(sum_term(order, index));
            end
        end
    endfunction

    function integer state_count;
        input integer order;
        input integer k;
        integer index;
        begin
            state_count = 0;
            for (index = 0; index < 4; index = index + 1) begin
                if (state_term(order, k, index) != 0) begin
                    state_count = state_count + 1;
                end
            end
        end
    endfunction

    function integer state_ones;
        input integer order;
        input integer k;
        integer index;
        begin
            state_ones = 0;
            for (index = 0; index < 4; index = index + 1) begin
                state_ones = state_ones + term_negative(state_term(order, k, index));
            end
        end
    endfunction

    // State bits that the decision changes
    function integer select_from;
        input integer order;
        input integer k;
        integer value;
        begin
            value = state_feedback(order, k);
            select_from = 1;
            while (value != 0 && value % 2 == 0) begin
                value = value / 2;
                select_from = select_from + 1;
            end
            if (value == 0 || select_from > state_bits(order)) begin
                select_from = state_bits(order);
            end
        end
    endfunction

    function integer select_before;
        input integer order;
        input integer k_limit;
        integer k;
        begin
            select_before = 0;
            for (k = 1; k < k_limit; k = k + 1) begin
                select_before = select_before + state_bits(order) - select_from(order, k);
            end
        end
    endfunction

    function [63:0] widen;
        input integer value;
        begin
            widen = {{32{value[31]}}, value};
        end
    endfunction

    localparam integer W = state_bits(L);
    localparam integer SW = sum_bits(L);
    localparam integer STATE_BITS = L * W;
    localparam integer BANK_BITS = STATE_BITS + 1;
    localparam integer SUM_TERMS = sum_count(L);
    localparam integer SUM_PLUS = sum_ones(L) - sum_feedback(L);
    localparam [63:0] SWING_BITS = widen(2 * sum_feedback(L));

    // One sign copy per 16 selects keeps every net at fanout 8 behind one buffer level
    localparam integer SELECT_BITS = select_before(L, L + 1);
    localparam integer COPIES = (SELECT_BITS > 16) ? (SELECT_BITS + 15) / 16 : 1;
    localparam integer GROUP = (SELECT_BITS + COPIES - 1) / COPIES;

    genvar k;
    genvar index;
    genvar position;

    // Working state and sign copies
    reg  [STATE_BITS-1:0] state;
    reg  [COPIES-1:0]     sign_copy;
    wire [STATE_BITS-1:0] next_state;
    wire [COPIES-1:0]     next_sign;
    wire [BANK_BITS-1:0]  bank_read;
    wire [L:1]            flag;
    wire                  work_gclk;

    // Operand sources, sign-extended to 32 bits
    wire [(L+1)*32-1:0] sources;

    assign sources[31:0] = {{8{u[23]}}, u};

    generate
        for (k = 1; k <= L; k = k + 1) begin : source
            assign sources[k*32 +: 32] = {{(32 - W){state[k*W - 1]}}, state[(k-1)*W +: W]};
        end
    endgenerate

    // Loop filter sum, one candidate per decision
    wire [SUM_TERMS*SW-1:0] sum_operands;
    wire [SW-1:0]           sum_a;
    wire [SW-1:0]           sum_b;
    wire [SW-1:0]           swing;
    wire [SW-1:0]           other_a;
    wire [SW-1:0]           other_b;
    wire [SW-1:0]           total_plus;
    wire [SW-1:0]           total_minus;
    wire                    nonneg_plus;
    wire                    nonneg_minus;

    generate
        for (index = 0; index < SUM_TERMS; index = index + 1) begin : weight
            localparam integer CODE = sum_term(L, index);

            dsrc_scale #(
                .SOURCE_WIDTH (32),
                .WIDTH        (SW),
                .SHIFT        (term_shift(CODE)),
                .NEGATE       (term_negative(CODE))
            ) u_scale (
                .source  (sources[term_source(CODE)*32 +: 32]),
                .operand (sum_operands[index*SW +: SW])
            );
        end
    endgenerate

    dsrc_csa_tree #(
        .COUNT    (SUM_TERMS),
        .WIDTH    (SW),
        .CONSTANT (SUM_PLUS)
    ) u_sum_tree (
        .operands (sum_operands),
        .sum      (sum_a),
        .carry    (sum_b)
    );

    // Add twice the sum feedback for the other decision
    assign swing = SWING_BITS[SW-1:0];
    assign other_a = sum_a ^ sum_b ^ swing;
    assign other_b = {(sum_a[SW-2:0] & sum_b[SW-2:0]) | (sum_a[SW-2:0] & swing[SW-2:0]) | (sum_b[SW-2:0] & swing[SW-2:0]), 1'b0};

    assign total_plus = sum_a + sum_b;
    assign total_minus = other_a + other_b;
    assign nonneg_plus = ~total_plus[SW-1];
    assign nonneg_minus = ~total_minus[SW-1];

    // State updates with clamp
    generate
        for (k = 1; k <= L; k = k + 1) begin : update
            localparam integer COUNT = state_count(L, k) + 1;
            localparam integer BASE = (k - 1) * W;
            localparam integer FEEDBACK = state_feedback(L, k);
            localparam integer ONES = state_ones(L, k);
            localparam integer LOW = select_from(L, k);
            localparam integer FIRST = select_before(L, k);
            localparam [63:0] HIGH_BITS = widen(state_limit(L, k));
            localparam [63:0] LOW_BITS = widen(-state_limit(L, k));

            wire [COUNT*W-1:0] operands;
            wire [W-1:0]       x;
            wire [W-1:0]       limit_high;
            wire [W-1:0]       limit_low;
            wire [W-1:0]       clamped;
            wire [W-1:0]       load_value;
            wire               over;
            wire               under;
            wire [W-1:0]       plus_a;
            wire [W-1:0]       plus_b;
            wire [W-1:0]       minus_a;
            wire [W-1:0]       minus_b;
            wire [W-1:0]       sum_plus;
            wire [W-1:0]       sum_minus;
            wire [W-1:0]       next_plus;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [W-1:0]       next_minus;
            /* verilator lint_on UNUSEDSIGNAL */

            assign x = state[BASE +: W];
            assign operands[W-1:0] = x;

            for (index = 0; index < COUNT - 1; index = index + 1) begin : term
                localparam integer CODE = state_term(L, k, index);

                dsrc_scale #(
                    .SOURCE_WIDTH (32),
                    .WIDTH        (W),
                    .SHIFT        (term_shift(CODE)),
                    .NEGATE       (term_negative(CODE))
                ) u_scale (
                    .source  (sources[term_source(CODE)*32 +: 32]),
                    .operand (operands[(index + 1)*W +: W])
                );
            end

            // Clamp flag from the state this cycle uses
            assign limit_high = HIGH_BITS[W-1:0];
            assign limit_low = LOW_BITS[W-1:0];
            assign over = ~x[W-1] & (x > limit_high);
            assign under = x[W-1] & (x < limit_low);
            assign flag[k] = over | under;
            assign clamped = x[W-1] ? limit_low : limit_high;
            assign load_value = bank_read[BASE +: W];

            // Fold the feedback of each decision into the tree constant
            dsrc_csa_tree #(
                .COUNT    (COUNT),
                .WIDTH    (W),
                .CONSTANT (ONES - FEEDBACK)
            ) u_plus_tree (
                .operands (operands),
                .sum      (plus_a),
                .carry    (plus_b)
            );

            dsrc_csa_tree #(
                .COUNT    (COUNT),
                .WIDTH    (W),
                .CONSTANT (ONES + FEEDBACK)
            ) u_minus_tree (
                .operands (operands),
                .sum      (minus_a),
                .carry    (minus_b)
            );

            assign sum_plus = plus_a + plus_b;
            assign sum_minus = minus_a + minus_b;

            // Load and clamp go into both candidates, the decision selects last
            assign next_plus = load ? load_value : (flag[k] ? clamped : sum_plus);
            assign next_minus = load ? load_value : (flag[k] ? clamped : sum_minus);

            // Bits up to the lowest set bit of the feedback constant are equal in both candidates and take no select
            assign next_state[BASE +: LOW] = next_plus[LOW-1:0];

            for (position = LOW; position < W; position = position + 1) begin : select
                assign next_state[BASE + position] = sign_copy[(FIRST + position - LOW) / GROUP] ? next_plus[position] : next_minus[position];
            end
        end
    endgenerate

    assign clamp = |flag;

    // Sign copies, each selecting its own next value
    generate
        for (index = 0; index < COPIES; index = index + 1) begin : decide
            wire plus_choice;
            wire minus_choice;

            assign plus_choice = load ? ~bank_read[STATE_BITS] : nonneg_plus;
            assign minus_choice = load ? ~bank_read[STATE_BITS] : nonneg_minus;
            assign next_sign[index] = sign_copy[index] ? plus_choice : minus_choice;
        end
    endgenerate

    clock_gate u_work_gate (
        .clock       (clock),
        .enable      (load | step),
        .test_enable (scan_en),
        .gated_clock (work_gclk)
    );

    always @(posedge work_gclk) begin
        state <= next_state;
    end

    // Equal copies by design, so synthesis must keep every one of them
    always @(posedge work_gclk) begin
        sign_copy <= next_sign;
    end

    assign bit_out = sign_copy[0];

    // Channel banks, written once per word, cleared to zero states at a start
    wire [BANK_BITS-1:0] bank_write;
    wire [BANK_BITS-1:0] bank_state [0:7];

    assign bank_write = ctl_start ? {BANK_BITS{1'b0}} : {~sign_copy[COPIES-1], state};
    assign bank_read = bank_state[load_chan];

    generate
        for (index = 0; index < 8; index = index + 1) begin : bank
            reg [BANK_BITS-1:0] saved;
            wire gclk;

            clock_gate u_gate (
                .clock       (clock),
                .enable      ((writeback & (writeback_chan == index)) | ctl_start),
                .test_enable (scan_en),
                .gated_clock (gclk)
            );

            always @(posedge gclk) begin
                saved <= bank_write;
            end

            assign bank_state[index] = saved;
        end
    endgenerate

endmodule
