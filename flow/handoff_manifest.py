"""Sign-off run figures, provenance and the manifest of the hand-off views."""

import argparse
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys


def fail(text):
    print(f"handoff: FAIL {text}")
    sys.exit(1)


def read_report(run):
    path = pathlib.Path(run) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing: the level's whole sign-off run has not finished")
    return json.loads(path.read_text())


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(arguments):
    figures = read_report(arguments.run)["figures"]
    if arguments.name not in figures:
        fail(f"{arguments.run}/report.json has no figure {arguments.name}")
    print(figures[arguments.name])


def verify(arguments):
    """Each layout file must be the one that the run judged, by its sum."""
    inputs = read_report(arguments.run).get("inputs", {})
    for path in arguments.files:
        if path not in inputs:
            fail(f"{arguments.run} did not judge {path}")
        if sha256(path) != inputs[path]:
            fail(f"{path} has changed since {arguments.run} judged it")
        print(f"handoff: {path} is the file that {arguments.run} judged")


# Repository sources of a build, as its content stamps and the run's report
# sum them.
def stamped_sources(stamps, report):
    sources = {}
    for stamp in stamps:
        for line in pathlib.Path(stamp).read_text().splitlines():
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if match and not match.group(2).startswith(("build/", "/")):
                sources[match.group(2)] = match.group(1)
    for path, digest in report.get("inputs", {}).items():
        if not path.startswith(("build/", "/")):
            sources[path] = digest
    return sources


def source_commit(sources):
    """The newest commit whose files have exactly these sums, or None."""
    commits = subprocess.run(["git", "rev-list", "HEAD"], capture_output=True, text=True, check=True).stdout.split()
    batch = subprocess.Popen(["git", "cat-file", "--batch"], stdin=subprocess.PIPE, stdout=subprocess.PIPE)
    try:
        for commit in commits:
            for path, digest in sources.items():
                batch.stdin.write(f"{commit}:{path}\n".encode())
                batch.stdin.flush()
                header = batch.stdout.readline().split()
                if header[-1] == b"missing":
                    break
                content = batch.stdout.read(int(header[2]))
                batch.stdout.readline()
                if hashlib.sha256(content).hexdigest() != digest:
                    break
            else:
                return commit
    finally:
        batch.stdin.close()
        batch.wait()
    return None


def provenance(stamps, report):
    """The short commit that holds a level's summed sources, or a word for none."""
    sources = stamped_sources(stamps, report)
    if not sources:
        fail("the level has no summed sources to find its commit by")
    commit = source_commit(sources)
    return (commit[:10] if commit else "uncommitted"), len(sources)


