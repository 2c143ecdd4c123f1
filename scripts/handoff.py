#!/usr/bin/env python3
# Hand-off collection of both levels

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
CORNERS = ("ss", "tt", "ff")
MANIFEST_HEADER = "file\tbytes\tsha256\tsource\trun\testimate\tnote\n"
REGISTER_FILES = ("fakeregfile_64x64", "fakeregfile_128x64")

SLICE_RESULTS = "build/pbw_slice/results/asap7/pbw_slice/eco"
TOP_RESULTS = "build/pbw_top/results/asap7/pbw_top/eco"
SLICE_VIEWS = "build/pbw_slice/views"
TOP_VIEWS = "build/pbw_top/views"

LEVELS = {
    "pbw_slice": {
        "results": SLICE_RESULTS,
        "lef": f"{SLICE_VIEWS}/pbw_slice.lef",
        "liberty": f"{SLICE_VIEWS}/pbw_slice_{{corner}}.lib",
        "rails": ("VDD", "VSS"),
        "sdc_liberty": [],
        "estimate_liberty": "slow or fast corner over the register files' typical-only view",
    },
    "pbw_top": {
        "results": TOP_RESULTS,
        "lef": f"{TOP_VIEWS}/pbw_top.lef",
        "liberty": f"{TOP_VIEWS}/pbw_top_{{corner}}.lib",
        "rails": ("VDD", "VDD_PB", "VSS"),
        "sdc_liberty": [f"{SLICE_VIEWS}/pbw_slice_ss.lib"],
        "estimate_liberty": "written over the slice's slow or fast Liberty, which rests on the register files' typical-only view",
    },
}

# Session that writes one mode's SDC
SDC_SESSION = """\
foreach path {{{libraries}}} {{
    read_liberty $path
}}
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
set ::SIGNOFF_MODE {mode}
read_sdc {sdc}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp {output}
puts "handoff: wrote {output}"
"""


class HandoffError(Exception):
    pass


def progress(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def committed_copy(path, commit, folder):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise HandoffError(f"{path} is not in commit {commit[:12]}: {result.stderr.decode().strip()}")
    copy = os.path.join(folder, "commit", path)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "wb") as output:
        output.write(result.stdout)
    return copy


def modes_of(level):
    config = f"signoff/{level}.toml"
    with open(config, "rb") as toml:
        data = tomllib.load(toml)
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    modes = [mode["name"] for mode in data.get("mode", [])]
    for include in includes:
        with open(include, "rb") as toml:
            modes += [mode["name"] for mode in tomllib.load(toml).get("mode", [])]
    if not modes:
        raise HandoffError(f"{config} names no [[mode]]")
    sdc = {path for mode in data.get("mode", []) for path in mode.get("sdc", [])}
    if len(sdc) != 1:
        raise HandoffError(f"{config}: expected one SDC for all modes, found {sorted(sdc)}")
    return modes, sdc.pop()


def macro_instances(netlist):
    pattern = re.compile(r"^\s*(" + "|".join(REGISTER_FILES + ("pbw_slice",)) + r")\s+\\?(\S+)", re.M)
    with open(netlist) as verilog:
        return {name for cell, name in pattern.findall(verilog.read())}


def drop_rests_on_macros(ir_script, macros):
    with open(ir_script) as script:
        text = script.read()
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not match:
        raise HandoffError(f"{ir_script}: no power list found")
    names = set(re.findall(r'"([^"]+)" "[^"]+"', match.group(1)))
    if not names:
        raise HandoffError(f"{ir_script}: the power list could not be read")
    return bool(names & macros)


def strip_numbers(line):
    return re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", "#", line)


def compare_sdc(written, effective):
    with open(written) as mine, open(effective) as theirs:
        own = [line.rstrip() for line in mine if not line.startswith("#")]
        signed = [line.rstrip() for line in theirs if not line.startswith("#")]
    if [strip_numbers(line) for line in own] != [strip_numbers(line) for line in signed]:
        return "differs in its commands or objects"
    cases = [line for line in own if line.startswith("set_case_analysis")]
    if cases != [line for line in signed if line.startswith("set_case_analysis")]:
        return "differs in its case analysis"
    return None


