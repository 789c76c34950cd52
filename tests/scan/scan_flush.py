#!/usr/bin/env python3
import argparse
import csv
import pathlib
import subprocess
import sys
import time

CLOCK_OF_CHAIN = ["dsp_clk"] * 6 + ["apb_clk", "ref_clk"]

# A measured delay must be backed by at least this many bits past the fill.
MIN_OVERLAP = 128


def fail(message):
    print(f"scan flush: {message}")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


def read_rows(path, key):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open() as handle:
        return {int(row[key]): row for row in csv.DictReader(handle)}


def measure(stream_in, stream_out):
    """Smallest delay at which scan_out repeats scan_in, straight or inverted."""
    inverted_in = stream_in.translate(str.maketrans("01", "10"))
    for delay in range(len(stream_out) - MIN_OVERLAP + 1):
        tail = stream_out[delay:]
        if tail == stream_in[:len(tail)]:
            return delay, False
        if tail == inverted_in[:len(tail)]:
            return delay, True
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="scan_chains.csv of the stitch stage")
    parser.add_argument("--trace", type=pathlib.Path, required=True, help="chain_trace.csv of the netlist writer")
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--margin", type=int, default=256, help="bits shifted past the longest dsp_clk chain")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in [args.netlist, *args.models]:
        if not path.is_file():
            fail(f"missing {path}")
    chains = read_rows(args.chains, "chain")
    trace = read_rows(args.trace, "chain")
    if sorted(chains) != list(range(8)) or sorted(trace) != list(range(8)):
        fail(f"expected chains 0 to 7, found {sorted(chains)} in {args.chains} and {sorted(trace)} in {args.trace}")

    # COMPILE AND RUN
    bench = pathlib.Path(__file__).with_name("scan_flush_tb.sv")
    image = args.build / "scan_flush.vvp"
    log = args.build / "scan_flush_sim.log"
    dsp_cycles = max(int(chains[chain]["length"]) for chain in range(6)) + args.margin
    start = time.monotonic()
    compile_command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(image), str(bench),
                       *map(str, args.models), str(args.netlist)]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (args.build / "scan_flush_compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail(f"iverilog exit {compiled.returncode}, see {args.build / 'scan_flush_compile.log'}")
    compile_seconds = time.monotonic() - start
    try:
        with log.open("w") as handle:
            ran = subprocess.run(["vvp", "-n", str(image), f"+dsp_cycles={dsp_cycles}"],
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    run_seconds = time.monotonic() - start - compile_seconds
    print(f"scan flush: {args.netlist}, {dsp_cycles} dsp_clk cycles, "
          f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")

    streams = {}
    done = False
    for line in log.read_text().splitlines():
        words = line.split()
        if words[:2] in (["FLUSH", "IN"], ["FLUSH", "OUT"]) and len(words) == 4:
            streams[(words[1], int(words[2]))] = words[3]
        elif line.startswith("FLUSH DONE"):
            done = True
        elif line.startswith("FLUSH ERROR"):
            fail(line)
    if ran.returncode != 0 or not done:
        fail(f"simulation ended without its record (exit {ran.returncode}), see {log}")

    # CHECK
    failures = 0
    for chain in range(8):
        length = int(chains[chain]["length"])
        row = trace[chain]
        inverters = int(row["inverters"])
        expected_inverted = (length + inverters) % 2 == 1
        stream_in = streams.get(("IN", chain), "")
        stream_out = streams.get(("OUT", chain), "")
        problems = []
        if chains[chain]["clock"] != CLOCK_OF_CHAIN[chain]:
            problems.append(f"clock {chains[chain]['clock']} in {args.chains.name}")
        if int(row["flops"]) != length:
            problems.append(f"netlist trace has {row['flops']} flops")
        if (row["first"], row["last"]) != (chains[chain]["first"], chains[chain]["last"]):
            problems.append("netlist trace ends on other flops")
        if len(stream_in) < length + MIN_OVERLAP or len(stream_out) != len(stream_in):
            problems.append(f"only {len(stream_in)} bits shifted")
        if set(stream_in) - {"0", "1"}:
            problems.append("scan_in not driven")
        unknown = stream_out[length:].count("x")
        if unknown:
            problems.append(f"{unknown} X on scan_out after fill")
        delay, inverted = measure(stream_in, stream_out)
        if delay is None:
            problems.append("scan_out never repeats scan_in")
            measured = "none"
        else:
            measured = f"{delay} {'inverted' if inverted else 'straight'}"
            if delay != length:
                problems.append(f"measured length {delay}")
            if inverted != expected_inverted:
                problems.append("wrong polarity")
        expected = f"{length} {'inverted' if expected_inverted else 'straight'}"
        verdict = "PASS" if not problems else "FAIL (" + ", ".join(problems) + ")"
        print(f"chain {chain} {CLOCK_OF_CHAIN[chain]:8s} expected {expected:15s} measured {measured:15s} "
              f"{len(stream_in)} bits, {inverters} inverters: {verdict}")
        failures += bool(problems)

    print(f"{8 - failures} passed, {failures} failed")
    print("SCAN FLUSH PASS" if failures == 0 else "SCAN FLUSH FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
