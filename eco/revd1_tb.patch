Revision D1 testbench: a start clears the overload flags (run start_clears), and REVISION reads 0x02.
Applied to revision C's patched testbench, after eco/tb.patch.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -228,3 +228,90 @@
      - ``overload_channels`` (bit 5 set before its first clamp)
 
 On the RTL of revisions A and B the patched ``ring``, ``overload`` and ``overload_channels`` runs fail, because ``REVISION`` reads 0x00 and ``OVERLOAD`` stays 0x00, so that the bit of channel 5 is still clear 16 output words after its first clamp. The other runs pass.
+
+Revision D1
+-----------
+
+Revision D1 is a metal stepping of revision D. A start of the converter clears ``STATUS.overload`` and every ``OVERLOAD`` bit as a flag clear does, and ``REVISION`` reads 0x02 (Gloxinia-DSRC interface, section Flags at a start in revision D1). It is verified with this testbench after ``eco/tb.patch`` and ``eco/revd1_tb.patch``, on the RTL after ``eco/rtl.patch`` and ``eco/revd1_rtl.patch``. Its case is in ``tests/cases/revd1``, written by ``model/make_revd1_cases.py``, which comes with ``eco/revd1_model.patch``. You build the copies and run every line of the patched ``tb/runs.txt`` from the project's root with ``make bench-revd1``.
+
+.. list-table:: Runs changed or added for revision D1
+   :header-rows: 1
+   :widths: 16 66 18
+
+   * - Run
+     - What it adds
+     - Verilator time
+   * - ``ring``
+     - ``REVISION`` reads 0x02 among the reset values.
+     - 0.8 s
+   * - ``start_clears``
+     - 34 starts after clamps on several channels, with reads of ``OVERLOAD`` and ``STATUS`` around each (table below). Every output word is compared with the model.
+     - 6.0 s
+
+.. list-table:: Steps of start_clears
+   :header-rows: 1
+   :widths: 25 75
+
+   * - Step
+     - Checks
+   * - Flags before a start
+     - ``REVISION`` reads 0x02. The case ``overload_channels`` runs until its four channels have set their bits in order, and a broken frame follows. After the stop ``OVERLOAD`` reads 0xA9 and ``STATUS`` reads overload and frame_error set.
+   * - Reads behind the ``CTRL`` write
+     - ``CTRL.run = 1`` with a read of ``OVERLOAD`` in the next frame, whose data byte comes exactly 4 ``clk_ring`` cycles after the write's (measured). It must read 0x00, and ``STATUS`` 4 cycles later overload 0 and frame_error 1. The case ``restart_channels`` must then show only its own channels, 6 and then 1 (0x40, 0x42), each bit from 8 output words before to 16 after its first clamp. A quick restart repeats the reads with ``STATUS`` first.
+   * - Early reads
+     - Six stops with ``out_ready`` held low and a start written behind each. Three reads while the start waits must return the old flags (0x42, overload 1, running 0). The held word is then let go while a read is under way, so that its data byte comes 1 to 4 ``clk_ring`` edges after the take. That read may show any part of the old flags, and the next one must show them clear, with frame_error still set.
+   * - Start next to a flag clear
+     - 16 trials. ``CLEAR`` bit 1 is written while the start waits, and the held word is let go 0 to 15 ``clk_core`` cycles after the edge that takes the clear's data byte, so that in one trial the start is due in the cycle in which the clear takes effect. Afterwards ``STATUS`` must read overload 0, frame_error 1, refused 0 and table_busy 0, and ``OVERLOAD`` 0x00.
+   * - Quick restarts
+     - 8 times ``CTRL.run = 0`` and ``1`` in consecutive frames at a random point of the frame of bursts, while two channels clamp. ``OVERLOAD`` read in the next frame must be 0x00.
+   * - Clear during a core reset
+     - A core reset with ``CTRL.run`` at 1 and ``CLEAR`` bit 1 written during it, so that the clear and the start reach the core together. The flags must read clear and the converter must restart by itself. The edge at which ``in_ready`` rises is printed (271, against 270 without the clear).
+
+A clamp event cannot be brought into the cycle of a start from the ports. The converter clamps only while it runs, and a start needs ``run`` low in the core first, at least 4 ``clk_ring`` cycles between two ``CTRL`` writes. The internal checks therefore observe starts in the loader.
+
+.. list-table:: Internal check of revision D1
+   :header-rows: 1
+   :widths: 25 75
+
+   * - Check
+     - Rule
+   * - Start clear
+     - The start is the cycle in which the loader's configuration gate (``u_loader.u_config_gate``) captures the mode and ratio. In every cycle of every run, a start or a clear must leave only the bit of a clamp event in that cycle and ``STATUS.overload`` equal to the event, and any other cycle must keep the flags and add the event. A start must never fall in a cycle with ``take_clear``. In ``start_clears`` the check counts starts that meet a clamp event and fails unless at least one start was due in the cycle of a clear. It runs on the RTL only, and ``start_clears`` fails when it does not find exactly one loader and one configuration gate.
+
+With seed 17, 0 of 34 starts met a clamp event (the closest was 21 ``clk_core`` cycles before a start), so the rule for a clamp in the cycle of a start went unchecked. One start was due in the cycle in which a clear took effect, and it came one cycle later.
+
+Each new check is seen to fail on a broken copy. ``tests/cases/revd1_bad/make_bad_copies.py`` writes the copies, and ``make test-bench-revd1`` runs the testbench on all of them (about 40 minutes, outside CI). It fails unless every copy fails the checks listed for it, and the listed miss passes every run. Every other run passes on each copy.
+
+.. list-table:: Broken copies
+   :header-rows: 1
+   :widths: 28 36 36
+
+   * - Copy
+     - Fault
+     - Checks that fail
+   * - ``bad_start_keeps_channels``
+     - A start leaves the ``OVERLOAD`` bits set
+     - ``start_clears`` (0xA9 4 cycles after the start), Start clear
+   * - ``bad_start_keeps_status``
+     - A start leaves ``STATUS.overload`` set
+     - ``start_clears`` (``STATUS`` 0x06), Start clear
+   * - ``bad_start_clears_frame_error``
+     - A start clears ``STATUS.frame_error`` too
+     - ``start_clears`` (``STATUS`` 0x00)
+   * - ``bad_start_late``
+     - A start clears the flags one ``clk_core`` cycle late
+     - Start clear
+   * - ``bad_start_in_clear_cycle``
+     - A start may take effect in the cycle of a clear
+     - Start clear, in ``start_clears``
+   * - ``bad_revision_01``
+     - ``REVISION`` reads 0x01
+     - ``ring``, ``start_clears``
+   * - ``revision_c``
+     - Revision C's RTL
+     - ``ring``, ``start_clears``
+   * - ``bad_start_wins``
+     - A start wins over a clamp event in its cycle
+     - None. It is a listed miss, because no clamp event reaches the cycle of a start.
+
+``bad_start_late`` and ``bad_start_in_clear_cycle`` change nothing at the ports, so sign-off's bench, which runs without the internal checks, does not catch them. The start check needs the loader's hierarchy, so ``make bench-revd1`` runs it and sign-off's extra bench does not.
diff -ruN a/tb/bench_cases.svh b/tb/bench_cases.svh
--- a/tb/bench_cases.svh
+++ b/tb/bench_cases.svh
@@ -361,3 +361,4 @@
 `include "bench_ring_cases.svh"
 `include "bench_reset_cases.svh"
 `include "bench_overload_cases.svh"
+`include "bench_start_cases.svh"
diff -ruN a/tb/bench_common.svh b/tb/bench_common.svh
--- a/tb/bench_common.svh
+++ b/tb/bench_common.svh
@@ -19,7 +19,7 @@
 localparam int STATUS_TABLE_BUSY    = 5;
 
 localparam logic [7:0] ID_VALUE = 8'hD5;