def signoff_summary(report):
    counts = {}
    for name, check in report["checks"].items():
        counts.setdefault(check["status"], []).append(name)
    parts = []
    for status in ("pass", "fail", "error", "n/a"):
        names = counts.get(status, [])
        if not names:
            continue
        if status in ("fail", "error"):
            parts.append(f"{len(names)} {status} ({', '.join(sorted(names))})")
        else:
            parts.append(f"{len(names)} {status}")
    return f"SIGNOFF {report['verdict']}: " + ", ".join(parts)


def plan_level(level, arguments):
    setup = LEVELS[level]
    results = setup["results"]
    signoff_run = f"{arguments.signoff}/{level}"
    entries = []

    def add(name, source, run, estimate="", note=""):
        entries.append({"name": name, "source": source, "path": source, "run": run, "estimate": estimate,
                        "note": note})

    # Layout, abstract and netlist
    add(f"{level}.gds", f"{results}/6_final.gds", results)
    add(f"{level}.lef", setup["lef"], os.path.dirname(setup["lef"]))
    add(f"{level}.v", f"{results}/6_final.v", results)

    # Liberty per corner
    for corner in CORNERS:
        estimate = "" if corner == "tt" else setup["estimate_liberty"]
        path = setup["liberty"].format(corner=corner)
        add(f"{level}_{corner}.lib", path, os.path.dirname(path), estimate)
        add(f"{level}_{corner}_setup.lib", path[:-len(".lib")] + "_setup.lib", os.path.dirname(path), estimate,
            note="the same view with the slowest clock-to-output arcs only: read it for setup (read_liberty -max) "
                 "and the plain view for hold (read_liberty -min)")
        add(f"{level}_{corner}_arcs.tsv", path[:-len(".lib")] + "_arcs.tsv", os.path.dirname(path), estimate,
            note="the arcs measured for the Liberty view; rows 'out NAME max' are the slowest clock-to-output "
                 "paths, which the view's functional arc does not give")

    # Parasitics per corner, from the sign-off run's own extraction
    for corner in CORNERS:
        add(f"{level}_{corner}.spef", f"{signoff_run}/parasitics/{corner.upper()}.spef", signoff_run)

    # Power intent, taken from the recorded commit
    add(f"{level}.upf", f"upf/{level}.upf", "git commit")

    # Drop maps with the voltage tables they were drawn from
    for rail in setup["rails"]:
        add(f"{level}_{rail}_drop.png", f"{arguments.checks}/{level}_{rail}.png", arguments.checks,
            note=f"drawn from {signoff_run}/ir/{rail}.voltage.csv")

    # Power-cycle result, which covers both levels' final netlists
    # The summary gives one row a scenario, and each scenario keeps its own log.
    folder = os.path.dirname(arguments.power_cycle)
    add("power_cycle.log", arguments.power_cycle, folder,
        note=f"run on {SLICE_RESULTS}/6_final.v and {TOP_RESULTS}/6_final.v")
    for scenario in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
        log = os.path.join(folder, scenario, "simulation.log")
        if os.path.isfile(log):
            add(f"power_cycle_{scenario}.log", log, folder, note=f"scenario {scenario}")
    return entries


def check_inputs(level, entries, arguments):
    setup = LEVELS[level]
    signoff_run = f"{arguments.signoff}/{level}"
    needed = [f"{signoff_run}/report.json", f"{setup['results']}/6_final.odb", f"signoff/{level}.toml"]
    needed += [f"{signoff_run}/ir/{rail}.voltage.csv" for rail in setup["rails"]]
    needed += [f"{signoff_run}/ir/{rail}.tcl" for rail in setup["rails"]]
    needed += setup["sdc_liberty"]
    missing = []
    for path in [entry["source"] for entry in entries] + needed:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
    return missing


