// Unknown-state check after reset

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD = 7.272;
    localparam real RING_PERIOD = 40.0;
    localparam real RING_PHASE = 13.0;
    localparam real RESET_LENGTH = 160.0;
    localparam integer LEAST_CYCLES = 400;
    localparam integer WORDS_WANTED = 32;
    localparam integer CYCLE_LIMIT = 20000;

    reg         clk_core = 1'b0;
    reg         clk_ring = 1'b0;
    reg         rst_core_n = 1'b1;
    reg         rst_ring_n = 1'b1;
    reg  [31:0] in_data = 32'd0;
    reg  [2:0]  in_chan = 3'd0;
    reg         in_valid = 1'b0;
    wire        in_ready;
    wire [31:0] out_data;
    wire [2:0]  out_chan;
    wire        out_valid;
    reg         out_ready = 1'b0;
    reg  [7:0]  ring_in_data = 8'd0;
    reg         ring_in_frame = 1'b0;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    wire [7:0]  scan_out;

    dsrc dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .in_data        (in_data),
        .in_chan        (in_chan),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .out_data       (out_data),
        .out_chan       (out_chan),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Clocks
    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
    end

    // Load the mode-2 tables and the prototype into the memory models
    // The memories have no reset and the tables are loaded over the ring in use, which takes far longer than this
    // check needs, so the images are written straight into the models. History and sample memories stay unknown.
    reg [15:0] tables [0:2047];
    reg [63:0] coefficients [0:511];
    integer address;

    initial begin
        $readmemh("tests/cases/tables_mode2.hex", tables);
        $readmemh("tests/cases/coef.hex", coefficients);
        for (address = 0; address < 256; address = address + 1) begin
            dut.u_fir.u_table0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = tables[address];
            dut.u_fir.u_table1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = tables[256 + address];
            dut.u_fir.u_table2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = tables[512 + address];
            dut.u_fir.u_table3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = tables[768 + address];
            dut.u_fir.u_table4.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = tables[1024 + address];
            dut.u_fir.u_table5.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = tables[1280 + address];
            dut.u_fir.u_table6.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = tables[1536 + address];
            dut.u_fir.u_table7.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = tables[1792 + address];
            dut.u_resampler.u_coef_even.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = coefficients[address];
            dut.u_resampler.u_coef_odd.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = coefficients[256 + address];
        end
    end

    // Input words of the mode-2, 160/160 scenario
    reg [35:0] words [0:255];
    integer word_count;
    integer word_index = 0;

    initial begin
        for (word_count = 0; word_count < 256; word_count = word_count + 1) words[word_count] = 36'bx;
        $readmemh("tests/cases/stim_m2_160_160.hex", words);
        word_count = 0;
        while (word_count < 256 && words[word_count] !== 36'bx) word_count = word_count + 1;
    end

    // Offer the words in order, one a cycle, once the converter takes them
    reg started = 1'b0;

    always @(posedge clk_core) begin
        if (in_valid === 1'b1 && in_ready === 1'b1) word_index <= word_index + 1;
    end

    always @(posedge clk_core) begin
        #1;
        in_valid = started && word_index < word_count;
        {in_chan, in_data} = word_index < word_count ? words[word_index][34:0] : 35'd0;
    end

    // Send one ring byte a cycle, the hop byte flagged
    task automatic ring_byte(input [7:0] value, input frame);
        begin
            @(negedge clk_ring);
            ring_in_data = value;
            ring_in_frame = frame;
        end
    endtask

    task automatic register_write(input [7:0] register, input [7:0] value);
        begin
            ring_byte(8'h00, 1'b1);
            ring_byte(8'h80, 1'b0);
            ring_byte(register, 1'b0);
            ring_byte(value, 1'b0);
            ring_byte(8'h00, 1'b0);
        end
    endtask

    // Check the control outputs in each cycle of their clock
    reg     checking = 1'b0;
    integer unknown = 0;
    integer core_cycles = 0;
    integer ring_cycles = 0;
    integer words_out = 0;

    task automatic report_unknown(input [8*24-1:0] name);
        begin
            if (unknown < 8) $display("xcheck: %0s unknown at %0t ps", name, $time);
            unknown = unknown + 1;
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            core_cycles = core_cycles + 1;
            if ($isunknown(in_ready)) report_unknown("in_ready");
            if ($isunknown(out_valid)) report_unknown("out_valid");
            if ($isunknown(scan_out)) report_unknown("scan_out");
            if (out_valid === 1'b1) begin
                if ($isunknown(out_data)) report_unknown("out_data with out_valid");
                if ($isunknown(out_chan)) report_unknown("out_chan with out_valid");
                if (out_ready) words_out = words_out + 1;
            end
            if (core_cycles % 500 == 0) begin
                $display("xcheck: %0d core cycles, %0d words in, %0d words out, in_ready %b", core_cycles,
                         word_index, words_out, in_ready);
            end
        end
    end

    always @(negedge clk_ring) begin
        if (checking) begin
            ring_cycles = ring_cycles + 1;
            if ($isunknown(ring_out_frame)) report_unknown("ring_out_frame");
            if ($isunknown(ring_out_data)) report_unknown("ring_out_data");
        end
    end

    initial begin
        // Show the unknown start
        #(2.0 * RING_PERIOD);
        $display("xcheck: before reset in_ready %b, out_valid %b, ring_out_frame %b, ring_out_data %b",
                 in_ready, out_valid, ring_out_frame, ring_out_data);

        // Apply both resets for the minimum length and release them
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        checking = 1'b1;
        $display("xcheck: both resets held for %0.1f ns and released at %0t ps", RESET_LENGTH, $time);

        // Set mode 2 and 160/160, start and open the output link
        // The output link stays not ready until here, so that a flag that only clears when a word is taken must
        // rely on its reset.
        repeat (4) @(negedge clk_ring);
        register_write(8'h01, 8'h02);
        register_write(8'h02, 8'd160);
        register_write(8'h03, 8'd160);
        register_write(8'h00, 8'h01);
        started = 1'b1;
        out_ready = 1'b1;
        $display("xcheck: start written at %0t ps, output link ready from now", $time);

        // Run until enough words have left and enough cycles have passed
        wait ((words_out >= WORDS_WANTED && core_cycles >= LEAST_CYCLES) || core_cycles >= CYCLE_LIMIT);
        $display("xcheck: %0d core cycles and %0d ring cycles checked, %0d words in, %0d words out",
                 core_cycles, ring_cycles, word_index, words_out);
        if (unknown == 0 && words_out >= WORDS_WANTED) begin
            $display("xcheck: PASS, no control output unknown after reset and no output word unknown");
        end else begin
            if (words_out < WORDS_WANTED) $display("xcheck: only %0d output words in %0d cycles", words_out, core_cycles);
            $display("xcheck: FAIL, %0d unknown samples", unknown);
            $error("unknown outputs after reset");
        end
        $finish;
    end

endmodule
