#!/usr/bin/env python3
# Mutant proofs

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tb" / "formal"

# Source edits that rebuild the sign-off's mutants: file, original text, mutated text
LANE_21 = (
    "rtl/lane/pixel_hist.sv",
    "      p4_mask <= p3_event ? p3_select : '1;\n    end\n",
    "      p4_mask <= p3_event ? p3_select : '1;\n    end else begin\n      p4_mask[0] <= !p4_mask[0];\n    end\n",
)
LANE_9 = (
    "rtl/lib/clock_switch.sv",
    "    .q   (on_a_at_b)\n  );\n",
    "    .q   ()\n  );\n\n  assign on_a_at_b = 1'b0;\n",
)
TOP_29 = (
    "rtl/top/stage_write.sv",
    "if (link_valid && link_address[7:5] == 3'(pixel)) begin",
    "if (link_valid && (link_address[7:5] == 3'(pixel) || pixel == 7)) begin",
)

# Changes at the same places that the ports do show, which every proof must reject
MASK_LOADED_WRONG = (
    "rtl/lane/pixel_hist.sv",
    "      p4_mask <= p3_event ? p3_select : '1;\n",
    "      p4_mask <= (p3_event ? p3_select : '1) ^ 4'b0001;\n",
)
PIXEL_6_ALWAYS = (
    "rtl/top/stage_write.sv",
    "if (link_valid && link_address[7:5] == 3'(pixel)) begin",
    "if (link_valid && (link_address[7:5] == 3'(pixel) || pixel == 6)) begin",
)

PACKAGE = "rtl/lib/hcmp_pkg.sv"

# Stand-ins for the two kit cells of the switch, by their Liberty functions
SWITCH_CELLS = """\
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
module OR2x2_ASAP7_75t_R (output Y, input A, input B);
  assign Y = A | B;
endmodule
"""


# Copy one source file with one edit applied
def mutate(edit, folder, module_name=None):
    source, original, mutated = edit
    text = (ROOT / source).read_text()
    if text.count(original) != 1:
        sys.exit(f"error: {source} no longer holds the mutated line once; update {pathlib.Path(__file__).name}")
    text = text.replace(original, mutated)
    name = pathlib.Path(source).stem
    if module_name:
        text = text.replace(f"module {name}\n", f"module {module_name}\n", 1)
        if f"module {module_name}\n" not in text:
            sys.exit(f"error: cannot rename module {name} in {source}")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{module_name or name}.sv"
    path.write_text(text)
    return path


