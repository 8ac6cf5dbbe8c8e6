#!/usr/bin/env python3
"""Plant one fault in a copy of the RTL and run the bench on it; passes when the bench catches it."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

# name: (file, text, replacement, run, message the bench must print)
FAULTS = {
    "abort_cause": (
        "rtl/top/bsp_trainer.sv",
        "done_pulse   <= 1'b1;",
        "done_pulse   <= 1'b1; abort_cause <= 0;",
        "+test=train_lag",
        "after a normal end, expected abort cause",
    ),
    "start_busy": (
        "rtl/top/bsp_regs.sv",
        "assign start_refused = start_asked && (switch_pending || mode_change || train_busy);",
        "assign start_refused = start_asked && (switch_pending || mode_change);",
        "+test=workload",
        "START with CLEAR_FLAGS during a training not refused",
    ),
    "abort_start": (
        "rtl/top/bsp_regs.sv",
        "train_start    <= start_asked && !start_refused;",
        "train_start    <= start_asked && !start_refused && !access_wdata[CTL_ABORT];",
        "+test=lag_narrow",
        "TRAIN_BUSY low right after START",
    ),
    "reload_band": (
        "rtl/top/bsp_tap_library.sv",
        "address <= {lane + 3'd1, reload_mode, reload_band};",
        "address <= {lane + 3'd1, reload_mode, band};",
        "+test=mode_switch",
        "ERROR",
    ),
    "reset_mode": (
        "rtl/top/bsp_mode_ctrl.sv",
        "      mode           <= pin_mode;",
        "      mode           <= mode_narrow ? mode : pin_mode;",
        "+test=rst_core",
        "after a core reset that met a mode switch",
    ),
    "library_write": (
        "rtl/top/bsp_tap_library.sv",
        "        ram_ce = 3'b111;\n        ram_we = 1'b1;",
        "        ram_ce = 3'b110;\n        ram_we = 1'b1;",
        "+test=train_lag",
        "does not give the trained word",
    ),
    "obs_start": (
        "rtl/top/bsp_trainer.sv",
        "end else if (obs_reset) begin",
        "end else if (obs_reset && state != DRAIN) begin",
        "+test=rst_obs",
        "expected the START taken and aborted at once",
    ),
    "fifo_stale_pointer": (
        "rtl/lane/bsp_lane_fifo.sv",
        ".rst_n    (read_rst_n),",
        ".rst_n    (1'b1),",
        "+test=narrow",
        "before it can hold 8 new words",
    ),
    "train_flags_late": (
        "rtl/top/bsp_regs.sv",
        "    train_aborted_flag || train_aborted,\n    train_done_flag || train_done,",
        "    train_aborted_flag,\n    train_done_flag,",
        "+test=rst_obs",
        "with neither TRAIN_DONE nor TRAIN_ABORTED",
    ),
    "ready_late": (
        "rtl/top/bsp_tap_library.sv",
        "(state != IDLE && job == JOB_RELOAD) || reload_done;",
        "(state != IDLE && job == JOB_RELOAD);",
        "+test=rst_core",
        "neither RELOAD_BUSY nor READY after the ack of a RELOAD",
    ),
    "held_reload_gap": (
        "rtl/top/bsp_top.sv",
        "(library_reload_busy || reload_wanted || reload_start),",
        "(library_reload_busy || reload_wanted),",
        "+test=mode_switch",
        "RELOAD_BUSY high again after it read low",
    ),
    "rdata_with_ack": (
        "rtl/top/bsp_reg_port.sv",
        "            state <= LOADED;",
        "            ack   <= 1'b1;\n            state <= ACK;",
        "+test=cases",
        "reg_rdata changed 0.000 ns before reg_ack rose",
    ),
    "capture_valid_reset": (
        "rtl/top/bsp_capture_obs.sv",
        "      valid_1  <= 1'b0;",
        "      valid_1  <= 1'b1;",
        "+test=rst_obs",
        "held CAP_DATA read",
    ),
    "lane_status_reset": (
        "rtl/top/bsp_lane_port.sv",
        "    if (!rst_n) begin\n      overflow  <= 1'b0;\n      underflow <= 1'b0;\n      dropped   <= 1'b0;\n"
        "    end else begin\n",
        "    begin\n",
        "+test=rst_core",
        "short core reset",
    ),
    "lane_overflow_lost": (
        "rtl/top/bsp_lane_port.sv",
        "      overflow  <= sts_overflow;",
        "      overflow  <= 1'b0;",
        "+test=rst_lane",
        "lane clock stop: lane 0 lost",
    ),
    "lane_underflow_lost": (
        "rtl/top/bsp_lane_port.sv",
        "      underflow <= sts_underflow;",
        "      underflow <= 1'b0;",
        "+test=rst_lane",
        "lane clock rush: lane 0 counts 0 underflows",
    ),
    "obs_count_restart": (
        "rtl/top/bsp_capture_obs.sv",
        "        IDLE: begin\n          count <= '0;\n",
        "        IDLE: begin\n          ;\n",
        "+test=train_lag",
        "observation capture is not 512 consecutive obs_data words",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--cells", required=True, help="kit cell models for the RTL's cell instances")
    parser.add_argument("--out", required=True, help="build folder of this fault")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    path, text, replacement, run, message = FAULTS[args.fault]
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)

    design = json.loads(pathlib.Path("design.json").read_text())
    sources = []
    for name in design["files"]:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, target)
        sources.append(str(target))

    planted = out / path
    content = planted.read_text()
    if content.count(text) != 1:
        print(f"FAIL: {args.fault}: the text to replace occurs {content.count(text)} times in {path}")
        return 1
    planted.write_text(content.replace(text, replacement))

    files = ["-v " + args.cells] + sources + ["sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"]
    files += design["bench"]["files"]
    (out / "files.f").write_text("\n".join(files) + "\n")

    log = out / "sim.log"
    command = ["tools/simulate.sh", design["bench"]["top"], str(out / "files.f"), run, "+period_ns=0.8333"]
    try:
        with log.open("w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
    except subprocess.TimeoutExpired:
        print(f"FAIL: {args.fault}: the run timed out after {args.timeout} s")
        return 1

    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH")]
    errors = [line for line in lines if line.startswith("ERROR") and message in line]
    print(f"{args.fault}: {path} planted, {run[1:]}: {verdicts[-1] if verdicts else 'no verdict'}")
    for line in errors[:2]:
        print("  " + line)
    if not verdicts:
        print(f"FAIL: {args.fault}: the run ended without a verdict, log {log}")
        return 1
    if verdicts[-1].startswith("BENCH PASS"):
        print(f"FAIL: {args.fault}: the bench passed with the fault planted")
        return 1
    if not errors:
        print(f"FAIL: {args.fault}: the bench failed, but not with '{message}', log {log}")
        return 1
    print(f"PASS: {args.fault} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