-localparam logic [7:0] REVISION_VALUE = 8'h01;
+localparam logic [7:0] REVISION_VALUE = 8'h02;
 
 // Idle pattern byte, sent MSB first
 localparam logic [31:0] IDLE_WORD = 32'h69696969;
@@ -44,6 +44,11 @@
 // Set while the overload_channels run clears the flags during clamps. Only the internal checks read it.
 bit overload_clears_aimed = 1'b0;
 
+// Set while the start_clears run starts the converter next to clamps and clears, and the clk_core cycle in which
+// it last let a held word go. Only the internal checks read them.
+bit start_trials = 1'b0;
+int held_take_cycle = -1;
+
 function automatic void fail(string message);
     error_count++;
     if (error_count <= 60) begin
diff -ruN a/tb/bench_internal.sv b/tb/bench_internal.sv
--- a/tb/bench_internal.sv
+++ b/tb/bench_internal.sv
@@ -25,6 +25,9 @@
     int                stage_probes [STAGES] = '{default: 0};
     int                macro_probes = 0;
     int                overload_probes = 0;
+    int                start_probes = 0;
+    int                capture_probes = 0;
+    logic              capture_gate = 1'b0;
 
     // Position of a part in a hierarchical name, or -1
     function automatic int find(string name, string part);