def activity_window(report):
    power = report["checks"].get("power", {})
    for note in power.get("notes", []):
        match = re.search(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
        if match:
            return f"{match.group(1)} to {match.group(2)} ns of the run's {match.group(3)} ns"
    length = report["figures"].get("workload_ns")
    if length is None:
        fail("the run's power check gives no workload length")
    text = f"the whole run, 0 to {length:g} ns, because the configuration sets no window"
    figures = report["figures"]
    if "bench_window_start_ns" in figures and "bench_window_end_ns" in figures:
        text += (f" (the bench's own window, {figures['bench_window_start_ns']:g} to "
                 f"{figures['bench_window_end_ns']:g} ns, is not applied)")
    return text


def workload_text(report):
    for item in report["checks"].get("power", {}).get("items", []):
        if item["name"] == "total":
            return item["text"]
    fail("the run's power check has no total")


def rc_note(report):
    notes = report["checks"].get("corners", {}).get("notes", [])
    return next((note for note in notes if "RC" in note), None)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


# What each view is and the command that made it
VIEWS = [
    (r"xru_top\.gds", "unit layout, the eight partitions merged in, SRAMs as black boxes", "make top-final"),
    (r"xru_top\.lef", "unit abstract", "make top-abstract"),
    (r"xru_top_(SS|TT|FF)\.lib", "unit timing view at {0}", "make top-abstract"),
    (r"xru_part\.lef", "partition abstract", "make part-abstract"),
    (r"xru_part_(SS|TT|FF)\.lib", "partition timing view at {0}", "make part-abstract"),
    (r"xru_top\.v", "unit final netlist, partitions and SRAMs as cells", "make top-final"),
    (r"xru_part\.v", "partition final netlist", "make part-final"),
    (r"xru_top\.spef", "unit parasitics, one RC set for every corner", "make top-signoff"),
    (r"xru_top_(SS|TT|FF)\.spef", "unit parasitics at {0}", "make top-signoff"),
    (r"xru_part\.spef", "partition parasitics, one RC set for every corner", "make part-signoff"),
    (r"xru_part_(SS|TT|FF)\.spef", "partition parasitics at {0}", "make part-signoff"),
    (r"xru_top_(func|shift|bist)_(SS|TT|FF)\.sdc", "unit constraints, mode {0} at {1}", "make handoff"),
    (r"xru_part_TT_power\.lib", "partition power view at TT: its timing view without timing groups", "make handoff"),
    (r"fakeram_256x128_power\.lib", "SRAM power view: the kit's Liberty without timing groups", "make handoff"),
    (r"xru_top_virus_activity\.tcl", "power-virus activity of the unit's own pins", "make top-signoff"),
    (r"xru_part_virus_activity\.tcl", "power-virus activity of partition 0's pins", "make part-signoff"),
    (r"xru_top_ir_(VDD|VSS)\.png", "static IR-drop map of {0}", "make ir-maps"),
    (r"xru_top_ir_(VDD|VSS)\.voltage\.csv", "voltage of each {0} segment and pin", "make top-signoff"),
    (r"check/.*", "log of the SDC writing and the read-back checks", "make handoff"),
]


def describe(name):
    for pattern, text, command in VIEWS:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*match.groups()), command
    fail(f"{name} is not a known hand-off view")


