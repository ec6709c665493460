"""Proves the 1.2 GHz grade's drain buffer equal to the 1.0 GHz one by k-induction."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "tdr_pkg.sv"
CLOCK_GATE = ROOT / "rtl" / "tdr_clock_gate.sv"
VERSIONS = {
    "tdr_drain_buffer_1g0": ROOT / "rtl" / "tdr_drain_buffer.sv",
    "tdr_drain_buffer_1g2": ROOT / "rtl" / "1g2" / "tdr_drain_buffer.sv",
}
MITER = ROOT / "formal" / "tdr_drain_buffer_miter.sv"
PORT_ENABLE = "assign port_load = out_free;"
BROKEN_ENABLE = "assign port_load = ~rst_n;"
TRACE_SIGNALS = ["clk", "rst_n", "gb_drain_ready", "valid_1g0", "valid_1g2",
                 "tag_1g0", "tag_1g2", "data_1g0", "data_1g2"]

# The kit's cell holds ENA | SE in a latch that is open while CLK is low and ands it
# with CLK. The latch is kept, so an enable that changes late in the low phase still
# decides the next edge, as in silicon; a gate sampled on the falling edge would not.
# The job runs with multiclock on, where a register behind the gate is clocked only by
# a rising edge of CLK & latch, and the clock and every input are free in each step.
# Without it every register would be clocked on every step and the gate would not be
# modelled at all (Yosys refuses the derived clock there).
CELL_MODEL = """\
// Clock-gating cell for the formal proof
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def fail(message):
    print(f"drain-equivalence: FAIL {message}")
    sys.exit(1)


def copy_version(module, source, output, broken):
    text = source.read_text()

    header = re.compile(r"^(\s*module\s+)tdr_drain_buffer\b", re.M)
    text, count = header.subn(r"\g<1>" + module, text)
    if count != 1:
        fail(f"module tdr_drain_buffer found {count} times in {source}")

    fault = None
    if broken:
        # The port gates' enable must be written once, or the fault is not the one meant
        count = text.count(PORT_ENABLE)
        if count != 1:
            fail(f"{PORT_ENABLE} found {count} times in {source}")
        line = text[: text.index(PORT_ENABLE)].count("\n") + 1
        text = text.replace(PORT_ENABLE, BROKEN_ENABLE)
        fault = f"{source.relative_to(ROOT)}:{line}: port gate enable {PORT_ENABLE} made {BROKEN_ENABLE},"

    output.write_text(text)
    return fault


def write_job(path, depth, timeout, sources):
    names = " ".join(source.name for source in sources)
    files = "\n".join(f"{source.name} {source.resolve()}" for source in sources)
    path.write_text(
        "[options]\n"
        "mode prove\n"
        f"depth {depth}\n"
        f"timeout {timeout}\n"
        "multiclock on\n"
        "\n"
        "[engines]\n"
        "smtbmc yices\n"
        "\n"
        "[script]\n"
        f"read_slang --top tdr_drain_buffer_miter {names}\n"
        "prep -top tdr_drain_buffer_miter\n"
        "\n"
        "[files]\n"
        f"{files}\n"
    )


def read_trace(vcd):
    codes = {}
    values = {name: None for name in TRACE_SIGNALS}
    steps = []
    depth = 0
    header = True
    changed = False
    for line in vcd.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if header:
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1 and words[4] in values:
                codes[words[3]] = words[4]
            elif words[0] == "$enddefinitions":
                header = False
            continue

        # The prover writes every signal once a step, and only its own clock in between
        if words[0].startswith("#"):
            if changed:
                steps.append(dict(values))
            changed = False
        elif words[0].startswith("b") and len(words) == 2 and words[1] in codes:
            values[codes[words[1]]] = int(words[0][1:], 2)
            changed = True
    if changed:
        steps.append(dict(values))
    return steps