@@ -133,6 +136,10 @@
             $display("BENCH found %0d loaders, so the overload clear check is not bound in this run",
                      bench_internal::overload_probes);
         end
+        if ((bench_internal::start_probes != 1 || bench_internal::capture_probes != 1) && tb_dsrc.test_name == "start_clears") begin
+            tb_dsrc.fail($sformatf("found %0d loaders and %0d configuration gates, expected 1 each, so the start check cannot run",
+                                   bench_internal::start_probes, bench_internal::capture_probes));
+        end
     endtask
 
     // Compare the gates of the last edge with those of the edge before it, between the edges
@@ -231,12 +238,138 @@
 
 endmodule
 
+// Enable of the loader's configuration gate, which opens in the cycle of a start and during a core reset
+module capture_gate_probe (
+    input wire CLK,
+    input wire GATE
+);
+
+    bit found = 1'b0;
+
+    initial begin
+        if (bench_internal::find(bench_internal::plain($sformatf("%m")), "u_loader.u_config_gate.") >= 0) begin
+            found = 1'b1;
+            bench_internal::capture_probes++;
+        end
+    end
+
+    always @(GATE) begin
+        if (found) begin
+            bench_internal::capture_gate = GATE;
+        end
+    end
+
+endmodule
+
+// A start clears STATUS.overload and every channel bit as a flag clear does, with a clamp event in its cycle
+// keeping the bit of its channel, and it never takes effect in the cycle of a clear. Every other cycle keeps the
+// flags and adds the clamp event. The start is the cycle in which the configuration gate captures the mode and ratio.
+module start_clear_check (
+    input wire       clock,
+    input wire       reset_n,
+    input wire       take_clear,
+    input wire       clear,
+    input wire       clamp,
+    input wire [2:0] channel,
+    input wire       status_flag,
+    input wire [7:0] channel_flags
+);
+
+    bit         pending = 1'b0;
+    bit         started;
+    bit         cleared;
+    bit         clamped;
+    logic       expected_status;
+    logic [7:0] expected;
+    string      rule;
+    int         last_clamp = -1;
+    int         last_clear = -1;
+    int         closest_clamp = -1;
+    int         starts = 0;
+    int         met = 0;
+    int         met_others = 0;
+    int         held_back = 0;
+
+    initial begin
+        bench_internal::start_probes++;
+    end
+
+    // Take the start, clear and event between the edges, and compare the flags that the next edge writes
+    // Cycles are numbered by the bench's count of clk_core edges.
+    always @(negedge clock) begin
+        if (pending && reset_n) begin
+            if (status_flag !== expected_status || channel_flags !== expected) begin
+                tb_dsrc.fail($sformatf("core flags after a cycle with %s: overload %b, channels %02h, expected %b and %02h",
+                                       rule, status_flag, channel_flags, expected_status, expected));
+            end
+        end
+        pending = reset_n === 1'b1;
+        started = bench_internal::capture_gate === 1'b1;
+        cleared = clear === 1'b1;
+        clamped = clamp === 1'b1;
+        expected = (started || cleared ? 8'h00 : channel_flags) | (clamped ? 8'd1 << channel : 8'h00);
+        expected_status = (started || cleared ? 1'b0 : status_flag) | clamped;
+        rule = $sformatf("start %0d, clear %0d, clamp event %0d on channel %0d", started, cleared, clamped, channel);
+        if (pending && started) begin
+            starts++;
+            if (take_clear !== 1'b0) begin
+                tb_dsrc.fail($sformatf("a start takes effect in the cycle of a flag clear (take_clear %b)", take_clear));
+            end
+            if (clamped) begin
+                met++;
+                if ((channel_flags & ~(8'd1 << channel)) != 8'h00) begin
+                    met_others++;
+                end
+                $display("BENCH %t start met a clamp event on channel %0d with flags %02h", $realtime, channel, channel_flags);
+            end
+            if (last_clamp >= 0 && (closest_clamp < 0 || tb_dsrc.core_cycle - last_clamp < closest_clamp)) begin
+                closest_clamp = tb_dsrc.core_cycle - last_clamp;
+            end
+
+            if (last_clear >= 0 && tb_dsrc.core_cycle - last_clear <= 2) begin
+                $display("BENCH %t start %0d cycles after a flag clear", $realtime, tb_dsrc.core_cycle - last_clear);
+            end
+
+            // A start that waited for a held word is due in the cycle after the word is taken
+            if (last_clear >= 0 && last_clear == tb_dsrc.held_take_cycle && tb_dsrc.core_cycle - last_clear <= 16) begin
+                held_back++;
+                $display("BENCH %t start due in cycle %0d met a flag clear there and came %0d cycles later", $realtime,
+                         last_clear, tb_dsrc.core_cycle - last_clear);
+            end
+        end
+        if (pending && clamped) begin
+            last_clamp = tb_dsrc.core_cycle;
+        end
+        if (pending && take_clear === 1'b1) begin
+            last_clear = tb_dsrc.core_cycle;
+        end
+    end
+
+    // The start run must have seen starts, and a start held back by a clear
+    always @(negedge tb_dsrc.start_trials) begin
+        $display("BENCH %t %0d starts, %0d met a clamp event (%0d with other bits set), closest clamp event %0d cycles before a start",
+                 $realtime, starts, met, met_others, closest_clamp);
+        $display("BENCH %t %0d starts were due in the cycle of a flag clear", $realtime, held_back);
+        if (starts == 0) begin
+            tb_dsrc.fail("no start was seen, so the start check went unchecked");
+        end
+        if (held_back == 0) begin
+            tb_dsrc.fail("no start was due in the cycle of a flag clear, so a start and a clear never met");
+        end
+    end
+
+endmodule
+
 bind RM_IHPSG13_1P_256x16_c2_bm_bist macro_idle_probe u_idle_probe (.A_CLK(A_CLK), .A_MEN(A_MEN));
 bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_idle_probe u_idle_probe (.A_CLK(A_CLK), .A_MEN(A_MEN));
 bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_idle_probe u_idle_probe (.A_CLK(A_CLK), .A_MEN(A_MEN));
 bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_idle_probe u_idle_probe (.A_CLK(A_CLK), .A_MEN(A_MEN));
 bind sg13g2_slgcp_1 stage_gate_probe u_stage_probe (.CLK(CLK), .GATE(GATE));
 bind tb_dsrc resampler_flush_check u_resampler_flush (.clock(clk_core), .reset_n(rst_core_n));
+bind sg13g2_slgcp_1 capture_gate_probe u_capture_probe (.CLK(CLK), .GATE(GATE));
+bind dsrc_loader start_clear_check u_start_clear_check (.clock(clock), .reset_n(reset_n), .take_clear(take_clear),
+    .clear(take_clear & rc_memory[0]), .clamp(ev_overload), .channel(ev_channel), .status_flag(rc_overload),
+    .channel_flags(rc_overload_channel));
 bind dsrc_loader overload_clear_check u_overload_clear_check (.clock(clock), .reset_n(reset_n),
     .clear(take_clear & rc_memory[0]), .clamp(ev_overload), .channel(ev_channel), .status_flag(rc_overload),
     .channel_flags(rc_overload_channel));
diff -ruN a/tb/bench_start_cases.svh b/tb/bench_start_cases.svh
--- a/tb/bench_start_cases.svh
+++ b/tb/bench_start_cases.svh
@@ -0,0 +1,308 @@
+// Overload flags at a start
+
+localparam string REVD1_CASES = "tests/cases/revd1";
+localparam string RESTART_CASE = "restart_channels";
+
+localparam int STATUS_FRAME_ERROR = 2;
+
+// Starts released around a flag clear, one clk_core cycle later in each trial
+localparam int CLEAR_TRIALS = 16;
+
+// Stops and starts written back to back while two channels clamp
+localparam int QUICK_RESTARTS = 8;
+
+// clk_ring cycles from the data byte of a CTRL write, or from the take of the last word of the stopped run, to the
+// data byte of a read that must find the flags clear
+localparam int START_READ_CYCLES = 4;
+
+// Rising clk_ring edges, and the edge that took the data byte of the last read
+int ring_edge = 0;
+int read_data_edge = 0;
+
+always @(posedge clk_ring) begin
+    ring_edge++;
+    if (ring_in_kind == 2'(RING_READ)) begin
+        read_data_edge = ring_edge;
+    end
+end
+
+// Flags of the restart case once every channel of it has clamped
+logic [7:0] restart_flags;
+
+// clk_ring edge that took the data byte of the last CTRL write timed by the bench
+int ctrl_data_edge = 0;
+
+task automatic restart_case_load(output bit ok);
+    bit exp_ok;
+    bit clamps_ok;
+    expected_from_file(exp_path(RESTART_CASE, REVD1_CASES), exp_ok);
+    clamps_from_file({REVD1_CASES, "/clamps_", RESTART_CASE, ".hex"}, clamps_ok);
+    out_reference_name = {"exp_", RESTART_CASE};
+    restart_flags = clamp_flags(clamp_channel.size());
+    ok = exp_ok && clamps_ok;
+endtask
+
+task automatic restart_source();
+    bit ok;
+    source_from_file(stim_path(RESTART_CASE, REVD1_CASES), ok);
+endtask
+
+// Flags cleared by a start, with frame_error kept
+task automatic expect_flags_clear(string what);
+    expect_status(8'h06, 8'h04, $sformatf("STATUS.overload and frame_error %s", what));
+    reg_expect(REG_OVERLOAD, 8'h00, $sformatf("OVERLOAD %s", what));
+endtask
+
+// Stop with the output held and write a start straight behind the stop, which must wait for the held word
+task automatic stop_held_then_start();
+    sink_set(SINK_HOLD);
+    wait (out_valid);
+    repeat (random_below(40)) @(negedge clk_core);
+    push_register_write(REG_CTRL, 8'h00);
+    push_register_write(REG_CTRL, 8'h01);
+    ring_drain();
+    input_closed = 1'b1;
+    source_flush();
+    restart_source();
+endtask
+
+// Let the held word go, after which every word belongs to the new run, and return the clk_ring edge of its take
+task automatic release_held(output int take_edge);
+    epoch_after_next_accept = 1'b1;
+    sink_set(SINK_ALWAYS);
+    wait (!epoch_after_next_accept);
+    take_edge = ring_edge;
+    held_take_cycle = core_cycle;
+endtask
+
+// Reads of OVERLOAD or STATUS while the start waits for the held word, one of them on its way when the word goes
+// A read whose data byte comes within START_READ_CYCLES of the take may still show the old flags, bit by bit.
+task automatic early_reads(logic [7:0] address, logic [7:0] old_flags, int bytes_left);
+    logic [7:0] value;
+    logic [7:0] early;
+    logic [7:0] field;
+    logic [7:0] old_field;
+    int take_edge;
+    int delay;
+    string name;
+    bit reached;
+    if (address == REG_STATUS) begin
+        name = "STATUS.overload";
+    end else begin
+        name = "OVERLOAD";
+    end
+    old_field = address == REG_STATUS ? 8'h02 : old_flags;
+
+    // Flags kept while the start waits
+    stop_held_then_start();
+    for (int i = 0; i < 3; i++) begin
+        reg_read(address, value);
+        field = address == REG_STATUS ? value & 8'h03 : value;
+        check(field == old_field, $sformatf("%s reads %02h while the start waits for the held word, expected %02h",
+                                            name, field, old_field));
+    end
+
+    // Release the word while the read's last bytes are still queued
+    delay = random_below(6);
+    fork
+        reg_read(address, early);
+        begin
+            wait (ring_tx_queue.size() > 0);
+            wait (ring_tx_queue.size() <= bytes_left);
+            repeat (delay) @(negedge clk_core);
+            release_held(take_edge);
+        end
+    join
+    field = address == REG_STATUS ? early & 8'h02 : early;
+    $display("BENCH %t %s reads %02h with its data byte %0d clk_ring edges after the take of the held word",
+             $realtime, name, field, read_data_edge - take_edge);
+    check(read_data_edge - take_edge < START_READ_CYCLES + 1,
+          $sformatf("the read meant to be early has its data byte %0d clk_ring edges after the take", read_data_edge - take_edge));
+    check((field & ~old_field) == 8'h00, $sformatf("%s reads %02h just after a start, expected %02h or fewer bits",
+                                                   name, field, old_field));
+
+    // The next read comes late enough to find the flags clear
+    reg_read(address, value);
+    field = address == REG_STATUS ? value & 8'h06 : value;
+    check(read_data_edge - take_edge >= START_READ_CYCLES + 1,
+          $sformatf("the read meant to be late has its data byte %0d clk_ring edges after the take", read_data_edge - take_edge));
+    check(field == (address == REG_STATUS ? 8'h04 : 8'h00),
+          $sformatf("%s reads %02h %0d clk_ring edges after the take of the held word, expected the flags clear",
+                    address == REG_STATUS ? "STATUS" : "OVERLOAD", value, read_data_edge - take_edge));
+    expect_flags_clear("after a start that waited for a held word");
+    status_wait(STATUS_RUNNING, 1'b1, 20, reached);
+    check(reached, "the start does not follow once the held word is taken");
+endtask
+
+// Start after clamps on several channels, flag clears next to a start, quick restarts and a core reset
+task automatic test_start_clears();
+    bit exp_ok;
+    bit stim_ok;
+    bit clamps_ok;
+    bit ok;
+    bit reached;
+    int take_edge;
+    int release_cycle;
+    int ready_edge;
+    logic [7:0] old_flags;
+    logic [7:0] flags;
+    logic [7:0] status;
+
+    load_mode_tables(2);
+    sink_set(SINK_ALWAYS);
+    step("revision");
+    reg_expect(REG_REVISION, REVISION_VALUE, "REVISION");
+    start_trials = 1'b1;
+
+    // Flags of revision C's case, then a broken frame for STATUS.frame_error
+    step($sformatf("case %s before the start", CHANNELS_CASE));
+    expected_from_file(exp_path(CHANNELS_CASE, REVC_CASES), exp_ok);
+    source_from_file(stim_path(CHANNELS_CASE, REVC_CASES), stim_ok);
+    clamps_from_file({REVC_CASES, "/clamps_", CHANNELS_CASE, ".hex"}, clamps_ok);
+    if (!exp_ok || !stim_ok || !clamps_ok) begin
+        return;
+    end
+    old_flags = clamp_flags(clamp_channel.size());
+    configure(2, 147, 160);
+    out_compare = 1'b1;
+    out_reference_name = {"exp_", CHANNELS_CASE};
+    start_converter();
+    overload_follow("first stream");
+    out_compare = 1'b0;
+    source_flush();
+    source_add_word(0, IDLE_WORD);
+    source_add_word(1, IDLE_WORD);
+    source_add_word(3, IDLE_WORD);
+    for (int i = 0; i < 4 * 8; i++) begin
+        source_add_word(i % 8, IDLE_WORD);
+    end
+    status_wait(STATUS_FRAME_ERROR, 1'b1, 40, reached);
+    check(reached, "STATUS.frame_error is not set by a broken frame");
+    stop_converter();
+    expect_status(8'h07, 8'h06, "STATUS before the start");
+    reg_expect(REG_OVERLOAD, old_flags, "OVERLOAD before the start");
+    restart_case_load(ok);
+    if (!ok) begin
+        return;
+    end
+
+    // Reads straight behind the CTRL write, OVERLOAD first and then STATUS
+    step("start with reads behind the CTRL write");
+    restart_source();
+    output_new_epoch();
+    output_closed = 1'b0;
+    input_closed = 1'b0;
+    out_compare = 1'b1;
+    push_register_write(REG_CTRL, 8'h01);
+    fork
+        begin
+            wait (ring_tx_queue.size() > 4);
+            wait (ring_tx_queue.size() <= 4);
+            @(posedge clk_ring);
+            #1;
+            ctrl_data_edge = ring_edge;
+        end
+    join_none
+    reg_read(REG_OVERLOAD, flags);
+    $display("BENCH %t OVERLOAD %02h with its data byte %0d clk_ring edges after the CTRL write's", $realtime, flags,
+             read_data_edge - ctrl_data_edge);
+    check(read_data_edge - ctrl_data_edge == START_READ_CYCLES,
+          $sformatf("the read behind the CTRL write has its data byte %0d clk_ring edges later, expected %0d",
+                    read_data_edge - ctrl_data_edge, START_READ_CYCLES));
+    check(flags == 8'h00, $sformatf("OVERLOAD reads %02h %0d clk_ring cycles after CTRL.run = 1, expected 00 (was %02h)",
+                                    flags, START_READ_CYCLES, old_flags));
+    status_read(status);
+    check((status & 8'h06) == 8'h04,
+          $sformatf("STATUS reads %02h %0d clk_ring cycles after CTRL.run = 1, expected overload 0 and frame_error 1",
+                    status, 2 * START_READ_CYCLES));
+    status_wait(STATUS_RUNNING, 1'b1, 40, reached);
+    check(reached, "STATUS.running does not rise after CTRL.run = 1");
+    overload_follow("restarted stream");
+    expect_status(8'h06, 8'h06, "STATUS once the restarted stream has clamped");
+
+    // STATUS first in the next start
+    step("quick restart with STATUS read behind the CTRL write");
+    push_register_write(REG_CTRL, 8'h00);
+    push_register_write(REG_CTRL, 8'h01);
+    reg_read(REG_STATUS, status);
+    check((status & 8'h06) == 8'h04,
+          $sformatf("STATUS reads %02h %0d clk_ring cycles after CTRL.run = 1, expected overload 0 and frame_error 1",
+                    status, START_READ_CYCLES));
+    reg_expect(REG_OVERLOAD, 8'h00, "OVERLOAD 8 clk_ring cycles after CTRL.run = 1");
+    source_flush();
+    restart_source();
+    output_new_epoch();
+    overload_follow("restart with STATUS first");
+
+    // Reads while the start waits, and one in flight when it goes
+    for (int i = 0; i < 6; i++) begin
+        step($sformatf("start waiting for a held word, with an early read of register %02h", i < 3 ? REG_OVERLOAD : REG_STATUS));
+        early_reads(i < 3 ? REG_OVERLOAD : REG_STATUS, restart_flags, 3 - i % 3);
+        overload_follow($sformatf("after early read %0d", i));
+    end
+
+    // Starts released one clk_core cycle later in each trial after the clear's data byte, so that some meet the
+    // cycle in which the clear takes effect
+    step("starts released next to a flag clear");
+    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
+        stop_held_then_start();
+        reg_expect(REG_OVERLOAD, restart_flags, $sformatf("OVERLOAD while the start waits, trial %0d", trial));
+        push_register_write(REG_CLEAR, 8'h02);
+        wait (ring_tx_queue.size() == 0);
+        @(posedge clk_ring);
+        repeat (trial) @(posedge clk_core);
+        release_held(take_edge);
+        $display("BENCH %t clear trial %0d: held word taken in cycle %0d", $realtime, trial, held_take_cycle);
+        ring_push_idle(table_frame_gap());
+        ring_drain();
+        status_wait(STATUS_TABLE_BUSY, 1'b0, 10, reached);
+        check(reached, $sformatf("STATUS.table_busy stays set after the clear of trial %0d", trial));
+        expect_status(8'h0E, 8'h04, $sformatf("STATUS after a clear and a start, trial %0d", trial));
+        reg_expect(REG_OVERLOAD, 8'h00, $sformatf("OVERLOAD after a clear and a start, trial %0d", trial));
+        overload_follow($sformatf("clear trial %0d", trial));
+    end
+
+    // Stop and start in consecutive frames while channels clamp, at random points of the frame of bursts
+    step("quick restarts while channels clamp");
+    for (int i = 0; i < QUICK_RESTARTS; i++) begin
+        ring_push_idle(random_below(FRAME_RING_CYCLES));
+        push_register_write(REG_CTRL, 8'h00);
+        push_register_write(REG_CTRL, 8'h01);
+        reg_read(REG_OVERLOAD, flags);
+        check(flags == 8'h00, $sformatf("OVERLOAD reads %02h %0d clk_ring cycles after quick restart %0d, expected 00",
+                                        flags, START_READ_CYCLES, i));
+        expect_status(8'h06, 8'h04, $sformatf("STATUS after quick restart %0d", i));
+        source_flush();
+        restart_source();
+        output_new_epoch();
+        overload_follow($sformatf("quick restart %0d", i));
+    end
+
+    // The clear pends through the reset with CTRL.run at 1, so that both reach the core together
+    step("flag clear written during a core reset");
+    wait (ring_tx_queue.size() == 0);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    source_queue.delete();
+    source_word_taken = 1'b1;
+    restart_source();
+    reg_write(REG_CLEAR, 8'h02);
+    #(RESET_MIN_NS);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    release_cycle = core_cycle;
+    while (!in_ready && core_cycle - release_cycle < 2 * RELEASE_TO_READY_EDGES) begin
+        @(negedge clk_core);
+    end
+    ready_edge = in_ready ? core_cycle - release_cycle : -1;
+    $display("BENCH %t in_ready rose at rising edge %0d after a core reset with a flag clear pending (%0d without)",
+             $realtime, ready_edge, RELEASE_TO_READY_EDGES);
+    expect_status(8'h0E, 8'h00, "STATUS after a core reset with a flag clear pending");
+    reg_expect(REG_OVERLOAD, 8'h00, "OVERLOAD after a core reset with a flag clear pending");
+    overload_follow("after the core reset");
+    start_trials = 1'b0;
+
+    stop_converter();
+    reg_expect(REG_OVERLOAD, restart_flags, "OVERLOAD after the last stream");
+    check(out_mismatch_count == 0, $sformatf("%0d output words differ from the model across the starts", out_mismatch_count));
+endtask
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,4 @@
 +test=overload +seed=10
 +test=faults +seed=11
 +test=overload_channels +seed=12
++test=start_clears +seed=17
diff -ruN a/tb/tb_dsrc.sv b/tb/tb_dsrc.sv
--- a/tb/tb_dsrc.sv
+++ b/tb/tb_dsrc.sv
@@ -103,6 +103,7 @@
                 "overload":  watchdog_us = 3000.0;
                 "mode0":     watchdog_us = 6000.0;
                 "faults":    watchdog_us = 6000.0;
+                "start_clears": watchdog_us = 6000.0;
                 "handshake": watchdog_us = 10000.0;
                 default:     watchdog_us = 4500.0;
             endcase
@@ -131,6 +132,7 @@
             "ring":      test_ring();
             "overload":  test_overload();
             "overload_channels": test_overload_channels();
+            "start_clears": test_start_clears();
             "faults":    test_faults();
             default:     fail($sformatf("unknown test '%s'", test_name));
         endcase
