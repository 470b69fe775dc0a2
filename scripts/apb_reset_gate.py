#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import NetlistError, kit_model_files, simulation_status_note, write_cell_variants  # noqa: E402

GENERATOR = "scripts/apb_reset_gate.py"
OP_APB_RESET = 0x35
SWEEP = re.compile(r"NOTE apb transfers across presetn: (\d+)$")
ERROR = re.compile(r"\berror\b|\bfatal\b|assertion", re.I)


# SIMULATION INPUTS
def prepare(arguments, work):
    for name in ("netlist", "kit_models", "design"):
        if getattr(arguments, name) is None:
            raise NetlistError(f"prepare needs --{name.replace('_', '-')}")
    if not Path(arguments.netlist).is_file():
        raise NetlistError(f"no netlist {arguments.netlist}")
    for log in work.glob("*.log"):
        log.unlink()
    bench = json.loads(Path(arguments.design).read_text())["bench"]
    bench_files = list(bench["files"])
    top_file = next((path for path in bench_files if Path(path).stem == bench["top"]), None)
    if top_file is None:
        raise NetlistError(f"no file of the bench top {bench['top']} in {arguments.design}")
    bench_files.remove(top_file)
    # A package that the bench lists already is compiled once, in the bench's place.
    sources = [path for path in arguments.sources if path not in bench_files]
    kit_files = kit_model_files(arguments.kit_models)
    variants = work / "cell_variants.v"
    write_cell_variants(arguments.netlist, kit_files, [], variants, GENERATOR)
    files = kit_files + [str(variants)] + sources + bench_files + [arguments.netlist, top_file]
    (work / "files.f").write_text("\n".join(files) + "\n")
    (work / "netlist.txt").write_text(arguments.netlist + "\n")
    print(f"APB GATE {arguments.netlist}: bench {bench['top']} with {len(bench_files)} other bench files")
    return 0


# RESULT OF ONE RUN
def sweep_steps(cases, test):
    script = Path(cases) / test / "script.hex"
    if not script.exists():
        raise NetlistError(f"no case script {script}")
    count = 0
    for line in script.read_text().splitlines():
        word = line.split("//")[0].strip()
        if word and int(word[:2], 16) == OP_APB_RESET:
            count += 1
    return count


def check_run(work, cases, test, status):
    log = work / f"{test}.log"
    if not log.exists():
        return [f"no {log}"], ""
    failures = []
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    if status != 0:
        failures.append(f"the simulation exited {status}{simulation_status_note(status)}")
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        failures.append(f"the bench ended with {bench_lines[-1] if bench_lines else 'no BENCH line'}")
    failures += [line for line in lines if line.startswith("BENCH FAIL")][:8]
    failures += [f"simulator: {line}" for line in lines
                 if ERROR.search(line) and not line.startswith(("BENCH", "NOTE"))][:5]

    # Every transfer of the case's sweep must have been checked.
    expected = sweep_steps(cases, test)
    counted = [int(match.group(1)) for match in map(SWEEP.match, lines) if match]
    if expected and counted != [expected]:
        failures.append(f"the case has {expected} transfers across presetn, the bench reported "
                        f"{counted[0] if counted else 'none'}")
    sweep = f", {counted[0] if counted else 0} of {expected} transfers across presetn" if expected else ""
    return failures, sweep


def check(work, cases, runs):
    if not runs:
        raise NetlistError("check needs --run TEST STATUS SECONDS")
    netlist = (work / "netlist.txt").read_text().strip() if (work / "netlist.txt").exists() else "unknown netlist"
    verdicts = []
    for test, status, seconds in runs:
        failures, sweep = check_run(work, cases, test, int(status))
        for failure in failures:
            print(f"APB GATE FAIL {test}: {failure}")
        verdict = "FAIL" if failures else "PASS"
        verdicts.append(verdict)
        print(f"APB GATE {test} {verdict} ({netlist}, {seconds} s{sweep})")
    verdict = "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"
    print(f"APB GATE {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--kit-models")
    parser.add_argument("--design", help="the design file whose bench runs on the netlist")
    parser.add_argument("--sources", nargs="+", default=[], help="packages before the bench")
    parser.add_argument("--cases", help="the folder of the generated cases, for the number of sweep steps")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("TEST", "STATUS", "SECONDS"),
                        help="a run's test, which names its log, its exit status and its time")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.step == "prepare":
        return prepare(arguments, work)
    if arguments.cases is None:
        raise NetlistError("check needs --cases")
    return check(work, arguments.cases, arguments.run)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"APB GATE FAIL {error}")
        sys.exit(1)