def print_trace(vcd):
    print(f"{'step':>4}  {'clk':>3}  {'rst_n':>5}  {'ready':>5}  {'valid':>5}  "
          f"{'tag':>5}  {'data 1g0':>32}  {'data 1g2':>32}")
    for step, values in enumerate(read_trace(vcd)):
        if any(values[name] is None for name in TRACE_SIGNALS):
            fail(f"trace {vcd} lacks a miter signal at step {step}")
        pairs = [("valid", 1), ("tag", 2), ("data", 32)]
        differs = [name for name, _ in pairs if values[f"{name}_1g0"] != values[f"{name}_1g2"]]
        mark = "  differs: " + ", ".join(differs) if differs else ""
        print(f"{step:>4}  {values['clk']:>3}  {values['rst_n']:>5}  "
              f"{values['gb_drain_ready']:>5}  "
              f"{values['valid_1g0']:>2}/{values['valid_1g2']:<2}  "
              f"{values['tag_1g0']:02x}/{values['tag_1g2']:02x}  "
              f"{values['data_1g0']:032x}  {values['data_1g2']:032x}{mark}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--expect", required=True, choices=["proof", "counterexample"])
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="open the 1.2 GHz copy's port gate on reset only")
    args = parser.parse_args()

    # Run-time copies and job
    args.build.mkdir(parents=True, exist_ok=True)
    faults = []
    for module, source in VERSIONS.items():
        fault = copy_version(module, source, args.build / f"{module}.sv",
                             args.broken and module.endswith("1g2"))
        if fault:
            faults.append(fault)
    (args.build / "ICGx1_ASAP7_75t_R.sv").write_text(CELL_MODEL)
    sources = [PACKAGE, CLOCK_GATE, args.build / "ICGx1_ASAP7_75t_R.sv"]
    sources += [args.build / f"{module}.sv" for module in VERSIONS] + [MITER]
    for source in sources:
        if not source.exists():
            fail(f"{source} is missing")
    subject = faults[0] if faults else "rtl/1g2/tdr_drain_buffer.sv"
    print(f"drain-equivalence: {subject} against rtl/tdr_drain_buffer.sv, depth {args.depth}")
    job = args.build / "drain.sby"
    write_job(job, args.depth, args.timeout, sources)

    # Prover
    start = time.monotonic()
    log = args.build / "sby.log"
    environment = dict(os.environ, TMPDIR="/tmp")
    with log.open("w") as stream:
        try:
            returncode = subprocess.run(
                ["sby", "-f", job.name], cwd=args.build, stdout=stream,
                stderr=subprocess.STDOUT, env=environment, timeout=args.timeout + 60).returncode
        except subprocess.TimeoutExpired:
            returncode = None
        except FileNotFoundError:
            fail("sby is not on PATH")
    seconds = time.monotonic() - start
    status_file = args.build / "drain" / "status"
    words = status_file.read_text().split() if status_file.exists() else []
    status = words[0] if words else "NONE"
    print(f"drain-equivalence: prover status {status}, exit {returncode}, {seconds:.0f} s, log {log}")

    # Verdict
    text = log.read_text()
    if args.expect == "proof":
        if returncode == 0 and status == "PASS" and "successful proof by k-induction" in text:
            print(f"drain-equivalence: PASS outputs equal in every cycle after reset from a shared "
                  f"start state, k-induction depth {args.depth}, {seconds:.0f} s")
            return 0
        verdict = f"no proof (status {status}), depth {args.depth}"
    else:
        vcd = args.build / "drain" / "engine_0" / "trace.vcd"
        failed = re.findall(r"failed assertion .* at (\S+\.sv:[\d.]+-[\d.]+)", text)
        if returncode == 2 and status == "FAIL" and vcd.exists() and failed:
            print_trace(vcd)
            print(f"drain-equivalence: COUNTEREXAMPLE found as expected, "
                  f"assertion {failed[0]}, {seconds:.0f} s")
            return 0
        verdict = f"no counterexample (status {status}), depth {args.depth}"
    for entry in text.splitlines()[-15:]:
        print(entry)
    fail(verdict)

if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        fail(error)