def write_sdc(level, modes, sdc, directory, logs, arguments):
    setup = LEVELS[level]
    libraries = []
    for threshold in ("RVT", "LVT", "SLVT"):
        for family, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libraries.append(f"{NLDM}/asap7sc7p5t_{family}_{threshold}_SS_nldm_{date}.lib.gz")
        libraries.append(f"{NLDM}/asap7sc7p5t_SEQ_{threshold}_SS_nldm_220123.lib")
    libraries += [f"{NLDM}/{name}.lib" for name in REGISTER_FILES]
    libraries += [os.path.join(ROOT, path) for path in setup["sdc_liberty"]]
    for path in libraries:
        if not os.path.isfile(path):
            raise HandoffError(f"missing library {path}")

    written = {}
    for mode in modes:
        output = os.path.join(directory, f"{level}_{mode}.sdc")
        script = os.path.join(logs, f"sdc_{mode}.tcl")
        log = os.path.join(logs, f"sdc_{mode}.log")
        with open(script, "w") as session:
            session.write(SDC_SESSION.format(
                libraries=" ".join(libraries),
                odb=os.path.join(ROOT, setup["results"], "6_final.odb"),
                spef=os.path.join(ROOT, arguments.signoff, level, "parasitics", "SS.spef"),
                mode=mode, sdc=sdc, output=output))
        progress(f"{level}: writing the {mode} constraints")
        environment = dict(os.environ, SIGNOFF_MODE=mode)
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), script]
        try:
            with open(log, "w") as session_log:
                status = subprocess.run(command, cwd=ROOT, env=environment, stdout=session_log,
                                        stderr=subprocess.STDOUT, timeout=1200).returncode
        except subprocess.TimeoutExpired:
            raise HandoffError(f"{level} {mode}: openroad timed out, see {log}")
        with open(log) as session_log:
            text = session_log.read()
        if status != 0 or "[ERROR" in text or f"handoff: wrote {output}" not in text:
            raise HandoffError(f"{level} {mode}: writing the SDC failed (exit {status}), see {log}")
        with open(output) as constraints:
            if "create_clock" not in constraints.read():
                raise HandoffError(f"{output} defines no clock")

        # Compare with what the sign-off run's slow-corner session read
        effective = f"{arguments.signoff}/{level}/timing/{mode}/SS/effective.sdc"
        if not os.path.isfile(effective):
            raise HandoffError(f"missing {effective} to compare the {mode} constraints with")
        problem = compare_sdc(output, effective)
        if problem:
            raise HandoffError(f"{output} {problem} from {effective}")
        written[mode] = effective
    return written


