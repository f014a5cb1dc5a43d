#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_lane_workload.py  Lane 0 port traffic of the quad workload run
# ----------------------------------------------------------------------------

"""Port traffic of lane 0 in the quad bench's workload run, for the lane's port bench."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMMAND = "python3 tests/gen_lane_workload.py"
RUN = "+test=workload"
FILES = ("lane_workload.trace.hex", "lane_workload.window.hex")

# port widths in the order of the recorder's lines
PORTS = (("rst_n", 1), ("scan_en", 1), ("scan_in", 3), ("cmd_in", 223), ("ld_in", 256), ("st_in", 192),
         ("cmd_out", 223), ("ld_out", 192), ("st_out", 256), ("scan_out", 3))
WORD = 64


def fail(text):
    print(f"FAIL: lane workload, {text}")
    sys.exit(1)


# ============================================================================
# Recording run
# ============================================================================

def simulator_command(files, top):
    text = os.environ.get("CHECK_SIM", "").strip()
    if not text:
        fail("CHECK_SIM is not set; run the generator through make lane-workload")
    return [word.format(files=files, top=top) for word in shlex.split(text)]


def record(work, period):
    # QUAD_DESIGN names another design file of the quad, such as an ECO's,
    # whose bench folder then also gives the recorder.
    quad = json.loads((ROOT / (os.environ.get("QUAD_DESIGN") or "designs/quad.json")).read_text())
    bench = os.path.dirname(quad["bench"]["files"][0])
    sources = (["macros/fakeregfile_128x64.sv", f"{bench}/models/ICGx1_ASAP7_75t_R.sv"] + quad["files"]
               + quad["bench"]["files"] + [f"{bench}/vpu_tb_lane_record.sv"])
    missing = [name for name in sources if not (ROOT / name).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")

    work.mkdir(parents=True, exist_ok=True)
    (work / "files.f").write_text("\n".join(sources) + "\n")
    trace = work / "ports.txt"
    trace.unlink(missing_ok=True)
    command = simulator_command(work / "files.f", "vpu_tb_lane_record")
    # the plusargs of the design file's workload run, which name the case folder
    runs = [entry.split() for entry in quad["bench"]["plusargs"] if entry.split()[0] == RUN]
    if len(runs) != 1:
        fail(f"the quad's design file has {len(runs)} runs of {RUN}")
    command += runs[0] + [f"+period_ns={period}", f"+record={trace}"]
    log = work / "sim.log"
    with log.open("w") as stream:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            fail(f"the recording run took over 600 s, log {log}")
    text = log.read_text()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" or re.search(r"BENCH FAIL|RECORD FAIL", text):
        fail(f"the recording run did not pass (exit {status}), log {log}")
    if not trace.is_file():
        fail(f"the recording run wrote no {trace}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    for name in ("workload_from_ns", "workload_to_ns", "cycles"):
        if name not in figures:
            fail(f"no FIGURE {name} in {log}")
    return trace, figures


# ============================================================================
# Trace
# ============================================================================

def read_trace(path):
    lines = path.read_text().splitlines()
    header = lines[0].split()
    if header[0] != "ports" or tuple((n, int(w)) for n, w in (f.split(":") for f in header[1:])) != PORTS:
        fail(f"{path} has ports {' '.join(header[1:])}, expected another set")
    if not lines[-1].startswith("end "):
        fail(f"{path} ends without its end line")
    end = int(lines[-1].split()[1])
    changes = []
    for line in lines[1:-1]:
        cycle, bits = line.split()
        changes.append((int(cycle), bits))
    if not changes or changes[0][0] != 0:
        fail(f"{path} does not start at cycle 0")

    # one row for each falling edge, values held between changes
    rows = []
    for index, (cycle, bits) in enumerate(changes):
        until = changes[index + 1][0] if index + 1 < len(changes) else end
        rows.extend([bits] * (until - cycle))
    return rows


def split(bits):
    fields = {}
    at = 0
    for name, width in PORTS:
        fields[name] = bits[at:at + width]
        at += width
    return fields


def known(bits):
    return not re.search(r"[^01]", bits)


def hex_of(bits, digits):
    return f"{int(re.sub(r'[^01]', '0', bits), 2):0{digits}x}"


# ============================================================================
# Case files
# ============================================================================

def case_files(rows, figures, period):
    comment = f"// generated by {COMMAND} from the quad bench's {RUN[1:]} run, do not edit"
    trace = [comment,
             "// {station known, rst_n, scan_en, scan_in}_cmd_in_ld_in_st_in_station, at each falling edge"]
    # Up to the first reset of the strip's reset station, rst_n of lane 0 is
    # unknown or only the simulator's pick for it, so the replay holds it low.
    first_low = next((cycle for cycle, bits in enumerate(rows) if split(bits)["rst_n"] == "0"), None)
    if first_low is None:
        fail("lane 0 never sees rst_n low")

    unchecked = 0
    for cycle, bits in enumerate(rows):
        fields = split(bits)
        if cycle < first_low:
            fields["rst_n"] = "0"

        # The feedthroughs are held to the inputs that the file carries, so
        # the generator makes sure that lane 0 did the same.
        for output, source in (("cmd_out", fields["cmd_in"]), ("ld_out", fields["ld_in"][:-WORD]),
                               ("st_out", fields["st_in"])):
            recorded = fields[output][:len(source)]
            if any(o in "01" and o != s for o, s in zip(recorded, source)):
                fail(f"cycle {cycle}: recorded {output} differs from its input")

        station = fields["st_out"][-WORD:]
        flags = ("1" if known(station) else "0") + "00" + fields["rst_n"] + fields["scan_en"] + fields["scan_in"]
        unchecked += not known(station)
        trace.append("_".join([hex_of(flags, 2), hex_of(fields["cmd_in"], 56), hex_of(fields["ld_in"], 64),
                               hex_of(fields["st_in"], 48), hex_of(station, 16)]))

    first = round(float(figures["workload_from_ns"]) / period - 0.5)
    last = round(float(figures["workload_to_ns"]) / period - 0.5)
    window = [comment,
              "// rows of the trace, first and last edge of the target kernel",
              f"{len(rows):08x}", f"{first:08x}", f"{last:08x}"]
    print(f"# {len(rows)} rows, kernel edges {first} to {last}, station unknown in {unchecked} rows")
    return {FILES[0]: "\n".join(trace) + "\n", FILES[1]: "\n".join(window) + "\n"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases", help="folder of the case files (default: tests/cases)")
    parser.add_argument("--work", default="build/checks/lane_workload/record", help="folder of the recording run")
    parser.add_argument("--compare", metavar="DIR", help="then compare the case files with those in DIR")
    args = parser.parse_args()

    lane = json.loads((ROOT / "designs" / "lane.json").read_text())
    period = lane["clocks"][0]["period_ns"]
    trace, figures = record(ROOT / args.work, period)
    rows = read_trace(trace)
    if len(rows) != int(figures["cycles"]):
        fail(f"{len(rows)} rows recorded, the run printed FIGURE cycles {figures['cycles']}")

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    for name, text in case_files(rows, figures, period).items():
        (out / name).write_text(text)
        print(f"# wrote {out / name}")

    if args.compare:
        different = [name for name in FILES
                     if not (ROOT / args.compare / name).is_file()
                     or (ROOT / args.compare / name).read_bytes() != (out / name).read_bytes()]
        if different:
            fail(f"{' '.join(different)} in {args.compare} differ from the regenerated files in {args.out}")
        print(f"PASS: lane workload, {' '.join(FILES)} in {args.compare} regenerate exactly")


if __name__ == "__main__":
    main()
