#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import NetlistError, kit_model_files, simulation_status_note, write_cell_variants  # noqa: E402

GENERATOR = "scripts/bist_gate.py"
RESULT = re.compile(r"BISTMON (apb|tap) at ([\d.]+) ns: done (\S+) running (\S+)(?: ran (\d+))? "
                    r"fail (\S+) faults (\d+)$")
FIGURE = re.compile(r"FIGURE (bist_start_ns|bist_end_ns) ([\d.]+)$")
ERROR = re.compile(r"\berror\b|\bfatal\b|assertion", re.I)


# SIMULATION INPUTS
def prepare(arguments, work):
    for name in ("netlist", "kit_models", "design", "monitor"):
        if getattr(arguments, name) is None:
            raise NetlistError(f"prepare needs --{name.replace('_', '-')}")
    for log in work.glob("*.log"):
        log.unlink()
    bench = json.loads(Path(arguments.design).read_text())["bench"]
    bench_files = list(bench["files"])
    top_file = next((path for path in bench_files if Path(path).stem == bench["top"]), None)
    if top_file is None:
        raise NetlistError(f"no file of the bench top {bench['top']} in {arguments.design}")
    bench_files.remove(top_file)
    macro_models = [path for path in bench_files if path.startswith("tb/models/")]
    kit_files = kit_model_files(arguments.kit_models)
    variants = work / "cell_variants.v"
    write_cell_variants(arguments.netlist, kit_files, macro_models, variants, GENERATOR)
    files = kit_files + [str(variants)] + arguments.sources + bench_files
    files += [arguments.netlist, top_file, arguments.monitor]
    (work / "files.f").write_text("\n".join(files) + "\n")
    print(f"BIST {arguments.netlist}: bench {bench['top']} with {len(macro_models)} macro models")
    return 0


# RESULT OF ONE RUN
def known_hex(text):
    return None if re.search(r"[xXzZ]", text) else int(text, 16)


def check_run(work, name, path, status):
    log = work / f"{name}.log"
    failures = []
    if not log.exists():
        return [f"{name}: no {log}"], {}
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    if status != 0:
        failures.append(f"the simulation exited {status}{simulation_status_note(status)}")
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        failures.append(f"the bench ended with {bench_lines[-1] if bench_lines else 'no BENCH line'}")
    failures += [line for line in lines if line.startswith("BENCH FAIL")][:5]
    failures += [f"simulator: {line}" for line in lines
                 if ERROR.search(line) and not line.startswith(("BENCH", "BISTMON", "NOTE"))][:5]

    results = []
    figures = {}
    for line in lines:
        if line.startswith("BISTMON") and not line.startswith("BISTMON preset"):
            match = RESULT.match(line)
            if not match:
                failures.append(f"unread monitor line: {line}")
                continue
            where, time, done, running, _, fail, faults = match.groups()
            results.append((where, float(time), done, running, known_hex(fail), int(faults), fail))
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))

    # Every finished run: clean when the fault list is empty, failing when not
    finished = [result for result in results if result[2] == "1" and result[3] == "0"]
    for where, time, done, running, fail, faults, text in results:
        if "x" in (done + running).lower() or "z" in (done + running).lower() or fail is None:
            failures.append(f"{where} read at {time} ns holds unknown bits: done {done} running {running} fail {text}")
    for where, time, _, _, fail, faults, text in finished:
        if fail is None:
            continue
        if faults == 0 and fail != 0:
            failures.append(f"{where} read at {time} ns: fail bits {text} with no fault in the list")
        if faults > 0 and fail == 0:
            failures.append(f"{where} read at {time} ns: no fail bit with {faults} faults in the list")
    clean = [result for result in finished if result[0] == path and result[5] == 0 and result[4] == 0]
    if not clean:
        failures.append(f"no finished March C- run read through {path} with zero fail bits")

    summary = {"runs read": len(finished), f"clean through {path}": len(clean)}
    if path == "apb":
        if "bist_start_ns" not in figures or "bist_end_ns" not in figures:
            failures.append("no FIGURE bist_start_ns and bist_end_ns")
        else:
            summary["march_ns"] = round(figures["bist_end_ns"] - figures["bist_start_ns"], 1)
            summary["window"] = f"{figures['bist_start_ns']}..{figures['bist_end_ns']}"
    return [f"{name}: {failure}" for failure in failures], summary


def check(work, runs):
    if not runs:
        raise NetlistError("check needs --run NAME PATH STATUS")
    verdicts = []
    for name, path, status in runs:
        if path not in ("apb", "tap"):
            raise NetlistError(f"path {path} is neither apb nor tap")
        failures, summary = check_run(work, name, path, int(status))
        for failure in failures:
            print(f"BIST FAIL {failure}")
        verdict = "FAIL" if failures else "PASS"
        verdicts.append(verdict)
        details = ", ".join(f"{key} {value}" for key, value in summary.items())
        print(f"BIST GATE {name} through {path} {verdict} ({details})")
    verdict = "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"
    print(f"BIST GATE {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--kit-models")
    parser.add_argument("--design", help="design.json, for the bench's files")
    parser.add_argument("--sources", nargs="+", default=[], help="packages before the bench")
    parser.add_argument("--monitor")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("NAME", "PATH", "STATUS"),
                        help="a run's log name, apb or tap, and its exit status")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.step == "prepare":
        return prepare(arguments, work)
    return check(work, arguments.run)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"BIST GATE FAIL {error}")
        sys.exit(1)
