// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real HALF_PERIOD = 20.0;
    localparam integer TAIL = 64;

    reg         clk_core = 1'b0;
    reg         clk_ring = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_ring_n = 1'b0;
    reg         scan_en = 1'b1;
    reg         test_mode = 1'b1;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;

    wire        in_ready;
    wire [31:0] out_data;
    wire [2:0]  out_chan;
    wire        out_valid;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;

    dsrc dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .in_data        (32'd0),
        .in_chan        (3'd0),
        .in_valid       (1'b0),
        .in_ready       (in_ready),
        .out_data       (out_data),
        .out_chan       (out_chan),
        .out_valid      (out_valid),
        .out_ready      (1'b0),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Both clocks at the shift period, in phase
    always #(HALF_PERIOD) clk_core = ~clk_core;
    always #(HALF_PERIOD) clk_ring = ~clk_ring;

    integer chains;
    integer length [0:7];
    integer matched [0:7];
    integer unknown [0:7];
    integer wrong [0:7];
    integer longest;
    integer chain;
    integer cycle;
    integer failures;
    reg     expected;

    // Pattern bit of a chain at a shift cycle
    // Each 16-bit word holds the chain number in its top four bits and a walking one in the other twelve.
    function automatic pattern(input integer which, input integer step);
        reg [15:0] word;
        begin
            word = {which[3:0], 12'b1 << ((step / 16) % 12)};
            pattern = word[15 - step % 16];
        end
    endfunction

    initial begin
        // Read the chain lengths of the layout
        failures = 0;
        if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > 8) begin
            $display("scan_shift: FAIL, no chain count given (+chains=N)");
            $error("no chain count");
            $finish;
        end
        longest = 0;
        for (chain = 0; chain < chains; chain = chain + 1) begin
            length[chain] = 0;
            case (chain)
                0: void'($value$plusargs("length0=%d", length[chain]));
                1: void'($value$plusargs("length1=%d", length[chain]));
                2: void'($value$plusargs("length2=%d", length[chain]));
                3: void'($value$plusargs("length3=%d", length[chain]));
                4: void'($value$plusargs("length4=%d", length[chain]));
                5: void'($value$plusargs("length5=%d", length[chain]));
                6: void'($value$plusargs("length6=%d", length[chain]));
                7: void'($value$plusargs("length7=%d", length[chain]));
            endcase
            if (length[chain] < 1) begin
                $display("scan_shift: FAIL, no length given for chain %0d", chain);
                $error("no chain length");
                $finish;
            end
            matched[chain] = 0;
            unknown[chain] = 0;
            wrong[chain] = 0;
            if (length[chain] > longest) longest = length[chain];
            $display("scan_shift: chain %0d has %0d flops in the layout", chain, length[chain]);
        end

        // Apply both resets for four periods, then release them
        // In test mode the reset ports reach the flops directly, without the synchronisers.
        repeat (4) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        $display("scan_shift: resets released at %0t ps, shifting %0d cycles", $time, longest + TAIL);

        // Shift, checking each output before the next edge
        // After n edges a chain of length L shows the bit driven before edge n - L + 1.
        for (cycle = 0; cycle < longest + TAIL; cycle = cycle + 1) begin
            @(negedge clk_core);
            for (chain = 0; chain < chains; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = pattern(chain, cycle - length[chain]);
                    if (scan_out[chain] === expected) begin
                        matched[chain] = matched[chain] + 1;
                    end else begin
                        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain] = unknown[chain] + 1;
                        if (wrong[chain] < 4) begin
                            $display("scan_shift: chain %0d at shift cycle %0d shows %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                        end
                        wrong[chain] = wrong[chain] + 1;
                    end
                end
            end
            for (chain = 0; chain < chains; chain = chain + 1) scan_in[chain] = pattern(chain, cycle);
            if (cycle % 200 == 0) $display("scan_shift: shift cycle %0d", cycle);
        end

        // Report each chain
        for (chain = 0; chain < chains; chain = chain + 1) begin
            $display("scan_shift: chain %0d: %0d flops, %0d bits matched, %0d wrong, %0d unknown",
                     chain, length[chain], matched[chain], wrong[chain], unknown[chain]);
            if (wrong[chain] != 0 || matched[chain] != longest + TAIL - length[chain]) failures = failures + 1;
        end
        if (failures == 0) begin
            $display("scan_shift: PASS, %0d chains shift their pattern through in exactly their length", chains);
        end else begin
            $display("scan_shift: FAIL, %0d of %0d chains", failures, chains);
            $error("scan shift failed");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(1_000_000);
        $display("scan_shift: FAIL, watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
