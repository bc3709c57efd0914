# Broken copies of the revision D1 RTL
#
# Writes one copy of the D1 RTL for each fault below, which the revision D1 testbench must reject, and one copy of
# revision C's RTL. Most faults leave the D1 files as they are and add one file that forces a signal of the loader:
# a flag register to a register of its own that follows the flag rules with one rule broken, or the start condition.
# The source folders are only read.
# Usage: python3 tests/cases/revd1_bad/make_bad_copies.py build/flow/revd1/rtl build/flow/revc/rtl build/revd1_bench

import os
import re
import shutil
import sys

LOADER = "tb_dsrc.dut.u_loader"

# The simulator applies a continuous force one clock event late, so each fault forces again at every change.

# Loader signals of revision C that every fault reads
BIND = (".clock(clock), .reset_n(reset_n), .start(begin_start), .clear_overload(take_clear & rc_memory[0]), "
        ".clear_frame_error(take_clear & rc_memory[1]), .clamp(ev_overload), .channel(ev_channel), "
        ".frame_event(ev_frame_error)")

PORTS = """    input wire       clock,
    input wire       reset_n,
    input wire       start,
    input wire       clear_overload,
    input wire       clear_frame_error,
    input wire       clamp,
    input wire [2:0] channel,
    input wire       frame_event"""

# Name, rule broken, and the body of the fault module
FAULTS = [
    ("bad_start_keeps_channels", "a start leaves the OVERLOAD bits set, as in revision C", f"""
    reg [7:0] flags;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            flags <= 8'd0;
        end else begin
            flags <= ({{8{{clamp}}}} & (8'd1 << channel)) | (flags & ~{{8{{clear_overload}}}});
        end
    end

    always @(flags) force {LOADER}.rc_overload_channel = flags;
"""),
    ("bad_start_keeps_status", "a start leaves STATUS.overload set, as in revision C", f"""
    reg flag;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            flag <= 1'b0;
        end else begin
            flag <= clamp | (flag & ~clear_overload);
        end
    end

    always @(flag) force {LOADER}.rc_overload = flag;
"""),
    ("bad_start_clears_frame_error", "a start clears STATUS.frame_error too", f"""
    reg flag;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            flag <= 1'b0;
        end else begin
            flag <= frame_event | (flag & ~(clear_frame_error | start));
        end
    end

    always @(flag) force {LOADER}.rc_frame_error = flag;
"""),
    ("bad_start_wins", "a start wins over a clamp event in its cycle", f"""
    reg [7:0] flags;
    reg       flag;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            flags <= 8'd0;
            flag <= 1'b0;
        end else if (start) begin
            flags <= 8'd0;
            flag <= 1'b0;
        end else begin
            flags <= ({{8{{clamp}}}} & (8'd1 << channel)) | (flags & ~{{8{{clear_overload}}}});
            flag <= clamp | (flag & ~clear_overload);
        end
    end

    always @(flags) force {LOADER}.rc_overload_channel = flags;
    always @(flag) force {LOADER}.rc_overload = flag;
"""),
    ("bad_start_late", "a start clears the overload flags one clk_core cycle late", f"""
    reg [7:0] flags;
    reg       flag;
    reg       started;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            flags <= 8'd0;
            flag <= 1'b0;
            started <= 1'b0;
        end else begin
            flags <= ({{8{{clamp}}}} & (8'd1 << channel)) | (flags & ~{{8{{clear_overload | started}}}});
            flag <= clamp | (flag & ~(clear_overload | started));
            started <= start;
        end
    end

    always @(flags) force {LOADER}.rc_overload_channel = flags;
    always @(flag) force {LOADER}.rc_overload = flag;
"""),
    ("bad_start_in_clear_cycle", "a start may take effect in the cycle of a flag clear", f"""
    always @(*) begin
        force {LOADER}.begin_start = {LOADER}.control_idle & {LOADER}.run & {LOADER}.out_empty &
                                     ({LOADER}.bus_idle | {LOADER}.take_clear);
    end
"""),
]

# REVISION of revision C, in the D1 ring node
REVISION_PATTERN = r"(localparam\s*\[7:0\]\s*REVISION_VALUE\s*=\s*)8'h([0-9A-Fa-f]{2});"


def copy_rtl(source, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = sorted(name for name in os.listdir(source) if name.endswith(".v"))
    if not files:
        sys.exit(f"no Verilog files in {source}")
    for name in files:
        shutil.copyfile(os.path.join(source, name), os.path.join(folder, name))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_bad_copies.py D1_RTL_FOLDER REVC_RTL_FOLDER OUT_FOLDER")
    source, revc, out = sys.argv[1:]

    # One added file for each fault, bound into the loader
    for name, rule, body in FAULTS:
        folder = os.path.join(out, name, "rtl")
        copy_rtl(source, folder)
        module = f"fault_{name[4:]}"
        with open(os.path.join(folder, f"{module}.v"), "w") as handle:
            handle.write(f"// Fault of {name}: {rule}\n\nmodule {module} (\n{PORTS}\n);\n{body}\nendmodule\n\n")
            handle.write(f"bind dsrc_loader {module} u_{module} ({BIND});\n")
        print(f"make_bad_copies: {name}: {rule}, in {folder}/{module}.v", flush=True)

    # REVISION of revision C in the ring node
    name = "bad_revision_01"
    folder = os.path.join(out, name, "rtl")
    copy_rtl(source, folder)
    path = os.path.join(folder, "dsrc_ring.v")
    with open(path) as handle:
        text = handle.read()
    values = re.findall(REVISION_PATTERN, text)
    if len(values) != 1 or values[0][1] == "01":
        sys.exit(f"{name}: REVISION_VALUE found {len(values)} times in dsrc_ring.v, expected once and not 0x01")
    text = re.sub(REVISION_PATTERN, r"\g<1>8'h01;", text)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"make_bad_copies: {name}: REVISION reads 0x01 instead of 0x{values[0][1]}, in {path}", flush=True)

    # Revision C, where a start keeps the flags
    name = "revision_c"
    copy_rtl(revc, os.path.join(out, name, "rtl"))
    print(f"make_bad_copies: {name}: revision C's RTL, in {os.path.join(out, name, 'rtl')}", flush=True)


if __name__ == "__main__":
    main()