def collect(level, arguments, commit, dirty):
    setup = LEVELS[level]
    signoff_run = f"{arguments.signoff}/{level}"
    directory = os.path.join(ROOT, arguments.out, level)
    logs = os.path.join(directory, "logs")

    # Start from an empty folder, and never remove one that this script did not write
    if os.path.isdir(directory):
        if os.listdir(directory) and not os.path.isfile(os.path.join(directory, "MANIFEST.tsv")):
            raise HandoffError(f"{directory} holds files but no MANIFEST.tsv, so it is left alone")
        shutil.rmtree(directory)
    os.makedirs(logs)

    # Leave a manifest with no rows until the folder is complete
    with open(os.path.join(directory, "MANIFEST.tsv"), "w") as manifest:
        manifest.write(MANIFEST_HEADER)

    entries = plan_level(level, arguments)
    modes, sdc = modes_of(level)
    for entry in entries:
        if entry["run"] == "git commit":
            entry["path"] = committed_copy(entry["source"], commit, logs)
            entry["run"] = f"git commit {commit[:12]}"
    sdc_copy = committed_copy(sdc, commit, logs)
    for path in [sdc] + [entry["source"] for entry in entries if entry["path"] != entry["source"]]:
        if open(os.path.join(ROOT, path), "rb").read() != open(os.path.join(logs, "commit", path), "rb").read():
            progress(f"{level}: {path} is changed in the working tree; the commit's version is used")
    with open(f"{signoff_run}/report.json") as report_file:
        report = json.load(report_file)
    summary = signoff_summary(report)
    progress(f"{level}: sign-off run {signoff_run}, {summary}")

    # Files that the sign-off run read must be the ones handed over
    basis = {f"{setup['results']}/6_final.odb": f"{setup['results']}/6_final.odb", sdc: sdc_copy}
    basis.update({entry["source"]: entry["path"] for entry in entries})
    judged = 0
    for source, path in basis.items():
        if source in report["inputs"]:
            if sha256(path) != report["inputs"][source]:
                raise HandoffError(f"{path} is not the file {source} that {signoff_run} judged")
            judged += 1
    if f"{setup['results']}/6_final.odb" not in report["inputs"]:
        raise HandoffError(f"{signoff_run} did not read {setup['results']}/6_final.odb")
    progress(f"{level}: {judged} files match the sign-off run's inputs")

    # The maps and the power-cycle log must be newer than what they show
    for entry in entries:
        if entry["name"].endswith("_drop.png"):
            table = entry["note"].split("drawn from ", 1)[1]
            if os.path.getmtime(entry["source"]) < os.path.getmtime(table):
                raise HandoffError(f"{entry['source']} is older than {table}; run make ir-maps")
        if entry["name"] == "power_cycle.log":
            for netlist in (f"{SLICE_RESULTS}/6_final.v", f"{TOP_RESULTS}/6_final.v"):
                if os.path.getmtime(entry["source"]) < os.path.getmtime(netlist):
                    raise HandoffError(f"{entry['source']} is older than {netlist}; run make power-cycle")
            with open(entry["source"]) as log:
                rows = [line.split() for line in log if line.strip() and not line.startswith("scenario")]
            if not rows or any(len(row) < 10 for row in rows):
                raise HandoffError(f"{entry['source']} holds no readable scenario row")
            failed = [row[0] for row in rows if row[9] != "PASS"]
            if failed:
                raise HandoffError(f"{entry['source']}: scenarios {', '.join(failed)} did not pass")
            entry["note"] += f", {len(rows)} scenarios, POWER CYCLE PASS"

    # Mark the drop maps that rest on the register files' typical-only power
    macros = macro_instances(f"{setup['results']}/6_final.v")
    for entry in entries:
        if entry["name"].endswith("_drop.png"):
            rail = entry["name"][len(level) + 1:-len("_drop.png")]
            if drop_rests_on_macros(f"{signoff_run}/ir/{rail}.tcl", macros):
                entry["estimate"] = "drop from power that includes the register files' typical-only view"

    # Copy the files
    for entry in entries:
        shutil.copyfile(entry["path"], os.path.join(directory, entry["name"]))
    progress(f"{level}: copied {len(entries)} files")

    # Write the SDC of each mode
    effective = write_sdc(level, modes, sdc_copy, directory, logs, arguments)
    for mode in modes:
        entries.append({"name": f"{level}_{mode}.sdc", "source": sdc, "path": "", "estimate": "",
                        "run": f"{setup['results']} and git commit {commit[:12]}",
                        "note": f"mode {mode}, written by OpenROAD write_sdc at SS with {signoff_run}/parasitics/SS.spef, "
                                f"same commands as {effective[mode]}"})

    # Note the parasitics that are one extraction
    spef_hashes = {sha256(f"{signoff_run}/parasitics/{corner.upper()}.spef") for corner in CORNERS}
    for entry in entries:
        if entry["name"].endswith(".spef") and len(spef_hashes) == 1:
            entry["note"] = "same extraction at every corner, from the kit's one set of RC rules"

    # Manifest
    rows = []
    for entry in entries:
        path = os.path.join(directory, entry["name"])
        entry["bytes"] = os.path.getsize(path)
        entry["sha256"] = sha256(path)
        rows.append("\t".join([entry["name"], str(entry["bytes"]), entry["sha256"], entry["source"], entry["run"],
                               entry["estimate"] or "no", entry["note"]]))
    with open(os.path.join(directory, "MANIFEST.tsv"), "w") as manifest:
        manifest.write(MANIFEST_HEADER)
        manifest.write("\n".join(rows) + "\n")

    write_readme(level, directory, entries, commit, dirty, summary, signoff_run, report, arguments)
    progress(f"{level}: wrote {os.path.relpath(directory, ROOT)}/MANIFEST.tsv and README.md")
    return entries