# Write the pixel's ports for the harness, less the bank ports that it joins inside, and the bank
# ports as the harness's signals between the pixel and its bank (the read word excepted, which the
# harness's output bank_word carries), so that the pixel's header is their one place.
# A port line of any other form stops the run, rather than leave a port out of the harness.
def pixel_ports(folder):
    source = ROOT / "rtl/lane/pixel_hist.sv"
    header = re.search(r"^module pixel_hist\n(.*?)^\);", source.read_text(), re.MULTILINE | re.DOTALL)
    if not header:
        sys.exit(f"error: {source} has no header of module pixel_hist")
    ports = []
    signals = []
    outputs = 0
    for line in header.group(1).splitlines():
        code = line.split("//")[0].strip()
        if code in ("", "(") or re.fullmatch(r"import \S+;", code):
            continue
        port = re.fullmatch(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?", code)
        if not port:
            sys.exit(f"error: {source}: cannot read the port line {code!r}")
        if port.group(3).startswith("bank_"):
            if port.group(3) != "bank_read_word":
                signals.append(f"  logic {port.group(2) or ''} {port.group(3)};\n".replace("logic  ", "logic "))
            continue
        ports.append("  " + code.rstrip(",").rstrip() + ",\n")
        outputs += port.group(1) == "output"
    if not outputs:
        sys.exit(f"error: {source}: module pixel_hist has no outputs besides its bank ports")
    if len(signals) != 6:
        sys.exit(f"error: {source}: {len(signals)} bank ports besides the read word, where the harness joins 6")
    path = folder / "pixel_hist_ports.svh"
    path.write_text("".join(ports))
    (folder / "pixel_bank_signals.svh").write_text("".join(signals))
    print(f"pixel_bank: {len(ports)} ports of pixel_hist, {outputs} of them outputs, and {len(signals)} bank signals",
          flush=True)
    return path


# Prove the pixel and its bank equal, the write mask left unmatched
def pixel_bank_eqy(folder, edit):
    gate_hist = mutate(edit, folder / "gate")
    ports = pixel_ports(folder)
    common = [ROOT / "rtl/lane/bank_ram.sv", ROOT / "rtl/macros/fakeregfile_64x64.sv", FORMAL / "pixel_bank.sv"]
    gold = [ROOT / PACKAGE, ROOT / "rtl/lane/pixel_hist.sv"] + common
    gate = [ROOT / PACKAGE, gate_hist] + common
    read = (f"read_slang --top pixel_bank -D SYNTHESIS -I {ports.parent} {{}}\n"
            "prep -top pixel_bank\nmemory_map\nflatten\nopt_clean\n")
    config = folder / "pixel_bank.eqy"
    config.write_text(
        "[gold]\n" + read.format(" ".join(map(str, gold))) + "\n"
        "[gate]\n" + read.format(" ".join(map(str, gate))) + "\n"
        # The mask register differs between the two while no write is taken, so it is no match point.
        "[match pixel_bank]\n"
        "gold-nomatch *p4_mask\n"
        "gold-nomatch *write_mask\n"
        "gold-nomatch *wmask_in\n\n"
        # Keep the write enable beside the mask, so that the proof sees the cycle that loaded it.
        "[partition pixel_bank]\n"
        "sticky *p4_write\n"
        "sticky *bank_write\n"
        "sticky *.write\n"
        "sticky *wen_in\n\n"
        "[strategy sat]\n"
        "use sat\n"
        "depth 5\n"
    )
    return ["eqy", "-f", "-d", str(folder / "eqy"), str(config)], folder / "eqy"


# Compare the exponents given to the coder after a complete drain
def exponent_drain_sby(folder, edit):
    mutant = mutate(edit, folder / "mutant", "stage_write_mutant")
    files = [ROOT / PACKAGE, ROOT / "rtl/lane/lane_drain.sv", ROOT / "rtl/macros/fakeram_256x64.sv",
             ROOT / "rtl/top/stage_ram.sv", ROOT / "rtl/top/stage_write.sv", mutant, FORMAL / "exponent_drain.sv"]
    config = folder / "exponent_drain.sby"
    config.write_text(
        # Leave out the trace of a failure, which z3 takes many minutes to replay over a whole drain.
        "[options]\nmode prove\naigsmt none\n\n"
        "[engines]\nabc pdr\n\n"
        "[script]\n"
        f"read_slang --top exponent_drain -D SYNTHESIS {' '.join(path.name for path in files)}\n"
        "prep -top exponent_drain\n\n"
        "[files]\n" + "\n".join(map(str, files)) + "\n"
    )
    return ["sby", "-f", "-d", str(folder / "sby"), str(config)], folder / "sby"


# Check that the switch never reports both sources, under free clocks
def switch_interlock_sby(folder, edit):
    switch = mutate(edit, folder / "mutant") if edit else ROOT / "rtl/lib/clock_switch.sv"
    (folder / "cells.v").write_text(SWITCH_CELLS)
    files = [folder / "cells.v", ROOT / "rtl/lib/sync_bit.sv", ROOT / "rtl/lib/clock_gate.sv", switch,
             FORMAL / "switch_interlock.sv"]
    config = folder / "switch_interlock.sby"
    config.write_text(
        "[options]\nmode prove\nmulticlock on\naigsmt z3\n\n"
        "[engines]\nabc pdr\n\n"
        "[script]\n"
        "read_verilog cells.v\n"
        "read_verilog -sv sync_bit.sv clock_gate.sv clock_switch.sv\n"
        "read_verilog -formal switch_interlock.sv\n"
        "prep -top switch_interlock\n\n"
        "[files]\n" + "\n".join(map(str, files)) + "\n"
    )
    return ["sby", "-f", "-d", str(folder / "sby"), str(config)], folder / "sby"


# Read the verdict that sby or eqy left in its work folder
# sby writes a file named status, eqy an empty file named after the verdict.
def read_status(workdir):
    if (workdir / "status").exists():
        return (workdir / "status").read_text().split()[0]
    for verdict in ("PASS", "FAIL", "UNKNOWN", "ERROR"):
        if (workdir / verdict).exists():
            return verdict
    return "ERROR"


# What each run proves, and the result that it must give
RUNS = [
    ("lane_21", "lane mutant 21 equals the RTL at the pixel and its bank", pixel_bank_eqy, LANE_21, "PASS"),
    ("top_29", "top mutant 29 gives the coder the RTL's exponents after every complete drain",
     exponent_drain_sby, TOP_29, "PASS"),
    ("switch", "the RTL's clock switch never reports both sources", switch_interlock_sby, None, "PASS"),
    ("lane_9", "lane mutant 9 reports both sources with clk_tdc_a slower than clk_tdc_b",
     switch_interlock_sby, LANE_9, "FAIL"),
]
BAD_RUNS = [
    ("bad_mask", "a mask loaded with bit 0 inverted is found", pixel_bank_eqy, MASK_LOADED_WRONG, "FAIL"),
    ("bad_exponent", "pixel 6's exponent taken from every link word is found",
     exponent_drain_sby, PIXEL_6_ALWAYS, "FAIL"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"), help="work folder")
    parser.add_argument("--jobs", type=int, default=2, help="processes for eqy")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    parser.add_argument("--bad", action="store_true", help="also run the changes that the proofs must reject")
    parser.add_argument("names", nargs="*", help="runs to make, all by default")
    args = parser.parse_args()

    runs = RUNS + (BAD_RUNS if args.bad else [])
    if args.names:
        unknown = set(args.names) - {run[0] for run in runs}
        if unknown:
            sys.exit(f"error: no run named {', '.join(sorted(unknown))}")
        runs = [run for run in runs if run[0] in args.names]
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed = 0

    for index, (name, claim, build, edit, expected) in enumerate(runs, 1):
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        command, workdir = build(folder, edit)
        if command[0] == "eqy":
            command[1:1] = ["-j", str(args.jobs)]
        print(f"[{index}/{len(runs)}] {name}: {claim}, expecting {expected}", flush=True)

        # Run the tool in its own process group, and take only its status file as the result
        # A time-out stops the whole group, since sby and eqy leave their solvers running otherwise.
        start = time.time()
        with open(folder / "run.log", "w") as log:
            try:
                process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                           start_new_session=True)
                process.wait(timeout=args.timeout)
                status = read_status(workdir)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                status = "TIMEOUT"
            except OSError as error:
                print(error, file=log)
                status = "ERROR"
        seconds = time.time() - start

        if status == expected:
            print(f"[{index}/{len(runs)}] {name}: {status} as expected ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"[{index}/{len(runs)}] {name}: {status}, expected {expected} ({seconds:.0f} s), see {folder / 'run.log'}",
                  flush=True)

    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
