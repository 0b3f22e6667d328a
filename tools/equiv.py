# ------------------------------------------------------------------
# equiv.py
# eqcheck job writer and verdict of the check
# ------------------------------------------------------------------
# Usage:
#   python3 equiv.py job --name NAME --findings FILE [--constant PORT=0|1]... TEMPLATE JOB FIELD=VALUE...
#   python3 equiv.py run --name NAME --expect equivalent|different [--timeout S] [--record FILE] FOLDER JOB

import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

TOOL = os.environ.get("EQUIV_TOOL", "eqcheck")

# Finding kinds of gatesyn ref that only list names or repeat its warnings.
PLAIN_FINDINGS = {"wire", "memory", "module", "file", "box", "warning"}

# x sources of the RTL that golden_x: dont_care lets pass. Each was read in the source: the render
# buffer index (render_buf, 0 to 2) selects one of three captured words, and the value 3, which gives x,
# is never reached from reset. A new x finding fails the job until it is reviewed and added here.
REVIEWED_X = {
    "x Index in kasolite_ras",
    "x Const in kasolite_ras",
    "x acc_even_q",
    "x acc_odd_q",
}


def fail(name, message):
    print(f"{name}: FAIL, {message}")
    sys.exit(1)


# ==================================================================
# Job file
# ==================================================================
def check_findings(name, path):
    if not path.is_file():
        fail(name, f"no findings file {path}")
    unreviewed = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        kind = line.split(maxsplit=1)[0]
        if kind in PLAIN_FINDINGS:
            continue
        if line.strip() not in REVIEWED_X:
            unreviewed.append(line.strip())
    if unreviewed:
        count = f"{len(unreviewed)} findings" if len(unreviewed) > 1 else "a finding"
        fail(name, f"{count} of the reference not yet reviewed for the job, such as '{unreviewed[0]}'")


def write_job(arguments):
    name = arguments.name
    check_findings(name, arguments.findings)
    text = arguments.template.read_text()
    constants = []
    for setting in arguments.constant:
        port, _, value = setting.partition("=")
        if not port or value not in ("0", "1"):
            fail(name, f"--constant takes PORT=0 or PORT=1, not '{setting}'")
        constants.append(f"{port}: {value}")
    settings = arguments.settings + [f"CONSTANTS={{{', '.join(constants)}}}"]
    for setting in settings:
        field, separator, value = setting.partition("=")
        if not separator or f"@{field}@" not in text:
            fail(name, f"the template has no field for '{setting}'")
        text = text.replace(f"@{field}@", value)
    left = sorted(set(re.findall(r"@(\w+)@", text)))
    if left:
        fail(name, f"fields left empty in the job: {', '.join(left)}")

    arguments.job.parent.mkdir(parents=True, exist_ok=True)
    arguments.job.write_text(text)


# ==================================================================
# Run and verdict
# ==================================================================
def job_value(name, job, key):
    if not job.is_file():
        fail(name, f"no job file {job}")
    match = re.search(rf"^{key}:\s*'?([^'#\n]+?)'?\s*(#.*)?$", job.read_text(), re.M)
    if not match:
        fail(name, f"the job {job} names no {key}")
    return match[1]


def run_check(arguments):
    name = arguments.name
    folder = arguments.folder
    if folder.resolve() != folder.absolute():
        fail(name, f"{folder} passes through a symbolic link, which {TOOL} refuses")
    job = folder / arguments.job
    report = folder / job_value(name, job, "report_json")
    log = folder / job_value(name, job, "log_file")
    output = folder / f"{TOOL}.out"
    for stale in (report, log, output):
        stale.unlink(missing_ok=True)

    start = time.monotonic()
    try:
        with output.open("w") as stream:
            process = subprocess.Popen([TOOL, "--config", arguments.job], cwd=folder, stdout=stream,
                                       stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       start_new_session=True)
    except FileNotFoundError:
        fail(name, f"{TOOL} is not installed")
    try:
        status = process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(name, f"{TOOL} gave no verdict within {arguments.timeout:g} s")
    seconds = time.monotonic() - start

    if not report.is_file():
        fail(name, f"{TOOL} ended with exit code {status} and wrote no report (see {output})")
    try:
        result = json.loads(report.read_text())
        verdict = result["verdict"]
        code = result["exit_code"]
        differences = result["comparison"]["differences_found"]
    except (ValueError, KeyError, TypeError) as error:
        fail(name, f"the report {report} cannot be read ({error})")
    if code != status:
        fail(name, f"the report gives exit code {code}, the run {status}")
    why = result.get("why") or "; ".join(reason.get("detail", "") for reason in result.get("reasons", []))
    summary = f"{TOOL} {verdict} (exit {status}) in {seconds:.0f} s"

    if arguments.expect == "equivalent":
        if status == 0 and verdict == "EQUIVALENT":
            print(f"{name}: PASS, {summary}, the netlist of {arguments.database} equals the RTL")
            return
        fail(name, f"{summary}: {why}")

    # A broken copy passes only where the difference shows at the port behind the changed gate.
    if not arguments.record or len(arguments.record.read_text().split()) != 5:
        fail(name, "no record of the changed gate")
    gate, before, after, register, port = arguments.record.read_text().split()
    ports = sorted({entry.get("candidate", "") for entry in result["comparison"].get("differences", [])})
    if status != 1 or differences == 0:
        fail(name, f"{summary}, where the change of {gate} from {before} to {after} should show: {why}")
    if port not in ports:
        fail(name, f"{summary}, but at {', '.join(ports) or 'no port'} and not at {port}")
    print(f"{name}: PASS, {summary}, {port} differs after {gate} was changed from {before} to {after}")


# ==================================================================
# Main
# ==================================================================
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--name", required=True)
    job.add_argument("template", type=pathlib.Path)
    job.add_argument("job", type=pathlib.Path)
    job.add_argument("--findings", type=pathlib.Path, required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("settings", nargs="*")

    run = commands.add_parser("run")
    run.add_argument("folder", type=pathlib.Path)
    run.add_argument("job")
    run.add_argument("--name", required=True)
    run.add_argument("--expect", choices=["equivalent", "different"], required=True)
    run.add_argument("--timeout", type=float, default=900)
    run.add_argument("--record", type=pathlib.Path)
    run.add_argument("--database", default="the placed database")

    arguments = parser.parse_args()
    if arguments.command == "job":
        write_job(arguments)
    else:
        run_check(arguments)


if __name__ == "__main__":
    main()