def write_readme(level, directory, entries, commit, dirty, summary, signoff_run, report, arguments):
    setup = LEVELS[level]
    estimates = [entry for entry in entries if entry["estimate"]]
    report_time = datetime.datetime.fromtimestamp(os.path.getmtime(f"{signoff_run}/report.json"))
    lines = [
        f"# {level} hand-off",
        "",
        f"This folder contains the hand-off views of `{level}`, collected by `scripts/handoff.py`. "
        "`MANIFEST.tsv` gives the size, SHA-256, source and run of every file.",
        "",
        "## Source",
        "",
        "| item | value |",
        "|---|---|",
        f"| git commit | `{commit}` |",
        f"| working tree | {dirty} |",
        f"| layout, netlist and SPEF basis | `{setup['results']}` |",
        f"| sign-off run | `{signoff_run}` (report written {report_time:%Y-%m-%d %H:%M}) |",
        f"| sign-off result | {summary} |",
        f"| drop maps | `{arguments.checks}`, drawn from `{signoff_run}/ir` |",
        f"| power-cycle run | `{os.path.dirname(arguments.power_cycle)}` |",
        "",
        "## Notes",
        "",
        "The SPEF files are the sign-off run's own extraction of the final database. ASAP7 has one set of RC rules, "
        "so the slow, typical and fast files are the same extraction.",
        "",
        "Each SDC is the project's constraint file read with `SIGNOFF_MODE` set to its mode on the routed database, "
        "with propagated clocks and the slow-corner parasitics, and written back by OpenROAD. Port budgets are counted "
        "from the register whose clock arrives nearest the mean, named by `-reference_pin`. At another corner the "
        "sign-off run can pick another register for the same budget.",
        "",
    ]
    if level == "pbw_top":
        lines += [
            "The top's Liberty views were written over the slice views that the top's flow copied for its run "
            "(`build/pbw_top/slice_views`). Where these differ from the slice views handed over in `pbw_slice`, "
            "the difference is listed here:",
            "",
        ]
        for corner in CORNERS:
            copy = f"build/pbw_top/slice_views/pbw_slice_{corner}.lib"
            handed = f"{SLICE_VIEWS}/pbw_slice_{corner}.lib"
            if not os.path.isfile(copy):
                raise HandoffError(f"missing {copy}")
            state = "the same file" if sha256(copy) == sha256(handed) else "a different file"
            lines.append(f"- `pbw_slice_{corner}.lib` of the top's run is {state} from the handed slice view")
        lines.append("")
    lines += [
        "## Estimates",
        "",
        "The register files (`fakeregfile_64x64`, `fakeregfile_128x64`) have a typical Liberty view only. "
        "Every file below rests on it and is an estimate:",
        "",
        "| file | reason |",
        "|---|---|",
    ]
    lines += [f"| `{entry['name']}` | {entry['estimate']} |" for entry in estimates]
    lines.append("")
    with open(os.path.join(directory, "README.md"), "w") as readme:
        readme.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of pbw_slice and pbw_top.")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--checks", default="build/checks")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--power-cycle", default="build/gatesim/power_cycle/summary.log")
    parser.add_argument("--level", choices=sorted(LEVELS), action="append")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    levels = arguments.level or ["pbw_slice", "pbw_top"]

    if shutil.which("openroad") is None:
        raise HandoffError("openroad is not on the PATH")

    # Record the commit and the state of the tree
    commit = git("rev-parse", "HEAD").strip()
    status = [line for line in git("status", "--porcelain").splitlines() if line]
    changed = [line[3:] for line in status if not line.startswith("??")]
    untracked = [line[3:] for line in status if line.startswith("??")]
    if status:
        dirty = (f"dirty: {len(changed)} changed ({', '.join(changed) or 'none'}), "
                 f"{len(untracked)} untracked ({', '.join(untracked) or 'none'})")
    else:
        dirty = "clean"
    progress(f"commit {commit[:12]}, tree {dirty.split(':')[0]}")

    # Check every input of every level before writing anything
    missing = []
    for level in levels:
        missing += check_inputs(level, plan_level(level, arguments), arguments)
    if missing:
        for path in missing:
            print(f"handoff: missing {path}", flush=True)
        raise HandoffError(f"{len(missing)} inputs are missing")

    for level in levels:
        collect(level, arguments, commit, dirty)
    print(f"HANDOFF DONE: {', '.join(levels)} in {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (HandoffError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"HANDOFF FAIL: {error}", flush=True)
        sys.exit(1)
