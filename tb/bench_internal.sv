// Checks on macro and clock gate pins

`timescale 1ns/1ps

package bench_internal;

    // Resampler stages whose clock gate opens for a token, in pipeline order
    localparam int STAGES = 7;
    localparam string STAGE_GATE [STAGES] = '{
        "u_resampler.u_stage3_gate",      // token2_read
        "u_resampler.u_stage4_gate",      // token3_read
        "u_resampler.u_samp_lead_gate",   // token4_read
        "u_resampler.u_stage5_gate",      // token4_compute
        "u_resampler.u_stage6_gate",      // token5_compute
        "u_resampler.u_stage7_gate",      // token6_compute
        "u_resampler.u_accumulator_gate"  // token7_compute
    };

    // Each gate passes its token to this stage one cycle later, or -1 at the end of a chain
    localparam int STAGE_NEXT [STAGES] = '{1, 2, -1, 4, 5, 6, -1};

    localparam int MACROS = 14;

    logic [STAGES-1:0] stage_gate = '0;
    int                stage_probes [STAGES] = '{default: 0};
    int                macro_probes = 0;

    // Position of a part in a hierarchical name, or -1
    function automatic int find(string name, string part);
        for (int i = 0; i + part.len() <= name.len(); i++) begin
            if (name.substr(i, i + part.len() - 1) == part) begin
                return i;
            end
        end
        return -1;
    endfunction

    // The simulator may print an escaped netlist name with its backslash and a space
    function automatic string plain(string name);
        string result;
        result = "";
        for (int i = 0; i < name.len(); i++) begin
            if (name[i] != "\\" && name[i] != " ") begin
                result = {result, name.substr(i, i)};
            end
        end
        return result;
    endfunction

endpackage

// Every macro stays disabled while the bench knows the converter to be stopped with no table frame sent
module macro_idle_probe (
    input wire A_CLK,
    input wire A_MEN
);

    string name;

    initial begin
        name = bench_internal::plain($sformatf("%m"));
        bench_internal::macro_probes++;
    end

    always @(posedge A_CLK) begin
        if (tb_dsrc.macros_idle && A_MEN !== 1'b0) begin
            tb_dsrc.fail($sformatf("macro %s has A_MEN = %b while the converter is stopped and no table frame is sent",
                                   name, A_MEN));
        end
    end

endmodule

// Record the enable of the resampler's stage gates at each edge
module stage_gate_probe (
    input wire CLK,
    input wire GATE
);

    int stage = -1;

    initial begin
        string name;
        name = bench_internal::plain($sformatf("%m"));
        for (int s = 0; s < bench_internal::STAGES; s++) begin
            if (bench_internal::find(name, {bench_internal::STAGE_GATE[s], "."}) >= 0) begin
                stage = s;
                bench_internal::stage_probes[s]++;
            end
        end
    end

    always @(posedge CLK) begin
        if (stage >= 0) begin
            bench_internal::stage_gate[stage] <= GATE;
        end
    end

endmodule

// The resampler pipeline has no stalls: while the unit is active every token moves one stage a cycle,
// and when it stops every stage is emptied in the same cycle.
module resampler_flush_check (
    input wire clock,
    input wire reset_n
);

    logic [bench_internal::STAGES-1:0] earlier;
    logic [bench_internal::STAGES-1:0] now;
    bit   armed = 1'b0;
    bit   counted = 1'b0;

    // Confirm that every probe found its cell once the power-up reset is over
    task automatic count_probes();
        counted = 1'b1;
        for (int s = 0; s < bench_internal::STAGES; s++) begin
            if (bench_internal::stage_probes[s] != 1) begin
                tb_dsrc.fail($sformatf("found %0d clock gates named %s, expected 1, so the flush check cannot run",
                                       bench_internal::stage_probes[s], bench_internal::STAGE_GATE[s]));
            end
        end
        if (bench_internal::macro_probes != bench_internal::MACROS) begin
            tb_dsrc.fail($sformatf("found %0d macros, expected %0d, so the idle check cannot run",
                                   bench_internal::macro_probes, bench_internal::MACROS));
        end
    endtask

    // Compare the gates of the last edge with those of the edge before it, between the edges
    always @(negedge clock) begin
        bit passed;
        bit any_next;
        now = bench_internal::stage_gate;
        if (!reset_n || !tb_dsrc.reset_checks_enabled) begin
            armed = 1'b0;
        end else begin
            if (!counted) begin
                count_probes();
            end
            if (armed) begin
                passed = 1'b1;
                any_next = 1'b0;
                for (int s = 0; s < bench_internal::STAGES; s++) begin
                    if (bench_internal::STAGE_NEXT[s] >= 0) begin
                        if (now[bench_internal::STAGE_NEXT[s]] != earlier[s]) begin
                            passed = 1'b0;
                        end
                        if (now[bench_internal::STAGE_NEXT[s]]) begin
                            any_next = 1'b1;
                        end
                    end
                end
                if (!passed) begin
                    if (any_next) begin
                        tb_dsrc.fail($sformatf("resampler stage gates %b after %b: a token was dropped while others moved on",
                                               now, earlier));
                    end else begin
                        $display("BENCH %t resampler emptied with stage gates %b", $realtime, earlier);
                    end
                end
            end
            armed = 1'b1;
        end
        earlier = now;
    end

endmodule

bind RM_IHPSG13_1P_256x16_c2_bm_bist macro_idle_probe u_idle_probe (.A_CLK(A_CLK), .A_MEN(A_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_idle_probe u_idle_probe (.A_CLK(A_CLK), .A_MEN(A_MEN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_idle_probe u_idle_probe (.A_CLK(A_CLK), .A_MEN(A_MEN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_idle_probe u_idle_probe (.A_CLK(A_CLK), .A_MEN(A_MEN));
bind sg13g2_slgcp_1 stage_gate_probe u_stage_probe (.CLK(CLK), .GATE(GATE));
bind tb_dsrc resampler_flush_check u_resampler_flush (.clock(clk_core), .reset_n(rst_core_n));
