// Gloxinia-DSRC top-level testbench

`timescale 1ns/1ps

module tb_dsrc;

    // Ports of the design
    logic        clk_core;
    logic        clk_ring;
    logic        rst_core_n;
    logic        rst_ring_n;
    logic [31:0] in_data;
    logic [2:0]  in_chan;
    logic        in_valid;
    wire         in_ready;
    wire  [31:0] out_data;
    wire  [2:0]  out_chan;
    wire         out_valid;
    logic        out_ready;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    wire  [7:0]  ring_out_data;
    wire         ring_out_frame;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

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
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Bench settings used throughout
    real   core_period = 7.272;
    real   ring_period = 40.0;
    string test_name = "workload";

    `include "bench_common.svh"
    `include "ring_agent.svh"
    `include "link_agents.svh"
    `include "bench_cases.svh"

    // Clocks
    real ring_phase;

    initial begin
        clk_core = 1'b0;
        if ($value$plusargs("period_ns=%f", core_period)) begin
            $display("BENCH clk_core period %0.3f ns", core_period);
        end
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    // Start the ring clock at a seed-dependent phase, as the clocks are asynchronous
    initial begin
        clk_ring = 1'b0;
        #1;
        ring_phase = real'(random_below(40000)) / 1000.0;
        #(ring_phase);
        forever begin
            #(ring_period / 2.0);
            clk_ring = ~clk_ring;
        end
    end

    // Static inputs
    initial begin
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'h00;
    end

    // Watchdog, about twice the simulated time of each run
    real watchdog_us = 0.0;

    initial begin
        #2;
        if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
            case (test_name)
                "ring":      watchdog_us = 1500.0;
                "overload":  watchdog_us = 3000.0;
                "mode0":     watchdog_us = 6000.0;
                "faults":    watchdog_us = 6000.0;
                "handshake": watchdog_us = 10000.0;
                default:     watchdog_us = 4500.0;
            endcase
        end
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired after %0.0f us in step '%s'", watchdog_us, step_name));
        finish_bench();
    end

    // Run the selected test
    initial begin
        $timeformat(-9, 1, " ns", 12);
        bench_seed_from_plusargs();
        void'($value$plusargs("test=%s", test_name));
        $display("BENCH test %s seed %0d", test_name, bench_seed);
        reset_both_at_power_up();
        case (test_name)
            "workload":  test_workload();
            "paced":     test_paced();
            "mode0":     test_mode_ratios(0);
            "mode1":     test_mode_ratios(1);
            "mode2":     test_mode_ratios(2);
            "align":     test_align();
            "resets":    test_resets();
            "handshake": test_handshake();
            "ring":      test_ring();
            "overload":  test_overload();
            "faults":    test_faults();
            default:     fail($sformatf("unknown test '%s'", test_name));
        endcase
        finish_bench();
    end

endmodule