def write(arguments):
    handoff = pathlib.Path(arguments.handoff)
    part, top = read_report(arguments.part_run), read_report(arguments.top_run)
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.split("\n")
    changed = [line[3:] for line in changed if line.strip()]
    part_commit, part_sources = provenance(arguments.part_stamps, part)
    top_commit, top_sources = provenance(arguments.top_stamps, top)

    commits = {"make top-final": top_commit, "make top-abstract": top_commit, "make top-signoff": top_commit,
               "make ir-maps": top_commit, "make part-final": part_commit, "make part-abstract": part_commit,
               "make part-signoff": part_commit, "make handoff": head[:10] + (" with changes" if changed else "")}
    rows = [("File", "Contents", "Made by", "Commit", "SHA-256 (start)")]
    for path in sorted(path for path in handoff.rglob("*") if path.is_file() and path.name != "manifest.rst"):
        name = path.relative_to(handoff).as_posix()
        text, command = describe(name)
        rows.append((f"``{name}``", text, f"``{command}``", commits[command], sha256(path)[:16]))

    lines = [f"Ocarina-XRU {arguments.release} hand-off views", "=" * len(f"Ocarina-XRU {arguments.release} hand-off views"), ""]
    lines += [f"These are the views of the unit (``xru_top``) and its partition (``xru_part``) that chip "
              f"integration takes. ``make handoff`` gathered them on {datetime.date.today().isoformat()} at commit "
              f"``{head[:10]}``"
              + (f", with uncommitted changes to {', '.join(changed)}." if changed else ", with a clean working tree."),
              ""]
    lines += ["Sources", "-------", ""]
    lines += ["A level's commit is the newest one whose files have the sums that the flow's content stamps and "
              f"the sign-off report record ({top_sources} files for the unit, {part_sources} for the partition). "
              "Uncommitted means that no commit holds them. Each level's GDS and DEF are the files that its "
              "sign-off run judged, compared by their SHA-256 sums.", ""]
    lines += table([("Level", "Commit", "Sign-off run", "Verdict"),
                    ("unit", top_commit, f"``{arguments.top_run}``", top["verdict"]),
                    ("partition", part_commit, f"``{arguments.part_run}``", part["verdict"])])
    lines += [""]
    if top["verdict"] != "PASS" or part["verdict"] != "PASS":
        lines += ["A verdict other than PASS means that these views are not signed off.", ""]

    lines += ["Files", "-----", ""] + table(rows) + [""]

    lines += ["Parasitics", "----------", ""]
    for level, report, name in (("unit", top, "xru_top"), ("partition", part, "xru_part")):
        note = rc_note(report)
        text = f"The {level}'s SPEF comes from the sign-off run's own extraction of the final layout. "
        if (handoff / f"{name}.spef").is_file():
            text += ("Its extractions for the slow (max RC), typical and fast (min RC) corners are identical, so "
                     "one file serves every corner" + (f" (sign-off notes that {note})." if note else "."))
        else:
            text += "Each corner has its own file."
        lines += [text, ""]

    lines += ["Constraints", "-----------", ""]
    lines += ["Each SDC is written by the timer from the mode's constraints on the final unit at one corner, with "
              "the SPEF of that corner. Sign-off times each port budget from the clock arrival at the register "
              "nearest the mean arrival; the SDC gives each budget as a number against the clock port, with that "
              "register's arrival at that corner counted in (late for a maximum input delay, early for a minimum "
              "one, and the other way round for outputs). "
              "Each file was read into a bare OpenSTA session with only the handed-off Liberty, netlist and SPEF "
              "(and the kit's cell and SRAM Liberty), where it named no missing object, and its worst slack lies "
              f"within {arguments.tolerance} ps of the same timer reading the mode's own constraints. Where "
              "OpenSTA's figure differs from sign-off's, the mode's own constraints give the same figure in "
              "OpenSTA, so the difference lies in the timers and not in the SDC.", ""]
    slack_rows = [("Mode", "Corner", "Setup (ps)", "Own (ps)", "Sign-off (ps)", "Hold (ps)", "Own (ps)", "Sign-off (ps)")]
    for log in sorted(handoff.glob("check/xru_top_*.check.log")):
        mode, corner = log.name.split(".")[0].split("_")[2:4]
        found = dict(re.findall(r"^FIGURE (setup|hold)_slack_ps (.+)$", log.read_text(), re.MULTILINE))
        if set(found) != {"setup", "hold"}:
            fail(f"{log} has no slack figures")
        figures = {name: re.fullmatch(r"(\S+) \(own constraints (\S+), sign-off (\S+)\)", text).groups()
                   for name, text in found.items()}
        slack_rows.append((mode, corner, *figures["setup"], *figures["hold"]))
    if len(slack_rows) == 1:
        fail("no SDC check logs")
    lines += table(slack_rows) + [""]

    lines += ["Power-virus activity", "--------------------", ""]
    for level, report, name in (("unit", top, "xru_top"), ("partition", part, "xru_part")):
        lines += [f"``{name}_virus_activity.tcl`` is the activity that sign-off's power and IR checks took for the "
                  f"{level} ({workload_text(report)}), counted over {activity_window(report)}. Each line sets one "
                  f"pin's transitions per second and the share of time it is high, and every pin and port of the "
                  f"netlist has one. The first two lines, a title and the namespace that the entries use, are added "
                  f"to sign-off's file. The loop at its end sets each entry on its pin or port once the design is "
                  f"linked.", ""]
    power_log = handoff / "check" / "xru_top_virus_power.log"
    activity_log = handoff / "check" / "xru_top_activity.log"
    if not power_log.is_file() or not activity_log.is_file():
        fail("the unit's activity and power check logs are missing")
    power = {}
    for key, own, signoff in re.findall(r"^FIGURE power_(\w+)_mw (\S+) \(sign-off (\S+)\)$",
                                        power_log.read_text(), re.MULTILINE):
        power[key] = (own, signoff)
    kept = dict(re.findall(r"^FIGURE activity_(entries|annotated) (\d+)$", activity_log.read_text(), re.MULTILINE))
    if "own_cells" not in power or set(kept) != {"entries", "annotated"}:
        fail("the unit's activity and power check logs have no figures")
    lines += ["OpenSTA keeps an activity that a session sets on a pin only where its own propagation from the "
              "netlist's roots arrives, and that passes no clock-to-output arc. With the timing views of the "
              f"partitions and SRAMs, {int(kept['entries']) - int(kept['annotated']):,} of the unit's "
              f"{int(kept['entries']):,} entries therefore do not hold in OpenSTA: the macros' outputs and the "
              "logic that only they drive (``check/xru_top_activity.log``, a listed miss of the hand-off). "
              "For power, read the power views instead: ``xru_part_TT_power.lib`` and "
              "``fakeram_256x128_power.lib`` are the same Liberty without timing groups, so that each macro output "
              "is a root. With them, the unit's activity, ``xru_top_func_TT.sdc`` and the SPEF, OpenSTA gives the "
              f"unit's own cells {float(power['own_cells'][0]):.2f} mW against sign-off's "
              f"{float(power['own_cells'][1]):.2f} mW (``check/xru_top_virus_power.log``). The partitions count "
              "with their own runs' power and the SRAMs with their estimate, as below.", ""]

    lines += ["Checks", "------", ""]
    check_rows = [("Log", "Verdict")]
    for log in sorted(handoff.glob("check/*.log")):
        verdicts = re.findall(r"^check: (PASS|FAIL) (.*)$", log.read_text(), re.MULTILINE)
        if not verdicts:
            continue
        status = "FAIL" if any(verdict == "FAIL" for verdict, _ in verdicts) else "PASS"
        listed = log.stem in arguments.listed_misses
        if status == "FAIL" and not listed:
            fail(f"{log} failed and is no listed miss")
        check_rows.append((f"``check/{log.name}``", ("listed miss: " if listed else "") + status))
    lines += ["Each read-back check in ``check/`` and its verdict:", ""] + table(check_rows) + [""]

    figures = top["figures"]
    if "ir_drop_pct" not in figures:
        fail("the unit's run gives no IR-drop figure")
    lines += ["IR drop", "-------", ""]
    lines += [f"The maps are drawn by ``make ir-maps`` from the voltages of the unit's run, whose worst static drop "
              f"is {figures['ir_drop_pct']:.2f}% ({figures['ir_drop_mv']:.1f} mV) at the virus load. Their colour "
              "scale ends at the unit's 1.8% share of the drop. The CSV files hold the voltage of every segment "
              "and pin of each rail.", ""]

    lines += ["Estimates", "---------", ""]
    lines += ["These figures are estimates, because the SRAM (``fakeram_256x128``) is an abstract model:", "",
              "* Every power and IR-drop figure, and both IR maps, count each of the eight SRAMs with the power "
              "of its abstract Liberty (pin power and leakage) and 4 mW more from the sign-off limits.",
              "* Every timing figure through an SRAM, in the unit's Liberty and under every SDC, rests on the "
              "model's typical-only timing view, which every corner takes with a 10% derate each way.", ""]

    (handoff / "manifest.rst").write_text("\n".join(lines))
    print(f"handoff: wrote {handoff / 'manifest.rst'} with {len(rows) - 1} files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("figure")
    one.add_argument("run")
    one.add_argument("name")
    one.set_defaults(action=figure)
    one = commands.add_parser("verify")
    one.add_argument("run")
    one.add_argument("files", nargs="+")
    one.set_defaults(action=verify)
    one = commands.add_parser("write")
    one.add_argument("--handoff", required=True)
    one.add_argument("--part-run", required=True)
    one.add_argument("--top-run", required=True)
    one.add_argument("--part-stamps", nargs="+", required=True)
    one.add_argument("--top-stamps", nargs="+", required=True)
    one.add_argument("--tolerance", required=True)
    one.add_argument("--listed-misses", nargs="*", default=[])
    one.add_argument("--release", default="1.2", help="the release that the views belong to")
    one.set_defaults(action=write)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
